#!/usr/bin/env python3
import sys

# The kit's fakeregfile views carry a placeholder clock-pin energy (4.3 mW a macro at 800 MHz). The
# specification sets the macros' power instead (1.2 mW a tag SRAM, 2.5 mW a ray SRAM), which sign-off adds
# as macro_mw, so this copy drops every internal_power group and keeps the timing tables as they are.


def strip_groups(text, keyword):
    kept = []
    position = 0
    removed = 0
    while True:
        start = text.find(keyword, position)
        if start < 0:
            kept.append(text[position:])
            return "".join(kept), removed
        brace = text.find("{", start)
        if brace < 0 or text[start + len(keyword):brace].strip() not in ("()", ""):
            raise SystemExit(f"unexpected text after {keyword} at offset {start}")
        depth = 0
        end = brace
        while True:
            if text[end] == "{":
                depth += 1
            elif text[end] == "}":
                depth -= 1
                if depth == 0:
                    break
            end += 1
        kept.append(text[position:start])
        position = end + 1
        removed += 1


def main(source, target):
    text = open(source).read()
    stripped, removed = strip_groups(text, "internal_power")
    if not removed:
        raise SystemExit(f"no internal_power group in {source}")
    if stripped.count("{") != stripped.count("}"):
        raise SystemExit(f"unbalanced braces after stripping {source}")
    with open(target, "w") as out:
        out.write(stripped)
    print(f"{target}: {removed} internal_power groups removed")


if __name__ == "__main__":
    if len(sys.argv) != 3:
        raise SystemExit("usage: macro_power_view.py KIT_LIB OUT_LIB")
    main(sys.argv[1], sys.argv[2])
