#!/usr/bin/env python3
"""Bump feed points of the top"""

import re
import sys

BUMP_PITCH = 50.0
BUMP_SIZE = 16.0
FEED_LAYER = "M9"


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(value) / units for value in re.search(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text).groups()]
    special = re.search(r"SPECIALNETS.*?END SPECIALNETS", text, re.S).group(0)
    straps = {}
    for net in ("VDD", "VSS"):
        block = re.search(r"- %s .*?;\n" % net, special, re.S).group(0)
        pattern = r"%s (\d+) \+ SHAPE STRIPE \( (\d+) (\d+) \) \( (\S+) (\S+) \)" % FEED_LAYER
        straps[net] = sorted({float(x) / units for _, x, _, _, _ in re.findall(pattern, block)})
    return die, straps


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: bump_sources.py FINAL.def")
    die, straps = read_def(sys.argv[1])
    if not straps["VDD"] or not straps["VSS"]:
        sys.exit(f"bump_sources: no {FEED_LAYER} straps in {sys.argv[1]}")

    # Centre the bump grid on the die, VDD and VSS alternating, as the drop run does
    width = die[2] - die[0]
    height = die[3] - die[1]
    columns = int(width / BUMP_PITCH)
    rows = int(height / BUMP_PITCH)
    x0 = (width - (columns - 1) * BUMP_PITCH) / 2
    y0 = (height - (rows - 1) * BUMP_PITCH) / 2

    # Feed every strap of the bump's net along the whole footprint, a point every micron.
    # M9 is thin, so three points a strap read about 6% where the full footprint reads 2.3%.
    reach = BUMP_SIZE / 2
    points = {"VDD": [], "VSS": []}
    for row in range(rows):
        for column in range(columns):
            net = "VSS" if (row + column) % 2 else "VDD"
            x = x0 + column * BUMP_PITCH
            y = y0 + row * BUMP_PITCH
            under = [strap for strap in straps[net] if abs(strap - x) <= reach]
            if not under:
                sys.exit(f"bump_sources: the {net} bump at ({x:.3f}, {y:.3f}) covers no {FEED_LAYER} strap")
            for strap in under:
                for step in range(int(BUMP_SIZE) + 1):
                    points[net].append((strap, y - reach + step))
    print(f"# {columns} x {rows} bumps at {BUMP_PITCH:.0f} um, fed over {BUMP_SIZE:.0f} um on {FEED_LAYER}", file=sys.stderr)

    for net, feeds in points.items():
        entries = ", ".join(f'["{FEED_LAYER}", {x:.3f}, {y:.3f}]' for x, y in feeds)
        print(f"sources.{net} = [{entries}]")


if __name__ == "__main__":
    main()
