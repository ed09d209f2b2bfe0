#!/usr/bin/env python3
"""Writes a damaged copy of a placed DEF for the floorplan check's self-test: the cell that a
port's net drives is moved to another place. Usage: move_port_buffer.py IN.def PORT X Y OUT.def
(X and Y in um)."""

import re
import sys


def main():
    source, port, x, y, target = sys.argv[1:6]
    with open(source) as handle:
        text = handle.read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    pin = re.search(rf"^\s*- {re.escape(port)} \+ NET (\S+)", text, re.M)
    if not pin:
        sys.exit(f"move_port_buffer: no pin {port}")
    nets = text[re.search(r"^NETS \d+ ;", text, re.M).end():]
    net = re.search(rf"^\s*- {re.escape(pin.group(1))}(?=\s)(.*?);", nets, re.M | re.S)
    cells = [inst for inst, _ in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", net.group(1)) if inst != "PIN"]
    if len(cells) != 1:
        sys.exit(f"move_port_buffer: {port} drives {cells}")
    place = re.compile(rf"^(\s*- {re.escape(cells[0])} \S+.*?\+ PLACED \( )(-?\d+) (-?\d+)( \))", re.M | re.S)
    text, count = place.subn(lambda m: f"{m.group(1)}{int(float(x) * units)} {int(float(y) * units)}{m.group(4)}", text, 1)
    if count != 1:
        sys.exit(f"move_port_buffer: {cells[0]} is not PLACED")
    with open(target, "w") as handle:
        handle.write(text)
    print(f"moved {cells[0]}, the buffer of {port}, to ({x}, {y})")


if __name__ == "__main__":
    main()
