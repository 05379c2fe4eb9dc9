#!/usr/bin/env python3
# ============================================================================
# readback.py    Read-back of the hand-off views against the block
# ============================================================================

import argparse
import os
import re
import subprocess
import sys
import time

TOP = "tonopah_sre"
HERE = os.path.dirname(os.path.abspath(__file__))
SESSION = os.path.join(HERE, "readback.tcl")
TIMEOUT_S = 1800

SIGNAL_LAYERS = ("M1", "M2", "M3", "M4", "M5", "M6", "M7")
SUPPLY_LAYER = "M9"
EDGE_GRID_UM = 0.001

# Pin sides of the block specification (section 9.3), by port name
SIDES = (("south", re.compile(r"^(tap_data\[\d+\]|tap_valid|clk|rst_n)$")),
         ("north", re.compile(r"^(res_\w+(\[\d+\])?|ahb_\w+(\[\d+\])?|irq|hclk|hresetn)$")),
         ("west", re.compile(r"^(scan_in\[\d+\]|scan_en|scan_mode)$")),
         ("east", re.compile(r"^scan_out\[\d+\]$")))

# A model figure may differ from the block's by the fixed part, for the
# interpolation of the model's load tables between index points, plus the
# share of the figure, for the wire delay that the model lumps into its arcs.
TOLERANCE_PS = 5.0
TOLERANCE_PCT = 2.0

CORNERS = {"ss": "SS", "ff": "FF"}
MODES = ("func", "shift")


class ReadbackError(Exception):
    def __init__(self, kind, message):
        Exception.__init__(self, message)
        self.kind = kind


def run(command, env=None, what=""):
    try:
        result = subprocess.run(command, capture_output=True, text=True,
                                env=env, timeout=TIMEOUT_S)
    except (OSError, subprocess.TimeoutExpired) as error:
        raise ReadbackError("tool", "%s: %s" % (what or command[0], error))
    return result


# ----------------------------------------------------------------------------
# Abstract and database
# ----------------------------------------------------------------------------

PIN_DUMP = """
import sys
import odb

tech_lef, abstract, block_path, top = sys.argv[1:5]


def report(tag, width, height, units, terms):
    print("%s SIZE %.4f %.4f" % (tag, width / units, height / units))
    for name, sig_type, io_type, boxes in terms:
        for layer, box in boxes:
            print("%s PIN %s %s %s %s %.4f %.4f %.4f %.4f" % (
                tag, name, sig_type, io_type, layer, box.xMin() / units,
                box.yMin() / units, box.xMax() / units, box.yMax() / units))


lef_db = odb.dbDatabase.create()
odb.read_lef(lef_db, tech_lef)
library = odb.read_lef(lef_db, abstract)
masters = [master for master in library.getMasters()] if library else []
master = [item for item in masters if item.getName() == top]
if not master:
    sys.exit("the abstract %s holds no macro %s" % (abstract, top))
master = master[0]
units = lef_db.getTech().getDbUnitsPerMicron()
terms = []
for term in master.getMTerms():
    boxes = [(box.getTechLayer().getName(), box)
             for pin in term.getMPins() for box in pin.getGeometry()
             if box.getTechLayer() is not None]
    terms.append((term.getName(), term.getSigType(), term.getIoType(), boxes))
report("LEF", master.getWidth(), master.getHeight(), units, terms)

block_db = odb.dbDatabase.create()
if block_path.endswith(".def"):
    odb.read_lef(block_db, tech_lef)
    odb.read_def(block_db.getTech(), block_path)
else:
    odb.read_db(block_db, block_path)
if block_db.getChip() is None:
    sys.exit("cannot read the block from " + block_path)
block = block_db.getChip().getBlock()
units = block_db.getTech().getDbUnitsPerMicron()
terms = []
for term in block.getBTerms():
    boxes = [(box.getTechLayer().getName(), box)
             for pin in term.getBPins() for box in pin.getBoxes()
             if box.getTechLayer() is not None]
    terms.append((term.getName(), term.getSigType(), term.getIoType(), boxes))
die = block.getDieArea()
report("ODB", die.dx(), die.dy(), units, terms)
print("END")
"""


