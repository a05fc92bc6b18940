#!/usr/bin/env python3
"""Spare cells of one level."""

import argparse
import collections
import fnmatch
import math
import os
import re
import subprocess
import sys
import traceback

# Cells of every group, with the tie net that holds each input
SPARE_TYPES = [
    ("tie_lo", "TIELOx1_ASAP7_75t_R", {}),
    ("tie_hi", "TIEHIx1_ASAP7_75t_R", {}),
    ("inv_0", "INVx1_ASAP7_75t_R", {"A": "lo"}),
    ("inv_1", "INVx1_ASAP7_75t_R", {"A": "lo"}),
    ("nand2_0", "NAND2xp5_ASAP7_75t_R", {"A": "lo", "B": "lo"}),
    ("nand2_1", "NAND2xp5_ASAP7_75t_R", {"A": "lo", "B": "lo"}),
    ("nor2_0", "NOR2xp33_ASAP7_75t_R", {"A": "hi", "B": "hi"}),
    ("nor2_1", "NOR2xp33_ASAP7_75t_R", {"A": "hi", "B": "hi"}),
    ("aoi21", "AOI21xp5_ASAP7_75t_R", {"A1": "hi", "A2": "hi", "B": "hi"}),
    ("oai21", "OAI21xp5_ASAP7_75t_R", {"A1": "lo", "A2": "lo", "B": "lo"}),
    ("xnor2", "XNOR2xp5_ASAP7_75t_R", {"A": "lo", "B": "lo"}),
    ("buf_x2", "BUFx2_ASAP7_75t_R", {"A": "lo"}),
    ("buf_x4", "BUFx4f_ASAP7_75t_R", {"A": "lo"}),
    ("flop", "SDFHx1_ASAP7_75t_R", {"D": "lo", "SE": "lo", "SI": "lo"}),
    ("clock_gate", "ICGx2_ASAP7_75t_SL", {"ENA": "lo", "SE": "lo", "CLK": "lo"}),
]
TIE_OF_TYPE = {"tie_lo": "lo", "tie_hi": "hi"}
FLOP_TYPE = "flop"
FLOP_CLOCK_PIN = "CLK"

SPARE_NAME = re.compile(r"^spare_g(\d+)_(\w+)$")
TIE_NET = re.compile(r"^spare_g(\d+)_(lo|hi)$")
REGISTER_MASTER = re.compile(r"^(SDFH|DFF|ASYNC_DFF|DHL|DLL)")
PHYSICAL_MASTER = re.compile(r"^(FILLER|TAPCELL|DECAP)")
CLOCK_BUFFER_NAME = re.compile(r"^(clkbuf_|clkinv_)|_clock_buffer$")
CLOCK_GATE_MASTER = "ICG"
TIE_MASTER = "TIE"
BUFFER_MASTERS = ("BUF", "INV", "HB", "CKINV")

SETTINGS = ("spare_distance_max", "spare_distance_p95", "root_gate_pattern")
REPORT_HEADER = ["group", "region", "anchor_x", "anchor_y", "x", "y", "width", "height"]
WORST_SHOWN = 5


class Faults:
    def __init__(self):
        self.by_topic = collections.OrderedDict()

    def add(self, topic, text):
        self.by_topic.setdefault(topic, []).append(text)
        print(f"MISS {text}", flush=True)

    def count(self, topic=None):
        if topic:
            return len(self.by_topic.get(topic, []))
        return sum(len(texts) for texts in self.by_topic.values())

    def all(self):
        return [text for texts in self.by_topic.values() for text in texts]


class Stop(Exception):
    """An input that the report can't go on without."""


