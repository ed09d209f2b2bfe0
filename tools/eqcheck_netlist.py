#!/usr/bin/env python3
"""Edits a copy of a gate netlist for the equivalence check: drops output ports of the top, or
swaps one gate or ties one scan enable high for the self-tests."""

import argparse
import collections
import re
import sys


def module_span(text, top):
    match = re.search(r"^module\s+" + re.escape(top) + r"\s*\(", text, re.M)
    if not match:
        sys.exit(f"eqcheck_netlist: no module {top}")
    end = text.find("endmodule", match.end())
    if end < 0:
        sys.exit(f"eqcheck_netlist: module {top} has no endmodule")
    return match.start(), end


def remove_ports(text, top, ports):
    start, end = module_span(text, top)
    body = text[start:end]
    header_end = body.find(");")
    header, rest = body[:header_end], body[header_end:]
    for port in ports:
        names = re.compile(r"\s*,\s*\b" + re.escape(port) + r"\b|\b" + re.escape(port) + r"\b\s*,?")
        header, count = names.subn("", header, count=1)
        if count != 1:
            sys.exit(f"eqcheck_netlist: port {port} is not in the header of {top}")

        # the port's net stays as a wire, so that the chain's last cell keeps its load
        declaration = re.compile(
            r"^(\s*)output(\s+(?:wire\s+)?(?:\[[^\]]+\]\s*)?)" + re.escape(port) + r"\s*;", re.M)
        rest, count = declaration.subn(
            lambda match: f"{match.group(1)}wire{match.group(2)}{port};", rest, count=1)
        if count != 1:
            sys.exit(f"eqcheck_netlist: no output declaration of {port} in {top}")
    return text[:start] + header + rest + text[end:]


