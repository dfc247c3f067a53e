# =============================================================================
# test_compare_layouts.py  Layout comparison on small made-up layouts
# =============================================================================

import subprocess
import sys
import tempfile
import unittest
from pathlib import Path

import klayout.db as db

SCRIPT = Path(__file__).resolve().parents[2] / "scripts" / "compare_layouts.py"


# =============================================================================
# Layouts
# =============================================================================

# A top that places a partition (BLOCK) twice, another partition (OTHER), a
# standard cell that all three place (SHARED) and one that BLOCK alone
# places (OWN). Each change names the cell, the shape or the instance to
# alter in a copy.
def write_layout(path, changes=(), timestamps=True, library="LIB"):
    changes = set(changes)
    layout = db.Layout()
    layout.dbu = 0.00025
    metal = layout.layer(19, 0)
    label = layout.layer(19, 251)

    shared = layout.create_cell("SHARED")
    shared.shapes(metal).insert(db.Box(0, 0, 400, 100 if "shared" not in changes else 104))
    own = layout.create_cell("ADDED" if "own renamed" in changes else "OWN")
    own.shapes(metal).insert(db.Box(0, 0, 200, 200))

    block = layout.create_cell("BLOCK")
    block.shapes(metal).insert(db.Path([db.Point(0, 500), db.Point(4000 if "block" not in changes else 4400, 500)], 72))
    block.insert(db.CellInstArray(shared.cell_index(), db.Trans(100, 100)))
    block.insert(db.CellInstArray(own.cell_index(), db.Trans(600, 100)))
    block.shapes(label).insert(db.Text("out", db.Trans(50, 50)))

    other = layout.create_cell("OTHER")
    other.shapes(metal).insert(db.Box(0, 0, 3000, 72))
    other.insert(db.CellInstArray(shared.cell_index(), db.Trans(200, 200)))

    top = layout.create_cell("TOP")
    top.insert(db.CellInstArray(block.cell_index(), db.Trans(0, 0)))
    top.insert(db.CellInstArray(block.cell_index(), db.Trans(0, 5000 if "placement" not in changes else 5008)))
    top.insert(db.CellInstArray(other.cell_index(), db.Trans(6000, 0)))
    top.insert(db.CellInstArray(shared.cell_index(), db.Trans(9000, 0)))
    top.shapes(label).insert(db.Text("VDD" if "text" not in changes else "VSS", db.Trans(10, 10)))
    top.shapes(metal).insert(db.Box(0, 0, 10000, 72).moved(0, 4 if "top" in changes else 0))

    options = db.SaveLayoutOptions()
    options.gds2_write_timestamps = timestamps
    options.gds2_libname = library
    layout.write(str(path), options)
    return path


def compare(*arguments):
    result = subprocess.run([sys.executable, str(SCRIPT), *map(str, arguments)],
                            capture_output=True, text=True)
    return result.returncode, result.stdout + result.stderr


class Folder(unittest.TestCase):

    def setUp(self):
        self.folder = tempfile.TemporaryDirectory()
        self.path = Path(self.folder.name)
        self.base = write_layout(self.path / "base.gds")

    def tearDown(self):
        self.folder.cleanup()

    def layout(self, name, *changes, **settings):
        return write_layout(self.path / name, changes, **settings)


# =============================================================================
# Same layout
# =============================================================================

class SameLayout(Folder):

    def test_rewrite_without_dates_is_same(self):
        status, output = compare("same", self.base, self.layout("plain.gds", timestamps=False))
        self.assertEqual(status, 0, output)
        self.assertIn("SAME 5 cells", output)

    def test_moved_shape_differs(self):
        status, output = compare("same", self.base, self.layout("moved.gds", "shared"))
        self.assertEqual(status, 1, output)
        self.assertIn("DIFFERENT 1 of 5 cells", output)
        self.assertIn("SHARED: box only in B: on 19/0 (0,0;400,104)", output)

    def test_moved_instance_differs(self):
        status, output = compare("same", self.base, self.layout("placed.gds", "placement"))
        self.assertEqual(status, 1, output)
        self.assertIn("TOP: instance only in B: BLOCK r0 0,5008", output)

    def test_changed_text_differs(self):
        status, output = compare("same", self.base, self.layout("text.gds", "text"))
        self.assertEqual(status, 1, output)
        self.assertIn("TOP: text only in A", output)

    def test_library_name_differs(self):
        status, output = compare("same", self.base, self.layout("library.gds", library="OTHER"))
        self.assertEqual(status, 1, output)
        self.assertIn("library names LIB and OTHER", output)

    def test_renamed_cell_differs(self):
        status, output = compare("same", self.base, self.layout("renamed.gds", "own renamed"))
        self.assertEqual(status, 1, output)
        self.assertIn("OWN: only in A", output)
        self.assertIn("ADDED: only in B", output)

    def test_missing_file_cannot_run(self):
        status, output = compare("same", self.base, self.path / "absent.gds")
        self.assertEqual(status, 2, output)
        self.assertIn("absent.gds is missing", output)

    def test_empty_file_cannot_run(self):
        (self.path / "empty.gds").write_bytes(b"")
        status, output = compare("same", self.base, self.path / "empty.gds")
        self.assertEqual(status, 2, output)


