from dataclasses import dataclass, field

import numpy as np

CHANNELS = 32
STATIONS = 32
QUADS = 8
BEAMS = 4
STREAMS = 5
TRIALS = 32
STAGES = 5
BLOCK = 64
WORDS_PER_SAMPLE = CHANNELS * QUADS
WEIGHT_WORDS = 64
LANES = 4
LANE_BITS = 13
WORDS_PER_TRIAL = BLOCK // LANES
WORDS_PER_BLOCK = STREAMS * TRIALS * WORDS_PER_TRIAL


@dataclass(frozen=True)
class Shifts:
    beam: tuple = (0, 0, 0, 0)
    power: tuple = (0, 0, 0, 0)
    incoherent: int = 0

    def __post_init__(self):
        values = list(self.beam) + list(self.power) + [self.incoherent]
        if len(self.beam) != BEAMS or len(self.power) != BEAMS:
            raise ValueError("four beam and four power shifts are needed")
        if any(not 0 <= value <= 15 for value in values):
            raise ValueError("shifts lie within 0 to 15")

    def packed(self):
        value = self.incoherent << 32
        for beam in range(BEAMS):
            value |= self.beam[beam] << (4 * beam)
            value |= self.power[beam] << (16 + 4 * beam)
        return value

    @classmethod
    def unpack(cls, value):
        beam = tuple((value >> (4 * b)) & 15 for b in range(BEAMS))
        power = tuple((value >> (16 + 4 * b)) & 15 for b in range(BEAMS))
        return cls(beam, power, (value >> 32) & 15)


@dataclass
class Swap:
    sample: int
    shifts: Shifts
    words: dict = field(default_factory=dict)


@dataclass
class Run:
    samples: list
    swaps: list = field(default_factory=list)


@dataclass
class Result:
    valid: np.ndarray
    active_bank: np.ndarray
    set_index: np.ndarray
    beam_i: np.ndarray
    beam_q: np.ndarray
    i8: np.ndarray
    q8: np.ndarray
    incoherent: np.ndarray
    power: np.ndarray
    x: np.ndarray
    trials: np.ndarray
    blocks: list


def signed(value, bits):
    value = np.asarray(value, dtype=np.int64) & ((1 << bits) - 1)
    return np.where(value >= 1 << (bits - 1), value - (1 << bits), value)


def round_shift(x, k):
    x = np.asarray(x, dtype=np.int64)
    if k == 0:
        return x
    return (x + (1 << (k - 1))) >> k


def saturate(x, low, high):
    return np.clip(np.asarray(x, dtype=np.int64), low, high)


def unpack_samples(words):
    # (..., 256) words to (..., channel, station) real and imaginary parts
    words = np.asarray(words, dtype=np.int64)
    shape = words.shape[:-1] + (CHANNELS, QUADS)
    words = words.reshape(shape)
    lanes = np.stack([(words >> (8 * i)) & 0xFF for i in range(4)], axis=-1)
    real = signed(lanes & 0xF, 4)
    imag = signed(lanes >> 4, 4)
    shape = words.shape[:-2] + (CHANNELS, STATIONS)
    return real.reshape(shape), imag.reshape(shape)


def unpack_weights(words):
    # 64 weight words to (channel, beam, station) real and imaginary parts
    if len(words) != WEIGHT_WORDS:
        raise ValueError("a weight set is 64 words")
    fields = np.zeros((WEIGHT_WORDS, BEAMS, 4), dtype=np.int64)
    for address, word in enumerate(words):
        for beam in range(BEAMS):
            for i in range(4):
                fields[address, beam, i] = (int(word) >> (16 * (4 * beam + i))) & 0xFFFF
    real = signed(fields & 0xFF, 8)
    imag = signed(fields >> 8, 8)
    groups = CHANNELS // 4
    real = real.reshape(groups, QUADS, BEAMS, 4).transpose(0, 2, 1, 3).reshape(groups, BEAMS, STATIONS)
    imag = imag.reshape(groups, QUADS, BEAMS, 4).transpose(0, 2, 1, 3).reshape(groups, BEAMS, STATIONS)
    return np.repeat(real, 4, axis=0), np.repeat(imag, 4, axis=0)


def beam_sums(xr, xi, wr, wi):
    i_sum = np.einsum("cbs,...cs->...cb", wr, xr) - np.einsum("cbs,...cs->...cb", wi, xi)
    q_sum = np.einsum("cbs,...cs->...cb", wr, xi) + np.einsum("cbs,...cs->...cb", wi, xr)
    incoherent = (xr * xr + xi * xi).sum(axis=-1)
    assert np.all(np.abs(i_sum) <= 65536) and np.all(np.abs(q_sum) <= 65536)
    assert np.all(incoherent <= 4096)
    return i_sum, q_sum, incoherent


def detect(i_sum, q_sum, incoherent, shifts):
    i8 = np.empty_like(i_sum)
    q8 = np.empty_like(q_sum)
    power = np.empty(i_sum.shape[:-1] + (STREAMS,), dtype=np.int64)
    for beam in range(BEAMS):
        i8[..., beam] = saturate(round_shift(i_sum[..., beam], shifts.beam[beam]), -128, 127)
        q8[..., beam] = saturate(round_shift(q_sum[..., beam], shifts.beam[beam]), -128, 127)
        magnitude = i8[..., beam] ** 2 + q8[..., beam] ** 2
        power[..., beam] = saturate(round_shift(magnitude, shifts.power[beam]), 0, 255)
    power[..., BEAMS] = saturate(round_shift(incoherent, shifts.incoherent), 0, 255)
    return i8, q8, power


