#!/usr/bin/env python3
# Mask list of a metal-only change

import argparse
import collections
import hashlib
import os
import re
import shutil
import sys
import tempfile
import xml.etree.ElementTree as ElementTree

import klayout.db as db


def read_layer_names(path):
    """Map (layer, datatype) to the name that the layer properties file gives it."""
    names = {}
    for properties in ElementTree.parse(path).getroot().iter("properties"):
        source = re.match(r"\s*(\d+)/(\d+)", properties.findtext("source") or "")
        if not source:
            continue
        name = properties.findtext("name") or ""
        label = re.match(r"\s*\d+\s*/\s*\d+\s+(.*)", name)
        names[(int(source.group(1)), int(source.group(2)))] = (label.group(1) if label else name).strip()
    if not names:
        raise ValueError(f"{path} names no layers")
    return names


class Side:
    """One GDS file, with its cells' shapes, instances and digests kept as they are read."""

    def __init__(self, path, top_name):
        self.layout = db.Layout()
        self.layout.read(path)
        tops = self.layout.top_cells()
        if top_name:
            self.top = self.layout.cell(top_name)
            if self.top is None:
                raise ValueError(f"{path} has no cell {top_name}")
        elif len(tops) == 1:
            self.top = tops[0]
        else:
            raise ValueError(f"{path} has {len(tops)} top cells ({', '.join(cell.name for cell in tops[:5])}): "
                             f"name one with --top")
        self.layers = {(info.layer, info.datatype): index
                       for index, info in zip(self.layout.layer_indexes(), self.layout.layer_infos())}
        self.own_cache = {}
        self.instance_cache = {}
        self.digest_cache = {}
        self.count_cache = {}

    def own_shapes(self, cell_index):
        """Return each layer's shapes in a cell, as a count of each shape's text and its box."""
        if cell_index not in self.own_cache:
            cell = self.layout.cell(cell_index)
            shapes = {}
            for key, layer_index in self.layers.items():
                counter = collections.Counter()
                boxes = {}
                for shape in cell.shapes(layer_index).each():
                    if shape.is_text():
                        text = f"text {shape.text}"
                    else:
                        text = str(shape.polygon)
                    counter[text] += 1
                    boxes[text] = shape.bbox()
                if counter:
                    shapes[key] = (counter, boxes)
            self.own_cache[cell_index] = shapes
        return self.own_cache[cell_index]

    def instances(self, cell_index):
        """Return a cell's instances by child name and placement, with each child's index and transforms."""
        if cell_index not in self.instance_cache:
            cell = self.layout.cell(cell_index)
            counter = collections.Counter()
            details = {}
            for instance in cell.each_inst():
                array = instance.cell_inst
                child = self.layout.cell(instance.cell_index)
                transforms = [array.cplx_trans]
                text = f"{child.name} {array.cplx_trans}"
                if array.is_regular_array():
                    text += f" array {array.a} {array.b} {array.na} {array.nb}"
                    transforms = [db.ICplxTrans(db.Trans(array.a * i + array.b * j)) * array.cplx_trans
                                  for i in range(array.na) for j in range(array.nb)]
                counter[text] += 1
                details[text] = (instance.cell_index, transforms, instance.bbox())
            self.instance_cache[cell_index] = (counter, details)
        return self.instance_cache[cell_index]

    def digest(self, cell_index):
        """Return a digest of a cell's whole contents, the same for equal cells of either file."""
        if cell_index not in self.digest_cache:
            hasher = hashlib.sha1()
            for key, (counter, _) in sorted(self.own_shapes(cell_index).items()):
                hasher.update(repr((key, sorted(counter.items()))).encode())
            counter, details = self.instances(cell_index)
            for text in sorted(counter):
                hasher.update(f"{text} {counter[text]} {self.digest(details[text][0])}".encode())
            self.digest_cache[cell_index] = hasher.hexdigest()
        return self.digest_cache[cell_index]

    def flat_counts(self, cell_index):
        """Return the number of shapes on each layer of a cell, flattened."""
        if cell_index not in self.count_cache:
            counts = collections.Counter({key: sum(counter.values())
                                          for key, (counter, _) in self.own_shapes(cell_index).items()})
            counter, details = self.instances(cell_index)
            for text, number in counter.items():
                child, transforms, _ = details[text]
                for key, count in self.flat_counts(child).items():
                    counts[key] += count * len(transforms) * number
            self.count_cache[cell_index] = counts
        return self.count_cache[cell_index]


