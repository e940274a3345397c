# Physical flow, run from the repository root

DESIGN ?= field_mapper
include flow/$(DESIGN)/config.mk

# Speed grade
# GRADE=1g2 builds the 1.2 GHz grade from the same sources, with the clock and budgets of its limits file and a
# build folder of its own. Without it, the base grade is built.
GRADE ?=
GRADE_NAME = $(DESIGN)$(if $(GRADE),_$(GRADE))
GRADE_LIMITS = signoff/$(GRADE_NAME).limits.toml

BUILD_DIR ?= build/$(GRADE_NAME)
RTL_FILES ?=
FLOW_HOME ?= /opt/orfs/flow
export DESIGN GRADE BUILD_DIR NUM_THREADS RTL_FILES FLOW_HOME

# Hand-off views
VIEW_DIR = $(BUILD_DIR)/views
VIEW_CORNERS = SS TT FF
VIEW_MODES = func shift
VIEW_FILES = $(VIEW_DIR)/$(DESIGN).lef $(VIEW_DIR)/$(DESIGN).v $(VIEW_DIR)/$(DESIGN).spef \
             $(VIEW_DIR)/$(DESIGN)_pin_order.cfg $(foreach corner,$(VIEW_CORNERS),$(VIEW_DIR)/$(DESIGN)_$(corner).lib) \
             $(foreach mode,$(VIEW_MODES),$(VIEW_DIR)/$(DESIGN)_$(mode).sdc)

YOSYS ?= yosys
OPENROAD ?= openroad
OPENROAD_RUN = $(OPENROAD) -no_init -no_splash -threads $(NUM_THREADS) -exit

