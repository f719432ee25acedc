# Gate-level netlists and their simulation by random signatures

import gzip
import os
import random
import re


# Read the cell functions of the kit's Liberty files
def read_cell_functions(lib_dir, corner="TT"):
    cells = {}
    for name in sorted(os.listdir(lib_dir)):
        if f"_{corner}_" not in name or "SRAM" in name or not (name.endswith(".lib") or name.endswith(".lib.gz")):
            continue
        opener = gzip.open if name.endswith(".gz") else open
        with opener(os.path.join(lib_dir, name), "rt") as handle:
            text = handle.read()
        for match in re.finditer(r"\n\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)\s*\{", text):
            cell = match.group(1)
            if cell in cells:
                continue
            end = text.find("\n  cell (", match.end())
            body = text[match.end():end if end > 0 else len(text)]
            pins = {}
            inputs = []
            for pin in re.finditer(r"\n\s*pin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{(.*?)\n\s*(?:timing|internal_power|\})", body, re.S):
                head = pin.group(2)
                direction = re.search(r"direction\s*:\s*\"?(\w+)", head)
                if not direction:
                    continue
                if direction.group(1) == "input":
                    inputs.append(pin.group(1))
                elif direction.group(1) == "output":
                    function = re.search(r"function\s*:\s*\"([^\"]*)\"", head)
                    pins[pin.group(1)] = function.group(1) if function else None
            cells[cell] = {"inputs": inputs, "outputs": pins, "sequential": bool(re.search(r"\n\s*(ff|latch|clock_gating_integrated_cell)\b", body))}
    return cells


# Turn a Liberty function into a Python expression over masked integers
def compile_function(function):
    tokens = re.findall(r"[A-Za-z_]\w*|[!()*&+|^']|1|0", function)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def parse_or():
        left = parse_xor()
        while peek() in ("+", "|"):
            take()
            left = f"({left} | {parse_xor()})"
        return left

    def parse_xor():
        left = parse_and()
        while peek() == "^":
            take()
            left = f"({left} ^ {parse_and()})"
        return left

    def parse_and():
        left = parse_unary()
        while peek() is not None and peek() not in ("+", "|", "^", ")"):
            if peek() in ("*", "&"):
                take()
            left = f"({left} & {parse_unary()})"
        return left

    def parse_unary():
        token = take()
        if token == "!":
            value = f"(M ^ {parse_unary()})"
        elif token == "(":
            value = parse_or()
            take()
        elif token == "1":
            value = "M"
        elif token == "0":
            value = "0"
        else:
            value = f"v['{token}']"
        while peek() == "'":
            take()
            value = f"(M ^ {value})"
        return value

    return parse_or()


# Split a connection into single nets, most significant first
def split_connection(text):
    text = text.strip()
    if text.startswith("{"):
        return [plain(part) for part in text[1:-1].split(",") if part.strip()]
    return [plain(text)] if text else []


