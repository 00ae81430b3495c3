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

# ===========================================================================
# Proof for the false paths to the D and SI inputs
# ===========================================================================

SCAN_D_DIR        := $(BUILD)/checks/scan_d_proof
SCAN_D_BAD_LIB    := asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib

# Next state of the stock SDFH cells, and an edit that moves the D input of
# the netlist's first scan flip-flop onto scan_in[0]
SCAN_D_FUNCTION   := next_state : "(!D \* !SE) + (!D \* !SI) + (SE \* !SI)"
SCAN_D_TO_D_PIN   := /^ SDFH/ {flop = 1} flop && !done && /^ +\.D\(/ {sub(/\.D\([^)]*\)/, ".D(scan_in[0])"); done = 1} /\);/ {flop = 0} {print}

.PHONY: scan-d-proof scan-d-proof-selftest

scan-d-proof:
	BUILD=$(BUILD) OUT=$(SCAN_D_DIR) bash checks/scan_shift/scan_d_proof.sh

# The proof must fail a Liberty copy whose scan flip-flops keep D with
# SE = 1, one whose scan flip-flops keep SI with SE = 0, the lane netlist
# with one scan enable tied low, and the lane netlist with scan_in[0] joined
# to the D input of a scan flip-flop
scan-d-proof-selftest:
	@test -s $(BUILD)/iller_lane/6_final.v || { echo "$(BUILD)/iller_lane/6_final.v is missing"; exit 1; }
	@rm -rf $(SCAN_D_DIR)-selftest
	@mkdir -p $(SCAN_D_DIR)-selftest/scan_input_copy

	@sed 's/$(SCAN_D_FUNCTION)/next_state : "(!D * !SE) + (!D * !SI) + (SE * !SI * !D)"/' \
	  $(FLOW_HOME)/platforms/asap7/lib/NLDM/$(SCAN_D_BAD_LIB) > $(SCAN_D_DIR)-selftest/$(SCAN_D_BAD_LIB)
	@grep -q 'SE \* !SI \* !D' $(SCAN_D_DIR)-selftest/$(SCAN_D_BAD_LIB) || { echo "the Liberty copy was not changed"; exit 1; }
	@if BUILD=$(BUILD) OUT=$(SCAN_D_DIR)-selftest/liberty LEVELS=iller_lane \
	    LIBERTY_SUBSTITUTE=$(SCAN_D_DIR)-selftest/$(SCAN_D_BAD_LIB) \
	    bash checks/scan_shift/scan_d_proof.sh > $(SCAN_D_DIR)-selftest/liberty.log 2>&1; then \
	  echo "scan D proof passed the Liberty copy that keeps D"; exit 1; fi
	@grep "^FAIL SDFH.* SS .*D = 0 gives" $(SCAN_D_DIR)-selftest/liberty.log | head -3

	@sed 's/$(SCAN_D_FUNCTION)/next_state : "(!D * !SE * !SI) + (!D * !SI) + (SE * !SI)"/' \
	  $(FLOW_HOME)/platforms/asap7/lib/NLDM/$(SCAN_D_BAD_LIB) > $(SCAN_D_DIR)-selftest/scan_input_copy/$(SCAN_D_BAD_LIB)
	@grep -q '!D \* !SE \* !SI' $(SCAN_D_DIR)-selftest/scan_input_copy/$(SCAN_D_BAD_LIB) \
	  || { echo "the Liberty copy for SI was not changed"; exit 1; }
	@if BUILD=$(BUILD) OUT=$(SCAN_D_DIR)-selftest/scan_input_liberty LEVELS=iller_lane \
	    LIBERTY_SUBSTITUTE=$(SCAN_D_DIR)-selftest/scan_input_copy/$(SCAN_D_BAD_LIB) \
	    bash checks/scan_shift/scan_d_proof.sh > $(SCAN_D_DIR)-selftest/scan_input_liberty.log 2>&1; then \
	  echo "scan D proof passed the Liberty copy that keeps SI"; exit 1; fi
	@grep "^FAIL SDFH.* SS SI .*SI = 0 gives" $(SCAN_D_DIR)-selftest/scan_input_liberty.log | head -3
	@grep "^FAIL scan_d_proof: with SE = 0 .* depends on SI" $(SCAN_D_DIR)-selftest/scan_input_liberty.log

	@python3 tests/cases/scan_shift_bad_netlist.py --fault enable $(BUILD)/iller_lane/6_final.v \
	  $(SCAN_D_DIR)-selftest/bad_enable.v
	@if BUILD=$(BUILD) OUT=$(SCAN_D_DIR)-selftest/enable LEVELS=iller_lane LANE_NETLIST=$(SCAN_D_DIR)-selftest/bad_enable.v \
	    bash checks/scan_shift/scan_d_proof.sh > $(SCAN_D_DIR)-selftest/enable.log 2>&1; then \
	  echo "scan D proof passed the netlist with a scan enable tied low"; exit 1; fi
	@grep -A1 "^FAIL iller_lane.scan_enable .* at 0" $(SCAN_D_DIR)-selftest/enable.log

	@awk '$(SCAN_D_TO_D_PIN)' $(BUILD)/iller_lane/6_final.v > $(SCAN_D_DIR)-selftest/bad_scan_in.v
	@test "$$(grep -c '\.D(scan_in\[0\])' $(SCAN_D_DIR)-selftest/bad_scan_in.v)" = 1 \
	  || { echo "the netlist copy for scan_in was not changed"; exit 1; }
	@if BUILD=$(BUILD) OUT=$(SCAN_D_DIR)-selftest/scan_in LEVELS=iller_lane LANE_NETLIST=$(SCAN_D_DIR)-selftest/bad_scan_in.v \
	    bash checks/scan_shift/scan_d_proof.sh > $(SCAN_D_DIR)-selftest/scan_in.log 2>&1; then \
	  echo "scan D proof passed the netlist with scan_in[0] at a D input"; exit 1; fi
	@grep -A1 "^FAIL iller_lane.scan_in_func " $(SCAN_D_DIR)-selftest/scan_in.log
	@grep -qE '^     scan_in\[0\] reaches \S+/D \(SDFH' $(SCAN_D_DIR)-selftest/scan_in.log
	@echo "scan D proof fails both Liberty copies and both netlists, as it must"
