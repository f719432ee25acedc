"""Routed nets of a DEF"""

import re

LAYER_WIDTH = {"M1": 18, "M2": 18, "M3": 18, "M4": 24, "M5": 24, "M6": 32, "M7": 32, "M8": 40, "M9": 40}
TOKEN = re.compile(r"\(|\)|[^\s()]+")


class Net:
    def __init__(self, name):
        self.name = name
        self.use = "SIGNAL"
        self.rule = ""
        self.pins = []
        self.statements = []
        self.segments = []
        self.tapered = []
        self.patches = []
        self.vias = []

    def signature(self):
        return tuple(sorted(self.statements))


def read_points(tokens, index):
    values = []
    index += 1
    while tokens[index] != ")":
        values.append(tokens[index])
        index += 1
    return values, index + 1


def parse_routing(net, tokens):
    """Turn the tokens after ROUTED into segments, patches and vias (DEF units)."""
    layer = None
    point = None
    taper = False
    statement = []
    index = 0
    while index < len(tokens):
        token = tokens[index]
        if token == "NEW":
            if statement:
                net.statements.append(" ".join(statement))
            statement = []
            layer = tokens[index + 1]
            point = None
            taper = False
            statement.append(layer)
            index += 2
            continue
        if token == "(":
            values, index = read_points(tokens, index)
            x = point[0] if values[0] == "*" else int(values[0])
            y = point[1] if values[1] == "*" else int(values[1])
            if point is not None:
                net.segments.append((layer, point[0], point[1], x, y))
                net.tapered.append(taper)
            point = (x, y)
            statement.append(f"({x},{y})")
            continue
        if token == "RECT":
            values, index = read_points(tokens, index + 1)
            dx1, dy1, dx2, dy2 = map(int, values)
            net.patches.append((layer, point[0] + dx1, point[1] + dy1, point[0] + dx2, point[1] + dy2))
            statement.append("RECT" + ",".join(values))
            continue
        if token in ("TAPER", "VIRTUAL"):
            taper = taper or token == "TAPER"
            statement.append(token)
            index += 1
            continue
        if token in ("TAPERRULE", "STYLE", "MASK"):
            statement.append(token + tokens[index + 1])
            index += 2
            continue
        net.vias.append((token, point[0], point[1]))
        statement.append(token)
        index += 1
    if statement:
        net.statements.append(" ".join(statement))


def read_nets(path):
    """Read the NETS section: name, use, rule, pins and wires of every net."""
    nets = {}
    with open(path) as file:
        for line in file:
            if line.startswith("NETS "):
                break
        text = []
        for line in file:
            if line.startswith("END NETS"):
                break
            text.append(line)
    for block in "".join(text).split(";"):
        tokens = TOKEN.findall(block)
        if not tokens or tokens[0] != "-":
            continue
        net = Net(tokens[1])
        index = 2
        while index < len(tokens) and tokens[index] == "(":
            values, index = read_points(tokens, index)
            net.pins.append("/".join(values))
        routing = None
        while index < len(tokens):
            token = tokens[index]
            if token == "+":
                keyword = tokens[index + 1]
                if keyword == "USE":
                    net.use = tokens[index + 2]
                    index += 3
                elif keyword == "NONDEFAULTRULE":
                    net.rule = tokens[index + 2]
                    index += 3
                elif keyword in ("ROUTED", "FIXED", "COVER", "NOSHIELD"):
                    start = index + 2
                    end = start
                    while end < len(tokens) and not (tokens[end] == "+" and end + 1 < len(tokens)
                                                     and tokens[end + 1] in ("USE", "NONDEFAULTRULE", "WEIGHT",
                                                                             "SOURCE", "PROPERTY")):
                        end += 1
                    routing = ["NEW"] + tokens[start:end]
                    index = end
                else:
                    index += 2
            else:
                index += 1
        if routing:
            parse_routing(net, routing)
        nets[net.name] = net
    return nets


def wire_boxes(net, patches=True):
    """Give the metal boxes of a net's segments, and patches, as (layer, x1, y1, x2, y2)."""
    boxes = []
    for layer, x1, y1, x2, y2 in net.segments:
        half = LAYER_WIDTH[layer] // 2
        boxes.append((layer, min(x1, x2) - half, min(y1, y2) - half, max(x1, x2) + half, max(y1, y2) + half))
    if patches:
        boxes.extend(net.patches)
    return boxes
