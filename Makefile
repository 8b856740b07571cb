# belitung-eq: model, bench, layout of both levels and sign-off
#   make ci         what continuous integration runs
#   make signoff    every level from RTL to sign-off (outside CI)
# build/ is a link to a folder outside the checkout. Stages are redone when the content of
# their inputs changes (tools/flow.mk keeps a digest of each stage's inputs).

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c

NUM_CORES ?= 6
SIGNOFF_CORES ?= 8
# For example --record after a change that moves the figures, or --release
SIGNOFF_FLAGS ?=
FLOW := $(MAKE) --no-print-directory -f tools/flow.mk NUM_CORES=$(NUM_CORES)

.PHONY: ci model flow-tests bench design-checks tile-place tile-equivalence tile-early tile-check \
        tile-views top-synth top-place top-route top-views top-early top-check vt-share bump-sources signoff clean \
        handoff-views handoff handoff-commit handoff-compare footprint goals gate-bench \
        eco-tree eco-synth eco eco-model eco-design-checks eco-difference eco-checks eco-goals \
        handoff-eco-views handoff-eco handoff-eco-commit handoff-eco-compare mask-list

ci: model flow-tests design-checks tile-place tile-equivalence tile-check tile-early top-early vt-share

# Reference model and its proofs
model:
	python3 -m pytest -q tests/model

flow-tests:
	python3 -m pytest -q tests/flow

# Testbench, every run in Verilator and in the four-state simulator
bench:
	sh tests/bench/run.sh all

include tools/bench.mk

# Sources, bench, coverage, mutants and lock against each level's sign-off configuration, both
# levels side by side
DESIGN_CHECK_CORES ?= 7

design-checks:
	$(MAKE) --no-print-directory -j2 design-checks-eq_tile design-checks-belitung_eq

design-checks-%:
	signoff run signoff/$*.toml -j $(DESIGN_CHECK_CORES) --only lock,design,bench,coverage,mutants \
	  --out build/signoff-design-$*

# Tile through placement
tile-place:
	$(FLOW) LEVEL=eq_tile place

tile-equivalence: tile-place
	$(FLOW) LEVEL=eq_tile equivalence

tile-early: tile-place
	$(FLOW) LEVEL=eq_tile early

tile-check: tile-place
	$(FLOW) LEVEL=eq_tile check-floorplan

# Tile from placement to GDS and its hand-off views
tile-views: tile-place
	$(FLOW) LEVEL=eq_tile views picture

# Top, with the tile as a hardened block
TOP_FLOW := $(MAKE) --no-print-directory -f tools/top.mk NUM_CORES=$(NUM_CORES)

top-synth: tile-place
	$(TOP_FLOW) synth

top-place: tile-views
	$(TOP_FLOW) place

top-route: top-place
	$(TOP_FLOW) route final gds pictures

# The top's hand-off views: abstract, a timing model at each corner, netlist, parasitics and GDS
top-views: top-route
	$(TOP_FLOW) views

top-early: top-synth
	signoff run signoff/belitung_eq.toml -j $(SIGNOFF_CORES) --early build/belitung_eq/results/asap7/belitung_eq/base/1_2_yosys.v \
	  --out build/signoff-early-belitung_eq

top-check: top-place
	$(TOP_FLOW) check-top-floorplan

# Share of SLVT cells in each placed partition
vt-share: tile-place
	python3 scripts/vt_share.py --limit 32 build/eq_tile/placed.v

# ECO 2 of the top (tools/eco.mk): a copy of the checkout in build/eco2/tree with the patches of
# eco/eco2, its synthesis, and the change on the spare cells of release 2.0's routed top, whose
# layout the targets above rebuild unchanged
ECO_FLOW := $(MAKE) --no-print-directory -f tools/eco.mk NUM_CORES=$(NUM_CORES)
ECO_TOP := build/belitung_eq/results/asap7/belitung_eq/eco2
ECO_LOGS := build/belitung_eq/logs/asap7/belitung_eq/eco2
ECO_CHECKS := build/eco2/checks

