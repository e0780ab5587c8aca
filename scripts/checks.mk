# Own checks beside sign-off; NETLIST=path runs them on a gate-level netlist instead of the RTL

PYTHON      ?= python3
CHECKS_DIR  ?= build/checks
NETLIST     ?=
SCAN_CHAINS ?= $(or $(BUILD_DIR),build/yotei_dmap)/global_place/yotei_dmap.scan_chains
SIGNOFF_OUT ?= build/signoff/yotei_dmap
STUCK_BIT   ?= u_egress_buf.u_lane1_hi:5

CHECK_CELLS := $(CHECKS_DIR)/cells/asap7_cells.v
CHECK_WORK  := $(CHECKS_DIR)/$(if $(NETLIST),$(notdir $(patsubst %/,%,$(dir $(NETLIST)))),rtl)
CHECK_ON    := $(if $(NETLIST),--netlist $(NETLIST))

.PHONY: checks check-xprop check-xprop-bad check-bist check-bist-stuck check-scan check-vt check-macros \
  check-bench-figures check-macro-power check-macro-power-bad check-assertions check-assertions-bad \
  check-pdl check-pdl-bad check-tap check-tap-bad check-handoff check-handoff-bad record-results \
  check-rtl-equiv check-rtl-equiv-bad

checks: check-xprop check-xprop-bad check-bist check-bist-stuck check-tap check-tap-bad check-vt check-macros

$(CHECK_CELLS): scripts/sim/cell_models.py
	$(PYTHON) scripts/sim/cell_models.py --out $@

# Reset and X
check-xprop: $(CHECK_CELLS)
	$(PYTHON) scripts/sim/xprop_check.py $(CHECK_ON) --work $(CHECK_WORK)/xprop

# Passes only when the check catches rx_ready planted without its reset
check-xprop-bad: $(CHECK_CELLS)
	$(PYTHON) scripts/sim/xprop_check.py --plant --work $(CHECKS_DIR)/rtl/xprop-bad

# Memory BIST from the TAP pins
check-bist: $(CHECK_CELLS)
	$(PYTHON) scripts/sim/bist_check.py $(CHECK_ON) --work $(CHECK_WORK)/bist

# Passes only when exactly the macro with the stuck bit fails
check-bist-stuck: $(CHECK_CELLS)
	$(PYTHON) scripts/sim/bist_check.py $(CHECK_ON) --stuck $(STUCK_BIT) --work $(CHECK_WORK)/bist-stuck

# ICL and PDL of the test access, retargeted and replayed from the TAP pins
check-pdl: $(CHECK_CELLS)
	$(PYTHON) scripts/sim/pdl_check.py $(CHECK_ON) --work $(CHECK_WORK)/pdl

# Passes only when the replay of a program expecting egress FAIL bit 5 set misses exactly that bit
check-pdl-bad: $(CHECK_CELLS)
	$(PYTHON) scripts/sim/pdl_check.py $(CHECK_ON) --pdl tests/cases/pdl_fail_bit/mbist.pdl \
	  --expect-mismatch "egress_tdr.FAIL[5]" --work $(CHECK_WORK)/pdl-bad

# TAP and IJTAG network from the TAP pins, against the ICL
check-tap: $(CHECK_CELLS)
	$(PYTHON) scripts/sim/tap_check.py $(CHECK_ON) --revision 2 --work $(CHECK_WORK)/tap

# Passes only when an IDCODE expected with a wrong manufacturer bit fails the
# IDCODE read and both resets, and nothing else
check-tap-bad: $(CHECK_CELLS)
	$(PYTHON) scripts/sim/tap_check.py $(CHECK_ON) --revision 2 --idcode 27D3A003 \
	  --expect-fail idcode,tms_reset,trst_reset --work $(CHECK_WORK)/tap-bad

# Scan shift, on a stitched netlist only
check-scan: $(CHECK_CELLS)
	$(PYTHON) scripts/sim/scan_check.py --netlist "$(NETLIST)" --chains "$(SCAN_CHAINS)" --work $(CHECK_WORK)/scan

# Cell counts
check-vt: $(CHECK_CELLS)
	$(PYTHON) scripts/sim/cell_census.py vt $(CHECK_ON) --work $(CHECK_WORK)/census-vt

check-macros: $(CHECK_CELLS)
	$(PYTHON) scripts/sim/cell_census.py macros $(CHECK_ON) --work $(CHECK_WORK)/census-macros

# RTL assertions in the top-level bench
check-assertions: $(CHECK_CELLS)
	$(PYTHON) scripts/sim/assert_check.py --work $(CHECKS_DIR)/rtl/assertions

