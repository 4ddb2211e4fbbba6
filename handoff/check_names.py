#!/usr/bin/env python3
"""Cell name of the hand-off views"""

import argparse
import re
import struct
import sys


def gds_structures(path):
    """Return the structures that a GDS file defines and those that it references"""
    defined = []
    referenced = set()
    with open(path, "rb") as stream:
        data = stream.read()
    position = 0
    while position + 4 <= len(data):
        length, record = struct.unpack(">HH", data[position:position + 4])
        if length < 4:
            raise ValueError(f"{path}: bad record at byte {position}")
        body = data[position + 4:position + length]
        if record == 0x0606:
            defined.append(body.rstrip(b"\0").decode())
        elif record == 0x1206:
            referenced.add(body.rstrip(b"\0").decode())
        elif record == 0x0400:
            break
        position += length
    return defined, referenced


def names_in(path, kind):
    """Return the design names that one view gives"""
    if kind == "gds":
        defined, referenced = gds_structures(path)
        return [name for name in defined if name not in referenced]
    with open(path, errors="replace") as source:
        text = source.read()
    patterns = {
        "lef": r"^MACRO (\S+)",
        "liberty": r'^\s*cell\s*\(\s*"?([^")\s]+)"?\s*\)',
        "netlist": r"^module (\S+?)\s*\(",
        "spef": r'^\*DESIGN "([^"]+)"',
    }
    return re.findall(patterns[kind], text, re.M)


def main():
    parser = argparse.ArgumentParser(description="Require the level's cell name in every hand-off view")
    parser.add_argument("--top", required=True)
    parser.add_argument("--other", help="the other level's name, which no view may define")
    for kind in ("lef", "liberty", "netlist", "spef", "gds"):
        parser.add_argument(f"--{kind}", nargs="*", default=[])
    args = parser.parse_args()

    failed = 0
    views = 0
    for kind in ("lef", "liberty", "netlist", "spef", "gds"):
        for path in getattr(args, kind):
            views += 1
            try:
                names = names_in(path, kind)
            except (OSError, ValueError) as error:
                print(f"check_names: {path}: {error}")
                failed += 1
                continue
            wanted = [args.top]
            # Liberty's library name carries the corner and must begin with the cell's name
            if kind == "liberty":
                library = re.search(r"^\s*library\s*\(\s*\"?([^\")\s]+)", open(path).read(), re.M)
                if not library or not library.group(1).startswith(args.top + "_"):
                    print(f"check_names: {path}: library {library.group(1) if library else 'missing'} "
                          f"does not begin with {args.top}_")
                    failed += 1
            if names != wanted:
                print(f"check_names: {path} ({kind}) defines {names}, want exactly {wanted}")
                failed += 1
            elif args.other and args.other in names:
                print(f"check_names: {path} ({kind}) defines the other level's {args.other}")
                failed += 1
            else:
                print(f"check_names: {path} ({kind}) defines {args.top}")
    if views == 0:
        print("check_names: no views given")
        failed += 1
    print(f"check_names: {views} views, {failed} failed")
    print("check_names: " + ("FAIL" if failed else "PASS"))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
