#!/usr/bin/env python3
# ----------------------------------------------------------------------
# test_eco_design.py  Design description of an ECO's patched copy
# ----------------------------------------------------------------------

import json
import subprocess
import tempfile
import unittest
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
SCRIPT = ROOT / "scripts" / "eco_design.py"


class EcoDesignTest(unittest.TestCase):

    def run_script(self, design, copied):
        with tempfile.TemporaryDirectory() as folder:
            source = Path(folder)
            for path in copied:
                (source / path).parent.mkdir(parents=True, exist_ok=True)
                (source / path).write_text("// copy\n")
            (source / "design.json").write_text(json.dumps(design))
            run = subprocess.run(["python3", str(SCRIPT), str(source / "design.json"), "--source", str(source)],
                                 cwd=ROOT, capture_output=True, text=True)
            return run, source.as_posix()

    def test_copies_are_named(self):
        design = {"top": "wob", "files": ["rtl/top/wob.sv", "rtl/common/wob_pkg.sv"], "inc": [],
                  "bench": {"files": ["tb/wob_tb.sv"], "inc": [], "data": ["tests/cases/faults.hex"]}}
        run, source = self.run_script(design, ["rtl/top/wob.sv", "tb/wob_tb.sv"])
        self.assertEqual(run.returncode, 0, run.stdout)
        written = json.loads(run.stdout)
        self.assertEqual(written["files"], [f"{source}/rtl/top/wob.sv", "rtl/common/wob_pkg.sv"])
        self.assertEqual(written["bench"]["files"], [f"{source}/tb/wob_tb.sv"])
        self.assertEqual(written["bench"]["data"], ["tests/cases/faults.hex"])

    def test_missing_file(self):
        design = {"top": "wob", "files": ["rtl/top/wob.sv", "rtl/top/no_such_unit.sv"], "inc": [], "bench": None}
        run, _ = self.run_script(design, ["rtl/top/wob.sv"])
        self.assertNotEqual(run.returncode, 0)
        self.assertIn("rtl/top/no_such_unit.sv", run.stdout)

    def test_nothing_copied(self):
        design = {"top": "wob", "files": ["rtl/top/wob.sv"], "inc": [], "bench": None}
        run, _ = self.run_script(design, [])
        self.assertNotEqual(run.returncode, 0)


if __name__ == "__main__":
    unittest.main()
