import argparse
import json
import re
import subprocess
import sys
from pathlib import Path

# steady-state windows, between figures that the bench prints
# The workload window opens 12,000 core cycles after estimation starts and closes once chains 0 and 1 have had a new
# set. The idle window opens 200 core cycles after clk_tx stops and closes after the ring traffic that follows.
WINDOWS = {
    "workload": ("load_start_ns", "load_end_ns"),
    "idle": ("idle_start_ns", "idle_end_ns"),
}

SCOPE = ["txiq_power_tb", "u_bench", "dut"]


def bench_arguments(design, run):
    for entry in design["bench"]["plusargs"]:
        if f"+test={run}" in entry.split():
            period = design["clocks"][0]["period_ns"]
            return entry.split() + [f"+period_ns={period}"]
    sys.exit(f"activity: design.json has no bench run +test={run}")


def simulate(binary, arguments, log):
    with open(log, "w") as out:
        result = subprocess.run([str(binary)] + arguments, stdout=out, stderr=subprocess.STDOUT)
    return result.returncode, Path(log).read_text()


def figures(text):
    return {name: int(value) for name, value in re.findall(r"^FIGURE (\w+) (-?\d+)$", text, re.M)}


# nets of the netlist's top level, and the ports of each cell instance under it
# The simulation is of the gate netlist, so every scope one level below the design is a cell, and its nets are the
# cell's pins and the wires inside the kit's model. Scopes further down are inside the models and are skipped.
def read_saif(path):
    stack = []
    in_net = False
    nets = {}
    pins = {}
    duration = None
    for line in open(path):
        text = line.strip()
        if text.startswith("(DURATION"):
            duration = int(text.split()[1].rstrip(")"))
        elif text.startswith("(INSTANCE"):
            stack.append(text.split(None, 1)[1].replace("\\", ""))
        elif text == "(NET":
            in_net = True
        elif text == ")":
            if in_net:
                in_net = False
            elif stack:
                stack.pop()
        elif in_net:
            match = re.match(r"\((\S+) \(T0 (\d+)\) \(T1 (\d+)\).*\(TC (\d+)\)\)$", text)
            if not match:
                sys.exit(f"activity: unexpected SAIF line: {text}")
            if stack[: len(SCOPE)] != SCOPE:
                continue
            name = match.group(1).replace("\\", "")
            counts = (int(match.group(4)), int(match.group(3)))
            if len(stack) == len(SCOPE):
                nets[name] = counts
            elif len(stack) == len(SCOPE) + 1:
                pins[f"{stack[-1]}/{name}"] = counts
    if stack or duration is None:
        sys.exit(f"activity: {path} is incomplete")
    return nets, pins


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--run", required=True, choices=sorted(WINDOWS))
    parser.add_argument("--binary", required=True, type=Path)
    parser.add_argument("--out", required=True, type=Path)
    args = parser.parse_args()

    design = json.load(open("design.json"))
    arguments = bench_arguments(design, args.run)
    args.out.mkdir(parents=True, exist_ok=True)

    # whole run: it must pass, and it gives the window
    code, text = simulate(args.binary, arguments, args.out / f"{args.run}_bench.log")
    if code != 0 or "BENCH FAIL" in text or not re.search(r"^BENCH PASS$", text, re.M):
        sys.exit(f"activity: bench run {' '.join(arguments)} did not pass")
    start_name, end_name = WINDOWS[args.run]
    found = figures(text)
    if start_name not in found or end_name not in found:
        sys.exit(f"activity: the {args.run} run printed no {start_name} and {end_name}")
    start, end = found[start_name], found[end_name]

    # same run again, dumping from the start of the window and ending at its close
    saif = args.out / f"{args.run}.saif"
    window = [f"+power_from_ns={start}", f"+power_to_ns={end}", f"+power_saif={saif}"]
    code, text = simulate(args.binary, arguments + window, args.out / f"{args.run}_window.log")
    if code != 0 or f"POWER WINDOW {start:.1f} {end:.1f}" not in text:
        sys.exit(f"activity: the {args.run} run did not reach the end of its window")
    if figures(text).get(start_name) != start:
        sys.exit(f"activity: the second {args.run} run is not the same as the first")

    # toggle rate per ns and duty of every top-level net and cell pin
    # T0 also counts the time before the dump, so the high time alone gives the duty.
    nets, pins = read_saif(saif)
    if not pins:
        sys.exit(f"activity: {saif} has no cell under {'/'.join(SCOPE)}")
    window_ns = end - start
    table = args.out / f"{args.run}.activity"
    with open(table, "w") as out:
        out.write(f"window {args.run} {start} {end}\n")
        for kind, entries in (("net", nets), ("pin", pins)):
            for name in sorted(entries):
                toggles, high_ps = entries[name]
                duty = min(1.0, high_ps / 1000.0 / window_ns)
                out.write(f"{kind} {name} {toggles / window_ns:.6g} {duty:.4f}\n")
    print(f"{args.run}: {start} to {end} ns, {len(nets)} nets and {len(pins)} cell pins written to {table}")


if __name__ == "__main__":
    main()
