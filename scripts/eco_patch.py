"""Functional patch of a routed database, from the old and the new synthesized netlists."""
import argparse
import collections
import gzip
import re
import subprocess
import sys
from pathlib import Path

SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL|ICG|ASYNC)|^fakeram")
CLOCK_PINS = {"CLK", "clk"}
FLAVOUR = re.compile(r"^(.*?)(x\d+(p\d+)?f?|xp\d+)?_ASAP7_75t_(R|L|SL)$")
TOKEN = re.compile(r"\\(\S+)\s|([A-Za-z_][\w$]*(?:\[\d+\])?)|(\d+'[bh][0-9a-fA-F]+)|(\d+)|(\S)")


class PatchError(Exception):
    pass


# NETLISTS
class Netlist:
    """A flat gate-level netlist: instances with their pin nets, and the top's ports."""

    def __init__(self, path):
        self.path = path
        self.instances = {}  # name -> (master, {pin: net})
        self.ports = {}  # bit name -> direction
        self.read(path)
        self.drivers = {}
        self.loads = collections.defaultdict(list)

    def read(self, path):
        text = Path(path).read_text()
        text = re.sub(r"//[^\n]*", "", text)
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        tokens = [next(group for group in match.groups() if group is not None) for match in TOKEN.finditer(text + " ")]
        position = 0
        modules = 0
        while position < len(tokens):
            word = tokens[position]
            if word == "module":
                modules += 1
                position = tokens.index(";", position) + 1
            elif word in ("input", "output", "inout", "wire"):
                end = tokens.index(";", position)
                declaration = tokens[position + 1:end]
                width = None
                if declaration and declaration[0] == "[":
                    width = (int(declaration[1]), int(declaration[3]))
                    declaration = declaration[5:]
                if word != "wire":
                    for name in [item for item in declaration if item != ","]:
                        if width is None:
                            self.ports[name] = word
                        else:
                            low, high = min(width), max(width)
                            for bit in range(low, high + 1):
                                self.ports[f"{name}[{bit}]"] = word
                position = end + 1
            elif word == "endmodule":
                position += 1
            elif word == "assign":
                raise PatchError(f"{path}: assign statements are not read")
            else:
                master, name = word, tokens[position + 1]
                if tokens[position + 2] != "(":
                    raise PatchError(f"{path}: unparsed text at {master} {name}")
                position += 3
                pins = {}
                while tokens[position] != ")":
                    if tokens[position] == ",":
                        position += 1
                        continue
                    if tokens[position] != "." or tokens[position + 2] != "(":
                        raise PatchError(f"{path}: unparsed connection in {name}")
                    pin = tokens[position + 1]
                    if tokens[position + 3] == ")":
                        position += 4
                        continue
                    if tokens[position + 3] == "{":
                        end = tokens.index("}", position)
                        bits = [item for item in tokens[position + 4:end] if item != ","]
                        for index, net in enumerate(bits):
                            pins[f"{pin}[{len(bits) - 1 - index}]"] = net
                        if tokens[end + 1] != ")":
                            raise PatchError(f"{path}: unparsed bus of {name}/{pin}")
                        position = end + 2
                        continue
                    pins[pin] = tokens[position + 3]
                    if tokens[position + 4] != ")":
                        raise PatchError(f"{path}: unparsed net of {name}/{pin}")
                    position += 5
                if tokens[position + 1] != ";":
                    raise PatchError(f"{path}: no semicolon after {name}")
                position += 2
                self.instances[name] = (master, pins)
        if modules != 1:
            raise PatchError(f"{path}: {modules} modules, not one flat module")

    def connect(self, directions):
        self.directions = directions
        for name, (master, pins) in self.instances.items():
            if master not in directions:
                raise PatchError(f"{self.path}: no LEF pin directions for {master}")
            for pin, net in pins.items():
                direction = directions[master].get(pin)
                if direction is None:
                    raise PatchError(f"{self.path}: {master} has no pin {pin}")
                if direction == "OUTPUT":
                    if net in self.drivers:
                        raise PatchError(f"{self.path}: net {net} has two drivers")
                    self.drivers[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))

    def sequential(self, name):
        return bool(SEQUENTIAL.match(self.instances[name][0]))

    def registers(self):
        return {name for name in self.instances if self.sequential(name)}


