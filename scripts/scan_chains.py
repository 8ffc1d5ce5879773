#!/usr/bin/env python3
import re
import sys

CHAINS = 9
PARTITION_CHAINS = 8
FLOP = re.compile(r"^SDFH")
BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^INV")
INSTANCE = re.compile(r"^\s*(\S+)\s+(\\\S+|\S+)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\{[^}]*\}|\\\S+\s|[^()\s]*)\s*\)")
NET = re.compile(r"\\\S+\s|[^,\s{}]+")
ASSIGN = re.compile(r"^\s*assign\s+(\\\S+\s|\S+)\s*=\s*(\\\S+\s|[^;\s]+)\s*;", re.M)


class Level:
    """One module of a netlist: each net's pins, and the assigns that join nets."""

    def __init__(self, text, name):
        match = re.search(rf"^module\s+{re.escape(name)}\s*\((.*?)^endmodule", text, re.S | re.M)
        if not match:
            raise ValueError(f"no module {name}")
        body = match.group(1)
        self.name = name
        self.cells = {}
        self.pins = {}
        self.assigns = {}
        for master, inst, pins in INSTANCE.findall(body):
            if master in ("input", "output", "inout", "wire", "reg", "assign"):
                continue
            inst = inst.strip()
            connections = {}
            for pin, net in PIN.findall(pins):
                if net.startswith("{"):
                    bits = [bit.strip() for bit in NET.findall(net)]
                    for index, bit in enumerate(bits):
                        connections[f"{pin}[{len(bits) - 1 - index}]"] = bit
                else:
                    connections[pin] = net.strip()
            self.cells[inst] = (master, connections)
            for pin, net in connections.items():
                self.pins.setdefault(net, []).append((inst, pin))
        for target, source in ASSIGN.findall(body):
            self.assigns.setdefault(source.strip(), []).append(target.strip())

    def next_element(self, net, stop):
        """The one scan input that the net reaches through buffers, inverters and assigns, with the inversions."""
        found, queue, seen = [], [(net, 0)], set()
        while queue:
            net, inversions = queue.pop()
            if net in seen:
                continue
            seen.add(net)
            if net in stop:
                found.append(("stop", net, inversions))
                continue
            for target in self.assigns.get(net, []):
                queue.append((target, inversions))
            for inst, pin in self.pins.get(net, []):
                master, connections = self.cells[inst]
                if pin == "SI" and FLOP.match(master):
                    found.append((inst, pin, inversions))
                elif pin == "A" and BUFFER.match(master):
                    queue.append((connections["Y"], inversions))
                elif pin == "A" and INVERTER.match(master):
                    queue.append((connections["Y"], inversions + 1))
                elif pin.startswith("scan_in") and master in BLOCKS:
                    found.append((inst, pin, inversions))
        if len(found) != 1:
            raise ValueError(f"the scan path from {net} in {self.name} reaches {len(found)} scan inputs, not one")
        return found[0]

    def chain(self, start, stop):
        net, length, inversions, steps = start, 0, 0, 0
        while True:
            steps += 1
            if steps > 100000:
                raise ValueError(f"the chain from {start} in {self.name} does not end")
            inst, pin, inverted = self.next_element(net, stop)
            inversions += inverted
            if inst == "stop":
                return length, inversions
            master, connections = self.cells[inst]
            if FLOP.match(master):
                length, inversions, net = length + 1, inversions + 1, connections["QN"]
            else:
                inner_length, inner_inversions = BLOCKS[master][pin]
                length, inversions = length + inner_length, inversions + inner_inversions
                net = connections[pin.replace("scan_in", "scan_out")]


BLOCKS = {}


def main(top_path, bank_path):
    bank = Level(open(bank_path).read(), "rqs_bank")
    BLOCKS["rqs_bank"] = {f"scan_in[{chain}]": bank.chain(f"scan_in[{chain}]", {f"scan_out[{chain}]"})
                          for chain in range(PARTITION_CHAINS)}
    top = Level(open(top_path).read(), "rqs_sorter")
    arguments = []
    for chain in range(CHAINS):
        length, inversions = top.chain(f"scan_in[{chain}]", {f"scan_out[{chain}]"})
        arguments.append(f"+chain{chain}_length={length} +chain{chain}_invert={inversions % 2}")
        print(f"chain {chain}: {length} flops, {inversions} inversions", file=sys.stderr)
    print(" ".join(arguments))


if __name__ == "__main__":
    if len(sys.argv) != 3:
        print("FAIL usage: scan_chains.py TOP.v PARTITION.v", file=sys.stderr)
        sys.exit(1)
    try:
        main(*sys.argv[1:])
    except (OSError, KeyError, ValueError) as error:
        print(f"FAIL the chains can't be traced: {error}", file=sys.stderr)
        sys.exit(1)
