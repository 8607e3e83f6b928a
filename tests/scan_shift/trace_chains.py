#!/usr/bin/env python3
import argparse
import bisect
import os
import re
import sys

CHAIN_CLOCKS = ["clk_smp"] * 8 + ["clk_reg"]
SCAN_ENABLE = "scan_en"

KIT = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "sky130A", "libs.ref")
LIBERTY = [
    os.path.join(KIT, "sky130_fd_sc_hd", "lib", "sky130_fd_sc_hd__tt_025C_1v80.lib"),
    os.path.join(KIT, "sky130_sram_macros", "lib", "sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib"),
    os.path.join(KIT, "sky130_sram_macros", "lib", "sky130_sram_1kbyte_1rw1r_8x1024_8_TT_1p8V_25C.lib"),
]


class TraceError(Exception):
    pass


# LIBERTY PINS

GROUP = re.compile(r'^\s*(\w+)\s*\(\s*"?([^")]*?)"?\s*\)\s*\{')
ATTRIBUTE = re.compile(r'^\s*(direction|function)\s*:\s*"?([^";]*)"?\s*;')


def read_liberty(path, cells):
    stack = []
    with open(path) as handle:
        for line in handle:
            header = GROUP.match(line)
            if header:
                stack.append((header.group(1), header.group(2)))
                if header.group(1) == "cell":
                    cells.setdefault(header.group(2), {})
                line = line[header.end():]
            attribute = ATTRIBUTE.match(line)
            if attribute and len(stack) == 3 and stack[1][0] == "cell" and stack[2][0] in ("pin", "bus"):
                pins = cells[stack[1][1]]
                pins.setdefault(stack[2][1], {})[attribute.group(1)] = attribute.group(2).strip()
            for char in line:
                if char == "{":
                    stack.append(("", ""))
                elif char == "}":
                    if not stack:
                        raise TraceError(f"{path}: unbalanced braces")
                    stack.pop()
    if stack:
        raise TraceError(f"{path}: unbalanced braces at the end")


def cell_kind(pins):
    inputs = [name for name, pin in pins.items() if pin.get("direction") == "input"]
    outputs = [(name, pin.get("function", "")) for name, pin in pins.items() if pin.get("direction") == "output"]
    if len(inputs) == 1 and len(outputs) == 1:
        function = outputs[0][1].replace(" ", "").replace("(", "").replace(")", "")
        if function == inputs[0]:
            return "buffer", inputs[0], outputs[0][0]
        if function == "!" + inputs[0]:
            return "inverter", inputs[0], outputs[0][0]
    return None, None, None


# NETLIST

TOKEN = re.compile(r"""\s*(?:(?P<comment>//[^\n]*|/\*.*?\*/)
                           |(?P<escaped>\\\S+)
                           |(?P<name>[A-Za-z_][A-Za-z0-9_$]*)
                           |(?P<constant>\d+'[bB][01_]+)
                           |(?P<number>\d+)
                           |(?P<symbol>[()\[\]{},;.:=]))""", re.S | re.X)


def tokenize(text):
    line_starts = [0] + [match.end() for match in re.finditer("\n", text)]
    tokens = []
    position = 0
    end = len(text.rstrip())
    while position < end:
        match = TOKEN.match(text, position)
        if not match:
            line = bisect.bisect_right(line_starts, position)
            raise TraceError(f"netlist line {line}: cannot read '{text[position:position + 40].strip()}'")
        position = match.end()
        if match.lastgroup != "comment":
            tokens.append((match.lastgroup, match.group(match.lastgroup), match.start(match.lastgroup)))
    return tokens, line_starts


