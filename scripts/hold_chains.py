#!/usr/bin/env python3
# Hold buffer chains

import argparse
import os
import re
import shutil
import statistics
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
TCL = ROOT / "scripts" / "hold_chains.tcl"
LEVELS = ["mac_slice", "ring_engine", "gemv_tile"]
TIMEOUT_S = 1200
JOBS = 2
CHAIN_COUNT = 50
SHARED_PS = 5.0

CLASSES = {
    "input_port": "input port",
    "output_port": "output port",
    "scan_hop": "scan hop",
    "scan_enable": "scan enable",
    "register": "register",
    "macro_pin": "macro pin",
    "other": "other",
}


class CheckError(Exception):
    pass


def say(text):
    print(f"hold_chains: {text}", flush=True)


def run_session(level, stage, level_dir, out_dir, ends=None):
    command = os.environ.get("LAYOUT")
    if not command:
        raise CheckError("LAYOUT names no layout command; run this through make")
    out_dir.mkdir(parents=True, exist_ok=True)
    env = dict(os.environ, CHAIN_LEVEL=level, CHAIN_DIR=str(level_dir), CHAIN_OUT=str(out_dir),
               CHAIN_STAGE=stage, CHAIN_COUNT=str(CHAIN_COUNT), CHAIN_ENDS=str(ends or ""))
    log_path = out_dir / "session.log"
    start = time.monotonic()
    say(f"{level} {stage}: session started on {level_dir}")
    with open(log_path, "w") as log:
        process = subprocess.Popen(f"{command} {TCL}", shell=True, cwd=ROOT, env=env, stdout=subprocess.PIPE,
                                   stderr=subprocess.STDOUT, text=True)
        try:
            for line in process.stdout:
                log.write(line)
                if line.startswith("hold chains:") or line.startswith("Error"):
                    print(f"  {level} {stage}: {line.rstrip()}", flush=True)
            code = process.wait(timeout=TIMEOUT_S)
        except subprocess.TimeoutExpired:
            process.kill()
            raise CheckError(f"{level} {stage}: no end after {TIMEOUT_S} s, see {log_path}")
    if code != 0:
        raise CheckError(f"{level} {stage}: session ended with {code}, see {log_path}")
    say(f"{level} {stage}: session done in {time.monotonic() - start:.0f} s")
    return time.monotonic() - start


def number(text):
    return None if text == "none" else float(text)


# Read one session's results; a line of no known form stops the run
def read_results(path):
    if not path.is_file():
        raise CheckError(f"{path} not written")
    lines = path.read_text().splitlines()
    if not lines or lines[-1] != "done":
        raise CheckError(f"{path} ends before its last line")
    results = {"chains": [], "histogram": {}, "present": set(), "repaired": {}, "bare": {}}
    for count, line in enumerate(lines[:-1], 1):
        words = line.split()
        key = words[0] if words else ""
        try:
            if key in ("level", "stage", "database") and len(words) == 2:
                results[key] = words[1]
            elif key in ("worst", "bare_worst") and len(words) == 3:
                results[key] = (float(words[1]), float(words[2]))
            elif key == "histogram" and len(words) == 3:
                results["histogram"][int(words[1])] = int(words[2])
            elif key == "present" and len(words) == 2:
                results["present"].add(words[1])
            elif key == "repaired" and len(words) == 5:
                results["repaired"][words[1]] = (int(words[2]), float(words[3]), float(words[4]))
            elif key == "bare" and len(words) == 4:
                results["bare"][words[1]] = (float(words[2]), float(words[3]))
            elif key == "chain" and len(words) == 10 and words[2] in CLASSES:
                end, klass, start, length, hold_slow, hold_fast, setup, shared, cells = words[1:]
                buffers = []
                if cells != "none":
                    for cell in cells.split(","):
                        name, master, slow, fast = cell.split(":")
                        buffers.append({"name": name, "master": master.split("_ASAP7")[0],
                                        "slow": number(slow), "fast": float(fast)})
                if len(buffers) != int(length):
                    raise ValueError("chain length")
                through = (None, None) if shared == "none" else tuple(float(value) for value in shared.split(":"))
                results["chains"].append({
                    "end": end, "class": klass, "start": start, "buffers": buffers,
                    "hold_slow": float(hold_slow), "hold_fast": float(hold_fast), "setup_slow": number(setup),
                    "through": through})
            else:
                raise ValueError("form")
        except ValueError:
            raise CheckError(f"cannot read line {count} of {path}: '{line}'")
    for key in ("level", "stage", "database", "worst"):
        if key not in results:
            raise CheckError(f"{path} has no {key} line")
    return results


