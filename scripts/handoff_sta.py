#!/usr/bin/env python3
# Hand-off timing against sign-off

import argparse
import concurrent.futures
import hashlib
import json
import os
import re
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
TCL = ROOT / "flow" / "handoff_sta.tcl"
MODES = ["func", "shift"]
CORNERS = ["SS", "FF"]
CONFIGS = [
    ("frozen", "mac_slice", "mac_slice"),
    ("frozen", "ring_engine", "ring_engine"),
    ("frozen", "gemv_tile", "gemv_tile"),
    ("eco", "mac_slice", "mac_slice"),
    ("eco", "ring_engine", "ring_engine_eco"),
    ("eco", "gemv_tile", "gemv_tile_eco"),
    ("grade_1250", "mac_slice", "mac_slice_1250"),
    ("grade_1250", "ring_engine", "ring_engine_1250"),
    ("grade_1250", "gemv_tile", "gemv_tile_1250"),
    ("compact", "mac_slice", "mac_slice_compact"),
    ("compact", "ring_engine", "ring_engine_compact"),
    ("compact", "gemv_tile", "gemv_tile_compact"),
]
LIMIT_PS = 1.0
PIN_GAP_PS = 3.0
TIMEOUT_S = 900
SESSIONS = 3
SELF_TEST_PS = 50.0
REFERENCE = re.compile(r"-clock (\S+) -reference_pin \[get_pins \{([^}]+)\}\]")
SIGNOFF_REFERENCE = re.compile(r"-clock \[get_clocks \{(\S+)\}\][^\[]*-reference_pin \[get_pins \{([^}]+)\}\]")
SLACK = re.compile(r"^worst slack (max|min) (\S+)$", re.M)
ARRIVAL = re.compile(r"^reference (\S+) (\S+) .*\n\((\S+) \^\) r ([-\d.]+):([-\d.]+)", re.M)


class CheckError(Exception):
    pass


def say(text):
    print(f"handoff_sta: {text}", flush=True)


def sha256(path):
    return hashlib.sha256(path.read_bytes()).hexdigest()


def references(sdc):
    """Return {clock: pin} of the port budgets in a resolved SDC."""
    text = sdc.read_text()
    if "at_mean_arrival" in text or re.search(r"^\s*source\b", text, re.M):
        raise CheckError(f"{sdc} still sources the sign-off helper")
    found = {}
    for clock, pin in REFERENCE.findall(text):
        if found.setdefault(clock, pin) != pin:
            raise CheckError(f"{sdc} gives {clock} two reference pins, {found[clock]} and {pin}")
    if not found:
        raise CheckError(f"{sdc} has no port budget with a reference pin")
    return found


def signoff_references(signoff_dir, config, mode, corner):
    """Return {clock: pin} of the port budgets that sign-off timed at one mode and corner."""
    sdc = signoff_dir / config / "timing" / mode / corner / "effective.sdc"
    if not sdc.is_file():
        raise CheckError(f"{sdc} not found")
    found = {}
    for clock, pin in SIGNOFF_REFERENCE.findall(sdc.read_text()):
        if found.setdefault(clock, pin) != pin:
            raise CheckError(f"{sdc} gives {clock} two reference pins")
    if not found:
        raise CheckError(f"{sdc} has no port budget with a reference pin")
    return found


def signoff_figures(signoff_dir, config):
    """Return the sign-off figures of a configuration, once its layout inputs are checked to be current."""
    report = signoff_dir / config / "report.json"
    if not report.is_file():
        raise CheckError(f"{report} not found: run the sign-off of {config} first")
    try:
        data = json.loads(report.read_text())
        figures = data["figures"]
        inputs = data["inputs"]
    except (ValueError, KeyError) as error:
        raise CheckError(f"{report} can't be read: {error}")
    for name, digest in inputs.items():
        if not name.endswith((".def", ".lef", ".lib")):
            continue
        path = ROOT / name
        if not path.is_file() or sha256(path) != digest:
            raise CheckError(f"{report} is older than the layout: {name} has changed since")
    return figures


