#!/usr/bin/env python3
# Bad and harmless edits of a GDS for the base-layer check

import argparse
import sys

import klayout.db as db


def log(message):
    print(f"base_layers_edit: {message}", flush=True)


def fail(message):
    print(f"FAIL: {message}", flush=True)
    sys.exit(2)


def read_layout(gds):
    layout = db.Layout()
    try:
        layout.read(gds)
    except RuntimeError as error:
        fail(f"can't read {gds}: {error}")
    tops = layout.top_cells()
    if len(tops) != 1:
        fail(f"{gds} has {len(tops)} top cells, not one")
    return layout, tops[0]


# First instance of the cell in the top cell, by position
def first_instance(layout, top, cell_name):
    cell = layout.cell(cell_name)
    if cell is None:
        fail(f"no cell {cell_name} in the layout")
    instances = [instance for instance in top.each_inst() if instance.cell_index == cell.cell_index()]
    if not instances:
        fail(f"no instance of {cell_name} in {top.name}")
    return min(instances, key=lambda instance: (instance.trans.disp.x, instance.trans.disp.y, instance.trans.rot))


def describe(layout, instance):
    place = instance.dcplx_trans.disp
    return f"{layout.cell(instance.cell_index).name} at ({place.x:.3f}, {place.y:.3f}) um, {instance.trans.to_s()}"


def move_instance(layout, top, args):
    instance = first_instance(layout, top, args.cell)
    step = round(args.step / layout.dbu)
    if abs(step * layout.dbu - args.step) > 1e-9:
        fail(f"a step of {args.step} um is off the {layout.dbu} um grid")
    log(f"moving {describe(layout, instance)} by {args.step} um in x")
    instance.transform(db.Trans(step, 0))


# Take the other drive from the kit's cell GDS when the layout doesn't hold it yet
def swap_instance(layout, top, args):
    instance = first_instance(layout, top, args.cell)
    target = layout.cell(args.to)
    if target is None:
        for gds in args.cell_gds:
            library = db.Layout()
            try:
                library.read(gds)
            except RuntimeError as error:
                fail(f"can't read {gds}: {error}")
            source = library.cell(args.to)
            if source is not None:
                target = layout.create_cell(args.to)
                target.copy_tree(source)
                log(f"added {args.to} from {gds}")
                break
        else:
            fail(f"no cell {args.to} in the layout or in {' '.join(args.cell_gds) or 'any cell GDS'}")
    log(f"swapping {describe(layout, instance)} for {args.to}")
    instance.cell_index = target.cell_index()


# Same geometry under other cell names, with cells, layers, instances and shapes
# created in reverse order and boxes written as polygons
def reorder_layout(layout, top, args):
    copy = db.Layout()
    copy.dbu = layout.dbu
    layer_map = {}
    for index in reversed(list(layout.layer_indexes())):
        layer_map[index] = copy.insert_layer(layout.get_info(index))

    # Keep the names of empty cells, which stand for layouts kept elsewhere
    cell_map = {}
    order = list(layout.each_cell_top_down())
    for number, index in enumerate(order):
        name = layout.cell(index).name if layout.cell(index).is_empty() else f"cell_{len(order) - number}"
        cell_map[index] = copy.create_cell(name)

    for index in reversed(order):
        source = layout.cell(index)
        target = cell_map[index]
        for layer, copied_layer in layer_map.items():
            for shape in reversed(list(source.shapes(layer).each())):
                if shape.is_box():
                    target.shapes(copied_layer).insert(db.Polygon(shape.box))
                else:
                    target.shapes(copied_layer).insert(shape)
        for instance in reversed(list(source.each_inst())):
            array = instance.cell_inst.dup()
            array.cell_index = cell_map[instance.cell_index].cell_index()
            target.insert(array)
    log(f"rewrote {len(order)} cells of {top.name} in reverse order under other names")
    return copy


# Add one more instance of a via cell beside its first one, as a metal-only ECO would
def add_via(layout, top, args):
    instance = first_instance(layout, top, args.via)
    step = round(args.step / layout.dbu)
    log(f"adding a copy of {describe(layout, instance)} {args.step} um to the east")
    top.insert(db.CellInstArray(instance.cell_index, db.Trans(step, 0) * instance.trans))


def main():
    parser = argparse.ArgumentParser(description="Write a copy of a GDS with one edit")
    parser.add_argument("--gds", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--change", required=True, choices=["move", "swap", "reorder", "via"])
    parser.add_argument("--cell", default="INVx1_ASAP7_75t_R", help="cell whose first instance is moved or swapped")
    parser.add_argument("--step", type=float, default=0.054, help="move in x, um")
    parser.add_argument("--to", default="INVx2_ASAP7_75t_R", help="cell that the instance is swapped for")
    parser.add_argument("--cell-gds", nargs="*", default=[], help="the kit's cell GDS files")
    parser.add_argument("--via", default="VIA_VIA12", help="via cell that the via edit copies")
    args = parser.parse_args()

    log(f"reading {args.gds}")
    layout, top = read_layout(args.gds)
    if args.change == "move":
        move_instance(layout, top, args)
    elif args.change == "swap":
        swap_instance(layout, top, args)
    elif args.change == "via":
        add_via(layout, top, args)
    else:
        layout = reorder_layout(layout, top, args)

    layout.write(args.out)
    log(f"wrote {args.out}")


if __name__ == "__main__":
    main()
