#!/usr/bin/env python3
"""Print the RTL files of design.json, one a line, in their order."""

import json
import pathlib
import sys


def main():
    design = pathlib.Path(sys.argv[1] if len(sys.argv) > 1 else "design.json")
    if not design.is_file():
        sys.exit(f"design_files: {design} is missing")
    files = json.loads(design.read_text())["files"]
    if not files:
        sys.exit(f"design_files: {design} lists no RTL files")
    for name in files:
        if not pathlib.Path(name).is_file():
            sys.exit(f"design_files: {name}, listed in {design}, is missing")
        print(name)


if __name__ == "__main__":
    main()
