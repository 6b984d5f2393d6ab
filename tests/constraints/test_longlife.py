#!/usr/bin/env python3
# ----------------------------------------------------------------------
# test_longlife.py  Committed long-life set-up equals a fresh run
# ----------------------------------------------------------------------

import difflib
import subprocess
import sys
import tempfile
import unittest
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
SCRIPT = ROOT / "scripts" / "longlife.py"
COMMITTED = ROOT / "constraints" / "longlife.tcl"


class LongLifeTest(unittest.TestCase):

    def test_committed_file_is_current(self):
        with tempfile.TemporaryDirectory() as folder:
            fresh = Path(folder) / "longlife.tcl"
            run = subprocess.run([sys.executable, str(SCRIPT), "--output", str(fresh)],
                                 capture_output=True, text=True)
            self.assertEqual(run.returncode, 0, f"longlife.py failed: {run.stderr.strip()}")
            expected = fresh.read_text()

        self.assertTrue(COMMITTED.is_file(), f"{COMMITTED.relative_to(ROOT)} is missing")
        actual = COMMITTED.read_text()
        difference = "".join(difflib.unified_diff(actual.splitlines(True), expected.splitlines(True),
                                                  "committed", "fresh"))
        self.assertEqual(actual, expected, "constraints/longlife.tcl differs from a fresh run of "
                         "scripts/longlife.py; run it and commit the result\n" + difference)


if __name__ == "__main__":
    unittest.main()
