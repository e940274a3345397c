# Unit benches, run from the project root

UNIT_DIR := tests/unit
UNIT_BUILD := build/unit
UNIT_VERILATOR := verilator --binary --timing -O2 -j 1 -Wno-fatal -Wno-lint -Wno-style --x-assign unique --x-initial unique
UNIT_SEED ?= 1

# Grade whose tree build the benches take, and the model of the kit's full-adder cell that its trees may use
UNIT_GRADE ?= base
UNIT_GRADE_SOURCES := rtl/field_mapper_grade_$(UNIT_GRADE).sv $(UNIT_DIR)/datapath_fa_cell.sv

.PHONY: unit unit-datapath unit-datapath-1g2 unit-fir unit-cordic unit-arccos unit-unwrap unit-arm unit-product unit-product-bad unit-control unit-control-ring unit-control-skid unit-control-config unit-control-config-bad

unit: unit-datapath unit-datapath-1g2 unit-control

unit-datapath: unit-fir unit-cordic unit-arccos unit-unwrap unit-arm unit-product

# The units with carry-save trees again with the 1.2 GHz grade's tree build
unit-datapath-1g2:
	$(MAKE) --no-print-directory UNIT_GRADE=1g2 UNIT_BUILD=build/unit_1g2 unit-fir-24 unit-arccos unit-arm unit-product

# FIR at the ends and the middle of the tap range, each with its own copy of the package
UNIT_FIR_TAPS := 24 25 31 32 33 40
UNIT_FIR_SOURCES := rtl/clock_gate.sv $(UNIT_GRADE_SOURCES) rtl/full_adder.sv rtl/carry_save_tree.sv rtl/fir_pairs.sv rtl/fir_term.sv rtl/fir_lane.sv rtl/fir.sv

unit-fir: $(addprefix unit-fir-,$(UNIT_FIR_TAPS))

unit-fir-%:
	@echo "unit: FIR at $* taps"
	@mkdir -p $(UNIT_BUILD)/fir_$*
	sed 's/localparam int TAPS = [0-9]*;/localparam int TAPS = $*;/' rtl/field_mapper_pkg.sv > $(UNIT_BUILD)/fir_$*/field_mapper_pkg.sv
	python3 $(UNIT_DIR)/datapath_vectors.py fir $(UNIT_BUILD)/fir_$*/vectors.txt --taps $* --seed $(UNIT_SEED)
	$(UNIT_VERILATOR) --Mdir $(UNIT_BUILD)/fir_$*/obj --top-module datapath_fir_tb \
	  $(UNIT_DIR)/datapath_icg_cell.sv $(UNIT_BUILD)/fir_$*/field_mapper_pkg.sv $(UNIT_FIR_SOURCES) \
	  $(UNIT_DIR)/datapath_fir_tb.sv > $(UNIT_BUILD)/fir_$*/build.log
	$(UNIT_BUILD)/fir_$*/obj/Vdatapath_fir_tb +vectors=$(UNIT_BUILD)/fir_$*/vectors.txt +verilator+seed+$(UNIT_SEED) \
	  | tee $(UNIT_BUILD)/fir_$*/run.log
	@grep -q '^PASS' $(UNIT_BUILD)/fir_$*/run.log

# CORDIC over every input pair
unit-cordic:
	@echo "unit: CORDIC, every input pair"
	@mkdir -p $(UNIT_BUILD)/cordic
	python3 $(UNIT_DIR)/datapath_vectors.py cordic $(UNIT_BUILD)/cordic/vectors.bin --exhaustive
	$(UNIT_VERILATOR) --Mdir $(UNIT_BUILD)/cordic/obj --top-module datapath_cordic_tb \
	  $(UNIT_DIR)/datapath_icg_cell.sv rtl/field_mapper_pkg.sv rtl/clock_gate.sv rtl/cordic_stage.sv rtl/cordic.sv \
	  $(UNIT_DIR)/datapath_cordic_tb.sv > $(UNIT_BUILD)/cordic/build.log
	$(UNIT_BUILD)/cordic/obj/Vdatapath_cordic_tb +vectors=$(UNIT_BUILD)/cordic/vectors.bin +verilator+seed+$(UNIT_SEED) \
	  | tee $(UNIT_BUILD)/cordic/run.log
	@grep -q '^PASS' $(UNIT_BUILD)/cordic/run.log

