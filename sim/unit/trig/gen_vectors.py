#!/usr/bin/env python3
"""Vectors for the trigger-path testbenches, computed with the bit-exact model."""
import argparse
import os
import sys

import numpy as np

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", "..", ".."))
sys.path.insert(0, os.path.join(ROOT, "model"))

from tau_model import codes, frames, network, pileup, seeds  # noqa: E402
from tau_model.board import decode_links, encode_links  # noqa: E402
from tau_model.params import pack_pedestals  # noqa: E402
from tau_model.events import EventGenerator  # noqa: E402
from tau_model.params import ParameterSet  # noqa: E402

ORBIT = 3564
EARLIER = seeds.GE_NEIGHBOURS
LATER = seeds.GT_NEIGHBOURS
# ordered pairs of seeds that are not neighbours, the only ones that can both be maxima
RIVAL_PAIRS = [(a, b) for a in range(9) for b in range(9)
               if abs(a // 3 - b // 3) > 1 or abs(a % 3 - b % 3) > 1]


def hexline(value, bits):
    return f"{value:0{(bits + 3) // 4}x}"


def pack(fields):
    """fields: (value, bits) pairs, first pair in the high bits."""
    word = 0
    for value, bits in fields:
        word = word << bits | (int(value) & ((1 << bits) - 1))
    return word


# Seed path

def energy_of(code_row, thresholds, below=0):
    e = codes.decode_energy(np.asarray(code_row, dtype=np.int64))
    return np.where((e > thresholds) & (np.asarray(below) == 0), e, 0).reshape(2, 6, 6)


def to_codes(energy):
    """Codes for a (2, 6, 6) energy map whose values are all representable."""
    flat = np.asarray(energy, dtype=np.int64).reshape(72)
    out = codes.encode_energy(flat)
    if not np.array_equal(codes.decode_energy(out), flat):
        raise ValueError("energy map holds a value the 6+2 code cannot carry")
    return out


class SeedCase:
    def __init__(self):
        self.rows = []  # (codes, tower thresholds, seed threshold, below flags)

    def add(self, code_row, tower_thr=None, seed_thr=0, below=None):
        tower_thr = np.zeros(72, dtype=np.int64) if tower_thr is None else tower_thr
        below = np.zeros(72, dtype=np.int64) if below is None else np.asarray(below, dtype=np.int64)
        self.rows.append((np.asarray(code_row, dtype=np.int64), np.asarray(tower_thr), int(seed_thr), below))


def random_codes(rng, occupancy, max_scale=3):
    m = rng.integers(0, 64, 72)
    s = rng.integers(0, max_scale + 1, 72)
    keep = rng.random(72) < occupancy
    return np.where(keep, s << 6 | m, 0)


def small_map(rng, values, occupancy):
    """A map of few distinct small energies, which makes equal sums common."""
    e = rng.choice(values, size=(2, 6, 6))
    e[rng.random((2, 6, 6)) >= occupancy] = 0
    return e


def seed_cases(rng):
    case = SeedCase()

    # empty, single towers everywhere, full scale
    case.add(np.zeros(72, dtype=np.int64))
    for t in range(72):
        row = np.zeros(72, dtype=np.int64)
        row[t] = 3 << 6 | 63
        case.add(row)
    case.add(np.full(72, 3 << 6 | 63))
    case.add(np.full(72, 1))

    # plateaus: uniform blocks of towers of every size and place
    for _ in range(60):
        e = np.zeros((2, 6, 6), dtype=np.int64)
        r0, c0 = rng.integers(0, 5, 2)
        r1, c1 = r0 + rng.integers(2, 7 - r0), c0 + rng.integers(2, 7 - c0)
        e[rng.integers(0, 2), r0:r1, c0:c1] = rng.choice([1, 4, 16, 63])
        case.add(to_codes(e))

    # ties from maps of few small values
    for _ in range(900):
        e = small_map(rng, [1, 2, 3, 4], rng.uniform(0.1, 0.6))
        case.add(to_codes(e))

    # up to four separated maxima, with equal sums at the top and at the cut
    for _ in range(160):
        e = np.zeros((2, 6, 6), dtype=np.int64)
        d = int(rng.integers(1, 12))
        b_, c_ = d + int(rng.integers(1, 4)), d + int(rng.integers(1, 4))
        a = max(b_, c_) + int(rng.integers(1, 4))
        scale = 4 ** int(rng.integers(0, 4))
        towers = [((1, 1), a), ((1, 3), b_), ((3, 1), c_), ((3, 3), d)]
        for (i, j), value in towers[:rng.integers(2, 5)]:
            e[rng.integers(0, 2), i, j] = value * scale
        case.add(to_codes(e))

    # random occupancy, all scales
    for occupancy in (0.05, 0.2, 0.5, 0.9):
        for _ in range(120):
            case.add(random_codes(rng, occupancy))

    # every ordered pair of rival seeds: energy in the two windows only, at a random scale
    for first, second in RIVAL_PAIRS:
        corners = [seeds.seed_row_col(first), seeds.seed_row_col(second)]
        found = 0
        for _ in range(5000):
            e = np.zeros((2, 6, 6), dtype=np.int64)
            for i, j in corners:
                block = rng.integers(0, 5, (2, 2, 2)) * (rng.random((2, 2, 2)) < 0.6)
                e[:, i:i + 2, j:j + 2] += block
            e *= 4 ** int(rng.integers(0, 4))
            ranked, _ = seeds.find_seeds(e, 0)
            if [pos for pos, _ in ranked] == [first, second]:
                case.add(to_codes(e))
                found += 1
                if found == 4:
                    break

    # physics-like events
    generator = EventGenerator(seed=11)
    for _ in range(150):
        kinds = tuple(rng.choice(["tau", "jet"], size=rng.integers(0, 4)))
        code_row, _ = generator.crossing(kinds=kinds)
        case.add(code_row)

    # tower thresholds: at, below and above the tower energies
    for _ in range(200):
        code_row = random_codes(rng, 0.5, max_scale=rng.integers(0, 4))
        e = codes.decode_energy(code_row)
        pick = rng.integers(0, 3, 72)
        thr = np.where(pick == 0, e, np.where(pick == 1, np.maximum(e - 1, 0), e + rng.integers(0, 50, 72)))
        thr = np.minimum(thr, 4095)
        if rng.random() < 0.2:
            thr = rng.integers(0, 4096, 72)
        case.add(code_row, tower_thr=thr)
        case.add(random_codes(rng, 0.3), tower_thr=thr)

    # seed threshold: at and just below the largest sums
    for _ in range(200):
        code_row = random_codes(rng, rng.uniform(0.05, 0.6))
        S = seeds.sums2x2(energy_of(code_row, 0))
        core = sorted(set(int(v) for v in S[1:4, 1:4].reshape(-1)))
        thr = int(rng.choice(core)) - int(rng.integers(0, 2))
        case.add(code_row, seed_thr=max(0, min(thr, 32767)))
        case.add(np.roll(code_row, 7), seed_thr=max(0, min(thr, 32767)))

    # towers below their pedestal: the demultiplexer flags only scale-0 codes, whose
    # mantissa is then what the subtraction left, so any value
    for _ in range(300):
        code_row = random_codes(rng, rng.uniform(0.2, 0.9), max_scale=int(rng.integers(0, 4)))
        below = ((code_row >> 6) == 0) & (rng.random(72) < rng.uniform(0.1, 0.8))
        thr = None
        if rng.random() < 0.3:
            thr = rng.integers(0, 40, 72)
        case.add(code_row, tower_thr=thr, below=below)
    return case


def seed_expect(case):
    expect, coverage = [], {}

    def count(name):
        coverage[name] = coverage.get(name, 0) + 1

    for code_row, tower_thr, seed_thr, below in case.rows:
        E = energy_of(code_row, tower_thr, below)
        found, overflow = seeds.find_seeds(E, seed_thr)
        S = seeds.sums2x2(E)
        fields = [(int(overflow), 1)]
        for c, (pos, _) in enumerate(found):
            count(f"{('first', 'second')[c]} at {pos}")
        if len(found) == 2:
            count(f"pair {found[0][0]} {found[1][0]}")
        for c in range(2):
            if c < len(found):
                pos, _ = found[c]
                x, sh = network.normalize(network.cut_window(E, pos))
                xword = 0
                for n, v in enumerate(np.asarray(x).reshape(32)):
                    xword |= int(v) << 6 * n
                fields += [(1, 1), (pos, 4), (sh, 3), (xword, 192)]
                count(f"shift {sh}")
            else:
                fields += [(0, 1), (0, 4), (0, 3), (0, 192)]
        expect.append(pack(fields))

        # coverage of the tie rules
        maxima = seeds.local_maxima(S, seed_thr)
        for i in range(1, 4):
            for j in range(1, 4):
                for k, (di, dj) in enumerate(EARLIER + LATER):
                    if S[i][j] > 0 and S[i][j] == S[i + di][j + dj]:
                        count(f"equal neighbour {k}")
                if S[i][j] == seed_thr and S[i][j] > 0:
                    count("sum at seed threshold")
                if S[i][j] == seed_thr + 1:
                    count("sum one above seed threshold")
        plateau = [(i, j) for i in range(1, 4) for j in range(1, 4)
                   if S[i][j] > 0 and any(S[i][j] == S[i + di][j + dj] for di, dj in EARLIER + LATER)]
        if len(plateau) >= 4 and maxima:
            count("plateau with a maximum")
        sums = [s for _, s in maxima]
        if len(sums) >= 2 and sorted(sums, reverse=True)[0] == sorted(sums, reverse=True)[1]:
            count("equal top-two sums")
        if len(sums) >= 3 and sorted(sums, reverse=True)[1] == sorted(sums, reverse=True)[2]:
            count("equal sums at the top-two cut")
        if overflow:
            count("overflow")
        if len(maxima) == 4:
            count("four maxima")
        e_raw = codes.decode_energy(code_row)
        if np.any((e_raw == tower_thr) & (e_raw > 0)):
            count("tower at its threshold")
        if np.any(e_raw == tower_thr + 1):
            count("tower one above its threshold")
        if np.any((below != 0) & (e_raw > tower_thr)):
            count("tower above its threshold but below its pedestal")
    return expect, coverage


SEED_NEEDS = ([f"equal neighbour {k}" for k in range(8)] + [f"shift {s}" for s in range(7)] +
              ["plateau with a maximum", "equal top-two sums", "equal sums at the top-two cut",
               "overflow", "four maxima", "tower at its threshold", "tower one above its threshold",
               "sum at seed threshold", "sum one above seed threshold",
               "tower above its threshold but below its pedestal"] +
              [f"first at {p}" for p in range(9)] +
              # position 4 neighbours every other seed, so it is never second
              [f"second at {p}" for p in range(9) if p != 4] +
              [f"pair {a} {b}" for a, b in RIVAL_PAIRS])


def write_seed(folder, rng):
    case = seed_cases(rng)
    expect, coverage = seed_expect(case)
    missing = [name for name in SEED_NEEDS if coverage.get(name, 0) < 3]
    if missing:
        sys.exit(f"gen_vectors: seed cases do not cover {missing}")
    n = len(case.rows)
    bank = rng.integers(0, 2, n)
    # a crossing is checked when the next one keeps its thresholds (stage 3 may see them)
    check = [1] * n
    for k in range(n - 1):
        a, b = case.rows[k], case.rows[k + 1]
        if a[2] != b[2] or not np.array_equal(a[1], b[1]):
            check[k] = 0
    with open(os.path.join(folder, "codes.hex"), "w") as f:
        for code_row, _, _, _ in case.rows:
            f.write(hexline(pack((int(c), 8) for c in reversed(code_row)), 576) + "\n")
    with open(os.path.join(folder, "below.hex"), "w") as f:
        for _, _, _, below in case.rows:
            f.write(hexline(pack((int(v), 1) for v in reversed(below)), 72) + "\n")
    with open(os.path.join(folder, "tower_thr.hex"), "w") as f:
        for _, thr, _, _ in case.rows:
            f.write(hexline(pack((int(v), 12) for v in reversed(thr)), 864) + "\n")
    with open(os.path.join(folder, "misc.hex"), "w") as f:
        for k, (_, _, seed_thr, _) in enumerate(case.rows):
            f.write(hexline(pack([(check[k], 1), (bank[k], 1), (seed_thr, 15)]), 17) + "\n")
    with open(os.path.join(folder, "expect.hex"), "w") as f:
        for word in expect:
            f.write(hexline(word, 401) + "\n")
    with open(os.path.join(folder, "count.txt"), "w") as f:
        f.write(f"{n}\n")
    with open(os.path.join(folder, "coverage.txt"), "w") as f:
        for name in SEED_NEEDS:
            f.write(f"{name}: {coverage.get(name, 0)}\n")
    return n


# Calibration and framing

def random_params(rng):
    p = ParameterSet()
    p.thr = rng.integers(-32768, 32768, 3)
    p.cal = rng.integers(0, 4096, 3)
    if rng.random() < 0.3:
        p.cal = rng.choice([0, 1, 255, 256, 257, 4095], 3)
    if rng.random() < 0.3:
        p.thr = rng.choice([-32768, -1, 0, 1, 32767], 3)
    return p


def calib_rows(rng):
    """(results, overflow, bcn) per crossing; a result is None or (pos, bank, sh, yid, ye)."""
    rows = []
    edge = [-131072, -65536, -32769, -32768, -1, 0, 1, 255, 256, 32767, 32768, 65535, 65536,
            131071]
    for n in range(3000):
        results = []
        for _ in range(2):
            if rng.random() < 0.15:
                results.append(None)
                continue
            pos = int(rng.integers(0, 9))
            bank = int(rng.integers(0, 2))
            sh = int(rng.integers(0, 7))
            if rng.random() < 0.3:
                yid, ye = (int(v) for v in rng.choice(edge, 2))
            else:
                yid = int(rng.integers(-131072, 131072))
                ye = int(rng.integers(-2000, 70000)) >> int(rng.integers(0, 8))
            results.append((pos, bank, sh, yid, ye))
        rows.append((results, int(rng.random() < 0.2), int(rng.integers(0, ORBIT))))
    return rows


def calib_frame_words(results, overflow, bcn, banks):
    cands = []
    for r in results:
        if r is None:
            cands.append(None)
            continue
        pos, bank, sh, yid, ye = r
        p = banks[bank]
        _, code8 = network.calibrate(ye, sh, pos // 3, p)
        cands.append((pos, code8, network.id_bits(yid, p)))
    words = frames.output_words(frames.output_payload(cands, overflow, bcn))
    return pack((w, 10) for w in reversed(words))


def write_calib(folder, rng):
    rows = calib_rows(rng)
    n = len(rows)
    # parameter sets change every 200 crossings; a crossing is checked when the sets
    # are the same from two crossings before it to two after
    sets = []
    current = [random_params(rng), random_params(rng)]
    for k in range(n):
        if k % 200 == 0 and k:
            current = [random_params(rng), random_params(rng)]
        sets.append(current)
    with open(os.path.join(folder, "results.hex"), "w") as f:
        for results, overflow, bcn in rows:
            fields = []
            for r in results:
                if r is None:
                    fields += [(0, 1), (0, 4), (0, 1), (0, 3), (0, 18), (0, 18)]
                else:
                    pos, bank, sh, yid, ye = r
                    fields += [(1, 1), (pos, 4), (bank, 1), (sh, 3), (yid, 18), (ye, 18)]
            fields += [(overflow, 1), (bcn, 12)]
            f.write(hexline(pack(fields), 2 * 45 + 13) + "\n")
    with open(os.path.join(folder, "params.hex"), "w") as f:
        for k in range(n):
            fields = []
            for bank in (1, 0):
                p = sets[k][bank]
                fields += [(int(v), 16) for v in reversed(p.thr)]
            for bank in (1, 0):
                p = sets[k][bank]
                fields += [(int(v), 12) for v in reversed(p.cal)]
            f.write(hexline(pack(fields), 96 + 72) + "\n")
    with open(os.path.join(folder, "expect.hex"), "w") as f:
        for k, (results, overflow, bcn) in enumerate(rows):
            checked = all(sets[m] is sets[k] for m in range(max(0, k - 2), min(n, k + 3)))
            word = calib_frame_words(results, overflow, bcn, sets[k])
            f.write(hexline(pack([(int(checked), 1), (word, 40)]), 41) + "\n")
    with open(os.path.join(folder, "idle.hex"), "w") as f:
        f.write(hexline(pack((w, 10) for w in reversed(frames.idle_words())), 40) + "\n")
    with open(os.path.join(folder, "count.txt"), "w") as f:
        f.write(f"{n}\n")
    return n


# Demultiplexer and pile-up level

def pileup_rows(rng, n):
    """Words, ok flags and per-crossing settings (level, edges, enable, bank)."""
    towers = np.zeros((n, 72), dtype=np.int64)
    for k in range(n):
        occupancy = rng.choice([0.02, 0.1, 0.3, 0.6])
        max_scale = int(rng.choice([0, 0, 1, 3]))
        towers[k] = random_codes(rng, occupancy, max_scale)
    # the upstream peak finder never sends a tower twice running
    for k in range(1, n):
        towers[k][towers[k - 1] != 0] = 0
    words = encode_links(towers)
    ok = np.ones(words.shape, dtype=bool)
    spoil = rng.random(words.shape) < 0.01
    words[spoil] ^= 1 << rng.integers(0, 10, words.shape)[spoil]
    ok[rng.random(words.shape) < 0.01] = False
    settings = []
    for k in range(n):
        if k % 60 == 0:
            word_level = int(rng.integers(0, 64)) if rng.random() < 0.3 else int(rng.integers(0, 6))
            edges = sorted(rng.integers(0, 37, 7)) if rng.random() < 0.7 else list(rng.integers(0, 64, 7))
            if rng.random() < 0.2:
                edges = [0] * 7 if rng.random() < 0.5 else [63] * 7
        enable = int(rng.random() < 0.8)
        bank = int(rng.integers(0, 2))
        settings.append((word_level, [int(e) for e in edges], enable, bank))
    return words, ok, settings


def write_pileup(folder, rng):
    n = 2000
    words, ok, settings = pileup_rows(rng, n + 1)
    tables = rng.integers(0, 16, (2, 8, 2, 6))
    tables[0, 0] = 0
    tables[1, 7] = 15
    raw, _ = decode_links(words, ok)
    with open(os.path.join(folder, "table.hex"), "w") as f:
        for bank in range(2):
            for w, value in enumerate(pack_pedestals(tables[bank])):
                f.write(hexline(pack([(bank, 1), (w // 3, 3), (w % 3, 2), (int(value), 16)]), 22) + "\n")
    with open(os.path.join(folder, "words.hex"), "w") as f:
        for k in range(n):
            word_level, edges, enable, bank = settings[k]
            fields = [(bank, 1), (enable, 1), (word_level, 6)] + [(e, 6) for e in reversed(edges)]
            fields += [(int(v), 1) for v in reversed(ok[k])] + [(int(v), 10) for v in reversed(words[k])]
            f.write(hexline(pack(fields), 8 + 42 + 36 + 360) + "\n")
    # the bin table follows new edges within 64 array cycles, 26 crossings, also the
    # first edges after the testbench's zeros
    settled = 27
    coverage = {}
    with open(os.path.join(folder, "expect.hex"), "w") as f:
        for k in range(n):
            word_level, edges, enable, bank = settings[k]
            if k > 0 and edges != settings[k - 1][1]:
                settled = k + 27
            checked = int(k >= settled)
            count = int(pileup.level(words[k], ok[k], word_level))
            b = int(pileup.level_bin(count, edges))
            ped = tables[bank][b] if enable else np.zeros((2, 6), dtype=np.int64)
            flat = ped[pileup.TOWER_LAYER, pileup.TOWER_ROW]
            sub = pileup.subtract(raw[k], flat)
            for name, hit in (("bin 0", b == 0), ("bin 7", b == 7), ("middle bin", 0 < b < 7),
                              ("level at an edge", count in edges), ("level one below an edge", count + 1 in edges),
                              ("subtraction off", not enable),
                              ("tower cleared", np.any((raw[k] != 0) & (sub == 0))),
                              ("tower reduced", np.any((sub != 0) & (sub != raw[k]))),
                              ("scale above 0 kept", np.any((raw[k] >> 6 != 0) & (flat > 0)))):
                coverage[name] = coverage.get(name, 0) + int(bool(hit))
            fields = [(checked, 1), (bank, 1), (b, 3), (count, 6)]
            fields += [(int(v), 4) for v in reversed(ped.reshape(12))] + [(int(v), 8) for v in reversed(sub)]
            f.write(hexline(pack(fields), 11 + 48 + 576) + "\n")
    missing = [name for name, hits in coverage.items() if hits < 3]
    if missing or len(coverage) < 9:
        sys.exit(f"gen_vectors: pile-up cases do not cover {missing}")
    with open(os.path.join(folder, "count.txt"), "w") as f:
        f.write(f"{n}\n")
    with open(os.path.join(folder, "coverage.txt"), "w") as f:
        for name, hits in coverage.items():
            f.write(f"{name}: {hits}\n")
    return n


def corrupt(path, every):
    """Flip the lowest bit of every so many expected words, for the negative runs."""
    with open(path) as f:
        lines = f.read().split()
    for k in range(every // 2, len(lines), every):
        width = len(lines[k])
        lines[k] = f"{int(lines[k], 16) ^ 1:0{width}x}"
    with open(path, "w") as f:
        f.write("\n".join(lines) + "\n")


def main():
    ap = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    ap.add_argument("kind", choices=["seed", "calib", "pileup", "corrupt"],
                    help="seed: codes, thresholds and expected windows of seed_path; "
                         "calib: lane results, parameters and expected frames of calib_frame; "
                         "pileup: link words, settings and expected towers, level and bin of the "
                         "demultiplexer with the pile-up level; "
                         "corrupt: spoil an expected file for a negative run")
    ap.add_argument("folder", help="output folder, or the file to corrupt")
    ap.add_argument("--seed", type=int, default=1)
    ap.add_argument("--every", type=int, default=100, help="corrupt: flip a bit in every so many lines")
    args = ap.parse_args()
    if args.kind == "corrupt":
        corrupt(args.folder, args.every)
        return
    os.makedirs(args.folder, exist_ok=True)
    rng = np.random.default_rng(args.seed)
    n = {"seed": write_seed, "calib": write_calib, "pileup": write_pileup}[args.kind](args.folder, rng)
    print(f"{args.kind}: {n} crossings in {args.folder}")


if __name__ == "__main__":
    main()
