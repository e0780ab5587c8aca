Test access
===========

The twelve SRAM macros are tested by two March C- controllers that run at core
speed, one for the four ingress macros and one for the eight egress macros. We
start and read them from the TAP pins through an IEEE 1687 network of two
segment insertion bits (SIBs), each opening the test data register (TDR) of one
controller. The standard cells are tested by scan through sixteen chains.

TAP
---

The TAP follows IEEE 1149.1, Clause 6 (controller) and Clause 7 (instruction
register), with a 4-bit instruction register. The controller's states and
their TMS transitions are those of the standard.

.. list-table::
   :header-rows: 1
   :widths: 14 26 60

   * - Opcode
     - Instruction
     - Register between ``tdi`` and ``tdo``
   * - 0000
     - ``EXTEST``
     - Bypass
   * - 0001
     - ``SAMPLE/PRELOAD``
     - Bypass
   * - 0010
     - ``IDCODE``
     - Device identification, 32 bits
   * - 1000
     - ``IJTAG_ACCESS``
     - The IEEE 1687 network
   * - 1111
     - ``BYPASS``
     - Bypass, 1 bit
   * - others
     -
     - Bypass

The block has no boundary register because its ports are not chip pins, so
``EXTEST`` and ``SAMPLE/PRELOAD`` select the bypass register. Capture-IR loads
0001 into the instruction register, so the two low bits read out first are 1
and then 0. The bypass register captures 0.

The device identification register captures 0x27D3A001 in revision 2
(0x17D3A001 in revision 1):

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Value
   * - [31:28]
     - Version
     - 0x2
   * - [27:12]
     - Part number
     - 0x7D3A
   * - [11:1]
     - Manufacturer identity
     - 0x000
   * - [0]
     - Fixed
     - 1

The manufacturer field is a placeholder. The chip that contains the block
must set its own JEDEC code there.

Test-Logic-Reset is reached either by ``trst_n`` low or by five rising edges
of ``tck`` with ``tms`` high. It loads ``IDCODE`` into the instruction
register, closes both SIBs and clears every TDR write bit. Bits shift in at
the rising edge of ``tck``, and the instruction register and every update
stage of the network load at the falling edge in Update-IR or Update-DR.
``tdo`` and ``tdo_en`` are launched from falling-edge flops, and ``tdo_en`` is
high only from the falling edge in Shift-IR or Shift-DR to the falling edge
after the controller leaves that state.

IJTAG network
-------------

With ``IJTAG_ACCESS`` in the instruction register, the scan path runs from
``tdi`` through the ingress TDR (when its SIB is open), the ingress SIB, the
egress TDR (when its SIB is open) and the egress SIB to ``tdo``. A SIB opens
or closes at Update-DR with the bit shifted into it, and a TDR is captured,
shifted and updated only while its SIB is open. Both SIBs are closed after
Test-Logic-Reset, so the first scan is 2 bits long.

Each TDR has two write bits, which go to the controller, and status bits,
which come back from it through two ``tck`` flops. A capture loads the write
bits with their current values, and an update ignores the status bits.

.. list-table::
   :header-rows: 1
   :widths: 16 16 16 52

   * - Ingress TDR
     - Egress TDR
     - Name
     - Function
   * - [0]
     - [0]
     - ``ENABLE``
     - Write. Hands the controller's macros to BIST and holds the datapath.
   * - [1]
     - [1]
     - ``RUN``
     - Write. A run starts when ``ENABLE`` and ``RUN`` are both set.
   * - [2]
     - [2]
     - ``DONE``
     - Status. The last run has finished.
   * - [6:3]
     - [10:3]
     - ``FAIL``
     - Status. One sticky bit for each macro, bit 3 for bank 0 or lane 0
       low, in the order of the macros in :doc:`spec`.

The egress macros are numbered lane 0 low, lane 0 high, lane 1 low and so on,
so egress ``FAIL`` bit 3 belongs to lane 0 low and bit 10 to lane 3 high.

Bit 0 of a register is nearest ``tdo``. With both SIBs open the path is 20
bits long, and we write it as one vector ``V[19:0]``, shifted in and read out
with ``V[0]`` first:

.. list-table::
   :header-rows: 1

   * - Bits of ``V``
     - Content
   * - [0]
     - Egress SIB
   * - [11:1]
     - Egress TDR [10:0]
   * - [12]
     - Ingress SIB
   * - [19:13]
     - Ingress TDR [6:0]

With both SIBs closed the path is ``V[1:0]``, bit 0 being the egress SIB. With
only one SIB open, the closed SIB's TDR drops out of the vector.

