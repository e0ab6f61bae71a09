#!/usr/bin/env python3
"""Compares two GDS streams layer by layer and lists the masks that a metal-only change makes new."""

import argparse
import collections
import os
import re
import sys
import xml.etree.ElementTree as ElementTree

import klayout.db as db

ROUTING = re.compile(r"[MV]\d+")


def fail(message):
    sys.exit(f"mask_list: {message}")


def read_layer_names(technology_file):
    root = ElementTree.parse(technology_file).getroot()

    # Drawing, pin and label layers of the stream's routing, as the LEF/DEF reader names them
    routing_names = {}
    layer_map = root.findtext("reader-options/lefdef/layer-map") or ""
    for name, layer, datatype in re.findall(r"'\s*([^':]+?)\s*:\s*(\d+)/(\d+)\s*'", layer_map):
        routing_names.setdefault((int(layer), int(datatype)), name.upper())

    # Every other layer from the layer properties, in their order from the substrate up
    properties_file = os.path.join(os.path.dirname(technology_file), root.findtext("layer-properties_file"))
    stack_names = {}
    for properties in ElementTree.parse(properties_file).getroot().iter("properties"):
        source = re.fullmatch(r"\s*(\d+)/(\d+)@\d+\s*", properties.findtext("source") or "")
        words = re.sub(r"^\s*\d+\s*/\s*\d+\s*", "", properties.findtext("name") or "").split()
        if not source or not words:
            continue
        purpose = " ".join(words[1:])
        name = words[0] if purpose.lower() in ("", "drawing") else f"{words[0]}.{purpose}"
        stack_names.setdefault((int(source[1]), int(source[2])), name.upper())

    names = {**stack_names, **routing_names}
    position = {key: index for index, key in enumerate(stack_names)}
    for key in routing_names:
        position.setdefault(key, len(position))
    return names, position


def read_stream(path, top_name):
    if not os.path.isfile(path):
        fail(f"{path} is missing")
    layout = db.Layout()
    layout.read(path)
    top = layout.cell(top_name)
    if top is None:
        fail(f"{path} has no cell {top_name}")
    return layout, top


def layer_key(info):
    return info.layer, info.datatype


