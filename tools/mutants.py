#!/usr/bin/env python3
"""Planted bugs: draw them into a table, apply them to a copy, and check that CI catches each.

The table (tests/mutants.csv) is committed before any run, and draws only add
rows. A row names its line by an anchor text and its occurrence, so the fault
follows the line when it moves, and the anchor is updated when the line is
renamed or rewritten. The note marks two kinds of row that no check judges.
A note starting "equivalent" lists a fault shown to change no behaviour, and
another row is drawn in its place. A note starting "does not build" lists a
copy that its check's build refuses.

Each copy is built before its check runs, with the build that the check runs
first. A copy that does not build fails the run unless its row is marked so,
and a marked row that builds fails it too. A copy that builds is caught when
its check exits non-zero and missed when the check passes; a time-out fails.
Every check must pass on the unchanged design first. The bad tables of
tests/cases/mutants must each fail with the text of their first line.
"""

import argparse
import csv
import random
import re
import shutil
import subprocess
import sys
import time
from concurrent.futures import FIRST_COMPLETED, ThreadPoolExecutor, wait
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
TABLE = ROOT / "tests" / "mutants.csv"
FIELDS = ["id", "file", "anchor", "occurrence", "operator", "check", "note"]

# Fixed operator list. Each takes a line and returns the mutated line, or None
# when it does not apply to that line.

COMPARISONS = [("==", "!="), ("!=", "=="), (">=", "<"), (" < ", " >= "), (" > ", " <= ")]


def op_compare(line):
    for before, after in COMPARISONS:
        position = line.find(before)
        if position >= 0 and not line.lstrip().startswith("//"):
            return line[:position] + after + line[position + len(before):]
    return None


def op_arith(line):
    match = re.search(r"(?<=\w|\)|\]) ([+-]) (?=\w|\(|\{)", line)
    if not match:
        return None
    swapped = "-" if match.group(1) == "+" else "+"
    return line[:match.start(1)] + swapped + line[match.end(1):]


def op_constant(line):
    match = re.search(r"(\d+'[dh])([0-9a-fA-F_]+)|(?<![\w'.])(\d+)(?![\w'.])", line)
    if not match:
        return None
    if match.group(1):
        base = 16 if match.group(1).endswith("h") else 10
        value = int(match.group(2).replace("_", ""), base) + 1
        text = match.group(1) + (format(value, "x") if base == 16 else str(value))
        return line[:match.start()] + text + line[match.end():]
    value = int(match.group(3)) + 1
    return line[:match.start()] + str(value) + line[match.end():]


def op_logic(line):
    for before, after in (("&&", "||"), ("||", "&&"), (" & ", " | "), (" | ", " & ")):
        position = line.find(before)
        if position >= 0:
            return line[:position] + after + line[position + len(before):]
    return None


def op_condition(line):
    match = re.search(r"\bif\s*\(", line)
    if not match:
        return None
    start = match.end() - 1
    depth = 0
    for index in range(start, len(line)):
        if line[index] == "(":
            depth += 1
        elif line[index] == ")":
            depth -= 1
            if depth == 0:
                inner = line[start + 1:index]
                return line[:start] + "(!(" + inner + "))" + line[index + 1:]
    return None


def op_frequency(line):
    match = re.search(r"FREQUENCY (PORT|NET) \"(\w+)\" ([0-9.]+) MHz", line)
    if not match:
        return None
    value = float(match.group(3)) / 2
    return line[:match.start(3)] + f"{value:g}" + line[match.end(3):]


def op_drop_line(line):
    if not line.strip() or line.lstrip().startswith("#"):
        return None
    return "# " + line


def op_io_type(line):
    if "IO_TYPE=LVCMOS33" in line:
        return line.replace("IO_TYPE=LVCMOS33", "IO_TYPE=LVCMOS25")
    if "IO_TYPE=LVDS" in line:
        return line.replace("IO_TYPE=LVDS", "IO_TYPE=LVCMOS25")
    return None


OPERATORS = {
    "compare": op_compare,
    "arith": op_arith,
    "constant": op_constant,
    "logic": op_logic,
    "condition": op_condition,
    "frequency": op_frequency,
    "drop_line": op_drop_line,
    "io_type": op_io_type,
}

RTL_OPERATORS = ["compare", "arith", "constant", "logic", "condition"]
CONSTRAINT_OPERATORS = ["frequency", "drop_line", "io_type"]


def write_table(rows):
    with TABLE.open("w", newline="") as handle:
        handle.write("# Planted bugs, drawn by tools/mutants.py draw; rows are only ever added\n")
        writer = csv.DictWriter(handle, fieldnames=FIELDS)
        writer.writeheader()
        for row in rows:
            writer.writerow({key: row.get(key, "") for key in FIELDS})


