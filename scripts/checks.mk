# Project checks that sign-off does not make

DESIGN ?= field_mapper
BUILD_DIR ?= build/$(DESIGN)
CHECK_THREADS ?= 3
CHECK_BUILD ?= build/checks$(if $(GRADE),_$(GRADE))
CHECK_DB ?= $(BUILD_DIR)/4_place.odb
ROUTED_DB ?= $(BUILD_DIR)/7_final.odb
XSTATE_NETLIST ?= $(BUILD_DIR)/1_synth.v
CHECK_REPORT_DIR ?= $(CHECK_BUILD)/$(basename $(notdir $(CHECK_DB)))

# Databases to build first
# A database named on make's command line is checked as it stands and never rebuilt, so that a check can't start a
# flow stage under a run that is using the same build folder. The default databases are built as usual.
built = $(if $(filter command line environment,$(origin $(1))),,$($(1)))

CHECK_OPENROAD = NUM_THREADS=$(CHECK_THREADS) DESIGN=$(DESIGN) BUILD_DIR=$(BUILD_DIR) \
  openroad -no_init -no_splash -threads $(CHECK_THREADS) -exit

.PHONY: checks xstate xstate-bad check-floorplan check-floorplan-bad check-paths check-paths-bad \
  check-clock check-clock-bad routed-checks routed-checks-bad

checks: xstate check-floorplan check-paths

# Four-state reset simulation of the synthesized netlist
xstate: $(XSTATE_NETLIST)
	tests/xstate/run_xstate.sh $(XSTATE_NETLIST)

# Show the simulation failing: the reset cut from the pipeline advance, and the stall left unknown after reset
xstate-bad: $(XSTATE_NETLIST)
	@mkdir -p $(CHECK_BUILD)/xstate_detached
	python3 tests/xstate/detach_reset.py $(XSTATE_NETLIST) $(CHECK_BUILD)/xstate_detached/netlist.v
	@if XSTATE_BUILD=$(CHECK_BUILD)/xstate_detached tests/xstate/run_xstate.sh $(CHECK_BUILD)/xstate_detached/netlist.v; \
	  then echo "xstate-bad: the detached reset passed, so the simulation misses it"; exit 1; \
	  else echo "xstate-bad: the detached reset failed as it must"; fi
	@if XSTATE_BUILD=$(CHECK_BUILD)/xstate_unknown XSTATE_PLUSARGS=+keep_stall tests/xstate/run_xstate.sh $(XSTATE_NETLIST); \
	  then echo "xstate-bad: an unknown stall after reset passed, so the simulation misses it"; exit 1; \
	  else echo "xstate-bad: an unknown stall after reset failed as it must"; fi

# Floorplan and scan targets on a placed or routed database
check-floorplan: $(call built,CHECK_DB)
	CHECK_DB=$(CHECK_DB) CHECK_REPORT_DIR=$(CHECK_REPORT_DIR) $(CHECK_OPENROAD) scripts/check_floorplan.tcl

# Show the floorplan check failing on a database and settings with a fault for every item, with no item pending
FLOORPLAN_ITEMS = die settings utilization macro_core macro_grid macro_orientation macro_arrangement keepout rows \
  pin_sides pin_order routing_layers scan_flops scan_chains

