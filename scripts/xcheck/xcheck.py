#!/usr/bin/env python3
# Four-state reset check

import argparse
import os
import re
import shlex
import subprocess
import sys

BENCH = os.path.join(os.path.dirname(os.path.abspath(__file__)), "rfc_xcheck_tb.sv")
KIT_MODELS = ["asap7sc7p5t_INVBUF_RVT_TT_201020.v", "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
              "asap7sc7p5t_AO_RVT_TT_201020.v", "asap7sc7p5t_OA_RVT_TT_201020.v",
              "asap7sc7p5t_SEQ_RVT_TT_220101.v", "empty.v"]


def fail(message):
    print(f"xcheck: {message}")
    print("xcheck: FAIL")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser(description="Runs rfc_top from an all-X start through both resets.")
    parser.add_argument("sources", nargs="*", help="RTL files")
    parser.add_argument("--netlist", action="append", default=[], help="a level's netlist of kit cells")
    parser.add_argument("--models", nargs="*", default=[], help="behavioural models of the macros")
    parser.add_argument("--out", required=True, help="work folder")
    parser.add_argument("--time-limit", type=int, default=600, help="seconds")
    arguments = parser.parse_args()

    simulator = shlex.split(os.environ.get("SIMULATOR", ""))
    if not simulator:
        fail("SIMULATOR is not set (tools/tools.mk)")
    platform = os.environ.get("PLATFORM_DIR") or os.path.join(os.environ.get("FLOW_HOME", ""), "platforms/asap7")
    model_folder = os.path.join(platform, "verilog/stdcell")
    if not arguments.sources and not arguments.netlist:
        fail("no RTL or netlist given")
    for path in arguments.sources + arguments.netlist + arguments.models + [BENCH]:
        if not os.path.isfile(path):
            fail(f"missing input {path}")
    for name in KIT_MODELS:
        if not os.path.isfile(os.path.join(model_folder, name)):
            fail(f"missing cell model {os.path.join(model_folder, name)}")
    os.makedirs(arguments.out, exist_ok=True)

    # The kit has models of its RVT cells only, so the netlists are read with every cell named as its RVT twin.
    netlists = []
    for index, path in enumerate(arguments.netlist):
        renamed = os.path.join(arguments.out, f"rvt{index}_{os.path.basename(path)}")
        with open(path) as netlist:
            text = re.sub(r"\b(\w+_ASAP7_75t_)(?:L|SL)\b", r"\1R", netlist.read())
        with open(renamed, "w") as netlist:
            netlist.write(text)
        netlists.append(renamed)
        print(f"xcheck: netlist {path}, cells renamed to RVT in {renamed}")
    if arguments.sources:
        print(f"xcheck: {len(arguments.sources)} RTL files, {arguments.sources[0]} to {arguments.sources[-1]}")

    # Write the argument file
    arguments_file = os.path.join(arguments.out, "xcheck.f")
    with open(arguments_file, "w") as listing:
        listing.write("-top rfc_xcheck_tb\n")
        if netlists:
            listing.write("+nospecify\n")
        for path in netlists + arguments.sources + arguments.models + [BENCH]:
            listing.write(os.path.abspath(path) + "\n")
        for name in KIT_MODELS:
            listing.write("-v " + os.path.join(model_folder, name) + "\n")

    # Run the bench
    log_path = os.path.join(arguments.out, "xcheck.log")
    command = simulator + ["-f", arguments_file]
    print(f"xcheck: {' '.join(command)}, log in {log_path}")
    try:
        with open(log_path, "w") as log:
            result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=arguments.time_limit)
    except subprocess.TimeoutExpired:
        fail(f"time-out after {arguments.time_limit} s")
    except OSError as error:
        fail(f"cannot start the simulator: {error.strerror}")

    # Read the verdict
    with open(log_path) as log:
        lines = log.read().splitlines()
    for line in lines:
        if line.startswith("xcheck: "):
            print(line)
    passed = any(line.startswith("xcheck: PASS") for line in lines)
    if result.returncode != 0 or not passed:
        if not any(line.startswith("xcheck: FAIL") for line in lines):
            print("\n".join(lines[-15:]))
        fail(f"simulator exit {result.returncode}")
    sys.exit(0)


if __name__ == "__main__":
    main()
