#!/usr/bin/env python3
"""Rewrite the generated blocks of the integration notes from the final database and the clock check."""

import argparse
import json
import os
import re
import shlex
import subprocess
import sys
import tempfile
import textwrap
import tomllib
from pathlib import Path

SCRIPT = "scripts/integration_tables.py"
BLOCKS = ("source", "pins", "power", "clocks", "spares")
EDGE_ORDER = ("west", "north", "east", "south")
EPSILON = 0.0005
WIDTH = 76


def fail(message):
    print(f"integration_tables: FAIL: {message}")
    sys.exit(1)


def um(value):
    return f"{value:.3f}"


def short(value):
    return f"{value:.3f}".rstrip("0").rstrip(".")


def alternatives(values):
    values = [short(value) for value in values]
    if len(values) == 1:
        return values[0]
    return ", ".join(values[:-1]) + " or " + values[-1]


def names_list(names):
    if len(names) == 1:
        return names[0]
    return ", ".join(names[:-1]) + " and " + names[-1]


def fill(text):
    # keep inline literals on one line
    protected = re.sub(r"``[^`]+``", lambda match: match.group(0).replace(" ", "\0"), text)
    lines = textwrap.wrap(protected, WIDTH, break_on_hyphens=False, break_long_words=False)
    return [line.replace("\0", " ") for line in lines]


def list_table(caption, header, rows):
    lines = [f".. list-table:: {caption}" if caption else ".. list-table::", "   :header-rows: 1", ""]
    for row in [header] + rows:
        for index, cell in enumerate(row):
            lead = "   * -" if index == 0 else "     -"
            if not cell:
                lines.append(lead)
                continue
            wrapped = textwrap.wrap(cell, WIDTH, initial_indent=lead + " ", subsequent_indent="       ",
                                    break_on_hyphens=False, break_long_words=False)
            lines.extend(wrapped)
    return lines


# facts of the database, written by the tcl beside this script
def read_facts(database, openroad, facts_file):
    if not database.is_file():
        fail(f"no database {database}")
    tcl = Path(__file__).resolve().with_name("integration_tables.tcl")
    if not tcl.is_file():
        fail(f"no {tcl}")
    facts_file.unlink(missing_ok=True)
    environment = dict(os.environ, INTEGRATION_DB=str(database), INTEGRATION_FACTS=str(facts_file))
    command = shlex.split(openroad) + ["-exit", "-no_init", str(tcl)]
    try:
        result = subprocess.run(command, env=environment, capture_output=True, text=True)
    except OSError as error:
        fail(f"cannot run {command[0]}: {error}")
    if result.returncode or not facts_file.is_file():
        print(result.stdout[-3000:] + result.stderr[-3000:])
        fail(f"openroad did not write the facts of {database} (exit {result.returncode})")
    try:
        return json.loads(facts_file.read_text())
    except json.JSONDecodeError as error:
        fail(f"cannot parse {facts_file}: {error}")


def split_bit(name):
    match = re.fullmatch(r"(\w+)\[(\d+)\]", name)
    if match:
        return match.group(1), int(match.group(2))
    if not re.fullmatch(r"\w+", name):
        fail(f"cannot parse the port name {name}")
    return name, None


def bit_ranges(base, bits):
    if bits == [None]:
        return [base]
    ordered = sorted(bits, reverse=True)
    ranges = []
    start = previous = ordered[0]
    for bit in ordered[1:] + [None]:
        if bit is not None and bit == previous - 1:
            previous = bit
            continue
        ranges.append(f"{base}[{start}]" if start == previous else f"{base}[{start}:{previous}]")
        if bit is not None:
            start = previous = bit
    return ranges


def literal_list(base, bits):
    return ", ".join(f"``{name}``" for name in bit_ranges(base, bits))


def cell_name(master):
    return re.sub(r"_ASAP7_75t_[A-Z]+$", "", master)


def inside(box, x, y):
    return box[0] - EPSILON <= x <= box[2] + EPSILON and box[1] - EPSILON <= y <= box[3] + EPSILON


