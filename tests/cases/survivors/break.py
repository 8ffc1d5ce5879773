#!/usr/bin/env python3
import gzip
import pathlib
import shutil
import sys



def lines_of(path):
    with gzip.open(path, "rt") as handle:
        return handle.readlines()


def write(path, lines):
    path.unlink()
    with gzip.open(path, "wt") as handle:
        handle.writelines(lines)


def main():
    source, target, mutants, run = pathlib.Path(sys.argv[1]), pathlib.Path(sys.argv[2]), pathlib.Path(sys.argv[3]), sys.argv[4]
    patches = sorted(path.stem for path in mutants.glob("*.patch"))
    if len(patches) < 5:
        sys.exit(f"{mutants} holds {len(patches)} mutant patches, and five are broken")
    shutil.rmtree(target, ignore_errors=True)
    for name in ["reference_a", "reference_b"] + patches:
        folder = source / name
        trace = folder / "traces" / f"{run}.trace.gz"
        if not trace.exists():
            sys.exit(f"{trace} is missing: make trace-survivors first")
        (target / folder.name / "traces").mkdir(parents=True)
        (target / folder.name / "logs").mkdir()
        shutil.copy(trace, target / folder.name / "traces")
        shutil.copy(folder / "logs" / f"{run}.log", target / folder.name / "logs")

    # Mutants by their place in name order, the last one flipped
    cut, dropped, empty, missing, flipped = patches[0], patches[1], patches[2], patches[3], patches[-1]

    # Reference: one port bit of a middle edge changed
    path = target / "reference_b" / "traces" / f"{run}.trace.gz"
    lines = lines_of(path)
    fields = lines[len(lines) // 2].split()
    column = lines[0].split().index("dispatch_ready")
    fields[column] = "0" if fields[column] == "1" else "1"
    lines[len(lines) // 2] = " ".join(fields) + "\n"
    write(path, lines)

    # Cut short: the second half and the closing line gone
    path = target / cut / "traces" / f"{run}.trace.gz"
    lines = lines_of(path)
    write(path, lines[:len(lines) // 2])

    # One edge dropped, the closing line kept
    path = target / dropped / "traces" / f"{run}.trace.gz"
    lines = lines_of(path)
    write(path, lines[:len(lines) // 2] + lines[len(lines) // 2 + 1:])

    # Empty
    path = target / empty / "traces" / f"{run}.trace.gz"
    path.unlink()
    path.touch()

    # Mutant: one output port bit of a middle edge changed
    path = target / flipped / "traces" / f"{run}.trace.gz"
    lines = lines_of(path)
    fields = lines[len(lines) // 2].split()
    column = lines[0].split().index("fetch_valid")
    fields[column] = "0" if fields[column] == "1" else "1"
    lines[len(lines) // 2] = " ".join(fields) + "\n"
    write(path, lines)

    # Missing
    (target / missing / "traces" / f"{run}.trace.gz").unlink()


if __name__ == "__main__":
    main()
