import argparse
import gzip
import hashlib
import os
import re
import subprocess
import sys
from collections import defaultdict

import numpy as np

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
        self.ports, raw, assigns = read_netlist(path)
        # A port that the layout drives through an assign takes the assigned net's value.
        self.alias = dict(assigns)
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


def simulate(design, held=()):
    zero = np.zeros(WORDS, dtype=np.uint64)
    one = ~zero
    value = {}
    for port, direction in design.ports.items():
        if direction == "input":
            value[port] = zero if port in held else seeded("port " + port)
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
# its function, and every old net that the new cone reuses, is proved. Both netlists become one
# and-inverter graph whose inputs are the ports and the outputs of registers and macros, matched by
# instance name; each claim is an output that is 0 where the claim holds. ABC's SAT sweeping merges the
# nodes it proves equal, so a claim is proved where its output has become the constant 0. A claim left
# undecided counts as false: the register is taken as changed and the net as different.
ABC = "yosys-abc"
ABC_CONFLICTS = 100000


def parse_function(text):
    # Liberty function to a tree of ("and" | "or" | "xor", a, b), ("not", a), ("pin", name), ("const", bit).
    tokens = re.findall(r"[A-Za-z_][\w]*|[01]|[!*+()^]", text)
    if "".join(tokens) != re.sub(r"\s+", "", text):
        raise ValueError("unread characters in function %s" % text)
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
            return ("not", primary())
        if token == "(":
            value = expression()
            if take() != ")":
                raise ValueError("unbalanced function %s" % text)
            return value
        if token in ("0", "1"):
            return ("const", int(token))
        if token is None or not re.match(r"[A-Za-z_]", token):
            raise ValueError("unexpected %s in function %s" % (token, text))
        return ("pin", token)

    def product():
        value = primary()
        while peek() in ("*", "^"):
            operator = take()
            value = ("and" if operator == "*" else "xor", value, primary())
        return value

    def expression():
        value = product()
        while peek() == "+":
            take()
            value = ("or", value, product())
        return value

    value = expression()
    if position != len(tokens):
        raise ValueError("unread function %s" % text)
    return value


class Aig:
    # Literals as in AIGER: 2 * variable, plus 1 for the complement; 0 and 1 are the constants.
    def __init__(self):
        self.inputs = 0
        self.ands = []
        self.table = {}
        self.sealed = False

    def input(self):
        if self.ands:
            raise ValueError("inputs must come before the first AND")
        self.inputs += 1
        return 2 * self.inputs

    def conj(self, a, b):
        if a < b:
            a, b = b, a
        if b == 0 or a == b ^ 1:
            return 0
        if b == 1 or a == b:
            return a
        key = (a, b)
        if key not in self.table:
            self.ands.append(key)
            self.table[key] = 2 * (self.inputs + len(self.ands))
        return self.table[key]

    def disj(self, a, b):
        return self.conj(a ^ 1, b ^ 1) ^ 1

    def xor(self, a, b):
        return self.disj(self.conj(a, b ^ 1), self.conj(a ^ 1, b))

    def tree(self, node, pins):
        kind = node[0]
        if kind == "pin":
            return pins[node[1]]
        if kind == "const":
            return node[1]
        if kind == "not":
            return self.tree(node[1], pins) ^ 1
        a = self.tree(node[1], pins)
        b = self.tree(node[2], pins)
        return self.conj(a, b) if kind == "and" else self.disj(a, b) if kind == "or" else self.xor(a, b)

    def write(self, path, outputs):
        def number(value):
            data = bytearray()
            while value >= 0x80:
                data.append((value & 0x7F) | 0x80)
                value >>= 7
            data.append(value)
            return data
        with open(path, "wb") as handle:
            handle.write(("aig %d %d 0 %d %d\n" % (self.inputs + len(self.ands), self.inputs, len(outputs),
                                                  len(self.ands))).encode())
            handle.write("".join("%d\n" % literal for literal in outputs).encode())
            body = bytearray()
            for index, (a, b) in enumerate(self.ands):
                left = 2 * (self.inputs + index + 1)
                body += number(left - a)
                body += number(a - b)
            handle.write(bytes(body))


