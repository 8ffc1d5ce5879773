#!/usr/bin/env python3

import argparse
import concurrent.futures
import gzip
import hashlib
import json
import pathlib
import re
import shlex
import shutil
import subprocess
import sys

HERE = pathlib.Path(__file__).resolve().parent
TRACE_MODULE = HERE / "port_trace.sv"
REFERENCES = ["reference_a", "reference_b"]
RUN_SEED = "+verilator+seed+1"
RUN_TIMEOUT_S = 600

CLOCKS = ["clk", "pclk"]


class TraceError(Exception):
    pass


def run_name(plusargs):
    return re.sub(r"[^A-Za-z0-9.=_-]+", "_", plusargs.replace("+", " ").strip()).replace("=", "-")


def bench_runs(root, design_files, matching=None):
    runs = {}
    for design_file in design_files:
        design = json.loads((root / design_file).read_text())
        for plusargs in design["bench"]["plusargs"]:
            if matching is None or re.search(matching, run_name(plusargs)):
                runs.setdefault(plusargs, []).append(pathlib.Path(design_file).stem)
    if not runs:
        raise TraceError("no bench runs in the design files" + (f" match {matching}" if matching else ""))
    return runs


def cases(mutants):
    patches = sorted(mutants.glob("*.patch"))
    if not patches:
        raise TraceError(f"no mutant patches in {mutants}")
    return [(name, None) for name in REFERENCES] + [(patch.stem, patch) for patch in patches]


def source_list(root, design_file, sources, copy):
    top = json.loads((root / design_file).read_text())
    prefix = str(sources).rstrip("/") + "/"
    files = []
    for path in top["files"] + top["bench"]["files"]:
        if not path.startswith(prefix):
            raise TraceError(f"{path} of {design_file} is not in the copy {prefix}")
        files.append(copy / path[len(prefix):])
    for macro in top["macros"]:
        model = copy / "models" / f"{macro}.sv"
        if model.exists():
            files.append(model)
        elif macro != "rqs_bank":
            raise TraceError(f"no model for macro {macro}")
    files.append(copy / "tb" / "asap7_cells.sv")
    files.append(TRACE_MODULE)
    return files


def digest(paths, extra):
    hasher = hashlib.sha256()
    for path in paths:
        hasher.update(pathlib.Path(path).read_bytes())
    hasher.update(extra.encode())
    return hasher.hexdigest()


# BUILD
def build(root, design_file, sources, out, name, patch, verilator):
    folder = out / name
    copy = folder / "src"
    if copy.exists():
        shutil.rmtree(copy)
    copy.mkdir(parents=True)
    for part in ["rtl", "tb", "models"]:
        shutil.copytree(sources / part, copy / part)
    if patch is not None:
        with open(patch) as handle:
            result = subprocess.run(["patch", "-p1", "-s", "-F", "0", "-d", str(copy), "--no-backup-if-mismatch"],
                                    stdin=handle, capture_output=True, text=True)
        if result.returncode != 0:
            raise TraceError(f"{patch.name} does not apply: {result.stdout}{result.stderr}")
    files = source_list(root, design_file, sources, copy)
    stamp = folder / "build.sha"
    key = digest(files, verilator)
    binary = folder / "obj" / "Vrqs_tb"
    if stamp.exists() and stamp.read_text() == key and binary.exists():
        return f"{name}: up to date"
    stamp.unlink(missing_ok=True)
    shutil.rmtree(folder / "obj", ignore_errors=True)
    command = shlex.split(verilator) + ["-Mdir", str(folder / "obj")] + [str(path) for path in files]
    with open(folder / "build.log", "w") as log:
        result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT)
    if result.returncode != 0 or not binary.exists():
        raise TraceError(f"{name}: build failed, see {folder / 'build.log'}")
    stamp.write_text(key)
    return f"{name}: built"


