#!/usr/bin/env python3
import argparse
import re
import sys

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+|//[^\n]*|/\*.*?\*/|\S",
                   re.S)
OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L"}
BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^(CK)?INV")
CLOCK_GATE = re.compile(r"^ICG")
MAX_DEPTH = 200


class Instance:
    __slots__ = ("master", "name", "pins", "start", "end")

    def __init__(self, master, name, pins, start, end):
        self.master = master
        self.name = name
        self.pins = pins
        self.start = start
        self.end = end


# NETLIST

def expression(tokens):
    return " ".join(tokens)


def printable(net):
    return net.replace(" ", "").lstrip("\\")


def port_bit(name, index):
    return "%s [ %d ]" % (name, index)


def read_netlist(text):
    """Instances with their pin connections, and the nets that an assign drives."""
    tokens = [(match.group(), match.start(), match.end()) for match in TOKEN.finditer(text)
              if not match.group().startswith(("//", "/*"))]
    instances = []
    aliases = {}
    outputs = []
    position = 0
    count = len(tokens)

    def until_semicolon(index):
        while tokens[index][0] != ";":
            index += 1
        return index

    while position < count:
        word = tokens[position][0]
        if word in ("module", "input", "inout", "wire", "supply0", "supply1", "tri"):
            position = until_semicolon(position) + 1
            continue
        if word == "output":
            end = until_semicolon(position)
            names = [token[0] for token in tokens[position + 1:end]]
            width = None
            if names and names[0] == "[":
                close = names.index("]")
                width = (int(names[1]), int(names[3]))
                names = names[close + 1:]
            for name in names:
                if name != ",":
                    outputs.append((name, width))
            position = end + 1
            continue
        if word == "endmodule":
            position += 1
            continue
        if word == "assign":
            end = until_semicolon(position)
            body = [token[0] for token in tokens[position + 1:end]]
            equals = body.index("=")
            aliases[expression(body[:equals])] = expression(body[equals + 1:])
            position = end + 1
            continue

        # INSTANCE
        start = tokens[position][1]
        master = word
        position += 1
        if tokens[position][0] == "#":
            depth = 0
            position += 1
            while True:
                depth += {"(": 1, ")": -1}.get(tokens[position][0], 0)
                position += 1
                if depth == 0:
                    break
        name = tokens[position][0]
        position += 1
        if tokens[position][0] != "(":
            raise SystemExit("netlist: cannot read the instance %s of %s" % (name, master))
        position += 1
        pins = {}
        while tokens[position][0] != ")":
            if tokens[position][0] == ",":
                position += 1
                continue
            if tokens[position][0] != ".":
                raise SystemExit("netlist: instance %s of %s has a connection by order" % (name, master))
            pin = tokens[position + 1][0]
            position += 3
            depth = 1
            body = []
            while True:
                token = tokens[position][0]
                depth += {"(": 1, ")": -1}.get(token, 0)
                if depth == 0:
                    break
                body.append(token)
                position += 1
            pins[pin] = expression(body)
            position += 1
        position += 1
        if tokens[position][0] != ";":
            raise SystemExit("netlist: no semicolon after the instance %s" % name)
        instances.append(Instance(master, name, pins, start, tokens[position][2]))
        position += 1
    return instances, aliases, outputs


# TRACING

