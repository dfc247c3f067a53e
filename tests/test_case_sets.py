# =============================================================================
# test_case_sets.py -- committed case sets against the generator
# =============================================================================

import sys
import unittest
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[1] / "model"))

import gen_cases


class CaseSets(unittest.TestCase):

    @classmethod
    def setUpClass(cls):
        cls.cases = gen_cases.build()

    def check_folder(self, folder, options):
        self.assertTrue(folder.is_dir(), f"{folder} is missing")
        files = gen_cases.set_files([gen_cases.revised(case, **options) for case in self.cases])
        self.assertEqual(gen_cases.stale_files(files, folder), [], folder)

    def test_base_set(self):
        self.check_folder(gen_cases.CASE_FOLDER, {})

    def test_revision_sets(self):
        self.assertEqual(sorted(gen_cases.REVISION_SETS), ["a1", "a1_rounding", "rounding"])
        for name, options in gen_cases.REVISION_SETS.items():
            with self.subTest(name):
                self.check_folder(gen_cases.CASE_FOLDER / name, options)

    def test_sets_differ_where_revisions_do(self):
        def registers(folder):
            return (folder / "plain_data.regs.hex").read_text().split()[:2]

        def samples(folder):
            return (folder / "quantization.expect.hex").read_text()

        base = gen_cases.CASE_FOLDER
        self.assertEqual(registers(base), ["00", "7448"])
        self.assertEqual(registers(base / "rounding"), ["00", "7448"])
        self.assertEqual(registers(base / "a1"), ["00", "7450"])
        self.assertEqual(registers(base / "a1_rounding"), ["00", "7450"])
        self.assertEqual(samples(base / "a1"), samples(base))
        self.assertEqual(samples(base / "a1_rounding"), samples(base / "rounding"))
        self.assertNotEqual(samples(base / "rounding"), samples(base))


if __name__ == "__main__":
    unittest.main()
