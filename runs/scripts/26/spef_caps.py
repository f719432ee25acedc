"""Net capacitances of a SPEF"""

import re


class NetCaps:
    def __init__(self, name, total):
        self.name = name
        self.total = total
        self.ground = 0.0
        self.coupling = {}

    def coupled(self):
        return sum(self.coupling.values())


def read_caps(path, keep=None):
    """Read total, ground and coupling capacitance in fF of every net, or of the nets in keep.

    Coupling is summed by the other net, found through the name map and the
    connections of each net. A coupling line may name the other net's node
    first, so the node of the net itself is found by its key or its pins.
    """
    names = {}
    node_net = {}
    nets = {}
    pending = []
    net = None
    section = None
    with open(path) as file:
        for line in file:
            if line.startswith("*NAME_MAP"):
                section = "map"
                continue
            if line.startswith("*D_NET"):
                _, key, total = line.split()
                name = names.get(key, key)
                net = NetCaps(name, float(total) * 1000.0)
                node_net[key] = name
                own = {key}
                section = "net"
                continue
            if section == "map":
                fields = line.split()
                if len(fields) == 2:
                    names[fields[0]] = fields[1]
                elif line.startswith("*PORTS") or line.startswith("*POWER") or line.startswith("*GROUND"):
                    section = None
                continue
            if net is None:
                continue
            if line.startswith("*CONN"):
                section = "conn"
                continue
            if line.startswith("*CAP"):
                section = "cap"
                continue
            if line.startswith("*RES"):
                section = "res"
                continue
            if line.startswith("*END"):
                if keep is None or net.name in keep:
                    nets[net.name] = net
                net = None
                section = None
                continue
            if section == "conn" and (line.startswith("*I") or line.startswith("*P")):
                node = line.split()[1]
                node_net[node] = net.name
                own.add(node)
            elif section == "cap":
                fields = line.split()
                if len(fields) == 3:
                    net.ground += float(fields[2]) * 1000.0
                elif len(fields) == 4 and (keep is None or net.name in keep):
                    first, second = fields[1], fields[2]
                    other = second if first in own or first.split(":")[0] in own else first
                    pending.append((net, other, float(fields[3]) * 1000.0))
    for net, node, value in pending:
        other = node_net.get(node)
        if other is None:
            other = node_net.get(node.split(":")[0], names.get(node.split(":")[0], node))
        net.coupling[other] = net.coupling.get(other, 0.0) + value
    return nets
