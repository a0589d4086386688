import sys
import unittest
from fractions import Fraction
from math import floor
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

import gen_cases
from fdl_model import (ADMITTANCE, PROPAGATION, WORDS, FdlModel, round16, round17, tap_of_offset,
                       tap_of_word, window_offset, word_of_tap)

CASES = Path(__file__).resolve().parent.parent / "tests" / "cases"


class TruncatingModel(FdlModel):
    def _round16(self, value):
        return value >> 16

    def _round17(self, value):
        return value >> 17


class SingleBankModel(FdlModel):
    def _incident_bank(self, step):
        return self.incident_banks[0]


class ExactModel(FdlModel):
    def _accumulate(self, total, product):
        return total + product


def differences(files, directory):
    """List the lines in which generated case files differ from those on disk."""
    found = []
    for filename, lines in files.items():
        path = directory / filename
        if not path.is_file():
            found.append(f"{path}: missing")
            continue
        stored = path.read_text().splitlines()[1:]
        if len(stored) != len(lines):
            found.append(f"{path}: {len(stored)} lines, expected {len(lines)}")
        found += [f"{path}:{index + 2}: {old} != {new}"
                  for index, (old, new) in enumerate(zip(stored, lines)) if old != new]
    return found


def run_r1(model):
    steps = gen_cases.setup_r1(model)
    waves = []
    currents = []
    for step, beats in enumerate(steps):
        currents.append(model.step(*beats))
        waves.append(model.wave(1, 0, step))
    return waves, currents


class WindowTest(unittest.TestCase):
    def test_round_trip(self):
        for groups in (1, 2, 3):
            taps = {tap_of_word(word, groups) for word in range(WORDS)}
            self.assertEqual(len(taps), WORDS)
            for word in range(WORDS):
                self.assertEqual(word_of_tap(*tap_of_word(word, groups), groups), word)

    def test_group_layout(self):
        self.assertEqual(tap_of_word(0), (PROPAGATION, 0, 0))
        self.assertEqual(tap_of_word(431), (PROPAGATION, 2, 143))
        self.assertEqual(tap_of_word(432), (ADMITTANCE, 0, 1))
        self.assertEqual(tap_of_word(500), (ADMITTANCE, 2, 23))
        self.assertEqual(tap_of_word(501), (ADMITTANCE, 0, 0))
        self.assertEqual(tap_of_word(504), (PROPAGATION, 3, 0))
        self.assertEqual(tap_of_word(1007), (ADMITTANCE, 5, 0))
        self.assertEqual(tap_of_word(1007, groups=1), (ADMITTANCE, 5, 0))
        self.assertEqual(tap_of_word(336, groups=3), (PROPAGATION, 2, 0))

    def test_offsets(self):
        self.assertEqual(tap_of_offset(window_offset(432, 5)), (ADMITTANCE, 5, 0, 1))
        self.assertIsNone(tap_of_offset(window_offset(3, 6)))
        self.assertIsNone(tap_of_offset(window_offset(3, 7)))
        self.assertIsNone(tap_of_offset(window_offset(WORDS, 0)))

    def test_write_ignores_upper_bits(self):
        model = FdlModel()
        model.write_coef(501, 4, 0xFFFC0000 | 0x20000)
        self.assertEqual(model.admittance[4][0][0], -0x20000)
        self.assertEqual(model.read_coef(501, 4), -0x20000)


class RoundingTest(unittest.TestCase):
    def test_half_up(self):
        self.assertEqual(round16(0x8000), 1)
        self.assertEqual(round16(0x7FFF), 0)
        self.assertEqual(round16(-0x8000), 0)
        self.assertEqual(round16(-0x8001), -1)
        self.assertEqual(round16(-0x18000), -1)
        self.assertEqual(round17(0x10000), 1)
        self.assertEqual(round17(-0x10000), 0)

    def test_against_fractions(self):
        for value in range(-0x40000, 0x40000, 0x1FFF):
            self.assertEqual(round16(value), floor(Fraction(value, 1 << 16) + Fraction(1, 2)))
            self.assertEqual(round17(value), floor(Fraction(value, 1 << 17) + Fraction(1, 2)))


class BehaviourTest(unittest.TestCase):
    def test_incident_bank(self):
        waves, currents = run_r1(FdlModel())
        self.assertEqual(waves[1:3], [0, 500])
        self.assertEqual(currents[1][1][0], 1000)
        waves, _ = run_r1(SingleBankModel())
        self.assertEqual(waves[1], 500)

    def test_wrap_and_grouping(self):
        files = {groups: gen_cases.run_case("saturate", lambda _: FdlModel(groups))[0]["expect.hex"]
                 for groups in (1, 2)}
        exact, flags, _ = gen_cases.run_case("saturate", ExactModel)
        self.assertEqual(flags, (False, True))
        self.assertNotEqual(exact["expect.hex"], files[2])
        self.assertNotEqual(files[1], files[2])

    def test_grouping_without_wrap(self):
        results = []
        for groups in (1, 2, 3):
            model = FdlModel(groups)
            steps = gen_cases.setup_random(model)
            results.append([model.step(*beats) for beats in steps[:100]])
            self.assertFalse(model.acc_ovf or model.sat)
        self.assertEqual(results[0], results[1])
        self.assertEqual(results[1], results[2])


class CaseFileTest(unittest.TestCase):
    def test_files_match_model(self):
        for name in gen_cases.CASES:
            with self.subTest(case=name):
                files, _, _ = gen_cases.run_case(name)
                self.assertEqual(differences(files, CASES / name), [])

    def test_wrong_rounding_is_caught(self):
        files, _, _ = gen_cases.run_case("random", TruncatingModel)
        self.assertNotEqual(differences(files, CASES / "random"), [])

    def test_missing_case_is_caught(self):
        files, _, _ = gen_cases.run_case("r1")
        self.assertNotEqual(differences(files, CASES / "absent"), [])


if __name__ == "__main__":
    unittest.main()
