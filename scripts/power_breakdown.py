#!/usr/bin/env python3
"""Full-load power of each level by class of cell and by unit."""

import argparse
import collections
import json
import os
import re
import sys

from added_cells import ADDED_CLASSES, read_lef_pins, read_netlist
from checklib import CheckFailed, need_file, run_check, run_logged, tool_command
from power_ratio import ANNOTATED_SHARE_MIN, annotated_share

CLASSES = [
    ("root_gate", "root clock gates (RTL wrappers)"),
    ("bank_gate", "register-bank clock gates (synthesis)"),
    ("gate_copy", "clock gate copies"),
    ("clock", "clock tree buffers"),
    ("register_clock", "register clock pins"),
    ("register", "register internal and outputs"),
    ("logic", "combinational logic"),
    ("hold", "hold and delay cells"),
    ("setup", "setup-repair cells"),
    ("slew", "design-rule repeaters"),
    ("scan_tree", "scan enable tree buffers"),
    ("port", "port buffers"),
    ("tie", "tie cells"),
    ("spare", "spare cells, clock pins included"),
]
CLOCK_CLASSES = {"root_gate", "bank_gate", "gate_copy", "clock", "register_clock"}
TOP_GATES = 15
# Reports give watts; the tables give milliwatts
MILLI = 1e3


def plain(name):
    return name.replace("\\", "")


def read_report(path):
    with open(need_file(path)) as handle:
        try:
            rows = json.load(handle)
        except json.JSONDecodeError as error:
            raise CheckFailed(f"{path}: {error}") from None
    return {plain(row["name"]): row for row in rows}


def read_gates(path):
    # Name, master, then pin and activity pairs, then the load count
    gates = {}
    with open(need_file(path)) as handle:
        for line in handle:
            words = re.findall(r"\{[^}]*\}|\S+", line)
            if len(words) != 12:
                raise CheckFailed(f"{path}: unparsed line {line.strip()[:80]}")
            entry = {"master": words[1]}
            for pin, value in zip(words[2:10:2], words[3:10:2]):
                fields = value.strip("{}").split()
                if len(fields) < 2:
                    raise CheckFailed(f"{path}: no activity on {words[0]}/{pin}")
                entry[pin] = (float(fields[0]), float(fields[1]))
            entry["loads"] = int(words[11])
            gates[plain(words[0].strip("{}"))] = entry
    return gates


def cell_class(name, master, synth_names, sequential):
    local = name.split("/", 1)[1] if name.startswith("u_part") else name
    if re.match(r"spare_g\d+_", local):
        return "spare"
    if master.startswith("ICG"):
        if re.search(r"_copy_\d+$", local):
            return "gate_copy"
        return "root_gate" if local.endswith(".u_icg") else "bank_gate"
    if sequential:
        return "register"
    if local in synth_names:
        return "logic"
    for key, pattern, _ in ADDED_CLASSES:
        if re.search(pattern, local):
            if key == "port" and master.startswith("HB"):
                return "hold"
            return {"gate_copy": "gate_copy"}.get(key, key)
    return "logic"


