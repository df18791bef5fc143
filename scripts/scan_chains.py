#!/usr/bin/env python3

import re
import sys
from collections import defaultdict

PIN = re.compile(r"\.(\w+)\s*\(\s*(\\\S+|[^\s()]*)\s*\)")
INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*)\)\s*$", re.S)
ASSIGN = re.compile(r"^\s*assign\s+(\\\S+|\S+)\s*=\s*(\\\S+|\S+)\s*$", re.S)
BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^(INV|CKINV)")


def net_name(text):
    return text[1:] if text.startswith("\\") else text


class Netlist:
    def __init__(self, path):
        text = open(path).read()
        text = re.sub(r"//[^\n]*", "", text)
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        self.alias = {}
        self.cells = {}
        self.loads = defaultdict(list)
        body = text[text.index(");") + 2:]
        for statement in body.split(";"):
            assign = ASSIGN.match(statement)
            if assign:
                self.join(net_name(assign.group(1)), net_name(assign.group(2)))
                continue
            instance = INSTANCE.match(statement)
            if not instance or instance.group(1) in ("input", "output", "wire", "module"):
                continue
            master, name = instance.group(1), net_name(instance.group(2))
            pins = {pin: net_name(net) for pin, net in PIN.findall(instance.group(3)) if net}
            self.cells[name] = (master, pins)
        for name, (master, pins) in self.cells.items():
            for pin, net in pins.items():
                if pin in ("A", "SI"):
                    self.loads[self.find(net)].append((name, pin))

    def find(self, net):
        while net in self.alias:
            net = self.alias[net]
        return net

    def join(self, first, second):
        first, second = self.find(first), self.find(second)
        if first != second:
            self.alias[first] = second

    def next_stages(self, net, inverted=0, seen=None):
        """Scan inputs and buffer ends reached from a net through buffers and inverters."""
        seen = set() if seen is None else seen
        net = self.find(net)
        if net in seen:
            return []
        seen.add(net)
        found = [("net", net, inverted)]
        for name, pin in self.loads[net]:
            master, pins = self.cells[name]
            if pin == "SI":
                found.append(("flop", name, inverted))
            elif BUFFER.match(master) and "Y" in pins:
                found += self.next_stages(pins["Y"], inverted, seen)
            elif INVERTER.match(master) and "Y" in pins:
                found += self.next_stages(pins["Y"], inverted ^ 1, seen)
        return found


def trace(netlist, chain):
    net = f"scan_in[{chain}]"
    end = netlist.find(f"scan_out[{chain}]")
    length = 0
    inverted = 0
    while True:
        stages = netlist.next_stages(net)
        flops = [stage for stage in stages if stage[0] == "flop"]
        ends = [stage for stage in stages if stage[0] == "net" and stage[1] == end]
        if ends and not flops:
            return length, inverted ^ ends[0][2]
        if len(flops) != 1 or ends:
            raise SystemExit(f"chain {chain}: {len(flops)} scan inputs and {len(ends)} scan_out "
                             f"behind {net} after {length} flops")
        name, inversion = flops[0][1], flops[0][2]
        master, pins = netlist.cells[name]
        output = "QN" if "QN" in pins else "Q"
        if output not in pins:
            raise SystemExit(f"chain {chain}: {name} ({master}) drives nothing")
        inverted ^= inversion ^ (output == "QN")
        length += 1
        net = pins[output]


def main():
    if len(sys.argv) != 3:
        raise SystemExit("usage: scan_chains.py NETLIST OUTPUT")
    netlist = Netlist(sys.argv[1])
    chains = 0
    while netlist.find(f"scan_in[{chains}]") in netlist.loads:
        chains += 1
    if chains == 0:
        raise SystemExit(f"no scan_in ports with loads in {sys.argv[1]}")
    scan_flops = sum(1 for master, pins in netlist.cells.values() if "SI" in pins)
    words = []
    total = 0
    for chain in range(chains):
        length, inverted = trace(netlist, chain)
        print(f"chain {chain:2d}: {length:4d} flops, {'inverting' if inverted else 'not inverting'}")
        # the bench reads the flop count shifted left by one, with bit 0 set for an inverting chain
        words.append(f"{(length << 1) | inverted:05x}")
        total += length
    print(f"{chains} chains hold {total} of {scan_flops} scan flops")
    with open(sys.argv[2], "w") as output:
        output.write("\n".join(words) + "\n")


if __name__ == "__main__":
    main()
