#!/usr/bin/env python3
"""Attribute every cell of a flat netlist to a unit and register group, and count cells and area by unit."""

import argparse
import collections
import pathlib
import re
import sys

# Units whose registers and logic are split into groups
DETAILED = ("u_fifo_control", "u_burst_processor.u_scheduler")

# Register groups: unit, pattern of the netlist's register name, RTL register, group.
# Synthesis names a register after the output port that it drives where there is one, so
# unclaimed_q stands as unclaimed_counts, drop_q as drop, and deadline_q and measured_q as
# deadlines, in which every tenth bit from bit 9 on is a measured_q.
REGISTERS = [
    ("u_fifo_control", r"head_q", "head_q", "counters"),
    ("u_fifo_control", r"claimed_q", "claimed_q", "counters"),
    ("u_fifo_control", r"unclaimed_counts", "unclaimed_q", "counters"),
    ("u_fifo_control", r"enabled_q", "enabled_q", "counters"),
    ("u_fifo_control", r"drop", "drop_q", "counters"),
    ("u_fifo_control", r"start_q", "start_q", "stamps"),
    ("u_fifo_control", r"age_q", "age_q", "stamps"),
    ("u_fifo_control", r"deadlines", None, "stamps"),
    ("u_fifo_control", r"time_q", "time_q", "cycle counter"),
    ("u_burst_processor.u_scheduler", r"group_key_q", "group_key_q", "pick"),
    ("u_burst_processor.u_scheduler", r"group_lane_q", "group_lane_q", "pick"),
    ("u_burst_processor.u_scheduler", r"last_pick_q", "last_pick_q", "pick"),
    ("u_burst_processor.u_scheduler", r"settle_q", "settle_q", "pick"),
    ("u_burst_processor.u_scheduler", r"keys_changed_q", "keys_changed_q", "pick"),
    ("u_burst_processor.u_scheduler", r"(next|current|live|retire)_\w+_q|issue_epoch_q", None, "burst slots"),
    ("u_burst_processor.u_scheduler", r"issue_\w+_q|read_\w+", None, "issue and read tokens"),
    ("u_burst_processor.u_scheduler", r"claim_\w+|complete_\w+|free_\w+|context_\w+|gate_enable", None,
     "counter and context ports"),
]

# Registers that hold one entry for each of the 64 carriers
PER_CARRIER = {"head_q", "claimed_q", "unclaimed_q", "enabled_q", "drop_q", "start_q", "age_q", "deadline_q",
               "measured_q"}
CARRIERS = 64

COUNTERS = {"head_q", "claimed_q", "unclaimed_q", "enabled_q", "drop_q"}
STAMPS = {"start_q", "age_q", "deadline_q", "measured_q"}
PICK_STAGE = {"group_key_q", "group_lane_q"}

# Groups whose registers are listed one by one
SINGLE_REGISTERS = {"counters", "stamps", "cycle counter", "pick"}

TEST_PINS = {"SCD", "SCE", "RESET_B", "SET_B"}


def fail(message):
    print(f"cell_units: {message}")
    print("cell_units: FAIL")
    sys.exit(1)


