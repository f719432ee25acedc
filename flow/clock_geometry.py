# Changed wires beside clock wires

import os
import re
import sys
import time
from collections import defaultdict

PREFIX = "clock geometry"
BUCKET = 2000


def fail(message):
    print(f"{PREFIX}: FAIL {message}", flush=True)
    sys.exit(1)


def say(message):
    print(f"{PREFIX}: {message}", flush=True)


def setting(name):
    value = os.environ.get(name, "")
    if not value:
        fail(f"cannot run: {name} is not set")
    return value


def readable(path):
    if not os.path.isfile(path) or not os.access(path, os.R_OK):
        fail(f"cannot read {path}")
    return path


# Read the routing layers, their widths and the fixed vias of the tech LEF,
# and the pin shapes of every macro of the cell and macro LEFs
def read_lefs(paths, dbu):
    layers = []
    widths = {}
    vias = {}
    pins = {}
    sizes = {}
    for path in paths:
        block = None
        name = None
        layer = None
        macro = None
        pin = None
        in_port = False
        with open(readable(path)) as lef:
            for line in lef:
                words = line.split("#")[0].split()
                if not words:
                    continue
                key = words[0]
                if block is None:
                    if line[0].isspace():
                        continue
                    if key == "LAYER" and len(words) > 1:
                        block, name = "layer", words[1]
                    elif key == "VIA" and len(words) > 1:
                        block, name, layer = "via", words[1], None
                        vias[name] = []
                    elif key == "MACRO" and len(words) > 1:
                        block, macro = "macro", words[1]
                        pins[macro] = defaultdict(list)
                    continue
                if key == "END" and len(words) > 1 and words[1] == name and block in ("layer", "via"):
                    block = None
                    continue
                if block == "layer":
                    if key == "TYPE" and words[1] == "ROUTING" and name not in layers:
                        layers.append(name)
                    elif key == "WIDTH" and name in layers and name not in widths and len(words) > 1:
                        widths[name] = round(float(words[1]) * dbu)
                elif block == "via":
                    if key == "LAYER":
                        layer = words[1]
                    elif key == "RECT" and layer:
                        x0, y0, x1, y1 = (round(float(word) * dbu) for word in words[1:5])
                        vias[name].append((layer, x0, y0, x1, y1))
                elif block == "macro":
                    if key == "END" and len(words) > 1 and words[1] == macro:
                        block = macro = None
                    elif key == "SIZE":
                        sizes[macro] = (round(float(words[1]) * dbu), round(float(words[3]) * dbu))
                    elif key == "PIN":
                        pin = words[1]
                    elif key == "PORT" and pin:
                        in_port = True
                    elif key == "END" and in_port:
                        in_port = False
                    elif key == "END" and len(words) > 1 and words[1] == pin:
                        pin = None
                    elif key == "LAYER" and in_port:
                        layer = words[1]
                    elif key == "RECT" and in_port:
                        x0, y0, x1, y1 = (round(float(word) * dbu) for word in words[1:5])
                        pins[macro][pin].append((layer, x0, y0, x1, y1))
                    elif key == "POLYGON" and in_port:
                        numbers = [round(float(word) * dbu) for word in words[1:] if word != ";"]
                        xs, ys = numbers[0::2], numbers[1::2]
                        pins[macro][pin].append((layer, min(xs), min(ys), max(xs), max(ys)))
    if not layers or not vias:
        fail(f"cannot read the routing layers or vias from {' '.join(paths)}")
    return layers, widths, vias, pins, sizes


