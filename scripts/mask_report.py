#!/usr/bin/env python3
import argparse
import concurrent.futures
import hashlib
import json
import multiprocessing
import os
import re
import sys
import time
import xml.etree.ElementTree as ElementTree

import klayout.db as db

GDS_HEADER = b"\x00\x06\x00\x02"
METAL_WORD = re.compile(r"^[MV][1-9]$")
LABEL_PROPERTY = "label"
REPORT_STEM = "mask_report"
GENERATOR = "scripts/mask_report.py"


class MaskError(Exception):
    pass


# LAYER MAP
def layer_key(text):
    match = re.fullmatch(r"\s*(\d+)\s*/\s*(\d+)\s*", text)
    if not match:
        raise MaskError(f"'{text}' is not a GDS layer/datatype")
    return int(match.group(1)), int(match.group(2))


def key_text(key):
    return f"{key[0]}/{key[1]}"


def read_layer_properties(path):
    if not os.path.isfile(path):
        raise MaskError(f"layer properties {path} are missing")
    try:
        root = ElementTree.parse(path).getroot()
    except ElementTree.ParseError as error:
        raise MaskError(f"cannot parse {path}: {error}") from None
    names = {}
    for entry in root.iter("properties"):
        source = entry.findtext("source") or ""
        match = re.fullmatch(r"\s*(\d+)/(\d+)(@\d+)?\s*", source)
        if not match:
            continue
        # The names carry their own number as a prefix ("19   / 251   M1 pin").
        name = re.sub(r"^\s*\d+\s*/\s*\d+\s*", "", entry.findtext("name") or "").strip()
        if name:
            names[(int(match.group(1)), int(match.group(2)))] = name
    if not names:
        raise MaskError(f"{path} names no GDS layer")
    return names


def read_technology_map(path):
    if not os.path.isfile(path):
        raise MaskError(f"technology file {path} is missing")
    try:
        root = ElementTree.parse(path).getroot()
    except ElementTree.ParseError as error:
        raise MaskError(f"cannot parse {path}: {error}") from None
    names = {}
    for layer_map in root.iter("layer-map"):
        for name, layer, datatype in re.findall(r"'\s*([\w.]+)\s*:\s*(\d+)/(\d+)\s*'", layer_map.text or ""):
            names[(int(layer), int(datatype))] = name
    if not names:
        raise MaskError(f"{path} has no LEF/DEF layer map")
    return names


def layer_class(name):
    if not name:
        return "unnamed"
    word = name.split()[0].split(".")[0]
    return "metal" if METAL_WORD.match(word) else "base"


class LayerMap:
    def __init__(self, properties_path, technology_path):
        self.properties = read_layer_properties(properties_path)
        self.technology = read_technology_map(technology_path)
        self.sources = [properties_path, technology_path]

    def name(self, key):
        return self.properties.get(key) or self.technology.get(key) or ""

    def describe(self, key):
        name = self.name(key)
        return {"layer": key_text(key), "name": name or key_text(key), "class": layer_class(name)}


# LAYOUT INPUT
def md5(path):
    digest = hashlib.md5()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def read_gds(path):
    if not os.path.isfile(path):
        raise MaskError(f"{path} is missing")
    with open(path, "rb") as handle:
        if handle.read(4) != GDS_HEADER:
            raise MaskError(f"{path} is not a GDS file")
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        raise MaskError(f"cannot read {path}: {error}") from None
    return layout


def find_top(layout, path, top_name):
    if top_name:
        if not layout.has_cell(top_name):
            raise MaskError(f"{path} has no cell {top_name}")
        return layout.cell(top_name)
    tops = layout.top_cells()
    if len(tops) != 1:
        names = ", ".join(cell.name for cell in tops) or "none"
        raise MaskError(f"{path} has {len(tops)} top cells ({names}), so the top must be named")
    return tops[0]


