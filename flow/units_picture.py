# Layout picture coloured by unit

import os
import re
import shutil
import subprocess
import sys
from collections import Counter, deque

import numpy as np


def fail(message):
    print(f"units picture: FAIL {message}")
    sys.exit(1)


def need_file(path):
    if not path or not os.path.isfile(path):
        fail(f"missing input {path!r}")
    return path


def read_lefs(paths):
    masters = {}
    for path in paths:
        master = None
        pin = None
        with open(need_file(path)) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    master = {"size": None, "outputs": set(), "pins": set(), "block": False}
                    masters[words[1]] = master
                elif master is None:
                    continue
                elif words[0] == "SIZE":
                    master["size"] = (float(words[1]), float(words[3]))
                elif words[0] == "CLASS" and words[1] == "BLOCK":
                    master["block"] = True
                elif words[0] == "PIN":
                    pin = words[1]
                    master["pins"].add(pin)
                elif words[0] == "DIRECTION" and pin and words[1] == "OUTPUT":
                    master["outputs"].add(pin)
    return masters


def unescape(name):
    return name.replace("\\", "")


def read_def(path):
    components = {}
    pins = {}
    nets = []
    section = None
    scale = 1000.0
    die = None
    design = None
    pin = None
    in_net = False
    connection = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
    placement = re.compile(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)")
    with open(need_file(path)) as def_file:
        for line in def_file:
            stripped = line.strip()
            if section is None:
                if stripped.startswith("DESIGN "):
                    design = stripped.split()[1]
                elif stripped.startswith("UNITS DISTANCE MICRONS"):
                    scale = float(stripped.split()[3])
                elif stripped.startswith("DIEAREA"):
                    numbers = [int(n) for n in re.findall(r"-?\d+", stripped)]
                    die = (numbers[0] / scale, numbers[1] / scale, numbers[2] / scale, numbers[3] / scale)
                elif stripped.startswith(("COMPONENTS ", "PINS ", "NETS ")):
                    section = stripped.split()[0]
                continue
            if stripped.startswith("END " + section):
                section = None
                continue

            if section == "COMPONENTS":
                if stripped.startswith("- "):
                    words = stripped.split()
                    found = placement.search(stripped)
                    if found:
                        components[unescape(words[1])] = (words[2], int(found.group(1)) / scale,
                                                          int(found.group(2)) / scale, found.group(3))
            elif section == "PINS":
                if stripped.startswith("- "):
                    pin = unescape(stripped.split()[1])
                found = placement.search(stripped)
                if found and pin:
                    pins[pin] = (int(found.group(1)) / scale, int(found.group(2)) / scale)
            elif section == "NETS":
                if stripped.startswith("- "):
                    in_net = True
                    nets.append([])
                    stripped = stripped.split(None, 2)[2] if len(stripped.split(None, 2)) > 2 else ""
                if in_net:
                    cut = re.search(r"(^|\s)[+;]", stripped)
                    if cut:
                        stripped = stripped[:cut.start()]
                        in_net = False
                    for instance, pin_name in connection.findall(stripped):
                        nets[-1].append((unescape(instance), pin_name))
    if die is None or not components or not nets:
        fail(f"{path} has no die area, components or nets")
    return design, die, components, pins, nets


# Read the layout
def_path = os.environ.get("DEF")
out_path = os.environ.get("OUT")
lef_paths = os.environ.get("LEFS", "").split()
resolution = float(os.environ.get("RESOLUTION", "0.25"))
if not out_path or not lef_paths:
    fail("DEF, LEFS and OUT must be set")
if not shutil.which("convert"):
    fail("ImageMagick convert is not installed")
masters = read_lefs(lef_paths)
design, die, components, pins, nets = read_def(def_path)
print(f"units picture: read {len(components)} components, {len(pins)} pins and {len(nets)} nets "
      f"from {def_path}")

# Name the unit of every cell that synthesis named
units = ["bank 0", "bank 1", "bank 2", "bank 3", "crossbar", "lookup port 0", "lookup port 1",
         "update queue", "configuration", "top level", "spare cells"]
unit_patterns = [
    (re.compile(r"u_bank\[(\d)\]\."), lambda found: f"bank {found.group(1)}"),
    (re.compile(r"u_port(\d)\."), lambda found: f"lookup port {found.group(1)}"),
    (re.compile(r"u_queue\."), lambda found: "update queue"),
    (re.compile(r"u_config\."), lambda found: "configuration"),
    (re.compile(r"[^.]*\$_"), lambda found: "top level"),
    (re.compile(r"spare_\d+_"), lambda found: "spare cells"),
]
anonymous = re.compile(r"_\d+_$")
unit_of = {}
unnamed = set()
for name, (master, *_) in components.items():
    if master not in masters:
        fail(f"no LEF view of {master} ({name})")
    if anonymous.match(name):
        unnamed.add(name)
        continue
    for pattern, label in unit_patterns:
        found = pattern.match(name)
        if found:
            unit_of[name] = label(found)
            break
