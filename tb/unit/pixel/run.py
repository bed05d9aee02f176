#!/usr/bin/env python3
"""Runs the color unit and window engine against the model's stage dumps."""

import argparse
import itertools
import os
import random
import shutil
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parents[3]
HERE = Path(__file__).resolve().parent
CASES = ROOT / "tests" / "cases" / "pixel"

WIDTH = 5120
# A flushed line takes a line period of 5,184 sensor clocks, 11,664 cycles
LINE_CYCLES = 5184 * 9 // 4
FLUSH_CYCLES = 2 * LINE_CYCLES + 100
NO_BEAT = 4
PIXEL, START, END, ABORT = 0, 1, 2, 3
ABORT_CODE = 2

RTL = ["guiro_pkg.sv", "line_buffer.sv", "product_register.sv", "color_unit.sv", "window_engine.sv",
       "regs_color.sv", "regs_descreen.sv", "regs_threshold.sv", "regs_stroke.sv"]
TESTBENCH = ["pixel_checker.sv", "flush_monitor.sv", "tb_pixel.sv"]
MODELS = [ROOT / "tb" / "models" / "ecp5_ram_sim.sv"]


class RunError(Exception):
    pass


def read_cases(path):
    cases = {}
    current = None
    for number, text in enumerate(path.read_text().splitlines(), 1):
        words = text.split("#", 1)[0].split()
        if not words:
            continue
        where = f"{path.name}:{number}"
        if words[0] == "case" and len(words) == 2:
            current = cases.setdefault(words[1], [])
        elif current is None:
            raise RunError(f"{where}: step outside a case")
        elif words[0] == "regs" and len(words) == 2:
            current.append(("regs", CASES / words[1]))
        elif words[0] == "read" and len(words) == 3:
            current.append(("read", int(words[1], 16), int(words[2], 16)))
        elif words[0] == "flush_cycles" and len(words) == 2:
            current.append(("plusarg", f"+flush_cycles={int(words[1])}"))
        elif words[0] == "fails" and len(words) >= 2:
            current.append(("fails", " ".join(text.split("#", 1)[0].split()[1:])))
        elif words[0] == "page" and len(words) >= 3:
            page = {"name": words[1], "height": int(words[2]), "gaps": False, "abort": None,
                    "cut": False}
            rest = words[3:]
            while rest:
                if rest[0] == "gaps":
                    page["gaps"] = True
                    rest = rest[1:]
                elif rest[0] in ("abort", "cut") and len(rest) >= 3:
                    page["abort"] = (int(rest[1]), int(rest[2]))
                    page["cut"] = rest[0] == "cut"
                    rest = rest[3:]
                else:
                    raise RunError(f"{where}: bad page option {rest[0]!r}")
            current.append(("page", page))
        else:
            raise RunError(f"{where}: cannot read {text.strip()!r}")
    return cases


def read_ppm(path):
    data = path.read_bytes()
    fields = []
    index = 0
    while len(fields) < 4:
        while data[index:index + 1].isspace():
            index += 1
        start = index
        while not data[index:index + 1].isspace():
            index += 1
        fields.append(data[start:index])
    if fields[0] != b"P6" or int(fields[3]) != 255:
        raise RunError(f"{path}: not a binary 8-bit PPM")
    width, height = int(fields[1]), int(fields[2])
    if width != WIDTH:
        raise RunError(f"{path}: {width} pixels wide, expected {WIDTH}")
    raster = data[index + 1:]
    if len(raster) != width * height * 3:
        raise RunError(f"{path}: raster is {len(raster)} bytes, expected {width * height * 3}")
    return height, raster


def run(command, log, timeout, cwd=None):
    with open(log, "w") as output:
        try:
            result = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT, cwd=cwd,
                                    timeout=timeout)
        except subprocess.TimeoutExpired:
            raise RunError(f"{command[0]} timed out after {timeout} s (log {log})")
    return result.returncode


def make_page(work, name, height):
    pages = work / "pages" / f"{name}_{height}"
    ppm = pages / f"{name}.ppm"
    if not ppm.exists():
        pages.mkdir(parents=True, exist_ok=True)
        command = [sys.executable, "-m", "tools.pages", "make", "--name", name, "--out", str(pages),
                   "--height", str(height)]
        if run(command, pages / "make.log", 600, cwd=ROOT) != 0:
            raise RunError(f"page generator failed for {name} (log {pages / 'make.log'})")
    return ppm


