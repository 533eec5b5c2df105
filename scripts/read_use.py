#!/usr/bin/env python3
"""Read-use check of the gated partition on the bench's runs"""

import argparse
import json
import os
import re
import shlex
import shutil
import subprocess
import sys
import threading
import time
from concurrent.futures import ThreadPoolExecutor

FOLDERS = ("rtl/macros", "rtl/common", "rtl/pair", "rtl/top")
BENCH = ("tb/rfc_model.sv", "tb/rfc_tb.sv")
PAIRS = 4

# A behavioural model of the kit's clock gate cell, which the RTL instantiates.
# It goes first among the files, and its timescale holds for the RTL files,
# which set none.
CLOCK_GATE = """`timescale 1ns / 1ps

module ICGx1_ASAP7_75t_R (output wire GCLK, input wire CLK, input wire ENA, input wire SE);
  logic enabled;
  always_latch
    if (!CLK)
      enabled = ENA | SE;
  assign GCLK = CLK & enabled;
endmodule
"""

# lines of the bench and of the bound assertions
PASS_LINE = "BENCH PASS"
# The end lines come from $info, behind the simulator's own prefix.
END_LINE = re.compile(r"(?:^|: )read_use: (\S+)\.(u_lms|u_ref_line)\.u_read_use: (\d+) uses checked \((.*)\), (\d+) violations$")
KIND = re.compile(r"^(\d+) (.+)$")
VIOLATION = re.compile(r"read_use: (\S+): (.+) takes read data at clk cycle (\d+) without a read edge before it$")
KINDS = ("current on update", "returned coefficient", "merged word", "current in fetched slot", "read word")

# Simulator lines that end a run as broken, unless they carry a violation
BROKEN = re.compile(r"^\s*(FATAL|ERROR|%Error)|:\s*(error|fatal)\b", re.IGNORECASE)

OUTPUT = threading.Lock()


def say(text):
    with OUTPUT:
        sys.stdout.write(f"read_use: {text}\n")
        sys.stdout.flush()


def fail(text):
    say(f"FAIL {text}")
    sys.exit(1)


def bench_runs(design):
    """Reads the bench's runs, one list of plusargs each, from the design's configuration."""
    try:
        with open(design) as handle:
            entries = json.load(handle)["bench"]["plusargs"]
    except (OSError, ValueError, KeyError, TypeError) as error:
        fail(f"cannot read the bench's runs from {design}: {error}")
    runs = []
    for entry in entries:
        words = entry.split()
        tests = [word.split("=", 1)[1] for word in words if word.startswith(("+test=", "+then="))]
        if not words or not words[0].startswith("+test=") or len(tests) != len(words):
            fail(f"unparsed run '{entry}' in {design}")
        runs.append(("+".join(tests), words))
    if not runs:
        fail(f"no runs in {design}")
    return runs


def source_files(root):
    files = []
    for folder in FOLDERS:
        path = os.path.join(root, folder)
        if not os.path.isdir(path):
            fail(f"missing folder {path}")
        files += sorted(os.path.join(path, name) for name in os.listdir(path) if name.endswith((".sv", ".v")))
    for name in BENCH:
        if not os.path.isfile(os.path.join(root, name)):
            fail(f"missing bench file {os.path.join(root, name)}")
    return files, [os.path.join(root, name) for name in BENCH]


def edit_copy(source, target, name, old, new):
    for folder in ("rtl", "tb"):
        shutil.copytree(os.path.join(source, folder), os.path.join(target, folder))
    path = os.path.join(target, name)
    if not os.path.isfile(path):
        fail(f"the edit's file {name} is not in the copy")
    with open(path) as handle:
        text = handle.read()
    count = text.count(old)
    if count != 1:
        fail(f"the edit's text occurs {count} times in {name}, not once")
    with open(path, "w") as handle:
        handle.write(text.replace(old, new))


def run_bench(simulator, files, out, name, plusargs, period_ps, limit):
    """Runs one bench run into its log."""
    log_path = os.path.join(out, f"{name}.log")
    command = simulator + files + plusargs + [f"+period_ns={period_ps / 1000:.3f}"]
    say(f"{name}: started")
    start = time.time()
    lines = []
    error = None
    with open(log_path, "w") as log:
        log.write(" ".join(command) + "\n")
        try:
            process = subprocess.Popen(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                                       errors="replace")
        except OSError as problem:
            return {"name": name, "log": log_path, "returncode": None, "lines": [],
                    "error": f"cannot start the simulator: {problem.strerror}", "seconds": 0}
        timer = threading.Timer(limit, process.kill)
        timer.start()
        for line in process.stdout:
            line = line.rstrip("\n")
            log.write(line + "\n")
            lines.append(line)
        process.wait()
        if not timer.is_alive():
            error = f"time-out after {limit} s"
        timer.cancel()
    return {"name": name, "log": log_path, "returncode": process.returncode, "lines": lines, "error": error,
            "seconds": time.time() - start}