def read_directions(lef_files):
    directions = {}
    for path in lef_files:
        macro = pin = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
                directions[macro] = {}
            elif words[0] == "PIN" and macro:
                pin = words[1]
            elif words[0] == "DIRECTION" and macro and pin:
                directions[macro][pin] = words[1]
            elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                macro = None
    return directions


def function_of(master):
    match = FLAVOUR.match(master)
    return match.group(1) if match else master


# CONES
def cone(netlist, start_nets):
    """Combinational gates behind the nets, and the boundary nets where the walk stops."""
    gates, boundary = set(), set()
    stack = list(start_nets)
    seen = set()
    while stack:
        net = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        driver = netlist.drivers.get(net)
        if driver is None or netlist.sequential(driver[0]):
            boundary.add(net)
            continue
        gates.add(driver[0])
        master, pins = netlist.instances[driver[0]]
        stack += [pin_net for pin, pin_net in pins.items() if netlist.directions[master][pin] != "OUTPUT"]
    return gates, boundary


def boundary_name(netlist, net):
    driver = netlist.drivers.get(net)
    if driver is None:
        if net in netlist.ports:
            return "port_" + net
        if re.fullmatch(r"\d+'[bh][0-9a-fA-F]+", net):
            return None
        return "undriven_" + net
    return "reg_" + driver[0] + "_" + driver[1]


def sanitize(name):
    return "s_" + re.sub(r"[^A-Za-z0-9_]", lambda match: f"_{ord(match.group(0)):02x}", name)


def cone_module(netlist, module, outputs, inputs):
    """A Verilog module of the cones of the named data pins, over named boundary inputs."""
    nets = [net for _, net in outputs]
    gates, boundary = cone(netlist, nets)
    wire = {}
    for net in boundary:
        name = boundary_name(netlist, net)
        wire[net] = sanitize(name) if name else net
    lines = [f"module {module} ({', '.join(sorted(inputs) + [sanitize(name) for name, _ in outputs])});"]
    lines += [f"  input {name};" for name in sorted(inputs)]
    lines += [f"  output {sanitize(name)};" for name, _ in outputs]
    internal = set()
    for gate in sorted(gates):
        for net in netlist.instances[gate][1].values():
            if net not in wire:
                internal.add(net)
    for net in sorted(internal):
        wire[net] = sanitize(f"{module}_net_" + net)
        lines.append(f"  wire {wire[net]};")
    for gate in sorted(gates):
        master, pins = netlist.instances[gate]
        connections = ", ".join(f".{pin}({wire[net]})" for pin, net in sorted(pins.items()))
        lines.append(f"  {master} {sanitize(module + '_cell_' + gate)} ({connections});")
    for name, net in outputs:
        lines.append(f"  assign {sanitize(name)} = {wire[net]};")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


def data_pins(netlist, register):
    master, pins = netlist.instances[register]
    return sorted((pin, net) for pin, net in pins.items()
                  if pin not in CLOCK_PINS and netlist.directions[master][pin] == "INPUT")


def changed_registers(old, new, candidates, liberty_files, work, prover):
    """Registers whose data pins compute another function of the boundary in the new netlist."""
    outputs_old, outputs_new = [], []
    for register in sorted(candidates):
        for pin, net in data_pins(new, register):
            outputs_new.append((f"{register}/{pin}", net))
            old_net = old.instances[register][1].get(pin)
            if old_net is None:
                raise PatchError(f"{register}: pin {pin} only in the new netlist")
            outputs_old.append((f"{register}/{pin}", old_net))
    inputs = set()
    for netlist, outputs in ((old, outputs_old), (new, outputs_new)):
        gates, boundary = cone(netlist, [net for _, net in outputs])
        inputs |= {sanitize(boundary_name(netlist, net)) for net in boundary if boundary_name(netlist, net)}
    text_old = cone_module(old, "gold", outputs_old, inputs)
    text_new = cone_module(new, "gate", outputs_new, inputs)
    (work / "cones_old.v").write_text(text_old)
    (work / "cones_new.v").write_text(text_new)

    # The prover compares the two modules output by output and prints "compared N" and a line
    # "differs NAME" for each output that computes another function
    command = [*prover.split(), "--gold", str(work / "cones_old.v"), "--gold-top", "gold",
               "--gate", str(work / "cones_new.v"), "--gate-top", "gate", "--work", str(work / "cones")]
    command += [f"--lib={path}" for path in liberty_files]
    try:
        result = subprocess.run(command, capture_output=True, text=True)
    except OSError as error:
        raise PatchError(f"the cone comparison did not start: {error}")
    if result.returncode != 0:
        message = result.stderr.strip()[-400:] or f"exit {result.returncode}"
        raise PatchError(f"the cone comparison failed: {message}")
    names = {sanitize(name): name for name, _ in outputs_new}
    compared, changed = None, set()
    for line in result.stdout.splitlines():
        words = line.split()
        if len(words) == 2 and words[0] == "compared" and words[1].isdigit() and compared is None:
            compared = int(words[1])
        elif len(words) == 2 and words[0] == "differs":
            if words[1] not in names:
                raise PatchError(f"the cone comparison names an unknown point {words[1]}")
            changed.add(names[words[1]].rsplit("/", 1)[0])
        else:
            raise PatchError(f"the cone comparison printed an unparsed line: {line[:200]}")
    if compared != len(outputs_new):
        raise PatchError(f"the cone comparison compared {compared} of {len(outputs_new)} points")
    return changed


