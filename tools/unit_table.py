#!/usr/bin/env python3
"""Cell counts of units synthesized alone, against a baseline table."""
import argparse
import csv
import pathlib
import re
import sys

CELLS = {
    "lut4": "LUT4",
    "ccu2c": "CCU2C",
    "ff": "TRELLIS_FF",
    "ebr": "DP16KD",
    "mult": "MULT18X18D",
    "dpr": "TRELLIS_DPR16X4",
}
# The specification's rule: no unit grows by more than a tenth in these
RULED = ("lut4", "ebr", "mult")
LIMIT = 0.10


def read_stat(path):
    text = path.read_text()
    # The last "design hierarchy" block (or the only module) holds the totals
    tail = text.split("=== design hierarchy ===")[-1]
    counts = {}
    for key, cell in CELLS.items():
        found = re.findall(r"^\s*(\d+)\s+[\d.]*\s*" + cell + r"\s*$", tail, re.M)
        if not found:
            found = re.findall(r"^\s*" + cell + r"\s+(\d+)\s*$", tail, re.M)
        counts[key] = int(found[-1]) if found else 0
    if counts["lut4"] == 0 and counts["ff"] == 0:
        raise ValueError(f"{path}: no LUT4 or flip-flop count found")
    return counts


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--baseline")
    parser.add_argument("--out")
    parser.add_argument("--misses", help="listed growth over a tenth: unit, cell and reason a line")
    parser.add_argument("stats", nargs="+")
    args = parser.parse_args()

    rows = {}
    for name in args.stats:
        path = pathlib.Path(name)
        if not path.is_file():
            print(f"FAIL {path}: missing")
            return 1
        rows[path.stem] = read_stat(path)

    if args.out:
        with open(args.out, "w", newline="") as handle:
            writer = csv.writer(handle)
            writer.writerow(["unit", *CELLS])
            for unit, counts in rows.items():
                writer.writerow([unit, *(counts[key] for key in CELLS)])

    base = {}
    if args.baseline:
        with open(args.baseline) as handle:
            for row in csv.DictReader(handle):
                base[row["unit"]] = {key: int(row[key]) for key in CELLS}

    # A listed miss must still miss, so the list is kept current
    listed = {}
    if args.misses:
        for text in open(args.misses):
            text = text.split("#")[0].strip()
            if not text:
                continue
            unit, key, *reason = text.split()
            if key not in RULED or not reason:
                print(f"FAIL {args.misses}: cannot read '{text}'")
                return 1
            listed[(unit, key)] = " ".join(reason)

    failed = False
    print("| Unit | " + " | ".join(CELLS[key] for key in CELLS) + " | Growth |")
    print("|---|" + "---|" * (len(CELLS) + 1))
    for unit, counts in rows.items():
        notes = []
        if args.baseline:
            if unit not in base:
                print(f"FAIL {unit}: not in the baseline")
                return 1
            for key in RULED:
                old, new = base[unit][key], counts[key]
                grown = (old and (new - old) / old > LIMIT) or (not old and new)
                if (unit, key) in listed:
                    if grown:
                        notes.append(f"{CELLS[key]} {'+' + format(100 * (new - old) / old, '.1f') + '%' if old else 'from 0'}, a listed miss")
                    else:
                        notes.append(f"{CELLS[key]} listed as a miss but within a tenth")
                        failed = True
                elif old and (new - old) / old > LIMIT:
                    notes.append(f"{CELLS[key]} +{100 * (new - old) / old:.1f}%")
                    failed = True
                elif not old and new:
                    notes.append(f"{CELLS[key]} from 0")
                    failed = True
                elif old:
                    notes.append(f"{CELLS[key]} {100 * (new - old) / old:+.1f}%")
        cells = " | ".join(f"{counts[key]:,}" for key in CELLS)
        print(f"| {unit} | {cells} | {', '.join(notes)} |")
    if failed:
        print("FAIL a unit grew by more than a tenth, or a listed miss no longer misses")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
