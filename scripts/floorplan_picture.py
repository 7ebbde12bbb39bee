#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# floorplan_picture.py    macros, units and clock trunk of a DEF
# ----------------------------------------------------------------------------
"""Usage: floorplan_picture.py DEF_FILE IMAGE_FILE [WIDTH]

Runs in a Python with the klayout module. FLOW_HOME gives the platform's
LEF files."""

import os
import re
import struct
import sys
import zlib
from collections import Counter, defaultdict

import klayout.db as db
import klayout.lay as lay

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from clock_names import path_kind  # noqa: E402

def_path   = sys.argv[1]
image_path = sys.argv[2]
width      = int(sys.argv[3]) if len(sys.argv) > 3 else 900

lef_dir   = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lef")
lef_files = ["asap7sc7p5t_28_L_1x_220121a.lef",
             "asap7sc7p5t_28_SL_1x_220121a.lef",
             "fakeram_256x64.lef"]

# ----------------------------------------------------------------------------
# Library cells
# ----------------------------------------------------------------------------

master_size  = {}
master_block = set()
master_pins  = defaultdict(set)
pin_output   = defaultdict(set)
for file_name in lef_files:
    master = pin = None
    for line in open(os.path.join(lef_dir, file_name)):
        words = line.split()
        if not words:
            continue
        if words[0] == "MACRO":
            master, pin = words[1], None
        elif master is None:
            continue
        elif words[0] == "SIZE":
            master_size[master] = (float(words[1]), float(words[3]))
        elif words[:2] == ["CLASS", "BLOCK"]:
            master_block.add(master)
        elif words[0] == "PIN":
            pin = words[1]
            master_pins[master].add(pin)
        elif pin and words[:2] == ["DIRECTION", "OUTPUT"]:
            pin_output[master].add(pin)
        elif words == ["END", master]:
            master = None

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

# Wires are kept only for the clock trunk's nets
units_per_micron = 1000.0
die       = None
rows      = []
fences    = []
instances = {}
nets      = {}
wires     = defaultdict(list)

section = None
net     = None
routing = False
for line in open(def_path):
    words = line.split()
    if not words:
        continue
    if words[0] == "END" and len(words) > 1:
        section = None
    elif words[0] == "UNITS":
        units_per_micron = float(words[3])
    elif words[0] == "DIEAREA":
        die = [float(words[i]) / units_per_micron for i in (2, 3, 6, 7)]
    elif words[0] == "ROW":
        rows.append([float(words[i]) / units_per_micron for i in (3, 4, 7, 11)])
    elif words[0] in ("REGIONS", "COMPONENTS", "NETS"):
        section = words[0]

    elif section == "REGIONS" and words[0] == "-":
        corners = re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
        for (x0, y0), (x1, y1) in zip(corners[0::2], corners[1::2]):
            fences.append([float(v) / units_per_micron for v in (x0, y0, x1, y1)])

    elif section == "COMPONENTS" and words[0] == "-":
        if "PLACED" in words or "FIXED" in words:
            at = words.index("(")
            instances[words[1]] = (words[2], float(words[at + 1]) / units_per_micron,
                                   float(words[at + 2]) / units_per_micron, words[at + 4])

    elif section == "NETS":
        if words[0] == "-":
            net = words[1]
            nets[net] = []
            routing = False
        if net is None:
            continue
        head, routed, tail = line.partition("+ ROUTED")
        if not routing:
            nets[net].extend(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head))
            routing = bool(routed)
            line = tail
        if routing and net.startswith("clock_trunk_") and "RECT" not in line:
            layer  = re.search(r"(?:^|NEW)\s*(M\d)\s", line)
            points = re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)", line)
            if layer and len(points) == 2:
                (x0, y0), (x1, y1) = points
                x1 = x0 if x1 == "*" else x1
                y1 = y0 if y1 == "*" else y1
                wires[layer.group(1)].append([float(v) / units_per_micron for v in (x0, y0, x1, y1)])
        if words[-1] == ";":
            net = None

row_ys = sorted({row[1] for row in rows})
core = [min(row[0] for row in rows),
        row_ys[0],
        max(row[0] + row[2] * row[3] for row in rows),
        row_ys[-1] + row_ys[1] - row_ys[0]]


def box_of(name):
    master, x, y, orientation = instances[name]
    w, h = master_size[master]
    if orientation in ("E", "W", "FE", "FW"):
        w, h = h, w
    return x, y, x + w, y + h