check-floorplan-bad: $(call built,CHECK_DB)
	@mkdir -p $(CHECK_BUILD)/floorplan_bad
	FAULT_DIR=$(CHECK_BUILD)/floorplan_bad CHECK_DB=$(CHECK_DB) $(CHECK_OPENROAD) scripts/floorplan_faults.tcl
	@if CHECK_PENDING=/dev/null CHECK_DB=$(CHECK_BUILD)/floorplan_bad/4_place.odb CHECK_FLOORPLAN_DB=$(CHECK_BUILD)/floorplan_bad/4_place.odb \
	  CHECK_REPORT_DIR=$(CHECK_BUILD)/floorplan_bad CHECK_FLOW_DIR=$(CHECK_BUILD)/floorplan_bad/flow $(CHECK_OPENROAD) scripts/check_floorplan.tcl \
	  > $(CHECK_BUILD)/floorplan_bad/check.log 2>&1; then \
	  cat $(CHECK_BUILD)/floorplan_bad/check.log; echo "check-floorplan-bad: the faults passed"; exit 1; fi
	@grep -E '^(check_floorplan: (FAIL|PASS|NOT RUN)|CHECK)' $(CHECK_BUILD)/floorplan_bad/check.log
	@missed=""; for item in $(FLOORPLAN_ITEMS); do \
	  grep -Eq "^check_floorplan: FAIL +$$item " $(CHECK_BUILD)/floorplan_bad/check.log || missed="$$missed $$item"; \
	done; \
	if [ -n "$$missed" ]; then echo "check-floorplan-bad: no failure on$$missed"; exit 1; fi
	@echo "check-floorplan-bad: every item failed on its fault, as it must"

# Stall and tap slack and SLVT share
check-paths: $(call built,CHECK_DB)
	CHECK_DB=$(CHECK_DB) CHECK_REPORT_DIR=$(CHECK_REPORT_DIR) $(CHECK_OPENROAD) scripts/check_paths.tcl

# Show the path check failing on slowed paths and an SLVT share above the limit, judged as routed
check-paths-bad: $(call built,CHECK_DB)
	@mkdir -p $(CHECK_BUILD)/paths_bad
	FAULT_DIR=$(CHECK_BUILD)/paths_bad CHECK_DB=$(CHECK_DB) $(CHECK_OPENROAD) scripts/path_faults.tcl
	@if CHECK_DB=$(CHECK_BUILD)/paths_bad/4_place.odb CHECK_PATHS_STAGE=routed CHECK_REPORT_DIR=$(CHECK_BUILD)/paths_bad \
	  $(CHECK_OPENROAD) scripts/check_paths.tcl \
	  > $(CHECK_BUILD)/paths_bad/check.log 2>&1; then \
	  cat $(CHECK_BUILD)/paths_bad/check.log; echo "check-paths-bad: the faults passed"; exit 1; fi
	@grep -E '^(check_paths: (FAIL|PASS|INFO)|CHECK)' $(CHECK_BUILD)/paths_bad/check.log
	@missed=""; for item in "from dac_stall" "from tap registers" "SLVT share"; do \
	  grep -q "^check_paths: FAIL.*$$item" $(CHECK_BUILD)/paths_bad/check.log || missed="$$missed, $$item"; \
	done; \
	if [ -n "$$missed" ]; then echo "check-paths-bad: no failure on$$missed"; exit 1; fi
	@echo "check-paths-bad: the stall slack, the tap slack and the SLVT share failed, as they must"

# Clock insertion delay and skew, one session a corner, two at a time
# A corner's session reads only that corner's views, because with several loaded the fast corner can take the slow
# one's delays.
check-clock: $(call built,CHECK_DB)
	@mkdir -p $(CHECK_REPORT_DIR)
	@run() { CHECK_DB=$(CHECK_DB) CHECK_CORNER=$$1 CHECK_REPORT_DIR=$(CHECK_REPORT_DIR) $(CHECK_OPENROAD) \
	  scripts/check_clock.tcl > $(CHECK_REPORT_DIR)/check_clock_$$1.log 2>&1 \
	  && grep -q "^CHECK CLOCK $$1 PASS$$" $(CHECK_REPORT_DIR)/check_clock_$$1.log; }; \
	echo "check-clock: SS and TT on $(CHECK_DB)"; \
	run SS & slow=$$!; run TT & typical=$$!; \
	wait $$slow; slow=$$?; wait $$typical; typical=$$?; \
	echo "check-clock: FF on $(CHECK_DB)"; \
	run FF; fast=$$?; \
	for corner in SS TT FF; do \
	  grep -E '^(check_clock: (PASS|FAIL|INFO)|CHECK CLOCK)' $(CHECK_REPORT_DIR)/check_clock_$$corner.log \
	    || tail -5 $(CHECK_REPORT_DIR)/check_clock_$$corner.log; \
	done; \
	if [ $$slow$$typical$$fast != 000 ]; then echo "CHECK CLOCK FAIL"; exit 1; fi; \
	echo "CHECK CLOCK PASS"

