import os

import numpy as np
import pytest

from reference import link_word, mux_words, peak_rule, pileup_bin, pileup_level, subtract_code
from tau_model.board import Board
from tau_model.params import ParameterSet, read_words
from tau_model.pileup import PU_EDGES_DEFAULT, PU_LEVEL_DEFAULT, level, level_bin, subtract

CASES_DIR = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "tests", "cases")


def random_words(rng, ncross, occupancy=0.5):
    codes = rng.integers(1, 256, (2, 36, ncross)) * (rng.random((2, 36, ncross)) < occupancy)
    return np.array([mux_words(peak_rule(list(codes[0, n])), peak_rule(list(codes[1, n])))
                     for n in range(36)]).T


def distinct_table():
    """Pedestal table with a value of its own at every bin, layer and row (mod 16)."""
    b, l, i = np.meshgrid(np.arange(8), np.arange(2), np.arange(6), indexing="ij")
    return (3 * b + 7 * l + i + 1) % 16


# level and bin

def test_level_against_reference():
    rng = np.random.default_rng(20)
    words = random_words(rng, 30)
    words[rng.integers(0, 30, 40), rng.integers(0, 36, 40)] ^= 1 << rng.integers(0, 10, 40)
    ok = rng.random(words.shape) > 0.05
    for word_level in (0, 1, 5, 17, 63, 64 + 3, 255):
        counts = level(words, ok, word_level)
        assert counts.tolist() == [pileup_level(row, word_level, row_ok) for row, row_ok in zip(words, ok)]


@pytest.mark.parametrize("code, flag, counted", [
    (0, 0, False), (3, 0, False), (4, 0, True), (4, 1, True), (63, 0, True),
    (0x40, 0, True), (0xC0, 1, True), (0xFF, 0, True),
])
def test_level_boundary(code, flag, counted):
    # word level 3: codes above 3 count, whatever the flag and the scale
    words = np.array([[link_word(code, flag)] + [0] * 35])
    assert level(words, None, 3).tolist() == [int(counted)]
    assert level(words ^ 1 << 9, None, 3).tolist() == [0]
    assert level(words, np.zeros(words.shape, dtype=bool), 3).tolist() == [0]


def test_level_counts_the_crossings_own_word():
    # B(0) travels in word 1, so it adds to the level of crossing 1, not 0
    words = np.array(mux_words([0x30, 0], [0x31, 0]) + [0])[:, None] * np.ones(36, dtype=np.int64)
    assert level(words, None, 0).tolist() == [36, 36, 0]


EDGES = (2, 3, 4, 6, 8, 11, 15)


@pytest.mark.parametrize("edge", range(7))
def test_bin_at_each_edge(edge):
    assert level_bin(EDGES[edge], EDGES) == edge + 1
    assert level_bin(EDGES[edge] - 1, EDGES) == edge


@pytest.mark.parametrize("edges", [(0,) * 7, (63,) * 7, (9, 1, 40, 3, 3, 0, 20), (36, 37, 38, 39, 40, 41, 42)])
def test_bin_counts_edges(edges):
    for count in range(37):
        assert level_bin(count, edges) == pileup_bin(count, edges)


def test_bin_range():
    counts = np.arange(37)
    assert level_bin(counts, (0,) * 7).tolist() == [7] * 37
    assert level_bin(counts, (63,) * 7).tolist() == [0] * 37
    with pytest.raises(ValueError):
        level_bin(counts, (1, 2, 3))


# subtraction

def test_subtract_every_code():
    codes = np.arange(256)[:, None] * np.ones(16, dtype=np.int64)
    pedestals = np.arange(16)[None, :] * np.ones((256, 1), dtype=np.int64)
    expect = [[subtract_code(c, p) for p in range(16)] for c in range(256)]
    assert subtract(codes, pedestals).tolist() == expect


@pytest.mark.parametrize("code, pedestal, result", [
    (10, 3, 7), (3, 3, 0), (2, 3, 0), (0, 15, 0), (63, 15, 48), (16, 15, 1),
    (0x41, 15, 0x41), (0x81, 15, 0x81), (0x80, 15, 0), (0x40, 0, 0), (0xFF, 15, 0xFF), (0x45, 0, 0x45), (9, 0, 9),
])
def test_subtract_cases(code, pedestal, result):
    assert subtract(np.array([code]), np.array([pedestal])).tolist() == [result]


# board

def board_with(table, **settings):
    return Board(params=ParameterSet(ped=table), **settings)


def test_board_pedestal_lookup():
    # every tower loses the pedestal of its own bin, layer and row
    rng = np.random.default_rng(21)
    words = random_words(rng, 40, occupancy=np.linspace(0.0, 0.8, 40))
    table = distinct_table()
    edges = (3, 6, 9, 12, 15, 18, 21)
    result = board_with(table, pileup_level=5, pileup_edges=edges).process_words(words)
    seen_bins = set()
    for n, row in enumerate(words):
        count = pileup_level(row, 5)
        b = pileup_bin(count, edges)
        seen_bins.add(b)
        assert result.level[n] == count and result.bin[n] == b
        for t in range(72):
            l, i = t // 36, t % 36 // 6
            assert result.subtracted[n, t] == subtract_code(int(result.codes[n, t]), int(table[b, l, i]))
    assert len(seen_bins) >= 5


