#!/usr/bin/env python3
"""Streams a routed DEF to GDS with the platform's layer map and the cells' own layouts."""

import argparse
import glob
import os
import re
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--platform", required=True, help="the platform folder with lef/, gds/ and KLayout/")
    parser.add_argument("--macros", nargs="+", required=True, help="macro names, each with platform/lef/NAME.lef")
    parser.add_argument("--black-boxes", default="fakeram.*",
                        help="pattern of the cells that ship without a layout and stay empty")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # LAYER MAP AND LEF FILES
    # The technology file's LEF paths count from the DEF's folder, so the LEF files are named here
    # in full. Without the technology LEF the DEF's vias would be lost with a warning only.
    technology = db.Technology()
    technology.load(os.path.join(args.platform, "KLayout", "asap7.lyt"))
    options = technology.load_layout_options
    lef_files = [os.path.join(args.platform, "lef", "asap7_tech_1x_201209.lef")]
    lef_files += sorted(glob.glob(os.path.join(args.platform, "lef", "asap7sc7p5t_28_*_1x_220121a.lef")))
    lef_files += [os.path.join(args.platform, "lef", f"{name}.lef") for name in args.macros]
    for path in lef_files:
        if not os.path.exists(path):
            sys.exit(f"stream: {path} is missing")
    options.lefdef_config.lef_files = lef_files
    options.lefdef_config.read_lef_with_def = False
    # Placement blockages and regions are floorplan intent, not mask shapes
    options.lefdef_config.produce_placement_blockages = False
    options.lefdef_config.produce_regions = False

    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"stream: the DEF has no cell {args.top}")

    # CELL LAYOUTS
    # The LEF views of the cells are cleared and filled again from the kit's GDS, cell by cell.
    # Vias made from the DEF stay as they are.
    masters = {cell.name for cell in layout.each_cell() if cell.cell_index() != top.cell_index()}
    via_like = {name for name in masters if not re.search(r"_ASAP7_75t_|^fakeram", name)}
    for cell in layout.each_cell():
        if cell.name in masters - via_like:
            cell.clear()
    cell_gds = sorted(glob.glob(os.path.join(args.platform, "gds", "asap7sc7p5t_28_*_220121a.gds")))
    for path in cell_gds:
        layout.read(path)

    # CHECKS
    black_boxes = re.compile(args.black_boxes)
    used = {layout.cell(instance.cell_index).name for instance in top.each_inst()}
    empty = sorted(name for name in used if layout.cell(name).is_empty() and name not in via_like)
    missing = [name for name in empty if not black_boxes.fullmatch(name)]
    if missing:
        sys.exit(f"stream: no layout for {len(missing)} cells, such as {', '.join(missing[:5])}")
    extra = [cell for cell in layout.top_cells() if cell.cell_index() != top.cell_index()]
    for cell in extra:
        cell.prune_cell()

    # A stream without the library's and cells' dates gives the same bytes on every run
    save_options = db.SaveLayoutOptions()
    save_options.gds2_write_timestamps = False
    layout.write(args.out, save_options)
    instances = sum(1 for _ in top.each_inst())
    print(f"stream: {args.out}: {instances} instances of {len(used)} cells, "
          f"{len(empty)} left empty as black boxes ({', '.join(empty)})")


if __name__ == "__main__":
    main()
