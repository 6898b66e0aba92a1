import functools

import numpy as np

STATES = 8
INPUTS = 4
STEPS = 256
WINDOW = 32
WINDOWS = STEPS // WINDOW
LLR_MAX = 31
DIFFERENCE_MAX = 31

# The compare tree sees candidates up to two branch metrics of spread plus
# one branch metric apart, so 3 x 42 = 126 keeps every 8-bit modulo compare
# exact. A limit of 63 lets candidates reach 189 apart and misorders them.
BRANCH_MAX = 42

# TRELLIS
# State (b[2k-1], b[2k-2], b[2k-3]) as 4*b[2k-1] + 2*b[2k-2] + b[2k-3].
# Input u = 2*b[2k+1] + b[2k]. Successors and predecessors are listed in
# ascending state order, which is the tie order of the compare tree.
SUCCESSOR = np.array([[2 * u + (state >> 2) for u in range(INPUTS)] for state in range(STATES)])
PREDECESSOR = np.array([[4 * (state & 1) + m for m in range(INPUTS)] for state in range(STATES)])
PREDECESSOR_INPUT = np.array([state >> 1 for state in range(STATES)])
INPUT_BIT0 = np.array([u & 1 for u in range(INPUTS)])
INPUT_BIT1 = np.array([u >> 1 for u in range(INPUTS)])


class MetricStats:
    def __init__(self):
        self.spread = 0
        self.candidate_spread = 0
        self.steps = 0

    def record(self, metrics, candidates):
        spread = int((metrics.max(axis=-1) - metrics.min(axis=-1)).max())
        assert spread < 128, f"state-metric spread {spread} reaches 128"
        candidate_spread = int((candidates.max(axis=-1) - candidates.min(axis=-1)).max())
        assert candidate_spread < 128, f"compare inputs {candidate_spread} apart"
        self.spread = max(self.spread, spread)
        self.candidate_spread = max(self.candidate_spread, candidate_spread)
        self.steps += int(np.prod(metrics.shape[:-1]))


@functools.lru_cache(maxsize=None)
def expected_samples(taps):
    # (reader, state, input, sample of the step)
    table = np.zeros((2, STATES, INPUTS, 2), dtype=np.int64)
    for reader in range(2):
        h = taps[reader]
        for state in range(STATES):
            older = [(state >> 2) & 1, (state >> 1) & 1, state & 1]
            for u in range(INPUTS):
                bit0 = u & 1
                bit1 = u >> 1
                history0 = [bit0] + older
                history1 = [bit1, bit0] + older[:2]
                table[reader, state, u, 0] = sum(h[t] * (1 - 2 * history0[t]) for t in range(4))
                table[reader, state, u, 1] = sum(h[t] * (1 - 2 * history1[t]) for t in range(4))
    return table


def channel_terms(samples, taps):
    # Samples (2, 2*steps) of one reader pair; result (steps, STATES, INPUTS).
    taps = tuple(tuple(int(v) for v in row) for row in taps)
    expected = expected_samples(taps)
    steps = samples.shape[1] // 2
    pairs = samples.reshape(2, steps, 2)
    difference = pairs[:, :, None, None, :] - expected[:, None, :, :, :]
    terms = np.minimum(np.abs(difference), DIFFERENCE_MAX) >> 1
    return terms.sum(axis=(0, 4))


def prior_terms(prior):
    prior = np.asarray(prior, dtype=np.int64).reshape(-1, 2)
    magnitude = np.abs(prior)
    negative = (prior < 0).astype(np.int64)
    term = np.zeros((prior.shape[0], INPUTS), dtype=np.int64)
    for u in range(INPUTS):
        term[:, u] += np.where(INPUT_BIT0[u] != negative[:, 0], magnitude[:, 0], 0)
        term[:, u] += np.where(INPUT_BIT1[u] != negative[:, 1], magnitude[:, 1], 0)
    return term


def branch_metrics(channel, prior=None):
    if prior is None:
        return np.minimum(channel, BRANCH_MAX)
    return np.minimum(channel + prior_terms(prior)[:, None, :], BRANCH_MAX)


# ADD COMPARE SELECT

