#!/usr/bin/env python3
"""Power table of the bench workloads on the final netlists."""

import argparse
import json
import os
import sys
import tomllib

from checklib import CheckFailed, need_file, run_check, run_logged, tool_command
from nested_markers import read_components
from power_ratio import ANNOTATED_SHARE_MIN, ENABLE_PINS, annotated_share, report_of, windows_of

WORKLOADS = (("workload", "Full load"), ("one_partition", "One partition busy"), ("idle_power", "Idle"))
PORTS = ("clk", "tile_ret_valid", "tile_ret_ready", "mem_ret_valid", "mem_ret_id",
         "tile_req_valid", "tile_req_ready", "tile_req_data")
DUT_SCOPE = ["cdec_tb", "dut"]
PARTITIONS = 4
SRAMS = 27

# A partition decoding maximum-width tiles back to back takes 16 sectors in 64 cycles
FULL_LOAD_SECTORS_PER_CYCLE = 16 / 64
FULL_LOAD_SHARE_MIN = 0.98
MAXIMUM_WIDTH_BIT = 6
# The levels' cells must add up to the design's cell power this closely
LEVEL_SUM_TOLERANCE = 0.001


def scan_dump(path):
    # Port transfers at each rising clk edge, and which SRAMs see an enable asserted
    codes = {}
    enables = {}
    scope = []
    with open(need_file(path), errors="replace") as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "$scope":
                scope.append(words[2].lstrip("\\"))
            elif words[0] == "$upscope":
                scope.pop()
            elif words[0] == "$var" and len(words) >= 5:
                if scope == DUT_SCOPE and words[4] in PORTS:
                    codes[words[3]] = words[4]
                elif words[4] in ENABLE_PINS and len(scope) > len(DUT_SCOPE):
                    enables.setdefault(words[3], []).append("/".join(scope[len(DUT_SCOPE):]))
            elif words[0] == "$enddefinitions":
                break
        missing = set(PORTS) - set(codes.values())
        if missing:
            raise CheckFailed(f"{path} lacks the ports {sorted(missing)}")

        values = dict.fromkeys(PORTS, "x")
        changes = []
        asserted = set()
        counts = {"cycles": 0, "stalls": 0, "beats": 0, "headers": 0, "sectors": [0] * PARTITIONS}
        requests = []

        def settle():
            # Sample the values from before the edge, then take the new ones
            if values["clk"] == "0" and ("clk", "1") in changes:
                counts["cycles"] += 1
                counts["stalls"] += values["tile_ret_ready"] != "1"
                counts["beats"] += values["tile_ret_valid"] == "1" and values["tile_ret_ready"] == "1"
                if values["mem_ret_valid"] == "1":
                    destination = int(values["mem_ret_id"], 2)
                    if destination & 0x80:
                        counts["headers"] += 1
                    else:
                        counts["sectors"][(destination >> 5) & 3] += 1
                if values["tile_req_valid"] == "1" and values["tile_req_ready"] == "1":
                    requests.append(int(values["tile_req_data"][-32:], 2))
            values.update(changes)
            changes.clear()

        for line in handle:
            first = line[0]
            if first == "#":
                settle()
            elif first == "b":
                value, code = line[1:].split()
                if code in codes:
                    changes.append((codes[code], value))
            elif first in "01xzXZ":
                code = line[1:].strip()
                if code in codes:
                    changes.append((codes[code], first))
                if first != "0" and code in enables:
                    asserted.update(enables[code])
        settle()
    return counts, requests, asserted


def read_groups(text, name):
    # Internal, switching, leakage and total power of each group, in mW
    groups = {}
    for line in report_of(text, name).group(1).splitlines():
        words = line.split()
        if len(words) >= 5 and words[0] in ("Sequential", "Combinational", "Clock", "Macro", "Pad", "Total"):
            try:
                groups[words[0]] = [1000 * float(word) for word in words[1:5]]
            except ValueError:
                raise CheckFailed(f"cannot read the power line '{line.strip()}'") from None
    if "Total" not in groups or "Clock" not in groups:
        raise CheckFailed(f"the power report of {name} has no total or clock line")
    return groups


