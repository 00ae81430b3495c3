# ===========================================================================
# handoff.mk  Hand-off views of both levels and their checks
# ===========================================================================

HANDOFF_DIR     ?= $(BUILD)/handoff
RUN             ?= unnamed
LANE_COMMIT     ?= unrecorded
TOP_COMMIT      ?= unrecorded
HANDOFF_JOBS    ?= 3

HANDOFF_WORK     = $(HANDOFF_DIR)/work
HANDOFF_CHECKS   = $(HANDOFF_DIR)/checks
LANE_HANDOFF     = $(HANDOFF_DIR)/iller_lane
TOP_HANDOFF      = $(HANDOFF_DIR)/iller_gpd
HANDOFF_OPENROAD = $(OPENROAD) -threads 1 -no_init -no_splash -exit
HANDOFF_STA      = sta -threads 1 -no_init -no_splash -exit

# Commit of the checkout that writes the views, marked when it has changes
HANDOFF_COMMIT   = $(shell git rev-parse --short HEAD)$(shell git status --porcelain --untracked-files=no | grep -q . && echo -dirty)

corner_ss      := slow
corner_tt      := typical
corner_ff      := fast
code_slow      := ss
code_typical   := tt
code_fast      := ff

.PHONY: handoff handoff-lane handoff-top handoff-check handoff-selftest

# The views are taken from the routed levels, which this builds nothing of
handoff:
	@$(MAKE) --no-print-directory handoff-lane
	@$(MAKE) --no-print-directory handoff-top
	@$(MAKE) --no-print-directory handoff-check

# ===========================================================================
# Views of each level
# ===========================================================================

# Flow results taken into a level's folder, as source:name:make target.
# Each is linked where the file system allows, and copied otherwise.
LANE_TAKEN = $(LANE)/6_final.odb:iller_lane.odb:lane-route \
             $(LANE)/6_final.gds:iller_lane.gds:lane-gds \
             $(LANE)/6_final.v:iller_lane.v:lane-route \
             $(LANE)/6_final.spef:iller_lane.spef:lane-route \
             $(LANE)/views/iller_lane.lef:iller_lane.lef:lane-views \
             $(LANE)/views/iller_lane_ss.lib:iller_lane_ss.lib:lane-views \
             $(LANE)/views/iller_lane_tt.lib:iller_lane_tt.lib:lane-views \
             $(LANE)/views/iller_lane_ff.lib:iller_lane_ff.lib:lane-views \
             $(LANE)/views/iller_lane.func.sdc:iller_lane.func.sdc:lane-views \
             $(LANE)/views/iller_lane.shift.sdc:iller_lane.shift.sdc:lane-views

TOP_TAKEN  = $(TOP)/6_final.odb:iller_gpd.odb:top-route \
             $(TOP)/6_final.gds:iller_gpd.gds:top-gds \
             $(TOP)/6_final.v:iller_gpd.v:top-route \
             $(TOP)/6_final.spef:iller_gpd.spef:top-route

# Arguments: the level's folder, taken files, commit of the level's run
define handoff_take
rm -rf $(1) && mkdir -p $(1) $(HANDOFF_WORK); \
records=$(HANDOFF_WORK)/$(notdir $(1)).records; \
: > $$records; \
for entry in $(2); do \
  IFS=: read -r source name target <<< "$$entry"; \
  test -s $$source || { echo "handoff: $$source is missing"; exit 1; }; \
  ln -f $$source $(1)/$$name 2>/dev/null || cp $$source $(1)/$$name; \
  printf '%s\tmake %s\t%s\n' $$name $$target $(3) >> $$records; \
done
endef

# Arguments: the level's folder, name, command
define handoff_record
printf '%s\t%s\t%s\n' $(2) "$(3)" $(HANDOFF_COMMIT) >> $(HANDOFF_WORK)/$(notdir $(1)).records
endef

handoff-lane:
	@echo "handoff: iller_lane"
	@$(call handoff_take,$(LANE_HANDOFF),$(LANE_TAKEN),$(LANE_COMMIT))
	@$(MAKE) --no-print-directory $(LANE_HANDOFF)/iller_lane.pin_order.txt
	@$(call handoff_record,$(LANE_HANDOFF),iller_lane.pin_order.txt,make handoff (checks/handoff/pin_order.tcl))
	@tclsh checks/handoff/manifest.tcl $(LANE_HANDOFF) iller_lane $(RUN) $(HANDOFF_WORK)/iller_lane.records

