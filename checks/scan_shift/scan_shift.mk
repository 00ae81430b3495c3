# ===========================================================================
# scan_shift.mk  Scan shift simulation of the final netlists
# ===========================================================================

SCAN_SHIFT_DIR := $(BUILD)/checks/scan_shift

.PHONY: scan-shift scan-shift-lane scan-shift-top scan-shift-selftest

scan-shift: scan-shift-lane scan-shift-top

scan-shift-lane:
	BUILD=$(BUILD) OUT=$(SCAN_SHIFT_DIR)/iller_lane bash checks/scan_shift/scan_shift.sh iller_lane

scan-shift-top:
	BUILD=$(BUILD) OUT=$(SCAN_SHIFT_DIR)/iller_gpd bash checks/scan_shift/scan_shift.sh iller_gpd

# The check must fail the lane netlist with two stitches of one chain
# exchanged, which leaves flip-flops off every chain, and with one scan
# enable tied low, which only the simulation sees
scan-shift-selftest:
	@test -s $(BUILD)/iller_lane/6_final.v || { echo "$(BUILD)/iller_lane/6_final.v is missing"; exit 1; }
	@mkdir -p $(SCAN_SHIFT_DIR)
	@for fault in swap enable; do \
	  python3 tests/cases/scan_shift_bad_netlist.py --fault $$fault $(BUILD)/iller_lane/6_final.v $(SCAN_SHIFT_DIR)/bad_$$fault.v; \
	  if BUILD=$(BUILD) OUT=$(SCAN_SHIFT_DIR)/bad_$$fault LANE_NETLIST=$(SCAN_SHIFT_DIR)/bad_$$fault.v \
	      bash checks/scan_shift/scan_shift.sh iller_lane > $(SCAN_SHIFT_DIR)/bad_$$fault.log 2>&1; then \
	    echo "scan-shift check passed the netlist with fault $$fault"; exit 1; fi; \
	  grep "^FAIL" $(SCAN_SHIFT_DIR)/bad_$$fault.log; \
	done
	@grep -q "on no chain" $(SCAN_SHIFT_DIR)/bad_swap.log
	@grep -q "^FAIL chain" $(SCAN_SHIFT_DIR)/bad_enable.log
	@echo "scan-shift check fails both bad netlists, as it must"
