Hold margin in the block
========================

Release v1.1 signed off with hold +1.0 ps at its worst beyond the 8 ps hold
uncertainty (``shift`` at TT, ``scan_in[10]`` to ``apb_prdata[8]_reg/SI``),
+1.1 ps at SS and +2.3 ps at FF. Flat timing of a block inside a top on this
kit reads hold 4 to 6 ps worse than the block alone ('signoff help closing',
asap7 at 20,000 cells and more), so the block now carries 6 ps itself: a
``[[goal]]`` on ``hold_slack_ns`` of at least 0.006 ns in the sign-off
configuration, with its reason, derived in the specification (Sizes and
margins). Constraints and uncertainty are unchanged.

What the flow does
------------------

* **The typical corner on the routed stages.** The ECO and the threshold
  swap stages time SS, TT and FF (``routed_corner_libs`` in
  ``flow/yotei_dmap/closing.tcl``; run-time TT views from ``flow/libs.py``,
  with the clock gate's arc mended as for the other corners). In v1.1 they
  timed SS and FF only, and TT was not between them for paths from the scan
  inputs: ``scan_in[10]`` to ``apb_prdata[8]_reg`` held +7.0 ps at SS,
  +3.3 ps at FF and +1.0 ps at TT.
* **The ECO's hold target.** Each ECO session (``shift`` with the tester's
  straps, ``tap`` with the test inputs free) mends hold to 8 ps in the
  flow's reading at the three corners (``eco_hold_margin``, was 3): the 6 ps
  of the goal and 2 ps for what the stage's own detailed route and
  sign-off's reading may move. The hold targets of the earlier stages (10
  ps on placement parasitics) are unchanged.
* **The threshold swap** undoes a round that takes hold below 8 ps (was 3).

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - v1.1 release run (2494b64)
     - Release run of v1.2 (6b9aa5a)
   * - Sign-off hold, at-speed modes, SS / TT / FF (ps)
     - +8.8 / +4.0 / +2.3
     - +19.9 / +11.1 / +6.0
   * - Sign-off hold, ``shift``, SS / TT / FF (ps)
     - +1.1 / +1.0 / +2.3
     - +19.9 / +9.7 / +6.0
   * - Sign-off setup at SS, at-speed modes (ps)
     - +6.7
     - +14.9
   * - Hold buffers reported by the repairs (cts, hold, route, eco)
     - 4,204, 654, 192, 66
     - 4,599, 277, 455, 154
   * - Cells after the ECO, cell area
     - 43,338, 6,254.4 um2
     - 43,722, 6,284.1 um2
   * - Global-route overflow (route stage)
     - 0 (20.29% of the resource used)
     - 0 (20.48%)
   * - Router violations after the ECO's route
     - 0
     - 0

The v1.2 run also changed the placement (no ``optimize_mirroring``), so the
figures are not the hold work's alone.

Where the ECO's buffers went
----------------------------

The ECO stage's own report (``build/yotei_dmap/eco/corners.rpt``), hold
endpoints under the 8 ps target before each session, by class:

.. code-block:: text

   shift before_eco: hold endpoints under 8 ps by class
     across_branches      57  worst +0.5 ps
     from_port            40  worst -21.1 ps
     same_branch           1  worst +7.7 ps
     scan_input           45  worst -3.5 ps
   eco shift: 150 cells added or resized, 299 nets routed again
   tap before_eco: hold endpoints under 8 ps by class
     across_branches      18  worst -20.3 ps
     scan_input           18  worst -11.0 ps
   eco tap: 49 cells added or resized, 97 nets routed again
   eco tap: 0 violations after detailed routing

No endpoint under the target was an SRAM input, so the SRAM pin edges took
none of them. The ECO's database holds 198 new cells against the route
stage's, all ``hold*`` BUFx2 (the two repairs' messages count 106 and 48;
the other 44 were not traced). By place (x from the west edge of the 137 um
die, the south edge taken as y under 20 um): 62 in the west strip beside the
ingress SRAM pins (17 of them at the south edge, where the APB and scan
ports are), 92 in the middle (40 at the south edge), 3 in the ingress
column and 41 among the east lanes. The picture (``runs/route.png``) shows
no crowding at the SRAM pin edges.

The flow's reading after the ECO (tap mode, three corners) equalled
sign-off's: worst hold 19.9, 11.1 and 6.0 ps at SS, TT and FF against
sign-off's 19.9, 11.1 and 6.0 ps. The route that the ECO runs after its
repairs lays every signal and clock wire again, and it took the worst FF
hold from 8.0 ps before it to 6.0 ps after it; the goal is met by 0.013 ps.

A trial with a larger target
----------------------------

To leave more than 0.013 ps, the same flow was run with the ECO's hold
target and the threshold swap's floor at 10 ps in place of 8 (6b9aa5a with
those two settings changed, on a scratch branch that is not in the
history), as two clean builds C and D side by side (:doc:`repeatable_runs`).
Their stages up to routing were byte-identical to the release run's, as
they must be, since only the ECO's settings changed. The two builds agreed
file for file, and ``make signoff`` on C ended:

.. code-block:: text

   FAIL  goals        2 of 3 items passed, 0 s
   SIGNOFF FAIL yotei_dmap (not signed off): 27 passed; failed: goals; not applicable: frozen, antenna, rebuilt, levels, faults, record

``hold_slack_ns`` 0.005599 (at least 0.006). Both ECO sessions reached
their 10 ps target (``final`` hold WNS 10.007 ps in each), with 236 and 81
hold buffers against 106 and 48, 43,887 cells against 43,722, and setup at
SS +14.0 ps. After the stage's detailed route the worst hold at FF was
5.6 ps, on another path (``lane_wr_data[256]_reg`` to
``u_egress_buf.g_lane[3].wr_stage[58]_reg``), which sign-off read alike.
At SS and TT hold was +19.9 and +12.1 ps. So the larger target bought
nothing at FF: the route that follows the repairs moves hold by several
picoseconds either way, and a larger target only moves which path ends
lowest. The next step is at that cause, a route that keeps the clock
wires, or a repair that reads the parasitics of the new wires, and it was
not tried. The release keeps the 8 ps target and its +6.013 ps.
