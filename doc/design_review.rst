Design review
=============

The plan was reviewed against the requirements before design work. Each
finding below comes with a failing case worked through the plan, and the plan
was changed as the fix column says. A second reading of the plan added the
cases S1 to S3. Rows W1 to W5 come from the review of a width-4 egress design
that was then set aside. The last column names the test or run in this repository
that covers the finding.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 28 18

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - The word that completes block n also carries up to 127 bits of block
       n+1. If the assembly register still holds n until its SRAM write, n is
       corrupted or n+1 loses its head. Stalling a cycle instead gives 0.89 of
       the throughput goal.
     - High
     - A carry register holds the head of the next block and its header
       during the write cycle.
     - Bench run ``workload`` (every lane block compared, throughput ratio);
       bench run ``offsets``.
   * - R2
     - At ``DECODE_WIDTH`` 1 the decoder drains 64.2 bits a cycle, so the
       buffer fills after about 1,030 cycles and the ratio falls to about
       0.55.
     - Medium
     - The width is chosen between 2 and 4 only.
     - Sizing record in ``runs/``; bench run ``workload`` at width 2.
   * - R3
     - With a fixed write and read alternation on each egress lane, an
       isolated block meets its lane's read slot half the time and the
       latency is 13 cycles.
     - Medium
     - Egress writes take the lane's port in any cycle and reads use the free
       cycles.
     - Bench run ``latency`` (isolated blocks at both cycle parities) and the
       RTL latency assertions.
   * - R4
     - ``presetn`` alone after an odd number of accesses clears one half of a
       toggle handshake, so the next write is lost. A one-cycle ``rst_n`` is
       missed by a level synchronizer on ``pclk``.
     - High
     - Each reset reaches the other domain through an asynchronously
       asserting synchronizer, both halves clear on either reset, the core
       acts only after seeing the request low, and an access in flight ends
       with ``apb_pslverr`` and no effect. The core-domain copy of each
       register is the master.
     - Bench run ``resets``.
   * - R5
     - Test-Logic-Reset reached by TMS with ``trst_n`` high leaves BIST
       enabled and the SIBs open, so March data reaches the lanes.
     - High
     - Test-Logic-Reset, however reached, closes every SIB and clears every
       write bit. The core reset clears the write bits asynchronously.
     - Bench run ``bist``; final-netlist BIST simulation.
   * - R6
     - Entering or leaving BIST in traffic drops about 324 accepted blocks,
       shows BIST data on the lanes with valid, and leaves the pointers over
       rows that March C- cleared.
     - Medium
     - While BIST is enabled ``rx_ready`` and the lane valids are low, the
       loop holds and the datapath is held in reset, so it restarts empty.
     - Bench run ``bist``.
   * - R7
     - ``tdo_en`` decoded from the rising-edge state register drops just
       after the edge that samples the last bit.
     - Medium
     - ``tdo`` and ``tdo_en`` are both launched from falling-edge flops.
     - Bench run ``bist`` (falling-edge assertion); ``tap`` mode timing.
   * - R8
     - A synchronously reset ``rx_ready`` flop stays high for the edge after
       ``rst_n`` falls, so the deframer counts a word that the core drops.
     - Medium
     - Superseded by S2: reset asserts synchronously, and ``rx_ready`` is
       cleared one cycle before the datapath reset takes effect.
     - Bench run ``resets`` (assertion on ``rx_valid`` and ``rx_ready``).
   * - R9
     - The fakeram Liberty gives 2.9 mW a macro, and sign-off adds its own
       per-macro figure, so macro power reads 43.9 mW against 9.6 mW.
     - High
     - Run-time Liberty copies with internal power set to zero; the limits
       add 1.2 and 0.6 mW a macro.
     - ``signoff run --only power`` (macro power of 9.6 mW).
   * - R10
     - A checkerboard of bumps at 50 um gives each rail a bump per 5,000 um2,
       and one feed point a bump gives 3.3 to 5.7% of drop.
     - Medium
     - Each bump is given as feed points on the M9 straps under its pad, and
       the M8 and M9 straps are sized from a power estimate.
     - Drop estimate on the placed database; ``ir`` on the routed database.
   * - R11
     - 1,344 SRAM input nets need about 37 ps of hold repair each at FF,
       4,000 to 6,700 buffers.
     - Medium
     - SRAM clock pins are placed about 40 ps after the flops; the width is
       chosen on the placed count.
     - Hold-buffer count and FF hold slack after the clock tree.
   * - R12
     - The 33.25 um ingress macro with 2 um halos needs 37.25 um of a 35 um
       column, and the egress pair left 2.1 um of rows.
     - Low
     - Ingress column 38 um, egress column 32 um with a 10 um channel, middle
       25 um.
     - Floorplan check in CI.
   * - S1
     - With the nominal increment subtracted every core cycle, a client 20 ppm
       above nominal adds 12,500 blocks a second to the accumulator, which
       saturates in under 90 s. A core clock 20 ppm off does the same.
     - High
     - The nominal count is per OPU frame and is subtracted at ``rx_sof``.
       The frame's error goes to the filter and the accumulator restarts, in
       the same single cycle.
     - Bench run ``gapped`` (loop checker and rate offset); model self-test.
   * - S2
     - An AND gate on ``rx_ready`` driven by the asynchronously asserted reset
       drops ready at any time in the cycle, inside the deframer's 612 ps
       setup window, and core flops sample the falling reset as data.
     - Medium
     - Reset assertion is synchronous as well. ``rx_ready`` is cleared one
       cycle before the datapath reset, with no gate after its flop.
       ``apb_pready`` is treated the same way on ``pclk``.
     - Bench run ``resets``; ``func`` mode timing (no unconstrained reset
       path to a port).
   * - S3
     - A ``presetn`` pulse from 4.0 to 4.5 ns clears the core's half of the
       handshake while the synchronously reset request flop stays high, so
       the core performs an already completed write a second time.
     - Medium
     - The "request seen low" flag clears on either reset, and the request
       synchronizer has no reset.
     - Bench run ``resets`` (short ``presetn`` pulse during a write).

