#!/usr/bin/env python3
"""Split the SRAM access energy from the macros' Liberty views, and derive what their weighting misses."""

import argparse
import csv
import pathlib
import re
import sys
import tomllib

STATE_PINS = ("MEN", "WEN", "REN")


def fail(message):
    print(f"macro_access_energy: {message}")
    print("macro_access_energy: FAIL")
    sys.exit(1)


def group_end(text, start):
    """Return the index just past the brace group that opens at or after start."""
    opening = text.index("{", start)
    depth = 0
    for index in range(opening, len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return index + 1
    fail("unbalanced braces")


def state_of(condition, port):
    """Turn a when condition over the port's MEN, WEN and REN into a 3-bit state, MEN first."""
    terms = [term.strip() for term in condition.split("&")]
    values = {}
    for term in terms:
        match = re.fullmatch(rf"(!?)\s*{port}_(MEN|WEN|REN)", term)
        if not match:
            fail(f"condition '{condition}' is not a product of {port}_MEN, {port}_WEN and {port}_REN")
        values[match.group(2)] = 0 if match.group(1) else 1
    if len(values) != 3 or len(terms) != 3:
        fail(f"condition '{condition}' does not name every enable once")
    return "".join(str(values[pin]) for pin in STATE_PINS)


def scalar(block, kind):
    match = re.search(rf'{kind}\("scalar"\)\s*\{{\s*values\s*\(\s*"?([-0-9.eE+]+)"?\s*\)\s*;?\s*\}}', block)
    if not match:
        fail(f"no scalar {kind} in an access group")
    return float(match.group(1))


def split(args):
    args.out_dir.mkdir(parents=True, exist_ok=True)
    rows = []
    for path in args.liberty:
        if not path.is_file():
            fail(f"{path} is missing")
        text = path.read_text()

        # Check the energy unit, capacitance times voltage squared
        if not re.search(r"capacitive_load_unit\s*\(\s*1\s*,\s*pf\s*\)", text) or \
                not re.search(r'voltage_unit\s*:\s*"1V"', text):
            fail(f"{path.name} does not give energy in pJ (1 pF and 1 V)")
        cell = re.search(r"\bcell\s*\(\s*\"?(\w+)\"?\s*\)", text)
        if not cell:
            fail(f"{path.name} has no cell")
        cell = cell.group(1)

        # Cut the access groups out of each functional clock pin
        ports = re.findall(r"pin\s*\(\s*([AB])_CLK\s*\)", text)
        if not ports:
            fail(f"{path.name} has no functional clock pin")
        for port in ports:
            start = re.search(rf"pin\s*\(\s*{port}_CLK\s*\)", text).start()
            end = group_end(text, start)
            pin_text = text[start:end]
            kept = []
            position = 0
            states = {}
            for match in re.finditer(r"internal_power\s*\(\s*\)", pin_text):
                if match.start() < position:
                    continue
                group_stop = group_end(pin_text, match.start())
                block = pin_text[match.start():group_stop]
                when = re.search(r'when\s*:\s*"([^"]*)"', block)
                if not when:
                    fail(f"{cell} {port}_CLK has an access group without a condition")
                state = state_of(when.group(1), port)
                if state in states:
                    fail(f"{cell} {port}_CLK gives state {state} twice")
                rise = scalar(block, "rise_power")
                fall = scalar(block, "fall_power")
                states[state] = rise + fall
                rows.append((cell, port, state, rise, fall))
                kept.append(pin_text[position:match.start()])
                position = group_stop
            kept.append(pin_text[position:])
            if len(states) != 8:
                fail(f"{cell} {port}_CLK gives {len(states)} of the 8 enable states")
            text = text[:start] + "".join(kept) + text[end:]
            print(f"macro_access_energy: {cell} {port}_CLK, write {states['110']:.2f} pJ, read {states['101']:.2f} pJ")

        # Write the copy without access energy
        (args.out_dir / path.name).write_text(text)

    table = args.out_dir / "access_energy.tsv"
    with table.open("w") as out:
        out.write("cell\tport\tstate\trise_pj\tfall_pj\n")
        for cell, port, state, rise, fall in rows:
            out.write(f"{cell}\t{port}\t{state}\t{rise}\t{fall}\n")
    print(f"macro_access_energy: {len(rows)} access energies in {table}")


def macro_table(path):
    """Read one load's macro table, written by the power script, as instance: (cell, total mW)."""
    if not path.is_file():
        fail(f"{path} is missing")
    with path.open() as table:
        rows = list(csv.DictReader(table, delimiter="\t"))
    if not rows:
        fail(f"{path} lists no macro")
    try:
        return {row["instance"]: (row["cell"], float(row["total_mw"]), float(row["access_mw"])) for row in rows}
    except (KeyError, TypeError, ValueError):
        fail(f"cannot read {path}")


def missed(args):
    counted = macro_table(args.counted)
    weighted = macro_table(args.weighted)
    if counted.keys() != weighted.keys():
        fail(f"{args.counted} and {args.weighted} list other macros")

    # Average what the weighting leaves out over the instances of each macro
    cells = {}
    for instance, (cell, total, access) in counted.items():
        cells.setdefault(cell, []).append((total, weighted[instance][1], access))
    derived = {}
    for cell, rows in sorted(cells.items()):
        count = len(rows)
        counted_mw = sum(row[0] for row in rows) / count
        weighted_mw = sum(row[1] for row in rows) / count
        derived[cell] = round(counted_mw - weighted_mw, 3)
        print(f"macro_access_energy: {cell}, {count} instances, {counted_mw:.3f} mW counted and "
              f"{weighted_mw:.3f} mW weighted each, {derived[cell]:.3f} mW missed each")
        if derived[cell] < 0:
            fail(f"the weighting of {cell} gives more than the counted accesses")

    args.out.parent.mkdir(parents=True, exist_ok=True)
    with args.out.open("w") as out:
        out.write(f"# Macro access power that the views' weighting misses, from {args.counted} and {args.weighted}\n")
        out.write("[power]\n")
        for cell, value in derived.items():
            out.write(f"macro_mw.{cell} = {value:.3f}\n")
    print(f"macro_access_energy: settings in {args.out}")

    # Compare with the sign-off configuration
    if not args.config.is_file():
        fail(f"{args.config} is missing")
    with args.config.open("rb") as config_file:
        configured = tomllib.load(config_file).get("power", {}).get("macro_mw", {})
    failures = 0
    for cell, value in derived.items():
        if cell not in configured:
            print(f"macro_access_energy: {args.config} sets no power.macro_mw.{cell}")
            failures += 1
            continue
        deviation = abs(configured[cell] - value) / max(value, 0.001)
        verdict = "pass" if deviation <= args.tolerance else "FAIL"
        print(f"macro_access_energy: {cell}, configured {configured[cell]:.3f} mW, derived {value:.3f} mW, "
              f"{100 * deviation:.1f}% apart, {verdict}")
        if verdict != "pass":
            failures += 1
    for cell in configured.keys() - derived.keys():
        print(f"macro_access_energy: {args.config} sets power.macro_mw.{cell}, which is no macro of the layout")
        failures += 1
    if failures:
        fail(f"{failures} macro_mw settings in {args.config} differ from the derived ones")
    print("macro_access_energy: PASS")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)

    split_command = commands.add_parser("split", help="copy the views without access groups and list their energies")
    split_command.add_argument("out_dir", type=pathlib.Path)
    split_command.add_argument("liberty", type=pathlib.Path, nargs="+")
    split_command.set_defaults(run=split)

    missed_command = commands.add_parser("missed", help="derive the access power per macro that the weighting misses")
    missed_command.add_argument("counted", type=pathlib.Path, help="macro table with counted accesses")
    missed_command.add_argument("weighted", type=pathlib.Path, help="macro table with the views' weighting")
    missed_command.add_argument("--out", type=pathlib.Path, required=True)
    missed_command.add_argument("--config", type=pathlib.Path, required=True)
    missed_command.add_argument("--tolerance", type=float, default=0.02)
    missed_command.set_defaults(run=missed)

    args = parser.parse_args()
    args.run(args)


if __name__ == "__main__":
    main()
