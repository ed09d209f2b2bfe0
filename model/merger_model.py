"""Reference model of the top's merger, update sequencer and egress descriptors.

The merger sees messages, host operations and park timeouts as one ordered list of events and
gives each message its verdict, parks gapped updates, and emits release, drop and resync events.
Every event acts on the state left by the one before, as the sequencer's forwarding
guarantees. Time is only used for park deadlines; the caller decides the order of events.
"""

from .hashes import h1, home_row, key, slot_of
from .inflate_model import (FLAG_ABORT, FLAG_CONTROL, FLAG_IDS_VALID, FLAG_NAME_VALID)

SLOTS = 1024
RECORDS_PER_BOOK = 256
DEFAULT_PARK_TIMEOUT = 1_175_000
DEFAULT_SNAPSHOT_LIMIT = 192
MOVE_LIMIT = 8

FREE, UNSYNCED, ARMED, SYNCED = 0, 1, 2, 3

TYPE_MESSAGE, TYPE_RELEASE, TYPE_DROP, TYPE_RESYNC = 1, 2, 3, 4
APPLY, TRIMMED, STALE, WAIT, RESYNC, ABORTED, UNKNOWN, CONTROL, DUPLICATE, NOT_SYNCED = range(10)

OP_INSERT, OP_REMOVE, OP_ARM, OP_SNAPSHOT, OP_MOVE = 1, 2, 3, 4, 5
RESULT_OK, RESULT_NOT_FOUND, RESULT_TAKEN, RESULT_PARKED, RESULT_TOO_MANY = 0, 1, 2, 3, 4

COUNTERS = ["applied", "stale", "parked", "resyncs", "park_full", "unknown", "duplicates",
            "controls"]


def descriptor(kind, verdict=0, connection=0, book=0, ids_valid=0, name_valid=0, aborted=0,
               control_opcode=0, sequence=0, slot=0, length=0, first_id=0, last_id=0,
               apply_from=0, last_applied=0, tag=0):
    return (kind | verdict << 4 | connection << 8 | book << 10 | ids_valid << 11
            | name_valid << 12 | aborted << 13 | control_opcode << 14 | sequence << 16
            | slot << 32 | min(length, 0xFFFF) << 48 | first_id << 64 | last_id << 128
            | apply_from << 192 | last_applied << 256 | tag << 320)


class Record:
    """One parked update."""

    __slots__ = ("connection", "sequence", "first_id", "last_id", "length", "deadline", "row",
                 "window")

    def __init__(self, connection, sequence, first_id, last_id, length, deadline, row,
                 window=None):
        self.connection = connection
        self.sequence = sequence
        self.first_id = first_id
        self.last_id = last_id
        self.length = length
        self.deadline = deadline
        self.row = row
        self.window = window

    def fields(self):
        return (self.connection, self.sequence, self.first_id, self.last_id, self.length,
                self.deadline, self.row)


class Instrument:
    __slots__ = ("state", "book", "last", "tag", "records")

    def __init__(self, state, book, last, tag, records=None):
        self.state = state
        self.book = book
        self.last = last
        self.tag = tag
        self.records = records if records is not None else []

    def copy(self):
        return Instrument(self.state, self.book, self.last, self.tag,
                          [Record(*r.fields(), r.window) for r in self.records])


