#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

CELL = re.compile(r"^  (\\?\S+)\s+(\\\S+|\w+)\s+(?:/\*.*?\*/\s*)?\((.*?)\n  \);", re.M | re.S)
PORT = re.compile(r"\.(\w+)\(([^()]*)\)")
ASYNC_FLOP = re.compile(r"^\\\$_DFFE?_[NP][NP][01][NP]?_$")


def fail(text):
    print(f"split_reset: {text}", file=sys.stderr)
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist", type=Path)
    parser.add_argument("output", type=Path)
    parser.add_argument("--module", required=True)
    parser.add_argument("--sync", required=True, help="input whose two-flop synchronizer stays on the reset pin")
    parser.add_argument("--reset", default="rst_n")
    parser.add_argument("--split", default="rst_flops_n")
    arguments = parser.parse_args()

    text = arguments.netlist.read_text()
    header = re.search(rf"^module {re.escape(arguments.module)}\((.*?)\);\n", text, re.M)
    if not header or text.count("\nmodule ") != 1:
        fail(f"{arguments.netlist} does not hold module {arguments.module} alone")
    if re.search(rf"\b{re.escape(arguments.split)}\b", text):
        fail(f"{arguments.split} is already a name in {arguments.netlist}")

    # SYNCHRONIZER
    # Yosys renames the flops of a flattened synchronizer after the nets they drive, so the
    # two flops are found by their chain from the input instead.
    cells = [(cell, dict((port, net.strip()) for port, net in PORT.findall(cell.group(3))))
             for cell in CELL.finditer(text)]
    chain = []
    net = arguments.sync
    for _ in range(2):
        found = [(cell, ports) for cell, ports in cells if ASYNC_FLOP.match(cell.group(1)) and ports.get("D") == net]
        if len(found) != 1:
            fail(f"{len(found)} asynchronous-reset flops take {net} on D, expected one")
        chain.append(found[0][0].group(2))
        net = found[0][1]["Q"]

    # FLOPS ON THE RESET PIN
    kept = moved = 0
    pieces = []
    last = 0
    for cell, ports in cells:
        kind, name, body = cell.groups()
        if ports.get("R") != arguments.reset:
            if arguments.reset in re.findall(r"[\w\\.$\[\]]+", body):
                fail(f"{name} ({kind}) uses {arguments.reset} other than as an asynchronous reset")
            continue
        if not ASYNC_FLOP.match(kind):
            fail(f"{name} is a {kind} with {arguments.reset} on R, which is no asynchronous-reset flop")
        if name in chain:
            kept += 1
            continue
        start = cell.start(3) + body.index(f".R({arguments.reset})")
        pieces.append(text[last:start])
        pieces.append(f".R({arguments.split})")
        last = start + len(f".R({arguments.reset})")
        moved += 1
    pieces.append(text[last:])
    text = "".join(pieces)

    if kept != 2:
        fail(f"{kept} flops of the synchronizer of {arguments.sync} are on {arguments.reset}, expected 2")
    if moved == 0:
        fail(f"no flop outside the synchronizer of {arguments.sync} is on {arguments.reset}")

    # NEW PORT
    text = text.replace(header.group(0), f"module {arguments.module}({arguments.split}, {header.group(1)});\n"
                        f"  input {arguments.split};\n  wire {arguments.split};\n", 1)

    # Every other use of the pin would be a path that the split misses.
    uses = len(re.findall(rf"(?<![\w.\\]){re.escape(arguments.reset)}(?![\w.\[])", text))
    if uses != kept + 3:
        fail(f"{arguments.reset} appears {uses} times, expected {kept} flops, the port list and two declarations")

    arguments.output.write_text(text)
    print(f"split_reset: {arguments.module}: {moved} flops on {arguments.split}, the synchronizer of "
          f"{arguments.sync} ({', '.join(chain)}) on {arguments.reset}")


if __name__ == "__main__":
    main()