Findings of the implementation
------------------------------

Four faults were found after the plan was fixed, by the testbench, a new
test case, placed timing and the first clock tree. Each changed the design as the fix column says.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 28 18

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - D1
     - After the lane round-robin resynchronizes on the first marker group,
       one lane is written in two consecutive cycles. With reads only in the
       cycles that writes leave free, that lane ran a block behind for
       hundreds of cycles at full rate, and blocks left 15 cycles after their
       last word against 14.
     - Medium
     - An empty lane at skew 0 passes each block through two registers beside
       the SRAM and shows it at the same edge as an SRAM read would.
     - Bench run ``offsets`` (case ``offset_002``).
   * - D2
     - When a marker pulled the round-robin back inside a decoder pair, two
       blocks met on one lane and the earlier was dropped. A regular stream
       does this after every lock when marker groups start at block
       positions 1, 5, 9 or 13.
     - High
     - The second block for a lane waits one cycle in a holding register, and
       BIP follows the order in which blocks are sent.
     - Bench run ``offsets`` (case ``collide``).
   * - D3
     - The loop filter's variable shift, two adds and saturate formed a
       27-cell path that missed 941 ps by 12.5 ps after placement.
     - Medium
     - The filter and the frequency word take two register steps each. Only
       the phase accumulator is fixed at one cycle.
     - Placed timing in ``runs/``; bench runs ``gapped`` and ``workload``
       (loop checker).
   * - D4
     - R11's fix puts the SRAM clock pins about 40 ps after the flops. A later
       SRAM edge makes the 50 ps hold of the SRAM inputs harder, not easier.
       With the pins hung 49 to 128 ps late, hold repair ran out of buffers
       after 8,680.
     - Medium
     - The SRAM clock pins are hung on the tree net nearest 60 ps before the
       flop mean, with delay cells where a pin lands more than 15 ps earlier.
       The paths into the SRAMs had over 250 ps of setup to spare at the slow
       corner on the placed database and the read paths over 260 ps. At
       80 ps one bank landed 97 ps early and its write data missed setup by
       19 ps after routing.
     - ``runs/first_clock_tree.rst``, ``runs/balanced_clock_tree.rst`` and
       ``runs/first_routed.rst``; hold buffers and slack after the tree.
   * - D5
     - The tree builder left the port registers at the west and east edges
       up to 104 ps after the flop mean at SS, against the 47 ps that the
       port budgets allow, and the input word register missed hold by up to
       143 ps at FF.
     - High
     - The clock tree stage moves each group of port registers with the pin
       that feeds its leaf to the tree net that brings it to the mean, with
       delay cells where needed. The reset synchronizers' first stages, which
       the test modes time from the reset ports, join them.
     - ``runs/balanced_clock_tree.rst``; sign-off's port skew.
   * - D6
     - In ``shift`` the tester drives ``clk`` and ``pclk`` in phase, but the
       ``pclk`` tree reaches its flops in 190 ps against 400 ps for ``clk``,
       so the crossings and the resets that reach both domains missed hold
       by 277 ps.
     - High
     - Delay cells at the ``pclk`` root bring its insertion delay level with
       that of ``clk``, and a hold stage repairs ``shift`` and ``capture`` in
       sessions of their own.
     - ``runs/balanced_clock_tree.rst``; sign-off's hold in ``shift``.
   * - D7
     - The input word register's clock gate took its enable straight from
       ``rx_valid``, 612 ps into the cycle, and the gate sits early on the
       tree: setup missed by 9.2 ps after the first tree.
     - Medium
     - The word register loads every cycle and ``in_valid`` qualifies it.
     - Every bench run; the bench drives noise on an idle deframer bus, which
       catches a stuck ``in_valid`` in the loop's frame count.
   * - W1
     - Width 4 with the egress lanes reading ahead into a queue and releasing
       block k when block k + ``SKEW`` is written: at skews 1 to 3 the blocks
       due inside a burst were written in that burst, every cycle of which is
       a write, so they can be read only after it. A lane at skew 1 runs 4
       blocks behind instead of 1, and skews 1 and 2 look the same at the
       port.
     - High
     - Not adopted. Width 2 is kept (``runs/sizing.rst``).
     - Bench run ``skew``, which failed on this design at 5 to 7 cycles.
   * - W2
     - The same plan said a lowered skew drains at the rate of the free
       cycles. At full rate 512 of 515 free cycles in 1,027 are needed to keep
       up, so 192 to 0 takes about 63,700 cycles.
     - Medium
     - Not adopted, as W1.
     - None.
   * - W3
     - A marker that falls between the last group of one 1027b block and the
       first of the next, once in four marker periods, would hold the first
       66b block a cycle and break the 12-cycle latency.
     - Medium
     - Not adopted, as W1.
     - Bench run ``markers`` at width 2.
   * - W4
     - After a five-write burst a lane at skew 4 can run two blocks late for
       about 670 cycles, not one.
     - Low
     - Not adopted, as W1.
     - None.
   * - W5
     - The six-entry queues, 1,632 flops with their multiplexers, were in
       neither the size table nor the floorplan's 10 um channels.
     - Low
     - Not adopted, as W1.
     - None.

