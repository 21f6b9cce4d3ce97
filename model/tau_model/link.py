"""Input link words, paired-tower multiplexing and framing."""
import numpy as np

NLINKS = 36


def parity(word9):
    w = np.asarray(word9, dtype=np.int64) & 0x1FF
    p = np.zeros_like(w)
    for bit in range(9):
        p ^= (w >> bit) & 1
    return int(p) if np.ndim(word9) == 0 else p


def make_word(code8, flag):
    w = (np.asarray(code8, dtype=np.int64) & 0xFF) | (np.asarray(flag, dtype=np.int64) & 1) << 8
    w = w | parity(w) << 9
    return int(w) if np.ndim(w) == 0 else w


def link_towers(n):
    layer, row, pair = n // 18, (n % 18) // 3, n % 3
    return (layer, row, 2 * pair), (layer, row, 2 * pair + 1)


def _flat(tower):
    layer, row, col = tower
    return 36 * layer + 6 * row + col


# flat tower index of tower A and tower B of every link
LINK_A = np.array([_flat(link_towers(n)[0]) for n in range(NLINKS)])
LINK_B = np.array([_flat(link_towers(n)[1]) for n in range(NLINKS)])


def mux_encode(A, B):
    """Word per crossing; A and B have shape (ncross, ...) and are encoded independently
    along the trailing axes."""
    A = np.asarray(A, dtype=np.int64)
    B = np.asarray(B, dtype=np.int64)
    words = np.zeros(A.shape, dtype=np.int64)
    after_a = np.zeros(A.shape[1:], dtype=bool)
    previous_b = np.zeros(A.shape[1:], dtype=np.int64)
    for n in range(A.shape[0]):
        a, b = A[n], B[n]
        a_word = a != 0
        after = ~a_word & after_a
        late_b = after & (previous_b != 0)
        code = np.where(a_word, a, np.where(late_b, previous_b, b))
        flag = np.where(a_word, 0, np.where(after, late_b, b != 0))
        words[n] = make_word(code, flag)
        after_a, previous_b = a_word, b
    return words


def mux_decode(words, ok=None):
    """Towers (A, B) of every crossing and the parity error of every word. The B of the
    last crossing needs the next word, so it is taken as zero when that word is missing.
    A word without ok (a frame the receiver wrote invalid) decodes as a word with a parity
    error does, but is not counted as one."""
    words = np.asarray(words, dtype=np.int64)
    ok = np.ones(words.shape, dtype=bool) if ok is None else np.asarray(ok, dtype=bool)
    bad = ok & (parity(words & 0x1FF) != (words >> 9) & 1)
    code = np.where(bad | ~ok, 0, words & 0xFF)
    flag = np.where(bad | ~ok, 0, (words >> 8) & 1)
    A = np.zeros(words.shape, dtype=np.int64)
    B = np.zeros(words.shape, dtype=np.int64)
    context = np.zeros(words.shape[1:], dtype=bool)
    for n in range(words.shape[0]):
        c, f = code[n], flag[n]
        if n > 0:
            B[n - 1] = np.where(context & (f == 1), c, B[n - 1])
        a_word = ~context & (f == 0) & (c != 0)
        A[n] = np.where(a_word, c, 0)
        B[n] = np.where(context, np.where(f == 0, c, 0), np.where(f == 1, c, 0))
        context = a_word
    return A, B, bad


def frame_bits(word10):
    return [1] + [(int(word10) >> bit) & 1 for bit in range(10)] + [0]
