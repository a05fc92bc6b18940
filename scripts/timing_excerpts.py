#!/usr/bin/env python3
"""Timing excerpts for a run record."""

import argparse
import os
import re
import sys
import textwrap
from collections import defaultdict

from checklib import CheckFailed, need_file, run_check

PICK = 3
PICK_WORD = "three"
UNIT_SCALE = {"ps": 1.0, "ns": 1000.0}

# Cells that carry a signal without logic: buffers, inverters and hold delay cells
REPEATER = re.compile(r"^(BUF|INV|HB)")
HOLD_CELL = re.compile(r"^HB")

# Partition ports by prefix, as the top and the partition name them
PORT_FAMILIES = (
    ("ret_credit", "return credit"),
    ("ret_", "return beat"),
    ("fill_", "fill beat"),
    ("preq_credit", "sector request credit"),
    ("preq_", "sector request"),
    ("disp_credit", "dispatch credit"),
    ("disp_", "dispatch"),
    ("dispatch_", "dispatch"),
    ("scan_", "scan hop"),
    ("mbist_", "memory test control"),
)

NUMBER = r"-?\d+(?:\.\d+)?"
ROW = re.compile(rf"^\s*((?:{NUMBER}\s+)*)(\S.*?)\s*$")
CLOCK_EDGE = re.compile(r"^clock (\S+) \((rise|fall) edge\)$")
PIN_ROW = re.compile(r"^([v^]) (\S+) \((\S+)\)$")
LIBRARY_TIME = re.compile(r"^(?:library|clock gating) (setup|hold|recovery|removal) time$")
SLACK_ROW = re.compile(r"^slack \((MET|VIOLATED)\)$")
MESSAGE = re.compile(r"^\[(WARNING|INFO) [A-Z]+-\d+\] \S")
PLAIN_LABELS = {
    "clock source latency", "clock network delay (propagated)", "clock network delay (ideal)",
    "input external delay", "output external delay", "clock uncertainty", "clock reconvergence pessimism",
    "max_delay", "min_delay", "data arrival time", "data required time",
}


class Row:
    def __init__(self, numbers, text, decimals):
        self.delay = numbers[-2] if len(numbers) >= 2 else None
        self.time = numbers[-1] if numbers else None
        self.decimals = decimals
        self.text = text
        self.pin = self.cell = None
        pin = PIN_ROW.match(text)
        if pin:
            self.pin, self.cell = pin.group(2), pin.group(3)
        elif text.startswith(("v ", "^ ")) and text[2:] == "input external delay":
            self.text = "input external delay"


class Path:
    pass


def parse_row(line, where):
    match = ROW.match(line)
    if not match:
        raise CheckFailed(f"{where}: unparsed line: {line.strip()}")
    tokens = match.group(1).split()
    text = match.group(2)
    if PIN_ROW.match(text) or CLOCK_EDGE.match(text) or LIBRARY_TIME.match(text) or SLACK_ROW.match(text) \
            or text in PLAIN_LABELS or text in ("v input external delay", "^ input external delay"):
        decimals = max((len(token.split(".")[1]) if "." in token else 0) for token in tokens) if tokens else 0
        return Row([float(token) for token in tokens], text, decimals)
    raise CheckFailed(f"{where}: unparsed line: {line.strip()}")


def split_blocks(text, source):
    # Each path starts at its Startpoint line, and only the timer's messages may stand ahead of them
    blocks = re.split(r"(?m)^(?=Startpoint: )", text)
    messages = []
    for line in blocks[0].splitlines():
        if MESSAGE.match(line):
            messages.append(line.strip())
        elif line.strip():
            raise CheckFailed(f"{source}: unparsed text before the first path: {line.strip()[:60]}")
    blocks = blocks[1:]
    if not blocks:
        raise CheckFailed(f"{source}: no path in the report")
    return blocks, messages


