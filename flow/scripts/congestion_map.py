#!/usr/bin/env python3
"""Draw a global route's congestion report over the partitions' outlines, as a PNG."""

import argparse
import re
import struct
import sys
import zlib

from check_def import LayoutError, outline, read_def, read_lefs

SCALE = 2.0


def read_report(path):
    """Overflow of each gcell edge in the report, as (x0, y0, x1, y1, overflow)."""
    cells = []
    overflow = None
    with open(path) as report:
        for line in report:
            found = re.search(r"congestion:(\d+)", line)
            if found:
                overflow = int(found.group(1))
                continue
            found = re.search(r"bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)", line)
            if found:
                if overflow is None:
                    raise LayoutError(f"{path}: a bbox without its congestion line: {line.strip()}")
                cells.append(tuple(float(value) for value in found.groups()) + (overflow,))
                overflow = None
    return cells


def write_png(path, width, height, rows):
    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    raw = b"".join(b"\x00" + bytes(row) for row in rows)
    with open(path, "wb") as image:
        image.write(b"\x89PNG\r\n\x1a\n")
        image.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        image.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        image.write(chunk(b"IEND", b""))


def colour(overflow, worst):
    """Yellow for one track over, through orange to dark red at the worst gcell."""
    share = min(1.0, overflow / worst) ** 0.5
    return (int(255 - 115 * share), int(220 * (1 - share)), 0)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--report", required=True, help="congestion report of the global route")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True, help="the partitions' LEFs")
    parser.add_argument("--out", required=True)
    options = parser.parse_args()

    try:
        design = read_def(options.def_file)
        masters = read_lefs(options.lef)
        cells = read_report(options.report)
    except (LayoutError, OSError) as error:
        print(f"congestion map: {error}")
        return 1
    if not cells:
        print(f"congestion map: {options.report} lists no congested gcell")
        return 1

    die = [value / design["dbu"] for value in design["die"]]
    width = int((die[2] - die[0]) * SCALE) + 1
    height = int((die[3] - die[1]) * SCALE) + 1
    pixels = [[255, 255, 255] * width for _ in range(height)]

    def fill(box, rgb):
        x0, y0, x1, y1 = (int(value * SCALE) for value in box)
        for y in range(max(0, y0), min(height, y1 + 1)):
            row = pixels[height - 1 - y]
            for x in range(max(0, x0), min(width, x1 + 1)):
                row[3 * x:3 * x + 3] = rgb

    # partitions in grey, with a darker edge
    blocks = 0
    for component in design["components"].values():
        master = masters.get(component["master"])
        if master is None or master["class"] != "BLOCK" or component["at"] is None:
            continue
        box = outline(component, master)
        fill(box, (150, 150, 150))
        fill((box[0] + 1, box[1] + 1, box[2] - 1, box[3] - 1), (205, 205, 205))
        blocks += 1

    # overflow summed over the layers of each gcell
    total = {}
    for x0, y0, x1, y1, overflow in cells:
        total[(x0, y0, x1, y1)] = total.get((x0, y0, x1, y1), 0) + overflow
    worst = max(total.values())
    for box, overflow in sorted(total.items(), key=lambda item: item[1]):
        fill(box, colour(overflow, worst))

    write_png(options.out, width, height, pixels)
    print(f"congestion map: {len(total)} gcells over capacity, worst {worst} tracks, {blocks} partitions, "
          f"{width} x {height} px")
    return 0


if __name__ == "__main__":
    sys.exit(main())
