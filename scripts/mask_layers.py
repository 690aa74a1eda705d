#!/usr/bin/env python3
"""Mask layers that differ between two GDS files of one block, such as a release and its metal-only ECO."""

import argparse
import collections
import os
import re
import sys
import xml.etree.ElementTree as tree

import klayout.db as db


def layer_names(tech_file):
    """GDS layer and datatype to name, from the layer properties that the technology file names."""
    names = {}
    technology = tree.parse(tech_file).getroot()
    properties = technology.findtext("layer-properties_file")
    if not properties:
        sys.exit("mask_layers: %s names no layer properties" % tech_file)
    for entry in tree.parse(os.path.join(os.path.dirname(tech_file), properties)).getroot().iter("properties"):
        name = entry.findtext("name") or ""
        source = entry.findtext("source") or ""
        found = re.match(r"\s*(\d+)\s*/\s*(\d+)", source)
        label = re.match(r"\s*\d+\s*/\s*\d+\s+(\S+)", name)
        if found and label:
            names[(int(found.group(1)), int(found.group(2)))] = label.group(1)
    return names


def top_contents(path):
    layout = db.Layout()
    layout.read(path)
    tops = layout.top_cells()
    if len(tops) != 1:
        sys.exit("mask_layers: %s has %d top cells" % (path, len(tops)))
    top = tops[0]
    shapes = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        region = db.Region(top.shapes(index))
        if not region.is_empty():
            shapes[(info.layer, info.datatype)] = region
    instances = collections.Counter()
    for instance in top.each_inst():
        instances[(layout.cell(instance.cell_index).name, str(instance.dcplx_trans), instance.size())] += 1
    return layout, top, shapes, instances


def cell_layers(layout, name):
    """Layers that a cell draws on, with everything below it."""
    cell = layout.cell(name)
    found = set()
    for index in layout.layer_indexes():
        if not cell.bbox_per_layer(index).empty():
            info = layout.get_info(index)
            found.add((info.layer, info.datatype))
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--before", required=True)
    parser.add_argument("--after", required=True)
    parser.add_argument("--tech", help="KLayout technology file, for layer names")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    names = layer_names(args.tech) if args.tech else {}
    before_layout, _, before_shapes, before_instances = top_contents(args.before)
    after_layout, _, after_shapes, after_instances = top_contents(args.after)

    # Shapes of the top cell, layer by layer
    changed = collections.defaultdict(lambda: [0, 0.0])
    for key in sorted(set(before_shapes) | set(after_shapes)):
        before = before_shapes.get(key, db.Region())
        after = after_shapes.get(key, db.Region())
        difference = before ^ after
        if not difference.is_empty():
            changed[key][0] += difference.count()
            changed[key][1] += difference.area() * after_layout.dbu * after_layout.dbu

    # Instances of the top cell: a placement that differs counts on every layer of its cell
    instance_changes = (before_instances - after_instances) + (after_instances - before_instances)
    cells_by_layer = collections.defaultdict(set)
    for (cell, _trans, _size), count in instance_changes.items():
        layout = after_layout if after_layout.has_cell(cell) else before_layout
        for key in cell_layers(layout, cell):
            changed[key][0] += count
            cells_by_layer[key].add(cell)

    lines = ["mask layers of %s against %s" % (args.after, args.before)]
    all_layers = sorted(set(before_shapes) | set(after_shapes)
                        | {key for cell in {c for c, _t, _s in before_instances + after_instances}
                           for key in cell_layers(after_layout if after_layout.has_cell(cell) else before_layout, cell)})
    lines.append("%-12s %-8s %10s %14s  %s" % ("layer", "gds", "changes", "area um2", "placed cells that differ"))
    for key in all_layers:
        name = names.get(key, "-")
        count, area = changed.get(key, (0, 0.0))
        cells = ", ".join(sorted(cells_by_layer.get(key, ())))[:60] or "-"
        lines.append("%-12s %-8s %10d %14.4f  %s" % (name, "%d/%d" % key, count, area, cells))
    differing = [names.get(key, "%d/%d" % key) for key in all_layers if changed.get(key, (0, 0))[0]]
    lines.append("mask_layers: %d of %d layers differ: %s" % (len(differing), len(all_layers), " ".join(differing) or "none"))
    with open(args.out, "w") as out:
        out.write("\n".join(lines) + "\n")
    print("\n".join(lines))


if __name__ == "__main__":
    main()
