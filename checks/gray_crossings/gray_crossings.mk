# ===========================================================================
# gray_crossings.mk  Gray-crossing report of both levels
# ===========================================================================

# The sessions and their inputs are those of flat_timing.mk
GRAY_OUT ?= $(BUILD)/gray_crossings

# A table for each level and corner, then the report over all of them
define gray_tables
mkdir -p $(1)/logs; \
tables=""; \
for level in $(2); do for corner in slow fast; do \
  table=$(1)/$$level.$$corner.tsv; \
  rm -f $$table; \
  tables="$$tables $$table"; \
  echo "sta: Gray crossings of $$level, $$corner corner"; \
  $(call flat_session,$$level,func,$$corner,checks/gray_crossings/gray_crossings.tcl,$$table,$(1)/logs/$$level.$$corner.log,$(3)) \
    || tail -5 $(1)/logs/$$level.$$corner.log; \
done; done
endef

.PHONY: gray-crossings gray-crossings-selftest

gray-crossings: flat-top-netlist
	@$(call gray_tables,$(GRAY_OUT),$(FLAT_LEVELS),); \
	tclsh checks/gray_crossings/gray_report.tcl $(GRAY_OUT)/gray_crossings.txt $$tables

# ===========================================================================
# The report seen failing on bad inputs
# ===========================================================================

# The lane alone, from the flow's netlist: first with one write pointer
# bit's wire made long, then with that bit's first stage renamed so that it
# is no longer found as a synchronizer
GRAY_SELFTEST = $(GRAY_OUT)/selftest

gray-crossings-selftest:
	@mkdir -p $(GRAY_SELFTEST)
	@tclsh tests/cases/flat_timing_long_wire.tcl $(BUILD)/iller_lane/6_final.spef \
	  $(GRAY_SELFTEST)/long_wire.spef 'u_elastic.write_gray_reg[2]/QN' 100
	@$(call gray_tables,$(GRAY_SELFTEST)/long_wire,iller_lane,\
	  ILLER_LANE_NETLIST=$(BUILD)/iller_lane/6_final.v ILLER_LANE_SPEF=$(GRAY_SELFTEST)/long_wire.spef); \
	if tclsh checks/gray_crossings/gray_report.tcl $(GRAY_SELFTEST)/long_wire.txt $$tables; then \
	  echo "Gray report passed a long wire"; exit 1; fi
	@grep -q '^u_elastic.write_gray_reg.* FAIL$$' $(GRAY_SELFTEST)/long_wire.txt \
	  || { echo "Gray report failed the long wire for another reason"; exit 1; }
	@echo "Gray report fails the long wire, as it must"
	@tclsh tests/cases/gray_crossings_renamed_sync.tcl $(BUILD)/iller_lane/6_final.v $(BUILD)/iller_lane/6_final.spef \
	  $(GRAY_SELFTEST)/renamed.v $(GRAY_SELFTEST)/renamed.spef \
	  'u_elastic.u_write_pointer_sync.stage1_reg[2]' 'u_elastic.u_write_pointer_sync.first_reg[2]'
	@$(call gray_tables,$(GRAY_SELFTEST)/renamed,iller_lane,\
	  ILLER_LANE_NETLIST=$(GRAY_SELFTEST)/renamed.v ILLER_LANE_SPEF=$(GRAY_SELFTEST)/renamed.spef); \
	if tclsh checks/gray_crossings/gray_report.tcl $(GRAY_SELFTEST)/renamed.txt $$tables; then \
	  echo "Gray report passed a renamed synchronizer"; exit 1; fi
	@grep -q 'write_gray_reg\[2\] reaches .*first_reg\[2\]' $(GRAY_SELFTEST)/renamed.txt \
	  || { echo "Gray report failed the renamed synchronizer for another reason"; exit 1; }
	@echo "Gray report fails the renamed synchronizer, as it must"
