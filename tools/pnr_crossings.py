#!/usr/bin/env python3
"""Checks the routed delay of every clock pair in nextpnr reports against the clock crossing table."""

import argparse
import json
import re
import sys
from pathlib import Path

import pnr_hold

ROOT = Path(__file__).resolve().parent.parent
INTERFACE = ROOT / "doc" / "interface.rst"

# Short clock names used in the crossing table
ALIASES = {"core": "core_clk", "loop": "loop_clk", "sdram": "sdram_clk", "ref": "ref_clk", "shifted": "sdram_clk_shift"}
ANY_CLOCK = "each"

# A FIFO or a handshake also has a path back, the read pointer or the acknowledge
TWO_WAY = ("async fifo", "handshake")


class CheckError(Exception):
    pass


def section_lines(text, title):
    lines = text.splitlines()
    for index in range(len(lines) - 1):
        underline = lines[index + 1]
        if lines[index].strip() == title and underline and set(underline) <= set("=-~^\"'`#*+"):
            if len(underline) >= len(title):
                return lines[index + 2:]
    raise CheckError(f"no section '{title}'")


def simple_table(lines, what):
    """First simple table in lines: header cells and rows of cells, continuation lines joined."""
    borders = [index for index, line in enumerate(lines) if re.fullmatch(r"=+( +=+)+", line.rstrip())]
    if len(borders) < 3:
        raise CheckError(f"{what}: no complete table")
    spans = [match.span() for match in re.finditer(r"=+", lines[borders[0]])]

    def cells(line):
        starts = [start for start, _ in spans] + [None]
        return [line[starts[i]:starts[i + 1]].strip() for i in range(len(spans))]

    header = []
    for line in lines[borders[0] + 1:borders[1]]:
        header = [f"{old} {new}".strip() for old, new in zip(header or [""] * len(spans), cells(line))]
    rows = []
    for number, line in enumerate(lines[borders[1] + 1:borders[2]], start=borders[1] + 2):
        if not line.strip():
            continue
        for (_, end), (start, _) in zip(spans, spans[1:]):
            if line[end:start].strip():
                raise CheckError(f"{what}: line {number} does not fit the columns: {line.strip()}")
        parts = cells(line)
        if parts[0] or not rows:
            rows.append(parts)
        else:
            rows[-1] = [f"{old} {new}".strip() for old, new in zip(rows[-1], parts)]
    return header, rows


def read_clocks(text):
    header, rows = simple_table(section_lines(text, "Clocks"), "Clocks table")
    if header[:2] != ["Clock", "Frequency"]:
        raise CheckError(f"Clocks table: unexpected header {header}")
    periods = {}
    for row in rows:
        match = re.fullmatch(r"([0-9.]+) MHz", row[1])
        if not match:
            raise CheckError(f"Clocks table: frequency '{row[1]}' of {row[0]} is not in MHz")
        periods[row[0]] = 1000.0 / float(match.group(1))
    return periods


def clock_of(name, periods, where):
    name = ALIASES.get(name, name)
    if name != ANY_CLOCK and name not in periods:
        raise CheckError(f"{where}: unknown clock '{name}'")
    return name