print(f"units picture: {len(unit_of)} named cells, {len(unnamed)} unnamed synthesis cells")
if not unit_of or not unnamed:
    fail("no unit names or no unnamed logic found, so the netlist is not the flat one expected")


def is_register(name):
    master = masters[components[name][0]]
    return master["block"] or "CLK" in master["pins"]


# Connect drivers and loads through the signal nets. Leave out the scan and
# clock pins, because the scan chain would join the logic of the units.
skipped_pins = {"SI", "SE", "CLK", "clk"}
driver_of_net = {}
loads_of_net = {}
nets_of_cell_in = {}
nets_of_cell_out = {}
for index, net in enumerate(nets):
    for instance, pin_name in net:
        if instance == "PIN" or instance not in components or pin_name in skipped_pins:
            continue
        if pin_name in masters[components[instance][0]]["outputs"]:
            driver_of_net[index] = instance
            nets_of_cell_out.setdefault(instance, []).append(index)
        else:
            loads_of_net.setdefault(index, []).append(instance)
            nets_of_cell_in.setdefault(instance, []).append(index)


def cone(starts, forward):
    # Walk the logic from start nets up to the next registers
    seen = set()
    queue = deque(starts)
    visited_nets = set(starts)
    while queue:
        net = queue.popleft()
        cells = loads_of_net.get(net, []) if forward else [driver_of_net.get(net)]
        for cell in cells:
            if cell is None or cell in seen or is_register(cell):
                continue
            seen.add(cell)
            for next_net in (nets_of_cell_out if forward else nets_of_cell_in).get(cell, []):
                if next_net not in visited_nets:
                    visited_nets.add(next_net)
                    queue.append(next_net)
    return seen


# Find the crossbar: logic between the bank macros' read data and the L2
# data registers of the ports
macro_nets = [net for name in components if masters[components[name][0]]["block"]
              for net in nets_of_cell_out.get(name, [])]
l2_nets = [net for name in components if re.match(r"u_port\d\.l2_set_data\[", name)
           for net in nets_of_cell_in.get(name, [])]
crossbar = cone(macro_nets, True) & cone(l2_nets, False) & unnamed
print(f"units picture: {len(crossbar)} crossbar cells between {len(macro_nets)} macro outputs "
      f"and {len(l2_nets)} port L2 data inputs")
if not crossbar:
    fail("no crossbar logic found")
for name in crossbar:
    unit_of[name] = "crossbar"


def distances(forward):
    # Spread unit labels level by level from the registers, a majority at
    # each level
    found = {}
    level = []
    for name, unit in unit_of.items():
        if name in crossbar or not is_register(name):
            continue
        for net in (nets_of_cell_out if forward else nets_of_cell_in).get(name, []):
            level.append((net, unit))
    depth = 0
    while level:
        depth += 1
        votes = {}
        for net, unit in level:
            cells = loads_of_net.get(net, []) if forward else [driver_of_net.get(net)]
            for cell in cells:
                if cell is None or cell in found or cell in crossbar or is_register(cell):
                    continue
                votes.setdefault(cell, Counter())[unit] += 1
        level = []
        for cell, counter in votes.items():
            unit = counter.most_common(1)[0][0]
            found[cell] = (depth, unit)
            for net in (nets_of_cell_out if forward else nets_of_cell_in).get(cell, []):
                level.append((net, unit))
    return found


# Give every other unnamed cell the unit of its nearest register, the one it
# feeds when both are as near
downstream = distances(False)
upstream = distances(True)
unreached = 0
for name in unnamed - crossbar:
    choices = []
    if name in downstream:
        choices.append((downstream[name][0], 0, downstream[name][1]))
    if name in upstream:
        choices.append((upstream[name][0], 1, upstream[name][1]))
    if choices:
        unit_of[name] = min(choices)[2]
    else:
        unreached += 1
counts = Counter(unit_of[name] for name in unnamed if name in unit_of)
print("units picture: unnamed cells by unit: " + ", ".join(f"{unit} {counts[unit]}" for unit in units))
if unreached:
    print(f"units picture: {unreached} unnamed cells reach no register and stay grey")

