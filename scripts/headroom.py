#!/usr/bin/env python3
# Setup headroom by path class as the clock period shrinks

import argparse
import os
import re
import shutil
import subprocess
import sys
import time
from argparse import Namespace
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
sys.path.insert(0, str(ROOT / "scripts"))
import flat_timing  # noqa: E402

TCL = ROOT / "scripts" / "headroom.tcl"
PERIODS = [888.9, 850.0, 825.0, 800.0]
PORT_MODES = ["fixed", "scaled"]
FLAVOUR_PATHS = 100
TIMEOUT_S = 1200
JOBS = 2

# Designs: kind, level, folder, constraints
DESIGNS = {
    "mac_slice": ("partition", "mac_slice", "build/mac_slice", "constraints/mac_slice.func.sdc"),
    "ring_engine": ("partition", "ring_engine", "build/ring_engine", "constraints/ring_engine.func.sdc"),
    "gemv_tile": ("top", "gemv_tile", "build/gemv_tile", "constraints/gemv_tile.func.sdc"),
    "ring_engine_eco": ("partition", "ring_engine", "build/ring_engine_eco", "constraints/ring_engine.func.sdc"),
    "flat": ("flat", "gemv_tile", "build/ring_engine", "constraints/gemv_tile.func.sdc"),
    "flat_eco": ("flat", "gemv_tile", "build/ring_engine_eco", "constraints/gemv_tile.func.sdc"),
}
RING_VIEWS = {"build/ring_engine": "build/views", "build/ring_engine_eco": "build/views_eco"}

CLASSES = {
    "port_in": "from input ports",
    "port_out": "to output ports",
    "register": "register to register",
    "sram_read": "SRAM reads",
    "sram_write": "SRAM writes",
    "register_file_read": "register-file reads",
    "register_file_write": "register-file writes",
    "partition_read": "partition outputs to registers",
    "partition_write": "registers to partition inputs",
    "ring_from_in": "ring loop, ring-in registers out",
    "ring_adder": "ring loop, into the adder's registers",
    "ring_to_out": "ring loop, adder to ring-out registers",
}
FLAVOURS = ["LVT", "SLVT", "RVT", "macro"]
SLVT_TARGET = 25.0

# Port delays on clk (its $core or $outside reference) that a scaled run stretches
PORT_DELAY = re.compile(r"^(set_(?:input|output)_delay \{\*\}\$(?:core|outside) -max )([0-9.]+)(.*)$", re.M)


class CheckError(Exception):
    pass


def say(text):
    print(f"headroom: {text}", flush=True)


# Read the clk period that the functional constraints create
def clock_period(source):
    if not source.is_file():
        raise CheckError(f"{source} not found")
    found = re.findall(r"^\s*create_clock -name clk -period ([0-9.]+)\s", source.read_text(), re.M)
    if len(found) != 1:
        raise CheckError(f"{source} creates clk with a period {len(found)} times, not once")
    return float(found[0])


def nominal_period(names):
    periods = {name: clock_period(ROOT / DESIGNS[name][3]) for name in names}
    if len(set(periods.values())) != 1:
        raise CheckError("the designs' clocks differ: " +
                         ", ".join(f"{name} {period:g} ps" for name, period in periods.items()))
    return next(iter(periods.values()))


# Write the constraints of one period. Every number equal to the nominal
# period is one clk period (the clock and the bounds of the resets and
# crossings) and takes the new value, so no other delay may be written with
# that value.
def variant_sdc(source, nominal, period, ports, target):
    if clock_period(source) != nominal:
        raise CheckError(f"{source} does not create clk with the nominal period of {nominal:g} ps")
    text = source.read_text()
    periods = 0

    def swap(match):
        nonlocal periods
        if float(match.group(0)) != nominal:
            return match.group(0)
        periods += 1
        return f"{period:g}"

    text = re.sub(r"(?<![\w.])\d+(?:\.\d+)?(?![\w.])", swap, text)
    delays = 0
    if ports == "scaled":
        text, delays = PORT_DELAY.subn(
            lambda match: f"{match.group(1)}{float(match.group(2)) * period / nominal:.1f}{match.group(3)}", text)
        if delays == 0:
            raise CheckError(f"{source} has no port delay on clk to scale")
    target.write_text(text)
    return periods, delays


