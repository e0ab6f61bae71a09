#!/usr/bin/env python3
"""Four-state reset check: after reset from an unknown start, no control output may be unknown."""

import argparse
import glob
import json
import os
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from scan_flush import CELL_NAME, FlushError, parse_modules, read_kit_models, run_simulator, write_cell_models  # noqa: E402

REPOSITORY = Path(__file__).resolve().parent.parent
CONTROL_OUTPUTS = ("m_axi_arvalid", "m_axi_rready", "m_axis_tvalid", "m_axis_tlast", "m_axis_tuser",
                   "s_ahb_hreadyout", "s_ahb_hresp", "irq")
CLOCKS_NS = {"clk": 0.909, "hclk": 2.0}
RESETS = ("rst_n", "hresetn")
# Inputs held at 1 while the bus is idle, all others are held at 0
IDLE_HIGH = ("s_ahb_hready",)
RESET_HCLK_CYCLES = 16
CHECK_CLK_CYCLES = 400
RESULT = re.compile(r"^XCHECK OUTPUT (\S+) width (\d+) unknown_cycles (\d+) first_ns (\S+)$")
VERDICT = re.compile(r"^XCHECK (PASS|FAIL) cycles=(\d+) control_unknown=(\d+)$")


class CheckError(Exception):
    pass


# PORTS

def rtl_ports(path, top):
    """Ports of an ANSI module header: (direction, name, msb, lsb)."""
    text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", Path(path).read_text(), flags=re.S)
    match = re.search(rf"\bmodule\s+{top}\s*(?:#\s*\(.*?\)\s*)?\((.*?)\);", text, re.S)
    if not match:
        raise CheckError(f"no ANSI header of module {top} in {path}")
    ports = []
    for declaration in re.finditer(r"\b(input|output)\s+(?:logic|wire)?\s*(?:\[(\d+):(\d+)\])?\s*(\w+)",
                                   match.group(1)):
        direction, msb, lsb, name = declaration.groups()
        ports.append((direction, name, int(msb) if msb else None, int(lsb) if lsb else None))
    return ports


def check_ports(ports, top):
    names = {name for _, name, _, _ in ports}
    needed = set(CONTROL_OUTPUTS) | set(CLOCKS_NS) | set(RESETS) | {"scan_en", "test_mode"}
    missing = sorted(needed - names)
    if missing:
        raise CheckError(f"module {top} lacks the ports {', '.join(missing)}")


# SOURCES

def netlist_sources(arguments, out):
    """Netlist with its cells renamed to RVT wrappers, the wrappers, and the ports of the top."""
    netlist_text = Path(arguments.netlist).read_text()
    modules = parse_modules(netlist_text)
    if arguments.top not in modules:
        raise CheckError(f"no module {arguments.top} in {arguments.netlist}")
    top = modules[arguments.top]

    models = read_kit_models(Path(arguments.cells))
    macro_files = model_files(arguments.macros)
    macro_names = set()
    for path in macro_files:
        macro_names.update(re.findall(r"^\s*module\s+(\w+)", path.read_text(), re.M))
    used_cells = set()
    for cell, name, pins in top["instances"]:
        if cell in macro_names or cell in modules:
            continue
        match = CELL_NAME.match(cell)
        if not match or match.group(1) + "_ASAP7_75t_R" not in models:
            raise CheckError(f"no model for cell {cell} ({name})")
        unknown = set(pins) - set(models[match.group(1) + "_ASAP7_75t_R"]["ports"])
        if unknown:
            raise CheckError(f"{name} ({cell}) has pins {sorted(unknown)} that its model lacks")
        used_cells.add(cell)
    if not used_cells:
        raise CheckError(f"no standard cells in {arguments.netlist}")

    cell_pattern = re.compile(r"^(\s*)(" + "|".join(sorted(used_cells, key=len, reverse=True)) + r")(?=\s)", re.M)
    (out / "netlist.v").write_text(cell_pattern.sub(r"\1flush_\2", netlist_text))
    write_cell_models(out / "cells.v", used_cells, models)
    files = sorted({str(models[m]["file"]) for m in models})
    files += [str(path) for path in macro_files]
    files += [str(out / "cells.v"), str(out / "netlist.v")]
    print(f"xcheck: netlist {arguments.netlist}, {len(top['instances'])} instances, "
          f"{len(used_cells)} cell types, {len(macro_files)} macro models")
    return files, top["ports"]


