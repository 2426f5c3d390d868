#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# route_violations.py   Detailed-route violations by type, layer and place
# ---------------------------------------------------------------------------
"""Usage: route_violations.py DRC_RPT DIE_WIDTH_UM DIE_HEIGHT_UM [STEP_UM]"""

import collections
import re
import sys

report = sys.argv[1]
width, height = float(sys.argv[2]), float(sys.argv[3])
step = float(sys.argv[4]) if len(sys.argv) > 4 else 20.0

kinds = collections.Counter()
places = collections.Counter()
nets = collections.Counter()
kind = None
sources = []
count = 0

with open(report) as lines:
    for line in lines:
        line = line.strip()
        if not line:
            continue
        match = re.match(r"violation type: (.+)$", line)
        if match:
            kind = match.group(1).strip()
            sources = []
            continue
        if line.startswith("srcs:"):
            sources = line.split()[1:]
            continue
        match = re.match(r"bbox = \( *([-\d.]+), *([-\d.]+) *\) - \( *([-\d.]+), *([-\d.]+) *\) on Layer (\S+)", line)
        if match:
            if kind is None:
                sys.exit(f"bbox without a violation type: {line}")
            x = (float(match.group(1)) + float(match.group(3))) / 2
            y = (float(match.group(2)) + float(match.group(4))) / 2
            layer = match.group(5)
            kinds[(kind, layer)] += 1
            places[(int(x // step), int(y // step))] += 1
            for source in sources:
                nets[source] += 1
            count += 1
            kind = None
            continue
        if kind is not None and line.startswith(("congestion", "comment", "layer")):
            continue
        sys.exit(f"unparsed line: {line}")

if count == 0:
    sys.exit("no violation in the report")

print(f"VIOLATIONS {count}")
print("\nBy type and layer")
for (kind, layer), number in kinds.most_common(15):
    print(f"  {kind:<24} {layer:<4} {number:>8}")

print(f"\nBy place, {step:g} um bins, x across, north up")
columns = int(width // step) + 1
rows = int(height // step) + 1
print("  y \\ x " + "".join(f"{int(c * step):>7}" for c in range(columns)))
for row in reversed(range(rows)):
    cells = "".join(f"{places[(c, row)]:>7}" for c in range(columns))
    print(f"  {int(row * step):>5} {cells}")

print("\nSources named most often")
for source, number in nets.most_common(15):
    print(f"  {source:<40} {number:>6}")
