#!/usr/bin/env python3
"""Clock gating of a sign-off run: registers behind each clock gate, each gate's enable rate, and
each memory's clock and access rates, from the final netlist and the workload's activity:
python3 scripts/gating_table.py FINAL.v SIGNOFF_OUT"""
import collections
import json
import re
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
GRADES = ROOT / "constraints" / "grades.tcl"
INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\(\s*(\\\S+\s|[^()\s]+)\s*\)")
OUTPUTS = {"Y", "GCLK", "QN", "Q", "CON", "SN", "H", "L"}
# clock pin, its clock, and the pins whose time high gives the read and the write rate
MEMORY_PINS = {"fakeram_256x64": [("clk", "clk_half", "ce_in", "we_in")],
               "fakeregfile_128x64": [("rclk", "clk_smp", "ren_in", None), ("wclk", "clk_qtr", None, "wen_in")]}


def plain(name):
    return name.strip().lstrip("\\").replace("\\", "")


def fail(message):
    raise SystemExit(f"gating_table: {message}")


def grade_rates(out):
    report_path = Path(out) / "report.json"
    try:
        figures = json.loads(report_path.read_text())["figures"]
        periods = {port: float(figures[f"period_{port}_ns"]) for port in ("clk_smp", "hclk")}
    except (OSError, ValueError, KeyError, TypeError) as error:
        fail(f"no clock periods in the sign-off report {report_path}: {error}")

    # The rate is the grade's name in MHz, not one over the period, because 909 ps is 1.1 GHz rounded.
    try:
        grades = re.findall(r"^\s*(\d+)\s*\{clk_smp\s+([\d.]+)", GRADES.read_text(), re.M)
    except OSError as error:
        fail(f"grades table: {error}")
    matches = [int(grade) for grade, period in grades if abs(float(period) - 1000 * periods["clk_smp"]) < 0.5]
    if len(matches) != 1:
        fail(f"clk_smp at {periods['clk_smp']} ns in {report_path} is no grade of {GRADES}")
    smp = matches[0] * 1e6
    return {"clk_smp": smp, "clk_half": smp / 2, "clk_qtr": smp / 4, "hclk": 1e9 / periods["hclk"]}


def read_netlist(path):
    text = open(path).read()
    cells = {}
    driver = {}
    for cell, name, body in INSTANCE.findall(text):
        if cell in ("module", "input", "output", "wire"):
            continue
        pins = {pin: plain(net) for pin, net in PIN.findall(body)}
        cells[plain(name)] = (cell, pins)
        for pin, net in pins.items():
            if pin in OUTPUTS:
                driver[net] = (plain(name), pin)
    return cells, driver


def read_activity(path):
    activity = {}
    pattern = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}')
    for line in open(path):
        found = pattern.match(line)
        if found:
            activity[found.group(1).replace("\\", "")] = (float(found.group(2)), float(found.group(3)))
    return activity


def pin_activity(activity, instance, pin):
    key = instance.replace("/", ".") + "." + pin
    if key not in activity:
        raise SystemExit(f"no activity for {key}")
    return activity[key]


def main(netlist, out):
    clock_rates = grade_rates(out)
    cells, driver = read_netlist(netlist)
    activity = read_activity(f"{out}/activity/activity.tcl")
    registers = [name for name, (cell, _) in cells.items() if re.match(r"^(DFF|SDF|ASYNC)", cell)]

    # each register's clock traced back through buffers and inverters to a gate or a root
    behind = collections.Counter()
    for name in registers:
        net = cells[name][1].get("CLK")
        source = None
        while net in driver:
            instance, pin = driver[net]
            cell, pins = cells[instance]
            if cell.startswith("ICG"):
                source = instance
                break
            if not re.match(r"^(BUF|INV|HB|CKINV)", cell):
                break
            net = pins.get("A")
        behind[source] += 1
    gated = sum(count for source, count in behind.items() if source)
    print(f"registers\t{len(registers)}")
    print(f"behind a clock gate\t{gated}\t{100.0 * gated / len(registers):.1f}%")
    print("gate\tregisters\tenable_duty")
    for source, count in sorted(behind.items(), key=lambda item: (item[0] is None, item[0] or "")):
        if source is None:
            continue
        duty = pin_activity(activity, source, "ENA")[1]
        print(f"{source}\t{count}\t{duty:.4f}")

    # memories: clock edges and accesses per cycle of the clock that feeds them
    # A statistics memory writes when both enables are high and reads when only the first is,
    # and the enables change only at its clock's edges, so their time high counts the cycles.
    print("memory\tclock_pin\tclock\tedges_per_cycle\treads_per_cycle\twrites_per_cycle")
    for name, (cell, pins) in sorted(cells.items()):
        for clock_pin, clock, enable_pin, write_pin in MEMORY_PINS.get(cell, []):
            edges = pin_activity(activity, name, clock_pin)[0] / 2 / clock_rates[clock]
            write = pin_activity(activity, name, write_pin)[1] if write_pin else 0.0
            read = pin_activity(activity, name, enable_pin)[1] - write if enable_pin else 0.0
            print(f"{name}\t{clock_pin}\t{clock}\t{edges:.4f}\t{read:.4f}\t{write:.4f}")


if __name__ == "__main__":
    main(sys.argv[1], sys.argv[2].rstrip("/"))
