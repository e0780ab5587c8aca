Yotei-DMAP specification
========================

Yotei-DMAP is the receive-side demapper of one OTU3 line port. It takes the
transcoded 40GBASE-R client stream that the OTU3 deframer delivers as 128-bit
OPU3 payload words, finds the 1027b block boundaries, buffers whole blocks in
SRAM, expands each block into sixteen 66b blocks, deals them to four PCS lanes
with fresh alignment markers and BIP, re-applies a programmed lane-to-lane skew
and presents the lanes to the client PHY. A clock-recovery loop compares the
66b blocks delivered in each OPU frame with the nominal count and steers an
external synthesizer through a 32-bit frequency word.

The block is one hardened level, ``yotei_dmap``, on the ASAP7 kit, closed
flat at a core clock of 941 ps (1.0625 GHz) at the slow corner.

The formats on the line side are described in :doc:`datapath`, the ports and
registers in :doc:`interface`, and test access in :doc:`test`.

Units
-----

Data moves west to east through one pipeline on the core clock ``clk``.

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - Function
   * - Input stage
     - ``ydm_rx_if``
     - Registers the payload word with no logic in front and drives
       ``rx_ready`` from a flop. Generates the datapath reset.
   * - Gearbox
     - ``ydm_gearbox``
     - 1027b block lock on the flag parity, 128-bit rotator, 1024-bit
       assembly register and a carry register for the head of the next block.
   * - Ingress buffer
     - ``ydm_ingress_buf``
     - 64 block slots, one block per row across four 64x256 SRAMs, header bits
       in flops.
   * - Transcode decoder
     - ``ydm_decoder``
     - Reads one 1,024-bit row, descrambles it and expands it into sixteen 66b
       blocks, ``DECODE_WIDTH`` blocks a cycle.
   * - Lane distributor
     - ``ydm_lane_dist``
     - Rescrambles, deals blocks round-robin to lanes 0 to 3 and recreates
       each lane's alignment marker with BIP3 and BIP7.
   * - Egress buffer
     - ``ydm_egress_buf``
     - Per lane 256 entries of 68 bits in two 256x34 SRAMs, programmed skew of
       0 to 192 blocks, output registers.
   * - Clock recovery
     - ``ydm_clock_recovery``
     - Per-frame block count against nominal, loop filter, frequency word.
   * - Register file
     - ``ydm_apb_regs``
     - APB3 slave on ``pclk`` and the register bank on ``clk``, joined by a
       request and acknowledge handshake.
   * - TAP
     - ``ydm_tap``
     - IEEE 1149.1 controller, 4-bit instruction register.
   * - Segment-insertion network
     - ``ydm_sib_net``
     - IEEE 1687 SIBs and one test data register for each BIST controller.
   * - Memory BIST
     - ``ydm_mbist``
     - Two March C- controllers at core speed, one for the ingress macros and
       one for the egress macros.
   * - Wrappers
     - ``ydm_sram_64x256``, ``ydm_sram_256x34``, ``ydm_clock_gate``,
       ``ydm_sync``, ``ydm_reset_sync``
     - The only modules that instantiate kit macros and kit cells.

``DECODE_WIDTH`` is 2, decided after two attempts at 4 (the sizing run
record). At that width the decoder drains a 1027b block in eight cycles,
which is 128.4 payload bits a cycle against the 128 that the input can take,
so a payload word can be accepted in every cycle without backing up. Width 4
passed the bench only when the lane distributor paced its groups back to two
blocks a cycle, so it would add about 3,500 cells that serve no function.
The planned size is what width 2 needs with the clock tree and repair, about
46,000 cells as placed.

Internal interfaces
-------------------

The interfaces between units are single-cycle strobes with data, and none of
them carries back-pressure except the ingress buffer's ``almost_full``, which
the input stage turns into ``rx_ready``.

Bit order
~~~~~~~~~

On every bus that carries line bits, the lowest-numbered bit of a field is the
one transmitted first on the client side, as in IEEE 802.3 Clause 49, except on
``rx_data``, where bit 127 is the first bit received from the OTU3 deframer
(the G.709 convention of most significant bit first).

