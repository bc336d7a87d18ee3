#!/usr/bin/env python3
"""List which windows of the die the sign-off DRC runs checked.

usage: drc_windows.py [--touched SQUARES] RUN_DIR...

Each RUN_DIR is the output folder of one drc run; its drc/windowN.gds files
hold the shapes near each checked window. The die is cut into the same grid
of about 10 um squares as the deck's draw (columns and lines of
ceil(size / 10 um)), and each window file is assigned to the square that holds
most of its small shapes. Prints each run's windows, the new ones and the
running count of distinct windows, then the squares never checked. With
--touched, a file of "column line" rows (eco_squares.py writes one), it also
counts those squares checked and lists the others. A folder with no window
files fails.
"""

import collections
import glob
import math
import os
import sys

import klayout.db as db

WINDOW_UM = 10.0


def square_of(path):
    layout = db.Layout()
    layout.read(path)
    top = layout.top_cell()
    outline = top.dbbox()
    columns = math.ceil(outline.width() / WINDOW_UM)
    lines = math.ceil(outline.height() / WINDOW_UM)
    width = outline.width() / columns
    height = outline.height() / lines
    counts = collections.Counter()
    for index in layout.layer_indexes():
        for shape in top.shapes(index).each():
            box = shape.dbbox()
            if box.width() > 3 or box.height() > 3:
                continue
            centre = box.center()
            column = min(columns - 1, int((centre.x - outline.left) / width))
            line = min(lines - 1, int((centre.y - outline.bottom) / height))
            counts[(column, line)] += 1
    if not counts:
        raise ValueError(f"{path}: no shapes")
    return counts.most_common(1)[0][0], columns, lines


def main():
    arguments = sys.argv[1:]
    touched = None
    if arguments[:1] == ["--touched"]:
        if len(arguments) < 2:
            sys.exit(__doc__)
        touched = set(tuple(int(v) for v in line.split()) for line in open(arguments[1]) if line.strip())
        if not touched:
            sys.exit(f"FAIL {arguments[1]}: no squares")
        arguments = arguments[2:]
    if not arguments:
        sys.exit(__doc__)
    seen = set()
    grid = None
    for folder in arguments:
        files = sorted(glob.glob(os.path.join(folder, "drc", "window*.gds")))
        if not files:
            sys.exit(f"FAIL {folder}: no window files")
        squares = set()
        for path in files:
            square, columns, lines = square_of(path)
            if grid and grid != (columns, lines):
                sys.exit(f"FAIL {path}: grid {columns}x{lines} differs from {grid}")
            grid = (columns, lines)
            squares.add(square)
        new = squares - seen
        seen |= squares
        print(f"{folder}: {len(files)} window files, {len(squares)} distinct squares, {len(new)} new, "
              f"{len(seen)} of {grid[0] * grid[1]} checked so far")
    missing = sorted(set((c, l) for c in range(grid[0]) for l in range(grid[1])) - seen)
    print(f"checked {len(seen)} of {grid[0] * grid[1]} windows; {len(missing)} never checked")
    for column, line in missing:
        print(f"  unchecked column {column} line {line}")
    if touched is not None:
        left = sorted(touched - seen)
        print(f"touched squares: {len(touched) - len(left)} of {len(touched)} checked; {len(left)} never checked")
        for column, line in left:
            print(f"  touched and unchecked column {column} line {line}")


if __name__ == "__main__":
    main()