# Arccos lane, with unknown SRAM output after a disabled edge randomized
unit-arccos:
	@echo "unit: arccos lane"
	@mkdir -p $(UNIT_BUILD)/arccos
	python3 $(UNIT_DIR)/datapath_vectors.py arccos $(UNIT_BUILD)/arccos/vectors.txt --seed $(UNIT_SEED)
	$(UNIT_VERILATOR) --Mdir $(UNIT_BUILD)/arccos/obj --top-module datapath_arccos_tb \
	  $(UNIT_DIR)/datapath_icg_cell.sv sim/fakeram7_64x28.sv rtl/field_mapper_pkg.sv rtl/clock_gate.sv $(UNIT_GRADE_SOURCES) rtl/full_adder.sv \
	  rtl/carry_save_tree.sv rtl/sram_64x28.sv rtl/arccos_lane.sv $(UNIT_DIR)/datapath_arccos_tb.sv > $(UNIT_BUILD)/arccos/build.log
	$(UNIT_BUILD)/arccos/obj/Vdatapath_arccos_tb +vectors=$(UNIT_BUILD)/arccos/vectors.txt \
	  +verilator+rand+reset+2 +verilator+seed+$(UNIT_SEED) | tee $(UNIT_BUILD)/arccos/run.log
	@grep -q '^PASS' $(UNIT_BUILD)/arccos/run.log

unit-unwrap:
	@echo "unit: unwrap"
	@mkdir -p $(UNIT_BUILD)/unwrap
	python3 $(UNIT_DIR)/datapath_vectors.py unwrap $(UNIT_BUILD)/unwrap/vectors.txt --seed $(UNIT_SEED)
	$(UNIT_VERILATOR) --Mdir $(UNIT_BUILD)/unwrap/obj --top-module datapath_unwrap_tb \
	  $(UNIT_DIR)/datapath_icg_cell.sv rtl/field_mapper_pkg.sv rtl/clock_gate.sv rtl/unwrap.sv \
	  $(UNIT_DIR)/datapath_unwrap_tb.sv > $(UNIT_BUILD)/unwrap/build.log
	$(UNIT_BUILD)/unwrap/obj/Vdatapath_unwrap_tb +vectors=$(UNIT_BUILD)/unwrap/vectors.txt +verilator+seed+$(UNIT_SEED) \
	  | tee $(UNIT_BUILD)/unwrap/run.log
	@grep -q '^PASS' $(UNIT_BUILD)/unwrap/run.log

unit-arm:
	@echo "unit: arm drive"
	@mkdir -p $(UNIT_BUILD)/arm
	python3 $(UNIT_DIR)/datapath_vectors.py arm $(UNIT_BUILD)/arm/vectors.txt --seed $(UNIT_SEED)
	$(UNIT_VERILATOR) --Mdir $(UNIT_BUILD)/arm/obj --top-module datapath_arm_tb \
	  $(UNIT_DIR)/datapath_icg_cell.sv rtl/field_mapper_pkg.sv rtl/clock_gate.sv $(UNIT_GRADE_SOURCES) rtl/full_adder.sv rtl/carry_save_tree.sv \
	  rtl/gain_product.sv rtl/arm_drive.sv $(UNIT_DIR)/datapath_arm_tb.sv > $(UNIT_BUILD)/arm/build.log
	$(UNIT_BUILD)/arm/obj/Vdatapath_arm_tb +vectors=$(UNIT_BUILD)/arm/vectors.txt +verilator+seed+$(UNIT_SEED) \
	  | tee $(UNIT_BUILD)/arm/run.log
	@grep -q '^PASS' $(UNIT_BUILD)/arm/run.log

# Gain products of both arms, their two rows' total against the exact product
UNIT_PRODUCT_SOURCES := rtl/field_mapper_pkg.sv $(UNIT_GRADE_SOURCES) rtl/full_adder.sv rtl/carry_save_tree.sv rtl/gain_product.sv

unit-product: unit-product-0 unit-product-1

