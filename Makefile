# ==============================================================================
# Makefile  Build targets of the motion estimation engine
# ==============================================================================

DESIGN      := vp8_me
BUILD       ?= build

# rtl/ holds release 2.0. The layout flow from synthesis to the final layout
# builds base 2.0 from it, spares included. The edge clamp revision 2.0 is a
# metal-only change on base 2.0 (section Edge clamp revision below).
DESIGN_JSON ?= design.json
SPARE_PLAN  ?= flow/spares.txt
PIN_DOC     := doc/integration.rst

include tools/tools.mk

# ------------------------------------------------------------------------------
# Sources
# ------------------------------------------------------------------------------

RTL_FILES := $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' \
               $(DESIGN_JSON) 2>/dev/null)
ifeq ($(strip $(RTL_FILES)),)
$(error no RTL files read from $(DESIGN_JSON))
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
clock_reports = $(foreach mode,$(CLOCK_MODES),$(foreach corner,$(CLOCK_CORNERS),$(1)/clocks_$(mode)_$(corner).rpt))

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

# Pins go where the pin table of the integration notes puts them. The list
# is replaced only when its content changes, so that an edit elsewhere in
# the notes does not lay the block out again.
$(BUILD)/floorplan/pin_places.tcl: $(PIN_DOC) scripts/pin_table.py
	mkdir -p $(dir $@)
	python3 scripts/pin_table.py --places --doc $(PIN_DOC) --out $@.new
	if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(BUILD)/floorplan/$(DESIGN).odb: $(BUILD)/synth/$(DESIGN).v $(BUILD)/floorplan/pin_places.tcl flow/floorplan.tcl \
                                  $(FLOW_FILES)
	$(call layout_stage,floorplan,floorplan)

$(BUILD)/scan/$(DESIGN).odb: $(BUILD)/floorplan/$(DESIGN).odb flow/scan_swap.tcl
	$(call layout_stage,scan,scan_swap)

$(BUILD)/grid/$(DESIGN).odb: $(BUILD)/scan/$(DESIGN).odb flow/grid.tcl
	$(call layout_stage,grid,grid)

$(BUILD)/global_place/$(DESIGN).odb: $(BUILD)/grid/$(DESIGN).odb flow/global_place.tcl
	$(call layout_stage,global_place,global_place)

# Spares of the plan go in after global placement, so that scan stitching
# and the clock tree take the spare flops.
$(BUILD)/spare_place/$(DESIGN).odb: $(BUILD)/global_place/$(DESIGN).odb flow/spare_place.tcl $(SPARE_PLAN)
	$(call layout_script,spare_place,$(BUILD)/spare_place/spare_place.log,SPARE_PLAN=$(SPARE_PLAN))

$(BUILD)/scan_chains/$(DESIGN).odb: $(BUILD)/spare_place/$(DESIGN).odb flow/scan_chains.tcl
	$(call layout_stage,scan_chains,scan_chains)

$(BUILD)/place/$(DESIGN).odb: $(BUILD)/scan_chains/$(DESIGN).odb flow/detail_place.tcl
	$(call layout_stage,place,detail_place)

place: $(BUILD)/place/$(DESIGN).odb pictures

# Synthesis through the stitched global placement. Each stage stops on an
# unconstrained endpoint, a constraint that names nothing, an illegal memory
# placement or an unconnected supply pin.
ci-flow: $(BUILD)/scan_chains/$(DESIGN).odb check-floorplan

CHECK_DEF ?= $(BUILD)/scan_chains/$(DESIGN).def

# The stitched placement's DEF comes with its database.
$(BUILD)/scan_chains/$(DESIGN).def: $(BUILD)/scan_chains/$(DESIGN).odb ;

check-floorplan: $(CHECK_DEF)
	python3 scripts/check_floorplan.py $(CHECK_DEF)
	python3 scripts/check_floorplan.py $(CHECK_DEF) --faults

equiv-synth: $(BUILD)/synth/$(DESIGN).v
	$(call equivalence,$(BUILD)/synth/$(DESIGN).v,$(BUILD)/synth/stages,$(BUILD)/equiv_synth)

# ------------------------------------------------------------------------------
# Earlier releases' sources
# ------------------------------------------------------------------------------

