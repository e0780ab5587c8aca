Yotei-DMAP datapath formats
===========================

The datapath takes the 40GBASE-R client of an OTU3 line in its transcoded
form and rebuilds the four PCS lanes. On ``rx_data`` the client arrives as a
continuous stream of 1027b blocks (ITU-T G.709, clause 17.7.4.1 and Annex F).
Each 1027b block holds two 513B blocks (ITU-T G.709, Annex B), and each 513B
block holds eight 66b blocks of the aggregate 40GBASE-R stream, descrambled,
with the alignment markers of the four lanes carried as special control rows
(ITU-T G.709, Annex E). We find the 1027b boundaries, descramble, rebuild the
66b blocks, scramble them again with the IEEE 802.3 Clause 49 scrambler, deal
them to lanes 0 to 3 as IEEE 802.3 Clause 82 does, and write fresh alignment
markers with BIP3 and BIP7 computed over what each lane actually sends.

This document fixes every bit of that path, so that the RTL, the reference
model (``model/ydm_model.py``) and the testbench agree. Where a standard
leaves a choice open, the choice is stated as a design decision. Unit names,
bus names and the bit-order conventions are those of the block specification.

Bit order
---------

Every format below is described in transmission order, first bit first. Two
vector conventions meet in this block:

* On ``rx_data`` and on the 1,024-bit row buses (``blk_data``, ``row_data``)
  the first bit received is the most significant bit. ``rx_data[127]`` is the
  first bit of a payload word and ``blk_data[1023]`` the first payload bit of
  a 1027b block.
* A 66b block is the vector ``block[65:0]`` with ``block[0]`` sent first. A
  data block has ``block[1:0] = 2'b10`` (``block[0] = 0``), a control block
  ``block[1:0] = 2'b01``. The payload is ``block[65:2]``, octet ``k`` of the
  payload is ``block[8k+9:8k+2]`` and its least significant bit is sent first,
  as in IEEE 802.3 Clause 49.2.4.

In hex, a 66b block is written as a 66-bit number with ``block[0]`` as its
least significant bit. A 64-bit row of a 513B block is written with its first
transmitted bit as the most significant bit, as it sits on ``blk_data``. Note
that an octet of 66b payload therefore appears bit-reversed in a row value
(octet 0x41 shows as 0x82).

Payload words
-------------

The deframer delivers the OPU3 payload as 128-bit words. The 1027b stream runs
through the words without regard to word boundaries, and stream bit ``n``
(counted from 0 over accepted words) is bit ``127 - (n mod 128)`` of accepted
word ``n div 128``. A 1027b block starts 3 bits later in the word than the
block before it, because 1027 = 8 x 128 + 3, so any stream longer than 128
blocks presents a block start at every one of the 128 bit positions.

``rx_sof`` marks the first payload word of an OPU3 frame. It affects only the
clock-recovery loop, never the data.

1027b blocks
------------

A 1027b block is three header bits followed by 1,024 payload bits
(ITU-T G.709, Annex F.2, Figure F.1).

.. list-table::
   :header-rows: 1

   * - Bits (transmission order)
     - Field
     - Bus position
   * - 0
     - P, the flag parity bit
     - ``blk_hdr[2]``
   * - 1
     - F1, flag of the first 513B block
     - ``blk_hdr[1]``
   * - 2
     - F2, flag of the second 513B block
     - ``blk_hdr[0]``
   * - 3 to 514
     - Rows 0 to 7 of the first 513B block, 64 bits each
     - ``blk_data[1023:512]``
   * - 515 to 1026
     - Rows 0 to 7 of the second 513B block
     - ``blk_data[511:0]``

A flag is 0 when its 513B block holds eight data blocks and 1 when it holds at
least one control block or alignment marker. P gives odd parity over the three
bits, so exactly four headers are valid:

