"""Plain rewrites of the data-format rules, used only to build expected values."""


def parity_bit(value, width=9):
    return bin(value & ((1 << width) - 1)).count("1") & 1


def link_word(code, flag):
    data = (code & 0xFF) | (flag & 1) << 8
    return data | parity_bit(data) << 9


def peak_rule(values):
    """Zero every value that follows a non-zero value of the same tower."""
    out = []
    for value in values:
        out.append(0 if out and out[-1] != 0 else value)
    return out


def mux_words(A, B):
    words = []
    for n in range(len(A)):
        after_a = n > 0 and A[n - 1] != 0
        if A[n] != 0:
            words.append(link_word(A[n], 0))
        elif after_a and B[n - 1] != 0:
            words.append(link_word(B[n - 1], 1))
        elif after_a:
            words.append(link_word(B[n], 0))
        elif B[n] != 0:
            words.append(link_word(B[n], 1))
        else:
            words.append(link_word(0, 0))
    return words


def demux_words(words):
    """Towers per the decoder table. The B of the last crossing is 0 when it waits for a
    word that is not there."""
    A = [0] * len(words)
    B = [0] * len(words)
    bad = [parity_bit(w, 10) != 0 for w in words]
    context = False
    for n, word in enumerate(words):
        code, flag = (0, 0) if bad[n] else (word & 0xFF, word >> 8 & 1)
        if context:
            if flag:
                B[n - 1] = code
            else:
                B[n] = code
        elif flag:
            B[n] = code
        else:
            A[n] = code
        context = not context and not flag and code != 0
    return A, B, bad


def decode_code(code):
    return (code & 63) * 4 ** (code >> 6 & 3)


def encode_code(energy):
    if energy < 64:
        return energy
    if energy < 256:
        return 1 << 6 | energy >> 2
    if energy < 1024:
        return 2 << 6 | energy >> 4
    return 3 << 6 | min(63, energy >> 6)


def payload_words(payload):
    return [link_word(payload >> 9 * p & 0xFF, payload >> (9 * p + 8) & 1) for p in range(4)]


def pileup_level(words, word_level, ok=None):
    """Words of one crossing with good parity and a code above the 6-bit word level."""
    count = 0
    for n, word in enumerate(words):
        usable = (ok is None or ok[n]) and parity_bit(word, 10) == 0
        count += usable and (word & 0xFF) > (word_level & 63)
    return count


def pileup_bin(count, edges):
    return sum(count >= (edge & 63) for edge in edges)


def subtract_code(code, pedestal):
    scale, mantissa = code >> 6 & 3, code & 63
    if scale == 0:
        mantissa -= pedestal
    return scale << 6 | mantissa if mantissa > 0 else 0
