#!/usr/bin/env python3
"""Copy a flat netlist with one gate in a register's input cone given another cell."""

import argparse
import collections
import pathlib
import re
import sys

OUTPUT_PINS = {"Y", "X", "Z", "Q", "Q_N", "GCLK", "L_HI", "L_LO"}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", type=pathlib.Path)
    parser.add_argument("output", type=pathlib.Path)
    parser.add_argument("--register", required=True,
                        help="flip-flop instance without escape, or the start of exactly one instance name")
    parser.add_argument("--pin", default="D", help="the register's input pin whose cone is searched")
    parser.add_argument("--cell", required=True, help="cell of the gate to change, e.g. sg13g2_xnor2_1")
    parser.add_argument("--new-cell", required=True, help="cell with the same pins, e.g. sg13g2_xor2_1")
    parser.add_argument("--depth", type=int, default=12, help="gates searched back from the register")
    args = parser.parse_args()

    if not args.netlist.is_file():
        sys.exit(f"swap_netlist_cell: {args.netlist} is missing")
    text = args.netlist.read_text()

    # Read every instance with its pins
    header = re.compile(r"^\s*(\w+)\s+\\?(\S+)\s*\(", re.MULTILINE)
    connection = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")
    instances = {}
    driver = {}
    for match in header.finditer(text):
        cell, name = match.group(1), match.group(2)
        if cell in ("module", "input", "output", "wire", "assign"):
            continue
        end = text.index(");", match.end())
        pins = dict(connection.findall(text[match.end():end]))
        instances[name] = (cell, pins, match.start(1))
        for pin, net in pins.items():
            if pin in OUTPUT_PINS:
                driver[net] = name

    # Find the register
    wanted = args.register.replace("\\", "")
    found = [name for name in instances if name == wanted]
    if not found:
        found = [name for name in instances if name.startswith(wanted)]
    if len(found) != 1:
        sys.exit(f"swap_netlist_cell: {len(found)} instances match {args.register}")
    register = found[0]
    register_pins = instances[register][1]
    if args.pin not in register_pins:
        sys.exit(f"swap_netlist_cell: {register} has no pin {args.pin}")

    # Walk the cone breadth first, through gates only, and take the first gate of the cell
    queue = collections.deque([(register_pins[args.pin], 1)])
    seen = set()
    target = None
    while queue and target is None:
        net, level = queue.popleft()
        name = driver.get(net)
        if name is None or name in seen or level > args.depth:
            continue
        seen.add(name)
        cell, pins, _ = instances[name]
        if "CLK" in pins:
            continue
        if cell == args.cell:
            target = name
            break
        for pin, source in pins.items():
            if pin not in OUTPUT_PINS:
                queue.append((source, level + 1))
    if target is None:
        sys.exit(f"swap_netlist_cell: no {args.cell} within {args.depth} gates of {register} pin {args.pin}")

    # Change the cell name in place
    start = instances[target][2]
    print(f"swap_netlist_cell: {target} ({args.cell}) in the cone of {register} pin {args.pin}, now {args.new_cell}")
    args.output.parent.mkdir(parents=True, exist_ok=True)
    args.output.write_text(text[:start] + args.new_cell + text[start + len(args.cell):])


if __name__ == "__main__":
    main()