# signal ports: edge, layer, centre and the cells between pin and logic
def read_ports(facts):
    die = facts["die"]
    ports = []
    for port in facts["ports"]:
        if port["type"] in ("POWER", "GROUND"):
            continue
        if len(port["pins"]) != 1:
            fail(f"port {port['name']} has {len(port['pins'])} pin shapes, not one")
        x0, y0, x1, y1 = port["pins"][0]["box"]
        if abs(x0 - die[0]) < EPSILON:
            edge = "west"
        elif abs(x1 - die[2]) < EPSILON:
            edge = "east"
        elif abs(y1 - die[3]) < EPSILON:
            edge = "north"
        elif abs(y0 - die[1]) < EPSILON:
            edge = "south"
        else:
            fail(f"the pin of {port['name']} is not at the outline")
        side = edge in ("west", "east")
        base, bit = split_bit(port["name"])

        masters = [cell_name(cell["master"]) for cell in port["chain"]]
        delays = []
        for master in masters:
            if not master.startswith("HB"):
                break
            delays.append(master)
        port_cell = port["chain"][len(delays)] if len(delays) < len(masters) else None
        ports.append({
            "name": port["name"], "base": base, "bit": bit, "edge": edge, "layer": port["pins"][0]["layer"],
            "position": (y0 + y1) / 2 if side else (x0 + x1) / 2,
            "centre": ((x0 + x1) / 2, (y0 + y1) / 2),
            "depth": (x1 - x0) if side else (y1 - y0), "width": (y1 - y0) if side else (x1 - x0),
            "cells": port["cells"], "delays": tuple(delays),
            "cell": cell_name(port_cell["master"]) if port_cell else None,
            "cell_box": port_cell["box"] if port_cell else None,
        })
    if not ports:
        fail(f"{facts['database']} has no signal port")
    return ports


def group_ports(ports, key):
    groups = {}
    for port in ports:
        groups.setdefault(key(port), []).append(port)
    return sorted(groups.values(), key=lambda group: (EDGE_ORDER.index(group[0]["edge"]),
                                                      min(port["position"] for port in group)))


def read_straps(facts):
    straps = {}
    for strap in facts["straps"]:
        x0, y0, x1, y1 = strap["box"]
        if x1 - x0 >= y1 - y0:
            fail(f"an M7 wire of {strap['net']} at y = {um(y0)} um runs along x, not as a strap")
        straps.setdefault(strap["net"], []).append(strap["box"])
    if not straps:
        fail(f"{facts['database']} has no M7 straps")
    return straps


def strap_centres(boxes):
    return sorted({round((box[0] + box[2]) / 2, 4) for box in boxes})


def series(axis, values):
    values = sorted(set(values))
    if len(values) == 1:
        return f"{axis} = {um(values[0])} um (1)"
    steps = sorted({round(b - a, 3) for a, b in zip(values, values[1:])})
    if len(steps) == 1:
        return f"{axis} = {um(values[0])} to {um(values[-1])} um, every {short(steps[0])} um ({len(values)})"
    return f"{axis} = {um(values[0])} to {um(values[-1])} um, spaced {alternatives(steps)} um ({len(values)})"


def pitch(values):
    steps = {round(b - a, 3) for a, b in zip(values, values[1:])}
    return steps.pop() if len(steps) == 1 else None


