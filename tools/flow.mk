# Flow of one level, for example: make -f tools/flow.mk LEVEL=eq_tile place equivalence early

LEVEL ?= eq_tile
NUM_CORES ?= 6

PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
TOOLS := $(PROJECT_ROOT)/tools
LEVEL_CONFIG := $(PROJECT_ROOT)/flow/$(LEVEL)/config.mk
include $(LEVEL_CONFIG)

SYNTH_EXE ?= gatesyn
PNR_EXE ?= $(shell command -v laypnr)
EQUIVALENCE_EXE ?= eqcheck
SIGNOFF_EXE ?= signoff

# eqcheck refuses paths through links, and build/ is one
BUILD := $(or $(realpath $(PROJECT_ROOT)/build),$(PROJECT_ROOT)/build)/$(LEVEL)
FLOW_VARIANT := base
RESULTS := $(BUILD)/results/$(PLATFORM)/$(DESIGN_NAME)/$(FLOW_VARIANT)
LOGS := $(BUILD)/logs/$(PLATFORM)/$(DESIGN_NAME)/$(FLOW_VARIANT)
REPORTS := $(BUILD)/reports/$(PLATFORM)/$(DESIGN_NAME)/$(FLOW_VARIANT)
SYNTH_DIR := $(BUILD)/synth
# Synthesis and the equivalence reference both read this copy of the sources. It is laid out by
# the path inside the checkout, so that a build folder reused from a checkout elsewhere still
# holds the copy that the equivalence step reads after synthesis was judged unchanged.
RTL_SOURCES := $(patsubst $(PROJECT_ROOT)/%,%,$(abspath $(VERILOG_FILES)))
RTL_SNAPSHOT := $(addprefix $(SYNTH_DIR)/rtl/,$(RTL_SOURCES))
EQUIVALENCE_DIR := $(BUILD)/equivalence

# The flow's home on this machine, unless the environment names another
FLOW_HOME ?= /opt/orfs/flow
ORFS_BASE := $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(LEVEL_CONFIG) \
             WORK_HOME=$(BUILD) FLOW_VARIANT=$(FLOW_VARIANT)
orfs_value = $(shell $(ORFS_BASE) print-$(1) 2>/dev/null | sed -n 's/^$(1): //p')

# The platform sets DONT_USE_CELLS itself, so the level's cells are added on make's command line
PLATFORM_DONT_USE := $(call orfs_value,DONT_USE_CELLS)
ALL_DONT_USE := $(PLATFORM_DONT_USE) $(DESIGN_DONT_USE_CELLS)
SYNTH_LIBS := $(call orfs_value,LIB_FILES)
export TECH_LEF := $(call orfs_value,TECH_LEF)
export SC_LEF := $(call orfs_value,SC_LEF)
export ADDITIONAL_LEFS := $(call orfs_value,ADDITIONAL_LEFS)

# Hold repair pads only the ends that miss the margin (hooks/hold_repair.tcl, which the levels'
# repair hooks source)
export HOLD_REPAIR_TCL := $(TOOLS)/hooks/hold_repair.tcl

# The scan enable stays free in the flow's timing, so shift paths are timed and padded too
export SCAN_EN_FREE := 1

# laypnr aims all steps at sign-off (set_signoff_aim); its own settings are in a hook
ORFS_SETTINGS := "DONT_USE_CELLS=$(ALL_DONT_USE)" PNR_AIM=1 PRE_FLOORPLAN_TCL=$(TOOLS)/hooks/pnr_settings.tcl
ORFS := $(ORFS_BASE) OPENROAD_EXE=$(PNR_EXE) NUM_CORES=$(NUM_CORES) $(ORFS_SETTINGS) \
        -o $(RESULTS)/1_2_yosys.v -o $(RESULTS)/1_2_yosys.sdc

