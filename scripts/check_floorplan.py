#!/usr/bin/env python3
"""Hold a placed DEF and the layout flow's settings to the floorplan targets.

Checks the starting utilization over the placeable area (core less macros,
halos and pin channels), macro placement, keep-outs, pin sides and order, the
routing layers and, given the chain file, the stitched scan chains. Exits 1 on
any failure, and on any input it cannot read.
"""

import argparse
import glob
import os
import re
import sys

# Targets of the specification, section Targets, and of the floorplan
UTILIZATION_TARGET = 53.0
UTILIZATION_TOLERANCE = 2.0
TOP_SIGNAL_LAYER = "M7"
MACRO_ORIENTATIONS = {"N", "FN"}  # R0 and MY
MIN_HALO_UM = 2.0
MIN_PIN_CHANNEL_UM = 4.0
PIN_REACH_UM = 10.0
MIN_FRONT_SHARE = 0.25
NETLIST_MATCH = 0.95
PIN_EDGES = {"north": "VERTICAL", "west": "HORIZONTAL"}

# Scan targets of the specification, section Scan
SCAN_CHAINS = {"clk": range(0, 15), "hclk": range(15, 16)}
SCAN_LENGTH_SPREAD = 2
SCAN_FLOP = re.compile(r"^SDFHx\d_ASAP7_75t_\w+$")
FIRST_STAGE = re.compile(r"(^|\.)first_stage\b")  # first register of the synchronizer
PASS_THROUGH = re.compile(r"^(BUF|HB|INV)")  # buffers and inverters, input pin A


class CheckError(Exception):
    pass


# LEF

def read_lef(paths):
    """Layers (name -> (index, direction)) and macros (name -> dict)."""
    layers = {}
    macros = {}
    for path in paths:
        with open(path, encoding="utf-8") as lef:
            lines = lef.read().splitlines()
        layer = None
        macro = None
        pin = None
        pin_layer = None
        for raw in lines:
            words = raw.split("#")[0].split()
            if not words:
                continue
            key = words[0]
            if macro is None and key == "LAYER" and len(words) == 2 and layer is None:
                layer = {"name": words[1], "type": None, "direction": None}
            elif layer is not None and key == "TYPE":
                layer["type"] = words[1]
            elif layer is not None and key == "DIRECTION":
                layer["direction"] = words[1]
            elif layer is not None and key == "END" and len(words) > 1 and words[1] == layer["name"]:
                if layer["type"] == "ROUTING":
                    layers[layer["name"]] = (len(layers), layer["direction"])
                layer = None
            elif key == "MACRO":
                macro = {"name": words[1], "class": None, "size": None, "pins": []}
            elif macro is not None and key == "CLASS" and pin is None:
                macro["class"] = words[1]
            elif macro is not None and key == "SIZE":
                macro["size"] = (float(words[1]), float(words[3]))
            elif macro is not None and key == "PIN":
                pin = {"name": words[1], "use": "SIGNAL", "direction": None, "rects": []}
            elif pin is not None and key == "USE":
                pin["use"] = words[1]
            elif pin is not None and key == "DIRECTION":
                pin["direction"] = words[1]
            elif pin is not None and key == "LAYER":
                pin_layer = words[1]
            elif pin is not None and key == "RECT":
                pin["rects"].append((pin_layer, tuple(float(w) for w in words[1:5])))
            elif pin is not None and key == "END" and len(words) > 1 and words[1] == pin["name"]:
                macro["pins"].append(pin)
                pin = None
            elif macro is not None and pin is None and key == "END" and len(words) > 1 and words[1] == macro["name"]:
                if macro["size"] is None:
                    raise CheckError(f"{path}: macro {macro['name']} has no SIZE")
                macros[macro["name"]] = macro
                macro = None
    if not layers:
        raise CheckError("no routing layers in the LEF files")
    return layers, macros


# DEF