class Merger:
    def __init__(self):
        self.slots = [None] * SLOTS
        self.displacement = [0] * 256
        self.enable = 1
        self.park_timeout = DEFAULT_PARK_TIMEOUT
        self.snapshot_limit = DEFAULT_SNAPSHOT_LIMIT
        self.sequence = [0] * 4
        self.counters = dict.fromkeys(COUNTERS, 0)
        self.messages = [[] for _ in range(4)]
        self.events = [[] for _ in range(4)]
        self.window = (0, 0)
        self.timeouts = []
        self._latency_notes()

    def _latency_notes(self):
        # For the latency figure: per message descriptor the park records that its instrument
        # held when the verdict was given (the walk depth) and whether the instrument was ARMED,
        # and per event the message that caused it and its place among that message's events
        self.message_notes = [[] for _ in range(4)]
        self.event_causes = [[] for _ in range(4)]
        self.set_cause(None)

    def set_cause(self, cause):
        """The (connection, message number) whose verdict runs next, or None for a host
        operation or a park timeout."""
        self.cause = cause
        self.cause_events = 0

    def _log_event(self, connection):
        self.cause_events += 1
        self.event_causes[connection].append((self.cause, self.cause_events))

    # state copies for the order checks

    def copy(self):
        other = Merger.__new__(Merger)
        other.slots = [item.copy() if item is not None else None for item in self.slots]
        other.displacement = list(self.displacement)
        other.enable = self.enable
        other.park_timeout = self.park_timeout
        other.snapshot_limit = self.snapshot_limit
        other.sequence = list(self.sequence)
        other.counters = dict(self.counters)
        other.messages = [[] for _ in range(4)]
        other.events = [[] for _ in range(4)]
        other.window = self.window
        other.timeouts = []
        other._latency_notes()
        return other

    def signature(self):
        slots = tuple((i, s.state, s.book, s.last, s.tag, tuple(r.fields() for r in s.records))
                      for i, s in enumerate(self.slots) if s is not None)
        return (slots, tuple(self.displacement), self.enable, self.park_timeout,
                self.snapshot_limit, tuple(self.sequence), tuple(self.counters.values()))

    # table

    def lookup(self, tag, book):
        slot = slot_of(key(tag, book), self.displacement)
        entry = self.slots[slot]
        if entry is None or entry.book != book or entry.tag != tag:
            return slot, None
        return slot, entry

    def used_rows(self, book):
        return {r.row for s in self.slots if s is not None and s.book == book
                for r in s.records}

    def free_records(self, book):
        return RECORDS_PER_BOOK - len(self.used_rows(book))

    def park_row(self, book, home):
        """The home row if it is free, or else the lowest free row of the book's buffer."""
        used = self.used_rows(book)
        if home not in used:
            return home
        return min(set(range(RECORDS_PER_BOOK)) - used)

    def armed_records(self, book):
        return sum(len(s.records) for s in self.slots
                   if s is not None and s.book == book and s.state == ARMED)

    # events

    @staticmethod
    def _record_fields(record, instrument):
        """The parked message's own fields, which every event that names it carries."""
        return dict(connection=record.connection, book=instrument.book, ids_valid=1,
                    name_valid=1, sequence=record.sequence, length=record.length,
                    first_id=record.first_id, last_id=record.last_id, tag=instrument.tag)

    def _event(self, kind, slot, instrument, record, apply_from=0):
        self._log_event(record.connection)
        self.events[record.connection].append(descriptor(
            kind, slot=slot, apply_from=apply_from, last_applied=instrument.last,
            **self._record_fields(record, instrument)))

    def _drop_all(self, slot, instrument):
        records, instrument.records = instrument.records, []
        for record in records:
            self._event(TYPE_DROP, slot, instrument, record)

    def _walk(self, slot, instrument):
        changed = True
        while changed:
            changed = False
            kept = []
            for record in instrument.records:
                if record.last_id <= instrument.last:
                    self._event(TYPE_DROP, slot, instrument, record)
                    changed = True
                elif record.first_id <= instrument.last + 1:
                    apply_from = max(record.first_id, instrument.last + 1)
                    instrument.last = record.last_id
                    self._event(TYPE_RELEASE, slot, instrument, record, apply_from)
                    changed = True
                else:
                    kept.append(record)
            instrument.records = kept

    def _resync(self, slot, instrument):
        instrument.state = UNSYNCED
        self._drop_all(slot, instrument)

    def message(self, connection, message, time):
        """Verdict of one message; returns its descriptor."""
        sequence = self.sequence[connection]
        self.sequence[connection] = (sequence + 1) & 0xFFFF
        book = connection >> 1
        flags = message.flags
        fields = dict(connection=connection, book=book,
                      ids_valid=int(bool(flags & FLAG_IDS_VALID)),
                      name_valid=int(bool(flags & FLAG_NAME_VALID)),
                      aborted=int(bool(flags & FLAG_ABORT)), control_opcode=flags >> 2 & 3,
                      sequence=sequence, length=len(message.data), first_id=message.first_id,
                      last_id=message.last_id, tag=message.tag)
        slot, instrument, verdict, apply_from = 0, None, None, 0
        if flags & FLAG_ABORT:
            verdict = ABORTED
        elif flags & FLAG_CONTROL:
            verdict = CONTROL
        elif not (flags & FLAG_IDS_VALID and flags & FLAG_NAME_VALID) or not self.enable:
            verdict = UNKNOWN
        else:
            slot, instrument = self.lookup(message.tag, book)
            if instrument is None:
                verdict, slot = UNKNOWN, 0
        held, armed = 0, False
        if verdict is None:
            held = len(instrument.records)
            armed = instrument.state == ARMED
            verdict, apply_from = self._update(slot, instrument, connection, sequence,
                                               message.first_id, message.last_id,
                                               len(message.data), time)
        if verdict == UNKNOWN:
            self.counters["unknown"] += 1
        elif verdict == CONTROL:
            self.counters["controls"] += 1
        last_applied = instrument.last if instrument is not None else 0
        value = descriptor(TYPE_MESSAGE, verdict, slot=slot, apply_from=apply_from,
                           last_applied=last_applied, **fields)
        self.messages[connection].append(value)
        self.message_notes[connection].append((held, armed))
        if instrument is not None and verdict in (APPLY, TRIMMED):
            self._walk(slot, instrument)
        return value

    @staticmethod
    def _duplicate(instrument, home, first_id, last_id):
        """Only the record at the update's home row is compared. A partner copy that parked
        elsewhere, because its home row was taken, is not recognized."""
        return any(r.row == home and r.first_id == first_id and r.last_id == last_id
                   for r in instrument.records)

    def _update(self, slot, instrument, connection, sequence, first_id, last_id, length, time):
        book = instrument.book
        home = home_row(key(instrument.tag, book), first_id)
        if instrument.state == UNSYNCED:
            return NOT_SYNCED, 0
        if instrument.state == SYNCED:
            last = instrument.last
            if last_id <= last:
                self.counters["stale"] += 1
                return STALE, 0
            if first_id <= last + 1:
                instrument.last = last_id
                self.counters["applied"] += 1
                return (APPLY if first_id == last + 1 else TRIMMED), max(first_id, last + 1)
            if self._duplicate(instrument, home, first_id, last_id):
                self.counters["duplicates"] += 1
                return DUPLICATE, 0
            if self.free_records(book) > 0:
                instrument.records.append(Record(connection, sequence, first_id, last_id,
                                                 length, time + self.park_timeout,
                                                 self.park_row(book, home),
                                                 self._deadline_window()))
                self.counters["parked"] += 1
                return WAIT, 0
        else:
            if self._duplicate(instrument, home, first_id, last_id):
                self.counters["duplicates"] += 1
                return DUPLICATE, 0
            if (self.armed_records(book) < self.snapshot_limit
                    and self.free_records(book) > 0):
                instrument.records.append(Record(connection, sequence, first_id, last_id,
                                                 length, None, self.park_row(book, home)))
                self.counters["parked"] += 1
                return WAIT, 0
        self.counters["resyncs"] += 1
        self.counters["park_full"] += 1
        self._resync(slot, instrument)
        return RESYNC, 0

    def _deadline_window(self):
        return (self.window[0] + self.park_timeout, self.window[1] + self.park_timeout)

    def expire(self, time):
        """Park timeouts: every instrument whose oldest deadline lies before time."""
        while True:
            due = []
            for slot, instrument in enumerate(self.slots):
                if instrument is None:
                    continue
                deadlines = [r.deadline for r in instrument.records if r.deadline is not None]
                if deadlines and min(deadlines) < time:
                    due.append((min(deadlines), slot))
            if not due:
                return
            deadline, slot = min(due)
            instrument = self.slots[slot]
            record = next(r for r in instrument.records if r.deadline == deadline)
            self.timeouts.append((deadline, record.window))
            # The resync names the record, its connection included, but leaves on tid 2 x book
            tid = 2 * instrument.book
            self._log_event(tid)
            self.events[tid].append(descriptor(
                TYPE_RESYNC, slot=slot, last_applied=instrument.last,
                **self._record_fields(record, instrument)))
            self.counters["resyncs"] += 1
            self._resync(slot, instrument)

    # host operations

    def host(self, opcode, book, tag, identifier, argument, time):
        """Run one host operation; returns (result, slot)."""
        if opcode == OP_MOVE:
            return self._move(argument & 0xFF, identifier & 0xFFF), 0
        slot, instrument = self.lookup(tag, book)
        if opcode == OP_INSERT:
            if self.slots[slot] is not None:
                return RESULT_TAKEN, slot
            self.slots[slot] = Instrument(UNSYNCED, book, 0, tag)
            return RESULT_OK, slot
        if instrument is None:
            return RESULT_NOT_FOUND, slot
        if opcode == OP_REMOVE:
            self._drop_all(slot, instrument)
            self.slots[slot] = None
        elif opcode == OP_ARM:
            instrument.state = ARMED
        elif opcode == OP_SNAPSHOT:
            instrument.state = SYNCED
            instrument.last = identifier
            self._walk(slot, instrument)
            for record in instrument.records:
                record.deadline = time + self.park_timeout
                record.window = self._deadline_window()
        else:
            raise ValueError("opcode %d" % opcode)
        return RESULT_OK, slot

    def bucket_members(self, bucket):
        return [slot for slot, s in enumerate(self.slots)
                if s is not None and h1(key(s.tag, s.book)) == bucket]

    def _move(self, bucket, entry):
        members = self.bucket_members(bucket)
        if any(self.slots[slot].records for slot in members):
            return RESULT_PARKED
        if len(members) > MOVE_LIMIT:
            return RESULT_TOO_MANY
        table = list(self.displacement)
        table[bucket] = entry
        targets = [slot_of(key(self.slots[s].tag, self.slots[s].book), table) for s in members]
        if len(set(targets)) != len(targets):
            return RESULT_TAKEN
        for target in targets:
            if self.slots[target] is not None and target not in members:
                return RESULT_TAKEN
        moved = [self.slots[s] for s in members]
        for slot in members:
            self.slots[slot] = None
        for target, instrument in zip(targets, moved):
            self.slots[target] = instrument
        self.displacement[bucket] = entry
        return RESULT_OK

    def register_read(self, address):
        if address == 0x0004:
            return self.enable
        if address == 0x000C:
            return self.park_timeout
        if address == 0x0010:
            return self.snapshot_limit
        if 0x0020 <= address <= 0x003C:
            return self.counters[COUNTERS[(address - 0x20) >> 2]] & 0xFFFFFFFF
        if 0x0400 <= address <= 0x07FC:
            return self.displacement[(address - 0x400) >> 2]
        raise KeyError(address)

    def register_write(self, address, data):
        if address == 0x0004:
            self.enable = data & 1
        elif address == 0x000C:
            self.park_timeout = data
        elif address == 0x0010:
            self.snapshot_limit = data
        elif 0x0400 <= address <= 0x07FC:
            self.displacement[(address - 0x400) >> 2] = data & 0xFFF
        else:
            raise KeyError(address)


DESCRIPTOR_FIELDS = [("type", 0, 4), ("verdict", 4, 4), ("connection", 8, 2), ("book", 10, 1),
                     ("ids_valid", 11, 1), ("name_valid", 12, 1), ("aborted", 13, 1),
                     ("control_opcode", 14, 2), ("sequence", 16, 16), ("slot", 32, 10),
                     ("length", 48, 16), ("first_id", 64, 64), ("last_id", 128, 64),
                     ("apply_from", 192, 64), ("last_applied", 256, 64), ("tag", 320, 128)]


def decode_descriptor(value):
    return {name: value >> low & ((1 << width) - 1) for name, low, width in DESCRIPTOR_FIELDS}
