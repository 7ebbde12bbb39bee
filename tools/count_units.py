#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# count_units.py    cell count and area by unit of a hierarchical netlist
# ----------------------------------------------------------------------------
"""Usage: count_units.py NETLIST CELL_USAGE

NETLIST keeps the design's modules; CELL_USAGE is the flat cell report of
the same run, which gives each library cell's area. Units are the top's
instances, with the arrays of banks and BIST controllers taken together."""

import re
import sys
from collections import defaultdict

SCAN_AREA_STEP = 0.3645 - 0.2916     # SDFHx1 over DFFHQNx1, um2
MACRO_AREA     = 16.72 * 42.00      # fakeram_256x64 outline, um2

netlist_path, usage_path = sys.argv[1], sys.argv[2]

# Library cell areas, and the report's own cell count
cell_area = {}
reported = None
for line in open(usage_path):
    fields = line.split()
    if len(fields) == 3 and fields[2].endswith(("_L", "_SL", "_R")) or \
       len(fields) == 3 and fields[2].startswith("fakeram"):
        count, area, name = int(fields[0]), float(fields[1]), fields[2]
        cell_area[name] = area / count
    elif len(fields) == 3 and fields[2] == "cells" and reported is None:
        reported = int(fields[0])

# Modules and their instances
modules = {}
current = None
text = open(netlist_path).read()
for match in re.finditer(r"^module\s+(\S+?)\s*\(|^[ \t]*(\S+)[ \t]+(\\\S+|\S+)[ \t]*\(|^endmodule", text, re.M):
    if match.group(1):
        current = match.group(1)
        modules[current] = []
    elif match.group(2) and current and match.group(2) not in ("input", "output", "wire", "inout", "assign"):
        modules[current].append((match.group(2), match.group(3)))


def macro_count(module):
    return sum(macro_count(master) if master in modules else int(master.startswith("fakeram"))
               for master, _ in modules[module])


unknown = set()


def totals(module):
    cells = area = flops = 0
    for master, _ in modules[module]:
        if master in modules:
            c, a, f = totals(master)
        elif master in cell_area and not master.startswith("fakeram"):
            c, a, f = 1, cell_area[master], int(master.startswith("DFF"))
        else:
            if master not in cell_area:
                unknown.add(master)
            continue
        cells += c
        area += a
        flops += f
    return cells, area, flops


def unit_of(instance):
    name = instance.lstrip("\\")
    for pattern, unit in ((r"g_sample_bank", "collars, sample"), (r"g_retry_bank", "collars, retry"),
                          (r"g_good_bank", "collars, last good read"), (r"g_bist", "BIST controllers"),
                          (r"u_\w+_clock_gate", "clock gates")):
        if re.match(pattern, name):
            return unit
    return name.split(".")[0].split("[")[0]


units = defaultdict(lambda: [0, 0.0, 0])
top = "mainmast_wsr"
for master, instance in modules[top]:
    if master in modules:
        c, a, f = totals(master)
        unit = unit_of(instance)
    elif master in cell_area:
        c, a, f = 1, cell_area[master], int(master.startswith("DFF"))
        unit = "top level"
    else:
        unknown.add(master)
        continue
    units[unit][0] += c
    units[unit][1] += a
    units[unit][2] += f

print(f"{'Unit':<26}{'Cells':>8}{'Flops':>8}{'Area um2':>11}{'With scan':>11}")
grand = [0, 0.0, 0]
for unit, (c, a, f) in sorted(units.items(), key=lambda item: -item[1][0]):
    print(f"{unit:<26}{c:>8}{f:>8}{a:>11.1f}{a + f * SCAN_AREA_STEP:>11.1f}")
    grand = [grand[0] + c, grand[1] + a, grand[2] + f]
print(f"{'Total, standard cells':<26}{grand[0]:>8}{grand[2]:>8}{grand[1]:>11.1f}{grand[1] + grand[2] * SCAN_AREA_STEP:>11.1f}")
macros = macro_count(top)
print(f"{'Macros':<26}{macros:>8}{0:>8}{macros * MACRO_AREA:>11.1f}")

# A cell that the report does not list would drop out of the counts
if unknown:
    sys.exit(f"FAIL  cells of the netlist that {usage_path} does not list: {', '.join(sorted(unknown))}")
if reported != grand[0] + macros:
    sys.exit(f"FAIL  {grand[0] + macros} cells counted, {reported} in {usage_path}")
