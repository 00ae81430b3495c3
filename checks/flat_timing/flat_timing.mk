# ===========================================================================
# flat_timing.mk  Flat timing and clock figures across the levels
# ===========================================================================

FLAT_OUT            ?= $(BUILD)/flat
SIGNOFF_OUT         ?= $(BUILD)/signoff
ILLER_LANE_SIGNOFF  ?= $(SIGNOFF_OUT)/iller_lane
ILLER_GPD_SIGNOFF   ?= $(SIGNOFF_OUT)/iller_gpd
FLAT_THREADS        ?= 2
# Sessions of flat-timing and flat-clocks that run at once, each on
# FLAT_THREADS cores (a session of the top at a corner takes about 17
# minutes on stitched parasitics)
FLAT_JOBS           ?= 2
FLAT_LEVELS         ?= iller_lane iller_gpd
FLAT_STA             = sta -threads $(FLAT_THREADS) -no_init -no_splash -exit

# Until the top is routed, FLAT_TOP=placed times a netlist written from its
# placed database (or the one named by FLAT_TOP_DB), without parasitics at
# the top
FLAT_TOP_DB         ?= $(BUILD)/iller_gpd/3_place.odb
ifeq ($(FLAT_TOP),placed)
ILLER_GPD_NETLIST   := $(FLAT_OUT)/iller_gpd_placed.v
ILLER_GPD_SPEF      := none
endif

# Each session finds a level's netlist and parasitics in the flow's and
# signoff's folders. LEVEL_NETLIST and LEVEL_SPEF override the choice.
FLAT_INPUTS = ILLER_LANE_BUILD=$(BUILD)/iller_lane ILLER_LANE_SIGNOFF=$(ILLER_LANE_SIGNOFF) \
  ILLER_GPD_BUILD=$(BUILD)/iller_gpd ILLER_GPD_SIGNOFF=$(ILLER_GPD_SIGNOFF) \
  ILLER_LANE_NETLIST='$(ILLER_LANE_NETLIST)' ILLER_LANE_SPEF='$(ILLER_LANE_SPEF)' \
  ILLER_GPD_NETLIST='$(ILLER_GPD_NETLIST)' ILLER_GPD_SPEF='$(ILLER_GPD_SPEF)' \
  FLAT_STITCH_DIR=$(FLAT_OUT)/stitched

# One session: level, mode, corner, script, report, log, and inputs that
# override the level's own
define flat_session
env FLAT_LEVEL=$(1) FLAT_MODE=$(2) FLAT_CORNER=$(3) RESULT=$(5) $(FLAT_INPUTS) $(7) \
  $(FLAT_STA) $(4) > $(6) 2>&1
endef

FLAT_TIMING_SESSIONS = $(foreach level,$(FLAT_LEVELS),$(foreach mode,func shift,$(foreach corner,slow fast,$(level).$(mode).$(corner))))
FLAT_CLOCK_SESSIONS  = $(foreach level,$(FLAT_LEVELS),$(foreach corner,slow fast,$(level).$(corner)))
# The top's long sessions start first
flat_long_first      = $(filter iller_gpd.%,$(1)) $(filter-out iller_gpd.%,$(1))

.PHONY: flat-timing flat-clocks flat-top-netlist flat-stitch flat-timing-selftest flat-clocks-selftest \
        flat-timing-scan-out-selftest flat-timing-variable-selftest flat-stitch-selftest

# ===========================================================================
# Top netlist before routing
# ===========================================================================

flat-top-netlist:
ifeq ($(FLAT_TOP),placed)
	@test -f $(FLAT_TOP_DB) || { echo "flat: $(FLAT_TOP_DB) is missing"; exit 1; }
	@mkdir -p $(FLAT_OUT)/logs
	@echo "openroad: top netlist from $(notdir $(FLAT_TOP_DB))"
	@INPUT=$(FLAT_TOP_DB) RESULT=$(FLAT_OUT)/iller_gpd_placed.v \
	  $(OPENROAD) -threads $(FLAT_THREADS) -no_init -no_splash -exit checks/flat_timing/placed_netlist.tcl \
	  > $(FLAT_OUT)/logs/placed_netlist.log 2>&1 || { tail -20 $(FLAT_OUT)/logs/placed_netlist.log; exit 1; }
endif

# ===========================================================================
# Stitched parasitics of the top
# ===========================================================================