# Split a DEF into its sections' statements. The file must end with END
# DESIGN, and every section must hold the count of statements that it
# declares, so that a truncated DEF cannot pass.
def read_statements(path, wanted):
    sections = {name: [] for name in wanted}
    units = None
    section = None
    declared = {}
    statement = []
    ended = False
    with open(readable(path)) as def_file:
        for line in def_file:
            if section is None:
                if line.startswith("UNITS DISTANCE MICRONS"):
                    units = int(line.split()[3])
                elif line.startswith("END DESIGN"):
                    ended = True
                    break
                else:
                    words = line.split()
                    if len(words) == 3 and words[2] == ";" and words[1].isdigit() and words[0].isupper():
                        section = words[0]
                        declared[section] = int(words[1])
                        count = 0
                continue
            if line.startswith("END ") and line.split()[1] == section:
                if statement:
                    fail(f"cannot read {path}: its {section} section ends inside a statement")
                if count != declared[section]:
                    fail(f"cannot read {path}: {section} holds {count} statements, not {declared[section]}")
                section = None
                continue
            if line.lstrip().startswith("- "):
                count += 1
            if section in sections:
                statement.append(line)
                if line.rstrip().endswith(";"):
                    sections[section].append("".join(statement))
                    statement = []
    if section is not None:
        fail(f"cannot read {path}: the file ends inside its {section} section")
    if not ended:
        fail(f"cannot read {path}: no END DESIGN, the file is truncated")
    if units is None:
        fail(f"cannot read {path}: no UNITS")
    for name in wanted:
        if name not in declared:
            fail(f"cannot read {path}: no {name} section")
    return units, sections


def split_net(text):
    head, _, routing = text.partition("+ ROUTED")
    name = head.split()[1]
    return name, head, routing


