"""Random channels and received pilots for the design checks and the test cases."""

import numpy as np

from . import arith, gold


def response(rng, x, subcarriers, antennas=4, paths=24):
    """Channel H[antenna, subcarrier] of unit mean power for normalized delay spread x.

    Paths have equal mean power and exponentially distributed delays, so the
    power delay profile is exponential with rms delay x (in units of 1/pilot
    spacing). Timing sits at the power-weighted mean delay of this channel, as
    a receiver's timing loop would place it.
    """
    delays = rng.exponential(1.0, paths)
    gains = (rng.normal(size=(antennas, paths)) + 1j * rng.normal(size=(antennas, paths))) / np.sqrt(2 * paths)
    weights = (np.abs(gains) ** 2).sum(axis=0)
    delays -= (weights * delays).sum() / weights.sum()
    k = np.asarray(subcarriers, dtype=float)
    return gains @ np.exp(-2j * np.pi * (k[:, None] / 4.0) * x * delays[None, :]).T


def correlated_noise(rng, shape, power, correlation=0.0):
    """Complex noise [..., antenna, n] of the given power per antenna, correlated across antennas."""
    antennas = shape[-2]
    matrix = np.full((antennas, antennas), correlation, dtype=complex) + (1 - correlation) * np.eye(antennas)
    for a in range(antennas):
        for b in range(a + 1, antennas):
            matrix[a, b] *= np.exp(0.7j * (b - a))
            matrix[b, a] = np.conj(matrix[a, b])
    lower = np.linalg.cholesky(matrix)
    white = (rng.normal(size=shape) + 1j * rng.normal(size=shape)) * np.sqrt(power / 2)
    return np.einsum("ab,...bn->...an", lower, white)


def dmrs(rbs, origin, offset, slot, symbol, nid):
    """QPSK DMRS r (unit power) on the pilots of the given RBs."""
    m = arith.sequence_index(rbs, origin, offset)
    bits = gold.sequence(gold.c_init(slot, symbol, nid), 2 * int(m.max()) + 2)
    sa = 1 - 2 * bits[2 * m].astype(float)
    sb = 1 - 2 * bits[2 * m + 1].astype(float)
    return (sa + 1j * sb) / np.sqrt(2)


def quantize(values):
    """Complex [antenna, n] to integer y[n, antenna, I/Q] with saturation."""
    stacked = np.stack([np.round(values.real), np.round(values.imag)], axis=-1)
    return np.clip(stacked, -32768, 32767).astype(np.int64).transpose(1, 0, 2)


def pilot_subcarriers(rbs):
    rbs = np.asarray(rbs, dtype=np.int64)
    return (12 * rbs[:, None] + np.array([1, 5, 9])).ravel()
