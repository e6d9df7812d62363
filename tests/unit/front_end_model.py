#!/usr/bin/env python3
"""Reference model of the product pass and case writer for front_end_tb."""

import argparse
import math
import pathlib
import random

MASK32 = (1 << 32) - 1
MASK44 = (1 << 44) - 1

QUARTER = [math.floor(32767 * math.sin(2 * math.pi * m / 1024) + 0.5) for m in range(257)]


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def sat16(value):
    return max(-32768, min(32767, value))


def split(word):
    return signed(word >> 16, 16), signed(word, 16)


def join(i_part, q_part):
    return ((i_part & 0xFFFF) << 16) | (q_part & 0xFFFF)


def sine_cosine(index):
    quadrant, m = index >> 8, index & 0xFF
    table = {
        0: (QUARTER[m], QUARTER[256 - m]),
        1: (QUARTER[256 - m], -QUARTER[m]),
        2: (-QUARTER[m], -QUARTER[256 - m]),
        3: (-QUARTER[256 - m], QUARTER[m]),
    }
    return table[quadrant]


def farrow(taps, mu):
    x_m1, x_0, x_1, x_2 = taps
    d3 = -x_m1 + 3 * x_0 - 3 * x_1 + x_2
    d2 = 3 * x_m1 - 6 * x_0 + 3 * x_1
    d1 = -2 * x_m1 - 3 * x_0 + 6 * x_1 - x_2
    d0 = 6 * x_0
    h2 = d2 + ((d3 * mu) >> 16)
    h1 = d1 + ((h2 * mu) >> 16)
    h0 = d0 + ((h1 * mu) >> 16)
    return sat16((h0 * 10923 + (1 << 15)) >> 16)


def product_pass(capture_a, capture_b, case, zoom):
    position = case["delay"] & MASK44
    rate = case["delay_rate"] & MASK32
    phase = 0
    frequency = ((case["coarse_peak"] << 22) & MASK32) if zoom else 0
    products = []
    for n in range(1024):
        k = signed(position >> 32, 12)
        mu = (position >> 16) & 0xFFFF
        words = [capture_b[k + j] if 0 <= k + j < 1024 else 0 for j in (-1, 0, 1, 2)]
        b_i = farrow([split(w)[0] for w in words], mu)
        b_q = farrow([split(w)[1] for w in words], mu)

        sine, cosine = sine_cosine(phase >> 22)
        r_i = sat16((b_i * cosine - b_q * sine + (1 << 14)) >> 15)
        r_q = sat16((b_i * sine + b_q * cosine + (1 << 14)) >> 15)

        a_i, a_q = split(capture_a[n])
        p_i = sat16((a_i * r_i + a_q * r_q + (1 << 15)) >> 16)
        p_q = sat16((a_q * r_i - a_i * r_q + (1 << 15)) >> 16)
        products.append((p_i, p_q))

        position = (position + (1 << 32) + signed(rate, 32)) & MASK44
        rate = (rate + case["delay_accel"]) & MASK32
        phase = (phase + frequency) & MASK32
        frequency = (frequency + case["doppler"]) & MASK32

    if not zoom:
        return [join(p_i, p_q) for p_i, p_q in products]
    means = []
    for m in range(128):
        group = products[8 * m:8 * m + 8]
        z_i = sat16((sum(p[0] for p in group) + 4) >> 3)
        z_q = sat16((sum(p[1] for p in group) + 4) >> 3)
        means.append(join(z_i, z_q))
    return means


def fixed(value, fraction_bits, bits):
    return round(value * (1 << fraction_bits)) & ((1 << bits) - 1)


def random_word(rng, extreme):
    def part():
        if rng.random() < extreme:
            return rng.choice((-32768, 32767))
        return rng.randint(-32768, 32767)
    return join(part(), part())


def make_cases(rng):
    cases = [
        # starts below zero, ends above 1023, slow drift and Doppler
        dict(delay=fixed(-3.25, 32, 44), delay_rate=fixed(0.0123, 32, 32),
             delay_accel=20000, doppler=0x00012345, coarse_peak=37, extreme=0.05),
        # deep negative start, fast positive rate, negative acceleration
        dict(delay=fixed(-600.1, 32, 44), delay_rate=fixed(0.45, 32, 32),
             delay_accel=(-30000) & MASK32, doppler=(-0x00030000) & MASK32,
             coarse_peak=1000, extreme=0.02),
        # integer part wraps past 2047, rate wraps through its acceleration
        dict(delay=fixed(1800.3, 32, 44), delay_rate=fixed(0.3, 32, 32),
             delay_accel=0x01000000, doppler=0x7654321F, coarse_peak=1023,
             extreme=0.0),
        # in range near the upper end with a negative rate
        dict(delay=fixed(1021.9, 32, 44), delay_rate=fixed(-0.49, 32, 32),
             delay_accel=(-4000) & MASK32, doppler=0xFFFFF001, coarse_peak=513,
             extreme=0.1),
        # extreme position and rate words
        dict(delay=0x800FFFFFFFF, delay_rate=0x7FFFFFFF, delay_accel=0x80000001,
             doppler=0x80000000, coarse_peak=1, extreme=0.3),
        dict(delay=0x3FE80000000, delay_rate=0x80000000, delay_accel=0,
             doppler=0x00000001, coarse_peak=512, extreme=0.3),
        # plain copy, full-scale data
        dict(delay=0, delay_rate=0, delay_accel=0, doppler=0, coarse_peak=0,
             extreme=1.0),
    ]
    for _ in range(3):
        cases.append(dict(
            delay=fixed(rng.uniform(-40.0, 60.0), 32, 44),
            delay_rate=rng.randint(-(1 << 31), (1 << 31) - 1) & MASK32 if rng.random() < 0.5
            else fixed(rng.uniform(-0.05, 0.05), 32, 32),
            delay_accel=rng.randint(-(1 << 16), 1 << 16) & MASK32,
            doppler=rng.getrandbits(32),
            coarse_peak=rng.randrange(1024),
            extreme=rng.random() * 0.5))
    return cases


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", required=True, type=pathlib.Path)
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()
    args.out.mkdir(parents=True, exist_ok=True)
    rng = random.Random(args.seed)

    cases = make_cases(rng)
    for number, case in enumerate(cases):
        capture_a = [random_word(rng, case["extreme"]) for _ in range(1024)]
        capture_b = [random_word(rng, case["extreme"]) for _ in range(1024)]
        prefix = args.out / f"case{number}"
        (prefix.parent / f"{prefix.name}_a.hex").write_text("".join(f"{w:08x}\n" for w in capture_a))
        (prefix.parent / f"{prefix.name}_b.hex").write_text("".join(f"{w:08x}\n" for w in capture_b))
        parameters = [case["delay"], case["delay_rate"], case["delay_accel"], case["doppler"], case["coarse_peak"]]
        (prefix.parent / f"{prefix.name}_parameters.hex").write_text("".join(f"{v:011x}\n" for v in parameters))
        for zoom, name in ((False, "coarse"), (True, "zoom")):
            words = product_pass(capture_a, capture_b, case, zoom)
            (prefix.parent / f"{prefix.name}_{name}.hex").write_text("".join(f"{w:08x}\n" for w in words))
    print(len(cases))


if __name__ == "__main__":
    main()