handoff-top:
	@echo "handoff: iller_gpd"
	@$(call handoff_take,$(TOP_HANDOFF),$(TOP_TAKEN),$(TOP_COMMIT))
	@for mode in func shift; do \
	  cp constraints/iller_gpd.$$mode.sdc $(TOP_HANDOFF)/; \
	  $(call handoff_record,$(TOP_HANDOFF),iller_gpd.$$mode.sdc,cp constraints/iller_gpd.$$mode.sdc); \
	done
	@$(HANDOFF_STITCH)
	@$(MAKE) --no-print-directory -j $(HANDOFF_JOBS) $(foreach code,ss tt ff,$(TOP_HANDOFF)/iller_gpd_$(code).lib) \
	  $(TOP_HANDOFF)/iller_gpd.lef $(TOP_HANDOFF)/iller_gpd.pin_order.txt
	@for code in ss tt ff; do \
	  $(call handoff_record,$(TOP_HANDOFF),iller_gpd_$$code.lib,make handoff (checks/handoff/top_model.tcl$(comma) merge_model.tcl)); \
	done
	@$(call handoff_record,$(TOP_HANDOFF),iller_gpd.lef,make handoff (checks/handoff/top_abstract.tcl))
	@$(call handoff_record,$(TOP_HANDOFF),iller_gpd.pin_order.txt,make handoff (checks/handoff/pin_order.tcl))
	@tclsh checks/handoff/manifest.tcl $(TOP_HANDOFF) iller_gpd $(RUN) $(HANDOFF_WORK)/iller_gpd.records

# ---------------------------------------------------------------------------
# Pin order and abstract from the database
# ---------------------------------------------------------------------------

$(HANDOFF_DIR)/%.pin_order.txt:
	@echo "openroad: pin order of $(notdir $*)"
	@mkdir -p $(HANDOFF_WORK)
	@DATABASE=$(@D)/$(notdir $*).odb RESULT=$@ \
	  $(HANDOFF_OPENROAD) checks/handoff/pin_order.tcl > $(HANDOFF_WORK)/$(notdir $*).pin_order.log 2>&1 \
	  || { tail -20 $(HANDOFF_WORK)/$(notdir $*).pin_order.log; exit 1; }

$(TOP_HANDOFF)/iller_gpd.lef:
	@echo "openroad: abstract of iller_gpd"
	@DATABASE=$(TOP_HANDOFF)/iller_gpd.odb RESULT=$@ \
	  $(HANDOFF_OPENROAD) checks/handoff/top_abstract.tcl > $(HANDOFF_WORK)/iller_gpd.abstract.log 2>&1 \
	  || { tail -20 $(HANDOFF_WORK)/iller_gpd.abstract.log; exit 1; }

# ---------------------------------------------------------------------------
# Timing model of the top
# ---------------------------------------------------------------------------

# Constraints of both levels without set_driving_cell, for the model
HANDOFF_SDC = $(HANDOFF_WORK)/constraints

$(HANDOFF_SDC)/%.sdc: constraints/%.sdc
	@mkdir -p $(@D)
	@sed '/^\s*set_driving_cell\s/d' $< > $@