eco-tree:
	$(ECO_FLOW) eco-tree

eco-synth: tile-views
	$(ECO_FLOW) eco-synth

eco: top-route eco-synth
	$(ECO_FLOW) eco-layout eco-views

eco-difference:
	$(ECO_FLOW) eco-difference

# The copy's reference model, and its lock, sources, bench, coverage and mutants against the ECO's
# configuration
eco-model: eco-tree
	cd build/eco2/tree && python3 -m pytest -q tests/model

eco-design-checks: eco-tree
	signoff run signoff/belitung_eq_eco2.toml -j $(DESIGN_CHECK_CORES) --only lock,design,bench,coverage,mutants \
	  --out build/signoff-design-belitung_eq_eco2

# The own checks on the ECO's top: flat timing and skew across both levels, scan shift through
# every chain, the four-state reset check on the copy's RTL, the SLVT share, both floorplan checks,
# the routed top check, the global route of the changed nets and the layers that the ECO changes
ECO_CHECK_FILES := TOP_NETLIST=$(abspath $(ECO_TOP))/6_final.v TOP_SPEF=$(abspath $(ECO_TOP))/6_final.spef \
  TOP_DEF=$(abspath $(ECO_TOP))/6_final.def CHECK_OUT=$(abspath $(ECO_CHECKS))

eco-checks: eco
	status=0; \
	$(MAKE) --no-print-directory -k -f tools/checks.mk flat-timing skew scan-shift $(ECO_CHECK_FILES) || status=1; \
	$(MAKE) --no-print-directory -C build/eco2/tree -f tools/checks.mk x-check CHECK_OUT=$(abspath $(ECO_CHECKS)) || status=1; \
	python3 scripts/vt_share.py --limit 32 $(TILE_FINAL) $(ECO_TOP)/6_final.v || status=1; \
	$(FLOW) LEVEL=eq_tile check-floorplan || status=1; \
	$(ECO_FLOW) check-top-floorplan-eco || status=1; \
	$(ECO_FLOW) check-top-routed-eco || status=1; \
	python3 scripts/route_overflow.py $(ECO_LOGS)/6_0_eco2_route.log || status=1; \
	$(MAKE) --no-print-directory mask-list || status=1; \
	$(MAKE) --no-print-directory eco-goals || status=1; \
	exit $$status

# Layers in which the ECO's stream differs from release 2.0's; the change may touch M1 to M4 and
# the vias between them only
mask-list:
	mkdir -p $(ECO_CHECKS)/mask-list
	$(PYTHON_EXE) scripts/mask_list.py $(TOP_RESULTS_DIR)/6_final.gds $(ECO_TOP)/6_final.gds \
	  --out $(ECO_CHECKS)/mask-list/mask_list.csv --allowed M1..M4,V1..V3 | tee $(ECO_CHECKS)/mask-list/mask_list.txt

# Release 2.0's goals on the ECO's top, with the tile's figures of release 2.0
eco-goals:
	$(ECO_FLOW) eco-hold-classes
	python3 scripts/goals.py --hold eq_tile=build/eq_tile/hold.json --hold belitung_eq=build/eco2/hold.json \
	  --def eq_tile=build/eq_tile/results/asap7/eq_tile/base/6_final.def --def belitung_eq=$(ECO_TOP)/6_final.def \
	  --power eq_tile=build/signoff/eq_tile/power/instances.tsv \
	  --power belitung_eq=build/signoff/belitung_eq_eco2/power/instances.tsv \
	  --flat $(ECO_CHECKS)/flat-timing/classes.json

# Every level from RTL to GDS, the sign-off of each (tile first, since the top's levels check
# reads the tile's verdict), and the project's own checks. Every step runs, and the target fails
# at the end if any of them failed.
TILE_FINAL := build/eq_tile/results/asap7/eq_tile/base/6_final.v
TOP_FINAL := build/belitung_eq/results/asap7/belitung_eq/base/6_final.v
TOP_RESULTS_DIR := build/belitung_eq/results/asap7/belitung_eq/base
PYTHON_EXE ?= python3

