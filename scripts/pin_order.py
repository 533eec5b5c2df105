#!/usr/bin/env python3
"""Pin order of one level, from its final DEF, as a reStructuredText table."""

import argparse
import re
import sys
import textwrap

EDGE_ORDER = ["west", "north", "east", "south"]


def fail(text):
    print(f"pins: FAIL {text}")
    sys.exit(1)


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    section = re.search(r"^PINS (\d+) ;\n(.*?)^END PINS", text, re.M | re.S)
    if not units or not die or not section:
        fail(f"{path} lacks UNITS, DIEAREA or PINS")
    scale = int(units.group(1))
    die = [int(value) for value in die.groups()]
    entries = re.split(r"^\s*- ", section.group(2), flags=re.M)[1:]
    if len(entries) != int(section.group(1)):
        fail(f"{path} declares {section.group(1)} pins and holds {len(entries)}")
    blocks = re.findall(r"^\s*- (\S+) (\S+) \+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\w+) ;", text, re.M)
    return scale, die, entries, blocks


def parse_pin(entry):
    name = entry.split()[0]
    direction = re.search(r"\+ DIRECTION (\w+)", entry)
    use = re.search(r"\+ USE (\w+)", entry)
    shapes = re.findall(r"\+ LAYER (\w+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry)
    place = re.search(r"\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\w+) ;", entry)
    if not direction or not use or not shapes or not place:
        fail(f"pin {name} is not parsed")
    if place.group(3) != "N":
        fail(f"pin {name} has orientation {place.group(3)}, which this script does not turn")
    x, y = int(place.group(1)), int(place.group(2))
    rects = [(layer, x + int(x1), y + int(y1), x + int(x2), y + int(y2)) for layer, x1, y1, x2, y2 in shapes]
    return name, direction.group(1).lower(), use.group(1).lower(), rects


def edge_of(rect, die):
    _, x1, y1, x2, y2 = rect
    sides = []
    if x1 <= die[0]:
        sides.append("west")
    if x2 >= die[2]:
        sides.append("east")
    if y1 <= die[1]:
        sides.append("south")
    if y2 >= die[3]:
        sides.append("north")
    return sides


def bit_key(name):
    match = re.match(r"(.*)\[(\d+)\]$", name)
    return (match.group(1), int(match.group(2))) if match else (name, -1)


def table(rows, header):
    widths = [max(len(str(row[column])) for row in rows + [header]) for column in range(len(header))]
    rule = " ".join("=" * width for width in widths)
    lines = [rule, " ".join(text.ljust(width) for text, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append(" ".join(str(text).ljust(width) for text, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("output")
    parser.add_argument("--design", required=True)
    parser.add_argument("--run", required=True)
    parser.add_argument("--blocks", nargs="*", default=[], help="masters of hardened blocks to place in the table")
    arguments = parser.parse_args()

    scale, die, entries, components = read_def(arguments.def_file)
    blocks = [block for block in components if block[1] in arguments.blocks]
    if arguments.blocks and not blocks:
        fail(f"{arguments.def_file} places none of {arguments.blocks}")
    signals = []
    supplies = {}
    for entry in entries:
        name, direction, use, rects = parse_pin(entry)
        if use in ("power", "ground"):
            layers = supplies.setdefault(name, {})
            for rect in rects:
                layers[rect[0]] = layers.get(rect[0], 0) + 1
            continue
        if len(rects) != 1:
            fail(f"pin {name} has {len(rects)} shapes")
        sides = edge_of(rects[0], die)
        if len(sides) != 1:
            fail(f"pin {name} touches the edges {sides or 'none'}")
        layer, x1, y1, x2, y2 = rects[0]
        if sides[0] in ("north", "south"):
            position, width, depth = (x1 + x2) / 2, x2 - x1, y2 - y1
        else:
            position, width, depth = (y1 + y2) / 2, y2 - y1, x2 - x1
        signals.append((sides[0], position, name, direction, layer, width, depth))
    if not signals:
        fail(f"{arguments.def_file} has no signal pins")
    print(f"pins: {arguments.design}, {len(signals)} signal pins and {len(supplies)} supply pins")

    # West and east edges run south to north, north and south edges west to east.
    signals.sort(key=lambda pin: (EDGE_ORDER.index(pin[0]), pin[1], bit_key(pin[2])))
    rows = []
    for edge, position, name, direction, layer, width, depth in signals:
        rows.append((f"``{name}``", direction, edge, layer, f"{position / scale:.3f}", f"{width / scale:.3f}",
                     f"{depth / scale:.3f}"))
    counts = {edge: sum(1 for pin in signals if pin[0] == edge) for edge in EDGE_ORDER}

    title = f"{arguments.design} pin order"
    lines = [title, "=" * len(title), ""]
    lines += textwrap.wrap(
        f"This file is generated by ``scripts/pin_order.py`` from the final DEF of run {arguments.run} "
        "(``make pin-orders``). Change the script or the layout, not this file.", 88, break_on_hyphens=False) + [""]
    lines += textwrap.wrap(
        f"The outline is {(die[2] - die[0]) / scale:.3f} x {(die[3] - die[1]) / scale:.3f} um. Positions are the "
        "pin centres in um from the south-west corner, along the edge: x on the north and south edges, y on the "
        "west and east edges. Width is the pin's extent along the edge and depth its extent into the outline.",
        88, break_on_hyphens=False) + [""]
    if blocks:
        lines += textwrap.wrap(
            "The hardened blocks stand as follows, with the position of their origin in um and their DEF "
            "orientation (N is R0).", 88, break_on_hyphens=False) + [""]
        lines += table([(f"``{name}``", master, f"{int(x) / scale:.3f}", f"{int(y) / scale:.3f}", orientation)
                        for name, master, x, y, orientation in sorted(blocks)],
                       ("Instance", "Master", "x", "y", "Orientation"))
        lines += [""]
    lines += table([(edge, str(counts[edge])) for edge in EDGE_ORDER if counts[edge]], ("Edge", "Signal pins"))
    lines += [""]
    lines += table([(f"``{name}``", ", ".join(f"{layer} ({count} shapes)" for layer, count in sorted(layers.items())))
                    for name, layers in sorted(supplies.items())], ("Supply", "Pin shapes"))
    lines += [""]
    lines += table(rows, ("Pin", "Direction", "Edge", "Layer", "Position", "Width", "Depth"))
    with open(arguments.output, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"pins: wrote {arguments.output}")


if __name__ == "__main__":
    main()
