# BACK END
# Clock tree, routing, fill and GDS of every level, and the hand-off views of the partitions, each
# stage from the one before.
HOLD_MARGIN_PS ?= 10
# The lane's stream and result stations capture straight from their input pins. After routing, the
# leaf of stream_east_o[4] slowed and its hold at FF went from the repair's 10 ps margin to -4.8 ps in
# sign-off (lane_full_9), beyond what the threshold swaps can mend, so the lane repairs to 20 ps (and
# to 25 ps at global route, flow/lane/route.tcl).
HOLD_MARGIN_PS_lane ?= 20
HOLD_MARGIN_PS_estimator ?= $(HOLD_MARGIN_PS)
# The top's stations lost 14 ps of hold between global route and extraction on the gated branches of
# their tree (top-final-6), so the top repairs to 20 ps.
HOLD_MARGIN_PS_top ?= 20
# Router violations that a level may take into its final stage unrepaired (flow/lib/route_eco.tcl). The
# estimator's route ended with one, a spacing between a write-data wire and a memory's M4 obstruction
# at its pins (estimator-route-3), and on the replacement machine with two at memory pins, an M2
# spacing at u_average.g_store[1] and an M4 short with u_average.g_store[3]'s obstruction
# (estimator-route-5). Release 1.0 (commit 72edc0e) let the estimator take up to two into its final
# stage, since the repair round then routed the whole design again and ended at 1,663 violations.
# With the tree's non-default rules taken off ahead of the round, the repair took those two to none
# (estimator-route-7), so no level takes a violation to GDS. After timing-driven placement the
# estimator's route ended at 6 violations, spacing and shorts at u_average.g_store[3]'s read-data
# pins, and the repair round stood at 7 from its sixth to its twelfth iteration (make_signoff_5), so
# the estimator takes those 6 into its final stage; sign-off's drc and routing checks then fail on
# them, and the pending list names them.
# The routed ECO procedures that a level's own eco.tcl sources (flow/LEVEL/eco.tcl).
ECO_LIB_estimator := flow/lib/eco_round.tcl
ECO_LIB_top := flow/lib/eco_round.tcl flow/top/eco_corner.tcl
ROUTE_VIOLATIONS_ALLOWED_lane ?= 0
ROUTE_VIOLATIONS_ALLOWED_estimator ?= 6
ROUTE_VIOLATIONS_ALLOWED_top ?= 0
BACKEND_LEVELS := lane estimator top
PARTITION_LEVELS := lane estimator
BACKEND_LIB := flow/lib/session.tcl flow/lib/platform.tcl flow/lib/checks.tcl flow/lib/scan.tcl flow/lib/pins.tcl \
  flow/lib/report.tcl

.PHONY: $(foreach stage,cts route final,$(addprefix $(stage)-,$(BACKEND_LEVELS))) $(addprefix views-,$(PARTITION_LEVELS))

define backend_rules
backend_$(1) = $$(env_$(1)) HOLD_MARGIN_PS=$(HOLD_MARGIN_PS_$(1)) PYTHON_EXE=$(PYTHON_EXE) $(OPENROAD) -no_init -no_splash \
  -threads $(THREADS_$(1)) -exit

cts-$(1): $$(dir_$(1))/4_cts.odb
route-$(1): $$(dir_$(1))/5_route.odb
final-$(1): $$(dir_$(1))/6_final.gds

# CLOCK TREE
$$(dir_$(1))/stamps/cts: $$(dir_$(1))/3_place.odb $$(SDC_$(1)) $(BACKEND_LIB) flow/lib/cts.tcl flow/$(1)/setup.tcl \
    flow/$(1)/clock.tcl flow/lib/clock_gates.tcl $$(ABSTRACTS_$(1)) FORCE
	@$$(call stamp,$$@,$$(filter-out FORCE,$$^),$(THREADS_$(1)) $(MODE) $(HOLD_MARGIN_PS_$(1)))

$$(dir_$(1))/4_cts.odb: $$(dir_$(1))/stamps/cts
	@$$(call logged,$$(backend_$(1)) flow/lib/cts.tcl,$$(dir_$(1))/logs/4_cts.log)
	cat $$(dir_$(1))/reports/4_cts_figures.txt

# ROUTING
$$(dir_$(1))/stamps/grt: $$(dir_$(1))/4_cts.odb $$(SDC_$(1)) $(BACKEND_LIB) flow/lib/route.tcl flow/$(1)/setup.tcl \
    $$(wildcard flow/$(1)/route.tcl) $$(ABSTRACTS_$(1)) FORCE
	@$$(call stamp,$$@,$$(filter-out FORCE,$$^),$(THREADS_$(1)) $(MODE) $(HOLD_MARGIN_PS_$(1)))