def read_liberty(paths):
    """Read each cell's area, pin directions, clock pins and output functions."""
    cells = {}
    token = re.compile(r"(\w+)\s*\(([^)]*)\)\s*\{|\}|(\w+)\s*:\s*([^;{}]*);")
    for path in paths:
        if not pathlib.Path(path).is_file():
            fail(f"Liberty file {path} is missing")
        text = re.sub(r"/\*.*?\*/", "", pathlib.Path(path).read_text(errors="replace"), flags=re.S)
        stack = []
        cell = None
        for match in token.finditer(text):
            group, name, attribute, value = match.groups()
            if group:
                stack.append((group, name.strip().strip('"')))
                if group == "cell" and len(stack) == 2:
                    cell = {"area": None, "pins": {}, "sequential": False, "clock_gate": False}
                    cells.setdefault(stack[-1][1], cell)
                elif cell is not None and len(stack) == 3 and group in ("ff", "latch", "statetable"):
                    cell["sequential"] = True
                elif cell is not None and len(stack) == 3 and group in ("pin", "bus"):
                    cell["pins"][stack[-1][1]] = {"direction": None, "clock": False, "function": None}
            elif attribute:
                if cell is None or len(stack) < 2:
                    continue
                value = value.strip().strip('"').strip()
                if len(stack) == 2 and attribute == "area":
                    cell["area"] = float(value)
                elif len(stack) == 2 and attribute == "clock_gating_integrated_cell":
                    cell["clock_gate"] = True
                elif len(stack) == 3 and stack[-1][0] in ("pin", "bus"):
                    pin = cell["pins"][stack[-1][1]]
                    if attribute == "direction":
                        pin["direction"] = value
                    elif attribute == "clock":
                        pin["clock"] = value == "true"
                    elif attribute == "function":
                        pin["function"] = value.replace(" ", "")
            else:
                if not stack:
                    fail(f"unbalanced braces in {path}")
                stack.pop()
                if len(stack) < 2:
                    cell = None
        if stack:
            fail(f"unbalanced braces in {path}")
    if not cells:
        fail("no cell in the Liberty files")
    return cells


class Netlist:
    """A flat structural netlist: ports, vectors and instances with their pin nets."""

    def __init__(self, path):
        if not pathlib.Path(path).is_file():
            fail(f"netlist {path} is missing")
        text = pathlib.Path(path).read_text()
        text = re.sub(r"//[^\n]*", "", re.sub(r"/\*.*?\*/", "", text, flags=re.S))
        self.ports = {}
        self.vectors = {}
        self.instances = []
        modules = 0
        for statement in self.statements(text):
            words = statement.split(None, 1)
            keyword = words[0]
            if keyword == "module":
                modules += 1
            elif keyword == "endmodule":
                continue
            elif keyword in ("input", "output", "inout", "wire"):
                self.declare(keyword, words[1] if len(words) > 1 else "")
            elif keyword == "assign":
                # An output port tied to a net by name carries no cell
                found = re.fullmatch(r"assign\s+\\?(\S+)\s*=\s*\\?(\S+)", statement.strip())
                if not found or self.ports.get(found.group(1)) != "output":
                    fail(f"assign statements are not read: '{statement[:80]}'")
            else:
                self.instance(statement)
        if modules != 1:
            fail(f"{path} holds {modules} modules, a flat netlist has one")
        if not self.instances:
            fail(f"no instance in {path}")

    @staticmethod
    def statements(text):
        statement = []
        index = 0
        while index < len(text):
            character = text[index]
            if character == "\\":
                end = index
                while end < len(text) and not text[end].isspace():
                    end += 1
                statement.append(text[index:end] + " ")
                index = end
                continue
            if character == ";":
                yield "".join(statement).strip()
                statement = []
            else:
                statement.append(character)
            index += 1
        if "".join(statement).strip() not in ("", "endmodule"):
            fail(f"unfinished statement '{''.join(statement).strip()[:80]}'")
        yield "endmodule"

    def declare(self, keyword, text):
        found = re.fullmatch(r"(?:\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*(.+)", text.strip(), re.S)
        if not found:
            fail(f"cannot read the declaration '{keyword} {text[:80]}'")
        high, low, names = found.groups()
        for name in names.split(","):
            name = name.strip().lstrip("\\").strip()
            if not name:
                continue
            bits = [name]
            if high is not None:
                step = -1 if int(high) >= int(low) else 1
                bits = [f"{name}[{bit}]" for bit in range(int(high), int(low) + step, step)]
                self.vectors[name] = bits
            if keyword != "wire":
                for bit in bits:
                    self.ports[bit] = keyword

    def instance(self, statement):
        found = re.fullmatch(r"(\S+)\s+(\\\S+\s|\S+?)\s*\((.*)\)", statement, re.S)
        if not found:
            fail(f"cannot read the statement '{statement[:80]}'")
        cell, name, body = found.groups()
        connections = {}
        for pin, expression in re.findall(r"\.(\w+)\s*\(((?:\\\S+\s|[^()\\])*)\)", body):
            connections[pin] = self.expression(expression)
        if re.sub(r"\.(\w+)\s*\(((?:\\\S+\s|[^()\\])*)\)|[\s,]", "", body):
            fail(f"cannot read the connections of {name.strip()}")
        self.instances.append((cell, name.strip().lstrip("\\"), connections))

    def expression(self, text):
        items = re.findall(r"\\\S+\s|[^\s{},]+", text)
        rest = re.sub(r"\s", "", re.sub(r"\\\S+\s|[^\s{},]+", "", text))
        if rest not in ("", "{" + "," * (len(items) - 1) + "}") or (rest == "" and len(items) > 1):
            fail(f"cannot read the connection '{text.strip()[:80]}'")
        bits = []
        for item in items:
            item = item.strip()
            if item.startswith("\\"):
                bits.append(item[1:])
            elif re.fullmatch(r"\d*'[bBhHdD][0-9a-fA-FxXzZ_]+", item):
                bits.append(None)
            elif item in self.vectors:
                bits.extend(self.vectors[item])
            elif re.fullmatch(r"[A-Za-z_][\w$]*(\[\d+\])?", item):
                bits.append(item)
            else:
                fail(f"cannot read the net '{item}'")
        return bits


