# Generator of the TopMetal2 spacing test layouts: writes one small GDS per case into the folder given
import os
import sys

import klayout.db as kdb

TOPMETAL2 = (134, 0)
TOPMETAL2_PIN = (134, 2)

# name: lines as (x0, y0, x1, y1) in um on TopMetal2; names tell the expected result
CASES = {
    "fail_wide_4um_60um": [(0, 0, 60, 6), (0, 10, 60, 16)],
    "pass_wide_4um_40um": [(0, 0, 40, 6), (0, 10, 40, 16)],
    "pass_wide_5um_60um": [(0, 0, 60, 6), (0, 11, 60, 17)],
    "fail_wide_beside_narrow": [(0, 0, 60, 6), (0, 10, 60, 12)],
    "pass_narrow_4um_60um": [(0, 0, 60, 5), (0, 9, 60, 14)],
    "fail_offset_overlap_60um": [(0, 0, 100, 6), (40, 10, 140, 16)],
    "pass_offset_overlap_40um": [(0, 0, 100, 6), (60, 10, 160, 16)],
    "fail_upright_4um_60um": [(0, 0, 6, 60), (10, 0, 16, 60)],
    "pass_wide_4um_50um": [(0, 0, 50, 6), (0, 10, 50, 16)],
    "fail_notch_4um_60um": [(0, 0, 60, 6), (0, 10, 60, 16), (60, 0, 66, 16)],
}


def write_case(path, name, lines):
    layout = kdb.Layout()
    layout.dbu = 0.001
    top = layout.create_cell(name)
    metal = layout.layer(*TOPMETAL2)
    pin = layout.layer(*TOPMETAL2_PIN)

    # The first line sits in a child cell, and its pin shape alone on the pin datatype, so that the check
    # must read through the hierarchy and both datatypes.
    child = layout.create_cell("strap")
    x0, y0, x1, y1 = lines[0]
    child.shapes(pin).insert(kdb.DBox(x0, y0, x1, y1))
    top.insert(kdb.DCellInstArray(child.cell_index(), kdb.DTrans()))
    for x0, y0, x1, y1 in lines[1:]:
        top.shapes(metal).insert(kdb.DBox(x0, y0, x1, y1))
    layout.write(path)


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: tm2_spacing_cases.py OUTPUT_FOLDER")
    os.makedirs(sys.argv[1], exist_ok=True)
    for name, lines in CASES.items():
        write_case(os.path.join(sys.argv[1], name + ".gds"), name, lines)
        print(name)


if __name__ == "__main__":
    main()
