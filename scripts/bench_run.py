"""One run of the block's bench in the project's simulator"""

import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import cellsim  # noqa: E402


def fail(text):
    print(f"bench: FAIL {text}")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", required=True, help="folder for the argument file and the log")
    parser.add_argument("--test", required=True, help="the bench's +test= run")
    parser.add_argument("--period-ns", required=True, help="the core clock's period, as the bench's +period_ns=")
    parser.add_argument("--seed", default="1")
    parser.add_argument("--time-limit", type=int, default=900)
    parser.add_argument("sources", nargs="+", help="RTL, macro models and the bench, the bench's top last")
    arguments = parser.parse_args()
    os.makedirs(arguments.out, exist_ok=True)
    for path in arguments.sources:
        if not os.path.isfile(path):
            fail(f"missing source {path}")

    # Write the argument file, with the kit's models for the clock gate
    simulator = cellsim.simulator(fail)
    listing = os.path.join(arguments.out, f"{arguments.test}.f")
    cellsim.write_listing(listing, "rfc_tb", ["--timescale 1ns/1ps"], arguments.sources, cellsim.model_folder(fail))
    print(f"bench: {arguments.test} at {arguments.period_ns} ns on {len(arguments.sources)} files")

    # Run the bench and read its verdict
    log_path = os.path.join(arguments.out, f"{arguments.test}.log")
    command = simulator + ["-f", listing, "--seed", arguments.seed, f"+test={arguments.test}",
                           f"+period_ns={arguments.period_ns}"]
    returncode, lines = cellsim.run(command, log_path, arguments.time_limit, fail, "bench")
    for line in lines:
        if line.startswith("tb: ERROR") or line.startswith("BENCH"):
            print(line)
    if returncode != 0 or not any(line.startswith("BENCH PASS") for line in lines):
        fail(f"{arguments.test} at {arguments.period_ns} ns, simulator exit {returncode}")
    print(f"bench: PASS {arguments.test} at {arguments.period_ns} ns")
    return 0


if __name__ == "__main__":
    sys.exit(main())
