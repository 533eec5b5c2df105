#!/usr/bin/env python3
# Broken copies of a spare stage

import re
import sys

USAGE = "usage: spare_bad_def.py GOOD.def BAD.def placed CELL | untied CELL/PIN | renamed CELL | moved CELL|CLUSTER DX DY"


def fail(text):
    sys.exit(f"spare_bad_def: {text}")


if len(sys.argv) < 5:
    sys.exit(USAGE)
good, bad, fault, target = sys.argv[1:5]
with open(good) as handle:
    text = handle.read()


def section(name):
    """The statements of a DEF section and the span of its body."""
    match = re.search(rf"^{name} \d+ ;\n(.*?)^END {name}$", text, re.M | re.S)
    if not match:
        fail(f"{good} has no {name} section")
    # The statements keep their text, each up to and with its ';', and the
    # span ends after the last of them.
    statements = re.findall(r"[^;]*;", match.group(1), re.S)
    return statements, match.start(1), match.start(1) + sum(len(statement) for statement in statements)


def tokens(statement):
    return statement.split()


def put(statements, start, end):
    global text
    body = "".join(statements)
    text = text[:start] + body + text[end:]


def component(statements, name):
    for index, statement in enumerate(statements):
        parts = tokens(statement)
        if len(parts) > 2 and parts[0] == "-" and parts[1] == name:
            return index
    fail(f"{good} has no component {name}")


def location(statement):
    match = re.search(r"\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \)", statement)
    if not match:
        fail(f"unplaced component: {statement.strip()}")
    return match


def row_steps():
    rows = [(int(x), int(y), int(step)) for x, y, step in
            re.findall(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO \d+ BY 1 STEP (\d+) 0 ;", text, re.M)]
    heights = sorted({y for _, y, _ in rows})
    if len(heights) < 3:
        fail(f"{good} has too few rows")
    # Rows alternate N and FS, so a move keeps two rows' pitch.
    return rows[0][2], 2 * (heights[1] - heights[0])


if fault == "placed":
    statements, start, end = section("COMPONENTS")
    index = component(statements, target)
    if "+ FIXED" not in statements[index]:
        fail(f"{target} is not FIXED in {good}")
    statements[index] = statements[index].replace("+ FIXED", "+ PLACED", 1)
    put(statements, start, end)
    done = f"{target} is PLACED"

elif fault == "untied":
    cell, _, pin = target.partition("/")
    term = f"( {cell} {pin} )"
    statements, start, end = section("NETS")
    source = next((index for index, statement in enumerate(statements) if term in statement), None)
    if source is None:
        fail(f"no net of {good} holds {term}")
    tie_net = tokens(statements[source])[1]
    # the first signal net of the logic, with no spare cell and no port
    other = next((index for index, statement in enumerate(statements)
                  if len(tokens(statement)) > 1 and not tokens(statement)[1].startswith("spare_")
                  and "spare_" not in statement and "( PIN " not in statement and "USE SIGNAL" in statement), None)
    if other is None:
        fail(f"{good} has no signal net of the logic")
    statements[source] = statements[source].replace(" " + term, "", 1)
    cut = statements[other].find(" +")
    if cut < 0:
        cut = len(statements[other]) - 1
    statements[other] = statements[other][:cut] + " " + term + statements[other][cut:]
    put(statements, start, end)
    done = f"{cell}/{pin} moved from {tie_net} to {tokens(statements[other])[1]}"

elif fault == "renamed":
    match = re.match(r"^spare_([a-z0-9]+)_([a-z0-9]+_\d+)$", target)
    if not match:
        fail(f"{target} is no spare cell's name")
    renamed = f"spare_zz_{match.group(2)}"
    count = 0
    for name in ("COMPONENTS", "NETS"):
        statements, start, end = section(name)
        for index, statement in enumerate(statements):
            new = re.sub(rf"(?<=[(\-] ){re.escape(target)}(?= )", renamed, statement)
            if new != statement:
                count += 1
                statements[index] = new
        put(statements, start, end)
    if count == 0:
        fail(f"{good} has no cell {target}")
    done = f"{target} renamed {renamed} in {count} statements"

elif fault == "moved":
    if len(sys.argv) != 7:
        sys.exit(USAGE)
    units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M).group(1))
    site, pitch = row_steps()
    dx = round(float(sys.argv[5]) * units / site) * site
    dy = round(float(sys.argv[6]) * units / pitch) * pitch
    statements, start, end = section("COMPONENTS")
    if target.startswith("spare_"):
        indices = [component(statements, target)]
    else:
        indices = [index for index, statement in enumerate(statements)
                   if len(tokens(statement)) > 1 and tokens(statement)[1].startswith(f"spare_{target}_")]
        if not indices:
            fail(f"{good} has no cluster {target}")
    for index in indices:
        match = location(statements[index])
        x, y = int(match.group(2)) + dx, int(match.group(3)) + dy
        statements[index] = (statements[index][:match.start()] + f"+ {match.group(1)} ( {x} {y} )"
                             + statements[index][match.end():])
    put(statements, start, end)
    moved = target if target.startswith("spare_") else f"the {len(indices)} cells of cluster {target}"
    done = f"{moved} moved by {dx / units:.3f}, {dy / units:.3f} um"

else:
    sys.exit(USAGE)

with open(bad, "w") as handle:
    handle.write(text)
print(f"spare_bad_def: {done}; wrote {bad}")
