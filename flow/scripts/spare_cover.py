#!/usr/bin/env python3
"""Spare group sites that reach every point of a cover problem, by greedy cover and pruning.

The problem file holds one item a line:
    reach R              um from a point to the centre of a group
    width W              two groups on the same rows must stand at least W um apart
    row_height H
    site ID X Y SHAPE    candidate group centre, SHAPE wide (two rows) or narrow (four rows)
    fixed X Y SHAPE      group already placed
    point X Y            place to reach
The chosen sites are written one ID a line.
"""

import argparse
import heapq
import sys
from collections import defaultdict

import numpy as np


def fail(message):
    print(f"SPARE COVER FAIL: {message}")
    sys.exit(1)


def read_problem(path):
    settings = {}
    ids, sites, shapes, fixed, points = [], [], [], [], []
    with open(path) as problem:
        for number, line in enumerate(problem, 1):
            words = line.split()
            if not words:
                continue
            try:
                if words[0] in ("reach", "width", "row_height") and len(words) == 2:
                    settings[words[0]] = float(words[1])
                elif words[0] == "site" and len(words) == 5 and words[4] in ("wide", "narrow"):
                    ids.append(words[1])
                    sites.append((float(words[2]), float(words[3])))
                    shapes.append(words[4])
                elif words[0] == "fixed" and len(words) == 4 and words[3] in ("wide", "narrow"):
                    fixed.append((float(words[1]), float(words[2]), words[3]))
                elif words[0] == "point" and len(words) == 3:
                    points.append((float(words[1]), float(words[2])))
                else:
                    raise ValueError
            except ValueError:
                fail(f"{path}:{number}: line not understood: {line.strip()}")
    for key in ("reach", "width", "row_height"):
        if key not in settings:
            fail(f"{path} gives no {key}")
    if not sites or not points:
        fail(f"{path} holds no sites or no points")
    return settings, ids, np.array(sites), shapes, fixed, np.array(points)


