SHELL   := /bin/bash -o pipefail
ROOT    := $(abspath ../../..)
KIT     := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
BUILD   := $(ROOT)/build/unit/top
RTL     := $(addprefix $(ROOT)/rtl/, \
           sync_2ff.sv reset_sync.sv clock_gate.sv sram_1p_512x64.sv sram_2p_512x32.sv sincos_rom.sv \
           lane_rx.sv lane_align.sv derotator.sv capture_ctrl.sv mem_access.sv \
           fft_address.sv fft_butterfly.sv fft_engine.sv \
           gold_sequence.sv complex_conj_multiply.sv cordic_angle.sv comb_update.sv freq_loop.sv delay_profile.sv \
           occasion_seq.sv ahb_port.sv reg_bridge.sv reg_file.sv grenadine_ftr.sv)
MODELS  := $(ROOT)/tb/cells/sg13g2_slgcp_1.v \
           $(KIT)/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
           $(KIT)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
           $(KIT)/RM_IHPSG13_2P_512x32_c2_bm_bist.v \
           $(KIT)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
BUTTERFLIES ?= 1

.PHONY: lint smoke synth sequencer

lint:
	verilator --lint-only -Wall -DFUNCTIONAL --top-module grenadine_ftr -GBUTTERFLIES=$(BUTTERFLIES) \
	    waivers.vlt $(RTL) $(MODELS)

smoke:
	mkdir -p $(BUILD)
	verilator --binary --timing --assert --timescale 1ns/1ps -j 4 -DFUNCTIONAL -Wno-fatal -Wno-lint -Wno-style \
	    --top-module tb_top_smoke -GBUTTERFLIES=$(BUTTERFLIES) --Mdir $(BUILD)/smoke$(BUTTERFLIES) \
	    waivers.vlt $(RTL) $(MODELS) tb_top_smoke.sv
	$(BUILD)/smoke$(BUTTERFLIES)/Vtb_top_smoke | tee $(BUILD)/smoke$(BUTTERFLIES).log
	python3 check_smoke.py $(BUILD)/smoke$(BUTTERFLIES).log

# Memory macros and the clock-gate cell stay black boxes, and assertions are left to simulation.
LIBERTY := $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib
MACROS  := $(FLOW_HOME)/platforms/ihp-sg13g2/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib \
           $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C.lib

synth:
	mkdir -p $(BUILD)
	yosys -l $(BUILD)/synth$(BUTTERFLIES).log -p "read_liberty -lib $(LIBERTY) $(MACROS); \
	    read_slang --ignore-assertions -G BUTTERFLIES=$(BUTTERFLIES) $(RTL); \
	    hierarchy -top grenadine_ftr; synth -top grenadine_ftr -flatten; \
	    dfflibmap -liberty $(LIBERTY); abc -liberty $(LIBERTY); opt_clean; \
	    stat -liberty $(LIBERTY) $(foreach m,$(MACROS),-liberty $(m))"

sequencer:
	mkdir -p $(BUILD)
	for b in 1 2; do \
	    verilator --binary --timing --assert --timescale 1ns/1ps -Wno-fatal --top-module tb_occasion_seq -GBUTTERFLIES=$$b \
	        --Mdir $(BUILD)/sequencer$$b waivers.vlt $(ROOT)/rtl/occasion_seq.sv tb_occasion_seq.sv && \
	    $(BUILD)/sequencer$$b/Vtb_occasion_seq || exit 1; \
	done
