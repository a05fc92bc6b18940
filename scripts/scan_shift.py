#!/usr/bin/env python3
"""Scan shift simulation of the final netlists."""

import argparse
import os
import random
import re
import subprocess
import sys

from checklib import CheckFailed, need_file, run_check, run_logged, tool_command
from netlist import Netlist, cell_models

SCAN_FLOP = ("SDF",)
BUFFERS = ("BUF", "HB")
INVERTERS = ("INV", "CKINV")
LATCHES = ("DLL", "DHL")
CLOCK_GATE = "ICG"
PERIOD_NS = 10
EXTRA_CYCLES = 128
BUFFER_DEPTH = 64


def trace_chain(netlist, start_net, end_net, partitions):
    # Follow one chain from its input net to its output net
    length = 0
    inverted = False
    flops = []
    crossed = []
    net = netlist.canonical(start_net)
    visited = set()
    while True:
        if net == end_net:
            return length, inverted, flops, crossed, None
        # Search past buffers and inverters for the next scan input
        frontier = [(net, False)]
        found = None
        for _ in range(BUFFER_DEPTH):
            following = []
            for current, flipped in frontier:
                if current == end_net:
                    found = ("end", None, flipped)
                    break
                for owner, pin in netlist.loads.get(current, []):
                    master = netlist.instances[owner][0]
                    if owner in visited:
                        continue
                    if pin == "SI" and master.startswith(SCAN_FLOP):
                        found = ("flop", owner, flipped)
                    elif pin == "D" and master.startswith(LATCHES):
                        found = ("latch", owner, flipped)
                    elif pin.startswith("scan_in[") and master in partitions:
                        found = ("partition", (owner, pin[len("scan_in["):-1]), flipped)
                    elif pin == "A" and master.startswith(BUFFERS + INVERTERS):
                        output = netlist.instances[owner][1].get("Y")
                        if output:
                            following.append((netlist.canonical(output), flipped ^ master.startswith(INVERTERS)))
                    if found:
                        break
                if found:
                    break
            if found or not following:
                break
            frontier = following
        if not found:
            return length, inverted, flops, crossed, net
        kind, owner, flipped = found
        inverted ^= flipped
        if kind == "end":
            return length, inverted, flops, crossed, None
        if kind == "partition":
            instance, index = owner
            inner = partitions[netlist.instances[instance][0]][int(index)]
            if inner["broken"]:
                return length, inverted, flops, crossed, f"{instance} chain {index}"
            length += inner["length"]
            inverted ^= inner["inverted"]
            crossed.append(f"{instance}/scan_in[{index}]")
            visited.add(instance + index)
            net = netlist.canonical(netlist.instances[instance][1][f"scan_out[{index}]"])
            continue
        visited.add(owner)
        pins = netlist.instances[owner][1]
        if kind == "flop":
            length += 1
            flops.append(owner)
            if "QN" in pins:
                inverted = not inverted
                net = netlist.canonical(pins["QN"])
            else:
                net = netlist.canonical(pins["Q"])
        else:
            net = netlist.canonical(pins["Q"])


def clock_root(netlist, instance, cache):
    # The port that clocks a flop, through buffers, inverters and clock gates
    net = netlist.canonical(netlist.instances[instance][1].get("CLK", ""))
    path = []
    root = None
    for _ in range(64):
        if net in cache:
            root = cache[net]
            break
        path.append(net)
        driver = netlist.driven.get(net)
        if driver is None:
            root = net if net in netlist.ports else None
            break
        owner, pin = driver
        master = netlist.instances[owner][0]
        if master.startswith(CLOCK_GATE):
            net = netlist.canonical(netlist.instances[owner][1].get("CLK", ""))
        elif master.startswith(BUFFERS + INVERTERS):
            net = netlist.canonical(netlist.instances[owner][1].get("A", ""))
        else:
            root = f"{owner}/{pin}"
            break
    for item in path:
        cache[item] = root
    return root


