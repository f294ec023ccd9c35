#!/usr/bin/env python3
# Partition port budgets from flat timing

import argparse
import csv
import fnmatch
import math
import re
import shutil
import subprocess
import sys
import time
import tomllib
from argparse import Namespace
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
sys.path.insert(0, str(ROOT / "scripts"))
import flat_timing  # noqa: E402
import headroom  # noqa: E402

TCL = ROOT / "scripts" / "port_budgets.tcl"
TILE_SDC = ROOT / "constraints" / "gemv_tile.func.sdc"
DEFAULT_TARGET_PS = 800.0
TARGET_PS = DEFAULT_TARGET_PS
CHECK_STEP_PS = 40.0
NOMINAL_PS = None
SHORT_PS = None
PERIOD_TOLERANCE_PS = 0.5
PROPOSED_MARGIN_PS = 20.0
ROUNDING_PS = 10.0
FAULTS_SHOWN = 5

# Read the clk period of the tile's functional constraints
def sdc_period(path):
    found = re.findall(r"create_clock -name clk -period ([\d.]+) ", path.read_text())
    if len(found) != 1:
        raise CheckError(f"{path} does not create clk once")
    return float(found[0])


# Copy the tile's constraints with another clk period, one-period bounds included
def period_sdc(source, nominal, period, target):
    text, count = re.subn(rf"(?<![\d.]){re.escape(f'{nominal:g}')}(?![\d.])", f"{period:g}", source.read_text())
    if count == 0:
        raise CheckError(f"{source} has no period of {nominal:g} ps to change")
    target.write_text(text)


# Port classes: partition, label, direction, name patterns, and whether a
# register of the top or of a slice drives the port (so its minimum input
# delay may be raised) or a tile pin does (so it stays at 0)
GROUPS = [
    ("mac_slice", "rst_n, cmd_*, wfill_*", "input", ["rst_n", "cmd_*", "wfill_*"], "register"),
    ("mac_slice", "part_*", "output", ["part_*"], "register"),
    ("mac_slice", "scan_in*", "input", ["scan_in*"], "pin"),
    ("mac_slice", "scan_out*", "output", ["scan_out*"], "pin"),
    ("mac_slice", "scan_en", "input", ["scan_en"], "pin"),
    ("ring_engine", "rst_n, part_*, rb_*", "input", ["rst_n", "part_valid*", "part_data*", "rb_*"], "register"),
    ("ring_engine", "part_credit, rb_*", "output", ["part_credit", "rb_*"], "register"),
    ("ring_engine", "ring_in_*, ring_out_credit", "input", ["ring_in_*", "ring_out_credit"], "pin"),
    ("ring_engine", "ring_in_credit, ring_out_*", "output", ["ring_in_credit", "ring_out_*"], "pin"),
    ("ring_engine", "res_ready", "input", ["res_ready"], "pin"),
    ("ring_engine", "res_valid, res_data*", "output", ["res_valid", "res_data*"], "pin"),
    ("ring_engine", "scan_in*", "input", ["scan_in*"], "pin"),
    ("ring_engine", "scan_out*", "output", ["scan_out*"], "pin"),
    ("ring_engine", "scan_en", "input", ["scan_en"], "pin"),
]

# Ring engine ports wired straight to the tile's pins of the same name
TOP_SHARE_GROUPS = ["ring_in_*, ring_out_credit", "ring_in_credit, ring_out_*", "res_ready", "res_valid, res_data*"]

# Ports that need no timing, by the [[allow]] kind that names them
UNTIMED_ALLOW = {"input": "unread_input", "output": "constant_output"}


class CheckError(Exception):
    pass


def say(text):
    print(f"port_budgets: {text}", flush=True)


# Match a port name as the SDC's get_ports and sign-off do, with brackets as
# plain characters and not a set
def glob_match(name, pattern):
    return fnmatch.fnmatchcase(name, pattern.replace("[", "[[]"))


def group_of(partition, port, direction):
    found = [group for group in GROUPS if group[0] == partition and group[2] == direction
             and any(glob_match(port, pattern) for pattern in group[3])]
    if len(found) != 1:
        raise CheckError(f"{partition} {direction} {port} falls in {len(found)} port classes")
    return found[0][1]


