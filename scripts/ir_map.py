#!/usr/bin/env python3
"""Draw the static drop of each supply net from the sign-off IR check as a heat map, with a report."""
import argparse
import csv
import math
import os
import re
import struct
import sys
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


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--ir", required=True, help="folder of the sign-off IR check (NET.voltage.csv, NET.log)")
    parser.add_argument("--out", required=True, help="folder for the maps and the report")
    parser.add_argument("--def", dest="def_file", help="routed DEF, for the die outline")
    parser.add_argument("--bumps", help="bump plan (net,x,y,size in um) drawn over the maps")
    parser.add_argument("--bin", type=float, default=2.0, help="bin size in um")
    args = parser.parse_args()

    try:
        die = read_die(args.def_file) if args.def_file else None
        bumps = read_bumps(args.bumps) if args.bumps else []
        supply = max(read_log(os.path.join(args.ir, f"{net}.log"))["supply"] for net in NETS)
        if supply <= 0:
            raise InputError(f"{args.ir}: no net has a positive supply voltage")
        results = [analyse(net, args.ir, args.bin, die, supply) for net in NETS]
    except (OSError, InputError) as error:
        print(f"FAIL {error}", file=sys.stderr)
        return 1

    os.makedirs(args.out, exist_ok=True)
    report = []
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
        report.extend(net_lines(result, args.bin))
        print(f"wrote {image}")

    report += [
        "",
        "Cell power is the sign-off power check's at the workload. Macro power is the specification's",
        "figure for each SRAM at full rate, not a measurement, so the drops are an estimate.",
    ]
    with open(os.path.join(args.out, "ir_report.txt"), "w") as out:
        out.write("\n".join(report) + "\n")
    print("\n".join(report))
    return 0


if __name__ == "__main__":
    sys.exit(main())