def read_def(path):
    design = {"components": {}, "pins": {}, "rows": [], "blockages": [], "tracks": {},
              "routed_layers": set(), "special_layers": {}, "nets": {}}
    section = None
    with open(path, encoding="utf-8") as stream:
        text = stream.read()
    match = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    if not match:
        raise CheckError(f"{path}: no UNITS")
    dbu = float(match.group(1))
    design["dbu"] = dbu
    match = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text, re.M)
    if not match:
        raise CheckError(f"{path}: no rectangular DIEAREA")
    design["die"] = tuple(int(v) for v in match.groups())
    for match in re.finditer(r"^ROW \S+ \S+ (-?\d+) (-?\d+) (\S+) DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        x, y, _, count_x, count_y, step_x, step_y = match.groups()
        design["rows"].append((int(x), int(y), int(count_x), int(step_x)))
    for match in re.finditer(r"^TRACKS ([XY]) (-?\d+) DO (\d+) STEP (\d+) LAYER (\S+)", text, re.M):
        axis, start, count, step, layer = match.groups()
        design["tracks"][(layer, axis)] = (int(start), int(count), int(step))

    # Statements of the sections, joined up to their semicolons
    for name in ("COMPONENTS", "PINS", "BLOCKAGES", "NETS", "SPECIALNETS"):
        match = re.search(rf"^{name} \d+ ;\n(.*?)^END {name}", text, re.M | re.S)
        if not match:
            if name in ("COMPONENTS", "PINS"):
                raise CheckError(f"{path}: no {name} section")
            continue
        for statement in match.group(1).split(";"):
            statement = " ".join(statement.split())
            if not statement.startswith("- "):
                continue
            if name == "COMPONENTS":
                parse_component(statement, design)
            elif name == "PINS":
                parse_pin(statement, design)
            elif name == "BLOCKAGES":
                parse_blockage(statement, design)
            elif name == "NETS":
                for layer in re.findall(r"(?:ROUTED|NEW) (\S+)", statement):
                    design["routed_layers"].add(layer)
                connections = statement.split(" + ")[0]
                design["nets"][statement.split()[1]] = [
                    (instance.replace("\\", ""), pin) for instance, pin in re.findall(r"\( (\S+) (\S+) \)", connections)]
            elif name == "SPECIALNETS":
                net = statement.split()[1]
                for layer in re.findall(r"(?:ROUTED|NEW) (\S+)", statement):
                    design["special_layers"].setdefault(layer, set()).add(net)
    return design


def parse_component(statement, design):
    words = statement.split()
    name = words[1].replace("\\", "")
    component = {"master": words[2], "status": None, "location": None, "orient": None, "halo": None}
    match = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", statement)
    if match:
        component["status"] = match.group(1)
        component["location"] = (int(match.group(2)), int(match.group(3)))
        component["orient"] = match.group(4)
    match = re.search(r"\+ HALO (?:SOFT )?(-?\d+) (-?\d+) (-?\d+) (-?\d+)", statement)
    if match:
        component["halo"] = tuple(int(v) for v in match.groups())
    design["components"][name] = component


def parse_pin(statement, design):
    words = statement.split()
    name = words[1]
    layer = re.search(r"\+ LAYER (\S+)", statement)
    place = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \)", statement)
    if not layer or not place:
        raise CheckError(f"pin {name} has no layer or no position")
    use = re.search(r"\+ USE (\S+)", statement)
    direction = re.search(r"\+ DIRECTION (\S+)", statement)
    design["pins"][name] = {"layer": layer.group(1), "x": int(place.group(2)), "y": int(place.group(3)),
                            "use": use.group(1) if use else "SIGNAL",
                            "direction": direction.group(1) if direction else None}


def parse_blockage(statement, design):
    if not statement.startswith("- PLACEMENT"):
        return
    if "+ PARTIAL" in statement or "+ SOFT" in statement:
        return
    for rect in re.findall(r"RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", statement):
        design["blockages"].append(tuple(int(v) for v in rect))


# NETLIST

