#!/usr/bin/env python3
# Metal-only change against its base DEF

import argparse
import collections
import re
import sys

SECTION_START = re.compile(r"^([A-Z]+)(?: (\d+))? ;$|^(PROPERTYDEFINITIONS)$")
ITEM_START = re.compile(r"^\s*- (\S+)")
ROUTING_START = re.compile(r"\+ (?:ROUTED|FIXED|COVER|NOSHIELD) ")
POINT = re.compile(r"\( [^)]*\)")


def parse_def(text):
    """Split a DEF into its loose lines and its sections of named items."""
    loose = []
    sections = {}
    lines = text.splitlines()
    index = 0
    while index < len(lines):
        line = lines[index]
        match = SECTION_START.match(line.strip())
        if not match or line.startswith(" "):
            loose.append(line)
            index += 1
            continue
        name = match.group(1) or match.group(3)
        items = collections.OrderedDict()
        current = None
        index += 1
        while index < len(lines) and lines[index].strip() != f"END {name}":
            item = ITEM_START.match(lines[index])
            if item:
                current = item.group(1)
                if current in items:
                    raise ValueError(f"{name} lists {current} twice")
                items[current] = [lines[index]]
            elif current is not None:
                items[current].append(lines[index])
            index += 1
        if index == len(lines):
            raise ValueError(f"section {name} has no end")
        sections[name] = {key: "\n".join(value) for key, value in items.items()}
        index += 1
    if "NETS" not in sections or "COMPONENTS" not in sections:
        raise ValueError("no NETS or COMPONENTS section")
    return loose, sections


def read_via_layers(lef_text, via_items):
    """Map each via name to the layers that it draws on."""
    layers = {}
    name = None
    for line in lef_text.splitlines():
        words = line.split()
        if len(words) >= 2 and words[0] == "VIA":
            name = words[1]
            layers[name] = set()
        elif name and words[:1] == ["LAYER"]:
            layers[name].add(words[1])
        elif name and words[:2] == ["END", name]:
            name = None
    for via, text in via_items.items():
        found = set(re.findall(r"RECT (\S+)", text))
        match = re.search(r"\+ LAYERS (\S+) (\S+) (\S+)", text)
        if match:
            found.update(match.groups())
        layers[via] = found
    return layers


def routing_statements(net_text):
    """Return a net's routing as one string for each wire, patch or via statement."""
    match = ROUTING_START.search(net_text)
    if not match:
        return []
    routing = net_text[match.end():].strip()
    routing = re.sub(r"\s*;\s*$", "", routing)
    routing = re.split(r"\s\+ (?!ROUTED|FIXED|COVER|NOSHIELD)", routing)[0]
    parts = re.split(r"\s+(?:NEW|\+ ROUTED|\+ FIXED|\+ COVER|\+ NOSHIELD)\s+", routing)
    return [" ".join(part.split()) for part in parts if part.strip()]


def statement_layers(statement, via_layers):
    """Return the layers that one routing statement draws on."""
    words = statement.split()
    layers = {words[0]}
    for word in POINT.sub(" ", statement).split()[1:]:
        if word in via_layers:
            layers |= via_layers[word]
    return layers


def compare(base, change, listed, via_layers, held_layers):
    """Compare two parsed DEFs. Return the failures and the notes."""
    failures = []
    notes = []
    base_loose, base_sections = base
    change_loose, change_sections = change

    # Compare everything outside the nets
    if base_loose != change_loose:
        failures.append("the die area, rows, tracks or header differ")
    for name in sorted(set(base_sections) | set(change_sections)):
        if name == "NETS":
            continue
        old = base_sections.get(name, {})
        new = change_sections.get(name, {})
        if name == "VIAS":
            lost = [via for via in old if new.get(via) != old[via]]
            if lost:
                failures.append(f"VIAS lost or changed {len(lost)} base vias: {', '.join(lost[:5])}")
            added = [via for via in new if via not in old]
            if added:
                notes.append(f"{len(added)} via definitions added: {', '.join(added)}")
            continue
        if name == "PINS":
            old = {key: re.sub(r"\+ NET \S+", "", text) for key, text in old.items()}
            new = {key: re.sub(r"\+ NET \S+", "", text) for key, text in new.items()}
        differing = [key for key in set(old) | set(new) if old.get(key) != new.get(key)]
        if differing:
            failures.append(f"{name} differs in {len(differing)} items: {', '.join(sorted(differing)[:5])}")
    if not failures:
        sections = ", ".join(name.lower() for name in sorted(base_sections) if name != "NETS")
        notes.append(f"identical to the base: header, rows, tracks and {sections}")

    # Compare the nets
    old_nets = base_sections["NETS"]
    new_nets = change_sections["NETS"]
    removed = sorted(set(old_nets) - set(new_nets))
    if removed:
        failures.append(f"{len(removed)} nets removed: {', '.join(removed[:5])}")
    differing = sorted(name for name in new_nets if old_nets.get(name) != new_nets[name])
    unlisted = [name for name in differing if name not in listed]
    if unlisted:
        failures.append(f"{len(unlisted)} nets differ that the change does not list: {', '.join(unlisted[:10])}")
    notes.append(f"{len(differing)} nets differ from the base, {len(differing) - len(unlisted)} of them listed "
                 f"as changed ({len(listed)} listed)")

    # Compare the wires and vias on each layer, net by net
    touched = collections.Counter()
    held_changes = []
    for name in sorted(set(old_nets) | set(new_nets)):
        old = collections.Counter(routing_statements(old_nets.get(name, "")))
        new = collections.Counter(routing_statements(new_nets.get(name, "")))
        if old == new:
            continue
        layers = set()
        for statement in (old - new) + (new - old):
            layers |= statement_layers(statement, via_layers)
        for layer in layers:
            touched[layer] += 1
        held = sorted(layers & set(held_layers))
        if held:
            held_changes.append(f"{name} ({' '.join(held)})")
    if held_changes:
        failures.append(f"wires or vias on held layers changed in {len(held_changes)} nets: "
                        f"{', '.join(held_changes[:10])}")
    else:
        notes.append(f"no wire or via changed on {' '.join(held_layers)}")
    order = sorted(touched, key=lambda layer: (layer[0], int(re.sub(r"\D", "", layer) or 0)))
    notes.append("nets whose wiring changed, by layer: "
                 + (", ".join(f"{layer} {touched[layer]}" for layer in order) or "none"))
    return failures, notes