# Pick a colour for each unit and a grey for the cells of the layout flow
colours = {
    "bank 0": (76, 143, 224),
    "bank 1": (60, 192, 192),
    "bank 2": (91, 176, 79),
    "bank 3": (165, 143, 232),
    "crossbar": (255, 64, 64),
    "lookup port 0": (255, 154, 46),
    "lookup port 1": (255, 222, 58),
    "update queue": (232, 96, 192),
    "configuration": (255, 255, 255),
    "top level": (176, 122, 80),
    "spare cells": (0, 255, 0),
}
layout_grey = (128, 128, 128)
left_out = re.compile(r"(FILLER|TAP|PHY_EDGE)")

# Draw every cell at a quarter of a pixel, then average down to the pixel
oversample = 4
step = resolution / oversample
die_width = round((die[2] - die[0]) / resolution)
die_height = round((die[3] - die[1]) / resolution)
canvas = np.zeros((die_height * oversample, die_width * oversample, 3), np.uint8)
canvas[:] = (28, 28, 28)


def box(x, y, width, height):
    left = int((x - die[0]) / step)
    right = max(left + 1, int(round((x + width - die[0]) / step)))
    top = int((die[3] - y - height) / step)
    bottom = max(top + 1, int(round((die[3] - y) / step)))
    return slice(max(top, 0), bottom), slice(max(left, 0), right)


macros = []
for layer in ("layout", "units"):
    for name, (master, x, y, orient) in components.items():
        view = masters[master]
        if view["block"]:
            if layer == "units":
                macros.append((name, x, y, view["size"]))
            continue
        if left_out.match(name):
            continue
        unit = unit_of.get(name)
        if (unit is None) != (layer == "layout"):
            continue
        width, height = view["size"]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        canvas[box(x, y, width, height)] = colours[unit] if unit else layout_grey
image = canvas.reshape(die_height, oversample, die_width, oversample, 3).mean(axis=(1, 3), dtype=np.float32)
image = image.round().astype(np.uint8)

# Fill the macros with a dark shade of their bank and outline them
macro_labels = []
for name, x, y, (width, height) in macros:
    found = re.match(r"u_bank\[(\d)\]\.(?:u_way\[(\d)\]|u_target)", name)
    bank = f"bank {found.group(1)}" if found else None
    rows = slice(int(round((die[3] - y - height) / resolution)), int(round((die[3] - y) / resolution)))
    columns = slice(int(round((x - die[0]) / resolution)), int(round((x + width - die[0]) / resolution)))
    image[rows, columns] = [int(0.3 * c) for c in colours[bank]] if bank else (60, 60, 60)
    for edge in (0, 1):
        image[rows.start + edge, columns] = 255
        image[rows.stop - 1 - edge, columns] = 255
        image[rows, columns.start + edge] = 255
        image[rows, columns.stop - 1 - edge] = 255
    part = f"way {found.group(2)}" if found and found.group(2) else "target"
    macro_labels.append(((columns.start + columns.stop) // 2, rows.start + 14,
                         f"{bank or name}\n{part}"))
print(f"units picture: {len(macros)} macros")

# Lay the die on a canvas with room for the pin labels and the legend
width = 1200
margin_x = (width - die_width) // 2
margin_top = 44
legend_top = margin_top + die_height + 50
height = legend_top + 100
picture = np.full((height, width, 3), 16, np.uint8)
picture[margin_top:margin_top + die_height, margin_x:margin_x + die_width] = image
picture[margin_top - 1, margin_x - 1:margin_x + die_width + 1] = 150
picture[margin_top + die_height, margin_x - 1:margin_x + die_width + 1] = 150
picture[margin_top - 1:margin_top + die_height + 1, margin_x - 1] = 150
picture[margin_top - 1:margin_top + die_height + 1, margin_x + die_width] = 150


# Group the pins by name and mark each group along its edge
def pin_group(name):
    if name.startswith("scan_"):
        return "scan"
    if name == "clk":
        return "clock"
    if name.startswith("rst"):
        return "reset"
    return re.split(r"[_\[]", name)[0]


group_colours = {
    "lookup0": colours["lookup port 0"], "predict0": colours["lookup port 0"],
    "lookup1": colours["lookup port 1"], "predict1": colours["lookup port 1"],
    "update0": colours["update queue"], "update1": colours["update queue"],
}
groups = {}
for name, (x, y) in pins.items():
    if name in ("VDD", "VSS"):
        continue
    groups.setdefault(pin_group(name), []).append((x, y))