def flat_env(name, out_dir):
    ring = DESIGNS[name][2]
    if not (ROOT / ring).is_dir():
        raise CheckError(f"{name}: {ROOT / ring} not found")
    args = Namespace(dev=False, dev_db=None, top_netlist=str(ROOT / "build/gemv_tile/8_final.v"),
                     top_spef=str(ROOT / "build/gemv_tile/8_final.spef"), ring=ring, ring_views=RING_VIEWS[ring])
    try:
        inputs = flat_timing.gather_inputs(args, out_dir)
    except flat_timing.CheckError as error:
        raise CheckError(f"{name}: {error}")
    return flat_timing.session_env(inputs, "func", "slow", out_dir), inputs.copies


def run_session(name, nominal, period, ports, out_dir, extra_env):
    kind, level, folder, sdc = DESIGNS[name]
    command = os.environ.get("LAYOUT")
    if not command:
        raise CheckError("LAYOUT names no layout command; run this through make")
    run_dir = out_dir / name / f"{period:g}_{ports}"
    run_dir.mkdir(parents=True, exist_ok=True)
    periods, delays = variant_sdc(ROOT / sdc, nominal, period, ports, run_dir / "variant.sdc")
    env = dict(os.environ, **extra_env, HEADROOM_KIND=kind, HEADROOM_LEVEL=level, HEADROOM_NAME=name,
               HEADROOM_DIR=str(ROOT / folder), HEADROOM_SDC=str(run_dir / "variant.sdc"), HEADROOM_OUT=str(run_dir),
               HEADROOM_FLAVOURS=str(FLAVOUR_PATHS if period == nominal else 0))
    log_path = run_dir / "session.log"
    start = time.monotonic()
    with open(log_path, "w") as log:
        try:
            code = subprocess.run(f"{command} {TCL}", shell=True, cwd=ROOT, env=env, stdout=log,
                                  stderr=subprocess.STDOUT, timeout=TIMEOUT_S).returncode
        except subprocess.TimeoutExpired:
            raise CheckError(f"{name} {period:g} {ports}: no end after {TIMEOUT_S} s, see {log_path}")
    if code != 0:
        errors = [line for line in log_path.read_text(errors="replace").splitlines() if line.startswith("Error")]
        raise CheckError(f"{name} {period:g} {ports}: session ended with {code}: {(errors or ['no message'])[-1]}")
    results = read_results(run_dir / "results.txt")
    if abs(results["period"] - period) > 0.05:
        raise CheckError(f"{name}: clk has a period of {results['period']} ps, not {period:g}")
    results["seconds"] = time.monotonic() - start
    say(f"{name} at {period:g} ps, port delays {ports} ({periods} periods, {delays} port delays changed): "
        f"WNS {results['wns']:.1f} ps in {results['seconds']:.0f} s")
    return results


# Read one session's results; a line of no known form stops the run
def read_results(path):
    if not path.is_file():
        raise CheckError(f"{path} not written")
    lines = path.read_text().splitlines()
    if not lines or lines[-1] != "done":
        raise CheckError(f"{path} ends before its last line")
    results = {"classes": {}, "flavours": {}, "cells": {}}
    for number, line in enumerate(lines[:-1], 1):
        words = line.split()
        key = words[0] if words else ""
        if key == "design" and len(words) == 2:
            results["design"] = words[1]
        elif key in ("period", "wns") and len(words) == 2:
            results[key] = float(words[1])
        elif key == "class" and len(words) == 6 and words[1] in CLASSES:
            slack = None if words[2] == "none" else float(words[2])
            results["classes"][words[1]] = (slack, words[3], words[4], int(words[5]))
        elif key == "flavour_paths" and len(words) == 3:
            results["flavour_paths"] = (int(words[1]), float(words[2]))
        elif key == "flavour" and len(words) == 3 and words[1] in FLAVOURS:
            results["flavours"][words[1]] = int(words[2])
        elif key == "cells" and len(words) == 3 and words[1] in FLAVOURS[:-1]:
            results["cells"][words[1]] = int(words[2])
        else:
            raise CheckError(f"cannot read line {number} of {path}: '{line}'")
    for key in ("design", "period", "wns"):
        if key not in results:
            raise CheckError(f"{path} has no {key} line")
    if not results["classes"]:
        raise CheckError(f"{path} times no path class")
    return results


def fmt(slack):
    return "none" if slack is None else f"{slack:+.1f}"


