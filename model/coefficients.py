"""Wiener coefficient table and set-selection thresholds of CHEST."""

import argparse
from functools import lru_cache

import numpy as np

from . import arith

# We describe a channel by its normalized delay spread x (the rms delay of an
# exponential power delay profile times the pilot spacing of four subcarriers)
# and the SNR of one LS pilot, with timing at the mean delay. A grid of such
# channels is classified by the block's own set selection on the expected
# first-pass sums, and each set gets the Wiener filter of the mixture of grid
# channels that select it. Taps are real, so they solve the real part of the
# correlation problem.

SNR_CLASSES = 4
DELAY_CLASSES = 8
SETS = SNR_CLASSES * DELAY_CLASSES
FRACTION_BITS = 14

GRID_DELAY = np.concatenate([[0.0], np.geomspace(0.001, 0.2, 48)])
GRID_SNR_DB = np.arange(-6.0, 30.5, 1.0)
DESIGN_PILOTS = 144

# Found by search() (about two minutes), starting from thresholds placed at
# delay spreads of 0.008 to 0.13 and SNRs of 4, 11 and 19 dB, and sorted, which
# leaves every vote count unchanged. The mean interior loss over the grid
# against a filter matched to each grid channel is 1.01 dB.
T1 = (214, 195, 193, 184)
T2 = (252, 239, 215)
T3 = (66, 729, 2991)

OFFSETS = 4 * (np.arange(8) - 3)
INTERIOR = [np.ones(8, dtype=bool)]
EDGES = [np.arange(8) >= cut for cut in (1, 2, 3)] + [np.arange(8) <= 7 - cut for cut in (1, 2, 3, 4)]


def correlation(delta, x):
    """Frequency correlation at a distance of delta subcarriers, timing at the mean delay."""
    theta = 2 * np.pi * (np.asarray(delta, dtype=float) / 4.0) * x
    return np.exp(1j * theta) / (1 + 1j * theta)


def registers(t1=T1, t2=T2, t3=T3):
    """LAG1, LAG2, SNR0 and SNR1 register words."""
    lag1 = sum(t << (8 * k) for k, t in enumerate(t1))
    lag2 = sum(t << (8 * k) for k, t in enumerate(t2))
    return lag1, lag2, t3[0] | (t3[1] << 16), t3[2]


def expected_sums(x, snr_db, count=DESIGN_PILOTS, scale=2 ** 24):
    """Expected first-pass sums of one segment of count pilots over four antennas."""
    noise = 10 ** (-snr_db / 10)
    near, far = correlation(4, x), correlation(8, x)
    return {"r0": int(4 * (1 + noise) * count * scale),
            "a1": int(4 * (abs(near.real) + abs(near.imag)) * (count - 1) * scale),
            "a2": int(4 * (abs(far.real) + abs(far.imag)) * (count - 2) * scale),
            "d": int((1.5 * (1 + noise) + 0.5 * far.real - 2 * near.real) * (count - 2) * scale),
            "n0": count, "n1": count - 1, "n2": count - 2}


class Grid:
    """Grid channels with their normal equations and normalized first-pass sums."""

    def __init__(self):
        self.points = [(x, snr_db) for x in GRID_DELAY for snr_db in GRID_SNR_DB]
        noise = np.array([10 ** (-snr_db / 10) for _, snr_db in self.points])
        base = {x: correlation(OFFSETS[:, None] - OFFSETS[None, :], x).real for x in GRID_DELAY}
        cross = {x: np.array([correlation(OFFSETS - (phase - 1), x).real for phase in range(4)])
                 for x in GRID_DELAY}
        self.r = np.array([base[x] for x, _ in self.points]) + noise[:, None, None] * np.eye(8)
        self.p = np.array([cross[x] for x, _ in self.points])
        normalized = []
        for x, snr_db in self.points:
            sums = expected_sums(x, snr_db)
            shift = max(0, max(sums["r0"], sums["a1"], sums["a2"], sums["d"]).bit_length() - 18)
            normalized.append([sums[name] >> shift for name in ("r0", "a1", "a2", "d")])
        self.normalized = np.array(normalized, dtype=np.int64)

    def classify(self, t1=T1, t2=T2, t3=T3):
        # the block's set selection, vectorized over the grid
        r0, a1, a2, d = self.normalized.T
        n0, n1, n2 = DESIGN_PILOTS, DESIGN_PILOTS - 1, DESIGN_PILOTS - 2
        delay = sum((a1 * n0 * 256 < t * r0 * n1).astype(int) for t in t1)
        delay = delay + sum((a2 * n0 * 256 < t * r0 * n2).astype(int) for t in t2)
        snr = sum((16 * r0 * n2 >= t * d * n0).astype(int) for t in t3)
        return 8 * snr + delay

    def solve(self, members, phase, masks):
        r = self.r[members].sum(axis=0)
        p = self.p[members, phase].sum(axis=0)
        r_sum = sum(np.outer(mask, mask) * r for mask in masks)
        p_sum = sum(mask * p for mask in masks)
        return np.linalg.solve(r_sum, p_sum)

    def error(self, taps, phase, mask):
        """Mean-squared error of every grid channel, relative to its signal power."""
        taps = np.asarray(taps, dtype=float) * mask
        return 1 - 2 * self.p[:, phase] @ taps + np.einsum("i,nij,j->n", taps, self.r, taps)

    def matched_error(self, phase):
        return np.array([1 - self.p[n, phase] @ np.linalg.solve(self.r[n], self.p[n, phase])
                         for n in range(len(self.points))])

    def loss(self, t1, t2, t3, matched):
        """Mean interior loss in dB against the matched filters."""
        sets = self.classify(t1, t2, t3)
        total = np.zeros((len(self.points), 4))
        for set_index in np.unique(sets):
            members = np.nonzero(sets == set_index)[0]
            for phase in range(4):
                taps = self.solve(members, phase, INTERIOR)
                total[members, phase] = self.error(taps, phase, INTERIOR[0])[members]
        return float(np.mean(10 * np.log10(total / matched)))