def read_rows(path=TABLE):
    if not path.exists():
        return []
    lines = [line for line in path.read_text().splitlines() if not line.startswith("#")]
    return list(csv.DictReader(lines))


def locate(row, text_lines):
    """Index of the row's line: the anchor text, counted by occurrence."""
    wanted = int(row["occurrence"])
    seen = 0
    for index, line in enumerate(text_lines):
        if row["anchor"] in line:
            seen += 1
            if seen == wanted:
                return index
    return None


def mutate_text(row, text):
    lines = text.split("\n")
    index = locate(row, lines)
    if index is None:
        raise SystemExit(f"mutant {row['id']}: anchor not found in {row['file']}: {row['anchor']!r}")
    changed = OPERATORS[row["operator"]](lines[index])
    if changed is None or changed == lines[index]:
        raise SystemExit(f"mutant {row['id']}: operator {row['operator']} does not apply to line {index + 1}")
    lines[index] = changed
    return "\n".join(lines), index + 1


def draw(arguments):
    rows = read_rows()
    generator = random.Random(arguments.seed)
    next_id = max([int(row["id"]) for row in rows] + [0]) + 1
    operators = CONSTRAINT_OPERATORS if arguments.constraints else RTL_OPERATORS
    path = ROOT / arguments.file
    lines = path.read_text().split("\n")
    added = 0
    attempts = 0
    while added < arguments.count and attempts < 10000:
        attempts += 1
        index = generator.randrange(len(lines))
        line = lines[index]
        stripped = line.strip()
        if not stripped or stripped.startswith(("//", "#", "import", "module", "end", "`")):
            continue
        operator = generator.choice(operators)
        if OPERATORS[operator](line) is None:
            continue
        anchor = stripped
        occurrence = sum(1 for earlier in lines[:index + 1] if anchor in earlier)
        rows.append({
            "id": str(next_id), "file": arguments.file, "anchor": anchor,
            "occurrence": str(occurrence), "operator": operator,
            "check": arguments.check, "note": "",
        })
        next_id += 1
        added += 1
    if added < arguments.count:
        raise SystemExit("could not draw enough applicable lines")
    write_table(rows)
    print(f"added {added} rows to {TABLE.relative_to(ROOT)}")


# Builds. Every planted copy is built before its check runs, with the build
# that the check itself runs first, so that a copy the compiler refuses is
# reported as not building and never as caught. The testbench scripts are
# loaded from the copy and their own build functions called, so that the
# flags cannot drift apart. Files that no simulator reads are built by kind.

def python_build(script, body):
    return [sys.executable, "-c",
            "import importlib.util, sys\n"
            "from pathlib import Path\n"
            f"spec = importlib.util.spec_from_file_location('check', '{script}')\n"
            "check = importlib.util.module_from_spec(spec)\n"
            "spec.loader.exec_module(check)\n"
            "try:\n"
            + "".join(f"    {line}\n" for line in body) +
            "except check.RunError as error:\n"
            "    sys.exit(f'build failed: {error}')\n"]


def check_option(words, option, default):
    return words[words.index(option) + 1] if option in words[:-1] else default


CHECK_BUILDS = {
    "tb/unit/pixel/run.py": lambda words: python_build("tb/unit/pixel/run.py", [
        f"work = Path('{check_option(words, '--work', 'build/pixel/unit')}').resolve()",
        "work.mkdir(parents=True, exist_ok=True)",
        "check.compile_simulator('verilator', work)"]),
    "tb/unit/band/run.py": lambda words: python_build("tb/unit/band/run.py", [
        f"work = Path('{check_option(words, '--work', 'build/band/unit')}').resolve()",
        "work.mkdir(parents=True, exist_ok=True)",
        "cases = check.read_cases(check.CASES / 'cases.txt')",
        "for params in sorted({tuple(case['params']) for case in cases.values()}):",
        "    check.compile_simulator('verilator', list(params), work)"]),
    "tb/unit/component_engine/run.py": lambda words: python_build("tb/unit/component_engine/run.py", [
        "check.BUILD.mkdir(parents=True, exist_ok=True)",
        "check.build_verilator()"]),
    "tb/unit/rx/run.sh": lambda words: ["env", "RX_BUILD_ONLY=1"] + words,
    "tb/top/run.sh": lambda words: ["env", "TOP_BUILD_ONLY=1"] + words,
}

