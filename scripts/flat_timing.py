#!/usr/bin/env python3
# Flat timing across the tile's levels

import argparse
import hashlib
import os
import re
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
TCL = ROOT / "scripts" / "flat_timing.tcl"
TOP = "gemv_tile"
PARTITIONS = ["mac_slice", "ring_engine"]
MODES = ["func", "shift"]
CORNERS = ["slow", "fast"]
FLAVOURS = {"L": "LVT", "SL": "SLVT", "R": "RVT"}
TIMEOUT_S = 900
NO_PATH_PS = 1e20
SLOWED_CELL = "HB4xp67_ASAP7_75t_{}"
SLOWED_MARGIN_PS = 50.0
KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "assign", "reg", "supply0", "supply1"}

# SPEF messages that the annotation count judges instead
SPEF_NOTES = ("STA-3192", "STA-3366")


class CheckError(Exception):
    pass


def say(text):
    print(f"flat_timing: {text}", flush=True)


def digest(path):
    return hashlib.sha256(path.read_bytes()).hexdigest()[:12]


# Copy a netlist without its physical-only instances, which have no
# connection and no Liberty cell, and list the cells and modules it holds
def prepare_netlist(source, target):
    if not source.is_file():
        raise CheckError(f"{source} not found")
    kept = []
    cells = set()
    modules = set()
    dropped = 0
    for line in source.read_text().splitlines():
        if re.fullmatch(r"\s*\S+\s+\S+\s*\(\);\s*", line):
            dropped += 1
            continue
        match = re.match(r"\s*module\s+(\S+)", line)
        if match:
            modules.add(match.group(1).rstrip("("))
        match = re.match(r"\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$.\[\]]*)\s*\(", line)
        if match and match.group(1) not in KEYWORDS:
            cells.add(match.group(1))
        kept.append(line)
    if not modules:
        raise CheckError(f"{source} defines no module")
    target.write_text("\n".join(kept) + "\n")
    say(f"{source}: module {', '.join(sorted(modules))}, {len(cells)} cell types, {dropped} unconnected instances left out")
    return cells, modules


def partition_copies(netlist):
    copies = {}
    for module, name in re.findall(rf"^\s*({'|'.join(PARTITIONS)})\s+(\S+)\s*\(", netlist.read_text(), re.M):
        copies[name.lstrip("\\")] = module
    if not copies:
        raise CheckError(f"{netlist} instantiates no partition")
    return copies


def run_layout(script, env_extra, log_path):
    command = os.environ.get("LAYOUT")
    if not command:
        raise CheckError("LAYOUT names no layout command; run the check through make")
    env = dict(os.environ, **env_extra)
    with open(log_path, "w") as log:
        try:
            result = subprocess.run(f"{command} {script}", shell=True, cwd=ROOT, env=env, stdout=log,
                                    stderr=subprocess.STDOUT, timeout=TIMEOUT_S)
        except subprocess.TimeoutExpired:
            raise CheckError(f"no end after {TIMEOUT_S} s, see {log_path}")
    return result.returncode


# Write the top's netlist from a database that has no netlist of its own
def write_dev_netlist(database, target, out_dir):
    if not database.is_file():
        raise CheckError(f"{database} not found")
    script = out_dir / "write_netlist.tcl"
    script.write_text(f"read_db {database}\nwrite_verilog {target}\n")
    code = run_layout(script, {}, out_dir / "write_netlist.log")
    if code != 0 or not target.is_file():
        raise CheckError(f"no netlist written from {database}, see {out_dir / 'write_netlist.log'}")


class Inputs:
    pass


