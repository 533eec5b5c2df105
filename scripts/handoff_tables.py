#!/usr/bin/env python3
"""Writes the hand-off check's tables: port budgets, views against flat, clocks and scan chains."""

import argparse
import os
import re
import sys
import textwrap

MODES = ["func", "shift"]
CORNERS = ["slow", "fast"]
TAGS = {"slow": "SS", "fast": "FF"}
UNTIMED_REASONS = {
    "scan_out_clk func": "the top's constraints cut ``scan_out`` in ``func``",
    "scan_out_ring func": "the top's constraints cut ``scan_out`` in ``func``",
    "scan_control": "``scan_en`` and ``test_mode`` are held constant by case analysis in both modes",
    "resets hold": "the resets have no hold check, because they are released through synchronizers",
    "rst_n hold": "the resets have no hold check, because they are released through synchronizers",
    "ring_rst_n hold": "the resets have no hold check, because they are released through synchronizers",
}


def fail(text):
    print(f"tables: FAIL {text}")
    sys.exit(1)


def read_tsv(path):
    if not os.path.exists(path):
        fail(f"missing {path}")
    with open(path) as handle:
        return [line.rstrip("\n").split("\t") for line in handle if line.strip()]


def read_boundary(path):
    ports, slack = {}, {}
    for row in read_tsv(path):
        if row[1] == "ports":
            ports[row[0]] = row[2:]
        elif row[1] in ("setup", "hold"):
            if len(row) == 3 and row[2] == "untimed":
                slack[(row[0], row[1])] = None
            elif len(row) == 5:
                slack[(row[0], row[1])] = (float(row[2]), row[3], row[4])
            else:
                fail(f"{path}: unparsed row {row}")
        else:
            fail(f"{path}: unparsed row {row}")
    return ports, slack


def wrap(text):
    return textwrap.wrap(text, 88, break_on_hyphens=False)


def list_table(header, rows, widths):
    lines = [".. list-table::", "   :header-rows: 1", f"   :widths: {' '.join(str(width) for width in widths)}", ""]
    for row in [header] + rows:
        for index, cell in enumerate(row):
            lines.append(f"   {'*' if index == 0 else ' '} - {cell}")
    return lines


def header(generator_note):
    return wrap(generator_note) + [""]


def bus_names(ports):
    """Names the buses of a group once, with the pair index of a die port as P."""
    bases = []
    for port in ports:
        base = re.sub(r"^(adc|eq)\d_", r"\1P_", re.sub(r"\[\d+\]$", "", port))
        if base not in bases:
            bases.append(base)
    return ", ".join(f"``{base}``" for base in sorted(bases))


def short(pin):
    """The instance of a register's pin, or a port as it stands."""
    name = re.sub(r"\$_\w+", "", pin)
    return re.sub(r"/\w+$", "", name) if "." in name else name


def signed(value):
    return f"{value:+.1f}"


def budget_rows(check, level, sdc_path):
    """Budgets of each mode from the records of the constraints' commands."""
    budgets = {}
    for mode in MODES:
        records = read_tsv(os.path.join(check, f"budgets.{level}.{mode}.tsv"))
        entries, references = [], {}
        for row in records:
            line, command, fields = int(row[0]), row[1], row[2:]
            if command == "reference":
                references[fields[0]] = (fields[1], float(fields[2]), float(fields[3]))
            else:
                entries.append((line, command, fields))
        if set(references) != {"clk", "ring_clk"}:
            fail(f"budgets.{level}.{mode}.tsv lacks a clock reference")
        budgets[mode] = (entries, references)
    with open(sdc_path) as handle:
        sdc_lines = handle.read().splitlines()
    return budgets, sdc_lines


def options(fields):
    """Splits a command's fields into options with values, flags and the objects."""
    values, flags = {}, []
    index = 0
    while index < len(fields) - 1:
        field = fields[index]
        if field in ("-clock", "-reference_pin", "-max", "-min", "-lib_cell", "-pin", "-from", "-to"):
            values[field] = fields[index + 1]
            index += 2
        elif field.startswith("-"):
            flags.append(field)
            index += 1
        else:
            values.setdefault("value", field)
            index += 1
    return values, flags, fields[-1].split() if fields else []