.. list-table::
   :header-rows: 1

   * - P, F1, F2
     - First 513B block
     - Second 513B block
   * - 1 0 0
     - All data
     - All data
   * - 0 0 1
     - All data
     - Control
   * - 0 1 0
     - Control
     - All data
   * - 1 1 1
     - Control
     - Control

The other four combinations (P xor F1 xor F2 = 0) are invalid headers.

Payload scrambling
~~~~~~~~~~~~~~~~~~

Annex F scrambles the non-flag bits so that the data cannot mimic the header
pattern. The 1,024 payload bits of each block are scrambled with the
self-synchronous scrambler 1 + x^39 + x^58 of IEEE 802.3 Clause 49.2.6. It
runs continuously over the payload bits of consecutive blocks in transmission
order and skips the three header bits, which are sent in clear. With ``s`` the
scrambled and ``d`` the clear payload bits, numbered across blocks:

* scrambler: ``s[n] = d[n] ^ s[n-39] ^ s[n-58]``
* descrambler: ``d[n] = s[n] ^ s[n-39] ^ s[n-58]``

The descrambler in ``ydm_decoder`` keeps the last 58 scrambled bits of the row
it read last and uses them for the first 58 bits of the next row. After a
datapath reset this history is all zeros. After a loss and regain of lock it
still holds the end of the last row read before the loss. In both cases the
first 58 payload bits of the first row are descrambled against the wrong
history, which can corrupt the first one or two rows of that block and may
even make it a decode error (``offset_063`` is such a case). This is the
normal start-up of a self-synchronous descrambler and the model reproduces it
exactly.

Block lock
----------

The gearbox finds the block boundary with the state diagram of IEEE 802.3
Figure 49-12, applied to the 3-bit header once per 1,027 bits (ITU-T G.709,
Annex F.2). A header is valid when it is one of the four combinations above.

* Out of lock, 64 valid headers in a row give lock. Any invalid header causes
  a slip.
* In lock, the headers are counted in windows of 64. The 16th invalid header
  within a window drops lock and causes a slip. A window that ends with fewer
  than 16 invalid headers starts a new window and lock is kept.

The following decisions make the search exact, so that the model can predict
which block is the first one written after lock.

* After a datapath reset, the first candidate header is the first three bits
  of the first accepted payload word (``rx_data[127:125]``).
* After a valid header, or an invalid one that does not cause a slip, the next
  candidate is 1,027 bits after the current one.
* A slip moves the boundary by exactly one bit, later in the stream. The
  next candidate is 1,028 bits after the header that caused the slip. A slip
  never rewinds the stream and never costs an accepted word.
* A block is written to the ingress buffer (``blk_valid``) when block lock was
  asserted before its own header was counted. So the block whose header
  completes the 64 is not written, the next one is, and the block whose
  header is the 16th invalid one is still written before lock drops. A block
  written with an invalid header is decoded as described under Decode errors.
* ``ev_hdr_err`` pulses once for each invalid header counted while in lock.
  Headers tested during the search are not counted, so the count does not
  depend on the data that happens to precede the boundary.
* ``ev_lock_loss`` pulses once for each drop of lock.

With scrambled payload a wrong candidate passes the test about half the time,
so the search costs about two block periods per bit of distance to the true
boundary. A candidate that is ``d`` bits early needs about ``2d`` blocks,
plus 64 blocks to lock. A lost lock leaves the candidate one bit after the
old boundary, so regaining the same alignment takes about 2,050 blocks
(about 16,500 cycles at a word per cycle).

513B blocks
-----------

Each half of the 1,024 payload bits is one 513B block without its flag, made
of eight rows of 64 bits (ITU-T G.709, Annex B, Figure B.3). If the flag is 0,
the rows are the eight 66b data blocks in order, each row being the 64 payload
bits ``block[65:2]`` in transmission order.

If the flag is 1, the control blocks and markers come first, one per row, in
the order in which they occurred, followed by the data blocks in order. A
control row has the layout of Annex B, Figure B.4:

