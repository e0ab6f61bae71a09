#!/usr/bin/env python3
"""Count the standard cells of a hierarchical gate netlist by design unit and by stencil lane."""

import argparse
import re
import sys
from collections import Counter

# Modules by unit, as the specification splits the design (section Function). A cell belongs
# to the unit of its nearest enclosing module in this table; cells of the top itself and of
# modules outside every unit count as top level.
UNIT_MODULES = {
    "stencil": ["stencil", "stencil_lane", "lane_*"],
    "reconstruction": ["recon", "recon_*"],
    "window access": ["stencil_engine", "window", "write_buffer", "row_select", "line_store_access",
                      "seam_store", "tile_scheduler", "stencil_ctrl", "out_fifo", "stream_out",
                      "sram_window_bank", "sram_line_store"],
    "fetch and control": ["control", "ahb_regs", "engine_ctrl", "fetch", "sram_fetch_buffer",
                          "reset_sync"],
}
PLANNED = {"stencil": 30000, "reconstruction": 10000, "window access": 6000, "fetch and control": 5000}
LANE_MODULE = "stencil_lane"
MACRO_PREFIXES = ("fakeram",)
PHYSICAL_PREFIXES = ("TAPCELL", "FILLER", "DECAP")
BUFFER_PREFIXES = ("BUF", "HB", "TIEHI", "TIELO")
REGISTER_PREFIXES = ("DFF", "SDF", "ASYNC_DFF")
DECLARATIONS = {"input", "output", "inout", "wire", "reg", "tri", "supply0", "supply1", "assign", "logic"}

TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<escaped>\\\S+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<number>[0-9]*'[sS]?[bodhBODH][0-9a-fA-FxXzZ_?]+|[0-9][0-9_]*)
  | (?P<string>"[^"]*")
  | (?P<symbol>[()\[\]{},;:.#=+\-*/~&|^?<>!@])
""", re.VERBOSE)


class NetlistError(Exception):
    pass


def tokens(text, path):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
    position = 0
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            line = text.count("\n", 0, position) + 1
            raise NetlistError(f"{path}:{line}: cannot read {text[position:position + 20]!r}")
        position = match.end()
        if match.lastgroup != "space":
            yield match.group()


def statements(token_list):
    """Split tokens into statements at semicolons outside parentheses; endmodule stands alone."""
    statement, depth = [], 0
    for token in token_list:
        if token == "endmodule" and depth == 0:
            if statement:
                raise NetlistError(f"statement not closed before endmodule: {' '.join(statement[:8])}")
            yield ["endmodule"]
            continue
        if token in "([{":
            depth += 1
        elif token in ")]}":
            depth -= 1
        if token == ";" and depth == 0:
            yield statement
            statement = []
        else:
            statement.append(token)
    if statement:
        raise NetlistError(f"file ends inside a statement: {' '.join(statement[:8])}")


def skip_group(words, index):
    """Index after the balanced group that opens at words[index]."""
    depth = 0
    for position in range(index, len(words)):
        if words[position] in "([{":
            depth += 1
        elif words[position] in ")]}":
            depth -= 1
            if depth == 0:
                return position + 1
    raise NetlistError(f"unbalanced group in: {' '.join(words[:8])}")


def instances_of(words):
    """(cell, instance) pairs of one instance statement: TYPE [#(...)] NAME [range] (...) [, NAME (...)]."""
    cell, index, found = words[0], 1, []
    if index < len(words) and words[index] == "#":
        index = skip_group(words, index + 1)
    while True:
        if index >= len(words) or not (words[index][0].isalpha() or words[index][0] in "_\\"):
            raise NetlistError(f"cannot read instance statement: {' '.join(words[:8])}")
        name = words[index].lstrip("\\")
        index += 1
        if index < len(words) and words[index] == "[":
            index = skip_group(words, index)
        if index >= len(words) or words[index] != "(":
            raise NetlistError(f"instance {name} has no connection list")
        index = skip_group(words, index)
        found.append((cell, name))
        if index == len(words):
            return found
        if words[index] != ",":
            raise NetlistError(f"unexpected {words[index]!r} after instance {name}")
        index += 1


def read_netlist(path):
    """Modules of the netlist: {module: [(cell, instance), ..]}, in file order."""
    try:
        with open(path, encoding="utf-8") as handle:
            text = handle.read()
    except OSError as error:
        raise NetlistError(str(error)) from error
    modules, current = {}, None
    for words in statements(tokens(text, path)):
        if not words:
            continue
        head = words[0]
        if head == "module":
            if current is not None:
                raise NetlistError(f"module {words[1]} starts inside module {current}")
            current = words[1].lstrip("\\")
            modules[current] = []
        elif head == "endmodule":
            if current is None:
                raise NetlistError("endmodule without module")
            current = None
        elif current is None:
            raise NetlistError(f"statement outside a module: {' '.join(words[:8])}")
        elif head in DECLARATIONS:
            continue
        else:
            modules[current].extend(instances_of(words))
    if current is not None:
        raise NetlistError(f"module {current} has no endmodule")
    if not modules:
        raise NetlistError(f"{path}: no module found")
    return modules


def find_top(modules, top):
    if top:
        if top not in modules:
            raise NetlistError(f"top module {top} is not in the netlist")
        return top
    used = {cell for cells in modules.values() for cell, _ in cells}
    tops = [name for name in modules if name not in used]
    if len(tops) != 1:
        raise NetlistError(f"cannot tell the top module among {tops}; give --top")
    return tops[0]


def base_module(name):
    """Module name as written in the RTL: synthesis adds $N, $vN or __hash to variants."""
    return re.sub(r"(\$v?\d+|__[0-9a-f]+)$", "", name)


def leaf_counts(modules, name, cache):
    """Counter of library cells below one module, all levels expanded."""
    if name not in cache:
        counts = Counter()
        for cell, _ in modules[name]:
            if cell in modules:
                counts.update(leaf_counts(modules, cell, cache))
            else:
                counts[cell] += 1
        cache[name] = counts
    return cache[name]


def kind(cell):
    if cell.startswith(MACRO_PREFIXES):
        return "macro"
    if cell.startswith(PHYSICAL_PREFIXES):
        return "physical"
    if cell.startswith(BUFFER_PREFIXES):
        return "buffer"
    if cell.startswith(REGISTER_PREFIXES):
        return "register"
    return "logic"


def summary(counts):
    by_kind = Counter()
    for cell, number in counts.items():
        by_kind[kind(cell)] += number
    cells = by_kind["buffer"] + by_kind["register"] + by_kind["logic"]
    return {"cells": cells, "without buffers": cells - by_kind["buffer"],
            "registers": by_kind["register"], "macros": by_kind["macro"]}


def unit_of(module):
    base = base_module(module)
    for unit, patterns in UNIT_MODULES.items():
        if any(re.fullmatch(pattern.replace("*", ".*"), base) for pattern in patterns):
            return unit
    return None


def walk(modules, name, path, depth, unit, units, instances):
    """Add the cells of one module to its unit and go down; note each instance with its unit."""
    for cell, instance in modules[name]:
        if cell not in modules:
            units[unit][cell] += 1
            continue
        full = f"{path}/{instance}" if path else instance
        below = unit_of(cell) or unit
        instances.append((full, depth, cell, below))
        walk(modules, cell, full, depth + 1, below, units, instances)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", help="hierarchical gate netlist")
    parser.add_argument("--top", help="top module (default: the one module that nothing instantiates)")
    parser.add_argument("--depth", type=int, default=0,
                        help="also list instances of 20 cells or more down to this depth")
    arguments = parser.parse_args()

    try:
        modules = read_netlist(arguments.netlist)
        top = find_top(modules, arguments.top)
    except NetlistError as error:
        print(f"cell_count: {error}", file=sys.stderr)
        return 2

    if len(modules) == 1:
        print("cell_count: the netlist is flat, so cells cannot be split by unit", file=sys.stderr)
        return 2
    units = {unit: Counter() for unit in UNIT_MODULES}
    units["top level"] = Counter()
    instances = []
    walk(modules, top, "", 1, "top level", units, instances)

    total = leaf_counts(modules, top, {})
    whole = summary(total)
    if whole["cells"] == 0:
        print("cell_count: no standard cells in the netlist", file=sys.stderr)
        return 2

    columns = ("cells", "without buffers", "registers", "macros")
    print(f"{'unit':<52}" + "".join(f"{column:>16}" for column in columns) + f"{'planned':>10}{'share':>8}")
    for unit, counts in units.items():
        figures = summary(counts)
        planned = PLANNED.get(unit)
        print(f"{unit:<52}" + "".join(f"{figures[column]:>16}" for column in columns)
              + f"{planned if planned else '':>10}"
              + f"{100.0 * figures['cells'] / whole['cells']:>7.1f}%")
    cache = {}
    for path, _, cell, _ in instances:
        if base_module(cell) == LANE_MODULE:
            figures = summary(leaf_counts(modules, cell, cache))
            print(f"{'  lane ' + path:<52}" + "".join(f"{figures[column]:>16}" for column in columns))
    print(f"{'total':<52}" + "".join(f"{whole[column]:>16}" for column in columns))
    if arguments.depth:
        print()
        print(f"{'instance':<64}{'module':<22}{'unit':<20}{'below':>8}")
        for path, depth, cell, unit in instances:
            figures = summary(leaf_counts(modules, cell, cache))
            if depth <= arguments.depth and figures["cells"] >= 20:
                print(f"{path:<64}{base_module(cell):<22}{unit:<20}{figures['cells']:>8}")
    physical = sum(number for cell, number in total.items() if kind(cell) == "physical")
    if physical:
        print(f"physical cells left out (tap, fill, decap): {physical}")
    macros = Counter({cell: number for cell, number in total.items() if kind(cell) == "macro"})
    print("macros: " + ", ".join(f"{cell} {number}" for cell, number in sorted(macros.items())))
    return 0


if __name__ == "__main__":
    sys.exit(main())
