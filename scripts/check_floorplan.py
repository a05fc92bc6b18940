#!/usr/bin/env python3
"""Floorplan and scan rules on a placed DEF."""

import argparse
import fnmatch
import re
import subprocess
import sys

ORIENT_OF_DEF = {"N": "R0", "S": "R180", "FN": "MY", "FS": "MX",
                 "E": "R270", "W": "R90", "FE": "MY90", "FW": "MX90"}


def read_settings(path):
    # Source the flow's settings in tclsh, so that derived values come out as the flow sees them
    script = (f"source {{{path}}}\n"
              "foreach name [lsort [info globals]] {\n"
              "  if {[array exists ::$name] || $name in {env argv argv0 argc}} continue\n"
              "  puts \"$name\\t[string map {\\n { }} [set ::$name]]\"\n"
              "}\n")
    result = subprocess.run(["tclsh"], input=script, capture_output=True, text=True, check=True)
    settings = {}
    for line in result.stdout.splitlines():
        name, _, text = line.partition("\t")
        settings[name] = text
    return settings


def tcl_list(text):
    # Split a Tcl list of words and braced words
    items = []
    depth = 0
    word = ""
    for character in text:
        if character == "{":
            if depth:
                word += character
            depth += 1
        elif character == "}":
            depth -= 1
            if depth:
                word += character
        elif character.isspace() and not depth:
            if word:
                items.append(word)
            word = ""
        else:
            word += character
    if word:
        items.append(word)
    return items


def read_lef_sizes(paths):
    sizes = {}
    macro = None
    for path in paths:
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif words and words[0] == "SIZE" and macro:
                    sizes[macro] = (float(words[1]), float(words[3]))
                    macro = None
    return sizes


