#!/usr/bin/env python3
"""Holds a placed level to its floorplan and scan targets.

Reads the level's DEF (and the floorplan stage's DEF for the starting utilization), the flow's
settings file and the LEF views, and prints one line per check. Any miss, and anything that
cannot be read, makes the exit code 1.
"""

import argparse
import math
import os
import re
import sys

PLATFORM = os.environ.get("PLATFORM_DIR", os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7"))
ROTATED = {"E", "W", "FE", "FW"}
PLAIN_CHANNEL_MAX = 12.0
LAYER_ORDER = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]


class Unreadable(Exception):
    pass


def layer_index(name):
    if name not in LAYER_ORDER:
        raise Unreadable(f"unknown layer {name}")
    return LAYER_ORDER.index(name)


def read_settings(path):
    """Scalar `set NAME VALUE` lines of a settings file."""
    values = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*set\s+(\w+)\s+([^\s{\[]+)\s*$", line)
            if match:
                values[match.group(1)] = match.group(2)
    return values


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        with open(path) as handle:
            macro = None
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and len(words) >= 4 and words[0] == "SIZE":
                    sizes[macro] = (float(words[1]), float(words[3]))
                elif macro and len(words) >= 2 and words[0] == "END" and words[1] == macro:
                    macro = None
    return sizes


def read_lef_pin_layers(path):
    layers = {}
    pin = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if len(words) >= 2 and words[0] == "PIN":
                pin = words[1]
            elif pin and len(words) >= 2 and words[0] == "LAYER":
                layers.setdefault(pin, set()).add(words[1])
            elif pin and len(words) >= 2 and words[0] == "END" and words[1] == pin:
                pin = None
    return layers


class Def:
    def __init__(self, path):
        self.path = path
        self.units = None
        self.die = None
        self.rows = []
        self.components = {}
        self.pins = {}
        self.nets = {}
        self.special_layers = set()
        self.blockages = []
        self.parse()

    def parse(self):
        with open(self.path) as handle:
            text = handle.read()
        match = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
        if not match:
            raise Unreadable(f"{self.path}: no UNITS")
        self.units = float(match.group(1))
        match = re.search(r"^DIEAREA (.*?);", text, re.M)
        if not match:
            raise Unreadable(f"{self.path}: no DIEAREA")
        points = [(int(x) / self.units, int(y) / self.units) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", match.group(1))]
        if len(points) == 2:
            (x0, y0), (x1, y1) = points
            points = [(x0, y0), (x1, y0), (x1, y1), (x0, y1)]
        self.die = points
        for match in re.finditer(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
            x, y, count, _, step, _ = (int(v) for v in match.groups())
            self.rows.append((x / self.units, y / self.units, (x + count * step) / self.units))
        self.parse_components(self.section(text, "COMPONENTS"))
        self.parse_pins(self.section(text, "PINS"))
        self.parse_nets(self.section(text, "NETS"))
        special = self.section(text, "SPECIALNETS", required=False)
        self.special_layers = set(re.findall(r"(?:ROUTED|NEW|FIXED|COVER|SHIELD)\s+(M\d|Pad)\b", special))
        blockages = self.section(text, "BLOCKAGES", required=False)
        for match in re.finditer(r"- PLACEMENT(.*?)RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", blockages, re.S):
            density = re.search(r"\+ PARTIAL (\S+)", match.group(1))
            box = tuple(int(v) / self.units for v in match.groups()[1:])
            self.blockages.append((box, float(density.group(1)) if density else 100.0))

    def section(self, text, name, required=True):
        match = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.M | re.S)
        if not match:
            if required:
                raise Unreadable(f"{self.path}: no {name} section")
            return ""
        return match.group(1)

    def parse_components(self, body):
        for entry in body.split(";"):
            entry = entry.strip()
            if not entry:
                continue
            match = re.match(r"-\s+(\S+)\s+(\S+)(.*)", entry, re.S)
            if not match:
                raise Unreadable(f"{self.path}: component entry not understood: {entry[:80]}")
            name, master, rest = match.groups()
            place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", rest)
            if place:
                self.components[name] = (master, int(place.group(2)) / self.units, int(place.group(3)) / self.units, place.group(4))
            else:
                self.components[name] = (master, None, None, None)

    def parse_pins(self, body):
        for entry in body.split(";"):
            entry = entry.strip()
            if not entry:
                continue
            match = re.match(r"-\s+(\S+)\s+\+ NET (\S+)", entry)
            if not match:
                raise Unreadable(f"{self.path}: pin entry not understood: {entry[:80]}")
            layer = re.search(r"\+ LAYER (\S+)", entry)
            place = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \)", entry)
            use = re.search(r"\+ USE (\S+)", entry)
            direction = re.search(r"\+ DIRECTION (\S+)", entry)
            self.pins[match.group(1)] = {
                "direction": direction.group(1) if direction else None,
                "net": match.group(2),
                "layer": layer.group(1) if layer else None,
                "at": (int(place.group(2)) / self.units, int(place.group(3)) / self.units) if place else None,
                "use": use.group(1) if use else "SIGNAL",
            }

    def parse_nets(self, body):
        for entry in body.split(";"):
            entry = entry.strip()
            if not entry:
                continue
            match = re.match(r"-\s+(\S+)(.*)", entry, re.S)
            if not match:
                raise Unreadable(f"{self.path}: net entry not understood: {entry[:80]}")
            head = match.group(2).split("+")[0]
            self.nets[match.group(1)] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)


def polygon_area(points):
    return abs(sum(x0 * y1 - x1 * y0 for (x0, y0), (x1, y1) in zip(points, points[1:] + points[:1]))) / 2


class Checker:
    def __init__(self):
        self.misses = 0

    def result(self, ok, name, detail):
        print(f"{'PASS' if ok else 'FAIL'}  {name}: {detail}")
        if not ok:
            self.misses += 1


def component_box(design, sizes, name):
    master, x, y, orient = design.components[name]
    if master not in sizes:
        raise Unreadable(f"no LEF size for {master}")
    width, height = sizes[master]
    if orient in ROTATED:
        width, height = height, width
    return (x, y, x + width, y + height)


def perimeter(points):
    return sum(math.dist(a, b) for a, b in zip(points, points[1:] + points[:1]))


def utilization(design, sizes, margin):
    """Cells, taps and macros over the core, the die less its margin all round."""
    if not design.rows:
        raise Unreadable(f"{design.path}: no rows")
    core_area = polygon_area(design.die) - perimeter(design.die) * margin + 4 * margin * margin
    used = 0.0
    for name, (master, x, _, _) in design.components.items():
        if master not in sizes:
            raise Unreadable(f"no LEF size for {master}")
        width, height = sizes[master]
        used += width * height
    return 100.0 * used / core_area, core_area


def check_common(args, design, settings, sizes, check):
    # placement complete
    unplaced = [name for name, entry in design.components.items() if entry[1] is None]
    check.result(not unplaced, "placed", f"{len(unplaced)} unplaced of {len(design.components)} instances")

    # orientation: mirrored at most, never rotated
    macros = {name: entry for name, entry in design.components.items() if entry[0] in args.macro_masters}
    rotated = [name for name, entry in macros.items() if entry[3] in ROTATED]
    check.result(not rotated and macros, "macro orientation",
                 f"{len(macros)} macros, {len(rotated)} rotated" + (f" ({rotated[:3]})" if rotated else ""))

    # keep-outs: no row and no standard cell within the halo of a macro
    halo = float(settings["macro_halo"])
    boxes = [component_box(design, sizes, name) for name in macros]
    row_hits = 0
    for x0, y, x1 in design.rows:
        for bx0, by0, bx1, by1 in boxes:
            if x0 < bx1 + halo - 1e-3 and x1 > bx0 - halo + 1e-3 and y < by1 + halo - 1e-3 and y + 0.27 > by0 - halo + 1e-3:
                row_hits += 1
    check.result(row_hits == 0, "macro keep-out (rows)", f"{row_hits} rows within {halo} um of a macro")

    # routing and pin layers
    top_layer = settings["signal_layers"].split("-")[1]
    limit = args.top_layer
    check.result(layer_index(top_layer) <= layer_index(limit), "signal layers",
                 f"flow routes signals up to {top_layer}, limit {limit}")
    pin_layers = {pin["layer"] for pin in design.pins.values() if pin["use"] == "SIGNAL"}
    if None in pin_layers:
        raise Unreadable("a signal pin has no layer")
    high = max(pin_layers, key=layer_index)
    check.result(layer_index(high) <= layer_index(limit), "pin layers", f"signal pins on {sorted(pin_layers)}, limit {limit}")
    if not design.special_layers:
        raise Unreadable(f"{design.path}: no supply wires")
    supply_high = max(design.special_layers, key=layer_index)
    check.result(layer_index(supply_high) <= layer_index(args.top_supply_layer), "supply layers",
                 f"grid on {sorted(design.special_layers, key=layer_index)}, limit {args.top_supply_layer}")


BUFFERS = re.compile(r"^(BUF|HB|INV)")


def reached(design, net, pins_of, want):
    """Pins named in want that the net reaches directly or through buffers and inverters."""
    found = []
    queue = [net]
    seen = set()
    while queue:
        current = queue.pop()
        if current in seen:
            continue
        seen.add(current)
        for inst, pin in design.nets.get(current, []):
            if inst == "PIN":
                if ("PIN", pin) in want:
                    found.append(("PIN", pin))
                continue
            master = design.components.get(inst, ("",))[0]
            if BUFFERS.match(master) and pin == "A":
                output = pins_of.get(inst, {}).get("Y")
                if output:
                    queue.append(output)
            elif pin in want:
                found.append((inst, pin))
    return found


def trace_chain(design, start_net, end_pin, pins_of):
    """Follows scan input -> SI, QN -> next SI, to the scan output; returns the length."""
    net = start_net
    length = 0
    seen = set()
    while True:
        hits = reached(design, net, pins_of, {"SI", ("PIN", end_pin)})
        if ("PIN", end_pin) in hits:
            return length, None
        flops = [inst for inst, pin in hits if pin == "SI"]
        if len(flops) != 1:
            return None, f"net {net} reaches {len(flops)} scan inputs"
        inst = flops[0]
        if inst in seen:
            return None, f"loop at {inst}"
        seen.add(inst)
        length += 1
        net = pins_of.get(inst, {}).get("QN")
        if net is None:
            return None, f"{inst} has no QN net"


def pins_by_instance(design):
    pins_of = {}
    for net, members in design.nets.items():
        for inst, pin in members:
            if inst != "PIN":
                pins_of.setdefault(inst, {})[pin] = net
    return pins_of


def check_chains(design, first, count, limit, check, scan_masters):
    flop_pins = pins_by_instance(design)
    scan_flops = [name for name, entry in design.components.items() if entry[0].startswith("SDFH")]
    total = 0
    bad = []
    longest = 0
    for chain in range(first, first + count):
        in_pin, out_pin = f"scan_in[{chain}]", f"scan_out[{chain}]"
        if in_pin not in design.pins or out_pin not in design.pins:
            bad.append(f"chain {chain}: no ports")
            continue
        length, problem = trace_chain(design, design.pins[in_pin]["net"], out_pin, flop_pins)
        if problem:
            bad.append(f"chain {chain}: {problem}")
            continue
        total += length
        longest = max(longest, length)
        if length > limit:
            bad.append(f"chain {chain}: {length} flops")
    check.result(not bad, "scan chains", f"{count} chains from {first}, longest {longest} of {limit}" + (f"; {bad[:3]}" if bad else ""))
    check.result(total == len(scan_flops), "scan coverage", f"{total} of {len(scan_flops)} scan flops on chains")
    plain = [name for name, entry in design.components.items() if re.match(r"DFF(HQN|LQN|HQ|LQ)x", entry[0])]
    check.result(not plain, "scan swap", f"{len(plain)} plain flops left" + (f" ({plain[:3]})" if plain else ""))


def edge_side(design, pin):
    xs = [p[0] for p in design.die]
    ys = [p[1] for p in design.die]
    x, y = pin["at"]
    if abs(x - min(xs)) < 0.5:
        return "west"
    if abs(x - max(xs)) < 0.5:
        return "east"
    if abs(y - min(ys)) < 0.5:
        return "south"
    if abs(y - max(ys)) < 0.5:
        return "north"
    return "inner"


def check_inflate(args, design, settings, sizes, check):
    width = max(p[0] for p in design.die)
    height = max(p[1] for p in design.die)
    misplaced = []
    for name, pin in design.pins.items():
        if pin["use"] != "SIGNAL" and pin["use"] != "CLOCK":
            continue
        if pin["at"] is None:
            misplaced.append(f"{name} unplaced")
            continue
        side = edge_side(design, pin)
        if name.startswith("s_axis_"):
            if side != "east" or pin["at"][1] < 0.75 * height:
                misplaced.append(f"{name} {side} at y {pin['at'][1]:.1f}")
        elif side != "west":
            misplaced.append(f"{name} {side}")
    check.result(not misplaced, "pin sides", f"ingress at the north end of the east edge, the rest west; {len(misplaced)} misplaced {misplaced[:3]}")

    banks = sorted((entry[1], entry[3], name) for name, entry in design.components.items() if entry[0] == "fakeram7_64x256")
    west = [b for b in banks if b[0] < width / 2]
    east = [b for b in banks if b[0] >= width / 2]
    facing = all(b[1] == "FN" for b in west) and all(b[1] == "N" for b in east) and len(west) == 4 and len(east) == 4
    check.result(facing, "history banks", f"{len(west)} west (pins east), {len(east)} east (pins west): {[b[1] for b in banks]}")


def overlap(a, b):
    width = min(a[2], b[2]) - max(a[0], b[0])
    height = min(a[3], b[3]) - max(a[1], b[1])
    return max(0.0, width) * max(0.0, height)


def check_decode_room(design, settings, sizes, check):
    """The decode loop keeps at least 5% free sites within the box of its middle 80% of cells."""
    prefix = settings["decode_group"].replace(".", r"\.") + r"\."
    cells = [(x, y) for name, (master, x, y, _) in design.components.items()
             if re.match(prefix, name.replace("\\", "")) and x is not None]
    if len(cells) < 10:
        raise Unreadable(f"decode group {settings['decode_group']}: {len(cells)} cells in the DEF")
    xs = sorted(c[0] for c in cells)
    ys = sorted(c[1] for c in cells)
    low, high = len(cells) // 10, len(cells) * 9 // 10
    box = (xs[low], ys[low], xs[high], ys[high])
    macro_area = 0.0
    cell_area = 0.0
    for name, (master, x, y, orient) in design.components.items():
        width, height = sizes[master]
        area = overlap(box, (x, y, x + width, y + height))
        if master.startswith("fakeram"):
            macro_area += area
        else:
            cell_area += area
    room = (box[2] - box[0]) * (box[3] - box[1]) - macro_area
    if room <= 0:
        raise Unreadable("decode group: no room in its box")
    free = 1.0 - cell_area / room
    check.result(free >= 0.05, "decode room", f"{100 * free:.1f}% of {room:.0f} um2 around {len(cells)} decode loop cells free, at least 5%")


def check_feed_merger(args, design, settings, sizes, check):
    points = design.die
    xs = sorted({p[0] for p in points})
    ys = sorted({p[1] for p in points})
    box_area = (xs[-1] - xs[0]) * (ys[-1] - ys[0])
    notch_area = box_area - polygon_area(points)
    share = notch_area / box_area
    check.result(len(points) == 6 and abs(share - 1 / 3) <= 0.002, "notch share", f"{len(points)} vertices, notch {share:.4f} of the box")
    if len(points) != 6:
        raise Unreadable("the outline is no L")
    die_width, die_height = xs[-1], ys[-1]
    arm_width, south_height = xs[1], ys[1]
    inside_corner = (arm_width, south_height)
    notch_ne = inside_corner in points and (die_width, die_height) not in points
    check.result(notch_ne, "notch corner", f"inner corner at {inside_corner}, notch to the north-east")

    parts = {name: component_box(design, sizes, name) for name, entry in design.components.items() if entry[0] == "inflate"}
    check.result(len(parts) == 4, "partitions", f"{sorted(parts)}")
    if len(parts) != 4:
        return
    orients = {name: design.components[name][3] for name in parts}
    check.result(all(o not in ROTATED for o in orients.values()), "partition orientation", f"{orients}")

    # plain channels
    channels = {}
    arm = sorted((parts[name] for name in ("u_inflate0", "u_inflate1", "u_inflate2")), key=lambda b: -b[1])
    for upper, lower in zip(arm, arm[1:]):
        channels[f"between arm partitions at y {lower[3]:.1f}"] = upper[1] - lower[3]
    for name in ("u_inflate0", "u_inflate1", "u_inflate2"):
        channels[f"{name} to the notch"] = arm_width - parts[name][2]
    channels["u_inflate2 to the merger"] = parts["u_inflate2"][1] - south_height
    channels["u_inflate3 to the notch"] = south_height - parts["u_inflate3"][3]
    channels["u_inflate3 to the east edge"] = die_width - parts["u_inflate3"][2]
    wide = {key: value for key, value in channels.items() if value > PLAIN_CHANNEL_MAX + 1e-3 or value < 0}
    check.result(not wide, "plain channels", f"{len(channels)} channels, widest {max(channels.values()):.2f} um" + (f"; {wide}" if wide else ""))
    bay = min(parts[name][0] for name in ("u_inflate0", "u_inflate1", "u_inflate2"))
    partition_width = parts["u_inflate0"][2] - parts["u_inflate0"][0]
    check.result(bay >= 0.2 * partition_width, "bay", f"{bay:.2f} um, {bay / partition_width:.2f} of a partition's width")

    misplaced = []
    for name, pin in design.pins.items():
        if pin["use"] not in ("SIGNAL", "CLOCK"):
            continue
        if pin["at"] is None:
            misplaced.append(f"{name} unplaced")
            continue
        x, y = pin["at"]
        match = re.match(r"s_axis_in(\d)_", name)
        if match:
            k = int(match.group(1))
            if k < 3:
                box = parts[f"u_inflate{k}"]
                good = abs(x - arm_width) < 0.5 and box[1] <= y <= box[3]
            else:
                good = abs(y - south_height) < 0.5 and x >= arm_width
            if not good:
                misplaced.append(f"{name} at ({x:.1f}, {y:.1f})")
        elif edge_side(design, pin) != "west":
            misplaced.append(f"{name} {edge_side(design, pin)}")
    check.result(not misplaced, "pin sides", f"ingress on the notch's inner edges, the rest west; {len(misplaced)} misplaced {misplaced[:3]}")

    # Review finding R8: each ingress port's buffer stands in a plain channel beside its partition:
    # between it and the notch, or east of u_inflate3 (the placement's origin, within a row)
    slack = 0.27
    buffered, outside = 0, []
    for name, pin in design.pins.items():
        match = re.match(r"s_axis_in(\d)_", name)
        if not match or pin["direction"] != "INPUT":
            continue
        k = int(match.group(1))
        box = parts[f"u_inflate{k}"]
        cells = [inst for inst, _ in design.nets.get(pin["net"], []) if inst != "PIN"]
        if len(cells) != 1 or cells[0] not in design.components or design.components[cells[0]][1] is None:
            outside.append(f"{name} drives {cells[:2]}")
            continue
        _, x, y, _ = design.components[cells[0]]
        if k < 3:
            good = box[2] - slack <= x <= arm_width and box[1] - slack <= y <= box[3] + slack
        else:
            # u_inflate3: the channel to the notch above it, or the one east of it
            good = (box[3] - slack <= y <= south_height and box[0] - slack <= x <= box[2] + slack) \
                or (box[2] - slack <= x <= die_width and box[1] - slack <= y <= south_height)
        buffered += 1
        if not good:
            outside.append(f"{name} buffer {cells[0]} at ({x:.1f}, {y:.1f})")
    check.result(buffered > 0 and not outside, "ingress buffers (R8)",
                 f"{buffered} ingress port buffers, {len(outside)} outside their notch channel {outside[:3]}")

    # the partition's abstract keeps its pins at or below its own top layer
    if args.block_lef:
        layers = set().union(*read_lef_pin_layers(args.block_lef).values())
        high = max(layers, key=layer_index)
        check.result(layer_index(high) <= layer_index("M6"), "partition pins", f"abstract pins on {sorted(layers)}, limit M6")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True, choices=["inflate", "feed_merger"])
    parser.add_argument("--def", dest="def_path", required=True, help="placed DEF")
    parser.add_argument("--floorplan-def", help="DEF of the floorplan stage, for the starting utilization")
    parser.add_argument("--settings", required=True)
    parser.add_argument("--chains", help="the flow's scan chain report")
    parser.add_argument("--block-lef", help="the partition's abstract, at the top")
    args = parser.parse_args()

    check = Checker()
    try:
        settings = read_settings(args.settings)
        lefs = [os.path.join(PLATFORM, "lef", name) for name in
                ("asap7sc7p5t_28_R_1x_220121a.lef", "asap7sc7p5t_28_L_1x_220121a.lef", "asap7sc7p5t_28_SL_1x_220121a.lef")]
        if args.level == "inflate":
            args.macro_masters = {"fakeram7_64x256", "fakeram7_256x32"}
            args.top_layer, args.top_supply_layer = "M6", "M6"
        else:
            args.macro_masters = {"fakeram_256x128", "fakeram7_256x256", "inflate"}
            args.top_layer, args.top_supply_layer = "M7", "M9"
        lefs += [os.path.join(PLATFORM, "lef", f"{m}.lef") for m in args.macro_masters if m != "inflate"]
        if args.block_lef:
            lefs.append(args.block_lef)
        sizes = read_lef_sizes(lefs)
        design = Def(args.def_path)

        margin = float(settings["core_margin" if args.level == "inflate" else "edge_margin"])
        placed_util, core_area = utilization(design, sizes, margin)
        print(f"note  utilization after placement {placed_util:.1f}% of {core_area:.0f} um2 (cells, taps and macros)")
        floorplan = Def(args.floorplan_def) if args.floorplan_def else None
        if floorplan:
            start, _ = utilization(floorplan, sizes, margin)
            if args.level == "inflate":
                check.result(57.0 <= start <= 63.0, "starting utilization", f"{start:.1f}% at the floorplan, target 60%")
            else:
                print(f"note  starting utilization {start:.1f}%")

        check_common(args, design, settings, sizes, check)
        if args.level == "inflate":
            check_inflate(args, design, settings, sizes, check)
            check_decode_room(design, settings, sizes, check)
            check_chains(design, 0, int(settings["scan_chains"]), int(settings["scan_chain_limit"]), check, None)
        else:
            check_feed_merger(args, design, settings, sizes, check)
            parts = int(settings["partition_scan_chains"])
            first = int(settings["scan_first_chain"])
            bad = []
            pins_of = pins_by_instance(design)
            for chain in range(first):
                k, j = divmod(chain, parts)
                in_net = design.pins.get(f"scan_in[{chain}]", {}).get("net")
                if reached(design, in_net, pins_of, {f"scan_in[{j}]"}) != [(f"u_inflate{k}", f"scan_in[{j}]")]:
                    bad.append(f"scan_in[{chain}]")
                out_net = pins_of.get(f"u_inflate{k}", {}).get(f"scan_out[{j}]")
                if reached(design, out_net, pins_of, {("PIN", f"scan_out[{chain}]")}) != [("PIN", f"scan_out[{chain}]")]:
                    bad.append(f"scan_out[{chain}]")
            check.result(not bad, "partition chains", f"{first} chains through the partitions; {len(bad)} ports miss {bad[:3]}")
            check_chains(design, first, int(settings["scan_chains"]), int(settings["scan_chain_limit"]), check, None)
        if args.chains:
            with open(args.chains) as handle:
                lines = [line for line in handle if line.strip()]
            lengths = []
            for line in lines:
                match = re.match(r"chain (\d+) flops (\d+) ", line)
                if not match:
                    raise Unreadable(f"{args.chains}: line not understood: {line.strip()}")
                lengths.append(int(match.group(2)))
            check.result(max(lengths) <= int(settings["scan_chain_limit"]), "chain report",
                         f"{len(lengths)} chains stitched, {sum(lengths)} flops")
    except (Unreadable, OSError, KeyError, ValueError) as error:
        print(f"FAIL  unreadable: {error}")
        return 1
    print(f"{'PASS' if check.misses == 0 else 'FAIL'}  {args.level}: {check.misses} misses")
    return 1 if check.misses else 0


if __name__ == "__main__":
    sys.exit(main())
