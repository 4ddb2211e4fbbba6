#!/usr/bin/env python3
"""Placement and netlist of a metal-only change against the release's DEF."""

import argparse
import re
import sys

COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)(.*?);", re.S | re.M)
PLACE = re.compile(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
NET = re.compile(r"^\s*-\s+(\S+)(.*?);\s*$", re.S | re.M)
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")


def fail(message):
    print(f"eco_checks: {message}")
    print("eco_checks: FAIL")
    sys.exit(1)


def section(text, name, path):
    start = re.search(rf"^{name}\s+(\d+)\s*;", text, re.M)
    end = text.find(f"END {name}")
    if not start or end < 0:
        fail(f"{path} has no {name} section")
    return int(start.group(1)), text[start.end():end]


def read_def(path):
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    count, body = section(text, "COMPONENTS", path)
    components = {}
    for match in COMPONENT.finditer(body):
        name, master, rest = match.groups()
        place = PLACE.search(rest)
        if not place:
            fail(f"{path}: component {name} has no place")
        components[name] = (master, place.group(1), int(place.group(2)), int(place.group(3)), place.group(4))
    if len(components) != count:
        fail(f"{path}: {len(components)} components read where the section holds {count}")
    count, body = section(text, "NETS", path)
    nets = {}
    lengths = {}
    for match in NET.finditer(body):
        name, rest = match.groups()
        head = re.split(r"\+\s+(ROUTED|USE|FIXED|COVER|SHAPE|NONDEFAULTRULE)", rest)[0]
        nets[name] = sorted(CONNECTION.findall(head))
        lengths[name] = wire_length(rest)
    if len(nets) != count:
        fail(f"{path}: {len(nets)} nets read where the section holds {count}")
    units = re.search(r"^UNITS DISTANCE MICRONS\s+(\d+)", text, re.M)
    if not units:
        fail(f"{path} states no distance units")
    scale = int(units.group(1))
    return components, nets, {name: length / scale for name, length in lengths.items()}


# Sum a routed net's wire segments
def wire_length(text):
    total = 0
    for segment in re.split(r"\b(?:ROUTED|NEW)\b", text)[1:]:
        points = re.findall(r"\(\s*(\*|-?\d+)\s+(\*|-?\d+)(?:\s+-?\d+)?\s*\)", segment)
        previous = None
        for x, y in points:
            x = previous[0] if x == "*" else int(x)
            y = previous[1] if y == "*" else int(y)
            if previous:
                total += abs(x - previous[0]) + abs(y - previous[1])
            previous = (x, y)
    return total


# Read a section, or the DIEAREA statement, as text
def statement(path, name):
    text = open(path).read()
    if name == "DIEAREA":
        match = re.search(r"^DIEAREA .*?;", text, re.M | re.S)
        return match.group(0) if match else fail(f"{path} has no DIEAREA")
    start = re.search(rf"^{name}\s+\d+\s*;", text, re.M)
    end = text.find(f"END {name}")
    if not start or end < 0:
        fail(f"{path} has no {name} section")
    return text[start.start():end]


def placement(args):
    base, _, _ = read_def(args.release)
    changed, _, _ = read_def(args.changed)
    print(f"eco_checks: placement of {len(changed)} components against {len(base)} in {args.release}")
    faults = []
    for name in sorted(set(base) - set(changed)):
        faults.append(f"{name} ({base[name][0]}) is gone")
    for name in sorted(set(changed) - set(base)):
        faults.append(f"{name} ({changed[name][0]}) is new")
    for name in sorted(set(base) & set(changed)):
        old, new = base[name], changed[name]
        if old[0] != new[0]:
            faults.append(f"{name} is {new[0]}, was {old[0]}")
        if old[2:] != new[2:]:
            faults.append(f"{name} is at {new[2]} {new[3]} {new[4]}, was at {old[2]} {old[3]} {old[4]}")
        if old[1] != new[1]:
            faults.append(f"{name} is {new[1]}, was {old[1]}")
    for name in ("DIEAREA", "PINS", "SPECIALNETS"):
        if statement(args.release, name) != statement(args.changed, name):
            faults.append(f"the {name} section differs from the release's")
    for fault in faults[:20]:
        print(f"eco_checks: {fault}")
    if faults:
        fail(f"{len(faults)} components or sections differ from the release")
    print("eco_checks: every cell, filler and macro has its release name, master, place and orientation, "
          "and the outline, pins and supply grid are the release's")
    print("eco_checks: PASS")


def netlist(args):
    base_components, base, base_lengths = read_def(args.release)
    changed_components, changed, changed_lengths = read_def(args.changed)
    pins_before = {}
    pins_after = {}
    for table, nets in ((pins_before, base), (pins_after, changed)):
        for net, connections in nets.items():
            for instance, pin in connections:
                table[(instance, pin)] = net
    moved = sorted(key for key in set(pins_before) | set(pins_after) if pins_before.get(key) != pins_after.get(key))
    new_nets = sorted(set(changed) - set(base))
    gone_nets = sorted(set(base) - set(changed))
    touched = sorted(({pins_before.get(key) for key in moved} | {pins_after.get(key) for key in moved}) - {None})
    spares = sorted({instance for instance, _ in moved if instance.startswith("spare_") and "_tie_" not in instance})
    lines = [
        "Netlist difference of the metal-only change",
        "===========================================",
        "",
        f"Generated by scripts/eco_checks.py netlist from {args.release} and {args.changed}.",
        "",
        f"Spare cells used: {len(spares)}. Pins connected anew: {len(moved)}. Nets added: {len(new_nets)}, "
        f"removed: {len(gone_nets)}, with a changed pin list: {len(touched)}.",
        "",
        ".. list-table::",
        "   :header-rows: 1",
        "",
        "   * - Cell",
        "     - Master",
        "     - Pin",
        "     - Release net",
        "     - New net",
    ]
    for instance, pin in moved:
        master = changed_components.get(instance, base_components.get(instance, ("?",)))[0]
        lines += [
            f"   * - ``{instance}``",
            f"     - ``{master}``",
            f"     - {pin}",
            f"     - ``{pins_before.get((instance, pin), 'open')}``",
            f"     - ``{pins_after.get((instance, pin), 'open')}``",
        ]
    lines += ["", "Routed length of each changed net, in um:", "",
              ".. list-table::", "   :header-rows: 1", "", "   * - Net", "     - Release", "     - Changed"]
    for net in touched:
        lines += [f"   * - ``{net}``", f"     - {base_lengths.get(net, 0):.1f}",
                  f"     - {changed_lengths.get(net, 0):.1f}"]
    lines += ["", "Nets added: " + ", ".join(f"``{net}``" for net in new_nets) + "."]
    if gone_nets:
        lines += ["", "Nets removed: " + ", ".join(f"``{net}``" for net in gone_nets) + "."]
    open(args.report, "w").write("\n".join(lines) + "\n")
    for instance in spares:
        print(f"eco_checks: spare {instance} ({changed_components[instance][0]}) used")
    print(f"eco_checks: {len(spares)} spare cells used, {len(moved)} pins connected anew, {len(new_nets)} nets added, "
          f"{len(touched)} nets changed; table in {args.report}")
    if not moved:
        fail("the change connects no pin anew")
    outside = sorted({instance for instance, _ in moved if not instance.startswith("spare_")})
    print(f"eco_checks: {len(outside)} cells of the release have a pin moved: {' '.join(outside)}")
    print("eco_checks: PASS")


def damage(args):
    text = open(args.changed).read()
    count, body = section(text, "COMPONENTS", args.changed)
    for match in COMPONENT.finditer(body):
        place = PLACE.search(match.group(3))
        if match.group(1) == args.component and place:
            start = text.index(body) + match.start(3) + place.start(2)
            moved = str(int(place.group(2)) + args.dx)
            text = text[:start] + moved + text[start + len(place.group(2)):]
            open(args.output, "w").write(text)
            print(f"eco_checks: {args.component} moved by {args.dx} database units in {args.output}")
            return
    fail(f"no placed component {args.component} in {args.changed}")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    commands = parser.add_subparsers(dest="command", required=True)
    for name in ("placement", "netlist"):
        command = commands.add_parser(name)
        command.add_argument("release", help="the release's final DEF")
        command.add_argument("changed", help="the changed layout's DEF")
        if name == "netlist":
            command.add_argument("--report", required=True)
    command = commands.add_parser("damage")
    command.add_argument("changed")
    command.add_argument("output")
    command.add_argument("--component", required=True)
    command.add_argument("--dx", type=int, default=480)
    args = parser.parse_args()
    {"placement": placement, "netlist": netlist, "damage": damage}[args.command](args)


if __name__ == "__main__":
    main()
