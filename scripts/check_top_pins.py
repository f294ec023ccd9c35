#!/usr/bin/env python3
# Top pins against a reference layout

import argparse
import re
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]


class CheckError(Exception):
    pass


def say(text):
    print(f"top pins: {text}", flush=True)


def read_pins(path):
    text = Path(path).read_text()
    die = re.search(r"^DIEAREA (.*?) ;", text, re.M)
    section = re.search(r"^PINS (\d+) ;(.*?)^END PINS", text, re.M | re.S)
    if not die or not section:
        raise CheckError(f"{path}: no DIEAREA or PINS section")
    pins = {}
    for statement in section.group(2).split(";"):
        words = statement.split()
        if not words:
            continue
        if words[0] != "-" or len(words) < 2:
            raise CheckError(f"{path}: cannot read the pin statement '{statement.strip()[:80]}'")
        name = words[1]
        if name in pins:
            raise CheckError(f"{path}: pin {name} appears twice")
        pins[name] = " ".join(words[2:])
    if len(pins) != int(section.group(1)):
        raise CheckError(f"{path}: {len(pins)} pins read where the section declares {section.group(1)}")
    return die.group(1), pins


def compare(reference_path, design_path):
    reference_die, reference = read_pins(reference_path)
    design_die, design = read_pins(design_path)
    faults = []
    if reference_die != design_die:
        faults.append(f"die area {design_die} differs from {reference_die}")
    for name in sorted(set(reference) - set(design)):
        faults.append(f"pin {name} is missing")
    for name in sorted(set(design) - set(reference)):
        faults.append(f"pin {name} is new")
    for name in sorted(set(reference) & set(design)):
        if reference[name] != design[name]:
            faults.append(f"pin {name}: '{design[name]}' differs from '{reference[name]}'")
    return len(reference), faults


def move_one_pin(source, target):
    text = Path(source).read_text()
    start = text.index("\nPINS ")
    match = re.compile(r"(- (\S+) \+ NET \S+ \+ DIRECTION (?:INPUT|OUTPUT).*?\+ (?:PLACED|FIXED) \( )(-?\d+) (-?\d+)( \))",
                       re.S).search(text, start)
    if not match:
        raise CheckError(f"{source}: no placed signal pin to move")
    moved = f"{match.group(1)}{int(match.group(3)) + 192} {match.group(4)}{match.group(5)}"
    Path(target).write_text(text[:match.start()] + moved + text[match.end():])
    return match.group(2)


def main():
    parser = argparse.ArgumentParser(description="Holds a top's pins to those of a reference layout.")
    parser.add_argument("--reference", default="build/gemv_tile/8_final.def", help="DEF of the released top")
    parser.add_argument("--design", default="build/g1250/build/gemv_tile/8_final.def", help="DEF of the top to check")
    parser.add_argument("--out", default="build/own/top_pins", help="folder of the self-test's copy")
    parser.add_argument("--self-test", action="store_true", help="also check a copy with one pin moved by one pitch")
    args = parser.parse_args()

    try:
        say(f"comparing {args.design} with {args.reference}")
        count, faults = compare(args.reference, args.design)
        for fault in faults[:20]:
            say(fault)
        if faults:
            say(f"FAILED: {len(faults)} differences in {count} pins")
            return 1
        say(f"{count} pins equal in name, direction, layer, shape and position, and the die areas are equal")

        if args.self_test:
            out = Path(args.out)
            out.mkdir(parents=True, exist_ok=True)
            copy = out / "moved_pin.def"
            name = move_one_pin(args.design, copy)
            _, faults = compare(args.reference, copy)
            if not faults:
                say(f"self-test FAILED: {name} moved by 0.192 um passed")
                return 1
            say(f"self-test: {name} moved by 0.192 um fails as it must ({faults[0]})")
    except (CheckError, OSError, ValueError) as error:
        say(f"FAILED: {error}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
