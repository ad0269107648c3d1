# ==============================================================================
# tools.mk  Synthesis, layout and equivalence tools with their recipes
# ==============================================================================

THREADS     ?= 4
EQUIV_WALL  ?= 1800

SYNTH_TOOL  := gatesyn
LAYOUT_TOOL := laypnr
EQUIV_TOOL  := eqcheck

TOOL_FILES  := tools/tools.mk tools/synth.tcl tools/reference.tcl tools/drop_scan_outputs.py

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------

# $(1): output folder
define synthesize
	mkdir -p $(1)
	FLOW_SETTINGS=flow/settings.tcl SYNTH_DIR=$(1) THREADS=$(THREADS) RTL_FILES="$(RTL_FILES)" \
	  $(SYNTH_TOOL) tools/synth.tcl > $(1)/synth.log 2>&1 || { tail -20 $(1)/synth.log; exit 1; }
	cat $(1)/unit_cells.rpt
endef

# ------------------------------------------------------------------------------
# Layout
# ------------------------------------------------------------------------------

# $(1): stage, $(2): its script under flow/
define layout_stage
	mkdir -p $(BUILD)/$(1)
	BUILD_DIR=$(BUILD) $(LAYOUT_TOOL) -threads $(THREADS) -no_splash -exit \
	  -log $(BUILD)/$(1)/$(1).log flow/$(2).tcl > /dev/null 2>&1 || { tail -20 $(BUILD)/$(1)/$(1).log; exit 1; }
endef

# ------------------------------------------------------------------------------
# Equivalence
# ------------------------------------------------------------------------------

# The checker refuses inputs in its working folder and paths through links,
# so it runs in the resolved folder with its inputs one level below.
# $(1): netlist, $(2): stages folder of its synthesis, $(3): working folder
define equivalence
	rm -rf $(3) && mkdir -p $(3)/inputs
	FLOW_SETTINGS=flow/settings.tcl EQUIV_DIR=$(3) THREADS=$(THREADS) EQUIV_WALL=$(EQUIV_WALL) RTL_FILES="$(RTL_FILES)" \
	  $(SYNTH_TOOL) tools/reference.tcl > $(3)/reference.log 2>&1 || { tail -20 $(3)/reference.log; exit 1; }
	python3 tools/drop_scan_outputs.py $(1) $(3)/inputs/netlist.v
	cp -r $(2) $(3)/inputs/stages
	cd $$(realpath $(3)) && $(EQUIV_TOOL) --config job.yaml > equiv.out 2>&1 || { tail -20 equiv.out; exit 1; }
endef