# Supply feed points of the top's sign-off, from the bump list that the power grid stage writes
TOP_REPORTS := build/belitung_eq/reports/asap7/belitung_eq/base

bump-sources: top-place
	python3 scripts/bump_sources.py $(TOP_REPORTS)/bumps.csv --die-height \
	  $$(awk '/^DIEAREA/ {print $$8 / 1000}' build/belitung_eq/placed.def) --out signoff/belitung_eq.bumps.toml

signoff: top-route top-views bump-sources handoff-views eco handoff-eco-views
	status=0; \
	signoff run signoff/eq_tile.toml -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) || status=1; \
	signoff run signoff/belitung_eq.toml -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) --no-print-directory -k -f tools/checks.mk flat-timing skew scan-shift x-check || status=1; \
	python3 scripts/vt_share.py --limit 32 $(TILE_FINAL) $(TOP_FINAL) || status=1; \
	$(FLOW) LEVEL=eq_tile check-floorplan || status=1; \
	$(TOP_FLOW) check-top-floorplan || status=1; \
	$(TOP_FLOW) check-top-routed || status=1; \
	$(MAKE) --no-print-directory goals || status=1; \
	signoff run signoff/belitung_eq_eco2.toml -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) --no-print-directory eco-checks || status=1; \
	exit $$status

# The bench on both routed netlists from a random start of the top, in the four-state simulator.
# It stood in for sign-off's gate-level item while that item was open (runs 018 and 019), and is
# run alone since sign-off's own gate-level runs pass (run 020). Its overflow run needs 64,890
# cycles, about five hours at that simulator's pace, and stops at the two-hour limit.
gate-bench:
	$(MAKE) --no-print-directory -f tools/checks.mk gate-bench

# Release 2.0's goals that sign-off gives no figure for: hold cells of each level, placed cells of
# the block without spares, leakage of each level's own cells from sign-off's power report, and
# flat setup from the flat check. It reads what make signoff left.
goals:
	$(MAKE) --no-print-directory -f tools/checks.mk hold-classes
	python3 scripts/goals.py $(foreach level,$(HANDOFF_LEVELS),--hold $(level)=build/$(level)/hold.json \
	  --def $(level)=build/$(level)/results/asap7/$(level)/base/6_final.def \
	  --power $(level)=build/signoff/$(level)/power/instances.tsv) \
	  --flat build/checks/flat-timing/classes.json

# Hand-off package for chip integration, from the signed-off build of both levels; the layout and
# sign-off are never run again here. The views are copied with a neutral first line, so that the
# copies kept in handoff/ can be compared with each new build (the [[rebuilt]] entries of sign-off).
#   make handoff RUN=009      the whole package in build/handoff, with its manifest
#   make handoff-commit       what handoff/ keeps of it
#   make handoff-compare      build/handoff against handoff/manifest.csv, or MANIFEST=FILE
#                             (handoff/eco1/manifest.csv is release 1.2's)
HANDOFF_LEVELS := eq_tile belitung_eq
HANDOFF := python3 scripts/handoff.py --build build --out build/handoff
FLOW_HOME ?= /opt/orfs/flow
HANDOFF_LEF_DIR := $(FLOW_HOME)/platforms/asap7/lef
HANDOFF_LEFS := $(HANDOFF_LEF_DIR)/asap7_tech_1x_201209.lef $(sort $(wildcard $(HANDOFF_LEF_DIR)/asap7sc7p5t_28_*_1x_*.lef)) \
                $(HANDOFF_LEF_DIR)/fakeregfile_128x64.lef $(HANDOFF_LEF_DIR)/fakeregfile_64x64.lef
OPENROAD_EXE ?= openroad

ifneq ($(filter handoff handoff-eco,$(MAKECMDGOALS)),)
ifeq ($(strip $(RUN)),)
$(error make handoff needs the name of the run, for example make handoff RUN=009)
endif
endif

