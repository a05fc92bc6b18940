#!/usr/bin/env python3
"""Count the cells that layout added after synthesis, by class.

Reads the synthesized and the final netlist of one level, and the LEF files for pin
directions. Cells are classed by the names that the layout steps give them; cells that
synthesis wrote and layout gave another master count as sized. Spare cells are a class
of their own and are counted apart from the other added cells. Each hold buffer is traced
forward through added buffers to the pins that it feeds, and back to the pin that drives
the chain, and the chain is classed by path: scan (into a scan input, a partition's
scan_in or a scan_out port), fill (into a partition's fill pins), return (out of a
partition's ret_* pins), partition (other partition pins), or other.

Writes a table in reStructuredText to standard output. Fails on a netlist or LEF that it
can't read, and on a cell whose master has no LEF.
"""

import argparse
import collections
import gzip
import re
import sys

# Cell name prefixes of the layout steps, in the order in which they are matched
# Spares come first, because their tie cells would otherwise count as tie cells.
ADDED_CLASSES = [
    ("spare", r"^spare_g\d+_", "spare cells for metal-only ECOs"),
    ("hold", r"^hold\d+$", "hold buffers (hold repair)"),
    ("clock", r"^(clkbuf_|clkload|clkinv_)|_clock_buffer$", "clock tree buffers"),
    ("gate_copy", r"_copy_\d+$", "clock gate copies"),
    ("scan_tree", r"^scan_en_tree_l\d+$", "scan enable tree buffers"),
    ("slew", r"^(load_slew|max_length|wire|split|max_cap|fanout)\d+$",
     "design-rule repeaters (slew, load, length)"),
    ("setup", r"^(rebuffer|remap|clone|gate_clone|sizeup)\d+", "setup repair (buffers, rebuilt logic)"),
    ("port", r"^(port_buffer_|input|output)\d+$", "port buffers"),
    ("tie", r"^(tie_|TIE)", "tie cells"),
]
PHYSICAL = r"^(FILLER|TAP|PHY_EDGE|DECAP|filler|tap)"


def fail(message):
    sys.exit(f"added_cells: {message}")


