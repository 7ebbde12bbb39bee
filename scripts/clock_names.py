# ----------------------------------------------------------------------------
# clock_names.py    clock tree and repair buffer names checked
# ----------------------------------------------------------------------------

"""The names that flow/clock_trunk.tcl and repair give their cells, for the
scripts that read a netlist or a DEF. scripts/clock_names.tcl holds the same
rules for those that read a database."""

import re

# The flow takes synthesis's buffers out at placement, so every buffer of a
# placed layout comes from repair or from the flow's own scripts, under
# these names.
REPAIR_BUFFER_NAMES = [
    r"^hold\d+$",
    r"^rebuffer\d+$",
    r"^load_slew\d+$",
    r"^(input|output)\d+$",
    r"^port_buffer_",
    r"^spare_",
    r"^clock_[a-z0-9_]+_buffer$",
    r"^clkbuf_",
]
BUFFER_CELL = re.compile(r"^(BUF|HB)")


def repair_name_faults(cells):
    """Buffers, among (name, cell) pairs, that carry no known name"""
    return [f"buffer {name} ({cell}) carries no name of repair or of the flow"
            for name, cell in cells
            if BUFFER_CELL.match(cell) and not any(re.search(pattern, name) for pattern in REPAIR_BUFFER_NAMES)]


def rtl_gate_domain(name):
    """Domain of an RTL clock gate, g_bist[2].u_bist_clock_gate.u_cell giving bist_2"""
    name = name.replace("\\", "")
    if not re.match(r"^[\w.\[\]]+_clock_gate\.u_cell$", name):
        return None
    unit = re.sub(r"^u_", "", re.search(r"([A-Za-z0-9_]+)_clock_gate", name).group(1))
    index = re.search(r"\[(\d+)\]", name)
    return f"{unit}_{index.group(1)}" if index else unit


def path_kind(path, macro):
    """Faults of one clock path, its cells from the root buffer down, against
    the shared trunk with gate clones or the base's trunk per domain.
    Returns ("fault", text), ("register", "DOMAIN_LABEL") or ("macro", N)."""
    rest = [name.replace("\\", "") for name in path]

    def take(pattern):
        if rest and re.match(pattern, rest[0]):
            return re.match(pattern, rest.pop(0))
        return None

    if not take(r"^clock_trunk_root_buffer$"):
        return "fault", "no clock_trunk_root_buffer at the top of the clock path"
    shared = take(r"^clock_trunk_shared_buffer$")
    avenue = None
    if shared:
        if not take(r"^clock_trunk_shared_(west|east)_buffer$"):
            return "fault", "no shared trunk split below clock_trunk_shared_buffer"
        found = take(r"^clock_trunk_av(\d+)_buffer$")
        if not found:
            return "fault", "no avenue tap below the shared trunk's split"
        avenue = found.group(1)

    if macro:
        if not shared and not (take(r"^clock_trunk_macro_buffer$") and take(r"^clock_trunk_macro_(west|east)_buffer$")):
            return "fault", "no macro trunk and split below the root"
        found = take(r"^clock_tap_macro_av(\d+)_buffer$")
        if not found:
            return "fault", "no macro tap (clock_tap_macro_avN_buffer)"
        if shared and found.group(1) != avenue:
            return "fault", f"macro tap of avenue {found.group(1)} hangs on avenue tap {avenue}"
        delays = set()
        while (found := take(r"^clock_macro_(\d+)_delay_\d+_buffer$")):
            delays.add(found.group(1))
        found = take(r"^clock_macro_(\d+)_buffer$")
        if not found or rest:
            return "fault", "the macro clock buffer (clock_macro_N_buffer) is not the last cell"
        if delays - {found.group(1)}:
            return "fault", f"delays of another macro clock ahead of {found.group(0)}"
        return "macro", found.group(1)

    if shared:
        found = take(r"^clock_gate_([a-z0-9_]+)_(av(\d+)[ns]?)$")
        if found:
            domain, label, number = found.groups()
        else:
            found = take(r"^clock_stage_ungated_(av(\d+)[ns]?)_buffer$")
            if not found:
                return "fault", (f"no gate clone (clock_gate_DOMAIN_avN) or stage below clock_trunk_av{avenue}_buffer, "
                                 f"found '{rest[0] if rest else ''}'")
            domain = "ungated"
            label, number = found.groups()
        if number != avenue:
            return "fault", f"{found.group(0)} hangs on the tap of avenue {avenue}"
    else:
        if take(r"^clock_trunk_ungated_stage_buffer$"):
            domain = "ungated"
        else:
            domain = rtl_gate_domain(rest[0]) if rest else None
            if domain is None:
                return "fault", f"no RTL clock gate or ungated stage below the root, found '{rest[0] if rest else ''}'"
            rest.pop(0)
        if not (take(rf"^clock_trunk_{domain}_buffer$") and take(rf"^clock_trunk_{domain}_(west|east)_buffer$")):
            return "fault", f"no trunk driver and split of {domain} below its gate"
        found = re.match(rf"^clock_tap_{domain}_(av\d+[ns]?)_", rest[0]) if rest else None
        if not found:
            return "fault", f"no tap of {domain} below its trunk"
        label = found.group(1)
    while take(rf"^clock_tap_{domain}_{label}_delay_\d+_buffer$"):
        pass
    if not take(rf"^clock_tap_{domain}_{label}_buffer$"):
        return "fault", f"no branch tap clock_tap_{domain}_{label}_buffer below its gate or stage"
    for name in rest:
        if not name.startswith("clkbuf_"):
            return "fault", f"cell {name} below clock_tap_{domain}_{label}_buffer is not the tree builder's"
    return "register", f"{domain}_{label}"
