#!/usr/bin/env python3
# GDS XOR of two revisions, or of two builds of one layout
#
# By default a change on a metal or via layer is counted and passes, and a change on a device or
# placement layer fails (two revisions of one layout). With --exact every change on any layer fails,
# and the two files must hold the same cells with the same instance counts (two builds that must
# give the same layout). --top names the top cell where a file has more than one.

import argparse
import os
import sys
import time
import xml.etree.ElementTree as ElementTree

import klayout.db as db

# Layers below M1, by their names in the kit's layer properties
DEVICE_LAYERS = ["well", "fin", "P_SUB", "Gate", "Dummy", "GCut", "Active", "Nselect",
                 "Pselect", "SDT", "LIG", "LISD", "V0", "SLVT", "LVT", "SRAMVT", "SRAMDRC"]

# Cell outlines, die area and placement blockages
PLACEMENT_LAYERS = ["BOUNDARY", "DIEAREA", "Die Area", "PLACEMENT_BLK"]

# Routing layers, whose changes are counted
METAL_LAYERS = ["M%d" % number for number in range(1, 10)] + ["V%d" % number for number in range(1, 10)]

# Layers that are reported only
TEXT_LAYERS = ["TEXT", "COMP"]


def log(message):
    print("xor: %s" % message, flush=True)


def kit_layer_names(kit_folder):
    names = {}

    # Read the layer properties: "19   / 251   M1 pin"
    purposes = {"drawing": "", "pin": "pin", "label": "label", "net": "net", "blockage": "blockage"}
    properties = ElementTree.parse(os.path.join(kit_folder, "asap7.lyp"))
    for entry in properties.getroot().iter("properties"):
        source = entry.findtext("source") or ""
        label = entry.findtext("name")
        if not label or "/" not in source:
            continue
        layer, rest = source.split("@")[0].split("/")
        words = label.split("/", 1)[1].split()[1:]
        purpose = purposes.get(words[-1].lower()) if len(words) > 1 else None
        if purpose is not None:
            words = words[:-1] + ([purpose] if purpose else [])
        names[(int(layer), int(rest))] = " ".join(words)

    # Add the names of the technology's DEF layer map that the properties leave out
    technology = ElementTree.parse(os.path.join(kit_folder, "asap7.lyt"))
    for mapping in technology.getroot().iter("layer-map"):
        text = mapping.text or ""
        for item in text.replace("layer_map(", "").rstrip(")").split(";"):
            item = item.strip().strip("'")
            if ":" not in item:
                continue
            name, number = [part.strip() for part in item.split(":")]
            layer, datatype = number.split("/")
            names.setdefault((int(layer), int(datatype)), name)
    return names


def layer_class(name):
    base = name.split(".")[0].split()[0]
    for names, kind in ((DEVICE_LAYERS, "device"), (PLACEMENT_LAYERS, "placement"),
                        (METAL_LAYERS, "metal"), (TEXT_LAYERS, "text")):
        if base in names or name in names:
            return kind
    return None


def read_layout(path, top_name=None):
    layout = db.Layout()
    layout.read(path)
    if top_name:
        top = layout.cell(top_name)
        if top is None:
            raise ValueError("%s has no cell %s" % (path, top_name))
        return layout, top
    tops = layout.top_cells()
    if len(tops) != 1:
        raise ValueError("%s has %d top cells" % (path, len(tops)))
    return layout, tops[0]


# Cells under the top and the instance count of each, for --exact
def cell_counts(layout, top):
    counts = {}
    for index in [top.cell_index()] + list(top.called_cells()):
        cell = layout.cell(index)
        counts[cell.name] = cell.child_instances()
    return counts


def layer_index(layout, layer, datatype):
    index = layout.find_layer(layer, datatype)
    if index is None:
        index = layout.layer(layer, datatype)
    return index


# Compare the top cell's own texts only, since texts inside the kit's cells move with their polygons
def text_set(top, index):
    texts = set()
    for shape in top.shapes(index).each(db.Shapes.STexts):
        texts.add((shape.text_string, shape.text_pos.x, shape.text_pos.y))
    return texts


