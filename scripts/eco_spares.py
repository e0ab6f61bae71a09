"""Metal-only patch of a routed database: the changed logic wired from its spare gates."""
import argparse
import collections
import gzip
import random
import re
import sys
from pathlib import Path

import eco_patch
from eco_patch import PatchError

WIDTH = 4096
MASK = (1 << WIDTH) - 1
TWO_INPUT = {
    "AND2": lambda a, b: a & b,
    "OR2": lambda a, b: a | b,
    "NAND2": lambda a, b: ~(a & b),
    "NOR2": lambda a, b: ~(a | b),
}
OPERATIONS = {
    "and": lambda v, x: v & x,
    "or": lambda v, x: v | x,
}


# CELL FUNCTIONS
def read_functions(paths):
    """Output pin functions of every cell, as Python expressions over the input pins."""
    functions = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        cell = pin = None
        with opener(path, "rt") as file:
            for line in file:
                match = re.match(r'\s*cell\s*\(\s*"?([^")\s]+)"?\s*\)', line)
                if match:
                    cell, pin = match.group(1), None
                    continue
                match = re.match(r'\s*pin\s*\(\s*"?([^")\s]+)"?\s*\)', line)
                if match:
                    pin = match.group(1)
                    continue
                match = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
                if match and cell and pin:
                    text = match.group(1)
                    if re.search(r"[^\w\s()!*+^&|]", text) or re.search(r"\w\s+\w", text):
                        raise PatchError(f"{cell}/{pin}: function '{text}' is not read")
                    expression = text.replace("!", "~").replace("*", "&").replace("+", "|")
                    functions.setdefault(cell, {})[pin] = compile(expression, f"{cell}/{pin}", "eval")
    return functions


# SIMULATION
class Evaluator:
    """Bit-parallel values of a netlist's nets over random values of the cone boundary."""

    def __init__(self, netlist, functions, boundary, overrides=None):
        self.netlist = netlist
        self.functions = functions
        self.boundary = boundary
        self.overrides = overrides or {}
        self.values = {}

    def net(self, net):
        if net in self.values:
            return self.values[net]
        constant = re.fullmatch(r"1'b([01])", net)
        if constant:
            return MASK if constant.group(1) == "1" else 0
        driver = self.netlist.drivers.get(net)
        if driver is None or self.netlist.sequential(driver[0]):
            name = eco_patch.boundary_name(self.netlist, net)
            if name is None:
                raise PatchError(f"no boundary value for {net}")
            if name not in self.boundary:
                self.boundary[name] = random.Random(name).getrandbits(WIDTH)
            value = self.boundary[name]
        else:
            gate, output = driver
            master, pins = self.netlist.instances[gate]
            if master not in self.functions or output not in self.functions[master]:
                raise PatchError(f"no function for {master}/{output}")
            inputs = {}
            for pin, pin_net in pins.items():
                if pin == output or self.netlist.directions[master][pin] == "OUTPUT":
                    continue
                value = self.net(pin_net)
                if (gate, pin) in self.overrides:
                    value = self.overrides[(gate, pin)](value, self)
                inputs[pin] = value
            value = eval(self.functions[master][output], {}, inputs) & MASK
        self.values[net] = value
        return value

    def pin(self, instance, pin):
        value = self.net(self.netlist.instances[instance][1][pin])
        if (instance, pin) in self.overrides:
            value = self.overrides[(instance, pin)](value, self)
        return value


# FAN-OUT
def endpoints(netlist, gate):
    """Register data pins and output ports that a gate's output reaches through logic."""
    found, seen = set(), set()
    master, pins = netlist.instances[gate]
    stack = [net for pin, net in pins.items() if netlist.directions[master][pin] == "OUTPUT"]
    while stack:
        net = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        if net in netlist.ports:
            found.add(("port", net))
        for load, pin in netlist.loads.get(net, []):
            if netlist.sequential(load):
                found.add(("register", load, pin))
                continue
            load_master, load_pins = netlist.instances[load]
            stack += [n for p, n in load_pins.items() if netlist.directions[load_master][p] == "OUTPUT"]
    return found


