#!/usr/bin/env python3
"""Plans spare clusters per clock from the registers of a placed block.

usage: spare_plan.py PLAN_IN PLAN_OUT

PLAN_IN holds the settings (reach, cover, gain, spacing, minimum), the clocks, the registers
with their clock and the sites where a cluster fits, all places in um. PLAN_OUT gets one line a
cluster: its clock index, its number in that clock, its centre and the registers it was chosen for.
"""

import heapq
import math
import sys
from collections import defaultdict


def fail(message):
    print(f"spare plan: {message}", file=sys.stderr)
    sys.exit(1)


def read_plan(path):
    settings = {}
    clocks = {}
    registers = defaultdict(list)
    sites = []
    with open(path) as plan:
        for number, line in enumerate(plan, 1):
            fields = line.split()
            if not fields:
                continue
            try:
                if fields[0] in ("reach", "cover", "gain", "spacing", "minimum"):
                    settings[fields[0]] = float(fields[1])
                elif fields[0] == "clock":
                    clocks[int(fields[1])] = fields[2]
                elif fields[0] == "register":
                    registers[int(fields[1])].append((float(fields[2]), float(fields[3])))
                elif fields[0] == "site":
                    sites.append((float(fields[1]), float(fields[2])))
                else:
                    raise ValueError(fields[0])
            except (ValueError, IndexError):
                fail(f"{path}:{number}: unreadable line: {line.rstrip()}")
    for key in ("reach", "cover", "gain", "spacing", "minimum"):
        if key not in settings:
            fail(f"{path}: no {key}")
    if not clocks or not sites:
        fail(f"{path}: no clocks or no sites")
    for index in registers:
        if index not in clocks:
            fail(f"{path}: registers of unknown clock {index}")
    return settings, clocks, registers, sites


def within(points, sites, reach):
    """For each site, the indices of the points within the reach, found through square bins."""
    size = reach
    bins = defaultdict(list)
    for index, (x, y) in enumerate(points):
        bins[(int(x // size), int(y // size))].append(index)
    lists = []
    for sx, sy in sites:
        column, row = int(sx // size), int(sy // size)
        found = []
        for dx in (-1, 0, 1):
            for dy in (-1, 0, 1):
                for index in bins.get((column + dx, row + dy), ()):
                    x, y = points[index]
                    if math.hypot(x - sx, y - sy) <= reach:
                        found.append(index)
        lists.append(found)
    return lists


def plan_clock(registers, sites, taken, settings):
    """Lazy greedy cover: the free site that reaches most registers not yet reached, until the
    cover is met or no site adds the gain, and at least the minimum number of clusters."""
    reach = settings["reach"]
    spacing = settings["spacing"]
    lists = within(registers, sites, reach)
    reached = [False] * len(registers)
    count = 0
    heap = [(-len(found), site) for site, found in enumerate(lists) if found]
    heapq.heapify(heap)
    chosen = []

    def free(site):
        sx, sy = sites[site]
        return all(math.hypot(sx - tx, sy - ty) >= spacing for tx, ty in taken)

    while heap:
        negative, site = heapq.heappop(heap)
        if not free(site):
            continue
        gain = sum(1 for index in lists[site] if not reached[index])
        if gain != -negative:
            if gain > 0:
                heapq.heappush(heap, (-gain, site))
            continue
        enough = count >= settings["cover"] * len(registers)
        if len(chosen) >= settings["minimum"] and (enough or gain < settings["gain"]):
            break
        for index in lists[site]:
            if not reached[index]:
                reached[index] = True
                count += 1
        chosen.append((site, gain))
        taken.append(sites[site])
    return chosen, count


def main():
    if len(sys.argv) != 3:
        fail("usage: spare_plan.py PLAN_IN PLAN_OUT")
    settings, clocks, registers, sites = read_plan(sys.argv[1])

    # clocks with fewer registers choose first, since their sites are fewer
    taken = []
    lines = []
    for index in sorted(clocks, key=lambda clock: len(registers[clock])):
        points = registers[index]
        if not points:
            fail(f"no registers on {clocks[index]}")
        chosen, count = plan_clock(points, sites, taken, settings)
        if len(chosen) < settings["minimum"]:
            fail(f"{clocks[index]}: {len(chosen)} clusters, {int(settings['minimum'])} needed")
        print(f"spare plan: {clocks[index]} {len(chosen)} clusters reach {count} of {len(points)} "
              f"registers within {settings['reach']:g} um ({100.0 * count / len(points):.1f}%)")

        # numbered west to east, then south to north
        chosen.sort(key=lambda entry: (round(sites[entry[0]][0] / 10.0), sites[entry[0]][1]))
        for number, (site, gain) in enumerate(chosen):
            x, y = sites[site]
            lines.append(f"cluster {index} {number} {x:.3f} {y:.3f} {gain}")

    with open(sys.argv[2], "w") as out:
        out.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
