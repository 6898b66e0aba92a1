#!/usr/bin/env python3
import argparse
import os
import re
import shutil
import subprocess
import sys

CORNERS = ("slow", "fast")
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
        ("REGISTER FILE AREA", ["cells", "area_um2"], r"(\d+) +(%s)" % NUMBER),
        ("REGISTER FILE PORTS (ps)", ["port", "pins", "setup", "hold", "worst_setup_pin", "worst_hold_pin"],
         r"((?:in|out):%s) +(\d+) +(%s) +(%s) +(%s) +(%s)" % (NAME, VALUE, VALUE, NAME, NAME)),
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
    for cells, area in found.get("REGISTER FILE AREA", []):
        report.check(int(cells) > 0, "register file: %s cells, %s um2" % (cells, area))
    for port, pins, setup, hold, setup_pin, hold_pin in found.get("REGISTER FILE PORTS (ps)", []):
        if value(setup) is None or value(hold) is None:
            report.check(False, "register-file port %s has timed paths (%s pins, setup %s, hold %s)"
                         % (port, pins, setup, hold))
            continue
        report.check(value(setup) >= 0, "register-file port %s setup slack %s ps (%s pins, worst at %s)"
                     % (port, setup, pins, setup_pin))
        report.check(value(hold) >= 0, "register-file port %s hold slack %s ps (%s pins, worst at %s)"
                     % (port, hold, pins, hold_pin))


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
    text = re.sub(r"^(clk +slow +%s +%s +)%s" % (VALUE, VALUE, VALUE), r"\g<1>999.0", text, count=1, flags=re.M)
    text = text.replace("INSERTION DELAY (ps)\n", "INSERTION DELAY (ps)\nclock latency could not be found\n")
    with open(path, "w") as handle:
        handle.write(text)

    path = os.path.join(target, "app_rf.txt")
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"REGISTER FILE AREA\n.*?\n\n", "", text, flags=re.S)
    text = re.sub(r"^((?:in|out):\S+ +\d+ +)%s" % VALUE, r"\g<1>-5.0", text, count=1, flags=re.M)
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