def pins_block(facts, ports, straps, run):
    lines = []

    # pin shape and layers
    sizes = sorted({(round(port["depth"], 3), round(port["width"], 3)) for port in ports})
    size_text = " or ".join(f"{um(depth)} um deep and {um(width)} um wide" for depth, width in sizes)
    layers = {}
    for edge in EDGE_ORDER:
        used = sorted({port["layer"] for port in ports if port["edge"] == edge})
        if len(used) > 1:
            fail(f"the {edge} edge has pins on {names_list(used)}")
        if used:
            layers.setdefault(used[0], []).append(edge)
    placement = " and ".join(
        f"on {layer} along the {names_list(edges)} {'edges' if len(edges) > 1 else 'edge'}"
        for layer, edges in layers.items())
    empty = [edge for edge in EDGE_ORDER if not any(port["edge"] == edge for port in ports)]
    text = f"Each signal pin is a rectangle at the outline, {size_text}, {placement}."
    if empty:
        text += f" The {names_list(empty)} {'edges have' if len(empty) > 1 else 'edge has'} no pin."
    axes = []
    if any(port["edge"] in ("west", "east") for port in ports):
        axes.append("along y on the side edges")
    if any(port["edge"] in ("north", "south") for port in ports):
        axes.append(f"along x on the {names_list([e for e in ('north', 'south') if e not in empty])} edge")
    text += (f" Positions are pin centres in R0, {' and '.join(axes)}. This section is generated by"
             f" ``{SCRIPT}`` from the final database of {run}.")
    lines += fill(text) + [""]

    # pin table
    rows = []
    previous_edge = None
    for group in group_ports(ports, lambda port: (port["edge"], port["base"])):
        first = group[0]
        if len({port["layer"] for port in group}) > 1:
            fail(f"the pins of {first['base']} are on more than one layer")
        axis = "y" if first["edge"] in ("west", "east") else "x"
        if first["bit"] is None:
            if len(group) > 1:
                fail(f"port {first['base']} has more than one pin")
            position, spacing = f"{axis} = {um(first['position'])} um", ""
        else:
            ordered = sorted(group, key=lambda port: port["bit"])
            steps = [b["position"] - a["position"] for a, b in zip(ordered, ordered[1:])]
            if steps and not (all(step > 0 for step in steps) or all(step < 0 for step in steps)):
                fail(f"the bits of {first['base']} are not in order along the {first['edge']} edge")
            low, high = ordered[0], ordered[-1]
            position = f"{axis} = {um(low['position'])} um (bit {low['bit']})"
            if len(ordered) > 1:
                position += f" to {um(high['position'])} um (bit {high['bit']})"
            spacing = f"{alternatives(sorted({round(abs(step), 3) for step in steps}))} um" if steps else ""
        bits = [port["bit"] for port in group]
        rows.append([first["edge"] if first["edge"] != previous_edge else "", first["layer"],
                     literal_list(first["base"], bits), position, spacing])
        previous_edge = first["edge"]

    counts = ", ".join(f"``{net}`` ({len(strap_centres(boxes))} straps)" for net, boxes in straps.items())
    pitches = {net: pitch(strap_centres(boxes)) for net, boxes in straps.items()}
    if None not in pitches.values() and len(set(pitches.values())) == 1:
        strap_spacing = f"{short(next(iter(pitches.values())))} um for each pair"
    else:
        strap_spacing = ", ".join(f"{net} {short(value)} um" if value else f"{net} uneven"
                                  for net, value in pitches.items())
    rows.append(["over the core", "M7", counts, "see Power feed", strap_spacing])
    lines += list_table(f"Pins in R0 ({run})", ["Edge", "Layer", "Pins", "Position", "Spacing"], rows) + [""]

    # cells at the ports, in the order of the first port of each
    lines += fill("The table below gives the cell between each port and the logic, and the delay cells that"
                  " hold repair has put between the pin and that cell.") + [""]
    order = {port["name"]: index for index, port in enumerate(
        sorted(ports, key=lambda port: (EDGE_ORDER.index(port["edge"]), port["position"])))}
    kinds = {}
    for port in sorted(ports, key=lambda port: order[port["name"]]):
        kinds.setdefault((port["cell"], port["delays"], port["cells"] if not port["cell"] else 0), []).append(port)
    rows = []
    for (cell, delays, fanout), members in sorted(kinds.items(), key=lambda item: (item[0][0] is None,
                                                                                   order[item[1][0]["name"]])):
        if cell:
            text = cell
        elif delays:
            text = "none after the delay cells"
        elif fanout:
            text = f"none, the port net reaches {fanout} cells"
        else:
            text = "none, the port reaches no cell"
        bases = {}
        for port in members:
            bases.setdefault(port["base"], []).append(port["bit"])
        names = ", ".join(literal_list(base, bits) for base, bits in bases.items())
        rows.append([text, ", ".join(delays), names, str(len(members))])
    lines += list_table(f"Cells at the ports ({run})", ["Cell at the port", "Delay cells between pin and cell",
                                                       "Ports", "Count"], rows) + [""]

    # port cells of the north edge in the top row, under their pins
    top = facts["top_row"]
    below = []
    offset = 0.0
    for group in group_ports([port for port in ports if port["edge"] == "north"], lambda port: port["base"]):
        boxes = [port["cell_box"] for port in group]
        if not all(box and abs(box[1] - top[1]) < EPSILON for box in boxes):
            continue
        below.append(literal_list(group[0]["base"], [port["bit"] for port in group]))
        for port, box in zip(group, boxes):
            offset = max(offset, box[0] - port["centre"][0], port["centre"][0] - box[2])
    if below:
        where = "directly below their pins" if offset < EPSILON else \
            f"at most {um(offset)} um to the side of their pins"
        lines += fill(f"The cells at the ports {names_list(below)} are placed in the top row of the core, {where}.")
        lines += [""]
    return lines


