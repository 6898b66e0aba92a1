from dataclasses import dataclass, field

import numpy as np

from model import code, decoder, detector, slots

HD_BEATS = 8
HD_WIDTH = 64
SO_BEATS = 32
SO_VALUES = 16
RING = 8
FIRST_WRITE_CYCLE = 94  # first first-pass write of P, its CB 0, lands in this cycle of the slot


@dataclass
class Beat:
    first: bool
    last: bool
    data: int


@dataclass
class SectorOutput:
    sector: int
    positions: list = field(default_factory=list)
    hard: list = field(default_factory=list)
    soft: list = field(default_factory=list)
    values: list = field(default_factory=list)


@dataclass
class Result:
    sectors: list
    slots: list
    discards: list
    first_stats: detector.MetricStats
    turbo_stats: detector.MetricStats

    def hard_beats(self):
        return [beat for sector in self.sectors for beat in sector.hard]

    def soft_beats(self):
        return [beat for sector in self.sectors for beat in sector.soft]


def hard_beats(values, first, last):
    negative = (values < 0).astype(np.uint64)
    beats = []
    for beat in range(HD_BEATS):
        bits = negative[HD_WIDTH * beat:HD_WIDTH * (beat + 1)]
        data = int((bits << np.arange(HD_WIDTH, dtype=np.uint64)).sum())
        beats.append(Beat(first and beat == 0, last and beat == HD_BEATS - 1, data))
    return beats


def soft_beats(values, first, last):
    # The soft output uses the whole 6-bit range, -32 to 31.
    limited = np.clip(values, -32, 31) & 0x3F
    beats = []
    for beat in range(SO_BEATS):
        data = 0
        for value in range(SO_VALUES):
            data |= int(limited[SO_VALUES * beat + value]) << (6 * value)
        beats.append(Beat(first and beat == 0, last and beat == SO_BEATS - 1, data))
    return beats


# OVERRUN

def overwrite_cycle(slot_list, number):
    # The first-pass writes of the next position in the same ring slot end
    # the output's reads of the position that was P in slot number.
    for slot in slot_list[number + RING::RING]:
        if slot.position is not None:
            return slot.start + FIRST_WRITE_CYCLE
    return None


def fill_start(read_cycles, overwrite):
    # The CBs read before the first overwriting write keep their data. The CB
    # read in its cycle may already return the new CB, so it is zero, as is
    # every CB after it. A position read in full before it is whole.
    if overwrite is None:
        return code.CB_PER_POSITION
    for block, cycle in enumerate(read_cycles):
        if cycle >= overwrite:
            return block
    return len(read_cycles)


def zero_fill(hard, soft, start):
    # Markers stay. A hard beat carries two CBs, the even one in its low
    # half, and a CB spans two soft beats.
    def kept(first_cb, data):
        if first_cb >= start:
            return 0
        if first_cb + 1 >= start:
            return data & ((1 << code.Z) - 1)
        return data

    hard = [Beat(beat.first, beat.last, kept(2 * number, beat.data)) for number, beat in enumerate(hard)]
    soft = [Beat(beat.first, beat.last, 0 if number // 2 >= start else beat.data) for number, beat in enumerate(soft)]
    return hard, soft


class Engine:
    # Applies the work of every slot in the order of the specification,
    # section Event order.

    def __init__(self):
        self.app = {}
        self.channel_llr = {}
        self.first_forward = {}
        self.turbo_forward = {}
        self.messages = {}
        self.update = {}
        self.first_stats = detector.MetricStats()
        self.turbo_stats = detector.MetricStats()
        self.outputs = []

    def first_pass(self, position, before, after):
        start = self.first_forward[before.number] if before is not None else np.zeros(detector.STATES, dtype=np.int64)
        following = after.samples if after is not None else None
        values, end = detector.detect(position.samples, position.taps, start, following, None, self.first_stats)
        self.channel_llr[position.number] = values
        self.first_forward[position.number] = end
        if before is not None:
            del self.first_forward[before.number]

    def turbo_pass(self, position, snapshot, before, after):
        channel_llr = self.channel_llr[position.number]
        prior = decoder.sat6(snapshot.reshape(-1) - channel_llr)
        start = self.turbo_forward[before.number] if before is not None else np.zeros(detector.STATES, dtype=np.int64)
        following = after.samples if after is not None else None
        values, end = detector.detect(position.samples, position.taps, start, following, prior, self.turbo_stats)
        self.update[position.number] = values - channel_llr
        self.turbo_forward[position.number] = end
        if before is not None:
            del self.turbo_forward[before.number]

    def slot(self, entry):
        # entry[age] is the position that was P age slots ago, or None
        # first-pass channel LLRs of P-1 become its APP values
        if entry[1] is not None:
            before = entry[2] if slots.follows(entry[2], entry[1]) else None
            after = entry[0] if slots.follows(entry[1], entry[0]) else None
            self.first_pass(entry[1], before, after)
            self.app[entry[1].number] = self.channel_llr[entry[1].number].reshape(code.CB_PER_POSITION, code.Z).copy()

        # merge of P-4
        if entry[4] is not None:
            number = entry[4].number
            update = self.update.pop(number).reshape(code.CB_PER_POSITION, code.Z)
            self.app[number] = decoder.sat7(self.app[number] + update)

        # snapshot of P-2
        snapshot = None
        if entry[2] is not None:
            snapshot = self.app[entry[2].number].copy()

        # layers, oldest first
        for age in range(6, 1, -1):
            position = entry[age]
            if position is None:
                continue
            following = entry[age - 1] if slots.follows(position, entry[age - 1]) else None
            following_app = self.app[following.number] if following is not None else None
            for kind in (0, 1):
                key = (position.number, kind)
                self.messages[key] = decoder.LAYERS[kind].run(
                    self.app[position.number], following_app, self.messages.get(key))

        # turbo detection of P-2
        if entry[2] is not None:
            before = entry[3] if slots.follows(entry[3], entry[2]) else None
            after = entry[1] if slots.follows(entry[2], entry[1]) else None
            self.turbo_pass(entry[2], snapshot, before, after)

        # output of P-6
        if entry[6] is not None:
            self.output(entry[6], not slots.follows(entry[6], entry[5]))

    def output(self, position, last):
        number = position.number
        values = self.app.pop(number).reshape(-1)
        for kind in (0, 1):
            del self.messages[(number, kind)]
        del self.channel_llr[number]
        if not self.outputs or self.outputs[-1].sector != position.sector:
            assert position.first, "a sector must start with position 0"
            self.outputs.append(SectorOutput(position.sector))
        sector = self.outputs[-1]
        assert sector.positions == list(range(position.index)), "positions leave out of order"
        sector.positions.append(position.index)
        sector.values.append(values.copy())
        sector.hard.extend(hard_beats(values, position.first, last))
        sector.soft.extend(soft_beats(values, position.first, last))


def run(sectors, gaps=None):
    sequence = slots.slot_sequence(sectors, gaps)
    engine = Engine()
    for _, window in slots.windows(sequence.slots):
        engine.slot(window)
    assert not engine.app and not engine.update, "window not drained"
    return Result(engine.outputs, sequence.slots, sequence.discards, engine.first_stats, engine.turbo_stats)


def same_outputs(first, second):
    if len(first.sectors) != len(second.sectors):
        return False
    for one, other in zip(first.sectors, second.sectors):
        if one.positions != other.positions or one.hard != other.hard or one.soft != other.soft:
            return False
    return True
