import os
import sys
import unittest

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from ldpc_code import COLUMNS, K, SHIFTS, Z, Encoder, layer_columns  # noqa: E402
from ldpc_model import (ADDR_ITER_LIMIT, ADDR_MIX, ADDR_REF, ADDR_RETRY_LIMIT, DELIVERED,  # noqa: E402
                        NOTICE, UNCORRECTABLE, CheckState, ReadRecord, Settings, build_table,
                        decision_words, decode, map_beat, process_layer, process_read, read_outcome,
                        region_centres, state_distance, syndrome, table_bus)
from media import Medium  # noqa: E402

# Setting LDPC_PLANT_FAULT=1 plants one wrong expected value, to see the suite fail.
PLANTED = os.environ.get("LDPC_PLANT_FAULT") == "1"

RESET_REFS = [128, 256, 384, 512, 640, 768, 896]


def mix_word(mu, k, c=0):
    return c << 16 | k << 10 | mu


HAND_MIX = [mix_word(128, 8), mix_word(384, 8), mix_word(640, 8), mix_word(896, 8)]


def reference_decode(llr, offset, limit):
    """Plain per-check decoder that keeps every edge message instead of the compressed state."""
    def sat(v):
        return max(-127, min(127, v))

    posterior = [[int(llr[c][j]) for j in range(Z)] for c in range(COLUMNS)]
    messages = {}
    for iteration in range(1, limit + 1):
        for layer in range(4):
            columns = layer_columns(SHIFTS, layer)
            for r in range(Z):
                q = [sat(posterior[c][(r + SHIFTS[layer][c]) % Z] - messages.get((layer, c, r), 0))
                     for c in columns]
                mags = [min(abs(v), 63) for v in q]
                first = mags.index(min(mags))
                smallest = mags[first]
                second = min(mags[:first] + mags[first + 1:])
                parity = sum(v < 0 for v in q) % 2
                for n, c in enumerate(columns):
                    m = max((second if n == first else smallest) - offset, 0)
                    message = -m if parity ^ (q[n] < 0) else m
                    messages[(layer, c, r)] = message
                    posterior[c][(r + SHIFTS[layer][c]) % Z] = sat(q[n] + message)
        weight = 0
        for layer in range(4):
            for r in range(Z):
                bit = 0
                for c in layer_columns(SHIFTS, layer):
                    bit ^= posterior[c][(r + SHIFTS[layer][c]) % Z] < 0
                weight += bit
        if weight == 0:
            return iteration, True, np.array(posterior)
    return limit, False, np.array(posterior)


def noisy_llr(drift_bin, seed):
    medium = Medium()
    rng = np.random.default_rng(seed)
    codeword = Encoder().encode(rng.integers(0, 2, K))
    beats = medium.sense(medium.program(codeword, drift_bin, rng), RESET_REFS, rng)
    mix = [medium.mixture_word(drift_bin, s) for s in range(4)]
    table = build_table(mix, RESET_REFS)
    return np.stack([map_beat(b, table) for b in beats])


