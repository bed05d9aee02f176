#!/usr/bin/env python3
"""Runs the band buffer, layer builder and SDRAM controller against the model's packets."""

import argparse
import concurrent.futures
import os
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parents[3]
HERE = Path(__file__).resolve().parent
CASES = ROOT / "tests" / "cases" / "band"

WIDTH = 5120
MAX_LINES = 64

RTL = ["guiro_pkg.sv", "component_pkg.sv", "sync_level.sv", "ticket_union_ram.sv", "ticket_pools.sv", "async_fifo.sv", "sdram_write_fifo.sv", "sdram_stage_fifo.sv", "stream_slice.sv", "sdram_controller.sv",
       "sdram_phy.sv", "band_buffer.sv", "product_register.sv", "layer_builder.sv", "regs_band.sv", "regs_layer.sv"]
TESTBENCH = [ROOT / "tb" / "models" / "ecp5_sim.sv", ROOT / "tb" / "models" / "sdram_model.sv",
             HERE / "stub_engine.sv", HERE / "tb_band.sv"]
UNITS = {
    "band_buffer": ["guiro_pkg.sv", "async_fifo.sv", "sdram_write_fifo.sv", "sdram_stage_fifo.sv", "stream_slice.sv",
                    "sdram_controller.sv", "sdram_phy.sv", "band_buffer.sv"],
    "layer_builder": ["guiro_pkg.sv", "stream_slice.sv", "product_register.sv", "layer_builder.sv"],
    "ticket_pools": ["guiro_pkg.sv", "component_pkg.sv", "sync_level.sv", "ticket_union_ram.sv", "ticket_pools.sv"],
    "stream_slice": ["stream_slice.sv"],
    "sdram_controller": ["sdram_controller.sv"],
    "sdram_phy": ["sdram_phy.sv"],
    "sdram_stage_fifo": ["sdram_stage_fifo.sv"],
    "async_fifo": ["async_fifo.sv"],
    "sdram_write_fifo": ["sdram_write_fifo.sv"],
    "regs_band": ["guiro_pkg.sv", "regs_band.sv"],
    "regs_layer": ["guiro_pkg.sv", "regs_layer.sv"],
}

PKT_MASK, PKT_PAGE_END = 2, 5


class RunError(Exception):
    pass


def read_cases(path):
    """Each case has options (plusargs), parameters, an optional register file for the model and pages."""
    cases = {}
    current = None
    for number, text in enumerate(path.read_text().splitlines(), 1):
        words = text.split("#", 1)[0].split()
        if not words:
            continue
        where = f"{path.name}:{number}"
        if words[0] == "case" and len(words) == 2:
            current = cases.setdefault(words[1], {"options": [], "params": [], "pages": [], "regs": None})
        elif current is None:
            raise RunError(f"{where}: line outside a case")
        elif words[0] == "option":
            current["options"] += words[1:]
        elif words[0] == "param" and len(words) == 2:
            current["params"].append(words[1])
        elif words[0] == "regs" and len(words) == 2:
            regs = path.parent / words[1]
            if not regs.is_file():
                raise RunError(f"{where}: no register file {regs}")
            current["regs"] = regs
        elif words[0] == "page" and len(words) == 3:
            height = int(words[2])
            if not 1 <= height <= MAX_LINES:
                raise RunError(f"{where}: a page here has 1 to {MAX_LINES} lines")
            current["pages"].append((words[1], height))
        else:
            raise RunError(f"{where}: cannot read {text.strip()!r}")
    for name, case in cases.items():
        if not case["pages"]:
            raise RunError(f"case {name} has no page")
    return cases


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


def words_of(data):
    return [int.from_bytes(data[i:i + 4], "little") for i in range(0, len(data), 4)]


def packets_of(words):
    """Splits a word stream into (header, payload) packets."""
    packets = []
    index = 0
    while index < len(words):
        header = words[index]
        length = header & 0x7FF
        packets.append((header, words[index + 1:index + 1 + length]))
        index += 1 + length
    if index != len(words):
        raise RunError("packet stream ends inside a packet")
    return packets