# PATCH
def tcl_name(name):
    if "{" in name or "}" in name:
        raise PatchError(f"name {name} holds a brace")
    return "{" + name + "}"


def database_name(name):
    """The database keeps a bracket that is part of an escaped name behind a backslash."""
    return name.replace("[", "\\[").replace("]", "\\]")


def eco_name(name):
    scope, _, local = name.rpartition(".")
    local = "eco1" + local.lstrip("_") if local.startswith("_") else "eco1_" + local
    return database_name(f"{scope}.{local}" if scope else local)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--old", required=True, help="synthesized netlist of the routed database")
    parser.add_argument("--new", required=True, help="synthesized netlist of the changed RTL")
    parser.add_argument("--layout", required=True, help="netlist written from the routed database")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--liberty", required=True, help="file that lists the synthesis libraries")
    parser.add_argument("--prover", required=True, help="command that compares two cone modules")
    parser.add_argument("--scope", nargs="+", required=True, help="instance prefixes of the changed modules")
    parser.add_argument("--scan-master", default="SDFHx1_ASAP7_75t_R")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    work = Path(args.out)
    work.mkdir(parents=True, exist_ok=True)
    directions = read_directions(args.lef)
    # No cone holds a macro, so the macros' views are left out
    liberty_files = [path for path in Path(args.liberty).read_text().split() if not Path(path).name.startswith("fakeram")]
    old, new, layout = Netlist(args.old), Netlist(args.new), Netlist(args.layout)
    for netlist in (old, new, layout):
        netlist.connect(directions)

    # REGISTERS
    in_scope = lambda name: any(name.startswith(prefix) for prefix in args.scope)
    old_registers, new_registers = old.registers(), new.registers()
    added = sorted(new_registers - old_registers)
    removed = sorted(old_registers - new_registers)
    if removed:
        raise PatchError(f"registers removed by the change are not handled: {removed[:5]}")
    outside = [name for name in added if not in_scope(name)]
    if outside:
        raise PatchError(f"new registers outside the scope: {outside[:5]}")
    missing = [name for name in old_registers if name not in layout.instances]
    if missing:
        raise PatchError(f"registers of the synthesized netlist missing from the layout: {missing[:5]}")
    for port, direction in new.ports.items():
        if old.ports.get(port) != direction:
            raise PatchError(f"port {port} differs between the netlists")

    candidates = {name for name in old_registers & new_registers if in_scope(name)}
    changed = changed_registers(old, new, candidates, liberty_files, work, args.prover)

    # GATES TO COPY
    patched = sorted(changed) + added
    start = [net for register in patched for _, net in data_pins(new, register)]
    gates, boundary = cone(new, start)

    # Boundary nets of the new netlist in the layout: register outputs by name, ports through
    # their input buffer, new registers by their own output net
    mapping = {}
    for net in boundary:
        driver = new.drivers.get(net)
        if driver is None:
            if net not in new.ports:
                raise PatchError(f"the patch reads the undriven net {net}")
            loads = layout.loads.get(net, [])
            if len(loads) == 1 and function_of(layout.instances[loads[0][0]][0]) == "BUF":
                buffer = loads[0][0]
                output = [n for p, n in layout.instances[buffer][1].items() if directions[layout.instances[buffer][0]][p] == "OUTPUT"]
                mapping[net] = output[0]
            else:
                mapping[net] = net
        elif driver[0] in added:
            mapping[net] = eco_name(net)
        else:
            layout_net = layout.instances[driver[0]][1].get(driver[1])
            if layout_net is None:
                raise PatchError(f"{driver[0]}/{driver[1]} is unconnected in the layout")
            mapping[net] = layout_net

    # Gates are taken bottom-up; a gate whose function and input nets match a gate of the
    # layout reuses that gate's output
    index = {}
    for name, (master, pins) in layout.instances.items():
        if SEQUENTIAL.match(master):
            continue
        outputs_of = [pin for pin in pins if directions[master].get(pin) == "OUTPUT"]
        if len(outputs_of) != 1:
            continue
        key = (function_of(master), tuple(sorted((pin, net) for pin, net in pins.items() if pin != outputs_of[0])))
        index.setdefault(key, pins[outputs_of[0]])
    order, placed = [], set()

    def visit(gate):
        if gate in placed:
            return
        placed.add(gate)
        master, pins = new.instances[gate]
        for pin, net in pins.items():
            driver = new.drivers.get(net)
            if driver and driver[0] != gate and driver[0] in gates:
                visit(driver[0])
        order.append(gate)

    for gate in sorted(gates):
        visit(gate)
    created, reused = [], 0
    for gate in order:
        master, pins = new.instances[gate]
        output_pin = [pin for pin in pins if directions[master].get(pin) == "OUTPUT"]
        if len(output_pin) != 1:
            raise PatchError(f"{gate} ({master}) has {len(output_pin)} outputs")
        output_net = pins[output_pin[0]]
        inputs = tuple(sorted((pin, mapping[net]) for pin, net in pins.items() if pin != output_pin[0]))
        key = (function_of(master), inputs)
        if key in index:
            mapping[output_net] = index[key]
            reused += 1
            continue
        mapping[output_net] = eco_name(output_net)
        index[key] = mapping[output_net]
        created.append(gate)

    # NETLIST EDITS
    lines = ["set block [ord::get_db_block]", "set db [ord::get_db]", ""]
    new_nets = sorted({mapping[net] for net in mapping if mapping[net] not in layout.drivers
                       and mapping[net] not in layout.loads and mapping[net] not in layout.ports})
    lines.append("# NEW NETS")
    lines += [f"odb::dbNet_create $block {tcl_name(net)}" for net in new_nets]
    lines.append("")
    lines.append("# NEW GATES")
    for gate in created:
        master, pins = new.instances[gate]
        lines.append(f"set inst [odb::dbInst_create $block [$db findMaster {master}] {tcl_name(eco_name(gate))}]")
        for pin, net in sorted(pins.items()):
            lines.append(f"[$inst findITerm {pin}] connect [$block findNet {tcl_name(mapping[net])}]")
    lines.append("")
    lines.append("# NEW REGISTERS")
    clocks = {}
    for register in added:
        master, pins = new.instances[register]
        if not master.startswith("DFFHQN"):
            raise PatchError(f"new register {register} is a {master}, which has no scan twin here")
        scan_master = args.scan_master.replace("_R", "_" + master.rsplit("_", 1)[1]) if master.endswith(("_L", "_SL")) else args.scan_master
        lines.append(f"set inst [odb::dbInst_create $block [$db findMaster {scan_master}] {tcl_name(database_name(register))}]")
        for pin in ("D", "QN"):
            lines.append(f"[$inst findITerm {pin}] connect [$block findNet {tcl_name(mapping[pins[pin]])}]")
        clocks[register] = pins["CLK"]
    lines.append("")
    lines.append("# CHANGED REGISTERS")
    old_data_nets = []
    for register in sorted(changed):
        master, pins = new.instances[register]
        for pin, net in data_pins(new, register):
            old_net = layout.instances[register][1][pin]
            old_data_nets.append(old_net)
            lines.append(f"set iterm [[$block findInst {tcl_name(register)}] findITerm {pin}]")
            lines.append("$iterm disconnect")
            lines.append(f"$iterm connect [$block findNet {tcl_name(mapping[net])}]")

    # DEAD GATES
    # Gates of the layout whose outputs no longer reach a load or a port are removed, in order
    # from the registers back.
    loads = {net: set(items) for net, items in layout.loads.items()}
    for register in sorted(changed):
        for pin, _ in data_pins(new, register):
            loads[layout.instances[register][1][pin]].discard((register, pin))
    used = {mapping[net] for gate in created for net in new.instances[gate][1].values()}
    used |= {mapping[new.instances[register][1]["D"]] for register in added}
    used |= {mapping[net] for register in changed for _, net in data_pins(new, register)}
    dead_gates, dead_nets = [], []
    stack = list(old_data_nets)
    while stack:
        net = stack.pop()
        if loads.get(net) or net in layout.ports or net in used or net in dead_nets:
            continue
        driver = layout.drivers.get(net)
        if driver is None or SEQUENTIAL.match(layout.instances[driver[0]][0]):
            continue
        gate = driver[0]
        master, pins = layout.instances[gate]
        outputs_of = [n for p, n in pins.items() if directions[master].get(p) == "OUTPUT"]
        if any(loads.get(n) or n in layout.ports or n in used for n in outputs_of):
            continue
        dead_gates.append(gate)
        dead_nets.extend(outputs_of)
        for pin, input_net in pins.items():
            if directions[master].get(pin) != "OUTPUT":
                loads[input_net].discard((gate, pin))
                stack.append(input_net)
    lines.append("")
    lines.append("# DEAD GATES")
    lines += [f"odb::dbInst_destroy [$block findInst {tcl_name(gate)}]" for gate in dead_gates]
    lines += [f"odb::dbNet_destroy [$block findNet {tcl_name(net)}]" for net in dead_nets]

    # BUFFERED COPIES
    # A net of the layout that the patch reads may drive a buffer tree. Every net behind plain
    # buffers carries the same signal, so the layout stage connects each new input to the copy
    # nearest to its cell.
    below = collections.defaultdict(list)
    for name, (master, pins) in layout.instances.items():
        if function_of(master) == "BUF" and "A" in pins and "Y" in pins:
            below[pins["A"]].append(pins["Y"])
    read_nets = sorted({mapping[net] for gate in created for pin, net in new.instances[gate][1].items()
                        if directions[new.instances[gate][0]][pin] != "OUTPUT"}
                       | {mapping[new.instances[register][1]["D"]] for register in added})
    lines.append("")
    lines.append("# BUFFERED COPIES OF THE NETS THAT THE PATCH READS")
    lines.append("set buffered_copies {}")
    for net in read_nets:
        copies, stack = [], list(below.get(net, []))
        while stack:
            copy = stack.pop()
            copies.append(copy)
            stack.extend(below.get(copy, []))
        if copies:
            lines.append(f"dict set buffered_copies {tcl_name(net)} [list {' '.join(tcl_name(copy) for copy in sorted(copies))}]")
    (work / "patch.tcl").write_text("\n".join(lines) + "\n")

    # SUMMARY
    with open(work / "registers.txt", "w") as file:
        for register in added:
            file.write(f"added {register} {clocks[register]}\n")
        for register in sorted(changed):
            file.write(f"changed {register}\n")
    with open(work / "cells.txt", "w") as file:
        for gate in created:
            file.write(f"added {eco_name(gate)} {new.instances[gate][0]}\n")
        for register in added:
            file.write(f"added {register} {args.scan_master}\n")
        for gate in dead_gates:
            file.write(f"removed {gate} {layout.instances[gate][0]}\n")
    # Nets whose pins the patch changes: those on the pins of added and removed gates and of new
    # registers, the changed data nets, and for each new register a scan net and a clock leaf
    touched = {mapping[net] for gate in created for net in new.instances[gate][1].values()}
    touched |= {mapping[net] for register in added for pin, net in new.instances[register][1].items() if pin != "CLK"}
    touched |= {net for gate in dead_gates for net in layout.instances[gate][1].values()}
    touched |= set(old_data_nets)
    touched_bound = len(touched) + 2 * len(added)
    summary = (f"PATCH {len(added)} new registers, {len(changed)} changed registers, {len(created)} gates added, "
               f"{reused} gates reused, {len(dead_gates)} gates removed, {len(new_nets)} new nets, "
               f"at most {touched_bound} nets with changed pins")
    (work / "summary.txt").write_text(summary + "\n")
    print(summary)


if __name__ == "__main__":
    try:
        main()
    except PatchError as error:
        print(f"eco_patch: {error}", file=sys.stderr)
        sys.exit(1)