def step(message):
    print(f"spare_report: {message}", flush=True)


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def read_settings(path):
    # Source the settings in tclsh, so that derived values come out as the flow sees them
    if not os.path.isfile(path):
        raise Stop(f"settings: can't read {path}")
    script = (f"if {{[catch {{source {{{path}}}}} message]}} {{ puts stderr $message; exit 1 }}\n"
              "foreach name [lsort [info globals]] {\n"
              "  if {[array exists ::$name] || $name in {env argv argv0 argc}} continue\n"
              "  puts \"$name\\t[string map {\\n { }} [set ::$name]]\"\n"
              "}\n")
    result = subprocess.run(["tclsh"], input=script, capture_output=True, text=True)
    if result.returncode:
        raise Stop(f"settings: tclsh could not source {path}: {result.stderr.strip()[:200]}")
    settings = {}
    for line in result.stdout.splitlines():
        name, _, text = line.partition("\t")
        settings[name] = text
    return settings


def read_lefs(paths):
    # Size, class and pin directions of every master
    masters = {}
    for path in paths:
        if not os.path.isfile(path):
            raise Stop(f"LEF: can't read {path}")
        macro = None
        pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO" and len(words) > 1:
                    macro = {"name": words[1], "size": None, "class": "", "pins": {}}
                    masters[words[1]] = macro
                elif macro is None:
                    continue
                elif words[0] == "CLASS" and pin is None:
                    macro["class"] = " ".join(word for word in words[1:] if word != ";")
                elif words[0] == "SIZE" and pin is None and len(words) >= 4:
                    macro["size"] = (float(words[1]), float(words[3]))
                elif words[0] == "PIN" and len(words) > 1:
                    pin = words[1]
                    macro["pins"][pin] = "INPUT"
                elif words[0] == "DIRECTION" and pin:
                    macro["pins"][pin] = words[1]
                elif words[0] == "END" and len(words) > 1:
                    if pin and words[1] == pin:
                        pin = None
                    elif words[1] == macro["name"]:
                        macro = None
    if not masters:
        raise Stop("LEF: no MACRO in the LEF files")
    return masters


def read_def(path, faults):
    # Keep every component, port and net, without the routing
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        raise Stop(f"DEF: can't read {path}")
    design = {"name": None, "units": None, "components": {}, "pins": {}, "nets": {}, "declared": {}}
    placement = re.compile(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)")
    connection = re.compile(r"\(\s*(\S+)\s+(\S+)[^)]*\)")
    section = None
    statement = []
    net = None
    collecting = False
    head_text = []
    use = None
    number = 0

    def finish_net():
        pins = [(unescape(owner), pin) for owner, pin in connection.findall(" ".join(head_text))]
        design["nets"][net] = {"pins": pins, "use": use or "SIGNAL"}

    with open(path) as handle:
        for line in handle:
            number += 1
            stripped = line.strip()
            if not stripped or stripped.startswith("#"):
                continue
            if section is None:
                words = stripped.split()
                if words[0] == "DESIGN" and len(words) >= 2:
                    design["name"] = words[1]
                elif words[0] == "UNITS" and len(words) >= 4:
                    design["units"] = int(words[3])
                elif words[0] in ("COMPONENTS", "PINS", "NETS") and len(words) >= 2:
                    section = words[0]
                    design["declared"][section] = int(words[1])
                continue
            if stripped.startswith("END " + section):
                if section == "NETS" and net is not None:
                    finish_net()
                section = None
                continue

            # Nets: the connections come first, the routing after the first '+'
            if section == "NETS":
                if stripped.startswith("- "):
                    if net is not None:
                        finish_net()
                    net = unescape(stripped.split()[1])
                    head_text = []
                    use = None
                    collecting = True
                    stripped = stripped.split(None, 2)[2] if len(stripped.split()) > 2 else ""
                elif net is None:
                    faults.add("input", f"DEF line {number}: can't read '{stripped[:60]}'")
                    continue
                if collecting:
                    head, plus, _ = stripped.partition("+")
                    head_text.append(head.rstrip(";"))
                    if plus or stripped.endswith(";"):
                        collecting = False
                if "USE " in stripped:
                    found = re.search(r"\+ USE (\S+)", stripped)
                    if found:
                        use = found.group(1)
                continue

            statement.append(stripped)
            if not stripped.endswith(";"):
                continue
            text = " ".join(statement)
            statement = []
            words = text.split()
            if len(words) < 3 or words[0] != "-":
                faults.add("input", f"DEF line {number}: can't read '{text[:60]}'")
                continue
            name = unescape(words[1])
            if section == "COMPONENTS":
                placed = placement.search(text)
                if placed:
                    status, x, y, orient = placed.group(1), int(placed.group(2)), int(placed.group(3)), placed.group(4)
                    design["components"][name] = (words[2], status, x, y, orient)
                elif "UNPLACED" in words:
                    design["components"][name] = (words[2], "UNPLACED", 0, 0, "N")
                else:
                    faults.add("input", f"DEF line {number}: no placement in '{text[:60]}'")
            elif section == "PINS":
                direction = re.search(r"\+ DIRECTION (\S+)", text)
                pin_use = re.search(r"\+ USE (\S+)", text)
                design["pins"][name] = {"direction": direction.group(1) if direction else "INPUT",
                                        "use": pin_use.group(1) if pin_use else "SIGNAL"}
    if not design["units"]:
        raise Stop(f"DEF: {path} has no UNITS line")
    for section, key in (("COMPONENTS", "components"), ("PINS", "pins"), ("NETS", "nets")):
        declared = design["declared"].get(section)
        if declared is None:
            raise Stop(f"DEF: {path} has no {section} section")
        if declared != len(design[key]):
            faults.add("input", f"DEF: {section} declares {declared} entries, {len(design[key])} were read")
    return design


