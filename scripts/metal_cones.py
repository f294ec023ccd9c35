#!/usr/bin/env python3
# Cone proof of a metal change

import argparse
import copy
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from eco_cones import EcoError, compare_endpoints, named, Netlist, plain_to_db, prove_equal, read_cells  # noqa: E402
from metal_patch import default_platform, FLOP_MASTER, plain, SPARE_NAME, STORED  # noqa: E402

INVERTER = "INVx1_ASAP7_75t_L"
BUFFER = "BUFx2_ASAP7_75t_L"


def say(text):
    print(f"metal cones: {text}", flush=True)


def register_name(name):
    """A register's name as the RTL gives it, without the suffix that synthesis adds."""
    return plain(name).split("$")[0]


def find_register(netlist, name):
    prefix = plain_to_db(name) + "$"
    found = [inst for inst in netlist.insts if inst.startswith(prefix) and netlist.is_state(inst)]
    if len(found) != 1:
        raise EcoError(f"{netlist.path} has {len(found)} registers named {name}")
    return found[0]


def expand(names):
    """Names with bit ranges, one name a bit."""
    bits = []
    for name in names:
        match = re.fullmatch(r"(.*)\[(\d+):(\d+)\]", name)
        if not match:
            bits.append(name)
            continue
        high, low = int(match[2]), int(match[3])
        step = -1 if high >= low else 1
        bits += [f"{match[1]}[{bit}]" for bit in range(high, low + step, step)]
    return bits


def inverted(stored):
    return stored.startswith("inverted")


def is_copy(stored):
    return stored.endswith("copy")


def label(register, stored):
    return f"copy of {register}" if is_copy(stored) else register


def read_edits(path):
    """From the edit file's comments: the spare flops that hold registers, each with its register
    and how it stores it, and the registers whose cones the change alters."""
    flops, changes, spares = {}, None, 0
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if words[:2] == ["#", "spare"]:
            if len(words) != 8:
                raise EcoError(f"{path}: cannot read {line}")
            instance, spare, master, _, register, stored = words[2:]
            spares += 1
            if master == FLOP_MASTER:
                if register == "-":
                    raise EcoError(f"{path}: flop {instance} on {spare} holds no register")
                if stored not in STORED:
                    raise EcoError(f"{path}: flop {instance} stores {register} as {stored}")
                flops[spare] = (register, stored)
        elif words[:2] == ["#", "changes"]:
            changes = words[2:]
    if not spares or changes is None:
        raise EcoError(f"{path} lists no spares taken or no changed registers")
    return flops, changes


def rebuild(netlist, insts):
    """A copy of a netlist with other cells, indexed again."""
    other = copy.copy(netlist)
    other.insts = insts
    other.index()
    return other


def spare_flops(netlist):
    return {name for name, (master, _) in netlist.insts.items()
            if master == FLOP_MASTER and SPARE_NAME.match(name)}


# (a) The change's layout against its synthesized netlist
def map_spares(change, synth, flops):
    """The change's netlist with each used spare flop named as the register it holds, and the
    pairs of D nets that make each copy equal to its register. A flop that holds the complement
    gets an inverter on each side, so that its D and QN carry the register's own values. A copy
    gives way to a buffer or an inverter from its register's output, and its D, or the
    complement of its D, must equal the register's D."""
    insts = dict(change.insts)
    copies = []
    for index, (spare, (register, stored)) in enumerate(sorted(flops.items())):
        if spare not in insts:
            raise EcoError(f"{change.path} has no spare flop {spare}")
        if is_copy(stored):
            original = find_register(change, register)
            master, pins = insts.pop(spare)
            source = change.insts[original][1]
            if "QN" in source:
                output, flip = source["QN"], inverted(stored)
            elif "Q" in source:
                output, flip = source["Q"], not inverted(stored)
            else:
                raise EcoError(f"register {plain(original)} has no output")
            insts[f"metal_copy_{index}"] = (INVERTER if flip else BUFFER, {"A": output, "Y": pins["QN"]})
            next_state = pins["D"]
            if inverted(stored):
                next_state = f"metal_copy_next_{index}"
                insts[f"metal_copy_next_inverter_{index}"] = (INVERTER, {"A": pins["D"], "Y": next_state})
            copies.append((spare, register, source["D"], next_state))
            continue
        target = find_register(synth, register)
        if target in insts:
            raise EcoError(f"{change.path} has a cell {plain(target)} already")
        master, pins = insts.pop(spare)
        pins = dict(pins)
        if inverted(stored):
            state, next_state = f"metal_state_{index}", f"metal_next_{index}"
            insts[f"metal_state_inverter_{index}"] = (INVERTER, {"A": state, "Y": pins["QN"]})
            insts[f"metal_next_inverter_{index}"] = (INVERTER, {"A": pins["D"], "Y": next_state})
            pins["QN"], pins["D"] = state, next_state
        insts[target] = (master, pins)
    return rebuild(change, insts), copies


