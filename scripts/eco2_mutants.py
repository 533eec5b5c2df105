#!/usr/bin/env python3
"""Mutants of ECO 2's RTL lines against the bench cases of release 1.4"""

import argparse
import filecmp
import os
import shutil
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor

# name, file under the patched copy, text to replace (exactly once), replacement
MUTANTS = [
    ("adapt_hold_stuck0", "rtl/pair/rfc_pair_regs.sv",
     "adapt_hold <= bus_wdata[1];", "adapt_hold <= 1'b0;"),
    ("adapt_hold_stuck1", "rtl/pair/rfc_lms.sv",
     "(lms_step == 4'd0) | adapt_hold;", "(lms_step == 4'd0) | 1'b1;"),
    ("adapt_hold_wdata_bit0", "rtl/pair/rfc_pair_regs.sv",
     "adapt_hold <= bus_wdata[1];", "adapt_hold <= bus_wdata[0];"),
    ("adapt_hold_address", "rtl/pair/rfc_pair_regs.sv",
     "end else if (register_write && bus_addr == 16'h0004) begin\n      adapt_hold",
     "end else if (register_write && bus_addr == 16'h0005) begin\n      adapt_hold"),
    ("adapt_hold_not_read", "rtl/pair/rfc_pair_regs.sv",
     "{30'd0, adapt_hold, error_invert}", "{30'd0, 1'b0, error_invert}"),
    ("adapt_hold_reset_lost", "rtl/pair/rfc_pair_regs.sv",
     "if (!reset_n) begin\n      adapt_hold <= 1'b0;\n    end else if", "if"),
    ("adapt_hold_reset_one", "rtl/pair/rfc_pair_regs.sv",
     "adapt_hold <= 1'b0;", "adapt_hold <= 1'b1;"),
    ("adapt_hold_ignored", "rtl/pair/rfc_lms.sv",
     "(lms_step == 4'd0) | adapt_hold;", "(lms_step == 4'd0);"),
    ("adapt_hold_inverted", "rtl/pair/rfc_lms.sv",
     "(lms_step == 4'd0) | adapt_hold;", "(lms_step == 4'd0) | ~adapt_hold;"),
    ("dc_hold_stuck0", "rtl/top/rfc_top_regs.sv",
     "dc_hold <= bus_wdata[4];", "dc_hold <= 1'b0;"),
    ("dc_hold_wdata_bit3", "rtl/top/rfc_top_regs.sv",
     "dc_hold <= bus_wdata[4];", "dc_hold <= bus_wdata[3];"),
    ("dc_hold_not_read", "rtl/top/rfc_top_regs.sv",
     "{dc_hold, dc_shift}", "{1'b0, dc_shift}"),
    ("dc_hold_reset_lost", "rtl/top/rfc_top_regs.sv",
     "if (!reset_n) begin\n      dc_hold <= 1'b0;\n    end else if", "if"),
    ("dc_hold_reset_one", "rtl/top/rfc_top_regs.sv",
     "dc_hold <= 1'b0;", "dc_hold <= 1'b1;"),
    ("track_inverted", "rtl/top/rfc_lane.sv",
     "sample_valid & ~dc_hold;", "sample_valid & dc_hold;"),
    ("track_ignores_hold", "rtl/top/rfc_lane.sv",
     "sample_valid & ~dc_hold;", "sample_valid;"),
    ("hold_ignored_in_lane2", "rtl/top/rfc_top.sv",
     ".cm_valid        (cm_valid[2]),\n    .dc_shift        (dc_shift),\n    .dc_hold         (dc_hold),",
     ".cm_valid        (cm_valid[2]),\n    .dc_shift        (dc_shift),\n    .dc_hold         (1'b0),"),
    ("hold_leaks_to_target", "rtl/top/rfc_lane.sv",
     "assign target_shifted = track ?", "assign target_shifted = sample_valid ?"),

    # Edges of effect under valid traffic, the fetched slot under the hold and the hold
    # written in the refill hold (release 1.5.1). The bench of e85bf51 passes each of
    # them but dc_hold_in_gaps and adapt_hold_in_gaps, which its dc_hold and
    # hold_resets catch.
    ("fetched_write_lost_while_held", "rtl/pair/rfc_lms.sv",
     "(access_fetched & access_write);", "(access_fetched & access_write & ~adapt_hold);"),
    ("adapt_hold_needs_filled", "rtl/pair/rfc_pair_regs.sv",
     "end else if (register_write && bus_addr == 16'h0004) begin\n      adapt_hold",
     "end else if (register_write && bus_addr == 16'h0004 && filled) begin\n      adapt_hold"),
    ("adapt_hold_late", "rtl/pair/rfc_lms.sv",
     "  assign zero     = ~move | holding | (eq_error == 12'd0) | (lms_step == 4'd0) | adapt_hold;",
     "  logic adapt_hold_late;\n  always_ff @(posedge clk) adapt_hold_late <= adapt_hold;\n"
     "  assign zero     = ~move | holding | (eq_error == 12'd0) | (lms_step == 4'd0) | adapt_hold_late;"),
    ("dc_hold_late", "rtl/top/rfc_lane.sv",
     "  assign track          = sample_valid & ~dc_hold;",
     "  logic hold_copy;\n  always_ff @(posedge clk) hold_copy <= dc_hold;\n"
     "  assign track          = sample_valid & ~hold_copy;"),
    ("shift_copy_bypassed", "rtl/top/rfc_lane.sv",
     "  always_ff @(posedge clk) begin\n    shift     <= dc_shift;\n    lane_gain <= gain;\n  end",
     "  assign shift = dc_shift;\n\n  always_ff @(posedge clk) begin\n    lane_gain <= gain;\n  end"),
    ("dc_hold_in_gaps", "rtl/top/rfc_lane.sv",
     "  assign track          = sample_valid & ~dc_hold;",
     "  logic hold_copy;\n  always_ff @(posedge clk) if (!sample_valid) hold_copy <= dc_hold;\n"
     "  assign track          = sample_valid & ~hold_copy;"),
    ("dc_hold_release_in_gaps", "rtl/top/rfc_lane.sv",
     "  assign track          = sample_valid & ~dc_hold;",
     "  logic hold_copy;\n  always_ff @(posedge clk) if (dc_hold || !sample_valid) hold_copy <= dc_hold;\n"
     "  assign track          = sample_valid & ~(dc_hold | hold_copy);"),
    ("adapt_hold_in_gaps", "rtl/pair/rfc_lms.sv",
     "  assign zero     = ~move | holding | (eq_error == 12'd0) | (lms_step == 4'd0) | adapt_hold;",
     "  logic hold_copy;\n  always_ff @(posedge clk) if (!eq_error_valid) hold_copy <= adapt_hold;\n"
     "  assign zero     = ~move | holding | (eq_error == 12'd0) | (lms_step == 4'd0) | hold_copy;"),
]

