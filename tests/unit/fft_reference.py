#!/usr/bin/env python3
"""Bit-exact transform and peak reference for the FFT engine unit testbench.

Writes inputs.hex, expected.hex and meta.hex into the given folder. meta.hex
starts with the number of cases, then 16 words per case: zoom flag, block
exponent, four top bins, four top magnitudes and six unused words. sine.hex
holds {SIN(t), COS(t)} for every phase t of the table.
"""

import math
import pathlib
import random
import sys

POINTS = 1024


def quarter_table():
    return [math.floor(32767 * math.sin(2 * math.pi * m / POINTS) + 0.5) for m in range(257)]


QUARTER = quarter_table()


def sine_cosine(t):
    quadrant, m = t >> 8, t & 255
    if quadrant == 0:
        return QUARTER[m], QUARTER[256 - m]
    if quadrant == 1:
        return QUARTER[256 - m], -QUARTER[m]
    if quadrant == 2:
        return -QUARTER[m], -QUARTER[256 - m]
    return -QUARTER[256 - m], QUARTER[m]


def headroom(words):
    mask = 0
    for real, imag in words:
        for value in (real, imag):
            mask |= (value ^ (value >> 15)) & 0xFFFF
    return mask


def round_shift(value, shift):
    return value if shift == 0 else (value + (1 << (shift - 1))) >> shift


def bit_reverse(value):
    return int(f"{value:010b}"[::-1], 2)


def transform(words):
    x = list(words)
    exponent = 0
    for stage in range(10):
        mask = headroom(x)
        shift = 2 if mask & 0x4000 else (1 if mask & 0x2000 else 0)
        exponent += shift
        span = 1 << (9 - stage)
        for a in range(POINTS):
            if a & span:
                continue
            b = a + span
            sine, cosine = sine_cosine((a % span) << stage)
            w_real, w_imag = cosine, -sine
            a_real, a_imag = (round_shift(v, shift) for v in x[a])
            b_real, b_imag = (round_shift(v, shift) for v in x[b])
            d_real, d_imag = a_real - b_real, a_imag - b_imag
            y_real = (d_real * w_real - d_imag * w_imag + (1 << 14)) >> 15
            y_imag = (d_real * w_imag + d_imag * w_real + (1 << 14)) >> 15
            x[a] = (a_real + b_real, a_imag + b_imag)
            x[b] = (y_real, y_imag)
            for value in x[a] + x[b]:
                assert -32768 <= value <= 32767
    return [x[bit_reverse(k)] for k in range(POINTS)], exponent


def pack(word):
    real, imag = word
    return ((real & 0xFFFF) << 16) | (imag & 0xFFFF)


def cases(rng):
    def random_words(count, limit=32768):
        return [(rng.randrange(-limit, limit), rng.randrange(-limit, limit)) for _ in range(count)]

    yield "random", False, random_words(POINTS)
    yield "zoom after random", True, random_words(128)
    impulse = [(0, 0)] * POINTS
    impulse[37] = (20000, -12000)
    yield "impulse", False, impulse
    yield "full-scale constant", False, [(-32768, -32768)] * POINTS
    tone = [(round(32767 * math.cos(2 * math.pi * 93 * n / POINTS)),
             round(32767 * math.sin(2 * math.pi * 93 * n / POINTS))) for n in range(POINTS)]
    yield "full-scale tone", False, tone
    yield "zoom after zoom", True, random_words(128)
    yield "zoom again", True, random_words(128, 4000)
    yield "small random", False, random_words(POINTS, 64)
    yield "full-scale alternating", False, [((32767, -32768) if n % 2 else (-32768, 32767)) for n in range(POINTS)]
    last = random_words(POINTS, 100)
    last[POINTS - 1] = (30000, -100)
    yield "headroom from the last word", False, last
    butterfly = random_words(POINTS, 50)
    butterfly[511] = (8000, -8000)
    butterfly[1023] = (8000, -8000)
    yield "headroom from the last butterfly of stage 0", False, butterfly


def main():
    folder = pathlib.Path(sys.argv[1])
    folder.mkdir(parents=True, exist_ok=True)
    rng = random.Random(int(sys.argv[2]) if len(sys.argv) > 2 else 1)
    inputs, expected, meta = [], [], []
    names = []
    for name, zoom, words in cases(rng):
        padded = list(words) + [(0, 0)] * (POINTS - len(words))
        spectrum, exponent = transform(padded)
        ranked = sorted(range(POINTS), key=lambda k: (-(spectrum[k][0] ** 2 + spectrum[k][1] ** 2), k))[:4]
        inputs += [pack(w) for w in padded]
        expected += [pack(w) for w in spectrum]
        meta += [int(zoom), exponent] + ranked + [spectrum[k][0] ** 2 + spectrum[k][1] ** 2 for k in ranked] + [0] * 6
        names.append(f"{name}: exponent {exponent}, top bins {ranked}")
    table = [pack(sine_cosine(t)) for t in range(POINTS)]
    (folder / "sine.hex").write_text("".join(f"{w:08x}\n" for w in table))
    (folder / "inputs.hex").write_text("".join(f"{w:08x}\n" for w in inputs))
    (folder / "expected.hex").write_text("".join(f"{w:08x}\n" for w in expected))
    (folder / "meta.hex").write_text("".join(f"{w:08x}\n" for w in [len(names)] + meta))
    for index, line in enumerate(names):
        print(f"case {index} {line}")


if __name__ == "__main__":
    main()
