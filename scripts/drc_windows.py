#!/usr/bin/env python3
"""Which DRC windows each sign-off drc run covered, their union, and where the rest lie.

The sign-off command cuts the die into a grid of windows of at most 10 um and runs the
deck on a drawn sample of them, writing each sample as drc/windowN.gds with every shape
that touches the window and a small margin. A window's square is the one whose window,
widened by that margin, best fits the box around its file's small shapes (vias,
pins and cell geometry), since long wires through the window reach far beyond it.
A window that fits no square, or two alike, or a square already taken in its run,
is listed as not placed and left out of the union, so the union is a lower bound.

With --level, the grid is the GDS's outline, every run must have judged that GDS and
DEF, and the windows are counted by region of the level, taken from the DEF's die,
rows, blockages and block instances (with their LEF sizes).

usage: drc_windows.py [--level top|partition --gds GDS --def DEF --lef LEF ...] OUT.txt RUN_FOLDER...
"""

import argparse
import hashlib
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
# A window counts in a region that it overlaps by at least this much each way. The die's
# grid does not line up with the floorplan, so thinner overlaps are slivers of a neighbour.
TOUCH_UM = 1.0


def fail(message):
    print(f"FAIL drc windows: {message}")
    sys.exit(1)


def sha256(path):
    return hashlib.sha256(Path(path).read_bytes()).hexdigest()


# Runs

def read_report(run):
    if not (run / "report.json").is_file():
        fail(f"{run} has no report.json of a sign-off run")
    report = json.loads((run / "report.json").read_text())
    check = report["checks"].get("drc")
    if not check or check["status"] != "pass":
        fail(f"{run}: the drc check did not pass")
    for note in check["notes"]:
        words = note.split()
        if note.startswith("the deck ran on ") and "windows;" in words:
            return report, int(words[4]), int(words[words.index("windows;") - 1])
    fail(f"{run}: no note on the sampled windows in report.json")


def check_inputs(run, report, layout_files):
    inputs = report.get("inputs", {})
    for path, hash in layout_files.items():
        if path not in inputs:
            fail(f"{run}: report.json has no input {path}")
        if inputs[path] != hash:
            fail(f"{run} judged another {path} (sha256 {inputs[path][:12]}, now {hash[:12]})")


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


# Layout

def read_lef_blocks(paths):
    sizes = {}
    for path in paths:
        name, block = None, False
        for line in Path(path).read_text().splitlines():
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "MACRO":
                name, block = words[1], False
            elif name and words[0] == "CLASS":
                block = words[1] == "BLOCK"
            elif name and words[0] == "SIZE":
                size = float(words[1]), float(words[3])
            elif name and words[:2] == ["END", name]:
                if block:
                    sizes[name] = size
                name = None
    if not sizes:
        fail(f"no LEF macro of class BLOCK in {' '.join(map(str, paths))}")
    return sizes


def def_statements(lines, section):
    """The statements of a DEF section, each joined from its lines up to the semicolon;
    their number must be the one that the section states."""
    start = next((at for at, line in enumerate(lines) if line.split()[:1] == [section]), None)
    if start is None:
        return []
    count = int(lines[start].split()[1])
    statements, text = [], ""
    for line in lines[start + 1:]:
        if line.split()[:2] == ["END", section]:
            break
        text += " " + line.strip()
        if text.rstrip().endswith(";"):
            statements.append(text.split())
            text = ""
    if len(statements) != count or text.strip():
        fail(f"the DEF's {section} section states {count} entries; {len(statements)} were read")
    return statements


