#!/usr/bin/env python3
# SLVT share of a level

import argparse
import gzip
import re
import sys
from collections import Counter

FLAVOUR = re.compile(r"_ASAP7_75t_(R|L|SL|SRAM)$")
KIT_CELL = re.compile(r"_ASAP7_75t_")
PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|DECAP)")
INSTANCE = re.compile(r"^\s*([\w$@]+)\s+(?:#\s*\(.*?\)\s*)?([\w$@\[\]]+)\s*\(", re.S)
KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "reg", "logic", "tri", "assign", "supply0",
            "supply1", "parameter", "localparam", "defparam"}


def fail(message):
    print(f"slvt: {message}")
    print("slvt: FAIL")
    sys.exit(1)


def open_text(path):
    try:
        if path.endswith(".gz"):
            return gzip.open(path, "rt")
        return open(path)
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")


def read_verilog(path):
    """Returns each module's instances as (master, name) pairs."""
    with open_text(path) as text:
        source = text.read()

    # Strip comments and attributes, and hide escaped names, which may hold any character
    source = re.sub(r"/\*.*?\*/|//[^\n]*|\(\*.*?\*\)", " ", source, flags=re.S)
    escaped = []
    source = re.sub(r"\\\S+", lambda match: escaped.append(match.group(0)) or f"@{len(escaped) - 1}", source)
    source = re.sub(r"\bendmodule\b", "endmodule;", source)

    modules = {}
    current = None
    for statement in source.split(";"):
        words = statement.split()
        if not words:
            continue
        if words[0] == "module":
            current = re.match(r"\s*module\s+([\w$@]+)", statement).group(1)
            current = re.sub(r"@(\d+)", lambda match: escaped[int(match.group(1))], current)
            modules[current] = []
        elif words[0] == "endmodule":
            current = None
        elif current is None:
            fail(f"{path}: text outside a module: '{statement.strip()[:60]}'")
        elif words[0] not in KEYWORDS:
            match = INSTANCE.match(statement)
            if not match:
                fail(f"{path}: unparsed statement in {current}: '{statement.strip()[:60]}'")
            master = re.sub(r"@(\d+)", lambda found: escaped[int(found.group(1))], match.group(1))
            modules[current].append((master, match.group(2)))
    return modules


def count_verilog(path, top):
    modules = read_verilog(path)
    if not modules:
        fail(f"{path} holds no module")
    if top is None:
        used = {master for instances in modules.values() for master, _ in instances}
        tops = [name for name in modules if name not in used]
        if len(tops) != 1:
            fail(f"{path}: give --top, the file has {len(tops)} top modules")
        top = tops[0]
    if top not in modules:
        fail(f"{path} has no module {top}")

    # Expand submodules of this file, since they belong to the same level
    masters = Counter()
    pending = [top]
    while pending:
        for master, _ in modules[pending.pop()]:
            if master in modules:
                pending.append(master)
            else:
                masters[master] += 1
    return top, masters


def count_def(path):
    masters = Counter()
    design = None
    inside = False
    declared = None
    with open_text(path) as text:
        for line in text:
            words = line.split()
            if not words:
                continue
            if words[0] == "DESIGN" and len(words) > 1:
                design = words[1]
            elif words[0] == "COMPONENTS":
                inside = True
                declared = int(words[1])
            elif words[0] == "END" and len(words) > 1 and words[1] == "COMPONENTS":
                inside = False
            elif inside and words[0] == "-":
                if len(words) < 3:
                    fail(f"{path}: unparsed component '{line.strip()}'")
                masters[words[2]] += 1
    if declared is None:
        fail(f"{path} has no COMPONENTS section")
    if sum(masters.values()) != declared:
        fail(f"{path}: read {sum(masters.values())} components of {declared} declared")
    return design, masters


def main():
    parser = argparse.ArgumentParser(description="Counts a level's cells by threshold flavour.")
    parser.add_argument("file", help="netlist (.v) or DEF (.def), optionally gzipped")
    parser.add_argument("--top", help="module of the level, by default the file's only top")
    parser.add_argument("--limit", type=float, default=35.0, help="largest SLVT share in percent")
    arguments = parser.parse_args()

    print(f"slvt: reading {arguments.file}")
    if re.search(r"\.def(\.gz)?$", arguments.file):
        level, masters = count_def(arguments.file)
    else:
        level, masters = count_verilog(arguments.file, arguments.top)

    # Sort cells by flavour
    flavours = Counter()
    physical = 0
    others = Counter()
    for master, count in masters.items():
        match = FLAVOUR.search(master)
        if PHYSICAL_ONLY.match(master) and KIT_CELL.search(master):
            physical += count
        elif match:
            flavours[match.group(1)] += count
        elif KIT_CELL.search(master):
            fail(f"cell {master} has no known threshold flavour")
        else:
            others[master] += count

    cells = sum(flavours.values())
    if cells == 0:
        fail(f"{level} has no standard cells")
    for flavour in ("R", "L", "SL", "SRAM"):
        if flavours[flavour]:
            print(f"slvt: {level} {flavour:4} {flavours[flavour]:7d} {100.0 * flavours[flavour] / cells:5.1f}%")
    print(f"slvt: {level} {cells} logic cells; {physical} tap, filler and decap cells left out")
    for master, count in sorted(others.items()):
        print(f"slvt: {level} {count} x {master} (macro or partition, left out)")

    share = 100.0 * flavours["SL"] / cells
    verdict = "PASS" if share <= arguments.limit else "FAIL"
    print(f"slvt: {verdict} {level} SLVT {share:.1f}% of {cells} cells, limit {arguments.limit:g}%")
    sys.exit(0 if verdict == "PASS" else 1)


if __name__ == "__main__":
    main()
