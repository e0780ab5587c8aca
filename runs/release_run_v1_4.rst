Release run of v1.4
===================

v1.4 is revision 2 of the logic with a mend for a short ``rst_n`` pulse,
laid out by a run of the whole flow. Revision 2's changes (loop holdover,
``ID`` 0x7D3A0002, IDCODE 0x27D3A001) moved from ``eco/revision2.patch``
into the sources, so the layout is no longer an ECO on v1.2's.

Two clones of 6d2dd14, build A (``/var/cache/yotei_dmap/s15/a/y``) and build
B (``/var/cache/yotei_dmap/s15/b/y``), each ran ``make final THREADS=8`` from
an empty build folder side by side. In the ECO stage's last routing
iteration each router held about 25 GB, and the kernel ended A's for want of
memory; B finished. B was moved to 52a1a08 (documents only, the flow inputs
unchanged, so every stage was reused by content) and ran ``make signoff
THREADS=8 SIGNOFF_ARGS=--record``. Its sign-off failed only ``faults``: the
new bench trials did not catch the counters' event stage without its
reset (see below). After the bench was mended at 145fb72, B was moved
there and ran ``make signoff THREADS=8 SIGNOFF_ARGS=--record`` again, which
is the release run: the stages and the hand-off views were reused, and the
own checks, the final-netlist records and sign-off ran anew. Its checkout
then held only the first run's three record files as changes, which the
records do not count. ``signoff run signoff/yotei_dmap.toml --release -j 8``
followed on the same build with its own ``--out``. Build A ran its ECO
stage again alone, then the later stages and ``make handoff``.

The short rst_n pulse
---------------------

A pulse of ``rst_n`` that falls after a rising edge of ``clk`` and rises
before the next clears the two capture stages of ``ydm_reset_sync``, which
fill again from the next edge E1. The core reset ``core_rst_n`` is then low
at E3 and E4 only, one cycle fewer than for any pulse that holds an edge,
and the datapath reset, one flop later in ``ydm_rx_if``, at E4 and E5. The
decoder makes its last ``ev_block`` at E3, and ``event_q`` in
``ydm_apb_regs``, which carries the events into the counters, had no reset,
so that event reached ``BLOCK_COUNT`` at E5, when the counters count again.
``a_two_cycles`` in ``ydm_lane_dist`` is disabled only while the unit's
reset is low, so at E6 its ``$past(in_valid, 2)`` looked back to the
decoder's last group before the reset.

The mend clears ``event_q`` with the counters and lets the assertion's
antecedent require the unit out of reset at both edges it looks back to.
The other uses of ``ydm_reset_sync`` and the units behind them were read
for the same kind of path
(a stage without reset between a unit that resets later and one that
resets earlier): the APB side's state, request and response flops reset
on ``apb_live``, the core half of the handshake on ``link_rst_n``, and the
request synchronizer has no reset by design, because the core acts only
after it has seen the request low since the reset. No other such stage was
found. The interface's edge counts stay as they were.

The bench's ``resets`` run now ends with eight ``rst_n`` pulses between two
``clk`` edges (5 ps to 470 ps after the edge, 5 ps to 900 ps wide), each in
the workload case at full rate, in lock with every ``SKEW`` 0, 2,000 to
2,007 cycles after its start, one cycle apart, since a 1027b block is
decoded every eight cycles. After each pulse no word is offered, and every
counter and ``STATUS`` must read 0. A case then plays from a clean start with
a ``presetn`` pulse between two ``clk`` edges in its traffic, and every
counter must follow the case.

The first version of the trials pulsed about 650 cycles into the short
``offset_000`` case. With assertions on it failed on the old RTL, on
``a_two_cycles`` at the first pulse (``make check-assertions``):

.. code-block:: text

   STEP rst_n low for 0.005 ns from 0.005 ns after a rising edge of clk, in traffic at 96.653 ns (cycle 103)
   [722000] %Error: ydm_lane_dist.sv:348: Assertion failed in yotei_dmap_tb.dut.u_lane_dist.a_two_cycles: 'assert' failed.

but sign-off's ``faults`` then found that it did not catch the event stage
without its reset: a probe of the core showed that the case had stopped
offering words before every pulse, so no block was being decoded at it.
The trials now fall in the workload case, and with the event stage's reset
taken out (a scratch copy, Verilator) the run fails at the first trial:

.. code-block:: text

   ERROR at 17236.300 ns (cycle 18317, rst_n low for 0.005 ns from 0.005 ns after a rising edge of clk, in traffic): BLOCK_COUNT after a short rst_n (0x040) reads 0x00000001, expected 0x00000000
   BENCH FAIL 1 errors in run resets

On the mended RTL:

.. code-block:: text

   assertions: PASS 12 runs end in BENCH PASS with 151 RTL assertions on (105 s)

Sign-off's ``faults`` check plants the event stage without its reset
(``tests/faults/event_stage_without_reset.patch``) and revision 1's loop
(``tests/faults/revision1_hold.patch``) in copies of the project, and
each must fail the bench. In the release run both did:

