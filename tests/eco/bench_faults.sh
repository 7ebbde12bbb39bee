#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# bench_faults.sh    DISAGREE faults that the revision's testbench must catch
# ----------------------------------------------------------------------------
#
# Usage: tests/eco/bench_faults.sh SOURCES    (from the repository root)
# SOURCES is the revision's patched copy (rtl, tb, model, sim, tests with
# its cases). Each fault patch is applied to a copy of it in
# build/bench_faults, and every run listed for the fault must fail on it
# with a DISAGREE error.

set -u

sources=${1:?usage: tests/eco/bench_faults.sh SOURCES}
faults_dir=$(cd "$(dirname "$0")" && pwd)
work=build/bench_faults
threads=${THREADS:-6}

# Runs that must catch each fault
declare -A RUNS_OF=(
  [force_zero]="splice config resets bist datapath"
  [response_leak]="splice config resets bist"
)

for folder in rtl tb model sim tests tests/cases; do
  if [ ! -d "$sources/$folder" ]; then
    echo "no $sources/$folder: not a patched copy"
    exit 1
  fi
done
rm -rf "$work"
mkdir -p "$work"

# ----------------------------------------------------------------------------
# Copy, patch and run
# ----------------------------------------------------------------------------

# A copy of the sources with one patch, run through the copy's own script
run_copy() {
  local name=$1 patch=$2
  shift 2
  local copy="$work/$name"
  mkdir -p "$copy"
  cp -r "$sources"/rtl "$sources"/tb "$sources"/model "$sources"/sim "$sources"/tests "$copy"/
  rm -rf "$copy"/tests/eco
  if [ -n "$patch" ] && ! patch -p1 -s -d "$copy" < "$patch"; then
    echo "$name: patch does not apply"
    return 2
  fi
  ( cd "$copy" && METAL_REVISION=1 THREADS=$threads tests/run_bench.sh "$@" ) > "$copy/bench.log" 2>&1
  if ! grep -q 'BENCH \(PASS\|FAIL\)' "$copy/bench.log"; then
    tail -5 "$copy/bench.log"
    echo "$name: no run gave a verdict"
    return 2
  fi
  return 0
}

# The runs must pass on the copy as it is, so that a failure below is the fault's
run_copy clean "" splice config resets bist datapath || exit 1
if grep -q 'FAIL\|NO VERDICT' "$work/clean/bench.log"; then
  cat "$work/clean/bench.log"
  echo "the copy fails without a fault, so no fault is judged"
  exit 1
fi

status=0
for name in force_zero response_leak; do
  read -r -a runs <<< "${RUNS_OF[$name]}"
  if ! run_copy "$name" "$faults_dir/$name.patch" "${runs[@]}"; then
    echo "BENCH FAULT $name MISSED (not run)"
    status=1
    continue
  fi

  # Every run log of the fault: a failure with a DISAGREE error, or a miss
  caught=0
  missed=0
  for log in "$work/$name"/build/bench/run.*.log; do
    run=$(basename "$log" .log | sed -E 's/^run\.([^,]*(,seed=[0-9]+)?).*/\1/')
    first=$(grep -m 1 '^ERROR.*DISAGREE' "$log")
    if grep -q '^BENCH FAIL' "$log" && [ -n "$first" ]; then
      caught=$((caught + 1))
      echo "  $name $run: $first"
    else
      missed=$((missed + 1))
      echo "  $name $run: not caught ($(grep -m 1 '^BENCH\|^ERROR' "$log" || echo 'no verdict'))"
    fi
  done
  if [ "$caught" -gt 0 ] && [ "$missed" -eq 0 ]; then
    echo "BENCH FAULT $name SEEN ($caught runs)"
  else
    echo "BENCH FAULT $name MISSED ($missed of $((caught + missed)) runs)"
    status=1
  fi
done
exit $status
