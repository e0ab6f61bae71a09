#!/usr/bin/env python3
import argparse
import glob
import os
import re
import shlex
import subprocess
import sys
from pathlib import Path

REPOSITORY = Path(__file__).resolve().parent.parent
KIT_MODEL_FILES = [
    "asap7sc7p5t_AO_RVT_TT_201020.v",
    "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
    "asap7sc7p5t_OA_RVT_TT_201020.v",
    "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
    "asap7sc7p5t_SEQ_RVT_TT_220101.v",
    "empty.v",
]
CELL_NAME = re.compile(r"^(\w+)_ASAP7_75t_(R|L|SL)$")
SCAN_FLOP = re.compile(r"^SDFHx[1-4]_ASAP7_75t_(R|L|SL)$")
TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_]+|\d+|\S")
SKIPPED_STATEMENTS = {"wire", "assign", "reg", "tri", "supply0", "supply1", "parameter", "localparam"}
SHIFT_PERIOD_NS = 10
# Flop outputs settle this long after the clock edge, so that a flop whose clock passes
# more zero-delay buffers than its neighbour's still samples the neighbour's old value
FLOP_DELAY_NS = 0.01


class FlushError(Exception):
    pass


def plain_name(name):
    return name[1:] if name.startswith("\\") else name


def strip_comments(text):
    pattern = re.compile(r"\\\S+|//[^\n]*|/\*.*?\*/", re.S)
    return pattern.sub(lambda m: m.group(0) if m.group(0).startswith("\\") else " ", text)


def parse_modules(text):
    tokens = TOKEN.findall(strip_comments(text))
    modules = {}
    index = 0
    while index < len(tokens):
        if tokens[index] != "module":
            index += 1
            continue
        name = plain_name(tokens[index + 1])
        module = {"ports": [], "instances": []}
        modules[name] = module
        index += 2
        while tokens[index] != ";":
            index += 1
        index += 1

        while tokens[index] != "endmodule":
            word = tokens[index]
            if word in ("input", "output", "inout"):
                index += 1
                msb = lsb = None
                if tokens[index] == "[":
                    msb, lsb = int(tokens[index + 1]), int(tokens[index + 3])
                    index += 5
                while tokens[index] != ";":
                    if tokens[index] != ",":
                        module["ports"].append((word, plain_name(tokens[index]), msb, lsb))
                    index += 1
                index += 1
            elif word in SKIPPED_STATEMENTS:
                while tokens[index] != ";":
                    index += 1
                index += 1
            else:
                cell = plain_name(word)
                index += 1
                if tokens[index] == "#":
                    depth = 0
                    index += 1
                    while True:
                        depth += {"(": 1, ")": -1}.get(tokens[index], 0)
                        index += 1
                        if depth == 0:
                            break
                instance = plain_name(tokens[index])
                if tokens[index + 1] != "(":
                    raise FlushError(f"cannot read the statement at {word} {tokens[index]}")
                index += 2
                pins = {}
                depth = 1
                pin = None
                while depth > 0:
                    token = tokens[index]
                    if token == "(":
                        depth += 1
                    elif token == ")":
                        depth -= 1
                    elif token == "." and depth == 1:
                        pin = tokens[index + 1]
                        pins[pin] = ""
                        index += 1
                    elif pin is not None and depth == 2:
                        pins[pin] += token
                    index += 1
                if tokens[index] != ";":
                    raise FlushError(f"instance {instance} does not end with ';'")
                index += 1
                module["instances"].append((cell, instance, pins))
        index += 1
    return modules


def read_kit_models(cell_folder):
    models = {}
    for file_name in KIT_MODEL_FILES:
        path = cell_folder / file_name
        if not path.is_file():
            raise FlushError(f"missing cell model file {path}")
        text = strip_comments(path.read_text())
        for match in re.finditer(r"\bmodule\s+(\w+)\s*(\(([^)]*)\))?\s*;(.*?)\bendmodule", text, re.S):
            name, _, header, body = match.groups()
            ports = [p.strip() for p in (header or "").split(",") if p.strip()]
            directions = {}
            for declaration in re.finditer(r"\b(input|output)\s+([^;]+);", body):
                for port in declaration.group(2).split(","):
                    directions[port.strip()] = declaration.group(1)
            sequential = "SEQ" in file_name and not name.startswith("ICG")
            models[name] = {"ports": ports, "directions": directions, "sequential": sequential,
                            "file": path}
    return models


