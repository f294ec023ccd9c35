#!/usr/bin/env python3
# Placement density map of a partition

import argparse
import bisect
import glob
import math
import os
import re
import sys
from collections import defaultdict

FOOTPRINT_SWAPPED = {"E", "W", "FE", "FW"}
MIRRORED_X = {"FN", "S"}


class InputError(Exception):
    pass


# Read sites, and sizes, classes and signal pin shapes of the masters
def read_lefs(paths):
    sites = {}
    masters = {}
    for path in paths:
        site = macro = pin = None
        section = None
        with open(path) as handle:
            for line in handle:
                fields = line.replace(";", " ").split()
                if not fields:
                    continue
                keyword = fields[0]
                if section == "definitions":
                    if fields == ["END", "PROPERTYDEFINITIONS"]:
                        section = None
                    continue
                if macro is None and site is None:
                    if keyword == "PROPERTYDEFINITIONS":
                        section = "definitions"
                    elif keyword == "SITE":
                        site = fields[1]
                    elif keyword == "MACRO":
                        macro = fields[1]
                        masters[macro] = {"size": None, "class": None, "pins": []}
                    continue
                if site is not None:
                    if keyword == "SIZE":
                        sites[site] = (float(fields[1]), float(fields[3]))
                    elif keyword == "END" and fields[1:2] == [site]:
                        site = None
                    continue
                master = masters[macro]
                if section == "pin":
                    if keyword == "USE":
                        pin["use"] = fields[1]
                    elif keyword == "RECT":
                        pin["rects"].append(tuple(float(value) for value in fields[1:5]))
                    elif keyword == "END" and fields[1:2] == [pin["name"]]:
                        if pin["use"] not in ("POWER", "GROUND"):
                            master["pins"].extend(pin["rects"])
                        section = None
                elif section == "obs":
                    if keyword == "END":
                        section = None
                elif keyword == "PIN":
                    pin = {"name": fields[1], "use": "SIGNAL", "rects": []}
                    section = "pin"
                elif keyword == "OBS":
                    section = "obs"
                elif keyword == "CLASS":
                    master["class"] = " ".join(fields[1:])
                elif keyword == "SIZE":
                    master["size"] = (float(fields[1]), float(fields[3]))
                elif keyword == "END" and fields[1:2] == [macro]:
                    if master["size"] is None or master["class"] is None:
                        raise InputError(f"{path}: MACRO {macro} has no SIZE or CLASS")
                    macro = None
    return sites, masters


# Split a DEF section into its statements
def section_statements(text, name, required=False):
    match = re.search(rf"^{name}\b.*?;(.*?)^END {name}\b", text, re.S | re.M)
    if not match:
        if required:
            raise InputError(f"the DEF has no complete {name} section")
        return []
    return [statement.split() for statement in match.group(1).split(";") if statement.strip()]


