# Top level: stand-in tile views until the tile has its own, pictures and the floorplan checks:
#   make -f tools/top.mk place cts route pictures check-top-floorplan check-top-routed

export LEVEL := belitung_eq
include $(dir $(lastword $(MAKEFILE_LIST)))flow.mk

OPENROAD_EXE ?= openroad
PLATFORM_DIR := $(call orfs_value,PLATFORM_DIR)

# Tile views
# Until the tile's run has written its views, they are made here from the placed tile, without
# its clock tree. The tile's SDC is read without its driving cell, as for the real views, and
# with the cells of the top's own threshold voltages, which are the tile's too.
TILE_PLACED_ODB := $(PROJECT_ROOT)/build/eq_tile/results/asap7/eq_tile/base/3_place.odb
STANDIN_VIEWS := $(addprefix $(TILE_STANDIN_VIEWS)/,eq_tile.lef eq_tile_ss.lib eq_tile_ff.lib)

tile-views: $(if $(filter $(TILE_STANDIN_VIEWS),$(TILE_DIR)),$(STANDIN_VIEWS))

$(STANDIN_VIEWS) &: $(TILE_PLACED_ODB) $(PROJECT_ROOT)/constraints/eq_tile.func.sdc
	mkdir -p $(TILE_STANDIN_VIEWS)
	sed '/set_driving_cell/d' $(PROJECT_ROOT)/constraints/eq_tile.func.sdc > $(TILE_STANDIN_VIEWS)/eq_tile_views.sdc
	$(foreach corner,ss:WC ff:BC,SCAN_EN_FREE=1 VIEW_CORNER=$(word 1,$(subst :, ,$(corner))) TILE_DIR=$(TILE_STANDIN_VIEWS) \
	  TILE_PLACED_ODB=$(TILE_PLACED_ODB) TILE_VIEW_SDC=$(TILE_STANDIN_VIEWS)/eq_tile_views.sdc PLATFORM_DIR=$(PLATFORM_DIR) \
	  CORNER_LIB_FILES="$(call orfs_value,$(word 2,$(subst :, ,$(corner)))_NLDM_LIB_FILES)" \
	  $(PNR_EXE) -exit $(PROJECT_ROOT)/flow/belitung_eq/tile_standin.tcl > $(TILE_STANDIN_VIEWS)/eq_tile_$(word 1,$(subst :, ,$(corner))).log 2>&1 \
	  || { tail -20 $(TILE_STANDIN_VIEWS)/eq_tile_$(word 1,$(subst :, ,$(corner))).log; exit 1; };)

# Synthesis reads the tile's timing view as a black box. It maps the top against the tile's own
# views where they exist (as in every build of the whole design, which routes the tile first) and
# against the stand-ins before that, and it is redone when the content of the views that it read
# changes (SYNTH_INPUTS in flow.mk), so that the top's netlist does not depend on the order in which a build folder was filled
$(BUILD)/synth.digest: | tile-views
$(RESULTS)/1_2_yosys.v: | tile-views

# A new view of the tile starts the layout again
$(RESULTS)/layout.stamp: $(TILE_LEF) $(TILE_SLOW_LIB) $(TILE_FAST_LIB) | tile-views

# Stages as DEF, and their pictures
STAGE_LEFS := $(sort $(TECH_LEF) $(SC_LEF) $(wildcard $(PLATFORM_DIR)/lef/asap7sc7p5t_28_*_1x_*.lef) $(ADDITIONAL_LEFS))

$(BUILD)/%.def: $(RESULTS)/%.odb
	STAGE_ODB=$< STAGE_DEF=$@ $(PNR_EXE) -exit $(PROJECT_ROOT)/flow/belitung_eq/write_stage_def.tcl > $(LOGS)/$*_def.log 2>&1 \
	  || { tail -20 $(LOGS)/$*_def.log; exit 1; }

$(BUILD)/%.png: $(BUILD)/%.def
	QT_QPA_PLATFORM=offscreen PICTURE_LEFS="$(sort $(STAGE_LEFS))" PICTURE_DEF=$< PICTURE_PNG=$@ PICTURE_RESOLUTION=0.25 \
	  $(OPENROAD_EXE) -exit $(PROJECT_ROOT)/flow/belitung_eq/picture.tcl > $(LOGS)/$*_picture.log 2>&1 \
	  || { tail -20 $(LOGS)/$*_picture.log; exit 1; }

# Small picture of the latest stage for the README
LATEST_STAGE = $(lastword $(foreach stage,2_floorplan 3_place 4_cts 5_route,$(if $(wildcard $(RESULTS)/$(stage).odb),$(stage))))
top-layout: $(BUILD)/$(LATEST_STAGE).png
	convert $< -resize 600x -colors 64 $(BUILD)/top_layout.png

pictures: $(BUILD)/2_floorplan.png top-layout

# Floorplan, crossing and scan targets of the placed top
check-top-floorplan: $(BUILD)/placed.def
	python3 $(PROJECT_ROOT)/scripts/check_top_floorplan.py --def $(BUILD)/placed.def --config $(LEVEL_CONFIG) \
	  $(foreach lef,$(STAGE_LEFS),--lef $(lef))

# Top signals over the tiles and the crossings between rows, on the routed top
check-top-routed: $(RESULTS)/6_final.def
	python3 $(PROJECT_ROOT)/scripts/check_routed_top.py --def $< $(foreach lef,$(STAGE_LEFS),--lef $(lef)) \
	  --report $(REPORTS)/check_top_routed.rpt

.PHONY: tile-views pictures top-layout check-top-floorplan check-top-routed
.PRECIOUS: $(BUILD)/%.def
