#!/usr/bin/env python3
"""Content stamp of a build stage."""

import argparse
import hashlib
import pathlib
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("stamp", type=pathlib.Path)
    parser.add_argument("inputs", nargs="*", help="files, or NAME=VALUE settings")
    args = parser.parse_args()

    digest = hashlib.sha256()
    for item in args.inputs:
        path = pathlib.Path(item)
        if "=" in item and not path.exists():
            digest.update(b"setting\0" + item.encode() + b"\0")
            continue
        if not path.is_file():
            sys.exit(f"stamp: {args.stamp}: input {item} is missing")
        digest.update(b"file\0" + item.encode() + b"\0")
        digest.update(path.read_bytes())
    line = digest.hexdigest() + "\n"

    # Leave an unchanged stamp untouched, so that make redoes a stage for new content, not new dates
    old = args.stamp.read_text() if args.stamp.exists() else ""
    if old == line:
        print(f"stamp: {args.stamp} unchanged")
        return
    args.stamp.parent.mkdir(parents=True, exist_ok=True)
    args.stamp.write_text(line)
    print(f"stamp: {args.stamp} changed, {len(args.inputs)} inputs")


if __name__ == "__main__":
    main()
