"""Test cases for the fit_engine testbench, with the expected results from model/fit.py."""

import argparse
import math
import random
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "model"))

import fp32  # noqa: E402
import fit  # noqa: E402
import schedule  # noqa: E402

BF = fp32.from_float
GATE_WORDS = 24

# Header bits of a gate record
FIRST = 1 << 9
EMPTY = 1 << 8


def lorentzian(rng, center, width, amplitude, noise=0.01):
    return schedule.lorentzian(center, width, amplitude, noise, rng)


def random_gate(rng, noise=0.01):
    return lorentzian(rng, rng.uniform(3, 12), rng.uniform(1.5, 4), 10 ** rng.uniform(3, 5), noise)


def clipped(rng, level):
    """A Lorentzian cut at a fraction of its peak, so that several top pixels are equal."""
    samples = lorentzian(rng, 7.3, 3.0, 2.0e4, 0.0)
    top = max(fp32.to_float(s) for s in samples) * level
    return [BF(min(fp32.to_float(s), top)) for s in samples]


def edge(rng):
    """A peak at pixel 0 that decays convexly, so that the parabola start has no maximum."""
    return [BF(3.0e4 / (1.0 + (x / 1.2) ** 2) + rng.gauss(0, 30.0)) for x in range(16)]


class Case:
    def __init__(self, name, threshold=0.0, scale=8.0, offset=128.0, commands=1, table=None, drain=70, jitter=0):
        self.name = name
        self.drain = drain
        self.jitter = jitter
        self.threshold = BF(threshold)
        self.scale = BF(scale)
        self.offset = BF(offset)
        self.commands = commands
        self.table = table or schedule.default_table()
        self.measurements = []
        self.figure = [0, 0, 0]

    def measurement(self, gates, reference=True, errors=()):
        """gates: list of sample lists; the first is the reference unless reference is False."""
        number = len(self.measurements)
        records = []
        for index, samples in enumerate(gates):
            records.append(schedule.Gate(index, number % 2, samples, schedule.peak_of(samples),
                                         reference=reference and index == 0, error=index in errors,
                                         measurement=number))
        self.measurements.append(records)

    def empty(self):
        self.measurements.append([])

    # Expected results and events
    def expected(self):
        results = {}
        events = {"fit_invalid": 0, "ref_invalid": 0, "tbl_clamp": 0}
        for number, gates in enumerate(self.measurements):
            base = None
            reference_ok = False
            if gates and not gates[0].reference:
                events["ref_invalid"] += 1
            for gate in gates:
                if gate.error:
                    outcome = {"valid": False}
                else:
                    outcome = fit.fit(gate.samples, gate.peak, self.threshold)
                    if not outcome["valid"]:
                        events["fit_invalid"] += 1
                if gate.reference:
                    reference_ok = outcome["valid"]
                    if reference_ok:
                        base = fit.reference_base(outcome["center"], self.scale, self.offset)
                    else:
                        events["ref_invalid"] += 1
                if not outcome["valid"]:
                    values = [fit.NAN] * 4
                elif not reference_ok:
                    values = [fit.NAN, outcome["center"], outcome["width"], outcome["amplitude"]]
                else:
                    wind, clamped = fit.wind_value(outcome["center"], base, self.scale, self.table)
                    events["tbl_clamp"] += int(clamped)
                    values = [wind, outcome["center"], outcome["width"], outcome["amplitude"]]
                results[(number, gate.gate)] = values
        return results, events

    def write(self, folder):
        folder.mkdir(parents=True, exist_ok=True)
        results, events = self.expected()
        words = []
        count = 0
        for number, gates in enumerate(self.measurements):
            if not gates:
                record = [number << 24 | FIRST | EMPTY] + [0] * (GATE_WORDS - 1)
                words += record
                count += 1
                continue
            for gate in gates:
                header = number << 24 | gate.gate << 16 | gate.peak << 12
                header |= (gate.reference << 11) | (gate.error << 10)
                if gate is gates[0]:
                    header |= FIRST | len(gates)
                record = [header] + gate.samples + results[(number, gate.gate)] + [0, 0, 0]
                words += record
                count += 1
        (folder / "gates.hex").write_text("".join(f"{w & 0xFFFFFFFF:08x}\n" for w in words))
        (folder / "table.hex").write_text("".join(f"{w:08x}\n" for w in self.table))
        setup = [self.threshold, self.scale, self.offset, count, len(self.measurements),
                 events["fit_invalid"], events["ref_invalid"], events["tbl_clamp"], self.commands]
        setup += self.figure + [self.drain, self.jitter]
        (folder / "setup.hex").write_text("".join(f"{w & 0xFFFFFFFF:08x}\n" for w in setup))
        return events


