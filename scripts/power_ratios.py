#!/usr/bin/env python3
"""Standard-cell power of the workload windows against the full-load window.

  power_ratios.py [--memories-mw MW] [--label TEXT] FIGURES... REFERENCE WINDOW=LIMIT_PCT...

FIGURES are the files that scripts/power_windows.tcl writes. Every window named in a
limit, and the reference, must be in them exactly once.
"""
import sys

FIELDS = ("ns", "copies", "standard_cells_mw", "sequential_mw", "combinational_mw", "clock_mw",
          "leakage_mw", "internal_mw", "switching_mw", "memories_mw", "memory_nets_mw", "annotated_pct")
# written for a level that holds partitions
PARTITION_FIELDS = ("partitions", "partitions_mw")


def fail(message):
    print(f"FAIL power: {message}")
    sys.exit(1)


def read_figures(paths):
    windows = {}
    for path in paths:
        try:
            with open(path) as handle:
                lines = [line.split() for line in handle if line.strip()]
        except OSError as error:
            fail(f"cannot read {path}: {error}")
        if not lines:
            fail(f"{path} is empty")
        for words in lines:
            if len(words) % 2 or len(words) < 2 + 2 * len(FIELDS) or words[0] != "window":
                fail(f"{path}: cannot parse '{' '.join(words)[:80]}'")
            name = words[1]
            values = dict(zip(words[2::2], words[3::2]))
            if tuple(values) not in (FIELDS, FIELDS + PARTITION_FIELDS):
                fail(f"{path}: window {name} has fields {' '.join(values)}")
            try:
                values = {key: float(value) for key, value in values.items()}
            except ValueError:
                fail(f"{path}: window {name} has a figure that is not a number")
            if name in windows:
                fail(f"window {name} is given twice")
            windows[name] = values
    return windows


def main(argv):
    memories = None
    label = ""
    while argv and argv[0].startswith("--"):
        if argv[0] == "--memories-mw" and len(argv) > 1:
            memories = float(argv[1])
        elif argv[0] == "--label" and len(argv) > 1:
            label = argv[1]
        else:
            fail(f"unknown option {argv[0]}")
        argv = argv[2:]
    limits = [word for word in argv if "=" in word]
    rest = [word for word in argv if "=" not in word]
    if len(rest) < 2 or not limits:
        fail("usage: power_ratios.py [--memories-mw MW] [--label TEXT] FIGURES... REFERENCE WINDOW=LIMIT_PCT...")
    paths, reference = rest[:-1], rest[-1]
    windows = read_figures(paths)
    if reference not in windows:
        fail(f"no figures for the reference window {reference}")
    base = windows[reference]["standard_cells_mw"]
    if base <= 0:
        fail(f"window {reference} has no standard-cell power")

    if label:
        print(label)
    print(f"window {'':8} {'ns':>9} {'cells mW':>9} {'seq':>8} {'comb':>8} {'clock':>8} {'leak':>8} "
          f"{'memories':>9} {'ratio':>7}")
    for name, values in windows.items():
        print(f"window {name:8} {values['ns']:9.1f} {values['standard_cells_mw']:9.3f} {values['sequential_mw']:8.3f} "
              f"{values['combinational_mw']:8.3f} {values['clock_mw']:8.3f} {values['leakage_mw']:8.3f} "
              f"{values['memories_mw']:9.3f} {100 * values['standard_cells_mw'] / base:6.1f}%")

    failed = False
    if memories is not None:
        for name, values in windows.items():
            verdict = "PASS" if abs(values["memories_mw"] - memories) < 1e-6 else "FAIL"
            failed |= verdict == "FAIL"
            print(f"{verdict} power memories {name}: {values['memories_mw']:.3f} mW with the specified figures "
                  f"(expected {memories:.3f} mW)")
    for limit in limits:
        name, value = limit.split("=", 1)
        if name not in windows:
            fail(f"no figures for window {name}")
        try:
            value = float(value)
        except ValueError:
            fail(f"limit '{limit}' is not a number")
        ratio = 100 * windows[name]["standard_cells_mw"] / base
        verdict = "PASS" if ratio <= value else "FAIL"
        failed |= verdict == "FAIL"
        print(f"{verdict} power {name}/{reference}: {ratio:.1f}% of the standard-cell power (limit {value:g}%)")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main(sys.argv[1:])