def compare_cells(base, change, base_index, change_index, transforms, windows):
    """Count the shapes that differ, flattened, and collect boxes around them in top coordinates."""
    counts = collections.Counter()

    # Compare the cells' own shapes
    base_own = base.own_shapes(base_index)
    change_own = change.own_shapes(change_index)
    for key in set(base_own) | set(change_own):
        base_counter, base_boxes = base_own.get(key, (collections.Counter(), {}))
        change_counter, change_boxes = change_own.get(key, (collections.Counter(), {}))
        for only, boxes in ((base_counter - change_counter, base_boxes), (change_counter - base_counter, change_boxes)):
            for text, number in only.items():
                counts[key] += number * len(transforms)
                for transform in transforms:
                    windows.append(boxes[text].transformed(transform))

    # Compare the instances, and look into a pair whose cells differ
    base_counter, base_details = base.instances(base_index)
    change_counter, change_details = change.instances(change_index)
    for text in set(base_counter) | set(change_counter):
        matched = min(base_counter[text], change_counter[text])
        if matched and base.digest(base_details[text][0]) != change.digest(change_details[text][0]):
            child_transforms = [transform * placement for transform in transforms
                                for placement in base_details[text][1]]
            inner = compare_cells(base, change, base_details[text][0], change_details[text][0],
                                  child_transforms, windows)
            for key, count in inner.items():
                counts[key] += count * matched
        for side, counter, details in ((base, base_counter, base_details), (change, change_counter, change_details)):
            extra = counter[text] - matched
            if extra <= 0:
                continue
            child, placements, box = details[text]
            for key, count in side.flat_counts(child).items():
                counts[key] += count * len(placements) * extra * len(transforms)
            for transform in transforms:
                windows.append(box.transformed(transform))
    return counts


def xor_area(base, change, key, window):
    """Return the area of the XOR of one layer inside the window, in database units squared."""
    regions = []
    for side in (base, change):
        if key not in side.layers:
            regions.append(db.Region())
            continue
        shapes = db.RecursiveShapeIterator(side.layout, side.top, side.layers[key], window, False)
        regions.append(db.Region(shapes) & window)
    return (regions[0] ^ regions[1]).area()


def mask_list(base_path, change_path, names, top_name=None):
    """Return the rows of the mask list: name, layer, datatype, XOR area in um2, differing shapes."""
    base = Side(base_path, top_name)
    change = Side(change_path, top_name)
    print(f"mask list: base {base_path} ({base.top.name}), change {change_path} ({change.top.name})", flush=True)
    if abs(base.layout.dbu - change.layout.dbu) > 1e-12:
        raise ValueError(f"the database units differ: {base.layout.dbu} and {change.layout.dbu}")
    if base.top.name != change.top.name:
        raise ValueError(f"the top cells differ: {base.top.name} and {change.top.name}")
    windows = []
    counts = compare_cells(base, change, base.top.cell_index(), change.top.cell_index(), [db.ICplxTrans()], windows)
    window = db.Region()
    for box in windows:
        window.insert(box)
    window.merge()
    rows = []
    for key in sorted(set(base.layers) | set(change.layers)):
        if not counts.get(key):
            continue
        area = xor_area(base, change, key, window) * base.layout.dbu ** 2
        rows.append((names.get(key, "unnamed"), key[0], key[1], area, counts[key]))
    compared = len(set(base.layers) | set(change.layers))
    return rows, compared


def format_rows(rows, compared):
    """Return the mask list as lines of text."""
    lines = [f"mask list: {len(rows)} of {compared} layers differ"]
    if rows:
        lines.append(f"{'layer':<16} {'number':>8} {'XOR area (um2)':>15} {'shapes':>8}")
    for name, layer, datatype, area, count in rows:
        lines.append(f"{name:<16} {f'{layer}/{datatype}':>8} {area:>15.4f} {count:>8}")
    drawn = [row[0] for row in rows if row[3] > 0]
    lines.append("mask list: masks with a drawn change: " + (", ".join(drawn) or "none"))
    hidden = [row[0] for row in rows if row[3] == 0]
    if hidden:
        lines.append(f"mask list: shapes differ with no change of area on: {', '.join(hidden)}")
    return lines


