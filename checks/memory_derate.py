#!/usr/bin/env python3
"""Memory derates of the SDC against the cells that drive and receive the memory pins.

usage: memory_derate.py ELECTRICAL.sdc TYPICAL.tsv SLOW.tsv FAST.tsv --liberty LIB... --mode MODE.sdc...

The tables come from checks/memory_derate.tcl, one session a corner. Each arc's slow ratio is its late
delay at the slow corner over that at the typical one, and its fast ratio is its early delay at the
fast corner over that at the typical one. The memories have a typical view only, so their arcs must be
derated at least by the largest slow ratio (late) and the smallest fast ratio (early), and their setup
checks by the largest slow ratio, each with the design's on-chip variation on top, because a derate on
a library cell replaces the design-wide one for that cell.

The early check factor scales the memories' hold times, which are negative, so a factor under 1 tightens
them. Where the SDC gives the checks a larger factor, the hold uncertainty at the memory clock pins must
make up the difference: for every hold time h of the memories' Liberty, h x factor + pin uncertainty must
be at least h x early bound + the mode's hold uncertainty, in every mode.
"""

import argparse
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


# Every hold time of a Liberty file
def read_hold_times(path):
    try:
        with open(path) as liberty:
            text = liberty.read()
    except OSError as error:
        fail(f"{path}: {error.strerror}")
    times = []
    for start in re.finditer(r"\btiming\s*\(\s*\)\s*\{", text):
        depth, end = 1, start.end()
        while depth and end < len(text):
            depth += {"{": 1, "}": -1}.get(text[end], 0)
            end += 1
        block = text[start.end():end]
        kind = re.search(r"timing_type\s*:\s*\"?(\w+)", block)
        if not kind or kind.group(1) != "hold_rising":
            continue
        for table in re.findall(r"values\s*\(([^;]*)\)\s*;", block):
            try:
                times += [float(value) for value in re.findall(r"[-+]?[0-9][0-9.eE+-]*", table)]
            except ValueError:
                fail(f"{path}: unreadable hold table {table.strip()}")
    if not times:
        fail(f"{path}: no hold time")
    return times


# Hold uncertainty of set_clock_uncertainty lines, by target ("[all_clocks]" or a variable)
def read_hold_uncertainty(path):
    try:
        with open(path) as sdc:
            lines = sdc.readlines()
    except OSError as error:
        fail(f"{path}: {error.strerror}")
    found = {}
    for line in lines:
        words = line.split("#", 1)[0].split()
        if not words or words[0] != "set_clock_uncertainty" or "-hold" not in words:
            continue
        others = [word for word in words[1:] if not word.startswith("-")]
        try:
            found[" ".join(others[1:])] = float(others[0])
        except (IndexError, ValueError):
            fail(f"{path}: unreadable uncertainty: {line.strip()}")
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("sdc")
    parser.add_argument("tables", nargs=3)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--mode", nargs="+", required=True)
    arguments = parser.parse_args()
    sdc = arguments.sdc
    typical_corner, typical = read_arcs(arguments.tables[0], "tt_")
    slow_corner, slow = read_arcs(arguments.tables[1], "ss_")
    fast_corner, fast = read_arcs(arguments.tables[2], "ff_")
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
                                  ("cell_delay", "early", early)):
            value = derates.get((target, kind, side))
            if value is None:
                faults.append(f"{sdc}: {target} has no {side} {kind} derate")
            elif (side == "late" and value < bound) or (side == "early" and value > bound):
                faults.append(f"{sdc}: {target} {side} {kind} is {value}, the measured factor is {bound:.2f}")

    # Hold checks at the memory pins against the early bound, in every mode
    hold_times = sorted({time for path in arguments.liberty for time in read_hold_times(path)})
    pin_uncertainty = {target: value for target, value in read_hold_uncertainty(sdc).items()
                       if "sram_clock_pins" in target}
    if len(pin_uncertainty) > 1:
        faults.append(f"{sdc}: more than one hold uncertainty on the memory clock pins")
    for target in sorted(memory_targets):
        factor = derates.get((target, "cell_check", "early"))
        if factor is None:
            faults.append(f"{sdc}: {target} has no early cell_check derate")
            continue
        for mode in arguments.mode:
            design = read_hold_uncertainty(mode).get("[all_clocks]")
            if design is None:
                fail(f"{mode}: no hold uncertainty on [all_clocks]")
            pin = next(iter(pin_uncertainty.values()), design)
            for time in hold_times:
                have = time * factor + pin
                need = time * early + design
                if have < need - 1e-9:
                    faults.append(f"{mode}: hold time {time} ns at {target} takes {have:.4f} ns with factor "
                                  f"{factor} and uncertainty {pin}, below {need:.4f} ns at the early bound")
        print(f"hold:  {target} check factor {factor}, memory clock pin uncertainty "
              f"{next(iter(pin_uncertainty.values()), 'none')}, hold times {hold_times[0]} to {hold_times[-1]} ns")

    for fault in faults:
        print(f"FAULT: {fault}")
    if faults:
        fail(f"{len(faults)} faults")
    print(f"memory derate: {sdc} holds late {late:.2f} and early {early:.2f} or beyond on the memory cells, "
          f"and their hold checks at least as tight as the early bound makes them")


if __name__ == "__main__":
    main()