def read_pins(tech_lef, abstract, block, scratch):
    script = os.path.join(scratch, "readback_pins.py")
    with open(script, "w") as handle:
        handle.write(PIN_DUMP)
    result = run(["openroad", "-python", "-no_splash", "-exit", script,
                  tech_lef, abstract, block, TOP], what="openroad")
    with open(os.path.join(scratch, "pins.log"), "w") as handle:
        handle.write(result.stdout + result.stderr)
    lines = result.stdout.splitlines()
    if result.returncode != 0 or "END" not in lines:
        raise ReadbackError("lef", "openroad could not read %s and %s: %s"
                            % (abstract, block, result.stderr.strip()[-400:]))
    errors = [line for line in (result.stdout + result.stderr).splitlines()
              if re.search(r"\[ERROR|\[WARNING ODB", line)]
    if errors:
        raise ReadbackError("lef", "reading %s: %s" % (abstract, errors[0]))
    views = {"LEF": {"pins": {}}, "ODB": {"pins": {}}}
    for line in lines:
        fields = line.split()
        if not fields or fields[0] not in views:
            continue
        view = views[fields[0]]
        if fields[1] == "SIZE":
            view["size"] = (float(fields[2]), float(fields[3]))
        elif fields[1] == "PIN" and len(fields) == 10:
            name, sig_type, io_type, layer = fields[2:6]
            pin = view["pins"].setdefault(name, {"use": sig_type, "direction": io_type,
                                                 "shapes": []})
            pin["shapes"].append((layer, tuple(float(value) for value in fields[6:10])))
        else:
            raise ReadbackError("lef", "cannot read the pin dump line '%s'" % line)
    for tag, view in views.items():
        if "size" not in view:
            raise ReadbackError("lef", "the %s dump gives no size" % tag)
    return views["LEF"], views["ODB"]


def pin_edge(shapes, size):
    width, height = size
    edges = set()
    for _, (x0, y0, x1, y1) in shapes:
        if y0 <= EDGE_GRID_UM:
            edges.add("south")
        if y1 >= height - EDGE_GRID_UM:
            edges.add("north")
        if x0 <= EDGE_GRID_UM:
            edges.add("west")
        if x1 >= width - EDGE_GRID_UM:
            edges.add("east")
    return edges


