#!/usr/bin/env python3
"""Fail when a GDS holds anything on the layers that the seven-layer platform removed."""

import argparse
import os
import re
import sys
import xml.etree.ElementTree as ElementTree
from pathlib import Path

REMOVED_LAYERS = ("M8", "M9", "V7", "V8")


def fail(message):
    print(f"check_gds_layers: FAIL: {message}")
    sys.exit(1)


def stream_map(path):
    if not path.is_file():
        fail(f"no technology file {path}")
    node = ElementTree.parse(path).getroot().find("./reader-options/lefdef/layer-map")
    if node is None or not node.text:
        fail(f"{path} has no LEF/DEF layer map")
    entries = re.findall(r"'([\w.]+) : (\d+)/(\d+)'", node.text)
    if not entries:
        fail(f"no layer could be read from the layer map of {path}")
    return {name: (int(layer), int(datatype)) for name, layer, datatype in entries}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds", nargs="?", default="build/flow/final.gds")
    parser.add_argument("--platform", default="build/platform/asap7_7lm")
    arguments = parser.parse_args()

    try:
        import klayout.db as db
    except ImportError:
        fail(f"{sys.executable} has no klayout module")

    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    kit_map = stream_map(Path(flow_home) / "platforms" / "asap7" / "KLayout" / "asap7.lyt")
    platform_map = stream_map(Path(arguments.platform) / "KLayout" / "asap7.lyt")

    # the kit's map gives the stream layers. Every datatype of such a layer
    # counts, because the map names only drawing, label and pin.
    removed = {}
    for name in REMOVED_LAYERS:
        if name not in kit_map:
            fail(f"the kit's layer map has no {name}")
        if name in platform_map:
            fail(f"the platform's layer map still has {name}, so it is not the seven-layer platform")
        removed[kit_map[name][0]] = name
    for name, (layer, datatype) in platform_map.items():
        if layer in removed:
            fail(f"the platform maps {name} to {layer}/{datatype}, which was {removed[layer]}")

    gds = Path(arguments.gds)
    if not gds.is_file():
        fail(f"no GDS {gds}")
    layout = db.Layout()
    try:
        layout.read(str(gds))
    except RuntimeError as error:
        fail(f"{gds} cannot be read: {error}")
    if layout.cells() == 0:
        fail(f"{gds} has no cell")

    # count shapes, texts included, in every cell of the library
    found = {layer: 0 for layer in removed}
    places = []
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.layer not in removed:
            continue
        for cell in layout.each_cell():
            shapes = cell.shapes(index)
            if shapes.is_empty():
                continue
            found[info.layer] += shapes.size()
            for shape in shapes.each():
                if len(places) < 5:
                    box = shape.dbbox()
                    places.append(f"{removed[info.layer]} {info.layer}/{info.datatype} in {cell.name} at "
                                  f"({box.left:.3f}, {box.bottom:.3f}) to ({box.right:.3f}, {box.top:.3f}) um")

    tops = [cell.name for cell in layout.top_cells()]
    top = ", ".join(tops[:3]) + (f" and {len(tops) - 3} more" if len(tops) > 3 else "")
    print(f"check_gds_layers: {gds}, {layout.cells()} cells, top {top}, {len(layout.layer_indexes())} layers")
    for layer, name in sorted(removed.items()):
        print(f"check_gds_layers: {name:3} (stream layer {layer}, any datatype) {found[layer]} shapes")
    for place in places:
        print(f"check_gds_layers: {place}")
    total = sum(found.values())
    if total:
        fail(f"{gds} has {total} shape{'s' if total > 1 else ''} on layers above M7")
    print(f"check_gds_layers: PASS, no shape on {', '.join(REMOVED_LAYERS)} in {gds}")


if __name__ == "__main__":
    main()
