"""Gold sequence of TS 38.211 section 5.2.1 and the PDCCH DMRS c_init."""

from functools import lru_cache

import numpy as np

NC = 1600
CHUNK = 28
MASK31 = (1 << 31) - 1
MASK_CHUNK = (1 << CHUNK) - 1


def c_init(slot, symbol, nid):
    return ((1 << 17) * (14 * slot + symbol + 1) * (2 * nid + 1) + 2 * nid) % (1 << 31)


def _run(state, taps, count):
    # Both recurrences reach back at most 31 bits and forward 3, so 28 new
    # bits come out of each 31-bit window in one step.
    chunks = []
    for _ in range(count):
        new = state
        for tap in taps:
            new ^= state >> tap
        new &= MASK_CHUNK
        chunks.append(new)
        state = (state >> CHUNK) | (new << 3)
    return chunks


def _unpack(first, chunks):
    words = np.array(chunks, dtype=np.int64)
    bits = (words[:, None] >> np.arange(CHUNK)) & 1
    return np.concatenate([first, bits.ravel()]).astype(np.uint8)


@lru_cache(maxsize=4)
def _x1(length):
    first = np.zeros(31, dtype=np.uint8)
    first[0] = 1
    count = (length - 31 + CHUNK - 1) // CHUNK
    return _unpack(first, _run(1, (3,), count))[:length]


@lru_cache(maxsize=256)
def _x2(cinit, length):
    first = (np.int64(cinit) >> np.arange(31)) & 1
    count = (length - 31 + CHUNK - 1) // CHUNK
    return _unpack(first, _run(cinit & MASK31, (1, 2, 3), count))[:length]


def sequence(cinit, length):
    """c(0) to c(length - 1) as an array of 0 and 1."""
    total = NC + max(length, 32)
    total = ((total + 1023) // 1024) * 1024
    x1 = _x1(total)
    x2 = _x2(cinit, total)
    return (x1[NC:NC + length] ^ x2[NC:NC + length]).astype(np.uint8)
