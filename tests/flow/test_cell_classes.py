# ----------------------------------------------------------------------
# test_cell_classes.py  Cell classes on small netlists and DEFs
# ----------------------------------------------------------------------

import subprocess
import sys
from pathlib import Path

SCRIPT = Path(__file__).resolve().parents[2] / "scripts" / "cell_classes.py"

KIT = "_ASAP7_75t_R"

COMPONENTS = [
    ("u_ingress/i1_data\\[0\\]$_DFF_P_", "SDFHx1"),
    ("u_ingress/_5_", "INVx1"),
    ("u_merge/fab_data\\[0\\]$_DFF_P_", "SDFHx1"),
    ("u_merge/_6_", "NAND2x1"),
    ("u_merge/u_gate/u_icg", "ICGx1"),
    ("clkbuf_leaf_0_clk", "BUFx4"),
    ("hold1", "HB1xp67"),
    ("hold2", "HB1xp67"),
    ("hold3", "BUFx2"),
    ("rebuffer7", "BUFx2"),
    ("u_merge/remap2", "AND2x2"),
    ("_9_", "TIEHIx1"),
    ("TAP_TAPCELL_ROW_0_1", "TAPCELL"),
    ("FILLER_0_1", "FILLERxp5"),
]

PORTS = [("clk", "INPUT"), ("rp_data[0]", "INPUT"), ("scan_in[0]", "INPUT"), ("scan_en", "INPUT"),
         ("enable", "INPUT"), ("fab_data[0]", "OUTPUT")]

NETS = [
    ("clk", ["( PIN clk )", "( clkbuf_leaf_0_clk A )"]),
    ("clk_leaf", ["( clkbuf_leaf_0_clk Y )", "( u_ingress/i1_data\\[0\\]$_DFF_P_ CLK )",
                  "( u_merge/u_gate/u_icg CLK )"]),
    ("gated", ["( u_merge/u_gate/u_icg GCLK )", "( u_merge/fab_data\\[0\\]$_DFF_P_ CLK )"]),
    ("enable", ["( PIN enable )", "( u_merge/u_gate/u_icg ENA )"]),
    ("rp_data\\[0\\]", ["( PIN rp_data\\[0\\] )", "( hold2 A )"]),
    ("pad", ["( hold2 Y )", "( hold1 A )"]),
    ("padded", ["( hold1 Y )", "( u_ingress/i1_data\\[0\\]$_DFF_P_ D )"]),
    ("scan_in\\[0\\]", ["( PIN scan_in\\[0\\] )", "( u_ingress/i1_data\\[0\\]$_DFF_P_ SI )"]),
    ("scan_en", ["( PIN scan_en )", "( u_ingress/i1_data\\[0\\]$_DFF_P_ SE )",
                 "( u_merge/fab_data\\[0\\]$_DFF_P_ SE )", "( u_merge/u_gate/u_icg SE )"]),
    ("i1_qn", ["( u_ingress/i1_data\\[0\\]$_DFF_P_ QN )", "( u_ingress/_5_ A )", "( hold3 A )"]),
    ("scan_pad", ["( hold3 Y )", "( u_merge/fab_data\\[0\\]$_DFF_P_ SI )"]),
    ("i1_q", ["( u_ingress/_5_ Y )", "( u_merge/_6_ A )", "( u_merge/remap2 A )"]),
    ("one", ["( _9_ H )", "( u_merge/_6_ B )", "( u_merge/remap2 B )"]),
    ("d", ["( u_merge/_6_ Y )", "( u_merge/fab_data\\[0\\]$_DFF_P_ D )"]),
    ("fab_qn", ["( u_merge/fab_data\\[0\\]$_DFF_P_ QN )", "( rebuffer7 A )"]),
    ("fab_data\\[0\\]", ["( rebuffer7 Y )", "( PIN fab_data\\[0\\] )"]),
]


def write_def(path, components=COMPONENTS):
    lines = ["VERSION 5.8 ;", "DESIGN wob ;", "UNITS DISTANCE MICRONS 1000 ;", f"COMPONENTS {len(components)} ;"]
    lines += [f"    - {name} {master}{KIT} + PLACED ( 0 0 ) N ;" for name, master in components]
    lines += ["END COMPONENTS", f"PINS {len(PORTS)} ;"]
    for name, direction in PORTS:
        escaped = name.replace("[", "\\[").replace("]", "\\]")
        lines.append(f"    - {escaped} + NET {escaped} + DIRECTION {direction} + USE SIGNAL ;")
    lines += ["END PINS", f"NETS {len(NETS)} ;"]
    lines += [f"    - {name} {' '.join(pins)} + USE SIGNAL ;" for name, pins in NETS]
    lines += ["END NETS", "END DESIGN"]
    path.write_text("\n".join(lines) + "\n")
    return path


def run(*paths):
    return subprocess.run([sys.executable, str(SCRIPT), *map(str, paths)], capture_output=True, text=True)


def table_row(output, title, row):
    lines = output.splitlines()
    start = lines.index(title)
    for line in lines[start + 2:]:
        if not line.strip():
            break
        if line.startswith(row + " ") or line.rstrip() == row:
            return [int(value.replace(",", "")) for value in line[len(row):].split()]
    raise AssertionError(f"no row {row} in {title}")


# ======================================================================
# DEF
# ======================================================================