# Port budgets of a sign-off configuration, with its untimed allowances
def read_configuration(path):
    if not path.is_file():
        raise CheckError(f"{path} not found")
    with open(path, "rb") as file:
        data = tomllib.load(file)
    entries = []
    for entry in data.get("timing", {}).get("port", []):
        names = entry.get("name", [])
        names = [names] if isinstance(names, str) else names
        bounds = {}
        for key, direction in (("input_ns", "input"), ("output_ns", "output")):
            if key in entry:
                low, high = entry[key]
                bounds[direction] = (round(low * 1000, 3), round(high * 1000, 3))
        entries.append((names, bounds))
    if not any(bounds for _, bounds in entries):
        raise CheckError(f"{path} has no [[timing.port]] delay")
    allowed = {}
    for allow in data.get("allow", []):
        allowed.setdefault(allow.get("what"), set()).update(allow.get("names", []))
    return {"path": path, "entries": entries, "allowed": allowed}


# The first entry that names the port and bounds its direction
def configured_budget(configuration, port, direction):
    for names, bounds in configuration["entries"]:
        if direction in bounds and any(glob_match(port, name) for name in names):
            return bounds[direction]
    return None


# Read the port delays of an SDC, where a later delay command replaces an
# earlier one on the same port
GET_PORTS = r"\[get_ports (?:\{([^}]+)\}|([^\s\]]+))\]"
PORT_LIST = r"(?:\$(\w+)|" + GET_PORTS + ")"


def read_sdc_delays(path, ports, every_pattern=True):
    if not path.is_file():
        raise CheckError(f"{path} not found")
    variables = {}
    delays = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        line = line.split("#", 1)[0].strip()
        match = re.fullmatch(r"set (\w+) " + GET_PORTS, line)
        if match:
            variables[match.group(1)] = (match.group(2) or match.group(3)).split()
            continue
        if not re.match(r"set_(input|output)_delay\b", line):
            continue
        match = re.fullmatch(r"set_(input|output)_delay \{\*\}\$\w+(?: -(max|min))? ([-0-9.]+) " + PORT_LIST, line)
        if not match:
            raise CheckError(f"cannot read line {number} of {path}: {line}")
        direction, side, value, variable, braced, bare = match.groups()
        listed = braced or bare
        if variable and variable not in variables:
            if every_pattern:
                raise CheckError(f"line {number} of {path} uses ${variable}, which holds no port list")
            continue
        patterns = variables[variable] if variable else listed.split()
        for pattern in patterns:
            matched = [port for port, port_direction in ports.items()
                       if port_direction == direction and glob_match(port, pattern)]
            if not matched and every_pattern:
                raise CheckError(f"{pattern} on line {number} of {path} matches no {direction} port")
            for port in matched:
                for bound in ([side] if side else ["min", "max"]):
                    delays.setdefault(port, {})[bound] = float(value)
    return delays


def setup_uncertainty(path):
    match = re.search(r"^set_clock_uncertainty -setup ([0-9.]+) \[get_clocks clk\]", path.read_text(), re.M)
    if not match:
        raise CheckError(f"{path} gives clk no setup uncertainty")
    return float(match.group(1))


# Read one session's results; a line of no known form stops the check
def read_results(path):
    if not path.is_file():
        raise CheckError(f"{path} not written")
    lines = path.read_text().splitlines()
    if not lines or lines[-1] != "done":
        raise CheckError(f"{path} ends before its last line")
    results = {"copies": {}, "means": {}, "pins": {}, "tile_pins": {}, "driven": {}}

    def number(word):
        return None if word in ("none", "other", "unread") else float(word)

    for line in lines[:-1]:
        words = line.split()
        key = words[0] if words else ""
        if key == "corner" and len(words) == 2:
            results["corner"] = words[1]
        elif key == "period" and len(words) == 2:
            results["period"] = float(words[1])
        elif key == "copy" and len(words) == 3:
            results["copies"][words[1]] = words[2]
        elif key == "mean" and len(words) == 4:
            results["means"][words[1]] = float(words[3])
        elif key == "pin" and len(words) == 10:
            copy, port, direction = words[1:4]
            state = next((word for word in words[4:] if word in ("other", "unread")), None)
            results["pins"][(copy, port)] = {
                "direction": direction, "state": state,
                "early": number(words[4]), "late": number(words[5]),
                "required": number(words[9]) if direction == "output" else None}
        elif key == "driven" and len(words) == 4:
            results["driven"][(words[1], words[2])] = words[3]
        elif key == "tile_pin" and len(words) == 6:
            results["tile_pins"][words[1]] = {"direction": words[2], "late": number(words[4])}
        else:
            raise CheckError(f"cannot read the line '{line}' of {path}")
    for key in ("corner", "period"):
        if key not in results:
            raise CheckError(f"{path} has no {key}")
    if set(results["means"]) != set(results["copies"]):
        raise CheckError(f"{path} lacks the mean clock arrival of a copy")
    if not results["pins"]:
        raise CheckError(f"{path} lists no partition pin")
    return results


