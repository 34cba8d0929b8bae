#!/usr/bin/env python3
"""Least groups for the flow's own spare cover problem, to judge its greedy cover against an optimum."""

import argparse
import math
import os
import sys
import time
from collections import defaultdict

import numpy as np
from ortools.sat.python import cp_model

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import spare_cover  # noqa: E402


def fail(message):
    print(f"ROW COVER FAIL: {message}")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("problem", help="spare_cover.txt that the spare script wrote")
    parser.add_argument("chosen", help="spare_cover_chosen.txt, the flow's own choice")
    parser.add_argument("--time-limit", type=float, default=120.0, help="solver seconds")
    parser.add_argument("--threads", type=int, default=8)
    arguments = parser.parse_args()

    settings, ids, sites, shapes, fixed, points = spare_cover.read_problem(arguments.problem)
    reach = settings["reach"]
    width = settings["width"]
    row_height = settings["row_height"]
    if not os.path.exists(arguments.chosen):
        fail(f"{arguments.chosen} not found")
    with open(arguments.chosen) as chosen_file:
        flow_choice = [line.strip() for line in chosen_file if line.strip()]
    if not flow_choice:
        fail(f"{arguments.chosen} names no site")
    start = time.monotonic()

    # Points left open by the fixed groups
    reached = np.zeros(len(points), dtype=bool)
    for x, y, _ in fixed:
        reached |= np.hypot(points[:, 0] - x, points[:, 1] - y) <= reach
    open_points = np.nonzero(~reached)[0]

    # Free sites and the open points each one reaches
    blocked = np.array([any(spare_cover.clash(sites[index], shapes[index], (x, y), shape, width, row_height)
                            for x, y, shape in fixed) for index in range(len(sites))])
    tile_of_point = defaultdict(list)
    for index in open_points:
        tile_of_point[(int(points[index, 0] // reach), int(points[index, 1] // reach))].append(index)
    tile_of_point = {tile: np.array(members) for tile, members in tile_of_point.items()}
    sites_of_point = defaultdict(list)
    for index, (x, y) in enumerate(sites):
        if blocked[index]:
            continue
        tile_x, tile_y = int(x // reach), int(y // reach)
        near = [tile_of_point[(tile_x + dx, tile_y + dy)] for dx in (-1, 0, 1) for dy in (-1, 0, 1)
                if (tile_x + dx, tile_y + dy) in tile_of_point]
        if not near:
            continue
        near = np.concatenate(near)
        for point in near[np.hypot(points[near, 0] - x, points[near, 1] - y) <= reach]:
            sites_of_point[int(point)].append(index)
    missing = [index for index in open_points if int(index) not in sites_of_point]
    if missing:
        fail(f"{len(missing)} points out of reach of every free site")
    cover_sets = sorted({tuple(members) for members in sites_of_point.values()})
    used_sites = sorted({index for members in cover_sets for index in members})

    # Integer program
    # Two chosen groups must not clash on the rows, as in the flow's own cover.
    model = cp_model.CpModel()
    used = {index: model.NewBoolVar(f"site_{index}") for index in used_sites}
    for members in cover_sets:
        model.AddBoolOr([used[index] for index in members])
    tile_of_site = defaultdict(list)
    for index in used_sites:
        tile_of_site[(int(sites[index, 0] // width), int(sites[index, 1] // (4.0 * row_height)))].append(index)
    for (tile_x, tile_y), members in tile_of_site.items():
        near = [other for dx in (-1, 0, 1) for dy in (-1, 0, 1) for other in tile_of_site.get((tile_x + dx, tile_y + dy), [])]
        for index in members:
            for other in near:
                if other > index and spare_cover.clash(sites[index], shapes[index], sites[other], shapes[other],
                                                       width, row_height):
                    model.AddBoolOr([used[index].Not(), used[other].Not()])
    model.Minimize(sum(used.values()))
    solver = cp_model.CpSolver()
    solver.parameters.max_time_in_seconds = arguments.time_limit
    solver.parameters.num_workers = arguments.threads
    status = solver.Solve(model)
    status_name = solver.StatusName(status)
    if status not in (cp_model.OPTIMAL, cp_model.FEASIBLE):
        fail(f"solver ended with {status_name}, no cover found")
    groups = round(solver.ObjectiveValue())
    bound = math.ceil(solver.BestObjectiveBound() - 1e-6)

    print(f"problem                {arguments.problem}")
    print(f"reach                  {reach:g} um")
    print(f"points                 {len(points)}, {len(open_points)} open after {len(fixed)} fixed groups")
    print(f"program                {len(used_sites)} free sites, {len(cover_sets)} distinct cover sets")
    print(f"solver                 {status_name}, {time.monotonic() - start:.1f} s with {arguments.threads} threads, "
          f"limit {arguments.time_limit:g} s")
    print(f"flow's cover           {len(flow_choice)} groups, {len(flow_choice) + len(fixed)} with the fixed ones")
    if status == cp_model.OPTIMAL:
        print(f"ROW COVER: {groups} groups, {groups + len(fixed)} with the fixed ones")
    else:
        print(f"ROW COVER BOUND: {bound} to {groups} groups, {bound + len(fixed)} to {groups + len(fixed)} "
              f"with the fixed ones")


if __name__ == "__main__":
    main()