def group_budget(ports, mode, budgets):
    """Delay, clock, driver or load and the lines that set them, for one group."""
    entries, references = budgets[mode]
    ports = set(ports)
    found = {"lines": [], "delay": {}, "clock": None, "driver": None, "load": None, "max_delay": None}
    for line, command, fields in entries:
        values, flags, objects = options(fields)
        if command in ("set_input_delay", "set_output_delay") and ports & set(objects):
            if not ports <= set(objects):
                fail(f"line {line} of the constraints splits a port group")
            sides = [side for side in ("max", "min") if "-" + side in values] or ["max", "min"]
            for side in sides:
                found["delay"][side] = (command, float(values.get("-" + side, values.get("value", "nan"))))
            found["clock"] = values["-clock"]
            found["lines"].append(line)
        elif command == "set_driving_cell" and ports & set(objects):
            found["driver"] = (values["-lib_cell"], line)
        elif command == "set_load" and ports & set(objects):
            found["load"] = (float(values["value"]), line)
        elif command == "set_max_delay" and "-from" in values and ports & set(values["-from"].split()):
            found["max_delay"] = (float(values["value"]), line)
            found["lines"].append(line)
        elif command == "set_false_path" and "-from" in values and ports & set(values["-from"].split()):
            found["lines"].append(line)
    return found, references


def port_budget_table(arguments, boundary, level):
    sdc_path = f"constraints/rfc_{level}.sdc"
    budgets, sdc_lines = budget_rows(arguments.check, level, sdc_path)
    ports_of = {group: ports for group, ports in boundary[("flat", "func", "slow")][0].items()
                if group.startswith("top_") == (level == "top")}
    rows = []
    for group, ports in ports_of.items():
        reason_key = group[len("top_"):] if level == "top" else group
        for mode in MODES:
            found, references = group_budget(ports, mode, budgets)
            direction = "input" if found["driver"] else "output"
            if found["delay"]:
                kinds = {command for command, _ in found["delay"].values()}
                if len(kinds) != 1:
                    fail(f"{group} has both input and output delays")
                delay = (f"{'input' if 'set_input_delay' in kinds else 'output'} "
                         f"{found['delay']['max'][1]:g} max, {found['delay']['min'][1]:g} min")
                clock = found["clock"]
                reference, slow, fast = references[clock]
                counted = f"``{clock}`` mean arrival, {slow:.1f} SS, {fast:.1f} FF"
                if found["max_delay"]:
                    delay += f", max_delay {found['max_delay'][0]:g}"
            elif found["max_delay"]:
                delay = f"max_delay {found['max_delay'][0]:g}"
                counted = "none, asynchronous"
            else:
                fail(f"no budget for {group} in mode {mode}")
            if direction == "input":
                outside = f"``{found['driver'][0]}``" if found["driver"] else "none"
            else:
                outside = f"{found['load'][0]:g} fF" if found["load"] else "none"
            lines = sorted(set(found["lines"]) | {found["driver"][1] if found["driver"] else found["load"][1]})
            for line in lines:
                if not 0 < line <= len(sdc_lines):
                    fail(f"line {line} is outside {sdc_path}")

            # slack of the group in flat timing, and the top's side of its worst setup path
            cells = []
            across = "none"
            for check_kind in ("setup", "hold"):
                parts = []
                for corner in CORNERS:
                    value = boundary[("flat", mode, corner)][1].get((group, check_kind))
                    if value is None:
                        reason = (UNTIMED_REASONS.get(f"{reason_key} {mode}") or UNTIMED_REASONS.get(reason_key)
                                  or UNTIMED_REASONS.get(f"{reason_key} {check_kind}"))
                        if not reason:
                            fail(f"{group} {check_kind} is untimed in {mode} at {corner} with no reason known")
                        parts.append("not timed")
                    else:
                        parts.append(signed(value[0]))
                        # The far end is the register across the boundary, outside
                        # the partition or inside the top.
                        if check_kind == "setup" and corner == "slow":
                            far_is_start = direction == "input" if level == "pair" else direction == "output"
                            across = short(value[1] if far_is_start else value[2])
                cells.append(" / ".join(parts))
            rows.append([bus_names(ports), mode, delay, counted, outside, ", ".join(str(line) for line in lines),
                         f"``{across}``" if across != "none" else "none", cells[0], cells[1]])
    notes = sorted({reason for key, reason in UNTIMED_REASONS.items()
                    if any(key.split()[0] == (group[len("top_"):] if level == "top" else group) for group in ports_of)})
    if level == "pair":
        source = f"the partition's constraints read on the layout of run {arguments.pair_run}"
        registers = "the partition's registers"
        far = ("The register across names the register or die pin of the top at the other end of the group's "
               "worst setup path at SS.")
        where = "at the partition pins, the worst over the four partitions,"
        column = "Register across"
    else:
        source = f"the top's constraints read on the layout of run {arguments.top_run}"
        registers = "the top's own registers"
        far = ("The register inside names the register at the inner end of the group's worst setup path at SS, "
               "in the top or in a partition.")
        where = "at the die pins"
        column = "Register inside"
    lines = header("This table is generated by ``scripts/handoff_tables.py`` (``make handoff-check``) from "
                   f"{source} and from flat timing of runs {arguments.pair_run} and {arguments.top_run}. Change "
                   "the scripts or the constraints, not the table.")
    lines += wrap(
        f"Delays are in ps and count from the mean arrival of the named clock at {registers}, given at SS and "
        f"FF. The budgets are those that ``{sdc_path}`` sets, read by wrapping its commands in a session on the "
        "final layout, and the lines are where they stand in that file. " + far + f" Slack is {where} in flat "
        "timing with the hand-off parasitics, at SS and FF.")
    lines += [""]
    if notes:
        lines += wrap("A slack reads 'not timed' where no constrained path crosses the group: " + "; ".join(notes)
                      + ".")
        lines += [""]
    lines += list_table(["Ports", "Mode", "Delay", "Counted from", "Driver or load", "Lines", column,
                         "Setup slack SS / FF", "Hold slack SS / FF"], rows, [16, 6, 12, 14, 12, 6, 16, 9, 9])
    return lines


