Functional ECO of revision 2
============================

Revision 2 holds the clock-recovery loop on a loss of block lock
(specification, Clock recovery, Holdover) and reads ID 0x7D3A0002 and
IDCODE 0x27D3A001. It lands as an ECO on the last routed database of
release v1.2 before fill (``build/yotei_dmap/vt_swap``), in the stage
``make revision2-eco`` (``flow/revision2.tcl``, ``flow/revision2_hold.tcl``
and the patch procedures in ``flow/yotei_dmap/revision2.tcl``), followed by
the final stage and the hand-off views of revision 2. Since v1.4 revision 2
is part of the sources and laid out by a run of the whole flow, and these
scripts, the patch and the sign-off configuration lie in ``eco/revision2/``;
they run as named here at tag v1.3.

The stage was developed by hand on a copy of build A of v1.2
(:doc:`repeatable_runs`), whose result files are identical to a clean
build's, at 8 threads. The figures in the first sections come from those
runs. The recorded clean run, whose revision 2 is signed off, is the last
section.

The logic patch
---------------

We first tried to take the patch from the two synthesized netlists, naming
every net by its structure (cell function and inputs, down to registers
and ports) and copying only the gates that the base lacks. It found over 3,700
changed register inputs, the gearbox, decoder and SRAM write data among
them, because ABC maps the whole flat netlist anew and a small change of the
RTL moves its choices everywhere. That script was dropped.

The stage writes the patch by hand instead, finding each signal at a
register output or port by name. Every changed endpoint keeps its old cone
and gets one gate in front of its pin:

.. list-table::
   :header-rows: 1

   * - Change
     - Endpoints
     - Cells
   * - Holdover registers ``holdover`` and ``delivered[3:0]``, with the
       lock, frame-start and resume logic
     - 5 new scan registers
     - 5 registers, 21 gates
   * - Step strobes ANDed with ``go = ~lock_out & ~holdover``
     - D of ``difference_due``, ``filter_due``, ``scale_due``,
       ``freq_due``, ``freq_update``
     - 5
   * - Loop clock gates ANDed with ``go`` (or ``go | ~rst_n`` where the old
       enable also opens for the reset), the phase gate also opened by
       ``resume``
     - ENA of the six ICGs of ``u_clock_recovery``
     - 6
   * - ID bits 0 and 1: XOR with a read of address 0x000
     - D of ``u_apb_regs.response_rdata[1:0]``
     - 6
   * - IDCODE bits 28 and 29: XOR with Capture-DR under ``IDCODE``
     - D of ``u_tap.id_shift[29:28]``
     - 4

Both constants reach only the D cones of their own bits, so the XOR sits
where synthesis folded them. The Capture-DR flop is found in the FSM
recoding table of the base synthesis log (state code 6 is
``u_tap.state[7]``), and the core reset by the timer's constant propagation
on the gate that reads ``test_mode`` and the reset synchronizer. Sign-off's
``equiv`` against the resynthesized copy and ``rtl`` against its RTL passed
on the patched, still unrouted database (6 of 6 items each).

The new registers hang on ``clknet_leaf_51_clk_regs``, the ungated leaf of
the nearest base register, and go one each into the shortest chains (9 to
13, 444 flops each), between two ``clk`` registers, so that no lockup latch
is needed and the chains hold 444 or 445 flops. The link into
``u_clock_recovery.frame_freq_center[12]_reg/SI`` is left alone.

DRT-1231 on a one-buffer edit
-----------------------------

On the database of build A, one buffer was put ahead of the phase clock
gate's enable, placed with every other cell locked, and the two nets that
changed lost their wires. The detailed router, run as the v1.2 ECO stage ran
it, worked through the whole block in its first iteration and stopped at its
end on a pin that the edit did not touch:

.. code-block:: text

   Completing 30% with 235 violations.
   Completing 70% with 328 violations.
   [ERROR DRT-1231] Pin u_decoder.payload_lower\[327\]_reg/SE does not have access point
   Completing 90% with 455 violations.

The violations come from the database, not from the edit. The router's
own checker (``drt::check_drc``), run on each stage's database as read back
in a new session, finds hundreds, although each stage's router ended with
none:

