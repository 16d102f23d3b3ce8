"""Lorentzian fit and wind mapping of the fit engine, as the exact sequence of binary32 operations."""

import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

import fp32  # noqa: E402
from fp32 import fma, mul, recip_seed, neg  # noqa: E402

NAN = fp32.QUIET_NAN
ZERO = 0x00000000
ONE = fp32.from_float(1.0)
TWO = fp32.from_float(2.0)
HALF = fp32.from_float(0.5)
QUARTER = fp32.from_float(0.25)
MINUS_QUARTER = fp32.from_float(-0.25)
MINUS_TWO = fp32.from_float(-2.0)
MINUS_HALF = fp32.from_float(-0.5)
THREE_HALVES = fp32.from_float(1.5)
FIFTEEN = fp32.from_float(15.0)
PIXELS = 16
ITERATIONS = 6
PIXEL = [fp32.from_float(float(x)) for x in range(PIXELS)]


# Value tests
def finite(bits):
    return fp32.exponent(bits) != 0xFF


def positive(bits):
    """Finite and above zero."""
    return finite(bits) and fp32.sign(bits) == 0 and not fp32.is_zero(bits)


def negative(bits):
    """Finite and below zero."""
    return finite(bits) and fp32.sign(bits) == 1 and not fp32.is_zero(bits)


def in_range(bits):
    """Center test: 0 <= v <= 15, where -0 counts as 0."""
    if fp32.is_zero(bits):
        return True
    return fp32.sign(bits) == 0 and (bits & 0x7FFFFFFF) <= FIFTEEN


def small_step(bits, threshold):
    """abs(step) < threshold, as an unsigned compare of the magnitudes; a negative or NaN threshold never stops."""
    if fp32.sign(threshold) or fp32.is_nan(threshold) or fp32.is_nan(bits):
        return False
    return (bits & 0x7FFFFFFF) < threshold


# Reciprocal
def recip(d):
    """Seed and two Newton-Raphson steps, r = r * (2 - d * r)."""
    r = recip_seed(d)
    h = fma(neg(d), r, TWO)
    r = mul(r, h)
    h = fma(neg(d), r, TWO)
    return mul(r, h)


# Parabola start
def start(y, peak):
    """Returns (offset, k, amplitude, valid), the offset being the center relative to the peak pixel."""
    a = y[peak - 1]
    b = y[peak]
    c = y[peak + 1]
    ra = mul(a, ONE)
    difference = fma(ra, ONE, neg(c))
    total = fma(ra, ONE, c)
    curvature = fma(b, MINUS_TWO, total)
    inverse = recip(curvature)
    half_difference = mul(difference, HALF)
    quarter_difference = mul(difference, MINUS_QUARTER)
    offset = mul(half_difference, inverse)
    amplitude = fma(offset, quarter_difference, b)
    scale = mul(inverse, MINUS_TWO)
    width_squared = fma(amplitude, scale, neg(ONE))

    # 1 / sqrt(width_squared): one Heron step from 2, its reciprocal, one Newton step
    heron = fma(width_squared, QUARTER, ONE)
    k = recip(heron)
    half_width_squared = mul(width_squared, MINUS_HALF)
    square = mul(k, k)
    factor = fma(half_width_squared, square, THREE_HALVES)
    k = mul(k, factor)

    valid = negative(curvature) and positive(width_squared)
    return offset, k, amplitude, valid


def parameters_valid(offset, k, amplitude):
    return finite(offset) and positive(k) and positive(amplitude)


