# Yotei-DMAP

Yotei-DMAP is the receive-side demapper of one OTU3 line port: it takes the
transcoded 40GBASE-R client from 128-bit OPU3 payload words, rebuilds the four
66b PCS lanes with fresh alignment markers and BIP, restores a programmed
lane-to-lane skew, and steers the client clock synthesizer through a 32-bit
frequency word. It is one hardened block, `yotei_dmap`, on the ASAP7 kit,
with twelve SRAMs and a core clock of 941 ps at the slow corner.

![Routed design](runs/route.png)

The picture is the final database of the release run of 145fb72
(`runs/release_run_v1_4.rst`), drawn by `scripts/layout_picture.py`: the
ingress column of four 64x256 macros with the west strip beside their pins,
the middle with the decoder and lane distributor, and the four egress lane
pairs on the east with their channels. Cells are shaded by density, pins
are red.

**Status.** Release v1.4 is the current design and is signed off. It is
revision 2 of the logic (the clock-recovery loop holds on a loss of block
lock, `doc/spec.rst`, Holdover; `ID` 0x7D3A0002, IDCODE 0x27D3A001), laid
out by a run of the whole flow from `rtl/`. `make signoff THREADS=8
SIGNOFF_ARGS=--record` at 145fb72 ended SIGNOFF PASS (29 groups), on a
build whose stages were made from an empty folder at 6d2dd14, whose flow
inputs are the same, and reused by content.
`signoff run signoff/yotei_dmap.toml --release` passed on that build
(30 groups). A second build of 6d2dd14 in another checkout gave 91 of 92
result files identical, the hand-off manifest, which names its commit,
aside. The figures below are from that run; its record is
`runs/release_run_v1_4.rst`. The hand-off LEF is byte-identical to
v1.2's and v1.3's.

## What changed since v1.3

- After an `rst_n` pulse of any width, also one that holds no rising edge
  of `clk`, the counters count no block decoded before it (`doc/spec.rst`,
  Clocks, resets and modes). The bench's `resets` run checks every counter
  after eight such pulses in full-rate traffic, and sign-off's `faults`
  plants the counters' event stage without its reset, which that run
  catches (`runs/release_run_v1_4.rst`).
- Revision 2 is part of `rtl/`, `tb/`, `model/` and `test/`, and the layout
  is a new run of the whole flow, not an ECO on v1.2's. The ECO's patch,
  scripts and sign-off configuration stay in `eco/revision2/`, outside the
  build and CI; they run at tag v1.3 (72e643a).
- Documents: the wait states of back-to-back APB transfers, the frequency
  word's ripple at the OPU3 cadence (`model/loop_ripple.py`), a write
  carried out around a short `rst_n` pulse, the lane bus across a datapath
  reset, the IDCODE in the integration notes, the loop's `frame_start`
  cycle, the supported marker sequences, `LANE_SKEW` judged on all 32
  bits, what `LOCK_LOSS_COUNT` counts, when a BIST run starts, the BIST
  hold's edge counts, when `BLOCK_LOCK` changes, the `tck` edge that clears
  the TDR write bits in Test-Logic-Reset, and the resets in capture. The
  capture SDC of the hand-off says why `rst_n` and `presetn` are bounded
  without a hold check. After the tag, the documents changed alone: the
  wait states of an APB access refused in reset (`doc/interface.rst`,
  Registers), and when `trst_n` may be tied high (`doc/integration.rst`,
  Resets).

Earlier releases: v1.3 made revision 2 as a functional ECO on v1.2's layout
(`runs/functional_eco.rst`); v1.2 made the flow repeat file for file and
gave the block its hold margin (`runs/release_run.rst`,
`runs/repeatable_runs.rst`, `runs/hold_margin.rst`); v1.1 mended the flop
mapping that the `rtl` check had found (`runs/flop_polarity.rst`).

## Targets

