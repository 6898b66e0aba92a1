import numpy as np

SAMPLE_MIN = -32
SAMPLE_MAX = 31
TAPS = 4


class Source:
    # Uniform and Gaussian draws are built here from the raw PCG64 stream,
    # because numpy does not promise stable distribution streams across versions.

    def __init__(self, seed):
        self.generator = np.random.PCG64(seed)

    def raw(self, count):
        return self.generator.random_raw(count).astype(np.uint64)

    def bits(self, count):
        return (self.raw(count) >> np.uint64(63)).astype(np.uint8)

    def uniform(self, count):
        return (self.raw(count) >> np.uint64(11)).astype(np.float64) * (1.0 / (1 << 53))

    def gaussian(self, count):
        pairs = (count + 1) // 2
        first = 1.0 - self.uniform(pairs)
        second = self.uniform(pairs)
        radius = np.sqrt(-2.0 * np.log(first))
        angle = 2.0 * np.pi * second
        values = np.concatenate([radius * np.cos(angle), radius * np.sin(angle)])
        return values[:count]


def check_taps(taps):
    taps = np.asarray(taps, dtype=np.int64)
    assert taps.shape == (2, TAPS)
    assert (taps >= -32).all() and (taps <= 31).all(), "taps are 6-bit signed"
    return taps


def read_samples(bits, taps, sigma, source):
    # One row per reader, one sample per code bit. Bits before the first one
    # count as +1 in the target.
    taps = check_taps(taps)
    symbols = 1 - 2 * np.asarray(bits, dtype=np.int64)
    padded = np.concatenate([np.ones(TAPS - 1, dtype=np.int64), symbols])
    count = symbols.size
    samples = np.zeros((2, count), dtype=np.int64)
    for reader in range(2):
        clean = np.zeros(count, dtype=np.int64)
        for tap in range(TAPS):
            clean += taps[reader, tap] * padded[TAPS - 1 - tap:TAPS - 1 - tap + count]
        noisy = clean + sigma * source.gaussian(count)
        samples[reader] = np.clip(np.floor(noisy + 0.5), SAMPLE_MIN, SAMPLE_MAX).astype(np.int64)
    return samples


def pack_taps(taps):
    taps = check_taps(taps)
    word = 0
    for reader in range(2):
        for tap in range(TAPS):
            word |= (int(taps[reader, tap]) & 0x3F) << (6 * (TAPS * reader + tap))
    return word


def unpack_taps(word):
    taps = np.zeros((2, TAPS), dtype=np.int64)
    for reader in range(2):
        for tap in range(TAPS):
            value = (word >> (6 * (TAPS * reader + tap))) & 0x3F
            taps[reader, tap] = value - 64 if value >= 32 else value
    return taps


def pack_pairs(samples):
    # {smp_r1[11:0], smp_r0[11:0]} for every cycle, bit 2k in the low half.
    samples = np.asarray(samples, dtype=np.int64) & 0x3F
    pairs = samples.shape[1] // 2
    reader0 = samples[0, 0::2] | (samples[0, 1::2] << 6)
    reader1 = samples[1, 0::2] | (samples[1, 1::2] << 6)
    return (reader1 << 12 | reader0)[:pairs]
