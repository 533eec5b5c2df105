#!/usr/bin/env python3
"""Lockstep check of the gated partition against the ungated one"""

import argparse
import os
import re
import shlex
import shutil
import subprocess
import sys
import threading
import time
from concurrent.futures import ThreadPoolExecutor

BENCH = os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(__file__))), "tests/lockstep/lockstep_tb.sv")
PREFIX = "r14_"
FOLDERS = ("rtl/common", "rtl/pair")
MACROS = ("rtl/macros/fakeregfile_32x46.v", "rtl/macros/fakeregfile_64x64.v")

# A behavioural model of the kit's clock gate cell, which the RTL instantiates.
# It goes first in the file list, and its timescale holds for the RTL files,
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

# Lines of the bench, each of which must match one of these
BENCH_LINES = {
    "start": r"seed \d+, \d+ clk cycles of \d+ ps, ring_clk of \d+ ps from [\d.]+ ps$",
    "resets": r"both resets released by clk cycle \d+$",
    "phase": r"phase \d+ .* from clk cycle \d+(, \d+ cycles, .*)?$",
    "reset": r"(core|ring) reset released at [\d.]+ ps, clk cycle \d+(, with frames around K3)?$",
    "shift": r"shifting for \d+ cycles from clk cycle \d+$",
    "functional": r"back to functional, core reset released at [\d.]+ ps, clk cycle \d+$",
    "mismatch": r"MISMATCH seed \d+ at .*: \w+ release 1\.5 \S+, release 1\.4 \S+$",
    "history": r"before it, .*$",
    "phase end": r"phase \d+ .* ends with \d+ differing edges \((\w+ \d+,? ?)+\), the last at [\d.]+ ps, clk cycle \d+$",
    "coverage": r"coverage( \w+=[0-9a-f]+)+$",
    "pass": r"PASS seed \d+, (\d+) clk cycles, (\d+) ring cycles, (\d+) edges compared, (\d+) in shift left out$",
    "fail": r"FAIL seed \d+, .*$",
}

# Cases that the seeds must reach between them. Each mask must hold every index.
MASKS = ("coefficient_written", "coefficient_read")
COUNTS = ("coefficient_in_adaptation", "coefficient_in_refill", "coefficient_under_hold", "coefficient_in_reset",
          "control_in_refill", "delay_writes", "step_falls", "core_resets", "ring_resets", "shift_cycles",
          "frames_cut", "frames_passing")
COEFFICIENTS = 24

# Simulator lines that end a run as broken, whatever the bench printed
BROKEN = re.compile(r"^\s*(FATAL|ERROR|%Error)|:\s*(error|fatal)\b", re.IGNORECASE)

OUTPUT = threading.Lock()


def say(text):
    with OUTPUT:
        sys.stdout.write(f"lockstep: {text}\n")
        sys.stdout.flush()


def fail(text):
    say(f"FAIL {text}")
    sys.exit(1)


def partition_files(root):
    files = []
    for folder in FOLDERS:
        path = os.path.join(root, folder)
        if not os.path.isdir(path):
            fail(f"missing folder {path}")
        files += sorted(os.path.join(folder, name) for name in os.listdir(path) if name.endswith(".sv"))
    for macro in MACROS:
        if not os.path.isfile(os.path.join(root, macro)):
            fail(f"missing regfile model {os.path.join(root, macro)}")
    return files + list(MACROS)


def copy_sources(source, target, files):
    paths = []
    for name in files:
        path = os.path.join(target, name)
        os.makedirs(os.path.dirname(path), exist_ok=True)
        shutil.copyfile(os.path.join(source, name), path)
        paths.append(path)
    return paths


def defined_modules(paths):
    names = set()
    for path in paths:
        with open(path) as handle:
            names.update(re.findall(r"^\s*module\s+(\w+)", handle.read(), re.MULTILINE))
    return names


def rename_modules(paths, prefix):
    """Gives every module that the files define the prefix, at its
    definition and at every instance."""
    names = defined_modules(paths)
    pattern = re.compile(r"\b(" + "|".join(sorted(names, key=len, reverse=True)) + r")\b")
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        with open(path, "w") as handle:
            handle.write(pattern.sub(prefix + r"\1", text))
    return names