def model_dumps(model, work, label, ppm, regs_files):
    directory = work / label
    directory.mkdir(parents=True, exist_ok=True)
    command = [str(model), "--page", str(ppm), "--packets", str(directory / "packets.bin"),
               "--dump-color", str(directory / "color.bin"),
               "--dump-window", str(directory / "window.bin")]
    if regs_files:
        combined = directory / "regs.txt"
        combined.write_text("".join(path.read_text() for path in regs_files))
        command += ["--regs", str(combined)]
    if run(command, directory / "model.log", 600) != 0:
        raise RunError(f"model failed on {ppm} (log {directory / 'model.log'})")
    return (directory / "color.bin").read_bytes(), (directory / "window.bin").read_bytes()


def beat_times(count, gaps, generator):
    """Cycle offsets of count beats, one a cycle or with random gaps."""
    times = []
    cycle = 0
    for _ in range(count):
        times.append(cycle)
        cycle += 1 + (generator.choice((0, 1, 1, 2, 3)) if gaps else 0)
    return times, cycle


def page_streams(page, raster, color_dump, window_dump, height, generator):
    """Beats into both units and the beats expected from them."""
    pixels = height * WIDTH
    if page["abort"]:
        line, column = page["abort"]
        sent = line * WIDTH + column
        if sent >= pixels:
            raise RunError(f"{page['name']}: abort point is past the page")
    else:
        sent = pixels

    rx = [(START, 0)]
    feed = [(START, 0)]
    for index in range(sent):
        last = int(index % WIDTH == WIDTH - 1) << 24
        red, green, blue = raster[3 * index:3 * index + 3]
        rx.append((PIXEL, last | blue << 16 | green << 8 | red))
        red, green, blue, luma, paper = color_dump[5 * index:5 * index + 5]
        feed.append((PIXEL, last << 9 | blue << 25 | green << 17 | red << 9 | luma << 1 | paper))
    if not page["cut"]:
        rx.append((ABORT, ABORT_CODE) if page["abort"] else (END, 0))
        feed.append((ABORT, ABORT_CODE << 9) if page["abort"] else (END, 0))

    expect_color = ["1 0 0"]
    expect_window = ["1 0 0"]
    for index in range(pixels):
        last = int(index % WIDTH == WIDTH - 1)
        red, green, blue, luma, paper = color_dump[5 * index:5 * index + 5]
        expect_color.append(f"0 {blue << 25 | green << 17 | red << 9 | luma << 1 | paper:x} {last}")
        flags, contrast, low, high, _ = window_dump[5 * index:5 * index + 5]
        word = (flags & 7) << 24 | contrast << 16 | high << 8 | low
        expect_window.append(f"0 {word:x} {last}")
    if page["abort"]:
        expect_color.append(f"3 {ABORT_CODE << 9:x} 0")
        expect_window.append(f"3 {ABORT_CODE:x} 0")
    else:
        expect_color.append("2 0 0")
        expect_window.append("2 0 0")

    # Both streams run side by side, each with its own gaps
    rx_times, rx_length = beat_times(len(rx), page["gaps"], generator)
    feed_times, feed_length = beat_times(len(feed), page["gaps"], generator)
    schedule = {}
    for time_, beat in zip(rx_times, rx):
        schedule.setdefault(time_, [None, None])[0] = beat
    for time_, beat in zip(feed_times, feed):
        schedule.setdefault(time_, [None, None])[1] = beat

    lines = []
    idle = 0
    for cycle in range(max(rx_length, feed_length)):
        slot = schedule.get(cycle)
        if slot is None:
            idle += 1
            continue
        if idle:
            lines.append(f"3 {idle}")
            idle = 0
        rx_beat = slot[0] or (NO_BEAT, 0)
        feed_beat = slot[1] or (NO_BEAT, 0)
        lines.append(f"0 {rx_beat[0]} {rx_beat[1]:x} {feed_beat[0]} {feed_beat[1]:x}")
    if not page["cut"]:
        lines.append(f"3 {FLUSH_CYCLES}")
    return lines, expect_color, expect_window