# Read the repair's margins from the level's settings
def margins(level):
    if level == "gemv_tile":
        text = (ROOT / "flow" / "gemv_tile_settings.tcl").read_text()
        found = {"cts": r"set hold_margin (\S+)", "route": r"set eco_hold_margin (\S+)"}
    else:
        text = (ROOT / "flow" / f"{level}.tcl").read_text()
        found = {"cts": r"set hold_margin (\S+)", "route": r"set hold_margin (\S+)"}
    values = {}
    for stage, pattern in found.items():
        match = re.search(pattern, text)
        if not match:
            raise CheckError(f"no hold margin for {level} at {stage} in its settings")
        values[stage] = float(match.group(1))

    # A partition may give its routed repair a margin of its own
    routed = re.search(r"set routed_hold_margin (\S+)", text)
    if routed and level != "gemv_tile":
        values["route"] = float(routed.group(1))
    return values


def short(name, width=44):
    name = name.replace("$_DFF_P_", "").replace("$_SDFF_PN0_", "")
    return name if len(name) <= width else "..." + name[-(width - 3):]


def median(values):
    return statistics.median(values) if values else float("nan")


def summarize(level, final, cts, groute, margin):
    chains = final["chains"]
    lines = [f"{level}: repair margin {margin['cts']:.0f} ps at the clock tree and global route, "
             f"{margin['route']:.0f} ps on the routed layout",
             f"  hold WNS with the final parasitics: {final['worst'][0]:.1f} ps at SS, {final['worst'][1]:.1f} ps at FF; "
             f"before any repair (clock-tree stage, estimated wires): {cts['bare_worst'][0]:.1f} ps at SS, "
             f"{cts['bare_worst'][1]:.1f} ps at FF",
             "  endpoints by hold buffers in front: " + ", ".join(
                 f"{length}: {count}" for length, count in sorted(final["histogram"].items())),
             ""]

    header = (f"  {'endpoint':44} {'class':11} {'bufs':>4} {'c/g/r':>6} {'SS':>6} {'FF':>6} {'setup':>6} "
              f"{'bareSS':>6} {'bareFF':>6} {'ctsFF':>6} {'bind':>4} {'1stFF':>6}  buffer delays SS/FF ps")
    lines += [header, "  " + "-" * (len(header) - 2)]
    rows = []
    for chain in chains:
        end = chain["end"]
        stages = [0, 0, 0]
        for buffer in chain["buffers"]:
            index = 0 if buffer["name"] in cts["present"] else 1 if buffer["name"] in groute["present"] else 2
            stages[index] += 1
        bare_slow, bare_fast = cts["bare"].get(end, (None, None))
        repaired = cts["repaired"].get(end)
        binding = "SS" if chain["hold_slow"] < chain["hold_fast"] else "FF"
        delays = " ".join(f"{buffer['master']} {buffer['slow'] if buffer['slow'] is not None else float('nan'):.1f}/"
                          f"{buffer['fast']:.1f}" for buffer in chain["buffers"])
        through_fast = chain["through"][1]
        lines.append(
            f"  {short(end):44} {CLASSES[chain['class']]:11} {len(chain['buffers']):4d} {'/'.join(map(str, stages)):>6} "
            f"{chain['hold_slow']:6.1f} {chain['hold_fast']:6.1f} "
            f"{chain['setup_slow'] if chain['setup_slow'] is not None else float('nan'):6.1f} "
            f"{bare_slow if bare_slow is not None else float('nan'):6.1f} "
            f"{bare_fast if bare_fast is not None else float('nan'):6.1f} "
            f"{repaired[2] if repaired else float('nan'):6.1f} {binding:>4} "
            f"{through_fast if through_fast is not None else float('nan'):6.1f}  {delays}")
        rows.append({"chain": chain, "stages": stages, "bare": (bare_slow, bare_fast), "repaired": repaired,
                     "binding": binding})

    # Medians by class
    lines += ["", f"  {'class':11} {'ends':>4} {'bufs':>4} {'bareSS':>6} {'bareFF':>6} {'ctsFF':>6} {'SS':>6} {'FF':>6} "
                  f"{'setup':>6}   (medians, ps)"]
    for klass, label in CLASSES.items():
        group = [row for row in rows if row["chain"]["class"] == klass]
        if not group:
            continue
        def middle(values):
            values = [value for value in values if value is not None]
            return median(values)
        lines.append(
            f"  {label:11} {len(group):4d} {middle([len(row['chain']['buffers']) for row in group]):4.1f} "
            f"{middle([row['bare'][0] for row in group]):6.1f} {middle([row['bare'][1] for row in group]):6.1f} "
            f"{middle([row['repaired'][2] if row['repaired'] else None for row in group]):6.1f} "
            f"{middle([row['chain']['hold_slow'] for row in group]):6.1f} "
            f"{middle([row['chain']['hold_fast'] for row in group]):6.1f} "
            f"{middle([row['chain']['setup_slow'] for row in group]):6.1f}")

    # Step of the repair at each corner, by cell
    lines += ["", "  Delay that one hold buffer adds on these chains (cell arc, early derate included), ps:"]
    masters = {}
    for chain in chains:
        for buffer in chain["buffers"]:
            masters.setdefault(buffer["master"], []).append(buffer)
    for master, members in sorted(masters.items()):
        slow = [buffer["slow"] for buffer in members if buffer["slow"] is not None]
        fast = [buffer["fast"] for buffer in members]
        lines.append(f"    {master:12} {len(members):4d} buffers: SS min {min(slow):.1f} median {median(slow):.1f}, "
                     f"FF min {min(fast):.1f} median {median(fast):.1f}, SS/FF {median(slow) / median(fast):.2f}")

    # Where the slack above the margin comes from
    buffered = [row for row in rows if row["chain"]["buffers"]]
    high = [row for row in buffered if row["chain"]["hold_fast"] > margin["route"] + 20]
    shared = [row for row in buffered if row["chain"]["through"][1] is not None
              and row["chain"]["hold_fast"] - row["chain"]["through"][1] > SHARED_PS]
    late = [row for row in buffered if row["stages"][1] + row["stages"][2] > 0]
    ss_binding = [row for row in buffered if row["binding"] == "SS"]
    ctsonly = [row for row in buffered if row["stages"][1] + row["stages"][2] == 0 and row["repaired"]]
    drift = [row["chain"]["hold_fast"] - row["repaired"][2] for row in ctsonly]
    excess = [row["chain"]["hold_fast"] - margin["route"] for row in buffered]
    need = []
    undelayed = 0
    for row in buffered:
        if row["bare"][0] is None:
            continue
        slow_delays = [b["slow"] for b in row["chain"]["buffers"] if b["slow"] is not None]
        fast_delays = [b["fast"] for b in row["chain"]["buffers"] if b["fast"] is not None]
        if not slow_delays or not fast_delays:
            undelayed += 1
            continue
        mean_slow = statistics.mean(slow_delays)
        mean_fast = statistics.mean(fast_delays)
        need.append((max(0.0, (margin["cts"] - row["bare"][0]) / mean_slow),
                     max(0.0, (margin["cts"] - row["bare"][1]) / mean_fast)))
    lines += ["", "  Summary of these endpoints:",
              f"    {len(buffered)} with hold buffers; FF slack above the final margin: median {median(excess):.1f} ps, "
              f"most {max(excess, default=float('nan')):.1f} ps; {len(high)} more than 20 ps above it",
              f"    lower hold slack at SS than at FF on {len(ss_binding)} of {len(buffered)}",
              f"    buffers needed before repair at the clock-tree margin, by corner (median): "
              f"SS {median([n[0] for n in need]):.2f}, FF {median([n[1] for n in need]):.2f}; "
              f"SS needs more on {sum(n[0] > n[1] for n in need)} of {len(need)}"
              f"{f'; {undelayed} left out, with no buffer delay read at a corner' if undelayed else ''}",
              f"    {len(shared)} whose first buffer serves an endpoint over {SHARED_PS:.0f} ps worse at FF",
              f"    {len(late)} with buffers added after the clock tree (global route or routed repair)",
              f"    {len(ctsonly)} with clock-tree buffers only: FF slack final less clock-tree stage, "
              f"median {median(drift):+.1f} ps, range {min(drift, default=float('nan')):+.1f} to "
              f"{max(drift, default=float('nan')):+.1f} ps"]
    return lines


