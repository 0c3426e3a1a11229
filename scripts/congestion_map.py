#!/usr/bin/env python3
"""Congestion map at global route"""

import argparse
import bisect
import struct
import sys
import zlib

# 5 x 7 font, one hex byte a row, high bit on the left
GLYPHS = " !%'()*+,-./0123456789:;<=>?ABCDEFGHIJKLMNOPQRSTUVWXYZ[]_abcdefghijklmnopqrstuvwxyz|#"
GLYPH_ROWS = """
00000000000000 04040404040004 18190204081303 04040000000000 02040808080402 08040202020408
0004150e150400 0004041f040400 000000000c0408 0000001f000000 00000000000c0c 00010204081000
0e11131519110e 040c040404040e 0e11010204081f 1f02040201110e 02060a121f0202 1f101e0101110e
0608101e11110e 1f010204080808 0e11110e11110e 0e11110f01020c 000c0c000c0c00 000c0c000c0408
02040810080402 00001f001f0000 08040201020408 0e110102040004 0e1111111f1111 1e11111e11111e
0e11101010110e 1c12111111121c 1f10101e10101f 1f10101e101010 0e11101711110f 1111111f111111
0e04040404040e 0702020202120c 11121418141211 1010101010101f 111b1515111111 11111915131111
0e11111111110e 1e11111e101010 0e11111115120d 1e11111e141211 0f10100e01011e 1f040404040404
1111111111110e 11111111110a04 1111111515150a 11110a040a1111 11110a04040404 1f01020408101f
0e08080808080e 0e02020202020e 0000000000001f 00000e010f110f 1010161911111e 00000e1010110e
01010d1311110f 00000e111f100e 0609081c080808 000f11110f010e 10101619111111 04000c0404040e
0200060202120c 10101214181412 0c04040404040e 00001a15151111 00001619111111 00000e1111110e
00001e111e1010 00000d130f0101 00001619101010 00000e100e011e 08081c08080906 0000111111130d
00001111110a04 0000111115150a 0000110a040a11 000011110f010e 00001f0204081f 04040404040404
0a0a1f0a1f0a0a
""".split()


def glyph(code):
    return [int(code[k:k + 2], 16) for k in range(0, 14, 2)]


FONT = {character: glyph(code) for character, code in zip(GLYPHS, GLYPH_ROWS)}

# g, p, q and y are drawn two rows lower, into the descender
DESCENDERS = {"g": "0f1111110f010e", "p": "1e1111111e1010", "q": "0f1111110f0101",
              "y": "111111110f010e"}
FONT.update({character: glyph(code) for character, code in DESCENDERS.items()})

# palette: fixed colours, then the ratio bins from low to high
WHITE, BLACK, NO_CAPACITY, OVERFLOW, OUTLINE = range(5)
FIXED = [(255, 255, 255), (0, 0, 0), (120, 120, 120), (255, 0, 255), (255, 255, 255)]
BINS = 20
RAMP = [(0.0, (20, 40, 120)), (0.5, (40, 170, 110)), (0.75, (245, 215, 40)), (1.0, (210, 30, 20))]
COLUMNS = "x,y,layer,demand,capacity"


def fail(message):
    print(f"congestion_map: {message}", file=sys.stderr)
    sys.exit(1)


def ramp_colour(value):
    for (low, low_colour), (high, high_colour) in zip(RAMP, RAMP[1:]):
        if value <= high:
            share = (value - low) / (high - low)
            return tuple(round(a + (b - a) * share) for a, b in zip(low_colour, high_colour))
    return RAMP[-1][1]


PALETTE = FIXED + [ramp_colour((k + 0.5) / BINS) for k in range(BINS)]


def colour_of(ratio):
    if ratio is None:
        return NO_CAPACITY
    if ratio > 1.0:
        return OVERFLOW
    return len(FIXED) + min(int(ratio * BINS), BINS - 1)


def numbers(fields):
    if len(fields) != 4:
        raise ValueError
    return [float(value) for value in fields]


