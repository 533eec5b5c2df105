#!/usr/bin/env python3
# Four-state reset check

import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
import cellsim  # noqa: E402

BENCH = os.path.join(os.path.dirname(os.path.abspath(__file__)), "rfc_xcheck_tb.sv")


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

    simulator = cellsim.simulator(fail)
    model_folder = cellsim.model_folder(fail)
    if not arguments.sources and not arguments.netlist:
        fail("no RTL or netlist given")
    for path in arguments.sources + arguments.netlist + arguments.models + [BENCH]:
        if not os.path.isfile(path):
            fail(f"missing input {path}")
    os.makedirs(arguments.out, exist_ok=True)

    netlists = []
    for index, path in enumerate(arguments.netlist):
        netlists.append(cellsim.rvt_copy(path, arguments.out, index))
        print(f"xcheck: netlist {path}, cells renamed to RVT in {netlists[-1]}")
    if arguments.sources:
        print(f"xcheck: {len(arguments.sources)} RTL files, {arguments.sources[0]} to {arguments.sources[-1]}")

    # Write the argument file
    arguments_file = os.path.join(arguments.out, "xcheck.f")
    cellsim.write_listing(arguments_file, "rfc_xcheck_tb", ["+nospecify"] if netlists else [],
                          netlists + arguments.sources + arguments.models + [BENCH], model_folder)

    # Run the bench, then read the verdict
    log_path = os.path.join(arguments.out, "xcheck.log")
    returncode, lines = cellsim.run(simulator + ["-f", arguments_file], log_path, arguments.time_limit,
                                    fail, "xcheck")
    for line in lines:
        if line.startswith("xcheck: "):
            print(line)
    passed = any(line.startswith("xcheck: PASS") for line in lines)
    if returncode != 0 or not passed:
        if not any(line.startswith("xcheck: FAIL") for line in lines):
            print("\n".join(lines[-15:]))
        fail(f"simulator exit {returncode}")
    sys.exit(0)


if __name__ == "__main__":
    main()
