"""Name tags and the table's hashes."""

import random

from model.hashes import H1_MASKS, H2_MASKS, h1, h2, key, name_tag, splitmix64


def test_splitmix64_reference_value():
    # First output of splitmix64 from state 0, as published with the generator.
    assert next(splitmix64(0)) == 0xE220A8397B1DCDAF


def test_mask_order_and_width():
    draws = splitmix64(0x5AA4_E3A0_F00D_F11E)
    a, b, c = next(draws), next(draws), next(draws)
    assert H1_MASKS[0] == a | b << 64 | (c & 1) << 128
    assert len(H1_MASKS) == 8 and [len(m) for m in H2_MASKS] == [10] * 4
    for _ in range(3 * 7):
        next(draws)
    a, b, c = next(draws), next(draws), next(draws)
    assert H2_MASKS[0][0] == a | b << 64 | (c & 1) << 128


def test_hashes_are_linear():
    rng = random.Random(1)
    for _ in range(200):
        x, y = rng.getrandbits(129), rng.getrandbits(129)
        assert h1(x ^ y) == h1(x) ^ h1(y)
        for function in range(4):
            assert h2(function, x ^ y) == h2(function, x) ^ h2(function, y)
            assert 0 <= h2(function, x) < 1024
        assert 0 <= h1(x) < 256


def test_tags():
    assert name_tag("btcusdt@depth") == int.from_bytes(b"btcusdt@depth", "little")
    assert name_tag("a" * 16) == int.from_bytes(b"a" * 16, "little")
    folded = name_tag("a" * 17)
    expected = bytearray(b"a" * 16)
    expected[0] ^= ord("a")
    expected[15] ^= 0x80 | 17
    assert folded == int.from_bytes(expected, "little")
    assert key(5, 1) == 5 | 1 << 128