# Gauss-Newton iteration
def iterate(y, peak, offset, k, amplitude):
    """One update of the offset, k and amplitude. Returns them with the center step and the validity."""
    shift = mul(k, offset)
    position = [fp32.from_float(float(x - peak)) for x in range(PIXELS)]

    # Pass 1: reciprocals into the pixel scratch
    scratch = []
    for x in range(PIXELS):
        kd = fma(position[x], k, neg(shift))
        q = fma(kd, kd, ONE)
        scratch.append(recip(q))

    # Pass 2: eight sums, the odd ones weighted by the position
    s00 = s01 = xs01 = s11 = xs11 = ry = ty = xty = ZERO
    for x in range(PIXELS):
        r = scratch[x]
        t = mul(r, r)
        u = mul(t, position[x])
        s00 = fma(r, r, s00)
        s01 = fma(r, t, s01)
        s11 = fma(t, t, s11)
        ry = fma(r, y[x], ry)
        ty = fma(t, y[x], ty)
        xs01 = fma(r, u, xs01)
        xs11 = fma(t, u, xs11)
        xty = fma(u, y[x], xty)

    # Odd sums about the center: sum (k x - shift) w = k sum x w - shift sum w
    s02 = fma(neg(shift), s01, mul(k, xs01))
    s12 = fma(neg(shift), s11, mul(k, xs11))
    gy = fma(neg(shift), ty, mul(k, xty))

    # Right-hand side b = J'(y - A r), formed from the sums
    b0 = fma(neg(amplitude), s00, ry)
    b1 = fma(neg(amplitude), s01, ty)
    b2 = fma(neg(amplitude), s02, gy)
    s22 = fma(neg(s11), ONE, s01)

    # Cofactors, determinant by the last column, adjugate times b
    c02 = fma(s01, s12, neg(mul(s02, s11)))
    c12 = fma(s01, s02, neg(mul(s00, s12)))
    c22 = fma(s00, s11, neg(mul(s01, s01)))
    c00 = fma(neg(s12), s12, mul(s11, s22))
    c01 = fma(s02, s12, neg(mul(s01, s22)))
    c11 = fma(neg(s02), s02, mul(s00, s22))
    determinant = fma(s22, c22, fma(s12, c12, mul(s02, c02)))
    v0 = fma(c02, b2, fma(c01, b1, mul(c00, b0)))
    v1 = fma(c12, b2, fma(c11, b1, mul(c01, b0)))
    v2 = fma(c22, b2, fma(c12, b1, mul(c02, b0)))

    # Update, with one reciprocal of A k det
    ak = mul(amplitude, k)
    inverse = recip(mul(ak, determinant))
    half_v2 = mul(v2, HALF)
    step = mul(half_v2, inverse)
    offset = fma(half_v2, inverse, offset)
    k = fma(mul(mul(v1, mul(k, k)), HALF), inverse, k)
    amplitude = fma(fma(v0, ONE, v1), mul(ak, inverse), amplitude)
    valid = positive(determinant) and parameters_valid(offset, k, amplitude)
    return offset, k, amplitude, step, valid


# Wind mapping
def map_position(position):
    """Returns (nan, clamped, index, fraction) for a table position."""
    if fp32.is_nan(position):
        return True, False, 0, 0
    if fp32.sign(position) and not fp32.is_zero(position):
        return False, True, 0, ZERO
    if not fp32.sign(position) and (position & 0x7FFFFFFF) >= fp32.from_float(255.0):
        return False, True, 254, ONE
    value = fp32.to_float(position) if not fp32.is_zero(position) else 0.0
    index = int(value)
    return False, False, index, fp32.from_float(value - index)


def wind_value(center, base, scale, table):
    """Model of one gate's wind, the same operations as the sequence. Returns (wind, clamped)."""
    position = fma(center, scale, mul(base, ONE))
    nan, clamped, index, fraction = map_position(position)
    if nan:
        return NAN, clamped
    t0 = mul(table[index], ONE)
    difference = fma(neg(t0), ONE, table[index + 1])
    return fma(fraction, difference, t0), clamped


def reference_base(center, scale, offset):
    return fma(neg(center), scale, mul(offset, ONE))


# Whole fit
def fit(y, peak, threshold=ZERO, iterations=ITERATIONS):
    """Returns a dict with center, width, amplitude, k, iterations and valid."""
    offset, k, amplitude, valid = start(y, peak)
    valid = valid and parameters_valid(offset, k, amplitude)
    done = 0
    while valid and done < iterations:
        offset, k, amplitude, step, valid = iterate(y, peak, offset, k, amplitude)
        done += 1
        if small_step(step, threshold):
            break
    if valid:
        width = recip(k)
        center = fma(PIXEL[peak], ONE, offset)
        valid = in_range(center)
    if not valid:
        return {"valid": False, "center": NAN, "width": NAN, "amplitude": NAN, "k": NAN, "iterations": done}
    return {"valid": True, "center": center, "width": width, "amplitude": amplitude, "k": k,
            "iterations": done}
