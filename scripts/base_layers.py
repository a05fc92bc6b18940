#!/usr/bin/env python3
# Base-layer digest of a GDS

import argparse
import hashlib
import re
import sys
import time
import xml.etree.ElementTree as ElementTree

import klayout.db as db

# 2**255 - 46545 is a safe prime, so every square other than 1 has order (PRIME - 1) / 2,
# far above any coordinate in database units.
PRIME = 2**255 - 46545
ORDER = (PRIME - 1) // 2


def square_seed(word):
    value = int.from_bytes(hashlib.sha256(word).digest(), "big") % PRIME
    return value * value % PRIME


STEP_X = square_seed(b"base layers x")
STEP_Y = square_seed(b"base layers y")


def log(message):
    print(f"base_layers: {message}", flush=True)


def fail(message):
    print(f"FAIL: {message}", flush=True)
    sys.exit(2)


# Layer names from the kit's layer properties, then its technology's layer map
def read_layer_names(properties_file, tech_file):
    names = {}
    try:
        tree = ElementTree.parse(properties_file)
    except (OSError, ElementTree.ParseError) as error:
        fail(f"can't read the layer properties {properties_file}: {error}")
    for entry in tree.iter("properties"):
        source = re.match(r"(\d+)/(\d+)@", entry.findtext("source") or "")
        name = re.sub(r"^\d+\s*/\s*\d+\s*", "", (entry.findtext("name") or "").strip())
        if source and name:
            names.setdefault((int(source[1]), int(source[2])), name)

    map_names = {}
    try:
        with open(tech_file) as tech:
            text = tech.read()
    except OSError as error:
        fail(f"can't read the technology {tech_file}: {error}")
    for name, layer, datatype in re.findall(r"'([^':]+?)\s*:\s*(\d+)/(\d+)'", text):
        map_names.setdefault((int(layer), int(datatype)), name)
    for key, name in map_names.items():
        names.setdefault(key, name)

    if not names:
        fail(f"no layer names in {properties_file} or {tech_file}")
    return names, map_names


# GDS layer numbers of the ECO layers, by the kit's names
def eco_layer_numbers(eco_names, names, map_names):
    numbers = {}
    for eco_name in eco_names:
        found = {layer for (layer, _), name in map_names.items() if name == eco_name}
        found |= {layer for (layer, _), name in names.items() if name.split()[0] == eco_name}
        if not found:
            fail(f"ECO layer {eco_name} has no GDS layer in the kit's layer names")
        if len(found) > 1:
            fail(f"ECO layer {eco_name} names more than one GDS layer: {sorted(found)}")
        numbers[eco_name] = found.pop()
    return numbers


# Rotation codes of KLayout's Trans and their products
ORIENTATIONS = [db.Trans(code % 4, code >= 4, 0, 0) for code in range(8)]
COMPOSE = [[(ORIENTATIONS[outer] * ORIENTATIONS[inner]).rot for inner in range(8)] for outer in range(8)]


class Positions:
    """Powers STEP_X**x * STEP_Y**y, cached per coordinate"""

    def __init__(self):
        self.x_powers = {}
        self.y_powers = {}

    def value(self, x, y):
        x_power = self.x_powers.get(x)
        if x_power is None:
            x_power = self.x_powers[x] = pow(STEP_X, x % ORDER, PRIME)
        y_power = self.y_powers.get(y)
        if y_power is None:
            y_power = self.y_powers[y] = pow(STEP_Y, y % ORDER, PRIME)
        return x_power * y_power % PRIME


# A shape's value is its position's power times a hash of its form, so that moving the
# shape by d multiplies the value by the power of d and a placed cell's sum follows from
# its own sum in that orientation. Texts keep no orientation, which OASIS can't hold.
def shape_form(shape, orientation):
    if shape.is_text():
        text = shape.text.transformed(orientation)
        place = text.trans.disp
        key = f"text {text.string}"
    elif shape.is_box():
        box = shape.box.transformed(orientation)
        place = box.p1
        key = f"box {box.width()} {box.height()}"
    elif shape.is_polygon() or shape.is_path() or shape.is_simple_polygon():
        polygon = shape.polygon
        if polygon.holes():
            fail(f"polygon with holes on {shape.layer_info}, which GDS can't hold")
        polygon = db.Polygon(list(polygon.transformed(orientation).each_point_hull()))
        if polygon.is_box():
            box = polygon.bbox()
            place = box.p1
            key = f"box {box.width()} {box.height()}"
        else:
            place = polygon.bbox().p1
            key = f"polygon {polygon.moved(-place.x, -place.y)}"
    else:
        fail(f"shape of an unknown kind on {shape.layer_info}: {shape}")
    return place.x, place.y, key