# Period at which a class reaches zero slack: between the two runs that
# straddle it, or beyond the shortest two if none do
def zero_period(points):
    points = sorted(((period, slack) for period, slack in points if slack is not None), reverse=True)
    if len(points) < 2:
        return None
    pairs = list(zip(points, points[1:]))
    (high, high_slack), (low, low_slack) = next(
        (pair for pair in pairs if pair[0][1] >= 0 > pair[1][1]), pairs[-1])
    if high_slack == low_slack:
        return None
    return high - high_slack * (high - low) / (high_slack - low_slack)


def report(table, names, nominal, periods):
    lines = []
    for name in names:
        at_nominal = table[(name, nominal, "fixed")]
        lines += [f"{name}: setup WNS {at_nominal['wns']:+.1f} ps at SS at {nominal:g} ps", ""]
        for ports in PORT_MODES:
            header = f"  {'class (port delays ' + ports + ')':44}" + "".join(f"{period:>9g}" for period in periods) + \
                     f"{'zero at':>9}"
            lines += [header, "  " + "-" * (len(header) - 2)]
            for klass, label in CLASSES.items():
                if klass not in at_nominal["classes"]:
                    continue
                points = [(period, table[(name, period, "fixed" if period == nominal else ports)]
                           ["classes"][klass][0]) for period in periods]
                zero = zero_period(points)
                lines.append(f"  {label:44}" + "".join(f"{fmt(slack):>9}" for _, slack in points) +
                             f"{'-' if zero is None else f'{zero:.0f}':>9}")
            first = {}
            for period in periods:
                if period == nominal:
                    continue
                classes = table[(name, period, ports)]["classes"]
                worst = min((values[0], klass) for klass, values in classes.items() if values[0] is not None)
                first[period] = worst
            lines.append("  worst class: " + ", ".join(f"{period:g} ps {CLASSES[klass]} {slack:+.1f}"
                                                       for period, (slack, klass) in first.items()))
            lines.append("")
        lines.append(f"  worst path of each class at {nominal:g} ps:")
        for klass, (slack, start, end, holds) in at_nominal["classes"].items():
            if slack is not None:
                lines.append(f"    {CLASSES[klass]}: {fmt(slack)} ps, {start} -> {end}, {holds} hold buffers")
        lines.append("")
    header = f"{'design':16}{'paths':>6}{'slack of last':>14}{'cells':>7}" + \
        "".join(f"{flavour:>13}" for flavour in FLAVOURS[:-1]) + f"{'macros':>8}"
    lines += [f"Threshold flavours of the standard cells on the worst {FLAVOUR_PATHS} setup paths at SS at "
              f"{nominal:g} ps, one path per endpoint, launching and capturing registers included", header,
              "-" * len(header)]
    for name in names:
        at_nominal = table[(name, nominal, "fixed")]
        counts = at_nominal["flavours"]
        total = sum(counts.get(flavour, 0) for flavour in FLAVOURS[:-1])
        paths, last = at_nominal["flavour_paths"]
        lines.append(f"{name:16}{paths:6d}{last:+14.1f}{total:7d}" +
                     "".join(f"{counts.get(flavour, 0):6d} {100 * counts.get(flavour, 0) / total:5.1f}%"
                             for flavour in FLAVOURS[:-1]) + f"{counts.get('macro', 0):8d}")
    return lines


# Standard cells of each design by flavour. A partition or the top counts
# its own cells (the top without its partitions), and the flat tile every copy.
def share_report(table, names, nominal):
    header = f"{'design':16}{'cells':>9}" + "".join(f"{flavour:>16}" for flavour in FLAVOURS[:-1]) + \
        f"{'SLVT target':>14}"
    lines = ["", f"Threshold flavours of all standard cells, taps, fillers, decaps and macros left out, "
             f"against the target of SLVT on at most {SLVT_TARGET:g}% of the cells", header, "-" * len(header)]
    for name in names:
        counts = table[(name, nominal, "fixed")]["cells"]
        total = sum(counts.values())
        if total == 0:
            raise CheckError(f"{name}: no standard cell counted")
        slvt = 100 * counts["SLVT"] / total
        lines.append(f"{name:16}{total:9d}" +
                     "".join(f"{counts[flavour]:9d} {100 * counts[flavour] / total:5.1f}%" for flavour in FLAVOURS[:-1]) +
                     f"{'met' if slvt <= SLVT_TARGET else 'missed':>14}")
    return lines


