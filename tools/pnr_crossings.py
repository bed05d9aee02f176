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


def clocks_of(end, periods, where):
    """Clocks of one end of a row, such as "front_sclk or back_sclk"."""
    names = [ALIASES.get(name, name) for name in re.split(r"\s+or\s+", end)]
    for name in names:
        if name not in periods:
            raise CheckError(f"{where}: unknown clock '{name}'")
    return names


def read_crossings(path=INTERFACE):
    """Rows of the crossing table as dicts: number, source, sink, structure, bound text.

    A row that names several clocks on one side gives one dict for each pair, all with its number."""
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
        where = f"crossing {number}"
        for source in clocks_of(ends[0], periods, where):
            for sink in clocks_of(ends[1], periods, where):
                if source == sink:
                    raise CheckError(f"{where}: {source} is on both sides")
                crossings.append({
                    "number": number,
                    "source": source,
                    "sink": sink,
                    "structure": row[columns["Structure"]],
                    "bound": row[columns["Bound"]],
                    "copy_of": None,
                })
    for number, text in copies:
        first, last = (int(value) for value in (re.findall(r"\d+", text) * 2)[:2])
        found = [crossing for crossing in crossings if crossing["number"].isdigit()
                 and first <= int(crossing["number"]) <= last and crossing["copy_of"] is None]
        if {int(crossing["number"]) for crossing in found} != set(range(first, last + 1)):
            raise CheckError(f"crossing {number}: '{text}' names rows that are not listed")
        crossings += [{**crossing, "number": number, "copy_of": crossing["number"]} for crossing in found]
    if not crossings:
        raise CheckError("crossing table has no rows")

    # Every bound must read, not only those of pairs that have a path
    numbers = [crossing["number"] for crossing in crossings]
    for crossing in crossings:
        bound_of(crossing, crossing["sink"], periods)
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


def pair_bound(source, sink, crossings, periods):
    """Smallest bound of the rows that name the pair, with the rows used; None when no row does.

    A "no path" row gives 0, which forbids the pair, only when no other row bounds it."""
    bound = None
    forbidden = False
    rows = []
    for crossing in crossings:
        candidates = []
        if (crossing["source"], crossing["sink"]) == (source, sink):
            candidates.append(bound_of(crossing, sink, periods))
        two_way = any(word in crossing["structure"].lower() for word in TWO_WAY)
        if two_way and (crossing["sink"], crossing["source"]) == (source, sink):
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


# Inputs of a TRELLIS_COMB that reach each of its outputs
COMB_INPUTS = {
    "F": ("A", "B", "C", "D", "FCI"),
    "FCO": ("A", "B", "C", "D", "FCI"),
    "OFX": ("A", "B", "C", "D", "FCI", "M", "F1", "FXA", "FXB"),
}
COMB_MODES = (None, "LOGIC", "CCU2", "DPRAM")