Revision 2
----------

The plan for revision 2, the loop holdover of the specification (Clock
recovery, Holdover) landed as a functional ECO on the revision 1 layout,
was reviewed in the same way, against the requirements and the project as
it stood. The five findings E1 to E5 changed that plan before its RTL and
scripts were written.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 28 18

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - Resuming after a fixed count of frame starts undercounts short
       frames. With frame starts two cycles apart, the third frame after
       the return of lock ends before the first block reaches the lanes, so
       its whole ``-NOMINAL`` reaches the filter. After BIST, a lane with
       ``SKEW`` 192 delivers its first block about 387 cycles after the
       return of lock, later than the third frame start of 119-word frames.
     - Medium
     - The loop resumes on delivery: at the first frame start after every
       lane has delivered a block since lock returned, with the error of
       the frame that starts there.
     - Revision 2 bench runs ``holdover`` (real frame spacing, loss and
       relock within one frame), ``relock`` (frames two cycles apart) and
       ``bist_holdover`` (lane 2 at ``SKEW`` 192 after BIST).
   * - E2
     - Every incremental detailed route of the revision 1 ECO stopped on
       DRT-1231 at an untouched scan input, so that stage routed all signal
       nets again. A functional ECO copying it would reroute every net, and
       its fallback would pass the unchanged database, revision 1 logic, on
       as revision 2.
     - High
     - The cause is looked for on a one-buffer edit first. The revision 2
       stage fails on any stop of the router or a violation left. A route
       of only the changed nets, the others held, left spacing faults that
       sign-off found, and the repairs tried on the read-back database did not
       end, so the stage routes the whole block again from its global
       routes, and the ``nets_rerouted`` goal is set from that with its
       reason.
     - One-buffer trial and the stage's route log (``runs/functional_eco.rst``);
       the ``frozen`` figures ``nets_rerouted`` and ``cells_added`` of the
       revision 2 sign-off.
   * - E3
     - The hold margin of revision 1 was met by 0.013 ps, its worst endpoint
       lies inside the changed module, and a route had moved the worst fast
       corner hold by 2.0 to 4.4 ps.
     - High
     - The stage mends hold to 8 ps in ``shift`` and ``tap`` before its
       whole-block route, on the base's parasitics. After each route it
       extracts and times every mode at SS, TT and FF; where an endpoint
       lies under the +6 ps goal it mends to 8 ps, routes the block again
       and times again. The new registers stay off the loop's gated clock
       leaves and out of the scan link into
       ``u_clock_recovery.frame_freq_center[12]_reg/SI``.
     - The ``hold_slack_ns`` goal of the revision 2 sign-off (+7.247 ps in
       the recorded run of 37e8204); the hold readings of each round in
       ``runs/functional_eco.rst``.
   * - E4
     - ``keep clock_tree`` fails on any new register, since the tree's sinks
       change.
     - High
     - ``clock_tree`` is kept with the five new registers in ``except``,
       with its reason.
     - ``frozen`` in the revision 2 sign-off, which notes the five allowed
       changes.
   * - E5
     - Revision 2 in ``rtl/`` breaks the base: its synthesis reads ``rtl/``,
       so revision 1 no longer rebuilds byte for byte, its ``rtl`` check
       compares the old layout with new RTL, and the ICL and PDL carry one
       IDCODE for both.
     - High
     - ``rtl/``, ``tb/``, ``model/``, ``test/`` and the flow stay at revision
       1. Revision 2's changes are ``eco/revision2.patch``, applied by make to
       a copy, with its own sign-off configuration, ``[frozen]`` table and
       goals. CI runs the bench of both.
     - The base's result files compared with release v1.2's; ``rtl`` and
       ``equiv`` of the revision 2 sign-off against the patched copy; the CI
       steps ``function`` and ``revision2-function``.

Since v1.4, revision 2 lies in the sources and the block is laid out by a
run of the whole flow. E2 to E5, which concern the ECO on the revision 1
layout, therefore hold for release v1.3 alone, whose files are in
``eco/revision2/``. E1 stands in the RTL and the bench.
