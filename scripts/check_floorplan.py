#!/usr/bin/env python3
import argparse
import csv
import json
import re
import subprocess
import sys

UTILIZATION_TOLERANCE = 0.005
ASPECT_TOLERANCE = 0.003
INGEST_INSET_MAX = 10.0
TOP_SIGNAL_LAYER = 7
SLVT_SHARE_MAX = 0.32
M1_ACCESS_MAX = 0.27                     # one row: no longer M1 shape fits inside a cell pin
FILL_MASTERS = re.compile(r"^(FILLER|DECAP)")
PIN_SIDES = [
    (re.compile(r"^(smp_|hd_|so_)"), "west"),
    (re.compile(r"^(s_axi_|irq$|clk$|rst_n$)"), "north"),
    (re.compile(r"^scan_"), "south"),
]


# INPUTS

def read_settings(path):
    names = ["core_utilization", "aspect_ratio", "macro_halo", "pin_edge_channel", "signal_layers",
             "clock_layers", "tech_lef", "cell_lefs", "tap_cell", "scan_chains", "scan_chain_axi",
             "routed_utilization_max"]
    script = "source {%s}\nputs [list %s]\n" % (path, " ".join("$%s" % name for name in names))
    result = subprocess.run(["tclsh"], input=script, capture_output=True, text=True, check=True)
    values = tcl_list(result.stdout.strip())
    settings = dict(zip(names, values))
    settings["cell_lefs"] = tcl_list(settings["cell_lefs"])
    for name in ("core_utilization", "aspect_ratio", "macro_halo", "pin_edge_channel", "routed_utilization_max"):
        settings[name] = float(settings[name])
    return settings


def tcl_list(text):
    items, depth, current = [], 0, ""
    for char in text:
        if char == "{":
            if depth:
                current += char
            depth += 1
        elif char == "}":
            depth -= 1
            if depth:
                current += char
        elif char.isspace() and depth == 0:
            if current:
                items.append(current)
            current = ""
        else:
            current += char
    if current:
        items.append(current)
    return items


def read_lefs(paths):
    """Size and the bounding box of the signal pins of every macro, in um."""
    masters = {}
    for path in paths:
        name = pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name = words[1]
                    masters[name] = {"size": (0.0, 0.0), "pins": [], "class": ""}
                elif name and words[0] == "SIZE":
                    masters[name]["size"] = (float(words[1]), float(words[3]))
                elif name and words[0] == "CLASS" and not masters[name]["class"]:
                    masters[name]["class"] = words[1]
                elif name and words[0] == "PIN":
                    pin = words[1]
                    signal = True
                elif name and pin and words[0] == "USE" and words[1] in ("POWER", "GROUND"):
                    signal = False
                elif name and pin and words[0] == "RECT" and signal:
                    masters[name]["pins"].append(tuple(float(value) for value in words[1:5]))
                elif name and pin and words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
    return masters


def def_statements(text, section):
    match = re.search(r"^%s\s+\d+\s*;(.*?)^END %s" % (section, section), text, re.S | re.M)
    if not match:
        return []
    return [statement.strip() for statement in match.group(1).split(";") if statement.strip().startswith("-")]


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(value) / units for value in re.search(r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text).groups()]
    rows = []
    for match in re.finditer(r"^ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+(\S+)\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)", text, re.M):
        site, x, y, _, count_x, count_y, step_x, step_y = match.groups()
        rows.append((int(x) / units, int(y) / units, int(count_x) * int(step_x) / units, site))
    components = {}
    for statement in def_statements(text, "COMPONENTS"):
        words = statement.split()
        placed = re.search(r"\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", statement)
        components[words[1].replace("\\", "")] = {
            "master": words[2],
            "status": placed.group(1) if placed else "UNPLACED",
            "x": int(placed.group(2)) / units if placed else None,
            "y": int(placed.group(3)) / units if placed else None,
            "orient": placed.group(4) if placed else None,
        }
    pins = {}
    for statement in def_statements(text, "PINS"):
        words = statement.split()
        layer = re.search(r"\+\s+LAYER\s+(\S+)", statement)
        placed = re.search(r"\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement)
        use = re.search(r"\+\s+USE\s+(\S+)", statement)
        pins[words[1].replace("\\", "")] = {
            "layer": layer.group(1) if layer else None,
            "x": int(placed.group(2)) / units if placed else None,
            "y": int(placed.group(3)) / units if placed else None,
            "use": use.group(1) if use else "SIGNAL",
        }
    regions = {}
    for statement in def_statements(text, "REGIONS"):
        words = statement.split()
        boxes = [tuple(int(value) / units for value in box)
                 for box in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement)]
        regions[words[1]] = boxes
    wire_layers = set()
    for statement in def_statements(text, "NETS"):
        wire_layers.update(re.findall(r"(?:ROUTED|NEW)\s+(\S+)", statement))
    return {"die": die, "rows": rows, "components": components, "pins": pins, "regions": regions,
            "wire_layers": wire_layers, "text": text, "units": units}


