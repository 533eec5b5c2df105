#!/usr/bin/env python3
"""Copy of the top's final netlist for the equivalence checker."""

import argparse
import re
import sys

INSTANCE = re.compile(r"^ (\S+) (\\\S+ |\S+) \((.*?)\);\n", re.M | re.S)
PIN = re.compile(r"\.(\w+)\(([^()]*)\)")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--change-cell", metavar="INSTANCE=CELL",
                        help="give one gate another cell with the same pins (self-test)")
    args = parser.parse_args()

    text = open(args.netlist).read()

    # drop the scan outputs, which the reference lacks
    header, body = text.split(");", 1)
    header, count = re.subn(r",\s*scan_out\s*$", "", header)
    body, count_body = re.subn(r"^ output (\[\d+:\d+\] )?scan_out;", r" wire \1scan_out;", body, count=1, flags=re.M)
    if count != 1 or count_body != 1:
        sys.exit("netlist: no scan_out port found")
    text = header + ");" + body
    print("netlist: scan_out left out")

    # Unused spare flops hold a tie and reach nothing but the next scan input.
    # Each is taken out and its output tied low: with scan_en held at 0 no
    # scan input is read, and the checker would otherwise leave the flops
    # that they feed unpaired.
    removed = []

    def unused_spare(match):
        cell, name, pins = match.group(1), match.group(2).strip(), match.group(3)
        connections = dict((pin, net.strip()) for pin, net in PIN.findall(pins))
        if not (name.startswith("spare_") and cell.startswith("SDFH")):
            return match.group(0)
        if not re.fullmatch(r"spare_\w+_low(_\d+)?", connections.get("D", "")):
            return match.group(0)
        removed.append(name)
        return f" assign {connections['QN']} = 1'b0;\n"

    text = INSTANCE.sub(unused_spare, text)
    print(f"netlist: {len(removed)} unused spare flops tied off")

    # change one gate for the self-test
    if args.change_cell:
        instance, cell = args.change_cell.split("=", 1)
        pattern = re.compile(r"^ (\S+) " + re.escape(instance) + r" \(", re.M)
        matches = pattern.findall(text)
        if len(matches) != 1:
            sys.exit(f"netlist: instance {instance} not found once")
        text = pattern.sub(lambda m: f" {cell} {instance} (", text)
        print(f"netlist: {instance} changed from {matches[0]} to {cell}")

    open(args.output, "w").write(text)


if __name__ == "__main__":
    main()