class Graph:
    # One netlist's nets as literals of a shared graph; sources are looked up in the layout's inputs.
    def __init__(self, design, aig, source_literal, held):
        self.design = design
        self.aig = aig
        self.source_literal = source_literal
        self.held = held
        self.memo = {}
        self.trees = {}

    def leaf(self, net):
        design = self.design
        if re.match(r"\d+'b", net):
            return int(net.endswith("1"))
        if net in self.held:
            return 0
        if net in design.ports and design.ports[net] == "input":
            return self.source_literal(("port", net))
        if net in design.alias:
            return self.net(design.alias[net])
        if net not in design.driver:
            raise ValueError("undriven net %s" % net)
        name, pin = design.driver[net]
        if design.is_source_cell(name):
            return self.source_literal((name, pin))
        return None

    def net(self, root):
        design = self.design
        stack = [root]
        while stack:
            net = stack[-1]
            if net in self.memo:
                stack.pop()
                continue
            literal = self.leaf(net)
            if literal is not None:
                self.memo[net] = literal
                stack.pop()
                continue
            name, pin = design.driver[net]
            master, pins = design.instances[name]
            cell = design.cells[master]
            inputs = {input_pin: input_net for input_pin, input_net in pins.items()
                      if pin_direction(cell, input_pin) != "output"}
            missing = [input_net for input_net in inputs.values() if input_net not in self.memo]
            if missing:
                # simulate() has already refused a netlist with a combinational loop.
                stack.extend(missing)
                continue
            key = (master, pin)
            if key not in self.trees:
                self.trees[key] = parse_function(cell["pins"][pin][1])
            self.memo[net] = self.aig.tree(self.trees[key], {p: self.memo[n] for p, n in inputs.items()})
            stack.pop()
        return self.memo[root]


def sweep(aig, claims, folder, tag):
    # Returns, for each claim literal, whether SAT sweeping reduced it to the constant 0.
    if not claims:
        return []
    os.makedirs(folder, exist_ok=True)
    source = os.path.join(folder, tag + ".aig")
    result = os.path.join(folder, tag + ".swept.aig")
    aig.write(source, claims)
    if os.path.exists(result):
        os.remove(result)
    command = "&r %s; &st; &fraig -x -C %d; &st; &w %s" % (source, ABC_CONFLICTS, result)
    run = subprocess.run([ABC, "-c", command], capture_output=True, text=True,
                         env=dict(os.environ, TMPDIR="/tmp"))
    with open(os.path.join(folder, tag + ".log"), "w") as handle:
        handle.write(command + "\n" + run.stdout + run.stderr)
    if run.returncode != 0 or not os.path.exists(result):
        raise RuntimeError("ABC failed on %s (exit %d); see %s.log" % (source, run.returncode, tag))
    with open(result, "rb") as handle:
        header = handle.readline().split()
        if header[0] != b"aig" or int(header[3]) != 0 or int(header[4]) != len(claims):
            raise RuntimeError("ABC wrote %s with %s claims, not %d" % (result, header[4:5], len(claims)))
        literals = [int(handle.readline()) for _ in claims]
    return [literal == 0 for literal in literals]


class Prover:
    # The layout's ports and source outputs are the inputs; the new netlist's sources are matched by name.
    def __init__(self, layout, new, held, folder):
        self.aig = Aig()
        self.folder = folder
        inputs = {}
        for port, direction in sorted(layout.ports.items()):
            if direction == "input" and port not in held:
                inputs[("port", port)] = self.aig.input()
        for name, (master, pins) in sorted(layout.instances.items()):
            if layout.is_source_cell(name):
                for pin in sorted(pins):
                    if pin_direction(layout.cells[master], pin) == "output":
                        inputs[(name, pin)] = self.aig.input()

        def source_literal(key):
            if key not in inputs:
                raise ValueError("%s.%s has no place in the layout" % key)
            return inputs[key]
        self.layout = Graph(layout, self.aig, source_literal, held)
        self.new = Graph(new, self.aig, source_literal, held)

    def prove(self, pairs, tag):
        # pairs: (new net, layout net, inverted); the claim is new == layout, or new == !layout.
        claims = [self.aig.xor(self.new.net(new_net), self.layout.net(layout_net) ^ int(inverted))
                  for new_net, layout_net, inverted in pairs]
        return sweep(self.aig, claims, self.folder, tag)


# PATCH

def tcl_name(name):
    return "{%s}" % name