Figures are from the sign-off in `make signoff THREADS=8
SIGNOFF_ARGS=--record` on a clean clone of 145fb72
(`runs/release_run_v1_4.rst`, `runs/signoff.csv`, row `yotei_dmap`) and
from the own checks that the same run made on the final netlist, unless the
run column names another.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Setup, core clock 941 ps at SS, 5% OCV, 28 ps | met in func, capture, mbist, tap | +18.0 ps (17.95) at SS in func, capture and tap, +18.5 in mbist; +113.3 ps at TT, +163.4 ps at FF | signoff `slack` |
| Hold, 8 ps, at SS, TT and FF | met in every mode, with a margin of at least +6 ps beyond the 8 ps (goal on `hold_slack_ns`) | +7.2 ps (7.215) at its worst, `shift` at FF; +7.6 ps at FF in the four at-speed modes, +9.1 ps at SS, +9.4 ps at TT | signoff `slack`, `goals` |
| Shift at 10 ns | met | setup +1,826.0 ps at SS | signoff `slack` |
| Port registers near the mean arrival | within 47.05 ps | 44.2 ps at SS (`u_mbist.u_eg_run_sync.stage[0][0]_reg`), met in every mode and corner | signoff `clocks` |
| Clock slew at TT | at most 60 ps | 47.9 ps | signoff `clocks` |
| Slew, capacitance, port buffers | Liberty's limits, a buffer at each port | met | signoff `electrical` |
| Routing, DRC, LVS | clean | 0 router violations, 0 DRC markers outside the stock rules, LVS clean | signoff `routing`, `drc`, `lvs` |
| Equivalence, final against synthesized netlist | proved | proved: 338 of 338 outputs, 7,244 of 7,244 registers (scan_en = 0) | signoff `equiv` |
| RTL against the layout's netlist | proved | 338 of 338 outputs, 7,233 of 7,233 registers, 1,420 of 1,420 macro inputs (scan_en = 0) | signoff `rtl` |
| Planted faults | each fails the bench | both fail it: the event stage without its reset (`resets`), revision 1's loop (`workload`) | signoff `faults` |
| Bench on the netlists | passes | synthesized and final, three random starts and all ones (24 of 24) | signoff `gatesim` |
| Static drop | 2.4% at the workload's power | 1.02% VDD, 1.08% VSS at 25.4 mW | signoff `power`, `ir` |
| Macro power | 9.6 mW | 9.79 mW by sign-off, within the check's 3% | signoff `power`, `make check-macro-power` |
| Throughput in the sustained workload | 1.0 word a cycle | 1.0 (12,000 words in 12,000 cycles) | bench run `workload`, `make check-bench-figures` |
| Decode latency, last word to first egress write | at most 12 cycles | at most 13 at the ports against 14 allowed there; RTL assertions hold | bench runs `latency`, `offsets`; `make check-assertions` |
| Short `rst_n` pulse | no block from before the reset counted | every counter 0 after eight pulses between two `clk` edges; fails with the event stage's reset taken out | bench run `resets`; signoff `faults` |
| Coverage | 90% lines and branches | 99.4% lines, 97.7% branches | signoff `coverage` |
| Mutants | 85% of 30, 70% of 20 in control | 28 of 30 and 1 proved equivalent, 20 of 20 | signoff `mutants` |
| Cells | about 48,000 placed | 44,511 routed, at width 2 (35,632 synthesized) | signoff `placement`, `size` |
| Outline, abstract | at most 28,800 um2 die | 28,219 um2, 137.16 x 205.74 um; LEF byte-identical to v1.2's and v1.3's | signoff `goals`; SHA-256 of the LEF |
| SLVT share | at most 25% of cells | 0.2% (95 of 44,511) | `make check-vt` |
| Utilization and aspect | 54% within 2 points on the global placement; 1:1.5 | 53.1% on the global placement (judged); 53.3% after the placement stage's repair and 56.6% routed (printed); aspect 1.500 | `make check-floorplan`, signoff `placement` |
| Scan | 16 chains within one flop, lockups at clock changes | 16 chains of 444 and 445 flops; every chain shifts through on the final netlist | `make check-scan`, `make check-floorplan` |
| Memory BIST from the TAP pins | all 12 macros pass within 50,000 core cycles | all pass in 7,123 core cycles on the final netlist; a stuck bit fails only its macro (`runs/final_netlist_bist.rst`) | `make check-bist`, `check-bist-stuck`, `check-pdl` |
| TAP from its pins | IEEE 1149.1 behaviour, IDCODE 0x27D3A001 | all 7 items pass on the final netlist (`runs/final_netlist_tap.rst`) | `make check-tap` |
| No control output unknown after reset | none | none on the final netlist | `make check-xprop` |

## What is closed and what is open

Figures in this section come from the release run of 145fb72 unless a
run is named.

Closed: the specification (`doc/`), the reference model and its vectors,
the full RTL at `DECODE_WIDTH` 2 with revision 2's holdover, the testbench
and the function checks of sign-off, the flow from synthesis through scan,
clock tree, hold repair, routing, the ECO and the threshold swap to filler,
GDS and extraction, the hand-off views with their read-back check, and the
project's own checks. v1.4 is signed off in `make signoff` and passes
`--release`, and a second build gave the same files. CI runs the function
checks beside the flow through placement.

Open:

- The design's behaviour after an `rst_n` pulse shorter than a `clk` cycle
  rests on the bench and on reading. The units' reset paths were read for a
  stage without reset between a unit that resets later and one that resets
  earlier. The bench drives `rst_n` between two `clk` edges (eight
  pulses), `presetn` between two `clk` edges and for 0.5 ns, and `rst_n`
  for 1.9 ns, both shorter than a `pclk` cycle. No formal proof covers the
  two-cycle reset.
- `ID` and IDCODE still read revision 2 (0x7D3A0002, 0x27D3A001), so
  software and test cannot tell v1.4 from v1.3, whose counters can count
  one block from before a short `rst_n` pulse.
- The release run is not one `make signoff` on a fresh clone from an empty
  folder. Its stages were built at 6d2dd14 and reused by content at
  145fb72, and its hand-off manifest names 52a1a08, the commit at which the
  views were written; no later commit changed an input of the flow or the
  hand-off (`runs/release_run_v1_4.rst`).
