#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# run_bench.sh    build the testbench and run every run
# ----------------------------------------------------------------------------
#
# Usage: tests/run_bench.sh [RUN ...]    (from any folder; RUN as in RUNS below)
# THREADS sets the parallel runs and build jobs (default 3). LANES=8 or 16
# builds the design at that width from a copy of the bench and runs it
# against cases generated for that width in the build folder.

set -u

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

folder=build/bench
threads=${THREADS:-3}
period_ns=0.6667
lanes=${LANES:-24}
bench_files="tb/*.sv"
extra_args=""

# Runs, as the sign-off takes them
RUNS=(
  "+test=workload"
  "+test=stalls +seed=1"
  "+test=stalls +seed=2"
  "+test=config"
  "+test=resets +seed=1"
  "+test=resets +seed=2"
  "+test=limits"
  "+test=splice"
  "+test=bist"
  "+test=bist_fault +ram_fault=sample_bank[8],sample_bank[17],g_good_bank[3],good_bank[8] +ram_fault_cycles=6000,12000,18000,24000 +ram_bridge=good_bank[8] +ram_bridge_word=85 +ram_bridge_cycles=30000"
  "+test=modes +seed=1"
  "+test=datapath +ram_fault=u_macro +ram_fault_cycles=6000"
)

# ----------------------------------------------------------------------------
# Build
# ----------------------------------------------------------------------------

mkdir -p "$folder"
sources=$(grep -v '^\s*$' rtl/files.f)

# Another width, for local runs only: the sign-off bench sets no parameter
if [ "$lanes" != 24 ]; then
  folder=build/bench/lanes$lanes
  mkdir -p "$folder/tb"
  python3 tests/gen_cases.py --lanes "$lanes" --out "$folder/cases" > "$folder/cases.log" || exit 1
  sed "s/^  mainmast_wsr dut (/  mainmast_wsr #(.LANES($lanes)) dut (/" tb/mainmast_wsr_tb.sv > "$folder/tb/mainmast_wsr_tb.sv"
  bench_files="$folder/tb/*.sv"
  extra_args="+cases=$folder/cases"
fi
verilator --binary --timing --timescale 1ns/1ps \
  -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-TIMESCALEMOD -Wno-ZERODLY \
  --x-initial unique --x-assign unique -O1 -j "$threads" \
  --Mdir "$folder/obj" --top-module mainmast_wsr_tb -o bench \
  $sources sim/*.v $bench_files > "$folder/build.log" 2>&1
if [ $? -ne 0 ]; then
  grep -m 5 '%Error' "$folder/build.log"
  echo "build failed, see $folder/build.log"
  exit 1
fi

# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------

selected=()
if [ $# -gt 0 ]; then
  for name in "$@"; do
    for run in "${RUNS[@]}"; do
      case "$run" in
        "+test=$name"|"+test=$name "*) selected+=("$run") ;;
      esac
    done
  done
else
  selected=("${RUNS[@]}")
fi

run_one() {
  local run=$1
  local name
  name=$(echo "$run" | sed 's/^+//; s/ +/,/g')
  local log="$folder/run.$name.log"
  local start end
  start=$(date +%s.%N)
  # shellcheck disable=SC2086
  "$folder/obj/bench" +verilator+seed+1 $run $extra_args ${BENCH_ARGS:-} +period_ns=$period_ns > "$log" 2>&1
  end=$(date +%s.%N)
  local verdict
  verdict=$(grep -E '^BENCH (PASS|FAIL)' "$log" | tail -1)
  printf '%-75s %-11s %6.1f s\n' "$name" "${verdict:-NO VERDICT}" "$(echo "$end - $start" | bc)"
}
export -f run_one
export folder period_ns extra_args BENCH_ARGS

printf '%s\n' "${selected[@]}" | xargs -P "$threads" -I{} bash -c 'run_one "$@"' _ {}
failed=$(grep -L '^BENCH PASS' "$folder"/run.*.log 2>/dev/null | wc -l)
grep -h '^FIGURE' "$folder"/run.test=workload.log 2>/dev/null
exit $(( failed > 0 ))