def run_session(inputs, corner, sdc, out_dir):
    out_dir.mkdir(parents=True, exist_ok=True)
    env = flat_timing.session_env(inputs, "func", corner, out_dir)
    env["FLAT_SDC"] = str(sdc)
    log_path = out_dir / "session.log"
    say(f"{corner} with {sdc.name}: timing in {out_dir}")
    start = time.monotonic()
    code = flat_timing.run_layout(TCL, env, log_path)
    faults = flat_timing.log_faults(log_path)
    if code != 0:
        raise CheckError(f"{corner}: session ended with {code}: {(faults or ['no message'])[-1]}")
    if faults:
        raise CheckError(f"{corner}: {faults[0]}")
    results = read_results(out_dir / "results.txt")
    if results["copies"] != inputs.copies:
        raise CheckError(f"{corner}: copies {sorted(results['copies'])} linked, {sorted(inputs.copies)} expected")
    results["seconds"] = time.monotonic() - start
    say(f"{corner} at {results['period']:g} ps: {len(results['pins'])} partition pins in {results['seconds']:.0f} s")
    return results


# External delay that each partition copy's pin sees in the flat tile
def measure(slow, short, fast, uncertainty):
    ports = []
    for (copy, port), pin in sorted(slow["pins"].items()):
        partition = slow["copies"][copy]
        row = {"copy": copy, "partition": partition, "port": port, "direction": pin["direction"],
               "group": group_of(partition, port, pin["direction"]), "state": pin["state"],
               "external": None, "external_short": None, "earliest": None, "share": None}
        mean = slow["means"][copy]
        short_pin = short["pins"][(copy, port)]
        fast_pin = fast["pins"][(copy, port)]
        if pin["direction"] == "input":
            if pin["late"] is not None:
                row["external"] = pin["late"] - mean
            if short_pin["late"] is not None:
                row["external_short"] = short_pin["late"] - short["means"][copy]
            if fast_pin["early"] is not None:
                row["earliest"] = fast_pin["early"] - fast["means"][copy]
        else:
            if pin["required"] is not None:
                row["external"] = slow["period"] - uncertainty - (pin["required"] - mean)
            if short_pin["required"] is not None:
                row["external_short"] = short["period"] - uncertainty - (short_pin["required"] - short["means"][copy])
        if row["group"] in TOP_SHARE_GROUPS and pin["late"] is not None:
            tile = slow["tile_pins"].get(port)
            if tile is None or tile["late"] is None:
                raise CheckError(f"the tile pin {port} has no arrival")
            row["share"] = pin["late"] - tile["late"] if pin["direction"] == "input" else tile["late"] - pin["late"]
        ports.append(row)
    return ports


# Faults of one set of budgets against the flat delays
def compare(ports, configurations, sdcs, tile_budgets):
    faults = []
    budgets = {}
    for row in ports:
        partition, port, direction = row["partition"], row["port"], row["direction"]
        configuration = configurations[partition]
        bounds = configured_budget(configuration, port, direction)
        where = f"{partition} {port} ({direction})"
        if bounds is None:
            faults.append(f"{where}: no budget in {configuration['path'].name}")
            continue

        # Hold the configuration to the SDC once for each port, not each copy
        if (partition, port, direction) not in budgets:
            sdc = sdcs[partition]["delays"].get(port, {})
            if sdc.get("min") != bounds[0] or sdc.get("max") != bounds[1]:
                faults.append(f"{where}: {configuration['path'].name} gives [{bounds[0]:g}, {bounds[1]:g}] ps, "
                              f"{sdcs[partition]['path'].name} [{sdc.get('min')}, {sdc.get('max')}]")
        budgets[(partition, port, direction)] = bounds
        if row["external"] is None:
            if row["state"] == "other" or port not in configuration["allowed"].get(UNTIMED_ALLOW[direction], set()):
                faults.append(f"{row['copy']}/{port}: no clk timing ({row['state'] or 'no path'})")
            continue
        if bounds[1] < row["external"]:
            faults.append(f"{row['copy']}/{port}: max budget {bounds[1]:g} ps below the flat delay "
                          f"{row['external']:.1f} ps [{row['group']}]")
        if row["external_short"] is None or abs(row["external_short"] - row["external"]) > PERIOD_TOLERANCE_PS:
            faults.append(f"{row['copy']}/{port}: flat delay {row['external']:.1f} ps at {NOMINAL_PS:g} ps but "
                          f"{text(row['external_short'])} ps at {SHORT_PS:g} ps")
        if direction != "input" or bounds[0] <= 0:
            continue
        source = next(group[4] for group in GROUPS if group[0] == partition and group[1] == row["group"])
        if source == "pin":
            faults.append(f"{row['copy']}/{port}: min budget {bounds[0]:g} ps on a port fed by a tile pin "
                          f"[{row['group']}]")
        elif row["earliest"] is None or bounds[0] > row["earliest"]:
            faults.append(f"{row['copy']}/{port}: min budget {bounds[0]:g} ps above the earliest flat arrival "
                          f"{text(row['earliest'])} ps [{row['group']}]")
    for (_, port), budget in tile_budgets.items():
        if budget is None:
            faults.append(f"the tile's constraints give {port} no max delay")
    return faults, budgets