def break_copy(root, name, old, new):
    path = os.path.join(root, name)
    if not os.path.isfile(path):
        fail(f"the edit's file {name} is not in the copy")
    with open(path) as handle:
        text = handle.read()
    count = text.count(old)
    if count != 1:
        fail(f"the edit's text occurs {count} times in {name}, not once")
    with open(path, "w") as handle:
        handle.write(text.replace(old, new))


def run_seed(simulator, listing, out, seed, cycles, period_ps, limit):
    """Runs one seed into its log, echoing the bench's lines as they come."""
    log_path = os.path.join(out, f"seed{seed}.log")
    command = simulator + ["-f", listing, f"+seed={seed}", f"+cycles={cycles}", f"+clk_period_ps={period_ps}"]
    lines = []
    start = time.time()
    with open(log_path, "w") as log:
        log.write(" ".join(command) + "\n")
        try:
            process = subprocess.Popen(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                                       errors="replace")
        except OSError as error:
            return {"seed": seed, "log": log_path, "returncode": None, "lines": [],
                    "error": f"cannot start the simulator: {error.strerror}"}
        timer = threading.Timer(limit, process.kill)
        timer.start()
        for line in process.stdout:
            line = line.rstrip("\n")
            log.write(line + "\n")
            lines.append(line)
            if line.startswith("lockstep: ") and not line.startswith("lockstep: before it"):
                say(f"seed {seed}: {line[len('lockstep: '):]}")
        process.wait()
        timed_out = not timer.is_alive()
        timer.cancel()
    error = f"time-out after {limit} s" if timed_out else None
    return {"seed": seed, "log": log_path, "returncode": process.returncode, "lines": lines, "error": error,
            "seconds": time.time() - start}


