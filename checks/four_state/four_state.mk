# ===========================================================================
# four_state.mk  Reset simulation with every flip-flop unknown at start
# ===========================================================================

FOUR_STATE_DIR := $(BUILD)/checks/four_state

.PHONY: four-state four-state-lane four-state-top four-state-selftest

four-state: four-state-lane four-state-top

four-state-lane:
	BUILD=$(BUILD) OUT=$(FOUR_STATE_DIR)/iller_lane bash checks/four_state/four_state.sh iller_lane

four-state-top:
	BUILD=$(BUILD) OUT=$(FOUR_STATE_DIR)/iller_gpd bash checks/four_state/four_state.sh iller_gpd

# A deskew buffer whose count has no reset must show an unknown dsk_count.
# The copy is made from the current RTL, and exactly one line must go.
four-state-selftest:
	@mkdir -p $(FOUR_STATE_DIR)/selftest_rtl
	sed -f tests/cases/four_state_no_overflow_reset.sed rtl/lane/lane_deskew.sv > $(FOUR_STATE_DIR)/selftest_rtl/lane_deskew.sv
	@removed=$$(diff rtl/lane/lane_deskew.sv $(FOUR_STATE_DIR)/selftest_rtl/lane_deskew.sv | grep -c '^<' || true); \
	  test "$$removed" -eq 1 || { echo "the overflow reset was not found in rtl/lane/lane_deskew.sv"; exit 1; }
	@if BUILD=$(BUILD) OUT=$(FOUR_STATE_DIR)/selftest SUBSTITUTE=$(FOUR_STATE_DIR)/selftest_rtl/lane_deskew.sv \
	    bash checks/four_state/four_state.sh iller_lane > $(FOUR_STATE_DIR)/selftest.log 2>&1; then \
	  echo "four-state check passed a deskew buffer without its overflow reset"; exit 1; fi
	@grep -q "^UNKNOWN .* reg_rdata" $(FOUR_STATE_DIR)/selftest.log || { tail -20 $(FOUR_STATE_DIR)/selftest.log; exit 1; }
	@grep "^UNKNOWN" $(FOUR_STATE_DIR)/selftest.log | head -4
	@echo "four-state check fails the deskew buffer without its overflow reset, as it must"
