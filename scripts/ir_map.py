#!/usr/bin/env python3
"""Draw the static drop of each supply net from the sign-off IR check as a heat map, with a report."""
import argparse
import bisect
import csv
import json
import math
import os
import re
import shutil
import struct
import sys
import textwrap
import tomllib
import zlib

NETS = ("VDD", "VSS")
COLUMNS = ("Instance", "Terminal", "Layer", "X location", "Y location", "Voltage")
PIXELS_PER_BIN = 6
LEGEND_GAP = 16
LEGEND_WIDTH = 24
LABEL_WIDTH = 64
EMPTY = (150, 150, 150)
RAMP = ((0.00, (20, 20, 120)), (0.25, (0, 90, 255)), (0.50, (0, 210, 200)),
        (0.75, (250, 220, 0)), (1.00, (210, 0, 0)))
MARK = (255, 0, 255)
# The specification's limit holds at 1.25 times the workload power. Static drop is linear in the
# load current, so the solved drop is scaled by this factor, not solved again.
POWER_SCALE = 1.25
HOT_SPOTS = 3
HOT_SPOT_SEPARATION_UM = 30.0
NEARBY_MACRO_UM = 30.0

# 3x5 glyphs for the legend labels
GLYPHS = {
    "0": ("111", "101", "101", "101", "111"), "1": ("010", "110", "010", "010", "111"),
    "2": ("111", "001", "111", "100", "111"), "3": ("111", "001", "111", "001", "111"),
    "4": ("101", "101", "111", "001", "001"), "5": ("111", "100", "111", "001", "111"),
    "6": ("111", "100", "111", "101", "111"), "7": ("111", "001", "001", "001", "001"),
    "8": ("111", "101", "111", "101", "111"), "9": ("111", "101", "111", "001", "111"),
    ".": ("000", "000", "000", "000", "010"), " ": ("000", "000", "000", "000", "000"),
    "m": ("000", "110", "111", "101", "101"), "V": ("101", "101", "101", "101", "010"),
}


class InputError(Exception):
    pass


# INPUTS
def read_voltages(path):
    if not os.path.isfile(path):
        raise InputError(f"{path}: missing")
    nodes = []
    with open(path, newline="") as handle:
        reader = csv.reader(handle)
        header = next(reader, None)
        if header is None:
            raise InputError(f"{path}: empty")
        header = [name.strip() for name in header]
        missing = [name for name in COLUMNS if name not in header]
        if missing:
            raise InputError(f"{path}:1: missing column {', '.join(missing)}")
        index = [header.index(name) for name in COLUMNS]
        for number, row in enumerate(reader, 2):
            if len(row) != len(header):
                raise InputError(f"{path}:{number}: unparsed line, {len(row)} fields for {len(header)} columns")
            instance, terminal, layer, x, y, volts = (row[position].strip() for position in index)
            try:
                node = (layer, float(x), float(y), float(volts), instance)
            except ValueError:
                raise InputError(f"{path}:{number}: unparsed line, {','.join(row)}") from None
            if not all(math.isfinite(value) for value in node[1:4]):
                raise InputError(f"{path}:{number}: unparsed line, {','.join(row)}")
            nodes.append(node)
    if not nodes:
        raise InputError(f"{path}: no nodes")
    return nodes


def read_log(path):
    """Supply and worst drop from the solver's IR report, in volts."""
    if not os.path.isfile(path):
        raise InputError(f"{path}: missing")
    with open(path) as handle:
        text = handle.read()
    figures = {}
    for key, label in (("supply", "Supply voltage"), ("worst", "Worstcase IR drop")):
        match = re.search(rf"^{label}\s*:\s*(\S+)\s*V\s*$", text, re.MULTILINE)
        if not match:
            raise InputError(f"{path}: no '{label}' line")
        figures[key] = float(match.group(1))
    return figures


def read_bumps(path):
    bumps = []
    with open(path, newline="") as handle:
        reader = csv.DictReader(handle)
        if reader.fieldnames is None or not {"net", "x", "y", "size"} <= set(reader.fieldnames):
            raise InputError(f"{path}:1: expected the columns net,x,y,size")
        for number, row in enumerate(reader, 2):
            try:
                bumps.append((row["net"], float(row["x"]), float(row["y"]), float(row["size"])))
            except (TypeError, ValueError):
                raise InputError(f"{path}:{number}: unparsed line") from None
    return bumps


