#!/usr/bin/env python3
import argparse
import re
import shutil
import subprocess
import sys
import threading
import time
from pathlib import Path

parser = argparse.ArgumentParser(description="Run make steps in lanes side by side and count them.")
parser.add_argument("--head", required=True, help="word in front of every result line")
parser.add_argument("--logs", required=True, type=Path, help="folder of the step logs, emptied first")
parser.add_argument("--layout", default="", help="steps that build the layout")
parser.add_argument("--reads-layout", default="", help="steps that are not run once a layout step has failed")
parser.add_argument("--lane", dest="lanes", action="append", default=[], type=lambda words: (False, words.split()),
                    help="steps one after another, STEP:N with N sign-off threads; starts at once")
parser.add_argument("--then", dest="lanes", action="append", type=lambda words: (True, words.split()),
                    help="a lane that starts when the --lane before it has ended")
parser.add_argument("--no-open", action="store_true", help="count an open step as failed, as at a release")
parser.add_argument("--open-steps", default="", help="steps that may still end open with --no-open, because they "
                    "judge without the release bars what the release bars leave out")
parser.add_argument("make", nargs="+", help="the make command that runs one step")
args = parser.parse_args()

layout_steps = set(args.layout.split())
reads_layout = set(args.reads_layout.split())
open_steps = set(args.open_steps.split())
live = len(args.lanes) == 1
results = {}
output_lock = threading.Lock()


def say(text):
    with output_lock:
        sys.stdout.write(text)
        sys.stdout.flush()


def run_step(word):
    step, _, threads = word.partition(":")
    if step in reads_layout and any(results.get(layout, ("passed",))[0] != "passed" for layout in layout_steps):
        results[step] = ("not run", None)
        say(f"{args.head} {step}: not run, the layout failed\n")
        return
    log = args.logs / f"{step}.log"
    command = args.make + ([f"SIGNOFF_THREADS={threads}"] if threads else []) + [step]
    start = time.time()
    with open(log, "w") as out:
        if live:
            process = subprocess.Popen(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, close_fds=False,
                                       text=True, errors="replace")
            for line in process.stdout:
                out.write(line)
                say(line)
            status = process.wait()
        else:
            status = subprocess.run(command, stdout=out, stderr=subprocess.STDOUT, close_fds=False).returncode
    seconds = round(time.time() - start)
    text = log.read_text(errors="replace")

    # A sign-off run with open checks fails its step, but all that failed is on the pending list
    verdicts = re.findall(r"^SIGNOFF .*", text, re.M)
    open_verdict = bool(verdicts) and re.match(r"SIGNOFF (OPEN|PARTIAL .*[:;] open: )", verdicts[-1])
    if status == 0:
        result, shown, note = "passed", text, ""
    elif open_verdict and (not args.no_open or step in open_steps):
        result, shown, note = "open", text, ", all that failed is pending"
    elif open_verdict:
        result, shown, note = "failed", text, ", open checks, which a release does not allow"
    else:
        result, shown = "failed", "".join(text.splitlines(True)[-40:])
        note = f", log {log}" if live else f", the last lines of {log}"
    results[step] = (result, seconds)
    say(f"{args.head} {step}: {result} in {seconds} s{note}\n" + ("" if live else shown))


def run_lane(words, then_lanes):
    for word in words:
        run_step(word)
    threads = [threading.Thread(target=run_lane, args=(lane, [])) for lane in then_lanes]
    for thread in threads:
        thread.start()
    for thread in threads:
        thread.join()


# LANES
# A --then lane joins the --lane before it
groups = []
for then, words in args.lanes:
    if then and not groups:
        parser.error("--then needs a --lane before it")
    if then:
        groups[-1][1].append(words)
    else:
        groups.append((words, []))

shutil.rmtree(args.logs, ignore_errors=True)
args.logs.mkdir(parents=True)
begin = time.time()
lanes = [threading.Thread(target=run_lane, args=group) for group in groups]
for lane in lanes:
    lane.start()
for lane in lanes:
    lane.join()

# SUMMARY
counts = {"passed": 0, "open": 0, "failed": 0}
lines = []
for _, words in args.lanes:
    for word in words:
        step = word.partition(":")[0]
        result, seconds = results.get(step, ("no result", None))
        counts[result if result in counts else "failed"] += 1
        lines.append(f"{args.head} {step}: {result}" + (f" in {seconds} s" if seconds is not None else "") + "\n")
summary = "".join(lines) + f"{counts['passed']} passed, {counts['open']} open, {counts['failed']} failed, " \
    f"in {round(time.time() - begin)} s\n"
(args.logs / "summary.txt").write_text(summary)
say(f"{args.head} summary\n" + summary)
sys.exit(1 if counts["failed"] else 0)
