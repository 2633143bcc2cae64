#!/usr/bin/env python3
# Count the V1 cuts that stand near the power grid's V1 cuts, by who drew them and by offset
#
# A diagnosis of the grid's V1 keep-outs (add_grid_cut_keepouts in flow/lib/common.tcl), not a
# design rule check: the sign-off command's drc check judges the rule itself (V1.S.3). The count
# covers the whole die, where the deck samples windows. A pair is counted when the two cuts lie
# under 30 nm apart and do not overlap in x; the grid's cuts are those of the via arrays that
# pdngen names via1_2_*, and a cut inside a standard cell is counted under its cell.

import argparse
import collections
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("gds")
    parser.add_argument("--distance", type=float, default=0.030, help="um")
    args = parser.parse_args()

    layout = db.Layout()
    layout.read(args.gds)
    top = layout.top_cell()
    dbu = layout.dbu
    v1 = layout.find_layer(21, 0)
    if v1 is None:
        sys.exit("grid_cut_pairs: no V1 (21/0) in %s" % args.gds)

    grid = []
    others = []
    shapes = top.begin_shapes_rec(v1)
    while not shapes.at_end():
        path = shapes.path()
        owner = path[-1].inst().cell.name if path else top.name
        box = shapes.shape().bbox().transformed(shapes.trans())
        if owner.startswith("VIA_via1_2_"):
            grid.append((box.left, box.bottom, box.right, box.top))
        else:
            others.append((box.left, box.bottom, box.right, box.top, owner))
        shapes.next()
    if not grid:
        sys.exit("grid_cut_pairs: no grid V1 arrays (VIA_via1_2_*) in %s" % args.gds)

    step = int(0.1 / dbu)
    buckets = collections.defaultdict(list)
    for cut in grid:
        buckets[(cut[0] // step, cut[1] // step)].append(cut)

    limit = args.distance / dbu
    pairs = collections.Counter()
    for cut in others:
        column, row = cut[0] // step, cut[1] // step
        for i in (-1, 0, 1):
            for j in (-1, 0, 1):
                for near in buckets.get((column + i, row + j), ()):
                    dx = max(0, near[0] - cut[2], cut[0] - near[2])
                    dy = max(0, near[1] - cut[3], cut[1] - near[3])
                    if dx > 0 and (dx * dx + dy * dy) ** 0.5 < limit:
                        owner = "router" if cut[4] == "VIA_VIA12" else "cell " + cut[4]
                        pairs[(owner, round(dx * dbu * 1000))] += 1

    print("grid_cut_pairs: %s: %d grid V1 cuts, %d other V1 cuts" % (args.gds, len(grid), len(others)))
    by_owner = collections.Counter()
    for (owner, offset), count in sorted(pairs.items()):
        print("grid_cut_pairs: %-36s x offset %2d nm: %d" % (owner, offset, count))
        by_owner["router" if owner == "router" else "cells"] += count
    print("grid_cut_pairs: under %.0f nm and offset in x: %d drawn by the router, %d inside cells"
          % (args.distance * 1000, by_owner["router"], by_owner["cells"]))


if __name__ == "__main__":
    main()