# GEOMETRY

def macro_box(component, masters):
    width, height = masters[component["master"]]["size"]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (component["x"], component["y"], component["x"] + width, component["y"] + height)


def pin_side(component, masters):
    """The side of the placed macro that holds its signal pins, from the LEF and the orientation."""
    width, height = masters[component["master"]]["size"]
    boxes = masters[component["master"]]["pins"]
    centre_x = sum((box[0] + box[2]) / 2 for box in boxes) / len(boxes)
    centre_y = sum((box[1] + box[3]) / 2 for box in boxes) / len(boxes)
    offsets = {"west": centre_x, "east": width - centre_x, "south": centre_y, "north": height - centre_y}
    side = min(offsets, key=offsets.get)
    turn = {
        "N": {},
        "FN": {"west": "east", "east": "west"},
        "S": {"west": "east", "east": "west", "north": "south", "south": "north"},
        "FS": {"north": "south", "south": "north"},
    }
    if component["orient"] not in turn:
        return "turned " + component["orient"]
    return turn[component["orient"]].get(side, side)


def core_box(rows):
    return (min(row[0] for row in rows), min(row[1] for row in rows),
            max(row[0] + row[2] for row in rows), max(row[1] for row in rows) + 0.27)


def overlaps(first, second):
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


def grow(box, left, bottom, right, top):
    return (box[0] - left, box[1] - bottom, box[2] + right, box[3] + top)


# CHECKS

class Report:
    def __init__(self):
        self.failures = []

    def check(self, passed, message):
        print(("ok    " if passed else "FAIL  ") + message)
        if not passed:
            self.failures.append(message)


def slvt_share(components, tap_cell):
    """SLVT share of the standard cells, taps, fill and decap aside, and their count."""
    cells = [component["master"] for component in components.values()
             if re.search(r"_ASAP7_75t_(R|L|SL)$", component["master"]) and component["master"] != tap_cell
             and not FILL_MASTERS.match(component["master"])]
    slvt = sum(1 for master in cells if master.endswith("_SL"))
    return (slvt / len(cells) if cells else 1.0), len(cells)


