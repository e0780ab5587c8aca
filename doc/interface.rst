Interface
=========

Yotei-DMAP has five groups of ports: the deframer input and the client lanes
on the core clock ``clk``, the frequency word for the synthesizer, an APB3
slave on ``pclk`` for the registers, an IEEE 1149.1 TAP on ``tck`` for memory
BIST, and the scan ports. The three clocks are asynchronous to each other in
functional operation.

Ports
-----

The external delay is the part of the clock period that the logic outside the
block may use, counted from the clock edge at the block's registers. An input
must be stable that long after the launching edge, and an output is stable
that long before the capturing edge.

.. list-table::
   :header-rows: 1
   :widths: 20 8 8 14 14 36

   * - Port
     - Width
     - Dir
     - Clock
     - External delay
     - Function
   * - ``clk``
     - 1
     - in
     -
     -
     - Core clock, 941 ps
   * - ``rst_n``
     - 1
     - in
     - async
     -
     - Core reset, active low
   * - ``rx_data``
     - 128
     - in
     - ``clk``
     - 612 ps
     - OPU3 payload word, bit 127 received first
   * - ``rx_valid``
     - 1
     - in
     - ``clk``
     - 612 ps
     - A payload word is offered
   * - ``rx_sof``
     - 1
     - in
     - ``clk``
     - 612 ps
     - The word is the first payload word of an OPU frame
   * - ``rx_ready``
     - 1
     - out
     - ``clk``
     - 612 ps
     - The block takes a word at the next edge
   * - ``tx_lane0_data`` to ``tx_lane3_data``
     - 66 each
     - out
     - ``clk``
     - 420 ps
     - One 66b block per lane, ``block[0]`` transmitted first
   * - ``tx_lane_valid``
     - 4
     - out
     - ``clk``
     - 420 ps
     - Bit ``N`` marks a block on lane ``N``
   * - ``freq_word``
     - 32
     - out
     - ``clk``
     - 470 ps
     - Frequency word for the client synthesizer
   * - ``freq_update``
     - 1
     - out
     - ``clk``
     - 470 ps
     - ``freq_word`` shows a new value
   * - ``pclk``
     - 1
     - in
     -
     -
     - APB clock, 10 ns
   * - ``presetn``
     - 1
     - in
     - async
     -
     - APB reset, active low
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - 1 each
     - in
     - ``pclk``
     - 4.5 ns
     - APB3 control
   * - ``apb_paddr``
     - 12
     - in
     - ``pclk``
     - 4.5 ns
     - Byte address
   * - ``apb_pwdata``
     - 32
     - in
     - ``pclk``
     - 4.5 ns
     - Write data
   * - ``apb_prdata``
     - 32
     - out
     - ``pclk``
     - 4.5 ns
     - Read data
   * - ``apb_pready``, ``apb_pslverr``
     - 1 each
     - out
     - ``pclk``
     - 4.5 ns
     - Transfer end and slave error
   * - ``tck``
     - 1
     - in
     -
     -
     - Test clock, 20 ns
   * - ``trst_n``
     - 1
     - in
     - async
     -
     - Test reset, active low
   * - ``tms``, ``tdi``
     - 1 each
     - in
     - ``tck`` rising
     - 8 ns
     - Test mode select and test data in
   * - ``tdo``, ``tdo_en``
     - 1 each
     - out
     - ``tck`` falling
     - 8 ns
     - Test data out and its output enable
   * - ``test_mode``
     - 1
     - in
     - static
     -
     - Scan test, bypasses the reset synchronizers
   * - ``scan_en``
     - 1
     - in
     - ``clk``
     -
     - Scan shift enable
   * - ``scan_in``, ``scan_out``
     - 16 each
     - in, out
     - ``clk``
     -
     - Scan chains

All outputs come straight from flops, with no gate after the flop. The scan
ports are timed only in the shift mode, with the budgets set in the shift
constraints.

Deframer input
~~~~~~~~~~~~~~

A payload word transfers at a rising edge of ``clk`` at which ``rx_valid`` and
``rx_ready`` are both high. ``rx_data`` and ``rx_sof`` are looked at only then.
A word offered while ``rx_ready`` is low is not taken, and the deframer offers
it again later. ``rx_sof`` marks the first payload word of each OPU frame, and
the clock-recovery loop takes the frame boundary from that word.

``rx_ready`` stays high at full rate because the decoder drains the ingress
buffer faster than the input can fill it. It drops when the ingress buffer is
almost full, while the core is in reset and while memory BIST is enabled. It
comes from a flop and falls one cycle before the datapath reset takes effect,
so no word is accepted by logic that is being reset. After ``rst_n`` falls,
no word transfers from the fourth rising edge of ``clk`` on, and after
``rst_n`` rises, the first word can transfer at the sixth edge. Counting
starts at the first edge after the change of ``rst_n``, and each number can be
one edge later when ``rst_n`` changes close to an edge. Words that transfer at
the first three edges after ``rst_n`` falls are discarded by the reset.

