# ==============================================================================
#  test_model.py    Unit tests of the reference model
# ==============================================================================

import pathlib
import sys

import numpy as np
import pytest

ROOT = pathlib.Path(__file__).resolve().parents[1]
sys.path.insert(0, str(ROOT / "model"))
sys.path.insert(0, str(ROOT / "tests"))

import psd_model as model  # noqa: E402
import waveform  # noqa: E402


@pytest.fixture(scope="module")
def design():
    target = waveform.design_target()
    taps, delay = waveform.design_equalizer(target, waveform.Channel(snr_db=24.0))
    return target, taps, delay


def sector_config(design, **values):
    target, taps, _ = design
    settings = dict(phase_shift=4, frequency_shift=7, gain_shift=4)
    settings.update(values)
    return model.Config(equalizer=taps, target=target, **settings)


def written_bits(words):
    return np.array([[bits & 1, bits >> 1] for bits, _, _ in words]).ravel()


# ==============================================================================
#  Arithmetic
# ==============================================================================

def test_farrow_returns_centre_sample_at_zero_fraction():
    rng = np.random.default_rng(3)
    points = rng.integers(-128, 128, (500, 4)).tolist()
    points += [[-128, -128, -128, -128], [127, 127, 127, 127], [-128, 127, -128, 127]]
    for previous, current, following, later in points:
        assert model.farrow(previous, current, following, later, 0) == current


def test_farrow_floors_rounds_half_up_and_saturates():
    # k3 * u = -48 floors to -2 in v2, and v0 = 1 rounds y = 0.5 up to 1
    assert model.farrow(0, 0, 1, 0, 16) == 1
    # mirrored: v2 = -3, v1 = -3, v0 = -2, so y = (0 - 2 + 1) >>> 1 = -1
    assert model.farrow(0, 0, -1, 0, 16) == -1
    # overshoot beyond the 8-bit range saturates
    assert model.farrow(-128, 127, 127, -128, 16) == 127
    assert model.farrow(127, -128, -128, 127, 16) == -128


def test_phase_split():
    assert model.phase_split(0) == (0, 0)
    assert model.phase_split(128) == (0, 1)
    assert model.phase_split(-1) == (-1, 31)
    assert model.phase_split(-4096) == (-1, 0)
    assert model.phase_split(4095) == (0, 31)


def test_equalizer_floors_and_saturates():
    assert list(model.equalize([1, -1, 0], [1] + [0] * 9)) == [0, -1, 0]
    assert list(model.equalize([31, 31], [127, 127] + [0] * 8)) == [127, 127]
    assert list(model.equalize([-32, -32], [127, 127] + [0] * 8)) == [-128, -128]


def test_gain_floors_and_saturates():
    assert model.apply_gain(1, 64) == 0
    assert model.apply_gain(-1, 64) == -1
    assert model.apply_gain(100, 128) == 100
    assert model.apply_gain(127, 511) == 127
    assert model.apply_gain(-128, 511) == -128


def test_branch_values_floor_and_saturate():
    metric, timing, gain = model.branch_values(0, 0, 1, 0)
    assert (metric, timing, gain) == (0, 0, -1)
    metric, timing, gain = model.branch_values(-128, 127, 127, 127)
    assert metric == 127
    assert timing == 511
    metric, timing, gain = model.branch_values(127, -128, 127, 127)
    assert timing == -512
    assert gain == model.sat(((127 - 127) * 127 + (-128 - 127) * 127) >> 6, 8) == -128


def test_survivor_update_saturates_and_wraps():
    config = model.Config(phase_shift=0, frequency_shift=0, gain_shift=0)
    high = model.Survivor(metric=1000, phase=4095, frequency=2047, gain=510,
                          history=0xFFFFFFFF)
    updated = model.update_survivor(high, 100, 511, -128, 2, config)
    assert updated.metric == (1000 + 100) % 1024
    assert updated.phase == 4095
    assert updated.frequency == 2047
    assert updated.gain == 511
    assert updated.history == 0xFFFFFFFE
    low = model.Survivor(metric=0, phase=-4096, frequency=-2048, gain=5, history=0)
    updated = model.update_survivor(low, 0, -512, 127, 1, config)
    assert (updated.phase, updated.frequency, updated.gain) == (-4096, -2048, 0)
    assert updated.history == 1


def test_phase_update_uses_floored_old_frequency():
    config = model.Config(phase_shift=3, frequency_shift=2)
    survivor = model.Survivor(metric=0, phase=0, frequency=-1, gain=128, history=0)
    updated = model.update_survivor(survivor, 0, -1, 0, 0, config)
    assert updated.phase == -1 + -1
    assert updated.frequency == -2


def test_expected_values_follow_the_state_bits():
    first, second = model.expected_values((32, 0, 0, 0, 0))
    for state in range(16):
        for digit in range(4):
            assert first[state, digit] == 32 * model.symbol(digit & 1)
            assert second[state, digit] == 32 * model.symbol(digit >> 1)
    first, second = model.expected_values((0, 16, 0, 0, 8))
    for state in range(16):
        for digit in range(4):
            older, newer = state >> 2, state & 3
            assert first[state, digit] == 16 * model.symbol(newer >> 1) + 8 * model.symbol(older & 1)
            assert second[state, digit] == 16 * model.symbol(digit & 1) + 8 * model.symbol(older >> 1)
    first, _ = model.expected_values((127, 127, 0, 0, 0))
    assert first.max() == 127 and first.min() == -128