.. list-table::
   :header-rows: 1

   * - Database of v1.2, build A
     - The stage's router at its end
     - ``check_drc`` after reading back
   * - route
     - 0 violations
     - 664 (447 end-of-line keep-out, 112 spacing, 48 corner, 44
       end-of-line, 13 minimum width)
   * - eco
     - 0 violations
     - 733
   * - vt_swap (the ECO's start)
     - no routing
     - 733

So a router started on the stored database sets out to repair wires all
over the block however small the edit is, and rips up and reroutes nets
that the ECO never touched. The database also carries the pin access of
the session that stored it, and it is not consistent: the phase gate
``u_clock_recovery.u_phase_gate.u_icg`` holds pattern index 2, while its
master's ``ENA`` pin holds one stored pattern. The router takes an
instance's access points from its pattern index, and DRT-1231 means that
none of them lies inside the worker that routes the pin. We read the
stop as the rerouting of untouched nets meeting that stale pin access. We
did not run a whole-block incremental route with the stored pin access
cleared, so that half of the cause is inferred, not shown.

The fix keeps the router away from every untouched net. Before it runs,
the stored pin access is cleared (``clear_stored_pin_access``), and every
routed net that the ECO did not change is held as a special net with a copy
of its wires as special wires, so that the router takes it as fixed metal
(``hold_routed_nets``). Three things had to be found on the way:

* With their global routes still in the database, held nets stopped the
  router on DRT-0218 (guide not connected to the design). Their global
  routes are kept aside while the router runs and restored after. The
  first version cleared them for good, and a net released in a later
  session then had nothing to guide it: the router left it without wires
  and reported no violation. Sign-off's ``lvs`` of that development run
  found 78 open nets (``net5583``: ``hold5864/Y`` does not reach
  ``_32078_/A``). The stage now also fails when any net of two or more
  pins is left without wires, which caught 54 such nets in the next
  development run.
* With the stored pin access left in place, the router crashed writing
  access points back (signal 11 in ``dbITerm::setAccessPoint``), and one
  run wrote unreadable bytes into its log before ending.
* The router deletes the regular wires of special nets. With 44,574 nets
  held, two nets of 44,607 had wires after the first clean trial. Each
  held net's wire is now detached while the router runs and attached again
  after, and the stage compares every held net's shapes before and after
  and fails on any difference.

With these, the one-buffer edit routed its two nets in 51 s at 4 threads
with 0 violations, and the shapes of all 44,574 held nets were unchanged.

Routing the patch
-----------------

The patch changed 103 nets (its own, the endpoints' old nets, the signals
that gained a load, the scan links and the clock leaf). Held as above,
their first route left 166 violations in the first iteration and stuck at
2 to 6, shorts between a held wire and a new net on M2 beside the new
cells:

.. code-block:: text

   violation type: Short
           srcs: net:_30856_ net:eco2_go_or_reset_out
           bbox = (86.3590, 37.3320) - (86.3960, 37.3500) on Layer M2

A held M1 or M2 wire that runs over a new cell can cover its pins, and the
router cannot move it. Such signal nets are now routed again with the
changed ones, guided by their global routes from the route stage. Clock
nets were first never released, so that no clock latency would move, and
for the patch that was 123 nets (with the clock nets too it had been 140,
and the route went from 453 violations to 0 in six iterations). Sign-off's
``lvs`` on the final database of that run then found one short:

.. code-block:: text

   FAIL  lvs          6 of 7 items passed
           fail shorts: 1 shorts: clknet_2_1__leaf_u_apb_regs.g_counter[8].count_clk
           to the inside of u_clock_recovery.delivered[3]_reg

A held net is fixed metal to the router, and so is a placed cell, so the
router does not check one against the other, and a clock wire's M1 or V1
via that lies where a new cell was legalized shorts to the cell's own metal
unseen. Since 2ecbca3 a clock net is released where its M1 wire or a V1 via
lies in a new cell, and a signal net where its M1 or M2 wire or a V1 or V2
via does. Nets that a route still reports against a changed one are
released for a second pass, up to three; no run needed one.

Hold
----

The stage then extracts, mends hold in ``shift`` and in ``tap`` with the
test straps free (as the v1.2 ECO stage does) to 8 ps at SS, TT and FF with
new buffers only, routes what changed in the same way, and repeats until a
round adds nothing, at most three rounds. The last extraction is timed in
every mode with its own constraints. In the development run with every fix
above (edit and rounds at 8 threads, with two base builds running beside
it):

.. list-table::
   :header-rows: 1

   * - Round
     - ``shift`` under 8 ps before repair (worst)
     - ``tap`` under 8 ps
     - Buffers
     - Nets routed (changed, crossing)
   * - Edit
     - 
     - 
     - 
     - 103, 123
   * - 1
     - 15 scan inputs (-4.6 ps, ``u_egress_buf.g_lane[3].wr_stage[19]_reg/SI``,
       the link behind ``delivered[3]``), 5 across clock branches (+6.0),
       2 from ports (+8.0)
     - none
     - 22
     - 44, 76
   * - 2
     - 1 across clock branches (+7.9), 1 scan input (+7.5)
     - none
     - 2
     - 4, 8
   * - 3
     - none
     - none
     - 0
     - 

The last reading had no endpoint under 8 ps in any mode: setup +9.8 ps at
SS (``frame_error[3]_reg/D``), +143.3 at TT and +177.4 at FF, and hold
+20.8, +12.8 and +8.1 ps (``in_data[102]_reg/D`` at FF) in the four
at-speed modes; ``shift`` held +8.1 ps at FF and +9.6 at TT. In an earlier
development run, whose later sessions left nets unrouted, round 2 found
misses (-5.9 ps) that round 1's routing had made on paths beside its
buffers; with every net routed the rounds converged as above.

The clean run
-------------

Two clean checkouts of 391ad28 (build A in ``/var/cache``, build B in a
much longer path and a shell with only ``PATH`` and ``HOME``), each
``make revision2-handoff THREADS=8`` from empty build folders, on one
machine side by side. The first attempt, at 2ecbca3, stopped at
``revision2-final``: the stage runner starts its command without a shell,
and the command began with a ``BUILD_DIR=`` assignment; 391ad28 runs it
through ``env``. The ECO stage itself is keyed on the same inputs and
command in both commits.

ECO stage of build A (1,688 s at 8 threads; ``eco.rpt``):

.. list-table::
   :header-rows: 1

   * - Step
     - ``shift`` under 8 ps before repair (worst)
     - ``tap``
     - Buffers
     - Nets routed (changed, crossing a new cell)
     - Router violations
   * - Edit
     -
     -
     - 50 cells (5 registers)
     - 103, 139
     - 0 after pass 1
   * - Round 1
     - 15 scan inputs (-4.9 ps), 5 across clock branches (+6.0), 2 from
       ports (+8.0)
     - none
     - 23
     - 45, 81
     - 0 after pass 1
   * - Round 2
     - 1 across clock branches (+7.9), 1 scan input (+7.7)
     - none
     - 2
     - 4, 10
     - 0 after pass 1
   * - Round 3
     - none
     - none
     - 0
     -
     -

The stage's last timing (``corners.rpt``, every mode, with its own
constraints, on the round 3 extraction) against v1.2's release run:

