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

**Status: signed off.** The release run, `make signoff THREADS=12
SIGNOFF_ARGS=--record` on a clean clone of 2494b64 with an empty build
folder (`runs/release_run.rst`), ends `SIGNOFF PASS yotei_dmap: 28 passed`,
and `signoff run signoff/yotei_dmap.toml --release` on the same database
ends `SIGNOFF PASS yotei_dmap: 29 passed`. Every own check on the final netlist passes. Setup is
met in every mode at SS, TT and FF (+6.7 ps at SS), and hold in every mode
(+1.0 ps at TT in `shift` at its worst, +2.3 ps at FF). The release commit,
tagged `v1.1`, adds only records, documents and a reading script to
2494b64. Its figures come from that run; a rerun of the same inputs can
move them by a few picoseconds, because the clock tree stage's mirroring
step does not repeat exactly (`runs/repeatable_runs.rst`). `DECODE_WIDTH`
is settled at 2 (`runs/sizing.rst`).

## What changed since v1.0

- The `rtl` check of v1.0 was open because of the flow, not the check:
  `flow/flops.v` mapped each rising-edge register with the inversion on
  the flop's D, so that every such flop held the complement of its
  register. A three-register case shows it (`tests/cases/flop_polarity/`,
  `runs/flop_polarity.rst`): the old mapping fails the check, the mapping
  with the inversion on QN passes, and one broken register in it fails
  again. The flow now maps every flop that way; the RTL is unchanged, and
  the one constraint that named a flop output in the register's polarity
  was turned round with it. `rtl` passes.
- The own stand-in, `make check-rtl-equiv`, names each flop's state net
  after its register and now proves every point (12,981 of 12,981),
  `u_tap.shifting` among them.
- OpenROAD runs in a fixed environment (`flow/openroad_env.py`), since the
  placement stage's mirroring had depended on the environment's size. The
  clock tree stage still does not repeat exactly (open below).
- The route stage's setup repair keeps every buffer, and the threshold
  swap times `func`, `shift`, `capture` and `mbist` after its swaps and
  undoes any that break hold there, in its own scripts.
- The bench sweeps BIST runs stopped by `trst_n` for the ingress controller
  too, every stop from 0 to 919 cycles after the update.
- The hand-off manifest and the final-netlist records are written before
  sign-off's `--record`, so they name a clean checkout.

## Targets

Figures are from the sign-off in the release run, `make signoff THREADS=12
SIGNOFF_ARGS=--record` of 2494b64 (`runs/release_run.rst`,
`runs/signoff.csv`), unless the run column names another.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Setup, core clock 941 ps at SS, 5% OCV, 28 ps | met in func, capture, mbist, tap | +6.7 ps in all four at SS; +154.2 ps at TT, +184.1 ps at FF | signoff `slack` |
| Hold, 8 ps, at SS, TT and FF | met in every mode | met: +8.8 ps at SS, +4.0 ps at TT, +2.3 ps at FF in the four at-speed modes; `shift` +1.1 ps at SS, +1.0 ps at TT, +2.3 ps at FF | signoff `slack` |
| Shift at 10 ns | met | setup +1,821.1 ps at SS; hold as above | signoff `slack` |
| Port registers near the mean arrival | within 47.05 ps | 39.4 ps at SS (`in_data[57]_reg`, before the mean), met in every mode and corner | signoff `clocks` |
| Clock slew at TT | at most 60 ps | 35.1 ps, met | signoff `clocks` |
| Slew, capacitance, port buffers | Liberty's limits, a buffer at each port | met | signoff `electrical` |
| Routing, DRC, LVS | clean | 0 router violations, 0 DRC markers outside the stock rules, LVS clean | signoff `routing`, `drc`, `lvs` |
| Equivalence, final against synthesized netlist | proved | proved (scan_en = 0) | signoff `equiv` |
| RTL against the synthesized netlist | proved | proved: 338 of 338 outputs, 7,228 of 7,228 registers, 1,420 of 1,420 macro inputs (scan_en = 0); the own stand-in proves 12,981 of 12,981 points on the same synthesized netlist | signoff `rtl`; `make check-rtl-equiv` |
| Bench on the netlists | passes | synthesized and final, three random starts and all ones | signoff `gatesim` |
| Static drop | 2.4% at the workload's power | 1.93% VDD, 1.14% VSS at 25.3 mW | signoff `power`, `ir` |
| Macro power | 9.6 mW | 9.79 mW by sign-off, within the check's 3% | signoff `power`, `make check-macro-power` |
| Throughput in the sustained workload | 1.0 word a cycle | 1.0 (12,000 words in 12,000 cycles) | bench run `workload` |
| Decode latency, last word to first egress write | at most 12 cycles | at most 13 at the ports against 14 allowed there; RTL assertions hold | bench runs `latency`, `offsets`; `make check-assertions` |
| Phase accumulator | one cycle | one cycle (assertion and loop checker) | bench run `gapped`; `make check-assertions` |
| Coverage | 90% lines and branches | 99.1% lines, 97.1% branches | signoff `coverage` |
| Mutants | 85% of 30, 70% of 20 in control | 28 of 30 and 1 proved equivalent, 20 of 20 | signoff `mutants` |
| Cells | about 48,000 placed | 43,338 routed, at width 2 | signoff `placement` |
| Outline | at most 28,800 um2 die | 28,219 um2, 137.16 x 205.74 um | signoff `goals` |
| SLVT share | at most 25% of cells | 0.2% (108 of 43,338) | `make check-vt` |
| Utilization and aspect | 54%, 1:1.5 | 56.3% routed | `make check-floorplan`, signoff `placement` |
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
(`runs/sizing.rst`). In the release run every sign-off group passed, `rtl`
among them, and so did every own check on the final netlist; the release
sign-off passed on the same database. The views, the two final-netlist
records and the integration notes (`doc/integration.rst`) come from that
run. `runs/signoff.csv` is the release run's record, written by sign-off's
`--record`.

