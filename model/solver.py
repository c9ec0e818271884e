"""Triangular solver of the combiner, bit for bit as in the specification
(sections Solver and weight load, and Arithmetic: Solver)."""

from arith import ZERO, fadd, fix, fmul, fsub, is_zero, isqrt, norm, to_float

ANTENNAS = 8
BEAMS = 4
SHIFT_ADDRESS = 8


def element_index(row, column):
    """Position of R(row, column), 0-based with row <= column, in the copy."""
    return 8 * row - row * (row - 1) // 2 + column - row


def signed(value, width):
    value &= (1 << width) - 1
    return value - (1 << width) if value >> (width - 1) else value


def unpack_element(word):
    """Copy word {imag[17:0], real[17:0]} to a pair of integers."""
    return signed(word, 18), signed(word >> 18, 18)


def unpack_recip(word):
    """Reciprocal word {E[7:0], M[16:0]} to a float."""
    m = word & 0x1FFFF
    e = signed(word >> 17, 8)
    return (0, m, e) if m else ZERO


def q15_float(x):
    return norm(1 if x < 0 else 0, abs(x), -15)


def steering_floats(word):
    """Codebook word {a_q, a_i} to the (real, imag) floats of a."""
    return q15_float(signed(word, 16)), q15_float(signed(word >> 16, 16))


def solve_beam(elements, recips, steering, out_shift):
    """Weights of one beam.

    elements: 36 pairs (real, imag) of integers in copy order.
    recips: eight floats d_i.
    steering: eight codebook words {a_q, a_i}.
    Returns the eight weight words {w_q, w_i}, the shift s, the flag
    shift_limit and the block exponent e."""
    r = [[None] * ANTENNAS for _ in range(ANTENNAS)]
    for row in range(ANTENNAS):
        for column in range(row, ANTENNAS):
            real, imag = elements[element_index(row, column)]
            r[row][column] = (to_float(real), to_float(imag))

    a = [steering_floats(word) for word in steering]

    # forward, R^H u = a
    u = [None] * ANTENNAS
    for i in range(ANTENNAS):
        acc_r, acc_i = a[i]
        for k in range(i):
            rr, ri = r[k][i]
            ur, ui = u[k]
            acc_r = fsub(acc_r, fmul(rr, ur))
            acc_r = fsub(acc_r, fmul(ri, ui))
            acc_i = fsub(acc_i, fmul(rr, ui))
            acc_i = fadd(acc_i, fmul(ri, ur))
        u[i] = (fmul(acc_r, recips[i]), fmul(acc_i, recips[i]))

    # back, R w = u
    w = [None] * ANTENNAS
    for i in reversed(range(ANTENNAS)):
        acc_r, acc_i = u[i]
        for k in range(i + 1, ANTENNAS):
            rr, ri = r[i][k]
            wr, wi = w[k]
            acc_r = fsub(acc_r, fmul(rr, wr))
            acc_r = fadd(acc_r, fmul(ri, wi))
            acc_i = fsub(acc_i, fmul(rr, wi))
            acc_i = fsub(acc_i, fmul(ri, wr))
        w[i] = (fmul(acc_r, recips[i]), fmul(acc_i, recips[i]))

    # norm and scale by 1 / ||u||^2
    n = ZERO
    for ur, ui in u:
        n = fadd(n, fmul(ur, ur))
        n = fadd(n, fmul(ui, ui))
    if is_zero(n):
        g = ZERO
    else:
        y = isqrt(n)
        g = fmul(y, y)
    w = [(fmul(wr, g), fmul(wi, g)) for wr, wi in w]

    # block exponent
    exponents = [part[2] + 17 for pair in w for part in pair if not is_zero(part)]
    if exponents:
        e = max(max(exponents), out_shift - 31)
    else:
        e = 0
    shift = out_shift - e
    shift_limit = shift < 0
    if shift_limit:
        shift = 0

    # conjugate and fix to Q1.15
    words = []
    for wr, wi in w:
        w_i = fix(wr, 15 - e, 16)
        w_q = fix((wi[0] ^ 1, wi[1], wi[2]), 15 - e, 16)
        words.append(((w_q & 0xFFFF) << 16) | (w_i & 0xFFFF))
    return words, shift, shift_limit, e