def check_abstract(lef, block):
    problems = []
    if any(abs(a - b) > EDGE_GRID_UM for a, b in zip(lef["size"], block["size"])):
        problems.append("abstract size %.3f x %.3f um, block %.3f x %.3f um"
                        % (lef["size"] + block["size"]))
    for name in sorted(set(block["pins"]) - set(lef["pins"])):
        problems.append("port %s of the block has no pin in the abstract" % name)
    for name in sorted(set(lef["pins"]) - set(block["pins"])):
        problems.append("pin %s of the abstract is no port of the block" % name)

    for name in sorted(set(lef["pins"]) & set(block["pins"])):
        pin = lef["pins"][name]
        port = block["pins"][name]
        layers = sorted({layer for layer, _ in pin["shapes"]})
        if pin["use"] != port["use"] or pin["direction"] != port["direction"]:
            problems.append("pin %s is %s %s in the abstract, %s %s in the block"
                            % (name, pin["use"], pin["direction"], port["use"], port["direction"]))
        if pin["use"] in ("POWER", "GROUND"):
            if layers != [SUPPLY_LAYER]:
                problems.append("supply pin %s on %s, not %s" % (name, " ".join(layers), SUPPLY_LAYER))
            continue
        if not pin["shapes"]:
            problems.append("pin %s has no shape in the abstract" % name)
            continue
        if any(layer not in SIGNAL_LAYERS for layer in layers):
            problems.append("signal pin %s on %s, above M7" % (name, " ".join(layers)))
        if sorted(pin["shapes"]) != sorted(port["shapes"]) and not all(
                abs(a - b) <= EDGE_GRID_UM for (la, ra), (lb, rb)
                in zip(sorted(pin["shapes"]), sorted(port["shapes"]))
                for a, b in zip(ra, rb)):
            problems.append("pin %s at %s in the abstract, %s in the block"
                            % (name, pin["shapes"][0], port["shapes"][0]))
        edges = pin_edge(pin["shapes"], lef["size"])
        wanted = [side for side, pattern in SIDES if pattern.match(name)]
        if wanted and edges != set(wanted):
            problems.append("pin %s on the %s edge, the specification places it on the %s edge"
                            % (name, "/".join(sorted(edges)) or "no", wanted[0]))

    # Tap lanes: bit 32s+b of sample s, sample 0 westmost
    taps = []
    for name, pin in lef["pins"].items():
        match = re.match(r"^tap_data\[(\d+)\]$", name)
        if match and pin["shapes"]:
            x0, _, x1, _ = pin["shapes"][0][1]
            taps.append((int(match.group(1)), (x0 + x1) / 2, name))
    taps.sort()
    for (bit, x, name), (next_bit, next_x, next_name) in zip(taps, taps[1:]):
        if next_x <= x:
            problems.append("%s at x %.3f is not east of %s at x %.3f, so the tap is out of lane order"
                            % (next_name, next_x, name, x))
    return problems


# ----------------------------------------------------------------------------
# OpenSTA sessions
# ----------------------------------------------------------------------------

def sta_session(step, liberty, netlist, scratch, tag, sdc="", spef="", pins=(), top=TOP,
                ocv_sdc=""):
    env = dict(os.environ)
    env.update({"READBACK_STEP": step, "READBACK_TOP": top,
                "READBACK_LIBERTY": " ".join(liberty), "READBACK_NETLIST": netlist,
                "READBACK_SDC": sdc, "READBACK_SPEF": spef, "READBACK_OCV_SDC": ocv_sdc,
                "READBACK_PINS": " ".join("{%s}" % pin for pin in pins)})
    result = run(["sta", "-no_splash", "-exit", SESSION], env=env, what="sta")
    log = os.path.join(scratch, tag + ".log")
    with open(log, "w") as handle:
        handle.write(result.stdout + result.stderr)
    lines = result.stdout.splitlines()
    if result.returncode != 0 or "END" not in lines:
        tail = (result.stdout + result.stderr).strip().splitlines()[-3:]
        raise ReadbackError(step if step != "slack" else "model",
                            "the %s session exits %d, see %s: %s"
                            % (tag, result.returncode, log, " / ".join(tail)))
    return lines, result.stderr.splitlines(), log


def check_netlist(liberty, netlist, lef, scratch):
    lines, _, log = sta_session("netlist", liberty, netlist, scratch, "netlist")
    problems = []
    for line in lines:
        if re.search(r"Warning.*not found", line):
            problems.append(line.strip())
        elif line.startswith("UNRESOLVED "):
            problems.append("instance %s of %s has no library cell" % tuple(line.split()[1:3]))
    ports = {}
    cells = None
    for line in lines:
        fields = line.split()
        if line.startswith("PORT "):
            ports[fields[1]] = fields[2]
        elif line.startswith("CELLS "):
            cells = int(fields[1])
    signal = {name: pin["direction"].lower() for name, pin in lef["pins"].items()
              if pin["use"] not in ("POWER", "GROUND")}
    for name in sorted(set(signal) - set(ports)):
        problems.append("pin %s of the abstract is no port of the netlist" % name)
    for name in sorted(set(ports) - set(signal)):
        problems.append("port %s of the netlist has no pin in the abstract" % name)
    for name in sorted(set(signal) & set(ports)):
        if signal[name] != ports[name]:
            problems.append("port %s is %s in the netlist, %s in the abstract"
                            % (name, ports[name], signal[name]))
    if not cells:
        problems.append("the netlist links with no cells, see %s" % log)
    return problems, cells, len(ports)


