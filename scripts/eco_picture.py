#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# eco_picture.py    new wires and used spares of a metal change
# ----------------------------------------------------------------------------
"""Usage: eco_picture.py DEF_FILE IMAGE_FILE X0 Y0 X1 Y1 [WIDTH]

Runs in a Python with the klayout module. FLOW_HOME gives the platform's
LEF files. Draws the window X0 Y0 X1 Y1 (um) of a revision's final DEF: the
cells, the macros, the wires of the nets named eco_*, the cells that they
connect, and the registers that the change reads or drives."""

import os
import re
import struct
import sys
import zlib

import klayout.db as db
import klayout.lay as lay

def_path, image_path = sys.argv[1:3]
window = [float(value) for value in sys.argv[3:7]]
width  = int(sys.argv[7]) if len(sys.argv) > 7 else 360

lef_dir   = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lef")
lef_files = ["asap7sc7p5t_28_L_1x_220121a.lef",
             "asap7sc7p5t_28_SL_1x_220121a.lef",
             "fakeram_256x64.lef"]

# Registers of the change, by instance name
REGISTERS = re.compile(r"^\\?u_(decision\.(decision_record\\?\[23\\?\]|basis|stage_valid\\?\[4\\?\])"
                       r"|peak\.list_valid\\?\[0\\?\])")

# ----------------------------------------------------------------------------
# Library cells and design
# ----------------------------------------------------------------------------

master_size = {}
for file_name in lef_files:
    master = None
    for line in open(os.path.join(lef_dir, file_name)):
        words = line.split()
        if words[:1] == ["MACRO"]:
            master = words[1]
        elif master and words[:1] == ["SIZE"]:
            master_size[master] = (float(words[1]), float(words[3]))

units = 1000.0
instances = {}
connected = set()
wires = []
section = net = None
routing = False
for line in open(def_path):
    words = line.split()
    if not words:
        continue
    if words[0] == "END" and len(words) > 1:
        section = None
    elif words[0] == "UNITS":
        units = float(words[3])
    elif words[0] in ("COMPONENTS", "NETS"):
        section = words[0]
    elif section == "COMPONENTS" and words[0] == "-" and ("PLACED" in words or "FIXED" in words):
        at = words.index("(")
        instances[words[1]] = (words[2], float(words[at + 1]) / units, float(words[at + 2]) / units, words[at + 4])
    elif section == "NETS":
        if words[0] == "-":
            net = words[1] if words[1].startswith("eco_") else None
            routing = False
        if net is None:
            continue
        head, routed, tail = line.partition("+ ROUTED")
        if not routing:
            connected.update(name for name, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head) if name != "PIN")
            routing = bool(routed)
            line = tail
        if routing and "RECT" not in line:
            points = re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)", line)
            if len(points) == 2:
                (x0, y0), (x1, y1) = points
                x1 = x0 if x1 == "*" else x1
                y1 = y0 if y1 == "*" else y1
                wires.append([float(value) / units for value in (x0, y0, x1, y1)])
        if words[-1] == ";":
            net = None

if not wires:
    sys.exit("eco_picture: no routed net named eco_* in " + def_path)


def box_of(name):
    master, x, y, orientation = instances[name]
    w, h = master_size.get(master, (0.0, 0.0))
    if orientation in ("E", "W", "FE", "FW"):
        w, h = h, w
    return x, y, x + w, y + h


def inside(box):
    return box[2] > window[0] and box[0] < window[2] and box[3] > window[1] and box[1] < window[3]

# ----------------------------------------------------------------------------
# Drawing
# ----------------------------------------------------------------------------

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("eco")
styles = []


def layer(fill, frame=None):
    index = layout.layer(len(styles) + 1, 0)
    styles.append((index, fill, frame or fill))
    return index


background_layer = layer("#202020")
cell_layer       = layer("#4a4a4a", "#303030")
macro_layer      = layer("#2f4f7f", "#101010")
register_layer   = layer("#4fa3ff")
spare_layer      = layer("#ff4040")
wire_layer       = layer("#ffb000")

top.shapes(background_layer).insert(db.DBox(*window))
spares = 0
for name, (master, _, _, _) in instances.items():
    box = box_of(name)
    if not inside(box) or re.match(r"(FILLER|TAP|PHY_EDGE)", name):
        continue
    if master.startswith("fakeram"):
        top.shapes(macro_layer).insert(db.DBox(*box))
    elif name in connected and name.startswith("spare_"):
        top.shapes(spare_layer).insert(db.DBox(*box).enlarged(0.6, 0.6))
        spares += 1
    elif name in connected or REGISTERS.match(name):
        top.shapes(register_layer).insert(db.DBox(*box).enlarged(0.6, 0.6))
    else:
        top.shapes(cell_layer).insert(db.DBox(*box))
half = 0.35
for x0, y0, x1, y1 in wires:
    top.shapes(wire_layer).insert(db.DBox(min(x0, x1) - half, min(y0, y1) - half, max(x0, x1) + half, max(y0, y1) + half))

view = lay.LayoutView()
view.set_config("background-color", "#000000")
view.set_config("grid-visible", "false")
cell_view = view.show_layout(layout, False)
view.clear_layers()
for index, fill, frame in styles:
    node = lay.LayerPropertiesNode()
    node.source = f"{layout.get_info(index).layer}/0@{cell_view + 1}"
    node.fill_color = int(fill[1:], 16)
    node.frame_color = int(frame[1:], 16)
    node.dither_pattern = 0
    node.width = 1
    view.insert_layer(view.end_layers(), node)
view.max_hier()

target = db.DBox(*window)
height = round(width * target.height() / target.width())
view.save_image_with_options(image_path, width, height, 0, 3, 0, target, False)

# The generator's name as a text chunk ahead of the image's end
data = open(image_path, "rb").read()
chunk = b"tEXt" + b"Software\0scripts/eco_picture.py"
chunk = struct.pack(">I", len(chunk) - 4) + chunk + struct.pack(">I", zlib.crc32(chunk))
end = data.rindex(b"IEND") - 4
open(image_path, "wb").write(data[:end] + chunk + data[end:])
print(f"{image_path}: {width} x {height} pixels, {len(wires)} wire segments, {spares} spares")
