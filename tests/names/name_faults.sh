#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# name_faults.sh    scripts that follow cells by name, on broken grade copies
# ----------------------------------------------------------------------------
#
# Usage: tests/names/name_faults.sh ODB_FILE [SPEF_FILE]    (from the repository root)
# ODB_FILE is a routed database of the grade (6_final.odb), SPEF_FILE its
# extracted wires (6_final.spef beside it by default). LAYOUT_EXE names the
# layout tool, PYTHON_EXE a Python with the klayout module, and FLOW_HOME the
# flow. WORK (build/checks/names) gets the copies and logs, THREADS (2) is
# the layout tool's thread count. The database itself is only read.
#
# Each fault is written into a copy of the database, with its DEF and
# netlist. Every script must pass on the unbroken copy and fail, with a FAIL
# line, on each copy whose fault it follows; where a fault is none of its
# business it must still pass, or is not judged (-).

set -u

odb=${1:?usage: tests/names/name_faults.sh ODB_FILE [SPEF_FILE]}
spef=${2:-$(dirname "$odb")/6_final.spef}
work=${WORK:-build/checks/names}
threads=${THREADS:-2}
sdc_suffix=${SDC_SUFFIX:-_1g6}
: "${LAYOUT_EXE:?LAYOUT_EXE names the layout tool}"
: "${PYTHON_EXE:?PYTHON_EXE names a Python with the klayout module}"
: "${FLOW_HOME:?FLOW_HOME names the flow}"
export FLOW_HOME

for file in "$odb" "$spef"; do
  if [ ! -r "$file" ]; then
    echo "no file $file"
    echo "NAME FAULTS FAIL"
    exit 1
  fi
done
rm -rf "$work"
mkdir -p "$work"

FAULTS=(none hold_renamed clone_renamed tap_removed clone_removed)

# Outcome each script must give on each copy, in the order of FAULTS:
# P pass, F fail with a FAIL line, - not judged
SCRIPTS=(clock_taps path_families hold_classes hold_pairs power_groups clock_split
         clock_trunks check_collar floorplan_picture tap_balance_route)
declare -A EXPECT=(
  [clock_taps]="P P F F F"
  [path_families]="P P P F P"
  [hold_classes]="P F F F F"
  [hold_pairs]="P F F F F"
  [power_groups]="P F F F F"
  [clock_split]="P P F F F"
  [clock_trunks]="P P F F F"
  [check_collar]="P P F - -"
  [floorplan_picture]="P P F F F"
  [tap_balance_route]="P P P F P"
)

layout() {
  "$LAYOUT_EXE" -exit -no_init -threads "$threads" "$@"
}

# ----------------------------------------------------------------------------
# Copies
# ----------------------------------------------------------------------------

for fault in "${FAULTS[@]}"; do
  copy=$work/$fault
  mkdir -p "$copy"
  if ! ODB_FILE=$odb FAULT=$fault COPY_ODB_FILE=$copy/6_final.odb COPY_DEF_FILE=$copy/6_final.def \
       COPY_VERILOG_FILE=$copy/6_final.v layout tests/names/make_fault.tcl > "$copy/make.log" 2>&1; then
    tail -5 "$copy/make.log"
    echo "$fault: the copy was not made"
    echo "NAME FAULTS FAIL"
    exit 1
  fi
  grep -v '^\[INFO\|^read /\|^wrote /\|generated-by' "$copy/make.log" | sed "s/^/$fault: /"
done

# ----------------------------------------------------------------------------
# Scripts
# ----------------------------------------------------------------------------

