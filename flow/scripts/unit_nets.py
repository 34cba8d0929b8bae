#!/usr/bin/env python3
"""Nets between the units, memories and pin groups of a flat netlist.

usage: unit_nets.py NETLIST.v [LABELS_OUT]

Registers and memories keep their unit's name in a flat netlist, combinational cells don't. Each
unnamed cell takes the unit that most of its neighbours have, repeated until nothing changes, and
every net is then counted once between each pair of groups it joins.
"""
import collections
import re
import sys

PORT_GROUPS = [
    ("pt_in", r"pt_in_"), ("pt_out", r"pt_out_"), ("south_ret", r"ret_"), ("south_dst", r"dst_"),
    ("north_cand", r"cand_"), ("north_bmp", r"bmp_"), ("north_rdesc", r"rdesc_"), ("north_map", r"map_"),
    ("north_apb", r"(pclk|presetn|psel|penable|pwrite|paddr|pwdata|prdata|pready|pslverr)"),
    ("north_test", r"(test_mode|scan_|rst_n)"),
]


def port_group(name):
    for group, pattern in PORT_GROUPS:
        if re.match(pattern, name):
            return group
    return "north_other"


def main(path):
    text = open(path).read()
    ports = {}
    for direction, body in re.findall(r"^\s*(input|output)\s+(.*?);", text, re.M):
        names = body.split()[-1] if body.split() else ""
        for name in body.replace(",", " ").split():
            if not name.startswith("["):
                ports[name] = port_group(name)
    cells = {}
    pins = collections.defaultdict(list)
    for master, name, body in re.findall(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", text, re.M | re.S):
        if master in ("module", "input", "output", "wire", "assign"):
            continue
        name = name.lstrip("\\")
        unit = None
        match = re.match(r"(u_\w+?)(\.|$)", name)
        if match:
            unit = match.group(1)
            if name.endswith("u_macro"):
                unit = name.split(".")[0]
        if master.startswith("sky130_fd_sc_hd__tap") or master.startswith("sky130_fd_sc_hd__conb"):
            unit = unit or "tie"
        cells[name] = unit
        for net in re.findall(r"\.\w+\((.*?)\)\s*(?:,|$)", body, re.S):
            for single in re.findall(r"\\\S+|[\w\[\]]+", net.replace("{", " ").replace("}", " ")):
                single = single.lstrip("\\")
                if single.startswith("1'b") or single in ("",):
                    continue
                pins[single].append(name)
    neighbours = collections.defaultdict(set)
    for net, members in pins.items():
        if len(members) > 40:
            continue
        for member in members:
            neighbours[member].update(members)
    for _ in range(30):
        changed = 0
        for name, unit in list(cells.items()):
            if unit is not None and not name.startswith("_unit_"):
                if re.match(r"u_", name):
                    continue
            votes = collections.Counter(cells[n] for n in sorted(neighbours[name]) if n != name and cells.get(n))
            if votes:
                best = votes.most_common(1)[0][0]
                if best != unit and not re.match(r"u_", name):
                    cells[name] = best
                    changed += 1
        if not changed:
            break
    if len(sys.argv) > 2:
        with open(sys.argv[2], "w") as handle:
            for name, unit in cells.items():
                if unit:
                    handle.write(f"{name} {unit}\n")
    pairs = collections.Counter()
    for net, members in pins.items():
        groups = {cells.get(m) or "unknown" for m in members}
        base = re.sub(r"\[\d+\]$", "", net)
        if net in ports:
            groups.add(ports[net])
        elif base in ports:
            groups.add(ports[base])
        groups.discard("tie")
        for a in groups:
            for b in groups:
                if a < b:
                    pairs[(a, b)] += 1
    units = collections.Counter(cells.values())
    print("cells by unit:", dict(units.most_common()))
    for (a, b), count in pairs.most_common():
        if count >= 8:
            print(f"{count:6d}  {a} -- {b}")


if __name__ == "__main__":
    main(sys.argv[1])
