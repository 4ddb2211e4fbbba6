#!/usr/bin/env python3
"""Path classes of a re-timed layout."""

import argparse
import collections
import csv
import pathlib
import re
import sys

END_COLUMNS = ["role", "slack_ns", "startpoint", "endpoint", "start_clock", "end_clock"]
PATH_COLUMNS = END_COLUMNS + ["depth", "buffers", "cell_ns", "buffer_ns", "wire_ns", "data_ns", "fanout", "fanout_pin"]
NUMBERS = {"slack_ns": float, "depth": int, "buffers": int, "cell_ns": float, "buffer_ns": float, "wire_ns": float,
           "data_ns": float, "fanout": int}

# Registers of the timing loop by cycle (doc/specification.rst, Timing loop)
LOOP_STAGES = [
    (0, "interpolant", ["u_burst_processor.u_interpolator.result_i", "u_burst_processor.u_interpolator.result_q"]),
    (1, "difference and midpoint", ["u_burst_processor.u_gardner_detector.difference_i_q",
                                    "u_burst_processor.u_gardner_detector.difference_q_q",
                                    "u_burst_processor.u_gardner_detector.mid_i_q",
                                    "u_burst_processor.u_gardner_detector.mid_q_q"]),
    (2, "products", ["u_burst_processor.u_gardner_detector.product_i_q",
                     "u_burst_processor.u_gardner_detector.product_q_q"]),
    (3, "timing error", ["u_burst_processor.u_gardner_detector.error"]),
    (4, "filter terms and integrator", ["u_burst_processor.u_loop_filter.proportional_q",
                                        "u_burst_processor.u_loop_filter.integ_part_q",
                                        "u_burst_processor.u_loop_filter.integ_q"]),
    (5, "correction", ["u_burst_processor.u_loop_filter.correction"]),
    (6, "step less the correction", ["u_burst_processor.u_nco.step_adjust_q"]),
    (7, "phase with the coefficient row", ["u_burst_processor.u_nco.phase_q"]),
]

# Macro kinds by the unit that holds them
MACRO_KINDS = [("u_coefficient_store", "coefficient"), ("u_context_store", "context"), ("u_fifo_bank", "bank")]

# Macro input pins by function; tied pins have no path and never show
PIN_FUNCTIONS = [
    (r"[AB]_BIST_ADDR", "BIST address"),
    (r"[AB]_BIST_(EN|MEN|WEN|REN)", "BIST controls"),
    (r"[AB]_BIST_(DIN|BM)", "BIST data"),
    (r"[AB]_(MEN|WEN|REN)", "enables"),
    (r"[AB]_ADDR", "address"),
    (r"[AB]_(DIN|BM)", "write data"),
    (r"[AB]_DOUT", "read data"),
]

SAMPLE_PORTS = re.compile(r"^in_(valid|config|carrier|i|q)(\[\d+\])?$")
RESULT_PORTS = re.compile(r"^out_(valid|midpoint|carrier|i|q)(\[\d+\])?$")
SCAN_PORTS = re.compile(r"^scan_(en|in|out)(\[\d+\])?$")


class InputError(Exception):
    pass


def read_table(path, columns):
    if not path.is_file():
        raise InputError(f"{path} is missing")
    lines = path.read_text().splitlines()
    if not lines:
        raise InputError(f"{path} is empty")
    if lines[0].split("\t") != columns:
        raise InputError(f"{path} line 1: header is not {' '.join(columns)}")
    rows = []
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        if len(fields) != len(columns):
            raise InputError(f"{path} line {number}: {len(fields)} fields where {len(columns)} were expected")
        row = dict(zip(columns, fields))
        for column, kind in NUMBERS.items():
            if column in row:
                try:
                    row[column] = kind(row[column])
                except ValueError:
                    raise InputError(f"{path} line {number}: {column} '{row[column]}' is no number") from None
        rows.append(row)
    return rows


def register_pin(pin):
    """A register's name and pin without the cell suffix that synthesis gives it"""
    if "/" not in pin:
        return pin
    instance, pin_name = pin.rsplit("/", 1)
    return f"{re.sub(r'[$].*$', '', instance)}/{pin_name}"