def run_checks(settings, pin_rows, floorplan, placed, masters, report):
    rows = placed["rows"]
    core = core_box(rows)
    core_width, core_height = core[2] - core[0], core[3] - core[1]
    grid = 0.054
    halo = settings["macro_halo"]
    channel = settings["pin_edge_channel"]

    # utilization at the floorplan
    cell_area = macro_area = 0.0
    for component in floorplan["components"].values():
        master = masters.get(component["master"])
        if master is None:
            report.check(False, "no LEF for %s" % component["master"])
            continue
        area = master["size"][0] * master["size"][1]
        if master["class"] == "BLOCK":
            macro_area += area
        elif component["master"] != settings["tap_cell"]:
            cell_area += area
    utilization = (cell_area + macro_area) / (core_width * core_height)
    report.check(abs(utilization - settings["core_utilization"]) <= UTILIZATION_TOLERANCE,
                 "utilization %.2f%% at the floorplan (cells %.0f um2, macros %.0f um2, core %.2f x %.2f um), target %.0f%%"
                 % (100 * utilization, cell_area, macro_area, core_width, core_height, 100 * settings["core_utilization"]))
    die = placed["die"]
    die_width, die_height = die[2] - die[0], die[3] - die[1]
    aspect = die_height / die_width
    report.check(abs(aspect / settings["aspect_ratio"] - 1) <= ASPECT_TOLERANCE and settings["aspect_ratio"] > 1,
                 "die is %.4f times as tall as wide (%.3f x %.3f um), target %.2f within %.1f%%"
                 % (aspect, die_width, die_height, settings["aspect_ratio"], 100 * ASPECT_TOLERANCE))

    # macros
    macros = {name: component for name, component in placed["components"].items()
              if masters.get(component["master"], {}).get("class") == "BLOCK"}
    report.check(len(macros) == 10, "%d macros placed, 10 expected" % len(macros))
    loose = [name for name, component in macros.items() if component["status"] not in ("FIXED", "FIRM")]
    report.check(not loose, "every macro is fixed (%s loose)" % (", ".join(loose) or "none"))
    boxes = {name: macro_box(component, masters) for name, component in macros.items()}
    outside = [name for name, box in boxes.items()
               if not (core[0] - 1e-6 <= box[0] and box[2] <= core[2] + 1e-6 and core[1] - 1e-6 <= box[1] and box[3] <= core[3] + 1e-6)]
    report.check(not outside, "every macro lies inside the core (%s outside)" % (", ".join(outside) or "none"))
    close = ["%s and %s" % (name, other) for name in boxes for other in boxes
             if other > name and overlaps(grow(boxes[name], halo, halo, halo, halo), boxes[other])]
    report.check(not close, "macros keep the halo of %.1f um apart (%s)" % (halo, "; ".join(close) or "all"))

    banks = sorted((name for name, component in macros.items() if component["master"] == "fakeram7_64x256"),
                   key=lambda name: boxes[name][1])
    report.check(len(banks) == 4, "four APP banks (fakeram7_64x256)")
    for name in banks:
        report.check(abs(boxes[name][2] - core[2]) <= grid, "APP bank %s is flush with the east core edge" % name)
        report.check(pin_side(macros[name], masters) == "west", "APP bank %s has its pins facing west (%s)"
                     % (name, pin_side(macros[name], masters)))
    if banks:
        report.check(len({round(boxes[name][0], 3) for name in banks}) == 1, "APP banks stand in one column")

    checks = [name for name, component in macros.items() if "u_chk_mem" in name]
    lanes = placed["regions"].get("lanes", [])
    rf = placed["regions"].get("app_rf", [])
    report.check(len(checks) == 1, "one check memory (u_chk_mem)")
    report.check(bool(lanes) and bool(rf), "lane and register-file regions exist")
    for name in checks:
        report.check(pin_side(macros[name], masters) == "east", "check memory %s has its pins facing east (%s)"
                     % (name, pin_side(macros[name], masters)))
        if lanes:
            report.check(boxes[name][2] < min(box[0] for box in lanes),
                         "check memory %s stands west of the lane band" % name)
    if lanes and rf:
        touching = any(abs(a[2] - b[0]) < 1e-3 or abs(b[2] - a[0]) < 1e-3 for a in lanes for b in rf)
        report.check(touching, "register-file region abuts the lanes' region")
        if banks:
            report.check(max(box[2] for box in lanes + rf) <= min(boxes[name][0] for name in banks) - halo - channel + 1e-3,
                         "lane band leaves %.1f um beside the banks' pin edge" % (halo + channel))

    ingest = [name for name, component in macros.items() if component["master"] == "fakeram_256x64"]
    report.check(len(ingest) == 2, "two ingest macros (fakeram_256x64)")
    for name in ingest:
        inset = boxes[name][0] - core[0]
        report.check(0 < inset <= INGEST_INSET_MAX, "ingest %s stands %.2f um in from the west edge" % (name, inset))

    crowded = []
    for name, component in macros.items():
        box = boxes[name]
        side = pin_side(component, masters)
        strip = {"west": (box[0] - halo - channel, box[1], box[0], box[3]),
                 "east": (box[2], box[1], box[2] + halo + channel, box[3]),
                 "south": (box[0], box[1] - halo - channel, box[2], box[1]),
                 "north": (box[0], box[3], box[2], box[3] + halo + channel)}.get(side)
        if strip is None or any(overlaps(strip, boxes[other]) for other in boxes if other != name):
            crowded.append(name)
    report.check(not crowded, "every macro keeps %.1f um free of macros beside its pin edge (%s crowded)"
                 % (halo + channel, ", ".join(crowded) or "none"))

    # keep-outs
    cut = 0
    for x, y, width, _ in rows:
        row_box = (x, y, x + width, y + 0.27)
        if any(overlaps(row_box, grow(box, halo - 1e-3, halo - 1e-3, halo - 1e-3, halo - 1e-3)) for box in boxes.values()):
            cut += 1
    report.check(cut == 0, "no row enters a macro's halo (%d do)" % cut)
    intruders = 0
    for name, component in placed["components"].items():
        if name in macros or component["x"] is None:
            continue
        master = masters.get(component["master"])
        if master is None:
            continue
        cell = (component["x"], component["y"], component["x"] + master["size"][0], component["y"] + master["size"][1])
        if any(overlaps(cell, grow(box, halo - 1e-3, halo - 1e-3, halo - 1e-3, halo - 1e-3)) for box in boxes.values()):
            intruders += 1
    report.check(intruders == 0, "no cell stands inside a macro's halo (%d do)" % intruders)

    # pins
    die = placed["die"]
    edges = {"west": lambda pin: abs(pin["x"] - die[0]) < 0.5, "east": lambda pin: abs(pin["x"] - die[2]) < 0.5,
             "south": lambda pin: abs(pin["y"] - die[1]) < 0.5, "north": lambda pin: abs(pin["y"] - die[3]) < 0.5}
    listed = set()
    by_edge = {}
    misplaced = []
    for edge, slot, name in pin_rows:
        listed.add(name)
        by_edge.setdefault(edge, []).append((int(slot), name))
        misplaced += [name for pattern, side in PIN_SIDES if pattern.search(name) and edge != side]
        pin = placed["pins"].get(name)
        if pin is None or pin["x"] is None:
            report.check(False, "pin %s is placed" % name)
            continue
        if not edges[edge](pin):
            report.check(False, "pin %s lies on the %s edge (at %.2f %.2f)" % (name, edge, pin["x"], pin["y"]))
    report.check(not misplaced, "pin file keeps streams west, AXI, clocks and resets north, scan south (%s)"
                 % (", ".join(misplaced) or "all"))
    signal_pins = {name for name, pin in placed["pins"].items() if pin["use"] not in ("POWER", "GROUND")}
    report.check(signal_pins == listed, "the pin file lists every signal port (%d ports, %d listed)"
                 % (len(signal_pins), len(listed)))
    for edge, entries in by_edge.items():
        names = [name for _, name in sorted(entries)]
        key = "y" if edge in ("west", "east") else "x"
        positions = [placed["pins"][name][key] for name in names if placed["pins"].get(name, {}).get(key) is not None]
        report.check(all(a < b for a, b in zip(positions, positions[1:])) and len(positions) == len(names),
                     "%d %s pins stand in the pin file's order" % (len(names), edge))
        ok = all(edges[edge](placed["pins"][name]) for name in names if placed["pins"].get(name, {}).get("x") is not None)
        report.check(ok, "every %s pin lies on the %s edge" % (edge, edge))

    # routing layers
    def level(layer):
        match = re.match(r"M(\d+)$", layer or "")
        return int(match.group(1)) if match else 99
    top = max(level(part) for part in settings["signal_layers"].split("-") + settings["clock_layers"].split("-"))
    report.check(top <= TOP_SIGNAL_LAYER, "signal and clock layers end at M%d, at most M%d" % (top, TOP_SIGNAL_LAYER))
    high_pins = [name for name in signal_pins if level(placed["pins"][name]["layer"]) > TOP_SIGNAL_LAYER]
    report.check(not high_pins, "signal pins on M1 to M%d (%d above)" % (TOP_SIGNAL_LAYER, len(high_pins)))
    high_wires = [layer for layer in placed["wire_layers"] if level(layer) > TOP_SIGNAL_LAYER]
    report.check(not high_wires, "signal wires on M1 to M%d (%s above)" % (TOP_SIGNAL_LAYER, ", ".join(sorted(high_wires)) or "none"))

    # threshold voltages
    share, count = slvt_share(placed["components"], settings["tap_cell"])
    report.check(share <= SLVT_SHARE_MAX, "SLVT is %.1f%% of %d cells, at most %.0f%%" % (100 * share, count, 100 * SLVT_SHARE_MAX))

    # scan
    sequential = re.compile(r"^(DFF|SDF|DHL|DLL)")
    flops = [component["master"] for component in placed["components"].values() if sequential.match(component["master"])]
    scan = [master for master in flops if master.startswith("SDF")]
    report.check(len(scan) > 0 and len(scan) == len(flops),
                 "%d scan flops, %d flops without scan" % (len(scan), len(flops) - len(scan)))