# Hold the flat count to the sum of the levels' counts, copy by copy,
# where the same run counted the levels
def check_flat_cells(table, names, nominal, copies, required=False):
    for name in names:
        if DESIGNS[name][0] != "flat":
            continue
        ring = DESIGNS[name][2]
        level_names = {"mac_slice": "mac_slice", "gemv_tile": "gemv_tile"}
        level_names["ring_engine"] = next(other for other, design in DESIGNS.items()
                                          if design[0] == "partition" and design[2] == ring)
        if not set(level_names.values()) <= set(names):
            if required:
                raise CheckError(f"{name}: its levels were not timed in this run")
            continue
        modules = list(copies[name].values()) + ["gemv_tile"]
        flat = table[(name, nominal, "fixed")]["cells"]
        for flavour in FLAVOURS[:-1]:
            expected = sum(table[(level_names[module], nominal, "fixed")]["cells"][flavour] for module in modules)
            if flat[flavour] != expected:
                raise CheckError(f"{name} counts {flat[flavour]} {flavour} cells, its levels {expected}")
        say(f"{name}: cells by flavour equal the sum of its levels' counts, "
            + ", ".join(f"{modules.count(module)} x {module}" for module in dict.fromkeys(modules)))


# Folders that a design reads
def design_folders(name):
    kind, _, folder, _ = DESIGNS[name]
    if kind == "flat":
        return [ROOT / "build/mac_slice", ROOT / folder, ROOT / "build/gemv_tile"]
    return [ROOT / folder]


# Take the designs asked for, or else every design whose folders exist
def select_designs(asked):
    if asked:
        return list(dict.fromkeys(asked)), []
    chosen = [name for name in DESIGNS if all(folder.is_dir() for folder in design_folders(name))]
    skipped = [name for name in DESIGNS if name not in chosen]
    if not chosen:
        raise CheckError("no design has its folders")
    return chosen, skipped


# Check a level's database and parasitics, or gather the flat inputs
def prepare(name, out_dir):
    kind, _, folder, _ = DESIGNS[name]
    if kind == "flat":
        return flat_env(name, out_dir / name)
    for path in (ROOT / folder / "8_final.odb", ROOT / folder / "8_final.spef"):
        if not path.is_file():
            raise CheckError(f"{path} not found")
    return {}, None


def self_test(out_dir, good_results, name, nominal, table, names, copies):
    say("self-test: a results file with an unknown line, constraints without the nominal clock, "
        "a missing database, a flat count off by one cell")
    passed = True
    test_dir = out_dir / "self_test"
    test_dir.mkdir(parents=True, exist_ok=True)

    def expect_failure(label, action):
        nonlocal passed
        try:
            action()
            say(f"self-test: {label}: NOT SEEN")
            passed = False
        except CheckError as error:
            say(f"self-test: {label} fails as it must ({error})")

    # Add a line of no known form
    bad = test_dir / "results.txt"
    lines = good_results.read_text().splitlines()
    bad.write_text("\n".join(lines[:3] + ["class register -12.0 a b"] + lines[3:]) + "\n")
    expect_failure("a results file with an unknown line", lambda: read_results(bad))

    # Take the clock out of the constraints, then give it another period
    text = (ROOT / DESIGNS[name][3]).read_text()
    clock = re.compile(r"^\s*create_clock -name clk -period .*$", re.M)
    no_clock = test_dir / "no_clock.sdc"
    no_clock.write_text(clock.sub("", text))
    expect_failure("a constraints file without clk",
                   lambda: variant_sdc(no_clock, nominal, nominal, "fixed", test_dir / "variant.sdc"))
    other_clock = test_dir / "other_clock.sdc"
    other_clock.write_text(clock.sub(f"create_clock -name clk -period {nominal + 100:g} [get_ports clk]", text))
    expect_failure(f"a constraints file without the {nominal:g} ps clock",
                   lambda: variant_sdc(other_clock, nominal, nominal, "scaled", test_dir / "variant.sdc"))

    # Ask for a design whose folder has no database, then time it regardless
    DESIGNS["missing"] = ("partition", "ring_engine", str(test_dir / "no_database"), DESIGNS[name][3])
    (test_dir / "no_database").mkdir(exist_ok=True)
    expect_failure("a missing database asked for", lambda: [prepare(design, test_dir)
                                                           for design in select_designs(["missing"])[0]])
    expect_failure("a session on a missing database",
                   lambda: run_session("missing", nominal, nominal, "fixed", test_dir, {}))

    # Add one SLVT cell to the flat count
    for flat in (design for design in names if DESIGNS[design][0] == "flat"):
        planted = dict(table)
        results = dict(planted[(flat, nominal, "fixed")])
        results["cells"] = dict(results["cells"], SLVT=results["cells"]["SLVT"] + 1)
        planted[(flat, nominal, "fixed")] = results
        expect_failure(f"{flat} counted one SLVT cell over its levels",
                       lambda: check_flat_cells(planted, [flat] + [design for design in names
                                                                   if DESIGNS[design][0] != "flat"],
                                                nominal, copies, required=True))
    return passed


