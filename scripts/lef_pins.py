#!/usr/bin/env python3
"""Compare the pins of two abstracts of one block"""

import re
import sys


def pins(path):
    """Each pin's direction, use and port shapes, and the macro's size."""
    result = {}
    size = None
    current = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "SIZE" and current is None:
                size = " ".join(words[1:])
            elif words[0] == "PIN" and len(words) == 2:
                current = words[1]
                result[current] = []
            elif current is not None and words[:2] == ["END", current]:
                current = None
            elif current is not None:
                result[current].append(re.sub(r"\s+", " ", line.strip()))
    return size, result


def main():
    if len(sys.argv) != 3:
        print("usage: lef_pins.py RELEASE.lef ECO.lef")
        return 2
    before_size, before = pins(sys.argv[1])
    after_size, after = pins(sys.argv[2])
    print(f"lef_pins: {len(before)} pins in {sys.argv[1]}, {len(after)} in {sys.argv[2]}")
    if not before:
        print(f"lef_pins: FAIL no pins read from {sys.argv[1]}")
        return 1
    failures = []
    if before_size != after_size:
        failures.append(f"size {before_size} against {after_size}")
    for name in sorted(set(before) | set(after)):
        if name not in after:
            failures.append(f"{name} missing")
        elif name not in before:
            failures.append(f"{name} added")
        elif before[name] != after[name]:
            changed = [f"{old} -> {new}" for old, new in zip(before[name], after[name]) if old != new]
            failures.append(f"{name} differs: {'; '.join(changed) or 'line count'}")
    for failure in failures:
        print(f"lef_pins: FAIL {failure}")
    if failures:
        return 1
    print(f"lef_pins: PASS {len(before)} pins equal, shape for shape, and the same size")
    return 0


if __name__ == "__main__":
    sys.exit(main())