def level_power(path):
    # Total and leakage in mW of one level's cells
    with open(need_file(path)) as handle:
        try:
            rows = json.load(handle)
        except json.JSONDecodeError as error:
            raise CheckFailed(f"{path}: {error}") from None
    if not rows:
        raise CheckFailed(f"{path} lists no cells")
    return 1000 * sum(row["total"] for row in rows), 1000 * sum(row["leakage"] for row in rows)


def rst_table(header, rows, widths):
    lines = [".. list-table::", "   :header-rows: 1", f"   :widths: {' '.join(str(width) for width in widths)}", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines += [f"     - {cell}" for cell in row[1:]]
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top-netlist", required=True)
    parser.add_argument("--part-netlist", required=True)
    parser.add_argument("--top-spef", required=True)
    parser.add_argument("--part-spef", required=True)
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--libs-typical", nargs="+", required=True, help="Liberty of the cells and macros at TT")
    parser.add_argument("--libs-slow", nargs="+", required=True, help="Liberty of the cells and macros at SS")
    parser.add_argument("--hooks", default="", help="router hooks that read a dump of nets")
    parser.add_argument("--dumps", required=True, help="folder of the power_ratio check's dumps and logs")
    parser.add_argument("--workload-dump", help="the full-load dump, if not the one in --dumps")
    parser.add_argument("--tiles", required=True, help="the tile pool's summary, one word a tile")
    parser.add_argument("--top-def", required=True)
    parser.add_argument("--part-def", required=True)
    parser.add_argument("--part-master", required=True)
    parser.add_argument("--limits", nargs="+", required=True, help="limits files with the SRAMs' power")
    parser.add_argument("--run", required=True, help="the runs that built the netlists, for the document")
    parser.add_argument("--out", required=True)
    parser.add_argument("--doc")
    args = parser.parse_args()

    def body(check):
        if args.doc and not args.run:
            raise CheckFailed("name the runs that built the netlists for the document")
        os.makedirs(args.out, exist_ok=True)

        # SRAM masters and the specification's power of each
        macro_mw = {}
        for path in args.limits:
            with open(need_file(path), "rb") as handle:
                macro_mw.update(tomllib.load(handle).get("power", {}).get("macro_mw", {}))
        top_blocks, _ = read_components(args.top_def, set(macro_mw) | {args.part_master})
        part_srams, _ = read_components(args.part_def, set(macro_mw))
        copies = sorted(name for name, master, *_ in top_blocks if master == args.part_master)
        srams = {name.replace("\\", ""): master for name, master, *_ in top_blocks if master != args.part_master}
        for copy in copies:
            srams.update({f"{copy}/{name}".replace("\\", ""): master for name, master, *_ in part_srams})
        check.expect(len(copies) == PARTITIONS and len(srams) == SRAMS,
                     f"{len(copies)} partition copies and {len(srams)} SRAMs at the top")

        # Scan each window for transfers and SRAM enables
        dumps = {name: os.path.join(args.dumps, f"{name}.vcd") for name, _ in WORKLOADS}
        if args.workload_dump:
            dumps["workload"] = args.workload_dump
        scans = {}
        windows = {}
        for name, _ in WORKLOADS:
            check.step(f"{name}: scanning {dumps[name]}")
            scans[name] = scan_dump(dumps[name])
            windows[name] = windows_of(need_file(os.path.join(args.dumps, f"{name}_gates.log")))
            unknown = scans[name][2] - set(srams)
            if unknown:
                raise CheckFailed(f"{dumps[name]} has enables of SRAMs the layout lacks: {sorted(unknown)[:3]}")

        # The full-load window is what the specification defines
        counts, requests, _ = scans["workload"]
        with open(need_file(args.tiles)) as handle:
            try:
                summary = [int(line, 16) for line in handle if line.strip() and not line.startswith("//")]
            except ValueError:
                raise CheckFailed(f"{args.tiles}: unparsed line") from None
        narrow = sorted(tile for tile in requests
                        if tile >= len(summary) or not summary[tile] >> MAXIMUM_WIDTH_BIT & 1)
        check.figure("power_table_workload_cycles", counts["cycles"])
        check.figure("power_table_workload_return_stalls", counts["stalls"])
        check.expect(counts["cycles"] > 0 and counts["stalls"] == 0,
                     f"full load: tile_ret_ready low in {counts['stalls']} of {counts['cycles']} cycles")
        for copy, sectors in zip(copies, counts["sectors"]):
            share = sectors / (FULL_LOAD_SECTORS_PER_CYCLE * counts["cycles"]) if counts["cycles"] else 0.0
            check.expect(share >= FULL_LOAD_SHARE_MIN, f"full load: {copy} took {sectors} sectors, "
                         f"{100 * share:.1f}% of back-to-back 16-sector tiles")
        check.expect(requests and not narrow, f"full load: {len(requests)} tiles requested in the window, "
                     f"{len(narrow)} of them not of maximum width in {args.tiles} {narrow[:5]}")
        if check.misses:
            return

        # Power of every level at TT and SS over the same windows
        power = {}
        for corner, libs in (("TT", args.libs_typical), ("SS", args.libs_slow)):
            folder = os.path.join(args.out, corner)
            os.makedirs(folder, exist_ok=True)
            os.environ.update({
                "POWER_LIBS": " ".join(need_file(path) for path in libs),
                "POWER_PART_NETLIST": need_file(args.part_netlist),
                "POWER_TOP_NETLIST": need_file(args.top_netlist),
                "POWER_TOP": "bingata_cdec",
                "POWER_SDC": need_file(args.sdc),
                "POWER_TOP_SPEF": need_file(args.top_spef),
                "POWER_PART_SPEF": need_file(args.part_spef),
                "POWER_PARTITIONS": " ".join(copies),
                "POWER_SCOPE": "cdec_tb/dut",
                "POWER_HOOKS": need_file(args.hooks) if args.hooks else "",
                "POWER_DUMPS": " ".join(f"{name} {dumps[name]}" for name, _ in WORKLOADS),
                "POWER_OUT": folder,
            })
            log = os.path.join(folder, "power.log")
            check.step(f"power analysis of the three windows at {corner}")
            code = run_logged(tool_command("PNR") + ["scripts/power_table.tcl"], log, prefix="power:", timeout=3600)
            if code != 0:
                raise CheckFailed(f"the power analysis at {corner} ended with exit {code}, see {log}")
            text = open(log).read()
            for name, _ in WORKLOADS:
                share = annotated_share(text, name)
                check.expect(share >= ANNOTATED_SHARE_MIN,
                             f"{name} at {corner}: the dump gives {100 * share:.1f}% of the pins their activity")
                groups = read_groups(text, name)
                levels = {level: level_power(os.path.join(folder, f"{name}_{level}.json"))
                          for level in ["top"] + copies}
                cells = groups["Total"][3] - groups.get("Macro", [0] * 4)[3] - groups.get("Pad", [0] * 4)[3]
                summed = sum(total for total, _ in levels.values())
                check.expect(abs(summed - cells) <= LEVEL_SUM_TOLERANCE * cells,
                             f"{name} at {corner}: levels add up to {summed:.3f} of {cells:.3f} mW")
                power[name, corner] = groups, levels

        # Table of the three workloads
        header = ["Power (mW)"] + [title for _, title in WORKLOADS]
        rows = [["Top cells"] + [f"{power[name, 'TT'][1]['top'][0]:.2f}" for name, _ in WORKLOADS]]
        rows += [[f"``{copy}`` cells"] + [f"{power[name, 'TT'][1][copy][0]:.2f}" for name, _ in WORKLOADS]
                 for copy in copies]
        sram_rows = {"Top SRAMs": lambda sram: "/" not in sram, "Register files": lambda sram: "/" in sram}
        sram_mw = {}
        for label, chosen in sram_rows.items():
            row = [f"{label} (specification)"]
            placed = [sram for sram in srams if chosen(sram)]
            for name, _ in WORKLOADS:
                active = [sram for sram in scans[name][2] if chosen(sram)]
                sram_mw[label, name] = sum(macro_mw[srams[sram]] for sram in active)
                row.append(f"{sram_mw[label, name]:.2f} ({len(active)} of {len(placed)} enabled)")
            rows.append(row)
        totals = {}
        for name, _ in WORKLOADS:
            cells = sum(total for total, _ in power[name, "TT"][1].values())
            totals[name] = cells + sum(sram_mw[label, name] for label in sram_rows)
            check.figure(f"power_table_{name}_mw", totals[name])
        rows.append(["Total"] + [f"{totals[name]:.2f}" for name, _ in WORKLOADS])
        rows.append(["Clock network cells, in the total"] +
                    [f"{power[name, 'TT'][0]['Clock'][3]:.2f}" for name, _ in WORKLOADS])
        for corner in ("TT", "SS"):
            rows.append([f"Cell leakage at {corner}"] +
                        [f"{sum(leak for _, leak in power[name, corner][1].values()):.3f}" for name, _ in WORKLOADS])
        rows.append(["SRAM leakage in their Liberty, not in the total"] +
                    [f"{power[name, 'TT'][0].get('Macro', [0] * 4)[2]:.3f}" for name, _ in WORKLOADS])
        windows_row = ["Window (ns)"] + [f"{windows[name][0]:.1f} to {windows[name][1]:.1f}" for name, _ in WORKLOADS]

        # What the full-load window shows
        evidence = [
            ["Clock cycles in the window", f"{counts['cycles']}"],
            ["Cycles with ``tile_ret_ready`` low", f"{counts['stalls']}"],
            ["Return beats", f"{counts['beats']}"],
            ["Sectors into each partition", ", ".join(f"{sectors}" for sectors in counts["sectors"])],
            ["Header fetches", f"{counts['headers']}"],
            ["Tiles requested", f"{len(requests)} (tiles {min(requests)} to {max(requests)}), "
                                f"all 16 sectors and of maximum width"],
        ]
        if check.misses or not args.doc:
            return
        with open(args.doc, "w") as handle:
            handle.write(f""".. Generated by scripts/power_table.py (make power_table) from the
   final netlists of runs {args.run}; do not edit.

===========
Power table
===========

The table gives the power of the block on the final netlists of runs
{args.run}, over the windows of the testbench's workload, one_partition and
idle_power runs. The activity comes from the netlist simulations that the
power_ratio check makes, and the cells are analyzed with the routed parasitics
at the TT corner (0.7 V, 25 C). The cell leakage is also given at the SS
corner (0.63 V, 100 C) with the same activity. Glitches are not counted.

The SRAMs and register files have only typical-corner models, so they are
counted at the specification's power for each macro, and only where one of
their enables is asserted in the window. Their figures are estimates, and
their leakage, which only their Liberty gives, is shown apart.

{rst_table(header, rows + [windows_row], [40, 20, 20, 20])}
Full-load workload
==================

The full-load workload must keep every partition decoding maximum-width tiles
with the return never stalled. The figures below are counted from the
workload's netlist dump at each rising edge of ``clk`` in the window. A
partition that decodes 16-sector tiles back to back takes one sector every 4
cycles. Every tile requested in the window is of maximum width in the tile
pool's summary.

{rst_table(["Figure", "Value"], evidence, [50, 50])}""")
        check.step(f"wrote {args.doc}")

    return run_check("power_table", body)


if __name__ == "__main__":
    sys.exit(main())
