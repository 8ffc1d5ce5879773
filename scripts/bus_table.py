#!/usr/bin/env python3
import argparse
import collections
import datetime
import json
import os
import re
import subprocess
import sys

BANKS = ["u_bank0", "u_bank1", "u_bank2", "u_bank3"]

# name, title, flow, input prefix, output prefix
BUSES = [
    ("request", "Request stream", "east", "req_in_", "req_out_"),
    ("request_credit", "Request credits", "west", "req_credit_in", "req_credit_out"),
    ("issue", "Issue stream", "east", "issue_in_", "issue_out_"),
    ("issue_credit", "Issue credits", "west", "issue_credit_in", "issue_credit_out"),
    ("configuration", "Configuration", "east", "cfg_in_", "cfg_out_"),
] + [(f"scan_{chain}", f"Scan chain {chain}", "east", f"scan_in[{chain}]", f"scan_out[{chain}]") for chain in range(8)]

HOP_LINE = re.compile(r"^\s+hop (\S+)\s+(\S+)\s+(in|out)\s+(max|min)\s+(?:(-?[0-9.]+) ps\s+(.*)|(constant|open|untimed)(?:,(?:constant|open|untimed))*)$")
SECTION = re.compile(r"^=== (.*)$")
INPUT_LINE = re.compile(r"^input (FLAT_\w+)\s+\S+ \S+\s+(\S+)$")
INPUTS = ("FLAT_TOP_NETLIST", "FLAT_BANK_NETLIST", "FLAT_TOP_SPEF", "FLAT_BANK_SPEF")


class Failure(Exception):
    pass


def plain(name):
    return name.replace("\\", "")


def base_name(name):
    name = plain(name)
    name = re.sub(r"\$_[A-Z0-9_]+_$", "", name)
    return re.sub(r"\[[0-9]+\]", "[*]", name)


def short_cell(master):
    return master.replace("_ASAP7_75t_", "_")


# INPUTS
def read_dump(path, level):
    records = []
    with open(path) as stream:
        for number, text in enumerate(stream, 1):
            try:
                records.append(json.loads(text))
            except json.JSONDecodeError as error:
                raise Failure(f"{path} line {number} can't be parsed: {error}")
    if not records or records[0].get("level") != level:
        raise Failure(f"{path} is not a trace of {level}")
    return records[0], records[1:]


# {(bus, place, side, kind): slack in ps, or a word for a hop without a path}, and {setting: file} of the run's
# netlists and parasitics
def read_log(path):
    hops = {}
    inputs = {}
    section = None
    ended = False
    with open(path) as stream:
        for number, text in enumerate(stream, 1):
            text = text.rstrip("\n")
            given = INPUT_LINE.match(text)
            if given:
                inputs[given.group(1)] = given.group(2)
                continue
            heading = SECTION.match(text)
            if heading:
                section = heading.group(1)
                continue
            if text in ("CHECK PASSED",) or text.startswith("CHECK FAILED"):
                ended = True
                continue
            if section is None or not section.startswith("hops of the long buses"):
                continue
            if not text.strip() or text.startswith("FAIL") or text.startswith("ok "):
                continue
            match = HOP_LINE.match(text)
            if not match:
                raise Failure(f"{path} line {number} is not a hop line: {text}")
            bus, place, side, kind = match.group(1, 2, 3, 4)
            value = float(match.group(5)) if match.group(5) is not None else text.split()[-1]
            hops[(bus, place, side, kind)] = value
    if not ended:
        raise Failure(f"{path} has no closing CHECK line, so the run did not finish")
    if not hops:
        raise Failure(f"{path} has no hop section")
    missing = [name for name in INPUTS if name not in inputs]
    if missing:
        raise Failure(f"{path} does not name its input {missing[0]}")
    return hops, inputs