# Gather each level's netlist and parasitics into the run folder, so that a
# layout rewritten during the run cannot mix two versions
def gather_inputs(args, out_dir):
    inputs = Inputs()
    input_dir = out_dir / "inputs"
    input_dir.mkdir(parents=True)
    platform = Path(os.environ.get("PLATFORM_DIR", ""))
    lib_dir = platform / "lib" / "NLDM"
    if not lib_dir.is_dir():
        raise CheckError(f"PLATFORM_DIR gives no Liberty folder {lib_dir}")

    sources = {}
    level_dirs = {"mac_slice": ROOT / "build/mac_slice", "ring_engine": ROOT / args.ring}
    view_dirs = {"mac_slice": ROOT / "build/views", "ring_engine": ROOT / args.ring_views}
    handoff = getattr(args, "handoff", None)
    for level in PARTITIONS if not handoff else []:
        netlist = level_dirs[level] / "8_final.v"
        spef = level_dirs[level] / "8_final.spef"
        for flow_file, view in [(netlist, view_dirs[level] / f"{level}.v"),
                                (spef, view_dirs[level] / f"{level}.spef")]:
            if not flow_file.is_file():
                raise CheckError(f"{flow_file} not found")
            if not view.is_file() or digest(view) != digest(flow_file):
                raise CheckError(f"{view} is not a copy of {flow_file}, so the top was built on other views")
        sources[level] = (netlist, spef)

    if handoff:
        # Take every level's netlist and parasitics from a hand-off folder, whose
        # SPEF is extracted as sign-off extracts
        folder = ROOT / handoff
        for level in PARTITIONS + [TOP]:
            sources[level] = (folder / f"{level}.v", folder / f"{level}.spef")
            for path in sources[level]:
                if not path.is_file():
                    raise CheckError(f"{path} not found")
        inputs.named = f"hand-off folder {folder}"
    elif args.dev:
        database = Path(args.dev_db)
        top_source = input_dir / "gemv_tile_dev.v"
        write_dev_netlist(database, top_source, out_dir)
        sources[TOP] = (top_source, None)
        inputs.named = f"development netlist from {database}, without top parasitics"
    else:
        sources[TOP] = (Path(args.top_netlist), Path(args.top_spef))
        for path in sources[TOP]:
            if not path.is_file():
                raise CheckError(f"{path} not found: the routed top is needed, or a --dev run")
        inputs.named = f"routed top {args.top_netlist}"
    if not handoff and level_dirs["ring_engine"] != ROOT / "build/ring_engine":
        inputs.named += f", ring engine from {level_dirs['ring_engine']}"

    cells = set()
    modules = set()
    inputs.netlists = []
    inputs.spefs = {}
    inputs.record = []
    for level in PARTITIONS + [TOP]:
        netlist, spef = sources[level]
        target = input_dir / f"{level}.v"
        level_cells, level_modules = prepare_netlist(netlist, target)
        if level not in level_modules:
            raise CheckError(f"{netlist} has no module {level}")
        cells |= level_cells
        modules |= level_modules
        inputs.netlists.append(target)
        inputs.record.append(f"{netlist} sha256 {digest(netlist)}")
        if spef is None:
            continue
        with open(spef) as file:
            head = "".join(file.readline() for _ in range(3))
        if f'*DESIGN "{level}"' not in head:
            raise CheckError(f"{spef} is not the parasitics of {level}")
        inputs.spefs[level] = input_dir / f"{level}.spef"
        shutil.copyfile(spef, inputs.spefs[level])
        inputs.record.append(f"{spef} sha256 {digest(inputs.spefs[level])}")

    flavours = set()
    macros = set()
    for cell in cells - modules:
        match = re.fullmatch(r"\w+_ASAP7_75t_([A-Z]+)", cell)
        if match:
            if match.group(1) not in FLAVOURS:
                raise CheckError(f"no threshold known for {cell}")
            flavours.add(FLAVOURS[match.group(1)])
        elif (lib_dir / f"{cell}.lib").is_file():
            macros.add(cell)
        else:
            raise CheckError(f"no Liberty file for {cell}")
    inputs.flavours = sorted(flavours)
    inputs.macros = sorted(macros)
    inputs.copies = partition_copies(inputs.netlists[-1])
    inputs.copy_spefs = {name: inputs.spefs[module] for name, module in inputs.copies.items()}
    say(f"thresholds {' '.join(inputs.flavours)}, macros {' '.join(inputs.macros)}")
    say("copies " + ", ".join(f"{name} ({module})" for name, module in sorted(inputs.copies.items())))
    return inputs


