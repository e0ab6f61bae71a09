#!/usr/bin/env python3
"""Runs every bench run on two designs with a trace of the top's ports bound in, and compares the
two traces cycle by cycle at every rising edge of clk and hclk.

A register bit that only the design has (--new-bit) may make s_ahb_hrdata differ in that bit alone,
after a read of its register whose latest write set it. Each such read is named with its hclk cycle
and the write, and any other difference still fails the run."""

import argparse
import bisect
import difflib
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


# NEW REGISTER BITS
READ_DATA = "s_ahb_hrdata"


def new_bit(text):
    """NAME:OFFSET:BIT, as GEOMETRY:0x018:5"""
    try:
        name, offset, bit = text.split(":")
        return name, int(offset, 0), int(bit)
    except ValueError:
        raise argparse.ArgumentTypeError(f"{text} is not NAME:OFFSET:BIT")


def number(value):
    """A traced hex value as an integer, None where it holds x or z."""
    try:
        return int(value, 16)
    except (TypeError, ValueError):
        return None


def difference_text(cycle, time, ports):
    when = f"{float(time):.3f} ns" if time is not None else "a cycle that neither trace records"
    return f"{cycle} ({when}): " + ", ".join(
        f"{port} {value_a} against {value_b}" for port, value_a, value_b in ports[:4]) + (
        f" and {len(ports) - 4} more ports" if len(ports) > 4 else "")


def compare_hclk(reference, design, length, ports, new_bits):
    """Every hclk cycle of the two traces, with the AHB transfers decoded from the reference's ports.
    A transfer is taken at the edge after a cycle with HSEL, HTRANS[1] and HREADY at 1 while hresetn
    is 1, and a legal one is a word at an aligned address. A read loads s_ahb_hrdata at that edge,
    and a write takes the HWDATA of the last cycle of its data phase, the first from the next one
    with HREADYOUT at 1. Returns the reads with an allowed difference, keyed by their load cycle, the
    allowed value pairs at the cycles that either trace records, and the first other difference as
    (cycle, time, [(port, reference, design)]) or None."""
    named = {}
    allowed_at = {}
    held = ({}, {})
    previous = held[0]
    differing = set()
    bits_set = {}                        # (offset, bit) -> hclk cycle of the write that set it
    write = None                         # register offset of a write in its data phase
    allowed = 0                          # bits of s_ahb_hrdata that may differ until the next load
    load = None                          # (load cycle, [(name, offset, bit)]) of a read that may differ
    for cycle in range(length):
        # the edge of this cycle acts on the values held after the edge before
        if cycle > 0:
            if number(previous.get("hresetn")) != 1:
                bits_set.clear()
                write = None
                allowed = 0
                load = None
            else:
                if write is not None and number(previous.get("s_ahb_hreadyout")) == 1:
                    data = number(previous.get("s_ahb_hwdata"))
                    for _, offset, bit in new_bits:
                        if offset == write:
                            if data is not None and data >> bit & 1:
                                bits_set[(offset, bit)] = cycle
                            else:
                                bits_set.pop((offset, bit), None)
                    write = None
                trans = number(previous.get("s_ahb_htrans"))
                if (number(previous.get("s_ahb_hsel")) == 1 and trans is not None and trans & 2
                        and number(previous.get("s_ahb_hready")) == 1):
                    address = number(previous.get("s_ahb_haddr"))
                    legal = number(previous.get("s_ahb_hsize")) == 2 and address is not None and address & 3 == 0
                    if legal and number(previous.get("s_ahb_hwrite")) == 1:
                        write = address
                    elif legal and number(previous.get("s_ahb_hwrite")) == 0:
                        found = [(name, offset, bit) for name, offset, bit in new_bits
                                 if offset == address and (offset, bit) in bits_set]
                        allowed = sum(1 << bit for _, _, bit in found)
                        load = (cycle, found) if found else None

        advance(reference, design, cycle, held, differing)
        if not differing:
            continue

        time = (reference.get(cycle) or design.get(cycle) or (None,))[0]
        values = (held[0].get(READ_DATA), held[1].get(READ_DATA))
        value_a, value_b = (number(value) for value in values)
        if differing == {READ_DATA} and load and value_a is not None and value_b is not None \
                and (value_a ^ value_b) & ~allowed == 0 and value_b & (value_a ^ value_b) == value_a ^ value_b:
            entry = named.setdefault(load[0], {"first": cycle, "time": time, "last": cycle, "values": values,
                                               "found": load[1], "clk": 0,
                                               "writes": [bits_set[(offset, bit)] for _, offset, bit in load[1]]})
            entry["last"] = cycle
            if cycle in reference or cycle in design:
                allowed_at[cycle] = (values, load[0])
            continue
        return named, allowed_at, (cycle, time, [(port, held[0].get(port), held[1].get(port)) for port in ports
                                                 if held[0].get(port) != held[1].get(port)])
    return named, allowed_at, None


