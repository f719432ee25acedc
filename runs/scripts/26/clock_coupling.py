"""Clock net coupling trace"""

import argparse
import collections
import sys

from def_nets import read_nets, wire_boxes
from rcx_reach import read_tables, reach
from spef_caps import read_caps

LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9"]
PITCH = {"M1": 36, "M2": 36, "M3": 36, "M4": 48, "M5": 48, "M6": 64, "M7": 64, "M8": 80, "M9": 80}
SPACING = {"M1": 18, "M2": 18, "M3": 18, "M4": 24, "M5": 24, "M6": 32, "M7": 32, "M8": 40, "M9": 40}
WINDOW_TRACKS = 10
CAP_STEP = 0.01
REACH = {f"M{metal}": round(1000 * ends[1]) for metal, ends in reach(read_tables()).items()}


def read_table(path):
    with open(path) as file:
        lines = file.read().splitlines()
    header = lines[0].split("\t")
    return [dict(zip(header, line.split("\t"))) for line in lines[1:]]


def side_runs(clock_boxes, other_boxes):
    """Sum the same-layer runs side by side, by layer and edge spacing (DEF units)."""
    runs = collections.Counter()
    for layer, x1, y1, x2, y2 in clock_boxes:
        window = WINDOW_TRACKS * PITCH[layer]
        for other_layer, u1, v1, u2, v2 in other_boxes:
            if other_layer != layer:
                continue
            along_x = min(x2, u2) - max(x1, u1)
            along_y = min(y2, v2) - max(y1, v1)
            gap_y = max(v1 - y2, y1 - v2)
            gap_x = max(u1 - x2, x1 - u2)
            if along_x > 0 and 0 < gap_y <= window:
                runs[(layer, gap_y)] += along_x
            elif along_y > 0 and 0 < gap_x <= window:
                runs[(layer, gap_x)] += along_y
    return runs


def crossings(clock_boxes, other_boxes):
    """Count the wires of another net that cross a clock wire one or two layers away."""
    counts = collections.Counter()
    for layer, x1, y1, x2, y2 in clock_boxes:
        level = LAYERS.index(layer)
        for other_layer, u1, v1, u2, v2 in other_boxes:
            step = LAYERS.index(other_layer) - level
            if step == 0 or abs(step) > 2:
                continue
            if min(x2, u2) > max(x1, u1) and min(y2, v2) > max(y1, v1):
                counts[(layer, other_layer)] += 1
    return counts


def bounding(boxes, margin):
    if not boxes:
        return None
    return (min(b[1] for b in boxes) - margin, min(b[2] for b in boxes) - margin,
            max(b[3] for b in boxes) + margin, max(b[4] for b in boxes) + margin)


def near(first, second):
    return first and second and first[0] <= second[2] and second[0] <= first[2] \
        and first[1] <= second[3] and second[1] <= first[3]


def describe_runs(runs):
    parts = []
    for (layer, gap), length in sorted(runs.items()):
        parts.append(f"{layer} s={gap / 1000:.3f} um ({gap / SPACING[layer]:.1f}x) L={length / 1000:.2f} um")
    return "; ".join(parts)


def describe_crossings(counts):
    return "; ".join(f"{a}x{b} {n}" for (a, b), n in sorted(counts.items()))


def adjacent(cross):
    return sum(n for (a, b), n in cross.items() if abs(LAYERS.index(a) - LAYERS.index(b)) == 1)


