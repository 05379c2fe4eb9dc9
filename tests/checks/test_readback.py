#!/usr/bin/env python3
# ============================================================================
# test_readback.py    Hand-off read-back on good and damaged views
# ============================================================================

import os
import re
import shutil
import subprocess
import sys
import tempfile
import unittest

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
SCRIPT = os.path.join(ROOT, "flow", "checks", "readback.py")
CASE = os.path.join(ROOT, "tests", "cases", "checks", "readback")
SCRATCH = os.path.join(ROOT, "build", "tests")
PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
TECH_LEF = os.path.join(PLATFORM, "lef", "asap7_tech_1x_201209.lef")
RELEASE = os.environ.get("READBACK_RELEASE", os.path.join(ROOT, "build"))


def kit_liberty(corner):
    return [os.path.join(PLATFORM, "lib", "NLDM", name % corner) for name in (
        "asap7sc7p5t_INVBUF_RVT_%s_nldm_220122.lib.gz",
        "asap7sc7p5t_SIMPLE_RVT_%s_nldm_211120.lib.gz",
        "asap7sc7p5t_SEQ_RVT_%s_nldm_220123.lib")]


# The models are written as flow/timing_model.tcl writes them: one corner a
# session, from the constraints without port drivers.
MODEL_SESSION = """
foreach lib $::env(MODEL_LIBERTY) { read_liberty $lib }
read_verilog $::env(MODEL_NETLIST)
link_design tonopah_sre
read_sdc $::env(MODEL_SDC)
write_timing_model -library_name tonopah_sre_$::env(MODEL_CORNER) -cell_name tonopah_sre \\
  $::env(MODEL_OUT)
"""


def build_set(folder):
    for name in os.listdir(CASE):
        shutil.copy(os.path.join(CASE, name), folder)
    write_models(folder)


def write_models(folder):
    sdc = os.path.join(folder, "model.sdc")
    with open(os.path.join(CASE, "tonopah_sre_func.sdc")) as source, open(sdc, "w") as handle:
        handle.writelines(line for line in source if not line.startswith("set_driving_cell"))
    script = os.path.join(folder, "model.tcl")
    with open(script, "w") as handle:
        handle.write(MODEL_SESSION)
    for corner in ("ss", "ff"):
        env = dict(os.environ, MODEL_LIBERTY=" ".join(kit_liberty(corner.upper())),
                   MODEL_NETLIST=os.path.join(folder, "tonopah_sre.v"), MODEL_SDC=sdc,
                   MODEL_CORNER=corner, MODEL_OUT=os.path.join(folder, "tonopah_sre_%s.lib" % corner))
        subprocess.run(["sta", "-no_splash", "-exit", script], env=env, check=True,
                       capture_output=True, timeout=300)


def readback(folder, block, only, extra=()):
    return subprocess.run(
        [sys.executable, SCRIPT, folder, "--block", block, "--tech-lef", TECH_LEF,
         "--ss-liberty", *kit_liberty("SS"), "--ff-liberty", *kit_liberty("FF"),
         "--scratch", os.path.join(folder, "scratch"), "--only", only, *extra],
        capture_output=True, text=True, timeout=1800)


def edit(path, pattern, replacement):
    with open(path) as handle:
        text = handle.read()
    changed, count = re.subn(pattern, replacement, text, count=1, flags=re.M | re.S)
    assert count == 1, "no match for %s in %s" % (pattern, path)
    with open(path, "w") as handle:
        handle.write(changed)


