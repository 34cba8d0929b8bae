#!/usr/bin/env python3
"""Gate enable observation registers of a stitched netlist: observation_check.py NETLIST CHAINS"""

import re
import sys

BUFFER_CELL = re.compile(r"__(buf|bufbuf|clkbuf|dlygate|dlymetal|clkdlybuf)[a-z0-9]*_[0-9]+$")
INVERTER_CELL = re.compile(r"__(inv|clkinv|bufinv)_[0-9]+$")
OUTPUT_PINS = ("X", "Y", "Q", "Q_N", "GCLK", "HI", "LO")
MEMORIES = [f"u_heap_bank{bank}" for bank in (0, 1)] + [f"u_bitmap_bank{bank}" for bank in (0, 1)] \
    + [f"u_stage_bank{bank}" for bank in range(4)] + ["u_group_map"]
STAGING = [f"u_stage_bank{bank}" for bank in range(4)]


def unescape(name):
    name = name.strip()
    return name[1:].strip() if name.startswith("\\") else name


def read_cells(path):
    text = open(path).read()
    body = text[text.index(";", text.index("module")) + 1:]
    cells = {}
    pattern = re.compile(r"^\s*(sky130_fd_sc_hd__\w+)\s+(\\\S+|\w+)\s*\((.*?)\)\s*;", re.S | re.M)
    for master, name, ports in pattern.findall(body):
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+)\s*\)", ports):
            pins[pin] = unescape(net)
        cells[unescape(name)] = (master, pins)
    return cells


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    netlist, chains = sys.argv[1:]
    cells = read_cells(netlist)
    if not cells:
        sys.exit(f"observation: no standard cells read from {netlist}")

    drivers = {}
    for name, (master, pins) in cells.items():
        for pin in OUTPUT_PINS:
            if pin in pins:
                drivers[pins[pin]] = name

    chained = set()
    for line in open(chains):
        fields = line.split()
        if fields and fields[0] == "cell":
            chained.add(fields[-1])

    # Source of a net behind buffers and inverters, which repair also strings in pairs, with the cells
    # passed and whether their count of inversions is odd
    def source(net):
        passed = []
        inverted = False
        while True:
            driver = drivers.get(net)
            if driver is None:
                return None, passed, inverted
            master, pins = cells[driver]
            if INVERTER_CELL.search(master):
                inverted = not inverted
            elif not BUFFER_CELL.search(master):
                return driver, passed, inverted
            passed.append(driver)
            net = pins["A"]

    expected = [(memory, f"{memory}.port0_gate_observed", f"{memory}.u_port0_gate.u_cell") for memory in MEMORIES]
    expected += [(memory, f"{memory}.g_port1.port1_gate_observed", f"{memory}.g_port1.u_port1_gate.u_cell")
                 for memory in STAGING]

    faults = []
    found = [name for name in cells if "gate_observed" in name]
    if len(found) != len(expected):
        faults.append(f"{len(found)} observation registers in the netlist, expected {len(expected)}")

    for memory, register, gate in expected:
        matches = [name for name in found if name.startswith(register + "$") or name == register]
        if len(matches) != 1:
            faults.append(f"{register}: {len(matches)} cells")
            continue
        flop = matches[0]
        master, pins = cells[flop]
        if not re.search(r"__sdf[a-z]*_[0-9]+$", master):
            faults.append(f"{flop}: {master} is not a scan flop")
        if flop not in chained:
            faults.append(f"{flop}: not in any scan chain")
        if gate not in cells:
            faults.append(f"{gate}: gate cell missing")
            continue
        gate_net = cells[gate][1].get("GATE")
        data_net = pins.get("D")
        gate_source, gate_buffers, gate_inverted = source(gate_net)
        data_source, data_buffers, data_inverted = source(data_net)
        if gate_source is None or data_source is None:
            faults.append(f"{flop}: D ({data_net}) or {gate} GATE ({gate_net}) has no driving cell")
        elif gate_source != data_source:
            faults.append(f"{flop}: D comes from {data_source}, the gate's enable from {gate_source}")
        elif gate_inverted != data_inverted:
            faults.append(f"{flop}: D and the gate's enable differ in polarity behind {data_source}")
        else:
            print(f"observation: {flop} D from {data_source} ({cells[data_source][0]}) through "
                  f"{len(data_buffers)} buffers, GATE through {len(gate_buffers)}")

    for fault in faults:
        print(f"observation: FAIL {fault}")
    if faults:
        sys.exit(f"observation: {len(faults)} faults")
    print(f"observation: {len(expected)} registers, each a scan flop in a chain, fed from its gate's enable")


if __name__ == "__main__":
    main()
