Chip integration
================

Yotei-DMAP goes into the chip as one hard block, ``yotei_dmap``, of
137.16 x 205.74 um. The deframer pins are on the west edge, the client lanes
and the frequency word on the east edge, and APB, TAP, scan, clocks and resets
on the south edge. The block has its own power mesh on M8 and M9, fed from
twelve bumps above it, and it uses M1 to M7 for its own routing.

The block is signed off: the release run of v1.4, ``make signoff`` of
145fb72 (run record *Release run of v1.4*), passes every group of
sign-off, and sign-off's release check passes on its database. The figures
come from the final database of that run and from the views written from
it, and the column "v1.2" of some tables from the release run of v1.2 (run
record *Release run of v1.2*). The section Where the figures come from says
how each was read.

Release v1.4
------------

Release v1.4 is the current design: revision 2 of the logic, which holds
the clock-recovery loop on a loss of block lock (specification, Clock
recovery, Holdover), with ``ID`` 0x7D3A0002 and IDCODE 0x27D3A001. After an
``rst_n`` pulse of any width the counters count no block decoded before it
(specification, Clocks, resets and modes). It is laid out by a run of the
whole flow, where release v1.3 was an ECO on the layout of v1.2.

The abstract (``yotei_dmap.lef``) is byte-identical to that of v1.2 and
v1.3, so the chip's floorplan, pin connections and power hookup stand as
they are. Every other view must be taken again, because the cells,
placement, clock tree, routing and scan chains are new: the GDS, netlist,
parasitics, the three timing models (clock insertion in the table under
Clocks), the SDC of each mode (port delays keep their values, and their
reference pins name this layout's registers), the scan chain file, and the
ICL and PDL of revision 2. Software that reads ``ID`` and test programs
that read IDCODE see the same values as in v1.3.

Views
-----

``make handoff`` writes the views into ``build/yotei_dmap/handoff``.

.. list-table::
   :header-rows: 1
   :widths: 30 46 24

   * - File
     - Contents
     - Corner and mode
   * - ``yotei_dmap.gds``
     - Layout. The standard cells come from the kit's layouts, and the
       twelve SRAMs are empty cells, because the kit has no layout for them.
     -
   * - ``yotei_dmap.lef``
     - Abstract for placement and routing
     -
   * - ``yotei_dmap_SS.lib``, ``yotei_dmap_TT.lib``, ``yotei_dmap_FF.lib``
     - Timing models
     - SS, TT and FF, ``func``
   * - ``yotei_dmap_func.sdc``, ``_shift``, ``_capture``, ``_mbist``,
       ``_tap``
     - Constraints, one file a mode
     - Every corner, one mode each
   * - ``yotei_dmap.v``
     - Netlist without supply pins, ports as buses (``input [127:0]
       rx_data``)
     - Every mode
   * - ``yotei_dmap.spef``
     - Parasitics extracted from the routed database
     - Every corner, because the kit has one set of extraction rules
   * - ``yotei_dmap.scan_chains``
     - The sixteen scan chains, one a line: index, ``scan_in`` and
       ``scan_out`` port, then the flops and lockup latches in shift order
     - ``shift``
   * - ``yotei_dmap.icl``, ``mbist.pdl``
     - IEEE 1687 description of the TAP and the network, and the program
       that runs memory BIST (:doc:`test`, section ICL and PDL)
     - ``tap``, core clock running
   * - ``MANIFEST``
     - Every view with what made it, the commit of the checkout and the
       final stage's run, named by its ``inputs.sha256``
     -

Setup is timed at the slow corner and hold at the fast corner. Note that
the SRAMs have only a typical timing view, which every corner reads. Every
path through an SRAM therefore rests on that view and is an estimate until
the macros have corner views of their own.

``make check-handoff`` reads the views back in a fresh OpenROAD session as the
chip would: the kit's technology LEF, the abstract, the three timing models
and a wrapper that instantiates ``yotei_dmap`` once with the netlist's ports.
It passes when the pin names, directions and bus ranges agree in the netlist,
the abstract, every model and the linked instance, and when the abstract
shows the outline, the pin sides and layers, the obstructions and the supply
pins described below. ``make check-handoff-bad`` removes ``rx_data[5]`` from a
copy of the abstract and passes only when the check reports that pin. On the
release run's views the check found 557 signal bits in agreement.

Pins
----

Every signal pin is 0.2 um deep from the edge. The pin positions below are
those of the release run's abstract.

.. list-table::
   :header-rows: 1
   :widths: 10 8 34 48

   * - Edge
     - Layer
     - Ports
     - Position along the edge (um)
   * - West
     - M4
     - ``rx_data[127:0]``, ``rx_valid``, ``rx_sof``, ``rx_ready``
       (131 pins)
     - ``rx_data`` from y 199.3 (bit 0) down to y 1.8 (bit 127), then
       ``rx_valid``, ``rx_sof`` and ``rx_ready`` at y 200.8, 202.4 and 204.0
   * - East
     - M4
     - ``tx_lane0_data`` to ``tx_lane3_data``, ``tx_lane_valid[3:0]``,
       ``freq_word[31:0]``, ``freq_update`` (301 pins)
     - Lane 0 at y 156.1 to 196.9, lane 1 at 107.0 to 147.7, lane 2 at 57.6
       to 98.3, lane 3 at 8.1 to 48.9, each with its valid bit above it, and
       the frequency word at 99.4 to 106.5 between lanes 1 and 2
   * - South
     - M5
     - APB, TAP, scan, ``clk``, ``rst_n``, ``test_mode`` (125 pins)
     - ``pclk`` and ``presetn`` at x 2.7 and 3.3, the APB signals from x 4.0
       to 66.3, ``clk`` at 68.1, ``rst_n`` at 69.1, then ``test_mode``,
       ``scan_en``, ``tck``, ``trst_n``, ``tms``, ``tdi``, ``tdo`` and
       ``tdo_en`` from x 77.4 to 134.8 about 8.2 um apart. ``scan_in`` and
       ``scan_out`` are spread from x 1.3 to 132.1.

Each port is timed from or to one register of the block, and its external
delay is the part of the period left to the logic outside, counted from the
clock edge at the block's registers (:doc:`interface`, section Ports). No
output has logic between its flop and the pin. The block's constraints
assume a BUFx2_ASAP7_75t_L driving each input and a load of 4 fF on each
output. The timing models leave the driver out and table their arcs over the
load, so the chip times its own drivers and loads with them.

.. list-table::
   :header-rows: 1
   :widths: 28 36 14 22

   * - Ports
     - Register in the final netlist
     - Clock
     - External delay
   * - ``rx_data``, ``rx_sof``
     - ``in_data[*]_reg``, ``in_sof_reg``
     - ``clk`` rising
     - 612 ps in
   * - ``rx_valid``
     - ``in_valid_reg``, through an AND with ``rx_ready``
     - ``clk`` rising
     - 612 ps in
   * - ``rx_ready``
     - ``rx_ready_reg``
     - ``clk`` rising
     - 612 ps out
   * - ``tx_laneN_data``
     - ``u_egress_buf.g_lane[N].out_stage[*]_reg``
     - ``clk`` rising
     - 420 ps out
   * - ``tx_lane_valid``
     - ``tx_lane_valid[*]_reg``
     - ``clk`` rising
     - 420 ps out
   * - ``freq_word``, ``freq_update``
     - ``freq_word[*]_reg``, ``freq_update_reg``
     - ``clk`` rising
     - 470 ps out
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``, ``apb_paddr``,
       ``apb_pwdata``
     - The APB slave's state and request registers in ``u_apb_regs``
     - ``pclk`` rising
     - 4.5 ns in
   * - ``apb_prdata``, ``apb_pready``, ``apb_pslverr``
     - ``apb_prdata[*]_reg``, ``apb_pready_reg``, ``apb_pslverr_reg``
     - ``pclk`` rising
     - 4.5 ns out
   * - ``tms``, ``tdi``
     - TAP controller and the shift stages of the TAP and the network
     - ``tck`` rising
     - 8 ns in
   * - ``tdo``, ``tdo_en``
     - ``tdo_reg``, ``tdo_en_reg``
     - ``tck`` falling
     - 8 ns out
   * - ``scan_in[i]``, ``scan_out[i]``
     - First and last flop of chain ``i``, the last meant to be a ``clk``
       flop (see Open items)
     - ``clk`` rising
     - 4 ns of 10 ns in ``shift``, 376.4 ps at speed
   * - ``rst_n``, ``presetn``, ``trst_n``, ``test_mode``, ``scan_en``
     - See Resets and Modes and straps
     -
     -

The deframer interface leaves about 300 ps inside the block at each end, so
the deframer must drive ``rx_data`` straight from its flops and may use
``rx_ready`` combinationally only within its 612 ps (:doc:`spec`, section
Sizes and margins).

Abstract
--------

The abstract is as large as the die, with its origin at the die's lower left
corner. M1 to M7 are obstructed over the whole block, so a chip route reaches
a signal pin from outside the block on the pin's own layer. VDD and VSS are
pins made of the M8 and M9 straps of the block's mesh (1.6 um wide at an 8 um
pitch), so the chip's mesh connects on those straps, and M8 and M9 are free
between them.

