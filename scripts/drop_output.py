#!/usr/bin/env python3
"""Copy a flat netlist with some output ports turned into plain wires."""

import argparse
import pathlib
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("netlist", type=pathlib.Path)
    parser.add_argument("output", type=pathlib.Path)
    parser.add_argument("--port", action="append", required=True)
    args = parser.parse_args()

    text = args.netlist.read_text()
    header = re.search(r"^\s*module\s+\w+\s*\((.*?)\);", text, re.S | re.M)
    if not header:
        sys.exit(f"drop_output: no module header in {args.netlist}")
    ports = [name.strip() for name in header.group(1).split(",")]

    for port in args.port:
        if port not in ports:
            sys.exit(f"drop_output: {args.netlist} has no port {port}")
        declaration = re.compile(r"^(\s*)output(\s+(?:wire\s+)?(?:\[[^\]]+\]\s*)?)" + re.escape(port) + r"\s*;", re.M)
        text, count = declaration.subn(r"\1wire\2" + port + ";", text, count=1)
        if count != 1:
            sys.exit(f"drop_output: no output declaration of {port} in {args.netlist}")
        ports.remove(port)
        print(f"drop_output: {port} is now a wire")

    start, end = header.span(1)
    text = text[:start] + ", ".join(ports) + text[end:]
    args.output.write_text(text)


if __name__ == "__main__":
    main()
