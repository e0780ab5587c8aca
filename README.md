# Yotei-DMAP

Yotei-DMAP is the receive-side demapper of one OTU3 line port: it takes the
transcoded 40GBASE-R client from 128-bit OPU3 payload words, rebuilds the four
66b PCS lanes with fresh alignment markers and BIP, restores a programmed
lane-to-lane skew, and steers the client clock synthesizer through a 32-bit
frequency word. It is one hardened block, `yotei_dmap`, on the ASAP7 kit,
with twelve SRAMs and a core clock of 941 ps at the slow corner.

![Routed design](runs/route.png)

The picture is the routed database of the first closure run on 3778e5e
(`runs/closure_run.rst`), drawn by `scripts/layout_picture.py`: the ingress
column of four 64x256 macros with the west strip beside their pins, the
middle with the decoder and lane distributor, and the four egress lane pairs
on the east with their channels. Cells are shaded by density, pins are red.

**Status: not signed off.** The first closure run, `make signoff
THREADS=12` on a clean clone of 3778e5e (`runs/closure_run.rst`), built the
design through routing with 0 router violations and then stopped in the new
ECO stage, where the detailed router could not reach one scan input
(DRT-1231, `runs/eco_stage.rst`). Its routed database was taken through the
final stage without the ECO and signed off: `SIGNOFF FAIL`, 22 checks
passed. Setup is met in every mode at SS, TT and FF, and port skew,
crossings, the capture bound, routing, DRC, LVS, equivalence, power and
static drop pass. The misses left are hold in `shift` from the scan inputs,
4.5 ps of hold at FF on one input port path, clock slew at TT on five BIST
status flops, 19 slew pins, 12 input ports without a buffer, the `rtl`
reading (a fault of the check, with an own stand-in) and the record. Each
stands in `signoff/pending` with its figure. `DECODE_WIDTH` is settled at 2
(`runs/sizing.rst`).

## Targets

Figures are from the sign-off of the routed database of 3778e5e
(`runs/closure_run.rst`, final stage without the ECO) unless the run column
names another.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Setup, core clock 941 ps at SS, 5% OCV, 28 ps | met in func, capture, mbist, tap | +1.6 ps in all four at SS; +106.9 ps at TT | signoff `slack` |
| Hold, 8 ps, at SS, TT and FF | met in every mode | -4.5 ps at FF in func, capture and tap (10 endpoints, `rx_data[114]`); shift -58.0 ps at SS, -35.2 ps at FF (scan inputs, 16 to 27 endpoints) | signoff `slack` |
| Shift at 10 ns | met | setup +1,825.5 ps; hold as above | signoff `slack` |
| Port registers near the mean arrival | within 47.05 ps | 37.7 ps, met in every mode | signoff `clocks` |
| Clock slew at TT | at most 60 ps | 71.1 ps on 5 of 7,247 clock pins | signoff `clocks` |
| Slew, capacitance, port buffers | Liberty's limits, a buffer at each port | 19 pins up to 331 ps against 320 ps at SS; 12 input ports unbuffered | signoff `electrical` |
| Routing, DRC, LVS | clean | 0 router violations, 0 DRC markers outside the stock rules, LVS clean | signoff `routing`, `drc`, `lvs` |
| Equivalence, final against synthesized netlist | proved | proved (scan_en = 0) | signoff `equiv` |
| RTL against the synthesized netlist | proved | sign-off's `rtl` check is at fault (see below); the own stand-in proves 11,965 of 11,966 points, `u_tap.shifting` unproven | `make check-rtl-equiv` |
| Bench on the netlists | passes | synthesized and final, three random starts and all ones | signoff `gatesim` |
| Static drop | 2.4% at the workload's power | 1.86% VDD, 1.21% VSS at 25.5 mW | signoff `power`, `ir` |
| Macro power | 9.6 mW | 9.78 mW by sign-off, within the check's 3% | signoff `power`, `make check-macro-power` |
| Throughput in the sustained workload | 1.0 word a cycle | 1.0 (12,000 words in 12,000 cycles) | bench run `workload` |
| Decode latency, last word to first egress write | at most 12 cycles | at most 13 at the ports against 14 allowed there; RTL assertions hold | bench runs `latency`, `offsets`; `make check-assertions` |
| Phase accumulator | one cycle | one cycle (assertion and loop checker) | bench run `gapped`; `make check-assertions` |
| Coverage | 90% lines and branches | 99.1% lines, 97.1% branches | signoff `coverage` |
| Mutants | 85% of 30, 70% of 20 in control | 28 of 30, 20 of 20 | signoff `mutants` |
| Cells | about 48,000 placed | 44,854 routed (7,087 hold buffers), at width 2 | signoff `placement` |
| Outline | at most 28,800 um2 die | 28,219 um2, 137.16 x 205.74 um | signoff `goals` |
| SLVT share | at most 25% of cells | 0.1% (43 of 44,854) | `make check-vt` |
| Utilization and aspect | 54%, 1:1.5 | 53.2% placed, 56.6% routed | `make check-floorplan`, signoff `placement` |
| Scan | 16 chains within one flop, lockups at clock changes | 16 chains of 444 and 445 flops; every chain shifts through on the final netlist | `make check-scan`, `make check-floorplan` |
| Memory BIST from the TAP pins | all 12 macros pass within 50,000 core cycles | all pass in 7,123 core cycles on the final netlist; a stuck bit fails only its macro (`runs/final_netlist_bist.rst`) | `make check-bist`, `make check-bist-stuck`, `make check-pdl` |
| TAP from its pins | IEEE 1149.1 behaviour, network reaches both controllers | all 7 items pass on the final netlist, IDCODE 0x17D3A001 (`runs/final_netlist_tap.rst`) | `make check-tap` |
| No control output unknown after reset | none | none on the final netlist | `make check-xprop` |