def register_lines(path):
    lines = []
    for number, text in enumerate(path.read_text().splitlines(), 1):
        words = text.split("#", 1)[0].split()
        if not words:
            continue
        if words[0] != "write" or len(words) != 3:
            raise RunError(f"{path.name}:{number}: expected 'write ADDR DATA'")
        lines.append(f"1 {int(words[1], 0):x} {int(words[2], 0):x}")
    return lines


def build_case(name, steps, model, work):
    """Writes the stimulus and expected files of one case."""
    directory = work / "cases" / name
    directory.mkdir(parents=True, exist_ok=True)
    generator = random.Random(name)
    stimulus, expect_color, expect_window = [], [], []
    plusargs, failure = [], None
    regs_files = []
    finished_pages = 0
    pixel_count = 0

    for number, step in enumerate(steps):
        if step[0] == "regs":
            regs_files.append(step[1])
            stimulus += register_lines(step[1])
        elif step[0] == "read":
            stimulus.append(f"2 {step[1]:x} {step[2]:x}")
        elif step[0] == "plusarg":
            plusargs.append(step[1])
        elif step[0] == "fails":
            failure = step[1]
        else:
            page = step[1]
            ppm = make_page(work, page["name"], page["height"])
            height, raster = read_ppm(ppm)
            color_dump, window_dump = model_dumps(model, directory, f"page{number}", ppm, regs_files)
            if len(color_dump) != height * WIDTH * 5 or len(window_dump) != height * WIDTH * 5:
                raise RunError(f"{name}: model dumps of {ppm} have the wrong size")
            lines, color, window = page_streams(page, raster, color_dump, window_dump, height,
                                                generator)
            stimulus += lines
            expect_color += color
            expect_window += window
            if not page["abort"]:
                finished_pages += 1
                pixel_count += height * WIDTH
                foreground = sum(1 for flags in window_dump[0::5] if flags & 1)
                strokes = sum(1 for flags in window_dump[0::5] if flags & 2)
                stimulus += [f"2 114 {height:x}", f"2 115 {finished_pages:x}",
                             f"2 134 {height:x}", f"2 145 {finished_pages:x}",
                             f"2 14c {foreground:x}", f"2 14d {strokes:x}"]
    stimulus.append("9")

    (directory / "stimulus.txt").write_text("\n".join(stimulus) + "\n")
    (directory / "expect_color.txt").write_text("\n".join(expect_color) + "\n")
    (directory / "expect_window.txt").write_text("\n".join(expect_window) + "\n")
    return directory, pixel_count, plusargs, failure


