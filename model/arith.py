"""Scalar arithmetic of the combiner, bit for bit as in the specification
(section Arithmetic). Floats are (sgn, M, E) tuples of plain integers."""

import math

M_BITS = 17
E_MAX = 127
E_MIN = -128
GUARD = 20

ZERO = (0, 0, 0)


def rnd(x, k):
    if k > 0:
        return (x + (1 << (k - 1))) >> k
    return x << -k


def sat(x, width):
    high = (1 << (width - 1)) - 1
    low = -(1 << (width - 1))
    return max(low, min(high, x))


def satu(x, width):
    return max(0, min((1 << width) - 1, x))


def norm(sgn, x, e):
    if x == 0:
        return ZERO
    shift = x.bit_length() - M_BITS
    if shift > 0:
        m = rnd(x, shift)
        e += shift
        if m == 1 << M_BITS:
            m = 1 << (M_BITS - 1)
            e += 1
    else:
        m = x << -shift
        e += shift
    if e > E_MAX:
        return (sgn, (1 << M_BITS) - 1, E_MAX)
    if e < E_MIN:
        return ZERO
    return (sgn, m, e)


def is_zero(f):
    return f[1] == 0


def fmul(a, b):
    if is_zero(a) or is_zero(b):
        return ZERO
    return norm(a[0] ^ b[0], a[1] * b[1], a[2] + b[2])


def fadd(a, b):
    if is_zero(a):
        return b
    if is_zero(b):
        return a
    if a[2] >= b[2]:
        p, q = a, b
    else:
        p, q = b, a
    d = p[2] - q[2]
    big = p[1] << GUARD
    small = 0 if d > 2 * GUARD else (q[1] << GUARD) >> d
    e = p[2] - GUARD
    if p[0] == q[0]:
        return norm(p[0], big + small, e)
    if big >= small:
        return norm(p[0], big - small, e)
    return norm(q[0], small - big, e)


def fsub(a, b):
    return fadd(a, (b[0] ^ 1, b[1], b[2]))


def to_float(x):
    return norm(1 if x < 0 else 0, abs(x), 0)


def fix(f, frac, width):
    sgn, m, e = f
    mag = min(rnd(m, -(e + frac)), (1 << (width - 1)) - 1)
    return -mag if sgn else mag


def seed(n):
    """Seed for table index n (32 to 127): floor(2^17 / sqrt((n + 0.5) / 32) + 0.5),
    computed exactly as floor((floor(2^21 / sqrt(2n + 1)) + 1) / 2)."""
    return (math.isqrt((1 << 42) // (2 * n + 1)) + 1) >> 1


SEED_TABLE = [seed(n) for n in range(32, 128)]


def isqrt_steps(f):
    """Inverse square root of a positive float, returning the result and the
    intermediate values (n, y0, q, p, h, y1) for hardware checks."""
    sgn, m, e = f
    assert sgn == 0 and m != 0
    if e & 1:
        z = 2 * m
        e_even = e - 1
    else:
        z = m
        e_even = e
    n = z >> 11
    y0 = SEED_TABLE[n - 32]
    q = rnd(y0 * y0, 17)
    p = rnd(z * q, 16)
    h = 3 * (1 << 17) - p
    y1 = rnd(y0 * h, 18)
    result = norm(0, y1, -17 - (e_even + 16) // 2)
    return result, (n, y0, q, p, h, y1)


def isqrt(f):
    return isqrt_steps(f)[0]


def to_real(f):
    sgn, m, e = f
    return (-1.0 if sgn else 1.0) * math.ldexp(m, e)


if __name__ == "__main__":
    assert rnd(5, 1) == 3
    assert rnd(-5, 1) == -2
    assert rnd(-6, 2) == -1
    assert rnd(3, -2) == 12
    assert sat(200000, 18) == 131071
    assert sat(-200000, 18) == -131072
    assert satu(-3, 17) == 0

    assert to_float(1) == (0, 1 << 16, -16)
    assert to_float(-3) == (1, 3 << 15, -15)
    assert norm(0, (1 << 17) - 1 << 1 | 1, 0) == (0, 1 << 16, 2)
    assert norm(0, 1, 200) == (0, (1 << 17) - 1, 127)
    assert norm(0, 1, -200) == ZERO

    two = to_float(2)
    three = to_float(3)
    assert fmul(two, three) == to_float(6)
    assert fadd(two, three) == to_float(5)
    assert fsub(two, three) == to_float(-1)
    assert fsub(three, three) == ZERO
    assert fix(to_float(-3), 15, 18) == -3 << 15
    assert fix(to_float(5), 15, 16) == 32767

    assert SEED_TABLE[0] == 130060
    assert SEED_TABLE[-1] == 65664
    assert isqrt(to_float(1)) == (0, 131060, -17)
    assert isqrt(to_float(4)) == (0, 131060, -18)
    assert isqrt(to_float(2)) == (0, 92680, -17)

    # the worst case over every mantissa is 9.16e-5 (near z = 1)
    for x in (1, 2, 3, 5, 7, 65535, 65536, 123456789, 1 << 40, (1 << 34) - 1):
        y = to_real(isqrt(to_float(x)))
        assert abs(y * math.sqrt(x) - 1.0) < 2.0 ** -13, x
    print("arith: all checks passed")
