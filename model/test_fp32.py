"""Checks model/fp32.py against exact rational arithmetic and known cases."""

import random
import struct
import sys
from fractions import Fraction
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

import fp32  # noqa: E402

NAN = fp32.QUIET_NAN
ONE = fp32.ONE
MAX_FINITE = 0x7F7FFFFF
MIN_NORMAL = 0x00800000

# Their product is (2**25 - 1) * 2**-151, which rounds up to the smallest normal.
BELOW_NORMAL_A = fp32.from_float(18631 * 2.0 ** -70)
BELOW_NORMAL_B = fp32.from_float(1801 * 2.0 ** -81)


# Exact reference
def exact(bits):
    if fp32.is_zero(bits):
        return Fraction(0)
    value = Fraction(fp32.fraction(bits) | 0x800000) * Fraction(2) ** (fp32.exponent(bits) - 150)
    return -value if fp32.sign(bits) else value


def round_exact(value, negative_zero=False):
    if value == 0:
        return 0x80000000 if negative_zero else 0
    negative = value < 0
    magnitude = abs(value)
    power = magnitude.numerator.bit_length() - magnitude.denominator.bit_length()
    if Fraction(2) ** power > magnitude:
        power -= 1
    scaled = magnitude / Fraction(2) ** (power - 23)
    whole = scaled.numerator // scaled.denominator
    remainder = scaled - whole
    if remainder > Fraction(1, 2) or (remainder == Fraction(1, 2) and whole % 2 == 1):
        whole += 1
    if whole == 1 << 24:
        whole >>= 1
        power += 1
    sign_bit = 0x80000000 if negative else 0
    if power < -126:
        return sign_bit
    if power > 127:
        return sign_bit | 0x7F800000
    return sign_bit | ((power + 127) << 23) | (whole - (1 << 23))


def reference_fma(a, b, c):
    special = (fp32.is_nan(a) or fp32.is_nan(b) or fp32.is_nan(c)
               or fp32.is_inf(a) or fp32.is_inf(b) or fp32.is_inf(c))
    if special:
        return None
    product = exact(a) * exact(b)
    both_negative = (fp32.sign(a) != fp32.sign(b)) and fp32.sign(c) == 1
    negative_zero = product == 0 and exact(c) == 0 and both_negative
    return round_exact(product + exact(c), negative_zero)


# Operand classes
def random_operand(rng):
    kind = rng.randrange(10)
    sign_bit = rng.getrandbits(1) << 31
    if kind == 0:
        return sign_bit | rng.getrandbits(31)
    if kind == 1:
        return sign_bit | rng.getrandbits(23)
    if kind == 2:
        exponent = rng.choice([1, 2, 3, 125, 126, 127, 128, 252, 253, 254])
        return sign_bit | (exponent << 23) | rng.getrandbits(23)
    if kind == 3:
        mantissa = rng.getrandbits(rng.randrange(1, 14)) << rng.randrange(0, 11)
        return sign_bit | (rng.randrange(100, 155) << 23) | (mantissa & 0x7FFFFF)
    if kind == 4:
        return sign_bit | (rng.randrange(1, 255) << 23) | rng.choice([0, 0x7FFFFF, 1, 0x400000])
    return sign_bit | (rng.randrange(64, 192) << 23) | rng.getrandbits(23)


def cancelling_addend(rng, a, b):
    product = fp32.mul(a, b)
    if fp32.is_nan(product) or fp32.is_inf(product) or fp32.is_zero(product):
        return random_operand(rng)
    return fp32.neg(product) ^ rng.getrandbits(rng.randrange(0, 8))


# Test groups
def check(failures, name, got, expected, operands):
    if got != expected:
        failures.append(f"{name}({', '.join(f'{x:08x}' for x in operands)}) = {got:08x}, expected {expected:08x}")


