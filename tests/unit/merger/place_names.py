#!/usr/bin/env python3
"""Place random instrument names in the 1,024-slot table by searching displacement entries.

Each set holds 1,024 distinct keys {book, tag} made of random printable names of 3 to 16
bytes. The search takes the buckets of h1 from the largest down and gives each the first
(function, displacement) pair that lands all of its names on free slots. When no pair fits,
it evicts the smallest buckets it can and places them again later. With --emit the first set's entries and keys are written for the
RTL placement testbench.
"""

import argparse
import pathlib
import random
import sys

import numpy as np

ROOT = pathlib.Path(__file__).resolve().parents[3]
sys.path.insert(0, str(ROOT / "scripts"))
from gen_hash_masks import hash_key, masks  # noqa: E402

SLOTS = 1024
BUCKETS = 256
FUNCTIONS = 4
NAMES = 1024


def random_keys(rng, count):
    keys = set()
    while len(keys) < count:
        length = rng.randint(3, 16)
        name = bytes(rng.randint(0x21, 0x7E) for _ in range(length))
        tag = int.from_bytes(name, "little")
        book = rng.randint(0, 1)
        keys.add((book << 128) | tag)
    return sorted(keys)


def search(keys, h1_masks, h2_masks, functions=FUNCTIONS, rng=None, max_steps=0):
    """Return the 256 entries as (function, displacement), or None when the search gives up.

    Buckets are placed from the largest down on the first free fit. A bucket that has no free
    fit takes the pair that displaces the fewest names (counted over whole buckets), and the buckets it displaces go back in
    the queue (at most max_steps times; 0 gives the plain first-fit search).
    """
    rng = rng or random.Random(0)
    members = [[] for _ in range(BUCKETS)]
    for key in keys:
        bucket, h2 = hash_key(key, h1_masks, h2_masks)
        members[bucket].append(h2)

    sizes = np.array([len(m) for m in members] + [0], dtype=np.int32)
    owner = np.full(SLOTS, -1, dtype=np.int32)
    all_displacements = np.arange(SLOTS)
    entries = [(0, 0)] * BUCKETS
    queue = sorted((b for b in range(BUCKETS) if members[b]), key=lambda b: (len(members[b]), -b))
    steps = 0
    last_placed = -1
    while queue:
        bucket = queue.pop()
        best = None
        for function in range(functions):
            values = [h2[function] for h2 in members[bucket]]
            if len(set(values)) != len(values):
                continue
            cost = np.zeros(SLOTS, dtype=np.int32)
            for value in values:
                taken = owner[all_displacements ^ value]
                cost += sizes[taken] + np.where(taken == last_placed, SLOTS, 0)
            free_fits = np.flatnonzero(cost == 0)
            if free_fits.size:
                best = (0, function, int(free_fits[0]), values)
                break
            lowest = int(cost.min())
            if best is None or lowest < best[0]:
                choices = np.flatnonzero(cost == lowest)
                best = (lowest, function, int(rng.choice(choices)), values)
        if best is None:
            return None
        cost, function, displacement, values = best
        if cost:
            steps += 1
            if steps > max_steps:
                return None
            evicted = {int(owner[value ^ displacement]) for value in values} - {-1}
            for other in evicted:
                owner[owner == other] = -1
                queue.insert(0, other)
        for value in values:
            owner[value ^ displacement] = bucket
        entries[bucket] = (function, displacement)
        last_placed = bucket
    return entries


def check(keys, entries, h1_masks, h2_masks):
    slots = set()
    for key in keys:
        bucket, h2 = hash_key(key, h1_masks, h2_masks)
        function, displacement = entries[bucket]
        slots.add(h2[function] ^ displacement)
    return len(slots) == len(keys)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--sets", type=int, default=100)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--functions", type=int, default=FUNCTIONS,
                        help="h2 functions the search may use (1 to 4)")
    parser.add_argument("--max-steps", type=int, default=10000,
                        help="evictions the search may make per set (0 for plain first fit)")
    parser.add_argument("--emit", type=pathlib.Path,
                        help="write the first placed set as hex lines for the testbench")
    parser.add_argument("--min-rate", type=float, default=0.0,
                        help="fail when the share of placed sets is lower")
    args = parser.parse_args()

    h1_masks, h2_masks = masks()
    placed = 0
    emitted = False
    for index in range(args.sets):
        rng = random.Random(args.seed + index)
        keys = random_keys(rng, NAMES)
        entries = search(keys, h1_masks, h2_masks, args.functions, rng, args.max_steps)
        if entries is None:
            continue
        if not check(keys, entries, h1_masks, h2_masks):
            print(f"set {index}: search returned entries that collide")
            return 1
        placed += 1
        if args.emit and not emitted:
            with args.emit.open("w") as out:
                for function, displacement in entries:
                    out.write(f"{(function << 10) | displacement:03x}\n")
                for key in keys:
                    out.write(f"{key:033x}\n")
            emitted = True

    rate = placed / args.sets
    print(f"placed {placed} of {args.sets} sets of {NAMES} names "
          f"with {args.functions} h2 functions and at most {args.max_steps} evictions ({rate:.0%})")
    if args.emit and not emitted:
        print("no set was placed, nothing emitted")
        return 1
    return 0 if rate >= args.min_rate else 1


if __name__ == "__main__":
    sys.exit(main())
