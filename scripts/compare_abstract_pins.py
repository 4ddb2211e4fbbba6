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


def edge_order(pins, size):
    """Return each pin's kind and the edges of its shapes, and the signal pins of each edge in order"""
    width, height = (float(value) for value in size)
    kinds = {}
    edges = {}
    for name, text in pins.items():
        kind = " ".join(re.findall(r"(?:DIRECTION|USE) \S+ ;", text))
        places = []
        for layer, rect in re.findall(r"LAYER (\S+) ; ((?:RECT [-\d.\s]+ ;\s*)+)", text):
            for x1, y1, x2, y2 in re.findall(r"RECT\s+([-\d.]+) ([-\d.]+) ([-\d.]+) ([-\d.]+) ;", rect):
                x1, y1, x2, y2 = (float(value) for value in (x1, y1, x2, y2))
                if x1 <= 0.01:
                    places.append(("west", layer, -(y1 + y2) / 2))
                elif x2 >= width - 0.01:
                    places.append(("east", layer, -(y1 + y2) / 2))
                elif y1 <= 0.01:
                    places.append(("south", layer, (x1 + x2) / 2))
                elif y2 >= height - 0.01:
                    places.append(("north", layer, (x1 + x2) / 2))
                else:
                    places.append(("inside", layer, 0.0))
        kinds[name] = kind + " " + " ".join(sorted({f"{edge}:{layer}:{sum(1 for place in places if place[:2] == (edge, layer))}"
                                                   for edge, layer, _ in places}))
        if "USE SIGNAL" in text or "USE CLOCK" in text:
            for edge, layer, along in places:
                edges.setdefault(edge, []).append((along, name))
    order = {edge: [name for _, name in sorted(names)] for edge, names in edges.items()}
    return kinds, order


def main():
    parser = argparse.ArgumentParser(description="Compare the pins and size of two LEF abstracts")
    parser.add_argument("reference")
    parser.add_argument("abstract")
    parser.add_argument("--edges-only", action="store_true",
                        help="compare pin names, kinds, layers, edges and order along each edge, not places or size")
    args = parser.parse_args()

    reference, reference_size = read_abstract(args.reference)
    abstract, size = read_abstract(args.abstract)
    print(f"compare_abstract_pins: {len(reference)} and {len(abstract)} pins, "
          f"size {' by '.join(reference_size)} and {' by '.join(size)} um")
    if args.edges_only:
        reference_kinds, reference_order = edge_order(reference, reference_size)
        kinds, order = edge_order(abstract, size)
        differing = sorted(name for name in set(reference_kinds) | set(kinds) if reference_kinds.get(name) != kinds.get(name))
        for name in differing:
            print(f"compare_abstract_pins: pin {name} differs in kind, layer or edge: "
                  f"{reference_kinds.get(name)} against {kinds.get(name)}")
        for edge in sorted(set(reference_order) | set(order)):
            if reference_order.get(edge) != order.get(edge):
                print(f"compare_abstract_pins: order along the {edge} edge differs")
                differing.append(edge)
            else:
                print(f"compare_abstract_pins: {edge} edge, {len(order[edge])} signal pins in the same order")
        if differing:
            print("compare_abstract_pins: FAIL")
            sys.exit(1)
        print("compare_abstract_pins: PASS (names, kinds, layers, edges and order; places and size not compared)")
        return
    differing = sorted(name for name in set(reference) | set(abstract) if reference.get(name) != abstract.get(name))
    for name in differing:
        print(f"compare_abstract_pins: pin {name} differs")
    if differing or size != reference_size:
        print("compare_abstract_pins: FAIL")
        sys.exit(1)
    print("compare_abstract_pins: PASS")


if __name__ == "__main__":
    main()