def main():
    parser = argparse.ArgumentParser(description="Times each level and the flat tile at shorter clock periods.")
    parser.add_argument("--designs", nargs="+", choices=list(DESIGNS),
                        help="designs to time (default: every design whose folders exist)")
    parser.add_argument("--periods", nargs="+", type=float, default=PERIODS,
                        help="clk periods in ps; the constraints' own period is always timed")
    parser.add_argument("--out", default=str(ROOT / "build" / "analysis" / "headroom"))
    parser.add_argument("--self-test", action="store_true", help="also fail on planted bad inputs")
    args = parser.parse_args()
    out_dir = Path(args.out)
    if out_dir.exists():
        shutil.rmtree(out_dir)
    out_dir.mkdir(parents=True)

    commit = subprocess.run(["git", "describe", "--always", "--dirty"], cwd=ROOT, capture_output=True,
                            text=True).stdout.strip() or "unknown"
    start = time.monotonic()
    try:
        names, skipped = select_designs(args.designs)
        for name in skipped:
            say(f"{name} left out: " + ", ".join(str(folder) for folder in design_folders(name)
                                                 if not folder.is_dir()) + " not found")
        nominal = nominal_period(names)
        if min(args.periods) <= 0:
            raise CheckError("a period must be positive")
        periods = sorted(set(args.periods) | {nominal}, reverse=True)
        say(f"clk of {nominal:g} ps in the constraints; periods {' '.join(f'{period:g}' for period in periods)}")

        envs = {}
        copies = {}
        for name in names:
            envs[name], copies[name] = prepare(name, out_dir)
        runs = [(name, period, ports) for name in names for period in periods for ports in PORT_MODES
                if period != nominal or ports == "fixed"]
        say(f"{len(runs)} sessions, {JOBS} at a time")
        with ThreadPoolExecutor(max_workers=JOBS) as pool:
            found = pool.map(lambda run: run_session(run[0], nominal, *run[1:], out_dir, envs[run[0]]), runs)
            table = dict(zip(runs, found))
        for name in names:
            table[(name, nominal, "scaled")] = table[(name, nominal, "fixed")]
        check_flat_cells(table, names, nominal, copies)

        lines = [f"Setup headroom at SS, functional mode, at commit {commit}",
                 "Slacks in ps. Port delays fixed keeps each -max budget in ps; scaled stretches those on clk "
                 "with the period. Classes overlap: the ring loop's paths are also register to register.", ""]
        lines += report(table, names, nominal, periods)
        lines += share_report(table, names, nominal)
        if skipped:
            lines += ["", f"Left out, their folders missing: {', '.join(skipped)}"]

        passed = True
        if args.self_test:
            passed = self_test(out_dir, out_dir / names[0] / f"{nominal:g}_fixed" / "results.txt", names[0], nominal,
                               table, names, copies)
    except CheckError as error:
        say(f"FAIL: {error}")
        print("HEADROOM FAILED: the timing could not run", flush=True)
        return 1

    session_time = sum(table[run]["seconds"] for run in runs)
    lines += ["", f"{len(runs)} sessions in {time.monotonic() - start:.0f} s, {session_time:.0f} s of session time"]
    (out_dir / "summary.txt").write_text("\n".join(lines) + "\n")
    for line in lines:
        print(line, flush=True)
    if not passed:
        print("HEADROOM FAILED: the self-test did not see a planted fault", flush=True)
        return 1
    print(f"HEADROOM DONE: {', '.join(names)} in {out_dir}", flush=True)
    return 0


if __name__ == "__main__":
    sys.exit(main())
