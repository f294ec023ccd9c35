#!/usr/bin/env python3
# Layout figures of a level

import argparse
import glob
import os
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
SLVT_LIMIT_PCT = 25.0
EDGE_TOLERANCE_UM = 0.5
PARTITIONS = {"mac_slice": 4, "ring_engine": 1}

# Statements and sections of a DEF that are known, and the sections that
# are read entry by entry
STATEMENTS = {"VERSION", "DIVIDERCHAR", "BUSBITCHARS", "DESIGN", "TECHNOLOGY", "UNITS", "DIEAREA",
              "ROW", "TRACKS", "GCELLGRID", "HISTORY"}
SECTIONS = {"PROPERTYDEFINITIONS", "VIAS", "STYLES", "NONDEFAULTRULES", "REGIONS", "COMPONENTMASKSHIFT",
            "COMPONENTS", "PINS", "PINPROPERTIES", "BLOCKAGES", "SLOTS", "FILLS", "SPECIALNETS", "NETS",
            "SCANCHAINS", "GROUPS", "BEGINEXT"}


class InputError(Exception):
    pass


def say(text):
    print(text, flush=True)


# Size and class of every cell and macro in the LEF files, and the row sites
def read_lefs(paths):
    masters = {}
    for path in paths:
        text = Path(path).read_text()
        for match in re.finditer(r"^SITE (\S+)\s.*?SIZE ([\d.]+) BY ([\d.]+) ;.*?^END \1\b", text, re.S | re.M):
            masters[f"SITE {match.group(1)}"] = {"width": float(match.group(2)), "height": float(match.group(3)),
                                                 "class": "SITE", "area": 0.0}
        for match in re.finditer(r"^MACRO (\S+)(.*?)^END \1\b", text, re.S | re.M):
            name, body = match.groups()
            size = re.search(r"^\s*SIZE ([\d.]+) BY ([\d.]+) ;", body, re.M)
            kind = re.search(r"^\s*CLASS ([A-Z ]+?) ;", body, re.M)
            if not size or not kind:
                raise InputError(f"{path}: MACRO {name} has no SIZE or CLASS")
            masters[name] = {"area": float(size.group(1)) * float(size.group(2)),
                             "width": float(size.group(1)), "height": float(size.group(2)),
                             "class": kind.group(1)}
    if not masters:
        raise InputError("the LEF files hold no MACRO")
    return masters


def statements(lines):
    buffer = []
    for line in lines:
        buffer.append(line.strip())
        if line.rstrip().endswith(";"):
            yield " ".join(buffer)
            buffer = []
    if buffer:
        raise InputError(f"unterminated statement: {' '.join(buffer)[:80]}")