def read_spare_report(path, faults):
    # Region and position of each group as placement wrote them
    if not os.path.isfile(path):
        faults.add("report", f"spares.rpt: can't read {path}")
        return {}
    groups = {}
    with open(path) as handle:
        lines = [line.split() for line in handle]
    lines = [(number, words) for number, words in enumerate(lines, 1) if words]
    if not lines or lines[0][1][0] != "group":
        faults.add("report", f"spares.rpt: {path} has no header line starting with 'group'")
        return {}
    for number, words in lines[1:]:
        try:
            if len(words) != len(REPORT_HEADER) or not re.fullmatch(r"g\d+", words[0]):
                raise ValueError
            values = [float(word) for word in words[2:]]
        except ValueError:
            faults.add("report", f"spares.rpt line {number}: can't read '{' '.join(words)[:60]}'")
            continue
        groups[words[0]] = {"region": words[1], "anchor": tuple(values[0:2]), "box": tuple(values[2:6])}
    if not groups:
        faults.add("report", f"spares.rpt: {path} lists no group")
    return groups


def read_patch(path, faults):
    # Spares that a patch takes into use, with their roles and the nets of their pins
    used = {}
    wanted = {}
    if not os.path.isfile(path):
        raise Stop(f"patch: can't read {path}")
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split("#", 1)[0].split()
            if not words:
                continue
            if words[0] == "use" and len(words) >= 3:
                used[words[1]] = " ".join(words[2:])
            elif words[0] == "connect" and len(words) == 3:
                owner, _, pin = words[1].rpartition("/")
                wanted[(unescape(owner), pin)] = words[2]
            else:
                faults.add("input", f"{path} line {number}: can't read '{line.strip()[:60]}'")
    return used, wanted


def percentile(values, share):
    # Nearest rank
    ordered = sorted(values)
    return ordered[max(0, math.ceil(share * len(ordered)) - 1)]


