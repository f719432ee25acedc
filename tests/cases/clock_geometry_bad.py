# Changed wires planted beside and over a clock wire

import sys

FAR = 20000


def main():
    if len(sys.argv) != 6:
        sys.exit("usage: clock_geometry_bad.py DEF TECH_LEF NET REACH_UM OUT_DIR")
    def_path, lef_path, net, reach_um, out_dir = sys.argv[1:]

    # Read the M4 width from the tech LEF
    width = None
    layer = None
    with open(lef_path) as lef:
        for line in lef:
            words = line.split()
            if words[:1] == ["LAYER"] and not line[0].isspace():
                layer = words[1]
            elif layer == "M4" and words[:1] == ["WIDTH"] and width is None:
                width = round(float(words[1]) * 1000)
    reach = round(float(reach_um) * 1000)

    # Find the net's pins, then an M4 clock wire far from all of them
    places = {}
    ports = {}
    connections = []
    candidates = []
    section = None
    statement = ""
    with open(def_path) as def_file:
        for line in def_file:
            if line.startswith(("COMPONENTS ", "PINS ", "NETS ")):
                section = line.split()[0]
                continue
            if line.startswith("END "):
                section = None
                continue
            if section is None:
                continue
            statement += line
            if not line.rstrip().endswith(";"):
                continue
            words = statement.split()
            statement = ""
            if section == "COMPONENTS" and "(" in words:
                at = words.index("(")
                places[words[1]] = (int(words[at + 1]), int(words[at + 2]))
            elif section == "PINS" and "FIXED" in words:
                at = words.index("FIXED")
                ports[words[1]] = (int(words[at + 2]), int(words[at + 3]))
            elif section == "NETS" and words[1] == net:
                head = words[:words.index("ROUTED")] if "ROUTED" in words else words
                connections = [(head[index + 1], head[index + 2]) for index, word in enumerate(head)
                               if word == "(" and head[index + 3] == ")"]
            elif section == "NETS" and "CLOCK" in words:
                for index, word in enumerate(words):
                    if word == "M4" and words[index - 1] == "NEW" and words[index + 1] == "(" \
                            and words[index + 5] == "(" and words[index + 7] == "*":
                        x0, y, x1 = int(words[index + 2]), int(words[index + 3]), int(words[index + 6])
                        if abs(x1 - x0) >= 2000:
                            candidates.append((words[1], min(x0, x1), max(x0, x1), y))
    pins = [ports[pin] if instance == "PIN" else places[instance] for instance, pin in connections]
    if not pins or width is None:
        sys.exit(f"clock geometry bad: no net {net} or no M4 width")
    for clock, x0, x1, y in candidates:
        middle = (x0 + x1) // 2
        if all(abs(middle - px) + abs(y - py) > FAR for px, py in pins):
            break
    else:
        sys.exit("clock geometry bad: no M4 clock wire far from the net's pins")

    # Beside: on M4, half the reach from the clock wire's edge. Over: on M6,
    # right over the clock wire.
    offset = width + reach // 2
    cases = {
        "beside": f"      NEW M4 ( {middle - 500} {y + offset} ) ( {middle + 500} * )\n",
        "over": f"      NEW M6 ( {middle - 500} {y} ) ( {middle + 500} * )\n",
    }
    for case, wire in cases.items():
        print(f"clock geometry bad: {case}, net {net} gets {wire.strip()} by clock net {clock} "
              f"(M4 at y {y}, {x0} to {x1})")
        with open(def_path) as source, open(f"{out_dir}/{case}/btb.def", "w") as out:
            inside = False
            nets = False
            for line in source:
                if line.startswith(("NETS ", "END NETS")):
                    nets = line.startswith("NETS ")
                if nets and line.startswith("    - ") and line.split()[1] == net:
                    inside = True
                if inside and line.rstrip().endswith(";"):
                    line = line.rstrip()[:-1].rstrip() + "\n" + wire.rstrip() + " ;\n"
                    inside = False
                out.write(line)
    with open(f"{out_dir}/clock.txt", "w") as out:
        out.write(f"{clock}\n")


if __name__ == "__main__":
    main()