def main():
    parser = argparse.ArgumentParser(description="Trace clock pin moves to coupling of changed nets")
    parser.add_argument("--base-def", required=True)
    parser.add_argument("--layout-def", required=True)
    parser.add_argument("--base-run", required=True, help="folder with layout.spef, tree_nets.tsv, tree_pins.tsv")
    parser.add_argument("--layout-run", required=True)
    parser.add_argument("--changed", required=True, help="net list written by def_compare.py")
    parser.add_argument("--out", required=True)
    parser.add_argument("--paths", type=int, default=10, help="register pins to break down by stage")
    parser.add_argument("--also", default="", help="break down the register pins whose names hold this too")
    args = parser.parse_args()

    # Read the clock trees and the changed nets
    tree = {row["net"]: row for row in read_table(f"{args.base_run}/tree_nets.tsv")}
    layout_tree = {row["net"]: row for row in read_table(f"{args.layout_run}/tree_nets.tsv")}
    if set(tree) != set(layout_tree) or any(tree[n]["driver"] != layout_tree[n]["driver"] for n in tree):
        sys.exit("clock coupling: FAIL the two clock trees differ in nets or drivers")
    changed = {row["net"] for row in read_table(args.changed)}
    if changed & set(tree):
        sys.exit(f"clock coupling: FAIL clock nets among the changed nets: {sorted(changed & set(tree))[:5]}")
    print(f"clock coupling: {len(tree)} clock nets, {len(changed)} changed nets", flush=True)

    # Read the parasitics of the clock nets on both layouts
    before = read_caps(f"{args.base_run}/layout.spef", keep=set(tree))
    after = read_caps(f"{args.layout_run}/layout.spef", keep=set(tree))
    missing = [n for n in tree if n not in before or n not in after]
    if missing:
        sys.exit(f"clock coupling: FAIL no parasitics for clock nets {missing[:5]}")
    print("clock coupling: parasitics read", flush=True)

    # Read the wires of both layouts
    base_nets = read_nets(args.base_def)
    layout_nets = read_nets(args.layout_def)
    print("clock coupling: wires read", flush=True)

    # List every non-clock net that each clock net couples to
    with open(f"{args.out}/couplings.tsv", "w") as file:
        file.write("clock_net\tother_net\tchanged\tcc_before_fF\tcc_after_fF\n")
        for name in tree:
            old, new = before[name], after[name]
            for other in sorted(set(old.coupling) | set(new.coupling)):
                if other in tree:
                    continue
                file.write(f"{name}\t{other}\t{'yes' if other in changed else 'no'}"
                           f"\t{old.coupling.get(other, 0.0):.4f}\t{new.coupling.get(other, 0.0):.4f}\n")

    # Compare every clock net and find the changed nets beside it
    clock_rows = []
    aggressor_rows = []
    layer_share = collections.defaultdict(lambda: [0.0, 0, 0])
    for name in tree:
        old, new = before[name], after[name]
        to_changed = sum(new.coupling.get(o, 0.0) - old.coupling.get(o, 0.0) for o in changed)
        row = {"net": name, "before": old, "after": new, "to_changed": to_changed,
               "to_others": new.coupled() - old.coupled() - to_changed, "largest": "", "crossed": [0, 0]}
        clock_rows.append(row)
        if abs(new.total - old.total) < CAP_STEP:
            continue
        clock_boxes = wire_boxes(base_nets[name], patches=False)
        area = bounding(clock_boxes, WINDOW_TRACKS * 80)
        largest = 0.0
        for other in sorted(changed):
            cc_old = old.coupling.get(other, 0.0)
            cc_new = new.coupling.get(other, 0.0)
            found = []
            for nets in (base_nets, layout_nets):
                net = nets.get(other)
                boxes = wire_boxes(net, patches=False) if net else []
                if not near(area, bounding(boxes, 0)):
                    found.append((collections.Counter(), collections.Counter()))
                    continue
                found.append((side_runs(clock_boxes, boxes), crossings(clock_boxes, boxes)))
            if not any(runs or cross for runs, cross in found) and cc_old == 0.0 and cc_new == 0.0:
                continue
            row["crossed"][0] += adjacent(found[0][1])
            row["crossed"][1] += adjacent(found[1][1])

            # Give the coupling change to the layer of the closest long run
            runs_after = {key: length for key, length in found[1][0].items() if key[1] < REACH[key[0]]}
            if runs_after:
                layer, gap = max(runs_after, key=lambda key: runs_after[key] * SPACING[key[0]] / key[1])
                share = layer_share[layer]
                share[0] += cc_new - cc_old
                share[1] += sum(length for key, length in runs_after.items() if key[0] == layer)
                share[2] += sum(length for key, length in runs_after.items()
                                if key[0] == layer and key[1] == SPACING[layer])
                if cc_new - cc_old > largest:
                    largest = cc_new - cc_old
                    row["largest"] = f"{other} {layer} s={gap / 1000:.3f}"
            for label, (runs, cross) in zip(("before", "after"), found):
                if runs or cross:
                    aggressor_rows.append((name, other, label, cc_old, cc_new, describe_runs(runs),
                                           describe_crossings(cross)))
            if not any(runs or cross for runs, cross in found):
                aggressor_rows.append((name, other, "-", cc_old, cc_new, "", ""))

    # Write the clock nets, the aggressors and the share of each layer
    with open(f"{args.out}/clock_nets.tsv", "w") as file:
        file.write("net\ttotal_before_fF\ttotal_after_fF\tdelta_fF\tground_before_fF\tground_after_fF"
                   "\tcoupling_before_fF\tcoupling_after_fF\tdelta_cc_changed_fF\tdelta_cc_others_fF"
                   "\tlargest_aggressor\tcrossings_before\tcrossings_after\n")
        for row in sorted(clock_rows, key=lambda r: -abs(r["after"].total - r["before"].total)):
            old, new = row["before"], row["after"]
            file.write(f"{row['net']}\t{old.total:.4f}\t{new.total:.4f}\t{new.total - old.total:+.4f}"
                       f"\t{old.ground:.4f}\t{new.ground:.4f}\t{old.coupled():.4f}\t{new.coupled():.4f}"
                       f"\t{row['to_changed']:+.4f}\t{row['to_others']:+.4f}\t{row['largest']}"
                       f"\t{row['crossed'][0]}\t{row['crossed'][1]}\n")
    with open(f"{args.out}/layers.tsv", "w") as file:
        file.write("layer\tdelta_cc_fF\trun_within_reach_um\trun_at_minimum_spacing_um\n")
        for layer, (cc, run, tight) in sorted(layer_share.items()):
            file.write(f"{layer}\t{cc:+.4f}\t{run / 1000:.2f}\t{tight / 1000:.2f}\n")
    with open(f"{args.out}/aggressors.tsv", "w") as file:
        file.write("clock_net\taggressor\twires\tcc_before_fF\tcc_after_fF\tside_runs\tcrossings\n")
        for row in aggressor_rows:
            file.write(f"{row[0]}\t{row[1]}\t{row[2]}\t{row[3]:.4f}\t{row[4]:.4f}\t{row[5]}\t{row[6]}\n")
    deltas = [r["after"].total - r["before"].total for r in clock_rows]
    print(f"clock coupling: {sum(abs(d) >= CAP_STEP for d in deltas)} clock nets changed by {CAP_STEP} fF or more,"
          f" {sum(deltas):+.2f} fF in all, {len({r[1] for r in aggressor_rows})} changed nets beside them")

    # Trace each clock pin back to the clock port
    pins = {row["pin"]: row for row in read_table(f"{args.base_run}/tree_pins.tsv")}
    layout_pins = {row["pin"]: row for row in read_table(f"{args.layout_run}/tree_pins.tsv")}
    driver_of = {net: row["driver"] for net, row in tree.items()}
    driver_cells = {driver.rsplit("/", 1)[0] for driver in driver_of.values() if "/" in driver}
    input_of = {}
    for pin, row in pins.items():
        if row["direction"] == "in":
            input_of.setdefault(pin.rsplit("/", 1)[0], pin)
    sinks = [pin for pin, row in pins.items() if row["direction"] == "in" and pin.rsplit("/", 1)[0] not in driver_cells]

    def shift(pin):
        return float(layout_pins[pin]["arrival_ps"]) - float(pins[pin]["arrival_ps"])

    def stages(pin):
        """Give each stage from the clock port down to a pin, with its changes."""
        found = []
        step = pin
        while step:
            net = pins[step]["net"]
            driver = driver_of[net]
            cell_input = input_of.get(driver.rsplit("/", 1)[0]) if "/" in driver else None
            found.append({"net": net, "driver": driver, "delta": after[net].total - before[net].total,
                          "cell": shift(driver) - shift(cell_input) if cell_input else 0.0,
                          "wire": shift(step) - shift(driver) if "/" in driver else shift(step),
                          "slew_before": pins[cell_input]["slew_ps"] if cell_input else "",
                          "slew_after": layout_pins[cell_input]["slew_ps"] if cell_input else ""})
            step = cell_input
        return list(reversed(found))

    # Write the shift of every register and SRAM clock pin with its leaf net
    with open(f"{args.out}/pins.tsv", "w") as file:
        file.write("pin\tshift_ps\tleaf_net\tleaf_driver\tleaf_delta_fF\tleaf_cell_ps\tleaf_wire_ps\tupstream_ps"
                   "\tnets_changed_on_path\n")
        for pin in sinks:
            path = stages(pin)
            leaf = path[-1]
            changed_nets = " ".join(f"{s['net']}:{s['delta']:+.2f}" for s in path if abs(s["delta"]) >= CAP_STEP)
            file.write(f"{pin}\t{shift(pin):+.3f}\t{leaf['net']}\t{leaf['driver']}\t{leaf['delta']:+.4f}"
                       f"\t{leaf['cell']:+.3f}\t{leaf['wire']:+.3f}\t{shift(pin) - leaf['cell'] - leaf['wire']:+.3f}"
                       f"\t{changed_nets}\n")
    moved = [pin for pin in sinks if abs(round(float(layout_pins[pin]["arrival_ps"]), 1)
                                         - round(float(pins[pin]["arrival_ps"]), 1)) > 0.1 + 1e-9]
    worst = max(sinks, key=lambda pin: abs(shift(pin)))
    print(f"clock coupling: {len(moved)} of {len(sinks)} clock pins moved by more than 0.1 ps, "
          f"most {shift(worst):+.2f} ps at {worst}")

    # Break the shift of the most moved register pins down by stage
    registers = [pin for pin in sinks if pin.endswith("/CLK")]
    chosen = sorted(registers, key=lambda pin: -abs(shift(pin)))[:args.paths]
    chosen += [pin for pin in registers if args.also and args.also in pin and pin not in chosen]
    with open(f"{args.out}/paths.tsv", "w") as file:
        file.write("register_pin\tshift_ps\tstage\tnet\tdriver\tdelta_fF\tcell_ps\twire_ps"
                   "\tslew_in_before_ps\tslew_in_after_ps\n")
        for pin in chosen:
            for index, stage in enumerate(stages(pin)):
                file.write(f"{pin}\t{shift(pin):+.3f}\t{index}\t{stage['net']}\t{stage['driver']}"
                           f"\t{stage['delta']:+.4f}\t{stage['cell']:+.3f}\t{stage['wire']:+.3f}"
                           f"\t{stage['slew_before']}\t{stage['slew_after']}\n")
    print(f"clock coupling: results in {args.out}")


if __name__ == "__main__":
    main()
