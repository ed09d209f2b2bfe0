#!/usr/bin/env python3
"""Share of SLVT cells in each level, from a placed DEF or a gate netlist.

Counts the kit's logic cells (taps, fillers, decaps, macros and partitions left out) and fails
when SLVT cells (names ending in _SL) exceed the limit, or when a file holds no cells.
"""

import argparse
import re
import sys

CELL = re.compile(r"^[A-Za-z0-9]+_ASAP7_75t_(R|L|SL|SRAM)$")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")


def masters_from_def(path):
    with open(path) as handle:
        text = handle.read()
    match = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not match:
        raise ValueError(f"{path}: no COMPONENTS section")
    masters = []
    for entry in match.group(1).split(";"):
        words = entry.split()
        if not words:
            continue
        if words[0] != "-" or len(words) < 3:
            raise ValueError(f"{path}: component entry not understood: {entry.strip()[:80]}")
        masters.append(words[2])
    return masters


def masters_from_verilog(path):
    masters = []
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*([A-Za-z_][\w]*)\s+(\\\S+|[A-Za-z_][\w$\[\].]*)\s*\(", line)
            if match and match.group(1) not in ("module", "input", "output", "wire", "inout", "assign"):
                masters.append(match.group(1))
    return masters


def share(path):
    masters = masters_from_def(path) if path.endswith(".def") else masters_from_verilog(path)
    cells = [m for m in masters if CELL.match(m) and not PHYSICAL.match(m)]
    if not cells:
        raise ValueError(f"{path}: no cells of the kit")
    slvt = sum(1 for m in cells if m.endswith("_SL"))
    return slvt, len(cells)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--limit", type=float, default=32.0, help="largest SLVT share in percent")
    parser.add_argument("files", nargs="+", help="placed DEF or gate netlist of each level")
    args = parser.parse_args()
    failed = False
    for path in args.files:
        try:
            slvt, total = share(path)
        except (OSError, ValueError) as error:
            print(f"FAIL  {path}: {error}")
            failed = True
            continue
        percent = 100.0 * slvt / total
        ok = percent <= args.limit
        failed |= not ok
        print(f"{'PASS' if ok else 'FAIL'}  {path}: {slvt} SLVT of {total} cells, {percent:.1f}% (limit {args.limit:g}%)")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
