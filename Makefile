SHELL := bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

THREADS ?= 4
# Each level runs at a fixed thread count, which is in every stamp from the floorplan on, since a run
# repeats exactly only at the same count. The estimator's detailed route took 4 h 21 min on 4 threads
# (estimator-route-1), so it runs on 10.
THREADS_lane ?= $(THREADS)
THREADS_estimator ?= 10
THREADS_top ?= 8
MODE ?= implement
CLOCK_PERIOD_PS ?= 1000
BUILD ?= build
FLOW_HOME ?= /opt/orfs/flow
PYTHON_EXE ?= python3
YOSYS ?= yosys
OPENROAD ?= openroad

export FLOW_HOME

LEVELS := lane estimator top
design_lane := eq_lane
design_estimator := eq_estimator
design_top := eq_top

# SOURCES
COMMON_RTL := rtl/common/eq_pkg.sv $(filter-out rtl/common/eq_pkg.sv,$(sort $(wildcard rtl/common/*.sv)))
RTL_lane := $(COMMON_RTL) $(sort $(wildcard rtl/lane/*.sv))
RTL_estimator := $(COMMON_RTL) $(sort $(wildcard rtl/estimator/*.sv))
RTL_top := $(COMMON_RTL) $(sort $(wildcard rtl/lane/*.sv rtl/estimator/*.sv rtl/top/*.sv))

SDC_lane ?= constraints/eq_lane.sdc
SDC_estimator ?= constraints/eq_estimator.sdc
SDC_top ?= constraints/eq_top.sdc

# Only the scripts of these stages count for their stamps, so later stages' scripts can change freely.
FLOW_LIB := $(addprefix flow/lib/,session.tcl platform.tcl checks.tcl scan.tcl pins.tcl outline.tcl \
  floorplan.tcl pdn_partition.tcl supply_plan.tcl global_place.tcl resize.tcl report.tcl)
FLOORPLAN_EXTRA_TCL ?=

# A stage runs again when the content of its inputs or settings changes, not their dates. The stamp
# holds a hash of both and is rewritten only when that hash changes.
define stamp
mkdir -p $(dir $1)
{ sha256sum $2; echo "$3"; } | sha256sum > $1.new
if cmp -s $1.new $1; then rm $1.new; else mv $1.new $1; fi
endef

# A tool's log goes to a file, and its last lines to the terminal when it fails.
define logged
mkdir -p $(dir $2)
$1 > $2 2>&1 || { tail -n 40 $2; echo "failed: $2"; exit 1; }
endef

FORCE:

.PHONY: FORCE place $(addprefix synth-,$(LEVELS)) $(addprefix floorplan-,$(LEVELS)) \
  $(addprefix gp-,$(LEVELS)) $(addprefix place-,$(LEVELS)) $(addprefix image-,$(LEVELS)) \
  $(addprefix abstract-,$(LEVELS))

place: $(addprefix place-,$(LEVELS))

# The checks that CI runs; .ci/run installs their tools first and then calls this.
.PHONY: test
test:
	bash .ci/run checks

# PARTITION VIEWS
# The top is built on the partitions' hand-off views from their final databases. Their LEF is written
# in the same session as the netlist, so it is hashed into the top's floorplan stamp but is no target.
# Every stage that times the top reads the views, so each of their stamps holds them: with only the
# floorplan's, the estimator's new timing views left the top's floorplan unchanged and no later stage
# ran again (make_signoff_7).
# abstract-LEVEL writes early views from the placed database (or from ABSTRACT_SOURCE = 4_cts, the
# tree stage's) into the same folder, for a top that starts before its partitions are routed
# (make place-top ABSTRACTS_top=).
ABSTRACT_SOURCE ?= 3_place
$(foreach level,lane estimator,$(eval views_$(level) := \
  $(addprefix $(BUILD)/$(level)/abstract/$(design_$(level)),.v _slow.lib _typical.lib _fast.lib)))
ABSTRACTS_top ?= $(views_lane) $(views_estimator)
HASHED_top := $(BUILD)/lane/abstract/eq_lane.lef $(BUILD)/estimator/abstract/eq_estimator.lef

# PER LEVEL
define level_rules
dir_$(1) := $(BUILD)/$(1)
block_$(1) := $(wildcard $(addprefix flow/$(1)/,setup.tcl floorplan.tcl pdn.tcl bumps.csv))
env_$(1) = FLOW_DIR=flow LEVEL=$(1) BUILD_DIR=$$(dir_$(1)) SDC_FILE=$$(SDC_$(1)) SIGNOFF_MODE=$(MODE) \
  CLOCK_PERIOD_PS=$(CLOCK_PERIOD_PS) FLOORPLAN_EXTRA_TCL=$(FLOORPLAN_EXTRA_TCL)
openroad_$(1) = $$(env_$(1)) $(OPENROAD) -no_init -no_splash -threads $(THREADS_$(1)) -exit

synth-$(1): $$(dir_$(1))/1_synth.v
floorplan-$(1): $$(dir_$(1))/2_floorplan.odb
gp-$(1): $$(dir_$(1))/3_1_place_gp.odb
place-$(1): $$(dir_$(1))/3_place.odb
abstract-$(1): $$(dir_$(1))/abstract/$$(design_$(1)).lef
image-$(1): runs/$(1)_place.png

$$(dir_$(1))/stamps/synth: $$(RTL_$(1)) flow/lib/synth.tcl flow/lib/platform.tcl flow/lib/abc_speed.script \
    flow/$(1)/setup.tcl FORCE
	@$$(call stamp,$$@,$$(filter-out FORCE,$$^),$(CLOCK_PERIOD_PS))

$$(dir_$(1))/1_synth.v: $$(dir_$(1))/stamps/synth
	@$$(call logged,$$(env_$(1)) RTL_FILES="$$(RTL_$(1))" $(YOSYS) -c flow/lib/synth.tcl,$$(dir_$(1))/logs/1_synth.log)
	tail -n 3 $$(dir_$(1))/reports/synth_stat.txt

$$(dir_$(1))/stamps/floorplan: $$(dir_$(1))/1_synth.v $$(SDC_$(1)) $(FLOW_LIB) $$(block_$(1)) \
    $$(ABSTRACTS_$(1)) $(FLOORPLAN_EXTRA_TCL) FORCE
	@$$(call stamp,$$@,$$(filter-out FORCE,$$^) $$(HASHED_$(1)),$(THREADS_$(1)) $(MODE))

$$(dir_$(1))/2_floorplan.odb: $$(dir_$(1))/stamps/floorplan
	@$$(call logged,$$(openroad_$(1)) flow/lib/floorplan.tcl,$$(dir_$(1))/logs/2_floorplan.log)

$$(dir_$(1))/stamps/gp: $$(dir_$(1))/2_floorplan.odb $$(SDC_$(1)) $(FLOW_LIB) $$(block_$(1)) $$(ABSTRACTS_$(1)) FORCE
	@$$(call stamp,$$@,$$(filter-out FORCE,$$^),$(THREADS_$(1)) $(MODE))

$$(dir_$(1))/3_1_place_gp.odb: $$(dir_$(1))/stamps/gp
	@$$(call logged,$$(openroad_$(1)) flow/lib/global_place.tcl,$$(dir_$(1))/logs/3_1_place_gp.log)

$$(dir_$(1))/stamps/place: $$(dir_$(1))/3_1_place_gp.odb $$(SDC_$(1)) $(FLOW_LIB) $$(block_$(1)) $$(ABSTRACTS_$(1)) \
    FORCE
	@$$(call stamp,$$@,$$(filter-out FORCE,$$^),$(THREADS_$(1)) $(MODE))

$$(dir_$(1))/3_place.odb: $$(dir_$(1))/stamps/place
	@$$(call logged,$$(openroad_$(1)) flow/lib/resize.tcl,$$(dir_$(1))/logs/3_place.log)
	cat $$(dir_$(1))/reports/3_place_figures.txt

$$(dir_$(1))/abstract/$$(design_$(1)).lef: $$(dir_$(1))/$(ABSTRACT_SOURCE).odb $$(SDC_$(1)) flow/lib/abstract.tcl \
    flow/lib/timing_view.tcl
	@$$(call logged,ABSTRACT_SOURCE=$(ABSTRACT_SOURCE) $$(openroad_$(1)) flow/lib/abstract.tcl,$$(dir_$(1))/logs/abstract.log)
	@$$(call logged,$$(env_$(1)) ABSTRACT_SOURCE=$(ABSTRACT_SOURCE) SDC_TIMING_VIEW=1 VIEW_CORNER=slow $(OPENROAD) -no_init -no_splash \
	  -threads $(THREADS_$(1)) -exit flow/lib/timing_view.tcl,$$(dir_$(1))/logs/timing_view_slow.log)
	@$$(call logged,$$(env_$(1)) ABSTRACT_SOURCE=$(ABSTRACT_SOURCE) SDC_TIMING_VIEW=1 VIEW_CORNER=fast $(OPENROAD) -no_init -no_splash \
	  -threads $(THREADS_$(1)) -exit flow/lib/timing_view.tcl,$$(dir_$(1))/logs/timing_view_fast.log)
	@$$(call logged,$$(env_$(1)) ABSTRACT_SOURCE=$(ABSTRACT_SOURCE) SDC_TIMING_VIEW=1 VIEW_CORNER=typical $(OPENROAD) -no_init -no_splash \
	  -threads $(THREADS_$(1)) -exit flow/lib/timing_view.tcl,$$(dir_$(1))/logs/timing_view_typical.log)

runs/$(1)_place.png: $$(dir_$(1))/3_place.odb flow/lib/image.tcl flow/lib/image.py
	@$$(call logged,$$(env_$(1)) $(OPENROAD) -no_init -no_splash -exit flow/lib/image.tcl,$$(dir_$(1))/logs/image.log)
	$(PYTHON_EXE) flow/lib/image.py $$(dir_$(1))/reports/image_boxes.txt $$@ 1000
endef


# The bump map and the top's supply feed points for sign-off are committed. This rewrites both from
# their generator.
.PHONY: bumps
bumps:
	python3 flow/top/make_bumps.py flow/top/bumps.csv signoff/eq_top.power.toml

$(foreach level,$(LEVELS),$(eval $(call level_rules,$(level))))
include flow/backend.mk
include flow/own_checks.mk
include flow/gate_latency.mk
include flow/flat.mk
include flow/bus_layout.mk
include flow/handoff.mk

# SIGN-OFF
# Every level to GDS, then signoff on each level and the project's own checks. This runs outside CI.
# Each level's run starts as soon as its level is built, so with make -j the lane's and the
# estimator's runs go on while the top is built. The top's run waits for both, since its decks take
# their drc and lvs runs from build/signoff. A run that ends FAIL leaves its status in the build folder
# and the rest still run; make signoff then fails. SIGNOFF_ARGS = --record writes the figures.
# signoff takes --record or --release, never both in one run: a release run compares its figures
# with the record, so it runs after the recorded run, with its own --out (make_signoff_2,
# make release-signoff).
SIGNOFF_CORES_lane ?= 3
SIGNOFF_CORES_estimator ?= 4
SIGNOFF_CORES_top ?= 8
SIGNOFF_ARGS ?=
.PHONY: signoff own-checks $(addprefix signoff-,$(LEVELS)) $(addprefix targets-final-,$(LEVELS))

signoff-lane: final-lane views-lane
signoff-estimator: final-estimator views-estimator
signoff-top: final-top signoff-lane signoff-estimator
$(addprefix signoff-,$(LEVELS)): signoff-%:
	@rm -f $(BUILD)/signoff_$*.status
	@signoff run signoff/eq_$*.toml --out build/signoff/eq_$* -j $(SIGNOFF_CORES_$*) $(SIGNOFF_ARGS) \
	  > $(BUILD)/signoff_$*.log 2>&1; echo $$? > $(BUILD)/signoff_$*.status
	@echo "eq_$*: $$(tail -n 1 $(BUILD)/signoff_$*.log)"

signoff: $(addprefix signoff-,$(LEVELS))
	@status=0; \
	for level in $(LEVELS); do \
	  [ "$$(cat $(BUILD)/signoff_$$level.status)" = 0 ] || status=1; \
	done; \
	$(MAKE) --no-print-directory -k own-checks || status=1; \
	exit $$status

own-checks: $(addprefix targets-final-,$(LEVELS)) flat-timing

# RELEASE RUNS
# After make signoff SIGNOFF_ARGS=--record on the release commit, make release-signoff runs
# signoff run --release at every level on the same build, each into its own folder, one after another.
.PHONY: release-signoff
release-signoff:
	@status=0; \
	for level in $(LEVELS); do \
	  signoff run signoff/eq_$$level.toml --out build/signoff/eq_$${level}_release -j $(SIGNOFF_CORES_top) --release \
	    > $(BUILD)/release_$$level.log 2>&1 || status=1; \
	  echo "eq_$$level release: $$(tail -n 1 $(BUILD)/release_$$level.log)"; \
	done; \
	exit $$status

$(foreach level,$(LEVELS),$(eval targets-final-$(level): ; \
  openroad -python -no_init -no_splash -exit scripts/check_targets.py $(level) $(BUILD)/$(level)/6_final.odb \
  flow/$(level)/setup.tcl final))

# LAYOUT PICTURES
# Drawn from the final GDS; the top's GDS holds its partitions' GDS.
.PHONY: $(addprefix picture-,$(LEVELS))
$(foreach level,lane estimator,$(eval picture-$(level): ; \
  $(PYTHON_EXE) flow/lib/gds_image.py $(BUILD)/$(level)/6_final.gds \
  $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyp runs/$(level)_final.png 1000))
picture-top:
	$(PYTHON_EXE) flow/lib/gds_image.py $(BUILD)/top/6_final.gds $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyp \
	  runs/top_final.png 1200 top