class TableBuilderTest(unittest.TestCase):

    def test_region_centres(self):
        self.assertEqual(region_centres(RESET_REFS), [112, 192, 320, 448, 576, 704, 832, 912])

    def test_hand_worked_table(self):
        # Means 128, 384, 640, 896, k = 8, c = 0, so t = d >> 1 and D = t*t >> 7.
        # Region 1, x = 192: d = 64, 192, 448, 704; t = 32, 96, 224, 255; D = 8, 72, 392, 508.
        #   lower bit: min(D0, D3) - min(D1, D2) = 8 - 72 = -64, m = 16, LLR -16
        #   upper bit: min(D0, D1) - min(D2, D3) = 8 - 392 = -384, m = 96 -> 31, LLR -31
        # Region 3, x = 448: d = 320, 64, 192, 448; D = 200, 8, 72, 392.
        #   lower: 200 - 8 = 192, m = 48 -> 31; upper: 8 - 72 = -64, LLR -16
        # Region 0, x = 112: D = 0, 144, 508, 508, both bits saturate at -31.
        table = build_table(HAND_MIX, RESET_REFS)
        expected = [(-31, -31), (-16, -31), (16, -31), (31, -16),
                    (31, 16), (16, 31), (-16, 31), (-31, 31)]
        if PLANTED:
            expected[1] = (-15, -31)
        self.assertEqual([tuple(r) for r in table], expected)

    def test_penalty(self):
        # c = 20 on state 2 at region 4 (x = 576): D = 392, 72, 28, 200
        #   upper bit: min(392, 72) - min(28, 200) = 44, m = 11
        mix = list(HAND_MIX)
        mix[2] = mix_word(640, 8, 20)
        self.assertEqual(build_table(mix, RESET_REFS)[4], [31, 11])

    def test_table_bus(self):
        bus = table_bus(build_table(HAND_MIX, RESET_REFS))
        self.assertEqual(bus & 0x3F, 0x21)               # region 0 lower, -31
        self.assertEqual((bus >> 12) & 0x3F, 0x30)       # region 1 lower, -16
        self.assertEqual((bus >> 90) & 0x3F, 0x1F)       # region 7 upper, +31
        self.assertEqual(bus >> 96, 0)

    def test_centre_clamps(self):
        refs = [10, 100, 200, 300, 400, 500, 1015]
        centres = region_centres(refs)
        self.assertEqual(centres[0], 0)
        self.assertEqual(centres[7], 1023)
        self.assertEqual(region_centres([16] + RESET_REFS[1:])[0], 0)

    def test_distance_saturation(self):
        self.assertEqual(state_distance(1023, mix_word(0, 63)), 508)          # t clamps at 255
        self.assertEqual(state_distance(1023, mix_word(0, 63, 3)), 511)
        self.assertEqual(state_distance(1023, mix_word(0, 63, 255)), 511)     # D clamps at 511
        self.assertEqual(state_distance(0, mix_word(1023, 63)), 508)
        self.assertEqual(state_distance(500, mix_word(500, 63, 17)), 17)
        self.assertEqual(state_distance(5, mix_word(0, 1)), 0)                # (5 * 1) >> 4 = 0

    def test_small_differences_round_toward_zero(self):
        # equal distances to both bit values give 0; |diff| < 4 also gives 0
        flat = [mix_word(512, 0, c) for c in (0, 3, 0, 3)]
        self.assertEqual(build_table(flat, RESET_REFS)[0], [0, 0])
        uneven = [mix_word(512, 0, c) for c in (4, 0, 0, 4)]
        table = build_table(uneven, RESET_REFS)
        self.assertEqual(table[0], [1, 0])


class MapperTest(unittest.TestCase):

    def test_lanes(self):
        table = build_table(HAND_MIX, RESET_REFS)
        cells = 0
        for i in range(16):
            cells |= (i % 8) << (3 * i)
        lanes = map_beat(cells, table)
        for i in range(16):
            self.assertEqual(lanes[2 * i], table[i % 8][0])
            self.assertEqual(lanes[2 * i + 1], table[i % 8][1])