Clocks
------

The three clocks are asynchronous to each other in functional operation, and
the block generates no clock of its own. In ``shift`` the tester drives
``clk`` and ``pclk`` in phase at 10 ns.

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Uncertainty in the constraints
   * - ``clk``
     - 941 ps, 10 ns in ``shift``
     - 28 ps setup, 8 ps hold
   * - ``pclk``
     - 10 ns
     - 28 ps setup, 8 ps hold
   * - ``tck``
     - 20 ns
     - 28 ps setup, 8 ps hold

The clock trees are propagated in every view. The timing models therefore
carry the block's own insertion delay in every arc from a clock, and each
clock pin also carries its shortest and longest insertion delay as clock tree
arcs, which the chip's clock budget needs. The table gives them for the
rising edge. The SRAM clock pins are hung on the ``clk`` tree early on
purpose, to help hold into the SRAMs, and delay cells at the ``pclk`` root
bring its mean insertion level with that of ``clk`` (:doc:`spec`, section
Clock tree). ``tck`` also drives falling-edge flops (``tdo``, ``tdo_en`` and
the update stages), whose arcs are in the models too.

.. list-table::
   :header-rows: 1

   * - Clock
     - Corner
     - Insertion, v1.2 (ps)
     - Insertion, v1.4 (ps)
   * - ``clk``
     - SS
     - 222.5 to 377.2
     - 226.5 to 387.9
   * - ``clk``
     - TT
     - 169.2 to 298.3
     - 174.7 to 298.4
   * - ``clk``
     - FF
     - 138.3 to 253.1
     - 144.7 to 247.3
   * - ``pclk``
     - SS
     - 350.8 to 401.0
     - 350.8 to 369.0
   * - ``pclk``
     - TT
     - 259.6 to 298.7
     - 260.1 to 272.5
   * - ``pclk``
     - FF
     - 206.1 to 238.8
     - 206.7 to 217.4
   * - ``tck``
     - SS
     - 114.7 to 120.1
     - 120.1 to 125.8
   * - ``tck``
     - TT
     - 81.8 to 85.7
     - 86.7 to 90.8
   * - ``tck``
     - FF
     - 64.2 to 67.1
     - 68.6 to 71.7

