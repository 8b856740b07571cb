# eq_tile: one equalizer tile, hardened once and placed eight times

export DESIGN_NAME = eq_tile
export PLATFORM = asap7

TILE_FLOW := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT := $(abspath $(TILE_FLOW)/../..)

# Sources and constraints
export VERILOG_FILES ?= $(PROJECT)/rtl/pkg/eq_pkg.sv \
                        $(PROJECT)/rtl/lib/eq_clock_gate.sv \
                        $(sort $(wildcard $(PROJECT)/rtl/tile/*.sv))
export SDC_FILE = $(PROJECT)/constraints/eq_tile.func.sdc
export SHIFT_SDC_FILE = $(PROJECT)/constraints/eq_tile.shift.sdc

# Cells and corners
# LVT comes first, so it gives the flops, clock buffers, ties and taps.
export ASAP7_USE_VT = LVT SLVT RVT
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES)

# Typical corner, for the hand-off timing view that sign-off asks of a hardened block
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES)

# Every flop must have a scan twin (SDFHx1), and the tile has no asynchronous reset, latch or
# falling edge. Only the LVT DFFHQNx1 is left, so that synthesis times the drive and the
# threshold of the LVT SDFHx1 that replaces it.
export DESIGN_DONT_USE_CELLS = DFFHQx4_* DFFHQNx2_* DFFHQNx3_* DFFL* DFFASRHQNx1_* DHLx* DLLx* \
                              DFFHQNx1_ASAP7_75t_R DFFHQNx1_ASAP7_75t_SL

# Floorplan
# Synthesis gives 2,995 um2 of cells with 4,590 flops (FFE_TAPS = 4), and the scan swap adds
# 0.073 um2 to each flop, 3,330 um2 in all. The core keeps the plan's width of 1,960 sites
# (105.84 um) and takes 207 rows (55.89 um), 5,915 um2, which starts placement at 56.3%. With
# 1.08 um to the die on every side the tile is 108.0 x 58.05 um.
export DIE_AREA = 0 0 108.0 58.05
export CORE_AREA = 1.08 1.08 106.92 56.97
export POST_FLOORPLAN_TCL = $(TILE_FLOW)/floorplan.tcl

# Pin plan, placed once the straps are drawn
# Groups on the south edge, west to east. A south bus that is wider than its north partner
# holds one lane more, and its lanes are interleaved bit by bit so that each lane that passes
# through the tile goes straight up or down.
export PINS_SOUTH = feed_s_in bc_s_in dec_s_out
export PIN_PAIRS = feed_n_out:feed_s_in dec_n_in:dec_s_out bc_n_out:bc_s_in \
                   scan_up_out:scan_up_in scan_dn_in:scan_dn_out
export PINS_EAST = clk scan_en
export PIN_LAYER_SOUTH_NORTH = M5
export PIN_LAYER_EAST = M4
# Depth of the soft keep-outs along the north and south edges, kept for the port buffers
export PIN_EDGE_KEEPOUT_UM = 1.08

# Scan chains, each as input port and output port
export SCAN_CHAINS_UP = scan_up_in:scan_up_out
export SCAN_CHAINS_DOWN = scan_dn_in:scan_dn_out
export SCAN_ENABLE = scan_en
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(TILE_FLOW)/scan_stitch.tcl

# Spare cells for fixes in metal alone: 20 clusters of 12 cells (1% of the placed cells) on a
# 5 x 4 grid over the core, added before the stitch so that their flops stand in the chains
export SPARE_CELLS_TCL = $(PROJECT)/flow/common/spare_cells.tcl
export SPARE_GRID = 5 4
export SPARE_CLOCK = clk

# Power grid
export PDN_TCL = $(TILE_FLOW)/pdn.tcl
export POST_PDN_TCL = $(TILE_FLOW)/pins.tcl
export PDN_STRAP_PITCH_UM = 5.4
export PDN_M5_WIDTH_UM = 0.12
export PDN_M6_WIDTH_UM = 0.288

# Placement
# Scan, port buffers and repair take the start of 56% to about 59%; the floorplan check allows
# 66%, which leaves the clock tree and hold repair ten points before routing gets hard.
export PLACE_DENSITY = 0.66
export BUFFER_PORTS_ARGS = -buffer_cell BUFx2_ASAP7_75t_L
export MAX_UTILIZATION = 66
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export TNS_END_PERCENT = 100

# Routing layers
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6
export PRE_GLOBAL_ROUTE_TCL = $(TILE_FLOW)/routing.tcl

# Clock tree, routing, ECO and views
include $(TILE_FLOW)/closing.mk
