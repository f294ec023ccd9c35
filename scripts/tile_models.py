#!/usr/bin/env python3
# Tile timing models against flat timing

import argparse
import bisect
import concurrent.futures
import os
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
TCL = ROOT / "scripts" / "tile_models.tcl"
CORNERS = {"SS": "ss", "TT": "tt", "FF": "ff"}
PARTITIONS = {"mac_slice": ["u_slice0", "u_slice1", "u_slice2", "u_slice3"], "ring_engine": ["u_ring"]}
KINDS = {"input": ("setup", "hold"), "output": ("late", "early")}
TOLERANCE_PS = 2.0
SELF_TEST_SHIFT_PS = 20.0
TIMEOUT_S = 1800
SESSIONS = 2


class CheckError(Exception):
    pass


def say(text):
    print(f"tile_models: {text}", flush=True)


# Liberty reading

def liberty_groups(text):
    """Return the nested groups of a Liberty text as (name, argument, attributes, children)."""
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = text.replace("\\\n", " ")
    token = re.compile(r'\s*(?:([A-Za-z_][\w.]*)\s*\(([^)]*)\)\s*\{|\}|([A-Za-z_][\w.]*)\s*:\s*("[^"]*"|[^;]*);'
                       r'|([A-Za-z_][\w.]*)\s*\(([^)]*)\)\s*;)', re.S)
    root = ("", "", {}, [])
    stack = [root]
    position = 0
    while True:
        match = token.match(text, position)
        if not match:
            if text[position:].strip():
                raise CheckError(f"can't read the Liberty text at: {text[position:position + 60]!r}")
            break
        position = match.end()
        if match.group(1):
            group = (match.group(1), match.group(2).strip().strip('"'), {}, [])
            stack[-1][3].append(group)
            stack.append(group)
        elif match.group(0).strip() == "}":
            if len(stack) == 1:
                raise CheckError("the Liberty text closes more groups than it opens")
            stack.pop()
        elif match.group(3):
            stack[-1][2][match.group(3)] = match.group(4).strip().strip('"')
        else:
            stack[-1][2].setdefault(match.group(5), []).append(match.group(6).strip())
    if len(stack) != 1:
        raise CheckError("the Liberty text ends inside a group")
    return root


def numbers(text):
    return [float(value) for value in re.sub(r'["\s]', "", text).split(",") if value]


def table_value(table, templates, variables):
    """Interpolate a Liberty table at the given values of its variables."""
    name, argument, attributes, _ = table
    values = [numbers(row) for row in re.findall(r'"[^"]*"', attributes["values"][0])]
    if argument == "scalar":
        return values[0][0]
    if argument not in templates:
        raise CheckError(f"the table template {argument} is not defined")
    template = templates[argument]
    axes = []
    for number in (1, 2):
        variable = template[2].get(f"variable_{number}")
        if variable is None:
            continue
        index = attributes.get(f"index_{number}", template[2].get(f"index_{number}"))
        if index is None:
            raise CheckError(f"template {argument} has no index_{number}")
        axes.append((numbers(index[0]), variables[variable]))
    if len(axes) == 1:
        values = [row[0] for row in values] if len(values) > 1 else values[0]
        values = [values]
        axes = [([0.0], 0.0)] + axes

    def weights(index, value):
        if len(index) == 1:
            return 0, 0, 0.0
        spot = min(max(bisect.bisect_right(index, value) - 1, 0), len(index) - 2)
        return spot, spot + 1, (value - index[spot]) / (index[spot + 1] - index[spot])

    row0, row1, row_weight = weights(*axes[0])
    column0, column1, column_weight = weights(*axes[1])

    def along(row):
        return values[row][column0] + (values[row][column1] - values[row][column0]) * column_weight

    return along(row0) + (along(row1) - along(row0)) * row_weight


