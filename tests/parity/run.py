#!/usr/bin/env python3
# Lane parity check

import argparse
import json
import os
import re
import shutil
import subprocess
import sys
import tomllib
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
HERE = Path(__file__).resolve().parent
FLOW_HOME = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
KIT_CELLS = FLOW_HOME / "platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v"
DESIGN = ROOT / "designs/ring_engine_eco.json"
SIGNOFF = ROOT / "signoff/ring_engine_eco.toml"
TIMEOUT_S = 600

# Planted faults in the register block, each with the words of the error line
# that must report it
FAULT_FILE = "ring_registers.sv"
FAULTS = [
    {
        "name": "clear_wins",
        "what": "a RING_PARITY clear that beats an error in the same cycle",
        "from": """    end else if (flit_error) begin
      parity_error <= 1'b1;
    end else if (write & (addr_q == PARITY_ADDR) & wdata_q[0]) begin
      parity_error <= 1'b0;
    end""",
        "to": """    end else if (write & (addr_q == PARITY_ADDR) & wdata_q[0]) begin
      parity_error <= 1'b0;
    end else if (flit_error) begin
      parity_error <= 1'b1;
    end""",
        "caught_by": "RING_PARITY write at offset 1",
    },
    {
        "name": "count_wraps",
        "what": "a RING_PARITY_ERRORS count that wraps instead of saturating",
        "from": "    end else if (flit_error & (parity_count != 16'hFFFF)) begin",
        "to": "    end else if (flit_error) begin",
        "caught_by": "after 65536 flits in error",
    },
]

# Planted faults in the lane error bits of the metal change, which --lane-bits
# adds to FAULTS
LANE_FAULTS = [
    {
        "name": "lane_clear_wins",
        "what": "a lane bit whose clear beats an error in the same cycle",
        "from": """        if (lane_error[lane]) begin
          lane_flags[lane] <= 1'b1;
        end else if (write & (addr_q == PARITY_ADDR) & wdata_q[lane + 1]) begin
          lane_flags[lane] <= 1'b0;
        end""",
        "to": """        if (write & (addr_q == PARITY_ADDR) & wdata_q[lane + 1]) begin
          lane_flags[lane] <= 1'b0;
        end else if (lane_error[lane]) begin
          lane_flags[lane] <= 1'b1;
        end""",
        "caught_by": "meeting an error in lane 0 at offset 1",
    },
    {
        "name": "lane_reset_kept",
        "what": "lane bits that a core reset leaves as they are",
        "from": """    if (!rst_n) begin
      lane_flags <= '0;""",
        "to": """    if (!rst_n) begin
      lane_flags <= lane_flags;""",
        "caught_by": "in the first cycle after a core reset",
    },
    {
        "name": "lane_shifted",
        "what": "lane bits read one lane up",
        "from": "PARITY_ADDR: read_value = {27'd0, lane_flags, parity_error};",
        "to": "PARITY_ADDR: read_value = {27'd0, lane_flags[2:0], 1'b0, parity_error};",
        "caught_by": "after an error in lane 0 alone",
    },
    {
        "name": "lane_late",
        "what": "lane bits that take effect one edge after bit 0",
        "from": """  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_flags <= '0;
    end else begin
      for (int lane = 0; lane < 4; lane++) begin
        if (lane_error[lane]) begin""",
        "to": """  logic [3:0] late_lanes;
  always_ff @(posedge clk) late_lanes <= lane_error;
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_flags <= '0;
    end else begin
      for (int lane = 0; lane < 4; lane++) begin
        if (late_lanes[lane]) begin""",
        "caught_by": "read 2 edges after an error in lane 0",
    },
    {
        "name": "lane_error_bit_clears",
        "what": "lane bits that a write of 1 to bit 0 clears",
        "from": "(addr_q == PARITY_ADDR) & wdata_q[lane + 1])",
        "to": "(addr_q == PARITY_ADDR) & wdata_q[0])",
        "caught_by": "after a write of 00000001 to RING_PARITY",
    },
    {
        "name": "lane_count_write_clears",
        "what": "lane bits that a write to RING_PARITY_ERRORS clears",
        "from": "(addr_q == PARITY_ADDR) & wdata_q[lane + 1])",
        "to": "(addr_q[11:3] == PARITY_ADDR[11:3]) & wdata_q[lane + 1])",
        "caught_by": "after a write of ffffffff to RING_PARITY_ERRORS",
    },
]


class CheckError(Exception):
    pass


def say(text):
    print(f"parity: {text}", flush=True)


# The ring engine's files as its design lists them, taken from the RTL folder
# given, then the register-file models that sign-off names for its macros
def design_files(rtl_dir):
    try:
        design = json.loads(DESIGN.read_text())
        signoff = tomllib.loads(SIGNOFF.read_text())
    except (OSError, ValueError) as error:
        raise CheckError(f"cannot read the ring engine's design: {error}")
    sources = []
    for name in design.get("files", []):
        if Path(name).parent.name != "rtl":
            raise CheckError(f"{name} in {DESIGN.name} is not an RTL file")
        sources.append(rtl_dir / Path(name).name)
    if not sources:
        raise CheckError(f"{DESIGN.name} lists no file")
    models = {entry["name"]: entry.get("model", []) for entry in signoff.get("macro", [])}
    for macro in design.get("macros", []):
        if not models.get(macro):
            raise CheckError(f"no model of the macro {macro} in {SIGNOFF.name}")
        sources += [ROOT / path for path in models[macro]]
    missing = [str(path) for path in sources if not path.is_file()]
    if missing:
        raise CheckError(f"missing sources: {', '.join(missing)}")
    return sources