class Netlist:
    """Drivers of a routed nextpnr netlist, traced back from a register input to the clocks that launch it."""

    def __init__(self, path):
        data = pnr_hold.read_json(path, "routed netlist")
        try:
            module = next(iter(data["modules"].values()))
            self.cells = module["cells"]
            self.names = {net["bits"][0]: name for name, net in module["netnames"].items() if len(net["bits"]) == 1}
            self.drivers = {}
            for name, cell in self.cells.items():
                for port, bits in cell["connections"].items():
                    if cell["port_directions"].get(port) == "output":
                        for bit in bits:
                            self.drivers[bit] = (name, port)
        except (KeyError, TypeError, AttributeError, StopIteration) as error:
            raise CheckError(f"{path}: unparsed routed netlist ({error!r})")
        self.path = path
        self.launches = {}

    def port_bits(self, name, port, where):
        cell = self.cells.get(name)
        if cell is None:
            raise CheckError(f"{where}: cell {name} is not in {self.path}")
        return [bit for bit in cell["connections"].get(port, []) if isinstance(bit, int)]

    def step(self, bit, where):
        """Clock nets that launch the net directly, and the nets to trace through."""
        if bit not in self.drivers:
            raise CheckError(f"{where}: net {self.names.get(bit, bit)} of {self.path} has no driver")
        name, port = self.drivers[bit]
        cell = self.cells[name]
        kind = cell["type"]

        def inputs(ports):
            return [bit for input in ports for bit in self.port_bits(name, input, where)]

        def clock(input):
            bits = self.port_bits(name, input, where)
            if not bits:
                raise CheckError(f"{where}: {kind} {name} drives the path, but its {input} is not connected")
            return bits

        if kind == "TRELLIS_FF" and port == "Q":
            return clock("CLK"), []
        if kind == "TRELLIS_COMB" and port in COMB_INPUTS:
            mode = cell["parameters"].get("MODE")
            if mode not in COMB_MODES:
                raise CheckError(f"{where}: TRELLIS_COMB {name} in mode {mode} is on the path, and its timing is not known")
            # A distributed RAM read also returns data written on its write clock
            return (clock("WCK") if mode == "DPRAM" else []), inputs(COMB_INPUTS[port])
        if kind == "TRELLIS_RAMW" and re.fullmatch(r"WA?DO\d", port):
            return [], inputs(input for input in cell["connections"] if cell["port_directions"][input] == "input")
        if kind == "DP16KD" and re.fullmatch(r"DO[AB]\d+", port):
            return clock("CLK" + port[2]), []
        if kind == "MULT18X18D" and re.fullmatch(r"P\d+", port):
            registers = {value for key, value in cell["parameters"].items()
                         if re.fullmatch(r"REG_\w+_CLK", key) and value.strip() != "NONE"}
            data = [input for input, direction in cell["port_directions"].items()
                    if direction == "input" and not re.fullmatch(r"(CLK|CE|RST)\d", input)]
            # Data inputs are traced unless the output is registered. For a partly
            # registered multiplier that can only add clocks, never lose one.
            if "REG_OUTPUT_CLK" in {key for key, value in cell["parameters"].items() if value.strip() != "NONE"}:
                data = []
            return [bit for register in sorted(registers) for bit in clock(register)], inputs(data)
        if kind in ("IOLOGIC", "SIOLOGIC") and re.fullmatch(r"RXDATA\d|INFF", port):
            return clock("CLK"), []
        if kind in ("IOLOGIC", "SIOLOGIC") and port == "INDD":
            return [], []
        if kind == "TRELLIS_IO" and port == "O":
            return [], []
        if kind == "EHXPLLL" and port in ("LOCK", "INTLOCK"):
            return [], []
        raise CheckError(f"{where}: cell type {kind} ({name}, output {port}) is on the path, "
                         "and which clocks launch through it is not known")

    def clock_nets(self, cell, port, where):
        """Clock nets that launch a path into the port of the cell."""
        found = set()
        for start in self.port_bits(cell, port, where):
            self.trace(start, where)
            found |= self.launches[start]
        return found

    def trace(self, start, where):
        # Depth first without recursion, because a cone can be thousands of cells deep
        pending = {}
        stack = [(start, False)]
        while stack:
            bit, expanded = stack.pop()
            if bit in self.launches:
                continue
            if expanded:
                clocks, inputs = pending.pop(bit)
                self.launches[bit] = set(clocks).union(*(self.launches[input] for input in inputs))
                continue
            if bit in pending:
                raise CheckError(f"{where}: combinational loop through net {self.names.get(bit, bit)}")
            pending[bit] = self.step(bit, where)
            stack.append((bit, True))
            stack += [(input, False) for input in pending[bit][1] if input not in self.launches]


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

    Returns the worst endpoint of each pair, and the arrival plus setup of every
    endpoint whose launch clock nextpnr does not name, keyed by cell, port and capture clock net."""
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
            unnamed[(cell, port, capture)] = max(delay, unnamed.get((cell, port, capture), 0.0))
            continue
        source = net_clock(launch, periods, where)
        if source != sink and delay > pairs.get((source, sink), (0.0, None))[0]:
            pairs[(source, sink)] = (delay, f"{cell}.{port}")
    return pairs, unnamed


def traced_bound(launches, sink, crossings, periods):
    """Bound of an endpoint that several clocks reach: the smallest over its launch clocks.

    Returns the bound or None, the rows used, and the launch clocks that the table does not list or forbids."""
    bounds = []
    rows = []
    unlisted = []
    forbidden = []
    for source in launches:
        if source == sink:
            bounds.append(periods[sink])
            continue
        bound, used = pair_bound(source, sink, crossings, periods)
        rows += [number for number in used if number not in rows]
        if bound is None:
            unlisted.append(source)
        elif bound == 0.0:
            forbidden.append(source)
        else:
            bounds.append(bound)
    rows.sort(key=lambda number: int(number) if number.isdigit() else 0)
    return (min(bounds) if bounds else None), rows, unlisted, forbidden


def check_traced(path, routed, unnamed, crossings, periods, label):
    """Endpoints that several clocks reach, each against the bound of the clocks that really launch it."""
    failures = []
    if routed is None or not Path(routed).exists():
        failures.append(f"{path}: {len(unnamed)} endpoints reached from several clocks are not checked, "
                        f"because the routed netlist {routed} is missing")
        print(f"| {label} | several | -- | -- | -- | NOT TRACED | {len(unnamed)} endpoints, no routed netlist |")
        return failures
    try:
        netlist = Netlist(routed)
        launched = {}
        for (cell, port, capture), delay in unnamed.items():
            where = f"{path}: {cell}.{port}"
            sink = net_clock(capture, periods, where)
            nets = netlist.clock_nets(cell, port, where)
            launches = tuple(sorted({net_clock(net, periods, where) for net in
                                     (netlist.names.get(bit, str(bit)) for bit in nets)}))
            if not launches:
                raise CheckError(f"{where}: nextpnr lists it more than once, but no clock launches a path into it")
            launched[(cell, port, sink)] = (launches, delay)
    except (CheckError, pnr_hold.CheckError) as error:
        failures.append(f"{error} (so {len(unnamed)} endpoints reached from several clocks are not checked)")
        print(f"| {label} | several | -- | -- | -- | NOT TRACED | {len(unnamed)} endpoints, see the failure |")
        return failures

    # Endpoints with the same launch clocks and capture clock share a bound, so one row shows the worst
    groups = {}
    for (cell, port, sink), (launches, delay) in sorted(launched.items()):
        bound, rows, unlisted, forbidden = traced_bound(launches, sink, crossings, periods)
        where = f"{cell}.{port}"
        text = ", ".join(launches)
        verdict = ""
        if unlisted:
            verdict = " UNLISTED"
            failures.append(f"{path}: endpoint {where}, launched from {text}: "
                            f"{', '.join(unlisted)} -> {sink} ({delay:.2f} ns) is not in the crossing table")
        elif forbidden:
            verdict = " FORBIDDEN"
            failures.append(f"{path}: endpoint {where}, launched from {text}: {', '.join(forbidden)} -> {sink} "
                            f"has a path of {delay:.2f} ns, and the table allows none")
        elif delay > bound:
            verdict = " OVER"
            failures.append(f"{path}: endpoint {where}, launched from {text}, takes {delay:.2f} ns, "
                            f"over its bound into {sink} of {bound:.2f} ns (rows {', '.join(rows) or 'none'})")
        group = groups.setdefault((launches, sink), {"count": 0, "worst": None})
        group["count"] += 1
        group.update(bound=bound, rows=rows)
        if group["worst"] is None or delay > group["worst"][0]:
            group["worst"] = (delay, verdict, where)
    for (launches, sink), group in sorted(groups.items()):
        delay, verdict, where = group["worst"]
        shown = "--" if group["bound"] is None else f"{group['bound']:.2f}"
        rows = ", ".join(group["rows"] + (["period"] if sink in launches else [])) or "--"
        print(f"| {label} | {', '.join(launches)} | {sink} | {rows} | {shown} | {delay:.2f}{verdict} | "
              f"{where} (worst of {group['count']}) |")
    return failures


def check_endpoints(reports, latencies, crossings, periods, speed, routed=None):
    """Every endpoint of every crossing against its bound; prints a table and returns the failures.

    An endpoint that several clocks reach is traced in the routed netlist of its report."""
    failures = []
    print("\nEvery endpoint, from nextpnr's detailed net timings: largest arrival plus setup per pair, in ns. "
          "Endpoints that several clocks reach are grouped by the clocks traced back from them.\n")
    print("| Report | From | To | Rows | Bound | Worst | At |")
    print("|---|---|---|---|---|---|---|")
    for index, (path, latency) in enumerate(zip(reports, latencies)):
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
        if unnamed:
            failures += check_traced(path, routed[index] if routed else None, unnamed, crossings, periods, label)
    return failures


def check(reports, interface=INTERFACE, latencies=None, speed="8", routed=None):
    """Prints the table of clock pairs and returns the list of failures.

    With the clock latencies of each report, every endpoint is checked too, and
    the routed netlist of each report (routed.json beside it unless given) is
    traced for the endpoints that several clocks reach."""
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
            routed = routed or [Path(path).parent / "routed.json" for path in reports]
            failures += check_endpoints(reports, latencies, crossings, periods, speed, routed)
        except pnr_hold.CheckError as error:
            raise CheckError(str(error))
    return failures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("reports", nargs="+", help="report.json files of nextpnr")
    parser.add_argument("--interface", default=str(INTERFACE), help="document with the crossing table")
    parser.add_argument("--latency", action="append", default=[],
                        help="clock latencies of flow/clock_latency.py, one per report: checks every endpoint")
    parser.add_argument("--routed", action="append", default=[],
                        help="routed netlist of nextpnr, one per report, traced for the endpoints that several "
                             "clocks reach (default: routed.json beside each report)")
    parser.add_argument("--speed", default="8")
    arguments = parser.parse_args()
    if arguments.latency and len(arguments.latency) != len(arguments.reports):
        print("crossings: ERROR give one --latency per report")
        return 1
    if arguments.routed and len(arguments.routed) != len(arguments.reports):
        print("crossings: ERROR give one --routed per report")
        return 1
    try:
        failures = check(arguments.reports, arguments.interface, arguments.latency, arguments.speed,
                         arguments.routed)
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