def page_files(model, directory, number, ppm, height, regs):
    """Runs the model on one page and writes the testbench's files for it."""
    stem = directory / f"model_{number}"
    command = [str(model), "--page", str(ppm), "--sequence", str(number),
               "--packets", f"{stem}.packets", "--dump-color", f"{stem}.color",
               "--dump-window", f"{stem}.window", "--dump-codes", str(directory / f"codes_{number}.txt"),
               "--dump-records", str(directory / f"records_{number}.txt")]
    if regs:
        command += ["--regs", str(regs)]
    if run(command, f"{stem}.log", 600) != 0:
        raise RunError(f"model failed on {ppm} (log {stem}.log)")
    color = Path(f"{stem}.color").read_bytes()
    window = Path(f"{stem}.window").read_bytes()
    words = words_of(Path(f"{stem}.packets").read_bytes())
    if len(color) != height * WIDTH * 5 or len(window) != height * WIDTH * 5:
        raise RunError(f"model dumps of {ppm} have the wrong size")

    # Pixels: color, color paper bit, fg, window paper bit
    lines = []
    for index in range(height * WIDTH):
        red, green, blue, _, paper = color[5 * index:5 * index + 5]
        flags = window[5 * index]
        word = (flags >> 2 & 1) << 26 | (flags & 1) << 25 | paper << 24 | blue << 16 | green << 8 | red
        lines.append(f"{word:07x}")
    (directory / f"pixels_{number}.hex").write_text("\n".join(lines) + "\n")

    # Mask lines and page counters from the packets
    mask = {}
    counters = None
    for header, payload in packets_of(words):
        kind = header >> 28
        if kind == PKT_MASK:
            mask[header >> 11 & 0x3FFF] = payload
        elif kind == PKT_PAGE_END:
            counters = payload
    if counters is None or len(mask) != height:
        raise RunError(f"model packets of {ppm} lack the page end or a mask line")
    (directory / f"counters_{number}.txt").write_text(" ".join(f"{word:08x}" for word in counters) + "\n")

    # Each ticket resolves to the mask bit of its runs
    tickets = {}
    for text in (directory / f"codes_{number}.txt").read_text().splitlines():
        fields = text.split()
        line, count = int(fields[0]), int(fields[1])
        codes = [int(value, 16) for value in fields[2:]]
        if len(codes) != count:
            raise RunError(f"codes of line {line} do not match their count")
        flags = window[5 * line * WIDTH:5 * (line + 1) * WIDTH:5]
        runs = [x for x in range(WIDTH) if flags[x] & 1 and (x == 0 or not flags[x - 1] & 1)]
        if len(runs) != count:
            raise RunError(f"line {line} has {len(runs)} runs and {count} codes")
        for start, code in zip(runs, codes):
            if code & 0x8000:
                keep = mask[line][start // 32] >> (start % 32) & 1
                ticket = code & 0xFFF
                if tickets.setdefault(ticket, keep) != keep:
                    raise RunError(f"ticket {ticket:x} resolves both ways on page {number}")
    (directory / f"tickets_{number}.txt").write_text(
        "".join(f"{ticket:03x} {keep}\n" for ticket, keep in sorted(tickets.items())))
    return words


def build_case(name, case, model, work):
    directory = work / "cases" / name
    directory.mkdir(parents=True, exist_ok=True)
    expected = []
    for number, (page, height) in enumerate(case["pages"]):
        ppm = make_page(work, page, height)
        expected += page_files(model, directory, number, ppm, height, case["regs"])
    heights = [height for _, height in case["pages"]]
    (directory / "pages.txt").write_text(f"{len(heights)}\n" + "\n".join(map(str, heights)) + "\n")
    (directory / "expected.hex").write_text("".join(f"{word:08x}\n" for word in expected))
    return directory, len(expected)


def corrupt(directory):
    """Flips one bit of the word in the middle of the expected stream."""
    path = directory / "expected.hex"
    lines = path.read_text().splitlines()
    index = len(lines) // 2
    lines[index] = f"{int(lines[index], 16) ^ 1 << 4:08x}"
    path.write_text("\n".join(lines) + "\n")
    return index


def forward_lead():
    """Lead of sdram_clk_shift over sdram_clk in ns, from the LR PLL's settings in the RTL."""
    text = (ROOT / "rtl" / "clock_reset.sv").read_text()
    block = re.search(r"EHXPLLL\s*#\((.*?)\)\s*sdram_pll\s*\(", text, re.S)
    if not block:
        raise RunError("no sdram_pll in rtl/clock_reset.sv")
    settings = dict(re.findall(r"\.(\w+)\s*\(\s*(\d+)\s*\)", block.group(1)))
    names = ["CLKI_DIV", "CLKFB_DIV", "CLKOP_DIV", "CLKOS_DIV", "CLKOP_CPHASE", "CLKOP_FPHASE",
             "CLKOS_CPHASE", "CLKOS_FPHASE"]
    missing = [name for name in names if name not in settings]
    if missing:
        raise RunError(f"sdram_pll in rtl/clock_reset.sv lacks {', '.join(missing)}")
    value = {name: int(settings[name]) for name in names}
    if value["CLKOS_DIV"] != value["CLKOP_DIV"]:
        raise RunError("sdram_pll: CLKOS and CLKOP must share their divider")
    # ref_clk period 40 ns
    vco = 40.0 * value["CLKI_DIV"] / (value["CLKFB_DIV"] * value["CLKOP_DIV"])
    lead = (value["CLKOP_CPHASE"] + value["CLKOP_FPHASE"] / 8) - (value["CLKOS_CPHASE"] + value["CLKOS_FPHASE"] / 8)
    return lead * vco


def compile_simulator(simulator, params, work, rtl=ROOT / "rtl"):
    label = "_".join([simulator] + [param.replace("=", "").replace(".", "_") for param in params])
    directory = work / label
    if directory.exists():
        shutil.rmtree(directory)
    directory.mkdir(parents=True)
    sources = [str(rtl / name) for name in RTL] + [str(path) for path in TESTBENCH]
    params = params + [f"LEAD_NS={forward_lead()}"]
    if simulator == "verilator":
        command = ["verilator", "--binary", "--timing", "-O2", "-j", "3", "--top-module", "tb_band",
                   "-Wno-fatal", "-Wno-lint", "-Wno-style", "--Mdir", str(directory), "-o", "tb_band",
                   str(HERE / "lint.vlt")]
        command += [f"-G{param}" for param in params] + sources
        binary = [str(directory / "tb_band")]
    else:
        command = ["iverilog", "-g2012", "-o", str(directory / "tb_band.vvp"), "-s", "tb_band"]
        command += [f"-Ptb_band.{param}" for param in params] + sources
        binary = ["vvp", "-n", str(directory / "tb_band.vvp")]
    if run(command, directory / "compile.log", 1800) != 0:
        raise RunError(f"{simulator} compile failed (log {directory / 'compile.log'})")
    return binary


def lint(work):
    """Lints every unit on its own, with all warnings."""
    directory = work / "lint"
    directory.mkdir(parents=True, exist_ok=True)
    for unit, files in UNITS.items():
        command = ["verilator", "--lint-only", "-Wall", "--top-module", unit, str(HERE / "lint.vlt"),
                   str(ROOT / "tb" / "models" / "ecp5_sim.sv")] + [str(ROOT / "rtl" / name) for name in files]
        log = directory / f"{unit}.log"
        if run(command, log, 300) != 0:
            raise RunError(f"lint of {unit} failed (log {log})")
        warnings = [text for text in log.read_text().splitlines() if text.startswith("%")]
        if warnings:
            raise RunError(f"lint of {unit} warns: {warnings[0]}")
    print(f"lint: {len(UNITS)} units clean")


def compile_controller(work, grade=8):
    directory = work / ("controller" if grade == 8 else f"controller_grade{grade}")
    if directory.exists():
        shutil.rmtree(directory)
    directory.mkdir(parents=True)
    sources = [ROOT / "tb" / "models" / "ecp5_sim.sv", ROOT / "rtl" / "sdram_controller.sv",
               ROOT / "rtl" / "sdram_phy.sv", ROOT / "tb" / "models" / "sdram_model.sv", HERE / "tb_controller.sv"]
    command = ["verilator", "--binary", "--timing", "-O2", "-j", "4", "--top-module", "tb_controller",
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "--Mdir", str(directory), "-o", "tb_controller",
               f"-GLEAD_NS={forward_lead()}", f"-GGRADE={grade}", str(HERE / "lint.vlt")] + [str(path) for path in sources]
    if run(command, directory / "compile.log", 1800) != 0:
        raise RunError(f"controller test compile failed (log {directory / 'compile.log'})")
    return directory


def controller_run(directory, seed, loop, label):
    """One seed of random commands; gives whether it passed and its first verdict line."""
    log = directory / f"{label}seed_{seed}.log"
    command = [str(directory / "tb_controller"), f"+seed={seed}", "+commands=8000"]
    if loop is not None:
        command.append(f"+sdram_loop={loop}")
    status = run(command, log, 3600)
    rows = [row for row in log.read_text().splitlines()
            if row.startswith(("tb_controller:", "FAIL", "sdram_model"))]
    passed = status == 0 and "PASS" in log.read_text().splitlines()
    return passed, rows[0] if rows else f"no verdict (log {log})"


def controller_test(work, seeds, loop):
    """Random commands through the controller, PHY and part, one run a seed."""
    directory = compile_controller(work)
    failures = 0
    for seed in range(1, seeds + 1):
        passed, verdict = controller_run(directory, seed, loop, "")
        print(f"controller seed {seed}: {'pass' if passed else 'FAIL'}: {verdict}")
        failures += not passed
    return failures


def read_faults(path):
    """Broken copies of the RTL: each names a case, the text its failure must show, and line changes."""
    faults = []
    current = None
    for number, text in enumerate(path.read_text().splitlines(), 1):
        if not text.strip() or text.lstrip().startswith("#"):
            continue
        where = f"{path.name}:{number}"
        key, _, value = text.strip().partition(" ")
        value = value.strip()
        if key == "fault" and value:
            current = {"name": value, "changes": []}
            faults.append(current)
        elif current is None:
            raise RunError(f"{where}: line outside a fault")
        elif key in ("case", "expect") and value:
            current[key] = value
        elif key == "file" and value:
            current["changes"].append([value, None, None])
        elif key in ("from", "to") and value and current["changes"]:
            current["changes"][-1][1 if key == "from" else 2] = value
        else:
            raise RunError(f"{where}: cannot read {text.strip()!r}")
    for fault in faults:
        if "case" not in fault or "expect" not in fault or not fault["changes"] \
                or any(None in change for change in fault["changes"]):
            raise RunError(f"fault {fault['name']} needs a case, an expect and whole changes")
    return faults


def break_copy(fault, folder):
    """Copies the RTL and applies the fault's changes, each to exactly one line."""
    rtl = folder / "rtl"
    if rtl.exists():
        shutil.rmtree(rtl)
    shutil.copytree(ROOT / "rtl", rtl)
    for name, old, new in fault["changes"]:
        path = rtl / name
        lines = path.read_text().splitlines()
        hits = [index for index, text in enumerate(lines) if " ".join(text.split()) == " ".join(old.split())]
        if len(hits) != 1:
            raise RunError(f"fault {fault['name']}: {len(hits)} lines of {name} read {old!r}")
        text = lines[hits[0]]
        lines[hits[0]] = text[:len(text) - len(text.lstrip())] + new
        path.write_text("\n".join(lines) + "\n")
    return rtl


def run_faults(cases, names, model, work, jobs=1):
    """Each fault of tests/cases/band/faults.txt must make its case fail with its expected text."""
    faults = read_faults(CASES / "faults.txt")
    selected = [fault for fault in faults if not names or fault["name"] in names]

    # Case files first, one at a time, because cases share pages; the
    # broken copies then build and run side by side
    directories = {}
    for fault in selected:
        name = fault["case"]
        if name in cases and name not in directories:
            directories[name], _ = build_case(name, cases[name], model, work)

    def one(fault):
        folder = work / "faults" / fault["name"]
        try:
            if fault["case"] not in cases:
                raise RunError(f"unknown case {fault['case']}")
            case = cases[fault["case"]]
            binary = compile_simulator("verilator", case["params"], folder, break_copy(fault, folder))
            directory = directories[fault["case"]]
            lines = sum(height for _, height in case["pages"])
            limit = 40_000 * (lines + 8 * len(case["pages"])) + 2_000_000
            passed, text, _ = simulate(binary, directory, case["options"], f"fault_{fault['name']}.log", limit)
            caught = not passed and fault["expect"] in text
            shown = [row for row in text.splitlines() if row.startswith("FAIL")][:1]
        except RunError as error:
            caught, shown = False, [f"error: {error}"]
        return caught, shown

    missed = 0
    with concurrent.futures.ThreadPoolExecutor(max(1, jobs)) as pool:
        for fault, (caught, shown) in zip(selected, pool.map(one, selected)):
            missed += not caught
            print(f"{fault['name']}: {'caught' if caught else 'MISSED'} by {fault['case']}")
            for row in shown:
                print(f"  {row}")
            sys.stdout.flush()
    print(f"{len(selected) - missed} caught, {missed} missed")
    return 1 if missed or not selected else 0


def loop_window(work, seeds, jobs=1):
    """The random controller test at the loop delays of tests/cases/band/loop.txt (grade 8) and loop7.txt
    (grade 7). A delay listed as pass must pass on every seed, and one listed as fail must end on every
    seed in a wrong read word."""
    failures = 0
    for grade, name in ((8, "loop.txt"), (7, "loop7.txt")):
        delays = []
        path = CASES / name
        for number, text in enumerate(path.read_text().splitlines(), 1):
            words = text.split("#", 1)[0].split()
            if not words:
                continue
            try:
                delay = float(words[0])
            except ValueError:
                delay = None
            if len(words) != 2 or delay is None or words[1] not in ("pass", "fail"):
                raise RunError(f"{path.name}:{number}: cannot read {text.strip()!r}")
            delays.append((delay, words[1]))
        if not delays:
            raise RunError(f"{path.name} lists no loop delay")
        directory = compile_controller(work, grade)
        print(f"loop, grade {grade}: forwarded clock lead {forward_lead():.4f} ns")
        runs = [(delay, expected, seed) for delay, expected in delays for seed in range(1, seeds + 1)]
        with concurrent.futures.ThreadPoolExecutor(max(1, jobs)) as pool:
            verdicts = list(pool.map(lambda run: controller_run(directory, run[2], run[0], f"loop{run[0]}_"),
                                     runs))
        for (delay, expected, seed), (passed, verdict) in zip(runs, verdicts):
            if expected == "pass":
                good = passed
            else:
                good = not passed and verdict.startswith("FAIL: read word")
            print(f"loop {delay} ns grade {grade} seed {seed}: {'pass' if passed else 'fail'}, listed as "
                  f"{expected}{'' if good else ' (WRONG)'}: {verdict}")
            failures += not good
    return failures


def simulate(binary, directory, options, log_name, limit):
    arguments = [f"+case={directory}", f"+cycles={limit}"] + [f"+{option}" for option in options]
    log = directory / log_name
    start = time.perf_counter()
    status = run(binary + arguments, log, 14400, cwd=directory)
    seconds = time.perf_counter() - start
    text = log.read_text()
    passed = status == 0 and "PASS" in text.splitlines()
    return passed, text, seconds


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--simulator", choices=("verilator", "icarus"), default="verilator")
    parser.add_argument("--model", default=str(ROOT / "build" / "model" / "guiro_model"))
    parser.add_argument("--build", "--work", dest="work", default=str(ROOT / "build" / "band" / "unit"),
                        help="folder for the builds, pages and cases")
    parser.add_argument("--case", action="append", help="case to run (default: all)")
    parser.add_argument("--lint", action="store_true", help="lint the units first")
    parser.add_argument("--corrupt", action="store_true",
                        help="flip one expected bit and require the testbench to fail")
    parser.add_argument("--controller", type=int, metavar="SEEDS", default=0,
                        help="run the random controller test with this many seeds first")
    parser.add_argument("--faults", nargs="*", metavar="FAULT",
                        help="run the broken copies of tests/cases/band/faults.txt (default: all), each must fail")
    parser.add_argument("--loop", type=float,
                        help="round trip of the SDRAM read loop in ns (default: the SDRAM model's)")
    parser.add_argument("--loop-window", type=int, metavar="SEEDS", default=0,
                        help="run the controller test at the loop delays of tests/cases/band/loop.txt first")
    parser.add_argument("--jobs", type=int, default=int(os.environ.get("BAND_JOBS", "1")),
                        help="simulations and broken copies run side by side (default 1, or BAND_JOBS)")
    arguments = parser.parse_args(argv)

    model = Path(arguments.model)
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
        if arguments.faults is not None:
            return run_faults(cases, arguments.faults, model, work, arguments.jobs)
        if arguments.lint:
            lint(work)
        if arguments.loop_window:
            if loop_window(work, arguments.loop_window, arguments.jobs):
                raise RunError("the loop delay window test failed")
        if arguments.controller:
            if controller_test(work, arguments.controller, arguments.loop):
                raise RunError("the controller test failed")

        failures = 0
        stem = arguments.simulator + (f"_loop{arguments.loop}" if arguments.loop is not None else "")
        options = {name: cases[name]["options"] + ([f"sdram_loop={arguments.loop}"] if arguments.loop is not None
                                                   else []) for name in names}
        limits = {name: 40_000 * (sum(height for _, height in cases[name]["pages"]) + 8 * len(cases[name]["pages"]))
                  + 2_000_000 for name in names}

        # One simulator for each set of parameters, built side by side
        keys = list(dict.fromkeys(tuple(cases[name]["params"]) for name in names))
        with concurrent.futures.ThreadPoolExecutor(max(1, arguments.jobs)) as pool:
            binaries = dict(zip(keys, pool.map(lambda key: compile_simulator(arguments.simulator, list(key), work),
                                               keys)))

        # Case files one at a time, because cases share pages
        prepared = {name: build_case(name, cases[name], model, work) for name in names}

        if arguments.corrupt:
            for name in names:
                directory, _ = prepared[name]
                index = corrupt(directory)
                passed, text, seconds = simulate(binaries[tuple(cases[name]["params"])], directory, options[name],
                                                 f"{stem}_bad.log", limits[name])
                message = [row for row in text.splitlines() if row.startswith("FAIL")]
                if passed or not message or "expected word" not in message[0]:
                    print(f"{name}: corrupted expected word {index} was not caught")
                    failures += 1
                else:
                    print(f"{name}: corrupted expected word {index} caught: {message[0]}")
            print(f"{len(names) - failures} of {len(names)} cases passed")
            return 1 if failures else 0

        def one(name):
            directory, _ = prepared[name]
            return simulate(binaries[tuple(cases[name]["params"])], directory, options[name], f"{stem}.log",
                            limits[name])

        with concurrent.futures.ThreadPoolExecutor(max(1, arguments.jobs)) as pool:
            for name, (passed, text, seconds) in zip(names, pool.map(one, names)):
                directory, words = prepared[name]
                figures = [row for row in text.splitlines()
                           if row.startswith(("band:", "layer builder:", "tb_band:", "FAIL", "sdram_model"))]
                print(f"{name}: {'pass' if passed else 'FAIL'} in {seconds:.0f} s ({words} words)")
                for row in figures:
                    print(f"  {row}")
                if not passed:
                    failures += 1
                    if not figures:
                        print(f"  no verdict, see {directory / (stem + '.log')}")
                sys.stdout.flush()
        print(f"{len(names) - failures} of {len(names)} cases passed")
        return 1 if failures else 0
    except RunError as error:
        print(f"error: {error}", file=sys.stderr)
        return 2


if __name__ == "__main__":
    sys.exit(main())