def read_nets(text):
    """Pins of every net, as (instance, pin) pairs, with PIN for a port."""
    nets = {}
    for statement in def_statements(text, "NETS"):
        name = statement.split()[1].replace("\\", "")
        pins = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", statement.split("+")[0])
        nets[name] = [(instance.replace("\\", ""), pin.replace("\\", "")) for instance, pin in pins]
    return nets


def check_chains(settings, stitched, report):
    nets = read_nets(stitched["text"])
    components = stitched["components"]
    net_of = {}
    for net, pins in nets.items():
        for pin in pins:
            net_of[pin] = net
    scan = {name for name, component in components.items() if component["master"].startswith("SDF")}
    seen = set()
    lengths = []
    def reached(net):
        """SI pins and ports that a net reaches directly or through buffers and inverters that repair added."""
        found, nets_seen, queue = [], set(), [net]
        while queue:
            current = queue.pop()
            if current is None or current in nets_seen:
                continue
            nets_seen.add(current)
            for instance, pin in nets[current]:
                if instance == "PIN" or (pin == "SI" and instance in scan):
                    found.append((instance, pin))
                elif pin == "A" and instance in components and re.match(r"^(BUF|INV|HB)", components[instance]["master"]):
                    queue.append(net_of.get((instance, "Y")))
        return found

    for chain in range(int(settings["scan_chains"])):
        net = net_of.get(("PIN", "scan_in[%d]" % chain))
        length, ends = 0, False
        for _ in range(len(scan) + 1):
            if net is None:
                break
            targets = reached(net)
            if ("PIN", "scan_out[%d]" % chain) in targets:
                ends = True
                break
            sinks = [instance for instance, pin in targets if pin == "SI"]
            if len(sinks) != 1 or sinks[0] in seen:
                break
            seen.add(sinks[0])
            length += 1
            net = net_of.get((sinks[0], "QN"))
        report.check(ends and length > 0, "chain %d runs from scan_in to scan_out through %d flops" % (chain, length))
        lengths.append(length)
    report.check(seen == scan, "every scan flop is on a chain (%d of %d)" % (len(seen & scan), len(scan)))
    core = [length for index, length in enumerate(lengths) if index != int(settings["scan_chain_axi"])]
    if core:
        report.check(max(core) - min(core) <= max(2, 0.02 * max(core)),
                     "core chains are balanced (%d to %d flops)" % (min(core), max(core)))


