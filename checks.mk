# ===========================================================================
# checks.mk  Project checks: CI, protocol models and sign-off
# ===========================================================================

CI_DIR     := $(BUILD)/ci
comma      := ,
CI_THREADS ?= 8

# Each step records PASS or FAIL in its own file, so one failure does not
# hide the others, and the summary line counts them.
define ci_step
	@mkdir -p $(CI_DIR)
	@echo "ci: $(1)"
	@if $(2) > $(CI_DIR)/$(1).log 2>&1; then echo PASS > $(CI_DIR)/$(1).result; \
	  else echo FAIL > $(CI_DIR)/$(1).result; tail -25 $(CI_DIR)/$(1).log; fi
	@echo "ci: $(1) $$(cat $(CI_DIR)/$(1).result)"
endef

.PHONY: ci ci-clean ci-lock ci-function ci-cases ci-lane-gpl ci-early ci-floorplan ci-summary

# The testbench and mutant runs go side by side with the flow steps
ci:
	@$(MAKE) --no-print-directory ci-clean
	@$(MAKE) --no-print-directory -j 3 ci-function ci-flow ci-four-state
	@$(MAKE) --no-print-directory ci-summary

.PHONY: ci-flow
ci-flow:
	@$(MAKE) --no-print-directory ci-lock ci-cases ci-lane-gpl ci-early ci-floorplan

# Four-state reset simulation of both levels, and its check seen failing
.PHONY: ci-four-state
ci-four-state:
	$(call ci_step,four_state_iller_lane,$(MAKE) --no-print-directory four-state-lane)
	$(call ci_step,four_state_fails,$(MAKE) --no-print-directory four-state-selftest)
	$(call ci_step,four_state_iller_gpd,$(MAKE) --no-print-directory four-state-top)

ci-clean:
	@rm -rf $(CI_DIR)

ci-lock:
	$(call ci_step,lock,$(SIGNOFF) lock)

# Testbench on RTL and mutants, both levels
ci-function:
	$(call ci_step,function_iller_gpd,$(SIGNOFF) run signoff/iller_gpd.toml --only lock$(comma)design$(comma)bench$(comma)coverage$(comma)mutants -j $(CI_THREADS) --out $(CI_DIR)/iller_gpd)
	$(call ci_step,function_iller_lane,$(SIGNOFF) run signoff/iller_lane.toml --only lock$(comma)design$(comma)bench$(comma)coverage$(comma)mutants -j $(CI_THREADS) --out $(CI_DIR)/iller_lane)
	$(call ci_step,bench_faults,$(MAKE) --no-print-directory bench-faults)

# Each tests/cases/bench_*.sed is a one-line fault in the RTL that the bench
# must catch. Its header names the file ('# file:') and the level whose
# bench runs ('# level:'). The fault is made in a copy of the sources, and
# the step passes only where the copy's design check passes and its bench
# fails.
BENCH_FAULT_DIR := $(CI_DIR)/bench_faults
.PHONY: bench-faults
bench-faults:
	@status=0; \
	for case in tests/cases/bench_*.sed; do \
	  file=$$(sed -n 's/^# file: *//p' $$case); level=$$(sed -n 's/^# level: *//p' $$case); \
	  if [ -z "$$file" ] || [ ! -f "$$file" ] || [ ! -f "signoff/$$level.toml" ]; then \
	    echo "$$case: no RTL file or level named"; status=1; continue; fi; \
	  dir=$(BENCH_FAULT_DIR)/$$(basename $$case .sed); rm -rf $$dir; mkdir -p $$dir; \
	  cp -r rtl tb tests designs signoff constraints doc model $$dir/; \
	  sed -i -f $$case $$dir/$$file; \
	  if cmp -s $$file $$dir/$$file; then echo "$$case: changes nothing in $$file"; status=1; continue; fi; \
	  diff $$file $$dir/$$file || true; \
	  (cd $$dir && $(SIGNOFF) run signoff/$$level.toml --only design,bench -j $(CI_THREADS) --out out) > $$dir/run.log 2>&1 || true; \
	  if grep -q '^PASS  design' $$dir/run.log && grep -q '^FAIL  bench' $$dir/run.log; then \
	    echo "$$case: the bench fails on it, as it must"; grep 'fail run/' $$dir/run.log || true; \
	  else echo "$$case: the bench does not catch it"; tail -20 $$dir/run.log; status=1; fi; \
	done; \
	exit $$status