The figures are the ``min_clock_tree_path`` and ``max_clock_tree_path``
arcs of the three models written from each release run's final database.
The port budgets count from the mean arrival at the ``clk`` flops,
so the deframer's and the client PHY's registers must be clocked in step with
that arrival, which is the arrival at the block's ``clk`` pin plus the mean
latency below.

.. list-table::
   :header-rows: 1

   * - Corner
     - Mean ``clk`` latency of the flops, v1.2 (ps)
     - v1.4 (ps)
   * - SS
     - 365.3
     - 365.4
   * - TT
     - 270.2
     - 268.6
   * - FF
     - 217.5
     - 214.5

Each timing model describes the block in ``func`` mode at one corner. The
models leave out the input drivers, which the chip supplies, and the derates
of the block's constraints, so the chip's own on-chip variation applies to
them and the 10% derate on the SRAMs is not in them. The TT model is written
from the kit's TT cell libraries, which the closing stages of the flow do not
read, with the SRAMs' typical view. The test modes have no model, and the
chip times them on the netlist with the parasitics and that mode's
constraints.

Each SDC holds one mode's clocks, uncertainties, port delays, drivers, loads,
exceptions, case analysis and derates, as read on the final database with the
trees built. Every port delay names, with ``-reference_pin``, the clock pin of
a register close to the mean arrival. The files need only the kit's
libraries, and the SRAM derates name the kit's SRAM libraries
(``fakeram7_64x256`` and ``fakeram7_256x34``).