# A copy of RTL folder $(2) in folder $(1)/rtl with patch $(3) applied by
# patch options $(4), checked against checksum list $(5) where one is given.
# A file is replaced only when its content changes, so that a layout built
# from the copy stays current.
define patched_rtl
	rm -rf $(1)/copy && mkdir -p $(1)/copy/rtl $(1)/rtl
	cp $(2)/*.v $(1)/copy/rtl/
	patch $(4) -p1 -s -d $(1)/copy < $(3)
	$(if $(5),cd $(1)/copy && md5sum --quiet -c $(CURDIR)/$(5))
	for file in $(1)/copy/rtl/*.v; do \
	  cmp -s $$file $(1)/rtl/$$(basename $$file) || cp $$file $(1)/rtl/; \
	done
	touch $(1)/rtl/.patched
endef

RTL_NAMES := $(notdir $(wildcard rtl/*.v))

# Release 1.4 is commit RELEASE_14, whose rtl/ holds release 1.3. Release 1.2
# is that with eco/crossing_fix.patch taken out, and release 1.1 is release
# 1.2 with eco/reset_fix.patch taken out. Each copy must match its release's
# checksums. The edge clamp patch of that commit gives the revision's
# release 1.1 sources.
RELEASE_14  := 81737dcb78dafa1a254a1c4792e3ed877341798b
V13_DIR     := $(BUILD)/v1.3
V12_RTL     := $(BUILD)/v1.2/rtl
V12_FILES   := $(addprefix $(V12_RTL)/,$(RTL_NAMES))
START_RTL   := $(BUILD)/v1.1/rtl
START_FILES := $(addprefix $(START_RTL)/,$(RTL_NAMES))

$(V13_DIR)/rtl/.patched:
	rm -rf $(V13_DIR)/commit && mkdir -p $(V13_DIR)/commit $(V13_DIR)/rtl
	git archive $(RELEASE_14) rtl eco/edge_clamp.patch | tar -x -C $(V13_DIR)/commit
	for file in $(V13_DIR)/commit/rtl/*.v; do \
	  cmp -s $$file $(V13_DIR)/rtl/$$(basename $$file) || cp $$file $(V13_DIR)/rtl/; \
	done
	touch $@

$(V12_FILES): $(V12_RTL)/.patched ;

$(V12_RTL)/.patched: $(V13_DIR)/rtl/.patched eco/crossing_fix.patch eco/release_1.2.md5
	$(call patched_rtl,$(BUILD)/v1.2,$(V13_DIR)/rtl,eco/crossing_fix.patch,-R,eco/release_1.2.md5)

$(START_FILES): $(START_RTL)/.patched ;

$(START_RTL)/.patched: $(V12_FILES) eco/reset_fix.patch eco/release_1.1.md5
	$(call patched_rtl,$(BUILD)/v1.1,$(V12_RTL),eco/reset_fix.patch,-R,eco/release_1.1.md5)

START_CLAMP_RTL := $(BUILD)/v1.1/clamp/rtl

$(START_CLAMP_RTL)/.patched: $(START_FILES)
	$(call patched_rtl,$(BUILD)/v1.1/clamp,$(START_RTL),$(V13_DIR)/commit/eco/edge_clamp.patch,)

check-start-rtl: $(START_RTL)/.patched
	cd $(BUILD)/v1.2 && md5sum --quiet -c $(CURDIR)/eco/release_1.2.md5
	cd $(BUILD)/v1.1 && md5sum --quiet -c $(CURDIR)/eco/release_1.1.md5

# Release 1.1 netlists of both revisions, which the reset crossing check
# must fail on
$(BUILD)/v1.1/synth/$(DESIGN).v: $(START_RTL)/.patched $(SDC_FILES) $(FLOW_FILES) $(TOOL_FILES)
	$(MAKE) --no-print-directory synth BUILD=$(BUILD)/v1.1 DESIGN_JSON=designs/vp8_me_1.1.json

$(BUILD)/v1.1/clamp/synth/$(DESIGN).v: $(START_CLAMP_RTL)/.patched $(SDC_FILES) $(FLOW_FILES) $(TOOL_FILES)
	$(MAKE) --no-print-directory synth BUILD=$(BUILD)/v1.1/clamp DESIGN_JSON=designs/vp8_me_eco_1.1.json

# Release 1.4's base layout, built from its commit with its own Makefile,
# is the start that base 2.0's outline, pins and top metal are compared
# with. It must equal the release's by checksum.
RELEASE_14_BUILD := $(BUILD)/release_1.4
RELEASE_14_DEF   := $(RELEASE_14_BUILD)/source/build/v1.4/final/$(DESIGN).def

.PHONY: release-1.4

release-1.4: $(RELEASE_14_DEF)

$(RELEASE_14_DEF): eco/release_1.4_layout.md5
	rm -rf $(RELEASE_14_BUILD) && mkdir -p $(RELEASE_14_BUILD)/source
	git archive $(RELEASE_14) | tar -x -C $(RELEASE_14_BUILD)/source
	$(MAKE) -C $(RELEASE_14_BUILD)/source THREADS=$(THREADS) build/v1.4/final/$(DESIGN).odb \
	  > $(RELEASE_14_BUILD)/make.log 2>&1 || { tail -20 $(RELEASE_14_BUILD)/make.log; exit 1; }
	cd $(RELEASE_14_BUILD)/source/build && md5sum -c $(CURDIR)/eco/release_1.4_layout.md5

# ------------------------------------------------------------------------------
# Layout ECO
# ------------------------------------------------------------------------------

# Hand-off rules of the final layout in folder $(1)/final: GDS, parasitics
# of each corner, timing views, abstract, clock reports and each mode's
# constraints
define handoff_rules
$(1)/final/$(DESIGN).gds: $(1)/final/$(DESIGN).odb flow/gds.py
	$$(call gds_merge,$(1)/final/$(DESIGN))

$(1)/final/$(DESIGN)_%.spef: $(1)/final/$(DESIGN).odb scripts/corner_spef.py
	python3 scripts/corner_spef.py $(1)/final/$(DESIGN).spef --corner $$* --out $$@

$(1)/views/$(DESIGN)_%.lib: $(1)/final/$(DESIGN).odb $$(call corner_spefs,$(1)/final) flow/views.tcl \
                            $$(FLOW_FILES) $$(SDC_FILES)
	$$(call layout_view,$$*,$(1)/final,$(1)/views)

$(1)/views/$(DESIGN).lef: $(1)/views/$(DESIGN)_slow.lib

$(1)/clocks/clocks_%.rpt: $(1)/final/$(DESIGN).odb $$(call corner_spefs,$(1)/final) flow/clock_report.tcl \
                          $$(FLOW_FILES) $$(SDC_FILES)
	$$(call clock_report,$$(word 2,$$(subst _, ,$$*)),$$(word 1,$$(subst _, ,$$*)),$(1)/final,$(1)/clocks,standard)

$(1)/clocks_150/clocks_%.rpt: $(1)/final/$(DESIGN).odb $$(call corner_spefs,$(1)/final) flow/clock_report.tcl \
                              $$(FLOW_FILES) $$(SDC_FILES)
	$$(call clock_report,$$(word 2,$$(subst _, ,$$*)),$$(word 1,$$(subst _, ,$$*)),$(1)/final,$(1)/clocks_150,fast)

$(1)/views/$(DESIGN)_150_%.sdc: $(1)/clocks_150/clocks_%_slow.rpt
	mkdir -p $$(dir $$@)
	cp $(1)/clocks_150/$(DESIGN)_$$*.sdc $$@

$(1)/views/$(DESIGN)_%.sdc: $(1)/clocks/clocks_%_slow.rpt
	mkdir -p $$(dir $$@)
	cp $(1)/clocks/$(DESIGN)_$$*.sdc $$@
endef

# Bench runs of the edge clamp revision
ECO_RUNS   := test=edges,case=eco_edges,seed=2 test=edges,case=eco_off,seed=3 \
              test=config_late,case=eco_edges,seed=10 test=smoke test=workload \
              test=edges,seed=2 test=splits,seed=3 test=subpel,seed=4 \
              test=neighbours,seed=11 test=early_strip,seed=5 test=config_late,seed=6 \
              test=config_late,seed=7,case=splits test=resets,seed=8 test=resets,seed=9 \
              test=interface_rules,seed=12

# Hand-off items of a layout in folder $(1): each mode's constraints and the
# clock report at both grades, the standard grade's under clocks/ and
# vp8_me_MODE.sdc, the fast grade's under clocks_150/ and vp8_me_150_MODE.sdc
eco_handoff = $(1)/final/$(DESIGN).gds $(foreach corner,$(VIEW_CORNERS),$(1)/views/$(DESIGN)_$(corner).lib) \
              $(1)/views/$(DESIGN).lef $(foreach mode,$(CLOCK_MODES),$(1)/views/$(DESIGN)_$(mode).sdc) \
              $(foreach mode,$(CLOCK_MODES),$(1)/views/$(DESIGN)_150_$(mode).sdc) \
              $(call clock_reports,$(1)/clocks) $(call clock_reports,$(1)/clocks_150)

# ------------------------------------------------------------------------------
# Base 2.0 and the edge clamp revision
# ------------------------------------------------------------------------------

.PHONY: eco-rtl eco-bench eco-synth eco-layout eco-equiv eco-scan-sim eco-signoff fix-layout fix-equiv \
        fix-scan-sim check-start-rtl spare-dry-run spare-layout spare-revision

# Base 2.0 is the layout flow's final layout, with the spares of the plan
# placed after global placement (floorplan document, section 6). The edge
# clamp revision 2.0 is rtl/ with eco/edge_clamp.patch, synthesized and
# recorded as a netlist update of base 2.0 but not kept: its gates are
# mapped onto the spare types and carried out by rewiring spares in metal
# and vias only.
SPARE_BUILD        := $(BUILD)
CLAMP_SPARE_BUILD  := $(BUILD)/clamp
SPARE_FINAL        := $(SPARE_BUILD)/final/$(DESIGN)
CLAMP_SPARE_FINAL  := $(CLAMP_SPARE_BUILD)/final/$(DESIGN)
CLAMP_SPARE_LAYOUT := $(CLAMP_SPARE_BUILD)/layout
CLAMP_FILES        := $(addprefix $(CLAMP_SPARE_BUILD)/rtl/,$(RTL_NAMES))
ECO_DESIGN         := designs/vp8_me_eco.json
CELL_LIB_SLOW      := $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib
EDIT_HOOKS         := tools/hooks/open_edits.tcl tools/hooks/route_edits.tcl tools/hooks/functional_eco.tcl

# Gate types of the plan, onto which a patch is mapped
SPARE_GATES := $(sort $(shell awk '$$1 == "cell" && $$3 !~ /sdf|antenna/ { print $$3 }' $(SPARE_PLAN)))

$(eval $(call handoff_rules,$(SPARE_BUILD)))

# The patch must apply without fuzz.
$(CLAMP_FILES): $(CLAMP_SPARE_BUILD)/rtl/.patched ;

$(CLAMP_SPARE_BUILD)/rtl/.patched: $(wildcard rtl/*.v) eco/edge_clamp.patch
	$(call patched_rtl,$(CLAMP_SPARE_BUILD),rtl,eco/edge_clamp.patch,-F0)

$(CLAMP_SPARE_BUILD)/synth/$(DESIGN).v: $(CLAMP_FILES) $(SDC_FILES) $(FLOW_FILES) $(TOOL_FILES)
	$(MAKE) --no-print-directory synth BUILD=$(CLAMP_SPARE_BUILD) DESIGN_JSON=$(ECO_DESIGN)

eco-rtl: $(CLAMP_FILES)

eco-bench: eco-rtl
	$(call simulate,$(CLAMP_SPARE_BUILD)/rtl,$(CLAMP_SPARE_BUILD)/bench,ECO_RUNS)

eco-synth: $(CLAMP_SPARE_BUILD)/synth/$(DESIGN).v

# A netlist update recorded in folder $(1): the revision's netlist $(2)
# with the scan of the routed layout in folder $(3)
define netlist_diff
$(1)/target.v: $(2) $(3)/$(DESIGN).odb scripts/eco_netlist.py
	mkdir -p $(1)
	python3 scripts/eco_netlist.py --target $(2) --base $(3)/$(DESIGN).v --settings flow/settings.tcl \
	  --out $$@ --new-registers $(1)/new_registers.txt

$(1)/diff.txt: $(1)/target.v flow/netlist_diff.tcl $$(EDIT_HOOKS)
	$$(call layout_script,netlist_diff,$(1)/netlist_diff.log,START_DIR=$(3) DIFF_DIR=$(1))
endef

$(eval $(call netlist_diff,$(CLAMP_SPARE_LAYOUT),$(CLAMP_SPARE_BUILD)/synth/$(DESIGN).v,$(SPARE_BUILD)/final))

$(CLAMP_SPARE_LAYOUT)/patch.v: $(CLAMP_SPARE_LAYOUT)/diff.txt scripts/spare_patch.py
	python3 scripts/spare_patch.py logic --diff $< --liberty $(CELL_LIB_SLOW) --out $@ \
	  --ports $(CLAMP_SPARE_LAYOUT)/ports.txt

$(CLAMP_SPARE_LAYOUT)/mapped.v: $(CLAMP_SPARE_LAYOUT)/patch.v $(SPARE_PLAN) tools/spare_map.tcl
	$(call spare_map,$<,$@,$(SPARE_GATES))

$(CLAMP_SPARE_LAYOUT)/edits.txt: $(CLAMP_SPARE_LAYOUT)/mapped.v scripts/spare_patch.py
	python3 scripts/spare_patch.py edits --diff $(CLAMP_SPARE_LAYOUT)/diff.txt --liberty $(CELL_LIB_SLOW) \
	  --mapped $< --ports $(CLAMP_SPARE_LAYOUT)/ports.txt --base $(SPARE_FINAL).v --out $@

$(CLAMP_SPARE_FINAL).odb: $(CLAMP_SPARE_LAYOUT)/edits.txt flow/spare_revision.tcl flow/eco_trace.tcl $(FLOW_FILES) \
                          $(SDC_FILES) $(EDIT_HOOKS)
	$(call layout_script,spare_revision,$(CLAMP_SPARE_BUILD)/final/spare_revision.log,START_DIR=$(SPARE_BUILD)/final \
	  REVISION_DIR=$(CLAMP_SPARE_BUILD))

$(eval $(call handoff_rules,$(CLAMP_SPARE_BUILD)))

spare-layout: $(call eco_handoff,$(SPARE_BUILD))
spare-revision: $(call eco_handoff,$(CLAMP_SPARE_BUILD))

eco-layout: $(call eco_handoff,$(CLAMP_SPARE_BUILD))
	python3 scripts/clock_table.py $(CLAMP_SPARE_BUILD)/clocks --out $(CLAMP_SPARE_BUILD)/clocks/clock_table.txt
	python3 scripts/clock_table.py $(CLAMP_SPARE_BUILD)/clocks_150 --out $(CLAMP_SPARE_BUILD)/clocks_150/clock_table.txt

fix-layout: $(call eco_handoff,$(SPARE_BUILD)) $(SPARE_FINAL).png
	python3 scripts/clock_table.py $(SPARE_BUILD)/clocks --out $(SPARE_BUILD)/clocks/clock_table.txt
	python3 scripts/clock_table.py $(SPARE_BUILD)/clocks_150 --out $(SPARE_BUILD)/clocks_150/clock_table.txt

# Equivalence of each routed netlist with its RTL
fix-equiv: $(SPARE_FINAL).odb
	$(MAKE) --no-print-directory equiv-netlist DESIGN_JSON=design.json \
	  EQUIV_NETLIST=$(SPARE_FINAL).v EQUIV_STAGES=$(SPARE_BUILD)/synth/stages EQUIV_OUT=$(SPARE_BUILD)/equiv

eco-equiv: $(CLAMP_SPARE_FINAL).odb
	$(MAKE) --no-print-directory equiv-netlist DESIGN_JSON=$(ECO_DESIGN) \
	  EQUIV_NETLIST=$(CLAMP_SPARE_FINAL).v EQUIV_STAGES=$(CLAMP_SPARE_BUILD)/synth/stages \
	  EQUIV_OUT=$(CLAMP_SPARE_BUILD)/equiv

# Shift through every chain of each routed netlist
fix-scan-sim: $(SPARE_FINAL).odb
	$(MAKE) --no-print-directory scan-sim BUILD=$(SPARE_BUILD)/final_scan SCAN_LISTING=$(SPARE_BUILD)/final/chains.txt \
	  SCAN_NETLIST=$(SPARE_FINAL).v -o $(SPARE_BUILD)/final_scan/scan_chains/$(DESIGN).odb

eco-scan-sim: $(CLAMP_SPARE_FINAL).odb
	$(MAKE) --no-print-directory scan-sim BUILD=$(CLAMP_SPARE_BUILD) SCAN_LISTING=$(CLAMP_SPARE_BUILD)/final/chains.txt \
	  SCAN_NETLIST=$(CLAMP_SPARE_FINAL).v -o $(CLAMP_SPARE_BUILD)/scan_chains/$(DESIGN).odb

eco-signoff: eco-layout
	status=0; \
	signoff run signoff/$(DESIGN)_eco.toml -D build=$(BUILD) -j $(THREADS) $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) --no-print-directory eco-equiv eco-scan-sim check-pins check-pins-fault check-views check-views-fault \
	  || status=1; \
	exit $$status

# Dry run: the revision's netlist as an update of a first base 2.0 layout
# built without spares, its gates mapped onto the spare types, whole and by
# part (the window unit's and the APB side's, by the places that the update
# gives)
DRY_BASE  := $(BUILD)/spares/dry_base
DRY_RUN   := $(BUILD)/spares/dry_run
DRY_PARTS := window:850,780,1400,1550 apb:1250,250,1500,750

$(DRY_BASE)/final/$(DESIGN).odb: $(RTL_FILES) $(SDC_FILES) $(FLOW_FILES) $(TOOL_FILES) doc/integration.rst
	$(MAKE) --no-print-directory $@ BUILD=$(DRY_BASE) SPARE_PLAN=flow/spares_none.txt

$(eval $(call netlist_diff,$(DRY_RUN),$(CLAMP_SPARE_BUILD)/synth/$(DESIGN).v,$(DRY_BASE)/final))

spare-dry-run: $(DRY_RUN)/diff.txt scripts/spare_patch.py tools/spare_map.tcl
	for part in $(DRY_PARTS); do \
	  name=$${part%%:*}; box=$$(echo $${part#*:} | tr , ' '); \
	  python3 scripts/spare_patch.py logic --diff $(DRY_RUN)/diff.txt --liberty $(CELL_LIB_SLOW) --within $$box \
	    --out $(DRY_RUN)/patch_$$name.v --ports $(DRY_RUN)/ports_$$name.txt || exit 1; \
	  $(MAKE) --no-print-directory spare-map-part PART=$$name || exit 1; \
	done

spare-map-part:
	$(call spare_map,$(DRY_RUN)/patch_$(PART).v,$(DRY_RUN)/mapped_$(PART).v,$(SPARE_GATES))

.PHONY: spare-pictures spare-pictures-fault

# Spares of base 2.0 by region, and the wiring that the edge clamp revision
# puts on them (doc/spares_base.png, doc/spares_revision.png)
spare-pictures: $(BUILD)/spares/base.png $(BUILD)/spares/revision.png

$(BUILD)/spares/base.png: $(SPARE_FINAL).odb $(SPARE_PLAN) scripts/spare_picture.py
	mkdir -p $(dir $@)
	python3 scripts/spare_picture.py --def $(SPARE_FINAL).def $(SPARE_LEFS) --plan $(SPARE_PLAN) --mode base --out $@

$(BUILD)/spares/revision.png: $(SPARE_FINAL).odb $(CLAMP_SPARE_FINAL).odb $(SPARE_PLAN) scripts/spare_picture.py
	mkdir -p $(dir $@)
	python3 scripts/spare_picture.py --def $(SPARE_FINAL).def --revision $(CLAMP_SPARE_FINAL).def $(SPARE_LEFS) \
	  --plan $(SPARE_PLAN) --mode revision --out $@

# Without the memory LEFs no picture may be drawn.
spare-pictures-fault: $(SPARE_FINAL).odb
	mkdir -p $(BUILD)/spares && rm -f $(BUILD)/spares/fault.png
	! python3 scripts/spare_picture.py --def $(SPARE_FINAL).def --lef $(PLATFORM)/lef/sg13g2_stdcell.lef \
	  --plan $(SPARE_PLAN) --mode base --out $(BUILD)/spares/fault.png 2> $(BUILD)/spares/picture_fault.txt
	grep -q 'masters are in no LEF given' $(BUILD)/spares/picture_fault.txt
	test ! -e $(BUILD)/spares/fault.png

.PHONY: spare-report spare-report-fault

SPARE_LEFS = --lef $(PLATFORM)/lef/sg13g2_stdcell.lef $(addprefix --lef ,$(MACRO_LEFS))

# Spares by type and region, used and left, in each layout against the
# plan's least free count for that layout; a floating spare input fails.
spare-report: $(SPARE_FINAL).odb $(CLAMP_SPARE_FINAL).odb
	mkdir -p $(BUILD)/spares
	status=0; \
	python3 scripts/spare_report.py --def $(SPARE_FINAL).def $(SPARE_LEFS) --plan $(SPARE_PLAN) --revision base \
	  > $(BUILD)/spares/base.txt || status=1; \
	python3 scripts/spare_report.py --def $(CLAMP_SPARE_FINAL).def $(SPARE_LEFS) --plan $(SPARE_PLAN) \
	  --revision revision > $(BUILD)/spares/revision.txt || status=1; \
	tail -n 1 $(BUILD)/spares/base.txt $(BUILD)/spares/revision.txt; \
	exit $$status

# A copy of base 2.0 without the spares of region b must fail on that
# region's least free count, and on nothing it cannot read.
spare-report-fault: $(SPARE_FINAL).odb
	mkdir -p $(BUILD)/spares
	python3 scripts/spare_fault.py $(SPARE_FINAL).def $(BUILD)/spares/fault.def --region b
	python3 scripts/spare_report.py --def $(BUILD)/spares/fault.def $(SPARE_LEFS) --plan $(SPARE_PLAN) --revision base \
	  > $(BUILD)/spares/fault.txt; test $$? -eq 1
	grep '^  region b is below its minimum: ' $(BUILD)/spares/fault.txt

# ------------------------------------------------------------------------------
# Reset-domain crossings
# ------------------------------------------------------------------------------

.PHONY: rdc-check rdc-check-fault

# From each domain's resets and the registers that they clear, a path into
# the other clock must end in the first stage of a two-flop synchronizer, or
# be held data taken under a synchronized flag (scripts/rdc_check.py).
RDC_ARGS = --liberty $(PLATFORM)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
           $(foreach macro,$(MACROS),--liberty $(SRAM_VIEWS)/lib/$(macro)_slow_1p08V_125C.lib) \
           --domain clk:rst_n --domain pclk:presetn --static scan_mode=0 --static scan_en=0

rdc-check: $(SPARE_FINAL).odb $(CLAMP_SPARE_FINAL).odb
	mkdir -p $(BUILD)/rdc
	status=0; \
	python3 scripts/rdc_check.py $(SPARE_FINAL).v $(RDC_ARGS) > $(BUILD)/rdc/base.txt || status=1; \
	tail -1 $(BUILD)/rdc/base.txt; \
	python3 scripts/rdc_check.py $(CLAMP_SPARE_FINAL).v $(RDC_ARGS) > $(BUILD)/rdc/revision.txt || status=1; \
	tail -1 $(BUILD)/rdc/revision.txt; \
	exit $$status

# Both release 1.1 netlists must fail, exactly (not for want of an input), at
# the APB reset clearing the core's flag (S4), the core reset clearing the
# pclk flags (S6), and the held lambda that the APB reset clears under the
# core's load.
rdc-check-fault: $(BUILD)/v1.1/synth/$(DESIGN).v $(BUILD)/v1.1/clamp/synth/$(DESIGN).v
	mkdir -p $(BUILD)/rdc
	for netlist in v1.1 v1.1/clamp; do \
	  out=$(BUILD)/rdc/release_1.1_$$(echo $$netlist | tr ./ __).txt; \
	  python3 scripts/rdc_check.py $(BUILD)/$$netlist/synth/$(DESIGN).v $(RDC_ARGS) > $$out; \
	  test $$? -eq 1 || exit 1; \
	  tail -1 $$out; \
	  test $$(grep -c 'u_apb_reset.u_sync.second.* -> .*u_receiver.u_apb_alive_sync.\(first\|second\).*/RESET_B: cleared by the other domain' $$out) = 2 || exit 1; \
	  test $$(grep -c 'u_core_reset.u_sync.second.* -> .*u_registers.\(u_core_alive_sync.first\|u_core_alive_sync.second\|core_alive\).*/RESET_B: cleared by the other domain' $$out) = 3 || exit 1; \
	  test $$(grep -c 'config_lambda\[[0-7]\].* -> .*u_receiver.lambda\[[0-7]\].*/D: held data from a register that an asynchronously asserted reset clears' $$out) = 8 || exit 1; \
	done

