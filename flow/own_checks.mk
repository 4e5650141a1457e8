# OWN CHECKS ON THE FINAL NETLISTS
BUILD ?= build
PYTHON_EXE ?= python3
FLOW_HOME ?= /opt/orfs/flow
YOSYS ?= yosys
THREADS ?= 4
CHECKS ?= $(BUILD)/checks
NETLIST_lane ?= $(BUILD)/lane/6_final.v
NETLIST_estimator ?= $(BUILD)/estimator/6_final.v
NETLIST_top ?= $(BUILD)/top/6_final.v

# Icarus is four-state, so an unknown at a scan output is seen as such. Verilator builds the top
# faster on several threads but shows an unknown only as a mismatch.
SCAN_SIMULATOR ?= icarus
# Seconds for each tool step of a check.
OWN_CHECK_TIMEOUT ?= 600

own_check_tools = --flow-home $(FLOW_HOME) --yosys $(YOSYS) --timeout $(OWN_CHECK_TIMEOUT)
scan_shift = $(PYTHON_EXE) scripts/scan_shift.py --simulator $(SCAN_SIMULATOR) --threads $(THREADS) $(own_check_tools)
four_state = $(PYTHON_EXE) scripts/four_state.py $(own_check_tools)

.PHONY: scan-shift-lane scan-shift-estimator scan-shift-top four-state own-checks own-check-faults

own-checks: scan-shift-lane scan-shift-estimator scan-shift-top four-state \
  scan-enable-lane scan-enable-estimator scan-enable-top

scan-shift-lane:
	$(scan_shift) --level lane --lane $(NETLIST_lane) --work $(CHECKS)/scan_shift_lane \
	  --report $(CHECKS)/scan_shift_lane.txt

scan-shift-estimator:
	$(scan_shift) --level estimator --estimator $(NETLIST_estimator) --work $(CHECKS)/scan_shift_estimator \
	  --report $(CHECKS)/scan_shift_estimator.txt

scan-shift-top:
	$(scan_shift) --level top --lane $(NETLIST_lane) --estimator $(NETLIST_estimator) --top $(NETLIST_top) \
	  --work $(CHECKS)/scan_shift_top --report $(CHECKS)/scan_shift_top.txt

four-state:
	$(four_state) --lane $(NETLIST_lane) --estimator $(NETLIST_estimator) --top $(NETLIST_top) \
	  --work $(CHECKS)/four_state --report $(CHECKS)/four_state.txt

# SCAN ENABLE TIMING
# Shift mode on each final database and sign-off's extraction: every pin that the scan enable's buffer
# tree reaches is timed from scan_en_i against its own clock, setup at the slow corner and hold at the
# fast one. It stands in for
# sign-off's crossing rule at the top, which asks for a bound on the other clock's pairing.
OPENROAD ?= openroad
scan_enable = FLOW_DIR=flow LEVEL=$(1) BUILD_DIR=$(BUILD)/$(1) SDC_FILE=$(2) CHECK_CORNER=$(3) \
  CHECK_SPEF=$(BUILD)/signoff/eq_$(1)/parasitics/$(if $(filter slow,$(3)),SS,FF).spef \
  $(OPENROAD) -no_init -no_splash -threads 1 -exit scripts/scan_enable_timing.tcl

.PHONY: scan-enable-lane scan-enable-estimator scan-enable-top
scan-enable-lane scan-enable-estimator scan-enable-top: scan-enable-%:
	@mkdir -p $(CHECKS)
	$(call scan_enable,$*,constraints/eq_$*.sdc,slow) > $(CHECKS)/scan_enable_$*_slow.txt 2>&1
	$(call scan_enable,$*,constraints/eq_$*.sdc,fast) > $(CHECKS)/scan_enable_$*_fast.txt 2>&1
	@grep -h "^scan enable, \|worst\|SCAN ENABLE" $(CHECKS)/scan_enable_$*_slow.txt $(CHECKS)/scan_enable_$*_fast.txt