def form_value(form, positions):
    x, y, key = form
    return positions.value(x, y) * int.from_bytes(hashlib.sha256(key.encode()).digest(), "big") % PRIME


def read_layout(gds):
    layout = db.Layout()
    try:
        layout.read(gds)
    except RuntimeError as error:
        fail(f"can't read {gds}: {error}")
    tops = layout.top_cells()
    if len(tops) != 1:
        fail(f"{gds} has {len(tops)} top cells, not one: {' '.join(cell.name for cell in tops[:10])}")
    return layout, tops[0]


# Placements of cells without any shapes, such as macros that have no layout in the kit.
# They stand as a row of their own, with the cell's name and orientation as its form.
EMPTY_CELLS = "cells"


# Sum of shape values per layer over the flattened top cell, with flattened shape counts
def digest_layout(layout, top, layer_indexes, eco_indexes, landing_indexes):
    positions = Positions()

    # A via cell holds shapes on an ECO layer and, of the base layers, only landing pads
    # (M1 under a V1 via), which an ECO adds or removes with its vias
    routing = set()
    for cell in layout.each_cell():
        if cell.child_cells() or not any(not cell.shapes(index).is_empty() for index in eco_indexes):
            continue
        used = {index for index in layer_indexes if not cell.shapes(index).is_empty()}
        if used <= set(landing_indexes):
            routing.add(cell.cell_index())
    under_top = set(top.called_cells()) | {top.cell_index()}

    # Collect each cell's placements by child and orientation, top-down
    orientations = {top.cell_index(): {0}}
    placements = {}
    for cell_index in layout.each_cell_top_down():
        if cell_index not in under_top:
            continue
        cell = layout.cell(cell_index)
        groups = {}
        for instance in cell.each_inst():
            if instance.is_complex():
                fail(f"instance of {layout.cell(instance.cell_index).name} in {cell.name} "
                     f"is scaled or turned off the right angles: {instance.cplx_trans}")
            trans = instance.trans
            offsets = [db.Vector(0, 0)]
            if instance.is_regular_array():
                offsets = [instance.a * i + instance.b * j
                           for i in range(instance.na) for j in range(instance.nb)]
            group = groups.setdefault((instance.cell_index, trans.rot), [])
            group.extend(trans.disp + offset for offset in offsets)
        placements[cell_index] = groups
        for child_index, rotation in groups:
            needed = orientations.setdefault(child_index, set())
            needed.update(COMPOSE[outer][rotation] for outer in orientations.get(cell_index, ()))

    # Sum the positions of each group once for every orientation the cell is needed in
    position_sums = {}
    for cell_index, groups in placements.items():
        for outer in orientations[cell_index]:
            orientation = ORIENTATIONS[outer]
            for (child_index, rotation), places in groups.items():
                total = 0
                for place in places:
                    moved = orientation * place
                    total += positions.value(moved.x, moved.y)
                position_sums[cell_index, outer, child_index, rotation] = total % PRIME

    # Evaluate cells bottom-up, each layer and orientation
    values = {}
    counts = {}
    for cell_index in layout.each_cell_bottom_up():
        if cell_index not in under_top:
            continue
        cell = layout.cell(cell_index)
        groups = placements[cell_index]
        for layer_index in layer_indexes + [EMPTY_CELLS]:
            # Take a cell's repeated shapes once, as OASIS writers do
            own = {}
            if layer_index == EMPTY_CELLS:
                if cell.is_empty():
                    own[0, 0, f"cell {cell.name}"] = None
            elif cell_index in routing:
                pass
            else:
                for shape in cell.shapes(layer_index).each():
                    own.setdefault(shape_form(shape, ORIENTATIONS[0]), shape)
            count = len(own)
            for (child_index, rotation), places in groups.items():
                count += counts[child_index, layer_index] * len(places)
            counts[cell_index, layer_index] = count
            if count == 0:
                continue
            for outer in orientations[cell_index]:
                orientation = ORIENTATIONS[outer]
                if layer_index == EMPTY_CELLS:
                    total = sum(form_value((x, y, f"{key} {outer}"), positions) for x, y, key in own)
                elif outer == 0:
                    total = sum(form_value(form, positions) for form in own)
                else:
                    total = sum(form_value(shape_form(shape, orientation), positions) for shape in own.values())
                for (child_index, rotation), places in groups.items():
                    if counts[child_index, layer_index]:
                        child_value = values[child_index, layer_index, COMPOSE[outer][rotation]]
                        total += position_sums[cell_index, outer, child_index, rotation] * child_value
                values[cell_index, layer_index, outer] = total % PRIME

    top_index = top.cell_index()
    return {layer_index: (counts[top_index, layer_index], values.get((top_index, layer_index, 0), 0))
            for layer_index in layer_indexes + [EMPTY_CELLS]}


