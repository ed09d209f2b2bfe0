"""Verdicts, parking and host operations of the merger model."""

import pytest

from model.driver import find_displacements
from model.hashes import h1, home_row, key, name_tag, slot_of
from model.inflate_model import (FLAG_ABORT, FLAG_CONTROL, FLAG_IDS_VALID, FLAG_NAME_VALID,
                                 Message)
from model.merger_model import (ARMED, Merger, SYNCED, UNSYNCED, decode_descriptor)

NAME = "btcusdt@depth"


def update(first_id, last_id, name=NAME, flags=FLAG_IDS_VALID | FLAG_NAME_VALID):
    return Message(b"x" * 10, flags, name_tag(name), first_id, last_id)


def merger_with(names, state=SYNCED, last=100, book=0):
    merger = Merger()
    merger.displacement = find_displacements([key(name_tag(n), book) for n in names])
    for name in names:
        assert merger.host(1, book, name_tag(name), 0, 0, 0)[0] == 0
        if state in (ARMED, SYNCED):
            merger.host(3, book, name_tag(name), 0, 0, 0)
        if state == SYNCED:
            merger.host(4, book, name_tag(name), last, 0, 0)
    return merger


def verdict(value):
    fields = decode_descriptor(value)
    return fields["verdict"], fields["apply_from"], fields["last_applied"]


def events(merger, connection):
    return [(f["type"], f["first_id"], f["last_id"], f["apply_from"], f["last_applied"])
            for f in map(decode_descriptor, merger.events[connection])]


def test_synced_verdicts():
    merger = merger_with([NAME])
    assert verdict(merger.message(0, update(101, 103), 0)) == (0, 101, 103)
    assert verdict(merger.message(1, update(101, 103), 10)) == (2, 0, 103)
    assert verdict(merger.message(1, update(102, 105), 20)) == (1, 104, 105)
    assert verdict(merger.message(0, update(108, 110), 30))[0] == 3
    assert verdict(merger.message(1, update(108, 110), 40))[0] == 8
    assert verdict(merger.message(1, update(111, 112), 50))[0] == 3
    assert verdict(merger.message(0, update(106, 107), 60)) == (0, 106, 107)
    assert events(merger, 0) == [(2, 108, 110, 108, 110)]
    assert events(merger, 1) == [(2, 111, 112, 111, 112)]


def test_walk_drops_and_repeats():
    merger = merger_with([NAME])
    merger.message(0, update(110, 112), 0)
    merger.message(0, update(104, 106), 0)
    merger.message(0, update(103, 104), 0)
    merger.message(0, update(107, 109), 0)
    merger.message(1, update(101, 103), 0)
    kinds = [(t, u) for t, _, u, _, _ in events(merger, 0)]
    # first walk: 110 waits, 104..106 releases, 103..104 drops, 107..109 releases;
    # the second walk releases 110..112
    assert kinds == [(2, 106), (3, 104), (2, 109), (2, 112)]


def test_park_full_resyncs():
    names = ["n%d@depth" % i for i in range(2)]
    merger = merger_with(names)
    for i in range(256):
        assert verdict(merger.message(0, update(200 + 2 * i, 200 + 2 * i, names[0]), i))[0] == 3
    assert verdict(merger.message(0, update(150, 150, names[1]), 300))[0] == 4
    assert verdict(merger.message(0, update(1000, 1000, names[0]), 300))[0] == 4
    assert len(merger.events[0]) == 256
    assert verdict(merger.message(0, update(150, 150, names[1]), 300))[0] == 9


def test_armed_limit():
    names = ["a%d@depth" % i for i in range(2)]
    merger = merger_with(names, state=ARMED, book=1)
    merger.snapshot_limit = 3
    for i in range(2):
        assert verdict(merger.message(2, update(10 + i, 10 + i, names[0]), 0))[0] == 3
    assert verdict(merger.message(2, update(10, 10, names[1]), 0))[0] == 3
    assert verdict(merger.message(2, update(11, 11, names[1]), 0))[0] == 4
    assert [t for t, *_ in events(merger, 2)] == [3]


def rows(merger, name=NAME, book=0):
    return [r.row for r in merger.lookup(name_tag(name), book)[1].records]


def colliding(first_id, name=NAME, book=0):
    """The first identifier above first_id whose home row is that of first_id."""
    home = home_row(key(name_tag(name), book), first_id)
    return next(v for v in range(first_id + 1, first_id + 1 << 16)
                if home_row(key(name_tag(name), book), v) == home)


def test_duplicate_found_at_home_row():
    merger = merger_with([NAME])
    for first_id in (111, 121, 131):
        assert verdict(merger.message(0, update(first_id, first_id + 9), 0))[0] == 3
    tag = key(name_tag(NAME), 0)
    assert rows(merger) == [home_row(tag, v) for v in (111, 121, 131)]
    assert verdict(merger.message(1, update(131, 140), 0))[0] == 8
    assert verdict(merger.message(1, update(131, 139), 0))[0] == 3
    assert merger.counters["duplicates"] == 1


