import random

import numpy as np
import pytest

import ftb_model as model


def random_sample(rng):
    return [rng.getrandbits(32) for _ in range(model.WORDS_PER_SAMPLE)]


def uniform_sample(real, imag):
    byte = (real & 0xF) | (imag & 0xF) << 4
    return [byte * 0x01010101] * model.WORDS_PER_SAMPLE


def uniform_weights(real, imag):
    field = (real & 0xFF) | (imag & 0xFF) << 8
    word = 0
    for position in range(16):
        word |= field << (16 * position)
    return [word] * model.WEIGHT_WORDS


def test_delay_corners():
    assert model.delay(31, 31) == 31
    for channel in range(model.CHANNELS):
        assert model.delay(channel, 0) == 0
        assert model.delay(channel, 31) == channel
    for trial in range(model.TRIALS):
        assert model.delay(0, trial) == 0


def test_tree_matches_direct_sum():
    rng = np.random.default_rng(7)
    for length in (64, 192):
        x = rng.integers(0, 256, size=(model.CHANNELS, length))
        assert np.array_equal(model.tree(x), model.direct_trials(x))


def test_tree_impulse_per_channel():
    for channel in range(model.CHANNELS):
        x = np.zeros((model.CHANNELS, 64), dtype=np.int64)
        x[channel, 0] = 1
        trials = model.tree(x)
        for trial in range(model.TRIALS):
            assert np.flatnonzero(trials[trial]).tolist() == [model.delay(channel, trial)]


def test_tree_stage_widths():
    x = np.full((model.CHANNELS, 96), 255)
    stages = model.tree_stages(x)
    for stage in range(1, model.STAGES + 1):
        assert stages[stage].shape == (model.CHANNELS >> stage, 1 << stage, 96)
        assert stages[stage].max() == 255 << stage
        assert stages[stage].max() < 1 << (8 + stage)


def test_negative_time_reads_zero():
    x = np.full((model.CHANNELS, 64), 1)
    trials = model.tree(x)
    for trial in range(model.TRIALS):
        for t in range(32):
            expected = sum(1 for c in range(model.CHANNELS) if model.delay(c, trial) <= t)
            assert trials[trial, t] == expected


@pytest.mark.parametrize("k", range(1, 16))
def test_rounding_ties_go_up(k):
    half = 1 << (k - 1)
    for whole in (-5, -1, 0, 1, 7):
        assert model.round_shift(whole * (1 << k) + half, k) == whole + 1
        assert model.round_shift(whole * (1 << k) + half - 1, k) == whole
        assert model.round_shift(whole * (1 << k), k) == whole


def test_rounding_examples():
    assert model.round_shift(5, 0) == 5
    assert model.round_shift(-3, 1) == -1
    assert model.round_shift(-1, 1) == 0
    assert model.round_shift(3, 1) == 2
    assert model.round_shift(-6, 2) == -1
    assert model.round_shift(-7, 2) == -2


def test_saturation():
    assert model.saturate(200, -128, 127) == 127
    assert model.saturate(-200, -128, 127) == -128
    assert model.saturate(127, -128, 127) == 127
    assert model.saturate(-128, -128, 127) == -128
    assert model.saturate(300, 0, 255) == 255
    assert model.saturate(255, 0, 255) == 255


def run_one_channel(sample, weights, shifts):
    run = model.Run([sample] * 64, [model.Swap(0, shifts, weights)])
    return model.simulate(run)


def test_detector_saturates_high():
    result = run_one_channel(uniform_sample(-8, 0), uniform_weights(-128, 0), model.Shifts())
    assert np.all(result.beam_i == 32 * 1024)
    assert np.all(result.i8 == 127)
    assert np.all(result.q8 == 0)
    assert np.all(result.power[..., :4] == 255)
    assert np.all(result.incoherent == 32 * 64)
    assert np.all(result.power[..., 4] == 255)