Resets
------

Each reset acts on its own domain, and the three need no order between them.

.. list-table::
   :header-rows: 1
   :widths: 14 12 74

   * - Reset
     - Domain
     - Use at the chip
   * - ``rst_n``
     - ``clk``
     - Asserts asynchronously and releases through a synchronizer in each
       domain that it reaches. ``rx_ready`` falls before the datapath resets
       and rises only after it leaves reset. It also clears the TDR write
       bits, so it stops a BIST run and must stay high for the whole BIST
       program.
   * - ``presetn``
     - ``pclk``
     - Resets the APB side only. The core keeps its registers and the
       datapath keeps running.
   * - ``trst_n``
     - ``tck``
     - Resets the TAP and the network asynchronously, which also stops a
       BIST run. It can be tied high at the chip only if the chip clocks
       ``tck`` five times with ``tms`` high while ``rst_n`` is still low at
       power-up (below).

The edge counts after a reset port changes, and what happens to an APB access
in flight, are given in :doc:`interface`, section Resets. At power-up the
chip holds ``rst_n`` and ``presetn`` low while ``clk`` and ``pclk`` run, and
holds ``trst_n`` low with ``rst_n``, or clocks ``tck`` five times with
``tms`` high while ``rst_n`` is still low, because from its power-up state
the walk to Test-Logic-Reset can pass Update-DR and set a TDR write bit,
which ``rst_n`` holds clear. Until then ``tdo_en`` can be high. A pulse of
any width is caught, so a reset from the chip's reset controller needs no
stretching. In scan test (``test_mode`` high) the
synchronizers are bypassed and the tester drives ``rst_n`` and ``presetn``
straight to the flops. In capture, ``rst_n`` and ``presetn`` stay constant from
the last shift cycle through the capture pulse.

Modes and straps
----------------

.. list-table::
   :header-rows: 1

   * - Mode
     - ``test_mode``
     - ``scan_en``
     - How it is entered
     - ``clk``
   * - ``func``
     - 0
     - 0
     - Normal operation
     - 941 ps
   * - ``shift``
     - 1
     - 1
     - Scan test, chains shifting
     - 10 ns, in phase with ``pclk``
   * - ``capture``
     - 1
     - 0
     - Scan test, capture pulse
     - 941 ps
   * - ``mbist``
     - 0
     - 0
     - ``ENABLE`` set in a BIST TDR through the TAP
     - 941 ps
   * - ``tap``
     - 0
     - 0
     - TAP access in functional operation
     - 941 ps

``test_mode`` is a static strap and must be tied low in the chip's functional
mode, because it bypasses the reset synchronizers. ``scan_en`` must be low
outside shift, because it is also the test enable of every clock gate. While
memory BIST is enabled, ``rx_ready`` and every ``tx_lane_valid`` are low and
the frequency word holds, so the deframer and the client PHY need no mode of
their own.

Power
-----

The grid has rails on M1 and M2, straps on M5 (0.12 um at 5.4 um), M6
(0.288 um at 5.4 um) and M7 (0.544 um at 10.8 um), and the top mesh on M8 and
M9 (1.6 um at 8 um). The SRAMs' M4 supply pins are reached by M5 straps over
each macro.

