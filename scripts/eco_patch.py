import argparse
import gzip
import hashlib
import re
import sys
from collections import defaultdict

import numpy as np
import z3

WORDS = 1024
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

# Each source draws its bits with a weight that changes from block to block of patterns, so that
# conditions which need many inputs at 1, or at 0, together still come up. Uniform
# patterns alone let two nets that differ in such a condition pass for equal.
WEIGHTS = (0.5, 0.5, 0.25, 0.75, 0.1, 0.9, 0.03, 0.97)
BLOCKS = 64


def seeded(key):
    # The bits of one bus share their weights, so that a whole bus can be mostly 0 or mostly 1 together.
    bus = re.sub(r"\[\d+\]", "", key)
    weight_digest = hashlib.blake2b(bus.encode(), digest_size=8).digest()
    weights = np.random.default_rng(int.from_bytes(weight_digest, "little")).choice(WEIGHTS, size=BLOCKS)
    digest = hashlib.blake2b(key.encode(), digest_size=8).digest()
    rng = np.random.default_rng(int.from_bytes(digest, "little"))
    words = []
    for weight in weights:
        bits = rng.random((WORDS // BLOCKS, 64)) < weight
        words.append(np.packbits(bits, axis=1, bitorder="little").view(np.uint64).reshape(-1))
    return np.concatenate(words)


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


# PROOF
# Patterns can miss a difference that needs a rare condition, so every claim that a register input kept
# its function, and every old net that the new cone reuses, is proved by SAT. A claim that is not proved
# within the time limit counts as false: the register is taken as changed, the net as different.
PROOF_MS = 2000


def parse_function(text, pins):
    tokens = re.findall(r"[A-Za-z_][\w]*|[01]|[!*+()^]", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == "!":
            return z3.Not(primary())
        if token == "(":
            value = expression()
            if take() != ")":
                raise ValueError("unbalanced function %s" % text)
            return value
        if token == "0":
            return z3.BoolVal(False)
        if token == "1":
            return z3.BoolVal(True)
        return pins[token]

    def product():
        value = primary()
        while peek() in ("*", "^"):
            operator = take()
            other = primary()
            value = z3.And(value, other) if operator == "*" else z3.Xor(value, other)
        return value

    def expression():
        value = product()
        while peek() == "+":
            take()
            value = z3.Or(value, product())
        return value

    value = expression()
    if position != len(tokens):
        raise ValueError("unread function %s" % text)
    return value


class Formal:
    def __init__(self, design):
        self.design = design
        self.memo = {}

    def net(self, name):
        if name in self.memo:
            return self.memo[name]
        design = self.design
        if re.match(r"\d+'b", name):
            value = z3.BoolVal(name.endswith("1"))
        elif name in design.ports and design.ports[name] == "input":
            value = z3.Bool("port " + name)
        elif name not in design.driver:
            value = z3.BoolVal(False)
        else:
            cell_name, pin = design.driver[name]
            master, pins = design.instances[cell_name]
            if design.is_source_cell(cell_name):
                value = z3.Bool("cell %s %s" % (cell_name, pin))
            else:
                cell = design.cells[master]
                inputs = {input_pin: self.net(net) for input_pin, net in pins.items()
                          if pin_direction(cell, input_pin) != "output"}
                value = parse_function(cell["pins"][pin][1], inputs)
        self.memo[name] = value
        return value


def proved_equal(first, second, inverted=False):
    solver = z3.Solver()
    solver.set("timeout", PROOF_MS)
    solver.add(first == second if inverted else first != second)
    return solver.check() == z3.unsat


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
    parser.add_argument("--changed-module", action="append", required=True,
                        help="instance path of a module that the patch changes; registers it reaches are proved")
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

    # Inputs that the patterns found unchanged but that the changed modules reach are proved unchanged.
    sys.setrecursionlimit(1000000)
    new_formal = Formal(new)
    layout_formal = Formal(layout)
    reached = set()
    stack = [net for name, (master, pins) in new.instances.items()
             if any(name.startswith(module + ".") for module in arguments.changed_module)
             for pin, net in pins.items() if pin_direction(cells[master], pin) == "output"]
    while stack:
        net = stack.pop()
        if net in reached:
            continue
        reached.add(net)
        for name, _ in new.loads.get(net, []):
            if new.is_source_cell(name):
                continue
            master, pins = new.instances[name]
            stack.extend(pin_net for pin, pin_net in pins.items() if pin_direction(cells[master], pin) == "output")
    proved = 0
    for point, net in sorted(new_points.items()):
        name, pin = point
        if name == "port" or pin in CLOCK_PINS or point in changed or net not in reached:
            continue
        layout_net = layout.instances[name][1][pin]
        if proved_equal(new_formal.net(net), layout_formal.net(layout_net)):
            proved += 1
        else:
            changed.append(point)
            print("eco_patch: %s/%s not proved unchanged" % point, flush=True)
    changed.sort()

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
        ones = int(np.unpackbits(signature.view(np.uint8)).sum())
        if ones < 256 or ones > WORDS * 64 - 256:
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
    refuted = []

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
        if key in reusable and proved_equal(new_formal.net(net), layout_formal.net(reusable[key])):
            resolved[net] = ("layout", reusable[key])
            return resolved[net]
        if key in inverted and arguments.inverter and \
                proved_equal(new_formal.net(net), layout_formal.net(inverted[key]), inverted=True):
            resolved[net] = ("new", net)
            inverters.append((net, inverted[key]))
            return resolved[net]
        if key in reusable or key in inverted:
            refuted.append(net)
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
        handle.write("register inputs proved unchanged %d\n" % proved)
        handle.write("equal patterns refuted by proof %d\n" % len(refuted))
        handle.write("cone inputs taken from the layout %d\n" % reused)
        for point in changed:
            handle.write("endpoint %s/%s\n" % point)
        for master, count in sorted(by_master.items()):
            handle.write("master %s %d\n" % (master, count))
    print("eco_patch: %d changed endpoints (%d more proved unchanged), %d cells copied, %d inverters, "
          "%d cone inputs from the layout, %d pattern matches refuted"
          % (len(changed), proved, len(copied), len(inverters), reused, len(refuted)))


if __name__ == "__main__":
    main()