# Read the DEF, failing on any statement or entry that is not understood
def read_def(path):
    design = {"path": str(path), "rows": [], "components": {}, "pins": {}}
    with open(path) as handle:
        lines = handle.read().splitlines()
    index = 0
    ended = False
    while index < len(lines):
        line = lines[index].strip()
        index += 1
        if not line or line.startswith("#"):
            continue
        keyword = line.split()[0]
        if keyword == "END" and line.split()[1:2] == ["DESIGN"]:
            ended = True
            break
        if keyword in SECTIONS:
            count = re.match(rf"{keyword} (\d+) ;$", line)
            end = index
            while end < len(lines) and lines[end].strip() != f"END {keyword}":
                end += 1
            if end == len(lines):
                raise InputError(f"{path}: section {keyword} has no END")
            body = lines[index:end]
            index = end + 1
            if keyword == "COMPONENTS":
                read_components(design, body, count)
            elif keyword == "PINS":
                read_pins(design, body, count)
            continue
        if keyword not in STATEMENTS or not line.endswith(";"):
            raise InputError(f"{path}: cannot read the statement at line {index}: {line[:80]}")
        if keyword == "UNITS":
            design["scale"] = float(re.match(r"UNITS DISTANCE MICRONS (\d+) ;", line).group(1))
        elif keyword == "DIEAREA":
            corners = re.fullmatch(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", line)
            if not corners:
                raise InputError(f"{path}: the die is not one rectangle: {line}")
            design["die"] = tuple(int(value) for value in corners.groups())
        elif keyword == "ROW":
            row = re.fullmatch(r"ROW \S+ (\S+) (-?\d+) (-?\d+) \S+ DO (\d+) BY 1 STEP (\d+) 0 ;", line)
            if not row:
                raise InputError(f"{path}: cannot read the row at line {index}: {line[:80]}")
            x, y, count, step = (int(value) for value in row.groups()[1:])
            design["rows"].append((row.group(1), x, y, x + count * step))
    if not ended:
        raise InputError(f"{path}: no END DESIGN")
    for needed in ("scale", "die"):
        if needed not in design:
            raise InputError(f"{path}: no {needed.upper() if needed == 'die' else 'UNITS'} statement")
    if not design["components"] or not design["pins"]:
        raise InputError(f"{path}: no COMPONENTS or no PINS")
    return design


def read_components(design, body, count):
    parsed = 0
    for statement in statements(body):
        match = re.match(r"- (\S+) (\S+)\b.*?\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", statement)
        if not match:
            raise InputError(f"cannot read the component: {statement[:80]}")
        name, master, _, x, y, orient = match.groups()
        design["components"][name] = {"master": master, "x": int(x), "y": int(y), "orient": orient}
        parsed += 1
    if not count or int(count.group(1)) != parsed:
        raise InputError(f"COMPONENTS declares {count.group(1) if count else 'no count'}, {parsed} read")


def read_pins(design, body, count):
    parsed = 0
    for statement in statements(body):
        name = re.match(r"- (\S+) \+ NET \S+", statement)
        if not name:
            raise InputError(f"cannot read the pin: {statement[:80]}")
        use = re.search(r"\+ USE (\S+)", statement)
        place = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \)", statement)
        design["pins"][name.group(1)] = {
            "use": use.group(1) if use else "SIGNAL",
            "at": (int(place.group(2)), int(place.group(3))) if place else None}
        parsed += 1
    if not count or int(count.group(1)) != parsed:
        raise InputError(f"PINS declares {count.group(1) if count else 'no count'}, {parsed} read")


def kind_of(master, masters):
    if master not in masters:
        raise InputError(f"no LEF gives the master {master}")
    lef_class = masters[master]["class"]
    if lef_class.startswith("BLOCK"):
        return "macro"
    if lef_class == "CORE WELLTAP":
        return "tap"
    if lef_class == "CORE SPACER":
        return "fill"
    if master.startswith("DECAP"):
        return "decap"
    if lef_class.startswith("CORE"):
        return "cell"
    raise InputError(f"master {master} is of class {lef_class}")


# Cell counts and areas of one design, partitions apart
def contents(design, masters):
    figures = {"cells": 0, "slvt": 0, "cell_area": 0.0, "tap_area": 0.0, "macro_area": 0.0,
               "partitions": {}}
    for component in design["components"].values():
        master = component["master"]
        if master in PARTITIONS:
            figures["partitions"][master] = figures["partitions"].get(master, 0) + 1
            continue
        kind = kind_of(master, masters)
        area = masters[master]["area"]
        if kind == "cell":
            figures["cells"] += 1
            figures["slvt"] += master.endswith("_SL")
            figures["cell_area"] += area
        elif kind == "tap":
            figures["tap_area"] += area
        elif kind == "macro":
            figures["macro_area"] += area
    return figures


def core_box(design, masters, block_sizes):
    scale = design["scale"]
    boxes = []
    for site, x1, y, x2 in design["rows"]:
        if f"SITE {site}" not in masters:
            raise InputError(f"no LEF gives the site {site}")
        boxes.append((x1 / scale, y / scale, x2 / scale, y / scale + masters[f"SITE {site}"]["height"]))
    for component in design["components"].values():
        master = component["master"]
        size = block_sizes.get(master) or (masters.get(master, {}).get("class", "").startswith("BLOCK")
                                           and (masters[master]["width"], masters[master]["height"]))
        if size:
            width, height = size if component["orient"] in ("N", "S", "FN", "FS") else size[::-1]
            x, y = component["x"] / scale, component["y"] / scale
            boxes.append((x, y, x + width, y + height))
    if not boxes:
        raise InputError(f"{design['path']}: no rows and no macros, so no core")
    return (min(b[0] for b in boxes), min(b[1] for b in boxes), max(b[2] for b in boxes), max(b[3] for b in boxes))