.. list-table::
   :header-rows: 1

   * - Figure
     - v1.2 (release run)
     - Revision 2, ECO stage of build A
     - Revision 2, sign-off of build A
   * - Setup at SS, at-speed modes
     - +14.9 ps
     - +8.1 ps (``frame_error[3]_reg/D``)
     - +8.1 ps (``setup_slack_ns`` 0.008146)
   * - Setup at TT, FF
     - +142.8, +177.6 ps
     - +142.8, +175.4 ps (``in_data[42]_reg/D``)
     - not read
   * - Hold at FF, every mode
     - +6.0 ps (6.013)
     - +8.1 ps (``u_egress_buf.g_lane[2].bypass_delay_valid_reg/SI``)
     - +7.7 ps (``hold_slack_ns`` 0.007732), goal of +6 ps met
   * - Hold at SS, TT (at-speed modes)
     - +19.9, +11.1 ps
     - +20.8, +12.8 ps
     - not read

Build B gave the same files: ``scripts/compare_builds.py`` on the two
``build/revision2/yotei_dmap`` folders with ``--stages
lib,synth,eco,final,handoff`` reported 67 of 67 result files identical.
The hand-off LEF is byte-identical to the base's hand-off LEF of the same
build and has v1.2's hash (``320dd6c545a7e3c0``, :doc:`repeatable_runs`). The five SDC views differ from the base's only in the reference pin
of the TAP ports (``tdi``, ``tms``, ``tdo``, ``tdo_en``):
``u_sib_net.u_status_sync.stage[0][13]_reg/CLK`` in place of
``u_tap.id_shift[29]_reg/CLK``, since released ``tck`` leaves moved the
register nearest the mean arrival; the ``mbist`` view differs in 1,856
further lines, which were not read.

On build A's revision 2 database, ``make check-handoff`` with the revision
2 hand-off folder passed, and so did the own checks on the revision 2 final
netlist that ran (``xprop``, ``bist``, ``bist-stuck``, ``tap`` and their
bad-input runs); the records ``final_netlist_bist_revision2`` and
``final_netlist_tap_revision2`` come from that netlist (BIST PASS, 12
macros in 7,123 core cycles; TAP PASS, IDCODE 0x27D3A001).

Sign-off of revision 2 (``signoff run signoff/yotei_dmap_revision2.toml -j
8 --record`` on build A; excerpt in ``signoff_revision2_clean_run.txt``)
ended **SIGNOFF FAIL**: 26 groups passed, among them ``frozen`` (cells
added 75, removed 0, moved 0, resized 0, nets rerouted 328), ``equiv``,
``rtl``, ``lvs``, ``slack``, ``clocks``, ``bench``, ``mutants``,
``goals`` (5 of 5) and ``faults`` (the planted revision 1 hold fails the
bench); three failed:

* ``electrical``: slew over Liberty's 0.32 ns limit at 17 pins at SS and 2
  at TT, worst 0.470 ns at ``eco2_no_frame_start/A``. A patch gate's input
  net drives many loads without a buffer; the ECO runs no design repair on
  the nets it changes.
* ``routing`` (10 of 14 rules failed) and ``drc`` (M2.S.6 9 markers, M3.S.6
  22, M4.S.2 2): corner-to-corner and end-of-line spacing between a rerouted
  net and a held one, for instance ``_00894_`` and ``delaynet_16_clk`` on
  M3, and ``clknet_0_tck`` against ``clknet_3_3__leaf_tck`` on M4. The
  router ended each pass at 0 violations, so it does not judge these rules
  between a net it routes and a held net's special wires.