# ------------------------------------------------------------------------------
# Paths into the power enables
# ------------------------------------------------------------------------------

.PHONY: enable-paths

# Slack of every clock gate enable and memory enable of both final layouts,
# setup at the slow corner and hold at the fast one, one session each, with
# the worst path into each kind (specification, section 8). A report only:
# the sign-off command judges the timing.
enable_reports = $(foreach corner,slow fast,$(1)/enable_paths_$(corner).rpt)

enable-paths: $(call enable_reports,$(SPARE_BUILD)/reports) $(call enable_reports,$(CLAMP_SPARE_BUILD)/reports)
	for report in $^; do sed -n '1,9p' $$report; echo; done

$(SPARE_BUILD)/reports/enable_paths_%.rpt: $(SPARE_FINAL).odb $(call corner_spefs,$(SPARE_BUILD)/final) \
                                           flow/enable_paths.tcl $(FLOW_FILES) $(SDC_FILES)
	$(call layout_script,enable_paths,$(SPARE_BUILD)/reports/enable_paths_$*.log,CORNER=$* LAYOUT_DIR=$(SPARE_BUILD)/final OUT=$@)

$(CLAMP_SPARE_BUILD)/reports/enable_paths_%.rpt: $(CLAMP_SPARE_FINAL).odb $(call corner_spefs,$(CLAMP_SPARE_BUILD)/final) \
                                                 flow/enable_paths.tcl $(FLOW_FILES) $(SDC_FILES)
	$(call layout_script,enable_paths,$(CLAMP_SPARE_BUILD)/reports/enable_paths_$*.log,CORNER=$* LAYOUT_DIR=$(CLAMP_SPARE_BUILD)/final OUT=$@)

