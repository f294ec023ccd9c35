#!/usr/bin/env python3
# Ring loop check

import argparse
import os
import re
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
HERE = Path(__file__).resolve().parent
FLOW_HOME = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
KIT_CELLS = FLOW_HOME / "platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v"
LIMIT = 5
TIMEOUT_S = 600

SHARED_FILES = ["gemv_pkg.sv", "clock_gate.sv", "regfile_128x64.sv"]
MACRO_FILES = ["macros/fakeregfile_128x64.sv"]

# The planted fault delays the ring-out port by extra register stages
FAULT_FILE = "ring_sender.sv"
FAULT_FROM = """  assign ring_out_valid = out_valid_q;
  assign ring_out_hdr = {4'd0, out_hdr_q};
  assign ring_out_data = out_data_q;"""


class CheckError(Exception):
    pass


def say(text):
    print(f"ringloop: {text}", flush=True)


# The shared files, every ring_* block with ring_engine.sv last, and the macro model
def engine_files(rtl_dir):
    blocks = sorted(path.name for path in rtl_dir.glob("ring_*.sv") if path.name != "ring_engine.sv")
    return SHARED_FILES + blocks + ["ring_engine.sv"] + MACRO_FILES


def cell_models(rtl_dir, out_dir):
    if not KIT_CELLS.is_file():
        raise CheckError(f"ASAP7 cell models not found at {KIT_CELLS}")
    flavours = set()
    for name in engine_files(rtl_dir):
        flavours.update(re.findall(r"_ASAP7_75t_([A-Z]+)\b", (rtl_dir / name).read_text()))
    if not flavours:
        raise CheckError("no ASAP7 cell is instantiated in the ring engine, so the clock gates have no model")
    regular = KIT_CELLS.read_text()
    models = []
    for flavour in sorted(flavours):
        text = re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{flavour}", regular)
        text = re.sub(r"altos_(\w+)", rf"altos_\1_{flavour}", text)
        path = out_dir / f"cells_{flavour}.v"
        path.write_text(text)
        models.append(path)
    return models


# Run the harness on one copy of the RTL and return the measured loop
def measure(rtl_dir, out_dir):
    out_dir.mkdir(parents=True, exist_ok=True)
    sources = [rtl_dir / name for name in engine_files(rtl_dir)]
    missing = [str(path) for path in sources if not path.is_file()]
    if missing:
        raise CheckError(f"missing sources: {', '.join(missing)}")
    sources += cell_models(rtl_dir, out_dir) + [HERE / "ringloop_tb.sv"]
    listing = out_dir / "files.f"
    listing.write_text("".join(f"{path}\n" for path in sources))

    say(f"simulating the ring engine of {rtl_dir} in {out_dir}")
    try:
        result = subprocess.run([str(ROOT / "tools/simulate.sh"), "ringloop_tb", str(listing)],
                                cwd=ROOT, capture_output=True, text=True, timeout=TIMEOUT_S)
    except subprocess.TimeoutExpired:
        raise CheckError(f"the simulation ran past {TIMEOUT_S} s")
    except OSError as error:
        raise CheckError(f"cannot start the simulator: {error}")
    (out_dir / "sim.log").write_text(result.stdout + result.stderr)
    for line in result.stdout.splitlines():
        if line.startswith("ringloop:") or "ERROR" in line:
            print(f"  {line}", flush=True)
    errors = [line for line in (result.stdout + result.stderr).splitlines()
              if re.search(r"\b(ERROR|Error|error)\b", line)]
    figures = re.findall(r"^ring loop (\d+) cycles$", result.stdout, re.M)
    if result.returncode != 0 or errors or len(figures) != 1:
        raise CheckError(f"no measurement (simulator exit {result.returncode}, {len(figures)} figures, "
                         f"{len(errors)} errors, see {out_dir / 'sim.log'})")
    return int(figures[0])


def plant_stages(rtl_dir, out_dir, stages):
    fault_rtl = out_dir / "rtl"
    if fault_rtl.exists():
        shutil.rmtree(fault_rtl)
    shutil.copytree(rtl_dir, fault_rtl)
    path = fault_rtl / FAULT_FILE
    text = path.read_text()
    if text.count(FAULT_FROM) != 1:
        raise CheckError(f"the ring-out assignments are no longer in {FAULT_FILE}, so the fault cannot be planted")
    lines = []
    previous = ("out_valid_q", "out_hdr_q", "out_data_q")
    for stage in range(stages):
        names = (f"late_valid_{stage}", f"late_hdr_{stage}", f"late_data_{stage}")
        lines += [f"  logic {names[0]};", f"  logic [15:0] {names[1]};", f"  logic [FLIT_BITS-1:0] {names[2]};",
                  "  always_ff @(posedge clk) begin",
                  f"    {names[0]} <= rst_n & {previous[0]};",
                  f"    {names[1]} <= {previous[1]};",
                  f"    {names[2]} <= {previous[2]};",
                  "  end"]
        previous = names
    lines += [f"  assign ring_out_valid = {previous[0]};",
              f"  assign ring_out_hdr = {{4'd0, {previous[1]}}};",
              f"  assign ring_out_data = {previous[2]};"]
    path.write_text(text.replace(FAULT_FROM, "\n".join(lines)))
    return fault_rtl


def main():
    parser = argparse.ArgumentParser(description="Measures the ring loop of the ring engine RTL.")
    parser.add_argument("--rtl-root", default=".",
                        help="folder that holds the rtl folder to simulate, such as build/eco/src")
    parser.add_argument("--out", default="build/own/ringloop", help="output folder")
    parser.add_argument("--self-test", action="store_true",
                        help="also measure copies with one and two extra ring-out stages")
    args = parser.parse_args()
    out_dir = (ROOT / args.out).resolve()
    rtl_dir = (ROOT / args.rtl_root / "rtl").resolve()

    try:
        if not rtl_dir.is_dir():
            raise CheckError(f"no RTL folder {rtl_dir}")
        loop = measure(rtl_dir, out_dir / "design")
        passed = loop <= LIMIT
        print(f"ring loop {loop} cycles", flush=True)
        say(f"design {'within' if passed else 'OVER'} the limit of {LIMIT} cycles")

        # One extra stage must add exactly one cycle, and two must fail the limit.
        caught = True
        if args.self_test:
            one = measure(plant_stages(rtl_dir, out_dir / "one_stage", 1), out_dir / "one_stage")
            say(f"self-test: one extra ring-out stage measures {one} cycles, expected {loop + 1}")
            two = measure(plant_stages(rtl_dir, out_dir / "two_stages", 2), out_dir / "two_stages")
            say(f"self-test: two extra ring-out stages measure {two} cycles, expected {loop + 2}")
            caught = one == loop + 1 and two == loop + 2 and two > LIMIT
            say(f"self-test {'caught' if caught else 'MISSED'} the planted stages")
    except CheckError as error:
        say(f"FAIL: {error}")
        return 2

    if passed and caught:
        print("RINGLOOP CHECK PASSED", flush=True)
        return 0
    print("RINGLOOP CHECK FAILED", flush=True)
    return 1


if __name__ == "__main__":
    sys.exit(main())
