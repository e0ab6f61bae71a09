#!/usr/bin/env python3
"""Port timing of the Liberty models against the flat block, and the LEF pins against the pin order and the DEF."""

import argparse
import os
import re
import subprocess
import sys

CORNERS = ("slow", "fast")
TOLERANCE_PS = 3.0  # the model's table interpolation leaves up to 1.5 ps
SUPPLIES = ("VDD", "VSS")
TOP = "monviso_views_top"
INSTANCE = "block"

# Port groups: name, direction and the pattern of the port names without bit index
GROUPS = (
    ("AXI inputs", "input", r"m_axi_\w+"),
    ("AXI outputs", "output", r"m_axi_\w+"),
    ("stream outputs", "output", r"m_axis_\w+"),
    ("TREADY", "input", r"m_axis_tready"),
    ("AHB inputs", "input", r"s_ahb_\w+|hresetn"),
    ("AHB outputs", "output", r"s_ahb_\w+"),
    ("irq", "output", r"irq"),
    ("scan inputs", "input", r"scan_in"),
    ("scan outputs", "output", r"scan_out"),
    ("engine reset", "input", r"rst_n"),
)
# The release of rst_n is bounded by a maximum delay, with no hold check on either side
SETUP_ONLY = ("engine reset",)
CLOCKS = ("clk", "hclk")
CONSTANTS = ("scan_en", "test_mode")  # held by case analysis

# North pins are on M5 and west pins on M4, as flow/pins.tcl places them
PIN_LAYERS = {"north": "M5", "west": "M4"}

DELAY = re.compile(r"set_(input|output)_delay (\S+) (.*) (\[get_ports \{[^}]*\}\])")
DELAY_FLAGS = ("-min", "-max", "-rise", "-fall", "-add_delay")
NUMBER = re.compile(r"-?\d+(\.\d+)?(e[-+]?\d+)?")


class CheckError(Exception):
    pass


# LIBERTY

def read_liberty(path):
    """Group tree of a Liberty file: (kind, args, attributes, subgroups)."""
    with open(path, encoding="utf-8") as stream:
        text = stream.read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S).replace("\\\n", " ")
    token = re.compile(r"\s*(?:(\w+)\s*\(([^)]*)\)\s*\{|(\w+)\s*\(([^)]*)\)\s*;|(\w+)\s*:\s*([^;]*?)\s*;|(\}))")
    root = ("", "", {}, [])
    stack = [root]
    position = 0
    while text[position:].strip():
        match = token.match(text, position)
        if not match:
            line = text.count("\n", 0, position) + 1
            raise CheckError(f"{path}: unparsed text near line {line}")
        group, group_args, complex_name, complex_args, name, value, close = match.groups()
        if group:
            node = (group, group_args.strip().strip('"'), {}, [])
            stack[-1][3].append(node)
            stack.append(node)
        elif complex_name:
            stack[-1][2][complex_name] = complex_args
        elif name:
            stack[-1][2][name] = value.strip('"')
        elif close:
            if len(stack) == 1:
                raise CheckError(f"{path}: unbalanced braces")
            stack.pop()
        position = match.end()
    if len(stack) != 1 or len(root[3]) != 1 or root[3][0][0] != "library":
        raise CheckError(f"{path}: not one library")
    return root[3][0]


def model_ports(path):
    """Cell name and its ports as (name, direction, bit range or None)."""
    library = read_liberty(path)
    cells = [group for group in library[3] if group[0] == "cell"]
    if len(cells) != 1:
        raise CheckError(f"{path}: {len(cells)} cells, not one")
    types = {group[1]: group[2] for group in library[3] if group[0] == "type"}
    ports = []
    for kind, name, attributes, _ in cells[0][3]:
        if kind == "pin":
            ports.append((name, attributes.get("direction"), None))
        elif kind == "bus":
            width = types.get(attributes.get("bus_type"), {})
            if "bit_from" not in width or "bit_to" not in width:
                raise CheckError(f"{path}: bus {name} has no bit range")
            ports.append((name, attributes.get("direction"), (int(width["bit_from"]), int(width["bit_to"]))))
    if not ports or any(direction not in ("input", "output") for _, direction, _ in ports):
        raise CheckError(f"{path}: no ports, or a port that is neither input nor output")
    return cells[0][1], ports


def write_top(cell, ports, path):
    """Top that holds the model as a black box, each port wired to a top port of its name."""
    names = [name for name, _, _ in ports]
    lines = [f"module {TOP} ({', '.join(names)});"]
    for name, direction, bits in ports:
        lines.append(f"  {direction} {'[%d:%d] ' % bits if bits else ''}{name};")
    lines.append(f"  {cell} {INSTANCE} ({', '.join(f'.{name}({name})' for name in names)});")
    lines.append("endmodule")
    with open(path, "w", encoding="utf-8") as stream:
        stream.write("\n".join(lines) + "\n")