# RUNS
def trace_run(out, name, plusargs):
    folder = out / name
    binary = folder / "obj" / "Vrqs_tb"
    base = run_name(plusargs)
    trace = folder / "traces" / f"{base}.trace"
    packed = trace.with_suffix(".trace.gz")
    stamp = folder / "traces" / f"{base}.sha"
    key = digest([binary], plusargs)
    if stamp.exists() and stamp.read_text() == key and packed.exists():
        return f"{name} {base}: up to date"
    stamp.unlink(missing_ok=True)
    packed.unlink(missing_ok=True)
    trace.parent.mkdir(parents=True, exist_ok=True)
    (folder / "logs").mkdir(exist_ok=True)
    command = [str(binary), RUN_SEED] + shlex.split(plusargs) + [f"+trace={trace}"]
    with open(folder / "logs" / f"{base}.log", "w") as log:
        try:
            subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=RUN_TIMEOUT_S)
        except subprocess.TimeoutExpired:
            raise TraceError(f"{name} {base}: no end after {RUN_TIMEOUT_S} s")
    subprocess.run(["gzip", "-1", "-f", str(trace)], check=True)
    stamp.write_text(key)
    return f"{name} {base}: traced"


# COMPARISON
def read_trace(path):
    """Yields the header's columns, then every edge's line as a list, and checks the closing count."""
    if not path.exists():
        raise TraceError(f"{path}: missing")
    if path.stat().st_size == 0:
        raise TraceError(f"{path}: empty")
    with gzip.open(path, "rt") as handle:
        header = handle.readline().split()
        if not header or header[0] != "time":
            raise TraceError(f"{path}: no header line")
        yield header
        lines = 0
        closing = None
        for text in handle:
            if closing is not None:
                raise TraceError(f"{path}: lines after the closing line")
            fields = text.split()
            if fields and fields[0] == "end":
                closing = fields
                continue
            if len(fields) != len(header):
                raise TraceError(f"{path}: line {lines + 2} has {len(fields)} fields, the header {len(header)}")
            lines += 1
            yield fields
    if closing is None:
        raise TraceError(f"{path}: cut short, no closing line after {lines} edges")
    if len(closing) != 2 or closing[1] != str(lines):
        raise TraceError(f"{path}: cut short, the closing line counts {' '.join(closing[1:])} edges and {lines} were read")
    if lines == 0:
        raise TraceError(f"{path}: no edges")


def bench_verdict(log):
    if not log.exists():
        raise TraceError(f"{log}: missing")
    lines = [line.rstrip() for line in log.read_text(errors="replace").splitlines() if not line.startswith("- ")]
    return lines[-1] if lines else "(empty log)"


def compare_run(reference, mutant, signals):
    """First port difference, and the clock edges at which each watched signal differed."""
    ref_lines = read_trace(reference)
    mut_lines = read_trace(mutant)
    header = next(ref_lines)
    if next(mut_lines) != header:
        raise TraceError(f"{mutant}: header differs from {reference}")
    divider = header.index("|")
    clocks = {clock: header.index(clock) for clock in CLOCKS}
    watched = {}
    for signal, clock in signals.items():
        watched[signal] = [index for index, column in enumerate(header) if column.split(".")[-1] == signal]
        if not watched[signal]:
            raise TraceError(f"{reference}: no column {signal} in the trace")
    # Signals that the mutant leaves alone show a random start state that differs from the reference's.
    unwatched = [index for index in range(divider + 1, len(header))
                 if not any(index in columns for columns in watched.values())]
    result = {"edges": 0, "first": None, "counts": {signal: [0, 0] for signal in signals}, "start": False}
    previous = {clock: "0" for clock in CLOCKS}
    while True:
        ref = next(ref_lines, None)
        mut = next(mut_lines, None)
        if ref is None or mut is None:
            ended = (ref is None, mut is None)
            for rest in (ref_lines, mut_lines):
                for _ in rest:
                    pass
            break
        result["edges"] += 1
        if result["edges"] == 1:
            result["start"] = any(ref[index] != mut[index] for index in unwatched)
        if ref != mut:
            if result["first"] is None and ref[:divider] != mut[:divider]:
                ports = [header[index] for index in range(divider) if ref[index] != mut[index]]
                result["first"] = (ref[0], ports)
            for signal, columns in watched.items():
                level = ref[clocks[signals[signal]]]
                if level != previous[signals[signal]] and any(ref[index] != mut[index] for index in columns):
                    result["counts"][signal][0 if level == "1" else 1] += 1
        previous = {clock: ref[index] for clock, index in clocks.items()}
    if ended != (True, True) and result["first"] is None:
        result["first"] = ("end", ["the trace ends early in the " + ("reference" if ended[0] else "mutant")])
    return result


