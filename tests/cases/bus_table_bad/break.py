#!/usr/bin/env python3
import json
import os
import shutil
import sys

bank_dump, log_dir, out_dir = sys.argv[1:4]

# STATION OF THRESHOLD BIT 2 TAKEN OUT
os.makedirs(out_dir, exist_ok=True)
with open(bank_dump) as source, open(os.path.join(out_dir, "rqs_bank.json"), "w") as target:
    for text in source:
        record = json.loads(text)
        if record.get("port") == "cfg_out_threshold[2]":
            record["ends"][0]["kind"] = "logic"
        target.write(json.dumps(record) + "\n")

# A HOP LINE IN NANOSECONDS, NO HOP SECTION, AND NO LINE NAMING THE TOP'S PARASITICS
for case in ("unparsed", "no_section", "no_input"):
    folder = os.path.join(out_dir, case)
    os.makedirs(folder, exist_ok=True)
    for name in os.listdir(log_dir):
        if name.endswith(".log"):
            shutil.copy(os.path.join(log_dir, name), folder)
    path = os.path.join(folder, "slow.func.log")
    with open(path) as stream:
        lines = stream.readlines()
    start = next(index for index, line in enumerate(lines) if line.startswith("=== hops of the long buses"))
    if case == "unparsed":
        lines[start + 1] = lines[start + 1].replace(" ps ", " ns ", 1)
    elif case == "no_input":
        lines = [line for line in lines if not line.startswith("input FLAT_TOP_SPEF")]
    else:
        end = next(index for index in range(start + 1, len(lines)) if not lines[index].startswith("     hop "))
        del lines[start:end]
    with open(path, "w") as stream:
        stream.writelines(lines)
