#!/usr/bin/env python3
"""Static drop of both levels together, and drop maps."""

import argparse
import csv
import json
import os
import sys
import tomllib

from checklib import CheckFailed, need_file, run_check
from nested_markers import read_components, read_sizes, sha256

# Ten steps from no drop to the map's worst, light to dark
COLORS = (0xfff5c0, 0xfee391, 0xfec44f, 0xfe9929, 0xf47a1f, 0xec7014, 0xcc4c02, 0xa63603, 0x8c2d04, 0x662506)
MAP_WIDTH_PX = 600


def read_report(path, level_gds, workload):
    # A level's report, which must have judged this GDS and run its drop on the full-load workload
    with open(need_file(path)) as handle:
        try:
            report = json.load(handle)
        except json.JSONDecodeError as error:
            raise CheckFailed(f"{path}: {error}") from None
    judged = report.get("inputs", {}).get(level_gds)
    if judged is None:
        raise CheckFailed(f"{path} lists no input {level_gds}")
    totals = [item.get("text", "") for item in report.get("checks", {}).get("power", {}).get("items", [])
              if item.get("name") == "total"]
    if len(totals) != 1 or f"on the run {workload}," not in totals[0]:
        raise CheckFailed(f"{path}: the power behind the drop is not {workload}'s: {totals}")
    try:
        drop_mv = float(report["figures"]["ir_drop_mv"])
        drop_pct = float(report["figures"]["ir_drop_pct"])
    except (KeyError, TypeError, ValueError):
        raise CheckFailed(f"{path} has no drop figures") from None
    if drop_pct <= 0:
        raise CheckFailed(f"{path} gives a drop of {drop_pct}%")
    return judged, drop_mv / drop_pct * 100 / 1000


def read_drops(path, supply_v, ground):
    # Drop in mV at every node of one rail
    nodes = []
    with open(need_file(path)) as handle:
        rows = csv.reader(handle)
        header = next(rows, [])
        if header[:1] != ["Instance"] or header[-1:] != ["Voltage"]:
            raise CheckFailed(f"{path}: unexpected header {header}")
        for number, row in enumerate(rows, 2):
            try:
                x, y, volts = float(row[3]), float(row[4]), float(row[5])
            except (IndexError, ValueError):
                raise CheckFailed(f"{path}:{number}: unparsed line") from None
            drop = volts if ground else supply_v - volts
            nodes.append((row[0].replace("\\", ""), x, y, 1000 * drop))
    if not nodes:
        raise CheckFailed(f"{path} has no nodes")
    return nodes