# Two groups clash when they share a row and stand closer than the width
def clash(a, shape_a, b, shape_b, width, row_height):
    half_a = 2.0 if shape_a == "narrow" else 1.0
    half_b = 2.0 if shape_b == "narrow" else 1.0
    return abs(a[0] - b[0]) < width and abs(a[1] - b[1]) < (half_a + half_b) * row_height - 0.01


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("problem")
    parser.add_argument("chosen")
    arguments = parser.parse_args()

    settings, ids, sites, shapes, fixed, points = read_problem(arguments.problem)
    reach = settings["reach"]
    width = settings["width"]
    row_height = settings["row_height"]

    # Points the fixed groups already reach
    reached = np.zeros(len(points), dtype=bool)
    for x, y, _ in fixed:
        reached |= np.hypot(points[:, 0] - x, points[:, 1] - y) <= reach
    open_points = np.nonzero(~reached)[0]

    # Points in reach of each site, found by tiles of the reach
    tile_of_point = defaultdict(list)
    for index in open_points:
        tile_of_point[(int(points[index, 0] // reach), int(points[index, 1] // reach))].append(index)
    tile_of_point = {tile: np.array(members) for tile, members in tile_of_point.items()}
    points_of = []
    for x, y in sites:
        tile_x, tile_y = int(x // reach), int(y // reach)
        near = [tile_of_point[(tile_x + dx, tile_y + dy)] for dx in (-1, 0, 1) for dy in (-1, 0, 1)
                if (tile_x + dx, tile_y + dy) in tile_of_point]
        if not near:
            points_of.append(np.zeros(0, dtype=np.int64))
            continue
        near = np.concatenate(near)
        points_of.append(near[np.hypot(points[near, 0] - x, points[near, 1] - y) <= reach])

    # Sites blocked by the fixed groups
    blocked = np.array([any(clash(sites[index], shapes[index], (x, y), shape, width, row_height)
                            for x, y, shape in fixed) for index in range(len(sites))])

    def neighbours(index):
        near = np.nonzero((np.abs(sites[:, 0] - sites[index, 0]) < width)
                          & (np.abs(sites[:, 1] - sites[index, 1]) < 4.0 * row_height))[0]
        return [other for other in near
                if other != index and clash(sites[index], shapes[index], sites[other], shapes[other], width, row_height)]

    fixed_blocked = blocked.copy()

    def blocked_by(candidate, chosen, first, second):
        if fixed_blocked[candidate]:
            return True
        return any(clash(sites[candidate], shapes[candidate], sites[index], shapes[index], width, row_height)
                   for index in chosen if index not in (first, second)
                   and abs(sites[index, 0] - sites[candidate, 0]) < width)

    # Greedy cover
    # Each step takes the free site that reaches the most open points. A site's count only falls as
    # sites are taken, so it is counted again only when it comes to the top. Ties go to the lower ID.
    is_open = np.zeros(len(points), dtype=bool)
    is_open[open_points] = True
    queue = [(-len(members), index) for index, members in enumerate(points_of) if len(members) and not blocked[index]]
    heapq.heapify(queue)
    chosen = []
    left = int(is_open.sum())
    while left and queue:
        count, index = heapq.heappop(queue)
        if blocked[index]:
            continue
        fresh = int(is_open[points_of[index]].sum())
        if fresh == 0:
            continue
        if queue and fresh < -queue[0][0]:
            heapq.heappush(queue, (-fresh, index))
            continue
        chosen.append(index)
        is_open[points_of[index]] = False
        left -= fresh
        blocked[index] = True
        blocked[neighbours(index)] = True
    if left:
        for index in np.nonzero(is_open)[0][:10]:
            print(f"point at ({points[index, 0]:.1f}, {points[index, 1]:.1f}) has no free site within {reach:g} um")
        fail(f"{left} points out of reach of every free site")
    greedy = len(chosen)

    # Pruning
    # A site whose points every other site already reaches is dropped, the last taken first.
    coverage = np.zeros(len(points), dtype=np.int64)
    for index in chosen:
        coverage[points_of[index]] += 1
    for index in reversed(list(chosen)):
        if np.all(coverage[points_of[index]] >= 2):
            coverage[points_of[index]] -= 1
            chosen.remove(index)

    pruned = len(chosen)

    # Pairs replaced by one site
    # Two groups whose own points a single free site reaches give way to it. Pairs are tried in order
    # of their IDs, and the round repeats until no pair is replaced.
    sites_of = defaultdict(list)
    for index, members in enumerate(points_of):
        for point in members:
            sites_of[int(point)].append(index)
    taken = np.zeros(len(sites), dtype=bool)
    taken[chosen] = True
    replaced = True
    while replaced:
        replaced = False
        for first in sorted(chosen):
            for second in sorted(chosen):
                if second <= first or not (taken[first] and taken[second]):
                    continue
                if np.hypot(*(sites[first] - sites[second])) >= 2 * reach:
                    continue
                both = np.union1d(points_of[first], points_of[second])
                others = coverage[both] - np.isin(both, points_of[first]) - np.isin(both, points_of[second])
                own = both[others == 0]
                if own.size == 0:
                    continue
                for candidate in sites_of[int(own[0])]:
                    if taken[candidate] or blocked_by(candidate, chosen, first, second):
                        continue
                    if np.all(np.hypot(points[own, 0] - sites[candidate, 0], points[own, 1] - sites[candidate, 1]) <= reach):
                        coverage[points_of[first]] -= 1
                        coverage[points_of[second]] -= 1
                        coverage[points_of[candidate]] += 1
                        taken[[first, second]] = False
                        taken[candidate] = True
                        chosen = [index for index in chosen if index not in (first, second)] + [candidate]
                        replaced = True
                        break
    if np.any(coverage[open_points] == 0):
        fail("pair replacement left a point open")

    print(f"spare cover: {len(points)} points, {len(fixed)} fixed groups reach {int(reached.sum())}")
    print(f"spare cover: {len(sites)} sites, greedy {greedy} groups, {pruned} after pruning, "
          f"{len(chosen)} after pair replacement")
    with open(arguments.chosen, "w") as output:
        for index in chosen:
            output.write(f"{ids[index]}\n")


if __name__ == "__main__":
    main()
