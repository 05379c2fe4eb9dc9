#!/usr/bin/env python3
# ============================================================================
# test_route_repair.py    Marker reader of the route stage's repair rounds
# ============================================================================
#
# The route stage reads the router's marker report to choose the nets that
# it routes again, and stops when a marker does not parse. These cases feed
# the reader a report in the router's format, an empty one, one with a
# marker that lacks its box and a missing one.

import os
import shutil
import subprocess
import tempfile
import unittest

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
SCRIPT = os.path.join(ROOT, "flow", "route_repair.tcl")
SCRATCH = os.path.join(ROOT, "build", "tests")

# Two markers as the router writes them (run r22, iteration 50, shortened)
GOOD = """violation type: Short
\tsrcs: net:_26259_ net:net14837
\tbbox = (128.9650, 97.0240) - (129.1550, 97.0560) on Layer M6
violation type: Metal Spacing
\tsrcs: inst:u_accum\\/u_bank4\\/u_macro net:net12357
\tbbox = (128.9500, 100.2720) - (129.0130, 100.2960) on Layer M4
"""

# The second marker has lost its box
BAD = """violation type: Short
\tsrcs: net:_26259_ net:net14837
\tbbox = (128.9650, 97.0240) - (129.1550, 97.0560) on Layer M6
violation type: Metal Spacing
\tsrcs: inst:u_accum\\/u_bank4\\/u_macro net:net12357
"""

READER = """set ::route_repair_library 1
source {%s}
if {[catch {read_markers [lindex $argv 0]} result]} {
  puts "ERROR: $result"
  exit 1
}
puts [llength $result]
foreach marker $result { puts $marker }
"""


class MarkerReader(unittest.TestCase):

    @classmethod
    def setUpClass(cls):
        os.makedirs(SCRATCH, exist_ok=True)
        cls.folder = tempfile.mkdtemp(prefix="route_repair_", dir=SCRATCH)
        cls.reader = os.path.join(cls.folder, "reader.tcl")
        with open(cls.reader, "w") as handle:
            handle.write(READER % SCRIPT)

    @classmethod
    def tearDownClass(cls):
        shutil.rmtree(cls.folder)

    def read(self, text):
        path = os.path.join(self.folder, "drc.rpt")
        if text is None:
            if os.path.exists(path):
                os.remove(path)
        else:
            with open(path, "w") as handle:
                handle.write(text)
        return subprocess.run(["tclsh", self.reader, path],
                              capture_output=True, text=True)

    def test_router_report(self):
        result = self.read(GOOD)
        self.assertEqual(result.returncode, 0, result.stdout + result.stderr)
        lines = result.stdout.splitlines()
        self.assertEqual(lines[0], "2")
        self.assertEqual(lines[1], "Short M6 128.9650 97.0240 129.1550 97.0560 "
                                   "{net:_26259_ net:net14837}")
        self.assertTrue(lines[2].startswith("{Metal Spacing} M4 128.9500 100.2720"))

    def test_empty_report(self):
        result = self.read("")
        self.assertEqual(result.returncode, 0, result.stdout + result.stderr)
        self.assertEqual(result.stdout.strip(), "0")

    def test_marker_without_box_fails(self):
        result = self.read(BAD)
        self.assertEqual(result.returncode, 1)
        self.assertIn("2 markers, 1 parsed", result.stdout)

    def test_missing_report_fails(self):
        result = self.read(None)
        self.assertEqual(result.returncode, 1)
        self.assertIn("no router report", result.stdout)


if __name__ == "__main__":
    unittest.main()
