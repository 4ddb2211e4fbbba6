#!/usr/bin/env python3
"""Congestion map of a global routing"""

import argparse
import re
import struct
import sys
import zlib
from collections import Counter, defaultdict

ENTRY = re.compile(r"comment: capacity:(\d+) usage:(\d+) congestion:(\d+)")
BOX = re.compile(r"bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\)")


def read_report(path):
    """Return the overflowing gcell edges: (x, y, overflow, direction, nets)"""
    edges = []
    direction = None
    nets = []
    overflow = None
    with open(path) as report:
        for line in report:
            line = line.strip()
            if line.startswith("violation type:"):
                direction = "H" if "Horizontal" in line else "V"
                nets = []
                overflow = None
            elif line.startswith("srcs:"):
                nets = [name[4:] for name in line.split()[1:] if name.startswith("net:")]
            elif line.startswith("comment:"):
                match = ENTRY.search(line)
                if not match:
                    raise ValueError(f"{path}: unparsed line: {line}")
                overflow = int(match.group(3))
            elif line.startswith("bbox"):
                match = BOX.search(line)
                if not match or overflow is None:
                    raise ValueError(f"{path}: unparsed line: {line}")
                x0, y0, x1, y1 = (float(value) for value in match.groups())
                edges.append(((x0 + x1) / 2, (y0 + y1) / 2, overflow, direction, nets))
                overflow = None
            elif line:
                raise ValueError(f"{path}: unparsed line: {line}")
    return edges


def read_def(path):
    """Return the die box in um and the macro boxes, from a DEF and the macros' sizes in its LEFs"""
    units = 1000
    die = None
    macros = []
    with open(path) as source:
        text = source.read()
    match = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    if match:
        units = int(match.group(1))
    match = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    if not match:
        raise ValueError(f"{path}: no DIEAREA")
    die = [int(value) / units for value in match.groups()]
    for match in re.finditer(r"^\s*- (\S+) (RM_IHPSG13_\S+) \+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+)", text, re.M):
        macros.append((match.group(1), match.group(2), int(match.group(3)) / units, int(match.group(4)) / units,
                       match.group(5)))
    return die, macros


def macro_sizes(lef_paths):
    """Return each macro's size in um from its LEF"""
    sizes = {}
    for path in lef_paths:
        name = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    name = words[1]
                elif name and len(words) >= 4 and words[0] == "SIZE":
                    sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def write_png(path, width, height, pixels):
    """Write an RGB image from rows of bytes"""
    raw = b"".join(b"\0" + bytes(row) for row in pixels)

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as image:
        image.write(b"\x89PNG\r\n\x1a\n")
        image.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        image.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        image.write(chunk(b"IEND", b""))


def colour(value, top):
    """Return the colour of an overflow: dark blue through red to yellow"""
    if value <= 0:
        return (16, 16, 24)
    share = min(1.0, value / top)
    if share < 0.5:
        return (int(80 + 350 * share), 20, int(140 - 200 * share))
    return (255, int(510 * (share - 0.5)), 0)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("report", help="congestion report of the global router")
    parser.add_argument("def_file", help="DEF of the same stage, for the die and the macros")
    parser.add_argument("--lef", nargs="+", required=True, help="LEFs that give the macros' sizes")
    parser.add_argument("--png", required=True)
    parser.add_argument("--bin", type=float, default=14.4, help="map pixel in um")
    parser.add_argument("--scale", type=int, default=4, help="screen pixels a map pixel")
    parser.add_argument("--top", type=int, default=40, help="overflow per pixel drawn at full colour")
    parser.add_argument("--regions", type=float, default=200.0, help="side of the summary's regions in um")
    parser.add_argument("--nets", type=int, default=15, help="nets listed by overflowing edges crossed")
    args = parser.parse_args()

    edges = read_report(args.report)
    if not edges:
        sys.exit(f"congestion_map: {args.report} lists no overflowing gcell edge")
    die, macros = read_def(args.def_file)
    if not macros:
        sys.exit(f"congestion_map: {args.def_file} places no macro")
    sizes = macro_sizes(args.lef)

    # Sum the overflow into pixels and regions
    width = int((die[2] - die[0]) / args.bin) + 1
    height = int((die[3] - die[1]) / args.bin) + 1
    grid = [[0] * width for _ in range(height)]
    regions = Counter()
    by_direction = Counter()
    nets = Counter()
    for x, y, overflow, direction, names in edges:
        column = int((x - die[0]) / args.bin)
        row = int((y - die[1]) / args.bin)
        grid[row][column] += overflow
        regions[(int((x - die[0]) / args.regions), int((y - die[1]) / args.regions))] += overflow
        by_direction[direction] += overflow
        nets.update(names)
    total = sum(by_direction.values())

    # Draw the map with north up and the macros outlined in grey
    pixels = []
    for row in range(height - 1, -1, -1):
        line = []
        for column in range(width):
            line.extend(colour(grid[row][column], args.top))
        pixels.append(line)
    for name, master, x, y, orient in macros:
        if master not in sizes:
            sys.exit(f"congestion_map: no LEF gives the size of {master}")
        size_x, size_y = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            size_x, size_y = size_y, size_x
        left = int((x - die[0]) / args.bin)
        right = min(width - 1, int((x + size_x - die[0]) / args.bin))
        bottom = int((y - die[1]) / args.bin)
        top = min(height - 1, int((y + size_y - die[1]) / args.bin))
        for column in range(left, right + 1):
            for row in (bottom, top):
                pixels[height - 1 - row][3 * column:3 * column + 3] = [150, 150, 150]
        for row in range(bottom, top + 1):
            for column in (left, right):
                pixels[height - 1 - row][3 * column:3 * column + 3] = [150, 150, 150]
    scaled = []
    for line in pixels:
        wide = []
        for column in range(width):
            wide.extend(line[3 * column:3 * column + 3] * args.scale)
        scaled.extend([wide] * args.scale)
    write_png(args.png, width * args.scale, height * args.scale, scaled)

    # Summarize by region and by net
    print(f"congestion_map: {len(edges)} overflowing gcell edges, {total} tracks "
          f"({by_direction['H']} horizontal, {by_direction['V']} vertical), map in {args.png}")
    print(f"congestion_map: regions of {args.regions:.0f} um with the most overflow (x, y of the lower left corner)")
    for (column, row), overflow in regions.most_common(10):
        print(f"  {die[0] + column * args.regions:7.0f} {die[1] + row * args.regions:7.0f}  {overflow:6d}  "
              f"{100.0 * overflow / total:5.1f}%")
    print(f"congestion_map: nets that cross the most overflowing edges")
    for name, count in nets.most_common(args.nets):
        print(f"  {count:6d}  {name}")


if __name__ == "__main__":
    main()
