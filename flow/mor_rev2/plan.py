#!/usr/bin/env python3
"""Places the spare clusters of release 2.0 so that every flip-flop of a
level has two of them within its reach, and picks the flip-flops whose load
must be split first because no cluster can come close enough.

The reach of each flip-flop and the cluster rule come from the spare-reach
check, so that the plan and the check measure alike."""

import argparse
import heapq
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "scripts"))
import spare_reach  # noqa: E402
from check_floorplan import read_lef  # noqa: E402

# candidate places, and the free area around one that a cluster needs: one
# and a half times its own, within a window of three grid squares a side
GRID_UM = 10.0
WINDOW_UM = 20.0
FREE_SHARE = 1.5
# allowance for the legalizer spreading a cluster's cells around its place,
# and the share of a reach that the plan counts on, since the step's own
# extraction moves each net's load a little
SPREAD_UM = 15.0
REACH_SHARE = 0.9
# clusters stand at least this far apart, so that they do not compete for
# the same free sites
MIN_GAP_UM = 10.0
# flip-flops with less reach than this get their far loads split off
SPLIT_REACH_UM = 40.0
SPLIT_BUFFER = "sky130_fd_sc_hd__buf_4"
# what a split register still drives: the buffer beside it
SPLIT_LOAD_FF = 5.0
CLUSTER_CELLS = ["sky130_fd_sc_hd__conb_1", "sky130_fd_sc_hd__and2_2", "sky130_fd_sc_hd__or2_2",
                 "sky130_fd_sc_hd__nand2_2", "sky130_fd_sc_hd__nor2_2", "sky130_fd_sc_hd__inv_2",
                 "sky130_fd_sc_hd__buf_4", "sky130_fd_sc_hd__mux2_2", "sky130_fd_sc_hd__sdfxtp_1"]
FREE_MASTERS = re.compile(r"__(fill|decap)_\d+$")


