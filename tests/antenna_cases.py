#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# antenna_cases.py: small layouts for the GDS antenna check
# ----------------------------------------------------------------------------
"""Write four small GDS files, each an sg13g2_inv_1 from the kit's cells
with or without a Metal2 plate of 80 um2 on its input (gate area 0.2418 um2,
a ratio over 300 against the limit of 200), and run scripts/antenna_gds.py
on each:

    clean       the cell alone                                 must pass
    plate       the plate, no diode                            must fail
    diode_m2    the plate and an sg13g2_antennanp joined to it
                on Metal2                                      must pass
    diode_m3    the same diode joined only on Metal3, so that
                at the Metal2 step the gate has no diode       must fail

The last case is the one that the kit's own deck passes, since it counts
a diode that only a higher metal joins.

    antenna_cases.py --out DIR

Exit 0 when every case gives its verdict, 1 when one does not, 2 when a
case could not run.
"""

import argparse
import os
import subprocess
import sys

import klayout.db as kdb

CASES = {"clean": 0, "plate": 1, "diode_m2": 0, "diode_m3": 1}
LAYERS = {"Metal1": (8, 0), "Via1": (19, 0), "Metal2": (10, 0),
          "Via2": (29, 0), "Metal3": (30, 0)}
TOP = "antenna_case"


def um_box(x1, y1, x2, y2):
    return kdb.DBox(x1, y1, x2, y2)


def build(case, cell_gds, path):
    layout = kdb.Layout()
    layout.dbu = 0.001
    layout.read(cell_gds)
    top = layout.create_cell(TOP)
    inv = layout.cell("sg13g2_inv_1")
    diode = layout.cell("sg13g2_antennanp")
    if inv is None or diode is None:
        raise SystemExit(f"{cell_gds} lacks sg13g2_inv_1 or sg13g2_antennanp")
    top.insert(kdb.DCellInstArray(inv.cell_index(), kdb.DTrans(0, 0)))
    shapes = {name: top.shapes(layout.layer(*number)) for name, number in LAYERS.items()}

    def via(layer, x, y):
        shapes[layer].insert(um_box(x - 0.095, y - 0.095, x + 0.095, y + 0.095))

    if case != "clean":
        # input pin A of inv_1 is Metal1 0.31..0.625 x 1.52..1.85
        via("Via1", 0.47, 1.685)
        shapes["Metal2"].insert(um_box(0.35, 1.56, 0.59, 10.0))
        shapes["Metal2"].insert(um_box(0.0, 10.0, 20.0, 14.0))
    if case in ("diode_m2", "diode_m3"):
        # the diode at x = 4 um; its pin A is Metal1 4.38..4.63 x 1.13..2.68
        top.insert(kdb.DCellInstArray(diode.cell_index(), kdb.DTrans(4.0, 0)))
        via("Via1", 4.505, 1.9)
        if case == "diode_m2":
            shapes["Metal2"].insert(um_box(4.385, 1.78, 4.625, 10.0))
        else:
            # a short Metal2 stub on the diode, Metal3 across to the plate
            shapes["Metal2"].insert(um_box(4.385, 1.78, 4.625, 2.5))
            via("Via2", 4.505, 2.3)
            shapes["Metal3"].insert(um_box(4.385, 2.2, 15.0, 2.4))
            shapes["Metal2"].insert(um_box(14.8, 2.1, 15.1, 10.0))
            via("Via2", 14.95, 2.3)
    options = kdb.SaveLayoutOptions()
    options.add_cell(top.cell_index())
    layout.write(path, options)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--out", required=True)
    parser.add_argument("--cell-gds", default=os.path.join(
        os.environ.get("FLOW_HOME", ""), "platforms/ihp-sg13g2/gds/sg13g2_stdcell.gds"))
    args = parser.parse_args()
    if not os.path.isfile(args.cell_gds):
        print(f"antenna_cases: ERROR: no cell GDS at {args.cell_gds}")
        sys.exit(2)
    os.makedirs(args.out, exist_ok=True)
    here = os.path.dirname(os.path.abspath(__file__))
    check = os.path.join(here, "..", "scripts", "antenna_gds.py")
    wrong = 0
    for case, expected in CASES.items():
        path = os.path.join(args.out, f"{case}.gds")
        build(case, args.cell_gds, path)
        result = subprocess.run([sys.executable, check, "--gds", path, "--top", TOP,
                                 "--out", os.path.join(args.out, case), "--threads", "1"],
                                capture_output=True, text=True, check=False)
        last = result.stdout.strip().splitlines()[-1] if result.stdout.strip() else ""
        if result.returncode == 2 or result.returncode not in (0, 1):
            print(f"antenna_cases: {case}: the check could not run: {last}")
            sys.exit(2)
        verdict = "PASS" if result.returncode == expected else "WRONG"
        if verdict == "WRONG":
            wrong += 1
        print(f"antenna_cases: {case:9s} exit {result.returncode}, expected {expected}: {verdict}"
              f"  [{result.stdout.strip().splitlines()[-2] if result.stdout.count(chr(10)) > 1 else last}]")
    print(f"antenna_cases: {len(CASES) - wrong} of {len(CASES)} cases as expected")
    sys.exit(1 if wrong else 0)


if __name__ == "__main__":
    main()
