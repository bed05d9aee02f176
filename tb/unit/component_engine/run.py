#!/usr/bin/env python3
"""Runs the component engine against the model on the cases of tests/cases/engine."""

import argparse
import concurrent.futures
import os
import array
import shutil
import subprocess
import sys
import time
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[3]))
from tools import chain_page  # noqa: E402

ROOT = Path(__file__).resolve().parents[3]
HERE = Path(__file__).resolve().parent
CASES = ROOT / "tests" / "cases" / "engine"
MURPHI = ROOT / "tests" / "cases" / "murphi"
BUILD = ROOT / "build" / "engine"
MODEL = ROOT / "build" / "model" / "guiro_model"

RTL = ["guiro_pkg.sv", "component_pkg.sv", "component_ram.sv", "component_fifo.sv", "component_queue.sv",
       "component_cross_queue.sv", "sync_reset.sv", "sync_level.sv", "component_runs.sv", "component_scan.sv", "component_merge.sv", "vote_pipeline.sv",
       "ticket_union_ram.sv", "ticket_pools.sv", "component_engine.sv"]
TESTBENCH = "tb_component_engine.sv"

VOTE_BLOCK = 0x15

# Clock modes of the testbench: loop_clk drifting against core_clk, both on
# one VCO grid at exactly 8 to 7, or loop_clk tied to core_clk
CLOCKS = ("drift", "exact", "same")

SUMMARY_KEYS = ["lines", "decided", "kept", "forced", "early", "slot_overflows"]


class RunError(Exception):
    pass


def read_cases(path):
    cases = []
    for number, text in enumerate(path.read_text().splitlines(), 1):
        words = text.split("#", 1)[0].split()
        if not words:
            continue
        where = f"{path.name}:{number}"
        name, rest = words[0], words[1:]
        case = {"name": name, "options": set()}
        if rest[:1] == ["page"] and len(rest) >= 2:
            case["source"] = ("page", rest[1])
            rest = rest[2:]
            if rest[:1] == ["top"]:
                case["top"] = int(rest[1])
                rest = rest[2:]
        elif rest[:1] in (["strokes"], ["combs"]):
            case["source"] = (rest[0], None)
            rest = rest[1:]
        elif rest[:1] == ["chain"] and len(rest) >= 2:
            case["source"] = ("chain", int(rest[1]))
            rest = rest[2:]
            if rest[:1] == ["rake"]:
                case["rake"] = True
                rest = rest[1:]
            if rest[:1] == ["text"] and len(rest) >= 3:
                case["text"] = (int(rest[1]), int(rest[2]))
                rest = rest[3:]
        elif rest[:1] == ["blobs"] and len(rest) >= 2:
            case["source"] = ("blobs", int(rest[1]))
            rest = rest[2:]
        elif rest[:1] == ["ladder"] and len(rest) >= 3:
            case["source"] = ("ladder", (int(rest[1]), int(rest[2])))
            rest = rest[3:]
        elif rest[:1] == ["wide"] and len(rest) >= 2:
            case["source"] = ("wide", int(rest[1]))
            rest = rest[2:]
        elif rest[:1] == ["g8"]:
            case["source"] = ("g8", None)
            rest = rest[1:]
        elif rest[:1] == ["murphi"] and len(rest) >= 2:
            case["source"] = ("murphi", rest[1])
            rest = rest[2:]
        else:
            raise RunError(f"{where}: unknown page source")
        if len(rest) < 2:
            raise RunError(f"{where}: lines and register file are needed")
        case["height"] = int(rest[0])
        case["regs"] = None if rest[1] == "-" else CASES / rest[1]
        for option in rest[2:]:
            key, _, value = option.partition("=")
            if key in ("hold", "records") and value.replace("-", "", 1).isdigit() and "-" in value:
                case[key] = tuple(int(line) for line in value.split("-"))
                continue
            if option.startswith(("error=", "lag=", "period=", "limit=")) and option.split("=")[1].isdigit():
                case[option.split("=")[0]] = int(option.split("=")[1])
                continue
            if key == "clocks" and value in CLOCKS:
                case["clocks"] = value
                continue
            if key == "sweep" and ":" in value:
                ticket, lines = value.split(":", 1)
                first, _, last = lines.partition("-")
                if ticket.isdigit() and first.isdigit() and last.isdigit():
                    case["sweep"] = (int(ticket), int(first), int(last))
                    continue
            if option not in ("pace", "stall", "drain", "probe", "fault", "holdoff", "second", "extra"):
                raise RunError(f"{where}: unknown option {option!r}")
            case["options"].add(option)
        cases.append(case)
    return cases


