#!/usr/bin/env python3
"""Count the cells of a flat gate netlist by kind, with area from Liberty."""

import argparse
import collections
import json
import pathlib
import re
import sys

INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$\[\]\.]*)\s*\(", re.M)
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "reg", "endmodule"}


def read_areas(liberty_files):
    areas = {}
    for path in liberty_files:
        cell = None
        for line in pathlib.Path(path).read_text(errors="replace").splitlines():
            found = re.match(r"\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
            if found:
                cell = found.group(1)
                continue
            found = re.match(r"\s*area\s*:\s*([\d.eE+-]+)", line)
            if found and cell and cell not in areas:
                areas[cell] = float(found.group(1))
    return areas


def kind_of(cell, macros):
    if cell in macros:
        return "macro"
    if re.match(r"sg13g2_buf_", cell):
        return "buffer"
    if cell in ("sg13g2_tiehi", "sg13g2_tielo"):
        return "tie"
    if re.match(r"sg13g2_inv_", cell):
        return "inverter"
    if re.match(r"sg13g2_s?df", cell):
        return "flop"
    if re.match(r"sg13g2_s?lgcp_", cell):
        return "clock_gate"
    if re.match(r"sg13g2_(fill|decap)_", cell):
        return "filler"
    return "logic"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", type=pathlib.Path)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--json", type=pathlib.Path, help="also write the counts here")
    args = parser.parse_args()

    text = args.netlist.read_text()
    modules = re.findall(r"^\s*module\s+(\w+)", text, re.M)
    if len(modules) != 1:
        sys.exit(f"count_cells: {args.netlist} holds {len(modules)} modules, a flat netlist has one")
    areas = read_areas(args.liberty)
    macros = {name for name in areas if name.startswith("RM_")}

    cells = collections.Counter()
    for cell, _name in INSTANCE.findall(text):
        if cell not in KEYWORDS:
            cells[cell] += 1
    if not cells:
        sys.exit(f"count_cells: no instance found in {args.netlist}")
    missing = sorted(cell for cell in cells if cell not in areas)
    if missing:
        sys.exit(f"count_cells: cells without a Liberty area: {' '.join(missing)}")

    kinds = collections.Counter()
    area = collections.Counter()
    for cell, count in cells.items():
        kind = kind_of(cell, macros)
        kinds[kind] += count
        area[kind] += count * areas.get(cell, 0.0)

    total = sum(kinds.values())
    counts = {
        "cells": total,
        "cells_without_buffers": total - kinds["buffer"] - kinds["tie"],
        "by_kind": dict(sorted(kinds.items())),
        "area_um2": round(sum(area.values()), 1),
        "cell_area_um2": round(sum(area.values()) - area["macro"], 1),
        "macro_area_um2": round(area["macro"], 1),
    }
    print(f"cells {counts['cells']}")
    print(f"cells_without_buffers {counts['cells_without_buffers']}")
    for kind, count in sorted(kinds.items()):
        print(f"  {kind:12s} {count:7d} {area[kind]:12.1f} um2")
    print(f"area_um2 {counts['area_um2']} (cells {counts['cell_area_um2']}, macros {counts['macro_area_um2']})")
    if args.json:
        args.json.write_text(json.dumps(counts, indent=2) + "\n")


if __name__ == "__main__":
    main()