# Inputs shared by every stage
FLOW_SETUP = flow/lib/platform.tcl flow/$(DESIGN)/setup.tcl constraints/$(DESIGN)_limits.tcl $(GRADE_LIMITS)
SESSION_SETUP = $(FLOW_SETUP) flow/lib/open.tcl
TIMING_SETUP = $(SESSION_SETUP) $(wildcard constraints/$(DESIGN)_*)
RTL_SOURCES = $(if $(strip $(RTL_FILES)),$(RTL_FILES),design$(if $(GRADE),_$(GRADE)).json $(wildcard rtl/*.sv))

.PHONY: synth floorplan pdn global_place place cts global_route route eco finish views ci-place pin_order image \
        image_routed clean_flow read-back FORCE
.DELETE_ON_ERROR:

synth: $(BUILD_DIR)/1_synth.v
floorplan: $(BUILD_DIR)/2_floorplan.odb
pdn: $(BUILD_DIR)/3_pdn.odb
global_place: $(BUILD_DIR)/4_1_gpl.odb
place: $(BUILD_DIR)/4_place.odb
cts: $(BUILD_DIR)/5_cts.odb
global_route: $(BUILD_DIR)/6_1_grt.odb
route: $(BUILD_DIR)/6_route.odb
eco: $(BUILD_DIR)/6_3_eco_shift.odb
finish: $(BUILD_DIR)/7_final.gds
views: $(VIEW_FILES)

# Flow through global placement, which stops on an open supply and on untimed paths
ci-place: global_place

# Stage stamps
# A stamp holds the hashes of a stage's inputs and is rewritten only when they differ, so a stage runs again when
# the content of an input changes and never for a new date alone.
define stamp_recipe
	@mkdir -p $(BUILD_DIR)/reports $(BUILD_DIR)/logs
	@{ sha256sum $(filter-out FORCE,$^); echo "RTL_FILES=$(RTL_FILES)"; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "Inputs of $(notdir $(basename $@)) changed"; fi
endef

$(BUILD_DIR)/synth.stamp: $(RTL_SOURCES) flow/lib/synth.tcl $(FLOW_SETUP) FORCE
	$(stamp_recipe)

$(BUILD_DIR)/floorplan.stamp: $(BUILD_DIR)/1_synth.v flow/$(DESIGN)/floorplan.tcl flow/lib/scan_swap.tcl \
                              flow/$(DESIGN)/pin_order.cfg $(SESSION_SETUP) FORCE
	$(stamp_recipe)

$(BUILD_DIR)/pdn.stamp: $(BUILD_DIR)/2_floorplan.odb flow/$(DESIGN)/pdn.tcl $(SESSION_SETUP) FORCE
	$(stamp_recipe)

$(BUILD_DIR)/global_place.stamp: $(BUILD_DIR)/3_pdn.odb flow/$(DESIGN)/global_place.tcl flow/lib/scan_stitch.tcl \
                                 $(TIMING_SETUP) FORCE
	$(stamp_recipe)

$(BUILD_DIR)/place.stamp: $(BUILD_DIR)/4_1_gpl.odb flow/$(DESIGN)/place.tcl $(TIMING_SETUP) FORCE
	$(stamp_recipe)

$(BUILD_DIR)/cts.stamp: $(BUILD_DIR)/4_place.odb flow/$(DESIGN)/cts.tcl flow/$(DESIGN)/cts_shift.tcl \
                       flow/lib/clock_balance.tcl $(TIMING_SETUP) FORCE
	$(stamp_recipe)

$(BUILD_DIR)/global_route.stamp: $(BUILD_DIR)/5_cts.odb flow/$(DESIGN)/global_route.tcl flow/lib/clock_balance.tcl \
                                 $(TIMING_SETUP) FORCE
	$(stamp_recipe)

$(BUILD_DIR)/route.stamp: $(BUILD_DIR)/6_1_grt.odb flow/$(DESIGN)/route.tcl flow/lib/route_gate.tcl $(SESSION_SETUP) FORCE
	$(stamp_recipe)

$(BUILD_DIR)/eco.stamp: $(BUILD_DIR)/6_route.odb flow/$(DESIGN)/eco.tcl flow/lib/extract.tcl $(TIMING_SETUP) FORCE
	$(stamp_recipe)

$(BUILD_DIR)/finish.stamp: $(BUILD_DIR)/6_3_eco_shift.odb flow/$(DESIGN)/finish.tcl flow/lib/clock_balance.tcl \
                           $(TIMING_SETUP) FORCE
	$(stamp_recipe)

$(BUILD_DIR)/views.stamp: $(BUILD_DIR)/7_final.odb flow/$(DESIGN)/views.tcl flow/$(DESIGN)/pin_order.cfg \
                          $(TIMING_SETUP) FORCE
	$(stamp_recipe)

# Stages
$(BUILD_DIR)/1_synth.v: $(BUILD_DIR)/synth.stamp
	@echo "Synthesis of $(DESIGN)"
	$(YOSYS) -c flow/lib/synth.tcl > $(BUILD_DIR)/logs/1_synth.log 2>&1 || { tail -20 $(BUILD_DIR)/logs/1_synth.log; exit 1; }
	@cat $(BUILD_DIR)/reports/synth_units.txt

$(BUILD_DIR)/2_floorplan.odb: $(BUILD_DIR)/floorplan.stamp
	@echo "Floorplan of $(DESIGN)"
	$(OPENROAD_RUN) flow/$(DESIGN)/floorplan.tcl > $(BUILD_DIR)/logs/2_floorplan.log 2>&1 || { tail -20 $(BUILD_DIR)/logs/2_floorplan.log; exit 1; }
	@grep -E '^(Floorplan|Region|Scan)' $(BUILD_DIR)/logs/2_floorplan.log

$(BUILD_DIR)/3_pdn.odb: $(BUILD_DIR)/pdn.stamp
	@echo "Power grid of $(DESIGN)"
	$(OPENROAD_RUN) flow/$(DESIGN)/pdn.tcl > $(BUILD_DIR)/logs/3_pdn.log 2>&1 || { tail -20 $(BUILD_DIR)/logs/3_pdn.log; exit 1; }

$(BUILD_DIR)/4_1_gpl.odb: $(BUILD_DIR)/global_place.stamp
	@echo "Global placement of $(DESIGN)"
	$(OPENROAD_RUN) flow/$(DESIGN)/global_place.tcl > $(BUILD_DIR)/logs/4_1_gpl.log 2>&1 || { tail -20 $(BUILD_DIR)/logs/4_1_gpl.log; exit 1; }
	@grep -E '^Scan chain' $(BUILD_DIR)/logs/4_1_gpl.log

$(BUILD_DIR)/4_place.odb: $(BUILD_DIR)/place.stamp
	@echo "Placement of $(DESIGN)"
	$(OPENROAD_RUN) flow/$(DESIGN)/place.tcl > $(BUILD_DIR)/logs/4_place.log 2>&1 || { tail -20 $(BUILD_DIR)/logs/4_place.log; exit 1; }
	@cat $(BUILD_DIR)/reports/place.txt

$(BUILD_DIR)/5_cts.odb: $(BUILD_DIR)/cts.stamp
	@echo "Clock tree of $(DESIGN)"
	$(OPENROAD_RUN) flow/$(DESIGN)/cts.tcl > $(BUILD_DIR)/logs/5_cts.log 2>&1 || { tail -20 $(BUILD_DIR)/logs/5_cts.log; exit 1; }
	@grep -E '^Clock tree' $(BUILD_DIR)/logs/5_cts.log
	@cat $(BUILD_DIR)/reports/cts.txt
	$(OPENROAD_RUN) flow/$(DESIGN)/cts_shift.tcl > $(BUILD_DIR)/logs/5_cts_shift.log 2>&1 || { tail -20 $(BUILD_DIR)/logs/5_cts_shift.log; exit 1; }
	@grep -E '^Scan shift' $(BUILD_DIR)/logs/5_cts_shift.log

$(BUILD_DIR)/6_1_grt.odb: $(BUILD_DIR)/global_route.stamp
	@echo "Global routing of $(DESIGN)"
	$(OPENROAD_RUN) flow/$(DESIGN)/global_route.tcl > $(BUILD_DIR)/logs/6_1_grt.log 2>&1 || { tail -20 $(BUILD_DIR)/logs/6_1_grt.log; exit 1; }
	@cat $(BUILD_DIR)/reports/global_route.txt

$(BUILD_DIR)/6_route.odb: $(BUILD_DIR)/route.stamp
	@echo "Detailed routing of $(DESIGN)"
	$(OPENROAD_RUN) flow/$(DESIGN)/route.tcl > $(BUILD_DIR)/logs/6_route.log 2>&1 || { tail -20 $(BUILD_DIR)/logs/6_route.log; exit 1; }
	@grep -E '^Routing' $(BUILD_DIR)/logs/6_route.log

# The func round in up to three passes, each on the extracted parasitics of the database that it reads, then one
# round in shift
ECO_FUNC_PASSES ?= 3

$(BUILD_DIR)/6_3_eco_shift.odb: $(BUILD_DIR)/eco.stamp
	@echo "Timing ECO of $(DESIGN)"
	@eco_in=6_route; \
	for pass in $$(seq 1 $(ECO_FUNC_PASSES)); do \
	  echo "ECO func pass $$pass on $$eco_in"; \
	  EXTRACT_DB=$(BUILD_DIR)/$$eco_in.odb EXTRACT_SPEF=$(BUILD_DIR)/$$eco_in.spef $(OPENROAD_RUN) flow/lib/extract.tcl \
	    > $(BUILD_DIR)/logs/6_2_extract_$$pass.log 2>&1 || { tail -20 $(BUILD_DIR)/logs/6_2_extract_$$pass.log; exit 1; }; \
	  ECO_MODE=func ECO_IN=$$eco_in $(OPENROAD_RUN) flow/$(DESIGN)/eco.tcl > $(BUILD_DIR)/logs/6_2_eco_$$pass.log 2>&1 \
	    || { tail -20 $(BUILD_DIR)/logs/6_2_eco_$$pass.log; exit 1; }; \
	  grep -E '^ECO' $(BUILD_DIR)/logs/6_2_eco_$$pass.log; \
	  if grep -qx met $(BUILD_DIR)/reports/eco_func_status.txt; then break; fi; \
	  eco_in=6_2_eco; \
	done
	EXTRACT_DB=$(BUILD_DIR)/6_2_eco.odb EXTRACT_SPEF=$(BUILD_DIR)/6_2_eco.spef $(OPENROAD_RUN) flow/lib/extract.tcl \
	  > $(BUILD_DIR)/logs/6_3_extract.log 2>&1 || { tail -20 $(BUILD_DIR)/logs/6_3_extract.log; exit 1; }
	ECO_MODE=shift $(OPENROAD_RUN) flow/$(DESIGN)/eco.tcl > $(BUILD_DIR)/logs/6_3_eco_shift.log 2>&1 || { tail -20 $(BUILD_DIR)/logs/6_3_eco_shift.log; exit 1; }
	@grep -E '^ECO' $(BUILD_DIR)/logs/6_3_eco_shift.log

# Final database, DEF and GDS
# KLayout streams the DEF with a technology file written beside it, because the file's LEF paths count from the
# DEF's folder. The kit ships no layout for the SRAM macros, so their cells stay empty in the GDS.
KLAYOUT ?= klayout
PYTHON_EXE ?= python3
PLATFORM_DIR = $(FLOW_HOME)/platforms/asap7
GDS_FILES = $(PLATFORM_DIR)/gds/asap7sc7p5t_28_L_220121a.gds $(PLATFORM_DIR)/gds/asap7sc7p5t_28_SL_220121a.gds
LEF_FILES = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
            $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef $(PLATFORM_DIR)/lef/fakeram7_256x32.lef \
            $(PLATFORM_DIR)/lef/fakeram7_64x28.lef

$(BUILD_DIR)/7_final.odb $(BUILD_DIR)/7_final.def &: $(BUILD_DIR)/finish.stamp
	@echo "Final database of $(DESIGN)"
	$(OPENROAD_RUN) flow/$(DESIGN)/finish.tcl > $(BUILD_DIR)/logs/7_final.log 2>&1 || { tail -20 $(BUILD_DIR)/logs/7_final.log; exit 1; }
	@cat $(BUILD_DIR)/reports/final.txt

$(BUILD_DIR)/7_final.gds: $(BUILD_DIR)/7_final.def
	@echo "GDS of $(DESIGN)"
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --output $(BUILD_DIR)/klayout.lyt --lef-files $(LEF_FILES) --reference-dir $(BUILD_DIR) > $(BUILD_DIR)/logs/7_gds.log 2>&1
	GDS_ALLOW_EMPTY='fakeram7_.*' $(KLAYOUT) -zz -rd design_name=$(DESIGN) -rd in_def=$(BUILD_DIR)/7_final.def \
	  -rd in_files="$(GDS_FILES)" -rd seal_file="" -rd out_file=$@ -rd tech_file=$(BUILD_DIR)/klayout.lyt \
	  -rd layer_map="" -r $(FLOW_HOME)/util/def2stream.py >> $(BUILD_DIR)/logs/7_gds.log 2>&1 \
	  || { tail -20 $(BUILD_DIR)/logs/7_gds.log; rm -f $@; exit 1; }
	@if grep -q -E 'ERROR|WARNING.*(via|VIA)' $(BUILD_DIR)/logs/7_gds.log; then grep -E 'ERROR|WARNING' $(BUILD_DIR)/logs/7_gds.log | head; rm -f $@; exit 1; fi

# Hand-off views, each timing view in sessions of its own with its one corner loaded
$(VIEW_DIR)/$(DESIGN).lef $(VIEW_DIR)/$(DESIGN).v $(VIEW_DIR)/$(DESIGN).spef $(VIEW_DIR)/$(DESIGN)_pin_order.cfg &: \
    $(BUILD_DIR)/views.stamp
	@echo "Abstract, netlist, parasitics and pin order of $(DESIGN)"
	$(OPENROAD_RUN) flow/$(DESIGN)/views.tcl > $(BUILD_DIR)/logs/8_views.log 2>&1 || { tail -20 $(BUILD_DIR)/logs/8_views.log; exit 1; }
	@# The pin order is copied with its source's date, which would leave this group of views out of date for ever
	touch $(VIEW_DIR)/$(DESIGN)_pin_order.cfg

$(VIEW_DIR)/$(DESIGN)_%.lib: $(VIEW_DIR)/$(DESIGN).spef
	@echo "Liberty of $(DESIGN) at $*"
	VIEW_CORNER=$* VIEW_STEP=delays $(OPENROAD_RUN) flow/$(DESIGN)/views.tcl > $(BUILD_DIR)/logs/8_views_$*_delays.log 2>&1 \
	  || { tail -20 $(BUILD_DIR)/logs/8_views_$*_delays.log; exit 1; }
	VIEW_CORNER=$* $(OPENROAD_RUN) flow/$(DESIGN)/views.tcl > $(BUILD_DIR)/logs/8_views_$*.log 2>&1 \
	  || { tail -20 $(BUILD_DIR)/logs/8_views_$*.log; exit 1; }

$(VIEW_DIR)/$(DESIGN)_%.sdc: $(VIEW_DIR)/$(DESIGN).spef
	@echo "Constraints of $(DESIGN) in $*"
	VIEW_MODE=$* $(OPENROAD_RUN) flow/$(DESIGN)/views.tcl > $(BUILD_DIR)/logs/8_views_$*.log 2>&1 \
	  || { tail -20 $(BUILD_DIR)/logs/8_views_$*.log; exit 1; }

# Hand-off views read back as the level above would: the abstract and slow view placed and timed as a macro, the
# netlist, parasitics and constraints in a fresh STA session at SS, the slow view's port slacks against the flat
# ones with the budgets outside the block, and the pins against the pin order and the GDS
READ_BACK_DIR = build/read_back$(if $(GRADE),_$(GRADE))
STA ?= sta

read-back: $(VIEW_FILES) $(BUILD_DIR)/7_final.gds
	@mkdir -p $(READ_BACK_DIR)
	@failed=""; \
	VIEW_DIR=$(VIEW_DIR) READ_BACK_DIR=$(READ_BACK_DIR) $(OPENROAD_RUN) scripts/read_back_macro.tcl \
	  > $(READ_BACK_DIR)/macro.log 2>&1 || failed="$$failed macro"; \
	grep -E '^(read_back_macro|READ BACK)' $(READ_BACK_DIR)/macro.log; \
	for mode in $(VIEW_MODES); do \
	  VIEW_DIR=$(VIEW_DIR) READ_BACK_MODE=$$mode $(STA) -no_init -no_splash -exit scripts/read_back_sta.tcl \
	    > $(READ_BACK_DIR)/sta_$$mode.log 2>&1 || failed="$$failed sta_$$mode"; \
	  grep -q 'READ BACK STA DONE' $(READ_BACK_DIR)/sta_$$mode.log || failed="$$failed sta_$$mode"; \
	  grep -E '^(read_back_sta|READ BACK)' $(READ_BACK_DIR)/sta_$$mode.log; \
	done; \
	rm -f $(READ_BACK_DIR)/ports_flat_*; \
	VIEW_DIR=$(VIEW_DIR) READ_BACK_DIR=$(READ_BACK_DIR) READ_BACK_ROLE=flat $(STA) -no_init -no_splash \
	  -threads $(NUM_THREADS) -exit scripts/read_back_ports.tcl > $(READ_BACK_DIR)/ports_flat.log 2>&1 \
	  || failed="$$failed ports_flat"; \
	grep -E '^(read_back_ports|READ BACK)' $(READ_BACK_DIR)/ports_flat.log; \
	VIEW_DIR=$(VIEW_DIR) READ_BACK_DIR=$(READ_BACK_DIR) READ_BACK_ROLE=top $(STA) -no_init -no_splash -exit \
	  scripts/read_back_ports.tcl > $(READ_BACK_DIR)/ports_top.log 2>&1 || failed="$$failed ports"; \
	grep -q 'READ BACK PORTS PASS' $(READ_BACK_DIR)/ports_top.log || failed="$$failed ports"; \
	grep -E '^(read_back_ports|READ BACK)' $(READ_BACK_DIR)/ports_top.log; \
	$(PYTHON_EXE) scripts/read_back_pins.py $(VIEW_DIR)/$(DESIGN).lef $(VIEW_DIR)/$(DESIGN)_pin_order.cfg \
	  $(BUILD_DIR)/7_final.gds $(DESIGN) || failed="$$failed pins"; \
	if [ -n "$$failed" ]; then echo "READ BACK FAIL:$$failed"; exit 1; fi; \
	echo "READ BACK PASS"

# Pin order for chip integration
pin_order:
	tclsh flow/$(DESIGN)/pin_order.tcl flow/$(DESIGN)/pin_order.cfg

# Layout picture of the placed design
image: $(BUILD_DIR)/4_place.odb
	klayout -zz -r flow/lib/layout_image.py -rd def_file=$(BUILD_DIR)/4_place.def -rd image_file=$(IMAGE_FILE) -rd width=800

# Layout pictures of the routed design, for the run records and the documents
ROUTED_IMAGE_FILES ?= runs/$(GRADE_NAME)_routed.png doc/layout_routed$(if $(GRADE),_$(GRADE)).png
image_routed: $(BUILD_DIR)/7_final.def
	klayout -zz -r flow/lib/layout_image.py -rd def_file=$(BUILD_DIR)/7_final.def \
	  -rd image_file=$(word 1,$(ROUTED_IMAGE_FILES)) -rd width=800
	cp $(word 1,$(ROUTED_IMAGE_FILES)) $(word 2,$(ROUTED_IMAGE_FILES))

clean_flow:
	rm -rf $(BUILD_DIR)
