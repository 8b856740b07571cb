# ECO 2 of the top: a copy of the checkout with the change's patches, its synthesis, the change on
# the spare cells of release 2.0's routed top, by laypnr, and the ECO's views
#   make -f tools/eco.mk eco-tree eco-synth eco-layout eco-views

export LEVEL := belitung_eq
override FLOW_VARIANT := eco2
include $(dir $(lastword $(MAKEFILE_LIST)))flow.mk

ECO := eco2
ECO_HOME := $(or $(realpath $(PROJECT_ROOT)/build),$(PROJECT_ROOT)/build)/$(ECO)
ECO_TREE := $(ECO_HOME)/tree
ECO_PATCHES := $(sort $(wildcard $(PROJECT_ROOT)/eco/$(ECO)/*.patch))
RELEASE_RESULTS := $(BUILD)/results/$(PLATFORM)/$(DESIGN_NAME)/base
ECO_SCRIPTS := $(addprefix $(PROJECT_ROOT)/flow/$(ECO)/,patch.tcl route.tcl splice.tcl)
PLATFORM_DIR := $(call orfs_value,PLATFORM_DIR)
STAGE_LEFS := $(sort $(TECH_LEF) $(SC_LEF) $(wildcard $(PLATFORM_DIR)/lef/asap7sc7p5t_28_*_1x_*.lef) $(ADDITIONAL_LEFS))

.PHONY: eco-tree eco-synth eco-layout eco-views eco-difference check-top-floorplan-eco check-top-routed-eco

# Copy of the checkout with the patches applied, redone when a tracked file or a patch changes.
# Its build folder holds its own synthesis and reaches the tile's views of this build.
TRACKED := $(shell cd $(PROJECT_ROOT) && git ls-files)

$(ECO_HOME)/tree.digest: DIGEST_INPUTS = $(sort $(addprefix $(PROJECT_ROOT)/,$(TRACKED)) $(ECO_PATCHES))
$(ECO_HOME)/tree.digest: FORCE
	@mkdir -p $(ECO_HOME)
	@(echo $(TRACKED) $(notdir $(ECO_PATCHES)); cat $(DIGEST_INPUTS)) | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(ECO) tree inputs changed"; fi

# The copy's build folder stays, so that its synthesis is redone only when its sources change
$(ECO_TREE)/tree.stamp: $(ECO_HOME)/tree.digest
	mkdir -p $(ECO_TREE)/build
	find $(ECO_TREE) -mindepth 1 -maxdepth 1 ! -name build -exec rm -rf {} +
	cd $(PROJECT_ROOT) && cp --parents $(TRACKED) $(ECO_TREE)
	$(foreach patch,$(ECO_PATCHES),patch -s -p1 -d $(ECO_TREE) < $(patch)$(newline))
	ln -sfn $(BUILD)/../eq_tile $(ECO_TREE)/build/eq_tile
	touch $@

eco-tree: $(ECO_TREE)/tree.stamp $(ECO_HOME)/design.json

# The copy's design description for sign-off, which runs from this checkout: every source, bench
# and document path is the copy's. The bench's data, the flow's settings and the constraints stay
# this checkout's, because the bench opens its data from the root and the patches change none of
# them.
$(ECO_HOME)/design.json: $(ECO_TREE)/tree.stamp
	python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); p = sys.argv[2]; \
	  d["files"] = [p + f for f in d["files"]]; d["inc"] = [p + f for f in d["inc"]]; \
	  d["bench"]["files"] = [p + f for f in d["bench"]["files"]]; d["bench"]["inc"] = [p + f for f in d["bench"]["inc"]]; \
	  d["spec"] = p + d["spec"]; d["model"] = p + d["model"]; \
	  json.dump(d, open(sys.argv[3], "w"), indent=2)' \
	  $(ECO_TREE)/design.json build/$(ECO)/tree/ $@

# The copy's top synthesized as the release's is, against this build's tile views
eco-synth: eco-tree
	$(MAKE) --no-print-directory -C $(ECO_TREE) -f tools/top.mk NUM_CORES=$(NUM_CORES) synth

# The change on release 2.0's routed top in three sessions: the spares wired in the release
# database, the changed nets routed in a scratch session with every other wire held, and their
# wiring put back into the patched database. The final step of the flow follows on the result.
$(BUILD)/$(ECO).digest: DIGEST_INPUTS = $(ECO_SCRIPTS) $(TOOLS)/hooks/eco2_patch.tcl $(TOOLS)/hooks/eco2_splice.tcl $(STAGE_LEFS)
$(BUILD)/$(ECO).digest: DIGEST_TEXT = $(ECO) $(NUM_CORES)

$(RESULTS)/6_1_fill.odb: $(BUILD)/$(ECO).digest $(RELEASE_RESULTS)/6_final.odb
	rm -rf $(RESULTS) $(LOGS) $(REPORTS)
	mkdir -p $(RESULTS) $(LOGS) $(REPORTS)
	cp $(RELEASE_RESULTS)/6_final.odb $(RESULTS)/6_0_release.odb
	cp $(RELEASE_RESULTS)/6_1_fill.sdc $(RESULTS)/6_0_release.sdc
	$(ORFS) run RUN_SCRIPT=$(TOOLS)/hooks/eco2_patch.tcl RUN_LOG_NAME_STEM=6_0_eco2_patch \
	  ECO_PATCH_TCL=$(PROJECT_ROOT)/flow/$(ECO)/patch.tcl ECO_NETS=$(RESULTS)/6_0_eco2_nets.txt \
	  ECO_DEF=$(RESULTS)/6_0_eco2_patch.def > /dev/null || { tail -20 $(LOGS)/6_0_eco2_patch.log; exit 1; }
	ECO_LEFS="$(STAGE_LEFS)" ECO_DEF=$(RESULTS)/6_0_eco2_patch.def ECO_NETS=$(RESULTS)/6_0_eco2_nets.txt \
	  ECO_WIRES=$(RESULTS)/6_0_eco2_wires.txt ECO_DRC=$(REPORTS)/6_0_eco2_route_drc.rpt \
	  $(PNR_EXE) -no_init -threads $(NUM_CORES) -exit $(PROJECT_ROOT)/flow/$(ECO)/route.tcl \
	  > $(LOGS)/6_0_eco2_route.log 2>&1 || { tail -20 $(LOGS)/6_0_eco2_route.log; exit 1; }
	$(ORFS) run RUN_SCRIPT=$(TOOLS)/hooks/eco2_splice.tcl RUN_LOG_NAME_STEM=6_0_eco2_splice \
	  ECO_SPLICE_TCL=$(PROJECT_ROOT)/flow/$(ECO)/splice.tcl ECO_WIRES=$(RESULTS)/6_0_eco2_wires.txt \
	  > /dev/null || { tail -20 $(LOGS)/6_0_eco2_splice.log; exit 1; }
	grep -h -E 'eco2:' $(LOGS)/6_0_eco2_patch.log $(LOGS)/6_0_eco2_route.log $(LOGS)/6_0_eco2_splice.log

$(RESULTS)/final.stamp: $(RESULTS)/6_1_fill.odb
	$(ORFS) do-6_report > /dev/null || { tail -20 $(LOGS)/6_report.log; exit 1; }
	$(ORFS) do-gds > /dev/null || { tail -20 $(LOGS)/6_1_merge.log; exit 1; }
	touch $@

eco-layout: $(RESULTS)/final.stamp

# The ECO's views: abstract and a timing model at each corner, each in a session of its own
ECO_VIEWS := $(ECO_HOME)/views

$(ECO_VIEWS)/views.stamp: $(RESULTS)/final.stamp $(VIEWS_SDC_FILE) $(TOOLS)/hooks/write_views.tcl
	rm -rf $(ECO_VIEWS)
	mkdir -p $(ECO_VIEWS)
	sed '/set_driving_cell/d' $(VIEWS_SDC_FILE) > $(ECO_VIEWS)/$(DESIGN_NAME).views.sdc
	$(foreach corner,$(VIEW_CORNERS),$(call write_eco_views,$(subst :, ,$(corner)))$(newline))
	cp $(RESULTS)/6_final.gds $(ECO_VIEWS)/$(DESIGN_NAME).gds
	cp $(RESULTS)/6_final.v $(ECO_VIEWS)/$(DESIGN_NAME).v
	cp $(RESULTS)/6_final.spef $(ECO_VIEWS)/$(DESIGN_NAME).spef
	touch $@

define write_eco_views
@RESULTS_DIR=$(RESULTS) PLATFORM_DIR=$(call orfs_value,PLATFORM_DIR) RCX_RULES=$(call orfs_value,RCX_RULES) \
	  CORNER_LIB_FILES="$(call orfs_value,$(shell echo $(word 1,$(1)) | tr a-z A-Z)_LIB_FILES)" \
	  VIEWS_SDC=$(ECO_VIEWS)/$(DESIGN_NAME).views.sdc VIEW_LIB=$(ECO_VIEWS)/$(DESIGN_NAME)_$(word 2,$(1)).lib \
	  VIEW_LEF=$(if $(filter slow,$(word 1,$(1))),$(ECO_VIEWS)/$(DESIGN_NAME).lef) \
	  $(PNR_EXE) -no_init -threads $(NUM_CORES) -exit $(TOOLS)/hooks/write_views.tcl \
	  > $(LOGS)/7_views_$(word 2,$(1)).log 2>&1 || { tail -20 $(LOGS)/7_views_$(word 2,$(1)).log; exit 1; }
	@grep '^views:' $(LOGS)/7_views_$(word 2,$(1)).log
endef

eco-views: $(ECO_VIEWS)/views.stamp

# Floorplan and scan targets, and the routed top check, on the ECO's final DEF
check-top-floorplan-eco: $(RESULTS)/final.stamp
	python3 $(PROJECT_ROOT)/scripts/check_top_floorplan.py --def $(RESULTS)/6_final.def --config $(LEVEL_CONFIG) \
	  $(foreach lef,$(STAGE_LEFS),--lef $(lef))

check-top-routed-eco: $(RESULTS)/final.stamp
	python3 $(PROJECT_ROOT)/scripts/check_routed_top.py --def $(RESULTS)/6_final.def $(foreach lef,$(STAGE_LEFS),--lef $(lef)) \
	  --report $(REPORTS)/check_top_routed.rpt

# Cells of the change: each changed module synthesized alone from this checkout and from the copy,
# with the flow's libraries and cells, and the control with its submodules as black boxes. Flat
# synthesis of the whole top maps anew around the change and tells little.
DIFFERENCE := $(ECO_HOME)/difference
DIFFERENCE_MODULES := eq_core_shadow eq_adapt_engine eq_control
CONTROL_PARTS := eq_reg_file eq_core_shadow eq_adapt_engine eq_sync eq_reset_sync eq_clock_gate
ENGINE_PARTS := eq_rotation_matrix eq_broadcast eq_clock_gate
difference_sources = $(1)/rtl/pkg/eq_pkg.sv $(sort $(wildcard $(1)/rtl/lib/*.sv)) $(sort $(wildcard $(1)/rtl/top/eq_*.sv))

eco-difference: eco-tree
	mkdir -p $(DIFFERENCE)
	$(foreach side,before:$(PROJECT_ROOT) after:$(ECO_TREE),$(foreach module,$(DIFFERENCE_MODULES),\
	  $(SYNTH_EXE) --top $(module) $(foreach library,$(SYNTH_LIBS),--lib $(library)) --threads $(NUM_CORES) \
	  $(foreach cell,$(ALL_DONT_USE),--dont-use '$(cell)') --same-polarity \
	  $(if $(filter eq_control,$(module)),$(foreach part,$(CONTROL_PARTS),--blackbox $(part))) \
	  $(if $(filter eq_adapt_engine,$(module)),$(foreach part,$(ENGINE_PARTS),--blackbox $(part))) \
	  -o $(DIFFERENCE)/$(firstword $(subst :, ,$(side)))_$(module).v \
	  $(call difference_sources,$(lastword $(subst :, ,$(side)))) > $(DIFFERENCE)/$(firstword $(subst :, ,$(side)))_$(module).log 2>&1 \
	  || { tail -5 $(DIFFERENCE)/$(firstword $(subst :, ,$(side)))_$(module).log; exit 1; }$(newline)))
	python3 $(PROJECT_ROOT)/scripts/synth_difference.py \
	  $(foreach module,$(DIFFERENCE_MODULES),--pair $(module):$(DIFFERENCE)/before_$(module).v:$(DIFFERENCE)/after_$(module).v) \
	  | tee $(DIFFERENCE)/difference.txt

# Hold cells of the ECO's top by class, for its goals
eco-hold-classes: $(RESULTS)/final.stamp
	HOLD_ODB=$(RESULTS)/6_final.odb HOLD_JSON=$(ECO_HOME)/hold.json $(PNR_EXE) -no_init -exit \
	  $(PROJECT_ROOT)/scripts/hold_classes.tcl > $(ECO_HOME)/hold.log 2>&1 || { tail -5 $(ECO_HOME)/hold.log; exit 1; }
	grep '^hold:' $(ECO_HOME)/hold.log

.PHONY: eco-hold-classes
