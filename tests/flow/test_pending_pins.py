# ----------------------------------------------------------------------
# test_pending_pins.py  Pending rows against the pins that fail under them
# ----------------------------------------------------------------------

import json
import subprocess
import sys
from pathlib import Path

SCRIPT = Path(__file__).resolve().parents[2] / "scripts" / "pending_pins.py"

SLEW_HEADER = """max slew

Pin                                        Limit        Slew       Slack
------------------------------------------------------------------------
"""

# The response-ready ECO's slew report at SS, func, in the layout of
# commit 377321c (the first pin metal stage without slew repair), and the
# pending row that covered it then, which names only the frozen top's two
# register-file clock pins and by description, not by name
PRESENT_SLEW = SLEW_HEADER + """\
u_merge/u_page_low/u_macro/wclk             0.080000    0.103800   -0.023800 (VIOLATED)
u_merge/u_page_low/u_macro/rclk             0.080000    0.103800   -0.023800 (VIOLATED)
u_merge/_1578_/A                            0.080000    0.086200   -0.006200 (VIOLATED)
load_slew43269/Y                            0.080000    0.084000   -0.004000 (VIOLATED)
u_slot_manager/_34322_/B1                   0.080000    0.082500   -0.002500 (VIOLATED)
u_slot_manager/rebuffer16781/A              0.080000    0.082400   -0.002400 (VIOLATED)
u_page_table/load_slew46667/A               0.080000    0.080100   -0.000100 (VIOLATED)
"""
PRESENT_ROW = ("wob_response_ready:electrical   the frozen top's 2 register-file clock pins over 80 ps, "
               "which the mend leaves as they are (see wob:electrical)\n")

TWO_PINS = SLEW_HEADER + """\
u_merge/u_page_low/u_macro/wclk             0.080000    0.103800   -0.023800 (VIOLATED)
u_merge/u_page_low/u_macro/rclk             0.080000    0.103800   -0.023800 (VIOLATED)
"""
NAMED_ROW = ("wob_response_ready:electrical   2 pins over 80 ps at SS: u_merge/u_page_low/u_macro/wclk "
             "103.8 ps, u_merge/u_page_low/u_macro/rclk 103.8 ps (run 1)\n")


def signoff_folder(tmp_path, slew_text, status="fail"):
    folder = tmp_path / "wob_response_ready"
    (folder / "timing" / "func" / "SS").mkdir(parents=True)
    (folder / "timing" / "func" / "SS" / "max_slew.rpt").write_text(slew_text)
    items = [{"name": "slew/func/SS", "status": status, "text": "..."},
             {"name": "capacitance/func/SS", "status": "pass", "text": "..."}]
    (folder / "report.json").write_text(json.dumps({"checks": {"electrical": {"status": status,
                                                                              "items": items}}}))
    return folder


def run(tmp_path, row, folder=None, own=None):
    pending = tmp_path / "pending"
    pending.write_text(row)
    command = [sys.executable, str(SCRIPT), "--pending", str(pending)]
    if folder:
        command += ["--signoff", f"wob_response_ready={folder}"]
    if own:
        command += ["--own", own]
    return subprocess.run(command, capture_output=True, text=True)


def test_present_layout_fails(tmp_path):
    result = run(tmp_path, PRESENT_ROW, signoff_folder(tmp_path, PRESENT_SLEW))
    assert result.returncode == 1
    assert "7 failing pins that the pending row does not name" in result.stdout
    assert "u_merge/_1578_/A" in result.stdout


def test_new_pin_under_a_named_row_fails(tmp_path):
    result = run(tmp_path, NAMED_ROW, signoff_folder(tmp_path, PRESENT_SLEW))
    assert result.returncode == 1
    assert "5 failing pins that the pending row does not name" in result.stdout


def test_named_pins_pass(tmp_path):
    result = run(tmp_path, NAMED_ROW, signoff_folder(tmp_path, TWO_PINS))
    assert result.returncode == 0, result.stdout
    assert "2 failing pins, 2 named" in result.stdout


def test_row_naming_a_passing_pin_fails(tmp_path):
    one_pin = SLEW_HEADER + TWO_PINS.splitlines(keepends=True)[-1]
    result = run(tmp_path, NAMED_ROW, signoff_folder(tmp_path, one_pin))
    assert result.returncode == 1
    assert "names 1 pins that do not fail: u_merge/u_page_low/u_macro/wclk" in result.stdout


def test_missing_slew_report_fails(tmp_path):
    folder = signoff_folder(tmp_path, TWO_PINS)
    (folder / "timing" / "func" / "SS" / "max_slew.rpt").unlink()
    result = run(tmp_path, NAMED_ROW, folder)
    assert result.returncode == 1


def test_unread_slew_line_fails(tmp_path):
    result = run(tmp_path, NAMED_ROW, signoff_folder(tmp_path, TWO_PINS + "garbled line\n"))
    assert result.returncode == 1
    assert "unread line" in result.stdout


def test_own_clock_check_names_every_pin(tmp_path):
    report = tmp_path / "flat.rpt"
    report.write_text("max slew\n\nPin   Limit   Slew   Slack\n----\n"
                      "clkbuf_leaf_1_x/A                      40.00   42.90   -2.90 (VIOLATED)\n"
                      "u_a/_1_/A                              80.00   81.00   -1.00 (VIOLATED)\n")
    row = "top-clock-transition 1 pin over 40 ps: clkbuf_leaf_1_x/A 42.9 ps (run 1)\n"
    assert run(tmp_path, row, own=f"top-clock-transition={report}:40").returncode == 0
    missing = run(tmp_path, "top-clock-transition 1 pin over 40 ps (run 1)\n",
                  own=f"top-clock-transition={report}:40")
    assert missing.returncode == 1
    assert "clkbuf_leaf_1_x/A" in missing.stdout


def test_port_without_buffer_must_be_named(tmp_path):
    folder = signoff_folder(tmp_path, TWO_PINS)
    report = json.loads((folder / "report.json").read_text())
    report["checks"]["electrical"]["items"].append(
        {"name": "port_buffers", "status": "fail",
         "text": "1 ports meet logic with no buffer or pad between: iommu_rsp_ready"})
    (folder / "report.json").write_text(json.dumps(report))
    result = run(tmp_path, NAMED_ROW, folder)
    assert result.returncode == 1
    assert "iommu_rsp_ready" in result.stdout
    named = NAMED_ROW.rstrip("\n") + "; port iommu_rsp_ready meets the gate with no buffer\n"
    assert run(tmp_path, named, folder).returncode == 0
