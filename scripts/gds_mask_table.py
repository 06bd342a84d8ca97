#!/usr/bin/env python3
"""Rewrite the mask table of the integration notes from two GDS streams, layer by layer."""

import argparse
import collections
import hashlib
import re
import sys
import textwrap
import time
import xml.etree.ElementTree as ElementTree
from pathlib import Path

SCRIPT = "scripts/gds_mask_table.py"
BLOCK = "masks"
WIDTH = 76
TILE = 20.0


def fail(message):
    print(f"gds_mask_table: FAIL: {message}")
    sys.exit(1)


def fill(text):
    protected = re.sub(r"``[^`]+``", lambda match: match.group(0).replace(" ", "\0"), text)
    lines = textwrap.wrap(protected, WIDTH, break_on_hyphens=False, break_long_words=False)
    return [line.replace("\0", " ") for line in lines]


def list_table(caption, header, rows):
    lines = [f".. list-table:: {caption}", "   :header-rows: 1", ""]
    for row in [header] + rows:
        for index, cell in enumerate(row):
            lines.append(("   * - " if index == 0 else "     - ") + cell)
    return lines


# names from the layer properties, then the flow's stream map over them
def layer_names(platform):
    technology = platform / "KLayout" / "asap7.lyt"
    properties = platform / "KLayout" / "asap7.lyp"
    for path in (technology, properties):
        if not path.is_file():
            fail(f"no {path}")
    names = {}
    try:
        for node in ElementTree.parse(properties).getroot().iter("properties"):
            source = re.fullmatch(r"(\d+)/(\d+)(@\d+)?", (node.findtext("source") or "").strip())
            name = re.sub(r"^\d+\s*/\s*\d+\s*", "", (node.findtext("name") or "").strip())
            if source and name:
                names[int(source.group(1)), int(source.group(2))] = name
        node = ElementTree.parse(technology).getroot().find("./reader-options/lefdef/layer-map")
    except ElementTree.ParseError as error:
        fail(f"cannot parse the layer files of {platform}: {error}")
    entries = re.findall(r"'([\w.]+) : (\d+)/(\d+)'", node.text if node is not None and node.text else "")
    if not entries:
        fail(f"no layer could be read from the stream map of {technology}")
    for name, layer, datatype in entries:
        names[int(layer), int(datatype)] = name
    return names


def read_stream(db, path):
    if not path.is_file():
        fail(f"no GDS {path}")
    layout = db.Layout()
    try:
        layout.read(str(path))
    except RuntimeError as error:
        fail(f"{path} cannot be read: {error}")
    tops = layout.top_cells()
    if len(tops) != 1:
        fail(f"{path} has {len(tops)} top cells, not one")
    layers = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.layer < 0 or info.datatype < 0:
            fail(f"{path} holds the layer '{info}' without a stream number")
        layers[info.layer, info.datatype] = index
    return layout, tops[0], layers


def digest(path):
    hasher = hashlib.sha256()
    with path.open("rb") as stream:
        for chunk in iter(lambda: stream.read(1 << 24), b""):
            hasher.update(chunk)
    return hasher.hexdigest()[:16]


# flat shapes and labels of one layer, from the top cell down
def layer_contents(db, top, index):
    region = db.Region(top.begin_shapes_rec(index))
    shapes = region.count()
    labels = collections.Counter()
    if db.Texts(top.begin_shapes_rec(index)).count():
        shape_iterator = top.begin_shapes_rec(index)
        shape_iterator.shape_flags = db.Shapes.STexts
        while not shape_iterator.at_end():
            text = shape_iterator.shape().text.transformed(shape_iterator.trans())
            labels[text.string, text.x, text.y] += 1
            shape_iterator.next()
    return shapes + sum(labels.values()), labels


# merged flat XOR of one layer, tile by tile
def layer_xor(db, before, after, index_before, index_after, threads):
    processor = db.TilingProcessor()
    processor.dbu = before[0].dbu
    processor.tile_size(TILE, TILE)
    processor.threads = threads
    processor.input("before", before[1].begin_shapes_rec(index_before))
    processor.input("after", after[1].begin_shapes_rec(index_after))
    only_before = db.Region()
    only_after = db.Region()
    processor.output("only_before", only_before)
    processor.output("only_after", only_after)
    processor.queue("_output(only_before, before - after); _output(only_after, after - before)")
    processor.execute("mask xor")
    scale = before[0].dbu ** 2
    return only_before.area() * scale, only_after.area() * scale


def area_text(value, labels):
    text = "0" if value == 0 else ("< 0.000001" if value < 0.000001 else f"{value:,.6f}")
    if labels:
        text += f", {labels} label{'s' if labels > 1 else ''}"
    return text


