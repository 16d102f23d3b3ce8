"""Self-test of the fit model: accuracy against a float64 least-squares fit, the special cases, and the
agreement of the scheduled sequence with fit.py."""

import random
import sys
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parent))

import fp32  # noqa: E402
import fit  # noqa: E402
import schedule  # noqa: E402

BF = fp32.from_float
results = {"passed": 0, "failed": 0}


def check(ok, what):
    if ok:
        results["passed"] += 1
    else:
        results["failed"] += 1
        print(f"FAIL {what}")


# Float64 reference: Levenberg-Marquardt on center, width and amplitude
def least_squares(y, start):
    x = np.arange(16.0)
    p = np.array(start, dtype=float)

    def cost(q):
        return float(np.sum((y - q[2] / (1.0 + ((x - q[0]) / q[1]) ** 2)) ** 2))

    damping = 1e-3
    for _ in range(200):
        d = (x - p[0]) / p[1]
        r = 1.0 / (1.0 + d * d)
        e = y - p[2] * r
        jacobian = np.stack([2 * p[2] * d * r * r / p[1], 2 * p[2] * d * d * r * r / p[1], r], 1)
        normal = jacobian.T @ jacobian
        step = np.linalg.solve(normal + damping * np.diag(np.diag(normal)), jacobian.T @ e)
        if cost(p + step) < cost(p):
            p = p + step
            damping *= 0.3
        else:
            damping *= 10.0
        if np.max(np.abs(step)) < 1e-13:
            break
    return p


def accuracy(count=200, noise=0.01):
    rng = random.Random(5)
    worst = 0.0
    for _ in range(count):
        center = rng.uniform(3, 12)
        width = rng.uniform(1.5, 4)
        amplitude = 10 ** rng.uniform(3, 5)
        samples = schedule.lorentzian(center, width, amplitude, noise, rng)
        y = np.array([fp32.to_float(s) for s in samples])
        result = fit.fit(samples, schedule.peak_of(samples))
        check(result["valid"] and result["iterations"] == fit.ITERATIONS, f"fit of c={center:.3f} w={width:.3f}")
        if not result["valid"]:
            continue
        got = [fp32.to_float(result[k]) for k in ("center", "width", "amplitude")]
        reference = min((least_squares(y, s) for s in ([center, width, amplitude], got)),
                        key=lambda q: float(np.sum((y - q[2] / (1 + ((np.arange(16) - q[0]) / q[1]) ** 2)) ** 2)))
        error = abs(got[0] - reference[0])
        worst = max(worst, error)
        check(error < 1e-3, f"center {got[0]} against {reference[0]}")
        check(abs(got[1] / reference[1] - 1) < 1e-3, f"width {got[1]} against {reference[1]}")
        check(abs(got[2] / reference[2] - 1) < 1e-3, f"amplitude {got[2]} against {reference[2]}")
    return worst


def special_cases():
    rng = random.Random(9)

    # Reciprocal within two units in the last place
    for _ in range(200):
        d = BF(rng.uniform(0.01, 300.0) * rng.choice((1, -1)))
        got = fp32.to_float(fit.recip(d))
        want = 1.0 / fp32.to_float(d)
        check(abs(got / want - 1) < 2.5 * 2.0 ** -23, f"reciprocal of {fp32.to_float(d)}")

    # Invalid gates: flat, edge-peaked with no maximum, negative
    check(not fit.fit([BF(500.0)] * 16, 1)["valid"], "flat gate is invalid")
    edge = [BF(3.0e4 / (1.0 + (x / 1.2) ** 2)) for x in range(16)]
    check(not fit.fit(edge, 1)["valid"], "edge-peaked gate is invalid")
    check(not fit.fit([BF(-100.0 - x) for x in range(16)], 1)["valid"], "negative gate is invalid")

    # Early stop, and a threshold of 0, a negative one or a NaN never stops
    samples = schedule.lorentzian(7.3, 2.2, 2e4, 0.0, rng)
    check(fit.fit(samples, schedule.peak_of(samples), BF(1e-3))["iterations"] < fit.ITERATIONS, "early stop")
    for threshold in (0, BF(-1.0), fit.NAN):
        check(fit.fit(samples, schedule.peak_of(samples), threshold)["iterations"] == fit.ITERATIONS,
              f"threshold {threshold:08x} runs six iterations")

    # Table position split, clamps and NaN
    table = schedule.default_table()
    check(fit.map_position(BF(-3.5)) == (False, True, 0, fit.ZERO), "position below 0 clamps")
    check(fit.map_position(BF(255.0)) == (False, True, 254, fit.ONE), "position 255 clamps")
    check(fit.map_position(BF(254.75)) == (False, False, 254, BF(0.75)), "position 254.75")
    check(fit.map_position(BF(0.375)) == (False, False, 0, BF(0.375)), "position below 1")
    check(fit.map_position(fit.NAN)[0], "NaN position")
    wind, clamped = fit.wind_value(BF(4.0), BF(100.0), BF(8.0), table)
    t0, t1 = table[132], table[133]
    check(wind == t0 and not clamped, "wind at a whole table position is the table word")
    wind, clamped = fit.wind_value(BF(4.0625), BF(100.0), BF(8.0), table)
    half = fp32.fma(BF(0.5), fp32.fma(fp32.neg(t0), fit.ONE, t1), t0)
    check(wind == half and not clamped, "wind halfway between two table words")


def schedule_agreement():
    """The scheduled sequence, with its register allocation, gives the results of fit.py."""
    rng = random.Random(13)
    gates = [schedule.Gate(g, 0, schedule.lorentzian(rng.uniform(3, 12), rng.uniform(1.5, 4), 10 ** rng.uniform(3, 5),
                                                     0.01, rng), 0, reference=(g == 0)) for g in range(6)]
    for gate in gates:
        gate.peak = schedule.peak_of(gate.samples)
    table = schedule.default_table()
    for contexts in (1, 2, 3):
        engine, _ = schedule.run(contexts, [gates], table, BF(8.0), BF(128.0))
        check(schedule.check_results(engine, [gates], table, BF(8.0), BF(128.0)) == 0,
              f"scheduled sequence at {contexts} contexts")


def throughput():
    measurements = schedule.workload(3)
    engine, spans = schedule.run(2, measurements, schedule.default_table(), BF(8.0), BF(128.0))
    per_gate = spans[-2] / len(measurements[-2])
    check(per_gate <= 1800, f"{per_gate:.0f} cycles per gate at two contexts")
    return per_gate


def main():
    worst = accuracy()
    special_cases()
    schedule_agreement()
    per_gate = throughput()
    print(f"worst center error {worst:.2e} pixel, {per_gate:.0f} cycles per gate at two contexts")
    print(f"{results['passed']} passed, {results['failed']} failed")
    sys.exit(1 if results["failed"] else 0)


if __name__ == "__main__":
    main()
