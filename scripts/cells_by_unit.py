#!/usr/bin/env python3
"""Placed cells of a layout by unit, from its DEF: python3 scripts/cells_by_unit.py FINAL.def"""
import collections
import re
import sys

UNITS = [
    ("sample input", r"u_core/u_sample_input/"),
    ("window control", r"u_core/u_window_ctrl/"),
    ("oscillator", r"u_core/g_tone\[\d\]\.u_tone/u_nco/"),
    ("mixer", r"u_core/g_tone\[\d\]\.u_tone/u_mix_[cs]\d/"),
    ("boxcar", r"u_core/g_tone\[\d\]\.u_tone/u_boxcar/"),
    ("live integrator", r"u_core/g_tone\[\d\]\.u_tone/u_integrator/"),
    ("statistics unit", r"u_core/g_tone\[\d\]\.u_tone/u_calib/u_(stats|sum_mem|power_mem)/"),
    ("kernel solver", r"u_core/g_tone\[\d\]\.u_tone/u_calib/u_(solver|kernel_mem)/"),
    ("calibration control", r"u_core/g_tone\[\d\]\.u_tone/u_calib/"),
    ("tone slice", r"u_core/g_tone\[\d\]\.u_tone/"),
    ("core", r"u_core/"),
    ("AHB slave and registers", r"u_ahb_regs/"),
    ("clock and reset", r"u_clock_reset/"),
    ("core link", r"u_core_link/"),
    ("top level", r"_\d+_$"),
]
ADDED = [
    ("spare cells", r"spare_\d+_\d+_"),
    ("hold cells", r"hold\d+$"),
    ("clock tree", r"(clkbuf|clk_|scan_clk_delay|divider_load)"),
    ("setup repair", r"(rebuffer|remap|split|clone)\d+"),
    ("port buffers", r"(input|output|port)(\d|_)"),
    ("slew repair", r"load_slew\d+"),
]
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")


def block_prefix(names):
    """The levels above the one that holds the clock unit: none in qrx, u_qrx/ in qrx3."""
    for name in names:
        match = re.match(r"(.*/)?u_clock_reset/", name)
        if match:
            return match.group(1) or ""
    return ""


def unit_of(name, prefix=""):
    if prefix and name.startswith(prefix):
        name = name[len(prefix):]
    for unit, pattern in UNITS + ADDED:
        if re.match(pattern, name):
            return unit
    return "other"


def main(path):
    counts = collections.Counter()
    macros = 0
    inside = False
    cells = []
    with open(path) as def_file:
        for line in def_file:
            if line.startswith("COMPONENTS"):
                inside = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            fields = line.split()
            if not inside or len(fields) < 3 or fields[0] != "-":
                continue
            name = fields[1].replace("\\", "")
            master = fields[2]
            if PHYSICAL.match(master):
                continue
            if master.startswith("fake"):
                macros += 1
                continue
            cells.append(name)
    prefix = block_prefix(cells)
    for name in cells:
        counts[unit_of(name, prefix)] += 1
    for unit, _ in UNITS + ADDED + [("other", "")]:
        if counts[unit]:
            print(f"{unit}\t{counts[unit]}")
    print(f"total\t{sum(counts.values())}")
    print(f"macros\t{macros}")


if __name__ == "__main__":
    main(sys.argv[1])
