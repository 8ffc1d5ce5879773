#!/usr/bin/env python3
import re
import sys

source, target = sys.argv[1], sys.argv[2]
text = open(source).read()

# a partition out of the row
text, count = re.subn(r"(- u_bank2 rqs_bank \+ FIXED \( \d+ )(\d+)( \) N)", lambda m: f"{m.group(1)}{int(m.group(2)) + 20000}{m.group(3)}", text)
assert count == 1

# a partition turned
text, count = re.subn(r"(- u_bank3 rqs_bank \+ FIXED \( \d+ \d+ \) )N", r"\1FS", text)
assert count == 1

# a staging SRAM with its pins west
text, count = re.subn(r"(- u_east\.g_macro\\\[0\\\]\.u_stage\.u_macro fakeram_256x128 \+ FIXED \( \d+ \d+ \) )FN", r"\1N", text)
assert count == 1

# the second staging SRAM moved 10 um west
text, count = re.subn(r"(- u_east\.g_macro\\\[1\\\]\.u_stage\.u_macro fakeram_256x128 \+ FIXED \( )(\d+)", lambda m: f"{m.group(1)}{int(m.group(2)) - 10000}", text)
assert count == 1

# a request pin on the south edge
text, count = re.subn(r"(- req0_valid \+ NET req0_valid .*?\+ (?:PLACED|FIXED) \( )\S+ \S+( \))", r"\g<1>5000 42\2", text, flags=re.S)
assert count == 1

# an M5 wire over u_bank1
text, count = re.subn(r"(\n    - clk_spine_root \( .*?)( ;\n)", r"\1\n      NEW M5 ( 150000 50000 ) ( 150000 60000 )\2", text, count=1, flags=re.S)
assert count == 1

open(target, "w").write(text)
