#!/usr/bin/env python3
# Floorplan and scan check

import argparse
import glob
import os
import re
import subprocess
import sys
from collections import defaultdict

# Targets of each partition, from the specification's floorplan
TARGETS = {
    "mac_slice": {
        "module": "mac_slice",
        "die_um": (93.0, 133.0),
        "die_tolerance": 0.03,
        "utilization_pct": (55.0, 75.0),
        "macro_master": "fakeram_256x128",
        "macro_count": 4,
        "macro_row": "south",
        "outer_edges_free": False,
        "channel_um": (11.0, 15.0),
        "back_gap_um": None,
        "halo_um": (1.0, 0.54),
        "low_density_um2": None,
        "pin_edge": "north",
        "clock_centre_share": 0.15,
        "top_layer": "M6",
        "supply_layer": "M6",
        "strap_gap_um": 20.0,
        "scan_chains": 4,
        "tap_reach_um": 30.0,
    },
    "ring_engine": {
        "module": "ring_engine",
        "die_um": (150.0, 48.0),
        "die_tolerance": 0.05,
        "utilization_pct": (50.0, 75.0),
        "macro_master": "fakeregfile_128x64",
        "macro_count": 8,
        "macro_row": "row",
        "outer_edges_free": True,
        "channel_um": (6.0, 16.0),
        "back_gap_um": None,
        "halo_um": (1.0, 0.54),
        "low_density_um2": (150.0, 260.0),
        "pin_edge": "north",
        "clock_centre_share": 0.15,
        "top_layer": "M6",
        "supply_layer": "M6",
        "strap_gap_um": 20.0,
        "scan_chains": 4,
        "tap_reach_um": 30.0,
    },
}

# The 1.25 GHz grade keeps the released outlines, layers and chains. Its ring
# engine keeps rows 1.5 um off the register files' pin edges and has no room
# for a late change, so the 9 um gap between the halves is plain logic.
TARGETS["mac_slice_1250"] = dict(TARGETS["mac_slice"])
TARGETS["ring_engine_1250"] = dict(TARGETS["ring_engine"], halo_um=(1.5, 0.54), low_density_um2=None,
                                   back_gap_um=(8.5, 9.5))

# The compact derivative's slice is 86.94 x 122.31 um with 9.81 um channels,
# and holds about the released cells: release 1.2's 2,667 um2 and its SRAMs
# fill 78.6% of the core, and run C7's final layout 77.8%. Its ring engine is
# the grade's.
TARGETS["mac_slice_compact"] = dict(TARGETS["mac_slice"], die_um=(86.94, 122.31), die_tolerance=0.01,
                                    utilization_pct=(65.0, 80.0), channel_um=(9.3, 10.3))
TARGETS["ring_engine_compact"] = dict(TARGETS["ring_engine_1250"])

REPEATER = re.compile(r"(BUF|HB|INV|CKINV)")
LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]
SETTINGS = ["top_module", "die_width", "die_height", "macro_master", "macro_halo_x",
            "macro_halo_y", "tap_master", "min_layer", "max_layer",
            "scan_chains", "grid_m6", "pin_edges", "pin_layers"]


class InputError(Exception):
    pass


# Settings of the flow, read by Tcl itself. The grade's and the derivative's
# ring engine settings read a file beside them through flow_dir, which the
# layout's set-up defines.
def read_settings(path):
    script = (
        "set flow_dir {%s}\n"
        "source {%s}\n"
        "foreach name {%s} {\n"
        "  if {![info exists $name]} { puts stderr \"missing $name\"; exit 3 }\n"
        "  puts -nonewline \"$name\\x1f[set $name]\\x1e\"\n"
        "}\n" % (os.path.dirname(os.path.abspath(path)), path, " ".join(SETTINGS)))
    try:
        result = subprocess.run(["tclsh"], input=script, capture_output=True, text=True, timeout=60)
    except (OSError, subprocess.TimeoutExpired) as error:
        raise InputError(f"cannot run tclsh on {path}: {error}")
    if result.returncode != 0:
        raise InputError(f"cannot read the settings {path}: {result.stderr.strip()}")
    settings = {}
    for record in result.stdout.split("\x1e"):
        if record:
            name, value = record.split("\x1f", 1)
            settings[name] = value
    return settings


def tcl_words(text):
    words, depth, current = [], 0, ""
    for char in text:
        if char == "{":
            if depth:
                current += char
            depth += 1
        elif char == "}":
            depth -= 1
            if depth:
                current += char
            elif depth < 0:
                raise InputError(f"unbalanced braces in {text!r}")
        elif char.isspace() and depth == 0:
            if current:
                words.append(current)
            current = ""
        else:
            current += char
    if current:
        words.append(current)
    return words


