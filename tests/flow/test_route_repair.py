#!/usr/bin/env python3
# ============================================================================
# test_route_repair.py    Marker reader of the route stage's repair rounds
# ============================================================================
#
# The route stage reads the router's marker report to choose the nets that
# it routes again, and stops when a marker does not parse or names a net
# that the database does not hold. These cases feed the reader a report in
# the router's format, an empty one, one with a marker that lacks its box
# and a missing one, and look up the markers' nets in a stand-in database.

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

# A stand-in for the database: nets by name (escapes included, as the
# database holds them), each with one guide
NETS = r"""set ::route_repair_library 1
source {%s}
set ::nets {
  _26259_                 {SIGNAL M6 128000 96000 130000 98000}
  net14837                {SIGNAL M6 128000 96000 130000 98000}
  {u_accum\/probe_data[92]} {SIGNAL M6 128000 96000 130000 98000}
  net12357                {SIGNAL M4 128000 100000 130000 101000}
  passing                 {SIGNAL M6 120000 96500 140000 96800}
  elsewhere               {SIGNAL M6 10000 10000 12000 12000}
  clock_leaf              {CLOCK M6 120000 96500 140000 96800}
  VSS                     {POWER M6 0 0 220000 122000}
}
namespace eval ord {}
proc ord::get_db_block {} { return block }
proc ord::get_db_tech {} { return tech }
proc tech {method} { return 1000 }
set index 0
foreach {name spec} $::nets {
  incr index
  lassign $spec type layer x1 y1 x2 y2
  dict set ::handles $name net$index
  proc net$index {method} "net_method [list $name] $type \$method guide$index"
  proc guide$index {method} "guide_method $layer $x1 $y1 $x2 $y2 \$method"
}
proc net_method {name type method guide} {
  switch $method {
    getName { return $name }
    isSpecial { return [expr {$type in {POWER GROUND}}] }
    getSigType { return $type }
    getGuides { return [list $guide] }
  }
}
proc guide_method {layer x1 y1 x2 y2 method} {
  switch $method {
    getLayer { proc layer_$layer {method} [list return $layer]; return layer_$layer }
    getBox {
      set box box_${x1}_${y1}_${x2}_${y2}
      proc $box {method} "dict get {xMin $x1 yMin $y1 xMax $x2 yMax $y2} \$method"
      return $box
    }
  }
}
proc block {method args} {
  switch $method {
    findNet {
      set name [lindex $args 0]
      return [expr {[dict exists $::handles $name] ? [dict get $::handles $name] : "NULL"}]
    }
    getNets { return [dict values $::handles] }
  }
}
if {[catch {marker_nets [read_markers [lindex $argv 0]] 1.0} result]} {
  puts "ERROR: $result"
  exit 1
}
puts [lsort [dict keys $result]]
"""

ESCAPED = """violation type: Short
\tsrcs: net:u_accum\\/probe_data[92] net:net14837
\tbbox = (128.9650, 97.0240) - (129.1550, 97.0560) on Layer M6
"""

UNKNOWN = """violation type: Short
\tsrcs: net:u_accum/probe_data[92] net:net14837
\tbbox = (128.9650, 97.0240) - (129.1550, 97.0560) on Layer M6
"""


class MarkerReader(unittest.TestCase):

    @classmethod
    def setUpClass(cls):
        os.makedirs(SCRATCH, exist_ok=True)
        cls.folder = tempfile.mkdtemp(prefix="route_repair_", dir=SCRATCH)
        cls.reader = os.path.join(cls.folder, "reader.tcl")
        with open(cls.reader, "w") as handle:
            handle.write(READER % SCRIPT)
        cls.lookup = os.path.join(cls.folder, "nets.tcl")
        with open(cls.lookup, "w") as handle:
            handle.write(NETS % SCRIPT)

    @classmethod
    def tearDownClass(cls):
        shutil.rmtree(cls.folder)

    def nets(self, text):
        path = os.path.join(self.folder, "drc.rpt")
        with open(path, "w") as handle:
            handle.write(text)
        return subprocess.run(["tclsh", self.lookup, path],
                              capture_output=True, text=True)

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

    def test_nets_at_markers(self):
        result = self.nets(GOOD)
        self.assertEqual(result.returncode, 0, result.stdout + result.stderr)
        self.assertEqual(result.stdout.split(),
                         ["_26259_", "net12357", "net14837", "passing",
                          "{u_accum\\/probe_data[92]}"])

    def test_escaped_net_name(self):
        result = self.nets(ESCAPED)
        self.assertEqual(result.returncode, 0, result.stdout + result.stderr)
        self.assertIn("{u_accum\\/probe_data[92]}", result.stdout)

    def test_unknown_net_fails(self):
        result = self.nets(UNKNOWN)
        self.assertEqual(result.returncode, 1)
        self.assertIn("names no net", result.stdout)


if __name__ == "__main__":
    unittest.main()