def session_env(inputs, mode, corner, out_dir, netlists=None, copy_spefs=None):
    spefs = copy_spefs if copy_spefs is not None else inputs.copy_spefs
    return {
        "FLAT_MODE": mode,
        "FLAT_CORNER": corner,
        "FLAT_OUT": str(out_dir),
        "FLAT_FLAVOURS": " ".join(inputs.flavours),
        "FLAT_MACROS": " ".join(inputs.macros),
        "FLAT_NETLISTS": " ".join(str(path) for path in (netlists or inputs.netlists)),
        "FLAT_TOP": TOP,
        "FLAT_TOP_SPEF": str(inputs.spefs.get(TOP, "")),
        "FLAT_COPY_SPEFS": " ".join(f"{name} {path}" for name, path in sorted(spefs.items())),
        "FLAT_SDC": str(ROOT / "constraints" / f"{TOP}.{mode}.sdc"),
    }


# Read one session's results; any line that cannot be read stops the check
def read_results(path):
    results = {"copies": {}, "missing": [], "unannotated": {}, "partial": {}, "reported": {},
               "references": {}, "arrivals": {}, "crossing_setup": {}, "crossing_hold": {}, "development": False,
               "port_setup": {}, "port_hold": {},
               "trees": {}, "tree_pins": {}}
    if not path.is_file():
        raise CheckError(f"{path} not written")
    lines = path.read_text().splitlines()
    if not lines or lines[-1] != "done":
        raise CheckError(f"{path} ends before its last line")
    for line in lines[:-1]:
        words = line.split()
        key = words[0] if words else ""
        if key in ("mode", "corner") and len(words) == 2:
            results[key] = words[1]
        elif key == "copy" and len(words) == 3:
            results["copies"][words[1]] = words[2]
        elif key == "missing_spef" and len(words) == 2:
            results["missing"].append(words[1])
        elif key == "development":
            results["development"] = True
        elif key == "reference" and len(words) == 3:
            results["references"][words[1]] = words[2]
        elif key == "arrival" and len(words) == 5:
            results["arrivals"][(words[1], words[2])] = (int(words[3]), float(words[4]))
        elif key == "tree" and len(words) == 7 and words[1] == "clk":
            count = int(words[3])
            results["trees"][words[2]] = None if count == 0 else (count, *map(float, words[4:7]))
        elif key == "tree_pin" and len(words) == 4 and words[1] == "clk":
            results["tree_pins"][words[2]] = None if words[3] == "none" else float(words[3])
        elif key in ("reported_unannotated", "reported_partial") and len(words) == 2:
            results["reported"][key.split("_")[1]] = int(words[1])
        elif key in ("unannotated", "partial") and len(words) == 3:
            results[key][words[1]] = int(words[2])
        elif key in ("unclocked", "unconstrained") and len(words) == 2:
            results[key] = int(words[1])
        elif re.fullmatch(r"(setup|hold)_(wns|tns)", key) and len(words) == 2:
            results[key] = float(words[1])
        elif key in ("crossing_setup", "crossing_hold", "port_setup", "port_hold") and len(words) == 3:
            results[key][words[1]] = None if words[2] == "none" else float(words[2])
        else:
            raise CheckError(f"cannot read the line '{line}' of {path}")
    for key in ("mode", "corner", "unclocked", "unconstrained", "setup_wns", "setup_tns", "hold_wns", "hold_tns"):
        if key not in results:
            raise CheckError(f"{path} has no {key}")
    if len(results["arrivals"]) != 4:
        raise CheckError(f"{path} lacks a mean clock arrival")
    if "top" not in results["trees"] or set(results["tree_pins"]) != set(results["copies"]) \
            or set(results["trees"]) != set(results["copies"]) | {"top"}:
        raise CheckError(f"{path} lacks the clock tree of a level")
    if set(results["reported"]) != {"unannotated", "partial"}:
        raise CheckError(f"{path} lacks an annotation count")
    if not results["port_setup"] or set(results["port_setup"]) != set(results["port_hold"]):
        raise CheckError(f"{path} lacks the tile's port classes")
    return results


