# Signal run planted beside a clock leaf wire

import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "flow"))
import clock_geometry  # noqa: E402

PREFIX = "clock pins coupling"
LAYERS = {"M4": "x", "M5": "y", "M6": "x", "M7": "y"}

# Room left at each end of the clock wire, in DEF units, so that the run lies
# beside the wire only
END_ROOM = 200


def stop(message):
    print(f"{PREFIX}: FAIL {message}", flush=True)
    sys.exit(1)


def say(message):
    print(f"{PREFIX}: {message}", flush=True)


# Read the width and the minimum spacing of each layer from the tech LEF
def read_rules(path, units):
    rules = {}
    layer = None
    with open(path) as lef:
        for line in lef:
            words = line.split("#")[0].split()
            if words[:1] == ["LAYER"] and not line[0].isspace():
                layer = words[1]
            elif words[:1] == ["END"] and len(words) > 1 and words[1] == layer:
                layer = None
            elif layer in LAYERS and len(words) == 3 and words[2] == ";" and words[0] in ("WIDTH", "SPACING"):
                rules.setdefault(layer, {}).setdefault(words[0], round(float(words[1]) * units))
    for layer in LAYERS:
        if set(rules.get(layer, {})) != {"WIDTH", "SPACING"}:
            stop(f"cannot read the width and spacing of {layer} from {path}")
    return rules


# Find the longest straight wire of a clock leaf net on M4 to M7, tapered
# wires aside. A leaf net drives register and SRAM clock pins only, no
# buffer or clock gate. Ties go to the first by name and place, so that every
# run of the case takes the same wire.
def leaf_wire(path):
    masters = {}
    best = None
    section = None
    statement = []
    with open(path) as def_file:
        for line in def_file:
            if line.startswith(("COMPONENTS ", "NETS ")):
                section = line.split()[0]
                continue
            if line.startswith("END NETS"):
                break
            if line.startswith("END "):
                section = None
                continue
            if section is None:
                continue
            statement.append(line)
            if not line.rstrip().endswith(";"):
                continue
            text = "".join(statement)
            statement = []
            words = text.split()
            if section == "COMPONENTS":
                masters[words[1]] = words[2]
                continue
            if "CLOCK" not in words:
                continue
            head = words[:words.index("+")] if "+" in words else words
            pins = [(head[index + 1], head[index + 2]) for index, word in enumerate(head)
                    if word == "(" and index + 3 < len(head) and head[index + 3] == ")"]
            loads = [(instance, pin) for instance, pin in pins if pin != "Y"]
            if len(loads) != len(pins) - 1 or not loads or any(
                    pin.upper() != "CLK" or masters.get(instance, "ICG").startswith("ICG") for instance, pin in loads):
                continue
            for index, word in enumerate(words[:-9]):
                if word not in ("NEW", "ROUTED") or words[index + 1] not in LAYERS or words[index + 2] != "(":
                    continue
                point = words[index + 2:index + 10]
                if point[3] != ")" or point[4] != "(" or point[7] != ")":
                    continue
                x0, y0 = int(point[1]), int(point[2])
                x1 = x0 if point[5] == "*" else int(point[5])
                y1 = y0 if point[6] == "*" else int(point[6])
                layer = words[index + 1]
                if (x0 == x1) == (LAYERS[layer] == "x"):
                    continue
                length = abs(x1 - x0) + abs(y1 - y0)
                key = (-length, words[1], layer, x0, y0)
                if best is None or key < best[0]:
                    best = (key, words[1], layer, min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))
    if best is None:
        stop(f"no straight M4 to M7 wire of a clock leaf net in {path}")
    return best[1:]