def read_reference(path):
    """Classes of another layout and their endpoints, from its class_members.tsv, which may begin
    with comment lines"""
    if not path.is_file():
        raise InputError(f"{path} is missing")
    lines = [line for line in path.read_text().splitlines() if not line.startswith("#")]
    header = ["mode", "class", "startpoint", "endpoint", "slack_ns"]
    if not lines or lines[0].split("\t") != header:
        raise InputError(f"{path}: header is not {' '.join(header)}")
    classes = collections.OrderedDict()
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        if len(fields) != len(header) or not fields[1]:
            raise InputError(f"{path} row {number}: {len(fields)} fields where {len(header)} were expected")
        classes.setdefault((fields[0], fields[1]), set()).add(register_pin(fields[3]))
    if not classes:
        raise InputError(f"{path} lists no class")
    return classes


def read_summary(path):
    if not path.is_file():
        raise InputError(f"{path} is missing")
    text = path.read_text().strip()
    found = re.match(r"^(\S+) (slow|fast) (\S+) (setup|hold) worst (-?[\d.]+) ns, total (-?[\d.]+) ns, (\d+) endpoints$", text)
    if not found:
        raise InputError(f"{path}: cannot read '{text}'")
    return {"worst": float(found.group(5)), "total": float(found.group(6)), "endpoints": int(found.group(7))}


