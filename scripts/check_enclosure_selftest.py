"""Self-test of scripts/check_enclosure.py on small layouts drawn here.

Draws three GDS files in a work folder and runs the check on each:
  good      a 32 nm M7 strap through a V7 cut, an M8 strap over it, and a
            V2 cut in a wide M2 wire: must pass
  short     the same M7 strap stopping 4 nm below the cut, as a trimmed
            power strap does: must fail, with a bottom gap of 4 nm
  flush     the same M7 strap ending flush with the cut, and a V4 cut with
            M4 flush on one side only and 11 nm on the other three (which
            passes): must fail on the V7 cut alone, with a bottom gap of 0
Exits 1 unless each verdict and figure comes out as stated.
"""

import os
import subprocess
import sys

import klayout.db as kdb

HERE = os.path.dirname(os.path.abspath(__file__))
LAYERS = {"M2": 20, "V2": 25, "M3": 30, "V3": 35, "M4": 40, "V4": 45, "M5": 50,
          "V5": 55, "M6": 60, "V6": 65, "M7": 70, "V7": 75, "M8": 80, "V8": 85,
          "M9": 90, "V9": 95}


def draw(path, m7_bottom, v4_flush):
    layout = kdb.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("selftest")
    index = {name: layout.layer(number, 0) for name, number in LAYERS.items()}

    def box(name, x0, y0, x1, y1):
        top.shapes(index[name]).insert(kdb.Box(x0, y0, x1, y1))

    # Every layer holds a shape, so that no rule finds its layer missing.
    for name in LAYERS:
        if name.startswith("V"):
            box(name, 5000, 5000, 5100, 5100)
        else:
            box(name, 4900, 4900, 5200, 5200)
    box("M7", -16, m7_bottom, 16, 2000)
    box("V7", -16, 0, 16, 32)
    box("M8", -800, -4, 800, 1596)
    box("M2", 1000, 0, 1200, 200)
    box("V2", 1084, 84, 1116, 116)
    box("V4", 2000, 0, 2032, 32)
    box("M4", 2000 if v4_flush else 1989, -11, 2043, 43)
    box("M5", 1980, -20, 2050, 60)
    layout.write(path)


def run(path):
    result = subprocess.run([sys.executable, os.path.join(HERE, "check_enclosure.py"), path],
                            capture_output=True, text=True)
    print(result.stdout, end="")
    return result.returncode, result.stdout


def main():
    work = sys.argv[1] if len(sys.argv) > 1 else "build/check-enclosure-selftest"
    os.makedirs(work, exist_ok=True)
    errors = []
    cases = [("good", -200, False), ("short", -4, False), ("flush", 0, True)]
    for name, m7_bottom, v4_flush in cases:
        path = os.path.join(work, name + ".gds")
        draw(path, m7_bottom, v4_flush)
        print(f"check_enclosure_selftest: {name}")
        code, out = run(path)
        if name == "good":
            if code != 0 or "check_enclosure: pass" not in out:
                errors.append("good layout did not pass")
        else:
            gap = {"short": 4, "flush": 0}[name]
            if code != 1:
                errors.append(f"{name} layout did not fail")
            if f"V7.M7.EN.1 at (0.000, 0.016) um: left 0, right 0, bottom {gap}, top 11 nm" not in out:
                errors.append(f"{name} layout: the V7 cut's gaps are not reported as left 0, right 0, bottom {gap}")
            if "V4.M4.EN.1 11 nm: 2 cuts, 0 failing" not in out and name == "flush":
                errors.append("flush layout: the V4 cut with one flush side failed")
    for error in errors:
        print(f"check_enclosure_selftest: FAIL {error}")
    if errors:
        return 1
    print("check_enclosure_selftest: pass")
    return 0


if __name__ == "__main__":
    sys.exit(main())
