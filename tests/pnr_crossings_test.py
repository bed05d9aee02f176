"""Tests of the clock crossing, hold and summary checks on nextpnr reports."""

import os
import subprocess
import sys
import unittest

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(ROOT, "tools"))

import pnr_crossings  # noqa: E402

TOOL = os.path.join(ROOT, "tools", "pnr_crossings.py")
CASES = os.path.join(ROOT, "tests", "cases", "pnr")

# Bad reports and the message that each must give
BAD_REPORTS = {
    "over_bound.json": "core_clk -> sdram_clk takes 7.79 ns, over its bound of 7.50 ns",
    "reverse_over.json": "core_clk -> front_sclk takes 12.00 ns, over its bound of 11.11 ns",
    "loop_over.json": "core_clk -> loop_clk takes 12.00 ns, over its bound of 11.11 ns",
    "unlisted.json": "front_sclk -> back_sclk (3.20 ns) is not in the crossing table",
    "unlisted_ref.json": "loop_clk -> ref_clk (2.90 ns) is not in the crossing table",
    "shifted.json": "sdram_clk_shift -> sdram_clk has a path of 1.40 ns, and the table allows none",
    "no_section.json": "no critical_paths section",
    "no_crossing.json": "no path between different clocks, but the table lists",
    "unknown_clock.json": "clock 'posedge $glbnet$pixel_clk' is not in the Clocks table",
    "unparsed.json": "critical path 0: unparsed entry",
    "truncated.json": "cannot read",
    "missing.json": "cannot read",
}

# Bad crossing tables, each read with a report that is otherwise fine
BAD_TABLES = {
    "bad_bound.rst": "crossing 5: bound 'about 7 ns' is not understood",
    "no_table.rst": "no section 'Clock crossings'",
    "misaligned.rst": "does not fit the columns",
    "dangling.rst": "crossing 5: bound refers to row 3, which is not listed",
    "dangling_copy.rst": "crossing 8: 'as 5 to 7' names rows that are not listed",
    "missing.rst": "cannot read",
    "wildcard.rst": "crossing 17: unknown clock 'each'",
    "both_sides.rst": "crossing 17: ref_clk is on both sides",
}


# Reports with nextpnr's detailed net timings, the clock latencies read with each, and the message
LATENCY = os.path.join("run", "seed1", "clock_latency.json")
BAD_DETAIL = {
    ("detail_several.json", LATENCY): "1 endpoints reached from several clocks are not checked, because the "
                                      "routed netlist " + os.path.join(CASES, "routed.json") + " is missing",
    ("detail_unparsed.json", LATENCY): "net entry 0: unparsed entry",
    ("good.json", LATENCY): "no detailed_net_timings section",
    (os.path.join("run", "seed1", "report.json"), "latency_unknown_type.json"): "no setup and hold figures for cell type EXTREFB",
    (os.path.join("run", "seed1", "report.json"), "latency_no_clock.json"): "clock net '$glbnet$sdram_clk' has no latency",
    (os.path.join("run", "seed1", "report.json"), "missing.json"): "cannot read clock latencies",
    (os.path.join("run", "seed2", "report.json"), os.path.join("run", "seed2", "clock_latency.json")):
        "endpoint sdram.sync_TRELLIS_FF_Q.M, core_clk -> sdram_clk takes 7.60 ns, over its bound of 7.50 ns",
}

# Routed netlists traced back from an endpoint that two clocks reach, and the message of each bad one
TRACE = os.path.join(CASES, "trace")
BAD_TRACE = {
    "routed_over.json": "endpoint engine.walk_TRELLIS_FF_Q.DI, launched from core_clk, sdram_clk, takes 8.50 ns, "
                        "over its bound into core_clk of 7.50 ns (rows 5, 6, 7, 9, 20)",
    "routed_unlisted.json": "endpoint engine.walk_TRELLIS_FF_Q.DI, launched from core_clk, sdram_clk_shift: "
                            "sdram_clk_shift -> core_clk (8.50 ns) is not in the crossing table",
    "routed_unknown.json": "cell type ALU54B (engine.walk_LUT4_Z, output F) is on the path, and which clocks launch "
                           "through it is not known (so 1 endpoints reached from several clocks are not checked)",
    "routed_cycle.json": "combinational loop through net engine.walk_next",
    "routed_missing.json": "1 endpoints reached from several clocks are not checked, because the routed netlist",
}

