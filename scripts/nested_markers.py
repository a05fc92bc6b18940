#!/usr/bin/env python3
"""Top DRC markers over the partitions' register files."""

import argparse
import hashlib
import json
import re
import sys

from checklib import CheckFailed, need_file, run_check

# Markers are boxes around a pad edge; a pad may reach this far past the macro
TOLERANCE_UM = 0.1


def read_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        with open(need_file(path)) as handle:
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and words and words[0] == "SIZE":
                    sizes[macro] = (float(words[1]), float(words[3]))
                    macro = None
    return sizes


def read_components(path, masters):
    # Name, master, lower-left corner in um and orientation of each listed master
    units = None
    placed = []
    in_components = False
    with open(need_file(path)) as handle:
        text = handle.read()
    match = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    if not match:
        raise CheckFailed(f"{path}: no UNITS line")
    units = float(match.group(1))
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    if not die:
        raise CheckFailed(f"{path}: no DIEAREA line")
    die_size = ((int(die.group(3)) - int(die.group(1))) / units, (int(die.group(4)) - int(die.group(2))) / units)
    statement = ""
    for line in text.splitlines():
        words = line.split()
        if words[:1] == ["COMPONENTS"]:
            in_components = True
            continue
        if words[:2] == ["END", "COMPONENTS"]:
            break
        if not in_components:
            continue
        statement += " " + line.strip()
        if not statement.rstrip().endswith(";"):
            continue
        fields = statement.split()
        statement = ""
        if len(fields) < 3 or fields[0] != "-" or fields[2] not in masters:
            continue
        place = re.search(r"\+ (?:PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", " ".join(fields))
        if not place:
            raise CheckFailed(f"{path}: {fields[1]} of {fields[2]} is not placed")
        placed.append((fields[1], fields[2], int(place.group(1)) / units, int(place.group(2)) / units,
                       place.group(3)))
    return placed, die_size


def to_parent(box, orient, origin, size):
    # A box inside a child placed at origin with the orientation, for the four
    # orientations that keep width and height
    x0, y0, x1, y1 = box
    width, height = size
    if orient in ("S", "FN"):
        x0, x1 = width - x1, width - x0
    if orient in ("S", "FS"):
        y0, y1 = height - y1, height - y0
    if orient not in ("N", "S", "FN", "FS"):
        raise CheckFailed(f"orientation {orient} is not handled")
    return (x0 + origin[0], y0 + origin[1], x1 + origin[0], y1 + origin[1])


def read_markers(path, rule):
    markers = []
    with open(need_file(path)) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words:
                continue
            if len(words) != 5:
                raise CheckFailed(f"{path}:{number}: unparsed line: {line.strip()}")
            try:
                box = tuple(float(word) for word in words[1:])
            except ValueError:
                raise CheckFailed(f"{path}:{number}: unparsed line: {line.strip()}") from None
            if words[0] == rule:
                markers.append(box)
    return markers


def sha256(path):
    digest = hashlib.sha256()
    with open(need_file(path), "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--markers", required=True, help="the top's DRC violations, one 'RULE x0 y0 x1 y1' a line")
    parser.add_argument("--rule", required=True)
    parser.add_argument("--top-def", required=True)
    parser.add_argument("--part-def", required=True)
    parser.add_argument("--part-master", required=True)
    parser.add_argument("--macros", nargs="+", required=True, help="masters of the register files")
    parser.add_argument("--lef", nargs="+", required=True, help="LEFs with the partition's and macros' sizes")
    parser.add_argument("--part-report", required=True, help="the partition's sign-off report.json")
    parser.add_argument("--part-gds", required=True)
    args = parser.parse_args()

    def body(check):
        sizes = read_sizes(args.lef)
        for master in [args.part_master] + args.macros:
            if master not in sizes:
                raise CheckFailed(f"no LEF size for {master}")
        copies, _ = read_components(args.top_def, {args.part_master})
        macros, part_die = read_components(args.part_def, set(args.macros))
        check.expect(copies, f"{len(copies)} copies of {args.part_master} placed at the top")
        check.expect(macros, f"{len(macros)} register files inside {args.part_master}")
        boxes = []
        for _, _, px, py, porient in copies:
            for _, master, mx, my, morient in macros:
                width, height = sizes[master]
                inner = (mx, my, mx + width, my + height)
                boxes.append(to_parent(inner, porient, (px, py), part_die))

        markers = read_markers(args.markers, args.rule)
        outside = []
        for box in markers:
            cx, cy = (box[0] + box[2]) / 2, (box[1] + box[3]) / 2
            if not any(b[0] - TOLERANCE_UM <= cx <= b[2] + TOLERANCE_UM and
                       b[1] - TOLERANCE_UM <= cy <= b[3] + TOLERANCE_UM for b in boxes):
                outside.append(f"({cx:.3f}, {cy:.3f})")
        check.figure(f"nested_{args.rule}_markers", len(markers))
        check.figure(f"nested_{args.rule}_markers_outside", len(outside))
        check.expect(not outside, f"{len(markers) - len(outside)} of {len(markers)} {args.rule} markers lie over "
                     f"a register file inside a partition copy; outside: {outside[:5]}")

        # The partition's own sign-off judged this same GDS and passed DRC
        with open(need_file(args.part_report)) as handle:
            report = json.load(handle)
        try:
            drc = report["checks"]["drc"]["status"]
            judged = report["inputs"][args.part_gds]
        except KeyError as error:
            raise CheckFailed(f"{args.part_report}: no {error} entry") from None
        check.expect(judged == sha256(args.part_gds),
                     f"the partition's sign-off report judged the current {args.part_gds}")
        check.expect(drc == "pass", f"the partition's own DRC: {drc}")

    return run_check("nested_markers", body)


if __name__ == "__main__":
    sys.exit(main())
