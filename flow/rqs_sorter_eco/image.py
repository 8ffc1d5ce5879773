#!/usr/bin/env python3
import re
import sys

# The ECO's area: the cells before it in grey, the cells that it removed in blue, and the new ones (named
# with the prefix given, 1.1's by default) in red, drawn from the two final DEF files as an SVG.
old_def, new_def, lef_dir, svg, x0, y0, x1, y1 = sys.argv[1:9]
prefix = sys.argv[9] if len(sys.argv) > 9 else "eco_1_1_"
x0, y0, x1, y1 = (float(value) for value in (x0, y0, x1, y1))
SCALE = 50.0

sizes = {}
for flavour in ("L", "R", "SL"):
    text = open(f"{lef_dir}/asap7sc7p5t_28_{flavour}_1x_220121a.lef").read()
    for name, width, height in re.findall(r"MACRO (\S+).*?SIZE ([\d.]+) BY ([\d.]+)", text, re.S):
        sizes[name] = (float(width), float(height))


def cells(path):
    text = open(path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    body = text[text.index("COMPONENTS"):text.index("END COMPONENTS")]
    found = {}
    for name, master, x, y in re.findall(r"- (\S+) (\S+) .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", body):
        if master in sizes:
            found[name] = (master, float(x) / units, float(y) / units)
    return found


old = cells(old_def)
new = cells(new_def)


def rectangle(x, y, master, style):
    width, height = sizes[master]
    if x + width < x0 or x > x1 or y + height < y0 or y > y1:
        return ""
    left = (x - x0) * SCALE
    top = (y1 - y - height) * SCALE
    return f'<rect x="{left:.1f}" y="{top:.1f}" width="{width * SCALE:.1f}" height="{height * SCALE:.1f}" {style}/>\n'


shapes = []
for name, (master, x, y) in new.items():
    if name.startswith(prefix):
        continue
    fill = "#f4f4f4" if name.startswith("FILLER") or name.startswith("TAP") else "#9a9a9a"
    shapes.append(rectangle(x, y, master, f'fill="{fill}" stroke="#ffffff" stroke-width="0.5"'))
for name, (master, x, y) in old.items():
    if name not in new and not name.startswith("FILLER"):
        shapes.append(rectangle(x, y, master, 'fill="#1f4fd0" stroke="#ffffff" stroke-width="0.5"'))
for name, (master, x, y) in new.items():
    if name.startswith(prefix):
        shapes.append(rectangle(x, y, master, 'fill="#d02020" stroke="#ffffff" stroke-width="0.5"'))

with open(svg, "w") as out:
    out.write(f'<svg xmlns="http://www.w3.org/2000/svg" width="{(x1 - x0) * SCALE:.0f}" '
              f'height="{(y1 - y0) * SCALE:.0f}">\n<rect width="100%" height="100%" fill="#ffffff"/>\n')
    out.write("".join(shapes))
    out.write("</svg>\n")
