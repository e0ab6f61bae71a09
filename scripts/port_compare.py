#!/usr/bin/env python3
"""Runs every bench run on two designs with a trace of the top's ports bound in, and compares the
two traces cycle by cycle at every rising edge of clk and hclk."""

import argparse
import json
import re
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

from bench_runs import MODELS, PASS_LINE, benches, missing_files, model_files, run_name, simulate

CLOCKS = {"c": "clk", "h": "hclk"}

# The trace is a program, so it samples in the reactive region, after the design and the bench have
# settled at the edge, and no process of either races it. A port is written when its value changes.
TRACE = """`timescale 1ns / 1ps
program port_trace;
  localparam int PORTS = {count};

  string names [PORTS] = '{{{names}}};
  string last [2][PORTS];
  longint cycles [2];
  int file;

  task automatic sample(int clock);
    string values [PORTS];
{reads}
    foreach (values[i]) begin
      if (values[i] != last[clock][i]) begin
        $fdisplay(file, "%s %0d %0.3f %s %s", clock ? "h" : "c", cycles[clock], $realtime, names[i], values[i]);
        last[clock][i] = values[i];
      end
    end
    cycles[clock]++;
  endtask

  initial begin
    string path;
    if (!$value$plusargs("port_trace=%s", path)) $fatal(1, "no +port_trace= file");
    file = $fopen(path, "w");
    if (file == 0) $fatal(1, "cannot write %s", path);
    fork
      forever @(posedge {bench}.dut.clk) sample(0);
      forever @(posedge {bench}.dut.hclk) sample(1);
    join
  end

  final begin
    $fdisplay(file, "end %0d %0d", cycles[0], cycles[1]);
    $fclose(file);
  end
endprogram

bind {bench} port_trace port_trace ();
"""


def top_ports(design):
    """Directions and names of the top's ports, in declaration order, from its ANSI header."""
    header = re.compile(rf"^\s*module\s+{design['top']}\s*(?:#\s*\(.*?\)\s*)?\((.*?)\);", re.M | re.S)
    for path in design["files"]:
        text = re.sub(r"//[^\n]*|/\*.*?\*/", "", Path(path).read_text(), flags=re.S)
        found = header.search(text)
        if not found:
            continue
        ports = []
        direction = None
        for item in found.group(1).split(","):
            words = re.findall(r"\w+", re.sub(r"\[[^]]*\]", " ", item))
            if words and words[0] in ("input", "output", "inout"):
                direction = words[0]
            if not words or direction is None:
                return []
            ports.append((direction, words[-1]))
        return ports
    return []


def read_trace(path):
    """Changes as {clock: {cycle: (time, {port: value})}} and the cycle counts, both None for a
    missing or unreadable trace, or one with a line after its end line."""
    changes = {clock: {} for clock in CLOCKS}
    lengths = None
    if not path.is_file():
        return None, None
    for line in path.read_text().splitlines():
        words = line.split()
        if lengths is not None:
            return None, None
        if len(words) == 3 and words[0] == "end":
            lengths = {"c": int(words[1]), "h": int(words[2])}
        elif len(words) == 5 and words[0] in CLOCKS:
            cycle = changes[words[0]].setdefault(int(words[1]), (words[2], {}))
            cycle[1][words[3]] = words[4]
        else:
            return None, None
    return changes, lengths


