#!/usr/bin/env python3
import argparse
import re
import sys
import tomllib

PITCH = 50.0
LAYER = "M9"
NETS = ("VDD", "VSS")
MAX_SNAP = 11.0


# DEF

def read_supply_wires(path):
    """Die box and the rectangles of every special net, by net and layer, in um."""
    units = None
    die = None
    statements = []
    inside = False
    current = []
    with open(path) as handle:
        for line in handle:
            if not inside:
                if line.startswith("UNITS DISTANCE MICRONS"):
                    units = float(line.split()[3])
                elif line.startswith("DIEAREA"):
                    die = [int(value) for value in re.findall(r"-?\d+", line)[:4]]
                elif line.startswith("SPECIALNETS"):
                    inside = True
                continue
            if line.startswith("END SPECIALNETS"):
                break
            current.append(line)
            if line.rstrip().endswith(";"):
                statements.append(" ".join(current))
                current = []
    if units is None or die is None:
        raise ValueError("%s has no UNITS or DIEAREA line" % path)
    if not inside:
        raise ValueError("%s has no SPECIALNETS section" % path)

    wires = {}
    for statement in statements:
        words = statement.split()
        if len(words) < 2 or words[0] != "-":
            continue
        layers = wires.setdefault(words[1], {})

        # Rectangles, taken out before the paths are split
        for layer, *corner in re.findall(r"\+\s*RECT\s+(\S+)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)",
                                         statement):
            x1, y1, x2, y2 = (int(value) / units for value in corner)
            layers.setdefault(layer, []).append((min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))
        statement = re.sub(r"\+\s*RECT\s+\S+\s*\([^)]*\)\s*\([^)]*\)", " ", statement)

        # Paths, one a ROUTED or NEW element
        for chunk in re.split(r"\b(?:ROUTED|FIXED|COVER|NEW)\b", statement)[1:]:
            parts = chunk.split()
            if len(parts) < 2 or not parts[1].isdigit():
                continue
            layer, width = parts[0], int(parts[1]) / units
            points = []
            for x, y in re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)", chunk):
                last = points[-1] if points else (None, None)
                points.append((last[0] if x == "*" else int(x) / units, last[1] if y == "*" else int(y) / units))
            for (x1, y1), (x2, y2) in zip(points, points[1:]):
                half = width / 2
                if x1 == x2:
                    box = (x1 - half, min(y1, y2), x1 + half, max(y1, y2))
                elif y1 == y2:
                    box = (min(x1, x2), y1 - half, max(x1, x2), y1 + half)
                else:
                    continue
                layers.setdefault(layer, []).append(box)
    return [value / units for value in die], wires


# GEOMETRY

def snap(site, box):
    """The point on the centre line of a strap nearest to a site, and its distance."""
    x1, y1, x2, y2 = box
    if x2 - x1 <= y2 - y1:
        point = ((x1 + x2) / 2, min(max(site[1], y1), y2))
    else:
        point = (min(max(site[0], x1), x2), (y1 + y2) / 2)
    return point, ((point[0] - site[0]) ** 2 + (point[1] - site[1]) ** 2) ** 0.5


def inside(point, box):
    return box[0] <= point[0] <= box[2] and box[1] <= point[1] <= box[3]


def checkerboard(die, pitch, origin):
    """Bump sites over the die, VDD where the row and column add up to an even number."""
    sites = []
    row = 0
    y = die[1] + origin[1]
    while y < die[3]:
        column = 0
        x = die[0] + origin[0]
        while x < die[2]:
            sites.append((NETS[(row + column) % 2], (x, y)))
            column += 1
            x += pitch
        row += 1
        y += pitch
    return sites


def pad_points(centre, pad, step, straps):
    """Points every step um along the centre line of each strap that a square pad centred here covers."""
    half = pad / 2
    points = []
    for x1, y1, x2, y2 in straps:
        if x2 < centre[0] - half or x1 > centre[0] + half or y2 < centre[1] - half or y1 > centre[1] + half:
            continue
        if x2 - x1 <= y2 - y1:
            x = (x1 + x2) / 2
            if not centre[0] - half <= x <= centre[0] + half:
                continue
            low, high = max(y1, centre[1] - half), min(y2, centre[1] + half)
            count = int((high - low) / step) + 1
            points += [(x, low + index * step) for index in range(count)]
        else:
            y = (y1 + y2) / 2
            if not centre[1] - half <= y <= centre[1] + half:
                continue
            low, high = max(x1, centre[0] - half), min(x2, centre[0] + half)
            count = int((high - low) / step) + 1
            points += [(low + index * step, y) for index in range(count)]
    return points


# CHECK

def misplaced(points, wires):
    """Messages for points that lie off every wire of their net, or on another net's wire."""
    problems = []
    for net, layer, point in points:
        own = wires.get(net, {}).get(layer, [])
        if not own:
            problems.append("%s has no wire on %s" % (net, layer))
            continue
        if not any(inside(point, box) for box in own):
            problems.append("%s point (%.3f, %.3f) is off every %s wire of its net" % (net, point[0], point[1], layer))
        for other, layers in wires.items():
            if other != net and any(inside(point, box) for box in layers.get(layer, [])):
                problems.append("%s point (%.3f, %.3f) lies on a %s wire of %s" % (net, point[0], point[1], layer, other))
    return problems


