"""Synthetic emitter captures for the model tests and the testbench cases."""

import numpy as np

from caf_model import CAPTURE_LENGTH, join_word

UNIT = 2.0 ** -32


def chip_waveform(times, chips, chip_length, edge):
    """BPSK chip sequence with raised-cosine edges of total width 2 * edge samples."""
    position = times / chip_length
    index = np.floor(position).astype(int)
    offset = (position - index) * chip_length
    current = chips[index % len(chips)]
    following = chips[(index + 1) % len(chips)]
    preceding = chips[(index - 1) % len(chips)]
    value = current.astype(float)

    # Each edge ramps over [-edge, +edge] around the chip boundary.
    late = offset > chip_length - edge
    ramp = 0.5 * (1 - np.cos(np.pi * (offset[late] - (chip_length - edge)) / (2 * edge)))
    value[late] = current[late] + (following[late] - current[late]) * ramp
    early = offset < edge
    ramp = 0.5 * (1 + np.cos(np.pi * (offset[early] + edge) / (2 * edge)))
    value[early] = current[early] + (preceding[early] - current[early]) * ramp
    return value


def quantize(signal):
    in_phase = np.clip(np.round(signal.real), -32768, 32767).astype(int)
    quadrature = np.clip(np.round(signal.imag), -32768, 32767).astype(int)
    return [join_word(int(i), int(q)) for i, q in zip(in_phase, quadrature)]


def emitter_captures(seed, amplitude_a, amplitude_b, delay=0.0, delay_rate=0, delay_accel=0,
                     doppler_offset=0.0, doppler_rate=0, noise=0.02, chip_length=4.7,
                     edge=1.0, carrier=0.013):
    """Return capture words (A, B) of one BPSK emitter seen by both sensors.

    delay is in samples, delay_rate and delay_accel in 2^-32 sample per sample (squared),
    doppler_offset in cycles per sample and doppler_rate in 2^-32 cycle per sample squared,
    so that the search command with the same delay, rate, acceleration and Doppler rate
    aligns B with A and leaves a tone at doppler_offset in the product.
    """
    rng = np.random.default_rng(seed)
    chips = rng.choice([-1, 1], size=512)
    samples = np.arange(CAPTURE_LENGTH, dtype=float)

    def hypothesis_delay(n):
        return delay + delay_rate * UNIT * n + delay_accel * UNIT * n * (n - 1) / 2

    # B sample m holds the emitter at the output time u with u + d(u) = m.
    emitter_time = samples.copy()
    for _ in range(6):
        emitter_time = samples - hypothesis_delay(emitter_time)

    phase_a = rng.uniform(0, 2 * np.pi)
    phase_b = rng.uniform(0, 2 * np.pi)
    emitter_a = chip_waveform(samples, chips, chip_length, edge) \
        * np.exp(2j * np.pi * carrier * samples)
    emitter_b = chip_waveform(emitter_time, chips, chip_length, edge) \
        * np.exp(2j * np.pi * carrier * emitter_time)
    doppler_phase = doppler_offset * emitter_time \
        + doppler_rate * UNIT * emitter_time * (emitter_time - 1) / 2

    signal_a = amplitude_a * emitter_a * np.exp(1j * phase_a)
    signal_b = amplitude_b * emitter_b * np.exp(1j * phase_b - 2j * np.pi * doppler_phase)
    for signal, amplitude in ((signal_a, amplitude_a), (signal_b, amplitude_b)):
        sigma = noise * amplitude + 1.0
        signal += sigma * (rng.standard_normal(CAPTURE_LENGTH)
                           + 1j * rng.standard_normal(CAPTURE_LENGTH))
    return quantize(signal_a), quantize(signal_b)


def tone_capture(amplitude, frequency, phase=0.0):
    samples = np.arange(CAPTURE_LENGTH, dtype=float)
    return quantize(amplitude * np.exp(1j * (2 * np.pi * frequency * samples + phase)))