# ----------------------------------------------------------------------------
# Units
# ----------------------------------------------------------------------------

UNIT_OF_PREFIX = [
    (r"u_capture\.",                                   "capture"),
    (r"u_config\.",                                    "configuration"),
    (r"u_scan_read\.",                                 "sample reads"),
    (r"u_correlator\.",                                "correlator"),
    (r"u_energy\.",                                    "energy scanner"),
    (r"u_peak\.",                                      "peak tracker"),
    (r"u_decision\.",                                  "decision"),
    (r"u_readout\.",                                   "readout"),
    (r"g_(sample|retry|good)_bank\[\d+\]\.u_collar\.", "collars"),
    (r"(g_bist\[\d+\]\.|u_bist_start_sync\.|bist_)",   "BIST"),
]
CLOCK_NAME = re.compile(r"^(clkbuf_|clock_|.*clock_gate\.)")
PHYSICAL   = re.compile(r"^(FILLER_|PHY_EDGE_|TAP_)")
BUFFER     = re.compile(r"^(BUF|INV|HB)")

inputs  = defaultdict(list)
outputs = defaultdict(list)
drivers = {}
loads   = defaultdict(list)
for net, connections in nets.items():
    for instance, pin in connections:
        if instance not in instances:
            continue
        if pin in pin_output[instances[instance][0]]:
            drivers[net] = instance
            outputs[instance].append(net)
        else:
            inputs[instance].append((pin, net))
            loads[net].append(instance)

# Clock cells are drawn by name, so every clock pin must lie below a tap or
# macro clock buffer through the trunk's names
faults = defaultdict(list)
for name, (master, *_) in instances.items():
    if master.startswith("ICG") or not ({"CLK", "clk"} & master_pins[master]):
        continue
    net = next((net for pin, net in inputs[name] if pin in ("CLK", "clk")), None)
    if net is None:
        continue
    path = []
    while net in drivers and len(path) < 64:
        driver = drivers[net]
        path.insert(0, driver)
        net = next((net for pin, net in inputs[driver] if pin == ("CLK" if instances[driver][0].startswith("ICG") else "A")), None)
    kind, detail = path_kind(path, master in master_block)
    if kind == "fault":
        faults[detail].append(name)
for detail, names in list(faults.items())[:20]:
    print(f"FAIL  {detail} ({len(names)} clock pins, such as {names[0]})")
if faults:
    sys.exit(f"floorplan_picture: {len(faults)} faults in the names of the clock tree")

# Registers and macros keep the RTL's instance path, so they are named by
# it. The flat netlist gives the logic between them synthesized names.
unit  = {}
logic = set()
for name, (master, *_) in instances.items():
    plain = name.replace("\\", "")
    if PHYSICAL.match(plain):
        continue
    if CLOCK_NAME.match(plain):
        unit[name] = "clock tree"
    elif plain.startswith("spare_"):
        unit[name] = "spare cells"
    elif master in master_block or "CLK" in master_pins[master]:
        unit[name] = next((label for pattern, label in UNIT_OF_PREFIX if re.match(pattern, plain)), "other")
    else:
        logic.add(name)


def spread(frontier, neighbours):
    """Labels unnamed logic one stage at a time, by the most common unit of
    the labelled cells next to it."""
    while frontier:
        votes = defaultdict(Counter)
        for name in frontier:
            for neighbour in neighbours(name):
                if neighbour in logic and neighbour not in unit:
                    votes[neighbour][unit[name]] += 1
        for name, count in votes.items():
            unit[name] = count.most_common(1)[0][0]
        frontier = list(votes)


def fan_in(name):
    for pin, net in inputs[name]:
        if name in logic or pin not in ("CLK", "SE", "SI"):
            yield drivers.get(net)


def fan_out(name):
    for net in outputs[name]:
        yield from loads[net]

# Logic takes the unit of the registers that it feeds, the nearest first
spread([name for name in unit if unit[name] not in ("clock tree", "spare cells") and instances[name][0] not in master_block],
       fan_in)

# Collar muxes and their buffers, between the units and the macro pins
pending = [net for name in unit if instances[name][0] in master_block for _, net in inputs[name]]
while pending:
    driver = drivers.get(pending.pop())
    if driver in logic and driver not in unit:
        unit[driver] = "collars"
        if BUFFER.match(instances[driver][0]):
            pending.extend(net for _, net in inputs[driver])

# Logic that reaches only collars or ports takes the unit that drives it.
# What is left (scan enable and reset buffers) is other.
spread(list(unit), fan_out)
for name in logic - set(unit):
    unit[name] = "other"

