#!/usr/bin/env python3
"""Self-checks of the front-end models (accum.py, background.py)."""

import os
import random
import struct
import sys
from fractions import Fraction

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import accum  # noqa: E402
import background  # noqa: E402

passed = 0
failed = 0


def check(condition, what):
    global passed, failed
    if condition:
        passed += 1
    else:
        failed += 1
        print(f"FAIL {what}")


def test_code():
    columns = accum.COLUMNS
    check(len(set(columns)) == 24, "data columns distinct")
    check(all(bin(c).count("1") in (3, 5) for c in columns), "data columns of odd weight three or five")
    rng = random.Random(1)
    for _ in range(200):
        data = rng.getrandbits(24)
        code = accum.codeword(data)
        check(accum.decode(code) == (data, False, False), f"clean word {data:06x}")
        for bit in range(30):
            fixed, single, double = accum.decode(code ^ (1 << bit))
            if not (fixed == data and single and not double):
                check(False, f"single flip {bit} of {data:06x}")
                break
        else:
            check(True, "single flips")
        pairs_ok = True
        for first in range(30):
            for second in range(first + 1, 30):
                _, single, double = accum.decode(code ^ (1 << first) ^ (1 << second))
                pairs_ok = pairs_ok and double and not single
        check(pairs_ok, f"double flips of {data:06x}")

    # check-bit masks as ECC_INJECT applies them: weight 1 single, even weight double, weight 3 miscorrects
    data = 0x123456
    check(accum.decode(accum.codeword(data, 0b000100)) == (data, True, False), "mask of weight one")
    check(accum.decode(accum.codeword(data, 0b100001))[2], "mask of weight two")
    check(accum.decode(accum.codeword(data, 0b000111)) == (data ^ 1, True, False), "mask 000111 flips data bit 0")
    check(accum.decode(accum.codeword(data, 0b101111))[2], "unused column reads as double")


def reference_binary32(value):
    return struct.unpack(">I", struct.pack(">f", float(value)))[0]


def test_conversion():
    edges = [0, 1, -1, 2**24, 2**24 + 1, 2**24 + 2, 2**24 + 3, 2**25 + 2, 2**25 + 6, -(2**24 + 1),
             2**31 - 1, -(2**31 - 1), 2**30 + 2**6, 0x7FFFFFC0, 0x7FFFFFBF, 12345678]
    for value in edges:
        check(background.to_binary32(value) == reference_binary32(value), f"binary32 of {value}")
    rng = random.Random(2)
    mismatches = 0
    for _ in range(20000):
        value = rng.randrange(-(2**31) + 1, 2**31)
        if background.to_binary32(value) != reference_binary32(value):
            mismatches += 1
    check(mismatches == 0, f"binary32 of random integers, {mismatches} mismatches")


def test_brightest():
    check(background.brightest([5] * 16) == 1, "all equal gives 1")
    check(background.brightest([0] * 15 + [9]) == 14, "last pixel clamps to 14")
    check(background.brightest([1, 7, 3, 7] + [0] * 12) == 1, "tie goes to the lower index")
    check(background.brightest([-9, -3, -3] + [-20] * 13) == 1, "negative values compare signed")
    check(background.brightest([0, 0, 0, 0, 0, 8, 0, 0, 0, 8] + [0] * 6) == 5, "tie at 5 and 9 gives 5")


class FakeBank:
    """Gate reads without ECC, for the background arithmetic alone."""

    def __init__(self, gates):
        self.gates = gates

    def read_gate(self, gate):
        return list(self.gates[gate]), False


def test_background():
    rng = random.Random(3)
    for trial in range(50):
        shots = rng.randint(1, 32)
        lengths = [rng.randint(1, 255) for _ in range(64)]
        dark = [rng.randint(0, 400) for _ in range(16)]
        background_gates = rng.sample(range(8), rng.randint(1, 4))
        mask = sum(1 << g for g in background_gates)
        total = sum(lengths[g] for g in background_gates)
        cfg = {"gates": 8, "ref": 0, "mask": mask, "recip": round((1 << 24) / total), "length": lengths, "dark": dark}
        gates = [[rng.randint(0, shots * 3000) for _ in range(16)] for _ in range(8)]
        loads = background.measurement(cfg, FakeBank(gates), shots)
        within = True
        for load in loads:
            g = load["gate"]
            for p in range(16):
                sums = sum(gates[b][p] - shots * dark[p] for b in background_gates)
                exact = gates[g][p] - shots * dark[p] - Fraction(sums * lengths[g], total)
                # BG_RECIP is rounded by software, the level to 2^-9 and the correction to an integer
                bound = lengths[g] * (Fraction(abs(sums), 2**25) + Fraction(1, 1024)) + Fraction(1, 2)
                within = within and abs(load["values"][p] - exact) <= bound
        check(within, f"background trial {trial} within the rounding bound")


