#!/usr/bin/env python3
import argparse
import os
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
HARNESS = ROOT / "tests" / "gates"


def fail(message):
    print(f"FAIL {message}")
    print("FOUR STATE FAIL")
    sys.exit(1)


def run(command, log, cwd):
    # a hung simulation fails the check
    with open(log, "w") as out:
        try:
            result = subprocess.run(command, cwd=cwd, stdout=out, stderr=subprocess.STDOUT, timeout=1200)
        except subprocess.TimeoutExpired:
            fail(f"{command[0]} ran past 1200 s, see {log}")
    text = Path(log).read_text()
    if result.returncode:
        print(text[-3000:])
        fail(f"{command[0]} ended with code {result.returncode}, see {log}")
    return text


def main():
    parser = argparse.ArgumentParser(description="four-state reset simulation of the gate netlist")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--work", required=True)
    args = parser.parse_args()

    work = Path(args.work).resolve()
    work.mkdir(parents=True, exist_ok=True)
    netlist = Path(args.netlist).resolve()
    if not netlist.is_file():
        fail(f"no netlist {netlist}")
    models = Path(os.environ["PDK_ROOT"]) / "sky130A" / "libs.ref" / "sky130_fd_sc_hd" / "verilog"

    # the SRAM read ports give x, as an unwritten macro would
    start = time.monotonic()
    run(["iverilog", "-g2005", "-DFUNCTIONAL", "-DUNIT_DELAY=#1", "-DSRAM_OUTPUT=1'bx",
         "-o", str(work / "four_state.vvp"), str(models / "primitives.v"), str(models / "sky130_fd_sc_hd.v"),
         str(HARNESS / "sram_stubs.v"), str(netlist), str(HARNESS / "four_state_tb.v")],
        work / "four_state_compile.log", work)
    report = run(["vvp", "-n", str(work / "four_state.vvp")], work / "four_state_sim.log", work)
    print(report, end="")
    print(f"{netlist.name}: {time.monotonic() - start:.0f} s")

    lines = report.splitlines()
    if "FOUR STATE PASS" in lines and not any(line.startswith("FAIL") for line in lines):
        return
    if "FOUR STATE FAIL" not in lines:
        fail("the simulation gave no verdict")
    sys.exit(1)


if __name__ == "__main__":
    main()