def run(command, log=None, cwd=ROOT):
    result = subprocess.run(command, cwd=cwd, capture_output=True, text=True)
    if log is not None:
        log.write_text(result.stdout + result.stderr)
    if result.returncode != 0:
        raise RunError(f"{' '.join(str(part) for part in command[:3])} ... failed "
                       f"(exit {result.returncode}):\n{(result.stdout + result.stderr)[-2000:]}")
    return result.stdout


def build_model():
    if not MODEL.exists():
        run(["cmake", "-S", "model", "-B", "build/model", "-DCMAKE_BUILD_TYPE=Release"])
        run(["cmake", "--build", "build/model", "-j4"])


def build_verilator(rtl=ROOT / "rtl", out=BUILD / "verilator"):
    sources = [rtl / name for name in RTL] + [HERE / TESTBENCH]
    binary = out / "Vtb_component_engine"
    newest = max(path.stat().st_mtime for path in sources)
    if binary.exists() and binary.stat().st_mtime > newest:
        return binary
    # Verilator gives a bit selected outside its vector a value where the
    # language gives x, so such a select could pass here: it stops the build
    run(["verilator", "--binary", "--timing", "-O3", "-Wno-fatal", "-Werror-SELRANGE", "-j", "3",
         "--timescale", "1ps/1ps", "--top-module",
         "tb_component_engine", "-Mdir", str(out), str(HERE / "lint.vlt")] + [str(path) for path in sources],
        log=out.parent / "verilator.log")
    return binary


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
        if "case" not in fault or "expect" not in fault or any(None in change for change in fault["changes"]):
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


def build_icarus():
    out = BUILD / "icarus.vvp"
    sources = [ROOT / "rtl" / name for name in RTL] + [HERE / TESTBENCH]
    run(["iverilog", "-g2012", "-o", str(out), "-s", "tb_component_engine"] + [str(path) for path in sources],
        log=BUILD / "icarus.log")
    return out


def murphi_patterns(path):
    """Line patterns of the counterexample cases, as {case: [[(x0, x1), ...] per line]}."""
    patterns = {}
    name, field = None, None
    for number, text in enumerate(path.read_text().splitlines(), 1):
        body = text.split("#", 1)[0]
        words = body.split()
        if not words:
            continue
        if words[0] == "case" and len(words) == 2:
            name, field = words[1], None
            continue
        if not body.startswith(" "):
            raise RunError(f"{path.name}:{number}: cannot read {text.strip()!r}")
        if words[0] in ("source", "lines", "model", "check", "full"):
            field = words[0]
            words = words[1:]
        if field != "lines" or name is None:
            continue
        spec = " ".join(words)
        if ":" not in spec or not spec.split(":", 1)[1].split()[:1] == ["columns"]:
            raise RunError(f"{path.name}:{number}: a pattern line reads 'N: columns ...'")
        line_text, columns = spec.split(":", 1)
        columns = columns.split(None, 1)[1].replace(",", " ").replace(" and ", " ").split()
        if len(columns) == 3 and columns[1] == "to":
            runs = [(int(columns[0]), int(columns[2]))]
        else:
            runs = [(int(column), int(column)) for column in columns]
        lines = patterns.setdefault(name, [])
        if int(line_text) != len(lines):
            raise RunError(f"{path.name}:{number}: lines of case {name} must count from 0")
        lines.append(runs)
    return patterns