def read_feeds(path):
    if not path.is_file():
        fail(f"no feed point list {path}")
    try:
        data = tomllib.loads(path.read_text())
    except tomllib.TOMLDecodeError as error:
        fail(f"cannot parse {path}: {error}")
    sources = data.get("power", {}).get("sources")
    if not isinstance(sources, dict) or not sources:
        fail(f"{path} has no power.sources lists")
    feeds = {}
    for net, points in sources.items():
        if not isinstance(points, list) or not points:
            fail(f"power.sources.{net} in {path} is not a list of points")
        for point in points:
            if (not isinstance(point, list) or len(point) != 3 or not isinstance(point[0], str)
                    or not all(isinstance(value, (int, float)) for value in point[1:])):
                fail(f"cannot parse the feed point {point!r} of {net} in {path}")
            if point[0] != "M7":
                fail(f"the feed point {point!r} of {net} in {path} is not on M7")
        feeds[net] = [(float(x), float(y)) for _, x, y in points]
    return feeds


def power_block(facts, straps, feeds, feeds_path, run):
    for net in straps:
        if net not in feeds:
            fail(f"{feeds_path} has no power.sources.{net} list")
    for net in feeds:
        if net not in straps:
            fail(f"{feeds_path} has feed points for {net}, which has no M7 strap in {facts['database']}")

    # every feed point must lie on a strap of its own net
    for net, points in feeds.items():
        for x, y in points:
            if not any(inside(box, x, y) for box in straps[net]):
                fail(f"the {net} feed point at {um(x)}, {um(y)} um is on no M7 strap of {net} in {facts['database']}")

    rows = []
    mirrored = []
    width = facts["die"][2] - facts["die"][0]
    for net, points in feeds.items():
        columns = sorted({x for x, _ in points})
        rows.append([net, series("x", strap_centres(straps[net])), series("x", columns),
                     series("y", [y for _, y in points]), str(len(points))])
        mirrored.append(f"{um(width - columns[-1])} to {um(width - columns[0])} um ({net})"
                        if len(columns) > 1 else f"{um(width - columns[0])} um ({net})")
    lines = list_table(f"Straps and feed points in R0 ({run})",
                       ["Net", "M7 strap centres", "Feed columns", "Feed rows", "Feed points"], rows) + [""]
    lines += fill(f"In an MY instance the feed columns lie at {names_list(mirrored)}, and the rows are unchanged."
                  f" The table and the mirrored columns are generated by ``{SCRIPT}``, with the straps taken from"
                  f" the final database of {run} and the feed points from ``{feeds_path}``.") + [""]
    return lines


