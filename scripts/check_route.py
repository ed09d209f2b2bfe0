#!/usr/bin/env python3
"""Holds a routed level to no unrouted net, no router marker and no negative slack, unless signoff/pending lists it."""
import argparse
import re
import sys


def pending_items(path):
    items = {}
    with open(path) as handle:
        for line in handle:
            if line.strip() and not line.startswith("#"):
                name, _, reason = line.strip().partition(" ")
                items[name] = reason.strip()
    return items


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--log", required=True, help="log of the detailed routing stage")
    parser.add_argument("--summary", required=True, help="the stage's summary.txt")
    parser.add_argument("--pending", default="signoff/pending")
    args = parser.parse_args()

    pending = pending_items(args.pending)
    failures = []

    counts = None
    with open(args.log) as handle:
        for line in handle:
            match = re.match(r"detail_route: (\d+) unrouted nets, (\d+) wiring faults, (\d+) router markers left", line)
            if match:
                counts = [int(value) for value in match.groups()]
    if counts is None:
        failures.append(f"no result line of the routing stage in {args.log}")
    else:
        unrouted, wiring, markers = counts
        print(f"{args.level}: {unrouted} unrouted nets, {wiring} wiring faults, {markers} router markers")
        if unrouted + wiring + markers and f"{args.level}:routing" not in pending:
            failures.append(f"{unrouted} unrouted nets, {wiring} wiring faults and {markers} markers, not in pending")

    corners = {}
    with open(args.summary) as handle:
        for line in handle:
            match = re.match(r"corner (\w+) setup wns (\S+) ps tns (\S+) ps hold wns (\S+) ps", line)
            if match:
                corners[match.group(1)] = [float(value) for value in match.groups()[1:]]
    for corner in ("slow", "fast"):
        if corner not in corners:
            failures.append(f"no {corner} corner in {args.summary}")
            continue
        setup, tns, hold = corners[corner]
        print(f"{args.level}: {corner} setup WNS {setup:+.1f} ps, TNS {tns:.1f} ps, hold WNS {hold:+.1f} ps")
        if min(setup, hold) < 0 and f"{args.level}:slack" not in pending:
            failures.append(f"negative slack at the {corner} corner, not in pending")

    for failure in failures:
        print(f"FAIL {args.level}: {failure}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
