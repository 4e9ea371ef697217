"""Self-test of scripts/check_spacing.py on small layouts drawn here.

Draws two GDS files in a work folder and runs the check on each. Both hold,
on M2, an 18 nm wire whose tip faces the side of a long wire (rule S.2),
and an 18 nm wire whose tip faces the 30 nm tip of a wider one (rule S.5):
  good   gaps of 25 nm and 31 nm, the rules' own figures: must pass
  bad    gaps of 20 nm and 28 nm: must fail with one pair of each rule,
         at those gaps
Exits 1 unless each verdict and figure comes out as stated.
"""

import os
import subprocess
import sys

import klayout.db as kdb

HERE = os.path.dirname(os.path.abspath(__file__))


def draw(path, tip_side_gap, tip_tip_gap):
    layout = kdb.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("selftest")
    m1 = layout.layer(19, 0)
    m2 = layout.layer(20, 0)
    m3 = layout.layer(30, 0)
    # M1 and M3 hold one large box each, far from the rest
    top.shapes(m1).insert(kdb.Box(5000, 5000, 6000, 6000))
    top.shapes(m3).insert(kdb.Box(5000, 5000, 6000, 6000))
    # S.2: a long wire and an 18 nm wire standing on its side
    top.shapes(m2).insert(kdb.Box(0, 0, 1000, 18))
    top.shapes(m2).insert(kdb.Box(500, 18 + tip_side_gap, 518, 500))
    # S.5: a 30 nm wire and an 18 nm wire, tip to tip
    top.shapes(m2).insert(kdb.Box(0, 1000, 200, 1030))
    top.shapes(m2).insert(kdb.Box(200 + tip_tip_gap, 1006, 600, 1024))
    layout.write(path)


def main():
    work = sys.argv[1] if len(sys.argv) > 1 else "build/check-spacing-selftest"
    os.makedirs(work, exist_ok=True)
    errors = []
    for name, tip_side, tip_tip in (("good", 25, 31), ("bad", 20, 28)):
        path = os.path.join(work, name + ".gds")
        draw(path, tip_side, tip_tip)
        print(f"check_spacing_selftest: {name}")
        result = subprocess.run([sys.executable, os.path.join(HERE, "check_spacing.py"), path],
                                capture_output=True, text=True)
        print(result.stdout, end="")
        out = result.stdout
        if name == "good":
            if result.returncode != 0 or "check_spacing: pass" not in out:
                errors.append("good layout did not pass")
            continue
        if result.returncode != 1:
            errors.append("bad layout did not fail")
        for expected in ("M2.S.2 25 nm: 1 pairs closer", "M2.S.5 31 nm: 1 pairs closer",
                         "M2.S.2 at (0.500, 0.028) um: gap 20.00 nm",
                         "M2.S.5 at (0.214, 1.015) um: gap 28.00 nm"):
            if expected not in out:
                errors.append(f"bad layout: '{expected}' not reported")
    for error in errors:
        print(f"check_spacing_selftest: FAIL {error}")
    if errors:
        return 1
    print("check_spacing_selftest: pass")
    return 0


if __name__ == "__main__":
    sys.exit(main())
