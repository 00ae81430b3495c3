# ===========================================================================
# Makefile  Iller-GPD build, flow and sign-off targets
# ===========================================================================

SHELL        := /bin/bash
.SHELLFLAGS  := -eu -o pipefail -c
.DELETE_ON_ERROR:
.SECONDARY:

export FLOW_HOME ?= /opt/orfs/flow
# ABC hangs on a long temporary path
export TMPDIR    := /tmp

BUILD    ?= build
THREADS  ?= 4
YOSYS    ?= yosys
OPENROAD ?= openroad
SIGNOFF  ?= signoff
TIME     := /usr/bin/time -f '%e s, %M kB'

.PHONY: all ci FORCE
all: lane-gpl lane-place

# ===========================================================================
# Levels
# ===========================================================================
#
# Each level NAME sets NAME_RTL, NAME_PARAMS, NAME_BLACKBOXES,
# NAME_PERIOD_PS and NAME_MODES, and keeps its stage scripts in flow/NAME/.
# The stages below serve every level and write build/NAME/.

iller_lane_RTL        := $(sort $(wildcard rtl/common/*.sv)) $(sort $(wildcard rtl/lane/*.sv))
iller_lane_PARAMS     :=
iller_lane_BLACKBOXES :=
iller_lane_PERIOD_PS  := 889
iller_lane_MODES      := func shift

# ===========================================================================
# Content hashes
# ===========================================================================
#
# A stage is redone when the content of its inputs changes. Its hash file is
# rewritten only then, and make compares the stage result with that file.
# Arguments: input files, settings text, command printing the tool version.

define stage_hash
	@mkdir -p $(@D)
	@{ sha256sum $(1); echo '$(2)'; $(3); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(@F): inputs changed"; fi
endef

# Tool output goes to a log, whose end is shown when the tool fails
define run_logged
	@mkdir -p $(@D)/logs
	@echo "$(1): $(@F)"
	@$(TIME) -o $(@D)/logs/$(basename $(@F)).time env $(2) > $(@D)/logs/$(basename $(@F)).log 2>&1 \
	  || { tail -30 $(@D)/logs/$(basename $(@F)).log; exit 1; }
endef

FLOW_SCRIPTS  = $(wildcard flow/common/*) $(wildcard flow/$*/*) $(wildcard constraints/$*.*.sdc)
OPENROAD_RUN  = LEVEL=$* BUILD_DIR=$(@D) THREADS=$(THREADS) $(OPENROAD) -threads $(THREADS) -no_init -no_splash -exit

# ---------------------------------------------------------------------------
# Synthesis
# ---------------------------------------------------------------------------

$(BUILD)/%/1_synth.hash: FORCE
	$(call stage_hash,$($*_RTL) $(wildcard flow/synth/*) flow/common/platform.tcl,$($*_PARAMS) | $($*_BLACKBOXES) | $($*_PERIOD_PS),$(YOSYS) -V)

$(BUILD)/%/1_synth.v: $(BUILD)/%/1_synth.hash
	$(call run_logged,yosys,DESIGN=$* RESULT=$@ REPORT_DIR=$(@D)/reports \
	  RTL_FILES='$($*_RTL)' SYNTH_PARAMS='$($*_PARAMS)' SYNTH_BLACKBOXES='$($*_BLACKBOXES)' \
	  CLOCK_PERIOD_PS=$($*_PERIOD_PS) $(YOSYS) -c flow/synth/synth.tcl)

# ---------------------------------------------------------------------------
# Floorplan: scan swap, outline, pins, taps, power grid
# ---------------------------------------------------------------------------

$(BUILD)/%/2_floorplan.hash: $(BUILD)/%/1_synth.v FORCE
	$(call stage_hash,$< $(FLOW_SCRIPTS),$(THREADS),$(OPENROAD) -version)

$(BUILD)/%/2_floorplan.odb: $(BUILD)/%/2_floorplan.hash
	$(call run_logged,openroad,NETLIST=$(@D)/1_synth.v RESULT=$@ $(OPENROAD_RUN) flow/common/floorplan.tcl)

# ---------------------------------------------------------------------------
# Placement
# ---------------------------------------------------------------------------

$(BUILD)/%/3_1_gpl.hash: $(BUILD)/%/2_floorplan.odb FORCE
	$(call stage_hash,$< $(FLOW_SCRIPTS),$(THREADS),$(OPENROAD) -version)

$(BUILD)/%/3_1_gpl.odb: $(BUILD)/%/3_1_gpl.hash
	$(call run_logged,openroad,INPUT=$(@D)/2_floorplan.odb RESULT=$@ $(OPENROAD_RUN) flow/common/global_place.tcl)

# Unconstrained endpoints, names that match nothing, illegal macros and
# unconnected supplies, once for each mode
$(BUILD)/%/3_1_gpl_checks.txt: $(BUILD)/%/3_1_gpl.odb
	@mkdir -p $(@D)/logs
	@status=0; for mode in $($*_MODES); do \
	  echo "checks: $* $$mode"; \
	  env MODE=$$mode INPUT=$< RESULT=$(@D)/reports/3_1_gpl_checks.$$mode.txt $(OPENROAD_RUN) flow/common/check_placed.tcl \
	    > $(@D)/logs/3_1_gpl_checks.$$mode.log 2>&1 || status=1; \
	  cat $(@D)/reports/3_1_gpl_checks.$$mode.txt 2>/dev/null || tail -20 $(@D)/logs/3_1_gpl_checks.$$mode.log; \
	done; \
	[ $$status -eq 0 ] && cat $(foreach mode,$($*_MODES),$(@D)/reports/3_1_gpl_checks.$(mode).txt) > $@

$(BUILD)/%/3_place.hash: $(BUILD)/%/3_1_gpl.odb FORCE
	$(call stage_hash,$< $(FLOW_SCRIPTS),$(THREADS),$(OPENROAD) -version)

$(BUILD)/%/3_place.odb: $(BUILD)/%/3_place.hash
	$(call run_logged,openroad,INPUT=$(@D)/3_1_gpl.odb RESULT=$@ $(OPENROAD_RUN) flow/common/place.tcl)

# ===========================================================================
# Lane partition
# ===========================================================================

LANE := $(BUILD)/iller_lane

.PHONY: lane-synth lane-floorplan lane-gpl lane-place lane-early
lane-synth:     $(LANE)/1_synth.v
lane-floorplan: $(LANE)/2_floorplan.odb
lane-gpl:       $(LANE)/3_1_gpl_checks.txt
lane-place:     $(LANE)/3_place.odb

lane-early: $(LANE)/3_place.odb
	$(SIGNOFF) run signoff/iller_lane.toml --early $< --out $(LANE)/early

# ===========================================================================
# Continuous integration
# ===========================================================================

ci: lane-gpl
	$(SIGNOFF) run signoff/iller_lane.toml --only lock,design,bench --out $(LANE)/ci
	$(SIGNOFF) run signoff/iller_lane.toml --early $(LANE)/3_1_gpl.odb --out $(LANE)/ci-early

FORCE:

# ===========================================================================
# Top level
# ===========================================================================
#
# The partitions are black boxes in the top's synthesis and hard blocks in
# its layout. Until the partition's own views exist, the top is placed
# against stand-in views written from the partition's latest database.

iller_gpd_RTL        := $(sort $(wildcard rtl/common/*.sv)) $(sort $(wildcard rtl/lane/*.sv)) \
                        $(sort $(wildcard rtl/top/*.sv)) $(FLOW_HOME)/platforms/asap7/verilog/fakeram_256x64.v
iller_gpd_PARAMS     :=
iller_gpd_BLACKBOXES := iller_lane fakeram_256x64
iller_gpd_PERIOD_PS  := 889
iller_gpd_MODES      := func shift

TOP := $(BUILD)/iller_gpd
TOP_VIEWS = $(wildcard $(TOP)/lane_abstract.lef $(TOP)/lane_abstract_*.lib $(LANE)/views/iller_lane.lef $(LANE)/views/iller_lane_*.lib)

# Stand-in views of the partition, written from its latest database in one
# session for each corner. They are made on request only, so that a top
# run never starts a stage of the partition.
LANE_LATEST = $(lastword $(wildcard $(LANE)/2_floorplan.odb $(LANE)/3_1_gpl.odb $(LANE)/3_place.odb))

.PHONY: top-lane-views
top-lane-views:
	@test -n "$(LANE_LATEST)" || { echo "top-lane-views: no partition database in $(LANE)"; exit 1; }
	@mkdir -p $(TOP)/logs
	@for corner in slow fast; do \
	  echo "openroad: lane_abstract_$$corner.lib from $(notdir $(LANE_LATEST))"; \
	  CORNER=$$corner INPUT=$(LANE_LATEST) SDC=constraints/iller_lane.func.sdc RESULT=$(TOP)/lane_abstract \
	    $(OPENROAD) -threads $(THREADS) -no_init -no_splash -exit flow/iller_gpd/lane_abstract.tcl \
	    > $(TOP)/logs/lane_abstract_$$corner.log 2>&1 || { tail -30 $(TOP)/logs/lane_abstract_$$corner.log; exit 1; }; \
	done

# The partition's views join the floorplan's inputs
$(TOP)/2_floorplan.hash: $(TOP)/1_synth.v FORCE
	$(call stage_hash,$(TOP)/1_synth.v $(TOP_VIEWS) $(wildcard flow/common/* flow/iller_gpd/* constraints/iller_gpd.*.sdc),$(THREADS),$(OPENROAD) -version)

.PHONY: top-synth top-floorplan top-gpl top-place top-check
top-synth:     $(TOP)/1_synth.v
top-floorplan: $(TOP)/2_floorplan.odb
top-gpl:       $(TOP)/3_1_gpl_checks.txt
top-place:     $(TOP)/3_place.odb

# Floorplan and scan targets of both levels on their placed databases. It
# builds nothing, and a missing database fails its level.
top-check:
	@status=0; \
	for level in iller_lane iller_gpd; do \
	  CHECK_LEVEL=$$level CHECK_DB=$(BUILD)/$$level/3_place.odb \
	    $(OPENROAD) -no_init -no_splash -exit flow/check/floorplan_check.tcl || status=1; \
	done; \
	exit $$status
