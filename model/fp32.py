"""Bit-exact binary32 arithmetic of the fit engine units (fp_fma, fp_mul)."""

import math
import struct

QUIET_NAN = 0x7FC00000
ONE = 0x3F800000
SIGN_BIT = 0x80000000
INFINITY = 0x7F800000
MASK = 0xFFFFFFFF


def _seed_entry(index):
    numerator = 256 * (255 - 2 * index)
    denominator = 257 + 2 * index
    return min(255, (2 * numerator + denominator) // (2 * denominator))


SEED_TABLE = [_seed_entry(index) for index in range(128)]


# Field access
def sign(bits):
    return (bits >> 31) & 1


def exponent(bits):
    return (bits >> 23) & 0xFF


def fraction(bits):
    return bits & 0x7FFFFF


def is_nan(bits):
    return exponent(bits) == 0xFF and fraction(bits) != 0


def is_inf(bits):
    return exponent(bits) == 0xFF and fraction(bits) == 0


def is_zero(bits):
    """True for zeros and for subnormals, which every operation reads as zero."""
    return exponent(bits) == 0


def neg(bits):
    return (bits ^ SIGN_BIT) & MASK


def _signed_zero(negative):
    return SIGN_BIT if negative else 0


def _signed_inf(negative):
    return INFINITY | _signed_zero(negative)


# Rounding and packing
def _round_pack(negative, magnitude, scale):
    """Round magnitude * 2**scale to 24 bits, nearest even, then flush or saturate."""
    width = magnitude.bit_length()
    shift = width - 24
    if shift > 0:
        kept = magnitude >> shift
        rest = magnitude & ((1 << shift) - 1)
        half = 1 << (shift - 1)
        if rest > half or (rest == half and kept & 1):
            kept += 1
        if kept >> 24:
            kept >>= 1
            shift += 1
    else:
        kept = magnitude << -shift
    biased = scale + shift + 23 + 127
    if biased < 1:
        return _signed_zero(negative)
    if biased > 254:
        return _signed_inf(negative)
    return _signed_zero(negative) | (biased << 23) | (kept & 0x7FFFFF)


# Operations
def fma(a, b, c):
    """round(a * b + c) with a single rounding."""
    if is_nan(a) or is_nan(b) or is_nan(c):
        return QUIET_NAN
    product_negative = sign(a) != sign(b)
    addend_negative = sign(c) == 1

    if is_inf(a) or is_inf(b):
        if is_zero(a) or is_zero(b):
            return QUIET_NAN
        if is_inf(c) and addend_negative != product_negative:
            return QUIET_NAN
        return _signed_inf(product_negative)
    if is_inf(c):
        return _signed_inf(addend_negative)

    if is_zero(a) or is_zero(b):
        if is_zero(c):
            return _signed_zero(product_negative and addend_negative)
        return c & MASK

    product = (fraction(a) | 0x800000) * (fraction(b) | 0x800000)
    product_scale = exponent(a) + exponent(b) - 254 - 46
    if product_negative:
        product = -product
    if is_zero(c):
        total = product
        scale = product_scale
    else:
        addend = fraction(c) | 0x800000
        if addend_negative:
            addend = -addend
        addend_scale = exponent(c) - 127 - 23
        scale = min(product_scale, addend_scale)
        total = (product << (product_scale - scale)) + (addend << (addend_scale - scale))

    if total == 0:
        return 0
    return _round_pack(total < 0, abs(total), scale)


def mul(a, b):
    """round(a * b), the same as fma(a, b, -0)."""
    return fma(a, b, SIGN_BIT)


def add(a, b):
    return fma(a, ONE, b)


def recip_seed(d):
    """Table seed of 1 / d with 8 fraction bits."""
    if is_nan(d):
        return QUIET_NAN
    negative = sign(d) == 1
    if is_inf(d):
        return _signed_zero(negative)
    if is_zero(d):
        return _signed_inf(negative)
    biased = 253 - exponent(d)
    if biased < 1:
        return _signed_zero(negative)
    index = fraction(d) >> 16
    return _signed_zero(negative) | (biased << 23) | (SEED_TABLE[index] << 15)


# Conversions
def from_float(x):
    """Nearest binary32 of a Python float, with the flush rules applied."""
    if math.isnan(x):
        return QUIET_NAN
    if math.isinf(x):
        return _signed_inf(x < 0)
    if x == 0:
        return _signed_zero(math.copysign(1.0, x) < 0)
    numerator, denominator = x.as_integer_ratio()
    return _round_pack(x < 0, abs(numerator), 1 - denominator.bit_length())


def to_float(bits):
    return struct.unpack("<f", struct.pack("<I", bits & MASK))[0]