.. list-table::
   :header-rows: 1

   * - Row bits
     - Field
     - Meaning
   * - 0
     - FC
     - 1 if another control row follows, 0 in the last control row
   * - 1 to 3
     - POS
     - Position 0 to 7 of this block among the eight, most significant bit
       first
   * - 4 to 7
     - CB TYPE
     - 4-bit code of the block type, most significant bit first
   * - 8 to 63
     - Payload
     - ``block[65:10]`` of the control block, in transmission order

G.709 writes POS and CB TYPE as binary numbers in transmission order, so we
send their most significant bit first. The seven octets that follow are the
66b block's last seven octets, unchanged, so the block type octet is the only
one that is recoded.

The CB TYPE code is that of ITU-T G.709, Figure B.2. Code 0100 is not used by
any control block and marks an alignment marker (Annex E.4).

.. list-table::
   :header-rows: 1

   * - Block type
     - CB TYPE
     - Block type
     - CB TYPE
   * - 0x1e
     - 0001
     - 0x87
     - 0011
   * - 0x2d
     - 0010
     - 0x99
     - 0101
   * - 0x33
     - 0111
     - 0xaa
     - 1001
   * - 0x66
     - 1011
     - 0xb4
     - 1010
   * - 0x55
     - 1101
     - 0xcc
     - 1100
   * - 0x78
     - 1110
     - 0xd2
     - 0110
   * - 0x4b
     - 1000
     - 0xe1
     - 0000
   * - Marker
     - 0100
     - 0xff
     - 1111

Every 4-bit value is in use, so a CB TYPE field cannot be invalid by itself.
The decoder rebuilds a control block as ``block[1:0] = 2'b01``, the block type
octet from the table, and ``block[65:10]`` from row bits 8 to 63. It places
the control blocks at their POS positions and fills the remaining positions
with the data rows in order.

Alignment marker rows
~~~~~~~~~~~~~~~~~~~~~

An alignment marker is carried in a control row with CB TYPE 0100 (ITU-T
G.709, Annex E.4). FC and POS have their usual meaning. Row bits 8 to 31 hold
the marker octets M0, M1 and M2 as received, which identify the lane. The rest
of the row (bits 32 to 63) serves the BIP-8 transparency scheme of Annex
E.4.1. This block does not implement that scheme, because the lane
distributor computes new BIP values over its own output, so the decoder
ignores row bits 32 to 63. The test vectors fill them with random bits.

The marker encodings are those of IEEE 802.3 Table 82-2 (also ITU-T G.709,
Table E.1), in transmission order:

.. list-table::
   :header-rows: 1

   * - Lane
     - M0, M1, M2, BIP3, M4, M5, M6, BIP7
   * - 0
     - 0x90, 0x76, 0x47, BIP3, 0x6f, 0x89, 0xb8, BIP7
   * - 1
     - 0xf0, 0xc4, 0xe6, BIP3, 0x0f, 0x3b, 0x19, BIP7
   * - 2
     - 0xc5, 0x65, 0x9b, BIP3, 0x3a, 0x9a, 0x64, BIP7
   * - 3
     - 0xa2, 0x79, 0x3d, BIP3, 0x5d, 0x86, 0xc2, BIP7

As a 66b block, M0 is ``block[9:2]``, BIP3 is ``block[33:26]`` and BIP7 is
``block[65:58]``. M4 to M6 are the complements of M0 to M2.

For a marker row whose M0, M1 and M2 match lane ``L``, the decoder emits the
full encoding of lane ``L`` with BIP3 and BIP7 set to zero and raises
``out_marker`` for it. For example, the lane 0 marker leaves the decoder as
``0x002e225bc011dda41``. The lane distributor then only has to fill in the
two BIP octets. A marker row that matches none of the four lanes is a decode
error.

Decode errors
~~~~~~~~~~~~~

