#!/usr/bin/env python3
"""Pins and outline against a release"""

import argparse
import re
import sys

PIN_START = re.compile(r"^\s*-\s+(\S+)\s+\+\s+NET\s+(\S+)")
LAYER = re.compile(r"\+\s+LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
PLACED = re.compile(r"\+\s+(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
DIE = re.compile(r"^DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*;")


def fail(message):
    print(f"pin_compare: {message}")
    print("pin_compare: FAIL")
    sys.exit(1)


def read_def(path):
    """Return the outline and each pin's shapes as (layer, box) in die coordinates"""
    outline = None
    pins = {}
    name = None
    layer = None
    in_pins = False
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    for line in lines:
        match = DIE.match(line)
        if match:
            outline = tuple(int(value) for value in match.groups())
            continue
        if line.startswith("PINS "):
            in_pins = True
            continue
        if line.startswith("END PINS"):
            in_pins = False
            continue
        if not in_pins:
            continue
        match = PIN_START.match(line)
        if match:
            name = match.group(1)
            if name in pins:
                fail(f"{path} gives pin {name} twice")
            pins[name] = []
            layer = None
        if name is None:
            continue
        match = LAYER.search(line)
        if match:
            layer = (match.group(1),) + tuple(int(value) for value in match.groups()[1:])
        match = PLACED.search(line)
        if match:
            if layer is None:
                fail(f"{path}: pin {name} is placed before its layer is given")
            x, y, orientation = int(match.group(1)), int(match.group(2)), match.group(3)
            if orientation != "N":
                fail(f"{path}: pin {name} has orientation {orientation}, which this check does not turn")
            pins[name].append((layer[0], layer[1] + x, layer[2] + y, layer[3] + x, layer[4] + y))
            layer = None
    if outline is None:
        fail(f"{path} has no DIEAREA")
    if not pins:
        fail(f"{path} has no PINS section")
    unplaced = [pin for pin, shapes in pins.items() if not shapes]
    if unplaced:
        fail(f"{path}: {len(unplaced)} pins have no placed shape, first {unplaced[0]}")
    return outline, pins


def edge_order(outline, pins):
    """Signal pins by edge, each edge in order along it (west and east from north, south and north from west)"""
    x0, y0, x1, y1 = outline
    edges = {"west": [], "east": [], "south": [], "north": []}
    for name, shapes in pins.items():
        for layer, left, bottom, right, top in shapes:
            if left <= x0:
                edges["west"].append((-top, name))
            elif right >= x1:
                edges["east"].append((-top, name))
            elif bottom <= y0:
                edges["south"].append((left, name))
            elif top >= y1:
                edges["north"].append((left, name))
    return {edge: [name for _, name in sorted(entries)] for edge, entries in edges.items()}


def compare(reference_path, layout_path):
    print(f"pin_compare: {layout_path} against {reference_path}")
    reference_outline, reference_pins = read_def(reference_path)
    outline, pins = read_def(layout_path)
    problems = []

    # Compare the outline
    if outline != reference_outline:
        problems.append(f"outline {outline} differs from {reference_outline}")

    # Compare the pin names and every shape
    missing = sorted(set(reference_pins) - set(pins))
    extra = sorted(set(pins) - set(reference_pins))
    for name in missing:
        problems.append(f"pin {name} is missing")
    for name in extra:
        problems.append(f"pin {name} is not in the release")
    moved = 0
    for name in sorted(set(pins) & set(reference_pins)):
        if sorted(pins[name]) != sorted(reference_pins[name]):
            moved += 1
            problems.append(f"pin {name} is at {sorted(pins[name])} where the release has {sorted(reference_pins[name])}")

    # Compare the order along each edge
    reference_order = edge_order(reference_outline, reference_pins)
    order = edge_order(outline, pins)
    for edge in reference_order:
        if order[edge] != reference_order[edge]:
            first = next((index for index, (a, b) in enumerate(zip(order[edge], reference_order[edge])) if a != b),
                         min(len(order[edge]), len(reference_order[edge])))
            problems.append(f"{edge} edge order differs from position {first} on")
        print(f"pin_compare: {edge} edge, {len(order[edge])} shapes in order of the release: "
              f"{'yes' if order[edge] == reference_order[edge] else 'no'}")

    print(f"pin_compare: outline {outline[2] / 1000:.2f} by {outline[3] / 1000:.2f} um, "
          f"{len(pins)} pins, {len(reference_pins)} in the release, {moved} moved")
    for problem in problems[:20]:
        print(f"pin_compare: {problem}")
    if problems:
        fail(f"{len(problems)} differences from the release")
    print("pin_compare: PASS")


def damage(layout_path, output_path, pin, step):
    """Copy a DEF with one pin moved along its edge by step database units"""
    lines = open(layout_path).read().splitlines(keepends=True)
    in_pins = False
    current = None
    done = False
    for index, line in enumerate(lines):
        if line.startswith("PINS "):
            in_pins = True
        elif line.startswith("END PINS"):
            in_pins = False
        if not in_pins:
            continue
        match = PIN_START.match(line)
        if match:
            current = match.group(1)
        match = PLACED.search(line)
        if match and current == pin and not done:
            x, y = int(match.group(1)), int(match.group(2))
            lines[index] = line.replace(f"( {x} {y} )", f"( {x} {y - step} )", 1)
            done = lines[index] != line
    if not done:
        fail(f"pin {pin} has no placed shape in {layout_path}")
    open(output_path, "w").write("".join(lines))
    print(f"pin_compare: {output_path} has pin {pin} moved by {step} units")


def main():
    parser = argparse.ArgumentParser(description="Compare a layout's outline, pins and pin order with a release's DEF")
    commands = parser.add_subparsers(dest="command", required=True)
    compare_parser = commands.add_parser("compare")
    compare_parser.add_argument("reference")
    compare_parser.add_argument("layout")
    damage_parser = commands.add_parser("damage")
    damage_parser.add_argument("layout")
    damage_parser.add_argument("output")
    damage_parser.add_argument("--pin", required=True)
    damage_parser.add_argument("--step", type=int, default=10080)
    args = parser.parse_args()
    if args.command == "compare":
        compare(args.reference, args.layout)
    else:
        damage(args.layout, args.output, args.pin, args.step)


if __name__ == "__main__":
    main()
