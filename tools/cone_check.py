"""Compares two cone modules output by output with the equivalence checker."""
import argparse
import json
import shutil
import subprocess
import sys
from pathlib import Path


class CheckError(Exception):
    pass


def quoted(names):
    return "[" + ", ".join(f"'{name}'" for name in names) + "]"


def run(args):
    # The checker refuses paths through links and inputs in its own folder
    work = Path(args.work).resolve()
    shutil.rmtree(work / "in", ignore_errors=True)
    for name in ("job.yaml", "run.log", "report.json", "eqcheck.log"):
        (work / name).unlink(missing_ok=True)
    (work / "in").mkdir(parents=True)
    shutil.copyfile(args.gold, work / "in" / "gold.v")
    shutil.copyfile(args.gate, work / "in" / "gate.v")

    # JOB
    # Search by points goes on after the first difference and lists every output that differs
    # or stays open. The default search stops at the first one.
    job = ["input_paths: ['in/gold.v', 'in/gate.v']",
           f"verilog_design1_top: '{args.gold_top}'",
           f"verilog_design2_top: '{args.gate_top}'",
           f"liberty_files: {quoted(args.lib)}",
           "registers: paired",
           "search: points",
           f"threads: {args.threads}",
           f"budget_wall_s: {args.wall}",
           "report_json: 'report.json'",
           "log_file: 'eqcheck.log'"]
    (work / "job.yaml").write_text("\n".join(job) + "\n")
    with open(work / "run.log", "w") as log:
        try:
            status = subprocess.run([args.checker, "--config", "job.yaml"], cwd=work, stdout=log,
                                    stderr=subprocess.STDOUT).returncode
        except OSError as error:
            raise CheckError(f"the checker did not start: {error}")
    verdict = [line.split("[eqcheck] ", 1)[-1] for line in (work / "run.log").read_text().splitlines() if "Verdict" in line]
    if not (work / "report.json").exists():
        raise CheckError(f"exit {status}, no report: {' '.join(verdict) or 'no verdict'}")
    report = json.loads((work / "report.json").read_text())

    # COMPARE POINTS
    counts = [design["compare_points"] for design in report["designs"]]
    if len(counts) != 2:
        raise CheckError(f"{len(counts)} designs in the report")
    for design in counts:
        left_out = {key: value for key, value in design["skipped"].items() if value}
        if design["one_sided"] or design["open"] or design["broken"] or left_out or design["common"] != design["collected"]:
            raise CheckError(f"outputs not paired by name: {json.dumps(design)}")
    compared = counts[0]["common"]
    if counts[1]["common"] != compared:
        raise CheckError(f"{compared} and {counts[1]['common']} outputs")

    # VERDICT
    # Exit 0 proves every output; exit 2 with points left lists those that differ and those that
    # stay open. Anything else is no result.
    differs, open_points = [], []
    if status == 0 and report["verdict"] == "EQUIVALENT":
        pass
    elif status == 2 and [reason["code"] for reason in report["reasons"]] == ["points-left"]:
        reason = report["reasons"][0]
        if reason["objects_count"] != len(reason["objects"]):
            raise CheckError(f"{reason['objects_count']} points left, {len(reason['objects'])} listed")
        for item in reason["objects"]:
            words = item.split()
            if len(words) == 2 and words[0] == "differs":
                differs.append(words[1])
            elif len(words) == 2 and words[0] == "open":
                open_points.append(words[1])
            else:
                raise CheckError(f"unparsed point: {item}")
    else:
        raise CheckError(f"exit {status}: {' '.join(verdict) or report.get('why', 'no verdict')}")
    if open_points:
        raise CheckError(f"{len(open_points)} outputs undecided, such as {open_points[0]}")
    return compared, differs


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--checker", required=True, help="command of the equivalence checker")
    parser.add_argument("--gold", required=True)
    parser.add_argument("--gold-top", required=True)
    parser.add_argument("--gate", required=True)
    parser.add_argument("--gate-top", required=True)
    parser.add_argument("--lib", action="append", required=True, help="Liberty file, once per file")
    parser.add_argument("--work", required=True, help="folder of the run, emptied first")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--wall", type=int, default=600, help="wall-time budget in seconds")
    args = parser.parse_args()
    # A budget of 0 would let the checker run without a limit
    if args.wall < 1:
        parser.error("--wall must be at least 1 s")
    try:
        compared, differs = run(args)
    except (KeyError, TypeError, ValueError) as error:
        print(f"cone_check: unread report: {error!r}", file=sys.stderr)
        sys.exit(1)
    except CheckError as error:
        print(f"cone_check: {error}", file=sys.stderr)
        sys.exit(1)
    print(f"compared {compared}")
    for name in sorted(differs):
        print(f"differs {name}")


if __name__ == "__main__":
    main()
