#!/usr/bin/env python3
# Toulonet-PUD GDS merge

import argparse
import os
import re
import sys
import tempfile

import klayout.db as db

# The DEF is in nm and the kit's layouts are in quarter nm, which the reader always reports.
EXPECTED_WARNINGS = [re.compile(r"DEF UNITS does not match reader DBU")]
ROUTING_WORDS = {"NEW", "RECT", "VIRTUAL"}


def read_with_warnings(layout, path, options=None):
    """Read a file into the layout and return the reader's warnings, which it writes to stderr."""
    sys.stderr.flush()
    with tempfile.TemporaryFile() as capture:
        saved = os.dup(2)
        os.dup2(capture.fileno(), 2)
        try:
            if options is None:
                layout.read(path)
            else:
                layout.read(path, options)
        finally:
            os.dup2(saved, 2)
            os.close(saved)
        capture.seek(0)
        text = capture.read().decode(errors="replace")
    sys.stderr.write(text)
    return [line for line in text.splitlines() if line.startswith("Warning")]


def routed_vias(path):
    """Return the names of the vias that the DEF's nets and special nets place."""
    with open(path) as def_file:
        text = def_file.read()
    names = set()
    for section in re.finditer(r"^(SPECIALNETS|NETS) .*?^END \1", text, re.M | re.S):
        for match in re.finditer(r"\)\s+(?:MASK\s+\d+\s+)?([A-Za-z_][^\s;()]*)", section.group(0)):
            if match.group(1) not in ROUTING_WORDS:
                names.add(match.group(1))
    return names


def main():
    parser = argparse.ArgumentParser(description="Merge the routed DEF with the cell layouts into one GDS.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--tech", required=True, help="the platform's KLayout technology (.lyt)")
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first, then cell and macro LEFs")
    parser.add_argument("--gds", nargs="+", required=True, help="cell layouts to merge")
    parser.add_argument("--allow-empty", default="", help="regular expression of cells that have no layout")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    missing = [path for path in [args.def_file, args.tech, *args.lef, *args.gds] if not os.path.isfile(path)]
    if missing:
        sys.exit("stream: missing input files: " + " ".join(missing))

    # Give the reader absolute LEF paths.
    # The technology file's own LEF paths count from the DEF's folder, and a LEF that is not found
    # costs the signal vias with a warning only.
    technology = db.Technology()
    technology.load(os.path.abspath(args.tech))
    options = technology.load_layout_options
    lefdef = options.lefdef_config
    lefdef.lef_files = [os.path.abspath(path) for path in args.lef]
    lefdef.read_lef_with_def = False
    options.lefdef_config = lefdef

    # read the DEF
    print(f"stream: reading {args.def_file} with {len(args.lef)} LEF files", flush=True)
    layout = db.Layout()
    warnings = read_with_warnings(layout, args.def_file, options)
    top_index = layout.cell(args.top).cell_index()

    # Check that every via of the routing became a cell.
    made = {cell.name[len("VIA_"):] for cell in layout.each_cell() if cell.name.startswith("VIA_")}
    lost = sorted(routed_vias(args.def_file) - made)
    if lost:
        sys.exit(f"stream: {len(lost)} kinds of via in the DEF have no layout: {' '.join(lost[:10])}")

    # stop on any other warning of the reader
    unexpected = [line for line in warnings if not any(pattern.search(line) for pattern in EXPECTED_WARNINGS)]
    if unexpected:
        sys.exit(f"stream: {len(unexpected)} warnings while reading the DEF, the first: {unexpected[0]}")

    # Empty every cell that the LEFs made, but keep the vias that the DEF made.
    for cell in layout.each_cell():
        if cell.cell_index() != top_index and not cell.name.startswith("VIA_"):
            cell.clear()

    # merge the cell layouts
    for path in args.gds:
        print(f"stream: merging {path}", flush=True)
        warnings = read_with_warnings(layout, path)
        if warnings:
            sys.exit(f"stream: {len(warnings)} warnings while reading {path}, the first: {warnings[0]}")

    # copy the top cell and the cells under it alone
    merged = db.Layout()
    merged.dbu = layout.dbu
    top = merged.create_cell(args.top)
    top.copy_tree(layout.cell(args.top))

    # check for cells without layout and cells outside the top
    allowed = re.compile(args.allow_empty) if args.allow_empty else None
    errors = 0
    for cell in merged.each_cell():
        if cell.is_empty():
            if allowed and allowed.match(cell.name):
                print(f"stream: {cell.name} has no layout, which --allow-empty permits")
            else:
                print(f"stream: error: {cell.name} has no layout")
                errors += 1
        elif cell.name != args.top and cell.parent_cells() == 0:
            print(f"stream: error: {cell.name} is outside the top cell")
            errors += 1
    if errors:
        sys.exit(f"stream: {errors} errors, no GDS written")

    # report the vias of the routing
    vias = {}
    for instance in top.each_inst():
        name = instance.cell.name
        if name.startswith("VIA_"):
            vias[name] = vias.get(name, 0) + instance.size()
    for name in sorted(vias):
        print(f"stream: {vias[name]:9d} {name[4:]}")
    print(f"stream: {sum(vias.values())} vias in {len(vias)} kinds")

    merged.write(args.out)
    print(f"stream: wrote {args.out} with {merged.cells()} cells")


if __name__ == "__main__":
    main()