## What is closed and what is open

Closed: the specification (`doc/`), the reference model and its vectors,
the full RTL at `DECODE_WIDTH` 2, the testbench and the function checks of
sign-off, the flow from synthesis through scan, clock tree, hold repair and
routing to filler, GDS and extraction, the hand-off views with their read-back
check, and the project's own checks. The decode width is settled at 2 after
a second attempt at 4 (`runs/sizing.rst`). Setup at SS, port skew, the
crossings and the capture bound, which the run on ee71b01 missed, now pass.

Open, each in `signoff/pending` where sign-off or an own check reports it:

- The ECO stage (`flow/eco.tcl`, `runs/eco_stage.rst`). It repairs on
  parasitics extracted in a session of its own, which cured the router
  restart of the earlier trial, but in the first whole run the router
  stopped three times on one scan input without access points (DRT-1231),
  also with room made around it, so no database has come out of it yet.
- Hold in `shift` from the scan inputs into the `pclk` flops that start the
  chains (-58.0 ps at SS). The flow's own `shift` reading of the same paths
  was +10 ps, and delay cells on the scan inputs are the planned fix.
- Hold at FF on `rx_data[114]` (-4.5 ps), 19 slew pins and the clock slew
  at TT on the BIST status flops (71.1 ps), and 12 input ports without a
  buffer. The ECO's repair covers the first two; the clock tree's slew
  repair leaves 21 pins over its target.
- `rtl`: the sign-off check pairs each flop named `X_reg` with register `X`
  without inversion, while our QN-only flops carry the inversion on D. A
  three-register design through our synthesis fails it the same way and
  passes with the flops renamed. `make check-rtl-equiv` (Yosys equivalence of
  the synthesized netlist against the RTL, register by register, about an
  hour) stands in: 11,965 of 11,966 points proved, `u_tap.shifting`
  unproven.
- `record`: `runs/signoff.csv` comes from a whole run with
  `SIGNOFF_ARGS=--record`, which has not finished yet.
- Two surviving mutants with no test at the ports: a BIST RAM enable stuck
  at 1 in idle cycles, which only adds reads that nothing uses, and a
  counter's saturation bit, which needs 2^32 events. The bench may not reach
  inside the design, so neither a look at the macro pins nor a force is
  open to it.
- The bench sweeps BIST runs stopped by `trst_n` for the egress controller
  only. A scratch sweep of the ingress controller on the current RTL, every
  stop from 0 to 919 cycles after the update, left every `FAIL` bit clear
  and showed `DONE` only from 901 cycles on, the run's length, but that
  sweep is not part of the bench.
- The RTL assertions fire from a random initial state before reset has
  acted, so `make check-assertions` runs from the zero state only.
- The ICL and PDL are checked only by the project's own replay, not by an
  IEEE 1687 tool.

## Using it

The project needs the machine's `signoff` command, which is its sign-off,
together with Yosys, OpenROAD, Verilator, Icarus Verilog, KLayout and Python 3
with NumPy, all as installed with the ASAP7 platform of OpenROAD-flow-scripts
at `$FLOW_HOME`.

The test command, which CI runs, is:

    make ci

It runs the model's self-test, sign-off's function checks
(`signoff run signoff/yotei_dmap.toml --only lock,design,bench,coverage,mutants`),
the flow through detailed placement with the floorplan and flow checks,
sign-off's early check on the placed database, and the project's own
checks on the RTL and on the synthesized and placed netlists (reset and X,
BIST from the TAP pins, the PDL replay, scan shift, assertions, and the
bad-input case of each). It ends with a line `N passed, N failed`.

The whole flow and sign-off run with

    make signoff THREADS=12 SIGNOFF_ARGS=--record

which builds every stage from synthesis to GDS (`synth floorplan
global_place place cts hold route eco final`), runs
`signoff run signoff/yotei_dmap.toml`, then the own checks on the final
netlist and on the run's figures, writes the hand-off views (`make handoff`:
GDS, LEF, Liberty for SS, TT and FF, SDC for each mode, netlist, SPEF, scan
chains, ICL and PDL), reads them back (`make check-handoff`) and writes the
final-netlist BIST and TAP records. Through routing it took 80 minutes on 12
threads, and each detailed route about 40 of them. Each stage reruns only
when the contents of its inputs change. `build/` holds every result and is
rebuilt from the committed files. `make check-rtl-equiv` and its bad case,
which take about an hour each, run apart from it.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `sim/` | Behavioural models of the two SRAM macros |
| `tb/` | Top-level testbench |
| `model/` | Python reference model and the vector generator |
| `tests/cases/` | Test inputs written by the project: generated vectors (generator in `model/`) and the bad inputs of the own checks |
| `tests/netlist/` | Testbenches of the own netlist checks |
| `test/` | Test-access descriptions for integration: ICL of the TAP and network, PDL of the BIST program |
| `doc/` | Specification, interface, test access, integration notes, design review |
| `flow/` | Synthesis, floorplan, grid, placement, scan, clock tree, hold, routing, ECO, final and hand-off scripts, constraints by mode |
| `scripts/` | Own checks, their bad-input fixtures and the CI script |
| `signoff/` | Sign-off configuration, the specification's limits and the pending list |
| `runs/` | Run table and run records |
