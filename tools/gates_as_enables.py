#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# gates_as_enables.py    clock gates that the reference lacks, as enables
# ----------------------------------------------------------------------------
"""Usage: gates_as_enables.py NETLIST.v REFERENCE.v OUT.v

The 1.6 GHz grade gates register banks that revision 1's RTL loads through
an enable and a feedback mux. The proof pairs a clock gate with the
reference's by its instance name, and a gate without a partner leaves its
registers without theirs. Each library clock gate of NETLIST.v whose name
the reference does not hold is therefore written as the enable that it
stands for: every flip-flop that it clocks, through clock buffers alone,
takes the gate's own clock, and its D pin a mux that keeps the flip-flop's
value unless the gate's ENA or SE is high:

    D' = (ENA | SE) ? D : Q,   Q = ~QN

built from the word-level gate cells $_OR_, $_NOT_ and $_MUX_. The gate and
the clock buffers below it are removed. Nothing else changes. This is the
reading of a gate that the proof's clock_gates: as_enables takes, written
out, so a pass claims no more than it does (tools/README.rst, section 4.3).

Anything else below such a gate fails: a load that is not a clock buffer's
input or a flip-flop's clock pin, a flip-flop without D or QN, or a gate
with no flip-flop. Prints ENABLES PASS or FAIL."""

import re
import sys

STATEMENT = re.compile(r"^(\s*)(\w+)\s+(\\\S+|\S+)\s+\((.*?)\);\n", re.S | re.M)
PIN = re.compile(r"\.(\w+)\(\s*([^()]*?)\s*\)")
BUFFER = re.compile(r"^BUFx\w+_ASAP7_75t_\w+$")
FLOP = re.compile(r"^S?DFFH\w*_ASAP7_75t_\w+$|^SDFH\w+_ASAP7_75t_\w+$")


def fail(text):
    print(f"ENABLES FAIL: {text}")
    sys.exit(1)


def escaped(name):
    return name if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name) else f"\\{name} "


def main():
    if len(sys.argv) != 4:
        sys.exit(__doc__)
    netlist_path, reference_path, out_path = sys.argv[1:]
    try:
        text = open(netlist_path).read()
        reference = open(reference_path).read()
    except OSError as error:
        fail(str(error))

    reference_gates = {name.lstrip("\\") for name in re.findall(r"^\s*ICG\w+\s+(\\\S+|\S+)\s", reference, re.M)}

    cells = {}
    loads = {}
    for match in STATEMENT.finditer(text):
        cell, name, body = match.group(2), match.group(3).lstrip("\\"), match.group(4)
        if cell in ("module", "input", "output", "wire", "assign", "inout"):
            continue
        pins = dict(PIN.findall(body))
        cells[name] = (cell, pins, match)
        for pin, net in pins.items():
            loads.setdefault(net, []).append((name, cell, pin))

    gates = [name for name, (cell, _, _) in cells.items() if cell.startswith("ICG") and name not in reference_gates]
    if not gates:
        fail(f"every clock gate of {netlist_path} has a partner in the reference: nothing to write")

    removed = set()
    rewired = {}        # flip-flop name -> (clock net, D net)
    added = []
    wires = []
    flops_total = 0
    for index, gate in enumerate(sorted(gates)):
        cell, pins, _ = cells[gate]
        for pin in ("ENA", "SE", "CLK", "GCLK"):
            if pin not in pins:
                fail(f"gate {gate} has no {pin}")
        enable = f"gate_enable_{index}"
        wires.append(enable)
        added.append(f"  \\$_OR_  {escaped(f'gate_enable_or_{index}')}(.A({pins['ENA']}), .B({pins['SE']}), .Y({enable}));")
        removed.add(gate)
        stack = [pins["GCLK"]]
        seen_nets = set()
        flops = 0
        while stack:
            net = stack.pop()
            if net in seen_nets:
                fail(f"the clock below {gate} loops at {net}")
            seen_nets.add(net)
            for load, load_cell, load_pin in loads.get(net, []):
                if load == gate or (load in removed and load_pin == "Y"):
                    continue
                if BUFFER.match(load_cell) and load_pin == "A":
                    removed.add(load)
                    stack.append(cells[load][1]["Y"])
                elif FLOP.match(load_cell) and load_pin == "CLK":
                    flop_pins = cells[load][1]
                    if "D" not in flop_pins or "QN" not in flop_pins:
                        fail(f"flip-flop {load} below {gate} has no D or QN")
                    if load in rewired:
                        fail(f"flip-flop {load} lies below two gates")
                    value = f"gate_hold_q_{index}_{flops}"
                    data = f"gate_hold_d_{index}_{flops}"
                    wires += [value, data]
                    added.append(f"  \\$_NOT_  {escaped(f'gate_hold_not_{index}_{flops}')}(.A({flop_pins['QN']}), .Y({value}));")
                    added.append(f"  \\$_MUX_  {escaped(f'gate_hold_mux_{index}_{flops}')}(.A({value}), .B({flop_pins['D']}), "
                                 f".S({enable}), .Y({data}));")
                    rewired[load] = (pins["CLK"], data)
                    flops += 1
                else:
                    fail(f"{load} ({load_cell}, pin {load_pin}) below {gate} is neither a clock buffer nor a flip-flop's clock")
        if flops == 0:
            fail(f"gate {gate} clocks no flip-flop")
        flops_total += flops

    # Rewrite: removed cells go, rewired flip-flops take the gate's clock and
    # the mux's output, and the new cells and wires close the module
    pieces = []
    last = 0
    for name, (cell, pins, match) in sorted(cells.items(), key=lambda item: item[1][2].start()):
        if name in removed:
            pieces.append(text[last:match.start()])
            last = match.end()
        elif name in rewired:
            clock, data = rewired[name]
            body = match.group(4)
            body = re.sub(r"\.CLK\(\s*[^()]*?\s*\)", f".CLK({clock})", body)
            body = re.sub(r"\.D\(\s*[^()]*?\s*\)", f".D({data})", body)
            pieces.append(text[last:match.start(4)] + body)
            last = match.end(4)
    pieces.append(text[last:])
    result = "".join(pieces)
    # The new wires go ahead of the first cell, since a net used before its
    # declaration is taken as declared twice, and the new cells at the end
    first = min(match.start() for _, _, match in cells.values())
    declarations = "".join(f"  wire {wire};\n" for wire in wires)
    end = result.rfind("endmodule")
    if end < 0 or end < first:
        fail(f"no endmodule after the cells in {netlist_path}")
    head = result[:first]
    if text[:first] != head:
        fail("the text ahead of the first cell changed")
    result = head + declarations + result[first:end] + "\n".join(added) + "\n" + result[end:]
    with open(out_path, "w") as handle:
        handle.write(result)
    buffers = len(removed) - len(gates)
    print(f"ENABLES PASS ({len(gates)} gates without a partner written as enables of {flops_total} flip-flops, "
          f"{buffers} clock buffers below them removed)")


if __name__ == "__main__":
    main()
