#!/usr/bin/env python3
# ============================================================================
# test_power_ratio.py    Idle ratio on typed-in power reports
# ============================================================================

import os
import subprocess
import sys
import unittest

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
SCRIPT = os.path.join(ROOT, "flow", "checks", "power_ratio.py")
CASES = os.path.join(ROOT, "tests", "cases", "checks")


def ratio(*arguments):
    return subprocess.run([sys.executable, SCRIPT, *arguments], capture_output=True, text=True, cwd=ROOT)


def reports(idle, full="power_full.json"):
    return ratio("--reports", os.path.join(CASES, idle), os.path.join(CASES, full))


class PowerRatio(unittest.TestCase):

    def test_low_idle_passes(self):
        result = reports("power_idle.json")
        self.assertEqual(result.returncode, 0, result.stdout)
        self.assertIn("power_ratio: PASS idle standard-cell power is 9.21%", result.stdout)

    def test_high_idle_fails(self):
        result = reports("power_idle_high.json")
        self.assertEqual(result.returncode, 1, result.stdout)
        self.assertIn("power_ratio: FAIL idle standard-cell power is 16.45%", result.stdout)

    def test_missing_figure_fails(self):
        result = reports("power_no_macro.json")
        self.assertEqual(result.returncode, 1, result.stdout)
        self.assertIn("has no figure macro_power_mw", result.stdout)

    def test_figure_not_a_number_fails(self):
        result = reports("power_text_value.json")
        self.assertEqual(result.returncode, 1, result.stdout)
        self.assertIn("gives the figure macro_power_mw as 'n/a', not a number", result.stdout)

    def test_failed_power_check_fails(self):
        result = reports("power_failed.json")
        self.assertEqual(result.returncode, 1, result.stdout)
        self.assertIn("the power check of the idle window is fail", result.stdout)

    def test_missing_report_fails(self):
        result = reports("none.json")
        self.assertEqual(result.returncode, 1, result.stdout)
        self.assertIn("power_ratio: FAIL no ", result.stdout)

    def test_missing_routed_design_fails(self):
        result = ratio("--final", os.path.join(CASES, "none.odb"))
        self.assertEqual(result.returncode, 1, result.stdout)
        self.assertIn("power_ratio: FAIL no routed design", result.stdout)


if __name__ == "__main__":
    unittest.main()