``--release`` was not run, and ``make signoff SIGNOFF_ARGS=--record`` was
not run on a clean checkout; the base's sign-off was not run again in this
build. Two fixes are next: buffer or size the patch's high-fanout nets
before placement of the new cells, and after the last route check every
rerouted net against the held wires with the router's own DRC on the
restored database, releasing the nets it names for another pass.

After the clean run: slew and the router's checker
--------------------------------------------------

Two changes to the stage answer the three failed groups (7fb34f3 and
0733fa0). Neither has yet reached a sign-off run; the figures below come
from development sessions on this machine, named with each.

Far-load buffers (``eco_buffer_far_loads``). A new cell's input that lies
more than 25 um from its signal's driver now reads the signal through a
``BUFx4_ASAP7_75t_L`` placed next to that driver, which takes only the new
pins, so the base's own pins keep their load and timing. A gate that took
an endpoint's place on its old net (``eco_gate_pin``) is left out, since it
reads the net where the endpoint did and a buffer would only lengthen that
endpoint's path. In a development edit session on the route stage's
database of this session's build (standing in for the ``vt_swap`` one, with
the first version of the rule, which did not yet leave those gates out),
21 buffers were placed, among them one next to ``in_valid_reg`` for
``eco2_no_frame_start/A``, the clean run's worst slew; the edit then had
71 cells, 124 changed nets and 186 crossing nets, and routed with 0
violations. The final timing sessions of the stage now write Liberty's
slew, capacitance and fanout violators of every mode to
``electrical.rpt`` and their counts to ``eco.rpt``. Whether the buffers
clear sign-off's ``electrical`` is not yet measured.

The router's checker (``flow/revision2_check.tcl``). Sign-off's ``routing``
runs the router's checker afresh on the whole block, and the clean run's
faults lay between a rerouted net and a held one. The stage now checks the
base database first and keeps its markers as the reference (a database read
back gives hundreds that sign-off leaves out; the section on DRT-1231), and
after each session that routes it checks the stage's database in a session
of its own: the nets named by markers that the base does not have lose
their wires and are routed again, up to three times, and a marker left at
the fourth check fails the stage. Facts found on the way:

* The checker takes about 30 GB on the whole block: two development
  checks beside a running base build were stopped by the kernel's
  out-of-memory killer (20.0 and 30.3 GB resident). One check of the route
  stage's database at 4 threads took 416 s and gave 664 markers, as in the
  section on DRT-1231. The stage therefore runs its checks one at a time,
  and a second build beside it does not fit in 48 GB.
* On a quarter of the block around the loop (a development harness that
  limits the check to a box, not part of the flow), the base gave 161
  markers and the edited database 222, of which 62 were new, naming 97
  nets. They are the rules of the clean run's ``routing`` group (corner
  spacing, end-of-line keep-out and spacing, metal spacing), and they
  include ``clknet_0_tck`` against ``clknet_3_3__leaf_tck`` on M4, the
  marker that sign-off reported. So the checker sees what sign-off saw.
* Routing those 97 nets again with every other net held ended the
  router's first iteration at 916 violations and stood at 951 at 20% of
  the second (about 45 minutes at 8 threads beside a base build), when the
  session was stopped to free memory for the stage itself. The edit's own
  route, of more nets, had ended at 0. So the released nets meet the held
  ones in ways the router does see once both sit in the same place, and
  these passes are slow to converge, if they do; no pass was seen to end.

* The stage itself, run on the ``vt_swap`` database of that rebuild
  (``make revision2-eco THREADS=8``, 0733fa0), placed 17 far-load buffers
  (67 cells with 5 registers, 120 changed nets, 177 crossing nets) and
  routed the edit to 0 router violations. Its first check of the whole
  block (301 s) gave 803 markers against the base's 733, of which 73 are
  new, naming 112 nets: 61 corner spacing, 9 end-of-line keep-out, 2
  end-of-line spacing and 1 metal spacing (``clknet_0_tck`` against
  ``clknet_3_3__leaf_tck``), 24 on M2, 39 on M3 and 10 on M4, close to the
  clean run's sign-off ``routing`` figures (corner spacing 20 on M2 and 37
  on M3). Most are corner-to-corner spacing with a box a few nanometres
  wide between a rerouted net and a held one: the rule that the router
  does not judge against held wires is chiefly corner spacing. The stage
  was in its first reroute of those 112 nets at the end of the session, and
  its later results were lost with it.

What stays open: a whole-block run of the stage with these sessions, its
electrical figures, and whether the check passes end within the
``nets_rerouted`` goal (446). Other ways that were not tried: holding only
the nets far from the changed ones, so that the router judges the
neighbours as its own nets; or routing the changed nets in a scratch copy
in which the held wires are fixed regular wires.

Routing the whole block
-----------------------

Two more ways of repairing the checker's markers on the read-back database
were tried on the stage's edited database of the run above (0733fa0, the
73 new markers on 112 nets), each in a development session at 8 threads
with nothing beside it:

