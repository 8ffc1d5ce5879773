#!/usr/bin/env python3
import re
import sys

# One scan flop of the west end loses its scan enable, so it loads its functional input while the chains shift.
source, target = sys.argv[1], sys.argv[2]
text = open(source).read()
match = re.search(r"SDFHx\d_ASAP7_75t_\w+ \\u_west\.\S+\s+\((.*?)\);", text, re.S)
assert match, "no scan flop in the west end"
cell = match.group(0)
broken, count = re.subn(r"\.SE\([^)]*\)", ".SE(1'b0)", cell)
assert count == 1
open(target, "w").write(text.replace(cell, broken, 1))