The write bits clear asynchronously on ``trst_n`` and on the core reset
``rst_n``, and at the falling edge of ``tck`` in Test-Logic-Reset. A core reset
thus stops a BIST run and leaves the datapath free to restart. ``DONE`` and
``FAIL`` clear on ``rst_n`` and at the start of a run, and otherwise keep their
values, also after ``ENABLE`` is cleared.

Running memory BIST
~~~~~~~~~~~~~~~~~~~

The program below runs both controllers at once and reads the result from the
pins. Every scan starts and ends in Run-Test/Idle, and data are shifted with
bit 0 first.

.. list-table::
   :header-rows: 1
   :widths: 6 30 12 26 26

   * - Step
     - Action
     - DR length
     - Shift in
     - Expect out
   * - 1
     - Test-Logic-Reset, then Run-Test/Idle
     -
     -
     -
   * - 2
     - DR scan with ``IDCODE`` (the reset instruction)
     - 32
     - 0x00000000
     - 0x27D3A001
   * - 3
     - IR scan of ``IJTAG_ACCESS``
     - 4 (IR)
     - 1000
     - 0001
   * - 4
     - Open both SIBs
     - 2
     - 11
     - 00
   * - 5
     - Set ``ENABLE`` and ``RUN`` in both TDRs
     - 20
     - 0x07007
     - 0x01001
   * - 6
     - Stay in Run-Test/Idle
     - 200 ``tck`` cycles
     -
     -
   * - 7
     - Read the status, keeping the write bits
     - 20
     - 0x07007
     - 0x0F00F
   * - 8
     - Clear ``ENABLE`` and ``RUN``
     - 20
     - 0x01001
     - 0x0F00F

A fail shows as a set bit in ``V[11:4]`` (egress) or ``V[19:16]`` (ingress) at
step 7. If ``DONE`` (``V[3]`` or ``V[15]``) is still clear, step 7 is repeated
until it is set. The datapath is held from the update of step 5 until the
update of step 8, and it restarts empty. A second session repeats steps 5 to 8,
because a run starts whenever ``ENABLE`` and ``RUN`` are both set after at
least one of them was clear. The expected values of step 5 assume that no run
has been made since the last core reset.

At ``tck`` of 20 ns the program takes about 340 ``tck`` cycles, or about
7,300 core cycles. It must finish within 50,000 core cycles.

BIST controllers
~~~~~~~~~~~~~~~~

Each controller synchronizes its ``ENABLE`` and ``RUN`` bits into the core
domain with two flops. While the synchronized ``ENABLE`` of either controller
is high, the datapath is held in reset, ``rx_ready`` and every bit of
``tx_lane_valid`` are low, and the loop holds its frequency word
(``STATUS.BIST_ACTIVE`` reads 1). ``ENABLE`` also switches the controller's
macros from the datapath to the controller.

We count core edges from the first after the falling edge of ``tck`` in
Update-DR, and one edge later when that edge falls close to a ``clk`` edge.
After ``ENABLE`` is set, no word transfers from the fourth edge on, and the
lanes present their last block at the fourth edge. After ``ENABLE`` clears,
the first word can transfer at the fourth edge.

The controllers run March C- with the all-zeros data background, every bit of
a word being written and compared with the same value. The elements run in
this order:

.. list-table::
   :header-rows: 1

   * - Element
     - Address order
     - Operations
     - Cycles per address
   * - M0
     - up
     - w0
     - 1
   * - M1
     - up
     - r0, w1
     - 3
   * - M2
     - up
     - r1, w0
     - 3
   * - M3
     - down
     - r0, w1
     - 3
   * - M4
     - down
     - r1, w0
     - 3
   * - M5
     - up
     - r0
     - 1

In the wrappers the write data and the expected read data share one line, and
a read is compared in the cycle after it. A read followed by a write of the
other value therefore leaves one idle cycle between them for the compare. A
mismatch sets an egress macro's ``FAIL`` bit two cycles after the read. The
ingress wrappers register the controller's signals once beside each macro,
because the controller sits up to 200 um away in the middle of the block, so
there the bit is set three cycles after the read and the ingress controller
waits one cycle longer before it sets ``DONE``.

.. list-table::
   :header-rows: 1

   * - Controller
     - Macros
     - Words
     - Run length (core cycles)
   * - Ingress
     - 4 x fakeram7_64x256
     - 64
     - 901
   * - Egress
     - 8 x fakeram7_256x34
     - 256
     - 3,588

The run length counts from the core edge at which the synchronized ``RUN``
starts the run to the edge at which ``DONE`` is set, which is 14 cycles for
each word and 4 more, 5 more for the ingress controller.

