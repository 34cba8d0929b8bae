#!/usr/bin/env python3
"""Memory derates of the SDC against the cells that drive and receive the memory pins.

usage: memory_derate.py ELECTRICAL.sdc TYPICAL.tsv SLOW.tsv FAST.tsv

The tables come from checks/memory_derate.tcl, one session a corner. Each arc's slow ratio is its late
delay at the slow corner over that at the typical one, and its fast ratio is its early delay at the
fast corner over that at the typical one. The memories have a typical view only, so their arcs must be
derated at least by the largest slow ratio (late) and the smallest fast ratio (early), and their setup
checks by the largest slow ratio, each with the design's on-chip variation on top, because a derate on
a library cell replaces the design-wide one for that cell.

The memories' hold times are negative, so the early check factor, which scales them, tightens them
when it is under 1, and it is held to the early bound too.
"""

import csv
import math
import re
import statistics
import sys


def fail(message):
    print(f"memory derate: {message}")
    sys.exit(1)


# (from, to, from edge, to edge) -> row, with the corner named in the table's first line
def read_arcs(path, prefix):
    try:
        with open(path) as table:
            header = table.readline()
            rows = list(csv.DictReader(table, delimiter="\t"))
    except OSError as error:
        fail(f"{path}: {error.strerror}")
    match = re.match(r"# corner (\S+)", header)
    if not match:
        fail(f"{path}: no corner line")
    corner = match.group(1)
    if not corner.startswith(prefix):
        fail(f"{path} holds corner {corner}, where a {prefix}* corner belongs")
    arcs = {}
    for row in rows:
        try:
            key = (row["from"], row["to"], row["from_edge"], row["to_edge"])
            row["delay_min_ns"] = float(row["delay_min_ns"])
            row["delay_max_ns"] = float(row["delay_max_ns"])
        except (KeyError, TypeError, ValueError):
            fail(f"{path}: unreadable line {row}")
        if row["delay_min_ns"] <= 0 or row["delay_max_ns"] <= 0:
            fail(f"{path}: {key[0]} to {key[1]} has no positive delay")
        arcs[key] = row
    if not arcs:
        fail(f"{path}: no arc")
    return corner, arcs


# Design-wide and memory cell derates, by (object, kind, early or late)
def read_derates(path):
    try:
        with open(path) as sdc:
            lines = sdc.readlines()
    except OSError as error:
        fail(f"{path}: {error.strerror}")
    derates = {}
    for line in lines:
        words = line.split("#", 1)[0].split()
        if not words or words[0] != "set_timing_derate":
            continue
        flags = {word for word in words[1:] if word.startswith("-")}
        others = [word for word in words[1:] if not word.startswith("-")]
        try:
            value = float(others[0])
        except (IndexError, ValueError):
            fail(f"{path}: unreadable derate: {line.strip()}")
        target = others[1] if len(others) > 1 else "design"
        kinds = flags & {"-cell_delay", "-cell_check", "-net_delay"}
        sides = flags & {"-early", "-late"}
        if len(kinds) != 1 or len(sides) != 1:
            fail(f"{path}: derate without one kind and one side: {line.strip()}")
        derates[(target, kinds.pop()[1:], sides.pop()[1:])] = value
    return derates


def main():
    if len(sys.argv) != 5:
        fail("usage: memory_derate.py ELECTRICAL.sdc TYPICAL.tsv SLOW.tsv FAST.tsv")
    sdc = sys.argv[1]
    typical_corner, typical = read_arcs(sys.argv[2], "tt_")
    slow_corner, slow = read_arcs(sys.argv[3], "ss_")
    fast_corner, fast = read_arcs(sys.argv[4], "ff_")
    for corner, arcs in ((slow_corner, slow), (fast_corner, fast)):
        if set(arcs) != set(typical):
            fail(f"{corner} times {len(arcs)} arcs, {typical_corner} times {len(typical)}, and they differ")

    ratios = {
        slow_corner: {key: slow[key]["delay_max_ns"] / typical[key]["delay_max_ns"] for key in typical},
        fast_corner: {key: fast[key]["delay_min_ns"] / typical[key]["delay_min_ns"] for key in typical},
    }

    # Ratios by corner and side
    print(f"{'corner':14} {'cells':9} {'arcs':>5} {'min':>6} {'median':>6} {'max':>6}")
    for corner, by_arc in ratios.items():
        for side in ("driver", "receiver", "all"):
            values = [ratio for key, ratio in by_arc.items() if side == "all" or typical[key]["side"] == side]
            if not values:
                fail(f"no {side} arc at {corner}")
            print(f"{corner:14} {side:9} {len(values):5d} {min(values):6.3f} {statistics.median(values):6.3f} "
                  f"{max(values):6.3f}")

    faults = []
    slowest = max(ratios[slow_corner].items(), key=lambda item: item[1])
    fastest = min(ratios[fast_corner].items(), key=lambda item: item[1])
    if min(ratios[slow_corner].values()) <= 1.0:
        faults.append(f"an arc is not slower at {slow_corner} than at {typical_corner}")
    if max(ratios[fast_corner].values()) >= 1.0:
        faults.append(f"an arc is not faster at {fast_corner} than at {typical_corner}")

    # Factors, rounded away from the typical view
    derates = read_derates(sdc)
    ocv_late = derates.get(("design", "cell_delay", "late"))
    ocv_early = derates.get(("design", "cell_delay", "early"))
    if ocv_late is None or ocv_early is None:
        fail(f"{sdc}: no design-wide cell delay derate")
    late = math.ceil(slowest[1] * ocv_late * 100 - 1e-6) / 100
    early = math.floor(fastest[1] * ocv_early * 100 + 1e-6) / 100
    print(f"late:  {late:.2f} = {slowest[1]:.3f} x {ocv_late} rounded up "
          f"({slowest[0][0]} {slowest[0][2]} to {slowest[0][1]} {slowest[0][3]}, {typical[slowest[0]]['cell']})")
    print(f"early: {early:.2f} = {fastest[1]:.3f} x {ocv_early} rounded down "
          f"({fastest[0][0]} {fastest[0][2]} to {fastest[0][1]} {fastest[0][3]}, {typical[fastest[0]]['cell']})")

    # The SDC against the factors
    memory_targets = {target for target, _, _ in derates if target != "design"}
    if not memory_targets:
        faults.append(f"{sdc} derates no memory cell")
    for target in sorted(memory_targets):
        for kind, side, bound in (("cell_delay", "late", late), ("cell_check", "late", late),
                                  ("cell_delay", "early", early), ("cell_check", "early", early)):
            value = derates.get((target, kind, side))
            if value is None:
                faults.append(f"{sdc}: {target} has no {side} {kind} derate")
            elif (side == "late" and value < bound) or (side == "early" and value > bound):
                faults.append(f"{sdc}: {target} {side} {kind} is {value}, the measured factor is {bound:.2f}")

    for fault in faults:
        print(f"FAULT: {fault}")
    if faults:
        fail(f"{len(faults)} faults")
    print(f"memory derate: {sdc} holds late {late:.2f} and early {early:.2f} or beyond on the memory cells")


if __name__ == "__main__":
    main()
