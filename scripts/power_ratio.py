#!/usr/bin/env python3
"""Power ratios of the bench workloads on the final netlists."""

import argparse
import glob
import os
import re
import sys

from checklib import CheckFailed, design_files, need_file, run_check, run_logged, tool_command
from netlist import Netlist, cell_models

# Limits of the requirements, as shares of full load
IDLE_SHARE_MAX = 0.15
ONE_PARTITION_SHARE_MAX = 0.40

WORKLOADS = ("workload", "one_partition", "idle_power")
BENCH_FILES = ("tb/cdec_tb_*.sv", "tb/cdec_tb.sv")
BENCH_TOP = "cdec_tb"
MACRO_PREFIXES = ("fakeram", "fakeregfile")
ENABLE_PINS = ("ce_in", "wen_in", "ren_in")
# The netlist may start a cycle or two apart from the RTL, from its unknown
# start state, which moves a window of thousands of cycles by too little to matter
WINDOW_TOLERANCE_NS = 5.0
SEED = 1

# A dump that reaches only the ports leaves the inside at default activity
ANNOTATED_SHARE_MIN = 0.95


def bench_files():
    files = []
    for pattern in BENCH_FILES:
        matches = sorted(glob.glob(pattern))
        if not matches:
            raise CheckFailed(f"no bench file matches {pattern}")
        files += [path for path in matches if path not in files]
    return files


def windows_of(log):
    text = open(log).read()
    if not re.search(r"^BENCH PASS$", text, re.M) or re.search(r"^BENCH FAIL$", text, re.M):
        raise CheckFailed(f"the bench did not pass, see {log}")
    starts = re.findall(r"^FIGURE window_start_ns ([\d.]+)$", text, re.M)
    ends = re.findall(r"^FIGURE window_end_ns ([\d.]+)$", text, re.M)
    if len(starts) != 1 or len(ends) != 1:
        raise CheckFailed(f"{log} gives {len(starts)} window starts and {len(ends)} ends")
    return float(starts[0]), float(ends[0])


def reference(scope):
    # A hierarchical reference, with instance names that hold dots escaped
    return ".".join(name if re.fullmatch(r"[A-Za-z_]\w*", name) else f"\\{name} " for name in scope)


def write_dumper(path, scopes):
    # Nets of each level and the SRAM pins, without the insides of the cell models
    lines = "\n".join(f"    $dumpvars(1, {BENCH_TOP}.{reference(scope)});" for scope in scopes)
    with open(path, "w") as handle:
        handle.write(f"""// Activity dump over a window

module power_dump;

  timeunit 1ns;
  timeprecision 1ps;

  real start_ns;
  real end_ns;
  string path;

  initial begin
    if (!$value$plusargs("dump_start_ns=%f", start_ns) || !$value$plusargs("dump_end_ns=%f", end_ns)
        || !$value$plusargs("dump_file=%s", path)) begin
      $fatal(1, "power_dump: +dump_start_ns, +dump_end_ns and +dump_file are needed");
    end
    $dumpfile(path);
    #(start_ns);
{lines}
    $display("power_dump: dumping from %0.3f ns", $realtime);
    #(end_ns - start_ns);
    $dumpoff;
    $display("power_dump: closed at %0.3f ns", $realtime);
  end

endmodule
""")


def close_dump(path):
    # Cut the dump where it was switched off, keeping the closing time stamp
    size = os.path.getsize(need_file(path))
    with open(path, "rb+") as handle:
        handle.seek(max(0, size - 64 * 1024 * 1024))
        tail = handle.read()
        marker = tail.rfind(b"$dumpoff")
        if marker < 0:
            raise CheckFailed(f"{path} was never switched off, so its window is open")
        cut = size - len(tail) + marker
        handle.truncate(cut)