A 66b block is a 66-bit vector ``block[65:0]``. ``block[1:0]`` is the sync
header, with ``block[0]`` transmitted first: a data block has ``block[0] = 0``
and ``block[1] = 1``, a control block ``block[0] = 1`` and ``block[1] = 0``.
``block[65:2]`` is the payload, ``block[2]`` its first bit. In a control block
the block type field is ``block[9:2]``, with its least significant bit in
``block[2]``.

Gearbox to ingress buffer
~~~~~~~~~~~~~~~~~~~~~~~~~

``blk_valid`` is high for one cycle for each complete 1027b block while the
gearbox is in block lock. ``blk_hdr[2:0]`` holds the three header bits,
``blk_hdr[2]`` being the first received (the flag parity bit P), then the two
flag bits. ``blk_data[1023:0]`` holds the 1,024 payload bits, still scrambled,
with ``blk_data[1023]`` the first received.

Ingress buffer to decoder
~~~~~~~~~~~~~~~~~~~~~~~~~

Rows are read in the order they were written. Bank ``k`` holds
``blk_data[256k+255:256k]``.

Decoder to lane distributor
~~~~~~~~~~~~~~~~~~~~~~~~~~~

``out_valid`` is high for one cycle for each group of ``DECODE_WIDTH`` 66b
blocks. ``out_block[66i+65:66i]`` is block ``i`` of the group, block 0 being
the earlier in the client stream. The blocks are descrambled 66b blocks, as
they stood in the 40GBASE-R stream before the 40GBASE-R scrambler.
``out_marker[i]`` marks block ``i`` as an alignment marker recovered from the
transcoded stream. The marker block then carries the lane number information
in its M0, M1 and M2 bytes, and its BIP fields are not used.

Lane distributor to egress buffer
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``lane_wr_en[l]`` writes one 66b block, ``lane_wr_data[66l+65:66l]``, into the
buffer of lane ``l``, with ``lane_wr_marker[l]`` set for an alignment marker.
The blocks are scrambled, and markers carry their recreated BIP3 and BIP7, so
that the buffer stores exactly what the lane will present.

Latency
-------

From the clock edge at which the last payload word of a 1027b block is
accepted (``rx_valid`` and ``rx_ready`` both high) to the edge at which its
first 66b block is written into the egress SRAM of its lane, at most 12 cycles
pass when nothing else contends. The stages are spent as follows.

.. list-table::
   :header-rows: 1

   * - Stage
     - Cycles
   * - Input register
     - 1
   * - Rotator into the assembly register
     - 1
   * - Ingress SRAM write
     - 1
   * - Ingress SRAM read
     - 1
   * - Decoder: row select, descramble, control-row mapping, 66b rebuild
     - 4 at most
   * - Scrambler and lane distributor
     - 2 at most
   * - Egress write stage (parity, address)
     - 1
   * - Egress SRAM write
     - 1

Egress writes take their lane's SRAM port in any cycle, and reads use the
cycles that writes leave free. With a lane skew of 0 and no write to that lane
in the cycle after, a block written at edge ``W`` appears on its
``tx_laneN_data`` with ``tx_lane_valid[N]`` high from edge ``W+2``. Seen at the
ports, the first 66b block of a 1027b block therefore leaves at most 14 cycles
after the accept edge of the block's last payload word.

A block written into an empty lane at skew 0 is not read back from the SRAM.
It passes through two registers beside the SRAM and appears at edge ``W+2``,
the same edge as an SRAM read, so writes to that lane in consecutive cycles do
not hold it back.

Clock recovery
--------------

The loop counts the 66b blocks delivered on the four lanes in each OPU frame
and compares the count with the nominal count per frame. The frame boundary is
the accepted payload word that carries ``rx_sof``. Its ``frame_start`` cycle is
the cycle after the edge that accepts it.