def test_config_registers_round_trip():
    config = model.Config(equalizer=(1, -2, 3, -128, 127, 0, 5, -6, 7, -8),
                          target=(20, 30, -25, 10, -1), start_phase=-4096,
                          start_frequency=-2048, start_gain=511, phase_shift=15,
                          frequency_shift=1, gain_shift=9)
    assert model.Config.from_registers(config.registers()) == config
    assert model.RESET_CONFIG.registers()[0x010] == 0x403
    assert model.RESET_CONFIG.registers()[0x020] == 0x10
    assert model.RESET_CONFIG.registers()[0x030] == 0x20
    assert model.RESET_CONFIG.registers()[0x01C] == 0x80


# ==============================================================================
#  Compare-select and best state
# ==============================================================================

def test_ties_go_to_the_lowest_slot():
    assert list(model.select_slot([[5, 5, 5, 5]])) == [0]
    assert list(model.select_slot([[9, 4, 4, 7]])) == [1]
    assert list(model.select_slot([[3, 3, 2, 2]])) == [2]
    assert list(model.select_slot([[8, 8, 8, 7]])) == [3]


def test_compare_is_modulo():
    # 1023 stands for 1023 and 1 for 1025, so slot 0 is lower
    assert list(model.select_slot([[1023, 1, 5, 6]])) == [0]
    assert list(model.select_slot([[1, 1023, 5, 6]])) == [1]
    assert list(model.select_slot([[1000, 1020, 2, 1019]])) == [0]


def test_best_state_ties_to_the_lowest_state():
    metrics = [40] * 16
    assert model.best_state(metrics) == 0
    metrics[5] = 3
    metrics[9] = 3
    assert model.best_state(metrics) == 5
    metrics = [1020] * 16
    metrics[12] = 1019
    metrics[3] = 4
    assert model.best_state(metrics) == 12


def test_candidate_bound_check():
    model.check_candidate_bound([[0, 511, 3, 4], [700, 1000, 1200, 1210]])
    with pytest.raises(model.MetricBoundError):
        model.check_candidate_bound([[0, 512, 3, 4]])
    with pytest.raises(model.MetricBoundError):
        model.check_candidate_bound([[10, 20, 30, 40], [2000, 1400, 1500, 1600]])


def test_bound_check_stops_a_trellis_with_a_violating_metric(monkeypatch):
    original = model.branch_values

    def inflated(*arguments):
        metric, timing, gain = original(*arguments)
        return metric * 8, timing, gain

    monkeypatch.setattr(model, "branch_values", inflated)
    rng = np.random.default_rng(5)
    samples = rng.integers(-128, 128, 200)
    with pytest.raises(model.MetricBoundError):
        model.run_sector(samples, 2, model.Config(target=(20, 30, 20, 10, 0)), 60)


# ==============================================================================
#  Trellis
# ==============================================================================

def test_ideal_target_samples_decode_exactly():
    rng = np.random.default_rng(7)
    target = (26, 37, 29, 12, 3)
    bits = rng.integers(0, 2, 600)
    symbols = 2 * bits - 1
    samples = np.zeros(len(bits), dtype=np.int64)
    for tap, weight in enumerate(target):
        samples[tap:] += weight * symbols[: len(bits) - tap]
    config = model.Config(target=target, phase_shift=4, frequency_shift=7, gain_shift=4)
    first_pair = 10
    words, trace = model.sector_words(samples, first_pair, config, 250)
    decided = written_bits(words)
    assert np.array_equal(decided, bits[2 * first_pair: 2 * first_pair + len(decided)])

    # Off-path survivors move their own tiles' phase, which a tile reads seven
    # pairs late, and the floor of the loop shifts pulls the frequency down, so
    # the decided path's samples stay near, not at, the ideal ones.
    for index, (_, first, second) in enumerate(words):
        pair = first_pair + index
        assert abs(first - samples[2 * pair]) <= 20
        assert abs(second - samples[2 * pair + 1]) <= 20
    best = trace.survivors[np.arange(len(trace.best)), trace.best]
    assert np.max(np.abs(best[:, 1])) < 0.1 * 4096
    assert np.max(np.abs(best[:, 3] - 128)) <= 12


def test_timing_error_is_zero_on_the_true_branch_at_the_ideal_phase():
    # The detector is formed inside the pair, from the source state and the
    # branch digit alone, so with the target's own samples the true branch
    # has no timing error whatever bit came five places earlier.
    target = (26, 37, 29, 12, 3)
    first_exp, second_exp = model.expected_values(target)
    for state in range(model.STATES):
        for digit in range(model.DIGITS):
            first, second = int(first_exp[state, digit]), int(second_exp[state, digit])
            metric, timing, gain_error = model.branch_values(first, second, first, second)
            assert (metric, timing, gain_error) == (0, 0, 0)