def netlist_cells(path):
    """Instance name -> master of a gate-level netlist."""
    cells = {}
    pattern = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$.\[\]]*)\s*\(")
    keywords = {"module", "input", "output", "inout", "wire", "assign", "endmodule"}
    with open(path, encoding="utf-8") as stream:
        for line in stream:
            match = pattern.match(line)
            if match and match.group(1) not in keywords:
                cells[match.group(2).lstrip("\\")] = match.group(1)
    if not cells:
        raise CheckError(f"{path}: no instances found")
    return cells


# GEOMETRY

def union_area(rects, clip):
    cx0, cy0, cx1, cy1 = clip
    clipped = []
    for x0, y0, x1, y1 in rects:
        x0, y0, x1, y1 = max(x0, cx0), max(y0, cy0), min(x1, cx1), min(y1, cy1)
        if x1 > x0 and y1 > y0:
            clipped.append((x0, y0, x1, y1))
    xs = sorted({v for r in clipped for v in (r[0], r[2])})
    ys = sorted({v for r in clipped for v in (r[1], r[3])})
    area = 0
    for xa, xb in zip(xs, xs[1:]):
        spans = sorted((r[1], r[3]) for r in clipped if r[0] <= xa and r[2] >= xb)
        covered = 0
        top = None
        for y0, y1 in spans:
            if top is None or y0 > top:
                covered += y1 - y0
                top = y1
            elif y1 > top:
                covered += y1 - top
                top = y1
        area += (xb - xa) * covered
    return area


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def placed_box(component, macro, dbu):
    x, y = component["location"]
    width, height = macro["size"]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (x, y, x + round(width * dbu), y + round(height * dbu))


def halo_box(component, box):
    """Box grown by the halo; the DEF gives the halo in the master's frame."""
    left, bottom, right, top = component["halo"] or (0, 0, 0, 0)
    if component["orient"] in ("FN", "S"):
        left, right = right, left
    if component["orient"] in ("FS", "S"):
        bottom, top = top, bottom
    return (box[0] - left, box[1] - bottom, box[2] + right, box[3] + top)


def pin_edge(macro):
    """Edge of the master ('left', 'right', 'bottom', 'top') that holds every signal pin."""
    width, height = macro["size"]
    edges = set()
    for pin in macro["pins"]:
        if pin["use"] in ("POWER", "GROUND"):
            continue
        for _, (x0, y0, x1, y1) in pin["rects"]:
            if x0 <= 0.001:
                edges.add("left")
            elif x1 >= width - 0.001:
                edges.add("right")
            elif y0 <= 0.001:
                edges.add("bottom")
            elif y1 >= height - 0.001:
                edges.add("top")
            else:
                edges.add("inside")
    if len(edges) != 1:
        raise CheckError(f"macro {macro['name']} has pins on {sorted(edges)}, not on one edge")
    return edges.pop()


def placed_pin_edge(edge, orient):
    if orient == "FN":
        return {"left": "right", "right": "left"}.get(edge, edge)
    return edge


# SETTINGS

def routing_settings(paths):
    """Highest layer of every set_routing_layers range in the flow scripts."""
    found = []
    for path in paths:
        with open(path, encoding="utf-8") as stream:
            for number, line in enumerate(stream, 1):
                code = line.split("#")[0]
                if "set_routing_layers" not in code:
                    continue
                ranges = re.findall(r"-(signal|clock)\s+(\S+)-(\S+)", code)
                if not ranges:
                    raise CheckError(f"{path}:{number}: unparsed set_routing_layers")
                for kind, low, high in ranges:
                    found.append((f"{os.path.basename(path)}:{number}", kind, low, high))
    return found


def read_pin_order(path):
    order = {"north": [], "west": []}
    with open(path, encoding="utf-8") as stream:
        for line in stream:
            line = line.strip()
            if not line or line.startswith("#") or line == "pin,edge,direction":
                continue
            fields = line.split(",")
            if len(fields) != 3 or fields[1] not in order:
                raise CheckError(f"{path}: unparsed line '{line}'")
            order[fields[1]].append(fields[0])
    return order


# SCAN CHAINS

def read_scan_chains(path):
    """Chain -> list of (position, instance, clock, parity), as the stitch wrote them."""
    chains = {}
    with open(path, encoding="utf-8") as stream:
        for number, line in enumerate(stream, 1):
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if len(words) != 5 or not words[0].isdigit() or not words[1].isdigit() or words[4] not in ("0", "1"):
                raise CheckError(f"{path}:{number}: unparsed line '{line.strip()}'")
            chains.setdefault(int(words[0]), []).append(
                (int(words[1]), words[2].replace("\\", ""), words[3], int(words[4])))
    if not chains:
        raise CheckError(f"{path}: no chains")
    return {chain: sorted(entries) for chain, entries in chains.items()}


class Connectivity:
    """Nets of the DEF by pin, and the driver of each net."""

    def __init__(self, design, masters):
        self.components = design["components"]
        self.net_of = {}
        self.driver = {}
        outputs = {name: {pin["name"] for pin in macro["pins"] if pin["direction"] == "OUTPUT"}
                   for name, macro in masters.items()}
        for net, members in design["nets"].items():
            for instance, pin in members:
                self.net_of[(instance, pin)] = net
                if instance == "PIN":
                    if design["pins"].get(pin, {}).get("direction") == "INPUT":
                        self.driver[net] = (instance, pin)
                elif instance in self.components and pin in outputs.get(self.components[instance]["master"], ()):
                    self.driver[net] = (instance, pin)

    def master(self, instance):
        return self.components[instance]["master"] if instance in self.components else None

    def source(self, net):
        """Driver of a net behind buffers and inverters, and the inversions on the way."""
        inversions = 0
        for _ in range(16):
            driver = self.driver.get(net)
            if driver is None or driver[0] == "PIN" or not PASS_THROUGH.match(self.master(driver[0])):
                return driver, inversions
            if self.master(driver[0]).startswith("INV"):
                inversions += 1
            net = self.net_of.get((driver[0], "A"))
        return None, inversions

    def clock_port(self, instance):
        """Input port behind a clock pin through clock gates and buffers, or None."""
        net = self.net_of.get((instance, "CLK"))
        for _ in range(64):
            driver = self.driver.get(net)
            if driver is None:
                return None
            if driver[0] == "PIN":
                return driver[1]
            master = self.master(driver[0])
            if master.startswith("ICG"):
                net = self.net_of.get((driver[0], "CLK"))
            elif PASS_THROUGH.match(master) and not master.startswith("INV"):
                net = self.net_of.get((driver[0], "A"))
            else:
                return None
        return None


def describe(end):
    if end is None:
        return "nothing"
    return end[1] if end[0] == "PIN" else f"{end[0]}/{end[1]}"


def check_scan(design, masters, chains, report):
    connectivity = Connectivity(design, masters)
    expected = {chain: clock for clock, numbers in SCAN_CHAINS.items() for chain in numbers}
    report(sorted(chains) == sorted(expected), "scan chains",
           f"{len(chains)} in the chain file, expected {len(expected)}: "
           + ", ".join(f"{len(numbers)} on {clock}" for clock, numbers in SCAN_CHAINS.items()))

    # Every scan flop in exactly one chain
    flops = {name for name, component in design["components"].items() if SCAN_FLOP.match(component["master"])}
    listed = [entry[1] for entries in chains.values() for entry in entries]
    seen = set()
    repeated = sorted({name for name in listed if name in seen or seen.add(name)})
    missing = sorted(flops - seen)
    foreign = sorted(seen - flops)
    report(bool(flops) and not (repeated or missing or foreign), "scan flops",
           f"{len(flops)} in the DEF, {len(listed)} chain entries; {len(missing)} in no chain, "
           f"{len(repeated)} in several places, {len(foreign)} not scan flops of the DEF"
           + "".join(f"; such as {names[0]}" for names in (missing, repeated, foreign) if names))

    # Links from scan_in through SI and QN to scan_out, clocks and parity
    clock_ports = {}
    tails = []
    for chain, entries in sorted(chains.items()):
        clock = expected.get(chain)
        problems = []
        positions = [entry[0] for entry in entries]
        if positions != list(range(len(entries))):
            problems.append(f"positions are not 0 to {len(entries) - 1} once each")
        previous = ("PIN", f"scan_in[{chain}]")
        parity = 0
        for position, instance, file_clock, file_parity in entries:
            if file_clock != clock:
                problems.append(f"position {position}: clock {file_clock} in the chain file, expected {clock}")
            if instance not in flops:
                problems.append(f"position {position}: {instance} is not a scan flop of the DEF")
                previous = None
                continue
            source, inversions = connectivity.source(connectivity.net_of.get((instance, "SI")))
            if source != previous:
                problems.append(f"position {position}: SI of {instance} comes from {describe(source)}, "
                                f"not {describe(previous)}")
            parity = (parity + inversions + 1) % 2
            if parity != file_parity:
                problems.append(f"position {position}: parity {file_parity} in the chain file, {parity} in the DEF")
            if instance not in clock_ports:
                clock_ports[instance] = connectivity.clock_port(instance)
            if clock_ports[instance] != clock:
                problems.append(f"position {position}: {instance} is clocked from {clock_ports[instance]}, not {clock}")
            previous = (instance, "QN")
        source, _ = connectivity.source(connectivity.net_of.get(("PIN", f"scan_out[{chain}]")))
        if source != previous:
            problems.append(f"scan_out[{chain}] comes from {describe(source)}, not {describe(previous)}")
        if entries:
            tails.append((chain, entries[-1][1]))
        report(not problems, f"scan chain {chain}",
               f"{len(entries)} flops on {clock}, scan_in[{chain}] to scan_out[{chain}]"
               + (f"; {len(problems)} faults: " + "; ".join(problems[:3]) if problems else ""))

    lengths = {chain: len(entries) for chain, entries in chains.items() if expected.get(chain) == "clk"}
    spread = max(lengths.values()) - min(lengths.values()) if lengths else None
    report(spread is not None and spread <= SCAN_LENGTH_SPREAD, "scan chain lengths",
           f"clk chains from {min(lengths.values(), default=0)} to {max(lengths.values(), default=0)} flops, "
           f"at most {SCAN_LENGTH_SPREAD} apart")
    first_stages = [f"chain {chain} ends on {name}" for chain, name in tails if FIRST_STAGE.search(name)]
    report(len(tails) == len(chains) and not first_stages, "scan chain tails",
           f"{len(first_stages)} of {len(tails)} chains end on a synchronizer first stage"
           + (": " + ", ".join(first_stages[:3]) if first_stages else ""))


# CHECKS

def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--def", dest="def_file", required=True, help="placed DEF")
    parser.add_argument("--netlist", required=True, help="synthesized netlist the floorplan was sized for")
    parser.add_argument("--lef", action="append", required=True, help="technology, cell and macro LEF files")
    parser.add_argument("--pin-order", required=True)
    parser.add_argument("--flow", default="flow", help="folder of the layout flow's scripts")
    parser.add_argument("--scan-chains", help="chain file of the scan stitch, checked against the DEF")
    parser.add_argument("--utilization-target", type=float, default=UTILIZATION_TARGET,
                        help="starting utilization of the level, in percent of the placeable area")
    parser.add_argument("--global-placement", action="store_true",
                        help="the DEF is from global placement, so keep-outs are not judged")
    args = parser.parse_args()

    failures = []

    def report(ok, item, detail):
        print(f"{'PASS' if ok else 'FAIL'} {item}: {detail}")
        if not ok:
            failures.append(item)

    try:
        lef_files = [path for pattern in args.lef for path in sorted(glob.glob(pattern))]
        if not lef_files:
            raise CheckError(f"no LEF file matches {args.lef}")
        layers, masters = read_lef(lef_files)
        design = read_def(args.def_file)
        cells = netlist_cells(args.netlist)
        order = read_pin_order(args.pin_order)
        scripts = sorted(glob.glob(os.path.join(args.flow, "*.tcl")))
        if not scripts:
            raise CheckError(f"no flow scripts in {args.flow}")
        settings = routing_settings(scripts)
        chains = read_scan_chains(args.scan_chains) if args.scan_chains else None
    except (OSError, CheckError, ValueError) as error:
        print(f"FAIL input: {error}")
        return 1

    dbu = design["dbu"]
    die = design["die"]
    if not design["rows"]:
        print("FAIL input: the DEF has no rows")
        return 1
    core = (min(r[0] for r in design["rows"]), min(r[1] for r in design["rows"]),
            max(r[0] + r[2] * r[3] for r in design["rows"]),
            max(r[1] for r in design["rows"]) + round(masters_row_height(masters) * dbu))

    missing = sorted({c["master"] for c in design["components"].values()} - set(masters))
    if missing:
        print(f"FAIL input: masters without LEF: {missing[:5]}")
        return 1

    # MACROS
    blocks = {name: c for name, c in design["components"].items() if masters[c["master"]]["class"] == "BLOCK"}
    report(bool(blocks), "macros", f"{len(blocks)} found")
    keepouts = list(design["blockages"])
    macro_boxes = {}
    for name, component in sorted(blocks.items()):
        macro = masters[component["master"]]
        if component["status"] != "FIXED":
            report(False, f"macro {name}", f"status {component['status']}, not FIXED")
            continue
        box = placed_box(component, macro, dbu)
        macro_boxes[name] = box
        inside = die[0] <= box[0] and die[1] <= box[1] and box[2] <= die[2] and box[3] <= die[3]
        report(inside, f"macro {name} inside the die", f"{[v / dbu for v in box]}")
        report(component["orient"] in MACRO_ORIENTATIONS, f"macro {name} orientation",
               f"{component['orient']} (allowed: R0 as N, MY as FN)")
        halo = component["halo"]
        report(halo is not None and min(halo) >= MIN_HALO_UM * dbu - 0.5, f"macro {name} halo",
               f"{[v / dbu for v in halo] if halo else 'none'}, at least {MIN_HALO_UM} um a side")
        keepouts.append(halo_box(component, box))

        # Tracks under the M4 pins
        track = design["tracks"].get(("M4", "Y"))
        if track is None:
            report(False, f"macro {name} on track", "no M4 tracks in the DEF")
        else:
            start, _, step = track
            off = [pin["name"] for pin in macro["pins"] if pin["use"] not in ("POWER", "GROUND")
                   for layer, rect in pin["rects"] if layer == "M4"
                   and (component["location"][1] + round((rect[1] + rect[3]) / 2 * dbu) - start) % step]
            report(not off, f"macro {name} pins on M4 tracks", f"{len(off)} off track")

    # Pin edges facing the logic: within the reach in front of the pins lies placeable area, or
    # the pins of a mirrored twin (same master) across a shared channel.
    channel = round(MIN_PIN_CHANNEL_UM * dbu)
    reach = round(PIN_REACH_UM * dbu)
    try:
        edges = {name: placed_pin_edge(pin_edge(masters[blocks[name]["master"]]), blocks[name]["orient"])
                 for name in macro_boxes}
    except CheckError as error:
        report(False, "macro pin edges", str(error))
        edges = {}
    for name, box in sorted(macro_boxes.items()):
        if name not in edges:
            continue
        component = blocks[name]
        edge = edges[name]
        if edge == "left":
            front = (box[0] - reach, box[1], box[0], box[3])
        elif edge == "right":
            front = (box[2], box[1], box[2] + reach, box[3])
        else:
            report(False, f"macro {name} pins face the logic", f"pins on the {edge} edge")
            continue
        front_core = (max(front[0], core[0]), front[1], min(front[2], core[2]), front[3])
        front_area = max(0, front_core[2] - front_core[0]) * (front_core[3] - front_core[1])
        placeable_front = front_area - union_area(keepouts, front_core) if front_area else 0
        share = placeable_front / ((front[2] - front[0]) * (front[3] - front[1]))
        twins = [other for other, other_box in macro_boxes.items() if other != name and overlaps(front, other_box)
                 and blocks[other]["master"] == component["master"]
                 and edges[other] == {"left": "right", "right": "left"}[edge]
                 and (other_box[2] <= box[0] if edge == "left" else other_box[0] >= box[2])]
        ok = share >= MIN_FRONT_SHARE or bool(twins)
        report(ok, f"macro {name} pins face the logic",
               f"{edge} edge; {100 * share:.0f}% placeable within {PIN_REACH_UM} um"
               f"{'; mirrored twin ' + twins[0] if twins else ''}")
        channel_box = (box[2], box[1], box[2] + channel, box[3]) if edge == "right" else (box[0] - channel, box[1], box[0], box[3])
        covered = union_area(keepouts, channel_box) >= (channel_box[2] - channel_box[0]) * (channel_box[3] - channel_box[1])
        report(covered, f"macro {name} pin channel", f"{MIN_PIN_CHANNEL_UM} um in front of the pins kept out")

    # UTILIZATION
    scan_area = 0.0
    for name, master_name in cells.items():
        master = masters.get(master_name)
        if master is None:
            print(f"FAIL input: netlist cell {name} of unknown master {master_name}")
            return 1
        if master["class"] == "BLOCK":
            continue
        flop = re.match(r"^DFFHQNx(\d)_ASAP7_75t_(\w+)$", master_name)
        if flop and f"SDFHx{flop.group(1)}_ASAP7_75t_{flop.group(2)}" in masters:
            master = masters[f"SDFHx{flop.group(1)}_ASAP7_75t_{flop.group(2)}"]
        scan_area += master["size"][0] * master["size"][1]
    # Timing-driven placement may take out buffers of the netlist, so most cells, not all, must be there
    found = sum(1 for name in cells if name in design["components"])
    report(found >= NETLIST_MATCH * len(cells), "netlist", f"{found} of {len(cells)} netlist cells in the DEF")
    core_area = (core[2] - core[0]) * (core[3] - core[1]) / dbu ** 2
    placeable = core_area - union_area(keepouts, core) / dbu ** 2
    utilization = 100.0 * scan_area / placeable
    report(abs(utilization - args.utilization_target) <= UTILIZATION_TOLERANCE, "starting utilization",
           f"{utilization:.1f}% = {scan_area:.1f} um2 of scan netlist cells over {placeable:.1f} um2 placeable "
           f"(core {core_area:.1f} um2 less macros, halos and channels), target "
           f"{args.utilization_target:.0f} +/- {UTILIZATION_TOLERANCE:.0f}")

    placed_area = 0.0
    intruders = []
    unplaced = 0
    for name, component in design["components"].items():
        master = masters[component["master"]]
        if master["class"] == "BLOCK":
            continue
        if component["location"] is None:
            unplaced += 1
            continue
        placed_area += master["size"][0] * master["size"][1]
        box = placed_box(component, master, dbu)
        if any(overlaps(box, keepout) for keepout in keepouts):
            intruders.append(name)
    print(f"INFO placed cells {placed_area:.1f} um2 with taps and repairs, "
          f"{100.0 * placed_area / placeable:.1f}% of the placeable area; {unplaced} unplaced")
    # Global placement overlaps cells with macros and keep-outs, and legalization moves them out
    if args.global_placement:
        print(f"INFO keep-outs: not judged before legalization; {len(intruders)} cells in macros, halos or "
              f"channel blockages")
    else:
        report(not intruders, "keep-outs", f"{len(intruders)} cells in macro halos or channel blockages"
               f"{': ' + ', '.join(intruders[:5]) if intruders else ''}")

    # PINS
    for edge, names in order.items():
        missing_pins = [p for p in names if p not in design["pins"]]
        if missing_pins:
            report(False, f"{edge} pins", f"{len(missing_pins)} missing, such as {missing_pins[0]}")
            continue
        wrong_side = []
        wrong_layer = []
        for pin_name in names:
            pin = design["pins"][pin_name]
            at_edge = pin["y"] >= die[3] - dbu if edge == "north" else pin["x"] <= die[0] + dbu
            if not at_edge:
                wrong_side.append(pin_name)
            if pin["layer"] not in layers or layers[pin["layer"]][1] != PIN_EDGES[edge]:
                wrong_layer.append(pin_name)
        report(not wrong_side, f"{edge} pin side", f"{len(names) - len(wrong_side)} of {len(names)} on the {edge} edge"
               f"{', not ' + ', '.join(wrong_side[:3]) if wrong_side else ''}")
        report(not wrong_layer, f"{edge} pin layers", f"{len(wrong_layer)} not on a {PIN_EDGES[edge].lower()} layer")
        if edge == "north":
            placed = sorted(names, key=lambda p: design["pins"][p]["x"])
            direction = "west to east"
        else:
            placed = sorted(names, key=lambda p: -design["pins"][p]["y"])
            direction = "north to south"
        first_wrong = next((i for i, (a, b) in enumerate(zip(placed, names)) if a != b), None)
        report(first_wrong is None, f"{edge} pin order", f"{direction} as in {args.pin_order}"
               f"{'' if first_wrong is None else f'; position {first_wrong} holds {placed[first_wrong]}, expected {names[first_wrong]}'}")
    signal_pins = {p for p, pin in design["pins"].items() if pin["use"] not in ("POWER", "GROUND")}
    supply_pins = sorted(set(design["pins"]) - signal_pins)
    report(supply_pins == ["VDD", "VSS"], "supply pins", f"{supply_pins}")
    extra = sorted(signal_pins - set(order["north"]) - set(order["west"]))
    report(not extra, "pins listed", f"{len(extra)} pins not in the pin order{': ' + ', '.join(extra[:5]) if extra else ''}")

    # ROUTING LAYERS
    top = layers[TOP_SIGNAL_LAYER][0]
    for where, kind, low, high in settings:
        known = low in layers and high in layers
        report(known and layers[high][0] <= top, f"routing layers {where}",
               f"-{kind} {low}-{high}, signals at most {TOP_SIGNAL_LAYER}")
    report(bool(settings), "routing layers set", f"{len(settings)} set_routing_layers ranges in {args.flow}")
    high_pins = [p for p in signal_pins if design["pins"][p]["layer"] not in layers
                 or layers[design["pins"][p]["layer"]][0] > top]
    report(not high_pins, "pin layers", f"{len(high_pins)} signal pins above {TOP_SIGNAL_LAYER}")
    high_wires = sorted(l for l in design["routed_layers"] if l not in layers or layers[l][0] > top)
    report(not high_wires, "signal wires", f"layers used {sorted(design['routed_layers']) or 'none (not routed)'}"
           f"{', above ' + TOP_SIGNAL_LAYER + ': ' + ', '.join(high_wires) if high_wires else ''}")
    power_only = {layer: nets for layer, nets in design["special_layers"].items()
                  if layer in layers and layers[layer][0] > top}
    report(all(nets <= {"VDD", "VSS"} for nets in power_only.values()), "upper layers",
           f"special nets above {TOP_SIGNAL_LAYER}: " + (", ".join(f"{l} {sorted(n)}" for l, n in sorted(power_only.items())) or "none"))

    # SCAN
    if chains is not None:
        check_scan(design, masters, chains, report)

    print(f"{'FAIL' if failures else 'PASS'} floorplan check: {len(failures)} failures")
    return 1 if failures else 0


def masters_row_height(masters):
    heights = {m["size"][1] for m in masters.values() if m["class"] == "CORE"}
    if not heights:
        raise CheckError("no CORE cells in the LEF files")
    return min(heights)


if __name__ == "__main__":
    sys.exit(main())
