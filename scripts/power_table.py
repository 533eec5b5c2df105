#!/usr/bin/env python3
"""Power breakdown of a level by group and by cell kind, from its sign-off run's power results.

  python3 scripts/power_table.py --level pair --signoff DIR [--netlist FILE] --run NAME --out FILE.rst --tsv FILE.tsv
  python3 scripts/power_table.py --level top --signoff DIR [--pair-signoff DIR] [--netlist FILE] --run NAME
                                 --out FILE.rst --tsv FILE.tsv
  python3 scripts/power_table.py --selftest

The power of each leaf instance comes from the run's power/instances.tsv (TT, on the workload). As sign-off does, a
macro named in the limits' power.macro_mw gets that many mW more, and a hardened partition counts with its own run's
figures (its report.json must be the one that the top's run read). Each instance goes to one group:
  1. physical cells (tap, fill, decap) are dropped, and the spare_* cells form "spare cells";
  2. clock cells: ICGs, clock buffers by name, and any cell that drives a net of the clock network, which runs from
     the clock ports through logic to register CLK pins and macro clock pins;
  3. registers, macros and other named cells by the NAMES rules below, the first that matches;
  4. other logic cells by the netlist: the group that most of the registers and macros reached forward from their
     outputs through logic belong to (ties: the first group in order); if none is reached, the same backward; if
     none either, "other logic". A macro reached counts for the group in ENDS, not its own, and the registers' scan
     pins (SI, SE) are not counted, so the scan-in and scan-enable buffers end in "other logic".
The group totals must add up to the run's power_mw within 0.01 mW, or the script fails.
"""

import argparse
import hashlib
import json
import re
import subprocess
import sys
import tempfile
import tomllib
from collections import Counter, defaultdict
from fnmatch import fnmatchcase
from pathlib import Path

REPO = Path(__file__).resolve().parent.parent
TOLERANCE_MW = 0.01
CLOCK_PORTS = ["clk", "ring_clk"]
# the run whose copies the self-test breaks
SELFTEST_RUN = "build/signoff/rfc_pair_lp"

# ASAP7 standard cells: the output pins and the clock pin (from the kit's LEF); macros' pins come from their Liberty
STD_OUTPUTS = {"Y", "Q", "QN", "GCLK", "CON", "SN", "H", "L"}
STD_CLOCK = "CLK"
SCAN_PINS = {"SI", "SE"}  # test-only register pins, which the walks do not count
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
REPAIR_BUFFERS = ["rebuffer*", "hold*", "input*", "output*", "split*", "load_slew*", "max_length*"]

GROUPS = {
    "pair": ["product tree and its pipeline", "adder tree", "tap lines", "reference delay line", "coefficient copies",
             "LMS read-modify-write", "error path and input registers", "register ring", "regfiles", "clock tree",
             "spare cells", "other logic"],
    "top": ["DC lanes", "broadcast buses and their repeaters", "capture", "capture RAMs", "register block",
            "partitions", "clock tree", "spare cells", "other logic"],
}
ESTIMATED = {"regfiles", "capture RAMs", "partitions"}

