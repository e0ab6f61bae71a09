#!/usr/bin/env python3
"""Power of a sign-off run by unit and by kind, from its instance table and its activity."""
import argparse
import json
import re
import sys
from pathlib import Path

import level_vars

# UNITS
# The first pattern that matches an instance name decides its unit. Clock tree buffers carry
# the name of the net they drive, so a gated branch counts with the unit of its gate.
UNITS = [
    ("fetch buffer", r"u_fetch_buffer\.|u_fetch_buffer_"),
    ("fetch", r"u_fetch\.|u_fetch_"),
    ("unpack and dequantizer", r"u_recon\.(unpack|dequant|reader)|u_recon_(unpack|dequant|reader)"),
    ("transform", r"u_recon\.transform|u_recon_transform"),
    ("unpack and dequantizer", r"u_recon\.|u_recon_"),
    ("line stores and seam", r"window\.(line_store_access|seam_store)|window_(line_store_access|seam_store)"),
    ("window banks", r"u_stencil_engine\.window|u_stencil_engine_window"),
    ("stencil lanes", r"u_stencil_engine\.stencil\.|u_stencil_engine_stencil_gen|u_stencil_engine_stencil__"),
    ("stream out", r"u_stencil_engine\.(stream_out|out_fifo)|u_stencil_engine_(stream_out|out_fifo)"),
    ("control", r"u_control|u_reset_sync|stencil_ctrl|tile_scheduler|u_stencil_engine\.|u_stencil_engine_"),
    ("spare cells", r"^spare_"),
    ("clock trunk", r"^clkbuf_\d+_clk|^clkbuf_\d+_\d+_+(f_)?clk|^clkbuf_\d+_\d+_\d+_clk"),
]
# Cells that the layout added (repair buffers, hold cells, leaf buffers of the free-running
# clock) take the unit that most of the cells on their nets have.
VOTE_ROUNDS = 20

# KINDS
CLOCK_TREE = re.compile(r"^clkbuf_|^clkload|^sram_clock_buffer_")
REGISTER = re.compile(r"^(DFF|SDF|ASYNC|DHL|DLL)")
CLOCK_GATE = re.compile(r"^ICG")
MACRO = re.compile(r"^fakeram")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
KINDS = ["clock tree", "clock gates", "register internal", "register switching",
         "combinational internal", "combinational switching", "leakage", "macro access", "macro figure"]

# USEFUL CYCLES
# Signals whose share of high cycles gives a unit's cycles of work in a 512-cycle tile. Scan
# flops have only QN, so those count low cycles. The shares of a unit's signals are averaged,
# or added where each signal covers its own part of the work.
TILE_CYCLES = 512
WORK_SIGNALS = [
    ("fetch", ["m_axi_rvalid"], False, "mean", "read data beats offered (RVALID)"),
    ("fetch buffer", ["u_fetch_buffer.memory.ce_in"], False, "mean", "SRAM enabled"),
    ("unpack and dequantizer", [r"u_recon.unpack.data_valid$_SDFF_PP0_.QN"], True, "mean",
     "unpacked block valid"),
    ("transform", [f"u_stencil_engine.window.gen_bank[{b}].bank.memory.we_in" for b in range(8)], False, "sum",
     "row words written into the banks"),
    ("window banks", [f"u_stencil_engine.window.gen_bank[{b}].bank.memory.ce_in" for b in range(8)], False,
     "mean", "SRAM enabled, mean of eight banks"),
    ("stencil lanes", [f"u_stencil_engine.stencil.gen_lane[{lane}].lane.stage_valid[0]$_SDFF_PP0_.QN"
                       for lane in range(4)], True, "mean", "first lane stage valid, mean of four lanes"),
    ("stream out", ["m_axis_tvalid"], False, "mean", "stream beat offered (TVALID)"),
]


def read_activity(path):
    activity = {}
    pattern = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')
    with open(path) as handle:
        for line in handle:
            found = pattern.match(line.rstrip("\n"))
            if found:
                activity[found.group(1).replace("\\", "")] = float(found.group(3))
    if not activity:
        raise SystemExit(f"power_breakdown: no activity lines in {path}")
    return activity