def eco_name(name, prefix):
    path, _, local = name.rpartition(".")
    local = prefix + local.strip("_")
    return path + "." + local if path else local


def main():
    parser = argparse.ArgumentParser(description="Functional ECO: copy the fan-in cones of changed registers.")
    parser.add_argument("--old", help="netlist synthesized from the frozen RTL")
    parser.add_argument("--new", required=True, help="netlist synthesized from the patched RTL")
    parser.add_argument("--layout", required=True, help="netlist written from the routed database")
    parser.add_argument("--lib", action="append", required=True)
    parser.add_argument("--held", action="append", default=[], help="input port held at 0 (scan_en)")
    parser.add_argument("--ignore-port", action="append", default=[],
                        help="output bus left out of the comparison (scan_out: the layout stitches the chains)")
    parser.add_argument("--work", required=True, help="folder for the proof graphs and ABC's logs")
    parser.add_argument("--check", action="store_true",
                        help="only prove that every register, macro and port input of the layout equals the new "
                             "netlist's; exit 3 if any is not proved (1 is an error)")
    parser.add_argument("--prefix", default="eco1_")
    parser.add_argument("--inverter", help="inverter master for cone nets that are the complement of a kept net")
    parser.add_argument("--tcl", help="edit script for the routed database")
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()
    if not arguments.check and not (arguments.old and arguments.tcl):
        parser.error("--old and --tcl are needed unless --check is given")

    masters = set()
    for path in (arguments.old, arguments.new, arguments.layout):
        if path:
            with open(path) as handle:
                masters.update(re.findall(r"^\s+(\w+)\s+\\?\S+\s*\(", handle.read(), re.M))
    masters -= {"module", "input", "output", "wire", "assign", "inout"}
    cells = read_cells(arguments.lib, masters)

    new = Design(arguments.new, cells)
    layout = Design(arguments.layout, cells)
    held = set(arguments.held)
    for port in held:
        if layout.ports.get(port) != "input":
            raise ValueError("held port %s is not an input of the layout" % port)
    new_value = simulate(new, held)
    layout_value = simulate(layout, held)
    prover = Prover(layout, new, held, arguments.work)

    # CHANGED ENDPOINTS
    # Both netlists must have the same registers, macros and ports. An input of a register or macro has
    # changed unless it is proved equal to the layout's; a port that is not proved equal stops the ECO,
    # which rewires no port. The patterns only cross-check the proof: a proved input on which they differ
    # is an error of this script.
    new_points = endpoints(new)
    layout_points = endpoints(layout)
    missing = sorted(point for point in new_points if point not in layout_points and point[1] not in CLOCK_PINS)
    if missing or any(point[0] == "port" for point in set(layout_points) - set(new_points)):
        raise ValueError("registers, macros or ports of the new netlist have no place in the layout: %s"
                         % missing[:10])
    pairs = []
    points = []
    for point, net in sorted(new_points.items()):
        if point[1] in CLOCK_PINS:
            continue
        if point[0] == "port" and re.sub(r"\[\d+\]$", "", point[1]) in arguments.ignore_port:
            continue
        points.append(point)
        pairs.append((net, layout_points[point], False))
    proved = prover.prove(pairs, "endpoints")
    changed = []
    for point, (net, layout_net, _), equal in zip(points, pairs, proved):
        differs = not np.array_equal(new_value[net], layout_value[layout_net])
        if equal and differs:
            raise RuntimeError("%s/%s is proved equal but the patterns differ" % point)
        if not equal:
            changed.append(point)
    report = ["proof conflict limit %d" % ABC_CONFLICTS, "endpoints compared %d" % len(points),
              "endpoints proved equal %d" % sum(proved)]

    if arguments.check:
        with open(arguments.report, "w") as handle:
            handle.write("\n".join(report) + "\n")
            for point in changed:
                handle.write("not proved %s/%s\n" % point)
        for point in changed[:20]:
            print("eco_patch: %s/%s is not proved equal" % point)
        print("eco_patch: %d of %d inputs proved equal to the new netlist%s"
              % (sum(proved), len(points), "" if not changed else "; CHECK FAILED"))
        sys.exit(3 if changed else 0)

    if any(name == "port" for name, _ in changed):
        raise ValueError("output ports change (%s); the ECO does not rewire ports"
                         % [pin for name, pin in changed if name == "port"][:10])
    old = Design(arguments.old, cells)
    old_value = simulate(old, held)

    # NETS THAT THE LAYOUT KEEPS
    # A net of the old synthesis serves the new cone where it is proved equal, or opposite behind a new
    # inverter, and the layout still drives it from the same cell. The patterns only propose the pairs.
    # Nets that the layout's repairs made are not taken: their loads and hold buffers were sized for their
    # own paths. Nets that are nearly constant are left out, since few patterns tell them apart.
    reusable = {}
    inverted = {}
    for net, (driver, _) in old.driver.items():
        if layout.driver.get(net, (None,))[0] != driver or old.is_source_cell(driver):
            continue
        if not np.array_equal(old_value[net], layout_value[net]):
            continue
        signature = layout_value[net]
        ones = int(np.unpackbits(signature.view(np.uint8)).sum())
        if ones < 256 or ones > WORDS * 64 - 256:
            continue
        reusable.setdefault(signature.tobytes(), net)
        inverted.setdefault((~signature).tobytes(), net)

    cone = []
    seen = set()
    stack = [new_points[point] for point in changed]
    while stack:
        net = stack.pop()
        if net in seen or net not in new.driver:
            continue
        seen.add(net)
        driver, _ = new.driver[net]
        if new.is_source_cell(driver):
            continue
        cone.append(net)
        master, pins = new.instances[driver]
        stack.extend(input_net for pin, input_net in pins.items() if pin_direction(cells[master], pin) != "output")
    candidates = []
    for net in sorted(cone):
        key = new_value[net].tobytes()
        if key in reusable:
            candidates.append((net, reusable[key], False))
        elif key in inverted and arguments.inverter:
            candidates.append((net, inverted[key], True))
    proved_pairs = prover.prove(candidates, "cone")
    equal_net = {}
    for (net, layout_net, inverse), equal in zip(candidates, proved_pairs):
        if equal:
            equal_net[net] = (layout_net, inverse)
    refuted = len(candidates) - len(equal_net)
    report += ["cone nets %d" % len(cone), "cone nets with an equal layout net by the patterns %d" % len(candidates),
               "of them not proved %d" % refuted]

    def layout_net_of_source(net):
        name, pin = new.driver[net]
        return layout.instances[name][1][pin]

    resolved = {}
    copied = []
    inverters = []

    def resolve(root):
        stack = [root]
        while stack:
            net = stack.pop()
            if net in resolved:
                continue
            if re.match(r"\d+'b", net):
                raise ValueError("constant input %s in the cone" % net)
            if net in new.ports:
                raise ValueError("port %s feeds the cone directly" % net)
            if net not in new.driver:
                raise ValueError("undriven net %s in the cone" % net)
            driver, _ = new.driver[net]
            if new.is_source_cell(driver):
                resolved[net] = ("layout", layout_net_of_source(net))
                continue
            if net in equal_net:
                layout_net, inverse = equal_net[net]
                if not inverse:
                    resolved[net] = ("layout", layout_net)
                else:
                    resolved[net] = ("new", net)
                    inverters.append((net, layout_net))
                continue
            resolved[net] = ("new", net)
            copied.append(driver)
            master, pins = new.instances[driver]
            stack.extend(input_net for pin, input_net in pins.items() if pin_direction(cells[master], pin) != "output")

    targets = {}
    for point in changed:
        resolve(new_points[point])
        targets[point] = resolved[new_points[point]]
    copied.sort()
    inverters.sort()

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
    report += ["patterns %d" % (WORDS * 64), "changed endpoints %d" % len(changed), "cells copied %d" % len(copied),
               "inverters added %d" % len(inverters), "cone inputs taken from the layout %d" % reused]
    with open(arguments.report, "w") as handle:
        handle.write("\n".join(report) + "\n")
        for point in changed:
            handle.write("endpoint %s/%s\n" % point)
        for master, count in sorted(by_master.items()):
            handle.write("master %s %d\n" % (master, count))
    print("eco_patch: %d changed endpoints, %d cells copied, %d inverters, %d cone inputs from the layout, "
          "%d pattern matches not proved" % (len(changed), len(copied), len(inverters), reused, refuted))


if __name__ == "__main__":
    main()