All quantities are two's complement fixed point with 8 fractional bits, and
every sum saturates at the limits of its width.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Width
     - Update, in each cycle in which the loop is enabled and not held
   * - ``count``
     - 3 bits
     - Number of bits set in ``tx_lane_valid`` in this cycle (0 to 4).
   * - ``phase``
     - 24 bits signed, 8 fractional
     - ``sum = phase + count * 256 - (frame_start ? NOMINAL : 0)``, saturated
       to 24 bits. Without ``frame_start``, ``phase`` takes ``sum``. With
       ``frame_start``, ``frame_error`` takes ``sum`` and ``phase`` restarts
       at 0.
   * - ``filter``
     - 32 bits signed, 16 fractional
     - At each frame, ``filter = filter + ((frame_error * 256 - filter) >>>
       FILTER_SHIFT)``. The difference is formed in 33 bits and the sum
       saturated to 32 bits. The new value is taken exactly 2 cycles after
       ``frame_error``. If ``frame_error`` is taken at edge ``F``, the edge
       that ends the ``frame_start`` cycle, ``filter`` is taken at edge
       ``F+2``.
   * - ``freq_word``
     - 32 bits
     - ``FREQ_CENTER + ((filter <<< GAIN_SHIFT) >>> 16)``, formed in 49 bits
       with ``FREQ_CENTER`` unsigned and the rest signed, and saturated to
       the range 0 to 2^32 - 1. The new value is taken exactly 2 cycles
       after ``filter``, at edge ``F+4``, and ``freq_update`` is high in the
       cycle that follows that edge, the first in which the value shows on
       ``freq_word``.

The filter and the frequency word each take two register steps. The first
filter step holds the shifted difference and the second adds it. The first
word step holds the scaled filter and the second adds ``FREQ_CENTER`` and
saturates. Note that the 32-bit saturation of ``filter`` never acts, because
the new value always lies between the old one and ``frame_error * 256``.

Each frame is computed with the ``FILTER_SHIFT``, ``GAIN_SHIFT`` and
``FREQ_CENTER`` values present in its ``frame_start`` cycle, so a write to
one of them while the loop runs takes effect at the next frame. ``NOMINAL``
is used in the ``frame_start`` cycle itself.

Frame starts must be at least two cycles apart. Real OPU3 frames are over
3,000 cycles apart. With frames two cycles apart, the difference step of a
frame reads the filter that the previous frame wrote at the same edge as
its own frame error.

The phase accumulator is the single-cycle stage: ``phase`` reflects a cycle's
``count`` at the next edge. Because the accumulator restarts at every frame, a
constant rate offset gives a constant ``frame_error`` and the frequency word
settles at a constant offset from ``FREQ_CENTER`` instead of running into
saturation. While the loop is disabled or held, ``phase``, ``filter`` and
``freq_word`` keep their values and ``freq_update`` stays low. A filter or
word step that falls in such a cycle is dropped together with the later steps
of its frame.

Holdover
~~~~~~~~

The loop must not steer the synthesizer from frames in which the lanes did
not carry the client. So it is held from the first cycle in which lock is
out, that is, in which the gearbox's block lock (``BLOCK_LOCK``) is low or
memory BIST is active (``BIST_ACTIVE``), and it stays in holdover after lock
returns until it can measure a whole frame of delivered blocks again.

Holdover ends at a resume point: the first ``frame_start`` cycle in which

* lock is not out, and
* each of the four lanes has had its ``tx_lane_valid`` bit high in at least
  one cycle after the last cycle in which lock was out and before this one.

In the resume cycle ``phase`` restarts at 0, while ``frame_error``,
``filter`` and ``freq_word`` keep their values and no step starts. From the
next cycle the loop runs as described above, so the first frame error that
reaches the filter is the one taken at the next ``frame_start``, the error
of the frame that began at the resume point. For example, with real OPU3
frames and no skew, lock returning at edge ``R`` and the first blocks on all
lanes about 22 cycles later, the frame start after that is the resume point,
and the first ``freq_update`` comes four cycles after the frame start that
ends that frame.