* The 112 nets were left out of the hold with their wires and global
  routes, so that the router would judge both sides of each marker as its
  own nets, every other net held as before. The router's first iteration
  took 22 minutes, stood at 260 violations at 30%, 365 at 60% and 502 at
  80%, and stopped on ``DRT-1231 Pin u_decoder.payload_lower[327]_reg/SE
  does not have access point``. That flop lies at (23.7, 30.2) um, far
  from the patch, and its scan enable net ``net3269`` (17 pins) is not one
  of the 112.
* No net held at all, the stored pin access cleared, every wire kept: the
  router's first iteration gave the same counts at the same steps and
  stopped on the same pin. It used 18 GB, against about 30 GB with the
  nets held.

So the stop is not caused by holding nets as special wires: a router
started in a later session on this database, whatever it holds, stops on
that untouched scan enable, as the revision 1 ECO stage's incremental
routes stopped on an untouched scan input (section on DRT-1231). The
edit's own route, in the session that made the global routes of the
changed nets, did not stop. Why that pin has no access point in the later
session was not found.

With these and the two attempts before (the held route that sign-off
failed, and the marker nets routed again against the held ones, which had
not ended its second iteration at 951 violations), a route of only the
changed nets has not given a database that passes the router's check.
Since 68b7123 the edit session routes the whole block again from its
global routes, as the base's ECO stage does, whose result passed sign-off's
``routing`` and ``drc`` in release v1.2; a check pass that finds new
markers does the same. Every net then counts as rerouted, and the
``nets_rerouted`` goal of the revision 2 sign-off is set to 45,000 (the
block's 44,607 nets and those of the patch and its hold buffers), with its
reason, as the review's finding E2 allows; ``cells_added`` is budgeted at
300 for the hold buffers that a whole-block route needs (the base's own
ECO stage added 154). The hold rounds after it still route only the nets
that they change, and the checker judges each of them.

The stage with the whole-block route
------------------------------------

``make revision2-eco THREADS=8`` at 68b7123, on the base database of the
build above (base stages reused; their inputs are unchanged since 0733fa0):
the edit placed 17 far-load buffers (67 cells, 5 of them registers; 120
changed nets), cleared the wires of the other 44,522 routed nets and routed
the block from its global routes in 6,306 s, to 0 router violations and no
net without wires (the base's own ECO route took 1 h 47 min on this
machine). The router's first iteration ended at 14,093 violations, the
second at 1,847 and the third at 1,355.

The check that followed read 701 markers against the base's 733, and 402 of
them were new by place. That comparison does not hold after a whole-block
route: the false markers of a read-back database move with the wires.
Sign-off's description of its routing check says that a bare
``drt::check_drc`` reports false markers at its tiles' edges and that it
leaves them out. Read once by a short script over the two reports (not
part of the flow): 636 of the base's 733 markers and 340 of the 402 have an
edge within 0.03 um of a multiple of 3.9905 um in x or y, the pitch that
fits the base's markers best; at a pitch of 3.7 um, as a control, 4 and 16
do. The check session had begun a second whole-block route on those
markers when the stage was stopped. Since the next commit the stage reads
the database right after each whole-block route as its reference, and
judges against it only the routes that hold other nets (the hold rounds).
The remaining hold rounds, the timing and the sign-off of that database
follow in a development continuation of the stage's later sessions, below.

Hold after the whole-block route
--------------------------------

The stage's later sessions were then run by hand on that database, as the
stage at the next commit runs them (reference check, extraction, hold in
``shift`` and ``tap``, check), at 8 threads:

* Reference: the whole-routed database read back gives 701 markers (262 s).
* Round 1, before repair: ``shift`` had 18 endpoints under 8 ps (scan
  inputs 10, worst -5.3 ps; across branches 4, worst +7.5; from ports 4,
  worst +7.9); ``tap`` none (worst +8.0 ps at FF, ``frame_error[7]_reg/SI``;
  setup at SS +29.7 ps). So the whole-block route moved hold at a scan
  input by about 11 ps from the base's +6.0, more than the 2 to 4 ps that
  the review's finding E3 records for a route.
* Round 1 mended ``shift`` with 19 buffers; their 37 nets, routed against
  the held ones, ended at 0 router violations, but the check found 18
  markers new since the reference on 27 nets: 15 corner spacing, 3
  end-of-line keep-out, between the rerouted nets and held ones, among them
  patch nets (``eco2_far_buffer_1_out``, ``eco2_go_or_reset_out``). So a
  hold round routed against held wires brings the same faults back, and
  each whole-block route that repairs them moves hold again: as written,
  the stage's rounds do not converge. The check had begun another
  whole-block route when the continuation was stopped.

One more repair was tried on the database after round 1 (18 new markers),
in a development session at 8 threads: the stored pin access cleared, no
net held, every wire kept, and the router run on the whole block. Its first
iteration took 27 minutes and ended at 534 violations (240 at 30%, 339 at
60%), the second ended at 534 too, and the third stopped on ``DRT-1231 Pin
u_egress_buf.g_lane[3].bypass_stage[47]_reg/SI does not have access
point``, another untouched scan input. So on this block a router started
on a read-back database with its wires in place has stopped on DRT-1231 in
every session tried, whatever was held; only a route from global routes
alone (every wire cleared) and a route in the session that made the global
routes of the changed nets have ended.

That continuation also misread its own round 1: the scan input at -5.3 ps,
``u_egress_buf.g_lane[3].wr_stage[19]_reg/SI``, is the new link behind
``delivered[3]``, not a base path that the route moved. The section below
measures the movement.

Hold before the whole-block route
---------------------------------

How far a whole-block route moves hold was read in development sessions
(a short script, not part of the flow) at every endpoint under 40 ps in
``shift``, on the base's final database with its SPEF and on the stage's
database after its first whole-block route with that route's extraction:
over the 11,509 endpoints in both, the change had a mean of +0.03 ps and a
standard deviation of 0.82 ps; 102 lost more than 2 ps, 15 more than 3 and
the worst 7.8 ps (``in_data[3]_reg/SI``, 35.7 to 27.9). Of the 491 endpoints
under 12 ps in the base the largest loss was 2.0 ps, and none fell under
6 ps. So the hold that a round had to mend was the patch's own, and it can
be mended before the route.

Since 0b5f1ac the edit session ends after its global routes, and two hold
sessions follow on the base's parasitics (``flow/revision2_hold.tcl``):
``shift``, then ``tap``, each mending every endpoint under 8 ps with new
buffers; the ``tap`` session then routes the whole block from its global
routes. The nets without wires are left out of the SPEF that they read
(``flow/spef_subset.py``; seen to fail on a file without a name map and on
a D_NET without ``*END``). After the route each round extracts and times
``shift`` and ``tap``; it mends only where an endpoint lies under the
sign-off goal of +6 ps, then to 8 ps, and routes the whole block again. The
held route of a round's nets and the checker sessions that judged it are
gone.

``make revision2-eco THREADS=8`` at 0b5f1ac on the build above (base
stages reused; a clean base build ran beside it at 8 threads), 15,146 s in
all:

.. list-table::
   :header-rows: 1

   * - Session
     - Hold under 8 ps before repair (worst)
     - Under +6 ps
     - Buffers
   * - ``shift``, base parasitics
     - scan inputs 15 (-19.3 ps), same branch 9 (+3.7), across branches 7
       (+6.4), from ports 3 (+7.9)
     - 12
     - 31
   * - ``tap``, base parasitics, then the whole-block route (6,545 s, 0
       violations)
     - scan inputs 2 (+3.4)
     - 1
     - 2
   * - Round 1, ``shift``
     - scan inputs 4 (+4.2 ps, ``u_clock_recovery.holdover_reg/SI``),
       across branches 7 (+6.9)
     - 1
     - 11
   * - Round 1, ``tap``, then the whole-block route (6,673 s, 0 violations)
     - none
     - 0
     - 0
   * - Round 2, ``shift`` and ``tap``
     - from ports 6 (+7.6)
     - 0
     - 0

The patch and its hold buffers are 111 cells. The one miss of round 1 lay
behind a new register: its clock leaf had lost its wires in the edit, and
with nothing estimated for it its sinks read early, so the link into
``holdover_reg`` read at least 8 ps before the route and +4.2 ps after it,
which cost the second whole-block route. Since 7dbf34b each hold session
first estimates every net from placement and then reads the SPEF over that,
so that only the nets without wires keep their estimates. On the base's
final database with the clock leaf of ``u_apb_regs.g_counter[8].count[13]_reg``
left out of the file (development sessions, ``shift``): that register's
clock arrived 1.4 ps early at FF against the whole file (209.7 against
211.1 ps), the 494 other endpoints under 12 ps read exactly as with the
whole file, and ``repair_timing -hold`` left the file's parasitics as they
were. A stage run with that change has not yet been made.

The stage's last timing (``corners.rpt``, every mode with its own
constraints, on the round 2 extraction):

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup SS
     - Hold SS / TT / FF
     - Liberty slew, capacitance, fanout violations
   * - ``func``, ``capture``, ``tap``
     - +15.6 ps (``u_apb_regs.g_counter[6].u_gate.u_icg/ENA``)
     - +19.6 / +12.7 / +7.6 ps (``in_data[97]_reg/D`` at FF)
     - 0, 0, 0
   * - ``mbist``
     - +15.6 ps
     - +19.6 / +12.7 / +7.4 ps
     - 0, 0, 0
   * - ``shift``
     - +1,828 ps
     - +19.6 / +10.2 / +7.6 ps
     - 0, 0, 0

