# BUS LAYOUT TABLES
# The bus plan's measured tables, read from the three final databases. RUN names the run that made
# them, or RUN_lane, RUN_estimator and RUN_top name each level's run.
BUILD ?= build
OPENROAD ?= openroad
RUN ?=
RUN_lane ?= $(RUN)
RUN_estimator ?= $(RUN)
RUN_top ?= $(RUN)
BUS_LAYOUT ?= doc/bus_layout.rst

.PHONY: bus-layout

bus-layout:
	@[ -n "$(RUN_lane)" ] && [ -n "$(RUN_estimator)" ] && [ -n "$(RUN_top)" ] || \
	  { echo "bus-layout: set RUN, or RUN_lane, RUN_estimator and RUN_top, to the runs that made the final databases"; exit 1; }
	$(OPENROAD) -python -no_init -no_splash -exit scripts/bus_layout.py \
	  --level lane $(BUILD)/lane/6_final.odb $(RUN_lane) \
	  --level estimator $(BUILD)/estimator/6_final.odb $(RUN_estimator) \
	  --level top $(BUILD)/top/6_final.odb $(RUN_top) \
	  --out $(BUS_LAYOUT)
