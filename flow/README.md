# Yotei-DMAP implementation flow

The flow takes the RTL listed in `design.json` to a routed database and its
GDS, on the ASAP7 kit. Up to placement it works at the slow corner, and from
the clock tree on at the slow and fast corners. Yosys and OpenROAD are called
directly from the top-level `Makefile`, one stage at a time, and every stage
restarts from the database that the previous one saved under
`build/yotei_dmap/<stage>/`.

```
make synth          # netlist, cell counts in build/yotei_dmap/synth/stat.rpt
make floorplan      # outline, macros, pins, taps, power grid
make global_place   # timing-driven global placement, scan chains stitched
make place          # repair and detailed placement
make cts            # clock trees, SRAM clock pins, setup and hold repair
make hold           # hold repair in shift and capture, one session each
make route          # global routing at zero overflow, detailed routing
make eco            # repair on the routed wires in shift and tap, routed again when changed
make vt_swap        # SLVT clock buffers above late port registers and SLVT logic on the last setup misses, no new wire
make final          # filler, database, netlist and GDS, timing after extraction
make ci-flow        # the stages through placement and the project's own checks
make early          # sign-off's constraint and tap checks on the placed database
make signoff        # sign-off and the own checks on the final netlist
```

A stage runs again only when the contents of its inputs change. `flow/stage.py`
keys each stage on a SHA-256 of its command, its input files and the
environment variables that steer it, so touching a file does nothing and a
fresh checkout rebuilds everything. Threads are pinned by `THREADS` (4 by
default).

## Files

| File | Contents |
| --- | --- |
| `yotei_dmap/setup.tcl` | Settings of the block, by stage: kit views, cells kept out, outline targets, columns, pin sides, routing layers, grid and scan |
| `yotei_dmap/constraints/*.sdc` | One file per mode, each setting `$mode` and reading `yotei_dmap.sdc` |
| `yotei_dmap/floorplan.tcl` | Outline, macro columns, rows, taps and pins |
| `yotei_dmap/pdn.tcl` | Power grid |
| `yotei_dmap/bumps.tcl` | Bump feed points for sign-off's `[power]` sources |
| `yotei_dmap/scan.tcl` | Scan flop swap, chain stitching and the chain file |
| `synth.tcl`, `flops.v` | Yosys script and the flop map |
| `yotei_dmap/closing.tcl` | Settings from the clock tree on: corners, tree, repair, routing, filler and layout |
| `floorplan.tcl`, `global_place.tcl`, `place.tcl` | Stage scripts through placement |
| `cts.tcl`, `hold.tcl`, `route.tcl`, `eco.tcl`, `vt_swap.tcl`, `final.tcl` | Stage scripts from the clock tree on |
| `extract.tcl` | Parasitics of a routed database in a session of its own, for the ECO and the threshold swap |
| `yotei_dmap/eco.tcl`, `yotei_dmap/vt_swap.tcl` | Settings and repairs of the ECO and threshold-swap stages |
| `lib.tcl`, `checks.tcl` | Procedures shared by the stages, and the checks that stop them |
| `closing.tcl` | Procedures shared from the clock tree on: two corners, SRAM clock pins, reports |
| `report_modes.tcl` | Timing of one mode on a stage's database (`make report-modes REPORT_STAGE=cts`) |
| `stream.py` | KLayout script that writes the GDS |
| `libs.py` | Run-time copies of the slow- and fast-corner Liberty files; the clock gates' falling CLK to GCLK arc loses its condition, so that a gate held open by SE still passes the clock |

## Synthesis

Synthesis maps onto the LVT cells of the SS corner. Every rising-edge flop
becomes a `DFFHQNx1` through our own map in `flops.v`, which puts the
inversion on D so that QN carries the register's value and keeps its name.
That matters twice: the scan swap to `SDFHx1` is then one for one, and the
mode constraints can hold a register output at its logical value. Only the
TAP's asynchronous and falling-edge flops go through `dfflibmap`.

ABC is given one merged Liberty file, written by `libs.py`. With several
files, Yosys hands ABC a merged cache on which `&nf` crashes and the classic
mapper drops inverters without a warning that names them, so that netlists
came out wrong.

## Floorplan

The core is sized from the measured netlist: standard cells (already with
their scan flops) plus macros, over the target utilization of 54%, at a
height of 1.5 times the width. It is never shorter than the ingress stack.
Four 46.8 um banks with a 2 um halo on each side and a row of slack per gap
need 4 x 46.8 + 8 x 2 + 9 x 0.27 = 205.6 um, and at the present netlist
size that floor decides the outline.

For example, with 5,264 um2 of cells and 9,225 um2 of macros, 54% asks for
26,830 um2, which is 133.7 x 200.6 um. The ingress stack needs 205.6 um, so
the die becomes 137.2 x 205.7 um, and the cells, taps and macros fill 52.8%
of the core after placement.

The columns are fixed in width and the west strip takes the rest.

| Column | Width (um) | Contents |
| --- | --- | --- |
| West strip | outline - 100 | Input flops, rotator, assembly and row registers |
| Ingress | 38 | Four 64x256 banks, R0, pins facing west |
| Middle | 25 | Decoder and lane distributor |
| Egress | 32 | Four lane pairs, lo in MY and hi in R0, 10 um channel between |
| East strip | 5 | Output registers |

