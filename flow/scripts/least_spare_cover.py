#!/usr/bin/env python3
"""Least number of spare groups that reach every logic cell of a placed DEF, by integer program."""

import argparse
import math
import os
import re
import sys
import time

import numpy as np
from ortools.sat.python import cp_model

SCRIPT_DIR = os.path.dirname(os.path.abspath(__file__))

# Cells the spare check counts in a group; the tie cell is placed too but is not one of them
COUNTED_KINDS = {"nand2", "nor2", "aoi21", "mux2", "xor2", "inv", "buf", "flop0", "flop1"}

ROTATED = {"E", "W", "FE", "FW"}


def fail(message):
    print(f"LEAST COVER FAIL: {message}")
    sys.exit(1)


def parse_arguments():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", metavar="DEF")
    parser.add_argument("--lef", action="append", default=[], required=True,
                        help="LEF with cell and macro sizes, repeatable")
    parser.add_argument("--reach", type=float, default=150.0, help="um from a logic cell to a group")
    parser.add_argument("--step", type=float, default=20.0, help="candidate grid pitch in um")
    parser.add_argument("--spares", default=os.path.join(SCRIPT_DIR, "spares.tcl"),
                        help="spare insertion script that holds the group shape and macro keep-out")
    parser.add_argument("--keepout", type=float,
                        help="um that a wide group keeps from a macro, by default the spare script's")
    parser.add_argument("--time-limit", type=float, default=1500.0, help="solver seconds")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--cluster", type=int, default=0,
                        help="groups that must stand near the heap's sibling compare, as B0 needs")
    parser.add_argument("--cluster-reach", type=float, default=75.0,
                        help="um from the compare registers' centroid to each of those groups")
    parser.add_argument("--allow-bound", action="store_true",
                        help="exit 0 when only a bound is found")
    return parser.parse_args()


# LEF sizes and classes
def read_lefs(paths):
    masters = {}
    for path in paths:
        name = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name = words[1]
                    masters[name] = {"class": "", "size": None}
                elif name and words[0] == "CLASS":
                    masters[name]["class"] = " ".join(words[1:]).rstrip(" ;")
                elif name and words[0] == "SIZE":
                    masters[name]["size"] = (float(words[1]), float(words[3]))
                elif name and words[0] == "END" and len(words) > 1 and words[1] == name:
                    name = None
    return masters


# Group shape and keep-out from the spare script
def read_spare_shape(path, masters):
    with open(path) as script:
        text = script.read()
    settings = {}
    for key in ("column_width", "group_left", "macro_keepout"):
        match = re.search(rf"^set {key} (\S+)", text, re.MULTILINE)
        if not match:
            fail(f"no {key} in {path}")
        settings[key] = float(match.group(1))
    match = re.search(r"^set spare_kinds \{(.*?)^\}", text, re.MULTILINE | re.DOTALL)
    if not match:
        fail(f"no spare_kinds in {path}")
    words = match.group(1).split()
    if len(words) % 4 != 0 or not words:
        fail(f"spare_kinds in {path} is not a list of kind, master, column and row")
    kinds = []
    for index in range(0, len(words), 4):
        kind, master, column, row = words[index:index + 4]
        if master not in masters or masters[master]["size"] is None:
            fail(f"spare master {master} not in the LEFs")
        kinds.append((kind, master, int(column), int(row)))
    if {kind for kind, _, _, _ in kinds} & COUNTED_KINDS != COUNTED_KINDS:
        fail(f"spare_kinds in {path} lacks one of {sorted(COUNTED_KINDS)}")

    # Cell centres about the site, which lies on the boundary between the group's two rows.
    # The spare check places a group at the mean of all its cells' centres, the tie cell included.
    column_width = settings["column_width"]
    left = settings["group_left"]
    right = 0.0
    centres = []
    for kind, master, column, row in kinds:
        width = masters[master]["size"][0]
        x0 = left + column * column_width
        right = max(right, x0 + width)
        centres.append(x0 + width / 2)

    # Narrow group of four rows for the edge strips, about a site on the middle boundary
    match = re.search(r"^set narrow_half (\S+)", text, re.MULTILINE)
    layout = re.search(r"^set narrow_layout \{(.*?)^\}", text, re.MULTILINE | re.DOTALL)
    if not match or not layout:
        fail(f"no narrow_half or narrow_layout in {path}")
    narrow_half = float(match.group(1))
    places = dict((kind, (float(x), int(row)))
                  for kind, x, row in re.findall(r"(\w+)\s+\{\s*(\S+)\s+(\S+)\s*\}", layout.group(1)))
    masters_of = {kind: master for kind, master, _, _ in kinds}
    if set(places) != set(masters_of):
        fail(f"narrow_layout in {path} does not hold the kinds of spare_kinds")
    narrow_x = [places[kind][0] + masters[masters_of[kind]]["size"][0] / 2 for kind in places]
    narrow_row = [places[kind][1] + 0.5 for kind in places]

    return {
        "narrow_half": narrow_half,
        "narrow_offset": (sum(narrow_x) / len(narrow_x) - narrow_half, sum(narrow_row) / len(narrow_row) - 2.0),
        "offset": sum(centres) / len(centres),
        "left": left,
        "right": right,
        "keepout": settings["macro_keepout"],
        "counted": len([kind for kind, _, _, _ in kinds if kind in COUNTED_KINDS]),
        "placed": len(kinds),
    }