empty :=
space := $(empty) $(empty)
comma := ,
# Scan outputs and clocks of the level, unless its settings name them
SCAN_OUTPUTS ?= $(foreach chain,$(SCAN_CHAINS_UP) $(SCAN_CHAINS_DOWN),$(lastword $(subst :, ,$(chain))))
SCAN_ENABLE ?= scan_en
EQUIVALENCE_CLOCKS ?= clk

.PHONY: synth floorplan global-place place placed-def report-placed equivalence early check-floorplan \
        cts grt route eco final gds views picture report-cts report-grt report-route report-eco \
        report-final census clean-layout clean-level FORCE

# Each stage is redone when the content of its inputs changes. The make flow follows file times
# alone and is given the netlist with -o, so a stale layout is removed here.
# Stages after placement are judged by the values of their own variables and the content of the
# files that these name; a level sets them in a file that its config.mk includes, so that they do
# not touch the placement.
CTS_VARIABLES := PRE_CTS_TCL POST_CTS_TCL CTS_ARGS CTS_BUF_LIST CTS_CLUSTER_SIZE CTS_CLUSTER_DIAMETER \
                 CTS_BUF_DISTANCE CLOCK_WIRE_LAYER SKIP_CTS_REPAIR_TIMING CLOCK_TREE_SDC_FILE CORNERS \
                 SETUP_SLACK_MARGIN HOLD_SLACK_MARGIN SCAN_ORDER_TCL SCAN_ORDER_INPUTS \
                 SCAN_ORDER_OUTPUTS SCAN_ORDER_CHAINS
GRT_VARIABLES := PRE_GLOBAL_ROUTE_TCL POST_GLOBAL_ROUTE_TCL FASTROUTE_TCL GLOBAL_ROUTE_ARGS \
                 MIN_CLK_ROUTING_LAYER SKIP_INCREMENTAL_REPAIR SETUP_SLACK_MARGIN HOLD_SLACK_MARGIN \
                 MAX_REPAIR_ANTENNAS_ITER_GRT
ROUTE_VARIABLES := PRE_DETAIL_ROUTE_TCL POST_DETAIL_ROUTE_TCL DETAILED_ROUTE_ARGS \
                   DETAILED_ROUTE_END_ITERATION FILL_CELLS PRE_FILLCELL_TCL POST_FILLCELL_TCL
ECO_VARIABLES := ECO_TCL VT_RECOVERY_TCL VT_RECOVERY_SETUP_MARGIN VT_RECOVERY_SLEW_LIMIT \
                 VT_CELL_SLEW_LIMIT SETUP_SLACK_MARGIN HOLD_SLACK_MARGIN ECO_HOLD_SLACK_MARGIN
FINAL_VARIABLES := PRE_FINAL_REPORT_TCL POST_FINAL_REPORT_TCL GDS_ALLOW_EMPTY
VIEWS_VARIABLES := VIEWS_SDC_FILE
LATE_STAGES := CTS GRT ROUTE ECO FINAL VIEWS
stage_text = $(foreach variable,$($(1)_VARIABLES),$(variable)=$($(variable)))
stage_files = $(sort $(wildcard $(foreach variable,$($(1)_VARIABLES),$($(variable)))))
LATE_FILES := $(foreach stage,$(LATE_STAGES),$(call stage_files,$(stage)))

# Synthesis is also redone when the views of the blocks and macros that it reads change (at the
# top, the tile's abstract and slow view, or their stand-ins before the tile's run has written them).
# A make below this one inherits ADDITIONAL_LEFS, to which the platform adds its own again, so the
# list is taken once a file.
unique = $(if $(1),$(firstword $(1)) $(call unique,$(filter-out $(firstword $(1)),$(1))))
SYNTH_INPUTS := $(abspath $(VERILOG_FILES)) $(SDC_FILE) $(TOOLS)/synth.tcl $(LEVEL_CONFIG) \
                $(call unique,$(call orfs_value,ADDITIONAL_LIBS) $(ADDITIONAL_LEFS))