# Passes only when the check reports the inverted gearbox assertion
check-assertions-bad: $(CHECK_CELLS)
	$(PYTHON) scripts/sim/assert_check.py --plant --work $(CHECKS_DIR)/rtl/assertions-bad

# Figures of the last sign-off run
check-bench-figures:
	$(PYTHON) scripts/sim/bench_figures.py --out $(SIGNOFF_OUT)

# Macro power of the last sign-off run, against the limits' per-macro figures
check-macro-power:
	$(PYTHON) scripts/sim/macro_power.py --report $(SIGNOFF_OUT)/report.json

# Passes only when the check rejects the figure of the kit's own Liberty
check-macro-power-bad:
	! $(PYTHON) scripts/sim/macro_power.py --report tests/cases/macro_power_stock_liberty/report.json

# Run records of the final-netlist BIST and TAP results, written from the logs
# of check-bist, check-bist-stuck and check-tap on NETLIST. RECORD_RUN names
# the run that made the netlist, and EARLIER_RUN=1 marks it as an earlier one.
record-results:
	$(PYTHON) scripts/sim/result_record.py --netlist "$(NETLIST)" --work $(CHECK_WORK) --run "$(RECORD_RUN)" \
	  $(if $(EARLIER_RUN),--earlier)

# Hand-off views read back in a fresh session, as the chip team reads them
HANDOFF_DIR ?= $(or $(BUILD_DIR),build/yotei_dmap)/handoff
HANDOFF_CHECK := openroad -no_init -no_splash -exit -threads 2 flow/handoff_check.tcl

check-handoff:
	HANDOFF_DIR=$(HANDOFF_DIR) CHECK_DIR=$(CHECKS_DIR)/handoff $(HANDOFF_CHECK)

# Passes only when the check reports the pin taken out of a copy of the abstract
check-handoff-bad:
	mkdir -p $(CHECKS_DIR)/handoff-bad
	sed '/^  PIN rx_data\[5\]$$/,/^  END rx_data\[5\]$$/d' $(HANDOFF_DIR)/yotei_dmap.lef > $(CHECKS_DIR)/handoff-bad/yotei_dmap.lef
	! cmp -s $(HANDOFF_DIR)/yotei_dmap.lef $(CHECKS_DIR)/handoff-bad/yotei_dmap.lef
	! HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_LEF=$(CHECKS_DIR)/handoff-bad/yotei_dmap.lef CHECK_DIR=$(CHECKS_DIR)/handoff-bad \
	  $(HANDOFF_CHECK) > $(CHECKS_DIR)/handoff-bad/check.log 2>&1
	grep "FAIL pins: .*rx_data\[5\] missing from LEF" $(CHECKS_DIR)/handoff-bad/check.log

# RTL against the synthesized netlist, register by register with scan_en low:
# the project's own second reading beside sign-off's rtl check. It takes
# about an hour.
RTL_EQUIV_NETLIST ?= $(or $(BUILD_DIR),build/yotei_dmap)/synth/yotei_dmap.v
RTL_EQUIV := REGISTER_MAP=flow/yotei_dmap/rtl_equiv.map timeout 150m yosys -q -c scripts/rtl_equiv.tcl

check-rtl-equiv:
	mkdir -p $(CHECKS_DIR)/rtl_equiv
	rm -f $(CHECKS_DIR)/rtl_equiv/status.rpt
	NETLIST=$(RTL_EQUIV_NETLIST) OUT_DIR=$(CHECKS_DIR)/rtl_equiv $(RTL_EQUIV) -l $(CHECKS_DIR)/rtl_equiv/yosys.log
	grep "Equivalence successfully proven" $(CHECKS_DIR)/rtl_equiv/status.rpt

# Passes only when the check reports the register whose flop was given the
# data input of its neighbour
check-rtl-equiv-bad:
	mkdir -p $(CHECKS_DIR)/rtl_equiv_bad
	rm -f $(CHECKS_DIR)/rtl_equiv_bad/status.rpt
	$(PYTHON) scripts/fixtures/swap_flop_input.py $(RTL_EQUIV_NETLIST) $(CHECKS_DIR)/rtl_equiv_bad/yotei_dmap.v \
	  --flop "cfg_freq_center[0]_reg" --source "cfg_freq_center[1]_reg"
	! NETLIST=$(CHECKS_DIR)/rtl_equiv_bad/yotei_dmap.v OUT_DIR=$(CHECKS_DIR)/rtl_equiv_bad $(RTL_EQUIV) \
	  -l $(CHECKS_DIR)/rtl_equiv_bad/yosys.log
	grep "Unproven.*cfg_freq_center\[0\]" $(CHECKS_DIR)/rtl_equiv_bad/status.rpt