# Cell sizes and macro pin edges from LEF
def read_lefs(paths):
    sizes, pin_sides = {}, {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for match in re.finditer(r"^MACRO (\S+)(.*?)^END \1", text, re.S | re.M):
            name, body = match.group(1), match.group(2)
            size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", body)
            if not size:
                raise InputError(f"{path}: MACRO {name} has no SIZE")
            width, height = float(size.group(1)), float(size.group(2))
            sizes[name] = (width, height)
            if "CLASS BLOCK" not in body:
                continue
            xs = []
            for pin in re.finditer(r"PIN (\S+)(.*?)END \1", body, re.S):
                if "USE SIGNAL" not in pin.group(2):
                    continue
                for rect in re.finditer(r"RECT ([\d.]+) [\d.]+ ([\d.]+) [\d.]+", pin.group(2)):
                    xs.append((float(rect.group(1)) + float(rect.group(2))) / 2)
            if xs and max(xs) < 0.5:
                pin_sides[name] = "west"
            elif xs and min(xs) > width - 0.5:
                pin_sides[name] = "east"
            else:
                raise InputError(f"{path}: the signal pins of {name} are not on one vertical edge")
    return sizes, pin_sides


# DEF reader for the sections that the checks use
def read_def(text):
    design = {"rows": [], "components": {}, "pins": {}, "nets": {}, "special": [],
              "blockages": [], "units": None, "die": None}
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text, re.M)
    if not units or not die:
        raise InputError("DEF has no UNITS or no rectangular DIEAREA")
    scale = float(units.group(1))
    design["units"] = scale
    design["die"] = tuple(int(value) / scale for value in die.groups())

    for match in re.finditer(r"^ROW (\S+) (\S+) (-?\d+) (-?\d+) (\S+) DO (\d+) BY (\d+) STEP (\d+) (\d+)",
                             text, re.M):
        name, site, x, y, orient, count_x, count_y, step_x, step_y = match.groups()
        if int(count_y) != 1:
            raise InputError(f"row {name} is not a single row")
        design["rows"].append({"name": name, "x": int(x) / scale, "y": int(y) / scale,
                               "width": int(count_x) * int(step_x) / scale})
    if not design["rows"]:
        raise InputError("DEF has no ROW")

    for section, body in re.findall(r"^(COMPONENTS|PINS|NETS|SPECIALNETS|BLOCKAGES) \d+ ;(.*?)^END \1",
                                    text, re.S | re.M):
        statements = [s.strip() for s in re.split(r";\s*\n", body) if s.strip()]
        for statement in statements:
            if not statement.startswith("- "):
                raise InputError(f"cannot read {section} entry: {statement[:80]}")
            if section == "COMPONENTS":
                match = re.match(r"- (\S+) (\S+)(.*?)\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)",
                                 statement, re.S)
                if not match:
                    if "UNPLACED" in statement:
                        name = statement.split()[1]
                        raise InputError(f"component {name} is not placed")
                    raise InputError(f"cannot read component: {statement[:80]}")
                name, master, _, status, x, y, orient = match.groups()
                design["components"][name] = {"master": master, "status": status,
                                              "x": int(x) / scale, "y": int(y) / scale, "orient": orient}
            elif section == "PINS":
                name = statement.split()[1]
                net = re.search(r"\+ NET (\S+)", statement)
                use = re.search(r"\+ USE (\S+)", statement)
                layers = re.findall(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", statement)
                place = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \)", statement)
                if not net or not layers:
                    raise InputError(f"cannot read pin {name}")
                design["pins"][name] = {
                    "net": net.group(1), "use": use.group(1) if use else "SIGNAL",
                    "layers": sorted({layer[0] for layer in layers}),
                    "x": int(place.group(2)) / scale if place else None,
                    "y": int(place.group(3)) / scale if place else None}
            elif section == "NETS":
                name = statement.split()[1]
                design["nets"][name] = re.findall(r"\( (\S+) (\S+) \)", statement)
            elif section == "SPECIALNETS":
                name = statement.split()[1]
                for layer, width, x1, y1, x2, y2 in re.findall(
                        r"(\bM\d|Pad) (\d+) \+ SHAPE \S+ \( (-?\d+) (-?\d+) \) \( (\*|-?\d+) (\*|-?\d+) \)",
                        statement):
                    x2 = x1 if x2 == "*" else x2
                    y2 = y1 if y2 == "*" else y2
                    design["special"].append({"net": name, "layer": layer, "width": int(width) / scale,
                                              "x1": int(x1) / scale, "y1": int(y1) / scale,
                                              "x2": int(x2) / scale, "y2": int(y2) / scale})
            elif section == "BLOCKAGES":
                kind = re.match(r"- (PLACEMENT|LAYER)", statement)
                if not kind:
                    raise InputError(f"cannot read blockage: {statement[:80]}")
                density = re.search(r"\+ PARTIAL ([\d.]+)", statement)
                for x1, y1, x2, y2 in re.findall(r"RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", statement):
                    design["blockages"].append({
                        "kind": kind.group(1), "soft": "+ SOFT" in statement,
                        "density": float(density.group(1)) if density else None,
                        "box": (int(x1) / scale, int(y1) / scale, int(x2) / scale, int(y2) / scale)})
    if not design["components"] or not design["pins"] or not design["nets"]:
        raise InputError("DEF lacks COMPONENTS, PINS or NETS")
    unknown = [inst for connections in design["nets"].values() for inst, _ in connections
               if inst != "PIN" and inst not in design["components"]]
    if unknown:
        raise InputError(f"a net connects {unknown[0]}, which COMPONENTS lacks")
    return design


