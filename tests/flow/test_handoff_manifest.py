# ----------------------------------------------------------------------
# test_handoff_manifest.py  Manifest of a hand-off folder
# ----------------------------------------------------------------------

import hashlib
import subprocess
import sys
from pathlib import Path

SCRIPT = Path(__file__).resolve().parents[2] / "scripts" / "handoff_manifest.py"


def run(folder, *names):
    return subprocess.run([sys.executable, str(SCRIPT), str(folder), *names, "--note", "one RC corner"],
                          capture_output=True, text=True)


def test_listed_files_pass(tmp_path):
    (tmp_path / "timing").mkdir()
    (tmp_path / "wob.lef").write_text("VERSION 5.8 ;\n")
    (tmp_path / "timing" / "summary.txt").write_text("HANDOFF wob func slow\n")
    result = run(tmp_path, "wob.lef", "timing/summary.txt")
    assert result.returncode == 0, result.stdout
    lines = result.stdout.splitlines()
    assert lines[1] == "# one RC corner"
    digest = hashlib.sha256(b"VERSION 5.8 ;\n").hexdigest()
    assert lines[3].split() == ["wob.lef", "14", digest]
    assert lines[4].split()[0] == "timing/summary.txt"


def test_missing_file_fails(tmp_path):
    (tmp_path / "wob.lef").write_text("VERSION 5.8 ;\n")
    result = run(tmp_path, "wob.lef", "wob_slow.spef")
    assert result.returncode == 1
    assert "MANIFEST-FAIL: wob_slow.spef is missing" in result.stdout
    assert "sha256" not in result.stdout


def test_empty_file_fails(tmp_path):
    (tmp_path / "wob.func.sdc").write_text("")
    result = run(tmp_path, "wob.func.sdc")
    assert result.returncode == 1
    assert "MANIFEST-FAIL: wob.func.sdc is empty" in result.stdout


def test_name_outside_folder_fails(tmp_path):
    folder = tmp_path / "wob"
    folder.mkdir()
    (tmp_path / "other.v").write_text("module other; endmodule\n")
    result = run(folder, "../other.v")
    assert result.returncode == 1
    assert "lies outside" in result.stdout
