#!/usr/bin/env python3
"""Pin order document from the pin table."""

import argparse
import re
import sys
import textwrap

EDGES = (
    ("north", "west to east", "x", "y"),
    ("east", "south to north", "y", "x"),
    ("south", "west to east", "x", "y"),
    ("west", "south to north", "y", "x"),
)
BIT = re.compile(r"^(.*)\[(\d+)\]$")
SAME = 0.0005


class Failure(Exception):
    pass


def say(message):
    print(f"pin_order: {message}", flush=True)


def read_table(path):
    """Return the header notes and the pin rows of the table that pin_order.tcl writes."""
    notes = {}
    rows = []
    columns = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.rstrip("\n")
            if text.startswith("# "):
                key, _, value = text[2:].partition(" ")
                notes[key] = value
                continue
            fields = text.split("\t")
            if columns is None:
                columns = fields
                continue
            if len(fields) != len(columns):
                raise Failure(f"{path}:{number}: {len(fields)} fields, expected {len(columns)}")
            row = dict(zip(columns, fields))
            for key in ("x0", "y0", "x1", "y1", "position"):
                row[key] = float(row[key])
            rows.append(row)
    for key in ("run", "database", "die", "tracker_difference", "tracker_tolerance", "failures"):
        if key not in notes:
            raise Failure(f"{path}: no '# {key}' line")
    if notes["failures"] != "0":
        raise Failure(f"{path}: pin_order.tcl found {notes['failures']} failed items, see its log")
    return notes, rows


def um(value):
    return f"{value:.3f}"


def groups(pins):
    """Join neighbouring bits of one bus on one layer at one pitch into runs."""
    runs = []
    for pin in pins:
        match = BIT.match(pin["name"])
        base, bit = (match.group(1), int(match.group(2))) if match else (pin["name"], None)
        if runs:
            run = runs[-1]
            last = run["pins"][-1]
            step = bit - run["last_bit"] if bit is not None and run["last_bit"] is not None else 0
            pitch = pin["position"] - last["position"]
            if (base == run["base"] and step in (1, -1) and pin["layer"] == run["layer"]
                    and (run["step"] in (None, step))
                    and (run["pitch"] is None or abs(pitch - run["pitch"]) < SAME)):
                run["pins"].append(pin)
                run["last_bit"] = bit
                run["step"] = step
                run["pitch"] = pitch
                continue
        runs.append({"base": base, "layer": pin["layer"], "pins": [pin], "last_bit": bit,
                     "step": None, "pitch": None})
    return runs


def paragraph(text):
    return textwrap.fill(text, width=100, break_on_hyphens=False, break_long_words=False) + "\n"


def simple_table(header, rows):
    widths = [max(len(str(row[column])) for row in [header] + rows)
              for column in range(len(header))]
    rule = " ".join("=" * width for width in widths)

    def line(row):
        return " ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip()

    return [rule, line(header), rule] + [line(row) for row in rows] + [rule, ""]


def shape_sentence(pins, edge, along, across, die):
    """Describe the pin shapes of an edge in one sentence."""
    shapes = sorted({(pin["layer"], round(pin[along + "1"] - pin[along + "0"], 3),
                      round(pin[across + "1"] - pin[across + "0"], 3)) for pin in pins})
    touching = {"north": f"y = {um(die[1])}", "south": "y = 0", "east": f"x = {um(die[0])}",
                "west": "x = 0"}[edge]
    if len(shapes) == 1:
        layer, width, depth = shapes[0]
        return (f"Every pin is an {layer} rectangle {um(width)} um wide and {um(depth)} um deep, "
                f"touching {touching}.")
    parts = [f"{layer} rectangles {um(width)} um wide and {um(depth)} um deep"
             for layer, width, depth in shapes]
    return f"The pins are {' or '.join(parts)}, touching {touching}."


def edge_section(edge, order, along, across, pins, die):
    lines = [f"{edge.capitalize()} edge", "-" * (len(edge) + 5), ""]
    lines.append(paragraph(f"The {len(pins)} pins of the {edge} edge are listed from {order}, and "
                           f"each position is the {along} of the pin's centre. "
                           + shape_sentence(pins, edge, along, across, die)
                           + " A bus whose bits follow each other at one pitch takes one row."))
    rows = []
    for run in groups(pins):
        first, last = run["pins"][0], run["pins"][-1]
        if len(run["pins"]) == 1:
            rows.append([first["name"], "1", first["layer"], um(first["position"]), "", ""])
        else:
            rows.append([f"{first['name']} to {last['name']}", str(len(run["pins"])),
                         run["layer"], um(first["position"]), um(last["position"]),
                         um(run["pitch"])])
    lines += simple_table(["Pins", "Count", "Layer", "First (um)", "Last (um)", "Pitch (um)"], rows)
    return lines