def oriented_size(size, orient):
    width, height = size
    return (height, width) if orient in ("W", "E", "FW", "FE") else (width, height)


def pin_side(lef_side, orient):
    if orient in ("N", "FS"):
        return lef_side
    if orient in ("FN", "S"):
        return "east" if lef_side == "west" else "west"
    raise InputError(f"macro orientation {orient} turns its pin edge away from a vertical side")


def overlaps(a, b):
    return a[0] < b[2] - 1e-6 and b[0] < a[2] - 1e-6 and a[1] < b[3] - 1e-6 and b[1] < a[3] - 1e-6


class Checker:
    def __init__(self, name, design, settings, sizes, lef_sides, quiet=False):
        self.quiet = quiet
        self.target = TARGETS[name]
        self.design = design
        self.settings = settings
        self.sizes = sizes
        self.lef_sides = lef_sides
        self.failures = []
        for name, component in design["components"].items():
            if component["master"] not in sizes:
                raise InputError(f"component {name} has master {component['master']}, which no LEF gives")
            width, height = oriented_size(sizes[component["master"]], component["orient"])
            component["box"] = (component["x"], component["y"], component["x"] + width, component["y"] + height)
        self.macros = {name: c for name, c in design["components"].items()
                       if c["master"] == self.target["macro_master"]}

    def result(self, check, ok, text):
        if not self.quiet:
            print(f"{'PASS' if ok else 'FAIL'} {check}: {text}", flush=True)
        if not ok:
            self.failures.append(check)

    def setting(self, name, kind=str):
        try:
            return kind(self.settings[name])
        except (KeyError, ValueError):
            raise InputError(f"setting {name} is missing or not a {kind.__name__}")

    def check_outline(self):
        x1, y1, x2, y2 = self.design["die"]
        width, height = x2 - x1, y2 - y1
        target_width, target_height = self.target["die_um"]
        tolerance = self.target["die_tolerance"]
        ok = abs(width / target_width - 1) <= tolerance and abs(height / target_height - 1) <= tolerance
        self.result("outline", ok, f"die {width:.3f} x {height:.3f} um, target {target_width} x {target_height} "
                                   f"within {tolerance:.0%}")
        same = abs(width - self.setting("die_width", float)) < 0.001 and \
            abs(height - self.setting("die_height", float)) < 0.001
        self.result("outline_settings", same, "die equals die_width and die_height of the settings")

    def core_box(self):
        boxes = [(r["x"], r["y"], r["x"] + r["width"], r["y"] + 0.27) for r in self.design["rows"]]
        boxes += [m["box"] for m in self.macros.values()]
        return (min(b[0] for b in boxes), min(b[1] for b in boxes),
                max(b[2] for b in boxes), max(b[3] for b in boxes))

    def check_utilization(self):
        core = self.core_box()
        core_area = (core[2] - core[0]) * (core[3] - core[1])
        used = sum(self.sizes[c["master"]][0] * self.sizes[c["master"]][1]
                   for c in self.design["components"].values()
                   if not re.match(r"(FILLER|DECAP)", c["master"]))
        share = 100.0 * used / core_area
        low, high = self.target["utilization_pct"]
        self.result("utilization", low <= share <= high,
                    f"{share:.1f}% of the core (cells, taps and macros), target {low} to {high}%")

    def check_macros(self):
        master = self.target["macro_master"]
        count = len(self.macros)
        self.result("macro_count", count == self.target["macro_count"],
                    f"{count} instances of {master}, target {self.target['macro_count']}")
        if not count:
            return
        die = self.design["die"]
        inside = all(m["box"][0] >= die[0] - 1e-6 and m["box"][1] >= die[1] - 1e-6 and
                     m["box"][2] <= die[2] + 1e-6 and m["box"][3] <= die[3] + 1e-6 for m in self.macros.values())
        fixed = all(m["status"] in ("FIXED", "COVER") for m in self.macros.values())
        self.result("macro_legal", inside and fixed, "every macro is fixed and inside the die")
        names = sorted(self.macros)
        clash = [(a, b) for i, a in enumerate(names) for b in names[i + 1:]
                 if overlaps(self.macros[a]["box"], self.macros[b]["box"])]
        self.result("macro_overlap", not clash, f"{len(clash)} overlapping pairs")

        bottoms = {round(m["box"][1], 3) for m in self.macros.values()}
        if self.target["macro_row"] == "south":
            core = self.core_box()
            ok = all(abs(bottom - core[1]) < 0.1 for bottom in bottoms)
            self.result("macro_row", ok, f"macros stand on the south edge of the core (bottoms {sorted(bottoms)})")
        else:
            self.result("macro_row", max(bottoms) - min(bottoms) < 0.1, f"macros stand in one row (bottoms {sorted(bottoms)})")

        # Each pin edge faces a channel whose far side is another pin edge, and
        # each back edge meets another back edge, the core's edge, a
        # low-density gap or a gap of the target's width. Where the level
        # leaves room at both ends of the row, the outer back edges face that
        # room.
        ordered = sorted(self.macros.items(), key=lambda item: item[1]["box"][0])
        core = self.core_box()
        low, high = self.target["channel_um"]
        faults = []
        channels = []
        for index, (name, macro) in enumerate(ordered):
            side = pin_side(self.lef_sides[master], macro["orient"])
            if side == "east":
                neighbour = ordered[index + 1] if index + 1 < len(ordered) else None
                gap = (neighbour[1]["box"][0] if neighbour else core[2]) - macro["box"][2]
                if not neighbour or pin_side(self.lef_sides[master], neighbour[1]["orient"]) != "west":
                    faults.append(f"{name} faces east but no macro faces it back")
                elif not low <= gap <= high:
                    faults.append(f"channel east of {name} is {gap:.2f} um")
                else:
                    channels.append((macro["box"][2], neighbour[1]["box"][0]))
                back = (ordered[index - 1][1]["box"][2] if index else core[0])
                outer = index == 0 and self.target["outer_edges_free"]
                if macro["box"][0] - back > 0.5 and not outer and not self.gap_allowed(back, macro["box"][0]):
                    faults.append(f"back edge of {name} stands {macro['box'][0] - back:.2f} um off")
            else:
                front = ordered[index - 1] if index else None
                if not front or pin_side(self.lef_sides[master], front[1]["orient"]) != "east":
                    faults.append(f"{name} faces west but no macro faces it back")
                back = ordered[index + 1][1]["box"][0] if index + 1 < len(ordered) else core[2]
                outer = index + 1 == len(ordered) and self.target["outer_edges_free"]
                if back - macro["box"][2] > 0.5 and not outer and not self.gap_allowed(macro["box"][2], back):
                    faults.append(f"back edge of {name} stands {back - macro['box'][2]:.2f} um off")
        self.channels = channels
        mirrored = sum(1 for m in self.macros.values() if m["orient"] in ("FN", "S"))
        self.result("macro_orientation", not faults and mirrored * 2 == count,
                    "; ".join(faults) if faults else
                    f"{count // 2} facing pairs, {mirrored} mirrored, channels "
                    + ", ".join(f"{b - a:.2f}" for a, b in channels) + " um")

    def gap_allowed(self, left, right):
        # allow a gap between back edges that a low-density area fills, or one of the target's width
        if any(b["density"] is not None and b["box"][0] <= left + 2.0 and b["box"][2] >= right - 2.0
               for b in self.design["blockages"]):
            return True
        width = self.target["back_gap_um"]
        return width is not None and width[0] <= right - left <= width[1]

    def check_keepouts(self):
        halo_x = self.setting("macro_halo_x", float)
        halo_y = self.setting("macro_halo_y", float)
        target_x, target_y = self.target["halo_um"]
        self.result("keepout_settings", abs(halo_x - target_x) < 0.001 and abs(halo_y - target_y) < 0.001,
                    f"macro halo {halo_x} x {halo_y} um in the settings, target {target_x} x {target_y} um")
        zones = [(m["box"][0] - halo_x, m["box"][1] - halo_y, m["box"][2] + halo_x, m["box"][3] + halo_y)
                 for m in self.macros.values()]
        intruders = [name for name, c in self.design["components"].items()
                     if name not in self.macros and any(overlaps(c["box"], zone) for zone in zones)]
        self.result("keepout_cells", not intruders,
                    f"{len(intruders)} cells inside the macro halo of {halo_x} x {halo_y} um"
                    + (f", such as {intruders[0]}" if intruders else ""))
        rows = [r["name"] for r in self.design["rows"]
                if any(overlaps((r["x"], r["y"], r["x"] + r["width"], r["y"] + 0.27), zone) for zone in zones)]
        self.result("keepout_rows", not rows, f"{len(rows)} rows reach into a macro halo")

        wanted = self.target["low_density_um2"]
        if wanted is None:
            return
        partial = [b for b in self.design["blockages"] if b["kind"] == "PLACEMENT" and b["density"] is not None]
        area = sum((b["box"][2] - b["box"][0]) * (b["box"][3] - b["box"][1]) for b in partial)
        beside = all(any(abs(b["box"][0] - m["box"][2]) < 2 or abs(m["box"][0] - b["box"][2]) < 2
                         for m in self.macros.values()) for b in partial)
        self.result("low_density_area", bool(partial) and wanted[0] <= area <= wanted[1] and beside,
                    f"{len(partial)} partial blockages, {area:.0f} um2 beside the macros, target "
                    f"{wanted[0]} to {wanted[1]} um2")
        for blockage in partial:
            box = blockage["box"]
            area = (box[2] - box[0]) * (box[3] - box[1])
            cells = sum(self.clipped_area(c["box"], box) for name, c in self.design["components"].items()
                        if name not in self.macros)
            share = 100.0 * cells / area
            self.result("low_density_fill", share <= blockage["density"] + 5,
                        f"{share:.0f}% of the low-density area is filled, limit {blockage['density']:.0f}%")

    @staticmethod
    def clipped_area(a, b):
        width = min(a[2], b[2]) - max(a[0], b[0])
        height = min(a[3], b[3]) - max(a[1], b[1])
        return width * height if width > 0 and height > 0 else 0.0

    def check_taps(self):
        tap_master = self.settings["tap_master"]
        reach = self.target["tap_reach_um"]
        taps = defaultdict(list)
        for c in self.design["components"].values():
            if c["master"] == tap_master:
                taps[round(c["y"], 3)].append((c["box"][0] + c["box"][2]) / 2)
        bare, far, channel_rows = [], [], 0
        for row in self.design["rows"]:
            y = round(row["y"], 3)
            start, end = row["x"], row["x"] + row["width"]
            own = [x for x in taps[y] if start - 1e-6 <= x <= end + 1e-6]
            if not own:
                bare.append(row["name"])
            if any(a <= start and end <= b for a, b in getattr(self, "channels", [])):
                channel_rows += 1
            near = sorted(x for dy in (-0.27, 0.0, 0.27) for x in taps[round(y + dy, 3)])
            points = [start] + [x for x in near if start <= x <= end] + [end]
            gaps = [(points[i + 1] - points[i]) / (1 if i in (0, len(points) - 2) else 2)
                    for i in range(len(points) - 1)]
            if not [x for x in near if start - reach <= x <= end + reach] or max(gaps) > reach:
                far.append(row["name"])
        self.result("taps_every_row", not bare,
                    f"{len(bare)} of {len(self.design['rows'])} row pieces have no tap ({channel_rows} rows in "
                    "macro channels)" + (f", such as {bare[0]}" if bare else ""))
        self.result("taps_reach", not far, f"{len(far)} rows have a place over {reach} um from a tap")

    def signal_pins(self):
        return {name: pin for name, pin in self.design["pins"].items() if pin["use"] not in ("POWER", "GROUND")}

    def check_pins(self):
        die = self.design["die"]
        pins = self.signal_pins()
        layers = dict(zip(*[iter(tcl_words(self.settings["pin_layers"]))] * 2))
        edges = dict(zip(*[iter(tcl_words(self.settings["pin_edges"]))] * 2))
        clock_edges = [edge for edge, text in edges.items() if "clk" in tcl_words(text)]
        if len(clock_edges) != 1:
            raise InputError("pin_edges must name clk on exactly one edge")
        clock_edge = clock_edges[0]

        def on_edge(pin, edge):
            if pin["x"] is None:
                return False
            return {"north": abs(pin["y"] - die[3]) < 0.5, "south": abs(pin["y"] - die[1]) < 0.5,
                    "west": abs(pin["x"] - die[0]) < 0.5, "east": abs(pin["x"] - die[2]) < 0.5}[edge]

        wanted = {}
        order_faults = []
        for edge, text in edges.items():
            spans = []
            for group in (tcl_words(g) for g in tcl_words(text)):
                names = [n for n in pins if n not in wanted and
                         any(re.fullmatch(re.escape(pattern).replace(r"\*", ".*"), n) for pattern in group)]
                if not names:
                    raise InputError(f"pin group {group} matches no pin")
                for name in names:
                    wanted[name] = edge
                along = [pins[n]["x"] if edge in ("north", "south") else pins[n]["y"] for n in names]
                if None in along:
                    order_faults.append(f"a pin of {group} is not placed")
                    continue
                spans.append((min(along), max(along)))
            order_faults += [f"{edge} groups {i} and {i + 1} overlap" for i in range(len(spans) - 1)
                             if spans[i][1] >= spans[i + 1][0]]
        off = [n for n, p in pins.items() if n not in wanted or not on_edge(p, wanted[n])]
        self.result("pin_side", not off, f"{len(pins) - len(off)} of {len(pins)} signal pins on their edges "
                    f"({', '.join(sorted(set(wanted.values())))})" + (f", {off[0]} is not" if off else ""))
        wrong = [n for n, p in pins.items() if n in wanted and p["layers"] != [layers[wanted[n]]]]
        top = LAYERS.index(self.target["top_layer"])
        self.result("pin_layer", not wrong and all(LAYERS.index(l) <= top for l in layers.values()),
                    f"signal pins on {sorted(set(layers[e] for e in wanted.values()))}"
                    + (f", {wrong[0]} on {pins[wrong[0]]['layers']}" if wrong else ""))
        self.result("pin_order", not order_faults, "; ".join(order_faults) or "every edge keeps the order of its groups")
        clock = pins.get("clk")
        share = self.target["clock_centre_share"]
        if clock_edge in ("north", "south"):
            centre, along, length = (die[0] + die[2]) / 2, clock and clock["x"], die[2] - die[0]
        else:
            centre, along, length = (die[1] + die[3]) / 2, clock and clock["y"], die[3] - die[1]
        ok = clock is not None and along is not None and abs(along - centre) <= share * length
        self.result("clock_pin", ok, f"clk at {along} on the {clock_edge} edge, centre {centre:.1f}")

    def check_supply(self):
        supply = self.target["supply_layer"]
        top = self.target["top_layer"]
        pins = [p for p in self.design["pins"].values() if p["use"] in ("POWER", "GROUND")]
        nets = {p["net"] for p in pins}
        ok = nets == {"VDD", "VSS"} and all(p["layers"] == [supply] for p in pins)
        self.result("supply_pins", ok, f"supply pins {sorted(nets)} on "
                    f"{sorted({l for p in pins for l in p['layers']})}, target VDD and VSS on {supply}")
        high = [s for s in self.design["special"] if LAYERS.index(s["layer"]) > LAYERS.index(top)]
        self.result("supply_layers", bool(self.design["special"]) and not high,
                    f"{len(high)} supply wires above {top}")
        die = self.design["die"]
        for net in ("VDD", "VSS"):
            straps = sorted({round((s["y1"] + s["y2"]) / 2, 3) for s in self.design["special"]
                             if s["net"] == net and s["layer"] == supply and s["y1"] == s["y2"]
                             and s["x2"] - s["x1"] >= 0.95 * (die[2] - die[0])})
            edges = [die[1]] + straps + [die[3]]
            gap = max(edges[i + 1] - edges[i] for i in range(len(edges) - 1))
            limit = self.target["strap_gap_um"]
            self.result(f"straps_{net}", len(straps) >= 2 and gap <= limit,
                        f"{len(straps)} full-width {supply} straps, widest gap {gap:.1f} um, limit {limit} um")

    def check_layers(self):
        top = self.target["top_layer"]
        max_layer = self.settings["max_layer"]
        pitch = float(dict(zip(*[iter(tcl_words(self.settings["grid_m6"]))] * 2))["pitch"])
        ok = max_layer == top and LAYERS.index(self.settings["min_layer"]) < LAYERS.index(max_layer)
        self.result("routing_layers", ok, f"signals on {self.settings['min_layer']} to {max_layer}, target up to {top}")
        self.result("strap_pitch_setting", pitch <= self.target["strap_gap_um"],
                    f"grid_m6 pitch {pitch} um, limit {self.target['strap_gap_um']} um")

    def check_scan(self):
        components = self.design["components"]
        loads = defaultdict(list)
        driver = {}
        for net, connections in self.design["nets"].items():
            for inst, pin in connections:
                if inst == "PIN":
                    if self.design["pins"].get(pin, {}).get("use") and pin.startswith("scan_out"):
                        loads[net].append(("PIN", pin))
                    continue
                master = components.get(inst, {}).get("master", "")
                if pin in ("Y", "QN", "CON", "SN"):
                    driver[(inst, pin)] = net
                else:
                    loads[net].append((inst, pin))
        pin_net = {}
        for net, connections in self.design["nets"].items():
            for inst, pin in connections:
                pin_net[(inst, pin)] = net

        def forward(net, seen=None):
            # scan inputs and scan outputs that a net reaches through buffers and inverters
            reached = []
            for inst, pin in loads[net]:
                if inst == "PIN" or pin == "SI":
                    reached.append((inst, pin))
                elif REPEATER.match(components[inst]["master"]) and pin == "A":
                    out = pin_net.get((inst, "Y"))
                    if out:
                        reached += forward(out)
            return reached

        scan_flops = sorted(n for n, c in components.items() if c["master"].startswith("SDFH"))
        plain = sorted(n for n, c in components.items() if re.match(r"(DFFH|DFFL|DHL|DLL)", c["master"]))
        self.result("scan_flops", bool(scan_flops) and not plain,
                    f"{len(scan_flops)} scan flops, {len(plain)} flops without scan")

        chains = self.setting("scan_chains", int)
        visited, lengths, faults = set(), [], []
        for chain in range(chains):
            net = self.design["pins"].get(f"scan_in[{chain}]", {}).get("net")
            length = 0
            while net is not None:
                reached = forward(net)
                flops = [r for r in reached if r[1] == "SI"]
                outs = [r for r in reached if r[0] == "PIN"]
                if outs and not flops:
                    if outs != [("PIN", f"scan_out[{chain}]")]:
                        faults.append(f"chain {chain} ends at {outs}")
                    break
                if len(flops) != 1 or outs:
                    faults.append(f"chain {chain} forks or stops after {length} flops ({len(flops)} scan inputs)")
                    break
                flop = flops[0][0]
                if flop in visited:
                    faults.append(f"chain {chain} meets {flop} twice")
                    break
                visited.add(flop)
                length += 1
                net = pin_net.get((flop, "QN"))
            else:
                faults.append(f"chain {chain} has no scan input net")
            lengths.append(length)
        missing = len(scan_flops) - len(visited)
        self.result("scan_chains", not faults and missing == 0 and chains == self.target["scan_chains"],
                    "; ".join(faults) if faults else
                    f"{chains} chains of {lengths} flops, {missing} scan flops on no chain")
        if lengths and min(lengths) > 0:
            self.result("scan_balance", max(lengths) <= 1.1 * min(lengths),
                        f"longest chain {max(lengths)}, shortest {min(lengths)}")

        enable = self.design["pins"].get("scan_en", {}).get("net")
        bad = []
        for flop in scan_flops:
            net, inverted = pin_net.get((flop, "SE")), False
            for _ in range(64):
                if net == enable:
                    break
                sources = [(i, p) for i, p in self.design["nets"].get(net, []) if (i, p) in driver]
                if len(sources) != 1 or not REPEATER.match(components[sources[0][0]]["master"]):
                    net = None
                    break
                inverted ^= "INV" in components[sources[0][0]]["master"]
                net = pin_net.get((sources[0][0], "A"))
            if net != enable or inverted:
                bad.append(flop)
        self.result("scan_enable", enable is not None and not bad,
                    f"{len(scan_flops) - len(bad)} of {len(scan_flops)} scan flops take scan_en unchanged")

    def run(self):
        self.check_outline()
        self.check_utilization()
        self.check_macros()
        self.check_keepouts()
        self.check_taps()
        self.check_pins()
        self.check_supply()
        self.check_layers()
        self.check_scan()
        return self.failures