def kit_liberty(work_dir):
    """Return a folder of the kit's Liberty files in which the clock gates' output arcs have no condition.

    The kit gives the CLK to GCLK arcs of its clock gates the condition that
    ENA or SE is high. Where case analysis holds SE, as in shift mode, the
    timer then loses the rising clock behind every gate, so the check reads
    copies without that condition, as sign-off does.
    """
    source = Path(os.environ.get("PLATFORM_DIR", "")) / "lib" / "NLDM"
    if not source.is_dir():
        raise CheckError(f"PLATFORM_DIR gives no Liberty folder {source}")
    target = work_dir / "liberty"
    target.mkdir(parents=True)
    for path in sorted(source.iterdir()):
        if not re.fullmatch(r"asap7sc7p5t_SEQ_\w+\.lib", path.name):
            (target / path.name).symlink_to(path)
            continue
        kept = []
        pin = None
        dropped = 0
        for line in path.read_text().splitlines(keepends=True):
            match = re.match(r"\s*pin\s*\(\s*\"?(\w+)\"?\s*\)", line)
            if match:
                pin = match.group(1)
            if pin == "GCLK" and re.match(r"\s*when\s*:", line):
                dropped += 1
                continue
            kept.append(line)
        if dropped == 0:
            raise CheckError(f"{path} has no clock gate with a condition on its GCLK arcs")
        (target / path.name).write_text("".join(kept))
    say(f"{target}: the kit's Liberty, the clock gates' GCLK arcs without their condition")
    return target


def run_session(liberty, handoff, level, corner, sdc, pins, log):
    command = os.environ.get("HANDOFF_STA")
    if not command:
        raise CheckError("HANDOFF_STA names no timer; run the check through make")
    env = dict(os.environ, HANDOFF_LIBERTY=str(liberty), HANDOFF_DIR=str(handoff), HANDOFF_LEVEL=level,
               HANDOFF_CORNER=corner, HANDOFF_SDC=str(sdc),
               HANDOFF_PINS=" ".join(f"{role} {clock} {{{pin}}}" for (role, clock), pin in pins.items()))
    with open(log, "w") as handle:
        try:
            result = subprocess.run(f"{command} {TCL}", shell=True, cwd=ROOT, env=env, stdout=handle,
                                    stderr=subprocess.STDOUT, timeout=TIMEOUT_S)
        except subprocess.TimeoutExpired:
            raise CheckError(f"no end after {TIMEOUT_S} s, see {log}")
    text = log.read_text()
    if result.returncode != 0 or re.search(r"^Error", text, re.M):
        raise CheckError(f"the timer stopped with code {result.returncode}, see {log}")
    if not re.search(r"^\s*time 1ps$", text, re.M):
        raise CheckError(f"{log} does not give the time unit as 1ps")
    slacks = dict(SLACK.findall(text))
    if set(slacks) != {"max", "min"}:
        raise CheckError(f"{log} lacks a worst slack line")
    arrivals = {}
    for role, clock, edge_clock, early, late in ARRIVAL.findall(text):
        if edge_clock != clock:
            raise CheckError(f"{log}: the reference pin of {clock} is clocked by {edge_clock}")
        arrivals[role, clock] = (float(early), float(late))
    if set(arrivals) != set(pins):
        raise CheckError(f"{log} lacks the arrival at a reference pin")
    try:
        return float(slacks["max"]), float(slacks["min"]), arrivals
    except ValueError:
        raise CheckError(f"{log} has a worst slack that is not a number")


def figure(figures, name):
    if name not in figures or not isinstance(figures[name], (int, float)):
        raise CheckError(f"the sign-off report has no figure {name}")
    return figures[name] * 1000


def compare(liberty, handoff_dir, signoff_dir, work_dir, variant, level, config, mode, corner, sdc=None):
    """Time one level, mode and corner, and return the table rows and the number of faults."""
    folder = handoff_dir / variant
    sdc = sdc or folder / f"{level}.{mode}.sdc"
    if not sdc.is_file():
        raise CheckError(f"{sdc} not found")
    pins = {("handoff", clock): pin for clock, pin in references(sdc).items()}
    signoff_pins = signoff_references(signoff_dir, config, mode, corner)
    if set(signoff_pins) != {clock for role, clock in pins}:
        raise CheckError(f"sign-off's {config} {mode} {corner} budgets count from other clocks than {sdc}")
    pins.update({("signoff", clock): pin for clock, pin in signoff_pins.items()})
    figures = signoff_figures(signoff_dir, config)
    log = work_dir / f"{variant}.{level}.{mode}.{corner}.log"
    setup, hold, arrivals = run_session(liberty, folder, level, corner, sdc, pins, log)

    # Allow for sign-off's reference pin of this corner, whose early or late
    # clock arrival moves every port budget by as much as it differs from
    # the hand-off pin's
    shift = max(abs(arrivals["handoff", clock][side] - arrivals["signoff", clock][side])
                for clock in signoff_pins for side in (0, 1))
    allowed = LIMIT_PS + shift
    rows = []
    faults = 0
    if shift > PIN_GAP_PS:
        say(f"{variant} {level} {mode} {corner}: the reference pins differ by {shift:.2f} ps, more than {PIN_GAP_PS:g} ps")
        faults += 1
    for check, value in (("setup", setup), ("hold", hold)):
        signoff = figure(figures, f"{check}_slack_{mode}_{corner}_ns")
        difference = value - signoff
        verdict = "ok" if abs(difference) <= allowed else "FAIL"
        faults += verdict != "ok"
        rows.append(f"{variant:6} {level:11} {config:15} {mode:5} {corner:6} {check:5} {value:10.3f} "
                    f"{signoff:10.3f} {difference:+7.3f} {shift:5.2f}  {verdict}")
    return rows, faults