# DEF rows, components and blockages
def read_def(path):
    with open(path) as def_file:
        text = def_file.read()
    match = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.MULTILINE)
    if not match:
        fail("no UNITS DISTANCE MICRONS in the DEF")
    dbu = float(match.group(1))

    rows = []
    for match in re.finditer(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)",
                             text, re.MULTILINE):
        x, y, count_x, count_y, step_x, step_y = (int(value) for value in match.groups())
        if count_y != 1:
            fail("vertical rows are not handled")
        rows.append((x / dbu, y / dbu, (x + count_x * step_x) / dbu))
    if not rows:
        fail("no ROW in the DEF")

    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.MULTILINE | re.DOTALL)
    if not section:
        fail("no COMPONENTS section in the DEF")
    components = []
    pattern = re.compile(r"-\s+(\S+)\s+(\S+)(.*)")
    place = re.compile(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
    for statement in section.group(1).split(";"):
        statement = statement.strip()
        if not statement:
            continue
        match = pattern.match(statement)
        if not match:
            fail(f"component not parsed: {statement[:80]}")
        name, master, rest = match.groups()
        location = place.search(rest)
        if not location:
            fail(f"component {name} is not placed")
        components.append((name, master, int(location.group(2)) / dbu, int(location.group(3)) / dbu,
                           location.group(4)))

    blockages = []
    section = re.search(r"^BLOCKAGES \d+ ;(.*?)^END BLOCKAGES", text, re.MULTILINE | re.DOTALL)
    if section:
        for statement in section.group(1).split(";"):
            if "PLACEMENT" not in statement:
                continue
            for rect in re.finditer(r"RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)",
                                    statement):
                x0, y0, x1, y1 = (int(value) / dbu for value in rect.groups())
                blockages.append((x0, y0, x1, y1))
    return rows, components, blockages


def bit_mask(indices):
    if not indices:
        return 0
    bits = np.zeros(max(indices) + 1, dtype=bool)
    bits[list(indices)] = True
    return int.from_bytes(np.packbits(bits, bitorder="little").tobytes(), "little")


# A cover set that holds a smaller one is met whenever the smaller one is. Sets are kept as integer
# bit masks and a kept set is filed under its lowest site, which any superset must contain.
def drop_supersets(sets):
    kept = []
    by_lowest = {}
    for members in sorted(sets, key=len):
        mask = bit_mask(members)
        if any(other & mask == other for index in members for other in by_lowest.get(index, ())):
            continue
        kept.append(members)
        by_lowest.setdefault(min(members), []).append(mask)
    return kept


# A site whose cover sets all hold another site can give way to that site. Of two sites in
# exactly the same sets the higher index goes.
def drop_dominated_sites(sets, sites):
    numbers_of = {site: [] for site in sites}
    members_of = {}
    for number, members in enumerate(sets):
        for site in members:
            numbers_of[site].append(number)
            members_of.setdefault(site, []).append(members)
    holding = {site: bit_mask(numbers) for site, numbers in numbers_of.items()}
    kept = set()
    for site, mask in holding.items():
        if mask == 0:
            continue
        narrowest = min(members_of[site], key=len)
        dominated = False
        for other in narrowest:
            if other == site:
                continue
            other_mask = holding[other]
            if other_mask & mask == mask and (other_mask != mask or other < site):
                dominated = True
                break
        if not dominated:
            kept.add(site)
    return kept


def main():
    arguments = parse_arguments()
    start = time.monotonic()
    masters = read_lefs(arguments.lef)
    shape = read_spare_shape(arguments.spares, masters)
    rows, components, blockages = read_def(arguments.def_file)
    if arguments.keepout is not None:
        shape["keepout"] = arguments.keepout

    # Logic cells and macros, as the spare check takes them
    logic = []
    macros = []
    instance_count = 0
    spare_groups = set()
    for name, master, x, y, orientation in components:
        if master not in masters or masters[master]["size"] is None:
            fail(f"master {master} of {name} not in the LEFs")
        width, height = masters[master]["size"]
        if orientation in ROTATED:
            width, height = height, width
        kind = masters[master]["class"]
        if kind == "BLOCK":
            macros.append((x, y, x + width, y + height))
            continue
        if kind != "CORE" or re.search(r"__(tap|fill|decap)", master):
            continue
        spare = re.match(r"spare_g(\d+)_[a-z0-9]+$", name)
        if spare:
            spare_groups.add(spare.group(1))
            continue
        instance_count += 1
        if re.search(r"__(diode|conb)", master):
            continue
        logic.append((x + width / 2, y + height / 2))
    if not logic:
        fail("no logic cells")

    # A centre over a macro goes to the nearest macro edge, where legalization will take it.
    cells = np.array(logic)
    for x0, y0, x1, y1 in macros:
        inside = (cells[:, 0] > x0) & (cells[:, 0] < x1) & (cells[:, 1] > y0) & (cells[:, 1] < y1)
        for index in np.nonzero(inside)[0]:
            x, y = cells[index]
            exits = [(x - x0, x0, y), (x1 - x, x1, y), (y - y0, x, y0), (y1 - y, x, y1)]
            cells[index] = min(exits)[1:]

    # Row spans by row index
    heights = np.diff(sorted({row[1] for row in rows}))
    if heights.size == 0:
        fail("fewer than two row heights in the DEF")
    row_height = float(heights.min())
    origin = min(row[1] for row in rows)
    spans = {}
    for x0, y, x1 in rows:
        spans.setdefault(round((y - origin) / row_height), []).append((x0, x1))
    for index, pieces in spans.items():
        merged = []
        for x0, x1 in sorted(pieces):
            if merged and x0 <= merged[-1][1] + 0.01:
                merged[-1][1] = max(merged[-1][1], x1)
            else:
                merged.append([x0, x1])
        spans[index] = merged

    keepouts = [(x0 - shape["keepout"], y0 - shape["keepout"], x1 + shape["keepout"], y1 + shape["keepout"])
                for x0, y0, x1, y1 in macros] + blockages

    def group_fits(site_x, boundary):
        for index in (boundary - 1, boundary):
            if not any(site_x + shape["left"] - 1.0 >= x0 and site_x + shape["right"] + 1.0 <= x1
                       for x0, x1 in spans.get(index, [])):
                return False
        y = origin + boundary * row_height
        for kx0, ky0, kx1, ky1 in keepouts:
            if (site_x + shape["right"] > kx0 and site_x + shape["left"] < kx1
                    and y + row_height > ky0 and y - row_height < ky1):
                return False
        return True

    # Candidate group positions
    # A group straddles the boundary above an even row, so a grid line north-south is moved to
    # the nearest such boundary. East-west the group centre lies on the grid itself.
    step = arguments.step
    boundaries = sorted(index for index in spans if index % 2 == 1 and index - 1 in spans)
    boundary_y = np.array([origin + index * row_height for index in boundaries])
    grid_boundaries = set()
    low = math.floor(boundary_y.min() / step)
    high = math.ceil(boundary_y.max() / step)
    for line in range(low, high + 1):
        grid_boundaries.add(boundaries[int(np.argmin(np.abs(boundary_y - line * step)))])
    x_low = min(row[0] for row in rows)
    x_high = max(row[2] for row in rows)
    candidates = []
    shapes = []
    for boundary in sorted(grid_boundaries):
        y = origin + boundary * row_height
        for column in range(math.ceil(x_low / step), math.floor(x_high / step) + 1):
            x = column * step
            if group_fits(x - shape["offset"], boundary):
                candidates.append((x, y))
                shapes.append("wide")

    # Narrow groups go where a wide one does not fit, in any span common to four rows, as the
    # spare script places them. The spare script gives them no macro keep-out.
    half = shape["narrow_half"]
    offset_x, offset_rows = shape["narrow_offset"]
    for boundary in sorted(grid_boundaries):
        common = spans.get(boundary - 2)
        for index in range(boundary - 1, boundary + 2):
            if common is None or index not in spans:
                common = None
                break
            common = [(max(a0, b0), min(a1, b1)) for a0, a1 in common for b0, b1 in spans[index]
                      if min(a1, b1) > max(a0, b0)]
        y = origin + boundary * row_height
        for x0, x1 in common or []:
            x = x0 + half + 0.5
            while x + half + 0.5 <= x1:
                if not group_fits(x, boundary):
                    candidates.append((x + offset_x, y + offset_rows * row_height))
                    shapes.append("narrow")
                x += step
    if not candidates:
        fail("no candidate group position")
    sites = np.array(candidates)

    # Sites near the heap compare, which the reduction must keep
    cluster_sites = np.zeros(0, dtype=np.int64)
    if arguments.cluster:
        compare = [(x, y) for name, master, x, y, _ in components
                   if re.match(r"u_heap[./].*(left|right)_child", name.replace("\\", "")) and re.search(r"__s?e?df", master)]
        if not compare:
            fail("no heap compare register found for --cluster")
        centre = np.mean(np.array(compare), axis=0)
        cluster_sites = np.nonzero(np.hypot(sites[:, 0] - centre[0], sites[:, 1] - centre[1])
                                   <= arguments.cluster_reach)[0]
        if len(cluster_sites) < arguments.cluster:
            fail(f"only {len(cluster_sites)} candidates within {arguments.cluster_reach:g} um of the heap compare")

    # Candidates in reach of each logic cell, by tiles of the reach
    reach = arguments.reach
    tile_of_site = {}
    for index, (x, y) in enumerate(sites):
        tile_of_site.setdefault((int(x // reach), int(y // reach)), []).append(index)
    tile_of_cell = {}
    for index, (x, y) in enumerate(cells):
        tile_of_cell.setdefault((int(x // reach), int(y // reach)), []).append(index)
    cover_sets = {}
    unreached = []
    for (tile_x, tile_y), members in tile_of_cell.items():
        near = [index for dx in (-1, 0, 1) for dy in (-1, 0, 1)
                for index in tile_of_site.get((tile_x + dx, tile_y + dy), [])]
        near = np.array(sorted(near), dtype=np.int64)
        points = cells[members]
        if near.size == 0:
            unreached.extend(members)
            continue
        delta = points[:, None, :] - sites[near][None, :, :]
        inside = (delta ** 2).sum(axis=2) <= reach * reach + 1e-6
        for row, member in zip(inside, members):
            reached = near[row]
            if reached.size == 0:
                unreached.append(member)
                continue
            key = reached.tobytes()
            cover_sets[key] = cover_sets.get(key, 0) + 1
    if unreached:
        for index in unreached[:10]:
            print(f"logic cell at ({cells[index][0]:.1f}, {cells[index][1]:.1f}) has no candidate within {reach:g} um")
        fail(f"{len(unreached)} logic cells out of reach of every candidate")

    # Reduction to a smaller program with the same optimum
    # Rounds are stopped at two because each takes seconds and the solver's presolve does the same.
    rows_left = [frozenset(np.frombuffer(key, dtype=np.int64).tolist()) for key in cover_sets]
    columns_left = set(range(len(sites)))
    for _ in range(2):
        rows_left = drop_supersets(rows_left)
        columns_left = drop_dominated_sites(rows_left, columns_left) | set(cluster_sites.tolist())
        rows_left = {frozenset(members & columns_left) for members in rows_left}
    rows_left = drop_supersets(rows_left)
    kept = sorted(sorted(members) for members in rows_left)
    prepared = time.monotonic() - start

    # Integer program
    model = cp_model.CpModel()
    used = [model.NewBoolVar(f"site_{index}") for index in range(len(sites))]
    for members in kept:
        model.AddBoolOr([used[int(index)] for index in members])
    if arguments.cluster:
        model.Add(sum(used[int(index)] for index in cluster_sites) >= arguments.cluster)
    model.Minimize(sum(used))
    solver = cp_model.CpSolver()
    solver.parameters.max_time_in_seconds = arguments.time_limit
    solver.parameters.num_workers = arguments.threads
    status = solver.Solve(model)
    solved = time.monotonic() - start - prepared
    status_name = solver.StatusName(status)

    # Report
    print(f"layout                 {arguments.def_file}")
    print(f"reach                  {reach:g} um, centre of logic cell to centre of group")
    print(f"grid                   {step:g} um east-west, the two-row boundary nearest every {step:g} um "
          f"north-south, groups {shape['keepout']:g} um clear of macros")
    print(f"candidate positions    {shapes.count('wide')} wide, {shapes.count('narrow')} narrow")
    print(f"logic cells            {len(cells)} ({len(cover_sets)} distinct cover sets)")
    print(f"program                {len(columns_left)} sites and {len(kept)} cover sets after dominance")
    print(f"spare groups in layout {len(spare_groups)} (not counted)")
    if arguments.cluster:
        print(f"cluster                {arguments.cluster} groups within {arguments.cluster_reach:g} um of "
              f"({centre[0]:.1f}, {centre[1]:.1f}), {len(compare)} compare registers, overlaps allowed")
    print(f"solver status          {status_name}")
    print(f"preparation time       {prepared:.1f} s")
    print(f"solve time             {solved:.1f} s with {arguments.threads} threads, limit {arguments.time_limit:g} s")

    if status not in (cp_model.OPTIMAL, cp_model.FEASIBLE):
        fail(f"solver ended with {status_name}, no cover found")
    groups = round(solver.ObjectiveValue())
    bound = math.ceil(solver.BestObjectiveBound() - 1e-6)
    chosen_sites = [index for index in range(len(sites)) if solver.Value(used[index])]
    total = instance_count + groups * shape["placed"]
    share = 100.0 * groups * shape["counted"] / total
    if status == cp_model.OPTIMAL:
        print(f"least groups           {groups}")
    else:
        print(f"least groups           between {bound} and {groups}, not proven")
    print(f"chosen groups          {sum(shapes[index] == 'wide' for index in chosen_sites)} wide, "
          f"{sum(shapes[index] == 'narrow' for index in chosen_sites)} narrow")
    print(f"share                  {share:.2f}% ({groups} groups of {shape['counted']} cells, "
          f"{total} instances with {shape['placed']} per group)")
    distances = np.full(len(cells), np.inf)
    for index in chosen_sites:
        distances = np.minimum(distances, np.hypot(cells[:, 0] - sites[index, 0], cells[:, 1] - sites[index, 1]))
    print(f"farthest logic cell    {distances.max():.1f} um from a chosen group")
    if distances.max() > reach + 1e-6:
        fail("the solution leaves a logic cell out of reach")

    if status != cp_model.OPTIMAL:
        print(f"LEAST COVER BOUND: {bound} to {groups} groups at {reach:g} um")
        sys.exit(0 if arguments.allow_bound else 1)
    print(f"LEAST COVER: {groups} groups at {reach:g} um")


if __name__ == "__main__":
    main()