# PLACES
def read_places(def_path, text):
    places = {}
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not section:
        raise PatchError(f"{def_path}: no COMPONENTS section")
    for match in re.finditer(r"^\s*-\s+(\S+)\s+(\S+).*?\(\s*(-?\d+)\s+(-?\d+)\s*\)", section.group(1), re.M):
        places[match.group(1).replace("\\", "")] = (int(match.group(3)), int(match.group(4)))
    return places


def read_wiring_layers(def_path, text, names):
    """Routing layers of the wires of the named nets in a routed DEF."""
    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.S | re.M)
    if not section:
        raise PatchError(f"{def_path}: no NETS section")
    layers = {}
    for match in re.finditer(r"^\s*-\s+(\S+)(.*?);\s*$", section.group(1), re.S | re.M):
        name = match.group(1).replace("\\", "")
        if name in names:
            layers[name] = set(re.findall(r"(?:ROUTED|NEW)\s+(M\d+)", match.group(2)))
    return layers


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--old", required=True, help="synthesized netlist of the routed database")
    parser.add_argument("--new", required=True, help="synthesized netlist of the changed RTL")
    parser.add_argument("--layout", required=True, help="netlist written from the routed database")
    parser.add_argument("--def", dest="def_path", required=True, help="routed DEF, for the places of cells")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--liberty", required=True, help="file that lists the synthesis libraries")
    parser.add_argument("--prover", required=True, help="command that compares two cone modules")
    parser.add_argument("--scope", nargs="+", required=True, help="instance prefixes of the changed modules")
    parser.add_argument("--spare-prefix", default="spare_")
    parser.add_argument("--top-layer", default="M4", help="highest layer on which the fix reroutes its nets")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    work = Path(args.out)
    work.mkdir(parents=True, exist_ok=True)
    directions = eco_patch.read_directions(args.lef)
    liberty_files = [path for path in Path(args.liberty).read_text().split() if not Path(path).name.startswith("fakeram")]
    functions = read_functions(liberty_files)
    old, new, layout = (eco_patch.Netlist(path) for path in (args.old, args.new, args.layout))
    for netlist in (old, new, layout):
        netlist.connect(directions)

    # CHANGED REGISTERS
    # As for a patch with new cells: the registers whose data pins compute another function
    in_scope = lambda name: any(name.startswith(prefix) for prefix in args.scope)
    if new.registers() != old.registers():
        raise PatchError("the change adds or removes registers, which spare gates alone can't build")
    candidates = {name for name in old.registers() if in_scope(name)}
    changed = sorted(eco_patch.changed_registers(old, new, candidates, liberty_files, work, args.prover))
    if not changed:
        raise PatchError("no register changes its function")
    print(f"SPARES changed registers: {' '.join(changed)}")

    # REFERENCE VALUES
    random.seed(1)
    start_nets = [net for register in changed for _, net in eco_patch.data_pins(new, register)]
    _, new_boundary = eco_patch.cone(new, start_nets)
    layout_gates, layout_boundary = eco_patch.cone(layout, [layout.instances[r][1][p] for r in changed
                                                            for p, _ in eco_patch.data_pins(new, r)])
    names = {}
    for netlist, boundary in ((new, new_boundary), (layout, layout_boundary)):
        for net in boundary:
            name = eco_patch.boundary_name(netlist, net)
            if name:
                names.setdefault(name, net if netlist is layout else None)
    values = {name: random.getrandbits(WIDTH) for name in sorted(names)}
    new_values = Evaluator(new, functions, values)

    def reference(endpoint):
        if endpoint[0] == "register":
            return new_values.pin(endpoint[1], endpoint[2])
        return new_values.net(endpoint[1])

    # SIGNALS THAT THE FIX READS
    # Boundary signals of the new cones that the layout's cones do not read yet; if there are none,
    # every boundary signal of the new cones
    extra, new_names = set(), set()
    for register in changed:
        pins = [pin for pin, _ in eco_patch.data_pins(new, register)]
        _, register_new = eco_patch.cone(new, [new.instances[register][1][pin] for pin in pins])
        _, register_layout = eco_patch.cone(layout, [layout.instances[register][1][pin] for pin in pins])
        names_new = {eco_patch.boundary_name(new, net) for net in register_new} - {None}
        names_layout = {eco_patch.boundary_name(layout, net) for net in register_layout} - {None}
        extra |= names_new - names_layout
        new_names |= names_new
    extra = sorted(extra) or sorted(new_names)
    signals = {}
    for name in extra:
        if name.startswith("reg_"):
            register, pin = name[4:].rsplit("_", 1)
            net = layout.instances[register][1].get(pin)
        else:
            net = name[5:]
        if net is None or not (net in layout.drivers or net in layout.ports):
            raise PatchError(f"the layout has no net for {name}")
        values.setdefault(name, random.getrandbits(WIDTH))
        signals[name] = net
    print(f"SPARES signals read by the fix: {' '.join(extra)}")

    # SINGLE-POINT FIXES
    # A gate input of the layout's cones takes its old value ANDed or ORed with one signal, in
    # either polarity. A fix counts when every changed register then computes its new function and
    # every other register or port behind that gate keeps its own.
    changed_points = [("register", register, pin) for register in changed for pin, _ in eco_patch.data_pins(new, register)]
    fixes = []
    for gate in sorted(layout_gates):
        master, pins = layout.instances[gate]
        reached = endpoints(layout, gate)
        if any(point[0] == "port" for point in reached):
            continue
        # A gate that reaches a pin which the synthesized register lacks (a scan input of the
        # stitch) would change the scan path, so it is not a place for the fix
        if any(point[0] == "register" and point[2] not in new.instances[point[1]][1] for point in reached):
            continue
        checked = sorted(reached | set(changed_points))
        targets = [reference(point) for point in checked]
        for pin in sorted(pins):
            if directions[master][pin] == "OUTPUT":
                continue
            for name, net in signals.items():
                for operation, function in OPERATIONS.items():
                    for inverted in (0, 1):
                        value = values[name] ^ (MASK if inverted else 0)
                        override = {(gate, pin): lambda v, e, f=function, x=value: f(v, x) & MASK}
                        evaluator = Evaluator(layout, functions, values, override)
                        results = [evaluator.pin(point[1], point[2]) if point[0] == "register"
                                   else evaluator.net(point[1]) for point in checked]
                        if results == targets:
                            fixes.append((gate, pin, name, net, operation, inverted))
    if not fixes:
        raise PatchError("no single gate input fixes every changed register; the patch needs more than one point")
    print(f"SPARES {len(fixes)} single-point fixes found")

    # GATES FROM THE ISLANDS
    # A fix is built from one spare two-input gate where the nets of the needed polarities exist,
    # otherwise from a gate and an inverter. The nets of either polarity are the net itself and
    # the outputs of inverters on it or the input of its own inverter.
    def polarities(net):
        nets = {0: [net], 1: []}
        driver = layout.drivers.get(net)
        if driver and eco_patch.function_of(layout.instances[driver[0]][0]) == "INV":
            nets[1].append(layout.instances[driver[0]][1]["A"])
        for load, pin in layout.loads.get(net, []):
            if eco_patch.function_of(layout.instances[load][0]) == "INV":
                nets[1].append(layout.instances[load][1]["Y"])
        return nets

    spares = collections.defaultdict(list)
    for name, (master, pins) in layout.instances.items():
        if not name.startswith(args.spare_prefix) or layout.sequential(name):
            continue
        island = name[len(args.spare_prefix):].split("_")[0]
        tie = f"{args.spare_prefix}{island}_low"
        inputs = [net for pin, net in pins.items() if directions[master][pin] == "INPUT"]
        outputs = [net for pin, net in pins.items() if directions[master][pin] == "OUTPUT"]
        if inputs and all(net == tie for net in inputs) and not outputs:
            spares[eco_patch.function_of(master)].append((name, master, island))
    def_text = Path(args.def_path).read_text()
    places = read_places(args.def_path, def_text)
    truth = [(v, x) for v in (0, 1) for x in (0, 1)]
    for gate, pin, name, x_net, operation, inverted in fixes:
        print(f"SPARES candidate {gate}/{pin} <- {operation} of {name}{' inverted' if inverted else ''}")

    # The touched nets lose their wires and are routed again up to the top layer, so a fix whose
    # nets have wires above it would change the layers that stay frozen
    top = int(args.top_layer.lstrip("M"))
    candidate_nets = set()
    for gate, pin, _, x_net, _, _ in fixes:
        for net in (layout.instances[gate][1][pin], x_net):
            same, inverted_nets = polarities(net).values()
            candidate_nets |= {*same, *inverted_nets}
    candidate_nets |= {f"{args.spare_prefix}{island}_low" for kind in spares for _, _, island in spares[kind]}
    wiring_layers = read_wiring_layers(args.def_path, def_text, candidate_nets)
    low_enough = lambda *nets: all(int(layer[1:]) <= top for net in nets if net
                                   for layer in wiring_layers.get(net, ()))

    options = []
    for gate, pin, name, x_net, operation, inverted in fixes:
        v_net = layout.instances[gate][1][pin]
        needed = [OPERATIONS[operation](v, x ^ inverted) & 1 for v, x in truth]
        v_nets, x_nets = polarities(v_net), polarities(x_net)
        anchors = [places[d[0]] for d in (layout.drivers.get(v_net), layout.drivers.get(x_net)) if d] + [places[gate]]
        centre = (sum(p[0] for p in anchors) / len(anchors), sum(p[1] for p in anchors) / len(anchors))
        for kind, function in TWO_INPUT.items():
            for v_inverted in (0, 1):
                for x_inverted in (0, 1):
                    if [function(v ^ v_inverted, x ^ x_inverted) & 1 for v, x in truth] != needed:
                        continue
                    inverters = []
                    a_net = v_nets[v_inverted][0] if v_nets[v_inverted] else None
                    b_net = x_nets[x_inverted][0] if x_nets[x_inverted] else None
                    if a_net is None:
                        inverters.append(("a", v_net))
                    if b_net is None:
                        inverters.append(("b", x_net))
                    if not low_enough(v_net, a_net, b_net, *(source for _, source in inverters)):
                        continue
                    for spare, master, island in spares.get(kind, []):
                        free_inverters = [s for s in spares.get("INV", []) if s[2] == island][:len(inverters)]
                        if len(free_inverters) < len(inverters):
                            continue
                        if not low_enough(f"{args.spare_prefix}{island}_low"):
                            continue
                        place = places[spare]
                        distance = abs(place[0] - centre[0]) + abs(place[1] - centre[1])
                        options.append((1 + len(inverters), distance, spare, master, kind, a_net, b_net,
                                        list(zip(inverters, free_inverters)), gate, pin, v_net, x_net, name))
    if not options:
        raise PatchError(f"no free spare gates build any of the fixes with its nets up to {args.top_layer}")
    options.sort(key=lambda option: (option[0], option[1], option[2]))
    count, distance, spare, master, kind, a_net, b_net, inverters, gate, pin, v_net, x_net, name = options[0]
    print(f"SPARES fix at {gate}/{pin}: {kind} {spare} ({master}), {count} spare cells, "
          f"{distance / 1000:.1f} um from the centre of its nets")

    # PROOF
    # The layout netlist with the fix is compared with the new netlist by the cone comparison
    # used for changed registers: none of the checked registers may differ.
    output_net = f"{spare}_y"
    patched_instances = dict(layout.instances)
    wiring = []  # (instance, pin, net)
    spare_pins = [p for p in sorted(layout.instances[spare][1]) if directions[master][p] == "INPUT"]
    spare_output = [p for p, d in directions[master].items() if d == "OUTPUT"][0]
    input_nets = [a_net, b_net]
    for (side, source), (inverter, inverter_master, _) in inverters:
        inverter_net = f"{inverter}_y"
        wiring += [(inverter, "A", source), (inverter, "Y", inverter_net)]
        input_nets[0 if side == "a" else 1] = inverter_net
    wiring += [(spare, spare_pins[0], input_nets[0]), (spare, spare_pins[1], input_nets[1]),
               (spare, spare_output, output_net), (gate, pin, output_net)]
    for instance, instance_pin, net in wiring:
        instance_master, instance_pins = patched_instances[instance]
        instance_pins = dict(instance_pins)
        instance_pins[instance_pin] = net
        patched_instances[instance] = (instance_master, instance_pins)
    patched = eco_patch.Netlist.__new__(eco_patch.Netlist)
    patched.path, patched.instances, patched.ports = "patched layout", patched_instances, layout.ports
    patched.drivers, patched.loads = {}, collections.defaultdict(list)
    patched.connect(directions)
    checked_registers = {point[1] for point in endpoints(layout, gate) if point[0] == "register"} | set(changed)
    proof = work / "proof"
    proof.mkdir(exist_ok=True)
    differing = eco_patch.changed_registers(patched, new, checked_registers, liberty_files, proof, args.prover)
    if differing:
        raise PatchError(f"the fix leaves registers unlike the new netlist: {sorted(differing)[:5]}")
    print(f"SPARES proof: {len(checked_registers)} registers behind the fix equal the new netlist")

    # NETLIST EDITS
    tcl = eco_patch.tcl_name
    lines = ["set block [ord::get_db_block]", "",
             "proc spare_net {name} {",
             "  set net [$::block findNet $name]",
             "  if {$net eq \"NULL\"} {",
             "    error \"spares: no net $name\"",
             "  }",
             "  return $net",
             "}", ""]
    used = [spare] + [inverter for _, (inverter, _, _) in inverters]
    lines.append("# NEW NETS")
    lines += [f"odb::dbNet_create $block {tcl(net)}" for net in sorted({net for _, _, net in wiring
                                                                        if net.endswith("_y")})]
    lines.append("")
    lines.append("# SPARE GATES")
    lines.append("# Their inputs leave the island's tie net for the fix's nets")
    for instance in used:
        lines.append(f"[$block findInst {tcl(instance)}] setDoNotTouch 0")
    for instance, instance_pin, net in wiring:
        lines.append(f"set iterm [[$block findInst {tcl(instance)}] findITerm {instance_pin}]")
        lines.append("$iterm disconnect")
        lines.append(f"$iterm connect [spare_net {tcl(net)}]")
    for instance in used:
        lines.append(f"[$block findInst {tcl(instance)}] setDoNotTouch 1")
    (work / "patch.tcl").write_text("\n".join(lines) + "\n")

    # TOUCHED NETS
    # Every net that gains or loses a pin: the fix's nets, the old net at the fixed pin, and the
    # tie nets of the islands whose gates were taken
    touched = {net for _, _, net in wiring}
    touched.add(v_net)
    for instance in used:
        touched.add(f"{args.spare_prefix}{instance[len(args.spare_prefix):].split('_')[0]}_low")
    (work / "touched_nets.txt").write_text("\n".join(sorted(touched)) + "\n")
    with open(work / "cells.txt", "w") as file:
        for instance in used:
            file.write(f"used {instance} {layout.instances[instance][0]}\n")
    summary = (f"SPARES fix {gate}/{pin} <- {operation} of {name}{' inverted' if inverted else ''}: "
               f"{len(used)} spare cells ({', '.join(used)}), {len(touched)} nets touched")
    (work / "summary.txt").write_text(summary + "\n")
    print(summary)


if __name__ == "__main__":
    try:
        main()
    except PatchError as error:
        print(f"eco_spares: {error}", file=sys.stderr)
        sys.exit(1)
