#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
HARNESS = ROOT / "tests" / "gates"

# the shortest stretch of scan_out that must repeat scan_in before a length counts as measured
MINIMUM_MATCH = 64

REGISTER = re.compile(r"^\s*sky130_fd_sc_hd__s?df\w+\s+\\?(\S+)", re.M)


def fail(message):
    print(f"FAIL {message}")
    print("SCAN SHIFT FAIL")
    sys.exit(1)


def read_chains(path):
    chains = {}
    current = None
    for line in Path(path).read_text().splitlines():
        line = line.strip()
        if not line:
            continue
        header = re.fullmatch(r"chain (\d+) (\w+) (\d+)", line)
        if header:
            current = int(header.group(1))
            chains[current] = {"domain": header.group(2), "length": int(header.group(3)), "registers": []}
        elif current is None:
            fail(f"{path}: register before the first chain header")
        else:
            # the flow writes Tcl-escaped names
            chains[current]["registers"].append(re.sub(r"\\(.)", r"\1", line))
    if sorted(chains) != list(range(9)):
        fail(f"{path}: chains {sorted(chains)} instead of 0 to 8")
    for number, chain in chains.items():
        if len(chain["registers"]) != chain["length"]:
            fail(f"chain {number}: header gives {chain['length']} registers, the list has {len(chain['registers'])}")
    return chains


def kit_models():
    models = Path(os.environ["PDK_ROOT"]) / "sky130A" / "libs.ref" / "sky130_fd_sc_hd" / "verilog"
    return [str(models / "primitives.v"), str(models / "sky130_fd_sc_hd.v")]


def run(command, log, cwd):
    # a hung simulation fails the check
    with open(log, "w") as out:
        try:
            result = subprocess.run(command, cwd=cwd, stdout=out, stderr=subprocess.STDOUT, timeout=2400)
        except subprocess.TimeoutExpired:
            fail(f"{command[0]} ran past 2400 s, see {log}")
    if result.returncode:
        print(Path(log).read_text()[-3000:])
        fail(f"{command[0]} ended with code {result.returncode}, see {log}")


def measured_length(scan_in, scan_out):
    cycles = len(scan_in)
    for lag in range(cycles - MINIMUM_MATCH + 1):
        if all(scan_out[k] == scan_in[k - lag] for k in range(lag, cycles)):
            return lag
    return None


def main():
    parser = argparse.ArgumentParser(description="scan shift simulation of the gate netlist")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--work", required=True)
    args = parser.parse_args()

    work = Path(args.work).resolve()
    work.mkdir(parents=True, exist_ok=True)
    netlist = Path(args.netlist).resolve()
    if not netlist.is_file():
        fail(f"no netlist {netlist}")
    chains = read_chains(args.chains)

    # every register of the netlist belongs to a chain
    registers = {match.group(1) for match in REGISTER.finditer(netlist.read_text())}
    listed = {name for chain in chains.values() for name in chain["registers"]}
    outside = sorted(registers - listed)
    unknown = sorted(listed - registers)
    print(f"{len(registers)} registers in the netlist, {len(listed)} in the scan chain list")
    for name in outside[:20]:
        print(f"FAIL register {name} is in no chain")
    for name in unknown[:20]:
        print(f"FAIL {name} of the scan chain list is no register of the netlist")
    if outside or unknown:
        fail(f"{len(outside)} registers in no chain, {len(unknown)} listed names not found")

    # shift long enough that every chain returns more bits than it holds
    longest = max(chain["length"] for chain in chains.values())
    cycles = 2 * longest + MINIMUM_MATCH

    # probes of every chain register, read after the last edge
    with open(work / "chain_probes.vh", "w") as probes:
        for number, chain in chains.items():
            for position, name in enumerate(chain["registers"], 1):
                probes.write(f'$fdisplay(registers, "{number} {position} %b", dut.\\{name} .Q);\n')

    start = time.monotonic()
    run(["iverilog", "-g2005", "-DFUNCTIONAL", "-DUNIT_DELAY=#1", "-DSRAM_OUTPUT=1'b0", "-I", str(work),
         "-o", str(work / "scan_shift.vvp"), *kit_models(), str(HARNESS / "sram_stubs.v"), str(netlist),
         str(HARNESS / "scan_shift_tb.v")], work / "scan_shift_compile.log", work)
    for stale in ("scan_trace.txt", "scan_registers.txt"):
        (work / stale).unlink(missing_ok=True)
    run(["vvp", "-n", str(work / "scan_shift.vvp"), f"+cycles={cycles}"], work / "scan_shift_sim.log", work)
    elapsed = time.monotonic() - start

    # trace columns: cycle, scan_in[8:0], scan_out[8:0]
    scan_in = {number: [] for number in chains}
    scan_out = {number: [] for number in chains}
    for line in (work / "scan_trace.txt").read_text().splitlines():
        _, inputs, outputs = line.split()
        for number in chains:
            scan_in[number].append(inputs[8 - number])
            scan_out[number].append(outputs[8 - number])
    if len(scan_in[0]) != cycles:
        fail(f"the simulation traced {len(scan_in[0])} of {cycles} cycles")

    # register j of a chain must hold the bit shifted in j edges before the end
    held = {number: {} for number in chains}
    for line in (work / "scan_registers.txt").read_text().splitlines():
        number, position, value = line.split()
        held[int(number)][int(position)] = value

    print(f"{cycles} clk_scan cycles of 40 ns on {netlist.name}, {elapsed:.0f} s")
    print(f"{'chain':>5}  {'domain':6}  {'listed':>6}  {'measured':>8}  {'registers in order':>18}  result")
    failures = []
    for number, chain in chains.items():
        label = f"chain {number} ({chain['domain']})"
        length = measured_length(scan_in[number], scan_out[number])
        misplaced = [position for position in range(1, chain["length"] + 1)
                     if held[number].get(position) != scan_in[number][cycles - position]]
        problem = None
        if length is None:
            problem = f"{label}: scan_out never returns the scan_in pattern"
            if misplaced:
                problem += (f", first register out of step at position {misplaced[0]}: "
                            f"{chain['registers'][misplaced[0] - 1]}")
            else:
                problem += ", though every register holds its bit"
        elif length != chain["length"]:
            problem = f"{label}: measured length {length}, scan chain list gives {chain['length']}"
        elif misplaced:
            problem = (f"{label}: register at position {misplaced[0]} ({chain['registers'][misplaced[0] - 1]}) "
                       f"is not where the list puts it")
        if problem:
            failures.append(problem)
        print(f"{number:>5}  {chain['domain']:6}  {chain['length']:>6}  {'-' if length is None else length:>8}  "
              f"{chain['length'] - len(misplaced):>8} of {chain['length']:<6}  {'FAIL' if problem else 'PASS'}")

    for failure in failures:
        print(f"FAIL {failure}")
    if failures:
        print("SCAN SHIFT FAIL")
        sys.exit(1)
    print("SCAN SHIFT PASS")


if __name__ == "__main__":
    main()