# (instance name glob, group): the first match wins. Spares and clock cells are taken out before these.
NAMES = {
    "pair": [
        ("u_ref_line.u_delay_ram.u_macro", "regfiles"),
        ("u_lms.u_coef_ram.u_macro", "regfiles"),
        ("u_fir.partial_q*", "product tree and its pipeline"),  # the first carry-save tree's stage registers
        ("u_fir.*", "adder tree"),  # reduced_q, corrected, valid_q, corrected_valid
        ("u_ref_line.digits_q*", "tap lines"),  # the filter's tap line of Booth digits
        ("u_ref_line.update_q*", "tap lines"),  # the update's tap line
        ("u_ref_line.*", "reference delay line"),  # reference_q, held, read_word, delayed, delayed_late, read and
                                                  # write addresses and enables, the regfile's write-mask ties
        ("u_lms.coefficients*", "coefficient copies"),
        ("u_lms.*", "LMS read-modify-write"),  # current, increment, write_*_q, previous_*, pointer, word_q, step_q,
                                               # access_*, fill_count, sweep*, the regfile's write-mask ties
        ("u_input.*", "error path and input registers"),  # cm_q, cm_out, differential_q and their valids
        ("u_ring_node.*", "register ring"),
        ("u_cfg_port.*", "register ring"),
        ("u_regs.*", "register ring"),
        ("u_core_reset.*", "register ring"),  # reset synchronizers
        ("u_ring_reset.*", "register ring"),
    ],
    "top": [
        ("u_capture.u_ram.u_ram?", "capture RAMs"),
        ("u_pair?", "partitions"),
        ("u_lane*", "DC lanes"),
        ("u_column*", "broadcast buses and their repeaters"),  # column stations: ref_in, ref_in_valid, lms_step
        ("u_eq*", "broadcast buses and their repeaters"),  # eq ports: the error in, the corrected sample out
        ("u_capture.*", "capture"),
        ("u_regs.*", "register block"),
        ("u_top_regs*", "register block"),
        ("u_ring_station*", "register block"),
        ("u_cfg_port.*", "register block"),
        ("u_ring_node.*", "register block"),
        ("u_step*", "register block"),  # step schedules
        ("u_core_reset_sync.*", "register block"),  # reset synchronizers
        ("u_ring_reset_sync.*", "register block"),
    ],
}
CLOCK_NAMES = ["clkbuf_*", "*_clock_buffer", "*.u_icg"]

# (macro instance glob, pin glob, group): what a logic cell that reaches the macro's pin counts for
ENDS = {
    "pair": [("u_ref_line.u_delay_ram.u_macro", "*", "reference delay line"),
             ("u_lms.u_coef_ram.u_macro", "*", "LMS read-modify-write")],
    "top": [("u_pair?", "ring_*", "register block"),
            ("u_pair?", "*", "broadcast buses and their repeaters"),
            ("u_capture.u_ram.u_ram?", "*", "capture")],
}


def fail(text):
    print(f"power table: FAIL {text}")
    sys.exit(1)


def step(text):
    print(f"power table: {text}", flush=True)


def read_text(path):
    try:
        return Path(path).read_text()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")


def read_report(path):
    try:
        report = json.loads(read_text(path))
        return report, report["figures"]
    except (ValueError, KeyError) as error:
        fail(f"{path}: not a sign-off report ({error})")


def read_instances(path):
    """[(instance, cell, [internal, switching, leakage, total] in mW)] from power/instances.tsv."""
    lines = read_text(path).splitlines()
    if not lines or lines[0].split("\t") != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
        fail(f"{path}: the header is not instance, cell, internal_w, switching_w, leakage_w, total_w")
    rows = []
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        try:
            if len(fields) != 6 or not fields[0] or not fields[1]:
                raise ValueError
            rows.append((fields[0], fields[1], [float(value) * 1e3 for value in fields[2:]]))
        except ValueError:
            fail(f"{path}:{number}: cannot parse '{line[:80]}'")
    return rows


def read_macro_pins(paths):
    """{master: {pin: (direction, is_clock)}} from the macros' Liberty files."""
    pins = {}
    pattern = r'(?<!\w)(cell|pin|bus)\s*\(\s*"?([^")]+?)"?\s*\)|direction\s*:\s*"?(\w+)|clock\s*:\s*true'
    for path in paths:
        cell = pin = None
        for match in re.finditer(pattern, read_text(path)):
            if match[1] == "cell":
                cell, pin = match[2], None
                pins[cell] = {}
            elif match[1]:
                pin = match[2].split("[")[0]
                pins[cell].setdefault(pin, ("input", False))
            elif pin and match[3]:
                pins[cell][pin] = (match[3], pins[cell][pin][1])
            elif pin:
                pins[cell][pin] = (pins[cell][pin][0], True)
    return pins


