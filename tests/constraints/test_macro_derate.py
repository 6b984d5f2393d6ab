#!/usr/bin/env python3
# ----------------------------------------------------------------------
# test_macro_derate.py  Register-file derates in every SDC and mode
# ----------------------------------------------------------------------

import shutil
import subprocess
import unittest
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
CONSTRAINTS = ROOT / "constraints"
SDC_FILES = ["wob.sdc", "wob_slice.sdc"]
MODES = {"func": True, "func_bol": False, "shift": True, "shift_bol": False}

# Each SDC is sourced in a plain Tcl shell in which every timing command is
# a stub. get_lib_cells answers every pattern, as in a flat run that loads
# both register files, and set_timing_derate writes its arguments out.
STUBS = r"""
proc unknown {args} { return {} }
proc get_lib_cells {args} {
  set found {}
  foreach word $args {
    if {![string match -* $word]} { lappend found "lib_cell:$word" }
  }
  return $found
}
proc set_timing_derate {args} { puts "derate $args" }
set ::SIGNOFF_MODE [lindex $argv 0]
source [lindex $argv 1]
puts "macro_cells $longlife_macro_cells"
puts "macro_early $longlife_macro_early"
puts "macro_late $longlife_macro_late"
puts "macro_aged_late $longlife_macro_aged_late"
"""


def source_sdc(sdc, mode, folder):
    """Derate lines and long-life settings of one SDC in one mode"""
    script = Path(folder) / "stubs.tcl"
    script.write_text(STUBS)
    run = subprocess.run(["tclsh", str(script), mode, str(sdc)], capture_output=True, text=True)
    if run.returncode != 0:
        raise AssertionError(f"{sdc.name} in {mode} does not source: {run.stderr.strip()}")
    derates, settings = [], {}
    for line in run.stdout.splitlines():
        key, _, rest = line.partition(" ")
        if key == "derate":
            derates.append(rest.split())
        elif key.startswith("macro_"):
            settings[key] = rest.split()
        elif line.strip():
            raise AssertionError(f"{sdc.name} in {mode}: unparsed line {line!r}")
    return derates, settings


class MacroDerateTest(unittest.TestCase):

    @classmethod
    def setUpClass(cls):
        if shutil.which("tclsh") is None:
            raise AssertionError("tclsh is not installed, so the SDCs can't be sourced")

    def test_every_register_file_is_derated(self):
        import tempfile
        for name in SDC_FILES:
            for mode, aged in MODES.items():
                with self.subTest(sdc=name, mode=mode), tempfile.TemporaryDirectory() as folder:
                    derates, settings = source_sdc(CONSTRAINTS / name, mode, folder)
                    cells = settings["macro_cells"]
                    self.assertTrue(cells, "longlife_macro_cells is empty")
                    late = float(settings["macro_aged_late" if aged else "macro_late"][0])
                    early = float(settings["macro_early"][0])
                    for cell in cells:
                        target = f"lib_cell:*/{cell}"
                        found = {(words[0], float(words[2])) for words in derates
                                 if len(words) == 4 and words[1] == "-cell_delay" and words[3] == target}
                        self.assertIn(("-early", early), found, f"{name} ({mode}) gives {cell} no early derate")
                        self.assertIn(("-late", late), found, f"{name} ({mode}) gives {cell} no late derate")


if __name__ == "__main__":
    unittest.main()