def enables_asserted(path, wanted):
    # Which of the wanted (scope, pin) pairs rise or go unknown in a dump of one window
    codes = {}
    scope = []
    timescale_ps = None
    asserted = {}
    time_ps = 0
    in_header = True
    with open(path, errors="replace") as handle:
        lines = iter(handle)
        for line in lines:
            words = line.split()
            if not words:
                continue
            if in_header:
                if words[0] == "$timescale":
                    text = " ".join(words[1:])
                    while "$end" not in text:
                        text += " " + next(lines).strip()
                    number, unit = re.match(r"\s*(\d+)\s*([munpf]?s)", text).groups()
                    timescale_ps = int(number) * {"s": 1e12, "ms": 1e9, "us": 1e6, "ns": 1e3, "ps": 1, "fs": 1e-3}[unit]
                elif words[0] == "$scope":
                    scope.append(words[2].lstrip("\\"))
                elif words[0] == "$upscope":
                    scope.pop()
                elif words[0] == "$var":
                    name = words[4].lstrip("\\")
                    if len(words) > 6 and words[5].startswith("["):
                        name += words[5]
                    key = (tuple(scope), name)
                    if key in wanted:
                        codes.setdefault(words[3], []).append(key)
                elif words[0] == "$enddefinitions":
                    in_header = False
                    if timescale_ps is None:
                        raise CheckFailed(f"{path} has no time scale")
                continue
            first = line[0]
            if first == "#":
                time_ps = int(line[1:]) * timescale_ps
            elif first in "01xzXZ":
                code = line[1:].strip()
                if code in codes and first != "0":
                    for key in codes[code]:
                        asserted.setdefault(key, (time_ps / 1000, first))
    missing = sorted(set(wanted) - {key for keys in codes.values() for key in keys})
    return asserted, missing


def report_of(text, name):
    match = re.search(rf"^POWER_REPORT_BEGIN {name}$(.*?)^POWER_REPORT_END {name}$", text, re.M | re.S)
    if not match:
        raise CheckFailed(f"no power report for {name}")
    return match


def annotated_share(text, name):
    # Pins counted by the source of their activity
    counts = dict((source, int(count)) for source, count in
                  re.findall(r"^\s*(\w+)\s+(\d+)\s*$", report_of(text, name).group(1), re.M))
    if not counts or "unannotated" not in counts:
        raise CheckFailed(f"no annotation counts for {name}")
    total = sum(counts.values())
    return (total - counts["unannotated"]) / total if total else 0.0