# Messages of the session log that stop the check
def log_faults(log_path):
    faults = []
    for line in log_path.read_text(errors="replace").splitlines():
        if re.search(r"\[ERROR|^Error", line):
            faults.append(line.strip())
        elif "[WARNING" in line and ".spef" in line and not any(code in line for code in SPEF_NOTES):
            faults.append(line.strip())
    return faults


def run_session(inputs, mode, corner, out_dir, **changes):
    out_dir.mkdir(parents=True, exist_ok=True)
    log_path = out_dir / "session.log"
    say(f"{mode} {corner}: timing in {out_dir}")
    code = run_layout(TCL, session_env(inputs, mode, corner, out_dir, **changes), log_path)
    faults = log_faults(log_path)
    if code != 0:
        raise CheckError(f"{mode} {corner}: session ended with {code}: {(faults or ['no message'])[-1]}")
    results = read_results(out_dir / "results.txt")
    results["log_faults"] = faults
    return results


# List what fails a session, apart from the missing top parasitics of a
# development run, which its verdict names
def judge(results, expected_copies):
    faults = []
    if results["copies"] != expected_copies:
        faults.append(f"partition copies {sorted(results['copies'])} linked, {sorted(expected_copies)} expected")
    for name in results["missing"]:
        faults.append(f"{name} has no parasitics")
    for kind in ("unannotated", "partial"):
        for owner, count in sorted(results[kind].items()):
            # Without the top's parasitics every net that reaches the top is unannotated there
            if owner == "no_load" or (results["development"] and (owner == "top" or kind == "partial")):
                continue
            faults.append(f"{count} {'partly ' if kind == 'partial' else ''}unannotated nets in {owner}")
    if results["unclocked"]:
        faults.append(f"{results['unclocked']} register clock pins unclocked")
    for level, tree in sorted(results["trees"].items()):
        if tree is None:
            faults.append(f"no clk register of {level} is clocked")
    for name, arrival in sorted(results["tree_pins"].items()):
        if arrival is None:
            faults.append(f"clk does not reach the clock pin of {name}")
    for side in ("setup", "hold"):
        if abs(results[f"{side}_wns"]) >= NO_PATH_PS:
            faults.append(f"no {side} path timed")
        elif results[f"{side}_wns"] < 0:
            faults.append(f"{side} WNS {results[f'{side}_wns']:.1f} ps")
        for name, slack in sorted(results[f"crossing_{side}"].items()):
            if slack is None:
                faults.append(f"no {side} path through the pins of {name}")
            elif slack < 0:
                faults.append(f"{side} slack {slack:.1f} ps through the pins of {name}")
        for name, slack in sorted(results[f"port_{side}"].items()):
            if slack is None:
                faults.append(f"no {side} path at the tile's {name} ports")
            elif slack < 0:
                faults.append(f"{side} slack {slack:.1f} ps at the tile's {name} ports")
    faults += results["log_faults"][:5]
    return faults


def worst_crossing(results, side):
    slacks = [(slack, name) for name, slack in results[f"crossing_{side}"].items() if slack is not None]
    return min(slacks) if slacks else (None, "-")


