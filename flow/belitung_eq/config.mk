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
export SHIFT_SDC_FILE = $(BELITUNG_ROOT)/constraints/belitung_eq.shift.sdc

# Hardened tile. Its views come from the tile's own run; until that run has finished writing them,
# the build folder holds stand-ins made from the placed tile.
TILE_RUN_VIEWS := $(BELITUNG_ROOT)/build/eq_tile/views
TILE_STANDIN_VIEWS := $(BELITUNG_ROOT)/build/belitung_eq/standin
TILE_VIEW_FILES = eq_tile.lef eq_tile_ss.lib eq_tile_ff.lib views.stamp
export TILE_DIR ?= $(if $(filter 4,$(words $(wildcard $(addprefix $(TILE_RUN_VIEWS)/,$(TILE_VIEW_FILES))))),$(TILE_RUN_VIEWS),$(TILE_STANDIN_VIEWS))
export TILE_LEF = $(TILE_DIR)/eq_tile.lef
export TILE_GDS = $(TILE_DIR)/eq_tile.gds
export TILE_SLOW_LIB = $(TILE_DIR)/eq_tile_ss.lib
export TILE_FAST_LIB = $(TILE_DIR)/eq_tile_ff.lib
export SYNTH_BLACKBOXES = eq_tile

# SRAMs, with typical views only
RAM_MASTERS = fakeregfile_128x64 fakeregfile_64x64
RAM_LIBS = $(foreach ram,$(RAM_MASTERS),$(PLATFORM_DIR)/lib/NLDM/$(ram).lib)
export GDS_ALLOW_EMPTY = fake.*

export ADDITIONAL_LEFS = $(TILE_LEF) $(foreach ram,$(RAM_MASTERS),$(PLATFORM_DIR)/lef/$(ram).lef)
export ADDITIONAL_LIBS = $(TILE_SLOW_LIB) $(RAM_LIBS)
export ADDITIONAL_GDS = $(TILE_GDS)

# Cells and corners
# LVT comes first, so it gives the flops, clock buffers, ties and taps. Every flop but the reset
# synchronizer stages must have a scan twin (SDFHx1), so only the LVT DFFHQNx1 is left of the
# plain flops, and DFFASRHQNx1 serves the two asynchronous-reset synchronizers.
export ASAP7_USE_VT = LVT SLVT RVT
export DESIGN_DONT_USE_CELLS = DFFHQx4_* DFFHQNx2_* DFFHQNx3_* DFFL* DHLx* DLLx* \
                              DFFHQNx1_ASAP7_75t_R DFFHQNx1_ASAP7_75t_SL \
                              DFFASRHQNx1_ASAP7_75t_R DFFASRHQNx1_ASAP7_75t_SL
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

# Scan
# The reset synchronizers and the two-stage synchronizers of the handshakes stay plain flops. The
# chains are stitched once a first placement has put the flops in place.
export SCAN_ENABLE = scan_en
export SCAN_OUTPUTS = scan_out
export SYNCHRONIZER_INSTANCES = u_control.u_*_sync.*
export POST_FLOORPLAN_TCL = $(BELITUNG_FLOW)/scan_swap.tcl
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(BELITUNG_FLOW)/scan_stitch.tcl

# Spare cells for fixes in metal alone, 25 clusters of 12 cells added before the stitch: 12 on a
# 4 x 3 grid over the strip under the tile columns, and 13 where the control logic sits. Each
# region is given as the pattern of its cells, its number of clusters and the clocks that its
# spare flops take in turn. The register file runs on cfg_clk.
export SPARE_CELLS_TCL = $(BELITUNG_ROOT)/flow/common/spare_cells.tcl
export SPARE_GRID = 4 3
export SPARE_GRID_BELOW = eq_tile
export SPARE_CLOCK = clk
export SPARE_REGIONS = u_control.*:6:clk/cfg_clk u_control.u_reg_file.*:4:cfg_clk u_scheduler.*:3:clk
export EQUIVALENCE_CLOCKS = clk cfg_clk

# Power grid
export PDN_TCL = $(BELITUNG_FLOW)/pdn.tcl
export POST_PDN_TCL = $(BELITUNG_FLOW)/channels.tcl
export PRE_FINAL_REPORT_TCL = $(BELITUNG_FLOW)/final_report.tcl

# Placement
# The strip's logic spreads over the whole strip rather than packing at 55% under the middle of
# the ADC bus, where the feeder's regrouping crosses it. The routability target leaves a third of
# the capacity for the hold, repair and clock cells that come after placement, which at the
# stock target overflowed the strip's horizontal layers where the feeder and lanes cross the
# SRAM array.
export PLACE_DENSITY = 0.40
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export GLOBAL_PLACEMENT_ARGS = -routability_target_rc_metric 0.65
export PRE_GLOBAL_PLACE_TCL = $(BELITUNG_FLOW)/place_pre.tcl

# Timing-driven placement keeps no buffers of its own. It had put 9,700 in at half spread, against
# wires that shrank as the cells settled, and they crowded the strip. The repair after placement
# buffers what the settled wires need.
export GPL_KEEP_OVERFLOW = 0

# Routing
export MIN_ROUTING_LAYER = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER = M7
export PRE_GLOBAL_ROUTE_TCL = $(BELITUNG_FLOW)/routing.tcl
export POST_GLOBAL_ROUTE_TCL = $(BELITUNG_FLOW)/routing_final.tcl

# No buffers against crosstalk. No limit asks for them, and over the SRAM array and into the tiles
# they added 9,000 buffers to the nets that cross it.
export CROSSTALK_REPAIR = 0

# Clock tree and routing
include $(BELITUNG_FLOW)/closing.mk
