import os
import subprocess
import sys
import unittest

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import ldpc_code  # noqa: E402
from ldpc_code import K, SHIFTS, Encoder, expand, run_checks, syndrome_weight  # noqa: E402

SCRIPT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "ldpc_code.py")


def run_check_command(*extra):
    return subprocess.run([sys.executable, SCRIPT, "--check", *extra], capture_output=True, text=True)


class EncoderTest(unittest.TestCase):

    def test_random_words_have_zero_syndrome(self):
        encoder = Encoder()
        rng = np.random.default_rng(11)
        for _ in range(20):
            info = rng.integers(0, 2, K)
            codeword = encoder.encode(info)
            self.assertEqual(syndrome_weight(encoder.h, codeword), 0)
            self.assertTrue(np.array_equal(codeword[:K], info))

    def test_zero_and_one_hot_words(self):
        encoder = Encoder()
        self.assertFalse(encoder.encode(np.zeros(K, dtype=int)).any())
        for position in (0, 31, 500, K - 1):
            info = np.zeros(K, dtype=int)
            info[position] = 1
            self.assertEqual(syndrome_weight(encoder.h, encoder.encode(info)), 0)

    def test_circulant_rule(self):
        h = expand()
        # check r of layer l meets bit (r + S) mod 32 of column c
        self.assertEqual(h[0, 24], 1)
        self.assertEqual(h[31, 23], 1)
        self.assertEqual(h[3 * 32 + 5, 32 * 35 + 25], 1)
        self.assertEqual(int(h[0:32, 32:64].sum()), 0)


class CodeChecksTest(unittest.TestCase):

    def test_contract_shifts_pass(self):
        for name, failures, _ in run_checks(SHIFTS):
            self.assertEqual(failures, [], name)

    def test_check_command_passes(self):
        result = run_check_command()
        self.assertEqual(result.returncode, 0, result.stdout)

    def test_check_command_fails_on_four_cycle(self):
        # shift 31 at layer 0 column 0 repeats the difference of column 2 against layer 3
        result = run_check_command("--perturb-shift", "0", "0", "31")
        self.assertNotEqual(result.returncode, 0)
        self.assertIn("FAIL no 4-cycles", result.stdout)

    def test_check_command_fails_on_short_layers(self):
        result = run_check_command("--layer-cycles", "43")
        self.assertNotEqual(result.returncode, 0)
        self.assertIn("FAIL schedule", result.stdout)

    def test_missing_circulant_fails_membership(self):
        shifts = [list(row) for row in SHIFTS]
        shifts[3][33] = -1
        failures = dict((name, f) for name, f, _ in run_checks(shifts))
        self.assertTrue(failures["membership"])
        self.assertTrue(failures["weights"])

    def test_singular_pattern_is_detected(self):
        self.assertEqual(ldpc_code.gf2_rank(((1, 1, 0, 1), (0, 1, 1, 0), (1, 0, 1, 1), (1, 1, 1, 1))), 3)


if __name__ == "__main__":
    unittest.main()