def read_netlist(path):
    """(ports, {instance: (master, {pin: [nets]})}) of a flat Verilog netlist, escaped names without the backslash."""
    source = re.sub(r"/\*.*?\*/|//[^\n]*|\(\*.*?\*\)", " ", read_text(path), flags=re.S)
    escaped = []
    source = re.sub(r"\\(\S+)", lambda match: escaped.append(match[1]) or f"@{len(escaped) - 1}", source)
    name = lambda text: re.sub(r"@(\d+)", lambda match: escaped[int(match[1])], text)
    ports, cells = set(), {}
    for statement in source.replace("endmodule", ";").split(";"):
        words = statement.split()
        if not words or words[0] in ("module", "wire"):
            continue
        if words[0] in ("input", "output", "inout"):
            ports |= {name(word.strip()) for word in re.sub(r"\[[^]]*\]", " ", statement).split(None, 1)[1].split(",")}
            continue
        match = re.match(r"\s*(\S+)\s+(\S+)\s*\((.*)\)\s*$", statement, re.S)
        if words[0] == "assign" or not match:
            fail(f"{path}: cannot take '{name(statement.strip())[:60]}'")
        pins = {}
        for pin, expression in re.findall(r"\.(\w+)\s*\(([^()]*)\)", match[3]):
            expression = re.sub(r"\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+", " ", expression)  # constants
            nets = re.findall(r"(@\d+|[A-Za-z_][\w$]*)(\s*\[\d+\])?", expression)
            pins[pin] = [name(net) + index.strip() for net, index in nets]
        cells[name(match[2])] = (name(match[1]), pins)
    return ports, cells


def matches(name, patterns):
    return any(fnmatchcase(name, pattern) for pattern in patterns)


def by_name(level, name):
    return next((group for pattern, group in NAMES[level] if fnmatchcase(name, pattern)), None)


class Netlist:
    """Drivers and sinks of each net, the kind of each cell, and the clock network."""

    def __init__(self, ports, cells, macro_pins):
        self.cells, self.kind, self.outputs, self.inputs = cells, {}, defaultdict(list), defaultdict(list)
        self.drivers, self.sinks = defaultdict(list), defaultdict(list)
        for instance, (master, pins) in cells.items():
            if master in macro_pins:
                self.kind[instance] = "macro"
            elif "_ASAP7_75t_" not in master:
                fail(f"{master} ({instance}) is neither an ASAP7 cell nor a macro with Liberty: its pins are unknown")
            elif master.startswith("ICG"):
                self.kind[instance] = "icg"
            else:
                self.kind[instance] = "register" if STD_CLOCK in pins else "logic"
            for pin, nets in pins.items():
                if master in macro_pins:
                    direction, clock = macro_pins[master].get(pin, ("input", False))
                else:
                    direction, clock = "output" if pin in STD_OUTPUTS else "input", pin == STD_CLOCK
                for net in nets:
                    if direction == "output":
                        self.outputs[instance].append(net)
                        self.drivers[net].append((instance, pin))
                    else:
                        self.sinks[net].append((instance, pin))
                        if not clock:
                            self.inputs[instance].append(net)
        # The clock network: from the clock ports through logic and ICGs, up to register and macro pins
        self.clock_nets, todo = set(), [port for port in CLOCK_PORTS if port in ports]
        while todo:
            net = todo.pop()
            if net not in self.clock_nets:
                self.clock_nets.add(net)
                todo += [out for instance, _ in self.sinks[net] if self.kind[instance] in ("logic", "icg")
                         for out in self.outputs[instance]]
        self.clock_cells = {instance for instance, kind in self.kind.items()
                            if kind == "icg" or any(net in self.clock_nets for net in self.outputs[instance])}

    def reach(self, start, forward, end_group):
        """Counter of groups over the registers and macro pins reached from start through logic cells."""
        ends, seen, todo = set(), {start}, [start]
        while todo:
            for net in (self.outputs if forward else self.inputs)[todo.pop()]:
                for other, pin in (self.sinks if forward else self.drivers)[net]:
                    if self.kind[other] == "macro" or self.kind[other] == "register" and pin not in SCAN_PINS:
                        ends.add((other, end_group(other, pin)))
                    elif self.kind[other] == "logic" and other not in seen and other not in self.clock_cells:
                        seen.add(other)
                        todo.append(other)
        return Counter(group for _, group in ends)

    def in_use(self, instance):
        """Whether a (spare) cell takes a signal: an input other than CLK, SE and SI that no tie cell drives."""
        if instance not in self.cells:
            return False
        return any(self.drivers[net] and not self.cells[self.drivers[net][0][0]][0].startswith("TIE")
                   for pin, nets in self.cells[instance][1].items()
                   if pin not in STD_OUTPUTS | SCAN_PINS | {STD_CLOCK} for net in nets)


