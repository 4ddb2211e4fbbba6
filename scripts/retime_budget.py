#!/usr/bin/env python3
"""Class budget of a grade from a release's stages"""

import argparse
import csv
import pathlib
import sys


class InputError(Exception):
    pass


def read_classes(folder, mode):
    """Worst slack of each reference class in a stage folder (reference_classes.tsv)"""
    path = folder / "reference_classes.tsv"
    if not path.is_file():
        raise InputError(f"{path} is missing")
    with open(path) as source:
        rows = [row for row in csv.DictReader(source, delimiter="\t") if row["mode"] == mode]
    if not rows:
        raise InputError(f"{path} has no class of mode {mode}")
    slacks = {}
    for number, row in enumerate(rows, start=2):
        try:
            slacks[row["class"]] = float(row["wns_ns"])
        except (KeyError, TypeError, ValueError):
            raise InputError(f"{path} row {number}: no worst slack") from None
    return slacks


def read_signoff(folder, mode):
    """Worst slack of each class of the release's own re-timing (class_members.tsv), at its period"""
    path = folder / "class_members.tsv"
    if not path.is_file():
        raise InputError(f"{path} is missing")
    slacks = {}
    with open(path) as source:
        for number, row in enumerate(csv.DictReader(source, delimiter="\t"), start=2):
            if row["mode"] != mode:
                continue
            try:
                slack = float(row["slack_ns"])
            except (KeyError, TypeError, ValueError):
                raise InputError(f"{path} row {number}: no slack") from None
            slacks[row["class"]] = min(slack, slacks.get(row["class"], slack))
    if not slacks:
        raise InputError(f"{path} has no class of mode {mode}")
    return slacks


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--signoff", type=pathlib.Path, required=True,
                        help="the release's re-timing at the grade's period, on sign-off's parasitics")
    parser.add_argument("--release-stage", type=pathlib.Path, nargs=2, action="append", required=True,
                        metavar=("NAME", "FOLDER"), help="a stage of the release at its own period")
    parser.add_argument("--grade-stage", type=pathlib.Path, nargs=2, action="append", required=True,
                        metavar=("NAME", "FOLDER"), help="the same stage of the grade at its period")
    parser.add_argument("--shift", type=float, required=True,
                        help="the release's period less the grade's, in ns, which every class path loses")
    parser.add_argument("--mode", default="func")
    parser.add_argument("--out", type=pathlib.Path, required=True)
    args = parser.parse_args()
    try:
        report(args)
    except InputError as error:
        print(f"retime_budget: {error}")
        print("retime_budget: FAIL")
        sys.exit(1)


def report(args):
    signoff = read_signoff(args.signoff, args.mode)
    release = {str(name): read_classes(folder, args.mode) for name, folder in args.release_stage}
    grade = {str(name): read_classes(folder, args.mode) for name, folder in args.grade_stage}
    if set(release) != set(grade):
        raise InputError(f"release stages {sorted(release)} and grade stages {sorted(grade)} differ")
    stages = [str(name) for name, _ in args.release_stage]

    # Carry each class from a stage of the grade to sign-off by the release's own change from that
    # stage to sign-off, both taken at the grade's period
    header = ["class", "release_signoff_ns"]
    for stage in stages:
        header += [f"release_{stage}_ns", f"{stage}_to_signoff_ns", f"grade_{stage}_ns", f"grade_signoff_from_{stage}_ns"]
    rows = []
    for name, closed in sorted(signoff.items(), key=lambda item: item[1]):
        row = [name, f"{closed:.3f}"]
        line = f"{name}: release sign-off {closed:+.3f} ns"
        for stage in stages:
            if name not in release[stage] or name not in grade[stage]:
                raise InputError(f"class {name} is missing from stage {stage}")
            before = release[stage][name] - args.shift
            change = closed - before
            predicted = grade[stage][name] + change
            row += [f"{before:.3f}", f"{change:+.3f}", f"{grade[stage][name]:.3f}", f"{predicted:.3f}"]
            line += f"; {stage}: release {before:+.3f}, change {change:+.3f}, grade {grade[stage][name]:+.3f}, sign-off {predicted:+.3f}"
        rows.append(row)
        print(f"retime_budget: {line}")
    args.out.parent.mkdir(parents=True, exist_ok=True)
    with open(args.out, "w", newline="") as out:
        writer = csv.writer(out, delimiter="\t", lineterminator="\n")
        writer.writerow(header)
        writer.writerows(rows)
    print(f"retime_budget: {len(rows)} classes in {args.out}")


if __name__ == "__main__":
    main()