# Bad inputs of the hold check, and the message of each
HOLD_TOOL = os.path.join(ROOT, "tools", "pnr_hold.py")
BAD_HOLD = {
    (os.path.join("run", "seed3", "report.json"), LATENCY): "hold: FAIL -0.132 ns core.count_TRELLIS_FF_Q_1.DI",
    ("detail_unparsed.json", LATENCY): "net entry 0: unparsed entry",
    ("good.json", LATENCY): "no detailed_net_timings section",
    (os.path.join("run", "seed1", "report.json"), "latency_no_clock.json"): "clock net '$glbnet$sdram_clk' has no latency",
    (os.path.join("run", "seed1", "report.json"), "missing.json"): "cannot read clock latencies",
}


def run(*arguments):
    return subprocess.run([sys.executable, TOOL, *arguments], capture_output=True, text=True, timeout=60)


class CrossingTable(unittest.TestCase):
    def test_interface_table(self):
        crossings, periods = pnr_crossings.read_crossings()
        numbers = [crossing["number"] for crossing in crossings]
        self.assertEqual(sorted(set(numbers), key=int), [str(n) for n in range(1, 42)])
        self.assertAlmostEqual(periods["sdram_clk"], 7.5, places=2)
        self.assertAlmostEqual(periods["loop_clk"], 1000 / 78.75, places=3)
        by_number = {crossing["number"]: crossing for crossing in crossings}
        self.assertEqual((by_number["8"]["source"], by_number["8"]["structure"]), ("core_clk", "as 5 to 7"))
        pairs = {}
        for crossing in crossings:
            pairs.setdefault(crossing["number"], []).append((crossing["source"], crossing["sink"]))
        self.assertEqual(pairs["16"], [("front_sclk", "ref_clk"), ("back_sclk", "ref_clk"), ("ft_clk", "ref_clk")])
        self.assertEqual(pairs["17"], [("ref_clk", "core_clk"), ("ref_clk", "sdram_clk"), ("ref_clk", "ft_clk"),
                                       ("ref_clk", "front_sclk"), ("ref_clk", "back_sclk")])
        self.assertEqual(by_number["18"]["source"], "sdram_clk_shift")
        self.assertEqual((by_number["24"]["source"], by_number["24"]["sink"]), ("ft_clk", "core_clk"))
        self.assertEqual((by_number["25"]["source"], by_number["25"]["sink"]), ("osc_clk", "ft_clk"))
        self.assertEqual((by_number["26"]["source"], by_number["26"]["sink"]), ("core_clk", "loop_clk"))
        self.assertEqual((by_number["37"]["source"], by_number["37"]["sink"]), ("loop_clk", "core_clk"))

        # The back rows stand for the front rows that they name
        back = [crossing for crossing in crossings if crossing["number"] == "34"]
        self.assertEqual([crossing["copy_of"] for crossing in back], [str(n) for n in range(26, 34)])
        self.assertEqual([crossing["bound"] for crossing in back][-1], "no path")
        self.assertEqual([crossing["copy_of"] for crossing in crossings if crossing["number"] == "41"],
                         ["37", "38", "39", "40"])

    def test_bounds(self):
        crossings, periods = pnr_crossings.read_crossings()
        cases = {
            ("front_sclk", "core_clk"): 1000 / 90,
            ("core_clk", "front_sclk"): 1000 / 90,
            ("ref_clk", "sdram_clk"): 7.5,
            ("ft_clk", "ref_clk"): 10.0,
            ("sdram_clk_shift", "sdram_clk"): 0.0,
            ("osc_clk", "ref_clk"): 40.0,
            ("osc_clk", "core_clk"): 1000 / 90,
            ("core_clk", "loop_clk"): 1000 / 90,
            ("loop_clk", "core_clk"): 1000 / 90,
        }
        for (source, sink), expected in cases.items():
            bound, rows = pnr_crossings.pair_bound(source, sink, crossings, periods)
            self.assertAlmostEqual(bound, expected, places=2, msg=f"{source} -> {sink}")
            self.assertTrue(rows)
        self.assertEqual(pnr_crossings.pair_bound("front_sclk", "back_sclk", crossings, periods), (None, []))

        # The union table's "no path" (rows 33 and 34) does not forbid a pair that other rows bound
        bound, rows = pnr_crossings.pair_bound("loop_clk", "core_clk", crossings, periods)
        self.assertIn("33", rows)
        self.assertAlmostEqual(bound, 1000 / 90, places=2)
        self.assertEqual(pnr_crossings.pair_bound("sdram_clk_shift", "sdram_clk", crossings, periods), (0.0, ["18"]))
        self.assertEqual(pnr_crossings.pair_bound("loop_clk", "sdram_clk", crossings, periods), (None, []))

        # Rows 16 and 17 name their clocks, so ref_clk has no bound with a clock that they leave out
        for source, sink in [("core_clk", "ref_clk"), ("loop_clk", "ref_clk"), ("sdram_clk", "ref_clk"),
                             ("ref_clk", "loop_clk"), ("ref_clk", "sdram_clk_shift")]:
            self.assertEqual(pnr_crossings.pair_bound(source, sink, crossings, periods), (None, []),
                             msg=f"{source} -> {sink}")
        self.assertEqual(pnr_crossings.pair_bound("ref_clk", "sdram_clk", crossings, periods)[1], ["17"])
        self.assertEqual(pnr_crossings.pair_bound("back_sclk", "ref_clk", crossings, periods), (25.0, ["16"]))


