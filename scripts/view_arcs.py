#!/usr/bin/env python3
"""Compares the partition's Liberty views of the three corners."""

import argparse
import bisect
import re
import sys
import textwrap

CORNERS = ["slow", "typical", "fast"]
TAGS = {"slow": "SS", "typical": "TT", "fast": "FF"}
# Tables are read at a clock and data slew of 20 ps and at the 5 fF load of
# the constraints' set_load.
SLEW = 20.0
LOAD = 5.0


def fail(text):
    print(f"views: FAIL {text}")
    sys.exit(1)


class Group:
    def __init__(self, kind, name):
        self.kind, self.name = kind, name
        self.attributes, self.complex, self.groups = {}, {}, []

    def find(self, kind):
        return [group for group in self.groups if group.kind == kind]


def parse_liberty(path):
    with open(path) as handle:
        text = re.sub(r"/\*.*?\*/", "", handle.read(), flags=re.S).replace("\\\n", " ")
    token = re.compile(r'\s*(?:(\w+)\s*\(([^)]*)\)\s*\{|(\w+)\s*:\s*("[^"]*"|[^;]*);|(\w+)\s*\(([^)]*)\)\s*;|(\}))')
    root = Group("root", "")
    stack = [root]
    position = 0
    while True:
        match = token.match(text, position)
        if not match:
            if text[position:].strip():
                fail(f"{path}: cannot read from '{text[position:position + 40].strip()}'")
            break
        position = match.end()
        if match.group(1):
            group = Group(match.group(1), match.group(2).strip().strip('"'))
            stack[-1].groups.append(group)
            stack.append(group)
        elif match.group(3):
            stack[-1].attributes[match.group(3)] = match.group(4).strip().strip('"')
        elif match.group(5):
            stack[-1].complex.setdefault(match.group(5), []).append(match.group(6))
        else:
            stack.pop()
    return root


def numbers(text):
    return [float(value) for value in text.replace('"', " ").replace(",", " ").split()]


def interpolate(axis, values, point):
    if len(axis) == 1:
        return values[0]
    index = min(max(bisect.bisect_left(axis, point) - 1, 0), len(axis) - 2)
    low, high = axis[index], axis[index + 1]
    share = (point - low) / (high - low)
    return values[index] + share * (values[index + 1] - values[index])


def table_value(table, templates, first, second):
    template = templates.get(table.name)
    axes = {}
    for key in ("index_1", "index_2"):
        source = table.complex.get(key) or (template.complex.get(key) if template else None)
        if source:
            axes[key] = numbers(source[0])
    values = numbers(table.complex["values"][0])
    if "index_2" not in axes:
        return interpolate(axes["index_1"], values, first)
    width = len(axes["index_2"])
    rows = [interpolate(axes["index_2"], values[row * width:(row + 1) * width], second)
            for row in range(len(axes["index_1"]))]
    return interpolate(axes["index_1"], rows, first)


def pins_of(cell):
    for pin in cell.find("pin"):
        yield pin.name, pin
    for bus in cell.find("bus"):
        for pin in bus.find("pin"):
            yield pin.name, pin


def figures(path):
    library = parse_liberty(path).groups[0]
    templates = {group.name: group for group in library.groups if group.kind == "lu_table_template"}
    cells = library.find("cell")
    if len(cells) != 1:
        fail(f"{path} holds {len(cells)} cells")
    result = {"voltage": float(library.attributes["nom_voltage"]),
              "temperature": float(library.attributes["nom_temperature"])}
    found = {}

    def keep(key, value, pin, larger):
        if key not in found or (value > found[key][0]) == larger:
            found[key] = (value, pin)

    for name, pin in pins_of(cells[0]):
        for timing in pin.find("timing"):
            kind = timing.attributes.get("timing_type")
            clock = timing.attributes.get("related_pin", name)
            tables = {group.kind: group for group in timing.groups}
            if kind in ("min_clock_tree_path", "max_clock_tree_path"):
                value = max(table_value(tables[key], templates, SLEW, LOAD) for key in ("cell_rise", "cell_fall")
                            if key in tables)
                keep(f"{clock} {kind}", value, name, True)
            elif kind == "rising_edge":
                value = max(table_value(tables[key], templates, SLEW, LOAD) for key in ("cell_rise", "cell_fall")
                            if key in tables)
                # The group with an sdf_cond holds the early times.
                if "sdf_cond" in timing.attributes:
                    keep(f"{clock} output early", value, name, False)
                else:
                    keep(f"{clock} output late", value, name, True)
            elif kind in ("setup_rising", "hold_rising"):
                value = max(table_value(tables[key], templates, SLEW, SLEW)
                            for key in ("rise_constraint", "fall_constraint") if key in tables)
                keep(f"{clock} {kind}", value, name, True)
    result.update(found)
    return result


