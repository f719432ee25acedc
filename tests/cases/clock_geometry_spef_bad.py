# SPEF copies without one net pair's coupling and with an unparsed line

import os
import re
import sys

PREFIX = "clock geometry spef bad"


def stop(message):
    print(f"{PREFIX}: FAIL {message}", flush=True)
    sys.exit(1)


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


# Take the first listed piece whose two nets the SPEF couples
def listed_pair(table):
    with open(table) as rows:
        header = rows.readline().rstrip("\n").split("\t")
        if "coupling_fF" not in header:
            stop(f"cannot read {table}: no coupling column")
        column = header.index("coupling_fF")
        for line in rows:
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "violation" and float(fields[column]) > 0:
                return fields[1], fields[3]
    stop(f"no piece in {table} is found as coupling")


# Find the net of every node: the nets' own nodes by their name, the pins by
# the nets' connections
def node_owners(path):
    names = {}
    owners = {}
    net_keys = {}
    net = None
    section = None
    with open(path) as spef:
        for line in spef:
            words = line.split()
            if not words:
                continue
            if words[0] in ("*NAME_MAP", "*PORTS", "*CONN", "*CAP", "*RES", "*END"):
                section = words[0]
            elif words[0] == "*D_NET":
                net = unescape(names.get(words[1], words[1]))
                net_keys[words[1]] = net
                section = None
            elif section == "*NAME_MAP" and len(words) == 2:
                names[words[0]] = words[1]
            elif section == "*CONN" and words[0] in ("*P", "*I"):
                owners[words[1]] = net
    return owners, net_keys


def main():
    if len(sys.argv) != 5:
        sys.exit("usage: clock_geometry_spef_bad.py SPEF GEOMETRY_TSV PAIR_SPEF UNPARSED_SPEF")
    spef_path, table, pair_path, unparsed_path = sys.argv[1:]
    net, clock = (unescape(name) for name in listed_pair(table))
    owners, net_keys = node_owners(spef_path)

    def owner(node):
        return owners.get(node) or net_keys.get(node.rpartition(":")[0])

    # Drop every coupling capacitor between the two nets, from both nets'
    # sections
    removed = 0
    section = None
    with open(spef_path) as source, open(pair_path, "w") as out:
        for line in source:
            words = line.split()
            if words and words[0].startswith("*"):
                section = words[0]
            elif section == "*CAP" and len(words) == 4 and {owner(words[1]), owner(words[2])} == {net, clock}:
                removed += 1
                continue
            out.write(line)
    if not removed:
        stop(f"no coupling capacitor between {net} and {clock} in {spef_path}")
    print(f"{PREFIX}: pair, {removed} coupling capacitors between {net} and clock net {clock} removed", flush=True)

    # Put a line that no SPEF section holds after the first resistor header
    inserted = False
    with open(spef_path) as source, open(unparsed_path, "w") as out:
        for line in source:
            out.write(line)
            if not inserted and line.startswith("*RES"):
                out.write("resistance unknown\n")
                inserted = True
    print(f"{PREFIX}: unparsed, the line 'resistance unknown' put after the first *RES", flush=True)
    with open(os.path.join(os.path.dirname(pair_path), "pair.txt"), "w") as out:
        out.write(f"{net}\t{clock}\n")


if __name__ == "__main__":
    main()