def summary_lines(table):
    header = (f"{'mode':6} {'corner':6} {'setup WNS':>10} {'setup TNS':>11} {'hold WNS':>9} {'hold TNS':>11} "
              f"{'crossing setup':>24} {'crossing hold':>24} {'unannotated':>11}")
    lines = [header, "-" * len(header)]
    for (mode, corner), results in table:
        cells = []
        for side in ("setup", "hold"):
            slack, name = worst_crossing(results, side)
            cells.append("none" if slack is None else f"{slack:.1f} {name}")
        unannotated = sum(count for kind in ("unannotated", "partial")
                          for owner, count in results[kind].items() if owner != "no_load")
        lines.append(f"{mode:6} {corner:6} {results['setup_wns']:10.1f} {results['setup_tns']:11.1f} "
                     f"{results['hold_wns']:9.1f} {results['hold_tns']:11.1f} {cells[0]:>24} {cells[1]:>24} "
                     f"{unannotated:11d}")
    lines.append("All figures in ps. Crossing: the worst path through a partition copy's pins.")
    classes = list(table[0][1]["port_setup"])
    lines += ["", f"{'class':15} " + " ".join(f"{mode + ' ' + corner:>17}" for (mode, corner), _ in table)]
    for name in classes:
        cells = []
        for _, results in table:
            slacks = [results[f"port_{side}"].get(name) for side in ("setup", "hold")]
            cells.append("/".join("none" if slack is None else f"{slack:.1f}" for slack in slacks))
        lines.append(f"{name:15} " + " ".join(f"{cell:>17}" for cell in cells))
    lines.append("Worst setup/hold slack in ps of the paths from each class of the tile's inputs and to each "
                 "class of its outputs.")
    lines += ["", f"{'mode':6} {'corner':6} {'clk, top':>9} {'clk, all':>9} {'reg_clk, top':>13} {'reg_clk, all':>13}  "
              "port delay reference of clk"]
    for (mode, corner), results in table:
        means = [results["arrivals"][(clock, group)][1] for clock in ("clk", "reg_clk") for group in ("top", "all")]
        lines.append(f"{mode:6} {corner:6} {means[0]:9.1f} {means[1]:9.1f} {means[2]:13.1f} {means[3]:13.1f}  "
                     f"{results['references']['clk']}")
    counts = {group: table[0][1]["arrivals"][("clk", group)][0] for group in ("top", "all")}
    lines.append(f"Mean clock arrival in ps at the top's own {counts['top']} clk registers and at all {counts['all']}.")
    lines += ["", f"{'corner':6} {'level':12} {'registers':>9} {'clock pin':>9} {'insertion':>9} {'earliest':>9} "
              f"{'mean':>9} {'latest':>9} {'skew':>7}"]
    for (mode, corner), results in table:
        if mode != "func":
            continue
        for level in ["top"] + sorted(results["copies"]):
            tree = results["trees"].get(level)
            if tree is None:
                lines.append(f"{corner:6} {level:12} {'none':>9}")
                continue
            count, low, mean, high = tree
            pin = 0.0 if level == "top" else results["tree_pins"].get(level)
            pin_text = "port" if level == "top" else ("none" if pin is None else f"{pin:.1f}")
            own = "none" if pin is None else f"{mean - pin:.1f}"
            lines.append(f"{corner:6} {level:12} {count:9d} {pin_text:>9} {own:>9} {low:9.1f} {mean:9.1f} "
                         f"{high:9.1f} {high - low:7.1f}")
        trees = [tree for tree in results["trees"].values() if tree is not None]
        low = min(tree[1] for tree in trees)
        high = max(tree[3] for tree in trees)
        count = sum(tree[0] for tree in trees)
        mean = sum(tree[0] * tree[2] for tree in trees) / count
        lines.append(f"{corner:6} {'all':12} {count:9d} {'':>9} {'':>9} {low:9.1f} {mean:9.1f} {high:9.1f} "
                     f"{high - low:7.1f}")
    lines.append("Clock trees of clk in the functional mode, in ps from the clk port: the arrival at a partition "
                 "copy's clock pin, its own insertion delay (mean register arrival less that), the earliest, mean "
                 "and latest register arrival, and the skew between them.")
    return lines


# Take the buffers on the data path of the worst setup path that crosses a
# partition's pins, from its report
def crossing_buffers(session_dir, results, copies):
    slack, name = worst_crossing(results, "setup")
    if slack is None:
        raise CheckError("no crossing setup path to slow down")
    text = (session_dir / "crossing_setup.rpt").read_text()
    section = text.split(f"Through the pins of {name}\n", 1)[1].split("Through the pins of ", 1)[0]
    start = re.search(r"^Startpoint: (\S+)", section, re.M)
    if not start:
        raise CheckError(f"no startpoint in the crossing report of {name}")
    lines = section.splitlines()
    first = next((index for index, line in enumerate(lines)
                  if re.search(rf"[v^] {re.escape(start.group(1))}[/ ]", line)), None)
    if first is None:
        raise CheckError(f"the startpoint {start.group(1)} is not on its path")
    buffers = []
    for line in lines[first:]:
        if "data arrival time" in line:
            break
        match = re.search(r"[v^] (\S+)/Y \(((?:BUF|HB)\w*_ASAP7_75t_([A-Z]+))\)$", line)
        if match:
            buffers.append((match.group(1), match.group(2), match.group(3)))
    if not buffers:
        raise CheckError(f"the worst crossing setup path through {name} has no buffer to slow down")
    return slack, name, buffers