# Read the die, rows, components and placement blockages of a DEF
def read_def(text, sites, masters):
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    design = re.search(r"^DESIGN (\S+) ;", text, re.M)
    if not (units and die and design):
        raise InputError("the DEF has no DESIGN, UNITS or rectangular DIEAREA")
    scale = float(units.group(1))
    design = {
        "name": design.group(1),
        "die": tuple(int(value) / scale for value in die.groups()),
        "rows": [],
        "cells": [],
        "macros": [],
        "blocked": [],
    }

    row_lines = re.findall(r"^ROW .*$", text, re.M)
    for line in row_lines:
        match = re.fullmatch(r"ROW \S+ (\S+) (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+) ;", line.strip())
        if not match:
            raise InputError(f"unparsed row: {line}")
        site, x, y, columns, rows, step_x, step_y = match.groups()
        if site not in sites:
            raise InputError(f"row site {site} is in no LEF")
        site_width, site_height = sites[site]
        x, y = int(x) / scale, int(y) / scale
        width = (int(columns) - 1) * int(step_x) / scale + site_width
        height = (int(rows) - 1) * int(step_y) / scale + site_height
        design["rows"].append((x, y, x + width, y + height))
    if not design["rows"]:
        raise InputError("the DEF has no rows")

    for fields in section_statements(text, "COMPONENTS", required=True):
        if fields[0] != "-" or len(fields) < 3:
            raise InputError(f"unparsed component: {' '.join(fields[:8])}")
        name, master_name = fields[1], fields[2]
        if master_name not in masters:
            raise InputError(f"{name}: master {master_name} is in no LEF")
        master = masters[master_name]
        place = None
        halo = (0.0, 0.0, 0.0, 0.0)
        index = 3
        while index < len(fields):
            if fields[index] == "+" and index + 1 < len(fields):
                key = fields[index + 1]
                if key in ("PLACED", "FIXED", "FIRM", "COVER"):
                    place = (int(fields[index + 3]) / scale, int(fields[index + 4]) / scale, fields[index + 6])
                elif key == "HALO":
                    values = [value for value in fields[index + 2:index + 7] if value != "SOFT"][:4]
                    halo = tuple(int(value) / scale for value in values)
            index += 1
        if place is None:
            raise InputError(f"{name} is not placed")
        x, y, orient = place
        width, height = master["size"]
        if orient in FOOTPRINT_SWAPPED:
            width, height = height, width
        box = (x, y, x + width, y + height)

        # Sort by class
        # Taps count as room taken rather than as cells, since no cell can be
        # placed on them.
        kind = master["class"]
        if kind.startswith("BLOCK"):
            design["macros"].append({"name": name, "box": box, "orient": orient, "pins": master["pins"],
                                     "size": master["size"]})
            design["blocked"].append((box[0] - halo[0], box[1] - halo[1], box[2] + halo[2], box[3] + halo[3]))
        elif kind == "CORE WELLTAP" or kind.startswith("ENDCAP"):
            design["blocked"].append(box)
        elif kind == "CORE SPACER":
            continue
        elif kind.startswith("CORE"):
            design["cells"].append((name, box))
        else:
            raise InputError(f"{name}: master class {kind} is not handled")

    for fields in section_statements(text, "BLOCKAGES"):
        if fields[:2] != ["-", "PLACEMENT"]:
            continue
        if "+" in fields and any(fields[index + 1] in ("SOFT", "PARTIAL") for index, field in enumerate(fields)
                                 if field == "+" and index + 1 < len(fields)):
            raise InputError("soft and partial placement blockages are not handled")
        for index, field in enumerate(fields):
            if field == "RECT":
                values = [int(fields[position]) / scale for position in (index + 2, index + 3, index + 6, index + 7)]
                design["blocked"].append(tuple(values))
    if not design["cells"]:
        raise InputError("the DEF places no standard cells")
    return design


def area(box):
    return max(0.0, box[2] - box[0]) * max(0.0, box[3] - box[1])


def clip(box, limit):
    return (max(box[0], limit[0]), max(box[1], limit[1]), min(box[2], limit[2]), min(box[3], limit[3]))


def overlaps(box, other):
    return box[0] < other[2] and other[0] < box[2] and box[1] < other[3] and other[1] < box[3]


# Measure the union of a few rectangles, slab by slab
def union_area(boxes):
    boxes = [box for box in boxes if area(box) > 0]
    if len(boxes) < 2:
        return sum(area(box) for box in boxes)
    edges = sorted({value for box in boxes for value in (box[0], box[2])})
    total = 0.0
    for left, right in zip(edges, edges[1:]):
        spans = sorted((box[1], box[3]) for box in boxes if box[0] <= left and box[2] >= right)
        covered = 0.0
        top = -math.inf
        for low, high in spans:
            if high > top:
                covered += high - max(low, top)
                top = high
        total += covered * (right - left)
    return total


