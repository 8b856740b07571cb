#!/bin/sh
# Build the top-level testbench and run every run, in Verilator and in the simulator.
#   tests/bench/run.sh [verilator|sim|all] [RUN ...]
# RUN is a name such as line_rate; with none, every line of tests/bench/runs.txt runs.
# BENCH_STUB=FILE builds against FILE in place of the RTL below rtl/top and rtl/tile.
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
which=${1:-all}
[ $# -gt 0 ] && shift
build=build/bench
jobs=${BENCH_JOBS:-4}

# Sources
if [ -n "${BENCH_STUB:-}" ]; then
  design=$BENCH_STUB
  build=build/bench/stub
else
  design=$(ls rtl/lib/*.sv rtl/macros/*.sv rtl/tile/*.sv rtl/top/*.sv)
fi
sources="rtl/pkg/eq_pkg.sv tb/eq_ref_pkg.sv $design tb/belitung_tb.sv"
cells=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
mkdir -p "$build"
{ printf '%s\n' $sources; echo "-v $cells"; } > "$build/files.f"

# Runs
if [ $# -gt 0 ]; then
  runs=$(for name in "$@"; do echo "+test=$name"; done)
else
  runs=$(grep -v '^#' tests/bench/runs.txt)
fi

status=0

# The verdict is the last line before the simulator's own closing report
check_log() {
  last=$(grep -v -E '^- |^FIGURE |^[[:space:]]*$' "$1" | tail -n 1)
  if [ "$last" = "BENCH PASS" ] && ! grep -q -E 'BENCH FAIL|%Error|%Fatal' "$1"; then
    echo "PASS"
  else
    echo "FAIL"
  fi
}

run_verilator() {
  out=$build/verilator
  mkdir -p "$out"
  echo "verilator: building in $out"
  if ! verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-TIMESCALEMOD \
      -Wno-ZERODLY --timescale 1ns/1ps --x-initial unique --x-assign unique \
      --top-module belitung_tb -Mdir "$out/obj" -o belitung_tb --build-jobs "$jobs" \
      -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" -f "$build/files.f" > "$out/build.log" 2>&1; then
    tail -n 20 "$out/build.log"
    echo "verilator: build failed"
    status=1
    return
  fi
  echo "$runs" | while read -r plusargs; do
    name=$(echo "$plusargs" | sed 's/^+//; s/ +/,/g; s/=/-/g')
    start=$(date +%s.%N)
    "$out/obj/belitung_tb" +verilator+seed+1 $plusargs +period_ns=1 > "$out/$name.log" 2>&1
    finish=$(date +%s.%N)
    seconds=$(echo "$finish - $start" | bc)
    result=$(check_log "$out/$name.log")
    printf 'verilator %-22s %s %6.2f s\n' "$name" "$result" "$seconds"
    grep -h '^FIGURE' "$out/$name.log" || true
  done
}

run_sim() {
  out=$build/sim
  mkdir -p "$out"
  echo "$runs" | while read -r plusargs; do
    name=$(echo "$plusargs" | sed 's/^+//; s/ +/,/g; s/=/-/g')
    start=$(date +%s.%N)
    make -s -f tools/bench.mk sim-run FILELIST="$build/files.f" CACHE="$out/cache" \
      PLUSARGS="$plusargs" LOG="$out/$name.log" > /dev/null 2>&1
    finish=$(date +%s.%N)
    seconds=$(echo "$finish - $start" | bc)
    result=$(check_log "$out/$name.log")
    printf 'simulator %-22s %s %6.2f s\n' "$name" "$result" "$seconds"
  done
}

case "$which" in
  verilator) run_verilator ;;
  sim) run_sim ;;
  all) run_verilator; run_sim ;;
  *) echo "usage: $0 [verilator|sim|all] [RUN ...]"; exit 2 ;;
esac

# Any failing log fails the script
for log in $build/verilator/*.log $build/sim/*.log; do
  [ -f "$log" ] || continue
  case "$log" in */build.log) continue ;; esac
  [ "$(check_log "$log")" = "PASS" ] || status=1
done
exit $status
