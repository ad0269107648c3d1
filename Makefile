# ==============================================================================
# Makefile  Build targets of the motion estimation engine
# ==============================================================================

DESIGN      := vp8_me
BUILD       ?= build
DESIGN_JSON ?= design.json

include tools/tools.mk

# ------------------------------------------------------------------------------
# Sources
# ------------------------------------------------------------------------------

RTL_FILES := $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' \
               $(DESIGN_JSON) 2>/dev/null)
ifeq ($(strip $(RTL_FILES)),)
RTL_FILES := $(sort $(wildcard rtl/*.v))
endif

SDC_FILES  := $(wildcard constraints/*.sdc)
FLOW_FILES := flow/settings.tcl flow/common.tcl

# Corners of the hand-off timing views, and the modes and corners of the
# clock report
VIEW_CORNERS  := slow typ fast
CLOCK_MODES   := func shift
CLOCK_CORNERS := slow fast

# Parasitics of the slow and fast views and clock figures of the final layout
# in folder $(1)
corner_spefs  = $(1)/$(DESIGN)_slow.spef $(1)/$(DESIGN)_fast.spef

# ------------------------------------------------------------------------------
# Reference model
# ------------------------------------------------------------------------------

.PHONY: model

# Writes the cases into tests/cases, then checks the model
model:
	python3 model/gen_cases.py > $(BUILD)/model.log
	python3 model/gen_cases.py --n 4 >> $(BUILD)/model.log
	python3 model/test_model.py

# ------------------------------------------------------------------------------
# Flow: synthesis to detailed placement
# ------------------------------------------------------------------------------

.PHONY: synth floorplan place ci-flow check-floorplan equiv-synth pictures route-usage

synth: $(BUILD)/synth/$(DESIGN).v

$(BUILD)/synth/$(DESIGN).v: $(RTL_FILES) $(SDC_FILES) $(FLOW_FILES) $(TOOL_FILES)
	$(call synthesize,$(BUILD)/synth)

# The floorplan runs through the scan flop swap and the power grid.
floorplan: $(BUILD)/grid/$(DESIGN).odb

$(BUILD)/floorplan/$(DESIGN).odb: $(BUILD)/synth/$(DESIGN).v flow/floorplan.tcl $(FLOW_FILES)
	$(call layout_stage,floorplan,floorplan)

$(BUILD)/scan/$(DESIGN).odb: $(BUILD)/floorplan/$(DESIGN).odb flow/scan_swap.tcl
	$(call layout_stage,scan,scan_swap)

$(BUILD)/grid/$(DESIGN).odb: $(BUILD)/scan/$(DESIGN).odb flow/grid.tcl
	$(call layout_stage,grid,grid)

$(BUILD)/global_place/$(DESIGN).odb: $(BUILD)/grid/$(DESIGN).odb flow/global_place.tcl
	$(call layout_stage,global_place,global_place)

$(BUILD)/scan_chains/$(DESIGN).odb: $(BUILD)/global_place/$(DESIGN).odb flow/scan_chains.tcl
	$(call layout_stage,scan_chains,scan_chains)

$(BUILD)/place/$(DESIGN).odb: $(BUILD)/scan_chains/$(DESIGN).odb flow/detail_place.tcl
	$(call layout_stage,place,detail_place)

place: $(BUILD)/place/$(DESIGN).odb pictures

# Synthesis through the stitched global placement. Each stage stops on an
# unconstrained endpoint, a constraint that names nothing, an illegal memory
# placement or an unconnected supply pin.
ci-flow: $(BUILD)/scan_chains/$(DESIGN).odb check-floorplan

CHECK_DEF ?= $(BUILD)/scan_chains/$(DESIGN).def

check-floorplan: $(CHECK_DEF)
	python3 scripts/check_floorplan.py $(CHECK_DEF)
	python3 scripts/check_floorplan.py $(CHECK_DEF) --faults

equiv-synth: $(BUILD)/synth/$(DESIGN).v
	$(call equivalence,$(BUILD)/synth/$(DESIGN).v,$(BUILD)/synth/stages,$(BUILD)/equiv_synth)

# ------------------------------------------------------------------------------
# ECO revision
# ------------------------------------------------------------------------------

# The EDGE_CLAMP revision is the base RTL with eco/edge_clamp.patch applied to
# a copy, so that the base database still builds from rtl/.
ECO_BUILD  := $(BUILD)/clamp
ECO_DESIGN := designs/vp8_me_eco.json
ECO_RUNS   := test=edges,case=eco_edges,seed=2 test=edges,case=eco_off,seed=3 \
              test=config_late,case=eco_edges,seed=10 test=smoke test=workload \
              test=edges,seed=2 test=splits,seed=3 test=subpel,seed=4 \
              test=neighbours,seed=11 test=early_strip,seed=5 test=config_late,seed=6 \
              test=config_late,seed=7,case=splits test=resets,seed=8 test=resets,seed=9 \
              test=interface_rules,seed=12

.PHONY: eco-rtl eco-bench eco-synth eco-views eco-layout eco-equiv eco-scan-sim eco-signoff

eco-rtl: $(ECO_BUILD)/rtl/me_window.v

$(ECO_BUILD)/rtl/me_window.v: $(wildcard rtl/*.v) eco/edge_clamp.patch
	rm -rf $(ECO_BUILD)/rtl
	mkdir -p $(ECO_BUILD)
	cp -r rtl $(ECO_BUILD)/rtl
	patch -p1 -s -d $(ECO_BUILD) < eco/edge_clamp.patch

eco-bench: eco-rtl
	$(call simulate,$(ECO_BUILD)/rtl,$(ECO_BUILD)/bench,ECO_RUNS)

eco-synth: $(ECO_BUILD)/synth/$(DESIGN).v

$(ECO_BUILD)/synth/$(DESIGN).v: $(ECO_BUILD)/rtl/me_window.v
	$(MAKE) synth BUILD=$(ECO_BUILD) DESIGN_JSON=$(ECO_DESIGN)

# Layout ECO on the routed base: the revision's netlist with the base's scan,
# then the stage that has the routed base take it on.
ECO_FINAL := $(ECO_BUILD)/final/$(DESIGN)

$(ECO_BUILD)/layout/target.v: $(ECO_BUILD)/synth/$(DESIGN).v $(BUILD)/final/$(DESIGN).odb scripts/eco_netlist.py
	mkdir -p $(ECO_BUILD)/layout
	python3 scripts/eco_netlist.py --target $(ECO_BUILD)/synth/$(DESIGN).v --base $(BUILD)/final/$(DESIGN).v \
	  --settings flow/settings.tcl --out $@ --new-registers $(ECO_BUILD)/layout/new_registers.txt

$(ECO_FINAL).odb: $(ECO_BUILD)/layout/target.v flow/revision_eco.tcl $(FLOW_FILES) $(SDC_FILES) $(TOOL_FILES)
	$(call revision_stage,$(ECO_BUILD))

$(ECO_FINAL).gds: $(ECO_FINAL).odb flow/gds.py
	$(call gds_merge,$(ECO_FINAL))

$(ECO_FINAL)_%.spef: $(ECO_FINAL).odb scripts/corner_spef.py
	python3 scripts/corner_spef.py $(ECO_FINAL).spef --corner $* --out $@

$(ECO_BUILD)/views/$(DESIGN)_%.lib: $(ECO_FINAL).odb $(call corner_spefs,$(ECO_BUILD)/final) flow/views.tcl \
                                    $(FLOW_FILES) $(wildcard constraints/*.sdc)
	$(call layout_view,$*,$(ECO_BUILD)/final,$(ECO_BUILD)/views)

$(ECO_BUILD)/views/$(DESIGN).lef: $(ECO_BUILD)/views/$(DESIGN)_slow.lib

eco-views: $(foreach corner,$(VIEW_CORNERS),$(ECO_BUILD)/views/$(DESIGN)_$(corner).lib) $(ECO_BUILD)/views/$(DESIGN).lef \
           $(foreach mode,$(CLOCK_MODES),$(ECO_BUILD)/views/$(DESIGN)_$(mode).sdc)

eco-layout: $(ECO_FINAL).gds eco-views eco-clock-report

# Equivalence of the revision's routed netlist with the patched RTL
eco-equiv: $(ECO_FINAL).odb
	$(MAKE) --no-print-directory equiv-netlist BUILD=$(BUILD) DESIGN_JSON=$(ECO_DESIGN) \
	  EQUIV_NETLIST=$(ECO_FINAL).v EQUIV_STAGES=$(ECO_BUILD)/synth/stages EQUIV_OUT=$(ECO_BUILD)/equiv

# Shift through every chain of the revision's routed netlist
eco-scan-sim: $(ECO_FINAL).odb
	$(MAKE) --no-print-directory scan-sim BUILD=$(ECO_BUILD) SCAN_LISTING=$(ECO_BUILD)/final/chains.txt \
	  SCAN_NETLIST=$(ECO_FINAL).v -o $(ECO_BUILD)/scan_chains/$(DESIGN).odb

eco-signoff: eco-layout
	status=0; \
	signoff run signoff/$(DESIGN)_eco.toml -D build=$(BUILD) -j $(THREADS) $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) --no-print-directory eco-equiv eco-scan-sim check-pins check-pins-fault check-views check-views-fault \
	  || status=1; \
	exit $$status

# ------------------------------------------------------------------------------
# Clock report
# ------------------------------------------------------------------------------

.PHONY: clock-report eco-clock-report clock-report-fault

# $(1): report folder
clock_reports = $(foreach mode,$(CLOCK_MODES),$(foreach corner,$(CLOCK_CORNERS),$(1)/clocks_$(mode)_$(corner).rpt))

# Insertion delay and skew of each mode and corner on the final layout, one
# session each. The slow sessions also write each mode's resolved
# constraints, which the views take.
$(BUILD)/clocks/clocks_%.rpt: $(BUILD)/final/$(DESIGN).odb $(call corner_spefs,$(BUILD)/final) flow/clock_report.tcl \
                              $(FLOW_FILES) $(SDC_FILES)
	$(call clock_report,$(word 2,$(subst _, ,$*)),$(word 1,$(subst _, ,$*)),$(BUILD)/final,$(BUILD)/clocks)

clock-report: $(call clock_reports,$(BUILD)/clocks)
	python3 scripts/clock_table.py $(BUILD)/clocks --out $(BUILD)/clocks/clock_table.txt

$(ECO_BUILD)/clocks/clocks_%.rpt: $(ECO_FINAL).odb $(call corner_spefs,$(ECO_BUILD)/final) flow/clock_report.tcl \
                                  $(FLOW_FILES) $(SDC_FILES)
	$(call clock_report,$(word 2,$(subst _, ,$*)),$(word 1,$(subst _, ,$*)),$(ECO_BUILD)/final,$(ECO_BUILD)/clocks)

eco-clock-report: $(call clock_reports,$(ECO_BUILD)/clocks)
	python3 scripts/clock_table.py $(ECO_BUILD)/clocks --out $(ECO_BUILD)/clocks/clock_table.txt

# A copy of the base reports whose shift mode at the fast corner has lost
# its pclk section must stop the table, and so must a copy whose fast
# corner names the typical extraction.
clock-report-fault: $(call clock_reports,$(BUILD)/clocks)
	rm -rf $(BUILD)/clocks_fault && mkdir -p $(BUILD)/clocks_fault
	cp $^ $(BUILD)/clocks_fault
	sed -i '/^clock pclk/,$$d' $(BUILD)/clocks_fault/clocks_shift_fast.rpt
	! python3 scripts/clock_table.py $(BUILD)/clocks_fault --out $(BUILD)/clocks_fault/clock_table.txt \
	  2> $(BUILD)/clocks_fault/table.log
	grep -x 'clock_table: .*/clocks_shift_fast.rpt: no section for clock pclk' $(BUILD)/clocks_fault/table.log
	cp $^ $(BUILD)/clocks_fault
	sed -i 's|^\(parasitics *.*/$(DESIGN)\)_fast\.spef$$|\1.spef|' $(BUILD)/clocks_fault/clocks_func_fast.rpt
	grep -q '^parasitics *.*/$(DESIGN)\.spef$$' $(BUILD)/clocks_fault/clocks_func_fast.rpt
	! python3 scripts/clock_table.py $(BUILD)/clocks_fault --out $(BUILD)/clocks_fault/clock_table.txt \
	  2> $(BUILD)/clocks_fault/table_rc.log
	grep -x 'clock_table: .*/clocks_func_fast.rpt: the fast corner is timed on .*/$(DESIGN)\.spef, not on \*_fast\.spef' \
	  $(BUILD)/clocks_fault/table_rc.log

# Hand-off constraints of each mode, from the report's slow session
$(BUILD)/views/$(DESIGN)_%.sdc: $(BUILD)/clocks/clocks_%_slow.rpt
	mkdir -p $(dir $@)
	cp $(BUILD)/clocks/$(DESIGN)_$*.sdc $@

$(ECO_BUILD)/views/$(DESIGN)_%.sdc: $(ECO_BUILD)/clocks/clocks_%_slow.rpt
	mkdir -p $(dir $@)
	cp $(ECO_BUILD)/clocks/$(DESIGN)_$*.sdc $@

# ------------------------------------------------------------------------------
# Pin order
# ------------------------------------------------------------------------------

.PHONY: check-pins check-pins-fault

PIN_DOC := doc/integration.rst

# The pin table of the integration notes against the abstract of each
# revision, the base first. A missing abstract fails, and no layout is built.
check-pins:
	status=0; \
	python3 scripts/pin_table.py --check --doc $(PIN_DOC) --lef $(BUILD)/views/$(DESIGN).lef || status=1; \
	python3 scripts/pin_table.py --check --doc $(PIN_DOC) --lef $(ECO_BUILD)/views/$(DESIGN).lef || status=1; \
	exit $$status

# A copy of the base abstract with res_valid moved 0.01 um along the east
# edge must fail on that pin alone.
check-pins-fault:
	mkdir -p $(BUILD)/pin_fault
	awk -v CONVFMT=%.3f -v OFMT=%.3f '/^  PIN res_valid$$/ { pin = 1 } \
	  pin && $$1 == "RECT" { $$3 += 0.01; $$5 += 0.01; pin = 0 } { print }' \
	  $(BUILD)/views/$(DESIGN).lef > $(BUILD)/pin_fault/$(DESIGN).lef
	! cmp -s $(BUILD)/views/$(DESIGN).lef $(BUILD)/pin_fault/$(DESIGN).lef
	! python3 scripts/pin_table.py --check --doc $(PIN_DOC) --lef $(BUILD)/pin_fault/$(DESIGN).lef \
	  > $(BUILD)/pin_fault/check.log
	grep -x 'pin_table: 1 difference between .*' $(BUILD)/pin_fault/check.log
	grep -x '  res_valid: at .* um in the table, .* um in the abstract, moved 0.01 um' $(BUILD)/pin_fault/check.log

.PHONY: check-views check-views-fault

# Each revision's timing views, corner against corner: the fast view must be
# faster than the typical one, and that faster than the slow one, on every
# delay arc. Missing views fail, and no layout is built.
check-views:
	status=0; \
	python3 scripts/check_views.py $(BUILD)/views || status=1; \
	python3 scripts/check_views.py $(ECO_BUILD)/views || status=1; \
	exit $$status

# A fast view that carries the slow corner's delays under the fast corner's
# name, voltage and temperature, as a view written with several corners
# loaded can, must fail on its delays.
check-views-fault:
	rm -rf $(BUILD)/views_fault && mkdir -p $(BUILD)/views_fault
	cp $(BUILD)/views/$(DESIGN)_slow.lib $(BUILD)/views/$(DESIGN)_typ.lib $(BUILD)/views_fault
	sed -e 's/^library ($(DESIGN)_slow)/library ($(DESIGN)_fast)/' -e 's/^  nom_temperature : 125.0;/  nom_temperature : -40.0;/' \
	  -e 's/^  nom_voltage : 1.08;/  nom_voltage : 1.32;/' $(BUILD)/views/$(DESIGN)_slow.lib > $(BUILD)/views_fault/$(DESIGN)_fast.lib
	test $$(grep -c -x 'library ($(DESIGN)_fast) {\|  nom_temperature : -40.0;\|  nom_voltage : 1.32;' \
	  $(BUILD)/views_fault/$(DESIGN)_fast.lib) = 3
	! python3 scripts/check_views.py $(BUILD)/views_fault > $(BUILD)/views_fault/check.log 2>&1
	grep -x 'check_views: [0-9]* of [0-9]* delay tables are not faster at the fast corner than .*' \
	  $(BUILD)/views_fault/check.log

.PHONY: antenna-strict antenna-strict-fault

# The kit's antenna deck counts a diode that only a higher metal joins as
# protecting the lower layers too. A copy made at run time in the build
# folder counts a diode on a layer only once that layer joins it, and judges
# every gate against the limit without a diode. The four substitutions must
# each take, or the kit's deck has changed and the copy is not made.
KIT_DRC := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks

$(BUILD)/antenna/strict.drc: $(KIT_DRC)/antenna.drc
	mkdir -p $(dir $@)
	sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
	  -e "s|^ *script_dir = .*|script_dir = '$(KIT_DRC)'|" $< > $@.tmp
	test $$(diff $< $@.tmp | grep -c '^>') = 4
	mv $@.tmp $@

# $(1): GDS, $(2): top cell, $(3): report without its extension
define antenna_deck
	klayout -b -r $(BUILD)/antenna/strict.drc -rd input=$(abspath $(1)) -rd topcell=$(2) \
	  -rd report=$(abspath $(3)).lyrdb > $(3).log 2>&1 || { tail -20 $(3).log; exit 1; }
endef

$(BUILD)/antenna/base.lyrdb: $(BUILD)/final/$(DESIGN).gds $(BUILD)/antenna/strict.drc
	rm -f $@
	$(call antenna_deck,$<,$(DESIGN),$(basename $@))

$(BUILD)/antenna/revision.lyrdb: $(ECO_FINAL).gds $(BUILD)/antenna/strict.drc
	rm -f $@
	$(call antenna_deck,$<,$(DESIGN),$(basename $@))

# Both revisions' GDS under the stricter deck, about 26 minutes each on one
# core; a marker fails.
antenna-strict:
	$(MAKE) --no-print-directory -j 2 $(BUILD)/antenna/base.lyrdb $(BUILD)/antenna/revision.lyrdb
	status=0; \
	python3 scripts/drc_markers.py $(BUILD)/antenna/base.lyrdb --top $(DESIGN) || status=1; \
	python3 scripts/drc_markers.py $(BUILD)/antenna/revision.lyrdb --top $(DESIGN) || status=1; \
	exit $$status

# One inverter with a long Metal1 wire on its input must fail the deck.
antenna-strict-fault: $(BUILD)/antenna/strict.drc
	mkdir -p $(BUILD)/antenna/fault
	$(PYTHON) scripts/antenna_fault.py $(PLATFORM)/gds/sg13g2_stdcell.gds $(BUILD)/antenna/fault/fault.gds
	$(call antenna_deck,$(BUILD)/antenna/fault/fault.gds,antenna_fault,$(BUILD)/antenna/fault/fault)
	! python3 scripts/drc_markers.py $(BUILD)/antenna/fault/fault.lyrdb --top antenna_fault \
	  > $(BUILD)/antenna/fault/markers.txt
	grep -x '  Ant.b_Metal1: [1-9][0-9]*' $(BUILD)/antenna/fault/markers.txt

# ------------------------------------------------------------------------------
# Pictures
# ------------------------------------------------------------------------------

PICTURE_STAGES := floorplan grid place

pictures: $(foreach stage,$(PICTURE_STAGES),$(BUILD)/$(stage)/$(DESIGN).png) $(BUILD)/place/density.png

# Standard-cell density of the detailed placement in 20 um bins (doc/density.png)
$(BUILD)/place/density.png: $(BUILD)/place/$(DESIGN).odb scripts/density_map.py
	python3 scripts/density_map.py --def $(BUILD)/place/$(DESIGN).def --lef $(PLATFORM)/lef/sg13g2_stdcell.lef \
	  $(addprefix --lef ,$(MACRO_LEFS)) --out $@

$(BUILD)/%/$(DESIGN).png: $(BUILD)/%/$(DESIGN).odb flow/picture.tcl
	QT_QPA_PLATFORM=offscreen STAGE=$* BUILD_DIR=$(BUILD) openroad -no_splash -exit flow/picture.tcl \
	  > $(BUILD)/$*/picture.log 2>&1 || { tail -5 $(BUILD)/$*/picture.log; exit 1; }

# Global route usage by layer in the spine, the bank channels and the bands,
# and the interpolator's cells by region
route-usage: $(BUILD)/global_route/usage.txt

$(BUILD)/global_route/usage.txt: $(BUILD)/global_route/$(DESIGN).odb $(BUILD)/place/$(DESIGN).odb \
                                 scripts/route_usage.py scripts/density_map.py
	python3 scripts/route_usage.py --guide $(BUILD)/global_route/$(DESIGN).guide --def $(BUILD)/global_route/$(DESIGN).def \
	  --placement $(BUILD)/place/$(DESIGN).def --congestion $(BUILD)/global_route/congestion.rpt \
	  --lef $(PLATFORM)/lef/sg13g2_tech.lef --lef $(PLATFORM)/lef/sg13g2_stdcell.lef $(addprefix --lef ,$(MACRO_LEFS)) \
	  > $@.tmp
	mv $@.tmp $@
	cat $@

# ------------------------------------------------------------------------------
# Flow: clock tree to GDS
# ------------------------------------------------------------------------------

.PHONY: cts route gds views final signoff base-signoff signoff-timing

cts: $(BUILD)/cts/$(DESIGN).odb

$(BUILD)/cts/$(DESIGN).odb: $(BUILD)/place/$(DESIGN).odb flow/cts.tcl
	$(call layout_stage,cts,cts)

$(BUILD)/global_route/$(DESIGN).odb: $(BUILD)/cts/$(DESIGN).odb flow/global_route.tcl
	$(call layout_stage,global_route,global_route)

$(BUILD)/route/$(DESIGN).odb: $(BUILD)/global_route/$(DESIGN).odb flow/detail_route.tcl
	$(call layout_stage,route,detail_route)

route: $(BUILD)/route/$(DESIGN).odb

$(BUILD)/eco/$(DESIGN).odb: $(BUILD)/route/$(DESIGN).odb flow/eco.tcl tools/hooks/routed_repair.tcl
	$(call layout_stage,eco,eco)

$(BUILD)/final/$(DESIGN).odb: $(BUILD)/eco/$(DESIGN).odb flow/final.tcl
	$(call layout_stage,final,final)

# The cells' layouts replace their abstracts, memories included.
PYTHON      ?= $(or $(PYTHON_EXE),python3)
PLATFORM    := $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_VIEWS  := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
MACROS      := RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_2P_256x16_c2_bm_bist \
               RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist
MACRO_LEFS  := $(foreach macro,$(MACROS),$(firstword $(wildcard $(PLATFORM)/lef/$(macro).lef $(SRAM_VIEWS)/lef/$(macro).lef)))
MACRO_GDS   := $(foreach macro,$(MACROS),$(firstword $(wildcard $(PLATFORM)/gds/$(macro).gds $(SRAM_VIEWS)/gds/$(macro).gds)))

# $(1): the layout's path without its extension
define gds_merge
	$(PYTHON) flow/gds.py --def $(1).def --top $(DESIGN) --map $(PLATFORM)/sg13g2.map \
	  --lef $(PLATFORM)/lef/sg13g2_tech.lef --lef $(PLATFORM)/lef/sg13g2_stdcell.lef $(addprefix --lef ,$(MACRO_LEFS)) \
	  --gds $(PLATFORM)/gds/sg13g2_stdcell.gds $(addprefix --gds ,$(MACRO_GDS)) \
	  --out $(1).gds > $(dir $(1))gds.log 2>&1 || { tail -20 $(dir $(1))gds.log; exit 1; }
endef

$(BUILD)/final/$(DESIGN).gds: $(BUILD)/final/$(DESIGN).odb flow/gds.py
	$(call gds_merge,$(BUILD)/final/$(DESIGN))

gds: $(BUILD)/final/$(DESIGN).gds

# Parasitics of the final layout at the slow and fast corners' interconnect,
# for their views and clock figures
$(BUILD)/final/$(DESIGN)_%.spef: $(BUILD)/final/$(DESIGN).odb scripts/corner_spef.py
	python3 scripts/corner_spef.py $(BUILD)/final/$(DESIGN).spef --corner $* --out $@

# Hand-off views: a timing view for each corner and the abstract.
$(BUILD)/views/$(DESIGN)_%.lib: $(BUILD)/final/$(DESIGN).odb $(call corner_spefs,$(BUILD)/final) flow/views.tcl \
                                $(FLOW_FILES) $(wildcard constraints/*.sdc)
	$(call layout_view,$*,$(BUILD)/final,$(BUILD)/views)

$(BUILD)/views/$(DESIGN).lef: $(BUILD)/views/$(DESIGN)_slow.lib

views: $(foreach corner,$(VIEW_CORNERS),$(BUILD)/views/$(DESIGN)_$(corner).lib) $(BUILD)/views/$(DESIGN).lef \
       $(foreach mode,$(CLOCK_MODES),$(BUILD)/views/$(DESIGN)_$(mode).sdc)

final: gds $(BUILD)/final/$(DESIGN).png views clock-report

# Sign-off reads the final DEF, GDS and the synthesized netlist.
# SIGNOFF_FLAGS adds options to the whole run, such as --record.
# The project's own checks run even when the sign-off command fails, so that
# every miss is seen in one run. make signoff signs off the base and then the
# edge clamp revision, one whole run after the other.
signoff:
	status=0; \
	$(MAKE) --no-print-directory base-signoff || status=1; \
	$(MAKE) --no-print-directory eco-signoff || status=1; \
	exit $$status

base-signoff: final
	status=0; \
	signoff run signoff/$(DESIGN).toml -D build=$(BUILD) -j $(THREADS) $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) --no-print-directory check-floorplan scan-sim xcheck xcheck-netlist route-usage clock-report-fault \
	  || status=1; \
	exit $$status

signoff-timing: final
	signoff run signoff/$(DESIGN).toml -D build=$(BUILD) --only slack,electrical,clocks,sdc,constrained,exceptions \
	  -j $(THREADS) --out $(BUILD)/signoff/timing

# ------------------------------------------------------------------------------
# Simulation
# ------------------------------------------------------------------------------

.PHONY: sim xcheck xcheck-netlist xcheck-fault scan-sim scan-sim-fault

# Runs of design.json, each written as its plusargs joined by commas
BENCH_RUNS := $(shell python3 -c 'import json, sys; \
                print(" ".join(run.replace(" +", ",").lstrip("+") for run in json.load(open(sys.argv[1]))["bench"]["plusargs"]))' \
                design.json)

sim:
	$(call simulate,rtl,$(BUILD)/sim,BENCH_RUNS)

# The four-state check watches the bench of a short run and of the resets
# run, from the unknown start state to the end.
XCHECK_RTL   ?= rtl
XCHECK_BENCH := tb/vp8_me_tb.sv tb/xcheck_tb.sv
XCHECK_TOPS  := vp8_me_tb xcheck_tb

xcheck:
	$(call simulate_gates,$(BUILD)/xcheck/rtl_smoke.log,XCHECK PASS,$(XCHECK_RTL) $(XCHECK_BENCH),$(XCHECK_TOPS),+test=smoke)
	$(call simulate_gates,$(BUILD)/xcheck/rtl_resets.log,XCHECK PASS,$(XCHECK_RTL) $(XCHECK_BENCH),$(XCHECK_TOPS),+test=resets +seed=8)

xcheck-netlist: $(BUILD)/synth/$(DESIGN).v
	$(call simulate_gates,$(BUILD)/xcheck/netlist_smoke.log,XCHECK PASS,$< $(XCHECK_BENCH),$(XCHECK_TOPS),+test=smoke)
	$(call simulate_gates,$(BUILD)/xcheck/netlist_resets.log,XCHECK PASS,$< $(XCHECK_BENCH),$(XCHECK_TOPS),+test=resets +seed=8)

# A copy of the RTL whose result sequencer loses the reset of its sending
# flag must fail the check.
xcheck-fault:
	rm -rf $(BUILD)/xcheck_fault && mkdir -p $(BUILD)/xcheck_fault
	cp -r rtl $(BUILD)/xcheck_fault/rtl
	sed -i '/if (!rst_n) begin/,/end else/{/sending <= 1.b0;/d}' $(BUILD)/xcheck_fault/rtl/me_result_format.v
	! cmp -s rtl/me_result_format.v $(BUILD)/xcheck_fault/rtl/me_result_format.v
	! $(MAKE) --no-print-directory xcheck BUILD=$(BUILD)/xcheck_fault XCHECK_RTL=$(BUILD)/xcheck_fault/rtl
	grep -m 1 'XCHECK unknown res_valid' $(BUILD)/xcheck_fault/xcheck/rtl_smoke.log

# Shift test of every chain of the stitched netlist
SCAN_NETLIST ?= $(BUILD)/scan_chains/$(DESIGN).v
SCAN_LISTING ?= $(BUILD)/scan_chains/chains.txt

scan-sim: $(BUILD)/scan_chains/$(DESIGN).odb
	mkdir -p $(BUILD)/scan_sim
	python3 scripts/scan_shift.py $(SCAN_LISTING) $(SCAN_NETLIST) $(BUILD)/scan_sim/lengths.args
	$(call simulate_gates,$(BUILD)/scan_sim/shift.log,SCAN PASS,$(SCAN_NETLIST) tb/scan_shift_tb.sv,scan_shift_tb,\
	  $$(cat $(BUILD)/scan_sim/lengths.args))

# A netlist copy with the scan input of one flop in the middle of chain 3
# tied low must fail that chain alone.
scan-sim-fault: $(BUILD)/scan_chains/$(DESIGN).odb
	mkdir -p $(BUILD)/scan_sim_fault
	python3 scripts/scan_shift.py $(SCAN_LISTING) $(SCAN_NETLIST) $(BUILD)/scan_sim_fault/lengths.args \
	  --cut 3 $(BUILD)/scan_sim_fault/$(DESIGN).v
	! $(MAKE) --no-print-directory scan-sim BUILD=$(BUILD)/scan_sim_fault SCAN_LISTING=$(SCAN_LISTING) \
	  SCAN_NETLIST=$(BUILD)/scan_sim_fault/$(DESIGN).v -o $(BUILD)/scan_sim_fault/scan_chains/$(DESIGN).odb
	grep -x 'chain 3 on clk .* [1-9][0-9]* wrong' $(BUILD)/scan_sim_fault/scan_sim/shift.log
	grep -c ' 0 wrong$$' $(BUILD)/scan_sim_fault/scan_sim/shift.log | grep -x 7

# ------------------------------------------------------------------------------
# Equivalence
# ------------------------------------------------------------------------------

.PHONY: equiv-placed equiv-netlist

# The stitched netlist of the CI flow against the RTL
equiv-placed: $(BUILD)/scan_chains/$(DESIGN).odb
	$(call equivalence,$(BUILD)/scan_chains/$(DESIGN).v,$(BUILD)/synth/stages,$(BUILD)/equiv_placed)

# A netlist named on the command line against the RTL of DESIGN_JSON
equiv-netlist:
	$(call equivalence,$(EQUIV_NETLIST),$(EQUIV_STAGES),$(EQUIV_OUT))

# ------------------------------------------------------------------------------
# Mutant proofs
# ------------------------------------------------------------------------------

.PHONY: mutant-proofs mutant-proofs-fault

# Miters of the surviving mutants against their modules. The target fails
# while any survivor is failed or undecided, so it stays out of make signoff
# and CI; the testbench notes give each outcome.
mutant-proofs:
	mkdir -p $(BUILD)/proofs
	tb/proofs/run.sh --build $(BUILD)/proofs > $(BUILD)/proofs/proofs.log; \
	status=$$?; cat $(BUILD)/proofs/proofs.log; exit $$status

# A fault per module that changes an output must fail in every setup.
mutant-proofs-fault:
	mkdir -p $(BUILD)/proofs
	! tb/proofs/run.sh --fault --build $(BUILD)/proofs > $(BUILD)/proofs/fault.log
	cat $(BUILD)/proofs/fault.log
	grep -x 'survivor 93: failed (FAIL, .*, search_done differs at step [0-9]*)' $(BUILD)/proofs/fault.log
	grep -c -x 'survivor \(94\|102\|106\): failed (FAIL, .*, pred_valid differs at step [0-9]*)' \
	  $(BUILD)/proofs/fault.log | grep -x 3

# ------------------------------------------------------------------------------
# Verification and CI
# ------------------------------------------------------------------------------

.PHONY: ci ci-cases

# A sign-off run passes with the verdict PASS, OPEN or PARTIAL.
# $(1): log
define signoff_verdict
	tail -1 $(1) | grep -E '^SIGNOFF (PASS|OPEN|PARTIAL)' || { tail -20 $(1); exit 1; }
endef

# The committed cases are exactly what the generator writes.
ci-cases:
	rm -rf $(BUILD)/ci/cases && mkdir -p $(BUILD)/ci/cases
	python3 model/gen_cases.py --out $(BUILD)/ci/cases > $(BUILD)/ci/cases.log
	python3 model/gen_cases.py --n 4 --out $(BUILD)/ci/cases >> $(BUILD)/ci/cases.log
	diff -r $(BUILD)/ci/cases tests/cases

# ci-flow runs the floorplan check and its planted faults on the stitched
# placement as well. The proof takes about 90 s, so its budget is cut to
# 600 s to bound a run that finds no answer. The shift and four-state
# simulations take under a minute together, so they run on every landing too.
# The edge clamp revision's bench takes under a minute, so it runs too. Its
# layout ECO needs the routed base, so it runs under make signoff only.
ci:
	mkdir -p $(BUILD)/ci
	python3 model/test_model.py
	$(MAKE) --no-print-directory ci-cases
	signoff run signoff/$(DESIGN).toml -D build=$(BUILD) --only lock,design,bench,coverage,mutants -j $(THREADS) \
	  --out $(BUILD)/signoff/ci > $(BUILD)/ci/signoff.log 2>&1 || { tail -20 $(BUILD)/ci/signoff.log; exit 1; }
	$(call signoff_verdict,$(BUILD)/ci/signoff.log)
	$(MAKE) --no-print-directory ci-flow
	$(MAKE) --no-print-directory equiv-placed EQUIV_WALL=600
	signoff run signoff/$(DESIGN).toml -D build=$(BUILD) --early $(BUILD)/scan_chains/$(DESIGN).def -j $(THREADS) \
	  --out $(BUILD)/signoff/ci_early > $(BUILD)/ci/early.log 2>&1 || { tail -20 $(BUILD)/ci/early.log; exit 1; }
	$(call signoff_verdict,$(BUILD)/ci/early.log)
	$(MAKE) --no-print-directory scan-sim xcheck xcheck-netlist
	$(MAKE) --no-print-directory eco-bench
