#!/usr/bin/env python3
# ============================================================================
# test_xprop.py    Four-state check on broken copies of RTL modules
# ============================================================================

import os
import shutil
import subprocess
import sys
import tempfile
import unittest

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
SCRIPT = os.path.join(ROOT, "flow", "checks", "xprop.py")
SCRATCH = os.path.join(ROOT, "build", "tests")


class Xprop(unittest.TestCase):

    def setUp(self):
        os.makedirs(SCRATCH, exist_ok=True)
        self.folder = tempfile.mkdtemp(prefix="xprop_", dir=SCRATCH)

    def tearDown(self):
        shutil.rmtree(self.folder)

    def run_with_copy(self, name, old, new):
        with open(os.path.join(ROOT, "rtl", name)) as handle:
            text = handle.read()
        self.assertEqual(text.count(old), 1, "%s no longer holds %r" % (name, old))
        copy = os.path.join(self.folder, name)
        with open(copy, "w") as handle:
            handle.write(text.replace(old, new))
        return subprocess.run([sys.executable, SCRIPT, "--replace", copy,
                               "--scratch", os.path.join(self.folder, "run")],
                              capture_output=True, text=True, cwd=ROOT)

    def test_result_valid_left_out_of_reset_fails(self):
        result = self.run_with_copy("sre_seq.sv", "      result_held    <= 1'b0;\n      res_data ",
                                    "      res_data ")
        self.assertEqual(result.returncode, 1, result.stdout)
        self.assertIn("UNKNOWN res_valid", result.stdout)
        self.assertIn("xprop: FAIL", result.stdout)

    def test_interrupt_left_out_of_reset_fails(self):
        result = self.run_with_copy("sre_ahb.sv", "      irq                 <= 1'b0;\n", "")
        self.assertEqual(result.returncode, 1, result.stdout)
        self.assertIn("UNKNOWN irq", result.stdout)

    def test_compile_error_fails(self):
        result = self.run_with_copy("sre_seq.sv", "endmodule", "endmodul")
        self.assertEqual(result.returncode, 1, result.stdout)
        self.assertRegex(result.stdout, r"xprop: FAIL (iverilog|yosys) cannot (compile|read)")


if __name__ == "__main__":
    unittest.main()