# CONSTRAINTS OF THE TOP
# The top takes the flat block's constraints as the timer writes them back, with the same clocks,
# loads, driving cells, derates and exceptions. The derates are kept, because the model's
# clock-to-output arcs are written without them, while its setup and hold arcs hold the block's.
# Only the reference of the port budgets moves.
# In the flat block every budget counts from a register near the mean clock arrival (about 300 ps
# at SS), from its late arrival where it stands for a launch and its early one for a capture. The
# top has no tree, so its clocks reach the model's clock pins after the port's driving cell alone,
# as an ideal top clock of zero latency would, and the model's arcs add the block's insertion from
# there. The clocks stay propagated because, with an ideal clock, the timer takes the model's clock
# tree path off its arcs. Each port delay is therefore moved by that register's arrival.

def top_constraints(flat_sdc, references):
    with open(flat_sdc, encoding="utf-8") as stream:
        text = stream.read().replace("\\\n", " ")
    lines = []
    for line in text.splitlines():
        line = line.strip()
        if not line or line.startswith("#") or line.startswith("current_design "):
            continue
        match = DELAY.fullmatch(line)
        if match:
            lines += moved_delay(match, references)
        elif "get_lib_cells" in line:
            # The SRAM instance derates: the SRAMs are inside the model
            continue
        elif re.search(r"get_(pins|cells|nets)\b", line):
            raise CheckError(f"{flat_sdc}: names an object inside the block: {line}")
        else:
            lines.append(line)
    return "\n".join(lines) + "\n"


def moved_delay(match, references):
    kind, value, options, ports = match.groups()
    clock = re.search(r"-clock \[get_clocks \{(\w+)\}\]", options)
    reference = re.search(r"-reference_pin \[get_pins \{([^}]+)\}\]", options)
    rest = options
    for found in (clock, reference):
        if found:
            rest = rest.replace(found.group(0), "")
    flags = rest.split()
    if not clock or not NUMBER.fullmatch(value) or any(flag not in DELAY_FLAGS for flag in flags):
        raise CheckError(f"unparsed port delay: {match.group(0)}")
    if not reference:
        return [match.group(0)]
    name = reference.group(1)
    if name not in references or references[name][0] != clock.group(1):
        raise CheckError(f"no arrival of clock {clock.group(1)} at the reference register {name}")
    _, early, late = references[name]
    sides = [flag for flag in flags if flag in ("-min", "-max")] or ["-min", "-max"]
    kept = [flag for flag in flags if flag not in ("-min", "-max")]
    moved = []
    for side in sides:
        if kind == "input":
            shift = late if side == "-max" else early
        else:
            shift = -early if side == "-max" else -late
        moved.append(" ".join([f"set_{kind}_delay {float(value) + shift:.4f} -clock [get_clocks {{{clock.group(1)}}}]",
                               side, *kept, ports]))
    return moved


# TIMING SESSIONS

def run_session(args, role, corner, environment, log):
    """Runs one timing session and returns its output lines; a failure raises."""
    script = os.path.normpath(os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "flow", "check_views.tcl"))
    environment = dict(os.environ, VIEWS_ROLE=role, VIEWS_CORNER=corner, **environment)
    try:
        result = subprocess.run([*args.tool.split(), script], env=environment, capture_output=True, text=True,
                                timeout=args.timeout)
    except subprocess.TimeoutExpired:
        raise CheckError(f"{role} session at {corner}: no answer within {args.timeout} s")
    with open(log, "w", encoding="utf-8") as stream:
        stream.write(result.stdout + result.stderr)
    lines = result.stdout.splitlines()
    if result.returncode != 0 or "VIEWS_END" not in lines:
        raise CheckError(f"{role} session at {corner} failed with exit code {result.returncode}, see {log}")
    return lines


def slack(word):
    if word == "INF":
        return None
    if not NUMBER.fullmatch(word):
        raise ValueError(word)
    return float(word)