def read_model(path, load):
    """Return the port arcs of a tile model at ideal input and clock slews and the given output load."""
    if not path.is_file():
        raise CheckError(f"{path} not found")
    library = liberty_groups(path.read_text())
    libraries = [group for group in library[3] if group[0] == "library"]
    if len(libraries) != 1:
        raise CheckError(f"{path} holds {len(libraries)} libraries, not one")
    library = libraries[0]
    if library[2].get("time_unit") != "1ps":
        raise CheckError(f"{path} gives time in {library[2].get('time_unit')}, not 1ps")
    templates = {group[1]: group for group in library[3] if group[0] == "lu_table_template"}
    cells = [group for group in library[3] if group[0] == "cell"]
    if len(cells) != 1:
        raise CheckError(f"{path} holds {len(cells)} cells, not one")

    arcs = {}
    directions = {}
    pins = []
    for group in cells[0][3]:
        if group[0] == "pin":
            pins.append((group, group[2].get("direction")))
        elif group[0] == "bus":
            pins += [(pin, group[2].get("direction")) for pin in group[3] if pin[0] == "pin"]
    for pin, bus_direction in pins:
        name = pin[1]
        direction = pin[2].get("direction", bus_direction)
        directions[name] = direction
        capacitance = float(pin[2].get("capacitance", 0.0))
        timings = [group for group in pin[3] if group[0] == "timing"]
        for timing in timings:
            kind = timing[2].get("timing_type", "combinational")
            clock = timing[2].get("related_pin")
            tables = {group[0]: group for group in timing[3]}
            if kind in ("setup_rising", "hold_rising"):
                check = "setup" if kind == "setup_rising" else "hold"
                for edge in ("rise", "fall"):
                    table = tables.get(f"{edge}_constraint")
                    if table is None:
                        continue
                    value = table_value(table, templates, {"related_pin_transition": 0.0,
                                                           "constrained_pin_transition": 0.0})
                    arcs[(name, clock, check, edge)] = value
            elif kind == "rising_edge":
                # The writer puts the early times into the group with an sdf_cond
                sides = ("early",) if "sdf_cond" in timing[2] else ("late",)
                if len([group for group in timings if group[2].get("timing_type") == "rising_edge"
                        and group[2].get("related_pin") == clock]) == 1:
                    sides = ("early", "late")
                for edge in ("rise", "fall"):
                    table = tables.get(f"cell_{edge}")
                    if table is None:
                        raise CheckError(f"{path}: {name} has a clock-to-output arc without cell_{edge}")
                    value = table_value(table, templates, {"input_net_transition": 0.0,
                                                           "total_output_net_capacitance": load + capacitance})
                    for side in sides:
                        arcs[(name, clock, side, edge)] = value
    if not directions:
        raise CheckError(f"{path} has no pins")
    return arcs, directions


# Timing sessions

def session_env(folder, corner, out_file, views):
    suffix = CORNERS[corner]
    env = dict(os.environ, TILE_CORNER=corner, TILE_OUT=str(out_file), TILE_SDC=str(folder / "gemv_tile.func.sdc"))
    platform = Path(os.environ.get("PLATFORM_DIR", ""))
    env["TILE_LIBERTY"] = str(platform / "lib" / "NLDM")
    top_spef = os.environ.get("TILE_TOP_SPEF") or str(folder / "gemv_tile.spef")
    if views:
        env["TILE_VIEWS"] = " ".join(str(folder / f"{partition}_{suffix}.lib") for partition in PARTITIONS)
        env["TILE_NETLISTS"] = str(folder / "gemv_tile.v")
        env["TILE_SPEFS"] = f"top {top_spef}"
    else:
        env["TILE_VIEWS"] = ""
        env["TILE_NETLISTS"] = " ".join(str(folder / f"{level}.v") for level in [*PARTITIONS, "gemv_tile"])
        spefs = [f"top {top_spef}"]
        for partition, copies in PARTITIONS.items():
            spefs += [f"{copy} {folder / f'{partition}.spef'}" for copy in copies]
        env["TILE_SPEFS"] = " ".join(spefs)
    needed = [Path(env["TILE_SDC"]), Path(top_spef)] + [Path(name) for name in env["TILE_NETLISTS"].split()]
    needed += [Path(name) for name in env["TILE_VIEWS"].split()]
    needed += [Path(spef) for spef in env["TILE_SPEFS"].split()[1::2]]
    for path in needed:
        if not path.is_file():
            raise CheckError(f"{path} not found")
    if not Path(env["TILE_LIBERTY"]).is_dir():
        raise CheckError(f"PLATFORM_DIR gives no Liberty folder {env['TILE_LIBERTY']}")
    return env