def known_cases(failures):
    infinity = 0x7F800000
    cases = [
        ("fma", (infinity, 0, ONE), NAN),
        ("fma", (infinity, ONE, 0xFF800000), NAN),
        ("fma", (infinity, ONE, infinity), infinity),
        ("fma", (0x80000000, ONE, 0x80000000), 0x80000000),
        ("fma", (0x80000000, 0x80000000, 0x80000000), 0),
        ("fma", (ONE, ONE, 0xBF800000), 0),
        ("fma", (0x80000001, ONE, 0x80000000), 0x80000000),
        ("fma", (0x7FC00001, ONE, ONE), NAN),
        ("fma", (0xFF800001, 0, 0), NAN),
        ("fma", (ONE, 0x00400000, ONE), ONE),
        ("fma", (MAX_FINITE, 0x3F800001, 0), infinity),
        ("fma", (MAX_FINITE, ONE, 0x73000000), infinity),
        ("fma", (MAX_FINITE, ONE, 0x72FFFFFF), MAX_FINITE),
        ("fma", (BELOW_NORMAL_A, BELOW_NORMAL_B, 0), MIN_NORMAL),
        ("fma", (0x00FFFFFF, 0x3F000000, 0), 0),
        ("fma", (0x00FFFFFE, 0x3F000000, 0), 0),
        ("fma", (BELOW_NORMAL_A, fp32.neg(BELOW_NORMAL_B), 0), 0x80800000),
        ("fma", (0x3F800001, 0x3F800001, 0xBF800000), 0x34800000),
        ("mul", (0x3F800001, 0x3F800001), 0x3F800002),
        ("mul", (0x3FC00000, 0x3FC00000), 0x40100000),
        ("mul", (0x3F800003, 0x3F800001), 0x3F800004),
        ("mul", (0x3F800001, 0x3FFFFFFF), 0x40000000),
        ("mul", (0x00000000, 0x80000000), 0x80000000),
        ("mul", (0x80800000, 0x00800000), 0x80000000),
        ("add", (ONE, 0x33800000), ONE),
        ("add", (ONE, 0x33800001), 0x3F800001),
        ("add", (0x3F800001, 0x33800000), 0x3F800002),
        ("recip_seed", (0x40400000,), 0x3EAA0000),
        ("recip_seed", (ONE,), 0x3F7F0000),
        ("recip_seed", (0x80000000,), 0xFF800000),
        ("recip_seed", (0xFF800000,), 0x80000000),
        ("recip_seed", (0x7E000000,), 0x00FF0000),
        ("recip_seed", (0x7E800000,), 0),
        ("recip_seed", (0x00000005,), infinity),
    ]
    for name, operands, expected in cases:
        check(failures, name, getattr(fp32, name)(*operands), expected, operands)


def seed_table(failures):
    for index in range(128):
        ideal = 256 * (Fraction(2) / (1 + Fraction(2 * index + 1, 256)) - 1)
        expected = min(255, int(ideal + Fraction(1, 2)))
        if fp32.SEED_TABLE[index] != expected:
            failures.append(f"SEED_TABLE[{index}] = {fp32.SEED_TABLE[index]}, expected {expected}")


def random_fma(failures, rng, count):
    for trial in range(count):
        a = random_operand(rng)
        b = random_operand(rng)
        c = cancelling_addend(rng, a, b) if trial % 4 == 0 else random_operand(rng)
        expected = reference_fma(a, b, c)
        if expected is not None:
            check(failures, "fma", fp32.fma(a, b, c), expected, (a, b, c))


def random_mul(failures, rng, count):
    for _ in range(count):
        a = random_operand(rng)
        b = random_operand(rng)
        expected = reference_fma(a, b, 0x80000000)
        if expected is not None:
            check(failures, "mul", fp32.mul(a, b), expected, (a, b))
        if not (fp32.is_zero(a) or fp32.is_zero(b)) and 1 <= fp32.exponent(a) + fp32.exponent(b) - 127 <= 253:
            hardware = struct.unpack("<I", struct.pack("<f", fp32.to_float(a) * fp32.to_float(b)))[0]
            if fp32.exponent(hardware) not in (0, 255):
                check(failures, "mul/float", fp32.mul(a, b), hardware, (a, b))


def main():
    rng = random.Random(20240611)
    failures = []
    known_cases(failures)
    seed_table(failures)
    random_fma(failures, rng, 40000)
    random_mul(failures, rng, 40000)
    for line in failures[:20]:
        print(line)
    print(f"{len(failures)} failures")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