def load(name, settings_path, lef_paths):
    settings = read_settings(settings_path)
    module = TARGETS[name]["module"]
    if settings["top_module"] != module:
        raise InputError(f"{settings_path} is for {settings['top_module']}, not {module}")
    sizes, sides = read_lefs(lef_paths)
    return settings, sizes, sides


def check(name, def_text, settings, sizes, sides, quiet=False):
    return Checker(name, read_def(def_text), settings, sizes, sides, quiet).run()


# Each bad copy of the DEF or of the settings must fail the check named with it
def self_test(name, def_text, settings, sizes, sides):
    macro = TARGETS[name]["macro_master"]
    die = re.search(r"^DIEAREA \( 0 0 \) \( (\d+) (\d+) \)", def_text, re.M)
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", def_text, re.M)
    first_macro = re.search(rf"^(    - \S+ {macro} \+ FIXED \( (\d+) (\d+) \) )(\S+)", def_text, re.M)
    scan_in = re.search(r"^    - scan_in\[0\] .*?\+ FIXED (\( -?\d+ -?\d+ \))", def_text, re.S | re.M)
    tap = re.search(r"^    - \S+ TAPCELL\S* \+ SOURCE DIST \+ FIXED \( \d+ (\d+) \)", def_text, re.M)
    flop = re.search(r"\( (\S+) SI \)", def_text)
    if not (die and units and first_macro and scan_in and tap and flop and macro in sizes):
        raise InputError("the DEF lacks what the self-test changes")
    flipped = {"N": "FN", "FN": "N", "S": "FS", "FS": "S"}[first_macro.group(4)]
    inside = f"( {int(first_macro.group(2)) + 1000} {int(first_macro.group(3)) + 1000} )"
    centre = f"( {int(die.group(1)) // 2} {int(die.group(2)) // 2} )"

    # Move every macro whose centre lies east of the die's centre 2 um east
    def shift_east_half(text):
        scale = int(units.group(1))
        half_width = sizes[macro][0] * scale / 2

        def move(match):
            x = int(match.group(2))
            if x + half_width <= int(die.group(1)) / 2:
                return match.group(0)
            return f"{match.group(1)}{x + 2 * scale} {match.group(3)}"
        return re.sub(rf"^(    - \S+ {macro} \+ FIXED \( )(\d+) (\d+)", move, text, flags=re.M)

    # Remove the rows above the die's middle, which shrinks the core under the cells
    def drop_upper_rows(text):
        return re.sub(r"^ROW \S+ \S+ -?\d+ (\d+) .*\n",
                      lambda m: "" if int(m.group(1)) > int(die.group(2)) / 2 else m.group(0), text, flags=re.M)

    halo_x = float(settings["macro_halo_x"])
    def_mutations = [
        ("macro_orientation", "the first macro flipped",
         lambda t: t.replace(first_macro.group(0), first_macro.group(1) + flipped, 1)),
        ("macro_orientation", "the east half of the macros 2 um east", shift_east_half),
        ("pin_side", "scan_in[0] at the die's centre",
         lambda t: t.replace(scan_in.group(0), scan_in.group(0).replace(scan_in.group(1), centre))),
        ("taps_every_row", "the taps of one row removed",
         lambda t: re.sub(rf"^    - \S+ TAPCELL\S* \+ SOURCE DIST \+ FIXED \( \d+ {tap.group(1)} \)"
                          r" \S+ ;\n", "", t, flags=re.M)),
        ("scan_chains", "one scan input cut",
         lambda t: t.replace(f"( {flop.group(1)} SI )", "", 1)),
        ("keepout_cells", "a scan flop inside a macro",
         lambda t: re.sub(r"(- \S+ SDFHx1\S+ \+ PLACED )\( \d+ \d+ \)", lambda m: m.group(1) + inside, t, count=1)),
        ("utilization", "the rows of the die's upper half removed", drop_upper_rows),
        ("supply_layers", "one strap moved to M7",
         lambda t: t.replace("NEW M6 288", "NEW M7 288", 1)),
        ("outline", "the die twice as wide",
         lambda t: t.replace(die.group(0), f"DIEAREA ( 0 0 ) ( {int(die.group(1)) * 2} {die.group(2)} )", 1)),
    ]
    settings_mutations = [
        ("keepout_settings", f"macro_halo_x {halo_x + 0.5}", {"macro_halo_x": str(halo_x + 0.5)}),
        ("routing_layers", "max_layer M7", {"max_layer": "M7"}),
    ]
    cases = [(wanted, f"a DEF with {what}", mutate(def_text), settings) for wanted, what, mutate in def_mutations]
    cases += [(wanted, f"settings with {what}", def_text, dict(settings, **change))
              for wanted, what, change in settings_mutations]
    missed = 0
    for wanted, what, bad_def, bad_settings in cases:
        try:
            failures = check(name, bad_def, bad_settings, sizes, sides, quiet=True)
        except InputError as error:
            failures = [f"input: {error}"]
        caught = wanted in failures
        print(f"self-test {'caught' if caught else 'MISSED'}: {wanted} on {what} (failed {', '.join(failures)})",
              flush=True)
        missed += not caught
    return missed