class UnitFinder:
    """Unit of each cell: its own name's prefix, else that of the first named cell it feeds."""

    DEPTH = 12

    def __init__(self, netlist, lef):
        self.netlist = netlist
        self.outputs = {}
        self.loads = collections.defaultdict(list)
        for name, (master, pins) in netlist.items():
            directions = lef.get(master, {})
            self.outputs[name] = [net for pin, net in pins.items() if directions.get(pin) == "OUTPUT"]
            for pin, net in pins.items():
                if directions.get(pin) != "OUTPUT":
                    self.loads[net].append(name)
        self.cache = {}

    def unit(self, local, kind):
        if kind in ("clock", "gate_copy"):
            return "clock tree and gate copies"
        if kind == "spare":
            return "spare cells"
        if "." in local:
            return local.split(".", 1)[0]
        if kind in ("hold", "setup", "slew", "port", "tie"):
            return "layout cells outside units"
        if local not in self.cache:
            self.cache[local] = self.search(local)
        return self.cache[local]

    def search(self, start):
        # Breadth first along the outputs, so the nearest register decides
        seen = {start}
        level = [start]
        for _ in range(self.DEPTH):
            following = []
            for name in level:
                for net in self.outputs.get(name, []):
                    for load in self.loads.get(net, []):
                        if load in seen:
                            continue
                        if "." in load:
                            return load.split(".", 1)[0]
                        seen.add(load)
                        following.append(load)
            if not following:
                break
            level = following
        return "other"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top-netlist", required=True)
    parser.add_argument("--part-netlist", required=True)
    parser.add_argument("--top-synth", required=True)
    parser.add_argument("--part-synth", required=True)
    parser.add_argument("--top-spef", required=True)
    parser.add_argument("--part-spef", required=True)
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--libs", nargs="+", required=True, help="Liberty of the cells and macros at TT")
    parser.add_argument("--hooks", default="", help="router hooks that read a dump of nets")
    parser.add_argument("--dump", required=True, help="the full-load dump of the power_ratio check")
    parser.add_argument("--partitions", default="u_part0 u_part1 u_part2 u_part3")
    parser.add_argument("--run", required=True, help="the run that built the netlists")
    parser.add_argument("--out", required=True)
    parser.add_argument("--doc", help="the record to write")
    parser.add_argument("--reuse", action="store_true", help="read the analysis already in --out")
    args = parser.parse_args()

    def body(check):
        os.makedirs(args.out, exist_ok=True)
        partitions = args.partitions.split()
        os.environ.update({
            "POWER_LIBS": " ".join(need_file(path) for path in args.libs),
            "POWER_PART_NETLIST": need_file(args.part_netlist),
            "POWER_TOP_NETLIST": need_file(args.top_netlist),
            "POWER_TOP": "bingata_cdec",
            "POWER_SDC": need_file(args.sdc),
            "POWER_TOP_SPEF": need_file(args.top_spef),
            "POWER_PART_SPEF": need_file(args.part_spef),
            "POWER_PARTITIONS": " ".join(partitions),
            "POWER_SCOPE": "cdec_tb/dut",
            "POWER_HOOKS": need_file(args.hooks) if args.hooks else "",
            "POWER_DUMP": need_file(args.dump),
            "POWER_OUT": args.out,
        })
        log = os.path.join(args.out, "breakdown.log")
        if not args.reuse:
            check.step(f"power of every cell in {args.dump}")
            code = run_logged(tool_command("PNR") + ["scripts/power_breakdown.tcl"], log,
                              prefix="breakdown:", timeout=3600)
            if code != 0:
                raise CheckFailed(f"the power analysis ended with exit {code}, see {log}")
        text = open(need_file(log)).read()
        marked = re.search(r"BREAKDOWN_ANNOTATION_BEGIN(.*)BREAKDOWN_ANNOTATION_END", text, re.S)
        if not marked:
            raise CheckFailed(f"{log} has no activity annotation report")
        share = annotated_share("POWER_REPORT_BEGIN workload" + marked.group(1) + "POWER_REPORT_END workload",
                                "workload")
        check.expect(share >= ANNOTATED_SHARE_MIN, f"the dump gives {100 * share:.1f}% of the pins their activity")

        # Masters, powers and the clock pins' share of every register
        masters = {}
        with open(need_file(os.path.join(args.out, "masters.txt"))) as handle:
            for line in handle:
                words = line.split()
                if len(words) != 2:
                    raise CheckFailed(f"masters.txt: unparsed line {line.strip()[:80]}")
                masters[plain(words[0])] = words[1]
        cells = read_report(os.path.join(args.out, "cells.json"))
        clock_pins = read_report(os.path.join(args.out, "register_clock_pins.json"))
        gates = read_gates(os.path.join(args.out, "gates.txt"))
        if set(cells) != set(masters):
            raise CheckFailed(f"the report has {len(cells)} cells and the master list {len(masters)}")
        if not clock_pins or not gates:
            raise CheckFailed("no registers or no clock gates in the reports")

        # Synthesis names, and the nets that trace the top's delay cells to their ports
        check.step("reading the netlists")
        top_synth, _ = read_netlist(args.top_synth, "bingata_cdec")
        part_synth, _ = read_netlist(args.part_synth, "cdec_part")
        top_final, top_ports = read_netlist(args.top_netlist, "bingata_cdec")
        part_final, _ = read_netlist(args.part_netlist, "cdec_part")
        lef = read_lef_pins(args.lef)
        units = {"top": UnitFinder(top_final, lef), "partition": UnitFinder(part_final, lef)}

        # Sum every cell into its level, class and unit
        levels = ["top"] + partitions
        by_class = collections.defaultdict(lambda: [0.0, 0.0])
        by_unit = collections.defaultdict(float)
        counts = collections.Counter()
        leakage = collections.Counter()
        kinds = {}
        for name, row in cells.items():
            level = name.split("/", 1)[0] if name.startswith("u_part") else "top"
            if level not in levels:
                raise CheckFailed(f"cell {name} is in no level")
            local = name.split("/", 1)[1] if level != "top" else name
            synth_names = top_synth if level == "top" else part_synth
            kind = cell_class(name, masters[name], synth_names, name in clock_pins)
            kinds[name] = kind
            dynamic = row["internal"] + row["switching"]
            if kind == "register":
                clock = clock_pins[name]["internal"] + clock_pins[name]["switching"]
                by_class[level, "register_clock"][0] += clock
                counts[level, "register_clock"] += 1
                dynamic -= clock
            by_class[level, kind][0] += dynamic
            by_class[level, kind][1] += row["leakage"]
            counts[level, kind] += 1
            finder = units["top" if level == "top" else "partition"]
            by_unit[level, finder.unit(local, kind)] += row["total"]

        # Delay cells on the memory return inputs of the top
        drivers = {}
        for name, (master, pins) in top_final.items():
            for pin, net in pins.items():
                if master in lef and lef[master].get(pin) == "OUTPUT":
                    drivers[net] = name

        def input_net(name):
            master, pins = top_final[name]
            return next((net for pin, net in pins.items() if lef[master].get(pin) != "OUTPUT"), None)

        def from_port(name):
            seen = set()
            while name not in seen:
                seen.add(name)
                net = input_net(name)
                base = re.sub(r"\[\d+\]$", "", net or "")
                if top_ports.get(base) == "input":
                    return base
                name = drivers.get(net)
                if name is None or kinds.get(name) not in ("hold", "port"):
                    return None
            return None

        ret_delay = [name for name, kind in kinds.items() if kind == "hold" and "/" not in name
                     and name in top_final and (from_port(name) or "").startswith("mem_ret")]
        ret_power = sum(cells[name]["total"] for name in ret_delay)

        # Figures
        def level_total(level):
            return sum(dynamic + leak for (lvl, _), (dynamic, leak) in by_class.items() if lvl == level)

        for level in levels:
            check.figure(f"breakdown_{level}_mw", MILLI * level_total(level))
        clock_total = sum(sum(value) for (level, kind), value in by_class.items() if kind in CLOCK_CLASSES)
        check.figure("breakdown_clock_mw", MILLI * clock_total)
        check.figure("breakdown_mem_ret_delay_cells", len(ret_delay))
        check.figure("breakdown_mem_ret_delay_mw", MILLI * ret_power)
        if check.misses or not args.doc:
            return

        # Tables
        def table(title, header, rows, widths):
            lines = [f".. list-table:: {title}", "   :header-rows: 1",
                     f"   :widths: {' '.join(str(width) for width in widths)}", ""]
            for row in [header] + rows:
                lines.append(f"   * - {row[0]}")
                lines.extend(f"     - {cell}" for cell in row[1:])
            return "\n".join(lines) + "\n"

        class_rows = []
        for kind, label in CLASSES:
            row = [label]
            for level in ("top", partitions[0]):
                dynamic, leak = by_class[level, kind]
                row += [f"{counts[level, kind]}", f"{MILLI * dynamic:.3f}", f"{MILLI * leak:.4f}"]
            mean = sum(sum(by_class[level, kind]) for level in partitions) / len(partitions)
            row.append(f"{MILLI * mean:.3f}")
            class_rows.append(row)
        class_rows.append(["total", "", f"{MILLI * level_total('top'):.3f}", "", "",
                           f"{MILLI * level_total(partitions[0]):.3f}", "",
                           f"{MILLI * sum(level_total(level) for level in partitions) / len(partitions):.3f}"])

        unit_rows = []
        for unit in sorted({unit for (level, unit) in by_unit if level == "top"}):
            unit_rows.append([f"top ``{unit}``", f"{MILLI * by_unit['top', unit]:.3f}"] + [""] * len(partitions))
        for unit in sorted({unit for (level, unit) in by_unit if level != "top"}):
            unit_rows.append([f"partition ``{unit}``", ""] +
                             [f"{MILLI * by_unit[copy, unit]:.3f}" for copy in partitions])

        # Clock gates with their copies, by power, and what their enables let through
        clock_rate = max(entry["CLK"][0] for entry in gates.values())
        groups = collections.defaultdict(list)
        for name, entry in gates.items():
            groups[re.sub(r"_copy_\d+$", "", name)].append((name, entry))
        gate_power = {base: sum(cells[name]["total"] for name, _ in members) for base, members in groups.items()}
        gate_rows = []
        for level in ("top", partitions[0]):
            chosen = [base for base in groups if ("/" not in base) == (level == "top")
                      and (level == "top" or base.startswith(level + "/"))]
            for base in sorted(chosen, key=lambda base: (-gate_power[base], base))[:TOP_GATES]:
                members = groups[base]
                entry = members[0][1]
                sizes = collections.Counter(re.sub(r"_ASAP7_75t_", " ", entry["master"]) for _, entry in members)
                gate_rows.append([f"``{base}``", f"{len(members)}",
                                  ", ".join(f"{count} {size}" for size, count in sorted(sizes.items())),
                                  f"{sum(entry['loads'] for _, entry in members)}",
                                  f"{100 * entry['ENA'][1]:.1f}",
                                  f"{100 * entry['GCLK'][0] / clock_rate:.1f}" if clock_rate else "n/a",
                                  f"{MILLI * gate_power[base]:.3f}"])

        with open(args.doc, "w") as handle:
            handle.write(f""".. Generated by scripts/power_breakdown.py (make power_breakdown) from the
   final netlists and the full-load dump of run {args.run}; do not edit.

Full-load power breakdown, run {args.run}
{'=' * len(f'Full-load power breakdown, run {args.run}')}

The cells of both levels are analyzed at TT with the routed parasitics and
the full-load dump of the power_ratio check, as in the power table. A
register's clock pins are the register's power with every other pin held, and
the rest of its power is counted as register internal. Each partition column is
``{partitions[0]}``, and the last column is the mean of the four copies. Dynamic
and leakage power are in mW.

{table("Power by class", ["class", "top cells", "top dynamic", "top leakage",
                          f"{partitions[0]} cells", f"{partitions[0]} dynamic", f"{partitions[0]} leakage",
                          "partition mean total"], class_rows, [30, 8, 10, 10, 8, 10, 10, 10])}
The top's hold repair put {len(ret_delay)} delay cells on the ``mem_ret`` inputs, which
draw {MILLI * ret_power:.3f} mW of the hold and delay cells' power.

A cell counts in the unit that its name gives. Cells that synthesis named by
number count in the unit of the nearest named cell that they feed.

{table("Power by unit (mW)", ["unit", "top"] + partitions, unit_rows, [40, 12, 12, 12, 12, 12])}
The enable duty is the share of the window in which a gate's enable is high,
and the gated clock edges are counted against those of ``clk``.

{table("Clock gates that draw the most, with their copies",
       ["gate", "gate and copies", "masters", "loads", "enable duty (%)", "gated clock edges (% of clk)",
        "gates' power (mW)"], gate_rows, [34, 8, 22, 8, 8, 10, 10])}""")
        check.step(f"wrote {args.doc}")

    return run_check("power_breakdown", body)


if __name__ == "__main__":
    sys.exit(main())
