#!/usr/bin/env python3
"""Design targets on the layout."""

import argparse
import os
import re
import sys

from checklib import CheckFailed, need_file, run_check

# Targets of the requirements
GATED_SHARE_MIN = 0.95
SLVT_SHARE_MAX = 0.32
UTILIZATION = (0.54, 0.02)
ASPECT = (1.5, 0.05)
CHANNEL_MAX_UM = 12.0
PARTITION_COPIES = 4

FLOP_PREFIXES = ("DFF", "SDF", "ASYNC_DFF")
CLOCK_GATE_PREFIX = "ICG"
TIE_HIGH_PREFIX = "TIEHI"
PASS_PREFIXES = ("BUF", "HB", "INV", "CKINV")
PHYSICAL_CLASSES = ("CORE SPACER", "CORE WELLTAP", "ENDCAP", "CORE ANTENNACELL")
SLVT_SUFFIX = "_SL"
SPARE_NAME = re.compile(r"spare_g\d+_")


def read_lefs(paths):
    # Size, class and pin directions of every master, and the site height
    masters = {}
    site_height = None
    for path in paths:
        macro = None
        pin = None
        in_site = False
        with open(need_file(path)) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "SITE" and macro is None:
                    in_site = True
                elif in_site and words[0] == "SIZE":
                    site_height = site_height or float(words[3])
                elif in_site and words[0] == "END":
                    in_site = False
                elif words[0] == "MACRO":
                    macro = {"name": words[1], "size": None, "class": "", "pins": {}}
                    masters[words[1]] = macro
                elif macro is None:
                    continue
                elif words[0] == "CLASS" and pin is None:
                    macro["class"] = " ".join(word for word in words[1:] if word != ";")
                elif words[0] == "SIZE" and pin is None:
                    macro["size"] = (float(words[1]), float(words[3]))
                elif words[0] == "PIN":
                    pin = words[1]
                    macro["pins"][pin] = "INPUT"
                elif words[0] == "DIRECTION" and pin:
                    macro["pins"][pin] = words[1]
                elif words[0] == "END" and len(words) > 1:
                    if pin and words[1] == pin:
                        pin = None
                    elif words[1] == macro["name"]:
                        macro = None
    return masters, site_height


def read_def(path):
    # Stream the DEF, keeping components, rows, pins and each net's connections
    design = {"units": None, "components": {}, "rows": [], "pins": {}, "nets": {}}
    section = None
    statement = ""
    net = None
    collecting = False
    with open(need_file(path)) as handle:
        for line in handle:
            stripped = line.strip()
            if section is None:
                words = stripped.split()
                if not words:
                    continue
                if words[0] == "UNITS":
                    design["units"] = int(words[3])
                elif words[0] == "ROW":
                    design["rows"].append((words[2], int(words[3]), int(words[4]), int(words[7]),
                                           int(words[9]), int(words[11]), int(words[12])))
                elif words[0] in ("COMPONENTS", "PINS", "NETS"):
                    section = words[0]
                continue
            if stripped.startswith("END " + section):
                section = None
                continue
            if section == "NETS":
                if stripped.startswith("- "):
                    net = stripped.split()[1]
                    design["nets"][net] = []
                    collecting = True
                if collecting:
                    head, plus, _ = stripped.partition(" + ")
                    if stripped.startswith("+ "):
                        head, plus = "", "+"
                    design["nets"][net].extend(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head))
                    if plus or stripped.endswith(";"):
                        collecting = False
                continue
            statement += " " + stripped
            if not stripped.endswith(";"):
                continue
            words = statement.split()
            statement = ""
            if section == "COMPONENTS" and len(words) > 2 and words[0] == "-":
                place = re.search(r"\+ (?:PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", " ".join(words))
                at = (int(place.group(1)), int(place.group(2)), place.group(3)) if place else None
                design["components"][words[1]] = (words[2], at)
            elif section == "PINS" and len(words) > 1 and words[0] == "-":
                direction = re.search(r"\+ DIRECTION (\S+)", " ".join(words))
                design["pins"][words[1]] = direction.group(1) if direction else "INPUT"
    if not design["units"] or not design["components"]:
        raise CheckFailed(f"{path} holds no units or no components")
    return design


def is_physical(master):
    return master["class"].startswith(PHYSICAL_CLASSES)


