#!/usr/bin/env python3
"""Classes and clusters of the gcell edges that global routing left in the reserve for detailed routing.

Usage: congestion_classes.py DESIGN.def CONGESTION.rpt [--reach 8]

The congestion report lists each gcell edge whose usage exceeds its adjusted capacity (the capacity that global
routing may use, a quarter of each layer being kept for detailed routing); some listed lines give a usage under
their capacity, so the script counts edges and reads no track figure. The count of edges over the adjusted capacity,
and whether any is over its full capacity, is the router's own line (GRT-9010), not this script's. Each edge is put into the first class whose place it meets:
  luma_mouth     the box 40 um deep and 30 um wide south of a luma pair's pin channel (the channel's mouth)
  keepout_corner within --reach um of a south corner of the keep-out (the placement blockage on the die's north edge)
  chroma_pins    within --reach um of the pin edge of a chroma macro
  other          the rest
Edges within 3 um of each other form a cluster; each cluster is listed with its box, edge count and class.
Exits 1 when an input cannot be read or a congestion entry cannot be parsed.
"""

import re
import sys

PIN_SIDE = {"N": "W", "FS": "W", "FN": "E", "S": "E", "MY": "E", "R0": "W"}


def read_def(path):
    text = open(path).read()
    dbu = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(v) / dbu for v in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    macros = {}
    for name, master, x, y, orient in re.findall(
            r"- (\S+u_macro) (fake\S+) .*?(?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", text):
        macros[name] = (master, float(x) / dbu, float(y) / dbu, orient)
    blockages = []
    section = re.search(r"\nBLOCKAGES \d+ ;(.*?)\nEND BLOCKAGES", text, re.S)
    if section:
        for entry in section.group(1).split(";"):
            if "PLACEMENT" not in entry:
                continue
            box = re.search(r"RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry)
            if box:
                blockages.append([float(v) / dbu for v in box.groups()])
    return die, macros, blockages


def features(die, macros, blockages, sizes):
    points = []
    luma = sorted((m for n, m in macros.items() if ".u_band_l" in n), key=lambda m: m[1])
    chroma = [m for n, m in macros.items() if ".u_band_c" in n]
    width, height = sizes["fakeram_256x128"]
    # Luma pairs: an FN (or MY) macro then an N (R0) one with the channel between them
    for left, right in zip(luma, luma[1:]):
        if PIN_SIDE.get(left[3]) == "E" and PIN_SIDE.get(right[3]) == "W":
            x0, x1 = left[1] + width, right[1]
            if 0 < x1 - x0 < 10:
                points.append(("luma_mouth", (x0 + x1) / 2, min(left[2], right[2])))
    for master, x, y, orient in chroma:
        edge_x = x + width if PIN_SIDE.get(orient) == "E" else x
        for step in range(0, 9):
            points.append(("chroma_pins", edge_x, y + step * height / 8))
    for x0, y0, x1, y1 in blockages:
        if abs(y1 - die[3]) < 0.01:
            points.append(("keepout_corner", x0, y0))
            points.append(("keepout_corner", x1, y0))
    return points


def main():
    args = sys.argv[1:]
    reach = 8.0
    if "--reach" in args:
        reach = float(args[args.index("--reach") + 1])
    paths = [a for i, a in enumerate(args) if not a.startswith("--") and (i == 0 or not args[i - 1].startswith("--"))]
    if len(paths) != 2:
        print(__doc__)
        sys.exit(1)
    def_path, report_path = paths
    die, macros, blockages = read_def(def_path)
    if not macros:
        print(f"congestion_classes: no macro in {def_path}")
        sys.exit(1)
    sizes = {"fakeram_256x128": (16.72, 84.0)}
    points = features(die, macros, blockages, sizes)

    report = open(report_path).read()
    entries = report.split("violation type:")[1:]
    edges = []
    for entry in entries:
        cap = re.search(r"capacity:(\d+) usage:(\d+) congestion:(\d+)", entry)
        box = re.search(r"bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)", entry)
        kind = entry.strip().split("\n")[0].strip()
        if not cap or not box:
            print(f"congestion_classes: entry not parsed: {entry[:120]!r}")
            sys.exit(1)
        capacity, usage = int(cap.group(1)), int(cap.group(2))
        x0, y0, x1, y1 = (float(v) for v in box.groups())
        edges.append({"kind": kind, "x": (x0 + x1) / 2, "y": (y0 + y1) / 2, "box": (x0, y0, x1, y1),
                      "over": usage - capacity})

    for edge in edges:
        edge["class"] = "other"
        for name, px, py in points:
            if name == "luma_mouth" and abs(edge["x"] - px) <= 15 and py - 40 <= edge["y"] <= py:
                edge["class"] = name
                break
        if edge["class"] != "other":
            continue
        for wanted in ("keepout_corner", "chroma_pins"):
            if any(name == wanted and ((edge["x"] - px) ** 2 + (edge["y"] - py) ** 2) ** 0.5 <= reach
                   for name, px, py in points):
                edge["class"] = wanted
                break

    # Clusters: edges within 3 um of another edge of the cluster
    clusters = []
    for edge in edges:
        joined = [c for c in clusters if any(abs(e["x"] - edge["x"]) <= 3 and abs(e["y"] - edge["y"]) <= 3 for e in c)]
        merged = [edge]
        for c in joined:
            merged += c
            clusters.remove(c)
        clusters.append(merged)

    classes = {}
    for edge in edges:
        classes[edge["class"]] = classes.get(edge["class"], 0) + 1
    print(f"congestion: {len(edges)} edges listed in the report")
    for name in ("luma_mouth", "chroma_pins", "keepout_corner", "other"):
        print(f"congestion: class {name} {classes.get(name, 0)} edges")
    for cluster in sorted(clusters, key=len, reverse=True):
        xs = [e["box"][0] for e in cluster] + [e["box"][2] for e in cluster]
        ys = [e["box"][1] for e in cluster] + [e["box"][3] for e in cluster]
        names = {}
        for e in cluster:
            names[e["class"]] = names.get(e["class"], 0) + 1
        label = ", ".join(f"{k} {v}" for k, v in sorted(names.items(), key=lambda kv: -kv[1]))
        print(f"congestion: cluster of {len(cluster):3d} edges at ({min(xs):.1f}, {min(ys):.1f}) - "
              f"({max(xs):.1f}, {max(ys):.1f}) um: {label}")


if __name__ == "__main__":
    main()
