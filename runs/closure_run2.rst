Second closure run
==================

One ``make signoff THREADS=12 SIGNOFF_ARGS=--record`` started from an empty
build folder on a clean clone of 44acd3d. It ran through the route stage as
committed. Its ECO stage was then stopped by hand, because a trial of that
commit's ECO on the routed database of 3778e5e (:doc:`eco_stage`) had just
stopped on the same pin as every earlier attempt. The clone was brought to
0b03fa2, whose ECO routes the whole block again from its guides and keeps
every buffer in its setup repair, and ``make signoff`` was started again in
the same clone and build folder. Every stage up to route had unchanged
inputs and was reused. The ECO of 0b03fa2 stopped at once on a procedure
that the change had cut out, and the run was started a third time on
8d548d1, which restores it. The commits after 44acd3d change only
``flow/eco.tcl``, ``flow/yotei_dmap/eco.tcl``, the ``eco`` target's comment
and run records.

What the run carried
--------------------

Each change answers a miss of the sign-off of the routed database of
3778e5e (:doc:`closure_run`):

.. list-table::
   :header-rows: 1

   * - Miss on 3778e5e
     - Cause found
     - Change
   * - Hold in ``shift``, -58.0 ps at SS, scan inputs into the pclk flops
       that start each chain; the flow read +10 ps
     - The flow timed no register behind a clock gate in ``shift``: the
       kit's ICG cells condition their falling CLK to GCLK arc on
       ``(ENA) + (!ENA * SE)``, and with SE held at 1 the timer passed no
       rising edge (:doc:`eco_stage`). With the arc mended, the flow read
       -59.7 ps on the same database.
     - ``flow/libs.py`` takes the condition off that arc in the run-time
       views. The hold stage's ``shift`` session then repairs these paths.
   * - 12 input ports without a buffer (``rst_n``, ``scan_in``)
     - Placement buffered the outputs only; the inputs that passed had hold
       buffers from the repairs.
     - ``flow/place.tcl`` buffers each switching input that meets
       anything but one buffer: 197 ports.
   * - Clock slew 71.1 ps at TT on five BIST status flops
     - Their leaf, behind the ingress BIST controller's clock gate, reached
       from the controller to the status flops beside the TAP, about 110 um.
       Upsizing its driver did not help.
     - ``flow/cts.tcl`` gives the sinks of a slow leaf that lie more than
       40 um from its driver a clock buffer at their centroid.
   * - 19 pins up to 331 ps against 320 ps at SS
     - The global-route repair held a 15% margin, and the extracted wires
       loaded these nets by up to 22% more.
     - ``route_slew_margin`` 30.
   * - No ECO database
     - The incremental route stops on DRT-1231 on this block.
     - The ECO routes the whole block again from its guides.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time at 12 threads
     - Figures
   * - lib, synth, floorplan
     - 4 s, 39 s, 56 s
     -
   * - global_place, place
     - 211 s, 81 s
     - 197 input ports buffered
   * - cts
     - 1,814 s
     - gate groups -29.5 to +38.3 ps from the flop mean; port registers
       -37.5 to +40.1 ps; clock slew: 42 pins over 50 ps at SS on 8 nets
       before repair, 0 after, with three leaves split (5, 11 and 16 far
       sinks); mean ``clk`` latency 408.1 ps at SS with the placement
       estimate; 43,506 cells
   * - hold
     - 238 s
     - ``shift`` before repair: 152 port endpoints under 10 ps down to
       -126.2 ps and 88 between clock branches down to -77.9 ps, none of
       which the flow saw before; 574 hold buffers; 44,080 cells
   * - route
     - 3,131 s
     - at global route, setup -37.0 ps at SS in ``tap``
       (``frame_error[1]_reg/D``; -3.5 ps on 3778e5e) and the at-speed bound
       from the scan inputs into the pclk flops -27.2 ps after the hold
       stage's buffers; repair took the bound to +59.8 ps, by removing two of
       the three hold buffers on ``scan_in[6]`` and sizing the third up, and
       inserted 945 hold buffers; 0 violations after detailed routing; 45,050
       cells
   * - eco, ``shift``
     -
     - before: hold -37.9 ps at SS, -21.5 ps at FF
       (``u_apb_regs.request_wdata[10]_reg/SI``, 10 port endpoints under
       3 ps), the buffers that the route stage took off; 48 cells added or
       resized
   * - eco, ``tap``
     -
     - before: setup -14.6 ps at SS (``u_decoder.payload_upper[329]_reg/D``),
       the at-speed scan bound +49.4 ps; 12 cells added or resized; every
       signal wire of 45,801 nets cleared and the block routed again
   * - eco, routing
     - 3,132 s for the stage, 2,447 s of it in detailed routing
     - from the guides: 13,968 violations after the first iteration, 2,083
       after the second, 0 at the end; the flow's reading after the ECO:
       setup -2.0 ps at SS in ``tap`` (``u_gearbox.g_slice[3].bits[43]_reg/D``,
       launched by ``u_gearbox.phase[0]_reg``), hold +4.7 ps at FF
   * - final
     - 142 s
     -