def read_chains(path):
    chains = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split()
        if len(fields) != 5:
            raise FlushError(f"{path}:{number}: expected 5 fields, found {len(fields)}")
        chain, order, instance, clock, parity = fields
        entry = chains.setdefault(int(chain), {"clock": clock, "flops": []})
        if entry["clock"] != clock:
            raise FlushError(f"{path}:{number}: chain {chain} changes clock")
        if int(order) != len(entry["flops"]):
            raise FlushError(f"{path}:{number}: chain {chain} order {order} out of sequence")
        if int(parity) != (int(order) + 1) % 2:
            raise FlushError(f"{path}:{number}: parity {parity} does not match order {order}")
        entry["flops"].append(instance.replace("\\", ""))
    if not chains:
        raise FlushError(f"{path} lists no chain")
    return chains


def marker_pattern(chain, repeats):
    marker = "1110" + format(chain, "05b") + "0"
    return [int(bit) for bit in marker + "0011" * repeats]


def write_cell_models(path, used_cells, models):
    lines = ["`timescale 1ns/1ps", ""]
    for cell in sorted(used_cells):
        base = CELL_NAME.match(cell).group(1) + "_ASAP7_75t_R"
        model = models[base]
        ports = model["ports"]
        lines.append(f"module flush_{cell} ({', '.join(ports)});")
        for port in ports:
            lines.append(f"  {model['directions'][port]} {port};")
        if ports:
            connections = []
            for port in ports:
                if model["sequential"] and model["directions"][port] == "output":
                    lines.append(f"  wire {port}_model;")
                    lines.append(f"  assign #{FLOP_DELAY_NS} {port} = {port}_model;")
                    connections.append(f".{port}({port}_model)")
                else:
                    connections.append(f".{port}({port})")
            lines.append(f"  {base} model ({', '.join(connections)});")
        lines.append("endmodule")
        lines.append("")
    path.write_text("\n".join(lines))


def write_bench(path, top, ports, chains, repeats):
    clocks = sorted({entry["clock"] for entry in chains.values()})
    scan_width = max(chains) + 1
    total_flops = sum(len(entry["flops"]) for entry in chains.values())
    lines = ["`timescale 1ns/1ps", "", "module scan_flush_tb;", ""]

    held = {"test_mode": 1, "scan_en": 1, "rst_n": 1, "hresetn": 1}
    connections = []
    for direction, name, msb, lsb in ports:
        width = f"[{msb}:{lsb}] " if msb is not None else ""
        if direction == "input":
            value = held.get(name, 0)
            lines.append(f"  logic {width}{name} = '{value};")
        else:
            lines.append(f"  wire {width}{name};")
        connections.append(f".{name}({name})")
    lines.append("")
    lines.append(f"  {top} dut ({', '.join(connections)});")
    lines.append("")

    lines.append("  // SHIFT CLOCKS")
    for position, clock in enumerate(clocks):
        offset = SHIFT_PERIOD_NS * position / (2 * len(clocks))
        lines.append(f"  initial begin #{offset}; forever #{SHIFT_PERIOD_NS / 2} {clock} = ~{clock}; end")
    lines.append("")

    lines.append(f"  int errors [{scan_width}];")
    lines.append(f"  int checked [{scan_width}];")
    lines.append("")

    # Bit k of a stream goes in before edge k, and after edge k the tail shows bit k+1-L
    for clock in clocks:
        members = sorted(c for c, entry in chains.items() if entry["clock"] == clock)
        cycles = max(len(chains[c]["flops"]) for c in members) + 4 * repeats + 10
        lines.append(f"  task automatic shift_{clock}();")
        for chain in members:
            length = len(chains[chain]["flops"])
            parity = length % 2
            pattern = marker_pattern(chain, repeats)
            stream = [pattern[k] if k < len(pattern) else 0 for k in range(cycles)]
            expect = []
            mask = []
            for cycle in range(cycles):
                source = cycle + 1 - length
                inside = 0 <= source < len(pattern)
                mask.append(1 if inside else 0)
                expect.append(pattern[source] ^ parity if inside else 0)
            for label, bits in (("stream", stream), ("expect", expect), ("mask", mask)):
                text = "".join(str(bit) for bit in reversed(bits))
                lines.append(f"    logic [{cycles - 1}:0] {label}_{chain} = {cycles}'b{text};")
        lines.append(f"    for (int cycle = 0; cycle < {cycles}; cycle++) begin")
        for chain in members:
            lines.append(f"      scan_in[{chain}] = stream_{chain}[cycle];")
        lines.append(f"      @(posedge {clock});")
        lines.append(f"      #{SHIFT_PERIOD_NS / 10};")
        for chain in members:
            lines.append(f"      if (mask_{chain}[cycle]) begin")
            lines.append(f"        checked[{chain}]++;")
            lines.append(f"        if (scan_out[{chain}] !== expect_{chain}[cycle]) begin")
            lines.append(f"          errors[{chain}]++;")
            lines.append(f"          if (errors[{chain}] <= 4)")
            lines.append(f"            $display(\"chain {chain}: cycle %0d scan_out %b, expected %b\","
                         f" cycle, scan_out[{chain}], expect_{chain}[cycle]);")
            lines.append("        end")
            lines.append("      end")
        lines.append("    end")
        lines.append("  endtask")
        lines.append("")

    lines.append("  initial begin")
    lines.append("    int failed;")
    lines.append("    fork")
    for clock in clocks:
        lines.append(f"      shift_{clock}();")
    lines.append("    join")
    lines.append("    failed = 0;")
    for chain in sorted(chains):
        entry = chains[chain]
        length = len(entry["flops"])
        lines.append(f"    $display(\"chain {chain} {entry['clock']} length {length} parity {length % 2}:"
                     f" %0d bits checked, %0d errors\", checked[{chain}], errors[{chain}]);")
        lines.append(f"    if (errors[{chain}] != 0 || checked[{chain}] != {4 * repeats + 10}) failed++;")
    lines.append("    if (failed != 0) begin")
    lines.append("      $display(\"SCAN FLUSH FAIL chains_failed=%0d\", failed);")
    lines.append("      $fatal(1, \"scan flush failed\");")
    lines.append("    end")
    lines.append(f"    $display(\"SCAN FLUSH PASS chains={len(chains)} flops={total_flops}\");")
    lines.append("    $finish;")
    lines.append("  end")
    lines.append("")
    longest = max(len(entry["flops"]) for entry in chains.values()) + 4 * repeats + 20
    lines.append(f"  initial begin #{longest * SHIFT_PERIOD_NS * 2}; $fatal(1, \"scan flush timed out\"); end")
    lines.append("")
    lines.append("endmodule")
    path.write_text("\n".join(lines) + "\n")
    return total_flops


