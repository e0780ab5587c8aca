# Yotei-DMAP

Yotei-DMAP is the receive-side demapper of one OTU3 line port: it takes the
transcoded 40GBASE-R client from 128-bit OPU3 payload words, rebuilds the four
66b PCS lanes with fresh alignment markers and BIP, restores a programmed
lane-to-lane skew, and steers the client clock synthesizer through a 32-bit
frequency word. It is one hardened block, `yotei_dmap`, on the ASAP7 kit,
with twelve SRAMs and a core clock of 941 ps at the slow corner.

![Routed design](runs/route.png)

The picture is the final database of the release run
(`runs/release_run.rst`), drawn by `scripts/layout_picture.py`: the ingress
column of four 64x256 macros with the west strip beside their pins, the
middle with the decoder and lane distributor, and the four egress lane pairs
on the east with their channels. Cells are shaded by density, pins are red.

**Status: not signed off.** The release run, `make signoff THREADS=12
SIGNOFF_ARGS=--record` on a clean clone of ae2c7d8 with an empty build
folder (`runs/release_run.rst`), ends `SIGNOFF OPEN yotei_dmap (not signed
off): 27 passed; open: rtl`. Every sign-off group passes but `rtl`, whose
reading is a fault of the check (pending row `tool:`, own stand-in `make
check-rtl-equiv`), and every own check on the final netlist passes. Setup
is met in every mode at SS, TT and FF (+6.3 ps at SS), and hold in every
mode (+1.7 ps at SS in `shift`, +3.9 ps at FF). `signoff run
signoff/yotei_dmap.toml --release` on the same database ends `SIGNOFF FAIL
yotei_dmap (not signed off): 28 passed; failed: rtl`. The release commit,
tagged `v1.0`, adds only records and documents to ae2c7d8. Its figures come
from that run, and a rerun of the same inputs can move them by a few
picoseconds, because the clock tree stage's detailed placement does not
repeat exactly (`runs/release_run.rst`). `DECODE_WIDTH` is settled at 2
(`runs/sizing.rst`).

## Targets

Figures are from the sign-off in the release run, `make signoff THREADS=12
SIGNOFF_ARGS=--record` of ae2c7d8 (`runs/release_run.rst`,
`runs/signoff.csv`), unless the run column names another.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Setup, core clock 941 ps at SS, 5% OCV, 28 ps | met in func, capture, mbist, tap | +6.3 ps in all four at SS; +119.1 ps at TT, +163.2 ps at FF | signoff `slack` |
| Hold, 8 ps, at SS, TT and FF | met in every mode | met: +14.8 ps at SS, +9.5 ps at TT, +3.9 ps at FF in the four at-speed modes; `shift` +1.7 ps at SS, +4.9 ps at TT, +3.9 ps at FF | signoff `slack` |
| Shift at 10 ns | met | setup +1,816.9 ps at SS; hold as above | signoff `slack` |
| Port registers near the mean arrival | within 47.05 ps | 44.5 ps at SS (`u_mbist.u_eg_enable_sync.stage[0][1]_reg`, after the mean), met in every mode and corner | signoff `clocks` |
| Clock slew at TT | at most 60 ps | 40.6 ps, met | signoff `clocks` |
| Slew, capacitance, port buffers | Liberty's limits, a buffer at each port | met | signoff `electrical` |
| Routing, DRC, LVS | clean | 0 router violations, 0 DRC markers outside the stock rules, LVS clean | signoff `routing`, `drc`, `lvs` |
| Equivalence, final against synthesized netlist | proved | proved (scan_en = 0) | signoff `equiv` |
| RTL against the synthesized netlist | proved | sign-off's `rtl` check is at fault (see below); the own stand-in proves 11,965 of 11,966 points on the release run's synthesized netlist, `u_tap.shifting` unproven | `make check-rtl-equiv` |
| Bench on the netlists | passes | synthesized and final, three random starts and all ones | signoff `gatesim` |
| Static drop | 2.4% at the workload's power | 2.10% VDD, 1.21% VSS at 25.5 mW | signoff `power`, `ir` |
| Macro power | 9.6 mW | 9.78 mW by sign-off, within the check's 3% | signoff `power`, `make check-macro-power` |
| Throughput in the sustained workload | 1.0 word a cycle | 1.0 (12,000 words in 12,000 cycles) | bench run `workload` |
| Decode latency, last word to first egress write | at most 12 cycles | at most 13 at the ports against 14 allowed there; RTL assertions hold | bench runs `latency`, `offsets`; `make check-assertions` |
| Phase accumulator | one cycle | one cycle (assertion and loop checker) | bench run `gapped`; `make check-assertions` |
| Coverage | 90% lines and branches | 99.1% lines, 97.1% branches | signoff `coverage` |
| Mutants | 85% of 30, 70% of 20 in control | 28 of 30 and 1 proved equivalent, 20 of 20 | signoff `mutants` |
| Cells | about 48,000 placed | 45,100 routed, at width 2 | signoff `placement` |
| Outline | at most 28,800 um2 die | 28,219 um2, 137.16 x 205.74 um | signoff `goals` |
| SLVT share | at most 25% of cells | 0.2% (85 of 45,100) | `make check-vt` |
| Utilization and aspect | 54%, 1:1.5 | 53.2% placed, 56.7% routed | `make check-floorplan`, signoff `placement` |
| Scan | 16 chains within one flop, lockups at clock changes | 16 chains of 444 and 445 flops; every chain shifts through on the final netlist | `make check-scan`, `make check-floorplan` |
| Memory BIST from the TAP pins | all 12 macros pass within 50,000 core cycles | all pass in 7,123 core cycles on the final netlist; a stuck bit fails only its macro (`runs/final_netlist_bist.rst`) | `make check-bist`, `make check-bist-stuck`, `make check-pdl` |
| TAP from its pins | IEEE 1149.1 behaviour, network reaches both controllers | all 7 items pass on the final netlist, IDCODE 0x17D3A001 (`runs/final_netlist_tap.rst`) | `make check-tap` |
| No control output unknown after reset | none | none on the final netlist | `make check-xprop` |