# A level's netlist and parasitics at the corner code in the shell variable
# code, chosen as the session chooses them: signoff's when both exist and
# the netlist is not older than the flow's, then the overrides. The session
# stops on a stitched file made from any other choice.
define flat_choose
$(1)_netlist=$(2)/6_final.v; $(1)_spef=$(2)/6_final.spef; \
if [ -f $(3)/layout/final.v ] && [ -f $(3)/parasitics/$$code.spef ] \
    && { [ ! -f $(2)/6_final.v ] || [ $$(stat -c %Y $(3)/layout/final.v) -ge $$(stat -c %Y $(2)/6_final.v) ]; }; then \
  $(1)_netlist=$(3)/layout/final.v; $(1)_spef=$(3)/parasitics/$$code.spef; \
fi; \
[ -z '$(4)' ] || $(1)_netlist='$(4)'; \
[ -z '$(5)' ] || $(1)_spef='$(5)'
endef

# One SPEF of the flat top for each corner in FLAT_STITCH_CODES, with every
# net that crosses a partition's edge merged into one. The checks time SS
# and FF; the hand-off's typical timing model adds TT. A file is made again
# when it is older than its inputs or was made from others.
FLAT_STITCH_CODES ?= SS FF

flat-stitch: flat-top-netlist
ifneq ($(filter iller_gpd,$(FLAT_LEVELS)),)
	@mkdir -p $(FLAT_OUT)/stitched $(FLAT_OUT)/logs
	@for code in $(FLAT_STITCH_CODES); do \
	  $(call flat_choose,lane,$(BUILD)/iller_lane,$(ILLER_LANE_SIGNOFF),$(ILLER_LANE_NETLIST),$(ILLER_LANE_SPEF)); \
	  $(call flat_choose,top,$(BUILD)/iller_gpd,$(ILLER_GPD_SIGNOFF),$(ILLER_GPD_NETLIST),$(ILLER_GPD_SPEF)); \
	  if [ "$$lane_spef" = none ] || [ "$$top_spef" = none ]; then continue; fi; \
	  result=$(FLAT_OUT)/stitched/iller_gpd.$$code.spef; \
	  log=$(FLAT_OUT)/logs/stitch.$$code.log; \
	  if [ -f $$result ] && [ $$result -nt $$top_spef ] && [ $$result -nt $$top_netlist ] \
	      && [ $$result -nt $$lane_spef ] && [ $$result -nt $$lane_netlist ] \
	      && sed -n '2,5p;5q' $$result | tr -s ' ' | cmp -s - <(printf '// top parasitics %s\n// top netlist %s\n// block parasitics %s\n// block netlist %s\n' \
	           $$top_spef $$top_netlist $$lane_spef $$lane_netlist); then \
	    echo "flat: $$result is current"; continue; \
	  fi; \
	  python3 checks/flat_timing/stitch_spef.py --top-spef $$top_spef --top-netlist $$top_netlist \
	    --block-spef $$lane_spef --block-netlist $$lane_netlist --output $$result > $$log 2>&1 || { cat $$log; exit 1; }; \
	  cat $$log; \
	done
endif

# ===========================================================================
# Setup and hold at both corners, every mode
# ===========================================================================

flat-timing: flat-stitch
	@mkdir -p $(FLAT_OUT)/logs
	@$(MAKE) --no-print-directory -j $(FLAT_JOBS) $(addprefix flat-timing-session.,$(call flat_long_first,$(FLAT_TIMING_SESSIONS)))
	@status=0; \
	for name in $(FLAT_TIMING_SESSIONS); do \
	  [ "$$(cat $(FLAT_OUT)/logs/$$name.timing.status 2>/dev/null)" = 0 ] || status=1; \
	  grep -h '^PASS\|^FAIL' $(FLAT_OUT)/$$name.timing.txt 2>/dev/null \
	    || { echo "FAIL $$name: no report"; tail -5 $(FLAT_OUT)/logs/$$name.timing.log; status=1; }; \
	done; \
	exit $$status

# One session, named LEVEL.MODE.CORNER; its exit status goes to a file that
# the summary above reads, so that every session runs whatever the others do
flat-timing-session.%:
	@rm -f $(FLAT_OUT)/$*.timing.txt $(FLAT_OUT)/logs/$*.timing.status
	@set -- $(subst ., ,$*); status=0; \
	$(call flat_session,$$1,$$2,$$3,checks/flat_timing/flat_timing.tcl,$(FLAT_OUT)/$*.timing.txt,$(FLAT_OUT)/logs/$*.timing.log) \
	  || status=$$?; \
	echo $$status > $(FLAT_OUT)/logs/$*.timing.status

# ===========================================================================
# Clock insertion and skew, functional mode
# ===========================================================================