def run_session(folder, corner, out_dir, views=False):
    kind = "views" if views else "flat"
    out_file = out_dir / f"{kind}_{CORNERS[corner]}.txt"
    log = out_file.with_suffix(".log")
    command = os.environ.get("TILE_STA")
    if not command:
        raise CheckError("TILE_STA names no timer; run the check through make")
    env = session_env(folder, corner, out_file, views)
    say(f"{folder}: timing {kind} at {corner}")
    start = time.monotonic()
    with open(log, "w") as handle:
        try:
            result = subprocess.run(f"{command} {TCL}", shell=True, cwd=ROOT, env=env, stdout=handle,
                                    stderr=subprocess.STDOUT, timeout=TIMEOUT_S)
        except subprocess.TimeoutExpired:
            raise CheckError(f"no end after {TIMEOUT_S} s, see {log}")
    text = log.read_text()
    if result.returncode != 0 or re.search(r"^Error", text, re.M):
        raise CheckError(f"the {kind} {corner} session stopped with code {result.returncode}, see {log}")
    say(f"{folder}: {kind} at {corner} took {time.monotonic() - start:.0f} s")
    return out_file


def read_timing(path, corner):
    """Return the arcs that a timing session measured, by port, clock, kind and edge."""
    if not path.is_file():
        raise CheckError(f"{path} not found")
    lines = path.read_text().splitlines()
    if not lines or lines[0] != f"corner {corner}" or lines[-1] != "done":
        raise CheckError(f"{path} is not a complete {corner} session")
    arcs = {}
    clocks = []
    for line in lines[1:-1]:
        words = line.split()
        if words[0] == "clock":
            clocks.append(words[1])
            continue
        if words[0] not in KINDS or len(words) != 6:
            raise CheckError(f"{path}: can't read the line {line!r}")
        direction, port, clock, edge = words[:4]
        for kind, value in zip(KINDS[direction], words[4:]):
            if value != "none":
                arcs[(port, clock, kind, edge)] = float(value)
    if not clocks:
        raise CheckError(f"{path} times no clock")
    return arcs


def cell_derates(sdc):
    """Return the early and late cell delay derates that the constraints give every cell."""
    if not sdc.is_file():
        raise CheckError(f"{sdc} not found")
    found = dict(re.findall(r"^\s*set_timing_derate\s+-(early|late)\s+-cell_delay\s+([\d.]+)\s*$",
                            sdc.read_text(), re.M))
    if set(found) != {"early", "late"}:
        raise CheckError(f"{sdc} gives no early and late cell delay derate for every cell")
    return float(found["early"]), float(found["late"])


def derated(model, derates):
    """Return the model's arcs with its clock-to-output times derated as a cell of the chip."""
    early, late = derates
    factors = {"early": early, "late": late}
    return {key: value * factors.get(key[2], 1.0) for key, value in model.items()}


# Comparison

def port_group(port):
    return re.sub(r"\[\d+\]$", "", port)


def compare(model, flat, directions, tolerance):
    """Return the rows of the worst difference of each port group and arc kind, and the faults."""
    worst = {}
    faults = []
    for key in sorted(set(model) | set(flat)):
        port, clock, kind, edge = key
        if port not in directions:
            faults.append(f"{port} is timed flat but is no pin of the model")
            continue
        group = (port_group(port), clock, kind)
        if key not in model or key not in flat:
            side = "the model" if key not in model else "flat timing"
            faults.append(f"{port} has no {kind} arc ({edge}) against {clock} in {side}")
            worst.setdefault(group, [None, 0, ""])[1] += 1
            continue
        difference = model[key] - flat[key]
        entry = worst.setdefault(group, [None, 0, ""])
        entry[1] += 1
        if entry[0] is None or abs(difference) > abs(entry[0]):
            entry[0] = difference
            entry[2] = f"{port} {edge}: model {model[key]:.1f}, flat {flat[key]:.1f}"
    rows = []
    for (group, clock, kind), (difference, count, where) in sorted(worst.items()):
        verdict = "ok" if difference is not None and abs(difference) <= tolerance else "FAIL"
        if difference is not None and verdict == "FAIL":
            faults.append(f"{group} {kind} against {clock}: {difference:+.1f} ps at {where}")
        rows.append((group, clock, kind, count, difference, where, verdict))
    return rows, faults


