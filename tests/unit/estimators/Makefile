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

# MUTANTS
# Each mutant is comb_update with one edit, and the comparison with the model must reject it.
# The bench runs on past failed assertions so that every run is still compared. The first
# assertion in its log is the one that stops the ordinary bench, and must be the one listed.
MUTANTS := forward-write forward-previous forward-second read-early read-late five-cycle-loop

EDIT_forward-write    := s/tag9_writes && tag_tone\[9\] == tag_tone\[8\]/1'b0/
EDIT_forward-previous := s/write_valid && write_tone == tag_tone\[8\]/1'b0/
EDIT_forward-second   := s/previous_valid && previous_tone == tag_tone\[8\]/1'b0/
EDIT_read-early       := /COMB READS/,/COMB BUNDLES/s/tag_\([a-z]*\)\[6\]/tag_\1[5]/g
EDIT_read-late        := /COMB READS/,/COMB BUNDLES/s/tag_\([a-z]*\)\[6\]/tag_\1[7]/g

# A true five-cycle loop reads one cycle earlier and holds the read word one cycle longer,
# so the write at distance 4 meets the read in the macro and no forwarding covers it.
EDIT_five-cycle-loop  := $(EDIT_read-early);s/current = comb_word;/current = comb_word_late;/;s/^    assign comb_word .*/&\n    logic [31:0] comb_word_late;\n    always_ff @(posedge gated_clk) comb_word_late <= comb_word;/

FIRST_forward-write    := pending_write_forwarded
FIRST_forward-previous := pending_write_forwarded
FIRST_forward-second   := collision_forwarded
FIRST_read-early       := comb_loop_four_cycles
FIRST_read-late        := comb_loop_four_cycles
FIRST_five-cycle-loop  := comb_loop_four_cycles

.PHONY: mutants broken-forwarding $(addprefix mutant-,$(MUTANTS))
$(addprefix mutant-,$(MUTANTS)): mutant-%: $(RTL_comb) comb_update_tb.sv
	mkdir -p $(BUILD)/mutant-$*
	sed -e "$(EDIT_$*)" $(ROOT)/rtl/comb_update.sv > $(BUILD)/mutant-$*/comb_update.sv
	! cmp -s $(ROOT)/rtl/comb_update.sv $(BUILD)/mutant-$*/comb_update.sv
	$(VERILATOR) --top-module comb_update_tb -o bench -Mdir $(BUILD)/mutant-$*/obj $(MODELS) \
	    $(BUILD)/mutant-$*/comb_update.sv $(filter-out $(ROOT)/rtl/comb_update.sv,$(RTL_comb)) comb_update_tb.sv \
	    >$(BUILD)/mutant-$*.build.log 2>&1 || (tail -20 $(BUILD)/mutant-$*.build.log; exit 1)
	python3 estimators_check.py comb prepare $(BUILD)/mutant-$*
	$(BUILD)/mutant-$*/obj/bench +dir=$(BUILD)/mutant-$* +verilator+error+limit+1000000 \
	    > $(BUILD)/mutant-$*/simulation.log 2>&1 || true
	! python3 estimators_check.py comb check $(BUILD)/mutant-$* > $(BUILD)/mutant-$*/check.log
	grep -v " ok$$" $(BUILD)/mutant-$*/check.log
	grep -Eq "^FAIL comb_update: [1-9][0-9]* runs differ" $(BUILD)/mutant-$*/check.log
	first=$$(grep -m 1 -o "Assertion failed in [a-z_.]*" $(BUILD)/mutant-$*/simulation.log | sed 's/.*\.//'); \
	    echo "first assertion: $${first:-none}"; \
	    test "$${first:-none}" = "$(FIRST_$*)"
	@echo "mutant $* rejected"

broken-forwarding: mutant-forward-second

mutants:
	@failed=""; \
	for mutant in $(MUTANTS); do \
	    $(MAKE) --no-print-directory mutant-$$mutant || failed="$$failed $$mutant"; \
	done; \
	if [ -n "$$failed" ]; then echo "mutants not rejected as listed:$$failed"; exit 1; fi; \
	echo "every mutant rejected"
