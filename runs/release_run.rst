Release run of v1.2
===================

The release run is one ``make signoff THREADS=8 SIGNOFF_ARGS=--record`` on a
fresh clone of 6b9aa5a with an empty build folder (build A of
:doc:`repeatable_runs`, in ``/var/cache/yotei_dmap/a/y``, started from bash).
It built every stage from synthesis to GDS, wrote the hand-off views and
read them back, ran the own checks on the final netlist, wrote the
final-netlist BIST and TAP records, ran sign-off, and then the own checks on
the run's figures. It took 131 minutes. After it, ``signoff run
signoff/yotei_dmap.toml --release -j 8`` ran on the same clone and build
folder, with its own ``--out`` folder. Beside it, build B of the same commit
(another checkout path, another shell, ``make handoff``) gave the same
result file for file, GDS and hand-off views included.

6b9aa5a takes ``optimize_mirroring`` out of the flow and pins the thread
count at 8 (:doc:`repeatable_runs`), times SS, TT and FF in the stages on
the routed database, mends hold there to 8 ps, and holds the block to a
hold margin of 6 ps by a sign-off goal (:doc:`hold_margin`). The release
commit adds to it this record, the refreshed records and figures, the
layout picture and the documents, and no input of ``make signoff`` besides
``runs/signoff.csv``, which the run's ``--record`` writes.

Verdicts
--------

.. code-block:: text

   PASS  slack        108 of 108 items passed, 327 s
   PASS  rtl          6 of 6 items passed, 358 s
   PASS  goals        3 of 3 items passed, 0 s
   SIGNOFF PASS yotei_dmap: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

and from the release sign-off:

.. code-block:: text

   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS yotei_dmap: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

``rtl`` proved 338 of 338 outputs, 7,228 of 7,228 registers' next states,
their clocks, resets and sets, and 1,420 of 1,420 macro inputs equal to the
RTL, with ``scan_en`` at 0. ``goals`` holds the new goal on
``hold_slack_ns`` (at least 0.006 ns): 0.006013 ns.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time at 8 threads (s)
     - Result
   * - synth, floorplan, global_place, place
     - 24, 38, 100, 50
     - The synthesized netlist is byte-identical to that of v1.1 (MD5
       ``6cdc0467d4632c46603cc89f34b8a078``); 16 chains of 444 and 445;
       no mirroring
   * - cts
     - 907
     - 42,741 cells, 0.1% SLVT; 4,599 hold buffers
   * - hold
     - 131
     - 43,018 cells after ``shift`` and ``capture`` hold repair (277 hold
       buffers)
   * - route
     - 2,390
     - 0 violations, 43,524 cells (455 hold buffers at global route), 0
       global-route overflow
   * - eco
     - 2,609
     - ``shift``: 106 hold buffers (150 cells added or resized). ``tap``:
       3 setup misses (worst -5.0 ps at SS) mended by one swap to SLVT, 48
       hold buffers. Routed again from the guides to 0 violations
   * - vt_swap
     - 410
     - Nothing swapped (setup +14.9 ps, over the stage's 4 ps; port
       registers inside the 45 ps at which it acts); the checks of
       ``func``, ``shift``, ``capture`` and ``mbist`` had nothing to undo
   * - final, handoff
     - 104, 233
     - GDS, extraction, and the views

Sign-off took 12 minutes of the run (``-j 8``).