def read_map(path):
    try:
        with open(path) as stream:
            lines = stream.read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    if not lines:
        fail(f"{path} is empty")
    meta = {"macros": []}
    cells = {}
    header = False
    for number, line in enumerate(lines, 1):
        where = f"{path}:{number}"
        if line.startswith("#"):
            fields = line[1:].split()
            key = fields[0] if fields and fields[0].endswith(":") else ""
            try:
                if key == "database:":
                    meta["database"] = " ".join(fields[1:])
                elif key == "die:":
                    meta["die"] = numbers(fields[1:])
                elif key == "gcells:":
                    meta["gcells"] = (int(fields[1]), int(fields[2]))
                    if len(fields) != 3:
                        raise ValueError
                elif key == "layers:":
                    meta["layers"] = fields[1:]
                elif key == "macro:":
                    meta["macros"].append(numbers(fields[2:]))
            except (IndexError, ValueError):
                fail(f"{where}: cannot parse the header line {line!r}")
            continue
        if not header:
            if line != COLUMNS:
                fail(f"{where}: expected the column line {COLUMNS!r}, found {line!r}")
            header = True
            continue
        fields = line.split(",")
        try:
            if len(fields) != 5 or not fields[2]:
                raise ValueError
            x, y = float(fields[0]), float(fields[1])
            demand, capacity = int(fields[3]), int(fields[4])
        except ValueError:
            fail(f"{where}: cannot parse the row {line!r}")
        if demand < 0 or capacity < 0:
            fail(f"{where}: negative demand or capacity in {line!r}")
        key = (fields[2], x, y)
        if key in cells:
            fail(f"{where}: gcell {x}, {y} on {fields[2]} is given twice")
        cells[key] = (demand, capacity)
    for item in ("database", "die", "gcells", "layers"):
        if item not in meta:
            fail(f"{path} has no '# {item}:' header line")
    if not cells:
        fail(f"{path} has no gcell rows")
    return meta, cells


def check_grid(path, meta, cells):
    xs = sorted({x for _, x, _ in cells})
    ys = sorted({y for _, _, y in cells})
    if (len(xs), len(ys)) != meta["gcells"]:
        fail(f"{path} has rows for {len(xs)} x {len(ys)} gcells, the header gives "
             f"{meta['gcells'][0]} x {meta['gcells'][1]}")
    for layer in meta["layers"]:
        count = sum(1 for name, _, _ in cells if name == layer)
        if count != len(xs) * len(ys):
            fail(f"{path} has {count} of {len(xs) * len(ys)} gcells on {layer}, "
                 "so it is incomplete")
    extra = {name for name, _, _ in cells} - set(meta["layers"])
    if extra:
        fail(f"{path} has rows on layers that the header does not list: {sorted(extra)}")
    return xs, ys


def ratios(path, cells):
    # A demand on a boundary without a track has no finite ratio, and it can only come from an
    # overflow on a blocked boundary or a broken file, so the map stops there.
    result = {}
    for (layer, x, y), (demand, capacity) in cells.items():
        if capacity == 0:
            if demand > 0:
                fail(f"{path}: gcell {x:.3f}, {y:.3f} on {layer} has demand {demand} "
                     "and no capacity")
            result[layer, x, y] = None
        else:
            result[layer, x, y] = demand / capacity
    return result