ticks = []
bars = []
for group, places in sorted(groups.items(), key=lambda item: min(item[1])):
    xs = [x for x, _ in places]
    north = sum(y for _, y in places) / len(places) > (die[1] + die[3]) / 2
    low = margin_x + int((min(xs) - die[0]) / resolution)
    high = max(low + 5, margin_x + int((max(xs) - die[0]) / resolution) + 1)
    colour = group_colours.get(group, (255, 255, 255))
    edge = margin_top - 7 if north else margin_top + die_height + 2
    if len(places) == 1:
        ticks.append((group, low, north, colour))
    else:
        picture[edge:edge + 5, low + 1:high - 1] = colour
        bars.append((group, low, high, north, colour))

# Draw a single pin as a longer tick, labelled beside its end, to the left
# and right in turn
annotations = []
taken = []
for number, (group, x, north, colour) in enumerate(ticks):
    if north:
        picture[margin_top - 22:margin_top - 1, x:x + 2] = colour
        y = margin_top - 14
    else:
        picture[margin_top + die_height + 1:margin_top + die_height + 22, x:x + 2] = colour
        y = margin_top + die_height + 26
    span = 7 * len(group)
    left = x - 4 - span if number % 2 == 0 else x + 5
    annotations.append((left, y, group, colour, 11, False))
    taken.append((north, left, left + span))

# Centre a bar's label on it, one row further out where it would touch its
# neighbour, and beside the bar where a tick label is in the way
for north in (False, True):
    row = 0
    last_right = -1000
    for group, low, high, _, colour in (bar for bar in bars if bar[3] == north):
        span = 7 * len(group)
        centre = (low + high) // 2
        row = 1 - row if centre - span // 2 < last_right + 4 else 0
        last_right = centre + span // 2
        y = margin_top - 10 - 13 * row if north else margin_top + die_height + 20 + 13 * row
        if any(side == north and start < centre + span and centre - span < end
               for side, start, end in taken):
            annotations.append((low - 4 - span, margin_top - 2 if north else y, group, colour, 11, False))
        else:
            annotations.append((centre, y, group, colour, 11, True))

# Write the raw picture, then add the text with ImageMagick
raw_path = out_path + ".ppm"
with open(raw_path, "wb") as raw:
    raw.write(f"P6 {width} {height} 255\n".encode())
    raw.write(picture.tobytes())

command = ["convert", raw_path, "-font", "DejaVu-Sans", "-gravity", "NorthWest"]


def text(x, y, words, colour, size, centred=True):
    shift = 3.0 * size / 11 * max(len(line) for line in words.split("\n")) if centred else 0
    command.extend(["-pointsize", str(size), "-fill", "rgb({},{},{})".format(*colour),
                    "-annotate", f"+{int(x - shift)}+{int(y - size)}", words])


text(margin_x, 24, f"{design}: placed cells by unit", (235, 235, 235), 14, centred=False)
for x, y, words in macro_labels:
    text(x + margin_x, y + margin_top, words, (235, 235, 235), 10)
for x, y, words, colour, size, centred in annotations:
    text(x, y, words, colour, size, centred)

# Add the legend: a swatch per unit, the grey cells and the method
x = margin_x
y = legend_top
for unit in units:
    command.extend(["-fill", "rgb({},{},{})".format(*colours[unit]),
                    "-draw", f"rectangle {x},{y} {x + 12},{y + 12}"])
    text(x + 18, y + 12, unit, (230, 230, 230), 12, centred=False)
    x += 30 + 7 * len(unit)
    if unit == "configuration":
        x = margin_x
        y += 22
command.extend(["-fill", "rgb({},{},{})".format(*layout_grey),
                "-draw", f"rectangle {x},{y} {x + 12},{y + 12}"])
text(x + 18, y + 12, "added by the layout flow: clock tree, repair, hold and port buffers, scan enable tree "
     "(fill and taps not drawn)", (230, 230, 230), 12, centred=False)
y += 22
text(margin_x, y + 12, "Unnamed synthesis cells take the unit of the nearest register. The crossbar is the "
     "logic from the bank macros to the L2 data registers of the ports.", (200, 200, 200), 12, centred=False)
y += 18
text(margin_x, y + 12, "Macros outlined in white. Pin groups on the south and north edges, in the colour of "
     f"the port or queue that they serve. From {def_path}", (200, 200, 200), 12, centred=False)
command.extend(["-colors", "128", out_path])
result = subprocess.run(command, capture_output=True, text=True)
os.remove(raw_path)
if result.returncode != 0 or not os.path.isfile(out_path):
    fail(f"convert failed: {result.stderr.strip()}")
print(f"units picture: wrote {out_path}, {os.path.getsize(out_path) // 1024} KB")
