#!/usr/bin/env python3
# Top pins of a resized tile against the released top

import argparse
import re
import sys
from pathlib import Path


class CheckError(Exception):
    pass


def say(text):
    print(f"pin offsets: {text}", flush=True)


def read_layout(path):
    text = Path(path).read_text()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    section = re.search(r"^PINS (\d+) ;(.*?)^END PINS", text, re.M | re.S)
    if not units or not die or not section:
        raise CheckError(f"{path}: no UNITS, DIEAREA or PINS section")
    x0, y0, x1, y1 = (int(value) for value in die.groups())
    pins = {}
    for statement in section.group(2).split(";"):
        if not statement.split():
            continue
        if re.search(r"\+ USE (?:POWER|GROUND)", statement):
            continue
        name = re.match(r"\s*- (\S+) ", statement)
        layer = re.search(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", statement)
        place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", statement)
        if not name or not layer or not place:
            raise CheckError(f"{path}: cannot read the pin statement '{' '.join(statement.split())[:80]}'")
        if name.group(1) in pins:
            raise CheckError(f"{path}: pin {name.group(1)} appears twice")
        x, y = int(place.group(1)), int(place.group(2))
        if place.group(3) != "N":
            raise CheckError(f"{path}: pin {name.group(1)} has orientation {place.group(3)}, and only N is read")
        left, bottom, right, top = (int(value) for value in layer.groups()[1:])
        edges = [edge for edge, on_edge in (("north", y + top == y1), ("south", y + bottom == y0),
                                             ("west", x + left == x0), ("east", x + right == x1)) if on_edge]
        if len(edges) != 1:
            raise CheckError(f"{path}: pin {name.group(1)} at ({x}, {y}) is not on exactly one die edge")
        shape = (layer.group(1),) + tuple(int(value) for value in layer.groups()[1:]) + (place.group(3),)
        pins[name.group(1)] = {"edge": edges[0], "x": x, "y": y, "shape": shape}
    supply = len(re.findall(r"\+ USE (?:POWER|GROUND)", section.group(2)))
    if len(pins) + supply != int(section.group(1)):
        raise CheckError(f"{path}: {len(pins)} signal and {supply} supply pins read where the section declares "
                         f"{section.group(1)}")
    return int(units.group(1)), pins


def order(pins, edge):
    key = (lambda item: item[1]["x"]) if edge in ("north", "south") else (lambda item: -item[1]["y"])
    return [name for name, _ in sorted(((name, pin) for name, pin in pins.items() if pin["edge"] == edge), key=key)]


def compare(reference_path, design_path):
    reference_units, reference = read_layout(reference_path)
    design_units, design = read_layout(design_path)
    if reference_units != design_units:
        raise CheckError(f"database units differ: {design_units} against {reference_units}")
    faults = []
    for name in sorted(set(reference) - set(design)):
        faults.append(f"pin {name} is missing")
    for name in sorted(set(design) - set(reference)):
        faults.append(f"pin {name} is new")
    common = sorted(set(reference) & set(design))
    for name in common:
        if reference[name]["edge"] != design[name]["edge"]:
            faults.append(f"pin {name} is on the {design[name]['edge']} edge, not the {reference[name]['edge']}")
        elif reference[name]["shape"] != design[name]["shape"]:
            faults.append(f"pin {name}: layer, shape or orientation {design[name]['shape']} differs from "
                          f"{reference[name]['shape']}")

    # North pins keep their offsets from clk exactly
    if "clk" not in reference or "clk" not in design or reference["clk"]["edge"] != "north":
        raise CheckError("clk is not a north pin of both layouts")
    reference_clock, design_clock = reference["clk"]["x"], design["clk"]["x"]
    north = [name for name in common if reference[name]["edge"] == "north" and design[name]["edge"] == "north"]
    for name in north:
        reference_offset = reference[name]["x"] - reference_clock
        design_offset = design[name]["x"] - design_clock
        if reference_offset != design_offset:
            faults.append(f"north pin {name} stands {design_offset / design_units:.3f} um from clk, not "
                          f"{reference_offset / reference_units:.3f} um")

    # Every edge keeps its order
    edges = sorted({pin["edge"] for pin in reference.values()})
    for edge in edges:
        reference_order = [name for name in order(reference, edge) if name in design]
        design_order = [name for name in order(design, edge) if name in reference]
        if reference_order != design_order:
            first = next(index for index, (a, b) in enumerate(zip(reference_order, design_order)) if a != b) \
                if any(a != b for a, b in zip(reference_order, design_order)) else min(len(reference_order),
                                                                                     len(design_order))
            faults.append(f"the {edge} edge's order differs from position {first} on")
    shift = (design_clock - reference_clock) / design_units
    return len(reference), len(north), shift, edges, faults


def write_places(design_path, target):
    units, pins = read_layout(design_path)
    clock = pins["clk"]["x"]
    order = {}
    for edge in ("north", "west", "south", "east"):
        for index, name in enumerate(globals()["order"](pins, edge)):
            order[name] = index
    with open(target, "w") as file:
        file.write("# Pin places of the tile, from its final DEF; offsets from clk on the north edge\n")
        file.write("pin,edge,index,layer,x_um,y_um,offset_from_clk_um\n")
        for name, pin in sorted(pins.items(), key=lambda item: (item[1]["edge"], order[item[0]])):
            offset = f"{(pin['x'] - clock) / units:.3f}" if pin["edge"] == "north" else ""
            file.write(f"{name},{pin['edge']},{order[name]},{pin['shape'][0]},{pin['x'] / units:.3f},"
                       f"{pin['y'] / units:.3f},{offset}\n")


def shift_north_pin(source, target, amount):
    text = Path(source).read_text()
    start = text.index("\nPINS ")
    units, pins = read_layout(source)
    die_top = max(pin["y"] for pin in pins.values())
    pattern = re.compile(r"(- (\S+) \+ NET \S+ \+ DIRECTION (?:INPUT|OUTPUT).*?\+ (?:PLACED|FIXED) \( )(-?\d+) "
                         rf"({die_top})( \))", re.S)
    for match in pattern.finditer(text, start):
        if match.group(2) == "clk":
            continue
        moved = f"{match.group(1)}{int(match.group(3)) + amount} {match.group(4)}{match.group(5)}"
        Path(target).write_text(text[:match.start()] + moved + text[match.end():])
        return match.group(2), amount / units
    raise CheckError(f"{source}: no north signal pin to shift")


def main():
    parser = argparse.ArgumentParser(description="Holds a resized top's pins to the released top's edges, "
                                                 "orders and north offsets from clk.")
    parser.add_argument("--reference", required=True, help="DEF of the released top")
    parser.add_argument("--design", required=True, help="DEF of the top to check")
    parser.add_argument("--out", required=True, help="folder of the self-test's copy")
    parser.add_argument("--self-test", action="store_true",
                        help="also check a copy with one north pin shifted by one M5 track")
    parser.add_argument("--write-places", help="CSV file for the design's pin places, once the check passes")
    args = parser.parse_args()

    try:
        say(f"comparing {args.design} with {args.reference}")
        count, north, shift, edges, faults = compare(args.reference, args.design)
        for fault in faults[:20]:
            say(fault)
        if faults:
            say(f"FAILED: {len(faults)} faults in {count} pins")
            return 1
        say(f"{count} signal pins on their released edges ({', '.join(edges)}) in their released order, with their "
            f"released layers and shapes")
        say(f"{north} north pins at their released offsets from clk, which moved by {shift:+.3f} um")

        if args.self_test:
            out = Path(args.out)
            out.mkdir(parents=True, exist_ok=True)
            copy = out / "shifted_pin.def"
            name, amount = shift_north_pin(args.design, copy, 48)
            _, _, _, _, faults = compare(args.reference, copy)
            if not faults:
                say(f"self-test FAILED: {name} shifted by {amount:.3f} um passed")
                return 1
            say(f"self-test: {name} shifted by {amount:.3f} um fails as it must ({faults[0]})")

        if args.write_places:
            write_places(args.design, args.write_places)
            say(f"pin places written to {args.write_places}")
    except (CheckError, OSError, ValueError) as error:
        say(f"FAILED: {error}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
