#!/usr/bin/env python3
"""Which of the top's DRC windows each sign-off drc run covered, and their union.

The sign-off command cuts the die into a grid of windows of at most 10 um and runs the
deck on a drawn sample of them, writing each sample as drc/windowN.gds with every shape
that touches the window and a small margin. A window's square is found from the centre of the
box around its file's small shapes (vias, pins and cell geometry), since long wires
through the window reach far beyond it.

usage: drc_windows.py OUT.txt RUN_FOLDER...
"""

import json
import math
import sys
from pathlib import Path

import klayout.db as db

WINDOW_UM = 10.0
SMALL_UM = 2.0


def fail(message):
    print(f"FAIL drc windows: {message}")
    sys.exit(1)


def sampled_total(run):
    report = json.loads((run / "report.json").read_text())
    check = report["checks"].get("drc")
    if not check or check["status"] != "pass":
        fail(f"{run}: the drc check did not pass")
    for note in check["notes"]:
        words = note.split()
        if note.startswith("the deck ran on ") and "windows;" in words:
            return int(words[4]), int(words[words.index("windows;") - 1])
    fail(f"{run}: no note on the sampled windows in report.json")


def window_centre(path):
    layout = db.Layout()
    layout.read(str(path))
    top = layout.top_cell()
    small, count = db.DBox(), 0
    for index in layout.layer_indexes():
        for shape in top.each_shape(index):
            box = shape.dbbox()
            if box.width() <= SMALL_UM and box.height() <= SMALL_UM:
                small += box
                count += 1
    if count < 100:
        fail(f"{path}: only {count} small shapes, too few to place the window")
    return top.dbbox(), small.center().x, small.center().y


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
        centres = [window_centre(path) for path in files]
        outline = db.DBox()
        for box, _, _ in centres:
            outline += box
        columns = math.ceil(round(outline.width(), 3) / WINDOW_UM)
        lines = math.ceil(round(outline.height(), 3) / WINDOW_UM)
        if columns * lines != total:
            fail(f"{run}: a {columns} x {lines} grid of windows does not give the report's {total}")
        if grid and grid != (columns, lines):
            fail(f"{run}: another window grid than the first run's")
        grid = (columns, lines)
        squares = []
        for path, (_, x, y) in zip(files, centres):
            column = int((x - outline.left) / outline.width() * columns)
            line = int((y - outline.bottom) / outline.height() * lines)
            if not (0 <= column < columns and 0 <= line < lines):
                fail(f"{path}: centre ({x:.2f}, {y:.2f}) lies outside the die")
            squares.append((column, line))
        if len(set(squares)) != len(squares):
            fail(f"{run}: two window files map to one square")
        union |= set(squares)
        lines_out.append(f"run {run} windows {len(squares)} of {total}")
        lines_out.append("squares " + " ".join(f"{column},{line}" for column, line in sorted(squares)))
        print(f"run {run}: {len(squares)} of {total} windows")
    columns, lines = grid
    share = 100.0 * len(union) / (columns * lines)
    lines_out.append(f"union {len(union)} of {columns * lines} windows ({share:.1f}%)")
    out.write_text("\n".join(lines_out) + "\n")
    print(f"PASS drc windows: the runs together covered {len(union)} of {columns * lines} windows ({share:.1f}%)")


if __name__ == "__main__":
    main()
