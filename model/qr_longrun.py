"""Long run of the factor model over a sliding 256-snapshot window, against
a float64 Cholesky factor of L^2 I + sum x x^H over the same window.

    python3 qr_longrun.py [--steady | --fixed] [SNAPSHOTS] [PERIOD ...]

Each PERIOD is a rebuild period in snapshots (0 for none). A rebuild also
follows every clamp, as in the hardware. The interferer changes direction
every SEGMENT snapshots and is absent in one segment of three. With --steady
it is always present, and with --fixed it also keeps one direction, so that
no clamp occurs and the error shows the drift alone."""

import sys
import numpy as np

from qr import Factor, ANTENNAS

WINDOW = 256
DIAG_LOAD = 256
NOISE_SIGMA = 16.0
INTERFERER_AMPLITUDE = 1400.0
SEGMENT = 7000
CHECK_EVERY = 500


def pack(i_part, q_part):
    vector = 0
    for a in range(ANTENNAS):
        vector |= (int(i_part[a]) & 0xFFF) << (24 * a)
        vector |= (int(q_part[a]) & 0xFFF) << (24 * a + 12)
    return vector


def samples(count, seed, scenario="bursty"):
    rng = np.random.default_rng(seed)
    antennas = np.arange(ANTENNAS)
    for n in range(count):
        if n == 0 or (n % SEGMENT == 0 and scenario != "fixed"):
            segment = n // SEGMENT
            present = scenario != "bursty" or segment % 3 != 2
            steering = np.exp(1j * np.pi * antennas * np.sin(rng.uniform(-1.2, 1.2)))
        x = NOISE_SIGMA * (rng.standard_normal(ANTENNAS) + 1j * rng.standard_normal(ANTENNAS))
        if present:
            x = x + INTERFERER_AMPLITUDE * np.exp(2j * np.pi * rng.uniform()) * steering
        i_part = np.clip(np.rint(x.real), -2048, 2047)
        q_part = np.clip(np.rint(x.imag), -2048, 2047)
        yield pack(i_part, q_part), 2.0 * (i_part + 1j * q_part)


def run(count, period, seed=1, scenario="bursty"):
    """Returns a dict of error figures for one rebuild period."""
    factor = Factor(DIAG_LOAD)
    load = factor.load
    window = []
    history = []
    since_rebuild = 0
    rebuilds = 0
    clamps = 0
    noise_diagonal = np.sqrt(load * load + WINDOW * 4.0 * 2.0 * NOISE_SIGMA ** 2)
    worst_noise = 0.0
    worst_lower = 0.0
    worst_relative = 0.0
    last = None
    growth = {}
    covariance = load * load * np.eye(ANTENNAS, dtype=complex)
    for n, (vector, x) in enumerate(samples(count, seed, scenario)):
        if len(window) == WINDOW:
            oldest, x_old = window.pop(0), history.pop(0)
            clamped = factor.snapshot(vector, oldest)
            covariance -= np.outer(x_old, x_old.conj())
        else:
            clamped = factor.snapshot(vector)
        covariance += np.outer(x, x.conj())
        window.append(vector)
        history.append(x)
        clamps += clamped
        since_rebuild += 1
        if clamped or (period and since_rebuild >= period):
            factor.rebuild(DIAG_LOAD, window)
            since_rebuild = 0
            rebuilds += 1
        if n >= WINDOW and n % CHECK_EVERY == 0:
            # covariance is recomputed now and then to keep float drift out
            covariance = load * load * np.eye(ANTENNAS, dtype=complex) + sum(np.outer(h, h.conj()) for h in history)
            reference = np.linalg.cholesky(covariance).conj().T
            error = np.abs(np.array(factor.matrix()) - reference)
            noise = error.max() / noise_diagonal
            lower = error[1:].max() / noise_diagonal
            relative = np.linalg.norm(error) / np.linalg.norm(reference)
            worst_noise = max(worst_noise, noise)
            worst_lower = max(worst_lower, lower)
            worst_relative = max(worst_relative, relative)
            last = (noise, relative)
            bucket = 1 << max(0, since_rebuild.bit_length() - 1) if since_rebuild else 0
            growth[bucket] = max(growth.get(bucket, 0.0), lower)
    return {
        "period": period,
        "snapshots": count,
        "rebuilds": rebuilds,
        "clamps": clamps,
        "worst_noise": worst_noise,
        "worst_lower": worst_lower,
        "growth": growth,
        "worst_relative": worst_relative,
        "final_noise": last[0],
        "final_relative": last[1],
    }


def main():
    args = sys.argv[1:]
    scenario = "bursty"
    for name in ("steady", "fixed"):
        if "--" + name in args:
            scenario = name
    args = [a for a in args if not a.startswith("--")]
    count = int(args[0]) if args else 120000
    periods = [int(p) for p in args[1:]] or [0, 16384, 8192, 4096, 2048, 1024]
    print("snapshots %d, noise sigma %.0f LSB, interferer %.0f LSB (%s), L = %d"
          % (count, NOISE_SIGMA, INTERFERER_AMPLITUDE, {"bursty": "absent one segment in three",
             "steady": "always present", "fixed": "always present, one direction"}[scenario], DIAG_LOAD))
    print("errors are the largest |R - R_ref| over all checks, in units of the noise-only diagonal")
    print("period  rebuilds  clamps  all rows  rows 2-8  rel. Frobenius")
    growths = []
    for period in periods:
        r = run(count, period, scenario=scenario)
        print("%6s  %8d  %6d  %8.3f  %8.3f  %14.2e" % (
            r["period"] or "none", r["rebuilds"], r["clamps"], r["worst_noise"],
            r["worst_lower"], r["worst_relative"]))
        sys.stdout.flush()
        growths.append(r)
    print("rows 2-8 error against snapshots since the last rebuild (at least)")
    for r in growths:
        print("%6s  " % (r["period"] or "none") + "  ".join(
            "%d:%.3f" % (k, v) for k, v in sorted(r["growth"].items())))


if __name__ == "__main__":
    main()
