SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c

# DESIGN
FLOW_TOP ?= grenadine_ftr
DESIGN_JSON ?= design.json

# The RTL list is design.json's "files", unless RTL_LIST names a file with one path a line.
RTL_LIST ?=
ifneq ($(RTL_LIST),)
RTL_FILES := $(shell cat $(RTL_LIST))
else
RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["files"]))' 2>/dev/null)
endif

# PATHS
# Paths stay relative to the checkout, so a copied checkout writes its own build.
export FLOW_TOP
export FLOW_BUILD := build/flow
export FLOW_REPORTS := $(FLOW_BUILD)/reports
export FLOW_LIB := flow/lib
export FLOW_SETUP := flow/$(FLOW_TOP)/setup.tcl
export FLOW_NETLIST := $(FLOW_BUILD)/synth.v
export FLOW_ABC_SCRIPT := flow/lib/abc_area.abc
export FLOW_SDC_func := constraints/func.sdc
export FLOW_SDC_shift := constraints/shift.sdc
export FLOW_RTL := $(RTL_FILES)
FLOW_LOGS := $(FLOW_BUILD)/logs
BLOCK := flow/$(FLOW_TOP)
SDC := $(FLOW_SDC_func) $(FLOW_SDC_shift)

OPENROAD := openroad -no_init -exit
YOSYS := yosys -q

# STAGE INPUTS
# A stage reruns when the content of its inputs changes, never for a new date,
# because a fresh checkout dates every file anew while build/ is kept.
COMMON := $(FLOW_LIB)/flow.tcl $(FLOW_SETUP)
INPUTS_synth := $(RTL_FILES) $(FLOW_LIB)/synth.tcl $(FLOW_LIB)/synth_map.tcl $(FLOW_ABC_SCRIPT) $(FLOW_SETUP)
INPUTS_floorplan := $(COMMON) $(BLOCK)/floorplan.tcl
INPUTS_scan := $(COMMON) $(FLOW_LIB)/scan.tcl
INPUTS_pdn := $(COMMON) $(BLOCK)/pdn.tcl
INPUTS_place := $(COMMON) $(FLOW_LIB)/place.tcl $(FLOW_LIB)/spares.tcl $(FLOW_SDC_func)
INPUTS_repair := $(COMMON) $(FLOW_LIB)/repair.tcl $(FLOW_SDC_func)
INPUTS_detail := $(COMMON) $(FLOW_LIB)/detail.tcl
INPUTS_chains := $(COMMON) $(FLOW_LIB)/chains.tcl
INPUTS_cts := $(COMMON) $(BLOCK)/clock.tcl $(FLOW_SDC_func)
INPUTS_hold := $(COMMON) $(FLOW_LIB)/hold.tcl $(FLOW_SDC_shift)
INPUTS_groute := $(COMMON) $(FLOW_LIB)/global_route.tcl $(FLOW_SDC_func)
INPUTS_hold_groute := $(COMMON) $(FLOW_LIB)/hold_groute.tcl $(FLOW_SDC_shift)
INPUTS_route := $(COMMON) $(FLOW_LIB)/route.tcl $(FLOW_LIB)/droute.tcl
INPUTS_eco_func := $(COMMON) $(FLOW_LIB)/droute.tcl $(FLOW_LIB)/eco.tcl $(FLOW_LIB)/eco_finish.tcl $(FLOW_LIB)/extract.tcl $(FLOW_SDC_func)
INPUTS_final := $(COMMON) $(FLOW_LIB)/droute.tcl $(FLOW_LIB)/eco.tcl $(FLOW_LIB)/eco_finish.tcl $(FLOW_LIB)/extract.tcl $(FLOW_SDC_shift)
INPUTS_gds := $(FLOW_LIB)/stream_gds.py
INPUTS_abstract := $(COMMON) $(FLOW_LIB)/abstract.tcl $(FLOW_LIB)/overlap_lef.py $(FLOW_SDC_func)
INPUTS_parasitics := $(COMMON) $(FLOW_LIB)/view_parasitics.tcl
INPUTS_views := $(COMMON) $(FLOW_LIB)/views.tcl $(SDC)
INPUTS_report := $(COMMON) $(FLOW_LIB)/report.tcl $(SDC)
INPUTS_congestion := $(COMMON) $(FLOW_LIB)/congestion.tcl
INPUTS_image := $(FLOW_LIB)/layout_image.py

