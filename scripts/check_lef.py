#!/usr/bin/env python3
import argparse
import csv
import re
import subprocess
import sys

SAME_WITHIN = 0.0005                            # half a database unit, in um
SUPPLY_USES = {"POWER": "VDD", "GROUND": "VSS"}
ORIENTATIONS = {                         # DEF orientation applied to a pin's own offset
    "N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y), "W": lambda x, y: (-y, x), "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y), "FW": lambda x, y: (y, x), "FE": lambda x, y: (-y, -x),
}


# INPUTS

def read_settings(path):
    names = ["tech_lef", "signal_layers", "pin_layer_vertical", "pin_layer_horizontal"]
    script = "source {%s}\nforeach name {%s} { puts [set $name] }\n" % (path, " ".join(names))
    result = subprocess.run(["tclsh"], input=script, capture_output=True, text=True, check=True)
    return dict(zip(names, result.stdout.splitlines()))


def layer_order(tech_lef):
    with open(tech_lef) as lef:
        return [line.split()[1] for line in lef if re.match(r"^LAYER\s+\S+\s*$", line)]


def read_abstract(path):
    """Size, pins (direction, use, shapes by layer) and blockages of the one macro, in um."""
    abstract = {"size": None, "pins": {}, "obstructions": [], "macros": 0}
    pin = None
    section = None
    layer = None
    with open(path) as lef:
        for number, line in enumerate(lef, 1):
            words = line.replace(";", " ; ").split()
            if not words or words[0] == "#":
                continue
            if words[0] == "MACRO":
                abstract["macros"] += 1
            elif words[0] == "SIZE":
                abstract["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = words[1]
                abstract["pins"][pin] = {"direction": None, "use": "SIGNAL", "shapes": []}
                section = "pin"
            elif section == "pin" and words[0] == "DIRECTION":
                abstract["pins"][pin]["direction"] = words[1]
            elif section == "pin" and words[0] == "USE":
                abstract["pins"][pin]["use"] = words[1]
            elif words[0] == "OBS":
                section = "obs"
            elif words[0] == "LAYER" and section in ("pin", "obs"):
                layer = words[1]
            elif words[0] == "RECT" and section in ("pin", "obs"):
                values = [word for word in words[1:] if word not in ("MASK", ";")]
                if len(values) != 4:
                    raise SystemExit(f"{path}:{number}: unreadable RECT: {line.strip()}")
                box = tuple(float(value) for value in values)
                shape = (layer, min(box[0], box[2]), min(box[1], box[3]), max(box[0], box[2]), max(box[1], box[3]))
                if section == "pin":
                    abstract["pins"][pin]["shapes"].append(shape)
                else:
                    abstract["obstructions"].append(shape)
            elif words[0] == "POLYGON" and section in ("pin", "obs"):
                raise SystemExit(f"{path}:{number}: polygons are not read by this check")
            elif words[0] == "END" and len(words) > 1 and section == "pin" and words[1] == pin:
                section = None
            elif words[0] == "END" and len(words) == 1 and section == "obs":
                section = None
    return abstract


def def_statements(lines):
    statement = ""
    for line in lines:
        statement += " " + line.strip()
        if statement.rstrip().endswith(";"):
            yield statement.strip()
            statement = ""


def read_def(path):
    """Die, pins and supply stripes, read section by section so that the cells are skipped."""
    design = {"units": None, "die": None, "pins": {}, "stripes": []}
    with open(path) as handle:
        lines = iter(handle)
        for line in lines:
            if line.startswith("UNITS DISTANCE MICRONS"):
                design["units"] = float(line.split()[3])
            elif line.startswith("DIEAREA"):
                points = [int(value) for value in re.findall(r"-?\d+", line)]
                design["die"] = [value / design["units"] for value in points]
            elif line.startswith("PINS "):
                for statement in def_statements(_until(lines, "END PINS")):
                    read_def_pin(statement, design)
            elif line.startswith("SPECIALNETS "):
                for statement in def_statements(_until(lines, "END SPECIALNETS")):
                    read_def_stripes(statement, design)
                break
    if design["die"] is None or not design["pins"]:
        raise SystemExit(f"{path}: no DIEAREA or no PINS")
    return design


def _until(lines, end):
    for line in lines:
        if line.startswith(end):
            return
        yield line


def read_def_pin(statement, design):
    units = design["units"]
    words = statement.split()
    name = words[1].replace("\\", "")
    layer = re.search(r"\+\s+LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement)
    placed = re.search(r"\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", statement)
    direction = re.search(r"\+\s+DIRECTION\s+(\S+)", statement)
    use = re.search(r"\+\s+USE\s+(\S+)", statement)
    shape = None
    if layer and placed:
        x, y = int(placed.group(1)), int(placed.group(2))
        turn = ORIENTATIONS[placed.group(3)]
        corners = [turn(int(layer.group(2)), int(layer.group(3))), turn(int(layer.group(4)), int(layer.group(5)))]
        xs = [x + corner[0] for corner in corners]
        ys = [y + corner[1] for corner in corners]
        shape = (layer.group(1), min(xs) / units, min(ys) / units, max(xs) / units, max(ys) / units)
    design["pins"][name] = {"direction": direction.group(1) if direction else None,
                            "use": use.group(1) if use else "SIGNAL", "shape": shape}


def read_def_stripes(statement, design):
    units = design["units"]
    net = statement.split()[1]
    for layer, width, points in re.findall(r"(?:ROUTED|NEW)\s+(\S+)\s+(\d+)(?:\s+\+\s+SHAPE\s+\S+)?((?:\s+\(\s*[-\d*]+\s+[-\d*]+(?:\s+-?\d+)?\s*\))+)",
                                           statement):
        coordinates = re.findall(r"\(\s*([-\d*]+)\s+([-\d*]+)", points)
        if len(coordinates) != 2:
            continue
        (x1, y1), (x2, y2) = coordinates
        x2 = x1 if x2 == "*" else x2
        y2 = y1 if y2 == "*" else y2
        x1, y1, x2, y2 = int(x1), int(y1), int(x2), int(y2)
        half = int(width) / 2
        if y1 == y2:
            box = (min(x1, x2), y1 - half, max(x1, x2), y1 + half)
        elif x1 == x2:
            box = (x1 - half, min(y1, y2), x1 + half, max(y1, y2))
        else:
            continue
        design["stripes"].append((net, layer) + tuple(value / units for value in box))


def read_plan(path):
    with open(path) as handle:
        return {row["pin"]: row["edge"] for row in csv.DictReader(handle)}


# GEOMETRY

def same(a, b):
    return abs(a - b) <= SAME_WITHIN


def same_box(a, b):
    return a[0] == b[0] and all(same(x, y) for x, y in zip(a[1:], b[1:]))


def inside(inner, outer):
    return (inner[0] == outer[0] and inner[1] >= outer[1] - SAME_WITHIN and inner[2] >= outer[2] - SAME_WITHIN
            and inner[3] <= outer[3] + SAME_WITHIN and inner[4] <= outer[4] + SAME_WITHIN)


def on_edge(shape, edge, width, height):
    _, x1, y1, x2, y2 = shape
    return {"west": same(x1, 0), "east": same(x2, width), "south": same(y1, 0), "north": same(y2, height)}[edge]


# CHECKS

class Report:
    def __init__(self):
        self.failed = 0

    def line(self, ok, text, faults=()):
        print(("PASS  " if ok else "FAIL  ") + text)
        for fault in list(faults)[:8]:
            print("      " + fault)
        if len(faults) > 8:
            print("      ... %d more" % (len(faults) - 8))
        self.failed += not ok


def check(args):
    settings = read_settings(args.settings)
    layers = layer_order(settings["tech_lef"])
    top_signal = settings["signal_layers"].split("-")[1]
    above = set(layers[layers.index(top_signal) + 1:])
    routing_up_to_top = [layer for layer in layers[:layers.index(top_signal) + 1] if re.match(r"^M\d+$", layer)]
    edge_layer = {"west": settings["pin_layer_horizontal"], "east": settings["pin_layer_horizontal"],
                  "north": settings["pin_layer_vertical"], "south": settings["pin_layer_vertical"]}
    abstract = read_abstract(args.lef)
    design = read_def(args.def_file)
    plan = read_plan(args.pins)
    report = Report()

    # SIZE
    die = design["die"]
    width, height = die[2] - die[0], die[3] - die[1]
    size = abstract["size"]
    report.line(abstract["macros"] == 1 and size is not None and same(size[0], width) and same(size[1], height),
                "size %s matches the DEF die %.3f x %.3f" % ("%.3f x %.3f" % size if size else "missing", width, height))

    # SIGNAL PINS
    signal = {name: pin for name, pin in abstract["pins"].items() if pin["use"] not in SUPPLY_USES}
    missing = sorted(set(plan) - set(signal))
    extra = sorted(set(signal) - set(plan))
    report.line(not missing, "every planned pin is in the abstract (%d of %d)" % (len(plan) - len(missing), len(plan)),
                ["missing " + name for name in missing])
    report.line(not extra, "no signal pin outside the plan", ["extra " + name for name in extra])

    wrong_edge, wrong_layer, moved, turned = [], [], [], []
    for name, edge in plan.items():
        if name not in signal:
            continue
        shapes = signal[name]["shapes"]
        if not any(on_edge(shape, edge, width, height) for shape in shapes):
            wrong_edge.append("%s not on the %s edge: %s" % (name, edge, shapes))
        if not shapes or any(shape[0] != edge_layer[edge] for shape in shapes):
            wrong_layer.append("%s on %s, not %s" % (name, sorted({shape[0] for shape in shapes}), edge_layer[edge]))
        placed = design["pins"].get(name)
        local = None
        if len(shapes) == 1:
            layer, x1, y1, x2, y2 = shapes[0]
            local = (layer, x1 + die[0], y1 + die[1], x2 + die[0], y2 + die[1])
        if placed is None or placed["shape"] is None or local is None or not same_box(local, placed["shape"]):
            moved.append("%s at %s, DEF %s" % (name, shapes, placed["shape"] if placed else None))
        if placed is None or signal[name]["direction"] != placed["direction"]:
            turned.append("%s %s, DEF %s" % (name, signal[name]["direction"], placed["direction"] if placed else None))
    report.line(not wrong_edge, "every pin keeps its edge of the plan", wrong_edge)
    report.line(not wrong_layer, "every pin is on its edge's layer (west and east %s, north and south %s)"
                % (edge_layer["west"], edge_layer["north"]), wrong_layer)
    report.line(not moved, "every pin is one shape where the DEF places it", moved)
    report.line(not turned, "every pin has the DEF's direction", turned)

    # SUPPLY PINS
    stripes = [stripe for stripe in design["stripes"] if stripe[1] in above and stripe[0] in SUPPLY_USES.values()]
    supply_layers = sorted({stripe[1] for stripe in stripes}, key=layers.index)
    report.line(bool(stripes), "the DEF has supply straps above %s (%s)" % (top_signal, " ".join(supply_layers) or "none"))
    supply_shapes = []
    for use, net in SUPPLY_USES.items():
        pins = [name for name, pin in abstract["pins"].items() if pin["use"] == use]
        shapes = [shape for name in pins for shape in abstract["pins"][name]["shapes"]]
        supply_shapes += shapes
        expected = [(layer,) + tuple(box) for owner, layer, *box in stripes if owner == net]
        lost = [stripe for stripe in expected if not any(same_box(stripe, shape) for shape in shapes)]
        stray = [shape for shape in shapes if shape[0] not in supply_layers or not any(same_box(shape, stripe) for stripe in expected)]
        counts = ", ".join("%d on %s" % (sum(shape[0] == layer for shape in shapes), layer) for layer in supply_layers)
        report.line(pins == [net] and expected and not lost and not stray,
                    "%s is one %s pin with every strap above %s (%s)" % (net, use, top_signal, counts),
                    ["pins %s" % pins] * (pins != [net]) + ["strap missing %s" % (stripe,) for stripe in lost]
                    + ["not a strap %s" % (shape,) for shape in stray])

    # BLOCKAGES
    high = [shape for shape in abstract["obstructions"] if shape[0] in above
            and not any(inside(shape, supply) for supply in supply_shapes)]
    report.line(not high, "no blockage above %s other than the supply straps" % top_signal,
                ["%s %.3f %.3f %.3f %.3f" % shape for shape in high])
    blocked = {shape[0] for shape in abstract["obstructions"]}
    open_layers = [layer for layer in routing_up_to_top if layer not in blocked]
    report.line(not open_layers, "blockages on every routing layer up to %s" % top_signal,
                ["no blockage on " + layer for layer in open_layers])

    print("LEF CHECK %s: %d failed" % ("FAIL" if report.failed else "PASS", report.failed))
    return 1 if report.failed else 0


# BROKEN COPY
# The first west pin leaves its edge, the first north pin goes to the west pins' layer, the first south
# pin is removed, VSS loses its straps on the top layer, M8 gets a blockage over the whole block, M3
# loses its blockages and the block grows by 1 um.

def break_lef(args):
    plan = read_plan(args.pins)
    first = {}
    for name, edge in plan.items():
        first.setdefault(edge, name)
    settings = read_settings(args.settings)
    with open(args.lef) as handle:
        text = handle.read()
    width, height = [float(value) for value in re.search(r"SIZE\s+(\S+)\s+BY\s+(\S+)", text).groups()]

    def pin_block(name):
        match = re.search(r"^\s*PIN %s\n.*?^\s*END %s\n" % (re.escape(name), re.escape(name)), text, re.S | re.M)
        if not match:
            raise SystemExit("no pin %s to break" % name)
        return match

    block = pin_block(first["west"])
    moved = re.sub(r"RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)",
                   lambda m: "RECT  %.3f %s %.3f %s" % (float(m.group(1)) + 5, m.group(2), float(m.group(3)) + 5, m.group(4)),
                   block.group(0))
    text = text[:block.start()] + moved + text[block.end():]
    block = pin_block(first["north"])
    text = text[:block.start()] + block.group(0).replace("LAYER %s " % settings["pin_layer_vertical"],
                                                          "LAYER %s " % settings["pin_layer_horizontal"]) + text[block.end():]
    block = pin_block(first["south"])
    text = text[:block.start()] + text[block.end():]
    block = pin_block("VSS")
    top = layer_order(settings["tech_lef"])
    top_layer = [layer for layer in top if re.match(r"^M\d+$", layer)][-1]
    kept = re.sub(r"LAYER %s ;\n(\s+RECT[^\n]*\n)+" % top_layer, "", block.group(0))
    text = text[:block.start()] + kept + text[block.end():]
    text = re.sub(r"(^\s*OBS\s*\n)", r"\1    LAYER M8 ;\n     RECT  0 0 %.3f %.3f ;\n" % (width, height), text, flags=re.M)
    text = re.sub(r"(^\s*OBS\s*\n(?:.*\n)*?)\s*LAYER M3 ;\n(\s+RECT[^\n]*\n)+", r"\1", text, flags=re.M)
    text = text.replace("SIZE %s BY" % re.search(r"SIZE\s+(\S+)\s+BY", text).group(1), "SIZE %.3f BY" % (width + 1), 1)
    with open(args.out, "w") as handle:
        handle.write(text)
    return 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--settings", required=True)
    parser.add_argument("--pins", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--def", dest="def_file")
    parser.add_argument("--break-copy", dest="out", help="write a broken copy of the LEF here and stop")
    args = parser.parse_args()
    if args.out:
        return break_lef(args)
    if not args.def_file:
        parser.error("--def is needed for the check")
    return check(args)


if __name__ == "__main__":
    sys.exit(main())
