"""Beam arithmetic of one partition, bit for bit as in the specification
(section Partition pipeline)."""

from arith import sat

ANTENNAS = 8
BEATS = 4
SAMPLE_BITS = 12


def signed(value, width):
    value &= (1 << width) - 1
    return value - (1 << width) if value >> (width - 1) else value


def pack_vector(samples):
    """Eight (i, q) pairs to the 192-bit vector {q[7], i[7], ..., q[0], i[0]}.
    Beat k on samp_data is bits 48k+47 to 48k of it."""
    vector = 0
    mask = (1 << SAMPLE_BITS) - 1
    for antenna, (i, q) in enumerate(samples):
        vector |= (i & mask) << (24 * antenna)
        vector |= (q & mask) << (24 * antenna + 12)
    return vector


def unpack_vector(vector):
    return [(signed(vector >> (24 * antenna), 12), signed(vector >> (24 * antenna + 12), 12))
            for antenna in range(ANTENNAS)]


def beats(vector):
    return [(vector >> (48 * beat)) & ((1 << 48) - 1) for beat in range(BEATS)]


def weight_parts(word):
    """Weight word {w_q, w_i} to (w_i, w_q)."""
    return signed(word, 16), signed(word >> 16, 16)


def accumulate(samples, weights):
    """Exact sums of w[a] x[a] over the antennas, without conjugation."""
    acc_i = 0
    acc_q = 0
    for (x_i, x_q), word in zip(samples, weights):
        w_i, w_q = weight_parts(word)
        acc_i += w_i * x_i - w_q * x_q
        acc_q += w_i * x_q + w_q * x_i
    return acc_i, acc_q


def round_shift(acc, shift):
    if shift > 0:
        acc += 1 << (shift - 1)
    return sat(acc >> shift, 16)


def beam_sample(samples, weights, shift):
    """Beam sample of one vector as the word {y_q, y_i}."""
    acc_i, acc_q = accumulate(samples, weights)
    y_i = round_shift(acc_i, shift)
    y_q = round_shift(acc_q, shift)
    return ((y_q & 0xFFFF) << 16) | (y_i & 0xFFFF)


def beam_words(samples, banks):
    """Beam output word of all four partitions, beam b at bits 32b+31 to 32b.
    banks: four (weights, shift) pairs."""
    word = 0
    for beam, (weights, shift) in enumerate(banks):
        word |= beam_sample(samples, weights, shift) << (32 * beam)
    return word


if __name__ == "__main__":
    ones = [(1, 0)] * ANTENNAS
    unit = [0x00007FFF] * ANTENNAS
    assert beam_sample(ones, unit, 0) == 32767
    assert beam_sample(ones, unit, 15) == 8
    assert beam_sample([(-2048, -2048)] * ANTENNAS, [0x80008000] * ANTENNAS, 0) == 0x7FFF0000
    assert beam_sample([(3, 0)] * ANTENNAS, [0x00000001] * ANTENNAS, 4) == 2
    assert beam_sample([(-3, 0)] * ANTENNAS, [0x00000001] * ANTENNAS, 4) == 0xFFFF & -1
    vector = pack_vector([(a - 4, 100 * a - 2048) for a in range(ANTENNAS)])
    assert unpack_vector(vector) == [(a - 4, 100 * a - 2048) for a in range(ANTENNAS)]
    print("beam: all checks passed")