def prepare(arguments):
    out = Path(arguments.out).resolve()
    out.mkdir(parents=True, exist_ok=True)
    netlist_text = Path(arguments.netlist).read_text()
    modules = parse_modules(netlist_text)
    if arguments.top not in modules:
        raise FlushError(f"no module {arguments.top} in {arguments.netlist}")
    top = modules[arguments.top]
    if not top["ports"]:
        raise FlushError(f"module {arguments.top} declares no ports")
    port_names = {name for _, name, _, _ in top["ports"]}
    for needed in ("scan_in", "scan_out", "scan_en", "test_mode"):
        if needed not in port_names:
            raise FlushError(f"module {arguments.top} has no port {needed}")

    # Netlist against the chain file
    chains = read_chains(Path(arguments.chains))
    for entry in chains.values():
        if entry["clock"] not in port_names:
            raise FlushError(f"clock {entry['clock']} is no port of {arguments.top}")
    listed = [flop for entry in chains.values() for flop in entry["flops"]]
    if len(listed) != len(set(listed)):
        raise FlushError("the chain file lists a flop twice")
    netlist_flops = {name.replace("\\", "") for cell, name, _ in top["instances"] if SCAN_FLOP.match(cell)}
    missing = sorted(set(listed) - netlist_flops)
    unlisted = sorted(netlist_flops - set(listed))
    if missing:
        raise FlushError(f"{len(missing)} listed flops are no scan flops of the netlist, such as {missing[0]}")
    if unlisted:
        raise FlushError(f"{len(unlisted)} scan flops are in no chain, such as {unlisted[0]}")

    # Models: the kit's RVT cells stand in for every Vt
    models = read_kit_models(Path(arguments.cells))
    macro_files = sorted({Path(name).resolve() for pattern in arguments.macros for name in glob.glob(pattern)})
    macro_names = set()
    for path in macro_files:
        macro_names.update(re.findall(r"^\s*module\s+(\w+)", path.read_text(), re.M))
    used_cells = set()
    for cell, name, pins in top["instances"]:
        if cell in macro_names or cell in modules:
            continue
        match = CELL_NAME.match(cell)
        if not match or match.group(1) + "_ASAP7_75t_R" not in models:
            raise FlushError(f"no model for cell {cell} ({name})")
        model = models[match.group(1) + "_ASAP7_75t_R"]
        unknown = set(pins) - set(model["ports"])
        if unknown:
            raise FlushError(f"{name} ({cell}) has pins {sorted(unknown)} that its model lacks")
        used_cells.add(cell)

    cell_pattern = re.compile(r"^(\s*)(" + "|".join(sorted(used_cells, key=len, reverse=True)) + r")(?=\s)", re.M)
    (out / "netlist.v").write_text(cell_pattern.sub(r"\1flush_\2", netlist_text))
    write_cell_models(out / "cells.v", used_cells, models)
    flops = write_bench(out / "scan_flush_tb.sv", arguments.top, top["ports"], chains, arguments.repeats)

    files = sorted({str(models[m]["file"]) for m in models})
    files += [str(path) for path in macro_files]
    files += [str(out / "cells.v"), str(out / "netlist.v"), str(out / "scan_flush_tb.sv")]
    (out / "files.f").write_text("\n".join(files) + "\n")
    print(f"scan flush: {len(chains)} chains, {flops} flops, {len(used_cells)} cell types, "
          f"{len(macro_files)} macro models, bench in {out}")
    return out, len(chains), flops


