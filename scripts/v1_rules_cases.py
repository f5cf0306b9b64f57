"""Two small GDS cases for scripts/v1_rules.sh: bad.gds, with two V1 cuts 14 nm
apart in x and in y, each with a 5 nm M2 end-cap on its facing edge (the deck's
V1.S.2 wants 23 nm corner to corner), and good.gds, the same at 18 nm.
Usage: python scripts/v1_rules_cases.py OUTDIR   (run with $PYTHON_EXE, which has klayout)
"""
import os
import sys

import klayout.db as db


def case(path, gap_nm):
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("V1_CASE")
    m1, v1, m2 = layout.layer(19, 0), layout.layer(21, 0), layout.layer(20, 0)

    def box(layer, x1, y1, x2, y2):
        top.shapes(layer).insert(db.Box(x1, y1, x2, y2))

    # first cut, its M2 running west and ending 5 nm past its east edge
    box(v1, 0, 0, 18, 18)
    box(m2, -40, 0, 23, 18)
    box(m1, 0, -30, 18, 40)
    # second cut north-east of it, its M2 starting 5 nm before its west edge
    x = 18 + gap_nm
    box(v1, x, x, x + 18, x + 18)
    box(m2, x - 5, x, x + 60, x + 18)
    box(m1, x, x - 22, x + 18, x + 48)
    layout.write(path)


def main():
    out = sys.argv[1]
    os.makedirs(out, exist_ok=True)
    case(os.path.join(out, "bad.gds"), 14)
    case(os.path.join(out, "good.gds"), 18)


if __name__ == "__main__":
    main()