def shifted_model(source, target, shift):
    """Write a copy of a model with the first setup table raised by shift ps, and return the pin."""
    text = source.read_text()
    match = re.search(r'pin\("([^"]+)"\)(?:(?!pin\().)*?timing_type : setup_rising;\s*rise_constraint\(\w+\) \{\s*'
                      r'values\(([^;]*)\);', text, re.S)
    if not match:
        raise CheckError(f"{source} has no setup table to shift")
    raised = re.sub(r"-?\d+(?:\.\d+)?(?:e-?\d+)?", lambda number: f"{float(number.group(0)) + shift:g}",
                    match.group(2))
    target.write_text(text[:match.start(2)] + raised + text[match.end(2):])
    return match.group(1)


def table_lines(title, rows):
    lines = [title, f"{'group':16} {'clock':8} {'arc':6} {'bits':>5} {'worst':>8}  verdict  where"]
    for group, clock, kind, count, difference, where, verdict in rows:
        worst = "missing" if difference is None else f"{difference:+.1f}"
        lines.append(f"{group:16} {clock:8} {kind:6} {count // 2 if count > 1 else count:5d} {worst:>8}  "
                     f"{verdict:7}  {where}")
    return lines


def main():
    parser = argparse.ArgumentParser(description="Compares the tile's timing models with flat timing of its "
                                                 "netlists and parasitics, port by port.")
    parser.add_argument("--design", action="append", required=True, metavar="NAME=FOLDER",
                        help="hand-off folder of a design, such as frozen=build/handoff/frozen; repeat for more")
    parser.add_argument("--models", action="append", default=[], metavar="NAME=FOLDER",
                        help="folder of a design's models, if not its hand-off folder")
    parser.add_argument("--corners", default="SS TT FF", help="corners to compare")
    parser.add_argument("--tolerance", type=float, default=TOLERANCE_PS, help="allowed difference in ps")
    parser.add_argument("--load", type=float, default=4.0, help="output load in fF, as the constraints set it")
    parser.add_argument("--views", action="store_true",
                        help="also time the top with the partitions' models, to tell where a difference comes from")
    parser.add_argument("--out", default="build/tile_models", help="output folder")
    parser.add_argument("--reuse", action="store_true", help="read the sessions of an earlier run")
    parser.add_argument("--self-test", action="store_true",
                        help="also check that a model with one arc shifted, and a missing session, fail")
    args = parser.parse_args()
    out_dir = ROOT / args.out
    corners = args.corners.split()
    started = time.monotonic()
    designs = []
    for entry in args.design:
        name, _, folder = entry.partition("=")
        if not name or not folder:
            parser.error(f"--design {entry} is not NAME=FOLDER")
        designs.append((name, ROOT / folder))
    model_dirs = {name: folder for name, folder in designs}
    for entry in args.models:
        name, _, folder = entry.partition("=")
        if name not in model_dirs or not folder:
            parser.error(f"--models {entry} names no design given with --design")
        model_dirs[name] = ROOT / folder

    try:
        for corner in corners:
            if corner not in CORNERS:
                raise CheckError(f"unknown corner {corner}")
        for name, folder in designs:
            if not folder.is_dir():
                raise CheckError(f"{folder} not found")
            work = out_dir / name
            if not args.reuse:
                shutil.rmtree(work, ignore_errors=True)
            work.mkdir(parents=True, exist_ok=True)

        # Time every design and corner, two sessions at a time
        jobs = [(name, folder, corner, views) for name, folder in designs for corner in corners
                for views in ([False, True] if args.views else [False])]
        if not args.reuse:
            with concurrent.futures.ThreadPoolExecutor(SESSIONS) as pool:
                futures = [pool.submit(run_session, folder, corner, out_dir / name, views)
                           for name, folder, corner, views in jobs]
                for future in futures:
                    future.result()

        report = []
        faults = []
        for name, folder in designs:
            derates = cell_derates(folder / "gemv_tile.func.sdc")
            for corner in corners:
                model_path = model_dirs[name] / f"gemv_tile_{CORNERS[corner]}.lib"
                model, directions = read_model(model_path, args.load)
                model = derated(model, derates)
                flat = read_timing(out_dir / name / f"flat_{CORNERS[corner]}.txt", corner)
                rows, found = compare(model, flat, directions, args.tolerance)
                report += table_lines(f"{name} {corner}: {model_path} less flat timing, in ps", rows) + [""]
                faults += [f"{name} {corner}: {fault}" for fault in found]
                say(f"{name} {corner}: {len(rows)} port groups, {len(found)} faults")
                if args.views:
                    views = read_timing(out_dir / name / f"views_{CORNERS[corner]}.txt", corner)
                    rows, _ = compare(model, views, directions, args.tolerance)
                    report += table_lines(f"{name} {corner}: {model_path.name} less the top timed with the "
                                          f"partitions' models, in ps", rows) + [""]
                    rows, _ = compare(views, flat, directions, args.tolerance)
                    report += table_lines(f"{name} {corner}: the top timed with the partitions' models less "
                                          f"flat timing, in ps", rows) + [""]

        caught = True
        if args.self_test:
            caught = self_test(designs[0], model_dirs[designs[0][0]], corners[0], out_dir, args)
    except (CheckError, OSError) as error:
        say(f"FAIL: {error}")
        print("TILE MODELS FAILED: the check could not run", flush=True)
        return 2

    (out_dir / "table.txt").write_text("\n".join(report) + "\n")
    print("\n".join(report))
    say(f"wrote {out_dir / 'table.txt'} in {time.monotonic() - started:.0f} s")
    for fault in faults[:40]:
        say(f"FAIL: {fault}")
    if len(faults) > 40:
        say(f"and {len(faults) - 40} more faults")
    if faults or not caught:
        print(f"TILE MODELS FAILED: {len(faults)} arcs or groups beyond {args.tolerance:g} ps"
              + ("" if caught else ", self-test missed"), flush=True)
        return 1
    print(f"TILE MODELS PASSED: every port group within {args.tolerance:g} ps of flat timing", flush=True)
    return 0


