#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# congestion_map.py   Global-route overflow by place, table and PNG
# ---------------------------------------------------------------------------
"""Usage: congestion_map.py CONGESTION_RPT OUT_PNG DIE_WIDTH_UM DIE_HEIGHT_UM"""

import re
import struct
import sys
import zlib

import numpy as np

report, out_png = sys.argv[1], sys.argv[2]
width, height = float(sys.argv[3]), float(sys.argv[4])

# Overflow per 4 um bin and direction
step = 4.0
columns, rows = int(width / step) + 1, int(height / step) + 1
overflow = {"Horizontal": np.zeros((rows, columns)), "Vertical": np.zeros((rows, columns))}

kind = None
amount = None
with open(report) as lines:
    for line in lines:
        match = re.match(r"violation type: (\w+) congestion", line)
        if match:
            kind = match.group(1)
            continue
        match = re.search(r"overflow:(\d+)", line)
        if match:
            amount = int(match.group(1))
            continue
        match = re.search(r"bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)", line)
        if match:
            if kind not in overflow or amount is None:
                sys.exit(f"unparsed entry before: {line.strip()}")
            x = (float(match.group(1)) + float(match.group(3))) / 2
            y = (float(match.group(2)) + float(match.group(4))) / 2
            overflow[kind][int(y / step), int(x / step)] += amount
            kind = None
            amount = None

# Table in 40 by 50 um blocks
bands = [(150, 200), (100, 150), (50, 100), (0, 50)]
blocks = [(x, x + 40) for x in range(0, int(width) + 1, 40)]
for kind, grid in overflow.items():
    print(f"{kind} overflow {int(grid.sum())}")
    print("y \\ x    " + " ".join(f"{low:>3}-{high:<3}" for low, high in blocks))
    for low, high in bands:
        cells = [grid[int(low / step):int(high / step), int(a / step):int(b / step)].sum() for a, b in blocks]
        print(f"{low:>3}-{high:<3}  " + " ".join(f"{int(value):7d}" for value in cells))

# Picture, north up: horizontal overflow in magenta, vertical in yellow
scale = max(overflow["Horizontal"].max(), overflow["Vertical"].max(), 1.0)
image = np.full((rows, columns, 3), 255, dtype=np.uint8)
image[..., 1] = (255 * (1 - np.clip(overflow["Horizontal"] / scale * 3, 0, 1))).astype(np.uint8)
image[..., 2] = (255 * (1 - np.clip(overflow["Vertical"] / scale * 3, 0, 1))).astype(np.uint8)
image = np.repeat(np.repeat(image[::-1], 3, 0), 3, 1)


def chunk(tag, data):
    return struct.pack(">I", len(data)) + tag + data + struct.pack(">I", zlib.crc32(tag + data) & 0xFFFFFFFF)


image_rows, image_columns, _ = image.shape
raw = b"".join(b"\x00" + image[row].tobytes() for row in range(image_rows))
with open(out_png, "wb") as png:
    png.write(b"\x89PNG\r\n\x1a\n")
    png.write(chunk(b"IHDR", struct.pack(">IIBBBBB", image_columns, image_rows, 8, 2, 0, 0, 0)))
    png.write(chunk(b"IDAT", zlib.compress(raw)))
    png.write(chunk(b"IEND", b""))