Sign-off of the ECO database (8d548d1)
--------------------------------------

``signoff run signoff/yotei_dmap.toml -j 8 --record`` in the same make run,
in 918 s:

.. code-block:: text

   FAIL  electrical   31 of 33 items passed, 556 s
   FAIL  slack        104 of 110 items passed, 559 s
   FAIL  clocks       51 of 56 items passed, 903 s
   OPEN  rtl          3 of 6 items passed, 918 s
   FAIL  record       0 of 1 items passed, 0 s
   SIGNOFF FAIL yotei_dmap (not signed off): 24 passed; failed: slack, clocks, electrical, record; open: rtl; not applicable: frozen, antenna, rebuilt, levels, faults

Every other group passed. The failing items:

.. code-block:: text

   fail setup/func/SS: -0.002038 ns (at least 0), u_gearbox.phase[0]_reg/QN to u_gearbox.g_slice[3].bits[43]_reg/D; 1 of 15827 endpoints miss, by 0.002038 ns in all
   fail port_skew/func/SS/clk: 0.058382 ns (at most 0.04705), u_apb_regs.busy_reg/CLK at 0.4102, mean 0.3518; 1 of 451 port registers over

The same setup endpoint failed in ``capture``, ``mbist`` and ``tap``, and
the same port register in those modes. The other failing items were the
pending rows of shift hold, FF hold, clock slew at TT, electrical slew, port
buffers and the record: sign-off found nothing failing under them and asked
for each to be removed. Hold was met in every mode and corner, the least
being +2.4 ps at SS in ``shift``:

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup SS (ps)
     - Setup TT (ps)
     - Setup FF (ps)
     - Hold SS (ps)
     - Hold TT (ps)
     - Hold FF (ps)
   * - func, capture, mbist, tap
     - -2.0
     - +118.0
     - +162.6
     - +13.5
     - +8.2
     - +4.7
   * - shift
     - +1,817.1
     - +1,869.8
     - +1,898.4
     - +2.4
     - +6.1
     - +4.7

Threshold swap (6e3b48a)
------------------------

Both misses are small, and a new route costs 40 minutes, so a stage
between the ECO and the final stage (``flow/vt_swap.tcl``) mends them
without touching a wire, on parasitics extracted from the ECO's database:

- A clk leaf whose latest port register lies more than 40 ps after the
  mean arrival gets the SLVT twin of its BUFx12. On the ECO database of
  8d548d1 that took three leaves, ``busy_reg``'s at +58.4 ps and two of
  the BIST enable synchronizers at +45.5 and +48.7 ps, and left none late.
- The LVT logic cells on the data paths of setup endpoints under 4 ps go to
  their SLVT twins: 43 cells in one round, setup -2.0 to +8.9 ps in the
  flow's reading, hold in ``tap`` unchanged at +4.7 ps.

The SLVT twins share the LEF geometry of the LVT cells, so the routed wires
stand. Flops keep their flavor. The stage times ``tap`` only; a separate
``shift`` session on the trial's result read the same worst hold as before
the swap, +2.4 ps (``apb_prdata[22]_reg/D``).

Sign-off after the threshold swap (6e3b48a)
-------------------------------------------

A second clone, on b641f62 and then 6e3b48a, was given a copy of the build
folder of the run above, and ``make signoff THREADS=12
SIGNOFF_ARGS=--record`` reused every stage through ``eco`` on unchanged
inputs, then ran ``vt_swap``, ``final``, sign-off and the own checks. The
signed-off rows of the pending list had been removed first (70bbc17).