def self_test(liberty, handoff_dir, signoff_dir, work_dir):
    """Time a copy of the frozen slice's functional constraints with one input budget raised, which must fail."""
    source = handoff_dir / "frozen" / "mac_slice.func.sdc"
    lines = source.read_text().splitlines(keepends=True)
    for index, line in enumerate(lines):
        match = re.match(r"(set_input_delay .*-max )([\d.]+)( .*)", line)
        if match:
            lines[index] = f"{match.group(1)}{float(match.group(2)) + SELF_TEST_PS:g}{match.group(3)}\n"
            changed = lines[index].strip()
            break
    else:
        raise CheckError(f"{source} has no input budget to change")
    copy = work_dir / "self_test" / "mac_slice.func.sdc"
    copy.parent.mkdir(parents=True, exist_ok=True)
    copy.write_text("".join(lines))
    say(f"self-test: {copy} with {changed}")
    rows, faults = compare(liberty, handoff_dir, signoff_dir, copy.parent, "frozen", "mac_slice", "mac_slice", "func", "SS",
                           sdc=copy)
    for row in rows:
        say(f"self-test: {row}")
    if faults:
        say(f"self-test caught: {faults} of 2 figures beyond the limit with one input budget "
            f"{SELF_TEST_PS:g} ps higher")
        return True
    say("self-test MISSED: the changed budget passed")
    return False


def main():
    parser = argparse.ArgumentParser(description="Times the hand-off's resolved constraints with its own netlists, "
                                                 "parasitics and models, and compares with the sign-off figures.")
    parser.add_argument("--handoff", default="build/handoff")
    parser.add_argument("--signoff", default="build/signoff")
    parser.add_argument("--self-test", action="store_true", help="also check that a changed port budget fails")
    args = parser.parse_args()
    handoff_dir = ROOT / args.handoff
    signoff_dir = ROOT / args.signoff
    work_dir = handoff_dir / "work" / "sta"
    shutil.rmtree(work_dir, ignore_errors=True)
    work_dir.mkdir(parents=True)

    header = (f"{'design':6} {'level':11} {'config':15} {'mode':5} {'corner':6} {'check':5} {'hand-off':>10} "
              f"{'sign-off':>10} {'diff':>7} {'pin':>5}  verdict")
    table = [header]
    faults = 0
    cases = [(variant, level, config, mode, corner) for variant, level, config in CONFIGS
             for mode in MODES for corner in CORNERS]
    try:
        liberty = kit_liberty(work_dir)

        # Time a few sessions side by side, each on the timer's own threads
        def run(case):
            say("timing {} {} {} at {}".format(*case[:2], *case[3:]))
            return compare(liberty, handoff_dir, signoff_dir, work_dir, *case)

        with concurrent.futures.ThreadPoolExecutor(SESSIONS) as pool:
            try:
                for rows, count in pool.map(run, cases):
                    table += rows
                    faults += count
            except (CheckError, OSError):
                pool.shutdown(cancel_futures=True)
                raise
        caught = self_test(liberty, handoff_dir, signoff_dir, work_dir) if args.self_test else True
    except (CheckError, OSError) as error:
        say(f"FAIL: {error}")
        print("HANDOFF STA FAILED")
        return 2

    # Slacks in ps, each allowed to differ by 1 ps and the pin column, the
    # reference pins' difference in clock arrival
    (work_dir / "table.txt").write_text("\n".join(table) + "\n")
    print("\n".join(table))
    say(f"wrote {work_dir / 'table.txt'}")
    if faults or not caught:
        print(f"HANDOFF STA FAILED: {faults} figures beyond the limit" + ("" if caught else ", self-test missed"))
        return 1
    print(f"HANDOFF STA PASSED: {len(table) - 1} figures within the limit")
    return 0


if __name__ == "__main__":
    sys.exit(main())
