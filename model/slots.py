from dataclasses import dataclass, field

import numpy as np

from model import code

SLOT_CYCLES = 256
PAIRS_PER_POSITION = code.POSITION_BITS // 2
DISCARD_IDLE_CYCLES = 256
WINDOW_AGES = 7


@dataclass
class Sector:
    samples: np.ndarray  # (2 readers, 2 * pairs)
    taps: tuple

    @property
    def pairs(self):
        return self.samples.shape[1] // 2


@dataclass
class Position:
    number: int  # running count of positions, unique in a run
    sector: int  # running count of sectors; the RTL numbers modulo 256 only those with a complete position
    index: int
    tag: int
    taps: tuple
    samples: np.ndarray = field(repr=False)

    @property
    def first(self):
        return self.index == 0


@dataclass
class Slot:
    number: int
    start: int
    position: Position | None


@dataclass
class Discard:
    cycle: int
    sector: int
    index: int
    pairs: int
    reason: str


def follows(earlier, later):
    return (earlier is not None and later is not None
            and later.sector == earlier.sector and later.index == earlier.index + 1)


def target_tags(sectors):
    # A new target set goes to the idle one of the two sets.
    tags = []
    for number, sector in enumerate(sectors):
        if number == 0:
            tags.append(0)
        elif tuple(map(tuple, sector.taps)) == tuple(map(tuple, sectors[number - 1].taps)):
            tags.append(tags[-1])
        else:
            tags.append(1 - tags[-1])
    return tags


class Sequencer:
    # Cycle by cycle: sample framing, partial discard, slot and flush starts.

    def __init__(self):
        self.cycle = 0
        self.slots = []
        self.discards = []
        self.positions = []
        self.pending_start = None
        self.pending_position = None
        self.sector = -1
        self.index = 0
        self.received = 0
        self.idle = 0
        self.samples = None
        self.taps = None
        self.tag = 0

    def window_holds(self):
        return any(slot.position is not None for slot in self.slots[-(WINDOW_AGES - 1):])

    def _start_slots(self, pair_taken):
        if self.pending_start == self.cycle:
            assert not self.slots or self.cycle >= self.slots[-1].start + SLOT_CYCLES
            self.slots.append(Slot(len(self.slots), self.cycle, self.pending_position))
            self.pending_start = None
            self.pending_position = None
            return
        if not self.slots or self.pending_start is not None:
            return
        if (self.cycle >= self.slots[-1].start + SLOT_CYCLES and self.window_holds()
                and not pair_taken and self.received == 0):
            self.slots.append(Slot(len(self.slots), self.cycle, None))

    def _discard(self, reason):
        self.discards.append(Discard(self.cycle, self.sector, self.index, self.received, reason))
        self.received = 0

    def step(self, pair=None, sof=False):
        pair_taken = pair is not None
        self._start_slots(pair_taken)

        if pair_taken:
            if sof:
                if self.received:
                    self._discard("smp_sof")
                self.sector += 1
                self.index = 0
            self.idle = 0
            self.received += 1
            if self.received == PAIRS_PER_POSITION:
                assert self.index < code.POSITIONS, "sector longer than 75 positions"
                assert self.pending_start is None
                base = 2 * PAIRS_PER_POSITION * self.index
                position = Position(len(self.positions), self.sector, self.index, self.tag, self.taps,
                                    self.samples[:, base:base + code.POSITION_BITS])
                self.positions.append(position)
                self.pending_start = self.cycle + 1
                self.pending_position = position
                self.index += 1
                self.received = 0
        elif self.received:
            self.idle += 1
            if self.idle == DISCARD_IDLE_CYCLES:
                self._discard("idle")
        self.cycle += 1

    def run(self, sectors, gaps):
        tags = target_tags(sectors)
        for number, sector in enumerate(sectors):
            for _ in range(gaps[number]):
                self.step()
            self.samples = sector.samples
            self.taps = tuple(tuple(int(v) for v in row) for row in sector.taps)
            self.tag = tags[number]
            for pair in range(sector.pairs):
                self.step(pair, sof=(pair == 0))
        while self.pending_start is not None or self.window_holds() or self.received:
            self.step()
        return self.slots


def slot_sequence(sectors, gaps=None):
    if gaps is None:
        gaps = [0] * len(sectors)
    sequencer = Sequencer()
    sequencer.run(sectors, gaps)
    return sequencer


def slot_kind(window):
    # window: positions by age 0 to 6 in one slot.
    if window[0] is None:
        return "flush"
    absent = False
    skipped = False
    for age in range(2, WINDOW_AGES):
        if window[age] is None:
            skipped = True
        elif not follows(window[age], window[age - 1]):
            absent = True
    if absent:
        return "end"
    if skipped:
        return "start"
    return "middle"


def windows(slots):
    window = [None] * WINDOW_AGES
    for slot in slots:
        window = [slot.position] + window[:WINDOW_AGES - 1]
        yield slot, list(window)
