#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# clone_fault.sh    the grade's proof on a clock gate clone with a bad enable
# ----------------------------------------------------------------------------
#
# Usage: tests/equivalence/clone_fault.sh NETLIST.v [CLONE[,CLONE...]]   (from the repository root)
# Writes a copy of the grade's layout netlist with the enable of one clone
# (clock_gate_peak_av4 by default), or of each clone listed, tied high, and
# runs tools/equivalence on it with the caller's FILE_LIST, SYNTH_DEFINES,
# CLOCK_GATES and other settings of the job. The check passes only if that
# proof fails.

set -u

netlist=${1:?usage: tests/equivalence/clone_fault.sh NETLIST.v [CLONE[,CLONE...]]}
clone=${2:-clock_gate_peak_av4}
work=build/gate_clones

[ -f "$netlist" ] || { echo "GATE CLONE CHECK FAIL: no netlist '$netlist'"; exit 1; }
rm -rf "$work"
mkdir -p "$work/results"
cp "$(dirname "$netlist")/1_2_yosys.v" "$work/results/1_2_yosys.v" \
  || { echo "GATE CLONE CHECK FAIL: no synthesized netlist beside $netlist"; exit 1; }

# The clone's enable pin, which the layout writes on the instance's line
python3 - "$netlist" "$work/results/6_final.v" "$clone" <<'PYTHON' || { echo "GATE CLONE CHECK FAIL: no clone $clone"; exit 1; }
import re
import sys

source, target, clones = sys.argv[1:]
text = open(source).read()
for clone in clones.split(","):
    pattern = re.compile(r"(ICG\w+\s+" + re.escape(clone) + r"\s+\([^;]*?\.ENA\()\s*[^()]*?\s*(\))", re.S)
    text, count = pattern.subn(r"\g<1>1'b1\g<2>", text)
    if count != 1:
        sys.exit(1)
open(target, "w").write(text)
PYTHON

start=$(date +%s)
CHECK_DIR=build/checks/gate_clones tools/equivalence "$work/results/6_final.v" > "$work/enable_high.log" 2>&1
status=$?
seconds=$(( $(date +%s) - start ))
grep -E '^(FOLD|clone enables|Verdict|EQUIVALENCE)' "$work/enable_high.log" | sed 's/^/  enable_high: /'
if [ $status -ne 0 ] && grep -q '^EQUIVALENCE FAIL' "$work/enable_high.log"; then
  echo "GATE CLONE CHECK PASS: the proof fails with the enable of $clone tied high (${seconds} s)"
else
  echo "GATE CLONE CHECK FAIL: the proof passes with the enable of $clone tied high"
  exit 1
fi