def attribute(level, rows, net):
    """({instance: group} for all but the physical cells, the logic cells that reach several groups, notes)."""
    order = GROUPS[level]
    groups, mixed, unknown = {}, [], []

    def end_group(instance, pin):
        for pattern, pins, group in ENDS[level]:
            if fnmatchcase(instance, pattern) and fnmatchcase(pin, pins):
                return group
        return by_name(level, instance) or ("spare cells" if instance.startswith("spare_") else "other logic")

    for instance, cell, _ in rows:
        if PHYSICAL.match(cell):
            continue
        if instance.startswith("spare_"):
            groups[instance] = "spare cells"
        elif instance in net.clock_cells or matches(instance, CLOCK_NAMES):
            groups[instance] = "clock tree"
        elif by_name(level, instance):
            groups[instance] = by_name(level, instance)
        elif net.kind.get(instance) == "logic":
            found = net.reach(instance, True, end_group) or net.reach(instance, False, end_group)
            groups[instance] = max(found, key=lambda group: (found[group], -order.index(group)), default="other logic")
            if len(found) > 1:
                mixed.append(instance)
        else:
            groups[instance] = "other logic"
            unknown.append(instance)
    notes = [f"{len(unknown)} registers, macros or cells outside the netlist match no name and went to other logic: "
             f"{', '.join(unknown[:5])}"] if unknown else []
    return groups, mixed, notes


def add_up(rows, keys):
    """{key: [cells, internal, switching, leakage, total]} of the rows, keyed by keys[instance]."""
    sums = defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0])
    for instance, _, power in rows:
        if instance in keys:
            line = sums[keys[instance]]
            line[0] += 1
            line[1:] = [a + b for a, b in zip(line[1:], power)]
    return sums


def table(title, header, lines, widths):
    text = [f".. list-table:: {title}", "   :header-rows: 1", f"   :widths: {' '.join(map(str, widths))}", ""]
    for line in [header] + lines:
        text += [f"   * - {line[0]}"] + [f"     - {cell}".rstrip() for cell in line[1:]]
    return text + [""]


