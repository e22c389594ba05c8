"""Self-test of the reference model."""

import math

import numpy as np
import pytest

import fft_model as model
import gen_cases

WIDTHS = [17, 18, 19, 20]
FULL = 32767
ORDER = np.array([model.bitrev(p, 8) for p in range(model.FRAME)])


def clip16(values):
    return np.clip(np.rint(values), -32768, 32767).astype(np.int64)


def random_frames(count, seed):
    rng = np.random.default_rng(seed)
    uniform = rng.integers(-32768, 32768, size=(2, count, model.FRAME))
    gaussian = clip16(rng.normal(0, 3000, size=(2, count, model.FRAME)))
    return np.concatenate([uniform[0], gaussian[0]]), np.concatenate([uniform[1], gaussian[1]])


def corner_frames():
    frames = np.array(gen_cases.corner_frames())
    return frames.real.astype(np.int64), frames.imag.astype(np.int64)


def error_bound():
    # eight butterfly roundings and three rotation roundings of half an LSB per
    # component, plus the coefficient error of three rotations
    return 11 * math.sqrt(0.5) + 3 * 0.5


def fft_error(width, i, q, eco_a=False):
    lane = model.Lane(width, eco_a)
    word = lane.transform(i, q)
    scale = 2 ** (width - 17)
    expected = np.fft.fft((i + 1j * q) * scale, axis=-1) / model.FRAME
    return np.abs(word.re + 1j * word.im - expected[..., ORDER]).max(), lane.checks


@pytest.mark.parametrize("width", WIDTHS)
def test_pipeline_equals_fft(width):
    i, q = random_frames(32, seed=width)
    error, checks = fft_error(width, i, q)
    assert error <= error_bound()
    assert not checks.failures


@pytest.mark.parametrize("width", WIDTHS)
def test_corners_fit_and_predict(width):
    i, q = corner_frames()
    error, checks = fft_error(width, i, q)
    assert error <= error_bound()
    assert not checks.failures


def test_every_checker_runs():
    i, q = random_frames(4, seed=7)
    top = model.Top()
    lanes_i = i[:4].reshape(1, 4, model.FRAME).repeat(4, axis=0)
    lanes_q = q[:4].reshape(1, 4, model.FRAME).repeat(4, axis=0)
    power, power_res = top.integrate(lanes_i, lanes_q)
    top.cfar(power, power_res, model.DEFAULT_CONFIG)
    names = " ".join(top.checks.counts)
    for part in ("BF1", "BF8", "W16 after BF2", "W256 after BF4", "W16 after BF6",
                 "power square", "capture", "integration", "CFAR threshold"):
        assert part in names
    assert not top.checks.failures


def test_input_without_guard_bit_overflows():
    # a full-width input at W = 17 stands for a 16-bit input at W = 16
    class Unguarded(model.Lane):
        def enter(self, i, q, i_res=None, q_res=None):
            return model.Word(i, q, i % 3, q % 3)

    chirps = np.arange(model.FRAME)
    samples = np.where(chirps < 128, 65535, -65536)
    with pytest.raises(OverflowError, match="BF1"):
        Unguarded(17).transform(samples, samples)


def test_input_residue_convention():
    lane = model.Lane()
    samples = np.arange(-32768, 32768, 97)
    lane.enter(samples, -samples - 1, samples % 3, (-samples - 1) % 3)
    assert (-1) % 3 == 2 and (-2) % 3 == 1


def test_wrong_input_residue_flags():
    lane = model.Lane()
    samples = np.array([-5, 7])
    with pytest.raises(model.ResidueError):
        lane.enter(samples, samples, (samples + 1) % 3, samples % 3)
    with pytest.raises(model.ResidueError):
        lane.enter(samples, samples, samples % 3, np.array([3, 3]))


def test_corrupted_twiddle_flags():
    cos_table, sin_table = model.twiddle_table(18)
    cos_table[5] += 1
    lane = model.Lane(18, table=(cos_table, sin_table))
    i, q = random_frames(2, seed=3)
    with pytest.raises(model.ResidueError, match="W256 after BF4 product"):
        lane.transform(i, q)