class Reports(unittest.TestCase):
    def test_good_report(self):
        result = run(os.path.join(CASES, "good.json"))
        self.assertEqual(result.returncode, 0, result.stdout + result.stderr)
        self.assertIn("| core_clk | front_sclk | 1 | 11.11 | 10.00 |", result.stdout)
        self.assertIn("| core_clk | sdram_clk | 5, 6, 7, 8, 19 | 7.50 | 7.49 |", result.stdout)
        self.assertIn("- sdram_clk -> <async>: 6.40 ns", result.stdout)
        self.assertNotIn("| core_clk | core_clk |", result.stdout)
        self.assertIn("crossings: every pair within its bound", result.stdout)

    def test_loop_within_bound(self):
        result = run(os.path.join(CASES, "loop_within.json"))
        self.assertEqual(result.returncode, 0, result.stdout + result.stderr)
        self.assertIn("| core_clk | loop_clk | 26, 27, 28, 29, 30, 32, 34, 35, 36, 38, 39, 41 | 11.11 | 10.90 |", result.stdout)
        self.assertIn("| loop_clk | core_clk | 26, 27, 28, 29, 30, 31, 33, 34, 37, 40, 41 | 11.11 | 11.00 |",
                      result.stdout)

    def test_bad_reports(self):
        for name, message in BAD_REPORTS.items():
            with self.subTest(name=name):
                result = run(os.path.join(CASES, name))
                self.assertEqual(result.returncode, 1, result.stdout + result.stderr)
                self.assertIn(message, result.stdout)
                self.assertEqual(result.stderr, "")

    def test_ref_clock_pairs(self):
        # The listed edge count passes beside the two pairs that rows 16 and 17 do not name
        result = run(os.path.join(CASES, "unlisted_ref.json"))
        self.assertEqual(result.returncode, 1, result.stdout + result.stderr)
        self.assertIn("| ft_clk | ref_clk | 15, 16 | 10.00 | 1.70 |", result.stdout)
        self.assertIn("ref_clk -> loop_clk (2.30 ns) is not in the crossing table", result.stdout)
        self.assertIn("crossings: 2 failure(s)", result.stdout)

    def test_one_bad_report_of_two(self):
        result = run(os.path.join(CASES, "good.json"), os.path.join(CASES, "over_bound.json"))
        self.assertEqual(result.returncode, 1)
        self.assertIn("7.49 | 7.79 OVER |", result.stdout)
        self.assertIn("crossings: 1 failure(s)", result.stdout)

    def test_bad_tables(self):
        for name, message in BAD_TABLES.items():
            with self.subTest(name=name):
                result = run("--interface", os.path.join(CASES, name), os.path.join(CASES, "over_bound.json"))
                self.assertEqual(result.returncode, 1, result.stdout + result.stderr)
                self.assertIn(message, result.stdout)


