#!/usr/bin/env python3
"""Compare the port arcs of two timing models of the block."""

import argparse
import re
import sys

TABLES = ("cell_rise", "cell_fall", "rise_constraint", "fall_constraint")

# Limits of the block's own clock pins, not arcs that a neighbour balances
UNJUDGED = ("minimum_period", "min_pulse_width")


def read_arcs(path):
    """Return {(pin, related pin, timing type, table): [values]} of a Liberty file."""
    arcs = {}
    pin = None
    related = None
    timing_type = None
    table = None
    values = []
    with open(path) as liberty:
        text = liberty.read()
    for line in text.replace("\\\n", " ").splitlines():
        found = re.match(r'\s*pin\s*\(\s*"?([^")]+)"?\s*\)', line)
        if found:
            pin = found.group(1)
            continue
        if re.match(r"\s*timing\s*\(\s*\)", line):
            related = None
            timing_type = None
            continue
        found = re.match(r'\s*related_pin\s*:\s*"?([^";]+)"?\s*;', line)
        if found:
            related = found.group(1)
            continue
        found = re.match(r"\s*timing_type\s*:\s*([\w]+)\s*;", line)
        if found:
            timing_type = found.group(1)
            continue
        found = re.match(r"\s*(\w+)\s*\(\s*[\w]*\s*\)\s*\{", line)
        if found and found.group(1) in TABLES:
            table = found.group(1)
            continue
        found = re.match(r"\s*values\s*\((.*)\)\s*;", line)
        if found and table:
            values = [float(v) for v in re.findall(r"-?[\d.]+(?:e-?\d+)?", found.group(1))]
            if pin is None:
                raise ValueError(f"{path}: a {table} table outside a pin")
            key = (pin, related or "-", timing_type or "combinational", table)
            arcs[key] = values
            table = None
    if not arcs:
        raise ValueError(f"{path}: no timing tables found")
    return arcs


def port_of(pin):
    return re.sub(r"\[\d+\]$", "", pin)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("reference")
    parser.add_argument("model")
    parser.add_argument("--limit", type=float, default=0.15, help="largest change of any table entry (ns)")
    args = parser.parse_args()
    try:
        reference = read_arcs(args.reference)
        model = read_arcs(args.model)
    except (OSError, ValueError) as error:
        print(f"compare_arcs: {error}")
        print("compare_arcs: FAIL")
        return 1

    failed = False
    missing = sorted(set(reference) - set(model))
    extra = sorted(set(model) - set(reference))
    for key in missing[:5]:
        print(f"compare_arcs: arc {key} is missing from {args.model}")
    for key in extra[:5]:
        print(f"compare_arcs: arc {key} is new in {args.model}")
    if missing or extra:
        failed = True

    # largest change of each port and arc kind
    worst = {}
    regridded = 0
    for key in sorted(set(reference) & set(model)):
        old = reference[key]
        new = model[key]
        # Tables on different load grids are compared at their first entry, the smallest slew and load
        if len(old) != len(new):
            old = old[:1]
            new = new[:1]
            regridded += 1
        change = max(abs(a - b) for a, b in zip(old, new))
        group = (port_of(key[0]), key[1], key[2])
        signed = max((b - a for a, b in zip(old, new)), key=abs)
        if group not in worst or change > worst[group][0]:
            worst[group] = (change, signed, key[0])
    print(f"compare_arcs: {len(reference)} tables in the reference, {len(model)} in the model, "
          f"{regridded} on another grid compared at their first entry")
    print(f"  {'port':16s} {'related':8s} {'arc':20s} {'largest change (ns)':>20s}")
    for (port, related, timing_type), (change, signed, pin) in sorted(worst.items()):
        if timing_type in UNJUDGED:
            flag = "  not judged"
        else:
            flag = "" if change <= args.limit else "  OVER"
            failed = failed or change > args.limit
        print(f"  {port:16s} {related:8s} {timing_type:20s} {signed:+20.3f}{flag}")
    judged = [value[0] for group, value in worst.items() if group[2] not in UNJUDGED]
    largest = max(judged) if judged else 0.0
    print(f"compare_arcs: largest change {largest:.3f} ns, limit {args.limit:.3f} ns")
    print("compare_arcs: " + ("FAIL" if failed else "PASS"))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
