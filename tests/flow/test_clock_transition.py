# ----------------------------------------------------------------------
# test_clock_transition.py  Clock transition check on small reports
# ----------------------------------------------------------------------

import subprocess
import sys
from pathlib import Path

SCRIPT = Path(__file__).resolve().parents[2] / "scripts" / "clock_transition.py"

HEADER = """max slew

Pin                                    Limit    Slew   Slack
------------------------------------------------------------
"""


def run(tmp_path, text):
    report = tmp_path / "electrical.rpt"
    report.write_text(text)
    return subprocess.run([sys.executable, str(SCRIPT), str(report), "--limit", "40"],
                          capture_output=True, text=True)


def test_clock_pin_over_fails(tmp_path):
    result = run(tmp_path, HEADER +
                 "u_a/_1_/A                              80.00  120.00  -40.00 (VIOLATED)\n"
                 "clkbuf_leaf_4_x/A                      40.00   41.50   -1.50 (VIOLATED)\n")
    assert result.returncode == 1
    assert "1 clock pins over 40 ps" in result.stdout


def test_data_pins_only_pass(tmp_path):
    result = run(tmp_path, HEADER +
                 "u_a/_1_/A                              80.00  120.00  -40.00 (VIOLATED)\n"
                 "\nmax capacitance\n\nPin   Limit   Cap   Slack\n"
                 "u_b/_2_/Y                              23.04   30.00   -6.96 (VIOLATED)\n")
    assert result.returncode == 0, result.stdout
    assert "no clock pin over 40 ps" in result.stdout


def test_unread_line_fails(tmp_path):
    result = run(tmp_path, HEADER + "clkbuf_leaf_4_x/A 40.00 garbled\n")
    assert result.returncode == 1
    assert "unread line" in result.stdout


def test_missing_report_fails(tmp_path):
    result = subprocess.run([sys.executable, str(SCRIPT), str(tmp_path / "none.rpt"), "--limit", "40"],
                            capture_output=True, text=True)
    assert result.returncode == 1
