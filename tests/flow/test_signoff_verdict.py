#!/usr/bin/env python3
# ----------------------------------------------------------------------
# test_signoff_verdict.py  Exit status of make signoff's verdict
# ----------------------------------------------------------------------

import subprocess
import tempfile
import unittest
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]

STEPS = ["slice-layout:finish", "slice-checks:level-checks", "slice-line-end:line-end-check-wob_slice",
         "slice-frozen-views:slice-frozen-views", "top-layout:wob-finish", "eco-layout:response-ready-wob-layout",
         "top-floorplan:wob-floorplan-check",
         "top-line-end:line-end-check-wob", "eco-line-end:response-ready-line-end-check-wob",
         "top-flat-timing:response-ready-wob-flat", "top-checks:response-ready-wob-level-checks",
         "scan-shift:response-ready-scan-shift", "four-state:response-ready-four-state", "handoff:handoff",
         "pending-pins:pending-pins-check"]

PASSED = {"wob_slice": "SIGNOFF PASS", "wob": "SIGNOFF PASS", "wob_response_ready": "SIGNOFF PASS",
          "wob_slice_frozen": "SIGNOFF PASS"}


def summary(level_results, failed_step=None, extra=""):
    """A summary in the form make signoff writes it"""
    lines = []
    for step in STEPS:
        name, target = step.split(":")
        result = "FAIL" if name == failed_step else "pass"
        lines.append(f"{name:<18} {result}  (make {target}, build/signoff/{name}.log)")
    for level, verdict in level_results.items():
        lines.append(f"{'signoff-' + level:<18} {verdict}  (build/signoff/{level})")
    return "\n".join(lines) + "\n" + extra


class VerdictTest(unittest.TestCase):

    def verdict(self, text):
        with tempfile.TemporaryDirectory() as folder:
            path = Path(folder) / "summary.txt"
            path.write_text(text)
            run = subprocess.run(["make", "-s", "--no-print-directory", "signoff-verdict",
                                  f"SIGNOFF_SUMMARY={path}"], cwd=ROOT, capture_output=True, text=True)
        return run.returncode

    def test_every_configuration_passes(self):
        self.assertEqual(self.verdict(summary(PASSED)), 0)

    def test_configuration_without_pass(self):
        for config in PASSED:
            for verdict in ["SIGNOFF ERROR", "SIGNOFF OPEN", "SIGNOFF PARTIAL", "SIGNOFF FAIL", "no verdict"]:
                with self.subTest(config=config, verdict=verdict):
                    self.assertNotEqual(self.verdict(summary({**PASSED, config: verdict})), 0)

    def test_failed_step(self):
        for step in STEPS:
            with self.subTest(step=step):
                self.assertNotEqual(self.verdict(summary(PASSED, failed_step=step.split(":")[0])), 0)

    def test_missing_configuration(self):
        for config in PASSED:
            with self.subTest(config=config):
                self.assertNotEqual(self.verdict(summary({key: value for key, value in PASSED.items()
                                                          if key != config})), 0)

    def test_unparsed_line(self):
        text = summary(PASSED, extra="signoff-wob\n")
        self.assertNotEqual(self.verdict(text), 0)

    def test_missing_summary(self):
        run = subprocess.run(["make", "-s", "--no-print-directory", "signoff-verdict",
                              "SIGNOFF_SUMMARY=/nonexistent/summary.txt"], cwd=ROOT, capture_output=True)
        self.assertNotEqual(run.returncode, 0)


if __name__ == "__main__":
    unittest.main()