def main():
    parser = argparse.ArgumentParser(description="Holds a placed partition to its floorplan and scan targets.")
    parser.add_argument("--design", required=True, choices=sorted(TARGETS),
                        help="the configuration whose targets apply, such as mac_slice or ring_engine_compact")
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--settings", required=True, help="the level's layout settings, flow/LEVEL.tcl")
    parser.add_argument("--lef", action="append", help="LEF files; default all of the platform's")
    parser.add_argument("--self-test", action="store_true", help="also check that bad copies of the inputs fail")
    args = parser.parse_args()

    platform = os.environ.get("PLATFORM_DIR") or os.path.join(os.environ.get("FLOW_HOME", ""), "platforms/asap7")
    lef_paths = args.lef or sorted(glob.glob(os.path.join(platform, "lef", "*.lef")))
    try:
        if not lef_paths:
            raise InputError(f"no LEF files found in {platform}/lef")
        with open(args.def_path) as handle:
            def_text = handle.read()
        print(f"checking {args.def_path} and {args.settings} against the {args.design} targets", flush=True)
        settings, sizes, sides = load(args.design, args.settings, lef_paths)
        failures = check(args.design, def_text, settings, sizes, sides)
        missed = self_test(args.design, def_text, settings, sizes, sides) if args.self_test else 0
    except (InputError, OSError) as error:
        print(f"FAIL input: {error}")
        return 2
    if failures or missed:
        print("FLOORPLAN CHECK FAILED: " + ", ".join(failures + ([f"self-test missed {missed}"] if missed else [])))
        return 1
    print("FLOORPLAN CHECK PASSED")
    return 0


if __name__ == "__main__":
    sys.exit(main())