def judge(result):
    """Reads one run's log; returns its problems, the bench's verdict, the
    violations, the first of them and the uses by kind."""
    problems = [result["error"]] if result["error"] else []
    messages = []
    ends = {"u_lms": [], "u_ref_line": []}
    uses = dict.fromkeys(KINDS, 0)
    violations = 0
    passes = 0
    verdict = "no bench verdict"
    for line in result["lines"]:
        violation = VIOLATION.search(line)
        end = END_LINE.search(line)
        if violation:
            messages.append(f"{violation.group(1)}: {violation.group(2)} at clk cycle {violation.group(3)}")
        elif end:
            path, module, checked, kinds, count = end.groups()
            ends[module].append(path)
            violations += int(count)
            total = 0
            for item in kinds.split(", "):
                kind = KIND.match(item)
                if not kind or kind.group(2) not in KINDS:
                    problems.append(f"unparsed end line: {line}")
                    break
                uses[kind.group(2)] += int(kind.group(1))
                total += int(kind.group(1))
            if total != int(checked):
                problems.append(f"uses by kind do not add up: {line}")
        elif line.startswith("read_use: "):
            problems.append(f"unparsed line: {line}")
        elif line == PASS_LINE:
            passes += 1
            verdict = line
        elif line.startswith("BENCH FAIL"):
            problems.append(f"bench: {line}")
            verdict = line
        elif not line.startswith("tb: ") and BROKEN.search(line):
            problems.append(f"simulator: {line.strip()}")

    # every partition's two assertions, and the bench's own verdict
    for module, paths in ends.items():
        if len(set(paths)) != PAIRS or len(paths) != PAIRS:
            problems.append(f"{len(paths)} end lines of {module}'s assertion, not {PAIRS}")
    if passes != 1 and not verdict.startswith("BENCH FAIL"):
        problems.append(f"the bench printed its pass line {passes} times")

    # The assertions report the first violations of each instance and count
    # the rest, so the messages can only fall short of the count.
    if bool(messages) != bool(violations) or len(messages) > violations:
        problems.append(f"{violations} violations counted, {len(messages)} reported")
    if result["returncode"] not in (0, None) and not messages and not result["error"]:
        problems.append(f"simulator exit {result['returncode']}")
    return problems, verdict, violations, messages[0] if messages else None, uses


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--src", required=True, help="patched copy of the sources (build/lp/src)")
    parser.add_argument("--bind", required=True, help="the assertions and their bind statements")
    parser.add_argument("--design", required=True, help="configuration whose bench section lists the runs")
    parser.add_argument("--out", required=True, help="work folder, emptied first")
    parser.add_argument("--simulator", required=True, help="the simulator's command (SIMULATOR in tools/tools.mk)")
    parser.add_argument("--period-ps", type=int, required=True, help="clk period")
    parser.add_argument("--jobs", type=int, default=4, help="runs at once")
    parser.add_argument("--limit", type=int, default=600, help="seconds a run may take")
    parser.add_argument("--edit", nargs=3, metavar=("FILE", "OLD", "NEW"),
                        help="one edit of a copy of the sources, which must then fail (self-test)")
    arguments = parser.parse_args()

    # inputs
    simulator = shlex.split(arguments.simulator)
    if not simulator:
        fail("no simulator command given (SIMULATOR in tools/tools.mk)")
    if not os.path.isfile(os.path.join(arguments.src, "applied")):
        fail(f"{arguments.src} holds no patched copy (make lp-sources)")
    bind = os.path.abspath(arguments.bind)
    if not os.path.isfile(bind):
        fail(f"missing assertions {bind}")
    runs = bench_runs(arguments.design)
    out = os.path.abspath(arguments.out)
    shutil.rmtree(out, ignore_errors=True)
    os.makedirs(out)

    # copy and edit the sources for the self-test
    root = os.path.abspath(arguments.src)
    if arguments.edit:
        root = os.path.join(out, "src")
        edit_copy(arguments.src, root, *arguments.edit)
        say(f"copy edited in {arguments.edit[0]}: '{arguments.edit[1]}' to '{arguments.edit[2]}'")
    design_files, bench_files = source_files(root)

    # Write the cell model. The bench is the one module that nothing
    # instantiates, so the simulator takes it as the top without being told.
    clock_gate = os.path.join(out, "clock_gate.sv")
    with open(clock_gate, "w") as handle:
        handle.write(CLOCK_GATE)
    files = [clock_gate] + design_files + [bind] + bench_files
    say(f"{len(design_files)} design files from {root}, assertions {bind}")
    say(f"{len(runs)} runs at {arguments.period_ps} ps, {arguments.jobs} at once")

    # run the bench
    start = time.time()
    with ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
        results = list(pool.map(lambda run: run_bench(simulator, files, out, run[0], run[1], arguments.period_ps,
                                                      arguments.limit), runs))

    # judge each run
    failed = []
    totals = dict.fromkeys(KINDS, 0)
    say("run table:")
    for result in results:
        problems, verdict, violations, first, uses = judge(result)
        checked = sum(uses.values())
        for kind in KINDS:
            totals[kind] += uses[kind]
        if violations:
            failed.append(result["name"])
            say(f"  {result['name']}: FAIL, {checked} uses checked, {violations} violations, {verdict}, "
                f"log {result['log']}")
            if first:
                say(f"    first violation {first}")
        elif problems:
            failed.append(result["name"])
            say(f"  {result['name']}: FAIL, log {result['log']}")
        else:
            say(f"  {result['name']}: pass, {checked} uses checked, 0 violations, {result['seconds']:.1f} s")
        for problem in problems[:6]:
            say(f"    {problem}")

    # every kind of use must have been checked somewhere
    say("uses checked by kind: " + ", ".join(f"{totals[kind]} {kind}" for kind in KINDS))
    unchecked = [kind for kind in KINDS if totals[kind] == 0]
    if unchecked:
        say(f"kinds of use that no run reached: {', '.join(unchecked)}")
    if failed or unchecked:
        fail(f"{len(failed)} of {len(results)} runs failed{', uses not reached' if unchecked else ''}")
    say(f"PASS {len(results)} runs, {sum(totals.values())} uses checked, 0 violations, "
        f"in {time.time() - start:.0f} s")
    return 0


if __name__ == "__main__":
    sys.exit(main())