def first_difference(reference, design, ports):
    """The first cycle at which a port differs, as (cycle, time, [(port, reference, design)])."""
    held = ({}, {})
    for cycle in sorted(reference.keys() | design.keys()):
        changed = set()
        for side, trace in enumerate((reference, design)):
            values = trace.get(cycle, ("", {}))[1]
            held[side].update(values)
            changed |= values.keys()
        if any(held[0].get(port) != held[1].get(port) for port in changed):
            time = (reference.get(cycle) or design.get(cycle))[0]
            return cycle, time, [(port, held[0].get(port), held[1].get(port)) for port in ports
                                 if held[0].get(port) != held[1].get(port)]
    return None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--reference", required=True, help="design description whose bench both designs run")
    parser.add_argument("--design", required=True, help="design description compared with the reference")
    parser.add_argument("--extra-bench", metavar="CONFIG", action="append", default=[],
                        help="configuration whose added benches run too; may be given more than once")
    parser.add_argument("--models", nargs="+", default=MODELS)
    parser.add_argument("--sim", required=True, help="simulator command with {filelist} and {top}")
    parser.add_argument("--out", required=True)
    parser.add_argument("--timeout", type=int, default=1200, help="seconds for each run")
    parser.add_argument("--jobs", type=int, default=1, help="runs at a time")
    args = parser.parse_args()

    # DESIGNS AND PORTS
    designs = [json.loads(Path(path).read_text()) for path in (args.reference, args.design)]
    ports = [top_ports(design) for design in designs]
    if not ports[0] or ports[0] != ports[1]:
        print(f"FAIL the tops of {args.reference} and {args.design} have no ports or different ports")
        return 1
    # The two clocks are left out, because they are what the trace samples on.
    names = [name for _, name in ports[0] if name not in CLOCKS.values()]

    # BENCHES
    # Both designs run the reference's bench, so that both see the same stimulus.
    bench_sets = [(benches(designs[0]), False)]
    for config in args.extra_bench:
        bench_sets.append((benches(designs[0], config), True))
    if not all(found for found, _ in bench_sets):
        print(f"FAIL {args.reference} or one of {', '.join(args.extra_bench) or 'no added configurations'} gives no bench top, files or runs")
        return 1
    if [Path(path).read_bytes() for path in designs[0]["bench"]["files"] if Path(path).is_file()] != \
            [Path(path).read_bytes() for path in designs[1]["bench"]["files"] if Path(path).is_file()]:
        print(f"note: the bench files of {args.design} differ from the reference's, which both designs run")
    models = model_files(args.models)
    out = Path(args.out)

    # FILE LISTS
    runs = []
    for found, named_by_top in bench_sets:
        for bench in found:
            top = bench["top"]
            trace = out / f"{top}_port_trace.sv"
            lists = []
            for side, design in zip(("reference", "design"), designs):
                files = models + design["files"] + bench["files"]
                missing = missing_files(files)
                if missing or not models:
                    print(f"FAIL missing files: {', '.join(missing) or 'no model files'}")
                    return 1
                (out / side).mkdir(parents=True, exist_ok=True)
                filelist = out / side / f"{top}.f"
                filelist.write_text("\n".join(files + [str(trace)]) + "\n")
                lists.append(filelist)
            reads = "\n".join(f'    values[{index}] = $sformatf("%h", {top}.dut.{name});'
                              for index, name in enumerate(names))
            trace.write_text(TRACE.format(count=len(names), names=", ".join(f'"{name}"' for name in names),
                                          reads=reads, bench=top))
            runs += [(run_name(top, plusargs, named_by_top), top, plusargs, lists) for plusargs in bench["plusargs"]]

    # RUNS
    def run(name, top, plusargs, filelist):
        side = filelist.parent
        trace = side / f"{name}.trace"
        trace.unlink(missing_ok=True)
        text, status = simulate(args.sim, filelist, top, f"{plusargs} +port_trace={trace}", args.timeout)
        (side / f"{name}.log").write_text(text)
        passed = status == 0 and PASS_LINE.search(text) is not None
        return passed, status, read_trace(trace)

    with ThreadPoolExecutor(max_workers=args.jobs) as pool:
        results = [[pool.submit(run, name, top, plusargs, filelist) for filelist in lists]
                   for name, top, plusargs, lists in runs]

    # COMPARISON
    failed = 0
    for (name, top, plusargs, lists), futures in zip(runs, results):
        outcome = [future.result() for future in futures]
        problems = []
        for side, (passed, status, (changes, lengths)) in zip(("reference", "design"), outcome):
            if not passed:
                problems.append(f"{side} did not end with BENCH PASS (exit {status})")
            if changes is None or not lengths or not all(lengths.values()):
                problems.append(f"{side} wrote no complete trace")
        traces = [trace for _, _, trace in outcome]
        differences = []
        if all(changes is not None and lengths for changes, lengths in traces):
            if traces[0][1] != traces[1][1]:
                problems.append("trace lengths differ: " + ", ".join(
                    f"{side} {lengths['c']} clk and {lengths['h']} hclk cycles"
                    for side, (_, lengths) in zip(("reference", "design"), traces)))
            for clock, clock_name in CLOCKS.items():
                found = first_difference(traces[0][0][clock], traces[1][0][clock], names)
                if found:
                    differences.append((float(found[1]), clock_name, found))
        if problems or differences:
            failed += 1
            if not differences and traces[0][1] and traces[0][1] == traces[1][1]:
                problems.append(f"traces identical over {traces[0][1]['c']} clk and {traces[0][1]['h']} hclk cycles")
            print(f"FAIL {top} {plusargs}: " + "; ".join(problems or ["traces differ"]))
            for time, clock_name, (cycle, _, ports) in sorted(differences):
                shown = ", ".join(f"{port} {value_a} against {value_b}" for port, value_a, value_b in ports[:4])
                more = f" and {len(ports) - 4} more ports" if len(ports) > 4 else ""
                print(f"  first difference at {clock_name} cycle {cycle} ({time:.3f} ns): {shown}{more}")
        else:
            lengths = traces[0][1]
            print(f"PASS {top} {plusargs}: identical over {lengths['c']} clk and {lengths['h']} hclk cycles")

    print(f"port compare of {args.design} against {args.reference}: {len(runs) - failed} runs identical, "
          f"{failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
