#!/usr/bin/env python3
"""Line coverage of rtl/ over the top-level tests: run them, merge the data and report by file and unit."""

import argparse
import os
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent

# Units of the requirements' resource table, by file
UNITS = [
    ("receiver", ["sensor_rx", "sensor_align", "sensor_framer", "sensor_reader", "regs_rx"]),
    ("color unit", ["color_unit", "regs_color", "regs_descreen", "line_buffer"]),
    ("window engine", ["window_engine", "regs_threshold", "regs_stroke"]),
    ("component engine", ["component_engine", "component_cross_queue", "component_fifo", "component_merge",
                          "component_queue", "component_ram", "component_runs", "component_scan", "ticket_pools",
                          "ticket_union_ram", "vote_pipeline"]),
    ("band buffer and SDRAM", ["band_buffer", "sdram_controller", "sdram_phy", "sdram_stage_fifo", "sdram_write_fifo",
                               "stream_slice", "regs_band"]),
    ("layer builder", ["layer_builder", "regs_layer"]),
    ("host link", ["host_link", "host_command", "host_pins", "host_port", "host_scheduler",
                   "host_side_writer", "host_slice", "reg_bus", "regs_host", "flash_spi"]),
    ("clocks, reset and top", ["clock_reset", "sync_reset", "sync_level", "sync_edge_count",
                               "regs_system", "guiro_mrc_top", "side_pipeline"]),
    ("clock crossing FIFO", ["async_fifo"]),
    ("multipliers", ["product_register"]),
]


def unit_of(path):
    stem = Path(path).stem
    for unit, stems in UNITS:
        if stem in stems:
            return unit
    return None


def read_info(path):
    """Line counts of every rtl/ file of an lcov file: {file: {line: count}}."""
    files = {}
    current = None
    for number, text in enumerate(Path(path).read_text().splitlines(), 1):
        if text.startswith("SF:"):
            name = os.path.relpath(text[3:], ROOT) if os.path.isabs(text[3:]) else text[3:]
            current = files.setdefault(name, {}) if name.startswith("rtl/") else None
        elif text.startswith("DA:"):
            match = re.fullmatch(r"DA:(\d+),(\d+)(,.*)?", text)
            if not match:
                raise SystemExit(f"coverage: {path}:{number}: cannot read '{text}'")
            if current is not None:
                line = int(match.group(1))
                current[line] = max(current.get(line, 0), int(match.group(2)))
        elif text in ("end_of_record", "") or text.split(":")[0] in ("TN", "BRDA", "BRF", "BRH", "LF", "LH",
                                                                      "FN", "FNDA", "FNF", "FNH"):
            continue
        else:
            raise SystemExit(f"coverage: {path}:{number}: cannot read '{text}'")
    return files


def ranges(lines):
    groups = []
    for line in sorted(lines):
        if groups and line == groups[-1][1] + 1:
            groups[-1][1] = line
        else:
            groups.append([line, line])
    return ", ".join(str(a) if a == b else f"{a}-{b}" for a, b in groups)


def percent(hit, found):
    return 100.0 * hit / found if found else 0.0


def report(info, minimum, uncovered_out=None):
    files = read_info(info)
    if not files:
        raise SystemExit(f"coverage: {info} has no line of rtl/")
    expected = sorted(str(path.relative_to(ROOT)) for path in (ROOT / "rtl").glob("*.sv")
                      if not path.name.endswith("_pkg.sv"))
    # Line points come from procedural code only, so a file of bare assignments has none
    procedural = re.compile(r"\b(always\w*|initial|final|function|task)\b")
    absent = [name for name in expected if name not in files] if uncovered_out else []
    missing = [name for name in absent if procedural.search((ROOT / name).read_text())]
    unknown = [name for name in files if unit_of(name) is None]
    if unknown:
        raise SystemExit(f"coverage: no unit for {', '.join(unknown)}")

    print(f"{'File':32} {'Lines':>6} {'Hit':>6} {'Cover':>7}")
    units = {}
    listing = []
    for name in sorted(files):
        counts = files[name]
        found = len(counts)
        hit = sum(1 for count in counts.values() if count > 0)
        print(f"{name:32} {found:6} {hit:6} {percent(hit, found):6.1f}%")
        unit = units.setdefault(unit_of(name), [0, 0, []])
        unit[0] += found
        unit[1] += hit
        missed = [line for line, count in counts.items() if count == 0]
        if missed:
            unit[2].append(f"{name}: {ranges(missed)}")
            source = (ROOT / name).read_text().splitlines() if (ROOT / name).exists() else []
            for line in sorted(missed):
                text = source[line - 1].strip() if line <= len(source) else ""
                listing.append(f"{name}:{line}: {text}")
    for name in absent:
        reason = "the file was not simulated" if name in missing else "no procedural code"
        print(f"{name:32} {'none':>6}   (no line point: {reason})")

    total_found = sum(unit[0] for unit in units.values())
    total_hit = sum(unit[1] for unit in units.values())
    print()
    print(f"{'Unit':32} {'Lines':>6} {'Hit':>6} {'Cover':>7}")
    for unit, _ in UNITS:
        if unit in units:
            found, hit, _ = units[unit]
            print(f"{unit:32} {found:6} {hit:6} {percent(hit, found):6.1f}%")
    print(f"{'all of rtl/':32} {total_found:6} {total_hit:6} {percent(total_hit, total_found):6.1f}%")

    print()
    print("Uncovered lines by unit")
    for unit, _ in UNITS:
        if unit in units and units[unit][2]:
            print(f"  {unit}:")
            for entry in units[unit][2]:
                print(f"    {entry}")
    if uncovered_out:
        Path(uncovered_out).write_text("\n".join(listing) + "\n")
        print(f"coverage: uncovered lines with their text in {uncovered_out}")

    figure = percent(total_hit, total_found)
    if missing:
        print(f"coverage: FAIL, {len(missing)} files have no coverage point")
        return 1
    if figure < minimum:
        print(f"coverage: FAIL, {figure:.1f}% of rtl/ lines, below {minimum:g}%")
        return 1
    print(f"coverage: {figure:.1f}% of rtl/ lines, at least {minimum:g}%")
    return 0


