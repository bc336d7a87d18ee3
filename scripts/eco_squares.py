#!/usr/bin/env python3
"""List the squares of the sign-off DRC grid that a metal-only revision
touches: those under a spare cell it took or a wire of a net it changed.

usage: eco_squares.py FINAL.DEF NETS.txt ECO_REPORT... > SQUARES

Each ECO_REPORT is a stage report that lists the spares taken.

The grid is the one of drc_windows.py: the die cut into columns and lines of
about 10 um. Prints one "column line" a line.
"""

import math
import re
import sys

WINDOW_UM = 10.0


def main():
    if len(sys.argv) < 4:
        sys.exit(__doc__)
    text = open(sys.argv[1]).read()
    nets = set(open(sys.argv[2]).read().split())
    spares = set()
    for report in sys.argv[3:]:
        spares |= set(re.findall(r"^(spare_\d+_\w+)\s", open(report).read(), re.M))
    if not nets or not spares:
        sys.exit("FAIL: no nets or spares in the stage's lists")
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) for v in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    left, bottom = die[0] / units, die[1] / units
    width, height = (die[2] - die[0]) / units, (die[3] - die[1]) / units
    columns, lines = math.ceil(width / WINDOW_UM), math.ceil(height / WINDOW_UM)
    square_width, square_height = width / columns, height / lines

    def square(x, y):
        return (min(columns - 1, int((x - left) / square_width)), min(lines - 1, int((y - bottom) / square_height)))

    squares = set()
    components = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    found = 0
    for name, x, y in re.findall(r"- (spare_\d+_\w+) \S+ .*?\( (-?\d+) (-?\d+) \)", components):
        if name in spares:
            squares.add(square(int(x) / units, int(y) / units))
            found += 1
    if found != len(spares):
        sys.exit(f"FAIL: {found} of {len(spares)} spares found in the DEF")
    section = text[text.index("\nNETS"):text.index("END NETS")]
    routed = 0
    for block in re.split(r"\n    - ", section)[1:]:
        name = block.split()[0].replace("\\", "")
        if name not in nets:
            continue
        routed += 1
        for path in re.split(r"\bNEW\b|\+ ROUTED", block)[1:]:
            points = []
            for x, y in re.findall(r"\( (-?\d+|\*) (-?\d+|\*)(?: -?\d+)? \)", path):
                last = points[-1] if points else (0, 0)
                points.append((last[0] if x == "*" else int(x) / units, last[1] if y == "*" else int(y) / units))
            for (x1, y1), (x2, y2) in zip(points, points[1:] or points):
                steps = max(1, int(max(abs(x2 - x1), abs(y2 - y1))))
                for step in range(steps + 1):
                    squares.add(square(x1 + (x2 - x1) * step / steps, y1 + (y2 - y1) * step / steps))
    if routed == 0:
        sys.exit("FAIL: none of the listed nets is in the DEF")
    for column, line in sorted(squares):
        print(column, line)


if __name__ == "__main__":
    main()
