#!/usr/bin/env python3
# =============================================================================
# compare_layouts.py  Layouts and final files of two builds compared
# =============================================================================

import argparse
import sys
from collections import Counter
from itertools import zip_longest
from pathlib import Path

import klayout.db as db

SHOWN = 12


class CannotCompare(Exception):
    pass


def read_layout(path):
    if not Path(path).is_file():
        raise CannotCompare(f"{path} is missing")
    layout = db.Layout()
    try:
        layout.read(str(path))
    except RuntimeError as error:
        raise CannotCompare(f"{path} cannot be read: {error}")
    if layout.cells() == 0:
        raise CannotCompare(f"{path} holds no cells")
    return layout


def cell_names(layout):
    return {cell.name for cell in layout.each_cell()}


# =============================================================================
# Cell by cell differences
# =============================================================================

# Cells are matched by name and compared without tolerance, shapes with their
# layer, properties and text strings. The stream's dates are left out, so
# that two writes of one layout compare equal, but its library name is kept.
# Bounding boxes follow from the shapes and instances and are not counted.
class Differences:

    FLAGS = db.LayoutDiff.Verbose | db.LayoutDiff.DontSummarizeMissingLayers
    SHAPES = ("polygon", "box", "path", "text", "edge", "edge_pair")

    def __init__(self, first, second, first_cell=None, second_cell=None, flags=0):
        self.first = first
        self.second = second
        self.header = []
        self.counts = {}
        self.examples = {}
        self.cell = None
        self.layer = None

        if first.dbu != second.dbu:
            self.header.append(f"database units {first.dbu} and {second.dbu}")
        names = [layout.meta_info_value("libname") for layout in (first, second)]
        if first_cell is None and names[0] != names[1]:
            self.header.append(f"library names {names[0]} and {names[1]}")

        diff = db.LayoutDiff()
        diff.on_begin_cell = self.begin_cell
        diff.on_begin_layer = self.begin_layer
        diff.on_layer_name_differs = self.layer_name_differs
        for kind in self.SHAPES:
            setattr(diff, f"on_{kind}_in_a_only", self.recorder(kind, 0))
            setattr(diff, f"on_{kind}_in_b_only", self.recorder(kind, 1))
        diff.on_instance_in_a_only = self.recorder("instance", 0)
        diff.on_instance_in_b_only = self.recorder("instance", 1)

        # The events alone are read. The result is false even where a layer
        # without shapes is known to one layout only.
        if first_cell is None:
            diff.compare(first, second, self.FLAGS | flags)
        else:
            diff.compare(first_cell, second_cell, self.FLAGS | flags)

    def begin_cell(self, first_cell, second_cell):
        self.cell = (first_cell or second_cell).name
        self.layer = None

    def begin_layer(self, layer, first_index, second_index):
        self.layer = layer

    def layer_name_differs(self, first_layer, second_layer):
        self.header.append(f"layer names {first_layer} and {second_layer}")

    def recorder(self, kind, side):
        def record(item, property_id):
            counts = self.counts.setdefault(self.cell, Counter())
            counts["instances" if kind == "instance" else "shapes"] += 1
            examples = self.examples.setdefault(self.cell, [])
            if len(examples) < SHOWN:
                examples.append((kind, side, self.describe(kind, side, item, property_id)))
        return record

    def describe(self, kind, side, item, property_id):
        if kind == "instance":
            layout = (self.first, self.second)[side]
            text = f"{layout.cell(item.cell_index).name} {item.cplx_trans if item.is_complex() else item.trans}"
            if item.is_regular_array():
                text += f" array {item.na} by {item.nb} step {item.a} {item.b}"
        else:
            text = f"on {self.layer} {item}"
        if property_id:
            text += f" properties {db.Layout.properties_hash(property_id)}"
        return text if len(text) < 110 else text[:107] + "..."

    def shape_count(self, cells):
        return sum(self.counts.get(cell, Counter())["shapes"] for cell in cells)

    def instance_count(self, cells):
        return sum(self.counts.get(cell, Counter())["instances"] for cell in cells)

    def listing(self, labels, cells=None):
        lines = []
        for cell in sorted(self.examples):
            if cells is None or cell in cells:
                lines.extend(f"  {cell}: {kind} only in {labels[side]}: {text}"
                             for kind, side, text in self.examples[cell])
        return [f"  {text}" for text in self.header] + lines[:SHOWN]


def counted(number, word):
    return f"{number} {word}{'' if number == 1 else 's'}"


# =============================================================================
# Same layout
# =============================================================================