class Canvas:
    def __init__(self, width, height):
        self.width, self.height = width, height
        self.pixels = bytearray(width * height)

    def fill(self, x0, y0, x1, y1, colour):
        x0, x1 = max(0, x0), min(self.width, x1)
        for y in range(max(0, y0), min(self.height, y1)):
            self.pixels[y * self.width + x0:y * self.width + x1] = bytes([colour]) * max(0, x1 - x0)

    def frame(self, x0, y0, x1, y1, colour):
        self.fill(x0, y0, x1, y0 + 1, colour)
        self.fill(x0, y1 - 1, x1, y1, colour)
        self.fill(x0, y0, x0 + 1, y1, colour)
        self.fill(x1 - 1, y0, x1, y1, colour)

    def text(self, x, y, text, size=2, colour=BLACK):
        for character in text:
            rows = FONT.get(character, FONT["?"])
            for row, bits in enumerate(rows, 2 if character in DESCENDERS else 0):
                for column in range(5):
                    if bits & (0x10 >> column):
                        self.fill(x + column * size, y + row * size, x + (column + 1) * size,
                                  y + (row + 1) * size, colour)
            x += 6 * size

    def write_png(self, path, source):
        rows = b"".join(b"\x00" + bytes(self.pixels[y * self.width:(y + 1) * self.width])
                        for y in range(self.height))

        def chunk(kind, data):
            return (struct.pack(">I", len(data)) + kind + data
                    + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF))

        header = struct.pack(">IIBBBBB", self.width, self.height, 8, 3, 0, 0, 0)
        palette = b"".join(bytes(colour) for colour in PALETTE)
        with open(path, "wb") as stream:
            stream.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"PLTE", palette)
                         + chunk(b"tEXt", b"Software\x00" + source.encode("latin-1", "replace"))
                         + chunk(b"IDAT", zlib.compress(rows, 9)) + chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description="Draw a global-route congestion CSV as a PNG.")
    parser.add_argument("csv")
    parser.add_argument("png")
    parser.add_argument("--run", required=True, help="run name for the title, for example r07")
    parser.add_argument("--scale", type=int, default=2, help="pixels per gcell")
    parser.add_argument("--columns", type=int, default=2, help="panels per row")
    options = parser.parse_args()
    if options.scale < 1 or options.columns < 1:
        fail("--scale and --columns must be 1 or more")

    print(f"congestion_map: reading {options.csv}")
    meta, cells = read_map(options.csv)
    xs, ys = check_grid(options.csv, meta, cells)
    ratio = ratios(options.csv, cells)
    layers = meta["layers"]
    print(f"congestion_map: {len(xs)} x {len(ys)} gcells on {' '.join(layers)}")

    # sum each layer, and take the worst layer of each gcell
    labels = {}
    print(f"congestion_map: {'layer':8} {'demand':>10} {'capacity':>10} {'usage':>8} {'peak':>7} "
          f"{'over 90%':>9} {'over 100%':>10}")
    for layer in layers:
        values = [(cells[layer, x, y], ratio[layer, x, y]) for x in xs for y in ys]
        demand = sum(pair[0] for pair, _ in values)
        capacity = sum(pair[1] for pair, _ in values)
        known = [value for _, value in values if value is not None]
        peak = max(known, default=0.0)
        busy = sum(1 for value in known if value > 0.9)
        over = sum(1 for value in known if value > 1.0)
        usage = 100.0 * demand / capacity if capacity else 0.0
        print(f"congestion_map: {layer:8} {demand:10d} {capacity:10d} {usage:7.2f}% "
              f"{100 * peak:6.1f}% {busy:9d} {over:10d}")
        labels[layer] = (f"{layer}: {demand:,} of {capacity:,} tracks, {usage:.1f}%, "
                         f"peak {100 * peak:.0f}%, {over} over 100%")
    worst = {}
    worst_layer_count = {layer: 0 for layer in layers}
    for x in xs:
        for y in ys:
            known = [(ratio[layer, x, y], layer) for layer in layers
                     if ratio[layer, x, y] is not None]
            if known:
                value, layer = max(known)
                worst[x, y] = value
                worst_layer_count[layer] += 1
            else:
                worst[x, y] = None
    known = [value for value in worst.values() if value is not None]
    over = sum(1 for value in known if value > 1.0)
    labels["worst"] = (f"worst layer of each gcell: peak {100 * max(known, default=0.0):.0f}%, "
                       f"{over} over 100%")
    print("congestion_map: gcells by worst layer: "
          + ", ".join(f"{layer} {count}" for layer, count in worst_layer_count.items()))

    # lay out the panels under the title
    scale, columns = options.scale, options.columns
    panel_width, panel_height = len(xs) * scale, len(ys) * scale
    gap, label_height = 24, 26
    title = [
        (3, f"Congestion at global route: {meta['database']}, run {options.run}"),
        (2, "Colour: demand / capacity per gcell and layer, from the route guides and the router's "
            "gcell grid."),
        (2, "Demand: guide tracks across gcell boundaries, every net but the supplies. Capacity: "
            "the router's free tracks plus"),
        (2, "the demand, net of the layer adjustments, macros and power straps. Not counted: vias, "
            "pin access within one gcell,"),
        (2, "wire width beyond one track. Grey: no track (macro obstruction, or the die edge with "
            "no boundary to cross)."),
    ]
    title_height = 2 * gap + sum(8 * size + 8 for size, _ in title)
    panels = layers + ["worst", "legend"]
    rows = (len(panels) + columns - 1) // columns
    width = gap + columns * (panel_width + gap)
    width = max(width, gap + max(len(text) * 6 * size for size, text in title) + gap)
    height = title_height + rows * (label_height + panel_height + gap)
    canvas = Canvas(width, height)
    y = gap
    for size, text in title:
        canvas.text(gap, y, text, size)
        y += 8 * size + 8

    def to_pixel(value, edges, end):
        index = max(0, bisect.bisect_right(edges, value) - 1)
        upper = edges[index + 1] if index + 1 < len(edges) else end
        return (index + (value - edges[index]) / (upper - edges[index])) * scale

    die = meta["die"]
    for number, kind in enumerate(panels):
        left = gap + (number % columns) * (panel_width + gap)
        top = title_height + (number // columns) * (label_height + panel_height + gap)
        if kind == "legend":
            canvas.text(left, top, "demand / capacity", 2)
            bar_top = top + label_height + 10
            step = panel_width // (BINS + 2)
            for k in range(BINS):
                canvas.fill(left + k * step, bar_top, left + (k + 1) * step, bar_top + 40,
                            len(FIXED) + k)
            canvas.frame(left, bar_top, left + BINS * step, bar_top + 40, BLACK)
            for percent in (0, 25, 50, 75, 100):
                mark = left + BINS * step * percent // 100
                canvas.fill(mark, bar_top + 40, mark + 1, bar_top + 48, BLACK)
                canvas.text(mark - 6, bar_top + 54, f"{percent}%", 2)
            swatch_top = bar_top + 100
            for colour, text in ((OVERFLOW, "over 100% (overflow)"), (NO_CAPACITY, "no track"),
                                 (OUTLINE, "macro outline")):
                canvas.fill(left, swatch_top, left + 40, swatch_top + 24, colour)
                canvas.frame(left, swatch_top, left + 40, swatch_top + 24, BLACK)
                canvas.text(left + 56, swatch_top + 5, text, 2)
                swatch_top += 40
            continue
        canvas.text(left, top, labels[kind], 2)
        panel_top = top + label_height
        for i, x in enumerate(xs):
            for j, y in enumerate(ys):
                value = worst[x, y] if kind == "worst" else ratio[kind, x, y]
                row = len(ys) - 1 - j
                canvas.fill(left + i * scale, panel_top + row * scale, left + (i + 1) * scale,
                            panel_top + (row + 1) * scale, colour_of(value))
        for box in meta["macros"]:
            x0 = left + int(to_pixel(box[0], xs, die[2]))
            x1 = left + int(to_pixel(box[2], xs, die[2]))
            y1 = panel_top + panel_height - int(to_pixel(box[1], ys, die[3]))
            y0 = panel_top + panel_height - int(to_pixel(box[3], ys, die[3]))
            canvas.frame(x0, y0, x1 + 1, y1 + 1, OUTLINE)
        canvas.frame(left - 1, panel_top - 1, left + panel_width + 1, panel_top + panel_height + 1,
                     BLACK)
    canvas.write_png(options.png, f"scripts/congestion_map.py from {options.csv}")
    print(f"congestion_map: wrote {options.png}, {width} x {height} pixels")


if __name__ == "__main__":
    main()