def simulated_tests(ci_list):
    """Tests of a list that run under Verilator, with their listed outcome."""
    simulator = {}
    for text in (ROOT / "tests/cases/top/tests.txt").read_text().splitlines():
        fields = text.split()
        if len(fields) >= 3 and fields[0] == "test":
            simulator[fields[1]] = fields[2]
    chosen = []
    for text in Path(ci_list).read_text().splitlines():
        fields = text.split()
        if not fields or fields[0].startswith("#"):
            continue
        if fields[0] not in simulator:
            raise SystemExit(f"coverage: {ci_list}: no test {fields[0]} in tests/cases/top/tests.txt")
        if simulator[fields[0]] == "verilator":
            chosen.append(text)
    return chosen


def run(arguments):
    build = ROOT / arguments.build
    build.mkdir(parents=True, exist_ok=True)
    tests = simulated_tests(arguments.list)
    listing = build / "tests.txt"
    listing.write_text("\n".join(tests) + "\n")
    if not arguments.reuse:
        for stale in build.glob("*/coverage.dat"):
            stale.unlink()

    if not arguments.reuse:
        environment = dict(os.environ, COVERAGE="1", TOP_BUILD=arguments.build)
        result = subprocess.run(["bash", "tb/top/ci.sh", str(listing)], cwd=ROOT, env=environment)
        if result.returncode != 0:
            print("coverage: FAIL, a top-level test did not give its listed outcome")
            return 1

    # A test that must fail stops before Verilator writes its data, so only
    # the passing tests must have some
    data = [build / text.split()[0] / "coverage.dat" for text in tests]
    passing = [build / text.split()[0] / "coverage.dat" for text in tests if text.split()[1] == "pass"]
    absent = [str(path) for path in passing if not path.exists()]
    if absent:
        print(f"coverage: FAIL, no coverage data from {', '.join(absent)}")
        return 1
    data = [path for path in data if path.exists()]
    merged = build / "merged.dat"
    info = build / "merged.info"
    subprocess.run(["verilator_coverage", "--write", str(merged)] + [str(path) for path in data],
                   cwd=ROOT, check=True)
    subprocess.run(["verilator_coverage", "--write-info", str(info), str(merged)], cwd=ROOT, check=True)
    print(f"coverage: {len(data)} tests merged into {merged.relative_to(ROOT)}")
    return report(info, arguments.minimum, build / "uncovered.txt")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--minimum", type=float, default=90.0)
    commands = parser.add_subparsers(dest="command", required=True)
    run_parser = commands.add_parser("run", help="run the tests of a list with coverage, then report")
    run_parser.add_argument("--list", default=str(ROOT / "tests/cases/top/ci.txt"))
    run_parser.add_argument("--build", default="build/coverage")
    run_parser.add_argument("--reuse", action="store_true",
                            help="merge the data of an earlier run of the same list instead of running it again")
    report_parser = commands.add_parser("report", help="report an lcov file of merged coverage")
    report_parser.add_argument("info")
    arguments = parser.parse_args()
    if arguments.command == "run":
        sys.exit(run(arguments))
    sys.exit(report(arguments.info, arguments.minimum))


if __name__ == "__main__":
    main()