def configured_points(path):
    with open(path, "rb") as handle:
        config = tomllib.load(handle)
    sources = config.get("power", {}).get("sources", {})
    if not sources:
        raise ValueError("%s has no [power] sources" % path)
    points = []
    for net, entries in sources.items():
        for layer, x, y in entries:
            points.append((net, layer, (float(x), float(y))))
    return points


# OUTPUT

def toml_array(net, points):
    items = ['["%s", %.3f, %.3f]' % (layer, x, y) for layer, (x, y) in points]
    lines = ["sources.%s = [" % net]
    for start in range(0, len(items), 4):
        lines.append("  " + ", ".join(items[start:start + 4]) + ",")
    lines.append("]")
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description="Supply feed points on the top straps, as [power] sources lines.")
    parser.add_argument("def_file", help="DEF of the power-grid stage or any later one")
    parser.add_argument("--pitch", type=float, default=PITCH, help="bump pitch in um (%(default)s)")
    parser.add_argument("--origin", type=float, nargs=2, metavar=("X", "Y"),
                        help="first bump site from the die's lower-left corner, in um (default: half a pitch)")
    parser.add_argument("--layer", default=LAYER, help="strap layer that the bumps land on (%(default)s)")
    parser.add_argument("--max-snap", type=float, default=MAX_SNAP,
                        help="largest move from a bump site to a strap of its net, in um (%(default)s)")
    parser.add_argument("--pad", type=float, default=0.0,
                        help="side of a bump's square pad in um; 0 gives one point a bump (%(default)s)")
    parser.add_argument("--pad-step", type=float, default=4.0,
                        help="spacing of the points along each strap under a pad, in um (%(default)s)")
    parser.add_argument("--break-config", nargs=2, metavar=("CONFIG", "COPY"),
                        help="write a copy of CONFIG whose first VDD point is moved onto the first VSS point, and stop")
    parser.add_argument("--check", metavar="CONFIG",
                        help="check the [power] sources of this sign-off configuration against the DEF instead")
    args = parser.parse_args()
    if args.break_config:
        source, copy = args.break_config
        text = open(source).read()
        number = r"\[\"%s\", ([0-9.]+), ([0-9.]+)\]" % args.layer
        vss = re.search(r"sources\.VSS = \[\s*" + number, text)
        broken = re.sub(r"(sources\.VDD = \[\s*)" + number,
                        lambda match: match.group(1) + '["%s", %s, %s]' % (args.layer, vss.group(1), vss.group(2)),
                        text, count=1) if vss else text
        if broken == text:
            print("feed_points: no VDD and VSS points to swap in %s" % source, file=sys.stderr)
            return 1
        open(copy, "w").write(broken)
        return 0

    try:
        die, wires = read_supply_wires(args.def_file)
        if args.check:
            points = configured_points(args.check)
    except (OSError, ValueError, tomllib.TOMLDecodeError) as error:
        print("feed_points: %s" % error, file=sys.stderr)
        return 1

    if args.check:
        problems = misplaced(points, wires)
        for problem in problems:
            print("FAIL  " + problem)
        nets = sorted({net for net, _, _ in points})
        print("%s: %d feed points of %s checked against %s" % ("FAIL" if problems else "PASS", len(points),
                                                               " and ".join(nets), args.def_file))
        return 1 if problems else 0

    origin = args.origin or (args.pitch / 2, args.pitch / 2)
    problems = []
    chosen = {net: [] for net in NETS}
    for net, site in checkerboard(die, args.pitch, origin):
        straps = wires.get(net, {}).get(args.layer, [])
        if not straps:
            problems.append("no %s strap on %s" % (net, args.layer))
            break
        point, distance = min((snap(site, box) for box in straps), key=lambda pair: pair[1])
        if distance > args.max_snap:
            problems.append("no %s strap on %s within %.1f um of the bump site at (%.1f, %.1f); the nearest is %.1f um away"
                            % (net, args.layer, args.max_snap, site[0], site[1], distance))
            continue
        if args.pad > 0:
            chosen[net] += [(args.layer, spot) for spot in pad_points(point, args.pad, args.pad_step, straps)]
        else:
            chosen[net].append((args.layer, point))
    if not problems:
        problems = misplaced([(net, layer, point) for net in NETS for layer, point in chosen[net]], wires)
        problems += ["no bump site of %s falls on the die" % net for net in NETS if not chosen[net]]
    if problems:
        for problem in problems:
            print("feed_points: %s" % problem, file=sys.stderr)
        return 1

    # Paths in the header are as given, so that a run from the project's root names them relative to it.
    command = " ".join(["scripts/feed_points.py"] + [re.sub(r"\s", "\\ ", word) for word in sys.argv[1:]])
    print("# Made by %s" % command)
    bumps = {net: sum(1 for kind, _ in checkerboard(die, args.pitch, origin) if kind == net) for net in NETS}
    print("# Flip-chip bumps in a %.1f um checkerboard from (%.1f, %.1f) um, %d on VDD and %d on VSS,"
          % (args.pitch, origin[0], origin[1], bumps["VDD"], bumps["VSS"]))
    print("# each moved onto the centre line of the nearest %s strap of its net." % args.layer)
    if args.pad > 0:
        print("# Each bump feeds its net at points %.1f um apart along every strap of the net under its %.1f um pad."
              % (args.pad_step, args.pad))
    for net in NETS:
        print(toml_array(net, chosen[net]))
    return 0


if __name__ == "__main__":
    sys.exit(main())