def run(arguments):
    level, signoff = arguments.level, Path(arguments.signoff)
    step(f"reading {signoff / 'report.json'}")
    report, figures = read_report(signoff / "report.json")
    if report.get("top") != {"pair": "rfc_pair", "top": "rfc_top"}[level]:
        fail(f"{signoff} signs off {report.get('top')}, not the {level} level")
    parts = ["power_mw", "clock_power_mw", "sequential_power_mw", "combinational_power_mw", "macro_power_mw"]
    if missing := [part for part in parts if part not in figures]:
        fail(f"{signoff / 'report.json'} has no {', '.join(missing)}")
    step(f"reading {signoff / 'power/instances.tsv'}")
    rows = read_instances(signoff / "power/instances.tsv")
    netlist = Path(arguments.netlist or signoff / "layout/final.v")
    step(f"reading the netlist {netlist}")
    ports, cells = read_netlist(netlist)
    libs = sorted((signoff / "power").glob("macro*.lib"))
    step(f"reading the macros' pins from {', '.join(path.name for path in libs) or 'no Liberty'} of the run")
    net = Netlist(ports, cells, read_macro_pins(libs))
    if lost := sorted(set(cells) - {instance for instance, _, _ in rows}):
        step(f"warning: {len(lost)} netlist instances have no power row, e.g. {lost[0]}")
    if extra := sorted({instance for instance, cell, _ in rows if not PHYSICAL.match(cell)} - set(cells)):
        step(f"warning: {len(extra)} power rows are not in the netlist, e.g. {extra[0]}")

    # What sign-off adds to macros: the limits' power.macro_mw, and a partition's own run
    limits = Path(arguments.limits or REPO / f"signoff/{report['top']}.limits.toml")
    step(f"reading power.macro_mw from {limits}")
    try:
        macro_mw = tomllib.loads(read_text(limits)).get("power", {}).get("macro_mw", {})
    except tomllib.TOMLDecodeError as error:
        fail(f"{limits}: {error}")
    added = {cell: [value, 0.0, 0.0, value] for cell, value in macro_mw.items()}
    if level == "top":
        pair = Path(arguments.pair_signoff or signoff.parent / signoff.name.replace("rfc_top", "rfc_pair"))
        step(f"reading the partition's own run {pair / 'report.json'}")
        _, pair_figures = read_report(pair / "report.json")
        read = {path: digest for path, digest in report.get("inputs", {}).items()
                if re.search(r"/rfc_pair[^/]*/report\.json$", path)}
        if hashlib.sha256((pair / "report.json").read_bytes()).hexdigest() not in read.values():
            fail(f"{pair / 'report.json'} is not the partition report that the top's run read "
                 f"({', '.join(read) or 'none listed'})")
        added["rfc_pair"] = [pair_figures[f"{part}power_mw"] for part in ("internal_", "switching_", "leakage_", "")]
    rows = [(instance, cell, [a + b for a, b in zip(power, added.get(cell, [0.0] * 4))])
            for instance, cell, power in rows]

    step("attributing the instances to groups by their names, the clock network and walks through the netlist")
    groups, mixed, notes = attribute(level, rows, net)
    sums = add_up(rows, groups)
    sums = {group: sums[group] for group in GROUPS[level]}
    total = sum(line[4] for line in sums.values())
    step(f"the groups add up to {total:.4f} mW, and sign-off's power_mw is {figures['power_mw']:.4f} mW")
    if abs(total - figures["power_mw"]) > TOLERANCE_MW:
        fail(f"the group totals add up to {total:.4f} mW, and sign-off's power_mw is {figures['power_mw']:.4f} mW "
             f"(more than {TOLERANCE_MW} mW apart)")
    mixed_mw = sum(power[3] for instance, _, power in rows if instance in mixed)
    notes.append(f"{len(mixed)} logic cells ({mixed_mw:.3f} mW) reach registers of more than one group and went to "
                 "the group of most of them")
    if spares := sorted(instance for instance in groups if instance.startswith("spare_") and net.in_use(instance)):
        spares_mw = sum(power[3] for instance, _, power in rows if instance in spares)
        notes.append(f"spare cells holds the {len(spares)} spares that an ECO put to use, {spares_mw:.3f} mW: "
                     f"{', '.join(spares)}")

    step("adding up by cell kind")
    kind_of = {}
    for instance, cell, _ in rows:
        if instance in groups:
            kind = net.kind.get(instance, "macro" if cell in added else "logic")
            kind_of[instance] = ("clock cells" if groups[instance] == "clock tree" else "macros" if kind == "macro"
                                 else "sequential" if kind == "register"
                                 else "repair buffers" if matches(instance, REPAIR_BUFFERS) else "other logic")
    kinds = add_up(rows, kind_of)
    kind_lines = [("sequential", kinds["sequential"], figures["sequential_power_mw"]),
                  ("clock cells", kinds["clock cells"], figures["clock_power_mw"]),
                  ("combinational", [a + b for a, b in zip(kinds["repair buffers"], kinds["other logic"])],
                   figures["combinational_power_mw"]),
                  ("of which repair buffers", kinds["repair buffers"], None),
                  ("of which other logic", kinds["other logic"], None),
                  ("macros", kinds["macros"], figures["macro_power_mw"])]
    for name, line, theirs in kind_lines:
        if theirs is not None:
            step(f"{name}: {line[4]:.4f} mW here, {theirs:.4f} mW in sign-off's own split")

    # The regfiles' clock pin energy: the first table after "clock : true" in their Liberty
    energy = sorted({float(value) for lib in map(read_text, libs) if "fakeregfile" in lib
                     for value in re.findall(r'clock\s*:\s*true\s*;.*?values\s*\(\s*"([\d.]+)', lib, re.S)})
    write(arguments, report, figures, sums, kind_lines, notes, energy, macro_mw, added.get("rfc_pair"))
    for note in notes:
        step(f"note: {note}")
    for group, line in sums.items():
        step(f"{group:36} {line[0]:6d} cells {line[4]:9.3f} mW {100 * line[4] / total:5.1f} %")
    step("PASS")