def flat_shape_counts(layout, cell):
    counts = {}
    for index in layout.layer_indexes():
        iterator = cell.begin_shapes_rec(index)
        count = 0
        while not iterator.at_end():
            count += 1
            iterator.next()
        if count:
            counts[layer_key(layout.get_info(index))] = count
    return counts


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--old", required=True, help="GDS of the released layout")
    parser.add_argument("--new", required=True, help="GDS of the changed layout")
    parser.add_argument("--top", required=True)
    parser.add_argument("--tech", required=True, help="the kit's KLayout technology file (.lyt) with its .lyp")
    parser.add_argument("--base", nargs="+", required=True,
                        help="names of the layers that a metal-only change must leave alone")
    parser.add_argument("--out", required=True, help="reStructuredText table of all layers")
    args = parser.parse_args()

    # LAYER NAMES
    names, position = read_layer_names(args.tech)
    base_names = {name.upper() for name in args.base}
    unknown = sorted(base_names - set(names.values()))
    if unknown:
        fail(f"the layer map names no base layer {' '.join(unknown)}")
    base = {key for key, name in names.items() if name in base_names}

    # Metal and cut layers, whose via cells may come and go
    routing = {key for key, name in names.items() if ROUTING.fullmatch(name)}

    # STREAMS
    streams = {"old": read_stream(args.old, args.top), "new": read_stream(args.new, args.top)}
    if streams["old"][0].dbu != streams["new"][0].dbu:
        fail(f"the database units differ ({streams['old'][0].dbu} and {streams['new'][0].dbu} um)")
    layer_index = {side: {layer_key(layout.get_info(index)): index for index in layout.layer_indexes()}
                   for side, (layout, _) in streams.items()}
    for side, path in (("old", args.old), ("new", args.new)):
        unnamed = sorted(key for key in layer_index[side] if key not in names)
        if unnamed:
            fail(f"cannot read layer {' '.join(f'{layer}/{datatype}' for layer, datatype in unnamed)} "
                 f"of {path}: the layer map does not name it")
    layers = sorted(set(layer_index["old"]) | set(layer_index["new"]), key=lambda key: position[key])

    # HIERARCHICAL COMPARE
    # Both streams are compared cell by cell from the top, as shape and instance multisets. Boxes
    # and paths are compared as polygons and properties (net names) are ignored.
    diff = db.LayoutDiff()
    current = {}
    top_shapes = collections.Counter()
    windows = collections.defaultdict(list)
    text_changes = set()
    changed_cells = collections.defaultdict(set)
    changed_instances = {"old": collections.Counter(), "new": collections.Counter()}
    via_instances = {"old": [], "new": []}

    def begin_cell(cell_old, cell_new):
        current["cell"] = (cell_old or cell_new).name
        current["top"] = current["cell"] == args.top

    def begin_layer(info, index_old, index_new):
        current["layer"] = layer_key(info)

    def shape_event(side, is_text=False):
        def record(shape, property_id):
            if not current["top"]:
                changed_cells[current["cell"]].add(names.get(current["layer"], "?"))
                return
            top_shapes[current["layer"], side] += 1
            if is_text:
                text_changes.add(current["layer"])
            else:
                windows[current["layer"]].append(shape.bbox())
        return record

    def instance_event(side):
        def record(instance, property_id):
            if not current["top"]:
                changed_cells[current["cell"]].add("instances")
                return
            changed_instances[side][instance.cell_index] += 1
            via_instances[side].append(instance.dup())
        return record

    diff.on_begin_cell(begin_cell)
    diff.on_begin_layer(begin_layer)
    for kind in ("polygon", "box", "path", "edge"):
        getattr(diff, f"on_{kind}_in_a_only")(shape_event("old"))
        getattr(diff, f"on_{kind}_in_b_only")(shape_event("new"))
    diff.on_text_in_a_only(shape_event("old", is_text=True))
    diff.on_text_in_b_only(shape_event("new", is_text=True))
    diff.on_instance_in_a_only(instance_event("old"))
    diff.on_instance_in_b_only(instance_event("new"))
    flags = (db.LayoutDiff.Verbose | db.LayoutDiff.NoProperties | db.LayoutDiff.NoLayerNames
             | db.LayoutDiff.BoxesAsPolygons | db.LayoutDiff.PathsAsPolygons
             | db.LayoutDiff.DontSummarizeMissingLayers | db.LayoutDiff.FlattenArrayInsts)
    diff.compare(streams["old"][1], streams["new"][1], flags)

    # INSTANCES
    # Vias are cells of the stream, so a routing change adds and removes via instances in the top.
    # Those are expanded into their shapes. Any other instance (a library cell, fill or an empty
    # black box) must stay exactly as it is.
    shape_counts = collections.Counter(top_shapes)
    library_changes = []
    via_cells = {"old": set(), "new": set()}
    for side, (layout, _) in streams.items():
        for cell_index, count in changed_instances[side].items():
            cell = layout.cell(cell_index)
            counts = flat_shape_counts(layout, cell)
            for key, shapes in counts.items():
                shape_counts[key, side] += count * shapes
            if counts and set(counts) <= routing:
                via_cells[side].add(cell_index)
            else:
                library_changes.append((count, cell.name, side))
    problems = []
    for cell_name, what in sorted(changed_cells.items()):
        problems.append(f"cell {cell_name} differs ({' '.join(sorted(what))})")
    if library_changes:
        total = sum(count for count, _, _ in library_changes)
        examples = ", ".join(f"{count} {name} only in {side}" for count, name, side in sorted(library_changes)[-3:])
        problems.append(f"{total} instances of cells other than vias differ, such as {examples}")

    # GEOMETRY
    # Shapes that differ may still cover the same area (a via's M1 pad inside a cell's pin), so each
    # layer is compared as merged geometry within the bounding boxes of its differing shapes. Both
    # streams are identical outside those boxes. After a failed hierarchy check this is skipped
    # because the boxes would cover the whole die.
    polygons = {}
    if not problems:
        for side, (layout, _) in streams.items():
            for instance in via_instances[side]:
                if instance.cell_index not in via_cells[side]:
                    continue
                for key, index in layer_index[side].items():
                    box = instance.bbox_per_layer(layout, index)
                    if not box.empty():
                        windows[key].append(box)
        for key in layers:
            if not windows.get(key):
                continue
            window = db.Region(windows[key])
            clipped = {}
            for side, (layout, top) in streams.items():
                if key in layer_index[side]:
                    shapes = db.RecursiveShapeIterator(layout, top, layer_index[side][key], window, False)
                    clipped[side] = db.Region(shapes) & window
                else:
                    clipped[side] = db.Region()
            polygons[key] = ((clipped["new"] - clipped["old"]).count(), (clipped["old"] - clipped["new"]).count())

    # MASK LIST
    geometry_compared = not problems
    rows = []
    changed = []
    for key in layers:
        name, source = names[key], f"{key[0]}/{key[1]}"
        added, removed = shape_counts[key, "new"], shape_counts[key, "old"]
        if not geometry_compared:
            new_polygons = old_polygons = "-"
            differs = bool(added or removed)
            status = "shapes" if differs else ""
            detail = "geometry not compared"
        else:
            new_polygons, old_polygons = polygons.get(key, (0, 0))
            differs = bool(new_polygons or old_polygons or key in text_changes)
            status = "yes" if differs else ""
            detail = f"{new_polygons} polygons new and {old_polygons} gone after merge" if differs else "same geometry"
        rows.append((name, source, "yes" if key in base else "", str(added), str(removed),
                     str(new_polygons), str(old_polygons), status))
        if added or removed or differs:
            print(f"{name} ({source}): {added} shapes added, {removed} removed, {detail}")
        if differs:
            changed.append(name)
    changed_base = [names[key] for key in layers if key in base and names[key] in changed]
    if changed_base:
        problems.insert(0, f"base layers differ{'' if geometry_compared else ' in shapes'}: "
                           f"{' '.join(changed_base)}")

    header = ("Layer", "GDS", "Base", "Shapes added", "Shapes removed", "Polygons new", "Polygons gone", "Changed")
    widths = [max(len(row[column]) for row in rows + [header]) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    with open(args.out, "w") as file:
        file.write(f"Layers of {args.new} against {args.old}, top cell {args.top}.\n\n{rule}\n")
        file.write("  ".join(text.ljust(width) for text, width in zip(header, widths)).rstrip() + f"\n{rule}\n")
        for row in rows:
            file.write("  ".join(text.ljust(width) for text, width in zip(row, widths)).rstrip() + "\n")
        file.write(f"{rule}\n")

    print(f"MASKS CHANGED{'' if geometry_compared else ' (shapes only)'}: {' '.join(changed) or 'none'}")
    if problems:
        fail("; ".join(problems))


if __name__ == "__main__":
    main()