$$(dir_$(1))/5_1_grt.odb: $$(dir_$(1))/stamps/grt
	@$$(call logged,ROUTE_STAGE=global $$(backend_$(1)) flow/lib/route.tcl,$$(dir_$(1))/logs/5_1_grt.log)
	cat $$(dir_$(1))/reports/5_1_grt_figures.txt

$$(dir_$(1))/stamps/route: $$(dir_$(1))/5_1_grt.odb $$(SDC_$(1)) $(BACKEND_LIB) flow/lib/route.tcl flow/lib/violations.tcl flow/$(1)/setup.tcl FORCE
	@$$(call stamp,$$@,$$(filter-out FORCE,$$^),$(THREADS_$(1)) $(MODE))

$$(dir_$(1))/5_2_route.odb: $$(dir_$(1))/stamps/route
	@$$(call logged,ROUTE_STAGE=detailed $$(backend_$(1)) flow/lib/route.tcl,$$(dir_$(1))/logs/5_2_route.log)

# The router's last violations are repaired on its database, in a stage of its own.
$$(dir_$(1))/stamps/route_eco: $$(dir_$(1))/5_2_route.odb $$(SDC_$(1)) $(BACKEND_LIB) flow/lib/route_eco.tcl flow/lib/violations.tcl FORCE
	@$$(call stamp,$$@,$$(filter-out FORCE,$$^),$(THREADS_$(1)) $(MODE) $(ROUTE_VIOLATIONS_ALLOWED_$(1)))

$$(dir_$(1))/5_route.odb: $$(dir_$(1))/stamps/route_eco
	@$$(call logged,ROUTE_VIOLATIONS_ALLOWED=$(ROUTE_VIOLATIONS_ALLOWED_$(1)) $$(backend_$(1)) flow/lib/route_eco.tcl,$$(dir_$(1))/logs/5_route.log)

# FILL, FINAL DATABASE AND GDS
# A level's own eco.tcl sources the routed ECO procedures listed in ECO_LIB_level.
$$(dir_$(1))/stamps/final: $$(dir_$(1))/5_route.odb $$(SDC_$(1)) $(BACKEND_LIB) flow/lib/finish.tcl flow/lib/eco.tcl \
    $$(wildcard flow/$(1)/eco.tcl) $(ECO_LIB_$(1)) $$(ABSTRACTS_$(1)) FORCE
	@$$(call stamp,$$@,$$(filter-out FORCE,$$^),$(THREADS_$(1)) $(MODE))

$$(dir_$(1))/6_final.gds: $$(dir_$(1))/stamps/final
	@$$(call logged,$$(backend_$(1)) flow/lib/finish.tcl,$$(dir_$(1))/logs/6_final.log)
	cat $$(dir_$(1))/reports/6_final_figures.txt
endef

# HAND-OFF VIEWS
# Each Liberty view is written in a session with one corner loaded, from the SDC without a driving
# cell on clk_i, so the fast view keeps its own clock-to-output and no arc carries the driver.
define view_rules
views-$(1): $$(views_$(1))

$$(dir_$(1))/stamps/views: $$(dir_$(1))/6_final.gds $$(SDC_$(1)) $(BACKEND_LIB) flow/lib/views.tcl FORCE
	@$$(call stamp,$$@,$$(filter-out FORCE,$$^),$(THREADS_$(1)) $(MODE))

# The LEF is written beside the netlist. It is no target here, because the front end's abstract rule
# already names it.
$$(views_$(1)) &: $$(dir_$(1))/stamps/views
	@$$(call logged,VIEW=abstract $$(backend_$(1)) flow/lib/views.tcl,$$(dir_$(1))/logs/views_abstract.log)
	@$$(call logged,SDC_TIMING_VIEW=1 VIEW=slow $$(backend_$(1)) flow/lib/views.tcl,$$(dir_$(1))/logs/views_slow.log)
	@$$(call logged,SDC_TIMING_VIEW=1 VIEW=typical $$(backend_$(1)) flow/lib/views.tcl,$$(dir_$(1))/logs/views_typical.log)
	@$$(call logged,SDC_TIMING_VIEW=1 VIEW=fast $$(backend_$(1)) flow/lib/views.tcl,$$(dir_$(1))/logs/views_fast.log)
endef

$(foreach level,$(BACKEND_LEVELS),$(eval $(call backend_rules,$(level))))
$(foreach level,$(PARTITION_LEVELS),$(eval $(call view_rules,$(level))))
