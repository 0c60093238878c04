#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# compare_gds_layers.py : layer by layer XOR of two GDS files
# ----------------------------------------------------------------------------

import argparse
import os
import re
import sys
import xml.etree.ElementTree as ElementTree
from collections import defaultdict

import klayout.db as db

METAL_OR_VIA = re.compile(r"^(M|V)\d+$")


class CompareError(Exception):
    pass


# ============================================================================
# Inputs
# ============================================================================

def read_layer_names(path):
    """Names of the kit's layers by (layer, datatype), from a .lyp file."""
    try:
        root = ElementTree.parse(path).getroot()
    except (OSError, ElementTree.ParseError) as error:
        raise CompareError("cannot read layer map %s: %s" % (path, error))
    names = {}
    for entry in root.iter("properties"):
        source = (entry.findtext("source") or "").strip()
        label = (entry.findtext("name") or "").strip()
        match = re.match(r"^(\d+)/(\d+)(@\d+)?$", source)
        if not match or not label:
            continue
        # Entries read like "19 / 0  M1 drawing", and the numbers are dropped
        label = re.sub(r"^\d+\s*/\s*\d+\s+", "", label)
        names[(int(match.group(1)), int(match.group(2)))] = label
    if not names:
        raise CompareError("layer map %s names no layer" % path)
    return names


def read_layout(path, top_name):
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        raise CompareError("cannot read %s: %s" % (path, str(error).splitlines()[0]))
    if not layout.has_cell(top_name):
        raise CompareError("%s has no cell %s" % (path, top_name))
    return layout


def layer_table(layout):
    """Layer index of every (layer, datatype) in a layout."""
    table = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        table[(info.layer, info.datatype)] = index
    return table


# ============================================================================
# Flat shape counts
# ============================================================================

def placements(layout, top):
    """How many times each cell is placed under the top cell, arrays expanded."""
    counts = defaultdict(int)
    counts[top.cell_index()] = 1
    for index in layout.each_cell_top_down():
        count = counts.get(index, 0)
        if not count:
            continue
        for instance in layout.cell(index).each_inst():
            counts[instance.cell_index] += count * instance.size()
    return counts


def flat_count(layout, counts, index):
    return sum(layout.cell(cell).shapes(index).size() * count for cell, count in counts.items())


# ============================================================================
# Hierarchical difference
# ============================================================================

# Only windows around the shapes and placements that one file lacks are
# flattened and XORed, because the rest of the top cell is equal shape for
# shape. A difference inside any other cell takes the whole layer instead.
class Differences:
    """Windows of the top cell where the files may differ, per layer."""

    def __init__(self, base, new, top_name):
        self.base = base
        self.new = new
        self.top_name = top_name
        self.windows = defaultdict(list)
        self.only = defaultdict(lambda: [0, 0])
        self.full = set()
        self.cell = None
        self.layer = None

    def begin_cell(self, cell_a, cell_b):
        self.cell = cell_a.name

    def begin_layer(self, info, index_a, index_b):
        self.layer = (info.layer, info.datatype)

    def shape(self, side):
        def record(shape, property_id):
            self.only[self.layer][side] += 1
            if self.cell == self.top_name:
                self.windows[self.layer].append(shape.bbox())
            else:
                self.full.add(self.layer)
        return record

    def instance(self, side):
        layout = self.base if side == 0 else self.new
        tables = layer_table(layout)

        def record(array, property_id):
            if self.cell != self.top_name:
                self.full.update(set(layer_table(self.base)) | set(layer_table(self.new)))
                return
            for key, index in tables.items():
                box = array.bbox(layout, index)
                if not box.empty():
                    self.windows[key].append(box)
                    self.only[key][side] += 1
        return record

    def run(self):
        diff = db.LayoutDiff()
        diff.on_begin_cell.add(self.begin_cell)
        diff.on_begin_layer.add(self.begin_layer)
        for kind in ("polygon", "box", "path", "text", "edge", "edge_pair"):
            getattr(diff, "on_%s_in_a_only" % kind).add(self.shape(0))
            getattr(diff, "on_%s_in_b_only" % kind).add(self.shape(1))
        diff.on_instance_in_a_only.add(self.instance(0))
        diff.on_instance_in_b_only.add(self.instance(1))
        diff.compare(self.base, self.new, db.LayoutDiff.Verbose)


# ============================================================================
# XOR
# ============================================================================