def views_table(arguments, boundary):
    rows = []
    largest = 0.0
    for mode in MODES:
        for corner in CORNERS:
            views = boundary[("views", mode, corner)][1]
            flat = boundary[("flat", mode, corner)][1]
            for check_kind in ("setup", "hold"):
                differences = []
                worst_views, worst_flat = None, None
                for (group, kind), value in views.items():
                    if group == "design" or kind != check_kind:
                        continue
                    other = flat.get((group, kind))
                    if (value is None) != (other is None):
                        fail(f"{group} {kind} is timed in one view only, {mode} at {corner}")
                    if value is None:
                        continue
                    differences.append(abs(value[0] - other[0]))
                    worst_views = value[0] if worst_views is None else min(worst_views, value[0])
                    worst_flat = other[0] if worst_flat is None else min(worst_flat, other[0])
                largest = max([largest] + differences)
                rows.append([mode, TAGS[corner], check_kind, signed(views[("design", check_kind)][0]),
                             signed(flat[("design", check_kind)][0]), signed(worst_views), signed(worst_flat),
                             f"{max(differences):.1f}"])
    lines = header("This table is generated by ``scripts/handoff_tables.py`` (``make handoff-check``) from timing "
                   f"of runs {arguments.pair_run} and {arguments.top_run}. Change the scripts, not the table.")
    lines += wrap(
        "Slack is in ps. The views columns time the top's final netlist with each partition as its Liberty view "
        "of the corner, the flat columns read both levels' final netlists. Both take the hand-off parasitics and "
        "the top's constraints. The design's worst includes paths inside the partitions only in flat timing. "
        "The boundary columns are the worst over the port groups at the die pins and at the partition pins, and "
        "the last column the largest difference of one group between the two.")
    lines += [""]
    lines += list_table(["Mode", "Corner", "Check", "Design, views", "Design, flat", "Boundary, views",
                         "Boundary, flat", "Largest group difference"], rows, [8, 8, 8, 12, 12, 12, 12, 14])
    print(f"tables: views and flat differ by at most {largest:.1f} ps on a port group")
    return lines


def clock_figures(path):
    with open(path) as handle:
        text = handle.read()
    if "clock: PASS" not in text:
        fail(f"{path} has no PASS line")
    figures = {}
    for name, low, mean, high, skew in re.findall(
            r"^clock: (\w+) \d+ registers, insertion delay min ([\d.]+) mean ([\d.]+) max ([\d.]+) ps, "
            r"skew ([\d.]+) ps", text, re.M):
        figures[name] = (float(low), float(mean), float(high), float(skew))
    pins = {instance: float(time) for instance, time in
            re.findall(r"^clock: (u_pair\d)/clk arrives at ([\d.]+) ps", text, re.M)}
    if set(figures) != {"clk", "ring_clk"}:
        fail(f"{path}: unparsed clock figures")
    return figures, pins


