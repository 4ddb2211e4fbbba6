#!/usr/bin/env python3
"""Run records named by the documents"""

import argparse
import pathlib
import re
import sys


def main():
    parser = argparse.ArgumentParser(description="Fail on a run record or picture that a document names and the tree lacks")
    parser.add_argument("documents", nargs="+")
    parser.add_argument("--root", default=".")
    args = parser.parse_args()

    root = pathlib.Path(args.root)
    named = 0
    missing = 0
    for document in args.documents:
        text = pathlib.Path(document).read_text()
        for reference in sorted(set(re.findall(r"\bruns/[A-Za-z0-9_.\-]+\.(?:rst|png|csv)\b", text))):
            named += 1
            if not (root / reference).is_file():
                print(f"check_doc_refs: {document} names {reference}, which is missing")
                missing += 1
    print(f"check_doc_refs: {len(args.documents)} documents, {named} records named, {missing} missing")
    if named == 0:
        print("check_doc_refs: no record named, so nothing was checked")
        missing += 1
    print("check_doc_refs: " + ("FAIL" if missing else "PASS"))
    return 1 if missing else 0


if __name__ == "__main__":
    sys.exit(main())
