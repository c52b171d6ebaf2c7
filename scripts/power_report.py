#!/usr/bin/env python3
"""Figures tables of the power report, from the workload power files and sign-off reports.

  power_report.py OUT POWER_DIR CHANNEL_DEF TOP_DEF SIGNOFF_REPORT...

POWER_DIR holds channel/ and top/, each with windows.txt and WINDOW.power as
scripts/power_windows.tcl writes them. Every input must be there and parse; the output
is written only when all of them do.
"""
import hashlib
import json
import os
import re
import subprocess
import sys

LEVELS = {"channel": ("ldpc_channel", "partition", ("full", "idle")),
          "top": ("sardoal_ldpc", "top", ("full", "idle", "two"))}
PHASES = {"full": "full load", "idle": "idle", "two": "two channels"}
FIELDS = ("ns", "copies", "standard_cells_mw", "sequential_mw", "combinational_mw", "clock_mw",
          "leakage_mw", "internal_mw", "switching_mw", "memories_mw", "memory_nets_mw", "annotated_pct")
PARTITION_FIELDS = ("partitions", "partitions_mw")
SIGNOFF_FIGURES = ("power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw", "clock_power_mw",
                   "sequential_power_mw", "combinational_power_mw", "macro_power_mw", "workload_ns")
WINDOW_NOTE = re.compile(r"activity is counted from (\d+(?:\.\d+)?) to (\d+(?:\.\d+)?) ns")
LIMITS = {"idle": 15.0, "two": 40.0}


class ReportError(Exception):
    pass