The decoder checks the header and the structure of each 513B half. A 513B
half with flag 1 is invalid when any of the following holds:

* none of its eight rows has FC = 0 among the leading control rows, that is,
  FC is 1 in all eight rows,
* the POS values of its control rows are not strictly increasing,
* a marker row carries M0, M1 and M2 of no lane.

What the decoder emits for an error follows the spirit of IEEE 802.3 Clause
49.2.13, where a block that cannot be decoded becomes an error block.

.. list-table::
   :header-rows: 1

   * - Condition
     - Decoder output
   * - Invalid 1027b header (written while in lock)
     - Sixteen error blocks
   * - Invalid 513B half
     - Eight error blocks in place of that half, the other half decoded
       normally

The error block is a control block of type 0x1e whose eight control
characters are all /E/ (0x1e), which is ``0x0f1e3c78f1e3c7879`` in hex.
``ev_decode_err`` pulses once for each 1027b block that has any of these
errors, and ``ev_block`` once for each 1027b block read from the buffer.

Worked example
~~~~~~~~~~~~~~

Take a 513B half with three control blocks among eight. Position 1 holds an
idle block, position 4 a terminate block of type 0xcc with the data octets
0x41, 0x42, 0x43 and 0x44 before the terminate character, and position 6 a
start block. The 66b blocks are:

.. list-table::
   :header-rows: 1

   * - Position
     - Block
     - 66b block (hex)
   * - 0
     - Data 0x01 to 0x08
     - ``0x0201c1814100c0806``
   * - 1
     - Idle, type 0x1e
     - ``0x00000000000000079``
   * - 2
     - Data 0x11 to 0x18
     - ``0x0605c5854504c4846``
   * - 3
     - Data 0x21 to 0x28
     - ``0x0a09c9894908c8886``
   * - 4
     - Terminate, type 0xcc
     - ``0x0000001110d090731``
   * - 5
     - Data 0x31 to 0x38
     - ``0x0e0dcd8d4d0ccc8c6``
   * - 6
     - Start, type 0x78, six 0x55 and 0xd5
     - ``0x355555555555555e1``
   * - 7
     - Data 0x61 to 0x68
     - ``0x1a19d9995918d8986``

The flag is 1 and the rows, as they sit on ``blk_data`` after descrambling,
are:

.. list-table::
   :header-rows: 1

   * - Row
     - Content
     - Row value (hex)
   * - 0
     - FC 1, POS 1, CB TYPE 0001
     - ``0x9100000000000000``
   * - 1
     - FC 1, POS 4, CB TYPE 1100
     - ``0xcc8242c222000000``
   * - 2
     - FC 0, POS 6, CB TYPE 1110
     - ``0x6eaaaaaaaaaaaaab``
   * - 3
     - Data, position 0
     - ``0x8040c020a060e010``
   * - 4
     - Data, position 2
     - ``0x8848c828a868e818``
   * - 5
     - Data, position 3
     - ``0x8444c424a464e414``
   * - 6
     - Data, position 5
     - ``0x8c4ccc2cac6cec1c``
   * - 7
     - Data, position 7
     - ``0x8646c626a666e616``

Row 1 shows the control row format on its own. Its first octet 0xcc is
FC = 1, POS = 100 and CB TYPE = 1100. CB TYPE 1100 stands for block type
0xcc, and the remaining 56 bits are ``block[65:10]``, so the row decodes to
``0x0000001110d090731`` at position 4. A decoder that takes POS least
significant bit first would put it at position 1. In the first half of a
1027b block this row occupies ``blk_data[959:896]``, and in the second half
``blk_data[447:384]``.

Lane distribution
-----------------

The lane distributor rebuilds the 40GBASE-R transmit side of IEEE 802.3
Clause 82 from the decoded aggregate stream.

Scrambling
~~~~~~~~~~