def solve(copy_words, recip_words, codebook, beam_dir, out_shift, symbol):
    """Whole solve of four beams as the solver performs it.

    copy_words: 36 copy words {imag[17:0], real[17:0]}.
    recip_words: eight reciprocal words {E[7:0], M[16:0]}.
    codebook: 256 words, address {direction[4:0], antenna[2:0]}.
    beam_dir: four directions. out_shift: OUT_SHIFT. symbol: 3-bit index of
    this solve for the weights SRAM.
    Returns a dict with the weight-load bus words (beam, address, data) in
    bus order, the weights SRAM writes (address, data) in order, the codebook
    addresses read, the shifts, the shift-limit beams and the beam_shift
    port value (5 bits a beam)."""
    elements = [unpack_element(word) for word in copy_words]
    recips = [unpack_recip(word) for word in recip_words]
    bus = []
    writes = []
    reads = []
    shifts = []
    limits = []
    for beam in range(BEAMS):
        addresses = [(beam_dir[beam] << 3) | antenna for antenna in range(ANTENNAS)]
        reads.extend(addresses)
        steering = [codebook[address] for address in addresses]
        words, shift, limit, _ = solve_beam(elements, recips, steering, out_shift)
        for antenna, word in enumerate(words):
            bus.append((beam, antenna, word))
            writes.append((((symbol & 7) << 5) | (beam << 3) | antenna, word))
        bus.append((beam, SHIFT_ADDRESS, shift))
        shifts.append(shift)
        if limit:
            limits.append(beam)
    beam_shift = sum(shift << (5 * beam) for beam, shift in enumerate(shifts))
    return {
        "bus": bus,
        "writes": writes,
        "reads": reads,
        "shifts": shifts,
        "limits": limits,
        "beam_shift": beam_shift,
    }


if __name__ == "__main__":
    import random

    import numpy as np

    rng = random.Random(7)
    load = 256
    for trial in range(20):
        # factor of L^2 I plus a window of random snapshots, element units
        x = np.array([[complex(2 * rng.randrange(-2048, 2048), 2 * rng.randrange(-2048, 2048))
                       for _ in range(ANTENNAS)] for _ in range(64)])
        upper = np.linalg.cholesky(load * load * np.eye(ANTENNAS) + x.conj().T @ x).conj().T
        elements = [None] * 36
        exact = np.zeros((ANTENNAS, ANTENNAS), complex)
        for row in range(ANTENNAS):
            for column in range(row, ANTENNAS):
                v = upper[row, column]
                real = int(round(v.real))
                imag = int(round(v.imag)) if column > row else 0
                elements[element_index(row, column)] = (real, imag)
                exact[row, column] = complex(real, imag)
        recips = [isqrt(to_float(elements[element_index(i, i)][0] ** 2)) for i in range(ANTENNAS)]
        a = [complex(rng.uniform(-0.7, 0.7), rng.uniform(-0.7, 0.7)) for _ in range(ANTENNAS)]
        steering = [((int(round(v.imag * 32768)) & 0xFFFF) << 16) | (int(round(v.real * 32768)) & 0xFFFF)
                    for v in a]
        words, shift, limit, e = solve_beam(elements, recips, steering, 15)

        # against the MVDR weight in double precision
        quantized = np.array([complex(signed(w, 16), signed(w >> 16, 16)) for w in steering]) / 32768
        u = np.linalg.solve(exact.conj().T, quantized)
        w = np.linalg.solve(exact, u) / np.vdot(u, u).real
        got = np.array([complex(signed(v, 16), -signed(v >> 16, 16)) for v in words]) * 2.0 ** e / 32768
        error = np.max(np.abs(got - w)) / np.max(np.abs(w))
        assert not limit and shift == 15 - e
        assert error < 2.0 ** -11, (trial, error)

    words, shift, limit, e = solve_beam(elements, recips, [0] * ANTENNAS, 15)
    assert words == [0] * ANTENNAS and shift == 15 and not limit and e == 0
    print("solver: all checks passed")
