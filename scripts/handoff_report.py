# ============================================================================
# handoff_report.py : timing, power and IR hand-off reports
# ============================================================================

import argparse
import hashlib
import os
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("kind", choices=["timing", "power", "ir"])
parser.add_argument("build")
parser.add_argument("output")
args = parser.parse_args()

MODES = ("func", "shift", "bist")
CORNERS = ("slow", "typ", "fast")
POWER_RUNS = ("workload", "idle", "partial")
SUPPLY_V = 1.2


def fail(message):
    sys.exit(f"handoff_report: FAIL, {message}")


def read_lines(path):
    try:
        return open(path).read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")


def database_line(path):
    digest = hashlib.md5()
    try:
        with open(path, "rb") as database:
            for block in iter(lambda: database.read(1 << 20), b""):
                digest.update(block)
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    return f"Database     {os.path.realpath(path)} (md5 {digest.hexdigest()})"


# ----------------------------------------------------------------------------
# Timing
# ----------------------------------------------------------------------------
def timing():
    slack = {}
    clocks = []
    parasitics = {}
    for mode in MODES:
        for corner in CORNERS:
            for line in read_lines(os.path.join(args.build, f"handoff_timing_{mode}_{corner}.txt")):
                fields = line.split()
                if fields[0] == "source":
                    parasitics[corner] = " ".join(fields[4:])
                elif fields[0] == "slack":
                    slack[(mode, corner, fields[3])] = fields[4:7]
                elif fields[0] == "clock":
                    clocks.append((fields[1:] + ["--"] * 3)[:6])
    for mode in MODES:
        for corner in CORNERS:
            for side in ("setup", "hold"):
                if (mode, corner, side) not in slack:
                    fail(f"no {side} slack for {mode} at {corner}")

    lines = [
        "Dumai-MPE hand-off timing report",
        "",
        database_line(os.path.join(args.build, "final.odb")),
        "Parasitics   " + ", ".join(f"{corner} {parasitics[corner]}" for corner in CORNERS),
        "Clocks       propagated, 5 % OCV derates of constraints/common.sdc",
        "",
        "Slack of every mode at every corner (ns). Endpoints are those with negative slack.",
        "",
        f"{'mode':<7}{'corner':<8}{'setup WNS':>11}{'setup TNS':>13}{'endpoints':>11}"
        f"{'hold WNS':>11}{'hold TNS':>13}{'endpoints':>11}",
    ]
    for mode in MODES:
        for corner in CORNERS:
            setup = slack[(mode, corner, "setup")]
            hold = slack[(mode, corner, "hold")]
            lines.append(f"{mode:<7}{corner:<8}{float(setup[0]):>11.3f}{float(setup[1]):>13.3f}{int(setup[2]):>11d}"
                         f"{float(hold[0]):>11.3f}{float(hold[1]):>13.3f}{int(hold[2]):>11d}")
    lines += [
        "",
        "Clock insertion from each clock's pad and skew over its sinks in func mode (ns). Macro clock",
        "pins are sinks. The specification limits clk to 3.5 ns of insertion and 0.7 ns of skew.",
        "",
        f"{'corner':<8}{'clock':<10}{'sinks':>7}{'insertion min':>15}{'insertion max':>15}{'skew':>9}",
    ]
    for corner, clock, sinks, first, last, skew in clocks:
        lines.append(f"{corner:<8}{clock:<10}{sinks:>7}{first:>15}{last:>15}{skew:>9}")
    return lines


# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------
def power():
    groups = {}
    notes = {}
    for run in POWER_RUNS:
        path = os.path.join(args.build, "handoff_power", f"{run}.power.log")
        for line in read_lines(path):
            match = re.match(rf"power_ratio: {run} (\w+)_mw ([-+0-9.eE]+)(.*)", line)
            if match:
                groups[(run, match.group(1))] = float(match.group(2))
                if match.group(1) == "core":
                    notes[run] = match.group(3).strip(" ()")
        for group in ("sequential", "combinational", "clock", "macro", "pad", "total"):
            if (run, group) not in groups:
                fail(f"no {group} power for {run} in {path}")
    full = groups[("workload", "total")] - groups[("workload", "pad")]
    if full <= 0:
        fail("full-load core power is not positive")

    lines = [
        "Dumai-MPE hand-off power report, typical corner",
        "",
        database_line(os.path.join(args.build, "final.odb")),
        f"Activity     bench runs of scripts/power_ratio.sh in {os.path.realpath(os.path.join(args.build, 'handoff_power'))}",
        f"Parasitics   {notes.get('workload', '')}",
        "",
        "Power of each bench run (mW). Cells are the sequential and combinational groups of the timer,",
        "the clock network is its clock group, and the core is everything but the pads, which draw",
        "from IOVDD. The ratio is core power against full load (test=workload).",
        "",
        f"{'run':<10}{'cells':>9}{'clock':>9}{'SRAMs':>9}{'core':>9}{'pads':>9}{'total':>9}{'ratio':>9}{'limit':>8}",
    ]
    limits = {"workload": "--", "idle": "15 %", "partial": "30 %"}
    for run in POWER_RUNS:
        cells = groups[(run, "sequential")] + groups[(run, "combinational")]
        core = groups[(run, "total")] - groups[(run, "pad")]
        lines.append(f"{run:<10}{cells:>9.2f}{groups[(run, 'clock')]:>9.2f}{groups[(run, 'macro')]:>9.2f}{core:>9.2f}"
                     f"{groups[(run, 'pad')]:>9.2f}{groups[(run, 'total')]:>9.2f}{100 * core / full:>7.2f} %{limits[run]:>8}")
    return lines


# ----------------------------------------------------------------------------
# IR drop
# ----------------------------------------------------------------------------
def ir():
    rows = []
    source = None
    for line in read_lines(os.path.join(args.build, "handoff_ir_data.txt")):
        fields = line.split()
        if fields[0] == "source":
            source = fields[1:]
        elif fields[0] == "ir":
            rows.append(fields[1:])
    if source is None or len(rows) != 4:
        fail("the IR data holds no source line or not four drops")

    lines = [
        "Dumai-MPE hand-off IR drop report, typical corner",
        "",
        database_line(source[0]),
        f"Parasitics   {' '.join(source[1:-1])}",
        f"Activity     {source[-1]}",
        "Sources      core-side supply pins of the five VDD and five VSS pads",
        "",
        "Static drop at the worst instance supply pin at full load (test=workload), and at 1.25 times full",
        "load as the full-load solution scaled. The pad cells' power stays on the core rails. The",
        "specification's limit is 2 % of 1.2 V (24 mV) at 1.25 times full load, 19.2 mV at full load.",
        "",
        f"{'rail':<6}{'load':>6}{'core mW':>10}{'pads mW':>10}{'worst mV':>10}{'of 1.2 V':>10}{'limit mV':>10}"
        f"{'margin mV':>11}{'mean mV':>9}  worst location",
    ]
    for net, scale, core_mw, pad_mw, worst_mv, mean_mv, x, y, layer, pin in rows:
        limit = 24.0 * float(scale) / 1.25
        worst = float(worst_mv)
        lines.append(f"{net:<6}{float(scale):>6.2f}{float(core_mw):>10.2f}{float(pad_mw):>10.2f}{worst:>10.3f}"
                     f"{100 * worst / 1e3 / SUPPLY_V:>8.3f} %{limit:>10.1f}{limit - worst:>11.3f}{float(mean_mv):>9.3f}"
                     f"  ({float(x):.1f}, {float(y):.1f}) um {layer} {pin}")
    return lines


report = {"timing": timing, "power": power, "ir": ir}[args.kind]()
with open(args.output, "w") as output:
    output.write("\n".join(report) + "\n")
print("\n".join(report))
