# Spare module reach

import math
import os
import re
import sys

COMPONENT = re.compile(
    r"^\s*-\s+(\S+)\s+(\S+)\s.*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
MODULE = re.compile(r"^spare_(\d+)_")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
FLOP = re.compile(r"^spare_\d+_flop\d+$")


def fail(message):
    print(f"spare reach: FAIL {message}")
    sys.exit(1)


def read_sizes(paths):
    sizes = {}
    kinds = {}
    for path in paths:
        if not os.path.isfile(path):
            fail(f"no LEF {path}")
        master = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    master = words[1]
                elif master and words[:1] == ["SIZE"]:
                    sizes[master] = (float(words[1]), float(words[3]))
                elif master and words[:1] == ["CLASS"]:
                    kinds[master] = " ".join(word for word in words[1:] if word != ";")
    return sizes, kinds


def read_components(path, sizes):
    if not os.path.isfile(path):
        fail(f"no DEF {path}")
    scale = None
    components = []
    inside = False
    with open(path) as design:
        for line in design:
            if line.startswith("UNITS DISTANCE MICRONS"):
                scale = float(line.split()[3])
            elif line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside:
                match = COMPONENT.match(line)
                if not match:
                    continue
                name, master, x, y, orient = match.groups()
                if master not in sizes:
                    fail(f"no LEF size for {master} of {name}")
                if orient not in ("N", "S", "FN", "FS"):
                    fail(f"{name} stands in orientation {orient}")
                width, height = sizes[master]
                left = int(x) / scale
                bottom = int(y) / scale
                components.append((name.replace("\\", ""), master, left, bottom, left + width, bottom + height))
    if scale is None or not components:
        fail(f"no placed components in {path}")
    return components


def measure(cells, centres, reach, kind):
    """Measure each cell to the nearest centre, and count the cells that
    only one centre reaches."""
    far = []
    alone = dict.fromkeys(centres, 0)
    worst = (0.0, "", "")
    bin_size = max(reach, 1.0)
    bins = {}
    for name, (x, y) in centres.items():
        bins.setdefault((int(x // bin_size), int(y // bin_size)), []).append(name)
    for name, x, y in cells:
        nearest = (math.inf, "")
        reaching = []
        key = (int(x // bin_size), int(y // bin_size))
        near = [c for dx in (-1, 0, 1) for dy in (-1, 0, 1) for c in bins.get((key[0] + dx, key[1] + dy), [])]
        for centre in near:
            mx, my = centres[centre]
            distance = math.hypot(x - mx, y - my)
            if distance < nearest[0]:
                nearest = (distance, centre)
            if distance <= reach:
                reaching.append(centre)
        if not reaching:
            nearest = min((math.hypot(x - mx, y - my), centre) for centre, (mx, my) in centres.items())
            far.append((nearest[0], name, nearest[1]))
        elif len(reaching) == 1:
            alone[reaching[0]] += 1
        if nearest[0] > worst[0]:
            worst = (nearest[0], name, nearest[1])

    print(f"spare reach: farthest cell {worst[1]} at {worst[0]:.1f} um from {worst[2]}")
    lonely = max(sorted(alone), key=lambda centre: alone[centre])
    print(f"spare reach: {lonely} alone reaches {alone[lonely]} cells, the most of any {kind}")
    if far:
        for distance, name, centre in sorted(far, reverse=True)[:10]:
            print(f"  {name} lies {distance:.1f} um from {centre}, the nearest {kind}")
        print(f"spare reach: FAIL {len(far)} cells lie beyond {reach:.1f} um of every {kind}")
        return False
    print(f"spare reach: every placed cell within {reach:.1f} um of a {kind}")
    return True


def main():
    def_path = os.environ.get("DEF", "")
    lefs = os.environ.get("LEFS", "").split()
    try:
        reach = float(os.environ.get("REACH", ""))
        flop_reach = float(os.environ.get("FLOP_REACH", ""))
    except ValueError:
        fail("REACH or FLOP_REACH gives no distance in um")
    if not lefs:
        fail("LEFS names no LEF")
    sizes, kinds = read_sizes(lefs)
    print(f"spare reach: reading {def_path}")
    components = read_components(def_path, sizes)

    # Group the spare gates by module and take each module's centre, and
    # take each spare flop on its own
    boxes = {}
    flops = {}
    cells = []
    for name, master, x0, y0, x1, y1 in components:
        match = MODULE.match(name)
        if match and FLOP.match(name):
            flops[name] = ((x0 + x1) / 2, (y0 + y1) / 2)
        elif match:
            module = f"spare_{match.group(1)}"
            box = boxes.get(module, (x0, y0, x1, y1))
            boxes[module] = (min(box[0], x0), min(box[1], y0), max(box[2], x1), max(box[3], y1))
        elif kinds.get(master) in ("CORE", "CORE TIELOW", "CORE TIEHIGH") and not PHYSICAL.match(master):
            cells.append((name, (x0 + x1) / 2, (y0 + y1) / 2))
    if not boxes:
        fail("the layout holds no spare module")
    if not flops:
        fail("the layout holds no spare flop")
    if not cells:
        fail("the layout holds no standard cell")
    centres = {module: ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2) for module, box in boxes.items()}

    print(f"spare reach: {len(centres)} modules, {len(cells)} placed cells, gate reach {reach:.1f} um")
    gates_ok = measure(cells, centres, reach, "module")
    print(f"spare reach: {len(flops)} spare flops, flop reach {flop_reach:.1f} um")
    flops_ok = measure(cells, flops, flop_reach, "spare flop")
    if not (gates_ok and flops_ok):
        fail("a cell lies beyond the reach of the spare gates or flops")
    print(f"spare reach: PASS, every placed cell within {reach:.1f} um of a module's gates"
          f" and within {flop_reach:.1f} um of a spare flop")


if __name__ == "__main__":
    main()
