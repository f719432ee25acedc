# Spare-cell mapping of copied gates

import re

KINDS = {
    "INV": ("INVx2_ASAP7_75t_L", ["A"]),
    "BUF": ("BUFx2_ASAP7_75t_L", ["A"]),
    "NAND2": ("NAND2x1_ASAP7_75t_L", ["A", "B"]),
    "NOR2": ("NOR2x1_ASAP7_75t_L", ["A", "B"]),
    "AND2": ("AND2x2_ASAP7_75t_L", ["A", "B"]),
    "OR2": ("OR2x2_ASAP7_75t_L", ["A", "B"]),
    "AO21": ("AO21x1_ASAP7_75t_L", ["A1", "A2", "B"]),
    "OA21": ("OA21x2_ASAP7_75t_L", ["A1", "A2", "B"]),
    "XOR2": ("XOR2x1_ASAP7_75t_L", ["A", "B"]),
    "AO22": ("AO22x1_ASAP7_75t_L", ["A1", "A2", "B1", "B2"]),
}


# Parse a Liberty function into nested tuples
def parse(function):
    tokens = re.findall(r"[A-Za-z_]\w*|[!()*&+|^']|1|0", function)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def parse_or():
        terms = [parse_xor()]
        while peek() in ("+", "|"):
            take()
            terms.append(parse_xor())
        return terms[0] if len(terms) == 1 else ("or", terms)

    def parse_xor():
        left = parse_and()
        while peek() == "^":
            take()
            left = ("xor", [left, parse_and()])
        return left

    def parse_and():
        terms = [parse_unary()]
        while peek() is not None and peek() not in ("+", "|", "^", ")"):
            if peek() in ("*", "&"):
                take()
            terms.append(parse_unary())
        return terms[0] if len(terms) == 1 else ("and", terms)

    def parse_unary():
        token = take()
        if token == "!":
            node = ("not", parse_unary())
        elif token == "(":
            node = parse_or()
            take()
        elif token in ("0", "1"):
            node = ("const", int(token))
        else:
            node = ("var", token)
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    return parse_or()


class Mapper:
    def __init__(self):
        self.gates = []
        self.known = {}
        self.count = 0

    # Add one spare gate, or reuse one with the same kind and inputs
    def gate(self, kind, inputs):
        if kind in ("AND2", "OR2") and inputs[0] == inputs[1]:
            return inputs[0]
        key = (kind, tuple(inputs))
        if key in self.known:
            return self.known[key]
        self.count += 1
        output = f"meco_m{self.count}"
        cell, pins = KINDS[kind]
        self.gates.append({"kind": kind, "cell": cell, "inputs": dict(zip(pins, inputs)), "outputs": {"Y": output}})
        self.known[key] = output
        return output

    def map(self, node, nets):
        kind = node[0]
        if kind == "var":
            return nets[node[1]]
        if kind == "const":
            raise SystemExit("meco map: a copied gate has a constant input")
        if kind == "not":
            inner = node[1]
            if inner[0] == "and" and len(inner[1]) == 2:
                return self.gate("NAND2", [self.map(x, nets) for x in inner[1]])
            if inner[0] == "or" and len(inner[1]) == 2:
                return self.gate("NOR2", [self.map(x, nets) for x in inner[1]])
            if inner[0] == "not":
                return self.map(inner[1], nets)
            return self.gate("INV", [self.map(inner, nets)])
        if kind == "xor":
            return self.gate("XOR2", [self.map(x, nets) for x in node[1]])
        terms = node[1]
        if kind == "and":
            if len(terms) == 2:
                ors = [t for t in terms if t[0] == "or" and len(t[1]) == 2]
                if ors:
                    other = terms[1] if terms[0] is ors[0] else terms[0]
                    return self.gate("OA21", [self.map(x, nets) for x in ors[0][1]] + [self.map(other, nets)])
                return self.gate("AND2", [self.map(x, nets) for x in terms])
            half = len(terms) // 2
            return self.gate("AND2", [self.map(("and", terms[:half]) if half > 1 else terms[0], nets),
                                      self.map(("and", terms[half:]) if len(terms) - half > 1 else terms[half], nets)])
        if kind == "or":
            common = shared_term(terms)
            if common is not None:
                rest = [drop_term(t, common) for t in terms]
                return self.map(("and", [("or", rest), common]), nets)
            if len(terms) == 2:
                ands = [t for t in terms if t[0] == "and"]
                if len(ands) == 2:
                    return self.gate("AO22", [self.map(pair(ands[0], 0), nets), self.map(pair(ands[0], 1), nets),
                                              self.map(pair(ands[1], 0), nets), self.map(pair(ands[1], 1), nets)])
                if len(ands) == 1:
                    other = terms[1] if terms[0] is ands[0] else terms[0]
                    return self.gate("AO21", [self.map(pair(ands[0], 0), nets), self.map(pair(ands[0], 1), nets),
                                              self.map(other, nets)])
                return self.gate("OR2", [self.map(x, nets) for x in terms])
            half = len(terms) // 2
            return self.map(("or", [("or", terms[:half]) if half > 1 else terms[0],
                                    ("or", terms[half:]) if len(terms) - half > 1 else terms[half]]), nets)
        raise SystemExit(f"meco map: cannot map {node}")


# Find a term that every AND of an OR holds, as in (a * c) + (b * c)
def shared_term(terms):
    if len(terms) < 2 or any(t[0] != "and" for t in terms):
        return None
    for candidate in terms[0][1]:
        if all(candidate in t[1] for t in terms[1:]):
            return candidate
    return None


def drop_term(node, term):
    rest = list(node[1])
    rest.remove(term)
    return rest[0] if len(rest) == 1 else ("and", rest)


# Split an AND into two operands, the first one alone
def pair(node, index):
    terms = node[1]
    if index == 0:
        return terms[0]
    return terms[1] if len(terms) == 2 else ("and", terms[1:])


# Write copied gates in the spare kinds, and rename their outputs
def map_gates(gates, outputs_to_keep=()):
    mapper = Mapper()
    names = {}
    for gate in gates:
        nets = {pin: names.get(net, net) for pin, net in gate["inputs"].items()}
        names[gate["output"]] = mapper.map(parse(gate["function"]), nets)
    return mapper.gates, names
