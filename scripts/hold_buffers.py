#!/usr/bin/env python3
# Hold buffers by path class

import argparse
import os
import re
import shutil
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
TCL = ROOT / "scripts" / "hold_buffers.tcl"
LEVELS = ["ring_engine", "mac_slice", "gemv_tile"]
TIMEOUT_S = 1200
JOBS = 2
SKEW_PS = 5.0

CLASSES = {
    "scan_hop": "scan shift hops",
    "ring_in_port": "ring-in ports",
    "input_port": "other input ports",
    "output_port": "output ports",
    "register_file_in": "register-file inputs",
    "register_file_out": "register-file outputs",
    "sram_in": "SRAM inputs",
    "sram_out": "SRAM outputs",
    "partition_in": "partition inputs",
    "partition_out": "partition outputs",
    "register": "register to register (D)",
    "clock_gate": "clock-gate enables",
    "other": "other",
    "no_path": "no hold path",
}


class CheckError(Exception):
    pass


def say(text):
    print(f"hold_buffers: {text}", flush=True)


def run_level(level, level_dir, out_dir):
    command = os.environ.get("LAYOUT")
    if not command:
        raise CheckError("LAYOUT names no layout command; run this through make")
    out_dir.mkdir(parents=True, exist_ok=True)
    env = dict(os.environ, HOLD_LEVEL=level, HOLD_DIR=str(level_dir), HOLD_OUT=str(out_dir))
    log_path = out_dir / "session.log"
    start = time.monotonic()
    say(f"{level}: session started on {level_dir}")
    with open(log_path, "w") as log:
        process = subprocess.Popen(f"{command} {TCL}", shell=True, cwd=ROOT, env=env, stdout=subprocess.PIPE,
                                   stderr=subprocess.STDOUT, text=True)
        try:
            for line in process.stdout:
                log.write(line)
                if line.startswith("hold buffers:") or line.startswith("Error"):
                    print(f"  {level}: {line.rstrip()}", flush=True)
            code = process.wait(timeout=TIMEOUT_S)
        except subprocess.TimeoutExpired:
            process.kill()
            raise CheckError(f"{level}: no end after {TIMEOUT_S} s, see {log_path}")
    if code != 0:
        raise CheckError(f"{level}: session ended with {code}, see {log_path}")
    say(f"{level}: session done in {time.monotonic() - start:.0f} s")
    return time.monotonic() - start


# Read one level's results; a line of no known form stops the run
def read_results(path):
    if not path.is_file():
        raise CheckError(f"{path} not written")
    lines = path.read_text().splitlines()
    if not lines or lines[-1] != "done":
        raise CheckError(f"{path} ends before its last line")
    results = {"buffers": [], "representatives": {}, "hops": []}
    for number, line in enumerate(lines[:-1], 1):
        words = line.split()
        key = words[0] if words else ""
        if key in ("level", "database") and len(words) == 2:
            results[key] = words[1]
        elif key in ("cells", "macros") and len(words) == 3:
            results[key] = (int(words[1]), float(words[2]))
        elif key == "buffer" and len(words) == 11 and words[4] in CLASSES:
            name, master, area, klass, detail, start, end, slack, chain, skew = words[1:]
            results["buffers"].append({
                "name": name, "master": master, "area": float(area), "class": klass, "detail": detail,
                "start": start, "end": end, "slack": None if slack == "none" else float(slack),
                "chain": int(chain), "skew": None if skew == "none" else float(skew)})
        elif key == "hop" and len(words) == 5 and words[2] in ("0", "1") and words[3] in ("same", "other"):
            results["hops"].append((words[1], words[2] == "1", words[3], float(words[4])))
        elif key == "representative" and len(words) == 4 and words[1] in CLASSES:
            results["representatives"][words[1]] = (words[2], int(words[3]))
        else:
            raise CheckError(f"cannot read line {number} of {path}: '{line}'")
    for key in ("level", "database", "cells", "macros"):
        if key not in results:
            raise CheckError(f"{path} has no {key} line")
    return results


