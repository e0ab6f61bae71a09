#!/usr/bin/env python3
"""Share of standard cells by threshold-voltage flavour in a gate netlist; fails when SLVT is over the limit."""

import argparse
import sys
from collections import Counter
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from cell_count import NetlistError, find_top, kind, leaf_counts, read_netlist  # noqa: E402

# ASAP7 cell names end in the flavour: _R (RVT), _L (LVT), _SL (SLVT), _SRAM.
FLAVOURS = {"R": "RVT", "L": "LVT", "SL": "SLVT", "SRAM": "SRAM"}


def flavour(cell):
    head, _, tag = cell.rpartition("_")
    if not head.endswith("_ASAP7_75t") or tag not in FLAVOURS:
        raise NetlistError(f"cell {cell} is neither a macro nor an ASAP7 standard cell")
    return FLAVOURS[tag]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", help="gate netlist, flat or hierarchical")
    parser.add_argument("--top", help="top module (default: the one module that nothing instantiates)")
    parser.add_argument("--max-slvt", type=float, default=32.0, help="largest SLVT share in percent (32)")
    arguments = parser.parse_args()

    try:
        modules = read_netlist(arguments.netlist)
        counts = leaf_counts(modules, find_top(modules, arguments.top), {})
        shares = Counter()
        for cell, number in counts.items():
            if kind(cell) in ("macro", "physical"):
                continue
            shares[flavour(cell)] += number
    except NetlistError as error:
        print(f"vt_share: {error}", file=sys.stderr)
        return 2
    total = sum(shares.values())
    if total == 0:
        print("vt_share: no standard cells in the netlist", file=sys.stderr)
        return 2

    print(f"{'flavour':<8}{'cells':>10}{'share':>9}")
    for name in FLAVOURS.values():
        print(f"{name:<8}{shares[name]:>10}{100.0 * shares[name] / total:>8.1f}%")
    print(f"{'total':<8}{total:>10}")
    slvt = 100.0 * shares["SLVT"] / total
    if slvt > arguments.max_slvt:
        print(f"vt_share: FAIL, SLVT is {slvt:.1f}% of cells, above {arguments.max_slvt:g}%")
        return 1
    print(f"vt_share: PASS, SLVT is {slvt:.1f}% of cells, at most {arguments.max_slvt:g}%")
    return 0


if __name__ == "__main__":
    sys.exit(main())
