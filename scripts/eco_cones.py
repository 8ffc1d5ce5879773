#!/usr/bin/env python3
import argparse
import gzip
import random
import re
import sys
from collections import defaultdict

ASSIGN = "assign"
PROOF_INPUTS = 20
PART_BITS = 4096
WORD_BITS = 3 * PART_BITS
MASK = (1 << WORD_BITS) - 1
FUNCTIONS = {ASSIGN: {"Y": compile("A", ASSIGN, "eval")}}


# Registers keep their names across syntheses, but gates and nets do not, and the same logic comes out as
# other gates from one run to the next. Nets of the two netlists are therefore matched by their values on
# the same random words at the registers, ports and macro outputs.
def random_word(name):
    """Even, mostly low and mostly high bits, so that decodes of many inputs also toggle."""
    source = random.Random(name)
    words = [source.getrandbits(PART_BITS) for _ in range(7)]
    mostly_low = words[1] & words[2] & words[3]
    mostly_high = words[4] | words[5] | words[6]
    return words[0] | (mostly_low << PART_BITS) | (mostly_high << (2 * PART_BITS))


def constant_or_random(key):
    if key.startswith("const"):
        return MASK if key == "const1" else 0
    return random_word(key)


def input_pattern(index, count):
    """Bit j of the pattern is bit index of j, for every j below 2 ** count."""
    if index < 3:
        byte = (0xAA, 0xCC, 0xF0)[index]
        return int.from_bytes(bytes([byte]) * max(1, (1 << count) // 8), "little")
    run = 1 << (index - 3)
    block = bytes(run) + b"\xff" * run
    return int.from_bytes(block * ((1 << count) // 8 // len(block)), "little")


# Random words alone matched a register's hold path with an old net that differs only while an APB write
# selects that register, so a net is reused only when it is proved equal on every input pattern.
def proved_equal(new, new_net, old, old_net):
    """Equal on every pattern of the common support, which must have at most PROOF_INPUTS inputs."""
    keys = sorted(new.support(new_net) | old.support(old_net))
    if len(keys) > PROOF_INPUTS:
        return False
    count = max(len(keys), 3)
    mask = (1 << (1 << count)) - 1
    patterns = {key: input_pattern(index, count) for index, key in enumerate(keys)}

    def value(key):
        if key.startswith("const"):
            return mask if key == "const1" else 0
        return patterns[key]

    return new.evaluate(new_net, value, mask, {}) == old.evaluate(old_net, value, mask, {})


def read_functions(paths):
    """Each combinational output pin's Liberty function as a Python expression on its input pins."""
    for path in paths:
        text = (gzip.open if path.endswith(".gz") else open)(path, "rt").read()
        for cell in re.split(r"\n\s*cell\s*\(", text)[1:]:
            name = cell[:cell.index(")")].strip().strip('"')
            for pin, function in re.findall(r"pin\s*\((\w+)\)\s*\{[^{}]*?function\s*:\s*\"([^\"]*)\"", cell):
                if pin in ("IQ", "IQN") or "IQ" in function:
                    continue
                expression = function.replace("!", "~").replace("*", "&").replace("+", "|")
                FUNCTIONS.setdefault(name, {})[pin] = compile(expression, name, "eval")


OUTPUT_PINS = {"Y", "QN", "Q", "CON", "SN", "GCLK", "H", "L"}
SEQUENTIAL = re.compile(r"^(DFF|SDF|ICG|DHL|DLL|ASYNC)")
STANDARD_CELL = re.compile(r"_ASAP7_75t_[LRS]L?$")


def unescape(name):
    return name[1:] if name.startswith("\\") else name


def split_bits(expression, widths):
    """The bit nets of one connection, most significant first."""
    expression = expression.strip()
    if expression.startswith("{"):
        bits = []
        for part in split_top(expression[1:-1]):
            bits += split_bits(part, widths)
        return bits
    constant = re.fullmatch(r"(\d+)'([bh])([0-9a-fA-FxXzZ_]+)", expression)
    if constant:
        size = int(constant.group(1))
        digits = constant.group(3).replace("_", "")
        value = int(digits, 2 if constant.group(2) == "b" else 16)
        return [f"const{(value >> bit) & 1}" for bit in reversed(range(size))]
    select = re.fullmatch(r"(\\\S+|[A-Za-z_][\w$.]*)\s*\[(\d+)\]", expression)
    if select:
        return [f"{unescape(select.group(1))}[{select.group(2)}]"]
    name = unescape(expression)
    if name in widths:
        high, low = widths[name]
        step = -1 if high >= low else 1
        return [f"{name}[{bit}]" for bit in range(high, low + step, step)]
    return [name]


def split_top(text):
    parts, depth, start = [], 0, 0
    for index, char in enumerate(text):
        if char == "{":
            depth += 1
        elif char == "}":
            depth -= 1
        elif char == "," and depth == 0:
            parts.append(text[start:index])
            start = index + 1
    parts.append(text[start:])
    return [part for part in parts if part.strip()]


class Netlist:
    def __init__(self, path):
        text = open(path).read()
        module = re.search(r"\bmodule\s+(\S+?)\s*\((.*?)\);(.*?)\bendmodule", text, re.S)
        body = module.group(3)
        self.widths = {}
        self.inputs, self.outputs = set(), set()
        for kind, high, low, names in re.findall(r"^\s*(input|output|wire)\s+(?:\[(\d+):(\d+)\]\s+)?([^;]+);",
                                                 body, re.M):
            for name in names.split(","):
                name = unescape(name.strip())
                if high:
                    self.widths[name] = (int(high), int(low))
                bits = [f"{name}[{bit}]" for bit in range(int(low), int(high) + 1)] if high else [name]
                if kind == "input":
                    self.inputs.update(bits)
                elif kind == "output":
                    self.outputs.update(bits)
        self.cells = {}
        self.driver = {}
        self.loads = defaultdict(list)
        pattern = re.compile(r"^\s*(\S+)\s+(\\\S+|[A-Za-z_][\w$.]*)\s*\((.*?)\);", re.M | re.S)
        for master, name, connections in pattern.findall(body):
            if master in ("input", "output", "wire", "assign"):
                continue
            name = unescape(name)
            pins = {}
            for pin, expression in re.findall(r"\.(\w+)\s*\(((?:[^()]|\([^()]*\))*)\)", connections):
                bits = split_bits(expression, self.widths) if expression.strip() else []
                pins[pin] = bits
            self.cells[name] = (master, pins)
        # An assignment is taken as a buffer.
        for target, source in re.findall(r"^\s*assign\s+(.+?)\s*=\s*(.+?);", body, re.M):
            targets, sources = split_bits(target, self.widths), split_bits(source, self.widths)
            if len(targets) != len(sources):
                sys.exit(f"eco_cones: assign {target} = {source} has unequal widths")
            for target_bit, source_bit in zip(targets, sources):
                self.cells[f"assign {target_bit}"] = (ASSIGN, {"A": [source_bit], "Y": [target_bit]})
        for name, (master, pins) in self.cells.items():
            standard = STANDARD_CELL.search(master) or master == ASSIGN
            for pin, bits in pins.items():
                for bit_index, net in enumerate(bits):
                    if standard and pin in OUTPUT_PINS:
                        if net in self.driver:
                            sys.exit(f"eco_cones: {net} has two drivers")
                        self.driver[net] = (name, pin)
                    else:
                        self.loads[net].append((name, pin, bit_index))
        self.signatures = {}
        self.supports = {}

    def is_gate(self, name):
        master = self.cells[name][0]
        return master == ASSIGN or (STANDARD_CELL.search(master) and not SEQUENTIAL.match(master))

    def boundary(self, net):
        """The name of a register, port, constant or macro output, or None for a gate's output."""
        driver = self.driver.get(net)
        if driver is not None and self.is_gate(driver[0]):
            return None
        if net.startswith("const"):
            return net
        if driver is not None:
            return f"{driver[0]}/{driver[1]}"
        if net in self.inputs:
            return net
        # A macro output: the macro pins on the net name it.
        return " ".join(sorted(f"{cell}/{pin}/{bit}" for cell, pin, bit in self.loads[net]
                               if not STANDARD_CELL.search(self.cells[cell][0])))

    def gate_inputs(self, net):
        master, pins = self.cells[self.driver[net][0]]
        return {pin: bits[0] for pin, bits in pins.items() if pin not in OUTPUT_PINS and bits}

    def evaluate(self, net, boundary_value, mask, memo):
        """Iterative, since some cones are hundreds of gates deep."""
        stack = [net]
        while stack:
            current = stack[-1]
            if current in memo:
                stack.pop()
                continue
            key = self.boundary(current)
            if key is not None:
                memo[current] = boundary_value(key) & mask
                stack.pop()
                continue
            inputs = self.gate_inputs(current)
            missing = [bit for bit in inputs.values() if bit not in memo]
            if missing:
                stack.extend(missing)
                continue
            name, pin = self.driver[current]
            master = self.cells[name][0]
            function = FUNCTIONS.get(master, {}).get(pin)
            if function is None:
                sys.exit(f"eco_cones: no Liberty function for {master} pin {pin}")
            values = {gate_pin: memo[bit] for gate_pin, bit in inputs.items()}
            memo[current] = eval(function, {}, values) & mask
            stack.pop()
        return memo[net]

    def signature(self, net):
        return self.evaluate(net, constant_or_random, MASK, self.signatures)

    def support(self, net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.supports:
                stack.pop()
                continue
            key = self.boundary(current)
            if key is not None:
                self.supports[current] = frozenset() if key.startswith("const") else frozenset([key])
                stack.pop()
                continue
            inputs = list(self.gate_inputs(current).values())
            missing = [bit for bit in inputs if bit not in self.supports]
            if missing:
                stack.extend(missing)
                continue
            self.supports[current] = frozenset().union(*(self.supports[bit] for bit in inputs))
            stack.pop()
        return self.supports[net]

    def register_inputs(self):
        for name, (master, pins) in self.cells.items():
            if SEQUENTIAL.match(master):
                yield name, master, {pin: bits[0] for pin, bits in pins.items()
                                     if pin not in OUTPUT_PINS and bits}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("old")
    parser.add_argument("new")
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    arguments = parser.parse_args()
    read_functions(arguments.liberty)

    old = Netlist(arguments.old)
    new = Netlist(arguments.new)
    old_by_signature = defaultdict(list)
    # Nets inside the design come first, so that new gates load neither a port nor its buffer's input.
    for net in sorted(set(old.driver) | old.inputs | set(old.loads), key=lambda net: (net in old.inputs or
                                                                                     net in old.outputs, net)):
        if not net.startswith("const"):
            old_by_signature[old.signature(net)].append(net)
    reused = {}

    def equal_old_net(net):
        """An old net proved equal to the new one, or None."""
        if net not in reused:
            reused[net] = next((candidate for candidate in old_by_signature.get(new.signature(net), [])
                                if proved_equal(new, net, old, candidate)), None)
        return reused[net]

    # CHANGED REGISTERS
    changed = []
    old_registers = {name: pins for name, _, pins in old.register_inputs()}
    new_registers = {name: pins for name, _, pins in new.register_inputs()}
    if set(old_registers) != set(new_registers):
        only = sorted(set(old_registers) ^ set(new_registers))
        sys.exit(f"eco_cones: the register sets differ: {' '.join(only[:10])}")
    for name in sorted(new_registers):
        for pin, net in sorted(new_registers[name].items()):
            if new.signature(net) != old.signature(old_registers[name][pin]):
                changed.append((name, pin, net))

    # NEW GATES
    new_gates, new_nets, roots = {}, set(), []
    for register, pin, net in changed:
        stack = [net]
        while stack:
            current = stack.pop()
            if current in new_nets or equal_old_net(current) is not None:
                continue
            driver = new.driver.get(current)
            if driver is None or not new.is_gate(driver[0]):
                sys.exit(f"eco_cones: {current} has no equal in the old netlist and is not a gate's output")
            new_nets.add(current)
            master, pins = new.cells[driver[0]]
            new_gates[driver[0]] = (master, pins)
            stack.extend(bits[0] for gate_pin, bits in pins.items() if gate_pin not in OUTPUT_PINS and bits)
        roots.append((register, pin, net))

    def reference(net):
        if net in new_nets:
            return f"new {net}"
        if net.startswith("const"):
            sys.exit(f"eco_cones: a new gate reads the constant {net}")
        return f"old {equal_old_net(net)}"

    # OLD CONES
    # The gates that fed only the changed inputs in the old netlist, found by removing those loads and
    # sweeping gates left without any.
    removed_loads = defaultdict(int)
    for register, pin, _ in changed:
        removed_loads[old_registers[register][pin]] += 1
    dead, stack = [], [net for net in removed_loads]
    load_count = {net: len(loads) for net, loads in old.loads.items()}
    for net, count in removed_loads.items():
        load_count[net] -= count
    while stack:
        net = stack.pop()
        driver = old.driver.get(net)
        if load_count.get(net, 0) > 0 or net in old.outputs or driver is None or not old.is_gate(driver[0]):
            continue
        if driver[0] in dead:
            continue
        dead.append(driver[0])
        master, pins = old.cells[driver[0]]
        for gate_pin, bits in pins.items():
            if gate_pin not in OUTPUT_PINS and bits:
                load_count[bits[0]] -= 1
                stack.append(bits[0])

    # OUTPUTS
    with open(arguments.tcl, "w") as out:
        out.write(f"# Written by scripts/eco_cones.py from {arguments.old} and {arguments.new}.\n")
        out.write("set eco_gates {\n")
        for name, (master, pins) in sorted(new_gates.items()):
            connections = " ".join(f"{{{pin} {reference(bits[0])}}}" for pin, bits in sorted(pins.items()) if bits)
            out.write(f"  {{{{{name}}} {master} {{{connections}}}}}\n")
        out.write("}\n")
        out.write("set eco_roots {\n")
        for register, pin, net in roots:
            out.write(f"  {{{{{register}}} {pin} {{{reference(net)}}} {{{old_registers[register][pin]}}}}}\n")
        out.write("}\n")
        out.write("set eco_dead {\n")
        for name in sorted(dead):
            out.write(f"  {{{name}}}\n")
        out.write("}\n")

    # NETS WHOSE PINS CHANGE
    # The old nets that new gates read, the changed register inputs, the new nets between new gates, and the
    # inputs of the gates removed. These bound the nets that the layout routes again.
    touched = set()
    for name, (master, pins) in new_gates.items():
        for gate_pin, bits in pins.items():
            if bits and not (gate_pin in OUTPUT_PINS and bits[0] in [net for _, _, net in roots]):
                touched.add(reference(bits[0]))
    touched.update(f"old {old_registers[register][pin]}" for register, pin, _ in roots)
    for name in dead:
        for gate_pin, bits in old.cells[name][1].items():
            if bits and gate_pin not in OUTPUT_PINS:
                touched.add(f"old {bits[0]}")

    with open(arguments.report, "w") as out:
        out.write(f"changed register inputs {len(changed)}\n")
        for register, pin, net in changed:
            out.write(f"  {register} {pin} old net {old_registers[register][pin]}\n")
        out.write(f"new gates {len(new_gates)}\n")
        for name, (master, pins) in sorted(new_gates.items()):
            inputs = " ".join(f"{pin}={reference(bits[0])}" for pin, bits in sorted(pins.items())
                              if bits and pin not in OUTPUT_PINS)
            out.write(f"  {master} {inputs}\n")
        out.write(f"nets whose pins change {len(touched)}\n")
        out.write(f"old gates left without loads {len(dead)}\n")
        for name in sorted(dead):
            out.write(f"  {old.cells[name][0]} {name}\n")
    print(open(arguments.report).read(), end="")


if __name__ == "__main__":
    main()
