#!/usr/bin/env python3
import re
import sys

fast_path, slow_path, out_path = sys.argv[1:4]


def text(path):
    with open(path) as handle:
        return handle.read()


# {pin: (start, end)} of every pin group of the cell, braces included
def pin_groups(content):
    groups = {}
    for found in re.finditer(r'^    pin\("([^"]+)"\) \{', content, flags=re.M):
        depth = 0
        for position in range(found.end() - 1, len(content)):
            depth += {"{": 1, "}": -1}.get(content[position], 0)
            if depth == 0:
                groups[found.group(1)] = (found.start(), position + 1)
                break
        else:
            sys.exit(f"break.py: pin {found.group(1)} does not close")
    return groups


# The clock-to-output groups of an output pin, in their order
def edge_groups(block):
    found = []
    for start in [match.start() for match in re.finditer(r"^      timing\(\) \{", block, flags=re.M)]:
        depth = 0
        for position in range(block.index("{", start), len(block)):
            depth += {"{": 1, "}": -1}.get(block[position], 0)
            if depth == 0:
                group = block[start:position + 1]
                if "timing_type : rising_edge;" in group:
                    found.append((start, position + 1))
                break
    return found


# FAST VIEW WITH THE SLOW CORNER'S CLOCK-TO-OUTPUT
# Written with both corners loaded, the fast view now keeps its own clock-to-output (only its minimum period takes
# the slow corner's), so the trap is made by hand from the two good views.
fast = text(fast_path)
slow = text(slow_path)
fast_pins = pin_groups(fast)
slow_pins = pin_groups(slow)
swapped = 0
pieces = []
last = 0
for name, (start, end) in sorted(fast_pins.items(), key=lambda item: item[1][0]):
    block = fast[start:end]
    if "direction : output;" not in block:
        continue
    if name not in slow_pins:
        sys.exit(f"break.py: the slow view has no pin {name}")
    slow_block = slow[slow_pins[name][0]:slow_pins[name][1]]
    ours, theirs = edge_groups(block), edge_groups(slow_block)
    if not ours or len(ours) != len(theirs):
        sys.exit(f"break.py: pin {name} has {len(ours)} clock-to-output groups here and {len(theirs)} in the slow view")
    rebuilt, cursor = [], 0
    for (own_start, own_end), (slow_start, slow_end) in zip(ours, theirs):
        rebuilt += [block[cursor:own_start], re.sub(r"\b(template_\d+)\b", r"slow_\1", slow_block[slow_start:slow_end])]
        cursor = own_end
    rebuilt.append(block[cursor:])
    pieces += [fast[last:start], "".join(rebuilt)]
    last = end
    swapped += len(ours)
pieces.append(fast[last:])
if not swapped:
    sys.exit("break.py: no clock-to-output group found")

# The slow view's table templates go in under names of their own.
templates = re.findall(r"^  lu_table_template\(template_\d+\) \{.*?^  \}\n", slow, flags=re.M | re.S)
if not templates:
    sys.exit("break.py: the slow view has no table templates")
head = "".join(pieces)
at = head.index("  cell (")
head = head[:at] + "".join(re.sub(r"\b(template_\d+)\b", r"slow_\1", template) for template in templates) + head[at:]

# NO HOLD ARC AT FETCH_READY
start, end = pin_groups(head)["fetch_ready"]
block = head[start:end]
found = re.search(r"^      timing\(\) \{\n        related_pin : \"clk\";\n        timing_type : hold_rising;\n.*?^      \}\n",
                  block, flags=re.M | re.S)
if not found:
    sys.exit("break.py: no hold arc at fetch_ready")
head = head[:start] + block[:found.start()] + block[found.end():] + head[end:]

# A SHORT ROW IN A TABLE OF APB_PSEL
start, end = pin_groups(head)["apb_psel"]
found = re.search(r'values\("([^"]*),[^",]*"', head[start:end])
if not found:
    sys.exit("break.py: no table at apb_psel")
cut = start + found.start(1) + len(found.group(1))
head = head[:cut] + head[head.index('"', cut):]

with open(out_path, "w") as handle:
    handle.write(head)
print(f"break.py: {swapped} clock-to-output groups of the fast view taken from the slow view, the hold arc of "
      "fetch_ready taken out and a row of a table of apb_psel cut short")
