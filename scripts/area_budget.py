#!/usr/bin/env python3
"""Where a routed layout's standard-cell area and power go.

Reads the routed DEF (cells and connections), the cell LEFs (areas), and optionally sign-off's power
table (power/instances.tsv: watts per instance on the workload) and activity annotation
(activity/activity.tcl: transitions per second on each pin). Writes one table of cells by kind, one by
unit, and a list of register groups (buses) that hold their value through a multiplexer, with their clock
gating and their toggle rates, as the budget of the area and power recovery reads them.

Kinds, in the order a cell is tested:
  fill, tap              left out of every count, as the floorplan check and sign-off leave them out
  macro                  the SRAM models
  register               flip-flops (scan or plain)
  clock gate             ICG cells
  clock buffer           cells the clock tree adds (clkbuf*), SRAM clock buffers included
  hold buffer            cells named hold* (the hold repair)
  repair buffer          cells named rebuffer*, split*, wire* (setup, slew and load repair)
  port buffer            cells named input*, output*, scan_*_buffer*
  inverter behind flop   an inverter whose input is a flip-flop's QN
  inverter before flop   an inverter that drives only flip-flop D pins
  hold multiplexer       the cell that drives a flip-flop's D and reads that flip-flop's own output
  other logic            the rest
"""
import argparse
import collections
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_floorplan import FILL_MASTERS, read_def, read_lefs, read_nets, read_settings  # noqa: E402

OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "CON", "SN"}
CLOCK_PERIOD_NS = 1.0
KINDS = ["macro", "register", "clock gate", "clock buffer", "hold buffer", "repair buffer", "port buffer",
         "inverter behind flop", "inverter before flop", "hold multiplexer", "other logic"]


def is_flop(master):
    return master.startswith(("DFF", "SDF"))


def is_inverter(master):
    return master.startswith("INV")


def bus_name(instance):
    """The RTL register a flop bit belongs to: its name without the bit index and the cell suffix."""
    name = re.sub(r"\$_\w+$", "", instance)
    return re.sub(r"\[\d+\]$", "", name)


def unit_of(instance, prefixes):
    for prefix in prefixes:
        if instance == prefix or instance.startswith(prefix + "."):
            return prefix
    return None