flat-clocks: flat-stitch
	@mkdir -p $(FLAT_OUT)/logs
	@$(MAKE) --no-print-directory -j $(FLAT_JOBS) $(addprefix flat-clocks-session.,$(call flat_long_first,$(FLAT_CLOCK_SESSIONS)))
	@status=0; \
	for name in $(FLAT_CLOCK_SESSIONS); do \
	  [ "$$(cat $(FLAT_OUT)/logs/$$name.clocks.status 2>/dev/null)" = 0 ] || status=1; \
	  if [ -f $(FLAT_OUT)/$$name.clocks.txt ]; then sed -n '/^clock /,$$p' $(FLAT_OUT)/$$name.clocks.txt; \
	  else echo "FAIL $$name: no clock figures"; tail -5 $(FLAT_OUT)/logs/$$name.clocks.log; status=1; fi; \
	done; \
	exit $$status

# One session, named LEVEL.CORNER, in functional mode
flat-clocks-session.%:
	@rm -f $(FLAT_OUT)/$*.clocks.txt $(FLAT_OUT)/logs/$*.clocks.status
	@set -- $(subst ., ,$*); status=0; \
	$(call flat_session,$$1,func,$$2,checks/flat_timing/flat_clocks.tcl,$(FLAT_OUT)/$*.clocks.txt,$(FLAT_OUT)/logs/$*.clocks.log) \
	  || status=$$?; \
	echo $$status > $(FLAT_OUT)/logs/$*.clocks.status

# ===========================================================================
# Each check seen failing on a bad input
# ===========================================================================

# The lane alone, from the flow's netlist, with one net of the slowest
# setup path made long, then the two cases below
flat-timing-selftest: flat-stitch-selftest flat-timing-scan-out-selftest flat-timing-variable-selftest
	@mkdir -p $(FLAT_OUT)/selftest
	@tclsh tests/cases/flat_timing_long_wire.tcl $(BUILD)/iller_lane/6_final.spef \
	  $(FLAT_OUT)/selftest/long_data_wire.spef 'u_deskew.occupied_reg[0]/QN' 30
	@if $(call flat_session,iller_lane,func,slow,checks/flat_timing/flat_timing.tcl,$(FLAT_OUT)/selftest/long_data_wire.txt,$(FLAT_OUT)/selftest/long_data_wire.log,\
	    ILLER_LANE_NETLIST=$(BUILD)/iller_lane/6_final.v ILLER_LANE_SPEF=$(FLAT_OUT)/selftest/long_data_wire.spef); then \
	  echo "flat timing passed a bad input"; exit 1; fi
	@grep -q '^FAIL iller_lane func slow setup' $(FLAT_OUT)/selftest/long_data_wire.txt \
	  || { tail -20 $(FLAT_OUT)/selftest/long_data_wire.log; exit 1; }
	@grep -q '^FAIL iller_lane func slow slew' $(FLAT_OUT)/selftest/long_data_wire.txt \
	  || { echo "flat timing passed the long wire's slew"; exit 1; }
	@grep -h '^FAIL' $(FLAT_OUT)/selftest/long_data_wire.txt
	@echo "flat timing fails the long data wire's setup and slew, as it must"

# The lane alone, with the lane clock's net behind its clock gate made long
flat-clocks-selftest:
	@mkdir -p $(FLAT_OUT)/selftest
	@tclsh tests/cases/flat_timing_long_wire.tcl $(BUILD)/iller_lane/6_final.spef \
	  $(FLAT_OUT)/selftest/long_clock_wire.spef 'u_clock.u_lane_clock_gate.u_icg/GCLK' 100
	@if $(call flat_session,iller_lane,func,slow,checks/flat_timing/flat_clocks.tcl,$(FLAT_OUT)/selftest/long_clock_wire.txt,$(FLAT_OUT)/selftest/long_clock_wire.log,\
	    ILLER_LANE_NETLIST=$(BUILD)/iller_lane/6_final.v ILLER_LANE_SPEF=$(FLAT_OUT)/selftest/long_clock_wire.spef); then \
	  echo "flat clocks passed a bad input"; exit 1; fi
	@grep -q '^lane_rclk .* FAIL ' $(FLAT_OUT)/selftest/long_clock_wire.txt \
	  || { tail -20 $(FLAT_OUT)/selftest/long_clock_wire.log; exit 1; }
	@grep -h '^lane_rclk ' $(FLAT_OUT)/selftest/long_clock_wire.txt
	@echo "flat clocks fail the long clock wire, as they must"

