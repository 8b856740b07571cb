#!/bin/sh
# Top-level testbench in Verilator and in the simulator: tests/bench/run.sh [verilator|sim|all] [RUN ...]
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
which=${1:-all}
[ $# -gt 0 ] && shift
build=build/bench
jobs=${BENCH_JOBS:-4}

# Wall-clock limits of one run; the simulator's includes its build
verilator_limit=${BENCH_TIMEOUT:-120}
sim_limit=${BENCH_SIM_TIMEOUT:-1200}

# Sources, or a stub in place of the RTL below rtl/top and rtl/tile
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

# Runs by name, or every line of runs.txt
if [ $# -gt 0 ]; then
  runs=$(for name in "$@"; do echo "+test=$name"; done)
else
  runs=$(grep -v -e '^#' -e '^[[:space:]]*$' tests/bench/runs.txt)
fi

status=0
failed=""

# A run passes only when the simulator exits 0 within its limit, no line reports an error,
# a failed assertion or a fatal stop, and the last line before the simulator's own closing
# lines is BENCH PASS.
verdict() {
  code=$1
  log=$2
  if [ "$code" -eq 124 ] || [ "$code" -eq 137 ]; then
    echo "FAIL (timeout)"
  elif [ "$code" -ne 0 ]; then
    echo "FAIL (exit $code)"
  elif grep -q -i -E '^(\[[0-9]+\] )?%?(error|fatal)|assertion failed|BENCH FAIL' "$log"; then
    echo "FAIL (error line)"
  elif [ "$(grep -v -E '^- |^FIGURE |^[[:space:]]*$' "$log" | tail -n 1)" != "BENCH PASS" ]; then
    echo "FAIL (no verdict)"
  else
    echo "PASS"
  fi
}

run_name() {
  echo "$1" | sed 's/^+//; s/ +/,/g; s/=/-/g'
}

note() {
  case "$2" in
    PASS) ;;
    *)
      status=1
      failed="$failed $1/$3"
      grep -i -E '^(\[[0-9]+\] )?%?(error|fatal)|assertion failed|BENCH' "$4" | head -n 5 | sed 's/^/    /'
      ;;
  esac
}

run_verilator() {
  out=$build/verilator
  mkdir -p "$out"
  rm -f "$out"/*.log
  echo "verilator: building in $out"
  if ! verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-TIMESCALEMOD \
      -Wno-ZERODLY --timescale 1ns/1ps --x-initial unique --x-assign unique \
      --top-module belitung_tb -Mdir "$out/obj" -o belitung_tb --build-jobs "$jobs" \
      -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" -f "$build/files.f" > "$out/build.log" 2>&1; then
    tail -n 20 "$out/build.log"
    echo "verilator: build failed"
    status=1
    failed="$failed verilator/build"
    return
  fi
  total=0
  while read -r plusargs; do
    name=$(run_name "$plusargs")
    log=$out/$name.log
    start=$(date +%s.%N)
    timeout -k 10 "$verilator_limit" "$out/obj/belitung_tb" +verilator+seed+1 $plusargs +period_ns=1 > "$log" 2>&1
    code=$?
    seconds=$(echo "$(date +%s.%N) - $start" | bc)
    total=$(echo "$total + $seconds" | bc)
    result=$(verdict $code "$log")
    printf 'verilator %-22s %6.2f s  %s\n' "$name" "$seconds" "$result"
    grep -h '^FIGURE' "$log"
    note verilator "$result" "$name" "$log"
  done <<EOF
$runs
EOF
  printf 'verilator %-22s %6.2f s\n' "total" "$total"
}

run_sim() {
  out=$build/sim
  mkdir -p "$out"
  rm -f "$out"/*.log
  while read -r plusargs; do
    name=$(run_name "$plusargs")
    log=$out/$name.log
    start=$(date +%s.%N)
    timeout -k 10 "$sim_limit" make -s -f tools/bench.mk sim-run FILELIST="$build/files.f" CACHE="$out/cache" \
      PLUSARGS="$plusargs" LOG="$log" > "$out/$name.make.log" 2>&1
    code=$?
    [ -f "$log" ] || cp "$out/$name.make.log" "$log"
    seconds=$(echo "$(date +%s.%N) - $start" | bc)
    result=$(verdict $code "$log")
    printf 'simulator %-22s %6.2f s  %s\n' "$name" "$seconds" "$result"
    note simulator "$result" "$name" "$log"
  done <<EOF
$runs
EOF
}

case "$which" in
  verilator) run_verilator ;;
  sim) run_sim ;;
  all) run_verilator; run_sim ;;
  *) echo "usage: $0 [verilator|sim|all] [RUN ...]"; exit 2 ;;
esac

if [ $status -ne 0 ]; then
  echo "bench: failed:$failed"
else
  echo "bench: every run passed"
fi
exit $status
