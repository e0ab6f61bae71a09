#!/usr/bin/env python3
"""Four-state check: from an unknown start, no control output may be unknown after either reset."""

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
BENCH_FILES = ("tb/monviso_reference_pkg.sv", "tb/ahb_master.sv", "tb/axi_memory.sv", "tb/stream_monitor.sv")
BENCH = REPOSITORY / "tb/xcheck_tb.sv"
DEFAULT_CASE = REPOSITORY / "tests/cases/smooth_2x2"
CONTROL_OUTPUTS = ("m_axi_arvalid", "m_axi_rready", "m_axis_tvalid", "m_axis_tlast", "m_axis_tuser",
                   "s_ahb_hreadyout", "s_ahb_hresp", "irq")
# Outputs that the interface specification fixes while their own domain is held in reset
RESET_OUTPUTS = ("m_axi_arvalid", "m_axi_rready", "m_axis_tvalid", "s_ahb_hreadyout", "s_ahb_hresp", "irq")
CLOCKS = ("clk", "hclk")
BENCH_PERIOD = re.compile(r"^(\s*localparam real PERIOD_NS = )([0-9.]+);", re.M)
BENCH_CLOCK = re.compile(r"#([0-9.]+)( clk = 1'b1;\s*)#([0-9.]+)( clk = 1'b0;)")
RESETS = ("rst_n", "hresetn")
RESET_HCLK_CYCLES = 16
CHECK_CLK_CYCLES = 400

# Phases in the order the bench runs them, with the least activity each must show
PHASES = {
    "idle": ("reset from unknown, then an idle bus", {"hclk": 1, "engine_held": 1, "ahb_held": 1}),
    "frame": ("a frame with register traffic, memory latency and TREADY toggling",
              {"beats": 1, "bursts": 1, "transfers": 1, "errors": 1, "irq": 1, "frames": 1}),
    "engine_reset": ("rst_n alone in mid-frame, then a new frame up to its first reads",
                     {"beats": 1, "bursts": 1, "transfers": 1, "engine_held": 1, "frames": 2}),
    "ahb_reset": ("hresetn alone in mid-frame, the frame goes on",
                  {"beats": 1, "bursts": 1, "transfers": 1, "ahb_held": 1}),
    "both_reset": ("both resets while a frame reads, then a new frame",
                   {"beats": 1, "bursts": 1, "transfers": 1, "engine_held": 1, "ahb_held": 1, "frames": 2}),
}
PHASE_FIELDS = ("clk", "hclk", "engine_held", "ahb_held", "beats", "bursts", "transfers", "errors", "irq", "frames")
# What makes a data output meaningful, and when it means nothing
ADDRESS_FIELDS = ("m_axi_araddr", "m_axi_arid", "m_axi_arlen", "m_axi_arsize", "m_axi_arburst", "m_axi_arlock",
                  "m_axi_arcache", "m_axi_arprot", "m_axi_arqos")
QUALIFIERS = {"m_axis_tdata": ("with TVALID high", "with TVALID low"),
              "s_ahb_hrdata": ("at the end of a read data phase", "outside read data phases"),
              **{name: ("with ARVALID high", "with ARVALID low") for name in ADDRESS_FIELDS}}

PHASE_LINE = re.compile(r"^XCHECK PHASE (\S+) " + " ".join(rf"{field} (\d+)" for field in PHASE_FIELDS) + "$")
OUTPUT_LINE = re.compile(r"^XCHECK OUTPUT (\S+) (\S+) (control|data|scan) (clk|hclk) checked (\d+) unknown (\d+) "
                         r"first_ns (\S+) unchecked_unknown (\d+) first_ns (\S+)$")
