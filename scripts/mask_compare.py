#!/usr/bin/env python3
# =============================================================================
# mask_compare.py  Mask layers of two layouts compared shape by shape
# =============================================================================

import argparse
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

def compare(base_path, changed_path, properties, patch_layers):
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

    held_changes = 0
    patch_changes = 0
    lines = []
    for number, datatype in sorted(keys):
        # A layer that the kit's properties do not name (a macro's own
        # layer) can never be a patch layer, so it is held like any other.
        if number not in names:
            names[number] = f"L{number}"
        regions = []
        for layout, top in ((base, base_top), (changed, changed_top)):
            index = layout.find_layer(number, datatype)
            region = db.Region(top.begin_shapes_rec(index)) if index is not None else db.Region()
            region.merge()
            regions.append(region)
        added = regions[1] - regions[0]
        removed = regions[0] - regions[1]
        name = f"{names[number]} ({number}/{datatype})"
        if added.is_empty() and removed.is_empty():
            lines.append(f"SAME  {name}")
            continue
        dbu = base.dbu
        detail = (f"{added.count()} polygons added ({added.area() * dbu * dbu:.5f} um2), "
                  f"{removed.count()} removed ({removed.area() * dbu * dbu:.5f} um2)")
        if names[number] in patch_layers:
            patch_changes += 1
            lines.append(f"PATCH {name}: {detail}")
        else:
            held_changes += 1
            box = (added + removed).bbox()
            lines.append(f"FAIL  {name}: {detail}, within {box.left * dbu:.3f} {box.bottom * dbu:.3f} "
                         f"{box.right * dbu:.3f} {box.top * dbu:.3f}")
    return lines, held_changes, patch_changes, len(keys)


def main():
    parser = argparse.ArgumentParser(description="Compare the mask layers of two GDS layouts.")
    parser.add_argument("base")
    parser.add_argument("changed")
    parser.add_argument("--properties", required=True, help="the kit's KLayout layer properties")
    parser.add_argument("--patch", nargs="+", required=True, help="layers that the change may alter")
    options = parser.parse_args()

    try:
        lines, held, patched, count = compare(options.base, options.changed, options.properties, options.patch)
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
