"""Host driver: displacement search, host operations and the host script of a run.

The displacement search is hash-and-displace: buckets of h1 are placed largest first, and each
takes the first h2 function and displacement that puts all its names on free slots.
"""

import random

from .hashes import H2_FUNCTIONS, h1, h2, key, name_tag

SLOTS = 1024
BUCKETS = 256

ID, CONTROL, STATUS, PARK_TIMEOUT, PARK_SNAPSHOT_LIMIT = 0x0000, 0x0004, 0x0008, 0x000C, 0x0010
COUNTER_BASE = 0x0020
OP_TAG, OP_ID_LO, OP_ID_HI, OP_ARG = 0x0100, 0x0110, 0x0114, 0x0118
OP_START, OP_STATUS = 0x011C, 0x0120
DISPLACEMENT = 0x0400
PARTITION = 0x1000
ID_VALUE = 0x464D_0001
PARTITION_ID_VALUE = 0x494E_0001

WRITE, CHECK, POLL, WAIT, START = 0, 1, 2, 3, 4

# Cycles of clk that one AXI4-Lite access may take in the testbench, and how long a host
# operation may stay busy. The order checks use these bounds, not the nominal value.
ACCESS_CYCLES = (12, 40)
NOMINAL_ACCESS = 22
OPERATION_CYCLES = {1: 64, 2: 64, 3: 64, 4: 64, 5: 2048}


# displacement search

def _patterns(keys):
    patterns = []
    for function in range(4):
        slots = [h2(function, k) for k in keys]
        if len(set(slots)) == len(slots):
            patterns.append((function, slots))
    return patterns


def place_bucket(keys, occupied, order):
    """First (function, displacement) in the given slot order that fits, or None."""
    for function, slots in _patterns(keys):
        for target in order:
            if target in occupied:
                continue
            displacement = target ^ slots[0]
            if all((s ^ displacement) not in occupied for s in slots[1:]):
                return function, displacement
    return None


def _candidates(keys, free):
    found = []
    for function, slots in _patterns(keys):
        for target in sorted(free):
            displacement = target ^ slots[0]
            taken = frozenset(s ^ displacement for s in slots)
            if taken <= free:
                found.append((function, displacement, taken))
    return found


def _tail_search(buckets, free, budget):
    """Depth-first search over the small buckets, most constrained bucket first."""
    options = {b: _candidates(keys, free) for b, keys in buckets.items()}
    chosen = {}
    steps = [0]

    def visit(options):
        if not options:
            return True
        steps[0] += 1
        if steps[0] > budget:
            return False
        bucket = min(options, key=lambda b: (len(options[b]), b))
        for function, displacement, taken in options[bucket]:
            rest = {b: [c for c in cands if not (c[2] & taken)]
                    for b, cands in options.items() if b != bucket}
            if any(not cands for cands in rest.values()):
                continue
            chosen[bucket] = (function, displacement)
            if visit(rest):
                return True
            del chosen[bucket]
        return False

    return chosen if visit(options) else None


def find_displacements(keys, attempts=8, budget=4000, tail_size=4):
    """Displacement table (256 entries, bits 9:0 displacement, 11:10 function) or None.

    Buckets larger than tail_size are placed first-fit, largest first. The rest are placed by
    a bounded depth-first search, and single names take the slots that are left. A failed
    attempt restarts with the free slots tried in another order.
    """
    buckets = {}
    for k in keys:
        buckets.setdefault(h1(k), []).append(k)
    # Slots are tried in a shuffled order, so that small tables spread over all four banks.
    rng = random.Random(len(keys))
    for attempt in range(attempts):
        order = list(range(SLOTS))
        rng.shuffle(order)
        table = [0] * BUCKETS
        occupied = set()
        ranked = sorted(buckets, key=lambda b: (-len(buckets[b]), b))
        large = [b for b in ranked if len(buckets[b]) > tail_size]
        small = {b: buckets[b] for b in ranked if 1 < len(buckets[b]) <= tail_size}
        single = [b for b in ranked if len(buckets[b]) == 1]
        failed = False
        for bucket in large:
            placement = place_bucket(buckets[bucket], occupied, order)
            if placement is None:
                failed = True
                break
            function, displacement = placement
            table[bucket] = displacement | function << 10
            occupied.update(h2(function, k) ^ displacement for k in buckets[bucket])
        if failed:
            continue
        free = frozenset(range(SLOTS)) - occupied
        chosen = _tail_search(small, free, budget)
        if chosen is None:
            continue
        for bucket, (function, displacement) in chosen.items():
            table[bucket] = displacement | function << 10
            occupied.update(h2(function, k) ^ displacement for k in buckets[bucket])
        remaining = sorted(set(range(SLOTS)) - occupied)
        if len(remaining) < len(single):
            continue
        for bucket, target in zip(single, remaining):
            table[bucket] = target ^ h2(0, buckets[bucket][0])
        return table
    return None


