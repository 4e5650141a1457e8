# HAND-OFF
# eq_top goes to the chip as one hard macro, and its partitions go with it for flat analysis. Every
# view comes from the final databases and the partitions' own views, none from a new implementation.
HANDOFF ?= $(BUILD)/handoff
HANDOFF_CORNERS := slow typical fast
HANDOFF_MODES := func shift

.PHONY: handoff $(addprefix handoff-,$(LEVELS))

handoff: $(addprefix handoff-,$(LEVELS))

# The kit has one extraction model, so each level has one SPEF. It stands for every corner under the
# corner's name, as the same file.
define copy_spef
for corner in $(HANDOFF_CORNERS); do cp $1 $2_$$corner.spef; done
endef

# PARTITIONS
# The LEF, netlist and Liberty are the views that the top was built on. The LEF is hashed but is no
# prerequisite, since the front end's abstract rule would rebuild it from the placed database.
define handoff_partition_rules
handoff_$(1) := $(HANDOFF)/$(design_$(1))
files_handoff_$(1) := $$(addprefix $$(handoff_$(1))/$(design_$(1)),.gds .lef .v \
  $$(HANDOFF_CORNERS:%=_%.lib) $$(HANDOFF_CORNERS:%=_%.spef))

handoff-$(1): $$(files_handoff_$(1))

$(HANDOFF)/stamps/$(1): $$(dir_$(1))/6_final.gds $$(views_$(1)) FORCE
	@$$(call stamp,$$@,$$(filter-out FORCE,$$^) $$(dir_$(1))/6_final.spef $$(dir_$(1))/abstract/$(design_$(1)).lef,)

$$(files_handoff_$(1)) &: $(HANDOFF)/stamps/$(1)
	mkdir -p $$(handoff_$(1))
	cp $$(dir_$(1))/6_final.gds $$(handoff_$(1))/$(design_$(1)).gds
	cp $$(dir_$(1))/abstract/$(design_$(1)).lef $$(views_$(1)) $$(handoff_$(1))
	$$(call copy_spef,$$(dir_$(1))/6_final.spef,$$(handoff_$(1))/$(design_$(1)))
endef

$(foreach level,$(PARTITION_LEVELS),$(eval $(call handoff_partition_rules,$(level))))

# TOP AS A HARD MACRO
# The Liberty sessions read the partitions' views of the same corner, so those are prerequisites too.
# They run in functional mode, because the top's implement mode needs the slow and fast corners in one
# session to place its port budgets.
handoff_top := $(HANDOFF)/$(design_top)
handoff_session = $(env_top) HANDOFF_DIR=$(HANDOFF) $1 $(OPENROAD) -no_init -no_splash -threads 4 -exit \
  flow/lib/handoff.tcl
handoff_logs := $(HANDOFF)/logs

handoff-top: $(addprefix $(handoff_top)/$(design_top),.gds .lef .v $(HANDOFF_CORNERS:%=_%.lib) \
  $(HANDOFF_CORNERS:%=_%.spef) $(HANDOFF_MODES:%=_%.sdc)) $(HANDOFF)/clock_latency.txt

$(HANDOFF)/stamps/top: $(dir_top)/6_final.gds $(SDC_top) $(BACKEND_LIB) flow/lib/handoff.tcl \
    $(views_lane) $(views_estimator) FORCE
	@$(call stamp,$@,$(filter-out FORCE,$^) $(dir_top)/6_final.spef,)

# The top's GDS already holds both partitions' layout.
$(handoff_top)/$(design_top).gds $(HANDOFF_CORNERS:%=$(handoff_top)/$(design_top)_%.spef) &: $(HANDOFF)/stamps/top
	mkdir -p $(handoff_top)
	cp $(dir_top)/6_final.gds $(handoff_top)/$(design_top).gds
	$(call copy_spef,$(dir_top)/6_final.spef,$(handoff_top)/$(design_top))

$(handoff_top)/$(design_top).lef $(handoff_top)/$(design_top).v &: $(HANDOFF)/stamps/top
	@$(call logged,$(call handoff_session,HANDOFF_STEP=abstract),$(handoff_logs)/top_abstract.log)

$(handoff_top)/$(design_top)_%.lib: $(HANDOFF)/stamps/top
	@$(call logged,$(call handoff_session,HANDOFF_STEP=timing SIGNOFF_MODE=func SDC_TIMING_VIEW=1 VIEW=$*),$(handoff_logs)/top_timing_$*.log)

$(handoff_top)/$(design_top)_%.sdc: $(HANDOFF)/stamps/top
	@$(call logged,$(call handoff_session,HANDOFF_STEP=sdc SIGNOFF_MODE=$*),$(handoff_logs)/top_sdc_$*.log)

# CLOCK LATENCY AT THE PORT REGISTERS
$(HANDOFF)/latency/%.txt: $(HANDOFF)/stamps/top
	@$(call logged,$(call handoff_session,HANDOFF_STEP=latency SIGNOFF_MODE=func VIEW=$*),$(handoff_logs)/top_latency_$*.log)

$(HANDOFF)/clock_latency.txt: $(HANDOFF_CORNERS:%=$(HANDOFF)/latency/%.txt)
	{ printf '%-5s %-6s %8s %8s %8s %9s\n' side corner early_ps late_ps mean_ps registers; cat $^; } > $@
	cat $@

# LATENCY TABLE OF THE INTEGRATION NOTES
# RUN names the run whose hand-off wrote the latency file.
.PHONY: latency-table
latency-table:
	@[ -n "$(RUN)" ] || { echo "latency-table: set RUN to the run whose hand-off wrote $(HANDOFF)/clock_latency.txt"; exit 1; }
	python3 scripts/latency_table.py $(HANDOFF)/clock_latency.txt $(RUN) --out doc/clock_latency.rst