def sdc_text(path):
    if not os.path.isfile(path):
        raise ReadbackError("sdc", "missing constraints %s" % path)
    with open(path) as handle:
        return handle.read()


def check_sdc(liberty, netlist, sdc, scratch, mode):
    problems = []
    for number, line in enumerate(sdc_text(sdc).splitlines(), 1):
        if re.match(r"^\s*source\b", line):
            problems.append("%s line %d sources another file: %s" % (sdc, number, line.strip()))
    if problems:
        return problems
    try:
        lines, errors, log = sta_session("sdc", liberty, netlist, scratch, "sdc_" + mode, sdc=sdc)
    except ReadbackError as error:
        return [str(error)]
    start = [index for index, line in enumerate(lines) if line.startswith("SDC ")]
    for line in lines[start[0]:] + errors:
        if re.search(r"\b(Warning|Error)\b", line):
            problems.append("%s: %s" % (os.path.basename(sdc), line.strip()))
    return problems


# ----------------------------------------------------------------------------
# Timing models
# ----------------------------------------------------------------------------

def statements(text):
    return [line.strip() for line in re.sub(r"\\\n", " ", text).splitlines()
            if line.strip() and not line.strip().startswith("#")]


PORT_DELAY = re.compile(r"^set_(input|output)_delay\s+(\S+)\s+(.*)$")


def port_delays(text):
    """Input and output delays: (kind, value, options, reference pin, ports)."""
    delays = []
    for statement in statements(text):
        match = PORT_DELAY.match(statement)
        if not match:
            continue
        kind, value, rest = match.groups()
        reference = re.search(r"-reference_pin\s+\[get_pins\s+\{([^}]*)\}\]", rest)
        rest = re.sub(r"-reference_pin\s+\[get_pins\s+\{[^}]*\}\]\s*", "", rest)
        ports = re.search(r"(\[get_ports\s+\{[^}]*\}\]|\[list .*\])\s*$", rest)
        if not ports:
            raise ReadbackError("model", "cannot read the port list of '%s'" % statement)
        options = rest[:ports.start()].split()
        names = re.findall(r"get_ports\s+\{([^}]*)\}", ports.group(1))
        delays.append((kind, float(value), options, reference.group(1) if reference else None,
                       ports.group(1), names))
    return delays


def model_constraints(text, arrivals):
    """The block's constraints for the model, counted from the clock port.

    Every delay with a reference pin takes that register's clock arrival in
    the block without OCV, late for -max and early for -min: added at an
    input, taken off at an output. Lines that name cells or pins inside the
    block are left out, as are the derates."""
    lines = ["# Constraints of the model session, written by flow/checks/readback.py"]
    clocks = {}
    for statement in statements(text):
        if re.match(r"^set_(input|output)_delay\s", statement):
            continue
        if re.match(r"^(set_driving_cell|set_timing_derate|current_design)\b", statement):
            continue
        if re.search(r"get_(pins|cells|nets|lib_cells)\b", statement):
            continue
        clock = re.match(r"^create_clock\s+-name\s+(\S+)\s+-period\s+(\S+)", statement)
        if clock:
            clocks[clock.group(1)] = float(clock.group(2))
        lines.append(statement)
    for kind, value, options, reference, ports, _ in port_delays(text):
        sides = [option for option in ("-max", "-min") if option in options] or ["-max", "-min"]
        rest = [option for option in options if option not in ("-max", "-min")]
        for side in sides:
            offset = 0.0
            if reference:
                if reference not in arrivals:
                    raise ReadbackError("model", "no clock arrival at %s" % reference)
                offset = arrivals[reference][0 if side == "-max" else 1]
            shifted = value + offset if kind == "input" else value - offset
            if "-add_delay" not in rest:
                rest.append("-add_delay")
            lines.append("set_%s_delay %.4f %s %s %s" % (kind, shifted, " ".join(rest), side, ports))
    return "\n".join(lines) + "\n", clocks


