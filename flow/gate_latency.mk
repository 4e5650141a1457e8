# GATE-LEVEL LATENCY ON THE FINAL NETLISTS
# Include after flow/own_checks.mk, whose netlists, tools and fault helpers this uses.
GATE_LATENCY_CYCLES ?= 2000
GATE_LATENCY_SEED ?= 1
GATE_LATENCY_WORK ?= $(CHECKS)/gate_latency
GATE_LATENCY_FAULTS ?= $(BUILD)/faults/gate_latency

gate_latency = $(PYTHON_EXE) scripts/gate_latency.py $(own_check_tools) --cycles $(GATE_LATENCY_CYCLES) \
  --seed $(GATE_LATENCY_SEED)

.PHONY: gate-latency fault-gate-latency

gate-latency:
	$(gate_latency) --lane $(NETLIST_lane) --estimator $(NETLIST_estimator) --top $(NETLIST_top) \
	  --work $(GATE_LATENCY_WORK) --report $(GATE_LATENCY_WORK)/report.txt

# Lane 2 takes its bin pair from the stream ahead of lane 1's station, one cycle early, while its valid
# still comes through the station.
fault-gate-latency: FAULTS = $(GATE_LATENCY_FAULTS)
fault-gate-latency:
	$(call damage,gate_latency_early_slot,$(NETLIST_top),top_early_slot)
	$(call expect_failure,gate-latency-early-slot,$(gate_latency) --lane $(NETLIST_lane) \
	  --estimator $(NETLIST_estimator) --top $(FAULTS)/top_early_slot.v --work $(FAULTS)/early_slot \
	  --report $(FAULTS)/early_slot.txt,the latency differs between subcarriers)

own-checks: gate-latency
own-check-faults: fault-gate-latency
