# Counterexample of an equivalence proof

import json
import re
import sys

if len(sys.argv) != 3:
    sys.exit("usage: equiv_trace.py WORK OUTPUT")
work, output = sys.argv[1:]

# Read the verdict and the frame of the difference
try:
    report = json.load(open(f"{work}/report.json"))
except (OSError, ValueError) as error:
    sys.exit(f"equiv trace: no report in {work}: {error}")
differences = report.get("comparison", {}).get("differences") or []
if not differences:
    sys.exit(f"equiv trace: the report in {work} names no difference")
first = differences[0]
print(f"equiv trace: {report.get('why', 'no reason given')}")

# Read the golden's top-level inputs alone. The internal nets of the trace
# did not follow the design, so they are no part of the counterexample.
controls = ["rst_n", "scan_en", "flush_valid", "lookup0_valid", "lookup1_valid",
            "predict0_ready", "predict1_ready", "update0_valid", "update1_valid"]
fields = {"update0_kind": 1, "update0_addr": 48, "update1_kind": 1, "update1_addr": 48}
wanted = set(controls) | set(fields) | {"clk"}

codes = {}
scope = None
frames = []
changes = {}
try:
    with open(f"{work}/trace.vcd") as trace:
        for line in trace:
            if line.startswith("$scope"):
                scope = line.split()[2]
            elif line.startswith("$var"):
                parts = line.split()
                name = parts[4]
                base = re.sub(r"\[\d+\]$", "", name)
                if base in wanted:
                    codes.setdefault(parts[3], []).append((scope, name))
            elif line.startswith("#"):
                frames.append(int(line[1:]))
            elif frames and line[:1] in "01xz" and line[1:].strip() in codes:
                for key in codes[line[1:].strip()]:
                    changes.setdefault(key, {})[frames[-1]] = line[0]
except OSError as error:
    sys.exit(f"equiv trace: no trace in {work}: {error}")
if ("golden", "clk") not in changes:
    sys.exit("equiv trace: the trace has no clock")


def value(scope, name, frame):
    seen = "x"
    for time, bit in changes.get((scope, name), {}).items():
        if time <= frame:
            seen = bit
    return seen


def word(name, width, frame):
    bits = "".join(value("golden", f"{name}[{i}]", frame) for i in range(width - 1, -1, -1))
    return f"0x{int(bits, 2):x}" if set(bits) <= {"0", "1"} else bits


# Take the inputs in each low phase, where the next rising edge samples them
rows = []
cycle = 0
for frame in frames:
    if value("golden", "clk", frame) != "0":
        continue
    inputs = [f"{name}={value('golden', name, frame)}" for name in controls]
    for port in ("update0", "update1"):
        if value("golden", f"{port}_valid", frame) == "1":
            inputs.append(f"{port}_kind={value('golden', f'{port}_kind', frame)}")
            inputs.append(f"{port}_addr={word(f'{port}_addr', 48, frame)}")
    rows.append((cycle, " ".join(inputs)))
    cycle += 1

with open(output, "w") as table:
    table.write(f"# {first.get('golden')} differs in frame {first.get('frames')} "
                "(two frames a cycle); inputs sampled at each rising edge\n")
    for cycle, inputs in rows:
        table.write(f"{cycle} {inputs}\n")

# Print the cycles where a control input moves, and the last few
print(f"equiv trace: {len(rows)} cycles from power-up, every input in {output}")
shown = 0
previous = None
for cycle, inputs in rows:
    controls_now = " ".join(part for part in inputs.split() if part.split("=")[0] in controls)
    if controls_now != previous or cycle >= len(rows) - 3:
        if shown < 40 or cycle >= len(rows) - 3:
            print(f"equiv trace: cycle {cycle}: {inputs}")
        shown += 1
    previous = controls_now
if shown > 40:
    print(f"equiv trace: {shown - 40} more cycles with a change are in {output}")
print(f"equiv trace: differs at {first.get('golden')}")