# ------------------------------------------------------------------------------
# Clock report
# ------------------------------------------------------------------------------

.PHONY: clock-report clock-report-fault

# Insertion delay and skew of each mode and corner are reported on each final
# layout, one session each (rules of eco_layout). The slow sessions also
# write each mode's resolved constraints, which the views take.
clock-report: $(call clock_reports,$(SPARE_BUILD)/clocks) $(call clock_reports,$(SPARE_BUILD)/clocks_150)
	python3 scripts/clock_table.py $(SPARE_BUILD)/clocks --out $(SPARE_BUILD)/clocks/clock_table.txt
	python3 scripts/clock_table.py $(SPARE_BUILD)/clocks_150 --out $(SPARE_BUILD)/clocks_150/clock_table.txt

# A copy of the base reports whose shift mode at the fast corner has lost
# its pclk section must stop the table, and so must a copy whose fast
# corner names the typical extraction.
CLOCK_FAULT := $(SPARE_BUILD)/clocks_fault

clock-report-fault: $(call clock_reports,$(SPARE_BUILD)/clocks)
	rm -rf $(CLOCK_FAULT) && mkdir -p $(CLOCK_FAULT)
	cp $^ $(CLOCK_FAULT)
	sed -i '/^clock pclk/,$$d' $(CLOCK_FAULT)/clocks_shift_fast.rpt
	! python3 scripts/clock_table.py $(CLOCK_FAULT) --out $(CLOCK_FAULT)/clock_table.txt \
	  2> $(CLOCK_FAULT)/table.log
	grep -x 'clock_table: .*/clocks_shift_fast.rpt: no section for clock pclk' $(CLOCK_FAULT)/table.log
	cp $^ $(CLOCK_FAULT)
	sed -i 's|^\(parasitics *.*/$(DESIGN)\)_fast\.spef$$|\1.spef|' $(CLOCK_FAULT)/clocks_func_fast.rpt
	grep -q '^parasitics *.*/$(DESIGN)\.spef$$' $(CLOCK_FAULT)/clocks_func_fast.rpt
	! python3 scripts/clock_table.py $(CLOCK_FAULT) --out $(CLOCK_FAULT)/clock_table.txt \
	  2> $(CLOCK_FAULT)/table_rc.log
	grep -x 'clock_table: .*/clocks_func_fast.rpt: the fast corner is timed on .*/$(DESIGN)\.spef, not on \*_fast\.spef' \
	  $(CLOCK_FAULT)/table_rc.log