class Netlist:
    def __init__(self, path, cells):
        with open(path) as handle:
            text = handle.read()
        self.tokens, self.line_starts = tokenize(text)
        self.index = 0
        self.cells = cells
        self.ports = {}           # port bit -> direction
        self.vectors = {}         # name -> (msb, lsb)
        self.instances = {}       # name -> (cell, {pin bit: net})
        self.aliases = {}
        self.parse()

    def peek(self):
        return self.tokens[self.index][1] if self.index < len(self.tokens) else None

    def take(self, expected=None):
        if self.index >= len(self.tokens):
            raise TraceError("netlist ends early")
        value = self.tokens[self.index][1]
        if expected is not None and value != expected:
            raise TraceError(f"netlist line {self.line()}: expected '{expected}', found '{value}'")
        self.index += 1
        return value

    def line(self):
        offset = self.tokens[min(self.index, len(self.tokens) - 1)][2]
        return bisect.bisect_right(self.line_starts, offset)

    def number(self):
        kind, value, _ = self.tokens[min(self.index, len(self.tokens) - 1)]
        if kind != "number":
            raise TraceError(f"netlist line {self.line()}: expected a number, found '{value}'")
        self.index += 1
        return int(value)

    def parse(self):
        self.take("module")
        self.name()
        self.take("(")
        while self.peek() != ")":
            self.take()
        self.take(")")
        self.take(";")
        while self.peek() != "endmodule":
            word = self.peek()
            if word in ("input", "output", "inout", "wire"):
                self.declaration()
            elif word == "assign":
                self.assignment()
            elif word and (word.startswith("sky130_") or word in self.cells):
                self.instance()
            else:
                raise TraceError(f"netlist line {self.line()}: unexpected '{word}'")
        self.take("endmodule")
        if self.index != len(self.tokens):
            raise TraceError(f"netlist line {self.line()}: text after endmodule")

    def declaration(self):
        direction = self.take()
        width = None
        if self.peek() == "[":
            self.take("[")
            msb = self.number()
            self.take(":")
            lsb = self.number()
            self.take("]")
            width = (msb, lsb)
        names = [self.name()]
        while self.peek() == ",":
            self.take(",")
            names.append(self.name())
        self.take(";")
        for name in names:
            if width:
                self.vectors[name] = width
            if direction != "wire":
                for bit in self.expand(name):
                    self.ports[bit] = direction

    def name(self):
        kind, value, _ = self.tokens[min(self.index, len(self.tokens) - 1)]
        if kind not in ("escaped", "name"):
            raise TraceError(f"netlist line {self.line()}: expected a name, found '{value}'")
        self.index += 1
        return value

    def expand(self, name):
        if name not in self.vectors:
            return [name]
        msb, lsb = self.vectors[name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{bit}]" for bit in range(msb, lsb + step, step)]

    def reference(self):
        kind, value, _ = self.tokens[min(self.index, len(self.tokens) - 1)]
        if kind == "constant":
            self.index += 1
            width, bits = value.split("'")
            bits = bits[1:].replace("_", "").rjust(int(width), "0")
            if len(bits) != int(width):
                raise TraceError(f"netlist line {self.line()}: constant {value} is wider than stated")
            return [f"1'b{bit}" for bit in bits]
        name = self.name()
        if self.peek() != "[":
            return self.expand(name)
        self.take("[")
        msb = self.number()
        if self.peek() == ":":
            self.take(":")
            lsb = self.number()
            self.take("]")
            step = -1 if msb >= lsb else 1
            return [f"{name}[{bit}]" for bit in range(msb, lsb + step, step)]
        self.take("]")
        return [f"{name}[{msb}]"]

    def expression(self):
        if self.peek() == ")":
            return []
        if self.peek() != "{":
            return self.reference()
        self.take("{")
        bits = self.reference()
        while self.peek() == ",":
            self.take(",")
            bits += self.reference()
        self.take("}")
        return bits

    def assignment(self):
        line = self.line()
        self.take("assign")
        left = self.expression()
        self.take("=")
        right = self.expression()
        self.take(";")
        if len(left) != len(right):
            raise TraceError(f"netlist line {line}: assignment widths differ")
        for target, source in zip(left, right):
            self.aliases[target] = source

    def instance(self):
        line = self.line()
        cell = self.take()
        name = self.name()
        if cell not in self.cells:
            raise TraceError(f"netlist line {line}: cell {cell} is in no Liberty file")
        if name in self.instances:
            raise TraceError(f"netlist line {line}: instance {name} appears twice")
        pins = {}
        self.take("(")
        while self.peek() == ".":
            self.take(".")
            pin = self.name()
            self.take("(")
            bits = self.expression()
            self.take(")")
            if pin not in self.cells[cell]:
                raise TraceError(f"netlist line {line}: {cell} has no pin {pin}")
            if len(bits) == 1:
                pins[pin] = bits[0]
            else:
                for offset, bit in enumerate(bits):
                    pins[f"{pin}[{len(bits) - 1 - offset}]"] = bit
            if self.peek() == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        self.instances[name] = (cell, pins)

    def direction(self, cell, pin):
        return self.cells[cell][pin.split("[")[0]].get("direction")