# Layout settings of a level, read by Tcl itself
def read_setting(path, name):
    script = f"source {{{path}}}\nif {{![info exists {name}]}} {{ exit 3 }}\nputs [set {name}]\n"
    try:
        result = subprocess.run(["tclsh"], input=script, capture_output=True, text=True, timeout=60, cwd=ROOT)
    except (OSError, subprocess.TimeoutExpired) as error:
        raise InputError(f"cannot run tclsh on {path}: {error}")
    if result.returncode != 0:
        raise InputError(f"{path} does not set {name}: {result.stderr.strip()}")
    return result.stdout.strip()


def tcl_words(text):
    words, depth, current = [], 0, ""
    for char in text:
        if char == "{":
            if depth:
                current += char
            depth += 1
        elif char == "}":
            depth -= 1
            if depth < 0:
                raise InputError(f"unbalanced braces in {text[:60]!r}")
            if depth:
                current += char
        elif char.isspace() and depth == 0:
            if current:
                words.append(current)
            current = ""
        else:
            current += char
    if current:
        words.append(current)
    return words


# The edge that each signal pin must sit on
def wanted_edges(level, settings, pins):
    wanted = {}
    if level == "gemv_tile":
        orders = dict(zip(*[iter(tcl_words(read_setting(settings, "pin_orders")))] * 2))
        for edge, order in orders.items():
            with open(ROOT / order) as handle:
                for line in handle:
                    if line.strip() and not line.startswith("#"):
                        wanted[line.strip()] = edge
        return wanted
    edges = dict(zip(*[iter(tcl_words(read_setting(settings, "pin_edges")))] * 2))
    for edge, groups in edges.items():
        for group in tcl_words(groups):
            for pattern in tcl_words(group):
                expression = re.compile(re.escape(pattern).replace(r"\*", ".*"))
                matched = [name for name in pins if expression.fullmatch(name) and name not in wanted]
                if not matched:
                    raise InputError(f"the pattern {pattern} of {settings} matches no pin")
                for name in matched:
                    wanted[name] = edge
    return wanted


def edge_of(at, die, scale):
    x, y = at
    distances = {"west": x - die[0], "east": die[2] - x, "south": y - die[1], "north": die[3] - y}
    edge = min(distances, key=distances.get)
    return edge if distances[edge] / scale <= EDGE_TOLERANCE_UM else None