# ------------------------------------------------------------------------------
# Pin order
# ------------------------------------------------------------------------------

.PHONY: check-pins check-pins-fault

# The pin table of the integration notes against the abstract of each
# revision, the base first. A missing abstract fails, and no layout is built.
check-pins:
	status=0; \
	python3 scripts/pin_table.py --check --doc $(PIN_DOC) --lef $(SPARE_BUILD)/views/$(DESIGN).lef || status=1; \
	python3 scripts/pin_table.py --check --doc $(PIN_DOC) --lef $(CLAMP_SPARE_BUILD)/views/$(DESIGN).lef || status=1; \
	exit $$status

# A copy of the base abstract with res_valid moved 0.01 um along the east
# edge must fail on that pin alone.
check-pins-fault:
	mkdir -p $(BUILD)/pin_fault
	awk -v CONVFMT=%.3f -v OFMT=%.3f '/^  PIN res_valid$$/ { pin = 1 } \
	  pin && $$1 == "RECT" { $$3 += 0.01; $$5 += 0.01; pin = 0 } { print }' \
	  $(SPARE_BUILD)/views/$(DESIGN).lef > $(BUILD)/pin_fault/$(DESIGN).lef
	! cmp -s $(SPARE_BUILD)/views/$(DESIGN).lef $(BUILD)/pin_fault/$(DESIGN).lef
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
	python3 scripts/check_views.py $(SPARE_BUILD)/views || status=1; \
	python3 scripts/check_views.py $(CLAMP_SPARE_BUILD)/views || status=1; \
	exit $$status

# A fast view that carries the slow corner's delays under the fast corner's
# name, voltage and temperature, as a view written with several corners
# loaded can, must fail on its delays.
check-views-fault:
	rm -rf $(BUILD)/views_fault && mkdir -p $(BUILD)/views_fault
	cp $(SPARE_BUILD)/views/$(DESIGN)_slow.lib $(SPARE_BUILD)/views/$(DESIGN)_typ.lib $(BUILD)/views_fault
	sed -e 's/^library ($(DESIGN)_slow)/library ($(DESIGN)_fast)/' -e 's/^  nom_temperature : 125.0;/  nom_temperature : -40.0;/' \
	  -e 's/^  nom_voltage : 1.08;/  nom_voltage : 1.32;/' $(SPARE_BUILD)/views/$(DESIGN)_slow.lib > $(BUILD)/views_fault/$(DESIGN)_fast.lib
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

$(BUILD)/antenna/base.lyrdb: $(SPARE_FINAL).gds $(BUILD)/antenna/strict.drc
	rm -f $@
	$(call antenna_deck,$<,$(DESIGN),$(basename $@))

$(BUILD)/antenna/revision.lyrdb: $(CLAMP_SPARE_FINAL).gds $(BUILD)/antenna/strict.drc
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

.PHONY: cts route gds views final signoff base-signoff fast-signoff signoff-timing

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

