#!/usr/bin/env python3
"""Obstruction cover of an abstract"""

import argparse
import re
import sys


def union_area(rects):
    """Area of the union of rectangles, by sweeping over x"""
    xs = sorted({x for r in rects for x in (r[0], r[2])})
    area = 0.0
    for left, right in zip(xs, xs[1:]):
        spans = sorted((r[1], r[3]) for r in rects if r[0] <= left and r[2] >= right)
        covered = 0.0
        top = None
        for low, high in spans:
            if top is None or low > top:
                covered += high - low
                top = high
            elif high > top:
                covered += high - top
                top = high
        area += covered * (right - left)
    return area


def main():
    parser = argparse.ArgumentParser(description="Require an abstract's obstructions to cover its outline")
    parser.add_argument("lef")
    parser.add_argument("--layers", nargs="+", required=True)
    parser.add_argument("--least", type=float, default=99.0, help="least cover of the outline, in percent")
    args = parser.parse_args()

    text = open(args.lef).read()
    size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", text)
    obstruction = re.search(r"^\s*OBS\s*\n(.*?)^\s*END\s*$", text, re.S | re.M)
    if not size or not obstruction:
        print(f"check_obstruction: {args.lef} has no SIZE or no OBS")
        print("check_obstruction: FAIL")
        return 1
    outline = float(size.group(1)) * float(size.group(2))
    rects = {}
    layer = None
    for line in obstruction.group(1).splitlines():
        found = re.match(r"\s*LAYER\s+(\S+)", line)
        if found:
            layer = found.group(1)
            continue
        found = re.match(r"\s*RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s*;", line)
        if found and layer:
            rects.setdefault(layer, []).append(tuple(float(value) for value in found.groups()))
    failed = 0

    # No obstruction may lie over a pin shape of its layer
    for pin, body in re.findall(r"^\s*PIN (\S+)\n(.*?)^\s*END \1\s*$", text, re.S | re.M):
        pin_layer = None
        for line in body.splitlines():
            found = re.match(r"\s*LAYER\s+(\S+)", line)
            if found:
                pin_layer = found.group(1)
                continue
            found = re.match(r"\s*RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s*;", line)
            if not found:
                continue
            x0, y0, x1, y1 = (float(value) for value in found.groups())
            for r in rects.get(pin_layer, []):
                if min(x1, r[2]) - max(x0, r[0]) > 0.001 and min(y1, r[3]) - max(y0, r[1]) > 0.001:
                    print(f"check_obstruction: an obstruction on {pin_layer} lies over pin {pin} at {x0} {y0}: FAIL")
                    failed += 1
                    break

    for name in args.layers:
        cover = 100.0 * union_area(rects.get(name, [])) / outline
        verdict = "pass" if cover >= args.least else "FAIL"
        failed += verdict == "FAIL"
        print(f"check_obstruction: {name} covers {cover:.2f}% of the outline, at least {args.least}%: {verdict}")
    print("check_obstruction: " + ("FAIL" if failed else "PASS"))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