Figures against release v1.1
----------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - v1.1 release run (2494b64)
     - This run (6b9aa5a)
   * - Setup at SS, four at-speed modes (ps)
     - +6.7
     - +14.9
   * - Setup at TT, FF (ps)
     - +154.2, +184.1
     - +142.8 (``mbist``; +143.3 in the others), +177.6
   * - Hold at SS, TT, FF, at-speed modes (ps)
     - +8.8, +4.0, +2.3
     - +19.9, +11.1, +6.0
   * - Hold in ``shift`` at SS, TT, FF (ps)
     - +1.1, +1.0, +2.3
     - +19.9, +9.7, +6.0
   * - Setup in ``shift`` at SS (ps)
     - +1,821.1
     - +1,827.1
   * - Port registers from the ``clk`` mean, at-speed modes, SS (ps)
     - 39.4 (``in_data[57]_reg``, before)
     - 34.5 (``in_data[62]_reg``, before)
   * - Clock slew at TT (ps)
     - 35.1
     - 27.9
   * - Mean ``clk`` latency at SS, TT, FF (ps)
     - 355.8, 265.0, 214.8
     - 365.3, 270.2, 217.5
   * - Cells, cell area
     - 43,338, 6,254.4 um2
     - 43,722, 6,284.1 um2
   * - Hold buffers by stage (cts, hold, route, eco)
     - 4,204, 654, 192, 66
     - 4,599, 277, 455, 154
   * - Utilization after routing
     - 56.3%
     - 56.4%
   * - SLVT cells
     - 108
     - 102
   * - Wire length
     - 371,054 um
     - 371,127 um
   * - Workload power, of it in the SRAMs
     - 25.30 mW, 9.79 mW
     - 25.37 mW, 9.79 mW
   * - Drop, VDD and VSS
     - 1.93%, 1.14%
     - 1.65%, 1.12%
   * - Mutants
     - 28 of 30 and 1 proved equivalent, 20 of 20
     - 28 of 30 and 1 proved equivalent, 20 of 20 (the same two survive)

The worst setup path at SS is again a counter into its clock gate's enable
(``u_apb_regs.g_counter[6].count[3]_reg`` to
``u_apb_regs.g_counter[6].u_gate.u_icg/ENA``). The worst hold is the same
path in every mode, at FF: ``u_clock_recovery.scale_gain_shift[2]_reg`` to
``u_clock_recovery.frame_freq_center[12]_reg/SI``, +6.0 ps with the 8 ps
hold uncertainty already taken. This record does not split the changes
against v1.1 between the mirroring, the typical corner and the hold margin.

Insertion delays of the hand-off models
---------------------------------------

``python3 scripts/clock_insertion.py build/yotei_dmap/handoff`` on this run's
views (rising edge, ``min_clock_tree_path`` to ``max_clock_tree_path``):

.. code-block:: text

   clock  corner  min (ps)  max (ps)
   clk    SS         222.5     377.2
   pclk   SS         350.8     401.0
   tck    SS         114.7     120.1
   clk    TT         169.2     298.3
   pclk   TT         259.6     298.7
   tck    TT          81.8      85.7
   clk    FF         138.3     253.1
   pclk   FF         206.1     238.8
   tck    FF          64.2      67.1

Own checks
----------

Every own check of ``make signoff`` passed on the final netlist:
``check-handoff`` (557 pins alike in netlist, LEF and the three models),
``check-xprop`` and its bad case, ``check-bist`` (all twelve macros in 7,123
core cycles), ``check-bist-stuck`` (``u_egress_buf.u_lane1_hi`` alone),
``check-tap`` (seven items, IDCODE 0x17D3A001, 1,388 ``tck`` cycles) and its
bad case, ``check-vt`` (102 of 43,722 SLVT), ``check-macros``,
``check-scan`` (every chain shifts through), ``check-pdl`` (46 bits read, 24
captures), ``check-floorplan`` (utilization 53.1% on the global placement
against 54% within 2 points; 53.3% after the placement stage's repair and
56.4% routed, printed beside it), ``check-bench-figures`` (1.000 words a
cycle, latency 13 against 14) and ``check-macro-power`` (9.79 mW against
9.60 mW, inside the check's 3%).

The hand-off manifest and the final-netlist records
(``runs/final_netlist_bist.rst``, ``runs/final_netlist_tap.rst``) name the
checkout as 6b9aa5a without changes: they were written before sign-off's
``--record`` rewrote ``runs/signoff.csv``.

``make check-rtl-equiv`` was not run again: the synthesized netlist of this
run is byte-identical to the one on which it proved 12,981 of 12,981 points
for v1.1 (:doc:`release_run_v1_1`).

Not checked
-----------

The figures were not compared with another tool's timing. A build at
another thread count than 8 builds another layout and was not made.