def model_figure(case, contexts):
    """Cycles per gate of the second-to-last measurement in the cycle model."""
    engine, spans = schedule.run(contexts, case.measurements, case.table, case.scale, case.offset, case.threshold)
    return round(spans[-2] / len(case.measurements[-2]))


def cases(seed):
    rng = random.Random(seed)
    out = []

    # Ordinary fits with table reads from the command link beside them
    case = Case("normal")
    for _ in range(2):
        case.measurement([random_gate(rng) for _ in range(8)])
    out.append(case)

    # Early stop at a step threshold
    case = Case("early_stop", threshold=1.0e-3)
    case.measurement([random_gate(rng, 0.002) for _ in range(8)])
    out.append(case)

    # Invalid fits: edge-peaked and flat-topped references, then a normal measurement
    case = Case("invalid")
    case.measurement([edge(rng)] + [random_gate(rng) for _ in range(4)] + [[BF(500.0)] * 16])
    case.measurement([clipped(rng, 0.4)] + [random_gate(rng) for _ in range(3)] + [edge(rng)])
    case.measurement([random_gate(rng) for _ in range(5)])
    out.append(case)

    # Gates in error, an erroneous reference, a measurement without reference, an empty measurement
    case = Case("errors")
    case.measurement([random_gate(rng) for _ in range(6)], errors=(2,))
    case.measurement([random_gate(rng) for _ in range(4)], errors=(0,))
    case.measurement([random_gate(rng) for _ in range(4)], reference=False)
    case.empty()
    case.measurement([random_gate(rng) for _ in range(4)])
    out.append(case)

    # Table positions below 0 and at or above 255
    case = Case("clamp", scale=40.0, offset=120.0)
    case.measurement([lorentzian(rng, 7.5, 2.5, 1e4)] + [lorentzian(rng, c, 2.5, 1e4) for c in
                                                         (3.2, 4.1, 6.0, 7.6, 9.0, 10.9, 11.8)])
    out.append(case)

    # A NaN table position: every wind is NaN without table reads
    case = Case("nan_position", scale=math.inf)
    case.measurement([random_gate(rng) for _ in range(4)])
    out.append(case)

    # Command-link table reads back to back against the wind reads
    case = Case("commands", commands=2)
    case.measurement([random_gate(rng) for _ in range(8)])
    out.append(case)

    # A result buffer half that drains slowly holds the writes of the measurement two later, and
    # loads come with random gaps
    case = Case("backpressure", drain=20000, jitter=1)
    for _ in range(4):
        case.measurement([random_gate(rng) for _ in range(3)])
    out.append(case)

    # Sustained 16-gate workload, every fit at six iterations
    case = Case("workload", commands=0)
    for _ in range(4):
        case.measurement([random_gate(rng) for _ in range(16)])
    case.figure = [model_figure(case, n) for n in (1, 2, 3)]
    out.append(case)
    return out


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", default=str(ROOT / "build" / "fit" / "cases"))
    parser.add_argument("--seed", type=int, default=11)
    args = parser.parse_args()
    for case in cases(args.seed):
        events = case.write(Path(args.out) / case.name)
        print(f"{case.name}: {sum(len(m) for m in case.measurements)} gates, events {events}, "
              f"model gate_cycles {case.figure}")


if __name__ == "__main__":
    main()