def read_die(path):
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            match = re.match(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
            if match:
                x0, y0, x1, y1 = (int(value) / units for value in match.groups())
                return x0, y0, x1, y1
    raise InputError(f"{path}: no DIEAREA")


def read_report(path):
    """Figures, checks and inputs of the sign-off run's report.json."""
    if not os.path.isfile(path):
        raise InputError(f"{path}: missing")
    try:
        with open(path) as handle:
            report = json.load(handle)
    except json.JSONDecodeError as error:
        raise InputError(f"{path}: unparsed, {error}") from None
    figures = report.get("figures", {})
    needed = ("power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw", "clock_power_mw",
              "sequential_power_mw", "combinational_power_mw", "macro_power_mw", "ir_drop_mv", "ir_drop_pct")
    missing = [name for name in needed if not isinstance(figures.get(name), (int, float))]
    if missing:
        raise InputError(f"{path}: no figure {', '.join(missing)}")
    checks = report.get("checks", {})
    for check in ("power", "ir"):
        if not isinstance(checks.get(check), dict) or "status" not in checks[check]:
            raise InputError(f"{path}: no {check} check")
    total = [item.get("text", "") for item in checks["power"].get("items", []) if item.get("name") == "total"]
    match = re.search(r"mode (\S+), corner (\S+)$", total[0]) if total else None
    if not match:
        raise InputError(f"{path}: the power check names no mode and corner")
    return {"figures": figures, "checks": checks, "mode": match.group(1), "corner": match.group(2),
            "inputs": report.get("inputs", {}), "name": report.get("name", "")}


def read_instances(path):
    """Power of each instance at the workload, in mW: instance, cell, internal, switching, leakage, total."""
    if not os.path.isfile(path):
        raise InputError(f"{path}: missing")
    rows = []
    with open(path, newline="") as handle:
        reader = csv.reader(handle, delimiter="\t")
        header = next(reader, None)
        expected = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
        if header != expected:
            raise InputError(f"{path}:1: expected the columns {','.join(expected)}")
        for number, row in enumerate(reader, 2):
            try:
                if len(row) != len(expected):
                    raise ValueError
                watts = [float(value) * 1000.0 for value in row[2:]]
            except ValueError:
                raise InputError(f"{path}:{number}: unparsed line") from None
            rows.append((row[0], row[1], *watts))
    if not rows:
        raise InputError(f"{path}: no instances")
    return rows


def read_toml(path):
    if not os.path.isfile(path):
        raise InputError(f"{path}: missing")
    try:
        with open(path, "rb") as handle:
            return tomllib.load(handle)
    except tomllib.TOMLDecodeError as error:
        raise InputError(f"{path}: unparsed, {error}") from None


def read_limits(path):
    """The specification's macro powers (mW a macro) and the drop limit at the workload (%)."""
    limits = read_toml(path)
    macro_mw = limits.get("power", {}).get("macro_mw")
    limit_pct = limits.get("limits", {}).get("ir_drop_pct")
    if not isinstance(macro_mw, dict) or not macro_mw:
        raise InputError(f"{path}: no [power] macro_mw")
    if not isinstance(limit_pct, (int, float)):
        raise InputError(f"{path}: no [limits] ir_drop_pct")
    return {name: float(value) for name, value in macro_mw.items()}, float(limit_pct)


def read_sources(path):
    """Feed points of each net (layer, x, y in um) as sign-off reads them."""
    sources = read_toml(path).get("power", {}).get("sources", {})
    points = {}
    for net in NETS:
        entries = sources.get(net)
        if not entries:
            raise InputError(f"{path}: no feed points for {net}")
        try:
            points[net] = [(str(layer), float(x), float(y)) for layer, x, y in entries]
        except (TypeError, ValueError):
            raise InputError(f"{path}: unparsed feed point of {net}") from None
    return points


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        if not os.path.isfile(path):
            raise InputError(f"{path}: missing")
        with open(path) as handle:
            text = handle.read()
        for name, body in re.findall(r"^MACRO\s+(\S+)(.*?)^END\s+\1", text, re.MULTILINE | re.DOTALL):
            match = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", body, re.MULTILINE)
            if not match:
                raise InputError(f"{path}: no SIZE for {name}")
            sizes[name] = (float(match.group(1)), float(match.group(2)))
    if not sizes:
        raise InputError(f"{', '.join(paths)}: no MACRO with a SIZE")
    return sizes


def read_def_layout(path, sizes):
    """Macros (name, master, box in um) and the supply straps of each net and layer from the routed DEF."""
    component = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+\+\s+(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)")
    segment = re.compile(r"(?:ROUTED|NEW)\s+(\w+)\s+(\d+)\s+\+\s+SHAPE\s+STRIPE\s+"
                         r"\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(\*|-?\d+)\s+(\*|-?\d+)\s*\)")
    units = None
    macros = []
    straps = {}
    section = None
    net = None
    with open(path) as handle:
        for line in handle:
            if units is None and line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            if line.startswith(("COMPONENTS", "SPECIALNETS")):
                section = line.split()[0]
                continue
            if line.startswith("END "):
                section = None
                continue
            if section == "COMPONENTS":
                match = component.match(line)
                if match and match.group(2) in sizes:
                    name, master, x, y, orient = match.groups()
                    width, height = sizes[master]
                    if orient in ("E", "W", "FE", "FW"):
                        width, height = height, width
                    x0, y0 = int(x) / units, int(y) / units
                    macros.append((name.replace("\\", ""), master, (x0, y0, x0 + width, y0 + height)))
            elif section == "SPECIALNETS":
                match = re.match(r"^\s*-\s+(\S+)", line)
                if match:
                    net = match.group(1)
                match = segment.search(line)
                if match and net in NETS:
                    layer, width, x1, y1, x2, y2 = match.groups()
                    x2 = x1 if x2 == "*" else x2
                    y2 = y1 if y2 == "*" else y2
                    x1, y1, x2, y2 = (int(value) / units for value in (x1, y1, x2, y2))
                    straps.setdefault((net, layer), []).append(
                        (int(width) / units, min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))
    if units is None:
        raise InputError(f"{path}: no UNITS")
    if not macros:
        raise InputError(f"{path}: no instance of {', '.join(sorted(sizes))}")
    for net in NETS:
        if not any(key[0] == net for key in straps):
            raise InputError(f"{path}: no supply straps on {net}")
    return macros, straps


def lowest_layer(nodes):
    def order(layer):
        match = re.fullmatch(r"[A-Za-z]+(\d+)", layer)
        return (0, int(match.group(1)), layer) if match else (1, 0, layer)
    return min({node[0] for node in nodes}, key=order)


# BINNING
def bin_drops(nodes, die, bin_um):
    x0, y0, x1, y1 = die
    columns = max(1, math.ceil((x1 - x0) / bin_um))
    rows = max(1, math.ceil((y1 - y0) / bin_um))
    grid = [[None] * columns for _ in range(rows)]
    for x, y, drop in nodes:
        column = min(columns - 1, max(0, int((x - x0) / bin_um)))
        row = min(rows - 1, max(0, int((y - y0) / bin_um)))
        if grid[row][column] is None or drop > grid[row][column]:
            grid[row][column] = drop
    return grid


# PICTURE
def colour(fraction):
    fraction = min(1.0, max(0.0, fraction))
    for (low, low_rgb), (high, high_rgb) in zip(RAMP, RAMP[1:]):
        if fraction <= high:
            part = (fraction - low) / (high - low)
            return tuple(round(a + (b - a) * part) for a, b in zip(low_rgb, high_rgb))
    return RAMP[-1][1]


def write_png(path, pixels):
    height = len(pixels)
    width = len(pixels[0])
    raw = bytearray()
    for line in pixels:
        raw.append(0)
        for rgb in line:
            raw.extend(rgb)

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n")
        out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        out.write(chunk(b"IDAT", zlib.compress(bytes(raw), 9)))
        out.write(chunk(b"IEND", b""))


def draw_text(pixels, left, top, text, rgb, scale=2):
    for character in text:
        for row, bits in enumerate(GLYPHS[character]):
            for column, bit in enumerate(bits):
                if bit == "1":
                    for dy in range(scale):
                        for dx in range(scale):
                            y, x = top + row * scale + dy, left + column * scale + dx
                            if 0 <= y < len(pixels) and 0 <= x < len(pixels[0]):
                                pixels[y][x] = rgb
        left += 4 * scale


def draw_map(path, grid, worst, die, bin_um, bumps, net, worst_xy):
    rows, columns = len(grid), len(grid[0])
    map_width, map_height = columns * PIXELS_PER_BIN, rows * PIXELS_PER_BIN
    width = map_width + LEGEND_GAP + LEGEND_WIDTH + LABEL_WIDTH
    pixels = [[(255, 255, 255)] * width for _ in range(map_height)]

    for row in range(rows):
        for column in range(columns):
            drop = grid[row][column]
            rgb = EMPTY if drop is None else colour(drop / worst if worst > 0 else 0.0)
            top = (rows - 1 - row) * PIXELS_PER_BIN
            for y in range(top, top + PIXELS_PER_BIN):
                pixels[y][column * PIXELS_PER_BIN:(column + 1) * PIXELS_PER_BIN] = [rgb] * PIXELS_PER_BIN

    # Bumps as outlines, white for this net and black for the other
    def to_pixel(x, y):
        return ((x - die[0]) / bin_um * PIXELS_PER_BIN, map_height - (y - die[1]) / bin_um * PIXELS_PER_BIN)

    for bump_net, x, y, size in bumps:
        rgb = (255, 255, 255) if bump_net == net else (0, 0, 0)
        left, bottom = to_pixel(x - size / 2, y - size / 2)
        right, top = to_pixel(x + size / 2, y + size / 2)
        left, right = max(0, round(left)), min(map_width - 1, round(right))
        top, bottom = max(0, round(top)), min(map_height - 1, round(bottom))
        for x_pixel in range(left, right + 1):
            pixels[top][x_pixel] = pixels[bottom][x_pixel] = rgb
        for y_pixel in range(top, bottom + 1):
            pixels[y_pixel][left] = pixels[y_pixel][right] = rgb

    centre_x, centre_y = (round(value) for value in to_pixel(*worst_xy))
    for offset in range(-6, 7):
        for x, y in ((centre_x + offset, centre_y), (centre_x, centre_y + offset)):
            if 0 <= x < map_width and 0 <= y < map_height:
                pixels[y][x] = MARK

    # Legend bar, 0 at the bottom and the worst drop at the top
    left = map_width + LEGEND_GAP
    for y in range(map_height):
        rgb = colour(1.0 - y / max(1, map_height - 1))
        pixels[y][left:left + LEGEND_WIDTH] = [rgb] * LEGEND_WIDTH
    for step in range(5):
        fraction = step / 4
        y = min(map_height - 1, round((1.0 - fraction) * (map_height - 1)))
        for x in range(left + LEGEND_WIDTH, left + LEGEND_WIDTH + 5):
            pixels[y][x] = (0, 0, 0)
        label = f"{worst * fraction:.1f}"
        draw_text(pixels, left + LEGEND_WIDTH + 8, min(map_height - 10, max(0, y - 5)), label, (0, 0, 0))
    draw_text(pixels, left + LEGEND_WIDTH + 8, 14, "mV", (0, 0, 0))
    write_png(path, pixels)


# ANALYSIS
def analyse(net, ir_dir, bin_um, die, supply):
    nodes = read_voltages(os.path.join(ir_dir, f"{net}.voltage.csv"))
    log = read_log(os.path.join(ir_dir, f"{net}.log"))
    reference = log["supply"]
    layer = lowest_layer(nodes)
    if die is None:
        die = (0.0, 0.0, max(node[1] for node in nodes), max(node[2] for node in nodes))

    worst_node = max(nodes, key=lambda node: abs(reference - node[3]))
    worst_mv = abs(reference - worst_node[3]) * 1000.0
    on_layer = [(x, y, abs(reference - volts) * 1000.0) for node_layer, x, y, volts, _ in nodes if node_layer == layer]
    grid = bin_drops(on_layer, die, bin_um)
    layer_worst_mv = max(drop for _, _, drop in on_layer)
    bins = [drop for row in grid for drop in row]
    covered = [drop for drop in bins if drop is not None]
    return {
        "net": net, "nodes": len(nodes), "layer": layer, "layer_nodes": len(on_layer), "die": die,
        "reference": reference, "supply": supply, "log_worst_mv": log["worst"] * 1000.0,
        "worst_mv": worst_mv, "worst_pct": worst_mv / (supply * 1000.0) * 100.0,
        "worst_node": worst_node, "layer_worst_mv": layer_worst_mv, "grid": grid,
        "bins": len(bins), "covered": len(covered),
        "above": {share: sum(1 for drop in covered if drop > share * layer_worst_mv) for share in (0.5, 0.8)},
    }


# WORST LOCATIONS
def layer_number(layer):
    match = re.fullmatch(r"[A-Za-z]+(\d+)", layer)
    return int(match.group(1)) if match else 0


def hot_spots(nodes, reference, count, separation):
    """The worst nodes, each at least the separation from the ones before it."""
    picked = []
    for node in sorted(nodes, key=lambda node: -abs(reference - node[3])):
        if all(math.dist(node[1:3], other[1:3]) >= separation for other in picked):
            picked.append(node)
            if len(picked) == count:
                break
    return picked


def straps_at(straps, net, x, y):
    """For each strap layer of the net: direction, width, nearest strap and the gap between the two around the point."""
    rows = []
    for (strap_net, layer), shapes in sorted(straps.items(), key=lambda item: layer_number(item[0][1])):
        if strap_net != net:
            continue
        vertical = sum(1 for _, x0, y0, x1, y1 in shapes if x1 - x0 < y1 - y0) * 2 > len(shapes)
        if vertical:
            centres = sorted({round((x0 + x1) / 2, 3) for _, x0, y0, x1, y1 in shapes if y0 <= y <= y1})
            position = x
        else:
            centres = sorted({round((y0 + y1) / 2, 3) for _, x0, y0, x1, y1 in shapes if x0 <= x <= x1})
            position = y
        widths = sorted({width for width, *_ in shapes})
        if not centres:
            rows.append((layer, "vertical" if vertical else "horizontal", widths, None, None))
            continue
        index = bisect.bisect_left(centres, position)
        before = centres[index - 1] if index > 0 else None
        after = centres[index] if index < len(centres) else None
        nearest = min(abs(position - centre) for centre in (before, after) if centre is not None)
        gap = after - before if before is not None and after is not None else None
        rows.append((layer, "vertical" if vertical else "horizontal", widths, nearest, gap))
    return rows


def box_distance(x, y, box):
    x0, y0, x1, y1 = box
    dx = max(x0 - x, 0.0, x - x1)
    dy = max(y0 - y, 0.0, y - y1)
    return math.hypot(dx, dy)


def side_of(x, y, box):
    x0, y0, x1, y1 = box
    parts = []
    if y < y0:
        parts.append("north")
    elif y > y1:
        parts.append("south")
    if x < x0:
        parts.append("east")
    elif x > x1:
        parts.append("west")
    return "-".join(parts) or "under"


def describe_spot(node, net, reference, nodes, sources, macros, straps, die, feed_distances):
    layer, x, y, volts, instance = node
    drop = abs(reference - volts) * 1000.0
    feed = min(math.hypot(x - fx, y - fy) for _, fx, fy in sources[net])
    farther = sum(1 for distance in feed_distances if distance < feed) / len(feed_distances) * 100.0
    nearby = sorted((box_distance(x, y, box), name, master, side_of(x, y, box)) for name, master, box in macros)
    nearby = [entry for entry in nearby if entry[0] <= NEARBY_MACRO_UM] or nearby[:1]
    edges = {"west": x - die[0], "south": y - die[1], "east": die[2] - x, "north": die[3] - y}
    strap_rows = straps_at(straps, net, x, y)

    # The M1 rail's share: what the node adds over the best node within one pitch of the lowest strap layer.
    # A macro's current sits on one node, so it has no rail of its own.
    is_macro = instance.replace("\\", "") in {name for name, _, _ in macros}
    lowest = next((row for row in strap_rows if row[4] is not None), None)
    rail_mv = rail_um = None
    if lowest is not None and not is_macro:
        rail_um = lowest[4]
        best = min(abs(reference - other[3]) for other in nodes if math.dist(other[1:3], (x, y)) <= rail_um)
        rail_mv = drop - best * 1000.0
    return {"x": x, "y": y, "drop": drop, "instance": instance.replace("\\", ""), "layer": layer,
            "feed": feed, "farther": farther, "macros": nearby, "edges": edges, "straps": strap_rows,
            "rail_mv": rail_mv, "rail_um": rail_um, "rail_layer": lowest[0] if lowest else None, "is_macro": is_macro}


def feed_distances(grid, die, bin_um, points):
    """Distance from the centre of every bin with nodes to the nearest feed point."""
    distances = []
    for row, cells in enumerate(grid):
        for column, drop in enumerate(cells):
            if drop is None:
                continue
            x = die[0] + (column + 0.5) * bin_um
            y = die[1] + (row + 0.5) * bin_um
            distances.append(min(math.hypot(x - fx, y - fy) for _, fx, fy in points))
    return distances


# POWER
def power_split(report, instances, macro_mw, macro_masters):
    """Cells and macros at the workload, in mW, checked against the sign-off figures."""
    figures = report["figures"]
    cells = [0.0] * 4
    macros = {}
    for instance, cell, *watts in instances:
        if cell in macro_mw or cell in macro_masters:
            macros.setdefault(cell, []).append((instance, *watts))
        else:
            cells = [total + value for total, value in zip(cells, watts)]
    unknown = sorted(master for master in macros if master not in macro_mw)
    if unknown:
        raise InputError(f"no macro power in the limits for {', '.join(unknown)}")
    own = [sum(entry[index] for entries in macros.values() for entry in entries) for index in range(1, 5)]
    added = sum(macro_mw[master] * len(entries) for master, entries in macros.items())

    # The split must add up to sign-off's own figures, or the inputs come from different runs.
    checks = (("internal_power_mw", cells[0] + own[0]), ("switching_power_mw", cells[1] + own[1]),
              ("leakage_power_mw", cells[2] + own[2]), ("macro_power_mw", own[3] + added),
              ("power_mw", cells[3] + own[3] + added))
    for name, value in checks:
        if abs(value - figures[name]) > 0.01:
            raise InputError(f"{name} is {figures[name]:.3f} mW in the report, {value:.3f} mW from the instances")
    return {"cells": cells, "own": own, "added": added, "macros": macros}


# BUMP PLAN
def bump_plan(bumps, sources, die, straps):
    if not bumps:
        raise InputError("no bump plan (--bumps)")
    xs = sorted({x for _, x, _, _ in bumps})
    ys = sorted({y for _, _, y, _ in bumps})
    steps = sorted({round(b - a, 3) for values in (xs, ys) for a, b in zip(values, values[1:])})
    plan = {"columns": len(xs), "rows": len(ys), "pitch": steps, "sizes": sorted({size for *_, size in bumps}),
            "offset": ((xs[0] + xs[-1]) / 2 - (die[0] + die[2]) / 2, (ys[0] + ys[-1]) / 2 - (die[1] + die[3]) / 2),
            "nets": {}}
    for net in NETS:
        pads = [(x, y, size) for bump_net, x, y, size in bumps if bump_net == net]
        per_pad = [0] * len(pads)
        pad_straps = set()
        outside = 0
        for layer, fx, fy in sources[net]:
            for index, (x, y, size) in enumerate(pads):
                if abs(fx - x) <= size / 2 and abs(fy - y) <= size / 2:
                    per_pad[index] += 1
                    pad_straps.add((index, fx))
                    break
            else:
                outside += 1
        # Offset of each point from the centre line of the nearest strap of its net on its layer
        offsets = []
        off_strap = 0
        for layer, fx, fy in sources[net]:
            best = None
            for width, x0, y0, x1, y1 in straps.get((net, layer), []):
                if x1 - x0 < y1 - y0 and y0 <= fy <= y1:
                    distance = abs(fx - (x0 + x1) / 2)
                elif x1 - x0 >= y1 - y0 and x0 <= fx <= x1:
                    distance = abs(fy - (y0 + y1) / 2)
                else:
                    continue
                if best is None or distance < best[0]:
                    best = (distance, width)
            if best is None or best[0] > best[1] / 2:
                off_strap += 1
            if best is not None:
                offsets.append(best[0])
        # Shift of each pad's points along the straps from the pad centre
        shifts = []
        for index, (x, y, size) in enumerate(pads):
            rows = [fy for _, fx, fy in sources[net] if abs(fx - x) <= size / 2 and abs(fy - y) <= size / 2]
            if rows:
                shifts.append(abs((min(rows) + max(rows)) / 2 - y))
        plan["nets"][net] = {"bumps": len(pads), "points": len(sources[net]), "per_pad": sorted(set(per_pad)),
                             "offset": max(offsets) if offsets else None, "off_strap": off_strap,
                             "shift": max(shifts) if shifts else None,
                             "straps": sorted({sum(1 for pad, _ in pad_straps if pad == index)
                                               for index in range(len(pads))}),
                             "outside": outside, "layers": sorted({layer for layer, _, _ in sources[net]})}
    return plan


def net_lines(result, bin_um):
    layer, x, y, volts, instance = result["worst_node"]
    lines = [
        f"{result['net']}: worst drop {result['worst_mv']:.2f} mV, {result['worst_pct']:.2f}% of {result['supply']:.3f} V",
        f"  worst node: {instance} at ({x:.3f}, {y:.3f}) um on {layer}, {volts:.6f} V "
        f"against {result['reference']:.3f} V at the feed points",
        f"  solver's own worst drop: {result['log_worst_mv']:.2f} mV",
        f"  map: {result['layer_nodes']} of {result['nodes']} nodes on {layer}, "
        f"{bin_um:g} um bins, worst bin {result['layer_worst_mv']:.2f} mV",
    ]
    for share in (0.5, 0.8):
        count = result["above"][share]
        lines.append(f"  above {share * 100:.0f}% of the worst: {count / result['bins'] * 100:.1f}% of the die, "
                     f"{count / max(1, result['covered']) * 100:.1f}% of the bins with nodes")
    return lines


# FULL REPORT
def csv_table(header, rows, widths=None):
    lines = [".. csv-table::", "   :header-rows: 1"]
    if widths:
        lines.append("   :widths: " + " ".join(str(width) for width in widths))
    lines.append("")
    for row in [header, *rows]:
        lines.append("   " + ", ".join('"' + str(cell).replace('"', '""') + '"' for cell in row))
    lines.append("")
    return lines


def mw(value):
    return f"{value:.2f}"


def rst_report(args, results, spots, power, report, plan, limit_pct, macro_mw, image_dir):
    figures = report["figures"]
    supply_mv = results[0]["supply"] * 1000.0
    limit_scaled = limit_pct * POWER_SCALE
    macro_count = sum(len(entries) for entries in power["macros"].values())
    title = "Static IR drop"
    lines = [
        ".. Generated by scripts/ir_map.py from the sign-off power and IR checks; edit the script, not this file.",
        "",
        "=" * len(title), title, "=" * len(title), "",
    ]
    run = f"The figures come from the {args.run}"
    digest = report["inputs"].get(os.path.normpath(args.def_file) if args.def_file else "", "")
    run += f", on the routed DEF with sha256 {digest[:16]}." if digest else "."
    lines += [
        f"This is the static drop of each supply rail of ``{report['name'] or 'the block'}`` at the power of the "
        f"sign-off workload. {run} The power check ran in mode {report['mode']} at corner {report['corner']}, "
        f"with a supply of {results[0]['supply']:.3f} V, and the power and IR checks read "
        f"{report['checks']['power']['status'].upper()} and {report['checks']['ir']['status'].upper()}.",
        "",
        f"The specification allows {limit_scaled:.1f}% of the supply on each rail at {POWER_SCALE:g} times the "
        f"workload power, which is {limit_pct:.1f}% at the workload itself. Static drop is linear in the load "
        f"current, so the figures at {POWER_SCALE:g} times are the solved drops scaled by {POWER_SCALE:g}, "
        "not a second solution.",
        "",
        "Results", "=======", "",
    ]
    rows = []
    for result in results:
        scaled = result["worst_mv"] * POWER_SCALE
        rows.append((result["net"], f"{result['worst_mv']:.2f} mV, {result['worst_pct']:.2f}%",
                     f"{scaled:.2f} mV, {scaled / supply_mv * 100:.2f}%",
                     f"{limit_scaled / 100 * supply_mv:.2f} mV, {limit_scaled:.1f}%",
                     f"{limit_scaled / 100 * supply_mv - scaled:.2f} mV"))
    lines += csv_table(("Rail", "Worst drop at the workload", f"At {POWER_SCALE:g} times (scaled)",
                        f"Limit at {POWER_SCALE:g} times", "Margin"), rows)
    lines += [
        f"Sign-off reports {figures['ir_drop_mv']:.2f} mV ({figures['ir_drop_pct']:.2f}%) as the worst of the two "
        "rails. The drop is measured from the ideal supply at the feed points of the bump plan below.",
        "",
        "Power behind the figure", "=======================", "",
        f"The IR check loads the grid with {mw(figures['power_mw'])} mW. Sign-off adds the specification's figure "
        "for each macro type to each macro's own Liberty power, so the macro power it uses, "
        f"{mw(figures['macro_power_mw'])} mW, is above the specification's {mw(power['added'])} mW for the "
        f"{macro_count} macros. The drop is therefore an upper bound on that account. The macros' Liberty views "
        "are typical-only models, so both macro figures are estimates.",
        "",
    ]
    cells, own = power["cells"], power["own"]
    lines += csv_table(("Part", "Internal (mW)", "Switching (mW)", "Leakage (mW)", "Total (mW)"), [
        ("standard cells", mw(cells[0]), mw(cells[1]), mw(cells[2]), mw(cells[3])),
        ("macros, own Liberty power", mw(own[0]), mw(own[1]), mw(own[2]), mw(own[3])),
        ("macros, the specification's figures added by sign-off", "", "", "", mw(power["added"])),
        ("total used by the IR check", "", "", "", mw(figures["power_mw"])),
    ])
    lines += [
        f"Of the cells' {mw(cells[3])} mW, the clock network takes {mw(figures['clock_power_mw'])} mW, the "
        f"registers {mw(figures['sequential_power_mw'])} mW and the combinational logic "
        f"{mw(figures['combinational_power_mw'])} mW.",
        "",
    ]
    rows = []
    for master in sorted(power["macros"]):
        entries = power["macros"][master]
        totals = [entry[4] for entry in entries]
        own_range = f"{min(totals):.2f}"
        if max(totals) - min(totals) >= 0.005:
            own_range += f" to {max(totals):.2f}"
        rows.append((master, len(entries), own_range, f"{macro_mw[master]:.1f}",
                     mw(sum(totals) + macro_mw[master] * len(entries))))
    lines += csv_table(("Macro", "Count", "Own Liberty power, each (mW)", "Specification's figure, each (mW)",
                        "Used by the IR check, all (mW)"), rows)

    lines += ["Worst locations", "===============", ""]
    rows = []
    for net, net_spots in spots.items():
        for rank, spot in enumerate(net_spots, 1):
            macro = spot["macros"][0]
            where = "the macro's own node" if spot["is_macro"] else f"{macro[1]}, {macro[0]:.1f} {macro[3]}"
            rows.append((net, rank, f"{spot['drop']:.2f}", f"({spot['x']:.1f}, {spot['y']:.1f})",
                         f"{spot['feed']:.1f}", where, "" if spot["rail_mv"] is None else f"{spot['rail_mv']:.2f}"))
    lines += [
        f"The table lists the {HOT_SPOTS} worst nodes of each rail that lie at least {HOT_SPOT_SEPARATION_UM:g} um "
        "apart. The last column is what the node adds over the best node within one pitch of the lowest strap layer "
        "around it, which is the share of the M1 and M2 rails. It is left empty for a macro, whose current the "
        "solver puts on one node, and where no strap lies on both sides of the node.",
        "",
    ]
    lines += csv_table(("Rail", "Rank", "Drop (mV)", "Location (um)", "Nearest own feed point (um)",
                        "Nearest macro (um)", "Along the rails (mV)"), rows)
    for net, net_spots in spots.items():
        spot = net_spots[0]
        edges = sorted(spot["edges"].items(), key=lambda item: item[1])[:2]
        macros = "; ".join(f"{name} ({master}) {distance:.1f} um to the {side}"
                           for distance, name, master, side in spot["macros"])
        text = (f"The worst {net} node is ``{spot['instance']}`` at ({spot['x']:.3f}, {spot['y']:.3f}) um, "
                f"{spot['drop']:.2f} mV. It lies {spot['feed']:.1f} um from the nearest {net} feed point, farther "
                f"than {math.floor(spot['farther'] * 10) / 10:.1f}% of the area with cells, and {edges[0][1]:.1f} um and "
                f"{edges[1][1]:.1f} um "
                f"from the {edges[0][0]} and {edges[1][0]} die edges. Macros near it: {macros}.")
        if spot["rail_mv"] is not None:
            text += (f" Of its drop, {spot['rail_mv']:.2f} mV builds up along the rails within "
                     f"{spot['rail_um']:.1f} um, "
                     f"one {spot['rail_layer']} pitch. The other {spot['drop'] - spot['rail_mv']:.2f} mV is the drop "
                     "from the feed points to that neighbourhood through the straps above")
            if spot["rail_mv"] < 0.25 * spot["drop"]:
                text += ", so the distance to the feed points limits it, not the rails."
            else:
                text += ", and the rails take a large share."
        lines += [text, ""]
        rows = []
        for layer, direction, widths, nearest, gap in spot["straps"]:
            rows.append((layer, direction, "/".join(f"{width:g}" for width in widths),
                         "none over it" if nearest is None else f"{nearest:.2f}",
                         "" if gap is None else f"{gap:.2f}"))
        lines += csv_table((f"{net} straps", "Direction", "Width (um)", "Nearest (um)",
                            "Gap between the two around it (um)"), rows)

    lines += ["Maps", "====", ""]
    for result in results:
        image = os.path.join(image_dir, f"{result['net']}_ir_map.png")
        layer, x, y, _, _ = result["worst_node"]
        lines += [
            f".. figure:: {image}",
            "",
            f"   {result['net']}: static drop on {result['layer']} in {args.bin:g} um bins, the largest drop of each "
            f"bin, from 0 mV (dark blue) to {result['layer_worst_mv']:.2f} mV (red). Grey bins have no node "
            f"(macros and channels), each macro's current shows as one node. The magenta cross marks the worst "
            f"node at ({x:.1f}, {y:.1f}) um. Bumps are drawn as outlines, white for {result['net']} and black for "
            "the other rail.",
            "",
        ]

    lines += ["Bump plan", "=========", ""]
    pitch = " and ".join(f"{step:g}" for step in plan["pitch"])
    size = " and ".join(f"{size:g}" for size in plan["sizes"])
    dx, dy = plan["offset"]
    centred = "centred on the die"
    if abs(dx) >= 0.01 or abs(dy) >= 0.01:
        centred = f"offset by ({dx:.2f}, {dy:.2f}) um from the die centre"
    lines += [
        f"The figure assumes a {plan['columns']} x {plan['rows']} bump array on a {pitch} um pitch, {centred}, "
        f"VDD and VSS alternating, with {size} um pads. This is an assumption of the block, not the chip's bump grid. "
        "The power grid script writes the bumps, and scripts/power_sources.py turns them into the feed points of the "
        "sign-off configuration.",
        "",
    ]
    rows = []
    for net, entry in plan["nets"].items():
        rows.append((net, entry["bumps"], entry["points"], "/".join(map(str, entry["per_pad"])),
                     "/".join(map(str, entry["straps"])), "/".join(entry["layers"]), entry["outside"],
                     entry["off_strap"], "" if entry["offset"] is None else f"{entry['offset']:.3f}"))
    lines += csv_table(("Rail", "Bumps", "Feed points", "Points each bump", "Own straps under a pad", "Layer",
                        "Points outside a pad", "Points off a strap", "Largest offset from a strap centre (um)"),
                       rows)
    offset = max((entry["offset"] or 0.0) for entry in plan["nets"].values())
    shift = max((entry["shift"] or 0.0) for entry in plan["nets"].values())
    if offset > 0.01 or shift > 0.01:
        lines += [
            f"The feed points are not centred on this layout's straps and pads. They lie up to {offset:.3f} um from "
            f"the centre line of their strap, and the points of a pad are centred up to {shift:.3f} um from the pad "
            "centre of the bump plan, so they were written from an earlier grid and should be written again.",
            "",
        ]
    lines += [
        "Each bump is modelled as feed points over its pad footprint on the straps of its own rail under the pad, "
        "with an ideal supply. The drop above the feed points (bump, package and the chip's own grid) is not "
        "included.",
        "",
        "The chip's bump grid is not known. When it is, the feed points must be written again from it and the "
        "power and IR checks run again on this layout, because the worst drop sits where the plan puts the bumps "
        "of a rail farthest away. A grid that is coarser, offset, or that does not land on the M9 straps of the "
        "right rail changes both the figure and its location.",
        "",
    ]
    return wrap(lines)


def wrap(lines, width=100):
    """Fills paragraphs and figure captions; directives, tables and headings stay as they are."""
    filled = []
    for line in lines:
        if line.startswith(".. ") or line.startswith("   \"") or len(line) <= width:
            filled.append(line)
        elif line.startswith("   "):
            filled.extend(textwrap.wrap(line.strip(), width, initial_indent="   ", subsequent_indent="   ",
                                        break_on_hyphens=False))
        else:
            filled.extend(textwrap.wrap(line, width, break_on_hyphens=False))
    return filled


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--ir", required=True, help="folder of the sign-off IR check (NET.voltage.csv, NET.log)")
    parser.add_argument("--out", required=True, help="folder for the maps and the report")
    parser.add_argument("--def", dest="def_file", help="routed DEF, for the die outline")
    parser.add_argument("--bumps", help="bump plan (net,x,y,size in um) drawn over the maps")
    parser.add_argument("--bin", type=float, default=2.0, help="bin size in um")
    parser.add_argument("--run", help="the run that made the figures, named in the reports")
    parser.add_argument("--rst", help="full report in reStructuredText, which also needs --run, --def, --bumps, "
                                      "--limits, --sources and --lef")
    parser.add_argument("--report", help="report.json of the sign-off run; default: beside the IR folder")
    parser.add_argument("--instances", help="instance power of the sign-off run; default: power/instances.tsv "
                                            "beside the IR folder")
    parser.add_argument("--limits", help="limits with the specification's macro powers and drop limit")
    parser.add_argument("--sources", help="feed points of the IR check ([power] sources)")
    parser.add_argument("--lef", nargs="+", default=[], help="LEF of each macro master")
    args = parser.parse_args()
    if args.rst:
        missing = [option for option, value in (("--run", args.run), ("--def", args.def_file), ("--bumps", args.bumps),
                                                ("--limits", args.limits), ("--sources", args.sources),
                                                ("--lef", args.lef)) if not value]
        if missing:
            parser.error(f"--rst needs {', '.join(missing)}")
    run_folder = os.path.dirname(os.path.normpath(args.ir))

    try:
        die = read_die(args.def_file) if args.def_file else None
        bumps = read_bumps(args.bumps) if args.bumps else []
        supply = max(read_log(os.path.join(args.ir, f"{net}.log"))["supply"] for net in NETS)
        if supply <= 0:
            raise InputError(f"{args.ir}: no net has a positive supply voltage")
        results = [analyse(net, args.ir, args.bin, die, supply) for net in NETS]
        if args.rst:
            report = read_report(args.report or os.path.join(run_folder, "report.json"))
            worst = max(result["worst_mv"] for result in results)
            if abs(worst - report["figures"]["ir_drop_mv"]) > 0.01:
                raise InputError(f"the report's drop is {report['figures']['ir_drop_mv']:.3f} mV, the IR folder's "
                                 f"{worst:.3f} mV, so they come from different runs")
            instances = read_instances(args.instances or os.path.join(run_folder, "power", "instances.tsv"))
            macro_mw, limit_pct = read_limits(args.limits)
            sources = read_sources(args.sources)
            sizes = read_lef_sizes(args.lef)
            macros, straps = read_def_layout(args.def_file, sizes)
            power = power_split(report, instances, macro_mw, set(sizes))
            plan = bump_plan(bumps, sources, die, straps)
            spots = {}
            for result in results:
                net = result["net"]
                nodes = read_voltages(os.path.join(args.ir, f"{net}.voltage.csv"))
                distances = feed_distances(result["grid"], result["die"], args.bin, sources[net])
                spots[net] = [describe_spot(node, net, result["reference"], nodes, sources, macros, straps,
                                            result["die"], distances)
                              for node in hot_spots(nodes, result["reference"], HOT_SPOTS, HOT_SPOT_SEPARATION_UM)]
    except (OSError, InputError) as error:
        print(f"FAIL {error}", file=sys.stderr)
        return 1

    os.makedirs(args.out, exist_ok=True)
    report_lines = [f"Run: {args.run}"] if args.run else []
    for result in results:
        net, worst = result["net"], result["layer_worst_mv"]
        layer, x, y, _, instance = result["worst_node"]
        image = os.path.join(args.out, f"{net}_ir_map.png")
        draw_map(image, result["grid"], worst, result["die"], args.bin, bumps, net, (x, y))
        with open(os.path.join(args.out, f"{net}_ir_map.txt"), "w") as side:
            side.write(f"{net} static drop on {result['layer']}, {args.bin:g} um bins, largest drop in each bin\n")
            side.write(f"scale: 0 mV (dark blue) to {worst:.2f} mV (red), grey where {result['layer']} has no node\n")
            side.write(f"worst drop: {result['worst_mv']:.2f} mV at ({x:.3f}, {y:.3f}) um, "
                       f"{instance}, marked by the magenta cross\n")
            side.write(f"supply: {result['supply']:.3f} V, so {result['worst_pct']:.2f}% of the supply\n")
            side.write("bumps: white outlines for this net, black for the other\n")
        report_lines.extend(net_lines(result, args.bin))
        print(f"wrote {image}")

    report_lines += [
        "",
        "Macro power is each SRAM's own Liberty power plus the specification's figure for its type, which",
        "sign-off adds, so the drops are an estimate and an upper bound on that account.",
    ]
    with open(os.path.join(args.out, "ir_report.txt"), "w") as out:
        out.write("\n".join(report_lines) + "\n")
    print("\n".join(report_lines))

    # The full report keeps its maps beside it
    if args.rst:
        rst_dir = os.path.dirname(os.path.abspath(args.rst))
        os.makedirs(rst_dir, exist_ok=True)
        for net in NETS:
            image = os.path.join(args.out, f"{net}_ir_map.png")
            if os.path.realpath(rst_dir) != os.path.realpath(args.out):
                shutil.copyfile(image, os.path.join(rst_dir, os.path.basename(image)))
        lines = rst_report(args, results, spots, power, report, plan, limit_pct, macro_mw, "")
        with open(args.rst, "w") as out:
            out.write("\n".join(lines).rstrip("\n") + "\n")
        print(f"wrote {args.rst}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
