#!/usr/bin/env python3
# Scan shift check of a placed netlist

import argparse
import os
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
HERE = Path(__file__).resolve().parent
FLOW_HOME = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
KIT_MODELS = FLOW_HOME / "platforms/asap7/verilog/stdcell"
KIT_FILES = ["asap7sc7p5t_AO_RVT_TT_201020.v", "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
             "asap7sc7p5t_OA_RVT_TT_201020.v", "asap7sc7p5t_SEQ_RVT_TT_220101.v",
             "asap7sc7p5t_SIMPLE_RVT_TT_201020.v", "empty.v"]
PARTITIONS = ["mac_slice", "ring_engine"]
PATTERN_BITS = 64
CHAIN_CELLS = ("BUF", "HB", "INV")
TIMEOUT_S = 1800


class CheckError(Exception):
    pass


def say(text):
    print(f"scanshift: {text}", flush=True)


# Chain lengths as the placement stage reported them
def chain_lengths(log_path):
    if not log_path.is_file():
        raise CheckError(f"placement log {log_path} not found")
    lengths = {}
    for chain, flops in re.findall(r"^(?:scan )?chain (\d+): (\d+) flops", log_path.read_text(), re.M):
        if int(chain) in lengths:
            raise CheckError(f"{log_path} reports chain {chain} twice")
        lengths[int(chain)] = int(flops)
    if not lengths:
        raise CheckError(f"{log_path} reports no scan chain")
    return lengths