The rules hold for any frame spacing that is allowed. With frame starts two
cycles apart around the return of lock, the resume point is the first of
them after every lane has delivered. After memory BIST, which empties the
egress buffers, a lane with ``SKEW`` 192 delivers its first block several
hundred cycles after lock returns, and the resume point waits for it.

``LOOP_ENABLE`` does not enter into holdover. If the loop is disabled at the
resume point, ``phase`` still restarts at 0 there and holdover ends, and
``phase`` then keeps that value until the loop is enabled. Clearing and
setting ``LOOP_ENABLE`` while in holdover has no effect on the loop's state.
Lock that is lost and regained within one frame starts holdover again, with
the delivery condition counted from the new return of lock.

The loop is in holdover after ``rst_n``, because block lock is low then.
This is revision 2 of the loop. Revision 1 held only while memory BIST ran,
so that after a loss of lock every frame of the relock brought an error of
about ``-NOMINAL`` to the filter.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Relation
   * - ``clk``
     - 0.941 ns, 10 ns in ``shift``
     - Core
   * - ``pclk``
     - 10 ns
     - Asynchronous to ``clk``, except in ``shift``, where the tester drives
       both in phase
   * - ``tck``
     - 20 ns
     - Asynchronous to both

Each reset port passes through a ``ydm_reset_sync`` in its own domain. Its
first two stages clear asynchronously, so a pulse of any width is caught, and
two plain stages follow, so the domain's flops see the reset assert and
release on clock edges only. A pulse that holds no rising edge of the domain's
clock gives two cycles of reset, one fewer than a pulse that holds one, and
every unit must be right after that shortest reset. Because the datapath
reset lags the core reset by a cycle, the event stage in front of the
counters clears with the counters, so no block decoded before the reset is
counted after it. In test mode the synchronizer is bypassed and the
tester drives the reset directly. The core's flops and the register file's
flops use the synchronized reset synchronously, because no scan flop of the
kit has an asynchronous reset. The TAP and the network reset asynchronously on
``trst_n``.

The input stage clears ``rx_ready`` one cycle before the datapath reset takes
effect and raises it one cycle after the datapath reset ends, so no word is
accepted while the logic behind the port is in reset. The same holds while
memory BIST runs.

.. list-table::
   :header-rows: 1

   * - Mode
     - ``test_mode``
     - ``scan_en``
     - BIST multiplexers
     - ``clk``
   * - ``func``
     - 0
     - 0
     - Functional
     - 0.941 ns
   * - ``shift``
     - 1
     - 1
     - Functional
     - 10 ns
   * - ``capture``
     - 1
     - 0
     - Functional
     - 0.941 ns
   * - ``mbist``
     - 0
     - 0
     - BIST
     - 0.941 ns
   * - ``tap``
     - 0
     - 0
     - Either, so that a TAP write that switches them is timed
     - 0.941 ns

Memories
--------

.. list-table::
   :header-rows: 1

   * - Instances
     - Macro
     - Organization
   * - ``u_ingress_buf/u_bank0`` to ``u_bank3``
     - fakeram7_64x256, 33.25 x 46.8 um
     - Row = block slot 0 to 63. Bank ``k`` holds payload bits ``256k`` to
       ``256k+255``. One write of a whole block, one read of a whole row.
       Single port, write wins.
   * - ``u_egress_buf/u_lane0_lo`` to ``u_lane3_hi``
     - fakeram7_256x34, 8.93 x 42.0 um
     - 256 entries a lane. ``lo`` holds bits 33 to 0 of the 68-bit entry
       (66b block, marker flag, parity) and ``hi`` bits 67 to 34. Single
       port, writes first, reads in the free cycles.

Each macro sits behind its wrapper with the BIST multiplexer and a read
comparator. The ingress wrappers also hold one register stage of the BIST
controller's signals beside their macro, because the ingress column is
200 um tall and a single controller in the middle could not reach the top
macro's 256 data pins within a cycle. The macros have a typical timing view only, so timing puts a 10%
derate on them, and every figure that rests on them is an estimate.
Simulation uses the project's models in ``sim/``, because fakeram7_64x256
ships no model and the kit's fakeram7_256x34 model ORs each write into the
old word.

