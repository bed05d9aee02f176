#!/usr/bin/env python3
"""Writes a page on which every fourth line makes the merge loop walk one long find chain per run."""

# Each block of four lines is a comb with a dot between each pair of teeth:
#
#   line 0   bar            ##########
#   line 1   teeth          #   #   #
#   line 2   teeth, dots    # o # o #
#   line 3   bridges          ###  ###
#
# Bridge i touches dot i first, so the dot survives and the comb's root is
# merged into it. Bridge i+1 then reaches the comb through every dot before
# it, because each dot was merged into the next and no find compresses its
# path. Bridge i costs about i hops, and a line of k bridges about k*k/2.
#
# With --text the comb is drawn once, its bridges on line --bridge, beside a
# text-like field of short two-pixel strokes that gives --text runs a line.

import argparse
import sys

WIDTH = 5120
PITCH = 4


def block_lines(dots):
    teeth = dots + 1
    bar = [(0, PITCH * dots)]
    comb = [(PITCH * i, PITCH * i) for i in range(teeth)]
    with_dots = sorted(comb + [(PITCH * i + 2, PITCH * i + 2) for i in range(dots)])
    bridges = [(PITCH * i + 2, PITCH * i + 4) for i in range(dots)]
    return [bar, comb, with_dots, bridges, []]


def stroke_runs(count, start):
    """Runs of a field of strokes 10 lines tall with 4 blank lines between, 14 columns apart."""
    return [[(start + 14 * i, start + 14 * i + 1) for i in range(count)] if y % 14 < 10 else []
            for y in range(14)]


def text_page(out, height, dots, text, bridge):
    comb = block_lines(dots)[:4]
    start = PITCH * dots + 16
    field = stroke_runs(text, start)
    for y in range(height):
        runs = list(field[y % 14])
        if bridge - 3 <= y <= bridge:
            runs = comb[y - bridge + 3] + runs
        out.write(render(runs))


def rake_rows(teeth):
    """Rows of a rake whose root changes slot every third line.

    A bar carries one-pixel teeth every four columns down the page. In each
    period of three lines a dot appears at column 0, and a run from column 1
    to the first tooth joins it to the rake on the next line. The dot is the
    leftmost open component that the run touches and the rake has no run on
    that line yet, so the rake's root is absorbed into the dot's slot. Every
    label of the teeth then lies one slot further from its root for every
    period since its line, until a pass points it at the root again.
    """
    comb = [(PITCH * i, PITCH * i) for i in range(1, teeth + 1)]
    return [[(PITCH, PITCH * teeth)], [(0, 0)] + comb, [(1, PITCH)] + comb[1:], comb]


def render(runs):
    line = bytearray(b"\xff" * (WIDTH * 3))
    for x0, x1 in runs:
        line[3 * x0:3 * (x1 + 1)] = b"\x00" * (3 * (x1 - x0 + 1))
    return bytes(line)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--height", type=int, required=True)
    parser.add_argument("--dots", type=int, required=True, help="dots between the teeth, 1 to 1,279")
    parser.add_argument("--text", type=int, default=0, help="runs a line of a stroke field beside one comb")
    parser.add_argument("--bridge", type=int, default=0, help="line of the comb's bridges, with --text")
    parser.add_argument("--rake", action="store_true", help="a rake whose root moves every third line")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()
    if not 1 <= arguments.height <= 16383:
        print("error: height must be 1 to 16383", file=sys.stderr)
        return 2
    if not 1 <= arguments.dots <= (WIDTH - 1) // PITCH:
        print("error: dots must be 1 to 1279", file=sys.stderr)
        return 2

    if arguments.rake:
        rows = [render(runs) for runs in rake_rows(arguments.dots)]
        with open(arguments.out, "wb") as out:
            out.write(b"P6\n%d %d\n255\n" % (WIDTH, arguments.height))
            for y in range(arguments.height):
                out.write(rows[0] if y == 0 else rows[1 + (y - 1) % 3])
        return 0

    if arguments.text:
        if PITCH * arguments.dots + 16 + 14 * arguments.text > WIDTH:
            print("error: the comb and the stroke field do not fit in a line", file=sys.stderr)
            return 2
        if not 3 <= arguments.bridge < arguments.height:
            print("error: the bridge line must be 3 to height - 1", file=sys.stderr)
            return 2
        with open(arguments.out, "wb") as out:
            out.write(b"P6\n%d %d\n255\n" % (WIDTH, arguments.height))
            text_page(out, arguments.height, arguments.dots, arguments.text, arguments.bridge)
        return 0

    block = [render(runs) for runs in block_lines(arguments.dots)]
    with open(arguments.out, "wb") as out:
        out.write(b"P6\n%d %d\n255\n" % (WIDTH, arguments.height))
        for y in range(arguments.height):
            out.write(block[y % len(block)])
    return 0


if __name__ == "__main__":
    sys.exit(main())