class Figures:
    def __init__(self, level, design, masters, settings, partition_designs, quiet=False):
        self.level = level
        self.design = design
        self.masters = masters
        self.settings = settings
        self.partition_designs = partition_designs
        self.quiet = quiet
        self.failures = []

    def note(self, text):
        if not self.quiet:
            say(text)

    def result(self, name, ok, text):
        self.note(f"{'PASS' if ok else 'FAIL'} {name}: {text}")
        if not ok:
            self.failures.append(name)

    def partition_sizes(self):
        sizes = {}
        for name, design in self.partition_designs.items():
            die = design["die"]
            sizes[name] = ((die[2] - die[0]) / design["scale"], (die[3] - die[1]) / design["scale"])
        return sizes

    def check_slvt(self, own):
        share = 100.0 * own["slvt"] / own["cells"] if own["cells"] else 100.0
        self.result("slvt_share", own["cells"] > 0 and share <= SLVT_LIMIT_PCT,
                    f"{own['slvt']} of {own['cells']} cells SLVT, {share:.2f}%, limit {SLVT_LIMIT_PCT:.0f}%")

    def check_slvt_flat(self, own):
        cells, slvt = own["cells"], own["slvt"]
        for name, count in own["partitions"].items():
            inner = contents(self.partition_designs[name], self.masters)
            cells += count * inner["cells"]
            slvt += count * inner["slvt"]
        share = 100.0 * slvt / cells if cells else 100.0
        self.result("slvt_share_flat", cells > 0 and share <= SLVT_LIMIT_PCT,
                    f"{slvt} of {cells} cells SLVT with every partition instance, {share:.2f}%, "
                    f"limit {SLVT_LIMIT_PCT:.0f}%")

    def check_utilization(self, own):
        sizes = self.partition_sizes()
        missing = [name for name in own["partitions"] if name not in sizes and name not in self.masters]
        if missing:
            raise InputError(f"no DEF or LEF gives the size of {', '.join(missing)}")
        core = core_box(self.design, self.masters, sizes)
        core_area = (core[2] - core[0]) * (core[3] - core[1])
        partition_area = sum(count * (sizes[name][0] * sizes[name][1] if name in sizes
                                      else self.masters[name]["area"])
                             for name, count in own["partitions"].items())
        used = own["cell_area"] + own["tap_area"] + own["macro_area"] + partition_area
        self.note(f"core {core[2] - core[0]:.2f} x {core[3] - core[1]:.2f} um = {core_area:.0f} um2")
        self.note(f"own: {own['cell_area']:.0f} um2 of {own['cells']} cells, {own['tap_area']:.0f} um2 of taps, "
            f"{own['macro_area']:.0f} um2 of macros, {partition_area:.0f} um2 of partitions")
        self.result("utilization", used > 0, f"{100.0 * used / core_area:.1f}% of the core "
                                              "(cells, taps and macros, partitions as macros)")
        return core_area

    def check_flat(self, own, core_area):
        counts = own["partitions"]
        self.result("partition_instances", counts == PARTITIONS,
                    f"{', '.join(f'{count} x {name}' for name, count in sorted(counts.items()))}, "
                    f"expected {', '.join(f'{count} x {name}' for name, count in sorted(PARTITIONS.items()))}")
        used = own["cell_area"] + own["tap_area"] + own["macro_area"]
        for name, count in counts.items():
            inner = contents(self.partition_designs[name], self.masters)
            area = inner["cell_area"] + inner["tap_area"] + inner["macro_area"]
            self.note(f"{name}: {inner['cells']} cells, {area:.0f} um2 with taps and macros, counted {count} times")
            used += count * area
        self.result("flat_utilization", used > 0,
                    f"{used:.0f} um2 over the top's core, {100.0 * used / core_area:.1f}% "
                    "(the outline was sized for 52% at the start)")

    def check_pins(self):
        pins = {name: pin for name, pin in self.design["pins"].items() if pin["use"] not in ("POWER", "GROUND")}
        wanted = wanted_edges(self.level, self.settings, pins)
        scale, die = self.design["scale"], self.design["die"]
        misses = []
        for name, edge in wanted.items():
            if name not in pins:
                misses.append(f"{name} is missing")
            elif pins[name]["at"] is None:
                misses.append(f"{name} is not placed")
            elif edge_of(pins[name]["at"], die, scale) != edge:
                misses.append(f"{name} is not on the {edge} edge")
        misses += [f"{name} has no edge in the settings" for name in pins if name not in wanted]
        per_edge = {}
        for edge in wanted.values():
            per_edge[edge] = per_edge.get(edge, 0) + 1
        self.result("pin_sides", not misses,
                    f"{len(wanted) - len([m for m in misses if 'no edge' not in m])} of {len(wanted)} pins on "
                    f"their edges ({', '.join(f'{count} {edge}' for edge, count in sorted(per_edge.items()))})"
                    + (f", {len(misses)} misses such as {misses[0]}" if misses else ""))

    def run(self):
        own = contents(self.design, self.masters)
        self.note(f"{self.level}: {own['cells']} standard cells, {len(self.design['components'])} components, "
            f"{len(self.design['pins'])} pins")
        self.check_slvt(own)
        core_area = self.check_utilization(own)
        if self.level == "gemv_tile":
            if self.partition_designs:
                self.check_flat(own, core_area)
                self.check_slvt_flat(own)
            else:
                self.note("flat figures not reported: no partition DEF given")
        self.check_pins()
        return self.failures


