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
NOMINAL_PS = 888.9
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

# Port delays on clk (its $core or $outside reference) that a scaled run stretches
PORT_DELAY = re.compile(r"^(set_(?:input|output)_delay \{\*\}\$(?:core|outside) -max )([0-9.]+)(.*)$", re.M)


class CheckError(Exception):
    pass


def say(text):
    print(f"headroom: {text}", flush=True)


# Write the constraints of one period. Every 888.9 is one clk period (the
# clock and the bounds of the resets and crossings) and takes the new value.
def variant_sdc(source, period, ports, target):
    text = source.read_text()
    if len(re.findall(r"create_clock -name clk -period 888\.9 ", text)) != 1:
        raise CheckError(f"{source} does not create clk with a period of 888.9 ps")
    text, periods = re.subn(r"(?<![\d.])888\.9(?![\d.])", f"{period:g}", text)
    delays = 0
    if ports == "scaled":
        text, delays = PORT_DELAY.subn(
            lambda match: f"{match.group(1)}{float(match.group(2)) * period / NOMINAL_PS:.1f}{match.group(3)}", text)
        if delays == 0:
            raise CheckError(f"{source} has no port delay on clk to scale")
    target.write_text(text)
    return periods, delays


def flat_env(name, out_dir):
    ring = DESIGNS[name][2]
    args = Namespace(dev=False, dev_db=None, top_netlist=str(ROOT / "build/gemv_tile/8_final.v"),
                     top_spef=str(ROOT / "build/gemv_tile/8_final.spef"), ring=ring, ring_views=RING_VIEWS[ring])
    try:
        inputs = flat_timing.gather_inputs(args, out_dir)
    except flat_timing.CheckError as error:
        raise CheckError(f"{name}: {error}")
    return flat_timing.session_env(inputs, "func", "slow", out_dir)


def run_session(name, period, ports, out_dir, extra_env):
    kind, level, folder, sdc = DESIGNS[name]
    command = os.environ.get("LAYOUT")
    if not command:
        raise CheckError("LAYOUT names no layout command; run this through make")
    run_dir = out_dir / name / f"{period:g}_{ports}"
    run_dir.mkdir(parents=True, exist_ok=True)
    periods, delays = variant_sdc(ROOT / sdc, period, ports, run_dir / "variant.sdc")
    env = dict(os.environ, **extra_env, HEADROOM_KIND=kind, HEADROOM_LEVEL=level, HEADROOM_NAME=name,
               HEADROOM_DIR=str(ROOT / folder), HEADROOM_SDC=str(run_dir / "variant.sdc"), HEADROOM_OUT=str(run_dir),
               HEADROOM_FLAVOURS=str(FLAVOUR_PATHS if period == NOMINAL_PS else 0))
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
    results = {"classes": {}, "flavours": {}}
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


def report(table, names):
    lines = []
    for name in names:
        nominal = table[(name, NOMINAL_PS, "fixed")]
        lines += [f"{name}: setup WNS {nominal['wns']:+.1f} ps at SS at {NOMINAL_PS} ps", ""]
        for ports in PORT_MODES:
            header = f"  {'class (port delays ' + ports + ')':44}" + "".join(f"{period:>9g}" for period in PERIODS) + \
                     f"{'zero at':>9}"
            lines += [header, "  " + "-" * (len(header) - 2)]
            for klass, label in CLASSES.items():
                if klass not in nominal["classes"]:
                    continue
                points = [(period, table[(name, period, "fixed" if period == NOMINAL_PS else ports)]
                           ["classes"][klass][0]) for period in PERIODS]
                zero = zero_period(points)
                lines.append(f"  {label:44}" + "".join(f"{fmt(slack):>9}" for _, slack in points) +
                             f"{'-' if zero is None else f'{zero:.0f}':>9}")
            first = {}
            for period in PERIODS[1:]:
                classes = table[(name, period, ports)]["classes"]
                worst = min((values[0], klass) for klass, values in classes.items() if values[0] is not None)
                first[period] = worst
            lines.append("  worst class: " + ", ".join(f"{period:g} ps {CLASSES[klass]} {slack:+.1f}"
                                                       for period, (slack, klass) in first.items()))
            lines.append("")
        lines.append("  worst path of each class at 888.9 ps:")
        for klass, (slack, start, end, holds) in nominal["classes"].items():
            if slack is not None:
                lines.append(f"    {CLASSES[klass]}: {fmt(slack)} ps, {start} -> {end}, {holds} hold buffers")
        lines.append("")
    header = f"{'design':16}{'paths':>6}{'slack of last':>14}{'cells':>7}" + \
        "".join(f"{flavour:>13}" for flavour in FLAVOURS[:-1]) + f"{'macros':>8}"
    lines += [f"Threshold flavours of the standard cells on the worst {FLAVOUR_PATHS} setup paths at SS at "
              f"{NOMINAL_PS} ps, one path per endpoint, launching and capturing registers included", header,
              "-" * len(header)]
    for name in names:
        nominal = table[(name, NOMINAL_PS, "fixed")]
        counts = nominal["flavours"]
        total = sum(counts.get(flavour, 0) for flavour in FLAVOURS[:-1])
        paths, last = nominal["flavour_paths"]
        lines.append(f"{name:16}{paths:6d}{last:+14.1f}{total:7d}" +
                     "".join(f"{counts.get(flavour, 0):6d} {100 * counts.get(flavour, 0) / total:5.1f}%"
                             for flavour in FLAVOURS[:-1]) + f"{counts.get('macro', 0):8d}")
    return lines


