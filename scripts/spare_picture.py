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
USED_LAYER = (1001, 0)
USED_COLOUR = 0x30ff60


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


def read_used(patch_path, def_path):
    # Places and masters of the spares that a patch list takes into use
    names = set()
    try:
        for line in open(patch_path):
            words = line.split("#", 1)[0].split()
            if words[:1] == ["use"] and len(words) >= 3:
                names.add(words[1])
    except OSError as error:
        fail(f"can't read {patch_path}: {error}")
    if not names:
        fail(f"{patch_path} takes no spare into use")
    used = {}
    units = None
    try:
        with open(def_path) as handle:
            for line in handle:
                words = line.split()
                if words[:2] == ["UNITS", "DISTANCE"]:
                    units = int(words[3])
                elif len(words) > 8 and words[0] == "-" and words[1] in names and words[3] == "+":
                    used[words[1]] = (words[2], int(words[6]), int(words[7]))
    except OSError as error:
        fail(f"can't read {def_path}: {error}")
    missing = sorted(names - set(used))
    if units is None or missing:
        fail(f"{def_path}: no UNITS line or no place for {', '.join(missing)}")
    return {name: (master, x / units, y / units) for name, (master, x, y) in used.items()}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--spares", required=True, help="the flow's spares.rpt")
    parser.add_argument("--out", required=True)
    parser.add_argument("--width", type=int, default=1200, help="picture width in pixels")
    parser.add_argument("--mark", type=float, default=2.0, help="margin of each marker around its group, um")
    parser.add_argument("--patch", help="patch list, whose used spares are marked apart")
    parser.add_argument("--patch-def", help="DEF of the patched level that places the used spares")
    parser.add_argument("--patch-cell", help="cell of the layout that the patch changed, default the top cell")
    args = parser.parse_args()
    if bool(args.patch) != bool(args.patch_def):
        fail("--patch and --patch-def go together")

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

    # Mark the used spares in the patched cell, so that every copy of it shows them
    if args.patch:
        cell = top if not args.patch_cell else layout.cell(args.patch_cell)
        if cell is None:
            fail(f"{args.gds} has no cell {args.patch_cell}")
        used_layer = layout.layer(*USED_LAYER)
        for name, (master, x, y) in sorted(read_used(args.patch, args.patch_def).items()):
            master_cell = layout.cell(master)
            if master_cell is None:
                fail(f"{args.gds} has no cell {master} for {name}")
            size = master_cell.dbbox()
            box = db.DBox(x - args.mark / 2, y - args.mark / 2,
                          x + size.width() + args.mark / 2, y + size.height() + args.mark / 2)
            cell.shapes(used_layer).insert(box)
            print(f"spare_picture: {name} ({master}) marked in use in {cell.name}")

    view = lay.LayoutView()
    view.set_config("background-color", "#000000")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    view.show_layout(layout, True)
    view.max_hier()
    for (layer, datatype), colour in SHOWN + [(MARK_LAYER, MARK_COLOUR), (USED_LAYER, USED_COLOUR)]:
        properties = lay.LayerPropertiesNode()
        properties.source = f"{layer}/{datatype}@1"
        properties.fill_color = colour
        properties.frame_color = colour
        properties.dither_pattern = 0 if (layer, datatype) in (MARK_LAYER, USED_LAYER) else 1
        view.insert_layer(view.end_layers(), properties)
    view.zoom_fit()
    box = top.dbbox()
    height = max(1, round(args.width * box.height() / box.width()))
    view.save_image(args.out, args.width, height)
    print(f"spare_picture: wrote {args.out}, {args.width} x {height}")


if __name__ == "__main__":
    main()
