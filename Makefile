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

# ------------------------------------------------------------------------------
# Flow: synthesis to detailed placement
# ------------------------------------------------------------------------------

.PHONY: synth floorplan place ci-flow check-floorplan equiv-synth pictures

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
# Pictures
# ------------------------------------------------------------------------------

PICTURE_STAGES := floorplan grid place

pictures: $(foreach stage,$(PICTURE_STAGES),$(BUILD)/$(stage)/$(DESIGN).png)

$(BUILD)/%/$(DESIGN).png: $(BUILD)/%/$(DESIGN).odb flow/picture.tcl
	QT_QPA_PLATFORM=offscreen STAGE=$* BUILD_DIR=$(BUILD) openroad -no_splash -exit flow/picture.tcl \
	  > $(BUILD)/$*/picture.log 2>&1 || { tail -5 $(BUILD)/$*/picture.log; exit 1; }
