Sizing: DECODE_WIDTH
====================

The plan sets ``DECODE_WIDTH`` once, after the first synthesis and placement,
to the value (2 or 4) whose placed cell count comes nearest 48,000. Width 1
is out, because it drains only 64.2 bits a cycle against the 128 offered.

.. list-table::
   :header-rows: 1

   * - Width
     - Synthesized cells
     - Cells after global placement
     - Global placement WNS (ps)
     - Bench
   * - 2
     - 35,226
     - 35,327
     - -50.4
     - all nine runs pass
   * - 4, egress as for width 2
     - 37,417
     - 37,584
     - -54.7
     - ``skew`` fails (lane timing 8 cycles apart, 4 allowed)
   * - 4, egress with a write queue
     - 40,928
     - not placed
     - not placed
     - ``skew`` and ``offsets`` fail

Cell counts leave out taps and macros. The first two rows are from the RTL of
ca3e333 with the flow as it stood before 3a10038
(``make global_place DECODE_WIDTH=...``). Other changes were in progress in
the working tree during these runs, so the commit is the nearest one, not an
exact one. The bench column comes from ``signoff run --only design,bench``,
for width 4 on a copy of the RTL with the top's default width changed. The third row used a trial version of
the egress buffer with a four-entry write queue a lane, which the plan calls
for at width 4.

Both widths fall well short of 48,000 at this stage, and width 4 comes
nearer. At width 4, however, the decoder deals four blocks a cycle, so each
lane is written in four consecutive cycles. Writes own the single SRAM port,
so a lane with a skew cannot read during the burst and falls out of step with
a lane at skew 0. The trial queue kept the lanes in step in its own unit
bench, but in the full bench 40 of about 3,000 blocks were a cycle outside
the skew window, and held blocks from the lane distributor pushed the latency
of the ``markers`` case to 22 cycles against 14.

We therefore keep width 2, at which every run passes, and leave the choice
open. Width 4 is to be taken up again with the egress read pacing reworked
(each lane keeping its own output phase instead of rounding to a two-cycle
slot), and both widths compared again on the placed count after the clock
tree and hold repair, which the plan expects to add several thousand cells.

Second attempt and the decision
-------------------------------

Width 4 was taken up again with two new designs, each run in its own build
folder on a copy of the RTL with the top's default width set to 4.

The first kept the lane distributor and changed the egress buffer: every lane
read its SRAM into a six-entry queue in the free cycles and released block k
when block k + ``SKEW`` was written, whatever the skew, so that no lane was
served by a bypass while another waited on its SRAM. The ``offsets``,
``latency`` and ``workload`` runs passed, and ``skew`` failed with lane 3
leaving 5 to 7 cycles after lane 0 against the 4 allowed. A variant that
spread each lane's output evenly failed at 5 to 6 cycles. The cause is in the
stream rather than the buffer. In ``workload`` lanes 0 and 1 carry two blocks
more than lanes 2 and 3 (6,505 against 6,503), and in four-cycle bursts lane
3's block k is written in the same group as lane 0's block k + 2, so blocks of
one index were written 2 or 6 cycles apart on the two lanes, against 3 at
width 2. Any egress that keeps write order then misses the window across a
burst gap. The plan of this design was also reviewed (doc/design_review.rst,
W1 to W5), and the review showed that at skews 1 to 3 blocks fall due inside
the burst that writes them, so such a lane runs 4 blocks behind instead of 1.

The second kept the egress buffer and paced the stream in the lane
distributor: each group of four blocks went out as two pairs, one pair a
cycle, on exactly the width-2 schedule. It passed all nine bench runs (port
latency 13 cycles, 12,000 words in 12,000 cycles), coverage (99.1% of lines,
97.1% of branches) and mutants (28 of 30, 19 of 20 in control logic), and
global placement with scan reached -17.2 ps at SS. It had 38,173 cells after
global placement against 34,667 at width 2 in the same flow.

.. list-table::
   :header-rows: 1

   * - Width
     - Cells after global placement
     - Global placement WNS (ps)
     - Bench
   * - 2
     - 34,667
     - 0.0
     - all nine runs pass
   * - 4, egress read-ahead queue
     - not placed
     - not placed
     - ``skew`` fails (lanes 5 to 7 cycles apart, 4 allowed)
   * - 4, pairs in the lane distributor
     - 38,173
     - -17.2
     - all nine runs pass

Width 2 stays, for good. The second design meets the bench only by pacing the
four-block groups back to two blocks a cycle, so its wider decoder adds about
3,500 cells and no throughput. Those cells would serve the size alone, which
the requirements rule out, and the design that does use the width fails the
skew run. The planned size is therefore what width 2 needs with the clock
tree and repair: 45,503 cells after the clock tree stage of the flow on the
frozen RTL with the changes of :doc:`rtl_freeze` (``make cts THREADS=6``).
Neither width-4 design was committed; the figures come from their runs.
