#!/usr/bin/env python3
"""Spare table of a level"""

import argparse
import math
import re
import sys
import textwrap

# the spare rules' name pattern (scripts/spare_check.tcl)
SPARE_NAME = re.compile(r"^spare_([a-z0-9]+)_([a-z0-9]+)_(\d+)$")
# physical cells that are no cells of the logic
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
FILL = re.compile(r"^(FILLER|DECAP)")
ROTATED = {"E", "W", "FE", "FW"}


def fail(text):
    print(f"spare table: FAIL {text}")
    sys.exit(1)


def read_lefs(paths, dbu):
    """Masters' sizes in dbu and macro class, and the sites' sizes."""
    masters = {}
    sites = {}
    for path in paths:
        try:
            with open(path) as handle:
                text = handle.read()
        except OSError as error:
            fail(f"cannot read {path}: {error}")
        for kind, name, body in re.findall(r"^\s*(MACRO|SITE)\s+(\S+)\s*\n(.*?)^\s*END\s+\2\s*$", text,
                                           re.M | re.S):
            size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", body, re.M)
            if not size:
                continue
            width = round(float(size.group(1)) * dbu)
            height = round(float(size.group(2)) * dbu)
            if kind == "SITE":
                sites[name] = (width, height)
            else:
                block = re.search(r"^\s*CLASS\s+BLOCK\b", body, re.M) is not None
                masters[name] = (width, height, block)
    return masters, sites


def read_def(path):
    """The DEF's units, design, rows and components in their order."""
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    units = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
    design = re.search(r"^\s*DESIGN\s+(\S+)\s*;", text, re.M)
    section = re.search(r"^\s*COMPONENTS\s+(\d+)\s*;(.*?)^\s*END\s+COMPONENTS", text, re.M | re.S)
    if not units or not design or not section:
        fail(f"{path} gives no UNITS, DESIGN or COMPONENTS section")
    rows = []
    for row in re.finditer(r"^\s*ROW\s+(\S+)\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+(\S+)"
                           r"(?:\s+DO\s+(\d+)\s+BY\s+(\d+)(?:\s+STEP\s+(\d+)\s+(\d+))?)?\s*;", text, re.M):
        name, site, x, y, orient, nx, ny, sx, sy = row.groups()
        rows.append((site, int(nx or 1), int(ny or 1), int(sx or 0), int(sy or 0)))
    components = []
    # A component runs from its '-' to its ';', over as many lines as it takes.
    for statement in section.group(2).split(";"):
        tokens = statement.split()
        if not tokens:
            continue
        if tokens[0] != "-" or len(tokens) < 3:
            fail(f"{path}: unparsed component '{' '.join(tokens)[:80]}'")
        name, master = tokens[1], tokens[2]
        status, x, y, orient = "UNPLACED", 0, 0, "N"
        for index, token in enumerate(tokens):
            if token in ("PLACED", "FIXED", "COVER") and index + 5 < len(tokens) and tokens[index + 1] == "(":
                status = token
                x, y = int(tokens[index + 2]), int(tokens[index + 3])
                orient = tokens[index + 5]
            elif token == "UNPLACED":
                status = token
        components.append((name, master, status, x, y, orient))
    if len(components) != int(section.group(1)):
        fail(f"{path}: COMPONENTS gives {section.group(1)}, the section holds {len(components)}")
    return int(units.group(1)), design.group(1), rows, components


def plan_reach(path):
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    reach = re.search(r"^\s*set\s+spare_reach_um\s+([\d.]+)", text, re.M)
    if not reach:
        fail(f"{path} sets no spare_reach_um")
    return float(reach.group(1))


def wrap(text):
    return textwrap.wrap(text, 88, break_on_hyphens=False) + [""]


