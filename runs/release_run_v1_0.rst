Release run of v1.0
===================

This is the record of release v1.0 as it was written then. Its reading of
the ``rtl`` check as a fault of the check was wrong: the cause was the
flow's flop polarity (:doc:`flop_polarity`), mended for release v1.1
(:doc:`release_run_v1_1`). The divergence of two clean runs described below is
traced in :doc:`repeatable_runs`.

The release run is one ``make signoff THREADS=12 SIGNOFF_ARGS=--record`` on a
fresh clone of ae2c7d8 with an empty build folder. It built every stage from
synthesis to GDS, ran sign-off, the own checks on the final netlist and on
the run's figures, wrote the hand-off views and read them back, and wrote the
final-netlist BIST and TAP records. It took 164 minutes. After it,
``signoff run signoff/yotei_dmap.toml --release -j 12`` ran on the same clone
and build folder.

The flow and the sign-off configuration of ae2c7d8 are those of bc5728f, whose
run (:doc:`closure_run2`) had reused its stages through the ECO from earlier
commits. The release commit adds this record, the refreshed records and
figures, and the documents to ae2c7d8, and no input of ``make signoff``
besides ``runs/signoff.csv``, which that run's ``--record`` writes.

Verdicts
--------

.. code-block:: text

   OPEN  rtl          3 of 6 items passed, 1014 s
   SIGNOFF OPEN yotei_dmap (not signed off): 27 passed; open: rtl; not applicable: frozen, antenna, rebuilt, levels, faults, record

and from the release sign-off:

.. code-block:: text

   FAIL  rtl          3 of 6 items passed, 930 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF FAIL yotei_dmap (not signed off): 28 passed; failed: rtl; not applicable: frozen, antenna, rebuilt, levels, faults

The release bars take no open row, so the fault of the ``rtl`` check fails
the release as it did on bc5728f. Its reading is unchanged: 6,738 of 6,830
registers differ, as with the flops' polarity taken the wrong way round.
The same check, run again alone with signoff 1.6d on the database of
bc5728f at the start of this work, gave the same figures.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time at 12 threads (s)
     - Result
   * - synth, floorplan, global_place, place
     - 30, 55, 180, 85
     - Databases identical to those of the clean run of 44acd3d
   * - cts
     - 1,688
     - Netlist identical to that run's; see below
   * - hold
     - 247
     - Netlist and timing reports identical to that run's
   * - route
     - 3,026
     - 0 violations
   * - eco
     - 2,689
     - ``shift``: 48 hold buffers. ``tap``: 2 slew buffers, and 30 setup
       endpoints from -13.2 ps repaired by resizing 15 cells, 12 of them to
       a faster Vt. Routed again from the guides:
       13,734, 2,083, then 0 violations
   * - vt_swap
     - 194
     - 3 clock buffers to SLVT (two leaves, then one level up, for
       ``u_apb_regs.busy_reg`` at 56.5 ps and a BIST enable synchronizer at
       47.6 ps after the mean), no logic swapped
   * - final, handoff
     - 137, 308
     - GDS, extraction, and the views

Sign-off took 17 minutes of the run (``-j 8``).

Two clean runs of the same inputs
---------------------------------

The stage keys of this run match those of the clean run of 44acd3d through
the clock tree stage, and the databases of synthesis to placement are
identical byte for byte. The clock tree stage's detailed placement then
mirrored one instance more::

   [INFO DPL-0020] Mirrored 14036 instances     (44acd3d run)
   [INFO DPL-0020] Mirrored 14037 instances     (this run)

with HPWL 334,190.9 against 334,191.0 um and the same netlist. From there the
databases differ. The hold stage's netlist and reports are the same, so
are the route stage's reports, and its netlist differs in one hold buffer's
input. The ECO then repaired 30 setup endpoints in ``tap`` where the earlier
run had 20. So a rerun at the same
thread count does not repeat the database exactly, and its figures can move
by a few picoseconds.

