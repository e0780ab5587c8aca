# Yotei-DMAP

Yotei-DMAP is the receive-side demapper of one OTU3 line port: it takes the
transcoded 40GBASE-R client from 128-bit OPU3 payload words, rebuilds the four
66b PCS lanes with fresh alignment markers and BIP, restores a programmed
lane-to-lane skew, and steers the client clock synthesizer through a 32-bit
frequency word. It is one hardened block, `yotei_dmap`, on the ASAP7 kit,
with twelve SRAMs and a core clock of 941 ps at the slow corner.

![Routed design, revision 2](runs/route_revision2.png)

The picture is revision 2's final database from the recorded run of
37e8204 (`runs/functional_eco.rst`, section The recorded clean run), drawn
by `scripts/layout_picture.py`: the ingress column of four 64x256 macros
with the west strip beside their pins, the middle with the decoder and
lane distributor, and the four egress lane pairs on the east with their
channels. Cells are shaded by density, pins are red. The base's picture is
`runs/route.png`.

**Status.** Revision 2 is the current design and is signed off: the
clock-recovery loop holds on a loss of block lock and resumes only at a
frame start after every lane delivers again (`doc/spec.rst`, Holdover),
and `ID` and IDCODE carry revision 2. It is made as a functional ECO on the
routed layout of release v1.2, which stays its base: `rtl/`, `tb/`,
`model/`, `test/` and the flow are revision 1's and rebuild v1.2 byte for
byte, and revision 2's source changes are `eco/revision2.patch`, which make
applies to a copy under `build/revision2/src`. The ECO (`make
revision2-eco`) patches the base's last routed database before fill, mends
hold, routes the whole block again from its global routes, and writes
revision 2's final database and views. `make signoff THREADS=8
SIGNOFF_ARGS=--record` on a clean checkout of 37e8204 ended SIGNOFF PASS
for the base (as v1.2) and for revision 2 (30 groups, `frozen` with 98
cells added, 0 removed, resized or moved, 22,484 nets rerouted), and
`signoff run signoff/yotei_dmap_revision2.toml --release` passed on that
build. A second build of 37e8204 gave the same revision 2 files (65 of 66;
the manifest names its checkout). The figures below are from that run; its
record is `runs/functional_eco.rst`. Revision 2 is tagged v1.3.

## What changed since v1.2 (revision 2)

- Holdover. From the cycle in which block lock falls or BIST starts the
  loop keeps `phase`, `filter` and `freq_word` and drops the steps of a
  frame in flight. It resumes at the first frame start in lock after every
  lane has delivered a block, and the first error it uses is that frame's.
  Revision 1 held only for BIST, so a loss of lock drove the word about
  6.2e7 off centre. `ID` reads 0x7D3A0002 and IDCODE 0x27D3A001.
- The ECO stage is a script on the base's routed database that finds its
  objects by name: 67 cells of the edit (5 scan registers on an ungated
  `clk` leaf, one in each of chains 9 to 13, 45 gates and 17 buffers that
  take new pins far from their drivers) and 31 hold buffers, every base
  cell fixed. Sign-off's `equiv` and `rtl` prove it against the
  resynthesized copy and its RTL.
- Routing. A routed database read back into a new session holds hundreds
  of markers by the router's own checker (664 on the route stage's own
  database, whose router ended at 0), false ones at the checker's tile
  edges. A route of only the changed nets with every other net held as
  fixed metal routes clean to the router but leaves spacing faults against
  the held wires that sign-off finds, and the repairs tried on the
  read-back database stopped on DRT-1231 at an untouched scan enable. The
  stage therefore routes the whole block again from its global routes, as
  the base's own ECO stage does, and fails on any stop of the router, a
  violation left or a net without wires.
- Hold. The stage mends hold to 8 ps in `shift` and `tap` on the base's
  parasitics before its whole-block route; after each route it extracts
  and mends only under the +6 ps goal, then routes again. In the recorded
  run the first route left one new scan link at +4.1 ps (the placement
  estimate of its new clock leaf read the clock 4.7 ps early), so a second
  route followed; hold ended at +7.2 ps in every mode.
- Revision 2 has its own sign-off configuration
  (`signoff/yotei_dmap_revision2.toml`) with the same locked limits,
  `[frozen]` on ports, pins, pin order, outline, placement and clock tree
  (the five new registers excepted), goals on cells added, nets rerouted and
  the hold margin, and a fault that plants revision 1's hold and must fail
  the bench. The settings both configurations share are in
  `signoff/yotei_dmap.common.toml`.
- The bench of revision 2 adds `holdover`, `relock` and `bist_holdover`
  (loss of lock at real frame spacing, frames two cycles apart around the
  relock, the first frames after BIST with `SKEW` 192 on one lane, lock lost
  and regained within a frame, `LOOP_ENABLE` toggled in holdover). CI runs
  the function checks of both revisions.

## What changed from v1.1 to v1.2

- The flow repeats. `optimize_mirroring`, whose answer followed heap
  addresses, is gone from the placement, clock tree and hold stages: every
  later legalization put the cells back into their rows' orientation, so
  its 0.8 to 1.1% of HPWL never reached the layout. The Makefile pins
  `THREADS ?= 8`, the release's count, and the GDS is written without its
  write times. Two clean builds of 6b9aa5a, in checkouts of 25 and 87
  characters, one started from bash and one from `/bin/sh` with only
  `PATH` and `HOME` set, gave 92 of 92 result files identical, every
  stage's database and the GDS among them (the SPEF compared without its
  date line) (`scripts/compare_builds.py`,
  `runs/repeatable_runs.rst`).
- The block carries its own hold margin: a sign-off goal of at least +6 ps
  beyond the uncertainty in every mode and corner, derived in the
  specification (Sizes and margins). The ECO and threshold-swap stages
  now time the typical corner too, and the ECO mends hold to 8 ps
  (`runs/hold_margin.rst`). Hold went from +1.0 to +6.0 ps at its worst;
  setup at SS is +14.9 ps.
- `make check-floorplan` judges utilization where the floorplan's target is
  defined, on the global placement, within 2 points of 54% (was 6), prints
  the placed and routed figures beside it, and is seen to fail on an
  outline 8% shorter (`make check-floorplan-bad`).

## What changed from v1.0 to v1.1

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
  clock tree stage still did not repeat exactly; v1.2 took the step out.
- The route stage's setup repair keeps every buffer, and the threshold
  swap times `func`, `shift`, `capture` and `mbist` after its swaps and
  undoes any that break hold there, in its own scripts.
- The bench sweeps BIST runs stopped by `trst_n` for the ingress controller
  too, every stop from 0 to 919 cycles after the update.
- The hand-off manifest and the final-netlist records are written before
  sign-off's `--record`, so they name a clean checkout.

## Targets of revision 2

Figures are from revision 2's sign-off in `make signoff THREADS=8
SIGNOFF_ARGS=--record` on a clean checkout of 37e8204 (build A of
`runs/functional_eco.rst`, section The recorded clean run;
`runs/signoff.csv`, rows `yotei_dmap_revision2`), and from the own checks
that the same run made on revision 2's final netlist.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Setup, core clock 941 ps at SS, 5% OCV, 28 ps | met in func, capture, mbist, tap | +15.5 ps in all four at SS; +141.8 ps at TT, +177.3 ps at FF | signoff `slack` |
| Hold, 8 ps, at SS, TT and FF | met in every mode, with a margin of at least +6 ps beyond the 8 ps (goal on `hold_slack_ns`) | +7.2 ps (7.247) at its worst, at FF in every mode; +19.9 ps at SS and +13.0 ps at TT in the four at-speed modes, +8.5 ps at TT in `shift` | signoff `slack`, `goals` |
| Shift at 10 ns | met | setup +1,827.3 ps at SS | signoff `slack` |
| Port registers near the mean arrival | within 47.05 ps | 34.9 ps at SS (`in_data[62]_reg`), met in every mode and corner | signoff `clocks` |
| Clock slew at TT | at most 60 ps | 28.1 ps | signoff `clocks` |
| Slew, capacitance, port buffers | Liberty's limits, a buffer at each port | met | signoff `electrical` |
| Routing, DRC, LVS | clean | 0 router violations, 0 DRC markers outside the stock rules, LVS clean | signoff `routing`, `drc`, `lvs` |
| Frozen layout | ports, pins, pin order, outline, placement and clock tree of v1.2 kept; the five new registers excepted | kept; 98 cells added, 0 removed, 0 resized, 0 moved; 22,484 nets rerouted | signoff `frozen` |
| ECO budget | `cells_added` at most 300, `nets_rerouted` at most 45,000 (whole-block route, design review E2) | 98, 22,484 | signoff `goals` |
| Equivalence, final against the resynthesized revision 2 copy | proved | proved (scan_en = 0) | signoff `equiv` |
| RTL against the layout's netlist | proved | 338 of 338 outputs, 7,233 of 7,233 registers, 1,420 of 1,420 macro inputs (scan_en = 0) | signoff `rtl` |
| Revision 1's hold planted | fails the bench | fails it | signoff `faults` |
| Bench on the netlists | passes | 24 of 24 | signoff `gatesim` |
| Static drop | 2.4% at the workload's power | 1.65% at 25.4 mW | signoff `power`, `ir` |
| Macro power | 9.6 mW | 9.79 mW by sign-off (the own comparison, `make check-macro-power`, ran on the base's run only) | signoff `power` |
| Throughput in the sustained workload | 1.0 word a cycle | 1.0 (12,000 words in 12,000 cycles) | bench run `workload` |
| Coverage | 90% lines and branches | 99.3% lines, 97.6% branches | signoff `coverage` |
| Mutants | 85% of 30, 70% of 20 in control | 28 of 30, 20 of 20 | signoff `mutants` |
| Cells | about 48,000 placed | 43,820 routed | signoff `placement` |
| Outline, abstract | v1.2's | 137.16 x 205.74 um; LEF byte-identical to v1.2's | signoff `frozen`; `cmp` of the two LEFs |
| SLVT share | at most 25% of cells | 0.2% (102 of 43,820) | `make revision2-check-vt` |
| Scan | 16 chains within one flop, lockups at clock changes | 16 chains of 444 and 445 flops; every chain shifts through on the final netlist | `make revision2-check-scan` |
| Memory BIST from the TAP pins | all 12 macros pass within 50,000 core cycles | all pass in 7,123 core cycles on the final netlist; a stuck bit fails only its macro (`runs/final_netlist_bist_revision2.rst`) | `make revision2-check-bist`, `revision2-check-bist-stuck`, `revision2-check-pdl` |
| TAP from its pins | IEEE 1149.1 behaviour, IDCODE 0x27D3A001 | all 7 items pass on the final netlist (`runs/final_netlist_tap_revision2.rst`) | `make revision2-check-tap` |
| No control output unknown after reset | none | none on the final netlist | `make revision2-check-xprop` |

## Targets of v1.2 (the base)

Figures are from the sign-off in the release run, `make signoff THREADS=8
SIGNOFF_ARGS=--record` of 6b9aa5a (`runs/release_run.rst`,
`runs/signoff.csv`), unless the run column names another. The clean run of
37e8204 rebuilt the same base files (91 of 92, all but the hand-off
manifest) and its base sign-off passed with the same figures.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Setup, core clock 941 ps at SS, 5% OCV, 28 ps | met in func, capture, mbist, tap | +14.9 ps in all four at SS; +142.8 ps at TT, +177.6 ps at FF | signoff `slack` |
| Hold, 8 ps, at SS, TT and FF | met in every mode, with a margin of at least +6 ps beyond the 8 ps (goal on `hold_slack_ns`) | met with the margin: +6.0 ps (6.013) at its worst, at FF in every mode; +19.9 ps at SS, +11.1 ps at TT in the four at-speed modes, +9.7 ps at TT in `shift` | signoff `slack`, `goals` |
| Shift at 10 ns | met | setup +1,827.1 ps at SS; hold as above | signoff `slack` |
| Port registers near the mean arrival | within 47.05 ps | 34.5 ps at SS (`in_data[62]_reg`, before the mean), met in every mode and corner | signoff `clocks` |
| Clock slew at TT | at most 60 ps | 27.9 ps, met | signoff `clocks` |
| Slew, capacitance, port buffers | Liberty's limits, a buffer at each port | met | signoff `electrical` |
| Routing, DRC, LVS | clean | 0 router violations, 0 DRC markers outside the stock rules, LVS clean | signoff `routing`, `drc`, `lvs` |
| Equivalence, final against synthesized netlist | proved | proved (scan_en = 0) | signoff `equiv` |
| RTL against the synthesized netlist | proved | proved: 338 of 338 outputs, 7,228 of 7,228 registers, 1,420 of 1,420 macro inputs (scan_en = 0); the own stand-in proved 12,981 of 12,981 points on a synthesized netlist byte-identical to this run's (run of v1.1) | signoff `rtl`; `make check-rtl-equiv` |
| Bench on the netlists | passes | synthesized and final, three random starts and all ones | signoff `gatesim` |
| Static drop | 2.4% at the workload's power | 1.65% VDD, 1.12% VSS at 25.4 mW | signoff `power`, `ir` |
| Macro power | 9.6 mW | 9.79 mW by sign-off, within the check's 3% | signoff `power`, `make check-macro-power` |
| Throughput in the sustained workload | 1.0 word a cycle | 1.0 (12,000 words in 12,000 cycles) | bench run `workload` |
| Decode latency, last word to first egress write | at most 12 cycles | at most 13 at the ports against 14 allowed there; RTL assertions hold | bench runs `latency`, `offsets`; `make check-assertions` |
| Phase accumulator | one cycle | one cycle (assertion and loop checker) | bench run `gapped`; `make check-assertions` |
| Coverage | 90% lines and branches | 99.1% lines, 97.1% branches | signoff `coverage` |
| Mutants | 85% of 30, 70% of 20 in control | 28 of 30 and 1 proved equivalent, 20 of 20 | signoff `mutants` |
| Cells | about 48,000 placed | 43,722 routed, at width 2 | signoff `placement` |
| Outline | at most 28,800 um2 die | 28,219 um2, 137.16 x 205.74 um | signoff `goals` |
| SLVT share | at most 25% of cells | 0.2% (102 of 43,722) | `make check-vt` |
| Utilization and aspect | 54% within 2 points on the global placement, where the floorplan sizes the core; 1:1.5 | 53.1% on the global placement (judged); 53.3% after the placement stage's repair and 56.4% routed (printed); aspect 1.500 | `make check-floorplan`, signoff `placement` |
| Scan | 16 chains within one flop, lockups at clock changes | 16 chains of 444 and 445 flops; every chain shifts through on the final netlist | `make check-scan`, `make check-floorplan` |
| Memory BIST from the TAP pins | all 12 macros pass within 50,000 core cycles | all pass in 7,123 core cycles on the final netlist; a stuck bit fails only its macro (`runs/final_netlist_bist.rst`) | `make check-bist`, `make check-bist-stuck`, `make check-pdl` |
| TAP from its pins | IEEE 1149.1 behaviour, network reaches both controllers | all 7 items pass on the final netlist, IDCODE 0x17D3A001 (`runs/final_netlist_tap.rst`) | `make check-tap` |
| No control output unknown after reset | none | none on the final netlist | `make check-xprop` |

## What is closed and what is open

Figures in this section come from the recorded run of 37e8204 unless a run
is named.

Closed: the specification (`doc/`), the reference model and its vectors,
the full RTL at `DECODE_WIDTH` 2, the testbench and the function checks of
sign-off, the flow from synthesis through scan, clock tree, hold repair,
routing, the ECO and the threshold swap to filler, GDS and extraction, the
hand-off views with their read-back check, and the project's own checks.
Revision 1, release v1.2, is signed off and rebuilds byte for byte; its
release record (`runs/release_run.rst`) stands. Revision 2 (the
specification's holdover, the patch, its bench with the three new runs and
the fault, the ECO stage and its sign-off configuration) is signed off in
a clean `make signoff` and passes `--release`; a second build gave the
same files. CI runs the function checks of both revisions, as two lanes
beside the flow through placement.

Open:

- Revision 2's hand-off manifest and its two final-netlist records from the
  recorded run name "37e8204-dirty" and "37e8204 with uncommitted
  changes": the base's records of the same run had changed `runs/` before
  revision 2's views and records were written. Build B's manifest names
  37e8204, and every other file is equal. Since the commit after that run,
  `make signoff` writes both revisions' views before any record, and the
  records do not count the run's own record files as changes; that order
  has not yet run in a whole build.
- The ECO still routes the whole block twice. Before its first route the
  stage times the new registers' clock leaf on a placement estimate that
  carries half the routed load and no wire delay to the new sink, so the
  scan link into `u_clock_recovery.holdover_reg` read at least 8 ps there
  and +4.1 ps after the route, under the goal, and a second whole-block
  route (about 100 minutes at 8 threads) followed (`runs/functional_eco.rst`,
  section The placement estimate of the new clock leaf). Mending those
  links to a larger margin before the route, or timing their leaves with
  the base's extraction, is not yet tried. The stage took 13,488 s.
- Routing of the ECO (history; `runs/functional_eco.rst`, sections from After the
  clean run on). A route of only the changed nets against held wires ends
  at 0 router violations but leaves corner and end-of-line spacing faults
  that the router's checker and sign-off find (73 new markers on 112 nets
  after the edit, at 0733fa0). Three repairs on the read-back database did
  not end: the marker nets routed again against the held ones (916
  violations after the first iteration, 951 when stopped), the same nets
  left free with their wires, and no net held at all; the last two both
  stopped on DRT-1231 at `u_decoder.payload_lower[327]_reg/SE`, an
  untouched scan enable far from the patch, with the stored pin access
  cleared. So that stop is not the stale pin access, and its cause is
  still not found. The stage routes the whole block again, and the
  `nets_rerouted` goal is 45,000 with that reason (the review's finding
  E2); the recorded run rerouted 22,484.
- A clean build of the base alone takes about 5 h and `make signoff` with
  both revisions on a built base about 5 h more, so a whole clean run spans
  more than one working session; the recorded run reused a base built in
  the same checkout at 98163c2 from the same inputs.
- Repeatable builds are shown with one OpenROAD, Yosys and KLayout, at 8
  threads: pairs of clean builds on one machine, and one clean rebuild of
  the base on a newly booted machine of the same kind, whose result files
  equal the release's in 85 of 86 (all but the hand-off manifest, which
  names the checkout's commit). A build at another thread count builds
  another layout, and one with other tool versions was not tried
  (`runs/repeatable_runs.rst`).
- Two mutants survive in the base draw, with no test: a BIST RAM enable
  stuck at 1 in idle cycles (`rtl/ydm_sram_256x34.sv:25`), which only adds
  reads that nothing uses, and a counter's saturation bit
  (`rtl/ydm_apb_regs.sv:502`), which needs 2^32 events. The bench may not
  reach inside the design, so neither a look at the macro pins nor a force
  is open to it. Revision 2's draw has the same two survivors. A second
  draw of revision 2 (`--seed 7`) caught 25 of 30, under the bar of 26,
  and 17 of 20, with survivors in revision 1 logic (reset synchronizer,
  ingress SRAM stage, decoder marker check, a counter, the egress march and
  `ready_next`) that have no new test.
- The revision 2 bench knows when lock falls and returns only from what it
  drove and from STATUS reads, so the exact cycle is known to within the
  reads that follow. A loop that holds a few cycles early or late is caught
  only where a frame start falls in that window, and the tests keep frame
  starts out of it. The standard mutant draw hits two mutants in the clock
  recovery and none in the holdover logic.
- The phase accumulator's saturation (`ydm_clock_recovery.sv`, more than
  32,767 blocks in one running frame) is not reached by any test.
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
OpenROAD); a fresh clone of 567f968, run with an empty `HOME` on an
otherwise idle machine, passed 18 of 18 steps in 14 min 55 s (8e9cd11
beside two 8-thread builds: 18 min 41 s).

The whole flow and sign-off run with

    make signoff SIGNOFF_ARGS=--record

at the release's thread count, 8, which the Makefile pins (`THREADS ?= 8`).
Each stage's result is a function of its committed inputs and that count,
so this rebuilds the released layout byte for byte
(`runs/repeatable_runs.rst`); another `THREADS` builds another layout.

which builds every stage from synthesis to GDS (`synth floorplan
global_place place cts hold route eco vt_swap final`), writes the hand-off
views (`make handoff`: GDS, LEF, Liberty for SS, TT and FF, SDC for each
mode, netlist, SPEF, scan chains, ICL and PDL), reads them back (`make
check-handoff`), runs the own checks on the final netlist, writes the
final-netlist BIST and TAP records, runs `signoff run
signoff/yotei_dmap.toml`, and then the own checks on the run's figures.
`python3 scripts/clock_insertion.py build/yotei_dmap/handoff` prints the
clock insertion delays of the three timing models. The release run
(`runs/release_run.rst`) took 131 minutes on 8 threads: 61 through
routing, 43 in the ECO, which routes the block again when it changes
anything, 12 for the threshold swap, final stage and views, and 12 in
sign-off. `python3 scripts/compare_builds.py A B` compares two build
folders stage by stage. Each stage reruns only
when the contents of its inputs change. `build/` holds every result and is
rebuilt from the committed files. `make check-rtl-equiv` and its bad case,
which take about an hour each, run apart from it.

Revision 2 builds on top of that: `make revision2-signoff` (whose views
`make signoff` builds right after the base's, and whose checks and
sign-off it runs after the base's sign-off) applies `eco/revision2.patch`
to a copy of the sources (`make revision2-source`), synthesizes the copy
(`make revision2-synth`, the netlist that `equiv` compares with), runs the
ECO on the base's `vt_swap` database (`make revision2-eco`), then
`revision2-final` and `revision2-handoff` into
`build/revision2/yotei_dmap`, the own checks on revision 2's final netlist
against its own benches, ICL and PDL (`make revision2-checks`), its records
(`make revision2-record-results`) and `signoff run
signoff/yotei_dmap_revision2.toml`.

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
| `eco/` | Revision 2: the patch of its sources and its design description |
| `signoff/` | Sign-off configurations of both revisions, the specification's limits and the pending list |
| `runs/` | Run table and run records |
