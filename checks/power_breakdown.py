#!/usr/bin/env python3
"""Workload power of a sign-off run, by group: memory clock pins, clock tree, clock gates, registers,
logic, repair buffers and port buffers."""

import argparse
import csv
import json
import os
import re
import sys

CLOCK_TREE = re.compile(r"^(clkbuf_|clkload|clkinv_|cts_|macro_clock_delay|apb_clock_delay)")
PORT_BUFFERS = re.compile(r"^(input|output)\d+$")
REPAIR_BUFFERS = re.compile(r"^(rebuffer|hold|load_slew|max_cap|max_length|antbuf|split|wire)\d+$|^macro_(input|output)")
SPARES = re.compile(r"^spare_")
PHYSICAL = re.compile(r"__(fill|tap|decap|diode|tapvpwrvgnd)")
CLOCK_GATE = re.compile(r"__s?dlclkp")
REGISTER = re.compile(r"__(s?df|s?edf|dlx|dlrt|sdl)")


def fail(message):
    print(f"POWER BREAKDOWN FAIL: {message}")
    sys.exit(1)


def parse_arguments():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("run", help="sign-off output folder of the whole run or of its power check")
    parser.add_argument("--liberty", action="append", default=[], required=True,
                        help="memory Liberty, for the energy of each clock edge; repeatable")
    return parser.parse_args()


# Energy of a clock edge on each memory clock pin, in pJ
def clock_pin_energy(paths):
    energy = {}
    for path in paths:
        cell = None
        pin = None
        in_power = False
        with open(path) as liberty:
            for line in liberty:
                match = re.match(r"\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", line)
                if match:
                    cell = match.group(1)
                match = re.match(r"\s*pin\s*\(\s*\"?(\w+)\"?\s*\)", line)
                if match:
                    pin = match.group(1)
                if re.match(r"\s*(rise|fall)_power", line):
                    in_power = True
                    continue
                match = re.match(r"\s*values\s*\(\s*\"([-\d.eE+]+)\"\s*\)", line)
                if in_power and match and cell and pin and pin.startswith("clk"):
                    energy.setdefault((cell, pin), set()).add(float(match.group(1)))
                in_power = False
    for key, values in energy.items():
        if len(values) != 1:
            fail(f"{key[0]}/{key[1]} charges {len(values)} different energies, so edges are not all alike")
        energy[key] = values.pop()
    if not energy:
        fail("no clock pin energy in the memory Liberty")
    return energy


# Toggle rate of every annotated pin, in toggles per second
def read_activity(path):
    activity = {}
    with open(path) as annotation:
        for line in annotation:
            match = re.match(r'set "::so::activity\((.*)\)" \{(\S+) (\S+)\}', line)
            if match:
                activity[match.group(1).replace("\\", "")] = float(match.group(2))
    if not activity:
        fail(f"no activity in {path}")
    return activity


def main():
    arguments = parse_arguments()
    power_dir = os.path.join(arguments.run, "power")
    table = os.path.join(power_dir, "instances.tsv")
    report = os.path.join(arguments.run, "report.json")
    annotation = os.path.join(arguments.run, "activity", "activity.tcl")
    for path in (table, report, annotation):
        if not os.path.exists(path):
            fail(f"missing {path}")

    figures = json.load(open(report)).get("figures", {})
    if "power_mw" not in figures:
        fail("the run reports no power_mw")
    energy = clock_pin_energy(arguments.liberty)
    activity = read_activity(annotation)

    groups = {name: 0.0 for name in ("memory clock pins", "memory other", "clock tree", "clock gates",
                                     "registers", "spare cells", "logic", "repair buffers", "port buffers",
                                     "physical")}
    counts = dict.fromkeys(groups, 0)
    memory_pins = []
    with open(table) as rows:
        for row in csv.DictReader(rows, delimiter="\t"):
            name = row["instance"]
            cell = row["cell"]
            total = float(row["total_w"]) * 1e3
            if cell.startswith("sky130_sram"):
                clock_total = 0.0
                for pin in ("clk0", "clk1"):
                    rate = activity.get(f"{name}.{pin}")
                    if rate is None:
                        fail(f"no activity on {name}/{pin}")
                    pin_power = energy[(cell, pin)] * rate * 1e-9
                    memory_pins.append((name, pin, rate / 2.0, pin_power))
                    clock_total += pin_power
                internal = float(row["internal_w"]) * 1e3
                if abs(internal - clock_total) > 1e-3 * max(internal, 1e-6) + 1e-6:
                    fail(f"{name}: internal power {internal:.4f} mW is not its clock pins' {clock_total:.4f} mW")
                group_total = {"memory clock pins": clock_total, "memory other": total - clock_total}
                for group, value in group_total.items():
                    groups[group] += value
                counts["memory clock pins"] += 1
                continue
            if PHYSICAL.search(cell):
                group = "physical"
            elif SPARES.match(name):
                group = "spare cells"
            elif CLOCK_TREE.match(name):
                group = "clock tree"
            elif CLOCK_GATE.search(cell):
                group = "clock gates"
            elif REGISTER.search(cell):
                group = "registers"
            elif PORT_BUFFERS.match(name):
                group = "port buffers"
            elif REPAIR_BUFFERS.match(name):
                group = "repair buffers"
            else:
                group = "logic"
            groups[group] += total
            counts[group] += 1

    counted = sum(groups.values())
    allowance = figures["power_mw"] - counted
    print(f"{'group':34s} {'cells':>7s} {'mW':>8s} {'share':>7s}")
    for group, value in groups.items():
        print(f"{group:34s} {counts[group]:7d} {value:8.3f} {100.0 * value / figures['power_mw']:6.1f}%")
    print(f"{'memory allowance of the limits':34s} {'':7s} {allowance:8.3f} {100.0 * allowance / figures['power_mw']:6.1f}%")
    print(f"{'total (sign-off power_mw)':34s} {'':7s} {figures['power_mw']:8.3f}")
    print()
    print(f"{'memory clock pin':38s} {'edges per us':>12s} {'mW':>8s}")
    for name, pin, rate, pin_power in sorted(memory_pins):
        print(f"{name + '/' + pin:38s} {rate * 1e-6:12.3f} {pin_power:8.3f}")
    if allowance < -1e-3:
        fail(f"the instances add up to {counted:.3f} mW, above the run's {figures['power_mw']:.3f} mW")


if __name__ == "__main__":
    main()
