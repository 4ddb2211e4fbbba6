#!/usr/bin/env python3
"""Pin table of the final DEF, checked against the pin order."""

import argparse
import fnmatch
import pathlib
import re
import sys

ORIENTATIONS = {
    "N": lambda x, y: (x, y),
    "S": lambda x, y: (-x, -y),
    "E": lambda x, y: (y, -x),
    "W": lambda x, y: (-y, x),
    "FN": lambda x, y: (-x, y),
    "FS": lambda x, y: (x, -y),
    "FE": lambda x, y: (y, x),
    "FW": lambda x, y: (-y, -x),
}


def fail(message):
    print(f"pin_table: {message}")
    print("pin_table: FAIL")
    sys.exit(1)


def read_def(path):
    """Die box and pins: name, direction, and one (layer, box) a port, in microns."""
    text = path.read_text()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    section = re.search(r"^PINS (\d+) ;\n(.*?)^END PINS", text, re.M | re.S)
    if not units or not die or not section:
        fail(f"cannot read the units, die area or pins of {path}")
    scale = float(units.group(1))
    die_box = [int(value) / scale for value in die.groups()]

    pins = {}
    for entry in section.group(2).split(";"):
        entry = " ".join(entry.split())
        if not entry:
            continue
        head = re.match(r"- (\S+) \+ NET \S+ .*?\+ DIRECTION (\S+)", entry)
        if not head:
            fail(f"cannot read the pin '{entry[:60]}'")
        name, direction = head.groups()
        name = name.replace("\\", "")
        ports = []
        for port in re.split(r"\+ PORT", entry)[1:] or [entry]:
            shape = re.search(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", port)
            place = re.search(r"\+ (?:FIXED|PLACED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", port)
            if not shape or not place or place.group(3) not in ORIENTATIONS:
                fail(f"cannot read the shape and place of pin {name}")
            layer = shape.group(1)
            corners = [ORIENTATIONS[place.group(3)](int(shape.group(i)), int(shape.group(i + 1))) for i in (2, 4)]
            origin = (int(place.group(1)), int(place.group(2)))
            xs = [(origin[0] + x) / scale for x, _ in corners]
            ys = [(origin[1] + y) / scale for _, y in corners]
            ports.append((layer, (min(xs), min(ys), max(xs), max(ys))))
        pins[name] = {"direction": direction, "ports": ports}
    if len(pins) != int(section.group(1)):
        fail(f"the DEF lists {section.group(1)} pins and holds {len(pins)}")
    return die_box, pins


def edge_of(box, die):
    """The die edge that a shape touches."""
    x0, y0, x1, y1 = box
    edges = []
    if abs(x0 - die[0]) < 1e-6:
        edges.append("west")
    if abs(x1 - die[2]) < 1e-6:
        edges.append("east")
    if abs(y0 - die[1]) < 1e-6:
        edges.append("south")
    if abs(y1 - die[3]) < 1e-6:
        edges.append("north")
    return edges[0] if len(edges) == 1 else "none"


def read_pin_order(path):
    """The port groups of each list in the pin order script, in order of placement."""
    text = path.read_text()
    lists = dict(re.findall(r"set (\w+) \{\}\nforeach group \{([^}]*)\}", text))
    if sorted(lists) != ["inputs", "outputs", "tests"]:
        fail(f"cannot read the lists inputs, outputs and tests from {path}")
    if "-pin_name clk" not in text:
        fail(f"{path} does not place clk")
    return {name: groups.split() for name, groups in lists.items()}


def expand(groups, names):
    """Each group's ports, buses MSB first, as the pin order script lists them."""
    order = []
    for group in groups:
        bits = []
        for name in names:
            if fnmatch.fnmatchcase(name, group):
                index = re.search(r"\[(\d+)\]$", name)
                bits.append((int(index.group(1)) if index else -1, name))
        if not bits:
            fail(f"the pin order group {group} matches no pin")
        order += [name for _, name in sorted(bits, key=lambda bit: -bit[0])]
    return order


def check(die, pins, intended, taps):
    """List every way the pins differ from the intended order."""
    misses = []
    signals = {name: pin for name, pin in pins.items() if pin["direction"] != "INOUT"}
    middle = (die[1] + die[3]) / 2
    place = {}
    for name, pin in signals.items():
        if len(pin["ports"]) != 1:
            misses.append(f"{name} has {len(pin['ports'])} shapes")
            continue
        box = pin["ports"][0][1]
        place[name] = (edge_of(box, die), (box[0] + box[2]) / 2, (box[1] + box[3]) / 2)

    # Every signal pin in exactly one list
    listed = {name: key for key in ("inputs", "outputs", "tests") for name in intended[key]}
    listed["clk"] = "clock"
    for name in signals:
        if name not in listed:
            misses.append(f"{name} is in no list of the pin order")
    for name in listed:
        if name not in signals:
            misses.append(f"{name} of the pin order is not a pin")
    if sum(len(intended[key]) for key in intended) != len(set(listed)) - 1:
        misses.append("a pin stands in more than one list of the pin order")

    # Streams on the west edge, input north and output south of the middle, in order north to south
    for key, half, prefix in (("inputs", "north", "in_"), ("outputs", "south", "out_")):
        names = [name for name in intended[key] if name in place]
        for name in names:
            edge, _, y = place[name]
            if edge != "west":
                misses.append(f"{name} is on the {edge} edge, not west")
            if (y > middle) != (half == "north"):
                misses.append(f"{name} at y {y:.2f} is not on the {half} half of the west edge")
            if not name.startswith(prefix):
                misses.append(f"{name} is not a port of the {key[:-1]} stream")
        placed = sorted(names, key=lambda name: -place[name][2])
        if placed != names:
            first = next(i for i, (a, b) in enumerate(zip(placed, names)) if a != b)
            misses.append(f"west {key} north to south are {placed[first:first + 3]}..., the order wants {names[first:first + 3]}...")

        # Carrier ID, then I, then Q, each MSB first
        for bus in ("carrier", "i", "q"):
            bits = [name for name in placed if re.fullmatch(rf"{prefix}{bus}\[\d+\]", name)]
            indices = [int(re.search(r"\[(\d+)\]", name).group(1)) for name in bits]
            if indices != sorted(indices, reverse=True):
                misses.append(f"{prefix}{bus} is not MSB first from the north")
        positions = {bus: [i for i, name in enumerate(placed) if re.fullmatch(rf"{prefix}{bus}\[\d+\]", name)]
                     for bus in ("carrier", "i", "q")}
        if all(positions.values()) and not (max(positions["carrier"]) < min(positions["i"])
                                            and max(positions["i"]) < min(positions["q"])):
            misses.append(f"the {key[:-1]} stream is not in the order carrier ID, I, Q")

    # clk on the west edge between the streams
    if "clk" in place:
        edge, _, y = place["clk"]
        lowest_input = min(place[name][2] for name in intended["inputs"] if name in place)
        highest_output = max(place[name][2] for name in intended["outputs"] if name in place)
        if edge != "west" or not highest_output < y < lowest_input:
            misses.append(f"clk at {edge} y {y:.2f} is not on the west edge between the streams")

    # Test pins and reset on the south edge, west to east
    names = [name for name in intended["tests"] if name in place]
    for name in names:
        if place[name][0] != "south":
            misses.append(f"{name} is on the {place[name][0]} edge, not south")
    placed = sorted(names, key=lambda name: place[name][1])
    if placed != names:
        first = next(i for i, (a, b) in enumerate(zip(placed, names)) if a != b)
        misses.append(f"south pins west to east are {placed[first:first + 3]}..., the order wants {names[first:first + 3]}...")
    if "rst_n" not in names:
        misses.append("rst_n is not among the south edge pins")

    # Supply taps on TopMetal1, on the north and south edges
    for name, pin in pins.items():
        if pin["direction"] != "INOUT":
            continue
        counts = {"north": 0, "south": 0}
        for layer, box in pin["ports"]:
            edge = edge_of(box, die)
            if layer != "TopMetal1" or edge not in counts:
                misses.append(f"{name} has a tap on {layer} at the {edge} edge")
            else:
                counts[edge] += 1
        for edge, count in counts.items():
            if count != taps:
                misses.append(f"{name} has {count} taps on the {edge} edge, not {taps}")
    return misses


def table(die, pins, source):
    """The pins as a reStructuredText table, around the die from the north-west corner."""
    rows = []
    order = {"west": 0, "south": 1, "east": 2, "north": 3, "none": 4}
    for name, pin in pins.items():
        for layer, box in pin["ports"]:
            edge = edge_of(box, die)
            x = (box[0] + box[2]) / 2
            y = (box[1] + box[3]) / 2
            along = {"west": -y, "south": x, "east": y, "north": -x}.get(edge, 0)
            rows.append((order[edge], along, name, pin["direction"].lower(), edge, layer, f"{x:.2f}", f"{y:.2f}"))
    rows.sort()
    header = ("Pin", "Direction", "Edge", "Layer", "X (um)", "Y (um)")
    cells = [row[2:] for row in rows]
    widths = [max(len(header[i]), *(len(cell[i]) for cell in cells)) for i in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [f".. Generated by handoff/pin_table.py from {source}. Do not edit.", "", rule,
             "  ".join(text.ljust(width) for text, width in zip(header, widths)).rstrip(), rule]
    for cell in cells:
        lines.append("  ".join(text.ljust(width) for text, width in zip(cell, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("def_file", type=pathlib.Path)
    parser.add_argument("pin_order", type=pathlib.Path)
    parser.add_argument("output", type=pathlib.Path)
    parser.add_argument("--taps", type=int, required=True, help="supply taps per rail on each edge")
    parser.add_argument("--source", help="the DEF's name in the table's first line")
    args = parser.parse_args()

    if not args.def_file.is_file():
        fail(f"{args.def_file} is missing")
    die, pins = read_def(args.def_file)
    print(f"pin_table: {args.def_file}, {len(pins)} pins, die {die[2] - die[0]:.2f} by {die[3] - die[1]:.2f} um")
    intended = read_pin_order(args.pin_order)
    names = [name for name, pin in pins.items() if pin["direction"] != "INOUT"]
    intended = {key: expand(groups, names) for key, groups in intended.items()}
    print(f"pin_table: {args.pin_order}, {len(intended['inputs'])} inputs, "
          f"{len(intended['outputs'])} outputs, {len(intended['tests'])} test pins")

    args.output.parent.mkdir(parents=True, exist_ok=True)
    args.output.write_text(table(die, pins, args.source or args.def_file))
    print(f"pin_table: wrote {args.output}")

    misses = check(die, pins, intended, args.taps)
    for miss in misses:
        print(f"pin_table: {miss}")
    if misses:
        fail(f"{len(misses)} differences from the pin order")
    print("pin_table: every pin is where the pin order puts it")
    print("pin_table: PASS")


if __name__ == "__main__":
    main()