# clock figures from the log of make check-clock-tree
def read_clock_log(path, database):
    if not path.is_file():
        fail(f"no clock check log {path}")
    figures = {}
    clocks = []
    corners = []
    checked = parasitics = limits = None
    for number, line in enumerate(path.read_text(errors="replace").splitlines(), 1):
        if not line.startswith("check_clock_tree:"):
            continue
        body = line[len("check_clock_tree:"):].strip()
        if match := re.fullmatch(r"database (\S+)", body):
            checked = match.group(1)
        elif match := re.fullmatch(r"parasitics (.+), no derates", body):
            parasitics = match.group(1)
        elif re.fullmatch(r"\S+ +sinks +\d+ \(\d+ sram\) +tree cells +\d+ +largest fanout +\d+", body):
            continue
        elif match := re.fullmatch(r"(\S+) +(\S+) +insertion +(-?[\d.]+) ps +earliest +(-?[\d.]+) ps"
                                   r" +skew +(-?[\d.]+) ps +latest \S+ +earliest \S+", body):
            corner, clock = match.group(1), match.group(2)
            if (clock, corner) in figures:
                fail(f"line {number} of {path} repeats {clock} at {corner}")
            figures[clock, corner] = (float(match.group(3)), float(match.group(5)))
            clocks += [clock] if clock not in clocks else []
            corners += [corner] if corner not in corners else []
        elif match := re.fullmatch(r"PASS, insertion delay at most (\d+) ps and skew at most (\d+) ps for .+", body):
            limits = (int(match.group(1)), int(match.group(2)))
        elif body.startswith("FAIL"):
            fail(f"the clock check failed in {path}: {body}")
        else:
            fail(f"cannot parse line {number} of {path}: {line}")

    if checked is None:
        fail(f"{path} names no database of the clock check")
    if os.path.realpath(checked) != os.path.realpath(database):
        fail(f"the clock check in {path} read {checked}, not {database}")
    if parasitics is None or not parasitics.startswith("read"):
        fail(f"the clock check in {path} did not read extracted parasitics ({parasitics or 'no parasitics line'})")
    if not figures:
        fail(f"{path} has no insertion delay lines of the clock check")
    missing = [f"{clock} at {corner}" for clock in clocks for corner in corners if (clock, corner) not in figures]
    if missing:
        fail(f"{path} has no figures for {names_list(missing)}")
    if limits is None:
        fail(f"{path} has no PASS line of the clock check")
    return clocks, corners, figures, limits


def clocks_block(clocks, corners, figures, limits, run):
    insertion_limit, skew_limit = limits
    lines = fill(f"The figures below come from ``make check-clock-tree`` on the extracted parasitics of {run},"
                 f" without derates, and the chip balances its own sinks against them. The block's limit is"
                 f" {insertion_limit} ps of insertion delay and {skew_limit} ps of skew for each clock at every"
                 f" corner, and {'both clocks meet' if len(clocks) == 2 else 'every clock meets'} it. The table"
                 f" is generated by ``{SCRIPT}`` from the log of that check.") + [""]
    rows = [[f"``{clock}``"] + [f"{figures[clock, corner][0]:.1f} ps, {figures[clock, corner][1]:.1f} ps"
                                for corner in corners] for clock in clocks]
    lines += list_table(f"Insertion delay and skew ({run})", ["Clock"] + corners, rows) + [""]
    return lines


# spare clusters by their label, the grid point or rule that set them
def spares_block(facts, run):
    clusters = {}
    for spare in facts.get("spares", []):
        match = re.fullmatch(r"spare_(\w+?_\d+)_([A-Za-z0-9]+)_(\d+)", spare["name"])
        if not match:
            fail(f"spare cell {spare['name']} does not follow spare_<column>_<row>_<cell>_<index>")
        clusters.setdefault(match.group(1), []).append((match.group(2), spare))
    if not clusters:
        fail("the database holds no spare cell")
    contents = None
    rows = []
    used_count = 0
    for label in sorted(clusters, key=lambda label: (label[0].isdigit(), label)):
        members = clusters[label]
        kinds = {}
        for cell, _ in members:
            kinds[cell] = kinds.get(cell, 0) + 1
        listing = ", ".join(f"{count} {cell}" if count > 1 else cell for cell, count in sorted(kinds.items()))
        if contents is None:
            contents = listing
        elif listing != contents:
            fail(f"cluster {label} holds {listing}, not {contents}")
        x0 = min(spare["box"][0] for _, spare in members)
        y0 = min(spare["box"][1] for _, spare in members)
        x1 = max(spare["box"][2] for _, spare in members)
        y1 = max(spare["box"][3] for _, spare in members)
        flops = [spare for cell, spare in members if cell.startswith("SDFH")]
        if len(flops) != 1:
            fail(f"cluster {label} holds {len(flops)} flip-flops")
        column, row = label.rsplit("_", 1)
        point = {"w": f"west band, {row}", "c": f"channel {column[1:]}, {row}"}.get(column[0], f"column {column}, row {row}")
        in_use = [spare["name"][len(f"spare_{label}_"):] for _, spare in members if spare.get("used")]
        used_count += len(in_use)
        rows.append([label, point, f"{short(x0)}, {short(y0)} to {short(x1)}, {short(y1)}",
                     f"{flops[0]['master']} on {flops[0]['clock']}",
                     ", ".join(sorted(in_use)) if in_use else "none"])
    lines = fill(f"Every cluster holds {contents}. Every gate input of a spare that is not in use is tied to"
                 f" the cluster's TIELOx1, and {used_count} spares are in use."
                 f" Boxes are in um in R0. This table is generated from the final database of {run}.") + [""]
    lines += list_table("Spare clusters", ["Cluster", "Grid point or rule", "Box (um)", "Flip-flop and clock net",
                                           "In use"], rows)
    return lines + [""]