FILE_BUILDS = {
    ".py": lambda path: [sys.executable, "-m", "py_compile", path],
    # The LPF goes to nextpnr only at place and route; its build here is the
    # pin plan tool's parser, which refuses a statement that it cannot read
    ".lpf": lambda path: [sys.executable, "-c",
                          "import sys\n"
                          "from pathlib import Path\n"
                          "sys.path.insert(0, 'tools')\n"
                          "import pinplan\n"
                          f"errors = pinplan.parse_lpf(Path('{path}')).errors\n"
                          "sys.exit('\\n'.join(errors) if errors else 0)\n"],
}


def check_script(check):
    words = check.split()
    scripts = [word for word in words if word.endswith((".py", ".sh"))]
    return words, scripts[0] if scripts else None


def build_command(row):
    words, script = check_script(row["check"])
    if script in CHECK_BUILDS:
        return CHECK_BUILDS[script](words)
    suffix = Path(row["file"]).suffix
    if suffix in FILE_BUILDS:
        return FILE_BUILDS[suffix](row["file"])
    return None


def equivalent(row):
    return row["note"].startswith("equivalent")


def not_building(row):
    return row["note"].startswith("does not build")


def judge(rows, arguments, work):
    """Builds every row's copy, then checks those that build; returns the rows that fail the run."""
    model = ROOT / "build" / "model" / "guiro_model"
    work.mkdir(parents=True, exist_ok=True)

    def make_copy(name):
        copy = work / name
        if copy.exists():
            shutil.rmtree(copy)
        shutil.copytree(ROOT, copy, ignore=shutil.ignore_patterns("build", ".git", "__pycache__"))
        (copy / "build" / "model").mkdir(parents=True)
        shutil.copy2(model, copy / "build" / "model" / "guiro_model")
        return copy

    def timed(command, copy, log):
        start = time.time()
        try:
            result = subprocess.run(command, shell=isinstance(command, str), cwd=copy, capture_output=True,
                                    text=True, timeout=arguments.timeout)
            status, output = result.returncode, result.stdout + result.stderr
        except subprocess.TimeoutExpired:
            status, output = None, f"timed out after {arguments.timeout} s"
        log.write_text(output)
        return status, output, time.time() - start

    if not model.exists():
        raise SystemExit("build the model first (make model-build): the checks compare with it")
    for row in rows:
        if equivalent(row):
            print(f"mutant {row['id']}: listed as {row['note']}")
        elif build_command(row) is None:
            raise SystemExit(f"mutant {row['id']}: no build is known for '{row['check']}' on {row['file']}")
    active = [row for row in rows if not equivalent(row)]
    failures = []

    def fail(row, verdict):
        print(f"mutant {row['id']}: {verdict}")
        failures.append((row["id"], verdict))

    # Build a copy, then check it when it builds
    def build(row):
        copy = make_copy(f"mutant_{row['id']}")
        target = copy / row["file"]
        mutated, number = mutate_text(row, target.read_text())
        target.write_text(mutated)
        status, output, seconds = timed(build_command(row), copy, work / f"mutant_{row['id']}_build.log")
        if status != 0 or not_building(row):
            shutil.rmtree(copy)
        return row, number, status, output, seconds

    def check(row):
        copy = work / f"mutant_{row['id']}"
        status, output, seconds = timed(row["check"], copy, work / f"mutant_{row['id']}.log")
        shutil.rmtree(copy)
        return row, status, seconds

    # Each check must pass on the unchanged design, or a catch means nothing
    def baseline(index, check):
        copy = make_copy(f"baseline_{index}")
        status, output, seconds = timed(check, copy, work / f"baseline_{index}.log")
        shutil.rmtree(copy)
        return check, status, output, seconds

    # Builds, checks and baselines share one pool. A copy's check starts as
    # soon as it has built, and a check's baseline as soon as the first of
    # its copies has built, so that a long check and its baseline run side by
    # side. The verdicts are given afterwards in the order of the stages:
    # builds, baselines, checks.
    pool = ThreadPoolExecutor(arguments.jobs)
    builds = {pool.submit(build, row): row for row in active}
    results = {}
    checks = {}
    baselines = {}
    pending = set(builds)
    while pending:
        done, pending = wait(pending, return_when=FIRST_COMPLETED)
        for future in done:
            if future not in builds:
                continue
            row = builds[future]
            results[row["id"]] = future.result()
            if results[row["id"]][2] == 0 and not not_building(row):
                if row["check"] not in baselines:
                    baselines[row["check"]] = pool.submit(baseline, len(baselines), row["check"])
                    pending.add(baselines[row["check"]])
                checks[row["id"]] = pool.submit(check, row)
                pending.add(checks[row["id"]])
    pool.shutdown()

    built = []
    for row in active:
        row, number, status, output, seconds = results[row["id"]]
        row["where"] = f"{row['operator']} at {row['file']}:{number}"
        row["build_seconds"] = seconds
        if status == 0 and not_building(row):
            fail(row, f"{row['where']} builds in {seconds:.0f} s, but the table lists it as not "
                      "building, so no check judges its fault")
        elif status == 0:
            built.append(row)
        elif status is None:
            fail(row, f"{row['where']}: build timed out after {seconds:.0f} s")
        else:
            lines = [text.strip() for text in output.splitlines() if text.strip()]
            errors = [text for text in lines if text.startswith("%Error")] or lines[-1:]
            message = f" ({errors[0][:160]})" if errors else ""
            if not_building(row):
                print(f"mutant {row['id']}: {row['where']} does not build, as listed, "
                      f"in {seconds:.0f} s{message}")
            else:
                fail(row, f"{row['where']} does not build in {seconds:.0f} s, and the table does not "
                          f"list it as not building{message}")

    for command in sorted(baselines):
        _, status, output, seconds = baselines[command].result()
        if status != 0:
            print(output[-4000:])
            raise SystemExit(f"baseline fails for '{command}': a planted bug could not be judged")
        print(f"baseline passes: '{command}' in {seconds:.0f} s")

    for row in built:
        row, status, seconds = checks[row["id"]].result()
        times = f"built in {row['build_seconds']:.0f} s, checked in {seconds:.0f} s"
        if status is None:
            fail(row, f"{row['where']}: '{row['check']}' timed out, {times}")
        elif status == 0:
            fail(row, f"{row['where']}: MISSED by '{row['check']}', {times}")
        else:
            print(f"mutant {row['id']}: {row['where']}: caught by '{row['check']}', {times}")
    return failures