unit-product-%:
	@echo "unit: gain product, SUBTRACT $*"
	@mkdir -p $(UNIT_BUILD)/product_$*
	$(UNIT_VERILATOR) --Mdir $(UNIT_BUILD)/product_$*/obj --top-module datapath_product_tb -GSUBTRACT=$* \
	  $(UNIT_PRODUCT_SOURCES) $(UNIT_DIR)/datapath_product_tb.sv > $(UNIT_BUILD)/product_$*/build.log
	$(UNIT_BUILD)/product_$*/obj/Vdatapath_product_tb +verilator+seed+$(UNIT_SEED) | tee $(UNIT_BUILD)/product_$*/run.log
	@grep -q '^PASS' $(UNIT_BUILD)/product_$*/run.log

# Show the product bench failing on the two low-column mutants that the top-level bench misses
# The first inverts an input of sum bit 4 at level 4 of arm B's tree, the second holds one of sum bit 2 at level 2
# of arm A's tree at 1.
unit-product-bad:
	@for fault in "4 4 (!true_a) 1" "2 2 1'b1 0"; do \
	  set -- $$fault; dir=$(UNIT_BUILD)/product_bad_$$1; mkdir -p $$dir; \
	  sed -e "s/assign sum_row\[i\] = SUM_LIVE\[i\] ? (true_a ^ true_b/assign sum_row[i] = SUM_LIVE[i] ? (((l == $$1 \&\& c == 0 \&\& i == $$2) ? FAULT_TERM : true_a) ^ true_b/" \
	    -e "s/FAULT_TERM/$$3/" rtl/carry_save_tree.sv > $$dir/carry_save_tree.sv; \
	  cmp -s rtl/carry_save_tree.sv $$dir/carry_save_tree.sv && { echo "unit-product-bad: the fault was not planted"; exit 1; }; \
	  $(UNIT_VERILATOR) --Mdir $$dir/obj --top-module datapath_product_tb -GSUBTRACT=$$4 rtl/field_mapper_pkg.sv \
	    $(UNIT_GRADE_SOURCES) rtl/full_adder.sv $$dir/carry_save_tree.sv rtl/gain_product.sv $(UNIT_DIR)/datapath_product_tb.sv > $$dir/build.log || exit 1; \
	  $$dir/obj/Vdatapath_product_tb +vectors=1000 > $$dir/run.log; \
	  if grep -q '^PASS' $$dir/run.log; then echo "unit-product-bad: fault at level $$1 bit $$2 passed"; exit 1; fi; \
	  echo "unit-product-bad: fault at level $$1 bit $$2 failed as it must: $$(grep '^FAIL product: [0-9]' $$dir/run.log)"; \
	done

# Control: ring node, crossing, run control and tap load on the whole design; skid buffer alone
UNIT_DESIGN_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
UNIT_SRAM_MODELS := sim/fakeram7_256x32.sv sim/fakeram7_64x28.sv

unit-control: unit-control-ring unit-control-skid unit-control-config

unit-control-ring:
	@echo "unit: ring node, crossing and run control"
	@mkdir -p $(UNIT_BUILD)/control_ring
	$(UNIT_VERILATOR) --Mdir $(UNIT_BUILD)/control_ring/obj --top-module control_ring_tb \
	  $(UNIT_DIR)/datapath_icg_cell.sv $(UNIT_DIR)/datapath_fa_cell.sv $(UNIT_SRAM_MODELS) $(UNIT_DESIGN_FILES) \
	  $(UNIT_DIR)/control_ring_tb.sv > $(UNIT_BUILD)/control_ring/build.log
	$(UNIT_BUILD)/control_ring/obj/Vcontrol_ring_tb +verilator+seed+$(UNIT_SEED) | tee $(UNIT_BUILD)/control_ring/run.log
	@grep -q '^control_ring_tb PASS' $(UNIT_BUILD)/control_ring/run.log

unit-control-skid:
	@echo "unit: skid buffer and symbol history"
	@mkdir -p $(UNIT_BUILD)/control_skid
	$(UNIT_VERILATOR) --Mdir $(UNIT_BUILD)/control_skid/obj --top-module control_skid_tb \
	  $(UNIT_DIR)/datapath_icg_cell.sv rtl/field_mapper_pkg.sv rtl/clock_gate.sv rtl/reset_sync.sv rtl/symbol_input.sv \
	  $(UNIT_DIR)/control_skid_tb.sv > $(UNIT_BUILD)/control_skid/build.log
	$(UNIT_BUILD)/control_skid/obj/Vcontrol_skid_tb +verilator+seed+$(UNIT_SEED) | tee $(UNIT_BUILD)/control_skid/run.log
	@grep -q '^control_skid_tb PASS' $(UNIT_BUILD)/control_skid/run.log

