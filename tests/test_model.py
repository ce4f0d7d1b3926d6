#!/usr/bin/env python3
"""Self-test of the reference model and of the generated case files."""

import json
import pathlib
import re
import sys
import unittest

import numpy as np

ROOT = pathlib.Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT))

from model import arith, chest, coefficients, gold  # noqa: E402
from model.chest import (CARRIER, COEF_ADDR, COEF_DATA0, COEF_DATA3, CTX_CFG, CTX_NID, CTX_OCC,  # noqa: E402
                         CTX_RB0, ENABLE, ID, LAG1, REFUSED, STATUS, ctx_address)

CASES = ROOT / "tests" / "cases"


def gold_reference(cinit, length):
    """c(n) straight from the recurrences of TS 38.211 section 5.2.1, one bit at a time."""
    total = 1600 + length
    x1 = [1] + [0] * 30
    x2 = [(cinit >> i) & 1 for i in range(31)]
    for n in range(total - 31):
        x1.append((x1[n + 3] + x1[n]) % 2)
        x2.append((x2[n + 3] + x2[n + 2] + x2[n + 1] + x2[n]) % 2)
    return [(x1[n + 1600] + x2[n + 1600]) % 2 for n in range(length)]


def mismatches(bits, reference):
    """Positions where two bit sequences differ, a length difference counting as one."""
    found = [n for n, (a, b) in enumerate(zip(bits, reference)) if a != b]
    if len(bits) != len(reference):
        found.append(min(len(bits), len(reference)))
    return found


STIM_PATTERNS = [
    r"apb W [0-9a-f]{3} [0-9a-f]{8} [01x]",
    r"apb R [0-9a-f]{3} [0-9a-f]{8} [0-9a-f]{8} [01x]",
    r"wait \d+",
    r"async \d+ apb W [0-9a-f]{3} [0-9a-f]{8} [01x]",
    r"async \d+ reset (rst_n|presetn) \d+",
    r"reset (rst_n|presetn|both) \d+ \d+",
    r"reset_read (rst_n|presetn|both) \d+ [0-9a-f]{3} [0-9a-f]{8}",
    r"phase \d+",
    r"end",
]
EST_PATTERN = r"[0-3] [0-3] \d{1,2} \d{1,3} \d{1,2} [01] ([0-9a-f]{32}|x)"
COV_PATTERN = r"[0-3] [0-3] [0-3] [01] ([0-9a-f]{16}|x)"


