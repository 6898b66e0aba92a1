#!/usr/bin/env python3
import argparse
import os
import re
import shutil
import subprocess
import sys

CORNERS = ("SS", "TT", "FF")
RF_PORTS = ("W0", "W1", "R0", "R1", "R2")
NUMBER = r"-?\d+(?:\.\d+)?"
VALUE = r"(?:%s|none)" % NUMBER
NAME = r"[^\s]+"
FILES = {
    "clock_trees.txt": [
        ("SOURCE", None, r"(database|parasitics) (.+)"),
        ("CLOCK TREES", ["clock", "sinks", "buffers", "gates", "levels"], r"(%s) +(\d+) +(\d+) +(\d+) +(\d+)" % NAME),
        ("INSERTION DELAY (ps)", ["clock", "corner", "min", "max", "skew"],
         r"(%s) +(%s) +(%s) +(%s) +(%s)" % (NAME, NAME, VALUE, VALUE, VALUE)),
    ],
    "app_rf.txt": [
        ("SOURCE", None, r"(database|parasitics) (.+)"),
        ("REGISTER FILE AREA", ["cells", "area_um2", "scan_flops", "scan_pct", "muxes", "mux_pct"],
         r"(\d+) +(%s) +(\d+) +(%s) +(\d+) +(%s)" % (NUMBER, NUMBER, NUMBER)),
        ("REGIONS (um)", ["region", "x0", "y0", "x1", "y1"],
         r"(%s) +(%s) +(%s) +(%s) +(%s)" % (NAME, NUMBER, NUMBER, NUMBER, NUMBER)),
        ("ABUTMENT (um)", ["region", "beside", "edge", "shared"], r"(%s) +(%s) +(north|south|east|west) +(%s)"
         % (NAME, NAME, NUMBER)),
        ("REGISTER FILE PORTS (ps)", ["port", "from", "to", "shared", "setup_SS", "hold_SS", "hold_FF",
                                      "worst_setup_pin_SS", "worst_hold_pin_SS", "worst_hold_pin_FF"],
         r"(%s) +(\d+) +(\d+) +(\d+) +(%s) +(%s) +(%s) +(%s) +(%s) +(%s)"
         % (NAME, VALUE, VALUE, VALUE, NAME, NAME, NAME)),
        ("DESIGN SLACK (ps)", ["corner", "setup", "hold"], r"(%s) +(%s) +(%s)" % (NAME, NUMBER, NUMBER)),
    ],
}


class Report:
    def __init__(self):
        self.failures = []

    def check(self, passed, message):
        print(("ok    " if passed else "FAIL  ") + message)
        if not passed:
            self.failures.append(message)


# INPUTS

def read_skew_bound(settings):
    script = "source {%s}\nputs $routed_clock_skew_max\n" % settings
    result = subprocess.run(["tclsh"], input=script, capture_output=True, text=True, check=True)
    return float(result.stdout.strip())


def read_report(path, sections, report):
    """Rows of every section, by title. Every line must be a title, a column header, a row or blank."""
    name = os.path.basename(path)
    if not os.path.exists(path):
        report.check(False, "%s exists" % name)
        return {}
    layout = {title: (columns, re.compile(row + r"$")) for title, columns, row in sections}
    found = {}
    unread = []
    title = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.rstrip("\n")
            if not line.strip():
                title = None
            elif title is None and line in layout:
                title = line
                found[title] = []
            elif title and found[title] == [] and layout[title][0] and line.split() == layout[title][0]:
                continue
            elif title and layout[title][1].match(line.strip()):
                found[title].append(layout[title][1].match(line.strip()).groups())
            else:
                unread.append("line %d: %s" % (number, line.strip()[:60]))
    report.check(not unread, "every line of %s is read (%s)" % (name, "; ".join(unread[:3]) or "all"))
    for section, _, _ in sections:
        report.check(bool(found.get(section)), "section %s in %s" % (section, name))
    return found


def value(text):
    return None if text == "none" else float(text)


# CHECKS

def check_clocks(found, clocks, skew_bound, report):
    trees = {row[0]: row for row in found.get("CLOCK TREES", [])}
    for clock in clocks:
        row = trees.get(clock)
        if row is None:
            report.check(False, "clock %s has a tree (not reported)" % clock)
            continue
        sinks, buffers, gates, levels = (int(field) for field in row[1:])
        report.check(buffers > 0 and sinks > 0, "clock %s has a tree (%d buffers, %d gates, %d levels, %d sinks)"
                     % (clock, buffers, gates, levels, sinks))

    delays = {(row[0], row[1]): row for row in found.get("INSERTION DELAY (ps)", [])}
    for clock in clocks:
        for corner in CORNERS:
            row = delays.get((clock, corner))
            if row is None or None in (value(field) for field in row[2:]):
                report.check(False, "clock %s has an insertion delay at %s (none reported)" % (clock, corner))
                continue
            earliest, latest, skew = (value(field) for field in row[2:])
            report.check(skew <= skew_bound, "clock %s at %s: insertion %.1f to %.1f ps, skew %.1f ps, at most %.0f ps"
                         % (clock, corner, earliest, latest, skew, skew_bound))


