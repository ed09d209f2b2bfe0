#!/usr/bin/env python3
"""Cuts a block abstract's horizontal supply pin straps into pieces of one pitch, in place."""
import argparse
import re
import sys

# The IR step loads a hardened block on one node of each supply pin shape, at the shape's point
# nearest the block's centre. A whole strap is one shape, so the block's current lands on one
# column; cut into pieces of one M7 pitch, it spreads over the block's area. The pieces are the
# same metal, and the cuts stand between the top's M7 straps, so every via from M7 lands on one
# piece.


def split_rect(x0, y0, x1, y1, pitch, phase):
    cuts = []
    k = int((x0 - phase) // pitch) + 1
    while phase + k * pitch < x1:
        cuts.append(phase + k * pitch)
        k += 1
    edges = [x0] + [c for c in cuts if x0 < c < x1] + [x1]
    return [(a, y0, b, y1) for a, b in zip(edges, edges[1:])]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("lef")
    parser.add_argument("--layer", required=True)
    parser.add_argument("--pitch", type=float, required=True)
    parser.add_argument("--phase", type=float, required=True)
    args = parser.parse_args()

    with open(args.lef) as handle:
        lines = handle.read().split("\n")
    out = []
    pin = None
    use_supply = False
    layer = None
    before = after = 0
    for line in lines:
        words = line.split()
        if words[:1] == ["PIN"]:
            pin, use_supply, layer = words[1], False, None
        elif words[:2] == ["USE", "POWER"] or words[:2] == ["USE", "GROUND"]:
            use_supply = True
        elif words[:1] == ["END"] and len(words) > 1 and words[1] == pin:
            pin = None
        elif words[:1] == ["LAYER"]:
            layer = words[1]
        match = re.match(r"^(\s*)RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;\s*$", line)
        if pin and use_supply and layer == args.layer and match:
            x0, y0, x1, y1 = (float(value) for value in match.groups()[1:])
            before += 1
            if x1 - x0 > y1 - y0:
                for piece in split_rect(x0, y0, x1, y1, args.pitch, args.phase):
                    out.append(f"{match.group(1)}RECT  {piece[0]:.3f} {piece[1]:.3f} {piece[2]:.3f} {piece[3]:.3f} ;")
                    after += 1
                continue
            after += 1
        out.append(line)
    if before == 0:
        print(f"FAIL no {args.layer} supply pin shapes in {args.lef}")
        return 1
    with open(args.lef, "w") as handle:
        handle.write("\n".join(out))
    print(f"split_supply_pins: {before} {args.layer} supply shapes into {after}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
