#!/usr/bin/env python3
# ============================================================================
# power_ratio.py    Idle-to-full standard-cell power ratio
# ============================================================================

import argparse
import json
import os
import shutil
import subprocess
import sys

RATIO_LIMIT_PCT = 15.0
WINDOWS = {"idle": ("idle_start_ns", "idle_end_ns"),
           "full": ("full_start_ns", "full_end_ns")}
NON_CELL_PARTS = ("macro_power_mw", "pad_power_mw")


class RatioError(Exception):
    pass


def run_window(config, window, out, jobs):
    if shutil.which("signoff") is None:
        raise RatioError("signoff is not on PATH")
    start, end = WINDOWS[window]
    command = ["signoff", "run", config, "--only", "power", "--out", out, "-j", str(jobs),
               "-D", "power_from=" + start, "-D", "power_to=" + end]
    print("  " + " ".join(command))
    os.makedirs(os.path.dirname(os.path.abspath(out)), exist_ok=True)
    log = out.rstrip("/") + ".log"
    with open(log, "w") as handle:
        result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, text=True)
    if result.returncode != 0:
        with open(log) as handle:
            tail = handle.read().strip().splitlines()[-3:]
        raise RatioError("signoff power run for the %s window exits %d, see %s: %s"
                         % (window, result.returncode, log, " / ".join(tail)))
    return os.path.join(out, "report.json")


def cell_power(report_path, window):
    if not os.path.isfile(report_path):
        raise RatioError("no %s" % report_path)
    with open(report_path) as handle:
        try:
            report = json.load(handle)
        except ValueError as error:
            raise RatioError("%s: %s" % (report_path, error))
    check = report.get("checks", {}).get("power")
    if not check:
        raise RatioError("%s holds no power check" % report_path)
    if check.get("status") != "pass":
        reasons = [item.get("text", "") for item in check.get("items", []) if item.get("status") != "pass"]
        raise RatioError("the power check of the %s window is %s%s"
                         % (window, check.get("status"), (": " + reasons[0]) if reasons else ""))
    # The check gives each figure as a table with its value; a figure that is
    # missing or not a number stops the script.
    figures = {}
    for name, entry in (check.get("figures") or {}).items():
        figures[name] = entry.get("value") if isinstance(entry, dict) else entry
    for name in ("power_mw", "macro_power_mw"):
        if name not in figures:
            raise RatioError("%s has no figure %s" % (report_path, name))
    for name in ("power_mw",) + NON_CELL_PARTS:
        value = figures.get(name, 0.0)
        if isinstance(value, bool) or not isinstance(value, (int, float)):
            raise RatioError("%s gives the figure %s as %r, not a number" % (report_path, name, value))
    cells = figures["power_mw"] - sum(figures.get(name, 0.0) for name in NON_CELL_PARTS)
    if cells <= 0:
        raise RatioError("%s gives %.4g mW of standard-cell power" % (report_path, cells))
    return figures["power_mw"], cells


def main():
    parser = argparse.ArgumentParser(description="Idle-to-full standard-cell power ratio.")
    parser.add_argument("--config", default="signoff/tonopah_sre.toml")
    parser.add_argument("--final", default="build/final/tonopah_sre.odb",
                        help="routed database that the power check reads")
    parser.add_argument("--out", default="build/checks/power")
    parser.add_argument("--reports", nargs=2, metavar=("IDLE", "FULL"),
                        help="report.json files of runs already made")
    parser.add_argument("-j", "--jobs", type=int, default=4)
    args = parser.parse_args()

    try:
        if args.reports:
            reports = dict(zip(("idle", "full"), args.reports))
        else:
            if not os.path.isfile(args.final):
                raise RatioError("no routed design %s, so sign-off cannot give power" % args.final)
            reports = {window: run_window(args.config, window, os.path.join(args.out, window), args.jobs)
                       for window in WINDOWS}
        power = {window: cell_power(path, window) for window, path in reports.items()}
    except RatioError as error:
        print("power_ratio: FAIL %s" % error)
        return 1

    for window, (total, cells) in power.items():
        print("  %-5s total %9.4f mW, standard cells %9.4f mW" % (window, total, cells))
    ratio = 100.0 * power["idle"][1] / power["full"][1]
    verdict = "PASS" if ratio <= RATIO_LIMIT_PCT else "FAIL"
    print("power_ratio: %s idle standard-cell power is %.2f%% of full load (limit %.0f%%)"
          % (verdict, ratio, RATIO_LIMIT_PCT))
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
