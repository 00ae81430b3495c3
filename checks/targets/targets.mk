# ===========================================================================
# targets.mk  Layout targets that sign-off does not measure
# ===========================================================================

SIGNOFF_OUT            ?= $(BUILD)/signoff
TARGETS_DIR            ?= $(BUILD)/targets
TARGETS_LANE_FLOORPLAN ?= $(BUILD)/iller_lane/2_floorplan.odb
TARGETS_LANE_DB        ?= $(BUILD)/iller_lane/6_final.odb
TARGETS_LANE_SIGNOFF   ?= $(SIGNOFF_OUT)/iller_lane
TARGETS_TOP_FLOORPLAN  ?= $(BUILD)/iller_gpd/2_floorplan.odb
TARGETS_TOP_DB         ?= $(BUILD)/iller_gpd/6_final.odb
TARGETS_TOP_SIGNOFF    ?= $(SIGNOFF_OUT)/iller_gpd

TARGETS_LEVELS   = iller_lane:$(TARGETS_LANE_FLOORPLAN):$(TARGETS_LANE_DB) \
                   iller_gpd:$(TARGETS_TOP_FLOORPLAN):$(TARGETS_TOP_DB)
TARGETS_OPENROAD = $(OPENROAD) -no_init -no_splash -exit
TARGETS_SELFTEST = $(TARGETS_DIR)/selftest

.PHONY: targets targets-selftest

