#!/usr/bin/env python3
# Four-state reset check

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
TIMEOUT_S = 600

# Plant the fault by removing the reset of the start-up counter of the initial
# ring credits, so that ring_in_credit stays unknown
FAULT_FILE = "ring_receive_buffer.sv"
FAULT_FROM = """    if (!rst_n) begin
      startup <= '0;
    end else if (startup != 4'(CREDIT_DELAY)) begin"""
FAULT_TO = """    if (startup != 4'(CREDIT_DELAY)) begin"""

# The RTL with the lane parity registers also loses the reset of the error
# count, which must then read unknown
PARITY_FILE = "ring_registers.sv"
PARITY_FROM = """    if (!rst_n) begin
      parity_count <= '0;
    end else if (write & (addr_q == PARITY_ERRORS_ADDR)) begin"""
PARITY_TO = """    if (write & (addr_q == PARITY_ERRORS_ADDR)) begin"""
PARITY_READ = "read 10f4 gave"


class CheckError(Exception):
    pass


def say(text):
    print(f"fourstate: {text}", flush=True)


# Write renamed copies of the kit's regular-Vt cell models for each flavour
# that the RTL instantiates
def cell_models(rtl_dir, out_dir):
    if not KIT_CELLS.is_file():
        raise CheckError(f"ASAP7 cell models not found at {KIT_CELLS}")
    flavours = set()
    for path in rtl_dir.glob("*.sv"):
        flavours.update(re.findall(r"_ASAP7_75t_([A-Z]+)\b", path.read_text()))
    if not flavours:
        raise CheckError(f"no ASAP7 cell is instantiated in {rtl_dir}, so the clock gates have no model")
    regular = KIT_CELLS.read_text()
    models = []
    for flavour in sorted(flavours):
        text = re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{flavour}", regular)
        text = re.sub(r"altos_(\w+)", rf"altos_\1_{flavour}", text)
        path = out_dir / f"cells_{flavour}.v"
        path.write_text(text)
        models.append(path)
    return models


def file_list(rtl_dir, out_dir):
    package = rtl_dir / "gemv_pkg.sv"
    sources = [package] + sorted(p for p in rtl_dir.glob("*.sv") if p != package)
    sources += sorted((rtl_dir / "macros").glob("*.sv"))
    sources += cell_models(rtl_dir, out_dir)
    sources.append(HERE / "fourstate_tb.sv")
    for path in sources:
        if not path.is_file():
            raise CheckError(f"missing source {path}")
    listing = out_dir / "files.f"
    listing.write_text("".join(f"{path}\n" for path in sources))
    return listing


# Run the harness on one copy of the RTL and return its verdict and log
def simulate(rtl_dir, out_dir):
    out_dir.mkdir(parents=True, exist_ok=True)
    listing = file_list(rtl_dir, out_dir)
    log_path = out_dir / "sim.log"
    say(f"simulating {rtl_dir} in {out_dir}")
    try:
        result = subprocess.run([str(ROOT / "tools/simulate.sh"), "fourstate_tb", str(listing)],
                                cwd=ROOT, capture_output=True, text=True, timeout=TIMEOUT_S)
    except subprocess.TimeoutExpired:
        raise CheckError(f"the simulation ran past {TIMEOUT_S} s")
    except OSError as error:
        raise CheckError(f"cannot start the simulator: {error}")
    log_path.write_text(result.stdout + result.stderr)
    lines = [line for line in result.stdout.splitlines() if line.strip()]
    errors = [line for line in (result.stdout + result.stderr).splitlines()
              if re.search(r"\b(ERROR|Error|error)\b", line)]
    passed = result.returncode == 0 and bool(lines) and lines[-1] == "FOURSTATE PASS" and not errors
    return passed, result.returncode, lines + errors


def plant_fault(rtl_dir, out_dir, name, original, planted, what):
    fault_rtl = out_dir / "rtl"
    if fault_rtl.exists():
        shutil.rmtree(fault_rtl)
    shutil.copytree(rtl_dir, fault_rtl)
    path = fault_rtl / name
    text = path.read_text()
    if text.count(original) != 1:
        raise CheckError(f"the reset of {what} is no longer in {name}, so the fault cannot be planted")
    path.write_text(text.replace(original, planted))
    return fault_rtl


def main():
    parser = argparse.ArgumentParser(description="Four-state reset simulation of the tile RTL.")
    parser.add_argument("--rtl-root", default=".",
                        help="folder that holds the rtl folder to simulate, such as build/eco/src")
    parser.add_argument("--out", default="build/own/fourstate", help="output folder")
    parser.add_argument("--parity-registers", action="store_true",
                        help="the RTL has the lane parity registers, whose self-test then also runs")
    parser.add_argument("--self-test", action="store_true",
                        help="also run a copy whose start-up counter has no reset, which must fail")
    args = parser.parse_args()
    out_dir = (ROOT / args.out).resolve()
    rtl_dir = (ROOT / args.rtl_root / "rtl").resolve()

    try:
        if not rtl_dir.is_dir():
            raise CheckError(f"no RTL folder {rtl_dir}")
        passed, code, lines = simulate(rtl_dir, out_dir / "design")
        for line in lines:
            if line.startswith("fourstate:") or "ERROR" in line:
                print(line, flush=True)
        say(f"design {'passed' if passed else 'FAILED'} (simulator exit {code}, log {out_dir / 'design/sim.log'})")

        caught = True
        if args.self_test:
            fault_rtl = plant_fault(rtl_dir, out_dir / "fault", FAULT_FILE, FAULT_FROM, FAULT_TO,
                                    "the start-up counter")
            say(f"self-test: {FAULT_FILE} without the start-up counter's reset, in {fault_rtl}")
            fault_passed, fault_code, fault_lines = simulate(fault_rtl, out_dir / "fault")
            named = any("ring_in_credit is" in line for line in fault_lines)
            caught = not fault_passed and named
            for line in fault_lines:
                if "ring_in_credit is" in line or "unknown control samples" in line:
                    print(f"  {line}", flush=True)
                    break
            say(f"self-test {'caught' if caught else 'MISSED'} the planted fault "
                f"(simulator exit {fault_code}, ring_in_credit named: {named})")

            # Check that the parity count read catches a count without reset
            if args.parity_registers:
                fault_rtl = plant_fault(rtl_dir, out_dir / "parity_fault", PARITY_FILE, PARITY_FROM, PARITY_TO,
                                        "the parity error count")
                say(f"self-test: {PARITY_FILE} without the parity error count's reset, in {fault_rtl}")
                fault_passed, fault_code, fault_lines = simulate(fault_rtl, out_dir / "parity_fault")
                named = any(PARITY_READ in line for line in fault_lines)
                for line in fault_lines:
                    if PARITY_READ in line:
                        print(f"  {line}", flush=True)
                        break
                parity_caught = not fault_passed and named
                say(f"self-test {'caught' if parity_caught else 'MISSED'} the count without reset "
                    f"(simulator exit {fault_code}, RING_PARITY_ERRORS read named: {named})")
                caught = caught and parity_caught
    except CheckError as error:
        say(f"FAIL: {error}")
        return 2

    if passed and caught:
        print("FOURSTATE CHECK PASSED", flush=True)
        return 0
    print("FOURSTATE CHECK FAILED", flush=True)
    return 1


if __name__ == "__main__":
    sys.exit(main())