print("cells by unit")
for label, count in Counter(unit.values()).most_common():
    print(f"  {label:16s} {count:6d}")

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

# Stores with their macro names of the plan
STORES = [
    ("sample", "S", "S0-S17 samples",          "#5d7196"),
    ("retry",  "C", "C0-C8 retry soft values", "#8a5f5f"),
    ("good",   "G", "G0-G8 last good read",    "#5b7f57"),
]
macros = {}
for name, (master, *_) in instances.items():
    match = re.match(r"g_(sample|retry|good)_bank\[(\d+)\]\.", name.replace("\\", ""))
    if master in master_block and match:
        macros[name] = (match.group(1), int(match.group(2)))
store_count = Counter(store for store, _ in macros.values())
if store_count != Counter(sample=18, retry=9, good=9):
    sys.exit(f"floorplan_picture: expected 18 sample, 9 retry and 9 good macros, found {dict(store_count)}")

# Column pairs, with an avenue between two pairs or a pair and the core's
# edge, and the strips above and below the macro rows
columns = sorted({box_of(name)[0::2] for name in macros})
pairs = []
for west, east in columns:
    if pairs and abs(pairs[-1][1] - west) < 0.01:
        pairs[-1][1] = east
    else:
        pairs.append([west, east])
macro_y0 = min(box_of(name)[1] for name in macros)
macro_y1 = max(box_of(name)[3] for name in macros)
edges    = [core[0]] + [x for pair in pairs for x in pair] + [core[2]]
avenues  = list(zip(edges[0::2], edges[1::2]))

trunk_cells = [name for name in instances
               if re.match(r"clock_(trunk|tap)_\w+_buffer$", name) and "_delay_" not in name]
print(f"{len(avenues)} avenues, {len(fences)} fences, {len(trunk_cells)} trunk cells and taps, "
      f"{sum(len(wires[layer]) for layer in ('M6', 'M7'))} trunk wires on M6 and M7")
if not trunk_cells:
    print("floorplan_picture: no clock trunk in this DEF")

# ----------------------------------------------------------------------------
# Drawing
# ----------------------------------------------------------------------------

UNIT_COLORS = [
    ("capture",        "#2ec4d6"),
    ("configuration",  "#ff9da7"),
    ("sample reads",   "#6abf4b"),
    ("correlator",     "#4f8fd8"),
    ("energy scanner", "#f28e2b"),
    ("peak tracker",   "#edc948"),
    ("decision",       "#e8464b"),
    ("readout",        "#c27ee0"),
    ("collars",        "#c8955f"),
    ("BIST",           "#d4e86a"),
    ("clock tree",     "#9c9c9c"),
    ("spare cells",    "#ff3df2"),
    ("other",          "#5e5e5e"),
]
BACKGROUND = "#1c1c1c"
DIE        = "#2a2a2a"
DIE_EDGE   = "#8a8a8a"
MACRO_EDGE = "#101010"
OUTLINE    = "#bdbdbd"
TRUNK      = "#ffffff"
TEXT       = "#e6e6e6"

text_height = 4.2     # um, about 12 pixels at 900
trunk_width = 0.5
tap_size    = 2.0
root_size   = 2.6

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("mainmast_wsr_floorplan")
styles = []
text_generator = db.TextGenerator.default_generator()


def layer(fill, frame=None, hollow=False):
    index = layout.layer(len(styles) + 1, 0)
    styles.append((index, fill, frame or fill, hollow))
    return index


def box(index, x0, y0, x1, y1):
    top.shapes(index).insert(db.DBox(x0, y0, x1, y1))


def square(index, x, y, size):
    box(index, x - size / 2, y - size / 2, x + size / 2, y + size / 2)


def text_width(string):
    return text_generator.text(string, layout.dbu, text_height / text_generator.dheight()).bbox().width() * layout.dbu


def text(index, string, x, y, anchor="left", height=text_height):
    shapes = text_generator.text(string, layout.dbu, height / text_generator.dheight())
    shift = {"left": 0.0, "center": 0.5, "right": 1.0}[anchor] * shapes.bbox().width()
    top.shapes(index).insert(shapes.moved(round(x / layout.dbu - shift), round(y / layout.dbu)))