# ROUTED LAYOUT

def metal_level(layer):
    match = re.match(r"M(\d+)$", layer or "")
    return int(match.group(1)) if match else 99


def read_via_metals(tech_lef, text):
    """Metal layers of every via that the technology LEF or the DEF defines."""
    metals = {}
    name = None
    with open(tech_lef) as lef:
        for line in lef:
            words = line.split()
            if len(words) >= 2 and words[0] == "VIA":
                name = words[1]
                metals[name] = set()
            elif name and words[:1] == ["LAYER"] and re.match(r"M\d+$", words[1]):
                metals[name].add(words[1])
            elif name and words[:1] == ["END"]:
                name = None
    for statement in def_statements(text, "VIAS"):
        name = statement.split()[1]
        layers = re.search(r"\+\s+LAYERS\s+(\S+)\s+\S+\s+(\S+)", statement)
        found = set(layers.groups()) if layers else set(re.findall(r"\+\s+RECT\s+(M\d+)", statement))
        metals[name] = {layer for layer in found if re.match(r"M\d+$", layer)}
    return metals


def net_routes(statement, via_metals):
    """Wires as (layer, length in DEF units), patches as (layer, size) and vias by name, of one NETS statement."""
    wires, patches, vias = [], [], []
    tokens = re.findall(r"[()]|[^\s()]+", statement)
    layer = last = None
    expect_layer = False
    index = 0
    while index < len(tokens):
        token = tokens[index]
        index += 1
        if expect_layer:
            layer, last, expect_layer = token, None, False
        elif token in ("ROUTED", "FIXED", "COVER", "NOSHIELD", "NEW"):
            expect_layer = True
        elif token == "+":
            layer = last = None
        elif layer is None:
            continue
        elif token in ("TAPERRULE", "STYLE", "MASK"):
            index += 1
        elif token in ("RECT", "VIRTUAL"):
            close = tokens.index(")", index)
            values = [int(value) for value in tokens[index + 1:close]]
            index = close + 1
            if token == "RECT":
                patches.append((layer, max(values[2] - values[0], values[3] - values[1])))
            else:
                last = tuple(values[:2])
        elif token == "(":
            close = tokens.index(")", index)
            values = tokens[index:close]
            index = close + 1
            x = last[0] if values[0] == "*" and last else int(values[0])
            y = last[1] if values[1] == "*" and last else int(values[1])
            if last is not None:
                wires.append((layer, abs(x - last[0]) + abs(y - last[1])))
            last = (x, y)
        elif token != "TAPER" and token not in ("N", "S", "E", "W", "FN", "FS", "FE", "FW"):
            vias.append(token)
            other = via_metals.get(token, set()) - {layer}
            if len(other) == 1:
                layer = other.pop()
    return wires, patches, vias


