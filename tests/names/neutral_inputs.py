#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# neutral_inputs.py    power, activity and endpoint tables of one layout copy
# ----------------------------------------------------------------------------

"""Usage: neutral_inputs.py NETLIST TAPS_CSV FOLDER

Writes the inputs that scripts/power_groups and scripts/path_families take
from a sign-off run, made from a layout copy's own netlist and clock taps:
FOLDER/instances.tsv (every cell at zero power), FOLDER/activity.tcl (the
clock at 1.6 GHz on every clock pin, every register output still) and
FOLDER/timing/func/{SS,FF}/sta.tsv (one met path from each register to
itself). The figures mean nothing; only the names are under test."""

import csv
import os
import re
import sys

if len(sys.argv) != 4:
    sys.exit(__doc__)
netlist, taps_csv, folder = sys.argv[1:]
clock_toggles = 3.2e9

text = open(netlist).read()
cells = []
for cell, name, body in re.findall(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", text, re.M | re.S):
    if cell in ("module", "input", "output", "wire", "inout", "assign"):
        continue
    cells.append((name.lstrip("\\"), cell, set(re.findall(r"\.(\w+)\s*\(\s*[^)\s]", body))))
if not cells:
    sys.exit(f"neutral_inputs: no cells in {netlist}")

os.makedirs(folder, exist_ok=True)
with open(os.path.join(folder, "instances.tsv"), "w") as handle:
    handle.write("instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w\n")
    for name, cell, _ in cells:
        handle.write(f"{name}\t{cell}\t0.0\t0.0\t0.0\t0.0\n")

with open(os.path.join(folder, "activity.tcl"), "w") as handle:
    handle.write(f'set "::so::activity(clk)" {{{clock_toggles:g} 0.5}}\n')
    for name, cell, pins in cells:
        if "CLK" not in pins:
            continue
        handle.write(f'set "::so::activity({name}.CLK)" {{{clock_toggles:g} 0.5}}\n')
        if "GCLK" in pins:
            handle.write(f'set "::so::activity({name}.GCLK)" {{{clock_toggles:g} 0.5}}\n')
            continue
        for pin in ("Q", "QN", "D", "SI"):
            handle.write(f'set "::so::activity({name}.{pin})" {{0 0}}\n')

registers = []
with open(taps_csv) as handle:
    for row in csv.DictReader(handle):
        if row["kind"] == "register":
            registers.append(row["pin"].replace("\\", "").rsplit("/", 1)[0])
if not registers:
    sys.exit(f"neutral_inputs: no registers in {taps_csv}")
for corner, check, kind, slack in (("SS", "max", "setup", 0.1), ("FF", "min", "hold", 0.05)):
    path = os.path.join(folder, "timing", "func", corner)
    os.makedirs(path, exist_ok=True)
    with open(os.path.join(path, "sta.tsv"), "w") as handle:
        for register in registers:
            handle.write(f"slack\t{check}\t{kind}\t0\t{slack:.6f}\t{register}/D\t{register}/QN\n")