.. code-block:: text

   event_stage_without_reset pass caught by bench:run/test=resets: BENCH FAIL 1 errors in run resets, after: ERROR at 17236.300 ns (cycle 18317, ...): BLOCK_COUNT after a short rst_n (0x040) reads 0x00000001, expected 0x00000000
   revision1_hold pass caught by bench:run/test=workload: BENCH FAIL 18 errors in run workload, after: ERROR at 372.366 ns (cycle 396, workload): freq_update is 1, expected 0

Verdicts
--------

The release run's sign-off (``runs/signoff_v1_4_release_run.txt`` holds
every group's line):

.. code-block:: text

   PASS  slack        108 of 108 items passed, 413 s
   PASS  rtl          6 of 6 items passed, 771 s
   PASS  gatesim      24 of 24 items passed, 835 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  faults       2 of 2 items passed, 72 s
   SIGNOFF PASS yotei_dmap: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

and from the release sign-off:

.. code-block:: text

   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS yotei_dmap: 30 passed; not applicable: frozen, antenna, rebuilt, levels

``rtl`` proved 338 of 338 outputs, 7,233 of 7,233 registers' next states,
their clocks, resets and sets, and 1,420 of 1,420 macro inputs equal to the
RTL, with ``scan_en`` at 0. ``goals`` holds the hold margin at 0.007215 ns
against at least 0.006. The own checks on the final netlist passed (reset
and X, BIST with and without the stuck bit, TAP and its bad IDCODE, cell
counts, scan shift, PDL, floorplan, hand-off read-back, bench figures and
macro power).

Stages
------

Build B, at 8 threads beside build A (two routers sharing the machine):

.. list-table::
   :header-rows: 1

   * - Stage
     - Time (s)
     - Result
   * - lib, synth, floorplan, global_place, place
     - 3, 30, 41, 150, 64
     - 35,632 synthesized cells, 7,242 registers
   * - cts
     - 1,303
     - 43,972 cells, 5,817 hold buffers (4,599 in v1.2)
   * - hold
     - 145
     - 44,236 cells after ``shift`` and ``capture`` hold repair (264 buffers)
   * - route
     - 3,200
     - global-route overflow 0; 138 hold buffers at global route; setup
       +0.1 ps at SS after its repair; 0 violations, 44,409 cells
   * - eco
     - 3,663
     - ``shift``: 73 hold buffers; ``tap``: 11; the whole block routed again
       from its guides to 0 violations; after it +19.9 ps setup at SS and
       +7.6 ps hold at FF in ``tap``
   * - vt_swap
     - 604
     - nothing swapped, 95 SLVT cells
   * - final, handoff
     - 111, 242
     - 44,511 cells, 6,340 um2; GDS, extraction and the views

The flow took 9,556 s (159 minutes) with two builds side by side, and the
sign-off 887 s at ``-j 8``. The cells after the tree rose by about 1,200
over v1.2's, nearly all hold buffers of the tree stage. We did not look
into where they went.

Figures against v1.3 and v1.2
-----------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - v1.2 (release run, 6b9aa5a)
     - v1.3 (ECO, 37e8204)
     - v1.4 (this run)
   * - Setup at SS, four at-speed modes (ps)
     - +14.9
     - +15.5
     - +18.0
   * - Setup at TT, FF (ps)
     - +142.8, +177.6
     - +141.8, +177.3
     - +113.3, +163.4
   * - Hold, worst (ps)
     - +6.0 (6.013)
     - +7.2 (7.247)
     - +7.2 (7.215)
   * - Port registers from the mean ``clk`` arrival at SS (ps)
     - 34.5
     - 34.9
     - 44.2
   * - Clock slew at TT (ps)
     - 27.9
     - 28.1
     - 47.9
   * - Cells, cell area (um2)
     - 43,722, 6,284
     - 43,820, 6,294
     - 44,511, 6,340
   * - Workload power (mW)
     - 25.4
     - 25.4
     - 25.4
   * - Static drop, VDD and VSS
     - 1.65%, 1.12%
     - 1.65% (VDD)
     - 1.02%, 1.08%
   * - LEF
     - 320dd6c545a7e3c0
     - the same
     - the same

The v1.2 and v1.3 figures are those of their records (:doc:`release_run`,
:doc:`functional_eco`) and of the README of v1.3.

Two builds
----------

``scripts/compare_builds.py`` on the two build folders
(``runs/compare_v1_4.txt``) found 91 of 92 result files identical, every
stage's database, the GDS, netlist, SPEF and views among them, although A's
ECO stage ran a second time after the first was ended. The hand-off
manifests differ, because A's names 6d2dd14 and B's 52a1a08, the commits
at which each wrote its views; the release commit changed no input of the
hand-off after 52a1a08, so B's manifest names that commit.

What was not checked
--------------------

* The release run is not one ``make signoff`` on a fresh clone from an empty
  folder: its stages were built at 6d2dd14 and reused by content at
  145fb72, and its first sign-off at 52a1a08 failed ``faults``, as above.
* The units' behaviour after a two-cycle reset rests on reading and on the
  bench's pulses, not on a formal proof.
* ``make check-rtl-equiv``, the own register-by-register proof, was not run
  on this netlist.
* Why the drop reads lower than v1.2's with the same grid and bumps, and
  why the tree stage added more hold buffers, was not looked into.