def rst_table(title, header, rows):
    lines = [f".. list-table:: {title}", "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines.extend(f"     - {cell}".rstrip() for cell in row[1:])
    lines.append("")
    return lines


def length(value):
    return f"{value:.1f}" if math.isfinite(value) else "no group"


def heading(text, underline):
    return [text, underline * len(text), ""]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", nargs="+", required=True, help="technology, cell, macro and partition LEFs")
    parser.add_argument("--spares", required=True, help="spares.rpt of the placement stage")
    parser.add_argument("--settings", required=True, help="setup.tcl of the level")
    parser.add_argument("--patch", help="patch list whose used spares may leave their ties")
    parser.add_argument("--out", required=True, help="report in reStructuredText")
    arguments = parser.parse_args()

    faults = Faults()
    try:
        report = run(arguments, faults)
    except Stop as error:
        faults.add("input", str(error))
        report = None
    except Exception as error:
        traceback.print_exc()
        faults.add("input", f"crashed: {type(error).__name__}: {error}")
        report = None

    os.makedirs(os.path.dirname(os.path.abspath(arguments.out)), exist_ok=True)
    if report is None:
        report = heading("Spare cells", "=") + [
            "Generated by scripts/spare_report.py, which could not finish::", ""] + \
            [f"    MISS {text}" for text in faults.all()]
    with open(arguments.out, "w") as handle:
        handle.write("\n".join(report) + "\n")
    step(f"wrote {arguments.out}")

    if faults.count():
        print(f"FAILED: {faults.count()} faults", flush=True)
        return 1
    if arguments.patch:
        print("PASSED: every spare group complete or in use as the patch lists, and within reach", flush=True)
    else:
        print("PASSED: every spare group complete and within reach", flush=True)
    return 0


def run(arguments, faults):
    step(f"reading {arguments.settings}")
    settings = read_settings(arguments.settings)
    missing = [name for name in SETTINGS if name not in settings]
    if missing:
        raise Stop(f"settings: {arguments.settings} sets no {', '.join(missing)}")
    try:
        distance_max = float(settings["spare_distance_max"])
        distance_p95 = float(settings["spare_distance_p95"])
    except ValueError:
        raise Stop("settings: spare_distance_max and spare_distance_p95 must be numbers")
    root_patterns = settings["root_gate_pattern"].split()
    if not root_patterns:
        raise Stop("settings: root_gate_pattern is empty")

    step(f"reading {len(arguments.lef)} LEF files")
    masters = read_lefs(arguments.lef)
    step(f"reading {arguments.def_path}")
    design = read_def(arguments.def_path, faults)
    units = design["units"]
    components = design["components"]
    nets = design["nets"]
    step(f"{len(components)} components, {len(nets)} nets")

    unknown = sorted({entry[0] for entry in components.values()
                      if entry[0] not in masters or masters[entry[0]]["size"] is None})
    if unknown:
        raise Stop(f"LEF: {len(unknown)} masters have no LEF size, such as {', '.join(unknown[:3])}")

    def box(name):
        master, _, x, y, orient = components[name]
        width, height = masters[master]["size"]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        return (x / units, y / units, x / units + width, y / units + height)

    def centre(area):
        return ((area[0] + area[2]) / 2, (area[1] + area[3]) / 2)

    def direction(owner, pin):
        if owner == "PIN":
            port = design["pins"].get(pin)
            # An input port drives the net inside the level
            return "OUTPUT" if port and port["direction"] == "INPUT" else "INPUT"
        master = components.get(owner, ("",))[0]
        return masters.get(master, {"pins": {}})["pins"].get(pin, "INPUT")

    # Spares by group
    step("checking the spare groups")
    types = {kind: (master, ties) for kind, master, ties in SPARE_TYPES}
    groups = collections.defaultdict(dict)
    for name in components:
        if not name.startswith("spare_"):
            continue
        match = SPARE_NAME.match(name)
        if not match or match.group(2) not in types:
            faults.add("masters", f"{name} is named as a spare but is no spare type")
            continue
        groups[f"g{match.group(1)}"][match.group(2)] = name
    if not groups:
        faults.add("masters", f"no spare cells in {arguments.def_path}")
    group_of = {name: group for group, cells in groups.items() for name in cells.values()}
    used, patch_nets = ({}, {})
    if arguments.patch:
        step(f"reading {arguments.patch}")
        used, patch_nets = read_patch(arguments.patch, faults)
        for name in sorted(used):
            if name not in group_of:
                faults.add("used", f"{name} is named as used in {arguments.patch} but is no spare in the DEF")
    in_use = collections.defaultdict(list)
    unlisted = set()

    net_of = {}
    for net, entry in nets.items():
        for owner, pin in entry["pins"]:
            if owner in group_of:
                net_of[(owner, pin)] = net

    def drivers(net):
        return [(owner, pin) for owner, pin in nets[net]["pins"] if direction(owner, pin) == "OUTPUT"]

    def is_clock_driver(net, owner, pin):
        # Before the clock tree no net is marked as a clock, so a port also counts when
        # its net reaches the clock pin of a register or clock gate
        if owner == "PIN":
            port = design["pins"].get(pin, {})
            if port.get("use") == "CLOCK" or nets[net]["use"] == "CLOCK":
                return True
            return any(load not in group_of and load_pin == FLOP_CLOCK_PIN and load in components
                       and (REGISTER_MASTER.match(components[load][0])
                            or components[load][0].startswith(CLOCK_GATE_MASTER))
                       for load, load_pin in nets[net]["pins"])
        if owner in group_of:
            return False
        master = components[owner][0]
        if master.startswith(CLOCK_GATE_MASTER) or CLOCK_BUFFER_NAME.search(owner):
            return True
        return nets[net]["use"] == "CLOCK" and master.startswith(BUFFER_MASTERS)

    incomplete = set()
    for group in sorted(groups, key=lambda text: int(text[1:])):
        cells = groups[group]

        def fault(topic, text):
            faults.add(topic, f"{group}: {text}")
            if topic != "fixed":
                incomplete.add(group)

        # Cells and masters
        for kind, (master, _) in types.items():
            name = f"spare_{group}_{kind}"
            if kind not in cells:
                fault("masters", f"{name} is missing")
            elif components[name][0] != master:
                fault("masters", f"{name} is {components[name][0]}, not {master}")
        for kind, name in cells.items():
            status = components[name][1]
            if status != "FIXED":
                fault("fixed", f"{name} is {status}, not FIXED")

        # Inputs on their ties, outputs open
        for kind, name in sorted(cells.items()):
            master, ties = types[kind]
            actual = components[name][0]
            for pin, pin_direction in sorted(masters[actual]["pins"].items()):
                if pin_direction in ("INOUT", "FEEDTHRU") or pin in ("VDD", "VSS"):
                    continue
                net = net_of.get((name, pin))
                if (name, pin) in patch_nets and name in used:
                    if net != patch_nets[(name, pin)]:
                        fault("used", f"used spare {name} {pin} is on net {net}, not on {patch_nets[(name, pin)]}"
                                      " as the patch lists")
                    in_use[group].append(name)
                    continue
                free_state = (net is None or kind in TIE_OF_TYPE) if pin_direction == "OUTPUT" else \
                    (kind == FLOP_TYPE and pin == FLOP_CLOCK_PIN) or ties.get(pin) is None or \
                    net == f"spare_{group}_{ties.get(pin)}"
                if not free_state and name not in used:
                    unlisted.add(name)
                if pin_direction == "OUTPUT":
                    if kind in TIE_OF_TYPE:
                        wanted = f"spare_{group}_{TIE_OF_TYPE[kind]}"
                        if net is not None and net != wanted:
                            fault("ties", f"tie {name} drives net {net}, not {wanted}")
                    elif net is not None:
                        fault("outputs", f"output {name} {pin} is connected to net {net}")
                    continue
                if kind == FLOP_TYPE and pin == FLOP_CLOCK_PIN:
                    continue
                tie = ties.get(pin)
                if tie is None:
                    continue
                wanted = f"spare_{group}_{tie}"
                if net is None:
                    fault("ties", f"input {name} {pin} is unconnected, not on {wanted}")
                elif net != wanted:
                    fault("ties", f"input {name} {pin} is on net {net}, not on {wanted}")

        # Tie nets: one driver, loads inside the group
        for tie in ("lo", "hi"):
            net = f"spare_{group}_{tie}"
            if net not in nets:
                continue
            for owner, pin in nets[net]["pins"]:
                outside = owner == "PIN" or group_of.get(owner) != group
                label = f"port {pin}" if owner == "PIN" else f"{owner} {pin}"
                if owner != "PIN" and owner not in components:
                    fault("ties", f"tie net {net} reaches {label}, which the DEF does not hold")
                    continue
                if direction(owner, pin) == "OUTPUT":
                    if owner != f"spare_{group}_tie_{tie}":
                        fault("ties", f"tie net {net} has another driver, {label}")
                elif outside:
                    fault("ties", f"tie net {net} reaches {label}, outside its group")

        # Flop clock on a clock net
        flop = cells.get(FLOP_TYPE)
        if flop and components[flop][0] == types[FLOP_TYPE][0]:
            net = net_of.get((flop, FLOP_CLOCK_PIN))
            sources = drivers(net) if net else []
            if net is None:
                fault("clock", f"{flop} {FLOP_CLOCK_PIN} is unconnected, not on a clock net")
            elif TIE_NET.match(net) or any(owner != "PIN" and components[owner][0].startswith(TIE_MASTER)
                                           for owner, _ in sources):
                fault("clock", f"{flop} {FLOP_CLOCK_PIN} is on tie net {net}")
            elif not sources:
                fault("clock", f"{flop} {FLOP_CLOCK_PIN} is on net {net}, which nothing drives")
            elif not all(is_clock_driver(net, owner, pin) for owner, pin in sources):
                owner, pin = sources[0]
                source = f"port {pin}" if owner == "PIN" else f"{owner} {pin}"
                fault("clock", f"{flop} {FLOP_CLOCK_PIN} is on net {net}, driven by {source},"
                               " which is no clock tree buffer, clock gate or clock port")

    # Spares in use must be the ones that the patch names
    for name in sorted(unlisted):
        faults.add("used", f"{group_of[name]}: {name} is in use, but the patch list does not name it")
    for name in sorted(used):
        if name in group_of and name not in in_use[group_of[name]]:
            faults.add("used", f"{group_of[name]}: {name} is named as used, but the patch connects none of its pins")
    used_groups = {group for group, names in in_use.items() if names}

    # Groups against the placement report
    step(f"reading {arguments.spares}")
    placed_groups = read_spare_report(arguments.spares, faults)
    if placed_groups:
        for group in sorted(set(groups) - set(placed_groups)):
            faults.add("report", f"{group}: in the DEF but not in spares.rpt")
        for group in sorted(set(placed_groups) - set(groups)):
            faults.add("report", f"{group}: in spares.rpt but not in the DEF")

    complete = sorted((group for group in groups if group not in incomplete and group not in used_groups),
                      key=lambda text: int(text[1:]))
    group_boxes = {}
    for group, cells in groups.items():
        boxes = [box(name) for name in cells.values()]
        group_boxes[group] = (min(item[0] for item in boxes), min(item[1] for item in boxes),
                              max(item[2] for item in boxes), max(item[3] for item in boxes))
    group_centres = {group: centre(group_boxes[group]) for group in complete}

    # Distances from registers and root gates
    step(f"measuring distances to {len(complete)} complete groups")
    registers = []
    roots = []
    for name, (master, status, *_rest) in components.items():
        if name in group_of or status == "UNPLACED":
            continue
        if REGISTER_MASTER.match(master):
            registers.append(name)
        if any(fnmatch.fnmatchcase(name, pattern) for pattern in root_patterns):
            roots.append(name)

    def nearest(name):
        x, y = centre(box(name))
        if not group_centres:
            return math.inf, None
        return min((abs(x - gx) + abs(y - gy), group) for group, (gx, gy) in group_centres.items())

    figures = {}
    if not group_centres:
        faults.add("distance", "no complete group to measure distances from")
    for label, names in (("registers", registers), ("root gates", roots)):
        if not names:
            faults.add("distance", f"{label}: none found in the DEF")
            continue
        distances = {name: nearest(name)[0] for name in names}
        worst = sorted(distances.items(), key=lambda item: -item[1])[:WORST_SHOWN]
        figures[label] = {"count": len(names), "max": max(distances.values()),
                          "p95": percentile(list(distances.values()), 0.95), "worst": worst}
    limits = {"registers": ("max", "p95"), "root gates": ("max",)}
    bound = {"max": distance_max, "p95": distance_p95}
    for label, keys in limits.items():
        if label not in figures:
            continue
        for key in keys:
            value = figures[label][key]
            name = "maximum" if key == "max" else "95th percentile"
            if group_centres and not value <= bound[key]:
                faults.add("distance", f"{label}: {name} distance {value:.1f} um is over {bound[key]:g} um")

    # Unit with the most registers in reach of each group
    nearby_unit = {}
    for group in groups:
        gx, gy = centre(group_boxes[group])
        count = collections.Counter()
        for name in registers:
            x, y = centre(box(name))
            if abs(x - gx) + abs(y - gy) <= distance_max:
                count[name.split(".")[0] if "." in name else "(level's own logic)"] += 1
        nearby_unit[group] = count.most_common(1)[0] if count else ("-", 0)

    # Cell counts
    spares = len(group_of)
    others = 0
    macros = 0
    for name, (master, status, *_rest) in components.items():
        if name in group_of or status == "UNPLACED" or PHYSICAL_MASTER.match(master):
            continue
        if masters[master]["class"].startswith(("BLOCK", "PAD", "COVER")):
            macros += 1
            continue
        others += 1
    share = spares / (spares + others) if spares + others else 0.0
    step(f"placed cells other than spares: {others}; spares: {spares} ({100 * share:.2f}% of {spares + others}),"
         f" {len(used)} in use and {spares - len(used)} free")

    # Verdicts
    topics = [
        ("masters", f"{len(groups)} groups of {len(SPARE_TYPES)} cells with their masters"),
        ("ties", "every spare input on its group's tie, every tie net held to its group"),
        ("outputs", "every free spare output unconnected"),
        ("clock", "every spare flop clocked from a clock net"),
        ("fixed", f"{spares} spares FIXED"),
        ("report", f"{len(placed_groups)} groups in spares.rpt, as in the DEF"),
    ]
    if arguments.patch:
        topics.append(("used", f"{len(used)} spares in use, each named and connected as the patch lists"))
    for topic, text in topics:
        if not faults.count(topic):
            print(f"PASS {topic}: {text}", flush=True)
    if not faults.count("distance"):
        registers_figure = figures["registers"]
        roots_figure = figures["root gates"]
        print(f"PASS distance: registers at most {registers_figure['max']:.1f} um (95% within "
              f"{registers_figure['p95']:.1f} um), root gates at most {roots_figure['max']:.1f} um, "
              f"against {distance_max:g} um and {distance_p95:g} um", flush=True)

    return write_report(arguments, design, groups, complete, group_boxes, placed_groups, nearby_unit,
                        figures, (distance_max, distance_p95), (others, spares, macros), faults,
                        (used, patch_nets, group_of, used_groups))


def write_report(arguments, design, groups, complete, group_boxes, placed_groups, nearby_unit,
                 figures, limits, counts, faults, patch):
    used, patch_nets, group_of, used_groups = patch
    distance_max, distance_p95 = limits
    others, spares, macros = counts
    lines = heading(f"Spare cells: {design['name']}", "=")
    lines += [f"Generated by scripts/spare_report.py from {arguments.def_path}, {arguments.spares}"
              f" and {arguments.settings}.", ""]
    share = spares / (spares + others) if spares + others else 0.0
    lines += [f"The layout holds {len(groups)} groups of spare cells, {len(complete)} of them complete. "
              f"Its {spares} spare cells are {100 * share:.2f}% of the {spares + others} placed standard "
              f"cells, which leaves out fill, tap and decap cells and the {macros} macros and blocks. "
              f"A group is complete when it has every cell with its master, every input on its tie, "
              f"no output connected and its flop on a clock net.", ""]
    if arguments.patch:
        lines += [f"The patch list {arguments.patch} takes {len(used)} spares into use, in "
                  f"{len(used_groups)} groups, which no longer count as complete. The other "
                  f"{spares - len(used)} spares are free.", ""]
        lines += heading("Spares in use", "-")
        rows = []
        for name in sorted(used):
            pins = ", ".join(f"{pin} {net}" for (owner, pin), net in sorted(patch_nets.items()) if owner == name)
            rows.append([f"``{name}``", group_of.get(name, "-"), used[name], pins])
        lines += rst_table("Spares in use", ["spare", "group", "role", "pins moved onto"], rows)

    # By type
    lines += heading("Spares by type", "-")
    rows = []
    for kind, master, _ in SPARE_TYPES:
        present = sum(1 for group in groups if kind in groups[group])
        in_complete = sum(1 for group in complete if kind in groups[group])
        taken = sum(1 for group in groups if groups[group].get(kind) in used)
        rows.append([kind, master, present, taken, present - taken, in_complete])
    rows.append(["all", "", *[sum(row[index] for row in rows) for index in range(2, 6)]])
    lines += rst_table("Spare cells by type", ["type", "master", "cells", "in use", "free",
                                               "in complete groups"], rows)

    # By region
    lines += heading("Spares by region", "-")
    by_region = collections.defaultdict(lambda: [0, 0])
    for group, cells in groups.items():
        region = placed_groups.get(group, {}).get("region", "(not in spares.rpt)")
        by_region[region][0] += 1
        by_region[region][1] += len(cells)
    rows = [[region, count[0], count[1]] for region, count in sorted(by_region.items())]
    lines += rst_table("Spare groups by region", ["region", "groups", "cells"], rows)
    rows = []
    for group in sorted(groups, key=lambda text: int(text[1:])):
        area = group_boxes[group]
        unit, count = nearby_unit[group]
        rows.append([group, placed_groups.get(group, {}).get("region", "-"),
                     f"{area[0]:.3f}, {area[1]:.3f}", f"{area[2] - area[0]:.3f} x {area[3] - area[1]:.3f}",
                     "yes" if group in complete else ("in use" if group in used_groups else "no"),
                     f"{unit} ({count})" if count else "-"])
    lines += [f"Each group's position is the lower-left corner of the box around its cells, in um. "
              f"The unit is the one with the most registers within {distance_max:g} um of the group's "
              f"centre.", ""]
    lines += rst_table("Spare groups", ["group", "region", "x, y", "size", "complete",
                                        "unit with most registers in reach"], rows)

    # Distance
    lines += heading("Distance to the nearest complete group", "-")
    lines += [f"Distances are Manhattan, from an instance's centre to the centre of the nearest "
              f"complete group, in um. Registers are the level's own flip-flops and latches, and "
              f"root gates are the instances that root_gate_pattern matches. The limits are "
              f"spare_distance_max ({distance_max:g} um) for both maxima and spare_distance_p95 "
              f"({distance_p95:g} um) for the registers' 95th percentile.", ""]
    rows = []
    for label in ("registers", "root gates"):
        figure = figures.get(label)
        if figure is None:
            rows.append([label, 0, "-", "-", "-", "-"])
            continue
        rows.append([label, figure["count"], length(figure["max"]), length(figure["p95"]), f"{distance_max:g}",
                     f"{distance_p95:g}" if label == "registers" else "-"])
    lines += rst_table("Distance to spares", ["instances", "count", "maximum", "95th percentile",
                                              "limit, maximum", "limit, 95th percentile"], rows)
    rows = [[label, f"``{name}``", length(distance)]
            for label in ("registers", "root gates") if label in figures
            for name, distance in figures[label]["worst"]]
    if rows:
        lines += rst_table("Farthest instances", ["instances", "name", "distance"], rows)

    # Faults
    lines += heading("Faults", "-")
    if faults.count():
        lines += [f"The check failed with {faults.count()} faults::", ""]
        lines += [f"    MISS {text}" for text in faults.all()]
        lines.append("")
    else:
        lines += ["None. Every group is complete and every distance is within its limit.", ""]
    return lines


if __name__ == "__main__":
    sys.exit(main())