def parse_path(block, source, index, scale):
    where = f"{source}, path {index + 1}"
    lines = block.rstrip("\n").split("\n")
    path = Path()
    path.source = source
    path.corner = None
    header = []
    at = 0
    while at < len(lines) and not re.match(r"^\s*(Fanout\s+Cap\s+Slew\s+)?Delay\s+Time\s+Description\s*$", lines[at]):
        header.append(lines[at])
        at += 1
    if at >= len(lines) or at + 1 >= len(lines) or not re.match(r"^-+$", lines[at + 1].strip()):
        raise CheckFailed(f"{where}: no table of delays")
    header_text = "\n".join(header)

    # Ends, group and type
    start = re.search(r"^Startpoint: (\S+)(?:\s*\((.*)\))?\s*\n(?:\s+\((.*)\)\s*\n)?", header_text + "\n", re.M)
    end = re.search(r"^Endpoint: (\S+)(?:\s*\((.*)\))?\s*\n(?:\s+\((.*)\)\s*\n)?", header_text + "\n", re.M)
    group = re.search(r"^Path Group: (.+)$", header_text, re.M)
    kind = re.search(r"^Path Type: (max|min)$", header_text, re.M)
    if not (start and end and group and kind):
        raise CheckFailed(f"{where}: the path's header is incomplete")
    path.start, path.start_kind = start.group(1), start.group(2) or start.group(3) or ""
    path.end, path.end_kind = end.group(1), end.group(2) or end.group(3) or ""
    path.group = group.group(1).strip()
    path.delay_type = kind.group(1)
    corner = re.search(r"^Corner: (\S+)$", header_text, re.M)
    if corner:
        path.corner = corner.group(1)

    # Launch and capture sections, then the summary
    rows = [parse_row(line, where) for line in lines[at + 2:] if line.strip() and not re.match(r"^-+$", line.strip())]
    arrival = next((number for number, row in enumerate(rows) if row.text == "data arrival time"), None)
    required = next((number for number, row in enumerate(rows) if row.text == "data required time"), None)
    if arrival is None or required is None or required < arrival:
        raise CheckFailed(f"{where}: no data arrival and required times")
    launch, capture, summary = rows[:arrival + 1], rows[arrival + 1:required + 1], rows[required + 1:]
    if len(summary) != 3 or summary[0].text != "data required time" or summary[1].text != "data arrival time" \
            or not SLACK_ROW.match(summary[2].text):
        raise CheckFailed(f"{where}: the slack summary is not required, arrival and slack")
    for section in (launch, capture):
        check_sums(section, where)
    # Setup slack is required less arrival, hold slack the reverse
    tolerance = 2.5 * 10 ** -max(row.decimals for row in rows)
    sign = 1 if path.delay_type == "max" else -1
    if abs(summary[0].time - capture[-1].time) > tolerance or abs(summary[1].time + launch[-1].time) > tolerance \
            or abs(sign * (summary[0].time + summary[1].time) - summary[2].time) > tolerance:
        raise CheckFailed(f"{where}: the slack does not follow from the required and arrival times")
    path.slack = summary[2].time * scale
    split_launch(path, launch, where, scale)
    split_capture(path, capture, where, scale)
    return path


def check_sums(section, where):
    # Every time must be the one above it plus its own delay
    previous = 0.0
    for row in section:
        if row.time is None:
            raise CheckFailed(f"{where}: no time on the line '{row.text}'")
        step = row.delay if row.delay is not None else 0.0
        if abs(previous + step - row.time) > 2.5 * 10 ** -row.decimals:
            raise CheckFailed(f"{where}: the times do not add up at '{row.text}'")
        previous = row.time


def split_launch(path, rows, where, scale):
    path.launch_latency = 0.0
    path.input_delay = None
    first = rows[0]
    edge = CLOCK_EDGE.match(first.text)
    edge_time = first.time if edge else 0.0
    data_from = None
    for number, row in enumerate(rows):
        if row.text == "input external delay":
            path.launch_latency = (rows[number - 1].time - edge_time) * scale if number else 0.0
            path.input_delay = row.delay * scale
            data_from = number + 1
            break
        if row.text == "clock network delay (propagated)" or row.text == "clock network delay (ideal)":
            path.launch_latency = (row.time - edge_time) * scale
        if row.pin and (row.pin == path.start or row.pin.startswith(path.start + "/")):
            path.launch_latency = (row.time - edge_time) * scale
            data_from = number + 1
            break
    if data_from is None:
        raise CheckFailed(f"{where}: the launch never reaches {path.start}")
    data = rows[data_from:-1]
    if not data or any(row.delay is None for row in data):
        raise CheckFailed(f"{where}: no data path with delays after {path.start}")
    if path.input_delay is None:
        path.clock_to_output = data[0].delay * scale
        path.first_cell = data[0].cell
        path.first_pin = data[0].pin
        data = data[1:]
    else:
        path.clock_to_output = 0.0
        path.first_cell = None
        path.first_pin = None
        data = [row for row in data if row.cell != "in"]
    if not data or not data[-1].pin:
        raise CheckFailed(f"{where}: the data path does not end on a pin")
    path.end_pin = data[-1].pin
    path.end_cell = data[-1].cell
    path.cells = [(row.pin, row.cell, row.delay * scale) for row in data[:-1]]
    path.end_wire = data[-1].delay * scale
    path.arrival = rows[-1].time * scale


