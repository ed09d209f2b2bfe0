#!/usr/bin/env python3
"""Cells of each unit of a synthesized netlist whose modules were kept."""

import argparse
import os
import re
import sys
from collections import Counter

MODULE = re.compile(r"^module\s+(\\\S+|[\w$]+)\s*\(")
CELL = re.compile(r"^\s+(\\\S+|[A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$\[\]\.]*)\s*\(")
KEYWORDS = {"module", "input", "output", "inout", "wire", "reg", "assign", "endmodule", "supply0", "supply1"}
MACRO = re.compile(r"^(fakeram|inflate$)")
REGISTER = re.compile(r"^(DFF|SDF|DHL|DLL|ASYNC_DFF)")


def read_modules(path):
    if not os.path.isfile(path):
        raise SystemExit(f"unit_cells: can't read {path}")
    modules = {}
    current = None
    with open(path) as netlist:
        for line in netlist:
            match = MODULE.match(line)
            if match:
                current = modules.setdefault(match.group(1), [])
                continue
            if current is None:
                continue
            match = CELL.match(line)
            if match and match.group(1) not in KEYWORDS:
                current.append((match.group(1), match.group(2).lstrip("\\")))
    if not modules:
        raise SystemExit(f"unit_cells: no module in {path}")
    return modules


class Unit:
    def __init__(self, path, module):
        self.path = path
        self.module = module
        self.own = Counter()
        self.children = []

    def total(self, kind):
        return self.own[kind] + sum(child.total(kind) for child in self.children)


def build(modules, name, path=""):
    unit = Unit(path, name)
    for cell_type, instance in modules[name]:
        if cell_type in modules:
            unit.children.append(build(modules, cell_type, f"{path}.{instance}" if path else instance))
        elif MACRO.match(cell_type):
            unit.own["macros"] += 1
        else:
            unit.own["cells"] += 1
            if REGISTER.match(cell_type):
                unit.own["registers"] += 1
    return unit


def base_module(name):
    return re.sub(r"(\$\d+|__[0-9a-f]{8})$", "", name)


def flat_count(path):
    """Standard cells and macros of a flat netlist, counted the same way."""
    modules = read_modules(path)
    top = list(modules)[-1]
    counts = Counter()
    for cell_type, _ in modules[top]:
        counts["macros" if MACRO.match(cell_type) else "cells"] += 1
    return top, counts


def group(children):
    """Siblings of one module whose names differ only in their numbers, as one row."""
    groups = {}
    for child in children:
        key = (base_module(child.module), re.sub(r"\d+", "*", child.path))
        groups.setdefault(key, []).append(child)
    return sorted(groups.items(), key=lambda item: -sum(member.total("cells") for member in item[1]))


def spread(values):
    low, high = min(values), max(values)
    return f"{low}" if low == high else f"{low}-{high}"


def report(members, depth, out, level=0, label=None, small=100):
    first = members[0]
    cells = [member.total("cells") for member in members]
    registers = [member.total("registers") for member in members]
    macros = sum(member.total("macros") for member in members)
    label = label or first.path or "(top)"
    out.write(f"{'  ' * level}{label:<{46 - 2 * level}} {base_module(first.module):<20} {len(members):>3} "
              f"{spread(cells):>11} {sum(cells):>7} {spread(registers):>11} {macros:>4}\n")
    if level >= depth or len(members) > 1:
        return
    rest = Counter(first.own)
    shown = 0
    for (module, path), group_members in group(first.children):
        if max(member.total("cells") for member in group_members) < small:
            for member in group_members:
                for kind in ("cells", "registers", "macros"):
                    rest[kind] += member.total(kind)
            continue
        report(group_members, depth, out, level + 1, path if len(group_members) > 1 else None, small)
        shown += 1
    if shown and (rest["cells"] or rest["macros"]):
        out.write(f"{'  ' * (level + 1)}{'(own logic and small units)':<{44 - 2 * level}} {'':<20} {'':>3} "
                  f"{rest['cells']:>11} {rest['cells']:>7} {rest['registers']:>11} {rest['macros']:>4}\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlists", nargs="+", help="netlists written with every module kept")
    parser.add_argument("--flat", nargs="*", default=[], help="the flow's flat netlists, to compare totals")
    parser.add_argument("--depth", type=int, default=2)
    args = parser.parse_args()

    out = sys.stdout
    flat = dict(flat_count(path) for path in args.flat)
    status = 0
    for path in args.netlists:
        modules = read_modules(path)
        top = list(modules)[-1]
        unit = build(modules, top)
        out.write(f"{path}: top {top}\n")
        out.write(f"{'unit':<46} {'module':<20} {'n':>3} {'cells each':>11} {'in all':>7} {'regs each':>11} {'macros':>4}\n")
        report([unit], args.depth, out)
        if top in flat:
            kept, flow = unit.total("cells"), flat[top]["cells"]
            out.write(f"flat netlist of the flow: {flow} cells, kept hierarchy {kept} "
                      f"({100.0 * (kept - flow) / flow:+.2f}%)\n")
            if unit.total("macros") != flat[top]["macros"]:
                out.write(f"FAIL macros differ: {unit.total('macros')} kept, {flat[top]['macros']} flat\n")
                status = 1
        out.write("\n")
    return status


if __name__ == "__main__":
    sys.exit(main())