# Every level is checked even after a failure, and the result lines are
# gathered in targets.txt
targets:
	@mkdir -p $(TARGETS_DIR)
	@status=0; \
	for entry in $(TARGETS_LEVELS); do \
	  IFS=: read -r level floorplan final <<< "$$entry"; \
	  TARGET_LEVEL=$$level FLOORPLAN_DB=$$floorplan FINAL_DB=$$final \
	    $(TARGETS_OPENROAD) checks/targets/targets.tcl > $(TARGETS_DIR)/$$level.log 2>&1 || status=1; \
	  grep -E '^(PASS|FAIL) ' $(TARGETS_DIR)/$$level.log || { tail -5 $(TARGETS_DIR)/$$level.log; status=1; }; \
	done; \
	tclsh checks/targets/ir_share.tcl $(TARGETS_LANE_SIGNOFF) $(TARGETS_LANE_DB) \
	  $(TARGETS_TOP_SIGNOFF) $(TARGETS_TOP_DB) > $(TARGETS_DIR)/ir_share.log 2>&1 || status=1; \
	cat $(TARGETS_DIR)/ir_share.log; \
	cat $(TARGETS_DIR)/*.log | grep -E '^(PASS|FAIL) ' > $(TARGETS_DIR)/targets.txt || true; \
	echo "targets: $$(grep -c '^FAIL' $(TARGETS_DIR)/targets.txt || true) failed"; \
	exit $$status

# ===========================================================================
# Each target seen failing on a bad input
# ===========================================================================

# Arguments: case name, the key that must fail, the check's command, and
# the cause that its line must give
define targets_expect_fail
	@echo "targets-selftest: $(1)"
	@if $(3) > $(TARGETS_SELFTEST)/$(1).txt 2>&1; then \
	  echo "targets-selftest: the check passed the $(1) input"; exit 1; fi
	@grep "^FAIL $(2) .*$(4)" $(TARGETS_SELFTEST)/$(1).txt || { tail -20 $(TARGETS_SELFTEST)/$(1).txt; exit 1; }
endef

# Arguments: case name, the script in tests/cases, the database it edits
define targets_bad_database
	@mkdir -p $(TARGETS_SELFTEST)
	@INPUT=$(3) RESULT=$(TARGETS_SELFTEST)/$(1).odb $(TARGETS_OPENROAD) tests/cases/$(2) \
	  > $(TARGETS_SELFTEST)/$(1).log 2>&1 || { tail -20 $(TARGETS_SELFTEST)/$(1).log; exit 1; }
endef

LANE_TARGETS = TARGET_LEVEL=iller_lane FLOORPLAN_DB=$(TARGETS_LANE_FLOORPLAN) FINAL_DB=$(TARGETS_LANE_DB)
TOP_TARGETS  = TARGET_LEVEL=iller_gpd FLOORPLAN_DB=$(TARGETS_TOP_FLOORPLAN) FINAL_DB=$(TARGETS_TOP_DB)

targets-selftest:
	@rm -rf $(TARGETS_SELFTEST)
	$(call targets_bad_database,slvt,targets_slvt.tcl,$(TARGETS_LANE_DB))
	$(call targets_expect_fail,slvt,iller_lane.slvt_share,$(LANE_TARGETS) FINAL_DB=$(TARGETS_SELFTEST)/slvt.odb \
	  $(TARGETS_OPENROAD) checks/targets/targets.tcl)
	$(call targets_bad_database,utilization,targets_utilization.tcl,$(TARGETS_LANE_FLOORPLAN))
	$(call targets_expect_fail,utilization,iller_lane.utilization,$(LANE_TARGETS) FLOORPLAN_DB=$(TARGETS_SELFTEST)/utilization.odb \
	  $(TARGETS_OPENROAD) checks/targets/targets.tcl)
	$(call targets_bad_database,channel,targets_channel.tcl,$(TARGETS_TOP_DB))
	$(call targets_expect_fail,channel,iller_gpd.channels,$(TOP_TARGETS) FINAL_DB=$(TARGETS_SELFTEST)/channel.odb \
	  $(TARGETS_OPENROAD) checks/targets/targets.tcl)
	$(call targets_bad_database,stripe,targets_stripe.tcl,$(TARGETS_TOP_DB))
	$(call targets_expect_fail,stripe,iller_gpd.m7_reservation,$(TOP_TARGETS) FINAL_DB=$(TARGETS_SELFTEST)/stripe.odb \
	  $(TARGETS_OPENROAD) checks/targets/targets.tcl,stripes not of one width)
	$(call targets_bad_database,fabric_wire,targets_fabric_wire.tcl,$(TARGETS_TOP_DB))
	$(call targets_expect_fail,fabric_wire,iller_gpd.m7_reservation,$(TOP_TARGETS) FINAL_DB=$(TARGETS_SELFTEST)/fabric_wire.odb \
	  $(TARGETS_OPENROAD) checks/targets/targets.tcl,signal wires in stripes)
	@tclsh tests/cases/targets_ir_report.tcl $(TARGETS_SELFTEST)/ir_high/iller_lane iller_lane $(TARGETS_LANE_DB) VDD 0.6 VSS 0.3
	@tclsh tests/cases/targets_ir_report.tcl $(TARGETS_SELFTEST)/ir_high/iller_gpd iller_gpd $(TARGETS_TOP_DB) VDD 1.95 VSS 0.5
	$(call targets_expect_fail,ir_high,iller_lane.ir_share,tclsh checks/targets/ir_share.tcl \
	  $(TARGETS_SELFTEST)/ir_high/iller_lane $(TARGETS_LANE_DB) $(TARGETS_SELFTEST)/ir_high/iller_gpd $(TARGETS_TOP_DB))
	@grep "^FAIL iller_gpd.ir_total " $(TARGETS_SELFTEST)/ir_high.txt
	@grep "^PASS iller_gpd.ir_share " $(TARGETS_SELFTEST)/ir_high.txt
	@tclsh tests/cases/targets_ir_report.tcl $(TARGETS_SELFTEST)/ir_missing/iller_lane iller_lane $(TARGETS_LANE_DB) VDD 0.3 VSS 0.3
	$(call targets_expect_fail,ir_missing,iller_gpd.ir_share,tclsh checks/targets/ir_share.tcl \
	  $(TARGETS_SELFTEST)/ir_missing/iller_lane $(TARGETS_LANE_DB) $(TARGETS_SELFTEST)/ir_missing/iller_gpd $(TARGETS_TOP_DB),no report)
	@echo "targets-selftest: every target fails on its bad input"
