#!/usr/bin/env python3
"""Which of the top's DRC windows each sign-off drc run covered, and their union.

The sign-off command cuts the die into a grid of windows of at most 10 um and runs the
deck on a drawn sample of them, writing each sample as drc/windowN.gds with every shape
that touches the window and a small margin. A window's square is the one whose window,
widened by that margin, best fits the box around its file's small shapes (vias,
pins and cell geometry), since long wires through the window reach far beyond it.
A window that fits no square, or two alike, or a square already taken in its run,
is listed as not placed and left out of the union, so the union is a lower bound.

usage: drc_windows.py OUT.txt RUN_FOLDER...
"""

import json
import math
import statistics
import sys
from pathlib import Path

import klayout.db as db

WINDOW_UM = 10.0
SMALL_UM = 2.0
AMBIGUOUS_UM = 3.0
# shapes around a window reach about this far beyond it in the window files
MARGIN_UM = 2.0


def fail(message):
    print(f"FAIL drc windows: {message}")
    sys.exit(1)


def sampled_total(run):
    if not (run / "report.json").is_file():
        fail(f"{run} has no report.json of a sign-off run")
    report = json.loads((run / "report.json").read_text())
    check = report["checks"].get("drc")
    if not check or check["status"] != "pass":
        fail(f"{run}: the drc check did not pass")
    for note in check["notes"]:
        words = note.split()
        if note.startswith("the deck ran on ") and "windows;" in words:
            return int(words[4]), int(words[words.index("windows;") - 1])
    fail(f"{run}: no note on the sampled windows in report.json")


def small_shapes_box(path):
    """The die, and the box around the file's small shapes without their outer
    hundredths, which drops the few shapes of the tap cell that the cut adds beside
    the window."""
    layout = db.Layout()
    layout.read(str(path))
    top = layout.top_cell()
    lefts, bottoms, rights, tops = [], [], [], []
    for index in layout.layer_indexes():
        for shape in top.each_shape(index):
            box = shape.dbbox()
            if box.width() <= SMALL_UM and box.height() <= SMALL_UM:
                lefts.append(box.left)
                bottoms.append(box.bottom)
                rights.append(box.right)
                tops.append(box.top)
    if len(lefts) < 100:
        fail(f"{path}: only {len(lefts)} small shapes, too few to place the window")
    low = [statistics.quantiles(values, n=100)[0] for values in (lefts, bottoms)]
    high = [statistics.quantiles(values, n=100)[-1] for values in (rights, tops)]
    return top.dbbox(), db.DBox(low[0], low[1], high[0], high[1])


def best_square(low, high, edges, margin):
    """The square whose window, widened by the margin, holds the shapes' span and fits it
    best. A square on the die's edge is judged by its inner side alone, since the strip
    outside the core holds few shapes."""
    scores = []
    for index in range(len(edges) - 1):
        zone_low, zone_high = edges[index] - margin, edges[index + 1] + margin
        if low < zone_low - SMALL_UM - 1.0 or high > zone_high + SMALL_UM + 1.0:
            continue
        inner_low, inner_high = abs(low - zone_low), abs(high - zone_high)
        if index == 0:
            score = inner_high
        elif index == len(edges) - 2:
            score = inner_low
        else:
            score = inner_low + inner_high
        scores.append((score, index))
    scores.sort()
    if not scores or len(scores) > 1 and scores[1][0] - scores[0][0] < AMBIGUOUS_UM:
        return None
    return scores[0][1]


def main():
    if len(sys.argv) < 3:
        fail("usage: drc_windows.py OUT.txt RUN_FOLDER...")
    out, runs = Path(sys.argv[1]), [Path(folder) for folder in sys.argv[2:]]
    union, lines_out, grid = set(), [], None
    for run in runs:
        sampled, total = sampled_total(run)
        files = sorted((run / "drc").glob("window*.gds"), key=lambda path: int(path.stem[6:]))
        if len(files) != sampled:
            fail(f"{run}: {len(files)} window files against {sampled} sampled windows in the report")
        boxes = [small_shapes_box(path) for path in files]
        outline = db.DBox()
        for box, _ in boxes:
            outline += box
        columns = math.ceil(round(outline.width(), 3) / WINDOW_UM)
        lines = math.ceil(round(outline.height(), 3) / WINDOW_UM)
        if columns * lines != total:
            fail(f"{run}: a {columns} x {lines} grid of windows does not give the report's {total}")
        if grid and grid != (columns, lines):
            fail(f"{run}: another window grid than the first run's")
        grid = (columns, lines)
        xs = [outline.left + outline.width() * index / columns for index in range(columns + 1)]
        ys = [outline.bottom + outline.height() * index / lines for index in range(lines + 1)]
        squares, unplaced = set(), []
        for path, (_, small) in zip(files, boxes):
            column = best_square(small.left, small.right, xs, MARGIN_UM)
            line = best_square(small.bottom, small.top, ys, MARGIN_UM)
            if column is None or line is None or (column, line) in squares:
                unplaced.append(path.name)
                continue
            squares.add((column, line))
        union |= squares
        lines_out.append(f"run {run} windows {len(files)} of {total}, placed {len(squares)}")
        lines_out.append("squares " + " ".join(f"{column},{line}" for column, line in sorted(squares)))
        lines_out.append("not placed " + " ".join(unplaced))
        print(f"run {run}: {len(files)} of {total} windows, {len(squares)} placed on the grid, "
              f"{len(unplaced)} not placed and not counted")
    columns, lines = grid
    share = 100.0 * len(union) / (columns * lines)
    lines_out.append(f"union {len(union)} of {columns * lines} windows ({share:.1f}%), counting placed windows only")
    out.write_text("\n".join(lines_out) + "\n")
    print(f"PASS drc windows: the runs together covered at least {len(union)} of {columns * lines} windows "
          f"({share:.1f}%); windows not placed are not counted")


if __name__ == "__main__":
    main()
