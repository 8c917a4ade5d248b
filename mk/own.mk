# PROJECT CHECKS
SIGNOFF_CONFIG := signoff/grenadine_ftr.toml
SIGNOFF_OUT := build/signoff/grenadine_ftr
OWN_REPORTS := build/own
OWN_CORES ?= 8
# Extra options of the sign-off run, such as --record to write runs/signoff.csv.
SIGNOFF_FLAGS ?=
OWN_LAYOUT ?= $(FLOW_BUILD)/final.odb
OWN_NETLIST ?= $(FLOW_BUILD)/final.v
OWN_CHAINS ?= $(FLOW_REPORTS)/scan_chains.txt
OWN_GDS ?= $(FLOW_BUILD)/final.gds

# One openroad session for a script, a mode and a corner. A session that stops
# without its verdict line counts as failed.
define own_session
	rm -f $(OWN_REPORTS)/$(1)_$(2)_$(3).txt; \
	OWN_LAYOUT=$(OWN_LAYOUT) OWN_MODE=$(2) OWN_CORNER=$(3) OWN_REPORTS=$(OWN_REPORTS) OWN_SPEF_DIR=$(SIGNOFF_OUT)/parasitics \
	    openroad -no_init -threads $(OWN_CORES) -exit scripts/$(1).tcl > $(OWN_REPORTS)/$(1)_$(2)_$(3).log 2>&1 || status=1; \
	if [ -f $(OWN_REPORTS)/$(1)_$(2)_$(3).txt ]; then \
	    cat $(OWN_REPORTS)/$(1)_$(2)_$(3).txt; \
	else \
	    tail -5 $(OWN_REPORTS)/$(1)_$(2)_$(3).log; echo "$(1) $(2) $(3) stopped without a verdict"; status=1; \
	fi;
endef

# MODEL
.PHONY: model
model:
	python3 model/self_check.py
	python3 model/check_iir.py
	python3 model/check_phase.py
	python3 model/gen_cases.py --check

# BENCH
.PHONY: bench xcheck bench-figures
bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench -j $(OWN_CORES) --out build/signoff/bench
	python3 scripts/bench_figures.py build/signoff/bench --report $(OWN_REPORTS)/bench_figures_bench.txt

xcheck:
	bash tb/x_check/run.sh

bench-figures:
	python3 scripts/bench_figures.py $(SIGNOFF_OUT) --report $(OWN_REPORTS)/bench_figures.txt

# LAYOUT
# These read the final files that the flow and sign-off left in build/, and never build them.
.PHONY: scan-sim clock-tree gray-bus check-gds spare-cells own-checks
scan-sim:
	python3 scripts/scan_sim.py --netlist $(OWN_NETLIST) --chains $(OWN_CHAINS) --out $(OWN_REPORTS)/scan --report $(OWN_REPORTS)/scan_sim.txt

# Limits are judged at the slow corner in func. Clock slew is judged in every
# mode and corner whenever the constraints limit it.
clock-tree:
	@mkdir -p $(OWN_REPORTS)
	@status=0; \
	$(call own_session,clock_tree,func,slow) \
	$(call own_session,clock_tree,func,fast) \
	$(call own_session,clock_tree,shift,slow) \
	$(call own_session,clock_tree,shift,fast) \
	exit $$status

gray-bus:
	@mkdir -p $(OWN_REPORTS)
	@status=0; \
	$(call own_session,gray_bus,func,slow) \
	exit $$status

check-gds:
	$(PYTHON_EXE) scripts/check_gds.py --gds $(OWN_GDS) --report $(OWN_REPORTS)/check_gds.txt

spare-cells:
	@mkdir -p $(OWN_REPORTS)
	SPARE_LAYOUT=$(OWN_LAYOUT) SPARE_REPORT=$(OWN_REPORTS)/spare_cells.txt \
	    openroad -no_init -exit scripts/spare_cells.tcl > $(OWN_REPORTS)/spare_cells.log 2>&1 \
	    || { tail -5 $(OWN_REPORTS)/spare_cells.log; exit 1; }
	tail -1 $(OWN_REPORTS)/spare_cells.txt

