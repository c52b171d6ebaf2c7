import os
import sys
import unittest

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import gen_cases  # noqa: E402
from ldpc_model import DELIVERED, NOTICE, UNCORRECTABLE, check_case_set, load_case_set  # noqa: E402

CASES = gen_cases.CASES
SETS = ("conv1", "conv2", "conv3", "retry", "retry0", "worst", "mixed",
        "iterlimit0", "iterlimit2", "iterlimit15", "strong", "corner", "rotations", "onecheck")


def reads_of(name):
    return load_case_set(os.path.join(CASES, name))[1]


def attempts_by_tag(reads):
    codewords = {}
    for record in reads:
        codewords.setdefault(record.tag, []).append(record)
    return codewords


class CaseFilesTest(unittest.TestCase):

    def test_sets_decode_to_their_expected_results(self):
        for name in SETS:
            with self.subTest(set=name):
                self.assertEqual(check_case_set(os.path.join(CASES, name)), [])

    def test_generated_note_first(self):
        for name in SETS:
            for file_name in ("settings.hex", "reads.hex", "beats.hex", "decisions.hex", "count.hex"):
                with open(os.path.join(CASES, name, file_name)) as handle:
                    self.assertTrue(handle.readline().startswith(gen_cases.HEADER), file_name)

    def test_converging_sets(self):
        for iterations in (1, 2, 3):
            reads = reads_of(f"conv{iterations}")
            self.assertGreaterEqual(len(reads), 3)
            for record in reads:
                self.assertEqual((record.attempt, record.iterations, record.outcome),
                                 (0, iterations, DELIVERED))
            self.assertGreater(len({record.drift_bin for record in reads}), 1)

    def test_retry_sets(self):
        outcomes = {tag: [(r.attempt, r.outcome) for r in records]
                    for tag, records in attempts_by_tag(reads_of("retry")).items()}
        self.assertIn([(0, NOTICE), (1, NOTICE), (2, NOTICE), (3, UNCORRECTABLE)], outcomes.values())
        self.assertIn([(0, NOTICE), (1, DELIVERED)], outcomes.values())
        self.assertIn((0, UNCORRECTABLE), [(r.attempt, r.outcome) for r in reads_of("retry0")])

    def test_worst_set(self):
        reads = reads_of("worst")
        self.assertGreaterEqual(len(reads), 8)
        for record in reads:
            self.assertEqual((record.attempt, record.iterations, record.outcome), (0, 10, UNCORRECTABLE))

    def test_mixed_set(self):
        reads = reads_of("mixed")
        self.assertEqual({r.outcome for r in reads}, {DELIVERED, NOTICE, UNCORRECTABLE})
        self.assertGreaterEqual(len(attempts_by_tag(reads)), 10)

    def test_iteration_limit_sets(self):
        self.assertEqual({r.iterations for r in reads_of("iterlimit0")}, {1})
        self.assertEqual(max(r.iterations for r in reads_of("iterlimit2")), 2)
        self.assertEqual(max(r.iterations for r in reads_of("iterlimit15")), 10)

    def test_strong_set_saturates(self):
        settings, reads, beats, decisions, _ = load_case_set(os.path.join(CASES, "strong"))
        self.assertEqual({r.iterations for r in reads}, {2, 3, 4})
        for number, record in enumerate(reads):
            read = gen_cases.Read(record, beats[36 * number:36 * number + 36],
                                  decisions[32 * number:32 * number + 32], [])
            with self.subTest(tag=record.tag):
                self.assertEqual(record.outcome, DELIVERED)
                self.assertTrue(gen_cases.saturations_visible(settings, read))

    def test_strong_set_check_fails_without_saturation(self):
        settings, reads, beats, decisions, _ = load_case_set(os.path.join(CASES, "conv1"))
        read = gen_cases.Read(reads[0], beats[:36], decisions[:32], [])
        self.assertFalse(gen_cases.saturations_visible(settings, read))

    def test_rotations_set(self):
        reads = reads_of("rotations")
        self.assertEqual(len(reads), 16)
        self.assertEqual(len({(r.iterations, r.outcome) for r in reads}), 1)

    def test_corner_set_reaches_minus_128(self):
        settings, reads, beats, decisions, _ = load_case_set(os.path.join(CASES, "corner"))
        read = gen_cases.Read(reads[0], beats[:36], decisions[:32], [])
        self.assertEqual(reads[0].outcome, DELIVERED)
        self.assertTrue(gen_cases.corner_visible(settings, read))

    def test_corner_check_fails_without_the_corner(self):
        settings, reads, beats, decisions, _ = load_case_set(os.path.join(CASES, "strong"))
        read = gen_cases.Read(reads[0], beats[:36], decisions[:32], [])
        self.assertFalse(gen_cases.corner_visible(settings, read))

    def test_one_check_set(self):
        settings, reads, beats, decisions, _ = load_case_set(os.path.join(CASES, "onecheck"))
        self.assertEqual([r.tag for r in reads], list(range(128)))
        for number, record in enumerate(reads):
            read = gen_cases.Read(record, beats[36 * number:36 * number + 36],
                                  decisions[32 * number:32 * number + 32], [])
            with self.subTest(tag=record.tag):
                self.assertEqual((record.iterations, record.outcome), (2, UNCORRECTABLE))
                self.assertTrue(gen_cases.check_visible(settings, read, record.tag))

    def test_one_check_fails_for_another_check(self):
        settings, reads, beats, decisions, _ = load_case_set(os.path.join(CASES, "onecheck"))
        read = gen_cases.Read(reads[0], beats[:36], decisions[:32], [])
        self.assertFalse(gen_cases.check_visible(settings, read, 1))

    def test_generator_reproduces_files(self):
        for name, (config, codewords) in gen_cases.build_sets(["conv", "retry"]).items():
            with self.subTest(set=name):
                self.assertEqual(gen_cases.differences(name, config, codewords), [])


if __name__ == "__main__":
    unittest.main()