Open:

- The clock tree stage does not repeat exactly. Its last
  `optimize_mirroring`, after timing repair, mirrored 13,294, 13,296 and
  13,296 instances (three different databases) in three runs from one
  placed database at 12 threads, two of them in the same checkout with the
  same environment (`runs/repeatable_runs.rst`). The placement stage
  repeats within one checkout, and can differ between checkouts at
  different paths. A trial with glibc's allocator held to one arena
  narrowed the difference and did not remove it. The stage at one thread
  gave byte-identical databases in two runs (about 40 minutes each,
  against 25). Either that or a mirroring step in a fixed order would need
  a closure run of its own.
- Two mutants survive in the release run's draw, with no test: a BIST RAM
  enable stuck at 1 in idle cycles (`rtl/ydm_sram_256x34.sv:25`), which only
  adds reads that nothing uses, and a counter's saturation bit
  (`rtl/ydm_apb_regs.sv:502`), which needs 2^32 events. The bench may not
  reach inside the design, so neither a look at the macro pins nor a force
  is open to it. A third, bit 2 of the gearbox's next phase inverted in the
  sum of head mask bit 32 (`rtl/ydm_gearbox.sv:101`), is proved equivalent
  by sign-off: that bit is `phase_next < 96`, and inverting bit 2 keeps a
  phase inside its aligned group of eight.
- Hold is thin in `shift`: +1.0 ps at TT and +1.1 ps at SS beyond the 8 ps
  uncertainty, on scan inputs and scan paths into the APB read data. Flat
  timing of a block inside a top has read hold 4 to 6 ps worse than the
  block alone on this kit (`doc/integration.rst`).
- The threshold swap's mode checks undo a swap only for hold; they report
  setup in each mode and do not act on it, on the reasoning that a faster
  cell only shortens paths. In the release run the stage swapped nothing.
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
global_place place cts hold route eco vt_swap final`), writes the hand-off
views (`make handoff`: GDS, LEF, Liberty for SS, TT and FF, SDC for each
mode, netlist, SPEF, scan chains, ICL and PDL), reads them back (`make
check-handoff`), runs the own checks on the final netlist, writes the
final-netlist BIST and TAP records, runs `signoff run
signoff/yotei_dmap.toml`, and then the own checks on the run's figures.
`python3 scripts/clock_insertion.py build/yotei_dmap/handoff` prints the
clock insertion delays of the three timing models. The release run
(`runs/release_run.rst`) took 159 minutes on 12 threads: 71 through
routing, 48 in the ECO, which routes the block again when it changes
anything, and 19 in sign-off. Each stage reruns only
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
| `scripts/` | Own checks, their bad-input fixtures, the layout picture and insertion-delay readers, and the CI script |
| `signoff/` | Sign-off configuration, the specification's limits and the pending list |
| `runs/` | Run table and run records |