def self_test(out_dir, good_results):
    say("self-test: a results file with an unknown line, constraints without the clock, a missing database")
    passed = True

    # Add a line of no known form
    bad = out_dir / "self_test" / "results.txt"
    bad.parent.mkdir(parents=True, exist_ok=True)
    lines = good_results.read_text().splitlines()
    bad.write_text("\n".join(lines[:3] + ["class register -12.0 a b"] + lines[3:]) + "\n")
    try:
        read_results(bad)
        say("self-test: a results file with an unknown line: NOT SEEN")
        passed = False
    except CheckError as error:
        say(f"self-test: a results file with an unknown line fails as it must ({error})")

    # Give constraints whose clock has another period
    source = out_dir / "self_test" / "other_clock.sdc"
    source.write_text((ROOT / DESIGNS["ring_engine"][3]).read_text().replace("-period 888.9", "-period 1000"))
    try:
        variant_sdc(source, 800.0, "scaled", out_dir / "self_test" / "variant.sdc")
        say("self-test: constraints without the 888.9 ps clock: NOT SEEN")
        passed = False
    except CheckError as error:
        say(f"self-test: constraints without the 888.9 ps clock fail as they must ({error})")

    # Point a session at a folder without a database
    DESIGNS["missing"] = ("partition", "ring_engine", str(out_dir / "self_test" / "no_database"),
                          DESIGNS["ring_engine"][3])
    try:
        run_session("missing", NOMINAL_PS, "fixed", out_dir / "self_test", {})
        say("self-test: a missing database: NOT SEEN")
        passed = False
    except CheckError as error:
        say(f"self-test: a missing database fails as it must ({error})")
    return passed


def main():
    parser = argparse.ArgumentParser(description="Times each level and the flat tile at shorter clock periods.")
    parser.add_argument("--designs", nargs="+", default=list(DESIGNS), choices=list(DESIGNS))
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
        envs = {}
        for name in args.designs:
            kind, _, folder, _ = DESIGNS[name]
            if kind == "flat":
                envs[name] = flat_env(name, out_dir / name)
            else:
                for path in (ROOT / folder / "8_final.odb", ROOT / folder / "8_final.spef"):
                    if not path.is_file():
                        raise CheckError(f"{path} not found")
                envs[name] = {}
        runs = [(name, period, ports) for name in args.designs for period in PERIODS for ports in PORT_MODES
                if period != NOMINAL_PS or ports == "fixed"]
        say(f"{len(runs)} sessions, {JOBS} at a time")
        with ThreadPoolExecutor(max_workers=JOBS) as pool:
            found = pool.map(lambda run: run_session(*run, out_dir, envs[run[0]]), runs)
            table = dict(zip(runs, found))
        for name in args.designs:
            table[(name, NOMINAL_PS, "scaled")] = table[(name, NOMINAL_PS, "fixed")]
        passed = True
        if args.self_test:
            passed = self_test(out_dir, out_dir / args.designs[0] / f"{NOMINAL_PS:g}_fixed" / "results.txt")
    except CheckError as error:
        say(f"FAIL: {error}")
        print("HEADROOM FAILED: the timing could not run", flush=True)
        return 1

    lines = [f"Setup headroom at SS, functional mode, at commit {commit}",
             "Slacks in ps. Port delays fixed keeps each -max budget in ps; scaled stretches those on clk "
             "with the period. Classes overlap: the ring loop's paths are also register to register.", ""]
    lines += report(table, args.designs)
    session_time = sum(table[run]["seconds"] for run in runs)
    lines += ["", f"{len(runs)} sessions in {time.monotonic() - start:.0f} s, {session_time:.0f} s of session time"]
    (out_dir / "summary.txt").write_text("\n".join(lines) + "\n")
    for line in lines:
        print(line, flush=True)
    if not passed:
        print("HEADROOM FAILED: the self-test did not see a planted fault", flush=True)
        return 1
    print(f"HEADROOM DONE: {', '.join(args.designs)} in {out_dir}", flush=True)
    return 0


if __name__ == "__main__":
    sys.exit(main())