TESTS = ["adapt_hold", "dc_hold", "hold_resets"]
PERIOD_NS = "0.909"

# A behavioural model of the kit's clock gate cell, which the RTL instantiates
CLOCK_GATE = """module ICGx1_ASAP7_75t_R (output wire GCLK, input wire CLK, input wire ENA, input wire SE);
  logic enabled;
  always_latch
    if (!CLK)
      enabled = ENA | SE;
  assign GCLK = CLK & enabled;
endmodule
"""

# The optimised C++ of the bench takes minutes to compile, so build without
# optimisation: the runs are slower, but short.
VERILATOR = ["verilator", "--timing", "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint", "-Wno-style",
             "-Wno-UNOPTFLAT", "-Wno-MODDUP", "-Wno-TIMESCALEMOD", "-Wno-ZERODLY", "--cc", "--main", "--exe",
             "--prefix", "Vbench", "--top-module", "rfc_tb", "-o", "bench", "--x-initial", "unique",
             "--x-assign", "unique"]
MAKE_FLAGS = ["OPT_FAST=-O0", "OPT_SLOW=-O0", "OPT_GLOBAL=-O0"]


def say(text):
    print(f"eco2_mutants: {text}", flush=True)


def sources(root):
    files = []
    for folder in ("rtl/macros", "rtl/common", "rtl/pair", "rtl/top"):
        path = os.path.join(root, folder)
        files += sorted(os.path.join(path, name) for name in os.listdir(path) if name.endswith((".sv", ".v")))
    return files + [os.path.join(root, "tb/rfc_model.sv"), os.path.join(root, "tb/rfc_tb.sv")]


def build(root, folder, jobs, reference=None):
    """Builds the bench of one copy. With a reference build, the objects of
    every file that came out the same are kept."""
    obj = os.path.join(folder, "obj")
    log = os.path.join(folder, "build.log")
    if reference:
        shutil.copytree(reference, obj, symlinks=True)
    command = VERILATOR + ["--Mdir", obj, os.path.join(os.path.dirname(folder), "clock_gate.sv")] + sources(root)
    with open(log, "w") as out:
        if subprocess.run(command, stdout=out, stderr=subprocess.STDOUT).returncode != 0:
            return False

        # give unchanged files back their old times, so that make skips them
        if reference:
            for name in os.listdir(obj):
                old = os.path.join(reference, name)
                new = os.path.join(obj, name)
                if name.endswith((".cpp", ".h")) and os.path.isfile(old) and filecmp.cmp(old, new, shallow=False):
                    stat = os.stat(old)
                    os.utime(new, ns=(stat.st_atime_ns, stat.st_mtime_ns))
        result = subprocess.run(["make", "-C", obj, "-f", "Vbench.mk", f"-j{jobs}"] + MAKE_FLAGS,
                                stdout=out, stderr=subprocess.STDOUT)
    return result.returncode == 0 and os.path.isfile(os.path.join(obj, "bench"))