def self_test(design, model_dir, corner, out_dir, args):
    name, folder = design
    work = out_dir / "self_test"
    shutil.rmtree(work, ignore_errors=True)
    work.mkdir(parents=True)
    flat_path = out_dir / name / f"flat_{CORNERS[corner]}.txt"
    flat = read_timing(flat_path, corner)
    passed = True

    # Shift one setup arc by 20 ps
    source = model_dir / f"gemv_tile_{CORNERS[corner]}.lib"
    copy = work / source.name
    pin = shifted_model(source, copy, SELF_TEST_SHIFT_PS)
    model, directions = read_model(copy, args.load)
    model = derated(model, cell_derates(folder / "gemv_tile.func.sdc"))
    rows, faults = compare(model, flat, directions, args.tolerance)
    seen = any(fault.startswith(f"{port_group(pin)} setup") for fault in faults)
    say(f"self-test: {name} {corner} model with the setup arc of {pin} {SELF_TEST_SHIFT_PS:g} ps higher: "
        f"{'fails as it must' if seen else 'NOT SEEN'}")
    passed &= seen

    # Take away a model, a session's end and a whole session
    truncated = work / flat_path.name
    truncated.write_text("\n".join(flat_path.read_text().splitlines()[:-1]) + "\n")
    for label, action in [("a missing model", lambda: read_model(work / "gemv_tile_none.lib", args.load)),
                          ("a session cut off before its end", lambda: read_timing(truncated, corner)),
                          ("a missing session", lambda: read_timing(work / "flat_none.txt", corner))]:
        try:
            action()
            say(f"self-test: {label} passed, NOT SEEN")
            passed = False
        except CheckError as error:
            say(f"self-test: {label} fails as it must ({error})")
    return passed


if __name__ == "__main__":
    sys.exit(main())