Pins are placed by name, evenly along their edge: the deframer on the west,
each lane beside its pair on the east with the frequency word between lanes
1 and 2, and everything else on the south, with `clk` and `rst_n` in the
middle and one `scan_in`/`scan_out` pair leading each sixteenth of the edge.

## Power grid

M1 and M2 rails follow the rows. Straps run on M5 (5.4 um pitch), M6
(5.4 um), M7 (10.8 um) and an M8/M9 mesh of 1.6 um straps at 8 um. Each SRAM
gets M5 straps at 2.7 um over its M4 supply pins. Bumps sit on a 50 um
checkerboard, and each is fed into the two M9 straps of its net under its
16 um pad, three points a strap. `bumps.tcl` writes them as
`build/yotei_dmap/floorplan/bumps.toml`.

## Scan

Plain flops of the `clk` and `pclk` domains become `SDFHx1` before the
floorplan, so that the outline and the placer see their size. The TAP, the
network and the reset synchronizers stay plain: they are test instruments
reached through the TAP, and a synchronizer's asynchronous clear has no scan
twin in the kit. After global placement the flops are cut into 16 vertical
strips of equal count, and each chain runs north through the west half of
its strip and back south through the east half. Within a chain the `clk`
flops come first, and a `DLLx1` lockup latch on the `clk` side joins them to
the `pclk` flops. A chain never ends on a flop whose data comes from another
domain, which is how the first stage of a synchronizer looks.

Timing-driven global placement keeps some of its resizing, so a few scan flops
are already `SDFHx2` or larger when the chains are stitched, and repair later
resizes more. The stitcher therefore takes every `SDFH` master. After
stitching, and again at the end of every later stage, the flow traces the
chains through the database from each `scan_in` port, through buffers and
inverters, and writes them to `<stage>/yotei_dmap.scan_chains` in the form
that the scan check reads. The stage fails if a chain breaks or forks, or if
any scan flop is in no chain.

```
make check-scan NETLIST=build/yotei_dmap/place/yotei_dmap.v SCAN_CHAINS=build/yotei_dmap/place/yotei_dmap.scan_chains
```

## Clock tree

From the clock tree on, every stage loads two corners: SS for setup and FF
for hold, each with the LVT and SLVT cells. The SRAMs have only a typical
view, which both corners read. `libs.py` writes the fast copy under the
library name `<macro>_FF`, because the timer skips a second library of a name
that it already holds. Repair runs in tap mode with `scan_en` and `test_mode`
left free, so that the shift paths and the reset bypass get hold repair too.

The tree is built from the `clk` port in the middle of the south edge with
`BUFx12` only, and clock wires are estimated on M5 (`set_wire_rc -clock`),
which has about a third of the platform's default clock resistance. By default
the SRAM clock pins stay on `clk`, and the builder puts the twelve macros on
a tree of their own. With `sram_clock_hang` set in `closing.tcl`, we take
them off `clk` before the tree is built instead. After the tree, each SRAM is
then hung on one of the six ungated leaf nets nearest its clock pin, the one
that puts it closest to 40 ps after the mean flop latency at the slow
corner, and gets up to four `BUFx2` delay cells if it is still more than
20 ps early. Note that the choice of leaf is made without the new wire, so
the SRAMs come out later than the target. The latencies of every SRAM and
the mean of the flops are written to `cts/clock.rpt` in either case.

The constraints are then read again with `::clock_tree_built` set to 1, so that
the port budgets count from the mean arrival of the built tree. Setup and
hold are repaired at both corners, with the SLVT cells released for this
step, and with a hold margin of 10 ps.

## Routing

Signals are routed on M2 to M7 and clocks on M4 to M7. M1 holds the cells'
pins, and wires there take away their access points. Global routing derates
every layer by 25% and stops the stage on any overflow, so a congested
placement never reaches the detailed router. The detailed router runs up to
64 iterations and writes its remaining markers to `route/drc.rpt`. ASAP7 has
no antenna rules and no diode cell, so there is nothing to repair, but
`check_antennas` still runs in the final stage.

The final stage fills every row with filler and decap cells, saves the
database and netlist, and writes a DEF from which `stream.py` builds the GDS.
KLayout reads the DEF with the platform's layer map, replaces each cell's LEF
abstract by its own layout from the kit's GDS, and keeps the cells as
instances. The SRAMs have no GDS in the kit and stay empty cells. Parasitics
are extracted only after the views are written, because extraction drops the
router's patches.

## Checks

The stages stop on a constraint that warns while it is read (a name that
matches nothing), on unconstrained endpoints, on an illegal macro, on a
supply pin off its net or a broken grid, and on a scan flop outside the
chains. `scripts/test_flow_checks.tcl`
breaks each of these on the placed database and requires each check to fail.
`scripts/check_floorplan.tcl` holds the placed database and the settings to
the floorplan targets, and `make check-floorplan-bad` shows it rejecting
`scripts/fixtures/bad_orientation.tcl`.
