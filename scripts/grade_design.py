#!/usr/bin/env python3
"""Writes the design description of each block at each speed grade from the grades table, or checks them."""
import argparse
import json
import os
import re
import sys

# design.json is the four-tone block at 1.1 GHz and the template of every other description
BLOCKS = {
    "qrx": {"1100": "design.json", "1200": "design_1200.json"},
    "qrx3": {"1100": "design_qrx3.json", "1200": "design_qrx3_1200.json"},
}

# the three-tone top wraps the four-tone one, and the bench takes its tone count from the define
THREE_TONE_TOP = "rtl/qrx3.sv"
THREE_TONE_DEFINE = "QRX3"


def read_grades(path):
    text = open(path).read()
    body = re.search(r"set\s+qrx_grades\s*\{(.*)\}", text, re.S)
    if not body:
        raise ValueError(f"{path}: no 'set qrx_grades {{...}}' table")
    grades = {}
    for line in body.group(1).splitlines():
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        match = re.fullmatch(r"(\d+)\s*\{([^}]*)\}", line)
        if not match:
            raise ValueError(f"{path}: unread line in the grades table: {line!r}")
        words = match.group(2).split()
        if len(words) % 2:
            raise ValueError(f"{path}: odd key and value list for grade {match.group(1)}")
        entry = dict(zip(words[0::2], words[1::2]))
        if "clk_smp" not in entry:
            raise ValueError(f"{path}: grade {match.group(1)} has no clk_smp period")
        grades[match.group(1)] = {key: float(value) for key, value in entry.items()}
    return grades


def three_tone(design):
    if design["top"] != "qrx":
        raise ValueError(f"design.json has top {design['top']!r}, expected 'qrx'")
    if THREE_TONE_TOP in design["files"]:
        raise ValueError(f"design.json already lists {THREE_TONE_TOP}")
    design["top"] = "qrx3"
    design["files"] = design["files"] + [THREE_TONE_TOP]
    bench = {}
    for key, value in design["bench"].items():
        bench[key] = value
        if key == "inc":
            bench["defines"] = [THREE_TONE_DEFINE]
    if "defines" in design["bench"] or "defines" not in bench:
        raise ValueError("the bench of design.json must have an \"inc\" list and no \"defines\"")
    design["bench"] = bench
    return design


def description(template, block, grade, period_ps):
    design = json.loads(json.dumps(template))
    period_ns = round(period_ps / 1000.0, 6)
    seen = False
    for clock in design["clocks"]:
        if clock["port"] == "clk_smp":
            clock["period_ns"] = period_ns
            clock["target_ns"] = period_ns
            seen = True
    if not seen:
        raise ValueError("design.json has no clock clk_smp")
    if design["clocks"][0]["port"] != "clk_smp":
        raise ValueError("clk_smp must be the first clock, whose period the bench applies")
    design["flow"]["sdc"] = [f"constraints/qrx_func_{grade}.sdc"]
    if block == "qrx3":
        design = three_tone(design)
    return json.dumps(design, indent=2) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("action", choices=["write", "check"])
    parser.add_argument("--root", default=os.path.join(os.path.dirname(__file__), ".."))
    parser.add_argument("--grades", default="constraints/grades.tcl")
    args = parser.parse_args()
    root = os.path.abspath(args.root)
    try:
        grades = read_grades(os.path.join(root, args.grades))
        template = json.load(open(os.path.join(root, "design.json")))
        wanted = {}
        for block, names in BLOCKS.items():
            if set(grades) != set(names):
                raise ValueError(f"grades in the table {sorted(grades)}, expected {sorted(names)}")
            for grade, name in names.items():
                wanted[name] = description(template, block, grade, grades[grade]["clk_smp"])
    except (OSError, ValueError, KeyError, TypeError, json.JSONDecodeError) as error:
        print(f"FAIL: {error}")
        return 1
    status = 0
    for name, text in wanted.items():
        path = os.path.join(root, name)
        if args.action == "write":
            open(path, "w").write(text)
            print(f"wrote {name}")
            continue
        have = open(path).read() if os.path.exists(path) else None
        if have != text:
            print(f"FAIL: {name} differs from the description that constraints/grades.tcl gives")
            status = 1
    if args.action == "check" and status == 0:
        print("PASS: " + ", ".join(f"{name} clk_smp {grades[grade]['clk_smp']:g} ps"
                                   for names in BLOCKS.values() for grade, name in sorted(names.items())))
    return status


if __name__ == "__main__":
    sys.exit(main())
