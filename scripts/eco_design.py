#!/usr/bin/env python3
import json
import os
import sys

# Sign-off reads the copy's design.json from the project's root, so its paths get the copy's folder.
source_dir = sys.argv[1]
path = os.path.join(source_dir, sys.argv[2] if len(sys.argv) > 2 else "design.json")
design = json.load(open(path))


def moved(name):
    copied = os.path.join(source_dir, name)
    if not os.path.exists(copied):
        sys.exit(f"eco_design: {name} is not in the patched copy")
    return copied


design["files"] = [moved(name) for name in design["files"]]
design["bench"]["files"] = [moved(name) for name in design["bench"]["files"]]
design["model"] = moved(design["model"])
for macro in design.get("macros", []):
    if isinstance(macro, dict):
        macro["model"] = [moved(name) for name in macro["model"]]

with open(path, "w") as out:
    json.dump(design, out, indent=2)
    out.write("\n")
