#!/usr/bin/env python3
import re
import sys

# TARGETS
CHANNEL_MAX_UM = 10.0          # partition gaps, the south channel and any strip above the row
WEST_END_UM = 20.0             # top logic west of the partition row
EAST_END_UM = 70.0             # top logic and staging SRAMs east of it
X_STEP_UM = 0.432              # grid of the partition origins
PIN_REACH_UM = 0.5             # the top's wires may enter a partition this far to meet its edge pins
SRAM_FLUSH_UM = 2.16           # one macro step from the north edge
CLOCK_OFF_MIDDLE_UM = 1.0
WEST_PORTS = re.compile(r"^req\d_")
EAST_PORTS = re.compile(r"^(fetch_|dispatch_)")
PARTITION_LAYERS = {"M7"}
TOP_LAYER = "M7"
LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]

failures = []


def fail(message):
    failures.append(message)
    print(f"FAIL {message}")


def section(message, start):
    if len(failures) == start:
        print(f"ok   {message}")


def lef_size(path, macro):
    text = open(path).read()
    match = re.search(rf"MACRO\s+{macro}\s.*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text, re.S)
    if not match:
        raise ValueError(f"no size of {macro} in {path}")
    return float(match.group(1)), float(match.group(2))


def read_def(path):
    text = open(path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) / units for v in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
    components = {}
    block = text[text.index("\nCOMPONENTS"):text.index("\nEND COMPONENTS")]
    for name, master, x, y, orient in re.findall(
            r"- (\S+) (\S+) .*?\+ (?:PLACED|FIXED|FIRM|COVER) \( (\S+) (\S+) \) (\S+)", block):
        components[name] = (master, int(x) / units, int(y) / units, orient)
    pins = {}
    block = text[text.index("\nPINS"):text.index("\nEND PINS")]
    for entry in block.split("\n    - ")[1:]:
        name = entry.split()[0]
        layer = re.search(r"\+ LAYER (\S+)", entry)
        place = re.search(r"\+ (?:PLACED|FIXED) \( (\S+) (\S+) \)", entry)
        if "USE POWER" in entry or "USE GROUND" in entry:
            continue
        pins[name] = (layer.group(1) if layer else None,
                      int(place.group(1)) / units if place else None, int(place.group(2)) / units if place else None)
    segments = []
    block = text[text.index("\nNETS"):text.index("\nEND NETS")]
    net = None
    for line in block.splitlines():
        start = re.match(r"\s*- (\S+)", line)
        if start:
            net = start.group(1)
        for layer, points in re.findall(r"(?:ROUTED|NEW) (\S+)(?: TAPER| TAPERRULE \S+| STYLE \d+)*((?: (?:MASK \d+ )?\( [-\d*]+ [-\d*]+(?: [-\d]+)? \))+)", line):
            coords = re.findall(r"\( ([-\d*]+) ([-\d*]+)", points)
            previous = None
            for x, y in coords:
                x = previous[0] if x == "*" else int(x) / units
                y = previous[1] if y == "*" else int(y) / units
                if previous is not None or len(coords) == 1:
                    segments.append((net, layer, previous or (x, y), (x, y)))
                previous = (x, y)
    return die, components, pins, segments


def main(def_path, bank_lef, sram_lef, config_path):
    die, components, pins, segments = read_def(def_path)
    x0, y0, x1, y1 = die
    bank_width, bank_height = lef_size(bank_lef, "rqs_bank")
    sram_width, sram_height = lef_size(sram_lef, "fakeram_256x128")
    config = open(config_path).read()

    # OUTLINE
    # The die against the outline that the flow's settings state, and the ends beside the row at least as wide as
    # planned (each partition origin and the die edge snap up to the grid).
    start = len(failures)
    stated = re.findall(r"^export DIE_OUTLINE\s*\??=\s*(\S+)\s+(\S+)", config, re.M)
    if not stated:
        fail("DIE_OUTLINE is not set in the flow's settings")
    elif abs(x1 - x0 - float(stated[-1][0])) > 0.001 or abs(y1 - y0 - float(stated[-1][1])) > 0.001:
        fail(f"die is {x1 - x0:.3f} by {y1 - y0:.3f} um, not the outline {float(stated[-1][0]):.3f} by "
             f"{float(stated[-1][1]):.3f} um")
    bank_x = sorted(value[1] for name, value in components.items() if value[0] == "rqs_bank")
    if bank_x:
        west_end = bank_x[0] - x0
        east_end = x1 - (bank_x[-1] + bank_width)
        if west_end < WEST_END_UM or west_end > WEST_END_UM + X_STEP_UM:
            fail(f"west end is {west_end:.3f} um, not {WEST_END_UM} um snapped up to {X_STEP_UM} um")
        if east_end < EAST_END_UM or east_end > EAST_END_UM + X_STEP_UM:
            fail(f"east end is {east_end:.3f} um, not {EAST_END_UM} um snapped up to the sites")
    section(f"die {x1 - x0:.3f} by {y1 - y0:.3f} um as stated, west and east ends of {WEST_END_UM:.0f} and "
            f"{EAST_END_UM:.0f} um", start)

    # PARTITION ROW
    start = len(failures)
    banks = sorted((value[1], name, value) for name, value in components.items() if value[0] == "rqs_bank")
    names = [name for _, name, _ in banks]
    if names != ["u_bank0", "u_bank1", "u_bank2", "u_bank3"]:
        fail(f"partitions from west to east are {names}, not u_bank0 to u_bank3")
    rows = {value[2] for _, _, value in banks}
    if len(rows) != 1:
        fail(f"partitions stand at {len(rows)} heights, not in one row")
    orients = {value[3] for _, _, value in banks}
    if orients != {"N"}:
        fail(f"partition orientations {sorted(orients)}, not all N (R0)")
    for (_, west, west_value), (_, east, east_value) in zip(banks, banks[1:]):
        gap = east_value[1] - (west_value[1] + bank_width)
        if gap <= 0 or gap > CHANNEL_MAX_UM:
            fail(f"gap between {west} and {east} is {gap:.3f} um, not above 0 and at most {CHANNEL_MAX_UM}")
    if banks:
        south = min(value[2] for _, _, value in banks) - y0
        north = y1 - (max(value[2] for _, _, value in banks) + bank_height)
        if south <= 0 or south > CHANNEL_MAX_UM:
            fail(f"south channel is {south:.3f} um, not above 0 and at most {CHANNEL_MAX_UM}")
        if north > CHANNEL_MAX_UM:
            fail(f"strip above the row is {north:.3f} um, over {CHANNEL_MAX_UM}")
    section("four partitions in one row, one orientation, gaps and the south channel at most 10 um", start)

    # STAGING SRAMS
    start = len(failures)
    row_east = max((value[1] for _, _, value in banks), default=x1) + bank_width
    srams = sorted((value[1], name, value) for name, value in components.items() if value[0] == "fakeram_256x128")
    if len(srams) != 2:
        fail(f"{len(srams)} staging SRAMs, not 2")
    for (_, name, (_, x, y, orient)), wanted in zip(srams, ("FN", "N")):
        if orient != wanted:
            side = "east" if wanted == "FN" else "west"
            fail(f"{name} is {orient}, not {wanted} (pins {side}, facing the logic between the SRAMs)")
        if x < row_east:
            fail(f"{name} stands west of the partition row's east end")
        if y1 - (y + sram_height) > SRAM_FLUSH_UM:
            fail(f"{name} is {y1 - (y + sram_height):.2f} um below the north edge")
    if len(srams) == 2:
        west_strip = srams[0][0] - row_east
        east_strip = x1 - (srams[1][0] + sram_width)
        between = srams[1][0] - (srams[0][0] + sram_width)
        if west_strip < 0 or west_strip > CHANNEL_MAX_UM:
            fail(f"strip between u_bank3 and {srams[0][1]} is {west_strip:.3f} um, not 0 to {CHANNEL_MAX_UM}")
        if east_strip < 0 or east_strip > CHANNEL_MAX_UM:
            fail(f"strip between {srams[1][1]} and the east edge is {east_strip:.3f} um, not 0 to {CHANNEL_MAX_UM}")
        if between <= CHANNEL_MAX_UM:
            fail(f"logic column between the SRAMs is {between:.3f} um, not wider than a plain channel")
    section("two staging SRAMs east of the row, flush with the north edge, pins facing the logic between them, "
            "strips beside them at most 10 um", start)

    # PIN SIDES
    start = len(failures)
    middle = (x0 + x1) / 2
    for name, (layer, x, y) in sorted(pins.items()):
        if x is None:
            fail(f"{name} has no pin")
            continue
        if WEST_PORTS.match(name):
            side, ok = "west", abs(x - x0) < 0.1
        elif EAST_PORTS.match(name):
            side, ok = "east", abs(x - x1) < 0.1
        else:
            side, ok = "south", abs(y - y0) < 0.1
        if not ok:
            fail(f"{name} is at ({x:.3f}, {y:.3f}), not on the {side} edge")
    if "clk" in pins and pins["clk"][1] is not None and abs(pins["clk"][1] - middle) > CLOCK_OFF_MIDDLE_UM:
        fail(f"clk is {abs(pins['clk'][1] - middle):.2f} um from the middle of the south edge")
    section(f"{len(pins)} signal pins on their sides, clk at the middle of the south edge", start)

    # ROUTING LAYERS
    start = len(failures)
    for name, wanted in (("MIN_ROUTING_LAYER", "M2"), ("MAX_ROUTING_LAYER", TOP_LAYER)):
        values = re.findall(rf"^export {name}\s*\??=\s*(\S+)", config, re.M)
        value = values[-1] if values else None
        if value != wanted:
            fail(f"{name} is {value or 'not set'}, not {wanted}")
    above = [s for s in segments if LAYERS.index(s[1]) > LAYERS.index(TOP_LAYER)]
    if above:
        fail(f"{len(above)} signal wires above {TOP_LAYER}, for example on {above[0][0]}")
    inside = []
    for _, _, (_, bx, by, _) in banks:
        left, right = bx + PIN_REACH_UM, bx + bank_width - PIN_REACH_UM
        bottom, top = by + PIN_REACH_UM, by + bank_height - PIN_REACH_UM
        for net, layer, (ax, ay), (cx, cy) in segments:
            if layer in PARTITION_LAYERS:
                continue
            if max(ax, cx) > left and min(ax, cx) < right and max(ay, cy) > bottom and min(ay, cy) < top:
                inside.append((net, layer))
    if inside:
        fail(f"{len(inside)} signal wires below M7 over the partitions, for example {inside[0][0]} on {inside[0][1]}")
    if not segments:
        fail("the DEF holds no routed signal wire")
    section(f"{len(segments)} signal wire pieces on M2 to {TOP_LAYER}, only M7 over the partitions", start)

    if failures:
        print(f"CHECK FAILED ({len(failures)})")
        return 1
    print("CHECK PASSED")
    return 0


if __name__ == "__main__":
    if len(sys.argv) != 5:
        print("FAIL usage: check_top_floorplan.py FINAL.def PARTITION.lef SRAM.lef CONFIG.mk")
        sys.exit(1)
    try:
        sys.exit(main(*sys.argv[1:]))
    except (OSError, ValueError, AttributeError) as error:
        print(f"FAIL the inputs can't be read: {error}")
        print("CHECK FAILED")
        sys.exit(1)