def plant(def_path, lef_path, net, length_um, out_path):
    units = None
    with open(def_path) as def_file:
        for line in def_file:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
                break
    if units is None:
        stop(f"cannot read the units of {def_path}")
    rules = read_rules(lef_path, units)
    clock, layer, x0, y0, x1, y1 = leaf_wire(def_path)
    length = round(float(length_um) * units)
    width = rules[layer]["WIDTH"]
    offset = width + rules[layer]["SPACING"]
    span = (x1 - x0) if LAYERS[layer] == "x" else (y1 - y0)
    if length <= 0 or length > span - 2 * END_ROOM:
        stop(f"a run of {length_um} um does not fit beside the {span / units:.3f} um wire of {clock} on {layer}")

    # Centre the run on the clock wire, one minimum spacing from its edge
    if LAYERS[layer] == "x":
        middle = (x0 + x1) // 2
        start, end = (middle - length // 2, y0 + offset), (middle - length // 2 + length, "*")
    else:
        middle = (y0 + y1) // 2
        start, end = (x0 + offset, middle - length // 2), ("*", middle - length // 2 + length)
    wire = f"      NEW {layer} ( {start[0]} {start[1]} ) ( {end[0]} {end[1]} )"
    say(f"net {net} gets a run of {length / units:.3f} um on {layer}, {rules[layer]['SPACING'] / units:.3f} um "
        f"beside the {span / units:.3f} um wire of clock net {clock} at ({x0 / units:.3f} {y0 / units:.3f}): "
        f"{wire.strip()}")

    planted = False
    with open(def_path) as source, open(out_path, "w") as out:
        inside = False
        nets = False
        for line in source:
            if line.startswith(("NETS ", "END NETS")):
                nets = line.startswith("NETS ")
            if nets and line.startswith("    - ") and line.split()[1] == net:
                inside = True
                routed = False
            if inside:
                routed = routed or "+ ROUTED" in line
                if line.rstrip().endswith(";"):
                    if not routed:
                        stop(f"net {net} has no routing to add the run to")
                    line = line.rstrip()[:-1].rstrip() + "\n" + wire + " ;\n"
                    inside = False
                    planted = True
            out.write(line)
    if not planted:
        stop(f"no net {net} in {def_path}")
    return clock


def read_latencies(path):
    latencies = {}
    with open(path) as table:
        lines = table.read().splitlines()
    if not lines or lines[0] != "pin\tkind\tlatency_ps\tfrom_mean_ps":
        stop(f"cannot read {path}: no header")
    for line in lines[1:]:
        fields = line.split("\t")
        if len(fields) != 4:
            stop(f"cannot read {path}: the line '{line}'")
        latencies[fields[0]] = float(fields[2])
    return latencies


# Choose the run's length from the probe: its coupling per um in the
# extraction, and the move per fF that it gave the most affected pin. The run
# must move that pin by TARGET of the budget at one times the coupling, with
# the revision's own move at the pin counted, so that at twice the coupling
# it moves by about twice that and exceeds the budget.
TARGET = 0.7


def length(base_dir, revision_dir, probe_dir, net, probe_um, budget):
    with open(os.path.join(probe_dir, "clock.txt")) as text:
        clock = text.read().strip()
    files = ("clock_latency.tsv", "clock_latency_x2.tsv")
    base = {name: read_latencies(os.path.join(base_dir, name)) for name in files}
    revision = {name: read_latencies(os.path.join(revision_dir, name)) for name in files}
    probe = read_latencies(os.path.join(probe_dir, files[0]))
    coupling = clock_geometry.read_coupling(os.path.join(probe_dir, "clock_report.spef"), {clock})
    probe_ff = coupling.get(clock, {}).get(net, 0.0)
    if probe_ff <= 0:
        stop(f"the probe's SPEF holds no coupling between {clock} and {net}")
    moved = {name: probe[name] - revision[files[0]][name] for name in probe if name in revision[files[0]]}
    pin = max(sorted(moved), key=lambda name: moved[name])
    if moved[pin] <= 0:
        stop("the probe moved no clock pin")
    own = revision[files[0]][pin] - base[files[0]][pin]
    own_doubled = revision[files[1]][pin] - base[files[1]][pin]
    per_um = probe_ff / probe_um
    per_ff = moved[pin] / probe_ff
    run_um = (TARGET * budget - own) / (per_ff * per_um)
    say(f"probe of {probe_um:.3f} um: {probe_ff:.4f} fF of coupling between {net} and {clock}, "
        f"{per_um:.5f} fF per um")
    say(f"pin {pin} later by {moved[pin]:.3f} ps in the probe, {per_ff:.4f} ps per fF")
    say(f"the revision itself moves the pin by {own:+.3f} ps, {own_doubled:+.3f} ps at twice the coupling")
    say(f"run length ({TARGET} x {budget} ps {-own:+.3f} ps) / ({per_ff:.4f} ps per fF x {per_um:.5f} fF per um) "
        f"= {run_um:.3f} um, for a move of about {TARGET * budget:.3f} ps at one times the coupling and "
        f"{own_doubled + 2 * (TARGET * budget - own):.3f} ps at twice")


def main():
    if len(sys.argv) == 7 and sys.argv[1] == "plant":
        clock = plant(*sys.argv[2:])
        with open(os.path.join(os.path.dirname(sys.argv[6]), "clock.txt"), "w") as out:
            out.write(f"{clock}\n")
    elif len(sys.argv) == 8 and sys.argv[1] == "length":
        length(*sys.argv[2:6], float(sys.argv[6]), float(sys.argv[7]))
    else:
        sys.exit("usage: clock_pins_coupling.py plant DEF TECH_LEF NET LENGTH_UM OUT_DEF\n"
                 "       clock_pins_coupling.py length BASE_DIR REVISION_DIR PROBE_DIR NET PROBE_UM BUDGET_PS")


if __name__ == "__main__":
    main()