def split_capture(path, rows, where, scale):
    first = rows[0]
    edge = CLOCK_EDGE.match(first.text)
    path.bound = None
    if edge:
        edge_time = first.time
    elif first.text in ("max_delay", "min_delay"):
        edge_time = first.time
        path.bound = first.time * scale
    else:
        raise CheckFailed(f"{where}: the capture starts with '{first.text}'")
    path.capture_latency = 0.0
    path.uncertainty = 0.0
    path.reconvergence = 0.0
    path.library = None
    path.check = "setup" if path.delay_type == "max" else "hold"
    path.output_delay = None
    for row in rows[1:-1]:
        library = LIBRARY_TIME.match(row.text)
        if row.text.startswith("clock network delay"):
            path.capture_latency = (row.time - edge_time) * scale
        elif row.pin and path.library is None and path.output_delay is None and row.delay is not None:
            # Clock pins up to the capturing register, or the reference pin of an output budget
            path.capture_latency = (row.time - edge_time) * scale
        elif row.text == "clock uncertainty":
            path.uncertainty = abs(row.delay) * scale
        elif row.text == "clock reconvergence pessimism":
            path.reconvergence = row.delay * scale
        elif row.text == "output external delay":
            path.output_delay = row.delay * scale
        elif library:
            path.library = row.delay * scale
            if library.group(1) in ("recovery", "removal"):
                path.check = library.group(1)
    if path.uncertainty and not 1.0 <= path.uncertainty <= 200.0:
        raise CheckFailed(f"{where}: a clock uncertainty of {path.uncertainty:g} ps, so the time unit is wrong")
    if path.bound is not None:
        path.check = "max delay" if first.text == "max_delay" else "min delay"


def read_report(path_name, scale, corner, delay_type, messages):
    text = open(need_file(path_name)).read()
    blocks, found = split_blocks(text, path_name)
    messages.update(found)
    paths = [parse_path(block, path_name, index, scale) for index, block in enumerate(blocks)]
    for path in paths:
        if path.delay_type != delay_type:
            raise CheckFailed(f"{path_name}: a {path.delay_type} path in a report of {delay_type} paths")
        if path.corner is not None and path.corner != corner:
            raise CheckFailed(f"{path_name}: a path of corner {path.corner} in the {corner} report")
        path.corner = corner
    return paths


# Names

def split_copy(name, copies):
    head, _, rest = name.partition("/")
    if head in copies:
        return head, rest
    return None, name


def unit_of(local):
    if local.startswith("u_"):
        return local.split(".")[0]
    return None


def signal_of(local):
    # Register or port name without its cell suffix, bits and unit
    local = re.sub(r"\$.*$", "", local)
    local = re.sub(r"\[\d+\]", "", local)
    return local.split(".")[-1]


def family_of(names):
    for name in names:
        for prefix, family in PORT_FAMILIES:
            if name and name.startswith(prefix):
                return family
    return None


class Context:
    def __init__(self, partition, copies, macros):
        self.partition = partition
        self.copies = set(copies)
        self.macros = set(macros)


def place(local, kind):
    # A readable name for one end of a path inside a level or a copy
    if "port" in kind:
        return f"port {signal_of(local)}"
    if "gating" in kind:
        return f"clock gate {local}"
    unit = unit_of(local)
    return unit if unit else f"register {signal_of(local)}"


def ends(path, context):
    start_copy, start_local = split_copy(path.start, context.copies)
    end_copy, end_local = split_copy(path.end, context.copies)
    start_view = path.first_cell == context.partition and start_copy is not None and not start_local
    end_view = path.end_cell == context.partition and end_copy is not None and not end_local
    return start_copy, start_local, end_copy, end_local, start_view, end_view


