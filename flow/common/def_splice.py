"""Splices the wiring of an ECO's changed nets into the patched DEF.

    python def_splice.py PATCHED_DEF ROUTED_DEF CHANGED_NETS OUT_DEF

PATCHED_DEF is the released design with the edits and without the changed nets' wires,
ROUTED_DEF the scratch session's DEF, in which only the changed nets are regular nets.
Each changed net's entry in the NETS section is taken from ROUTED_DEF; every other line
of PATCHED_DEF is kept as it is.
"""
import re
import sys


def net_entries(lines):
    """Net name to (first, last) line index of its entry in the NETS section."""
    entries = {}
    inside = False
    name = None
    for index, line in enumerate(lines):
        if re.match(r"NETS \d+ ;", line):
            inside = True
            continue
        if line.startswith("END NETS"):
            break
        if not inside:
            continue
        match = re.match(r"\s*- (\S+)", line)
        if match and name is None:
            name = match.group(1)
            first = index
        if name is not None and line.rstrip().endswith(";"):
            entries[name] = (first, index)
            name = None
    return entries


def section(lines, keyword):
    """Lines of a section such as VIAS, to compare the two files' definitions."""
    start = next((i for i, line in enumerate(lines) if line.startswith(keyword + " ")), None)
    if start is None:
        return []
    end = next(i for i in range(start, len(lines)) if lines[i].startswith("END " + keyword))
    return lines[start:end + 1]


patched_path, routed_path, changed_path, out_path = sys.argv[1:5]
patched = open(patched_path).read().splitlines(keepends=True)
routed = open(routed_path).read().splitlines(keepends=True)
changed = open(changed_path).read().split()

# Vias and rules named by the routed entries must mean the same in the patched file
for keyword in ("VIAS", "NONDEFAULTRULES"):
    if section(patched, keyword) != section(routed, keyword):
        sys.exit(f"def_splice: the {keyword} sections of {patched_path} and {routed_path} differ")

patched_entries = net_entries(patched)
routed_entries = net_entries(routed)
replacements = {}
for name in changed:
    if name not in patched_entries:
        sys.exit(f"def_splice: {name} is not a net of {patched_path}")
    if name not in routed_entries:
        sys.exit(f"def_splice: {name} is not a regular net of {routed_path}")
    first, last = routed_entries[name]
    entry = routed[first:last + 1]
    if not any("+ ROUTED" in line for line in entry):
        sys.exit(f"def_splice: {name} has no wiring in {routed_path}")
    replacements[patched_entries[name][0]] = (patched_entries[name][1], entry)

out = []
index = 0
while index < len(patched):
    if index in replacements:
        last, entry = replacements[index]
        out.extend(entry)
        index = last + 1
    else:
        out.append(patched[index])
        index += 1

with open(out_path, "w") as file:
    file.writelines(out)
print(f"def_splice: {len(replacements)} nets spliced into {out_path}")