# CONNECTIVITY

class Graph:
    def __init__(self, netlist):
        self.netlist = netlist
        self.drivers = {}
        self.loads = {}
        for port, direction in netlist.ports.items():
            if direction == "input":
                self.drive(self.net(port), ("port", port))
            else:
                self.loads.setdefault(self.net(port), []).append(("port", port))
        for name, (cell, pins) in netlist.instances.items():
            for pin, net in pins.items():
                if net.startswith("1'b"):
                    continue
                if netlist.direction(cell, pin) == "output":
                    self.drive(self.net(net), (name, pin))
                else:
                    self.loads.setdefault(self.net(net), []).append((name, pin))

    def net(self, name):
        seen = set()
        while name in self.netlist.aliases:
            if name in seen:
                raise TraceError(f"assignments loop through {name}")
            seen.add(name)
            name = self.netlist.aliases[name]
        return name

    def drive(self, net, driver):
        if net in self.drivers:
            raise TraceError(f"net {net} has two drivers: {self.drivers[net]} and {driver}")
        self.drivers[net] = driver

    def pin_net(self, instance, pin):
        net = self.netlist.instances[instance][1].get(pin)
        return None if net is None else self.net(net)

    def kind(self, instance):
        cell = self.netlist.instances[instance][0]
        return cell_kind(self.netlist.cells[cell])

    # Scan inputs and scan_out ports reached from a net through buffers and inverters
    def scan_loads(self, net, inverted, found, depth=0):
        if depth > 64:
            raise TraceError(f"buffer tree below {net} is deeper than 64 cells")
        for instance, pin in self.loads.get(net, []):
            if instance == "port":
                if pin.startswith("scan_out["):
                    found.append(("port", pin, inverted))
                continue
            kind, input_pin, output_pin = self.kind(instance)
            if kind and pin == input_pin:
                output = self.pin_net(instance, output_pin)
                if output is not None:
                    self.scan_loads(output, inverted ^ (kind == "inverter"), found, depth + 1)
            elif pin == "SCD" and is_scan_flop(self.netlist.instances[instance][0]):
                found.append(("flop", instance, inverted))
        return found

    # Source of a net back through buffers and inverters, and through clock gates when asked
    def source(self, net, through_gates=False):
        inverted = False
        for _ in range(64):
            driver = self.drivers.get(net)
            if driver is None:
                return None, inverted
            instance, pin = driver
            if instance == "port":
                return pin, inverted
            cell = self.netlist.instances[instance][0]
            kind, input_pin, _ = self.kind(instance)
            if kind:
                inverted ^= kind == "inverter"
                net = self.pin_net(instance, input_pin)
            elif through_gates and pin == "GCLK" and "CLK" in self.netlist.cells[cell]:
                net = self.pin_net(instance, "CLK")
            else:
                return f"{cell} {instance}", inverted
            if net is None:
                return f"open input of {instance}", inverted
        raise TraceError(f"more than 64 cells behind net {net}")


def is_scan_flop(cell):
    return re.match(r"sky130_fd_sc_hd__sdf", cell) is not None


def falling_edge_cell(cell):
    return re.match(r"sky130_fd_sc_hd__sdf\w*n_\d+$", cell) is not None


# CHAINS

