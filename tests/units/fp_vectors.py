#!/usr/bin/env python3
"""Writes fp_fma and fp_mul test vectors with results from model/fp32.py."""

import argparse
import random
import sys
from collections import Counter
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "model"))

import fp32  # noqa: E402

ONE = fp32.ONE
SPECIALS = [
    0x00000000, 0x80000000, 0x00000001, 0x807FFFFF, 0x00400000,
    0x7F800000, 0xFF800000, 0x7FC00000, 0xFFC00000, 0x7F800001, 0xFFBFFFFF,
    0x7F7FFFFF, 0xFF7FFFFF, 0x00800000, 0x80800000, 0x3F800000, 0xBF800000,
]


def pack(sign_bit, exponent, fraction):
    return (sign_bit << 31) | (exponent << 23) | (fraction & 0x7FFFFF)


# Operand classes
def random_bits(rng):
    return rng.getrandbits(32)


def special(rng):
    return rng.choice(SPECIALS) if rng.random() < 0.7 else pack(rng.getrandbits(1), 0, rng.getrandbits(23))


def normal(rng, low=1, high=254):
    return pack(rng.getrandbits(1), rng.randint(low, high), rng.getrandbits(23))


def edge_fraction(rng):
    fraction = rng.choice([0, 0x7FFFFF, 1, 0x400000, 0x3FFFFF, 0x7FFFFE])
    return pack(rng.getrandbits(1), rng.randint(1, 254), fraction)


def product_near(rng, target_exponent):
    """Operand pair whose product lands near 2^target_exponent, often within a few ulps."""
    a_exponent = rng.randint(max(2, target_exponent + 1), min(253, target_exponent + 252))
    a = pack(rng.getrandbits(1), a_exponent, rng.getrandbits(23))
    if rng.random() < 0.5:
        b = fp32.from_float(2.0 ** target_exponent / abs(fp32.to_float(a))) + rng.randint(-3, 3)
        return a, b | (rng.getrandbits(1) << 31)
    b_exponent = target_exponent + 254 - a_exponent + rng.randint(-1, 1)
    return a, pack(rng.getrandbits(1), b_exponent, rng.getrandbits(23))


def odd_fraction(rng, width):
    """Fraction field of a significand with exactly width significant bits."""
    if width == 1:
        return 0
    return ((rng.getrandbits(width - 2) << 1) | 1) << (24 - width)


def tie_operands(rng):
    """Short significands for a and b, and an addend whose last bit sits half an ulp low."""
    a_width = rng.randint(1, 12)
    b_width = rng.randint(1, 24 - a_width)
    a = pack(rng.getrandbits(1), rng.randint(100, 154), rng.getrandbits(a_width - 1) << (24 - a_width))
    b = pack(rng.getrandbits(1), rng.randint(100, 154), rng.getrandbits(b_width - 1) << (24 - b_width))
    product = fp32.mul(a, b)
    addend_width = rng.randint(1, 24)
    addend_exponent = fp32.exponent(product) - 25 + addend_width + rng.choice([0, 0, 0, 1])
    return a, b, pack(rng.getrandbits(1), max(1, addend_exponent), odd_fraction(rng, addend_width))


def mul_tie_operands(rng):
    """Odd significands whose product has about 25 significant bits."""
    a_width = rng.randint(2, 23)
    b_width = rng.choice([25, 26]) - a_width
    a = pack(rng.getrandbits(1), rng.randint(64, 190), odd_fraction(rng, a_width))
    b = pack(rng.getrandbits(1), rng.randint(64, 190), odd_fraction(rng, b_width))
    return a, b


# Exact classification
def exact_terms(a, b, c):
    """Product and addend as integers on a common scale, None for special operands."""
    if any(fp32.is_nan(x) or fp32.is_inf(x) for x in (a, b, c)):
        return None
    product = 0
    if not (fp32.is_zero(a) or fp32.is_zero(b)):
        product = (fp32.fraction(a) | 0x800000) * (fp32.fraction(b) | 0x800000)
        product = -product if fp32.sign(a) != fp32.sign(b) else product
    addend = 0
    if not fp32.is_zero(c):
        addend = fp32.fraction(c) | 0x800000
        addend = -addend if fp32.sign(c) else addend
    product_scale = fp32.exponent(a) + fp32.exponent(b) - 300
    addend_scale = fp32.exponent(c) - 150
    low = min(product_scale, addend_scale)
    return product << (product_scale - low), addend << (addend_scale - low)


def is_tie(a, b, c):
    terms = exact_terms(a, b, c)
    if terms is None:
        return False
    magnitude = abs(sum(terms))
    shift = magnitude.bit_length() - 24
    return shift > 0 and magnitude & ((1 << shift) - 1) == 1 << (shift - 1)