def read_lef_pins(paths):
    """Master -> {pin: direction}"""
    pins = {}
    for path in paths:
        try:
            text = open(path).read()
        except OSError as error:
            fail(f"can't read {path}: {error}")
        for macro in re.finditer(r"^\s*MACRO\s+(\S+)(.*?)^\s*END\s+\1\s*$", text, re.S | re.M):
            name, body = macro.group(1), macro.group(2)
            table = {}
            for pin in re.finditer(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1\s*$", body, re.S | re.M):
                direction = re.search(r"DIRECTION\s+(\w+)", pin.group(2))
                table[pin.group(1)] = direction.group(1) if direction else "INOUT"
            pins[name] = table
    if not pins:
        fail("no MACRO in the LEF files")
    return pins


def read_netlist(path, top):
    """Instances {name: (master, {pin: net})} and ports {name: direction} of module top."""
    opener = gzip.open if path.endswith(".gz") else open
    try:
        text = opener(path, "rt").read()
    except OSError as error:
        fail(f"can't read {path}: {error}")
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    start = re.search(r"\bmodule\s+" + re.escape(top) + r"\b", text)
    if not start:
        fail(f"{path} has no module {top}")
    end = text.find("endmodule", start.end())
    body = text[start.end():end]
    # Split into statements; escaped names end at white space and may hold ';'
    token = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\[[^\]]*\]|'[^;]*?(?=[,;)\s])|\d+|\S")
    statements, current = [], []
    for match in token.finditer(body):
        word = match.group(0)
        if word == ";":
            statements.append(current)
            current = []
        else:
            current.append(word)
    ports = {}
    instances = {}
    for words in statements:
        if not words:
            continue
        head = words[0]
        if head in ("input", "output", "inout"):
            names = [w for w in words[1:] if w not in (",",) and not w.startswith("[")]
            for name in names:
                if name not in ("wire", "reg"):
                    ports[name.lstrip("\\")] = head
            continue
        if head in ("wire", "assign", "(", ")", "supply0", "supply1", "tri"):
            continue
        if len(words) < 3 or words[2] != "(":
            fail(f"{path}: can't read the statement beginning {' '.join(words[:6])}")
        master, name = head, words[1].lstrip("\\")
        connections = {}
        i = 3
        while i < len(words):
            if words[i] == ".":
                pin = words[i + 1]
                if words[i + 2] != "(":
                    fail(f"{path}: can't read a pin of {name}")
                j = i + 3
                net = []
                depth = 1
                while depth:
                    if words[j] == "(":
                        depth += 1
                    elif words[j] == ")":
                        depth -= 1
                        if not depth:
                            break
                    net.append(words[j])
                    j += 1
                if net and net[0] == "{":
                    bits = "".join(net[1:-1]).split(",")
                    for index, bit in enumerate(reversed(bits)):
                        connections[f"{pin}[{index}]"] = bit.lstrip("\\")
                else:
                    connections[pin] = "".join(net).lstrip("\\")
                i = j + 1
            else:
                i += 1
        instances[name] = (master, connections)
    if not instances:
        fail(f"{path}: module {top} has no instances")
    return instances, ports


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n\n")[0])
    parser.add_argument("--top", required=True)
    parser.add_argument("--synth", required=True)
    parser.add_argument("--final", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--partition", default="cdec_part", help="master of the hardened partition")
    parser.add_argument("--run", required=True, help="run name for the table's title")
    args = parser.parse_args()

    lef = read_lef_pins(args.lef)
    synth, _ = read_netlist(args.synth, args.top)
    final, ports = read_netlist(args.final, args.top)

    def direction(master, pin):
        if master not in lef:
            fail(f"no LEF for master {master}")
        if pin not in lef[master]:
            fail(f"master {master} has no pin {pin} in its LEF")
        return lef[master][pin]

    # Class of each final instance
    classes = {}
    counts = collections.Counter()
    physical = 0
    for name, (master, _) in final.items():
        if re.search(PHYSICAL, name) or re.search(PHYSICAL, master):
            physical += 1
            continue
        if name in synth:
            classes[name] = "synthesis"
            continue
        for key, pattern, _ in ADDED_CLASSES:
            if re.search(pattern, name):
                classes[name] = key
                break
        else:
            classes[name] = "unnamed"
        # Hold repair also turns port buffers into delay cells
        if classes[name] == "port" and master.startswith("HB"):
            classes[name] = "hold_port"
        counts[classes[name]] += 1

    # Sizing: same name, other master; a flop's swap to its scan twin is not sizing
    sized = collections.Counter()
    removed = 0
    for name, (master, _) in synth.items():
        if name not in final:
            removed += 1
            continue
        after = final[name][0]
        if after == master:
            continue
        if master.startswith("DFFHQN") and after.startswith("SDFH"):
            sized["scan swap"] += 1
            continue
        stem = lambda m: re.sub(r"_ASAP7_75t_\w+$", "", m)
        vt = lambda m: m.rsplit("_", 1)[-1]
        if stem(master) == stem(after):
            sized["threshold only"] += 1
        elif vt(master) == vt(after):
            sized["drive only"] += 1
        else:
            sized["drive and threshold"] += 1

    # Connectivity: net -> driver (inst, pin) and loads
    drivers = {}
    loads = collections.defaultdict(list)
    for port, kind in ports.items():
        if kind == "input":
            drivers[port] = ("<port>", port)
        elif kind == "output":
            loads[port].append(("<port>", port))
    for name, (master, pins) in final.items():
        if classes.get(name) is None:
            continue
        for pin, net in pins.items():
            if not net or net.startswith("1'b"):
                continue
            kind = direction(master, pin)
            if kind == "OUTPUT":
                drivers[net] = (name, pin)
            else:
                loads[net].append((name, pin))

    buffer_like = {"hold", "hold_port", "slew", "setup", "port", "clock"}

    def is_added_buffer(name):
        return classes.get(name) in buffer_like and len(final[name][1]) == 2

    def output_net(name):
        master, pins = final[name]
        for pin, net in pins.items():
            if direction(master, pin) == "OUTPUT":
                return net
        return None

    def input_net(name):
        master, pins = final[name]
        for pin, net in pins.items():
            if direction(master, pin) != "OUTPUT":
                return net
        return None

    def port_of(net):
        base = re.sub(r"\[\d+\]$", "", net or "")
        return ports.get(base)

    def sinks(name):
        found, seen, todo = [], set(), [output_net(name)]
        while todo:
            net = todo.pop()
            if net is None or net in seen:
                continue
            seen.add(net)
            if port_of(net) == "output":
                found.append(("<port>", net))
            for inst, pin in loads.get(net, []):
                if inst != "<port>" and is_added_buffer(inst):
                    todo.append(output_net(inst))
                else:
                    found.append((inst, pin))
        return found

    def source(name):
        seen = set()
        while True:
            net = input_net(name)
            if net is not None and port_of(net) == "input":
                return ("<port>", net)
            if net is None or net in seen or net not in drivers:
                return ("<none>", "")
            seen.add(net)
            inst, pin = drivers[net]
            if inst != "<port>" and is_added_buffer(inst):
                name = inst
                continue
            return inst, pin

    def is_partition(inst):
        return inst in final and final[inst][0] == args.partition

    hold_paths = collections.Counter()
    hold_units = collections.Counter()
    for name, kind in classes.items():
        if kind not in ("hold", "hold_port"):
            continue
        ends = sinks(name)
        start_inst, start_pin = source(name)
        path = "other"
        if any(pin == "SI" or (is_partition(inst) and pin.startswith("scan_in"))
               or (inst == "<port>" and pin.startswith("scan_out")) for inst, pin in ends):
            path = "scan"
        elif any(is_partition(inst) and pin.startswith("fill_") for inst, pin in ends):
            path = "fill"
        elif is_partition(start_inst) and start_pin.startswith("ret_"):
            path = "return"
        elif is_partition(start_inst) or any(is_partition(inst) for inst, _ in ends):
            path = "partition, other pins"
        elif start_inst == "<port>" or any(inst == "<port>" for inst, _ in ends):
            path = "ports"
        hold_paths[path] += 1
        end = ends[0][0] if ends else "<none>"
        unit = end.split(".")[0] if end not in ("<port>", "<none>") else end
        hold_units[(path, unit)] += 1

    spares = counts["spare"]
    total_added = sum(counts.values()) - spares
    title = f"Cells added after synthesis: {args.top}, run {args.run}"
    print(title)
    print("=" * len(title))
    print()
    print(f"Generated by scripts/added_cells.py from {args.synth} and {args.final}.")
    print()
    print(f"- synthesis netlist: {len(synth)} cells; final netlist: {len(final)} cells,"
          f" of them {physical} taps, end caps and fillers")
    print(f"- synthesis cells kept: {sum(1 for k in classes.values() if k == 'synthesis')},"
          f" removed by repair: {removed}")
    print(f"- cells added other than spares: {total_added}")
    print(f"- spare cells added: {spares}")
    print()
    print(".. list-table:: Added cells by class")
    print("   :header-rows: 1")
    print()
    print("   * - class")
    print("     - cells")
    labels = {key: label for key, _, label in ADDED_CLASSES}
    labels["hold_port"] = "port buffers sized to delay cells by hold repair"
    labels["unnamed"] = "other added cells"
    order = ["hold", "hold_port"] + [key for key, _, _ in ADDED_CLASSES[2:]] + ["unnamed", "spare"]
    for key in order:
        print(f"   * - {labels[key]}")
        print(f"     - {counts[key]}")
    print()
    print(".. list-table:: Synthesis cells given another master")
    print("   :header-rows: 1")
    print()
    print("   * - change")
    print("     - cells")
    for key in ("drive only", "threshold only", "drive and threshold", "scan swap"):
        print(f"   * - {key}")
        print(f"     - {sized[key]}")
    print()
    print(".. list-table:: Hold buffers by the path that they pad")
    print("   :header-rows: 1")
    print()
    print("   * - path")
    print("     - buffers")
    print("     - units at the padded end (most first)")
    for path in ("scan", "fill", "return", "partition, other pins", "ports", "other"):
        units = sorted(((n, u) for (p, u), n in hold_units.items() if p == path), reverse=True)
        text = ", ".join(f"{u} {n}" for n, u in units[:5]) or "-"
        print(f"   * - {path}")
        print(f"     - {hold_paths[path]}")
        print(f"     - {text}")


if __name__ == "__main__":
    main()