# Within make signoff the views are copied once the top's are written
handoff-views: $(if $(filter signoff,$(MAKECMDGOALS)),top-views)
	$(HANDOFF) views $(foreach level,$(HANDOFF_LEVELS),--level $(level))

handoff: handoff-views
	$(HANDOFF) package --run $(RUN) $(foreach level,$(HANDOFF_LEVELS),--level $(level)) \
	  $(foreach lef,$(HANDOFF_LEFS),--lef $(lef)) --openroad "$(OPENROAD_EXE)" --threads 4 \
	  --chains eq_tile:scan_up_in:scan_up_out --chains eq_tile:scan_dn_in:scan_dn_out \
	  --chains belitung_eq:scan_in:scan_out \
	  --scan-check eq_tile:scan-shift-tile --scan-check belitung_eq:scan-shift-top \
	  --spares eq_tile:20 --spares belitung_eq:25 \
	  $(foreach check,flat-timing skew scan-shift-tile scan-shift-top x-check,--check $(check))

handoff-commit:
	$(HANDOFF) commit --into handoff

MANIFEST ?= handoff/manifest.csv

# The footprint against release 1.2's: the abstracts' SIZE and PIN sections and the pin table of
# the package in build/handoff, which chip integration keeps
FOOTPRINT_BASE ?= handoff/eco1

footprint:
	python3 scripts/footprint.py $(foreach level,$(HANDOFF_LEVELS),--lef $(FOOTPRINT_BASE)/views/$(level).lef=build/handoff/views/$(level).lef) \
	  --pins $(FOOTPRINT_BASE)/pins/pins.csv=build/handoff/pins/pins.csv

handoff-compare:
	$(HANDOFF) compare --manifest $(MANIFEST)

# The same for release 2.1, whose top is that of ECO 2, with the ECO's sign-off and own checks and
# the mask list beside the package. handoff-eco-compare lists what differs from release 2.0's.
HANDOFF_ECO := python3 scripts/handoff.py --build build --out build/handoff-eco2 --variant belitung_eq=eco2 \
  --checks $(ECO_CHECKS)

handoff-eco-views: $(if $(filter signoff,$(MAKECMDGOALS)),eco)
	$(HANDOFF_ECO) views $(foreach level,$(HANDOFF_LEVELS),--level $(level))

handoff-eco: handoff-eco-views
	$(HANDOFF_ECO) package --run $(RUN) $(foreach level,$(HANDOFF_LEVELS),--level $(level)) \
	  $(foreach lef,$(HANDOFF_LEFS),--lef $(lef)) --openroad "$(OPENROAD_EXE)" --threads 4 \
	  --chains eq_tile:scan_up_in:scan_up_out --chains eq_tile:scan_dn_in:scan_dn_out \
	  --chains belitung_eq:scan_in:scan_out \
	  --scan-check eq_tile:scan-shift-tile --scan-check belitung_eq:scan-shift-top \
	  --spares eq_tile:20 --spares belitung_eq:25 \
	  $(foreach check,flat-timing skew scan-shift-tile scan-shift-top x-check,--check $(check))
	cp $(ECO_CHECKS)/mask-list/mask_list.csv build/handoff-eco2/mask_list.csv

handoff-eco-commit:
	$(HANDOFF_ECO) commit --into handoff/eco2

handoff-eco-compare:
	$(HANDOFF_ECO) compare --manifest handoff/manifest.csv

# Pictures of both routed levels in build/pictures, drawn from the DEF, guides and reports that the
# layout runs left in build/; no stage of the layout is run again
PICTURES := build/pictures
PICTURE_LEF_DIR := $(FLOW_HOME)/platforms/asap7/lef
PICTURE_CELL_LEFS := $(addprefix $(PICTURE_LEF_DIR)/,asap7_tech_1x_201209.lef asap7sc7p5t_28_L_1x_220121a.lef \
                     asap7sc7p5t_28_R_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef)
