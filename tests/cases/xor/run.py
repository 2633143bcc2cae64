#!/usr/bin/env python3
# GDS XOR cases

import argparse
import os
import subprocess
import sys

import klayout.db as db

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", "..", ".."))
XOR = os.path.join(ROOT, "scripts", "gds_xor.py")

# Placement site of the kit's standard cells
SITE_UM = 0.054


def log(message):
    print("xor-cases: %s" % message, flush=True)


def load(path):
    layout = db.Layout()
    layout.read(path)
    return layout, layout.top_cell()


def write(layout, cell, path):
    options = db.SaveLayoutOptions()
    options.select_cell(cell.cell_index())
    layout.write(path, options)
    log("wrote %s" % path)


def standard_cell_near(layout, top, point):
    best = None
    for instance in top.each_inst():
        name = instance.cell.name
        if "ASAP7" not in name or name.startswith(("TAPCELL", "FILLER", "DECAP")):
            continue
        box = instance.bbox()
        distance = abs(box.center().x - point.x) + abs(box.center().y - point.y)
        if best is None or distance < best[0]:
            best = (distance, instance)
    return best[1]


def make_cases(source, window_um, folder):
    layout, top = load(source)
    dbu = layout.dbu

    # Cut a window out of the die, or keep the whole die
    if window_um > 0:
        center = top.bbox().center()
        half = int(window_um / 2 / dbu)
        window = db.Box(center.x - half, center.y - half, center.x + half, center.y + half)
        top = layout.cell(layout.clip(top.cell_index(), window))
    base = os.path.join(folder, "base.gds")
    write(layout, top, base)

    # Move one standard cell by three sites
    instance = standard_cell_near(layout, top, top.bbox().center())
    before = instance.bbox()
    instance.transform(db.Trans(int(round(3 * SITE_UM / dbu)), 0))
    log("moved %s from %s to %s" % (instance.cell.name, before, instance.bbox()))
    moved = os.path.join(folder, "moved.gds")
    write(layout, top, moved)
    instance.transform(db.Trans(-int(round(3 * SITE_UM / dbu)), 0))

    # Change metal only: drop one M3 shape and add an M5 rectangle
    m3 = layout.layer(30, 0)
    m5 = layout.layer(50, 0)
    dropped = next(iter(top.shapes(m3).each()))
    log("dropped M3 %s" % dropped)
    top.shapes(m3).erase(dropped)
    center = top.bbox().center()
    top.shapes(m5).insert(db.Box(center.x, center.y, center.x + int(0.5 / dbu), center.y + int(0.072 / dbu)))
    metal = os.path.join(folder, "metal.gds")
    write(layout, top, metal)

    # Draw on a layer that the kit does not name
    stray = layout.layer(255, 0)
    top.shapes(stray).insert(db.Box(center.x, center.y, center.x + int(0.1 / dbu), center.y + int(0.1 / dbu)))
    unnamed = os.path.join(folder, "unnamed.gds")
    write(layout, top, unnamed)
    return base, moved, metal, unnamed


def run_xor(first, second, report, names):
    command = [sys.executable, XOR, first, second, report]
    for name in names:
        command += ["--name", name]
    with open(report + ".log", "w") as stream:
        result = subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT)
    with open(report) if os.path.exists(report) else open(os.devnull) as stream:
        lines = stream.read().splitlines()
    return result.returncode, lines


def main():
    parser = argparse.ArgumentParser(description="Run the GDS XOR on copies of a layout")
    parser.add_argument("gds")
    parser.add_argument("folder")
    parser.add_argument("--window", type=float, default=30.0,
                        help="side of the square cut from the die centre, in um (0 for the whole die)")
    parser.add_argument("--name", action="append", default=[], metavar="L/D=NAME")
    args = parser.parse_args()
    os.makedirs(args.folder, exist_ok=True)

    base, moved, metal, unnamed = make_cases(args.gds, args.window, args.folder)

    # Expected exit code and a line the report must hold
    cases = [
        ("same", base, 0, "XOR PASS"),
        ("moved", moved, 1, "(device):"),
        ("metal", metal, 0, "XOR PASS"),
        ("unnamed", unnamed, 1, "layer 255/0: no name"),
    ]
    failed = 0
    for name, second, code, line in cases:
        report = os.path.join(args.folder, name + ".rpt")
        log("case %s" % name)
        returncode, lines = run_xor(base, second, report, args.name)
        found = any(line in text for text in lines)
        if returncode == code and found:
            log("case %s passed (exit %d)" % (name, returncode))
        else:
            failed += 1
            log("case %s FAILED: exit %d, expected %d; '%s' %s in %s"
                % (name, returncode, code, line, "found" if found else "not found", report))
        for text in lines:
            if text.startswith(("FAIL", "changed shapes")):
                log("  %s" % text)

    # The metal case must count its two changes
    metal_lines = open(os.path.join(args.folder, "metal.rpt")).read()
    if "changed shapes on metal and via layers: 0" in metal_lines:
        failed += 1
        log("case metal FAILED: no metal change counted")

    log("%d cases, %d failed" % (len(cases), failed))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