def describe(path, context):
    start_copy, start_local, end_copy, end_local, start_view, end_view = ends(path, context)
    end_pin = path.end_pin.rsplit("/", 1)[-1]
    logic = [cell for _, cell, _ in path.cells if not REPEATER.match(cell)]

    # Reset release and bounded paths
    if path.check in ("recovery", "removal"):
        inside = f" in {end_copy}" if end_copy else ""
        return f"reset release from {place(start_local, path.start_kind)} to {place(end_local, path.end_kind)}{inside}"
    if path.check in ("max delay", "min delay"):
        target = end_copy if end_view else place(end_local, path.end_kind)
        return f"{place(start_local, path.start_kind)} to {target} under a {path.check} bound"

    # Across a partition's boundary: name the partition's side first
    if start_copy != end_copy or start_view or end_view:
        names = []
        if start_view:
            names.append(signal_of(path.first_pin.rsplit("/", 1)[-1]))
        if end_view:
            names.append(signal_of(end_pin))
        if start_copy and start_local:
            names.append(signal_of(start_local))
        if end_copy and end_local:
            names.append(signal_of(end_local))
        names += [signal_of(start_local), signal_of(end_local)]
        family = "scan hop" if end_pin == "SI" else family_of(names)
        source = start_copy or place(start_local, path.start_kind)
        destination = end_copy or place(end_local, path.end_kind)
        return f"{family or 'path'} from {source} to {destination}"

    # Ports of the level
    inside = f" in {start_copy}" if start_copy else ""
    start_place = place(start_local, path.start_kind)
    end_place = place(end_local, path.end_kind)
    if "port" in path.start_kind or "port" in path.end_kind:
        family = family_of([signal_of(start_local), signal_of(end_local)])
        text = f"{start_place} to {end_place}{inside}"
        return f"{family}, {text}" if family else text

    # Between registers and SRAMs of one level
    if path.end_cell in context.macros:
        return f"SRAM input, {start_place} to {end_local}{inside}"
    if path.first_cell in context.macros:
        return f"SRAM output, {start_local} to {end_place}{inside}"
    start_unit = unit_of(start_local)
    end_unit = unit_of(end_local)
    if end_pin == "SI" and not logic:
        if start_unit and start_unit == end_unit:
            return f"scan shift hop inside {start_unit}{inside}"
        return f"scan shift hop from {start_place} to {end_place}{inside}"
    if start_unit and start_unit == end_unit:
        return f"register path inside {start_unit}{inside}"
    return f"{start_place} to {end_place}{inside}"


def plural(count, noun):
    return f"{count} {noun}" + ("" if count == 1 else "s")


def limit(path, context):
    _, _, _, _, start_view, end_view = ends(path, context)
    logic = [(cell, delay) for _, cell, delay in path.cells if not REPEATER.match(cell)]
    repeaters = [(cell, delay) for _, cell, delay in path.cells if REPEATER.match(cell)]
    holds = [cell for cell, _ in repeaters if HOLD_CELL.match(cell)]
    library = path.library or 0.0

    if path.bound is not None:
        data = path.arrival - path.launch_latency
        return f"bound of {path.bound:.0f} ps against {data:.1f} ps of data path"

    if path.delay_type == "max":
        skew = path.launch_latency - path.capture_latency - path.reconvergence
        if start_view:
            launch_name = "clock-to-output of the partition view"
        elif path.first_cell in context.macros:
            launch_name = "SRAM clock-to-output"
        else:
            launch_name = "clock-to-output"
        if end_view:
            setup_name = "setup arc of the partition view"
        elif path.end_cell in context.macros:
            setup_name = "SRAM setup time"
        else:
            setup_name = "setup time"
        shares = [
            (f"logic depth ({plural(len(logic), 'cell')})", sum(delay for _, delay in logic)),
            (f"wire ({plural(len(repeaters), 'repeater')})", sum(delay for _, delay in repeaters) + path.end_wire),
            (launch_name, path.clock_to_output),
            ("input budget", path.input_delay or 0.0),
            ("output budget", -(path.output_delay or 0.0)),
            (setup_name, -library),
            ("clock skew" if path.input_delay is None else "capture clock ahead of the budget's reference", skew),
            ("uncertainty", path.uncertainty),
        ]
        name, value = max(shares, key=lambda share: share[1])
        if value <= 0:
            return None
        return f"limited by {name}, {value:.1f} ps"

    # Hold and removal: what eats the short path's delay
    skew = path.capture_latency + path.reconvergence - path.launch_latency
    skew_name = "clock skew" if path.input_delay is None else "capture clock after the budget's reference"
    if end_view:
        hold_name = "hold arc of the partition view"
    elif path.end_cell in context.macros:
        hold_name = "SRAM hold time"
    else:
        hold_name = f"{path.check} time"
    shares = [
        (skew_name, skew),
        ("uncertainty", path.uncertainty),
        (hold_name, library),
        ("output hold budget", -(path.output_delay or 0.0)),
    ]
    name, value = max(shares, key=lambda share: share[1])
    if value <= 0:
        return None
    if start_view:
        carried = f"view clock-to-output {path.clock_to_output:.1f} ps"
    elif path.input_delay is not None:
        carried = f"input budget {path.input_delay:.1f} ps"
    else:
        carried = f"clock-to-output {path.clock_to_output:.1f} ps"
    count = len(path.cells)
    if not count:
        route = "no cell between"
    elif holds:
        route = f"{plural(count, 'cell')}, {len(holds)} of them hold buffers"
    else:
        route = plural(count, "cell")
    others = ", ".join(f"{label} {number:.1f}" for label, number in shares if label != name and number > 0)
    return f"limited by {name}, {value:.1f} ps ({others}); {route}, {carried}"


