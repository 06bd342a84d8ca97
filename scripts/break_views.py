#!/usr/bin/env python3
"""Copy the hand-off views with three faults that the placement trial must catch."""

import argparse
import os
import re
import sys
from pathlib import Path

DESIGN = "agg_combiner"
MOVED_PIN = "in_data[0]"
DROPPED_ARC_PIN = "out_valid"
LATE_EARLY_PIN = "out_data[0]"
EARLY_SHIFT_PS = 20.0


def fail(message):
    print(f"break_views: FAIL: {message}")
    sys.exit(1)


def move_pin_to_m8(text):
    start = text.find(f"  PIN {MOVED_PIN}\n")
    end = text.find(f"  END {MOVED_PIN}\n", start)
    if start < 0 or end < 0:
        fail(f"no pin {MOVED_PIN} in the LEF")
    pin, count = re.subn(r"LAYER M\d+ ;", "LAYER M8 ;", text[start:end])
    if count == 0:
        fail(f"pin {MOVED_PIN} has no layer")
    return text[:start] + pin + text[end:]


def matching_brace(text, opening):
    depth = 0
    for index in range(opening, len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return index
    fail("unbalanced braces in the Liberty")


def drop_arc(text):
    pin = text.find(f'pin("{DROPPED_ARC_PIN}")')
    if pin < 0:
        fail(f"no pin {DROPPED_ARC_PIN} in the Liberty")
    pin_end = matching_brace(text, text.index("{", pin))
    timing = text.find("timing()", pin, pin_end)
    if timing < 0:
        fail(f"pin {DROPPED_ARC_PIN} has no timing group")
    timing_end = matching_brace(text, text.index("{", timing))
    line_start = text.rfind("\n", 0, timing) + 1
    return text[:line_start] + text[timing_end + 2:]


def delay_early_arc(text):
    pin = text.find(f'pin("{LATE_EARLY_PIN}")')
    if pin < 0:
        fail(f"no pin {LATE_EARLY_PIN} in the early Liberty")
    pin_end = matching_brace(text, text.index("{", pin))
    body = text[pin:pin_end]
    moved, count = re.subn(
        r'(cell_(?:rise|fall)\([^)]*\)\s*\{\s*index_1\("[^"]*"\);\s*values\(")([^"]+)',
        lambda match: match.group(1) + ",".join(f"{float(value) + EARLY_SHIFT_PS:.5f}" for value in match.group(2).split(",")),
        body)
    if count == 0:
        fail(f"pin {LATE_EARLY_PIN} has no clock to output table")
    return text[:pin] + moved + text[pin_end:]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("views")
    parser.add_argument("out")
    arguments = parser.parse_args()
    views = Path(arguments.views)
    out = Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)

    lef = views / f"{DESIGN}.lef"
    if not lef.is_file():
        fail(f"no LEF {lef}")
    (out / lef.name).write_text(move_pin_to_m8(lef.read_text()))
    print(f"break_views: {MOVED_PIN} moved to M8 in {out / lef.name}")

    for corner in ("SS", "TT", "FF"):
        liberty = views / f"{DESIGN}_{corner}.lib"
        if not liberty.is_file():
            fail(f"no Liberty {liberty}")
        (out / liberty.name).write_text(drop_arc(liberty.read_text()))
        print(f"break_views: the arc to {DROPPED_ARC_PIN} left out of {out / liberty.name}")

        early = views / f"{DESIGN}_{corner}_early.lib"
        if not early.is_file():
            fail(f"no Liberty {early}")
        (out / early.name).write_text(delay_early_arc(early.read_text()))
        print(f"break_views: the early arc to {LATE_EARLY_PIN} made {EARLY_SHIFT_PS:.0f} ps later in {out / early.name}")

        spef = views / f"{DESIGN}_{corner}.spef"
        link = out / spef.name
        if link.is_symlink() or link.exists():
            link.unlink()
        os.symlink(spef.resolve(), link)

    link = out / f"{DESIGN}.v"
    if link.is_symlink() or link.exists():
        link.unlink()
    os.symlink((views / link.name).resolve(), link)


if __name__ == "__main__":
    main()
