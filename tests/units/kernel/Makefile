# ============================================================================
# Makefile  kernel engine unit test
# ============================================================================
REPO      := $(abspath ../../..)
BUILD     := $(REPO)/build/kernel/unit
KIT_SRAM  := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
JOBS      ?= 4

KERNEL_RTL := $(addprefix $(REPO)/rtl/, \
  ektara_kernel_engine.sv ektara_tone_ports.sv ektara_tone_sequencer.sv \
  ektara_error_window.sv ektara_basis_split.sv ektara_ke_cancel.sv \
  ektara_kernel_slice.sv ektara_config.sv ektara_sram_coef.sv ektara_sram_dual.sv \
  ektara_clock_gate.sv)
KIT_CELLS  := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog

KIT_MODELS := $(addprefix $(KIT_SRAM)/, \
  RM_IHPSG13_1P_512x64_c2_bm_bist.v RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  RM_IHPSG13_2P_512x32_c2_bm_bist.v RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v)

.PHONY: all test lint clean

all: test

$(BUILD)/kit.vlt:
	mkdir -p $(BUILD)
	printf '`verilator_config\nlint_off -file "$(KIT_SRAM)/*"\nlint_off -file "$(KIT_CELLS)/*"\n' > $@

$(BUILD)/Vkernel_bench: $(KERNEL_RTL) kernel_bench.sv harness.cpp $(BUILD)/kit.vlt
	verilator --cc --exe --build -j $(JOBS) --assert -DFUNCTIONAL -Wno-SPECIFYIGN --timescale 1ns/1ps \
	  --x-assign unique --x-initial unique -Wno-fatal -Wno-lint -Wno-style \
	  --top-module kernel_bench -Mdir $(BUILD) -o Vkernel_bench \
	  $(BUILD)/kit.vlt kernel_bench.sv $(KERNEL_RTL) $(KIT_MODELS) \
	  -v $(KIT_CELLS)/sg13g2_udp.v -v $(KIT_CELLS)/sg13g2_stdcell.v harness.cpp

test: $(BUILD)/Vkernel_bench
	python3 test_kernel.py --binary $(BUILD)/Vkernel_bench --work $(BUILD)

lint: $(BUILD)/kit.vlt
	verilator --lint-only -Wall -Wno-SPECIFYIGN --timescale 1ns/1ps -DFUNCTIONAL --top-module ektara_kernel_engine \
	  $(BUILD)/kit.vlt $(filter-out %ektara_sram_dual.sv,$(KERNEL_RTL)) \
	  $(KIT_SRAM)/RM_IHPSG13_1P_512x64_c2_bm_bist.v $(KIT_SRAM)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
	  -v $(KIT_CELLS)/sg13g2_udp.v -v $(KIT_CELLS)/sg13g2_stdcell.v

clean:
	rm -rf $(BUILD)