def summarize(path, context):
    what = describe(path, context) or "path not classified"
    why = limit(path, context) or "limit not classified"
    return f"{what}; {why}"


# Selection

def join_key(path, context):
    def general(name):
        copy, local = split_copy(name, context.copies)
        return f"*/{local}" if copy else name
    return (general(path.start), general(path.end), path.check)


def worst(paths, context, what):
    # Keep each path once, at its worst corner, with the copies it stands in
    joined = {}
    for path in paths:
        key = join_key(path, context)
        copy = split_copy(path.start, context.copies)[0] or split_copy(path.end, context.copies)[0]
        entry = joined.setdefault(key, {"path": path, "copies": set()})
        if copy:
            entry["copies"].add(copy)
        if path.slack < entry["path"].slack:
            entry["path"] = path
    ranked = sorted(joined.values(), key=lambda entry: (entry["path"].slack, entry["path"].start, entry["path"].end))
    chosen = ranked[:PICK]
    if len(chosen) < PICK:
        raise CheckFailed(f"{what}: only {len(chosen)} distinct paths in the reports")

    # A report lists a few paths a group, so a group whose listed paths join
    # into fewer than three may hide one that belongs in the pick
    groups = defaultdict(list)
    for path in paths:
        groups[(path.source, path.group)].append(path)
    bar = chosen[-1]["path"].slack
    for (source, group), members in groups.items():
        if len({join_key(path, context) for path in members}) < PICK and max(path.slack for path in members) < bar:
            raise CheckFailed(f"{source}: group {group} lists too few paths to pick the worst {PICK}")
    return chosen


# Output

def literal(name):
    return f"``{name}``"


def table(entries, context):
    lines = [
        ".. list-table::",
        "   :header-rows: 1",
        "   :widths: 8 8 7 25 25 27",
        "",
        "   * - Check",
        "     - Slack (ps)",
        "     - Corner",
        "     - Start",
        "     - End",
        "     - Path",
    ]
    for entry in entries:
        path = entry["path"]
        summary = summarize(path, context)
        if len(entry["copies"]) > 1:
            summary += f" (alike in {', '.join(sorted(entry['copies']))})"
        lines += [
            f"   * - {path.check}",
            f"     - {path.slack:+.1f}",
            f"     - {path.corner}",
            f"     - {literal(path.start)}",
            f"     - {literal(path.end)}",
            f"     - {summary}",
        ]
    return lines + [""]


def paragraph(text):
    return textwrap.wrap(text, 100) + [""]


def notes(messages):
    if not messages:
        return []
    lines = ["The reports also hold these messages of the timer::", ""]
    return lines + [f"    {message}" for message in sorted(messages)] + [""]


def heading(text, mark):
    return [text, mark * len(text), ""]


def flat_scale(directory):
    units = open(need_file(os.path.join(directory, "units.rpt"))).read()
    match = re.search(r"^\s*time\s+1(ps|ns)\s*$", units, re.M)
    if not match:
        raise CheckFailed(f"{directory}/units.rpt gives no time unit of ps or ns")
    return UNIT_SCALE[match.group(1)]


