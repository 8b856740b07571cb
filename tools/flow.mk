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
# Synthesis and the equivalence reference both read this copy of the sources
RTL_SNAPSHOT := $(addprefix $(SYNTH_DIR)/rtl,$(abspath $(VERILOG_FILES)))
EQUIVALENCE_DIR := $(BUILD)/equivalence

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

# The scan enable stays free in the flow's timing, so shift paths are timed and padded too
export SCAN_EN_FREE := 1

# laypnr aims all steps at sign-off (set_signoff_aim); its own settings are in a hook
ORFS := $(ORFS_BASE) OPENROAD_EXE=$(PNR_EXE) NUM_CORES=$(NUM_CORES) \
        "DONT_USE_CELLS=$(ALL_DONT_USE)" PNR_AIM=1 \
        PRE_FLOORPLAN_TCL=$(TOOLS)/hooks/pnr_settings.tcl \
        -o $(RESULTS)/1_2_yosys.v -o $(RESULTS)/1_2_yosys.sdc

empty :=
space := $(empty) $(empty)
comma := ,
# Scan outputs and clocks of the level, unless its settings name them
SCAN_OUTPUTS ?= $(foreach chain,$(SCAN_CHAINS_UP) $(SCAN_CHAINS_DOWN),$(lastword $(subst :, ,$(chain))))
SCAN_ENABLE ?= scan_en
EQUIVALENCE_CLOCKS ?= clk

.PHONY: synth floorplan global-place place placed-def report-placed equivalence early check-floorplan \
        clean-layout clean-level FORCE

# Each stage is redone when the content of its inputs changes. The make flow follows file times
# alone and is given the netlist with -o, so a stale layout is removed here.
SYNTH_INPUTS := $(abspath $(VERILOG_FILES)) $(SDC_FILE) $(TOOLS)/synth.tcl $(LEVEL_CONFIG)
LAYOUT_INPUTS := $(LEVEL_CONFIG) $(wildcard $(dir $(LEVEL_CONFIG))*.tcl) $(SDC_FILE) $(SHIFT_SDC_FILE) \
                 $(wildcard $(TOOLS)/hooks/*.tcl) $(TOOLS)/flow.mk

$(BUILD)/%.digest: FORCE
	@mkdir -p $(BUILD)
	@(echo $(notdir $(DIGEST_INPUTS)); cat $(DIGEST_INPUTS)) | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$* inputs changed"; fi

$(BUILD)/synth.digest: DIGEST_INPUTS = $(SYNTH_INPUTS)
$(BUILD)/layout.digest: DIGEST_INPUTS = $(LAYOUT_INPUTS)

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
	@cp --parents $(abspath $(VERILOG_FILES)) $(SYNTH_DIR)/rtl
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

