#!/usr/bin/env python3
"""Port structure of a layout"""

import argparse
import collections
import math
import re
import sys
import time

REGISTER = re.compile(r"^sg13g2_\w*df\w*$")
LATCH_OR_GATE = re.compile(r"^sg13g2_(dl[lh]\w*|\w*lgcp\w*)$")
BUFFER_OR_DELAY = re.compile(r"^sg13g2_(buf|dlygate)\w*$")
SYNTHESIS_SUFFIX = re.compile(r"\$_[A-Za-z0-9_]*$")

# Sections that hold no connectivity of the signal nets, read over
SKIPPED_SECTIONS = {"VIAS", "NONDEFAULTRULES", "BLOCKAGES", "SPECIALNETS", "REGIONS", "GROUPS",
                    "PROPERTYDEFINITIONS", "FILLS", "STYLES", "SLOTS", "PINPROPERTIES", "SCANCHAINS"}
STATEMENTS = {"VERSION", "DIVIDERCHAR", "BUSBITCHARS", "DESIGN", "UNITS", "DIEAREA", "ROW", "TRACKS",
              "GCELLGRID", "TECHNOLOGY", "HISTORY", "COMPONENTMASKSHIFT"}

# Largest logic cone that a trace may pass and rows that a port may have
CONE_LIMIT = 20000
ROW_LIMIT = 64


class InputError(Exception):
    pass


def say(message):
    print(f"port_structure: {message}", flush=True)


def register_name(instance):
    """Instance name without escapes and the synthesis suffix, as the RTL names the register."""
    return SYNTHESIS_SUFFIX.sub("", instance.replace("\\", ""))


def read_lef(paths):
    """Size and signal pin directions of every macro in the LEF files."""
    cells = {}
    for path in paths:
        macro = None
        pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                    cells[macro] = {"size": None, "inputs": set(), "outputs": set(), "class": ""}
                elif macro is None:
                    continue
                elif words[0] == "CLASS" and pin is None:
                    cells[macro]["class"] = " ".join(words[1:]).rstrip(" ;")
                elif words[0] == "SIZE" and pin is None:
                    cells[macro]["size"] = (float(words[1]), float(words[3]))
                elif words[0] == "PIN":
                    pin = words[1]
                    direction = None
                elif words[0] == "DIRECTION" and pin is not None:
                    direction = words[1]
                elif words[0] == "USE" and pin is not None and words[1] in ("POWER", "GROUND"):
                    direction = None
                elif words[0] == "END" and len(words) > 1 and pin is not None and words[1] == pin:
                    if direction == "OUTPUT" or direction == "INOUT":
                        cells[macro]["outputs"].add(pin)
                    elif direction == "INPUT":
                        cells[macro]["inputs"].add(pin)
                    pin = None
                elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = None
    if not cells:
        raise InputError("no macros in the LEF files")
    return cells


