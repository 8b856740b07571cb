export DESIGN_NAME = belitung_eq
export DESIGN_NICKNAME = belitung_eq
export PLATFORM = asap7

BELITUNG_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))../..)
BELITUNG_FLOW := $(BELITUNG_ROOT)/flow/belitung_eq

# Sources and constraints
export VERILOG_FILES = $(BELITUNG_ROOT)/rtl/pkg/eq_pkg.sv \
                       $(sort $(wildcard $(BELITUNG_ROOT)/rtl/lib/*.sv)) \
                       $(sort $(wildcard $(BELITUNG_ROOT)/rtl/top/*.sv))
export SDC_FILE = $(BELITUNG_ROOT)/constraints/belitung_eq.func.sdc

# The flow drops SDC_FILE before the clock tree, and the SDC is read again after it
export FUNC_SDC_FILE = $(SDC_FILE)

# Hardened tile, from the tile's own run
export TILE_DIR ?= $(BELITUNG_ROOT)/build/eq_tile
export TILE_LEF ?= $(TILE_DIR)/eq_tile.lef
export TILE_GDS ?= $(TILE_DIR)/eq_tile.gds
export TILE_SLOW_LIB ?= $(TILE_DIR)/eq_tile_slow.lib
export TILE_FAST_LIB ?= $(TILE_DIR)/eq_tile_fast.lib

# SRAMs, with typical views only
RAM_MASTERS = fakeregfile_128x64 fakeregfile_64x64
RAM_LIBS = $(foreach ram,$(RAM_MASTERS),$(PLATFORM_DIR)/lib/NLDM/$(ram).lib)
export GDS_ALLOW_EMPTY = fake.*

export ADDITIONAL_LEFS = $(TILE_LEF) $(foreach ram,$(RAM_MASTERS),$(PLATFORM_DIR)/lef/$(ram).lef)
export ADDITIONAL_LIBS = $(TILE_SLOW_LIB) $(RAM_LIBS)
export ADDITIONAL_GDS = $(TILE_GDS)

# Cells and corners
export ASAP7_USE_VT = LVT RVT
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(TILE_SLOW_LIB) $(RAM_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(TILE_FAST_LIB) $(RAM_LIBS)

# Floorplan
export LEVEL_PRE_FLOORPLAN_TCL = $(BELITUNG_FLOW)/outline.tcl
export IO_CONSTRAINTS = $(BELITUNG_FLOW)/pins.tcl
export MACRO_PLACEMENT_TCL = $(BELITUNG_FLOW)/macros.tcl
export MACRO_PLACE_HALO = 1.08 1.08
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 1.08

# Power grid
export PDN_TCL = $(BELITUNG_FLOW)/pdn.tcl
export PRE_FINAL_REPORT_TCL = $(BELITUNG_FLOW)/final_report.tcl

# Placement
export PLACE_DENSITY = 0.55
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1

# Routing
export MIN_ROUTING_LAYER = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER = M7
export PRE_GLOBAL_ROUTE_TCL = $(BELITUNG_FLOW)/routing.tcl
