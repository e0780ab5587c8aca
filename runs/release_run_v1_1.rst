Release run of v1.1
===================

This is the record of release v1.1 as it was written then. Release v1.2
(:doc:`release_run`) took ``optimize_mirroring`` out of the flow, so the
clock tree stage repeats, and gave the block its hold margin
(:doc:`repeatable_runs`, :doc:`hold_margin`).

The release run is one ``make signoff THREADS=12 SIGNOFF_ARGS=--record`` on a
fresh clone of 2494b64 with an empty build folder. It built every stage from
synthesis to GDS, wrote the hand-off views and read them back, ran the own
checks on the final netlist, wrote the final-netlist BIST and TAP records,
ran sign-off, and then the own checks on the run's figures. It took 159
minutes. After it, ``signoff run signoff/yotei_dmap.toml --release -j 12``
ran on the same clone and build folder, with its own ``--out`` folder.

2494b64 holds the flop mapping with the inversion on QN (:doc:`flop_polarity`),
the OpenROAD wrapper (:doc:`repeatable_runs`), the route stage's buffer-keeping
setup repair, the threshold swap that times every mode, the ingress BIST stop
sweep in the bench, and an empty pending list. The release commit adds to it
this record, the refreshed records and figures, the layout picture, the
documents and ``scripts/clock_insertion.py``, and no input of ``make signoff``
besides ``runs/signoff.csv``, which the run's ``--record`` writes.

Verdicts
--------

.. code-block:: text

   PASS  rtl          6 of 6 items passed, 846 s
   SIGNOFF PASS yotei_dmap: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

and from the release sign-off:

.. code-block:: text

   PASS  rtl          6 of 6 items passed, 467 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS yotei_dmap: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

``rtl`` proved 338 of 338 outputs, 7,228 of 7,228 registers' next states,
their clocks, resets and sets, and 1,420 of 1,420 macro inputs equal to the
RTL, with ``scan_en`` at 0.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time at 12 threads (s)
     - Result
   * - synth, floorplan, global_place, place
     - 35, 58, 189, 70
     - 7,201 DFFHQNx1 and 36 DFFASRHQNx1 flops, 7,108 of them made scan
       flops; 16 chains of 444 and 445; placement mirrored 9,701 instances
   * - cts
     - 1,480
     - 42,361 cells, 0.1% SLVT
   * - hold
     - 199
     - 43,015 cells after ``shift`` and ``capture`` hold repair
   * - route
     - 2,247
     - 0 violations, 43,250 cells; setup repair kept every buffer
   * - eco
     - 2,894
     - ``shift``: 49 hold buffers (71 cells added or resized). ``tap``: no
       setup miss, 17 hold buffers. Routed again from the guides to 0
       violations
   * - vt_swap
     - 496
     - No clock buffer or cell swapped (port registers -39.4 to +35.9 ps
       from the ``clk`` mean, inside the 45 ps at which the stage acts); the
       checks of ``func``, ``shift``, ``capture`` and ``mbist`` had nothing
       to undo
   * - final, handoff
     - 159, 332
     - GDS, extraction, and the views

Sign-off took 19 minutes of the run (``-j 8``).

Figures against release v1.0
----------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - v1.0 release run (ae2c7d8)
     - This run (2494b64)
   * - Setup at SS, four at-speed modes (ps)
     - +6.3
     - +6.7
   * - Setup at TT, FF (ps)
     - +119.1, +163.2
     - +154.2, +184.1
   * - Hold at SS, TT, FF, at-speed modes (ps)
     - +14.8, +9.5, +3.9
     - +8.8, +4.0, +2.3
   * - Hold in ``shift`` at SS, TT, FF (ps)
     - +1.7, +4.9, +3.9
     - +1.1, +1.0, +2.3
   * - Setup in ``shift`` at SS (ps)
     - +1,816.9
     - +1,821.1
   * - Port registers from the ``clk`` mean, at-speed modes, SS (ps)
     - 44.5 (``u_mbist.u_eg_enable_sync.stage[0][1]_reg``, after)
     - 39.4 (``in_data[57]_reg``, before)
   * - Clock slew at TT (ps)
     - 40.6
     - 35.1
   * - Mean ``clk`` latency at SS, TT, FF (ps)
     - 351.4, 262.1, 213.2
     - 355.8, 265.0, 214.8
   * - Cells, cell area
     - 45,100, 6,376.5 um2
     - 43,338, 6,254.4 um2
   * - Utilization after routing
     - 56.7%
     - 56.3%
   * - SLVT cells
     - 85
     - 108
   * - Wire length
     - 376,395 um
     - 371,054 um
   * - Workload power, of it in the SRAMs
     - 25.52 mW, 9.78 mW
     - 25.30 mW, 9.79 mW
   * - Drop, VDD and VSS
     - 2.10%, 1.21%
     - 1.93%, 1.14%
   * - Mutants
     - 28 of 30 and 1 proved equivalent, 20 of 20
     - 28 of 30 and 1 proved equivalent, 20 of 20

