ROOT := $(abspath ../../..)
BUILD := $(ROOT)/build/unit/estimators
SRAM := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

MODELS := $(ROOT)/tb/cells/sg13g2_slgcp_1.v \
          $(SRAM)/RM_IHPSG13_1P_512x64_c2_bm_bist.v $(SRAM)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
          $(SRAM)/RM_IHPSG13_2P_512x32_c2_bm_bist.v $(SRAM)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
MEMORIES := $(addprefix $(ROOT)/rtl/,sram_1p_512x64.sv sram_2p_512x32.sv clock_gate.sv) estimator_memories.sv
ANGLE := $(addprefix $(ROOT)/rtl/,cordic_angle.sv)

RTL_comb := $(addprefix $(ROOT)/rtl/,comb_update.sv gold_sequence.sv complex_conj_multiply.sv sincos_rom.sv) \
            $(ANGLE) $(MEMORIES)
RTL_profile := $(ROOT)/rtl/delay_profile.sv $(MEMORIES)
RTL_angle := $(ROOT)/rtl/freq_loop.sv $(ROOT)/rtl/clock_gate.sv $(ANGLE)

BENCH_comb := comb_update_tb
BENCH_profile := delay_profile_tb
BENCH_angle := angle_tb

VERILATOR := verilator --binary --timing --assert -j 4 -Wno-fatal -DFUNCTIONAL

.PHONY: all comb profile angle
all: comb profile angle

.SECONDEXPANSION:
$(BUILD)/%/obj/bench: $$(RTL_$$*) $$(BENCH_$$*).sv
	mkdir -p $(BUILD)/$*
	$(VERILATOR) --top-module $(BENCH_$*) -o bench -Mdir $(BUILD)/$*/obj \
	    $(MODELS) $(RTL_$*) $(BENCH_$*).sv >$(BUILD)/$*.build.log 2>&1 \
	    || (tail -20 $(BUILD)/$*.build.log; exit 1)

comb profile angle: %: $(BUILD)/%/obj/bench
	python3 estimators_check.py $* prepare $(BUILD)/$*
	$(BUILD)/$*/obj/bench +dir=$(BUILD)/$* > $(BUILD)/$*/simulation.log 2>&1 || true
	python3 estimators_check.py $* check $(BUILD)/$*

# The checker and the collision assertion must reject a comb_update whose forwarding from
# the second previous write is removed, which only tone count 3 exposes.
.PHONY: broken-forwarding
broken-forwarding: $(RTL_comb) comb_update_tb.sv
	mkdir -p $(BUILD)/broken
	sed 's/previous_valid && previous_tone == tag_tone\[7\]/1'"'"'b0/' $(ROOT)/rtl/comb_update.sv > $(BUILD)/broken/comb_update.sv
	! cmp -s $(ROOT)/rtl/comb_update.sv $(BUILD)/broken/comb_update.sv
	$(VERILATOR) --top-module comb_update_tb -o bench -Mdir $(BUILD)/broken/obj $(MODELS) \
	    $(BUILD)/broken/comb_update.sv $(filter-out $(ROOT)/rtl/comb_update.sv,$(RTL_comb)) comb_update_tb.sv \
	    >$(BUILD)/broken.build.log 2>&1 || (tail -20 $(BUILD)/broken.build.log; exit 1)
	python3 estimators_check.py comb prepare $(BUILD)/broken
	$(BUILD)/broken/obj/bench +dir=$(BUILD)/broken > $(BUILD)/broken/simulation.log 2>&1 || true
	! python3 estimators_check.py comb check $(BUILD)/broken
	grep -m 1 "collision_forwarded" $(BUILD)/broken/simulation.log
	@echo "broken forwarding rejected"