def parse_session(lines):
    """Ports as {name: (direction, setup, hold)}, reference registers and mean arrivals."""
    ports, references, means = {}, {}, {}
    for line in lines:
        words = line.split()
        if not words or not words[0].startswith("VIEWS_") or words[0] == "VIEWS_END":
            continue
        try:
            if words[0] == "VIEWS_PORT" and len(words) == 5:
                ports[words[1]] = (words[2], slack(words[3]), slack(words[4]))
            elif words[0] == "VIEWS_REFERENCE" and len(words) == 5:
                if words[1] == "-":
                    raise CheckError(f"no rising clock arrival at the reference register {words[4]}")
                references[words[4]] = (words[1], float(words[2]), float(words[3]))
            elif words[0] == "VIEWS_MEAN" and len(words) == 3:
                means[words[1]] = float(words[2])
            else:
                raise ValueError(line)
        except ValueError:
            raise CheckError(f"unparsed report line '{line}'")
    if not ports:
        raise CheckError("no port slacks in the report")
    return ports, references, means


# COMPARISON

def group_of(name, direction):
    base = re.sub(r"\[\d+\]$", "", name)
    found = [group for group, group_direction, pattern in GROUPS
             if group_direction == direction and re.fullmatch(pattern, base)]
    return found


def compare(corner, model, flat, failures, rows):
    flat = {name: value for name, value in flat.items() if name not in SUPPLIES}
    if set(model) != set(flat):
        failures.append(f"{corner}: ports of the model and the flat block differ: "
                        f"{sorted(set(model) ^ set(flat))[:5]}")
        return
    members = {group: [] for group, _, _ in GROUPS}
    for name in sorted(model):
        if model[name][0] != flat[name][0]:
            failures.append(f"{corner}: {name} is an {model[name][0]} of the model and an {flat[name][0]} of the block")
            continue
        if name in CLOCKS + CONSTANTS:
            continue
        found = group_of(name, model[name][0])
        if len(found) != 1:
            failures.append(f"{corner}: port {name} is in {len(found)} groups, not one")
            continue
        members[found[0]].append(name)

    for group, _, _ in GROUPS:
        for index, check in ((1, "setup"), (2, "hold")):
            names = members[group]
            timed_model = {name for name in names if model[name][index] is not None}
            timed_flat = {name for name in names if flat[name][index] is not None}
            label = f"{corner} {group} {check}"
            if timed_model != timed_flat:
                only_model = sorted(timed_model - timed_flat)
                only_flat = sorted(timed_flat - timed_model)
                failures.append(f"{label}: timed in the model only {only_model[:3]}, in the flat block only {only_flat[:3]}")
            both = sorted(timed_model & timed_flat)
            if not both:
                if not (group in SETUP_ONLY and check == "hold" and not timed_model and not timed_flat):
                    failures.append(f"{label}: no port timed on both sides")
                rows.append((corner, group, check, f"{len(timed_model)}/{len(timed_flat)}", None, None, None, None))
                continue
            worst_model = min(model[name][index] for name in timed_model)
            worst_flat = min(flat[name][index] for name in timed_flat)
            differences = {name: model[name][index] - flat[name][index] for name in both}
            rows.append((corner, group, check, f"{len(timed_model)}/{len(timed_flat)}", worst_model, worst_flat,
                         worst_model - worst_flat, (min(differences.values()), max(differences.values()))))
            if abs(worst_model - worst_flat) > TOLERANCE_PS:
                failures.append(f"{label}: worst slack {worst_model:.1f} ps in the model, {worst_flat:.1f} ps flat")
            optimistic = max(differences, key=differences.get)
            if differences[optimistic] > TOLERANCE_PS:
                failures.append(f"{label}: {optimistic} is {differences[optimistic]:.1f} ps better in the model")