The 64 payload bits of every block except a marker are scrambled with
1 + x^39 + x^58 (IEEE 802.3 Clause 49.2.6), in transmission order
(``block[2]`` first), as one continuous stream over the aggregate. The sync
header is not scrambled. Markers are neither scrambled nor do they advance the
scrambler (IEEE 802.3 Clause 82.2.7). The scrambler state is all zeros after a
datapath reset, and it keeps running across a loss of lock.

Dealing
~~~~~~~

Blocks are dealt one at a time, round-robin over lanes 0, 1, 2, 3 (IEEE 802.3
Clause 82.2.6). After a datapath reset the first block goes to lane 0. A
recovered marker for lane ``L`` always goes to lane ``L``, and the block after
it to lane ``L + 1`` modulo 4. So the round-robin resynchronizes on every
marker. Markers arrive as groups of four in lane order at the spacing of IEEE
802.3 Clause 82, so the four markers of a group leave on their own lanes and a
group pulls the round-robin back at most once after each lock. Groups of four
in lane order at another spacing pull it back at every group, which is
supported only while every ``SKEW`` is 0 (the test vectors ``markers`` and
``collide`` are of this kind). Other marker sequences are not supported.

A marker can pull the round-robin back onto the lane of the block just before
it. After lock, for example, the block before the lane 0 marker may have been
dealt to lane 0, and both can fall in one decoder pair. Both are sent, in
stream order, so the marker's BIP covers the block. Because the egress buffer
takes one block a cycle on each lane, the lane distributor writes the marker
one cycle after the block.

BIP3 and BIP7
~~~~~~~~~~~~~

Each lane has an 8-bit parity accumulator. Bit ``i`` of BIP3 is the even
parity over the following bits of every 66b block the lane sends (IEEE 802.3
Clause 82.2.8 and Table 82-4):

.. list-table::
   :header-rows: 1

   * - BIP3 bit
     - 66b block bits
   * - 0
     - 2, 10, 18, 26, 34, 42, 50, 58
   * - 1
     - 3, 11, 19, 27, 35, 43, 51, 59
   * - 2
     - 4, 12, 20, 28, 36, 44, 52, 60
   * - 3
     - 0, 5, 13, 21, 29, 37, 45, 53, 61
   * - 4
     - 1, 6, 14, 22, 30, 38, 46, 54, 62
   * - 5
     - 7, 15, 23, 31, 39, 47, 55, 63
   * - 6
     - 8, 16, 24, 32, 40, 48, 56, 64
   * - 7
     - 9, 17, 25, 33, 41, 49, 57, 65

The blocks are taken as sent, that is scrambled, with their sync headers.
When a marker is sent on lane ``L``, its BIP3 octet is the accumulator of lane
``L`` and its BIP7 octet is the complement. The accumulator then restarts with
the parity of the marker itself, because the next BIP covers everything from
this marker, inclusive, up to the next one. After a datapath reset each
accumulator starts from zero, so the first marker on a lane carries the BIP of
everything the lane has sent since reset.

The lane distributor writes the finished blocks, markers included, to the
egress buffer with ``lane_wr_marker`` set on markers. The egress buffer
changes nothing in them.

Egress skew
-----------

Each lane presents its blocks in the order written, delayed by its programmed
skew ``SKEW`` of 0 to 192 block slots. The rule is stated on the lane's buffer
occupancy, the number of blocks written to the lane and not yet read:

* a lane reads (presents a block with ``tx_lane_valid`` high) only in a cycle
  in which its occupancy is greater than ``SKEW``,
* a lane whose occupancy is greater than ``SKEW`` reads in every cycle in
  which its SRAM port is not taken by a write.

Block ``k`` of a lane therefore leaves only after block ``k + SKEW`` of that
lane has been written. A change of ``SKEW`` takes effect at once on this rule.
Raising it stops the lane until enough blocks have gathered, and lowering it
lets the surplus drain at up to one block per cycle. The last ``SKEW`` blocks
of a lane stay in the buffer until more blocks arrive, which a testbench must
allow for at the end of a stream.

