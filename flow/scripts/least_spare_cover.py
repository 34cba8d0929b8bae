#!/usr/bin/env python3
"""Least number of spare groups that reach every point of every row, by integer program.

The problem file holds one item a line:
    reach R          um from a point of a row to the centre of a group
    site ID X Y ...  candidate group centre, further words are ignored
    row Y X0 X1      centre line of a row span
"""

import argparse
import math
import sys
import time

import numpy as np
from ortools.sat.python import cp_model

# Subsolvers that the interleaved search shares out over the workers, three of them on the linear
# relaxation, which gives a cover problem its lower bound.
SUBSOLVERS = ("max_lp", "lb_tree_search", "core", "reduced_costs")


def fail(message):
    print(f"LEAST COVER FAIL: {message}")
    sys.exit(1)


def parse_arguments():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("problem")
    parser.add_argument("--chosen", help="file for the chosen site IDs, one a line")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--work-limit", type=float, default=600.0,
                        help="solver's deterministic time limit, which does not depend on the machine's load")
    parser.add_argument("--seed", type=int, default=1)
    return parser.parse_args()


def read_problem(path):
    reach = None
    ids, sites, rows = [], [], []
    with open(path) as problem:
        for number, line in enumerate(problem, 1):
            words = line.split()
            if not words:
                continue
            try:
                if words[0] == "reach" and len(words) == 2:
                    reach = float(words[1])
                elif words[0] == "site" and len(words) >= 4:
                    ids.append(words[1])
                    sites.append((float(words[2]), float(words[3])))
                elif words[0] == "row" and len(words) == 4:
                    rows.append((float(words[1]), float(words[2]), float(words[3])))
                else:
                    raise ValueError
            except ValueError:
                fail(f"{path}:{number}: line not understood: {line.strip()}")
    if reach is None or not sites or not rows:
        fail(f"{path} lacks the reach, sites or rows")
    return reach, ids, np.array(sites), rows


# Each row is cut at the ends of the stretches that the candidates reach. Every piece between two
# cuts is reached by the same candidates throughout, so one cover set a piece is exact.
def cover_sets(reach, sites, rows):
    sets = {}
    pieces = 0
    for y, x0, x1 in rows:
        near = np.nonzero(np.abs(sites[:, 1] - y) < reach)[0].astype(np.int64)
        half = np.sqrt(reach ** 2 - (sites[near, 1] - y) ** 2)
        low = sites[near, 0] - half
        high = sites[near, 0] + half
        inside = (high > x0) & (low < x1)
        near, low, high = near[inside], np.maximum(low[inside], x0), np.minimum(high[inside], x1)
        cuts = np.unique(np.concatenate(([x0, x1], low, high)))
        middles = (cuts[:-1] + cuts[1:]) / 2
        reached = (low[:, None] <= middles[None, :]) & (high[:, None] >= middles[None, :])
        for column, middle in enumerate(middles):
            members = near[reached[:, column]]
            if members.size == 0:
                fail(f"row at y {y:.2f} has no candidate within {reach:g} um of x {middle:.2f}")
            sets[members.tobytes()] = None
        pieces += len(middles)
    return [frozenset(np.frombuffer(key, dtype=np.int64).tolist()) for key in sets], pieces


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
    for members in sorted(sets, key=lambda members: (len(members), sorted(members))):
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
    for site in sorted(holding):
        mask = holding[site]
        if mask == 0:
            continue
        narrowest = min(members_of[site], key=lambda members: (len(members), sorted(members)))
        dominated = False
        for other in sorted(narrowest):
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
    reach, ids, sites, rows = read_problem(arguments.problem)
    sets, pieces = cover_sets(reach, sites, rows)
    distinct = len(sets)

    # Reduction to a smaller program with the same optimum
    columns = set(range(len(sites)))
    for _ in range(2):
        sets = drop_supersets(sets)
        columns = drop_dominated_sites(sets, columns)
        sets = [frozenset(members & columns) for members in sets]
    sets = sorted(sorted(members) for members in drop_supersets(sets))
    prepared = time.monotonic() - start

    # Integer program
    # The interleaved search gives the same answer on every run with the same worker count, whatever
    # the load, and the limit is the solver's own measure of work rather than seconds. Another worker
    # count can pick another cover of the same size.
    model = cp_model.CpModel()
    used = {index: model.NewBoolVar(f"site_{index}") for index in sorted(columns)}
    for members in sets:
        model.AddBoolOr([used[index] for index in members])
    model.Minimize(sum(used.values()))
    solver = cp_model.CpSolver()
    solver.parameters.num_workers = arguments.threads
    solver.parameters.interleave_search = True
    solver.parameters.random_seed = arguments.seed
    solver.parameters.max_deterministic_time = arguments.work_limit
    for name in SUBSOLVERS:
        solver.parameters.subsolvers.append(name)
    status = solver.Solve(model)
    solved = time.monotonic() - start - prepared
    work = solver.ResponseProto().deterministic_time

    print(f"problem                {arguments.problem}")
    print(f"reach                  {reach:g} um, point of a row to centre of group")
    print(f"candidates             {len(sites)}")
    print(f"row pieces             {pieces} ({distinct} distinct cover sets)")
    print(f"program                {len(columns)} sites and {len(sets)} cover sets after dominance")
    print(f"solver status          {solver.StatusName(status)}")
    print(f"preparation time       {prepared:.1f} s")
    print(f"solve time             {solved:.1f} s on {arguments.threads} threads, work {work:.1f} "
          f"of {arguments.work_limit:g}, seed {arguments.seed}")
    if status not in (cp_model.OPTIMAL, cp_model.FEASIBLE):
        fail(f"solver ended with {solver.StatusName(status)}, no cover found")
    groups = round(solver.ObjectiveValue())
    bound = math.ceil(solver.BestObjectiveBound() - 1e-6)
    if status != cp_model.OPTIMAL:
        fail(f"only a bound: between {bound} and {groups} groups at {reach:g} um")

    # Points every um along each row, as a check of the cover apart from its own reduction
    chosen = [index for index in sorted(columns) if solver.Value(used[index])]
    missed = 0
    for y, x0, x1 in rows:
        xs = np.linspace(x0, x1, int(x1 - x0) + 2)
        nearest = np.hypot(xs[:, None] - sites[chosen, 0][None, :], y - sites[chosen, 1][None, :]).min(axis=1)
        missed += int(np.count_nonzero(nearest > reach + 1e-6))
    if missed:
        fail(f"{missed} row points out of reach of the chosen groups")
    print(f"least groups           {groups}")
    if arguments.chosen:
        with open(arguments.chosen, "w") as output:
            for index in chosen:
                output.write(f"{ids[index]}\n")
    print(f"LEAST COVER: {groups} groups at {reach:g} um")


if __name__ == "__main__":
    main()
