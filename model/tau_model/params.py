"""Network parameter set with its pedestal table, and its 360-word form."""
import numpy as np

NWORDS = 360
NETWORK_WORDS = 336

# name, shape, first word, bits, signed
LAYOUT = (
    ("wc", (6, 2, 2, 2), 0, 6, True),
    ("bc", (6,), 48, 16, True),
    ("wd", (10, 24), 54, 6, True),
    ("bd", (10,), 294, 16, True),
    ("wi", (10,), 304, 6, True),
    ("bi", (), 314, 16, True),
    ("we", (10,), 315, 6, True),
    ("be", (), 325, 16, True),
    ("thr", (3,), 326, 16, True),
    ("cal", (3,), 329, 12, False),
)

# Pedestals ped[b][l][i] are packed four to a word, three words per bin: word
# PEDESTAL_FIRST + 3 b + k holds index x = 6 l + i = 4 k + q in bits 4q+3 to 4q.
PEDESTAL_FIRST = 336
PEDESTAL_SHAPE = (8, 2, 6)
PEDESTAL_BITS = 4
PEDESTAL_MAX = (1 << PEDESTAL_BITS) - 1


def _field(words, bits, signed):
    value = np.asarray(words, dtype=np.int64) & ((1 << bits) - 1)
    if signed:
        value = np.where(value >= 1 << (bits - 1), value - (1 << bits), value)
    return value


def pedestal_place(b, l, i):
    """Word and lowest bit of pedestal ped[b][l][i]."""
    x = 6 * l + i
    return PEDESTAL_FIRST + 3 * b + x // 4, 4 * (x % 4)


def unpack_pedestals(words):
    ped = np.zeros(PEDESTAL_SHAPE, dtype=np.int64)
    for b, l, i in np.ndindex(*PEDESTAL_SHAPE):
        word, low = pedestal_place(b, l, i)
        ped[b, l, i] = (int(words[word]) >> low) & PEDESTAL_MAX
    return ped


def pack_pedestals(ped):
    words = np.zeros(NWORDS - PEDESTAL_FIRST, dtype=np.int64)
    for b, l, i in np.ndindex(*PEDESTAL_SHAPE):
        word, low = pedestal_place(b, l, i)
        words[word - PEDESTAL_FIRST] |= int(ped[b, l, i]) << low
    return words


def padded(words):
    """A release 1.1 set, 336 words or already padded, as 360 words with zero pedestals."""
    words = [int(w) for w in words]
    if len(words) == NWORDS and not any(words[NETWORK_WORDS:]):
        return words
    if len(words) != NETWORK_WORDS:
        raise ValueError(f"a release 1.1 set has {NETWORK_WORDS} words and no pedestals")
    return words + [0] * (NWORDS - NETWORK_WORDS)


class ParameterSet:
    def __init__(self, ped=None, **arrays):
        for name, shape, _, _, _ in LAYOUT:
            value = np.asarray(arrays.pop(name, np.zeros(shape)), dtype=np.int64)
            setattr(self, name, value.reshape(shape).copy())
        if arrays:
            raise TypeError(f"unknown parameters {sorted(arrays)}")
        self.ped = (np.zeros(PEDESTAL_SHAPE, dtype=np.int64) if ped is None
                    else np.asarray(ped, dtype=np.int64).reshape(PEDESTAL_SHAPE).copy())

    @classmethod
    def from_words(cls, words):
        words = np.asarray(list(words), dtype=np.int64)
        if words.shape != (NWORDS,):
            raise ValueError(f"a parameter set has {NWORDS} words, got {words.size}")
        arrays = {}
        for name, shape, first, bits, signed in LAYOUT:
            size = int(np.prod(shape, dtype=np.int64))
            arrays[name] = _field(words[first:first + size], bits, signed).reshape(shape)
        return cls(ped=unpack_pedestals(words), **arrays)

    def to_words(self):
        words = np.zeros(NWORDS, dtype=np.int64)
        for name, shape, first, bits, signed in LAYOUT:
            value = getattr(self, name).reshape(-1)
            low, high = (-(1 << (bits - 1)), (1 << (bits - 1)) - 1) if signed else (0, (1 << bits) - 1)
            if value.min(initial=0) < low or value.max(initial=0) > high:
                raise ValueError(f"{name} does not fit {bits} bits")
            words[first:first + value.size] = value & 0xFFFF
        if self.ped.min() < 0 or self.ped.max() > PEDESTAL_MAX:
            raise ValueError(f"ped does not fit {PEDESTAL_BITS} bits")
        words[PEDESTAL_FIRST:] = pack_pedestals(self.ped)
        return [int(w) for w in words]

    @classmethod
    def load(cls, path):
        return cls.from_words(read_words(path))

    def save(self, path, header=None):
        save(self, path, header)

    def copy(self):
        return ParameterSet(ped=self.ped, **{name: getattr(self, name) for name, *_ in LAYOUT})

    def __eq__(self, other):
        return isinstance(other, ParameterSet) and self.to_words() == other.to_words()


def read_words(path):
    words = []
    with open(path) as f:
        for line in f:
            line = line.strip()
            if line and not line.startswith(("#", "//")):
                words.append(int(line, 16))
    return words


def load(path):
    return ParameterSet.from_words(read_words(path))


def save(params, path, header=None):
    with open(path, "w") as f:
        if header:
            f.write(f"# {header}\n")
        f.writelines(f"{w:04x}\n" for w in params.to_words())
