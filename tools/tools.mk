# ==============================================================================
# tools.mk  Synthesis, layout and equivalence tools with their recipes
# ==============================================================================

THREADS     ?= 4
EQUIV_WALL  ?= 1800

SYNTH_TOOL  := gatesyn
LAYOUT_TOOL := laypnr
EQUIV_TOOL  := eqcheck

TOOL_FILES  := tools/tools.mk tools/synth.tcl tools/reference.tcl tools/drop_scan_outputs.py \
               tools/equiv_job.yaml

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
	BUILD_DIR=$(BUILD) LAYOUT_HOOKS=tools/hooks $(LAYOUT_TOOL) -threads $(THREADS) -no_splash -exit \
	  -log $(BUILD)/$(1)/$(1).log flow/$(2).tcl > /dev/null 2>&1 || { tail -20 $(BUILD)/$(1)/$(1).log; exit 1; }
endef

# A layout script with settings of its own. $(1): script under flow/, $(2):
# log, $(3): environment settings
define layout_script
	mkdir -p $(dir $(2))
	BUILD_DIR=$(BUILD) LAYOUT_HOOKS=tools/hooks $(3) $(LAYOUT_TOOL) -threads $(THREADS) -no_splash -exit \
	  -log $(2) flow/$(1).tcl > /dev/null 2>&1 || { tail -20 $(2); exit 1; }
endef

# Hand-off timing view of one corner in a session of its own, and with the
# slow corner the abstract. $(1): corner, $(2): layout folder, $(3): views
# folder
define layout_view
	mkdir -p $(3)
	BUILD_DIR=$(BUILD) CORNER=$(1) LAYOUT_DIR=$(2) VIEWS_DIR=$(3) $(LAYOUT_TOOL) -threads $(THREADS) -no_splash -exit \
	  -log $(3)/views_$(1).log flow/views.tcl > /dev/null 2>&1 || { tail -20 $(3)/views_$(1).log; exit 1; }
endef

# Clock insertion delay of one mode at one corner and grade in a session of
# its own, and with the slow corner the mode's resolved constraints. $(1):
# corner, $(2): mode, $(3): layout folder, $(4): report folder, $(5): grade
define clock_report
	mkdir -p $(4)
	BUILD_DIR=$(BUILD) CORNER=$(1) MODE=$(2) GRADE=$(5) LAYOUT_DIR=$(3) OUT=$(4) $(LAYOUT_TOOL) -threads $(THREADS) -no_splash -exit \
	  -log $(4)/clocks_$(2)_$(1).log flow/clock_report.tcl > /dev/null 2>&1 || { tail -20 $(4)/clocks_$(2)_$(1).log; exit 1; }
endef

# A spare-cell patch mapped by synthesis onto the spare types alone.
# $(1): patch RTL, $(2): mapped netlist, $(3): spare types
define spare_map
	FLOW_SETTINGS=flow/settings.tcl SPARE_TYPES="$(3)" PATCH_MODULE=spare_patch PATCH_RTL=$(1) PATCH_OUT=$(2) \
	  $(SYNTH_TOOL) tools/spare_map.tcl > $(2).log 2>&1 || { tail -20 $(2).log; exit 1; }
	grep -A 30 '^=== spare_patch' $(2).cells | grep 'sg13g2_\| cells$$'
endef

# ------------------------------------------------------------------------------
# Simulation
# ------------------------------------------------------------------------------

SIM_TOOL   := poppy
PDK_ROOT   ?= /opt/pdk
SRAM_MODEL := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
CELL_MODEL := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
SIM_MODELS := -y $(SRAM_MODEL) \
              -v $(SRAM_MODEL)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
              -v $(SRAM_MODEL)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
              -v $(CELL_MODEL)/sg13g2_stdcell.v -v $(CELL_MODEL)/sg13g2_udp.v

# A run passes only when its last line is BENCH PASS, because the simulator
# exits 0 after a failing run of the bench.
# $(1): RTL folder, $(2): log folder, $(3): name of a list of runs, each
# written as its plusargs joined by commas
define simulate
	mkdir -p $(2)
	status=0; \
	for run in $($(3)); do \
	  $(SIM_TOOL) sim --threads $(THREADS) --build-threads $(THREADS) --cache $(2)/cache \
	    -notimingchecks --timescale 1ns/1ps -y $(1) +libext+.v $(SIM_MODELS) \
	    tb/vp8_me_tb.sv --top vp8_me_tb $$(echo "+$$run" | sed 's/,/ +/g') > $(2)/$$run.log 2>&1; \
	  result=$$(tail -1 $(2)/$$run.log); \
	  echo "$$run: $$result"; \
	  [ "$$result" = "BENCH PASS" ] || status=1; \
	done; \
	exit $$status
endef

# The bench with the output trace beside it as a second top. Each run writes
# its trace to the log folder, and passes only when its last line is BENCH
# PASS, as in simulate.
# $(1): RTL folder, $(2): log and trace folder, $(3): name of a list of runs
define simulate_trace
	mkdir -p $(2)
	status=0; \
	for run in $($(3)); do \
	  rm -f $(2)/$$run.trace; \
	  $(SIM_TOOL) sim --threads $(THREADS) --build-threads $(THREADS) --cache $(2)/cache \
	    -notimingchecks --timescale 1ns/1ps -y $(1) +libext+.v $(SIM_MODELS) \
	    tb/vp8_me_tb.sv tb/output_trace.sv --top vp8_me_tb --top output_trace \
	    $$(echo "+$$run" | sed 's/,/ +/g') +trace=$(2)/$$run.trace > $(2)/$$run.log 2>&1; \
	  result=$$(tail -1 $(2)/$$run.log); \
	  echo "$$run: $$result"; \
	  [ "$$result" = "BENCH PASS" ] || status=1; \
	done; \
	exit $$status
endef

# One run on gate models without their specify blocks, as zero-delay netlists
# need. It passes when the simulator exits 0 and the last line of the run,
# ahead of the simulator's closing summary of warnings, is $(2). A folder
# among the sources is searched for modules by file name.
# $(1): log, $(2): last line of a passing run, $(3): source files and
# folders, $(4): top modules, $(5): plusargs
define simulate_gates
	mkdir -p $(dir $(1))
	$(SIM_TOOL) sim --threads 1 --build-threads $(THREADS) -nospecify --timescale 1ns/1ps $(SIM_MODELS) \
	  $(foreach source,$(3),$(if $(wildcard $(source)/.),-y $(source) +libext+.v,$(source))) \
	  $(addprefix --top ,$(4)) $(5) > $(1) 2>&1 \
	  && [ "$$(grep -v '^$(SIM_TOOL): ' $(1) | tail -1)" = "$(2)" ] || { tail -20 $(1); exit 1; }
	grep -v '^$(SIM_TOOL): ' $(1) | tail -2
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
	grep -m 1 'Verdict' $(3)/equiv.out
	python3 -c 'import json, sys; print("equivalence: %.0f s" % json.load(open(sys.argv[1]))["resources"]["wall_s"])' $(3)/equiv.json
endef