# Vias that the DEF defines, by shapes or by a generating rule
def def_vias(statements, dbu_vias):
    vias = dict(dbu_vias)
    for text in statements:
        words = text.replace("(", " ").replace(")", " ").split()
        name = words[1]
        shapes = []
        if "RECT" in words:
            for index, word in enumerate(words):
                if word == "RECT":
                    layer = words[index + 1]
                    x0, y0, x1, y1 = (int(value) for value in words[index + 2:index + 6])
                    shapes.append((layer, min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)))
        elif "VIARULE" in words:
            def value(key, count):
                index = words.index(key)
                return words[index + 1:index + 1 + count]
            cut_x, cut_y = (int(word) for word in value("CUTSIZE", 2))
            bottom, cut, top = value("LAYERS", 3)
            space_x, space_y = (int(word) for word in value("CUTSPACING", 2))
            bottom_x, bottom_y, top_x, top_y = (int(word) for word in value("ENCLOSURE", 4))
            rows, columns = (int(word) for word in value("ROWCOL", 2)) if "ROWCOL" in words else (1, 1)
            width = columns * cut_x + (columns - 1) * space_x
            height = rows * cut_y + (rows - 1) * space_y
            shapes.append((cut, -width // 2, -height // 2, width - width // 2, height - height // 2))
            shapes.append((bottom, -width // 2 - bottom_x, -height // 2 - bottom_y,
                           width - width // 2 + bottom_x, height - height // 2 + bottom_y))
            shapes.append((top, -width // 2 - top_x, -height // 2 - top_y,
                           width - width // 2 + top_x, height - height // 2 + top_y))
        else:
            fail(f"cannot read the via {name} of the DEF")
        vias[name] = shapes
    return vias


def read_rules(statements):
    rules = {}
    for text in statements:
        words = text.split()
        widths = {}
        for index, word in enumerate(words):
            if word == "LAYER" and words[index + 2] == "WIDTH":
                widths[words[index + 1]] = int(words[index + 3])
        rules[words[1]] = widths
    return rules


# Turn a net's routing into rectangles (layer, x0, y0, x1, y1). A wire keeps
# half its width beyond each end point unless the point gives an extension.
def shapes_of(name, routing, widths, rule, vias):
    shapes = set()
    words = routing.replace(";", " ").split()
    index = 0
    layer = None
    previous = None
    width = 0

    def wire_width(layer, taper):
        if rule and not taper and layer in rule:
            return rule[layer]
        if layer not in widths:
            fail(f"cannot read net {name}: layer {layer} has no width")
        return widths[layer]

    taper = False
    start_layer = True
    while index < len(words):
        word = words[index]
        if start_layer:
            layer = word
            previous = None
            taper = False
            start_layer = False
            index += 1
            continue
        if word == "NEW":
            start_layer = True
        elif word == "TAPER":
            taper = True
        elif word == "TAPERRULE":
            taper = True
            index += 1
        elif word in ("MASK", "STYLE"):
            index += 1
        elif word == "(":
            end = words.index(")", index)
            values = words[index + 1:end]
            if len(values) not in (2, 3):
                fail(f"cannot read net {name}: point {' '.join(values)}")
            x = previous[0] if values[0] == "*" else int(values[0])
            y = previous[1] if values[1] == "*" else int(values[1])
            extension = int(values[2]) if len(values) == 3 else None
            width = wire_width(layer, taper)
            if previous is not None and (x, y) != previous[:2]:
                half = width // 2
                first = half if previous[2] is None else previous[2]
                last = half if extension is None else extension
                (x0, y0, e0), (x1, y1, e1) = sorted([(previous[0], previous[1], first), (x, y, last)])
                if x0 == x1:
                    shapes.add((layer, x0 - half, y0 - e0, x0 + width - half, y1 + e1))
                elif y0 == y1:
                    shapes.add((layer, x0 - e0, y0 - half, x1 + e1, y0 + width - half))
                else:
                    fail(f"cannot read net {name}: diagonal wire on {layer}")
            previous = (x, y, extension)
            index = end
        elif word == "RECT":
            values = [int(value) for value in words[index + 2:index + 6]]
            if previous is None or len(values) != 4:
                fail(f"cannot read net {name}: RECT without a point")
            x, y = previous[:2]
            shapes.add((layer, x + min(values[0], values[2]), y + min(values[1], values[3]),
                        x + max(values[0], values[2]), y + max(values[1], values[3])))
            index += 6
        elif word == "VIRTUAL":
            end = words.index(")", index)
            values = words[index + 2:end]
            x = previous[0] if values[0] == "*" else int(values[0])
            y = previous[1] if values[1] == "*" else int(values[1])
            previous = (x, y, None)
            index = end
        elif word in vias:
            if previous is None:
                fail(f"cannot read net {name}: via {word} without a point")
            x, y = previous[:2]
            other = None
            for via_layer, x0, y0, x1, y1 in vias[word]:
                shapes.add((via_layer, x + x0, y + y0, x + x1, y + y1))
                if via_layer in widths and via_layer != layer:
                    other = via_layer
            if other:
                layer = other
        else:
            fail(f"cannot read net {name}: unknown word {word!r} in its routing")
        index += 1
    return shapes


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


# Read the coupling capacitors of the wanted nets from a SPEF, summed by the
# net at the other end, in fF. Every line must parse, and the far node of
# every coupling capacitor must belong to a net of the file.
SPEF_HEADER = ("*SPEF", "*DESIGN", "*DATE", "*VENDOR", "*PROGRAM", "*VERSION", "*DESIGN_FLOW", "*DIVIDER",
               "*DELIMITER", "*BUS_DELIMITER", "*T_UNIT", "*C_UNIT", "*R_UNIT", "*L_UNIT")
DIRECTIONS = ("I", "O", "B")


def read_coupling(path, wanted):
    scale = None
    names = {}
    owners = {}
    net_keys = {}
    capacitors = defaultdict(list)
    mode = "header"
    net = None

    def bad(number, line):
        fail(f"cannot read {path}: line {number} '{line.strip()[:120]}'")

    with open(readable(path)) as spef:
        for number, line in enumerate(spef, 1):
            words = line.split()
            if not words:
                continue
            key = words[0]
            if mode == "res" and len(words) == 4 and key.isdigit():
                continue
            if mode == "cap" and len(words) in (3, 4) and key.isdigit():
                try:
                    value = float(words[-1])
                except ValueError:
                    bad(number, line)
                if len(words) == 4 and net in wanted:
                    capacitors[net].append((words[1], words[2], value))
            elif mode == "conn" and key in ("*P", "*I") and len(words) >= 3 and words[2] in DIRECTIONS:
                owners[words[1]] = net
            elif mode == "map" and len(words) == 2 and key.startswith("*") and key != "*PORTS":
                names[key] = words[1]
            elif mode == "ports" and len(words) >= 2 and words[1] in DIRECTIONS and not key.startswith("*"):
                continue
            elif key == "*NAME_MAP" and mode == "header":
                mode = "map"
            elif key == "*PORTS" and mode in ("header", "map"):
                mode = "ports"
            elif key == "*D_NET" and mode in ("header", "map", "ports", "between"):
                if len(words) != 3:
                    bad(number, line)
                net = unescape(names.get(words[1], words[1]))
                net_keys[words[1]] = net
                mode = "net"
            elif key == "*CONN" and mode == "net":
                mode = "conn"
            elif key == "*CAP" and mode in ("net", "conn"):
                mode = "cap"
            elif key == "*RES" and mode in ("conn", "cap"):
                mode = "res"
            elif key == "*END" and mode in ("conn", "cap", "res"):
                mode = "between"
            elif mode == "header" and key in SPEF_HEADER:
                if key == "*C_UNIT":
                    units = {"FF": 1.0, "PF": 1000.0}
                    if len(words) != 3 or words[2] not in units:
                        bad(number, line)
                    scale = float(words[1]) * units[words[2]]
            else:
                bad(number, line)
    if mode != "between" or scale is None:
        fail(f"cannot read {path}: no C_UNIT or no complete net, the file is truncated")

    def owner(node):
        if node in owners:
            return owners[node]
        prefix = node.rpartition(":")[0]
        if prefix in net_keys:
            return net_keys[prefix]
        fail(f"cannot read {path}: node {node} of a coupling capacitor belongs to no net")

    coupling = defaultdict(lambda: defaultdict(float))
    for net, entries in capacitors.items():
        for first, second, value in entries:
            ends = (owner(first), owner(second))
            if net not in ends:
                fail(f"cannot read {path}: the coupling capacitor {first} {second} of net {net} has no node on it")
            other = ends[1] if ends[0] == net else ends[0]
            if other != net:
                coupling[net][other] += value * scale
    return coupling


def transform(orient, x, y, width, height):
    if orient == "N":
        return x, y
    if orient == "S":
        return width - x, height - y
    if orient == "FN":
        return width - x, y
    if orient == "FS":
        return x, height - y
    fail(f"cannot read orientation {orient}")


def place(box, origin, orient, size):
    x0, y0 = transform(orient, box[0], box[1], *size)
    x1, y1 = transform(orient, box[2], box[3], *size)
    return (origin[0] + min(x0, x1), origin[1] + min(y0, y1),
            origin[0] + max(x0, x1), origin[1] + max(y0, y1))


def overlap(low0, high0, low1, high1):
    return min(high0, high1) - max(low0, low1)


# Cut a box along its longer side into the parts that no cover spans and the
# parts that one does. A cover counts only where it spans the box's whole
# width.
def split(box, covers):
    x0, y0, x1, y1 = box
    horizontal = x1 - x0 >= y1 - y0
    low, high = (x0, x1) if horizontal else (y0, y1)
    spans = []
    for cx0, cy0, cx1, cy1 in covers:
        if horizontal and cy0 <= y0 and cy1 >= y1:
            spans.append((max(low, cx0), min(high, cx1)))
        elif not horizontal and cx0 <= x0 and cx1 >= x1:
            spans.append((max(low, cy0), min(high, cy1)))
    inside = []
    for start, end in sorted(span for span in spans if span[1] > span[0]):
        if inside and start <= inside[-1][1]:
            inside[-1] = (inside[-1][0], max(inside[-1][1], end))
        else:
            inside.append((start, end))
    outside = []
    cursor = low
    for start, end in inside:
        if start > cursor:
            outside.append((cursor, start))
        cursor = max(cursor, end)
    if cursor < high:
        outside.append((cursor, high))

    def part(span):
        return (span[0], y0, span[1], y1) if horizontal else (x0, span[0], x1, span[1])
    return [part(span) for span in outside], [part(span) for span in inside]


def main():
    started = time.time()
    base_path = setting("BASE_DEF")
    layout_path = setting("DEF")
    lefs = setting("LEFS").split()
    reach_words = setting("REACH").split()
    window_um = float(setting("PIN_WINDOW"))
    out_path = setting("OUT")
    spef_path = setting("SPEF")
    if len(reach_words) % 2:
        fail(f"cannot read the reach list '{' '.join(reach_words)}'")
    readable(base_path)
    readable(layout_path)
    readable(spef_path)

    # Read the revision, then the base
    say(f"{layout_path} against {base_path}")
    units, layout = read_statements(layout_path, ["VIAS", "NONDEFAULTRULES", "COMPONENTS", "PINS", "NETS"])
    say(f"read the revision: {len(layout['NETS'])} nets, {len(layout['COMPONENTS'])} components "
        f"({time.time() - started:.0f} s)")
    base_units, base = read_statements(base_path, ["NETS"])
    if base_units != units:
        fail(f"cannot compare {base_path} and {layout_path}: their units differ")
    say(f"read the base: {len(base['NETS'])} nets ({time.time() - started:.0f} s)")
    reach = {reach_words[index]: round(float(reach_words[index + 1]) * units)
             for index in range(0, len(reach_words), 2)}
    window = round(window_um * units)

    layers, widths, lef_vias, pin_shapes, sizes = read_lefs(lefs, units)
    for layer in reach:
        if layer not in layers:
            fail(f"cannot read layer {layer} of the reach list in the LEFs")
    level = {layer: index for index, layer in enumerate(layers)}
    vias = def_vias(layout["VIAS"], lef_vias)
    rules = read_rules(layout["NONDEFAULTRULES"])

    # Find the clock nets and the nets whose routing changed
    base_routing = {}
    for text in base["NETS"]:
        name, head, routing = split_net(text)
        base_routing[name] = (head, routing)
    clock_shapes = []
    changed = []
    new_nets = 0
    for text in layout["NETS"]:
        name, head, routing = split_net(text)
        rule = None
        if "+ NONDEFAULTRULE" in head:
            rule_name = head.split("+ NONDEFAULTRULE")[1].split()[0]
            if rule_name not in rules:
                fail(f"cannot read net {name}: no rule {rule_name}")
            rule = rules[rule_name]
        if "+ USE CLOCK" in head:
            for shape in shapes_of(name, routing, widths, rule, vias):
                clock_shapes.append((name,) + shape)
            continue
        if name in base_routing and base_routing[name][1] == routing:
            continue
        if name not in base_routing:
            new_nets += 1
        changed.append((name, head, routing, rule))
    clock_names = {shape[0] for shape in clock_shapes}
    clock_nets = len(clock_names)
    if not clock_nets:
        fail(f"cannot read {layout_path}: no routed net of use CLOCK")

    # Read the clock nets' coupling from the revision's extraction
    coupling = read_coupling(spef_path, {unescape(name) for name in clock_names})
    say(f"read the coupling of {len(coupling)} clock nets from {spef_path} ({time.time() - started:.0f} s)")

    # Keep the parts of the changed nets' shapes that the base net's shapes
    # on the same layer do not cover
    changed_shapes = []
    for name, head, routing, rule in changed:
        shapes = shapes_of(name, routing, widths, rule, vias)
        covers = defaultdict(list)
        if name in base_routing:
            for layer, *box in shapes_of(name, base_routing[name][1], widths, rule, vias):
                covers[layer].append(box)
        for layer, *box in shapes:
            if layer in level:
                for part in split(box, covers[layer])[0]:
                    changed_shapes.append((name, layer) + part)
    say(f"{clock_nets} clock nets with {len(clock_shapes)} shapes, {len(changed)} changed nets "
        f"({new_nets} new) with {len(changed_shapes)} new wire parts")

    # Collect the pin shapes of each changed net
    components = {}
    for text in layout["COMPONENTS"]:
        words = text.split()
        if "(" in words:
            at = words.index("(")
            components[words[1]] = (words[2], (int(words[at + 1]), int(words[at + 2])), words[at + 4])
    ports = defaultdict(list)
    for text in layout["PINS"]:
        words = text.split()
        name = words[1]
        boxes = []
        origin = None
        for index, word in enumerate(words):
            if word == "LAYER":
                values = [int(words[index + position]) for position in (3, 4, 7, 8)]
                boxes.append((words[index + 1],) + tuple(values))
            elif word in ("FIXED", "PLACED") and words[index + 1] == "(":
                origin = (int(words[index + 2]), int(words[index + 3]))
                orient = words[index + 5]
                for layer, x0, y0, x1, y1 in boxes:
                    x0, y0 = transform(orient, x0, y0, 0, 0)
                    x1, y1 = transform(orient, x1, y1, 0, 0)
                    ports[name].append((layer, origin[0] + min(x0, x1), origin[1] + min(y0, y1),
                                        origin[0] + max(x0, x1), origin[1] + max(y0, y1)))
                boxes = []
    windows = defaultdict(list)
    for name, head, routing, rule in changed:
        words = head.replace("(", " ( ").replace(")", " ) ").split()
        for index, word in enumerate(words):
            if word != "(" or index + 3 >= len(words) or words[index + 3] != ")":
                continue
            instance, pin = words[index + 1], words[index + 2]
            if instance == "PIN":
                boxes = ports.get(pin, [])
            elif instance in components:
                master, origin, orient = components[instance]
                if master not in pin_shapes or master not in sizes:
                    fail(f"cannot read the pins of {master} in the LEFs")
                boxes = [(layer,) + place((x0, y0, x1, y1), origin, orient, sizes[master])
                         for layer, x0, y0, x1, y1 in pin_shapes[master].get(pin, [])]
            else:
                fail(f"cannot read net {name}: no component {instance}")
            if not boxes:
                fail(f"cannot read net {name}: no shape for pin {instance} {pin}")
            for layer, x0, y0, x1, y1 in boxes:
                windows[name].append((x0 - window, y0 - window, x1 + window, y1 + window))

    # Index the clock shapes on a grid of buckets
    buckets = defaultdict(list)
    widest = max(reach.values())
    for index, (net, layer, x0, y0, x1, y1) in enumerate(clock_shapes):
        for column in range((x0 - widest) // BUCKET, (x1 + widest) // BUCKET + 1):
            for row in range((y0 - widest) // BUCKET, (y1 + widest) // BUCKET + 1):
                buckets[(layer, column, row)].append(index)

    # Find the clock shapes beside each part on its layer and over or under
    # it two layers away
    def neighbours(layer, x0, y0, x1, y1):
        found = {}
        same = reach.get(layer)
        targets = []
        if same is not None:
            targets.append((layer, same, "beside"))
        for step in (-2, 2):
            other = level[layer] + step
            if 0 <= other < len(layers):
                targets.append((layers[other], 0, "over" if step < 0 else "under"))
        for target, distance, kind in targets:
            seen = set()
            for column in range(x0 // BUCKET, x1 // BUCKET + 1):
                for row in range(y0 // BUCKET, y1 // BUCKET + 1):
                    for index in buckets.get((target, column, row), ()):
                        if index in seen:
                            continue
                        seen.add(index)
                        net, _, cx0, cy0, cx1, cy1 = clock_shapes[index]
                        across_x = overlap(x0, x1, cx0, cx1)
                        across_y = overlap(y0, y1, cy0, cy1)
                        if kind != "beside":
                            # Along means a run longer than either wire is
                            # wide, so a crossing does not count
                            widest_wire = max(min(x1 - x0, y1 - y0), min(cx1 - cx0, cy1 - cy0))
                            if across_x > 0 and across_y > 0 and max(across_x, across_y) > widest_wire:
                                result = (0, max(across_x, across_y))
                            else:
                                continue
                        elif across_x > 0 and across_y > 0:
                            result = (0, max(across_x, across_y))
                        elif across_x > 0 and -across_y < distance:
                            result = (-across_y, across_x)
                        elif across_y > 0 and -across_x < distance:
                            result = (-across_x, across_y)
                        else:
                            continue
                        key = (net, target, kind)
                        if key not in found or result[0] < found[key][0] or \
                                (result[0] == found[key][0] and result[1] > found[key][1]):
                            found[key] = result
        return found

    violations = []
    exceptions = []
    for name, layer, x0, y0, x1, y1 in changed_shapes:
        outside, inside = split((x0, y0, x1, y1), windows.get(name, []))
        for part in outside:
            for (clock, clock_layer, kind), (distance, run) in neighbours(layer, *part).items():
                violations.append((name, layer, clock, clock_layer, kind, distance, run, part))
        for part in inside:
            if neighbours(layer, *part):
                length = max(part[2] - part[0], part[3] - part[1])
                exceptions.append((name, layer, length, part))

    # Find each violation's two nets coupled in the extraction
    def pair_coupling(item):
        return coupling.get(unescape(item[2]), {}).get(unescape(item[0]), 0.0)

    # Write every finding, and print the worst
    with open(out_path, "w") as out:
        out.write("finding\tnet\tlayer\tclock_net\tclock_layer\trelation\tdistance_um\trun_um\t"
                  "x0_um\ty0_um\tx1_um\ty1_um\tcoupling_fF\n")
        for item in violations:
            name, layer, clock, clock_layer, kind, distance, run, part = item
            box = "\t".join(f"{value / units:.3f}" for value in part)
            found = pair_coupling(item)
            out.write(f"violation\t{name}\t{layer}\t{clock}\t{clock_layer}\t{kind}\t"
                      f"{distance / units:.3f}\t{run / units:.3f}\t{box}\t{found:.4f}\n")
        for name, layer, length, part in exceptions:
            box = "\t".join(f"{value / units:.3f}" for value in part)
            out.write(f"own pin\t{name}\t{layer}\t\t\t\t\t{length / units:.3f}\t{box}\t\n")
    say(f"own-pin window {window_um} um: {len(exceptions)} parts of changed wires near clock wires within it")
    for name, layer, length, part in sorted(exceptions, key=lambda item: -item[2])[:10]:
        say(f"own pin: net {name} on {layer}, {length / units:.3f} um")

    # Report the pieces by layer, with their length and the coupling of
    # their net pairs
    def length_of(part):
        return max(part[2] - part[0], part[3] - part[1]) / units

    wires = {(item[0], item[1], item[7]) for item in violations}
    by_layer = defaultdict(list)
    for item in violations:
        by_layer[(item[1], item[4], item[3])].append(item)
    for (layer, kind, clock_layer), items in sorted(by_layer.items()):
        pieces = {(item[0], item[1], item[7]) for item in items}
        pairs = {(item[0], item[2]): pair_coupling(item) for item in items}
        say(f"{len(pieces)} changed wires on {layer} {kind} clock wires on {clock_layer}: "
            f"{sum(length_of(piece[2]) for piece in pieces):.3f} um of wire, "
            f"{sum(item[6] for item in items) / units:.3f} um of run, "
            f"{sum(pairs.values()):.3f} fF of coupling between their {len(pairs)} net pairs")
    pairs = {(item[0], item[2]): pair_coupling(item) for item in violations}
    worst = sorted(violations, key=lambda item: (item[5], -item[6]))
    for name, layer, clock, clock_layer, kind, distance, run, part in worst[:20]:
        say(f"net {name} on {layer} {kind} clock net {clock} on {clock_layer}: "
            f"distance {distance / units:.3f} um, run {run / units:.3f} um at "
            f"({part[0] / units:.3f} {part[1] / units:.3f})")

    # Every listed piece must be found as coupling between its net and the
    # clock net in the extraction, so that the pin check times it
    missing = [item for item in violations if pair_coupling(item) <= 0.0]
    for name, layer, clock, clock_layer, kind, distance, run, part in missing:
        say(f"no coupling in the extraction: net {name} on {layer} {kind} clock net {clock} on {clock_layer}, "
            f"distance {distance / units:.3f} um, run {run / units:.3f} um at "
            f"({part[0] / units:.3f} {part[1] / units:.3f})")
    unfound = {(item[0], item[1], item[7]) for item in missing}
    say(f"{len(wires)} changed wires near clock wires, {len(wires) - len(unfound)} of them found as coupling, "
        f"{sum(pairs.values()):.3f} fF between {sum(1 for value in pairs.values() if value > 0)} of their "
        f"{len(pairs)} net pairs in {spef_path}")
    say(f"all findings in {out_path} ({time.time() - started:.0f} s)")
    if unfound:
        fail(f"{len(unfound)} changed wires near clock wires without coupling in the extraction")
    say(f"PASS {len(wires)} changed wires near clock wires, each found as coupling in the extraction, "
        f"{len(changed_shapes)} new wire parts of {len(changed)} changed nets checked")


if __name__ == "__main__":
    # Turn a crash into a failure with a reason, never a silent exit
    try:
        main()
    except (OSError, ValueError, IndexError, KeyError) as error:
        fail(f"cannot run: {type(error).__name__} {error}")