LAYOUT_INPUTS := $(LEVEL_CONFIG) $(filter-out $(LATE_FILES),$(wildcard $(dir $(LEVEL_CONFIG))*.tcl \
                   $(PROJECT_ROOT)/flow/common/*.tcl)) \
                 $(SDC_FILE) $(SHIFT_SDC_FILE) $(TOOLS)/hooks/pnr_settings.tcl

$(BUILD)/%.digest: FORCE
	@mkdir -p $(BUILD)
	@(echo '$(DIGEST_TEXT)'; echo $(notdir $(DIGEST_INPUTS)); cat $(DIGEST_INPUTS)) | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$* inputs changed"; fi

$(BUILD)/synth.digest: DIGEST_INPUTS = $(SYNTH_INPUTS)
$(BUILD)/layout.digest: DIGEST_INPUTS = $(LAYOUT_INPUTS)
$(BUILD)/layout.digest: DIGEST_TEXT = $(ORFS_SETTINGS)
$(BUILD)/cts.digest: DIGEST_INPUTS = $(call stage_files,CTS) $(HOLD_REPAIR_TCL)
$(BUILD)/cts.digest: DIGEST_TEXT = $(call stage_text,CTS)
$(BUILD)/grt.digest: DIGEST_INPUTS = $(call stage_files,GRT) $(HOLD_REPAIR_TCL)
$(BUILD)/grt.digest: DIGEST_TEXT = $(call stage_text,GRT)
$(BUILD)/route.digest: DIGEST_INPUTS = $(call stage_files,ROUTE)
$(BUILD)/route.digest: DIGEST_TEXT = $(call stage_text,ROUTE)
$(BUILD)/eco.digest: DIGEST_INPUTS = $(call stage_files,ECO) $(TOOLS)/hooks/eco.tcl $(HOLD_REPAIR_TCL)
$(BUILD)/eco.digest: DIGEST_TEXT = $(call stage_text,ECO)
$(BUILD)/final.digest: DIGEST_INPUTS = $(call stage_files,FINAL)
$(BUILD)/final.digest: DIGEST_TEXT = $(call stage_text,FINAL)
$(BUILD)/views.digest: DIGEST_INPUTS = $(call stage_files,VIEWS) $(TOOLS)/hooks/write_views.tcl
$(BUILD)/views.digest: DIGEST_TEXT = $(call stage_text,VIEWS)

$(RESULTS)/layout.stamp: $(BUILD)/layout.digest $(RESULTS)/1_2_yosys.v
	rm -f $(RESULTS)/1_synth.* $(RESULTS)/[2-6]_* $(BUILD)/placed.*
	touch $@

synth: $(RESULTS)/1_2_yosys.v

# Synthesis
$(RESULTS)/1_2_yosys.v $(RESULTS)/1_2_yosys.sdc: $(BUILD)/synth.digest
	@echo "synthesis of $(DESIGN_NAME), log $(LOGS)/1_2_yosys.log"
	@mkdir -p $(RESULTS) $(LOGS) $(SYNTH_DIR)/reports
	@rm -rf $(SYNTH_DIR)/stages $(SYNTH_DIR)/rtl
	@mkdir -p $(SYNTH_DIR)/rtl
	@cd $(PROJECT_ROOT) && cp --parents $(RTL_SOURCES) $(SYNTH_DIR)/rtl
	@VERILOG_FILES="$(RTL_SNAPSHOT)" SYNTH_BLACKBOXES="$(SYNTH_BLACKBOXES)" SYNTH_LIBS="$(SYNTH_LIBS)" DONT_USE_CELLS="$(ALL_DONT_USE)" NUM_CORES=$(NUM_CORES) \
	SYNTH_STAGES=$(SYNTH_DIR)/stages SYNTH_REPORTS=$(SYNTH_DIR)/reports \
	SYNTH_NETLIST=$(RESULTS)/1_2_yosys.v \
	  /usr/bin/time -f 'elapsed %e s, peak %M kB' $(SYNTH_EXE) $(TOOLS)/synth.tcl > $(LOGS)/1_2_yosys.log 2>&1 \
	  || { tail -20 $(LOGS)/1_2_yosys.log; exit 1; }
	@cp $(SDC_FILE) $(RESULTS)/1_2_yosys.sdc
	@grep -E 'FLOW-040|elapsed' $(LOGS)/1_2_yosys.log

# Floorplan, power grid and placement
floorplan: $(RESULTS)/layout.stamp
	$(ORFS) floorplan

global-place: $(RESULTS)/layout.stamp
	$(ORFS) $(RESULTS)/3_3_place_gp.odb

place: $(RESULTS)/layout.stamp
	$(ORFS) place
	$(MAKE) -f $(TOOLS)/flow.mk placed-def

FLOW_MAKE := $(MAKE) --no-print-directory -f $(TOOLS)/flow.mk

# Clock tree, and setup and hold repaired at both corners against it
$(RESULTS)/cts.stamp: $(BUILD)/cts.digest $(RESULTS)/layout.stamp
	rm -f $(RESULTS)/[4-6]_* $(RESULTS)/route.guide
	touch $@

cts: place
	$(FLOW_MAKE) $(RESULTS)/cts.stamp
	$(ORFS) cts

# Global routing, with repair on its parasitics
$(RESULTS)/grt.stamp: $(BUILD)/grt.digest $(RESULTS)/cts.stamp
	rm -f $(RESULTS)/[5-6]_* $(RESULTS)/route.guide
	touch $@

grt: cts
	$(FLOW_MAKE) $(RESULTS)/grt.stamp
	$(ORFS) grt
	grep -E '^Total|GRT-9011' $(LOGS)/5_1_grt.log | tail -2

# Detailed routing and filler cells
$(RESULTS)/route.stamp: $(BUILD)/route.digest $(RESULTS)/grt.stamp
	rm -f $(RESULTS)/5_[2-4]_* $(RESULTS)/5_route.* $(RESULTS)/6_*
	touch $@

route: grt
	$(FLOW_MAKE) $(RESULTS)/route.stamp
	$(ORFS) route

# ECO on the routed database for what the routed parasitics still show; it hands the final
# step its input under the name of the density fill, which this platform does not use
$(RESULTS)/5_4_eco.odb: $(BUILD)/eco.digest $(RESULTS)/5_route.odb
	rm -f $(RESULTS)/6_*
	$(ORFS) run RUN_SCRIPT=$(TOOLS)/hooks/eco.tcl RUN_LOG_NAME_STEM=5_4_eco > /dev/null \
	  || { tail -20 $(LOGS)/5_4_eco.log; exit 1; }
	grep -E '^(vt|eco):' $(LOGS)/5_4_eco.log

eco: route
	$(FLOW_MAKE) $(RESULTS)/5_4_eco.odb

# Final DEF, netlist and parasitics, and the merged GDS
$(RESULTS)/6_final.def: $(BUILD)/final.digest $(RESULTS)/5_4_eco.odb
	$(ORFS) do-6_report > /dev/null || { tail -20 $(LOGS)/6_report.log; exit 1; }

$(RESULTS)/6_final.gds: $(RESULTS)/6_final.def
	$(ORFS) do-gds > /dev/null || { tail -20 $(LOGS)/6_1_merge.log; exit 1; }

final: eco
	$(FLOW_MAKE) $(RESULTS)/6_final.def

gds: final
	$(FLOW_MAKE) $(RESULTS)/6_final.gds

# Hand-off views: abstract, GDS, netlist, parasitics and a timing model at each corner, each
# model written in a session with that corner alone, from constraints without the driving cells
VIEWS := $(BUILD)/views
VIEW_CORNERS := slow:ss fast:ff typical:tt

$(VIEWS)/views.stamp: $(BUILD)/views.digest $(RESULTS)/6_final.def $(RESULTS)/6_final.gds
	rm -rf $(VIEWS)
	mkdir -p $(VIEWS)
	sed '/set_driving_cell/d' $(VIEWS_SDC_FILE) > $(VIEWS)/$(DESIGN_NAME).views.sdc
	$(foreach corner,$(VIEW_CORNERS),$(call write_views,$(subst :, ,$(corner)))$(newline))
	cp $(RESULTS)/6_final.gds $(VIEWS)/$(DESIGN_NAME).gds
	cp $(RESULTS)/6_final.v $(VIEWS)/$(DESIGN_NAME).v
	cp $(RESULTS)/6_final.spef $(VIEWS)/$(DESIGN_NAME).spef
	touch $@

define write_views
@RESULTS_DIR=$(RESULTS) PLATFORM_DIR=$(call orfs_value,PLATFORM_DIR) RCX_RULES=$(call orfs_value,RCX_RULES) \
	  CORNER_LIB_FILES="$(call orfs_value,$(shell echo $(word 1,$(1)) | tr a-z A-Z)_LIB_FILES)" \
	  VIEWS_SDC=$(VIEWS)/$(DESIGN_NAME).views.sdc VIEW_LIB=$(VIEWS)/$(DESIGN_NAME)_$(word 2,$(1)).lib \
	  VIEW_LEF=$(if $(filter slow,$(word 1,$(1))),$(VIEWS)/$(DESIGN_NAME).lef) \
	  $(PNR_EXE) -no_init -threads $(NUM_CORES) -exit $(TOOLS)/hooks/write_views.tcl \
	  > $(LOGS)/7_views_$(word 2,$(1)).log 2>&1 || { tail -20 $(LOGS)/7_views_$(word 2,$(1)).log; exit 1; }
	@grep '^views:' $(LOGS)/7_views_$(word 2,$(1)).log
endef

views: gds
	$(FLOW_MAKE) $(VIEWS)/views.stamp

# Small picture of the final layout, by openroad, with the supply nets left out
PICTURE_WIDTH ?= 340
PICTURE_NAME ?= $(DESIGN_NAME)_layout.png
picture: $(BUILD)/$(PICTURE_NAME)

$(BUILD)/$(PICTURE_NAME): $(RESULTS)/6_final.def $(TOOLS)/hooks/picture.tcl
	PICTURE_DEF=$(RESULTS)/6_final.def PICTURE=$@ PICTURE_WIDTH=$(PICTURE_WIDTH) QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -exit $(TOOLS)/hooks/picture.tcl > $(LOGS)/7_picture.log 2>&1 \
	  || { tail -20 $(LOGS)/7_picture.log; exit 1; }

# Timing, clock tree and cell figures of a stage in each mode and corner, each in a session of its own
STAGE_DATABASE_cts := 4_cts.odb
STAGE_DATABASE_grt := 5_1_grt.odb
STAGE_DATABASE_route := 5_route.odb
STAGE_DATABASE_eco := 5_4_eco.odb
STAGE_DATABASE_final := 6_final.odb
report-cts report-grt report-route report-eco report-final: report-%:
	$(foreach item,$(REPORT_CORNERS),$(call report_stage,$*,$(subst :, ,$(item)))$(newline))

define report_stage
@SCAN_EN_FREE=0 MODE_SDC=$(word 2,$(2)) RESULTS_DIR=$(RESULTS) STAGE_DATABASE=$(STAGE_DATABASE_$(1)) \
	  PLATFORM_DIR=$(call orfs_value,PLATFORM_DIR) RCX_RULES=$(call orfs_value,RCX_RULES) \
	  CORNER_LIB_FILES="$(call orfs_value,$(shell echo $(word 3,$(2)) | tr a-z A-Z)_LIB_FILES)" \
	  $(PNR_EXE) -no_init -threads $(NUM_CORES) -exit $(TOOLS)/hooks/report_stage.tcl \
	  > $(REPORTS)/$(1)_$(word 1,$(2))_$(word 3,$(2)).rpt 2>&1 \
	  || { tail -20 $(REPORTS)/$(1)_$(word 1,$(2))_$(word 3,$(2)).rpt; exit 1; }
	@grep -E '^stage:' $(REPORTS)/$(1)_$(word 1,$(2))_$(word 3,$(2)).rpt | sed 's/^stage:/$(1) $(word 1,$(2)) $(word 3,$(2)):/'
endef

# Cells of each stage by kind and by the step that added them, from each stage's database as DEF
CENSUS_STAGES := floorplan:2_floorplan placed:3_place clock_tree:4_cts global_route:5_1_grt \
                 routed:5_route eco:5_4_eco
census: $(foreach stage,$(CENSUS_STAGES),$(BUILD)/census/$(lastword $(subst :, ,$(stage))).def)
	python3 $(PROJECT_ROOT)/scripts/cell_census.py \
	  $(foreach stage,$(CENSUS_STAGES),--stage $(firstword $(subst :, ,$(stage)))=$(BUILD)/census/$(lastword $(subst :, ,$(stage))).def) \
	  --json $(BUILD)/census/census.json | tee $(BUILD)/census/census.txt

$(BUILD)/census/%.def: $(RESULTS)/%.odb
	@mkdir -p $(BUILD)/census
	STAGE_ODB=$< STAGE_DEF=$@ $(PNR_EXE) -no_init -exit $(PROJECT_ROOT)/flow/belitung_eq/write_stage_def.tcl \
	  > $(BUILD)/census/$*.log 2>&1 || { tail -20 $(BUILD)/census/$*.log; exit 1; }

# The placed design as DEF and netlist, for openroad, pictures and sign-off
placed-def: $(BUILD)/placed.def

$(BUILD)/placed.def $(BUILD)/placed.v: $(RESULTS)/3_place.odb
	RESULTS_DIR=$(RESULTS) PLACED_DEF=$(BUILD)/placed.def PLACED_NETLIST=$(BUILD)/placed.v \
	  $(PNR_EXE) -no_init -exit $(TOOLS)/hooks/write_def.tcl > $(LOGS)/3_placed_def.log 2>&1 \
	  || { tail -20 $(LOGS)/3_placed_def.log; exit 1; }

# Timing of the placed design in each mode and corner, each in a session of its own
MODE_SDCS := func:$(SDC_FILE) $(if $(SHIFT_SDC_FILE),shift:$(SHIFT_SDC_FILE))
REPORT_CORNERS := $(foreach mode,$(MODE_SDCS),$(foreach corner,$(CORNERS),$(mode):$(corner)))
report-placed: $(RESULTS)/3_place.odb
	$(foreach item,$(REPORT_CORNERS),$(call report_corner,$(subst :, ,$(item)))$(newline))

define report_corner
SCAN_EN_FREE=0 MODE_SDC=$(word 2,$(1)) RESULTS_DIR=$(RESULTS) PLATFORM_DIR=$(call orfs_value,PLATFORM_DIR) \
	  CORNER_LIB_FILES="$(call orfs_value,$(shell echo $(word 3,$(1)) | tr a-z A-Z)_LIB_FILES)" \
	  $(PNR_EXE) -no_init -exit $(TOOLS)/hooks/report_placed.tcl > $(REPORTS)/3_placed_$(word 1,$(1))_$(word 3,$(1)).rpt 2>&1 \
	  || { tail -20 $(REPORTS)/3_placed_$(word 1,$(1))_$(word 3,$(1)).rpt; exit 1; }
	grep -A1 -E '^== ' $(REPORTS)/3_placed_$(word 1,$(1))_$(word 3,$(1)).rpt | sed 's/^/$(word 1,$(1)) $(word 3,$(1)): /'
endef

define newline


endef

# Equivalence of the placed netlist and the RTL, scan outputs removed and scan enable held low
EQUIVALENCE_NETLIST ?= $(BUILD)/placed.v
equivalence: $(EQUIVALENCE_NETLIST)
	rm -rf $(EQUIVALENCE_DIR)
	mkdir -p $(EQUIVALENCE_DIR)/inputs
	cp -r $(SYNTH_DIR)/stages $(EQUIVALENCE_DIR)/inputs/stages
	@# synthesis was judged by the content of the sources, so a copy missing from a build folder
	@# of an older layout is taken again from the checkout, which holds the same content
	@test -z "$(wildcard $(RTL_SNAPSHOT))" || test $(words $(wildcard $(RTL_SNAPSHOT))) -eq $(words $(RTL_SNAPSHOT)) \
	  || { echo "equivalence: part of the synthesis copy of the sources is missing"; exit 1; }
	@test -n "$(wildcard $(RTL_SNAPSHOT))" || { cd $(PROJECT_ROOT) && cp --parents $(RTL_SOURCES) $(SYNTH_DIR)/rtl; }
	$(SYNTH_EXE) ref --top $(DESIGN_NAME) $(foreach library,$(SYNTH_LIBS),--lib $(library)) \
	  $(foreach module,$(SYNTH_BLACKBOXES),--blackbox $(module)) \
	  $(foreach port,$(SCAN_OUTPUTS),--remove-port $(port)) \
	  --findings $(EQUIVALENCE_DIR)/inputs/reference.findings \
	  -o $(EQUIVALENCE_DIR)/inputs/reference.v $(RTL_SNAPSHOT) > $(EQUIVALENCE_DIR)/reference.log 2>&1 \
	  || { tail -20 $(EQUIVALENCE_DIR)/reference.log; exit 1; }
	python3 $(TOOLS)/drop_ports.py $(EQUIVALENCE_NETLIST) $(SCAN_OUTPUTS) > $(EQUIVALENCE_DIR)/inputs/placed.v
	sed -e 's|@TOP@|$(DESIGN_NAME)|g' \
	    -e "s|@LIBS@|'$(subst $(space),'$(comma) ',$(strip $(SYNTH_LIBS)))'|g" \
	    -e "s|@CLOCKS@|'$(subst $(space),'$(comma) ',$(strip $(EQUIVALENCE_CLOCKS)))'|g" \
	    -e 's|@SCAN_ENABLE@|$(SCAN_ENABLE)|g' -e 's|@THREADS@|$(NUM_CORES)|g' \
	    $(TOOLS)/eqcheck.yaml.in > $(EQUIVALENCE_DIR)/job.yaml
	$(if $(word 2,$(EQUIVALENCE_CLOCKS)),echo 'control_rule: off' >> $(EQUIVALENCE_DIR)/job.yaml)
	cd $(EQUIVALENCE_DIR) && /usr/bin/time -f 'elapsed %e s, peak %M kB' \
	  $(EQUIVALENCE_EXE) --config job.yaml > equivalence.log 2>&1; \
	  status=$$?; tail -15 equivalence.log; exit $$status

# Constraints and taps of the placed design against the level's sign-off configuration
early: $(BUILD)/placed.def
	@test -f $(PROJECT_ROOT)/signoff/$(LEVEL).toml || { echo "signoff/$(LEVEL).toml is missing"; exit 1; }
	cd $(PROJECT_ROOT) && $(SIGNOFF_EXE) run signoff/$(LEVEL).toml --early $(BUILD)/placed.def \
	  -j $(NUM_CORES) --out build/signoff-early-$(LEVEL)

# Floorplan and scan targets of the placed design
check-floorplan: $(BUILD)/placed.def
	python3 $(PROJECT_ROOT)/scripts/check_floorplan.py --def $(BUILD)/placed.def \
	  --config $(LEVEL_CONFIG) --limits $(PROJECT_ROOT)/signoff/$(LEVEL).limits.toml \
	  $(foreach lef,$(TECH_LEF) $(SC_LEF) $(ADDITIONAL_LEFS),--lef $(lef))

clean-layout:
	rm -f $(RESULTS)/1_synth.* $(RESULTS)/[2-6]_* $(BUILD)/placed.*

clean-level:
	rm -rf $(BUILD)