def self_test(out_dir, good_results):
    say("self-test: a results file with an unknown line, and a missing database")
    passed = True

    # Add a line of no known form
    bad = out_dir / "self_test" / "results.txt"
    bad.parent.mkdir(parents=True, exist_ok=True)
    lines = good_results.read_text().splitlines()
    bad.write_text("\n".join(lines[:4] + ["chain hold0 scan_hop 3 12.0"] + lines[4:]) + "\n")
    try:
        read_results(bad)
        say("self-test: a results file with an unknown line: NOT SEEN")
        passed = False
    except CheckError as error:
        say(f"self-test: a results file with an unknown line fails as it must ({error})")

    # Point a session at a folder without a database
    try:
        run_session("mac_slice", "final", out_dir / "self_test" / "no_database", out_dir / "self_test" / "session")
        say("self-test: a missing database: NOT SEEN")
        passed = False
    except CheckError as error:
        say(f"self-test: a missing database fails as it must ({error})")
    return passed


def main():
    parser = argparse.ArgumentParser(description="Times the longest hold-buffer chains of each routed level.")
    parser.add_argument("--levels", nargs="+", default=LEVELS, choices=LEVELS)
    parser.add_argument("--out", default=str(ROOT / "build" / "analysis" / "hold_chains"))
    parser.add_argument("--self-test", action="store_true", help="also fail on a planted bad line and database")
    args = parser.parse_args()
    out_dir = Path(args.out)
    if out_dir.exists():
        shutil.rmtree(out_dir)
    out_dir.mkdir(parents=True)
    started = time.monotonic()

    commit = subprocess.run(["git", "describe", "--always", "--dirty"], cwd=ROOT, capture_output=True,
                            text=True).stdout.strip() or "unknown"
    try:
        level_dirs = {level: ROOT / "build" / level for level in args.levels}
        for level, level_dir in level_dirs.items():
            for name in ("8_final.odb", "8_final.spef", "6_groute.odb", "5_cts.odb"):
                if not (level_dir / name).is_file():
                    raise CheckError(f"{level_dir / name} not found")
        level_margins = {level: margins(level) for level in args.levels}

        # Time the final layouts, then the clock-tree and global-route stages
        with ThreadPoolExecutor(max_workers=JOBS) as pool:
            list(pool.map(lambda level: run_session(level, "final", level_dirs[level], out_dir / level / "final"),
                          args.levels))
        finals = {level: read_results(out_dir / level / "final" / "results.txt") for level in args.levels}
        for level, results in finals.items():
            if not results["chains"]:
                raise CheckError(f"{level}: no chain timed")
            ends = out_dir / level / "ends.txt"
            ends.write_text("".join(chain["end"] + "\n" for chain in results["chains"]))
        jobs = [(level, stage) for level in args.levels for stage in ("cts", "groute")]
        with ThreadPoolExecutor(max_workers=JOBS) as pool:
            list(pool.map(lambda job: run_session(job[0], job[1], level_dirs[job[0]], out_dir / job[0] / job[1],
                                                  out_dir / job[0] / "ends.txt"), jobs))

        lines = [f"Hold buffer chains, at commit {commit}", "",
                 "Columns: buffers on the worst hold path at FF; of them added at the clock tree, global route and",
                 "routed repair (c/g/r); hold slack at SS and FF and setup slack at SS with the final parasitics;",
                 "hold slack with every hold buffer removed at the clock-tree stage (bare) and with that stage's",
                 "buffers (cts), on estimated wires; the lower corner at the end (bind); the worst FF hold slack",
                 "through the chain's first buffer (1st), all in ps.", ""]
        for level in args.levels:
            cts = read_results(out_dir / level / "cts" / "results.txt")
            groute = read_results(out_dir / level / "groute" / "results.txt")
            missing = [chain["end"] for chain in finals[level]["chains"] if chain["end"] not in cts["bare"]]
            if missing or "bare_worst" not in cts:
                raise CheckError(f"{level}: {len(missing)} endpoints not timed bare")
            lines += summarize(level, finals[level], cts, groute, level_margins[level]) + [""]
        passed = True
        if args.self_test:
            passed = self_test(out_dir, out_dir / args.levels[0] / "final" / "results.txt")
    except CheckError as error:
        say(f"FAIL: {error}")
        print("HOLD CHAINS FAILED: the timing could not run", flush=True)
        return 1

    lines.append(f"Run time {time.monotonic() - started:.0f} s")
    (out_dir / "summary.txt").write_text("\n".join(lines) + "\n")
    for line in lines:
        print(line, flush=True)
    if not passed:
        print("HOLD CHAINS FAILED: the self-test did not see a planted fault", flush=True)
        return 1
    print(f"HOLD CHAINS DONE: {', '.join(args.levels)} in {out_dir}", flush=True)
    return 0


if __name__ == "__main__":
    sys.exit(main())