def read_def(path, block_sizes):
    lines = [line for line in Path(path).read_text().splitlines() if line.strip()]
    units = die = None
    rows = []
    for line in lines:
        words = line.split()
        if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
            units = int(words[3])
        elif words[0] == "DIEAREA":
            die = db.Box(int(words[2]), int(words[3]), int(words[6]), int(words[7]))
        elif words[0] == "ROW":
            if words[8:10] != ["BY", "1"]:
                fail(f"{path}: a row of more than one site's height: {line}")
            rows.append((int(words[3]), int(words[4]), int(words[7]), int(words[11])))
    if units is None or die is None or not rows:
        fail(f"{path}: no UNITS, DIEAREA or ROW statements")

    # Rows hold one site's height; the closest pitch between two rows gives it
    heights = sorted({y for _, y, _, _ in rows})
    height = min(upper - lower for lower, upper in zip(heights, heights[1:]))
    row_boxes = db.Region([db.Box(x, y, x + count * step, y + height) for x, y, count, step in rows])

    blocks = []
    for words in def_statements(lines, "COMPONENTS"):
        if words[2] not in block_sizes:
            continue
        if "FIXED" not in words and "PLACED" not in words:
            fail(f"{path}: block {words[1]} is not placed")
        at = words.index("FIXED") if "FIXED" in words else words.index("PLACED")
        x, y, orient = int(words[at + 2]), int(words[at + 3]), words[at + 5]
        width, height = (round(size * units) for size in block_sizes[words[2]])
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        blocks.append((words[1], db.Box(x, y, x + width, y + height)))

    keepout = db.Region()
    for words in def_statements(lines, "BLOCKAGES"):
        if "RECT" not in words:
            fail(f"{path}: a blockage without a RECT: {' '.join(words)}")
        at = words.index("RECT")
        keepout.insert(db.Box(int(words[at + 2]), int(words[at + 3]), int(words[at + 6]), int(words[at + 7])))
    return units, die, row_boxes.merged(), blocks, keepout.merged()


def groups_along(blocks, axis):
    """Blocks in groups whose spans along the other axis overlap: rows of blocks for axis
    'x', columns for 'y'."""
    span = (lambda box: (box.bottom, box.top)) if axis == "x" else (lambda box: (box.left, box.right))
    groups = []
    for name, box in sorted(blocks, key=lambda block: span(block[1])):
        if groups and span(box)[0] < max(span(other)[1] for _, other in groups[-1]):
            groups[-1].append((name, box))
        else:
            groups.append([(name, box)])
    return groups


def bounding(boxes):
    whole = db.Box()
    for box in boxes:
        whole += box
    return whole


def top_regions(die, rows, blocks, keepout):
    if len(blocks) < 2:
        fail(f"the top's DEF places {len(blocks)} blocks; the regions need the partitions")
    if keepout.is_empty():
        fail("the top's DEF has no blockage to take as the keep-out")
    partitions = db.Region([box for _, box in blocks])
    outline = bounding(box for _, box in blocks)
    channels, spine = db.Region(), db.Region()
    block_rows = groups_along(blocks, "x")
    for group in block_rows:
        ordered = sorted((box for _, box in group), key=lambda box: box.left)
        for west, east in zip(ordered, ordered[1:]):
            if east.left > west.right:
                channels.insert(db.Box(west.right, max(west.bottom, east.bottom), east.left, min(west.top, east.top)))
    for south, north in zip(block_rows, block_rows[1:]):
        spine.insert(db.Box(outline.left, max(box.top for _, box in south),
                            outline.right, min(box.bottom for _, box in north)))
    if spine.is_empty():
        fail("the top's partitions stand in one row, so the DEF gives no spine")
    return {
        "spine": spine - keepout,
        "channels": channels - keepout,
        "partition interiors": partitions,
        "edge strips": db.Region(die) - db.Region(outline),
        "keep-out": keepout,
    }


def partition_regions(die, rows, blocks, keepout):
    columns = [group for group in groups_along(blocks, "y") if len(group) > 1]
    single = [group[0] for group in groups_along(blocks, "y") if len(group) == 1]
    if len(columns) < 2:
        fail(f"the partition's DEF gives {len(columns)} memory columns; the regions need two")
    column_boxes = sorted((bounding(box for _, box in group) for group in columns), key=lambda box: box.left)
    memories = db.Region([box for _, box in blocks])
    core = bounding([rows.bbox(), memories.bbox()])
    between = db.Box(column_boxes[0].right, rows.bbox().bottom, column_boxes[-1].left, rows.bbox().top)
    regions = {
        "memory columns": db.Region(column_boxes),
        "logic between them": db.Region(between) - memories,
    }
    for name, box in single:
        side = "north" if box.center().y > die.center().y else "south"
        regions.setdefault(f"{side} memory", db.Region()).insert(box)
    regions["edges"] = db.Region(die) - db.Region(core)
    if not keepout.is_empty():
        regions["keep-out"] = keepout
    return regions


def windows_in(region, grid, touch):
    """The windows that overlap the region by at least touch in both directions."""
    xs, ys = grid
    found = set()
    for column in range(len(xs) - 1):
        for line in range(len(ys) - 1):
            window = db.Region(db.Box(xs[column], ys[line], xs[column + 1], ys[line + 1]))
            if any(piece.bbox().width() >= touch and piece.bbox().height() >= touch
                   for piece in (region & window).each_merged()):
                found.add((column, line))
    return found


# Report

