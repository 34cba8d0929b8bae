#!/usr/bin/env python3
"""Clock-to-output delays of the timing views must fall from the slow corner to the fast one.

usage: view_delays.py SLOW.lib TYPICAL.lib FAST.lib

A view written with several corners loaded can carry the slow corner's delays under the fast corner's
name, which hides hold misses at the top. Every output's clock-to-output arc is compared between the
views: the smallest and the largest table value must each be lower at every faster corner.
"""

import re
import sys


def fail(message):
    print(f"view delays: {message}")
    sys.exit(1)


# Output pin -> (smallest, largest) value of its clock-to-output tables
def read_arcs(path):
    try:
        with open(path) as liberty:
            text = liberty.read()
    except OSError as error:
        fail(f"{path}: {error.strerror}")
    arcs = {}
    for pin in re.finditer(r'^\s*pin\("?([^")]+)"?\)\s*\{(.*?)^\s{4}\}', text, re.M | re.S):
        name, body = pin.group(1), pin.group(2)
        if not re.search(r"direction\s*:\s*output\s*;", body):
            continue
        values = []
        for timing in re.finditer(r"timing\(\)\s*\{(.*?)\n\s{6}\}", body, re.S):
            group = timing.group(1)
            if not re.search(r"timing_type\s*:\s*(rising_edge|falling_edge)\s*;", group):
                continue
            for table in re.finditer(r"cell_(?:rise|fall)\([^)]*\)\s*\{\s*values\((.*?)\);", group, re.S):
                numbers = re.findall(r"-?\d+(?:\.\d+)?(?:[eE][-+]?\d+)?", table.group(1))
                if not numbers:
                    fail(f"{path}: pin {name} has a delay table without values")
                values.extend(float(number) for number in numbers)
        if values:
            arcs[name] = (min(values), max(values))
    if not arcs:
        fail(f"{path}: no clock-to-output arc found")
    return arcs


def main():
    if len(sys.argv) != 4:
        fail("usage: view_delays.py SLOW.lib TYPICAL.lib FAST.lib")
    paths = sys.argv[1:]
    views = [read_arcs(path) for path in paths]
    pins = set(views[0])
    for path, arcs in zip(paths[1:], views[1:]):
        if set(arcs) != pins:
            fail(f"{path} times {len(arcs)} outputs, {paths[0]} times {len(pins)}")

    faults = []
    for pin in sorted(pins):
        for slower, faster, slower_path, faster_path in ((views[0], views[1], paths[0], paths[1]),
                                                         (views[1], views[2], paths[1], paths[2])):
            for index, kind in ((0, "smallest"), (1, "largest")):
                if not faster[pin][index] < slower[pin][index]:
                    faults.append(f"{pin}: {kind} clock-to-output {faster[pin][index]:g} ns in {faster_path} "
                                  f"is not below {slower[pin][index]:g} ns in {slower_path}")
    for fault in faults[:10]:
        print(f"view delays: {fault}")
    if faults:
        fail(f"{len(faults)} faults on {len(pins)} outputs")

    ratio = max(views[2][pin][0] / views[0][pin][0] for pin in pins)
    smallest = [min(arcs[pin][0] for pin in pins) for arcs in views]
    print(f"view delays: {len(pins)} outputs, clock-to-output falls at every faster corner; smallest "
          f"{smallest[0]:.3f} / {smallest[1]:.3f} / {smallest[2]:.3f} ns, fast over slow at most {ratio:.2f}")


if __name__ == "__main__":
    main()