def rtl_sources(arguments):
    """RTL files of the design description, the macro models and the cell models."""
    design = json.loads(Path(arguments.design).read_text())
    root = Path(arguments.design).resolve().parent
    rtl = [root / name for name in design.get("files") or []]
    if not rtl:
        raise CheckError(f"{arguments.design} lists no RTL files")
    absent = [str(path) for path in rtl if not path.is_file()]
    if absent:
        raise CheckError(f"missing RTL files: {', '.join(absent)}")
    models = model_files(arguments.macros) + model_files(arguments.rtl_cells)
    top_files = [path for path in rtl if re.search(rf"^\s*module\s+{arguments.top}\b", path.read_text(), re.M)]
    if len(top_files) != 1:
        raise CheckError(f"module {arguments.top} is in {len(top_files)} RTL files, expected 1")
    print(f"xcheck: RTL of {arguments.design}, {len(rtl)} files, {len(models)} model files")
    return [str(path) for path in models + rtl], rtl_ports(top_files[0], arguments.top)


def model_files(patterns):
    files = sorted({Path(name).resolve() for pattern in patterns for name in glob.glob(pattern)})
    if not files:
        raise CheckError(f"no model file matches {' '.join(patterns)}")
    return files


# BENCH

def write_bench(path, top, ports, reset_cycles, check_cycles):
    lines = ["`timescale 1ns/1ps", "", "module xcheck_tb;", ""]
    connections = []
    outputs = []
    for direction, name, msb, lsb in ports:
        width = f"[{msb}:{lsb}] " if msb is not None else ""
        if direction == "input":
            value = 0 if name in RESETS else int(name in IDLE_HIGH)
            lines.append(f"  logic {width}{name} = '{value};")
        else:
            lines.append(f"  wire {width}{name};")
            outputs.append((name, abs(msb - lsb) + 1 if msb is not None else 1))
        connections.append(f".{name}({name})")
    lines += ["", f"  {top} dut ({', '.join(connections)});", ""]

    # Half periods in whole picoseconds that add up to the period
    lines.append("  // CLOCKS")
    for clock, period in CLOCKS_NS.items():
        low = round(period / 2, 3)
        lines.append(f"  always begin #{low:g} {clock} = 1'b1; #{round(period - low, 3):g} {clock} = 1'b0; end")
    lines.append("")

    lines.append("  // UNKNOWN OUTPUTS")
    for name, _ in outputs:
        lines.append(f"  int unknown_{name} = 0;")
        lines.append(f"  realtime first_{name} = -1;")
    lines.append("  int start_unknown = 0;")
    lines.append("")
    lines.append("  task automatic sample();")
    for name, _ in outputs:
        lines.append(f"    if ($isunknown({name})) begin")
        lines.append(f"      if (unknown_{name} == 0) first_{name} = $realtime;")
        lines.append(f"      unknown_{name}++;")
        lines.append("    end")
    lines.append("  endtask")
    lines.append("")

    # Outputs are sampled at the falling edge of clk, away from both clocks' rising edges
    control = [name for name, _ in outputs if name in CONTROL_OUTPUTS]
    lines.append("  initial begin")
    lines.append("    int control_unknown;")
    lines.append("    #0.1;")
    for name, _ in outputs:
        lines.append(f"    if ($isunknown({name})) start_unknown++;")
    lines.append(f"    $display(\"XCHECK START unknown_outputs %0d of {len(outputs)}\", start_unknown);")
    lines.append(f"    repeat ({reset_cycles}) @(posedge hclk);")
    lines.append("    @(negedge hclk) hresetn = 1;")
    lines.append("    @(negedge clk) rst_n = 1;")
    lines.append(f"    repeat ({check_cycles}) begin")
    lines.append("      @(negedge clk);")
    lines.append("      sample();")
    lines.append("    end")
    for name, width in outputs:
        lines.append(f"    $display(\"XCHECK OUTPUT {name} width {width} unknown_cycles %0d first_ns %0.3f\","
                     f" unknown_{name}, first_{name});")
    lines.append("    control_unknown = " + " + ".join(f"(unknown_{name} != 0)" for name in control) + ";")
    lines.append("    if (control_unknown != 0)")
    lines.append(f"      $display(\"XCHECK FAIL cycles={check_cycles} control_unknown=%0d\", control_unknown);")
    lines.append("    else")
    lines.append(f"      $display(\"XCHECK PASS cycles={check_cycles} control_unknown=0\");")
    lines.append("    $finish;")
    lines.append("  end")
    lines.append("")
    limit = (reset_cycles + 4) * CLOCKS_NS["hclk"] + (check_cycles + 4) * CLOCKS_NS["clk"] + 100
    lines.append(f"  initial begin #{limit:.0f}; $fatal(1, \"xcheck timed out\"); end")
    lines.append("")
    lines.append("endmodule")
    path.write_text("\n".join(lines) + "\n")
    return outputs


