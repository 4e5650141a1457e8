# FLAT TIMING
# A missing netlist or SPEF fails the check rather than skipping it.
BUILD ?= build
FLOW_HOME ?= /opt/orfs/flow
CHECKS ?= $(BUILD)/checks
NETLIST_lane ?= $(BUILD)/lane/6_final.v
NETLIST_estimator ?= $(BUILD)/estimator/6_final.v
NETLIST_top ?= $(BUILD)/top/6_final.v
SPEF_lane ?= $(BUILD)/lane/6_final.spef
SPEF_estimator ?= $(BUILD)/estimator/6_final.spef
SPEF_top ?= $(BUILD)/top/6_final.spef
FLAT_DIR ?= $(CHECKS)/flat
FLAT_THREADS ?= 2
FLAT_UNANNOTATED_LIMIT ?= 10

flat_env = FLOW_HOME=$(FLOW_HOME) FLAT_THREADS=$(FLAT_THREADS) FLAT_UNANNOTATED_LIMIT=$(FLAT_UNANNOTATED_LIMIT) \
  FLAT_LANE_NETLIST=$(NETLIST_lane) FLAT_ESTIMATOR_NETLIST=$(NETLIST_estimator) FLAT_TOP_NETLIST=$(NETLIST_top) \
  FLAT_LANE_SPEF=$(SPEF_lane) FLAT_ESTIMATOR_SPEF=$(SPEF_estimator) FLAT_TOP_SPEF=$(SPEF_top)

.PHONY: flat-timing flat-timing-fault flat-table

# Both corners run side by side, at FLAT_THREADS each.
flat-timing:
	$(flat_env) scripts/flat_timing.sh $(FLAT_DIR) slow fast

# BAD INPUTS
# Each passes only if the check fails on it with the expected words. The lane's SPEF without nets is
# read at the fast corner, which is the shorter session.
flat_faults := $(FLAT_DIR)/faults

flat-timing-fault:
	rm -rf $(flat_faults)
	mkdir -p $(flat_faults)
	sed -f tests/faults/flat_unlinked.sed $(NETLIST_top) > $(flat_faults)/top_unlinked.v
	sed -f tests/faults/flat_spef_nets.sed $(SPEF_lane) > $(flat_faults)/lane_no_nets.spef
	$(flat_env) FLAT_TOP_NETLIST=$(flat_faults)/top_unlinked.v scripts/flat_timing.sh \
	  --expect-failure "u_estimator is not linked" $(flat_faults)/unlinked slow
	$(flat_env) FLAT_LANE_SPEF=$(flat_faults)/lane_no_nets.spef scripts/flat_timing.sh \
	  --expect-failure "drivers in u_lane_2 have no parasitics" $(flat_faults)/lane_spef fast

# FLAT TABLE OF THE BUS PLAN
# RUN names the flat run whose summary the table is written from.
flat-table:
	@[ -n "$(RUN)" ] || { echo "flat-table: set RUN to the flat timing run that wrote $(FLAT_DIR)/summary.csv"; exit 1; }
	python3 scripts/flat_table.py $(FLAT_DIR)/summary.csv $(RUN) --out doc/flat_timing.rst