# Count the repair's buffers in the level's netlist, apart from the session
def netlist_count(level_dir):
    netlist = level_dir / "8_final.v"
    if not netlist.is_file():
        raise CheckError(f"{netlist} not found")
    return len(re.findall(r"^\s*\S+\s+hold\d+\s*\(", netlist.read_text(), re.M))


# Name the RTL block of a register from its instance name
def block_of(pin):
    name = pin.rsplit("/", 1)[0]
    if "/" in name:
        name = name.split("/")[-1]
    return re.sub(r"\[\d+\]", "", name.split(".")[0] if "." in name else "(level)")


def summarize(level, results):
    cell_count, cell_area = results["cells"]
    buffers = results["buffers"]
    total_area = sum(buffer["area"] for buffer in buffers)
    lines = [f"{level}: {len(buffers)} hold buffers, {total_area:.1f} um2, "
             f"{100 * total_area / cell_area:.2f}% of {cell_area:.1f} um2 in {cell_count} standard cells "
             f"({len(buffers) * 100 / cell_count:.1f}% of the cells)"]
    header = (f"  {'class':26} {'cells':>6} {'area um2':>9} {'of level':>8} {'endpoints':>9} {'per end':>7} "
              f"{'worst slack':>11}  masters")
    lines += [header, "  " + "-" * (len(header) - 2)]
    rows = []
    for klass, label in CLASSES.items():
        members = [buffer for buffer in buffers if buffer["class"] == klass]
        if not members:
            continue
        area = sum(buffer["area"] for buffer in members)
        ends = {buffer["end"] for buffer in members}
        masters = {}
        for buffer in members:
            short = buffer["master"].split("_ASAP7")[0]
            masters[short] = masters.get(short, 0) + 1
        slacks = [buffer["slack"] for buffer in members if buffer["slack"] is not None]
        worst = f"{min(slacks):.1f}" if slacks else "none"
        mix = " ".join(f"{name} {count}" for name, count in sorted(masters.items(), key=lambda item: -item[1]))
        lines.append(f"  {label:26} {len(members):6d} {area:9.2f} {100 * area / cell_area:7.2f}% {len(ends):9d} "
                     f"{len(members) / len(ends):7.2f} {worst:>11}  {mix}")
        if klass in ("scan_hop", "register"):
            skews = sorted({buffer["end"]: buffer["skew"] for buffer in members
                            if buffer["skew"] is not None}.values())
            crossing = len({buffer["end"] for buffer in members
                            if block_of(buffer["start"]) != block_of(buffer["end"])})
            if skews:
                lines.append(f"      clock skew at FF, capture less launch: median {skews[len(skews) // 2]:.1f} ps, "
                             f"{sum(skew > SKEW_PS for skew in skews)} of {len(skews)} endpoints above "
                             f"{SKEW_PS:.0f} ps, {sum(skew <= 0 for skew in skews)} at or below 0; "
                             f"{crossing} endpoints in another RTL block than their launch")
        groups = {}
        for buffer in members:
            groups[buffer["detail"]] = groups.get(buffer["detail"], 0) + 1
        if klass not in ("scan_hop", "register") and len(groups) > 1:
            lines.append("      by pin: " + ", ".join(f"{detail} {count}" for detail, count in
                                                     sorted(groups.items(), key=lambda item: -item[1])))
        rows.append((klass, len(members), area))
    lines.append(f"  {'all':26} {len(buffers):6d} {total_area:9.2f} {100 * total_area / cell_area:7.2f}%")
    hops = results["hops"]
    for leaf in ("same", "other"):
        group = [hop for hop in hops if hop[2] == leaf]
        buffered = sum(hop[1] for hop in group)
        if group:
            lines.append(f"  scan hops with both registers on {'one clock net' if leaf == 'same' else 'two clock nets'}: "
                         f"{len(group)}, {buffered} of them buffered ({100 * buffered / len(group):.0f}%)")
    lines.append("  Representative paths, the longest chain of each class (worst hold path through the buffer):")
    for klass, (name, length) in results["representatives"].items():
        buffer = next(buffer for buffer in buffers if buffer["name"] == name)
        lines.append(f"    {CLASSES[klass]}: {buffer['start']} -> {buffer['end']}, {length} hold buffers "
                     f"({name} among them), hold slack {buffer['slack']:.1f} ps")
    return lines, rows