class Endpoints(unittest.TestCase):
    def test_good_detail(self):
        result = run(os.path.join(CASES, "run", "seed1", "report.json"), "--latency", os.path.join(CASES, LATENCY))
        self.assertEqual(result.returncode, 0, result.stdout + result.stderr)
        self.assertIn("| seed1 | core_clk | sdram_clk | 5, 6, 7, 8, 19 | 7.50 | 7.20 | sdram.sync_TRELLIS_FF_Q.M |",
                      result.stdout)
        self.assertIn("| seed1 | core_clk | front_sclk | 1 | 11.11 | 9.60 | front.sync_TRELLIS_FF_Q.M |", result.stdout)

    def test_bad_detail(self):
        for (report, latency), message in BAD_DETAIL.items():
            with self.subTest(report=report, latency=latency):
                result = run(os.path.join(CASES, report), "--latency", os.path.join(CASES, latency))
                self.assertEqual(result.returncode, 1, result.stdout + result.stderr)
                self.assertIn(message, result.stdout)
                self.assertEqual(result.stderr, "")

    def test_latency_count(self):
        result = run(os.path.join(CASES, "good.json"), os.path.join(CASES, "over_bound.json"),
                     "--latency", os.path.join(CASES, LATENCY))
        self.assertEqual(result.returncode, 1)
        self.assertIn("give one --latency per report", result.stdout)


class Traced(unittest.TestCase):
    def trace(self, routed):
        return run(os.path.join(TRACE, "report.json"), "--latency", os.path.join(TRACE, "clock_latency.json"),
                   "--routed", os.path.join(TRACE, routed))

    def test_larger_bound_of_real_launch_clocks(self):
        # Held to the smallest bound into core_clk (7.50 ns) this endpoint would fail
        result = self.trace("routed_within.json")
        self.assertEqual(result.returncode, 0, result.stdout + result.stderr)
        self.assertIn("| trace | core_clk, loop_clk | core_clk | 26, 27, 28, 29, 30, 31, 33, 34, 37, 40, 41, period "
                      "| 11.11 | 8.50 | engine.walk_TRELLIS_FF_Q.DI (worst of 1) |", result.stdout)

    def test_bad(self):
        for routed, message in BAD_TRACE.items():
            with self.subTest(routed=routed):
                result = self.trace(routed)
                self.assertEqual(result.returncode, 1, result.stdout + result.stderr)
                self.assertIn(message, result.stdout)
                self.assertEqual(result.stderr, "")

    def test_routed_count(self):
        result = run(os.path.join(TRACE, "report.json"), "--routed", os.path.join(TRACE, "routed_within.json"),
                     "--routed", os.path.join(TRACE, "routed_over.json"))
        self.assertEqual(result.returncode, 1)
        self.assertIn("give one --routed per report", result.stdout)