# Each bad copy must fail the check named with it
def self_test(args, masters, partition_designs):
    text = Path(args.def_path).read_text()
    out_dir = Path(args.out) if args.out else ROOT / "build/own/figures" / args.level
    out_dir.mkdir(parents=True, exist_ok=True)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    pin = re.search(r"^(    - \S+ \+ NET \S+ \+ DIRECTION \w+ \+ USE SIGNAL\n(?:.*\n)*?\s+\+ (?:PLACED|FIXED) )"
                    r"\( -?\d+ -?\d+ \)", text, re.M)
    logic = r"(?!FILLER|TAPCELL|DECAP)\w+_ASAP7_75t_"
    placed = r"(?: \+ SOURCE \w+)? \+ (?:PLACED|FIXED)"
    cells = re.findall(rf"^    - \S+ ({logic}L){placed}", text, re.M)
    if not die or not pin or not cells:
        raise InputError("the DEF lacks what the self-test changes")
    centre = f"( {(int(die.group(1)) + int(die.group(3))) // 2} {(int(die.group(2)) + int(die.group(4))) // 2} )"
    half = len(cells) // 2

    def to_slvt(source):
        swapped = iter(range(half))
        return re.sub(rf"^(    - \S+ {logic})L({placed})",
                      lambda m: m.group(1) + ("SL" if next(swapped, None) is not None else "L") + m.group(2),
                      source, flags=re.M)

    mutations = [
        ("pin_sides", lambda source: source.replace(pin.group(0), pin.group(1) + centre, 1)),
        ("slvt_share", to_slvt),
        ("input", lambda source: re.sub(r"^(    - \S+ \S+) \+ (?:PLACED|FIXED) ", r"\1 + ", source, count=1, flags=re.M)),
        ("input", lambda source: source.replace("\nEND PINS", "\n    - stray_entry ;\nEND PINS", 1)),
    ]
    missed = 0
    for number, (check, mutate) in enumerate(mutations):
        copy = out_dir / f"bad_{number}.def"
        copy.write_text(mutate(text))
        try:
            failures = Figures(args.level, read_def(copy), masters, args.settings, partition_designs,
                               quiet=True).run()
        except InputError as error:
            failures = ["input"]
            detail = str(error)
        else:
            detail = ", ".join(failures) or "nothing"
        caught = check in failures
        say(f"self-test {'caught' if caught else 'MISSED'}: {check} on {copy.name} (failed {detail})")
        missed += not caught
    return missed


def main():
    parser = argparse.ArgumentParser(description="Reports the SLVT share, utilization and pin sides of a placed "
                                                 "or routed level.")
    parser.add_argument("--level", required=True, choices=sorted(PARTITIONS) + ["gemv_tile"])
    parser.add_argument("--def", dest="def_path", help="DEF of the level, build/LEVEL/4_place.def by default")
    parser.add_argument("--settings", help="layout settings, flow/LEVEL.tcl or flow/gemv_tile_settings.tcl")
    parser.add_argument("--partition-def", action="append", default=[], metavar="NAME=DEF",
                        help="a partition's DEF, for the top's flat figures")
    parser.add_argument("--lef", action="append", default=[], help="more LEF files, such as partition views")
    parser.add_argument("--out", help="folder of the self-test's copies, build/own/figures/LEVEL by default")
    parser.add_argument("--self-test", action="store_true", help="also check that bad copies of the DEF fail")
    args = parser.parse_args()
    args.def_path = args.def_path or str(ROOT / "build" / args.level / "4_place.def")
    args.settings = args.settings or str(ROOT / "flow" / (f"{args.level}.tcl" if args.level in PARTITIONS
                                                          else "gemv_tile_settings.tcl"))

    platform = os.environ.get("PLATFORM_DIR") or os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                              "platforms/asap7")
    lef_paths = sorted(glob.glob(os.path.join(platform, "lef", "*.lef"))) + args.lef
    try:
        if not glob.glob(os.path.join(platform, "lef", "*.lef")):
            raise InputError(f"no LEF files in {platform}/lef")
        say(f"figures of {args.level} from {args.def_path}")
        masters = read_lefs(lef_paths)
        partition_designs = {}
        for entry in args.partition_def:
            name, _, path = entry.partition("=")
            if name not in PARTITIONS or not path:
                raise InputError(f"--partition-def takes NAME=DEF with NAME one of {', '.join(PARTITIONS)}")
            say(f"reading {name} from {path}")
            partition_designs[name] = read_def(path)
        failures = Figures(args.level, read_def(args.def_path), masters, args.settings, partition_designs).run()
        missed = self_test(args, masters, partition_designs) if args.self_test else 0
    except (InputError, OSError) as error:
        say(f"FAIL input: {error}")
        say("LAYOUT FIGURES FAILED")
        return 2
    if failures or missed:
        say("LAYOUT FIGURES FAILED: " + ", ".join(failures + ([f"self-test missed {missed}"] if missed else [])))
        return 1
    say("LAYOUT FIGURES PASSED")
    return 0


if __name__ == "__main__":
    sys.exit(main())