An empty lane at skew 0 takes a newly written block through two registers
instead of reading it from the SRAM, so consecutive writes do not hold the lane
back. The block counts as read when it is written and reaches the port two
edges later, exactly when a read in the next cycle would have delivered it.

With all skews at 0 the lanes leave within a few cycles of each other. A skew
of ``S`` on one lane delays it by ``S`` of its own blocks, which at the
nominal rate is ``S`` x 6.4 ns (one lane block of 66 bits at 10.3125 Gbit/s).

Clock recovery
--------------

The loop arithmetic is given in the block specification, section Clock
recovery. Its reference is ``NOMINAL``, the number of 66b blocks per OPU3
frame at nominal rates, as a 16.8 fixed-point figure.

The OPU3 payload runs at 238/236 x 4 x 9,953,280 kbit/s, which is
40,150,519.322 kbit/s, and one frame carries 4 x 3,808 payload octets, which
is 121,856 bits. The frame rate is therefore 329,491.525 frames/s, a period of
3.03498 us. The 40GBASE-R aggregate carries 41,250,000 kbit/s, which is
625,000,000 66b blocks/s (ITU-T G.709, clause 17.7.4.1). So one frame carries

  625,000,000 / 329,491.525 = 1,896.862 blocks,

and ``NOMINAL`` resets to round(1,896.862 x 256) = 485,597 = 0x0768dd.

The same figure follows from the GMP parameters of ITU-T G.709, Table 17-10.
The transcoded client runs at 1027/1024 x 64/66 x 41,250,000 kbit/s, which is
40,117,187.5 kbit/s, and is carried in 256-bit data entities (m = 256). A frame
has room for 476 entities, of which the client fills 475.605 on average. This
is 951.21 payload words of 128 bits or 118.55 1027b blocks per frame. At the
941 ps core clock a frame lasts 3,225.3 cycles, so the deframer offers a word
in about 29.5% of cycles.

A rate offset of 20 ppm changes the count by 0.0379 blocks per frame, which is
9.7 in units of 1/256. The lanes deliver the sixteen 66b blocks of a 1027b
block over eight cycles, starting 13 cycles after the edge that accepts its
last word when ``SKEW`` is 0. A frame therefore counts 118 or 119 such groups (a ``frame_error``
of -2,269 or +1,827), or splits a group with the next frame when its
``frame_start`` cycle falls among the group's eight cycles (-1,245, -733,
+291 or +803). The filter averages these errors. For example, with
``FILTER_SHIFT`` 4 and ``GAIN_SHIFT`` 15, the 100 frames after 40 to settle
give a mean ``freq_word`` of ``FREQ_CENTER`` + 1,350 for a client 20 ppm fast
and ``FREQ_CENTER`` + 53 at the nominal rate, and the word moves by up to
19,300 from one frame to the next within a range of about 30,000 (run:
``python3 model/loop_ripple.py``).

Test vectors
------------

The generator ``model/gen_cases.py`` writes one folder per case under
``tests/cases/``. The files are read by the testbench with ``$readmemh`` and
are described below. Each case assumes a datapath reset just before its first
line, and the expected lane streams do not depend on the programmed skews or
on the loop settings.