def list_table(header, rows, widths):
    lines = [".. list-table::", "   :header-rows: 1", f"   :widths: {' '.join(str(width) for width in widths)}", ""]
    for row in [header] + rows:
        for index, cell in enumerate(row):
            lines.append(f"   {'*' if index == 0 else ' '} - {cell}")
    return lines + [""]


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("def_file", metavar="DEF", help="the level's DEF")
    parser.add_argument("run", metavar="RUN", help="the run that laid the DEF out")
    parser.add_argument("--lef", action="append", required=True, help="a LEF of the level's masters")
    parser.add_argument("--core", help="the core, x0 y0 x1 y1 in um; the rows' summed area if not given")
    parser.add_argument("--plan", help="the level's spare plan, for its spare_reach_um")
    parser.add_argument("--command", default="", help="the command that runs this script, for the table's head")
    parser.add_argument("--out", help="the RST file; standard output if not given")
    arguments = parser.parse_args()

    dbu, design, def_rows, components = read_def(arguments.def_file)
    masters, sites = read_lefs(arguments.lef, dbu)
    missing = sorted({master for _, master, *_ in components if master not in masters})
    if missing:
        fail(f"no LEF gives the masters {', '.join(missing[:5])}")

    def box(component):
        name, master, status, x, y, orient = component
        width, height, _ = masters[master]
        if orient in ROTATED:
            width, height = height, width
        return x, y, x + width, y + height

    def area(master):
        width, height, _ = masters[master]
        return width * height / dbu / dbu

    # spare cells by cluster and kind, in the DEF's order as the rules take them
    clusters = {}
    kinds = {}
    spare_area = 0.0
    spare_count = 0
    logic = []
    logic_area = 0.0
    tap_area = 0.0
    macro_area = 0.0
    unnamed = []
    unplaced = []
    for component in components:
        name, master, status, *_ = component
        block = masters[master][2]
        if name.startswith("spare_"):
            match = SPARE_NAME.match(name)
            if not match:
                unnamed.append(name)
                continue
            cluster, kind, _ = match.groups()
            clusters.setdefault(cluster, []).append(component)
            kinds.setdefault(kind, {}).setdefault(master, {}).setdefault(cluster, 0)
            kinds[kind][master][cluster] += 1
            spare_area += area(master)
            spare_count += 1
        elif block:
            macro_area += area(master)
        elif master.startswith("TAPCELL"):
            tap_area += area(master)
        elif FILL.match(master):
            pass
        else:
            logic.append(component)
            logic_area += area(master)
            if status == "UNPLACED":
                unplaced.append(name)
    if unnamed:
        fail(f"{len(unnamed)} cells named spare_* are of no cluster and kind, such as {unnamed[0]}")
    if not clusters:
        fail(f"{arguments.def_file} holds no spare cell")
    if unplaced:
        fail(f"{len(unplaced)} cells of the logic are unplaced, such as {unplaced[0]}")

    # Each cluster's place is the mean of its cells' centres, and each cell's
    # the centre of its box, in dbu as in the rules.
    places = []
    for cluster, members in clusters.items():
        sum_x = 0.0
        sum_y = 0.0
        for member in members:
            x0, y0, x1, y1 = box(member)
            sum_x += (x0 + x1) / 2.0
            sum_y += (y0 + y1) / 2.0
        places.append((cluster, sum_x / len(members), sum_y / len(members)))
    reach = 0.0
    farthest = ""
    farthest_cluster = ""
    for component in logic:
        x0, y0, x1, y1 = box(component)
        x = (x0 + x1) / 2.0
        y = (y0 + y1) / 2.0
        nearest = 1e30
        nearest_cluster = ""
        for cluster, px, py in places:
            distance = math.hypot(px - x, py - y)
            if distance < nearest:
                nearest = distance
                nearest_cluster = cluster
        if nearest > reach:
            reach = nearest
            farthest = component[0]
            farthest_cluster = nearest_cluster
    reach /= dbu

    # utilization
    if arguments.core:
        try:
            x0, y0, x1, y1 = (float(value) for value in arguments.core.split())
        except ValueError:
            fail(f"--core '{arguments.core}' is not four numbers")
        base_area = (x1 - x0) * (y1 - y0)
        used = logic_area + tap_area + macro_area
        base_text = (f"the core of {x1 - x0:.3f} x {y1 - y0:.3f} um ({base_area:.1f} um2), with every cell, tap "
                     "and macro as the stage report and the floorplan check count them")
    else:
        base_area = 0.0
        for site, nx, ny, sx, sy in def_rows:
            if site not in sites:
                fail(f"no LEF gives the site {site}")
            site_width, site_height = sites[site]
            width = (nx - 1) * sx + site_width if nx > 1 else site_width
            height = (ny - 1) * sy + site_height if ny > 1 else site_height
            base_area += width * height / dbu / dbu
        used = logic_area + tap_area
        base_text = (f"the summed area of the level's {len(def_rows)} rows ({base_area:.1f} um2), with the cells "
                     "and taps but no macro, as the top's row report counts them")
    if base_area <= 0:
        fail("the utilization's area is empty")

    # the table
    tie_kinds = sorted(kind for kind in kinds if kind.startswith("tie"))
    gate_kinds = sorted((kind for kind in kinds if kind not in tie_kinds),
                        key=lambda kind: (-sum(sum(c.values()) for c in kinds[kind].values()), kind))

    def kind_row(kind):
        rows = []
        for master, per_cluster in sorted(kinds[kind].items()):
            counts = sorted(set(per_cluster.values()))
            per = str(counts[0]) if len(counts) == 1 else f"{counts[0]} to {counts[-1]}"
            total = sum(per_cluster.values())
            rows.append([f"``{kind}``", f"``{master}``", per, str(total), str(len(per_cluster)),
                         f"{total * area(master):.2f}"])
        return rows

    table = []
    for kind in gate_kinds + tie_kinds:
        table += kind_row(kind)
    sizes = sorted({len(members) for members in clusters.values()})
    per_total = str(sizes[0]) if len(sizes) == 1 else f"{sizes[0]} to {sizes[-1]}"
    table.append(["total", "every kind and tie cell", per_total, str(spare_count), str(len(clusters)), f"{spare_area:.2f}"])

    logic_count = len(logic)
    plan_text = ""
    if arguments.plan:
        allowed = plan_reach(arguments.plan)
        plan_text = f", the plan allows {allowed:.1f} um"
    figures = [
        ["Clusters", f"{len(clusters)}: {', '.join(sorted(clusters))}"],
        ["Spare and tie cells", f"{spare_count}, {spare_area:.2f} um2"],
        ["Logic cells without spares", f"{logic_count}, {logic_area:.2f} um2"],
        ["Cells with spares", f"{logic_count + spare_count}, {logic_area + spare_area:.2f} um2"],
        ["Spare share", f"{100.0 * spare_count / logic_count:.2f}% of the logic's cells, "
                        f"{100.0 * spare_count / (logic_count + spare_count):.2f}% of all cells with spares"],
        ["Utilization without spares", f"{100.0 * used / base_area:.2f}%"],
        ["Utilization with spares", f"{100.0 * (used + spare_area) / base_area:.2f}%"],
        ["Largest distance to a cluster", f"{reach:.1f} um, from ``{farthest}`` to cluster "
                                          f"``{farthest_cluster}``{plan_text}"],
    ]

    command = f" (``{arguments.command}``)" if arguments.command else ""
    lines = wrap(f"This table is generated by ``scripts/spare_table.py``{command} from "
                 f"``{arguments.def_file}``, the {design} layout of run {arguments.run}. Change the script, the "
                 "plan or the layout, not the table.")
    lines += wrap("A row gives a kind of spare cell, its master, how many of it each cluster holds, the level's "
                  "total, the clusters that hold it and their area in um2. Tie cells follow the gates, and the "
                  "last row sums them all. Spares are the cells named spare_CLUSTER_KIND_INDEX.")
    lines += list_table(["Kind", "Master", "Per cluster", "Total", "Clusters", "Area (um2)"], table,
                        [12, 30, 12, 10, 10, 12])
    lines += wrap("The logic's cells are all cells but the spares, the macros and the tap, fill and decap cells. "
                  f"Utilization is of {base_text}; fill and decap cells count in neither figure. The distance "
                  "runs from the centre of each cell of the logic to the nearest cluster's middle, the mean of "
                  "its cells' centres, as the spare rules of ``scripts/spare_check.tcl`` measure it.")
    lines += list_table(["Figure", "Value"], figures, [30, 70])
    text = "\n".join(lines).rstrip("\n") + "\n"
    if arguments.out:
        with open(arguments.out, "w") as handle:
            handle.write(text)
        print(f"spare table: wrote {arguments.out}, {len(clusters)} clusters, {spare_count} spare and tie cells, "
              f"largest distance {reach:.1f} um ({farthest})")
    else:
        sys.stdout.write(text)


if __name__ == "__main__":
    main()