def supply_section(pins):
    lines = ["Supply pins", "-----------", ""]
    lines.append(paragraph("The supply pins are straps over the block, running from south to "
                           "north. The table gives the x of the first and the last strap centre."))
    rows = []
    for name in sorted({pin["name"] for pin in pins}):
        straps = sorted((pin for pin in pins if pin["name"] == name),
                        key=lambda pin: pin["position"])
        layers = sorted({pin["layer"] for pin in straps})
        widths = sorted({um(pin["x1"] - pin["x0"]) for pin in straps})
        spans = sorted({f"{um(pin['y0'])} to {um(pin['y1'])}" for pin in straps})
        pitches = sorted({um(second["position"] - first["position"])
                          for first, second in zip(straps, straps[1:])})
        rows.append([name, str(len(straps)), ", ".join(layers), ", ".join(widths),
                     ", ".join(spans), um(straps[0]["position"]), um(straps[-1]["position"]),
                     ", ".join(pitches)])
    lines += simple_table(["Supply", "Straps", "Layer", "Width (um)", "y (um)", "First x (um)",
                           "Last x (um)", "Pitch (um)"], rows)
    return lines


def tracker_section(notes, by_name):
    west_first = by_name["tracker_in[0]"]["position"]
    west_last = by_name["tracker_in[255]"]["position"]
    east_first = by_name["tracker_out[0]"]["position"]
    east_last = by_name["tracker_out[255]"]["position"]
    difference = notes["tracker_difference"]
    tolerance, layer = notes["tracker_tolerance"].split()
    return [
        "Tracker bus",
        "-----------",
        "",
        paragraph(
        f"``tracker_in`` enters on the west edge from y = {um(west_first)} um (bit 0) to "
        f"{um(west_last)} um (bit 255), and ``tracker_out`` leaves on the east edge from "
        f"y = {um(east_first)} um (bit 0) to {um(east_last)} um (bit 255), so bit ``i`` keeps its "
        f"height across the block. ``scripts/pin_order.tcl`` compares the two heights of every "
        f"bit and fails when they differ by {tolerance} um or more, half the {layer} track pitch, "
        f"because both bits must sit on one {layer} track for the bus to run straight through. In "
        f"this database the largest difference is {difference} um."),
    ]


def full_list(edge, order, pins):
    lines = [f"{edge.capitalize()} edge, {order}", "~" * (len(edge) + len(order) + 7), ""]
    rows = [[str(index), pin["name"], pin["direction"], pin["layer"], um(pin["position"])]
            for index, pin in enumerate(pins)]
    lines += simple_table(["Order", "Pin", "Direction", "Layer", "Position (um)"], rows)
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("table", help="pin table written by scripts/pin_order.tcl")
    parser.add_argument("output", help="reStructuredText file to write")
    args = parser.parse_args()

    notes, rows = read_table(args.table)
    die = [float(value) for value in notes["die"].split()]
    say(f"run {notes['run']}, {len(rows)} pin shapes from {args.table}")
    by_edge = {edge: [row for row in rows if row["edge"] == edge] for edge, *_ in EDGES}
    by_name = {row["name"]: row for row in rows if row["edge"] != "supply"}
    for edge, pins in by_edge.items():
        if not pins:
            raise Failure(f"{args.table}: no pins on the {edge} edge")
        indices = [int(pin["index"]) for pin in pins]
        if indices != list(range(len(pins))):
            raise Failure(f"{args.table}: the {edge} edge is not in order")
    supplies = [row for row in rows if row["edge"] == "supply"]
    if not supplies:
        raise Failure(f"{args.table}: no supply pins")

    title = "Toulonet-PUD pin order"
    lines = [title, "=" * len(title), ""]
    lines.append(paragraph(f"This file is generated by ``scripts/pin_order.tcl`` and "
                           f"``scripts/pin_order.py`` from the final database "
                           f"(``{notes['database']}``) of run {notes['run']}. Regenerate it with "
                           f"``make pin_order RUN=name`` instead of editing it."))
    signal_count = sum(len(pins) for pins in by_edge.values())
    lines.append(paragraph(f"The die is {um(die[0])} by {um(die[1])} um, and every coordinate "
                           f"here is in microns from its south-west corner. It has {signal_count} "
                           f"signal pins, each on one edge, and two supplies on straps over the "
                           f"block. The abstract view (``toulonet_pud.lef``) carries the same "
                           f"shapes."))
    for edge, order, along, across in EDGES:
        lines += edge_section(edge, order, along, across, by_edge[edge], die)
    lines += tracker_section(notes, by_name)
    lines += supply_section(supplies)
    lines += ["Every pin", "---------", ""]
    lines.append(paragraph("The tables below list every signal pin of each edge in its order on "
                           "the die."))
    for edge, order, _, _ in EDGES:
        lines += full_list(edge, order, by_edge[edge])

    with open(args.output, "w") as handle:
        handle.write("\n".join(lines).rstrip("\n") + "\n")
    say(f"wrote {args.output}")


if __name__ == "__main__":
    try:
        main()
    except (Failure, OSError, KeyError, ValueError) as error:
        say(f"FAIL {error}")
        sys.exit(1)
