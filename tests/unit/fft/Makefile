ROOT := $(abspath ../../..)
BUILD := $(ROOT)/build/unit/fft
SRAM := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

RTL := $(addprefix $(ROOT)/rtl/,fft_engine.sv fft_address.sv fft_butterfly.sv sincos_rom.sv clock_gate.sv sram_1p_512x64.sv sram_2p_512x32.sv)
MODELS := $(ROOT)/tb/cells/sg13g2_slgcp_1.v \
          $(SRAM)/RM_IHPSG13_1P_512x64_c2_bm_bist.v $(SRAM)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
          $(SRAM)/RM_IHPSG13_2P_512x32_c2_bm_bist.v $(SRAM)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
BENCH := fft_memory_model.sv fft_engine_tb.sv

.PHONY: all check-1 check-2 icarus-1 icarus-2
all: check-1 check-2

$(BUILD)/%/obj/Vfft_engine_tb: $(RTL) $(BENCH)
	mkdir -p $(BUILD)/$*
	verilator --binary --timing -j 4 -Wno-fatal -Wno-MULTIDRIVEN -DFUNCTIONAL \
	    -GBUTTERFLIES=$(patsubst b%,%,$*) --top-module fft_engine_tb \
	    -Mdir $(BUILD)/$*/obj $(MODELS) $(RTL) $(BENCH) >$(BUILD)/$*.build.log 2>&1 \
	    || (tail -20 $(BUILD)/$*.build.log; exit 1)

check-1 check-2: check-%: $(BUILD)/b%/obj/Vfft_engine_tb
	python3 fft_check.py prepare $(BUILD)/b$* $*
	mkdir -p $(BUILD)/b$*
	$(BUILD)/b$*/obj/Vfft_engine_tb +dir=$(BUILD)/b$* | tee $(BUILD)/b$*/simulation.log
	grep -q "^DONE no protocol errors" $(BUILD)/b$*/simulation.log
	python3 fft_check.py check $(BUILD)/b$* $*

# The same runs in Icarus, which models the unknown values that Verilator does not.
icarus-1 icarus-2: icarus-%: $(RTL) $(BENCH)
	mkdir -p $(BUILD)/icarus$*
	iverilog -g2012 -DFUNCTIONAL -Pfft_engine_tb.BUTTERFLIES=$* -s fft_engine_tb \
	    -o $(BUILD)/icarus$*/fft_engine_tb.vvp $(MODELS) $(RTL) $(BENCH)
	python3 fft_check.py prepare $(BUILD)/icarus$* $*
	vvp -n $(BUILD)/icarus$*/fft_engine_tb.vvp +dir=$(BUILD)/icarus$* | tee $(BUILD)/icarus$*/simulation.log
	grep -q "^DONE no protocol errors" $(BUILD)/icarus$*/simulation.log
	python3 fft_check.py check $(BUILD)/icarus$* $*
