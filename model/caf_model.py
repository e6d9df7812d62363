"""Bit-accurate reference model of the Hongze-CAF cross-ambiguity block."""

import math
from dataclasses import dataclass, field

CAPTURE_LENGTH = 1024
FFT_LENGTH = 1024
FFT_STAGES = 10
ZOOM_LENGTH = 128
DECIMATION = 8
ZOOM_FREQUENCIES = 8192
PEAKS = 4

STATUS_DONE = 0
STATUS_CAPTURE_NOT_COMPLETE = 1


# Integer helpers

def wrap(value, bits):
    return value & ((1 << bits) - 1)


def signed(value, bits):
    value = wrap(value, bits)
    if value >> (bits - 1):
        return value - (1 << bits)
    return value


def sat16(value):
    return max(-32768, min(32767, value))


def split_word(word):
    return signed(word >> 16, 16), signed(word, 16)


def join_word(in_phase, quadrature):
    return (wrap(in_phase, 16) << 16) | wrap(quadrature, 16)


def bit_reverse(value, bits=10):
    result = 0
    for _ in range(bits):
        result = (result << 1) | (value & 1)
        value >>= 1
    return result


# Quarter-wave table

QUARTER_WAVE = [math.floor(32767 * math.sin(2 * math.pi * m / 1024) + 0.5) for m in range(257)]


def sine_cosine(index):
    """Return (SIN(t), COS(t)) for a 10-bit table index t."""
    quadrant, m = index >> 8, index & 255
    if quadrant == 0:
        return QUARTER_WAVE[m], QUARTER_WAVE[256 - m]
    if quadrant == 1:
        return QUARTER_WAVE[256 - m], -QUARTER_WAVE[m]
    if quadrant == 2:
        return -QUARTER_WAVE[m], -QUARTER_WAVE[256 - m]
    return -QUARTER_WAVE[256 - m], QUARTER_WAVE[m]


# Delay accumulator and taps

def delay_positions(delay, delay_rate, accel):
    """Return (k[n], mu[n]) for n = 0 to 1023."""
    position = wrap(delay, 44)
    rate = wrap(delay_rate, 32)
    positions = []
    for _ in range(CAPTURE_LENGTH):
        positions.append((signed(position >> 32, 12), (position >> 16) & 0xFFFF))
        position = wrap(position + (1 << 32) + signed(rate, 32), 44)
        rate = wrap(rate + accel, 32)
    return positions


def taps(capture_b, k):
    """Return the words B[k-1], B[k], B[k+1], B[k+2], with 0 outside the capture."""
    return [capture_b[k + j] if 0 <= k + j < CAPTURE_LENGTH else 0 for j in (-1, 0, 1, 2)]


# Farrow interpolator

def farrow_part(x_minus1, x_0, x_1, x_2, mu):
    d3 = -x_minus1 + 3 * x_0 - 3 * x_1 + x_2
    d2 = 3 * x_minus1 - 6 * x_0 + 3 * x_1
    d1 = -2 * x_minus1 - 3 * x_0 + 6 * x_1 - x_2
    d0 = 6 * x_0
    h2 = d2 + ((d3 * mu) >> 16)
    h1 = d1 + ((h2 * mu) >> 16)
    h0 = d0 + ((h1 * mu) >> 16)
    return sat16((h0 * 10923 + (1 << 15)) >> 16)


def farrow(tap_words, mu):
    parts = [split_word(word) for word in tap_words]
    in_phase = farrow_part(*(part[0] for part in parts), mu)
    quadrature = farrow_part(*(part[1] for part in parts), mu)
    return in_phase, quadrature


# NCO

def nco_indices(start_frequency, doppler):
    """Return the table index t = theta[n][31:22] for n = 0 to 1023."""
    theta = 0
    frequency = wrap(start_frequency, 32)
    indices = []
    for _ in range(CAPTURE_LENGTH):
        indices.append(theta >> 22)
        theta = wrap(theta + frequency, 32)
        frequency = wrap(frequency + doppler, 32)
    return indices


# Rotation and product

def rotate(sample, index):
    b_i, b_q = sample
    sine, cosine = sine_cosine(index)
    rotated_i = sat16((b_i * cosine - b_q * sine + (1 << 14)) >> 15)
    rotated_q = sat16((b_i * sine + b_q * cosine + (1 << 14)) >> 15)
    return rotated_i, rotated_q


def product(sample_a, sample_b):
    """A times the conjugate of B''."""
    a_i, a_q = sample_a
    b_i, b_q = sample_b
    product_i = sat16((a_i * b_i + a_q * b_q + (1 << 15)) >> 16)
    product_q = sat16((a_q * b_i - a_i * b_q + (1 << 15)) >> 16)
    return product_i, product_q


def product_pass(capture_a, capture_b, delay, delay_rate, accel, doppler, start_frequency=0):
    """Return the 1,024 products P[n] of one pass as (I, Q) pairs."""
    positions = delay_positions(delay, delay_rate, accel)
    indices = nco_indices(start_frequency, doppler)
    products = []
    for n in range(CAPTURE_LENGTH):
        k, mu = positions[n]
        resampled = farrow(taps(capture_b, k), mu)
        rotated = rotate(resampled, indices[n])
        products.append(product(split_word(capture_a[n]), rotated))
    return products


