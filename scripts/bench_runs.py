"""Bench runs on the RTL for the scripts that bind their own modules into the bench."""

import glob
import re
import shlex
import subprocess
import tomllib
from pathlib import Path

PASS_LINE = re.compile(r"^BENCH PASS\b", re.M)
MODELS = ["tb/macros/*.sv", "tb/cells/*.sv"]


def benches(design, extra_bench=None):
    """The design's bench, or the added benches of a sign-off configuration; an empty list when
    one of them lacks a top, files or runs."""
    if extra_bench:
        found = tomllib.loads(Path(extra_bench).read_text()).get("extra_bench") or []
    else:
        found = [design.get("bench") or {}]
    if not all(bench.get("plusargs") and bench.get("files") and bench.get("top") for bench in found):
        return []
    return found


def model_files(patterns=MODELS):
    return sorted({path for pattern in patterns for path in glob.glob(pattern)})


def missing_files(files):
    return [path for path in files if not Path(path).is_file()]


def run_name(top, plusargs, named_by_top):
    return re.sub(r"\W+", "_", f"{top} {plusargs}" if named_by_top else plusargs).strip("_")


def simulate(sim, filelist, top, plusargs, timeout):
    """Output and exit status of one run, the status "timeout" when it ran out of time."""
    command = shlex.split(sim.format(filelist=filelist, top=top)) + shlex.split(plusargs)
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=timeout)
    except subprocess.TimeoutExpired:
        return "", "timeout"
    return result.stdout + result.stderr, result.returncode
