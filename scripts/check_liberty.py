#!/usr/bin/env python3
import argparse
import math
import re
import sys

# Both sides have no input slew, the tables' first index, so only the output load (5 fF) is interpolated,
# between 2.88 and 23.04 fF. The output arcs' slope falls by up to 0.5 ps/fF over that span, which puts
# interpolation about 1 ps from the flat delay. The model's own hold arcs came out up to 2.1 ps from flat
# timing on the first layout (an AXI input at SS). Three picoseconds stay clear of both and still catch a
# lost derate (25 ps on the outputs) or the wrong corner's view (over 100 ps).
TOLERANCE = 3.0                          # ps
GROUPS = [                               # name, direction, ports
    ("stream inputs", "input", re.compile(r"^(smp_|hd_|so_)")),
    ("stream outputs", "output", re.compile(r"^(smp_|hd_|so_)")),
    ("AXI inputs", "input", re.compile(r"^(s_axi_|irq$)")),
    ("AXI outputs", "output", re.compile(r"^(s_axi_|irq$)")),
    ("scan", None, re.compile(r"^scan_")),
]


# INPUTS

def read_slacks(path):
    ports = {}
    with open(path) as table:
        lines = table.read().splitlines()
    if not lines or lines[0].split() != ["port", "direction", "setup", "hold"]:
        raise SystemExit(f"{path}: no header line")
    for number, line in enumerate(lines[1:], 2):
        words = line.split()
        if len(words) != 4 or words[1] not in ("input", "output", "bidirect"):
            raise SystemExit(f"{path}:{number}: unreadable line: {line}")
        try:
            ports[words[0]] = (words[1], slack(words[2]), slack(words[3]))
        except ValueError:
            raise SystemExit(f"{path}:{number}: unreadable slack: {line}")
    if not ports:
        raise SystemExit(f"{path}: no ports")
    return ports


def slack(word):
    return math.inf if word == "INF" else float(word)


def group_of(name, direction, clocks, resets):
    if name in clocks:
        return "clocks"
    if name in resets:
        return "resets"
    for group, way, pattern in GROUPS:
        if pattern.match(name) and way in (None, direction):
            return group
    return None


# COMPARISON

def compare(args):
    failed = 0
    for corner, flat_path, model_path in args.corner:
        flat = read_slacks(flat_path)
        model = read_slacks(model_path)
        print(f"LIBERTY MODEL AGAINST FLAT TIMING, corner {corner} (model minus flat, ps; tolerance {TOLERANCE})")
        print("%-15s %6s %6s %9s  %-20s %9s  %-20s" % ("group", "ports", "timed", "setup", "worst setup port", "hold",
                                                       "worst hold port"))
        faults = []
        groups = {}
        for name in sorted(set(flat) | set(model)):
            if name not in flat or name not in model:
                faults.append(f"{name} is a port on one side only")
                continue
            direction = flat[name][0]
            if model[name][0] != direction:
                faults.append(f"{name} is an {direction} flat and an {model[name][0]} in the model")
            group = group_of(name, direction, args.clocks, args.resets)
            if group is None:
                faults.append(f"{name} belongs to no port group")
                continue
            groups.setdefault(group, []).append(name)
        for group in [entry[0] for entry in GROUPS] + ["resets", "clocks"]:
            names = groups.get(group, [])
            timed = 0
            worst = {"setup": (0.0, "-"), "hold": (0.0, "-")}
            for name in names:
                counted = False
                for index, side in ((1, "setup"), (2, "hold")):
                    flat_slack, model_slack = flat[name][index], model[name][index]
                    if math.isinf(flat_slack) and math.isinf(model_slack):
                        continue
                    if math.isinf(flat_slack) or math.isinf(model_slack):
                        if group not in ("clocks", "resets"):
                            faults.append(f"{name} {side} is timed on one side only (flat {flat_slack}, model {model_slack})")
                        continue
                    counted = True
                    difference = model_slack - flat_slack
                    if abs(difference) > abs(worst[side][0]) or worst[side][1] == "-":
                        worst[side] = (difference, name)
                timed += counted
            print("%-15s %6d %6d %9.2f  %-20s %9.2f  %-20s" % (group, len(names), timed, worst["setup"][0],
                                                               worst["setup"][1], worst["hold"][0], worst["hold"][1]))
            if group in ("clocks", "resets"):
                continue
            if not timed:
                faults.append(f"{group}: no port is timed")
            for side in ("setup", "hold"):
                if abs(worst[side][0]) > TOLERANCE:
                    faults.append(f"{group}: {worst[side][1]} {side} differs by {worst[side][0]:.2f} ps")
        print("Clocks are not compared: their slack is the worst path of the whole block. Resets are listed but not")
        print("judged: their bound ignores clock latency, which a Liberty check cannot express.")
        for fault in faults:
            print(f"FAIL  {corner} {fault}")
        if not faults:
            print(f"PASS  {corner} every port group within {TOLERANCE} ps")
        print()
        failed += len(faults)
    print("LIBERTY CHECK %s: %d faults" % ("FAIL" if failed else "PASS", failed))
    return 1 if failed else 0