# Committed test cases equal the reference model's output. The project's
# check scripts keep their own bad inputs beside them.
CASE_EXCLUDES := -x '*.tcl' -x 'four_state_*' -x 'scan_shift_*' -x 'targets_*' -x 'flat_timing_*' -x 'gray_crossings_*' -x 'bench_*'
ci-cases:
	$(call ci_step,cases,rm -rf $(CI_DIR)/cases && python3 model/generate_cases.py --out $(CI_DIR)/cases && diff -r $(CASE_EXCLUDES) $(CI_DIR)/cases tests/cases)

# Lane partition through global placement
ci-lane-gpl:
	$(call ci_step,lane_gpl,$(MAKE) --no-print-directory lane-gpl lane-scan THREADS=$(CI_THREADS))

# Constraints and taps of every level
ci-early:
	$(call ci_step,early_iller_lane,$(SIGNOFF) run signoff/iller_lane.toml --early $(BUILD)/iller_lane/3_2_scan.odb --out $(CI_DIR)/early_iller_lane)
	$(call ci_step,early_iller_gpd,$(MAKE) --no-print-directory top-synth && $(SIGNOFF) run signoff/iller_gpd.toml --early $(BUILD)/iller_gpd/1_synth.v --out $(CI_DIR)/early_iller_gpd)

# Floorplan and scan targets on the placed lane, and the check seen failing
ci-floorplan:
	$(call ci_step,floorplan_iller_lane,$(MAKE) --no-print-directory lane-floorplan-check)
	$(call ci_step,floorplan_check_fails,$(MAKE) --no-print-directory floorplan-check-selftest)