PICTURE_RAM_LEFS := $(addprefix $(PICTURE_LEF_DIR)/,fakeregfile_128x64.lef fakeregfile_64x64.lef)
PICTURE_TILE_LEF := build/eq_tile/views/eq_tile.lef
TOP_DEF := $(dir $(TOP_FINAL))6_final.def
TILE_DEF := $(dir $(TILE_FINAL))6_final.def
TOP_GUIDES := $(dir $(TOP_FINAL))route.guide
# Report of the last global route of the stage, the full route after the repairs. The capacity
# model follows the top's routing settings: the share of each layer held back, and M7 closed over
# the tiles.
TOP_CONGESTION := $(TOP_REPORTS)/congestion_final.rpt
TOP_CAPACITY := --layers M2-M7 --closed eq_tile:M7 \
  $(shell sed -n 's/^set_global_routing_layer_adjustment \(M[0-9]\) \([0-9.]*\)$$/--adjustment \1:\2/p' flow/belitung_eq/routing.tcl)
DRAW_LAYOUT := QT_QPA_PLATFORM=offscreen PICTURE_DIR=$(PICTURES) openroad -threads 4 -exit flow/pictures/open_layout.tcl

pictures: $(PICTURE_CELL_LEFS) $(PICTURE_RAM_LEFS) $(PICTURE_TILE_LEF) $(TOP_DEF) $(TILE_DEF) $(TOP_GUIDES) $(TOP_CONGESTION)
	mkdir -p $(PICTURES)
	rm -f $(PICTURES)/*.png
	PICTURE_LEFS="$(PICTURE_CELL_LEFS) $(PICTURE_TILE_LEF) $(PICTURE_RAM_LEFS)" PICTURE_DEF=$(TOP_DEF) \
	  PICTURE_SCRIPT=flow/pictures/top.tcl $(DRAW_LAYOUT) > $(PICTURES)/top.log 2>&1 \
	  || { tail -20 $(PICTURES)/top.log; exit 1; }
	PICTURE_LEFS="$(PICTURE_CELL_LEFS)" PICTURE_DEF=$(TILE_DEF) \
	  PICTURE_SCRIPT=flow/pictures/tile.tcl $(DRAW_LAYOUT) > $(PICTURES)/tile.log 2>&1 \
	  || { tail -20 $(PICTURES)/tile.log; exit 1; }
	python3 flow/pictures/congestion.py --def $(TOP_DEF) --guides $(TOP_GUIDES) --report $(TOP_CONGESTION) \
	  --tech-lef $(firstword $(PICTURE_CELL_LEFS)) --macro-lef $(PICTURE_TILE_LEF) \
	  $(foreach lef,$(PICTURE_RAM_LEFS),--macro-lef $(lef)) $(TOP_CAPACITY) \
	  --title "BELITUNG_EQ GLOBAL-ROUTE CONGESTION" --out $(PICTURES)/top_congestion.png
	python3 flow/pictures/mark.py --generator "make pictures (flow/pictures)" \
	  $(addprefix $(PICTURES)/,top.png top_small.png strip.png top_clock.png top_spares.png top_congestion.png tile_density.png tile_clock.png)

# The pictures of a run record, at 128 colours, and the README's small picture
run-pictures: pictures
	$(if $(RUN),,$(error make run-pictures needs the run, for example RUN=009))
	mkdir -p runs/$(RUN)
	$(foreach picture,top strip top_congestion top_clock top_spares tile_density tile_clock,\
	  convert $(PICTURES)/$(picture).png -colors 128 PNG8:runs/$(RUN)/$(picture).png;)
	convert $(PICTURES)/top_small.png -colors 64 PNG8:runs/top_layout.png
	python3 flow/pictures/mark.py --generator "make run-pictures RUN=$(RUN) (flow/pictures)" \
	  runs/top_layout.png $(foreach picture,top strip top_congestion top_clock top_spares tile_density tile_clock,runs/$(RUN)/$(picture).png)

.PHONY: pictures run-pictures

clean:
	rm -rf build/*