def read_slacks(lines):
    slacks = {}
    arrivals = {}
    ocv_slacks = {}
    ocv_arrivals = {}
    for line in lines:
        fields = line.split()
        if fields[:1] == ["SLACK"] and len(fields) == 5:
            slacks[fields[1]] = (fields[2], number(fields[3]), number(fields[4]))
        elif fields[:1] == ["ARRIVAL"] and len(fields) == 4:
            arrivals[fields[1]] = (number(fields[2]), number(fields[3]))
        elif fields[:1] == ["OCV_SLACK"] and len(fields) == 3:
            ocv_slacks[fields[1]] = number(fields[2])
        elif fields[:1] == ["OCV_ARRIVAL"] and len(fields) == 4:
            ocv_arrivals[fields[1]] = (number(fields[2]), number(fields[3]))
    return slacks, arrivals, ocv_slacks, ocv_arrivals


def number(text):
    if text in ("INF", "inf"):
        return float("inf")
    if text in ("-INF", "-inf"):
        return float("-inf")
    try:
        return float(text)
    except ValueError:
        raise ReadbackError("model", "cannot read the figure '%s'" % text)


def wrapper(ports, path):
    buses = {}
    for name, direction in ports.items():
        match = re.match(r"^(\w+)\[(\d+)\]$", name)
        base, bit = (match.group(1), int(match.group(2))) if match else (name, None)
        entry = buses.setdefault(base, [direction, []])
        if bit is not None:
            entry[1].append(bit)
    with open(path, "w") as handle:
        handle.write("// %s    generated by flow/checks/readback.py\n" % os.path.basename(path))
        handle.write("module %s_model (%s);\n" % (TOP, ", ".join(sorted(buses))))
        for base in sorted(buses):
            direction, bits = buses[base]
            width = "[%d:0] " % max(bits) if bits else ""
            handle.write("  %s %s%s;\n" % (direction, width, base))
        connections = ",\n    ".join(".%s(%s)" % (base, base) for base in sorted(buses))
        handle.write("  %s u_block (\n    %s);\nendmodule\n" % (TOP, connections))


def model_figures(slack, kind, side, period, uncertainty, delay):
    """Setup, hold or clock-to-output figure that gives a port slack."""
    if side == "max":
        return period - uncertainty[0] - delay - slack
    if kind == "input":
        return delay - uncertainty[1] - slack
    return slack + uncertainty[1] - delay


# write_timing_model builds each output from its longest path only, so the
# model cannot show the shortest path that output hold depends on.
OUTPUT_HOLD = "not judged: one clock-to-output table per output, the longest path"
RESET_BOUND = "not judged: bounded by set_max_delay without clock latency"