# =============================================================================
# ECO top
# =============================================================================

class EcoTop(Folder):

    def test_change_below_block_passes(self):
        eco = self.layout("eco.gds", "block", "own renamed")
        status, output = compare("eco-top", self.base, eco, "--changed", "BLOCK")
        self.assertEqual(status, 0, output)
        self.assertIn("ECO TOP: 3 cells equal, BLOCK differs (2 shapes, 2 instances), top cell equal", output)
        self.assertIn("OWN: in BASE only, placed by BLOCK alone", output)
        self.assertIn("ADDED: in ECO only, placed by BLOCK alone", output)

    def test_shared_cell_must_be_equal(self):
        eco = self.layout("eco.gds", "block", "shared")
        status, output = compare("eco-top", self.base, eco, "--changed", "BLOCK")
        self.assertEqual(status, 1, output)
        self.assertIn("ECO TOP DIFFERS outside BLOCK", output)
        self.assertIn("SHARED: 2 shapes and 0 instances differ", output)

    def test_top_shape_must_be_equal(self):
        eco = self.layout("eco.gds", "block", "top")
        status, output = compare("eco-top", self.base, eco, "--changed", "BLOCK")
        self.assertEqual(status, 1, output)
        self.assertIn("TOP: box only in ECO: on 19/0 (0,4;10000,76)", output)

    def test_block_placement_must_be_equal(self):
        eco = self.layout("eco.gds", "block", "placement")
        status, output = compare("eco-top", self.base, eco, "--changed", "BLOCK")
        self.assertEqual(status, 1, output)
        self.assertIn("TOP: 0 shapes and 2 instances differ", output)

    def test_unchanged_block_fails(self):
        eco = self.layout("eco.gds", timestamps=False)
        status, output = compare("eco-top", self.base, eco, "--changed", "BLOCK")
        self.assertEqual(status, 1, output)
        self.assertIn("BLOCK is unchanged", output)

    def test_block_must_match_its_own_layout(self):
        eco = self.layout("eco.gds", "block")
        right = self.layout("right.gds", "block", timestamps=False)
        status, output = compare("eco-top", self.base, eco, "--changed", "BLOCK", "--changed-gds", right)
        self.assertEqual(status, 0, output)
        self.assertIn("BLOCK and its 2 cells are those of", output)

        status, output = compare("eco-top", self.base, eco, "--changed", "BLOCK", "--changed-gds", self.base)
        self.assertEqual(status, 1, output)
        self.assertIn("ECO TOP DIFFERS from", output)

    def test_unknown_cell_cannot_run(self):
        status, output = compare("eco-top", self.base, self.base, "--changed", "NONE")
        self.assertEqual(status, 2, output)
        self.assertIn("holds no cell NONE", output)


# =============================================================================
# Final files of two builds
# =============================================================================

class Builds(Folder):

    def test_table(self):
        for build in ("reference", "build"):
            results = self.path / build / "top" / "results"
            results.mkdir(parents=True)
            write_layout(results / "6_final.gds", timestamps=build == "reference")
            (results / "6_final.def").write_text("VERSION 5.8 ;\nDESIGN top ;\n")
            (results / "6_final.spef").write_text(f"*SPEF\n*DESIGN \"{build}\"\n")
        (self.path / "build" / "top" / "results" / "6_final.v").write_text("module top;\nendmodule\n")

        table = self.path / "build" / "compare" / "rebuild.txt"
        files = [f"top/results/6_final.{suffix}" for suffix in ("gds", "def", "spef", "v")]
        status, output = compare("builds", self.path / "reference", self.path / "build", *files, "--table", table)
        self.assertEqual(status, 1, output)
        text = table.read_text()
        self.assertRegex(text, r"top/results/6_final.gds +same 5 cells")
        self.assertRegex(text, r"top/results/6_final.def +same bytes")
        self.assertRegex(text, r"top/results/6_final.spef +differs from line 2")
        self.assertRegex(text, r"top/results/6_final.v +missing in reference")
        self.assertIn("2 of 4 files equal", text)

    def test_no_files_cannot_run(self):
        status, output = compare("builds", self.path, self.path, "--table", self.path / "table.txt")
        self.assertEqual(status, 2, output)


if __name__ == "__main__":
    unittest.main()
