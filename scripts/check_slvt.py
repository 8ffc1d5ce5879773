#!/usr/bin/env python3
import re
import sys

LIMIT_PCT = 32.0
KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1"}
INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")
CELL = re.compile(r"_ASAP7_75t_(SL|L|R|SRAM)$")


def main(path, macros):
    try:
        text = open(path).read()
    except OSError as error:
        print(f"FAIL the netlist can't be read: {error}")
        return 1
    counts = {}
    unknown = set()
    for line in text.splitlines():
        match = INSTANCE.match(line)
        if not match or match.group(1) in KEYWORDS:
            continue
        master = match.group(1)
        flavour = CELL.search(master)
        if flavour:
            counts[flavour.group(1)] = counts.get(flavour.group(1), 0) + 1
        elif master not in macros:
            unknown.add(master)
    if unknown:
        print(f"FAIL instances of masters that are neither cells nor listed macros: {', '.join(sorted(unknown))}")
        return 1
    cells = sum(counts.values())
    if not cells:
        print("FAIL no standard cell found in the netlist")
        return 1
    share = 100.0 * counts.get("SL", 0) / cells
    by_flavour = ", ".join(f"{name} {count}" for name, count in sorted(counts.items()))
    verdict = "ok  " if share <= LIMIT_PCT else "FAIL"
    print(f"{verdict} SLVT {share:.1f}% of {cells} cells (limit {LIMIT_PCT:.0f}%; {by_flavour})")
    return 0 if share <= LIMIT_PCT else 1


if __name__ == "__main__":
    if len(sys.argv) < 2:
        print("FAIL usage: check_slvt.py NETLIST [MACRO...]")
        sys.exit(1)
    sys.exit(main(sys.argv[1], set(sys.argv[2:])))