def level_figures(check, label, design, masters):
    # Count cells, SLVT cells, flops and gated flops of one level
    pins_of = {}
    for net, connections in design["nets"].items():
        for owner, pin in connections:
            pins_of[(owner, pin)] = net

    def driver(net):
        for owner, pin in design["nets"].get(net, []):
            if owner == "PIN":
                if design["pins"].get(pin) == "INPUT":
                    return ("PIN", pin, None)
                continue
            master = masters.get(design["components"].get(owner, ("",))[0])
            if master and master["pins"].get(pin) == "OUTPUT":
                return (owner, pin, master["name"])
        return None

    def gated(instance):
        net = pins_of.get((instance, "CLK"))
        for _ in range(64):
            if net is None:
                return False
            source = driver(net)
            if source is None or source[2] is None:
                return False
            # A gate whose enable is tied high gates nothing, so look through it
            if source[2].startswith(CLOCK_GATE_PREFIX):
                enable = driver(pins_of.get((source[0], "ENA")))
                if not (enable and enable[2] and enable[2].startswith(TIE_HIGH_PREFIX)):
                    return True
                net = pins_of.get((source[0], "CLK"))
                continue
            if not source[2].startswith(PASS_PREFIXES):
                return False
            net = pins_of.get((source[0], "A"))
        return False

    cells = slvt = flops = gated_flops = spares = spare_flops = 0
    missing = set()
    for name, (master_name, _) in design["components"].items():
        master = masters.get(master_name)
        if master is None:
            missing.add(master_name)
            continue
        if master["class"].startswith("BLOCK") or is_physical(master):
            continue
        cells += 1
        if master_name.endswith(SLVT_SUFFIX):
            slvt += 1
        # Spare flops hold no state, so the gated share counts the design's flops only
        if SPARE_NAME.match(name):
            spares += 1
            spare_flops += master_name.startswith(FLOP_PREFIXES)
        elif master_name.startswith(FLOP_PREFIXES):
            flops += 1
            gated_flops += gated(name)
    if missing:
        raise CheckFailed(f"{label}: {len(missing)} masters have no LEF view, such as {sorted(missing)[:3]}")
    if not cells or not flops:
        raise CheckFailed(f"{label}: found {cells} cells and {flops} flops")
    check.figure(f"{label}_cells", cells)
    check.figure(f"{label}_spare_cells", spares)
    check.figure(f"{label}_spare_flops", spare_flops)
    check.figure(f"{label}_flops", flops)
    check.figure(f"{label}_gated_share", gated_flops / flops)
    check.figure(f"{label}_slvt_share", slvt / cells)
    return cells, slvt, flops, gated_flops


def core_box(design, masters, site_height):
    # The core is the box around the rows and the macros at its edges
    units = design["units"]
    boxes = []
    for site, x, y, count, _, step_x, step_y in design["rows"]:
        boxes.append((x / units, y / units, (x + count * step_x) / units, y / units + site_height))
    if not boxes:
        raise CheckFailed("the partition DEF has no rows")
    for master_name, at in design["components"].values():
        master = masters[master_name]
        if master["class"].startswith("BLOCK") and at:
            width, height = master["size"]
            if at[2] in ("E", "W", "FE", "FW"):
                width, height = height, width
            boxes.append((at[0] / units, at[1] / units, at[0] / units + width, at[1] / units + height))
    return [min(box[0] for box in boxes), min(box[1] for box in boxes),
            max(box[2] for box in boxes), max(box[3] for box in boxes)]


def partition_floorplan(check, design, masters, site_height):
    x0, y0, x1, y1 = core_box(design, masters, site_height)
    width = x1 - x0
    height = y1 - y0
    area = 0.0
    for master_name, _ in design["components"].values():
        master = masters[master_name]
        if not is_physical(master):
            area += master["size"][0] * master["size"][1]
    utilization = area / (width * height)
    aspect = width / height
    check.figure("part_core_width_um", width)
    check.figure("part_core_height_um", height)
    check.figure("part_utilization", utilization)
    check.figure("part_aspect", aspect)
    target, tolerance = UTILIZATION
    check.expect(abs(utilization - target) <= tolerance + 1e-9,
                 f"partition utilization {100 * utilization:.1f}% within {100 * target:.0f} +/- {100 * tolerance:.0f} points")
    target, tolerance = ASPECT
    check.expect(abs(aspect - target) <= tolerance + 1e-9,
                 f"partition aspect {aspect:.3f} within {target} +/- {tolerance}")


