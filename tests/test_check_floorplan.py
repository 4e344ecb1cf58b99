#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# test_check_floorplan.py    floorplan check on good and broken layouts
# ----------------------------------------------------------------------------

import os
import re
import subprocess
import sys
import tempfile
import unittest

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CHECK = os.path.join(ROOT, "scripts", "check_floorplan.py")
CONFIG = os.path.join(ROOT, "flow", "config.mk")
PLACED = os.path.join(ROOT, "tests", "cases", "floorplan", "placed.def")

# The case holds macros, pins and straps but no standard cells, so the
# utilization and chain rules are left to the flow run.
RULES = "outline,notch,pin_sides,supply_taps,macros,layers,metal5_free"


def run_check(text, rules=RULES):
    with tempfile.TemporaryDirectory() as folder:
        path = os.path.join(folder, "case.def")
        with open(path, "w") as handle:
            handle.write(text)
        result = subprocess.run([sys.executable, CHECK, "--def", path, "--config", CONFIG, "--only", rules],
                                capture_output=True, text=True)
    return result.returncode, result.stdout


class CheckFloorplanTest(unittest.TestCase):
    def setUp(self):
        with open(PLACED) as handle:
            self.good = handle.read()

    def assert_fails(self, text, rule):
        code, output = run_check(text)
        self.assertEqual(code, 1, output)
        self.assertRegex(output, r"(?m)^%s\s+FAIL" % rule)

    def test_good_layout_passes(self):
        code, output = run_check(self.good)
        self.assertEqual(code, 0, output)

    def test_pixel_pin_on_north_edge(self):
        broken, count = re.subn(r"(- pix_valid .*?FIXED \( )\d+ \d+",
                                r"\g<1>1500000 2580000", self.good, count=1, flags=re.S)
        self.assertEqual(count, 1)
        self.assert_fails(broken, "pin_sides")

    def test_ahb_pin_in_notch(self):
        broken, count = re.subn(r"(- ahb_hsel .*?FIXED \( )\d+ \d+",
                                r"\g<1>500000 400000", self.good, count=1, flags=re.S)
        self.assertEqual(count, 1)
        self.assert_fails(broken, "notch")

    def test_strip_facing_wrong_way(self):
        broken, count = re.subn(r"(u_strip_1\.u_macro \S+ \+ FIXED \( \d+ \d+ \)) N",
                                r"\1 FS", self.good, count=1)
        self.assertEqual(count, 1)
        self.assert_fails(broken, "macros")

    def test_line_buffer_pins_south(self):
        broken, count = re.subn(r"(u_lb0\.u_macro \S+ \+ FIXED \( \d+ \d+ \)) FS",
                                r"\1 N", self.good, count=1)
        self.assertEqual(count, 1)
        self.assert_fails(broken, "macros")

    def test_missing_supply_tap(self):
        broken, count = re.subn(r"\s+\+ PORT\s+\+ LAYER TopMetal2 \( -10000 -10000 \) \( 10000 10000 \)\s+"
                                r"\+ FIXED \( 1680000 \d+ \) N", "", self.good, count=1)
        self.assertEqual(count, 1)
        self.assert_fails(broken, "supply_taps")


if __name__ == "__main__":
    unittest.main()