The fakeram Liberty files give each clock edge 1.345 pJ, 2.9 mW a macro at
speed, where we count 1.2 mW per 64x256 and 0.6 mW per 256x34 macro. The flow
therefore gives sign-off run-time copies of both files with the internal power
set to zero (``flow/libs.py``), and the limits add the per-macro figures, so
the twelve macros count 9.6 mW.

Floorplan
---------

Data crosses the block from west to east, so the outline stands on its short
side and the long west and east edges carry the 131 deframer pins and the 301
lane and frequency-word pins. The height is set by the ingress column: four
46.8 um macros with 2 um halos need 205.6 um. The width follows from the
utilization target of 54% over the measured cell and macro area at an aspect
ratio near 1:1.5.

.. list-table::
   :header-rows: 1

   * - Region
     - x (um)
     - Contents
   * - West strip
     - 0 to 37
     - Input flops along the edge, rotator and lock, assembly register,
       decoder row register, each slice beside its ingress bank
   * - Ingress column
     - 37 to 75
     - The four 64x256 banks stacked north to south in bank order, R0, so
       that their M4 pins face the west strip
   * - Middle
     - 75 to 100
     - Decoder, scrambler, lane distributor, clock recovery, BIST; register
       file, TAP and network toward the south edge
   * - Egress column
     - 100 to 132
     - Four lane pairs stacked north to south in lane order. The ``lo``
       macro is mirrored (MY) and the ``hi`` macro is not, so both pin edges
       face a 10 um channel that holds the lane's write stage and read
       register.
   * - East strip
     - 132 to 137
     - Output flops and port buffers, each lane's pins beside its pair

For the trial netlist of 35,400 cells the outline is 137.16 x 205.74 um,
which gives 52.8% utilization; the plan's 145 x 218 um assumed 48,000 cells.
Macros keep a halo of at least 2 um, stay on the manufacturing grid and are
placed R0 or MY only, never turned by 90 degrees, since their pins are on M4.
The deframer pins are on the west edge, the lane and frequency-word pins on
the east edge, and APB, TAP, scan, clock and reset on the south edge, with
``clk`` and ``rst_n`` near its middle. Signals route on M1 to M7.

Power grid
----------

The standard-cell rails are on M1 and M2, with straps on M5 (0.12 um at
5.4 um), M6 (0.288 um at 5.4 um) and M7 (0.544 um at 10.8 um), and the top
mesh on M8 and M9 (1.6 um at 8 um). The macros' M4 supply pins are reached by
M5 straps over them. The mesh is fed from bumps on a 50 um pitch, VDD and VSS
alternating in a checkerboard, so each rail has a bump every 70.7 um on the
diagonal. Each bump is given to sign-off as feed points on the M9 straps under
its 16 um pad (``signoff/yotei_dmap.bumps.toml``, written by
``flow/yotei_dmap/bumps.tcl``).

The requirement is 3% of static drop per rail at 1.25 times the power of the
sustained full-rate workload, so the limit at the workload's own power is
2.4%. A first estimate on the placed database read 1.31% on VDD and 1.51% on
VSS at 28.4 mW with the tool's default activity and the macros at leakage
only (``make drop``, see ``runs/drop_estimate.rst``). With the 9.6 mW of the
macros added, the same grid scales to about 1.75% and 2.0%, which leaves
little margin, so the M8 and M9 straps were kept at 1.6 um, the widest that
the closing notes of the kit show passing the deck.

Clock tree
----------

``clk`` enters near the middle of the south edge. The tree builder makes the
tree from BUFx12 cells with its wires estimated on M5, which has a third of
the resistance that the platform assumes for clock wires. Three steps of our
own follow the builder, each in ``flow/cts.tcl``.