class Tracer:
    def __init__(self, instances, aliases):
        self.aliases = aliases
        self.driver = {}
        for instance in instances:
            for pin, net in instance.pins.items():
                if pin in OUTPUT_PINS and net:
                    self.driver[net] = (instance, pin)
        self.clock_cache = {}

    def resolve(self, net):
        for _ in range(MAX_DEPTH):
            if net not in self.aliases:
                return net
            net = self.aliases[net]
        raise ValueError("assign loop at %s" % printable(net))

    def clock_of(self, net):
        """The input port behind a clock net, and whether an odd number of inverters lies between."""
        path = []
        inverted = False
        for _ in range(MAX_DEPTH):
            net = self.resolve(net)
            if net in self.clock_cache:
                port, tail = self.clock_cache[net]
                inverted ^= tail
                break
            path.append((net, inverted))
            found = self.driver.get(net)
            if found is None:
                port, inverted = net, inverted
                break
            instance, _ = found
            if BUFFER.match(instance.master):
                net = instance.pins.get("A")
            elif INVERTER.match(instance.master):
                inverted = not inverted
                net = instance.pins.get("A")
            elif CLOCK_GATE.match(instance.master):
                net = instance.pins.get("CLK")
            else:
                raise ValueError("clock net %s is driven by %s %s" % (printable(net), instance.master,
                                                                      printable(instance.name)))
        else:
            raise ValueError("clock net %s is deeper than %d cells" % (printable(net), MAX_DEPTH))
        for step, before in path:
            self.clock_cache[step] = (port, inverted ^ before)
        return port, inverted

    def chain(self, index, inputs):
        """Flops from scan_in to scan_out, first one first, and the inverters between them."""
        net = port_bit("scan_out", index)
        flops = []
        inverters = 0
        seen = set()
        while True:
            net = self.resolve(net)
            if net in inputs:
                flops.reverse()
                return inputs[net], flops, inverters
            found = self.driver.get(net)
            if found is None:
                raise ValueError("chain %d: net %s has no driver" % (index, printable(net)))
            instance, pin = found
            if instance.name in seen:
                raise ValueError("chain %d: loop through %s" % (index, printable(instance.name)))
            seen.add(instance.name)
            if "SI" in instance.pins and pin in ("QN", "Q"):
                flops.append(instance)
                inverters += pin == "QN"
                net = instance.pins["SI"]
            elif BUFFER.match(instance.master):
                net = instance.pins.get("A")
            elif INVERTER.match(instance.master):
                inverters += 1
                net = instance.pins.get("A")
            else:
                raise ValueError("chain %d: net %s is driven by %s %s" % (index, printable(net), instance.master,
                                                                         printable(instance.name)))
            if not net:
                raise ValueError("chain %d: %s has an open input" % (index, printable(instance.name)))


def trace(instances, aliases, outputs, report):
    widths = dict(outputs)
    if widths.get("scan_out") is None:
        raise SystemExit("netlist: no scan_out bus")
    high, low = widths["scan_out"]
    chain_count = abs(high - low) + 1
    inputs = {port_bit("scan_in", index): index for index in range(chain_count)}
    tracer = Tracer(instances, aliases)
    scan_flops = {instance.name for instance in instances if "SI" in instance.pins}
    on_chain = set()
    rows = []
    failures = []

    for index in range(chain_count):
        try:
            source, flops, inverters = tracer.chain(index, inputs)
        except ValueError as error:
            failures.append(str(error))
            continue
        if source != index:
            failures.append("chain %d: scan_out[%d] is reached from scan_in[%d]" % (index, index, source))
            continue
        if not flops:
            failures.append("chain %d: no flop between scan_in and scan_out" % index)
            continue
        twice = on_chain.intersection(flop.name for flop in flops)
        if twice:
            failures.append("chain %d: %d flops are on another chain too" % (index, len(twice)))
            continue
        on_chain.update(flop.name for flop in flops)
        try:
            clocks = {tracer.clock_of(flop.pins.get("CLK", "")) for flop in flops}
        except ValueError as error:
            failures.append("chain %d: %s" % (index, error))
            continue
        if len(clocks) != 1:
            failures.append("chain %d: flops on %s" % (index, ", ".join(
                "%s%s" % ("inverted " if inverted else "", printable(port)) for port, inverted in sorted(clocks))))
            continue
        port, inverted = clocks.pop()
        if inverted:
            failures.append("chain %d: flops take the falling edge of %s" % (index, printable(port)))
            continue
        rows.append((index, flops, inverters, printable(port)))

    missing = scan_flops - on_chain
    if missing and not failures:
        failures.append("%d scan flops are on no chain, %s among them" % (len(missing),
                                                                         printable(sorted(missing)[0])))
    report.write("%-5s %6s %6s %6s  %-11s %s\n" % ("chain", "flops", "invert", "parity", "clock", "first / last flop"))
    for index, flops, inverters, port in rows:
        report.write("%5d %6d %6d %6d  %-11s %s / %s\n" % (index, len(flops), inverters, inverters % 2, port,
                                                          printable(flops[0].name), printable(flops[-1].name)))
    report.write("%d of %d scan flops on %d traced chains\n" % (len(on_chain), len(scan_flops), len(rows)))
    return rows, failures


