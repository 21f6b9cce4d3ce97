"""The whole board, crossing by crossing."""
import os
from types import SimpleNamespace

import numpy as np

from . import params as params_module
from .codes import decode_energy
from .frames import output_payload, output_words, readout_event
from .link import LINK_A, LINK_B, mux_decode, mux_encode
from .network import calibrate, cut_window, id_bits, layers, normalize
from .pileup import PU_EDGES_DEFAULT, PU_LEVEL_DEFAULT, level, level_bin, subtract, tower_pedestals
from .seeds import find_seeds, sums2x2

NTOWERS = 72
ORBIT = 3564
RING_ERROR = 1 << 3  # trailer flag 11
PRESET_DIR = os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(__file__))), "params")


def preset_path(index):
    return os.path.join(PRESET_DIR, f"preset{index}.hex")


def load_preset(index):
    return params_module.load(preset_path(index))


def preset_for_address(ga_crate, ga_slot):
    """Preset set of a geographic address, None where the table gives none."""
    if ga_crate > 7 or not 2 <= ga_slot <= 21:
        return None
    return ga_crate // 2


def encode_links(codes):
    """Link words (ncross, 36) for tower codes (ncross, 72)."""
    codes = np.asarray(codes, dtype=np.int64)
    return mux_encode(codes[:, LINK_A], codes[:, LINK_B])


def decode_links(words, ok=None):
    A, B, bad = mux_decode(words, ok)
    codes = np.zeros((A.shape[0], NTOWERS), dtype=np.int64)
    codes[:, LINK_A] = A
    codes[:, LINK_B] = B
    return codes, bad