def compare_tree(candidates):
    # Metrics are kept unwrapped here, and every compare looks only at the
    # sign of the 8-bit difference, as the 8-bit modulo hardware does.
    # Left wins a tie, so the smaller state number wins.
    c0 = candidates[..., 0]
    c1 = candidates[..., 1]
    c2 = candidates[..., 2]
    c3 = candidates[..., 3]
    low = np.where(((c1 - c0) & 255) >= 128, c1, c0)
    high = np.where(((c3 - c2) & 255) >= 128, c3, c2)
    return np.where(((high - low) & 255) >= 128, high, low)


def forward(start, metrics, stats):
    gathered = metrics[:, PREDECESSOR, PREDECESSOR_INPUT[:, None]]
    steps = metrics.shape[0]
    state = np.zeros((steps + 1, STATES), dtype=np.int64)
    state[0] = start
    for step in range(steps):
        state[step + 1] = compare_tree(state[step][PREDECESSOR] + gathered[step])
    if stats is not None:
        candidates = state[:-1][:, PREDECESSOR] + gathered
        stats.record(state, candidates)
    return state


def backward(start, metrics, stats):
    # start (windows, STATES); metrics (windows, steps, STATES, INPUTS).
    # Returns the metrics at the end and at the start of every step, each
    # (windows, steps, STATES).
    windows, steps = metrics.shape[:2]
    after = np.zeros((windows, steps, STATES), dtype=np.int64)
    before = np.zeros((windows, steps, STATES), dtype=np.int64)
    current = np.asarray(start, dtype=np.int64)
    for step in range(steps - 1, -1, -1):
        after[:, step] = current
        current = compare_tree(current[:, SUCCESSOR] + metrics[:, step])
        before[:, step] = current
    if stats is not None:
        candidates = after[:, :, SUCCESSOR] + metrics
        stats.record(np.concatenate([after, before], axis=1), candidates)
    return after, before


def signed8(value):
    return ((value + 128) & 255) - 128


def llrs(forward_state, metrics, backward_after):
    alpha = signed8(forward_state - forward_state[:, :1])
    beta = signed8(backward_after - backward_after[:, :1])
    total = alpha[:, :, None] + metrics + beta[:, SUCCESSOR]
    total = total.reshape(total.shape[0], STATES * INPUTS)
    bit0 = np.tile(INPUT_BIT0, STATES) == 1
    bit1 = np.tile(INPUT_BIT1, STATES) == 1
    llr0 = total[:, bit0].min(axis=1) - total[:, ~bit0].min(axis=1)
    llr1 = total[:, bit1].min(axis=1) - total[:, ~bit1].min(axis=1)
    return np.stack([llr0, llr1], axis=1).reshape(-1)


# ONE POSITION

def detect(samples, taps, forward_start, next_samples=None, prior=None, stats=None):
    # Runs one position. next_samples are the samples of the next position of
    # the same sector when it was received, for the last window's warm-up.
    channel = channel_terms(samples, taps)
    plain = branch_metrics(channel)
    metrics = branch_metrics(channel, prior)

    forward_state = forward(forward_start, metrics, stats)

    warmup_metrics = np.zeros((WINDOWS, WINDOW, STATES, INPUTS), dtype=np.int64)
    warmup_metrics[:WINDOWS - 1] = plain[WINDOW:].reshape(WINDOWS - 1, WINDOW, STATES, INPUTS)
    if next_samples is not None:
        next_channel = channel_terms(next_samples[:, :2 * WINDOW], taps)
        warmup_metrics[WINDOWS - 1] = branch_metrics(next_channel)
    _, warmup_before = backward(np.zeros((WINDOWS, STATES), dtype=np.int64), warmup_metrics, stats)
    start = warmup_before[:, 0].copy()
    if next_samples is None:
        start[WINDOWS - 1] = 0

    windowed = metrics.reshape(WINDOWS, WINDOW, STATES, INPUTS)
    after, _ = backward(start, windowed, stats)
    after = after.reshape(STEPS, STATES)

    likelihood = llrs(forward_state[:STEPS], metrics, after)
    if prior is None:
        values = np.clip(likelihood, -LLR_MAX, LLR_MAX)
    else:
        values = np.clip(likelihood - np.asarray(prior, dtype=np.int64), -LLR_MAX, LLR_MAX)
    return values, forward_state[STEPS]