def trace(netlist):
    graph = Graph(netlist)
    problems = []
    scan_flops = sorted(name for name, (cell, _) in netlist.instances.items() if is_scan_flop(cell))
    plain_flops = sorted(name for name, (cell, _) in netlist.instances.items()
                         if re.match(r"sky130_fd_sc_hd__(df|edf)", cell))
    for name in plain_flops:
        problems.append(f"flop {name} has no scan input")

    scan_inputs = sorted((port for port in netlist.ports if port.startswith("scan_in[")),
                         key=lambda port: int(port[8:-1]))
    if len(scan_inputs) != len(CHAIN_CLOCKS):
        problems.append(f"{len(scan_inputs)} scan_in ports, expected {len(CHAIN_CLOCKS)}")

    # Scan enable of every flop
    for name in scan_flops:
        net = graph.pin_net(name, "SCE")
        root, inverted = graph.source(net) if net else (None, False)
        if root != SCAN_ENABLE or inverted:
            problems.append(f"flop {name}: SCE comes from {'inverted ' if inverted else ''}{root or 'nothing'}, not {SCAN_ENABLE}")

    chains = []
    owner = {}
    for chain in range(len(CHAIN_CLOCKS)):
        port = f"scan_in[{chain}]"
        if port not in netlist.ports:
            problems.append(f"chain {chain}: port {port} is missing")
            continue
        found = graph.scan_loads(graph.net(port), False, [])
        where = f"at {port}"
        flops = []
        end = None
        while True:
            if not found:
                problems.append(f"chain {chain}: broken {where}, no scan input follows")
                break
            if len(found) > 1:
                targets = ", ".join(target for _, target, _ in found[:4])
                problems.append(f"chain {chain}: {len(found)} scan inputs follow {where} ({targets})")
                break
            kind, target, inverted = found[0]
            if kind == "port":
                if target != f"scan_out[{chain}]":
                    problems.append(f"chain {chain}: ends on {target}")
                else:
                    end = target
                break
            if target in owner:
                problems.append(f"chain {chain}: flop {target} is already on chain {owner[target]}")
                break
            owner[target] = chain
            flops.append(target)
            found = []
            for pin, flip in (("Q", False), ("Q_N", True)):
                output = graph.pin_net(target, pin)
                if output is not None:
                    graph.scan_loads(output, inverted ^ flip, found)
            where = f"after flop {target}"
        if end is None:
            continue
        if not flops:
            problems.append(f"chain {chain}: empty, {port} goes straight to {end}")
            continue

        # Clock of every flop on the chain
        for name in flops:
            cell = netlist.instances[name][0]
            net = graph.pin_net(name, "CLK") or graph.pin_net(name, "CLK_N")
            root, clock_inverted = graph.source(net, through_gates=True) if net else (None, False)
            if root != CHAIN_CLOCKS[chain]:
                problems.append(f"chain {chain}: flop {name} is clocked from {root or 'nothing'}, expected {CHAIN_CLOCKS[chain]}")
            elif clock_inverted != falling_edge_cell(cell):
                problems.append(f"chain {chain}: flop {name} captures on the falling edge of {root}")
        chains.append({"chain": chain, "clock": CHAIN_CLOCKS[chain], "length": len(flops),
                       "inverted": int(inverted), "flops": flops})

    unchained = [name for name in scan_flops if name not in owner]
    if unchained:
        problems.append(f"{len(unchained)} scan flops are on no chain, the first is {unchained[0]}")
    return chains, scan_flops, problems, unchained


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--liberty", action="append", help="pin directions and functions (default: the kit's)")
    parser.add_argument("--chains", required=True, help="chain table for the testbench")
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()

    try:
        cells = {}
        for path in arguments.liberty or LIBERTY:
            read_liberty(path, cells)
        netlist = Netlist(arguments.netlist, cells)
        chains, scan_flops, problems, unchained = trace(netlist)
    except (TraceError, OSError) as error:
        print(f"scan-shift: cannot trace the chains: {error}")
        return 1

    with open(arguments.report, "w") as report:
        report.write(f"scan flops {len(scan_flops)}\n")
        for chain in chains:
            report.write(f"chain {chain['chain']} clock {chain['clock']} length {chain['length']} "
                         f"inverted {chain['inverted']} first {chain['flops'][0]} last {chain['flops'][-1]}\n")
        for problem in problems:
            report.write(f"problem {problem}\n")
        for name in unchained:
            report.write(f"unchained {name}\n")
        for chain in chains:
            report.write(f"\nchain {chain['chain']}\n")
            for position, name in enumerate(chain["flops"]):
                report.write(f"  {position} {name}\n")

    for problem in problems[:20]:
        print(f"scan-shift: {problem}")
    if len(problems) > 20:
        print(f"scan-shift: {len(problems) - 20} more problems in {arguments.report}")
    if problems:
        return 1

    with open(arguments.chains, "w") as table:
        for chain in chains:
            table.write(f"{chain['chain']} {chain['length']} {chain['inverted']}\n")
    lengths = " ".join(str(chain["length"]) for chain in chains)
    print(f"scan-shift: {len(chains)} chains traced over {len(scan_flops)} scan flops, lengths {lengths}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
