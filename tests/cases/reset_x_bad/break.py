#!/usr/bin/env python3
import re
import sys

# The reset of u_bank0 is cut from its distribution register and left undriven.
source, target = sys.argv[1], sys.argv[2]
text = open(source).read()
match = re.search(r"rqs_bank u_bank0 \((.*?)\);", text, re.S)
assert match, "no u_bank0"
cell = match.group(0)
broken, count = re.subn(r"\.rst\([^)]*\)", ".rst(reset_cut)", cell)
assert count == 1
text = text.replace(cell, broken, 1)
text = re.sub(r"(module rqs_sorter \(.*?\);\n)", r"\1 wire reset_cut;\n", text, count=1, flags=re.S)
open(target, "w").write(text)