class Layout:
    """Components, pins and net connections of a DEF, read in one pass."""

    def __init__(self, path):
        self.path = path
        self.scale = None
        self.components = {}
        self.pins = {}
        self.nets = {}
        self.declared = {}
        self.read()

    def read(self):
        section = None
        statement = []
        net = None
        routing = False
        with open(self.path) as layout:
            for number, line in enumerate(layout, 1):
                if section == "NETS":
                    # Read each net's connections up to its first option and pass over the wiring
                    if routing:
                        if line.rstrip().endswith(";"):
                            routing = False
                            net = None
                        continue
                    words = line.split()
                    if not words:
                        continue
                    if words[0] == "END":
                        if net is not None:
                            raise InputError(f"line {number}: net {net} has no ';' before END NETS")
                        section = self.end_section(section, words, number)
                        continue
                    if words[0] == "-":
                        if net is not None:
                            raise InputError(f"line {number}: net {net} has no ';'")
                        net = words[1]
                        if net in self.nets:
                            raise InputError(f"line {number}: net {net} is listed twice")
                        self.nets[net] = []
                        words = words[2:]
                    elif net is None:
                        raise InputError(f"line {number}: cannot read '{line.strip()[:60]}' in NETS")
                    stop = self.read_connections(net, words, number)
                    if stop == ";" or (stop == "+" and line.rstrip().endswith(";")):
                        net = None
                    elif stop == "+":
                        routing = True
                    continue

                words = line.split()
                if not words or words[0].startswith("#"):
                    continue
                keyword = words[0]
                if section in ("COMPONENTS", "PINS"):
                    if keyword == "END":
                        if statement:
                            raise InputError(f"line {number}: statement without ';' before END {section}")
                        section = self.end_section(section, words, number)
                        continue
                    statement.extend(words)
                    if statement[-1] == ";":
                        if section == "COMPONENTS":
                            self.read_component(statement, number)
                        else:
                            self.read_pin(statement, number)
                        statement = []
                    continue
                if section is not None:
                    if keyword == "END" and len(words) > 1 and words[1] == section:
                        section = None
                    continue

                if keyword in ("COMPONENTS", "PINS", "NETS"):
                    section = keyword
                    self.declared[keyword] = int(words[1])
                elif keyword in SKIPPED_SECTIONS:
                    section = keyword
                elif keyword == "UNITS":
                    self.scale = float(words[3])
                elif keyword in STATEMENTS:
                    pass
                elif keyword == "END" and len(words) > 1 and words[1] == "DESIGN":
                    break
                else:
                    raise InputError(f"line {number}: unknown section or statement '{keyword}'")

        if section is not None:
            raise InputError(f"section {section} has no END")
        if self.scale is None:
            raise InputError("no UNITS DISTANCE MICRONS statement")
        for name, held in (("COMPONENTS", self.components), ("PINS", self.pins), ("NETS", self.nets)):
            if name not in self.declared:
                raise InputError(f"no {name} section")
            if self.declared[name] != len(held):
                raise InputError(f"{name} declares {self.declared[name]} entries and holds {len(held)}")

    def end_section(self, section, words, number):
        if len(words) < 2 or words[1] != section:
            raise InputError(f"line {number}: '{' '.join(words)}' inside {section}")
        return None

    def read_connections(self, net, words, number):
        index = 0
        while index < len(words):
            word = words[index]
            if word == "+" or word == ";":
                return word
            if word != "(" or index + 3 >= len(words) or words[index + 3] != ")":
                raise InputError(f"line {number}: cannot read the connections of net {net}")
            instance, pin = words[index + 1], words[index + 2]
            if instance == "*":
                raise InputError(f"line {number}: net {net} connects a pin of every component, which is not read")
            self.nets[net].append((instance, pin))
            index += 4
        return None

    def read_component(self, words, number):
        if len(words) < 4 or words[0] != "-":
            raise InputError(f"line {number}: cannot read component '{' '.join(words[:4])}'")
        name, master = words[1], words[2]
        source = "NETLIST"
        place = None
        index = 3
        while index < len(words):
            if words[index] == "+" and index + 1 < len(words):
                option = words[index + 1]
                if option == "SOURCE":
                    source = words[index + 2]
                elif option in ("PLACED", "FIXED", "COVER"):
                    if words[index + 2] != "(" or words[index + 5] != ")":
                        raise InputError(f"line {number}: cannot read the place of component {name}")
                    place = (int(words[index + 3]), int(words[index + 4]), words[index + 6])
            index += 1
        if name in self.components:
            raise InputError(f"line {number}: component {name} is listed twice")
        self.components[name] = (master, place, source)

    def read_pin(self, words, number):
        if len(words) < 2 or words[0] != "-":
            raise InputError(f"line {number}: cannot read pin '{' '.join(words[:4])}'")
        name = words[1]
        text = " ".join(words)
        net = re.search(r"\+ NET (\S+)", text)
        direction = re.search(r"\+ DIRECTION (\S+)", text)
        use = re.search(r"\+ USE (\S+)", text)
        if not net or not direction:
            raise InputError(f"line {number}: pin {name} has no net or direction")
        if "+ SPECIAL" in text or (use and use.group(1) in ("POWER", "GROUND")):
            self.pins[name] = None
            return
        shape = re.search(r"\+ LAYER \S+ (?:\+ MASK \d+ )?\( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
        place = re.search(r"\+ (?:FIXED|PLACED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", text)
        if not shape or not place or text.count("+ PORT") > 1:
            raise InputError(f"line {number}: cannot read the one shape and place of pin {name}")
        x0, y0, x1, y1 = (int(value) for value in shape.groups())
        dx, dy = oriented((x0 + x1) / 2, (y0 + y1) / 2, place.group(3))
        self.pins[name] = {"net": net.group(1), "direction": direction.group(1),
                           "x": (int(place.group(1)) + dx) / self.scale, "y": (int(place.group(2)) + dy) / self.scale}


def oriented(x, y, orient):
    turns = {"N": (x, y), "S": (-x, -y), "E": (y, -x), "W": (-y, x),
             "FN": (-x, y), "FS": (x, -y), "FE": (y, x), "FW": (-y, -x)}
    if orient not in turns:
        raise InputError(f"unknown orientation {orient}")
    return turns[orient]


class Plan:
    """Port groups, their planned masters and the registers that count, from the masters file."""

    def __init__(self, path):
        self.groups = []
        self.registers = []
        with open(path) as plan:
            for number, line in enumerate(plan, 1):
                line = line.split("#")[0].strip()
                if not line:
                    continue
                words = line.split()
                kind = words[0]
                ports, _, rest = " ".join(words[1:]).partition(":")
                ports = ports.split()
                rest = rest.split()
                if kind in ("input", "output") and ports and rest:
                    self.groups.append((kind, [pattern(port) for port in ports], ports, set(rest)))
                elif kind == "placed" and ports and not rest:
                    self.groups.append((kind, [pattern(port) for port in ports], ports, set()))
                elif kind == "none" and ports and not rest:
                    self.groups.append((kind, [pattern(port) for port in ports], ports, set()))
                elif kind == "registers" and ports and rest:
                    self.registers.append(([pattern(port) for port in ports], [pattern(name) for name in rest]))
                else:
                    raise InputError(f"{path} line {number}: cannot read '{line}'")

    def group_of(self, port):
        for kind, patterns, _, masters in self.groups:
            if any(found.match(port) for found in patterns):
                return kind, masters
        return None, None

    def register_filter(self, port):
        for ports, names in self.registers:
            if any(found.match(port) for found in ports):
                return names
        return None

    def named_ports(self):
        return [port for _, _, ports, _ in self.groups for port in ports if "*" not in port]


def pattern(text):
    return re.compile("^" + ".*".join(re.escape(part) for part in text.split("*")) + "$")


class Tracer:
    """Paths between each port and its first or last registers."""

    def __init__(self, layout, cells):
        self.layout = layout
        self.cells = cells
        self.pins_of = collections.defaultdict(dict)
        for net, connections in layout.nets.items():
            for instance, pin in connections:
                if instance != "PIN":
                    self.pins_of[instance][pin] = net
        for instance in self.pins_of:
            master = self.master(instance)
            if master not in cells:
                raise InputError(f"component {instance} has master {master}, which no LEF file holds")

    def master(self, instance):
        if instance not in self.layout.components:
            raise InputError(f"a net connects {instance}, which is no component")
        return self.layout.components[instance][0]

    def kind(self, instance):
        master = self.master(instance)
        cell = self.cells[master]
        if REGISTER.match(master):
            return "register"
        if LATCH_OR_GATE.match(master) or cell["class"].startswith("BLOCK"):
            return "sink"
        if not cell["outputs"]:
            return "passive"
        return "logic"

    def forward(self, port, net):
        """Cells from an input pin to the first registers: {cell: depth}, {cell: feeding cells}, ends."""
        depth = {}
        feeders = collections.defaultdict(set)
        registers = collections.defaultdict(set)
        sinks = []
        queue = collections.deque([(net, port, 0)])
        while queue:
            net, source, level = queue.popleft()
            for instance, pin in self.layout.nets.get(net, []):
                if instance == "PIN":
                    if pin != port:
                        sinks.append(("port", pin))
                    continue
                kind = self.kind(instance)
                master = self.master(instance)
                if pin in self.cells[master]["outputs"]:
                    continue
                if kind == "register":
                    registers[instance].add(pin)
                    feeders[instance].add(source)
                elif kind == "sink":
                    sinks.append((instance, pin))
                elif kind == "logic":
                    feeders[instance].add(source)
                    if instance not in depth:
                        depth[instance] = level + 1
                        if len(depth) > CONE_LIMIT:
                            raise InputError(f"{port}: the trace passes more than {CONE_LIMIT} cells")
                        for output in sorted(self.cells[master]["outputs"]):
                            if output in self.pins_of[instance]:
                                queue.append((self.pins_of[instance][output], instance, level + 1))
        return depth, feeders, registers, sinks

    def backward(self, port, net):
        """Cells from an output pin back to the registers that drive it."""
        depth = {}
        feeders = collections.defaultdict(set)
        registers = collections.defaultdict(set)
        sinks = []
        queue = collections.deque([(net, port, 0)])
        while queue:
            net, load, level = queue.popleft()
            drivers = [(instance, pin) for instance, pin in self.layout.nets.get(net, [])
                       if instance != "PIN" and pin in self.cells[self.master(instance)]["outputs"]]
            if not drivers:
                sinks.append(("undriven", net))
            for instance, pin in drivers:
                kind = self.kind(instance)
                master = self.master(instance)
                if kind == "register":
                    registers[instance].add(pin)
                    feeders[instance].add(load)
                elif kind == "logic" and self.cells[master]["inputs"]:
                    feeders[instance].add(load)
                    if instance not in depth:
                        depth[instance] = level + 1
                        if len(depth) > CONE_LIMIT:
                            raise InputError(f"{port}: the trace passes more than {CONE_LIMIT} cells")
                        for input_pin in sorted(self.cells[master]["inputs"]):
                            if input_pin in self.pins_of[instance]:
                                queue.append((self.pins_of[instance][input_pin], instance, level + 1))
                else:
                    sinks.append((instance, pin))
        return depth, feeders, registers, sinks

    def centre(self, instance):
        master, place, _ = self.layout.components[instance]
        if place is None:
            raise InputError(f"register {instance} is not placed")
        width, height = self.cells[master]["size"]
        x, y, orient = place
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        scale = self.layout.scale
        return x / scale + width / 2, y / scale + height / 2

    def trace(self, port, direction, register_filter):
        """Rows of one port: register, its pins, distance, cells from the pin; and the port's faults."""
        pin = self.layout.pins[port]
        faults = []
        if direction == "INPUT":
            depth, feeders, registers, sinks = self.forward(port, pin["net"])
        else:
            depth, feeders, registers, sinks = self.backward(port, pin["net"])

        if register_filter is not None:
            registers = {name: pins for name, pins in registers.items()
                         if any(found.match(register_name(name)) for found in register_filter)}
        else:
            for instance, pin_name in sinks:
                if instance == "port":
                    faults.append(f"connects to port {pin_name} with no register between")
                elif instance == "undriven":
                    faults.append(f"net {pin_name} has no driver")
                else:
                    faults.append(f"reaches {instance} ({self.master(instance)}), which is no register")
        if not registers:
            faults.append("no register found")
            return [], faults
        if len(registers) > ROW_LIMIT:
            faults.append(f"reaches {len(registers)} registers, more than {ROW_LIMIT}")

        rows = []
        for register in sorted(registers, key=lambda name: natural(register_name(name)))[:ROW_LIMIT]:
            # Collect the cells on the paths between this register and the pin
            on_path = set()
            stack = list(feeders[register])
            while stack:
                cell = stack.pop()
                if cell == port or cell in on_path:
                    continue
                on_path.add(cell)
                stack.extend(feeders[cell])
            ordered = sorted(on_path, key=lambda cell: (depth[cell], self.master(cell), cell))
            x, y = self.centre(register)
            rows.append({
                "port": port,
                "register": register,
                "name": register_name(register),
                "master": self.master(register),
                "pins": ",".join(sorted(registers[register])),
                "distance": math.hypot(x - pin["x"], y - pin["y"]),
                "cells": ordered,
                "masters": [self.master(cell) for cell in ordered],
            })
        return rows, faults


def read_cells(path):
    """Committed rows: {port: {register: (pins, masters)}}."""
    expected = collections.defaultdict(dict)
    with open(path) as listing:
        for number, line in enumerate(listing, 1):
            line = line.split("#")[0].strip()
            if not line:
                continue
            words = line.split()
            if len(words) < 4:
                raise InputError(f"{path} line {number}: cannot read '{line}'")
            masters = [] if words[3:] == ["-"] else words[3:]
            expected[words[0]][words[1]] = (words[2], masters)
    if not expected:
        raise InputError(f"{path} lists no port")
    return expected


def row_key(rows):
    return {row["name"]: (row["pins"], row["fixed"]) for row in rows}


def describe(listing):
    if not listing:
        return "none"
    return "; ".join(f"{name} ({pins}): {' '.join(masters) or 'no cells'}"
                     for name, (pins, masters) in sorted(listing.items()))


def read_slacks(specs, ports, untimed_hold):
    """Worst setup and hold of each port over the sessions, and the faults."""
    slacks = collections.defaultdict(dict)
    faults = []
    for spec in specs:
        session, _, path = spec.partition("=")
        if not path:
            raise InputError(f"--slacks takes SESSION=FILE, not '{spec}'")
        seen = set()
        try:
            with open(path) as table:
                for number, line in enumerate(table, 1):
                    words = line.split()
                    if not words:
                        continue
                    if len(words) != 3:
                        raise InputError(f"{path} line {number}: cannot read '{line.strip()}'")
                    port, setup, hold = words
                    seen.add(port)
                    for check, value in (("setup", setup), ("hold", hold)):
                        slacks[port][(session, check)] = None if value == "none" else float(value)
        except OSError as error:
            raise InputError(f"slacks of {session}: {error}")
        except ValueError:
            raise InputError(f"{path}: a slack is no number")
        for port in ports:
            if port not in seen:
                faults.append((port, f"{session}: not in the timer's report {path}"))
                continue
            for check in ("setup", "hold"):
                value = slacks[port][(session, check)]
                if value is None and not (check == "hold" and port in untimed_hold):
                    faults.append((port, f"{session}: no {check} path"))
                elif value is not None and value < 0:
                    faults.append((port, f"{session}: {check} slack {value:.3f} ns"))
    return slacks, faults


def worst(slacks, port, check):
    found = [(value, session) for (session, kind), value in slacks.get(port, {}).items()
             if kind == check and value is not None]
    if not found:
        return "none"
    value, session = min(found)
    return f"{value:.3f} ({session})"


def write_report(path, args, rows_of, faults, slacks, sessions):
    lines = ["Port structure", "==============", ""]
    lines.append(f"Layout ``{args.def_file}``, registers within {args.limit:g} um of their pins (centre to pin, "
                 f"straight line), planned cells from ``{args.masters}``, committed cells from ``{args.cells}``.")
    if args.against:
        lines.append(f"Compared with the layout ``{args.against}``.")
    if args.parasitics:
        lines.append(f"Slacks from one timer session a mode and corner, on the parasitics {args.parasitics}.")
    elif args.structure_only:
        lines.append("The slacks were not part of this run.")
    lines.append("Cells are listed from the pin towards the register.")
    lines.append("")
    lines += [".. list-table::", "   :header-rows: 1", "",
              "   * - Port", "     - Register (pins)", "     - Master", "     - Distance (um)", "     - Cells",
              "     - Worst setup (ns)", "     - Worst hold (ns)"]
    for port, rows in rows_of.items():
        for row in rows or [None]:
            setup = worst(slacks, port, "setup") if slacks else "not run"
            hold = worst(slacks, port, "hold") if slacks else "not run"
            if row is None:
                lines += [f"   * - ``{port}``", "     - not traced", "     -", "     -", "     -",
                          f"     - {setup}", f"     - {hold}"]
                continue
            cells = " ".join(row["masters"]) or "none"
            lines += [f"   * - ``{port}``", f"     - ``{row['name']}`` ({row['pins']})", f"     - {row['master']}",
                      f"     - {row['distance']:.1f}", f"     - {cells}", f"     - {setup}", f"     - {hold}"]
    if slacks:
        lines += ["", "Slacks by session", "-----------------", "", ".. list-table::", "   :header-rows: 1", "",
                  "   * - Port"]
        lines += [f"     - {session} setup / hold" for session in sessions]
        for port in rows_of:
            lines.append(f"   * - ``{port}``")
            for session in sessions:
                values = [slacks.get(port, {}).get((session, check)) for check in ("setup", "hold")]
                lines.append("     - " + " / ".join("none" if value is None else f"{value:.3f}" for value in values))
    lines += ["", "Result", "------", ""]
    if faults:
        lines.append(f"FAIL, {len(faults)} faults:")
        lines.append("")
        lines += [f"- ``{port}``: {message}" for port, message in faults]
    else:
        lines.append("PASS")
    with open(path, "w") as report:
        report.write("\n".join(lines) + "\n")


def trace_layout(path, cells, plan, limit):
    """Read and trace one layout: {port: rows}, faults."""
    started = time.time()
    say(f"reading {path}")
    layout = Layout(path)
    say(f"{len(layout.components)} components, {len(layout.pins)} pins, {len(layout.nets)} nets "
        f"in {time.time() - started:.1f} s")
    tracer = Tracer(layout, cells)
    faults = []
    rows_of = {}
    signal_ports = sorted((name for name, pin in layout.pins.items() if pin is not None), key=natural)
    for port in plan.named_ports():
        if port not in layout.pins:
            faults.append((port, "not found in the layout"))
    for port in signal_ports:
        kind, masters = plan.group_of(port)
        if kind is None:
            faults.append((port, "belongs to no group of the plan"))
            continue
        if kind == "none":
            continue
        direction = layout.pins[port]["direction"]
        if (kind in ("input", "placed")) != (direction == "INPUT"):
            faults.append((port, f"is planned as {kind} and the layout has it as {direction}"))
            continue
        rows, port_faults = tracer.trace(port, direction, plan.register_filter(port))
        faults += [(port, message) for message in port_faults]
        if kind == "placed":
            # Only the registers' places are planned; the cells before them are the core's
            for row in rows:
                row["cells"], row["masters"] = [], []
        rows_of[port] = rows
        unplanned = {}
        for row in rows:
            # The layout's own cells are compared between layouts; the logic of the netlist that a
            # port passes is listed in the report alone, since synthesis maps it anew each time
            row["fixed"] = [master for cell, master in zip(row["cells"], row["masters"])
                            if master in masters or layout.components[cell][2] != "NETLIST"]
            if row["distance"] > limit:
                faults.append((port, f"register {row['name']} is {row['distance']:.1f} um from its pin, "
                                     f"limit {limit:g} um"))
            for cell, master in zip(row["cells"], row["masters"]):
                source = layout.components[cell][2]
                allowed = master in masters or (
                    "netlist" in masters and source == "NETLIST" and not BUFFER_OR_DELAY.match(master))
                if not allowed:
                    unplanned.setdefault(cell, []).append(row["name"])

        # Name each unplanned cell once, with the first register behind it
        for cell, names in unplanned.items():
            more = f", and on the paths to {len(names) - 1} more registers" if len(names) > 1 else ""
            faults.append((port, f"cell {cell} ({tracer.master(cell)}) between pin and register {names[0]} "
                                 f"is not planned{more}"))
    say(f"{len(rows_of)} ports traced, {sum(len(rows) for rows in rows_of.values())} registers")
    return layout, tracer, rows_of, faults


def natural(text):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", text)]


def check(args):
    cells = read_lef(args.lef)
    plan = Plan(args.masters)
    layout, _, rows_of, faults = trace_layout(args.def_file, cells, plan, args.limit)

    # Compare with the committed cells
    try:
        expected = read_cells(args.cells)
    except (OSError, InputError) as error:
        faults.append(("all", f"no committed cells to compare with: {error}"))
        expected = None
    if expected is not None:
        for port in sorted(set(expected) | set(rows_of), key=natural):
            if port not in rows_of:
                faults.append((port, f"is listed in {args.cells} and was not traced"))
            elif port not in expected:
                faults.append((port, f"is not listed in {args.cells}"))
            elif row_key(rows_of[port]) != expected[port]:
                faults.append((port, f"cells differ from {args.cells}: expected {describe(expected[port])}, "
                                     f"found {describe(row_key(rows_of[port]))}"))

    # Compare with another layout
    if args.against:
        _, _, other_rows, _ = trace_layout(args.against, cells, plan, args.limit)
        for port in sorted(set(other_rows) | set(rows_of), key=natural):
            here = row_key(rows_of.get(port, []))
            there = row_key(other_rows.get(port, []))
            if here != there:
                faults.append((port, f"differs from {args.against}: here {describe(here)}, there {describe(there)}"))

    # Merge the slacks of every session
    slacks = {}
    sessions = []
    if args.slacks:
        sessions = [spec.partition("=")[0] for spec in args.slacks]
        slacks, slack_faults = read_slacks(args.slacks, list(rows_of), set(args.untimed_hold))
        faults += slack_faults
        say(f"slacks of {len(sessions)} sessions merged")
    elif not args.structure_only:
        faults.append(("all", "no slacks given; use --structure-only for the structure alone"))

    if args.report:
        write_report(args.report, args, rows_of, faults, slacks, sessions)
        say(f"wrote {args.report}")
    for port, message in faults:
        say(f"{port}: {message}")
    if faults:
        say(f"{len(faults)} faults, FAIL")
        return 1
    say("PASS")
    return 0


def write_cells(args):
    cells = read_lef(args.lef)
    plan = Plan(args.masters)
    _, _, rows_of, faults = trace_layout(args.def_file, cells, plan, args.limit)

    # Refuse a layout whose structure fails, so that it never becomes the reference
    if faults:
        for port, message in faults:
            say(f"{port}: {message}")
        say(f"{len(faults)} faults, no cells written to {args.output}")
        return 1
    lines = ["# Cells between each port and its registers",
             f"# Generated by scripts/port_structure.py (make port-cells) from {args.source}. Do not edit.",
             "# port register pins cells from the pin"]
    for port, rows in rows_of.items():
        for row in rows:
            lines.append(f"{port} {row['name']} {row['pins']} {' '.join(row['fixed']) or '-'}")
    with open(args.output, "w") as listing:
        listing.write("\n".join(lines) + "\n")
    say(f"{len(rows_of)} ports written to {args.output}")
    return 0


def damage(args):
    """Copy a layout with one register moved away from its pin or one cell given another master."""
    cells = read_lef(args.lef)
    plan = Plan(args.masters)
    layout, tracer, rows_of, _ = trace_layout(args.def_file, cells, plan, args.limit)
    if args.port not in rows_of or not rows_of[args.port]:
        say(f"{args.port}: no traced register to damage")
        return 1
    row = rows_of[args.port][0]
    pin = layout.pins[args.port]
    scale = layout.scale
    if args.move is not None:
        # Move the register straight away from its pin
        instance = row["register"]
        x, y = tracer.centre(instance)
        length = math.hypot(x - pin["x"], y - pin["y"]) or 1.0
        step_x = (x - pin["x"]) / length * args.move
        step_y = (y - pin["y"]) / length * args.move
        old_x, old_y, orient = layout.components[instance][1]
        new_x, new_y = old_x + round(step_x * scale), old_y + round(step_y * scale)
        distance = math.hypot(x + (new_x - old_x) / scale - pin["x"], y + (new_y - old_y) / scale - pin["y"])
        change = (instance, lambda words: replace_place(words, new_x, new_y))
        message = f"{args.port}: register {row['name']} is {distance:.1f} um from its pin"
    else:
        if not row["cells"]:
            say(f"{args.port}: no cell between pin and register to swap")
            return 1
        instance = row["cells"][0]
        old_master = tracer.master(instance)
        if not BUFFER_OR_DELAY.match(old_master) or not BUFFER_OR_DELAY.match(args.master):
            say(f"{args.port}: {instance} ({old_master}) and {args.master} must both be buffers or delay cells")
            return 1
        if old_master == args.master:
            say(f"{args.port}: {instance} is already {args.master}")
            return 1
        change = (instance, lambda words: words[:2] + [args.master] + words[3:])
        message = f"{args.port}: cell {instance} ({args.master}) between pin and register {row['name']} is not planned"

    # Stream the copy, changing the one component
    section = None
    changed = 0
    with open(args.def_file) as source, open(args.output, "w") as copy:
        for line in source:
            if line.startswith("COMPONENTS"):
                section = "COMPONENTS"
            elif line.startswith("END COMPONENTS"):
                section = None
            elif section and line.split()[:2] == ["-", change[0]]:
                words = change[1](line.split())
                line = "    " + " ".join(words) + "\n"
                changed += 1
            copy.write(line)
    if changed != 1:
        say(f"changed {changed} components instead of one")
        return 1
    with open(args.expect, "w") as expect:
        expect.write(f"port_structure: {message}\n")
    say(f"damaged copy {args.output}, expected message: {message}")
    return 0


def replace_place(words, x, y):
    for index, word in enumerate(words):
        if word in ("PLACED", "FIXED") and words[index + 1] == "(":
            return words[:index + 2] + [str(x), str(y)] + words[index + 4:]
    raise InputError(f"component {words[1]} has no place")


def main():
    parser = argparse.ArgumentParser(description="Trace and check the cells between the ports and their registers")
    commands = parser.add_subparsers(dest="command", required=True)
    for name in ("check", "write-cells", "damage"):
        command = commands.add_parser(name)
        command.add_argument("def_file")
        command.add_argument("--lef", nargs="+", required=True)
        command.add_argument("--masters", required=True, help="planned masters by port group")
        command.add_argument("--limit", type=float, default=100.0, help="largest register distance from its pin (um)")
        if name == "check":
            command.add_argument("--cells", required=True, help="committed cells of every port")
            command.add_argument("--against", help="another layout whose cells must be the same")
            command.add_argument("--slacks", nargs="*", default=[], help="SESSION=FILE of the timer's port slacks")
            command.add_argument("--untimed-hold", nargs="*", default=[], help="ports without a hold check")
            command.add_argument("--parasitics", help="parasitics of the sessions, for the report")
            command.add_argument("--structure-only", action="store_true")
            command.add_argument("--report")
        elif name == "write-cells":
            command.add_argument("--output", required=True)
            command.add_argument("--source", required=True, help="what the layout is, for the header")
        else:
            command.add_argument("output")
            command.add_argument("--port", required=True)
            change = command.add_mutually_exclusive_group(required=True)
            change.add_argument("--move", type=float, help="move the register this far from its pin (um)")
            change.add_argument("--master", help="give the first cell from the pin this master")
            command.add_argument("--expect", required=True, help="file for the message the check must give")
    args = parser.parse_args()
    try:
        if args.command == "check":
            return check(args)
        if args.command == "write-cells":
            return write_cells(args)
        return damage(args)
    except (OSError, InputError) as error:
        say(str(error))
        say("FAIL")
        return 1


if __name__ == "__main__":
    sys.exit(main())
