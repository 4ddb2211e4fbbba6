#!/usr/bin/env python3
"""Copy a flat netlist with one instance pin tied to a constant."""

import argparse
import fnmatch
import pathlib
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", type=pathlib.Path)
    parser.add_argument("output", type=pathlib.Path)
    parser.add_argument("--instance", required=True,
                        help="instance name without escape, or a pattern that matches exactly one")
    parser.add_argument("--pin", required=True)
    parser.add_argument("--value", default="1'b0")
    args = parser.parse_args()

    if not args.netlist.is_file():
        sys.exit(f"tie_netlist_pin: {args.netlist} is missing")
    text = args.netlist.read_text()

    # Find the instance, escaped or plain, by its name or else by pattern
    header = re.compile(r"^\s*\w+\s+\\?(\S+)\s*\(", re.MULTILINE)
    instances = list(header.finditer(text))
    wanted = args.instance.replace("\\", "")
    found = [match for match in instances if match.group(1) == wanted]
    if not found:
        found = [match for match in instances if fnmatch.fnmatchcase(match.group(1), args.instance)]
    if len(found) != 1:
        sys.exit(f"tie_netlist_pin: {len(found)} instances match {args.instance}")
    instance = found[0].group(1)
    start = found[0].end()
    end = text.index(");", start)

    # Replace the pin's connection
    body = text[start:end]
    connection = re.compile(rf"\.{re.escape(args.pin)}\s*\(([^()]*)\)")
    match = connection.search(body)
    if not match:
        sys.exit(f"tie_netlist_pin: {instance} has no pin {args.pin}")
    print(f"tie_netlist_pin: {instance} pin {args.pin} was {match.group(1).strip()}, now {args.value}")
    body = body[:match.start()] + f".{args.pin}({args.value})" + body[match.end():]

    args.output.parent.mkdir(parents=True, exist_ok=True)
    args.output.write_text(text[:start] + body + text[end:])


if __name__ == "__main__":
    main()