def check_sessions(logs, views_sdc):
    with open(views_sdc) as handle:
        if re.search(r"^\s*set_driving_cell", handle.read(), re.M):
            fail(f"{views_sdc} sets a driving cell")
    for corner, log in zip(CORNERS, logs):
        with open(log) as handle:
            text = handle.read()
        read = set(re.findall(r"_(SS|TT|FF)_nldm", text))
        if read != {TAGS[corner]}:
            fail(f"{log}: the {corner} session read the libraries of {sorted(read) or 'no corner'}")
        if "set_driving_cell" in text:
            fail(f"{log} mentions set_driving_cell")
    print(f"views: each view was written in a session with its own corner alone, from {views_sdc}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--libs", nargs=3, required=True, help="slow, typical and fast views")
    parser.add_argument("--logs", nargs=3, required=True, help="the sessions' logs in the same order")
    parser.add_argument("--sdc", required=True, help="the constraints that the views were written from")
    parser.add_argument("--run", required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    check_sessions(arguments.logs, arguments.sdc)
    views = dict(zip(CORNERS, (figures(path) for path in arguments.libs)))
    rows = [("supply", "voltage", "{:.2f} V"), ("temperature", "temperature", "{:.0f} C")]
    for clock in ("clk", "ring_clk"):
        rows += [
            (f"``{clock}`` insertion, latest", f"{clock} max_clock_tree_path", "{:.1f}"),
            (f"``{clock}`` insertion, earliest", f"{clock} min_clock_tree_path", "{:.1f}"),
            (f"``{clock}`` to output, latest", f"{clock} output late", "{:.1f}"),
            (f"``{clock}`` to output, earliest", f"{clock} output early", "{:.1f}"),
            (f"setup to ``{clock}``, largest", f"{clock} setup_rising", "{:.1f}"),
            (f"hold to ``{clock}``, largest", f"{clock} hold_rising", "{:.1f}"),
        ]
    faults = []
    lines = []
    for label, key, form in rows:
        cells = []
        for corner in CORNERS:
            if key not in views[corner]:
                fail(f"the {corner} view has no {key} arc")
            value = views[corner][key]
            if isinstance(value, tuple):
                cells.append(form.format(value[0]) + f" (``{value[1]}``)")
            else:
                cells.append(form.format(value))
        lines.append((label, *cells))
        print(f"views: {label.replace('``', '')}: " + ", ".join(f"{corner} {cell.replace('``', '')}"
                                                          for corner, cell in zip(CORNERS, cells)))

    # Each view must be faster than the one before it in every delay.
    for key in [row[1] for row in rows[2:] if "setup" not in row[1] and "hold" not in row[1]]:
        slow, typical, fast = (views[corner][key][0] for corner in CORNERS)
        if not slow > typical > fast:
            faults.append(f"{key} is {slow:.1f}, {typical:.1f} and {fast:.1f} ps at slow, typical and fast")
    if views["fast"]["clk output late"][0] >= views["slow"]["clk output early"][0]:
        faults.append("the fast view's latest clock-to-output reaches the slow view's earliest")
    for fault in faults:
        print(f"views: FAIL {fault}")
    if faults:
        sys.exit(1)

    header = ("Arc", "Slow (SS)", "Typical (TT)", "Fast (FF)")
    widths = [max(len(str(row[column])) for row in lines + [header]) for column in range(4)]
    rule = " ".join("=" * width for width in widths)
    text = []
    text += textwrap.wrap(
        "This table is generated by ``scripts/view_arcs.py`` from the Liberty views of run "
        f"{arguments.run} (``make handoff``). Change the script or the views, not the table.", 88, break_on_hyphens=False) + [""]
    text += textwrap.wrap(
        f"Times are in ps, read at a clock and data slew of {SLEW:.0f} ps and an output load of {LOAD:.0f} fF, "
        "and each is the worst pin of its kind, named in parentheses. Insertion is the model's clock tree path "
        "from the clock pin to the registers. The script fails unless every delay falls from slow to typical "
        "to fast, and unless the fast view's latest clock-to-output stays below the slow view's earliest.",
        88, break_on_hyphens=False) + [""]
    text += [rule, " ".join(item.ljust(width) for item, width in zip(header, widths)).rstrip(), rule]
    text += [" ".join(str(item).ljust(width) for item, width in zip(row, widths)).rstrip() for row in lines]
    text += [rule]
    with open(arguments.out, "w") as handle:
        handle.write("\n".join(text) + "\n")
    print(f"views: PASS, wrote {arguments.out}")


if __name__ == "__main__":
    main()
