"""Pile-up level, its bin and the pedestal subtraction on tower codes."""
import numpy as np

from .codes import decode_energy
from .link import parity

NBINS = 8
NEDGES = 7
LEVEL_BITS = 6

# register defaults, written into rtl/trig/pileup_defaults.vh by model/train.py
PU_LEVEL_DEFAULT = 1
PU_EDGES_DEFAULT = (7, 8, 9, 11, 12, 14, 17)

# row and layer of every tower, for the pedestal lookup
TOWER_LAYER = np.arange(72) // 36
TOWER_ROW = (np.arange(72) % 36) // 6


def usable(words, ok=None):
    words = np.asarray(words, dtype=np.int64)
    ok = np.ones(words.shape, dtype=bool) if ok is None else np.asarray(ok, dtype=bool)
    return ok & (parity(words & 0x1FF) == (words >> 9) & 1)


def level(words, ok=None, word_level=PU_LEVEL_DEFAULT):
    """Count per crossing of the usable words (ncross, 36) whose code is above the word level."""
    words = np.asarray(words, dtype=np.int64)
    above = (words & 0xFF) > (int(word_level) & ((1 << LEVEL_BITS) - 1))
    return np.sum(usable(words, ok) & above, axis=-1)


def level_bin(count, edges=PU_EDGES_DEFAULT):
    """Number of edges that the count reaches; any edge values are legal."""
    if len(edges) != NEDGES:
        raise ValueError(f"{NEDGES} edges are needed, got {len(edges)}")
    count = np.asarray(count, dtype=np.int64)
    edges = np.asarray(edges, dtype=np.int64) & ((1 << LEVEL_BITS) - 1)
    return np.sum(count[..., None] >= edges, axis=-1)


def subtract(codes, pedestals, scales=1):
    """Codes with the pedestal taken off the mantissa of every scale-0 code; a tower that
    reaches zero or below becomes the zero code. pedestals has the shape of codes. The
    board touches scale 0 only; scales = 2 is the study of scales 0 and 1."""
    codes = np.asarray(codes, dtype=np.int64)
    scale, mantissa = (codes >> 6) & 3, codes & 63
    mantissa = np.where(scale < scales, mantissa - np.asarray(pedestals, dtype=np.int64), mantissa)
    return np.where(mantissa > 0, scale << 6 | mantissa, 0)


def tower_pedestals(table, bins):
    """Pedestal of every tower (ncross, 72) from a table ped[b][l][i] and the bins."""
    return np.asarray(table, dtype=np.int64)[np.asarray(bins)[..., None], TOWER_LAYER, TOWER_ROW]



def pedestal_table(codes, soft, bins, gain=1.0):
    """Pedestal per bin, layer and row from crossings (codes and their pile-up-only codes,
    both (ncross, 72), and the bins): the mean energy that pile-up and noise alone leave
    in the towers that are at scale 0 in the crossing, times gain, rounded to 4 bits. A
    bin without crossings takes the pedestals of the bin below."""
    codes, bins = np.asarray(codes), np.asarray(bins)
    deposit = np.minimum(decode_energy(soft), 63)
    scale0 = codes >> 6 == 0
    table = np.zeros((NBINS, 2, 6), dtype=np.int64)
    for b in range(NBINS):
        chosen = (bins == b)[:, None] & scale0
        for l in range(2):
            for i in range(6):
                towers = chosen & ((TOWER_LAYER == l) & (TOWER_ROW == i))[None, :]
                if towers.any():
                    table[b, l, i] = np.clip(np.round(gain * deposit[towers].mean()), 0, 15)
                elif b > 0:
                    table[b, l, i] = table[b - 1, l, i]
    return table


def equal_edges(levels):
    """Seven edges that split the levels into eight bins of about equal size."""
    edges = np.quantile(np.asarray(levels), np.arange(1, NBINS) / NBINS, method="higher")
    return tuple(int(min(e, 63)) for e in edges)