def trace_level(check, label, netlist, partitions, chain_count):
    chains = []
    inputs = netlist.port_bits("scan_in")
    outputs = netlist.port_bits("scan_out")
    check.expect(len(inputs) == chain_count and len(outputs) == chain_count,
                 f"{label}: {len(inputs)} scan inputs and {len(outputs)} outputs, {chain_count} planned")
    cache = {}
    for index in range(chain_count):
        length, inverted, flops, crossed, broken = trace_chain(
            netlist, f"scan_in[{index}]", netlist.canonical(f"scan_out[{index}]"), partitions)
        roots = sorted({str(clock_root(netlist, flop, cache)) for flop in flops})
        chains.append({"length": length, "own": len(flops), "inverted": inverted, "broken": broken,
                       "crossed": crossed, "clocks": roots})
        state = f"broken after {length} flops at {broken}" if broken else f"{length} flops"
        if broken:
            check.expect(False, f"{label} chain {index} ends at {broken}, short of scan_out[{index}]")
        check.step(f"{label} chain {index}: {state}, {'inverted' if inverted else 'not inverted'}, "
                   f"clocks {' '.join(roots) or '-'}{', through ' + ' '.join(crossed) if crossed else ''}")
    return chains


def read_report(path):
    # Chain lengths that the flow wrote, where it wrote them
    if not path or not os.path.isfile(path):
        return None
    lengths = {}
    for line in open(path):
        match = re.match(r"^(\d+)\s+(\S+)\s+(\d+)\s", line)
        if match:
            lengths[int(match.group(1))] = (match.group(2), int(match.group(3)))
    return lengths


def write_bench(path, netlist, chain_count, cycles):
    connections = []
    for port, kind in sorted(netlist.ports.items()):
        if port == "scan_in":
            value = "scan_in"
        elif port == "scan_out":
            value = "scan_out"
        elif kind == "output":
            value = ""
        elif port in ("clk", "cfg_clk"):
            value = "clk"
        elif port in ("test_mode", "scan_en") or port.endswith("rst_n"):
            value = "1'b1"
        else:
            value = "'0"
        connections.append(f"    .{port}({value})")
    ports = ",\n".join(connections)
    with open(path, "w") as handle:
        handle.write(f"""// Scan shift bench of {netlist.module}

module scan_shift_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int CHAINS = {chain_count};
  localparam int CYCLES = {cycles};

  logic clk = 1'b0;
  logic [CHAINS-1:0] scan_in = 'x;
  wire [CHAINS-1:0] scan_out;
  logic [CYCLES-1:0] pattern [CHAINS];
  string captured [CHAINS];

  always #({PERIOD_NS / 2}) clk = ~clk;

  {netlist.module} dut (
{ports}
  );

  // Sample each output before driving the next input bit
  initial begin
    $readmemb("pattern.mem", pattern);
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        captured[chain] = {{captured[chain], $sformatf("%b", scan_out[chain])}};
        scan_in[chain] = pattern[chain][cycle];
      end
      if (cycle % 500 == 0) $display("scan_shift: cycle %0d", cycle);
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("CHAIN %0d %s", chain, captured[chain]);
    end
    $finish;
  end

endmodule
""")