Sign-off of that database (``make revision2-signoff THREADS=8`` in the
same build, without ``--record``; excerpt in
``signoff_revision2_dev_run.txt``): 29 groups passed, ``frozen`` (cells
added 111, removed 0, resized 0, moved 0, nets rerouted 22,850; ports,
pins, pin order, outline, placement and clock tree kept), ``routing``,
``drc``, ``lvs``, ``electrical``, ``slack`` (setup +15.6 ps at SS),
``equiv``, ``rtl``, ``goals`` (hold +7.2 ps, 5 of 5) and ``faults`` among
them. The verdict is SIGNOFF FAIL on ``record`` alone: the run was not
recorded, and ``runs/signoff.csv`` has no row for the revision 2
configuration. The own checks on that final netlist (reset and X, BIST of
12 macros and the stuck bit, TAP with IDCODE 0x27D3A001 and its bad-input
runs, scan, Vt, macros, PDL) and the hand-off read-back passed. Not run on
it: ``--release``; the committed final-netlist records stay those of the
clean build of 391ad28.

What was then open for the stage: the clean ``make signoff THREADS=8
SIGNOFF_ARGS=--record`` with both revisions at 7dbf34b or later, which
also shows whether the placement estimate of the edit's nets spares the
second whole-block route, then ``--release`` and a second build compared;
the sections below record them.