def check_case(lines_stim, lines_est, lines_cov):
    """Format problems of one case, as a list of strings."""
    problems = []
    phases = [line for line in lines_stim if line.startswith("phase ")]
    index = 0
    ended = False
    while index < len(lines_stim):
        line = lines_stim[index]
        index += 1
        if line.startswith("#"):
            continue
        if ended:
            problems.append("stim: command after end: %s" % line)
        match = re.fullmatch(r"sym [0-3] (\d+) (\d+) (\d+) (\d+) (\d+)", line)
        if match:
            count = int(match.group(4))
            if not (count % 12 == 0 and 24 * 12 <= count <= 275 * 12 or 1 <= count < 12):
                problems.append("stim: bad RE count: %s" % line)
            # a symbol shorter than one RB lists the pilot subcarriers among its REs
            pilots = count // 4 if count >= 12 else (count + 2) // 4
            block = lines_stim[index:index + pilots]
            if len(block) != pilots or not all(re.fullmatch(r"[0-9a-f]{32}", row) for row in block):
                problems.append("stim: pilot block of '%s' is short or malformed" % line)
            index += pilots
            continue
        # a symbol outside the specification may have any RE count, and last 0 leaves re_last off
        match = re.fullmatch(r"badsym [0-3] (\d+) (\d+) (\d+) (\d+) (\d+) ([01])", line)
        if match:
            count = int(match.group(4))
            if count < 1:
                problems.append("stim: bad RE count: %s" % line)
            pilots = 3 * (count // 12) + (count % 12 + 2) // 4
            block = lines_stim[index:index + pilots]
            if len(block) != pilots or not all(re.fullmatch(r"[0-9a-f]{32}", row) for row in block):
                problems.append("stim: pilot block of '%s' is short or malformed" % line)
            index += pilots
            continue
        if not any(re.fullmatch(pattern, line) for pattern in STIM_PATTERNS):
            problems.append("stim: unparsed line: %s" % line)
        ended = ended or line == "end"
    if not ended:
        problems.append("stim: no end")
    lines_est = [line for line in lines_est if not line.startswith("#")]
    lines_cov = [line for line in lines_cov if not line.startswith("#")]
    for name, lines, pattern in (("est", lines_est, EST_PATTERN), ("cov", lines_cov, COV_PATTERN)):
        if [line for line in lines if line.startswith("phase ")] != phases:
            problems.append("%s: phase lines differ from stim" % name)
        for line in lines:
            if not line.startswith("phase ") and not re.fullmatch(pattern, line):
                problems.append("%s: unparsed line: %s" % (name, line))
                break
    beats = [int(line.split()[2]) for line in lines_cov if not line.startswith("phase ")]
    if beats != [n % 4 for n in range(len(beats))]:
        problems.append("cov: beats out of order")
    return problems


def read_lines(path):
    return path.read_text().splitlines()


class Gold(unittest.TestCase):
    def test_against_brute_force(self):
        for cinit in (0, 1, 0x7FFF_FFFF, 0x1234_5678, gold.c_init(79, 13, 65535), gold.c_init(0, 0, 0)):
            length = 15000 if cinit == 1 else 3000
            found = mismatches(list(gold.sequence(cinit, length)), gold_reference(cinit, length))
            self.assertEqual(found, [], "c_init %08x" % cinit)

    def test_pinned_values(self):
        # c(0) to c(31) as gold_reference gives them, kept so that a change to both paths shows
        pinned = {1: "00000010100000110000001101110100", 0x12345678: "11010010111000011101111001111001"}
        for cinit, text in pinned.items():
            self.assertEqual("".join(map(str, gold_reference(cinit, 32))), text)
            self.assertEqual("".join(map(str, gold.sequence(cinit, 32))), text)

    def test_check_fails_on_bad_input(self):
        reference = gold_reference(0x5555, 2000)
        damaged = list(reference)
        damaged[1234] ^= 1
        self.assertEqual(mismatches(damaged, reference), [1234])
        self.assertEqual(mismatches(reference[:-1], reference), [1999])

    def test_c_init(self):
        self.assertEqual(gold.c_init(0, 0, 0), 1 << 17)
        self.assertEqual(gold.c_init(3, 2, 1), (2 ** 17 * 45 * 3 + 2) % 2 ** 31)
        self.assertEqual(gold.c_init(79, 13, 65535), (2 ** 17 * 1120 * 131071 + 131070) % 2 ** 31)


class Pilots(unittest.TestCase):
    def test_descramble(self):
        # r = (1 - j) / sqrt(2), so h = y conj(r) / sqrt(2) = (100 - 50j)(1 + j) / 2 = 75 + 25j
        m = np.array([0])
        for cinit in range(1, 400):
            bits = gold.sequence(cinit, 2)
            if list(bits) == [0, 1]:
                break
        y = np.array([[[100, -50]] * 4])
        h = arith.ls_pilots(y, m, cinit)
        self.assertEqual(h[0, 0].tolist(), [75, 25])

    def test_saturation(self):
        m = np.array([0])
        for cinit in range(1, 400):
            if list(gold.sequence(cinit, 2)) == [1, 1]:
                break
        y = np.array([[[-32768, -32768]] * 4])
        self.assertEqual(arith.ls_pilots(y, m, cinit)[0, 0].tolist(), [32767, 0])

    def test_sequence_index(self):
        self.assertEqual(arith.sequence_index([0, 1], 0, 10).tolist(), [30, 31, 32, 33, 34, 35])
        self.assertEqual(arith.sequence_index([12, 13], 1, 10).tolist(), [0, 1, 2, 3, 4, 5])


class Segments(unittest.TestCase):
    def test_cuts(self):
        bitmap = 1 | 2 | 8
        self.assertEqual(arith.segments(bitmap, 22, 2, 0), [(0, 3), (3, 3), (6, 3), (9, 3), (18, 3), (21, 1)])
        self.assertEqual(arith.segments(bitmap, 22, 2, 1), [(0, 12), (18, 4)])
        self.assertEqual(arith.segments(bitmap, 20, 3, 0), [(0, 6), (6, 6), (18, 2)])
        self.assertEqual(arith.segments(1 << 45, 273, 0, 1), [(270, 3)])


class Selection(unittest.TestCase):
    thresholds = (coefficients.T1, coefficients.T2, coefficients.T3)

    def test_flat_and_noise(self):
        flat = np.full((144, 4, 2), 3000, dtype=np.int64)
        self.assertEqual(arith.select_set(arith.first_pass([flat]), *self.thresholds), 24)
        rng = np.random.default_rng(5)
        noise = rng.integers(-3000, 3000, (144, 4, 2))
        self.assertEqual(arith.select_set(arith.first_pass([noise]), *self.thresholds), 7)

    def test_counts_and_shift(self):
        sums = arith.first_pass([np.ones((3, 4, 2), dtype=np.int64), np.ones((5, 4, 2), dtype=np.int64)])
        self.assertEqual((sums["n0"], sums["n1"], sums["n2"]), (8, 6, 4))
        self.assertEqual((sums["r0"], sums["a1"], sums["a2"], sums["d"]), (64, 48, 32, 0))
        # s = 25, so R0' = 2^18 - 1 and A1' = 2^17: a threshold of 129 votes, 128 does not
        big = {"r0": (1 << 43) - 1, "a1": 1 << 42, "a2": 0, "d": 1 << 24, "n0": 10, "n1": 10, "n2": 10}
        self.assertEqual(arith.select_set(big, (129, 128, 200, 0), (0, 0, 0), (0, 0, 0)), 24 + 2)


class Filter(unittest.TestCase):
    def table(self, taps):
        return [arith.pack_word(taps)] * 256

    def test_window_and_padding(self):
        pilots = np.arange(1, 10, dtype=np.int64)[:, None, None] * np.ones((1, 4, 2), dtype=np.int64)
        est = arith.filter_segment(pilots, 0, self.table([0, 0, 0, 16384, 0, 0, 0, 0]))
        self.assertEqual(est[:, 0, 0].tolist(), [c + 1 for c in range(9) for _ in range(4)])
        est = arith.filter_segment(pilots, 0, self.table([16384, 0, 0, 0, 0, 0, 0, 0]))
        self.assertEqual(est[::4, 0, 0].tolist(), [0, 0, 0, 1, 2, 3, 4, 5, 6])
        est = arith.filter_segment(pilots, 0, self.table([0, 0, 0, 0, 0, 0, 0, 16384]))
        self.assertEqual(est[::4, 0, 0].tolist(), [5, 6, 7, 8, 9, 0, 0, 0, 0])

    def test_words(self):
        words, centre = arith.filter_words(9)
        self.assertEqual(words[::4].tolist(), [4, 4, 4, 0, 0, 4, 4, 4, 4])
        self.assertEqual(words[13:16].tolist(), [1, 2, 3])

    def test_rounding_and_saturation(self):
        pilots = np.array([3, -3, 32767, -32768], dtype=np.int64)[:, None, None] * np.ones((1, 4, 2), dtype=np.int64)
        half = arith.filter_segment(pilots, 0, self.table([0, 0, 0, 8192, 0, 0, 0, 0]))
        self.assertEqual(half[1::4, 0, 0].tolist(), [2, -1, 16384, -16384])
        double = arith.filter_segment(pilots, 0, self.table([0, 0, 0, 32767, 0, 0, 0, 0]))
        self.assertEqual(double[1::4, 0, 0].tolist(), [6, -6, 32767, -32768])

    def test_unwritten_word(self):
        with self.assertRaises(ValueError):
            arith.filter_segment(np.zeros((3, 4, 2), dtype=np.int64), 0, [None] * 256)

    def test_table(self):
        words = coefficients.table()
        self.assertEqual(len(words), 256)
        taps = np.array([arith.unpack_word(word) for word in words])
        self.assertTrue(np.all(np.abs(taps) < 32768))
        interior = taps.reshape(32, 8, 8)[24, :4].sum(axis=1)
        self.assertTrue(np.all(np.abs(interior - 16384) < 100), interior)


class Covariance(unittest.TestCase):
    def test_division(self):
        self.assertEqual(arith.covariance([-7, 7, 1 << 40, 0] + [0] * 12, 2, 1)[:4], [-1, 1, 32767, 0])
        self.assertEqual(arith.covariance([5] * 16, 0, 0), [0] * 16)

    def test_average(self):
        self.assertEqual(arith.average([100, -5], [-3, 7], 2), [74, -2])
        self.assertEqual(arith.average(None, [-3, 7], 2), [-3, 7])

    def test_residual_order(self):
        h = np.zeros((1, 4, 2), dtype=np.int64)
        h[0, 0] = [3, 1]
        h[0, 1] = [2, -1]
        sums, count = arith.residual_sums(h, np.zeros((4, 4, 2), dtype=np.int64))
        self.assertEqual(count, 1)
        # e0 conj(e1) = (3 + j)(2 + j) = 5 + 5j
        self.assertEqual(sums[:6], [10, 5, 0, 0, 5, 5])


def small_block():
    block = chest.Chest()
    block.table = [arith.pack_word([0, 0, 0, 16384, 0, 0, 0, 0])] * 256
    block.write(CARRIER, 0 | 24 << 12 | 1 << 22)
    return block


def configure(block, k, first=0, duration=1, bitmap=0xF, average_shift=0):
    block.write(ctx_address(k, CTX_CFG), first << 4 | duration << 8 | 1 << 12 | average_shift << 16)
    block.write(ctx_address(k, CTX_RB0), bitmap)
    block.write(ctx_address(k, CTX_NID), k)
    block.write(ctx_address(k, CTX_OCC), 0)


class Registers(unittest.TestCase):
    def test_map(self):
        block = chest.Chest()
        self.assertEqual(block.read(ID), (0x4345_0104, 0))
        self.assertEqual(block.read(0x010), (0, 1))
        self.assertEqual(block.read(0x114), (0, 1))
        self.assertEqual(block.write(0x280, 1), 1)
        self.assertEqual(block.write(ctx_address(3, CTX_OCC), 0xFFFF_FFFF), 0)
        self.assertEqual(block.read(ctx_address(3, CTX_OCC)), (0x000F_FF1F, 0))

    def test_write_rules(self):
        block = small_block()
        configure(block, 0)
        block.write(ENABLE, 1)
        self.assertEqual(block.write(ctx_address(0, CTX_NID), 9), 1)
        self.assertEqual(block.write(ctx_address(1, CTX_NID), 9), 0)
        self.assertEqual(block.write(LAG1, 9), 1)
        self.assertEqual(block.write(CARRIER, 9), 1)
        self.assertEqual(block.write(COEF_DATA3, 9), 1)
        self.assertEqual(block.read(STATUS)[0] >> 18, 1)
        self.assertEqual(block.read(STATUS)[0] >> 18, 0)
        self.assertEqual(block.read(COEF_ADDR), (0, 0))
        block.write(ENABLE, 0)
        self.assertEqual(block.write(COEF_DATA3, 9), 0)
        self.assertEqual(block.read(COEF_ADDR), (1, 0))

    def test_resets(self):
        block = small_block()
        configure(block, 0)
        block.write(COEF_DATA0, 5)
        block.write(ENABLE, 1)
        block.reset_apb()
        self.assertEqual(block.read(ENABLE), (0, 0))
        self.assertEqual(block.read(COEF_DATA0), (0, 0))
        self.assertEqual(block.read(ctx_address(0, CTX_NID)), (0, 0))
        block.write(COEF_DATA0, 5)
        block.reset_clk()
        self.assertEqual(block.read(COEF_DATA0), (5, 0))
        self.assertEqual(block.read(CARRIER), (0, 0))
        self.assertIsNotNone(block.table[0])


class Occasions(unittest.TestCase):
    def pilots(self):
        return np.full((72, 4, 2), 100, dtype=np.int64)

    def test_refusal(self):
        block = small_block()
        configure(block, 0, bitmap=0x1)
        configure(block, 1, bitmap=0x3)
        configure(block, 2, bitmap=0x2)
        configure(block, 3, bitmap=0x4)
        configure(block, 4, bitmap=0x8)
        block.write(ENABLE, 0x1F)
        estimates, beats = block.symbol(0, 0, 0, 0, self.pilots())
        self.assertEqual(block.read(REFUSED), (0x12, 0))
        self.assertEqual(sorted(set(estimates["context"].tolist())), [0, 2, 3])
        self.assertEqual(estimates["last"].sum(), 3)
        self.assertEqual(len(beats), 12)
        block.write(REFUSED, 0x2)
        self.assertEqual(block.read(REFUSED), (0x10, 0))
        self.assertEqual(block.read(STATUS)[0] & 0xFFF, 0x1F)

    def test_disable_mid_occasion_and_average(self):
        block = small_block()
        configure(block, 0, duration=2, average_shift=1)
        block.write(ENABLE, 1)
        block.symbol(0, 0, 0, 0, self.pilots())
        block.write(ENABLE, 0)
        self.assertEqual(block.write(ctx_address(0, CTX_NID), 3), 1)
        estimates, beats = block.symbol(0, 0, 0, 1, self.pilots())
        self.assertEqual(len(beats), 4)
        self.assertEqual(block.read(STATUS)[0] & 0x1_0FFF, 0x1_0000)
        self.assertEqual(block.symbol(0, 0, 1, 0, self.pilots()), (None, []))

    def test_period_and_offset(self):
        block = small_block()
        configure(block, 0)
        block.write(ctx_address(0, CTX_OCC), 2 | 1 << 4 | 7 << 8)
        block.write(ENABLE, 1)
        started = [n for n in range(40) if block.symbol(0, n // 20, n % 20, 0, self.pilots())[0] is not None]
        self.assertEqual(started, [7, 27])


class Cases(unittest.TestCase):
    def test_generated_files(self):
        folders = sorted(path for path in CASES.iterdir() if path.is_dir())
        design = json.loads((CASES.parent.parent / "design.json").read_text())
        runs = {name for plusargs in design["bench"]["plusargs"] for argument in plusargs.split()
                if argument.startswith("+test=") for name in argument.split("=", 1)[1].split(",")}
        self.assertEqual([path.name for path in folders], sorted(runs))
        for folder in folders:
            problems = check_case(*(read_lines(folder / name) for name in ("stim.txt", "est.txt", "cov.txt")))
            self.assertEqual(problems, [], folder.name)

    def test_check_fails_on_bad_input(self):
        stim = read_lines(CASES / "covblock" / "stim.txt")
        est = read_lines(CASES / "covblock" / "est.txt")
        cov = read_lines(CASES / "covblock" / "cov.txt")
        self.assertEqual(check_case(stim, est, cov), [])
        cut = [line for n, line in enumerate(stim) if n != len(stim) - 3]
        self.assertTrue(check_case(cut, est, cov))
        self.assertTrue(check_case(stim, est[:-1] + ["0 2 0 0 0 0 xyz"], cov))
        self.assertTrue(check_case(stim, est, cov[:2] + cov[3:]))

    def test_check_fails_on_bad_symbol_lines(self):
        stim = read_lines(CASES / "wrong_size" / "stim.txt")
        est = read_lines(CASES / "wrong_size" / "est.txt")
        cov = read_lines(CASES / "wrong_size" / "cov.txt")
        self.assertEqual(check_case(stim, est, cov), [])
        first = next(n for n, line in enumerate(stim) if line.startswith("badsym "))
        self.assertTrue(check_case(stim[:first + 1] + stim[first + 2:], est, cov))
        self.assertTrue(check_case(stim[:first] + [stim[first] + " 1"] + stim[first + 1:], est, cov))
        free = next(n for n, line in enumerate(est) if line.endswith(" x"))
        self.assertTrue(check_case(stim, est[:free] + [est[free][:-1] + "X"] + est[free + 1:], cov))


if __name__ == "__main__":
    unittest.main(verbosity=2)
