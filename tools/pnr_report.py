#!/usr/bin/env python3
"""Reads nextpnr results of several seeds and tells whether every clock, hold and crossing check is met."""

import argparse
import re
import sys
from pathlib import Path

import pnr_crossings
import pnr_hold

# Every clock that must be reported, with its target in MHz
CLOCKS = {
    "core_clk": 90.0, "loop_clk": 78.75, "sdram_clk": 133.33, "sdram_clk_shift": 133.33, "ft_clk": 100.0,
    "ref_clk": 25.0, "front_sclk": 40.0, "back_sclk": 40.0,
}
FREQUENCY = re.compile(r"Max frequency for clock\s+'(?:posedge |negedge )?([^']+)': ([0-9.]+) MHz \((PASS|FAIL) at ([0-9.]+) MHz\)")
NO_PATHS = re.compile(r"Clock '([^']+)' has no interior paths")
HOLD_COUNT = re.compile(r"(\d+) Hold/min time violations")
UTILISATION = re.compile(r"Info:\s+(\w+):\s+(\d+)/\s*(\d+)\s+(\d+)%")


def clock_name(net):
    # nextpnr names a promoted clock $glbnet$NAME, with $TRELLIS_IO_IN after a clock pin
    net = net.removeprefix("$glbnet$")
    for name in CLOCKS:
        if net == name or net.endswith("." + name) or net.startswith(name + "$"):
            return name
    return net


def read_run(folder):
    log_path = folder / "nextpnr.log"
    if not log_path.exists():
        raise SystemExit(f"{folder}: no nextpnr.log")
    text = log_path.read_text(errors="replace")
    status_path = folder / "status"
    status = int(status_path.read_text()) if status_path.exists() else None

    # nextpnr prints the figures after placement and again after routing: keep the last
    clocks = {}
    for match in NO_PATHS.finditer(text):
        clocks[clock_name(match.group(1))] = None
    for match in FREQUENCY.finditer(text):
        clocks[clock_name(match.group(1))] = (float(match.group(2)), float(match.group(4)), match.group(3))
    # nextpnr prints the hold count only when it is not zero. Its count is kept,
    # but the hold verdict rests on tools/pnr_hold.py, because nextpnr gives the
    # global clock network no skew and gets a clock through logic the wrong way round.
    holds = [int(count) for count in HOLD_COUNT.findall(text)]
    hold_errors = len(re.findall(r"ERROR: Hold(/min)? time violation", text))
    utilisation = {}
    for match in UTILISATION.finditer(text):
        utilisation[match.group(1)] = (int(match.group(2)), int(match.group(3)))
    routed = "Routing complete" in text or "Router2 time" in text or "Finished routing" in text
    report = folder / "report.json"
    latency = folder / "clock_latency.json"
    routed = folder / "routed.json"
    return {
        "name": folder.name, "status": status, "clocks": clocks, "holds": holds[-1] if holds else None,
        "hold_errors": hold_errors, "utilisation": utilisation, "routed": routed,
        "report": report if report.exists() else None, "latency": latency, "routed": routed,
    }


def check_hold(run, speed):
    """Own hold check of one seed: worst slack in ns, or the reason it could not run."""
    if run["report"] is None:
        return None, "no report.json"
    try:
        summary, failures, _ = pnr_hold.check(run["report"], run["latency"], speed)
    except pnr_hold.CheckError as error:
        return None, str(error)
    return min(entry["worst"] for entry in summary.values()), None


def met(run):
    if run["status"] != 0 or not run["routed"]:
        return False
    for name, target in CLOCKS.items():
        if name not in run["clocks"]:
            return False

        # A clock that times no register pair, such as the forwarded SDRAM clock, has nothing to meet
        if run["clocks"][name] is None:
            continue
        achieved, _, verdict = run["clocks"][name]
        if verdict != "PASS" or achieved < target:
            return False
    return not run["hold_errors"] and not run["holds"] and run["hold_slack"] is not None and run["hold_slack"] >= 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("runs", nargs="+")
    parser.add_argument("--speed", default="8")
    parser.add_argument("--golden", action="store_true",
                        help="the golden build, whose sensor, SDRAM and loop clocks clock no register")
    arguments = parser.parse_args()
    if arguments.golden:
        for name in ("loop_clk", "sdram_clk", "sdram_clk_shift", "front_sclk", "back_sclk"):
            del CLOCKS[name]
    runs = [read_run(Path(folder)) for folder in arguments.runs]
    for run in runs:
        run["hold_slack"], run["hold_error"] = check_hold(run, arguments.speed)

    print(f"Grade {arguments.speed}, achieved MHz per clock (target), per seed.\n")
    print("| Clock | Target | " + " | ".join(run["name"] for run in runs) + " |")
    print("|---|---|" + "---|" * len(runs))
    for name, target in CLOCKS.items():
        cells = []
        for run in runs:
            if name not in run["clocks"]:
                cells.append("missing")
            elif run["clocks"][name] is None:
                cells.append("no paths")
            else:
                cells.append(f"{run['clocks'][name][0]:.1f} {run['clocks'][name][2]}")
        print(f"| {name} | {target} | " + " | ".join(cells) + " |")
    print("| hold violations | 0 | " + " | ".join(
        "none printed" if run["holds"] is None and not run["hold_errors"]
        else str(max(run["holds"] or 0, run["hold_errors"]))
        for run in runs) + " |")
    print("| worst hold slack (ns), tools/pnr_hold.py | 0 | " + " | ".join(
        "not checked" if run["hold_slack"] is None else f"{run['hold_slack']:.3f}" for run in runs) + " |")
    print("| routed, exit 0 | yes | " + " | ".join(
        f"{'yes' if run['routed'] else 'no'}, {run['status']}" for run in runs) + " |")
    for run in runs:
        if run["hold_error"]:
            print(f"hold: ERROR {run['name']}: {run['hold_error']}")
    print()
    first = runs[0]
    if first["utilisation"]:
        print("Utilization (" + first["name"] + "):\n")
        print("| Resource | Used | Available |")
        print("|---|---|---|")
        for name, (used, available) in sorted(first["utilisation"].items()):
            if used:
                print(f"| {name} | {used} | {available} |")
        print()
    print("Largest routed delay between two clocks, in ns, against the crossing table:\n")
    crossings_met = False
    if first["report"] is None:
        print(f"{first['name']}: no report.json, so the crossings are not checked")
    else:
        try:
            reported = [run for run in runs if run["report"]]
            failures = pnr_crossings.check([run["report"] for run in reported],
                                           latencies=[run["latency"] for run in reported], speed=arguments.speed,
                                           routed=[run["routed"] for run in reported])
            crossings_met = not any(failure.startswith(str(first["report"])) for failure in failures)
            for failure in failures:
                print(f"crossings: FAIL {failure}")
        except pnr_crossings.CheckError as error:
            print(f"crossings: ERROR {error}")
    print()
    passing = [run["name"] for run in runs if met(run)]
    verdict = met(first) and len(passing) >= 2 and crossings_met
    print(f"Seeds meeting every clock and hold: {', '.join(passing) or 'none'}")
    print("Crossings of the committed seed: " + ("within their bounds" if crossings_met else "NOT within their bounds"))
    print("pnr: " + ("met on the committed seed and another" if verdict else "NOT met"))
    return 0 if verdict else 1


if __name__ == "__main__":
    sys.exit(main())