The SRAM clock pins are taken off ``clk`` before the tree is built and then
hung on the tree net that clocks them nearest 60 ps before the mean of the
flops at the slow corner, behind delay cells where a pin would land more
than 15 ps earlier. The fakeram inputs need 50 ps of hold at every corner,
while the paths into them had over 250 ps of setup to spare on the placed
database and the read paths over 260 ps, so an early SRAM edge saves most of
the hold buffers at little cost. This is the reverse of the plan's
late SRAM clock (finding D4 in :doc:`design_review`).

The port budgets count from the mean clock arrival at the flops, and the
builder leaves the flops at the west and east edges up to 100 ps late. The
registers that take ``rx_data``, ``rx_valid`` and ``rx_sof`` or drive
``rx_ready``, the lanes and the frequency word are therefore moved to the
nearby tree nets that clock them nearest the mean. A group behind a clock
gate (each lane's output register, the frequency word) moves with its gate.
The first stages of the reset synchronizers count as port registers too,
because the test modes time them from the reset ports.
The input word register has no clock gate, because its enable would come
straight from ``rx_valid`` 612 ps into the cycle. It loads every cycle, and
``in_valid`` qualifies it.

In ``shift`` the tester drives ``clk`` and ``pclk`` in phase, while the
``pclk`` tree reaches its 1,000 flops in about 190 ps against about 390 ps for
``clk``. Delay cells at the ``pclk`` root bring its mean insertion delay
level with that of ``clk``, so that the crossings between the two and the
resets that reach both domains hold in that mode. The clock tree stage then
repairs setup and hold in ``tap`` mode, and the hold stage (``flow/hold.tcl``)
repairs hold in ``shift`` and in ``capture``, each in a session of its own,
because those modes time paths that ``tap`` leaves out.

Sizes and margins
-----------------

.. list-table::
   :header-rows: 1

   * - Quantity
     - Derivation
     - Value
   * - Input throughput
     - 128 bits a cycle against 1,027 bits a block
     - 8.02 cycles a block
   * - Decoder throughput at ``DECODE_WIDTH`` 2
     - 16 blocks of 64 payload bits in 8 cycles
     - 128.4 bits a cycle
   * - Lane rate at full input rate
     - 16 blocks in 8.02 cycles over 4 lanes
     - 0.499 writes a cycle a lane, so at least 0.501 read slots remain
   * - Deframer input budget
     - 941 ps less 612 ps outside, 28 ps uncertainty and clock skew
     - about 300 ps for the input buffer and flop setup
   * - ``rx_ready`` output budget
     - 941 ps less 612 ps outside and 28 ps uncertainty
     - about 300 ps of clock-to-output and buffering
   * - Lane outputs
     - 941 ps less 420 ps outside
     - about 490 ps after the 28 ps uncertainty
   * - Frequency word
     - 941 ps less 470 ps outside
     - about 440 ps after the 28 ps uncertainty
   * - Nominal 66b blocks per OPU3 frame
     - :doc:`datapath`, Clock recovery
     - 1,896.862, ``NOMINAL`` = 0x0768DD
   * - Egress skew range
     - 192 blocks of skew plus the write stage and read register
     - fits 256 entries a lane
   * - BIST program
     - :doc:`test`, egress run of 3,588 core cycles
     - about 7,300 of the 50,000 core cycles allowed
   * - Hold margin of the block
     - Flat timing of a block inside a top on this kit reads hold 4 to 6 ps
       worse than the block alone ('signoff help closing', asap7 at 20,000
       cells and more); the block keeps the 6 ps itself, beyond the 8 ps hold
       uncertainty, in every mode at SS, TT and FF. The ECO stage mends hold
       to 8 ps in the flow's own reading at all three corners, 2 ps for what
       sign-off may read differently (``flow/yotei_dmap/eco.tcl``). In the
       release run of v1.2 the 2 ps went to the ECO's own detailed route
       (worst FF hold 8.0 ps before it, 6.0 ps after it), and sign-off read
       6.013 ps; a 10 ps target ended at 5.6 ps (run record *Hold margin in
       the block*)
     - sign-off's worst hold slack at least +6 ps (``[[goal]]`` on
       ``hold_slack_ns`` in the sign-off configuration)
