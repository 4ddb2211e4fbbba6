#!/usr/bin/env python3
"""Split the SRAM access energy from the macros' Liberty views."""

import argparse
import pathlib
import re
import sys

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


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("out_dir", type=pathlib.Path)
    parser.add_argument("liberty", type=pathlib.Path, nargs="+")
    args = parser.parse_args()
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


if __name__ == "__main__":
    main()
