#!/usr/bin/env python3
"""Small drawn layouts for scripts/check_gds_layers.py, with and without a V7 cut."""

import subprocess
import sys
from pathlib import Path

import klayout.db as db

ROOT = Path(__file__).resolve().parents[2]
WORK = ROOT / "build" / "checks" / "gds_layers"

# stream layers of the kit's map: M1 to M7, V1 to V6, and V7
METALS = [(19, 0), (20, 0), (30, 0), (40, 0), (50, 0), (60, 0), (70, 0)]
CUTS = [(21, 0), (25, 0), (35, 0), (45, 0), (55, 0), (65, 0)]
V7 = (75, 0)


def draw(path, extra_layers):
    layout = db.Layout()
    layout.dbu = 0.00025
    top = layout.create_cell("gds_layers_test")
    for step, (layer, datatype) in enumerate(METALS + CUTS + extra_layers):
        index = layout.layer(layer, datatype)
        top.shapes(index).insert(db.DBox(step * 0.5, 0.0, step * 0.5 + 0.2, 0.2))
    top.shapes(layout.layer(70, 2)).insert(db.DText("VDD", 0.1, 0.1))
    layout.write(str(path))


def run(path):
    result = subprocess.run([sys.executable, str(ROOT / "scripts" / "check_gds_layers.py"), str(path)],
                            cwd=ROOT, capture_output=True, text=True)
    print(result.stdout, end="")
    return result.returncode


def main():
    WORK.mkdir(parents=True, exist_ok=True)
    clean = WORK / "seven_layers.gds"
    with_v7 = WORK / "with_v7.gds"
    draw(clean, [])
    draw(with_v7, [V7])

    passed = 0
    failed = 0
    for path, expected in ((clean, "pass"), (with_v7, "fail")):
        status = run(path)
        if (status == 0) == (expected == "pass"):
            passed += 1
        else:
            failed += 1
            print(f"test_gds_layers: {path.name} should {expected}, and the check exited with {status}")
    print(f"{passed} passed, {failed} failed")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