.. list-table::
   :header-rows: 1

   * - File
     - Line format
     - Content
   * - ``rx.hex``
     - 33 hex digits, bit 129 ``rx_sof``, bit 128 ``rx_valid``, bits
       [127:0] ``rx_data``
     - One line per offered cycle. A line with ``rx_valid`` set is held until
       it is accepted, a line without it is offered for one cycle.
   * - ``blocks.hex``
     - 17 hex digits, bits [65:0] the 66b block
     - The original aggregate stream before transcoding, unscrambled, with
       the original markers.
   * - ``lane0.hex`` to ``lane3.hex``
     - 17 hex digits, bit 66 the marker flag, bits [65:0]
       ``tx_laneN_data``
     - The expected output of each lane in order.
   * - ``rowmap.hex``
     - 13 hex digits, bits [51:28] word index, [27:24] lane, [23:0] lane
       index
     - One line per 1027b block written to the ingress buffer. It gives the
       index of the accepted word that completes the block (the first
       accepted word of the case is 0), and the lane and line in
       ``laneN.hex`` of its first 66b block.
   * - ``meta.hex``
     - 8 hex digits
     - The figures below, one per line.
   * - ``meta.txt``
     - Text
     - The same figures with their names, and the generator settings.

.. list-table::
   :header-rows: 1

   * - ``meta.hex`` line
     - Figure
   * - 0
     - Lines in ``rx.hex``
   * - 1
     - Accepted words (lines with ``rx_valid`` set)
   * - 2
     - Lines in ``blocks.hex``
   * - 3 to 6
     - Lines in ``lane0.hex`` to ``lane3.hex``
   * - 7
     - Lines in ``rowmap.hex``, equal to the expected ``ev_block`` count
   * - 8
     - Expected ``ev_hdr_err`` count
   * - 9
     - Expected ``ev_lock_loss`` count
   * - 10
     - Expected ``ev_decode_err`` count
   * - 11
     - Lines with ``rx_sof`` set
   * - 12
     - Bit offset of the first 1027b block in the first word
   * - 13
     - Marker spacing in blocks per lane, 0 if the stream has no markers
   * - 14
     - First line of the steady-state window, 256 lines after the word that
       completes the first decoded block
   * - 15
     - Rate offset in ppm, two's complement

The cases are:

.. list-table::
   :header-rows: 1

   * - Case
     - Stream
   * - ``workload``
     - A word every cycle, markers every 64 blocks per lane, at least 12,000
       steady-state cycles after lock.
   * - ``gapped``
     - Words at the line rate (about 30% of cycles) with ``rx_sof`` on the
       first word of each OPU3 frame, 950 or 952 words per frame, client
       20 ppm fast.
   * - ``badhdr``
     - A locked stream with three invalid 513B halves (POS out of order, no
       final FC, unknown marker octets), three single header errors, and a
       burst of invalid headers that drops lock. The burst ends with a one-bit
       insertion, as after a bit slip in the deframer, so that lock is regained
       at the new alignment after one slip. ``meta.txt`` lists the blocks.
   * - ``offset_NNN``
     - Short streams whose first block starts at bit offset ``NNN`` (0, 1, 2,
       63, 64, 126 and 127) of the first word, with 96 blocks after lock.
   * - ``isolated``
     - Sixteen blocks at full rate after lock, then 40 single 1027b blocks,
       each sent after an idle gap of 24 or 25 cycles so that its completing
       line is even and odd in turn, for the latency check.
   * - ``markers``
     - Markers every 9 blocks per lane, with the group phase moved between
       segments so that every lane's marker lands at each of the 16 positions
       of a 1027b block after lock, and a marker of lane 1 to 3 sits in every
       control row that can hold one. No decoder pair deals two blocks to one
       lane.
   * - ``collide``
     - Markers every 32 blocks per lane in segments of regular stream, placed
       so that four decoder pairs deal a data block and the lane 0 marker to
       lane 0, at positions 1, 5, 9 and 13 of the 1027b block. ``meta.txt``
       lists the segments.

Every hex file begins with a comment line naming its generator, which
``$readmemh`` skips. A line with ``rx_valid`` clear carries random data, which
the design must ignore. The expected counts hold from a datapath reset to the
end of the case, and the expected lane streams assume that the stream is
played once.

The model checks itself with ``python3 model/test_model.py``, which also
replays every case from its ``rx.hex`` alone, and ``python3
model/gen_cases.py`` rewrites the cases. Generation is deterministic, with a
fixed seed per case.
