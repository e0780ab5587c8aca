# Yotei-DMAP implementation flow

DESIGN       := yotei_dmap
DESIGN_JSON  ?= design.json
DECODE_WIDTH ?= 2
# The release's pinned thread count. Each stage's result is a function of its
# committed inputs and this count; another count builds another layout
# (runs/repeatable_runs.rst).
THREADS      ?= 8
BUILD_DIR    ?= build/$(DESIGN)
FLOW_HOME    ?= /opt/orfs/flow
PYTHON       ?= python3

export BUILD_DIR THREADS DECODE_WIDTH FLOW_HOME

RTL_FILES := $(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('$(DESIGN_JSON)'))['files']))")
export RTL_FILES

STAGE     := $(PYTHON) flow/stage.py
# OpenROAD in a fixed environment, so that a stage repeats exactly
OPENROAD  := $(PYTHON) flow/openroad_env.py -no_init -no_splash -exit -threads $(THREADS)
SETUP     := flow/yotei_dmap/setup.tcl
LIB_DIR   := $(BUILD_DIR)/lib
LIBS_DONE := $(LIB_DIR)/fakeram7_256x34.lib
SYNTH_V   := $(BUILD_DIR)/synth/$(DESIGN).v
SDC_FILES := $(wildcard flow/yotei_dmap/constraints/*.sdc) /opt/signoff/sdc.tcl
FLOOR_ODB := $(BUILD_DIR)/floorplan/$(DESIGN).odb
GLOBAL_ODB := $(BUILD_DIR)/global_place/$(DESIGN).odb
PLACE_ODB := $(BUILD_DIR)/place/$(DESIGN).odb
SCAN_TCL  := flow/yotei_dmap/scan.tcl
CTS_ODB   := $(BUILD_DIR)/cts/$(DESIGN).odb
HOLD_ODB  := $(BUILD_DIR)/hold/$(DESIGN).odb
ROUTE_ODB := $(BUILD_DIR)/route/$(DESIGN).odb
ECO_ODB   := $(BUILD_DIR)/eco/$(DESIGN).odb
VT_ODB    := $(BUILD_DIR)/vt_swap/$(DESIGN).odb
FINAL_ODB := $(BUILD_DIR)/final/$(DESIGN).odb

.PHONY: libs synth floorplan global_place place cts hold route eco vt_swap final handoff signoff report-modes drop early check-floorplan check-floorplan-bad test-flow-checks check-bumps ci-flow ci clean

libs:
	$(STAGE) $(LIB_DIR) --inputs flow/libs.py --env FLOW_HOME --outputs $(LIBS_DONE) $(LIB_DIR)/asap7sc7p5t_SEQ_SLVT_FF.lib \
	  $(LIB_DIR)/fakeram7_256x34_FF.lib $(LIB_DIR)/asap7sc7p5t_SEQ_SLVT_TT.lib $(LIB_DIR)/fakeram7_256x34_TT.lib -- \
	  $(PYTHON) flow/libs.py $(FLOW_HOME)/platforms/asap7 $(LIB_DIR)

synth: libs
	$(STAGE) $(BUILD_DIR)/synth --inputs $(RTL_FILES) flow/synth.tcl flow/flops.v $(SETUP) $(LIBS_DONE) \
	  --env DECODE_WIDTH RTL_FILES --outputs $(SYNTH_V) -- \
	  yosys -q -l $(BUILD_DIR)/synth/yosys.log -c flow/synth.tcl

FLOOR_INPUTS := flow/floorplan.tcl flow/lib.tcl flow/checks.tcl flow/openroad_env.py $(SETUP) flow/yotei_dmap/scan.tcl \
  flow/yotei_dmap/floorplan.tcl flow/yotei_dmap/pdn.tcl flow/yotei_dmap/bumps.tcl $(SDC_FILES)

floorplan: synth
	$(STAGE) $(BUILD_DIR)/floorplan --inputs $(SYNTH_V) $(BUILD_DIR)/synth/$(DESIGN).instances $(FLOOR_INPUTS) --outputs $(FLOOR_ODB) -- \
	  $(OPENROAD) flow/floorplan.tcl

OR_INPUTS := flow/lib.tcl flow/checks.tcl flow/openroad_env.py $(SETUP) $(SDC_FILES)

global_place: floorplan
	$(STAGE) $(BUILD_DIR)/global_place --inputs $(FLOOR_ODB) flow/global_place.tcl $(SCAN_TCL) $(OR_INPUTS) \
	  --outputs $(GLOBAL_ODB) $(BUILD_DIR)/global_place/$(DESIGN).scan_chains -- $(OPENROAD) flow/global_place.tcl

place: global_place
	$(STAGE) $(BUILD_DIR)/place --inputs $(GLOBAL_ODB) flow/place.tcl $(SCAN_TCL) $(OR_INPUTS) \
	  --outputs $(PLACE_ODB) $(BUILD_DIR)/place/$(DESIGN).scan_chains -- $(OPENROAD) flow/place.tcl

CLOSING_INPUTS := flow/closing.tcl flow/yotei_dmap/closing.tcl $(SCAN_TCL) $(OR_INPUTS)

cts: place
	$(STAGE) $(BUILD_DIR)/cts --inputs $(PLACE_ODB) flow/cts.tcl $(CLOSING_INPUTS) \
	  --outputs $(CTS_ODB) $(BUILD_DIR)/cts/$(DESIGN).scan_chains -- $(OPENROAD) flow/cts.tcl

# Hold in shift, then capture, each in a session of its own, because a
# session holds the constraints of one mode
hold: cts
	$(STAGE) $(BUILD_DIR)/hold --inputs $(CTS_ODB) flow/hold.tcl $(CLOSING_INPUTS) \
	  --outputs $(HOLD_ODB) $(BUILD_DIR)/hold/$(DESIGN).scan_chains -- sh -c \
	  'rm -f $(BUILD_DIR)/hold/corners.rpt && MODE=shift HOLD_SOURCE=cts $(OPENROAD) flow/hold.tcl && MODE=capture HOLD_SOURCE=hold $(OPENROAD) flow/hold.tcl'

route: hold
	$(STAGE) $(BUILD_DIR)/route --inputs $(HOLD_ODB) flow/route.tcl $(CLOSING_INPUTS) \
	  --outputs $(ROUTE_ODB) $(BUILD_DIR)/route/$(DESIGN).scan_chains -- $(OPENROAD) flow/route.tcl

# ECO on the routed database, one session a mode in this order: shift mends
# the hold of the crossings that the tester clocks in phase, then tap mends
# setup, slew and hold on the functional and scan paths and routes what both
# sessions changed. When the router stops on a pin without access (the last
# session exits with status 3), the stage passes the route stage's database
# on unchanged, says so in its report, and the misses stay for sign-off to
# show.
ECO_MODES := shift tap

eco: route
	$(STAGE) $(BUILD_DIR)/eco --inputs $(ROUTE_ODB) flow/eco.tcl flow/extract.tcl flow/yotei_dmap/eco.tcl $(CLOSING_INPUTS) \
	  --outputs $(ECO_ODB) $(BUILD_DIR)/eco/$(DESIGN).scan_chains -- sh -c \
	  'rm -f $(BUILD_DIR)/eco/corners.rpt && source=route && last=$(lastword $(ECO_MODES)) && \
	   for mode in $(ECO_MODES); do \
	     EXTRACT_SOURCE=$$source EXTRACT_SPEF=$(BUILD_DIR)/eco/$$mode.spef $(OPENROAD) flow/extract.tcl || exit 1; \
	     MODE=$$mode ECO_SOURCE=$$source ECO_SPEF=$(BUILD_DIR)/eco/$$mode.spef ECO_ROUTE=$$([ $$mode = $$last ] && echo 1 || echo 0) \
	       $(OPENROAD) flow/eco.tcl; status=$$?; \
	     if [ $$status = 3 ] && [ $$mode = $$last ]; then \
	       cp $(ROUTE_ODB) $(ECO_ODB) && cp $(BUILD_DIR)/route/$(DESIGN).scan_chains $(BUILD_DIR)/eco/ && \
	       echo "eco: NOT APPLIED, the route stage database is passed on" | tee -a $(BUILD_DIR)/eco/corners.rpt && exit 0; \
	     elif [ $$status != 0 ]; then exit 1; fi; \
	     source=eco; done'

# Threshold swap of the logic on the last setup misses, which keeps every
# wire, on parasitics extracted in a session of its own
# The swaps are then timed in the other modes, one session each, and those
# that break hold in one of them are undone.
VT_CHECK_MODES := func shift capture mbist

vt_swap: eco
	$(STAGE) $(BUILD_DIR)/vt_swap --inputs $(ECO_ODB) flow/vt_swap.tcl flow/vt_check.tcl flow/vt_undo.tcl \
	  flow/yotei_dmap/vt_swap.tcl flow/extract.tcl $(CLOSING_INPUTS) \
	  --outputs $(VT_ODB) $(BUILD_DIR)/vt_swap/$(DESIGN).scan_chains -- sh -c \
	  'rm -f $(BUILD_DIR)/vt_swap/undo_*.txt $(BUILD_DIR)/vt_swap/vt_check.rpt && \
	   EXTRACT_SOURCE=eco EXTRACT_SPEF=$(BUILD_DIR)/vt_swap/eco.spef $(OPENROAD) flow/extract.tcl && \
	   VT_SPEF=$(BUILD_DIR)/vt_swap/eco.spef $(OPENROAD) flow/vt_swap.tcl && \
	   for mode in $(VT_CHECK_MODES); do \
	     MODE=$$mode VT_SPEF=$(BUILD_DIR)/vt_swap/eco.spef $(OPENROAD) flow/vt_check.tcl || exit 1; done && \
	   VT_SPEF=$(BUILD_DIR)/vt_swap/eco.spef $(OPENROAD) flow/vt_undo.tcl'

final: vt_swap
	$(STAGE) $(BUILD_DIR)/final --inputs $(VT_ODB) flow/final.tcl flow/stream.py $(CLOSING_INPUTS) \
	  --outputs $(FINAL_ODB) $(BUILD_DIR)/final/$(DESIGN).gds $(BUILD_DIR)/final/$(DESIGN).v \
	  $(BUILD_DIR)/final/$(DESIGN).scan_chains -- $(OPENROAD) flow/final.tcl

# Views for chip integration, with copies of the final stage's files
HANDOFF_DIR := $(BUILD_DIR)/handoff
HANDOFF_FROM := $(addprefix $(BUILD_DIR)/final/$(DESIGN).,odb spef gds v scan_chains)
HANDOFF_VIEWS := $(addprefix $(HANDOFF_DIR)/$(DESIGN),.lef _SS.lib _TT.lib _FF.lib _func.sdc _shift.sdc _capture.sdc \
  _mbist.sdc _tap.sdc .gds .v .spef .scan_chains) $(HANDOFF_DIR)/yotei_dmap.icl $(HANDOFF_DIR)/mbist.pdl \
  $(HANDOFF_DIR)/MANIFEST

handoff: final
	$(STAGE) $(HANDOFF_DIR) --inputs $(HANDOFF_FROM) flow/handoff.tcl test/yotei_dmap.icl test/mbist.pdl $(CLOSING_INPUTS) \
	  --outputs $(HANDOFF_VIEWS) -- env HANDOFF_SOURCE=$(BUILD_DIR)/final HANDOFF_DIR=$(HANDOFF_DIR) \
	  $(OPENROAD) flow/handoff.tcl

# The hand-off views and the own checks on the final netlist, then
# sign-off, then the own checks on the figures of that run. Every step runs,
# and the target fails if any of them does. SIGNOFF_ARGS=--record writes the
# run's figures to runs/signoff.csv. The hand-off manifest is written before
# any record of the run, so that it names the checkout as it was.
SIGNOFF_ARGS ?=
signoff: final
	status=0; \
	$(MAKE) handoff || status=1; \
	$(MAKE) check-handoff || status=1; \
	$(MAKE) checks NETLIST=$(BUILD_DIR)/final/$(DESIGN).v || status=1; \
	$(MAKE) check-scan NETLIST=$(BUILD_DIR)/final/$(DESIGN).v \
	  SCAN_CHAINS=$(BUILD_DIR)/final/$(DESIGN).scan_chains || status=1; \
	$(MAKE) check-pdl NETLIST=$(BUILD_DIR)/final/$(DESIGN).v || status=1; \
	$(MAKE) check-floorplan || status=1; \
	$(MAKE) record-results NETLIST=$(BUILD_DIR)/final/$(DESIGN).v \
	  RECORD_RUN="make signoff on $$(git rev-parse --short HEAD)" || status=1; \
	signoff run signoff/$(DESIGN).toml -j 8 $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) check-bench-figures check-macro-power || status=1; \
	exit $$status

# Project checks on the placed database
# (utilization on the globally placed one, and the routed figure printed
# beside it once the final stage has run)
check-floorplan: place
	DATABASE=$(PLACE_ODB) UTILIZATION_DATABASE=$(GLOBAL_ODB) ROUTED_DATABASE=$(FINAL_ODB) SETTINGS=$(SETUP) \
	  $(OPENROAD) scripts/check_floorplan.tcl

# The same check must reject settings that plan the lo macros unmirrored,
# an outline whose utilization misses the target, and chains that end or
# meet a lockup latch on a synchronizer's first stage
check-floorplan-bad: place
	! DATABASE=$(PLACE_ODB) UTILIZATION_DATABASE=$(GLOBAL_ODB) SETTINGS=scripts/fixtures/bad_orientation.tcl \
	  $(OPENROAD) scripts/check_floorplan.tcl > $(BUILD_DIR)/place/check_floorplan_bad.log 2>&1
	grep "FAIL macro_orientation" $(BUILD_DIR)/place/check_floorplan_bad.log
	DATABASE=$(GLOBAL_ODB) BAD_DATABASE=$(BUILD_DIR)/place/bad_outline.odb \
	  $(OPENROAD) scripts/fixtures/bad_outline.tcl
	! DATABASE=$(PLACE_ODB) UTILIZATION_DATABASE=$(BUILD_DIR)/place/bad_outline.odb SETTINGS=$(SETUP) \
	  $(OPENROAD) scripts/check_floorplan.tcl > $(BUILD_DIR)/place/check_floorplan_bad_outline.log 2>&1
	grep "FAIL utilization" $(BUILD_DIR)/place/check_floorplan_bad_outline.log
	DATABASE=$(PLACE_ODB) BAD_DATABASE=$(BUILD_DIR)/place/bad_chain_ends.odb \
	  $(OPENROAD) scripts/fixtures/bad_chain_ends.tcl
	! DATABASE=$(BUILD_DIR)/place/bad_chain_ends.odb UTILIZATION_DATABASE=$(GLOBAL_ODB) SETTINGS=$(SETUP) \
	  $(OPENROAD) scripts/check_floorplan.tcl > $(BUILD_DIR)/place/check_floorplan_bad_chain.log 2>&1
	grep "chain 0 ends on the synchronizer stage" $(BUILD_DIR)/place/check_floorplan_bad_chain.log
	grep "drives a lockup latch from the synchronizer stage" $(BUILD_DIR)/place/check_floorplan_bad_chain.log

test-flow-checks: place
	$(OPENROAD) scripts/test_flow_checks.tcl

early: place
	signoff run signoff/$(DESIGN).toml --early $(PLACE_ODB) -j $(THREADS)

ci-flow: check-floorplan check-floorplan-bad test-flow-checks

# The bump feed points that sign-off reads must be the ones of this floorplan
check-bumps: floorplan
	tail -n +3 signoff/$(DESIGN).bumps.toml | diff - $(BUILD_DIR)/floorplan/bumps.toml

# The test command of the README
ci:
	scripts/ci.sh

# Static drop estimate at the bumps
drop: place
	$(OPENROAD) flow/drop.tcl

# Timing in every mode on a stage's database (REPORT_STAGE, built beforehand
# from cts on): setup at the slow corner up to placement, both corners later
REPORT_STAGE ?= place
report-modes: place
	for mode in func shift capture mbist tap; do \
	  REPORT_STAGE=$(REPORT_STAGE) MODE=$$mode $(OPENROAD) flow/report_modes.tcl || exit 1; \
	done

clean:
	rm -rf $(BUILD_DIR)

include scripts/checks.mk