def check_routed(settings, floorplan, routed, masters, report):
    rows = routed["rows"]
    core = core_box(rows)
    core_area = (core[2] - core[0]) * (core[3] - core[1])

    # utilization after routing
    areas = {"cells": 0.0, "taps": 0.0, "macros": 0.0, "fill": 0.0}
    unknown = set()
    for component in routed["components"].values():
        master = masters.get(component["master"])
        if master is None:
            unknown.add(component["master"])
            continue
        area = master["size"][0] * master["size"][1]
        if master["class"] == "BLOCK":
            areas["macros"] += area
        elif component["master"] == settings["tap_cell"]:
            areas["taps"] += area
        elif FILL_MASTERS.match(component["master"]):
            areas["fill"] += area
        else:
            areas["cells"] += area
    report.check(not unknown, "every routed master has a LEF (%s lack one)" % (", ".join(sorted(unknown)) or "none"))
    utilization = (areas["cells"] + areas["taps"] + areas["macros"]) / core_area
    report.check(utilization <= settings["routed_utilization_max"],
                 "utilization %.2f%% after routing (cells %.0f um2, taps %.0f um2, macros %.0f um2, fill and decap "
                 "%.0f um2 left out, core %.0f um2), at most %.0f%%"
                 % (100 * utilization, areas["cells"], areas["taps"], areas["macros"], areas["fill"], core_area,
                    100 * settings["routed_utilization_max"]))

    # threshold voltages
    share, count = slvt_share(routed["components"], settings["tap_cell"])
    report.check(share <= SLVT_SHARE_MAX, "SLVT is %.1f%% of %d routed cells, at most %.0f%%"
                 % (100 * share, count, 100 * SLVT_SHARE_MAX))

    # wires
    units = routed["units"]
    via_metals = read_via_metals(settings["tech_lef"], routed["text"])
    routed_nets = high_nets = m1_nets = 0
    longest_m1 = 0.0
    high_layers, unknown_vias = set(), set()
    for statement in def_statements(routed["text"], "NETS"):
        wires, patches, vias = net_routes(statement, via_metals)
        if not (wires or patches or vias):
            continue
        routed_nets += 1
        layers = {layer for layer, _ in wires + patches}
        for via in vias:
            if via not in via_metals:
                unknown_vias.add(via)
            layers |= via_metals.get(via, set())
        high = {layer for layer in layers if metal_level(layer) > TOP_SIGNAL_LAYER}
        if high:
            high_nets += 1
            high_layers |= high
        m1 = [length / units for layer, length in wires + patches if layer == "M1"]
        if m1 and max(m1) > M1_ACCESS_MAX:
            m1_nets += 1
            longest_m1 = max(longest_m1, max(m1))
    report.check(routed_nets > 0, "%d nets carry routing" % routed_nets)
    report.check(not unknown_vias, "every via is defined (%s not)" % (", ".join(sorted(unknown_vias)) or "none"))
    report.check(high_nets == 0, "no signal or clock wire above M%d (found in %d nets, on %s)"
                 % (TOP_SIGNAL_LAYER, high_nets, ", ".join(sorted(high_layers)) or "none"))
    report.check(m1_nets == 0, "M1 only for pin access, at most %.2f um a shape (%d nets have longer ones, up to %.2f um)"
                 % (M1_ACCESS_MAX, m1_nets, longest_m1))

    # pins against the floorplan
    def sides(layout):
        die = layout["die"]
        found = {}
        for name, pin in layout["pins"].items():
            if pin["use"] in ("POWER", "GROUND") or pin["x"] is None:
                continue
            gaps = {"west": abs(pin["x"] - die[0]), "east": abs(pin["x"] - die[2]),
                    "south": abs(pin["y"] - die[1]), "north": abs(pin["y"] - die[3])}
            side = min(gaps, key=gaps.get)
            found[name] = (side, pin["y"] if side in ("west", "east") else pin["x"])
        return found
    before, after = sides(floorplan), sides(routed)
    missing = sorted(set(before) - set(after))
    report.check(not missing and len(before) == len(after), "the routed layout keeps the floorplan's %d pins (%s missing)"
                 % (len(before), ", ".join(missing[:5]) or "none"))
    moved = sorted(name for name in before if name in after and before[name][0] != after[name][0])
    report.check(not moved, "every pin keeps its side (%s moved)" % (", ".join(moved[:5]) or "none"))
    for side in ("west", "north", "east", "south"):
        order_before = [name for name in sorted(before, key=lambda name: before[name][1]) if before[name][0] == side]
        order_after = [name for name in sorted(after, key=lambda name: after[name][1]) if after[name][0] == side]
        if order_before or order_after:
            report.check(order_before == order_after, "%d %s pins keep the floorplan's order" % (len(order_before), side))

    # macros against the floorplan
    planned = {name: component for name, component in floorplan["components"].items()
               if masters.get(component["master"], {}).get("class") == "BLOCK"}
    changed = []
    for name, component in planned.items():
        now = routed["components"].get(name)
        if now is None or (now["orient"], now["x"], now["y"]) != (component["orient"], component["x"], component["y"]):
            changed.append(name)
    report.check(len(planned) == 10 and not changed, "the %d macros keep their floorplan place and orientation (%s changed)"
                 % (len(planned), ", ".join(changed) or "none"))


