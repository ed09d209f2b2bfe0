"""Displacement search and host script format."""

import random

from model.driver import (Driver, Script, find_displacements, random_names, slot_in)
from model.hashes import h1, key, name_tag
from model.merger_model import Merger


def test_search_gives_every_name_its_own_slot():
    rng = random.Random(7)
    for equal_books in (False, True):
        if equal_books:
            names = random_names(rng, 512)
            keys = [key(name_tag(n), book) for n in names for book in (0, 1)]
        else:
            keys = [key(name_tag(n), rng.randrange(2)) for n in random_names(rng, 1024)]
        table = find_displacements(keys)
        assert table is not None
        assert all(0 <= entry < 4096 for entry in table)
        assert len({slot_in(table, k) for k in keys}) == len(keys)


def test_search_reports_failure():
    # two equal keys can never have slots of their own
    assert find_displacements([key(1, 0), key(1, 0)]) is None


def test_script_words():
    script = Script()
    script.write(0x011C, 0x104)
    script.check(0x0120, 0x2, 0xF3)
    script.poll(0x0120, 0x2, 0x3)
    script.wait(70000)
    script.start()
    words = script.words()
    assert words[0] == 0x011C | 0x104 << 16
    assert words[1] == 0x0120 | 0x2 << 16 | 0xF3 << 48 | 1 << 80
    assert words[2] >> 80 == 2
    assert words[3] == 70000 << 16 | 3 << 80
    assert words[4] == 4 << 80


def test_driver_move_entry_is_accepted():
    rng = random.Random(3)
    names = random_names(rng, 200)
    merger = Merger()
    driver = Driver(merger, Script())
    driver.register_names({0: names})
    bucket = h1(key(name_tag(names[0]), 0))
    entry = driver.move_entry(bucket)
    outcome = driver.operation(5, 0, None, entry, bucket)
    assert outcome["result"] == 0
    refused = driver.move_entry(bucket, refuse=True)
    assert driver.operation(5, 0, None, refused, bucket)["result"] == 2
    for name in names:
        slot, instrument = merger.lookup(name_tag(name), 0)
        assert instrument is not None