# Decimator

def decimate(products):
    """Return Z[m] for m = 0 to 127 as (I, Q) pairs."""
    zoom = []
    for m in range(ZOOM_LENGTH):
        group = products[DECIMATION * m:DECIMATION * (m + 1)]
        sum_i = sum(sample[0] for sample in group)
        sum_q = sum(sample[1] for sample in group)
        zoom.append((sat16((sum_i + 4) >> 3), sat16((sum_q + 4) >> 3)))
    return zoom


# FFT with block floating point

def headroom(real, imag):
    word = 0
    for value in real:
        word |= (value ^ (value >> 15)) & 0xFFFF
    for value in imag:
        word |= (value ^ (value >> 15)) & 0xFFFF
    return word


def stage_shift(headroom_word):
    if headroom_word & 0x4000:
        return 2
    if headroom_word & 0x2000:
        return 1
    return 0


def round_shift(value, shift):
    if shift == 0:
        return value
    return (value + (1 << (shift - 1))) >> shift


@dataclass
class Spectrum:
    """FFT output in natural bin order, with the block exponent and stage shifts."""
    real: list
    imag: list
    exponent: int
    shifts: list


def fft(samples, trace=None):
    """Transform 1,024 (I, Q) pairs in place with the specified DIF stage order.

    A list given as trace receives the words in address order after each stage.
    """
    real = [sample[0] for sample in samples]
    imag = [sample[1] for sample in samples]
    shifts = []

    for stage in range(FFT_STAGES):
        span = 1 << (FFT_STAGES - 1 - stage)
        shift = stage_shift(headroom(real, imag))
        shifts.append(shift)
        for a in range(FFT_LENGTH):
            if a & span:
                continue
            b = a + span
            sine, cosine = sine_cosine((a % span) << stage)
            twiddle_i, twiddle_q = cosine, -sine
            a_i, a_q = round_shift(real[a], shift), round_shift(imag[a], shift)
            b_i, b_q = round_shift(real[b], shift), round_shift(imag[b], shift)
            difference_i, difference_q = a_i - b_i, a_q - b_q
            real[a], imag[a] = a_i + b_i, a_q + b_q
            real[b] = (difference_i * twiddle_i - difference_q * twiddle_q + (1 << 14)) >> 15
            imag[b] = (difference_i * twiddle_q + difference_q * twiddle_i + (1 << 14)) >> 15
        if trace is not None:
            trace.append(list(zip(real, imag)))

    natural_real = [real[bit_reverse(k)] for k in range(FFT_LENGTH)]
    natural_imag = [imag[bit_reverse(k)] for k in range(FFT_LENGTH)]
    return Spectrum(natural_real, natural_imag, sum(shifts), shifts)


# Peak unit

def magnitudes(spectrum):
    return [i * i + q * q for i, q in zip(spectrum.real, spectrum.imag)]


def rank_bins(magnitude, count):
    """First `count` bins, larger magnitude first, lower bin first on a tie."""
    return sorted(range(len(magnitude)), key=lambda k: (-magnitude[k], k))[:count]


def zoom_frequency(coarse_peak, zoom_bin):
    offset = zoom_bin if zoom_bin < 512 else zoom_bin - 1024
    return (DECIMATION * coarse_peak + offset) % ZOOM_FREQUENCIES


# One hypothesis

@dataclass
class Peak:
    bin: int
    frequency: int
    magnitude: int


@dataclass
class HypothesisResult:
    doppler: int
    accel: int
    coarse_peak: int
    coarse_exponent: int
    exponent: int
    peaks: list

    @property
    def score(self):
        return self.peaks[0].magnitude << (2 * self.exponent)


def hypothesis(capture_a, capture_b, delay, delay_rate, accel, doppler):
    """Coarse pass, coarse FFT, zoom pass, zoom FFT and peak ranking for one hypothesis."""
    coarse = fft(product_pass(capture_a, capture_b, delay, delay_rate, accel, doppler))
    coarse_peak = rank_bins(magnitudes(coarse), 1)[0]

    zoom_products = product_pass(capture_a, capture_b, delay, delay_rate, accel, doppler,
                                 start_frequency=coarse_peak << 22)
    zoom_input = decimate(zoom_products) + [(0, 0)] * (FFT_LENGTH - ZOOM_LENGTH)
    zoom = fft(zoom_input)
    zoom_magnitude = magnitudes(zoom)
    peaks = [Peak(j, zoom_frequency(coarse_peak, j), zoom_magnitude[j])
             for j in rank_bins(zoom_magnitude, PEAKS)]

    return HypothesisResult(wrap(doppler, 32), wrap(accel, 32), coarse_peak,
                            coarse.exponent, zoom.exponent, peaks)


# Search command

