#!/usr/bin/env python3
"""Power of a sign-off run by group and by unit, from its power/instances.tsv and report.json:
python3 scripts/power_by_unit.py SIGNOFF_OUT"""
import collections
import json
import re
import sys

from cells_by_unit import ADDED, UNITS, block_prefix, unit_of

MEMORY = re.compile(r"^fake")
CLOCK_GATE = re.compile(r"^ICG")
REGISTER = re.compile(r"^(DFF|SDF|DHL|DLL|ASYNC)")
CLOCK_CELL = re.compile(r"(clkbuf|clk_|scan_clk_delay|divider_load|u_clock_mux|u_clock_reset/u_gate_)")


def group_of(name, cell):
    if MEMORY.match(cell):
        return "memories"
    if CLOCK_GATE.match(cell) or re.search(r"(clkbuf|clk_|scan_clk_delay)", name):
        return "clock network"
    if REGISTER.match(cell):
        return "registers"
    return "combinational logic"


def main(out):
    report = json.load(open(f"{out}/report.json"))
    figures = report["figures"]
    groups = collections.defaultdict(lambda: [0.0, 0.0, 0.0])
    units = collections.defaultdict(lambda: collections.Counter())
    memories = collections.defaultdict(lambda: [0.0, 0.0, 0])
    with open(f"{out}/power/instances.tsv") as table:
        next(table)
        rows = [line.rstrip("\n").split("\t") for line in table]
    prefix = block_prefix(row[0] for row in rows)
    for name, cell, internal, switching, leakage, total in rows:
        internal, switching, leakage = float(internal), float(switching), float(leakage)
        group = groups[group_of(name, cell)]
        group[0] += internal + switching
        group[1] += leakage
        unit = unit_of(name, prefix)
        units[unit][group_of(name, cell)] += (internal + switching + leakage) * 1e3
        if MEMORY.match(cell):
            kind = re.sub(r".*/u_(\w+)_mem/u_macro$", r"\1", name)
            memories[kind][0] += (internal + switching) * 1e3
            memories[kind][1] += leakage * 1e3
            memories[kind][2] += 1
    macro_added = figures["macro_power_mw"] - 1e3 * sum(groups["memories"][:2])

    print(f"power_mw\t{figures['power_mw']:.2f}")
    print(f"leakage_mw\t{figures['leakage_power_mw']:.2f}")
    print(f"workload_ns\t{figures['workload_ns']:.0f}")
    print("group\tdynamic_mw\tleakage_mw\ttotal_mw")
    for name in ("memories", "registers", "combinational logic", "clock network"):
        dynamic, leakage, _ = groups[name]
        print(f"{name}\t{dynamic * 1e3:.2f}\t{leakage * 1e3:.2f}\t{(dynamic + leakage) * 1e3:.2f}")
    print(f"memories, stated power added\t\t\t{macro_added:.2f}")
    print("memory\tinstances\tdynamic_mw_each\tleakage_mw_each")
    for kind, (dynamic, leakage, count) in sorted(memories.items()):
        print(f"{kind}\t{count}\t{dynamic / count:.3f}\t{leakage / count:.3f}")
    print("unit\tregisters_mw\tcombinational_mw\tclock_mw\tmemories_mw\ttotal_mw")
    for unit, _ in UNITS + ADDED + [("other", "")]:
        parts = units.get(unit)
        if not parts:
            continue
        print(f"{unit}\t{parts['registers']:.2f}\t{parts['combinational logic']:.2f}\t"
              f"{parts['clock network']:.2f}\t{parts['memories']:.2f}\t{sum(parts.values()):.2f}")


if __name__ == "__main__":
    main(sys.argv[1].rstrip("/"))
