#!/usr/bin/env python3
"""Compare the pins and outline of two LEF abstracts of one block."""

import argparse
import pathlib
import re
import sys


def fail(message):
    print(f"LEF-COMPARE FAIL: {message}")
    sys.exit(1)


# macro header lines and each pin's direction, use and shapes, in order
def read_abstract(path):
    if not path.is_file():
        fail(f"{path} is missing")
    lines = [line.strip() for line in path.read_text().splitlines()]
    header = {}
    pins = {}
    pin = None
    in_macro = False
    for line in lines:
        if line.startswith("MACRO "):
            in_macro = True
            header["MACRO"] = line
            continue
        if not in_macro:
            continue
        if line.startswith("OBS"):
            break
        word = line.split(" ", 1)[0]
        if pin is None:
            if word in ("CLASS", "ORIGIN", "FOREIGN", "SIZE", "SYMMETRY", "SITE"):
                header[word] = line
            elif word == "PIN":
                pin = line.split()[1]
                if pin in pins:
                    fail(f"{path}: pin {pin} appears twice")
                pins[pin] = []
            elif line and word != "END":
                fail(f"{path}: unexpected line in the macro header: {line}")
            continue
        if line == f"END {pin}":
            pin = None
            continue
        if word in ("DIRECTION", "USE", "PORT", "LAYER", "RECT", "POLYGON", "END", "SHAPE", "CLASS"):
            pins[pin].append(re.sub(r"\s+", " ", line))
        elif line:
            fail(f"{path}: unparsed line in pin {pin}: {line}")
    if "SIZE" not in header:
        fail(f"{path}: no SIZE")
    if not pins:
        fail(f"{path}: no pins")
    return header, pins


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("reference", type=pathlib.Path)
    parser.add_argument("candidate", type=pathlib.Path)
    arguments = parser.parse_args()

    reference_header, reference_pins = read_abstract(arguments.reference)
    candidate_header, candidate_pins = read_abstract(arguments.candidate)
    differences = []
    for key in sorted(set(reference_header) | set(candidate_header)):
        if reference_header.get(key) != candidate_header.get(key):
            differences.append(f"{key}: {reference_header.get(key)} against {candidate_header.get(key)}")
    for name in sorted(set(reference_pins) | set(candidate_pins)):
        if name not in candidate_pins:
            differences.append(f"pin {name} is missing")
        elif name not in reference_pins:
            differences.append(f"pin {name} is new")
        elif reference_pins[name] != candidate_pins[name]:
            differences.append(f"pin {name} differs in its shapes or direction")
    for line in differences[:20]:
        print(line)
    if differences:
        fail(f"{len(differences)} differences in pins or outline")
    shapes = sum(len([line for line in shapes if line.startswith(("RECT", "POLYGON"))]) for shapes in reference_pins.values())
    print(f"LEF-COMPARE PASS: {len(reference_pins)} pins with {shapes} shapes and the outline "
          f"({reference_header['SIZE']}) are equal")


if __name__ == "__main__":
    main()
