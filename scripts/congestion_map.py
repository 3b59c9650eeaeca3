#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# congestion_map.py: text map of global-route overflow
# ----------------------------------------------------------------------------
"""Print a coarse map of the overflow in a global-route congestion report.

Each character is one tile: blank for no overflow, '.' below 10, 'o' below
50 and '#' from 50 on. North is up. Overflow in tiles of zero capacity is
counted apart, because it lies over macro obstructions.
"""

import re
import sys

MARKER = re.compile(
    r"violation type: (\w+) congestion\n\tsrcs: .*\n"
    r"\tcomment: capacity:(\d+) usage:(\d+) overflow:(\d+)\n"
    r"\tbbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)")


def main():
    if len(sys.argv) not in (4, 5):
        sys.exit("usage: congestion_map.py REPORT DIE_WIDTH_UM DIE_HEIGHT_UM [TILE_UM]")
    report, width, height = sys.argv[1], float(sys.argv[2]), float(sys.argv[3])
    tile = float(sys.argv[4]) if len(sys.argv) == 5 else 50.0
    with open(report) as stream:
        text = stream.read()
    markers = MARKER.findall(text)
    if text.strip() and not markers:
        sys.exit(f"{report}: no congestion marker could be read")

    columns, rows = int(width // tile) + 1, int(height // tile) + 1
    grid = [[0] * columns for _ in range(rows)]
    total = blocked = 0
    for _, capacity, _, overflow, x0, y0, x1, y1 in markers:
        x = (float(x0) + float(x1)) / 2
        y = (float(y0) + float(y1)) / 2
        grid[int(y // tile)][int(x // tile)] += int(overflow)
        total += int(overflow)
        if capacity == "0":
            blocked += int(overflow)

    print(f"markers {len(markers)}, overflow {total}, of which {blocked} in tiles of zero capacity")
    for row in reversed(grid):
        print("".join(" " if v == 0 else "." if v < 10 else "o" if v < 50 else "#" for v in row))


if __name__ == "__main__":
    main()