# Show the clock check failing: a detoured sink, a logic gate on a leaf net and a cut sink at every corner, and no
# tree on the placed database
CLOCK_TREELESS_DB ?= $(BUILD_DIR)/4_place.odb

check-clock-bad: $(call built,CHECK_DB) $(call built,CLOCK_TREELESS_DB)
	@mkdir -p $(CHECK_BUILD)/clock_bad
	FAULT_DIR=$(CHECK_BUILD)/clock_bad CHECK_DB=$(CHECK_DB) $(CHECK_OPENROAD) scripts/clock_faults.tcl
	@if $(MAKE) --no-print-directory check-clock CHECK_DB=$(CHECK_BUILD)/clock_bad/$(notdir $(CHECK_DB)) \
	  CHECK_REPORT_DIR=$(CHECK_BUILD)/clock_bad > $(CHECK_BUILD)/clock_bad/check.log 2>&1; then \
	  cat $(CHECK_BUILD)/clock_bad/check.log; echo "check-clock-bad: the faults passed"; exit 1; fi
	@grep -E '^(check_clock: (FAIL|PASS)|CHECK)' $(CHECK_BUILD)/clock_bad/check.log
	@missed=""; for corner in SS TT FF; do for item in $$(cat $(CHECK_BUILD)/clock_bad/expected_items); do \
	  grep -Eq "^check_clock: FAIL +$$item " $(CHECK_BUILD)/clock_bad/check_clock_$$corner.log || missed="$$missed $$item/$$corner"; \
	done; done; \
	if [ -n "$$missed" ]; then echo "check-clock-bad: no failure on$$missed"; exit 1; fi
	@mkdir -p $(CHECK_BUILD)/clock_treeless
	@if CHECK_DB=$(CLOCK_TREELESS_DB) CHECK_CORNER=SS CHECK_REPORT_DIR=$(CHECK_BUILD)/clock_treeless $(CHECK_OPENROAD) \
	  scripts/check_clock.tcl > $(CHECK_BUILD)/clock_treeless/check.log 2>&1; then \
	  cat $(CHECK_BUILD)/clock_treeless/check.log; echo "check-clock-bad: $(CLOCK_TREELESS_DB) passed with no tree"; exit 1; fi
	@grep -E '^(check_clock: FAIL|CHECK)' $(CHECK_BUILD)/clock_treeless/check.log
	@grep -Eq '^check_clock: FAIL +tree ' $(CHECK_BUILD)/clock_treeless/check.log \
	  || { echo "check-clock-bad: no tree failure on $(CLOCK_TREELESS_DB)"; exit 1; }
	@echo "check-clock-bad: every item failed on its fault at every corner, as it must"

# Every check that the routed database needs, each run to the end whatever the others give
routed-checks: $(call built,ROUTED_DB)
	@failed=""; for target in check-floorplan check-paths check-clock; do \
	  $(MAKE) --no-print-directory $$target CHECK_DB=$(ROUTED_DB) || failed="$$failed $$target"; \
	done; \
	if [ -n "$$failed" ]; then echo "ROUTED CHECKS FAIL:$$failed"; exit 1; fi; \
	echo "ROUTED CHECKS PASS"

# The same checks seen failing on faults made from the routed database
routed-checks-bad: $(call built,ROUTED_DB)
	@failed=""; for target in check-floorplan-bad check-paths-bad check-clock-bad; do \
	  $(MAKE) --no-print-directory $$target CHECK_DB=$(ROUTED_DB) || failed="$$failed $$target"; \
	done; \
	if [ -n "$$failed" ]; then echo "ROUTED CHECKS BAD FAIL:$$failed"; exit 1; fi; \
	echo "ROUTED CHECKS BAD PASS: every check failed on its faults"
