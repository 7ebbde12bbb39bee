#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# break_base.py    copies of a routed base for the base identity check
# ----------------------------------------------------------------------------

# Usage: tests/eco/break_base.py RESULTS_DIR OUT_DIR
#
# Writes three copies of the base's 6_final files under OUT_DIR, each with
# the other files linked: dates (the GDS with new header dates, which the
# check must take as equal), geometry (one coordinate of the GDS moved) and
# def (one coordinate of the DEF moved).

import os
import struct
import sys

FILES = ("6_final.odb", "6_final.def", "6_final.gds")


def copy_with_links(results, folder, changed):
    os.makedirs(folder, exist_ok=True)
    for name in FILES:
        target = os.path.join(folder, name)
        if os.path.lexists(target):
            os.remove(target)
        if name != changed:
            os.symlink(os.path.abspath(os.path.join(results, name)), target)


def records(data):
    offset = 0
    while offset < len(data):
        length, record = struct.unpack(">HH", data[offset:offset + 4])
        yield offset, length, record
        offset += length


def main():
    results, out = sys.argv[1:3]
    with open(os.path.join(results, "6_final.gds"), "rb") as handle:
        gds = bytearray(handle.read())

    # New write dates in every library and structure header
    dated = bytearray(gds)
    for offset, length, record in records(gds):
        if record in (0x0102, 0x0502):
            dated[offset + 4:offset + 28] = struct.pack(">12H", 2030, 1, 2, 3, 4, 5, 2030, 1, 2, 3, 4, 5)
    copy_with_links(results, os.path.join(out, "dates"), "6_final.gds")
    with open(os.path.join(out, "dates", "6_final.gds"), "wb") as handle:
        handle.write(dated)

    # The last XY record's first x coordinate moved by one unit
    moved = bytearray(gds)
    last_xy = max(offset for offset, length, record in records(gds) if record == 0x1003)
    x = struct.unpack(">i", moved[last_xy + 4:last_xy + 8])[0]
    moved[last_xy + 4:last_xy + 8] = struct.pack(">i", x + 1)
    copy_with_links(results, os.path.join(out, "geometry"), "6_final.gds")
    with open(os.path.join(out, "geometry", "6_final.gds"), "wb") as handle:
        handle.write(moved)

    # The DIEAREA line of the DEF, its upper x moved by one unit
    with open(os.path.join(results, "6_final.def")) as handle:
        lines = handle.readlines()
    for number, line in enumerate(lines):
        if line.startswith("DIEAREA"):
            fields = line.split()
            fields[6] = str(int(fields[6]) + 1)
            lines[number] = " ".join(fields) + "\n"
            break
    else:
        sys.exit("no DIEAREA line in the DEF")
    copy_with_links(results, os.path.join(out, "def"), "6_final.def")
    with open(os.path.join(out, "def", "6_final.def"), "w") as handle:
        handle.writelines(lines)


if __name__ == "__main__":
    main()