# Configuration registers alone, with the ring request, loader, datapath emptiness and memories driven by the bench
UNIT_CONFIG_SOURCES := $(UNIT_DIR)/datapath_icg_cell.sv rtl/field_mapper_pkg.sv rtl/clock_gate.sv rtl/bit_sync.sv

unit-control-config:
	@echo "unit: configuration registers"
	@mkdir -p $(UNIT_BUILD)/config
	$(UNIT_VERILATOR) --Mdir $(UNIT_BUILD)/config/obj --top-module control_config_tb \
	  $(UNIT_CONFIG_SOURCES) rtl/config_regs.sv $(UNIT_DIR)/control_config_tb.sv > $(UNIT_BUILD)/config/build.log
	$(UNIT_BUILD)/config/obj/Vcontrol_config_tb +verilator+seed+$(UNIT_SEED) | tee $(UNIT_BUILD)/config/run.log
	@grep -q '^PASS' $(UNIT_BUILD)/config/run.log

# Show the configuration bench failing on faults planted in copies of the registers
# drained: the standby checks take pipeline_empty itself instead of its register
# transfer: the register ignores a beat that transferred in the cycle before
# clear_load: STATUS shows the load in progress during the clear cycle
# clear_running: STATUS shows running during the clear cycle
# load_start: the load starts in the cycle in which pipeline_empty rises
# arccos_guard: arccos memory accesses are served outside standby
# standby: standby is taken from the run state alone, so it lasts until the waiting load starts
UNIT_CONFIG_FAULTS := drained transfer clear_load clear_running load_start arccos_guard standby

unit-control-config-bad:
	@mkdir -p $(UNIT_BUILD)/config_bad
	@cp rtl/config_regs.sv $(UNIT_BUILD)/config_bad/config_regs.sv
	@for fault in $(UNIT_CONFIG_FAULTS); do \
	  dir=$(UNIT_BUILD)/config_bad/$$fault; mkdir -p $$dir; \
	  case $$fault in \
	    drained) edit='s/&& !run && drained;/\&\& !run \&\& pipeline_empty;/';; \
	    transfer) edit='s/drained <= pipeline_empty && !sym_transfer;/drained <= pipeline_empty;/';; \
	    clear_load) edit='s/run_state == LOAD, running}/run_state == LOAD || run_state == CLEAR, running}/';; \
	    clear_running) edit='s/assign running = run_state == RUNNING;/assign running = run_state == RUNNING || run_state == CLEAR;/';; \
	    load_start) edit='s/run && drained && !sym_ready;/run \&\& pipeline_empty \&\& !sym_ready;/';; \
	    arccos_guard) edit='s/assign guarded = tap_hit || arccos_hit ||/assign guarded = tap_hit ||/';; \
	    standby) edit='s/(run_state == STANDBY) && !run && drained;/(run_state == STANDBY) \&\& drained;/';; \
	  esac; \
	  sed -e "$$edit" $(UNIT_BUILD)/config_bad/config_regs.sv > $$dir/config_regs.sv; \
	  cmp -s $(UNIT_BUILD)/config_bad/config_regs.sv $$dir/config_regs.sv && { echo "unit-control-config-bad: fault $$fault was not planted"; exit 1; }; \
	  echo "unit-control-config-bad: fault $$fault"; \
	  $(UNIT_VERILATOR) --Mdir $$dir/obj --top-module control_config_tb $(UNIT_CONFIG_SOURCES) $$dir/config_regs.sv \
	    $(UNIT_DIR)/control_config_tb.sv > $$dir/build.log || exit 1; \
	  $$dir/obj/Vcontrol_config_tb +verilator+seed+$(UNIT_SEED) > $$dir/run.log; \
	  if grep -q '^PASS' $$dir/run.log; then echo "unit-control-config-bad: fault $$fault passed"; exit 1; fi; \
	  echo "unit-control-config-bad: fault $$fault failed as it must: $$(grep -m 1 '^FAIL cycle' $$dir/run.log)"; \
	done