def free_area_map(level, grid, halo):
    """Free area in um2 of each grid square of the core: fill and decap
    count as free, every other cell, macro and its halo as taken."""
    x0, y0, x1, y1 = level.core
    columns = int((x1 - x0) // grid) + 1
    rows = int((y1 - y0) // grid) + 1
    taken = [[0.0] * columns for _ in range(rows)]

    def add(bx0, by0, bx1, by1):
        for row in range(max(0, int((by0 - y0) // grid)), min(rows, int((by1 - y0) // grid) + 1)):
            for column in range(max(0, int((bx0 - x0) // grid)), min(columns, int((bx1 - x0) // grid) + 1)):
                sx0, sy0 = x0 + column * grid, y0 + row * grid
                overlap_x = min(bx1, sx0 + grid) - max(bx0, sx0)
                overlap_y = min(by1, sy0 + grid) - max(by0, sy0)
                if overlap_x > 0 and overlap_y > 0:
                    taken[row][column] += overlap_x * overlap_y

    for name, master, (bx0, by0, bx1, by1) in level.macros:
        add(bx0 - halo, by0 - halo, bx1 + halo, by1 + halo)
    macros = {name for name, _, _ in level.macros}
    for component in level.components.values():
        if component.x is None or component.name in macros or FREE_MASTERS.search(component.master):
            continue
        add(*component.box)
    free = [[max(0.0, grid * grid - taken[row][column]) for column in range(columns)] for row in range(rows)]
    return free, columns, rows


def window_free(free, columns, rows, column, row, span):
    total = 0.0
    for r in range(max(0, row - span), min(rows, row + span + 1)):
        for c in range(max(0, column - span), min(columns, column + span + 1)):
            total += free[r][c]
    return total


def cover(flops, candidates, anchors, have):
    """Fixed clusters at the anchors, then the candidate that serves the
    most remaining need, until every flip-flop has two or none is left.
    have counts the qualifying clusters that already serve each flip-flop."""
    bucket = 50.0
    buckets = {}
    for i, (_, fx, fy, _) in enumerate(flops):
        buckets.setdefault((int(fx // bucket), int(fy // bucket)), []).append(i)
    longest = max(reach for (_, _, _, reach) in flops)
    steps = int(longest // bucket) + 1
    need = [max(0, 2 - count) for count in have]
    covers = []
    for cx, cy in candidates:
        bx, by = int(cx // bucket), int(cy // bucket)
        found = []
        for dx in range(-steps, steps + 1):
            for dy in range(-steps, steps + 1):
                for i in buckets.get((bx + dx, by + dy), ()):
                    _, fx, fy, reach = flops[i]
                    if abs(fx - cx) + abs(fy - cy) + SPREAD_UM <= reach:
                        found.append(i)
        covers.append(found)

    chosen = []
    blocked = [False] * len(candidates)

    def take(index):
        chosen.append(index)
        cx, cy = candidates[index]
        for i in covers[index]:
            need[i] -= 1
        for j, (ox, oy) in enumerate(candidates):
            if abs(ox - cx) + abs(oy - cy) < MIN_GAP_UM:
                blocked[j] = True

    for pattern in anchors:
        members = [(fx, fy) for (name, fx, fy, _) in flops if re.search(pattern, name)]
        if not members:
            sys.exit(f"plan.py: FAIL  no flip-flop matches the anchor {pattern}")
        mx = sum(x for x, _ in members) / len(members)
        my = sum(y for _, y in members) / len(members)
        best = min((j for j in range(len(candidates)) if not blocked[j]),
                   key=lambda j: abs(candidates[j][0] - mx) + abs(candidates[j][1] - my))
        take(best)

    # A place's gain only falls as others are taken, so a stale gain is
    # recounted when it comes up.
    def gain(j):
        return sum(1 for i in covers[j] if need[i] > 0)

    queue = [(-gain(j), j) for j in range(len(candidates)) if not blocked[j]]
    heapq.heapify(queue)
    while queue:
        stored, j = heapq.heappop(queue)
        if blocked[j]:
            continue
        value = gain(j)
        if value == 0:
            continue
        if value < -stored:
            heapq.heappush(queue, (-value, j))
            continue
        take(j)
    return [candidates[index] for index in chosen], need


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--spef", required=True)
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--anchor", action="append", default=[],
                        help="regular expression of flip-flop names that get a cluster at their centre")
    parser.add_argument("--prefix", default="spare2")
    parser.add_argument("--existing", action="store_true",
                        help="count the level's qualifying clusters, and split only registers they leave short")
    parser.add_argument("--halo", type=float, default=2.5)
    parser.add_argument("--plan", required=True)
    args = parser.parse_args()

    level = spare_reach.read_level(args.def_path, args.lef, args.liberty, args.spef)
    sizes = read_lef(args.lef)[0]
    cluster_area = sum(sizes[name][0] * sizes[name][1] for name in CLUSTER_CELLS)

    # candidate places
    free, columns, rows = free_area_map(level, GRID_UM, args.halo)
    span = int(WINDOW_UM / GRID_UM / 2)
    x0, y0, x1, y1 = level.core
    candidates = []
    for row in range(rows):
        for column in range(columns):
            if x0 + (column + 0.5) * GRID_UM > x1 or y0 + (row + 0.5) * GRID_UM > y1:
                continue
            if window_free(free, columns, rows, column, row, span) >= FREE_SHARE * cluster_area:
                candidates.append((x0 + (column + 0.5) * GRID_UM, y0 + (row + 0.5) * GRID_UM))
    if not candidates:
        sys.exit("plan.py: FAIL  no free place for a cluster")

    # A register left without two clusters by one round is split in the
    # next, and the cover is made again.
    # In a top-up the clusters already in place count at their routed
    # distance, within the same share of the reach as new ones, because
    # the top-up's own routing moves the loads a little again.
    qualifying = [cluster for cluster in level.clusters if cluster.qualifying] if args.existing else []

    def served(flop, reach):
        return sum(1 for cluster in qualifying if spare_reach.cluster_distance(flop, cluster) <= reach)

    split_names = {flop.name for flop in level.flops
                   if flop.reach_um < SPLIT_REACH_UM and served(flop, REACH_SHARE * flop.reach_um) < 2}
    for round_number in range(1, 4):
        flops = []
        have = []
        for flop in level.flops:
            reach = flop.reach_um
            if flop.name in split_names:
                reach = (flop.limit_ff - SPLIT_LOAD_FF - level.new_pin_ff) / spare_reach.FF_PER_UM
            flops.append((flop.name, flop.x, flop.y, REACH_SHARE * reach))
            have.append(served(flop, REACH_SHARE * reach))
        chosen, need = cover(flops, candidates, args.anchor, have)
        unserved = [flops[i][0] for i in range(len(flops)) if need[i] > 0]
        print(f"plan.py: round {round_number}: {len(split_names)} load splits, {len(chosen)} clusters, "
              f"{len(unserved)} flip-flops without two")
        if not unserved:
            break
        split_names |= set(unserved)
    splits = [flop for flop in level.flops if flop.name in split_names]
    for i in range(len(flops)):
        if need[i] > 0:
            print(f"plan.py: {flops[i][0]} at {flops[i][1]:.1f} {flops[i][2]:.1f}, reach {flops[i][3]:.1f} um, "
                  f"{2 - need[i]} clusters within it")
    with open(args.plan, "w") as out:
        out.write(f"# generated by flow/mor_rev2/plan.py from {os.path.basename(args.def_path)}\n")
        for flop in splits:
            out.write(f"split {flop.name} {SPLIT_BUFFER}\n")
        for number, (cx, cy) in enumerate(chosen):
            out.write(f"cluster {args.prefix}_{number} {cx:.2f} {cy:.2f} {1 if number % 2 == 0 else 0}\n")
    print(f"plan.py: {len(flops)} flip-flops, {len(splits)} load splits, {len(chosen)} clusters "
          f"of {len(CLUSTER_CELLS) - 1} to {len(CLUSTER_CELLS)} cells, {len(candidates)} free places")
    for pattern in args.anchor:
        print(f"plan.py: fixed cluster beside {pattern}")
    if unserved:
        print(f"plan.py: FAIL  {len(unserved)} flip-flops without two clusters within reach: {unserved[:10]}")
        sys.exit(1)


if __name__ == "__main__":
    main()