def test_detector_saturates_low():
    shifts = model.Shifts(beam=(5, 5, 5, 5), power=(8, 8, 8, 8), incoherent=0)
    result = run_one_channel(uniform_sample(-8, 7), uniform_weights(127, 127), shifts)
    assert np.all(result.beam_i == 32 * (127 * -8 - 127 * 7))
    assert np.all(result.beam_q == 32 * (127 * 7 + 127 * -8))
    assert np.all(result.i8 == -128)
    assert np.all(result.q8 == -127)

    # 128^2 + 127^2 = 32,513 rounds to 127 at a shift of 8
    assert np.all(result.power[..., 0] == 127)


def test_detector_rounds_every_stage():
    shifts = model.Shifts(beam=(5, 5, 5, 5), power=(3, 3, 3, 3), incoherent=4)
    result = run_one_channel(uniform_sample(1, -1), uniform_weights(3, 1), shifts)
    # I = 32 * (3 + 1) = 128, Q = 32 * (-3 + 1) = -64
    assert np.all(result.beam_i == 128) and np.all(result.beam_q == -64)
    assert np.all(result.i8 == 4) and np.all(result.q8 == -2)
    assert np.all(result.power[..., 0] == 3)
    assert np.all(result.power[..., 4] == 4)


def test_station_and_weight_fields():
    word = 0x00000087
    real, imag = model.unpack_samples([word] + [0] * 255)
    assert real[0, 0] == 7 and imag[0, 0] == -8
    assert real[0, 1] == 0
    real, imag = model.unpack_samples([0] * 9 + [0x34000000] + [0] * 246)
    assert real[1, 7] == 4 and imag[1, 7] == 3

    # beam 2, station 1 of quad 3, channel group 5
    words = [0] * model.WEIGHT_WORDS
    words[8 * 5 + 3] = 0x81FF << (16 * (4 * 2 + 1))
    wr, wi = model.unpack_weights(words)
    assert np.count_nonzero(wr) == 4 and np.count_nonzero(wi) == 4
    for channel in range(20, 24):
        assert wr[channel, 2, 13] == -1 and wi[channel, 2, 13] == -127


def test_output_word_fields():
    word = model.pack_word(4, 31, 15, [8191, 0, 1, 4096])
    assert word >> 61 == 4
    assert (word >> 56) & 31 == 31
    assert (word >> 52) & 15 == 15
    assert word & 0x1FFF == 8191
    assert (word >> 39) & 0x1FFF == 4096
    assert model.unpack_word(word) == (4, 31, 15, [8191, 0, 1, 4096])
    with pytest.raises(ValueError):
        model.pack_word(0, 0, 0, [8192, 0, 0, 0])


def test_shift_packing():
    shifts = model.Shifts(beam=(1, 2, 3, 4), power=(5, 6, 7, 8), incoherent=15)
    assert shifts.packed() == 0xF_8765_4321
    assert model.Shifts.unpack(shifts.packed()) == shifts


def test_invalid_samples_read_zero():
    rng = random.Random(3)
    samples = [random_sample(rng) for _ in range(128)]
    weights = [rng.getrandbits(256) for _ in range(model.WEIGHT_WORDS)]
    shifts = model.Shifts(beam=(6, 6, 6, 6), power=(4, 4, 4, 4), incoherent=2)
    whole = model.simulate(model.Run(samples, [model.Swap(0, shifts, weights)]))
    broken = list(samples)
    broken[70] = None
    result = model.simulate(model.Run(broken, [model.Swap(0, shifts, weights)]))
    assert not result.valid[70]
    assert np.all(result.x[:, :, 70] == 0)
    assert np.any(whole.x[:, :, 70] != 0)
    difference = whole.trials - result.trials
    for trial in range(model.TRIALS):
        for t in range(70, 102):
            channels = [c for c in range(model.CHANNELS) if model.delay(c, trial) == t - 70]
            assert np.array_equal(difference[:, trial, t], whole.x[:, channels, 70].sum(axis=1))
    assert np.all(difference[:, :, :70] == 0)
    assert np.all(difference[:, :, 102:] == 0)