def source_block(run):
    return fill(f"The pin, power feed and clock tables are generated by ``{SCRIPT}`` (``make integration-tables``)"
                f" from the final database of {run} and the clock check on it.") + [""]


def marker_lines(lines, document):
    spans = {}
    for name in BLOCKS:
        starts = [index for index, line in enumerate(lines) if line.strip() == f".. generated: {name}"]
        ends = [index for index, line in enumerate(lines) if line.strip() == f".. end generated: {name}"]
        if len(starts) != 1 or len(ends) != 1:
            fail(f"{document} must hold exactly one '.. generated: {name}' and one '.. end generated: {name}' line")
        if ends[0] < starts[0]:
            fail(f"the end marker of {name} comes before its start in {document}")
        spans[name] = (starts[0], ends[0])
    ordered = sorted(spans.values())
    if any(end > next_start for (_, end), (next_start, _) in zip(ordered, ordered[1:])):
        fail(f"the generated blocks of {document} overlap")
    return spans


# blocks are replaced from the last one up, so the earlier spans stay valid
def replace_blocks(lines, spans, blocks):
    for name in sorted(blocks, key=lambda name: spans[name][0], reverse=True):
        start, end = spans[name]
        lines = lines[:start + 1] + [""] + blocks[name] + lines[end:]
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--database", default="build/flow/final.odb")
    parser.add_argument("--clock-log", default="build/checks/own.log")
    parser.add_argument("--feeds", default="signoff/agg_combiner.power.toml")
    parser.add_argument("--document", default="doc/integration.rst")
    parser.add_argument("--run", required=True, help="the run whose database is read, for example eco-9")
    parser.add_argument("--openroad", default="openroad")
    parser.add_argument("--facts", help="keep the facts of the database in this JSON file")
    arguments = parser.parse_args()

    if not re.fullmatch(r"[\w.-]+", arguments.run):
        fail(f"the run name '{arguments.run}' is not a plain name such as eco-9")
    database = Path(arguments.database)
    if not database.is_file():
        fail(f"no database {database}")
    feeds_path = Path(arguments.feeds)

    # inputs other than the database first, because openroad takes a while
    feeds = read_feeds(feeds_path)
    clocks, corners, figures, limits = read_clock_log(Path(arguments.clock_log), database)
    document = Path(arguments.document)
    if not document.is_file():
        fail(f"no document {document}")
    lines = document.read_text().splitlines()
    spans = marker_lines(lines, document)

    with tempfile.TemporaryDirectory() as folder:
        facts_file = Path(arguments.facts) if arguments.facts else Path(folder) / "facts.json"
        facts = read_facts(database, arguments.openroad, facts_file)
    ports = read_ports(facts)
    straps = read_straps(facts)

    blocks = {
        "source": source_block(arguments.run),
        "pins": pins_block(facts, ports, straps, arguments.run),
        "power": power_block(facts, straps, feeds, feeds_path, arguments.run),
        "clocks": clocks_block(clocks, corners, figures, limits, arguments.run),
        "spares": spares_block(facts, arguments.run),
    }
    document.write_text("\n".join(replace_blocks(lines, spans, blocks)) + "\n")
    print(f"integration_tables: {document} rewritten from {database} ({arguments.run}), {feeds_path} and"
          f" {arguments.clock_log}")


if __name__ == "__main__":
    main()