A run stops in the cycle in which its synchronized ``ENABLE`` or ``RUN``
clears, whether a scan, Test-Logic-Reset or ``trst_n`` cleared it. ``DONE``
then stays clear, and ``FAIL`` holds only mismatches of reads that the macros
made before the stop, so a stopped run on macros without fault leaves every
``FAIL`` bit clear. Note that a read issued in the cycle in which ``ENABLE``
clears never reaches its macro, because the multiplexer has already handed
the macro back to the datapath. Its compare would see the word left by the
access before it (at the first read of M2, the 0 read during the last write
of M1, against an expected 1), and it must not be counted.

ICL and PDL
-----------

The test access is handed to chip integration in the two description
languages of IEEE 1687, in two files under ``test/``. ``yotei_dmap.icl`` is
the ICL (IEEE 1687, Clause 6) of the TAP and the IJTAG network. It holds the
instruction register with the opcodes of the TAP table above, the bypass and
identification registers, the two SIBs, and the two TDRs with the fields of
the TDR table. The two March C- controllers appear as instruments on the data
ports of their TDRs. ``mbist.pdl`` is a level-0 PDL program (IEEE 1687,
Clause 7) for the ICL module ``yotei_dmap``. It reads the identification
register, sets ``ENABLE`` and ``RUN`` in both TDRs, waits 200 ``tck`` cycles in
Run-Test/Idle, reads ``DONE`` and ``FAIL`` of both controllers expecting every
macro to pass, and clears ``ENABLE`` and ``RUN`` again.

We describe the TAP in the ICL itself, with a ScanMux selected by the
instruction register, and not with an AccessLink statement. An AccessLink
points to the BSDL description of a device, and the block has none because its
ports are not chip pins. The ``IJTAG_ACCESS`` branch of that ScanMux takes the
place of the AccessLink and leads to the network's ScanInterface
``tap.network``.

For chip integration the ICL module ``yotei_dmap`` is instantiated in the
chip's ICL where the block's TAP pins are connected, and the chip's IEEE 1687
tool retargets ``mbist.pdl`` to the chip pins. The ICL instances are named for
what they do. Both SIBs and both TDRs sit in one RTL module, so the RTL behind
each instance is listed here:

.. list-table::
   :header-rows: 1

   * - ICL instance
     - ICL module
     - RTL
   * - ``tap``
     - ``ydm_tap``
     - ``u_tap``
   * - ``ingress_sib``, ``egress_sib``
     - ``ydm_sib``
     - ``in_sib`` and ``in_open``, ``eg_sib`` and ``eg_open`` in ``u_sib_net``
   * - ``ingress_tdr``, ``egress_tdr``
     - ``ydm_bist_tdr``
     - ``in_tdr`` with ``in_enable`` and ``in_run``, ``eg_tdr`` with
       ``eg_enable`` and ``eg_run``, in ``u_sib_net``
   * - ``ingress_bist``, ``egress_bist``
     - ``ydm_march``
     - ``u_mbist.u_in_march``, ``u_mbist.u_eg_march``

The program reads ``DONE`` only once, because a level-0 PDL program cannot
loop, so the ``iRunLoop`` count must cover the egress run. With ``tck`` at
20 ns and ``clk`` at 941 ps, the replay below passes with 168 cycles and fails
with 165, so 200 leaves about 30 cycles of margin. A faster ``tck`` or a
slower ``clk`` needs a larger count. Note also that the ICL does not show the
clear of the write bits by ``rst_n``. A core reset during a session clears
``ENABLE`` and ``RUN`` without the retargeting tool knowing it, so ``rst_n``
must stay high for the whole program.

Replay check
~~~~~~~~~~~~

``make check-pdl`` reads both files, retargets the program to operations on
the TAP pins and replays them on the RTL, or on a netlist given with
``NETLIST=``. The ICL reader knows only the statements used in
``yotei_dmap.icl`` and fails on any other. The retargeting keeps a model of
the instruction register and of every update stage. For each ``iApply`` it
looks for the scan path that holds every register bit written or read, and if
that path is not selected yet, it first loads the instruction register and
then opens the SIBs. For ``mbist.pdl`` the result is steps 1 to 8 of the
program in Running memory BIST, with step 7 made once.

The operations are written one ``tck`` cycle a line (``tms``, ``tdi`` and the
expected ``tdo``), and ``tests/netlist/pdl_replay_tb.sv`` reads them with
``$readmemb``. The testbench runs ``clk`` at 941 ps and ``tck`` at 20 ns,
changes ``tms`` and ``tdi`` 2 ns after the falling edge of ``tck`` and
compares ``tdo`` at the rising edge, where ``tdo_en`` must be high.

