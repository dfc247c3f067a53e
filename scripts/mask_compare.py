#!/usr/bin/env python3
# =============================================================================
# mask_compare.py  Mask layers of two layouts compared shape by shape
# =============================================================================

import argparse
import multiprocessing
import re
import sys
from pathlib import Path

import klayout.db as db


class CannotCompare(Exception):
    pass


# -----------------------------------------------------------------------------
# Layer names
# -----------------------------------------------------------------------------

# The kit's layer properties name each GDS layer once per purpose, as in
# "19 / 0 M1 drawing". Every purpose of a layer number takes the name.
def layer_names(properties):
    text = Path(properties).read_text()
    names = {}
    for number, datatype, name, purpose in re.findall(r"<name>\s*(\d+)\s*/\s*(\d+)\s+(\S+)\s+(\S+)\s*</name>", text):
        names.setdefault(int(number), name)
    if not names:
        raise CannotCompare(f"{properties} names no layer")
    return names


def read_top(path):
    if not Path(path).is_file():
        raise CannotCompare(f"{path} is missing")
    layout = db.Layout()
    layout.read(str(path))
    tops = layout.top_cells()
    if len(tops) != 1:
        raise CannotCompare(f"{path} has {len(tops)} top cells")
    return layout, tops[0]


# -----------------------------------------------------------------------------
# Comparison
# -----------------------------------------------------------------------------

LAYOUTS = ()


def compare_layer(key):
    number, datatype = key
    regions = []
    for layout, top in LAYOUTS:
        index = layout.find_layer(number, datatype)
        region = db.Region(top.begin_shapes_rec(index)) if index is not None else db.Region()
        region.merge()
        regions.append(region)
    added = regions[1] - regions[0]
    removed = regions[0] - regions[1]
    box = (added + removed).bbox()
    return (added.count(), added.area(), removed.count(), removed.area(),
            (box.left, box.bottom, box.right, box.top))


def compare(base_path, changed_path, properties, patch_layers, jobs=1):
    names = layer_names(properties)
    unknown = [layer for layer in patch_layers if layer not in names.values()]
    if unknown:
        raise CannotCompare(f"patch layers {' '.join(unknown)} are not in {properties}")

    base, base_top = read_top(base_path)
    changed, changed_top = read_top(changed_path)
    if base_top.name != changed_top.name:
        raise CannotCompare(f"top cells differ: {base_top.name} and {changed_top.name}")

    keys = set()
    for layout in (base, changed):
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            keys.add((info.layer, info.datatype))

    # Layers are compared side by side in forked workers, which share the
    # two layouts read here.
    global LAYOUTS
    LAYOUTS = ((base, base_top), (changed, changed_top))
    order = sorted(keys)
    if jobs > 1:
        with multiprocessing.get_context("fork").Pool(jobs) as pool:
            results = pool.map(compare_layer, order)
    else:
        results = [compare_layer(key) for key in order]

    held_changes = 0
    patch_changes = 0
    lines = []
    dbu = base.dbu
    for (number, datatype), (added, added_area, removed, removed_area, box) in zip(order, results):
        # A layer that the kit's properties do not name (a macro's own
        # layer) can never be a patch layer, so it is held like any other.
        if number not in names:
            names[number] = f"L{number}"
        name = f"{names[number]} ({number}/{datatype})"
        if added == 0 and removed == 0:
            lines.append(f"SAME  {name}")
            continue
        detail = (f"{added} polygons added ({added_area * dbu * dbu:.5f} um2), "
                  f"{removed} removed ({removed_area * dbu * dbu:.5f} um2)")
        if names[number] in patch_layers:
            patch_changes += 1
            lines.append(f"PATCH {name}: {detail}")
        else:
            held_changes += 1
            lines.append(f"FAIL  {name}: {detail}, within {box[0] * dbu:.3f} {box[1] * dbu:.3f} "
                         f"{box[2] * dbu:.3f} {box[3] * dbu:.3f}")
    return lines, held_changes, patch_changes, len(keys)


def main():
    parser = argparse.ArgumentParser(description="Compare the mask layers of two GDS layouts.")
    parser.add_argument("base")
    parser.add_argument("changed")
    parser.add_argument("--properties", required=True, help="the kit's KLayout layer properties")
    parser.add_argument("--patch", nargs="+", required=True, help="layers that the change may alter")
    parser.add_argument("--jobs", type=int, default=1, help="layers compared side by side")
    options = parser.parse_args()

    try:
        lines, held, patched, count = compare(options.base, options.changed, options.properties, options.patch,
                                              options.jobs)
    except CannotCompare as error:
        print(f"FAIL  masks: {error}")
        return 1
    print("\n".join(lines))
    if held:
        print(f"FAIL  masks: {held} held layers differ, of {count} layers and purposes")
        return 1
    if patched == 0:
        print(f"FAIL  masks: no layer differs, so the change is missing")
        return 1
    print(f"PASS  masks: {count} layers and purposes, {patched} changed, all of them patch layers "
          f"({' '.join(options.patch)})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