# Layers, the last on top
die_layer     = layer(DIE, DIE_EDGE)
unit_layer    = {label: layer(color) for label, color in UNIT_COLORS}
store_layer   = {store: layer(color, MACRO_EDGE) for store, _, _, color in STORES}
outline_layer = layer(None, OUTLINE, hollow=True)
trunk_layer   = layer(TRUNK)
tap_layer     = layer(TRUNK, BACKGROUND)
text_layer    = layer(TEXT)

# Cells and macros
box(die_layer, *die)
for name, label in unit.items():
    if name not in macros:
        box(unit_layer[label], *box_of(name))
letter = {store: prefix for store, prefix, _, _ in STORES}
for name, (store, bank) in macros.items():
    x0, y0, x1, y1 = box_of(name)
    box(store_layer[store], x0, y0, x1, y1)
    text(text_layer, f"{letter[store]}{bank}", (x0 + x1) / 2, y1 - 12.0, "center", 5.0)

# Avenues, strips and port fences
for west, east in avenues:
    box(outline_layer, west, macro_y0, east, macro_y1)
box(outline_layer, core[0], core[1], core[2], macro_y0)
box(outline_layer, core[0], macro_y1, core[2], core[3])
for fence in fences:
    box(outline_layer, *fence)
for index, (west, east) in enumerate(avenues):
    text(text_layer, f"AV{index}", (west + east) / 2, die[3] + 2.0, "center")

# Clock trunk on M6 and M7, with its buffers and taps
for layer_name in ("M6", "M7"):
    for x0, y0, x1, y1 in wires[layer_name]:
        half = trunk_width / 2
        box(trunk_layer, min(x0, x1) - half, min(y0, y1) - half, max(x0, x1) + half, max(y0, y1) + half)
for name in trunk_cells:
    x0, y0, x1, y1 = box_of(name)
    square(tap_layer, (x0 + x1) / 2, (y0 + y1) / 2, root_size if name.startswith("clock_trunk_") else tap_size)

# Legend
indent = 30.0
line_step = 9.0
y = die[1] - 8.0
text(text_layer, "MACROS", die[0], y)
x = die[0] + indent
for store, _, description, _ in STORES:
    advance = 7.0 + text_width(description) + 8.0
    if x + advance > die[2] + 8.0:
        y -= line_step
        x = die[0] + indent
    box(store_layer[store], x, y - 0.3, x + 5.0, y + text_height)
    text(text_layer, description, x + 7.0, y)
    x += advance

y -= line_step
text(text_layer, "CELLS", die[0], y)
x = die[0] + indent
entries = [(label, unit_layer[label]) for label, _ in UNIT_COLORS] + [("clock trunk and taps", None)]
for label, index in entries:
    advance = 7.0 + text_width(label) + 8.0
    if x + advance > die[2] + 8.0:
        y -= line_step
        x = die[0] + indent
    if index is None:
        box(trunk_layer, x, y + 1.6, x + 5.0, y + 1.6 + trunk_width)
        square(tap_layer, x + 2.5, y + 1.85, tap_size)
    else:
        box(index, x, y - 0.3, x + 5.0, y + text_height)
    text(text_layer, label, x + 7.0, y)
    x += advance
bottom = y - 3.0

# ----------------------------------------------------------------------------
# Image
# ----------------------------------------------------------------------------

view = lay.LayoutView()
view.set_config("background-color", BACKGROUND)
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
cell_view = view.show_layout(layout, False)
view.clear_layers()
for index, fill, frame, hollow in styles:
    node = lay.LayerPropertiesNode()
    node.source = f"{layout.get_info(index).layer}/0@{cell_view + 1}"
    if fill:
        node.fill_color = int(fill[1:], 16)
    node.frame_color = int(frame[1:], 16)
    node.dither_pattern = 1 if hollow else 0
    node.width = 1
    view.insert_layer(view.end_layers(), node)
view.max_hier()

margin = 4.0
target = db.DBox(die[0] - margin, bottom - margin, die[2] + margin, die[3] + 8.0)
height = round(width * target.height() / target.width())
view.save_image_with_options(image_path, width, height, 0, 3, 0, target, False)

# The generator's name as a text chunk ahead of the image's end
data = open(image_path, "rb").read()
chunk = b"tEXt" + b"Software\0scripts/floorplan_picture.py"
chunk = struct.pack(">I", len(chunk) - 4) + chunk + struct.pack(">I", zlib.crc32(chunk))
end = data.rindex(b"IEND") - 4
open(image_path, "wb").write(data[:end] + chunk + data[end:])
print(f"{image_path}: {width} x {height} pixels, {len(data) + len(chunk)} bytes")
