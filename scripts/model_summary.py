#!/usr/bin/env python3
"""Summarises the block's Liberty timing models by port group, for the integration notes.

For each model it prints the clock pins' loads, largest transitions, minimum periods and clock
tree paths, then each port group's setup and hold arcs (inputs) and clock-to-output arcs
(outputs). A table value is read at its first index: 0 ps transition and, for a delay, the
smallest load of the table. Rise and fall are pooled, and a group gives the range over its bits.
"""

import argparse
import re
import sys

from check_views import CheckError, read_liberty

# Port groups in the order of the integration notes: name, ports (regular expressions)
GROUPS = [
    ("AXI inputs", r"m_axi_(arready|rdata|rresp|rvalid)(\[\d+\])?"),
    ("m_axis_tready", r"m_axis_tready"),
    ("AHB inputs and hresetn", r"(s_ahb_(haddr|hsel|hwrite|htrans|hsize|hburst|hprot|hwdata|hready|hmastlock)(\[\d+\])?|hresetn)"),
    ("rst_n", r"rst_n"),
    ("AXI AR outputs", r"m_axi_ar(valid|addr|id|len|size|burst|lock|cache|prot|qos)(\[\d+\])?"),
    ("m_axi_rready", r"m_axi_rready"),
    ("stream outputs", r"m_axis_t(valid|data|last|user)(\[\d+\])?"),
    ("AHB outputs and irq", r"(s_ahb_(hrdata|hreadyout|hresp)(\[\d+\])?|irq)"),
    ("scan inputs", r"scan_in(\[\d+\])?"),
    ("scan outputs", r"scan_out(\[\d+\])?"),
]


def first_value(table):
    """The table's first entry; check_views.read_liberty keeps a complex attribute's raw text."""
    values = table[2].get("values")
    if not values:
        raise ValueError(f"table {table[0]} without values")
    return float(values.split(",")[0].strip().strip('"'))


def pins(cell):
    for child in cell[3]:
        if child[0] == "pin":
            yield child
        elif child[0] == "bus":
            for sub in child[3]:
                if sub[0] == "pin":
                    yield sub


def summarise(path):
    library = read_liberty(path)
    cells = [child for child in library[3] if child[0] == "cell"]
    if len(cells) != 1:
        raise ValueError(f"{path}: {len(cells)} cells, expected 1")
    cell = cells[0]
    print(f"model {path}: cell {cell[1]}, area {cell[2].get('area')}")
    arcs = {}
    for pin in pins(cell):
        name = pin[1]
        direction = pin[2].get("direction")
        timings = [child for child in pin[3] if child[0] == "timing"]
        if pin[2].get("clock") == "true":
            line = [f"clock pin {name}: capacitance {float(pin[2]['capacitance']):.2f} fF, "
                    f"max_transition {float(pin[2].get('max_transition', 'nan')):.1f} ps"]
            for timing in timings:
                kind = timing[2].get("timing_type")
                tables = [t for t in timing[3] if t[0] in ("cell_rise", "cell_fall", "rise_constraint", "fall_constraint")]
                values = [first_value(t) for t in tables]
                if kind in ("minimum_period", "min_clock_tree_path", "max_clock_tree_path"):
                    line.append(f"{kind} {min(values):.1f} to {max(values):.1f} ps")
            print("  " + "; ".join(line))
            continue
        for timing in timings:
            kind = timing[2].get("timing_type", "combinational")
            related = timing[2].get("related_pin", "")
            if kind.startswith("setup"):
                arc = "setup"
            elif kind.startswith("hold"):
                arc = "hold"
            elif kind in ("rising_edge", "falling_edge"):
                arc = "clock to output"
            else:
                arc = kind
            tables = [t for t in timing[3] if t[0] in ("cell_rise", "cell_fall", "rise_constraint", "fall_constraint")]
            for table in tables:
                arcs.setdefault((name, arc, related), []).append(first_value(table))
        if not timings:
            arcs.setdefault((name, "no arc", ""), [])
    seen = set()
    for group, pattern in GROUPS:
        regex = re.compile(pattern + r"$")
        members = {key: values for key, values in arcs.items() if regex.match(key[0])}
        seen.update(members)
        kinds = sorted({key[1] for key in members})
        for kind in kinds:
            values = [v for key, vals in members.items() if key[1] == kind for v in vals]
            ports = sorted({key[0] for key in members if key[1] == kind})
            related = sorted({key[2] for key in members if key[1] == kind})
            if values:
                print(f"  {group:24s} {kind:16s} {len(ports):4d} pins  {min(values):8.1f} to {max(values):8.1f} ps"
                      f"  (related {', '.join(related)})")
            else:
                print(f"  {group:24s} {kind:16s} {len(ports):4d} pins")
    left = sorted({key[0] for key in arcs if key not in seen})
    if left:
        print(f"  ungrouped pins: {' '.join(left)}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("models", nargs="+")
    args = parser.parse_args()
    for path in args.models:
        try:
            summarise(path)
        except (OSError, ValueError, IndexError, CheckError) as error:
            print(f"FAIL {path}: {error}")
            return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