# One script on one copy, its output in the copy's folder
run_script() {
  local script=$1 copy=$2
  case $script in
    hold_classes)
      ODB_FILE=$copy/6_final.odb layout scripts/hold_classes.tcl ;;
    hold_pairs)
      ODB_FILE=$copy/6_final.odb SPEF_FILE=$spef CORNER=fast SDC_SUFFIX=$sdc_suffix \
        PAIRS_FILE=$copy/pairs.tsv layout scripts/hold_pairs.tcl ;;
    power_groups)
      scripts/power_groups "$copy/neutral/instances.tsv" "$copy/neutral/activity.tcl" "$copy/6_final.v" ;;
    clock_split)
      ODB_FILE=$copy/6_final.odb CORNER=slow SDC_SUFFIX=$sdc_suffix layout scripts/clock_split.tcl ;;
    clock_taps)
      ODB_FILE=$copy/6_final.odb TAPS_FILE=$copy/taps.csv layout scripts/clock_taps.tcl ;;
    path_families)
      scripts/path_families "$copy/neutral/timing" "$copy/taps.csv" "$copy/endpoints.csv" ;;
    clock_trunks)
      # The trunks' lengths are judged by check-grade-trunks, so the limit
      # here is loose and only the names are under test
      ODB_FILE=$copy/6_final.odb TRUNK_LIMIT=10 layout scripts/clock_trunks.tcl ;;
    check_collar)
      NETLIST=$copy/6_final.v ODB_FILE=$copy/6_final.odb REPORT_DIR=$copy/collar SDC_SUFFIX=$sdc_suffix \
        layout scripts/check_collar ;;
    floorplan_picture)
      "$PYTHON_EXE" scripts/floorplan_picture.py "$copy/6_final.def" "$copy/floorplan.png" ;;
    tap_balance_route)
      ODB_FILE=$copy/6_final.odb layout tests/names/route_hook.tcl ;;
  esac
}

declare -A OUTCOME
declare -A REASON
for fault in "${FAULTS[@]}"; do
  copy=$work/$fault
  for script in "${SCRIPTS[@]}"; do
    # The clock taps come first: the endpoint and activity tables are made
    # from them and the netlist
    if [ "$script" = path_families ]; then
      python3 tests/names/neutral_inputs.py "$copy/6_final.v" "$copy/taps.csv" "$copy/neutral" \
        > "$copy/neutral.log" 2>&1 || { cat "$copy/neutral.log"; echo "NAME FAULTS FAIL"; exit 1; }
    fi
    run_script "$script" "$copy" > "$copy/$script.log" 2>&1
    status=$?
    if [ $status -eq 0 ]; then
      OUTCOME[$script,$fault]=pass
    elif grep -q 'FAIL\|ERROR FLW' "$copy/$script.log"; then
      OUTCOME[$script,$fault]=FAIL
      REASON[$script,$fault]=$(grep -m1 'FAIL\|ERROR FLW\|cannot run' "$copy/$script.log")
    else
      OUTCOME[$script,$fault]=error
      REASON[$script,$fault]=$(tail -1 "$copy/$script.log")
    fi
  done
done

# ----------------------------------------------------------------------------
# Table
# ----------------------------------------------------------------------------

# Each cell gives the outcome, with ! where it is not the one required
misses=0
printf "%-20s" "script"
for fault in "${FAULTS[@]}"; do
  printf " %-14s" "$fault"
done
echo
for script in "${SCRIPTS[@]}"; do
  read -r -a wanted <<< "${EXPECT[$script]}"
  printf "%-20s" "$script"
  index=0
  for fault in "${FAULTS[@]}"; do
    outcome=${OUTCOME[$script,$fault]}
    mark=""
    case ${wanted[$index]} in
      P) [ "$outcome" = pass ] || mark="!" ;;
      F) [ "$outcome" = FAIL ] || mark="!" ;;
      -) outcome="($outcome)" ;;
    esac
    if [ -n "$mark" ]; then
      misses=$((misses + 1))
    fi
    printf " %-14s" "$outcome$mark"
    index=$((index + 1))
  done
  echo
done
echo
echo "First FAIL line of each failing run:"
for script in "${SCRIPTS[@]}"; do
  for fault in "${FAULTS[@]}"; do
    if [ -n "${REASON[$script,$fault]:-}" ]; then
      echo "  $script, $fault: ${REASON[$script,$fault]}"
    fi
  done
done
echo

if [ $misses -ne 0 ]; then
  echo "NAME FAULTS FAIL ($misses outcomes not as required)"
  exit 1
fi
echo "NAME FAULTS PASS"
