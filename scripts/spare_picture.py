#!/usr/bin/env python3
"""Picture of a level's layout with its spare groups marked."""

import argparse
import sys

import klayout.db as db
import klayout.lay as lay

# GDS layers shown under the markers: cell outlines, M1 and the top straps
SHOWN = [((100, 0), 0x505050), ((19, 0), 0x303848), ((235, 0), 0x808080)]
MARK_LAYER = (1000, 0)
MARK_COLOUR = 0xff3030


def fail(message):
    sys.exit(f"spare_picture: {message}")


def read_groups(path):
    groups = []
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"can't read {path}: {error}")
    if not lines or not lines[0].startswith("group"):
        fail(f"{path} has no header line")
    for line in lines[1:]:
        words = line.split()
        if len(words) != 8:
            fail(f"{path}: unparsed line {line}")
        x, y, width, height = (float(word) for word in words[4:8])
        groups.append((words[0], x, y, width, height))
    if not groups:
        fail(f"{path} lists no group")
    return groups


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--spares", required=True, help="the flow's spares.rpt")
    parser.add_argument("--out", required=True)
    parser.add_argument("--width", type=int, default=1200, help="picture width in pixels")
    parser.add_argument("--mark", type=float, default=2.0, help="margin of each marker around its group, um")
    args = parser.parse_args()

    groups = read_groups(args.spares)
    layout = db.Layout()
    try:
        layout.read(args.gds)
    except RuntimeError as error:
        fail(f"can't read {args.gds}: {error}")
    tops = layout.top_cells()
    if len(tops) != 1:
        fail(f"{args.gds} has {len(tops)} top cells")
    top = tops[0]

    # Mark each group with a box a little larger than its row
    mark = layout.layer(*MARK_LAYER)
    for name, x, y, width, height in groups:
        box = db.DBox(x - args.mark, y - args.mark, x + width + args.mark, y + height + args.mark)
        top.shapes(mark).insert(box)
    print(f"spare_picture: {len(groups)} groups marked in {top.name}")

    view = lay.LayoutView()
    view.set_config("background-color", "#000000")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    view.show_layout(layout, True)
    view.max_hier()
    for (layer, datatype), colour in SHOWN + [(MARK_LAYER, MARK_COLOUR)]:
        properties = lay.LayerPropertiesNode()
        properties.source = f"{layer}/{datatype}@1"
        properties.fill_color = colour
        properties.frame_color = colour
        properties.dither_pattern = 0 if (layer, datatype) == MARK_LAYER else 1
        view.insert_layer(view.end_layers(), properties)
    view.zoom_fit()
    box = top.dbbox()
    height = max(1, round(args.width * box.height() / box.width()))
    view.save_image(args.out, args.width, height)
    print(f"spare_picture: wrote {args.out}, {args.width} x {height}")


if __name__ == "__main__":
    main()
