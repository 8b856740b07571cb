# The project's own checks beyond sign-off, on the routed results of both levels
#   make -f tools/checks.mk flat-timing skew scan-shift x-check
# Other netlists and parasitics can be given on the command line (TOP_NETLIST=FILE and the like).

CHECK_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
CHECK_BUILD := $(CHECK_ROOT)/build
CHECK_OUT := $(CHECK_BUILD)/checks
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
CHECK_THREADS ?= 4

# laypnr times the flat design and poppy simulates
CHECK_TIMER ?= laypnr -exit
CHECK_SIMULATOR ?= poppy sim -nospecify --timescale 1ns/1ps --threads $(CHECK_THREADS) --build-threads $(CHECK_THREADS)

# Routed results of both levels
TILE_RESULTS ?= $(CHECK_BUILD)/eq_tile/results/asap7/eq_tile/base
TOP_RESULTS ?= $(CHECK_BUILD)/belitung_eq/results/asap7/belitung_eq/base
TILE_NETLIST ?= $(TILE_RESULTS)/6_final.v
TILE_SPEF ?= $(TILE_RESULTS)/6_final.spef
TOP_NETLIST ?= $(TOP_RESULTS)/6_final.v
TOP_SPEF ?= $(TOP_RESULTS)/6_final.spef

# SS and FF libraries, each corner timed for setup and hold, with the SRAMs' typical views at both
CHECK_LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
check_corner_libs = $(filter-out %_250407.lib.gz,$(foreach vt,L R SL,$(foreach group,AO INVBUF OA SEQ SIMPLE,\
  $(wildcard $(CHECK_LIB_DIR)/asap7sc7p5t_$(group)_$(vt)VT_$(1)_nldm_2*.lib*))))
CHECK_RAM_LIBS := $(CHECK_LIB_DIR)/fakeregfile_128x64.lib $(CHECK_LIB_DIR)/fakeregfile_64x64.lib
CHECK_CORNER_LIBS := $(foreach lib,$(call check_corner_libs,SS) $(CHECK_RAM_LIBS),--liberty ss=$(lib)) \
                     $(foreach lib,$(call check_corner_libs,FF) $(CHECK_RAM_LIBS),--liberty ff=$(lib))

# The kit models RVT cells only, and the scan script maps the other flavours onto them
CHECK_MODEL_DIR := $(PLATFORM_DIR)/verilog/stdcell
CHECK_CELL_MODELS := $(wildcard $(CHECK_MODEL_DIR)/asap7sc7p5t_*_RVT_TT_*.v)
CHECK_ICG_MODEL := $(wildcard $(CHECK_MODEL_DIR)/asap7sc7p5t_SEQ_RVT_TT_*.v)

# The top's DEF places the tiles, which sets the column and row of each in the path classes
TOP_DEF ?= $(TOP_RESULTS)/6_final.def
CHECK_FLAT := python3 $(CHECK_ROOT)/scripts/flat_timing.py --timer "$(CHECK_TIMER)" --threads $(CHECK_THREADS) \
  --top belitung_eq --top-netlist $(TOP_NETLIST) --top-spef $(TOP_SPEF) --floorplan $(TOP_DEF) \
  --partition eq_tile --partition-netlist $(TILE_NETLIST) --partition-spef $(TILE_SPEF) \
  --sdc func=$(CHECK_ROOT)/constraints/belitung_eq.func.sdc \
  --sdc shift=$(CHECK_ROOT)/constraints/belitung_eq.shift.sdc \
  $(CHECK_CORNER_LIBS) --corners ss,ff --margin 20 --skew-limit 100

flat-timing:
	$(CHECK_FLAT) --checks timing --out $(CHECK_OUT)/flat-timing

skew:
	$(CHECK_FLAT) --checks skew --out $(CHECK_OUT)/skew

CHECK_SCAN := python3 $(CHECK_ROOT)/scripts/scan_shift.py --simulator "$(CHECK_SIMULATOR)" --scan-enable scan_en \
  $(foreach model,$(CHECK_CELL_MODELS),--cell-models $(model))

scan-shift: scan-shift-tile scan-shift-top

scan-shift-tile:
	$(CHECK_SCAN) --top eq_tile --netlist $(TILE_NETLIST) --clock clk \
	  --chains scan_up_in:scan_up_out --chains scan_dn_in:scan_dn_out --out $(CHECK_OUT)/scan-shift-tile