# Start of the block's names where a level wraps the block (--prefix)
PREFIX = ""


def unit_of(name):
    """The unit of an instance from its hierarchical name, or None for a cell that the layout added."""
    name = name[len(PREFIX):] if PREFIX and name.startswith(PREFIX) else name
    parts = name.split(".")
    if len(parts) < 2:
        # Scan end registers of the top level; synthesis names each tail after the port it drives
        if re.match(r"(scan_head_q|scan_tail_q|scan_out)\[\d+\]", name):
            return "scan_ends"
        return None
    if parts[0].startswith("g_bank["):
        return "g_bank"
    if re.fullmatch(r"u_\w+_reset_sync", parts[0]):
        return "u_*_reset_sync"
    if parts[0] == "u_burst_processor" and len(parts) >= 3 and parts[1].startswith("u_") \
            and not parts[1].endswith("_gate"):
        return f"u_burst_processor.{parts[1]}"
    if parts[0].startswith("u_"):
        return parts[0]
    return None


def register_of(unit, name):
    """The RTL register and group of a register cell in a detailed unit."""
    name = name[len(PREFIX):] if PREFIX and name.startswith(PREFIX) else name
    local = name[len(unit) + 1:].split("$")[0]
    found = re.fullmatch(r"(\w+)(?:\[(\d+)\])?", local)
    if not found:
        fail(f"cannot read the register name {name}")
    base, index = found.group(1), int(found.group(2) or 0)
    for rule_unit, pattern, register, group in REGISTERS:
        if rule_unit == unit and re.fullmatch(pattern, base):
            if base == "deadlines":
                register = "measured_q" if index % 10 == 9 else "deadline_q"
            return register or base, group, base, index
    fail(f"register {name} of {unit} has no group")


def is_buffer(cell):
    """A cell that passes or inverts its one input, as clock tree cells do."""
    inputs = [pin for pin, data in cell["pins"].items() if data["direction"] == "input"]
    outputs = [data for data in cell["pins"].values() if data["direction"] == "output"]
    if cell["sequential"] or cell["clock_gate"] or len(inputs) != 1 or len(outputs) != 1:
        return False
    function = re.sub(r"[()]", "", outputs[0]["function"] or "")
    return function in (inputs[0], f"!{inputs[0]}", f"{inputs[0]}'")


