#!/usr/bin/env python3
import argparse
import re
import sys

import trace_chains


def statement_span(text, instance):
    match = re.search(r"(?m)^\s*\S+\s+" + re.escape(instance) + r"\s*\(", text)
    if not match:
        raise trace_chains.TraceError(f"instance {instance} not found in the netlist text")
    return match.start(), text.index(";", match.end()) + 1


def reconnect(text, instance, pin, net):
    # An escaped name ends at white space, so it needs one before the parenthesis.
    if net.startswith("\\"):
        net += " "
    start, end = statement_span(text, instance)
    statement, count = re.subn(r"\." + pin + r"\([^()]*\)", lambda _: f".{pin}({net})", text[start:end])
    if count != 1:
        raise trace_chains.TraceError(f"pin {pin} of {instance} found {count} times")
    return text[:start] + statement + text[end:]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("broken")
    parser.add_argument("--liberty", action="append", help="pin directions and functions (default: the kit's)")
    parser.add_argument("--chain", type=int, default=3)
    parser.add_argument("--fault", choices=["cut", "reset", "leak"], required=True)
    parser.add_argument("--expect", required=True, help="file for the line that the check must print")
    arguments = parser.parse_args()

    cells = {}
    for path in arguments.liberty or trace_chains.LIBERTY:
        trace_chains.read_liberty(path, cells)
    netlist = trace_chains.Netlist(arguments.netlist, cells)
    chains, _, problems, _ = trace_chains.trace(netlist)
    if problems:
        print(f"break-chain: the netlist is already broken: {problems[0]}")
        return 1
    flops = next(chain["flops"] for chain in chains if chain["chain"] == arguments.chain)
    if len(flops) < 2:
        print(f"break-chain: chain {arguments.chain} is too short to break")
        return 1
    with open(arguments.netlist) as handle:
        text = handle.read()

    # The cut takes the SCD pin of the middle flop off the chain and onto the flop's own D net,
    # so the trace must stop at the flop before it.
    if arguments.fault == "cut":
        middle = len(flops) // 2
        flop = flops[middle]
        data_net = netlist.instances[flop][1]["D"]
        text = reconnect(text, flop, "SCD", data_net)
        expected = f"scan-shift: chain {arguments.chain}: broken after flop {flops[middle - 1]}"
        print(f"break-chain: SCD of {flop} (position {middle} of chain {arguments.chain}) moved to its D net {data_net}")

    # The leak puts the chain's scan input on the D pin of the chain's second flop, so that the
    # scan input reaches a register's next state with scan_en low: scan-inputs must refuse it.
    elif arguments.fault == "leak":
        flop = flops[1]
        port = f"scan_in[{arguments.chain}]"
        text = reconnect(text, flop, "D", port)
        cell = netlist.instances[flop][0]
        expected = f"scan-inputs: {port} reaches pin D of {cell} {flop}"
        print(f"break-chain: D of {flop} (position 1 of chain {arguments.chain}) moved to {port}")

    # The reset fault holds one flop of the chain in reset. The structure stays intact, so only
    # the shift simulation can find it.
    else:
        order = sorted(range(len(flops)), key=lambda position: abs(position - len(flops) // 2))
        resettable = [position for position in order if "RESET_B" in netlist.instances[flops[position]][1]]
        if not resettable:
            print(f"break-chain: chain {arguments.chain} has no flop with RESET_B")
            return 1
        flop = flops[resettable[0]]
        text = reconnect(text, flop, "RESET_B", "1'b0")
        expected = f"scan-shift: chain {arguments.chain} shift "
        print(f"break-chain: RESET_B of {flop} (position {resettable[0]} of chain {arguments.chain}) tied low")

    with open(arguments.broken, "w") as handle:
        handle.write(text)
    with open(arguments.expect, "w") as handle:
        handle.write(expected + "\n")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (trace_chains.TraceError, OSError, StopIteration) as error:
        print(f"break-chain: {error or 'chain not found'}")
        sys.exit(1)