def self_test(out_dir, good_results):
    say("self-test: a results file with an unknown line, and a missing database")
    passed = True

    # Add a line of no known form
    bad = out_dir / "self_test" / "results.txt"
    bad.parent.mkdir(parents=True, exist_ok=True)
    lines = good_results.read_text().splitlines()
    bad.write_text("\n".join(lines[:3] + ["buffer hold0 BUFx2_ASAP7_75t_L 0.07 scan_hop"] + lines[3:]) + "\n")
    try:
        read_results(bad)
        say("self-test: a results file with an unknown line: NOT SEEN")
        passed = False
    except CheckError as error:
        say(f"self-test: a results file with an unknown line fails as it must ({error})")

    # Point a session at a folder without a database
    try:
        run_level("ring_engine", out_dir / "self_test" / "no_database", out_dir / "self_test" / "session")
        say("self-test: a missing database: NOT SEEN")
        passed = False
    except CheckError as error:
        say(f"self-test: a missing database fails as it must ({error})")
    return passed


def main():
    parser = argparse.ArgumentParser(description="Counts the hold repair's buffers by the class of path they serve.")
    parser.add_argument("--levels", nargs="+", default=LEVELS, choices=LEVELS)
    parser.add_argument("--out", default=str(ROOT / "build" / "analysis" / "hold_buffers"))
    parser.add_argument("--self-test", action="store_true", help="also fail on a planted bad line and database")
    args = parser.parse_args()
    out_dir = Path(args.out)
    if out_dir.exists():
        shutil.rmtree(out_dir)
    out_dir.mkdir(parents=True)

    commit = subprocess.run(["git", "describe", "--always", "--dirty"], cwd=ROOT, capture_output=True,
                            text=True).stdout.strip() or "unknown"
    try:
        level_dirs = {level: ROOT / "build" / level for level in args.levels}
        for level, level_dir in level_dirs.items():
            if not (level_dir / "8_final.odb").is_file():
                raise CheckError(f"{level_dir / '8_final.odb'} not found")
        with ThreadPoolExecutor(max_workers=JOBS) as pool:
            times = dict(zip(args.levels, pool.map(lambda level: run_level(level, level_dirs[level], out_dir / level),
                                                    args.levels)))
        lines = [f"Hold buffers by path class, at commit {commit}", ""]
        for level in args.levels:
            results = read_results(out_dir / level / "results.txt")
            expected = netlist_count(level_dirs[level])
            if len(results["buffers"]) != expected:
                raise CheckError(f"{level}: {len(results['buffers'])} buffers classified, the netlist holds {expected}")
            level_lines, _ = summarize(level, results)
            lines += level_lines + [f"  session {times[level]:.0f} s, database {results['database']}", ""]
        passed = True
        if args.self_test:
            passed = self_test(out_dir, out_dir / args.levels[0] / "results.txt")
    except CheckError as error:
        say(f"FAIL: {error}")
        print("HOLD BUFFERS FAILED: the count could not run", flush=True)
        return 1

    (out_dir / "summary.txt").write_text("\n".join(lines) + "\n")
    for line in lines:
        print(line, flush=True)
    if not passed:
        print("HOLD BUFFERS FAILED: the self-test did not see a planted fault", flush=True)
        return 1
    print(f"HOLD BUFFERS DONE: {', '.join(args.levels)} in {out_dir}", flush=True)
    return 0


if __name__ == "__main__":
    sys.exit(main())