def prove_copies(mapped, copies):
    """Stop unless the D of each copy equals its register's D, once every copy is replaced
    by its register. Two flops on one clock with equal D hold equal values from the
    first edge on."""
    answers = prove_equal([(original, next_state) for _, _, original, next_state in copies], mapped, mapped)
    wrong = [f"{plain(spare)} ({register}): {'open' if answer is None else 'differs'}"
             for (spare, register, _, _), answer in zip(copies, answers) if answer is not True]
    if wrong:
        raise EcoError(f"{count_copies(len(wrong))} against the registers copied: {', '.join(wrong)}")
    return len(copies)


def count_copies(number):
    return f"{number} cop{'y' if number == 1 else 'ies'}"


def prove_against_synthesis(change, synth, flops):
    if set(change.inputs) != set(synth.inputs) or set(change.outputs) != set(synth.outputs):
        raise EcoError("the change's layout and its synthesized netlist have other ports")
    mapped, copies = map_spares(change, synth, flops)
    copied = prove_copies(mapped, copies)
    unused = spare_flops(mapped)
    count, missing, differ, open_keys = compare_endpoints(synth, mapped, unused)
    mapped_ends = mapped.endpoints()
    lacking = [key for key in sorted(synth.endpoints()) if key not in mapped_ends
               and not (key[0] == "<port>" and key[1].startswith("scan_out"))]
    if missing or differ or open_keys or lacking:
        raise EcoError(f"against synthesis, {len(differ)} endpoints differ ({named(differ[:6])}), "
                       f"{len(open_keys)} are open ({named(open_keys[:6])}), {len(missing)} are missing from "
                       f"synthesis ({named(missing[:6])}) and {len(lacking)} from the layout ({named(lacking[:6])})")
    return count, len(unused), copied


# (b) The change's layout against the base
def all_endpoints(netlist):
    """Each input of a register, clock gate or macro, scan pins included, and each output port."""
    found = {}
    for name, (master, pins) in netlist.insts.items():
        if master == "<assign>" or not netlist.cells[master].state:
            continue
        for pin, net in pins.items():
            if netlist.direction(master, pin) == "input":
                found[(name, pin)] = net
    for port in netlist.outputs:
        found[("<port>", port)] = port
    return found


def changed_registers(base, change, flops):
    cells_base = {name: master for name, (master, _) in base.insts.items()}
    cells_change = {name: master for name, (master, _) in change.insts.items()}
    added = sorted(set(cells_change) - set(cells_base))
    removed = sorted(set(cells_base) - set(cells_change))
    resized = sorted(name for name in cells_base if name in cells_change and cells_base[name] != cells_change[name])
    if added or removed or resized:
        raise EcoError(f"the change adds {len(added)} cells ({', '.join(map(plain, added[:4]))}), removes "
                       f"{len(removed)} ({', '.join(map(plain, removed[:4]))}) and resizes {len(resized)} "
                       f"({', '.join(map(plain, resized[:4]))})")
    base_ends, change_ends = all_endpoints(base), all_endpoints(change)
    keys = sorted(set(base_ends) | set(change_ends))
    unpaired = [key for key in keys if key not in base_ends or key not in change_ends]
    paired = [key for key in keys if key in base_ends and key in change_ends]
    answers = prove_equal([(base_ends[key], change_ends[key]) for key in paired], base, change)
    open_keys = [key for key, answer in zip(paired, answers) if answer is None]
    if open_keys:
        raise EcoError(f"the solver left {len(open_keys)} endpoints open: {named(open_keys[:6])}")
    differ = [key for key, answer in zip(paired, answers) if answer is False] + unpaired
    registers = {}
    for name, pin in differ:
        if name == "<port>":
            label_text = f"port {pin}"
        elif name in flops:
            label_text = label(*flops[name])
        else:
            label_text = register_name(name)
        registers.setdefault(label_text, []).append(f"{plain(name)}/{pin}" if name != "<port>" else pin)
    return len(cells_base), len(paired), registers


def compare_changed(registers, expected, copies):
    """Stop unless the changed cones are the expected registers' and the copies' D. A copy is
    a new register, which (a) proves equal to its own."""
    extra = sorted(set(registers) - set(expected) - set(copies))
    short = sorted(set(expected) - set(registers))
    idle = sorted(set(copies) - set(registers))
    if extra or short or idle:
        raise EcoError(f"cones changed beyond the expected set: {', '.join(extra) or 'none'}; "
                       f"expected but unchanged: {', '.join(short) or 'none'}; "
                       f"copies left on their tie: {', '.join(idle) or 'none'}")


# Self-test: planted faults must fail each proof
def swap_pins(netlist, first, second, pin):
    insts = dict(netlist.insts)
    first_master, first_pins = insts[first]
    second_master, second_pins = insts[second]
    first_pins, second_pins = dict(first_pins), dict(second_pins)
    first_pins[pin], second_pins[pin] = second_pins[pin], first_pins[pin]
    insts[first], insts[second] = (first_master, first_pins), (second_master, second_pins)
    return rebuild(netlist, insts)