.. code-block:: text

   PASS  electrical   31 of 31 items passed, 573 s
   PASS  slack        108 of 108 items passed, 575 s
   FAIL  clocks       51 of 55 items passed, 1017 s
   OPEN  rtl          3 of 6 items passed, 1119 s
   SIGNOFF FAIL yotei_dmap (not signed off): 26 passed; failed: clocks; open: rtl; not applicable: frozen, antenna, rebuilt, levels, faults, record

   fail port_skew/func/SS/clk: 0.051244 ns (at most 0.04705), u_apb_regs.busy_reg/CLK at 0.4031, mean 0.3518; 1 of 451 port registers over

Setup was +8.9 ps at SS in the four at-speed modes, hold +2.4 ps at SS in
``shift`` and +4.7 ps at FF elsewhere. The leaf swap had moved ``busy_reg``
by 7.1 ps where the stage had read more than 18: a replaced cell's nets
lose their SPEF annotation, so the stage read the swapped leaf without its
wire. Every own check on the final netlist and the hand-off check passed.

Since bc5728f the stage reads the SPEF again after each swap; it then read
``busy_reg`` at +51.2 ps after the leaf swap, as sign-off did, and took the
clock buffer one level up as well (``clkbuf_2_0_0_clk_regs``), which left
the port registers from -45.6 to +43.9 ps of the mean.

Release run (bc5728f)
---------------------

The clone of the previous section was brought to bc5728f, and ``make
signoff THREADS=12 SIGNOFF_ARGS=--record`` ran again in the same build
folder: every stage through ``eco`` had unchanged inputs and was reused, and
``vt_swap`` (303 s), ``final``, sign-off (1,254 s), the own checks, the
hand-off views and their read-back ran. The stage swapped three leaves and
then ``clkbuf_2_0_0_clk_regs`` to SLVT, and 43 logic cells:

.. code-block:: text

   vt_swap clock buffers: 4 to SLVT; port registers -45.6 to +43.9 ps from the clk mean; setup -2.0 ps, hold 4.7 ps
   vt_swap round 1: 43 cells to SLVT, setup -2.0 to 8.9 ps, hold 4.7 to 4.7 ps

Sign-off:

.. code-block:: text

   PASS  electrical   31 of 31 items passed, 460 s
   PASS  slack        108 of 108 items passed, 463 s
   PASS  clocks       55 of 55 items passed, 974 s
   PASS  mutants      2 of 2 items passed, 1106 s
   OPEN  rtl          3 of 6 items passed, 1254 s
   SIGNOFF OPEN yotei_dmap (not signed off): 27 passed; open: rtl; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup SS (ps)
     - Setup TT (ps)
     - Setup FF (ps)
     - Hold SS (ps)
     - Hold TT (ps)
     - Hold FF (ps)
   * - func, capture, tap
     - +8.9
     - +118.6
     - +162.8
     - +13.5
     - +8.2
     - +4.7
   * - mbist
     - +8.9
     - +118.6
     - +162.5
     - +13.5
     - +8.2
     - +4.7
   * - shift
     - +1,817.1
     - +1,869.8
     - +1,898.4
     - +2.4
     - +6.1
     - +4.7

Other figures of the run: port registers within 45.6 ps of the clk mean at
SS (``in_data[119]_reg``, before it; limit 47.05 ps), clock slew 40.7 ps at
TT, mean clk latency 351.8 ps at SS, 262.3 at TT and 213.3 at FF, clock
skew 128.6 ps, 45,099 cells (6,376 um2, 56.7% of the core), 0 router
violations, drop 2.10% on VDD and 1.21% on VSS at 25.5 mW of workload
power, 9.78 mW of it in the SRAMs. Mutants: 27 of 30 caught, 20 of 20 in
control; the survivors are the egress BIST RAM enable stuck at 1, the APB
counter's saturation bit and, new in this draw, bit 2 of the gearbox's next
phase inverted in the sum of the next head mask. ``runs/signoff.csv`` is the
run's record. The ``rtl`` group read the database as before (6,738 of 6,830
registers), which is the fault of the check in the pending list.

Release sign-off
----------------

``signoff run signoff/yotei_dmap.toml --release -j 6`` on the same clone
and build folder (bc5728f), after the make run:

.. code-block:: text

   FAIL  rtl          3 of 6 items passed, 1486 s
   PASS  clocks       55 of 55 items passed, 1557 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF FAIL yotei_dmap (not signed off): 28 passed; failed: rtl; not applicable: frozen, antenna, rebuilt, levels, faults

Every other group passed, the record among them. Under the release bars an
open row counts as a failure, so the fault of the ``rtl`` check, which the
pending list gives as ``tool:``, fails the release.
