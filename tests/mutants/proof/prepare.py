#!/usr/bin/env python3
# Proof copy of an RTL unit
import argparse
import re
import subprocess
import sys
import tempfile
from pathlib import Path


def fail(message):
    print(f"prepare: {message}")
    sys.exit(1)


def balanced(text, start):
    depth = 0
    for index in range(start, len(text)):
        if text[index] == "(":
            depth += 1
        elif text[index] == ")":
            depth -= 1
            if depth == 0:
                return index
    fail("unbalanced parentheses")


def connection(body, port):
    match = re.search(r"\.%s\s*\(" % port, body)
    if not match:
        fail(f"clock gate without .{port}")
    end = balanced(body, match.end() - 1)
    return " ".join(body[match.end():end].split())


# Turn each clock gate into a clock enable of the registers on its output.
# The gate's latch is open while clk is low, so it holds the enable that
# stands at the rising edge, and the registers behind it load at that edge
# exactly when the enable (or test_enable) is high and hold otherwise.
def gates_to_enables(text):
    gates = []
    pattern = re.compile(r"btb_clock_gate\s+(\w+)\s*\(")
    while True:
        match = pattern.search(text)
        if not match:
            break
        end = balanced(text, match.end() - 1)
        semicolon = text.index(";", end)
        body = text[match.end() - 1:end + 1]
        clock = connection(body, "clk")
        enable = connection(body, "enable")
        test = connection(body, "test_enable")
        gated = connection(body, "gated_clk")
        replacement = f"wire {gated}_enable = ({enable}) | ({test});"
        text = text[:match.start()] + replacement + text[semicolon + 1:]
        uses = re.compile(r"@\(\s*posedge\s+%s\s*\)" % re.escape(gated))
        text, count = uses.subn(f"@(posedge {clock}) if ({gated}_enable)", text)
        if count == 0:
            fail(f"no register behind clock gate {match.group(1)}")
        gates.append((match.group(1), gated, count))
    return text, gates


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("source")
    parser.add_argument("output")
    parser.add_argument("--patch")
    parser.add_argument("--rename")
    parser.add_argument("--append", action="append", default=[])
    parser.add_argument("--port", help="NAME:WIDTH, an output for the proof's invariants")
    args = parser.parse_args()

    source = Path(args.source)
    text = source.read_text()

    # Apply the mutant patch to a copy, refusing fuzz
    if args.patch:
        with tempfile.TemporaryDirectory() as work:
            copy = Path(work) / "rtl" / source.name
            copy.parent.mkdir()
            copy.write_text(text)
            result = subprocess.run(
                ["patch", "-p1", "--fuzz=0", "--forward", "--batch", "--no-backup-if-mismatch",
                 "--reject-file=-", "-d", work], stdin=open(args.patch), capture_output=True, text=True)
            if result.returncode != 0:
                print(result.stdout + result.stderr)
                fail(f"{args.patch} does not apply cleanly")
            text = copy.read_text()
        print(f"prepare: applied {args.patch}")

    text, gates = gates_to_enables(text)
    for name, gated, count in gates:
        print(f"prepare: {source.name} {name}: {count} always blocks on {gated} now load on its enable")
    if "btb_clock_gate" in text or re.search(r"posedge\s+(?!clk\b)\w+", text):
        fail("a gated clock is left in the proof copy")

    if args.rename:
        text, count = re.subn(r"^module\s+(\w+)", f"module {args.rename}", text, count=1, flags=re.M)
        if count != 1:
            fail("no module to rename")

    # Add an output port for the invariants, in either port style
    if args.port:
        name, width = args.port.split(":")
        declaration = f"output wire [{int(width) - 1}:0] {name}"
        header = re.search(r"^module\s+\w+\s*(#\s*\(.*?\)\s*)?\(", text, flags=re.M | re.S)
        if not header:
            fail("no port list")
        cut = header.end()
        if re.match(r"\s*(input|output|inout)\b", text[cut:]):
            text = text[:cut] + f"\n    {declaration}," + text[cut:]
        else:
            text = text[:cut] + f"\n  {name}," + text[cut:]
            close = text.index(");", cut) + 2
            text = text[:close] + f"\n\n  {declaration};" + text[close:]
        print(f"prepare: added port {name}")

    # Add the checks inside the unit, ahead of its last endmodule
    for extra in args.append:
        checks = Path(extra).read_text()
        cut = text.rindex("endmodule")
        text = text[:cut] + checks + "\n" + text[cut:]
        print(f"prepare: added {extra}")

    Path(args.output).parent.mkdir(parents=True, exist_ok=True)
    Path(args.output).write_text(text)


if __name__ == "__main__":
    main()