def same_layout(first_path, second_path):
    first = read_layout(first_path)
    second = read_layout(second_path)
    differences = Differences(first, second)
    first_names = cell_names(first)
    second_names = cell_names(second)
    missing = sorted(first_names ^ second_names)
    differing = sorted(differences.counts)
    equal = not differences.header and not missing and not differing

    lines = []
    if equal:
        summary = f"SAME {len(first_names)} cells"
    else:
        summary = f"DIFFERENT {len(differing) + len(missing)} of {len(first_names | second_names)} cells"
        for cell in missing[:SHOWN]:
            lines.append(f"  {cell}: only in {'A' if cell in first_names else 'B'}")
        for cell in differing[:SHOWN]:
            lines.append(f"  {cell}: {counted(differences.shape_count([cell]), 'shape')} and "
                         f"{counted(differences.instance_count([cell]), 'instance')} differ")
        lines.extend(differences.listing(("A", "B")))
    return equal, summary, lines


def run_same(options):
    equal, summary, lines = same_layout(options.first, options.second)
    print(summary)
    for line in lines:
        print(line)
    return 0 if equal else 1


# =============================================================================
# ECO top against base top
# =============================================================================

# Cells that a top cell reaches without passing through the changed cell
def cells_outside(layout, changed):
    reached = set()
    pending = [cell.cell_index() for cell in layout.top_cells()]
    while pending:
        index = pending.pop()
        name = layout.cell(index).name
        if name == changed or name in reached:
            continue
        reached.add(name)
        pending.extend(layout.cell(index).each_child_cell())
    return reached


def cells_below(layout, changed):
    cell = layout.cell(changed)
    return {changed} | {layout.cell(index).name for index in cell.called_cells()}


def run_eco_top(options):
    base = read_layout(options.base)
    eco = read_layout(options.eco)
    changed = options.changed
    failures = []

    base_tops = sorted(cell.name for cell in base.top_cells())
    eco_tops = sorted(cell.name for cell in eco.top_cells())
    if base_tops != eco_tops:
        failures.append(f"top cells {' '.join(base_tops)} and {' '.join(eco_tops)}")
    for layout, path in ((base, options.base), (eco, options.eco)):
        if not layout.has_cell(changed):
            raise CannotCompare(f"{path} holds no cell {changed}")
    if changed in base_tops or changed in eco_tops:
        raise CannotCompare(f"{changed} is a top cell, so nothing is left to compare")

    # A cell that anything else places stays shared, and must be equal, even
    # where the changed cell places it too.
    outside = cells_outside(base, changed) | cells_outside(eco, changed)
    allowed = (cells_below(base, changed) | cells_below(eco, changed)) - outside

    differences = Differences(base, eco)
    base_names = cell_names(base)
    eco_names = cell_names(eco)
    failures.extend(differences.header)
    for cell in sorted(base_names ^ eco_names):
        if cell not in allowed:
            failures.append(f"{cell}: only in {'BASE' if cell in base_names else 'ECO'}")
    for cell in sorted(differences.counts):
        if cell not in allowed:
            failures.append(f"{cell}: {counted(differences.shape_count([cell]), 'shape')} and "
                            f"{counted(differences.instance_count([cell]), 'instance')} differ")

    if failures:
        print(f"ECO TOP DIFFERS outside {changed}")
        for line in failures[:SHOWN]:
            print(f"  {line}")
        for line in differences.listing(("BASE", "ECO"), set(differences.counts) - allowed):
            print(line)
        return 1

    differing = sorted(differences.counts)
    removed = sorted((base_names - eco_names) & allowed)
    added = sorted((eco_names - base_names) & allowed)
    if not differing and not removed and not added:
        print(f"ECO TOP SAME AS BASE: {changed} is unchanged, so the ECO layout was not merged")
        return 1

    lines = []
    for cell in differing:
        lines.append(f"  {cell}: {counted(differences.shape_count([cell]), 'shape')} and "
                     f"{counted(differences.instance_count([cell]), 'instance')} differ")
    for cell in removed:
        lines.append(f"  {cell}: in BASE only, placed by {changed} alone")
    for cell in added:
        lines.append(f"  {cell}: in ECO only, placed by {changed} alone")

    if options.changed_gds:
        source = read_layout(options.changed_gds)
        if not source.has_cell(changed):
            raise CannotCompare(f"{options.changed_gds} holds no cell {changed}")
        # The merge stacks a copy of a standard cell for every GDS that holds
        # it, so the top's copies are compared to the source with the
        # duplicates left out.
        merged = Differences(eco, source, eco.cell(changed), source.cell(changed),
                             db.LayoutDiff.IgnoreDuplicates)
        if merged.header or merged.counts:
            print(f"ECO TOP DIFFERS from {options.changed_gds} in {changed}")
            for cell in sorted(merged.counts)[:SHOWN]:
                print(f"  {cell}: {counted(merged.shape_count([cell]), 'shape')} and "
                      f"{counted(merged.instance_count([cell]), 'instance')} differ")
            for line in merged.listing(("ECO", "SOURCE")):
                print(line)
            return 1
        below = len(cells_below(eco, changed)) - 1
        lines.append(f"  {changed} and its {below} cells are those of {options.changed_gds}")

    equal = len(base_names & eco_names) - len(differing)
    print(f"ECO TOP: {equal} cells equal, {changed} differs "
          f"({counted(differences.shape_count(allowed), 'shape')}, "
          f"{counted(differences.instance_count(allowed), 'instance')}), top cell equal")
    for line in lines:
        print(line)
    return 0