Client lanes
~~~~~~~~~~~~

Each lane carries one scrambled 66b block per cycle in which its bit of
``tx_lane_valid`` is high. The data bus of a lane holds its last value while
the lane's valid is low, except that a datapath reset (``rst_n`` or memory
BIST) can change it once. The lane formats, the alignment markers and the skew
are described in :doc:`datapath`.

Frequency word
~~~~~~~~~~~~~~

``freq_update`` is high for the one cycle in which a new value first shows on
``freq_word``. The value is otherwise held, also while the loop is disabled
and while memory BIST runs.

Registers
---------

The registers are read and written through an APB3 slave. Addresses are byte
addresses of 32-bit registers, so ``apb_paddr[1:0]`` must be zero. Every
transfer that reaches the core has wait states because the register bank is
on ``clk``, and the slave passes each access to it through a request and
acknowledge handshake. At the nominal clocks such a transfer takes three wait
states, or four when its setup phase follows the last cycle of a transfer
that the core answered, because the slave raises the next request only after
the core has dropped the previous acknowledge. An access refused because the
APB side sees the core in reset ends in its first access cycle.

.. list-table::
   :header-rows: 1
   :widths: 10 24 8 16 42

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ``ID``
     - RO
     - 0x7D3A0002
     - [31:16] part number 0x7D3A, [15:0] revision 2
   * - 0x004
     - ``CTRL``
     - RW
     - 0x00000000
     - [0] ``LOOP_ENABLE``
   * - 0x008
     - ``STATUS``
     - RO
     - 0x00000000
     - [0] ``BLOCK_LOCK``, [1] ``BIST_ACTIVE``
   * - 0x00C
     - ``COUNTER_CLEAR``
     - W1T
     - 0x00000000
     - [8:0] one bit for each counter, in the order of the counter addresses
   * - 0x010 to 0x01C
     - ``LANE_SKEW0`` to ``LANE_SKEW3``
     - RW
     - 0x00000000
     - [7:0] ``SKEW``, 0 to 192 blocks
   * - 0x020
     - ``NOMINAL``
     - RW
     - 0x000768DD
     - [23:0] 66b blocks per OPU frame, unsigned, 8 fractional bits
   * - 0x024
     - ``LOOP``
     - RW
     - 0x00000004
     - [3:0] ``FILTER_SHIFT``, [11:8] ``GAIN_SHIFT``
   * - 0x028
     - ``FREQ_CENTER``
     - RW
     - 0x80000000
     - [31:0] centre of the frequency word
   * - 0x02C
     - ``FREQ_WORD``
     - RO
     - 0x00000000
     - [31:0] the frequency word in use
   * - 0x030
     - ``FRAME_ERROR``
     - RO
     - 0x00000000
     - [31:0] last frame error, 24 bits with 8 fractional bits, sign-extended
   * - 0x040
     - ``BLOCK_COUNT``
     - RO
     - 0x00000000
     - 1027b blocks decoded
   * - 0x044
     - ``HEADER_ERROR_COUNT``
     - RO
     - 0x00000000
     - Invalid 1027b headers seen in block lock
   * - 0x048
     - ``LOCK_LOSS_COUNT``
     - RO
     - 0x00000000
     - Losses of block lock by the lock rules (the 16th invalid header of a
       window), not the end of lock by ``rst_n`` or a BIST hold
   * - 0x04C
     - ``DECODE_ERROR_COUNT``
     - RO
     - 0x00000000
     - Invalid control codes and positions
   * - 0x050
     - ``FRAME_COUNT``
     - RO
     - 0x00000000
     - OPU frames, one for each accepted word with ``rx_sof``
   * - 0x054 to 0x060
     - ``PARITY_ERROR_COUNT0`` to ``PARITY_ERROR_COUNT3``
     - RO
     - 0x00000000
     - Egress buffer parity errors of lane 0 to 3

A write to an RO register has no effect, and W1T bits act when written with 1.
Bits outside the listed fields read as zero and are ignored on write. The
reset value of ``NOMINAL`` is the nominal count of 66b blocks per OPU3 frame,
as derived in :doc:`datapath`. ``FREQ_WORD`` and the ``freq_word`` port are
zero after ``rst_n`` until the loop produces its first word.

The nine event counters are 32 bits wide and saturate at 0xFFFFFFFF. Writing 1
to bit ``i`` of ``COUNTER_CLEAR`` clears counter ``i``, where counter 0 is
``BLOCK_COUNT`` at 0x040 and counter 8 is ``PARITY_ERROR_COUNT3`` at 0x060.
``COUNTER_CLEAR`` reads as zero.