def draw_map(path, title, die, nodes, supply_v, bin_um, outlines, labels, points):
    # Only the maps need KLayout's modules, so the drop check runs without them
    import klayout.db as db
    import klayout.lay as lay

    # Worst drop in each bin
    worst = {}
    for _, x, y, drop in nodes:
        key = (int(x / bin_um), int(y / bin_um))
        worst[key] = max(worst.get(key, 0.0), drop)
    top = max(worst.values())
    step = top / len(COLORS)

    layout = db.Layout()
    layout.dbu = 0.001
    cell = layout.create_cell("MAP")
    levels = [layout.layer(level + 1, 0) for level in range(len(COLORS))]
    frame = layout.layer(100, 0)
    marks = layout.layer(101, 0)
    texts = layout.layer(102, 0)

    # Bins, outlines and feed points
    for (column, row), drop in worst.items():
        level = min(int(drop / step), len(COLORS) - 1) if step else 0
        cell.shapes(levels[level]).insert(db.DBox(column * bin_um, row * bin_um,
                                                  (column + 1) * bin_um, (row + 1) * bin_um))
    for box in [(0, 0, die[0], die[1])] + outlines:
        cell.shapes(frame).insert(db.DPath([db.DPoint(box[0], box[1]), db.DPoint(box[2], box[1]),
                                            db.DPoint(box[2], box[3]), db.DPoint(box[0], box[3]),
                                            db.DPoint(box[0], box[1])], die[0] / 400))
    for x, y in points:
        cell.shapes(marks).insert(db.DBox(x - 0.5, y - 0.5, x + 0.5, y + 0.5))
    for text, x, y in labels:
        cell.shapes(texts).insert(db.DText(text, db.DTrans(db.DVector(x, y))))

    # Scale to the right of the die
    size = die[1] / (len(COLORS) + 2)
    left = die[0] + size
    for level in range(len(COLORS)):
        bottom = level * size
        cell.shapes(levels[level]).insert(db.DBox(left, bottom, left + size, bottom + size))
        cell.shapes(texts).insert(db.DText(f"{level * step:.2f}", db.DTrans(db.DVector(left + 1.2 * size, bottom))))
    cell.shapes(texts).insert(db.DText(f"{top:.2f} mV, {top / supply_v / 10:.2f}%",
                                       db.DTrans(db.DVector(left + 1.2 * size, len(COLORS) * size))))
    if points:
        cell.shapes(marks).insert(db.DBox(left, -1.2 * size, left + size, -0.8 * size))
        cell.shapes(texts).insert(db.DText("feed points", db.DTrans(db.DVector(left + 1.2 * size, -1.4 * size))))
    cell.shapes(texts).insert(db.DText(title, db.DTrans(db.DVector(0, die[1] + size / 2))))

    view = lay.LayoutView()
    index = view.show_layout(layout, False)
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-font", "0")
    # Replace the default layer list, later layers drawn on top
    view.clear_layers()
    for layer, color, filled in ([(layer, color, True) for layer, color in zip(levels, COLORS)] +
                                 [(frame, 0x000000, True), (marks, 0x1f4e9c, True), (texts, 0x000000, False)]):
        properties = lay.LayerProperties()
        properties.source_layer_index = layer
        properties.source_cellview = index
        properties.fill_color = color
        properties.frame_color = color
        properties.dither_pattern = 0 if filled else 1
        properties.width = 0
        view.insert_layer(view.end_layers(), properties)
    view.max_hier()
    width_um = left + 6.5 * size
    height_um = die[1] + size * 1.5
    bottom_um = -1.6 * size if points else -size / 4
    view.zoom_box(db.DBox(-size / 4, bottom_um, width_um, height_um))
    view.save_image(path, MAP_WIDTH_PX, int(MAP_WIDTH_PX * (height_um - bottom_um) / (width_um + size / 4)))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top-ir", required=True, help="the top's sign-off ir folder")
    parser.add_argument("--part-ir", required=True, help="the partition's sign-off ir folder")
    parser.add_argument("--top-report", required=True)
    parser.add_argument("--part-report", required=True)
    parser.add_argument("--part-gds", required=True, help="the partition GDS that both reports must have judged")
    parser.add_argument("--workload", required=True, help="the full-load run, as the reports name it")
    parser.add_argument("--power-net", default="VDD")
    parser.add_argument("--ground-net", default="VSS")
    parser.add_argument("--scale", type=float, required=True, help="load factor of the limit")
    parser.add_argument("--limit-pct", type=float, required=True, help="limit on both levels together, per rail")
    parser.add_argument("--top-def", required=True)
    parser.add_argument("--part-def")
    parser.add_argument("--part-master", required=True)
    parser.add_argument("--macros", nargs="+", default=[], help="masters to outline on the maps")
    parser.add_argument("--lef", nargs="+", default=[], help="LEFs with the partition's and macros' sizes")
    parser.add_argument("--sources", help="sign-off configuration with the top's feed points")
    parser.add_argument("--maps", help="folder for the pictures; none are drawn without it")
    parser.add_argument("--run", default="", help="run name for the titles")
    args = parser.parse_args()

    def body(check):
        # Both levels judged the same partition
        current = sha256(args.part_gds)
        part_judged, part_supply = read_report(args.part_report, args.part_gds, args.workload)
        top_judged, top_supply = read_report(args.top_report, args.part_gds, args.workload)
        check.expect(part_judged == current, f"the partition's report judged the current {args.part_gds}")
        check.expect(top_judged == current, f"the top's report placed the current {args.part_gds}")
        if abs(part_supply - top_supply) > 0.001:
            raise CheckFailed(f"the levels have supplies of {part_supply:.3f} and {top_supply:.3f} V")
        check.step(f"supply {top_supply:.3f} V, drops at full load scaled by {args.scale:g}")

        macros = set(args.macros)
        top_blocks, top_die = read_components(need_file(args.top_def), macros | {args.part_master})
        copies = {name for name, master, *_ in top_blocks if master == args.part_master}
        check.expect(copies, f"{len(copies)} copies of {args.part_master} at the top")
        drops = {}
        for net in (args.power_net, args.ground_net):
            ground = net == args.ground_net
            top = read_drops(os.path.join(args.top_ir, f"{net}.voltage.csv"), top_supply, ground)
            part = read_drops(os.path.join(args.part_ir, f"{net}.voltage.csv"), part_supply, ground)
            drops[net] = (top, part)

            # The top's drop at each copy, where the copy's power enters its grid
            at_copy = {}
            for name, _, _, drop in top:
                if name in copies:
                    at_copy[name] = max(at_copy.get(name, 0.0), drop)
            if len(at_copy) != len(copies):
                raise CheckFailed(f"the top's {net} nodes reach {sorted(at_copy)} of {len(copies)} copies")
            # The sum bounds the drop at any cell of a copy, which is the cell's drop with ideal pins plus a
            # weighted mean of the copy's pin drops
            worst_copy = max(at_copy, key=at_copy.get)
            part_worst = max(node[3] for node in part)
            total_mv = args.scale * (at_copy[worst_copy] + part_worst)
            total_pct = 100 * total_mv / 1000 / top_supply
            check.step(f"{net}: top {max(node[3] for node in top):.3f} mV worst, {at_copy[worst_copy]:.3f} mV "
                       f"at {worst_copy}; partition {part_worst:.3f} mV")
            check.figure(f"ir_combined_{net}_mv", total_mv)
            check.figure(f"ir_combined_{net}_pct", total_pct)
            check.expect(total_pct <= args.limit_pct,
                         f"combined {net} at {args.scale:g} x full load: {total_pct:.3f}% "
                         f"({at_copy[worst_copy]:.3f} + {part_worst:.3f} mV x {args.scale:g}), "
                         f"at most {args.limit_pct:g}%")

        if not args.maps:
            return
        if not args.run:
            raise CheckFailed("name the runs that the maps come from")

        # Outlines of the macros, the feed points and the copies' pin drop
        os.makedirs(args.maps, exist_ok=True)
        sizes = read_sizes(args.lef)
        for master in [args.part_master] + args.macros:
            if master not in sizes:
                raise CheckFailed(f"no LEF size for {master}")
        part_blocks, part_die = read_components(args.part_def, macros)
        with open(need_file(args.sources), "rb") as handle:
            sources = tomllib.load(handle).get("power", {}).get("sources", {})
        suffix = f", runs {args.run}"
        for net, (top, part) in drops.items():
            if net not in sources:
                raise CheckFailed(f"{args.sources} has no feed points of {net}")
            boxes = [(x, y, x + sizes[master][0], y + sizes[master][1]) for _, master, x, y, _ in top_blocks]
            labels = [(f"{name} {max(node[3] for node in top if node[0] == name):.2f} mV", x + 2, y + 2)
                      for name, master, x, y, _ in top_blocks if master == args.part_master]
            points = [(source[1], source[2]) for source in sources[net]]
            path = os.path.join(args.maps, f"bingata_cdec_{net}.png")
            draw_map(path, f"bingata_cdec {net} drop, full load{suffix}", top_die, top, top_supply, 2.0,
                     boxes, labels, points)
            check.step(f"wrote {path}")
            boxes = [(x, y, x + sizes[master][0], y + sizes[master][1]) for _, master, x, y, _ in part_blocks]
            path = os.path.join(args.maps, f"cdec_part_{net}.png")
            draw_map(path, f"cdec_part {net} drop, full load{suffix}", part_die, part, part_supply, 1.0,
                     boxes, [], [])
            check.step(f"wrote {path}")

    return run_check("ir_drop", body)


if __name__ == "__main__":
    sys.exit(main())