RESET_LINE = re.compile(r"^XCHECK RESET (\S+) (\S+) value ([01]) held (\d+) wrong (\d+) first_ns (\S+)$")
INPUTS_LINE = re.compile(r"^XCHECK INPUTS (\S+) unknown (\d+) first_ns (\S+)$")
BENCH_LINE = re.compile(r"^XCHECK BENCH (\S+) errors (\d+)$")
VERDICT = re.compile(r"^XCHECK (PASS|FAIL) phases=(\d+) failed=(\d+)$")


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
    needed = set(CONTROL_OUTPUTS) | set(CLOCKS) | set(RESETS) | {"scan_en", "test_mode"}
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
    # Paths in a design description count from the project root, as the sign-off reads them.
    design = json.loads(Path(arguments.design).read_text())
    root = REPOSITORY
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

def bench_ports(path, top):
    """Ports that the bench connects on its instance of the top."""
    text = re.sub(r"//[^\n]*", " ", path.read_text())
    match = re.search(rf"^\s*{top}\s+dut\s*\((.*?)\);", text, re.S | re.M)
    if not match:
        raise CheckError(f"no instance of {top} in {path}")
    return set(re.findall(r"\.(\w+)\s*\(", match.group(1)))


def bench_at_period(out, period_ns):
    """Copy of the bench whose engine clock runs at the given period."""
    text = BENCH.read_text()
    periods = BENCH_PERIOD.findall(text)
    clocks = BENCH_CLOCK.findall(text)
    if len(periods) != 1 or len(clocks) != 1:
        raise CheckError(f"{BENCH}: {len(periods)} PERIOD_NS settings and {len(clocks)} clk generators, expected one each")
    high, low = float(clocks[0][0]), float(clocks[0][2])
    if abs(high + low - float(periods[0][1])) > 1e-6:
        raise CheckError(f"{BENCH}: the clk generator's {high} + {low} ns differ from PERIOD_NS {periods[0][1]}")
    period_ps = round(period_ns * 1000)
    high_ps = period_ps // 2
    text = BENCH_PERIOD.sub(rf"\g<1>{period_ps / 1000:g};", text)
    text = BENCH_CLOCK.sub(rf"#{high_ps / 1000:g}\g<2>#{(period_ps - high_ps) / 1000:g}\g<4>", text)
    copy = out / BENCH.name
    copy.write_text(text)
    print(f"xcheck: engine clock {period_ps} ps")
    return copy


def check_connections(ports, bench, top):
    names = {name for _, name, _, _ in ports}
    connected = bench_ports(bench, top)
    if names != connected:
        details = []
        if names - connected:
            details.append(f"ports the bench leaves open: {', '.join(sorted(names - connected))}")
        if connected - names:
            details.append(f"bench connections without a port: {', '.join(sorted(connected - names))}")
        raise CheckError(f"the bench does not match module {top}: " + "; ".join(details))


# RESULTS

def parse(lines):
    phases = {}
    outputs = {}
    resets = {}
    inputs = {}
    bench = {}
    verdict = None
    for line in lines:
        line = line.strip()
        if not line.startswith("XCHECK"):
            continue
        if line.startswith("XCHECK ERROR"):
            print(line)
            continue
        for pattern, kind in ((PHASE_LINE, "phase"), (OUTPUT_LINE, "output"), (RESET_LINE, "reset"),
                              (INPUTS_LINE, "inputs"), (BENCH_LINE, "bench"), (VERDICT, "verdict")):
            match = pattern.match(line)
            if match:
                break
        else:
            raise CheckError(f"cannot parse '{line}'")
        fields = match.groups()
        if kind == "phase":
            phases[fields[0]] = dict(zip(PHASE_FIELDS, (int(value) for value in fields[1:])))
        elif kind == "output":
            name, output, output_kind, domain, checked, unknown, first, other, other_first = fields
            outputs[name, output] = {"kind": output_kind, "domain": domain, "checked": int(checked),
                                     "unknown": int(unknown), "first": first, "other": int(other),
                                     "other_first": other_first}
        elif kind == "reset":
            name, output, value, held, wrong, first = fields
            resets[name, output] = {"value": value, "held": int(held), "wrong": int(wrong), "first": first}
        elif kind == "inputs":
            inputs[fields[0]] = (int(fields[1]), fields[2])
        elif kind == "bench":
            bench[fields[0]] = int(fields[1])
        else:
            verdict = (fields[0], int(fields[2]))
    if verdict is None:
        raise CheckError("the bench reported no verdict")
    return phases, outputs, resets, inputs, bench, verdict


