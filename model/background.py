"""Bit-exact model of bg_stage: background removal, binary32 conversion and brightest pixel."""

PIXELS = 16
LEVEL_FRACTION = 9


def wrap32(value):
    return ((value + (1 << 31)) & 0xFFFFFFFF) - (1 << 31)


def to_binary32(value):
    """Signed integer to binary32, round to nearest even."""
    if value == 0:
        return 0
    sign = 0x80000000 if value < 0 else 0
    magnitude = abs(value)
    exponent = magnitude.bit_length() - 1
    if exponent > 23:
        shift = exponent - 23
        mantissa, rest = divmod(magnitude, 1 << shift)
        half = 1 << (shift - 1)
        if rest > half or (rest == half and mantissa & 1):
            mantissa += 1
        if mantissa >> 24:
            mantissa >>= 1
            exponent += 1
    else:
        mantissa = magnitude << (23 - exponent)
    return sign | ((exponent + 127) << 23) | (mantissa & 0x7FFFFF)


def brightest(values):
    """Index of the largest value, ties to the lower index, clamped to 1..14."""
    index = 0
    for p, value in enumerate(values):
        if value > values[index]:
            index = p
    return min(max(index, 1), 14)


def background_gates(gates, mask):
    return [g for g in range(gates) if mask >> g & 1]


def fitted_gates(gates, mask, ref_gate):
    """Every gate below GATES outside the mask, the reference first when it is one of them."""
    fitted = [g for g in range(gates) if not mask >> g & 1]
    if ref_gate in fitted:
        fitted.remove(ref_gate)
        fitted.insert(0, ref_gate)
    return fitted


def levels(background_sums, shots, recip, dark):
    """Background level per range bin in units of 2^-9 from the background gates' sums."""
    totals = [0] * PIXELS
    for pixels in background_sums:
        for p in range(PIXELS):
            totals[p] = wrap32(totals[p] + pixels[p] - shots * dark[p])
    return [wrap32((t * recip + (1 << 14)) >> 15) for t in totals]


def corrected(pixels, level, shots, length, dark):
    """Dark and background removed pixel values of one gate."""
    values = []
    for p in range(PIXELS):
        product = level[p] * length
        scaled = (product >> LEVEL_FRACTION) + (product >> (LEVEL_FRACTION - 1) & 1)
        value = pixels[p] - shots * dark[p] - scaled
        assert -(1 << 31) <= value < (1 << 31)
        values.append(value)
    return values


def load(gate, ref_gate, error, values):
    return {
        "gate": gate,
        "ref": gate == ref_gate,
        "error": error,
        "peak": brightest(values),
        "samples": [to_binary32(v) for v in values],
        "values": values,
    }


def measurement(cfg, bank, shots):
    """Loads of one measurement in load order, reading the bank as bg_stage does (background gates
    ascending, then the fitted gates) so that ECC events and error bits follow the hardware."""
    gates = cfg["gates"]
    background_sums = []
    background_error = False
    for g in background_gates(gates, cfg["mask"]):
        pixels, error = bank.read_gate(g)
        background_sums.append(pixels)
        background_error = background_error or error
    level = levels(background_sums, shots, cfg["recip"], cfg["dark"])
    loads = []
    for g in fitted_gates(gates, cfg["mask"], cfg["ref"]):
        pixels, error = bank.read_gate(g)
        values = corrected(pixels, level, shots, cfg["length"][g], cfg["dark"])
        loads.append(load(g, cfg["ref"], error or background_error, values))
    return loads


def correct(sums, gates, shots, bg_mask, bg_recip, gate_len, dark, double_gates, ref_gate=None):
    """Loads from accumulated sums (sums[gate][pixel]) as (gate, samples, peak, error), in load order.
    A gate has its error flag when it or any background gate is in double_gates."""
    background = background_gates(gates, bg_mask)
    background_error = any(g in double_gates for g in background)
    level = levels([sums[g] for g in background], shots, bg_recip, dark)
    loads = []
    for g in fitted_gates(gates, bg_mask, ref_gate):
        values = corrected(sums[g], level, shots, gate_len[g], dark)
        entry = load(g, ref_gate, g in double_gates or background_error, values)
        loads.append((g, entry["samples"], entry["peak"], entry["error"]))
    return loads
