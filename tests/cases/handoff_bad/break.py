import os
import re
import sys

source, target = sys.argv[1], sys.argv[2]
level = "rqs_bank"
os.makedirs(target, exist_ok=True)


def text(name):
    with open(os.path.join(source, name)) as handle:
        return handle.read()


def write(name, content):
    with open(os.path.join(target, name), "w") as handle:
        handle.write(content)


def cut(content, pattern, what):
    found = re.search(pattern, content, flags=re.S | re.M)
    if not found:
        sys.exit(f"break.py: {what} not found")
    return content[:found.start()] + content[found.end():]


def cut_group(content, head, what):
    start = content.find(head)
    if start < 0:
        sys.exit(f"break.py: {what} not found")
    depth = 0
    for position in range(content.index("{", start), len(content)):
        depth += {"{": 1, "}": -1}.get(content[position], 0)
        if depth == 0:
            return content[:start] + content[position + 1:]
    sys.exit(f"break.py: {what} does not close")


# ABSTRACT WITHOUT VDD AND ONE SCAN OUTPUT
lef = text(f"{level}.lef")
lef = cut(lef, r"^  PIN VDD\n.*?^  END VDD\n", "PIN VDD")
lef = cut(lef, r"^  PIN scan_out\[7\]\n.*?^  END scan_out\[7\]\n", "PIN scan_out[7]")
write(f"{level}.lef", lef)

# SLOW VIEW WITHOUT THE RESET PIN
write(f"{level}_slow.lib", cut_group(text(f"{level}_slow.lib"), 'pin("rst")', "pin rst"))

# FUNCTIONAL CONSTRAINTS NAMING A PORT THAT DOES NOT EXIST
write(f"{level}_func.sdc", text(f"{level}_func.sdc") + "set_input_delay 10 -clock clk [get_ports missing_port]\n")

# NETLIST WITH THE FIRST SCAN FLOP'S SCAN INPUT TIED LOW
netlist = text(f"{level}.v")
found = re.search(r"\.SI\([^()]+\)", netlist)
if not found:
    sys.exit("break.py: no scan input in the netlist")
write(f"{level}.v", netlist[:found.start()] + ".SI(1'b0)" + netlist[found.end():])

# LAYOUT'S AND FAST CORNER'S PARASITICS WITHOUT THE RESET NET
for name in (f"{level}.spef", f"{level}_fast.spef"):
    spef = text(name)
    index = re.search(r"^(\*\d+) rst$", spef, flags=re.M)
    if not index:
        sys.exit(f"break.py: net rst not in the name map of {name}")
    spef = cut(spef, r"^\*D_NET " + re.escape(index.group(1)) + r" .*?^\*END\n", f"net rst in {name}")
    write(name, spef)

for name in os.listdir(source):
    if not os.path.exists(os.path.join(target, name)):
        os.symlink(os.path.abspath(os.path.join(source, name)), os.path.join(target, name))
