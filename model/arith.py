"""Bit-exact arithmetic of CHEST: LS pilots, segments, set selection, filter and covariance."""

import numpy as np

from . import gold

BUNDLE_RBS = (1, 2, 3, 6)
GROUPS = 46
SUM_LIMIT = 1 << 43


def sat16(value):
    return np.clip(value, -32768, 32767)


def sat16_int(value):
    return max(-32768, min(32767, value))


def bitmap_rbs(bitmap, n_rb):
    """RBs of a context: its 6-RB groups cut at the carrier's N_RB."""
    return [rb for rb in range(n_rb) if (bitmap >> (rb // 6)) & 1]


def segments(bitmap, n_rb, bundle_code, contiguous):
    """Filter segments as (first RB, RB count), in ascending order."""
    bundle = BUNDLE_RBS[bundle_code]
    result = []
    for rb in bitmap_rbs(bitmap, n_rb):
        cut = not result or rb != result[-1][0] + result[-1][1]
        if not contiguous and rb % bundle == 0:
            cut = True
        if cut:
            result.append([rb, 1])
        else:
            result[-1][1] += 1
    return [tuple(segment) for segment in result]


def sequence_index(rbs, origin, offset):
    """Gold sequence index m of every pilot of the given RBs."""
    rbs = np.asarray(rbs, dtype=np.int64)
    j = (3 * rbs[:, None] + np.arange(3)).ravel()
    if origin == 0:
        return j + 3 * offset
    return j - 3 * int(rbs.min())


def ls_pilots(y, m, cinit):
    """LS pilots h[pilot, antenna, I/Q] from received pilots y of the same shape."""
    bits = gold.sequence(cinit, 2 * int(m.max()) + 2)
    sa = (1 - 2 * bits[2 * m].astype(np.int64))[:, None]
    sb = (1 - 2 * bits[2 * m + 1].astype(np.int64))[:, None]
    y_i = y[:, :, 0].astype(np.int64)
    y_q = y[:, :, 1].astype(np.int64)
    h = np.empty(y.shape, dtype=np.int64)
    h[:, :, 0] = sat16((sa * y_i + sb * y_q) >> 1)
    h[:, :, 1] = sat16((sa * y_q - sb * y_i) >> 1)
    return h


def first_pass(segment_pilots):
    """Sums R0, A1, A2, D and counts n0, n1, n2 over the segments of one CORESET."""
    r0 = d = n0 = n1 = n2 = 0
    lag = {1: [0, 0], 2: [0, 0]}
    for h in segment_pilots:
        count = h.shape[0]
        r0 += int((h * h).sum())
        n0 += count
        for distance in (1, 2):
            if count <= distance:
                continue
            a = h[:-distance]
            b = h[distance:]
            lag[distance][0] += int((a[:, :, 0] * b[:, :, 0] + a[:, :, 1] * b[:, :, 1]).sum())
            lag[distance][1] += int((a[:, :, 1] * b[:, :, 0] - a[:, :, 0] * b[:, :, 1]).sum())
        if count > 1:
            n1 += count - 1
        if count > 2:
            n2 += count - 2
            e = (((h[:-2] + h[2:]) >> 1) - h[1:-1]) >> 1
            d += int((e * e).sum())
    for value in (r0, d, *lag[1], *lag[2]):
        if not -SUM_LIMIT <= value < SUM_LIMIT:
            raise OverflowError("first-pass sum %d exceeds 44 bits" % value)
    a1 = abs(lag[1][0]) + abs(lag[1][1])
    a2 = abs(lag[2][0]) + abs(lag[2][1])
    return {"r0": r0, "a1": a1, "a2": a2, "d": d, "n0": n0, "n1": n1, "n2": n2,
            "r1": tuple(lag[1]), "r2": tuple(lag[2])}


def select_set(sums, t1, t2, t3):
    """Coefficient set 8 snr + delay from the first-pass sums and the thresholds."""
    r0, a1, a2, d = sums["r0"], sums["a1"], sums["a2"], sums["d"]
    n0, n1, n2 = sums["n0"], sums["n1"], sums["n2"]
    shift = max(0, max(r0, d, a1, a2).bit_length() - 18)
    r0, a1, a2, d = r0 >> shift, a1 >> shift, a2 >> shift, d >> shift
    delay = sum(a1 * n0 * 256 < t * r0 * n1 for t in t1)
    delay += sum(a2 * n0 * 256 < t * r0 * n2 for t in t2)
    snr = sum(16 * r0 * n2 >= t * d * n0 for t in t3)
    return 8 * snr + delay


def unpack_word(word):
    taps = [(word >> (16 * q)) & 0xFFFF for q in range(8)]
    return [tap - 0x10000 if tap & 0x8000 else tap for tap in taps]


def pack_word(taps):
    word = 0
    for q, tap in enumerate(taps):
        word |= (int(tap) & 0xFFFF) << (16 * q)
    return word


def filter_words(count):
    """Table word (4 edge + phase) and nearest pilot of each RE of a segment of count pilots."""
    k = np.arange(4 * count)
    centre = k // 4
    edge = ((centre < 3) | (centre + 4 > count - 1)).astype(np.int64)
    return 4 * edge + k % 4, centre


def filter_segment(h, set_index, table):
    """Estimates est[RE, antenna, I/Q] of one segment from its pilots h."""
    count = h.shape[0]
    padded = np.zeros((count + 7,) + h.shape[1:], dtype=np.int64)
    padded[3:3 + count] = h
    words, centre = filter_words(count)
    taps = np.empty((8, 8), dtype=np.int64)
    for word in range(8):
        entry = table[8 * set_index + word]
        if entry is None:
            raise ValueError(f"coefficient word {8 * set_index + word} was never written")
        taps[word] = unpack_word(entry)
    window = np.stack([padded[centre + q] for q in range(8)], axis=1)
    total = np.einsum("rq,rqac->rac", taps[words], window)
    return sat16((total + (1 << 13)) >> 14)


# Beat order of the 16 real values, as (a, b, part) with part 0 real, 1 imaginary
COVARIANCE_ORDER = [(0, 0, 0), (1, 1, 0), (2, 2, 0), (3, 3, 0),
                    (0, 1, 0), (0, 1, 1), (0, 2, 0), (0, 2, 1),
                    (0, 3, 0), (0, 3, 1), (1, 2, 0), (1, 2, 1),
                    (1, 3, 0), (1, 3, 1), (2, 3, 0), (2, 3, 1)]


def residual_sums(h, est):
    """The 16 real sums of e_a conj(e_b) over the pilot REs of one segment, and their count."""
    at_pilots = est[1::4]
    e = sat16(h - at_pilots)
    sums = []
    for a, b, part in COVARIANCE_ORDER:
        if part == 0:
            value = e[:, a, 0] * e[:, b, 0] + e[:, a, 1] * e[:, b, 1]
        else:
            value = e[:, a, 1] * e[:, b, 0] - e[:, a, 0] * e[:, b, 1]
        sums.append(int(value.sum()))
    return sums, h.shape[0]


def covariance(sums, count, shift):
    """C = sat16(sign(S) floor(|S| / (n 2^cs))) for each of the 16 values."""
    if count == 0:
        return [0] * 16
    divisor = count << shift
    result = []
    for value in sums:
        magnitude = abs(value) // divisor
        result.append(sat16_int(-magnitude if value < 0 else magnitude))
    return result


def average(previous, current, shift):
    if previous is None:
        return list(current)
    return [a + ((c - a) >> shift) for a, c in zip(previous, current)]


def pack_re(values):
    """128-bit word of one RE from values[antenna, I/Q]."""
    word = 0
    for antenna in range(4):
        word |= (int(values[antenna][0]) & 0xFFFF) << (32 * antenna)
        word |= (int(values[antenna][1]) & 0xFFFF) << (32 * antenna + 16)
    return word


def hex_re(values):
    """32 hex digits of RE words values[..., antenna, I/Q], most significant first."""
    values = np.asarray(values, dtype=np.int64) & 0xFFFF
    words = values[..., 0] | (values[..., 1] << 16)
    flat = words.reshape(-1, 4)
    return ["%08x%08x%08x%08x" % (w[3], w[2], w[1], w[0]) for w in flat.tolist()]


def pack_beat(values):
    word = 0
    for index, value in enumerate(values):
        word |= (int(value) & 0xFFFF) << (16 * index)
    return word