# RUN

def simulate(command, out, timeout):
    returncode, log = run_simulator(command, out, "xcheck_tb", "xcheck", timeout)
    if returncode != 0:
        for line in log.splitlines()[-20:]:
            print(line)
        raise CheckError(f"the simulator exited with {returncode}, log in {out / 'simulation.log'}")
    return log.splitlines()


def judge(lines, outputs, check_cycles):
    counts = {}
    verdict = None
    for line in lines:
        line = line.strip()
        if line.startswith("XCHECK START"):
            print(line)
        elif line.startswith("XCHECK OUTPUT"):
            match = RESULT.match(line)
            if not match:
                raise CheckError(f"cannot parse '{line}'")
            name, _, unknown, first = match.groups()
            counts[name] = (int(unknown), first)
        elif line.startswith("XCHECK PASS") or line.startswith("XCHECK FAIL"):
            match = VERDICT.match(line)
            if not match:
                raise CheckError(f"cannot parse '{line}'")
            verdict = match.groups()
    missing = [name for name, _ in outputs if name not in counts]
    if missing or verdict is None:
        raise CheckError(f"the bench reported no result for {', '.join(missing) or 'the verdict'}")

    failed = []
    for name, width in outputs:
        unknown, first = counts[name]
        control = name in CONTROL_OUTPUTS
        if unknown:
            kind = "FAIL" if control else "INFO"
            print(f"xcheck: {kind} {name} ({width} bits) unknown in {unknown} of {check_cycles} cycles, "
                  f"first at {first} ns")
            if control:
                failed.append(name)
        elif control:
            print(f"xcheck: PASS {name} known in all {check_cycles} cycles")
    if (verdict[0] == "FAIL") != bool(failed) or int(verdict[2]) != len(failed):
        raise CheckError(f"the bench verdict {verdict[0]} disagrees with the counts")
    return failed


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--netlist", help="gate netlist, simulated with the kit's RVT cell models")
    source.add_argument("--design", help="design description, whose RTL is simulated")
    parser.add_argument("--top", default="monviso")
    parser.add_argument("--out", required=True, help="folder for the bench, the file list and the log")
    parser.add_argument("--cells", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                        "platforms/asap7/verilog/stdcell"))
    parser.add_argument("--macros", nargs="+", default=[str(REPOSITORY / "tb/macros/*.sv")],
                        help="macro model files or patterns")
    parser.add_argument("--rtl-cells", nargs="+", default=[str(REPOSITORY / "tb/cells/*.sv")],
                        help="models of the kit cells that the RTL instantiates")
    parser.add_argument("--sim", required=True, help="simulator command with {filelist} and {top}")
    parser.add_argument("--reset-cycles", type=int, default=RESET_HCLK_CYCLES, help="hclk cycles in reset")
    parser.add_argument("--cycles", type=int, default=CHECK_CLK_CYCLES, help="clk cycles checked after reset")
    parser.add_argument("--timeout", type=int, default=1800, help="seconds")
    arguments = parser.parse_args()

    try:
        out = Path(arguments.out).resolve()
        out.mkdir(parents=True, exist_ok=True)
        if arguments.netlist:
            files, ports = netlist_sources(arguments, out)
        else:
            files, ports = rtl_sources(arguments)
        check_ports(ports, arguments.top)
        outputs = write_bench(out / "xcheck_tb.sv", arguments.top, ports, arguments.reset_cycles, arguments.cycles)
        (out / "files.f").write_text("\n".join(files + [str(out / "xcheck_tb.sv")]) + "\n")
        lines = simulate(arguments.sim, out, arguments.timeout)
        failed = judge(lines, outputs, arguments.cycles)
    except (CheckError, FlushError, OSError, ValueError) as error:
        print(f"xcheck: FAIL: {error}", file=sys.stderr)
        return 1
    if failed:
        print(f"xcheck: FAIL, {len(failed)} control outputs unknown after reset: {', '.join(failed)}")
        return 1
    print(f"xcheck: PASS, {len(CONTROL_OUTPUTS)} control outputs known in {arguments.cycles} clk cycles after reset")
    return 0


if __name__ == "__main__":
    sys.exit(main())