Sign-off reads the drop with twelve bumps of 16 um on a 50 um pitch over the
block, VDD and VSS in a checkerboard, each bump fed into the M9 straps of its
own net under its pad. The chip must place its bumps, or connections of the
same strength, at these positions for the block's figures to hold. The
centres are in um from the block's origin.

.. list-table::
   :header-rows: 1

   * - y \\ x
     - 25
     - 75
     - 125
   * - 175
     - VSS
     - VDD
     - VSS
   * - 125
     - VDD
     - VSS
     - VDD
   * - 75
     - VSS
     - VDD
     - VSS
   * - 25
     - VDD
     - VSS
     - VDD

The specification allows 3% of static drop per rail at 1.25 times the power
of the sustained full-rate workload. The block's drop is read from the bump
feed points to the cells, and the chip's drop up to the bumps adds to it. The
block's sign-off limit is 2.4% at the workload's power, which is the whole 3%
at 1.25 times it. What the block does not use is the chip's share.

.. list-table::
   :header-rows: 1

   * - Figure
     - v1.2
     - v1.4
   * - Workload power
     - 25.4 mW
     - 25.4 mW
   * - Block drop at the workload's power, VDD and VSS
     - 1.65%, 1.12%
     - 1.02%, 1.08%
   * - Block drop at 1.25 times that power
     - 2.07%, 1.41%
     - 1.27%, 1.35%
   * - Left to the chip at 1.25 times that power
     - 0.93%, 1.59%
     - 1.73%, 1.65%

The drop scales linearly with the current, which gives the last two rows. The
power figure comes from sign-off's power check on the bench's sustained
workload with the final netlist and its parasitics. The twelve SRAMs count
9.79 mW of the 25.4 mW, against the 9.6 mW that the specification gives
them (1.2 mW per 64x256 and 0.6 mW per 256x34). The worst drop of v1.4 lies
at the root buffer of the ``clk`` tree (VDD) and at an SRAM clock branch
(VSS), with the same grid and bumps as v1.2.

Test access
-----------

The block has its own IEEE 1149.1 TAP with a 4-bit instruction register. The
definition of the instructions, the network and the BIST program is in
:doc:`test`, and the chip's IEEE 1687 tool reads the same from the ICL.

.. list-table::
   :header-rows: 1

   * - Opcode
     - Instruction
     - Register between ``tdi`` and ``tdo``
   * - 0010
     - ``IDCODE``, loaded by Test-Logic-Reset
     - Identification, 32 bits, captures 0x27D3A001
   * - 1000
     - ``IJTAG_ACCESS``
     - The IEEE 1687 network
   * - 1111, and every opcode not listed above
     - ``BYPASS``, ``EXTEST``, ``SAMPLE/PRELOAD`` and the rest
     - Bypass, 1 bit

The manufacturer field of the IDCODE (bits 11 to 1) is 0x000, a placeholder
for the chip's own JEDEC code. The block has no boundary register, because
its ports are not chip pins.

Behind ``IJTAG_ACCESS`` sit two SIBs, each opening the TDR of one March C-
controller: ingress (four 64x256 macros) nearest ``tdi``, egress (eight
256x34 macros) nearest ``tdo``. The path is 2 bits with both SIBs closed and
20 bits with both open. For chip integration the ICL module ``yotei_dmap`` is
instantiated in the chip's ICL where the block's TAP pins are connected, and
the chip's tool retargets ``mbist.pdl`` to the chip pins.

The BIST program runs both controllers at once and reads every macro's pass
or fail bit through the network. It needs the core clock running and
``rst_n`` high throughout. ``mbist.pdl`` waits 200 ``tck`` cycles before it
reads the result, which assumes ``tck`` at 20 ns and ``clk`` at 941 ps, so a
faster ``tck`` or a slower ``clk`` needs a larger count.