def self_test(names):
    """Build a small base and change, and check the figures and the failures on bad input."""
    results = []

    def record(label, good):
        print(f"self-test: {label} {'as expected' if good else 'WRONG'}")
        results.append(good)

    # Draw a base of one child cell placed twice under wires on M2
    folder = tempfile.mkdtemp(prefix="mask_list_")
    layout = db.Layout()
    layout.dbu = 0.001
    m1 = layout.layer(19, 0)
    m2 = layout.layer(20, 0)
    v1 = layout.layer(21, 0)
    child = layout.create_cell("GATE")
    child.shapes(m1).insert(db.Box(0, 0, 100, 1000))
    top = layout.create_cell("TOP")
    for x in (0, 2000):
        top.insert(db.CellInstArray(child.cell_index(), db.Trans(db.Vector(x, 0))))
    top.shapes(m2).insert(db.Box(0, 0, 3000, 100))
    base_path = os.path.join(folder, "base.gds")
    layout.write(base_path)

    # Change it by an M2 wire, a shape inside another and a new via cell
    top.shapes(m2).insert(db.Box(0, 500, 1000, 600))
    top.shapes(m2).insert(db.Box(100, 0, 200, 100))
    via = layout.create_cell("VIA12")
    via.shapes(m1).insert(db.Box(-20, -20, 20, 20))
    via.shapes(v1).insert(db.Box(-10, -10, 10, 10))
    via.shapes(m2).insert(db.Box(-30, -10, 30, 10))
    top.insert(db.CellInstArray(via.cell_index(), db.Trans(db.Vector(50, 550))))
    change_path = os.path.join(folder, "change.gds")
    layout.write(change_path)

    # Check the rows against the drawn figures
    rows, _ = mask_list(base_path, change_path, names)
    found = {(layer, datatype): (round(area, 6), count) for _, layer, datatype, area, count in rows}
    record("M2 XOR 0.1 um2 from 3 new shapes", found.get((20, 0)) == (0.1, 3))
    record("V1 XOR 0.0004 um2 from 1 new shape", found.get((21, 0)) == (0.0004, 1))
    record("M1 no XOR from 1 new shape inside a pin", found.get((19, 0)) == (0.0, 1))
    same, _ = mask_list(base_path, base_path, names)
    record("the base against itself has no rows", same == [])

    # Check the failures on a missing file and a bad layer map
    for label, call in (("a missing GDS fails", lambda: mask_list(base_path, base_path + ".missing", names)),
                        ("a layer map without layers fails", lambda: read_layer_names(base_path))):
        try:
            call()
            record(label, False)
        except Exception as error:
            print(f"self-test: ({type(error).__name__}: {str(error)[:70]})")
            record(label, True)
    shutil.rmtree(folder)
    print(f"self-test: {sum(results)} passed, {len(results) - sum(results)} failed")
    return all(results)


def main():
    parser = argparse.ArgumentParser(description="List the layers on which two GDS files differ.")
    parser.add_argument("--base", help="GDS of the base")
    parser.add_argument("--changed", help="GDS of the change")
    parser.add_argument("--out", help="file that gets the mask list too")
    parser.add_argument("--layer-map", help="KLayout layer properties (.lyp); "
                        "the ASAP7 platform's under $FLOW_HOME when not given")
    parser.add_argument("--top", help="top cell, when a file has several")
    parser.add_argument("--self-test", action="store_true", help="check the figures on a small drawn case")
    args = parser.parse_args()

    # Read the layer names
    layer_map = args.layer_map
    if not layer_map:
        if "FLOW_HOME" not in os.environ:
            parser.error("give --layer-map, or set FLOW_HOME")
        layer_map = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "KLayout", "asap7.lyp")
    try:
        names = read_layer_names(layer_map)
    except (OSError, ValueError, ElementTree.ParseError) as error:
        print(f"mask list: cannot read the layer map {layer_map}: {error}", file=sys.stderr)
        return 2
    print(f"mask list: {len(names)} layer names from {layer_map}", flush=True)

    if args.self_test:
        return 0 if self_test(names) else 1
    if not args.base or not args.changed:
        parser.error("give --base and --changed, or --self-test")

    # Compare the files
    for path in (args.base, args.changed):
        if not os.path.isfile(path):
            print(f"mask list: cannot read {path}", file=sys.stderr)
            return 2
    try:
        rows, compared = mask_list(args.base, args.changed, names, args.top)
    except (RuntimeError, ValueError) as error:
        print(f"mask list: {error}", file=sys.stderr)
        return 2
    lines = format_rows(rows, compared)
    print("\n".join(lines))
    if args.out:
        with open(args.out, "w") as file:
            file.write(f"mask list: base {args.base}, change {args.changed}\n" + "\n".join(lines) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