def read_def_nets(path):
    """Instances on each net of a DEF, without the block's pins."""
    nets = []
    with open(path) as handle:
        text = handle.read()
    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.S | re.M)
    if not section:
        raise SystemExit(f"power_breakdown: no NETS section in {path}")
    for body in section.group(1).split(";"):
        body = body.split("+", 1)[0]
        members = [name.replace("\\", "") for name, _ in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", body)]
        if members:
            nets.append(members)
    return nets


def vote_units(units, nets):
    """Give each instance without a unit the commonest unit among its nets' other instances."""
    neighbours = {}
    for members in nets:
        if len(members) > 64:
            continue
        for member in members:
            if units.get(member, "") is None:
                neighbours.setdefault(member, []).extend(members)
    for _ in range(VOTE_ROUNDS):
        settled = {}
        for name, members in neighbours.items():
            if units[name] is not None:
                continue
            counts = {}
            for member in members:
                unit = units.get(member)
                if member != name and unit not in (None, "clock trunk"):
                    counts[unit] = counts.get(unit, 0) + 1
            if counts:
                settled[name] = max(sorted(counts), key=counts.get)
        if not settled:
            break
        units.update(settled)

    # Buffers of constant outputs have only a block pin beside them, and their tie cells only them.
    for name, members in neighbours.items():
        if units[name] is None and "PIN" in members:
            units[name] = "ports"
    for name, members in neighbours.items():
        if units[name] is None and any(units.get(member) == "ports" for member in members):
            units[name] = "ports"


def unit_of(name):
    for unit, pattern in UNITS:
        if re.search(pattern, name):
            return unit
    return None


def main():
    parser = argparse.ArgumentParser()
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--run", help="output folder of a sign-off run with the power check")
    source.add_argument("--estimate", help="output folder of flow/power_estimate.tcl, with --activity")
    parser.add_argument("--activity", help="the workload activity that the estimate used")
    parser.add_argument("--def", dest="def_file", required=True, help="the DEF that the run judged")
    parser.add_argument("--config", required=True, help="the run's sign-off configuration")
    parser.add_argument("--out", help="write the tables here as well")
    args = parser.parse_args()
    run = Path(args.run or args.estimate)
    if args.estimate and not args.activity:
        raise SystemExit("power_breakdown: an estimate needs --activity")
    activity_file = Path(args.activity) if args.estimate else run / "activity" / "activity.tcl"
    instance_file = run / "instances.tsv" if args.estimate else run / "power" / "instances.tsv"

    # FIXED MACRO FIGURES
    macro_mw = level_vars.macro_power(args.config)
    if not macro_mw:
        raise SystemExit(f"power_breakdown: no power.macro_mw in {args.config} or its includes")

    # INSTANCES
    instances = []
    with open(instance_file) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            raise SystemExit(f"power_breakdown: unexpected header {header}")
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                raise SystemExit(f"power_breakdown: unparsed line {line!r}")
            name, cell = fields[0], fields[1]
            values = [float(value) * 1e3 for value in fields[2:]]
            if PHYSICAL.match(cell):
                if values[3] != 0.0:
                    raise SystemExit(f"power_breakdown: physical cell {name} draws {values[3]} mW")
                continue
            instances.append((name, cell, values))
    units = {name: unit_of(name) for name, _, _ in instances}
    vote_units(units, read_def_nets(args.def_file))
    unmatched = [name for name, unit in units.items() if unit is None]

    if unmatched:
        raise SystemExit(f"power_breakdown: {len(unmatched)} instances in no unit, such as {unmatched[:5]}")

    table = {}
    for name, cell, (internal, switching, leakage, total) in instances:
        unit = units[name]
        kinds = dict.fromkeys(KINDS, 0.0)
        kinds["leakage"] = leakage
        if MACRO.match(cell):
            kinds["macro access"] = internal + switching
            if cell not in macro_mw:
                raise SystemExit(f"power_breakdown: no fixed figure for macro {cell}")
            kinds["macro figure"] = macro_mw[cell]
        elif CLOCK_TREE.match(name):
            kinds["clock tree"] = internal + switching
        elif CLOCK_GATE.match(cell):
            kinds["clock gates"] = internal + switching
        elif REGISTER.match(cell):
            kinds["register internal"] = internal
            kinds["register switching"] = switching
        else:
            kinds["combinational internal"] = internal
            kinds["combinational switching"] = switching
        unit_row = table.setdefault(unit, dict.fromkeys(KINDS, 0.0))
        for kind, value in kinds.items():
            unit_row[kind] += value

    # TOTAL AGAINST THE SIGN-OFF'S FIGURE
    total = sum(sum(row.values()) for row in table.values())
    if args.estimate:
        figures = {"power_mw": total}
    else:
        figures = json.loads((run / "report.json").read_text()).get("figures", {})
    if "power_mw" not in figures:
        raise SystemExit(f"power_breakdown: no power_mw in {run / 'report.json'}")
    if abs(total - figures["power_mw"]) > 0.01:
        raise SystemExit(f"power_breakdown: units sum to {total:.3f} mW, the sign-off's power_mw is "
                         f"{figures['power_mw']:.3f}")

    # USEFUL CYCLES
    # The line stores are counted from the netlist: two up to release 1.4, four in the wide level.
    activity = read_activity(activity_file)
    stores = sorted(name for name, cell, _ in instances if cell == "fakeram7_256x256")
    if not stores:
        raise SystemExit("power_breakdown: no line store among the instances")
    store_enables = [f"{name}.ce_in" for name in stores]
    work_signals = WORK_SIGNALS + [("line stores and seam", store_enables, False, "mean",
                                    f"SRAM enabled, mean of {len(stores)} stores")]
    work = {}
    for unit, signals, low, combine, meaning in work_signals:
        missing = [signal for signal in signals if signal not in activity]
        if missing:
            raise SystemExit(f"power_breakdown: no activity for {missing[0]}")
        duty = sum(activity[signal] for signal in signals) / (len(signals) if combine == "mean" else 1)
        work[unit] = (TILE_CYCLES * (1.0 - duty if low else duty), meaning)

    # TABLES
    kind = "estimate" if args.estimate else "sign-off run"
    lines = [f"Power by unit in mW, {kind} {run} (power_mw {figures['power_mw']:.2f})", ""]
    short = ["tree", "gates", "reg int", "reg sw", "comb int", "comb sw", "leak", "ram acc", "ram fig"]
    lines.append(f"{'unit':24}" + "".join(f"{name:>9}" for name in short) + f"{'total':>9}  work in 512 cycles")
    order = sorted(table, key=lambda unit: -sum(table[unit].values()))
    for unit in order:
        row = table[unit]
        cycles = f"{work[unit][0]:5.0f} ({work[unit][1]})" if unit in work else "every cycle" if unit == "control" else "-"
        lines.append(f"{unit:24}" + "".join(f"{row[kind]:9.2f}" for kind in KINDS) + f"{sum(row.values()):9.2f}  {cycles}")
    sums = {kind: sum(table[unit][kind] for unit in table) for kind in KINDS}
    lines.append(f"{'total':24}" + "".join(f"{sums[kind]:9.2f}" for kind in KINDS) + f"{total:9.2f}")
    lines.append("")

    # MACROS ONE BY ONE
    lines.append(f"{'macro':70}{'ram acc':>9}{'ram fig':>9}{'leak':>9}  enabled in 512 cycles")
    for name, cell, (internal, switching, leakage, _) in sorted(instances):
        if MACRO.match(cell):
            enable = f"{name}.ce_in"
            if enable not in activity:
                raise SystemExit(f"power_breakdown: no activity for {enable}")
            lines.append(f"{name:70}{internal + switching:9.2f}{macro_mw[cell]:9.2f}{leakage:9.3f}  "
                         f"{TILE_CYCLES * activity[enable]:5.0f}")
    lines.append("")
    lines.append(("Figures: " if args.estimate else "Sign-off figures: ") + ", ".join(f"{key} {value:.2f}" for key, value in sorted(figures.items())
                                                  if key.endswith("_mw")))
    text = "\n".join(lines) + "\n"
    sys.stdout.write(text)
    if args.out:
        Path(args.out).write_text(text)


if __name__ == "__main__":
    main()