def read_stacks(def_file, macros):
    """Stack of each macro from the layout: the banks north or south of the die's middle, the small macros."""
    names = set(macros)
    places = {}
    middle = None
    in_components = False
    with open(def_file) as layout:
        for line in layout:
            if line.startswith("DIEAREA"):
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                middle = (min(numbers[1::2]) + max(numbers[1::2])) / 2
            elif line.startswith("COMPONENTS"):
                in_components = True
            elif line.startswith("END COMPONENTS"):
                break
            elif in_components:
                found = re.match(r"\s*-\s+(\S+)\s+(\S+).*\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
                if found and found.group(1).replace("\\", "") in names:
                    places[found.group(1).replace("\\", "")] = int(found.group(4))
    if middle is None:
        raise InputError(f"{def_file} has no DIEAREA")
    stacks = {}
    for name, master in macros.items():
        if name not in places:
            raise InputError(f"{def_file} does not place macro {name}")
        if "2P" in master:
            stacks[name] = "north banks" if places[name] > middle else "south banks"
        else:
            stacks[name] = "small stack"
    return stacks


class Namer:
    def __init__(self, prefix, macros):
        self.prefix = prefix
        self.macros = macros

    def local(self, name):
        return name[len(self.prefix):] if self.prefix and name.startswith(self.prefix) else name

    def macro_kind(self, instance):
        for unit, kind in MACRO_KINDS:
            if unit in instance:
                return kind
        return "other"

    def group(self, pin):
        """Register bank, macro pin class or port group of a path's start or end."""
        if "/" not in pin:
            if SAMPLE_PORTS.match(pin):
                return "in_*"
            if RESULT_PORTS.match(pin):
                return "out_*"
            if SCAN_PORTS.match(pin):
                return "scan"
            if pin in ("tms", "tdi", "tdo"):
                return "tap"
            return re.sub(r"\[\d+\]$", "", pin)
        instance, pin_name = pin.rsplit("/", 1)
        if instance in self.macros:
            return f"{self.macro_kind(instance)} macro {bus_name(pin_name)}"
        register = re.sub(r"\$.*$", "", self.local(instance))
        return re.sub(r"(\[\d+\])+$", "", register)

    def family(self, group):
        return re.sub(r"\[\d+\]", "", group)

    def unit(self, group):
        """Unit of an end for merging: the macro kind and pin function, or the register's module."""
        found = re.match(r"^(\w+) macro (\w+)$", group)
        if found:
            return f"{found.group(1)} macro {pin_function(found.group(2))}"
        family = self.family(group)
        return family.rsplit(".", 1)[0] if "." in family else family


def bus_name(pin_name):
    return re.sub(r"\[\d+\]$", "", pin_name)


def pin_function(pin_name):
    for pattern, function in PIN_FUNCTIONS:
        if re.fullmatch(pattern, pin_name):
            return function
    return pin_name


def loop_stage(family):
    for stage, title, registers in LOOP_STAGES:
        if family in registers:
            return stage, title
    return None


def share(part, whole):
    return 100.0 * part / whole if whole > 0 else 0.0


def summarize(rows):
    worst = min(rows, key=lambda row: row["slack_ns"])
    depths = [row["depth"] for row in rows]
    return {
        "count": len(rows),
        "wns": worst["slack_ns"],
        "tns": sum(row["slack_ns"] for row in rows if row["slack_ns"] < 0),
        "depth": worst["depth"],
        "depth_range": f"{min(depths)}-{max(depths)}",
        "buffers": worst["buffers"],
        "cell_share": share(worst["cell_ns"], worst["data_ns"]),
        "buffer_share": share(worst["buffer_ns"], worst["data_ns"]),
        "wire_share": share(worst["wire_ns"], worst["data_ns"]),
        "data_ns": worst["data_ns"],
        "fanout": worst["fanout"],
        "fanout_pin": worst["fanout_pin"],
        "start": worst["startpoint"],
        "end": worst["endpoint"],
    }


def write_tsv(path, header, rows):
    with open(path, "w", newline="") as out:
        writer = csv.writer(out, delimiter="\t", lineterminator="\n")
        writer.writerow(header)
        writer.writerows(rows)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folder", type=pathlib.Path, help="re-timing folder of one period")
    parser.add_argument("--period", type=float, required=True)
    parser.add_argument("--modes", nargs="+", required=True)
    parser.add_argument("--def", dest="def_file", type=pathlib.Path, required=True, help="the layout's DEF")
    parser.add_argument("--prefix", default="", help="instance path of the block in the level's top")
    parser.add_argument("--record", type=pathlib.Path, help="sign-off figures (runs/signoff.csv) to compare with")
    parser.add_argument("--top", help="the level's name in the record")
    parser.add_argument("--reference", type=pathlib.Path,
                        help="classes.tsv of another layout, whose classes are timed here too, passing or not")
    args = parser.parse_args()

    try:
        report(args)
    except InputError as error:
        print(f"retime_classes: {error}")
        print("retime_classes: FAIL")
        sys.exit(1)


def report(args):
    folder = args.folder
    lines = []

    def say(text):
        print(f"retime_classes: {text}")
        lines.append(text)

    group_rows, class_rows, macro_rows, loop_rows, hold_rows, reference_rows, member_rows = [], [], [], [], [], [], []
    reference = read_reference(args.reference) if args.reference else None
    stacks = None
    for mode in args.modes:
        slow = folder / mode / "slow"
        fast = folder / mode / "fast"
        if not (folder / mode).is_dir():
            raise InputError(f"mode {mode}: {folder / mode} is missing")
        endpoints = read_table(slow / "endpoints.tsv", END_COLUMNS)
        if not endpoints:
            raise InputError(f"{slow / 'endpoints.tsv'} lists no endpoint")
        failing = read_table(slow / "failing.tsv", PATH_COLUMNS)
        reads = read_table(slow / "macro_reads.tsv", PATH_COLUMNS)
        macros = {row["instance"]: row["master"] for row in read_table(slow / "macros.tsv", ["instance", "master"])}
        if not macros:
            raise InputError(f"{slow / 'macros.tsv'} lists no macro")
        setup = read_summary(slow / "summary.txt")
        hold_ends = read_table(fast / "endpoints.tsv", END_COLUMNS)
        if not hold_ends:
            raise InputError(f"{fast / 'endpoints.tsv'} lists no endpoint")
        hold = read_summary(fast / "summary.txt")
        negative = [row for row in endpoints if row["slack_ns"] < 0]
        if len(negative) != len(failing):
            raise InputError(f"mode {mode}: {len(negative)} endpoints have negative slack, but failing.tsv lists {len(failing)}")
        namer = Namer(args.prefix, macros)
        if stacks is None:
            stacks = read_stacks(args.def_file, macros)
        say(f"{mode}: {len(endpoints)} endpoints, {len(failing)} with negative setup slack, "
            f"WNS {setup['worst']:+.4f} ns, TNS {setup['total']:.3f} ns at {args.period:.3f} ns")

        # Group the failing endpoints by start and end
        fine = collections.defaultdict(list)
        merged = collections.defaultdict(list)
        for row in failing:
            start = namer.group(row["startpoint"])
            end = namer.group(row["endpoint"])
            fine[(start, end)].append(row)
            merged[(namer.family(start), namer.unit(end))].append((start, end, row))
        for (start, end), rows in sorted(fine.items(), key=lambda item: min(row["slack_ns"] for row in item[1])):
            figures = summarize(rows)
            group_rows.append([mode, start, end, figures["count"], f"{figures['wns']:.3f}", f"{figures['tns']:.3f}",
                               figures["depth"], figures["depth_range"], figures["start"], figures["end"]])
        say(f"{mode}: {len(fine)} groups of start and end, merged into {len(merged)} classes")
        for (start_family, end_unit), members in sorted(merged.items(), key=lambda item: min(member[2]["slack_ns"] for member in item[1])):
            rows = [member[2] for member in members]
            for row in rows:
                member_rows.append([mode, f"{start_family} -> {end_unit}", namer.local(row["startpoint"]),
                                    namer.local(row["endpoint"]), f"{row['slack_ns']:.6f}"])
            figures = summarize(rows)
            touched = set()
            for start, end, _ in members:
                for side, group in (("starts at", start), ("ends at", end)):
                    stage = loop_stage(namer.family(group))
                    if stage:
                        touched.add(f"{side} stage {stage[0]} ({stage[1]})")
                    if group == "coefficient macro A_ADDR":
                        touched.add("ends at the coefficient address that stage 7's row drives")
            class_rows.append([mode, f"{start_family} -> {end_unit}", figures["count"], f"{figures['wns']:.3f}",
                               f"{figures['tns']:.3f}", figures["depth"], figures["depth_range"], figures["buffers"],
                               f"{figures['cell_share']:.0f}", f"{figures['buffer_share']:.0f}", f"{figures['wire_share']:.0f}",
                               f"{figures['data_ns']:.3f}",
                               figures["fanout"], figures["fanout_pin"], figures["start"], figures["end"],
                               "; ".join(sorted(touched)) or "none"])

        # Worst slack of each class of the reference layout, passing or not: over the endpoints whose
        # worst path here falls in the class, and over the class's own endpoints there, whatever
        # their worst path starts at here
        if reference is not None:
            wanted = [(name, ends) for (reference_mode, name), ends in reference.items() if reference_mode == mode]
            if not wanted:
                raise InputError(f"{args.reference} has no class of mode {mode}")
            by_key = collections.defaultdict(list)
            by_end = {}
            for row in endpoints:
                if row["role"] != "setup":
                    continue
                key = f"{namer.family(namer.group(row['startpoint']))} -> {namer.unit(namer.group(row['endpoint']))}"
                by_key[key].append(row)
                by_end[register_pin(namer.local(row["endpoint"]))] = row
            for name, ends in wanted:
                rows = {id(row): row for row in by_key.get(name, [])}
                found = [by_end[end] for end in ends if end in by_end]
                rows.update({id(row): row for row in found})
                rows = list(rows.values())
                if not found:
                    raise InputError(f"mode {mode}: none of the {len(ends)} endpoints of class {name} in {args.reference} is here")
                worst = min(rows, key=lambda row: row["slack_ns"])
                negative = [row["slack_ns"] for row in rows if row["slack_ns"] < 0]
                within = "yes" if worst["slack_ns"] >= -0.05 * args.period else "no"
                reference_rows.append([mode, name, len(rows), len(found), len(negative), f"{worst['slack_ns']:.3f}",
                                       f"{sum(negative):.3f}", within, worst["startpoint"], worst["endpoint"]])
                say(f"{mode}: reference class {name}: worst {worst['slack_ns']:+.3f} ns over {len(rows)} endpoints "
                    f"({len(found)} of its {len(ends)} there), {len(negative)} negative, within 5% of the period: {within}")

        # Worst slack of every macro class, passing ones too
        classes = collections.defaultdict(list)
        for row in endpoints:
            if "/" not in row["endpoint"]:
                continue
            instance, pin_name = row["endpoint"].rsplit("/", 1)
            if instance in macros and row["role"] == "setup":
                function = pin_function(bus_name(pin_name))
                classes[(namer.macro_kind(instance), function, "to")].append((stacks[instance], row))
        for row in reads:
            instance, pin_name = row["startpoint"].rsplit("/", 1)
            capture = namer.family(namer.group(row["endpoint"]))
            classes[(namer.macro_kind(instance), f"{bus_name(pin_name)} into {capture}", "from")].append(
                (stacks[instance], row))
        stack_names = ["south banks", "north banks", "small stack"]
        for (kind, function, _), members in sorted(classes.items(), key=lambda item: min(member[1]["slack_ns"] for member in item[1])):
            worst = min(members, key=lambda member: member[1]["slack_ns"])[1]
            by_stack = []
            for stack in stack_names:
                slacks = [member[1]["slack_ns"] for member in members if member[0] == stack]
                by_stack.append(f"{min(slacks):.3f}" if slacks else "-")
            failing_count = sum(1 for member in members if member[1]["slack_ns"] < 0)
            macro_rows.append([mode, f"{kind} {function}", len(members), failing_count, f"{worst['slack_ns']:.3f}",
                               *by_stack, worst["startpoint"], worst["endpoint"]])
        say(f"{mode}: {len(classes)} macro classes, {sum(1 for row in macro_rows if row[0] == mode and float(row[4]) < 0)} with negative slack")

        # Worst setup slack into each register of the timing loop
        for stage, title, registers in LOOP_STAGES:
            into = [row for row in endpoints if row["role"] == "setup" and "/" in row["endpoint"]
                    and namer.family(namer.group(row["endpoint"])) in registers]
            if not into:
                raise InputError(f"mode {mode}: no endpoint of loop stage {stage} ({', '.join(registers)})")
            worst = min(into, key=lambda row: row["slack_ns"])
            loop_rows.append([mode, stage, title, len(into), f"{worst['slack_ns']:.3f}", worst["startpoint"], worst["endpoint"]])

        # Hold at the fast corner
        hold_negative = sum(1 for row in hold_ends if row["slack_ns"] < 0)
        hold_rows.append([mode, f"{hold['worst']:.6f}", hold_negative, f"{hold['total']:.3f}", len(hold_ends)])
        say(f"{mode}: hold at the fast corner worst {hold['worst']:+.6f} ns, {hold_negative} of {len(hold_ends)} endpoints negative")

        # Period that the layout reaches. Scan port budgets are half the period, so their slack
        # moves at half the rate, and paths between tck registers do not move at all.
        needs = []
        scan = []
        for row in endpoints:
            ports = [pin for pin in (row["startpoint"], row["endpoint"]) if "/" not in pin]
            if any(SCAN_PORTS.match(pin) for pin in ports):
                scan.append(row["slack_ns"])
                needs.append(args.period - 2 * row["slack_ns"])
            elif row["start_clock"] == "tck" and row["end_clock"] == "tck":
                if row["slack_ns"] < 0:
                    raise InputError(f"mode {mode}: {row['endpoint']} misses on tck alone, which no core period mends")
            else:
                needs.append(args.period - row["slack_ns"])
        say(f"{mode}: period reached {max(needs):.4f} ns, {args.period:.3f} ns less WNS {setup['worst']:+.4f} ns; "
            f"scan port paths worst {min(scan):+.4f} ns, which alone need {args.period - 2 * min(scan):.3f} ns")

    # Compare with sign-off's record at its own period
    if args.record and args.top:
        figures = {}
        with open(args.record) as record:
            for row in csv.DictReader(record):
                if row["name"] == args.top:
                    figures[row["figure"]] = float(row["value"])
        if figures.get("period_ns") is not None and abs(figures["period_ns"] - args.period) < 1e-9:
            setup_worst = min(read_summary(folder / mode / "slow" / "summary.txt")["worst"] for mode in args.modes)
            hold_worst = min(float(row[1]) for row in hold_rows)
            for label, mine, theirs in (("setup", setup_worst, figures.get("setup_slack_ns")),
                                        ("hold", hold_worst, figures.get("hold_slack_ns"))):
                if theirs is None:
                    continue
                apart = (mine - theirs) * 1000
                verdict = "within 1 ps" if abs(apart) <= 1.0 else "over the 1 ps tolerance"
                say(f"{label} {mine:+.6f} ns against sign-off's {theirs:+.6f} ns in {args.record}, {apart:+.3f} ps, {verdict}")

    write_tsv(folder / "groups.tsv", ["mode", "start_group", "end_group", "count", "wns_ns", "tns_ns", "depth_worst",
                                      "depth_range", "worst_start", "worst_end"], group_rows)
    write_tsv(folder / "classes.tsv", ["mode", "class", "count", "wns_ns", "tns_ns", "depth_worst", "depth_range",
                                       "buffers_worst", "cell_pct", "buffer_pct", "wire_pct", "data_ns", "fanout", "fanout_pin",
                                       "worst_start", "worst_end", "loop"], class_rows)
    write_tsv(folder / "macro_classes.tsv", ["mode", "class", "paths", "negative", "wns_ns", "south_banks_ns",
                                             "north_banks_ns", "small_stack_ns", "worst_start", "worst_end"], macro_rows)
    write_tsv(folder / "loop_stages.tsv", ["mode", "stage", "registers", "endpoints", "wns_ns", "worst_start", "worst_end"],
              loop_rows)
    write_tsv(folder / "hold.tsv", ["mode", "worst_ns", "negative", "tns_ns", "endpoints"], hold_rows)
    write_tsv(folder / "class_members.tsv", ["mode", "class", "startpoint", "endpoint", "slack_ns"], member_rows)
    if reference is not None:
        write_tsv(folder / "reference_classes.tsv", ["mode", "class", "endpoints", "reference_endpoints", "negative", "wns_ns", "tns_ns",
                                                     "within_5pct", "worst_start", "worst_end"], reference_rows)
    (folder / "summary.txt").write_text("\n".join(lines) + "\n")
    print(f"retime_classes: tables in {folder}")


if __name__ == "__main__":
    main()
