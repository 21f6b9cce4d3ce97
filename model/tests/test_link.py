import itertools

import numpy as np
import pytest

from reference import demux_words, link_word, mux_words, parity_bit, peak_rule
from tau_model.link import frame_bits, link_towers, make_word, mux_decode, mux_encode, parity

# distinct non-zero codes, one per scale
A0, B0, A1, B1 = 0x05, 0x46, 0x87, 0xC9

# (A(n), B(n), A(n+1), B(n+1)) and the (code, flag) sent in crossings n, n+1 and n+2,
# worked by hand from rules 1 to 4
MUX_TABLE = {
    "empty": ((0, 0, 0, 0), [(0, 0), (0, 0), (0, 0)]),
    "B next": ((0, 0, 0, B1), [(0, 0), (B1, 1), (0, 0)]),
    "A next": ((0, 0, A1, 0), [(0, 0), (A1, 0), (0, 0)]),
    "both next": ((0, 0, A1, B1), [(0, 0), (A1, 0), (B1, 1)]),
    "lone B": ((0, B0, 0, 0), [(B0, 1), (0, 0), (0, 0)]),
    "B then A": ((0, B0, A1, 0), [(B0, 1), (A1, 0), (0, 0)]),
    "lone A": ((A0, 0, 0, 0), [(A0, 0), (0, 0), (0, 0)]),
    "A then B": ((A0, 0, 0, B1), [(A0, 0), (B1, 0), (0, 0)]),
    "both": ((A0, B0, 0, 0), [(A0, 0), (B0, 1), (0, 0)]),
}


def towers(row):
    a0, b0, a1, b1 = row
    return np.array([a0, a1, 0]), np.array([b0, b1, 0])


def random_towers(rng, ncross, occupancy):
    values = rng.integers(1, 256, (2, ncross)) * (rng.random((2, ncross)) < occupancy)
    return [np.array(peak_rule(list(v))) for v in values]


def test_mux_table_has_every_legal_row():
    patterns = itertools.product((0, 1), repeat=4)
    legal = {p for p in patterns if not (p[0] and p[2]) and not (p[1] and p[3])}
    rows = {tuple(int(v != 0) for v in row) for row, _ in MUX_TABLE.values()}
    assert rows == legal


@pytest.mark.parametrize("name", MUX_TABLE)
def test_mux_table_words(name):
    row, sent = MUX_TABLE[name]
    words = mux_encode(*towers(row))
    assert [int(w) for w in words] == [link_word(code, flag) for code, flag in sent]


@pytest.mark.parametrize("name", MUX_TABLE)
def test_mux_table_round_trip(name):
    row, sent = MUX_TABLE[name]
    A, B = towers(row)
    words = [link_word(code, flag) for code, flag in sent]
    decoded_a, decoded_b, bad = mux_decode(np.array(words))
    assert list(decoded_a) == list(A)
    assert list(decoded_b) == list(B)
    assert not np.any(bad)


@pytest.mark.parametrize("occupancy", [0.1, 0.4, 0.7, 1.0])
def test_mux_random_sequences(occupancy):
    rng = np.random.default_rng(int(occupancy * 10))
    for _ in range(10):
        A, B = random_towers(rng, 2000, occupancy)
        A[-1] = B[-1] = 0
        words = mux_encode(A, B)
        assert [int(w) for w in words] == mux_words(list(A), list(B))
        decoded_a, decoded_b, bad = mux_decode(words)
        assert np.array_equal(decoded_a, A)
        assert np.array_equal(decoded_b, B)
        assert not np.any(bad)


def test_mux_decode_matches_table_on_any_words():
    rng = np.random.default_rng(7)
    words = rng.integers(0, 1024, 5000)
    A, B, bad = mux_decode(words)
    expect_a, expect_b, expect_bad = demux_words([int(w) for w in words])
    assert list(A) == expect_a
    assert list(B) == expect_b
    assert list(bad) == expect_bad


# parity errors: towers sent, word to corrupt, bit to flip, towers decoded
PARITY_CASES = {
    "lone A": (([A0, 0, A1], [0, 0, 0]), 0, 0, ([0, 0, A1], [0, 0, 0])),
    "A of a pair": (([A0, 0, 0], [B0, 0, 0]), 0, 7, ([0, 0, 0], [0, B0, 0])),
    "late B": (([A0, 0, 0], [B0, 0, 0]), 1, 3, ([A0, 0, 0], [0, 0, 0])),
    "B after A": (([A0, 0, 0], [0, B1, 0]), 1, 6, ([A0, 0, 0], [0, 0, 0])),
    "flag of lone B": (([0, 0, 0], [B0, 0, 0]), 0, 8, ([0, 0, 0], [0, 0, 0])),
    "parity bit": (([A0, 0, A1], [0, 0, 0]), 0, 9, ([0, 0, A1], [0, 0, 0])),
}


@pytest.mark.parametrize("name", PARITY_CASES)
def test_parity_error_is_zero_non_a_word(name):
    (A, B), index, bit, (expect_a, expect_b) = PARITY_CASES[name]
    words = mux_words(A, B)
    words[index] ^= 1 << bit
    decoded_a, decoded_b, bad = mux_decode(np.array(words))
    assert list(decoded_a) == expect_a
    assert list(decoded_b) == expect_b
    assert list(bad) == [n == index for n in range(3)]


# link words and framing

def test_parity_all_words():
    for word9 in range(512):
        assert parity(word9) == parity_bit(word9)


def test_make_word_fields():
    for code in range(256):
        for flag in (0, 1):
            word = make_word(code, flag)
            assert word & 0xFF == code
            assert word >> 8 & 1 == flag
            assert word >> 9 == parity_bit(code | flag << 8)
            assert bin(word).count("1") % 2 == 0


def test_frame_bits_order():
    for word in range(1024):
        bits = frame_bits(word)
        assert len(bits) == 12
        assert bits[0] == 1 and bits[11] == 0
        assert bits[1:11] == [word >> k & 1 for k in range(10)]


def test_zero_word_frame():
    assert make_word(0, 0) == 0
    assert list(frame_bits(make_word(0, 0))) == [1] + [0] * 11


@pytest.mark.parametrize("link, tower_a, tower_b", [
    (0, (0, 0, 0), (0, 0, 1)),
    (4, (0, 1, 2), (0, 1, 3)),
    (17, (0, 5, 4), (0, 5, 5)),
    (18, (1, 0, 0), (1, 0, 1)),
    (35, (1, 5, 4), (1, 5, 5)),
])
def test_link_towers(link, tower_a, tower_b):
    assert tuple(map(tuple, link_towers(link))) == (tower_a, tower_b)


def test_links_cover_every_tower_once():
    seen = [tuple(t) for n in range(36) for t in link_towers(n)]
    assert sorted(seen) == [(l, i, j) for l in range(2) for i in range(6) for j in range(6)]


@pytest.mark.parametrize("name", PARITY_CASES)
def test_frame_without_ok_decodes_as_parity_error(name):
    (A, B), index, bit, (expect_a, expect_b) = PARITY_CASES[name]
    words = np.array(mux_words(A, B))
    ok = np.array([n != index for n in range(3)])
    decoded_a, decoded_b, bad = mux_decode(words, ok)
    assert list(decoded_a) == expect_a
    assert list(decoded_b) == expect_b
    assert not bad.any()
