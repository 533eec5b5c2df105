#!/usr/bin/env python3
# Scan shift check

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
import cellsim  # noqa: E402

BENCH = os.path.join(os.path.dirname(os.path.abspath(__file__)), "rfc_scan_tb.sv")
CHAIN_LIMIT = 500
STITCH_LINE = re.compile(r"^scan stitch: chain (\d+) on (\S+), (\d+) flops")
SCAN_FLOP = re.compile(r"^\s*SDFH\w*_ASAP7_75t_\w+\s", re.M)


def fail(message):
    print(f"scan: {message}")
    print("scan: FAIL")
    sys.exit(1)


def read_levels(levels):
    """Returns the expected length and clock of every top-level chain bit."""
    expected = {}
    for level in levels:
        if len(level) not in (2, 3):
            fail("--level takes NETLIST LOG [OFFSETS]")
        netlist, log = level[:2]
        try:
            offsets = [int(offset) for offset in level[2].split(",")] if len(level) == 3 else [0]
        except ValueError:
            fail(f"unparsed offsets '{level[2]}'")
        for path in (netlist, log):
            if not os.path.isfile(path):
                fail(f"missing input {path}")

        # Take the flop counts that the stitch reported
        chains = {}
        with open(log) as text:
            for line in text:
                match = STITCH_LINE.match(line)
                if not match:
                    continue
                bit, clock, length = int(match.group(1)), match.group(2), int(match.group(3))
                if bit in chains and chains[bit] != (clock, length):
                    fail(f"{log} reports chain {bit} twice, differently")
                chains[bit] = (clock, length)
        if not chains:
            fail(f"{log} reports no stitched chain")

        # Every scan flop of the level must sit in a chain
        with open(netlist) as text:
            flops = len(SCAN_FLOP.findall(text.read()))
        stitched = sum(length for _, length in chains.values())
        print(f"scan: {netlist}: {flops} scan flops, {stitched} in {len(chains)} chains by {log}")
        if flops != stitched:
            fail(f"{netlist} holds {flops} scan flops, but its chains hold {stitched}")

        for offset in offsets:
            for bit, chain in chains.items():
                expected[offset + bit] = chain
    return expected


def make_stream(chain, length):
    """0110, the chain's index in 8 bits, then a one after 1, 2, 3, ... zeros."""
    stream = [0, 1, 1, 0] + [(chain >> bit) & 1 for bit in range(7, -1, -1)]
    gap = 1
    while len(stream) < length:
        stream += [1] + [0] * gap
        gap += 1
    return stream[:length]