def read_power(path):
    power = {}
    with open(path) as table:
        header = table.readline().rstrip("\n").split("\t")
        if header[:2] != ["instance", "cell"] or "total_w" not in header:
            raise SystemExit("%s: not a power table (header %s)" % (path, header))
        column = header.index("total_w")
        for number, line in enumerate(table, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(header):
                raise SystemExit("%s:%d: unreadable line" % (path, number))
            power[fields[0]] = float(fields[column])
    return power


def read_activity(path):
    """Transitions per second on each instance pin, keyed (instance, pin)."""
    activity = {}
    pattern = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')
    with open(path) as annotation:
        for number, line in enumerate(annotation, 1):
            if line.startswith("foreach "):
                break                        # the annotation's own code that applies the values follows
            match = pattern.match(line.rstrip("\n"))
            if not match:
                raise SystemExit("%s:%d: unreadable line" % (path, number))
            name = match.group(1).replace("\\", "")
            if "." not in name:
                continue
            instance, pin = name.rsplit(".", 1)
            activity[(instance, pin)] = float(match.group(2))
    if not activity:
        raise SystemExit("%s: no pin activity" % path)
    return activity


def classify(components, nets, tap_cell):
    """Kind of every counted cell, and the connections that the classification needs."""
    driver = {}
    readers = collections.defaultdict(list)
    pins_of = collections.defaultdict(dict)
    for net, pins in nets.items():
        for instance, pin in pins:
            if instance == "PIN":
                continue
            pins_of[instance][pin] = net
            if pin in OUTPUT_PINS or components.get(instance, {}).get("master", "").startswith("fake") and \
                    re.match(r"(rd_out|r\d?_out|dout)", pin):
                driver[net] = (instance, pin)
            else:
                readers[net].append((instance, pin))

    kinds = {}
    flops = [name for name, component in components.items() if is_flop(component["master"])]
    for name, component in components.items():
        master = component["master"]
        if master == tap_cell or FILL_MASTERS.match(master):
            continue
        if master.startswith("fake"):
            kinds[name] = "macro"
        elif is_flop(master):
            kinds[name] = "register"
        elif master.startswith("ICG"):
            kinds[name] = "clock gate"
        elif re.match(r"(clkbuf|clkload|cts_)", name):
            kinds[name] = "clock buffer"
        elif name.startswith("hold"):
            kinds[name] = "hold buffer"
        elif re.match(r"(rebuffer|split|wire|repair|gate_clone)", name):
            kinds[name] = "repair buffer"
        elif re.match(r"(input\d|output\d|scan_(in|out)_buffer)", name):
            kinds[name] = "port buffer"
        else:
            kinds[name] = "other logic"

    # Inverters on flip-flop outputs and inputs, and the multiplexers that hold a flop's value.
    hold_mux_of = {}
    for flop in flops:
        qn = pins_of[flop].get("QN")
        own = {qn} if qn else set()
        for instance, pin in readers.get(qn, []):
            if is_inverter(components[instance]["master"]) and kinds.get(instance) == "other logic":
                kinds[instance] = "inverter behind flop"
            if is_inverter(components[instance]["master"]):
                own.add(pins_of[instance].get("Y"))
        d = pins_of[flop].get("D")
        source = driver.get(d)
        if not source:
            continue
        cell = source[0]
        if kinds.get(cell) == "other logic" and is_inverter(components[cell]["master"]):
            if all(is_flop(components[r]["master"]) for r, _ in readers.get(d, [])):
                kinds[cell] = "inverter before flop"
            cell = driver.get(pins_of[cell].get("A"), (None,))[0]
        if cell and kinds.get(cell) in ("other logic", "repair buffer") and \
                any(net in own for pin, net in pins_of[cell].items() if pin not in OUTPUT_PINS):
            kinds[cell] = "hold multiplexer"
            hold_mux_of[flop] = cell
    return kinds, pins_of, driver, hold_mux_of


def clock_gate_of(flop, pins_of, driver, components):
    """The clock gate behind a flop's clock pin, through the tree's buffers and inverters, or None."""
    net = pins_of[flop].get("CLK")
    for _ in range(64):
        source = driver.get(net)
        if not source:
            return None
        instance = source[0]
        master = components[instance]["master"]
        if master.startswith("ICG"):
            return instance
        if not master.startswith(("BUF", "INV")):
            return None
        net = pins_of[instance].get("A")
    return None


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--power", help="sign-off's power/instances.tsv")
    parser.add_argument("--activity", help="sign-off's activity/activity.tcl")
    parser.add_argument("--groups", type=int, default=40, help="register groups to list")
    args = parser.parse_args()

    settings = read_settings(args.settings)
    prefixes = re.findall(r"\S+", open(args.settings).read().split("set unit_prefixes", 1)[1].split("}", 1)[0]
                          .replace("{", " "))
    masters = read_lefs([settings["tech_lef"]] + settings["cell_lefs"])
    layout = read_def(args.def_path)
    components = layout["components"]
    nets = read_nets(layout["text"])
    kinds, pins_of, driver, hold_mux_of = classify(components, nets, settings["tap_cell"])
    power = read_power(args.power) if args.power else {}
    activity = read_activity(args.activity) if args.activity else {}
    if power:
        missing = [name for name in kinds if name not in power]
        if missing:
            raise SystemExit("%d counted cells have no power row, such as %s" % (len(missing), missing[0]))

    def area(name):
        width, height = masters[components[name]["master"]]["size"]
        return width * height

    # Buffers and inverters outside every unit's name take the unit of the first cell they feed.
    unit = {name: unit_of(name, prefixes) for name in kinds}
    for _ in range(32):
        changed = False
        for name in kinds:
            if unit[name]:
                continue
            for pin, net in pins_of[name].items():
                if pin not in OUTPUT_PINS:
                    continue
                pins = [p for p in nets.get(net, []) if p[0] != name and p[0] != "PIN"]
                for instance, _ in pins:
                    if unit.get(instance):
                        unit[name] = unit[instance]
                        changed = True
                        break
        if not changed:
            break

    totals = collections.defaultdict(lambda: [0, 0.0, 0.0])
    by_unit = collections.defaultdict(lambda: collections.defaultdict(lambda: [0, 0.0, 0.0]))
    for name, kind in kinds.items():
        for table in (totals[kind], by_unit[unit[name] or "(top)"][kind]):
            table[0] += 1
            table[1] += area(name)
            table[2] += power.get(name, 0.0) * 1e3

    print("SOURCE")
    print("def %s" % args.def_path)
    print("power %s" % (args.power or "none"))
    print("activity %s" % (args.activity or "none"))
    print()
    print("CELLS BY KIND (fill and taps left out; power in mW on the workload at TT)")
    print("%-22s %8s %10s %9s" % ("kind", "cells", "area_um2", "power_mw"))
    standard = [0, 0.0, 0.0]
    for kind in KINDS:
        count, cell_area, cell_power = totals[kind]
        print("%-22s %8d %10.1f %9.2f" % (kind, count, cell_area, cell_power))
        if kind != "macro":
            standard = [standard[0] + count, standard[1] + cell_area, standard[2] + cell_power]
    print("%-22s %8d %10.1f %9.2f" % ("standard cells", *standard))
    print()
    print("CELLS BY UNIT (count / area um2 / power mW)")
    short = ["register", "clock gate", "clock buffer", "hold buffer", "repair buffer", "inverter behind flop",
             "inverter before flop", "hold multiplexer", "other logic"]
    print("%-14s " % "unit" + " ".join("%-24s" % kind for kind in short))
    for name in sorted(by_unit):
        row = by_unit[name]
        print("%-14s " % name + " ".join("%-24s" % ("%d/%.0f/%.2f" % tuple(row[kind])) for kind in short))
    print()

    # Register groups: every bus of flops, with its hold multiplexers, clock gate and activity.
    groups = collections.defaultdict(list)
    for name, kind in kinds.items():
        if kind == "register":
            groups[bus_name(name)].append(name)
    rows = []
    for bus, flops in groups.items():
        held = [flop for flop in flops if flop in hold_mux_of]
        gated = [flop for flop in flops if clock_gate_of(flop, pins_of, driver, components)]
        clock_rate = sum(activity.get((flop, "CLK"), 0.0) for flop in flops) / len(flops) if activity else 0.0
        out_rate = sum(activity.get((flop, "QN"), 0.0) for flop in flops) / len(flops) if activity else 0.0
        group_power = sum(power.get(flop, 0.0) for flop in flops) * 1e3 + \
            sum(power.get(hold_mux_of[flop], 0.0) for flop in held) * 1e3
        rows.append((group_power, bus, len(flops), len(held), len(gated), clock_rate, out_rate))
    rows.sort(reverse=True)
    print("REGISTER GROUPS WITH HOLD MULTIPLEXERS AND NO CLOCK GATE, BY POWER (flops and their multiplexers)")
    print("clock and output rates are transitions per clock cycle (clk at %.1f ns; a free clock makes 2)"
          % CLOCK_PERIOD_NS)
    print("%-64s %6s %6s %6s %8s %8s %9s" % ("group", "bits", "held", "gated", "clk/cyc", "out/cyc",
                                            "power_mw"))
    listed = 0
    ungated_held = [0, 0.0]
    for group_power, bus, bits, held, gated, clock_rate, out_rate in rows:
        if held and gated < bits:
            ungated_held[0] += held
            ungated_held[1] += group_power
            if listed < args.groups:
                print("%-64s %6d %6d %6d %8.3f %8.3f %9.3f" % (bus[-64:], bits, held, gated,
                      clock_rate * CLOCK_PERIOD_NS * 1e-9, out_rate * CLOCK_PERIOD_NS * 1e-9, group_power))
                listed += 1
    print("held flops without a clock gate: %d, their groups' power %.2f mW" % tuple(ungated_held))
    flops_total = sum(len(flops) for flops in groups.values())
    gated_total = sum(1 for name, kind in kinds.items() if kind == "register"
                      and clock_gate_of(name, pins_of, driver, components))
    print("flops %d, behind a clock gate %d, with a hold multiplexer %d" % (flops_total, gated_total,
                                                                          len(hold_mux_of)))


if __name__ == "__main__":
    main()