def delayed(values, delay):
    out = np.zeros_like(values)
    if delay == 0:
        out[...] = values
    elif delay < values.shape[-1]:
        out[..., delay:] = values[..., :-delay]
    return out


def tree_stages(x):
    # x is (channel, time); stage s is (group, trial, time)
    stages = [np.asarray(x, dtype=np.int64)[:, np.newaxis, :]]
    for stage in range(1, STAGES + 1):
        previous = stages[-1]
        groups = CHANNELS >> stage
        current = np.zeros((groups, 1 << stage, previous.shape[-1]), dtype=np.int64)
        for group in range(groups):
            lower = previous[2 * group]
            upper = previous[2 * group + 1]
            for trial in range(1 << stage):
                n = trial // 2
                current[group, trial] = lower[n] + delayed(upper[n], n + trial % 2)
        stages.append(current)
    return stages


def tree(x):
    return tree_stages(x)[-1][0]


def delay(channel, trial):
    total = 0
    for stage in range(1, STAGES + 1):
        if (channel >> (stage - 1)) & 1:
            total += -(-(trial >> (STAGES - stage)) // 2)
    return total


def direct_trials(x):
    x = np.asarray(x, dtype=np.int64)
    out = np.zeros((TRIALS, x.shape[-1]), dtype=np.int64)
    for trial in range(TRIALS):
        for channel in range(CHANNELS):
            out[trial] += delayed(x[channel], delay(channel, trial))
    return out


def pack_word(stream, trial, index, lanes):
    word = (stream << 61) | (trial << 56) | (index << 52)
    for lane, value in enumerate(lanes):
        if not 0 <= int(value) < 1 << LANE_BITS:
            raise ValueError("trial value does not fit 13 bits")
        word |= int(value) << (LANE_BITS * lane)
    return word


def unpack_word(word):
    lanes = [(word >> (LANE_BITS * lane)) & 0x1FFF for lane in range(LANES)]
    return (word >> 61) & 7, (word >> 56) & 31, (word >> 52) & 15, lanes


def block_words(trials, block):
    # trials is (stream, trial, time)
    words = {}
    start = block * BLOCK
    for stream in range(STREAMS):
        for trial in range(TRIALS):
            for index in range(WORDS_PER_TRIAL):
                first = start + LANES * index
                lanes = trials[stream, trial, first:first + LANES]
                words[(stream, trial, index)] = pack_word(stream, trial, index, lanes)
    return words


def frame(words):
    # accepted (data, last) pairs from a compute reset to samples or None
    samples = []
    current = []
    discarding = True
    for data, last in words:
        if discarding:
            if last:
                samples.append(None)
                discarding = False
            continue
        current.append(data)
        if len(current) == WORDS_PER_SAMPLE and last:
            samples.append(list(current))
            current = []
        elif last or len(current) == WORDS_PER_SAMPLE:
            samples.append(None)
            current = []
            discarding = True
    return samples


def simulate(run):
    count = len(run.samples)
    swaps = sorted(run.swaps, key=lambda swap: swap.sample)
    if len({swap.sample for swap in swaps}) != len(swaps):
        raise ValueError("two swaps cannot take effect at one sample")

    # bank contents and active set per sample
    banks = [[0] * WEIGHT_WORDS, [0] * WEIGHT_WORDS]
    sets = []
    active = 1
    set_index = np.full(count, -1, dtype=np.int64)
    active_bank = np.full(count, active, dtype=np.int64)
    pending = list(swaps)
    for t in range(count):
        while pending and pending[0].sample <= t:
            swap = pending.pop(0)
            active = 1 - active
            committed = swap.words if isinstance(swap.words, dict) else dict(enumerate(swap.words))
            for address, word in committed.items():
                banks[active][address] = word
            sets.append((list(banks[active]), swap.shifts))
        set_index[t] = len(sets) - 1
        active_bank[t] = active

    # beams and detection for every sample with words and a set
    valid = np.array([run.samples[t] is not None and set_index[t] >= 0 for t in range(count)], dtype=bool)
    words = np.zeros((count, WORDS_PER_SAMPLE), dtype=np.int64)
    for t in np.flatnonzero(valid):
        if len(run.samples[t]) != WORDS_PER_SAMPLE:
            raise ValueError("a valid sample is 256 words")
        words[t] = run.samples[t]
    xr, xi = unpack_samples(words)
    beam_i = np.zeros((count, CHANNELS, BEAMS), dtype=np.int64)
    beam_q = np.zeros_like(beam_i)
    i8 = np.zeros_like(beam_i)
    q8 = np.zeros_like(beam_i)
    incoherent = np.zeros((count, CHANNELS), dtype=np.int64)
    power = np.zeros((count, CHANNELS, STREAMS), dtype=np.int64)
    for index, (set_words, shifts) in enumerate(sets):
        rows = np.flatnonzero(valid & (set_index == index))
        if rows.size == 0:
            continue
        wr, wi = unpack_weights(set_words)
        i_sum, q_sum, incoherent_sum = beam_sums(xr[rows], xi[rows], wr, wi)
        beam_i[rows], beam_q[rows], incoherent[rows] = i_sum, q_sum, incoherent_sum
        i8[rows], q8[rows], power[rows] = detect(i_sum, q_sum, incoherent_sum, shifts)

    # dedispersion of whole blocks
    x = power.transpose(2, 1, 0).copy()
    trials = np.stack([tree(x[stream]) for stream in range(STREAMS)])
    assert np.all(trials < 1 << LANE_BITS)
    blocks = [block_words(trials, block) for block in range(count // BLOCK)]
    return Result(valid, active_bank, set_index, beam_i, beam_q, i8, q8, incoherent, power, x, trials, blocks)
