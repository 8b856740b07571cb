# Simulator runs of the top-level testbench, one run per call, from tests/bench/run.sh:
#   make -f tools/bench.mk sim-run FILELIST=build/bench/files.f PLUSARGS=+test=workload LOG=run.log

SIM ?= poppy sim
BENCH_TOP ?= belitung_tb
CACHE ?= build/bench/sim/cache
PERIOD_NS ?= 1

sim-run:
	mkdir -p $(CACHE)
	$(SIM) -f $(FILELIST) --top $(BENCH_TOP) --timescale 1ns/1ps --threads 1 --build-threads 4 \
	  --cache $(CACHE) --seed 1 $(PLUSARGS) +period_ns=$(PERIOD_NS) > $(LOG) 2>&1

.PHONY: sim-run