class DecoderTest(unittest.TestCase):

    def test_noiseless_read_converges_in_one_iteration(self):
        medium = Medium()
        settings = Settings()
        for n, word in enumerate(medium.mixture_words()):
            settings.write(ADDR_MIX + n, word)
        rng = np.random.default_rng(3)
        codeword = Encoder().encode(rng.integers(0, 2, K))
        states = medium.cell_states(codeword).reshape(COLUMNS, 16)
        beats = []
        for column in range(COLUMNS):
            word = 0
            for i in range(16):
                word |= (2 * int(states[column, i]) + 1) << (3 * i)
            beats.append(word)
        result = process_read(settings, beats, 0, 0)
        self.assertEqual((result.iterations, result.outcome), (1, DELIVERED))
        sent = [(w >> j) & 1 for w in result.words for j in range(32)]
        self.assertEqual(sent, codeword[:K].tolist())

    def test_matches_reference_decoder(self):
        cases = [(noisy_llr(b, seed), offset, 10) for b, seed, offset in
                 ((40, 1, 1), (48, 2, 1), (52, 3, 0), (56, 4, 2), (60, 5, 3))]
        rng = np.random.default_rng(9)
        cases.append((rng.integers(-31, 32, (COLUMNS, Z)), 1, 3))
        cases.append((np.full((COLUMNS, Z), -31), 0, 2))
        for llr, offset, limit in cases:
            result = decode(llr, offset, limit)
            iterations, converged, posterior = reference_decode(llr, offset, limit)
            self.assertEqual((result.iterations, result.converged), (iterations, converged))
            self.assertTrue(np.array_equal(result.posterior, posterior))

    def test_saturation_in_layer(self):
        # R_old = +63 everywhere against posteriors at -127: Q saturates at -127, |Q| at 63
        columns = layer_columns(SHIFTS, 0)
        state = CheckState(columns)
        state.min1[:] = 63
        state.min2[:] = 63
        posterior = np.full((COLUMNS, Z), -127, dtype=np.int64)
        new_state = process_layer(posterior, 0, state, False, 0)
        self.assertTrue(np.all(new_state.min1 == 63))
        self.assertTrue(np.all(new_state.min2 == 63))
        self.assertFalse(new_state.sprod.any())            # 24 negative edges per check
        self.assertTrue(np.all(posterior == -127))

        state.sprod[:] = True                               # R_old = -63 against +127
        posterior = np.full((COLUMNS, Z), 127, dtype=np.int64)
        process_layer(posterior, 0, state, False, 0)
        self.assertTrue(np.all(posterior == 127))

    def test_offset_floors_at_zero(self):
        state = CheckState([0, 3])
        state.min1[:] = 2
        state.min2[:] = 5
        self.assertTrue(np.all(state.message(0, 3) == 2))   # idx is 0, so min2 - 3
        self.assertTrue(np.all(state.message(3, 3) == 0))   # min1 - 3 floors at 0
        state.esign[0][:] = True
        self.assertTrue(np.all(state.message(0, 0) == -5))

    def test_first_minimum_wins_ties(self):
        llr = np.full((COLUMNS, Z), 20, dtype=np.int64)
        llr[3] = 7
        llr[6] = 7
        states = [None] * 4
        posterior = llr.copy()
        state = process_layer(posterior, 0, states[0], True, 1)
        self.assertTrue(np.all(state.index == 3))
        self.assertTrue(np.all(state.min1 == 7))
        self.assertTrue(np.all(state.min2 == 7))

    def test_columns_outside_layer_zero_pass_through(self):
        llr = noisy_llr(44, 8)
        posterior = llr.copy()
        process_layer(posterior, 0, None, True, 1)
        for c in range(COLUMNS):
            if SHIFTS[0][c] < 0:
                self.assertTrue(np.array_equal(posterior[c], llr[c]))

    def test_syndrome_and_words(self):
        posterior = np.full((COLUMNS, Z), 5, dtype=np.int64)
        self.assertFalse(syndrome(posterior).any())
        self.assertEqual(decision_words(posterior), [0] * 32)
        posterior[0][24] = -1
        syn = syndrome(posterior)
        # bit 24 of column 0 meets check 0 of layer 0, 30 of layer 1 and 22 of layer 3
        self.assertEqual(int(syn.sum()), 3)
        self.assertEqual((syn[0][0], syn[1][30], syn[3][22]), (1, 1, 1))
        self.assertEqual(decision_words(posterior)[0], 1 << 24)


class SettingsTest(unittest.TestCase):

    def test_iteration_limit_clamp(self):
        settings = Settings()
        for written, stored in ((0, 1), (1, 1), (2, 2), (10, 10), (11, 10), (15, 10)):
            settings.write(ADDR_ITER_LIMIT, written)
            self.assertEqual(settings.iter_limit, stored)

    def test_field_widths(self):
        settings = Settings()
        settings.write(ADDR_RETRY_LIMIT, 7)
        self.assertEqual(settings.retry_limit, 3)
        settings.write(ADDR_REF + 8 * 2 + 6, 0xFFFF)
        self.assertEqual(settings.refs[2][6], 0x3FF)
        settings.write(ADDR_REF + 7, 5)
        self.assertEqual(settings.refs[1][0], 128 + 16)
        self.assertEqual(settings.refs[3], [128 * (j + 1) + 48 for j in range(7)])

    def test_outcomes(self):
        self.assertEqual(read_outcome(True, 3, 3), DELIVERED)
        self.assertEqual(read_outcome(False, 0, 3), NOTICE)
        self.assertEqual(read_outcome(False, 2, 3), NOTICE)
        self.assertEqual(read_outcome(False, 3, 3), UNCORRECTABLE)
        self.assertEqual(read_outcome(False, 0, 0), UNCORRECTABLE)
        self.assertEqual(read_outcome(False, 2, 1), UNCORRECTABLE)

    def test_read_record(self):
        record = ReadRecord(tag=0x13, attempt=0, drift_bin=27, iterations=1, outcome=0,
                            first_beat_line=108)
        self.assertEqual(f"{record.pack():016x}", "131b10006c000000")
        record = ReadRecord(tag=0xC3, attempt=3, drift_bin=63, iterations=10, outcome=2,
                            first_beat_line=0xFFFF)
        self.assertEqual(ReadRecord.unpack(record.pack()), record)


if __name__ == "__main__":
    unittest.main()