def write(arguments, report, figures, sums, kind_lines, notes, energy, macro_mw, partition):
    """Writes the RST tables and the TSV group table."""
    mw = lambda value: f"{value:.3f}"
    totals = [sum(line[column] for line in sums.values()) for column in range(5)]
    share = lambda value: f"{100 * value / totals[4]:.1f}"
    power = next((item["text"] for item in report.get("checks", {}).get("power", {}).get("items", [])
                  if item["name"] == "total"), "")
    text = [f".. Generated by ``python3 scripts/power_table.py {' '.join(sys.argv[1:])}``, from the sign-off run "
            f"{arguments.run} ({report['name']}, {arguments.signoff}).",
            "   Change the script or the run, not this file.", ""]
    lines = [[f"{group} (estimate)" if group in ESTIMATED else group, str(line[0])] + [mw(value) for value in line[1:]]
             + [share(line[4])] for group, line in sums.items()]
    lines.append(["**total** (estimate)", str(totals[0])] + [f"**{mw(value)}**" for value in totals[1:]] + ["100.0"])
    text += table(f"{report['top']} power by group, {arguments.run}" + (f" ({power})" if power else ""),
                  ["Group", "Cells", "Internal (mW)", "Switching (mW)", "Leakage (mW)", "Total (mW)", "Share (%)"],
                  lines, [34, 8, 12, 12, 12, 12, 10])
    text.append("The rows marked (estimate) rest on typical-only macro views.")
    if len(energy) == 1 and "period_clk_ns" in figures:
        text[-1] += (" Almost all of the regfiles' internal power is the energy of their two clock pins, "
                     f"{energy[0]:g} pJ on each rising and each falling edge in fakeregfile_*.lib, "
                     f"so a regfile whose pins take every edge of the {figures['period_clk_ns']:g} ns clock draws "
                     f"4 x {energy[0]:g} pJ a cycle, {4 * energy[0] / figures['period_clk_ns']:.3f} mW, and one whose "
                     "pins are gated draws that share of it which its gates pass.")
    text[-1] += " Sign-off's activity comes from a run without cell delays, so glitch power is left out."
    if macro_mw:
        text[-1] += (f" The capture RAMs count with the {' and '.join(f'{value:g}' for value in macro_mw.values())} mW "
                     "each of the limits' power.macro_mw (in the internal column) besides their view's leakage.")
    if partition:
        text[-1] += (f" Each partition counts with its own run's {partition[3]:.3f} mW, split as that run splits it, "
                     "which holds its regfiles' estimate.")
    text += ["", "Registers and named cells go by their name, clock cells by the clock network, and other logic to the "
             "group of the registers that it feeds (``scripts/power_table.py`` gives the rules). "
             + ". ".join(note[0].upper() + note[1:] for note in notes)
             + f". The groups add up to sign-off's power_mw, {figures['power_mw']:.3f} mW.", ""]
    lines = [[name, str(line[0])] + [mw(value) for value in line[1:]]
             + [share(line[4]), "" if theirs is None else mw(theirs)] for name, line, theirs in kind_lines]
    lines.append(["**total**", str(totals[0])] + [mw(value) for value in totals[1:]]
                 + ["100.0", mw(figures["power_mw"])])
    text += table(f"{report['top']} power by cell kind, {arguments.run}, against sign-off's own split",
                  ["Kind", "Cells", "Internal (mW)", "Switching (mW)", "Leakage (mW)", "Total (mW)", "Share (%)",
                   "Sign-off (mW)"], lines, [30, 8, 12, 12, 12, 12, 10, 12])
    text.append("Repair buffers are the cells named " + ", ".join(f"``{pattern}``" for pattern in REPAIR_BUFFERS) + ".")
    tsv = ["group\tcells\tinternal_mw\tswitching_mw\tleakage_mw\ttotal_mw\tshare_pct\testimate"]
    tsv += [f"{group}\t{line[0]}\t" + "\t".join(f"{value:.6f}" for value in line[1:])
            + f"\t{100 * line[4] / totals[4]:.3f}\t{'yes' if group in ESTIMATED else 'no'}"
            for group, line in sums.items()]
    for path, lines in ((arguments.out, text), (arguments.tsv, tsv)):
        if path:
            Path(path).parent.mkdir(parents=True, exist_ok=True)
            Path(path).write_text("\n".join(lines) + "\n")
            step(f"wrote {path}")