def compare(db, before_path, after_path, names, threads):
    before = read_stream(db, before_path)
    after = read_stream(db, after_path)
    if before[0].dbu != after[0].dbu:
        fail(f"{before_path} has a database unit of {before[0].dbu} um, {after_path} {after[0].dbu} um")

    rows = []
    changed = []
    for key in sorted(set(before[2]) | set(after[2])):
        name = names.get(key, "unnamed")
        # a layer that one stream lacks is compared against an empty one
        indexes = [stream[2].get(key) for stream in (before, after)]
        counts = []
        labels = []
        for stream, path, index in zip((before, after), (before_path, after_path), indexes):
            if index is None:
                counts.append("absent")
                labels.append(collections.Counter())
                continue
            try:
                count, found = layer_contents(db, stream[1], index)
            except RuntimeError as error:
                fail(f"layer {key[0]}/{key[1]} of {path} cannot be read: {error}")
            counts.append(f"{count:,}")
            labels.append(found)
        index_before = indexes[0] if indexes[0] is not None else before[0].layer(db.LayerInfo(*key))
        index_after = indexes[1] if indexes[1] is not None else after[0].layer(db.LayerInfo(*key))
        try:
            area_before, area_after = layer_xor(db, before, after, index_before, index_after, threads)
        except RuntimeError as error:
            fail(f"layer {key[0]}/{key[1]} cannot be compared: {error}")
        labels_before = sum((labels[0] - labels[1]).values())
        labels_after = sum((labels[1] - labels[0]).values())
        differs = bool(area_before or area_after or labels_before or labels_after)
        if differs:
            changed.append(name if name != "unnamed" else f"{key[0]}/{key[1]}")
        rows.append([f"{key[0]}/{key[1]}", name, counts[0], counts[1], area_text(area_before, labels_before),
                     area_text(area_after, labels_after), "yes" if differs else "no"])
        print(f"gds_mask_table: {key[0]}/{key[1]} {name}: {counts[0]} and {counts[1]} shapes,"
              f" {'changed' if differs else 'unchanged'}", flush=True)
    return before, after, rows, changed


def mask_block(before_path, after_path, before, after, rows, changed):
    tops = {stream[1].name for stream in (before, after)}
    lines = fill(f"This table is generated by ``{SCRIPT}`` (``make mask-table``) from ``{before_path}``"
                 f" (SHA-256 {digest(before_path)}) before and ``{after_path}`` (SHA-256 {digest(after_path)})"
                 f" after, top cell{'s' if len(tops) > 1 else ''} {' and '.join(f'``{top}``' for top in sorted(tops))}."
                 f" Each layer is flattened from the top cell, merged and compared by XOR in {TILE:g} um tiles,"
                 f" so a change inside a cell or a moved instance shows as area. Labels are compared by string"
                 f" and position. Cell names, the hierarchy and properties are not compared, and a layer that a"
                 f" stream does not hold reads absent.") + [""]
    if changed:
        lines += fill(f"{len(changed)} of {len(rows)} layers change: {', '.join(changed)}.") + [""]
    else:
        lines += fill(f"None of the {len(rows)} layers changes.") + [""]
    header = ["Layer", "Name", "Shapes before", "Shapes after", "Only before (um2)", "Only after (um2)", "Changed"]
    lines += list_table(f"Layers of {before_path} against {after_path}", header, rows)
    return lines + [""]


def block_span(document):
    if not document.is_file():
        fail(f"no document {document}")
    lines = document.read_text().splitlines()
    starts = [index for index, line in enumerate(lines) if line.strip() == f".. generated: {BLOCK}"]
    ends = [index for index, line in enumerate(lines) if line.strip() == f".. end generated: {BLOCK}"]
    if len(starts) != 1 or len(ends) != 1 or ends[0] < starts[0]:
        fail(f"{document} must hold one '.. generated: {BLOCK}' line and one '.. end generated: {BLOCK}' after it")
    return lines, starts[0], ends[0]


def replace_block(document, block):
    lines, start, end = block_span(document)
    document.write_text("\n".join(lines[:start + 1] + [""] + block + lines[end:]) + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--before", required=True, help="GDS of the earlier release")
    parser.add_argument("--after", required=True, help="GDS of the later release")
    parser.add_argument("--platform", default="build/platform/asap7_7lm")
    parser.add_argument("--document", default="doc/integration.rst")
    parser.add_argument("--threads", type=int, default=1)
    arguments = parser.parse_args()

    try:
        import klayout.db as db
    except ImportError:
        fail(f"{sys.executable} has no klayout module")

    # the small inputs first, because the streams take minutes
    start = time.time()
    if not arguments.before or not arguments.after:
        fail("both --before and --after must name a GDS (GDS_BEFORE and GDS_AFTER of make mask-table)")
    before_path = Path(arguments.before)
    after_path = Path(arguments.after)
    for path in (before_path, after_path):
        if not path.is_file():
            fail(f"no GDS '{path}'")
    names = layer_names(Path(arguments.platform))
    document = Path(arguments.document)
    block_span(document)

    before, after, rows, changed = compare(db, before_path, after_path, names, max(1, arguments.threads))
    replace_block(document, mask_block(before_path, after_path, before, after, rows, changed))
    print(f"gds_mask_table: {document} rewritten, {len(rows)} layers, {len(changed)} changed"
          f"{': ' + ', '.join(changed) if changed else ''}, in {time.time() - start:.0f} s")


if __name__ == "__main__":
    main()
