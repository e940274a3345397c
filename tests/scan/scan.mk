# Scan shift simulation

SCAN_DB ?= $(BUILD_DIR)/7_final.odb
SCAN_BUILD ?= build/scan$(if $(GRADE),_$(GRADE))
SCAN_THREADS ?= 2
SCAN_NAME = $(basename $(notdir $(SCAN_DB)))
SCAN_NETLIST = $(SCAN_BUILD)/$(SCAN_NAME)/netlist.v
SCAN_BAD = $(SCAN_BUILD)/$(SCAN_NAME)_bad

.PHONY: scan-netlist scan-shift scan-shift-bad scan-xstate

# Write the netlist of the database when it is newer
# The database is never a make prerequisite here, so that a scan run can't start the flow that owns it.
scan-netlist:
	@if [ ! -f $(SCAN_DB) ]; then echo "scan-netlist: $(SCAN_DB) is missing"; exit 1; fi
	@mkdir -p $(dir $(SCAN_NETLIST))
	@if [ -f $(SCAN_NETLIST) ] && [ $(SCAN_NETLIST) -nt $(SCAN_DB) ] && [ $(SCAN_NETLIST) -nt tests/scan/write_netlist.tcl ]; \
	then echo "scan-netlist: $(SCAN_NETLIST) is newer than $(SCAN_DB)"; \
	else echo "scan-netlist: writing $(SCAN_NETLIST) from $(SCAN_DB)"; \
	  SCAN_DB=$(SCAN_DB) SCAN_NETLIST=$(SCAN_NETLIST).new openroad -no_init -no_splash -threads $(SCAN_THREADS) -exit \
	    tests/scan/write_netlist.tcl > $(dir $(SCAN_NETLIST))write_netlist.log 2>&1 \
	    && mv $(SCAN_NETLIST).new $(SCAN_NETLIST) || { cat $(dir $(SCAN_NETLIST))write_netlist.log; exit 1; }; fi

# Shift a pattern through every chain of the netlist
scan-shift: scan-netlist
	SCAN_THREADS=$(SCAN_THREADS) tests/scan/run_scan_shift.sh $(SCAN_NETLIST) $(SCAN_BUILD)/$(SCAN_NAME)

# Show the shift failing on a netlist with a cut link, swapped links, a scan enable and a clock gate's test enable
# tied low and a missing scan output, and passing on an untouched chain and on one with an added inverter
scan-shift-bad: scan-netlist
	@mkdir -p $(SCAN_BAD)
	python3 tests/scan/break_chains.py $(SCAN_NETLIST) $(SCAN_BAD)/netlist.v $(SCAN_BAD)/expected.txt
	@if SCAN_THREADS=$(SCAN_THREADS) tests/scan/run_scan_shift.sh $(SCAN_BAD)/netlist.v $(SCAN_BAD); then \
	  echo "scan-shift-bad: the faulty netlist passed"; exit 1; fi
	@missed=0; while read -r chain result; do \
	  seen=$$(awk -v chain=$$chain '$$1 == chain && $$2 ~ /clk/ {print $$NF}' $(SCAN_BAD)/report.txt); \
	  if [ "$$seen" = "$$result" ]; then echo "scan-shift-bad: chain $$chain $$seen as expected"; \
	  else echo "scan-shift-bad: chain $$chain gave '$$seen', expected $$result"; missed=1; fi; \
	done < $(SCAN_BAD)/expected.txt; \
	if [ $$missed -ne 0 ]; then exit 1; fi
	@echo "scan-shift-bad: every fault failed its chain and the untouched chains passed, as they must"

# Four-state reset simulation of the same netlist
scan-xstate: scan-netlist
	XSTATE_BUILD=$(SCAN_BUILD)/$(SCAN_NAME)/xstate XSTATE_JOBS=$(SCAN_THREADS) tests/xstate/run_xstate.sh $(SCAN_NETLIST)
