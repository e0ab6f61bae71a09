#!/usr/bin/env python3
"""Print a table of the sign-off figures of two runs, for a release record."""
import argparse
import json
import sys

# Figure, label, unit scale and format
ROWS = [
    ("period_clk_ns", "clk period", 1000.0, "{:.0f} ps"),
    ("setup_slack_func_SS_ns", "setup slack, func, SS", 1000.0, "{:+.1f} ps"),
    ("setup_slack_func_TT_ns", "setup slack, func, TT", 1000.0, "{:+.1f} ps"),
    ("setup_slack_func_FF_ns", "setup slack, func, FF", 1000.0, "{:+.1f} ps"),
    ("setup_slack_shift_SS_ns", "setup slack, shift, SS", 1000.0, "{:+.1f} ps"),
    ("hold_slack_func_SS_ns", "hold slack, func, SS", 1000.0, "{:+.1f} ps"),
    ("hold_slack_func_TT_ns", "hold slack, func, TT", 1000.0, "{:+.1f} ps"),
    ("hold_slack_func_FF_ns", "hold slack, func, FF", 1000.0, "{:+.1f} ps"),
    ("synth_cells", "cells after synthesis", 1.0, "{:,.0f}"),
    ("registers", "registers", 1.0, "{:,.0f}"),
    ("placed_cells", "placed cells", 1.0, "{:,.0f}"),
    ("cell_area_um2", "cell area", 1.0, "{:,.1f} um2"),
    ("utilisation_pct", "utilization with macros", 1.0, "{:.1f}%"),
    ("power_mw", "power at the workload", 1.0, "{:.2f} mW"),
    ("internal_power_mw", "internal power", 1.0, "{:.2f} mW"),
    ("switching_power_mw", "switching power", 1.0, "{:.2f} mW"),
    ("leakage_power_mw", "leakage power", 1.0, "{:.2f} mW"),
    ("clock_power_mw", "clock network power", 1.0, "{:.2f} mW"),
    ("ir_drop_pct", "static IR drop", 1.0, "{:.2f}%"),
    ("clock_latency_ns", "clk insertion, SS", 1000.0, "{:.1f} ps"),
    ("clock_skew_ns", "clk skew", 1000.0, "{:.1f} ps"),
    ("port_skew_ns", "port skew", 1000.0, "{:.1f} ps"),
    ("bench_tile_cycles", "cycles a tile", 1.0, "{:.0f}"),
]


def figures(path):
    with open(path) as handle:
        report = json.load(handle)
    return report["verdict"], report["figures"]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--before", required=True, help="report.json of the first run")
    parser.add_argument("--after", required=True, help="report.json of the second run")
    parser.add_argument("--names", nargs=2, default=["before", "after"])
    args = parser.parse_args()

    verdicts = []
    columns = []
    for path in (args.before, args.after):
        verdict, values = figures(path)
        verdicts.append(verdict)
        columns.append(values)

    print(f'   "Figure", "{args.names[0]}", "{args.names[1]}"')
    missing = []
    for key, label, scale, form in ROWS:
        cells = []
        for values in columns:
            if key not in values:
                missing.append(key)
                cells.append("")
            else:
                cells.append(form.format(values[key] * scale))
        print(f'   "{label}", "{cells[0]}", "{cells[1]}"')
    print(f"verdicts: {verdicts[0]}, {verdicts[1]}", file=sys.stderr)
    if missing:
        sys.exit(f"figures missing from a report: {', '.join(sorted(set(missing)))}")


if __name__ == "__main__":
    main()