def port_timing(args, failures):
    rows = []
    os.makedirs(args.out, exist_ok=True)
    libs = dict(item.split("=", 1) for item in args.lib)
    spefs = dict(item.split("=", 1) for item in args.spef)
    for corner in CORNERS:
        try:
            if corner not in libs or corner not in spefs:
                raise CheckError("no Liberty model or SPEF given")
            cell, ports = model_ports(libs[corner])
            netlist = os.path.join(args.out, f"top_{corner}.v")
            write_top(cell, ports, netlist)

            flat_sdc = os.path.join(args.out, f"flat_{corner}.sdc")
            lines = run_session(args, "flat", corner, {"VIEWS_ODB": args.odb, "VIEWS_SPEF": spefs[corner],
                                                       "VIEWS_SDC": args.sdc, "VIEWS_FLAT_SDC": flat_sdc},
                                os.path.join(args.out, f"flat_{corner}.log"))
            flat, references, means = parse_session(lines)
            for name, (clock, early, late) in sorted(references.items()):
                mean = f", mean of the registers {means[clock]:.1f} ps" if clock in means else ""
                print(f"INFO {corner} {clock} reference {name}: early {early:.1f} ps, late {late:.1f} ps{mean}")

            top_sdc = os.path.join(args.out, f"top_{corner}.sdc")
            with open(top_sdc, "w", encoding="utf-8") as stream:
                stream.write(top_constraints(flat_sdc, references))
            lines = run_session(args, "top", corner, {"VIEWS_LIB": libs[corner], "VIEWS_NETLIST": netlist,
                                                      "VIEWS_TOP": TOP, "VIEWS_TOP_SDC": top_sdc},
                                os.path.join(args.out, f"top_{corner}.log"))
            model, _, _ = parse_session(lines)
            compare(corner, model, flat, failures, rows)
        except (CheckError, OSError) as error:
            failures.append(f"{corner}: {error}")

    print(f"{'corner':6} {'group':15} {'check':5} {'ports':>7} {'model ps':>9} {'flat ps':>9} {'diff ps':>8} "
          f"{'port diff ps':>16}")
    for corner, group, check, count, worst_model, worst_flat, difference, spread in rows:
        if worst_model is None:
            print(f"{corner:6} {group:15} {check:5} {count:>7} {'-':>9} {'-':>9} {'-':>8} {'-':>16}")
        else:
            print(f"{corner:6} {group:15} {check:5} {count:>7} {worst_model:9.1f} {worst_flat:9.1f} {difference:+8.1f} "
                  f"{spread[0]:+7.1f}..{spread[1]:+.1f}")


# PINS

def read_lef_pins(path):
    """Die size and signal pins {name: (direction, layer, box)} of the one macro; supply layers."""
    macros, pins, supplies = [], {}, {}
    size = None
    pin = None
    with open(path, encoding="utf-8") as stream:
        for line in stream:
            words = line.replace(";", " ").split()
            if not words:
                continue
            key = words[0]
            if key == "MACRO":
                macros.append(words[1])
            elif key == "SIZE" and pin is None:
                size = (float(words[1]), float(words[3]))
            elif key == "PIN":
                pin = {"name": words[1], "direction": None, "use": "SIGNAL", "layers": set(), "boxes": []}
                layer = None
            elif pin is not None and key == "DIRECTION":
                pin["direction"] = words[1].lower()
            elif pin is not None and key == "USE":
                pin["use"] = words[1]
            elif pin is not None and key == "LAYER":
                layer = words[1]
                pin["layers"].add(layer)
            elif pin is not None and key == "RECT":
                pin["boxes"].append(tuple(float(word) for word in words[1:5]))
            elif pin is not None and key == "END" and len(words) > 1 and words[1] == pin["name"]:
                if pin["use"] in ("POWER", "GROUND"):
                    supplies[pin["name"]] = sorted(pin["layers"])
                else:
                    pins[pin["name"]] = pin
                pin = None
    if len(macros) != 1 or size is None:
        raise CheckError(f"{path}: {len(macros)} macros, or no size")
    return (0.0, 0.0, *size), pins, supplies


