import glob
import os
import re

import numpy as np
import pytest

from tau_model.params import NWORDS, ParameterSet, load, padded, save

PARAMS_DIR = os.path.join(os.path.dirname(__file__), "..", "params")
PRESETS = sorted(glob.glob(os.path.join(PARAMS_DIR, "preset*.hex")))
RELEASE_PRESETS = sorted(glob.glob(os.path.join(PARAMS_DIR, "release-1.1", "preset*.hex")))


def signed(word, bits):
    value = word & ((1 << bits) - 1)
    return value - (1 << bits) if value >> (bits - 1) else value


def layout_words():
    """A word set in which every field holds a value of its own."""
    words = [0] * NWORDS
    for w in range(NWORDS):
        if w < 48 or 54 <= w < 294 or 304 <= w < 314 or 315 <= w < 325:
            words[w] = (w * 7 % 64 - 32) & 0xFFFF
        elif w < 332 or w >= 336:
            words[w] = (w * 4099 + 12345) & 0xFFFF
    return words


def test_field_positions():
    words = layout_words()
    p = ParameterSet.from_words(words)
    for k in range(6):
        for l in range(2):
            for dr in range(2):
                for dc in range(2):
                    assert p.wc[k][l][dr][dc] == signed(words[8 * k + 4 * l + 2 * dr + dc], 6)
        assert p.bc[k] == signed(words[48 + k], 16)
    for n in range(10):
        for f in range(24):
            assert p.wd[n][f] == signed(words[54 + 24 * n + f], 6)
        assert p.bd[n] == signed(words[294 + n], 16)
        assert p.wi[n] == signed(words[304 + n], 6)
        assert p.we[n] == signed(words[315 + n], 6)
    assert p.bi == signed(words[314], 16)
    assert p.be == signed(words[325], 16)
    for q in range(3):
        assert p.thr[q] == signed(words[326 + q], 16)
    for eta in range(3):
        assert p.cal[eta] == words[329 + eta] & 0xFFF
    for b in range(8):
        for l in range(2):
            for i in range(6):
                x = 6 * l + i
                assert p.ped[b][l][i] == words[336 + 3 * b + x // 4] >> 4 * (x % 4) & 15


def test_to_words():
    words = layout_words()
    for w in range(329, 332):
        words[w] &= 0xFFF
    assert list(ParameterSet.from_words(words).to_words()) == words


def test_unused_words_are_zero():
    p = ParameterSet(wc=np.full((6, 2, 2, 2), -1), bc=np.full(6, -1), wd=np.full((10, 24), -1),
                     bd=np.full(10, -1), wi=np.full(10, -1), bi=-1, we=np.full(10, -1), be=-1,
                     thr=np.full(3, -1), cal=np.full(3, 4095), ped=np.full((8, 2, 6), 15))
    words = list(p.to_words())
    assert words[332:336] == [0, 0, 0, 0]
    assert words[336:] == [0xFFFF] * 24
    assert words[:329] == [0xFFFF] * 329
    assert words[329:332] == [0xFFF] * 3


@pytest.mark.parametrize("first", [0, 47, 54, 293, 304, 313, 315, 324])
@pytest.mark.parametrize("word, weight", [
    (0x0020, -32), (0x001F, 31), (0x003F, -1), (0x0040, 0), (0x0060, -32),
    (0xFFDF, 31), (0xFFE0, -32), (0x8000, 0), (0x7FFF, -1),
])
def test_weight_low_six_bits(first, word, weight):
    words = [0] * NWORDS
    words[first] = word
    p = ParameterSet.from_words(words)
    values = np.concatenate([p.wc.reshape(-1), p.bc, p.wd.reshape(-1), p.bd, p.wi, [p.bi], p.we, [p.be]])
    assert values[first] == weight
    assert np.count_nonzero(values) == (weight != 0)


def test_save_load(tmp_path):
    words = layout_words()
    for w in range(329, 332):
        words[w] &= 0xFFF
    path = tmp_path / "set.hex"
    save(ParameterSet.from_words(words), str(path))
    lines = [line for line in path.read_text().splitlines() if not line.startswith("#")]
    assert lines == [f"{w:04x}" for w in words]
    assert load(str(path)) == ParameterSet.from_words(words)
    assert list(load(str(path)).to_words()) == words


@pytest.mark.parametrize("b, l, i", [(0, 0, 0), (0, 0, 3), (0, 0, 4), (0, 1, 5), (3, 1, 1),
                                     (7, 0, 2), (7, 1, 5)])
@pytest.mark.parametrize("value", [1, 9, 15])
def test_one_pedestal(b, l, i, value):
    ped = np.zeros((8, 2, 6), dtype=np.int64)
    ped[b, l, i] = value
    words = ParameterSet(ped=ped).to_words()
    x = 6 * l + i
    expect = [0] * NWORDS
    expect[336 + 3 * b + x // 4] = value << 4 * (x % 4)
    assert words == expect
    assert (ParameterSet.from_words(words).ped == ped).all()


def test_pedestal_range():
    with pytest.raises(ValueError):
        ParameterSet(ped=np.full((8, 2, 6), 16)).to_words()
    with pytest.raises(ValueError):
        ParameterSet(ped=np.full((8, 2, 6), -1)).to_words()


def test_padded():
    words = layout_words()[:336]
    assert padded(words) == words + [0] * 24
    assert padded(padded(words)) == padded(words)
    with pytest.raises(ValueError):
        padded(layout_words())
    with pytest.raises(ValueError):
        ParameterSet.from_words(words)


@pytest.mark.parametrize("path", PRESETS + RELEASE_PRESETS, ids=lambda p: os.path.relpath(p, PARAMS_DIR))
def test_preset_files(path):
    text = open(path).read().splitlines()
    assert text[0].startswith("# ")
    lines = [line for line in text if not line.startswith("#")]
    assert len(lines) == NWORDS
    assert all(re.fullmatch("[0-9a-fA-F]{4}", line) for line in lines)
    assert [int(line, 16) for line in lines[332:336]] == [0, 0, 0, 0]
    if path in RELEASE_PRESETS:
        assert not any(int(line, 16) for line in lines[336:])


def test_presets_present():
    assert len(PRESETS) == 4
    assert len(RELEASE_PRESETS) == 4


def test_release_presets_keep_the_network():
    """Release 1.1 presets hold one network with a calibration per region."""
    sets = [load(path) for path in RELEASE_PRESETS]
    for p in sets[1:]:
        assert (p.wd == sets[0].wd).all() and (p.thr == sets[0].thr).all()
        assert not p.ped.any()
