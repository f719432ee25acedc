#!/usr/bin/env python3
"""Table of the levels of two clock paths, with the wires of their nets."""
import argparse
import csv


def parse_args():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("paths", help="paths.tsv of skew_trace.tcl")
    parser.add_argument("wires", help="output of net_wires.py")
    return parser.parse_args()


def layers(entry):
    named = [(layer, float(entry[layer])) for layer in ("M2", "M3", "M4", "M5", "M6", "M7") if layer in entry]
    return " ".join(f"{layer} {length:.0f}" for layer, length in named if length >= 0.5)


def main():
    args = parse_args()
    wires = {row["net"]: row for row in csv.DictReader(open(args.wires), delimiter="\t")}
    rows = []
    for level in csv.DictReader(open(args.paths), delimiter="\t"):
        net = level["net"].replace("\\", "")
        wire = wires[net]
        rule = {"CTS_NDR_0": "tree", "clock_leaf_spacing": "leaf", "-": "none"}.get(level["ndr"], level["ndr"])
        driver = level["driver"].replace("\\", "")
        cell = level["cell"].replace("_ASAP7_75t_L", "")
        rows.append([level["path"], level["level"], f"``{driver}``", cell, level["fanout"], level["sinks_below"],
                     f"{float(wire['wire_um']):.0f}", layers(wire), rule, level["out_mid_ps"], level["load_mid_ps"]])
    header = ["Path", "Level", "Driver", "Cell", "Fanout", "Sinks", "Wire (um)", "Layers (um)", "Rule",
              "Out (ps)", "Load (ps)"]
    widths = [max(len(str(row[column])) for row in rows + [header]) for column in range(len(header))]
    rule_line = "  ".join("=" * width for width in widths)
    print(rule_line)
    print("  ".join(name.ljust(width) for name, width in zip(header, widths)))
    print(rule_line)
    for row in rows:
        print("  ".join(str(value).ljust(width) for value, width in zip(row, widths)).rstrip())
    print(rule_line)


if __name__ == "__main__":
    main()