def clocks_table(arguments):
    rows = []
    figures = {run: clock_figures(os.path.join(arguments.check, f"clock.{run}.log"))
               for run in ("rfc_top.slow", "rfc_top.fast", "rfc_pair.slow", "rfc_pair.fast")}
    for level in ("rfc_top", "rfc_pair"):
        for clock in ("clk", "ring_clk"):
            cells = []
            for corner in CORNERS:
                low, mean, high, skew = figures[f"{level}.{corner}"][0][clock]
                cells.append(f"{low:.1f} / {mean:.1f} / {high:.1f} ({skew:.1f})")
            rows.append([f"``{level}`` registers", f"``{clock}``", *cells])
    for corner_index, corner in enumerate(CORNERS):
        pins = figures[f"rfc_top.{corner}"][1]
        if len(pins) != 4:
            fail(f"clock.rfc_top.{corner}.log gives {len(pins)} partition clock pins")
    cells = []
    for corner in CORNERS:
        pins = figures[f"rfc_top.{corner}"][1]
        cells.append(f"{min(pins.values()):.1f} to {max(pins.values()):.1f}")
    rows.append(["``u_pairP/clk`` pins", "``clk``", *cells])
    cells = []
    for corner in CORNERS:
        pins = figures[f"rfc_top.{corner}"][1]
        inside = figures[f"rfc_pair.{corner}"][0]["clk"][1]
        cells.append(f"{min(pins.values()) + inside:.1f} to {max(pins.values()) + inside:.1f}")
    rows.append(["partition registers through the top", "``clk``", *cells])
    lines = header("This table is generated by ``scripts/handoff_tables.py`` (``make handoff-check``) from the clock "
                   f"report of each level on the final layouts of runs {arguments.pair_run} and {arguments.top_run}, "
                   "with the hand-off parasitics. Change the scripts, not the table.")
    lines += wrap(
        "Insertion is the late arrival of the rising edge at the registers' clock pins, in ps from the level's "
        "clock pin, as min / mean / max with the skew in parentheses. The top is timed with the partition's view "
        "of the corner. The last row adds the partition's mean insertion to the arrival at its ``clk`` pin.")
    lines += [""]
    lines += list_table(["Sinks", "Clock", "SS", "FF"], rows, [30, 14, 28, 28])
    return lines


def scan_table(arguments):
    path = os.path.join(arguments.check, "scan", "top.log")
    if not os.path.exists(path):
        fail(f"missing {path}")
    with open(path) as handle:
        text = handle.read()
    if not re.search(r"^scan: PASS", text, re.M):
        fail(f"{path} has no PASS line")
    chains = {int(bit): (clock, int(length)) for bit, clock, length in
              re.findall(r"^scan: chain (\d+) on (\w+): (\d+) flops", text, re.M)}
    starts = [int(bit) for bit in arguments.pair_chain_bits.split(",")]
    if sorted(chains) != list(range(len(chains))) or not starts or max(starts) + 6 != len(chains):
        fail(f"{path} gives chains {sorted(chains)}, which do not match partitions at bits {starts}")
    rows = []
    for bit, (clock, length) in sorted(chains.items()):
        owner = [(index, start) for index, start in enumerate(starts) if start <= bit < start + 6]
        if owner:
            level, chain = f"``u_pair{owner[0][0]}``", bit - owner[0][1]
        elif bit < min(starts):
            level, chain = "``rfc_top``", bit
        else:
            fail(f"chain {bit} belongs to no level")
        rows.append([f"{bit}", level, f"{chain}", f"``{clock}``", f"{length}"])
    lines = header("This table is generated by ``scripts/handoff_tables.py`` (``make handoff-check``) from the "
                   f"scan shift check on the final netlists of runs {arguments.pair_run} and {arguments.top_run}. "
                   "Change the scripts, not the table.")
    lines += wrap("Each chain was shifted through in the simulator, and its length is the number of flops that "
                  "the pattern passed. Bit is the index of ``scan_in`` and ``scan_out`` at the die pins.")
    lines += [""]
    lines += list_table(["Bit", "Level", "Chain of the level", "Clock", "Flops"], rows, [10, 20, 20, 20, 10])
    return lines