def read_crossings(path=INTERFACE):
    """Rows of the crossing table as dicts: number, source, sink, structure, bound text."""
    try:
        text = Path(path).read_text()
    except OSError as error:
        raise CheckError(f"{path}: cannot read: {error}")
    periods = read_clocks(text)
    header, rows = simple_table(section_lines(text, "Clock crossings"), "crossing table")
    try:
        columns = {name: header.index(name) for name in ("#", "From, to", "Structure", "Bound")}
    except ValueError:
        raise CheckError(f"crossing table: header {header} lacks '#', 'From, to', 'Structure' or 'Bound'")
    crossings = []
    copies = []
    for row in rows:
        number = row[columns["#"]]
        # A row such as "back, as rows 26 to 33" stands for the pairs, structures and bounds of those rows
        if re.fullmatch(r"as \d+( to \d+)?", row[columns["From, to"]]):
            copies.append((number, row[columns["From, to"]]))
            continue
        ends = [part.strip() for part in row[columns["From, to"]].split(",")]
        if len(ends) != 2:
            raise CheckError(f"crossing {number}: '{row[columns['From, to']]}' is not 'from, to'")
        crossings.append({
            "number": number,
            "source": clock_of(ends[0], periods, f"crossing {number}"),
            "sink": clock_of(ends[1], periods, f"crossing {number}"),
            "structure": row[columns["Structure"]],
            "bound": row[columns["Bound"]],
            "copy_of": None,
        })
    for number, text in copies:
        first, last = (int(value) for value in (re.findall(r"\d+", text) * 2)[:2])
        found = [crossing for crossing in crossings if crossing["number"].isdigit()
                 and first <= int(crossing["number"]) <= last and crossing["copy_of"] is None]
        if len(found) != last - first + 1:
            raise CheckError(f"crossing {number}: '{text}' names rows that are not listed")
        crossings += [{**crossing, "number": number, "copy_of": crossing["number"]} for crossing in found]
    if not crossings:
        raise CheckError("crossing table has no rows")

    # Every bound must read, not only those of pairs that have a path
    numbers = [crossing["number"] for crossing in crossings]
    for crossing in crossings:
        sink = next(iter(periods)) if crossing["sink"] == ANY_CLOCK else crossing["sink"]
        bound_of(crossing, sink, periods)
        for reference in re.findall(r"\d+", crossing["bound"]) if crossing["bound"].startswith("as ") else []:
            if reference not in numbers:
                raise CheckError(f"crossing {crossing['number']}: bound refers to row {reference}, which is not listed")
    return crossings, periods


def bound_of(crossing, sink, periods):
    """Bound in ns of a path into sink, None when the row only refers to others."""
    text = crossing["bound"]
    if re.fullmatch(r"as \d+( to \d+)?", text):
        return None
    if text == "no path":
        return 0.0
    match = re.fullmatch(r"([0-9.]+) ns", text)
    if match:
        return float(match.group(1))
    match = re.fullmatch(r"([0-9.]+) (\S+) periods?", text)
    if match:
        clock = sink if match.group(2) == "destination" else ALIASES.get(match.group(2), match.group(2))
        if clock not in periods:
            raise CheckError(f"crossing {crossing['number']}: unknown clock in bound '{text}'")
        return float(match.group(1)) * periods[clock]
    raise CheckError(f"crossing {crossing['number']}: bound '{text}' is not understood")


def covers(end, clock):
    return end == ANY_CLOCK or end == clock


def pair_bound(source, sink, crossings, periods):
    """Smallest bound of any row that covers the pair, with the rows used; None when no row does.

    A "no path" row gives 0, which forbids the pair, only when no other row bounds it."""
    bound = None
    forbidden = False
    rows = []
    for crossing in crossings:
        candidates = []
        if covers(crossing["source"], source) and covers(crossing["sink"], sink):
            candidates.append(bound_of(crossing, sink, periods))
        two_way = any(word in crossing["structure"].lower() for word in TWO_WAY)
        if two_way and covers(crossing["sink"], source) and covers(crossing["source"], sink):
            forward = bound_of(crossing, source, periods)
            candidates.append(forward if not forward else periods[sink])
        for candidate in candidates:
            if crossing["number"] not in rows:
                rows.append(crossing["number"])
            if candidate == 0.0:
                forbidden = True
                continue
            if candidate:
                # A Gray pointer may change only one bit in flight, so no
                # path is allowed more than one period of its launching clock
                candidate = min(candidate, periods.get(source, candidate))
            if candidate is not None:
                bound = candidate if bound is None else min(bound, candidate)
    if bound is None and forbidden:
        bound = 0.0
    rows.sort(key=lambda number: int(number) if number.isdigit() else 0)
    if rows and bound is None:
        raise CheckError(f"{source} -> {sink}: rows {', '.join(rows)} give no bound of their own")
    return bound, rows


def net_clock(net, periods, where):
    """Clock of a nextpnr clock event such as 'posedge $glbnet$ft_clk$TRELLIS_IO_IN', or None for <async>."""
    if net == "<async>":
        return None
    match = re.fullmatch(r"(?:posedge |negedge )?(?:\$glbnet\$)?([^$]+)(?:\$.*)?", net)
    name = match.group(1).split(".")[-1] if match else net
    if name not in periods:
        raise CheckError(f"{where}: clock '{net}' is not in the Clocks table")
    return name


