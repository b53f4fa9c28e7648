# ============================================================================
# Makefile  top-level smoke test and elaboration checks
# ============================================================================

REPO      := $(abspath ../../..)
BUILD     ?= $(REPO)/build/top
PDK_ROOT  ?= /opt/pdk
KIT       := $(PDK_ROOT)/ihp-sg13g2/libs.ref
BAD_LANES ?= 3
SEED      ?= 1
RESET_INIT ?= 2

SHELL       := /bin/bash
.SHELLFLAGS := -o pipefail -c

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------

TOP_FILES   := $(addprefix $(REPO)/rtl/, \
                 ektara_ec.sv ektara_sweep.sv ektara_sequencer.sv \
                 ektara_clock_gate.sv ektara_clock_mux.sv ektara_reset_sync.sv \
                 ektara_sram_dual.sv ektara_sram_coef.sv)
RTL_ALL     := $(sort $(wildcard $(REPO)/rtl/*.sv))
RTL_PACKAGES = $(shell grep -l -E '^[[:space:]]*package[[:space:]]' $(RTL_ALL) /dev/null)
UNITS       ?= $(filter-out $(TOP_FILES) $(RTL_PACKAGES), $(RTL_ALL))
DESIGN       = $(RTL_PACKAGES) $(TOP_FILES) $(UNITS)

SRAM_MODELS := $(addprefix $(KIT)/sg13g2_sram/verilog/, \
                 RM_IHPSG13_2P_512x32_c2_bm_bist.v RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
                 RM_IHPSG13_1P_512x64_c2_bm_bist.v RM_IHPSG13_1P_core_behavioral_bm_bist.v)
CELL_MODELS := $(KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v $(KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v
CELL_LIBERTY := $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
TESTBENCH   := $(REPO)/tests/units/top/ektara_ec_smoke_tb.sv
WAIVERS     := $(REPO)/tests/units/top/kit.vlt

VERILATOR_KIT := -DFUNCTIONAL --timescale 1ns/1ps -Wno-SPECIFYIGN $(WAIVERS) \
                 $(addprefix -v ,$(SRAM_MODELS) $(CELL_MODELS))

.PHONY: all smoke smoke-4 smoke-2 lanes-check lint lint-verilator lint-slang filelist

all: smoke lanes-check

# ----------------------------------------------------------------------------
# Smoke test at both builds
# ----------------------------------------------------------------------------

smoke: smoke-4 smoke-2

smoke-4 smoke-2: smoke-%:
	mkdir -p $(BUILD)/smoke_$*
	verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --x-initial unique \
	  -GLANES=$* --top-module ektara_ec_smoke_tb -Mdir $(BUILD)/smoke_$* -o smoke \
	  $(VERILATOR_KIT) $(TESTBENCH) $(DESIGN) > $(BUILD)/smoke_$*.build.log 2>&1
	cd $(BUILD) && ./smoke_$*/smoke +verilator+seed+$(SEED) +verilator+rand+reset+$(RESET_INIT) | tee $(BUILD)/smoke_$*.log
	cd $(BUILD) && ./smoke_$*/smoke +verilator+seed+$(SEED) +verilator+rand+reset+$(RESET_INIT) +kernel_masks \
	  | tee $(BUILD)/smoke_$*_masks.log

# File list for other simulators
filelist:
	mkdir -p $(BUILD)
	printf '%s\n' -DFUNCTIONAL '--timescale 1ns/1ps' $(TESTBENCH) $(DESIGN) \
	  $(addprefix '-v ',$(SRAM_MODELS) $(CELL_MODELS)) > $(BUILD)/smoke.f

# ----------------------------------------------------------------------------
# Unsupported LANES must stop elaboration with its reason
# ----------------------------------------------------------------------------

lanes-check:
	mkdir -p $(BUILD)
	! verilator --lint-only -GLANES=$(BAD_LANES) --top-module ektara_ec \
	  $(VERILATOR_KIT) $(DESIGN) > $(BUILD)/lanes_$(BAD_LANES)_verilator.log 2>&1
	grep -q "LANES = $(BAD_LANES) is not supported" $(BUILD)/lanes_$(BAD_LANES)_verilator.log
	! yosys -p "read_liberty -lib $(CELL_LIBERTY); \
	  read_slang -D FUNCTIONAL -G LANES=$(BAD_LANES) --top ektara_ec $(DESIGN) $(SRAM_MODELS)" \
	  > $(BUILD)/lanes_$(BAD_LANES)_slang.log 2>&1
	grep -q "LANES = $(BAD_LANES) is not supported" $(BUILD)/lanes_$(BAD_LANES)_slang.log
	@echo "LANES = $(BAD_LANES): elaboration stopped with its reason in both front ends"

# ----------------------------------------------------------------------------
# Whole-design lint
# ----------------------------------------------------------------------------

lint: lint-verilator lint-slang

lint-verilator:
	mkdir -p $(BUILD)
	verilator --lint-only -Wall --top-module ektara_ec $(VERILATOR_KIT) $(DESIGN) \
	  2>&1 | tee $(BUILD)/lint_verilator.log

# The kit's cell models do not parse in slang (edge-sensitive ifnone paths),
# so the cells come in as black boxes from the kit's Liberty view.
lint-slang:
	mkdir -p $(BUILD)
	yosys -p "read_liberty -lib $(CELL_LIBERTY); \
	  read_slang -D FUNCTIONAL --top ektara_ec $(DESIGN) $(SRAM_MODELS); \
	  hierarchy -check -top ektara_ec" 2>&1 | tee $(BUILD)/lint_slang.log | grep -E "error|warning|Build"
