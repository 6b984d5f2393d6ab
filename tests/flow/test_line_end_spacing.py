# ----------------------------------------------------------------------
# test_line_end_spacing.py  Line-end check and abstract gaps on small layouts
# ----------------------------------------------------------------------

import subprocess
import sys
from pathlib import Path

import klayout.db as db

ROOT = Path(__file__).resolve().parents[2]
LINE_END = ROOT / "scripts" / "line_end_spacing.py"
GAPS = ROOT / "scripts" / "abstract_gaps.py"

M6 = (60, 0)
M6_PIN = (60, 251)

# ======================================================================
# Layouts
# ======================================================================


# A block cell with one M6 pin wire whose left end is a via pad, placed
# in a top cell that ends its own M6 wire on the same track a given gap
# short of the pad. Units are nm.
def write_layout(path, gap, pad_layer=M6):
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("top")
    block = layout.create_cell("block")
    metal = layout.layer(*M6)
    block.shapes(metal).insert(db.Box(1060, 0, 3000, 32))
    block.shapes(layout.layer(*pad_layer)).insert(db.Box(1000, 0, 1060, 32))
    block.shapes(layout.layer(*M6_PIN)).insert(db.Box(1060, 0, 3000, 32))
    top.insert(db.CellInstArray(block.cell_index(), db.Trans(db.Vector(5000, 1000))))
    top.shapes(metal).insert(db.Box(0, 1000, 6000 - gap, 1032))
    top.shapes(metal).insert(db.Box(0, 1256, 9000, 1288))
    layout.write(str(path))


def line_end(gds, tmp_path):
    return subprocess.run([sys.executable, str(LINE_END), str(gds), "--name", "test", "--rules", "M6.S.2",
                           "--report", str(tmp_path / "report.txt")], capture_output=True, text=True)


# ======================================================================
# Line ends
# ======================================================================

def test_gap_at_short_edges_fails(tmp_path):
    gds = tmp_path / "short.gds"
    write_layout(gds, 10)
    result = line_end(gds, tmp_path)
    assert result.returncode == 1, result.stdout
    assert "M6.S.2 40 nm: 3 shapes, 1 markers, least gap 10 nm" in result.stdout
    assert "M6.S.2 10 nm at (5.995, 1.016) um" in (tmp_path / "report.txt").read_text()


def test_gap_of_the_rule_passes(tmp_path):
    gds = tmp_path / "clear.gds"
    write_layout(gds, 40)
    result = line_end(gds, tmp_path)
    assert result.returncode == 0, result.stdout
    assert "LINE-END PASS test" in result.stdout


def test_pin_shapes_count_as_metal(tmp_path):
    gds = tmp_path / "pin.gds"
    write_layout(gds, 10, pad_layer=M6_PIN)
    result = line_end(gds, tmp_path)
    assert result.returncode == 1, result.stdout


def test_layout_without_the_layer_fails(tmp_path):
    gds = tmp_path / "empty.gds"
    layout = db.Layout()
    layout.create_cell("top").shapes(layout.layer(20, 0)).insert(db.Box(0, 0, 100, 18))
    layout.write(str(gds))
    result = line_end(gds, tmp_path)
    assert result.returncode == 2
    assert "no M6 shapes" in result.stdout


# ======================================================================
# Abstract gaps
# ======================================================================

LEF = """MACRO block
  CLASS BLOCK ;
  SIZE 3 BY 1 ;
  PIN pin
    PORT
      LAYER M6 ;
        RECT 1.06 0 3 0.032 ;
    END
  END pin
END block
"""


def test_metal_outside_the_abstract_is_listed(tmp_path):
    gds = tmp_path / "block.gds"
    layout = db.Layout()
    layout.dbu = 0.001
    block = layout.create_cell("block")
    block.shapes(layout.layer(*M6)).insert(db.Box(1000, 0, 3000, 32))
    layout.write(str(gds))
    lef = tmp_path / "block.lef"
    lef.write_text(LEF)
    out = tmp_path / "gaps.tsv"
    result = subprocess.run([sys.executable, str(GAPS), str(gds), str(lef), "--out", str(out)],
                            capture_output=True, text=True)
    assert result.returncode == 0, result.stdout + result.stderr
    rows = [line.split("\t") for line in out.read_text().splitlines() if not line.startswith("#")]
    assert rows == [["M6", "1.000", "0.000", "1.060", "0.032"]]


def test_current_abstract_outside_the_abstract_is_listed(tmp_path):
    gds = tmp_path / "block.gds"
    layout = db.Layout()
    layout.dbu = 0.001
    block = layout.create_cell("block")
    block.shapes(layout.layer(*M6)).insert(db.Box(1060, 0, 3000, 32))
    layout.write(str(gds))
    lef = tmp_path / "block.lef"
    lef.write_text(LEF)
    current = tmp_path / "current.lef"
    current.write_text(LEF.replace("  END pin\n", "  END pin\n  OBS\n    LAYER M6 ;\n      RECT 4.000 0.000 4.500 0.200 ;\n  END\n"))
    out = tmp_path / "gaps.tsv"
    result = subprocess.run([sys.executable, str(GAPS), str(gds), str(lef), "--current-lef", str(current),
                             "--out", str(out)], capture_output=True, text=True)
    assert result.returncode == 0, result.stdout + result.stderr
    rows = [line.split("\t") for line in out.read_text().splitlines() if not line.startswith("#")]
    assert rows == [["M6", "4.000", "0.000", "4.500", "0.200"]]