def test_duplicate_home_row_taken_parks_and_is_dropped():
    merger = merger_with([NAME])
    split = colliding(102) - 1
    assert verdict(merger.message(0, update(102, split), 0))[0] == 3
    assert verdict(merger.message(0, update(split + 1, split + 5), 0))[0] == 3
    home = home_row(key(name_tag(NAME), 0), 102)
    assert rows(merger) == [home, 0 if home else 1]
    assert verdict(merger.message(1, update(split + 1, split + 5), 0))[0] == 3
    assert len(rows(merger)) == 3
    assert verdict(merger.message(0, update(101, 101), 0))[0] == 0
    assert events(merger, 0) == [(2, 102, split, 102, split),
                                 (2, split + 1, split + 5, split + 1, split + 5)]
    assert events(merger, 1) == [(3, split + 1, split + 5, 0, split + 5)]
    assert merger.lookup(name_tag(NAME), 0)[1].records == []


def test_resync_descriptor_before_drops():
    merger = merger_with([NAME], state=ARMED)
    merger.snapshot_limit = 2
    for first_id in (11, 21):
        merger.set_cause((0, len(merger.messages[0])))
        assert verdict(merger.message(0, update(first_id, first_id + 9), 0))[0] == 3
    merger.set_cause((1, 0))
    assert verdict(merger.message(1, update(31, 40), 0))[0] == 4
    assert [t for t, *_ in events(merger, 0)] == [3, 3]
    assert merger.event_causes[0] == [((1, 0), 1), ((1, 0), 2)]
    assert merger.message_notes[1] == [(2, True)]


def test_snapshot_race():
    merger = merger_with([NAME], state=ARMED)
    assert verdict(merger.message(0, update(1026, 1040), 0))[0] == 3
    assert verdict(merger.message(1, update(1026, 1040), 0))[0] == 8
    assert verdict(merger.message(0, update(1041, 1055), 0))[0] == 3
    assert merger.host(4, 0, name_tag(NAME), 1030, 0, 100)[0] == 0
    assert events(merger, 0) == [(2, 1026, 1040, 1031, 1040), (2, 1041, 1055, 1041, 1055)]


def test_timeout():
    merger = merger_with([NAME])
    merger.park_timeout = 50
    merger.message(1, update(105, 106), 10)
    merger.message(1, update(108, 109), 20)
    merger.expire(60)
    assert merger.events[0] == []
    merger.expire(61)
    resync = decode_descriptor(merger.events[0][0])
    assert (resync["type"], resync["connection"], resync["sequence"], resync["first_id"]) \
        == (4, 1, 0, 105)
    assert [t for t, *_ in events(merger, 1)] == [3, 3]
    assert verdict(merger.message(0, update(101, 101), 70))[0] == 9


def test_no_table_verdicts():
    merger = merger_with([NAME])
    assert verdict(merger.message(0, Message(b"", FLAG_ABORT), 0))[0] == 5
    assert verdict(merger.message(0, Message(b"p", FLAG_CONTROL), 0))[0] == 7
    assert verdict(merger.message(0, update(1, 2, flags=FLAG_NAME_VALID), 0))[0] == 6
    assert verdict(merger.message(2, update(101, 102), 0))[0] == 6
    assert verdict(merger.message(0, update(101, 102, name="other@depth"), 0))[0] == 6
    merger.register_write(0x0004, 0)
    assert verdict(merger.message(0, update(101, 102), 0))[0] == 6
    assert merger.counters["unknown"] == 4 and merger.counters["controls"] == 1


def test_host_results():
    merger = merger_with([NAME])
    tag = name_tag(NAME)
    assert merger.host(1, 0, tag, 0, 0, 0)[0] == 2
    assert merger.host(2, 0, name_tag("zz@depth"), 0, 0, 0)[0] == 1
    assert merger.host(3, 1, tag, 0, 0, 0)[0] == 1
    merger.message(0, update(105, 106), 0)
    bucket = h1(key(tag, 0))
    assert merger.host(5, 0, 0, 0x155, bucket, 0)[0] == 3
    assert merger.host(2, 0, tag, 0, 0, 0)[0] == 0
    assert [t for t, *_ in events(merger, 0)] == [3]
    assert merger.slots.count(None) == 1024


def test_move():
    names = ["m%d@depth" % i for i in range(40)]
    merger = merger_with(names, state=UNSYNCED)
    tag = name_tag(names[0])
    bucket = h1(key(tag, 0))
    members = merger.bucket_members(bucket)
    keys = [key(merger.slots[s].tag, 0) for s in members]
    used = {s for s, item in enumerate(merger.slots) if item is not None} - set(members)
    for entry in range(4096):
        table = list(merger.displacement)
        table[bucket] = entry
        targets = [slot_of(k, table) for k in keys]
        if entry != merger.displacement[bucket] and len(set(targets)) == len(targets) \
                and not set(targets) & used and set(targets) != set(members):
            break
    assert merger.host(5, 0, 0, entry, bucket, 0)[0] == 0
    assert merger.displacement[bucket] == entry
    for k, target in zip(keys, targets):
        slot, instrument = merger.lookup(k & ((1 << 128) - 1), 0)
        assert slot == target and instrument is not None
    taken = next(entry for entry in range(4096)
                 if {slot_of(k, table[:bucket] + [entry] + table[bucket + 1:])
                     for k in keys} & used)
    assert merger.host(5, 0, 0, taken, bucket, 0)[0] == 2


@pytest.mark.parametrize("count", [9])
def test_move_refuses_large_bucket(count):
    names = []
    index = 0
    while len(names) < count:
        name = "c%d@depth" % index
        if h1(key(name_tag(name), 0)) == 7:
            names.append(name)
        index += 1
    merger = merger_with(names, state=UNSYNCED)
    assert merger.host(5, 0, 0, 0x3, 7, 0)[0] == 4
