#!/usr/bin/env python3
"""Abstract pins against a reference"""

import argparse
import re
import sys


def read_abstract(path):
    """Return each pin's direction, use and shapes, and the macro's size"""
    with open(path) as source:
        text = source.read()
    pins = {}
    for match in re.finditer(r"^\s*PIN (\S+)\n(.*?)^\s*END \1\s*$", text, re.S | re.M):
        # Antenna figures follow the wiring inside, so they are left out
        lines = [line.strip() for line in match.group(2).splitlines()]
        pins[match.group(1)] = " ".join(line for line in lines if line and not line.startswith("ANTENNA"))
    size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", text)
    if not pins or not size:
        sys.exit(f"compare_abstract_pins: {path} has no pins or no size")
    return pins, size.groups()


def main():
    parser = argparse.ArgumentParser(description="Compare the pins and size of two LEF abstracts")
    parser.add_argument("reference")
    parser.add_argument("abstract")
    args = parser.parse_args()

    reference, reference_size = read_abstract(args.reference)
    abstract, size = read_abstract(args.abstract)
    print(f"compare_abstract_pins: {len(reference)} and {len(abstract)} pins, "
          f"size {' by '.join(reference_size)} and {' by '.join(size)} um")
    differing = sorted(name for name in set(reference) | set(abstract) if reference.get(name) != abstract.get(name))
    for name in differing:
        print(f"compare_abstract_pins: pin {name} differs")
    if differing or size != reference_size:
        print("compare_abstract_pins: FAIL")
        sys.exit(1)
    print("compare_abstract_pins: PASS")


if __name__ == "__main__":
    main()