def flat_region(layout, top, index, window):
    if index is None:
        return db.Region()
    if window is None:
        return db.Region(top.begin_shapes_rec(index))
    shapes = db.RecursiveShapeIterator(layout, top, index, window, False)
    return db.Region(shapes) & window


def xor_area(base, new, top_name, key, indexes, boxes, whole):
    """XOR area in um2, taken over the whole layer or inside the windows."""
    window = None
    if not whole:
        window = db.Region(boxes)
        window.merge()
    regions = []
    for layout, table in zip((base, new), indexes):
        regions.append(flat_region(layout, layout.cell(top_name), table.get(key), window))
    return (regions[0] ^ regions[1]).area() * base.dbu * base.dbu


# ============================================================================
# Report
# ============================================================================

def compare(arguments):
    names = read_layer_names(arguments.layer_map)
    base = read_layout(arguments.base, arguments.top)
    new = read_layout(arguments.new, arguments.top)
    if abs(base.dbu - new.dbu) > 1e-12:
        raise CompareError("database units differ: %g um against %g um" % (base.dbu, new.dbu))

    indexes = (layer_table(base), layer_table(new))
    keys = sorted(set(indexes[0]) | set(indexes[1]))
    counts = (placements(base, base.cell(arguments.top)), placements(new, new.cell(arguments.top)))

    differences = Differences(base, new, arguments.top)
    differences.run()

    rows = []
    for key in keys:
        shapes = []
        for side, layout in enumerate((base, new)):
            index = indexes[side].get(key)
            shapes.append(0 if index is None else flat_count(layout, counts[side], index))
        whole = key in differences.full or any(key not in table for table in indexes)
        boxes = differences.windows.get(key, [])
        area = 0.0
        if whole or boxes:
            area = xor_area(base, new, arguments.top, key, indexes, boxes, whole)
        only = differences.only.get(key, [0, 0])
        rows.append((key, names.get(key, "-"), shapes, only, area))

    lines = ["GDS layers of %s" % arguments.top,
             "  base %s" % arguments.base,
             "  new  %s" % arguments.new,
             "",
             "%-8s %-16s %12s %12s %10s %10s %16s" % ("Layer", "Name", "Base shapes", "New shapes",
                                                      "Only base", "Only new", "XOR area (um2)")]
    for key, name, shapes, only, area in rows:
        lines.append("%-8s %-16s %12d %12d %10d %10d %16.6f"
                     % ("%d/%d" % key, name, shapes[0], shapes[1], only[0], only[1], area))

    # A layer differs when its XOR has area. Shape lists that differ over
    # the same geometry (duplicates, split or relabelled shapes) are listed
    # apart, since they change no mask.
    def label(row):
        return "%s (%d/%d)" % (row[1], *row[0])

    differing = [row for row in rows if row[4] > 0]
    shape_only = [row for row in rows if row[4] == 0 and (row[3][0] or row[3][1] or row[2][0] != row[2][1])]
    metal = [re.sub(r" drawing$", "", row[1]) for row in differing if METAL_OR_VIA.match(row[1].split()[0])]
    other = [label(row) for row in differing if not METAL_OR_VIA.match(row[1].split()[0])]
    lines += ["",
              "layers that differ: %s" % (", ".join(label(row) for row in differing) or "none"),
              "metal and via layers that differ: %s" % (", ".join(metal) or "none"),
              "other layers that differ: %s" % (", ".join(other) or "none"),
              "layers with other shapes but equal geometry: %s"
              % (", ".join(label(row) for row in shape_only) or "none")]
    return lines


def main():
    platform = os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "asap7", "KLayout", "asap7.lyp")
    parser = argparse.ArgumentParser(description="Compares two GDS files layer by layer under one top cell.")
    parser.add_argument("--base", required=True, help="GDS before the change")
    parser.add_argument("--new", required=True, help="GDS after the change")
    parser.add_argument("--top", required=True, help="top cell")
    parser.add_argument("--out", required=True, help="report to write")
    parser.add_argument("--layer-map", default=platform, help="KLayout layer properties of the kit")
    arguments = parser.parse_args()

    try:
        lines = compare(arguments)
    except CompareError as error:
        print("GDS comparison: FAIL, %s" % error)
        return 1
    text = "\n".join(lines) + "\n"
    with open(arguments.out, "w") as handle:
        handle.write(text)
    sys.stdout.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
