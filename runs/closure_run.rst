First closure run
=================

One ``make signoff THREADS=12 SIGNOFF_ARGS=--record`` started from an empty
build folder on a clean clone of 3778e5e. It carried every change since the
clean run on ee71b01 (:doc:`release_signoff`): the RTL changes of
:doc:`rtl_freeze`, the clock tree with gate groups and SRAM branches, the
output port buffers, the chain order, the bounded resets and the ECO stage.
It ran through the route stage as committed. The ECO stage then stopped
twice on a pin without access points (:doc:`eco_stage`), and the run was
taken up again with the ECO fixes of 91c4372 and 20fbae1 in the same clone
and build folder, where every stage up to route had unchanged inputs and
was reused.

Clock tree
----------

The clock tree stage reports its figures against their targets in
``build/yotei_dmap/cts/clock.rpt``. Before and after, at SS with the
placement estimate:

.. list-table::
   :header-rows: 1

   * - Figure
     - ee71b01
     - 3778e5e
   * - Gate group means from the flop mean
     - not measured
     - -29.5 to +38.3 ps (-38.5 to +56.9 before the moves)
   * - Port registers from the flop mean
     - -40.6 to +32.1 ps (fixed stage on 183a561)
     - -37.5 to +40.1 ps
   * - SRAM clock pins from their target of 60 ps before the mean
     - 4 to 91 ps late at the north edge
     - -24.9 to +16.4 ps, bank 0 +45.2 ps
   * - Hold endpoints under 10 ps before repair, SRAM inputs
     - not sorted
     - 185 (941 with the first SRAM branch of this session)
   * - Hold buffers of the stage
     - 8,410
     - 5,783
   * - Cells after the stage
     - 42,607 (fixed stage on 183a561)
     - 43,533

The largest hold class before repair is now the scan inputs (1,700
endpoints, down to -106.8 ps), then paths between clock branches (922).

On the routed databases, as sign-off reads them at SS:

.. list-table::
   :header-rows: 1

   * - Figure
     - ee71b01
     - 3778e5e
   * - Mean ``clk`` insertion at the flops
     - 386.8 ps
     - 376.7 ps
   * - Clock skew
     - 130.2 ps
     - 106.1 ps
   * - Port register skew from the mean
     - 52.0 ps
     - 37.7 ps
   * - Clock slew at TT, worst sink
     - 66.5 ps
     - 71.1 ps
   * - Clock tree power on the workload
     - 4.36 mW
     - 4.46 mW

Route
-----

The hold stage added 27 buffers in ``shift`` and 448 in ``capture``. Global
routing had no overflow; its repair inserted 21 slew buffers and 829 hold
buffers and took setup at SS from -55.7 to -3.5 ps on the global routes.
Detailed routing ended with 0 violations after 2,577 s at 12 threads, with
44,854 cells.

Sign-off of the routed database
-------------------------------

While the ECO stage was being mended, the route stage's database was taken
through the final stage (filler, GDS, extraction) in a scratch copy whose
final stage read the route stage instead of the ECO, and signed off with
``signoff run signoff/yotei_dmap.toml -j 4``:

.. code-block:: text

   SIGNOFF FAIL yotei_dmap (not signed off): 22 passed; failed: crossings, slack, clocks, constrained; open: rtl, electrical, record

.. list-table::
   :header-rows: 1

   * - Item
     - ee71b01
     - Routed database of 3778e5e
   * - Setup at SS, worst mode
     - -38.9 ps (``mbist``, ``tap``), -24.6 ps (``func``)
     - +1.6 ps, met in every mode
   * - Hold at FF outside ``shift``
     - -0.8 ps, 3 endpoints
     - -4.5 ps, 10 endpoints (``rx_data[114]`` into the input word register)
   * - Hold in ``shift``
     - -34.6 ps at SS (APB read data)
     - -58.0 ps at SS, -35.2 ps at FF (``scan_in`` into the first flop of
       a chain, a ``pclk`` flop, 16 to 27 endpoints)
   * - Port skew in ``capture``
     - 51.9 ps against 47.05 ps
     - met
   * - Clock slew at TT
     - 66.5 ps, 2 pins
     - 71.1 ps, 5 pins (``in_bist_fail[3]_reg/CLK``)
   * - Slew
     - 9 pins, up to 372 ps
     - 19 pins at SS up to 331 ps, 3 at FF up to 320.5 ps
   * - Ports without a buffer
     - 318
     - 12 inputs (``rst_n`` and the ``scan_in`` ports)
   * - Crossings, capture bound
     - fail
     - pass
   * - Drop at the workload's power
     - 1.64% VDD, 1.55% VSS at 26.87 mW
     - 1.86% VDD, 1.21% VSS at 25.51 mW
   * - Cells, die
     - 45,741
     - 44,854 (hold buffers 7,087), 28,219 um2 die

Every other check passed, among them routing, DRC, LVS, equivalence, the
bench on both netlists, coverage and mutants (28 of 30, 20 of 20 in control
logic). ``rtl`` and ``record`` stay open as before.

The ``shift`` misses have one shape. The chains start with their ``pclk``
flops since 11678a6, so each ``scan_in`` port feeds a ``pclk`` flop's scan
input through a wire alone, with the tester's minimum input delay of 0. The
input delay refers to the ``clk`` register that sign-off takes as nearest
the mean arrival, 350.6 ps at SS, and the capturing flop is clocked at
392.1 ps, so the path needs about 60 ps that it does not have. The flow's
own ``shift`` reports on the same database showed these paths at +10 ps.
We take the difference to come from the reference register, which the flow
chooses with both corners loaded and sign-off with one, but we have not
shown it. Delay cells on the ``scan_in`` ports, which have 4 ns of setup to
spare in ``shift``, would mend them; they are not in the flow yet.

Own checks on that final netlist
--------------------------------

All of the project's checks passed on the final netlist of the routed
database: reset and X with its bad case, memory BIST from the TAP pins (all
twelve macros in 7,123 core cycles) and the stuck-bit case, the TAP run with
its bad case (7 items, 1,388 ``tck`` cycles), the PDL replay, the scan shift
through 16 chains of 444 and 445 flops, the SLVT share (43 of 44,854), the
macro count, the bench figures and the macro power (9.78 mW against 9.60 mW
with 3% allowed), the floorplan check (53.2% placed) and the hand-off views
read back in a fresh session (557 signal bits in agreement, pins on their
sides and layers, obstructions on M1 to M7, supplies on M8 and M9).

``make check-rtl-equiv`` on the synthesized netlist of the run proved 11,965
of 11,966 points. ``u_tap.shifting`` stayed unproven, because the TAP's
one-hot state flops carry only numbered output nets to match by:

.. code-block:: text

   Of those cells 11965 are proven and 1 are unproven.
   Unproven $equiv $auto$equiv_make.cc:295:find_same_wires$83420: \u_tap.shifting_gold \u_tap.shifting_gate

Its bad case (``make check-rtl-equiv-bad``), with ``cfg_freq_center[0]_reg``
given the data input of its neighbour, reported that register as unproven
beside ``u_tap.shifting``, and so passed.
