"""Estimate error of the coefficient table at interior and edge REs, through the bit-exact model."""

import numpy as np

from . import arith, channel, coefficients

CHANNELS = [(0.0, 20.0), (0.01, 10.0), (0.02, 20.0), (0.05, 15.0), (0.05, 25.0), (0.1, 20.0), (0.01, 0.0)]
SEGMENT_RBS = (24, 6)
TRIALS = 40
AMPLITUDE = 6000.0


def run(table, thresholds, x, snr_db, segment_rbs, rng):
    t1, t2, t3 = thresholds
    errors = {0: [], 1: []}
    power = []
    sets = []
    rbs = np.arange(2 * segment_rbs)
    subcarriers = np.arange(12 * len(rbs))
    pilots = channel.pilot_subcarriers(rbs)
    noise_power = AMPLITUDE ** 2 * 10 ** (-snr_db / 10)
    for _ in range(TRIALS):
        h_true = channel.response(rng, x, subcarriers) * AMPLITUDE
        r = channel.dmrs(rbs, 0, 0, 0, 0, 1)
        received = h_true[:, pilots] * r + channel.correlated_noise(rng, (4, len(pilots)), noise_power)
        y = channel.quantize(received)
        h = arith.ls_pilots(y, arith.sequence_index(rbs, 0, 0), arith.gold.c_init(0, 0, 1))
        parts = [h[:3 * segment_rbs], h[3 * segment_rbs:]]
        set_index = arith.select_set(arith.first_pass(parts), t1, t2, t3)
        sets.append(set_index)
        truth = (h_true / np.sqrt(2)).T
        for index, part in enumerate(parts):
            est = arith.filter_segment(part, set_index, table)
            words, _ = arith.filter_words(part.shape[0])
            span = slice(12 * segment_rbs * index, 12 * segment_rbs * (index + 1))
            error = (est[..., 0] + 1j * est[..., 1]) - truth[span]
            for edge in (0, 1):
                chosen = (words >= 4) == bool(edge)
                errors[edge].append(np.abs(error[chosen]) ** 2)
            power.append(np.abs(truth[span]) ** 2)
    mean_power = np.concatenate(power).mean()
    result = {edge: 10 * np.log10(np.concatenate(errors[edge]).mean() / mean_power) for edge in (0, 1)}
    return result, np.bincount(sets, minlength=32).argmax()


def report(seed):
    table = [int(word) for word in coefficients.table()]
    thresholds = (coefficients.T1, coefficients.T2, coefficients.T3)
    print("estimate error relative to channel power, %d trials a channel, seed %d" % (TRIALS, seed))
    print("segment  x      SNR dB  LS pilot dB  set  interior dB  edge dB  edge loss dB")
    for segment_rbs in SEGMENT_RBS:
        rng = np.random.default_rng(seed)
        for x, snr_db in CHANNELS:
            result, set_index = run(table, thresholds, x, snr_db, segment_rbs, rng)
            print("%3d RB  %5.3f  %6.1f  %11.1f  %3d  %11.1f  %7.1f  %12.1f" % (
                segment_rbs, x, snr_db, 0.0 - snr_db, set_index, result[0], result[1], result[1] - result[0]))