# FAULTS
# Each fault damages a copy of a netlist, or takes one away, and passes only when its check fails with
# the expected words. The copies and logs stay in $(CHECKS)/faults.
FAULTS := $(CHECKS)/faults
FAULT_CASES := scan-link-lane scan-enable-estimator scan-link-top scan-missing-lane four-state-undriven \
  scan-enable-cased-lane

own-check-faults: $(addprefix fault-,$(FAULT_CASES))
	@echo "PASS  own-check-faults: $(words $(FAULT_CASES)) faults caught"

.PHONY: $(addprefix fault-,$(FAULT_CASES))

# The copy must differ from the original, or the fault did not apply.
define damage
@mkdir -p $(FAULTS)
@sed -f tests/faults/$(1).sed $(2) > $(FAULTS)/$(3).v
@! cmp -s $(2) $(FAULTS)/$(3).v || { echo "FAIL  fault $(3): $(1).sed changed nothing in $(2)"; exit 1; }
endef

define expect_failure
@mkdir -p $(FAULTS)
@if $(2) > $(FAULTS)/$(1).log 2>&1; then echo "FAIL  fault $(1): the check passed"; exit 1; fi
@grep -qF -- '$(3)' $(FAULTS)/$(1).log || { echo "FAIL  fault $(1): no '$(3)' in $(FAULTS)/$(1).log"; exit 1; }
@echo "PASS  fault $(1)"
endef

fault-scan-link-lane:
	$(call damage,scan_link_cut,$(NETLIST_lane),lane_link_cut)
	$(call expect_failure,scan-link-lane,$(scan_shift) --level lane --lane $(FAULTS)/lane_link_cut.v \
	  --work $(FAULTS)/scan_link_lane --report $(FAULTS)/scan_link_lane.txt,reaches no scan input)

fault-scan-enable-estimator:
	$(call damage,scan_enable_low,$(NETLIST_estimator),estimator_enable_low)
	$(call expect_failure,scan-enable-estimator,$(scan_shift) --level estimator \
	  --estimator $(FAULTS)/estimator_enable_low.v --work $(FAULTS)/scan_enable_estimator \
	  --report $(FAULTS)/scan_enable_estimator.txt,bits differ)

fault-scan-link-top:
	$(call damage,scan_link_cut,$(NETLIST_top),top_link_cut)
	$(call expect_failure,scan-link-top,$(scan_shift) --level top --lane $(NETLIST_lane) \
	  --estimator $(NETLIST_estimator) --top $(FAULTS)/top_link_cut.v --work $(FAULTS)/scan_link_top \
	  --report $(FAULTS)/scan_link_top.txt,reaches no scan input)

fault-scan-missing-lane:
	$(call expect_failure,scan-missing-lane,$(scan_shift) --level lane --lane $(FAULTS)/absent.v \
	  --work $(FAULTS)/scan_missing_lane --report $(FAULTS)/scan_missing_lane.txt,missing lane netlist)

fault-scan-enable-cased-lane:
	@mkdir -p $(FAULTS)
	@sed -f tests/faults/scan_enable_cased.sed constraints/eq_lane.sdc > $(FAULTS)/eq_lane_cased.sdc
	@! cmp -s constraints/eq_lane.sdc $(FAULTS)/eq_lane_cased.sdc || \
	  { echo "FAIL  fault scan-enable-cased-lane: scan_enable_cased.sed changed nothing"; exit 1; }
	$(call expect_failure,scan-enable-cased-lane,$(call scan_enable,lane,$(FAULTS)/eq_lane_cased.sdc,fast),\
	  is not timed from scan_en_i)

fault-four-state-undriven:
	$(call damage,four_state_undriven,$(NETLIST_top),top_undriven)
	$(call expect_failure,four-state-undriven,$(four_state) --lane $(NETLIST_lane) \
	  --estimator $(NETLIST_estimator) --top $(FAULTS)/top_undriven.v --work $(FAULTS)/four_state_undriven \
	  --report $(FAULTS)/four_state_undriven.txt,cr_valid_o=z)
