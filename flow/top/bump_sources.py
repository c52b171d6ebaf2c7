"""Prints sign-off's supply feed points for the top's bumps, read from the routed DEF.

    python bump_sources.py DEF

Each bump is a pin on every M9 strap of its net under its pad. A strap takes current over
the pad's whole height, so each pin gives a feed point every 2 um along the strap, from
one edge of the pad to the other.
"""
import re
import sys

STEP_UM = 2.0

text = open(sys.argv[1]).read()
units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
pins = text[text.index("\nPINS "):text.index("END PINS")]

sources = {}
for block in re.split(r"\n\s*- ", pins)[1:]:
    net = re.match(r"(\S+) \+ NET (\S+)", block)
    if not net or "+ SPECIAL" not in block:
        continue
    for layer, x1, y1, x2, y2, x, y in re.findall(
            r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)\s*\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \)", block):
        cx = (int(x) + (int(x1) + int(x2)) / 2) / units
        cy = (int(y) + (int(y1) + int(y2)) / 2) / units
        half = (int(y2) - int(y1)) / 2 / units
        steps = int(half / STEP_UM)
        for offset in [STEP_UM * k for k in range(-steps, steps + 1)]:
            sources.setdefault(net.group(2), []).append((layer, cx, cy + offset))

for net, points in sorted(sources.items()):
    rows = ",\n  ".join(f'["{layer}", {x:.3f}, {y:.3f}]' for layer, x, y in points)
    print(f"sources.{net} = [\n  {rows},\n]")
