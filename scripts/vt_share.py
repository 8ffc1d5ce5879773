#!/usr/bin/env python3
import re
import sys

INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")
CELL = re.compile(r"_ASAP7_75t_(SL|L|R)$")
KINDS = (
    ("clock tree", re.compile(r"^(clkbuf|clkload|clk_spine|clk_trim|clk_sram|cts)")),
    ("repair, hold and port buffers",
     re.compile(r"^(rebuffer|load_slew|split|hold|input|output|wire|remap|max_cap|max_length|partition_hold_|u_bank\d+_\d+$)")),
    ("logic from synthesis", re.compile(r"^_\d+_$")),
)


def kind_of(name):
    name = name.lstrip("\\")
    for kind, pattern in KINDS:
        if pattern.match(name):
            return kind
    unit = re.split(r"[./]", name)[0]
    return f"registers and gates of {unit}" if unit.startswith("u_") else "other named cells"


def main(path):
    try:
        text = open(path).read()
    except OSError as error:
        print(f"FAIL the netlist can't be read: {error}")
        return 1
    counts = {}
    for line in text.splitlines():
        match = INSTANCE.match(line)
        if not match:
            continue
        flavour = CELL.search(match.group(1))
        if not flavour:
            continue
        kind = kind_of(match.group(2))
        counts.setdefault(kind, {"L": 0, "R": 0, "SL": 0})[flavour.group(1)] += 1
    if not counts:
        print("FAIL no standard cell found in the netlist")
        return 1
    total = {flavour: sum(row[flavour] for row in counts.values()) for flavour in ("L", "R", "SL")}
    cells = sum(total.values())
    print(f"{path}: {cells} cells, LVT {100.0 * total['L'] / cells:.1f}%, SLVT {100.0 * total['SL'] / cells:.1f}%")
    print(f"  {'cells':40s} {'LVT':>7s} {'RVT':>7s} {'SLVT':>7s}")
    for kind, row in sorted(counts.items(), key=lambda item: -(item[1]["L"] + item[1]["SL"])):
        print(f"  {kind:40s} {row['L']:7d} {row['R']:7d} {row['SL']:7d}")
    return 0


if __name__ == "__main__":
    if len(sys.argv) != 2:
        print("FAIL usage: vt_share.py NETLIST")
        sys.exit(1)
    sys.exit(main(sys.argv[1]))