def layer_indexes(layout):
    indexes = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.layer < 0 or info.datatype < 0:
            raise MaskError(f"layer {info} has no GDS number")
        indexes[(info.layer, info.datatype)] = index
    return indexes


def empty_cells(layout, top):
    names = set()
    for index in top.called_cells():
        cell = layout.cell(index)
        if cell.bbox().empty():
            names.add(cell.name)
    return names


# COMPARISON
def label_markers(top, index, store):
    texts = db.Texts(top.begin_shapes_rec(index), store)
    return texts.polygons(1, LABEL_PROPERTY)


def compare_layer(old, new, key, store):
    old_index = old["layout"].layer(db.LayerInfo(*key))
    new_index = new["layout"].layer(db.LayerInfo(*key))

    old_region = db.Region(old["top"].begin_shapes_rec(old_index), store)
    new_region = db.Region(new["top"].begin_shapes_rec(new_index), store)
    difference = old_region ^ new_region
    area = difference.area() * old["layout"].dbu ** 2
    polygons = difference.merged().count()

    # Labels are compared as small squares that carry their string, so a moved, added,
    # removed or renamed label is counted.
    old_labels = label_markers(old["top"], old_index, store)
    new_labels = label_markers(new["top"], new_index, store)
    same = db.PropertyConstraint.SamePropertiesConstraint
    labels = old_labels.not_(new_labels, same).count() + new_labels.not_(old_labels, same).count()
    return area, polygons, labels


# The workers are forked after both files are read and share them. Each keeps one shape
# store for all its layers because the store copies the hierarchy of a layout only once.
SIDES = {}


def start_worker():
    SIDES["store"] = db.DeepShapeStore()


def compare_in_worker(key):
    try:
        return compare_layer(SIDES["old"], SIDES["new"], key, SIDES["store"])
    except RuntimeError as error:
        raise MaskError(f"the XOR of layer {key_text(key)} failed: {error}") from None


def shape_count(side, key):
    index = side["layers"].get(key)
    if index is None:
        return 0
    return sum(cell.shapes(index).size() for cell in side["layout"].each_cell())


def load(path, top_name, role):
    layout = read_gds(path)
    top = find_top(layout, path, top_name)
    return {"role": role, "path": os.path.abspath(path), "md5": md5(path), "layout": layout, "top": top,
            "layers": layer_indexes(layout)}


def compare(arguments):
    started = time.monotonic()
    layer_map = LayerMap(arguments.layer_properties, arguments.technology)
    old = load(arguments.old, arguments.top, "old")
    new = load(arguments.new, arguments.top or old["top"].name, "new")
    if old["top"].name != new["top"].name:
        raise MaskError(f"the top cells differ: {old['top'].name} and {new['top'].name}")
    if abs(old["layout"].dbu - new["layout"].dbu) > 1e-12:
        raise MaskError(f"the database units differ: {old['layout'].dbu} and {new['layout'].dbu} um")

    keys = sorted(set(old["layers"]) | set(new["layers"]))
    SIDES.update(old=old, new=new)

    # Large layers go first so that the workers finish together.
    weights = {key: shape_count(old, key) + shape_count(new, key) for key in keys}
    order = sorted(keys, key=lambda key: -weights[key])
    context = multiprocessing.get_context("fork")
    with concurrent.futures.ProcessPoolExecutor(arguments.jobs, mp_context=context, initializer=start_worker) as pool:
        try:
            measures = dict(zip(order, pool.map(compare_in_worker, order)))
        except concurrent.futures.process.BrokenProcessPool:
            raise MaskError("a worker process died during the XOR") from None

    rows = []
    for key in keys:
        area, polygons, labels = measures[key]
        row = layer_map.describe(key)
        row.update({"area_um2": area, "polygons": polygons, "labels": labels,
                    "in_old": key in old["layers"], "in_new": key in new["layers"]})
        # A layer that the map does not name cannot be placed on a mask, so it is never
        # taken as unchanged.
        row["differs"] = bool(polygons or labels or area > 0 or row["class"] == "unnamed")
        rows.append(row)

    differing = [row for row in rows if row["differs"]]
    failing = [row for row in differing if row["class"] != "metal"]
    totals = {}
    for name in ("base", "metal", "unnamed"):
        members = [row for row in differing if row["class"] == name]
        totals[name] = {"layers": len(members), "area_um2": sum(row["area_um2"] for row in members),
                        "polygons": sum(row["polygons"] for row in members),
                        "labels": sum(row["labels"] for row in members)}
    abstracts = sorted(empty_cells(old["layout"], old["top"]) | empty_cells(new["layout"], new["top"]))
    return {
        "generator": GENERATOR,
        "top": old["top"].name,
        "verdict": "fail" if failing else "pass",
        "files": [{key: side[key] for key in ("role", "path", "md5")} for side in (old, new)],
        "dbu_um": old["layout"].dbu,
        "layer_map": layer_map.sources,
        "jobs": arguments.jobs,
        "layers": rows,
        "differing": [row["layer"] for row in differing],
        "failing": [row["layer"] for row in failing],
        "totals": totals,
        "cells_without_shapes": abstracts,
        "seconds": round(time.monotonic() - started, 1),
    }


