#!/usr/bin/env python3
"""Routed wire of some nets of a DEF, by layer."""
import argparse
import re
import sys
from collections import defaultdict


def parse_args():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("nets", help="file with one net name a line")
    parser.add_argument("--out", required=True)
    return parser.parse_args()


def unescape(name):
    return name.replace("\\", "")


def route_lengths(text, dbu):
    """Sum the wire of one net's routing statements, by layer, in um."""
    lengths = defaultdict(float)
    vias = 0
    patches = 0
    for statement in re.split(r"\b(?:ROUTED|NEW|FIXED|COVER)\b", text)[1:]:
        tokens = statement.replace("(", " ( ").replace(")", " ) ").split()
        if not tokens:
            continue
        layer = tokens[0]
        points = []
        at = 1
        while at < len(tokens):
            token = tokens[at]
            if token == "(":
                close = tokens.index(")", at)
                points.append(tokens[at + 1:close])
                at = close + 1
            elif token in ("TAPER", "MASK", "STYLE", "TAPERRULE", "VIRTUAL"):
                at += 1 if token == "TAPER" else 2
            elif token == "RECT":
                patches += 1
                break
            elif token in (";", "+"):
                break
            else:
                vias += 1
                at += 1
        x = y = None
        for point in points:
            new_x = x if point[0] == "*" else int(point[0])
            new_y = y if point[1] == "*" else int(point[1])
            if x is not None:
                lengths[layer] += (abs(new_x - x) + abs(new_y - y)) / dbu
            x, y = new_x, new_y
    return lengths, vias, patches


def main():
    args = parse_args()
    wanted = {unescape(line.strip()) for line in open(args.nets) if line.strip()}
    print(f"net wires: {len(wanted)} nets from {args.def_file}", flush=True)
    dbu = None
    found = {}
    in_nets = False
    current = None
    buffer = []
    with open(args.def_file) as handle:
        for line in handle:
            if dbu is None and line.startswith("UNITS DISTANCE MICRONS"):
                dbu = int(line.split()[3])
            if line.startswith("NETS "):
                in_nets = True
                continue
            if not in_nets:
                continue
            if line.startswith("END NETS"):
                break
            stripped = line.strip()
            if stripped.startswith("- "):
                name = unescape(stripped.split()[1])
                current = name if name in wanted else None
                buffer = []
            if current is not None:
                buffer.append(stripped)
                if stripped.endswith(";"):
                    text = " ".join(buffer)
                    rule = re.search(r"\+ NONDEFAULTRULE (\S+)", text)
                    found[current] = (rule.group(1) if rule else "-",) + route_lengths(text, dbu)
                    current = None
    missing = wanted - set(found)
    if missing:
        print(f"net wires: FAIL {len(missing)} nets not in the DEF, such as {sorted(missing)[0]}")
        return 1
    layers = sorted({layer for entry in found.values() for layer in entry[1]})
    with open(args.out, "w") as out:
        out.write("\t".join(["net", "ndr", "wire_um", *layers, "vias", "patches"]) + "\n")
        for name in sorted(found):
            rule, lengths, vias, patches = found[name]
            out.write("\t".join([name, rule, f"{sum(lengths.values()):.2f}",
                                 *(f"{lengths.get(layer, 0.0):.2f}" for layer in layers),
                                 str(vias), str(patches)]) + "\n")
    print(f"net wires: wrote {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
