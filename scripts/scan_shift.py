#!/usr/bin/env python3
"""Scan shift check of a simulated trace: every chain repeats its scan input at its length."""

import argparse
import re
import sys

CHAIN_LINE = re.compile(r"^chain (\d+) flops (\d+) (?:leaves \d+ )?first \S+ last \S+$")
TRACE_LINE = re.compile(r"^([01xXzZ]+) ([01xXzZ]+)$")

# Fewest cycles after a chain's length that must be seen, and so the shortest match that counts
WINDOW = 100


def read_chains(path):
    lengths = {}
    with open(path) as file:
        for number, line in enumerate(file, 1):
            line = line.strip()
            if not line:
                continue
            match = CHAIN_LINE.match(line)
            if not match:
                raise ValueError(f"{path}:{number}: unparsed line: {line}")
            chain, flops = int(match.group(1)), int(match.group(2))
            if chain in lengths:
                raise ValueError(f"{path}:{number}: chain {chain} listed twice")
            lengths[chain] = flops
    return lengths


def expected_lengths(args):
    lengths = read_chains(args.chains)
    if args.partition_chains:
        partition = read_chains(args.partition_chains)
        if sorted(partition) != list(range(args.partition_chain_count)):
            raise ValueError(f"{args.partition_chains}: chains {sorted(partition)} are not "
                             f"0 to {args.partition_chain_count - 1}")
        for copy in range(args.partitions):
            for chain, flops in partition.items():
                top_chain = copy * args.partition_chain_count + chain
                if top_chain in lengths:
                    raise ValueError(f"{args.chains}: chain {top_chain} belongs to a partition")
                lengths[top_chain] = flops
    if sorted(lengths) != list(range(args.chain_count)):
        missing = sorted(set(range(args.chain_count)) - set(lengths))
        extra = sorted(set(lengths) - set(range(args.chain_count)))
        raise ValueError(f"chain lists do not give chains 0 to {args.chain_count - 1} "
                         f"(missing {missing}, extra {extra})")
    return lengths


def read_trace(path, chain_count):
    """Each chain's input, output and known output bits as integers, bit t for cycle t."""
    inputs = [0] * chain_count
    outputs = [0] * chain_count
    known = [0] * chain_count
    cycles = 0
    with open(path) as file:
        for number, line in enumerate(file, 1):
            match = TRACE_LINE.match(line.strip())
            if not match or len(match.group(1)) != chain_count or len(match.group(2)) != chain_count:
                raise ValueError(f"{path}:{number}: unparsed line: {line.strip()}")
            scan_in, scan_out = match.group(1), match.group(2)
            for chain in range(chain_count):
                bit_in = scan_in[chain_count - 1 - chain]
                bit_out = scan_out[chain_count - 1 - chain]
                if bit_in not in "01":
                    raise ValueError(f"{path}:{number}: scan_in[{chain}] is {bit_in}")
                if bit_in == "1":
                    inputs[chain] |= 1 << cycles
                if bit_out in "01":
                    known[chain] |= 1 << cycles
                    if bit_out == "1":
                        outputs[chain] |= 1 << cycles
            cycles += 1
    return inputs, outputs, known, cycles


def matches(scan_in, scan_out, known, cycles, delay, inverted):
    """True if scan_out equals scan_in delayed by `delay` cycles over cycles delay to the end."""
    window = ((1 << cycles) - 1) & ~((1 << delay) - 1)
    expected = (scan_in << delay) ^ (window if inverted else 0)
    return (known & window) == window and ((expected ^ scan_out) & window) == 0


def measured_delay(scan_in, scan_out, known, cycles):
    for delay in range(cycles - WINDOW + 1):
        for inverted in (False, True):
            if matches(scan_in, scan_out, known, cycles, delay, inverted):
                return delay, inverted
    return None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--trace")
    parser.add_argument("--cycles", action="store_true",
                        help="print the number of cycles that the trace needs, and stop")
    parser.add_argument("--chains", required=True, help="scan_chains.txt of the level")
    parser.add_argument("--chain-count", type=int, required=True)
    parser.add_argument("--partition-chains", help="scan_chains.txt of the partition")
    parser.add_argument("--partitions", type=int, default=4)
    parser.add_argument("--partition-chain-count", type=int, default=16)
    args = parser.parse_args()

    try:
        lengths = expected_lengths(args)
        if args.cycles:
            print(max(lengths.values()) + 2 * WINDOW)
            return 0
        if not args.trace:
            raise ValueError("no --trace given")
        inputs, outputs, known, cycles = read_trace(args.trace, args.chain_count)
    except (OSError, ValueError) as error:
        print(f"SCAN SHIFT FAIL: {error}")
        return 1

    failures = 0
    for chain in range(args.chain_count):
        flops = lengths[chain]
        inverted = flops % 2 == 1
        if cycles < flops + WINDOW:
            print(f"chain {chain} flops {flops}: FAIL, trace of {cycles} cycles is too short")
            failures += 1
            continue
        if matches(inputs[chain], outputs[chain], known[chain], cycles, flops, inverted):
            print(f"chain {chain} flops {flops}: pass, delay {flops}"
                  f"{', inverted' if inverted else ''}")
            continue
        failures += 1
        found = measured_delay(inputs[chain], outputs[chain], known[chain], cycles)
        if found is None:
            print(f"chain {chain} flops {flops}: FAIL, scan_out follows scan_in at no delay")
        else:
            delay, found_inverted = found
            print(f"chain {chain} flops {flops}: FAIL, delay {delay}"
                  f"{', inverted' if found_inverted else ''}")

    if failures:
        print(f"SCAN SHIFT FAIL {failures} of {args.chain_count} chains, {cycles} cycles")
        return 1
    print(f"SCAN SHIFT PASS {args.chain_count} chains, {cycles} cycles")
    return 0


if __name__ == "__main__":
    sys.exit(main())