def attribute(netlist, cells, clock_ports):
    """Give every instance a row, group, register, kind and basis."""
    drivers = {}
    loads = collections.defaultdict(list)
    for port, direction in netlist.ports.items():
        if direction == "input":
            drivers[port] = ("port", port)
        else:
            loads[port].append(("port", port))

    # Connect every pin
    for index, (cell, name, connections) in enumerate(netlist.instances):
        if cell not in cells:
            fail(f"cell {cell} of {name} is in no Liberty file")
        pins = cells[cell]["pins"]
        for pin, nets in connections.items():
            if pin not in pins:
                fail(f"pin {pin} of {name} is not a pin of {cell}")
            direction = pins[pin]["direction"]
            for net in nets:
                if net is None:
                    continue
                if direction == "output":
                    if net in drivers:
                        fail(f"net {net} has two drivers")
                    drivers[net] = (index, pin)
                elif direction == "input":
                    loads[net].append((index, pin))
                else:
                    fail(f"pin {pin} of {cell} has direction {direction}")

    # Sort the instances by kind and unit
    count = len(netlist.instances)
    kind = [None] * count
    unit = [None] * count
    register = [None] * count
    for index, (cell, name, connections) in enumerate(netlist.instances):
        data = cells[cell]
        unit[index] = unit_of(name)
        outputs = [pin for pin, pin_data in data["pins"].items() if pin_data["direction"] == "output"]
        if cell.startswith("RM_"):
            kind[index] = "macro"
        elif name.startswith("spare_"):
            kind[index] = "spare"
        elif not outputs:
            kind[index] = "physical"
        elif data["clock_gate"]:
            kind[index] = "clock_gate"
        elif data["sequential"]:
            kind[index] = "flop"
        elif re.search(r"_mux\d", cell):
            kind[index] = "mux"
        else:
            kind[index] = "logic"
        if kind[index] in ("macro", "clock_gate", "flop") and unit[index] is None:
            fail(f"{kind[index]} {name} belongs to no unit")
        if kind[index] == "flop" and unit[index] in DETAILED:
            register[index] = register_of(unit[index], name)

    # Follow each clock from its port through buffers and clock gates; a branch is named after the
    # last clock gate above it, with the bank index left out
    branch = [None] * count
    branch_sinks = collections.defaultdict(collections.Counter)
    for port in clock_ports:
        if port not in drivers:
            fail(f"clock port {port} is not an input of the netlist")
        queue = [(port, port)]
        while queue:
            net, label = queue.pop()
            for load, pin in loads[net]:
                if load == "port":
                    continue
                cell = netlist.instances[load][0]
                data = cells[cell]
                if data["pins"][pin]["clock"] and kind[load] in ("flop", "macro", "clock_gate"):
                    branch_sinks[label][kind[load]] += 1
                if kind[load] == "clock_gate" and data["pins"][pin]["clock"]:
                    branch[load] = label
                    gate = re.sub(r"\[\d+\]", "[*]", netlist.instances[load][1].rsplit(".", 1)[0])
                    queue.extend((output, gate) for output in outputs_of(netlist, cells, load))
                elif kind[load] == "logic" and is_buffer(data):
                    kind[load] = "clock_buffer"
                    branch[load] = label
                    branch_sinks[label]["clock_buffer"] += 1
                    queue.extend((output, label) for output in outputs_of(netlist, cells, load))

    # Number the endpoints: registers, macros, clock gate enables and output ports
    endpoint = {}
    labels = []
    for index in range(count):
        if kind[index] in ("flop", "macro", "clock_gate"):
            endpoint[index] = len(labels)
            labels.append(index)
    port_bit = len(labels)
    labels.append("port")
    logic = {index for index in range(count) if kind[index] in ("logic", "mux")}

    # Collect the endpoints that each logic cell feeds (data, and scan or reset) and is fed by
    data_sinks = {}
    test_sinks = {}
    sources = {}
    visiting = set()
    for start in logic:
        if start in data_sinks:
            continue
        stack = [(start, False)]
        while stack:
            index, expanded = stack.pop()
            if index in data_sinks:
                continue
            nexts = [(load, pin) for net in outputs_of(netlist, cells, index) for load, pin in loads[net]]
            pending = [load for load, _pin in nexts if load in logic and load not in data_sinks]
            if pending:
                if expanded or visiting & set(pending):
                    fail(f"{netlist.instances[index][1]} is on a combinational loop")
                visiting.add(index)
                stack.append((index, True))
                stack.extend((load, False) for load in pending)
                continue
            data = 0
            test = 0
            for load, pin in nexts:
                if load == "port":
                    data |= 1 << port_bit
                elif load in logic:
                    data |= data_sinks.get(load, 0)
                    test |= test_sinks.get(load, 0)
                elif load in endpoint:
                    if pin in TEST_PINS:
                        test |= 1 << endpoint[load]
                    elif not cells[netlist.instances[load][0]]["pins"][pin]["clock"]:
                        data |= 1 << endpoint[load]
            data_sinks[index] = data
            test_sinks[index] = test
            visiting.discard(index)
    for start in logic:
        if start in sources:
            continue
        stack = [(start, False)]
        while stack:
            index, expanded = stack.pop()
            if index in sources:
                continue
            feeds = [drivers.get(net) for net in inputs_of(netlist, cells, index)]
            pending = [driver[0] for driver in feeds if driver and driver[0] in logic and driver[0] not in sources]
            if pending:
                if expanded or visiting & set(pending):
                    fail(f"{netlist.instances[index][1]} is on a combinational loop")
                visiting.add(index)
                stack.append((index, True))
                stack.extend((driver, False) for driver in pending)
                continue
            found = 0
            for driver in feeds:
                if driver is None:
                    continue
                if driver[0] == "port":
                    found |= 1 << port_bit
                elif driver[0] in logic:
                    found |= sources.get(driver[0], 0)
                elif driver[0] in endpoint and kind[driver[0]] != "clock_gate":
                    found |= 1 << endpoint[driver[0]]
            sources[index] = found
            visiting.discard(index)

    # Masks of the endpoints by unit, by register and by carrier
    unit_masks = collections.defaultdict(int)
    register_masks = collections.defaultdict(int)
    carrier_masks = collections.defaultdict(CarrierMasks)
    widths = collections.defaultdict(int)
    for index in labels[:-1]:
        if register[index]:
            widths[(unit[index], register[index][2])] = max(widths[(unit[index], register[index][2])],
                                                            register[index][3] + 1)
    for bit, index in enumerate(labels[:-1]):
        unit_masks[unit[index]] |= 1 << bit
        if register[index]:
            name, _group, base, position = register[index]
            register_masks[(unit[index], name)] |= 1 << bit
            if name in PER_CARRIER:
                width = widths[(unit[index], base)]
                if width % CARRIERS:
                    fail(f"{unit[index]}.{base} has {width} bits, not a whole number for each of {CARRIERS} carriers")
                carrier_masks[(unit[index], name)].append(position // (width // CARRIERS), 1 << bit)

    def units_in(mask):
        return {label for label, unit_mask in unit_masks.items() if mask & unit_mask}

    def registers_in(label, mask):
        return {name for (owner, name), register_mask in register_masks.items() if owner == label and mask & register_mask}

    # The order of the carriers differs between registers, so each register is looked at alone
    def spans_carriers(label, names, mask):
        return any(carrier_masks[(label, name)].spans(mask) for name in names if (label, name) in carrier_masks)

    # Give each instance its row
    rows = []
    for index, (cell, name, _connections) in enumerate(netlist.instances):
        group = "-"
        name_of_register = "-"
        basis = "name"
        if kind[index] == "physical":
            row = "fill, decap and antenna cells"
        elif kind[index] == "spare":
            row = "spare cells"
        elif kind[index] == "clock_buffer":
            row = f"clock tree: {branch[index]}"
            basis = "name" if re.match(r"clkbuf_|clock_entry_", name) else "clock net"
        elif kind[index] == "macro":
            row = f"macros: {unit[index]}"
        elif kind[index] in ("flop", "clock_gate"):
            row = unit[index]
            if register[index]:
                name_of_register, group = register[index][0], register[index][1]
        else:
            row, basis = owner_of(units_in(data_sinks[index] & ~(1 << port_bit)),
                                  units_in(sources[index] & ~(1 << port_bit)), test_sinks[index])
            if row in DETAILED:
                sinks = registers_in(row, data_sinks[index])
                group = logic_class(row, sinks, registers_in(row, sources[index]),
                                    spans_carriers(row, sinks, data_sinks[index]))
        rows.append((name, cell, row, group, name_of_register, kind[index], basis, cells[cell]["area"] or 0.0))
    return rows, branch_sinks


class CarrierMasks:
    """The bits of one per-carrier register, carrier by carrier."""

    def __init__(self):
        self.masks = collections.defaultdict(int)

    def append(self, carrier, bit):
        self.masks[carrier] |= bit

    def spans(self, mask):
        hits = 0
        for carrier_mask in self.masks.values():
            if mask & carrier_mask:
                hits += 1
                if hits > 1:
                    return True
        return False


def outputs_of(netlist, cells, index):
    cell, _name, connections = netlist.instances[index]
    return [net for pin, nets in connections.items() if cells[cell]["pins"][pin]["direction"] == "output"
            for net in nets if net is not None]


def inputs_of(netlist, cells, index):
    cell, _name, connections = netlist.instances[index]
    return [net for pin, nets in connections.items() if cells[cell]["pins"][pin]["direction"] == "input"
            for net in nets if net is not None]


def owner_of(sink_units, source_units, test_sinks):
    """A logic cell belongs to the one unit whose registers it feeds, else to the one that feeds it,
    else to the one unit that it both reads and writes."""
    if len(sink_units) == 1:
        return next(iter(sink_units)), "fan-out"
    if not sink_units and test_sinks:
        return "scan and reset distribution", "fan-out"
    if len(source_units) == 1:
        return next(iter(source_units)), "fan-in"
    both = sink_units & source_units
    if len(both) == 1:
        return next(iter(both)), "fan-in and fan-out"
    return "shared between units", "none"


def logic_class(unit, sinks, sources, many_carriers):
    """Name the logic of a detailed unit by the registers of the unit that it feeds and reads."""
    if unit == "u_fifo_control":
        if not sinks:
            return "logic to other units"
        if sinks == {"time_q"}:
            return "cycle counter"
        if not many_carriers and sinks <= COUNTERS:
            return "per-carrier logic of the counters"
        if not many_carriers and sinks <= STAMPS:
            return "per-carrier logic of the stamps"
        if not many_carriers:
            return "per-carrier logic of counters and stamps"
        if sinks <= STAMPS and sources & {"start_q", "age_q"}:
            return "start_q and age_q selected by sample_carrier, span and deadline"
        if sinks <= STAMPS:
            return "tick and age step to every carrier"
        return "counters selected by sample_carrier, acceptance"
    if sinks and sinks <= PICK_STAGE:
        return "pick tree, first stage"
    if sources & PICK_STAGE:
        return "pick tree, second stage and claim"
    if not sinks:
        return "logic to other units"
    return "burst slots, tokens and ports"


def write_cells(rows, branch_sinks, path):
    """Count cells and area by unit and, in the detailed units, by group."""
    columns = ("flop", "clock_gate", "mux", "other")
    units = collections.defaultdict(lambda: collections.Counter())
    areas = collections.defaultdict(float)
    groups = collections.defaultdict(lambda: collections.Counter())
    group_areas = collections.defaultdict(float)
    basis = collections.Counter()
    for _name, _cell, row, group, register, kind, how, area in rows:
        if kind == "physical":
            continue
        column = kind if kind in columns else "other"
        units[row][column] += 1
        areas[row] += area
        basis[how] += 1
        if row in DETAILED:
            key = (row, group, register if group in SINGLE_REGISTERS else "-")
            groups[key][column] += 1
            group_areas[key] += area
    standard = [row for row in units if not row.startswith("macros: ")]
    lines = [f"{'unit':48s} {'flops':>7s} {'gates':>6s} {'muxes':>6s} {'other':>7s} {'cells':>7s} {'area_um2':>11s}"]
    totals = collections.Counter()
    total_area = 0.0
    for row in sorted(standard):
        counts = units[row]
        lines.append(f"{row:48s} {counts['flop']:7d} {counts['clock_gate']:6d} {counts['mux']:6d} "
                     f"{counts['other']:7d} {sum(counts.values()):7d} {areas[row]:11.1f}")
        totals.update(counts)
        total_area += areas[row]
    lines.append(f"{'standard cells':48s} {totals['flop']:7d} {totals['clock_gate']:6d} {totals['mux']:6d} "
                 f"{totals['other']:7d} {sum(totals.values()):7d} {total_area:11.1f}")
    for row in sorted(set(units) - set(standard)):
        lines.append(f"{row:48s} {'':7s} {'':6s} {'':6s} {'':7s} {sum(units[row].values()):7d} {areas[row]:11.1f}")
    lines.append("")
    lines.append(f"{'unit':30s} {'register group or logic':64s} {'flops':>7s} {'cells':>7s} {'area_um2':>11s}")
    for key in sorted(groups, key=lambda key: (key[0], not groups[key]["flop"], key[1], key[2])):
        counts = groups[key]
        label = key[1] if key[2] == "-" else f"{key[1]}: {key[2]}"
        lines.append(f"{key[0]:30s} {label:64s} {counts['flop']:7d} {sum(counts.values()):7d} {group_areas[key]:11.1f}")
    lines.append("")
    lines.append(f"{'clock branch, below its last gate':56s} {'buffers':>8s} {'flops':>7s} {'macros':>7s} {'gates':>6s}")
    for label in sorted(branch_sinks):
        counts = branch_sinks[label]
        lines.append(f"{label:56s} {counts['clock_buffer']:8d} {counts['flop']:7d} {counts['macro']:7d} "
                     f"{counts['clock_gate']:6d}")
    lines.append("")
    shared = units.get("shared between units", collections.Counter())
    lines.append(f"cells by name {basis['name']}, by clock net {basis['clock net']}, by fan-out {basis['fan-out']}, "
                 f"by fan-in {basis['fan-in']}, by both {basis['fan-in and fan-out']}, "
                 f"unattributed {sum(shared.values())} of {sum(totals.values())} standard cells")
    path.write_text("\n".join(lines) + "\n")
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", type=pathlib.Path)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--clocks", nargs="+", default=["clk", "tck"], help="clock ports")
    parser.add_argument("--map", type=pathlib.Path, help="write each instance's row here")
    parser.add_argument("--cells", type=pathlib.Path, help="write the cells and area by unit here")
    parser.add_argument("--prefix", default="", help="start of the block's instance names, e.g. u_str.")
    args = parser.parse_args()
    global PREFIX
    PREFIX = args.prefix

    print(f"cell_units: reading {args.netlist}")
    cells = read_liberty(args.liberty)
    netlist = Netlist(args.netlist)
    rows, branch_sinks = attribute(netlist, cells, args.clocks)
    print(f"cell_units: {len(rows)} instances attributed")
    if args.map:
        args.map.parent.mkdir(parents=True, exist_ok=True)
        with args.map.open("w") as table:
            table.write("instance\tcell\trow\tgroup\tregister\tkind\tbasis\tarea_um2\n")
            for row in rows:
                table.write("\t".join(str(value) for value in row) + "\n")
        print(f"cell_units: map in {args.map}")
    if args.cells:
        args.cells.parent.mkdir(parents=True, exist_ok=True)
        lines = write_cells(rows, branch_sinks, args.cells)
        print(f"cell_units: {lines[-1]}")
        print(f"cell_units: cells by unit in {args.cells}")


if __name__ == "__main__":
    main()