.. list-table::
   :header-rows: 1

   * - Figure
     - bc5728f run
     - Release run
   * - Setup at SS, four at-speed modes (ps)
     - +8.9
     - +6.3
   * - Setup at TT, FF (ps)
     - +118.6, +162.5
     - +119.1, +163.2
   * - Hold at SS, TT, FF, at-speed modes (ps)
     - +13.5, +8.2, +4.7
     - +14.8, +9.5, +3.9
   * - Hold in ``shift`` at SS, TT, FF (ps)
     - +2.4, +6.1, +4.7
     - +1.7, +4.9, +3.9
   * - Port registers from the ``clk`` mean, at-speed modes (ps)
     - 45.6 (``in_data[119]_reg``, before)
     - 44.5 (``u_mbist.u_eg_enable_sync.stage[0][1]_reg``, after)
   * - Clock slew at TT (ps)
     - 40.7
     - 40.6
   * - Mean ``clk`` latency at SS, TT, FF (ps)
     - 351.8, 262.3, 213.3
     - 351.4, 262.1, 213.2
   * - Cells, cell area
     - 45,099, 6,376.1 um2
     - 45,100, 6,376.5 um2
   * - SLVT cells
     - 125
     - 85
   * - Workload power, of it in the SRAMs
     - 25.53 mW, 9.78 mW
     - 25.52 mW, 9.78 mW
   * - Drop, VDD and VSS
     - 2.10%, 1.21%
     - 2.10%, 1.21%
   * - Mutants
     - 27 of 30, 20 of 20
     - 28 of 30 and 1 proved equivalent, 20 of 20

The worst setup path is the gearbox's phase into its slices
(``u_gearbox.phase[0]_reg`` to ``u_gearbox.g_slice[3].bits[97]_reg``), and the
worst hold is the APB read data in ``shift``
(``u_apb_regs.response_rdata[5]_reg`` to ``apb_prdata[5]_reg``).

The mutant draw is the same as that of bc5728f. Mutant 5 inverts bit 2 of
the gearbox's next phase in the sum of head mask bit 32. That bit is
``phase_next < 96``, and inverting bit 2 keeps a phase inside its aligned
group of eight, so the mutant cannot change it. In this run sign-off's proof
of it ended ``Networks are equivalent`` in 1.9 s. In the bc5728f run the log
of the same proof ends after its bounded step without a verdict, and the
mutant was counted as a survivor. The survivors are now 13 (a BIST RAM enable
stuck at 1 in idle cycles) and 28 (a counter's saturation bit).

Own checks
----------

Every own check of ``make signoff`` passed on the final netlist:
``check-xprop`` and its bad case, ``check-bist`` (all twelve macros in 7,123
core cycles), ``check-bist-stuck`` (``u_egress_buf.u_lane1_hi`` alone),
``check-tap`` (seven items, 1,388 ``tck`` cycles) and its bad case,
``check-pdl`` (46 bits read, 24 captures), ``check-scan`` (16 chains of 444
or 445 flops), ``check-vt`` (85 of 45,100 SLVT), ``check-macros``,
``check-floorplan``, ``check-bench-figures`` (1.000 words a cycle, latency
13 against 14), ``check-macro-power`` (9.78 mW) and ``check-handoff`` (557
pins alike in netlist, LEF and the three models).

``make check-rtl-equiv`` ran apart, on a copy of this run's synthesized
netlist, which is identical to that of bc5728f: 11,965 of 11,966 points
proved in 61 minutes, ``u_tap.shifting`` unproven as before, so the check
fails.

The final-netlist records (``runs/final_netlist_bist.rst``,
``runs/final_netlist_tap.rst``) and the hand-off manifest give the checkout
as ae2c7d8 with uncommitted changes. The only change was
``runs/signoff.csv``, which the run's own ``--record`` had written before
them (``git status`` in the clone listed nothing else).

Not checked
-----------

A second clean run of the release commit was not made, so the claim that
its figures match this run's rests on its inputs being those of ae2c7d8, and
is subject to the variation described above. The ECO and threshold-swap
stages still time ``shift`` only where the flow names it, and the route
stage's own repair still allows buffer removal.