# DELIBERATE FAULTS

def pin_place(text, name):
    match = re.search(r"(- %s \+ NET.*?\+ (?:PLACED|FIXED) \()\s*(-?\d+)\s+(-?\d+)\s*(\)\s*)(\w+)" % re.escape(name), text, re.S)
    if not match:
        sys.exit("pin %s not found" % name)
    return match


def place_pin(text, name, x, y, orient):
    match = pin_place(text, name)
    return text[:match.start()] + "%s %d %d %s%s" % (match.group(1), x, y, match.group(4), orient) + text[match.end():]


def with_pin_moved(text, name, edge):
    die = [int(value) for value in re.search(r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text).groups()]
    x, y = {"north": ((die[0] + die[2]) // 2, die[3]), "south": ((die[0] + die[2]) // 2, die[1])}[edge]
    return place_pin(text, name, x, y, "S")


def move_pin(name, edge, source, target):
    with open(source) as handle:
        text = handle.read()
    with open(target, "w") as handle:
        handle.write(with_pin_moved(text, name, edge))


def with_route(text, index, route):
    """Adds a wire to the index-th net, after its routing or as its only routing."""
    section = re.search(r"^NETS\s+\d+\s*;", text, re.M)
    start = position = section.end()
    for _ in range(index + 1):
        start, position = position, text.index(";", position + 1)
    statement = text[start:position]
    keyword = " NEW " if re.search(r"\+\s+ROUTED\s", statement) else " + ROUTED "
    return text[:position] + keyword + route + " " + text[position:]


def break_routed(source, target):
    """A copy of a routed DEF with one fault for every routed-layout check."""
    with open(source) as handle:
        text = handle.read()
    die = [int(value) for value in re.search(r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text).groups()]
    x, y = (die[0] + die[2]) // 2, (die[1] + die[3]) // 2

    # wires on M8 and along M1
    text = with_route(text, 0, "M8 ( %d %d ) ( %d * )" % (x, y, x + 10000))
    text = with_route(text, 1, "M1 ( %d %d ) ( * %d )" % (x, y, y + 2000))

    # two west pins swapped, irq moved south
    first, second = pin_place(text, "smp_valid"), pin_place(text, "smp_sof")
    places = [(int(match.group(2)), int(match.group(3)), match.group(5)) for match in (first, second)]
    text = place_pin(text, "smp_valid", *places[1])
    text = place_pin(text, "smp_sof", *places[0])
    text = with_pin_moved(text, "irq", "south")

    # one macro mirrored
    macro = re.search(r"^(\s*- \S+ fake(?:ram|regfile)\S*.*?\+ (?:FIXED|PLACED|FIRM) \(\s*-?\d+\s+-?\d+\s*\)\s*)(\w+)", text, re.M)
    flipped = {"N": "FN", "FN": "N", "S": "FS", "FS": "S"}.get(macro.group(2), "N")
    text = text[:macro.start(2)] + flipped + text[macro.end(2):]

    # rows above the middle dropped, so the same cells fill half the core
    text = re.sub(r"^ROW\s+\S+\s+\S+\s+-?\d+\s+(\d+)\s.*\n", lambda row: "" if int(row.group(1)) > y else row.group(0), text, flags=re.M)

    # every RVT and LVT cell made SLVT
    components = re.search(r"^COMPONENTS.*?^END COMPONENTS", text, re.M | re.S)
    swapped = re.sub(r"(- \S+ (?!TAPCELL|FILLER|DECAP)\w+_ASAP7_75t_)(?:R|L) ", r"\1SL ", components.group(0))
    text = text[:components.start()] + swapped + text[components.end():]
    with open(target, "w") as handle:
        handle.write(text)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--settings")
    parser.add_argument("--pins")
    parser.add_argument("--floorplan")
    parser.add_argument("--placed")
    parser.add_argument("--stitched", help="a DEF with the scan chains stitched, whose chains are traced too")
    parser.add_argument("--routed", help="a routed DEF, checked alone against the floorplan")
    parser.add_argument("--move-pin", nargs=4, metavar=("PIN", "EDGE", "SOURCE", "TARGET"),
                        help="write a copy of a DEF with one pin moved to another edge, and stop")
    parser.add_argument("--break-routed", nargs=2, metavar=("SOURCE", "TARGET"),
                        help="write a copy of a routed DEF with a fault for each routed-layout check, and stop")
    args = parser.parse_args()
    if args.move_pin:
        move_pin(*args.move_pin)
        return 0
    if args.break_routed:
        break_routed(*args.break_routed)
        return 0
    if args.routed:
        if not all((args.settings, args.floorplan)):
            parser.error("--settings and --floorplan are needed with --routed")
    elif not all((args.settings, args.pins, args.floorplan, args.placed)):
        parser.error("--settings, --pins, --floorplan and --placed are needed")

    settings = read_settings(args.settings)
    masters = read_lefs(settings["cell_lefs"])
    floorplan = read_def(args.floorplan)
    report = Report()
    if args.routed:
        check_routed(settings, floorplan, read_def(args.routed), masters, report)
        print("%s: %d of the routed-layout checks failed" % ("FAIL" if report.failures else "PASS", len(report.failures)))
        return 1 if report.failures else 0

    with open(args.pins) as handle:
        pin_rows = [(row["edge"], row["slot"], row["pin"]) for row in csv.DictReader(handle)]
    placed = read_def(args.placed)
    run_checks(settings, pin_rows, floorplan, placed, masters, report)
    if args.stitched:
        check_chains(settings, read_def(args.stitched), report)
    print("%s: %d of the floorplan and scan checks failed" % ("FAIL" if report.failures else "PASS", len(report.failures)))
    return 1 if report.failures else 0


if __name__ == "__main__":
    sys.exit(main())