class Board:
    """params is bank 0 and params_alt bank 1 (bank 0's set again when not given)."""

    def __init__(self, params=None, preset=0, tower_thresholds=None, seed_threshold=0,
                 slice_count=1, slice_offset=0, accept_latency=48, first_bcn=0, params_alt=None,
                 pileup_enable=True, pileup_level=PU_LEVEL_DEFAULT, pileup_edges=PU_EDGES_DEFAULT):
        self.preset = preset
        self.params = params if params is not None else load_preset(preset)
        self.banks = (self.params, params_alt if params_alt is not None else self.params)
        self.tower_thresholds = (np.zeros(NTOWERS, dtype=np.int64) if tower_thresholds is None
                                 else np.asarray(tower_thresholds, dtype=np.int64))
        self.seed_threshold = seed_threshold
        self.slice_count = slice_count
        self.slice_offset = slice_offset
        self.accept_latency = accept_latency
        self.first_bcn = first_bcn
        self.pileup_enable = bool(pileup_enable)
        self.pileup_level = int(pileup_level)
        self.pileup_edges = tuple(int(e) for e in pileup_edges)
        if not 1 <= slice_count <= 5 or not 0 <= slice_offset < slice_count:
            raise ValueError("slice count must be 1 to 5 and the offset below it")
        if not 0 <= self.pileup_level < 64 or len(self.pileup_edges) != 7 \
                or not all(0 <= e < 64 for e in self.pileup_edges):
            raise ValueError("the pile-up level and its seven edges are 6-bit values")

    def bcn(self, crossing):
        return (self.first_bcn + crossing) % ORBIT

    def process(self, codes):
        return self.process_words(encode_links(codes))

    def process_words(self, link_words, ok=None, bank=0, enable=None):
        """Everything the board computes for a sequence of link words (ncross, 36). ok, of
        the same shape, clears the frames that the receivers wrote invalid. bank and enable
        are the bank and the subtraction enable sampled for each crossing, either one value
        or one per crossing (enable defaults to the board's setting)."""
        link_words = np.asarray(link_words, dtype=np.int64)
        ncross = link_words.shape[0]
        ok = np.ones(link_words.shape, dtype=bool) if ok is None else np.asarray(ok, dtype=bool)
        bank = np.broadcast_to(np.asarray(bank, dtype=np.int64), (ncross,)).copy()
        enable = np.broadcast_to(np.asarray(self.pileup_enable if enable is None else enable, dtype=bool),
                                 (ncross,)).copy()
        if not np.isin(bank, (0, 1)).all():
            raise ValueError("the bank is 0 or 1")
        codes, parity_errors = decode_links(link_words, ok)

        # pile-up level, bin and pedestals of each crossing's own bank
        pu_level = level(link_words, ok, self.pileup_level)
        pu_bin = level_bin(pu_level, self.pileup_edges)
        pedestals = np.zeros(codes.shape, dtype=np.int64)
        for k in (0, 1):
            chosen = (bank == k) & enable
            pedestals[chosen] = tower_pedestals(self.banks[k].ped, pu_bin[chosen])
        subtracted = subtract(codes, pedestals)

        energy = decode_energy(subtracted)
        energy = np.where(energy > self.tower_thresholds, energy, 0)
        towers = energy.reshape(ncross, 2, 6, 6)

        r = SimpleNamespace(
            link_words=link_words, ok=ok, codes=codes, parity_errors=parity_errors,
            level=pu_level, bin=pu_bin, bank=bank, enable=enable, pedestals=pedestals,
            subtracted=subtracted, energy=energy,
            sums=np.zeros((ncross, 5, 5), dtype=np.int64), seeds=[],
            overflow=np.zeros(ncross, dtype=bool),
            valid=np.zeros((ncross, 2), dtype=bool), pos=np.zeros((ncross, 2), dtype=np.int64),
            seed_sum=np.zeros((ncross, 2), dtype=np.int64),
            window=np.zeros((ncross, 2, 2, 4, 4), dtype=np.int64),
            x=np.zeros((ncross, 2, 2, 4, 4), dtype=np.int64),
            sh=np.zeros((ncross, 2), dtype=np.int64),
            yid=np.zeros((ncross, 2), dtype=np.int64), ye=np.zeros((ncross, 2), dtype=np.int64),
            ids=np.zeros((ncross, 2), dtype=np.int64), ecal=np.zeros((ncross, 2), dtype=np.int64),
            ecode=np.zeros((ncross, 2), dtype=np.int64),
            payload=np.zeros(ncross, dtype=np.int64),
            out_words=np.zeros((ncross, 4), dtype=np.int64),
            bcn=np.array([self.bcn(n) for n in range(ncross)], dtype=np.int64))

        for n in range(ncross):
            r.sums[n] = sums2x2(towers[n])
            seeds, r.overflow[n] = find_seeds(towers[n], self.seed_threshold)
            r.seeds.append(seeds)
            for c, (pos, total) in enumerate(seeds):
                r.valid[n, c], r.pos[n, c], r.seed_sum[n, c] = True, pos, total
                r.window[n, c] = cut_window(towers[n], pos)

        # network and calibration on each crossing's bank
        r.x, r.sh = normalize(r.window)
        r.lane = {}
        for k in np.unique(bank):
            chosen = bank == k
            params = self.banks[k]
            lane = layers(r.x[chosen], params)
            for name, value in lane.items():
                r.lane.setdefault(name, np.zeros((ncross,) + value.shape[1:], dtype=np.int64))[chosen] = value
            r.ids[chosen] = id_bits(lane["yid"], params)
            r.ecal[chosen], r.ecode[chosen] = calibrate(lane["ye"], r.sh[chosen], r.pos[chosen] // 3, params)
        r.yid, r.ye = r.lane["yid"], r.lane["ye"]

        for n in range(ncross):
            cands = [(int(r.pos[n, c]), int(r.ecode[n, c]), int(r.ids[n, c]))
                     if r.valid[n, c] else None for c in range(2)]
            r.payload[n] = output_payload(cands, r.overflow[n], int(r.bcn[n]))
            r.out_words[n] = output_words(int(r.payload[n]))
        return r

    def run(self, codes, accepts=()):
        """Link words, output words per crossing, readout frames of the accepts in order,
        and every intermediate."""
        result = self.process(codes)
        frames = [frame for event in self.readout(result, accepts) for frame in event]
        return result.link_words, result.out_words, frames, result

    def slice_crossings(self, crossing):
        first = crossing - self.slice_offset
        return list(range(first, first + self.slice_count))

    def readout(self, result, accepts):
        """One event (list of 20-bit frames) per accepted crossing, L1ID from 0. A slice
        holds a zero word for every frame written invalid and flags the event."""
        events = []
        for l1id, crossing in enumerate(accepts):
            crossings = self.slice_crossings(crossing)
            if crossings[0] < 0 or crossings[-1] >= len(result.link_words):
                raise ValueError(f"slices of accept {crossing} fall outside the sequence")
            slices = [(np.where(result.ok[k], result.link_words[k], 0), result.out_words[k])
                      for k in crossings]
            errors = 0 if result.ok[crossings].all() else RING_ERROR
            events.append(readout_event(self.bcn(crossing), l1id, slices, errors))
        return events