def check_model(corner, liberty, model_lib, netlist, spef, sdc, ports, scratch):
    text = sdc_text(sdc)

    # write_timing_model sets the derates aside while it builds the model, so
    # the model holds the block's timing without OCV. The block session
    # compares without them and reads them only for the output hold figures.
    block_sdc = os.path.join(scratch, "block_%s.sdc" % corner)
    ocv_sdc = os.path.join(scratch, "block_%s_ocv.sdc" % corner)
    with open(block_sdc, "w") as handle, open(ocv_sdc, "w") as ocv:
        handle.write("# Constraints of the block session, written by flow/checks/readback.py\n")
        ocv.write("# Derates of the block session, written by flow/checks/readback.py\n")
        for line in statements(text):
            if line.startswith("set_timing_derate"):
                ocv.write(line + "\n")
            elif not line.startswith("set_driving_cell"):
                handle.write(line + "\n")
    delays = port_delays(text)
    references = sorted({reference for _, _, _, reference, _, _ in delays if reference})

    lines, _, _ = sta_session("slack", liberty, netlist, scratch, "block_" + corner,
                              sdc=block_sdc, spef=spef, pins=references, ocv_sdc=ocv_sdc)
    block, arrivals, ocv_slacks, ocv_arrivals = read_slacks(lines)
    missing_ocv = [name for name in references if name not in ocv_arrivals]
    if missing_ocv:
        raise ReadbackError("model", "the block session gives no OCV arrival at %s" % missing_ocv[0])
    constraints, clocks = model_constraints(text, arrivals)
    model_sdc = os.path.join(scratch, "model_%s.sdc" % corner)
    with open(model_sdc, "w") as handle:
        handle.write(constraints)

    model_netlist = os.path.join(scratch, "model_wrapper.v")
    wrapper(ports, model_netlist)
    lines, _, _ = sta_session("slack", [model_lib], model_netlist, scratch, "model_" + corner,
                              sdc=model_sdc, top=TOP + "_model")
    model = read_slacks(lines)[0]

    # Clock, period, uncertainty and shifted delay of each port
    uncertainty = {}
    for statement in statements(text):
        match = re.match(r"^set_clock_uncertainty\s+-(setup|hold)\s+(\S+)\s+(\S+)", statement)
        if match:
            uncertainty.setdefault(match.group(3), [0.0, 0.0])[
                0 if match.group(1) == "setup" else 1] = float(match.group(2))
    port_clock = {}
    for kind, value, options, reference, _, names in delays:
        clock = re.search(r"-clock\s+\[get_clocks\s+\{([^}]*)\}\]", " ".join(options))
        clock = clock.group(1) if clock else None
        for side in [option[1:] for option in ("-max", "-min") if option in options] or ["max", "min"]:
            index = 0 if side == "max" else 1
            offset = arrivals[reference][index] if reference else 0.0
            ocv_offset = ocv_arrivals[reference][index] if reference else 0.0
            sign = 1.0 if kind == "input" else -1.0
            for name in names:
                port_clock[(name, side)] = (kind, clock, value + sign * offset,
                                            value + sign * ocv_offset)

    clock_ports = set()
    unjudged = set()
    for statement in statements(text):
        match = re.match(r"^create_clock\s.*\[get_ports\s+\{([^}]*)\}\]", statement)
        if match:
            clock_ports.add(match.group(1))
        # The model turns these bounds into checks against its clock pin
        if statement.startswith("set_max_delay") and "-ignore_clock_latency" in statement:
            unjudged.update(re.findall(r"get_ports\s+\{([^}]*)\}", statement))

    rows = []
    problems = []
    shortest = {}
    for name in sorted(block):
        if name in clock_ports:
            continue
        direction = block[name][0]
        for index, side in ((1, "max"), (2, "min")):
            ours = block[name][index]
            theirs = model.get(name, (None, float("inf"), float("inf")))[index]
            if ours == float("inf") and theirs == float("inf"):
                continue
            kind, clock, delay, ocv_delay = port_clock.get((name, side), (direction, None, 0.0, 0.0))
            reason = ""
            if name in unjudged:
                reason = RESET_BOUND
            elif kind == "output" and side == "min":
                reason = OUTPUT_HOLD
            if (ours == float("inf") or theirs == float("inf")) and not reason:
                problems.append("%s %s: block slack %s, model slack %s"
                                % (name, side, ours, theirs))
                continue
            figure = 0.0
            if clock in clocks:
                figure = model_figures(ours, kind, side, clocks[clock],
                                       uncertainty.get(clock, [0.0, 0.0]), delay)
            difference = theirs - ours
            limit = TOLERANCE_PS + TOLERANCE_PCT / 100.0 * abs(figure)
            rows.append((name, side, figure, ours, theirs, difference, limit, reason))
            finite = abs(ours) != float("inf") and abs(ocv_slacks.get(name, float("inf"))) != float("inf")
            if reason == OUTPUT_HOLD and clock in clocks and finite:
                with_ocv = model_figures(ocv_slacks[name], kind, side, clocks[clock],
                                         uncertainty.get(clock, [0.0, 0.0]), ocv_delay)
                group = (re.sub(r"\[\d+\]$", "", name), clock)
                if group not in shortest or with_ocv < shortest[group][0]:
                    shortest[group] = (with_ocv, figure, name)
            if not reason and abs(difference) > limit:
                problems.append("%s %s at %s: model slack %.1f ps, block %.1f ps, %+.1f ps over %.1f ps"
                                % (name, side, CORNERS[corner], theirs, ours, difference, limit))
    return problems, rows, shortest


# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

def judged(rows):
    return [row for row in rows if not row[7]]


def write_port_table(path, rows_by_corner):
    with open(path, "w") as handle:
        handle.write("# %s    generated by flow/checks/readback.py\n" % os.path.basename(path))
        handle.write("# Model slack minus block slack in ps, both without OCV, within %.0f ps plus"
                     " %.0f%% of the figure\n" % (TOLERANCE_PS, TOLERANCE_PCT))
        handle.write("%-6s %-20s %-4s %10s %10s %10s %8s %8s  %s\n"
                     % ("corner", "port", "side", "figure", "block", "model", "diff", "limit", "state"))
        for corner, rows in rows_by_corner.items():
            for name, side, figure, ours, theirs, difference, limit, reason in rows:
                state = reason or ("pass" if abs(difference) <= limit else "FAIL")
                handle.write("%-6s %-20s %-4s %10.1f %10.1f %10.1f %+8.1f %8.1f  %s\n"
                             % (CORNERS[corner], name, side, figure, ours, theirs, difference,
                                limit, state))


def main():
    parser = argparse.ArgumentParser(description="Read the hand-off views back and hold them to the block.")
    parser.add_argument("handoff", help="hand-off folder")
    parser.add_argument("--block", default="build/final/%s.odb" % TOP,
                        help="routed database (.odb) or DEF of the block")
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--ss-liberty", nargs="+", required=True, help="kit Liberty at SS")
    parser.add_argument("--ff-liberty", nargs="+", required=True, help="kit Liberty at FF")
    parser.add_argument("--macro-liberty", nargs="*", default=[])
    parser.add_argument("--scratch", default="build/readback")
    parser.add_argument("--only", default="lef,netlist,sdc,model",
                        help="comma-separated subset of lef, netlist, sdc, model")
    args = parser.parse_args()

    os.makedirs(args.scratch, exist_ok=True)
    view = lambda suffix: os.path.join(args.handoff, TOP + suffix)
    liberty = {"ss": args.ss_liberty + args.macro_liberty,
               "ff": args.ff_liberty + args.macro_liberty}
    classes = [name for name in ("lef", "netlist", "sdc", "model") if name in args.only.split(",")]
    results = []
    rows_by_corner = {}
    shortest_by_corner = {}
    lef = None
    ports = None

    def missing(*paths):
        absent = [path for path in paths if not os.path.isfile(path)]
        if absent:
            raise ReadbackError("files", "missing " + ", ".join(absent))

    for name in classes:
        start = time.time()
        problems = []
        detail = ""
        try:
            if name == "lef" or lef is None:
                missing(view(".lef"), args.block, args.tech_lef)
                lef, block = read_pins(args.tech_lef, view(".lef"), args.block, args.scratch)
                if name == "lef":
                    problems = check_abstract(lef, block)
                    signal = sum(1 for pin in lef["pins"].values() if pin["use"] == "SIGNAL")
                    detail = "%.3f x %.3f um, %d signal and %d supply pins" % (
                        lef["size"] + (signal, len(lef["pins"]) - signal))
            if name == "netlist" or (name == "model" and ports is None):
                missing(view(".v"), *liberty["ss"])
                found, cells, count = check_netlist(liberty["ss"], view(".v"), lef, args.scratch)
                lines, _, _ = sta_session("netlist", liberty["ss"], view(".v"), args.scratch, "ports")
                ports = {line.split()[1]: line.split()[2] for line in lines if line.startswith("PORT ")}
                if name == "netlist":
                    problems = found
                    detail = "%s cells, %d ports, SS kit and macro Liberty" % (cells, count)
            if name == "sdc":
                for mode in MODES:
                    missing(view("_%s.sdc" % mode))
                    problems += check_sdc(liberty["ss"], view(".v"), view("_%s.sdc" % mode),
                                          args.scratch, mode)
                detail = ", ".join(MODES) + " in a plain sta session"
            if name == "model":
                figures = []
                for corner in CORNERS:
                    missing(view("_%s.lib" % corner), view(".spef"), view("_func.sdc"))
                    found, rows, shortest = check_model(
                        corner, liberty[corner], view("_%s.lib" % corner), view(".v"),
                        view(".spef"), view("_func.sdc"), ports, args.scratch)
                    problems += found
                    rows_by_corner[corner] = rows
                    shortest_by_corner[corner] = shortest
                    if judged(rows):
                        worst = max(judged(rows), key=lambda row: abs(row[5]))
                        figures.append("%s %d arcs, worst %+.1f ps (%s %s)"
                                       % (CORNERS[corner], len(rows), worst[5], worst[0], worst[1]))
                    else:
                        problems.append("no port arc compared at %s" % CORNERS[corner])
                write_port_table(os.path.join(args.scratch, "readback_ports.txt"), rows_by_corner)
                detail = "; ".join(figures)
        except ReadbackError as error:
            problems.append(str(error))
        results.append((name, problems, detail, time.time() - start))

    print("%-8s %-5s %6s  %s" % ("view", "state", "time", "detail"))
    for name, problems, detail, seconds in results:
        print("%-8s %-5s %5.0fs  %s" % (name, "FAIL" if problems else "pass", seconds, detail))
        for problem in problems[:10]:
            print("         %s" % problem)
        if len(problems) > 10:
            print("         and %d more" % (len(problems) - 10))
    if rows_by_corner:
        print("model arcs, model slack minus block slack without OCV (ps):")
        for corner, rows in rows_by_corner.items():
            for side in ("max", "min"):
                chosen = [row for row in judged(rows) if row[1] == side]
                over = [row for row in chosen if abs(row[5]) > row[6]]
                skipped = len([row for row in rows if row[1] == side and row[7]])
                if chosen:
                    worst = max(chosen, key=lambda row: abs(row[5]))
                    print("  %s %s  %4d judged, worst %+7.1f ps at %-16s (limit %5.1f ps), %4d over,"
                          " %4d not judged"
                          % (CORNERS[corner], side, len(chosen), worst[5], worst[0], worst[6],
                             len(over), skipped))
        reasons = sorted({row[7] for rows in rows_by_corner.values() for row in rows if row[7]})
        for reason in reasons:
            count = sum(1 for rows in rows_by_corner.values() for row in rows if row[7] == reason)
            print("  %4d arcs %s" % (count, reason))
    if any(shortest_by_corner.values()):
        print("block minimum clock-to-output for hold at the outputs (ps, with OCV, without):")
        for corner, shortest in shortest_by_corner.items():
            for (group, clock), (with_ocv, without, name) in sorted(shortest.items()):
                print("  %s  %-14s %-5s %7.1f %7.1f  at %s"
                      % (CORNERS[corner], group, clock, with_ocv, without, name))
    failed = [(name, problems) for name, problems, _, _ in results if problems]
    if failed:
        print("readback: FAIL %s: %s" % (failed[0][0], failed[0][1][0]))
        return 1
    print("readback: PASS %s" % ", ".join(classes))
    return 0


if __name__ == "__main__":
    sys.exit(main())