class Readback(unittest.TestCase):

    @classmethod
    def setUpClass(cls):
        os.makedirs(SCRATCH, exist_ok=True)
        cls.good = tempfile.mkdtemp(prefix="readback_good_", dir=SCRATCH)
        build_set(cls.good)

    @classmethod
    def tearDownClass(cls):
        shutil.rmtree(cls.good)

    def setUp(self):
        self.folder = tempfile.mkdtemp(prefix="readback_", dir=SCRATCH)
        for name in os.listdir(self.good):
            if os.path.isfile(os.path.join(self.good, name)):
                shutil.copy(os.path.join(self.good, name), self.folder)
        self.block = os.path.join(self.folder, "tonopah_sre.def")
        self.lef = os.path.join(self.folder, "tonopah_sre.lef")

    def tearDown(self):
        shutil.rmtree(self.folder)

    def check(self, result, code, text=None):
        self.assertEqual(result.returncode, code, result.stdout + result.stderr)
        if text:
            self.assertIn(text, result.stdout)

    def test_good_set_passes(self):
        result = readback(self.folder, self.block, "lef,netlist,sdc,model")
        self.check(result, 0, "readback: PASS lef, netlist, sdc, model")
        self.assertRegex(result.stdout, r"SS max +\d+ judged")

    # Abstract

    def test_pin_on_wrong_edge_fails(self):
        edit(self.lef, r"(PIN res_valid.*?RECT)  [0-9.]+ 9\.760 [0-9.]+ 10\.000",
             r"\1  4.984 0.000 5.016 0.240")
        edit(self.block, r"(- res_valid .*?PLACED \( 5000) 9880", r"\1 120")
        result = readback(self.folder, self.block, "lef")
        self.check(result, 1, "pin res_valid on the south edge, the specification places it "
                              "on the north edge")

    def test_moved_pin_fails(self):
        edit(self.lef, r"(PIN tap_valid.*?RECT)  8\.988 ", r"\1  8.488 ")
        result = readback(self.folder, self.block, "lef")
        self.check(result, 1, "readback: FAIL lef: pin tap_valid at")

    def test_missing_pin_fails(self):
        edit(self.lef, r"  PIN ahb_hsel\n.*?END ahb_hsel\n", "")
        result = readback(self.folder, self.block, "lef")
        self.check(result, 1, "port ahb_hsel of the block has no pin in the abstract")

    def test_tap_lanes_swapped_fail(self):
        edit(self.lef, r"PIN tap_data\[0\]", "PIN tap_data[9]")
        edit(self.lef, r"PIN tap_data\[1\]", "PIN tap_data[0]")
        edit(self.lef, r"PIN tap_data\[9\]", "PIN tap_data[1]")
        edit(self.lef, r"END tap_data\[0\]", "END tap_data[9]")
        edit(self.lef, r"END tap_data\[1\]", "END tap_data[0]")
        edit(self.lef, r"END tap_data\[9\]", "END tap_data[1]")
        edit(self.block, r"- tap_data\[0\] \+ NET tap_data\[0\]", "- tap_data[9] + NET tap_data[9]")
        edit(self.block, r"- tap_data\[1\] \+ NET tap_data\[1\]", "- tap_data[0] + NET tap_data[0]")
        edit(self.block, r"- tap_data\[9\] \+ NET tap_data\[9\]", "- tap_data[1] + NET tap_data[1]")
        result = readback(self.folder, self.block, "lef")
        self.check(result, 1, "so the tap is out of lane order")

    def test_supply_off_m9_fails(self):
        edit(self.lef, r"(PIN VDD.*?LAYER) M9", r"\1 M8")
        result = readback(self.folder, self.block, "lef")
        self.check(result, 1, "supply pin VDD on M8, not M9")

    def test_signal_above_m7_fails(self):
        edit(self.lef, r"(PIN res_valid.*?LAYER) M7", r"\1 M8")
        edit(self.block, r"(- res_valid .*?LAYER) M7", r"\1 M8")
        result = readback(self.folder, self.block, "lef")
        self.check(result, 1, "signal pin res_valid on M8, above M7")

    # Netlist

    def test_unknown_cell_fails(self):
        edit(os.path.join(self.folder, "tonopah_sre.v"), r"XOR2x1_ASAP7_75t_R u_xor",
             "XOR2x7_ASAP7_75t_R u_xor")
        result = readback(self.folder, self.block, "netlist")
        self.check(result, 1, "instance u_xor of XOR2x7_ASAP7_75t_R has no library cell")

    def test_port_missing_from_netlist_fails(self):
        netlist = os.path.join(self.folder, "tonopah_sre.v")
        edit(netlist, r", ahb_hsel,", ",")
        edit(netlist, r"  input ahb_hsel;\n", "")
        result = readback(self.folder, self.block, "netlist")
        self.check(result, 1, "pin ahb_hsel of the abstract is no port of the netlist")

    # Constraints

    def test_sourced_sdc_fails(self):
        with open(os.path.join(self.folder, "tonopah_sre_shift.sdc"), "a") as handle:
            handle.write("source /opt/signoff/sdc.tcl\n")
        result = readback(self.folder, self.block, "sdc")
        self.check(result, 1, "sources another file")

    def test_sdc_naming_no_port_fails(self):
        with open(os.path.join(self.folder, "tonopah_sre_func.sdc"), "a") as handle:
            handle.write("set_input_delay 10 -clock [get_clocks {clk}] [get_ports {tap_word}]\n")
        result = readback(self.folder, self.block, "sdc")
        self.check(result, 1, "readback: FAIL sdc: tonopah_sre_func.sdc:")

    # Timing models

    def test_model_arc_off_by_50ps_fails(self):
        path = os.path.join(self.folder, "tonopah_sre_ss.lib")
        with open(path) as handle:
            text = handle.read()
        match = re.search(r'(pin\("tap_valid"\).*?timing_type : setup_rising;\s*'
                          r'rise_constraint\(scalar\) \{\s*values\(")([-0-9.]+)', text, re.S)
        self.assertIsNotNone(match, "no setup arc on tap_valid in the model")
        value = float(match.group(2)) + 50.0
        with open(path, "w") as handle:
            handle.write(text[:match.start(2)] + "%.5f" % value + text[match.end(2):])
        result = readback(self.folder, self.block, "model")
        self.check(result, 1, "readback: FAIL model: tap_valid max at SS")

    def test_output_hold_is_listed_not_judged(self):
        # A second path to res_valid through eight buffers, which the model's single table takes
        netlist = os.path.join(self.folder, "tonopah_sre.v")
        lines = ["  wire res_both;\n"]
        source = "res_q"
        for index in range(8):
            lines.append("  wire slow%d;\n" % index)
            lines.append("  BUFx2_ASAP7_75t_R u_slow%d (.A(%s), .Y(slow%d));\n" % (index, source, index))
            source = "slow%d" % index
        lines.append("  AND2x2_ASAP7_75t_R u_res_and (.A(res_q), .B(%s), .Y(res_both));\n" % source)
        edit(netlist, r"  BUFx2_ASAP7_75t_R u_res_buf \(\.A\(res_q\)",
             "".join(lines) + "  BUFx2_ASAP7_75t_R u_res_buf (.A(res_both)")
        write_models(self.folder)
        result = readback(self.folder, self.block, "model")
        self.check(result, 0, "readback: PASS model")
        self.assertRegex(result.stdout, r"SS min +\d+ judged.*, +1 not judged")
        self.assertIn("2 arcs not judged: one clock-to-output table per output, the longest path",
                      result.stdout)
        shortest = re.search(r"SS  res_valid +clk +([0-9.]+) +([0-9.]+)  at res_valid", result.stdout)
        self.assertIsNotNone(shortest, result.stdout)
        self.assertLess(float(shortest.group(1)), float(shortest.group(2)), "OCV should shorten it")
        with open(os.path.join(self.folder, "scratch", "readback_ports.txt")) as handle:
            row = [line.split() for line in handle if line.startswith("SS     res_valid            min")]
        self.assertEqual(len(row), 1)
        self.assertGreater(float(row[0][6]), 50.0, "the model should give res_valid the long path")
        self.assertIn("not judged: one clock-to-output table", " ".join(row[0]))

    def test_missing_model_fails(self):
        os.remove(os.path.join(self.folder, "tonopah_sre_ff.lib"))
        result = readback(self.folder, self.block, "model")
        self.check(result, 1, "missing")


@unittest.skipUnless(os.path.isfile(os.path.join(RELEASE, "handoff", "MANIFEST.txt")),
                     "SKIPPED: no hand-off set in %s/handoff, so the read-back of the routed "
                     "block is not run" % RELEASE)
class RoutedBlock(unittest.TestCase):

    def test_routed_abstract_and_netlist_pass(self):
        result = subprocess.run(
            ["make", "--no-print-directory", "-C", ROOT, "readback", "HANDOFF_VIEWS="],
            capture_output=True, text=True, timeout=3600)
        self.assertIn("lef      pass", result.stdout, result.stdout + result.stderr)
        self.assertIn("netlist  pass", result.stdout, result.stdout + result.stderr)
        self.assertIn("sdc      pass", result.stdout, result.stdout + result.stderr)


if __name__ == "__main__":
    unittest.main()