# Write netlist copies in which each buffer of the path is a hold buffer
def slow_down(inputs, buffers, out_dir):
    texts = {path: path.read_text() for path in inputs.netlists}
    for instance, cell, flavour in buffers:
        parts = instance.split("/")
        module = inputs.copies.get(parts[0]) if len(parts) == 2 else TOP
        local = parts[-1]
        path = next(path for path in inputs.netlists if path.stem == module)
        pattern = rf"^(\s*){re.escape(cell)}(\s+\\?{re.escape(local)}\s*\()"
        texts[path], count = re.subn(pattern, rf"\g<1>{SLOWED_CELL.format(flavour)}\g<2>", texts[path], flags=re.M)
        if count != 1:
            raise CheckError(f"{instance} ({cell}) found {count} times in {path}")
    netlists = []
    for path, text in texts.items():
        copy = out_dir / path.name
        copy.write_text(text)
        netlists.append(copy)
    return netlists


# Write netlist copies in which one partition copy's clock pin is open
def unclock_copy(inputs, name, out_dir):
    top = inputs.netlists[-1]
    text = top.read_text()
    module = inputs.copies[name]
    match = re.search(rf"^\s*{module}\s+\\?{re.escape(name)}\s*\((.*?)\);", text, re.M | re.S)
    if not match:
        raise CheckError(f"{name} not found in {top}")
    body, count = re.subn(r"\.clk\s*\([^)]*\)", ".clk()", match.group(1))
    if count != 1:
        raise CheckError(f"{name} has {count} clk connections in {top}")
    netlists = []
    for path in inputs.netlists:
        copy = out_dir / path.name
        copy.write_text(text[:match.start(1)] + body + text[match.end(1):] if path == top else path.read_text())
        netlists.append(copy)
    return netlists


def self_test(inputs, clean, clean_dir, out_dir):
    say("self-test: a partition copy without parasitics, one without its clock, and a slowed path")
    passed = True

    # Drop one slice's parasitics
    dropped = sorted(name for name, module in inputs.copies.items() if module == PARTITIONS[0])[-2]
    spefs = {name: path for name, path in inputs.copy_spefs.items() if name != dropped}
    results = run_session(inputs, "func", "slow", out_dir / "missing_spef", copy_spefs=spefs)
    faults = judge(results, inputs.copies)
    seen = dropped in results["missing"] and results["unannotated"].get(dropped, 0) > 0
    say(f"self-test: without the parasitics of {dropped}: "
        f"{'fails as it must' if seen and faults else 'NOT SEEN'} ({'; '.join(faults[:3])})")
    passed &= bool(seen and faults)

    # Cut one slice copy's clock pin off its net
    cut = sorted(name for name, module in inputs.copies.items() if module == PARTITIONS[0])[0]
    netlist_dir = out_dir / "unclocked_copy"
    netlist_dir.mkdir(parents=True)
    netlists = unclock_copy(inputs, cut, netlist_dir)
    results = run_session(inputs, "func", "slow", netlist_dir, netlists=netlists)
    faults = judge(results, inputs.copies)
    seen = results["trees"].get(cut) is None and any(cut in fault for fault in faults)
    say(f"self-test: the clock pin of {cut} cut off: {'fails as it must' if seen else 'NOT SEEN'} "
        f"({'; '.join(fault for fault in faults if cut in fault)})")
    passed &= bool(seen)

    # Slow down the worst crossing setup path
    slack, name, buffers = crossing_buffers(clean_dir, clean, inputs.copies)
    netlist_dir = out_dir / "slowed_path"
    netlist_dir.mkdir(parents=True)
    netlists = slow_down(inputs, buffers, netlist_dir)
    results = run_session(inputs, "func", "slow", netlist_dir, netlists=netlists)
    faults = judge(results, inputs.copies)
    worse = results["setup_wns"] < 0 and results["setup_wns"] < clean["setup_wns"] - SLOWED_MARGIN_PS
    say(f"self-test: {len(buffers)} buffers on the path through {name} ({slack:.1f} ps) made hold buffers: "
        f"setup WNS {clean['setup_wns']:.1f} -> {results['setup_wns']:.1f} ps, "
        f"{'fails as it must' if worse and faults else 'NOT SEEN'}")
    passed &= bool(worse and faults)
    return passed


