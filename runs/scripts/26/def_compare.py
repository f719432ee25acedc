"""Nets whose wires differ between two DEFs"""

import sys

from def_nets import read_nets

base_path, layout_path, out_path = sys.argv[1:4]
print(f"def compare: reading {base_path}", flush=True)
base = read_nets(base_path)
print(f"def compare: reading {layout_path}", flush=True)
layout = read_nets(layout_path)

# List every net that is new, gone or drawn differently
rows = []
for name in sorted(set(base) | set(layout)):
    before = base.get(name)
    after = layout.get(name)
    if before is None:
        rows.append((name, after.use, "added", 0, len(after.statements)))
    elif after is None:
        rows.append((name, before.use, "removed", len(before.statements), 0))
    elif before.signature() != after.signature() or before.pins != after.pins:
        change = "wires" if before.signature() != after.signature() else "pins"
        rows.append((name, after.use, change, len(before.statements), len(after.statements)))

with open(out_path, "w") as file:
    file.write("net\tuse\tchange\tstatements_before\tstatements_after\n")
    for row in rows:
        file.write("\t".join(map(str, row)) + "\n")
clock = [row for row in rows if row[1] == "CLOCK"]
print(f"def compare: {len(base)} and {len(layout)} nets, {len(rows)} changed, {len(clock)} of them clock nets")
