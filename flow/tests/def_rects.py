#!/usr/bin/env python3
"""Compare the patches of metal in a DEF's NETS section with those decoded from its database.

Usage: def_rects.py DEF DECODED

DECODED has one line a patch, "net level x0 y0 x1 y1" in database units (eco_route_rects.tcl).
Each patch in the DEF ("LAYER [TAPER] ( x y ) RECT ( dx0 dy0 dx1 dy1 )") gives the same line.
Exits 1 when the two lists differ, when the DEF has no patch, or when a line of the DEF that
names RECT is not understood.
"""

import re
import sys
from collections import Counter

PATCH = re.compile(r"M(\d) (?:TAPER )?\( (-?\d+) (-?\d+)(?: -?\d+)? \) RECT "
                   r"\( (-?\d+) (-?\d+) (-?\d+) (-?\d+) \)")


def def_patches(path):
    text = open(path).read()
    start = text.index("\nNETS ")
    nets = text[start:text.index("\nEND NETS", start)]
    patches = Counter()
    for block in nets.split(";"):
        name = re.search(r"^\s*-\s+(\S+)", block, re.M)
        if not name:
            continue
        net = name.group(1).replace("\\", "")
        found = PATCH.findall(block)
        if len(found) != block.count(" RECT "):
            sys.exit(f"def_rects: a patch of {net} not understood in {path}")
        for level, x, y, dx0, dy0, dx1, dy1 in found:
            x, y = int(x), int(y)
            patches[f"{net} {level} {x + int(dx0)} {y + int(dy0)} "
                    f"{x + int(dx1)} {y + int(dy1)}"] += 1
    return patches


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    in_def = def_patches(sys.argv[1])
    decoded = Counter(line.strip().replace("\\", "")
                      for line in open(sys.argv[2]) if line.strip())
    print(f"def_rects: {sum(in_def.values())} patches in the DEF, "
          f"{sum(decoded.values())} decoded")
    if not in_def:
        sys.exit("def_rects: the DEF has no patch, so the comparison shows nothing")
    if in_def != decoded:
        missing = list((in_def - decoded).elements())[:5]
        extra = list((decoded - in_def).elements())[:5]
        sys.exit(f"def_rects: the lists differ; in the DEF only: {missing}; decoded only: {extra}")
    print("def_rects: equal")


if __name__ == "__main__":
    main()