def advance(reference, design, cycle, held, differing):
    """Applies both traces' changes at a cycle to the held port values and the set of ports that
    differ."""
    changed = set()
    for side, trace in enumerate((reference, design)):
        values = trace.get(cycle, ("", {}))[1]
        held[side].update(values)
        changed |= values.keys()
    for port in changed:
        if held[0].get(port) != held[1].get(port):
            differing.add(port)
        else:
            differing.discard(port)


def failure_lines(reference_log, design_log, top, bench_files):
    """The lines that the design's log adds to the reference's and that are not the bench's own
    failure reports: its check lines (ERROR and a space), its BENCH FAIL line and the simulator's
    report of the bench's $error, which names a bench file, with its time and scope line."""
    report = re.compile(r"^ERROR: (" + "|".join(re.escape(path) for path in bench_files) + r"):\d+: ")
    scope = re.compile(rf"^\s+Time: .*Scope: {re.escape(top)}\b")
    added = [line[2:] for line in difflib.ndiff(reference_log.splitlines(), design_log.splitlines())
             if line.startswith("+ ")]
    return [line for line in added if not (line.startswith("ERROR ") or line.startswith("BENCH FAIL ")
                                           or report.match(line) or scope.match(line))]


def compare_clk(reference, design, ports, hclk_times, allowed_at, named):
    """The change points of the clk traces. s_ahb_hrdata is an hclk register, so at a clk edge it holds
    what it held after the last hclk edge at or before it, and it may differ there only as it did in
    that hclk cycle. Returns the first other difference or None."""
    held = ({}, {})
    differing = set()
    times = [time for time, _ in hclk_times]
    for cycle in sorted(reference.keys() | design.keys()):
        advance(reference, design, cycle, held, differing)
        if not differing:
            continue
        time = (reference.get(cycle) or design.get(cycle))[0]
        if differing == {READ_DATA}:
            index = bisect.bisect_right(times, float(time)) - 1
            found = allowed_at.get(hclk_times[index][1]) if index >= 0 else None
            if found and found[0] == (held[0][READ_DATA], held[1][READ_DATA]):
                named[found[1]]["clk"] += 1
                continue
        return cycle, time, [(port, held[0].get(port), held[1].get(port)) for port in ports if port in differing]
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
    parser.add_argument("--new-bit", metavar="NAME:OFFSET:BIT", type=new_bit, action="append", default=[],
                        help="a register bit that the design has and the reference reads as 0; may be given "
                             "more than once. The runs then take +keep_going, so that the reference's bench runs "
                             "to its end on the design where it checks the old read mask.")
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
            runs += [(run_name(top, plusargs, named_by_top), top, plusargs, lists, bench["files"])
                     for plusargs in bench["plusargs"]]

    # RUNS
    def run(name, top, plusargs, filelist):
        side = filelist.parent
        trace = side / f"{name}.trace"
        trace.unlink(missing_ok=True)
        more = " +keep_going" if args.new_bit else ""
        text, status = simulate(args.sim, filelist, top, f"{plusargs}{more} +port_trace={trace}", args.timeout)
        (side / f"{name}.log").write_text(text)
        passed = status == 0 and PASS_LINE.search(text) is not None
        return passed, status, read_trace(trace), text

    with ThreadPoolExecutor(max_workers=args.jobs) as pool:
        results = [[pool.submit(run, name, top, plusargs, filelist) for filelist in lists]
                   for name, top, plusargs, lists, _ in runs]

    # COMPARISON
    failed = 0
    named_runs = 0
    for (name, top, plusargs, lists, bench_files), futures in zip(runs, results):
        outcome = [future.result() for future in futures]
        problems = []
        for side, (passed, status, (changes, lengths), _) in zip(("reference", "design"), outcome):
            if changes is None or not lengths or not all(lengths.values()):
                problems.append(f"{side} wrote no complete trace")
        traces = [trace for _, _, trace, _ in outcome]
        differences = []
        named = {}
        if all(changes is not None and lengths for changes, lengths in traces):
            if traces[0][1] != traces[1][1]:
                problems.append("trace lengths differ: " + ", ".join(
                    f"{side} {lengths['c']} clk and {lengths['h']} hclk cycles"
                    for side, (_, lengths) in zip(("reference", "design"), traces)))
            hclk = [changes["h"] for changes, _ in traces]
            named, allowed_at, found = compare_hclk(hclk[0], hclk[1], min(traces[0][1]["h"], traces[1][1]["h"]),
                                                    names, args.new_bit)
            if found:
                differences.append((float(found[1] or "inf"), "hclk", found))
            hclk_times = sorted((float(trace.get(cycle)[0]), cycle) for trace in hclk for cycle in trace)
            found = compare_clk(traces[0][0]["c"], traces[1][0]["c"], names, hclk_times, allowed_at, named)
            if found:
                differences.append((float(found[1]), "clk", found))

        # A design that differs only in named reads may fail the reference's check of the old read
        # mask, and only there, because the bench sees nothing but the ports.
        if not outcome[0][0]:
            problems.append(f"reference did not end with BENCH PASS (exit {outcome[0][1]})")
        if not outcome[1][0]:
            errors = [line for line in outcome[1][3].splitlines() if line.startswith("ERROR ")]
            others = failure_lines(outcome[0][3], outcome[1][3], top, bench_files)
            if named and not differences and not problems and not others \
                    and re.search(r"^BENCH FAIL\b", outcome[1][3], re.M):
                print(f"note: {top} {plusargs}: the design ends with BENCH FAIL on the reference's bench, "
                      f"{len(errors)} ERROR lines, the first: {errors[0] if errors else 'none'}")
            else:
                problems.append(f"design did not end with BENCH PASS (exit {outcome[1][1]})"
                                + (f", with lines other than the bench's checks: {others[0]}" if others else ""))

        if problems or differences:
            failed += 1
            if not differences and traces[0][1] and traces[0][1] == traces[1][1]:
                problems.append(f"traces identical over {traces[0][1]['c']} clk and {traces[0][1]['h']} hclk cycles"
                                + (f" apart from {len(named)} named reads" if named else ""))
            print(f"FAIL {top} {plusargs}: " + "; ".join(problems or ["traces differ"]))
            for _, clock_name, (cycle, found_time, ports) in sorted(differences):
                print(f"  first difference at {clock_name} cycle {difference_text(cycle, found_time, ports)}")
        else:
            lengths = traces[0][1]
            if named:
                named_runs += 1
                print(f"PASS {top} {plusargs}: identical over {lengths['c']} clk and {lengths['h']} hclk cycles "
                      f"apart from {len(named)} named reads")
            else:
                print(f"PASS {top} {plusargs}: identical over {lengths['c']} clk and {lengths['h']} hclk cycles")
        for load, entry in sorted(named.items()):
            value_a, value_b = entry["values"]
            bits = ", ".join(f"{register} ({offset:#05x}) bit {bit}, set by the write that ended at hclk cycle {write}"
                             for (register, offset, bit), write in zip(entry["found"], entry["writes"]))
            when = f" ({float(entry['time']):.3f} ns)" if entry["time"] is not None else ""
            print(f"  named difference at hclk cycle {entry['first']}{when} to "
                  f"{entry['last']}, and at {entry['clk']} clk change points: {READ_DATA} {value_a} against {value_b}, "
                  f"the read loaded at hclk cycle {load} of {bits}, which the reference reads as 0")

    print(f"port compare of {args.design} against {args.reference}: {len(runs) - failed} runs identical"
          + (f" ({named_runs} apart from named reads)" if args.new_bit else "") + f", {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