def selftest(arguments):
    """Runs the pair level on copies of a run: intact it must pass, without its largest standard cell's row it must
    fail the sum check, and with a garbled row it must fail to parse."""
    source = Path(arguments.signoff or SELFTEST_RUN).resolve()
    lines = read_text(source / "power/instances.tsv").splitlines(keepends=True)
    largest = max(read_instances(source / "power/instances.tsv"), key=lambda row: row[2][3] * ("_ASAP7_75t_" in row[1]))
    cases = [("intact", lines, 0, "PASS"),
             (f"without the row of {largest[0]} ({largest[2][3]:.4f} mW)",
              [line for line in lines if not line.startswith(largest[0] + "\t")], 1, "FAIL the group totals add up to"),
             ("with a garbled row", lines[:2] + [lines[2].replace("\t", " ", 1)] + lines[3:], 1, "cannot parse")]
    for name, content, code, expected in cases:
        with tempfile.TemporaryDirectory() as folder:
            copy = Path(folder)
            (copy / "power").mkdir()
            (copy / "layout").mkdir()
            (copy / "report.json").symlink_to(source / "report.json")
            (copy / "layout/final.v").symlink_to(source / "layout/final.v")
            for lib in (source / "power").glob("macro*.lib"):
                (copy / "power" / lib.name).symlink_to(lib)
            (copy / "power/instances.tsv").write_text("".join(content))
            step(f"selftest: {source}, instances.tsv {name}")
            command = [sys.executable, __file__, "--level", "pair", "--signoff", str(copy), "--run", "selftest",
                       "--out", str(copy / "power.rst"), "--tsv", str(copy / "power.tsv")]
            result = subprocess.run(command, capture_output=True, text=True)
        for line in result.stdout.splitlines():
            if "FAIL" in line or "add up to" in line or "PASS" in line:
                print(f"    {line}")
        if result.returncode != code or expected not in result.stdout:
            fail(f"selftest: instances.tsv {name} gave exit code {result.returncode}, expected {code} and '{expected}'")
    step("selftest: PASS (the intact table passes, the truncated one fails the sum check, the garbled one "
         "fails to parse)")


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--level", choices=["pair", "top"])
    parser.add_argument("--signoff", help="the level's sign-off run folder (report.json, power/, layout/)")
    parser.add_argument("--netlist", help="the final flat netlist (default: layout/final.v of the run)")
    parser.add_argument("--pair-signoff", help="top: the partition's sign-off run (default: the sibling rfc_pair run)")
    parser.add_argument("--limits", help="the limits with power.macro_mw (default: signoff/TOP.limits.toml)")
    parser.add_argument("--run", help="the run's name in the tables, e.g. release-1.4")
    parser.add_argument("--out", help="the RST file to write")
    parser.add_argument("--tsv", help="the TSV file of the group table to write")
    parser.add_argument("--selftest", action="store_true", help="check that a truncated instances.tsv fails")
    arguments = parser.parse_args()
    if arguments.selftest:
        selftest(arguments)
    elif not (arguments.level and arguments.signoff and arguments.run):
        parser.error("give --level, --signoff and --run (or --selftest)")
    else:
        run(arguments)


if __name__ == "__main__":
    main()
