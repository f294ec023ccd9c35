#!/usr/bin/env python3
# Hand-off view check

import argparse
import os
import re
import sys
import tempfile

DECLARATION = re.compile(r"^\s*(input|output|inout)\s+(?:wire\s+)?(?:\[(\d+):(\d+)\]\s*)?([^;]+);", re.M)
GROUP = re.compile(r"\b(pin|bus)\s*\(\s*\"?([^\")]+)\"?\s*\)\s*\{")
DIRECTION = re.compile(r"\bdirection\s*:\s*\"?(\w+)\"?\s*;")


class InputError(Exception):
    pass


def bits(name, first, last):
    if first is None:
        return [name]
    low, high = sorted((int(first), int(last)))
    return [f"{name}[{bit}]" for bit in range(low, high + 1)]


def read_ports(path, top):
    """Return {bit: direction} of the top module's ports in a netlist."""
    with open(path) as handle:
        text = handle.read()
    start = re.search(rf"^\s*module\s+{re.escape(top)}\b", text, re.M)
    if not start:
        raise InputError(f"{path} has no module {top}")
    end = text.find("endmodule", start.end())
    body = text[start.end():end if end >= 0 else len(text)]
    ports = {}
    for direction, first, last, names in DECLARATION.findall(body):
        for name in names.split(","):
            for bit in bits(name.strip(), first or None, last or None):
                ports[bit] = direction
    if not ports:
        raise InputError(f"module {top} in {path} declares no ports")
    return ports