.. list-table::
   :header-rows: 1

   * - Simulation from the TAP pins of the final netlist of the release run
     - Result
   * - Memory BIST (run record *Final-netlist memory BIST*)
     - All twelve macros pass in 7,123 core cycles against the
       specification's 50,000. With one read bit of
       ``u_egress_buf.u_lane1_hi`` stuck at 1, only that macro fails.
   * - TAP (run record *Final-netlist TAP*)
     - All seven items pass in 1,388 ``tck`` cycles: IDCODE, bypass on 14
       opcodes, the IR capture value 0001, both SIBs opened and closed alone
       and together with the write bits read back, Test-Logic-Reset by
       ``trst_n`` and by five TMS ones (IDCODE reloaded, SIBs closed, write
       bits clear), and ``tdo`` and ``tdo_en`` changing only after falling
       edges of ``tck``.

Every ``clk`` and ``pclk`` flop is a scan flop in one of sixteen chains from
``scan_in[i]`` to ``scan_out[i]``. Each chain takes its ``pclk`` flops first
and its ``clk`` flops last, with a DLLx1 lockup latch where it passes from one
to the other. In the chain file of the release run the chains hold 444 or
445 flops. The TAP,
the network and the reset synchronizers are not in the chains. The chain file
of the hand-off is the one to use, because the chains are stitched again in
every run.

Open items
----------

These stand open for integration.

* Hold inside the block has at least +6.0 ps beyond the 8 ps hold
  uncertainty in every mode and corner (7.215 ps at FF in ``shift``, the
  worst; +9.4 ps at TT, +9.1 ps at SS), the margin that the specification
  gives for flat timing of a block inside a top on this kit, which has read
  hold 4 to 6 ps worse than the block alone. The block carries that margin
  with 1.2 ps to spare, so the chip still times the block flat.
* Setup has +18.0 ps at SS in the at-speed modes, and the port registers
  lie within 44.2 ps of the mean ``clk`` arrival against 47.05 ps.
* The SRAMs have a typical timing view only and are empty in the GDS, so
  every SRAM timing figure is an estimate and the chip's DRC and LVS see the
  macros as black boxes.
* The chip's share of the drop is what the block leaves of the 3%. The
  block's sign-off limit alone would allow it all, so the split must be
  settled on the signed-off figures.
* The IDCODE manufacturer field is a placeholder.
* The ICL and PDL are checked by the project's own replay on the netlist,
  not yet by an IEEE 1687 tool.
* The views rebuild byte for byte from the committed files at the pinned
  thread count (``make handoff``, ``THREADS`` 8): two clean builds of the
  release commit in different checkouts and shells gave the same GDS,
  netlist, SPEF (its date line aside), LEF, models, SDC and manifest (run
  record *Repeatable runs*). At another thread count the flow builds
  another layout, and its views are not the released ones.

The open items that do not reach the chip, such as the surviving mutants,
are listed in the project's README.

Where the figures come from
---------------------------

The figures of v1.4 come from the final stage of ``make signoff THREADS=8
SIGNOFF_ARGS=--record`` on 145fb72 (``runs/release_run_v1_4.rst``), and
those of v1.2 from its release run (``runs/release_run.rst``). The insertion delays are the
``min_clock_tree_path`` and ``max_clock_tree_path`` arcs, rising, of the
three models that ``flow/handoff.tcl`` wrote from it, as printed by
``python3 scripts/clock_insertion.py build/yotei_dmap/handoff``. The mean
latencies, the workload power and the drop are sign-off's
``clock_arrival``, ``power`` and ``ir`` figures of that run.

The BIST and TAP results are written from a final netlist with
``make record-results`` after ``check-bist``, ``check-bist-stuck`` and
``check-tap`` have run on it.

Rebuilding
----------

The views are rebuilt with::

    make handoff
    make check-handoff

The first brings the final stage up to date. Like every stage, the hand-off
runs again only when the contents of its inputs change: the final database,
layout, netlist, parasitics and scan chains, the flow scripts and the
constraints. Each timing model is written in an OpenROAD session that holds
only its own corner's libraries, because with several corners loaded the
fast model was given a clock-to-output as long as the slow one's. The
constraints of each mode are written in a session of their own too, and the
log of all of them is ``build/yotei_dmap/handoff/stage.log``.