def test_def_classes(tmp_path):
    result = run(write_def(tmp_path / "final.def"))
    assert result.returncode == 0, result.stdout
    assert table_row(result.stdout, "Cells by class", "registers") == [2]
    assert table_row(result.stdout, "Cells by class", "scan output inverters") == [1]
    assert table_row(result.stdout, "Cells by class", "hold cells") == [3]
    assert table_row(result.stdout, "Cells by class", "timing repair") == [2]
    assert table_row(result.stdout, "Cells by class", "clock cells") == [2]
    assert table_row(result.stdout, "Cells by class", "tie cells") == [1]
    assert table_row(result.stdout, "Cells by class", "cells") == [12]
    assert table_row(result.stdout, "Cells by class", "taps") == [1]
    assert table_row(result.stdout, "Cells by class", "fill and decap") == [1]


def test_hold_cells_by_interface(tmp_path):
    result = run(write_def(tmp_path / "final.def"))
    assert table_row(result.stdout, "Hold cells by interface", "port rp_*") == [2]
    assert table_row(result.stdout, "Hold cells by interface", "scan chain") == [1]
    assert table_row(result.stdout, "Scan hops by clock branch", "other clock gates: hold cells") == [1]


def test_units_follow_fanout(tmp_path):
    result = run(write_def(tmp_path / "final.def"))
    assert table_row(result.stdout, "Cells by unit", "u_ingress") == [5]
    assert table_row(result.stdout, "Cells by unit", "u_merge") == [6]
    assert table_row(result.stdout, "Cells by unit", "outside units") == [1]


def test_bad_master_is_unclassified(tmp_path):
    components = COMPONENTS + [("hold4", "NAND2x1"), ("u_ingress/_7_", "LVLSHIFTx1")]
    result = run(write_def(tmp_path / "bad.def", components))
    assert result.returncode == 1
    assert table_row(result.stdout, "Cells by class", "unclassified") == [2]
    assert "unclassified in bad: hold4 (NAND2x1_ASAP7_75t_R)" in result.stdout
    assert "CELLS-FAIL: 2 cells fit no class" in result.stdout


def test_register_file_clock_buffers_are_clock_cells(tmp_path):
    components = COMPONENTS + [("macro_clock_buffer_124009", "BUFx12f"),
                               ("macro_clock_buffer_124009_wclk30493", "BUFx12f")]
    result = run(write_def(tmp_path / "final.def", components))
    assert result.returncode == 0, result.stdout
    assert table_row(result.stdout, "Cells by class", "clock cells") == [4]


def test_missing_file_fails(tmp_path):
    result = run(tmp_path / "none.def")
    assert result.returncode == 1
    assert "CELLS-FAIL" in result.stdout


# ======================================================================
# Verilog
# ======================================================================

VERILOG = """
module wob_clock_gate(clk, enable, gated_clk);
  input clk;
  input enable;
  output gated_clk;
  ICGx1_ASAP7_75t_R u_icg (.GCLK(gated_clk), .CLK(clk), .ENA(enable), .SE(1'b0));
endmodule

module wob_ingress(clk, rp_data, payload);
  input clk;
  input [1:0] rp_data;
  output [1:0] payload;
  wire [1:0] qn;
  DFFHQNx1_ASAP7_75t_R \\i1_data[0]$_DFF_P_  (.QN(qn[0]), .CLK(clk), .D(rp_data[0]));
  DFFHQNx1_ASAP7_75t_R \\i1_data[1]$_DFF_P_  (.QN(qn[1]), .CLK(clk), .D(rp_data[1]));
  INVx1_ASAP7_75t_R _1_ (.Y(payload[0]), .A(qn[0]));
  assign payload[1] = qn[1];
endmodule

module wob(clk, enable, rp_data, fab_data);
  input clk;
  input enable;
  input [1:0] rp_data;
  output [1:0] fab_data;
  wire [1:0] payload;
  wire gated;
  wob_ingress u_ingress (.clk(clk), .rp_data(rp_data), .payload(payload));
  wob_clock_gate u_gate (.clk(clk), .enable(enable), .gated_clk(gated));
  INVx1_ASAP7_75t_R _2_ (.Y(fab_data[1]), .A(payload[1]));
  AND2x2_ASAP7_75t_R _3_ (.Y(fab_data[0]), .A(payload[0]), .B(gated));
  fakeregfile_64x64 u_macro (.rclk(gated), .wdata_in({ fab_data[1], fab_data[0] }));
endmodule
"""


def test_verilog_hierarchy(tmp_path):
    netlist = tmp_path / "wob.v"
    netlist.write_text(VERILOG)
    result = run(f"synth={netlist}")
    assert result.returncode == 0, result.stdout
    assert table_row(result.stdout, "Cells by class", "registers") == [2]
    assert table_row(result.stdout, "Cells by class", "scan output inverters") == [2]
    assert table_row(result.stdout, "Cells by class", "logic") == [1]
    assert table_row(result.stdout, "Cells by class", "clock cells") == [1]
    assert table_row(result.stdout, "Cells by class", "macros") == [1]
    assert table_row(result.stdout, "Cells by unit", "u_ingress") == [3]
    assert table_row(result.stdout, "Cells by unit", "u_gate") == [1]
    assert table_row(result.stdout, "Cells by unit", "outside units") == [2]


def test_verilog_unread_expression_fails(tmp_path):
    netlist = tmp_path / "wob.v"
    netlist.write_text(VERILOG.replace("assign payload[1] = qn[1];", "assign payload[1] = qn[1] & qn[0];"))
    result = run(netlist)
    assert result.returncode == 1
    assert "CELLS-FAIL" in result.stdout