class Placement:
    def __init__(self, design, bin_size):
        self.design = design
        self.bin_size = bin_size
        self.rows = sorted(design["rows"], key=lambda row: row[1])
        self.row_bottoms = [row[1] for row in self.rows]
        self.row_height = max(row[3] - row[1] for row in self.rows)
        self.row_blocked = [[box for box in design["blocked"] if overlaps(box, row)] for row in self.rows]
        die = design["die"]
        self.columns = math.ceil((die[2] - die[0]) / bin_size - 1e-9)
        self.lines = math.ceil((die[3] - die[1]) / bin_size - 1e-9)

    def bin_box(self, column, line):
        die = self.design["die"]
        x0 = die[0] + column * self.bin_size
        y0 = die[1] + line * self.bin_size
        return (x0, y0, min(die[2], x0 + self.bin_size), min(die[3], y0 + self.bin_size))

    # Return the row area in a box less macros, halos, taps and placement blockages
    def free_area(self, box):
        first = bisect.bisect_left(self.row_bottoms, box[1] - self.row_height)
        last = bisect.bisect_left(self.row_bottoms, box[3])
        free = 0.0
        for index in range(first, last):
            piece = clip(self.rows[index], box)
            if area(piece) <= 0:
                continue
            blocked = [clip(other, piece) for other in self.row_blocked[index] if overlaps(other, piece)]
            free += area(piece) - union_area(blocked)
        return free

    def cell_area(self, box):
        return sum(area(clip(cell, box)) for _, cell in self.design["cells"] if overlaps(cell, box))

    # Sum the free and the cell area of every bin
    def bins(self):
        free = defaultdict(float)
        cells = defaultdict(float)
        for column in range(self.columns):
            for line in range(self.lines):
                free[column, line] = self.free_area(self.bin_box(column, line))
        die = self.design["die"]
        for _, cell in self.design["cells"]:
            for column in range(int((cell[0] - die[0]) // self.bin_size), int((cell[2] - die[0]) // self.bin_size) + 1):
                for line in range(int((cell[1] - die[1]) // self.bin_size), int((cell[3] - die[1]) // self.bin_size) + 1):
                    if (column, line) in free:
                        cells[column, line] += area(clip(cell, self.bin_box(column, line)))
        return free, cells


# Find the side that the signal pins of a placed macro face
def pin_side(macro):
    width = macro["size"][0]
    if not macro["pins"] or macro["orient"] not in ("N", "S", "FN", "FS"):
        return None
    centres = [(rect[0] + rect[2]) / 2 for rect in macro["pins"]]
    west = sum(centre < 0.1 * width for centre in centres)
    east = sum(centre > 0.9 * width for centre in centres)
    if west == len(centres):
        side = "west"
    elif east == len(centres):
        side = "east"
    else:
        return None
    if macro["orient"] in MIRRORED_X:
        side = "east" if side == "west" else "west"
    return side


# Find the regions of a slice: the rows above the SRAMs, and each channel
# between two SRAMs whose pins face each other
def slice_regions(placement):
    macros = sorted(placement.design["macros"], key=lambda macro: macro["box"][0])
    if len(macros) < 2:
        raise InputError("the slice regions need at least two SRAMs")
    rows = placement.rows
    west = min(row[0] for row in rows)
    south = min(row[1] for row in rows)
    east = max(row[2] for row in rows)
    north = max(row[3] for row in rows)
    macro_top = max(macro["box"][3] for macro in macros)
    above = [row[1] for row in rows if row[1] >= macro_top
             and any(row[0] < macro["box"][2] and macro["box"][0] < row[2] for macro in macros)]
    if not above:
        raise InputError("no row runs above the SRAMs")
    mac_bottom = min(above)
    regions = [("mac", (west, mac_bottom, east, north))]
    sides = [pin_side(macro) for macro in macros]
    for (left, left_side), (right, right_side) in zip(zip(macros, sides), zip(macros[1:], sides[1:])):
        if left_side == "east" and right_side == "west" and left["box"][2] < right["box"][0]:
            box = (left["box"][2], south, right["box"][0], mac_bottom)
            name = f"channel{sum(region[0].startswith('channel') for region in regions) + 1}"
            regions.append((name, box))
            print(f"{name} lies between {left['name']} and {right['name']}", flush=True)
    if len(regions) == 1:
        raise InputError("no two SRAMs face each other with their pins")
    return regions


def parse_region(text):
    match = re.fullmatch(r"(\w+)=([-\d.]+),([-\d.]+),([-\d.]+),([-\d.]+)", text)
    if not match:
        raise argparse.ArgumentTypeError(f"{text} is not NAME=X0,Y0,X1,Y1")
    box = tuple(float(value) for value in match.groups()[1:])
    if box[0] >= box[2] or box[1] >= box[3]:
        raise argparse.ArgumentTypeError(f"{text} is an empty box")
    return match.group(1), box


# Measure the density of each region and its fullest bin
# Bins with less than a quarter of their area free are passed over, because
# a sliver of row beside a macro reads full with a single cell in it.
def measure(placement, regions, bin_free, bin_cells):
    bin_area = placement.bin_size ** 2
    results = []
    for name, box in regions:
        free = placement.free_area(box)
        if free <= 0:
            raise InputError(f"region {name} holds no free row area")
        cells = placement.cell_area(box)
        worst = (0.0, None)
        for (column, line), room in bin_free.items():
            square = placement.bin_box(column, line)
            centre = ((square[0] + square[2]) / 2, (square[1] + square[3]) / 2)
            inside = box[0] <= centre[0] < box[2] and box[1] <= centre[1] < box[3]
            if inside and room >= bin_area / 4:
                worst = max(worst, (bin_cells[column, line] / room, square), key=lambda item: item[0])
        results.append({"name": name, "box": box, "cells": cells, "free": free, "density": cells / free,
                        "worst": worst})
    return results


def over_budget(results, budget):
    return [result for result in results if result["density"] > budget]


# Move cells from the fullest region into the emptiest other until that one is
# 5 points over the budget, and rewrite their places in a copy of the DEF
def crowded_copy(text, placement, results, budget):
    source = max(results, key=lambda result: result["cells"])
    others = [result for result in results if result is not source]
    if not others:
        raise InputError("the self-test needs two regions")
    target = min(others, key=lambda result: result["density"])
    needed = (budget + 0.05) * target["free"] - target["cells"]
    pieces = [clip(row, target["box"]) for row in placement.rows if overlaps(row, target["box"])]
    pieces = [piece for piece in pieces if area(piece) > 0]
    moved = {}
    total = 0.0
    for name, cell in placement.design["cells"]:
        if total >= needed:
            break
        if not (source["box"][0] <= cell[0] and cell[2] <= source["box"][2]
                and source["box"][1] <= cell[1] and cell[3] <= source["box"][3]):
            continue
        piece = pieces[len(moved) % len(pieces)]
        if cell[2] - cell[0] > piece[2] - piece[0]:
            continue
        moved[name] = (piece[0], piece[1])
        total += area(cell)
    if total < needed:
        raise InputError(f"{source['name']} holds too few cells to crowd {target['name']}")
    scale = float(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M).group(1))

    relocated = []

    def relocate(match):
        name = match.group(2)
        if name not in moved:
            return match.group(0)
        relocated.append(name)
        x, y = moved[name]
        return f"{match.group(1)}( {round(x * scale)} {round(y * scale)} )"

    copy = re.sub(r"^(\s*- (\S+) \S+ .*?\+ PLACED )\( -?\d+ -?\d+ \)", relocate, text, flags=re.M)
    if len(relocated) != len(moved):
        raise InputError(f"the self-test moved {len(relocated)} of {len(moved)} cells in the copy")
    return copy, target["name"], len(moved), total


def write_report(path, design, placement, results, budget, bin_free, bin_cells):
    bin_area = placement.bin_size ** 2
    fullest = max(((bin_cells[key] / room, key) for key, room in bin_free.items() if room >= bin_area / 4),
                  default=(0.0, None))
    lines = [
        f"Placement density of {design['name']}",
        "cells: standard-cell area, taps and fillers left out",
        "free: row area less macros, halos, taps and placement blockages",
        f"bins: {placement.bin_size:.2f} um from the die origin, {placement.columns} x {placement.lines}; "
        "worst bins are those with a quarter of their area free or more",
        "",
        f"{'region':<10} {'x0':>7} {'y0':>7} {'x1':>7} {'y1':>7} {'cells um2':>10} {'free um2':>10} "
        f"{'density':>8}  worst bin",
    ]
    for result in results:
        box = result["box"]
        density, worst_box = result["worst"]
        worst = f"{100 * density:.0f}% at ({worst_box[0]:.2f}, {worst_box[1]:.2f})" if worst_box else "none"
        lines.append(f"{result['name']:<10} {box[0]:7.2f} {box[1]:7.2f} {box[2]:7.2f} {box[3]:7.2f} "
                     f"{result['cells']:10.1f} {result['free']:10.1f} {100 * result['density']:7.1f}%  {worst}")
    if fullest[1] is not None:
        worst_box = placement.bin_box(*fullest[1])
        lines.append(f"\nfullest bin of the partition: {100 * fullest[0]:.0f}% at "
                     f"({worst_box[0]:.2f}, {worst_box[1]:.2f}) um")
    if budget is not None:
        failing = over_budget(results, budget)
        lines.append(f"budget {100 * budget:.0f}%: " + (", ".join(
            f"{result['name']} over at {100 * result['density']:.1f}%" for result in failing)
            if failing else "every region within"))
    text = "\n".join(lines) + "\n"
    if path:
        with open(path, "w") as handle:
            handle.write(text)
    print(text, end="", flush=True)


def write_map(path, design, placement, results, bin_free, bin_cells):
    with open(path, "w") as handle:
        handle.write("map density\n")
        handle.write("outline {:.3f} {:.3f} {:.3f} {:.3f}\n".format(*design["die"]))
        for macro in design["macros"]:
            handle.write("macro {} {:.3f} {:.3f} {:.3f} {:.3f}\n".format(macro["name"], *macro["box"]))
        for result in results:
            handle.write("region {} {:.3f} {:.3f} {:.3f} {:.3f} {:.4f}\n".format(
                result["name"], *result["box"], result["density"]))
        handle.write(f"panel {design['name']} placement density, {placement.bin_size:.2f} um bins\n")
        for key in sorted(bin_free):
            room = bin_free[key]
            value = f"{bin_cells[key] / room:.4f}" if room > 1e-6 else "-"
            handle.write("bin {:.3f} {:.3f} {:.3f} {:.3f} {}\n".format(*placement.bin_box(*key), value))
    print(f"wrote {path}", flush=True)


def load(text, sites, masters, bin_size):
    design = read_def(text, sites, masters)
    return design, Placement(design, bin_size)


def main():
    parser = argparse.ArgumentParser(description="Bins the cell area of a placed DEF and holds regions to a budget.")
    parser.add_argument("def_path", help="placed DEF")
    parser.add_argument("--lef", action="append", help="LEF files; default all of the platform's")
    parser.add_argument("--bin", type=float, default=2.16, help="bin size in um (default 2.16)")
    parser.add_argument("--region", action="append", type=parse_region, default=[], metavar="NAME=X0,Y0,X1,Y1")
    parser.add_argument("--slice-regions", action="store_true",
                        help="add the MAC area and the SRAM pin channels, found from the SRAMs")
    parser.add_argument("--budget", type=float, help="highest density of a region, as a fraction")
    parser.add_argument("--report", help="report file")
    parser.add_argument("--map", help="map file for the picture")
    parser.add_argument("--self-test", action="store_true", help="first check that a crowded copy fails")
    args = parser.parse_args()

    platform = os.environ.get("PLATFORM_DIR") or os.path.join(os.environ.get("FLOW_HOME", ""), "platforms/asap7")
    lef_paths = args.lef or sorted(glob.glob(os.path.join(platform, "lef", "*.lef")))
    try:
        if args.budget is not None and not 0 < args.budget <= 1:
            raise InputError(f"a budget of {args.budget} is not a fraction")
        if args.self_test and args.budget is None:
            raise InputError("the self-test needs a budget")
        if not lef_paths:
            raise InputError(f"no LEF files found in {platform}/lef")
        sites, masters = read_lefs(lef_paths)
        print(f"read {len(masters)} masters from {len(lef_paths)} LEF files", flush=True)
        with open(args.def_path) as handle:
            text = handle.read()
        design, placement = load(text, sites, masters, args.bin)
        print(f"read {design['name']} from {args.def_path}: {len(placement.rows)} rows, {len(design['cells'])} cells, "
              f"{len(design['macros'])} macros", flush=True)
        regions = list(args.region)
        if args.slice_regions:
            regions += slice_regions(placement)
        if not regions:
            raise InputError("no region given")

        # Check that a copy with one region crowded fails the budget
        if args.self_test:
            results = measure(placement, regions, {}, {})
            copy, target, count, moved_area = crowded_copy(text, placement, results, args.budget)
            _, crowded = load(copy, sites, masters, args.bin)
            failing = over_budget(measure(crowded, regions, {}, {}), args.budget)
            names = [result["name"] for result in failing]
            verdict = ", ".join(f"{result['name']} at {100 * result['density']:.1f}%" for result in failing)
            print(f"self-test: moved {count} cells ({moved_area:.1f} um2) into {target} of a copy, and the check "
                  f"{'fails on ' + verdict if failing else 'PASSES'}", flush=True)
            if target not in names:
                print("DENSITY CHECK FAILED: the self-test's crowded copy passed the budget")
                return 1

        bin_free, bin_cells = placement.bins()
        results = measure(placement, regions, bin_free, bin_cells)
    except (InputError, OSError, ValueError, IndexError) as error:
        print(f"DENSITY CHECK FAILED: input: {error}")
        return 2
    write_report(args.report, design, placement, results, args.budget, bin_free, bin_cells)
    if args.map:
        write_map(args.map, design, placement, results, bin_free, bin_cells)
    if args.budget is not None:
        failing = over_budget(results, args.budget)
        if failing:
            print(f"DENSITY CHECK FAILED: {', '.join(result['name'] for result in failing)} above "
                  f"{100 * args.budget:.0f}%")
            return 1
        print(f"DENSITY CHECK PASSED: every region at {100 * args.budget:.0f}% or less")
    return 0


if __name__ == "__main__":
    sys.exit(main())