def identical(first, second):
    """Whether two traces are equal, the edges read, and the spacings of the first one's rising clk edges."""
    first_lines = read_trace(first)
    second_lines = read_trace(second)
    count = 0
    spacings = set()
    last_rise = None
    previous_clk = "0"
    while True:
        a = next(first_lines, None)
        b = next(second_lines, None)
        if a != b:
            return False, count, spacings
        if a is None:
            return True, count, spacings
        if count > 0:
            if a[1] == "1" and previous_clk == "0":
                if last_rise is not None:
                    spacings.add(int(a[0]) - last_rise)
                last_rise = int(a[0])
            previous_clk = a[1]
        count += 1


def edge_figures(counts, signals):
    groups = []
    for clock in CLOCKS:
        names = [signal for signal in signals if signals[signal] == clock]
        if names:
            groups.append(f"at rising/falling {clock} edges: "
                          + ", ".join(f"{signal} {counts[signal][0]}/{counts[signal][1]}" for signal in names))
    return "; ".join(groups)


def compare(root, out, design_files, mutants, watch, period_ps, matching=None):
    runs = bench_runs(root, design_files, matching)
    failures = []
    report = []
    all_cases = cases(mutants)

    report.append("Unchanged design, two builds:")
    for plusargs in runs:
        base = run_name(plusargs)
        try:
            same, count, spacings = identical(out / REFERENCES[0] / "traces" / f"{base}.trace.gz",
                                              out / REFERENCES[1] / "traces" / f"{base}.trace.gz")
        except (TraceError, ValueError) as error:
            failures.append(str(error))
            report.append(f"  {base}: {error}")
            continue
        verdict = bench_verdict(out / REFERENCES[0] / "logs" / f"{base}.log")
        if verdict != "BENCH PASS":
            failures.append(f"{base}: the unchanged design's run ends with {verdict!r}, not BENCH PASS")
        if spacings != {period_ps}:
            failures.append(f"{base}: clk period {', '.join(str(value) for value in sorted(spacings)) or 'unknown'} ps "
                            f"in the reference, not {period_ps} ps")
        if same:
            report.append(f"  {base} ({', '.join(runs[plusargs])}): equal, {count - 1} edges; bench: {verdict}")
        else:
            failures.append(f"{base}: the two builds of the unchanged design differ at edge {count}")
            report.append(f"  {base}: DIFFER at edge {count}")

    for name, patch in all_cases:
        if patch is None:
            continue
        kind = next((key for key in watch if name.startswith(key)), None)
        if kind is None:
            failures.append(f"{name}: no watched signal for this mutant")
            continue
        signals = watch[kind]
        report.append(f"{name}:")
        totals = {signal: [0, 0] for signal in signals}
        same_start = {signal: [0, 0] for signal in signals}
        first = None
        compared = True
        for plusargs, design_names in runs.items():
            base = run_name(plusargs)
            try:
                result = compare_run(out / REFERENCES[0] / "traces" / f"{base}.trace.gz",
                                     out / name / "traces" / f"{base}.trace.gz", signals)
                verdict = bench_verdict(out / name / "logs" / f"{base}.log")
            except TraceError as error:
                failures.append(str(error))
                report.append(f"  {base}: {error}")
                compared = False
                continue
            ports = "no port differed"
            if result["first"] is not None:
                ports = f"PORT DIFFERS at {result['first'][0]} ps: {' '.join(result['first'][1])}"
                if first is None:
                    first = (base, result["first"])
            for signal in signals:
                rising, falling = result["counts"][signal]
                totals[signal][0] += rising
                totals[signal][1] += falling
                if not result["start"]:
                    same_start[signal][0] += rising
                    same_start[signal][1] += falling
            start = "; the start state differs from the reference's" if result["start"] else ""
            report.append(f"  {base} ({', '.join(design_names)}): {ports}; differed "
                          f"{edge_figures(result['counts'], signals)}; {result['edges']} edges{start}; bench: {verdict}")
        if first is not None:
            report.append(f"  first port difference: run {first[0]}, {first[1][0]} ps, {' '.join(first[1][1])}")
            failures.append(f"{name}: a port differs in {first[0]} at {first[1][0]} ps ({' '.join(first[1][1])})")
        elif compared:
            report.append("  no port differed in any run")
        else:
            report.append("  no port differed in the runs compared, and not every run was compared")
        report.append(f"  in all runs, differed {edge_figures(totals, signals)}")
        if same_start != totals:
            figures = edge_figures(same_start, signals)
            if set(signals.values()) == {"clk"}:
                figures = figures.split(": ", 1)[1]
            report.append(f"  in the runs from the reference's start state: {figures}")
        if not any(sum(counts) for counts in totals.values()):
            failures.append(f"{name}: the mutated signal never differed, so the mutant was not active")

    text = "\n".join(report) + "\n"
    (out / "summary.txt").write_text(text + "".join(f"FAIL {failure}\n" for failure in failures))
    print(text, end="")
    for failure in failures:
        print(f"FAIL {failure}")
    print("TRACE FAIL" if failures else "TRACE PASS")
    return 1 if failures else 0