def murphi_page(name, height, page):
    """The case's pattern every 48 columns across the line, repeated down the page after 14 blank lines.

    The blank lines let the slots of one repetition return before the next needs them.
    """
    patterns = {}
    for path in sorted(MURPHI.glob("*.txt")):
        patterns.update(murphi_patterns(path))
    if name not in patterns:
        raise RunError(f"no line pattern for case {name} in {MURPHI.relative_to(ROOT)}")
    if max(x1 for runs in patterns[name] for _, x1 in runs) > 12:
        raise RunError(f"pattern of {name} is wider than 13 columns")
    rows = []
    for runs in patterns[name] + [[]] * 14:
        rows.append([(start + x0, start + x1) for start in range(0, 5120 - 47, 48) for x0, x1 in runs])
    with open(page, "wb") as out:
        out.write(b"P6\n%d %d\n255\n" % (5120, height))
        for y in range(height):
            out.write(chain_page.render(rows[y % len(rows)]))


def ladder_rows(dots, blocks):
    """Rows of a comb whose root is absorbed into one dot after another, each dot with a ticket of its own.

    Teeth stand every eight columns below a bar. Each block has a line of teeth
    alone, then a dot of 13 lines between every pair of teeth, so that each dot
    is still open when its first line leaves the hold and takes a ticket, and
    then a line of bridges,
    each from a dot to the tooth on its right. The dot is left of the tooth, so
    it survives, and the comb's ticket, then each dot's in turn, is joined to
    the next. The chain of joined tickets grows by one for every dot, and its
    root is the last ticket handed out.
    """
    width = 8 * dots
    rows = [[(0, width)]]
    teeth = [(8 * i, 8 * i) for i in range(dots + 1)]
    for _ in range(blocks):
        rows += [teeth] + [sorted(teeth + [(8 * i + 4, 8 * i + 4) for i in range(dots)])] * 13
        rows.append([(0, 0)] + [(8 * i + 4, 8 * i + 8) for i in range(dots)])
    return rows, teeth


def write_ladder(page, height, dots, blocks):
    rows, teeth = ladder_rows(dots, blocks)
    if not 1 <= dots <= 638:
        raise RunError("a ladder has 1 to 638 dots a block")
    with open(page, "wb") as out:
        out.write(b"P6\n%d %d\n255\n" % (5120, height))
        for y in range(height):
            runs = rows[y] if y < len(rows) else teeth
            out.write(chain_page.render(runs))


def g8_rows(height):
    """Rows of the page of design review finding G8.

    A bar four columns wide on lines 0 to 999 takes ticket 0 and is decided
    at line 1,000, so it returns at line 2,152. Three strokes start at lines
    2,080, 2,085 and 2,090, each left of the one before, and take tickets 1 to
    3. Line 2,113 joins the middle stroke to the first (ticket 1 joins ticket
    2) and line 2,114 the left one to both (ticket 2 joins ticket 3). The
    component closes at line 2,120. When ticket 0 returns at line 2,152, the
    return engine walks ticket 1 through ticket 2 to its root, ticket 3.
    """
    rows = []
    for y in range(height):
        runs = []
        if y < 1000:
            runs.append((1000, 1003))
        if 2090 <= y < 2113:
            runs.append((100, 103))
        if 2085 <= y < 2113:
            runs.append((200, 203))
        if 2080 <= y < 2113:
            runs.append((300, 303))
        if y == 2113:
            runs = [(100, 103), (200, 303)]
        if 2114 <= y < 2120:
            runs = [(100, 303)]
        rows.append(sorted(runs))
    return rows


