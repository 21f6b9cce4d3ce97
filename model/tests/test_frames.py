import numpy as np
import pytest

from reference import link_word, mux_words, parity_bit, payload_words, peak_rule
from tau_model.board import Board
from tau_model.frames import idle_words, output_payload, output_words, readout_event
from tau_model.params import ParameterSet


def field(payload, low, width):
    return payload >> low & ((1 << width) - 1)


# output frame

@pytest.mark.parametrize("cands, overflow, bcn, payload", [
    ([], False, 0, 0),
    ([(0, 0, 0)], False, 0, 1),
    ([(8, 0, 0)], False, 0, 1 | 8 << 1),
    ([(0, 0xA5, 0)], False, 0, 1 | 0xA5 << 5),
    ([(0, 0, 5)], False, 0, 1 | 5 << 13),
    ([(3, 0x7E, 6), (8, 0xFF, 7)], False, 0, (1 | 3 << 1 | 0x7E << 5 | 6 << 13)
     | (1 | 8 << 1 | 0xFF << 5 | 7 << 13) << 16),
    ([None, (5, 0x11, 1)], False, 0, (1 | 5 << 1 | 0x11 << 5 | 1 << 13) << 16),
    ([(2, 0x40, 4), None], False, 0, 1 | 2 << 1 | 0x40 << 5 | 4 << 13),
    ([], True, 0, 1 << 32),
    ([], False, 5, 5 << 33),
    ([], False, 0xABC, 4 << 33),
    ([], False, 3563, 3 << 33),
])
def test_payload_fields(cands, overflow, bcn, payload):
    assert output_payload(cands, overflow, bcn) == payload


def test_payload_random():
    rng = np.random.default_rng(6)
    for _ in range(500):
        cands = [(int(rng.integers(9)), int(rng.integers(256)), int(rng.integers(8)))
                 for _ in range(rng.integers(3))]
        overflow, bcn = bool(rng.integers(2)), int(rng.integers(3564))
        payload = output_payload(cands, overflow, bcn)
        for c, (pos, code, ids) in enumerate(cands):
            assert field(payload, 16 * c, 16) == 1 | pos << 1 | code << 5 | ids << 13
        for c in range(len(cands), 2):
            assert field(payload, 16 * c, 16) == 0
        assert field(payload, 32, 1) == overflow
        assert field(payload, 33, 3) == bcn & 7
        assert payload >> 36 == 0


def test_output_words():
    rng = np.random.default_rng(7)
    for payload in [0, (1 << 36) - 1] + [int(v) for v in rng.integers(0, 1 << 36, 500)]:
        words = [int(w) for w in output_words(payload)]
        assert words == payload_words(payload)
        for p, word in enumerate(words):
            assert word & 0x1FF == field(payload, 9 * p, 9)
            assert word >> 9 == parity_bit(word)


def test_idle_frame():
    words = [int(w) for w in idle_words()]
    payload = sum((w & 0x1FF) << 9 * p for p, w in enumerate(words))
    assert payload == 15 << 1 | 15 << 17
    assert all(parity_bit(w, 10) == 0 for w in words)
    assert words == [link_word(15 << 1, 0), link_word(0, 1), link_word(7, 0), link_word(0, 0)]


# readout event

def slice_words(seed):
    rng = np.random.default_rng(seed)
    return [int(w) for w in rng.integers(0, 1024, 36)], [int(w) for w in rng.integers(0, 1024, 4)]


def plain_slice(link_words, out_words):
    frames = [link_words[2 * f + 1] << 10 | link_words[2 * f] for f in range(18)]
    return frames + [out_words[1] << 10 | out_words[0], out_words[3] << 10 | out_words[2]]