# Chain lengths traced in the netlist, from each scan output back through
# buffers, inverters and scan flops to its scan input. At the top, a chain
# that reaches a partition's pins is left to the partition's own run.
def traced_lengths(level, netlist):
    text = netlist.read_text()
    width = re.search(r"^\s*output \[(\d+):0\] scan_out;", module_header(text, level).group(2), re.M)
    if not width:
        raise CheckError(f"{netlist} has no scan_out bus")
    drivers = {}
    partition_nets = set()
    for cell, name, body in re.findall(r"^ (\w+) (\\?\S+) +\((.*?)\);", text, re.M | re.S):
        pins = {pin: net.strip() for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", body)}
        if cell in PARTITIONS:
            partition_nets.update(net.strip() for value in pins.values() for net in re.split(r"[{},]", value))
        for pin in ("Y", "QN", "Q"):
            if pins.get(pin):
                drivers[pins[pin]] = (cell, name, pins)
    partition_nets.discard("")

    lengths = {}
    for chain in range(int(width.group(1)) + 1):
        net, flops, seen = f"scan_out[{chain}]", 0, set()
        while net != f"scan_in[{chain}]" and net not in partition_nets:
            if net in seen or net not in drivers:
                raise CheckError(f"the path of chain {chain} in {netlist} stops at the net {net or 'none'}")
            seen.add(net)
            cell, name, pins = drivers[net]
            if cell.startswith("SDFH"):
                flops += 1
                net = pins.get("SI", "")
            elif cell.startswith(CHAIN_CELLS):
                net = pins.get("A", "")
            else:
                raise CheckError(f"the path of chain {chain} in {netlist} passes {cell} {name}")
        if net not in partition_nets:
            lengths[chain] = flops
    if not lengths:
        raise CheckError(f"no chain of {netlist} runs through its own cells")
    return lengths


def module_header(text, name):
    match = re.search(rf"^module {name} \((.*?)\);(.*?)^\s*(?:wire|[A-Za-z_]\w* \\?\S+ \(|endmodule)",
                      text, re.S | re.M)
    if not match:
        raise CheckError(f"netlist has no module {name} with port declarations")
    return match


# A black box of a partition, from its placed netlist's ports
def black_box(level, path=None):
    path = path or ROOT / "build" / level / "4_place.v"
    if not path.is_file():
        raise CheckError(f"{path} not found, which the black box of {level} is made from")
    header = module_header(path.read_text(), level)
    declarations = re.findall(r"^\s*(?:input|output|inout)\b[^;]*;", header.group(2), re.M)
    if not declarations:
        raise CheckError(f"no port declarations in {path}")
    return f"module {level} ({header.group(1)});\n" + "\n".join(declarations) + "\nendmodule\n"


# Renamed copies of the kit's regular-Vt models for each flavour in the netlist.
# The primitives and the macros that guard them get the flavour too, so that
# each flavour defines its own primitives once.
def cell_models(netlist_text, out_dir):
    flavours = sorted(set(re.findall(r"_ASAP7_75t_([A-Z]+)\b", netlist_text)))
    if not flavours:
        raise CheckError("the netlist uses no ASAP7 cell")
    models = []
    for flavour in flavours:
        parts = []
        for name in KIT_FILES:
            path = KIT_MODELS / name
            if not path.is_file():
                raise CheckError(f"ASAP7 cell models not found at {path}")
            text = re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{flavour}", path.read_text())
            parts.append(re.sub(r"altos_(\w+)", rf"altos_\1_{flavour}", text))
        model = out_dir / f"cells_{flavour}.v"
        model.write_text("\n".join(parts))
        models.append(model)
    return models


def run_shift(level, netlist, chains, shifts, out_dir, box_netlists):
    text = netlist.read_text()
    header = module_header(text, level)
    width = re.search(r"^\s*input \[(\d+):0\] scan_in;", header.group(2), re.M)
    if not width:
        raise CheckError(f"{netlist} has no scan_in bus")
    width = int(width.group(1)) + 1
    if max(chains) >= width:
        raise CheckError(f"chain {max(chains)} is beyond the {width} scan inputs")

    sources = [out_dir / "scanshift_level.sv"]
    lines = [f"`define SCAN_MODULE {level}", f"`define SCAN_CHAINS {width}", f"`define SCAN_SHIFTS {shifts}"]
    if level == "gemv_tile":
        lines.append("`define SCAN_TOP_LEVEL")
        stubs = out_dir / "black_boxes.v"
        stubs.write_text("".join(black_box(partition, box_netlists.get(partition)) for partition in PARTITIONS))
        sources.append(stubs)
    sources[0].write_text("\n".join(lines) + "\n")
    sources += cell_models(text, out_dir)
    sources += sorted((ROOT / "rtl/macros").glob("*.sv"))
    sources += [netlist, HERE / "scanshift_tb.sv"]
    listing = out_dir / "files.f"
    listing.write_text("".join(f"{path}\n" for path in sources))

    say(f"shifting {shifts} cycles through {netlist}")
    try:
        result = subprocess.run([str(ROOT / "tools/simulate.sh"), "scanshift_tb", str(listing)],
                                cwd=ROOT, capture_output=True, text=True, timeout=TIMEOUT_S)
    except subprocess.TimeoutExpired:
        raise CheckError(f"the simulation ran past {TIMEOUT_S} s")
    except OSError as error:
        raise CheckError(f"cannot start the simulator: {error}")
    (out_dir / "sim.log").write_text(result.stdout + result.stderr)
    errors = [line for line in (result.stdout + result.stderr).splitlines()
              if re.search(r"\b(ERROR|Error|error)\b", line)]
    if result.returncode != 0 or errors:
        for line in errors[:5]:
            print(f"  {line}", flush=True)
        raise CheckError(f"simulator exit {result.returncode}, see {out_dir / 'sim.log'}")

    samples = []
    for line in result.stdout.splitlines():
        if line.startswith("scanshift:"):
            print(f"  {line}", flush=True)
            continue
        match = re.fullmatch(rf"shift (\d+) in ([01]{{{width}}}) out ([01xz]{{{width}}})", line)
        if not match or int(match.group(1)) != len(samples):
            raise CheckError(f"cannot read the simulator line: {line[:80]}")
        samples.append((match.group(2)[::-1], match.group(3)[::-1]))
    if len(samples) != shifts:
        raise CheckError(f"{len(samples)} of {shifts} shifts printed")
    return samples


# Find after how many shifts, and in which polarity, the input stream of one
# chain comes out, with nothing known coming out before
def judge_chain(samples, chain, length):
    stream_in = [sample[0][chain] for sample in samples]
    stream_out = [sample[1][chain] for sample in samples]
    known = [index for index, bit in enumerate(stream_out) if bit in "01"]
    if not known:
        return False, "nothing known comes out"
    delay = known[0]
    compared = list(zip(stream_in, stream_out[delay:]))
    if any(bit not in "01" for bit in stream_out[delay:]):
        return False, f"unknown bits come out after shift {delay}"
    straight = all(a == b for a, b in compared)
    inverted = all(a != b for a, b in compared)
    expected_inverted = length % 2 == 1
    if not (straight or inverted):
        return False, f"the output from shift {delay} on is not the input stream"
    polarity = "inverted" if inverted else "straight"
    ok = delay == length and inverted == expected_inverted and len(compared) >= PATTERN_BITS
    return ok, (f"{len(compared)} bits out after {delay} shifts, {polarity}; "
                f"{length} flops, expected {'inverted' if expected_inverted else 'straight'}")


def judge(samples, lengths):
    failed = []
    for chain, length in sorted(lengths.items()):
        ok, text = judge_chain(samples, chain, length)
        say(f"chain {chain}: {'pass' if ok else 'FAIL'}, {text}")
        if not ok:
            failed.append(chain)
    return failed


# Cut one chain in a copy by tying the first scan flop's scan input to 0
def cut_chain(netlist, out_dir):
    text = netlist.read_text()
    match = re.search(r"^ SDFH\w+ (\\?\S+) +\((?:[^;]*?)\.SI\(([^)]*)\)", text, re.M | re.S)
    if not match:
        raise CheckError(f"no scan flop in {netlist}, so no chain can be cut")
    start, end = match.span(2)
    copy = out_dir / "cut.v"
    copy.write_text(text[:start] + "1'b0" + text[end:])
    return copy, match.group(1), match.group(2)


def main():
    parser = argparse.ArgumentParser(description="Shifts random bits through every scan chain of a placed netlist.")
    parser.add_argument("--level", required=True, choices=PARTITIONS + ["gemv_tile"])
    parser.add_argument("--netlist", help="placed netlist, build/LEVEL/4_place.v by default")
    parser.add_argument("--log", help="placement log with the chain lengths, build/LEVEL/4_place.log by default")
    parser.add_argument("--trace-chains", action="store_true",
                        help="trace the chain lengths in the netlist; a log given with --log must agree")
    parser.add_argument("--ring-netlist", help="netlist that gives the ring engine's ports at the top, "
                                               "build/ring_engine/4_place.v by default")
    parser.add_argument("--out", help="output folder, build/own/scanshift/LEVEL by default")
    parser.add_argument("--self-test", action="store_true", help="also shift through a copy with one chain cut")
    args = parser.parse_args()
    netlist = Path(args.netlist or ROOT / "build" / args.level / "4_place.v")
    log_path = Path(args.log or ROOT / "build" / args.level / "4_place.log")
    out_dir = Path(args.out or ROOT / "build/own/scanshift" / args.level).resolve()

    try:
        if not netlist.is_file():
            raise CheckError(f"netlist {netlist} not found")
        if args.trace_chains:
            lengths = traced_lengths(args.level, netlist)
            source = f"traced in {netlist}"
            if args.log:
                logged = chain_lengths(log_path)
                differ = [f"chain {chain}: {count} in the log, {lengths.get(chain)} traced"
                          for chain, count in sorted(logged.items()) if lengths.get(chain) != count]
                if differ:
                    raise CheckError(f"{log_path} and the netlist disagree: {'; '.join(differ)}")
                source += f", as {log_path} reports"
        else:
            lengths = chain_lengths(log_path)
            source = f"from {log_path}"
        scan_flops = len(re.findall(r"^ SDFH\w+ ", netlist.read_text(), re.M))
        say(f"{args.level}: chains {', '.join(f'{c} ({n})' for c, n in sorted(lengths.items()))} "
            f"{source}, {scan_flops} scan flops in {netlist}")
        if sum(lengths.values()) != scan_flops:
            cause = "some are on no chain" if args.trace_chains else "the log and the netlist are not from one run"
            raise CheckError(f"the chains hold {sum(lengths.values())} flops and the netlist {scan_flops}; {cause}")
        shifts = max(lengths.values()) + PATTERN_BITS

        (out_dir / "design").mkdir(parents=True, exist_ok=True)
        box_netlists = {"ring_engine": Path(args.ring_netlist)} if args.ring_netlist else {}
        failed = judge(run_shift(args.level, netlist, lengths, shifts, out_dir / "design", box_netlists), lengths)

        caught = True
        if args.self_test:
            (out_dir / "cut").mkdir(parents=True, exist_ok=True)
            copy, flop, net = cut_chain(netlist, out_dir / "cut")
            say(f"self-test: scan input of {flop} cut from {net} in {copy}")
            cut_failed = judge(run_shift(args.level, copy, lengths, shifts, out_dir / "cut", box_netlists), lengths)
            caught = len(cut_failed) == 1
            say(f"self-test {'caught' if caught else 'MISSED'} the cut chain (failing chains {cut_failed})")
    except CheckError as error:
        say(f"FAIL: {error}")
        return 2

    if not failed and caught:
        print(f"SCANSHIFT CHECK PASSED: {args.level}, {len(lengths)} chains", flush=True)
        return 0
    print(f"SCANSHIFT CHECK FAILED: {args.level}, failing chains {failed}", flush=True)
    return 1


if __name__ == "__main__":
    sys.exit(main())
