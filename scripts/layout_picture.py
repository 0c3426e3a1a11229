#!/usr/bin/env python3
"""Layout picture of a placed Toulonet-PUD database, with cells coloured by unit."""

import csv
import struct
import sys
import zlib

UNITS = [
    ("lane receivers", "u_receiver.", (230, 159, 0)),
    ("deskew", "u_deskew.", (86, 180, 233)),
    ("candidate builders", "u_builder.", (0, 158, 115)),
    ("sort and clusterers", ("u_sort.", "u_cluster."), (240, 228, 66)),
    ("matcher and tap", ("u_matcher.", "u_vertex_tap."), (213, 94, 0)),
    ("tracker pipeline", "u_tracker.", (204, 121, 167)),
    ("trigger, readout, config", ("u_trigger.", "u_readout.", "u_axi.", "u_clock_reset."), (0, 114, 178)),
]
OTHER = (190, 190, 190)
MACRO = (40, 40, 40)
PIN = (200, 0, 0)
MARK = (0, 0, 0)
MARK_GROWTH = 0.8


def colour_of(name):
    for _, keys, colour in UNITS:
        keys = keys if isinstance(keys, tuple) else (keys,)
        if any(key in name for key in keys):
            return colour
    return OTHER


def write_png(path, width, height, pixels):
    rows = b"".join(b"\x00" + bytes(pixels[y * width * 3:(y + 1) * width * 3]) for y in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    with open(path, "wb") as stream:
        stream.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(rows, 9)) + chunk(b"IEND", b""))


def main(csv_path, png_path, marked=(), width=1000):
    print(f"reading {csv_path}")
    rows = list(csv.reader(open(csv_path)))
    die = [float(value) for value in rows[0][1:5]]
    scale = width / (die[2] - die[0])
    height = int((die[3] - die[1]) * scale) + 1
    margin = 8
    full_width, full_height = width + 2 * margin, height + 2 * margin
    pixels = bytearray([255] * (full_width * full_height * 3))

    def fill(box, colour, outline=False):
        x0 = int((box[0] - die[0]) * scale) + margin
        x1 = max(x0 + 1, int((box[2] - die[0]) * scale) + margin)
        y0 = margin + height - int((box[3] - die[1]) * scale)
        y1 = max(y0 + 1, margin + height - int((box[1] - die[1]) * scale))
        for y in range(max(0, y0), min(full_height, y1)):
            for x in range(max(0, x0), min(full_width, x1)):
                if outline and y0 < y < y1 - 1 and x0 < x < x1 - 1:
                    continue
                offset = (y * full_width + x) * 3
                pixels[offset:offset + 3] = bytes(colour)

    # colour a gate that synthesis left unnamed like the nearest named cell
    cells = [(row[5], [float(value) for value in row[1:5]]) for row in rows[1:] if row[0] == "cell"]
    bucket_size = 5.0
    buckets = {}
    for name, box in cells:
        colour = colour_of(name)
        if colour != OTHER:
            key = (int(box[0] // bucket_size), int(box[1] // bucket_size))
            buckets.setdefault(key, []).append((box[0], box[1], colour))

    def nearest(box):
        column, row = int(box[0] // bucket_size), int(box[1] // bucket_size)
        for reach in range(0, 6):
            found = [entry for dx in range(-reach, reach + 1) for dy in range(-reach, reach + 1)
                     for entry in buckets.get((column + dx, row + dy), [])]
            if found:
                return min(found, key=lambda entry: (entry[0] - box[0]) ** 2 + (entry[1] - box[1]) ** 2)[2]
        return OTHER

    counts = {}
    for name, box in cells:
        colour = colour_of(name)
        if colour == OTHER and not name.startswith(("TAP_", "PHY_")):
            colour = nearest(box)
        counts[colour] = counts.get(colour, 0) + 1
        fill(box, colour)
    for kind, *values, name in (row if len(row) == 6 else row + [""] for row in rows[1:]):
        box = [float(value) for value in values]
        if kind == "macro":
            fill(box, MACRO)
        elif kind == "pin":
            grown = [box[0] - 0.6, box[1] - 0.6, box[2] + 0.6, box[3] + 0.6]
            fill(grown, PIN)
    # draw the marked cells last, grown so that a single cell shows
    found = 0
    for name, box in cells:
        if name in marked:
            fill([box[0] - MARK_GROWTH, box[1] - MARK_GROWTH, box[2] + MARK_GROWTH, box[3] + MARK_GROWTH], MARK)
            found += 1
    if found != len(marked):
        sys.exit(f"{len(marked) - found} of the {len(marked)} cells to mark are not in {csv_path}")
    fill(die, (0, 0, 0), outline=True)
    write_png(png_path, full_width, full_height, pixels)
    for label, _, colour in UNITS:
        print(f"{label}: {counts.get(colour, 0)} cells")
    print(f"other cells (taps, fill, far from any named cell): {counts.get(OTHER, 0)}")
    if marked:
        print(f"marked in black: {found} cells")
    print(f"wrote {png_path}, {full_width} x {full_height} pixels")


if __name__ == "__main__":
    if len(sys.argv) not in (3, 5) or (len(sys.argv) == 5 and sys.argv[3] != "--mark"):
        sys.exit("usage: layout_picture.py PLACEMENT_CSV PICTURE_PNG [--mark CELL_LIST]")
    marked = set()
    if len(sys.argv) == 5:
        marked = {line.split()[0] for line in open(sys.argv[4]) if line.strip()}
    main(sys.argv[1], sys.argv[2], marked)