# Write renamed copies of the kit's regular-Vt cell models for each flavour
# that the RTL instantiates
def cell_models(sources, out_dir):
    if not KIT_CELLS.is_file():
        raise CheckError(f"ASAP7 cell models not found at {KIT_CELLS}")
    flavours = set()
    for path in sources:
        flavours.update(re.findall(r"_ASAP7_75t_([A-Z]+)\b", path.read_text()))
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


# Run the testbench on one copy of the RTL and return its verdict and error lines
def simulate(rtl_dir, out_dir, plusargs):
    out_dir.mkdir(parents=True, exist_ok=True)
    sources = design_files(rtl_dir)
    sources += cell_models(sources, out_dir) + [HERE / "parity_tb.sv"]
    listing = out_dir / "files.f"
    listing.write_text("".join(f"{path}\n" for path in sources))

    say(f"simulating the ring engine of {rtl_dir} in {out_dir}")
    try:
        result = subprocess.run([str(ROOT / "tools/simulate.sh"), "parity_tb", str(listing), *plusargs],
                                cwd=ROOT, capture_output=True, text=True, timeout=TIMEOUT_S)
    except subprocess.TimeoutExpired:
        raise CheckError(f"the simulation ran past {TIMEOUT_S} s")
    except OSError as error:
        raise CheckError(f"cannot start the simulator: {error}")
    (out_dir / "sim.log").write_text(result.stdout + result.stderr)
    lines = [line for line in result.stdout.splitlines() if line.strip()]
    errors = [line for line in (result.stdout + result.stderr).splitlines()
              if re.search(r"^ERROR\b|\b[Ee]rror:", line)]
    passed = result.returncode == 0 and bool(lines) and lines[-1] == "PARITY PASS" and not errors
    return passed, result.returncode, lines, errors


def plant_fault(rtl_dir, out_dir, fault):
    fault_rtl = out_dir / "rtl"
    if fault_rtl.exists():
        shutil.rmtree(fault_rtl)
    shutil.copytree(rtl_dir, fault_rtl)
    path = fault_rtl / FAULT_FILE
    text = path.read_text()
    if text.count(fault["from"]) != 1:
        raise CheckError(f"the code for {fault['what']} is no longer in {FAULT_FILE}, so the fault cannot be planted")
    path.write_text(text.replace(fault["from"], fault["to"]))
    return fault_rtl


def main():
    parser = argparse.ArgumentParser(description="Checks the lane parity registers at the ring engine's ports.")
    parser.add_argument("--rtl-root", default="build/eco/src",
                        help="folder that holds the patched rtl folder to simulate")
    parser.add_argument("--out", default="build/own_eco/parity", help="output folder")
    parser.add_argument("--self-test", action="store_true",
                        help="also run copies with a planted fault in the parity registers, which must fail")
    parser.add_argument("--lane-bits", action="store_true",
                        help="also check the lane error bits 4:1 of RING_PARITY, which the metal change adds")
    args = parser.parse_args()
    out_dir = (ROOT / args.out).resolve()
    rtl_dir = (ROOT / args.rtl_root / "rtl").resolve()
    plusargs = ["+lane_bits"] if args.lane_bits else []
    faults = FAULTS + LANE_FAULTS if args.lane_bits else FAULTS

    try:
        if not rtl_dir.is_dir():
            raise CheckError(f"no RTL folder {rtl_dir}")
        if args.lane_bits:
            say("with the lane error bits of RING_PARITY")
        passed, code, lines, errors = simulate(rtl_dir, out_dir / "design", plusargs)
        for line in lines:
            if line.startswith("parity:") or line.startswith("ERROR"):
                print(f"  {line}", flush=True)
        for line in errors:
            if not line.startswith("ERROR"):
                print(f"  {line}", flush=True)
        say(f"design {'passed' if passed else 'FAILED'} (simulator exit {code}, log {out_dir / 'design/sim.log'})")

        # Every planted fault must fail the run on the check that covers it
        caught = True
        if args.self_test:
            for fault in faults:
                fault_dir = out_dir / fault["name"]
                fault_rtl = plant_fault(rtl_dir, fault_dir, fault)
                say(f"self-test: {FAULT_FILE} with {fault['what']}, in {fault_rtl}")
                fault_passed, fault_code, _, fault_errors = simulate(fault_rtl, fault_dir, plusargs)
                named = [line for line in fault_errors if fault["caught_by"] in line]
                for line in (named or fault_errors)[:2]:
                    print(f"  {line}", flush=True)
                this_caught = not fault_passed and bool(named)
                say(f"self-test {'caught' if this_caught else 'MISSED'} {fault['what']} "
                    f"(simulator exit {fault_code}, {len(fault_errors)} error lines, "
                    f"{len(named)} naming it)")
                caught = caught and this_caught
    except CheckError as error:
        say(f"FAIL: {error}")
        return 2

    if passed and caught:
        print("PARITY CHECK PASSED", flush=True)
        return 0
    print("PARITY CHECK FAILED", flush=True)
    return 1


if __name__ == "__main__":
    sys.exit(main())