# HOP ASSEMBLY
class Bit:
    def __init__(self, name):
        self.name = name
        self.drivers = []
        self.receivers = []
        self.repeaters = []
        self.wires = {}
        self.unused = None

    # The nets on the paths to the ends given, and the longest chain of repeaters among them
    def add(self, place, record, ends):
        chains = [end.get("repeaters", []) for end in ends]
        self.repeaters += max(chains, key=len) if chains else []
        for end in ends:
            for net in end.get("nets", []):
                self.wires[(place, net)] = record["wires"][net]

    def wire(self):
        total = collections.Counter()
        for layers in self.wires.values():
            total.update(layers)
        return total


# A functional bus never counts a scan data pin, and a scan chain counts nothing else.
def registers(ends, scan):
    found = []
    for end in ends:
        if end["kind"] not in ("register", "macro"):
            continue
        if (end.get("pin") == "SI") != scan:
            continue
        found.append(end)
    return found


class Design:
    def __init__(self, top, bank):
        self.top = {}
        self.resets = []
        self.spine = []
        for record in top:
            if "pin" in record:
                self.top[record["pin"]] = record
            elif "reset" in record:
                self.resets.append(record)
            elif "spine" in record:
                self.spine.append(record)
        self.bank = {record["port"]: record for record in bank}
        self.stations = set()
        for record in bank:
            stem = re.sub(r"\[[0-9]+\]$", "", record["port"]).replace("_out", "_in", 1)
            if record["direction"] == "OUTPUT" and any(re.sub(r"\[[0-9]+\]$", "", source) == stem
                                                       for source in record.get("sources", [])):
                self.stations.update(end["name"] for end in record["ends"] if end["kind"] == "register")

    def ports(self, prefix, direction):
        return sorted((port for port, record in self.bank.items()
                       if port.startswith(prefix) and record["direction"] == direction),
                      key=lambda port: [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", port)])

    # The partition's own part of a bit, and its registers as (instance, end)
    def bank_side(self, bit, instance, port, scan):
        record = self.bank.get(port)
        if record is None:
            raise Failure(f"the partition has no port {port}")
        if record.get("open"):
            return []
        if record["direction"] == "OUTPUT":
            ends = [end for end in record["ends"] if end["kind"] in ("register", "macro")]
        else:
            ends = registers(record["ends"], scan)
        bit.add(instance, record, ends if ends else record["ends"])
        return [(instance, end) for end in ends]

    # The partition input that a station on this output passes on
    def station_source(self, port, bus_prefix):
        record = self.bank.get(port, {})
        sources = [source for source in record.get("sources", []) if source.startswith(bus_prefix)]
        return sources[0] if len(sources) == 1 else None


def check_wires(bit, where):
    for (place, net), layers in bit.wires.items():
        if not layers:
            raise Failure(f"{where}: net {net} of {bit.name} in {place} has no wire")


# A hop is read at the partition pins that it crosses, which are a partition's inputs but for the two ends.
def hops_of(bus):
    name, title, flow, in_prefix, out_prefix = bus
    places = ["west end"] + BANKS + ["east end"]
    hops = []
    for index in range(len(places) - 1):
        west, east = places[index], places[index + 1]
        if flow == "east":
            if east in BANKS:
                hops.append((west, east, east, in_prefix, "INPUT"))
            else:
                hops.append((west, east, west, out_prefix, "OUTPUT"))
        elif west in BANKS:
            hops.append((east, west, west, in_prefix, "INPUT"))
        else:
            hops.append((east, west, east, out_prefix, "OUTPUT"))
    return hops if flow == "east" else list(reversed(hops))


def top_end(end):
    if end["kind"] == "port":
        return ("top", {"name": f"port {end['name']}"})
    return (top_place(end["name"]), end)


# Hops of one bus in flow order, as (driving place, receiving place, log place, log side, bits). A bit is unused
# where the top ties or leaves it open, or where a station only passes on such a bit.
def assemble(design, bus):
    name, title, flow, in_prefix, out_prefix = bus
    scan = name.startswith("scan")
    bus_prefix = re.sub(r"\[.*$", "", in_prefix)
    if not design.ports(in_prefix, "INPUT") or not design.ports(out_prefix, "OUTPUT"):
        raise Failure(f"{title}: no partition port starts with {in_prefix} or {out_prefix}")
    unused_inputs = set()
    rows = []
    for source, target, instance, prefix, direction in hops_of(bus):
        bits = []
        for port in design.ports(prefix, direction):
            bit = Bit(f"{instance}/{port}")
            record = design.top.get(f"{instance}/{port}")
            if record is None:
                raise Failure(f"{title}: the top has no pin {instance}/{port}")
            drivers, receivers = [], []
            if direction == "INPUT":
                receivers = design.bank_side(bit, instance, port, scan)
                end = None if record.get("open") else record["ends"][0]
                if end is None or end["kind"] == "tie":
                    bit.unused = "tied"
                else:
                    bit.add("top", record, [end])
                    if end["kind"] == "partition":
                        drivers = design.bank_side(bit, end["name"], end["pin"], scan)
                        passed = design.station_source(end["pin"], bus_prefix)
                        if passed and (end["name"], passed) in unused_inputs:
                            bit.unused = "passed on"
                    elif end["kind"] in ("register", "macro", "port"):
                        drivers = [top_end(end)]
                if bit.unused:
                    unused_inputs.add((instance, port))
            else:
                drivers = design.bank_side(bit, instance, port, scan)
                passed = design.station_source(port, bus_prefix)
                if passed and (instance, passed) in unused_inputs:
                    bit.unused = "passed on"
                ends = [] if record.get("open") else record["ends"]
                kept = [end for end in ends if end["kind"] in ("partition", "port")] + registers(ends, scan)
                bit.add("top", record, kept)
                receivers = [top_end(end) for end in kept if end["kind"] != "partition"]
                if not kept:
                    bit.unused = bit.unused or "open"
            bit.drivers = drivers
            bit.receivers = receivers
            check_wires(bit, f"{title}, {source} to {target}")
            if not bit.unused:
                if not drivers:
                    raise Failure(f"{title}, {source} to {target}: no driving station for {bit.name}")
                if not receivers:
                    raise Failure(f"{title}, {source} to {target}: no receiving station for {bit.name}")
            bits.append(bit)
        side = "in" if direction == "INPUT" else "out"
        rows.append((source, target, instance, side, bits))
    return rows


# TABLE CELLS
def top_place(name):
    first = plain(name).split(".")[0]
    return first if first.startswith("u_") and "." in plain(name) else "top"


def names_cell(pairs):
    grouped = collections.OrderedDict()
    for place, end in pairs:
        name = plain(end["name"])
        if place not in BANKS and name.startswith(place + "."):
            name = name[len(place) + 1:]
        grouped.setdefault(place, set()).add(base_name(name))
    parts = []
    for place, names in grouped.items():
        names = sorted(names)
        shown = ", ".join(f"``{name}``" for name in names[:3])
        if len(names) > 3:
            shown += f" and {len(names) - 3} more"
        parts.append(f"{place}: {shown}")
    return "; ".join(parts) if parts else "none"


def carried(bits):
    return [bit for bit in bits if bit.unused != "tied"]


def width_cell(bits):
    tied = len(bits) - len(carried(bits))
    return f"{len(carried(bits))}" + (f" ({tied} pins tied)" if tied else "")


def layers_cell(bits):
    total = collections.Counter()
    for bit in carried(bits):
        total.update(bit.wire())
    whole = sum(total.values())
    if not whole:
        return "none"
    shown = [(layer, length / whole) for layer, length in total.items() if length / whole >= 0.05]
    shown.sort(key=lambda item: -item[1])
    return ", ".join(f"{layer} {share:.0%}" for layer, share in shown)


def length_cell(bits):
    lengths = [sum(bit.wire().values()) for bit in carried(bits)]
    if not lengths:
        return "none"
    return f"{sum(lengths) / len(lengths):.0f} / {max(lengths):.0f}"


def repeaters_cell(bits):
    bits = carried(bits)
    counts = [len(bit.repeaters) for bit in bits]
    cells = collections.Counter(short_cell(master) for bit in bits for master in bit.repeaters)
    if not cells:
        return "0"
    kinds = ", ".join(cell for cell, _ in cells.most_common(3))
    if len(cells) > 3:
        kinds += f" and {len(cells) - 3} more"
    span = f"{min(counts)}" if min(counts) == max(counts) else f"{min(counts)} to {max(counts)}"
    return f"{span} ({kinds})"


def feedthrough_cell(design, bits, scan):
    if scan:
        return "no"
    stations = sum(1 for bit in bits for place, end in bit.drivers + bit.receivers
                   if place in BANKS and end["name"] in design.stations)
    unused = [bit for bit in carried(bits) if bit.unused]
    if not carried(bits):
        return "yes, all pins tied" if stations or bits else "no"
    if not stations and not unused:
        return "no"
    if not unused:
        return "yes, every bit used"
    return f"yes, {len(unused)} of {len(carried(bits))} bits unused"


def slack_cell(logs, bus, place, side, kind, bits):
    values = []
    for (corner, mode), hops in logs.items():
        if (corner == "slow") != (kind == "max"):
            continue
        key = (bus, place, side, kind)
        if key not in hops:
            raise Failure(f"no {kind} slack for the {bus} hop at {place} {side} in the {corner} {mode} log")
        values.append((hops[key], mode))
    numbers = [(value, mode) for value, mode in values if isinstance(value, float)]
    words = {value for value, mode in values if not isinstance(value, float)}
    if "untimed" in words:
        raise Failure(f"the {bus} hop at {place} {side} has no {kind} slack")
    if not numbers:
        if any(not bit.unused for bit in bits):
            raise Failure(f"the {bus} hop at {place} {side} carries used bits but has no {kind} path")
        return " or ".join(sorted(words))
    value, mode = min(numbers)
    return f"{value:+.1f}" + (" (shift)" if mode == "shift" else "")


def table(headers, rows, widths):
    lines = [".. list-table::", "   :header-rows: 1", f"   :widths: {' '.join(str(width) for width in widths)}", ""]
    for row in [headers] + rows:
        for index, cell in enumerate(row):
            lines.append(("   * - " if index == 0 else "     - ") + cell)
    return lines


HEADERS = ["Hop", "Width", "Driving station", "Receiving station", "Layers", "Length, mean / max (um)",
           "Repeaters per bit", "Feedthrough", "Setup at SS (ps)", "Hold at FF (ps)"]
WIDTHS = [10, 5, 20, 20, 10, 8, 12, 9, 7, 7]


def row(hop, bits, drivers, receivers, feedthrough, slacks):
    return [hop, width_cell(bits), drivers, receivers, layers_cell(bits), length_cell(bits), repeaters_cell(bits),
            feedthrough] + slacks


def bus_rows(design, logs, bus):
    name, title, flow, in_prefix, out_prefix = bus
    scan = name.startswith("scan")
    rows = []
    assembled = assemble(design, bus)
    if flow == "west":
        assembled.reverse()
    for source, target, instance, side, bits in assembled:
        rows.append(row(f"{source} to {target}", bits, names_cell(pair for bit in bits for pair in bit.drivers),
                        names_cell(pair for bit in bits for pair in bit.receivers),
                        feedthrough_cell(design, bits, scan),
                        [slack_cell(logs, name, instance, side, kind, bits) for kind in ("max", "min")]))
    return rows


def end_label(place):
    return f"{place} end" if place in ("west", "east") else place


def reset_rows(design, logs):
    by_place = {}
    for record in design.resets:
        target = [end for end in record["ends"] if end["kind"] == "partition" and end["pin"] == "rst"]
        local = registers(record["ends"], False)
        if target:
            place = target[0]["name"]
        elif local:
            place = {"u_west": "west", "u_east": "east"}.get(top_place(local[0]["name"]))
        else:
            place = None
        if place is None:
            raise Failure(f"reset distribution: {plain(record['reset'])} reaches no partition and no local register")
        by_place[place] = (record, target, local)
    rows = []
    for place in ["west"] + BANKS + ["east"]:
        if place not in by_place:
            raise Failure(f"reset distribution: no register for {place}")
        record, target, local = by_place[place]
        bit = Bit(place)
        bit.add("top", record, target + local)
        bit.drivers = [top_end({"kind": "register", "name": record["reset"]})]
        if target:
            bit.receivers = design.bank_side(bit, place, "rst", False)
            side = "in"
        else:
            bit.receivers = [top_end(end) for end in local]
            side = "out"
        if not bit.receivers:
            raise Failure(f"reset distribution: no receiving register at {place}")
        check_wires(bit, "reset distribution")
        rows.append(row(f"distribution to {end_label(place)}", [bit], names_cell(bit.drivers),
                        names_cell(bit.receivers), "no",
                        [slack_cell(logs, "reset", place, side, kind, [bit]) for kind in ("max", "min")]))
    return rows


def clock_rows(design, logs):
    by_branch = {record["spine"]: record for record in design.spine}
    rows = []
    for branch in ["west"] + BANKS + ["east"]:
        record = by_branch.get(branch)
        if record is None:
            raise Failure(f"clock spine: no branch to {branch}")
        if not record["ends"]:
            raise Failure(f"clock spine: the branch to {branch} ends nowhere")
        end = record["ends"][0]
        bit = Bit(branch)
        bit.add("top", record, [end])
        check_wires(bit, "clock spine")
        if end["kind"] == "partition":
            receiver = f"{end['name']}: pin ``{end['pin']}``"
        else:
            receiver = f"top: tree below ``{plain(end['name'])}``"
        rows.append(row(f"root to {end_label(branch)}", [bit], f"top: ``{record['root']}``", receiver, "no",
                        [slack_cell(logs, "clock", branch, "in", kind, [bit]) for kind in ("max", "min")]))
    return rows


# PROVENANCE
# make signoff --record rewrites the recorded figures before the table is made, and the table rewrites itself, so
# neither counts as a local change.
REWRITTEN = ("runs/signoff.csv", "doc/bus_table.rst", "doc/bus_table_1_1.rst", "doc/bus_table_1_2.rst",
             "doc/bus_table_2_1.rst", "doc/bus_table_3_1.rst")


def commit(out):
    root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
    rewritten = set(REWRITTEN) | {os.path.relpath(os.path.abspath(out), root)}
    try:
        head = subprocess.run(["git", "-C", root, "rev-parse", "--short", "HEAD"], capture_output=True, text=True,
                              check=True).stdout.strip()
        status = subprocess.run(["git", "-C", root, "status", "--porcelain", "--untracked-files=no"],
                                capture_output=True, text=True, check=True).stdout
    except (OSError, subprocess.CalledProcessError) as error:
        raise Failure(f"the commit can't be read: {error}")
    changed = [line[3:] for line in status.splitlines() if line[3:] not in rewritten]
    return head + (" with local changes" if changed else "")


def modified(path):
    return datetime.datetime.fromtimestamp(os.path.getmtime(path), datetime.timezone.utc).strftime("%Y-%m-%d %H:%M UTC")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True, help="trace of the top's final database")
    parser.add_argument("--bank", required=True, help="trace of the partition's final database")
    parser.add_argument("--logs", required=True, help="folder of the flat timing logs CORNER.MODE.log")
    parser.add_argument("--command", default="make bus-table")
    parser.add_argument("--out", required=True)
    parser.add_argument("--release", required=True, help="release of the top that the table describes")
    arguments = parser.parse_args()

    try:
        top_head, top = read_dump(arguments.top, "rqs_sorter")
        bank_head, bank = read_dump(arguments.bank, "rqs_bank")
        logs = {}
        inputs = {name: [] for name in INPUTS}
        for corner in ("slow", "fast"):
            for mode in ("func", "shift"):
                path = os.path.join(arguments.logs, f"{corner}.{mode}.log")
                if not os.path.exists(path):
                    raise Failure(f"no flat timing log {path}")
                logs[(corner, mode)], given = read_log(path)
                for name in INPUTS:
                    if given[name] not in inputs[name]:
                        inputs[name].append(given[name])
        if any(len(inputs[name]) > 1 for name in ("FLAT_TOP_NETLIST", "FLAT_BANK_NETLIST")):
            raise Failure("the flat timing logs read different netlists")
        files = lambda name: " and ".join(f"``{file}``" for file in inputs[name])
        design = Design(top, bank)
        if not design.spine:
            raise Failure(f"{arguments.top} has no clock spine")

        lines = [f".. Generated by {arguments.command} (scripts/bus_table.tcl and scripts/bus_table.py). Do not edit.",
                 "", f"Waitsburg-RQS bus table, release {arguments.release}",
                 "=" * len(f"Waitsburg-RQS bus table, release {arguments.release}"), ""]
        lines += [
            "The long buses of ``rqs_sorter`` cross the row from the west end through ``u_bank0`` to ``u_bank3``",
            "to the east end, with one station register in each partition that a stream passes. Each row below is",
            "one hop between two stations, traced bit by bit through both levels of the final layouts.",
            "",
            f"This table was made at commit {commit(arguments.out)} from the top's final database of"
            f" {top_head['modified']} UTC, the partition's of {bank_head['modified']} UTC and the flat timing"
            f" run whose logs were written at {modified(os.path.join(arguments.logs, 'fast.shift.log'))}."
            f" That run read the netlists {files('FLAT_TOP_NETLIST')} and {files('FLAT_BANK_NETLIST')} with the"
            f" parasitics {files('FLAT_TOP_SPEF')} and {files('FLAT_BANK_SPEF')}.",
            "",
            "A hop's width counts the bits that cross it, and partition pins that the top ties are shown apart.",
            "Length is the routed wire of the nets between the two stations, added over both levels. Repeaters",
            "are the buffers and inverters on a bit, hold buffers among them. A feedthrough hop passes through",
            "partition stations, which exist in all four partitions whether used or not. A bit is unused where",
            "the top leaves it open or where it only carries a tied bit on. Slack is the worst over ``func`` and",
            "``shift`` of every path through the hop's pins, at SS for setup and at FF for hold, and is marked",
            "where ``shift`` is the worse.",
            "",
        ]
        for bus in BUSES:
            if bus[0].startswith("scan"):
                continue
            lines += [bus[1], "-" * len(bus[1]), ""]
            lines += table(HEADERS, bus_rows(design, logs, bus), WIDTHS) + [""]

        lines += ["Scan chains", "-----------", "",
                  "Chains 0 to 7 run through the partitions by their abutting ``scan_in`` and ``scan_out`` pins.",
                  "A chain's station is the scan register at either end of a segment.", ""]
        scan_rows = []
        for bus in BUSES:
            if not bus[0].startswith("scan"):
                continue
            for row in bus_rows(design, logs, bus):
                scan_rows.append([f"{bus[0].split('_')[1]}, {row[0]}"] + row[1:])
        lines += table(["Chain, hop"] + HEADERS[1:], scan_rows, WIDTHS) + [""]

        lines += ["Clock spine", "-----------", "",
                  "Each branch runs from the root buffer through its stages and trim buffers. The root's own net is",
                  f"shared by all six branches and is {sum(design.spine[0]['root_wire'].values()):.0f} um long."
                  " Slack is that of every path captured by a register that the branch reaches.", ""]
        lines += table(HEADERS, clock_rows(design, logs), WIDTHS) + [""]

        lines += ["Reset distribution", "------------------", "",
                  "One distribution register for each destination drives the local reset register there.", ""]
        lines += table(HEADERS, reset_rows(design, logs), WIDTHS)
    except Failure as failure:
        print(f"FAIL {failure}", file=sys.stderr)
        return 1

    with open(arguments.out + ".new", "w") as stream:
        stream.write("\n".join(lines) + "\n")
    os.replace(arguments.out + ".new", arguments.out)
    print(f"bus table: wrote {arguments.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
