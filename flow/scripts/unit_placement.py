#!/usr/bin/env python3
"""Where each unit's cells sit in a placed DEF, and which units' nets cross congested areas.

The units come from the labels that unit_nets.py writes. A box gives the cell area of each unit inside
it; a region with a congestion report gives the nets of its congested gcells, grouped by the units and
pins they join. The picture shows every labelled cell as a dot of its unit's colour.
"""

import argparse
import collections
import re
import struct
import sys
import zlib

COLOURS = {
    "u_issuer": (230, 25, 75), "u_destination": (60, 180, 75), "u_bitmap": (0, 130, 200),
    "u_return": (245, 130, 48), "u_passthrough": (145, 30, 180), "u_heap": (70, 200, 220),
    "u_self_test": (240, 50, 230), "u_registers": (128, 128, 0), "u_apb": (0, 0, 0),
}


def fail(message):
    print(f"UNIT PLACEMENT FAIL: {message}")
    sys.exit(1)


def named_box(text):
    name, _, numbers = text.partition("=")
    try:
        box = tuple(float(value) for value in numbers.split(","))
    except ValueError:
        box = ()
    if not name or len(box) != 4:
        raise argparse.ArgumentTypeError(f"{text} is not NAME=x0,y0,x1,y1")
    return name, box


def read_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if words[:1] == ["MACRO"]:
                    name = words[1]
                elif words[:1] == ["SIZE"] and name:
                    sizes[name] = float(words[1]) * float(words[3])
    return sizes


def read_def(path):
    with open(path) as def_file:
        text = def_file.read()
    match = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    if not match or not die or "END COMPONENTS" not in text or "END NETS" not in text:
        fail(f"{path} lacks units, die area, components or nets")
    dbu = int(match.group(1))
    components = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    cells = {}
    for found in re.finditer(r"^\s*-\s+(\S+)\s+(\S+)[^;]*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)",
                             components, re.M):
        cells[found.group(1).replace("\\", "")] = (found.group(2), int(found.group(3)) / dbu, int(found.group(4)) / dbu)
    nets_text = text[text.index("\nNETS"):text.index("END NETS")]
    nets = {}
    for found in re.finditer(r"^\s*-\s+(\S+)(.*?);", nets_text, re.M | re.S):
        members = []
        for component, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", found.group(2)):
            members.append("pin " + pin.split("[")[0] if component == "PIN" else component.replace("\\", ""))
        nets[found.group(1).replace("\\", "")] = members
    width, height = int(die.group(3)) / dbu, int(die.group(4)) / dbu
    return cells, nets, width, height


def read_congestion(path):
    with open(path) as report:
        text = report.read()
    gcells = []
    for entry in text.split("violation type:")[1:]:
        box = re.search(r"bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)", entry)
        over = re.search(r"congestion:(\d+)", entry)
        if not box or not over:
            fail(f"{path}: entry not understood: {entry.strip()[:80]}")
        x0, y0, x1, y1 = (float(value) for value in box.groups())
        gcells.append(((x0 + x1) / 2, (y0 + y1) / 2, int(over.group(1)),
                       [net.replace("\\", "") for net in re.findall(r"net:(\S+)", entry)]))
    return gcells


def inside(box, x, y):
    return box[0] <= x < box[2] and box[1] <= y < box[3]


def write_png(path, pixels, width, height):
    raw = b"".join(b"\x00" + bytes(value for pixel in row for value in pixel) for row in pixels)

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    with open(path, "wb") as picture:
        picture.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0))
                      + chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", metavar="DEF")
    parser.add_argument("labels", help="cell and unit a line, from unit_nets.py")
    parser.add_argument("--lef", action="append", default=[], required=True)
    parser.add_argument("--box", action="append", default=[], type=named_box)
    parser.add_argument("--congestion", help="congestion report of a global route")
    parser.add_argument("--region", action="append", default=[], type=named_box)
    parser.add_argument("--picture")
    arguments = parser.parse_args()

    units = {}
    with open(arguments.labels) as labels:
        for line in labels:
            words = line.split()
            if len(words) >= 2:
                units[words[0]] = words[1]
    if not units:
        fail(f"{arguments.labels} holds no labels")
    sizes = read_sizes(arguments.lef)
    cells, nets, die_width, die_height = read_def(arguments.def_file)
    if arguments.region and not arguments.congestion:
        fail("--region needs --congestion")

    # Cell area by unit
    boxes = [("die", (0.0, 0.0, die_width, die_height))] + arguments.box
    for name, box in boxes:
        area = collections.Counter()
        count = collections.Counter()
        for cell, (master, x, y) in cells.items():
            if master in sizes and not cell.endswith("u_macro") and inside(box, x, y):
                unit = units.get(cell, "unlabelled")
                area[unit] += sizes[master]
                count[unit] += 1
        box_area = (box[2] - box[0]) * (box[3] - box[1])
        total = sum(area.values())
        print(f"box {name} ({box[0]:g}, {box[1]:g}) to ({box[2]:g}, {box[3]:g}): {box_area:.0f} um2, "
              f"{sum(count.values())} cells, {total:.0f} um2 of cells ({100.0 * total / box_area:.1f}%)")
        for unit, value in area.most_common(10):
            print(f"    {unit:16s} {count[unit]:6d} cells {value:9.0f} um2")

    # Nets of the congested gcells in each region
    if arguments.congestion:
        gcells = read_congestion(arguments.congestion)
        total = sum(over for _, _, over, _ in gcells)
        print(f"congestion report: {len(gcells)} gcells, {total} tracks over")
        for name, box in arguments.region:
            chosen = [gcell for gcell in gcells if inside(box, gcell[0], gcell[1])]
            crossing = {net for gcell in chosen for net in gcell[3]}
            joins = collections.Counter()
            for net in crossing:
                groups = sorted({member if member.startswith("pin ") else units.get(member, "unlabelled")
                                 for member in nets.get(net, [])})
                joins[" + ".join(groups) if groups else "not in the DEF"] += 1
            print(f"region {name} ({box[0]:g}, {box[1]:g}) to ({box[2]:g}, {box[3]:g}): {len(chosen)} gcells, "
                  f"{sum(gcell[2] for gcell in chosen)} tracks over, {len(crossing)} nets")
            for groups, value in joins.most_common(10):
                print(f"    {value:5d} {groups}")

    # Picture, 2 um a pixel
    if arguments.picture:
        scale = 2.0
        width, height = int(die_width / scale) + 1, int(die_height / scale) + 1
        pixels = [[(255, 255, 255)] * width for _ in range(height)]
        for cell, (master, x, y) in cells.items():
            colour = COLOURS.get(units.get(cell))
            if colour and 0 <= x < die_width and 0 <= y < die_height:
                pixels[height - 1 - int(y / scale)][int(x / scale)] = colour
        write_png(arguments.picture, pixels, width, height)
        print("picture " + arguments.picture + ": " + ", ".join(
            f"{unit} {colour}" for unit, colour in COLOURS.items()))


if __name__ == "__main__":
    main()
