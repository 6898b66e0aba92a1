import argparse
import itertools
import pathlib
import re
import sys
from dataclasses import dataclass, field

import numpy as np

from model import code, decoder, slots

BANKS = 4
RING = 8
LAYERS = 10
LAYER_CYCLES = code.EDGES
WRITEBACK_LAG = 31
READ_LATENCY = 2
MERGE_LATENCY = 3
DEPTHS = range(6, 13)
BUBBLE_LIMIT = 16
PACKAGE = pathlib.Path(__file__).resolve().parent.parent / "rtl" / "lawu_jdd_pkg.sv"

# WINDOWS OF THE SLOT TIMETABLE
MERGE_END = 47
SNAPSHOT_END = 47
OUTPUT_START = 79
FIRST_PASS_DEADLINE = 160
UPDATE_DEADLINE = 224

# DETECTOR TIMING
# Assumed, not fixed by the timetable: the LLRs of a 32-step window are ready
# two windows after its forward pass (warm-up, then backward) plus a pipeline
# lag. The turbo detector starts after the snapshot, and its prior feeder
# fetches a snapshot word PRIOR_LOOKAHEAD CBs ahead of the forward recursion.
WINDOW_CYCLES = 32
DETECTOR_LAG = 8
TURBO_START = 48
PRIOR_LATENCY = 4
PRIOR_LOOKAHEAD = 2


def first_pass_ready(window):
    return WINDOW_CYCLES * (window + 3) + DETECTOR_LAG


def update_ready(window):
    return TURBO_START + WINDOW_CYCLES * (window + 3) + DETECTOR_LAG


def bank_of(tag):
    return tag[1] % BANKS


# LAYER TIMETABLE

def layer_start(layer, bubbles):
    return LAYER_CYCLES * layer + sum(bubbles[:layer + 1])


def layer_accesses(window, ring_base, bubbles):
    # (read cycle, tag, layer) for every present edge of the slot's sweep.
    accesses = []
    for layer in range(LAYERS):
        age = 6 - layer // 2
        kind = layer % 2
        position = window[age]
        if position is None:
            continue
        following = slots.follows(position, window[age - 1])
        start = layer_start(layer, bubbles)
        for edge, (offset, block, _) in enumerate(code.LAYER_EDGES[kind]):
            if offset and not following:
                continue
            ring = (ring_base - (age - offset)) % RING
            accesses.append((start + edge, (ring, block), layer))
    return accesses


def static_distances():
    # Smallest gap between a write-back and the next read of the same CB, by
    # how many layers apart they are in the sweep, over one slot and the next
    # with no bubbles. A read one cycle after the write-back gives 1.
    def window_at(newest):
        return [slots.Position(newest - age, 0, newest - age, 0, None, None) for age in range(7)]

    zero = [0] * LAYERS
    accesses = layer_accesses(window_at(10), 0, zero)
    accesses += [(cycle + slots.SLOT_CYCLES, tag, layer + LAYERS)
                 for cycle, tag, layer in layer_accesses(window_at(11), 1, zero)]
    smallest = {}
    last_write = {}
    for cycle, tag, layer in sorted(accesses):
        if tag in last_write:
            write_cycle, write_layer = last_write[tag]
            apart = layer - write_layer
            smallest[apart] = min(smallest.get(apart, 1 << 30), cycle - write_cycle)
        last_write[tag] = (cycle + WRITEBACK_LAG, layer)
    return smallest


# REGISTER FILE

@dataclass
class Entry:
    tag: tuple
    version: int
    dirty: bool
    written: int


class RegisterFile:
    def __init__(self, depth):
        self.depth = depth
        self.entries = []

    def find(self, tag):
        for entry in self.entries:
            if entry.tag == tag:
                return entry
        return None

    def dirty(self):
        return [entry for entry in self.entries if entry.dirty]

    def room(self):
        return self.depth - len(self.entries) + sum(1 for entry in self.entries if not entry.dirty)

    def write(self, tag, version, dirty, cycle):
        entry = self.find(tag)
        if entry is None:
            if len(self.entries) < self.depth:
                entry = Entry(tag, version, dirty, cycle)
                self.entries.append(entry)
                return True
            clean = [candidate for candidate in self.entries if not candidate.dirty and candidate.written < cycle]
            if not clean:
                return False
            entry = min(clean, key=lambda candidate: candidate.written)
            entry.tag = tag
        entry.version = version
        entry.dirty = dirty
        entry.written = cycle
        return True

    def invalidate(self, ring):
        dropped = [entry for entry in self.entries if entry.tag[0] == ring]
        self.entries = [entry for entry in self.entries if entry.tag[0] != ring]
        return dropped