# Base 2.0: GDS, a timing view for each corner, the abstract, each mode's
# constraints and the clock report (rules of handoff_rules)
gds: $(SPARE_FINAL).gds

views: $(call eco_handoff,$(SPARE_BUILD))

final: fix-layout

# Sign-off reads the final DEF and GDS of each release 3.0 layout with its
# revision's netlist, and compares the layout with its start: base 3.0 with
# base 1.4 (outline, pins and top metal), revision 3.0 with base 3.0.
# SIGNOFF_FLAGS adds options to the whole run, such as --release. The
# project's own checks run even when the sign-off command fails, so that
# every miss is seen in one run. make signoff signs off the base and then
# the edge clamp revision at the standard grade, 137.5 MHz, then both at
# the fast grade, 150 MHz, one whole run after the other.
signoff:
	status=0; \
	$(MAKE) --no-print-directory base-signoff || status=1; \
	$(MAKE) --no-print-directory eco-signoff || status=1; \
	$(MAKE) --no-print-directory fast-signoff || status=1; \
	$(MAKE) --no-print-directory power-check power-check-fault || status=1; \
	$(MAKE) --no-print-directory check-layout-sums check-layout-sums-fault || status=1; \
	exit $$status

# The same layouts of both revisions at the fast grade, 150 MHz: the
# sign-off command's whole run of each, one after the other. The project's
# own checks do not depend on the grade, and the clock report of both grades
# is part of the hand-off that fix-layout and eco-layout build.
fast-signoff: fix-layout eco-layout
	status=0; \
	for name in $(DESIGN)_150 $(DESIGN)_150_eco; do \
	  signoff run signoff/$$name.toml -D build=$(BUILD) -j $(THREADS) $(SIGNOFF_FLAGS) || status=1; \
	done; \
	exit $$status

# ------------------------------------------------------------------------------
# Layout checksums of release 3.0
# ------------------------------------------------------------------------------

.PHONY: check-layout-sums check-layout-sums-fault

# The DEF and GDS of both release 3.0 layouts as the dev build made them at
# THREADS=8, which the extra DRC rules check (make drc-extra): a rebuild
# must equal them byte for byte. A copy with one byte changed must fail.
LAYOUT_SUMS := eco/release_3.0_layout.md5

check-layout-sums: $(SPARE_FINAL).gds $(CLAMP_SPARE_FINAL).gds
	cd $(BUILD) && md5sum -c $(CURDIR)/$(LAYOUT_SUMS)

check-layout-sums-fault: $(SPARE_FINAL).gds
	rm -rf $(BUILD)/sums_fault && mkdir -p $(BUILD)/sums_fault/final
	cp $(SPARE_FINAL).gds $(BUILD)/sums_fault/final/$(DESIGN).gds
	printf 'x' | dd of=$(BUILD)/sums_fault/final/$(DESIGN).gds bs=1 seek=100 conv=notrunc 2> /dev/null
	grep ' final/$(DESIGN).gds$$' $(LAYOUT_SUMS) > $(BUILD)/sums_fault/sums.md5
	! ( cd $(BUILD)/sums_fault && md5sum -c sums.md5 )

# ------------------------------------------------------------------------------
# Timing breakdown at a grade
# ------------------------------------------------------------------------------

.PHONY: timing-breakdown

# Both final layouts in the functional mode at grade GRADE (settings.tcl:
# fast or standard), each corner in a session of its own on its extracted
# parasitics: failing endpoints by unit and start group, the worst 20 setup
# paths stage by stage, and the worst path out of and into each memory. A
# report for the run records, not part of make signoff; the sign-off
# command's own extraction reads the worst slack up to 0.05 ns apart.
GRADE ?= fast

timing-breakdown: $(SPARE_FINAL).odb $(CLAMP_SPARE_FINAL).odb $(call corner_spefs,$(SPARE_BUILD)/final) \
                  $(call corner_spefs,$(CLAMP_SPARE_BUILD)/final)
	for layout in base revision; do \
	  folder=$(SPARE_BUILD)/final; [ $$layout = base ] || folder=$(CLAMP_SPARE_BUILD)/final; \
	  out=$(BUILD)/breakdown/$(GRADE)/$$layout; \
	  for corner in slow fast; do \
	    $(call layout_script,timing_breakdown,$$out/$$corner.log,LAYOUT_DIR=$$folder CORNER=$$corner GRADE=$(GRADE) OUT=$$out); \
	  done; \
	  python3 scripts/timing_breakdown.py $$out --title "$$layout at the $(GRADE) grade" \
	    --out $(BUILD)/breakdown/$(GRADE)/$$layout.txt || exit 1; \
	done

# ------------------------------------------------------------------------------
# Extra DRC rules
# ------------------------------------------------------------------------------

.PHONY: drc-extra

# The kit's extra DRC rules, which the release bars leave out on a block of
# this size, run for hours a layout. Each layout's drc check with them runs
# in the background as soon as its GDS exists, in a folder of its own, with
# DRC_EXTRA_JOBS jobs and within DRC_EXTRA_LIMIT, and a run cut off by the
# limit fails. In run r25 the extra rules alone took 4 h 31 and 4 h 37 min
# on one job each, and the whole check 5 h 29 min on base 2.0; the
# revision's was cut off at 5.5 hours in its main rules. The sign-off
# command runs the rules' parts side by side with more jobs. Both GDS must
# first equal the recorded checksums of release 3.0 (LAYOUT_SUMS).
DRC_EXTRA_LIMIT := 7h
DRC_EXTRA_JOBS  ?= 1

drc-extra: $(SPARE_FINAL).gds $(CLAMP_SPARE_FINAL).gds
	mkdir -p $(BUILD)/drc_extra
	cd $(BUILD) && { md5sum -c $(CURDIR)/$(LAYOUT_SUMS) > drc_extra/sums.txt; code=$$?; cat drc_extra/sums.txt; \
	  exit $$code; }
	date -u '+start %FT%TZ' | tee $(BUILD)/drc_extra/start.txt
	status=0; \
	for name in $(DESIGN) $(DESIGN)_eco; do \
	  ( timeout $(DRC_EXTRA_LIMIT) signoff run signoff/$$name.drc_extra.toml -D build=$(BUILD) --only drc \
	      -j $(DRC_EXTRA_JOBS) \
	      --out $(BUILD)/drc_extra/$$name > $(BUILD)/drc_extra/$$name.log 2>&1; \
	    echo "exit $$?" >> $(BUILD)/drc_extra/$$name.log ) & \
	done; \
	wait; \
	for name in $(DESIGN) $(DESIGN)_eco; do \
	  grep -v '^  ' $(BUILD)/drc_extra/$$name.log | tail -4; \
	  grep -qx 'exit 0' $(BUILD)/drc_extra/$$name.log || status=1; \
	done; \
	exit $$status

# ------------------------------------------------------------------------------
# Counted power estimate
# ------------------------------------------------------------------------------

.PHONY: power-check power-check-fault

# Each revision's estimate with counted memory accesses (scripts/power_breakdown.py)
# must be at most 90% of release 1.4's, which signoff/power_reference.txt
# records from run r21. It reads the sign-off command's power output.
POWER_REFERENCE := signoff/power_reference.txt
POWER_FAULT     := $(BUILD)/power_fault