def slot_in(table, k):
    entry = table[h1(k)]
    return h2(entry >> 10 & 3, k) ^ (entry & 0x3FF)


# stream names

QUOTES = ["usdt", "btc", "eth", "bnb", "fdusd", "usdc", "try", "eur"]
SUFFIXES = ["@depth", "@depth@100ms", "@depth@1000ms"]


def random_names(rng, count):
    names = set()
    while len(names) < count:
        base = "".join(rng.choice("abcdefghijklmnopqrstuvwxyz") for _ in range(rng.randint(2, 6)))
        names.add(base + rng.choice(QUOTES) + rng.choice(SUFFIXES))
    return sorted(names)


def search_success(trials=100, seed=2024, equal_books=False):
    """How many of trials random name sets the search places completely."""
    rng = random.Random(seed)
    successes = 0
    for _ in range(trials):
        if equal_books:
            names = random_names(rng, SLOTS // 2)
            keys = [key(name_tag(n), book) for n in names for book in (0, 1)]
        else:
            names = random_names(rng, SLOTS)
            keys = [key(name_tag(n), rng.randrange(2)) for n in names]
        if find_displacements(keys) is not None:
            successes += 1
    return successes


# host script

class Script:
    """Host script lines with the bounds of their time after the start of the streams."""

    def __init__(self):
        self.lines = []
        self.started = False
        self.low = self.high = self.nominal = 0

    def _line(self, address, data=0, mask=0, op=WRITE):
        self.lines.append([address, data & 0xFFFFFFFF, mask & 0xFFFFFFFF, op])

    def _access(self, extra=0):
        self.low += ACCESS_CYCLES[0]
        self.high += ACCESS_CYCLES[1] + extra
        self.nominal += NOMINAL_ACCESS

    def write(self, address, data):
        self._line(address, data, 0, WRITE)
        self._access()

    def check(self, address, data, mask=0xFFFFFFFF):
        self._line(address, data, mask, CHECK)
        self._access()

    def poll(self, address, data, mask, busy_cycles=0):
        self._line(address, data, mask, POLL)
        self._access(busy_cycles)

    def wait(self, cycles):
        while cycles > 0:
            step = min(cycles, 0xFFFFFFFF)
            self._line(0, step, 0, WAIT)
            cycles -= step
            self.low += step
            self.high += step
            self.nominal += step

    def wait_until(self, time):
        """Wait until the nominal time reaches time (cycles after the start)."""
        if time > self.nominal:
            self.wait(time - self.nominal)

    def start(self):
        self._line(0, 0, 0, START)
        self.started = True
        self.low = self.high = self.nominal = 0

    def window(self):
        if not self.started:
            return None
        return (self.low, self.high)

    def words(self):
        return [address | data << 16 | mask << 48 | op << 80
                for address, data, mask, op in self.lines]


class HostEvent:
    """A host access that the merger must see in order with the messages."""

    def __init__(self, window, nominal, action, patch):
        self.source = "host"
        self.window = window
        self.time = nominal
        self.action = action
        self.patch = patch


class Driver:
    """Writes host operations into a script and hands them to the merger model.

    Before the start of the streams an operation runs on the model at once. After it, the
    operation becomes a HostEvent that the run orders among the messages, and the expected
    result is written into the script once the run is done.
    """

    def __init__(self, merger, script):
        self.merger = merger
        self.script = script
        self.tag_registers = [None] * 4
        self.events = []

    def start(self):
        self.script.start()
        self.shadow = self.merger.copy()

    def _submit(self, action, patch, window=None, nominal=None):
        if not self.script.started:
            patch(action(self.merger, -1))
            return
        if window is None:
            window, nominal = self.script.window(), self.script.nominal
        # The shadow copy sees host operations only, enough to plan bucket moves.
        action(self.shadow, nominal)
        self.events.append(HostEvent(window, nominal, action, patch))

    def _tag(self, tag):
        for word in range(4):
            value = tag >> (32 * word) & 0xFFFFFFFF
            if self.tag_registers[word] != value:
                self.script.write(OP_TAG + 4 * word, value)
                self.tag_registers[word] = value

    def operation(self, opcode, book=0, name=None, identifier=0, argument=0, quick=False):
        """One host operation. With quick the poll itself expects the result and no read
        follows, which saves an access per insert when many names are registered."""
        tag = name_tag(name) if name is not None else 0
        if name is not None:
            self._tag(tag)
        if opcode in (4, 5):
            self.script.write(OP_ID_LO, identifier & 0xFFFFFFFF)
        if opcode == 4:
            self.script.write(OP_ID_HI, identifier >> 32)
        if opcode == 5:
            self.script.write(OP_ARG, argument)
        self.script.write(OP_START, opcode | book << 8)
        window, nominal = self.script.window(), self.script.nominal
        self.script.poll(OP_STATUS, 0x2, 0x3, OPERATION_CYCLES[opcode])
        if not quick:
            self.script.check(OP_STATUS, 0, 0)
        line = self.script.lines[-1]
        outcome = {}

        def action(merger, time):
            return merger.host(opcode, book, tag, identifier, argument, time)

        def patch(value):
            result, slot = value
            outcome["result"], outcome["slot"] = result, slot
            if result == 0 and opcode != 5:
                line[1], line[2] = 0x2 | slot << 16, 0x03FF00F3
            else:
                line[1], line[2] = 0x2 | result << 4, 0xF3

        self._submit(action, patch, window, nominal)
        return outcome

    def write_register(self, address, data):
        self.script.write(address, data)

        def action(merger, time):
            merger.register_write(address, data)
            return None

        self._submit(action, lambda value: None)

    def check_register(self, address, mask=0xFFFFFFFF):
        """Read a merger register and expect the model's value at that point."""
        self.script.check(address, 0, mask)
        line = self.script.lines[-1]

        def action(merger, time):
            return merger.register_read(address)

        def patch(value):
            line[1] = value & 0xFFFFFFFF

        self._submit(action, patch)

    def register_names(self, names_by_book):
        """Find entries for all names, write them, and insert every name (before the start)."""
        keys = [key(name_tag(n), book) for book, names in names_by_book.items() for n in names]
        table = find_displacements(keys)
        if table is None:
            raise RuntimeError("displacement search failed")
        for bucket, entry in enumerate(table):
            if entry != self.merger.displacement[bucket]:
                self.write_register(DISPLACEMENT + 4 * bucket, entry)
        outcomes = {}
        for book, names in names_by_book.items():
            for name in names:
                outcomes[(book, name)] = self.operation(1, book, name, quick=True)
        for (book, name), outcome in outcomes.items():
            if outcome.get("result") != 0:
                raise RuntimeError("insert of %s in book %d failed" % (name, book))
        return {item: outcome["slot"] for item, outcome in outcomes.items()}

    def move_entry(self, bucket, refuse=False):
        """A new entry for a bucket: every name on a free slot, or with refuse one taken slot."""
        table = self.shadow if self.script.started else self.merger
        members = table.bucket_members(bucket)
        keys = [key(table.slots[s].tag, table.slots[s].book) for s in members]
        occupied = {s for s, item in enumerate(table.slots) if item is not None}
        occupied -= set(members)
        current = table.displacement[bucket]
        for function, slots in _patterns(keys):
            for step in range(SLOTS):
                displacement = (current + 0x155 + step) & 0x3FF
                entry = displacement | function << 10
                if entry == current:
                    continue
                hits = sum((p ^ displacement) in occupied for p in slots)
                if (hits > 0) == refuse:
                    return entry
        raise RuntimeError("no entry found for bucket %d" % bucket)

    def move_slots(self, bucket, entry):
        """The new slots of a bucket's names under entry, in the order in which a move collects
        them (the order of their slots)."""
        table = self.shadow if self.script.started else self.merger
        return [h2(entry >> 10 & 3, key(table.slots[s].tag, table.slots[s].book)) ^ (entry & 0x3FF)
                for s in table.bucket_members(bucket)]

    def move_onto(self, bucket, target):
        """A new entry for a bucket that puts its first name on slot target and every other
        name on a free slot of its own."""
        table = self.shadow if self.script.started else self.merger
        members = table.bucket_members(bucket)
        keys = [key(table.slots[s].tag, table.slots[s].book) for s in members]
        occupied = {s for s, item in enumerate(table.slots) if item is not None} - set(members)
        for function in range(H2_FUNCTIONS):
            displacement = h2(function, keys[0]) ^ target
            slots = [h2(function, k) ^ displacement for k in keys]
            entry = displacement | function << 10
            if (len(set(slots)) == len(slots) and not set(slots) & occupied
                    and entry != table.displacement[bucket]):
                return entry
        raise RuntimeError("no entry puts bucket %d on slot %d" % (bucket, target))


def main():
    for label, equal_books, seed in (("1,024 names, random books", False, 2024),
                                     ("512 names in both books", True, 2025)):
        print("%s: %d of 100 sets placed" % (label, search_success(100, seed, equal_books)))


if __name__ == "__main__":
    main()