def read_report(path, periods):
    """Largest delay per pair of different clocks, and the pin paths, from one report.json."""
    try:
        report = json.loads(Path(path).read_text())
    except (OSError, ValueError) as error:
        raise CheckError(f"{path}: cannot read: {error}")
    if not isinstance(report, dict) or not isinstance(report.get("critical_paths"), list):
        raise CheckError(f"{path}: no critical_paths section")
    worst = {}
    pins = {}
    for index, entry in enumerate(report["critical_paths"]):
        where = f"{path}: critical path {index}"
        try:
            source = net_clock(entry["from"], periods, where)
            sink = net_clock(entry["to"], periods, where)
            delay = sum(float(step["delay"]) for step in entry["path"])
        except (KeyError, TypeError, ValueError) as error:
            raise CheckError(f"{where}: unparsed entry ({error!r})")
        if source is None or sink is None:
            key = (source or "<async>", sink or "<async>")
            pins[key] = max(delay, pins.get(key, 0.0))
        elif source != sink:
            worst[(source, sink)] = max(delay, worst.get((source, sink), 0.0))
    return worst, pins


def read_endpoints(path, latency_path, periods, speed):
    """Largest arrival plus setup per pair of different clocks, from nextpnr's detailed net timings.

    Returns the worst endpoint of each pair, and the endpoints whose launch clock
    nextpnr does not name, each with the clock that captures it."""
    clocks = pnr_hold.read_latency(latency_path)
    report = pnr_hold.read_json(path, "report")
    pairs = {}
    unnamed = {}
    for _, cell, port, launch, known, capture, _, arrival in pnr_hold.endpoints(report, path):
        if capture is None or (known and launch is None):
            continue
        where = f"{path}: {cell}.{port}"
        _, setup, _ = pnr_hold.capture_pin(clocks, capture, cell, port, speed, where)
        sink = net_clock(capture, periods, where)
        delay = arrival + setup
        if not known:
            if delay > unnamed.get(sink, (0.0, None))[0]:
                unnamed[sink] = (delay, f"{cell}.{port}")
            continue
        source = net_clock(launch, periods, where)
        if source != sink and delay > pairs.get((source, sink), (0.0, None))[0]:
            pairs[(source, sink)] = (delay, f"{cell}.{port}")
    return pairs, unnamed


def check_endpoints(reports, latencies, crossings, periods, speed):
    """Every endpoint of every crossing against its bound; prints a table and returns the failures."""
    failures = []
    print("\nEvery endpoint, from nextpnr's detailed net timings: largest arrival plus setup per pair, in ns:\n")
    print("| Report | From | To | Rows | Bound | Worst | At |")
    print("|---|---|---|---|---|---|---|")
    for path, latency in zip(reports, latencies):
        pairs, unnamed = read_endpoints(path, latency, periods, speed)
        label = Path(path).parent.name if Path(path).name == "report.json" else Path(path).name
        for (source, sink), (delay, where) in sorted(pairs.items()):
            bound, rows = pair_bound(source, sink, crossings, periods)
            verdict = ""
            if bound is None:
                verdict = " UNLISTED"
                failures.append(f"{path}: endpoint {where}, {source} -> {sink} ({delay:.2f} ns) is not in the crossing table")
            elif bound == 0.0:
                verdict = " FORBIDDEN"
                failures.append(f"{path}: endpoint {where}, {source} -> {sink} has a path of {delay:.2f} ns, "
                                f"and the table allows none")
            elif delay > bound:
                verdict = " OVER"
                failures.append(f"{path}: endpoint {where}, {source} -> {sink} takes {delay:.2f} ns, "
                                f"over its bound of {bound:.2f} ns (rows {', '.join(rows)})")
            shown = "--" if bound is None else f"{bound:.2f}"
            print(f"| {label} | {source} | {sink} | {', '.join(rows) or '--'} | {shown} | {delay:.2f}{verdict} | {where} |")

        # Several clocks reach these endpoints, so each is held to the smallest bound into its clock
        for sink, (delay, where) in sorted(unnamed.items()):
            bounds = [pair_bound(source, sink, crossings, periods)[0] for source in periods if source != sink]
            bounds = [bound for bound in bounds if bound]
            bound = min(bounds + [periods[sink]])
            verdict = ""
            if delay > bound:
                verdict = " OVER"
                failures.append(f"{path}: endpoint {where}, reached from several clocks, takes {delay:.2f} ns, "
                                f"over the smallest bound into {sink} of {bound:.2f} ns")
            print(f"| {label} | several | {sink} | any | {bound:.2f} | {delay:.2f}{verdict} | {where} |")
    return failures