def judge(lines, ports, idle_cycles):
    phases, outputs, resets, inputs, bench, verdict = parse(lines)
    if list(phases) != list(PHASES):
        raise CheckError(f"the bench reported the phases {', '.join(phases) or 'none'}, "
                         f"expected {', '.join(PHASES)}")
    output_ports = [name for direction, name, _, _ in ports if direction == "output"]

    failed = []
    for phase, (description, minimums) in PHASES.items():
        counts = phases[phase]
        print(f"xcheck: phase {phase}, {description}: {counts['clk']} clk and {counts['hclk']} hclk samples, "
              f"{counts['beats']} beats, {counts['bursts']} bursts, {counts['transfers']} AHB transfers "
              f"({counts['errors']} ERROR), {counts['frames']} frames started, "
              f"{counts['engine_held']} clk and {counts['ahb_held']} hclk samples in reset")
        if phase == "idle":
            minimums = dict(minimums, clk=idle_cycles)
        short = [f"{field} {counts[field]} < {least}" for field, least in minimums.items() if counts[field] < least]
        if short:
            raise CheckError(f"phase {phase} did not run as planned: {', '.join(short)}")

        clean_data = []
        for output in output_ports:
            if (phase, output) not in outputs:
                raise CheckError(f"the bench reported no result for {output} in phase {phase}")
            result = outputs[phase, output]
            samples = counts[result["domain"]]
            if output in CONTROL_OUTPUTS:
                if result["kind"] != "control" or result["checked"] != samples:
                    raise CheckError(f"{output} in phase {phase}: checked in {result['checked']} of {samples} "
                                     f"{result['domain']} samples as {result['kind']}, expected every sample")
                if result["unknown"]:
                    print(f"xcheck: FAIL {phase} {output} unknown in {result['unknown']} of {samples} "
                          f"{result['domain']} cycles, first at {result['first']} ns")
                    failed.append(f"{phase} {output}")
                else:
                    print(f"xcheck: PASS {phase} {output} known in all {samples} {result['domain']} cycles")
                continue
            qualifier, unqualified = QUALIFIERS.get(output, ("in scan", "outside scan"))
            if result["unknown"]:
                print(f"xcheck: FAIL {phase} {output} unknown in {result['unknown']} of {result['checked']} "
                      f"cycles {qualifier}, first at {result['first']} ns")
                failed.append(f"{phase} {output}")
            elif result["kind"] == "data" and result["checked"]:
                clean_data.append(f"{output} ({result['checked']})")
            if result["other"]:
                print(f"xcheck: INFO {phase} {output} unknown in {result['other']} {result['domain']} cycles "
                      f"{unqualified}, first at {result['other_first']} ns")
        if clean_data:
            print(f"xcheck: PASS {phase} data outputs known in all cycles that carry data: {', '.join(clean_data)}")

        for output in RESET_OUTPUTS:
            if (phase, output) not in resets:
                raise CheckError(f"the bench reported no reset result for {output} in phase {phase}")
            result = resets[phase, output]
            if result["held"] == 0:
                continue
            if result["wrong"]:
                print(f"xcheck: FAIL {phase} {output} not {result['value']} in {result['wrong']} of {result['held']} "
                      f"cycles in reset, first at {result['first']} ns")
                failed.append(f"{phase} {output} in reset")
            else:
                print(f"xcheck: PASS {phase} {output} {result['value']} in all {result['held']} cycles in reset")

        unknown_inputs, first = inputs.get(phase, (None, None))
        if unknown_inputs is None or phase not in bench:
            raise CheckError(f"the bench reported no input or bench result for phase {phase}")
        if unknown_inputs:
            print(f"xcheck: FAIL {phase} the bench drove unknown inputs in {unknown_inputs} cycles, first at {first} ns")
            failed.append(f"{phase} inputs")
        if bench[phase]:
            print(f"xcheck: FAIL {phase} the bench found {bench[phase]} errors in the frame or the register traffic")
            failed.append(f"{phase} bench")

    if (verdict[0] == "FAIL") != bool(failed) or verdict[1] != len(failed):
        raise CheckError(f"the bench verdict {verdict[0]} with {verdict[1]} failures disagrees with the "
                         f"{len(failed)} found here")
    return failed