def channels(check, design, masters, partition):
    # Gaps between partition instances that face each other
    units = design["units"]
    width, height = masters[partition]["size"]
    boxes = {}
    for name, (master_name, at) in design["components"].items():
        if master_name == partition:
            if at is None:
                raise CheckFailed(f"{name} is not placed")
            if at[2] not in ("N", "S", "FN", "FS"):
                raise CheckFailed(f"{name} is turned ({at[2]}), which the floorplan does not plan for")
            boxes[name] = (at[0] / units, at[1] / units, at[0] / units + width, at[1] / units + height)
    check.expect(len(boxes) == PARTITION_COPIES, f"{len(boxes)} of {PARTITION_COPIES} partition copies placed")
    widest = {"x": 0.0, "y": 0.0}
    overlaps = []
    names = sorted(boxes)
    for first_index, first in enumerate(names):
        for second in names[first_index + 1:]:
            a, b = boxes[first], boxes[second]
            side_by_side = min(a[3], b[3]) - max(a[1], b[1]) > 0
            stacked = min(a[2], b[2]) - max(a[0], b[0]) > 0
            if side_by_side and stacked:
                overlaps.append(f"{first} {second}")
            elif side_by_side:
                gap = max(b[0] - a[2], a[0] - b[2])
                check.step(f"channel between {first} and {second}: {gap:.3f} um wide (vertical)")
                widest["x"] = max(widest["x"], gap)
            elif stacked:
                gap = max(b[1] - a[3], a[1] - b[3])
                check.step(f"channel between {first} and {second}: {gap:.3f} um wide (horizontal)")
                widest["y"] = max(widest["y"], gap)
    check.figure("top_channel_vertical_um", widest["x"])
    check.figure("top_channel_horizontal_um", widest["y"])
    check.expect(not overlaps, f"no partition copies overlap {overlaps}")
    check.expect(max(widest.values()) <= CHANNEL_MAX_UM,
                 f"channels {widest['x']:.3f} and {widest['y']:.3f} um at most {CHANNEL_MAX_UM} um")


def clock_figures(check, label, report, layout):
    # Insertion delay and skew from the rise blocks of the flow's latency report
    need_file(report)
    if os.path.getmtime(report) < os.path.getmtime(layout):
        check.expect(False, f"{report} is older than {layout}")
    text = open(report).read()
    sections = re.split(r"^clock (\S+) corner (\S+)\n", text, flags=re.M)
    found = 0
    for index in range(1, len(sections) - 2, 3):
        clock, corner, body = sections[index], sections[index + 1], sections[index + 2]
        rise = re.search(r"rise -> rise\n(.*?)\n\s*(-?[\d.]+)\s+(-?[\d.]+) latency\n\s*(-?[\d.]+) skew", body, re.S)
        if not rise:
            raise CheckFailed(f"{report}: no rise latency for {clock} at {corner}")
        check.figure(f"{label}_clock_{clock}_{corner}_insertion_min_ps", float(rise.group(2)))
        check.figure(f"{label}_clock_{clock}_{corner}_insertion_max_ps", float(rise.group(3)))
        check.figure(f"{label}_clock_{clock}_{corner}_skew_ps", float(rise.group(4)))
        found += 1
    if not found:
        raise CheckFailed(f"{report} holds no clock latency section")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--part-def", required=True)
    parser.add_argument("--top-def", required=True)
    parser.add_argument("--part-clock", help="latency and skew report of the partition, once it has a tree")
    parser.add_argument("--top-clock", help="latency and skew report of the top, once it has a tree")
    parser.add_argument("--partition", default="cdec_part")
    parser.add_argument("--lef", nargs="+", required=True, help="technology, cell, macro and partition LEFs")
    arguments = parser.parse_args()

    def body(check):
        masters, site_height = read_lefs(arguments.lef)
        if arguments.partition not in masters or not site_height:
            raise CheckFailed(f"the LEFs give no {arguments.partition} view or no site")
        for path in (arguments.part_def, arguments.top_def):
            if not os.path.basename(path).startswith("final"):
                check.step(f"{path} is not the final layout, so the figures are early")

        part = read_def(arguments.part_def)
        check.step(f"partition: {len(part['components'])} components, {len(part['nets'])} nets")
        part_counts = level_figures(check, "part", part, masters)
        partition_floorplan(check, part, masters, site_height)
        del part

        top = read_def(arguments.top_def)
        check.step(f"top: {len(top['components'])} components, {len(top['nets'])} nets")
        top_counts = level_figures(check, "top", top, masters)
        channels(check, top, masters, arguments.partition)
        del top

        # Whole design, the partition counted once a copy
        cells, slvt, flops, gated = (top + PARTITION_COPIES * part for top, part in zip(top_counts, part_counts))
        check.figure("gated_share", gated / flops)
        check.figure("slvt_share", slvt / cells)
        check.expect(gated / flops >= GATED_SHARE_MIN,
                     f"{gated} of {flops} flops behind clock gates ({100 * gated / flops:.1f}%, at least {100 * GATED_SHARE_MIN:.0f}%)")
        check.expect(slvt / cells <= SLVT_SHARE_MAX,
                     f"{slvt} of {cells} cells SLVT ({100 * slvt / cells:.1f}%, at most {100 * SLVT_SHARE_MAX:.0f}%)")

        # Clock trees, which a placed layout does not have yet
        if arguments.part_clock and arguments.top_clock:
            clock_figures(check, "part", arguments.part_clock, arguments.part_def)
            clock_figures(check, "top", arguments.top_clock, arguments.top_def)
        else:
            check.step("no clock reports given, so skew and insertion delay are not measured")

    return run_check("design_targets", body)


if __name__ == "__main__":
    sys.exit(main())
