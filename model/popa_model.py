"""Popa-FDP seen from its ports: detector beats and setup in, result stream and counters out."""

import sys
from dataclasses import dataclass, field
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

import accum  # noqa: E402
import background  # noqa: E402
import fit  # noqa: E402
import fp32  # noqa: E402

QUIET_NAN = fp32.QUIET_NAN
COUNTERS = ("ecc_single", "ecc_double", "shot_error", "stall", "ref_invalid", "tbl_clamp", "fit_invalid",
            "meas_done")
COUNTER_LIMIT = 0xFFFF

# Register addresses
CTRL = 0x000
SHOTS = 0x002
GATES = 0x003
REF_GATE = 0x004
BG_MASK_LO = 0x005
BG_MASK_HI = 0x006
BG_RECIP = 0x007
FIT_THRESHOLD = 0x008
TBL_SCALE = 0x009
TBL_OFFSET = 0x00A
ECC_INJECT = 0x00B
GATE_LEN_BASE = 0x040
DARK_BASE = 0x080
TABLE_BASE = 0x100


@dataclass
class Setup:
    """Register contents that shape a measurement, as written (unnormalized)."""

    shots: int = 1
    gates: int = 1
    ref_gate: int = 0
    bg_mask: int = 0
    bg_recip: int = 0
    fit_threshold: int = 0
    tbl_scale: int = 0
    tbl_offset: int = 0
    gate_len: list = field(default_factory=lambda: [0] * 64)
    dark: list = field(default_factory=lambda: [0] * 16)
    table: list = field(default_factory=lambda: [0] * 256)

    def shot_count(self):
        value = self.shots & 0x3F
        return min(32, max(1, value))

    def gate_count(self):
        value = self.gates & 0x7F
        return min(64, max(1, value))

    def is_background(self, gate):
        return (self.bg_mask >> gate) & 1 == 1

    def fitted_gates(self):
        return [gate for gate in range(self.gate_count()) if not self.is_background(gate)]

    def background_gates(self):
        return [gate for gate in range(self.gate_count()) if self.is_background(gate)]

    def register_writes(self, table=True):
        writes = []
        if table:
            writes += [(TABLE_BASE + entry, value) for entry, value in enumerate(self.table)]
        writes += [
            (SHOTS, self.shots),
            (GATES, self.gates),
            (REF_GATE, self.ref_gate),
            (BG_MASK_LO, self.bg_mask & 0xFFFFFFFF),
            (BG_MASK_HI, self.bg_mask >> 32),
            (BG_RECIP, self.bg_recip),
            (FIT_THRESHOLD, self.fit_threshold),
            (TBL_SCALE, self.tbl_scale),
            (TBL_OFFSET, self.tbl_offset),
        ]
        writes += [(GATE_LEN_BASE + gate, length) for gate, length in enumerate(self.gate_len)]
        writes += [(DARK_BASE + pixel, level) for pixel, level in enumerate(self.dark)]
        return writes


@dataclass
class GateResult:
    gate: int
    wind: int
    center: int
    width: int
    amplitude: int

    def words(self):
        return [self.wind, self.center, self.width, self.amplitude]


@dataclass
class Measurement:
    number: int
    gates: list
    fitted: int = 0

    def stream(self):
        """Result beats as (last, word, gate, field index), in the order they leave the block."""
        beats = []
        for result in self.gates:
            for index, word in enumerate(result.words()):
                beats.append([False, word, result.gate, index])
        if beats:
            beats[-1][0] = True
        return [tuple(beat) for beat in beats]


@dataclass
class Injection:
    enabled: bool = False
    mask: int = 0
    gate: int = 0


class Device:
    """One core-reset epoch of the block: the front end of accum.py, then background, fit and wind mapping.

    Buffers are freed as soon as a measurement is handed over, so stalls are not modelled here."""

    def __init__(self, setup):
        self.setup = setup
        self.injection = Injection()
        self.measurements = 0
        self.done = []
        self.events = dict.fromkeys(COUNTERS, 0)
        self.cleared = dict.fromkeys(COUNTERS, 0)
        self.front = accum.Front(self.front_config(), self.hand_over)

    def front_config(self):
        setup = self.setup
        return {
            "gates": setup.gate_count(),
            "shots": setup.shot_count(),
            "inject_en": self.injection.enabled,
            "inject_mask": self.injection.mask,
            "inject_gate": self.injection.gate,
            "mask": setup.bg_mask,
            "recip": setup.bg_recip,
            "dark": list(setup.dark),
            "length": list(setup.gate_len),
            "ref": setup.ref_gate,
        }

    # Run control and counters
    def start_run(self):
        self.front.cfg = self.front_config()
        self.front.set_run(True)

    def stop_run(self):
        self.front.set_run(False)

    def abort(self):
        self.front.abort()

    def inject(self, enabled, mask, gate):
        self.injection = Injection(enabled, mask, gate)
        self.front.cfg = self.front_config()

    def totals(self):
        totals = dict(self.events)
        totals["ecc_single"] = self.front.counts["single"]
        totals["ecc_double"] = self.front.counts["double"]
        totals["shot_error"] = self.front.counts["shot_error"]
        return totals

    @property
    def counters(self):
        totals = self.totals()
        return {name: min(COUNTER_LIMIT, totals[name] - self.cleared[name]) for name in COUNTERS}

    def clear_counters(self):
        self.cleared = self.totals()

    # Detector stream
    def feed(self, beats):
        """Takes (data, last) beats in order and returns the measurements they complete."""
        self.done = []
        for data, last in beats:
            self.front.beat(data, last)
        return self.done

    def hand_over(self, bank, shots):
        loads = background.measurement(self.front.cfg, bank, shots)
        self.front.free_all()
        self.done.append(self.fit_measurement(loads))

    # Fit and wind mapping
    def fit_measurement(self, loads):
        setup = self.setup
        fits = {}
        base = None
        for load in loads:
            if load["error"]:
                outcome = {"valid": False}
            else:
                outcome = fit.fit(load["samples"], load["peak"], setup.fit_threshold)
                if not outcome["valid"]:
                    self.events["fit_invalid"] += 1
            if load["ref"]:
                if outcome["valid"]:
                    base = fit.reference_base(outcome["center"], setup.tbl_scale, setup.tbl_offset)
                else:
                    self.events["ref_invalid"] += 1
            fits[load["gate"]] = outcome
        if loads and not loads[0]["ref"]:
            self.events["ref_invalid"] += 1

        results = []
        for gate in sorted(fits):
            outcome = fits[gate]
            if not outcome["valid"]:
                results.append(GateResult(gate, QUIET_NAN, QUIET_NAN, QUIET_NAN, QUIET_NAN))
                continue
            wind = QUIET_NAN
            if base is not None:
                wind, clamped = fit.wind_value(outcome["center"], base, setup.tbl_scale, setup.table)
                if clamped:
                    self.events["tbl_clamp"] += 1
            results.append(GateResult(gate, wind, outcome["center"], outcome["width"], outcome["amplitude"]))

        self.events["meas_done"] += 1
        measurement = Measurement(self.measurements, results, len(fits))
        self.measurements += 1
        return measurement

