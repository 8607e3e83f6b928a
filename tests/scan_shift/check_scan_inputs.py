#!/usr/bin/env python3
"""Proof behind the functional-mode exception on the scan inputs.

The functional constraints declare setup from every scan_in port false, because with scan_en
held low no scan input can reach a register's next state. This check proves that on a netlist:

1. every load reached from a scan_in port through buffers and inverters is the SCD pin of a
   scan flop or a cell without outputs (an antenna diode): no logic gate, no other flop pin,
   no output port;
2. each such flop's SCE pin comes from scan_en through buffers only, not inverted;
3. each such flop's next-state function from its Liberty ff group does not depend on SCD
   when SCE is 0, for every value of its other inputs.

It fails on anything it cannot read or decide.
"""
import argparse
import itertools
import re
import sys

import trace_chains as tc

SCAN_ENABLE = "scan_en"

GROUP = re.compile(r'^\s*(\w+)\s*\(\s*"?([^)]*?)"?\s*\)\s*\{')
NEXT_STATE = re.compile(r'^\s*next_state\s*:\s*"([^"]*)"\s*;')


def read_next_states(path, states):
    """next_state of each cell's own ff group (library > cell > ff), not of its test_cell."""
    stack = []
    with open(path) as handle:
        for line in handle:
            header = GROUP.match(line)
            if header:
                stack.append((header.group(1), header.group(2)))
                line = line[header.end():]
            match = NEXT_STATE.match(line)
            if match and len(stack) == 3 and stack[1][0] == "cell" and stack[2][0] == "ff":
                if stack[1][1] in states:
                    raise tc.TraceError(f"{path}: cell {stack[1][1]} has two ff groups")
                states[stack[1][1]] = match.group(1)
            for char in line:
                if char == "{":
                    stack.append(("", ""))
                elif char == "}":
                    if not stack:
                        raise tc.TraceError(f"{path}: unbalanced braces")
                    stack.pop()


def evaluate(expression, values):
    """Liberty Boolean with !, &, |, ^, parentheses and names."""
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[!&|^()]|\S", expression)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take() if peek() is not None else None
        if token == "!":
            return not primary()
        if token == "(":
            value = disjunction()
            if take() != ")":
                raise tc.TraceError(f"unbalanced parentheses in '{expression}'")
            return value
        if token is None or not re.match(r"[A-Za-z_]", token):
            raise tc.TraceError(f"cannot read '{expression}' at '{token}'")
        if token not in values:
            raise tc.TraceError(f"'{expression}' names {token}, which is no input")
        return values[token]

    def conjunction():
        value = primary()
        while peek() == "&":
            take()
            value = primary() and value
        return value

    def exclusive():
        value = conjunction()
        while peek() == "^":
            take()
            value = conjunction() != value
        return value

    def disjunction():
        value = exclusive()
        while peek() == "|":
            take()
            value = exclusive() or value
        return value

    result = disjunction()
    if position != len(tokens):
        raise tc.TraceError(f"text left over in '{expression}'")
    return result


def ignores_scan_data(expression):
    names = sorted(set(re.findall(r"[A-Za-z_][A-Za-z0-9_]*", expression)))
    if "SCD" not in names or "SCE" not in names:
        raise tc.TraceError(f"next state '{expression}' names no SCD or SCE")
    others = [name for name in names if name not in ("SCD", "SCE")]
    for bits in itertools.product((False, True), repeat=len(others)):
        values = dict(zip(others, bits), SCE=False)
        if evaluate(expression, dict(values, SCD=False)) != evaluate(expression, dict(values, SCD=True)):
            return False
    return True


def check(netlist, next_states):
    graph = tc.Graph(netlist)
    problems = []
    flops = []
    ports = sorted((port for port, direction in netlist.ports.items()
                    if port.startswith("scan_in[") and direction == "input"), key=lambda port: int(port[8:-1]))
    if not ports:
        problems.append("no scan_in port")
    for port in ports:
        pending = [(graph.net(port), 0)]
        reached = 0
        while pending:
            net, depth = pending.pop()
            if depth > 64:
                problems.append(f"{port}: buffer tree deeper than 64 cells")
                break
            for instance, pin in graph.loads.get(net, []):
                if instance == "port":
                    problems.append(f"{port} reaches output port {pin}")
                    continue
                cell = netlist.instances[instance][0]
                kind, input_pin, output_pin = graph.kind(instance)
                if kind and pin == input_pin:
                    output = graph.pin_net(instance, output_pin)
                    if output is not None:
                        pending.append((output, depth + 1))
                elif not any(info.get("direction") == "output" for info in netlist.cells[cell].values()):
                    continue    # an antenna diode: no output, so no state and no path
                elif pin == "SCD" and tc.is_scan_flop(cell):
                    flops.append((port, instance, cell))
                    reached += 1
                else:
                    problems.append(f"{port} reaches pin {pin} of {cell} {instance}")
        if reached == 0:
            problems.append(f"{port} reaches no scan flop")
    for port, instance, cell in flops:
        net = graph.pin_net(instance, "SCE")
        root, inverted = graph.source(net) if net else (None, False)
        if root != SCAN_ENABLE or inverted:
            problems.append(f"{instance} (from {port}): SCE comes from {'inverted ' if inverted else ''}{root or 'nothing'}, not {SCAN_ENABLE}")
        if cell not in next_states:
            problems.append(f"{cell} has no next_state in the Liberty files")
        elif not ignores_scan_data(next_states[cell]):
            problems.append(f"{cell}: next state '{next_states[cell]}' depends on SCD with SCE low")
    return ports, flops, problems


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()
    try:
        cells = {}
        next_states = {}
        for path in tc.LIBERTY:
            tc.read_liberty(path, cells)
            read_next_states(path, next_states)
        netlist = tc.Netlist(arguments.netlist, cells)
        ports, flops, problems = check(netlist, next_states)
    except (tc.TraceError, OSError) as error:
        print(f"scan-inputs: FAIL, cannot decide: {error}")
        return 1
    with open(arguments.report, "w") as report:
        for port, instance, cell in flops:
            report.write(f"{port} {cell} {instance} SCD\n")
        for problem in problems:
            report.write(f"problem {problem}\n")
    for problem in problems[:20]:
        print(f"scan-inputs: {problem}")
    if problems:
        print(f"scan-inputs: FAIL, {len(problems)} problems, see {arguments.report}")
        return 1
    print(f"scan-inputs: PASS, with scan_en low the {len(ports)} scan inputs reach only the SCD pins "
          f"of {len(flops)} scan flops, whose next state then ignores SCD")
    return 0


if __name__ == "__main__":
    sys.exit(main())