# =============================================================================
# Final files of two builds
# =============================================================================

# The final DEF and SPEF carry no date (the SPEF *DATE field is written
# empty), so every file but a GDS is compared byte for byte.
def first_differing_line(first, second):
    with open(first, "rb") as first_file, open(second, "rb") as second_file:
        for number, (first_line, second_line) in enumerate(zip_longest(first_file, second_file), 1):
            if first_line != second_line:
                return number
    return None


def compare_file(reference, build):
    absent = [label for label, path in (("reference", reference), ("build", build)) if not path.is_file()]
    if absent:
        return False, f"missing in {' and '.join(absent)}", []
    if build.suffix == ".gds":
        try:
            equal, summary, lines = same_layout(reference, build)
        except CannotCompare as error:
            return False, "unreadable", [f"  {error}"]
        return equal, summary.replace("SAME", "same").replace("DIFFERENT", "differs in"), lines
    line = first_differing_line(reference, build)
    if line is None:
        return True, "same bytes", []
    return False, f"differs from line {line}", []


def run_builds(options):
    reference = Path(options.reference)
    build = Path(options.build)
    if not options.files:
        raise CannotCompare("no files to compare")

    rows = []
    details = []
    for name in options.files:
        equal, result, lines = compare_file(reference / name, build / name)
        rows.append((name, result, equal))
        if lines:
            details.append(f"{name}:")
            details.extend(lines)

    differing = sum(not equal for _, _, equal in rows)
    width = max(len(name) for name, _, _ in rows)
    table = [f"# Written by {options.command}",
             f"# Build      {build}",
             f"# Reference  {reference}",
             "",
             f"{'File':<{width}}  Result",
             f"{'-' * width}  {'-' * 24}"]
    table.extend(f"{name:<{width}}  {result}" for name, result, _ in rows)
    table.append("")
    table.append(f"{len(rows) - differing} of {len(rows)} files equal")

    Path(options.table).parent.mkdir(parents=True, exist_ok=True)
    Path(options.table).write_text("\n".join(table + details) + "\n")
    print("\n".join(table[4:]))
    for line in details:
        print(line)
    return 1 if differing else 0


# =============================================================================
# Command line
# =============================================================================

def main():
    parser = argparse.ArgumentParser(description="Compare the layouts and final files of two builds.")
    uses = parser.add_subparsers(dest="use", required=True)

    same = uses.add_parser("same", help="every cell, shape and instance of two GDS files equal")
    same.add_argument("first")
    same.add_argument("second")
    same.set_defaults(run=run_same)

    eco_top = uses.add_parser("eco-top", help="ECO top equal to the base top but below one cell")
    eco_top.add_argument("base")
    eco_top.add_argument("eco")
    eco_top.add_argument("--changed", required=True, help="cell whose own subcells may differ")
    eco_top.add_argument("--changed-gds", help="GDS that the changed cell must equal in the ECO top")
    eco_top.set_defaults(run=run_eco_top)

    builds = uses.add_parser("builds", help="final files of two build folders")
    builds.add_argument("reference")
    builds.add_argument("build")
    builds.add_argument("files", nargs="*", help="paths below both folders")
    builds.add_argument("--table", required=True)
    builds.add_argument("--command", default="scripts/compare_layouts.py builds")
    builds.set_defaults(run=run_builds)

    options = parser.parse_args()
    try:
        return options.run(options)
    except CannotCompare as error:
        print(f"compare_layouts.py: {error}", file=sys.stderr)
        return 2


if __name__ == "__main__":
    sys.exit(main())