def check(reports, interface=INTERFACE, latencies=None, speed="8"):
    """Prints the table of clock pairs and returns the list of failures.

    With the clock latencies of each report, every endpoint is checked too."""
    crossings, periods = read_crossings(interface)
    results = [(path, *read_report(path, periods)) for path in reports]
    failures = []
    listed = sum(1 for crossing in crossings if crossing["bound"] != "no path")
    for path, worst, _ in results:
        if not worst and listed:
            failures.append(f"{path}: no path between different clocks, but the table lists {listed} crossings")

    pairs = sorted({pair for _, worst, _ in results for pair in worst})
    labels = [Path(path).parent.name if Path(path).name == "report.json" else Path(path).name
              for path, _, _ in results]
    print("| From | To | Rows | Bound (ns) | " + " | ".join(labels) + " |")
    print("|---|---|---|---|" + "---|" * len(results))
    for source, sink in pairs:
        bound, rows = pair_bound(source, sink, crossings, periods)
        cells = []
        for path, worst, _ in results:
            delay = worst.get((source, sink))
            if delay is None:
                cells.append("no path")
                continue
            verdict = ""
            if bound is None:
                verdict = " UNLISTED"
                failures.append(f"{path}: {source} -> {sink} ({delay:.2f} ns) is not in the crossing table")
            elif bound == 0.0:
                verdict = " FORBIDDEN"
                failures.append(f"{path}: {source} -> {sink} has a path of {delay:.2f} ns, "
                                f"and the table allows none (rows {', '.join(rows)})")
            elif delay > bound:
                verdict = " OVER"
                failures.append(f"{path}: {source} -> {sink} takes {delay:.2f} ns, over its bound of "
                                f"{bound:.2f} ns (rows {', '.join(rows)})")
            cells.append(f"{delay:.2f}{verdict}")
        shown = "--" if bound is None else f"{bound:.2f}"
        print(f"| {source} | {sink} | {', '.join(rows) or '--'} | {shown} | " + " | ".join(cells) + " |")

    pin_pairs = sorted({pair for _, _, pins in results for pair in pins})
    if pin_pairs:
        print("\nPaths to or from pins without a clock, not crossings:\n")
        for pair in pin_pairs:
            figures = [f"{pins[pair]:.2f} ns" if pair in pins else "no path" for _, _, pins in results]
            print(f"- {pair[0]} -> {pair[1]}: " + ", ".join(figures))
    if latencies:
        try:
            failures += check_endpoints(reports, latencies, crossings, periods, speed)
        except pnr_hold.CheckError as error:
            raise CheckError(str(error))
    return failures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("reports", nargs="+", help="report.json files of nextpnr")
    parser.add_argument("--interface", default=str(INTERFACE), help="document with the crossing table")
    parser.add_argument("--latency", action="append", default=[],
                        help="clock latencies of flow/clock_latency.py, one per report: checks every endpoint")
    parser.add_argument("--speed", default="8")
    arguments = parser.parse_args()
    if arguments.latency and len(arguments.latency) != len(arguments.reports):
        print("crossings: ERROR give one --latency per report")
        return 1
    try:
        failures = check(arguments.reports, arguments.interface, arguments.latency, arguments.speed)
    except CheckError as error:
        print(f"crossings: ERROR {error}")
        return 1
    print()
    for failure in failures:
        print(f"crossings: FAIL {failure}")
    print("crossings: " + (f"{len(failures)} failure(s)" if failures else "every pair within its bound"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