# BROKEN COPIES

def write_copy(text, instances, edits, target):
    """Writes the netlist with the pins of some instances reconnected; edits maps instance name to pins."""
    by_name = {instance.name: instance for instance in instances}
    pieces = []
    position = 0
    for name in sorted(edits, key=lambda item: by_name[item].start):
        instance = by_name[name]
        body = text[instance.start:instance.end]
        for pin, net in edits[name].items():
            body, found = re.subn(r"\.%s\(\s*[^)]*?\s*\)" % pin, lambda match: ".%s(%s)" % (pin, net), body, count=1)
            if not found:
                raise SystemExit("no pin %s on %s" % (pin, printable(name)))
        pieces.append(text[position:instance.start])
        pieces.append(body)
        position = instance.end
    pieces.append(text[position:])
    with open(target, "w") as handle:
        handle.write("".join(pieces))


def raw(net):
    """A net as the netlist writes it; escaped names need their closing space."""
    return " ".join(part + " " if part.startswith("\\") else part for part in net.split(" ")).strip() + " "


def break_copy(text, instances, rows, mode, target):
    if len(rows) < 2:
        raise SystemExit("a broken copy needs two traced chains")
    first = rows[0][1][len(rows[0][1]) // 2]
    second = rows[1][1][len(rows[1][1]) // 2]
    if mode == "swap-si":
        # The middle flops of two chains take each other's scan input, so each chain ends at the other's scan_out.
        edits = {
            first.name: {"SI": raw(second.pins["SI"])},
            second.name: {"SI": raw(first.pins["SI"])},
        }
    else:
        # The middle flop of a chain leaves shift mode and captures its functional input instead.
        edits = {first.name: {"SE": "1'b0"}}
    write_copy(text, instances, edits, target)
    for name, pins in edits.items():
        for pin, net in pins.items():
            print("%s: %s.%s now on %s" % (target, printable(name), pin, net.strip()))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--table", help="chain table for the testbench: chain, flops, parity, clock port")
    parser.add_argument("--break", dest="mode", choices=("swap-si", "hold-se"),
                        help="write a copy of the netlist with one scan fault to --copy, and stop")
    parser.add_argument("--copy")
    args = parser.parse_args()

    try:
        with open(args.netlist) as handle:
            text = handle.read()
    except OSError as error:
        print("SCAN TRACE FAIL: %s" % error)
        return 1
    instances, aliases, outputs = read_netlist(text)
    rows, failures = trace(instances, aliases, outputs, sys.stdout)

    if args.mode:
        if failures or not args.copy:
            print("SCAN TRACE FAIL: a broken copy needs a clean netlist and --copy")
            return 1
        break_copy(text, instances, rows, args.mode, args.copy)
        return 0

    for failure in failures:
        print("error: %s" % failure)
    if failures:
        print("SCAN TRACE FAIL: %d problems" % len(failures))
        return 1
    if args.table:
        with open(args.table, "w") as handle:
            for index, flops, inverters, port in rows:
                handle.write("%d %d %d %s\n" % (index, len(flops), inverters % 2, port))
    print("SCAN TRACE PASS: %d chains" % len(rows))
    return 0


if __name__ == "__main__":
    sys.exit(main())
