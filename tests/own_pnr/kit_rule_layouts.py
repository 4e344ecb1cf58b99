#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# kit_rule_layouts.py    small GDS cases for the antenna and TM2.bR checks
# ----------------------------------------------------------------------------

import argparse
import os
import sys

import klayout.db as db

# Layers of the kit (layer, datatype)
ACTIV = (1, 0)
GATPOLY = (5, 0)
CONT = (6, 0)
METAL1 = (8, 0)
METAL2 = (10, 0)
VIA1 = (19, 0)
DIODE_RECOGNITION = (99, 31)
TOPMETAL1 = (126, 0)
TOPMETAL2 = (134, 0)
TOPMETAL2_PIN = (134, 16)

# The gate is 0.5 um long and 1.0 um wide, and its Metal1 wire 0.5 um wide,
# so the Metal1 antenna ratio equals the wire length in um.
GATE_LENGTH = 0.5
GATE_WIDTH = 1.0
WIRE_WIDTH = 0.5
DIODE_SIZE = 0.78


class Sheet:
    def __init__(self, name):
        self.layout = db.Layout()
        self.layout.dbu = 0.001
        self.cell = self.layout.create_cell(name)

    def box(self, layer, left, bottom, right, top):
        index = self.layout.layer(*layer)
        self.cell.shapes(index).insert(db.DBox(left, bottom, right, top))

    def write(self, path):
        self.layout.write(path)


# ============================================================================
# Antenna cases
# ============================================================================

def gate_with_wire(sheet, y, length):
    """Transistor whose gate runs out on a Metal1 wire; returns the wire's y range."""
    sheet.box(ACTIV, 0.0, y, 2.0, y + GATE_WIDTH)
    sheet.box(GATPOLY, 0.75, y - 0.5, 0.75 + GATE_LENGTH, y + 2.0)
    sheet.box(CONT, 0.92, y + 1.5, 1.08, y + 1.66)
    sheet.box(METAL1, 0.8, y + 1.4, 0.8 + length, y + 1.4 + WIRE_WIDTH)
    return y + 1.4, y + 1.4 + WIRE_WIDTH


def diode(sheet, left, bottom):
    """Diode of the sg13g2_antennanp kind, with its contact and Metal1 pad."""
    sheet.box(ACTIV, left, bottom, left + DIODE_SIZE, bottom + DIODE_SIZE)
    sheet.box(DIODE_RECOGNITION, left - 0.1, bottom - 0.1, left + DIODE_SIZE + 0.1, bottom + DIODE_SIZE + 0.1)
    middle_x = left + DIODE_SIZE / 2
    middle_y = bottom + DIODE_SIZE / 2
    sheet.box(CONT, middle_x - 0.08, middle_y - 0.08, middle_x + 0.08, middle_y + 0.08)
    sheet.box(METAL1, middle_x - 0.25, middle_y - 0.25, middle_x + 0.25, middle_y + 0.25)
    return middle_x, middle_y


def diode_on_metal1(sheet, y, length):
    low, high = gate_with_wire(sheet, y, length)
    diode(sheet, 2.5, (low + high - DIODE_SIZE) / 2)


def diode_through_metal2(sheet, y, length):
    """The diode joins the gate's wire only through Via1 and Metal2."""
    low, high = gate_with_wire(sheet, y, length)
    middle_y = (low + high) / 2
    diode_x, _ = diode(sheet, -4.0, middle_y - DIODE_SIZE / 2)
    for x in (diode_x, 1.6):
        sheet.box(VIA1, x - 0.095, middle_y - 0.095, x + 0.095, middle_y + 0.095)
    sheet.box(METAL2, diode_x - 0.2, middle_y - 0.2, 1.8, middle_y + 0.2)


def antenna_bad(path):
    sheet = Sheet("antenna_bad")
    gate_with_wire(sheet, 0.0, 400.0)
    diode_through_metal2(sheet, 20.0, 400.0)
    sheet.write(path)


def antenna_good(path):
    # The second gate's ratio of 210 lies between the kit's limit and the
    # tolerance, so it is listed and stands.
    sheet = Sheet("antenna_good")
    diode_on_metal1(sheet, 0.0, 400.0)
    gate_with_wire(sheet, 20.0, 210.0)
    gate_with_wire(sheet, 40.0, 50.0)
    sheet.write(path)


# ============================================================================
# TopMetal2 spacing cases
# ============================================================================

def topmetal_pair(path, name, space, second_width=6.0, pin_left=0.0):
    """Two parallel TopMetal2 lines 60 um long, the first 6 um wide, with a
    pin shape on the first line's datatype 16, and a TopMetal1 strap."""
    sheet = Sheet(name)
    sheet.box(TOPMETAL2, 0.0, 0.0, 60.0, 6.0)
    sheet.box(TOPMETAL2, 0.0, 6.0 + space, 60.0, 6.0 + space + second_width)
    sheet.box(TOPMETAL2_PIN, pin_left, 1.0, pin_left + 4.0, 5.0)
    sheet.box(TOPMETAL1, 0.0, 30.0, 60.0, 40.0)
    sheet.write(path)


CASES = {
    "antenna_bad": antenna_bad,
    "antenna_good": antenna_good,
    "tm2_space_bad": lambda path: topmetal_pair(path, "tm2_space_bad", 4.0),
    "tm2_space_narrow_bad": lambda path: topmetal_pair(path, "tm2_space_narrow_bad", 4.0, second_width=3.0),
    "tm2_pin_outside_bad": lambda path: topmetal_pair(path, "tm2_pin_outside_bad", 5.0, pin_left=58.0),
    "tm2_space_good": lambda path: topmetal_pair(path, "tm2_space_good", 5.0),
}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", required=True, help="folder for the GDS files")
    arguments = parser.parse_args()

    os.makedirs(arguments.out, exist_ok=True)
    for name, draw in CASES.items():
        path = os.path.join(arguments.out, name + ".gds")
        draw(path)
        print("kit_rule_layouts: wrote %s" % path)
    return 0


if __name__ == "__main__":
    sys.exit(main())