def test_table_values():
    cos_table, sin_table = model.twiddle_table(18)
    assert cos_table[0] == 131071 and sin_table[0] == 0
    assert cos_table[32] == sin_table[32] == 92682
    assert cos_table[16] == 121095 and sin_table[16] == 50159


def test_cfar_window_and_threshold():
    top = model.Top()
    power = np.full(model.FRAME, 100, dtype=np.int64)
    power[255] = 2200
    hits = top.cfar(power, power % 3, (2, 1, 0x16))
    assert hits == []
    power[255] += 1
    assert top.cfar(power, power % 3, (2, 1, 0x16)) == [255]
    assert top.cfar(power, power % 3, (0, 0, 0)) == list(range(model.FRAME))


def test_cfar_eco_b_uses_larger_side():
    top = model.Top(eco_b=True)
    power = np.full(model.FRAME, 10, dtype=np.int64)
    power[90:97] = 40
    power[100] = 580
    assert 100 not in top.cfar(power, power % 3, (2, 1, 0x20))
    power[100] = 581
    assert 100 in top.cfar(power, power % 3, (2, 1, 0x20))
    assert 100 not in model.Top().cfar(power, power % 3, (2, 1, 0x20))


def test_detection_word():
    word = model.detection_word(1023, 255, (1 << 44) - 1)
    fields = model.split_detection(word)
    assert fields == {"range": 1023, "bin": 255, "power": (1 << 44) - 1,
                      "residue": ((1 << 62) - 1) % 3}
    assert fields["residue"] != 3


def test_target_is_detected_in_its_bin():
    rng = np.random.default_rng(11)
    chirps = np.arange(model.FRAME)
    shape = (model.LANES, model.PASSES, model.FRAME)
    noise = rng.normal(0, 200, size=shape) + 1j * rng.normal(0, 200, size=shape)
    phases = np.exp(2j * math.pi * rng.random(size=shape[:2] + (1,)))
    signal = noise + 4000 * phases * np.exp(2j * math.pi * 77 * chirps / model.FRAME)
    words = model.Top().range_bin(clip16(signal.real), clip16(signal.imag), model.DEFAULT_CONFIG, 5)
    bins = [model.split_detection(word)["bin"] for word in words]
    assert 77 in bins
    assert all(model.split_detection(word)["range"] == 5 for word in words)


def test_eco_a_rounds_half_to_even():
    i, q = random_frames(16, seed=21)
    base = model.Lane(18).transform(i, q)
    changed_lane = model.Lane(18, eco_a=True)
    changed = changed_lane.transform(i, q)
    assert not changed_lane.checks.failures
    assert np.any(base.re != changed.re)
    error, _ = fft_error(18, i, q, eco_a=True)
    assert error <= error_bound()
    value = np.array([1, 3, -1, -3, 5])
    result, _ = model.round_bits(value, value % 3, 1, model.Checks(), "probe", half_even=True)
    assert list(result) == [0, 2, 0, -2, 2]


def test_revision_b0_removes_zero_doppler_bias():
    # a constant under white noise, where round half up leaves a quarter LSB in bin 0 per butterfly
    rng = np.random.default_rng(31)
    i = clip16(4000 + rng.normal(0, 1500, size=(256, model.FRAME)))
    q = clip16(rng.normal(0, 1500, size=(256, model.FRAME)))
    exact = (i + 1j * q).sum(axis=-1) / model.FRAME
    bias = {}
    for revision in ("A0", "B0"):
        top = model.revision_top(revision)
        word = top.lane.transform(i, q)
        bias[revision] = np.mean(word.re[:, 0] + 1j * word.im[:, 0] - exact)
        assert not top.checks.failures
    assert abs(bias["A0"] - (2 + 2j)) < 0.3
    assert abs(bias["B0"]) < 0.15