# MODEL TOP

def wrapper(args):
    """A top with the block's ports and one instance of it, from the netlist's declarations."""
    declarations = []
    with open(args.netlist) as netlist:
        for line in netlist:
            match = re.match(r"\s*(input|output|inout)\s*(\[\d+:\d+\])?\s*([\w$]+)\s*;", line)
            if match:
                declarations.append(match.groups())
            elif re.match(r"\s*(wire|[A-Za-z_]\w*\s+\S+\s*\()", line) and declarations:
                break
    if not declarations:
        raise SystemExit(f"{args.netlist}: no port declarations")
    names = [name for _, _, name in declarations]
    lines = ["module %s_model_top (%s);" % (args.top, ", ".join(names))]
    lines += ["  %s %s%s;" % (way, width + " " if width else "", name) for way, width, name in declarations]
    lines += ["  %s u_block (%s);" % (args.top, ", ".join(".%s(%s)" % (name, name) for name in names)), "endmodule"]
    with open(args.out, "w") as out:
        out.write("\n".join(lines) + "\n")
    return 0


# BROKEN MODEL
# Every clock-to-output value of one pin is made later, as a model with a stale arc would be.

def break_model(args):
    with open(args.model) as model:
        text = model.read()
    start = re.search(r'^\s*pin\("%s"\)\s*\{' % re.escape(args.pin), text, re.M)
    if not start:
        raise SystemExit(f"{args.model}: no pin {args.pin}")
    depth, end = 0, start.end() - 1
    for end in range(start.end() - 1, len(text)):
        depth += {"{": 1, "}": -1}.get(text[end], 0)
        if depth == 0:
            break
    block = text[start.start():end + 1]
    later = re.sub(r"(cell_(?:rise|fall)\s*\(\w+\)\s*\{\s*values\()(.*?)(\);)",
                   lambda match: match.group(1) + re.sub(r"-?\d+(?:\.\d+)?",
                                                         lambda number: "%.2f" % (float(number.group(0)) + args.add),
                                                         match.group(2)) + match.group(3),
                   block, flags=re.S)
    if later == block:
        raise SystemExit(f"{args.model}: {args.pin} has no delay arc to change")
    with open(args.out, "w") as out:
        out.write(text[:start.start()] + later + text[end + 1:])
    return 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    check = commands.add_parser("compare")
    check.add_argument("--corner", nargs=3, action="append", required=True, metavar=("NAME", "FLAT", "MODEL"))
    check.add_argument("--clocks", nargs="*", default=[])
    check.add_argument("--resets", nargs="*", default=[])
    top = commands.add_parser("wrapper")
    top.add_argument("--top", required=True)
    top.add_argument("netlist")
    top.add_argument("out")
    broken = commands.add_parser("break")
    broken.add_argument("--pin", required=True)
    broken.add_argument("--add", type=float, required=True, help="ps")
    broken.add_argument("model")
    broken.add_argument("out")
    args = parser.parse_args()
    return {"compare": compare, "wrapper": wrapper, "break": break_model}[args.command](args)


if __name__ == "__main__":
    sys.exit(main())