def judge(result):
    """Reads one seed's log; returns its problems, coverage and figures."""
    problems = []
    coverage = {}
    figures = None
    kinds = {}
    if result["error"]:
        problems.append(result["error"])
    for line in result["lines"]:
        if not line.startswith("lockstep: "):
            if BROKEN.search(line):
                problems.append(f"simulator: {line.strip()}")
            continue
        body = line[len("lockstep: "):]
        kind = next((name for name, pattern in BENCH_LINES.items() if re.match(pattern, body)), None)
        if kind is None:
            problems.append(f"unparsed line: {body}")
            continue
        kinds[kind] = kinds.get(kind, 0) + 1
        if kind == "coverage":
            coverage = dict(item.split("=") for item in body.split()[1:])
        elif kind == "pass":
            figures = [int(value) for value in re.match(BENCH_LINES["pass"], body).groups()]
        elif kind in ("mismatch", "fail"):
            problems.append(body)
    if result["returncode"] not in (0, None) and not result["error"]:
        problems.append(f"simulator exit {result['returncode']}")
    if "pass" not in kinds and "fail" not in kinds and not result["error"]:
        problems.append("the run did not print its end line")
    if kinds.get("pass") and kinds.get("fail"):
        problems.append("the run printed both PASS and FAIL")
    if not coverage and not problems:
        problems.append("the run did not print its coverage")
    return problems, coverage, figures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--new", required=True, help="patched copy with the clock gates (build/lp/src)")
    parser.add_argument("--old", required=True, help="patched copy without them (build/lockstep/src)")
    parser.add_argument("--out", required=True, help="work folder, emptied first")
    parser.add_argument("--simulator", required=True, help="the simulator's command (SIMULATOR in tools/tools.mk)")
    parser.add_argument("--seeds", type=int, nargs="+", default=[1, 2, 3, 4])
    parser.add_argument("--cycles", type=int, default=20000, help="clk cycles of each seed")
    parser.add_argument("--period-ps", type=int, default=909, help="clk period")
    parser.add_argument("--jobs", type=int, default=4, help="seeds run at once")
    parser.add_argument("--limit", type=int, default=600, help="seconds a seed may take")
    parser.add_argument("--edit", nargs=3, metavar=("FILE", "OLD", "NEW"),
                        help="one edit of the gated copy, which must then fail (self-test)")
    arguments = parser.parse_args()

    simulator = shlex.split(arguments.simulator)
    if not simulator:
        fail("no simulator command given (SIMULATOR in tools/tools.mk)")
    if not os.path.isfile(BENCH):
        fail(f"missing bench {BENCH}")
    for root in (arguments.new, arguments.old):
        if not os.path.isfile(os.path.join(root, "applied")):
            fail(f"{root} holds no patched copy (make check-lockstep makes both)")
    out = os.path.abspath(arguments.out)
    shutil.rmtree(out, ignore_errors=True)
    os.makedirs(out)

    # Copy the gated partition, and make the self-test's edit in the copy
    new_files = copy_sources(arguments.new, os.path.join(out, "r15"), partition_files(arguments.new))
    say(f"gated: {len(new_files)} files from {arguments.new}")
    if arguments.edit:
        break_copy(os.path.join(out, "r15"), *arguments.edit)
        say(f"gated copy edited in {arguments.edit[0]}: '{arguments.edit[1]}' to '{arguments.edit[2]}'")

    # Copy the ungated partition with its modules renamed, so that both elaborate together
    old_files = copy_sources(arguments.old, os.path.join(out, "r14"), partition_files(arguments.old))
    renamed = rename_modules(old_files, PREFIX)
    say(f"ungated: {len(old_files)} files from {arguments.old}, {len(renamed)} modules renamed to {PREFIX}*")
    clash = defined_modules(new_files) & defined_modules(old_files)
    if clash or f"{PREFIX}rfc_pair" not in defined_modules(old_files):
        fail(f"the two copies do not elaborate apart: {' '.join(sorted(clash)) or 'no ' + PREFIX + 'rfc_pair'}")

    # Write the cell model and the file list
    clock_gate = os.path.join(out, "clock_gate.sv")
    with open(clock_gate, "w") as handle:
        handle.write(CLOCK_GATE)
    listing = os.path.join(out, "lockstep.f")
    with open(listing, "w") as handle:
        handle.write("-top lockstep_tb\n")
        for path in [clock_gate] + new_files + old_files + [BENCH]:
            handle.write(path + "\n")
    say(f"file list {listing}")

    # Run the seeds
    start = time.time()
    with ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
        results = list(pool.map(lambda seed: run_seed(simulator, listing, out, seed, arguments.cycles,
                                                      arguments.period_ps, arguments.limit), arguments.seeds))

    # Judge each seed, then the cases reached by all of them
    failed = []
    masks = {name: 0 for name in MASKS}
    counts = {name: 0 for name in COUNTS}
    total_cycles = 0
    say("seed table:")
    for result in results:
        problems, coverage, figures = judge(result)
        for name in MASKS:
            masks[name] |= int(coverage.get(name, "0"), 16)
        for name in COUNTS:
            counts[name] += int(coverage.get(name, "0"))
        seconds = result.get("seconds", 0)
        if problems:
            failed.append(result["seed"])
            say(f"  seed {result['seed']}: FAIL in {seconds:.0f} s, log {result['log']}")
            for problem in problems[:8]:
                say(f"    {problem}")
        else:
            total_cycles += figures[0]
            say(f"  seed {result['seed']}: pass, {figures[0]} clk cycles, {figures[1]} ring cycles, "
                f"{figures[2]} edges compared, {figures[3]} in shift left out, {seconds:.0f} s")
    unmet = [f"{name} {masks[name]:06x}" for name in MASKS if masks[name] != (1 << COEFFICIENTS) - 1]
    unmet += [name for name in COUNTS if counts[name] == 0]
    say("cases reached: " + " ".join(f"{name}={value}" for name, value in counts.items()))
    if unmet:
        say(f"cases not reached by the seeds: {', '.join(unmet)}")
    if failed or unmet:
        fail(f"{len(failed)} of {len(results)} seeds failed{', cases not reached' if unmet else ''}")
    say(f"PASS {len(results)} seeds, {total_cycles} clk cycles, every port equal at every edge, "
        f"in {time.time() - start:.0f} s")
    return 0


if __name__ == "__main__":
    sys.exit(main())