def read_text(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        raise ReportError(f"cannot read {path}: {error.strerror}")


def sha256(path):
    digest = hashlib.sha256()
    try:
        with open(path, "rb") as handle:
            for block in iter(lambda: handle.read(1 << 20), b""):
                digest.update(block)
    except OSError as error:
        raise ReportError(f"cannot read {path}: {error.strerror}")
    return digest.hexdigest()


def read_windows(path, names):
    windows = {}
    for number, line in enumerate(read_text(path).splitlines(), 1):
        words = line.split()
        if len(words) != 3 or not words[1].isdigit() or not words[2].isdigit():
            raise ReportError(f"{path}:{number}: cannot parse '{line[:80]}'")
        windows[words[0]] = (int(words[1]), int(words[2]))
    for name in names:
        if name not in windows:
            raise ReportError(f"{path} has no window {name}")
    return windows


def read_power(path, window, with_partitions):
    lines = [line.split() for line in read_text(path).splitlines() if line.strip()]
    if len(lines) != 1:
        raise ReportError(f"{path}: {len(lines)} figures lines, not 1")
    words = lines[0]
    if len(words) % 2 or len(words) < 2 or words[0] != "window" or words[1] != window:
        raise ReportError(f"{path}: cannot parse '{' '.join(words)[:80]}'")
    values = dict(zip(words[2::2], words[3::2]))
    expected = FIELDS + PARTITION_FIELDS if with_partitions else FIELDS
    if tuple(values) != expected:
        raise ReportError(f"{path}: fields {' '.join(values)}, expected {' '.join(expected)}")
    try:
        values = {key: float(value) for key, value in values.items()}
    except ValueError:
        raise ReportError(f"{path}: a figure is not a number")
    split = values["internal_mw"] + values["switching_mw"] + values["leakage_mw"]
    if abs(split - values["standard_cells_mw"]) > 0.002:
        raise ReportError(f"{path}: internal, switching and leakage add up to {split:.3f} mW, "
                          f"not {values['standard_cells_mw']:.3f}")
    return values


def read_signoff(path):
    try:
        report = json.loads(read_text(path))
    except json.JSONDecodeError as error:
        raise ReportError(f"{path}: not JSON ({error})")
    try:
        power = report["checks"]["power"]
        figures = {name: float(power["figures"][name]["value"]) for name in SIGNOFF_FIGURES}
        level = report["top"]
        inputs = report["inputs"]
        notes = power.get("notes", [])
        status = power["status"]
    except (KeyError, TypeError, ValueError) as error:
        raise ReportError(f"{path}: no power check figure {error}")
    if status != "pass":
        raise ReportError(f"{path}: the power check is {status}")
    try:
        ir = float(report["checks"]["ir"]["figures"]["ir_drop_pct"]["value"])
    except (KeyError, TypeError, ValueError):
        ir = None
    window = None
    for note in notes:
        match = WINDOW_NOTE.search(note)
        if match:
            window = (float(match.group(1)), float(match.group(2)))
    if window is None:
        window = (0.0, figures["workload_ns"])
    # The check's internal, switching and leakage include the memories' net switching;
    # the groups give the standard cells alone.
    cells = figures["sequential_power_mw"] + figures["combinational_power_mw"] + figures["clock_power_mw"]
    memory_nets = figures["internal_power_mw"] + figures["switching_power_mw"] + figures["leakage_power_mw"] - cells
    return {"path": path, "run": os.path.basename(os.path.dirname(path)), "level": level, "inputs": inputs,
            "window": window, "whole_run": not any(WINDOW_NOTE.search(note) for note in notes),
            "cells": cells, "internal": figures["internal_power_mw"],
            "switching": figures["switching_power_mw"] - memory_nets, "leakage": figures["leakage_power_mw"],
            "clock": figures["clock_power_mw"], "macro": figures["macro_power_mw"], "memory_nets": memory_nets,
            "total": figures["power_mw"], "ir": ir}


def table(header, rows, widths):
    lines = [".. list-table::", "   :header-rows: 1", f"   :widths: {' '.join(str(w) for w in widths)}", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines.extend(f"     - {cell}" for cell in row[1:])
    return lines + [""]


def mw(value):
    return f"{value:.2f}"


def build(out, power_dir, defs, signoff_paths):
    levels = {}
    for level, (module, label, names) in LEVELS.items():
        windows = read_windows(os.path.join(power_dir, level, "windows.txt"), names)
        figures = {}
        for name in names:
            path = os.path.join(power_dir, level, f"{name}.power")
            figures[name] = read_power(path, name, level == "top")
            start, end = windows[name]
            if abs(figures[name]["ns"] - (end - start)) > 2.0:
                raise ReportError(f"{path}: {figures[name]['ns']:.1f} ns of activity, "
                                  f"the window runs {end - start} ns")
        levels[level] = {"module": module, "label": label, "windows": windows, "figures": figures}

    layout_hash = {LEVELS[level][0]: sha256(path) for level, path in defs.items()}
    signoff = [read_signoff(path) for path in signoff_paths]
    for run in signoff:
        if run["level"] not in layout_hash:
            raise ReportError(f"{run['path']}: level {run['level']} is neither partition nor top")
        read_def = [digest for name, digest in run["inputs"].items() if name.endswith(".def")]
        if layout_hash[run["level"]] not in read_def:
            raise ReportError(f"{run['path']}: the run read another layout than "
                              f"{defs['channel' if run['level'] == 'ldpc_channel' else 'top']}")

    try:
        commit = subprocess.run(["git", "rev-parse", "--short", "HEAD"], capture_output=True, text=True,
                                check=True).stdout.strip()
    except (OSError, subprocess.CalledProcessError):
        raise ReportError("cannot read the commit")

    lines = [f".. Generated by scripts/power_report.py (make power-report) in a tree at commit {commit}, from",
             f"   {power_dir}/{{channel,top}}/*.power and windows.txt and the sign-off reports",
             f"   {', '.join(signoff_paths)}. Do not edit.", ""]

    # Windows
    rows = []
    for level in ("top", "channel"):
        data = levels[level]
        for name, (start, end) in data["windows"].items():
            if name in data["figures"]:
                rows.append([f"{data['label']} testbench", PHASES[name],
                             f"``{name}_start_ns`` to ``{name}_end_ns``", f"{start:,} to {end:,}",
                             f"{end - start:,}"])
    lines += ["Windows", "-------", ""]
    lines += table(["bench", "phase", "FIGURE lines", "window (ns)", "length (ns)"], rows, [18, 16, 34, 18, 14])

    # Standard cells and memories per phase
    rows = []
    for level in ("top", "channel"):
        data = levels[level]
        full = data["figures"]["full"]["standard_cells_mw"]
        for name, values in data["figures"].items():
            rows.append([f"{data['label']}, {PHASES[name]}", mw(values["internal_mw"]), mw(values["switching_mw"]),
                         mw(values["leakage_mw"]), mw(values["standard_cells_mw"]), mw(values["clock_mw"]),
                         mw(values["memories_mw"]), mw(values["standard_cells_mw"] + values["memories_mw"]),
                         f"{100 * values['standard_cells_mw'] / full:.1f}%"])
    lines += ["Standard cells and memories", "---------------------------", ""]
    lines += table(["level, phase", "internal", "switching", "leakage", "standard cells", "of which clock tree",
                    "memories", "total", "cells / full load"], rows, [22, 10, 10, 10, 11, 11, 10, 10, 10])

    # Partitions' share of the top
    rows = []
    top = levels["top"]["figures"]
    for name, values in top.items():
        share = values["partitions_mw"]
        count = int(values["partitions"])
        rows.append([PHASES[name], mw(values["standard_cells_mw"]), mw(share), mw(share / count),
                     mw(values["standard_cells_mw"] - share),
                     f"{100 * share / values['standard_cells_mw']:.1f}%"])
    lines += ["Partitions in the top", "---------------------", ""]
    lines += table(["phase", "standard cells, whole die", f"in the {count} partitions", "per partition (mean)",
                    "top's own cells", "partitions' share"], rows, [16, 16, 16, 16, 16, 16])

    # Ratios
    rows = []
    for name in ("idle", "two"):
        ratio = 100 * top[name]["standard_cells_mw"] / top["full"]["standard_cells_mw"]
        verdict = "met" if ratio <= LIMITS[name] else "missed"
        rows.append([f"{PHASES[name]} / full load", f"{mw(top[name]['standard_cells_mw'])} / "
                     f"{mw(top['full']['standard_cells_mw'])} mW", f"{ratio:.1f}%", f"at most {LIMITS[name]:g}%",
                     verdict])
    lines += ["Ratios", "------", ""]
    lines += table(["ratio (top testbench, standard cells)", "figures", "ratio", "limit", "result"], rows,
                   [30, 26, 12, 16, 16])

    # Sign-off's power check beside the project's figures
    rows = []
    compared = set()
    for run in signoff:
        level = "channel" if run["level"] == "ldpc_channel" else "top"
        start, end = run["window"]
        window = f"whole run, 0 to {end:,.0f}" if run["whole_run"] else f"{start:,.0f} to {end:,.0f}"
        rows.append([f"sign-off ``{run['run']}``", levels[level]["label"], window, mw(run["internal"]),
                     mw(run["switching"]), mw(run["leakage"]), mw(run["cells"]), mw(run["clock"]), mw(run["macro"]),
                     mw(run["total"]), "not in the run" if run["ir"] is None else f"{run['ir']:.2f}%"])
        # one comparison a level and window
        if run["whole_run"] or (level, run["window"]) in compared:
            continue
        compared.add((level, run["window"]))
        values = levels[level]["figures"]["full"]
        wstart, wend = levels[level]["windows"]["full"]
        total = values["standard_cells_mw"] + values["memories_mw"] + values["memory_nets_mw"]
        if level == "channel":
            project = {"internal": values["internal_mw"], "switching": values["switching_mw"],
                       "leakage": values["leakage_mw"], "cells": values["standard_cells_mw"],
                       "clock": values["clock_mw"], "macro": values["memories_mw"] + values["memory_nets_mw"]}
        else:
            # sign-off reads the top with each partition as a macro, so the top's own cells
            # stand against its own, and the partitions go with the memories
            own = values["standard_cells_mw"] - values["partitions_mw"]
            project = {"internal": None, "switching": None, "leakage": None, "cells": own, "clock": None,
                       "macro": total - own}
        keys = ("internal", "switching", "leakage", "cells", "clock", "macro")
        rows.append([f"project, {levels[level]['label']} full load", levels[level]["label"],
                     f"{wstart:,} to {wend:,}"] + ["n/a" if project[key] is None else mw(project[key]) for key in keys]
                    + [mw(total), ""])
        rows.append(["difference, sign-off less project", "", ""]
                    + ["n/a" if project[key] is None else mw(run[key] - project[key]) for key in keys]
                    + [mw(run["total"] - total), ""])
    lines += ["Sign-off power check", "--------------------", ""]
    lines += table(["source", "level", "window (ns)", "internal", "switching", "leakage", "standard cells",
                    "of which clock tree", "macros", "total", "IR drop, worst rail"], rows,
                   [18, 8, 13, 8, 8, 7, 8, 8, 8, 7, 7])

    with open(out + ".tmp", "w") as handle:
        handle.write("\n".join(lines))
    os.replace(out + ".tmp", out)
    print(f"PASS power report: {out} from {len(signoff)} sign-off reports and "
          f"{sum(len(data['figures']) for data in levels.values())} windows")


def main(argv):
    if len(argv) < 5:
        print("FAIL power report: usage: power_report.py OUT POWER_DIR CHANNEL_DEF TOP_DEF SIGNOFF_REPORT...")
        sys.exit(1)
    out, power_dir, channel_def, top_def = argv[:4]
    try:
        build(out, power_dir, {"channel": channel_def, "top": top_def}, argv[4:])
    except ReportError as error:
        print(f"FAIL power report: {error}")
        sys.exit(1)


if __name__ == "__main__":
    main(sys.argv[1:])