power-check:
	mkdir -p $(BUILD)/power
	status=0; \
	for name in $(DESIGN) $(DESIGN)_eco; do \
	  python3 scripts/power_breakdown.py $(BUILD)/signoff/$$name --out $(BUILD)/power/$$name.txt || status=1; \
	  python3 scripts/power_check.py --estimate $(BUILD)/signoff/$$name --reference $(POWER_REFERENCE) \
	    --limit 0.90 || status=1; \
	done; \
	exit $$status

# Each revision's breakdown against release 1.4's: parts, kinds, units and
# memories by both figures. POWER_BEFORE names a folder that holds release
# 1.4's sign-off output of both revisions (build/signoff of its commit 81737dc
# after make signoff); a report only, not part of make signoff.
.PHONY: power-compare
power-compare:
	test -n "$(POWER_BEFORE)" || { echo "power-compare: set POWER_BEFORE to release 1.4's sign-off output"; exit 1; }
	mkdir -p $(BUILD)/power
	for name in $(DESIGN) $(DESIGN)_eco; do \
	  python3 scripts/power_breakdown.py $(BUILD)/signoff/$$name --before $(POWER_BEFORE)/$$name \
	    --out $(BUILD)/power/$${name}_against_1.4.txt || exit 1; \
	done

# Against a copy of the reference whose base estimate is 80 mW, which
# release 2.0 cannot be 10% below, the base must fail on the limit.
power-check-fault:
	rm -rf $(POWER_FAULT) && mkdir -p $(POWER_FAULT)
	sed -E 's/^(revision $(DESIGN) .* estimate_mw )[0-9.]+$$/\180.000/' $(POWER_REFERENCE) > $(POWER_FAULT)/reference.txt
	test $$(grep -c ' estimate_mw 80.000$$' $(POWER_FAULT)/reference.txt) -eq 1
	! python3 scripts/power_check.py --estimate $(BUILD)/signoff/$(DESIGN) --reference $(POWER_FAULT)/reference.txt \
	  --limit 0.90 > $(POWER_FAULT)/check.log
	grep -x 'power_check: FAIL estimate is .* % of the reference, above the limit of 90 %' $(POWER_FAULT)/check.log

base-signoff: fix-layout $(RELEASE_14_DEF)
	status=0; \
	signoff run signoff/$(DESIGN).toml -D build=$(BUILD) -j $(THREADS) $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) --no-print-directory check-start-rtl check-floorplan fix-equiv fix-scan-sim xcheck \
	  xcheck-netlist route-usage clock-report-fault rdc-check rdc-check-fault crossing-sim crossing-sim-fault \
	  bench-fault spare-report spare-report-fault trace-check trace-check-fault || status=1; \
	exit $$status

signoff-timing: fix-layout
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

# The crossing testbench drives the APB register file and the command
# receiver alone at the real clock periods (testbench notes, section 9). Its
# watchdog counts simulated time only, so each run has a wall-clock limit.
CROSSING_SEEDS := 1 2 3 4 51 82
CROSSING_WALL  := 300

.PHONY: crossing-sim crossing-sim-fault crossing-run

crossing-sim:
	mkdir -p $(BUILD)/crossing
	for seed in $(CROSSING_SEEDS); do \
	  timeout $(CROSSING_WALL) $(MAKE) --no-print-directory crossing-run CROSSING_RTL=rtl \
	    CROSSING_LOG=$(BUILD)/crossing/release_2.0_$$seed.log SEED=$$seed || exit 1; \
	done

# Every run must fail on the release 1.2 sources, at the writes set up at the
# first and second edge after the APB reset (S7) and at the START held over
# presetn (S8).
crossing-sim-fault: $(V12_RTL)/.patched
	mkdir -p $(BUILD)/crossing
	for seed in $(CROSSING_SEEDS); do \
	  log=$(BUILD)/crossing/release_1.2_$$seed.log; \
	  ! timeout $(CROSSING_WALL) $(MAKE) --no-print-directory crossing-run CROSSING_RTL=$(V12_RTL) \
	    CROSSING_LOG=$$log SEED=$$seed > /dev/null || exit 1; \
	  grep -q '^CROSSING FAIL [1-9][0-9]* errors' $$log || exit 1; \
	  s7=$$(grep -c -E '^ERROR write_not_sent: .*\[(LAMBDA|CONTROL) write set up at edge [12] after' $$log); \
	  s8=$$(grep -c -E '^ERROR (held_over|start_created): .*\[write to 0x008 held over presetn' $$log); \
	  late=$$(grep -c -E '^ERROR write_not_sent: .*\[(LAMBDA|CONTROL) write set up at edge [3-8] after' $$log); \
	  echo "seed $$seed: S7 $$s7, S8 $$s8, later edges $$late"; \
	  test $$s7 -eq 16 -a $$s8 -eq 8 -a $$late -eq 0 || exit 1; \
	done

crossing-run:
	$(call simulate_gates,$(CROSSING_LOG),CROSSING PASS,$(CROSSING_RTL) tb/crossing_tb.sv,crossing_tb,+seed=$(SEED))

# A copy of the RTL whose result sequencer loses the reset of its sending
# flag must fail the check.
xcheck-fault:
	rm -rf $(BUILD)/xcheck_fault && mkdir -p $(BUILD)/xcheck_fault
	cp -r rtl $(BUILD)/xcheck_fault/rtl
	sed -i '/if (!rst_n) begin/,/end else/{/sending <= 1.b0;/d}' $(BUILD)/xcheck_fault/rtl/me_result_format.v
	! cmp -s rtl/me_result_format.v $(BUILD)/xcheck_fault/rtl/me_result_format.v
	! $(MAKE) --no-print-directory xcheck BUILD=$(BUILD)/xcheck_fault XCHECK_RTL=$(BUILD)/xcheck_fault/rtl
	grep -m 1 'XCHECK unknown res_valid' $(BUILD)/xcheck_fault/xcheck/rtl_smoke.log

# ------------------------------------------------------------------------------
# Output trace against release 2.0
# ------------------------------------------------------------------------------

# Every output port must carry release 2.0's value at every clk and pclk edge
# of every bench run, valid or not, in both revisions. Release 2.0's sources
# come from its commit, so the check fails in a checkout without it.
# TRACE_RTL and TRACE_CLAMP_RTL are the folders under test, and TRACE_NAME
# names their folder of logs and traces.
RELEASE_20      := f20b683956a02b5c50f097c97d1cfcb283bbf7ae
V20_DIR         := $(BUILD)/v2.0
V20_CLAMP_RTL   := $(V20_DIR)/clamp/rtl
TRACE_BUILD     := $(BUILD)/trace
TRACE_REF       := release_2.0
TRACE_RTL       ?= rtl
TRACE_CLAMP_RTL ?= $(CLAMP_SPARE_BUILD)/rtl
TRACE_NAME      ?= release_3.0

.PHONY: trace-check trace-check-fault trace-compare