def run_simulator(command, out, top, label, timeout):
    """Run the simulator on out/files.f; return its exit code and log, also kept in out."""
    if "{filelist}" not in command or "{top}" not in command:
        raise FlushError("the simulator command needs {filelist} and {top} in it")
    words = [word.format(filelist=out / "files.f", top=top) for word in shlex.split(command)]
    print(f"{label}: " + " ".join(shlex.quote(word) for word in words))
    try:
        result = subprocess.run(words, cwd=out, capture_output=True, text=True, timeout=timeout)
    except subprocess.TimeoutExpired:
        raise FlushError(f"the simulator ran over {timeout} s")
    except OSError as error:
        raise FlushError(f"the simulator did not start: {error}")
    log = result.stdout + result.stderr
    (out / "simulation.log").write_text(log)
    return result.returncode, log


def simulate(command, out, chain_count, flops, timeout):
    returncode, log = run_simulator(command, out, "scan_flush_tb", "scan flush", timeout)
    for line in log.splitlines():
        if line.startswith(("chain ", "SCAN FLUSH")) or "rror" in line:
            print(line)
    passed = f"SCAN FLUSH PASS chains={chain_count} flops={flops}"
    if returncode != 0 or passed not in log.splitlines() or "SCAN FLUSH FAIL" in log:
        raise FlushError(f"flush failed (exit {returncode}), log in {out / 'simulation.log'}")


def main():
    parser = argparse.ArgumentParser(description="Shift a pattern through every scan chain of a netlist.")
    parser.add_argument("--netlist", required=True, help="scan-inserted gate netlist")
    parser.add_argument("--chains", default=str(REPOSITORY / "build/pnr/scan_chains.txt"))
    parser.add_argument("--top", default="monviso")
    parser.add_argument("--out", default=str(REPOSITORY / "build/scan_flush"))
    parser.add_argument("--cells", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                        "platforms/asap7/verilog/stdcell"))
    parser.add_argument("--macros", nargs="*", default=[str(REPOSITORY / "tb/macros/*.sv")],
                        help="macro model files or patterns")
    parser.add_argument("--sim", default=os.environ.get("SCAN_FLUSH_SIM"),
                        help="simulator command with {filelist} and {top}; default $SCAN_FLUSH_SIM")
    parser.add_argument("--repeats", type=int, default=4, help="repeats of 0011 behind the marker")
    parser.add_argument("--timeout", type=int, default=3600, help="seconds")
    arguments = parser.parse_args()

    try:
        if not arguments.sim:
            raise FlushError("no simulator command: give --sim or set SCAN_FLUSH_SIM")
        out, chain_count, flops = prepare(arguments)
        simulate(arguments.sim, out, chain_count, flops, arguments.timeout)
    except (FlushError, OSError) as error:
        print(f"scan flush: FAIL: {error}", file=sys.stderr)
        return 1
    print(f"scan flush: PASS, {chain_count} chains, {flops} flops")
    return 0


if __name__ == "__main__":
    sys.exit(main())
