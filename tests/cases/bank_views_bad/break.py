#!/usr/bin/env python3
import re
import sys

view_path, out_path = sys.argv[1:3]

with open(view_path) as handle:
    text = handle.read()


# The index just past the brace that closes the group whose opening brace is at or after start
def group_end(content, start):
    depth = 0
    for position in range(content.index("{", start), len(content)):
        depth += {"{": 1, "}": -1}.get(content[position], 0)
        if depth == 0:
            return position + 1
    sys.exit("break.py: a group does not close")


def pin_group(content, name):
    found = re.search(r'^    pin\("%s"\) \{' % re.escape(name), content, flags=re.M)
    if not found:
        sys.exit(f"break.py: the view has no pin {name}")
    return found.start(), group_end(content, found.start())


# (start, end) of every timing group of a pin block with the given timing type
def timing_groups(block, kind):
    found = []
    for match in re.finditer(r"^      timing\(\) \{", block, flags=re.M):
        end = group_end(block, match.start())
        if f"timing_type : {kind};" in block[match.start():end]:
            found.append((match.start(), end))
    return found


# MINIMUM PERIOD SHORTENED BY A QUARTER
start, end = pin_group(text, "clk")
block = text[start:end]
groups = timing_groups(block, "minimum_period")
if len(groups) != 1:
    sys.exit(f"break.py: pin clk has {len(groups)} minimum_period groups")
group = block[groups[0][0]:groups[0][1]]
period = re.search(r'values\("([^"]+)"\)', group)
if not period:
    sys.exit("break.py: the minimum period has no value")
shortened = float(period.group(1)) * 0.75
group = re.sub(r'values\("[^"]+"\)', f'values("{shortened:.5f}")', group)
text = text[:start] + block[:groups[0][0]] + group + block[groups[0][1]:] + text[end:]

# NO HOLD ARC AT REQ_CREDIT_IN[1]
start, end = pin_group(text, "req_credit_in[1]")
block = text[start:end]
groups = timing_groups(block, "hold_rising")
if len(groups) != 1:
    sys.exit(f"break.py: req_credit_in[1] has {len(groups)} hold arcs")
cut_start, cut_end = groups[0]
if block[cut_end] == "\n":
    cut_end += 1
text = text[:start] + block[:cut_start] + block[cut_end:] + text[end:]

# A SHORT ROW IN THE SETUP TABLE OF CFG_IN_THRESHOLD[2]
start, end = pin_group(text, "cfg_in_threshold[2]")
groups = timing_groups(text[start:end], "setup_rising")
if len(groups) != 1:
    sys.exit(f"break.py: cfg_in_threshold[2] has {len(groups)} setup arcs")
found = re.search(r'values\("([^"]*),[^",]*"', text[start + groups[0][0]:start + groups[0][1]])
if not found:
    sys.exit("break.py: no table at cfg_in_threshold[2]")
cut = start + groups[0][0] + found.start(1) + len(found.group(1))
text = text[:cut] + text[text.index('"', cut):]

# CLOCK-TO-OUTPUT OF ISSUE_CREDIT_OUT[1] 50 PS LATER
start, end = pin_group(text, "issue_credit_out[1]")
block = text[start:end]
groups = timing_groups(block, "rising_edge")
if not groups:
    sys.exit("break.py: issue_credit_out[1] has no clock-to-output arc")


def later(match):
    numbers = [float(number) + 50.0 for number in match.group(2).split(",")]
    return match.group(1) + ",".join(f"{number:g}" for number in numbers) + '"'


shifted = 0
pieces, cursor = [], 0
for group_start, group_end_at in groups:
    group = block[group_start:group_end_at]
    shifted += len(re.findall(r"cell_(?:rise|fall)\(\w+\) \{", group))
    group = re.sub(r"(cell_(?:rise|fall)\(\w+\) \{[^{}]*?)\}",
                   lambda table: re.sub(r'(")([^"]*)"', later, table.group(1)) + "}", group)
    pieces += [block[cursor:group_start], group]
    cursor = group_end_at
pieces.append(block[cursor:])
text = text[:start] + "".join(pieces) + text[end:]

with open(out_path, "w") as handle:
    handle.write(text)
print(f"break.py: minimum period {float(period.group(1)):.1f} ps made {shortened:.1f} ps, the hold arc of req_credit_in[1] "
      f"taken out, a row of the setup table of cfg_in_threshold[2] cut short and {shifted} clock-to-output tables of "
      "issue_credit_out[1] made 50 ps later")