def overall_digest(rows):
    lines = sorted(f"{layer} {count} {digest}" for layer, (count, digest) in rows.items())
    return hashlib.sha256("\n".join(lines).encode()).hexdigest()


def layer_sort_key(layer):
    if layer == EMPTY_CELLS:
        return (1 << 16, 0)
    number, datatype = layer.split("/")
    return int(number), int(datatype)


# Digest of every layer in the GDS outside the ECO layers
def digest_gds(args):
    names, map_names = read_layer_names(args.layer_props, args.tech)
    eco_numbers = eco_layer_numbers(args.eco_layers, names, map_names)

    started = time.time()
    log(f"reading {args.gds}")
    layout, top = read_layout(args.gds)
    log(f"top cell {top.name}, {len(top.called_cells()) + 1} cells, read in {time.time() - started:.1f} s")

    eco_set = set(eco_numbers.values())
    base_indexes = [index for index in layout.layer_indexes()
                    if layout.get_info(index).layer not in eco_set]
    skipped = sorted(str(layout.get_info(index)) for index in layout.layer_indexes()
                     if layout.get_info(index).layer in eco_set)
    log(f"{len(base_indexes)} base layers, {len(skipped)} ECO layers left out: {' '.join(skipped)}")
    for index in base_indexes:
        info = layout.get_info(index)
        if info.layer < 0:
            fail(f"layer {info} has no GDS number")
        if (info.layer, info.datatype) not in names:
            log(f"warning: layer {info.layer}/{info.datatype} has no name in the kit's layer files")

    eco_indexes = [index for index in layout.layer_indexes() if layout.get_info(index).layer in eco_set]
    landing = set(eco_layer_numbers(args.via_landing, names, map_names).values())
    landing_indexes = [index for index in base_indexes if layout.get_info(index).layer in landing]
    summed = digest_layout(layout, top, base_indexes, eco_indexes, landing_indexes)
    rows = {}
    layer_names = {}
    for index, (count, value) in summed.items():
        if index == EMPTY_CELLS:
            rows[EMPTY_CELLS] = (count, f"{value:064x}")
            layer_names[EMPTY_CELLS] = "empty cells"
            continue
        info = layout.get_info(index)
        layer = f"{info.layer}/{info.datatype}"
        rows[layer] = (count, f"{value:064x}")
        layer_names[layer] = names.get((info.layer, info.datatype), "unnamed")
    if not any(count for layer, (count, _) in rows.items() if layer != EMPTY_CELLS):
        fail(f"{args.gds} has no shapes on any base layer")
    log(f"digested in {time.time() - started:.1f} s")
    return {"top": top.name, "dbu": f"{layout.dbu:g}", "eco layers": " ".join(args.eco_layers) + " and via pads on " + " ".join(args.via_landing),
            "rows": rows, "names": layer_names}


def write_digest(args, result):
    lines = [f"# Base-layer digest of {result['top']}, generated by scripts/base_layers.py",
             f"# gds: {args.gds}",
             f"# run: {args.run}",
             f"# top: {result['top']}",
             f"# dbu: {result['dbu']}",
             f"# eco layers: {result['eco layers']}",
             f"# {'name':<18} {'layer':<8} {'shapes':>10}  digest"]
    rows = result["rows"]
    for layer in sorted(rows, key=layer_sort_key):
        count, digest = rows[layer]
        lines.append(f"{result['names'][layer]:<20} {layer:<8} {count:>10}  {digest}")
    total = sum(count for count, _ in rows.values())
    lines.append(f"{'overall':<20} {'*':<8} {total:>10}  {overall_digest(rows)}")
    try:
        with open(args.out, "w") as out:
            out.write("\n".join(lines) + "\n")
    except OSError as error:
        fail(f"can't write {args.out}: {error}")
    for line in lines[7:]:
        print(line)
    log(f"wrote {args.out}")


