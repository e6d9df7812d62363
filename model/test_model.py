"""Self-checks of the reference model against float references."""

import os
import sys

import numpy as np
import pytest

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(HERE)
sys.path.insert(0, HERE)
sys.path.insert(0, os.path.join(ROOT, "scripts"))

import caf_model  # noqa: E402
import gen_cases  # noqa: E402
from caf_model import (Arm, Block, Search, delay_positions, farrow, fft, hypothesis,  # noqa: E402
                       join_word, rate_search, sine_cosine, split_word, taps)
from signals import emitter_captures, tone_capture  # noqa: E402

UNIT = 2 ** 32


def complex_words(words):
    parts = np.array([split_word(word) for word in words], dtype=float)
    return parts[:, 0] + 1j * parts[:, 1]


# Table and accumulator

def test_sine_table_follows_float():
    """Seen to fail with the table read one index late (t + 1)."""
    for index in range(1024):
        sine, cosine = sine_cosine(index)
        angle = 2 * np.pi * index / 1024
        assert abs(sine - 32767 * np.sin(angle)) <= 0.5
        assert abs(cosine - 32767 * np.cos(angle)) <= 0.5


@pytest.mark.parametrize("delay, rate, accel", [
    (int(7.3 * UNIT), int(2e-4 * UNIT), 0),
    (int(-2.4 * UNIT), int(4e-3 * UNIT), 0),
    (int(12.6 * UNIT), int(-3e-4 * UNIT), 8590),
    (int(-1030.75 * UNIT), int(0.4 * UNIT), -2000),
])
def test_delay_positions_follow_closed_form(delay, rate, accel):
    """Seen to fail with the acceleration given to the model one unit high."""
    for n, (k, mu) in enumerate(delay_positions(delay, rate, accel)):
        exact = delay + n * UNIT + rate * n + accel * n * (n - 1) // 2
        exact = (exact + 2 ** 43) % 2 ** 44 - 2 ** 43
        assert k * 2 ** 16 + mu == exact >> 16


def test_delay_wraps_past_integer_limit():
    """Seen to fail with the delay given as 2045.5 samples."""
    positions = delay_positions(int(2046.5 * UNIT), 0, 0)
    assert [k for k, _ in positions[:4]] == [2046, 2047, -2048, -2047]


# Farrow interpolator

@pytest.mark.parametrize("frequency, delay, rate", [
    (0.013, 10.37, 1e-3),
    (0.031, -3.81, -2e-3),
    (0.052, 100.5, 0.0),
])
def test_farrow_follows_tone(frequency, delay, rate):
    """Seen to fail with mu reversed (65535 - mu) for the first case."""
    amplitude = 20000
    capture = tone_capture(amplitude, frequency, 0.4)
    values = complex_words(capture)

    # Cubic Lagrange error bound for a tone, at mu = 1/2
    lagrange_bound = amplitude * (2 * np.pi * frequency) ** 4 * 0.75 * 0.75 / 24
    checked = 0
    for n, (k, mu) in enumerate(delay_positions(int(delay * UNIT), int(rate * UNIT), 0)):
        if not 1 <= k <= 1021:
            continue
        y_i, y_q = farrow(taps(capture, k), mu)
        coefficients = np.polyfit([-1, 0, 1, 2], values[k - 1:k + 3], 3)
        interpolated = np.polyval(coefficients, mu / 65536)
        assert abs(y_i - interpolated.real) <= 2.0 and abs(y_q - interpolated.imag) <= 2.0
        exact = amplitude * np.exp(1j * (2 * np.pi * frequency * (k + mu / 65536) + 0.4))
        assert abs(complex(y_i, y_q) - exact) <= 3.0 + lagrange_bound
        checked += 1
    assert checked > 750


def test_farrow_reproduces_taps_at_zero_fraction():
    """Seen to fail with the tap word placed at x_1 instead of x_0."""
    rng = np.random.default_rng(3)
    for value in rng.integers(-16000, 16000, 200):
        word = join_word(int(value), int(-value))
        assert farrow([0, word, 0, 0], 0) == (value, -value)

    # 6 x 10923 is 65538, so the gain is slightly above one and 16384 comes out one high.
    assert farrow([0, join_word(16384, -16384), 0, 0], 0) == (16385, -16384)


# FFT

def fft_inputs():
    rng = np.random.default_rng(5)
    n = np.arange(1024)
    tone = 30000 * np.exp(2j * np.pi * 37.3 * n / 1024)
    zoom = np.r_[3000 * np.exp(2j * np.pi * 0.01 * n[:128]), np.zeros(896)]
    return {
        "full-scale noise": rng.integers(-32768, 32768, 1024) + 1j * rng.integers(-32768, 32768, 1024),
        "tone": np.round(tone),
        "small noise": rng.integers(-20, 21, 1024) + 1j * rng.integers(-20, 21, 1024),
        "zero padded": np.round(zoom),
    }