def read_def(path):
    design = {"components": {}, "pins": {}, "blockages": [], "nets": {}, "wires": set(), "straps": []}
    section = None
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(value) for value in re.search(
        r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    design["die"] = [value / units for value in die]
    for statement in re.split(r";\s*\n", text):
        # Section heads and ends carry no semicolon of their own, so they lead the next statement
        lines = statement.strip().split("\n")
        while lines and not lines[0].lstrip().startswith("-"):
            words = lines.pop(0).split()
            if words and words[0] == "END":
                section = None
            elif words and words[0] in ("COMPONENTS", "PINS", "BLOCKAGES", "NETS", "SPECIALNETS"):
                section = words[0]
        statement = "\n".join(lines).strip()
        if not statement:
            continue
        if section == "COMPONENTS":
            match = re.match(r"-\s+(\S+)\s+(\S+).*?\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)",
                             statement, re.S)
            if match:
                name, master, x, y, orient = match.groups()
                design["components"][name] = (master, int(x) / units, int(y) / units, orient)
        elif section == "PINS":
            name = statement.split()[1]
            layers = re.findall(r"\+ LAYER (\S+)", statement)
            place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", statement)
            use = re.search(r"\+ USE (\S+)", statement)
            design["pins"][name] = {
                "layers": layers,
                "at": (int(place.group(1)) / units, int(place.group(2)) / units) if place else None,
                "use": use.group(1) if use else "SIGNAL",
            }
        elif section == "BLOCKAGES":
            match = re.search(r"LAYER (\S+).*?RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", statement, re.S)
            if match:
                layer = match.group(1)
                box = [int(value) / units for value in match.groups()[1:]]
                design["blockages"].append((layer, box))
        elif section == "NETS":
            name = statement.split()[1]
            design["nets"][name] = re.findall(r"\( (\S+) (\S+) \)", statement.split("+", 1)[0])
            design["wires"].update(re.findall(r"(?:ROUTED|NEW) (\S+)", statement))
        elif section == "SPECIALNETS":
            design["wires"].update(re.findall(r"(?:ROUTED|NEW) (\S+)", statement))
            for layer, width, y in re.findall(r"(?:ROUTED|NEW) (\S+) (\d+) \+ SHAPE STRIPE \( -?\d+ (-?\d+) \) \( -?\d+ (?:\1|\*|-?\d+) \)",
                                              statement):
                design["straps"].append((layer, int(width) / units, int(y) / units))
    return design


class Checker:
    def __init__(self):
        self.failures = 0

    def report(self, name, passed, detail):
        print(f"{'PASS' if passed else 'FAIL'} {name}: {detail}", flush=True)
        if not passed:
            self.failures += 1


def layer_level(name):
    return int(name[1:]) if re.fullmatch(r"M\d+", name) else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--lef", nargs="+", required=True, help="technology, cell and macro LEFs")
    arguments = parser.parse_args()

    settings = read_settings(arguments.settings)
    sizes = read_lef_sizes(arguments.lef)
    design = read_def(arguments.def_path)
    check = Checker()
    print(f"checking {arguments.def_path} against {arguments.settings}", flush=True)

    value = lambda name: float(settings[name])
    margin = value("core_margin")
    die_x0, die_y0, die_x1, die_y1 = design["die"]
    core = (die_x0 + margin, die_y0 + margin, die_x1 - margin, die_y1 - margin)
    core_width = core[2] - core[0]
    core_height = core[3] - core[1]
    macro_masters = {settings["line_buffer_master"], settings["tile_buffer_master"]}

    missing = sorted({master for master, *_ in design["components"].values() if master not in sizes})
    check.report("views", not missing, f"{len(missing)} masters without a LEF size {missing[:5]}")

    # Utilization of the placed cells and macros
    cell_area = 0.0
    macro_area = 0.0
    macros = {}
    cells = []
    for name, (master, x, y, orient) in design["components"].items():
        width, height = sizes.get(master, (0.0, 0.0))
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        box = (x, y, x + width, y + height)
        if master in macro_masters:
            macros[name] = (master, box, orient)
            macro_area += width * height
        elif not master.startswith("TAPCELL"):
            cell_area += width * height
            cells.append((name, box))
        else:
            cells.append((name, box))
    utilization = (cell_area + macro_area) / (core_width * core_height)
    target = value("utilization")
    tolerance = value("utilization_tolerance")
    check.report("utilization", abs(utilization - target) <= tolerance,
                 f"{100 * utilization:.1f}% against {100 * target:.0f}% +/- {100 * tolerance:.0f}")

    aspect = core_width / core_height
    check.report("aspect", abs(aspect - value("aspect")) <= value("aspect_tolerance"),
                 f"core {core_width:.3f} x {core_height:.3f} um, {aspect:.3f} against {value('aspect')}")

    # Macros: count, edge, orientation and the side their pins face
    allowed = tcl_list(settings["macro_orients"])
    wanted = {settings["line_buffer_master"]: ("south", int(settings["line_buffer_count"])),
              settings["tile_buffer_master"]: ("north", int(settings["tile_buffer_count"]))}
    epsilon = 0.001
    for master, (edge, count) in wanted.items():
        found = [item for item in macros.values() if item[0] == master]
        check.report(f"macro_count {master}", len(found) == count, f"{len(found)} of {count}")
        for _, box, orient in found:
            at_edge = abs(box[1] - core[1]) < epsilon if edge == "south" else abs(box[3] - core[3]) < epsilon
            check.report(f"macro_edge {master}", at_edge, f"at {box[0]:.3f} {box[1]:.3f}, {edge} core edge")
    for name, (master, box, orient) in sorted(macros.items()):
        orientation = ORIENT_OF_DEF.get(orient, orient)
        check.report(f"macro_orient {name}", orientation in allowed,
                     f"{orientation}, M4 pins horizontal in {' '.join(allowed)}")
        # The pins sit on the west side of the master in R0 and MX
        pins_x = box[0] if orientation in ("R0", "MX") else box[2]
        facing = core[0] + epsilon < pins_x < core[2] - epsilon
        check.report(f"macro_pins {name}", facing, f"pin side at x {pins_x:.3f}, inside the core")

    # Halos keep standard cells off the macros
    halo = value("macro_halo")
    intruders = []
    for name, box in cells:
        for macro, (_, macro_box, _) in macros.items():
            if (box[0] < macro_box[2] + halo - epsilon and macro_box[0] - halo + epsilon < box[2]
                    and box[1] < macro_box[3] + halo - epsilon and macro_box[1] - halo + epsilon < box[3]):
                intruders.append(f"{name} near {macro}")
    check.report("halos", not intruders, f"{len(intruders)} cells within {halo} um of a macro {intruders[:3]}")

    # Pin sides
    sides = {"south": tcl_list(settings["pins_south"]), "north": tcl_list(settings["pins_north"]),
             "west": tcl_list(settings["pins_west"])}
    wrong = []
    for name, pin in design["pins"].items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        if pin["at"] is None:
            wrong.append(f"{name} unplaced")
            continue
        x, y = pin["at"]
        side = min((abs(x - die_x0), "west"), (abs(x - die_x1), "east"),
                   (abs(y - die_y0), "south"), (abs(y - die_y1), "north"))[1]
        expected = [edge for edge, patterns in sides.items()
                    if any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns)]
        if side not in expected:
            wrong.append(f"{name} on {side}, wanted {'/'.join(expected) or 'none'}")
    signal_pins = sum(1 for pin in design["pins"].values() if pin["use"] not in ("POWER", "GROUND"))
    check.report("pin_sides", not wrong, f"{signal_pins} signal pins, {len(wrong)} misplaced {wrong[:4]}")

    # Supply pins on the band layer's straps
    band_layer = settings["band_layer"]
    supply_layers = sorted({layer for pin in design["pins"].values() if pin["use"] in ("POWER", "GROUND")
                            for layer in pin["layers"]})
    check.report("supply_pins", supply_layers == [band_layer], f"on {' '.join(supply_layers) or 'nothing'}")

    # Routing layers
    top_layer = tcl_list(settings["signal_layers"])[0].split("-")[1]
    used = design["wires"] | {layer for pin in design["pins"].values() for layer in pin["layers"]}
    above = sorted(layer for layer in used if layer_level(layer) > layer_level(top_layer))
    check.report("routing_layers", top_layer == band_layer and not above,
                 f"signals to {top_layer}, {len(above)} layers above it in use {above}")

    # Reserved bands on the top layer
    bands = sorted(box for layer, box in design["blockages"] if layer == band_layer)
    covered = sum(box[3] - box[1] for box in bands)
    full_width = all(box[0] <= die_x0 + epsilon and box[2] >= die_x1 - epsilon for box in bands)
    crossed = 0
    for layer, width, y in design["straps"]:
        if layer == band_layer and width > 0:
            crossed += sum(1 for box in bands if y - width / 2 < box[3] and box[1] < y + width / 2)
    share = covered / core_height
    check.report("bands", share >= 1 / 3 - 0.01 and full_width and bands and not crossed,
                 f"{len(bands)} bands, {100 * share:.1f}% of the core height, full width {full_width}, "
                 f"{crossed} straps inside")

    # Scan chains, traced from scan_in[c] through SI and QN, past buffers and inverters
    nets_of_pin = {}
    for net, pins in design["nets"].items():
        for owner, pin in pins:
            nets_of_pin[(owner, pin)] = net
    chain_lengths = []
    exclude = settings["scan_exclude_pattern"]
    ends_wrong = []
    for port in sorted(name for name in design["pins"] if name.startswith("scan_in[")):
        index = port[len("scan_in["):-1]
        target = ("PIN", f"scan_out[{index}]")
        net = nets_of_pin.get(("PIN", port))
        length = 0
        last = None
        complete = False
        seen = set()
        while net:
            # Look through buffers for the next SI or the scan output
            frontier = [net]
            found = None
            for _ in range(6):
                following = []
                for current in frontier:
                    pins = design["nets"].get(current, [])
                    if target in pins:
                        found = "end"
                        break
                    for owner, pin in pins:
                        if pin == "SI" and owner not in seen:
                            found = owner
                        elif pin == "A" and design["components"].get(owner, ("",))[0].startswith(("BUF", "HB", "INV")):
                            following.append(nets_of_pin.get((owner, "Y")))
                    if found:
                        break
                if found:
                    break
                frontier = [item for item in following if item]
            if found == "end":
                complete = True
                break
            if not found:
                break
            seen.add(found)
            last = found
            length += 1
            net = nets_of_pin.get((found, "QN"))
        if complete:
            chain_lengths.append(length)
            if last and fnmatch.fnmatchcase(last, exclude):
                ends_wrong.append(last)
    wanted_chains = int(settings["scan_chains"])
    balanced = chain_lengths and max(chain_lengths) - min(chain_lengths) <= 1
    check.report("scan_chains", len(chain_lengths) == wanted_chains and balanced and not ends_wrong,
                 f"{len(chain_lengths)} of {wanted_chains} chains complete, lengths {chain_lengths}, "
                 f"{len(ends_wrong)} ending on a synchronizer")

    print(f"{'FAILED' if check.failures else 'PASSED'}: {check.failures} checks failed", flush=True)
    return 1 if check.failures else 0


if __name__ == "__main__":
    sys.exit(main())