def read_def_pins(path):
    """Die area and signal pins {name: pin} of the DEF, in microns."""
    with open(path, encoding="utf-8") as stream:
        text = stream.read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.M | re.S)
    if not units or not die or not section:
        raise CheckError(f"{path}: no units, die area or pin section")
    scale = float(units.group(1))
    pins = {}
    for statement in section.group(1).split(";"):
        words = statement.split()
        if not words:
            continue
        if words[0] != "-":
            raise CheckError(f"{path}: unparsed pin statement '{statement.strip()[:60]}'")
        name = words[1]
        if "SPECIAL" in words:
            continue
        direction = re.search(r"\+ DIRECTION (\w+)", statement)
        shapes = re.findall(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", statement)
        place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", statement)
        if not direction or not shapes or not place or statement.count("+ PORT") > 1:
            raise CheckError(f"{path}: pin {name} has no direction, shape or position, or several ports")
        if place.group(3) != "N":
            raise CheckError(f"{path}: pin {name} is placed in orientation {place.group(3)}, which the check does not turn")
        x, y = int(place.group(1)), int(place.group(2))
        pins[name] = {"direction": direction.group(1).lower(), "layers": {shape[0] for shape in shapes},
                      "boxes": [((x + int(x0)) / scale, (y + int(y0)) / scale, (x + int(x1)) / scale, (y + int(y1)) / scale)
                                for _, x0, y0, x1, y1 in shapes]}
    return tuple(int(value) / scale for value in die.groups()), pins


def read_pin_order(path):
    order = {}
    with open(path, encoding="utf-8") as stream:
        for line in stream:
            line = line.strip()
            if not line or line.startswith("#") or line == "pin,edge,direction":
                continue
            fields = line.split(",")
            if len(fields) != 3 or fields[1] not in ("north", "south", "east", "west") or fields[0] in order:
                raise CheckError(f"{path}: unparsed line '{line}'")
            order[fields[0]] = (fields[1], fields[2], len(order))
    return order


def side(die, boxes):
    """Die edge that every shape of a pin touches, or None."""
    edges = set()
    for x0, y0, x1, y1 in boxes:
        touched = {edge for edge, hit in (("west", abs(x0 - die[0]) < 1e-6), ("east", abs(x1 - die[2]) < 1e-6),
                                          ("south", abs(y0 - die[1]) < 1e-6), ("north", abs(y1 - die[3]) < 1e-6)) if hit}
        edges.add(touched.pop() if len(touched) == 1 else None)
    return edges.pop() if len(edges) == 1 else None


def along(edge, box):
    """Position along the edge: west to east on north and south, north to south on west and east."""
    return (box[0] + box[2]) / 2 if edge in ("north", "south") else -(box[1] + box[3]) / 2


def pins(args, failures):
    try:
        lef_die, lef, supplies = read_lef_pins(args.lef)
        def_die, placed = read_def_pins(args.def_file)
        order = read_pin_order(args.pin_order)
    except (CheckError, OSError, ValueError, IndexError) as error:
        failures.append(f"pins: {error}")
        return
    before = len(failures)
    if abs(lef_die[2] - (def_die[2] - def_die[0])) > 1e-6 or abs(lef_die[3] - (def_die[3] - def_die[1])) > 1e-6:
        failures.append(f"pins: LEF size {lef_die[2:]} against DEF die {def_die}")
    for source, found in (("LEF", lef), ("DEF", placed)):
        missing = sorted(set(order) - set(found))
        extra = sorted(set(found) - set(order))
        if missing or extra:
            failures.append(f"pins: {source} lacks {len(missing)} listed pins {missing[:3]} and has "
                            f"{len(extra)} unlisted {extra[:3]}")
    common = [name for name in order if name in lef and name in placed]
    sequences = {}
    for name in common:
        edge, direction, _ = order[name]
        for source, found, die in (("LEF", lef, lef_die), ("DEF", placed, def_die)):
            pin = found[name]
            pin_side = side(die, pin["boxes"])
            if pin_side != edge:
                failures.append(f"pins: {name} is on the {pin_side} edge in the {source}, listed on the {edge}")
            if pin["layers"] != {PIN_LAYERS.get(edge)}:
                failures.append(f"pins: {name} is on {sorted(pin['layers'])} in the {source}, "
                                f"{PIN_LAYERS.get(edge)} on the {edge} edge")
            if pin["direction"] != direction:
                failures.append(f"pins: {name} is an {pin['direction']} in the {source}, listed as {direction}")
            sequences.setdefault((source, edge), []).append((along(edge, pin["boxes"][0]), name))
    for (source, edge), placed_pins in sorted(sequences.items()):
        expected = [name for name in common if order[name][0] == edge]
        actual = [name for _, name in sorted(placed_pins)]
        wrong = next((index for index, (a, b) in enumerate(zip(actual, expected)) if a != b), None)
        if wrong is not None:
            failures.append(f"pins: {source} order on the {edge} edge: position {wrong} holds {actual[wrong]}, "
                            f"expected {expected[wrong]}")
    edges = {edge: sum(1 for name in common if order[name][0] == edge) for edge in sorted(set(e for e, _, _ in order.values()))}
    verdict = "PASS" if len(failures) == before else "INFO"
    print(f"{verdict} pins: {len(common)} of {len(order)} listed pins in the LEF and the DEF "
          f"({', '.join(f'{count} {edge}' for edge, count in edges.items())}); LEF supplies "
          f"{', '.join(f'{name} on {layers}' for name, layers in sorted(supplies.items())) or 'none'}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--tool", required=True, help="command that runs a timing session script and exits")
    parser.add_argument("--odb", required=True)
    parser.add_argument("--sdc", required=True, help="functional constraints of the flat block")
    parser.add_argument("--lib", action="append", default=[], help="CORNER=Liberty model, once a corner")
    parser.add_argument("--spef", action="append", default=[], help="CORNER=parasitics, once a corner")
    parser.add_argument("--lef", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--pin-order", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--timeout", type=int, default=1800)
    args = parser.parse_args()

    failures = []
    port_timing(args, failures)
    pins(args, failures)
    for failure in failures:
        print(f"FAIL {failure}")
    print(f"{'FAIL' if failures else 'PASS'} view check: {len(failures)} failures, tolerance {TOLERANCE_PS:.0f} ps")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