## What is closed and what is open

Closed: the specification (`doc/`), the reference model and its vectors,
the full RTL at `DECODE_WIDTH` 2, the testbench and the function checks of
sign-off, the flow from synthesis through scan, clock tree, hold repair,
routing, the ECO and the threshold swap to filler, GDS and extraction, the
hand-off views with their read-back check, and the project's own checks.
The decode width is settled at 2 after a second attempt at 4
(`runs/sizing.rst`). In the release run every sign-off group but `rtl`
passed, the misses of the run on 3778e5e (shift hold, FF hold, clock slew,
slew, port buffers) among them, and so did every own check on the final
netlist. The views, the two final-netlist records and the integration notes
(`doc/integration.rst`) come from that run. `runs/signoff.csv` is the
release run's record, written by sign-off's `--record`.

Open:

- `rtl`: the sign-off check pairs each flop named `X_reg` with register `X`
  without inversion, while our QN-only flops carry the inversion on D. A
  three-register design through our synthesis fails it the same way and
  passes with the flops renamed; signoff 1.6d reads the release database
  the same way (6,738 of 6,830 registers), and it did so again when the
  check was tried once more on the database of bc5728f. `make
  check-rtl-equiv` (Yosys equivalence of the synthesized netlist against
  the RTL, register by register, about an hour) stands in: 11,965 of 11,966
  points proved on the release run's synthesized netlist, `u_tap.shifting`
  unproven, so that check fails too.
- `signoff run signoff/yotei_dmap.toml --release` on the release run's
  database ends `SIGNOFF FAIL yotei_dmap (not signed off): 28 passed;
  failed: rtl`: the release bars take no open row, so the check's fault
  fails the release (`runs/release_run.rst`). The block is released as
  `v1.0` with that item open.
- The ECO and threshold-swap stages time `shift` and `capture` only where
  the flow names them: the route stage's setup repair removed the shift hold
  buffers on the scan inputs (`runs/closure_run2.rst`), which the ECO's
  `shift` session then put back; the route stage itself still allows buffer
  removal. The threshold swap times `tap` in its session, and `shift` hold
  after it was read by hand on the trial only.
- Two mutants survive in the release run's draw, with no test: a BIST RAM
  enable stuck at 1 in idle cycles (`rtl/ydm_sram_256x34.sv:25`), which only
  adds reads that nothing uses, and a counter's saturation bit
  (`rtl/ydm_apb_regs.sv:502`), which needs 2^32 events. The bench may not
  reach inside the design, so neither a look at the macro pins nor a force
  is open to it. A third, bit 2 of the gearbox's next phase inverted in the
  sum of head mask bit 32 (`rtl/ydm_gearbox.sv:101`), was counted as a
  survivor on bc5728f and is proved equivalent by sign-off in the release
  run. That bit is `phase_next < 96`, and inverting bit 2 keeps a phase
  inside its aligned group of eight, so no test can catch it.
- A rerun of the same inputs does not repeat the database exactly: the
  clock tree stage's detailed placement mirrored 14,037 instances in the
  release run against 14,036 in the clean run of 44acd3d, and setup at SS
  came out +6.3 ps against +8.9 ps on bc5728f (`runs/release_run.rst`).
- The hand-off manifest and the two final-netlist records name the checkout
  as ae2c7d8 with uncommitted changes, because the run's `--record` had
  rewritten `runs/signoff.csv` before they were written.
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
global_place place cts hold route eco vt_swap final`), runs
`signoff run signoff/yotei_dmap.toml`, then the own checks on the final
netlist and on the run's figures, writes the hand-off views (`make handoff`:
GDS, LEF, Liberty for SS, TT and FF, SDC for each mode, netlist, SPEF, scan
chains, ICL and PDL), reads them back (`make check-handoff`) and writes the
final-netlist BIST and TAP records. The release run
(`runs/release_run.rst`) took 164 minutes on 12 threads: 89 through
routing, 45 in the ECO, which routes the block again when it changes
anything, and 17 in sign-off. Each stage reruns only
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