def acquire(design, phase, frequency, amplitude):
    """Noiseless sector from a start phase 0.35 sample off, over 1200 pairs."""
    _, taps, delay = design
    channel = waveform.Channel(snr_db=60.0, media_jitter=0.0, clock_jitter=0.0,
                               phase=phase, frequency=frequency, amplitude=amplitude)
    rng = np.random.default_rng(11)
    bits = rng.integers(0, 2, 2600 + 64)
    samples = model.equalize(waveform.adc_samples(bits, channel, rng, 2600), taps)
    first_pair = 20
    words, trace = model.sector_words(samples, first_pair, sector_config(design), 1200)

    decided = written_bits(words)
    written = bits[2 * first_pair - delay: 2 * first_pair - delay + len(decided)]
    pairs = np.arange(800, 1200)
    best = trace.survivors[pairs, trace.best[pairs]]
    wanted = -phase - 2 * (first_pair + pairs) * frequency
    return (int(np.sum(decided[-800:] != written[-800:])), best[:, 1] / 4096.0 - wanted,
            float(np.mean(best[:, 2])), float(np.mean(best[:, 3])))


def test_loops_converge_on_noiseless_waveform(design):
    early = acquire(design, -0.35, 3e-4, 0.9)
    late = acquire(design, 0.35, -3e-4, 1.1)
    for errors, phase_error, _, _ in (early, late):
        assert errors == 0
        assert np.max(np.abs(phase_error)) < 0.25

    # The floor of every loop shift biases the frequency and gain, so the loops
    # are judged by the difference between two offsets.
    expected = 2 * 2 * 3e-4 * 65536
    assert abs((late[2] - early[2]) - expected) < 0.4 * expected
    assert abs(early[3] / late[3] - 1.1 / 0.9) < 0.1


def test_moved_read_point_gives_different_words(design):
    rng = np.random.default_rng(13)
    channel = waveform.Channel(snr_db=24.0, phase=0.2, frequency=1e-4, amplitude=0.9)
    bits = rng.integers(0, 2, 900 + 64)
    samples = model.equalize(waveform.adc_samples(bits, channel, rng, 900), design[1])
    config = sector_config(design)
    reference, _ = model.sector_words(samples, 10, config, 300)
    for points in (model.ReadPoints(phase=6), model.ReadPoints(phase=8),
                   model.ReadPoints(gain=3), model.ReadPoints(gain=5)):
        moved, _ = model.sector_words(samples, 10, config, 300, points)
        assert moved != reference, points


def test_noisy_run_leaves_the_decided_path(design):
    rng = np.random.default_rng(17)
    channel = waveform.Channel(snr_db=13.0)
    bits = rng.integers(0, 2, 1000 + 64)
    samples = model.equalize(waveform.adc_samples(bits, channel, rng, 1000), design[1])
    _, trace = model.sector_words(samples, 10, sector_config(design), 400)
    assert trace.offpath_pairs(400) > 0


# ==============================================================================
#  Waveform
# ==============================================================================

def test_butterworth_has_unity_gain_and_half_power_at_cutoff():
    rate = 64.0
    sections = waveform.butterworth_sections(7, 0.5, rate)
    for frequency, power in ((0.0, 1.0), (0.5, 0.5)):
        z = np.exp(1j * 2 * np.pi * frequency / rate)
        response = 1.0
        for b, a in sections:
            response *= np.polyval(b[::-1], 1 / z) / np.polyval(a[::-1], 1 / z)
        assert abs(abs(response) ** 2 - power) < 1e-6


def test_adc_saturates_in_twos_complement():
    codes = waveform.quantize([-10.0, -2.5, 0.0, 0.04, 2.44, 10.0], 2.5)
    assert list(codes) == [-32, -32, 0, 1, 31, 31]


def test_target_scaling():
    target = waveform.design_target()
    assert target == (26, 37, 29, 12, 3)
    assert sum(abs(tap) for tap in target) < 128


# ==============================================================================
#  Tile vectors
# ==============================================================================

def test_tile_vectors_match_the_pair_model():
    import gen_cases

    name, state, schedule = gen_cases.tile_reset()
    inputs, outputs = gen_cases.tile_vectors(schedule, state)
    assert len(inputs) == len(outputs) == schedule.cycles
    assert outputs[0] == "x"
    assert outputs[121] != "x" and outputs[122] == "0" * 48
    assert all(len(line) == 133 for line in inputs)
    assert all(len(line) == 48 for line in outputs if line != "x")


def test_tile_vectors_catch_a_moved_read_point(monkeypatch):
    import gen_cases

    original = model.run_sector

    def moved(equalized, first_pair, config, pair_count, read_points=model.ReadPoints()):
        return original(equalized, first_pair, config, pair_count, model.ReadPoints(gain=5))

    monkeypatch.setattr(model, "run_sector", moved)
    name, state, schedule = gen_cases.tile_basic()
    with pytest.raises(AssertionError):
        gen_cases.tile_vectors(schedule, state)