# Read the budget list that a top's layout holds the partition pins to: the
# Tcl dictionary partition_budgets of the top's settings, a partition name
# with a list of {ports} direction latest earliest
def read_top_budgets(path):
    if not path.is_file():
        raise CheckError(f"{path} not found")
    text = path.read_text()
    block = re.search(r"^set partition_budgets \{\n(.*?)^\}", text, re.M | re.S)
    if not block:
        raise CheckError(f"{path} has no partition_budgets list")
    classes = []
    partition = None
    for line in block.group(1).splitlines():
        line = line.strip()
        if not line:
            continue
        opening = re.fullmatch(r"(\w+) \{", line)
        entry = re.fullmatch(r"\{([^}]*)\} (input|output) (\d+(?:\.\d+)?) (\d+(?:\.\d+)?|view|-)", line)
        if opening:
            partition = opening.group(1)
        elif line == "}":
            partition = None
        elif entry and partition:
            classes.append((partition, entry.group(1).split(), entry.group(2), float(entry.group(3)), entry.group(4)))
        else:
            raise CheckError(f"{path}: cannot read the budget line '{line}'")
    if not classes:
        raise CheckError(f"{path}: the partition_budgets list is empty")
    return classes


# Hold the top's list to the partitions' budgets, port by port
def top_budget_faults(classes, budgets):
    faults = []
    for (partition, port, direction), (low, high) in sorted(budgets.items()):
        match = next((entry for entry in classes if entry[0] == partition and entry[2] == direction
                      and any(glob_match(port, pattern) for pattern in entry[1])), None)
        where = f"{partition} {port} ({direction})"
        if match is None:
            faults.append(f"{where}: no class of the top's budget list names it")
            continue
        latest, earliest = match[3], match[4]
        if latest != high:
            faults.append(f"{where}: the top's budget list holds it to {latest:g} ps, the partition's budget is "
                          f"{high:g} ps")
        if direction == "input" and earliest not in ("view", "-") and float(earliest) != low:
            faults.append(f"{where}: the top's budget list gives an earliest time of {earliest} ps, the partition's "
                          f"minimum is {low:g} ps")
        if direction == "input" and earliest == "view" and low != 0:
            faults.append(f"{where}: the top's budget list leaves it on its view, but its minimum is {low:g} ps")
    return faults


def rounded_up(value):
    return math.ceil(value / ROUNDING_PS) * ROUNDING_PS


def rounded_down(value):
    return math.floor(value / ROUNDING_PS) * ROUNDING_PS


