# ----------------------------------------------------------------------
# test_check_floorplan.py  Floorplan check on good and damaged layouts
# ----------------------------------------------------------------------

import os
import re
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[2]
PLACED = ROOT / "build" / "wob_slice" / "global.def"
PLATFORM = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7"


def run_check(def_file):
    lefs = [str(PLATFORM / "lef" / f"asap7sc7p5t_28_{vt}_1x_220121a.lef") for vt in ("L", "R", "SL")]
    lefs.append(str(PLATFORM / "lef" / "fakeregfile_128x64.lef"))
    command = [
        sys.executable, str(ROOT / "scripts" / "check_floorplan.py"), str(def_file),
        "--design", "wob_slice",
        "--setup", str(ROOT / "flow" / "wob_slice" / "setup.tcl"),
        "--limits", str(ROOT / "signoff" / "wob_slice.limits.toml"),
        "--longlife", str(ROOT / "constraints" / "longlife.tcl"),
        "--lef", *lefs,
    ]
    return subprocess.run(command, cwd=ROOT, capture_output=True, text=True)


@pytest.fixture(scope="module")
def placed_text():
    if not PLACED.exists():
        pytest.fail(f"{PLACED} is missing: run the flow through global placement first")
    return PLACED.read_text()


def test_placed_slice_passes(placed_text):
    result = run_check(PLACED)
    assert result.returncode == 0, result.stdout + result.stderr


# Damaged copies
def test_turned_register_file_fails(placed_text, tmp_path):
    damaged, count = re.subn(r"(fakeregfile_128x64 \+ FIXED \( \d+ \d+ \) )FN", r"\1N", placed_text, count=1)
    assert count == 1
    path = tmp_path / "turned.def"
    path.write_text(damaged)
    result = run_check(path)
    assert result.returncode != 0
    assert "not FN" in result.stdout


def test_pin_on_wrong_edge_fails(placed_text, tmp_path):
    die = re.search(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", placed_text)
    east_x = die.group(3)
    pattern = r"(- ing_in_data\[0\] \+ NET ing_in_data\[0\] .*?\+ FIXED \( )(\d+)( \d+ \) )(\w+)"
    damaged, count = re.subn(pattern, lambda m: m.group(1) + east_x + m.group(3) + m.group(4), placed_text, count=1, flags=re.S)
    assert count == 1
    path = tmp_path / "pin.def"
    path.write_text(damaged)
    result = run_check(path)
    assert result.returncode != 0