With the inversion moved from the flops' D to their QN, the routed block
has 1,762 fewer cells, and setup at TT and FF gained 35 and 21 ps; this
record does not split those figures by cause. The worst setup path at SS is a counter into its clock
gate's enable (``u_apb_regs.g_counter[8].count[1]_reg`` to
``u_apb_regs.g_counter[8].u_gate.u_icg/ENA``), and the worst hold is a scan
input at TT in ``shift`` (``scan_in[10]`` to ``apb_prdata[8]_reg/SI``,
+1.0 ps, with the 8 ps hold uncertainty already taken).

Insertion delays of the hand-off models
---------------------------------------

``python3 scripts/clock_insertion.py build/yotei_dmap/handoff`` on this run's
views (rising edge, ``min_clock_tree_path`` to ``max_clock_tree_path``):

.. code-block:: text

   clock  corner  min (ps)  max (ps)
   clk    SS         227.4     361.7
   pclk   SS         351.6     399.7
   tck    SS         114.9     121.1
   clk    TT         172.7     281.9
   pclk   TT         260.1     297.6
   tck    TT          81.9      86.3
   clk    FF         141.5     237.9
   pclk   FF         206.4     237.8
   tck    FF          64.2      67.7

The script stops with an error on a model whose clock pin lacks one of the
two arcs (tried once on a copy of the TT model with the
``min_clock_tree_path`` lines taken out) or whose ``time_unit`` it does not
know (tried with ``1fs``).

Own checks
----------

Every own check of ``make signoff`` passed on the final netlist:
``check-handoff`` (557 pins alike in netlist, LEF and the three models),
``check-xprop`` and its bad case, ``check-bist`` (all twelve macros in 7,123
core cycles), ``check-bist-stuck`` (``u_egress_buf.u_lane1_hi`` alone),
``check-tap`` (seven items, IDCODE 0x17D3A001, 1,388 ``tck`` cycles) and its
bad case, ``check-vt`` (108 of 43,338 SLVT), ``check-macros``,
``check-scan`` (every chain shifts through), ``check-pdl`` (46 bits read, 24
captures), ``check-floorplan``, ``check-bench-figures`` (1.000 words a cycle,
latency 13 against 14) and ``check-macro-power`` (9.79 mW against 9.60 mW,
inside the check's 3%).

The hand-off manifest and the final-netlist records
(``runs/final_netlist_bist.rst``, ``runs/final_netlist_tap.rst``) name the
checkout as 2494b64 without changes: they were written before sign-off's
``--record`` rewrote ``runs/signoff.csv``.

``make check-rtl-equiv`` ran apart, on the synthesized netlist of 2494b64
built in another checkout (byte-identical to this run's): 12,981 of 12,981
points proved, ``Equivalence successfully proven!``, in 59 minutes.
``make check-rtl-equiv-bad`` beside it, on a copy with
``cfg_freq_center[0]_reg`` given the data input of ``cfg_freq_center[1]_reg``,
left exactly that point unproven (12,980 of 12,981), as it must.

Not checked
-----------

A second clean run of 2494b64 was not made. The clock tree stage does not
repeat exactly from run to run, even in one checkout (:doc:`repeatable_runs`),
so a rerun of this commit can end a few picoseconds away from these figures.