def make_page(case, folder):
    kind, name = case["source"]
    page = folder / "page.ppm"
    if kind in ("g8", "wide"):
        if kind == "g8":
            rows = g8_rows(case["height"])
        else:
            # A one-pixel checkerboard over the first 2 x N columns, N runs a line
            if not 1 <= name <= 2560:
                raise RunError("a wide page has 1 to 2,560 runs a line")
            rows = [[(2 * i + y % 2, 2 * i + y % 2) for i in range(name)] for y in range(2)]
        with open(page, "wb") as out:
            out.write(b"P6\n%d %d\n255\n" % (5120, case["height"]))
            for y in range(case["height"]):
                out.write(chain_page.render(rows[y % len(rows)]))
        return page
    if kind == "murphi":
        murphi_page(name, case["height"], page)
        return page
    if kind == "blobs":
        # A row of square blobs three pixels wide every eight lines, spread over the line
        rows = [[(x, x + 2) for x in range(100, 5100, 5000 // name)] if y % 8 < 3 else [] for y in range(8)]
        with open(page, "wb") as out:
            out.write(b"P6\n%d %d\n255\n" % (5120, case["height"]))
            for y in range(case["height"]):
                out.write(chain_page.render(rows[y % 8]))
        return page
    if kind == "ladder":
        write_ladder(page, case["height"], *name)
        return page
    if kind in ("strokes", "combs"):
        run([sys.executable, str(HERE / "strokes.py"), "--height", str(case["height"]), "--out", str(page)]
            + (["--combs"] if kind == "combs" else []))
        return page
    if kind == "chain":
        text = ["--text", str(case["text"][0]), "--bridge", str(case["text"][1])] if "text" in case else []
        text += ["--rake"] if case.get("rake") else []
        run([sys.executable, str(ROOT / "tools" / "chain_page.py"), "--height", str(case["height"]),
             "--dots", str(name), "--out", str(page)] + text)
        return page
    command = [sys.executable, "-m", "tools.pages", "make", "--name", name, "--out", str(folder),
               "--height", str(case["height"])]
    if "top" in case:
        command += ["--top", str(case["top"])]
    run(command)
    (folder / f"{name}.ppm").replace(page)
    return page


def vote_words(regs):
    """Enable and voting registers 8 to 11, which every case's register file must write."""
    values = {}
    enable = 1
    if regs is not None:
        for text in regs.read_text().splitlines():
            words = text.split("#", 1)[0].split()
            if len(words) == 3 and words[0] == "write":
                address, data = int(words[1], 0), int(words[2], 0)
                if address >> 4 == VOTE_BLOCK:
                    if address & 15 == 0:
                        enable = (data >> 1) & 1
                    else:
                        values[address & 15] = data
    missing = [reg for reg in (8, 9, 10, 11) if reg not in values]
    if missing:
        raise RunError(f"register file does not write voting registers {missing}")
    return [enable] + [values[reg] for reg in (8, 9, 10, 11)]


def expected_counters(summary):
    values = {}
    for text in summary.splitlines():
        words = text.split()
        if len(words) == 2:
            values[words[0]] = words[1]
    missing = [key for key in SUMMARY_KEYS + ["peak_slots", "peak_tickets", "sequence", "peak_hold_runs",
                                              "tickets_handed_out"]
               if key not in values]
    if missing:
        raise RunError(f"model summary lacks {', '.join(missing)}")
    words = [int(values[key]) for key in SUMMARY_KEYS]
    words.append((int(values["peak_slots"]) & 0xFFFF) | (int(values["peak_tickets"]) << 16))
    words.append(int(values["sequence"]))
    words.append(int(values["peak_hold_runs"]))
    return words, values


def ticket_keeps(folder, handed_out):
    """Keep bit of every ticket, from the model's mask at the first run that names it.

    Only a page that hands out each ticket once gives one answer per ticket.
    """
    if handed_out > 4096:
        return {}
    words = array.array("I")
    words.frombytes((folder / "packets.bin").read_bytes())
    if words.itemsize != 4:
        raise RunError("32-bit words are needed to read the packets")
    masks = {}
    index = 0
    while index < len(words):
        header = words[index]
        length = header & 0x7FF
        if header >> 28 == 2:
            masks[(header >> 11) & 0x3FFF] = words[index + 1:index + 1 + length]
        index += 1 + length

    window = (folder / "window.bin").read_bytes()
    keeps = {}
    for text in (folder / "codes.txt").read_text().splitlines():
        fields = text.split()
        line, codes = int(fields[0]), [int(code, 16) for code in fields[2:]]
        if not any(code & 0x8000 for code in codes):
            continue
        flags = window[line * 5120 * 5:(line + 1) * 5120 * 5:5]
        starts = [x for x in range(5120) if flags[x] & 1 and (x == 0 or not flags[x - 1] & 1)]
        if len(starts) != len(codes):
            raise RunError(f"line {line}: {len(starts)} runs in the window dump, {len(codes)} codes")
        for x, code in zip(starts, codes):
            if code & 0x8000:
                keep = (masks[line][x >> 5] >> (x & 31)) & 1
                if keeps.setdefault(code & 0xFFF, keep) != keep:
                    raise RunError(f"ticket {code & 0xFFF} resolves both ways in the model's mask")
    return keeps


def corrupt_codes(path):
    lines = path.read_text().splitlines()
    for index, text in enumerate(lines):
        words = text.split()
        if len(words) > 2:
            words[2] = f"{int(words[2], 16) ^ 1:04x}"
            lines[index] = " ".join(words)
            path.write_text("\n".join(lines) + "\n")
            return
    raise RunError("no code to corrupt")


# The page that follows an errored page in the cases with "second"
SECOND_PAGE = ("t1_report", 40)


def model_page(case, page, folder, sequence=0):
    """Runs the model on a page and writes the testbench's dump files into folder."""
    command = [str(MODEL), "--page", str(page), "--packets", str(folder / "packets.bin"),
               "--dump-window", str(folder / "window.bin"), "--dump-codes", str(folder / "codes.txt"),
               "--dump-records", str(folder / "records.txt"), "--summary", "--sequence", str(sequence)]
    if case["regs"] is not None:
        command += ["--regs", str(case["regs"])]
    summary = run(command, log=folder / "model.log")
    counters, figures = expected_counters(summary)
    (folder / "counters.txt").write_text(" ".join(f"{word:x}" for word in counters) + "\n")
    keeps = ticket_keeps(folder, int(figures["tickets_handed_out"]))
    (folder / "tickets.txt").write_text("".join(f"{ticket:x} {keep}\n" for ticket, keep in sorted(keeps.items())))
    return figures


def run_case(case, simulator, binary, corrupt, folder=None, clocks=None):
    folder = folder or BUILD / case["name"]
    folder.mkdir(parents=True, exist_ok=True)
    page = make_page(case, folder)
    figures = model_page(case, page, folder)
    (folder / "vote.txt").write_text(" ".join(f"{word:x}" for word in vote_words(case["regs"])) + "\n")

    extra = []
    if "second" in case["options"]:
        second = folder / "second"
        second.mkdir(exist_ok=True)
        name, height = SECOND_PAGE
        run([sys.executable, "-m", "tools.pages", "make", "--name", name, "--out", str(second),
             "--height", str(height)])
        model_page(case, second / f"{name}.ppm", second, sequence=1)
        extra += [f"+second={second}/", f"+second_height={height}"]
    if "sweep" in case:
        ticket, first, last = case["sweep"]
        extra += [f"+sweep_ticket={ticket}", f"+sweep_from={first}", f"+sweep_to={last}"]
    if "holdoff" in case["options"]:
        extra.append("+holdoff=1")
    if corrupt:
        corrupt_codes(folder / "codes.txt")

    arguments = [f"+window={folder / 'window.bin'}", f"+codes={folder / 'codes.txt'}",
                 f"+records={folder / 'records.txt'}", f"+counters={folder / 'counters.txt'}",
                 f"+vote={folder / 'vote.txt'}", f"+tickets={folder / 'tickets.txt'}",
                 f"+height={case['height']}", f"+period={case.get('period', 11664)}",
                 f"+pace={1 if 'pace' in case['options'] else 0}",
                 f"+stall={1 if 'stall' in case['options'] else 0}", f"+report={folder / 'lines.txt'}",
                 f"+drain={1 if 'drain' in case['options'] else 0}",
                 f"+error={case.get('error', 0)}", f"+lag={case.get('lag', -1)}",
                 f"+probe={1 if 'probe' in case['options'] else 0}",
                 f"+hold_from={case.get('hold', (-1, -1))[0]}", f"+hold_to={case.get('hold', (-1, -1))[1]}",
                 f"+records_from={case.get('records', (-1, -1))[0]}",
                 f"+records_to={case.get('records', (-1, -1))[1]}",
                 f"+clocks={clocks or case.get('clocks', 'drift')}"] + extra
    start = time.perf_counter()
    if simulator == "icarus":
        result = subprocess.run(["vvp", "-n", str(binary)] + arguments, capture_output=True, text=True)
    else:
        result = subprocess.run([str(binary)] + arguments, capture_output=True, text=True)
    seconds = time.perf_counter() - start
    output = result.stdout + result.stderr
    (folder / f"{simulator}.log").write_text(output)
    passed = result.returncode == 0 and "PASS:" in output
    # A case with a limit also fails when its worst line takes longer
    if "limit" in case:
        worst = [int(text.split()[2]) for text in output.splitlines() if text.startswith("work: worst ")]
        if len(worst) != 1:
            passed = False
            output += "FAIL: no work figure to hold against the limit\n"
        elif worst[0] > case["limit"]:
            passed = False
            output += f"FAIL: worst work {worst[0]} cycles, above the limit of {case['limit']}\n"
    lines = [text for text in output.splitlines()
             if text.startswith(("PASS:", "FAIL:", "work:", "walk:", "run FIFO", "link table", "assertion", "sweep:",
                                 "second page:", "code intake"))
             or "assertion:" in text]
    model_figures = (f"model: {figures['decided']} decided, {figures['kept']} kept, {figures['forced']} forced, "
                     f"{figures['early']} early, {figures['slot_overflows']} slot overflows, "
                     f"peak slots {figures['peak_slots']}, peak tickets {figures['peak_tickets']}, "
                     f"most runs {figures['max_runs_line']}, most overlaps {figures['max_overlaps_line']}")
    return passed, lines + [model_figures, f"{seconds:.1f} s"], output


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("names", nargs="*", help="cases to run (default: all)")
    parser.add_argument("--simulator", choices=("verilator", "icarus"), default="verilator")
    parser.add_argument("--all", action="store_true", help="run the extra cases too")
    parser.add_argument("--clocks", choices=CLOCKS,
                        help="clock mode for every case (default: each case's own, drift unless it names one)")
    parser.add_argument("--corrupt", action="store_true",
                        help="flip a bit of the model's first code, which the run must catch")
    parser.add_argument("--faults", action="store_true",
                        help="run the broken copies of tests/cases/engine/faults.txt, each of which must fail")
    parser.add_argument("--and-faults", action="store_true",
                        help="run the broken copies too, side by side with the cases")
    parser.add_argument("--jobs", type=int, default=int(os.environ.get("ENGINE_JOBS", "4")),
                        help="cases or broken copies run side by side (default 4, or ENGINE_JOBS)")
    arguments = parser.parse_args()

    try:
        for tool in ("verilator", "iverilog", "vvp", "cmake"):
            if shutil.which(tool) is None:
                raise RunError(f"{tool} is not installed")
        cases = read_cases(CASES / "cases.txt")
        known = {case["name"] for case in cases}
        unknown = [name for name in arguments.names if name not in known]
        if not arguments.faults and unknown:
            raise RunError(f"unknown case {', '.join(unknown)}")
        # Cases marked "fault" only serve the broken copies, and those marked
        # "extra" run only by name or with --all
        selected = [case for case in cases if case["name"] in arguments.names
                    or (not arguments.names and "fault" not in case["options"]
                        and (arguments.all or "extra" not in case["options"]))]
        BUILD.mkdir(parents=True, exist_ok=True)
        build_model()
        binary = build_icarus() if arguments.simulator == "icarus" else build_verilator()
    except RunError as error:
        print(f"error: {error}", file=sys.stderr)
        return 2

    if arguments.faults:
        try:
            with concurrent.futures.ThreadPoolExecutor(max(1, arguments.jobs)) as pool:
                return report_faults(submit_faults(cases, arguments.names, binary, pool))
        except RunError as error:
            print(f"error: {error}", file=sys.stderr)
            return 2

    def one(case):
        try:
            passed, lines, _ = run_case(case, arguments.simulator, binary, arguments.corrupt,
                                        clocks=arguments.clocks)
        except RunError as error:
            passed, lines = False, [f"error: {error}"]
        return passed, lines

    # With --and-faults the broken copies share the pool with the cases,
    # after them, and report after them
    failed = 0
    faults_status = 0
    with concurrent.futures.ThreadPoolExecutor(max(1, arguments.jobs)) as pool:
        results = [pool.submit(one, case) for case in selected]
        try:
            submitted = submit_faults(cases, [], binary, pool) if arguments.and_faults else None
        except RunError as error:
            print(f"error: {error}", file=sys.stderr)
            submitted, faults_status = None, 2
        for case, result in zip(selected, results):
            passed, lines = result.result()
            failed += not passed
            print(f"{case['name']}: {'pass' if passed else 'FAIL'}")
            for text in lines:
                print(f"  {text}")
            sys.stdout.flush()
        print(f"{len(selected) - failed} passed, {failed} failed")
        if submitted is not None:
            faults_status = report_faults(submitted)
    return 1 if failed else faults_status


def submit_faults(cases, names, binary, pool):
    """Each fault must make its case fail with its expected text; a fault without changes runs the RTL as it is."""
    faults = read_faults(CASES / "faults.txt")
    by_name = {case["name"]: case for case in cases}
    selected = [fault for fault in faults if not names or fault["name"] in names]

    def one(fault):
        folder = BUILD / f"fault-{fault['name']}"
        try:
            if fault["case"] not in by_name:
                raise RunError(f"unknown case {fault['case']}")
            folder.mkdir(parents=True, exist_ok=True)
            faulty = binary
            if fault["changes"]:
                faulty = build_verilator(break_copy(fault, folder), folder / "verilator")
            passed, lines, output = run_case(by_name[fault["case"]], "verilator", faulty, False,
                                             folder / fault["case"])
            caught = not passed and fault["expect"] in output
            shown = [text for text in lines if text.startswith(("FAIL:", "assertion", "PASS:"))
                     or "assertion:" in text]
        except RunError as error:
            caught, shown = False, [f"error: {error}"]
        return caught, shown

    return [(fault, pool.submit(one, fault)) for fault in selected]


def report_faults(submitted):
    missed = 0
    for fault, future in submitted:
        caught, shown = future.result()
        missed += not caught
        print(f"{fault['name']}: {'caught' if caught else 'MISSED'} by {fault['case']}")
        for text in shown[:2]:
            print(f"  {text}")
        sys.stdout.flush()
    print(f"{len(submitted) - missed} caught, {missed} missed")
    return 1 if missed or not submitted else 0


if __name__ == "__main__":
    sys.exit(main())