@pytest.mark.parametrize("threshold, kept", [(6, 7), (7, 0)])
def test_threshold_after_subtraction(threshold, kept):
    codes = np.zeros((2, 72), dtype=np.int64)
    codes[0, 36 + 6 * 2 + 3] = 10
    table = np.zeros((8, 2, 6), dtype=np.int64)
    table[:, 1, 2] = 3
    thresholds = np.zeros(72, dtype=np.int64)
    thresholds[36 + 6 * 2 + 3] = threshold
    result = board_with(table, tower_thresholds=thresholds).process(codes)
    assert result.energy[0, 36 + 6 * 2 + 3] == kept


def test_enable_off_and_zero_table_change_nothing():
    rng = np.random.default_rng(22)
    words = random_words(rng, 30)
    params = ParameterSet.from_words(read_words(os.path.join(CASES_DIR, "tau", "params.txt")))
    plain = Board(params=params, pileup_enable=False).process_words(words)
    with_table = params.copy()
    with_table.ped[:] = 15
    off = Board(params=with_table, pileup_enable=False).process_words(words)
    on = Board(params=with_table, pileup_enable=True).process_words(words)
    zero_on = Board(params=params, pileup_enable=True).process_words(words)
    assert (off.out_words == plain.out_words).all() and (zero_on.out_words == plain.out_words).all()
    assert (off.energy == plain.energy).all()
    assert (on.energy != plain.energy).any()


def release_cases():
    names = []
    for name in sorted(os.listdir(CASES_DIR)) if os.path.isdir(CASES_DIR) else []:
        config = os.path.join(CASES_DIR, name, "config.txt")
        if os.path.isfile(config) and "pileup_enable 0" in open(config).read().splitlines():
            names.append(name)
    return names


def rows(path):
    return [line.split() for line in open(path) if not line.startswith("#")]


@pytest.mark.parametrize("case", release_cases())
def test_release_case_ignores_the_table_when_off(case):
    # a case written with the subtraction off keeps its frames under any pedestal table
    folder = os.path.join(CASES_DIR, case)
    params = ParameterSet.from_words(read_words(os.path.join(folder, "params.txt")))
    assert not params.ped.any()
    params.ped[:] = distinct_table()
    config = {row[0]: int(row[1]) for row in rows(os.path.join(folder, "config.txt"))
              if row[0] in ("seed_threshold", "first_bcn")}
    thresholds = np.zeros(72, dtype=np.int64)
    for row in rows(os.path.join(folder, "config.txt")):
        if row[0] == "tower_threshold":
            thresholds[int(row[1])] = int(row[2])
    words = np.array([[int(w, 16) for w in row] for row in rows(os.path.join(folder, "links.txt"))])
    result = Board(params=params, pileup_enable=False, tower_thresholds=thresholds,
                   **config).process_words(words)
    expect = [[int(w, 16) for w in row] for row in rows(os.path.join(folder, "expect_frames.txt"))]
    assert result.out_words.tolist() == expect


def test_bank_and_enable_per_crossing():
    # each crossing runs wholly on its own bank and enable, as if the board always had them
    rng = np.random.default_rng(23)
    words = random_words(rng, 40, occupancy=0.4)
    net_a = ParameterSet.from_words(read_words(os.path.join(CASES_DIR, "tau", "params.txt")))
    net_b = ParameterSet.from_words(read_words(os.path.join(CASES_DIR, "jet", "params.txt")))
    net_a.ped[:] = distinct_table()
    net_b.ped[:] = 15 - distinct_table()
    bank = rng.integers(0, 2, len(words))
    enable = rng.random(len(words)) < 0.5
    board = Board(params=net_a, params_alt=net_b, pileup_level=1)
    mixed = board.process_words(words, bank=bank, enable=enable)
    for k, params in enumerate((net_a, net_b)):
        for on in (False, True):
            alone = Board(params=params, pileup_level=1, pileup_enable=on).process_words(words)
            chosen = (bank == k) & (enable == on)
            assert (mixed.out_words[chosen] == alone.out_words[chosen]).all()
            assert (mixed.subtracted[chosen] == alone.subtracted[chosen]).all()
    assert mixed.bank.tolist() == bank.tolist() and mixed.enable.tolist() == enable.tolist()


def test_board_settings_checked():
    with pytest.raises(ValueError):
        Board(params=ParameterSet(), pileup_level=64)
    with pytest.raises(ValueError):
        Board(params=ParameterSet(), pileup_edges=(1, 2, 3))
    with pytest.raises(ValueError):
        Board(params=ParameterSet()).process_words(np.zeros((2, 36), dtype=np.int64), bank=2)


def test_register_defaults_file():
    # the generated include holds the model's defaults
    path = os.path.join(os.path.dirname(CASES_DIR), "..", "rtl", "trig", "pileup_defaults.vh")
    values = {}
    for line in open(path):
        if line.startswith("localparam"):
            name, value = line.split()[2], line.split("'d")[1].rstrip(";\n")
            values[name] = int(value)
    assert values == {"PU_LEVEL_DEFAULT": PU_LEVEL_DEFAULT,
                      **{f"PU_EDGE{e}_DEFAULT": edge for e, edge in enumerate(PU_EDGES_DEFAULT, 1)}}
