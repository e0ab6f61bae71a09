#!/usr/bin/env python3
"""Runs every bench run of the design description on the RTL with the internal scoreboards bound in."""

import argparse
import glob
import json
import re
import shlex
import subprocess
import sys
import time
from pathlib import Path

PASS_LINE = re.compile(r"^BENCH PASS\b", re.M)
PROBE_LINE = re.compile(r"^probes: (\d+) bank writes, (\d+) bank reads, write buffer up to (\d+) words, "
                        r"(\d+) rows checked$", re.M)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--probes", default="tb/monviso_probes.sv")
    parser.add_argument("--models", nargs="+", default=["tb/macros/*.sv", "tb/cells/*.sv"])
    parser.add_argument("--sim", required=True, help="simulator command with {filelist} and {top}")
    parser.add_argument("--out", required=True)
    parser.add_argument("--timeout", type=int, default=600, help="seconds for each run")
    args = parser.parse_args()

    # FILE LIST
    design = json.loads(Path(args.design).read_text())
    bench = design.get("bench") or {}
    runs = bench.get("plusargs") or []
    if not runs or not bench.get("files") or not bench.get("top"):
        print(f"FAIL {args.design} gives no bench top, files or runs")
        return 1
    models = sorted({path for pattern in args.models for path in glob.glob(pattern)})
    files = models + design["files"] + bench["files"] + [args.probes]
    missing = [path for path in files if not Path(path).is_file()]
    if missing or not models:
        print(f"FAIL missing files: {', '.join(missing) or 'no model files'}")
        return 1
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    filelist = out / "files.f"
    filelist.write_text("\n".join(files) + "\n")

    # RUNS
    failed = 0
    for plusargs in runs:
        name = re.sub(r"\W+", "_", plusargs).strip("_")
        command = shlex.split(args.sim.format(filelist=filelist, top=bench["top"])) + shlex.split(plusargs)
        start = time.time()
        try:
            result = subprocess.run(command, capture_output=True, text=True, timeout=args.timeout)
            text = result.stdout + result.stderr
            status = result.returncode
        except subprocess.TimeoutExpired:
            text, status = "", "timeout"
        (out / f"{name}.log").write_text(text)
        probes = PROBE_LINE.findall(text)
        if status == 0 and PASS_LINE.search(text) and len(probes) == 1 and int(probes[0][0]) > 0:
            writes, reads, deepest, rows = probes[0]
            print(f"PASS {plusargs}: {writes} bank writes, {reads} reads, buffer up to {deepest} words, "
                  f"{rows} rows checked, {time.time() - start:.0f} s")
        else:
            failed += 1
            errors = [line for line in text.splitlines() if "probe:" in line or "FAIL" in line or "Error" in line]
            print(f"FAIL {plusargs}: exit {status}, {len(probes)} probe summaries, see {out / (name + '.log')}")
            for line in errors[:5]:
                print(f"  {line}")

    print(f"bench with probes: {len(runs) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
