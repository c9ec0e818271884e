"""Factor model of the QR array, bit for bit as in the specification
(sections QR array and Arithmetic).

The factor is kept as a list of rows. Row i (0-based) holds the complex
elements R[i][j] for j >= i as (re, im) integer pairs in element units, with
im = 0 on the diagonal. The array processes each snapshot row by row, so the
pipelined hardware gives the same result as this sequential order."""

from arith import rnd, sat, satu, to_float, isqrt

ANTENNAS = 8
ELEMENTS = 36
Q15 = 1 << 15


def load_value(diag_load):
    return diag_load if diag_load else 1


def sample_elements(vector):
    """192-bit snapshot {q7, i7, ..., q0, i0} to the input row x^H in
    element units: element j is (2 i[j], -2 q[j])."""
    out = []
    for a in range(ANTENNAS):
        i = (vector >> (24 * a)) & 0xFFF
        q = (vector >> (24 * a + 12)) & 0xFFF
        i -= (i & 0x800) << 1
        q -= (q & 0x800) << 1
        out.append((2 * i, -2 * q))
    return out


class Factor:
    def __init__(self, diag_load=256):
        self.init(diag_load)

    def init(self, diag_load):
        self.load = load_value(diag_load)
        self.load_recip = isqrt(to_float(self.load * self.load))
        self.rows = [[(self.load, 0)] + [(0, 0)] * (ANTENNAS - 1 - i) for i in range(ANTENNAS)]
        self.recip = [self.load_recip] * ANTENNAS
        self.clamps = 0

    # boundary rotation of row i; returns (c, s_r, s_i) or None when clamped
    def boundary(self, i, a, sign):
        r = self.rows[i][0][0]
        t = r * r + sign * (a[0] * a[0] + a[1] * a[1])
        if sign < 0 and (t < self.load * self.load or 16 * t <= r * r):
            self.rows[i][0] = (self.load, 0)
            self.recip[i] = self.load_recip
            self.clamps += 1
            return None
        ft = to_float(t)
        y = isqrt(ft)
        self.recip[i] = y
        _, m_t, e_t = ft
        _, m_y, e_y = y
        self.rows[i][0] = (satu(rnd(m_t * m_y, -(e_t + e_y)), 17), 0)
        c = sat(rnd(r * m_y, -(e_y + 15)), 18)
        s_r = sat(rnd(a[0] * m_y, -(e_y + 15)), 18)
        s_i = sat(rnd(a[1] * m_y, -(e_y + 15)), 18)
        return c, s_r, s_i

    # one pass of row i with input elements v[0..] = v_i..v_8; returns v'_{i+1}..
    def row_pass(self, i, v, sign):
        params = self.boundary(i, v[0], sign)
        if params is None:
            return list(v[1:])
        c, s_r, s_i = params
        row = self.rows[i]
        out = []
        for k in range(1, len(v)):
            r_re, r_im = row[k]
            v_re, v_im = v[k]
            # s* v and s R
            sv_re = s_r * v_re + s_i * v_im
            sv_im = s_r * v_im - s_i * v_re
            sr_re = s_r * r_re - s_i * r_im
            sr_im = s_r * r_im + s_i * r_re
            row[k] = (sat(rnd(c * r_re + sign * sv_re, 15), 18),
                      sat(rnd(c * r_im + sign * sv_im, 15), 18))
            out.append((sat(rnd(c * v_re - sr_re, 15), 18),
                        sat(rnd(c * v_im - sr_im, 15), 18)))
        return out

    def snapshot(self, new, old=None):
        """Apply one snapshot (192-bit vectors); returns the clamp count."""
        before = self.clamps
        v_new = sample_elements(new)
        v_old = sample_elements(old) if old is not None else None
        for i in range(ANTENNAS):
            v_new = self.row_pass(i, v_new, +1)
            if v_old is not None:
                v_old = self.row_pass(i, v_old, -1)
        return self.clamps - before

    def rebuild(self, diag_load, window):
        """Reinitialize and replay the window (oldest first) as updates."""
        self.init(diag_load)
        for vector in window:
            self.snapshot(vector)

    # copy interface
    def element(self, index):
        i = 0
        while index >= ANTENNAS - i:
            index -= ANTENNAS - i
            i += 1
        return i, i + index

    def copy_data(self, index):
        i, j = self.element(index)
        re, im = self.rows[i][j - i]
        return ((im & 0x3FFFF) << 18) | (re & 0x3FFFF)

    def recip_data(self, i):
        _, m, e = self.recip[i]
        return ((e & 0xFF) << 17) | m

    def matrix(self):
        """R as a dense list of complex numbers."""
        dense = [[0j] * ANTENNAS for _ in range(ANTENNAS)]
        for i in range(ANTENNAS):
            for k, (re, im) in enumerate(self.rows[i]):
                dense[i][i + k] = complex(re, im)
        return dense


if __name__ == "__main__":
    import random

    rng = random.Random(1)
    f = Factor(256)
    assert f.copy_data(0) == 256 and f.copy_data(8) == 256 and f.copy_data(35) == 256
    assert f.element(35) == (7, 7) and f.element(8) == (1, 1) and f.element(7) == (0, 7)

    # sliding by one snapshot matches a factor built from the remaining ones
    vectors = [rng.getrandbits(192) for _ in range(12)]
    for vector in vectors[:11]:
        f.snapshot(vector)
    f.snapshot(vectors[11], vectors[0])
    g = Factor(256)
    for vector in vectors[1:]:
        g.snapshot(vector)
    worst = max(abs(a[0] - b[0]) + abs(a[1] - b[1]) for ra, rb in zip(f.rows, g.rows) for a, b in zip(ra, rb))
    assert f.clamps == 0 and worst < 16, worst

    # a downdate of a vector that was never added clamps
    g = Factor(256)
    assert g.snapshot(0, vectors[0]) > 0
    print("qr: all checks passed")
