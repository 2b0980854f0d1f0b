#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

INSTANCE = re.compile(r"\s*(sky130_\w+)\s+(\\\S+ |\S+)\s*\((.*)\)\s*", re.S)
PIN = re.compile(r"\.(\w+)\(([^()]*)\)")
PASS_THROUGH = re.compile(r"__(buf|clkbuf|dlygate\w+|clkdlybuf4s\w+|inv|clkinv)_\d+$")


def plain(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


class Netlist:
    def __init__(self, path):
        self.text = Path(path).read_text()
        self.instances = {}
        self.drivers = {}
        start = 0
        for end in (match.start() for match in re.finditer(";", self.text)):
            match = INSTANCE.fullmatch(self.text, start, end)
            if match:
                master, name = match.group(1), plain(match.group(2))
                pins = {pin.group(1): (pin.start(2), pin.end(2)) for pin in PIN.finditer(self.text, match.start(3), match.end(3))}
                self.instances[name] = (master, pins)
                for pin in ("Q", "X", "Y"):
                    if pin in pins:
                        self.drivers[self.net(name, pin)] = name
            start = end + 1
        self.edits = []

    def net(self, instance, pin):
        # nets keep their escaping, because an escaped name may hold brackets
        begin, end = self.instances[instance][1][pin]
        return self.text[begin:end].strip()

    def connect(self, instance, pin, net):
        if instance not in self.instances:
            sys.exit(f"no instance {instance} in the netlist")
        if pin not in self.instances[instance][1]:
            sys.exit(f"{instance} has no connected pin {pin}")
        print(f"{instance} ({self.instances[instance][0]}): {pin} moved from {self.net(instance, pin)} to {net}")
        if net.startswith("\\"):
            net += " "
        self.edits.append((*self.instances[instance][1][pin], net))

    def flop_behind(self, port):
        net = port
        while net in self.drivers:
            instance = self.drivers[net]
            master = self.instances[instance][0]
            if "__sdf" in master or "__df" in master:
                return instance
            if not PASS_THROUGH.search(master):
                sys.exit(f"{port} is driven by {instance} ({master}), not by a register")
            net = self.net(instance, "A")
        sys.exit(f"no driver found for {net}")

    def write(self, path):
        text = self.text
        for begin, end, net in sorted(self.edits, reverse=True):
            text = text[:begin] + net + text[end:]
        Path(path).write_text(text)


def chain_registers(path, number):
    registers = []
    current = None
    for line in Path(path).read_text().splitlines():
        header = re.fullmatch(r"chain (\d+) \w+ \d+", line.strip())
        if header:
            current = int(header.group(1))
        elif current == number and line.strip():
            registers.append(re.sub(r"\\(.)", r"\1", line.strip()))
    if len(registers) < 3:
        sys.exit(f"chain {number} has too few registers to break")
    return registers


def main():
    parser = argparse.ArgumentParser(description="copy of a gate netlist with one scan or reset connection broken")
    parser.add_argument("kind", choices=["scan-tie", "scan-skip", "reset-port"])
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--chains")
    parser.add_argument("--chain", type=int)
    parser.add_argument("--port")
    args = parser.parse_args()

    netlist = Netlist(args.netlist)
    if args.kind == "reset-port":
        flop = netlist.flop_behind(args.port)
        pins = netlist.instances[flop][1]
        reset = next((pin for pin in ("RESET_B", "SET_B") if pin in pins), None)
        if reset is None:
            sys.exit(f"{flop} behind {args.port} has no reset")
        netlist.connect(flop, reset, "1'b1")
    else:
        registers = chain_registers(args.chains, args.chain)
        middle = len(registers) // 2
        if args.kind == "scan-tie":
            netlist.connect(registers[middle], "SCD", "1'b0")
        else:
            # the register before the middle one drops out of the chain
            netlist.connect(registers[middle], "SCD", netlist.net(registers[middle - 2], "Q"))
    netlist.write(args.out)


if __name__ == "__main__":
    main()