def self_test(base, change, synth, flops, expected, copies):
    say("self-test: planting three faults")
    lanes = sorted((spare for spare in flops if not is_copy(flops[spare][1])), key=lambda spare: flops[spare][0])
    pairs = [(a, b) for a in lanes for b in lanes if a < b and flops[a][1] == flops[b][1]]
    if not pairs:
        raise EcoError("self-test: no two spare flops hold registers in the same polarity")
    first, second = pairs[0]
    faulty = swap_pins(change, first, second, "D")
    try:
        prove_against_synthesis(faulty, synth, flops)
    except EcoError as error:
        say(f"self-test: D of {first} and {second} swapped ({flops[first][0]} and {flops[second][0]}) "
            f"fails against synthesis: {error}")
    else:
        raise EcoError("self-test: a swap of two spare flops' D passed against synthesis")

    copied = sorted(spare for spare in flops if is_copy(flops[spare][1]))
    if copied:
        spare = copied[0]
        other = next(name for name in sorted(change.insts) if change.is_state(name) and not SPARE_NAME.match(name)
                     and "D" in change.insts[name][1] and register_name(name) != flops[spare][0])
        insts = dict(change.insts)
        master, pins = insts[spare]
        insts[spare] = (master, dict(pins, D=change.insts[other][1]["D"]))
        try:
            prove_against_synthesis(rebuild(change, insts), synth, flops)
        except EcoError as error:
            say(f"self-test: D of {plain(spare)} ({label(*flops[spare])}) on the D net of {plain(other)} "
                f"fails against synthesis: {error}")
        else:
            raise EcoError("self-test: a copy on another register's D passed against synthesis")

    others = [name for name in sorted(change.insts) if change.is_state(name) and not SPARE_NAME.match(name)
              and register_name(name) not in expected and "D" in change.insts[name][1]][:2]
    if len(others) < 2 or change.insts[others[0]][1]["D"] == change.insts[others[1]][1]["D"]:
        raise EcoError("self-test: no two base registers with other D nets to swap")
    pair = tuple(others)
    faulty = swap_pins(change, *pair, "D")
    _, _, registers = changed_registers(base, faulty, flops)
    try:
        compare_changed(registers, expected, copies)
    except EcoError as error:
        say(f"self-test: D of {plain(pair[0])} and {plain(pair[1])} swapped fails against the base: {error}")
    else:
        raise EcoError("self-test: a swap of two base registers' D passed against the base")
    say("self-test: passed")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True, help="routed netlist of the base, with its spares")
    parser.add_argument("--changed", required=True, help="routed netlist of the change")
    parser.add_argument("--synth", required=True, help="synthesized netlist of the change's RTL")
    parser.add_argument("--edits", required=True, help="edit file from metal_patch.py, or its copy of the spares taken")
    parser.add_argument("--expect", nargs="+", help="registers whose cones the change may alter, as NAME or "
                        "NAME[high:low]; by default those that the edit file lists")
    parser.add_argument("--platform", default=default_platform(), help="platform folder, by default from "
                        "PLATFORM_DIR or FLOW_HOME")
    parser.add_argument("--self-test", action="store_true", help="check first that planted faults fail")
    options = parser.parse_args()
    if not options.platform:
        parser.error("give --platform, or set PLATFORM_DIR or FLOW_HOME")

    say("reading the cells")
    cells = read_cells(options.platform)
    netlists = {}
    for role in ("base", "changed", "synth"):
        say(f"reading {getattr(options, role)}")
        netlists[role] = Netlist(getattr(options, role), cells)
    base, change, synth = netlists["base"], netlists["changed"], netlists["synth"]
    flops, listed = read_edits(options.edits)
    expected = expand(options.expect) if options.expect else listed
    say(f"registers whose cones may change, {'as given' if options.expect else 'as the edit file lists'}: "
        + ", ".join(expected))
    say(f"{len(flops)} spare flops hold registers: "
        + ", ".join(f"{plain(spare)} {label(register, stored)}{' (inverted)' if inverted(stored) else ''}"
                    for spare, (register, stored) in sorted(flops.items())))
    copies = sorted(label(*held) for held in flops.values() if is_copy(held[1]))
    if options.self_test:
        self_test(base, change, synth, flops, expected, copies)

    # (a) Endpoints of the layout against synthesis
    count, unused, copied = prove_against_synthesis(change, synth, flops)
    say(f"(a) {count_copies(copied)} proved equal to their registers by their D nets")
    say(f"(a) {count} endpoints of {options.changed} proved equal to {options.synth}; "
        f"{unused} unused spare flops left out")

    # (b) Cones that the change alters
    cells_count, pairs, registers = changed_registers(base, change, flops)
    say(f"(b) {cells_count} cells in both netlists with the same names and masters; "
        f"{pairs} endpoints compared, scan pins included")
    for name in sorted(registers):
        say(f"    {'new' if name in copies else 'changed'}: {name:<36} {' '.join(registers[name])}")
    compare_changed(registers, expected, copies)
    say(f"(b) the changed cones are exactly the {len(expected)} expected registers, "
        f"besides {count_copies(len(copies))} of base registers")


if __name__ == "__main__":
    try:
        main()
    except EcoError as error:
        print(f"metal cones: error: {error}", file=sys.stderr)
        sys.exit(1)