def crosscheck_table(arguments, boundary):
    rows = []
    for mode in MODES:
        for corner in CORNERS:
            path = os.path.join(arguments.check, "flat", f"{mode}.{corner}.log")
            if not os.path.exists(path):
                fail(f"missing {path}")
            with open(path) as handle:
                found = re.search(rf"^flat: PASS {mode}\.{corner} setup (-?[\d.]+) ps, hold (-?[\d.]+) ps, across the "
                                  r"boundary (-?[\d.]+) and (-?[\d.]+) ps", handle.read(), re.M)
            if not found:
                fail(f"{path} has no PASS line")
            slack = boundary[("flat", mode, corner)][1]
            across = {kind: min(value[0] for (group, check_kind), value in slack.items()
                                if check_kind == kind and group != "design" and not group.startswith("top_")
                                and value is not None)
                      for kind in ("setup", "hold")}
            open_timer = [float(value) for value in found.groups()]
            layout_tool = [slack[("design", "setup")][0], slack[("design", "hold")][0], across["setup"],
                           across["hold"]]
            rows.append([mode, TAGS[corner]] + [f"{signed(tool)} / {signed(other)}"
                                                for tool, other in zip(layout_tool, open_timer)])
    lines = header("This table is generated by ``scripts/handoff_tables.py`` (``make handoff-crosscheck``) from "
                   f"flat timing of runs {arguments.pair_run} and {arguments.top_run}. Change the scripts, not the "
                   "table.")
    lines += wrap(
        "Slack is in ps, each cell giving the layout tool's figure of ``make handoff-check`` and then that of "
        "``scripts/flat_timing.tcl`` in the open timer, on the same final netlists, hand-off parasitics and "
        "constraints. Across the boundary is the worst path through a pin of a partition.")
    lines += [""]
    lines += list_table(["Mode", "Corner", "Worst setup", "Worst hold", "Setup across the boundary",
                         "Hold across the boundary"], rows, [10, 10, 20, 20, 20, 20])
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--check", required=True, help="folder of the check's results")
    parser.add_argument("--pair-run", required=True)
    parser.add_argument("--top-run", required=True)
    parser.add_argument("--pair-chain-bits", help="first die bit of each partition's chains")
    parser.add_argument("--crosscheck", action="store_true", help="write only the table against the open timer")
    parser.add_argument("--out", required=True, help="folder of the tables")
    arguments = parser.parse_args()

    boundary = {}
    for view in ("views", "flat"):
        for mode in MODES:
            for corner in CORNERS:
                boundary[(view, mode, corner)] = read_boundary(
                    os.path.join(arguments.check, f"boundary.{view}.{mode}.{corner}.tsv"))
    for mode in MODES:
        for corner in CORNERS:
            for check_kind in ("setup", "hold"):
                views = boundary[("views", mode, corner)][1][("design", check_kind)][0]
                flat = boundary[("flat", mode, corner)][1][("design", check_kind)][0]
                print(f"tables: {mode} {TAGS[corner]} worst {check_kind}, top on views {views:+.1f} ps, "
                      f"flat {flat:+.1f} ps")
    os.makedirs(arguments.out, exist_ok=True)
    if arguments.crosscheck:
        path = os.path.join(arguments.out, "flat_crosscheck.rst")
        with open(path, "w") as handle:
            handle.write("\n".join(crosscheck_table(arguments, boundary)) + "\n")
        print(f"tables: wrote {path}")
        return
    if not arguments.pair_chain_bits:
        fail("give --pair-chain-bits")
    for name, lines in (("port_budgets_pair.rst", port_budget_table(arguments, boundary, "pair")),
                        ("port_budgets_top.rst", port_budget_table(arguments, boundary, "top")),
                        ("views_flat.rst", views_table(arguments, boundary)),
                        ("clocks.rst", clocks_table(arguments)),
                        ("scan_chains.rst", scan_table(arguments))):
        path = os.path.join(arguments.out, name)
        with open(path, "w") as handle:
            handle.write("\n".join(lines) + "\n")
        print(f"tables: wrote {path}")


if __name__ == "__main__":
    main()
