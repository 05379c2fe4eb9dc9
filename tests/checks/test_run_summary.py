#!/usr/bin/env python3
# ============================================================================
# test_run_summary.py    Run summary on a typed-in sign-off folder
# ============================================================================

import json
import os
import subprocess
import sys
import tempfile
import unittest

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
SCRIPT = os.path.join(ROOT, "flow", "run_summary.py")

FIGURES = {"router_violations": 0, "drc_violations": 0, "die_width_um": 220.158, "die_height_um": 122.31,
           "die_area_um2": 26927.5, "cell_area_um2": 7932.6, "macro_area_um2": 6483.0, "placed_cells": 57094,
           "utilisation_pct": 57.15, "ir_drop_pct": 1.63, "power_mw": 141.05, "clock_slew_ps": 55.0,
           "port_skew_ns": 0.040}

CONGESTION = """[INFO GRT-0096] Final congestion report:
Layer         Resource        Demand        Usage (%%)    Max H / Max V / Total Overflow
---------------------------------------------------------------------------------------
M2              488122        179660           36.81%%             0 /  0 /  0
---------------------------------------------------------------------------------------
Total          3835482        735917           19.19%%             0 /  0 /  %d
"""


def build(folder, slack_lines, overflow=0, congestion=True, figures=FIGURES):
    out = os.path.join(folder, "signoff")
    flow = os.path.join(folder, "flow")
    os.makedirs(os.path.join(flow, "logs"))
    for corner in ("SS", "TT", "FF"):
        path = os.path.join(out, "timing", "func", corner)
        os.makedirs(path)
        with open(os.path.join(path, "sta.tsv"), "w") as handle:
            handle.write("sdc\tcreate_clock\n")
            handle.write("\n".join(slack_lines) + "\n")
    report = {"verdict": "SIGNOFF OPEN", "figures": figures,
              "checks": {"drc": {"status": "pass", "items": []}, "lvs": {"status": "pass", "items": []},
                         "clocks": {"status": "open",
                                    "items": [{"name": "slew/func/TT", "status": "fail", "text": "71 ps"}]}}}
    with open(os.path.join(out, "report.json"), "w") as handle:
        json.dump(report, handle)
    with open(os.path.join(flow, "logs", "7_grt.log"), "w") as handle:
        handle.write(CONGESTION % overflow if congestion else "no report\n")
    return subprocess.run([sys.executable, SCRIPT, out, flow], capture_output=True, text=True)


GOOD = ["slack\tmax\tsetup\t0\t0.002800\ta/D\tb/QN",
        "slack\tmax\tsetup\t0\t-0.004000\tc/D\tb/QN",
        "slack\tmax\tsetup\t0\t-0.001000\td/D\tb/QN",
        "slack\tmin\thold\t0\t0.001200\ta/D\tb/QN"]


class RunSummary(unittest.TestCase):

    def test_figures(self):
        with tempfile.TemporaryDirectory() as folder:
            result = build(folder, GOOD, overflow=3)
        self.assertEqual(result.returncode, 0, result.stderr)
        self.assertIn("func      SS           -4.0       -5.0        1.2        0.0", result.stdout)
        self.assertIn("global-route overflow                  3", result.stdout)
        self.assertIn("- clocks: slew/func/TT 71 ps", result.stdout)

    def test_unread_slack_fails(self):
        with tempfile.TemporaryDirectory() as folder:
            result = build(folder, GOOD + ["slack\tmax\tsetup\t0\tnan-ish\te/D\tb/QN"])
        self.assertEqual(result.returncode, 1)
        self.assertIn("unread slack", result.stderr)

    def test_missing_hold_fails(self):
        with tempfile.TemporaryDirectory() as folder:
            result = build(folder, GOOD[:3])
        self.assertEqual(result.returncode, 1)
        self.assertIn("holds no min slacks", result.stderr)

    def test_missing_congestion_fails(self):
        with tempfile.TemporaryDirectory() as folder:
            result = build(folder, GOOD, congestion=False)
        self.assertEqual(result.returncode, 1)
        self.assertIn("has no final congestion report", result.stderr)

    def test_missing_figure_fails(self):
        figures = dict(FIGURES)
        del figures["port_skew_ns"]
        with tempfile.TemporaryDirectory() as folder:
            result = build(folder, GOOD, figures=figures)
        self.assertEqual(result.returncode, 1)
        self.assertIn("has no figure port_skew_ns", result.stderr)


if __name__ == "__main__":
    unittest.main()
