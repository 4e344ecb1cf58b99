#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# test_kit_rules.py    antenna and TM2.bR checks on drawn cases
# ----------------------------------------------------------------------------

import os
import subprocess
import sys
import unittest

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
CHECKS = os.path.join(ROOT, "scripts", "owncheck")
CASES = os.path.dirname(os.path.abspath(__file__))
WORK = os.path.join(ROOT, "build", "own_pnr", "kit_rules")


def run(script, case, *options):
    command = [sys.executable, os.path.join(CHECKS, script + ".py"), "--gds", os.path.join(WORK, case + ".gds"),
               "--topcell", case, "--work", os.path.join(WORK, script, case)] + list(options)
    result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True, timeout=600)
    return result.returncode, result.stdout + result.stderr


class KitRuleTest(unittest.TestCase):
    @classmethod
    def setUpClass(cls):
        subprocess.run([sys.executable, os.path.join(CASES, "kit_rule_layouts.py"), "--out", WORK],
                       check=True, capture_output=True)

    def assert_fails(self, result, check, reason):
        code, output = result
        self.assertNotEqual(code, 0, output)
        self.assertRegex(output, r"(?m)^%s: FAIL, " % check)
        self.assertIn(reason, output)

    def assert_passes(self, result, check):
        code, output = result
        self.assertEqual(code, 0, output)
        self.assertRegex(output, r"(?m)^%s: PASS$" % check)

    # Antenna, diodes counted from their own metal
    def test_antenna_without_diode(self):
        self.assert_fails(run("antenna_strict", "antenna_bad"), "antenna_strict",
                          "2 gates above ratio 220 and 0 other markers")

    def test_antenna_with_diode_and_tolerance(self):
        result = run("antenna_strict", "antenna_good")
        self.assert_passes(result, "antenna_strict")
        self.assertIn("stands: gate at (1.00, 20.50) um in the top cell, ratio 210.0 from Metal1", result[1])

    def test_antenna_without_layout(self):
        self.assert_fails(run("antenna_strict", "absent"), "antenna_strict", "missing")

    def test_antenna_wrong_top_cell(self):
        self.assert_fails(run("antenna_strict", "antenna_bad", "--topcell", "centroider"), "antenna_strict",
                          "antenna_strict")

    # TopMetal2 spacing beside wide lines
    def test_two_wide_lines_4um_apart(self):
        self.assert_fails(run("drc_recommended", "tm2_space_bad"), "drc_recommended", "markers of TM2.bR")

    def test_wide_and_narrow_line_4um_apart(self):
        self.assert_fails(run("drc_recommended", "tm2_space_narrow_bad"), "drc_recommended",
                          "markers of TM2.bR")

    def test_pin_outside_drawing(self):
        self.assert_fails(run("drc_recommended", "tm2_pin_outside_bad"), "drc_recommended",
                          "pins on 134/16 outside the drawing")

    def test_two_wide_lines_5um_apart(self):
        self.assert_passes(run("drc_recommended", "tm2_space_good"), "drc_recommended")

    def test_drc_without_layout(self):
        self.assert_fails(run("drc_recommended", "absent"), "drc_recommended", "missing")

    def test_drc_unknown_table(self):
        self.assert_fails(run("drc_recommended", "tm2_space_good", "--tables", "topmetal3"), "drc_recommended",
                          "no deck with rules for table topmetal3")


if __name__ == "__main__":
    unittest.main(verbosity=2)
