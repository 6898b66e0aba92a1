import argparse
import gzip
import hashlib
import re
import sys
from collections import defaultdict

import numpy as np

WORDS = 256
# Clock pins reach their registers through the layout's tree and its copied clock gates, which the
# patterns cannot follow; the tree is the release's and the ECO leaves it alone.
CLOCK_PINS = {"CLK", "clk"}


# LIBERTY

def block_end(text, start):
    depth = 0
    for index in range(start, len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return index
    raise ValueError("unbalanced braces in Liberty")


def read_cells(paths, wanted):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for match in re.finditer(r"\bcell\s*\(\s*\"?([\w]+)\"?\s*\)\s*\{", text):
            name = match.group(1)
            if name not in wanted or name in cells:
                continue
            end = block_end(text, match.end() - 1)
            body = text[match.end():end]
            sequential = bool(re.search(r"\b(ff|latch|statetable|clock_gating_integrated_cell)\b", body))
            pins = {}
            for pin in re.finditer(r"\b(pin|bus)\s*\(\s*\"?([\w\[\]]+)\"?\s*\)\s*\{", body):
                pin_end = block_end(body, pin.end() - 1)
                pin_body = body[pin.end():pin_end]
                direction = re.search(r"direction\s*:\s*\"?(\w+)", pin_body)
                function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", pin_body)
                pins[pin.group(2)] = (direction.group(1) if direction else "input",
                                      function.group(1) if function else None)
            cells[name] = {"sequential": sequential, "pins": pins}
    # Fill and tap cells have no Liberty view; they must have no connections either.
    for name in set(wanted) - set(cells):
        cells[name] = {"sequential": False, "pins": {}, "physical": True}
    return cells


def compile_function(function):
    expression = function.replace("!", "~").replace("*", "&").replace("+", "|")
    expression = re.sub(r"\b0\b", "ZERO", expression)
    expression = re.sub(r"\b1\b", "ONE", expression)
    return compile(expression, function, "eval")


# NETLIST

def bit_names(name, msb, lsb):
    step = -1 if msb >= lsb else 1
    return ["%s[%d]" % (name, bit) for bit in range(msb, lsb + step, step)]


def read_netlist(path):
    with open(path) as handle:
        text = handle.read()
    body = text[text.index(";", text.index("module")) + 1:text.rindex("endmodule")]
    statements = re.split(r";\s*\n", body)
    ports = {}
    instances = {}
    assigns = []
    token = re.compile(r"\\(\S+)\s*|([A-Za-z_][\w$]*(?:\[\d+\])?)|(\d+'b[01])|([{},()])|\.(\w+)")
    for statement in statements:
        statement = statement.strip()
        if not statement:
            continue
        head = statement.split(None, 1)[0]
        if head in ("input", "output", "inout"):
            declaration = re.match(r"(input|output|inout)\s*(?:\[(\d+):(\d+)\])?\s*(.+)", statement, re.S)
            direction, msb, lsb, names = declaration.groups()
            for name in re.split(r"\s*,\s*", names.strip()):
                name = name.strip().lstrip("\\")
                bits = bit_names(name, int(msb), int(lsb)) if msb is not None else [name]
                for bit in bits:
                    ports[bit] = direction
            continue
        if head == "wire":
            continue
        if head == "assign":
            left, right = statement[len("assign"):].split("=")
            assigns.append((left.strip().lstrip("\\").strip(), right.strip().lstrip("\\").strip()))
            continue
        master, rest = statement.split(None, 1)
        name_match = re.match(r"\\(\S+)\s*\(|([\w$\[\]]+)\s*\(", rest)
        name = name_match.group(1) or name_match.group(2)
        connections = rest[name_match.end():]
        pins = {}
        pin = None
        values = None
        for piece in token.finditer(connections):
            escaped, plain, constant, punct, pin_name = piece.groups()
            if pin_name:
                pin = pin_name
                values = []
            elif punct == ")" and pin is not None and values is not None:
                pins[pin] = values
                pin = None
                values = None
            elif values is not None and (escaped or plain or constant):
                values.append(escaped or plain or constant)
        instances[name] = (master, pins)
    return ports, instances, assigns


def expand_pins(pins, cell):
    # Bus pins are written as concatenations, most significant bit first.
    expanded = {}
    for pin, nets in pins.items():
        if len(nets) == 1 and pin in cell["pins"]:
            expanded[pin] = nets[0]
        else:
            for bit, net in zip(range(len(nets) - 1, -1, -1), nets):
                expanded["%s[%d]" % (pin, bit)] = net
    return expanded


def pin_direction(cell, pin):
    if pin in cell["pins"]:
        return cell["pins"][pin][0]
    bus = pin.split("[")[0]
    if bus in cell["pins"]:
        return cell["pins"][bus][0]
    raise ValueError("unknown pin %s" % pin)


class Design:
    def __init__(self, path, cells):
        self.ports, raw, self.assigns = read_netlist(path)
        self.instances = {}
        self.driver = {}
        self.loads = defaultdict(list)
        for name, (master, pins) in raw.items():
            cell = cells[master]
            if cell.get("physical"):
                if pins:
                    raise ValueError("%s (%s) has connections but no Liberty view" % (name, master))
                continue
            pins = expand_pins(pins, cell)
            self.instances[name] = (master, pins)
            for pin, net in pins.items():
                if pin_direction(cell, pin) == "output":
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        self.cells = cells

    def is_source_cell(self, name):
        master = self.instances[name][0]
        return self.cells[master]["sequential"] or master.startswith("fake")


# SIMULATION

def seeded(key):
    digest = hashlib.blake2b(key.encode(), digest_size=8).digest()
    return np.random.default_rng(int.from_bytes(digest, "little")).integers(
        0, 2 ** 63, size=WORDS, dtype=np.uint64) * np.uint64(2) + np.uint64(1 if digest[0] & 1 else 0)


def simulate(design):
    zero = np.zeros(WORDS, dtype=np.uint64)
    one = ~zero
    value = {}
    for port, direction in design.ports.items():
        if direction == "input":
            value[port] = seeded("port " + port)
    waiting = {}
    ready = []
    for name, (master, pins) in design.instances.items():
        cell = design.cells[master]
        if design.is_source_cell(name):
            for pin, net in pins.items():
                if pin_direction(cell, pin) == "output":
                    value[net] = seeded("cell %s %s" % (name, pin))
            continue
        inputs = [net for pin, net in pins.items() if pin_direction(cell, pin) != "output"]
        waiting[name] = len(inputs)
        if not inputs:
            ready.append(name)
    users = defaultdict(list)
    for name, (master, pins) in design.instances.items():
        if name in waiting:
            for pin, net in pins.items():
                if pin_direction(design.cells[master], pin) != "output":
                    users[net].append(name)
    known = set(value)
    for net in list(users):
        if net not in design.driver or net in known or re.match(r"\d+'b", net):
            if net not in value:
                value[net] = one if net.endswith("'b1") else zero
            known.add(net)
    for net in known:
        for name in users.get(net, []):
            waiting[name] -= 1
            if waiting[name] == 0:
                ready.append(name)
    compiled = {}
    done = 0
    while ready:
        name = ready.pop()
        done += 1
        master, pins = design.instances[name]
        cell = design.cells[master]
        scope = {"ZERO": zero, "ONE": one}
        for pin, net in pins.items():
            if pin_direction(cell, pin) != "output":
                scope[pin] = value[net]
        for pin, net in pins.items():
            if pin_direction(cell, pin) == "output":
                function = cell["pins"][pin][1]
                key = (master, pin)
                if key not in compiled:
                    compiled[key] = compile_function(function)
                value[net] = eval(compiled[key], {}, scope)
                for user in users.get(net, []):
                    waiting[user] -= 1
                    if waiting[user] == 0:
                        ready.append(user)
    if done != len(waiting):
        raise ValueError("%d cells were never evaluated (a loop or an undriven input)" % (len(waiting) - done))
    return value


def endpoints(design):
    points = {}
    for name, (master, pins) in design.instances.items():
        if design.is_source_cell(name):
            for pin, net in pins.items():
                if pin_direction(design.cells[master], pin) != "output":
                    points[(name, pin)] = net
    for port, direction in design.ports.items():
        if direction == "output":
            points[("port", port)] = port
    return points


# PATCH

def tcl_name(name):
    return "{%s}" % name


def eco_name(name, prefix):
    path, _, local = name.rpartition(".")
    local = prefix + local.strip("_")
    return path + "." + local if path else local


def main():
    parser = argparse.ArgumentParser(description="Functional ECO: copy the fan-in cones of changed registers.")
    parser.add_argument("--old", required=True, help="netlist synthesized from the frozen RTL")
    parser.add_argument("--new", required=True, help="netlist synthesized from the patched RTL")
    parser.add_argument("--layout", required=True, help="netlist written from the routed database")
    parser.add_argument("--lib", action="append", required=True)
    parser.add_argument("--prefix", default="eco1_")
    parser.add_argument("--inverter", help="inverter master for cone nets that are the complement of a kept net")
    parser.add_argument("--tcl", required=True, help="edit script for the routed database")
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()

    masters = set()
    for path in (arguments.old, arguments.new, arguments.layout):
        with open(path) as handle:
            masters.update(re.findall(r"^\s+(\w+)\s+\\?\S+\s*\(", handle.read(), re.M))
    masters -= {"module", "input", "output", "wire", "assign", "inout"}
    cells = read_cells(arguments.lib, masters)

    old = Design(arguments.old, cells)
    new = Design(arguments.new, cells)
    layout = Design(arguments.layout, cells)
    old_value = simulate(old)
    new_value = simulate(new)
    layout_value = simulate(layout)

    # CHANGED ENDPOINTS
    # Both syntheses must have the same registers, macros and ports, and the ports the same values; an ECO
    # here rewires no port. A register or macro input has changed where the new netlist gives other values
    # than the layout. The layout must agree with the old synthesis everywhere, or it is not its layout.
    old_points = endpoints(old)
    new_points = endpoints(new)
    if set(old_points) != set(new_points):
        only = sorted(set(old_points) ^ set(new_points))[:10]
        raise ValueError("registers, macros or ports differ between the netlists: %s" % only)
    changed = []
    for point, net in sorted(new_points.items()):
        name, pin = point
        if name == "port":
            if not np.array_equal(new_value[net], old_value[old_points[point]]):
                raise ValueError("output port %s changes; the ECO does not rewire ports" % pin)
            continue
        if pin in CLOCK_PINS:
            continue
        if name not in layout.instances or pin not in layout.instances[name][1]:
            raise ValueError("%s/%s has no place in the layout" % point)
        layout_net = layout.instances[name][1][pin]
        if not np.array_equal(old_value[old_points[point]], layout_value[layout_net]):
            raise ValueError("the layout differs from the old netlist at %s/%s" % point)
        if not np.array_equal(new_value[net], layout_value[layout_net]):
            changed.append(point)

    # NETS THAT THE LAYOUT KEEPS
    # A net of the old synthesis serves the new cone where it has the same values on every pattern, or the
    # opposite ones behind a new inverter, and the layout still drives it from the same cell. Nets that the
    # layout's repairs made are not taken: their loads and hold buffers were sized for their own paths.
    # Nets that are nearly constant are left out, since few patterns tell them apart.
    reusable = {}
    inverted = {}
    for net, (driver, _) in old.driver.items():
        if layout.driver.get(net, (None,))[0] != driver or old.is_source_cell(driver):
            continue
        signature = layout_value[net]
        ones = int(sum(bin(int(word)).count("1") for word in signature[:16]))
        if ones < 32 or ones > 16 * 64 - 32:
            continue
        reusable.setdefault(signature.tobytes(), net)
        inverted.setdefault((~signature).tobytes(), net)

    def layout_net_of_source(net):
        name, pin = new.driver[net]
        if name not in layout.instances or pin not in layout.instances[name][1]:
            raise ValueError("source %s.%s has no place in the layout" % (name, pin))
        return layout.instances[name][1][pin]

    resolved = {}
    copied = []
    inverters = []

    def resolve(net):
        if net in resolved:
            return resolved[net]
        if re.match(r"\d+'b", net):
            raise ValueError("constant input %s in the cone" % net)
        if net in new.ports:
            raise ValueError("port %s feeds the cone directly" % net)
        if net not in new.driver:
            raise ValueError("undriven net %s in the cone" % net)
        driver, _ = new.driver[net]
        if new.is_source_cell(driver):
            resolved[net] = ("layout", layout_net_of_source(net))
            return resolved[net]
        key = new_value[net].tobytes()
        if key in reusable:
            resolved[net] = ("layout", reusable[key])
            return resolved[net]
        if key in inverted and arguments.inverter:
            resolved[net] = ("new", net)
            inverters.append((net, inverted[key]))
            return resolved[net]
        resolved[net] = ("new", net)
        copied.append(driver)
        master, pins = new.instances[driver]
        for pin, input_net in pins.items():
            if pin_direction(cells[master], pin) != "output":
                resolve(input_net)
        return resolved[net]

    sys.setrecursionlimit(100000)
    targets = {}
    for point in changed:
        targets[point] = resolve(new_points[point])

    # EDIT SCRIPT
    lines = ["set eco_block [ord::get_db_block]", "set eco_db [ord::get_db]", "set eco_new_insts {}",
             "set eco_touched_nets {}", "set eco_endpoints {}"]
    net_index = {}

    def net_ref(item):
        kind, net = item
        if kind == "layout":
            variable = "eco_layout_%d" % len(net_index)
            if ("layout", net) not in net_index:
                net_index[("layout", net)] = variable
                lines.append("set %s [$eco_block findNet %s]" % (variable, tcl_name(net)))
                lines.append("if {$%s eq \"NULL\"} { error \"no net %s\" }" % (variable, net))
            return "$" + net_index[("layout", net)]
        if ("new", net) not in net_index:
            variable = "eco_net_%d" % len(net_index)
            net_index[("new", net)] = variable
            lines.append("set %s [odb::dbNet_create $eco_block %s]" % (variable, tcl_name(eco_name(net, arguments.prefix))))
            lines.append("$%s setSigType SIGNAL" % variable)
        return "$" + net_index[("new", net)]

    for driver in copied:
        master, pins = new.instances[driver]
        lines.append("set eco_inst [odb::dbInst_create $eco_block [$eco_db findMaster %s] %s]"
                     % (master, tcl_name(eco_name(driver, arguments.prefix))))
        lines.append("lappend eco_new_insts $eco_inst")
        for pin, net in sorted(pins.items()):
            if pin_direction(cells[master], pin) == "output":
                reference = net_ref(("new", net))
            else:
                reference = net_ref(resolved[net])
            lines.append("[$eco_inst findITerm %s] connect %s" % (pin, reference))
    for number, (net, source) in enumerate(inverters):
        lines.append("set eco_inst [odb::dbInst_create $eco_block [$eco_db findMaster %s] %s]"
                     % (arguments.inverter, tcl_name(eco_name(net, arguments.prefix + "inverse_"))))
        lines.append("lappend eco_new_insts $eco_inst")
        lines.append("[$eco_inst findITerm A] connect %s" % net_ref(("layout", source)))
        lines.append("[$eco_inst findITerm Y] connect %s" % net_ref(("new", net)))
    removed_nets = []
    for (name, pin), item in sorted(targets.items()):
        old_net = layout.instances[name][1][pin]
        removed_nets.append(old_net)
        lines.append("lappend eco_endpoints %s" % tcl_name(name))
        lines.append("set eco_iterm [[$eco_block findInst %s] findITerm %s]" % (tcl_name(name), pin))
        lines.append("lappend eco_touched_nets [$eco_iterm getNet]")
        lines.append("$eco_iterm disconnect")
        lines.append("$eco_iterm connect %s" % net_ref(item))
        lines.append("lappend eco_touched_nets %s" % net_ref(item))
    with open(arguments.tcl, "w") as handle:
        handle.write("# generated by scripts/eco_patch.py; do not edit\n")
        handle.write("\n".join(lines) + "\n")

    # REPORT
    reused = sum(1 for kind, _ in resolved.values() if kind == "layout")
    by_master = defaultdict(int)
    for driver in copied:
        by_master[new.instances[driver][0]] += 1
    with open(arguments.report, "w") as handle:
        handle.write("patterns %d\n" % (WORDS * 64))
        handle.write("changed endpoints %d\n" % len(changed))
        handle.write("cells copied %d\n" % len(copied))
        handle.write("inverters added %d\n" % len(inverters))
        handle.write("cone inputs taken from the layout %d\n" % reused)
        for point in changed:
            handle.write("endpoint %s/%s\n" % point)
        for master, count in sorted(by_master.items()):
            handle.write("master %s %d\n" % (master, count))
    print("eco_patch: %d changed endpoints, %d cells copied, %d inverters, %d cone inputs from the layout"
          % (len(changed), len(copied), len(inverters), reused))


if __name__ == "__main__":
    main()