TOOLS := $(shell yosys -V 2>/dev/null) $(shell openroad -version 2>/dev/null)

.PHONY: FORCE
$(FLOW_BUILD)/%.hash: FORCE
	@mkdir -p $(@D) $(FLOW_LOGS) $(FLOW_REPORTS)
	@{ echo "$(TOOLS) $(FLOW_TOP) $(RTL_FILES)"; sha256sum $(INPUTS_$*); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "flow: inputs of $* changed"; fi

# Runs one stage with its log and records its time in seconds.
define run_stage
	@rm -f $@
	@echo "flow: $(1)"
	@start=$$SECONDS; \
	if ! { $(2); } > $(FLOW_LOGS)/$(1).log 2>&1; then \
	    tail -20 $(FLOW_LOGS)/$(1).log; echo "flow: $(1) failed, see $(FLOW_LOGS)/$(1).log"; exit 1; \
	fi; \
	echo "$(1) $$((SECONDS - start))" >> $(FLOW_REPORTS)/stage_times.txt; \
	grep -h '^FLOW' $(FLOW_LOGS)/$(1).log || true; \
	echo "flow: $(1) took $$((SECONDS - start)) s"
endef

# STAGES
$(FLOW_BUILD)/synth.v: $(FLOW_BUILD)/synth.hash
	@test -n "$(RTL_FILES)" || { echo "flow: no RTL, write $(DESIGN_JSON) or give RTL_LIST"; exit 1; }
	$(call run_stage,synth,$(YOSYS) -l $(FLOW_LOGS)/synth.yosys.log -c $(FLOW_LIB)/synth.tcl \
	    && $(YOSYS) -l $(FLOW_LOGS)/synth_map.yosys.log -c $(FLOW_LIB)/synth_map.tcl)

$(FLOW_BUILD)/floorplan.odb: $(FLOW_BUILD)/floorplan.hash $(FLOW_BUILD)/synth.v
	$(call run_stage,floorplan,$(OPENROAD) $(BLOCK)/floorplan.tcl)

$(FLOW_BUILD)/scan.odb: $(FLOW_BUILD)/scan.hash $(FLOW_BUILD)/floorplan.odb
	$(call run_stage,scan,$(OPENROAD) $(FLOW_LIB)/scan.tcl)

$(FLOW_BUILD)/pdn.odb: $(FLOW_BUILD)/pdn.hash $(FLOW_BUILD)/scan.odb
	$(call run_stage,pdn,$(OPENROAD) $(BLOCK)/pdn.tcl)

$(FLOW_BUILD)/place.odb: $(FLOW_BUILD)/place.hash $(FLOW_BUILD)/pdn.odb
	$(call run_stage,place,$(OPENROAD) $(FLOW_LIB)/place.tcl)

$(FLOW_BUILD)/repair.odb: $(FLOW_BUILD)/repair.hash $(FLOW_BUILD)/place.odb
	$(call run_stage,repair,$(OPENROAD) $(FLOW_LIB)/repair.tcl)

$(FLOW_BUILD)/detail.odb: $(FLOW_BUILD)/detail.hash $(FLOW_BUILD)/repair.odb
	$(call run_stage,detail,$(OPENROAD) $(FLOW_LIB)/detail.tcl)

$(FLOW_BUILD)/chains.odb: $(FLOW_BUILD)/chains.hash $(FLOW_BUILD)/detail.odb
	$(call run_stage,chains,$(OPENROAD) $(FLOW_LIB)/chains.tcl)

$(FLOW_BUILD)/cts.odb: $(FLOW_BUILD)/cts.hash $(FLOW_BUILD)/chains.odb
	$(call run_stage,cts,$(OPENROAD) $(BLOCK)/clock.tcl)

$(FLOW_BUILD)/hold.odb: $(FLOW_BUILD)/hold.hash $(FLOW_BUILD)/cts.odb
	$(call run_stage,hold,$(OPENROAD) $(FLOW_LIB)/hold.tcl)

$(FLOW_BUILD)/groute.odb: $(FLOW_BUILD)/groute.hash $(FLOW_BUILD)/hold.odb
	$(call run_stage,groute,$(OPENROAD) $(FLOW_LIB)/global_route.tcl)

$(FLOW_BUILD)/hold_groute.odb: $(FLOW_BUILD)/hold_groute.hash $(FLOW_BUILD)/groute.odb
	$(call run_stage,hold_groute,$(OPENROAD) $(FLOW_LIB)/hold_groute.tcl)

$(FLOW_BUILD)/route.odb: $(FLOW_BUILD)/route.hash $(FLOW_BUILD)/hold_groute.odb
	$(call run_stage,route,$(OPENROAD) $(FLOW_LIB)/route.tcl)

# ECO ROUNDS
# Repairs on extracted parasitics: design rules, setup and hold in func, then
# hold in shift. Each round routes only the nets that it changed.
$(FLOW_BUILD)/eco_func.odb: $(FLOW_BUILD)/eco_func.hash $(FLOW_BUILD)/route.odb
	$(call run_stage,eco_func,FLOW_ECO_MODE=func FLOW_ECO_FROM=route FLOW_ECO_TO=eco_func $(OPENROAD) $(FLOW_LIB)/eco.tcl)

$(FLOW_BUILD)/final.odb: $(FLOW_BUILD)/final.hash $(FLOW_BUILD)/eco_func.odb
	$(call run_stage,final,FLOW_ECO_MODE=shift FLOW_ECO_FROM=eco_func FLOW_ECO_TO=final $(OPENROAD) $(FLOW_LIB)/eco.tcl)

$(FLOW_BUILD)/final.gds: $(FLOW_BUILD)/gds.hash $(FLOW_BUILD)/final.odb
	$(call run_stage,gds,$(PYTHON_EXE) $(FLOW_LIB)/stream_gds.py)

# REPORTS
# Timing of each mode at both corners, from the first placement on.
define timing_report
$(FLOW_REPORTS)/timing_$(1)_$(2).txt: $(FLOW_BUILD)/$(1).odb $(FLOW_BUILD)/report.hash
	$$(call run_stage,report_$(1)_$(2),FLOW_STAGE=$(1) FLOW_MODE=$(2) $(OPENROAD) $(FLOW_LIB)/report.tcl)
endef
$(foreach stage,place detail cts final,$(foreach mode,func shift,$(eval $(call timing_report,$(stage),$(mode)))))

$(FLOW_REPORTS)/congestion.txt: $(FLOW_BUILD)/detail.odb $(FLOW_BUILD)/congestion.hash
	$(call run_stage,congestion,$(OPENROAD) $(FLOW_LIB)/congestion.tcl)

$(FLOW_REPORTS)/layout.png: $(FLOW_BUILD)/final.odb $(FLOW_BUILD)/image.hash
	$(call run_stage,image,$(PYTHON_EXE) $(FLOW_LIB)/layout_image.py)

# HAND-OFF VIEWS
# The abstract carries the L on the overlap layer. Each corner's parasitics and
# each mode's timing model at that corner come from a session of their own.
FLOW_VIEWS := $(FLOW_BUILD)/views
VIEW_THREADS ?= 3
VIEW_OPENROAD := openroad -no_init -threads $(VIEW_THREADS) -exit
VIEW_CORNERS := slow typ fast
VIEW_MODELS := func_slow func_typ func_fast shift_slow shift_fast
VIEW_FILES := $(FLOW_TOP).lef $(FLOW_TOP).v $(FLOW_TOP).pg.v $(FLOW_TOP).gds \
	$(foreach model,$(VIEW_MODELS),$(FLOW_TOP)_$(model).lib) \
	$(foreach corner,$(VIEW_CORNERS),$(FLOW_TOP)_$(corner).spef) \
	$(notdir $(SDC))

$(FLOW_VIEWS)/$(FLOW_TOP).lef $(FLOW_VIEWS)/$(FLOW_TOP).v $(FLOW_VIEWS)/$(FLOW_TOP).pg.v &: $(FLOW_BUILD)/final.odb $(FLOW_BUILD)/abstract.hash
	$(call run_stage,abstract,$(VIEW_OPENROAD) $(FLOW_LIB)/abstract.tcl && $(PYTHON_EXE) $(FLOW_LIB)/overlap_lef.py)

$(FLOW_VIEWS)/$(FLOW_TOP)_%.spef: $(FLOW_BUILD)/final.odb $(FLOW_BUILD)/parasitics.hash
	$(call run_stage,parasitics_$*,FLOW_CORNER=$* $(VIEW_OPENROAD) $(FLOW_LIB)/view_parasitics.tcl)

define view_model
$(FLOW_VIEWS)/$(FLOW_TOP)_$(1)_$(2).lib: $(FLOW_BUILD)/final.odb $(FLOW_BUILD)/views.hash $(FLOW_VIEWS)/$(FLOW_TOP)_$(2).spef
	$$(call run_stage,views_$(1)_$(2),FLOW_VIEW_MODE=$(1) FLOW_CORNER=$(2) $$(VIEW_OPENROAD) $$(FLOW_LIB)/views.tcl)
endef
$(foreach model,$(VIEW_MODELS),$(eval $(call view_model,$(word 1,$(subst _, ,$(model))),$(word 2,$(subst _, ,$(model))))))

$(FLOW_VIEWS)/%.sdc: constraints/%.sdc
	@mkdir -p $(@D)
	cp $< $@

$(FLOW_VIEWS)/$(FLOW_TOP).gds: $(FLOW_BUILD)/final.gds
	@mkdir -p $(@D)
	cp $< $@

.PHONY: views
views: $(addprefix $(FLOW_VIEWS)/,$(VIEW_FILES))
	@ls -l $^

# The released abstract and models are committed in views/, and sign-off
# compares them with each new build.
.PHONY: release-views
release-views: $(FLOW_VIEWS)/$(FLOW_TOP).lef $(foreach model,$(VIEW_MODELS),$(FLOW_VIEWS)/$(FLOW_TOP)_$(model).lib)
	@mkdir -p views
	cp $^ views/

# FLOORPLAN CHECK
# The check reads a layout that exists, and never builds one. The start stage
# is global placement, before the chains are stitched.
FLOORPLAN_INPUT ?= $(FLOW_BUILD)/final.odb
FLOORPLAN_STAGE ?= final
check_floorplan = FLOORPLAN_INPUT=$(1) FLOORPLAN_STAGE=$(2) $(OPENROAD) scripts/check_floorplan.tcl 2>&1 \
	| tee $(FLOW_REPORTS)/check_floorplan_$(2).txt

.PHONY: check-floorplan
check-floorplan:
	@mkdir -p $(FLOW_REPORTS)
	$(call check_floorplan,$(FLOORPLAN_INPUT),$(FLOORPLAN_STAGE))

# TARGETS
.PHONY: synth floorplan scan pdn place repair detail chains cts hold groute hold_groute route eco_func final gds flow ci-flow clean-flow
synth: $(FLOW_BUILD)/synth.v
floorplan scan pdn place repair detail chains cts hold groute hold_groute route eco_func final: %: $(FLOW_BUILD)/%.odb
gds: $(FLOW_BUILD)/final.gds

FLOW_REPORT_FILES := $(foreach stage,place detail cts final,$(foreach mode,func shift,$(FLOW_REPORTS)/timing_$(stage)_$(mode).txt))

flow: $(FLOW_BUILD)/final.gds $(FLOW_REPORT_FILES) $(FLOW_REPORTS)/congestion.txt $(FLOW_REPORTS)/layout.png
	$(call check_floorplan,$(FLOW_BUILD)/final.odb,final)
	@cat $(FLOW_REPORT_FILES) $(FLOW_REPORTS)/congestion.txt

# CI runs to global placement and fails on an unconstrained endpoint, a
# constraint that matches nothing, an illegal macro or an open supply.
ci-flow: $(FLOW_REPORTS)/timing_place_func.txt $(FLOW_REPORTS)/timing_place_shift.txt
	$(call check_floorplan,$(FLOW_BUILD)/place.odb,start)
	@cat $^

clean-flow:
	rm -rf $(FLOW_BUILD)