def read_digest(path):
    try:
        with open(path) as digest_file:
            text = digest_file.read()
    except OSError as error:
        fail(f"no digest file to compare with: {error}")
    header = {}
    rows = {}
    names = {}
    overall = None
    for number, line in enumerate(text.splitlines(), 1):
        if not line.strip():
            continue
        if line.startswith("#"):
            key, colon, value = line[1:].partition(":")
            if colon:
                header[key.strip()] = value.strip()
            continue
        fields = line.rsplit(None, 3)
        if len(fields) != 4 or not fields[2].isdigit() or not re.fullmatch(r"[0-9a-f]{64}", fields[3]):
            fail(f"{path}:{number}: can't parse: {line}")
        name, layer, count, digest = fields
        if layer == "*":
            overall = (int(count), digest)
        elif (re.fullmatch(r"\d+/\d+", layer) or layer == EMPTY_CELLS) and layer not in rows:
            rows[layer] = (int(count), digest)
            names[layer] = name
        else:
            fail(f"{path}:{number}: bad or repeated layer: {line}")
    if not rows or overall is None:
        fail(f"{path} has no layer lines or no overall line")
    for key in ("dbu", "eco layers"):
        if key not in header:
            fail(f"{path} has no '{key}' line")
    if overall[1] != overall_digest(rows):
        fail(f"{path}: the overall line doesn't match its layer lines")
    return header, rows, names


def compare_digest(args, committed_digest, result):
    header, committed, committed_names = committed_digest
    misses = []
    if header["dbu"] != result["dbu"]:
        misses.append(f"MISS dbu: {result['dbu']} in the GDS, {header['dbu']} in the digest file")
    if header["eco layers"] != result["eco layers"]:
        misses.append(f"MISS eco layers: {result['eco layers']} now, {header['eco layers']} in the digest file")

    rows = result["rows"]
    for layer in sorted(set(rows) | set(committed), key=layer_sort_key):
        name = result["names"].get(layer) or committed_names[layer]
        if layer not in rows:
            misses.append(f"MISS {layer} {name}: in the digest file, not in the GDS")
        elif layer not in committed:
            misses.append(f"MISS {layer} {name}: in the GDS, not in the digest file")
        elif rows[layer] != committed[layer]:
            misses.append(f"MISS {layer} {name}: digest differs, {rows[layer][0]} shapes "
                          f"against {committed[layer][0]} in the digest file")

    for line in misses:
        print(line)
    if misses:
        print(f"MISS base layers of {result['top']}: {len(misses)} differences to {args.compare}")
        sys.exit(1)
    print(f"PASS base layers of {result['top']}: {len(rows)} layers match {args.compare}")


def main():
    parser = argparse.ArgumentParser(description="Digest the base layers of a GDS, or compare them with a digest file")
    parser.add_argument("--gds", required=True)
    parser.add_argument("--eco-layers", nargs="+", required=True, metavar="NAME",
                        help="layers that a metal-only ECO may change, by the kit's names")
    parser.add_argument("--tech", required=True, help="the kit's KLayout technology (.lyt)")
    parser.add_argument("--layer-props", required=True, help="the kit's KLayout layer properties (.lyp)")
    mode = parser.add_mutually_exclusive_group(required=True)
    mode.add_argument("--out", help="digest file to write")
    mode.add_argument("--compare", help="digest file to compare with")
    parser.add_argument("--run", default="current", help="run name for the digest file's header")
    parser.add_argument("--via-landing", nargs="+", required=True, metavar="NAME",
                        help="base layers whose shapes in via cells count as routing")
    args = parser.parse_args()

    if args.compare:
        committed = read_digest(args.compare)
    result = digest_gds(args)
    if args.out:
        write_digest(args, result)
    else:
        compare_digest(args, committed, result)


if __name__ == "__main__":
    main()