def check_register_file(found, report):
    for cells, area, scan_flops, scan_pct, muxes, mux_pct in found.get("REGISTER FILE AREA", []):
        report.check(int(cells) > 0 and float(area) > 0, "register file: %s cells, %s um2, scan flops %s (%s%%), "
                     "write multiplexers %s (%s%%)" % (cells, area, scan_flops, scan_pct, muxes, mux_pct))

    regions = {row[0]: [float(field) for field in row[1:]] for row in found.get("REGIONS (um)", [])}
    for name in ("app_rf", "lanes"):
        box = regions.get(name)
        report.check(box is not None and box[2] > box[0] and box[3] > box[1],
                     "region %s: %s" % (name, "not reported" if box is None else "%.3f %.3f %.3f %.3f" % tuple(box)))
    abutting = {(row[0], row[1], row[2]): float(row[3]) for row in found.get("ABUTMENT (um)", [])}
    shared = abutting.get(("app_rf", "lanes", "west"))
    report.check(shared is not None and shared > 0, "region lanes abuts app_rf on its west edge (%s um shared)"
                 % ("not reported" if shared is None else "%.3f" % shared))

    rows = {row[0]: row for row in found.get("REGISTER FILE PORTS (ps)", [])}
    for port in RF_PORTS:
        if port not in rows:
            report.check(False, "register-file port %s is reported" % port)
    for port, row in sorted(rows.items()):
        upstream, downstream, shared = row[1:4]
        setup, hold, fast_hold = (value(field) for field in row[4:7])
        setup_pin, hold_pin, fast_hold_pin = row[7:10]
        if None in (setup, hold, fast_hold):
            report.check(False, "register-file port %s has timed paths (setup %s, hold %s at SS and %s at FF)"
                         % (port, row[4], row[5], row[6]))
            continue
        report.check(setup >= 0, "register-file port %s setup slack at SS %.1f ps (%s registers before it, %s after, "
                     "worst at %s)" % (port, setup, upstream, downstream, setup_pin))
        report.check(hold >= 0, "register-file port %s hold slack at SS %.1f ps (worst at %s)" % (port, hold, hold_pin))
        report.check(fast_hold >= 0, "register-file port %s hold slack at FF %.1f ps (worst at %s)"
                     % (port, fast_hold, fast_hold_pin))

    corners = {row[0]: row for row in found.get("DESIGN SLACK (ps)", [])}
    for corner in CORNERS:
        row = corners.get(corner)
        report.check(row is not None, "design slack at %s is reported (%s)"
                     % (corner, "none" if row is None else "setup %s ps, hold %s ps" % row[1:]))


# DELIBERATE FAULTS

def break_reports(source, target):
    """A copy of the reports with one fault for each check."""
    os.makedirs(target, exist_ok=True)
    for name in FILES:
        shutil.copy(os.path.join(source, name), os.path.join(target, name))

    path = os.path.join(target, "clock_trees.txt")
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"^(s_axi_aclk +\d+ +)\d+", lambda match: match.group(1) + "0", text, count=1, flags=re.M)
    text = re.sub(r"^(clk +SS +%s +%s +)%s" % (VALUE, VALUE, VALUE), r"\g<1>999.0", text, count=1, flags=re.M)
    text = text.replace("INSERTION DELAY (ps)\n", "INSERTION DELAY (ps)\nclock latency could not be found\n")
    with open(path, "w") as handle:
        handle.write(text)

    path = os.path.join(target, "app_rf.txt")
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"REGISTER FILE AREA\n.*?\n\n", "", text, flags=re.S)
    text = re.sub(r"^(lanes +%s +%s +)%s" % (NUMBER, NUMBER, NUMBER), r"\g<1>120.000", text, count=1, flags=re.M)
    text = re.sub(r"^(app_rf +lanes +west +)%s" % NUMBER, r"\g<1>0.000", text, count=1, flags=re.M)
    text = re.sub(r"^(W0 +\d+ +\d+ +\d+ +)%s" % VALUE, r"\g<1>-5.0", text, count=1, flags=re.M)
    text = re.sub(r"^(W1 +\d+ +\d+ +\d+ +%s +%s +)%s" % (VALUE, VALUE, VALUE), r"\g<1>-13.2", text, count=1, flags=re.M)
    text = re.sub(r"^(R0 +\d+ +\d+ +\d+ +%s +)%s" % (VALUE, VALUE), r"\g<1>none", text, count=1, flags=re.M)
    text = re.sub(r"^R2 .*\n", "", text, count=1, flags=re.M)
    text = re.sub(r"^(R1 +\d+ +\d+ +\d+ +\S+ +\S+ +\S+ +\S+ +\S+) +\S+$", r"\g<1>", text, count=1, flags=re.M)
    text = re.sub(r"DESIGN SLACK \(ps\)\n.*?(\n\n|$)", "", text, flags=re.S)
    with open(path, "w") as handle:
        handle.write(text)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--settings")
    parser.add_argument("--reports", help="the folder of clock_trees.txt and app_rf.txt")
    parser.add_argument("--clocks", nargs="+", help="clocks that must have a tree")
    parser.add_argument("--break-reports", nargs=2, metavar=("SOURCE", "TARGET"),
                        help="write a copy of the reports with a fault for each check, and stop")
    args = parser.parse_args()
    if args.break_reports:
        break_reports(*args.break_reports)
        return 0
    if not all((args.settings, args.reports, args.clocks)):
        parser.error("--settings, --reports and --clocks are needed")

    report = Report()
    skew_bound = read_skew_bound(args.settings)
    found = {name: read_report(os.path.join(args.reports, name), sections, report) for name, sections in FILES.items()}
    for source in found["clock_trees.txt"].get("SOURCE", []):
        print("      %s %s" % source)
    check_clocks(found["clock_trees.txt"], args.clocks, skew_bound, report)
    check_register_file(found["app_rf.txt"], report)
    print("%s: %d of the layout report checks failed" % ("FAIL" if report.failures else "PASS", len(report.failures)))
    return 1 if report.failures else 0


if __name__ == "__main__":
    sys.exit(main())