def test_trial_zero_is_channel_sum():
    rng = random.Random(4)
    samples = [random_sample(rng) for _ in range(64)]
    weights = [rng.getrandbits(256) for _ in range(model.WEIGHT_WORDS)]
    result = model.simulate(model.Run(samples, [model.Swap(0, model.Shifts((6,) * 4, (4,) * 4, 2), weights)]))
    assert np.array_equal(result.trials[:, 0, :], result.x.sum(axis=1))
    block = result.blocks[0]
    assert len(block) == model.WORDS_PER_BLOCK
    stream, trial, index, lanes = model.unpack_word(block[(2, 0, 3)])
    assert (stream, trial, index) == (2, 0, 3)
    assert lanes == result.trials[2, 0, 12:16].tolist()


def test_swaps_select_sets_and_shifts():
    rng = random.Random(5)
    samples = [random_sample(rng) for _ in range(64)]
    first = [rng.getrandbits(256) for _ in range(model.WEIGHT_WORDS)]
    second = [rng.getrandbits(256) for _ in range(model.WEIGHT_WORDS)]
    slow = model.Shifts((7,) * 4, (6,) * 4, 4)
    fast = model.Shifts((5,) * 4, (3,) * 4, 1)
    swaps = [model.Swap(10, slow, first), model.Swap(30, fast, {0: second[0]})]
    result = model.simulate(model.Run(samples, swaps))
    assert result.valid.tolist() == [False] * 10 + [True] * 54
    assert result.active_bank.tolist() == [1] * 10 + [0] * 20 + [1] * 34
    assert np.all(result.power[:10] == 0)

    # the second bank holds only the one committed word, the rest stay as they were
    expected_second = [second[0]] + [0] * (model.WEIGHT_WORDS - 1)
    alone = model.simulate(model.Run(samples[30:], [model.Swap(0, fast, expected_second)]))
    assert np.array_equal(result.power[30:], alone.power)
    alone = model.simulate(model.Run(samples[10:30], [model.Swap(0, slow, first)]))
    assert np.array_equal(result.power[10:30], alone.power)

    with pytest.raises(ValueError):
        model.simulate(model.Run(samples, [model.Swap(3, slow, first), model.Swap(3, fast, second)]))


def test_framing():
    rng = random.Random(6)
    samples = [random_sample(rng) for _ in range(6)]
    words = []
    for t, sample in enumerate(samples):
        end = {2: 40, 4: 256}.get(t, 255)
        words.extend((data, index == end) for index, data in enumerate(sample[:end + 1]))
    framed = model.frame(words)

    # the first sample after reset is discarded, and each error spoils two samples
    assert [sample is None for sample in framed] == [True, False, True, True, True, True]
    assert framed[1] == samples[1]


def test_committed_cases_are_current():
    import make_cases

    for name, seed, words, sets in make_cases.cases():
        files, _, _ = make_cases.build_case(name, seed, words, sets)
        for file_name, text in files.items():
            assert (make_cases.CASES / file_name).read_text() == text, file_name


def test_beams_against_field_slicing():
    rng = random.Random(8)
    sample = random_sample(rng)
    weights = [rng.getrandbits(256) for _ in range(model.WEIGHT_WORDS)]
    result = model.simulate(model.Run([sample], [model.Swap(0, model.Shifts(), weights)]))

    def nibble(value):
        return value - 16 if value >= 8 else value

    def byte(value):
        return value - 256 if value >= 128 else value

    for channel in (0, 5, 17, 31):
        for beam in range(model.BEAMS):
            i_sum = q_sum = power = 0
            for station in range(model.STATIONS):
                quad, i = divmod(station, 4)
                lane = (sample[8 * channel + quad] >> (8 * i)) & 0xFF
                xr, xi = nibble(lane & 0xF), nibble(lane >> 4)
                weight = (weights[8 * (channel // 4) + quad] >> (16 * (4 * beam + i))) & 0xFFFF
                wr, wi = byte(weight & 0xFF), byte(weight >> 8)
                i_sum += wr * xr - wi * xi
                q_sum += wr * xi + wi * xr
                power += xr * xr + xi * xi
            assert result.beam_i[0, channel, beam] == i_sum
            assert result.beam_q[0, channel, beam] == q_sum
            assert result.incoherent[0, channel] == power
