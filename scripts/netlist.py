"""Flat gate-level netlist reader."""

import glob
import os
import re

from checklib import CheckFailed, need_file

DECLARATION = re.compile(r"^(input|output|inout|wire)\s*(\[(\d+):(\d+)\])?\s*(.*)$", re.S)
INSTANCE = re.compile(r"^(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$", re.S)
OUTPUT_PINS = {"Y", "GCLK", "QN", "Q"}
PIN = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")


def net_name(text):
    # Escaped names lose their backslash and closing space
    text = text.strip()
    return text[1:].strip() if text.startswith("\\") else text


def split_bits(expression, widths):
    # Bits of a pin expression, most significant first
    expression = expression.strip()
    if not expression:
        return []
    if expression.startswith("{"):
        bits = []
        for part in expression[1:-1].split(","):
            bits.extend(split_bits(part, widths))
        return bits
    if "'" in expression:
        size, _, value = expression.partition("'")
        base = {"b": 2, "h": 16, "d": 10}[value[0].lower()]
        number = int(value[1:].replace("_", ""), base)
        return [f"1'b{(number >> bit) & 1}" for bit in reversed(range(int(size)))]
    name = net_name(expression)
    if name in widths and not name.endswith("]"):
        high, low = widths[name]
        step = -1 if high >= low else 1
        return [f"{name}[{bit}]" for bit in range(high, low + step, step)]
    return [name]


class Netlist:
    def __init__(self, path):
        self.path = path
        self.module = None
        self.ports = {}
        self.widths = {}
        self.instances = {}
        self.loads = {}
        self.driven = {}
        self.aliases = {}
        self.read(need_file(path))

    def read(self, path):
        text = open(path).read()
        text = re.sub(r"//[^\n]*", "", text)
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        modules = re.findall(r"^\s*module\s+(\S+)", text, re.M)
        if len(modules) != 1:
            raise CheckFailed(f"{path} holds {len(modules)} modules, not one flat module")
        self.module = modules[0]
        for statement in text.split(";"):
            statement = statement.strip()
            if statement.startswith("endmodule"):
                statement = statement[len("endmodule"):].strip()
            if not statement or statement.startswith("module"):
                continue
            match = DECLARATION.match(statement)
            if match:
                kind, _, high, low, names = match.groups()
                for name in names.split(","):
                    name = net_name(name)
                    if high is not None:
                        self.widths[name] = (int(high), int(low))
                    if kind != "wire":
                        self.ports[name] = kind
                continue
            if statement.startswith("assign"):
                left, _, right = statement[len("assign"):].partition("=")
                for target, source in zip(split_bits(left, self.widths), split_bits(right, self.widths)):
                    self.aliases[target] = source
                continue
            match = INSTANCE.match(statement)
            if not match:
                raise CheckFailed(f"{path}: cannot read the statement '{statement[:80]}'")
            master, name, body = match.groups()
            name = net_name(name)
            pins = {}
            for pin, expression in PIN.findall(body):
                bits = split_bits(expression, self.widths)
                if len(bits) == 1:
                    pins[pin] = bits[0]
                else:
                    for index, bit in enumerate(bits):
                        pins[f"{pin}[{len(bits) - 1 - index}]"] = bit
            self.instances[name] = (master, pins)
        self.connect()

    def canonical(self, net):
        seen = set()
        while net in self.aliases and net not in seen:
            seen.add(net)
            net = self.aliases[net]
        return net

    def connect(self):
        for name, (master, pins) in self.instances.items():
            for pin, net in pins.items():
                net = self.canonical(net)
                if pin in OUTPUT_PINS:
                    self.driven[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))

    def port_bits(self, port):
        if port not in self.ports:
            raise CheckFailed(f"{self.path} has no port {port}")
        if port not in self.widths:
            return [port]
        high, low = self.widths[port]
        return [f"{port}[{bit}]" for bit in range(min(high, low), max(high, low) + 1)]

    def masters(self):
        return {master for master, _ in self.instances.values()}


def cell_models(directory, masters, model_dir):
    # Models of every threshold from the kit's RVT files, which name only _R cells
    os.makedirs(directory, exist_ok=True)
    sources = sorted(glob.glob(os.path.join(model_dir, "asap7sc7p5t_*_RVT_*.v")))
    if not sources:
        raise CheckFailed(f"no cell models in {model_dir}")
    files = []
    known = set()
    for suffix in ("R", "L", "SL"):
        for source in sources:
            text = open(source).read()
            if suffix != "R":
                text = re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{suffix}", text)
            target = os.path.join(directory, os.path.basename(source).replace("RVT", {"R": "RVT", "L": "LVT", "SL": "SLVT"}[suffix]))
            with open(target, "w") as handle:
                handle.write(text)
            files.append(target)
            known.update(re.findall(r"^\s*module\s+(\w+)", text, re.M))
    # Fill, tap and decap cells have no ports and no model
    empty = sorted(master for master in masters - known
                   if re.match(r"(FILLER|DECAP|TAPCELL)", master))
    path = os.path.join(directory, "physical_cells.v")
    with open(path, "w") as handle:
        for master in empty:
            handle.write(f"module {master};\nendmodule\n")
    files.append(path)
    return files, known | set(empty)