scan-shift-top:
	$(CHECK_SCAN) --top belitung_eq --netlist $(TOP_NETLIST) --netlist $(TILE_NETLIST) --clock clk --clock cfg_clk \
	  --models $(CHECK_ROOT)/rtl/macros/fakeregfile_128x64.sv --models $(CHECK_ROOT)/rtl/macros/fakeregfile_64x64.sv \
	  --chains scan_in:scan_out --out $(CHECK_OUT)/scan-shift-top

x-check:
	python3 $(CHECK_ROOT)/scripts/x_check.py --simulator "$(CHECK_SIMULATOR)" --top belitung_eq \
	  --sources $(CHECK_ROOT)/rtl/pkg/eq_pkg.sv $(sort $(wildcard $(CHECK_ROOT)/rtl/lib/*.sv)) \
	    $(sort $(wildcard $(CHECK_ROOT)/rtl/macros/*.sv)) $(sort $(wildcard $(CHECK_ROOT)/rtl/tile/*.sv)) \
	    $(sort $(wildcard $(CHECK_ROOT)/rtl/top/*.sv)) \
	  --cell-models $(CHECK_ICG_MODEL) --clock clk=1 --clock cfg_clk=10 --reset rst_n=0 --reset cfg_rst_n=0 \
	  --hold scan_en=0 --request cfg_req:cfg_ack:cfg_clk --request-data cfg_we --request-data cfg_addr=127 \
	  --request-data cfg_wdata --reset-cycles 40 --cycles 600 \
	  --watch $(CHECK_ROOT)/scripts/x_check.signals --out $(CHECK_OUT)/x-check

# The project's bench on both routed netlists in poppy, from random start states of the top. It
# stood in for sign-off's gate-level runs of the final netlist while those missed the bench's reset
# edge (runs 018 and 019). Each run takes one core, from 23 minutes to 1.8 hours (line_rate on run
# 018's layout); overflow needs 64,890 cycles, about five hours, and stops at the two-hour limit
# that each run gets. GATE_BENCH_JOBS run side by side.
GATE_BENCH_STARTS ?= random:2
GATE_BENCH_JOBS ?= 8
GATE_BENCH_SIMULATOR ?= poppy sim -nospecify --timescale 1ns/1ps --threads 1 --build-threads 2

gate-bench:
	python3 $(CHECK_ROOT)/scripts/gate_bench.py --simulator "$(GATE_BENCH_SIMULATOR)" --top belitung_eq \
	  --design $(CHECK_ROOT)/design.json --sources $(CHECK_ROOT)/rtl/pkg/eq_pkg.sv \
	  --netlist $(TOP_NETLIST) --netlist $(TILE_NETLIST) \
	  --models $(CHECK_ROOT)/rtl/macros/fakeregfile_128x64.sv --models $(CHECK_ROOT)/rtl/macros/fakeregfile_64x64.sv \
	  $(foreach model,$(CHECK_CELL_MODELS),--cell-models $(model)) \
	  $(foreach start,$(GATE_BENCH_STARTS),--start $(start)) --jobs $(GATE_BENCH_JOBS) --timeout 7200 \
	  --root $(CHECK_ROOT) --out $(CHECK_OUT)/gate-bench

# Hold buffers and delay cells of each routed level by the kind of path they pad, read from the
# routed database, which laypnr alone reads
hold-classes:
	$(foreach level,eq_tile belitung_eq,HOLD_ODB=$(CHECK_BUILD)/$(level)/results/asap7/$(level)/base/6_final.odb \
	  HOLD_JSON=$(CHECK_BUILD)/$(level)/hold.json laypnr -no_init -exit $(CHECK_ROOT)/scripts/hold_classes.tcl \
	  > $(CHECK_BUILD)/$(level)/hold.log 2>&1 || { tail -5 $(CHECK_BUILD)/$(level)/hold.log; exit 1; }; \
	  grep '^hold:' $(CHECK_BUILD)/$(level)/hold.log;)

# Commands for the tests of the scripts
timer-command:
	@echo '$(CHECK_TIMER)'

simulator-command:
	@echo '$(CHECK_SIMULATOR)'

.PHONY: flat-timing skew scan-shift scan-shift-tile scan-shift-top x-check gate-bench hold-classes timer-command simulator-command
