#!/usr/bin/env python3
"""Writes the front-end unit test vectors (build/front/front_vectors.txt) from the models."""

import math
import os
import random
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
sys.path.insert(0, os.path.join(ROOT, "model"))

import accum  # noqa: E402
import background  # noqa: E402


def default_cfg(**fields):
    cfg = {
        "gates": 1, "shots": 1, "ref": 0, "mask": 0, "recip": 0,
        "inject_en": 0, "inject_mask": 0, "inject_gate": 0,
        "length": [0] * 64, "dark": [0] * 16,
    }
    cfg.update(fields)
    return cfg


def recip_for(cfg):
    total = sum(cfg["length"][g] for g in range(cfg["gates"]) if cfg["mask"] >> g & 1)
    return min((1 << 24) - 1, round((1 << 24) / total)) if total else 0


class Case:
    """Feeds one scenario to the models and keeps the testbench events and the expected loads."""

    def __init__(self, name, cfg, gaps=1, seed=1):
        self.name = name
        self.cfg = cfg
        self.initial = dict(cfg)
        self.gaps = gaps
        self.seed = seed
        self.rng = random.Random(seed)
        self.events = []
        self.records = []
        self.handed = 0
        self.waited = 0
        self.hold = False
        self.front = accum.Front(cfg, self._measurement)

    def _measurement(self, bank, shots):
        self.handed += 1
        loads = background.measurement(self.cfg, bank, shots)
        self.records.append(("M", len(loads)))
        for load in loads:
            self.records.append(("G", load))

    def _wait_free(self):
        if self.handed > self.waited and not self.hold:
            self.events.append(f"W {self.handed}")
            self.waited = self.handed
            self.front.free_all()

    def run(self, value):
        self.events.append(f"R {value}")
        self.front.set_run(bool(value))

    def abort(self):
        self.events.append("A")
        self.front.abort()

    def inject(self, enable, mask=0, gate=0):
        self.events.append(f"I {enable} {mask} {gate}")
        self.cfg.update(inject_en=enable, inject_mask=mask, inject_gate=gate)

    def hold_sink(self, value):
        self.hold = bool(value)
        self.events.append(f"H {value}")
        if not value:
            self.front.free_all()

    def reset(self):
        self._wait_free()
        self.events.append("X")
        self.front.reset()
        # the testbench presents this beat all through the reset and it is discarded after it
        self.front.beat(0xDEAD0000, False)

    def stall_check(self):
        self.events.append(f"S 200 {self.front.counts['stall']}")

    def beat(self, data, last):
        if last and self.front.needs_free():
            self._wait_free()
        self.events.append(f"B {data:08x} {int(last)}")
        self.front.beat(data, last)

    def beats(self, data_list, last_at_end=True):
        for i, data in enumerate(data_list):
            self.beat(data, last_at_end and i == len(data_list) - 1)

    def shot(self, style="random", gates=None, length=None):
        gates = self.cfg["gates"] if gates is None else gates
        pixels = []
        for g in range(gates):
            pixels += make_gate(self.rng, style, g)
        data = [pixels[2 * k] | (pixels[2 * k + 1] << 16) for k in range(len(pixels) // 2)]
        if length is not None:
            data = (data * (length // len(data) + 1))[:length]
        self.beats(data)

    def junk(self, count=5):
        self.beats([self.rng.getrandbits(32) for _ in range(count)])

    def write(self, out):
        cfg = self.initial
        out.write(f"case {self.name}\n")
        out.write(f"cfg {cfg['gates']} {cfg['shots']} {cfg['ref']} {cfg['mask']:016x} {cfg['recip']} "
                  f"{cfg['inject_en']} {cfg['inject_mask']} {cfg['inject_gate']} {self.gaps} {self.seed}\n")
        out.write("len " + " ".join(str(v) for v in cfg["length"]) + "\n")
        out.write("dark " + " ".join(str(v) for v in cfg["dark"]) + "\n")
        out.write(f"expect {len(self.records)}\n")
        for kind, value in self.records:
            if kind == "M":
                out.write(f"M {value}\n")
            else:
                samples = " ".join(f"{s:08x}" for s in value["samples"])
                out.write(f"G {value['gate']} {int(value['ref'])} {int(value['error'])} {value['peak']} {samples}\n")
        counts = self.front.counts
        out.write(f"counts {counts['single']} {counts['double']} {counts['shot_error']} {counts['stall']}\n")
        out.write(f"events {len(self.events) + 1}\n")
        for event in self.events:
            out.write(event + "\n")
        out.write("E\n")


def make_gate(rng, style, gate):
    """Sixteen pixels of one gate in one shot."""
    if style == "random":
        return [rng.getrandbits(16) for _ in range(16)]
    if style == "full":
        return [0xFFFF - rng.getrandbits(4) for _ in range(16)]
    # fringe: a Lorentzian line over a flat background, with photon-like noise
    center = 3 + (gate * 7 % 10) + rng.random()
    width = 1.5 + rng.random()
    amplitude = 2000 + 400 * (gate % 5)
    floor = 300 + 20 * (gate % 3)
    values = []
    for p in range(16):
        line = amplitude / (1 + ((p - center) / width) ** 2)
        values.append(max(0, min(0xFFFF, int(floor + line + rng.gauss(0, 20)))))
    return values


def fringe_cfg(gates, shots, background_gates, seed, **fields):
    rng = random.Random(seed)
    mask = 0
    for g in background_gates:
        mask |= 1 << g
    cfg = default_cfg(gates=gates, shots=shots, mask=mask, **fields)
    cfg["length"] = [rng.randint(20, 200) for _ in range(64)]
    cfg["dark"] = [rng.randint(50, 250) for _ in range(16)]
    cfg["recip"] = recip_for(cfg)
    return cfg


def cases():
    result = []

    # one gate, one shot, every beat a first-shot write
    case = Case("one_gate_one_shot", default_cfg(), gaps=1, seed=11)
    case.run(1)
    case.junk()
    for _ in range(4):
        case.shot()
    case.run(0)
    result.append(case)

    # one gate, 32 shots: every word is revisited after 8 beats, back to back
    case = Case("one_gate_32_shots_dense", default_cfg(shots=32), gaps=0, seed=12)
    case.run(1)
    case.junk()
    for _ in range(64):
        case.shot("full")
    case.run(0)
    result.append(case)

    # the same with three beats and a one-cycle gap, and with random gaps
    for gaps, seed in ((2, 13), (1, 14)):
        case = Case(f"one_gate_32_shots_gaps{gaps}", default_cfg(shots=32), gaps=gaps, seed=seed)
        case.run(1)
        case.junk()
        for _ in range(64):
            case.shot("random")
        case.run(0)
        result.append(case)

    # 64 gates with background gates and dark frame
    cfg = fringe_cfg(64, 2, [0, 1, 60, 61, 62, 63], 21, ref=5)
    case = Case("gates64_background", cfg, gaps=1, seed=21)
    case.run(1)
    case.junk(40)
    for _ in range(6):
        case.shot("fringe")
    case.run(0)
    result.append(case)

    # 64 gates, 32 shots, full-scale pixels
    cfg = fringe_cfg(64, 32, [63], 22, ref=0)
    case = Case("gates64_shots32", cfg, gaps=0, seed=22)
    case.run(1)
    case.junk()
    for s in range(32):
        case.shot("full" if s % 2 else "random")
    case.run(0)
    result.append(case)

    # short and long shots restart the measurement
    cfg = fringe_cfg(4, 3, [3], 23, ref=1)
    case = Case("shot_length", cfg, gaps=1, seed=23)
    case.run(1)
    case.junk()
    case.shot("fringe")
    case.shot("fringe", length=20)
    for _ in range(3):
        case.shot("fringe")
    case.shot("fringe")
    case.shot("fringe", length=40)
    case.shot("fringe", length=33)
    for _ in range(2):
        case.shot("fringe")
    case.shot("fringe", length=1)
    for _ in range(3):
        case.shot("fringe")
    case.run(0)
    result.append(case)

    # check-bit injection: single, double on a fitted gate, on a background gate, on the reference, triple
    injections = [
        ("ecc_single", 0b000100, 3, 4),
        ("ecc_single_one_shot", 0b100000, 2, 1),
        ("ecc_double_fitted", 0b000011, 2, 4),
        ("ecc_double_background", 0b100001, 6, 3),
        ("ecc_double_reference", 0b010100, 1, 2),
        ("ecc_triple", 0b000111, 4, 3),
    ]
    for n, (name, mask, gate, shots) in enumerate(injections):
        cfg = fringe_cfg(8, shots, [6, 7], 30 + n, ref=1, inject_en=1, inject_mask=mask, inject_gate=gate)
        case = Case(name, cfg, gaps=1, seed=30 + n)
        case.run(1)
        case.junk()
        for _ in range(2 * shots):
            case.shot("fringe")
        case.run(0)
        result.append(case)

    # error bits are cleared by the next first shot in the same buffer
    cfg = fringe_cfg(4, 2, [3], 36, ref=0, inject_en=1, inject_mask=0b000011, inject_gate=1)
    case = Case("ecc_error_bit_cleared", cfg, gaps=1, seed=36)
    case.run(1)
    case.junk()
    for _ in range(4):
        case.shot("fringe")
    case.inject(0)
    for _ in range(4):
        case.shot("fringe")
    case.run(0)
    result.append(case)

    # brightest pixel: ties, edges, negative values
    cfg = default_cfg(gates=6, shots=1, ref=0)
    cfg["dark"] = [0] * 16
    case = Case("peak_ties", cfg, gaps=1, seed=40)
    patterns = [
        [500] * 16,
        [1] * 15 + [9],
        [3, 3, 3, 3, 3, 70, 3, 3, 3, 70, 3, 3, 3, 3, 3, 3],
        [80, 80] + [2] * 14,
        [0] * 16,
        [5, 9, 9, 9, 1, 1, 1, 1, 1, 1, 1, 1, 1, 1, 9, 9],
    ]
    pixels = [p for pattern in patterns for p in pattern]
    data = [pixels[2 * k] | (pixels[2 * k + 1] << 16) for k in range(len(pixels) // 2)]
    case.run(1)
    case.junk()
    case.beats(data)
    case.run(0)
    result.append(case)

    cfg = default_cfg(gates=2, shots=4, ref=0, mask=0b10)
    cfg["dark"] = [1000 + 37 * p for p in range(16)]
    cfg["length"] = [100, 30] + [0] * 62
    cfg["recip"] = recip_for(cfg)
    case = Case("negative_values", cfg, gaps=1, seed=41)
    case.run(1)
    case.junk()
    for _ in range(8):
        case.shot("random")
    case.run(0)
    result.append(case)

    # a short background gate scaled to long gates: corrected values near 2^29, so conversion rounds
    cfg = default_cfg(gates=16, shots=32, ref=3, mask=0b1)
    cfg["length"] = [1] + [255] * 63
    cfg["recip"] = recip_for(cfg)
    case = Case("conversion_rounding", cfg, gaps=0, seed=45)
    case.run(1)
    case.junk()
    for _ in range(64):
        case.shot("random")
    case.run(0)
    result.append(case)

    # reference outside the gates, and reference inside the background mask: no gate carries ld_ref
    cfg = fringe_cfg(4, 2, [3], 42, ref=10)
    case = Case("reference_outside", cfg, gaps=1, seed=42)
    case.run(1)
    case.junk()
    for _ in range(4):
        case.shot("fringe")
    case.run(0)
    result.append(case)

    cfg = fringe_cfg(4, 2, [0, 3], 43, ref=0)
    case = Case("reference_in_mask", cfg, gaps=1, seed=43)
    case.run(1)
    case.junk()
    for _ in range(4):
        case.shot("fringe")
    case.run(0)
    result.append(case)

    # every gate a background gate: meas_start with no gate to load
    cfg = fringe_cfg(3, 1, [0, 1, 2], 44, ref=1)
    case = Case("all_background", cfg, gaps=1, seed=44)
    case.run(1)
    case.junk()
    for _ in range(3):
        case.shot("fringe")
    case.run(0)
    result.append(case)

    # RUN cleared mid-measurement, set again, ABORT mid-measurement, detector stopping, endless bad shots
    cfg = fringe_cfg(2, 4, [1], 50, ref=0)
    case = Case("run_and_abort", cfg, gaps=1, seed=50)
    case.run(1)
    case.junk()
    for _ in range(4):
        case.shot("fringe")
    case.shot("fringe")
    case.run(0)
    for _ in range(3):
        case.shot("fringe")
    case.shot("fringe")
    case.shot("fringe")
    case.run(1)
    case.junk(7)
    for _ in range(4):
        case.shot("fringe")
    case.shot("fringe")
    case.beats([1, 2, 3], last_at_end=False)
    case.abort()
    case.beats([4, 5, 6])
    case.run(1)
    case.shot("fringe")
    for _ in range(4):
        case.shot("fringe")
    case.beats([7, 8, 9, 10, 11], last_at_end=False)
    case.abort()
    case.run(1)
    case.junk(2)
    for _ in range(3):
        case.shot("fringe", length=17)
    case.abort()
    result.append(case)

    # core reset in mid-shot
    cfg = fringe_cfg(64, 3, [62, 63], 60, ref=0)
    case = Case("reset_mid_shot", cfg, gaps=1, seed=60)
    case.run(1)
    case.junk()
    for _ in range(3):
        case.shot("fringe")
    case.shot("fringe")
    case.beats([case.rng.getrandbits(32) for _ in range(300)], last_at_end=False)
    case.reset()
    case.beats([case.rng.getrandbits(32) for _ in range(211)])
    case.run(1)
    case.junk(9)
    for _ in range(3):
        case.shot("fringe")
    case.run(0)
    result.append(case)

    # both buffers taken: the front end stalls until the fit engine takes a gate
    cfg = fringe_cfg(2, 1, [], 70, ref=0)
    case = Case("stall", cfg, gaps=0, seed=70)
    case.hold_sink(1)
    case.run(1)
    case.junk()
    case.shot("fringe")
    case.shot("fringe")
    case.stall_check()
    case.hold_sink(0)
    for _ in range(3):
        case.shot("fringe")
    case.run(0)
    result.append(case)

    return result


def main():
    path = sys.argv[1] if len(sys.argv) > 1 else os.path.join(ROOT, "build", "front", "front_vectors.txt")
    os.makedirs(os.path.dirname(path), exist_ok=True)
    all_cases = cases()
    with open(path, "w") as out:
        for case in all_cases:
            case.write(out)
    for case in all_cases:
        gates = sum(1 for kind, _ in case.records if kind == "G")
        print(f"{case.name}: {len(case.events)} events, {gates} gate loads, counts {case.front.counts}")


if __name__ == "__main__":
    main()