class Hold(unittest.TestCase):
    def hold(self, report, latency):
        return subprocess.run([sys.executable, HOLD_TOOL, os.path.join(CASES, report), os.path.join(CASES, latency)],
                              capture_output=True, text=True, timeout=60)

    def test_good(self):
        result = self.hold(os.path.join("run", "seed1", "report.json"), LATENCY)
        self.assertEqual(result.returncode, 0, result.stdout + result.stderr)
        self.assertIn("| $glbnet$core_clk | 1 | 0.368 | core.count_TRELLIS_FF_Q_1.DI |", result.stdout)
        self.assertIn("3 endpoints launched from an unrelated clock", result.stdout)

    def test_no_trellis_tables(self):
        result = subprocess.run([sys.executable, HOLD_TOOL, os.path.join(CASES, "run", "seed1", "report.json"),
                                 os.path.join(CASES, LATENCY)], capture_output=True, text=True, timeout=60,
                                env={**os.environ, "TRELLIS_DB": os.path.join(CASES, "missing")})
        self.assertEqual(result.returncode, 1, result.stdout + result.stderr)
        self.assertIn("cannot read Trellis timing", result.stdout)

    def test_bad(self):
        for (report, latency), message in BAD_HOLD.items():
            with self.subTest(report=report, latency=latency):
                result = self.hold(report, latency)
                self.assertEqual(result.returncode, 1, result.stdout + result.stderr)
                self.assertIn(message, result.stdout)
                self.assertEqual(result.stderr, "")


class PlaceAndRouteSummary(unittest.TestCase):
    def summary(self, *seeds):
        folders = [os.path.join(CASES, "run", seed) for seed in seeds]
        return subprocess.run([sys.executable, os.path.join(ROOT, "tools", "pnr_report.py"), *folders],
                              capture_output=True, text=True, timeout=60)

    def test_committed_seed_within_bounds(self):
        result = self.summary("seed1", "seed2")
        self.assertEqual(result.returncode, 0, result.stdout + result.stderr)
        self.assertIn("| core_clk | 90.0 | 92.3 PASS | 92.3 PASS |", result.stdout)
        self.assertIn("| sdram_clk_shift | 133.33 | no paths | no paths |", result.stdout)
        self.assertIn("| hold violations | 0 | none printed | none printed |", result.stdout)
        self.assertIn("| routed, exit 0 | yes | yes, 0 | yes, 0 |", result.stdout)
        self.assertIn("Crossings of the committed seed: within their bounds", result.stdout)

    def test_committed_seed_over_bound(self):
        result = self.summary("seed2", "seed1")
        self.assertEqual(result.returncode, 1, result.stdout + result.stderr)
        self.assertIn("Crossings of the committed seed: NOT within their bounds", result.stdout)
        self.assertIn("pnr: NOT met", result.stdout)

    def test_hold_fails_on_one_seed(self):
        result = self.summary("seed1", "seed3")
        self.assertEqual(result.returncode, 1, result.stdout + result.stderr)
        self.assertIn("| worst hold slack (ns), tools/pnr_hold.py | 0 | 0.368 | -0.132 |", result.stdout)
        self.assertIn("Seeds meeting every clock and hold: seed1\n", result.stdout)
        self.assertIn("pnr: NOT met", result.stdout)

    def test_hold_printed_by_nextpnr(self):
        result = self.summary("seed1", "seed5")
        self.assertEqual(result.returncode, 1, result.stdout + result.stderr)
        self.assertIn("| hold violations | 0 | none printed | 1 |", result.stdout)
        self.assertIn("Seeds meeting every clock and hold: seed1\n", result.stdout)

    def test_loop_clock_missed(self):
        result = self.summary("seed1", "seed6")
        self.assertEqual(result.returncode, 1, result.stdout + result.stderr)
        self.assertIn("| loop_clk | 78.75 | 101.5 PASS | 76.2 FAIL |", result.stdout)
        self.assertIn("Seeds meeting every clock and hold: seed1\n", result.stdout)
        self.assertIn("pnr: NOT met", result.stdout)

    def test_loop_clock_missing(self):
        result = self.summary("seed1", "seed7")
        self.assertEqual(result.returncode, 1, result.stdout + result.stderr)
        self.assertIn("| loop_clk | 78.75 | 101.5 PASS | missing |", result.stdout)
        self.assertIn("pnr: NOT met", result.stdout)

    def test_hold_not_checked(self):
        result = self.summary("seed1", "seed4")
        self.assertEqual(result.returncode, 1, result.stdout + result.stderr)
        self.assertIn("hold: ERROR seed4:", result.stdout)
        self.assertIn("| 0.368 | not checked |", result.stdout)
        self.assertIn("pnr: NOT met", result.stdout)


if __name__ == "__main__":
    unittest.main(verbosity=2)