def main():
    parser = argparse.ArgumentParser(description="Shifts a pattern through every scan chain of a netlist.")
    parser.add_argument("--top", required=True, help="the level's module")
    parser.add_argument("--level", nargs="+", action="append", required=True, metavar="ARG",
                        help="NETLIST LOG [OFFSETS]: a level's netlist, the flow log with its stitch report, "
                             "and the top-level bits of its chain 0, one for each instance")
    parser.add_argument("--models", nargs="*", default=[], help="behavioural models of the macros")
    parser.add_argument("--out", required=True, help="work folder")
    parser.add_argument("--time-limit", type=int, default=600, help="seconds")
    arguments = parser.parse_args()

    simulator = cellsim.simulator(fail)
    model_folder = cellsim.model_folder(fail)
    for path in arguments.models + [BENCH]:
        if not os.path.isfile(path):
            fail(f"missing input {path}")
    os.makedirs(arguments.out, exist_ok=True)

    expected = read_levels(arguments.level)
    top_netlist = arguments.level[0][0]
    with open(top_netlist) as text:
        match = re.search(r"output\s*\[(\d+):0\]\s*scan_out\s*;", text.read())
    if not match:
        fail(f"{top_netlist} has no scan_out bus")
    chains = int(match.group(1)) + 1
    missing = [bit for bit in range(chains) if bit not in expected]
    if missing:
        fail(f"no flop count reported for chains {missing}")
    longest = max(length for _, length in expected.values())
    for bit in range(chains):
        clock, length = expected[bit]
        if length > CHAIN_LIMIT:
            fail(f"chain {bit} on {clock} holds {length} flops, over {CHAIN_LIMIT}")

    # Write the stimulus, one line for each shift, chain 0 rightmost
    pattern_length = longest + 16
    shifts = longest + pattern_length + 8
    streams = [make_stream(bit, pattern_length) + [0] * (shifts - pattern_length) for bit in range(chains)]
    stimulus = os.path.join(arguments.out, "stimulus.txt")
    with open(stimulus, "w") as text:
        for shift in range(shifts):
            text.write("".join(str(streams[bit][shift]) for bit in reversed(range(chains))) + "\n")
    print(f"scan: {chains} chains, longest {longest} flops, pattern of {pattern_length} bits, {shifts} shifts")

    netlists = [cellsim.rvt_copy(level[0], arguments.out, index) for index, level in enumerate(arguments.level)]

    # Write the argument file and run the bench
    arguments_file = os.path.join(arguments.out, "scan.f")
    cellsim.write_listing(arguments_file, "rfc_scan_tb",
                          ["+nospecify", f"+define+SCAN_DUT={arguments.top}",
                           f"+define+SCAN_CHAINS={chains}", f"+define+SCAN_SHIFTS={shifts}",
                           f"+stimulus={os.path.abspath(stimulus)}"],
                          netlists + arguments.models + [BENCH], model_folder)
    log_path = os.path.join(arguments.out, "scan.log")
    returncode, lines = cellsim.run(simulator + ["-f", arguments_file], log_path, arguments.time_limit, fail, "scan")
    if returncode != 0 or "scan: shifted" not in lines:
        print("\n".join(lines[-15:]))
        fail(f"simulator exit {returncode}")

    # Collect each chain's output after every shift
    outputs = [[None] * (shifts + 1) for _ in range(chains)]
    seen = 0
    for line in lines:
        if not line.startswith("scan_out "):
            continue
        _, shift, bits = line.split()
        if len(bits) != chains:
            fail(f"unparsed line '{line}'")
        for bit in range(chains):
            outputs[bit][int(shift)] = bits[chains - 1 - bit].lower()
        seen += 1
    if seen != shifts:
        fail(f"the bench reported {seen} of {shifts} shifts")

    # Judge every chain
    faults = 0
    for bit in range(chains):
        clock, length = expected[bit]
        stream = streams[bit]
        known = [shift for shift in range(1, shifts + 1) if outputs[bit][shift] in "01"]
        if not known:
            print(f"scan: chain {bit} on {clock}: FAIL scan_out[{bit}] stays unknown, chain cut")
            faults += 1
            continue
        measured = known[0]
        if measured != length:
            print(f"scan: chain {bit} on {clock}: FAIL length {measured}, the flow reports {length}")
            faults += 1
            continue
        inversion = int(outputs[bit][measured]) ^ stream[0]
        wrong = [index for index in range(pattern_length)
                 if outputs[bit][measured + index] != str(stream[index] ^ inversion)]
        if wrong:
            print(f"scan: chain {bit} on {clock}: FAIL {len(wrong)} of {pattern_length} bits wrong, "
                  f"first at bit {wrong[0]}")
            faults += 1
            continue
        polarity = "inverted" if inversion else "true"
        parity = "as" if inversion == length % 2 else "unlike"
        print(f"scan: chain {bit} on {clock}: {measured} flops, pattern intact, {polarity} "
              f"({parity} the parity of its QN-only flops)")

    if faults:
        print(f"scan: FAIL {faults} of {chains} chains of {arguments.top}")
        sys.exit(1)
    print(f"scan: PASS {chains} chains of {arguments.top}, longest {longest} flops")


if __name__ == "__main__":
    main()