``tdo`` is compared on every bit that the program reads and on every bit whose
capture value the ICL fixes, which are the instruction register, the bypass
and identification registers, the SIBs and the TDR write bits. The second
group checks the ICL against the design. Without it, an ICL with a wrong
``IJTAG_ACCESS`` opcode passes, because the 20-bit scans then run through the
bypass register, and the write bits shifted in come out one place later,
exactly where ``DONE`` is expected.

``make check-pdl-bad`` replays the same program with egress ``FAIL`` bit 5
(lane 2 high) expected set, and passes only when exactly that bit misses.

Scan
----

The core and APB flops are scan flops in sixteen chains. The chains are
stitched after placement, balanced to within one flop, with a lockup latch
wherever a chain passes between ``clk`` and ``pclk`` flops. Each chain takes
its ``pclk`` flops first and its ``clk`` flops last, so one latch is enough
and ``scan_out``, which is timed on ``clk``, leaves a ``clk`` flop.

A synchronizer's first stage must feed its second stage and nothing else,
so neither part of a chain may end on one, where it would drive the lockup
latch or the scan output. The stitcher moves the last flop of each part
that is not a first stage to the part's end. A first stage is a flop whose
data comes from the other domain and that feeds one flop of its own domain
and nothing else. Registers that take held data across (the APB read data,
for example) feed logic or a port and do not count.

.. list-table::
   :header-rows: 1

   * - Port
     - Function
   * - ``test_mode``
     - High for the whole scan test. Bypasses the reset synchronizers, so the
       tester drives ``rst_n`` and ``presetn`` straight to the flops, and
       blocks the TDR bits from the BIST controllers.
   * - ``scan_en``
     - High while shifting. Also the test enable of every clock gate.
   * - ``scan_in[15:0]``, ``scan_out[15:0]``
     - Chain inputs and outputs, on the south edge.

In shift, ``clk`` and ``pclk`` run in phase at 10 ns. Capture runs at the
functional period of ``clk``. In capture, ``rst_n`` and ``presetn`` stay
constant from the last shift cycle through the capture pulse.

The TAP, the IJTAG network and the reset synchronizers are kept out of the
chains. The TAP and the network are test instruments that the TAP pins test
themselves, and scanning them would disturb the test access they provide. The
first stages of a reset synchronizer clear asynchronously, and the kit has no
scan flop with an asynchronous clear.

Testbench
---------

The top-level testbench reaches test access only through the pins, as a
tester does. Its ``bist`` run makes the checks below in this order. The
``resets`` run adds ``trst_n`` in traffic, in an APB access and in the middle
of a TAP scan, and a scan in the first cycle after ``trst_n``. In every run,
``tdo`` and ``tdo_en`` may change only at a falling edge of ``tck`` or when
``trst_n`` falls, and ``tdo_en`` must be high exactly while the controller
shifts.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Step
     - Checks
   * - TAP registers
     - ``IDCODE`` after ``trst_n`` and after Test-Logic-Reset by ``tms``, the
       IR capture of 0001, bypass scans under ``BYPASS`` and ``EXTEST``, scans
       through Pause-DR and Pause-IR, and an IR update straight from
       Capture-IR.
   * - BIST in traffic
     - Steps 3 to 8 of the program while traffic runs. Between step 5 and
       step 8 ``tx_lane_valid`` and ``rx_ready`` stay low, ``freq_word``
       holds and ``STATUS`` reads ``BIST_ACTIVE``. Both controllers report
       ``DONE`` with no ``FAIL``, and the program ends within 50,000 core
       cycles.
   * - Traffic after BIST
     - The datapath restarts empty, and a new case arrives complete on every
       lane, each 1027b block's first 66b block at most 14 cycles after the
       block's last payload word.
   * - Second session
     - Steps 5 to 8 again. The first capture shows ``DONE`` from the first
       session.
   * - Test-Logic-Reset by ``tms``
     - A run in progress ends, both SIBs close, and ``rx_ready`` and
       ``STATUS`` return.
   * - Runs stopped by ``trst_n``
     - Nine egress runs, each stopped by ``trst_n`` one core cycle later than
       the one before, from 1,022 to 1,030 cycles after the update that
       started it. The stop at 1,026 falls on the first read of M2. Every
       run leaves ``DONE`` and all eight ``FAIL`` bits clear, and
       ``rx_ready`` and ``STATUS`` return afterwards.

The testbench sees only the ports, so a fault that changes nothing there
escapes it, and the mutants check shows two such kinds. A macro's chip enable
held high while BIST owns the macro only adds reads that no compare and no
output uses. The saturation of a 32-bit event counter needs 2^32 events,
about 4 s of core time, and no register preloads a counter.