def main():
    parser = argparse.ArgumentParser(description="XOR every layer of two GDS files")
    parser.add_argument("first")
    parser.add_argument("second")
    parser.add_argument("report")
    parser.add_argument("--kit", default=os.path.join(os.environ.get("FLOW_HOME", ""),
                                                      "platforms", "asap7", "KLayout"),
                        help="folder of the kit's asap7.lyp and asap7.lyt")
    parser.add_argument("--name", action="append", default=[], metavar="L/D=NAME",
                        help="name a layer that the flow numbers itself")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--tile", type=float, default=25.0, help="tile size in um")
    parser.add_argument("--top", help="top cell of both files (default: the file's only top cell)")
    parser.add_argument("--exact", action="store_true",
                        help="fail on every change, on any layer, and on any cell or instance count")
    args = parser.parse_args()
    threads = max(1, min(args.threads, 4))
    start = time.time()
    failures = []

    # Name the layers
    try:
        names = kit_layer_names(args.kit)
    except (OSError, ElementTree.ParseError, ValueError) as error:
        log("cannot read the kit's layer map in %s: %s" % (args.kit, error))
        return 1
    for item in args.name:
        number, name = item.split("=", 1)
        layer, datatype = number.split("/")
        names[(int(layer), int(datatype))] = name
    log("%d layer names from %s" % (len(names), args.kit))

    # Read both files
    layouts = []
    for path in (args.first, args.second):
        try:
            layout, top = read_layout(path, args.top)
        except (RuntimeError, ValueError) as error:
            log("cannot read %s: %s" % (path, error))
            return 1
        log("read %s, top cell %s, %d cells, %.1f s" % (path, top.name, layout.cells(),
                                                         time.time() - start))
        layouts.append((layout, top))
    (first, first_top), (second, second_top) = layouts
    if abs(first.dbu - second.dbu) > 1e-12:
        log("database units differ: %g and %g" % (first.dbu, second.dbu))
        return 1

    # List every layer of either file
    numbers = set()
    for layout, _ in layouts:
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            numbers.add((info.layer, info.datatype))
    layers = []
    for number in sorted(numbers):
        name = names.get(number)
        kind = layer_class(name) if name else None
        if kind is None and not args.exact:
            failures.append("layer %d/%d: %s" % (number[0], number[1],
                            "no name in the kit's layer map" if name is None
                            else "%s is in no class" % name))
        layers.append((number, name or "?", kind or "unknown"))

    # XOR every layer in one pass over the tiles
    processor = db.TilingProcessor()
    processor.dbu = first.dbu
    processor.tile_size(args.tile, args.tile)
    processor.threads = threads
    results = {}
    for number, _, _ in layers:
        key = "%d_%d" % number
        first_index = layer_index(first, *number)
        second_index = layer_index(second, *number)
        processor.input("a" + key, first_top.begin_shapes_rec(first_index))
        processor.input("b" + key, second_top.begin_shapes_rec(second_index))
        results[number] = db.Region()
        processor.output("x" + key, results[number])
        processor.queue("_output(x%s, a%s ^ b%s);" % (key, key, key))
    log("XOR of %d layers in tiles of %g um on %d threads" % (len(layers), args.tile, threads))
    processor.execute("gds xor")
    log("XOR done at %.1f s" % (time.time() - start))

    # Count the differences
    rows = []
    for number, name, kind in layers:
        difference = results[number].merged()
        count = difference.count()
        area = difference.area() * first.dbu * first.dbu
        first_texts = text_set(first_top, layer_index(first, *number))
        second_texts = text_set(second_top, layer_index(second, *number))
        texts = len(first_texts ^ second_texts)
        changed = count > 0 or texts > 0
        if args.exact:
            verdict = "FAIL" if changed else "same"
        elif kind == "device" and changed:
            verdict = "FAIL"
        elif kind == "placement" and changed:
            verdict = "FAIL"
        elif kind == "unknown":
            verdict = "FAIL"
        elif changed:
            verdict = "changed"
        else:
            verdict = "same"
        if verdict == "FAIL" and (kind != "unknown" or args.exact):
            failures.append("layer %d/%d %s (%s): %d shapes, %d texts differ"
                            % (number[0], number[1], name, kind, count, texts))
        rows.append((number, name, kind, count, area, texts, verdict))

    # With --exact, the cells and their instance counts too
    cell_lines = []
    if args.exact:
        first_cells = cell_counts(first, first_top)
        second_cells = cell_counts(second, second_top)
        only_first = sorted(set(first_cells) - set(second_cells))
        only_second = sorted(set(second_cells) - set(first_cells))
        counted = sorted(name for name in set(first_cells) & set(second_cells)
                         if first_cells[name] != second_cells[name])
        cell_lines.append("cells under the top: %d and %d; only in the first %d, only in the second %d, "
                          "instance counts differ in %d"
                          % (len(first_cells), len(second_cells), len(only_first), len(only_second),
                             len(counted)))
        for name in only_first[:10]:
            failures.append("cell %s only in the first file" % name)
        for name in only_second[:10]:
            failures.append("cell %s only in the second file" % name)
        for name in counted[:10]:
            failures.append("cell %s: %d and %d instances" % (name, first_cells[name], second_cells[name]))
        if len(only_first) + len(only_second) + len(counted) > 30:
            failures.append("more cell differences than listed")

    # Write the report
    with open(args.report, "w") as stream:
        stream.write("GDS XOR\n")
        stream.write("first  %s (top cell %s)\n" % (os.path.abspath(args.first), first_top.name))
        stream.write("second %s (top cell %s)\n" % (os.path.abspath(args.second), second_top.name))
        stream.write("layer names %s\n" % os.path.abspath(args.kit))
        if args.exact:
            stream.write("mode exact: every change on any layer fails\n")
        stream.write("\n")
        stream.write("%-8s %-14s %-10s %10s %14s %7s  %s\n"
                     % ("layer", "name", "class", "shapes", "area um2", "texts", "verdict"))
        for number, name, kind, count, area, texts, verdict in rows:
            stream.write("%-8s %-14s %-10s %10d %14.4f %7d  %s\n"
                         % ("%d/%d" % number, name, kind, count, area, texts, verdict))
        stream.write("\n")
        metal = sum(row[3] for row in rows if row[2] == "metal")
        stream.write("changed shapes on metal and via layers: %d\n" % metal)
        if args.exact:
            stream.write("changed shapes on all layers: %d\n" % sum(row[3] for row in rows))
            stream.write("changed texts on all layers: %d\n" % sum(row[5] for row in rows))
        for line in cell_lines:
            stream.write(line + "\n")
        for failure in failures:
            stream.write("FAIL %s\n" % failure)
        stream.write("XOR %s\n" % ("FAIL" if failures else "PASS"))

    for number, name, kind, count, area, texts, verdict in rows:
        if verdict != "same":
            log("%d/%d %s (%s): %d shapes, %.4f um2, %d texts, %s"
                % (number[0], number[1], name, kind, count, area, texts, verdict))
    for failure in failures:
        log("FAIL %s" % failure)
    log("%s in %.1f s, report in %s" % ("FAIL" if failures else "PASS", time.time() - start,
                                         args.report))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