ci-summary:
	@passed=$$(cat $(CI_DIR)/*.result | { grep -c PASS || true; }); failed=$$(cat $(CI_DIR)/*.result | { grep -c FAIL || true; }); \
	  echo "ci: $$passed passed, $$failed failed"; test $$failed -eq 0

# ===========================================================================
# Protocol models (outside CI, needs the rumur package)
# ===========================================================================

.PHONY: model
model:
	@command -v rumur >/dev/null || { apt-get update -qq && apt-get install -y -qq rumur; }
	$(MAKE) -C models

# ===========================================================================
# Floorplan and scan target check
# ===========================================================================

.PHONY: lane-floorplan-check floorplan-check-selftest

lane-floorplan-check: $(BUILD)/iller_lane/3_1_gpl_checks.txt
	CHECK_LEVEL=iller_lane CHECK_DB=$(BUILD)/iller_lane/3_1_gpl.odb \
	  $(OPENROAD) -no_init -no_splash -exit flow/check/floorplan_check.tcl

# The check must fail on a lane database whose clock pin is on the wrong edge
floorplan-check-selftest: $(BUILD)/iller_lane/3_1_gpl_checks.txt
	@mkdir -p $(CI_DIR)
	INPUT=$(BUILD)/iller_lane/3_1_gpl.odb RESULT=$(CI_DIR)/bad_lane.odb \
	  $(OPENROAD) -no_init -no_splash -exit tests/cases/floorplan_bad_lane.tcl
	@if CHECK_LEVEL=iller_lane CHECK_DB=$(CI_DIR)/bad_lane.odb \
	    $(OPENROAD) -no_init -no_splash -exit flow/check/floorplan_check.tcl > $(CI_DIR)/bad_lane.txt 2>&1; then \
	  echo "floorplan check passed a bad database"; exit 1; fi
	@grep -q "^FAIL pin_sides" $(CI_DIR)/bad_lane.txt || { cat $(CI_DIR)/bad_lane.txt; exit 1; }
	@echo "floorplan check fails the bad database on pin_sides, as it must"

# ===========================================================================
# Testbench cases from the reference model
# ===========================================================================

.PHONY: cases
cases:
	python3 model/generate_cases.py --out tests/cases

# ===========================================================================
# Full sign-off run
# ===========================================================================
#
# Rebuilds both levels to GDS, runs signoff on each, then the project's own
# scripts on what they built. Every step runs even when one before it
# fails, and the summary line counts them. It takes hours and runs outside
# CI. The lane's signoff run goes beside the top's flow, which needs only
# the lane's views, and the top's signoff run follows both, with the
# scripts that need no sign-off result beside it. The scripts run side by
# side, each in a make of its own (-j1, so that the flow's stages inside a
# step stay in order).
#
# The run is longer than a working session. Started again in the same
# folder on the same commit, tree and flags, it keeps each step that passed
# and runs the rest; the flow's own stages are kept by their content
# hashes. Another commit or a changed tree starts the steps afresh.
# times.txt has a line for each part's start and end and for each step.

SIGNOFF_DIR         := $(BUILD)/signoff
SIGNOFF_OUT_LANE    := $(SIGNOFF_DIR)/iller_lane
SIGNOFF_OUT_TOP     := $(SIGNOFF_DIR)/iller_gpd
FULL_DIR            := $(BUILD)/full
SIGNOFF_JOBS_LANE   ?= 4
SIGNOFF_JOBS_TOP    ?= 10
SIGNOFF_SCRIPT_JOBS ?= 4
# A release passes SIGNOFF_FLAGS=--release, so that each level's sign-off
# in the run is also its release verdict; run it from a checkout in which
# 'signoff lock' finds the locked limits, or the lock check is N/A
SIGNOFF_FLAGS       ?=

define full_step
	@mkdir -p $(FULL_DIR)
	@if grep -qx PASS $(FULL_DIR)/$(1).result 2>/dev/null; then \
	  echo "signoff: $(1) PASS, kept from an earlier part of this run"; \
	else \
	  rm -f $(FULL_DIR)/$(1).result; \
	  echo "signoff: $(1)"; \
	  date -u "+step $(1) start %F %T" >> $(FULL_DIR)/times.txt; \
	  if $(2) > $(FULL_DIR)/$(1).log 2>&1; then echo PASS > $(FULL_DIR)/$(1).result; \
	    else echo FAIL > $(FULL_DIR)/$(1).result; tail -25 $(FULL_DIR)/$(1).log; fi; \
	  date -u "+step $(1) end %F %T $$(cat $(FULL_DIR)/$(1).result)" >> $(FULL_DIR)/times.txt; \
	  echo "signoff: $(1) $$(cat $(FULL_DIR)/$(1).result)"; \
	fi
endef

# The commit, the state of the tree and the flags that a run's steps belong to
FULL_STAMP = { git rev-parse HEAD; git status --porcelain --untracked-files=no | sha256sum; echo "$(SIGNOFF_FLAGS)"; } 2>/dev/null

# The project's own scripts, each with the self-test that shows its check
# failing once. The simulations, the scan D proof and the self-tests read
# only the flow's results and run beside the top's sign-off; flat timing,
# flat clocks and the Gray report read the levels' sign-off parasitics and
# the targets their IR results, so they follow it.
SIGNOFF_SCRIPTS_BESIDE := four-state scan-shift scan-d-proof
SIGNOFF_SCRIPTS_AFTER  := flat-timing flat-clocks gray-crossings targets
SIGNOFF_SCRIPTS := $(SIGNOFF_SCRIPTS_BESIDE) $(SIGNOFF_SCRIPTS_AFTER)
SIGNOFF_SELFTESTS := four-state-selftest scan-shift-selftest scan-d-proof-selftest flat-timing-selftest flat-clocks-selftest gray-crossings-selftest targets-selftest

.PHONY: signoff signoff-lane signoff-lane-build signoff-lane-check signoff-top signoff-top-build signoff-top-check signoff-scripts signoff-scripts-beside signoff-scripts-after signoff-summary

signoff:
	@if ! $(FULL_STAMP) | cmp -s - $(FULL_DIR)/stamp; then \
	  rm -rf $(FULL_DIR); mkdir -p $(FULL_DIR); $(FULL_STAMP) > $(FULL_DIR)/stamp; \
	else echo "signoff: same commit and tree as the run in $(FULL_DIR), whose passed steps are kept"; fi
	@date -u '+start %F %T' >> $(FULL_DIR)/times.txt
	@$(MAKE) --no-print-directory signoff-lane-build
	@$(MAKE) --no-print-directory -j 2 signoff-lane-check signoff-top-build
	@$(MAKE) --no-print-directory -j 2 signoff-top-check signoff-scripts-beside
	@$(MAKE) --no-print-directory signoff-scripts-after
	@date -u '+end %F %T' >> $(FULL_DIR)/times.txt
	@$(MAKE) --no-print-directory signoff-summary

signoff-lane:
	@$(MAKE) --no-print-directory signoff-lane-build
	@$(MAKE) --no-print-directory signoff-lane-check

signoff-lane-build:
	$(call full_step,build_iller_lane,$(MAKE) -j1 --no-print-directory lane)

signoff-lane-check:
	$(call full_step,signoff_iller_lane,$(SIGNOFF) run signoff/iller_lane.toml $(SIGNOFF_FLAGS) -j $(SIGNOFF_JOBS_LANE) --out $(SIGNOFF_OUT_LANE))

signoff-top:
	@$(MAKE) --no-print-directory signoff-top-build
	@$(MAKE) --no-print-directory signoff-top-check

signoff-top-build:
	$(call full_step,build_iller_gpd,$(MAKE) -j1 --no-print-directory top)

# The top's levels and power checks read the partition's finished run, so
# the top's sign-off starts only once the partition's has ended, also when
# the top's flow has nothing left to build.
signoff-top-check:
	$(call full_step,signoff_iller_gpd,$(SIGNOFF) run signoff/iller_gpd.toml $(SIGNOFF_FLAGS) -j $(SIGNOFF_JOBS_TOP) --out $(SIGNOFF_OUT_TOP))

signoff-scripts:
	@mkdir -p $(FULL_DIR)
	@$(MAKE) --no-print-directory -j $(SIGNOFF_SCRIPT_JOBS) $(addprefix signoff-script-,$(SIGNOFF_SELFTESTS) $(SIGNOFF_SCRIPTS))

signoff-scripts-beside:
	@mkdir -p $(FULL_DIR)
	@$(MAKE) --no-print-directory -j $(SIGNOFF_SCRIPT_JOBS) $(addprefix signoff-script-,$(SIGNOFF_SELFTESTS) $(SIGNOFF_SCRIPTS_BESIDE))

signoff-scripts-after:
	@mkdir -p $(FULL_DIR)
	@$(MAKE) --no-print-directory -j $(SIGNOFF_SCRIPT_JOBS) $(addprefix signoff-script-,$(SIGNOFF_SCRIPTS_AFTER))

signoff-script-%:
	$(call full_step,$*,$(MAKE) -j1 --no-print-directory $* SIGNOFF_OUT_LANE=$(SIGNOFF_OUT_LANE) SIGNOFF_OUT_TOP=$(SIGNOFF_OUT_TOP))

signoff-summary:
	@passed=$$(cat $(FULL_DIR)/*.result | { grep -c PASS || true; }); failed=$$(cat $(FULL_DIR)/*.result | { grep -c FAIL || true; }); \
	  echo "signoff: $$passed passed, $$failed failed"; test $$failed -eq 0

# Each project script has a folder under checks/ with a make fragment
-include $(sort $(wildcard checks/*/*.mk))