# RUN

def simulate(command, out, timeout):
    returncode, log = run_simulator(command, out, "xcheck_tb", "xcheck", timeout)
    if returncode != 0:
        for line in log.splitlines()[-20:]:
            print(line)
        raise CheckError(f"the simulator exited with {returncode}, log in {out / 'simulation.log'}")
    return log.splitlines()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--netlist", help="gate netlist, simulated with the kit's RVT cell models")
    source.add_argument("--design", help="design description, whose RTL is simulated")
    parser.add_argument("--top", default="monviso")
    parser.add_argument("--out", required=True, help="folder for the file list and the log")
    parser.add_argument("--cells", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                        "platforms/asap7/verilog/stdcell"))
    parser.add_argument("--macros", nargs="+", default=[str(REPOSITORY / "tb/macros/*.sv")],
                        help="macro model files or patterns")
    parser.add_argument("--rtl-cells", nargs="+", default=[str(REPOSITORY / "tb/cells/*.sv")],
                        help="models of the kit cells that the RTL instantiates")
    parser.add_argument("--case", default=str(DEFAULT_CASE), help="model case that the frames read, path without extension")
    parser.add_argument("--sim", required=True, help="simulator command with {filelist} and {top}")
    parser.add_argument("--reset-cycles", type=int, default=RESET_HCLK_CYCLES, help="hclk cycles in the first reset")
    parser.add_argument("--cycles", type=int, default=CHECK_CLK_CYCLES, help="clk cycles of idle bus after it")
    parser.add_argument("--timeout", type=int, default=1800, help="seconds")
    parser.add_argument("--period-ns", type=float,
                        default=float(os.environ["CLK_PERIOD_PS"]) / 1000.0 if "CLK_PERIOD_PS" in os.environ else None,
                        help="engine clock period, by default CLK_PERIOD_PS of the level; without either the bench's own")
    arguments = parser.parse_args()

    try:
        out = Path(arguments.out).resolve()
        out.mkdir(parents=True, exist_ok=True)
        case = Path(arguments.case).resolve()
        absent = [str(case) + suffix for suffix in (".cfg", ".mem", ".out") if not Path(str(case) + suffix).is_file()]
        if absent:
            raise CheckError(f"missing case files: {', '.join(absent)}")
        if arguments.netlist:
            files, ports = netlist_sources(arguments, out)
        else:
            files, ports = rtl_sources(arguments)
        check_ports(ports, arguments.top)
        check_connections(ports, BENCH, arguments.top)
        # The bench has its engine clock written in, and tb/ is locked, so a copy runs at the level's period
        bench = BENCH if arguments.period_ns is None else bench_at_period(out, arguments.period_ns)
        files += [str(REPOSITORY / name) for name in BENCH_FILES] + [str(bench)]
        plusargs = [f"+case={case}", f"+idle_cycles={arguments.cycles}", f"+reset_cycles={arguments.reset_cycles}"]
        (out / "files.f").write_text("\n".join(files + plusargs) + "\n")
        lines = simulate(arguments.sim, out, arguments.timeout)
        failed = judge(lines, ports, arguments.cycles)
    except (CheckError, FlushError, OSError, ValueError) as error:
        print(f"xcheck: FAIL: {error}", file=sys.stderr)
        return 1
    if failed:
        print(f"xcheck: FAIL, {len(failed)} findings: {', '.join(failed)}")
        return 1
    print(f"xcheck: PASS, {len(CONTROL_OUTPUTS)} control outputs known in every cycle of {len(PHASES)} phases "
          f"({', '.join(PHASES)}), and held as specified in reset")
    return 0


if __name__ == "__main__":
    sys.exit(main())