- DRT-1231: an incremental detailed route on a routed database read back
  into a new session stopped on a pin without access point at untouched
  nets (`runs/eco_stage.rst`, `runs/functional_eco.rst`). The cause is not
  found, so the flow's ECO stage routes the whole block again from its
  global routes. `signoff help closing` now suggests destroying those
  nets' wires too and routing again; that is not tried.
- Two builds at 8 threads side by side ran out of memory once in the
  ECO stage's last routing iteration (about 25 GB each); build A's stage
  was run again alone and gave the same files (`runs/release_run_v1_4.rst`).
- Repeatable builds are shown with one OpenROAD, Yosys and KLayout, at 8
  threads, on machines of one kind (`runs/repeatable_runs.rst`, and the two
  builds of this release). A build at another thread count builds another
  layout, and one with other tool versions was not tried.
- Two mutants survive, with no test: a BIST RAM enable stuck at 1 in idle
  cycles (`rtl/ydm_sram_256x34.sv:25`), which only adds reads that nothing
  uses, and a counter's saturation bit (`rtl/ydm_apb_regs.sv:509`), which
  needs 2^32 events. The bench may not reach inside the design, so neither
  a look at the macro pins nor a force is open to it. A second draw on
  v1.3's revision 2 (`--seed 7`) caught 25 of 30, under the bar of 26, and
  17 of 20, with survivors in the reset synchronizer, the ingress SRAM
  stage, the decoder's marker check, a counter, the egress march and
  `ready_next` that have no new test; it was not run again here.
- The bench knows when lock falls and returns only from what it drove and
  from STATUS reads, so the exact cycle is known to within the reads that
  follow. A loop that holds a few cycles early or late is caught only where
  a frame start falls in that window, and the tests keep frame starts out
  of it.
- The phase accumulator's saturation (`ydm_clock_recovery.sv`, more than
  32,767 blocks in one running frame) is not reached by any test.
- The test vectors `markers` and `collide` use marker groups at spacings
  other than Clause 82's, which the datapath formats support only with
  every `SKEW` 0; no vector has such groups with a skew.
- The threshold swap's mode checks undo a swap only for hold; they report
  setup in each mode and do not act on it, on the reasoning that a faster
  cell only shortens paths.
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
The function checks and the flow run as two lanes side by side
(`CI_JOBS`, 6 by default, jobs for sign-off's runs and 8 threads for
OpenROAD). A fresh clone of 87555a4, run with an empty `HOME` on an
otherwise idle machine, passed 14 of 14 steps in 9 min 50 s.

The whole flow and sign-off run with

    make signoff SIGNOFF_ARGS=--record

at the release's thread count, 8, which the Makefile pins (`THREADS ?= 8`).
Each stage's result is a function of its committed inputs and that count,
so this rebuilds the released layout byte for byte
(`runs/repeatable_runs.rst`); another `THREADS` builds another layout.
It builds every stage from synthesis to GDS (`synth floorplan
global_place place cts hold route eco vt_swap final`), writes the hand-off
views (`make handoff`: GDS, LEF, Liberty for SS, TT and FF, SDC for each
mode, netlist, SPEF, scan chains, ICL and PDL), reads them back (`make
check-handoff`), runs the own checks on the final netlist, writes the
final-netlist BIST and TAP records, runs `signoff run
signoff/yotei_dmap.toml`, and then the own checks on the run's figures.
`python3 scripts/clock_insertion.py build/yotei_dmap/handoff` prints the
clock insertion delays of the three timing models. In the release run the
flow took 159 minutes at 8 threads beside a second build, and sign-off 15
minutes (`runs/release_run_v1_4.rst`).
`python3 scripts/compare_builds.py A B` compares two build folders stage by
stage. Each stage reruns only when the contents of its inputs change.
`build/` holds every result and is rebuilt from the committed files. `make
check-rtl-equiv` and its bad case, which take about an hour each, run apart
from it.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `sim/` | Behavioural models of the two SRAM macros |
| `tb/` | Top-level testbench |
| `model/` | Python reference model, the vector generator and the loop's ripple run |
| `tests/cases/` | Test inputs written by the project: generated vectors (generator in `model/`) and the bad inputs of the own checks |
| `tests/faults/` | Faults that sign-off plants, each of which must fail the bench |
| `tests/netlist/` | Testbenches of the own netlist checks |
| `test/` | Test-access descriptions for integration: ICL of the TAP and network, PDL of the BIST program |
| `doc/` | Specification, interface, test access, integration notes, design review |
| `flow/` | Synthesis, floorplan, grid, placement, scan, clock tree, hold, routing, ECO, final and hand-off scripts, constraints by mode |
| `scripts/` | Own checks, their bad-input fixtures, the layout picture and insertion-delay readers, and the CI script |
| `eco/revision2/` | Revision 2 as a functional ECO on v1.2 (v1.3): patch, ECO scripts and sign-off configuration, not part of the build |
| `signoff/` | Sign-off configuration, the specification's limits and the pending list |
| `runs/` | Run table and run records |