The placement estimate of the new clock leaf
--------------------------------------------

With 7dbf34b the stage still needed its second whole-block route. In both
builds of 37e8204 (section `The recorded clean run`_), the sessions before
the route added 25 buffers in ``shift`` and 2 in ``tap``, one fewer than at
0b5f1ac in ``shift`` and the same in ``tap``, and after the route
``u_clock_recovery.holdover_reg/SI`` again read +4.1 ps in ``shift`` at FF,
so round 1 added 4 buffers and routed the block again.

Why was read in a development session (a short script, not part of the
flow) on build B's database after round 1's ``shift`` session, whose new
buffer ``hold9636`` now drives that scan input, with round 1's extraction.
Four readings of the same path at FF differ only in which nets are
estimated from placement (``estimate_parasitics -placement``) instead of
read from the extraction; the buffer's own nets are estimated in all four:

.. list-table::
   :header-rows: 1

   * - Estimated from placement
     - Hold slack of ``holdover_reg/SI``
     - Clock at ``holdover_reg/CLK``
   * - nothing else (as extracted)
     - +17.6 ps
     - 224.8 ps (leaf load 19.4 fF, wire to the pin 2.8 ps, slew 18.4 ps)
   * - the leaf ``clknet_leaf_51_clk_regs``
     - +23.9 ps
     - 220.1 ps (leaf load 9.0 fF, wire 0.0 ps, slew 10.3 ps)
   * - the scan link into the buffer
     - +14.2 ps
     - 224.8 ps
   * - both
     - +20.4 ps
     - 220.1 ps

So the estimate of the leaf that the edit gave its new sink is the cause:
it carries half of the routed leaf's load and no wire delay to the sink,
so the new register's clock reads 4.7 ps early and its hold time 1.6 ps
short (a faster slew), 6.3 ps in all, of which the estimate of the scan
link's own wire gives back 3.5 ps. Mended to 8 ps before the route, the
link reads about 4 ps after it, under the goal. The base test of 7dbf34b
had left out a leaf that kept its sinks and wires, where the error was
1.4 ps. A fix that follows from this reading, mending the scan inputs of
the new registers before the route to 8 ps plus the 6.3 ps, or timing
their leaves with the base's extraction of those leaves, is not yet made;
the stage as it stands converges in its second round at the cost of a
second whole-block route (about 1 h 50 min at 8 threads beside another
build).

The recorded clean run
----------------------

Build A is the recorded run: a fresh clone whose empty build folder first
built the base with ``make handoff THREADS=8`` at 98163c2, then pulled
37e8204 (no input of a base stage changed between the two) and ran
``make signoff THREADS=8 SIGNOFF_ARGS=--record`` there, 15:51 to 20:52. It
reused the base's stages by their inputs' contents, ran the base's checks,
records and sign-off, then revision 2's synthesis, ECO, final stage, views,
own checks, records and sign-off. Build B is a second checkout of 37e8204
(``make revision2-handoff THREADS=8``) whose base stages had been built
from the same inputs in an earlier session; it ran beside A.

The base's result files in A equal those of release v1.2 in the table of
:doc:`repeatable_runs` in 91 of 92 files, the GDS (``7c48a292a1ac2064``)
among them; the hand-off manifest differs, since it names the commit that
built it (98163c2 for 6b9aa5a). The base's sign-off passed
(``SIGNOFF PASS yotei_dmap: 27 passed``); its ``lock`` check read N/A in
that run, because the clone's parent folder held no copy of the locked
limits then, and passed in a run of its own afterwards (``--only lock``,
2 of 2 items), as revision 2's sign-off, started later, judged it too.

The ECO, the same in A and B but for the router's times (``eco.rpt``):