def test_worked_example():
    # two background gates of length 100 and 60, one shot, dark 10 on every pixel
    lengths = [100, 60, 40] + [0] * 61
    cfg = {"gates": 3, "ref": 2, "mask": 0b011, "recip": round((1 << 24) / 160), "length": lengths, "dark": [10] * 16}
    gates = [[410] * 16, [250] * 16, [1000] + [90] * 15]
    loads = background.measurement(cfg, FakeBank(gates), 1)
    check(cfg["recip"] == 104858, "BG_RECIP for a total length of 160")
    check(loads[0]["values"][:2] == [830, -80], f"worked example values {loads[0]['values'][:2]}")
    check(loads[0]["samples"][0] == 0x444F8000, f"worked example sample {loads[0]['samples'][0]:08x}")
    check(loads[0]["peak"] == 1, "worked example peak")


def test_top_level_api():
    rng = random.Random(4)
    gates, shots = 6, 3
    frames = [[[rng.getrandbits(16) for _ in range(16)] for _ in range(gates)] for _ in range(shots)]
    sums, single, doubles = accum.accumulate(frames, gates, (1, 0b000011, 2))
    check(single == 0 and len(doubles) == (shots - 1) * 8 + 8 and set(doubles) == {2}, "double count and gate")
    exact = [[sum(frames[s][g][p] for s in range(shots)) for p in range(16)] for g in range(gates)]
    check(sums == exact, "sums read back")
    lengths = [rng.randint(1, 255) for _ in range(64)]
    dark = [rng.randint(0, 99) for _ in range(16)]
    loads = background.correct(sums, gates, shots, 0b100001, 30000, lengths, dark, doubles, ref_gate=3)
    check([entry[0] for entry in loads] == [3, 1, 2, 4], "reference first, then ascending")
    check([entry[3] for entry in loads] == [False, False, True, False], "error flag of the injected gate")
    cfg = {"gates": gates, "ref": 3, "mask": 0b100001, "recip": 30000, "length": lengths, "dark": dark}
    direct = background.measurement(cfg, FakeBank(exact), shots)
    check([entry[1] for entry in loads] == [entry["samples"] for entry in direct], "correct() matches measurement()")
    check(background.correct(sums, 2, shots, 0b11, 1, lengths, dark, []) == [], "no fitted gate, no load")
    check(background.fitted_gates(4, 0b1001, 0) == [1, 2], "reference in the mask is not fitted")
    check(background.fitted_gates(4, 0, 9) == [0, 1, 2, 3], "reference beyond GATES is not fitted")


def test_front():
    cfg = {"gates": 1, "shots": 2, "ref": 0, "mask": 0, "recip": 0,
           "inject_en": 0, "inject_mask": 0, "inject_gate": 0, "length": [0] * 64, "dark": [0] * 16}
    done = []
    front = accum.Front(cfg, lambda bank, shots: done.append([bank.read_gate(0)[0], shots]))
    front.set_run(True)
    for k in range(5):
        front.beat(k, k == 4)
    check(front.state == "acquire", "aligned after the first det_last")
    for shot in range(2):
        for k in range(8):
            front.beat((k + 1) | ((k + 1) << 16), k == 7)
    check(len(done) == 1 and done[0][0][:2] == [2, 2], "two shots summed")
    check(front.buffer == 1, "first measurement in buffer A, second in B")
    for k in range(3):
        front.beat(k, k == 2)
    check(front.counts["shot_error"] == 1, "short shot counted")
    for k in range(9):
        front.beat(k, k == 8)
    check(front.counts["shot_error"] == 2 and front.state == "acquire", "long shot counted, realigned")
    front.hold = True
    for shot in range(2):
        for k in range(8):
            front.beat(1, k == 7)
    check(front.state == "stall" and front.counts["stall"] == 1, "both buffers taken stalls")
    front.free_all()
    check(front.state == "acquire", "stall ends when a buffer is freed")
    front.abort()
    check(front.state == "idle" and not front.run, "abort stops and clears RUN")


def main():
    test_code()
    test_conversion()
    test_brightest()
    test_background()
    test_worked_example()
    test_top_level_api()
    test_front()
    print(f"{passed} passed, {failed} failed")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