# CYCLE SIMULATION

@dataclass
class Operation:
    kind: str
    tag: tuple
    ready: int
    deadline: int
    slot: int
    order: int = 0
    after: object = None
    done: int = -1


@dataclass
class SlotStats:
    kind: str
    occupancy: int = 0
    dirty: int = 0
    hits: int = 0
    dirty_writebacks: int = 0
    drains: int = 0
    idle_drains: int = 0
    overflows: int = 0
    merge_end: int = 0
    snapshot_end: int = 0
    output_end: int = 0
    first_pass_end: int = 0
    update_end: int = 0


END_FIELDS = {
    "merge_write": "merge_end",
    "snapshot_read": "snapshot_end",
    "output": "output_end",
    "first_pass": "first_pass_end",
    "update": "update_end",
}


@dataclass
class Outcome:
    stats: list
    errors: list = field(default_factory=list)
    overflows: list = field(default_factory=list)


class Study:
    def __init__(self, sequence, depth, bubbles=None, invalidate=True, in_order=False,
                 prior_lookahead=PRIOR_LOOKAHEAD):
        self.prior_lookahead = prior_lookahead
        self.slots = sequence
        self.depth = depth
        self.bubbles = list(bubbles) if bubbles is not None else [0] * LAYERS
        self.invalidate = invalidate
        self.in_order = in_order

    def build(self):
        self.reads = {}
        self.writebacks = {}
        self.first_layer_read = {}
        self.kinds = []
        self.starts = [slot.start for slot in self.slots]
        queues = {name: [] for name in ("first_pass", "snapshot_read", "snapshot_write", "prior", "update",
                                        "merge_update", "merge_read", "merge_write", "output")}
        windows = list(slots.windows(self.slots))
        for number, (slot, window) in enumerate(windows):
            start = slot.start
            following_start = self.starts[number + 1] if number + 1 < len(self.starts) else start + slots.SLOT_CYCLES

            def ring(age):
                return (slot.number - age) % RING

            self.kinds.append(slots.slot_kind(window))
            last_layer1 = None
            for cycle, tag, layer in layer_accesses(window, slot.number, self.bubbles):
                self.reads.setdefault(start + cycle, []).append((tag, (number, layer)))
                self.writebacks.setdefault(start + cycle + WRITEBACK_LAG, []).append((tag, (number, layer)))
                self.first_layer_read.setdefault((number, tag), start + cycle)
                if layer <= 1:
                    last_layer1 = start + cycle + WRITEBACK_LAG

            if window[0] is not None:
                for block in range(code.CB_PER_POSITION):
                    window_index = block // 2
                    ready = start + first_pass_ready(window_index)
                    if window_index == 7:
                        ready = max(ready, following_start + DETECTOR_LAG)
                    queues["first_pass"].append(Operation(
                        "first_pass", (ring(0), block), ready, following_start + FIRST_PASS_DEADLINE, number,
                        order=block))
            if window[2] is not None:
                for block in range(code.CB_PER_POSITION):
                    tag = (ring(2), block)
                    read = Operation("snapshot_read", tag, start, start + SNAPSHOT_END, number, order=block)
                    write = Operation("snapshot_write", tag, start, following_start, number, order=block, after=read)
                    needed = start + TURBO_START + 16 * block
                    prior = Operation("prior", tag, needed - 16 * self.prior_lookahead,
                                      needed - PRIOR_LATENCY - READ_LATENCY, number,
                                      order=block, after=write)
                    update = Operation("update", tag, start + update_ready(block // 2),
                                       following_start + UPDATE_DEADLINE, number, order=block, after=prior)
                    queues["snapshot_read"].append(read)
                    queues["snapshot_write"].append(write)
                    queues["prior"].append(prior)
                    queues["update"].append(update)
            if window[4] is not None:
                for block in range(code.CB_PER_POSITION):
                    tag = (ring(4), block)
                    limit = min(start + MERGE_END, self.first_layer_read.get((number, tag), 1 << 30) - 1)
                    update_read = Operation("merge_update", tag, start, limit, number, order=block)
                    app_read = Operation("merge_read", tag, start, limit, number, order=block)
                    write = Operation("merge_write", tag, start, limit, number, order=block,
                                      after=(update_read, app_read))
                    queues["merge_update"].append(update_read)
                    queues["merge_read"].append(app_read)
                    queues["merge_write"].append(write)
            if window[6] is not None:
                begin = start + OUTPUT_START
                if last_layer1 is not None:
                    begin = max(begin, last_layer1 + 1)
                for block in range(code.CB_PER_POSITION):
                    queues["output"].append(Operation(
                        "output", (ring(6), block), begin, following_start + slots.SLOT_CYCLES, number, order=block))
        for queue in queues.values():
            queue.sort(key=lambda operation: (operation.ready, operation.slot, operation.order))
        self.queues = queues
        ends = [operation.deadline for queue in queues.values() for operation in queue]
        ends += list(self.writebacks)
        self.end = max(ends) + 2

    def slot_of(self, cycle):
        index = np.searchsorted(self.starts, cycle, side="right") - 1
        return int(index) if index >= 0 else None

    def pending(self, name, cycle):
        queue = self.queues[name]
        while queue and queue[0].done >= 0:
            queue.pop(0)
        chosen = []
        for operation in queue:
            if operation.done >= 0:
                continue
            if operation.ready > cycle:
                break
            prerequisites = operation.after
            if prerequisites is not None:
                if not isinstance(prerequisites, tuple):
                    prerequisites = (prerequisites,)
                latency = MERGE_LATENCY if operation.kind == "merge_write" else READ_LATENCY
                if any(item.done < 0 or item.done + latency > cycle for item in prerequisites):
                    if self.in_order:
                        break
                    continue
            chosen.append(operation)
            if self.in_order:
                break
        return chosen

    def error(self, cycle, text):
        self.outcome.errors.append(f"cycle {cycle}: {text}")

    def check_read(self, cycle, tag, version, who):
        if tag in self.in_flight:
            self.error(cycle, f"{who} reads {tag} in flight for {self.in_flight[tag]}")
        if version != self.logical.get(tag, 0):
            self.error(cycle, f"{who} reads a stale copy of {tag}")

    def run(self):
        self.build()
        self.outcome = Outcome([SlotStats(kind) for kind in self.kinds])
        self.rf = RegisterFile(self.depth)
        self.logical = {}
        self.bank = {}
        self.upper = {}
        self.in_flight = {}
        self.started = set()
        for cycle in range(self.end):
            self.cycle_step(cycle)
        for name, queue in self.queues.items():
            for operation in queue:
                if operation.done < 0:
                    self.error(operation.deadline, f"{name} {operation.tag} of slot {operation.slot} never done")
        return self.outcome

    def cycle_step(self, cycle):
        rf = self.rf
        busy = [False] * BANKS
        r2_busy = False
        issued = set()
        slot = self.slot_of(cycle)
        stats = self.outcome.stats[slot] if slot is not None else None
        writes = []

        # layer reads, R0 first
        for tag, owner in self.reads.get(cycle, []):
            entry = rf.find(tag)
            if entry is not None:
                version = entry.version
                if stats:
                    stats.hits += 1
            else:
                if busy[bank_of(tag)]:
                    self.error(cycle, f"two layer reads in bank {bank_of(tag)}")
                busy[bank_of(tag)] = True
                version = self.bank.get(tag, 0)
            self.check_read(cycle, tag, version, f"layer {owner}")
            self.in_flight[tag] = owner

        # R2 reads for snapshot, merge and output when the tag hits
        for name in ("snapshot_read", "merge_read", "output"):
            if r2_busy:
                break
            for operation in self.pending(name, cycle):
                entry = rf.find(operation.tag)
                if entry is None:
                    continue
                r2_busy = True
                issued.add(name)
                self.app_read(cycle, operation, entry.version)
                break

        # W0 write-back
        for tag, owner in self.writebacks.get(cycle, []):
            self.in_flight.pop(tag, None)
            version = self.logical.get(tag, 0) + 1
            self.logical[tag] = version
            through = not busy[bank_of(tag)]
            if through:
                busy[bank_of(tag)] = True
                self.bank[tag] = version
            elif stats:
                stats.dirty_writebacks += 1
            writes.append((tag, version, not through, owner))

        # W1 merge result
        for operation in self.pending("merge_write", cycle)[:1]:
            needed = 0
            for tag, _, _, _ in writes:
                existing = rf.find(tag)
                if existing is None or not existing.dirty:
                    needed += 1
            if rf.find(operation.tag) is None and rf.room() <= needed:
                break
            self.in_flight.pop(operation.tag, None)
            version = self.logical.get(operation.tag, 0) + 1
            self.logical[operation.tag] = version
            through = not busy[bank_of(operation.tag)]
            if through:
                busy[bank_of(operation.tag)] = True
                self.bank[operation.tag] = version
            writes.append((operation.tag, version, not through, "merge"))
            self.finish(operation, cycle)

        # drains on R1, then R2 when idle
        dirty = sorted(rf.dirty(), key=lambda entry: entry.written)
        drained = 0
        for entry in dirty:
            if drained == 2 or (drained == 1 and r2_busy):
                break
            if busy[bank_of(entry.tag)]:
                continue
            busy[bank_of(entry.tag)] = True
            self.bank[entry.tag] = entry.version
            entry.dirty = False
            drained += 1
            if stats:
                stats.drains += 1
                if drained == 2:
                    stats.idle_drains += 1

        # lower priority bank users
        for name in ("first_pass", "snapshot_read", "snapshot_write", "prior", "update",
                     "merge_update", "merge_read", "output"):
            if name in issued:
                continue
            for operation in self.pending(name, cycle):
                bank = bank_of(operation.tag)
                if busy[bank]:
                    continue
                if name == "first_pass":
                    self.start_first_pass(cycle, operation)
                busy[bank] = True
                self.bank_operation(cycle, operation)
                break

        for tag, version, is_dirty, owner in writes:
            if not rf.write(tag, version, is_dirty, cycle):
                self.outcome.overflows.append((cycle, owner))
                if stats:
                    stats.overflows += 1
                self.error(cycle, f"register file overflow on the write of {tag} by {owner}")
                # The lost write goes to the bank so that one overflow is reported once.
                self.bank[tag] = version

        if stats:
            stats.occupancy = max(stats.occupancy, len(rf.entries))
            stats.dirty = max(stats.dirty, len(rf.dirty()))

    def start_first_pass(self, cycle, operation):
        # The first write of a position into its ring slot drops every copy of
        # the slot's older entry from the register file.
        key = (operation.slot, operation.tag[0])
        if key in self.started:
            return
        self.started.add(key)
        if not self.invalidate:
            return
        dropped = self.rf.invalidate(operation.tag[0])
        if any(entry.dirty for entry in dropped):
            self.error(cycle, f"invalidated ring slot {operation.tag[0]} holds a dirty entry")

    def app_read(self, cycle, operation, version):
        who = operation.kind
        self.check_read(cycle, operation.tag, version, who)
        if operation.kind == "merge_read":
            self.in_flight[operation.tag] = "merge"
        self.finish(operation, cycle)

    def bank_operation(self, cycle, operation):
        tag = operation.tag
        kind = operation.kind
        if kind == "first_pass":
            version = self.logical.get(tag, 0) + 1
            self.logical[tag] = version
            self.bank[tag] = version
            if tag in self.in_flight:
                self.error(cycle, f"first-pass write meets {tag} in flight")
        elif kind in ("snapshot_read", "merge_read", "output"):
            self.app_read(cycle, operation, self.bank.get(tag, 0))
            return
        elif kind == "snapshot_write":
            self.upper[tag] = ("snapshot", operation.slot)
        elif kind == "prior":
            if self.upper.get(tag) != ("snapshot", operation.slot):
                self.error(cycle, f"turbo prior of {tag} does not read its snapshot")
        elif kind == "update":
            self.upper[tag] = ("update", operation.slot)
        elif kind == "merge_update":
            if self.upper.get(tag, ("", None))[0] != "update" or self.upper[tag][1] != operation.slot - 2:
                self.error(cycle, f"merge of {tag} does not read the update of two slots before")
        self.finish(operation, cycle)

    def finish(self, operation, cycle):
        operation.done = cycle
        if cycle > operation.deadline:
            self.error(cycle, f"{operation.kind} {operation.tag} of slot {operation.slot} late "
                              f"(deadline {operation.deadline})")
        name = END_FIELDS.get(operation.kind)
        if name:
            stats = self.outcome.stats[operation.slot]
            relative = cycle - self.starts[operation.slot]
            setattr(stats, name, max(getattr(stats, name), relative))


# DRAIN CANDIDATES
# The most dirty entries that wait in banks left free by the layer read and
# the write-throughs, alone and beside an R2 access. Lane write-backs follow
# the timetable, and the requests below W1 may take any bank that owes no
# drain, in every combination. They are granted a cycle ahead, so a dirty
# entry keeps them off its bank only from the second cycle after its write.
# Merge write-backs are left out.

def drain_candidates(sequence, reserve=True):
    study = Study(sequence, min(DEPTHS))
    study.build()
    states = {()}
    alone = 0
    beside_r2 = 0
    for cycle in range(study.end):
        read_banks = {bank_of(tag) for tag, _ in study.reads.get(cycle, [])}
        writebacks = [tag for tag, _ in study.writebacks.get(cycle, [])]
        following = set()
        for state in states:
            reserved = {bank for _, bank, fresh in state if not fresh} if reserve else set()
            requested = set(read_banks)
            taken = set(read_banks)
            writes = []
            for tag in writebacks:
                through = bank_of(tag) not in requested
                requested.add(bank_of(tag))
                if through:
                    taken.add(bank_of(tag))
                writes.append((tag, not through))
            allowed = [bank for bank in range(BANKS) if bank not in requested and bank not in reserved]
            for count in range(len(allowed) + 1):
                for lower in itertools.combinations(allowed, count):
                    free = [bank for bank in range(BANKS) if bank not in taken and bank not in lower]
                    oldest = {}
                    for entry in state:
                        if entry[1] in free:
                            oldest.setdefault(entry[1], entry)
                    candidates = [entry for entry in state if oldest.get(entry[1]) is entry]
                    for r2_busy in (False, True) if lower else (False,):
                        if r2_busy:
                            beside_r2 = max(beside_r2, len(candidates))
                        else:
                            alone = max(alone, len(candidates))
                        drained = candidates[:1 if r2_busy else 2]
                        rest = [(tag, bank, False) for tag, bank, fresh in state if (tag, bank, fresh) not in drained]
                        for tag, dirty in writes:
                            rest = [entry for entry in rest if entry[0] != tag]
                            if dirty:
                                rest.append((tag, bank_of(tag), True))
                        following.add(tuple(rest))
        states = following
    return alone, beside_r2


# BUBBLES

def bubbles_needed(sequence, depth, kinds=None):
    # Adds a bubble before the layer whose write-back finds the register file
    # full, until no write overflows in slots of the given kinds.
    bubbles = [0] * LAYERS
    while True:
        study = Study(sequence, depth, bubbles)
        outcome = study.run()
        overflows = [(cycle, owner) for cycle, owner in outcome.overflows
                     if isinstance(owner, tuple) and (kinds is None or study.kinds[owner[0]] in kinds)]
        if not overflows:
            return bubbles, outcome
        if sum(bubbles) >= BUBBLE_LIMIT:
            return None, outcome
        bubbles[overflows[0][1][1]] += 1


# CHECK MEMORY

def check_memory_schedule(bubbles=None):
    # Old messages of a layer are read in the 24 cycles before its first read,
    # new ones written in the 23 cycles of its write-back after the last edge
    # leaves the lanes. Earliest deadline first on the single port.
    bubbles = bubbles or [0] * LAYERS
    words = decoder.message_words_per_layer()
    requests = []
    for slot_start in (0, slots.SLOT_CYCLES):
        for layer in range(LAYERS):
            start = slot_start + layer_start(layer, bubbles)
            requests.append((start - LAYER_CYCLES, start - 1, words))
            requests.append((start + LAYER_CYCLES + 8, start + LAYER_CYCLES + WRITEBACK_LAG - 1, words))
    remaining = [[begin, end, count] for begin, end, count in requests]
    busiest = 0
    late = 0
    accesses = {}
    for cycle in range(min(r[0] for r in remaining), max(r[1] for r in remaining) + 1):
        ready = [request for request in remaining if request[0] <= cycle and request[2] > 0]
        if ready:
            request = min(ready, key=lambda item: item[1])
            request[2] -= 1
            accesses[cycle] = 1
            if cycle > request[1]:
                late += 1
    for layer in range(2 * LAYERS):
        begin = layer * LAYER_CYCLES
        busiest = max(busiest, sum(accesses.get(cycle, 0) for cycle in range(begin, begin + LAYER_CYCLES)))
    late += sum(request[2] for request in remaining)
    return words, busiest, late


# PACKAGE TABLES

def package_tables(path=PACKAGE):
    text = pathlib.Path(path).read_text()
    tables = {}
    for name in ("EDGE_CB_A", "EDGE_CB_B", "EDGE_NEXT_A", "EDGE_NEXT_B", "EDGE_SHIFT_A", "EDGE_SHIFT_B"):
        match = re.search(name + r"\s*\[[^\]]*\]\s*=\s*'\{([^}]*)\}", text)
        if match is None:
            raise ValueError(f"{name} not found in {path}")
        values = [int(value) for value in re.findall(r"\d+'d(\d+)", match.group(1))]
        if len(values) != code.EDGES:
            raise ValueError(f"{name} has {len(values)} entries")
        tables[name] = values
    return tables


def package_mismatches(path=PACKAGE):
    tables = package_tables(path)
    mismatches = []
    for kind, letter in ((0, "A"), (1, "B")):
        for edge, (offset, block, shift) in enumerate(code.LAYER_EDGES[kind]):
            for name, value in (("CB", block), ("NEXT", offset), ("SHIFT", shift)):
                if tables[f"EDGE_{name}_{letter}"][edge] != value:
                    mismatches.append(f"EDGE_{name}_{letter}[{edge}]")
    return mismatches


# SCENARIO

def scenario(partial=100):
    # Back-to-back sectors, a cut by smp_sof, one flush, and a drained window
    # followed by an idle period, so that every kind of slot and the reuse of
    # a ring slot after idle time are seen.
    def sector(count, extra=0):
        pairs = count * slots.PAIRS_PER_POSITION + extra
        return slots.Sector(np.zeros((2, 2 * pairs), dtype=np.int64), ((14, 10, 3, 1), (12, 11, 4, 2)))

    sectors = [sector(12), sector(10), sector(6, partial), sector(8), sector(10)]
    gaps = [0, 0, 300, 0, 5000]
    return slots.slot_sequence(sectors, gaps).slots


def paused(count, pause):
    # One sector in which every position waits the given number of idle
    # cycles before its last pair, so the slot timetable pauses that long
    # between slots.
    pairs = count * slots.PAIRS_PER_POSITION
    sequencer = slots.Sequencer()
    sequencer.samples = np.zeros((2, 2 * pairs), dtype=np.int64)
    sequencer.taps = ((14, 10, 3, 1), (12, 11, 4, 2))
    for pair in range(pairs):
        if pair % slots.PAIRS_PER_POSITION == slots.PAIRS_PER_POSITION - 1:
            for _ in range(pause):
                sequencer.step()
        sequencer.step(pair, sof=(pair == 0))
    while sequencer.pending_start is not None or sequencer.window_holds() or sequencer.received:
        sequencer.step()
    return sequencer.slots


def pause_collisions(depth=6, pauses=range(17), count=12):
    # Lane write-backs that find their bank taken by a layer read, by the
    # pause before every slot. These leave the dirty entries that R1 and R2
    # drain.
    collisions = {}
    for pause in pauses:
        outcome = Study(paused(count, pause), depth).run()
        collisions[pause] = sum(stats.dirty_writebacks for stats in outcome.stats)
    return collisions


def summarize(outcome, kinds):
    table = {}
    for kind in ("start", "middle", "end", "flush"):
        rows = [stats for stats in outcome.stats if stats.kind == kind]
        if not rows:
            continue
        table[kind] = {
            "slots": len(rows),
            "occupancy": max(row.occupancy for row in rows),
            "dirty": max(row.dirty for row in rows),
            "hits": max(row.hits for row in rows),
            "drains": max(row.drains for row in rows),
            "idle_drains": max(row.idle_drains for row in rows),
            "overflows": sum(row.overflows for row in rows),
            "merge_end": max(row.merge_end for row in rows),
            "snapshot_end": max(row.snapshot_end for row in rows),
            "output_end": max(row.output_end for row in rows),
        }
    return table


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--package", default=str(PACKAGE))
    arguments = parser.parse_args()
    failures = []

    # CODE AND TABLES
    mismatches = package_mismatches(arguments.package)
    print(f"package base matrix: {'matches the model' if not mismatches else 'differs at ' + ', '.join(mismatches)}")
    failures += mismatches
    print(f"termination rank {code.termination_rank()}, 4-cycles in six positions {code.four_cycles()}")
    if code.termination_rank() != 126 or code.four_cycles():
        failures.append("code properties")

    # STATIC TIMETABLE
    distances = static_distances()
    print("smallest read after write-back, by layers apart: "
          + ", ".join(f"{apart}: {gap}" for apart, gap in sorted(distances.items())))
    if min(distances.values()) < 1:
        failures.append("hazard distance")
    words, busiest, late = check_memory_schedule()
    print(f"check memory: {words} words a layer, {2 * words} accesses, busiest 24 cycles {busiest}, late {late}")
    if busiest > 22 or late:
        failures.append("check memory")

    # REGISTER FILE BY DEPTH
    sequence = scenario()
    print()
    print(f"{'depth':>5} {'slot kind':9} {'slots':>5} {'valid':>5} {'dirty':>5} {'R0 hits':>7} "
          f"{'drains':>6} {'R2 idle':>7} {'bubbles':>7} {'merge end':>9} {'snapshot end':>12} {'output end':>10}")
    for depth in DEPTHS:
        study = Study(sequence, depth)
        outcome = study.run()
        for kind, row in summarize(outcome, study.kinds).items():
            needed = [0] * LAYERS
            if row["overflows"]:
                needed, _ = bubbles_needed(sequence, depth, {kind})
            bubble_text = "over" if needed is None else str(sum(needed))
            print(f"{depth:>5} {kind:9} {row['slots']:>5} {row['occupancy']:>5} {row['dirty']:>5} "
                  f"{row['hits']:>7} {row['drains']:>6} {row['idle_drains']:>7} {bubble_text:>7} "
                  f"{row['merge_end']:>9} {row['snapshot_end']:>12} {row['output_end']:>10}")
        if outcome.errors:
            failures.append(f"depth {depth}: {len(outcome.errors)} errors, first: {outcome.errors[0]}")
        if depth == 8:
            reference = outcome
    dirty_writebacks = sum(stats.dirty_writebacks for stats in reference.stats)
    print(f"depth 8: {dirty_writebacks} lane write-backs found their bank busy")
    first_pass_end = max(stats.first_pass_end for stats in reference.stats)
    update_end = max(stats.update_end for stats in reference.stats)
    print(f"depth 8: last first-pass write at cycle {first_pass_end} of the detecting slot "
          f"(limit {slots.SLOT_CYCLES + FIRST_PASS_DEADLINE}), last turbo update at {update_end} "
          f"(limit {slots.SLOT_CYCLES + UPDATE_DEADLINE})")

    # PAUSES BETWEEN SLOTS
    collisions = pause_collisions()
    busy = {pause: count for pause, count in collisions.items() if count}
    print("depth 6, 12 positions with a pause before every slot: lane write-backs that found their bank busy, "
          "by pause: " + (", ".join(f"{pause}: {count}" for pause, count in busy.items()) or "none"))

    # DRAIN CANDIDATES FROM LANE WRITE-BACKS
    worst = (0, 0)
    for slot_list in [paused(8, pause) for pause in range(17)] + [scenario()]:
        worst = tuple(max(pair) for pair in zip(worst, drain_candidates(slot_list)))
    print(f"lane write-backs alone, pauses 0 to 16 and the scenario: drain candidates at most {worst[0]}, "
          f"{worst[1]} beside an R2 access")
    if worst[0] > 1 or worst[1] > 1:
        failures.append("drain candidates from lane write-backs")

    # CHECKS ON BAD INPUTS
    print()
    unreserved = drain_candidates(paused(8, 1), reserve=False)
    print(f"without the drain reservation, pause 1: {unreserved[0]} drain candidates, {unreserved[1]} beside an R2 access")
    stale = Study(sequence, 8, invalidate=False).run()
    stale_reads = [error for error in stale.errors if "stale" in error]
    print(f"without ring-slot invalidation: {len(stale_reads)} stale reads"
          + (f", first {stale_reads[0]}" if stale_reads else ""))
    if not stale_reads:
        failures.append("stale copy not detected without invalidation")
    for name, study in (("prior fetched one CB ahead", Study(sequence, 8, prior_lookahead=1)),
                        ("snapshot, merge and output issued in order", Study(sequence, 8, in_order=True))):
        errors = study.run().errors
        print(f"{name}: {len(errors)} errors" + (f", first {errors[0]}" if errors else ""))

    if failures:
        print()
        for failure in failures:
            print(f"FAIL {failure}")
        return 1
    print()
    print("PASS register file and bank timetable")
    return 0


if __name__ == "__main__":
    sys.exit(main())