# Drop the escape of a Verilog name, since an escaped simple name is the same
def plain(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


# Read a flat netlist: ports, instances and their pin nets
class Netlist:
    def __init__(self, path):
        with open(path) as handle:
            text = handle.read()
        body = text[text.index(";", text.index("module")) + 1:]
        self.inputs = []
        self.outputs = []
        for kind, width, names in re.findall(r"\n\s*(input|output)\s+(\[\d+:\d+\])?\s*([^;]+);", body):
            for name in names.split(","):
                name = name.strip()
                if width:
                    high, low = (int(x) for x in width[1:-1].split(":"))
                    bits = [f"{name}[{i}]" for i in range(min(high, low), max(high, low) + 1)]
                else:
                    bits = [name]
                (self.inputs if kind == "input" else self.outputs).extend(bits)
        self.instances = {}
        pattern = re.compile(r"\n\s*(\w+)\s+(\\\S+|[\w$]+)\s*\((.*?)\);", re.S)
        for cell, name, pins in pattern.findall(body):
            if cell in ("input", "output", "wire", "assign", "module"):
                continue
            connections = {}
            for pin, net in re.findall(r"\.(\w+)\s*\(((?:[^()]|\([^()]*\))*)\)", pins):
                nets = split_connection(net)
                if len(nets) == 1 and not net.strip().startswith("{"):
                    connections[pin] = nets[0]
                else:
                    for index, single in enumerate(reversed(nets)):
                        connections[f"{pin}[{index}]"] = single
            self.instances[plain(name)] = (cell, connections)


# Simulate a netlist on random signatures of its sources
class Simulation:
    def __init__(self, netlist, cells, width, seed, held, macro_outputs):
        self.netlist = netlist
        self.cells = cells
        self.mask = (1 << width) - 1
        self.values = {}
        self.registers = {}
        self.endpoints = {}
        self.rng_seed = seed
        self.held = held
        self.macro_outputs = macro_outputs
        self.drivers = {}
        self.loads = {}
        self.gates = []
        self.compiled = {}
        for name, (cell, connections) in netlist.instances.items():
            for pin, net in connections.items():
                if self.is_output(cell, pin):
                    self.drivers[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))

    def is_output(self, cell, pin):
        if cell in self.cells:
            return pin in self.cells[cell]["outputs"]
        return pin.split("[")[0] in self.macro_outputs.get(cell, ())

    def kind(self, cell):
        if cell not in self.cells:
            return "macro"
        if cell.startswith("ICG"):
            return "gate"
        if self.cells[cell]["sequential"]:
            return "register"
        return "logic"

    # Give each source a random value by its name, so that two netlists agree
    def source(self, key):
        generator = random.Random(f"{self.rng_seed}:{key}")
        return generator.getrandbits(self.mask.bit_length())

    def run(self, forced=None):
        forced = forced or {}
        values = {}
        for port in self.netlist.inputs:
            values[port] = self.held[port] * self.mask if port in self.held else self.source(("in", port))
        order = []
        for name, (cell, connections) in self.netlist.instances.items():
            kind = self.kind(cell)
            if kind in ("register", "gate", "macro"):
                for pin, net in connections.items():
                    if self.is_output(cell, pin):
                        key = (kind, name, pin)
                        values[net] = forced.get(name, self.source(key))
            else:
                order.append(name)
        # Order the logic by its inputs
        pending = {}
        waiting = {}
        ready = []
        for name in order:
            cell, connections = self.netlist.instances[name]
            need = [net for pin, net in connections.items() if not self.is_output(cell, pin) and net not in values]
            need = [net for net in dict.fromkeys(need) if net in self.drivers]
            pending[name] = len(need)
            for net in need:
                waiting.setdefault(net, []).append(name)
            if not need:
                ready.append(name)
        done = 0
        self.topological = []
        while ready:
            name = ready.pop()
            self.topological.append(name)
            done += 1
            cell, connections = self.netlist.instances[name]
            for pin, function in self.cells[cell]["outputs"].items():
                if pin not in connections:
                    continue
                key = (cell, pin)
                if key not in self.compiled:
                    self.compiled[key] = eval("lambda v, M: " + compile_function(function))
                inputs = {p: values.get(n, 0) for p, n in connections.items() if p in self.cells[cell]["inputs"]}
                for p in self.cells[cell]["inputs"]:
                    inputs.setdefault(p, 0)
                net = connections[pin]
                values[net] = self.compiled[key](inputs, self.mask)
                for follower in waiting.get(net, ()):
                    pending[follower] -= 1
                    if pending[follower] == 0:
                        ready.append(follower)
        if done != len(order):
            raise RuntimeError(f"netlist: {len(order) - done} gates on a loop or undriven")
        self.values = values
        return values

    # The next state of each register, clock-gate enable, macro input and output
    def endpoint_nets(self):
        points = {}
        for name, (cell, connections) in self.netlist.instances.items():
            kind = self.kind(cell)
            if kind == "register":
                points[("D", name)] = connections.get("D")
            elif kind == "gate":
                points[("ENA", name)] = connections.get("ENA")
            elif kind == "macro":
                for pin, net in connections.items():
                    if not self.is_output(cell, pin) and pin != "clk":
                        points[(pin, name)] = net
        for port in self.netlist.outputs:
            points[("out", port)] = port
        return points