def main():
    parser = argparse.ArgumentParser(description="Times the tile flat, with each level's netlist and parasitics.")
    parser.add_argument("--dev", action="store_true",
                        help="development run on a top database without parasitics, which never passes")
    parser.add_argument("--dev-db", default=str(ROOT / "build" / TOP / "4_place.odb"),
                        help="top database of a development run")
    parser.add_argument("--top-netlist", default=str(ROOT / "build" / TOP / "8_final.v"), help="routed top netlist")
    parser.add_argument("--top-spef", default=str(ROOT / "build" / TOP / "8_final.spef"), help="routed top parasitics")
    parser.add_argument("--ring", default="build/ring_engine",
                        help="folder of the routed ring engine that u_ring takes, such as build/ring_engine_eco")
    parser.add_argument("--ring-views", default="build/views",
                        help="folder of the ring engine's hand-off views, such as build/views_eco")
    parser.add_argument("--handoff", help="hand-off folder whose netlists and parasitics are timed instead of "
                                          "the levels' own")
    parser.add_argument("--out", help="output folder, build/flat/run or build/flat/dev by default")
    parser.add_argument("--self-test", action="store_true", help="also run on three planted faults")
    args = parser.parse_args()
    out_dir = Path(args.out) if args.out else ROOT / "build" / "flat" / ("dev" if args.dev else "run")
    if out_dir.exists():
        shutil.rmtree(out_dir)
    out_dir.mkdir(parents=True)

    try:
        commit = subprocess.run(["git", "describe", "--always", "--dirty"], cwd=ROOT, capture_output=True,
                                text=True).stdout.strip() or "unknown"
        inputs = gather_inputs(args, out_dir)
        table = []
        faults = {}
        for mode in MODES:
            for corner in CORNERS:
                results = run_session(inputs, mode, corner, out_dir / f"{mode}_{corner}")
                table.append(((mode, corner), results))
                faults[(mode, corner)] = judge(results, inputs.copies)
                say(f"{mode} {corner}: setup WNS {results['setup_wns']:.1f} ps, hold WNS {results['hold_wns']:.1f} ps, "
                    f"{len(faults[(mode, corner)])} faults")
        self_passed = True
        if args.self_test:
            self_passed = self_test(inputs, table[0][1], out_dir / "func_slow", out_dir / "self_test")
    except CheckError as error:
        say(f"FAIL: {error}")
        print("FLAT TIMING FAILED: the check could not run", flush=True)
        return 1

    lines = [f"Flat timing of {TOP}, {inputs.named}, at commit {commit}"]
    lines += inputs.record + [""] + summary_lines(table)
    (out_dir / "summary.txt").write_text("\n".join(lines) + "\n")
    for line in lines:
        print(line, flush=True)

    failed = [f"{mode} {corner}: {fault}" for (mode, corner), found in faults.items() for fault in found]
    if not self_passed:
        failed.append("the self-test did not see a planted fault")
    for fault in failed:
        say(f"FAIL: {fault}")
    if args.dev:
        print(f"FLAT TIMING NOT A PASS: development run ({inputs.named}), {len(failed)} faults besides", flush=True)
        return 1
    if failed:
        print(f"FLAT TIMING FAILED: {len(failed)} faults", flush=True)
        return 1
    print("FLAT TIMING PASSED: both modes at both corners", flush=True)
    return 0


if __name__ == "__main__":
    sys.exit(main())