def design(grid=None):
    """Floating-point taps [set, word, tap] and the grid members of each set."""
    grid = grid or Grid()
    sets = grid.classify()
    members = {s: np.nonzero(sets == s)[0] for s in range(SETS)}
    taps = np.zeros((SETS, 8, 8))
    for s in range(SETS):
        chosen = members[s] if len(members[s]) else members[nearest_set(s, members)]
        for phase in range(4):
            taps[s, phase] = grid.solve(chosen, phase, INTERIOR)
            taps[s, 4 + phase] = grid.solve(chosen, phase, EDGES)
    return taps, members


def nearest_set(set_index, members):
    # A set that no grid channel selects takes the design of the nearest
    # populated delay class, preferring the same SNR class.
    snr, delay = divmod(set_index, DELAY_CLASSES)
    candidates = []
    for s, chosen in members.items():
        if len(chosen):
            other_snr, other_delay = divmod(s, DELAY_CLASSES)
            candidates.append((16 * abs(other_snr - snr) + abs(other_delay - delay), s))
    return min(candidates)[1]


def quantize(taps):
    return np.clip(np.round(taps * (1 << FRACTION_BITS)), -32768, 32767).astype(np.int64)


@lru_cache(maxsize=1)
def table():
    """The 256 coefficient words, word 8 set + 4 edge + phase."""
    fixed = quantize(design()[0])
    return tuple(arith.pack_word(fixed[s, w]) for s in range(SETS) for w in range(8))


def search(start=((248, 242, 233, 222), (254, 251, 245), (150, 580, 3432)), sweeps=8):
    """Coordinate search of the thresholds that minimizes the mean interior loss."""
    grid = Grid()
    matched = np.stack([grid.matched_error(phase) for phase in range(4)], axis=1)
    values = [list(group) for group in start]
    best = grid.loss(*values, matched)
    for sweep in range(sweeps):
        improved = False
        for group in range(3):
            for k in range(len(values[group])):
                kept = values[group][k]
                if group < 2:
                    candidates = range(max(1, kept - 40), min(256, kept + 41))
                else:
                    candidates = sorted({int(round(kept * f)) for f in np.geomspace(0.4, 2.5, 41)})
                for candidate in candidates:
                    values[group][k] = candidate
                    result = grid.loss(*values, matched)
                    if result < best - 1e-6:
                        best, kept, improved = result, candidate, True
                values[group][k] = kept
        print("sweep %d loss %.4f dB  T1 %s T2 %s T3 %s" % (sweep, best, *values), flush=True)
        if not improved:
            break
    return values, best


def report_design():
    grid = Grid()
    taps, members = design(grid)
    fixed = quantize(taps)
    matched = np.stack([grid.matched_error(phase) for phase in range(4)], axis=1)
    print("T1 %s  T2 %s  T3 %s" % (T1, T2, T3))
    print("LAG1 %08x  LAG2 %08x  SNR0 %08x  SNR1 %08x" % registers())
    print("interior loss against matched filters, grid mean: %.2f dB" % grid.loss(T1, T2, T3, matched))
    print("taps from %d to %d in Q%d" % (fixed.min(), fixed.max(), FRACTION_BITS))
    print()
    print("set  channels  x range         SNR range (dB)   interior sum  edge sum")
    for s in range(SETS):
        chosen = members[s]
        sums = fixed[s].sum(axis=1) / (1 << FRACTION_BITS)
        if len(chosen):
            xs = [grid.points[n][0] for n in chosen]
            snrs = [grid.points[n][1] for n in chosen]
            spread = "%.4f-%.4f   %5.1f to %5.1f" % (min(xs), max(xs), min(snrs), max(snrs))
        else:
            spread = "(set %d's design)" % nearest_set(s, members)
            spread = spread.ljust(32)
        print("%3d  %8d  %s   %5.3f-%5.3f   %5.3f-%5.3f" % (s, len(chosen), spread, sums[:4].min(),
                                                            sums[:4].max(), sums[4:].min(), sums[4:].max()))


def main():
    parser = argparse.ArgumentParser(description="CHEST coefficient table design")
    parser.add_argument("--search", action="store_true", help="rerun the threshold search")
    parser.add_argument("--edge-loss", action="store_true", help="simulate the interior and edge error")
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()
    if arguments.search:
        search()
        return
    report_design()
    if arguments.edge_loss:
        from . import edgeloss
        print()
        edgeloss.report(arguments.seed)


if __name__ == "__main__":
    main()