def report(failures, notes):
    for note in notes:
        print(f"metal def: {note}")
    for failure in failures:
        print(f"metal def: FAIL {failure}")


def self_test(base_text, via_layers, held_layers):
    """Show that each kind of fault in a copy of the base is caught."""
    base = parse_def(base_text)
    nets = base[1]["NETS"]
    routed = [name for name, text in nets.items() if ROUTING_START.search(text)]
    first, second = routed[0], routed[1]
    component = next(iter(base[1]["COMPONENTS"]))

    # Build the faulty copies
    def edited(old, new):
        if old not in base_text:
            raise RuntimeError(f"self-test cannot find {old!r}")
        return base_text.replace(old, new, 1)

    moved = re.sub(r"(\( )(\d+)( \d+ \))", lambda match: f"{match.group(1)}{int(match.group(2)) + 54}{match.group(3)}",
                   base[1]["COMPONENTS"][component], count=1)
    rewired = re.sub(r"\( (\d+) (\d+) \)", lambda match: f"( {int(match.group(1)) + 36} {match.group(2)} )",
                     nets[second], count=1)
    raised = nets[first].rstrip(" ;") + f"\n      NEW {held_layers[0]} ( 0 0 ) ( 100 * ) ;"
    cases = [
        ("a moved cell", edited(base[1]["COMPONENTS"][component], moved), {first}),
        ("an unlisted net with other wires", edited(nets[second], rewired), {first}),
        (f"a listed net on {held_layers[0]}", edited(nets[first], raised), {first}),
        ("a removed net", edited(nets[second] + "\n", ""), {second}),
    ]

    # Check the base against itself first, which must pass
    failures, _ = compare(base, base, set(), via_layers, held_layers)
    passed = 0 if failures else 1
    print(f"self-test: the base against itself {'passes' if not failures else 'FAILS'}")
    for label, text, listed in cases:
        failures, _ = compare(base, parse_def(text), listed, via_layers, held_layers)
        print(f"self-test: {label} {'is caught' if failures else 'is MISSED'}"
              + (f" ({failures[0][:80]})" if failures else ""))
        passed += bool(failures)
    print(f"self-test: {passed} passed, {len(cases) + 1 - passed} failed")
    return passed == len(cases) + 1


def main():
    parser = argparse.ArgumentParser(description="Compare a metal-only change's DEF with its base's.")
    parser.add_argument("--base", required=True, help="the base's final DEF")
    parser.add_argument("--change", help="the change's final DEF")
    parser.add_argument("--nets", help="the changed nets, one a line")
    parser.add_argument("--lef", required=True, help="technology LEF, for the layers of its vias")
    parser.add_argument("--held-layers", nargs="+", default=["M5", "M6", "V4", "V5"])
    parser.add_argument("--self-test", action="store_true", help="check that faults in a copy of the base are caught")
    args = parser.parse_args()

    # Read the base and the via layers
    print(f"metal def: reading {args.base}", flush=True)
    with open(args.base) as file:
        base_text = file.read()
    with open(args.lef) as file:
        lef_text = file.read()
    base = parse_def(base_text)
    via_layers = read_via_layers(lef_text, base[1].get("VIAS", {}))
    if not any(layers for layers in via_layers.values()):
        raise SystemExit(f"metal def: no via layers in {args.lef}")

    if args.self_test:
        return 0 if self_test(base_text, via_layers, args.held_layers) else 1
    if not args.change or not args.nets:
        parser.error("--change and --nets are needed unless --self-test is given")

    # Read the change and compare
    print(f"metal def: reading {args.change}", flush=True)
    with open(args.change) as file:
        change = parse_def(file.read())
    via_layers.update(read_via_layers("", change[1].get("VIAS", {})))
    with open(args.nets) as file:
        listed = {line.strip() for line in file if line.strip()}
    failures, notes = compare(base, change, listed, via_layers, args.held_layers)
    report(failures, notes)
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