def parse_power(text, name):
    match = report_of(text, name)
    groups = {}
    for line in match.group(1).splitlines():
        words = line.split()
        if len(words) >= 5 and words[0] in ("Sequential", "Combinational", "Clock", "Macro", "Pad", "Total"):
            try:
                groups[words[0]] = float(words[4])
            except ValueError:
                raise CheckFailed(f"cannot read the power line '{line.strip()}'")
    if "Total" not in groups:
        raise CheckFailed(f"the power report of {name} has no total")
    return groups["Total"] - groups.get("Macro", 0.0) - groups.get("Pad", 0.0), groups


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top-netlist", required=True)
    parser.add_argument("--part-netlist", required=True)
    parser.add_argument("--top-spef", help="parasitics of the top, absent before routing")
    parser.add_argument("--part-spef")
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--libs", nargs="+", required=True, help="Liberty of the cells and macros")
    parser.add_argument("--cell-models", required=True, help="folder of the kit's cell models")
    parser.add_argument("--busy-partition", default="u_part0", help="the copy that one_partition enables")
    parser.add_argument("--hooks", default="", help="router hooks that read a dump of nets")
    parser.add_argument("--dumps", nargs=3, metavar="VCD",
                        help="check existing dumps of the three workloads instead of simulating")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    def body(check):
        simulator = tool_command("SIM")
        router = tool_command("PNR")
        os.makedirs(arguments.out, exist_ok=True)
        for path in (arguments.top_netlist, arguments.part_netlist):
            if not os.path.basename(path).startswith("final"):
                check.step(f"{path} is not a final netlist, so the figures are early")
        if not arguments.top_spef:
            check.step("no parasitics given, so wire loads are left out")

        # Find the partition copies and every SRAM enable net
        check.step(f"reading {arguments.part_netlist} and {arguments.top_netlist}")
        part = Netlist(arguments.part_netlist)
        top = Netlist(arguments.top_netlist)
        copies = sorted(name for name, (master, _) in top.instances.items() if master == part.module)
        if not copies or arguments.busy_partition not in copies:
            raise CheckFailed(f"the top has partition copies {copies}, without {arguments.busy_partition}")
        enables = {}
        sram_scopes = []
        for scope, level in [(("dut",), top)] + [(("dut", copy), part) for copy in copies]:
            for name, (master, pins) in level.instances.items():
                if master.startswith(MACRO_PREFIXES):
                    sram_scopes.append(scope + (name,))
                    for pin in ENABLE_PINS:
                        if pin in pins:
                            enables[((BENCH_TOP,) + scope + (name,), pin)] = "/".join(scope + (name, pin))
        check.step(f"{len(copies)} partition copies, {len(sram_scopes)} SRAMs, {len(enables)} enable pins")
        masters = part.masters() | top.masters()
        del part, top

        # Run each workload on the RTL for its window, then on the netlists
        dumps = {}
        if arguments.dumps:
            for name, path in zip(WORKLOADS, arguments.dumps):
                dumps[name] = need_file(path)
        else:
            models, _ = cell_models(os.path.join(arguments.out, "cells"), masters, arguments.cell_models)
            macros = sorted(glob.glob("rtl/macros/*.sv"))
            rtl = design_files() + macros + sorted(glob.glob("tb/cells/*.sv"))
            dumper = os.path.join(arguments.out, "power_dump.sv")
            write_dumper(dumper, [("dut",)] + [("dut", copy) for copy in copies] + sram_scopes)
            gates = models + macros + [arguments.part_netlist, arguments.top_netlist]
            for name in WORKLOADS:
                log = os.path.join(arguments.out, f"{name}_rtl.log")
                command = simulator + rtl + bench_files() + ["--top", BENCH_TOP, "--timescale", "1ns/1ps",
                                                             "--seed", str(SEED), "--threads", "4", f"+test={name}"]
                check.step(f"{name}: RTL run for the window")
                run_logged(command, log, timeout=600)
                start_ns, end_ns = windows_of(log)

                # Dump again over the netlist's own window if it moved from the RTL's
                dump = os.path.join(arguments.out, f"{name}.vcd")
                log = os.path.join(arguments.out, f"{name}_gates.log")
                for attempt in range(2):
                    command = simulator + gates + bench_files() + [
                        dumper, "--top", BENCH_TOP, "--top", "power_dump", "-nospecify", "--timescale", "1ns/1ps",
                        "--seed", str(SEED), "--threads", "4", f"+test={name}", f"+dump_start_ns={start_ns}",
                        f"+dump_end_ns={end_ns}", f"+dump_file={dump}"]
                    check.step(f"{name}: netlist run, dumping {start_ns:.3f} to {end_ns:.3f} ns")
                    code = run_logged(command, log, prefix=("FIGURE", "BENCH"), timeout=3600)
                    if code != 0:
                        raise CheckFailed(f"the netlist run of {name} ended with exit {code}, see {log}")
                    gate_start, gate_end = windows_of(log)
                    moved = abs(gate_start - start_ns) >= WINDOW_TOLERANCE_NS or abs(gate_end - end_ns) >= WINDOW_TOLERANCE_NS
                    if not moved or attempt:
                        break
                    check.step(f"{name}: the netlist's window is {gate_start:.3f} to {gate_end:.3f} ns")
                    start_ns, end_ns = gate_start, gate_end
                check.figure(f"power_{name}_window_offset_ns", gate_start - start_ns)
                check.expect(not moved, f"{name}: dumped {start_ns:.3f} to {end_ns:.3f} ns, "
                             f"the netlist's window is {gate_start:.3f} to {gate_end:.3f} ns")
                close_dump(dump)
                dumps[name] = dump

        # SRAM enables stay low in idle, and in the idle partitions
        for name, idle_scopes in (("idle_power", None),
                                  ("one_partition", [c for c in copies if c != arguments.busy_partition])):
            dump = dumps[name]
            wanted = {key: pin for key, pin in enables.items()
                      if idle_scopes is None or key[0][2] in idle_scopes}
            check.step(f"{name}: scanning {len(wanted)} SRAM enables in {dump}")
            asserted, missing = enables_asserted(dump, wanted)
            if missing:
                raise CheckFailed(f"{dump} lacks {len(missing)} enable nets, such as {wanted[missing[0]]}")
            for key, (time_ns, value) in sorted(asserted.items())[:10]:
                check.step(f"{name}: {wanted[key]} is {value} at {time_ns:.3f} ns")
            check.figure(f"power_{name}_sram_enables_asserted", len(asserted))
            check.expect(not asserted, f"{name}: no enable of an idle SRAM asserted ({len(asserted)} were)")

        # Standard-cell power of each window
        environment = {
            "POWER_LIBS": " ".join(need_file(path) for path in arguments.libs),
            "POWER_PART_NETLIST": os.path.abspath(arguments.part_netlist),
            "POWER_TOP_NETLIST": os.path.abspath(arguments.top_netlist),
            "POWER_TOP": "bingata_cdec",
            "POWER_SDC": need_file(arguments.sdc),
            "POWER_TOP_SPEF": need_file(arguments.top_spef) if arguments.top_spef else "",
            "POWER_PART_SPEF": need_file(arguments.part_spef) if arguments.top_spef else "",
            "POWER_PARTITIONS": " ".join(copies),
            "POWER_SCOPE": f"{BENCH_TOP}/dut",
            "POWER_HOOKS": need_file(arguments.hooks) if arguments.hooks else "",
            "POWER_DUMPS": " ".join(f"{name} {dumps[name]}" for name in WORKLOADS),
        }
        os.environ.update(environment)
        log = os.path.join(arguments.out, "power.log")
        check.step("power analysis of the three windows")
        code = run_logged(router + ["scripts/power_ratio.tcl"], log, prefix="power:", timeout=3600)
        text = open(log).read()
        if code != 0:
            raise CheckFailed(f"the power analysis ended with exit {code}, see {log}")
        power = {}
        for name in WORKLOADS:
            share = annotated_share(text, name)
            check.figure(f"power_{name}_annotated_pin_share", share)
            check.expect(share >= ANNOTATED_SHARE_MIN,
                         f"{name}: the dump gives {100 * share:.1f}% of the pins their activity")
            power[name], groups = parse_power(text, name)
            check.figure(f"power_{name}_std_cell_mw", 1000 * power[name])
            check.figure(f"power_{name}_macro_mw", 1000 * groups.get("Macro", 0.0))
        if power["workload"] <= 0:
            raise CheckFailed("full-load power is zero")
        idle = power["idle_power"] / power["workload"]
        one = power["one_partition"] / power["workload"]
        check.figure("power_idle_share", idle)
        check.figure("power_one_partition_share", one)
        check.expect(idle <= IDLE_SHARE_MAX, f"idle at {100 * idle:.1f}% of full load, at most {100 * IDLE_SHARE_MAX:.0f}%")
        check.expect(one <= ONE_PARTITION_SHARE_MAX,
                     f"one partition at {100 * one:.1f}% of full load, at most {100 * ONE_PARTITION_SHARE_MAX:.0f}%")

    return run_check("power_ratio", body)


if __name__ == "__main__":
    sys.exit(main())