The ``STATUS`` bits are read directly from the datapath. ``BLOCK_LOCK`` is the
gearbox's 1027b block lock, and ``BIST_ACTIVE`` is high while either memory
BIST controller is enabled from the TAP (see :doc:`test`). ``BLOCK_LOCK``
changes at the edge after the accept edge of the last payload word of the
1027b block whose header decides it, and the clock-recovery loop follows the
change in the cycle that this edge starts.

During holdover of the clock-recovery loop (see the specification, Holdover)
the registers read as follows. ``FREQ_WORD`` and ``FRAME_ERROR`` keep the
values of the last frame taken before lock was lost, or zero if no frame has
been taken since ``rst_n``. ``FRAME_COUNT`` goes on counting every accepted
word with ``rx_sof``, in holdover or not. ``STATUS.BLOCK_LOCK`` is low while
lock is lost and high again once it returns, although holdover lasts until
the next resume point, so no register bit shows holdover itself.

``ID`` reads 0x7D3A0002 in revision 2, the revision that holds the loop on a
loss of block lock. Revision 1 read 0x7D3A0001.

Slave errors
~~~~~~~~~~~~

An access ends with ``apb_pslverr`` high, and has no effect, in these cases:

* the address is not in the table or ``apb_paddr[1:0]`` is not zero, in which
  case a read returns zero,
* a write to a read-only register,
* a write of a 32-bit value above 192 to a ``LANE_SKEW`` register, upper bits
  included (the lane keeps its skew),
* the core is in reset, or a reset interrupts the access (see Resets for a
  write that still takes effect).

``apb_prdata`` is zero for every access that ends with a slave error and for
every write.

Access order
~~~~~~~~~~~~

APB3 allows a single outstanding transfer. The master starts the next
transfer only after ``apb_pready`` has ended the current one, and the slave
raises ``apb_pready`` only after the core has carried out the access. A write
can therefore never meet another write or a read in flight, and the core applies
accesses in the order the master issued them. A read returns the core-domain
copy of a register, which is the value that drives the datapath, so a read
after a write always returns the written value.

A counter read takes all 32 bits at one core edge. If the counter increments
near the read, the read returns either the old or the new value, never a mix.
When an event falls in the same core cycle as the clear of its counter, the
clear wins and the event is not counted. Events after the clear count from
zero.

Resets
------

Each reset port reaches every domain through its own synchronizer there, which
catches a pulse of any width. The resets act independently.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Reset
     - Effect
   * - ``rst_n``
     - The core domain returns to reset. Every register returns to its reset
       value, the counters clear, the datapath empties, the loop restarts and
       a memory BIST run stops, because the TDR write bits clear with it. An
       access in flight ends with ``apb_pslverr`` unless the APB side has the
       core's answer before it sees the core in reset. After a short pulse
       the core can leave reset in time to carry out a write in flight, and
       that write stays applied, so the register then holds its reset value
       or the written one. Every
       access whose setup phase is taken while the APB side sees the core in
       reset ends with ``apb_pslverr`` and has no effect.
   * - ``presetn``
     - The APB side returns to reset. The core keeps its registers and the
       datapath keeps running. An access in flight ends with ``apb_pslverr``
       once the APB side has left reset, if the master still holds it.
   * - ``trst_n``
     - The TAP and the IJTAG network return to reset. Nothing else changes,
       apart from memory BIST, which stops because its write bits clear.

On the APB side, counting rising edges of ``pclk`` from the first after the
reset port changes, and one edge later when it changes close to an edge:

* after ``presetn`` falls, ``apb_pready`` and ``apb_pslverr`` are low from the
  third edge, and the APB side is in reset from the fourth,
* after ``presetn`` rises, the APB side takes inputs again at the sixth edge,
* after ``rst_n`` falls, the APB side sees the core in reset at the third
  edge, and after ``rst_n`` rises it stops seeing it at the fifth.

These counts hold for a pulse of any width, so after a short ``presetn``
pulse the APB side can enter reset after ``presetn`` has already risen.

An access whose setup phase falls at the fourth edge after ``presetn`` falls,
or later, is held with ``apb_pready`` low until the APB side leaves reset and
is then carried out normally. When ``presetn`` stays low over at least three
rising edges of ``pclk``, an access that the master starts in the first cycle
after ``presetn`` rises is therefore served. An access that the slave took
earlier ends normally if it ends at the third edge after ``presetn`` falls or
before. Otherwise the reset cuts it short and it is not carried out again. If
the master holds it, it ends with ``apb_pslverr`` in the cycle after the APB
side leaves reset. Note that a write that had already reached the core stays
applied, so after such an access the register holds either its old or its new
value.

After ``rst_n`` rises, the first access whose setup phase falls at the fifth
edge or later is carried out normally. Both halves of the handshake return to
idle on either reset, and the core acts on a request only after it has seen
the request line low since the last reset, so a request left over from before
a reset is never carried out. No access waits for longer than the handshake
takes while both clocks run.