def corrupt(directory, which):
    """Flips one bit of one expected pixel in the middle of the file."""
    path = directory / f"expect_{which}.txt"
    lines = path.read_text().splitlines()
    pixels = [index for index, text in enumerate(lines) if text.startswith("0 ")]
    index = pixels[len(pixels) // 2]
    kind, word, last = lines[index].split()
    lines[index] = f"{kind} {int(word, 16) ^ 1 << 8:x} {last}"
    path.write_text("\n".join(lines) + "\n")
    return index + 1


def compile_simulator(simulator, work):
    sources = ([str(ROOT / "rtl" / name) for name in RTL] + [str(path) for path in MODELS]
               + [str(HERE / name) for name in TESTBENCH])
    directory = work / simulator
    if directory.exists():
        shutil.rmtree(directory)
    directory.mkdir(parents=True)
    if simulator == "verilator":
        command = ["verilator", "--binary", "--timing", "-O2", "-j", "4", "--timescale", "1ns/1ps",
                   "--top-module", "tb_pixel",
                   "-Wno-fatal", "--Mdir", str(directory), "-o", "tb_pixel",
                   str(HERE / "lint.vlt")] + sources
        binary = [str(directory / "tb_pixel")]
    else:
        command = ["iverilog", "-g2012", "-o", str(directory / "tb_pixel.vvp")] + sources
        binary = ["vvp", "-n", str(directory / "tb_pixel.vvp")]
    if run(command, directory / "compile.log", 1800) != 0:
        raise RunError(f"{simulator} compile failed (log {directory / 'compile.log'})")
    return binary


def lint(work):
    """Lints every unit on its own with all warnings, the register blocks for both sides."""
    directory = work / "lint"
    directory.mkdir(parents=True, exist_ok=True)
    tops = [("color_unit", []), ("window_engine", [])]
    for block in ("regs_color", "regs_descreen", "regs_threshold", "regs_stroke"):
        tops += [(block, ["-GSIDE=0"]), (block, ["-GSIDE=1"])]
    for unit, parameters in tops:
        command = ["verilator", "--lint-only", "-Wall", "--timescale", "1ns/1ps", "--top-module", unit,
                   *parameters,
                   str(HERE / "lint.vlt")]
        command += [str(ROOT / "rtl" / name) for name in RTL] + [str(path) for path in MODELS]
        log = directory / f"{unit}{''.join(parameters)}.log"
        if run(command, log, 300) != 0:
            raise RunError(f"lint of {unit} failed (log {log})")
        warnings = [text for text in log.read_text().splitlines() if text.startswith("%")]
        if warnings:
            raise RunError(f"lint of {unit} warns: {warnings[0]}")
    print(f"lint: {len(tops)} tops clean")


def simulate(binary, directory, log_name, limit, plusargs=()):
    arguments = [*plusargs, f"+stimulus={directory / 'stimulus.txt'}",
                 f"+expect_color={directory / 'expect_color.txt'}",
                 f"+expect_window={directory / 'expect_window.txt'}",
                 f"+cycles={limit}"]
    log = directory / log_name
    start = time.perf_counter()
    status = run(binary + arguments, log, 7200, cwd=directory)
    seconds = time.perf_counter() - start
    text = log.read_text()
    passed = status == 0 and "PASS" in text.splitlines()
    return passed, text, seconds


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--simulator", choices=("verilator", "icarus"), default="verilator")
    parser.add_argument("--model", default=str(ROOT / "build" / "model" / "guiro_model"))
    parser.add_argument("--work", default=str(ROOT / "build" / "pixel" / "unit"))
    parser.add_argument("--case", action="append", help="case to run (default: all)")
    parser.add_argument("--lint", action="store_true", help="lint the units first")
    parser.add_argument("--corrupt", choices=("color", "window"),
                        help="flip one expected bit and require the testbench to fail")
    arguments = parser.parse_args(argv)

    model = Path(arguments.model).resolve()
    work = Path(arguments.work).resolve()
    try:
        if not os.access(model, os.X_OK):
            raise RunError(f"model {model} is missing (build it with cmake first)")
        cases = read_cases(CASES / "cases.txt")
        names = arguments.case or list(cases)
        for name in names:
            if name not in cases:
                raise RunError(f"unknown case {name!r}; known: {', '.join(cases)}")
        work.mkdir(parents=True, exist_ok=True)
        if arguments.lint:
            lint(work)
        binary = compile_simulator(arguments.simulator, work)

        failures = 0
        for name in names:
            directory, pixels, plusargs, failure = build_case(name, cases[name], model, work)
            limit = 20 * max(pixels, WIDTH) + 1_000_000
            if arguments.corrupt:
                line = corrupt(directory, arguments.corrupt)
                passed, text, seconds = simulate(binary, directory, f"{arguments.simulator}_bad.log",
                                                 limit)
                message = [row for row in text.splitlines() if row.startswith("FAIL")]
                if passed or not message or "expected line" not in message[0]:
                    print(f"{name}: corrupted {arguments.corrupt} line {line} was not caught")
                    failures += 1
                else:
                    print(f"{name}: corrupted {arguments.corrupt} line {line} caught: {message[0]}")
                continue

            passed, text, seconds = simulate(binary, directory, f"{arguments.simulator}.log", limit,
                                             plusargs)
            if failure is not None:
                # A bad case passes only when the testbench fails with the
                # expected message, from a check or an assertion
                message = [row for row in text.splitlines() if failure in row]
                caught = not passed and bool(message)
                print(f"{name}: {'caught' if caught else 'NOT CAUGHT'}: "
                      f"{message[0].strip() if message else 'no such message'}")
                if not caught:
                    failures += 1
                continue
            figures = [row for row in text.splitlines()
                       if row.startswith(("color unit:", "window engine:", "FAIL"))]
            print(f"{name}: {'pass' if passed else 'FAIL'} in {seconds:.0f} s")
            for row in figures:
                print(f"  {row}")
            if not passed:
                failures += 1
                if not figures:
                    print(f"  no verdict, see {directory / (arguments.simulator + '.log')}")
        print(f"{len(names) - failures} of {len(names)} cases passed")
        return 1 if failures else 0
    except RunError as error:
        print(f"error: {error}", file=sys.stderr)
        return 2


if __name__ == "__main__":
    sys.exit(main())
