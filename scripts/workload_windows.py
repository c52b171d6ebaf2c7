#!/usr/bin/env python3
"""Power windows of a workload run, from the FIGURE lines of its log.

  workload_windows.py LOG OUT full idle two   write OUT, one 'NAME START_NS END_NS' a line
  workload_windows.py --get OUT NAME          print 'START_NS END_NS' of one window
"""
import re
import sys

FIGURE = re.compile(r"^FIGURE (\w+) (-?\d+)\s*$")


def fail(message):
    print(f"FAIL windows: {message}")
    sys.exit(1)


def read_windows(log_path, names):
    try:
        with open(log_path) as log:
            lines = log.read().splitlines()
    except OSError as error:
        fail(f"cannot read {log_path}: {error}")
    if not any(line.strip() == "BENCH PASS" for line in lines):
        fail(f"{log_path} has no BENCH PASS line")
    for line in lines:
        if line.startswith("BENCH FAIL") or line.startswith("ERROR"):
            fail(f"{log_path}: {line.strip()}")
    figures = {}
    for line in lines:
        match = FIGURE.match(line)
        if match:
            figures[match.group(1)] = int(match.group(2))
    windows = []
    for name in names:
        start = figures.get(f"{name}_start_ns")
        end = figures.get(f"{name}_end_ns")
        if start is None or end is None:
            fail(f"{log_path} gives no FIGURE {name}_start_ns and {name}_end_ns")
        if not 0 < start < end:
            fail(f"window {name} runs from {start} to {end} ns")
        windows.append((name, start, end))
    return windows


def main(argv):
    if len(argv) == 3 and argv[0] == "--get":
        try:
            with open(argv[1]) as table:
                rows = [line.split() for line in table if line.strip()]
        except OSError as error:
            fail(f"cannot read {argv[1]}: {error}")
        for row in rows:
            if len(row) == 3 and row[0] == argv[2]:
                print(row[1], row[2])
                return
        fail(f"{argv[1]} has no window {argv[2]}")
    if len(argv) < 3:
        fail("usage: workload_windows.py LOG OUT NAME... | --get OUT NAME")
    windows = read_windows(argv[0], argv[2:])
    with open(argv[1], "w") as out:
        for name, start, end in windows:
            out.write(f"{name} {start} {end}\n")
            print(f"window {name}: {start} to {end} ns")


if __name__ == "__main__":
    main(sys.argv[1:])