def region_table(regions, squares, grid, touch):
    xs, ys = grid
    everything = {(column, line) for column in range(len(xs) - 1) for line in range(len(ys) - 1)}
    table = ["region                  windows   seen   not seen"]
    listed, unseen = set(), []
    for name, region in regions.items():
        inside = windows_in(region, grid, touch)
        if not inside:
            fail(f"the region '{name}' holds no window")
        listed |= inside
        table.append(f"{name:<22}  {len(inside):7d}  {len(inside & squares):5d}  {len(inside - squares):9d}")
        unseen.append(f"not seen in {name}: " + " ".join(f"{column},{line}" for column, line in sorted(inside - squares)))
    if listed != everything:
        fail(f"{len(everything - listed)} windows lie in no region, such as {sorted(everything - listed)[0]}")
    table.append(f"{'die':<22}  {len(everything):7d}  {len(squares):5d}  {len(everything - squares):9d}")

    # One character a window, north up: + seen, . not seen
    columns, lines = len(xs) - 1, len(ys) - 1
    picture = ["".join("+" if (column, line) in squares else "." for column in range(columns))
               for line in reversed(range(lines))]
    return table, unseen, picture


def main():
    parser = argparse.ArgumentParser(description="DRC window coverage of sign-off drc runs")
    parser.add_argument("--level", choices=["top", "partition"])
    parser.add_argument("--gds")
    parser.add_argument("--def", dest="def_file")
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("out")
    parser.add_argument("runs", nargs="+")
    arguments = parser.parse_args()
    out, runs = Path(arguments.out), [Path(folder) for folder in arguments.runs]

    # Layout and its regions
    layout_files, regions, die_outline = {}, None, None
    if arguments.level:
        if not (arguments.gds and arguments.def_file and arguments.lef):
            fail("--level needs --gds, --def and --lef")
        for path in [arguments.gds, arguments.def_file, *arguments.lef]:
            if not Path(path).is_file():
                fail(f"{path} is missing")
        units, die, rows, blocks, keepout = read_def(arguments.def_file, read_lef_blocks(arguments.lef))
        gds = db.Layout()
        gds.read(arguments.gds)
        die_outline = gds.top_cell().dbbox()
        if die_outline != die.to_dtype(1.0 / units):
            fail(f"the GDS's outline {die_outline} is not the DEF's die {die.to_dtype(1.0 / units)}")
        derive = top_regions if arguments.level == "top" else partition_regions
        regions = derive(die, rows, blocks, keepout)
        layout_files = {arguments.gds: sha256(arguments.gds), arguments.def_file: sha256(arguments.def_file)}

    # Each run's windows on the grid
    union, lines_out, grid, not_placed = set(), [], None, 0
    for run in runs:
        report, sampled, total = read_report(run)
        if layout_files:
            check_inputs(run, report, layout_files)
        files = sorted((run / "drc").glob("window*.gds"), key=lambda path: int(path.stem[6:]))
        if len(files) != sampled:
            fail(f"{run}: {len(files)} window files against {sampled} sampled windows in the report")
        boxes = [small_shapes_box(path) for path in files]
        outline = die_outline
        if outline is None:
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
        not_placed += len(unplaced)
        lines_out.append(f"run {run} windows {len(files)} of {total}, placed {len(squares)}")
        lines_out.append("squares " + " ".join(f"{column},{line}" for column, line in sorted(squares)))
        lines_out.append("not placed " + " ".join(unplaced))
        print(f"run {run}: {len(files)} of {total} windows, {len(squares)} placed on the grid, "
              f"{len(unplaced)} not placed and not counted")

    # Regions, in the DEF's units
    if regions:
        grid_units = [round(x * units) for x in xs], [round(y * units) for y in ys]
        table, unseen, picture = region_table(regions, union, grid_units, round(TOUCH_UM * units))
        table.append(f"a window counts in each region that it overlaps by {TOUCH_UM:g} um or more each way")
        table.append(f"not seen includes the windows of the {not_placed} files that were not placed")
        lines_out += ["", *unseen, "", "windows, north up (+ seen, . not seen)", *picture, "", *table]
        print("\n".join(table))

    columns, lines = grid
    share = 100.0 * len(union) / (columns * lines)
    lines_out.append(f"union {len(union)} of {columns * lines} windows ({share:.1f}%), counting placed windows only")
    out.write_text("\n".join(lines_out) + "\n")
    print(f"PASS drc windows: the runs together covered at least {len(union)} of {columns * lines} windows "
          f"({share:.1f}%); windows not placed are not counted")


if __name__ == "__main__":
    main()