def group_body(text, start):
    """Return the text of the group whose brace opens just before start, or the rest if it never closes."""
    depth = 1
    for index in range(start, len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return text[start:index]
    return text[start:]


def read_pins(text, top):
    """Return {bit: direction} of the pins of the top's cell in Liberty text."""
    cell = re.search(rf"\bcell\s*\(\s*\"?{re.escape(top)}\"?\s*\)\s*\{{", text)
    if not cell:
        raise InputError(f"no cell {top}")
    body = group_body(text, cell.end())
    pins = {}
    buses = {}
    for group in GROUP.finditer(body):
        inner = group_body(body, group.end())
        nested = GROUP.search(inner)
        own = inner[:nested.start()] if nested else inner
        direction = DIRECTION.search(own)
        direction = direction.group(1) if direction else None
        if group.group(1) == "pin":
            pins[group.group(2)] = direction
        else:
            bus_type = re.search(r"\bbus_type\s*:\s*\"?(\w+)\"?\s*;", own)
            buses[group.group(2)] = (bus_type.group(1) if bus_type else None, direction)

    # Expand a bus that lists no bit pins from its type
    for name, (bus_type, direction) in buses.items():
        if any(pin.startswith(name + "[") for pin in pins):
            continue
        type_group = re.search(rf"\btype\s*\(\s*\"?{bus_type}\"?\s*\)\s*\{{", text) if bus_type else None
        if not type_group:
            raise InputError(f"bus {name} has neither bit pins nor a type")
        type_body = group_body(text, type_group.end())
        first = re.search(r"\bbit_from\s*:\s*(\d+)", type_body)
        last = re.search(r"\bbit_to\s*:\s*(\d+)", type_body)
        if not (first and last):
            raise InputError(f"type {bus_type} of bus {name} has no bit range")
        for bit in bits(name, first.group(1), last.group(1)):
            pins[bit] = direction
    return pins


def read_lef_pins(text, top):
    """Return {bit: direction} of the signal pins of the top's macro in LEF text."""
    macro = re.search(rf"^\s*MACRO\s+{re.escape(top)}\s*$", text, re.M)
    if not macro:
        raise InputError(f"no macro {top}")
    end = re.search(rf"^\s*END\s+{re.escape(top)}\s*$", text[macro.end():], re.M)
    body = text[macro.end():macro.end() + end.start() if end else len(text)]
    pins = {}
    for pin in re.finditer(r"^\s*PIN\s+(\S+)\s*$(.*?)(?=^\s*END\s+\1\s*$|\Z)", body, re.M | re.S):
        use = re.search(r"\bUSE\s+(\w+)", pin.group(2))
        if use and use.group(1) in ("POWER", "GROUND"):
            continue
        direction = re.search(r"\bDIRECTION\s+(\w+)", pin.group(2))
        pins[pin.group(1)] = direction.group(1).lower() if direction else None
    return pins


def check(text, label, ports, top, quiet=False):
    """Compare one view's pins with the ports, print the result and return the number of faults."""
    try:
        pins = read_lef_pins(text, top) if label.endswith(".lef") else read_pins(text, top)
    except InputError as error:
        if not quiet:
            print(f"FAIL {label}: {error}", flush=True)
        return 1
    missing = sorted(bit for bit in ports if bit not in pins)
    extra = sorted(bit for bit in pins if bit not in ports)
    turned = sorted(bit for bit in ports if bit in pins and pins[bit] != ports[bit])
    faults = len(missing) + len(extra) + len(turned)
    if not quiet:
        if faults:
            parts = []
            for kind, names in (("missing", missing), ("not ports", extra), ("wrong direction", turned)):
                if names:
                    parts.append(f"{len(names)} {kind} ({', '.join(names[:5])}{', ...' if len(names) > 5 else ''})")
            print(f"FAIL {label}: {'; '.join(parts)}", flush=True)
        else:
            print(f"PASS {label}: pins for all {len(ports)} port bits, directions agree", flush=True)
    return faults


def check_library_name(path, quiet=False):
    """Check that the Liberty file's library group is named after the file, print the result and return 1 if not."""
    expected = os.path.splitext(os.path.basename(path))[0]
    with open(path) as handle:
        head = handle.read(4096)
    found = re.search(r"^\s*library\s*\(\s*\"?([^\")]+)\"?\s*\)", head, re.M)
    if found and found.group(1) == expected:
        if not quiet:
            print(f"PASS {path}: library {expected}", flush=True)
        return 0
    if not quiet:
        print(f"FAIL {path}: library {found.group(1) if found else 'group not found'}, not {expected}", flush=True)
    return 1


def self_test_library_name(path):
    """Check a copy of a Liberty file with its library renamed, which must fail."""
    with open(path) as handle:
        text = handle.read()
    with tempfile.TemporaryDirectory() as folder:
        copy = os.path.join(folder, os.path.basename(path))
        with open(copy, "w") as handle:
            handle.write(re.sub(r"^(\s*library\s*\()\s*\"?([^\")]+)", r"\1\2_renamed", text, count=1, flags=re.M))
        caught = check_library_name(copy, quiet=True) > 0
    print(f"self-test {'caught' if caught else 'MISSED'}: {os.path.basename(path)} with its library renamed",
          flush=True)
    return not caught


def self_test(path, ports, top):
    """Check a copy of a view cut to half its lines, which must fail."""
    with open(path) as handle:
        lines = handle.readlines()
    with tempfile.TemporaryDirectory() as folder:
        copy = os.path.join(folder, os.path.basename(path))
        with open(copy, "w") as handle:
            handle.writelines(lines[:len(lines) // 2])
        with open(copy) as handle:
            faults = check(handle.read(), copy, ports, top, quiet=True)
    caught = faults > 0
    print(f"self-test {'caught' if caught else 'MISSED'}: {os.path.basename(path)} cut to "
          f"{len(lines) // 2} of {len(lines)} lines ({faults} faults)", flush=True)
    return not caught


def main():
    parser = argparse.ArgumentParser(description="Checks that hand-off timing models and abstracts have a pin for "
                                                 "every top port, and that libraries are named after their files.")
    parser.add_argument("--netlist", required=True, help="the top's netlist, for its ports")
    parser.add_argument("--top", default="gemv_tile")
    parser.add_argument("--library-name", action="append", default=[], metavar="LIB",
                        help="a Liberty file whose library must be named after the file; may be repeated")
    parser.add_argument("--self-test", action="store_true", help="also check that a truncated copy of the first fails")
    parser.add_argument("views", nargs="+", help="Liberty (.lib) and LEF (.lef) files")
    args = parser.parse_args()

    try:
        ports = read_ports(args.netlist, args.top)
        print(f"checking {len(args.views)} views against the {len(ports)} port bits of {args.top} "
              f"in {args.netlist}", flush=True)
        faults = 0
        for path in args.views:
            with open(path) as handle:
                faults += check(handle.read(), path, ports, args.top) > 0
        for path in args.library_name:
            faults += check_library_name(path)
        missed = self_test(args.views[0], ports, args.top) if args.self_test else 0
        if args.self_test and args.library_name:
            missed += self_test_library_name(args.library_name[0])
    except (InputError, OSError) as error:
        print(f"FAIL input: {error}")
        return 2
    if faults or missed:
        print(f"HANDOFF CHECK FAILED: {faults} views with faults" + (", self-test missed" if missed else ""))
        return 1
    print("HANDOFF CHECK PASSED")
    return 0


if __name__ == "__main__":
    sys.exit(main())