@pytest.mark.parametrize("name", list(fft_inputs()))
def test_fft_matches_numpy(name):
    """Seen to fail with the reference given the input in reverse order."""
    signal = fft_inputs()[name]
    spectrum = fft(list(zip(signal.real.astype(int).tolist(), signal.imag.astype(int).tolist())))
    scale = 2.0 ** spectrum.exponent
    result = (np.array(spectrum.real) + 1j * np.array(spectrum.imag)) * scale
    error = np.abs(result - np.fft.fft(signal))

    # Rounding in ten stages without a shift grows to about 9 LSB rms, so the bounds sit above it.
    assert np.sqrt(np.mean(error ** 2)) <= 16 * scale
    assert error.max() <= 64 * scale


def test_fft_exponent_follows_headroom():
    """Seen to fail with the impulse raised from 8192 to 16384 in the third case."""
    impulse = [(0, 0)] * 1024
    impulse[3] = (32767, 0)
    assert fft(impulse).shifts == [2, 1, 0, 0, 0, 0, 0, 0, 0, 0]
    assert fft([(8191, -8192)] + [(0, 0)] * 1023).shifts[0] == 0
    assert fft([(8192, 0)] + [(0, 0)] * 1023).shifts[0] == 1


# Hypothesis

def test_peak_of_delayed_shifted_tone():
    """Seen to fail with the capture made at 0.1011 cycles per sample."""
    offset = 0.1001
    capture_a, capture_b = emitter_captures(7, 20000, 20000, delay=6.25, delay_rate=int(1e-4 * UNIT),
                                            doppler_offset=offset, noise=0.02)
    result = hypothesis(capture_a, capture_b, int(6.25 * UNIT), int(1e-4 * UNIT), 0, 0)
    assert result.coarse_peak == round(offset * 1024)
    assert abs(result.peaks[0].frequency - offset * 8192) <= 1.0

    misaligned = hypothesis(capture_a, capture_b, int(14.25 * UNIT), int(1e-4 * UNIT), 0, 0)
    assert misaligned.score * 10 < result.score


def test_zoom_frequency_of_negative_offset():
    """Seen to fail with the offset given as +0.00035 cycles per sample."""
    offset = -0.00035
    capture_a, capture_b = emitter_captures(31, 20000, 20000, delay=1.5, doppler_offset=offset)
    result = hypothesis(capture_a, capture_b, int(1.5 * UNIT), 0, 0, 0)
    assert result.peaks[0].frequency == round(offset * 8192) % 8192


# Rate search

@pytest.mark.parametrize("true_step", [3, -2, 0])
def test_search_reaches_true_rate(true_step):
    """Seen to fail with the capture made one step above the true step."""
    centre, step = 40000, 4096
    delay, rate = int(4.4 * UNIT), int(-2e-4 * UNIT)
    capture_a, capture_b = emitter_captures(17, 15000, 12000, delay=4.4, delay_rate=rate,
                                            doppler_offset=0.0771,
                                            doppler_rate=centre + true_step * step + 200)
    search = Search(0x42, delay, rate, 0, centre, step, 0, 5)
    best, steps = rate_search(capture_a, capture_b, search)
    assert best == true_step
    assert abs(steps[best].peaks[0].frequency - 0.0771 * 8192) <= 2.0


def scripted_search(scores, max_steps, monkeypatch):
    """Run the controller on a table of scores per step and return (best, steps run)."""
    order = []

    def fake_hypothesis(capture_a, capture_b, delay, delay_rate, accel, doppler):
        step = caf_model.signed(doppler, 32)
        order.append(step)
        peak = caf_model.Peak(0, 0, scores.get(step, 0))
        return caf_model.HypothesisResult(doppler, accel, 0, 0, 0, [peak] * 4)

    monkeypatch.setattr(caf_model, "hypothesis", fake_hypothesis)
    best, _ = rate_search(None, None, Search(1, 0, 0, 0, 0, 1, 0, max_steps))
    return best, order


@pytest.mark.parametrize("scores, max_steps, best, order", [
    ({0: 5}, 0, 0, [0]),
    ({0: 5, 1: 4, -1: 4}, 3, 0, [0, 1, -1]),
    ({0: 5, 1: 6, -1: 6, 2: 6}, 3, 1, [0, 1, -1, 2]),
    ({0: 5, 1: 4, -1: 6, -2: 7, -3: 8}, 3, -3, [0, 1, -1, -2, -3]),
    ({0: 5, 1: 6, -1: 4, 2: 7, 3: 5}, 9, 2, [0, 1, -1, 2, 3]),
    ({0: 5, 1: 6, -1: 4}, 1, 1, [0, 1, -1]),
])
def test_search_order(scores, max_steps, best, order, monkeypatch):
    """Seen to fail with the scores of steps +1 and -1 swapped in every table."""
    assert scripted_search(scores, max_steps, monkeypatch) == (best, order)