$(V20_DIR)/rtl/.patched:
	rm -rf $(V20_DIR)/commit && mkdir -p $(V20_DIR)/commit $(V20_DIR)/rtl
	git archive $(RELEASE_20) rtl eco/edge_clamp.patch | tar -x -C $(V20_DIR)/commit
	for file in $(V20_DIR)/commit/rtl/*.v; do \
	  cmp -s $$file $(V20_DIR)/rtl/$$(basename $$file) || cp $$file $(V20_DIR)/rtl/; \
	done
	touch $@

$(V20_CLAMP_RTL)/.patched: $(V20_DIR)/rtl/.patched
	$(call patched_rtl,$(V20_DIR)/clamp,$(V20_DIR)/rtl,$(V20_DIR)/commit/eco/edge_clamp.patch,-F0)

trace-check: $(V20_CLAMP_RTL)/.patched $(CLAMP_SPARE_BUILD)/rtl/.patched
	rm -rf $(TRACE_BUILD)/$(TRACE_NAME)
	$(call simulate_trace,$(V20_DIR)/rtl,$(TRACE_BUILD)/$(TRACE_REF)/base,BENCH_RUNS)
	$(call simulate_trace,$(V20_CLAMP_RTL),$(TRACE_BUILD)/$(TRACE_REF)/clamp,ECO_RUNS)
	$(call simulate_trace,$(TRACE_RTL),$(TRACE_BUILD)/$(TRACE_NAME)/base,BENCH_RUNS)
	$(call simulate_trace,$(TRACE_CLAMP_RTL),$(TRACE_BUILD)/$(TRACE_NAME)/clamp,ECO_RUNS)
	status=0; \
	$(MAKE) --no-print-directory trace-compare TRACE_PART=base TRACE_RUNS="$(BENCH_RUNS)" || status=1; \
	$(MAKE) --no-print-directory trace-compare TRACE_PART=clamp TRACE_RUNS="$(ECO_RUNS)" || status=1; \
	exit $$status

trace-compare:
	status=0; \
	for run in $(TRACE_RUNS); do \
	  out=$(TRACE_BUILD)/$(TRACE_NAME)/$(TRACE_PART)/$$run.compare; \
	  python3 scripts/trace_compare.py $(TRACE_BUILD)/$(TRACE_REF)/$(TRACE_PART)/$$run.trace \
	    $(TRACE_BUILD)/$(TRACE_NAME)/$(TRACE_PART)/$$run.trace > $$out 2>&1 || status=1; \
	  echo "$(TRACE_PART) $$run: $$(head -1 $$out)"; \
	done; \
	exit $$status

# A copy of rtl/ whose scan_out follows res_data outside shift passes every
# bench run, and every trace of the base must differ from release 2.0's at
# scan_out.
TRACE_FAULT := $(BUILD)/trace_fault

trace-check-fault: $(V20_CLAMP_RTL)/.patched $(CLAMP_SPARE_BUILD)/rtl/.patched
	$(call patched_rtl,$(TRACE_FAULT),rtl,tb/faults/trace_fault.patch,)
	! cmp -s rtl/vp8_me.v $(TRACE_FAULT)/rtl/vp8_me.v
	! $(MAKE) --no-print-directory trace-check TRACE_RTL=$(TRACE_FAULT)/rtl TRACE_NAME=fault
	grep -l -E '^TRACE FAIL line [0-9]+: p?clk edge [0-9]+, scan_out$$' $(TRACE_BUILD)/fault/base/*.compare \
	  | wc -l | grep -x $(words $(BENCH_RUNS))

# A copy of the RTL that answers a transfer held over presetn at pclk edge 4
# must end the apb_rules run with the bench's check of the earliest answer
# after presetn as its first failure.
BENCH_FAULT     := $(BUILD)/bench_fault
BENCH_FAULT_RUN := test=apb_rules,seed=12

.PHONY: bench-fault bench-fault-run

bench-fault:
	$(call patched_rtl,$(BENCH_FAULT),rtl,tb/faults/answer_fourth_edge.patch,)
	! cmp -s rtl/me_apb_registers.v $(BENCH_FAULT)/rtl/me_apb_registers.v
	! $(MAKE) --no-print-directory bench-fault-run
	tail -1 $(BENCH_FAULT)/sim/$(BENCH_FAULT_RUN).log \
	  | grep -x 'BENCH FAIL APB transfer answered in the cycle that ends at pclk edge 4 after presetn rises'

bench-fault-run:
	$(call simulate,$(BENCH_FAULT)/rtl,$(BENCH_FAULT)/sim,BENCH_FAULT_RUN)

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
	grep -x 'survivor 27: failed (FAIL, .*, rd_data differs at step [0-9]*)' $(BUILD)/proofs/fault.log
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

# The landing checks run in two lanes side by side, each step one make at a
# time within its lane and timed into
# $(BUILD)/ci/steps.txt: the sign-off command's function checks (about 13
# minutes) in one, and the model's cases, the layout flow to the stitched
# placement with the floorplan check and its planted faults, equivalence,
# the early sign-off, the shift, four-state, crossing and bench fault
# simulations and the output trace check in the other. ci-flow runs the
# floorplan check on the stitched placement. The proof takes about 90 s, so
# its budget is cut to 600 s to bound a run that finds no answer. The trace
# check runs the edge clamp revision's bench runs (ECO_RUNS) and passes only
# if each ends BENCH PASS, so make eco-bench, the same runs, is not repeated
# here. The revision's layout needs the routed base, so it runs under make
# signoff only.
CI_FUNCTION := function
CI_OTHERS   := cases flow equiv early sims crossings trace

.PHONY: ci-lane ci-step-function ci-step-cases ci-step-flow ci-step-equiv ci-step-early ci-step-sims \
        ci-step-crossings ci-step-trace

ci:
	rm -rf $(BUILD)/ci && mkdir -p $(BUILD)/ci
	python3 model/test_model.py
	$(MAKE) --no-print-directory -j 2 --output-sync=recurse ci-lane-function ci-lane-others
	cat $(BUILD)/ci/steps.txt

ci-lane-%:
	for step in $(CI_$(shell echo $* | tr a-z A-Z)); do \
	  start=$$(date +%s); \
	  $(MAKE) --no-print-directory -j 1 ci-step-$$step > $(BUILD)/ci/step_$$step.log 2>&1; \
	  code=$$?; \
	  echo "ci step $$step: $$(( $$(date +%s) - start )) s, exit $$code" | tee -a $(BUILD)/ci/steps.txt; \
	  [ $$code -eq 0 ] || { tail -30 $(BUILD)/ci/step_$$step.log; exit 1; }; \
	  tail -5 $(BUILD)/ci/step_$$step.log; \
	done

ci-step-function:
	signoff run signoff/$(DESIGN).toml -D build=$(BUILD) --only lock,design,bench,coverage,mutants -j $(THREADS) \
	  --out $(BUILD)/signoff/ci > $(BUILD)/ci/signoff.log 2>&1 || { tail -20 $(BUILD)/ci/signoff.log; exit 1; }
	$(call signoff_verdict,$(BUILD)/ci/signoff.log)

ci-step-cases: ci-cases

ci-step-flow: ci-flow

ci-step-equiv:
	$(MAKE) --no-print-directory equiv-placed EQUIV_WALL=600

ci-step-early:
	signoff run signoff/$(DESIGN).toml -D build=$(BUILD) --early $(BUILD)/scan_chains/$(DESIGN).def -j $(THREADS) \
	  --out $(BUILD)/signoff/ci_early > $(BUILD)/ci/early.log 2>&1 || { tail -20 $(BUILD)/ci/early.log; exit 1; }
	$(call signoff_verdict,$(BUILD)/ci/early.log)

ci-step-sims:
	$(MAKE) --no-print-directory scan-sim xcheck xcheck-netlist

ci-step-crossings:
	$(MAKE) --no-print-directory crossing-sim crossing-sim-fault bench-fault

ci-step-trace:
	$(MAKE) --no-print-directory trace-check