# VIEWS
# The hand-off views are read back as the chip top reads them. A part that
# stops without its verdict line counts as failed.
VIEWS_DIR ?= $(FLOW_BUILD)/views
VIEWS_LAYOUT ?= $(FLOW_BUILD)/final.odb
define views_session
	rm -f $(OWN_REPORTS)/check_views_$(1).txt; \
	VIEWS_DIR=$(VIEWS_DIR) VIEWS_LAYOUT=$(VIEWS_LAYOUT) VIEWS_PART=$(2) VIEWS_CORNER=$(3) VIEWS_REPORT=$(OWN_REPORTS)/check_views_$(1).txt \
	    openroad -no_init -threads 3 -exit scripts/check_views.tcl > $(OWN_REPORTS)/check_views_$(1).log 2>&1 || status=1; \
	if [ -f $(OWN_REPORTS)/check_views_$(1).txt ]; then \
	    cat $(OWN_REPORTS)/check_views_$(1).txt; \
	else \
	    tail -5 $(OWN_REPORTS)/check_views_$(1).log; echo "check-views $(1) stopped without a verdict"; status=1; \
	fi;
endef

.PHONY: check-views
check-views:
	@mkdir -p $(OWN_REPORTS)
	@status=0; \
	$(call views_session,abstract,abstract,) \
	$(call views_session,netlist_slow,netlist,slow) \
	$(call views_session,netlist_typ,netlist,typ) \
	$(call views_session,netlist_fast,netlist,fast) \
	$(call views_session,supplies,supplies,) \
	$(PYTHON_EXE) scripts/check_views.py --views $(VIEWS_DIR) --report $(OWN_REPORTS)/check_views_gds.txt || status=1; \
	python3 scripts/pin_order.py --lef $(VIEWS_DIR)/$(FLOW_TOP).lef --check || status=1; \
	exit $$status

# The pin order in the integration notes is generated from the released abstract.
.PHONY: pin-order
pin-order:
	python3 scripts/pin_order.py --lef views/$(FLOW_TOP).lef --output doc/pin_order.rst

own-checks:
	$(MAKE) -k xcheck scan-sim clock-tree gray-bus check-gds spare-cells bench-figures

# VIEW TIMING
# The block's Liberty model in a wrapper top against the flat block with
# sign-off's parasitics, port by port, one corner a session.
VIEW_TIMING_SPEF_slow := $(SIGNOFF_OUT)/parasitics/slow_1p08V_125C.spef
VIEW_TIMING_SPEF_fast := $(SIGNOFF_OUT)/parasitics/fast_1p32V_m40C.spef
define view_timing_session
	rm -f $(OWN_REPORTS)/view_timing_$(1)_$(2).tsv; \
	TIMING_SIDE=$(1) TIMING_CORNER=$(2) OWN_REPORTS=$(OWN_REPORTS) TIMING_LAYOUT=$(OWN_LAYOUT) TIMING_SPEF=$(VIEW_TIMING_SPEF_$(2)) \
	TIMING_MODEL=views/$(FLOW_TOP)_func_$(2).lib TIMING_ABSTRACT=views/$(FLOW_TOP).lef \
	    openroad -no_init -threads 3 -exit scripts/view_timing.tcl > $(OWN_REPORTS)/view_timing_$(1)_$(2).log 2>&1 || status=1; \
	tail -1 $(OWN_REPORTS)/view_timing_$(1)_$(2).log;
endef

.PHONY: view-timing
view-timing:
	@mkdir -p $(OWN_REPORTS)
	@status=0; \
	$(call view_timing_session,flat,slow) \
	$(call view_timing_session,model,slow) \
	$(call view_timing_session,flat,fast) \
	$(call view_timing_session,model,fast) \
	python3 scripts/view_timing_table.py --reports $(OWN_REPORTS) --report $(OWN_REPORTS)/view_timing.txt || status=1; \
	exit $$status

# SIGN-OFF
# The layout is rebuilt to GDS with its hand-off views, then sign-off and the
# project's checks all run, and the target fails if any of them failed. The
# views come first because sign-off compares the committed ones with them.
.PHONY: signoff
signoff:
	$(MAKE) flow
	$(MAKE) views
	@status=0; \
	signoff run $(SIGNOFF_CONFIG) -j $(OWN_CORES) --out $(SIGNOFF_OUT) $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) own-checks || status=1; \
	exit $$status