def watch_list(items):
    """KIND=SIGNAL[@CLOCK],... per mutant kind, the kind being the start of the patches' names."""
    watch = {}
    for item in items:
        kind, _, columns = item.partition("=")
        if not kind or not columns:
            raise TraceError(f"--watch {item}: not KIND=SIGNAL[@CLOCK],...")
        watch[kind] = {}
        for column in columns.split(","):
            signal, _, clock = column.partition("@")
            clock = clock or "clk"
            if clock not in CLOCKS:
                raise TraceError(f"--watch {item}: {clock} is not one of {', '.join(CLOCKS)}")
            watch[kind][signal] = clock
    if not watch:
        raise TraceError("no --watch signals given")
    return watch


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("step", choices=["all", "build", "run", "compare"])
    parser.add_argument("--root", type=pathlib.Path, default=pathlib.Path.cwd())
    parser.add_argument("--sources", type=pathlib.Path, default=pathlib.Path("build/grade_900mhz/src"))
    parser.add_argument("--designs", nargs="+", default=["designs/rqs_sorter_900mhz.json", "designs/rqs_bank_900mhz.json"],
                        help="design files whose bench runs are traced, the top's first")
    parser.add_argument("--mutants", type=pathlib.Path, default=HERE.parent / "tests" / "cases" / "survivors")
    parser.add_argument("--watch", nargs="+", default=["ray_write_clock=ray2_write_word,ray2_read_data",
                                                      "issue_count=read_count_q", "ray_read_enable=ray0_read_data"])
    parser.add_argument("--period-ns", type=float, default=1.111, help="the clk period that every run must show")
    parser.add_argument("--out", type=pathlib.Path, default=pathlib.Path("build/trace"))
    parser.add_argument("--verilator", default="")
    parser.add_argument("--builds", type=int, default=2)
    parser.add_argument("--runs", type=int, default=4)
    parser.add_argument("--cases", nargs="*", help="limit building and running to these cases")
    parser.add_argument("--runs-matching", help="limit every step to the runs whose names match")
    args = parser.parse_args()

    root = args.root.resolve()
    out = args.out
    try:
        watch = watch_list(args.watch)
        period_ps = round(args.period_ns * 1000)
        mutants = args.mutants if args.mutants.is_absolute() else root / args.mutants
        selected = [case for case in cases(mutants) if not args.cases or case[0] in args.cases]
        if args.step in ("all", "build"):
            if not args.verilator:
                raise TraceError("--verilator is needed to build")
            if not (args.sources / "files.txt").exists():
                raise TraceError(f"{args.sources} holds no patched copy")
            with concurrent.futures.ThreadPoolExecutor(args.builds) as pool:
                jobs = [pool.submit(build, root, args.designs[0], args.sources, out, name, patch, args.verilator)
                        for name, patch in selected]
                for job in jobs:
                    print(job.result(), flush=True)
        if args.step in ("all", "run"):
            with concurrent.futures.ThreadPoolExecutor(args.runs) as pool:
                jobs = [pool.submit(trace_run, out, name, plusargs)
                        for name, _ in selected for plusargs in bench_runs(root, args.designs, args.runs_matching)]
                for job in jobs:
                    print(job.result(), flush=True)
        if args.step in ("all", "compare"):
            return compare(root, out, args.designs, mutants, watch, period_ps, args.runs_matching)
    except TraceError as error:
        print(f"FAIL {error}")
        print("TRACE FAIL")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