def cell_pins(text):
    """Instance name, cell and pin-to-net map of every cell instance."""
    for match in re.finditer(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", text, re.M | re.S):
        cell, name, body = match.groups()
        if cell in ("module", "input", "output", "inout", "wire"):
            continue
        pins = re.findall(r"\.(\w+)\((.*?)\)\s*(?:,|$)", body, re.S)
        yield name, cell, {pin: net.strip() for pin, net in pins}


def fanout(text, top):
    """Output ports, the cells that read each net, and every cell's type and pins."""
    start, end = module_span(text, top)
    module = text[start:end]
    outputs = set(re.findall(r"^\s*output\s+(?:\[[^\]]*\]\s*)?(\w+)\s*;", module, re.M))
    readers = {}
    cells = {}
    for name, cell, pins in cell_pins(module):
        cells[name] = (cell, pins)
        for pin, net in pins.items():
            if pin not in ("Y", "QN", "Q"):
                readers.setdefault(net, []).append(name)
    return outputs, readers, cells


# The first AND2 whose output reaches an output port within six cells, of which at most one is a
# flop. A difference deep in the design can need a long trace, and the checker may give no
# answer within its budget.
def gate_near_output(text, top, first_and2):
    outputs, readers, cells = fanout(text, top)
    for name in first_and2:
        frontier = [(cells[name][1]["Y"], 0)]
        seen = set()
        for _ in range(6):
            following = []
            for net, flops in frontier:
                if net.split("[")[0] in outputs:
                    return name
                for reader in readers.get(net, []):
                    cell, pins = cells[reader]
                    count = flops + cell.startswith(("DFF", "SDF"))
                    for pin in ("Y", "QN", "Q"):
                        if pin in pins and count <= 1 and pins[pin] not in seen:
                            seen.add(pins[pin])
                            following.append((pins[pin], count))
            frontier = following
    sys.exit("eqcheck_netlist: no AND2 lies near an output")


def registers_to_output(net, outputs, readers, cells):
    """The fewest flops on any path from the net to an output port, or None."""
    best = {net: 0}
    queue = collections.deque([net])
    while queue:
        net = queue.popleft()
        flops = best[net]
        if net.split("[")[0] in outputs:
            return flops
        for reader in readers.get(net, []):
            cell, pins = cells[reader]
            step = 1 if cell.startswith(("DFF", "SDF")) else 0
            for pin in ("Y", "QN", "Q"):
                if pin in pins and flops + step < best.get(pins[pin], flops + step + 1):
                    best[pins[pin]] = flops + step
                    if step:
                        queue.append(pins[pin])
                    else:
                        queue.appendleft(pins[pin])
    return None


# The first AND2 whose every path to an output port passes at least two flops, and one exactly
# two, so that the checker has to carry the difference through registers to see it.
def gate_behind_registers(text, top, first_and2):
    outputs, readers, cells = fanout(text, top)
    for name in first_and2:
        if registers_to_output(cells[name][1]["Y"], outputs, readers, cells) == 2:
            return name
    sys.exit("eqcheck_netlist: no AND2 lies two registers from an output")


# Swaps an AND2 instance for the OR2 of the same drive and flavour (pins A, B, Y alike).
def swap_gate(text, top, choice):
    found = list(re.finditer(r"^(\s*)AND2x(\d+)_ASAP7_75t_(R|L|SL)(\s+)(\S+)", text, re.M))
    if not found:
        sys.exit("eqcheck_netlist: no AND2 cell")
    names = [item.group(5) for item in found]
    if choice == "first":
        cell = found[0]
    else:
        if choice == "near-output":
            name = gate_near_output(text, top, names)
        else:
            name = gate_behind_registers(text, top, names)
        cell = next(item for item in found if item.group(5) == name)
    print(f"eqcheck_netlist: {cell.group(5)} AND2x{cell.group(2)}_ASAP7_75t_{cell.group(3)} "
          f"swapped for OR2x{cell.group(2)}_ASAP7_75t_{cell.group(3)}")
    new = f"{cell.group(1)}OR2x{cell.group(2)}_ASAP7_75t_{cell.group(3)}{cell.group(4)}{cell.group(5)}"
    return text[:cell.start()] + new + text[cell.end():]


# Ties the scan enable of the first flop of a chain high, so that it takes scan_in in every mode.
# The scan input then reaches a register with scan_en held at 0, which the proof must find.
def tie_scan_enable(text, top, chain):
    start, end = module_span(text, top)
    module = text[start:end]
    readers = {}
    for name, cell, pins in cell_pins(module):
        for pin, net in pins.items():
            readers.setdefault(net, []).append((name, cell, pin, pins))
    net = f"scan_in[{chain}]"
    for _ in range(20):
        following = None
        for name, cell, pin, pins in readers.get(net, []):
            if pin == "SI":
                instance = re.compile(
                    r"(^\s*" + re.escape(cell) + r"\s+" + re.escape(name) + r"\s*\(.*?\.SE\()([^)]*)(\))",
                    re.M | re.S)
                module, count = instance.subn(
                    lambda match: match.group(1) + "1'b1" + match.group(3), module, count=1)
                if count != 1:
                    sys.exit(f"eqcheck_netlist: no SE pin on {name}")
                print(f"eqcheck_netlist: {name} ({cell}) takes scan_in[{chain}] with its SE tied high")
                return text[:start] + module + text[end:]
            if pin == "A" and "Y" in pins and cell.startswith(("BUF", "HB")):
                following = pins["Y"]
        if following is None:
            break
        net = following
    sys.exit(f"eqcheck_netlist: no scan flop behind scan_in[{chain}]")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--top", required=True)
    parser.add_argument("--remove-port", action="append", default=[])
    parser.add_argument("--swap-and", choices=["first", "near-output", "two-registers"])
    parser.add_argument("--tie-scan-enable", type=int, metavar="CHAIN",
                        help="tie SE high on the first flop of this chain")
    parser.add_argument("--note", default="", help="text of the first comment line")
    args = parser.parse_args()

    with open(args.netlist) as source:
        text = source.read()
    if args.remove_port:
        text = remove_ports(text, args.top, args.remove_port)
    if args.swap_and is not None:
        text = swap_gate(text, args.top, args.swap_and)
    if args.tie_scan_enable is not None:
        text = tie_scan_enable(text, args.top, args.tie_scan_enable)
    with open(args.output, "w") as target:
        if args.note:
            target.write(f"// {args.note}\n")
        target.write(text)


if __name__ == "__main__":
    main()
