# belitung-eq: model, bench, layout of both levels and sign-off
#   make ci         what continuous integration runs
#   make signoff    every level from RTL to sign-off (outside CI)
# build/ is a link to a folder outside the checkout. Stages are redone when the content of
# their inputs changes (tools/flow.mk keeps a digest of each stage's inputs).

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c

NUM_CORES ?= 6
SIGNOFF_CORES ?= 8
FLOW := $(MAKE) --no-print-directory -f tools/flow.mk NUM_CORES=$(NUM_CORES)

.PHONY: ci model flow-tests bench design-checks tile-place tile-equivalence tile-early tile-check \
        tile-views top-synth top-place top-route top-views top-early top-check vt-share bump-sources signoff clean \
        handoff-views handoff handoff-commit handoff-compare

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

# Every level from RTL to GDS, the sign-off of each (tile first, since the top's levels check
# reads the tile's verdict), and the project's own checks. Every step runs, and the target fails
# at the end if any of them failed.
TILE_FINAL := build/eq_tile/results/asap7/eq_tile/base/6_final.v
TOP_FINAL := build/belitung_eq/results/asap7/belitung_eq/base/6_final.v

# Supply feed points of the top's sign-off, from the bump list that the power grid stage writes
TOP_REPORTS := build/belitung_eq/reports/asap7/belitung_eq/base

bump-sources: top-place
	python3 scripts/bump_sources.py $(TOP_REPORTS)/bumps.csv --die-height \
	  $$(awk '/^DIEAREA/ {print $$8 / 1000}' build/belitung_eq/placed.def) --out signoff/belitung_eq.bumps.toml

signoff: top-route top-views bump-sources handoff-views
	status=0; \
	signoff run signoff/eq_tile.toml -j $(SIGNOFF_CORES) || status=1; \
	signoff run signoff/belitung_eq.toml -j $(SIGNOFF_CORES) || status=1; \
	$(MAKE) --no-print-directory -f tools/checks.mk flat-timing skew scan-shift x-check || status=1; \
	python3 scripts/vt_share.py --limit 32 $(TILE_FINAL) $(TOP_FINAL) || status=1; \
	$(FLOW) LEVEL=eq_tile check-floorplan || status=1; \
	$(TOP_FLOW) check-top-floorplan || status=1; \
	$(TOP_FLOW) check-top-routed || status=1; \
	exit $$status

# Hand-off package for chip integration, from the signed-off build of both levels; the layout and
# sign-off are never run again here. The views are copied with a neutral first line, so that the
# copies kept in handoff/ can be compared with each new build (the [[rebuilt]] entries of sign-off).
#   make handoff RUN=009      the whole package in build/handoff, with its manifest
#   make handoff-commit       what handoff/ keeps of it
#   make handoff-compare      build/handoff against handoff/manifest.csv
HANDOFF_LEVELS := eq_tile belitung_eq
HANDOFF := python3 scripts/handoff.py --build build --out build/handoff
FLOW_HOME ?= /opt/orfs/flow
HANDOFF_LEF_DIR := $(FLOW_HOME)/platforms/asap7/lef
HANDOFF_LEFS := $(HANDOFF_LEF_DIR)/asap7_tech_1x_201209.lef $(sort $(wildcard $(HANDOFF_LEF_DIR)/asap7sc7p5t_28_*_1x_*.lef)) \
                $(HANDOFF_LEF_DIR)/fakeregfile_128x64.lef $(HANDOFF_LEF_DIR)/fakeregfile_64x64.lef
OPENROAD_EXE ?= openroad

ifneq ($(filter handoff,$(MAKECMDGOALS)),)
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
	  $(foreach check,flat-timing skew scan-shift-tile scan-shift-top x-check,--check $(check))

handoff-commit:
	$(HANDOFF) commit --into handoff

handoff-compare:
	$(HANDOFF) compare --manifest handoff/manifest.csv

clean:
	rm -rf build/*