# REPORT
def rst_table(header, rows):
    cells = [header] + [[str(value) for value in row] for row in rows]
    widths = [max(len(row[column]) for row in cells) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(text.ljust(width) for text, width in zip(header, widths)).rstrip(), rule]
    for row in cells[1:]:
        lines.append("  ".join(text.ljust(width) for text, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return lines


def verdict_line(result):
    if result.get("error"):
        return f"mask report: FAIL {result['error']}"
    if result["verdict"] == "fail":
        layers = ", ".join(f"{row['layer']} ({row['name'] if row['class'] == 'base' else 'unnamed'})"
                           for row in result["layers"] if row["layer"] in result["failing"])
        return f"mask report: FAIL {plural(len(result['failing']), 'layer')} outside metal: {layers}"
    return f"mask report: pass ({plural(len(result['differing']), 'metal layer')})"


def plural(count, noun):
    return f"{count} {noun} differs" if count == 1 else f"{count} {noun}s differ"


def write_rst(result, path):
    title = f"Mask report: {result.get('top') or 'no top cell'}"
    lines = [title, "=" * len(title), "", verdict_line(result), ""]
    if result.get("error"):
        lines += [f"The comparison could not run, so no layer is judged. Written by {GENERATOR}.", ""]
    lines += ["Files", "-----", ""]
    lines += rst_table(["release", "file", "MD5"],
                       [[side["role"], side["path"], side["md5"] or "unreadable"] for side in result["files"]])
    if result.get("error"):
        write_text(path, lines)
        return

    differing = [row for row in result["layers"] if row["differs"]]
    lines += ["", "Differing layers", "----------------", ""]
    if differing:
        lines += rst_table(["layer", "name", "class", "area changed (um2)", "polygons", "labels"],
                           [[row["layer"], row["name"], row["class"], f"{row['area_um2']:.4f}",
                             row["polygons"], row["labels"]] for row in differing])
    else:
        lines.append(f"No layer differs among the {len(result['layers'])} layers of the two files.")
    lines += ["", "Totals", "------", ""]
    lines += rst_table(["class", "layers", "area changed (um2)", "polygons", "labels"],
                       [[name, total["layers"], f"{total['area_um2']:.4f}", total["polygons"], total["labels"]]
                        for name, total in result["totals"].items()])
    notes = [
        f"This report was written by {GENERATOR}.",
        "Layers are compared flat, as the XOR of every shape under the top cell.",
        "The labels column counts the labels of either file that have no label of the same string at the "
        "same place in the other.",
        "Layers M1 to M9 and V1 to V9 are metal together with their pin, label, net and blockage datatypes.",
        "Every other layer that the ASAP7 layer map names is base, and this includes the cell boundary "
        "(100/0), the die area (235/0) and the pin labels of the well and substrate.",
        "A layer that the map does not name is counted as differing and fails the report.",
        f"The names come from {' and '.join(result['layer_map'])}.",
    ]
    lines += ["", "Notes", "-----", "", " ".join(notes), ""]
    if result["cells_without_shapes"]:
        lines += [f"These cells have no shapes in the GDS, so their masks are not compared: "
                  f"{', '.join(result['cells_without_shapes'])}.", ""]
    workers = "one worker process" if result["jobs"] == 1 else f"{result['jobs']} worker processes"
    lines.append(f"The comparison took {result['seconds']} s with {workers}.")
    write_text(path, lines)


def write_text(path, lines):
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def file_entry(path, role):
    try:
        digest = md5(path)
    except OSError:
        digest = ""
    return {"role": role, "path": os.path.abspath(path), "md5": digest}


def run_compare(arguments):
    os.makedirs(arguments.out, exist_ok=True)
    json_path = os.path.join(arguments.out, REPORT_STEM + ".json")
    rst_path = os.path.join(arguments.out, REPORT_STEM + ".rst")
    for path in (json_path, rst_path):
        if os.path.exists(path):
            os.remove(path)

    try:
        result = compare(arguments)
    except (MaskError, RuntimeError, OSError) as error:
        result = {"generator": GENERATOR, "top": arguments.top, "verdict": "fail", "error": str(error),
                  "files": [file_entry(arguments.old, "old"), file_entry(arguments.new, "new")]}

    with open(json_path, "w") as handle:
        json.dump(result, handle, indent=1)
        handle.write("\n")
    write_rst(result, rst_path)
    if not result.get("error"):
        for row in result["layers"]:
            if row["differs"]:
                print(f"mask report: {row['layer']:>7} {row['class']:<7} {row['area_um2']:12.4f} um2 "
                      f"{row['polygons']:7d} polygons {row['labels']:6d} labels  {row['name']}")
        print(f"mask report: {len(result['layers'])} layers compared in {result['seconds']} s, "
              f"report in {rst_path}")
    print(verdict_line(result))
    return 1 if result["verdict"] == "fail" else 0


# SELFTEST LAYOUTS
def write_gds(layout, path, command):
    options = db.SaveLayoutOptions()
    options.format = "GDS2"
    options.gds2_libname = f"{GENERATOR} {command}"
    layout.write(path, options)


def um_box(layout, x1, y1, x2, y2):
    return db.DBox(x1, y1, x2, y2).to_itype(layout.dbu)


def draw_standard_cell(layout, name, pitches):
    cell = layout.create_cell(name)
    width = 0.054 * pitches
    height = 0.27

    def box(key, x1, y1, x2, y2):
        cell.shapes(layout.layer(*key)).insert(um_box(layout, x1, y1, x2, y2))

    def label(key, text, x, y):
        cell.shapes(layout.layer(*key)).insert(db.Text(text, db.DTrans(x, y).to_itype(layout.dbu)))

    box((100, 0), 0, 0, width, height)                # boundary
    box((1, 0), 0, 0.135, width, height)              # well
    box((12, 0), 0, 0, width, 0.135)                  # nselect
    box((13, 0), 0, 0.135, width, height)             # pselect
    box((88, 0), 0, 0, width, height)                 # SDT
    for row in range(9):
        box((2, 0), 0, 0.0045 + 0.027 * row, width, 0.0135 + 0.027 * row)
    box((11, 0), 0.027, 0.036, width - 0.027, 0.099)
    box((11, 0), 0.027, 0.171, width - 0.027, 0.234)
    for column in range(1, pitches):
        box((7, 0), 0.054 * column - 0.008, 0.018, 0.054 * column + 0.008, 0.252)
    box((10, 0), 0, 0.126, width, 0.144)
    box((16, 0), 0.046, 0.126, 0.116, 0.144)
    box((17, 0), 0.018, 0.027, 0.036, 0.108)
    box((17, 0), width - 0.036, 0.162, width - 0.018, 0.243)
    box((18, 0), 0.018, 0.054, 0.036, 0.072)
    box((18, 0), width - 0.036, 0.189, width - 0.018, 0.207)
    box((19, 0), 0, -0.009, width, 0.009)
    box((19, 0), 0, height - 0.009, width, height + 0.009)
    box((19, 0), 0.063, 0.045, 0.081, 0.225)
    box((19, 0), width - 0.045, 0.045, width - 0.027, 0.225)
    label((19, 251), "A", 0.072, 0.135)
    label((19, 251), "Y", width - 0.036, 0.135)
    label((1, 251), "VDD", 0.027, height)
    label((3, 251), "VSS", 0.027, 0)
    return cell


def place(parent, child, layout, x, y, mirror=False):
    trans = db.DTrans(0, mirror, x, y).to_itype(layout.dbu)
    parent.insert(db.CellInstArray(child.cell_index(), trans))


def draw(arguments):
    layout = db.Layout()
    layout.dbu = 0.00025
    inverter = draw_standard_cell(layout, "INVx1", 3)
    nand = draw_standard_cell(layout, "NAND2x1", 4)
    memory = layout.create_cell("sram_abstract")

    # Tile: two abutted rows, the second flipped, with routing up to M4 pins
    tile = layout.create_cell("tile")
    for row in range(2):
        x = 0.0
        for master in (inverter, nand, inverter, nand, inverter):
            width = master.bbox().width() * layout.dbu
            place(tile, master, layout, x, 0.54 * row, mirror=bool(row))
            x += width
    tile_width = x
    tile.shapes(layout.layer(20, 0)).insert(um_box(layout, 0.054, 0.126, tile_width - 0.054, 0.144))
    tile.shapes(layout.layer(21, 0)).insert(um_box(layout, 0.063, 0.126, 0.081, 0.144))
    tile.shapes(layout.layer(30, 0)).insert(um_box(layout, 0.189, 0.0, 0.207, 0.54))
    tile.shapes(layout.layer(25, 0)).insert(um_box(layout, 0.189, 0.126, 0.207, 0.144))
    tile.shapes(layout.layer(40, 0)).insert(um_box(layout, 0.0, 0.396, tile_width, 0.42))
    tile.shapes(layout.layer(35, 0)).insert(um_box(layout, 0.189, 0.396, 0.207, 0.42))
    tile.shapes(layout.layer(40, 251)).insert(um_box(layout, 0.0, 0.396, 0.048, 0.42))
    tile.shapes(layout.layer(40, 2)).insert(db.Text("code", db.DTrans(0.024, 0.408).to_itype(layout.dbu)))
    tile.shapes(layout.layer(235, 0)).insert(um_box(layout, 0.0, 0.0, tile_width, 0.54))

    # Top: two tiles, a macro abstract, one row of cells and straps on M5 and M6
    top = layout.create_cell(arguments.top)
    place(top, tile, layout, 0.0, 0.0)
    place(top, tile, layout, 0.0, 0.81)
    place(top, memory, layout, 2.0, 0.0)
    x = 0.0
    for master in (nand, inverter, inverter, nand):
        place(top, master, layout, x, 1.62)
        x += master.bbox().width() * layout.dbu
    top.shapes(layout.layer(50, 0)).insert(um_box(layout, 0.5, 0.0, 0.524, 2.16))
    top.shapes(layout.layer(45, 0)).insert(um_box(layout, 0.5, 0.396, 0.524, 0.42))
    top.shapes(layout.layer(60, 0)).insert(um_box(layout, 0.0, 2.0, 1.5, 2.032))
    top.shapes(layout.layer(55, 0)).insert(um_box(layout, 0.5, 2.0, 0.524, 2.032))
    top.shapes(layout.layer(50, 251)).insert(um_box(layout, 0.5, 2.112, 0.524, 2.16))
    top.shapes(layout.layer(50, 2)).insert(db.Text("clk", db.DTrans(0.512, 2.136).to_itype(layout.dbu)))
    top.shapes(layout.layer(235, 0)).insert(um_box(layout, 0.0, 0.0, 3.0, 2.16))
    write_gds(layout, arguments.gds, "draw")
    print(f"mask report: drew {arguments.gds} with top cell {arguments.top}")
    return 0


def cell_layers(layout, cell):
    keys = set()
    for index in layout.layer_indexes():
        iterator = cell.begin_shapes_rec(index)
        if not iterator.at_end():
            info = layout.get_info(index)
            keys.add((info.layer, info.datatype))
    return keys


def move_cell(arguments):
    layout = read_gds(arguments.gds)
    top = find_top(layout, arguments.gds, arguments.top)
    if not layout.has_cell(arguments.cell):
        raise MaskError(f"{arguments.gds} has no cell {arguments.cell}")
    master = layout.cell(arguments.cell)

    # The lowest, then leftmost, instance of the master directly under the top is moved.
    instances = [instance for instance in top.each_inst() if instance.cell_index == master.cell_index()]
    if not instances:
        raise MaskError(f"{arguments.top} has no instance of {arguments.cell}")
    instance = min(instances, key=lambda item: (item.trans.disp.y, item.trans.disp.x))
    before = instance.dtrans.disp
    offset = db.DVector(*arguments.offset)
    instance.transform(db.DTrans(offset).to_itype(layout.dbu))
    write_gds(layout, arguments.out, "move-cell")

    keys = sorted(cell_layers(layout, master))
    write_text(arguments.expect, [f"# {GENERATOR} move-cell"] + [key_text(key) for key in keys])
    print(f"mask report: moved {arguments.cell} at ({before.x:.3f}, {before.y:.3f}) by "
          f"({offset.x}, {offset.y}) um into {arguments.out}")
    print(f"mask report: expected differing layers {' '.join(key_text(key) for key in keys)}")
    return 0


def add_wire(arguments):
    layout = read_gds(arguments.gds)
    top = find_top(layout, arguments.gds, arguments.top)
    key = layer_key(arguments.layer)
    index = layout.layer(db.LayerInfo(*key))
    wire = um_box(layout, *arguments.box)

    # Only the part of the wire off existing shapes shows in the XOR.
    existing = db.Region(top.begin_shapes_rec_touching(index, wire))
    exposed = (db.Region(wire) - existing).area() * layout.dbu ** 2
    if exposed <= 0:
        raise MaskError(f"the wire {wire} lies on existing shapes of {key_text(key)}, so it changes nothing")
    top.shapes(index).insert(wire)
    write_gds(layout, arguments.out, "add-wire")

    write_text(arguments.expect, [f"# {GENERATOR} add-wire", f"{key_text(key)} {exposed!r}"])
    print(f"mask report: added a wire on {key_text(key)} at {wire.to_dtype(layout.dbu)} um "
          f"({exposed:.6f} um2 off existing shapes) into {arguments.out}")
    return 0


def check(arguments):
    with open(arguments.report) as handle:
        result = json.load(handle)
    expected = {}
    with open(arguments.expect) as handle:
        for line in handle:
            fields = line.split()
            if not fields or fields[0].startswith("#"):
                continue
            if len(fields) > 2:
                raise MaskError(f"{arguments.expect}: cannot parse '{line.strip()}'")
            expected[key_text(layer_key(fields[0]))] = float(fields[1]) if len(fields) == 2 else None

    problems = []
    if result.get("error"):
        problems.append(f"the report could not run: {result['error']}")
    if result.get("verdict") != arguments.verdict:
        problems.append(f"verdict {result.get('verdict')}, expected {arguments.verdict}")
    differing = set(result.get("differing", []))
    for layer in sorted(differing - set(expected)):
        problems.append(f"layer {layer} differs but was not expected to")
    for layer in sorted(set(expected) - differing):
        problems.append(f"layer {layer} was expected to differ but does not")
    for row in result.get("layers", []):
        area = expected.get(row["layer"])
        if area is not None and abs(row["area_um2"] - area) > 1e-6:
            problems.append(f"layer {row['layer']}: {row['area_um2']:.6f} um2 changed, expected {area:.6f}")

    for problem in problems:
        print(f"mask report check: {arguments.report}: {problem}")
    status = "FAIL" if problems else "pass"
    print(f"mask report check: {status} {arguments.report} ({result.get('verdict')}, "
          f"differing {' '.join(sorted(differing, key=layer_key)) or 'none'})")
    return 1 if problems else 0


def print_classes(arguments):
    layer_map = LayerMap(arguments.layer_properties, arguments.technology)
    keys = sorted(set(layer_map.properties) | set(layer_map.technology))
    for row in (layer_map.describe(key) for key in keys):
        print(f"{row['layer']:>7}  {row['class']:<7}  {row['name']}")
    return 0


# COMMAND LINE
def main():
    parser = argparse.ArgumentParser(description="Layer by layer XOR of two GDS files of the same top cell.")
    commands = parser.add_subparsers(dest="command", required=True)

    def layer_map_options(command):
        platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "KLayout")
        command.add_argument("--layer-properties", default=os.path.join(platform, "asap7.lyp"))
        command.add_argument("--technology", default=os.path.join(platform, "asap7.lyt"))

    command = commands.add_parser("compare", help="report the layers that differ between two GDS files")
    command.add_argument("old")
    command.add_argument("new")
    command.add_argument("--out", required=True, help="folder for mask_report.rst and mask_report.json")
    command.add_argument("--top", help="top cell, by default the only top cell of the old file")
    command.add_argument("--jobs", type=int, default=4, help="worker processes, one layer each at a time")
    layer_map_options(command)

    command = commands.add_parser("classes", help="print the class of every layer in the layer map")
    layer_map_options(command)

    command = commands.add_parser("draw", help="draw a small layout on ASAP7 layers")
    command.add_argument("gds")
    command.add_argument("--top", default="selftest_top")

    command = commands.add_parser("move-cell", help="copy a GDS with one cell instance moved")
    command.add_argument("gds")
    command.add_argument("out")
    command.add_argument("--top", required=True)
    command.add_argument("--cell", required=True, help="master of the instance to move")
    command.add_argument("--offset", type=float, nargs=2, required=True, metavar=("DX", "DY"))
    command.add_argument("--expect", required=True, help="file for the layers expected to differ")

    command = commands.add_parser("add-wire", help="copy a GDS with one box added to the top cell")
    command.add_argument("gds")
    command.add_argument("out")
    command.add_argument("--top", required=True)
    command.add_argument("--layer", required=True)
    command.add_argument("--box", type=float, nargs=4, required=True, metavar=("X1", "Y1", "X2", "Y2"))
    command.add_argument("--expect", required=True, help="file for the layer and area expected to differ")

    command = commands.add_parser("check", help="check a report's verdict and differing layers")
    command.add_argument("report")
    command.add_argument("--verdict", choices=("pass", "fail"), required=True)
    command.add_argument("--expect", required=True, help="layers expected to differ, one a line, with an area")

    arguments = parser.parse_args()
    if arguments.command == "compare":
        if arguments.jobs < 1:
            parser.error("--jobs must be at least 1")
        return run_compare(arguments)
    handlers = {"classes": print_classes, "draw": draw, "move-cell": move_cell, "add-wire": add_wire,
                "check": check}
    try:
        return handlers[arguments.command](arguments)
    except (MaskError, RuntimeError, OSError, ValueError) as error:
        print(f"mask report: FAIL {arguments.command}: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