# Records and commands

def test_record_fields():
    """Seen to fail with the search tag given as 0xA4."""
    capture_a, capture_b = emitter_captures(9, 10000, 10000, delay=-2.5, doppler_offset=0.05)
    search = Search(0xA5, int(-2.5 * UNIT), 0, 0, -4096, 4096, 0, 1)
    block = Block()
    block.arm(Arm(capture_a, capture_b))
    words = block.search(search)
    result = block.results[0]
    header = words[0]
    assert header >> 63 == 1
    assert (header >> 60) & 7 == 0
    assert (header >> 52) & 0xFF == 0xA5
    assert caf_model.signed(header >> 44, 8) == result.best_step
    assert caf_model.signed(header >> 32, 12) == -3
    assert header & 0xFFFFFFFF == caf_model.wrap(-4096 + 4096 * result.best_step, 32)
    for rank, word in enumerate(words[1:]):
        peak = result.best.peaks[rank]
        assert word >> 63 == 0
        assert (word >> 61) & 3 == rank
        assert (word >> 56) & 31 == result.best.exponent
        assert (word >> 45) & 0x7FF == 0
        assert (word >> 32) & 0x1FFF == peak.frequency
        assert word & 0xFFFFFFFF == peak.magnitude


def test_record_holds_best_not_last():
    """Seen to fail with the capture made one step below the centre rate."""
    centre, step = -12000, 4096
    capture_a, capture_b = emitter_captures(23, 8000, 8000, delay=3.3, doppler_offset=-0.02,
                                            doppler_rate=centre)
    block = Block()
    block.arm(Arm(capture_a, capture_b))
    words = block.search(Search(0x10, int(3.3 * UNIT), 0, 0, centre, step, 0, 4))
    result = block.results[0]
    assert list(result.steps) == [0, 1, -1]
    assert result.best_step == 0
    centre_result = hypothesis(capture_a, capture_b, int(3.3 * UNIT), 0, 0, centre)
    assert [word & 0xFFFFFFFF for word in words[1:]] == \
        [peak.magnitude for peak in centre_result.peaks]
    assert words[1:] != [caf_model.peak_word(rank, result.steps[-1].exponent, peak.frequency,
                                             peak.magnitude)
                         for rank, peak in enumerate(result.steps[-1].peaks)]


def test_error_record_before_and_after_abort():
    """Seen to fail with the aborted arm given all 1,024 pairs."""
    capture_a, capture_b = emitter_captures(9, 10000, 10000)
    search = Search(0x3C, int(5.5 * UNIT), 0, 0, 0x12345678, 4096, 0, 2)
    block = Block()
    expected = [0x9_3C_00_005_12345678, 0, 1 << 61, 2 << 61, 3 << 61]
    assert block.search(search) == expected
    block.arm(Arm(capture_a, capture_b, 1023))
    assert block.search(search) == expected
    assert block.hypotheses == 0


def test_register_round_trip():
    """Seen to fail with a delay of -2049 samples, outside the integer field."""
    search = Search(0xFE, int(-1234.567 * UNIT), -5, 7, -9, 11, -13, 127)
    assert Search.from_registers(search.registers()) == search


def test_cases_are_current():
    """Seen to fail with one expected word of a case file changed by one bit."""
    for path, text in gen_cases.case_files().items():
        with open(os.path.join(gen_cases.CASES, path)) as handle:
            assert handle.read() == text, path


@pytest.mark.parametrize("scenario", [build.__name__ for build in gen_cases.SCENARIOS])
def test_case_files_replay(scenario):
    """Seen to fail with the capture files of A and B swapped."""
    folder = os.path.join(gen_cases.CASES, scenario)
    commands = caf_model.read_hex(os.path.join(folder, "commands.hex"))
    block = Block()
    words = []
    for start in range(0, len(commands), 12):
        record = commands[start:start + 12]
        if record[0] == 0:
            break
        if record[0] == 2:
            capture_a = caf_model.read_hex(os.path.join(folder, "capture%d_a.hex" % record[1]))
            capture_b = caf_model.read_hex(os.path.join(folder, "capture%d_b.hex" % record[1]))
            block.arm(Arm(capture_a, capture_b, record[2]))
            continue
        assert record[0] == 1
        before = block.hypotheses
        words += block.search(Search.from_registers(record[1:10]))
        assert block.hypotheses - before == record[10]
    assert words == caf_model.read_hex(os.path.join(folder, "expected.hex"))