.. list-table::
   :header-rows: 1

   * - Session
     - Hold under 8 ps before repair (worst)
     - Under +6 ps
     - Buffers
   * - The edit
     - 67 cells (5 registers, 45 gates, 17 buffers for far pins), 120 nets
     -
     -
   * - ``shift``, base parasitics
     - scan inputs 15 (-19.3 ps), same branch 9 (+3.7), across branches 7
       (+6.4), from ports 3 (+7.9)
     - 12
     - 25
   * - ``tap``, base parasitics, then the whole-block route (A 5,748 s,
       B 5,821 s, 0 violations, 0 nets without wires)
     - same branch 5 (+3.7 ps), scan inputs 6 (+2.2)
     - 9
     - 2
   * - Round 1, ``shift``
     - across branches 1 (+5.8 ps), from ports 1 (+7.8), scan inputs 2
       (+4.1, ``u_clock_recovery.holdover_reg/SI``)
     - 3
     - 4
   * - Round 1, ``tap``, then the whole-block route (A 6,027 s, B 6,148 s,
       0 violations)
     - across branches 1 (-8.5 ps, ``u_egress_buf.g_lane[3].wr_stage[41]_reg/D``,
       on a net that the ``shift`` session's buffer had just split, read on
       placement estimates; ``repair_timing`` found it met and added nothing)
     - 1
     - 0
   * - Round 2, ``shift`` and ``tap``
     - across branches 1 (+7.4 ps), scan inputs 3 (+7.2)
     - 0
     - 0

The stage took 13,488 s in A and 13,857 s in B: 98 cells added (the edit's
67 and 31 hold buffers, against 111 at 0b5f1ac), none removed, resized or
moved. The final stage took 190 s, the views 425 s.

Timing before (release v1.2, :doc:`release_run`) and after (revision 2,
sign-off of A):

.. list-table::
   :header-rows: 1

   * - Figure
     - v1.2
     - Revision 2
   * - Setup at SS, every at-speed mode
     - +14.9 ps
     - +15.5 ps (``u_apb_regs.g_counter[8].u_gate.u_icg/ENA``)
   * - Setup at TT / FF (``func``)
     - +142.8 / +177.6 ps
     - +141.8 / +177.7 ps
   * - Hold at FF, every mode
     - +6.0 ps
     - +7.2 ps (``u_decoder.payload_lower[463]_reg/SI``)
   * - Hold at SS / TT, at-speed modes
     - +19.9 / +11.1 ps
     - +19.9 / +13.0 ps
   * - Hold at TT, ``shift``
     - +9.7 ps
     - +8.5 ps
   * - Setup in ``shift`` at SS
     - +1,827.1 ps
     - +1,827.3 ps
   * - Cells, wire length
     - 43,722, 371,127 um
     - 43,820, 373,137 um

Revision 2's sign-off (``signoff/yotei_dmap_revision2.toml``, excerpt in
``signoff_revision2_release_run.txt``) ended ``SIGNOFF PASS
yotei_dmap_revision2: 30 passed; not applicable: antenna, rebuilt, levels,
record`` (``record`` wrote 17 figures). ``frozen`` passed 7 of 7 items with
cells added 98, removed 0, resized 0, moved 0 and nets rerouted 22,484, the
clock tree's five allowed changes noted; ``goals`` 5 of 5 (hold
+7.247 ps against +6); ``faults`` 1 of 1 (revision 1's hold planted in a
copy fails the bench); ``equiv`` and ``rtl`` proved the layout against the
resynthesized copy and its RTL (``scan_en`` at 0). Before it the own
checks on revision 2's final netlist passed (reset and X, BIST of 12 macros
in 7,123 core cycles and the stuck bit, TAP with IDCODE 0x27D3A001 and its
two bad-input runs, scan, Vt, macros, PDL and its bad case), the records
``final_netlist_bist_revision2.rst`` and ``final_netlist_tap_revision2.rst``
were written from that netlist, and the hand-off read-back passed. The
abstract is byte-identical to v1.2's; the five SDCs differ only in the
reference register of the port budgets
(``u_egress_buf.g_lane[2].wr_ptr[3]_reg`` for ``wr_ptr[6]_reg``), and the
insertion delays of the timing models moved by at most 0.5 ps. After it,
``signoff run signoff/yotei_dmap_revision2.toml --release -j 8`` on A's
build, with its own ``--out``, ended ``SIGNOFF PASS yotei_dmap_revision2:
31 passed; not applicable: antenna, rebuilt, levels``, ``record`` passing
19 of 19 items against the rows that the run had written.

``scripts/compare_builds.py`` on revision 2's stages of A and B (lib,
synth, eco, final, handoff): 65 of 66 result files identical, the ECO
database, the final GDS, netlist, SPEF and scan chains and every view
among them (``compare_revision2.txt``). The one that differs is the
manifest: A's names ``37e8204...-dirty``, because in A revision 2's views
were written after the base's records of the same run had changed
``runs/``; B's names ``37e8204``. For the same reason A's two revision 2
records name "37e8204 with uncommitted changes". Since the next commit the
Makefile writes both revisions' views before any record, and the records
do not count the run's own record files as changes; that order has not yet
run in a whole build.