def is_cancellation(a, b, c):
    """At least 24 leading bits of the larger term cancel."""
    terms = exact_terms(a, b, c)
    if terms is None or 0 in terms:
        return False
    larger = max(abs(terms[0]), abs(terms[1])).bit_length()
    return abs(sum(terms)).bit_length() <= larger - 24


def is_flushed(result, a, b, c):
    terms = exact_terms(a, b, c)
    return fp32.is_zero(result) and terms is not None and sum(terms) != 0


# Vector sets
def fma_operands(rng, kind):
    if kind == "random":
        return random_bits(rng), random_bits(rng), random_bits(rng)
    if kind == "special":
        pool = [special, normal, random_bits]
        return tuple(rng.choice(pool)(rng) for _ in range(3))
    if kind == "tie":
        return tie_operands(rng)
    if kind == "cancel":
        a = normal(rng, 40, 214)
        b = normal(rng, 40, 214)
        product = fp32.mul(a, b)
        c = fp32.neg(product) ^ rng.getrandbits(rng.choice([0, 0, 1, 2, 4, 8, 12]))
        return a, b, c
    if kind == "align":
        a = normal(rng, 60, 194)
        b = normal(rng, 60, 194)
        offset = rng.randint(-60, 100)
        c_exponent = min(254, max(1, fp32.exponent(a) + fp32.exponent(b) - 127 - offset))
        c_fraction = rng.choice([0, rng.getrandbits(23)])
        return a, b, pack(rng.getrandbits(1), c_exponent, c_fraction)
    if kind == "overflow":
        a, b = product_near(rng, rng.choice([127, 128]))
        c = rng.choice([0, normal(rng, 240, 254), edge_fraction(rng)])
        return a, b, c
    if kind == "underflow":
        a, b = product_near(rng, rng.choice([-126, -127, -125]))
        c = rng.choice([0, 0x80000000, pack(rng.getrandbits(1), rng.randint(1, 3), rng.getrandbits(23))])
        return a, b, c
    if kind == "edge":
        return edge_fraction(rng), edge_fraction(rng), edge_fraction(rng)
    return normal(rng, 64, 190), normal(rng, 64, 190), normal(rng, 64, 190)


def mul_operands(rng, kind):
    if kind == "seed":
        choice = rng.random()
        if choice < 0.1:
            return 1, special(rng), random_bits(rng)
        if choice < 0.25:
            return 1, pack(rng.getrandbits(1), rng.choice([1, 2, 125, 126, 127, 251, 252, 253, 254]), rng.getrandbits(23)), 0
        return 1, normal(rng), random_bits(rng)
    if kind == "tie":
        return (0, *mul_tie_operands(rng))
    a, b, _ = fma_operands(rng, kind)
    return 0, a, b


FMA_KINDS = ["random", "special", "tie", "cancel", "align", "overflow", "underflow", "edge", "normal"]
MUL_KINDS = ["random", "special", "tie", "seed", "overflow", "underflow", "edge", "normal", "seed"]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", type=Path, required=True)
    parser.add_argument("--count", type=int, default=200000)
    parser.add_argument("--seed", type=int, default=1)
    options = parser.parse_args()
    rng = random.Random(options.seed)
    options.out.mkdir(parents=True, exist_ok=True)

    fma_classes = Counter()
    with open(options.out / "fma_vectors.hex", "w") as stream:
        for index in range(options.count):
            kind = FMA_KINDS[index % len(FMA_KINDS)]
            a, b, c = fma_operands(rng, kind)
            result = fp32.fma(a, b, c)
            fma_classes[kind] += 1
            fma_classes["ties"] += is_tie(a, b, c)
            fma_classes["cancellations"] += is_cancellation(a, b, c)
            fma_classes["subnormal operands"] += any(fp32.is_zero(x) and x & 0x7FFFFFFF for x in (a, b, c))
            fma_classes["flushed results"] += is_flushed(result, a, b, c)
            fma_classes["nan results"] += result == fp32.QUIET_NAN
            fma_classes["infinite results"] += fp32.is_inf(result)
            stream.write(f"{a:08x} {b:08x} {c:08x} {result:08x}\n")

    mul_classes = Counter()
    with open(options.out / "mul_vectors.hex", "w") as stream:
        for index in range(options.count):
            kind = MUL_KINDS[index % len(MUL_KINDS)]
            op, a, b = mul_operands(rng, kind)
            result = fp32.recip_seed(a) if op else fp32.mul(a, b)
            mul_classes[kind] += 1
            if not op:
                mul_classes["ties"] += is_tie(a, b, 0)
                mul_classes["flushed results"] += is_flushed(result, a, b, 0)
                mul_classes["infinite results"] += fp32.is_inf(result)
            stream.write(f"{op:x} {a:08x} {b:08x} {result:08x}\n")

    for name, classes in (("fma", fma_classes), ("mul", mul_classes)):
        print(f"{name}: " + ", ".join(f"{key} {value}" for key, value in classes.items()))


if __name__ == "__main__":
    main()