@dataclass
class Search:
    """One search command, with the fields in their register widths."""
    tag: int
    delay: int
    delay_rate: int = 0
    delay_accel: int = 0
    doppler_rate: int = 0
    doppler_step: int = 0
    accel_step: int = 0
    max_steps: int = 0

    def accel(self, step):
        return wrap(self.delay_accel + step * self.accel_step, 32)

    def doppler(self, step):
        return wrap(self.doppler_rate + step * self.doppler_step, 32)

    @property
    def delay_integer(self):
        return signed(wrap(self.delay, 44) >> 32, 12)

    def registers(self):
        """Register values from TAG to MAX_STEPS, in address order."""
        delay = wrap(self.delay, 44)
        return [
            wrap(self.tag, 8),
            delay & 0xFFFFFFFF,
            delay >> 32,
            wrap(self.delay_rate, 32),
            wrap(self.delay_accel, 32),
            wrap(self.doppler_rate, 32),
            wrap(self.doppler_step, 32),
            wrap(self.accel_step, 32),
            wrap(self.max_steps, 7),
        ]

    @classmethod
    def from_registers(cls, values):
        tag, delay_fraction, delay_integer, rate, accel, doppler, doppler_step, accel_step, \
            max_steps = values
        delay = signed(((delay_integer & 0xFFF) << 32) | delay_fraction, 44)
        return cls(tag & 0xFF, delay, signed(rate, 32), signed(accel, 32), signed(doppler, 32),
                   signed(doppler_step, 32), signed(accel_step, 32), max_steps & 0x7F)


@dataclass
class Arm:
    """An arm command with the words that the sample ports deliver."""
    capture_a: list
    capture_b: list
    pairs: int = CAPTURE_LENGTH


# Rate search

@dataclass
class SearchResult:
    search: Search
    status: int
    best_step: int = 0
    best: HypothesisResult = None
    steps: list = field(default_factory=list)
    words: list = field(default_factory=list)


def rate_search(capture_a, capture_b, search):
    """Run the hill-climb over the step index and return the best hypothesis."""
    results = {}

    def run(step):
        results[step] = hypothesis(capture_a, capture_b, search.delay, search.delay_rate,
                                   search.accel(step), search.doppler(step))
        return results[step].score

    best = 0
    best_score = run(0)
    if search.max_steps >= 1:
        for step in (1, -1):
            score = run(step)
            if score > best_score:
                best, best_score = step, score

    if best != 0:
        direction = 1 if best > 0 else -1
        step = best + direction
        while abs(step) <= search.max_steps:
            score = run(step)
            if score <= best_score:
                break
            best, best_score = step, score
            step += direction

    return best, results


# Record words

def header_word(status, tag, step, delay_integer, doppler):
    return ((1 << 63) | (status << 60) | (wrap(tag, 8) << 52) | (wrap(step, 8) << 44)
            | (wrap(delay_integer, 12) << 32) | wrap(doppler, 32))


def peak_word(rank, exponent, frequency, magnitude):
    return (rank << 61) | (exponent << 56) | (frequency << 32) | magnitude


def record_words(search, best_step, best):
    words = [header_word(STATUS_DONE, search.tag, best_step, search.delay_integer,
                         search.doppler(best_step))]
    for rank, peak in enumerate(best.peaks):
        words.append(peak_word(rank, best.exponent, peak.frequency, peak.magnitude))
    return words


def error_record_words(search):
    words = [header_word(STATUS_CAPTURE_NOT_COMPLETE, search.tag, 0, search.delay_integer,
                         search.doppler_rate)]
    for rank in range(PEAKS):
        words.append(peak_word(rank, 0, 0, 0))
    return words


# Block

class Block:
    """Takes arm and search commands in order and returns the result words."""

    def __init__(self):
        self.capture_a = [0] * CAPTURE_LENGTH
        self.capture_b = [0] * CAPTURE_LENGTH
        self.capture_complete = False
        self.hypotheses = 0
        self.results = []

    def arm(self, command):
        for n in range(command.pairs):
            self.capture_a[n] = command.capture_a[n]
            self.capture_b[n] = command.capture_b[n]
        self.capture_complete = command.pairs == CAPTURE_LENGTH

    def search(self, command):
        if not self.capture_complete:
            result = SearchResult(command, STATUS_CAPTURE_NOT_COMPLETE)
            result.words = error_record_words(command)
        else:
            best_step, steps = rate_search(self.capture_a, self.capture_b, command)
            result = SearchResult(command, STATUS_DONE, best_step, steps[best_step], steps)
            result.words = record_words(command, best_step, steps[best_step])
            self.hypotheses += len(steps)
        self.results.append(result)
        return result.words

    def run(self, commands):
        words = []
        for command in commands:
            if isinstance(command, Arm):
                self.arm(command)
            else:
                words.extend(self.search(command))
        return words


# Hex files

def read_hex(path):
    values = []
    with open(path) as handle:
        for line in handle:
            text = line.split("//", 1)[0].strip()
            if text:
                values.append(int(text, 16))
    return values
