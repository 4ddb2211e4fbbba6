#!/usr/bin/env python3
"""Cell names of the hand-off views"""

import argparse
import re
import struct
import sys

KINDS = ("lef", "liberty", "netlist", "spef", "sdc", "gds")
STRUCTURE_NAME = 0x0606
REFERENCE_NAME = 0x1206
END_LIBRARY = 0x0400
VERILOG_WORDS = {"module", "endmodule", "input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1",
                 "tri", "parameter", "localparam", "specify", "endspecify", "primitive", "endprimitive"}


def gds_records(data, path):
    """Yield the type, start and body of each record of a GDS stream"""
    position = 0
    while position + 4 <= len(data):
        length, record = struct.unpack(">HH", data[position:position + 4])
        if length < 4:
            raise ValueError(f"{path}: bad record at byte {position}")
        yield record, position, data[position + 4:position + length]
        if record == END_LIBRARY:
            return
        position += length
    raise ValueError(f"{path}: no end of library record")


def gds_structures(path):
    """Return the structures that a GDS file defines and those that it references"""
    defined = []
    referenced = set()
    with open(path, "rb") as stream:
        data = stream.read()
    for record, _, body in gds_records(data, path):
        if record == STRUCTURE_NAME:
            defined.append(body.rstrip(b"\0").decode())
        elif record == REFERENCE_NAME:
            referenced.add(body.rstrip(b"\0").decode())
    return defined, referenced


def netlist_names(text):
    """Return the modules that a netlist defines and the masters that it instantiates"""
    defined = re.findall(r"^\s*module\s+(\S+?)\s*[(;#]", text, re.M)
    masters = set()
    for master in re.findall(r"^\s*([A-Za-z_\\][^\s(]*)\s+[^\s(]+\s*\(", text, re.M):
        if master not in VERILOG_WORDS:
            masters.add(master)
    return defined, masters


def view_names(path, kind):
    """Return the top names that one view gives and every design, cell or structure name in it"""
    if kind == "gds":
        defined, referenced = gds_structures(path)
        return [name for name in defined if name not in referenced], set(defined) | referenced
    with open(path, errors="replace") as source:
        text = source.read()
    if kind == "netlist":
        defined, masters = netlist_names(text)
        return defined, set(defined) | masters
    if kind == "sdc":
        designs = re.findall(r"^\s*current_design\s+(\S+)", text, re.M)
        cells = re.findall(r"(?:get_designs|get_lib_cells|-lib_cell)\s+\{?\s*([^\s}\]]+)", text)
        return designs, set(designs).union(*(cell.split("/") for cell in cells))
    patterns = {
        "lef": r"^MACRO (\S+)",
        "liberty": r'^\s*cell\s*\(\s*"?([^")\s]+)"?\s*\)',
        "spef": r'^\*DESIGN "([^"]+)"',
    }
    names = re.findall(patterns[kind], text, re.M)
    if kind == "liberty":
        library = re.search(r'^\s*library\s*\(\s*"?([^")\s]+)', text, re.M)
        return names, set(names) | ({library.group(1)} if library else set())
    return names, set(names)


def check_view(path, kind, top, others):
    """Print what one view names and return its faults"""
    try:
        tops, names = view_names(path, kind)
    except (OSError, ValueError, UnicodeDecodeError) as error:
        print(f"check_names: {path}: {error}")
        return 1
    faults = 0

    # Require the level's own name as the view's only top, where the view names one
    if kind == "sdc":
        if tops and tops != [top]:
            print(f"check_names: {path} (sdc) sets the current design to {tops}, want {top}")
            faults += 1
    elif tops != [top]:
        print(f"check_names: {path} ({kind}) has the top names {tops[:5]}, want exactly ['{top}']")
        faults += 1

    # Liberty's library name carries the corner and must begin with the cell's name
    if kind == "liberty":
        libraries = [name for name in names if name not in tops]
        if len(libraries) != 1 or not libraries[0].startswith(top + "_"):
            print(f"check_names: {path}: library {libraries or 'missing'} does not begin with {top}_")
            faults += 1

    # Reject every other level's name anywhere among the view's names
    for other in sorted(names & set(others)):
        print(f"check_names: {path} ({kind}) names {other}, which is another level's cell")
        faults += 1

    if not faults:
        own = f"names {top}" if tops else "sets no design"
        print(f"check_names: {path} ({kind}) {own} and none of {', '.join(others)} "
              f"among {len(names)} names")
    return faults


def rename_structure(source, output, structure, name):
    """Write a copy of a GDS file with one structure and its references renamed"""
    with open(source, "rb") as stream:
        data = stream.read()
    old = structure.encode()
    new = name.encode()
    if len(new) % 2:
        new += b"\0"
    pieces = []
    start = 0
    renamed = 0
    for record, position, body in gds_records(data, source):
        if record in (STRUCTURE_NAME, REFERENCE_NAME) and body.rstrip(b"\0") == old:
            pieces.append(data[start:position])
            pieces.append(struct.pack(">HH", len(new) + 4, record) + new)
            start = position + 4 + len(body)
            renamed += 1
    pieces.append(data[start:])
    if not renamed:
        print(f"check_names: {source} has no structure {structure}")
        return 1
    with open(output, "wb") as stream:
        stream.write(b"".join(pieces))
    print(f"check_names: {output}: {structure} renamed {name} in {renamed} records")
    return 0


def main():
    parser = argparse.ArgumentParser(description="Require the level's cell name in every hand-off view")
    parser.add_argument("--top", help="the level's own name")
    parser.add_argument("--others", nargs="*", default=[], help="names of the other levels, which no view may hold")
    for kind in KINDS:
        parser.add_argument(f"--{kind}", nargs="*", default=[])
    parser.add_argument("--rename-structure", nargs=4, metavar=("GDS", "OUTPUT", "STRUCTURE", "NAME"),
                        help="write a damaged copy of a GDS file and stop")
    parser.add_argument("--first-leaf", metavar="GDS", help="print the first structure that a GDS file references")
    args = parser.parse_args()

    if args.rename_structure:
        return rename_structure(*args.rename_structure)
    if args.first_leaf:
        defined, referenced = gds_structures(args.first_leaf)
        leaves = [name for name in defined if name in referenced]
        if not leaves:
            print(f"check_names: {args.first_leaf} references no structure", file=sys.stderr)
            return 1
        print(leaves[0])
        return 0
    if not args.top or not args.others:
        parser.error("--top and --others are required")

    failed = 0
    views = 0
    for kind in KINDS:
        for path in getattr(args, kind):
            views += 1
            if check_view(path, kind, args.top, args.others):
                failed += 1
    if views == 0:
        print("check_names: no views given")
        failed += 1
    print(f"check_names: {views} views, {failed} failed")
    print("check_names: " + ("FAIL" if failed else "PASS"))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