def flat_copies(directory, corner):
    name = f"flat_{corner}.log"
    log = open(need_file(os.path.join(directory, name))).read()
    match = re.search(r"^flat: partitions (.+)$", log, re.M)
    if not match:
        raise CheckFailed(f"{directory}/{name} does not name the partition copies")
    return match.group(1).split()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", nargs=3, action="append", required=True, metavar=("NAME", "TIMING", "RUN"),
                        help="a level's sign-off timing folder and the run that made it")
    parser.add_argument("--flat", nargs=2, required=True, metavar=("FOLDER", "RUN"))
    parser.add_argument("--partition", required=True)
    parser.add_argument("--macros", nargs="*", default=[])
    parser.add_argument("--modes", nargs="+", required=True)
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--flat-corners", nargs="+", required=True)
    parser.add_argument("--signoff-unit", choices=sorted(UNIT_SCALE), default="ns")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    def body(check):
        scale = UNIT_SCALE[arguments.signoff_unit]
        out = [
            ".. Generated by scripts/timing_excerpts.py (make timing_excerpts) from the sign-off",
            "   timing reports and the flat timing check's reports. Do not edit.",
            "",
        ]
        counted = 0

        # Sign-off, level by level
        for name, folder, run in arguments.level:
            check.step(f"reading the sign-off timing of {name} (run {run})")
            level_paths = {}
            copies = set()
            messages = set()
            for mode in arguments.modes:
                for side, delay_type in (("setup", "max"), ("hold", "min")):
                    paths = []
                    for corner in arguments.corners:
                        report = os.path.join(folder, mode, corner, f"{side}.rpt")
                        paths += read_report(report, scale, corner, delay_type, messages)
                    level_paths[(mode, side)] = paths
                    for path in paths:
                        if path.first_cell == arguments.partition:
                            copies.add(path.first_pin.split("/")[0])
                        if path.end_cell == arguments.partition:
                            copies.add(path.end_pin.split("/")[0])
            context = Context(arguments.partition, copies, arguments.macros)
            out += heading(f"Sign-off timing of {name} (run {run})", "-")
            out += paragraph(f"The worst {PICK_WORD} setup and hold paths of each mode over the corners "
                             f"{', '.join(arguments.corners)}, from the sign-off command's path reports, which "
                             "list five paths a path group and corner. A path listed at several corners is "
                             "shown at its worst.")
            out += notes(messages)
            for mode in arguments.modes:
                out += heading(f"{name}, {mode} mode", "~")
                entries = []
                for side in ("setup", "hold"):
                    entries += worst(level_paths[(mode, side)], context, f"{name} {mode} {side}")
                out += table(entries, context)
                counted += len(entries)
                worst_setup = entries[0]["path"]
                worst_hold = entries[PICK]["path"]
                check.step(f"{name} {mode}: setup {worst_setup.slack:+.1f} ps at {worst_setup.corner}, "
                           f"hold {worst_hold.slack:+.1f} ps at {worst_hold.corner}")

        # Flat timing across the hierarchy
        folder, run = arguments.flat
        check.step(f"reading the flat timing of run {run}")
        out += heading(f"Flat timing across the hierarchy (run {run})", "-")
        out += paragraph(f"The worst {PICK_WORD} setup and hold paths of each mode over the corners "
                         f"{', '.join(arguments.flat_corners)}, from the flat timing check, which times both "
                         "levels' routed netlists with the parasitics that the layout flow extracted, the "
                         "partition's in every copy. Register paths are taken over the whole design, and "
                         "boundary paths between a register of the top and one in a partition copy. A path "
                         "that is alike in several copies is shown once, at its worst copy.")
        messages = set()
        flat_out = []
        for mode in arguments.modes:
            directory = os.path.join(folder, mode)
            mode_scale = flat_scale(directory)
            copies = flat_copies(directory, arguments.flat_corners[0])
            context = Context(arguments.partition, copies, arguments.macros)
            for kind, title in (("registers", "register paths"), ("boundary", "across a partition boundary")):
                flat_out += heading(f"Flat, {mode} mode, {title}", "~")
                entries = []
                for side, delay_type in (("setup", "max"), ("hold", "min")):
                    paths = []
                    for corner in arguments.flat_corners:
                        report = os.path.join(directory, f"{side}_{kind}_{corner}.rpt")
                        paths += read_report(report, mode_scale, corner, delay_type, messages)
                    entries += worst(paths, context, f"flat {mode} {kind} {side}")
                flat_out += table(entries, context)
                counted += len(entries)
                check.step(f"flat {mode} {title}: setup {entries[0]['path'].slack:+.1f} ps, "
                           f"hold {entries[PICK]['path'].slack:+.1f} ps")

        out += notes(messages) + flat_out
        unclassified = sum(line.count("not classified") for line in out)
        os.makedirs(os.path.dirname(os.path.abspath(arguments.out)), exist_ok=True)
        with open(arguments.out, "w") as handle:
            handle.write("\n".join(out))
        check.figure("timing_excerpt_paths", counted)
        check.figure("timing_excerpt_unclassified", unclassified)
        check.step(f"wrote {arguments.out}")

    return run_check("timing_excerpts", body)


if __name__ == "__main__":
    sys.exit(main())
