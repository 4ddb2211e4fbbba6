#!/usr/bin/env python3
"""Print the RTL files of a design description, one a line, in their order, or with --taps the
taps per phase that its bench is built for, or with --defines the bench's defines as simulator options."""

import json
import pathlib
import sys


def main():
    arguments = [word for word in sys.argv[1:] if word not in ("--taps", "--defines")]
    design = pathlib.Path(arguments[0] if arguments else "design.json")
    if not design.is_file():
        sys.exit(f"design_files: {design} is missing")
    described = json.loads(design.read_text())

    # print the size, or the simulator's define options, from the bench's defines
    defines = (described.get("bench") or {}).get("defines") or {}
    if "--taps" in sys.argv[1:]:
        print(defines.get("STR_TAPS", 6))
        return
    if "--defines" in sys.argv[1:]:
        print(" ".join(f"+define+{name}={value}" for name, value in defines.items()))
        return

    files = described["files"]
    if not files:
        sys.exit(f"design_files: {design} lists no RTL files")
    for name in files:
        if not pathlib.Path(name).is_file():
            sys.exit(f"design_files: {name}, listed in {design}, is missing")
        print(name)


if __name__ == "__main__":
    main()