# One flat session for each mode and corner, named MODE_CODE, each with one
# corner loaded, so that the fast model gets no slow delays. It reads the
# hand-off's own links, because a prerequisite in the flow's folder would
# start the flow's stages.
$(HANDOFF_WORK)/iller_gpd/%.lib: $(LANE_HANDOFF)/iller_lane.v $(LANE_HANDOFF)/iller_lane.spef \
                                 $(TOP_HANDOFF)/iller_gpd.v $(TOP_HANDOFF)/iller_gpd.spef checks/handoff/top_model.tcl \
                                 $(patsubst constraints/%,$(HANDOFF_SDC)/%,$(wildcard constraints/*.sdc))
	@echo "sta: timing model of iller_gpd, $*"
	@mkdir -p $(@D)/logs
	@FLAT_LEVEL=iller_gpd FLAT_MODE=$(word 1,$(subst _, ,$*)) FLAT_CORNER=$(corner_$(word 2,$(subst _, ,$*))) \
	  FLAT_CONSTRAINTS=$(HANDOFF_SDC) $(HANDOFF_FLAT) RESULT=$@ \
	  $(HANDOFF_STA) checks/handoff/top_model.tcl > $(@D)/logs/$*.log 2>&1 \
	  || { tail -20 $(@D)/logs/$*.log; exit 1; }

# Port timing of the functional model, with the scan ports of the shift one
# and the supply ports, which the views check holds to the database's
TOP_SUPPLIES := VDD VSS

$(TOP_HANDOFF)/iller_gpd_%.lib: $(HANDOFF_WORK)/iller_gpd/func_%.lib $(HANDOFF_WORK)/iller_gpd/shift_%.lib
	@tclsh checks/handoff/merge_model.tcl $^ $@ iller_gpd_$* $(TOP_SUPPLIES)

# ===========================================================================
# Checks
# ===========================================================================

# Difference allowed between the model's port timing and flat timing (ps).
# The model's arcs do not follow the transition that the constraints'
# driving cell gives a clock port, and on runs lane-route-3 and top-route-2
# this put the top's latest scan outputs up to 12 ps after flat timing's.
MODEL_MARGIN_PS ?= 20

# Level.mode.corner of each comparison. The lane's views are written in
# func only.
MODEL_TABLES = iller_lane.func.slow iller_lane.func.fast \
               iller_gpd.func.slow iller_gpd.func.fast iller_gpd.shift.slow iller_gpd.shift.fast

# Flat sessions read the hand-off netlists and parasitics
HANDOFF_FLAT = ILLER_LANE_BUILD=$(BUILD)/iller_lane ILLER_GPD_BUILD=$(BUILD)/iller_gpd \
  ILLER_LANE_SIGNOFF=$(HANDOFF_CHECKS)/none ILLER_GPD_SIGNOFF=$(HANDOFF_CHECKS)/none \
  ILLER_LANE_NETLIST=$(LANE_HANDOFF)/iller_lane.v ILLER_LANE_SPEF=$(LANE_HANDOFF)/iller_lane.spef \
  ILLER_GPD_NETLIST=$(TOP_HANDOFF)/iller_gpd.v ILLER_GPD_SPEF=$(TOP_HANDOFF)/iller_gpd.spef \
  FLAT_STITCH_DIR=$(HANDOFF_WORK)/flat/stitched

# The top's flat sessions read parasitics stitched from the hand-off files
HANDOFF_STITCH = $(MAKE) --no-print-directory flat-stitch FLAT_OUT=$(HANDOFF_WORK)/flat FLAT_LEVELS=iller_gpd FLAT_STITCH_CODES='SS FF TT' $(HANDOFF_FLAT)

# The top's merged model is compared in func without its scan ports and in
# shift on its scan ports alone
port_set = $(if $(filter iller_gpd,$(1)),$(if $(filter shift,$(2)),scan,functional),all)

# Stem words of a comparison: level, mode and corner
stem_word = $(word $(1),$(subst ., ,$*))

$(HANDOFF_CHECKS)/%.flat.tsv: FORCE
	@echo "sta: flat port timing, $*"
	@mkdir -p $(@D)/logs
	@FLAT_LEVEL=$(call stem_word,1) FLAT_MODE=$(call stem_word,2) FLAT_CORNER=$(call stem_word,3) $(HANDOFF_FLAT) \
	  PORT_VIEW=flat PORT_SET=$(call port_set,$(call stem_word,1),$(call stem_word,2)) \
	  MODEL_SDC=$(@D)/$*.ports.sdc MODEL_WRAPPER=$(@D)/$*.wrapper.v RESULT=$@ \
	  $(HANDOFF_STA) checks/handoff/port_timing.tcl > $(@D)/logs/$*.flat.log 2>&1 \
	  || { tail -20 $(@D)/logs/$*.flat.log; exit 1; }

$(HANDOFF_CHECKS)/%.model.tsv: $(HANDOFF_CHECKS)/%.flat.tsv
	@echo "sta: model port timing, $*"
	@PORT_VIEW=model PORT_LEVEL=$(call stem_word,1) PORT_MODE=$(call stem_word,2) PORT_CORNER=$(call stem_word,3) \
	  PORT_SET=$(call port_set,$(call stem_word,1),$(call stem_word,2)) \
	  MODEL_LIB=$(HANDOFF_DIR)/$(call stem_word,1)/$(call stem_word,1)_$(code_$(call stem_word,3)).lib \
	  MODEL_SDC=$(@D)/$*.ports.sdc MODEL_WRAPPER=$(@D)/$*.wrapper.v RESULT=$@ \
	  $(HANDOFF_STA) checks/handoff/port_timing.tcl > $(@D)/logs/$*.model.log 2>&1 \
	  || { tail -20 $(@D)/logs/$*.model.log; exit 1; }

# Every check runs even after a failure, and summary.txt gathers them
handoff-check:
	@rm -rf $(HANDOFF_CHECKS) && mkdir -p $(HANDOFF_CHECKS)
	@$(HANDOFF_STITCH)
	@status=0; \
	for level in iller_lane iller_gpd; do \
	  folder=$(HANDOFF_DIR)/$$level; \
	  VIEW_LEVEL=$$level VIEW_LEF=$$folder/$$level.lef VIEW_PIN_ORDER=$$folder/$$level.pin_order.txt \
	  VIEW_LIBS="$$folder/$${level}_ss.lib $$folder/$${level}_tt.lib $$folder/$${level}_ff.lib" \
	    $(HANDOFF_OPENROAD) checks/handoff/views_check.tcl > $(HANDOFF_CHECKS)/views.$$level.txt 2>&1 || status=1; \
	  DATABASE=$$folder/$$level.odb PIN_ORDER=$$folder/$$level.pin_order.txt \
	    $(HANDOFF_OPENROAD) checks/handoff/pin_check.tcl > $(HANDOFF_CHECKS)/pins.$$level.txt 2>&1 || status=1; \
	done; \
	$(MAKE) --no-print-directory -k -j $(HANDOFF_JOBS) $(foreach table,$(MODEL_TABLES),$(HANDOFF_CHECKS)/$(table).model.tsv) || status=1; \
	for level in iller_lane iller_gpd; do \
	  tables=""; \
	  for table in $(MODEL_TABLES); do \
	    case $$table in $$level.*) tables="$$tables $(HANDOFF_CHECKS)/$$table.flat.tsv $(HANDOFF_CHECKS)/$$table.model.tsv";; esac; \
	  done; \
	  tclsh checks/handoff/compare_ports.tcl $(MODEL_MARGIN_PS) $(HANDOFF_CHECKS)/model.$$level.txt $$tables \
	    > /dev/null 2>&1 || status=1; \
	done; \
	for level in iller_lane iller_gpd; do for check in views pins model; do \
	  grep -h -E "^(PASS|FAIL) " $(HANDOFF_CHECKS)/$$check.$$level.txt 2>/dev/null | tail -1 | grep . \
	    || echo "FAIL $$check of $$level: no result"; \
	done; done | tee $(HANDOFF_CHECKS)/summary.txt; \
	! grep -q '^FAIL' $(HANDOFF_CHECKS)/summary.txt && exit $$status

# ===========================================================================
# Each check seen failing on a bad input
# ===========================================================================

# On the lane's hand-off views: a Liberty file with one pin renamed, an
# abstract with all of M7 blocked, a database with one pin moved along its
# edge, and a model with one setup arc made 50 ps longer
HANDOFF_SELFTEST = $(HANDOFF_DIR)/selftest

handoff-selftest:
	@test -s $(LANE_HANDOFF)/manifest.txt || { echo "handoff-selftest: run make handoff-lane first"; exit 1; }
	@rm -rf $(HANDOFF_SELFTEST) && mkdir -p $(HANDOFF_SELFTEST)
	@sed 's/pin("dsk_align")/pin("dsk_aligned_in")/' $(LANE_HANDOFF)/iller_lane_ss.lib > $(HANDOFF_SELFTEST)/renamed_pin.lib
	@if VIEW_LEVEL=iller_lane VIEW_LEF=$(LANE_HANDOFF)/iller_lane.lef VIEW_PIN_ORDER=$(LANE_HANDOFF)/iller_lane.pin_order.txt \
	    VIEW_LIBS=$(HANDOFF_SELFTEST)/renamed_pin.lib \
	    $(HANDOFF_OPENROAD) checks/handoff/views_check.tcl > $(HANDOFF_SELFTEST)/renamed_pin.txt 2>&1; then \
	  echo "views check passed a Liberty file with a renamed pin"; exit 1; fi
	@grep -q '^FAIL views: renamed_pin.lib lacks 1 ports: dsk_align' $(HANDOFF_SELFTEST)/renamed_pin.txt \
	  || { tail -5 $(HANDOFF_SELFTEST)/renamed_pin.txt; exit 1; }
	@echo "views check fails the renamed pin, as it must"
	@sed 's/^  OBS *$$/  OBS\n    LAYER M7 ;\n     RECT  0 0 56.052 68.58 ;/' $(LANE_HANDOFF)/iller_lane.lef > $(HANDOFF_SELFTEST)/blocked_m7.lef
	@if VIEW_LEVEL=iller_lane VIEW_LEF=$(HANDOFF_SELFTEST)/blocked_m7.lef VIEW_PIN_ORDER=$(LANE_HANDOFF)/iller_lane.pin_order.txt \
	    VIEW_LIBS=$(LANE_HANDOFF)/iller_lane_ss.lib \
	    $(HANDOFF_OPENROAD) checks/handoff/views_check.tcl > $(HANDOFF_SELFTEST)/blocked_m7.txt 2>&1; then \
	  echo "views check passed an abstract with M7 blocked"; exit 1; fi
	@grep -q '^FAIL views: blocked_m7.lef leaves 0.0 % of M7 free' $(HANDOFF_SELFTEST)/blocked_m7.txt \
	  || { tail -5 $(HANDOFF_SELFTEST)/blocked_m7.txt; exit 1; }
	@echo "views check fails the abstract with M7 blocked, as it must"
	@DATABASE=$(LANE_HANDOFF)/iller_lane.odb PORT=core_clk DISTANCE_UM=1.728 RESULT=$(HANDOFF_SELFTEST)/moved_pin.odb \
	  $(HANDOFF_OPENROAD) checks/handoff/moved_pin.tcl > $(HANDOFF_SELFTEST)/moved_pin.log 2>&1
	@if DATABASE=$(HANDOFF_SELFTEST)/moved_pin.odb PIN_ORDER=$(LANE_HANDOFF)/iller_lane.pin_order.txt \
	    $(HANDOFF_OPENROAD) checks/handoff/pin_check.tcl > $(HANDOFF_SELFTEST)/moved_pin.txt 2>&1; then \
	  echo "pin order check passed a moved pin"; exit 1; fi
	@grep -q '^FAIL pin order: core_clk: x_um' $(HANDOFF_SELFTEST)/moved_pin.txt \
	  || { tail -5 $(HANDOFF_SELFTEST)/moved_pin.txt; exit 1; }
	@echo "pin order check fails the moved pin, as it must"
	@tclsh checks/handoff/changed_model.tcl $(LANE_HANDOFF)/iller_lane_ss.lib $(HANDOFF_SELFTEST)/changed_arc.lib dsk_align setup_rising 50
	@FLAT_LEVEL=iller_lane FLAT_MODE=func FLAT_CORNER=slow $(HANDOFF_FLAT) PORT_VIEW=flat PORT_SET=all \
	  MODEL_SDC=$(HANDOFF_SELFTEST)/ports.sdc MODEL_WRAPPER=$(HANDOFF_SELFTEST)/wrapper.v RESULT=$(HANDOFF_SELFTEST)/flat.tsv \
	  $(HANDOFF_STA) checks/handoff/port_timing.tcl > $(HANDOFF_SELFTEST)/flat.log 2>&1
	@PORT_VIEW=model PORT_LEVEL=iller_lane PORT_MODE=func PORT_CORNER=slow PORT_SET=all MODEL_LIB=$(HANDOFF_SELFTEST)/changed_arc.lib \
	  MODEL_SDC=$(HANDOFF_SELFTEST)/ports.sdc MODEL_WRAPPER=$(HANDOFF_SELFTEST)/wrapper.v RESULT=$(HANDOFF_SELFTEST)/model.tsv \
	  $(HANDOFF_STA) checks/handoff/port_timing.tcl > $(HANDOFF_SELFTEST)/model.log 2>&1
	@if tclsh checks/handoff/compare_ports.tcl $(MODEL_MARGIN_PS) $(HANDOFF_SELFTEST)/changed_arc.txt \
	    $(HANDOFF_SELFTEST)/flat.tsv $(HANDOFF_SELFTEST)/model.tsv; then \
	  echo "model timing check passed a changed arc"; exit 1; fi
	@grep -q '^dsk_align  *setup_required .* FAIL$$' $(HANDOFF_SELFTEST)/changed_arc.txt \
	  || { tail -5 $(HANDOFF_SELFTEST)/changed_arc.txt; exit 1; }
	@grep -c ' FAIL$$' $(HANDOFF_SELFTEST)/changed_arc.txt | grep -qx 1 \
	  || { echo "model timing check failed more than the changed arc"; exit 1; }
	@echo "model timing check fails the changed arc, as it must"