def rst_table(title, header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [f".. table:: {title}", "", "   " + rule,
             "   " + "  ".join(f"{cell:{width}}" for cell, width in zip(header, widths)), "   " + rule]
    lines += ["   " + "  ".join(f"{cell:{width}}" for cell, width in zip(row, widths)).rstrip() for row in rows]
    lines += ["   " + rule, ""]
    return lines


def text(value, digits=1):
    return "-" if value is None else f"{value:.{digits}f}"


# Worst flat value of a port class over its copies, with where it lies
def worst(rows, key, highest=True):
    found = [(row[key], f"{row['copy']}/{row['port']}") for row in rows if row[key] is not None]
    if not found:
        return None, "-"
    return max(found) if highest else min(found)


def tile_budgets_of(ports, tile_delays):
    budgets = {}
    for row in ports:
        if row["group"] in TOP_SHARE_GROUPS:
            budgets.setdefault((row["group"], row["port"]), tile_delays.get(row["port"], {}).get("max"))
    return budgets


def summary_lines(ports, budgets, tile_budgets):
    lines = []
    classes = {}
    for row in ports:
        classes.setdefault((row["partition"], row["group"], row["direction"]), []).append(row)

    rows = []
    for partition, label, direction, _, source in GROUPS:
        members = classes.get((partition, label, direction), [])
        if not members:
            continue
        copies = sorted({row["copy"] for row in members})
        bounds = [budgets[key] for key in {(partition, row["port"], direction) for row in members} if key in budgets]
        budget_max = min((bound[1] for bound in bounds), default=None)
        budget_min = max((bound[0] for bound in bounds), default=None)
        late, late_at = worst(members, "external")
        margins = [budgets[(partition, row["port"], direction)][1] - row["external"] for row in members
                   if row["external"] is not None and (partition, row["port"], direction) in budgets]
        early, _ = worst(members, "earliest", highest=False) if direction == "input" else (None, "-")
        untimed = sum(row["external"] is None for row in members)
        rows.append([partition, f"{label} ({direction[:-3] if direction == 'output' else 'in'})",
                     f"{len(copies)} ({len(members) // len(copies)} pins)", text(late), late_at,
                     text(budget_max, 0), text(min(margins) if margins else None),
                     text(early) if direction == "input" else "-",
                     text(budget_min, 0), source, str(untimed)])
    lines += rst_table("Flat external delays at the partition pins against the budgets, in ps",
                       ["partition", "ports", "copies", "flat max", "worst at", "budget max", "margin",
                        "flat min FF", "budget min", "driven by", "untimed"], rows)
    lines += ["Flat max: the latest SS arrival at an input less the copy's mean register clock arrival, or at",
              f"an output T - setup uncertainty - (required time - mean arrival), at T = {NOMINAL_PS:g} ps.",
              "Flat min FF: the earliest FF arrival at an input less the copy's mean arrival at FF.", ""]

    rows = []
    for partition, label, direction, _, _ in GROUPS:
        members = classes.get((partition, label, direction), [])
        for copy in sorted({row["copy"] for row in members}):
            own = [row for row in members if row["copy"] == copy]
            late, _ = worst(own, "external")
            low, _ = worst(own, "external", highest=False)
            short, _ = worst(own, "external_short")
            early, _ = worst(own, "earliest", highest=False) if direction == "input" else (None, "-")
            spread = [abs(row["external_short"] - row["external"]) for row in own
                      if row["external"] is not None and row["external_short"] is not None]
            rows.append([partition, label, direction, copy, text(low), text(late), text(short),
                         text(max(spread) if spread else None, 2), text(early)])
    lines += rst_table("Flat external delays of each copy, in ps",
                       ["partition", "ports", "direction", "copy", "SS least", "SS max", f"SS max at {SHORT_PS:g}",
                        "period change", "FF min"], rows)

    rows = []
    for label in TOP_SHARE_GROUPS:
        members = [row for row in ports if row["group"] == label and row["share"] is not None]
        if not members:
            continue
        share, share_at = worst(members, "share")
        tile = {tile_budgets[(label, row["port"])] for row in members}
        tile_max = max(value for value in tile if value is not None) if tile - {None} else None
        late, _ = worst(members, "external")
        rows.append([label, f"{len(members)}", text(share), share_at, text(tile_max, 0),
                     text(None if tile_max is None else tile_max + share), text(late)])
    lines += rst_table("Top's share of the ring engine's ring and result ports at SS, in ps",
                       ["ports", "pins", "top share", "worst at", "tile budget", "tile budget + share",
                        "flat max"], rows)
    lines += ["Top share: the delay of the top's buffers and wire between the tile pin and the ring engine's pin,",
              "the arrival difference on the latest path.", ""]
    return lines


def proposal_lines(ports):
    rows = []
    for partition, label, direction, _, source in GROUPS:
        members = [row for row in ports if row["partition"] == partition and row["group"] == label]
        late, _ = worst(members, "external")
        early, _ = worst(members, "earliest", highest=False) if direction == "input" else (None, "-")
        if late is None:
            continue
        proposed_min = rounded_down(early) if direction == "input" and source == "register" and early else 0.0
        rows.append([partition, label, direction, text(late), text(rounded_up(late + PROPOSED_MARGIN_PS), 0),
                     text(early), text(max(proposed_min, 0.0), 0)])
    lines = rst_table(f"Budgets from this run for a {TARGET_PS:g} ps period, in ps",
                      ["partition", "ports", "direction", "flat max", "max", "flat min FF", "min"], rows)
    lines += [f"Max: the flat delay plus {PROPOSED_MARGIN_PS:g} ps, rounded up to {ROUNDING_PS:g} ps. Min: the "
              f"earliest FF arrival rounded down to {ROUNDING_PS:g} ps,", "on ports that a register drives only.", ""]
    return lines


# Write a copy of a configuration in which one [[timing.port]] entry's bound is changed
def planted_configuration(source, target, names, key, index, value_ps):
    blocks = re.split(r"(?m)^(?=\[\[timing\.port\]\])", source.read_text())
    for number, block in enumerate(blocks):
        if not block.startswith("[[timing.port]]"):
            continue
        match = re.search(r"(?m)^name = (.+)$", block)
        listed = tomllib.loads(f"name = {match.group(1)}")["name"] if match else None
        listed = [listed] if isinstance(listed, str) else listed
        if listed != names or not re.search(rf"(?m)^{key} = ", block):
            continue
        bounds = tomllib.loads(re.search(rf"(?m)^{key} = .+$", block).group(0))[key]
        bounds[index] = round(value_ps / 1000, 4)
        blocks[number] = re.sub(rf"(?m)^{key} = .+$", f"{key} = [{bounds[0]}, {bounds[1]}]", block)
        target.write_text("".join(blocks))
        return
    raise CheckError(f"no [[timing.port]] entry {names} with {key} in {source}")


def entry_names(configuration, port, direction):
    for names, bounds in configuration["entries"]:
        if direction in bounds and any(glob_match(port, name) for name in names):
            return names
    raise CheckError(f"{configuration['path']} gives {port} no budget")


def self_test(ports, configurations, sdcs, tile_budgets, clean_faults, args, out_dir):
    out_dir.mkdir(parents=True, exist_ok=True)
    passed = True

    # Lower the max budget of the port with the least margin that passes,
    # below its flat delay
    failing = {fault.rsplit(" [", 1)[-1] for fault in clean_faults}
    covered = [row for row in ports if row["external"] is not None and f"{row['group']}]" not in failing
               and configured_budget(configurations[row["partition"]], row["port"], row["direction"])[1]
               >= row["external"]]
    if not covered:
        raise CheckError("no port meets its max budget, so none can be lowered")
    row = min(covered, key=lambda row: configured_budget(
        configurations[row["partition"]], row["port"], row["direction"])[1] - row["external"])
    partition = row["partition"]
    names = entry_names(configurations[partition], row["port"], row["direction"])
    key = "input_ns" if row["direction"] == "input" else "output_ns"
    lowered = rounded_down(row["external"]) - ROUNDING_PS
    plants = [(f"max of {names} lowered to {lowered:g} ps", partition, names, key, 1, lowered,
               "max budget", row["port"])]

    # Raise the min of a port that a tile pin feeds
    plants.append(("min of scan_en raised to 5 ps", "mac_slice", ["scan_en"], "input_ns", 0, 5.0,
                   "fed by a tile pin", "scan_en"))

    # Raise the min of a register-driven class above its earliest arrival
    registered = [row for row in ports if row["partition"] == "mac_slice" and row["direction"] == "input"
                  and row["group"] == "rst_n, cmd_*, wfill_*" and row["earliest"] is not None]
    earliest = min(row["earliest"] for row in registered)
    raised = rounded_up(max(earliest, 0.0)) + ROUNDING_PS
    plants.append((f"min of rst_n, cmd_*, wfill_* raised to {raised:g} ps", "mac_slice",
                   ["rst_n", "cmd_*", "wfill_*"], "input_ns", 0, raised, "above the earliest", None))

    for number, (title, partition, names, key, index, value, expected, port) in enumerate(plants, 1):
        target = out_dir / f"plant{number}_{partition}.toml"
        planted_configuration(configurations[partition]["path"], target, names, key, index, value)
        changed = dict(configurations, **{partition: read_configuration(target)})
        faults, _ = compare(ports, changed, sdcs, tile_budgets)

        # Look for the planted fault, and for the configuration's disagreement with the SDC
        new = [fault for fault in faults if fault not in clean_faults]
        seen = [fault for fault in new if expected in fault and (port is None or f"/{port}:" in fault)]
        differs = [fault for fault in new if sdcs[partition]["path"].name in fault]
        say(f"self-test: {title} in {target.name}: "
            f"{'fails as it must' if seen and differs else 'NOT SEEN'} "
            f"({seen[0] if seen else 'no planted fault'}; {differs[0] if differs else 'no SDC difference'})")
        passed &= bool(seen and differs)

    # Point the ring engine at a folder without its layout
    empty = out_dir / "no_ring_engine"
    empty.mkdir(exist_ok=True)
    try:
        flat_timing.gather_inputs(Namespace(**dict(vars(session_args(args)), ring=str(empty))), out_dir / "gather")
        say("self-test: a ring engine folder without a layout: NOT SEEN")
        passed = False
    except flat_timing.CheckError as error:
        say(f"self-test: a ring engine folder without a layout: fails as it must ({error})")
    return passed


def session_args(args):
    return Namespace(dev=False, dev_db=None, top_netlist=args.top_netlist, top_spef=args.top_spef,
                     ring=args.ring, ring_views=args.ring_views)


# Inputs that no cell of the partition reads, timed at the top's driver
def driven_lines(ports, driven, budgets):
    rows = []
    for row in ports:
        driver = driven.get((row["copy"], row["port"]))
        if driver is None:
            continue
        bounds = budgets.get((row["partition"], row["port"], row["direction"]), (None, None))
        rows.append([row["copy"], row["port"], driver, text(row["external"]), text(row["earliest"]),
                     text(bounds[1], 0), text(bounds[0], 0)])
    if not rows:
        return []
    return rst_table("Partition inputs that no cell reads, timed at the top's driver of their net, in ps",
                     ["copy", "port", "driver", "flat max", "flat min FF", "max", "min"], rows) + [""]


def main():
    parser = argparse.ArgumentParser(description="Measures the partitions' port delays in the flat tile and "
                                                 "holds the port budgets of sign-off to them.")
    parser.add_argument("--top-netlist", default=str(ROOT / "build/gemv_tile/8_final.v"), help="routed top netlist")
    parser.add_argument("--top-spef", default=str(ROOT / "build/gemv_tile/8_final.spef"), help="routed top parasitics")
    parser.add_argument("--ring", default="build/ring_engine",
                        help="folder of the routed ring engine that u_ring takes, such as build/ring_engine_eco")
    parser.add_argument("--ring-views", default="build/views",
                        help="folder of the ring engine's hand-off views, such as build/views_eco")
    parser.add_argument("--mac-slice-config", default="signoff/mac_slice.toml",
                        help="sign-off configuration that holds the slice's port budgets")
    parser.add_argument("--ring-engine-config", default="signoff/ring_engine.toml",
                        help="sign-off configuration that holds the ring engine's port budgets")
    parser.add_argument("--mac-slice-sdc", default="constraints/mac_slice.func.sdc",
                        help="slice constraints whose port delays must equal the configuration's")
    parser.add_argument("--ring-engine-sdc", default="constraints/ring_engine.func.sdc",
                        help="ring engine constraints whose port delays must equal the configuration's")
    parser.add_argument("--top-budgets", help="top settings whose partition_budgets list must equal the budgets")
    parser.add_argument("--target-ps", type=float, default=DEFAULT_TARGET_PS,
                        help="clk period in ps that the proposed budgets are for")
    parser.add_argument("--out", default="build/analysis/port_budgets", help="output folder")
    parser.add_argument("--self-test", action="store_true", help="also judge budgets with planted faults")
    args = parser.parse_args()
    global TARGET_PS
    TARGET_PS = args.target_ps
    out_dir = ROOT / args.out
    if out_dir.exists():
        shutil.rmtree(out_dir)
    out_dir.mkdir(parents=True)
    started = time.monotonic()

    try:
        commit = subprocess.run(["git", "describe", "--always", "--dirty"], cwd=ROOT, capture_output=True,
                                text=True).stdout.strip() or "unknown"
        configurations = {"mac_slice": read_configuration(ROOT / args.mac_slice_config),
                          "ring_engine": read_configuration(ROOT / args.ring_engine_config)}
        say("gathering the levels' netlists and parasitics")
        inputs = flat_timing.gather_inputs(session_args(args), out_dir)

        # Time the tile at SS, at SS with the shorter period, and at FF
        # The second period only shows that the outputs' figures do not depend on it
        global NOMINAL_PS, SHORT_PS
        NOMINAL_PS = sdc_period(TILE_SDC)
        SHORT_PS = TARGET_PS if abs(NOMINAL_PS - TARGET_PS) > 1.0 else NOMINAL_PS - CHECK_STEP_PS
        short_sdc = out_dir / f"gemv_tile.func.{SHORT_PS:g}.sdc"
        period_sdc(TILE_SDC, NOMINAL_PS, SHORT_PS, short_sdc)
        slow = run_session(inputs, "slow", TILE_SDC, out_dir / "slow")
        short = run_session(inputs, "slow", short_sdc, out_dir / f"slow_{SHORT_PS:g}")
        fast = run_session(inputs, "fast", TILE_SDC, out_dir / "fast")
        if abs(slow["period"] - NOMINAL_PS) > 0.05 or abs(short["period"] - SHORT_PS) > 0.05:
            raise CheckError(f"clk periods {slow['period']} and {short['period']} ps, "
                             f"not {NOMINAL_PS:g} and {SHORT_PS:g}")
        if set(short["pins"]) != set(slow["pins"]) or set(fast["pins"]) != set(slow["pins"]):
            raise CheckError("the sessions list different partition pins")

        # Measure and compare
        uncertainty = setup_uncertainty(TILE_SDC)
        ports = measure(slow, short, fast, uncertainty)
        sdcs = {}
        for partition, option in (("mac_slice", args.mac_slice_sdc), ("ring_engine", args.ring_engine_sdc)):
            directions = {row["port"]: row["direction"] for row in ports if row["partition"] == partition}
            sdcs[partition] = {"path": ROOT / option, "delays": read_sdc_delays(ROOT / option, directions)}
        tile_ports = {name: pin["direction"] for name, pin in slow["tile_pins"].items()}
        tile_budgets = tile_budgets_of(ports, read_sdc_delays(TILE_SDC, tile_ports, every_pattern=False))
        faults, budgets = compare(ports, configurations, sdcs, tile_budgets)
        if args.top_budgets:
            top_path = ROOT / args.top_budgets
            top_classes = read_top_budgets(top_path)
            faults += top_budget_faults(top_classes, budgets)
            say(f"top's budget list {args.top_budgets}: {len(top_classes)} classes compared with the partitions' budgets")
            if args.self_test:
                planted = [entry[:3] + (entry[3] + 10.0,) + entry[4:] if index == 0 else entry
                           for index, entry in enumerate(top_classes)]
                caught = top_budget_faults(planted, budgets)
                if not caught:
                    raise CheckError("self-test: a top budget list with one class 10 ps higher passed")
                say(f"self-test: a top budget list with one class 10 ps higher fails as it must ({caught[0]})")
        self_passed = True
        if args.self_test:
            self_passed = self_test(ports, configurations, sdcs, tile_budgets, faults, args,
                                    out_dir / "self_test")
    except (CheckError, flat_timing.CheckError, headroom.CheckError) as error:
        say(f"FAIL: {error}")
        print("PORT BUDGETS FAILED: the check could not run", flush=True)
        return 1

    elapsed = time.monotonic() - started
    lines = [f"Partition port delays in the flat {flat_timing.TOP}, {inputs.named}, at commit {commit}"]
    lines += inputs.record
    means = ", ".join(f"{copy} {slow['means'][copy]:.1f} / {fast['means'][copy]:.1f}" for copy in sorted(inputs.copies))
    lines += [f"Budgets of {args.mac_slice_config} and {args.ring_engine_config}, setup uncertainty {uncertainty:g} ps",
              f"Mean register clock arrival of each copy, SS / FF, in ps: {means}",
              f"Sessions {slow['seconds']:.0f} s, {short['seconds']:.0f} s and {fast['seconds']:.0f} s, "
              f"{elapsed:.0f} s in all", ""]
    lines += summary_lines(ports, budgets, tile_budgets)
    lines += driven_lines(ports, slow["driven"], budgets)
    lines += proposal_lines(ports)

    # List the first faults of each port class; faults.txt holds them all
    if faults:
        lines.append(f"Faults: {len(faults)}, all of them in faults.txt")
        shown = {}
        for fault in faults:
            label = fault.rsplit(" [", 1)[-1].rstrip("]") if fault.endswith("]") else "other faults"
            shown[label] = shown.get(label, 0) + 1
            if shown[label] <= FAULTS_SHOWN:
                lines.append(f"  {fault}")
        lines += [f"  ... and {count - FAULTS_SHOWN} more of {label}" for label, count in shown.items()
                  if count > FAULTS_SHOWN]
    else:
        lines.append("Faults: none")

    # Keep every port's figures
    with open(out_dir / "ports.csv", "w", newline="") as file:
        writer = csv.writer(file)
        writer.writerow(["copy", "partition", "port", "direction", "class", "flat_max_ps", "flat_max_800_ps",
                         "flat_min_ff_ps", "top_share_ps", "budget_min_ps", "budget_max_ps"])
        for row in ports:
            bounds = budgets.get((row["partition"], row["port"], row["direction"]), (None, None))
            writer.writerow([row["copy"], row["partition"], row["port"], row["direction"], row["group"]] +
                            [text(value, 2) for value in (row["external"], row["external_short"], row["earliest"],
                                                          row["share"], *bounds)])
    (out_dir / "faults.txt").write_text("".join(f"{fault}\n" for fault in faults))
    (out_dir / "summary.txt").write_text("\n".join(lines) + "\n")
    for line in lines:
        print(line, flush=True)

    if not self_passed:
        say("FAIL: the self-test did not see a planted fault")
    if faults or not self_passed:
        print(f"PORT BUDGETS FAILED: {len(faults)} faults", flush=True)
        return 1
    print("PORT BUDGETS PASSED: every partition port's budget covers its flat delay", flush=True)
    return 0


if __name__ == "__main__":
    sys.exit(main())
