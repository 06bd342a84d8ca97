#!/usr/bin/env python3

import argparse
import os
import re
import shutil
import sys
from pathlib import Path

# v9 and the pad layer go too, because with m8 and m9 gone the v9 cut would land on m7
REMOVED_LAYERS = ["V7", "M8", "V8", "M9", "V9", "Pad"]
TOP_METAL = 7


def fail(message):
    sys.exit(f"make_platform: {message}")


def edit(path, change):
    text = path.read_text()
    new_text = change(text)
    if new_text == text:
        fail(f"{path} was not changed")
    path.write_text(new_text)


def trim_tech_lef(text):
    block = re.compile(r"^(LAYER|VIA|VIARULE)\s+(\S+)[^\n]*\n.*?^END\s+\2\s*\n", re.M | re.S)
    removed = set(REMOVED_LAYERS)
    dropped = []

    def keep(match):
        name = match.group(2)
        layers = set(re.findall(r"^\s*LAYER\s+(\S+)\s*;", match.group(0), re.M))
        if (match.group(1) == "LAYER" and name in removed) or layers & removed:
            dropped.append(name)
            return ""
        return match.group(0)

    text = block.sub(keep, text)
    missing = removed - set(dropped)
    if missing:
        fail(f"technology LEF has no layer {', '.join(sorted(missing))}")
    print(f"technology LEF: removed {' '.join(dropped)}")
    return text


def trim_set_rc(text):
    pattern = re.compile(r"^set_layer_rc\s+-(?:layer|via)\s+(\S+).*\n", re.M)
    return pattern.sub(lambda match: "" if match.group(1) in REMOVED_LAYERS else match.group(0), text)


def trim_rcx_rules(text):
    """Drop the tables of metals above M7 and every table that has one of them above."""
    if not re.search(r"^LayerCount 10\s*$", text, re.M):
        fail("extraction rules do not start from ten layers")
    text = re.sub(r"^LayerCount 10\s*$", f"LayerCount {TOP_METAL}", text, count=1, flags=re.M)
    head, body = re.split(r"(?=^Metal \d+ )", text, maxsplit=1, flags=re.M)
    tail = body[body.index("END DensityModel"):]
    body = body[:body.index("END DensityModel")]
    kept = []
    for section in re.split(r"(?=^Metal \d+ )", body, flags=re.M):
        if not section:
            continue
        title = section.splitlines()[0].split()
        metal = int(title[1])
        under = [int(title[i + 1]) for i, word in enumerate(title)
                 if word in ("UNDER", "DIAGUNDER") and i + 1 < len(title)]
        if metal > TOP_METAL or any(level > TOP_METAL for level in under):
            continue
        if metal == TOP_METAL and len(title) == 3 and title[2] in ("UNDER", "DIAGUNDER"):
            section = f"Metal {metal} {title[2]}\nWIDTH Table 0 entries: \n\n"
        if metal == TOP_METAL and len(title) == 3 and title[2] == "OVERUNDER":
            continue
        kept.append(section)
    return head + "".join(kept) + tail


def trim_tracks(text):
    return re.sub(r"^make_tracks\s+(M8|M9|Pad)\s.*\n", "", text, flags=re.M)


def fix_routing_layers(text):
    text = re.sub(r"^export MIN_ROUTING_LAYER\s*\?=.*$", "export MIN_ROUTING_LAYER       = M2", text, flags=re.M)
    return re.sub(r"^export MAX_ROUTING_LAYER\s*\?=.*$", "export MAX_ROUTING_LAYER       = M7", text, flags=re.M)


def trim_klayout_tech(text):
    removed = "|".join(REMOVED_LAYERS)
    text = re.sub(rf"'({removed})(\.\w+)? : \d+/\d+';?", "", text)
    text = text.replace(";')", "')")
    text = re.sub(rf"^\s*<connection>[^<]*\b({removed})\b[^<]*</connection>\n", "", text, flags=re.M)
    return re.sub(rf"^\s*<symbols>({removed})='[^']*'</symbols>\n", "", text, flags=re.M)


def trim_klayout_properties(text):
    layers = {"75", "80", "85", "90", "95"}

    def keep(match):
        source = re.search(r"<source>(\d+)/", match.group(0))
        return "" if source and source.group(1) in layers else match.group(0)

    return re.sub(r" <properties>\n.*?</properties>\n", keep, text, flags=re.S)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", default="build/platform/asap7_7lm")
    arguments = parser.parse_args()

    flow_home = os.environ.get("FLOW_HOME")
    if not flow_home:
        fail("FLOW_HOME is not set")
    source = Path(flow_home) / "platforms" / "asap7"
    if not (source / "config.mk").is_file():
        fail(f"no asap7 platform at {source}")

    target = Path(arguments.out)
    if target.exists():
        shutil.rmtree(target)
    shutil.copytree(source, target, symlinks=False)

    edit(target / "lef" / "asap7_tech_1x_201209.lef", trim_tech_lef)
    edit(target / "setRC.tcl", trim_set_rc)
    edit(target / "rcx_patterns.rules", trim_rcx_rules)
    edit(target / "openRoad" / "make_tracks.tcl", trim_tracks)
    edit(target / "config.mk", fix_routing_layers)
    edit(target / "KLayout" / "asap7.lyt", trim_klayout_tech)
    edit(target / "KLayout" / "asap7.lyp", trim_klayout_properties)

    # every text file of the copy must be clear of the removed layers
    names = re.compile(r"\b(M8|M9|V7|V8|V9)\b|\bPad\b")
    checked = ["lef/asap7_tech_1x_201209.lef", "setRC.tcl", "openRoad/make_tracks.tcl",
               "KLayout/asap7.lyt"]
    for name in checked:
        if names.search((target / name).read_text()):
            fail(f"{name} still names a layer above M7")
    if re.search(r"<source>(75|80|85|90|95)/", (target / "KLayout" / "asap7.lyp").read_text()):
        fail("asap7.lyp still shows a layer above M7")
    if re.search(r"^Metal ([89]|10) |UNDER ([89]|10)\b", (target / "rcx_patterns.rules").read_text(), re.M):
        fail("rcx_patterns.rules still holds a layer above M7")
    print(f"wrote {target}")


if __name__ == "__main__":
    main()
