from dataclasses import dataclass

import numpy as np

from model import code

APP_MAX = 63
ABSENT_VALUE = 63
OFFSET = 1

# Check magnitudes are limited to 15, so |R| is at most 14. A saturated APP
# of 63 then still gives |Q| of 49 or more after R_old is taken off, and the
# layers keep their messages through saturation and turbo merges. With the
# full 6-bit range a message of 62 empties a saturated APP on the next run.
MAGNITUDE_MAX = 15
MESSAGE_BITS = 6 + 6 + 5 + code.EDGES
MEMORY_WORD_BITS = 128


def sat7(value):
    return np.clip(value, -APP_MAX, APP_MAX)


def sat6(value):
    return np.clip(value, -31, 31)


@dataclass
class CheckMessage:
    # Compressed message of the 32 checks of one layer.
    minimum: np.ndarray  # (Z,) smallest |Q|
    second: np.ndarray  # (Z,) second smallest |Q|
    index: np.ndarray  # (Z,) edge of the smallest, first on a tie
    signs: np.ndarray  # (EDGES, Z) 1 for a negative Q

    def messages(self):
        parity = self.signs.sum(axis=0) & 1
        edges = np.arange(code.EDGES)[:, None]
        magnitude = np.where(edges == self.index[None, :], self.second[None, :], self.minimum[None, :])
        magnitude = np.maximum(magnitude - OFFSET, 0)
        negative = self.signs ^ parity[None, :]
        return np.where(negative == 1, -magnitude, magnitude)

    def packed(self):
        # 41 bits a check: min1 [5:0], min2 [11:6], index [16:12], signs [40:17].
        words = []
        for lane in range(code.Z):
            value = int(self.minimum[lane]) | int(self.second[lane]) << 6 | int(self.index[lane]) << 12
            for edge in range(code.EDGES):
                value |= int(self.signs[edge, lane]) << (17 + edge)
            words.append(value)
        return words


class Layer:
    def __init__(self, kind):
        self.kind = kind
        offset, column_block, shift = code.edge_arrays(kind)
        self.offset = offset
        self.row = offset * code.CB_PER_POSITION + column_block
        self.columns = code.edge_columns(kind)
        self.next_edges = offset == 1

    def run(self, current, following, message):
        # current and following are (CB, Z) APP arrays of positions q and q+1,
        # following None when the q+1 edges are absent. Updates them in place
        # and returns the new message.
        pair = np.concatenate([current, following if following is not None else np.zeros_like(current)])
        operand = pair[self.row[:, None], self.columns]
        if following is None:
            operand[self.next_edges] = ABSENT_VALUE

        old = message.messages() if message is not None else 0
        q = sat7(operand - old)
        magnitude = np.minimum(np.abs(q), MAGNITUDE_MAX)
        signs = (q < 0).astype(np.int64)
        lanes = np.arange(code.Z)
        index = magnitude.argmin(axis=0)
        minimum = magnitude[index, lanes]
        masked = magnitude.copy()
        masked[index, lanes] = APP_MAX + 1
        second = masked.min(axis=0)
        new = CheckMessage(minimum, second, index, signs)

        written = sat7(q + new.messages())
        present = np.ones(code.EDGES, dtype=bool) if following is not None else ~self.next_edges
        pair[self.row[present][:, None], self.columns[present]] = written[present]
        current[:] = pair[:code.CB_PER_POSITION]
        if following is not None:
            following[:] = pair[code.CB_PER_POSITION:]
        return new


LAYERS = (Layer(0), Layer(1))


def message_words_per_layer():
    per_word = MEMORY_WORD_BITS // MESSAGE_BITS
    return -(-code.Z // per_word)