def delay_of(captured, pattern):
    # Cycles until the pattern shows at the output, and whether it arrives inverted
    known = [index for index, bit in enumerate(captured) if bit in "01"]
    if not known:
        return None, None
    for delay in range(0, len(captured) - EXTRA_CYCLES // 2):
        window = captured[delay:]
        expected = pattern[:len(window)]
        for inverted in (False, True):
            wanted = "".join(str(int(bit) ^ inverted) for bit in expected)
            if window == wanted:
                return delay, inverted
    return None, None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True, help="netlist of the level")
    parser.add_argument("--part-netlist", help="netlist of the partition, for the top")
    parser.add_argument("--chains", type=int, required=True)
    parser.add_argument("--part-chains", type=int, default=4)
    parser.add_argument("--report", help="chain report of the flow, to compare lengths with")
    parser.add_argument("--models", nargs="*", default=[], help="macro simulation models")
    parser.add_argument("--cell-models", required=True, help="folder of the kit's cell models")
    parser.add_argument("--out", required=True)
    parser.add_argument("--edit", help="sed script applied to a copy of the level's netlist")
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()

    def body(check):
        simulator = tool_command("SIM")
        os.makedirs(arguments.out, exist_ok=True)
        netlist_path = need_file(arguments.netlist)
        if arguments.edit:
            edited = os.path.join(arguments.out, "edited_" + os.path.basename(netlist_path))
            with open(edited, "w") as handle:
                subprocess.run(["sed", "-f", need_file(arguments.edit), netlist_path], stdout=handle, check=True)
            if open(edited).read() == open(netlist_path).read():
                raise CheckFailed(f"{arguments.edit} changed nothing in {netlist_path}")
            check.step(f"simulating {netlist_path} as edited by {arguments.edit}")
            netlist_path = edited

        # Trace the chains through the netlists
        partitions = {}
        sources = [netlist_path]
        masters = set()
        if arguments.part_netlist:
            check.step(f"reading {arguments.part_netlist}")
            part = Netlist(arguments.part_netlist)
            partitions[part.module] = trace_level(check, "partition", part, {}, arguments.part_chains)
            sources.append(arguments.part_netlist)
            masters |= part.masters()
            del part
        check.step(f"reading {netlist_path}")
        level = Netlist(netlist_path)
        masters |= level.masters()
        module = level.module
        chains = trace_level(check, module, level, partitions, arguments.chains)
        for index, chain in enumerate(chains):
            check.figure(f"scan_{module}_chain_{index}_flops", chain["length"])
            if len(chain["clocks"]) != 1:
                check.expect(False, f"chain {index} mixes clocks {chain['clocks']}")
        # Chain 4p + c of the top runs through partition p chain c, and the
        # last chain holds the cfg_clk flops alone
        if partitions:
            for index, chain in enumerate(chains):
                planned = [f"u_part{index // arguments.part_chains}/scan_in[{index % arguments.part_chains}]"]
                clock = "clk"
                if index >= 4 * arguments.part_chains:
                    planned = []
                    clock = "cfg_clk"
                check.expect(chain["crossed"] == planned and chain["clocks"] == [clock],
                             f"chain {index} runs through {' '.join(chain['crossed']) or 'no partition'} "
                             f"on {' '.join(chain['clocks'])}")
        report = read_report(arguments.report)
        if arguments.report and report is None:
            raise CheckFailed(f"cannot read {arguments.report}")
        if report:
            for index, chain in enumerate(chains):
                clock, length = report.get(index, ("-", -1))
                root = chain["clocks"][0] if chain["clocks"] else "-"
                check.expect(length == chain["own"] and clock == root,
                             f"chain {index}: {chain['own']} flops of the level on {root}, "
                             f"the flow's report says {length} on {clock}")

        # Simulate the shift with a random pattern on every chain
        models, known = cell_models(os.path.join(arguments.out, "cells"), masters, arguments.cell_models)
        models += [need_file(path) for path in arguments.models]
        for path in arguments.models:
            known.update(re.findall(r"^\s*module\s+(\w+)", open(path).read(), re.M))
        known |= set(partitions)
        missing = sorted(masters - known)
        if missing:
            raise CheckFailed(f"no simulation model for {missing[:5]}")
        longest = max(chain["length"] for chain in chains)
        cycles = longest + EXTRA_CYCLES
        generator = random.Random(arguments.seed)
        patterns = ["".join(generator.choice("01") for _ in range(cycles)) for _ in chains]
        with open(os.path.join(arguments.out, "pattern.mem"), "w") as handle:
            for pattern in patterns:
                # Bit 0 of each word is the first one shifted in
                handle.write(pattern[::-1] + "\n")
        bench = os.path.join(arguments.out, "scan_shift_tb.sv")
        write_bench(bench, level, arguments.chains, cycles)
        del level
        file_list = os.path.join(arguments.out, "files.f")
        with open(file_list, "w") as handle:
            handle.write("\n".join(os.path.abspath(path) for path in models + sources + [bench]) + "\n")
        check.step(f"shifting {cycles} cycles at {PERIOD_NS} ns with test_mode and scan_en high")
        log = os.path.join(arguments.out, "sim.log")
        command = simulator + ["-f", os.path.abspath(file_list), "--top", "scan_shift_tb", "-nospecify",
                               "--timescale", "1ns/1ps", "--threads", "4"]
        code = run_logged(command, log, prefix="scan_shift:", timeout=3600, cwd=arguments.out)
        captured = dict((int(index), bits) for index, bits in
                        re.findall(r"^CHAIN (\d+) ([01xz]+)$", open(log).read(), re.M))
        if code != 0 or len(captured) != arguments.chains:
            raise CheckFailed(f"the simulation ended with exit {code} and {len(captured)} chains, see {log}")

        # Compare each chain's delay and polarity with its structure
        for index, chain in enumerate(chains):
            delay, inverted = delay_of(captured[index], patterns[index])
            check.figure(f"scan_{module}_chain_{index}_delay_cycles", delay if delay is not None else -1)
            if delay is None:
                check.expect(False, f"chain {index}: the pattern never came out")
                continue
            check.expect(not chain["broken"] and delay == chain["length"] and inverted == chain["inverted"],
                         f"chain {index}: out after {delay} cycles{' inverted' if inverted else ''}, "
                         f"{chain['length']} flops{' inverting' if chain['inverted'] else ''} in the netlist")

    return run_check("scan_shift", body)


if __name__ == "__main__":
    sys.exit(main())
