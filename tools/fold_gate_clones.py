#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# fold_gate_clones.py    merge a layout's clock gate clones for the proof
# ----------------------------------------------------------------------------
"""Usage: fold_gate_clones.py NETLIST.v SYNTH.v OUT.v PAIRS

The 1.6 GHz grade clones each clock gate of its RTL at the avenue taps
(clock_gate_DOMAIN_LABEL) and removes the RTL gate. The proof pairs a gate
with the RTL's by its instance name and found no partner for copies, so the
clones of each gate are merged back into one gate under the RTL's name, and
every clone's clock net is joined to that gate's. The merge is made only
where every clone of a gate has the gate's master and a clock from the clk
port through buffers; anything else fails. PAIRS receives one line for each
clone whose enable or test enable is another net than the kept clone's,
with the two nets, which must then be proved equal in every state. The RTL names come from the synthesized
netlist, by the rule of flow/clock_trunk.tcl. Prints FOLD PASS or FAIL."""

import re
import sys
from collections import defaultdict

OUTPUTS = {"Y", "GCLK", "QN", "Q", "CON", "SN", "H", "L"}
STATEMENT = re.compile(r"^(\s*)(\w+)\s+(\\\S+|\S+)\s+\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\(\s*([^()]*?)\s*\)")


def fail(text):
    print(f"FOLD FAIL: {text}")
    sys.exit(1)


def instances(text):
    found = {}
    for match in STATEMENT.finditer(text):
        cell, name, body = match.group(2), match.group(3), match.group(4)
        if cell in ("module", "input", "output", "wire", "assign"):
            continue
        found[name.lstrip("\\")] = (cell, dict(PIN.findall(body)), match)
    return found


def domain_name(name):
    match = re.search(r"([A-Za-z0-9_]+)_clock_gate", name)
    if not match:
        fail(f"clock gate {name} has no domain in its name")
    unit = re.sub(r"^u_", "", match.group(1))
    index = re.search(r"\[([0-9]+)\]", name)
    return f"{unit}_{index.group(1)}" if index else unit


def main():
    if len(sys.argv) != 5:
        sys.exit(__doc__)
    netlist_path, synth_path, out_path, pairs_path = sys.argv[1:]
    try:
        text = open(netlist_path).read()
        synth = open(synth_path).read()
    except OSError as error:
        fail(str(error))

    # RTL gates by domain
    rtl_gates = {}
    for name, (cell, pins, _) in instances(synth).items():
        if cell.startswith("ICG"):
            domain = domain_name(name)
            if domain in rtl_gates:
                fail(f"two RTL gates take the domain name {domain}")
            rtl_gates[domain] = (name, cell)
    if not rtl_gates:
        fail(f"no clock gate in {synth_path}")

    cells = instances(text)
    driver = {}
    for name, (cell, pins, _) in cells.items():
        for pin, net in pins.items():
            if pin in OUTPUTS:
                driver[net] = (name, cell, pins)

    # Source of a net through buffers and inverters: a cell's output, a port
    # or a constant, with the inverters counted
    def source(net):
        inverted = 0
        for _ in range(200):
            mark = " inverted" if inverted else ""
            if re.fullmatch(r"1'b[01]", net):
                return net + mark
            found = driver.get(net)
            if found is None:
                return f"port {net}{mark}"
            name, cell, pins = found
            if re.match(r"(BUF|HB|INV)", cell) and "A" in pins:
                inverted ^= cell.startswith("INV")
                net = pins["A"]
                continue
            return f"{name}/{[pin for pin, value in pins.items() if value == net][0]}{mark}"
        fail(f"buffer loop above {net}")

    # Clones by domain
    clones = defaultdict(list)
    for name, (cell, pins, _) in cells.items():
        if not cell.startswith("ICG"):
            continue
        match = re.fullmatch(r"clock_gate_(.+)_av[0-9]+[ns]?", name)
        if not match:
            fail(f"clock gate {name} is no clone clock_gate_DOMAIN_avN")
        clones[match.group(1)].append(name)
    missing = sorted(set(rtl_gates) - set(clones))
    extra = sorted(set(clones) - set(rtl_gates))
    if missing or extra:
        fail(f"RTL gates without clones {missing}, clones without an RTL gate {extra}")

    renames = {}
    joins = {}
    removed = set()
    pairs = []
    for domain, names in sorted(clones.items()):
        rtl_name, rtl_cell = rtl_gates[domain]
        names.sort()
        sources = set()
        for name in names:
            cell, pins, _ = cells[name]
            if cell != rtl_cell:
                fail(f"{name} is {cell}, its RTL gate {rtl_name} is {rtl_cell}")
            for pin in ("CLK", "ENA", "SE", "GCLK"):
                if pin not in pins:
                    fail(f"{name} has no {pin} connection")
            if source(pins["CLK"]) != "port clk":
                fail(f"{name}: clock from {source(pins['CLK'])}, not the clk port")
            sources.add((source(pins["ENA"]), source(pins["SE"])))
        kept = names[0]
        renames[kept] = rtl_name
        for name in names[1:]:
            joins[cells[name][1]["GCLK"]] = cells[kept][1]["GCLK"]
            removed.add(name)
            for pin in ("ENA", "SE"):
                if cells[name][1][pin] != cells[kept][1][pin]:
                    pairs.append(f"{name} {pin} {cells[kept][1][pin]} {cells[name][1][pin]}")
        print(f"fold  {rtl_name:48s} {len(names):3d} clones, {len(sources)} enable sources by structure")

    # Rewrite
    pieces = []
    last = 0
    for name, (cell, pins, match) in sorted(cells.items(), key=lambda item: item[1][2].start()):
        if name not in removed and name not in renames:
            continue
        pieces.append(text[last:match.start()])
        if name in renames:
            body = match.group(0).replace(match.group(3), f"\\{renames[name]} ", 1)
            pieces.append(body)
        last = match.end()
    pieces.append(text[last:])
    folded = "".join(pieces)
    join = re.compile(r"\(\s*(" + "|".join(re.escape(net) for net in joins) + r")\s*\)") if joins else None
    if join:
        folded = join.sub(lambda match: f"({joins[match.group(1)]})", folded)
    open(out_path, "w").write(folded)
    open(pairs_path, "w").write("".join(line + "\n" for line in pairs))
    print(f"FOLD PASS ({len(renames)} gates from {len(renames) + len(removed)} clones, {len(pairs)} enables to prove)")


if __name__ == "__main__":
    main()
