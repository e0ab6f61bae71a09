#!/usr/bin/env python3
"""Runs every bench run of the design description, or the added benches of a sign-off
configuration, on the RTL with the internal scoreboards bound in."""

import argparse
import json
import re
import sys
import time
from pathlib import Path

from bench_runs import MODELS, PASS_LINE, benches, missing_files, model_files, run_name, simulate

PROBE_LINE = re.compile(r"^probes: (\d+) bank writes, (\d+) bank reads, write buffer up to (\d+) words, "
                        r"(\d+) rows checked$", re.M)
WAIT_LINE = re.compile(r"^probes: longest write-buffer wait (\d+) cycles, (\d+) words over (\d+) cycles(.*)$", re.M)
LOCKED_TOP = "monviso_tb"

# The wait of every word is read from the write buffer's own counter in the cycle in which a port
# writes it, so the figure counts the cycles the word was passed over. The counter stops at 15.
WAIT_PROBE = """`timescale 1ns / 1ps
module write_buffer_wait_probe;
  localparam int OLD_LIMIT = 10;          // the 1.0 assertion's bound

  logic       clk;
  logic       engine_reset;
  logic [7:0] valid;
  logic [7:0] written;

  assign clk = BENCH_TOP.clk;
  assign engine_reset = BENCH_TOP.dut.u_stencil_engine.rst;
  assign valid = BUFFER.valid;
  assign written = BUFFER.pick0 | BUFFER.pick1;

  int longest = -1;
  int over_limit = 0;
  string place = "";

  always @(posedge clk) begin
    if (!engine_reset) begin
      for (int i = 0; i < 8; i++) begin
        if (valid[i] && written[i]) begin
          int cycles;
          cycles = int'(BUFFER.wait_cycles[i]);
          if (cycles > OLD_LIMIT) over_limit++;
          if (cycles > longest) begin
            longest = cycles;
            place = $sformatf(", bank %0d at %0.1f ns, stencil at tile (%0d, %0d) row %0d beat %0d",
                              $clog2(BUFFER.bank_onehot[i]), $realtime, CONTROL.tile_x, CONTROL.tile_y,
                              CONTROL.row, CONTROL.beat);
          end
        end
      end
    end
  end

  final $display("probes: longest write-buffer wait %0d cycles, %0d words over %0d cycles%s", longest, over_limit,
                 OLD_LIMIT, place);
endmodule

bind BENCH_TOP write_buffer_wait_probe wait_probe ();
"""


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--probes", default="tb/monviso_probes.sv")
    parser.add_argument("--models", nargs="+", default=MODELS)
    parser.add_argument("--sim", required=True, help="simulator command with {filelist} and {top}")
    parser.add_argument("--out", required=True)
    parser.add_argument("--timeout", type=int, default=600, help="seconds for each run")
    parser.add_argument("--extra-bench", metavar="CONFIG",
                        help="run the added benches of this sign-off configuration instead of the design's bench")
    parser.add_argument("--plusargs", action="append",
                        help="a run to make instead of the configured ones (may be given more than once)")
    args = parser.parse_args()

    # BENCHES
    design = json.loads(Path(args.design).read_text())
    runs = benches(design, args.extra_bench)
    if not runs:
        print(f"FAIL {args.extra_bench or args.design} gives no bench top, files or runs")
        return 1
    models = model_files(args.models)
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)

    # RUNS
    failed = 0
    count = 0
    longest = (-1, "")
    for bench in runs:
        top = bench["top"]
        files = models + design["files"] + bench["files"]
        missing = missing_files(files + [args.probes])
        if missing or not models:
            print(f"FAIL missing files: {', '.join(missing) or 'no model files'}")
            return 1

        # The scoreboards name the locked bench's top, so another bench gets a copy bound to its own.
        probes = args.probes
        if top != LOCKED_TOP:
            probes = out / f"{top}_probes.sv"
            probes.write_text(Path(args.probes).read_text().replace(LOCKED_TOP, top))
        wait_probe = out / f"{top}_wait_probe.sv"
        wait_probe.write_text(WAIT_PROBE.replace("BUFFER", f"{top}.dut.u_stencil_engine.window.write_buffer")
                              .replace("CONTROL", f"{top}.dut.u_stencil_engine.stencil_ctrl").replace("BENCH_TOP", top))
        filelist = out / f"{top}.f"
        filelist.write_text("\n".join(files + [str(probes), str(wait_probe)]) + "\n")

        for plusargs in args.plusargs or bench["plusargs"]:
            count += 1
            name = run_name(top, plusargs, bool(args.extra_bench))
            start = time.time()
            text, status = simulate(args.sim, filelist, top, plusargs, args.timeout)
            (out / f"{name}.log").write_text(text)
            probe_lines = PROBE_LINE.findall(text)
            waits = WAIT_LINE.findall(text)
            wait_text = f", longest write-buffer wait {waits[0][0]}" if waits else ""
            if waits and int(waits[0][0]) > longest[0]:
                longest = (int(waits[0][0]), f"{top} {plusargs}: {waits[0][1]} words over {waits[0][2]} cycles"
                                             f"{waits[0][3]}")
            if status == 0 and PASS_LINE.search(text) and len(probe_lines) == 1 and int(probe_lines[0][0]) > 0:
                writes, reads, deepest, rows = probe_lines[0]
                print(f"PASS {plusargs}: {writes} bank writes, {reads} reads, buffer up to {deepest} words, "
                      f"{rows} rows checked{wait_text}, {time.time() - start:.0f} s")
            else:
                failed += 1
                errors = [line for line in text.splitlines()
                          if "probe:" in line or "FAIL" in line or "Error" in line or "ERROR" in line]
                print(f"FAIL {plusargs}: exit {status}, {len(probe_lines)} probe summaries{wait_text}, "
                      f"see {out / (name + '.log')}")
                for line in errors[:5]:
                    print(f"  {line}")

    print(f"bench with probes: {count - failed} passed, {failed} failed")
    if longest[0] >= 0:
        print(f"longest write-buffer wait {longest[0]} cycles in {longest[1]}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