@pytest.mark.parametrize("count", range(6))
def test_event_layout(count):
    slices = [slice_words(k) for k in range(count)]
    frames = [int(f) for f in readout_event(0x9C4, 0x12345, slices)]
    assert len(frames) == 3 + 20 * count
    assert frames[0] == 0b1010 << 16 | count << 13 | 0x9C4
    assert frames[1] == 0x12345
    for k, (link_words, out_words) in enumerate(slices):
        assert frames[2 + 20 * k:22 + 20 * k] == plain_slice(link_words, out_words)
    assert frames[-1] == 0b0101 << 16 | len(frames)
    assert all(0 <= f < 1 << 20 for f in frames)


def test_five_slices_take_103_frames():
    frames = readout_event(7, 0, [slice_words(k) for k in range(5)])
    assert len(frames) == 103
    assert frames[-1] & 0xFF == 103


@pytest.mark.parametrize("errors", [0x01, 0x02, 0x04, 0x08, 0x0F])
def test_event_error_flags(errors):
    frames = [int(f) for f in readout_event(100, 3, [slice_words(0)], errors)]
    assert field(frames[0], 12, 1) == 1
    assert field(frames[-1], 8, 8) == errors
    assert frames[-1] >> 16 == 0b0101


@pytest.mark.parametrize("errors", [0x01, 0x02])
def test_header_only_event(errors):
    frames = [int(f) for f in readout_event(4095, 0xFFFFF, [], errors)]
    assert frames == [0b1010 << 16 | 1 << 12 | 4095, 0xFFFFF, 0b0101 << 16 | errors << 8 | 3]


def test_board_readout_slices():
    # slice k of an accept at crossing c is crossing c - offset + k, and the header
    # carries the bunch number of crossing c
    rng = np.random.default_rng(8)
    ncross = 14
    codes = rng.integers(1, 256, (2, 36, ncross)) * (rng.random((2, 36, ncross)) < 0.3)
    words = np.array([mux_words(peak_rule(list(codes[0, n])), peak_rule(list(codes[1, n])))
                      for n in range(36)]).T
    board = Board(params=ParameterSet(), slice_count=5, slice_offset=2, first_bcn=3560)
    result = board.process_words(words)
    accepts = [2, 6, 11]
    events = board.readout(result, accepts)
    assert len(events) == len(accepts)
    for l1id, (crossing, event) in enumerate(zip(accepts, events)):
        event = [int(f) for f in event]
        assert event[0] == 0b1010 << 16 | 5 << 13 | (3560 + crossing) % 3564
        assert event[1] == l1id
        for k in range(5):
            n = crossing - 2 + k
            out_words = [int(w) for w in result.out_words[n]]
            assert event[2 + 20 * k:22 + 20 * k] == plain_slice([int(w) for w in words[n]], out_words)
        assert event[-1] == 0b0101 << 16 | 103


def test_board_readout_dropped_frames():
    # a frame written invalid reads out as a zero word and sets error flag 11 in every
    # event with that crossing among its slices
    rng = np.random.default_rng(9)
    ncross = 14
    codes = rng.integers(1, 256, (2, 36, ncross)) * (rng.random((2, 36, ncross)) < 0.3)
    words = np.array([mux_words(peak_rule(list(codes[0, n])), peak_rule(list(codes[1, n])))
                      for n in range(36)]).T
    ok = np.ones(words.shape, dtype=bool)
    ok[7, 5] = False
    board = Board(params=ParameterSet(), slice_count=5, slice_offset=2, first_bcn=3560)
    result = board.process_words(words, ok)
    events = board.readout(result, [2, 6, 11])
    flagged = [bool(int(event[0]) >> 12 & 1) for event in events]
    assert flagged == [False, True, False]
    event = [int(f) for f in events[1]]
    assert event[-1] == 0b0101 << 16 | 0x08 << 8 | 103
    assert event[2 + 20 * 3 + 2] == int(words[7, 4]) & 0x3FF
    plain = board.process_words(words)
    assert [int(f) for f in board.readout(plain, [2, 11])[0]] == [int(f) for f in events[0]]
