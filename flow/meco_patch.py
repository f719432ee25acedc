# Functional patch of the metal-only revision
#
# Compares the base's final netlist with the netlist synthesized from the
# patched RTL by random signatures, finds the nets whose loads must take a new
# signal and copies that signal's cone from the patched netlist. Registers,
# macros and ports match by name. The patched netlist's new registers go onto
# spare flops, and the copied gates are written in the spare cells' kinds.

import argparse
import copy
import heapq
import json
import re

from meco_netlist import Netlist, Simulation, compile_function, read_cell_functions
from meco_map import map_gates

MACRO_OUTPUTS = {"fakeram_256x64": {"rd_out"}, "fakeram_256x128": {"rd_out"}}
SPARE_FLOP = "SDFHx1_ASAP7_75t_L"
MAX_CONE = 12


def drive_of(cell):
    """Drive strength from a cell name, such as 4 for INVx4 or 0.67 for
    HB3xp67, and 1 where the name gives none."""
    match = re.search(r"x(p?)(\d+)[a-z]*_ASAP7", cell)
    if not match:
        return 1.0
    return float("0." + match.group(2)) if match.group(1) else float(match.group(2))


def log(message):
    print(f"meco patch: {message}", flush=True)


class Patch:
    def __init__(self, base, patched, cells, width, seed):
        self.cells = cells
        self.base = base
        self.patched = patched
        held = {"scan_en": 0}
        self.sim_base = Simulation(base, cells, width, seed, held, MACRO_OUTPUTS)
        self.sim_patched = Simulation(patched, cells, width, seed, held, MACRO_OUTPUTS)
        self.mask = self.sim_base.mask
        base_registers = {n for n, (c, _) in base.instances.items() if self.sim_base.kind(c) == "register"}
        self.new_registers = sorted(n for n, (c, _) in patched.instances.items()
                                    if self.sim_patched.kind(c) == "register" and n not in base_registers)
        self.value_base = self.sim_base.run()
        self.value_off = self.sim_patched.run(forced={n: self.mask for n in self.new_registers})
        self.value_new = self.sim_patched.run()
        self.position = {name: index for index, name in enumerate(self.sim_base.topological)}
        self.gates = []
        self.flops = []
        self.realized = {}

    # Pair the endpoints of both netlists and check that only the off bits differ
    def compare_endpoints(self):
        ends_base = self.sim_base.endpoint_nets()
        ends_new = self.sim_patched.endpoint_nets()
        self.endpoints = {}
        changed = 0
        for key, net in ends_new.items():
            if key[0] == "D" and key[1] in self.new_registers:
                continue
            if key[0] == "out" and key[1].startswith("scan_out"):
                continue
            if key not in ends_base:
                raise SystemExit(f"meco patch: endpoint {key} of the patched netlist is not in the base")
            base_net = ends_base[key]
            if self.value_base.get(base_net) != self.value_off.get(net):
                raise SystemExit(f"meco patch: {key} differs with the off bits clear")
            pin = ("PORT", key[1]) if key[0] == "out" else (key[1], key[0])
            self.endpoints[key] = (base_net, self.value_new[net], pin)
            if self.value_base.get(base_net) != self.value_new[net]:
                changed += 1
        self.endpoint_pins = {}
        for key, (base_net, _, _) in self.endpoints.items():
            self.endpoint_pins.setdefault(base_net, []).append(key)
        log(f"{len(self.endpoints)} endpoints compared, {changed} change with the off bits set")
        return changed

    # List the patched nets that equal a base net with the off bits clear
    def index_variants(self):
        by_value = {}
        for net, value in self.value_new.items():
            off = self.value_off.get(net)
            if off is not None and off != value:
                by_value.setdefault(off, {}).setdefault(value, net)
        self.variants = {}
        for net, value in self.value_base.items():
            if value in by_value:
                self.variants[net] = list(by_value[value].values())
        # Of equal nets, take the one with the most drive for each load, so
        # that new loads land where the drive has room. Counting loads alone
        # once put a long wire on an INVx1 in the reset tree, 76 ps late.
        self.base_by_value = {}
        for net, value in self.value_base.items():
            if value in (0, self.mask) or net.startswith("spare_"):
                continue
            loads = len(self.sim_base.loads.get(net, ()))
            driver = self.sim_base.drivers.get(net)
            drive = drive_of(self.base.instances[driver[0]][0]) if driver else 1.0
            rank = (drive / (loads + 1), -loads, net)
            if value not in self.base_by_value or rank > self.base_by_value[value][1]:
                self.base_by_value[value] = (net, rank)
        self.base_by_value = {value: net for value, (net, _) in self.base_by_value.items()}
        log(f"{len(self.variants)} base nets have a variant in the patched netlist")

    def value_at(self, values, net, pin):
        if pin in values:
            return values[pin]
        return values.get(net, self.value_base.get(net))

    def mismatches(self, values):
        return sum(1 for net, target, pin in self.endpoints.values() if self.value_at(values, net, pin) != target)

    # Propagate new values on some nets through the base's logic
    def propagate(self, overlay, changes):
        values = dict(overlay)
        values.update(changes)
        queue = []
        queued = set()

        def push_loads(net):
            for name, pin in self.sim_base.loads.get(net, ()):
                if name in self.position and name not in queued:
                    queued.add(name)
                    heapq.heappush(queue, (self.position[name], name))

        for net in changes:
            if isinstance(net, tuple):
                if net[0] in self.position and net[0] not in queued:
                    queued.add(net[0])
                    heapq.heappush(queue, (self.position[net[0]], net[0]))
            else:
                push_loads(net)
        while queue:
            _, name = heapq.heappop(queue)
            cell, connections = self.base.instances[name]
            inputs = {p: self.value_at(values, n, (name, p)) or 0 for p, n in connections.items() if p in self.cells[cell]["inputs"]}
            for p in self.cells[cell]["inputs"]:
                inputs.setdefault(p, 0)
            for pin in self.cells[cell]["outputs"]:
                if pin not in connections:
                    continue
                net = connections[pin]
                if net in changes:
                    continue
                value = self.sim_base.compiled[(cell, pin)](inputs, self.mask)
                if value != values.get(net, self.value_base.get(net)):
                    values[net] = value
                    push_loads(net)
        return values

    # Replace nets, nearest the registers first, while that removes differences
    def search(self):
        overlay = {}
        chosen = {}
        remaining = self.mismatches(overlay)
        cone = self.fan_in([b for b, t, p in self.endpoints.values() if self.value_base.get(b) != t])
        log(f"{len(cone)} nets in the fan-in of the differing endpoints")
        order = sorted(self.variants, key=lambda n: self.position.get(self.sim_base.drivers.get(n, ("", ""))[0], -1))
        for net in order:
            if remaining == 0:
                break
            if net not in cone:
                continue
            whole = self.try_variants(overlay, remaining, net, net)
            # Try the loads one at a time too, for a net that serves both ports
            single = None
            pins = self.loads_of(net)
            if len(pins) > 1:
                trial, count, picks = overlay, remaining, {}
                for pin in pins:
                    best = self.try_variants(trial, count, net, pin)
                    if best:
                        count, variant, trial = best
                        picks[pin] = variant
                if picks:
                    single = (count, picks, trial)
            if single and (not whole or single[0] < whole[0]):
                remaining, picks, overlay = single
                chosen.update(picks)
                log(f"replace {net} at {len(picks)} of its {len(pins)} loads: {remaining} differences left")
            elif whole:
                remaining, variant, overlay = whole
                chosen[net] = variant
                log(f"replace {net} by the patched {variant}: {remaining} differences left")
        if remaining:
            for key, (base_net, target, pin) in self.endpoints.items():
                if self.value_at(overlay, base_net, pin) != target:
                    log(f"still differs: {key} on {base_net}")
            raise SystemExit(f"meco patch: {remaining} endpoints still differ after {len(chosen)} replacements")
        self.overlay = overlay
        return chosen

    # Value that a net carries after the replacements, from its own driver
    # An earlier rewire upstream can change a net that a later replacement reads, so the base value would be stale.
    def physical(self, net):
        driver = self.sim_base.drivers.get(net)
        if driver is None or driver[0] not in self.position:
            return self.value_base[net]
        name, pin = driver
        cell, connections = self.base.instances[name]
        inputs = {p: self.value_at(self.overlay, n, (name, p)) or 0 for p, n in connections.items()
                  if p in self.cells[cell]["inputs"]}
        for p in self.cells[cell]["inputs"]:
            inputs.setdefault(p, 0)
        return self.sim_base.compiled[(cell, pin)](inputs, self.mask)

    def fan_in(self, nets):
        seen = set(nets)
        stack = list(nets)
        while stack:
            net = stack.pop()
            driver = self.sim_base.drivers.get(net)
            if driver is None or driver[0] not in self.position:
                continue
            cell, connections = self.base.instances[driver[0]]
            for pin, source in connections.items():
                if pin in self.cells[cell]["inputs"] and source not in seen:
                    seen.add(source)
                    stack.append(source)
        return seen

    def loads_of(self, net):
        pins = [tuple(load) for load in self.sim_base.loads.get(net, ())]
        if net in self.base.outputs:
            pins.append(("PORT", net))
        return pins

    # Find the variant of a net, or of one load pin, that removes most differences
    def try_variants(self, overlay, remaining, net, where):
        best = None
        for variant in self.variants[net]:
            values = self.propagate(overlay, {where: self.value_new[variant]})
            count = self.mismatches(values)
            if count >= remaining or (best and count >= best[0]):
                continue
            broken = any(self.value_at(values, b, p) != t and self.value_at(overlay, b, p) == t
                         for b, t, p in self.endpoints.values())
            if not broken:
                best = (count, variant, values)
        return best

    # Give a net its new value by one gate on the old value and a new register
    def local_form(self, net, target):
        old = self.physical(net)
        for register in self.new_registers:
            output = self.sim_patched.netlist.instances[register][1]["QN"]
            flop = self.realize(output)
            inverted = self.mask ^ self.value_new[output]
            for kind, function in (("AND2", lambda a, b: a & b), ("OR2", lambda a, b: a | b),
                                   ("NAND2", lambda a, b: self.mask ^ (a & b)), ("NOR2", lambda a, b: self.mask ^ (a | b))):
                if function(old, self.value_new[output]) == target:
                    return self.local_gate(kind, net, flop)
                if function(old, inverted) == target:
                    return self.local_gate(kind, net, self.local_gate("INV", flop))
        return None

    def local_gate(self, kind, *inputs):
        functions = {"AND2": "(A * B)", "OR2": "(A + B)", "NAND2": "!(A * B)", "NOR2": "!(A + B)", "INV": "!A"}
        pins = ["A", "B"][:len(inputs)]
        output = f"meco_n{len(self.gates) + 1}"
        self.gates.append({"source": "local", "cell": kind, "function": functions[kind],
                           "inputs": dict(zip(pins, inputs)), "output": output})
        return output

    # Copy a patched net's cone down to nets that the base already has
    def realize(self, net, depth=0):
        value = self.value_new[net]
        if value in self.realized:
            return self.realized[value]
        if value in self.base_by_value:
            return self.base_by_value[value]
        if depth > MAX_CONE:
            raise SystemExit(f"meco patch: the cone of {net} is deeper than {MAX_CONE} gates")
        name, pin = self.sim_patched.drivers[net]
        cell, connections = self.patched.instances[name]
        if name in self.new_registers:
            output = "meco_" + name.split("$")[0].replace(".", "_").replace("[", "_").replace("]", "")
            self.realized[value] = output
            data = self.realize(connections["D"], depth + 1)
            self.flops.append({"register": name, "cell": SPARE_FLOP, "inputs": {"D": data}, "outputs": {"QN": output}})
            return output
        if self.sim_patched.kind(cell) != "logic":
            raise SystemExit(f"meco patch: {net} comes from {cell} {name}, which the base lacks")
        inputs = {p: self.realize(connections[p], depth + 1) for p in self.cells[cell]["inputs"] if p in connections}
        output = f"meco_n{len(self.gates) + 1}"
        self.realized[value] = output
        self.gates.append({"source": name, "cell": cell, "function": self.cells[cell]["outputs"][pin],
                           "inputs": inputs, "output": output})
        return output


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True)
    parser.add_argument("--patched", required=True)
    parser.add_argument("--lib-dir", required=True)
    parser.add_argument("--out")
    parser.add_argument("--check", help="only check a written patch against the patched netlist")
    parser.add_argument("--width", type=int, default=4096)
    args = parser.parse_args()

    # Read both netlists
    cells = read_cell_functions(args.lib_dir)
    base = Netlist(args.base)
    patched = Netlist(args.patched)
    log(f"base {len(base.instances)} instances, patched {len(patched.instances)}, {len(cells)} cell functions")

    # Check a patch that was written before
    if args.check:
        with open(args.check) as handle:
            written = json.load(handle)
        failures = check(base, patched, cells, args.width, written["gates"], written["flops"], written["rewire"])
        if failures:
            raise SystemExit(f"meco patch: FAIL, {failures} endpoints differ after the patch")
        log("PASS, the patched base equals the patched netlist at every endpoint")
        return

    # Find the nets to replace
    patch = Patch(base, patched, cells, args.width, seed=1)
    log(f"new registers: {', '.join(patch.new_registers)}")
    patch.compare_endpoints()
    patch.index_variants()
    chosen = patch.search()

    # Copy the new logic and move the loads
    rewire = []
    for register in patch.new_registers:
        patch.realize(patched.instances[register][1]["QN"])
    for where, variant in chosen.items():
        net = where if not isinstance(where, tuple) else base.instances[where[0]][1][where[1]]
        source = patch.local_form(net, patch.value_new[variant]) or patch.realize(variant)
        pins = [where] if isinstance(where, tuple) else patch.loads_of(where)
        for name, pin in pins:
            if name == "PORT":
                raise SystemExit(f"meco patch: output {pin} would need a new driver")
            rewire.append({"inst": name, "pin": pin, "net": source})
    log(f"{len(chosen)} nets replaced, {len(rewire)} pins rewired, {len(patch.gates)} gates copied, "
        f"{len(patch.flops)} registers added")

    # Write the copied gates in the spare kinds
    gates, names = map_gates(patch.gates)
    for flop in patch.flops:
        flop["inputs"] = {p: names.get(n, n) for p, n in flop["inputs"].items()}
    for item in rewire:
        item["net"] = names.get(item["net"], item["net"])
    used = {n for g in gates for n in g["inputs"].values()} | {n for f in patch.flops for n in f["inputs"].values()}
    used |= {item["net"] for item in rewire}
    gates = [g for g in gates if g["outputs"]["Y"] in used]
    for gate in gates:
        log(f"gate {gate['kind']} {gate['inputs']} -> {gate['outputs']['Y']}")
    for flop in patch.flops:
        log(f"flop {flop['register']} D {flop['inputs']['D']} -> {flop['outputs']['QN']}")
    for item in rewire:
        log(f"rewire {item['inst']}/{item['pin']} -> {item['net']}")

    # Check the patched base against the patched netlist on other signatures
    failures = check(base, patched, cells, args.width, gates, patch.flops, rewire)
    if failures:
        raise SystemExit(f"meco patch: FAIL, {failures} endpoints differ after the patch")
    log("the patched base equals the patched netlist at every endpoint on a second set of signatures")
    with open(args.out, "w") as handle:
        json.dump({"flops": patch.flops, "gates": gates, "rewire": rewire}, handle, indent=1)
    log(f"wrote {args.out}")


# Apply the patch to the base netlist and compare every endpoint again
def check(base, patched, cells, width, gates, flops, rewire):
    edited = copy.deepcopy(base)
    for item in rewire:
        edited.instances[item["inst"]][1][item["pin"]] = item["net"]
    for index, gate in enumerate(gates):
        edited.instances[f"meco_gate{index}"] = (gate["cell"], dict(gate["inputs"], **gate["outputs"]))
    for flop in flops:
        edited.instances[flop["register"]] = (flop["cell"], {"D": flop["inputs"]["D"], "QN": flop["outputs"]["QN"],
                                                             "CLK": "clk", "SE": "scan_en", "SI": "scan_en"})
    sims = [Simulation(n, cells, width, 2, {"scan_en": 0}, MACRO_OUTPUTS) for n in (edited, patched)]
    values = [sim.run() for sim in sims]
    ends = [sim.endpoint_nets() for sim in sims]
    failures = 0
    for key, net in ends[1].items():
        if key[0] == "out" and key[1].startswith("scan_out"):
            continue
        if key not in ends[0] or values[0].get(ends[0][key]) != values[1].get(net):
            log(f"differs after the patch: {key}")
            failures += 1
    return failures


if __name__ == "__main__":
    main()
