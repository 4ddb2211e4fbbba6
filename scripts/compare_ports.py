#!/usr/bin/env python3
"""Port trace comparison"""

import argparse
import pathlib
import sys

SHOWN_DIFFERENCES = 5


def read_trace(path):
    if not path.is_file():
        sys.exit(f"compare_ports: {path} is missing")
    lines = path.read_text().splitlines()
    if not lines or not lines[0].startswith("# cycle "):
        sys.exit(f"compare_ports: {path} has no header line")
    ports = lines[0].split()[2:]
    rows = []
    for number, line in enumerate(lines[1:], start=2):
        if line.startswith("# "):
            continue
        fields = line.split()
        if len(fields) != len(ports) + 1 or not fields[0].isdigit():
            sys.exit(f"compare_ports: {path} line {number} is not a port line: {line[:80]}")
        rows.append(fields)
    if not rows:
        sys.exit(f"compare_ports: {path} holds no cycle")
    return ports, rows


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("reference", type=pathlib.Path)
    parser.add_argument("checked", type=pathlib.Path)
    parser.add_argument("--name", default="")
    arguments = parser.parse_args()
    label = f"compare_ports: {arguments.name}: " if arguments.name else "compare_ports: "

    reference_ports, reference = read_trace(arguments.reference)
    checked_ports, checked = read_trace(arguments.checked)
    if reference_ports != checked_ports:
        sys.exit(f"{label}the traces name different ports")

    # compare the common cycles port by port
    differing = 0
    for expected, got in zip(reference, checked):
        if expected == got:
            continue
        differing += 1
        if differing <= SHOWN_DIFFERENCES:
            ports = [f"{name} {want} -> {have}" for name, want, have
                     in zip(["cycle"] + reference_ports, expected, got) if want != have]
            print(f"{label}cycle {expected[0]} differs: {', '.join(ports)}")

    common = min(len(reference), len(checked))
    if len(reference) != len(checked):
        print(f"{label}the traces end at different cycles: {len(reference)} against {len(checked)}")
    if differing or len(reference) != len(checked):
        print(f"{label}{differing} of {common} cycles differ")
        print(f"{label}FAIL")
        sys.exit(1)
    print(f"{label}{common} cycles of {len(reference_ports)} ports identical")


if __name__ == "__main__":
    main()
