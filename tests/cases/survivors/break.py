#!/usr/bin/env python3
import gzip
import pathlib
import shutil
import sys

RUN = "test-latency_period_ns-1.111"
CASES = ["reference_a", "reference_b"] + sorted(path.stem for path in pathlib.Path(__file__).parent.glob("*.patch"))


def lines_of(path):
    with gzip.open(path, "rt") as handle:
        return handle.readlines()


def write(path, lines):
    path.unlink()
    with gzip.open(path, "wt") as handle:
        handle.writelines(lines)


def main():
    source, target = pathlib.Path(sys.argv[1]), pathlib.Path(sys.argv[2])
    shutil.rmtree(target, ignore_errors=True)
    for name in CASES:
        folder = source / name
        trace = folder / "traces" / f"{RUN}.trace.gz"
        if not trace.exists():
            sys.exit(f"{trace} is missing: make trace-survivors first")
        (target / folder.name / "traces").mkdir(parents=True)
        (target / folder.name / "logs").mkdir()
        shutil.copy(trace, target / folder.name / "traces")
        shutil.copy(folder / "logs" / f"{RUN}.log", target / folder.name / "logs")

    # Reference: one port bit of a middle edge changed
    path = target / "reference_b" / "traces" / f"{RUN}.trace.gz"
    lines = lines_of(path)
    fields = lines[len(lines) // 2].split()
    column = lines[0].split().index("dispatch_ready")
    fields[column] = "0" if fields[column] == "1" else "1"
    lines[len(lines) // 2] = " ".join(fields) + "\n"
    write(path, lines)

    # Cut short: the second half and the closing line gone
    path = target / "issue_count_all" / "traces" / f"{RUN}.trace.gz"
    lines = lines_of(path)
    write(path, lines[:len(lines) // 2])

    # One edge dropped, the closing line kept
    path = target / "issue_count_bank0" / "traces" / f"{RUN}.trace.gz"
    lines = lines_of(path)
    write(path, lines[:len(lines) // 2] + lines[len(lines) // 2 + 1:])

    # Empty
    path = target / "ray_read_enable_all" / "traces" / f"{RUN}.trace.gz"
    path.unlink()
    path.touch()

    # Mutant: one output port bit of a middle edge changed
    path = target / "ray_write_clock_bank0" / "traces" / f"{RUN}.trace.gz"
    lines = lines_of(path)
    fields = lines[len(lines) // 2].split()
    column = lines[0].split().index("fetch_valid")
    fields[column] = "0" if fields[column] == "1" else "1"
    lines[len(lines) // 2] = " ".join(fields) + "\n"
    write(path, lines)

    # Missing
    (target / "ray_read_enable_bank1" / "traces" / f"{RUN}.trace.gz").unlink()


if __name__ == "__main__":
    main()