# The lane alone in shift mode, with one scan output taken out of timing
flat-timing-scan-out-selftest:
	@rm -rf $(FLAT_OUT)/selftest/scan_out && mkdir -p $(FLAT_OUT)/selftest/scan_out
	@cp constraints/*.sdc $(FLAT_OUT)/selftest/scan_out/
	@echo 'set_false_path -to [get_ports {scan_out[1]}]' >> $(FLAT_OUT)/selftest/scan_out/iller_lane.shift.sdc
	@if $(call flat_session,iller_lane,shift,fast,checks/flat_timing/flat_timing.tcl,$(FLAT_OUT)/selftest/scan_out.txt,$(FLAT_OUT)/selftest/scan_out.log,\
	    ILLER_LANE_NETLIST=$(BUILD)/iller_lane/6_final.v ILLER_LANE_SPEF=$(BUILD)/iller_lane/6_final.spef FLAT_CONSTRAINTS=$(FLAT_OUT)/selftest/scan_out); then \
	  echo "flat timing passed an untimed scan output"; exit 1; fi
	@grep '^FAIL iller_lane shift fast scan_out: .*untimed scan_out\[1\]' $(FLAT_OUT)/selftest/scan_out.txt \
	  || { tail -20 $(FLAT_OUT)/selftest/scan_out.log; exit 1; }
	@echo "flat timing fails the untimed scan output, as it must"

# The top without parasitics, with a partition exception that reads a
# variable which only the top's constraints set
flat-timing-variable-selftest:
	@rm -rf $(FLAT_OUT)/selftest/variable && mkdir -p $(FLAT_OUT)/selftest/variable
	@cp constraints/*.sdc $(FLAT_OUT)/selftest/variable/
	@sed -i 's/^set scan_data_pins /set scan_data_list /' $(FLAT_OUT)/selftest/variable/iller_lane.shift.sdc
	@grep -q '^set scan_data_list ' $(FLAT_OUT)/selftest/variable/iller_lane.shift.sdc \
	  || { echo "the lane's shift constraints set no scan_data_pins to rename"; exit 1; }
	@if $(call flat_session,iller_gpd,shift,fast,checks/flat_timing/flat_timing.tcl,$(FLAT_OUT)/selftest/variable.txt,$(FLAT_OUT)/selftest/variable.log,\
	    ILLER_LANE_SPEF=none ILLER_GPD_SPEF=none FLAT_CONSTRAINTS=$(FLAT_OUT)/selftest/variable) \
	    && grep -q '^PASS' $(FLAT_OUT)/selftest/variable.txt; then \
	  echo "flat timing applied an exception with the top's variable"; exit 1; fi
	@grep 'scan_data_pins is set by no line' $(FLAT_OUT)/selftest/variable.log \
	  || { tail -20 $(FLAT_OUT)/selftest/variable.log; exit 1; }
	@echo "flat timing stops on the exception with the top's variable, as it must"

# The stitcher on a hand-written top with two copies of a small block: the
# crossing input's merged net must hold both copies' wires behind the top's
# pin nodes with the capacitance summed, and a block without the port net
# of a used pin must stop it
STITCH_CASE = tests/cases/flat_timing_stitch
flat-stitch-selftest:
	@rm -rf $(FLAT_OUT)/selftest/stitch && mkdir -p $(FLAT_OUT)/selftest/stitch
	@python3 checks/flat_timing/stitch_spef.py --top-spef $(STITCH_CASE)_top.spef --top-netlist $(STITCH_CASE)_top.v \
	  --block-spef $(STITCH_CASE)_block.spef --block-netlist $(STITCH_CASE)_block.v \
	  --output $(FLAT_OUT)/selftest/stitch/good.spef
	@missing=$$(grep -vxF -f $(FLAT_OUT)/selftest/stitch/good.spef $(STITCH_CASE)_expected.txt; [ $$? -le 1 ]); \
	  if [ -n "$$missing" ]; then echo "stitched case lacks these lines:"; echo "$$missing"; exit 1; fi
	@echo "stitched case holds every expected line of $(STITCH_CASE)_expected.txt"
	@sed '/^\*D_NET \*1 /,/^\*END/d' $(STITCH_CASE)_block.spef > $(FLAT_OUT)/selftest/stitch/no_port_net.spef
	@if python3 checks/flat_timing/stitch_spef.py --top-spef $(STITCH_CASE)_top.spef --top-netlist $(STITCH_CASE)_top.v \
	    --block-spef $(FLAT_OUT)/selftest/stitch/no_port_net.spef --block-netlist $(STITCH_CASE)_block.v \
	    --output $(FLAT_OUT)/selftest/stitch/bad.spef 2> $(FLAT_OUT)/selftest/stitch/bad.log; then \
	  echo "stitch_spef passed a block without a port net"; exit 1; fi
	@grep 'has no net on port a,' $(FLAT_OUT)/selftest/stitch/bad.log \
	  || { cat $(FLAT_OUT)/selftest/stitch/bad.log; exit 1; }
	@echo "stitch_spef stops on the block without a port net, as it must"