def read_expected(path):
    """A bad table's first line names the failure that it must give: '# expect: TEXT'."""
    first = path.read_text().splitlines()[:1]
    if not first or not first[0].startswith("# expect: "):
        raise SystemExit(f"{path.relative_to(ROOT)}: first line must be '# expect: TEXT'")
    return first[0][len("# expect: "):]


def run(arguments):
    work = Path(arguments.work)

    # Bad tables first, each of which must fail with its own reason
    if not arguments.only and not arguments.table:
        bad_tables = sorted((ROOT / "tests" / "cases" / "mutants").glob("*.csv"))
        if not bad_tables:
            raise SystemExit("no bad tables in tests/cases/mutants")
        for path in bad_tables:
            expected = read_expected(path)
            print(f"bad table {path.name}:")
            failures = judge(read_rows(path), arguments, work / "bad" / path.stem)
            if not any(expected in verdict for _, verdict in failures):
                raise SystemExit(f"bad table {path.name} did not fail with '{expected}'")
            print(f"bad table {path.name}: fails as it must")

    rows = read_rows(Path(arguments.table).resolve() if arguments.table else TABLE)
    if not rows:
        raise SystemExit("no planted bugs in the table")
    selected = [row for row in rows if not arguments.only or row["id"] in arguments.only]
    failures = judge(selected, arguments, work)
    judged = len([row for row in selected if not equivalent(row)])
    print(f"mutants: {judged - len(failures)} passed, {len(failures)} failed")
    if failures:
        print("failed: " + ", ".join(identifier for identifier, _ in failures))
        sys.exit(1)


def show(arguments):
    for row in read_rows():
        text = (ROOT / row["file"]).read_text()
        mutated, number = mutate_text(row, text)
        print(f"{row['id']}: {row['file']}:{number} {row['operator']}")
        print("  - " + text.split("\n")[number - 1].strip())
        print("  + " + mutated.split("\n")[number - 1].strip())


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    draw_parser = commands.add_parser("draw")
    draw_parser.add_argument("file")
    draw_parser.add_argument("--count", type=int, default=1)
    draw_parser.add_argument("--seed", type=int, required=True)
    draw_parser.add_argument("--check", required=True)
    draw_parser.add_argument("--constraints", action="store_true")
    draw_parser.set_defaults(handler=draw)
    run_parser = commands.add_parser("run")
    run_parser.add_argument("--work", default=str(ROOT / "build" / "mutants"))
    run_parser.add_argument("--timeout", type=int, default=1800)
    run_parser.add_argument("--jobs", type=int, default=1, help="builds, checks and baselines run side by side")
    run_parser.add_argument("--table", help="another table, such as a bad case of tests/cases/mutants")
    run_parser.add_argument("only", nargs="*")
    run_parser.set_defaults(handler=run)
    show_parser = commands.add_parser("show")
    show_parser.set_defaults(handler=show)
    arguments = parser.parse_args()
    arguments.handler(arguments)


if __name__ == "__main__":
    main()