def run(folder, test, limit):
    """Runs one bench case; returns pass, fail or time-out."""
    log = os.path.join(folder, f"run.{test}.log")
    command = [os.path.join(folder, "obj", "bench"), "+verilator+seed+1", f"+test={test}", f"+period_ns={PERIOD_NS}"]
    with open(log, "w") as out:
        try:
            result = subprocess.run(command, stdout=out, stderr=subprocess.STDOUT, timeout=limit)
        except subprocess.TimeoutExpired:
            return "time-out"
    with open(log) as out:
        text = out.read()
    failed = "BENCH FAIL" in text or "%Error" in text or "Assertion failed" in text
    if result.returncode != 0 or failed or "BENCH PASS" not in text:
        return "fail"
    return "pass"


def run_all(folder, tests, jobs, limit):
    with ThreadPoolExecutor(max_workers=jobs) as pool:
        return dict(zip(tests, pool.map(lambda test: run(folder, test, limit), tests)))


def mutate(source, target, file, old, new):
    """Copies the patched sources and makes one edit; returns an error or None."""
    shutil.copytree(os.path.join(source, "rtl"), os.path.join(target, "rtl"))
    shutil.copytree(os.path.join(source, "tb"), os.path.join(target, "tb"))
    path = os.path.join(target, file)
    if not os.path.isfile(path):
        return f"{file} does not exist"
    with open(path) as handle:
        text = handle.read()
    count = text.count(old)
    if count != 1:
        return f"the text to replace occurs {count} times in {file}"
    with open(path, "w") as handle:
        handle.write(text.replace(old, new))
    return None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--src", required=True, help="patched copy of rtl/ and tb/ (build/eco2/src)")
    parser.add_argument("--out", required=True, help="scratch folder, emptied first")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--tests", nargs="+", default=TESTS, help="bench cases run on each mutant")
    parser.add_argument("--limit", type=int, default=300, help="seconds a run may take before it counts as a hang")
    parser.add_argument("--mutant", nargs=4, action="append", metavar=("NAME", "FILE", "OLD", "NEW"),
                        help="a mutant of one's own, in place of the built-in list")
    arguments = parser.parse_args()

    mutants = [tuple(mutant) for mutant in arguments.mutant] if arguments.mutant else MUTANTS
    source = os.path.abspath(arguments.src)
    out = os.path.abspath(arguments.out)
    if not os.path.isfile(os.path.join(source, "applied")):
        say(f"FAIL {source} holds no patched copy (make eco2-sources)")
        return 1
    shutil.rmtree(out, ignore_errors=True)
    os.makedirs(out)
    with open(os.path.join(out, "clock_gate.sv"), "w") as handle:
        handle.write(CLOCK_GATE)

    # the clean copy must pass every case
    start = time.time()
    clean = os.path.join(out, "clean")
    os.makedirs(clean)
    say(f"building the clean copy of {source}")
    if not build(source, clean, arguments.jobs):
        say(f"FAIL the clean copy does not build, log in {clean}/build.log")
        return 1
    results = run_all(clean, arguments.tests, arguments.jobs, arguments.limit)
    for test, verdict in results.items():
        say(f"clean {test}: {verdict}")
    if any(verdict != "pass" for verdict in results.values()):
        say(f"FAIL the clean copy fails, logs in {clean}")
        return 1
    say(f"clean copy built and run in {time.time() - start:.0f} s")

    # each mutant alone
    verdicts = []
    for name, file, old, new in mutants:
        start = time.time()
        folder = os.path.join(out, name)
        os.makedirs(folder)
        error = mutate(source, folder, file, old, new)
        if error:
            say(f"FAIL mutant {name} cannot be made: {error}")
            verdicts.append((name, file, "not made", ""))
            continue
        if not build(folder, folder, arguments.jobs, os.path.join(clean, "obj")):
            say(f"FAIL mutant {name} does not build, log in {folder}/build.log")
            verdicts.append((name, file, "not built", ""))
            continue
        results = run_all(folder, arguments.tests, arguments.jobs, arguments.limit)
        failing = [f"{test} ({verdict})" for test, verdict in results.items() if verdict != "pass"]
        verdict = "caught" if failing else "SURVIVED"
        verdicts.append((name, file, verdict, ", ".join(failing)))
        say(f"{verdict} {name} in {file} ({time.time() - start:.0f} s){': ' if failing else ''}{', '.join(failing)}")

    # table
    say("mutant table:")
    for name, file, verdict, failing in verdicts:
        say(f"  {verdict:9} {name:24} {file:28} {failing}")
    survivors = [name for name, _, verdict, _ in verdicts if verdict != "caught"]
    caught = len(verdicts) - len(survivors)
    if survivors:
        say(f"FAIL {caught} of {len(verdicts)} mutants caught; not caught: {' '.join(survivors)}")
        return 1
    say(f"PASS {caught} of {len(verdicts)} mutants caught")
    return 0


if __name__ == "__main__":
    sys.exit(main())
