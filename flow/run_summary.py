#!/usr/bin/env python3
# ============================================================================
# run_summary.py    Main figures of a whole sign-off run, as an RST excerpt
# ============================================================================
#
# run_summary.py SIGNOFF_OUT FLOW_DIR
#
# Reads sign-off's report.json and the endpoint slacks of each mode and
# corner (timing/MODE/CORNER/sta.tsv) from SIGNOFF_OUT, and the final
# congestion report of global routing from FLOW_DIR/logs/7_grt.log, and
# prints the verdict, setup and hold WNS and TNS per mode and corner,
# overflow, DRC and LVS results, area and the failed items. A missing file,
# figure or report section stops it with an error.

import argparse
import json
import os
import re
import sys


class SummaryError(Exception):
    pass


def read_json(path):
    if not os.path.isfile(path):
        raise SummaryError("no %s" % path)
    with open(path) as handle:
        try:
            return json.load(handle)
        except ValueError as error:
            raise SummaryError("%s: %s" % (path, error))


def figure(report, name):
    figures = report.get("figures", {})
    if name not in figures:
        raise SummaryError("report.json has no figure %s" % name)
    value = figures[name]
    if isinstance(value, dict):
        value = value.get("value")
    if isinstance(value, bool) or not isinstance(value, (int, float)):
        raise SummaryError("report.json gives %s as %r" % (name, value))
    return value


def endpoint_slacks(path):
    """WNS and TNS in ps of setup (max) and hold (min) over the endpoints."""
    if not os.path.isfile(path):
        raise SummaryError("no %s" % path)
    worst = {}
    total = {"max": 0.0, "min": 0.0}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            if fields[0] != "slack":
                continue
            if len(fields) < 5 or fields[1] not in total:
                raise SummaryError("%s:%d: unread slack line" % (path, number))
            try:
                slack = float(fields[4]) * 1000.0
            except ValueError:
                raise SummaryError("%s:%d: unread slack %r" % (path, number, fields[4]))
            side = fields[1]
            worst[side] = min(worst.get(side, slack), slack)
            if slack < 0:
                total[side] += slack
    for side in total:
        if side not in worst:
            raise SummaryError("%s holds no %s slacks" % (path, side))
    return worst, total


def overflow(log):
    if not os.path.isfile(log):
        raise SummaryError("no %s" % log)
    with open(log) as handle:
        text = handle.read()
    reports = re.findall(r"Final congestion report:.*?\nTotal\s+\d+\s+\d+\s+[\d.]+%\s+(\d+)\s*/\s*(\d+)\s*/\s*(\d+)",
                         text, re.S)
    if not reports:
        raise SummaryError("%s has no final congestion report" % log)
    return int(reports[-1][2])


def check_status(report, name):
    check = report.get("checks", {}).get(name)
    if check is None:
        raise SummaryError("report.json has no check %s" % name)
    return check.get("status", "unknown")


def main():
    parser = argparse.ArgumentParser(description="Main figures of a whole sign-off run.")
    parser.add_argument("signoff_out")
    parser.add_argument("flow_dir")
    args = parser.parse_args()

    try:
        report = read_json(os.path.join(args.signoff_out, "report.json"))
        modes = sorted(os.listdir(os.path.join(args.signoff_out, "timing")))
        if not modes:
            raise SummaryError("no modes under %s/timing" % args.signoff_out)
        rows = []
        for mode in modes:
            for corner in ("SS", "TT", "FF"):
                worst, total = endpoint_slacks(os.path.join(args.signoff_out, "timing", mode, corner, "sta.tsv"))
                rows.append((mode, corner, worst["max"], total["max"], worst["min"], total["min"]))
        lines = [
            "Verdict: %s" % report.get("verdict", "none"),
            "",
            "========  ======  =========  =========  =========  =========",
            "Mode      Corner  Setup WNS  Setup TNS  Hold WNS   Hold TNS",
            "========  ======  =========  =========  =========  =========",
        ]
        for mode, corner, setup_wns, setup_tns, hold_wns, hold_tns in rows:
            lines.append("%-8s  %-6s  %9.1f  %9.1f  %9.1f  %9.1f"
                         % (mode, corner, setup_wns, setup_tns, hold_wns, hold_tns))
        lines.append("========  ======  =========  =========  =========  =========")
        lines.append("")
        lines.append("Times in ps, over every timed endpoint of the mode and corner.")
        lines.append("")
        other = [
            ("global-route overflow", "%d" % overflow(os.path.join(args.flow_dir, "logs", "7_grt.log"))),
            ("router markers", "%d" % figure(report, "router_violations")),
            ("DRC violations beyond the stock block", "%d (check %s)" % (figure(report, "drc_violations"),
                                                                          check_status(report, "drc"))),
            ("LVS", check_status(report, "lvs")),
            ("die (um)", "%.3f x %.3f" % (figure(report, "die_width_um"), figure(report, "die_height_um"))),
            ("die area (um2)", "%.1f" % figure(report, "die_area_um2")),
            ("standard-cell area (um2)", "%.1f" % figure(report, "cell_area_um2")),
            ("macro area (um2)", "%.1f" % figure(report, "macro_area_um2")),
            ("placed cells", "%d" % figure(report, "placed_cells")),
            ("utilization (%)", "%.2f" % figure(report, "utilisation_pct")),
            ("IR drop, worst rail (%)", "%.2f" % figure(report, "ir_drop_pct")),
            ("power, full-load window (mW)", "%.2f" % figure(report, "power_mw")),
            ("clock-pin slew at TT (ps)", "%.1f" % figure(report, "clock_slew_ps")),
            ("port skew (ps)", "%.1f" % (1000.0 * figure(report, "port_skew_ns"))),
        ]
        width = max(len(name) for name, value in other)
        lines.append("=" * width + "  " + "=" * 24)
        lines.append("%-*s  %s" % (width, "Figure", "Value"))
        lines.append("=" * width + "  " + "=" * 24)
        for name, value in other:
            lines.append("%-*s  %s" % (width, name, value))
        lines.append("=" * width + "  " + "=" * 24)
        lines.append("")
        failed = []
        for name, check in report.get("checks", {}).items():
            for item in check.get("items", []):
                if item.get("status") == "fail":
                    failed.append("- %s: %s %s" % (name, item.get("name", ""), item.get("text", "")))
        lines.append("Failed items: %s" % ("none" if not failed else len(failed)))
        lines.extend(failed)
    except SummaryError as error:
        print("run_summary: FAIL %s" % error, file=sys.stderr)
        return 1
    print("\n".join(lines))
    return 0


if __name__ == "__main__":
    sys.exit(main())
