"""Cycle model of the fit sequencer, with the operation sequence of every phase, the scoreboard and the arbiter."""

import argparse
import sys
from dataclasses import dataclass
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

import fp32  # noqa: E402
import fit  # noqa: E402
from fit import map_position, reference_base, wind_value  # noqa: E402

FMA_LATENCY = 6
MUL_LATENCY = 4
REGISTERS = 16
LOAD_CYCLES = 40
RESULT_GAP = 3
# The sequencer takes every decision the way a valid fit goes. A decision that goes the other way
# refills the lookahead, so its next operation is seen two cycles after it and issues a cycle later.
DIVERT_HIDDEN = 2


@dataclass
class Op:
    """One issue slot of a context. Sources are ('r', n), ('s', x), ('y', x), ('i',), ('1',) or ('0',)."""
    unit: str
    a: tuple = ("0",)
    b: tuple = ("0",)
    c: tuple = ("0",)
    neg_a: bool = False
    neg_c: bool = False
    seed: bool = False
    dst: tuple = None
    imm: object = 0
    check: str = None
    capture: bool = False


def F(a, b, c, dst, imm=0, neg_a=False, neg_c=False, check=None, capture=False):
    return Op("F", a, b, c, neg_a, neg_c, False, dst, imm, check, capture)


def M(a, b, dst, imm=0, check=None):
    return Op("M", a, b, ("0",), False, False, False, dst, imm, check)


def SEED(a, dst):
    return Op("M", a, ("0",), ("0",), False, False, True, dst)


def R(n):
    return ("r", n)


def S(x):
    return ("s", x)


def Y(x):
    return ("y", x)


IMM = ("i",)
ONE = ("1",)
ZERO = ("0",)
BF = fp32.from_float

# Register names
OFFSET, K, AMP, SHIFT = 0, 1, 2, 3
S00, S01, XS01, S11, XS11, RY, TY, XTY = 4, 5, 6, 7, 8, 9, 10, 11


def position(x, p):
    return BF(float(x - p))


# Parabola start and the first width estimate
def start_ops(p):
    return [
        M(Y(p - 1), ONE, R(4)),
        F(R(4), ONE, Y(p + 1), R(5), neg_c=True),
        F(R(4), ONE, Y(p + 1), R(6)),
        M(R(5), IMM, R(9), imm=BF(0.5)),
        F(Y(p), IMM, R(6), R(6), imm=BF(-2.0), check="negative"),
        M(R(5), IMM, R(5), imm=BF(-0.25)),
        SEED(R(6), R(7)),
        F(R(6), R(7), IMM, R(8), imm=BF(2.0), neg_a=True),
        M(R(7), R(8), R(7)),
        F(R(6), R(7), IMM, R(8), imm=BF(2.0), neg_a=True),
        M(R(7), R(8), R(7)),
        M(R(9), R(7), R(OFFSET), check="finite"),
        M(R(7), IMM, R(7), imm=BF(-2.0)),
        F(R(OFFSET), R(5), Y(p), R(AMP), check="positive"),
        F(R(AMP), R(7), ONE, R(6), neg_c=True, check="positive"),
        F(R(6), IMM, ONE, R(8), imm=BF(0.25)),
        M(R(6), IMM, R(6), imm=BF(-0.5)),
        SEED(R(8), R(9)),
        F(R(8), R(9), IMM, R(10), imm=BF(2.0), neg_a=True),
        M(R(9), R(10), R(9)),
        F(R(8), R(9), IMM, R(10), imm=BF(2.0), neg_a=True),
        M(R(9), R(10), R(9)),
        M(R(9), R(9), R(10)),
        F(R(6), R(10), IMM, R(10), imm=BF(1.5)),
        M(R(9), R(10), R(K), check="positive"),
        M(R(K), R(OFFSET), R(SHIFT)),
    ]


# Pass 1: software-pipelined reciprocal chains, q held in the scratch, six register pairs
PASS1_SETS = 6


def pass1_op(slot, x, p):
    h = 4 + 2 * (x % PASS1_SETS)
    b = h + 1
    return [
        F(IMM, R(K), R(SHIFT), R(h), imm=position(x, p), neg_c=True),
        F(R(h), R(h), ONE, S(x)),
        SEED(S(x), R(b)),
        F(S(x), R(b), IMM, R(h), imm=BF(2.0), neg_a=True),
        M(R(b), R(h), R(b)),
        F(S(x), R(b), IMM, R(h), imm=BF(2.0), neg_a=True),
        M(R(b), R(h), S(x)),
    ][slot]


# Body order as (slot, stage)
PASS1_BODY = [(0, 0), (1, 1), (2, 2), (5, 4), (6, 5), (4, 3), (3, 2)]


def loop_ops(body, make, p):
    stages = max(stage for _, stage in body)
    ops = []
    for i in range(16 + stages):
        for slot, stage in body:
            x = i - stage
            if 0 <= x < 16:
                ops.append(make(slot, x, p))
    return ops


def pass1_ops(p):
    return loop_ops(PASS1_BODY, pass1_op, p)


# Pass 2: eight running sums, t and u alternate between two registers each
def pass2_op(slot, x, p):
    t = 12 + x % 2
    u = 14 + x % 2

    def acc(n):
        return ZERO if x == 0 else R(n)

    return [
        M(S(x), S(x), R(t)),
        M(R(t), IMM, R(u), imm=position(x, p)),
        F(S(x), S(x), acc(S00), R(S00)),
        F(S(x), R(t), acc(S01), R(S01)),
        F(R(t), R(t), acc(S11), R(S11)),
        F(S(x), Y(x), acc(RY), R(RY)),
        F(R(t), Y(x), acc(TY), R(TY)),
        F(S(x), R(u), acc(XS01), R(XS01)),
        F(R(t), R(u), acc(XS11), R(XS11)),
        F(R(u), Y(x), acc(XTY), R(XTY)),
    ][slot]


PASS2_BODY = [(0, 0), (2, 1), (3, 1), (4, 1), (1, 0), (5, 1), (6, 1), (7, 1), (8, 1), (9, 1)]


def pass2_ops(p):
    return loop_ops(PASS2_BODY, pass2_op, p)


# Cramer solve and update
def solve_ops():
    return [
        M(R(K), R(XS01), R(6)),
        M(R(K), R(XS11), R(8)),
        M(R(K), R(XTY), R(11)),
        M(R(S01), R(S01), R(14)),
        F(R(SHIFT), R(S01), R(6), R(6), neg_a=True),
        F(R(SHIFT), R(S11), R(8), R(8), neg_a=True),
        F(R(SHIFT), R(TY), R(11), R(11), neg_a=True),
        F(R(S11), ONE, R(S01), R(3), neg_a=True),
        F(R(S00), R(S11), R(14), R(14), neg_c=True),
        F(R(AMP), R(S00), R(RY), R(9), neg_a=True),
        M(R(6), R(S11), R(12)),
        M(R(S00), R(8), R(13)),
        F(R(AMP), R(S01), R(TY), R(10), neg_a=True),
        M(R(S11), R(3), R(7)),
        F(R(S01), R(8), R(12), R(12), neg_c=True),
        F(R(S01), R(6), R(13), R(13), neg_c=True),
        M(R(S01), R(3), R(5)),
        M(R(6), R(12), R(15)),
        M(R(S00), R(3), R(4)),
        F(R(AMP), R(6), R(11), R(11), neg_a=True),
        F(R(8), R(8), R(7), R(7), neg_a=True),
        F(R(8), R(13), R(15), R(15)),
        F(R(6), R(8), R(5), R(5), neg_c=True),
        F(R(6), R(6), R(4), R(4), neg_a=True),
        M(R(AMP), R(K), R(8)),
        F(R(3), R(14), R(15), R(3), check="positive"),
        M(R(7), R(9), R(7)),
        M(R(8), R(3), R(3)),
        F(R(5), R(10), R(7), R(7)),
        M(R(5), R(9), R(5)),
        M(R(12), R(9), R(9)),
        SEED(R(3), R(15)),
        F(R(4), R(10), R(5), R(5)),
        F(R(13), R(10), R(9), R(9)),
        F(R(3), R(15), IMM, R(6), imm=BF(2.0), neg_a=True),
        F(R(12), R(11), R(7), R(7)),
        F(R(13), R(11), R(5), R(5)),
        M(R(15), R(6), R(15)),
        F(R(14), R(11), R(9), R(9)),
        M(R(K), R(K), R(4)),
        F(R(3), R(15), IMM, R(6), imm=BF(2.0), neg_a=True),
        M(R(9), IMM, R(9), imm=BF(0.5)),
        M(R(15), R(6), R(15)),
        M(R(5), R(4), R(4)),
        F(R(7), ONE, R(5), R(7)),
        M(R(4), IMM, R(4), imm=BF(0.5)),
        F(R(9), R(15), R(OFFSET), R(OFFSET), check="finite"),
        M(R(9), R(15), R(9), check="step"),
        F(R(4), R(15), R(K), R(K), check="positive"),
        M(R(8), R(15), R(8)),
        F(R(7), R(8), R(AMP), R(AMP), check="positive"),
        M(R(K), R(OFFSET), R(SHIFT)),
    ]


# Width, absolute center and, for the reference, the table base
def end_ops(p):
    return [
        SEED(R(K), R(4)),
        F(R(K), R(4), IMM, R(5), imm=BF(2.0), neg_a=True),
        M(R(4), R(5), R(4)),
        F(R(K), R(4), IMM, R(5), imm=BF(2.0), neg_a=True),
        M(R(4), R(5), R(4)),
        F(IMM, ONE, R(OFFSET), R(OFFSET), imm=fit.PIXEL[p], check="center"),
    ]


def base_ops():
    return [
        M(IMM, ONE, R(6), imm="offset"),
        F(R(0), IMM, R(6), ("base",), imm="scale", neg_a=True),
    ]


def wind_position_ops():
    return [
        M(IMM, ONE, R(5), imm="base"),
        F(R(0), IMM, R(5), R(5), imm="scale", capture=True),
    ]


def wind_table_ops():
    return [
        M(IMM, ONE, R(6), imm="t0"),
        F(R(6), ONE, IMM, R(7), imm="t1", neg_a=True),
        F(IMM, R(7), R(6), R(8), imm="fraction"),
    ]


# Program of one gate, as a generator of ops and pseudo-ops
def program(context):
    gate = context.gate
    engine = context.engine
    if gate.error:
        if gate.reference:
            engine.end_reference(gate.parity, False)
        yield Op("RESULT", imm="nan")
        return

    context.enter("start")
    for op in start_ops(gate.peak):
        yield op
    iteration = 0
    while True:
        yield Op("CHECK")
        if context.invalid or iteration == fit.ITERATIONS or context.stop:
            context.diverted = context.invalid or iteration != fit.ITERATIONS
            break
        iteration += 1
        context.iterations = iteration
        context.enter("pass1")
        for op in pass1_ops(gate.peak):
            yield op
        context.enter("pass2")
        for op in pass2_ops(gate.peak):
            yield op
        context.enter("solve")
        for op in solve_ops():
            yield op

    if not context.invalid:
        context.enter("end")
        for op in end_ops(gate.peak):
            yield op
        yield Op("CHECK")
        context.diverted = context.invalid
    if context.invalid:
        engine.events["fit_invalid"] += 1
        if gate.reference:
            engine.end_reference(gate.parity, False)
        yield Op("RESULT", imm="nan")
        return

    context.enter("wind")
    if gate.reference:
        for op in base_ops():
            yield op
    yield Op("REFWAIT")
    if not engine.reference_valid(gate.parity):
        context.diverted = True
        yield Op("RESULT", imm="windnan")
        return
    for op in wind_position_ops():
        yield op
    yield Op("WINDWAIT")
    if engine.wind.nan:
        engine.wind.release()
        context.diverted = True
        yield Op("RESULT", imm="windnan")
        return
    for op in wind_table_ops():
        yield op
    yield Op("RESULT")


@dataclass
class Gate:
    gate: int
    parity: int
    samples: list
    peak: int
    reference: bool = False
    error: bool = False
    measurement: int = 0


class Wind:
    """Table index, fraction and the two table reads, one gate at a time."""

    def __init__(self, table):
        self.table = table
        self.owner = None
        self.ready_at = None
        self.nan = False
        self.clamped = False
        self.words = {}

    def release(self):
        self.owner = None
        self.ready_at = None

    def capture(self, position, cycle):
        self.nan, self.clamped, index, fraction = map_position(position)
        if self.nan:
            self.ready_at = cycle + 2
            return
        self.words = {"t0": self.table[index], "t1": self.table[index + 1], "fraction": fraction}
        self.ready_at = cycle + 6


class Context:
    def __init__(self, engine, index):
        self.engine = engine
        self.index = index
        self.gate = None
        self.ready = [0] * REGISTERS
        self.regs = [0] * REGISTERS
        self.scratch = [0] * 16
        self.scratch_ready = [0] * 16
        self.checks_at = 0
        self.head = None
        self.program = None
        self.invalid = False
        self.stop = False
        self.iterations = 0
        self.started = None
        self.phase = "idle"
        self.age = (0, index)
        self.diverted = False
        self.visible_at = 0
        self.issue_from = 0

    def enter(self, phase):
        """Phase change: the context becomes the youngest in the arbiter's age order, ties by index."""
        self.phase = phase
        self.age = (self.engine.now, self.index)

    def load(self, gate, cycle):
        self.gate = gate
        self.invalid = False
        self.stop = False
        self.iterations = 0
        self.started = cycle
        self.program = program(self)
        self.head = next(self.program)

    def advance(self):
        try:
            self.head = next(self.program)
        except StopIteration:
            self.head = None
            self.gate = None

    # Operand values
    def value(self, source, op):
        kind = source[0]
        if kind == "r":
            return self.regs[source[1]]
        if kind == "s":
            return self.scratch[source[1]]
        if kind == "y":
            return self.gate.samples[source[1]]
        if kind == "1":
            return fit.ONE
        if kind == "0":
            return fit.ZERO
        if isinstance(op.imm, str):
            return self.engine.immediate(op.imm, self)
        return op.imm


class Engine:
    def __init__(self, contexts, table, scale, offset, threshold=fit.ZERO):
        self.contexts = [Context(self, i) for i in range(contexts)]
        self.table = table
        self.scale = scale
        self.offset = offset
        self.threshold = threshold
        self.wind = Wind(table)
        self.base = [None, None]
        self.reference = [None, None]
        self.events = {"fit_invalid": 0, "ref_invalid": 0, "tbl_clamp": 0}
        self.now = 0
        self.candidate = None
        self.result_busy_until = 0
        self.in_flight = []
        self.results = []
        self.writer_free_at = 0
        self.cycle = 0
        self.fma_busy = 0
        self.mul_busy = 0

    def immediate(self, name, context):
        if name == "scale":
            return self.scale
        if name == "offset":
            return self.offset
        if name == "base":
            return self.base[context.gate.parity]
        return self.wind.words[name]

    def end_reference(self, parity, valid):
        self.reference[parity] = valid
        if not valid:
            self.events["ref_invalid"] += 1

    def reference_valid(self, parity):
        return self.reference[parity]

    # Readiness of a context's head
    def ready(self, context, cycle):
        op = context.head
        if op.unit == "LOADING" or cycle < context.issue_from:
            return False
        if op.unit == "CHECK":
            return cycle >= context.checks_at
        if op.unit == "REFWAIT":
            return self.reference[context.gate.parity] is not None and (
                not self.reference[context.gate.parity] or self.wind.owner is None)
        if op.unit == "WINDWAIT":
            return self.wind.ready_at is not None and cycle >= self.wind.ready_at
        if op.unit == "RESULT":
            needs = [] if op.imm == "nan" else [R(0), R(4), R(AMP)] + ([] if op.imm else [R(8)])
            return (self.candidate is context and cycle >= self.writer_free_at
                    and all(context.ready[s[1]] <= cycle for s in needs))
        for source in (op.a, op.b, op.c):
            if source[0] == "r" and context.ready[source[1]] > cycle:
                return False
            if source[0] == "s" and context.scratch_ready[source[1]] > cycle:
                return False
        if op.dst and op.dst[0] == "r" and context.ready[op.dst[1]] > cycle:
            return False
        if op.dst and op.dst[0] == "s" and context.scratch_ready[op.dst[1]] > cycle:
            return False
        return True

    @staticmethod
    def ports(op):
        return {s[0] for s in (op.a, op.b, op.c) if s[0] in ("s", "y")}

    # Functional execution at issue, in program order
    def execute(self, context, op, cycle):
        a = context.value(op.a, op)
        b = context.value(op.b, op)
        c = context.value(op.c, op)
        if op.neg_a:
            a = fp32.neg(a)
        if op.neg_c:
            c = fp32.neg(c)
        if op.unit == "F":
            result = fp32.fma(a, b, c)
            latency = FMA_LATENCY
        elif op.seed:
            result = fp32.recip_seed(a)
            latency = MUL_LATENCY
        else:
            result = fp32.mul(a, b)
            latency = MUL_LATENCY
        if op.dst[0] == "r":
            context.regs[op.dst[1]] = result
            context.ready[op.dst[1]] = cycle + latency
        elif op.dst[0] == "s":
            context.scratch[op.dst[1]] = result
            context.scratch_ready[op.dst[1]] = cycle + latency + 2
        elif op.dst[0] == "base":
            self.in_flight.append((cycle + latency + 2, "base", context.gate.parity, result))
        if op.check:
            context.checks_at = max(context.checks_at, cycle + latency + 2)
            if op.check == "negative" and not fit.negative(result):
                context.invalid = True
            if op.check == "positive" and not fit.positive(result):
                context.invalid = True
            if op.check == "center" and not fit.in_range(result):
                context.invalid = True
            if op.check == "finite" and not fit.finite(result):
                context.invalid = True
            if op.check == "step":
                context.stop = fit.small_step(result, self.threshold)
        if op.capture:
            self.in_flight.append((cycle + latency + 1, "capture", context, result))

    def result(self, context, op, cycle):
        gate = context.gate
        nan = op.imm == "nan"
        values = {
            "gate": gate.gate,
            "measurement": gate.measurement,
            "parity": gate.parity,
            "center": fit.NAN if nan else context.regs[0],
            "width": fit.NAN if nan else context.regs[4],
            "amplitude": fit.NAN if nan else context.regs[AMP],
            "wind": fit.NAN if op.imm else context.regs[8],
            "cycle": cycle + 2,
            "iterations": context.iterations,
        }
        self.results.append(values)
        self.writer_free_at = cycle + RESULT_GAP + 2

    def update_candidate(self, cycle):
        """The candidate holds while its head is a result, else the lowest context waiting to write."""
        if self.candidate is not None and self.candidate.head is not None and self.candidate.head.unit == "RESULT":
            self.next_candidate = self.candidate
            return
        waiting = [c for c in self.contexts
                   if c.head is not None and c.head.unit == "RESULT" and cycle >= c.visible_at]
        self.next_candidate = waiting[0] if waiting else None

    def candidate_settled(self):
        self.candidate = self.next_candidate

    def step(self, cycle):
        # Write-backs that reach wind mapping
        for item in [i for i in self.in_flight if i[0] == cycle]:
            self.in_flight.remove(item)
            if item[1] == "base":
                self.base[item[2]] = item[3]
                self.end_reference(item[2], True)
            else:
                self.wind.capture(item[3], cycle)
                if self.wind.clamped:
                    self.events["tbl_clamp"] += 1

        # Result writer candidate for the next cycle, so that rs_meas comes from a register
        self.update_candidate(cycle)

        count = len(self.contexts)
        ready = [c.head is not None and self.ready(c, cycle) for c in self.contexts]

        # Pseudo-ops take effect without a unit; the lowest context takes a free wind unit
        for context, is_ready in zip(self.contexts, ready):
            op = context.head
            if is_ready and op.unit in ("CHECK", "REFWAIT", "WINDWAIT"):
                if op.unit == "REFWAIT" and self.reference[context.gate.parity]:
                    if self.wind.owner is not None:
                        continue
                    self.wind.owner = context
                context.advance()
                if context.diverted:
                    context.diverted = False
                    context.visible_at = cycle + DIVERT_HIDDEN
                    context.issue_from = cycle + DIVERT_HIDDEN + 1
                ready[context.index] = False

        # Pass-2 ops have the lowest priority, and among equals the context longest in its phase wins
        order = sorted(range(count), key=lambda i: (self.contexts[i].phase == "pass2", self.contexts[i].age))

        # A result write takes both units
        for index in order:
            context = self.contexts[index]
            if ready[index] and context.head.unit == "RESULT":
                self.result(context, context.head, cycle)
                context.advance()
                self.next_candidate = None
                self.candidate_settled()
                return

        fma_winner = None
        for index in order:
            context = self.contexts[index]
            if ready[index] and context.head.unit == "F":
                fma_winner = index
                break
        mul_winner = None
        taken = self.ports(self.contexts[fma_winner].head) if fma_winner is not None else set()
        for index in order:
            context = self.contexts[index]
            if ready[index] and context.head.unit == "M" and not (self.ports(context.head) & taken):
                mul_winner = index
                break

        for index in (fma_winner, mul_winner):
            if index is None:
                continue
            context = self.contexts[index]
            op = context.head
            self.execute(context, op, cycle)
            if op.unit == "F":
                self.fma_busy += 1
                if op.imm == "fraction":
                    self.wind.release()
            else:
                self.mul_busy += 1
            context.advance()
        self.candidate_settled()


def run(contexts, measurements, table, scale, offset, threshold=fit.ZERO, limit=10 ** 7):
    """Runs measurements (lists of Gate, reference first) back to back. Returns (engine, per-measurement spans)."""
    engine = Engine(contexts, table, scale, offset, threshold)
    queue = [g for m in measurements for g in m]
    loading = None
    starts = {}
    cycle = 0
    while cycle < limit:
        # Loader: one gate at a time into the lowest free context
        engine.now = cycle
        if loading is None and queue:
            free = [c for c in engine.contexts if c.head is None]
            waiting = queue[0].reference and queue[0].measurement >= 2 and sum(
                1 for r in engine.results if r["measurement"] == queue[0].measurement - 2) < len(
                measurements[queue[0].measurement - 2])
            if free and not waiting:
                loading = (free[0], queue.pop(0), cycle + LOAD_CYCLES)
                free[0].head = Op("LOADING")
        engine.step(cycle)

        # The gate starts in the cycle after its ld_start
        if loading and cycle == loading[2]:
            context, gate, _ = loading
            if gate.reference:
                engine.reference[gate.parity] = None
                engine.base[gate.parity] = None
            starts.setdefault(id(gate), cycle)
            context.load(gate, cycle)
            loading = None
        cycle += 1
        if not queue and loading is None and all(c.head is None for c in engine.contexts):
            break
    engine.cycle = cycle
    spans = []
    for number, gates in enumerate(measurements):
        written = [r["cycle"] for r in engine.results if r["measurement"] == number]
        spans.append(max(written) - starts[id(gates[0])])
    return engine, spans


# Workload
def lorentzian(center, width, amplitude, noise, rng):
    values = []
    for x in range(16):
        d = (x - center) / width
        values.append(amplitude / (1.0 + d * d) + rng.gauss(0.0, noise * amplitude))
    return [fp32.from_float(v) for v in values]


def peak_of(samples):
    values = [fp32.to_float(s) for s in samples]
    best = max(range(16), key=lambda x: (values[x], -x))
    return min(14, max(1, best))


def default_table():
    return [fp32.from_float(-40.0 + 80.0 * i / 255.0 + 0.5 * ((i * 37) % 11) / 11.0) for i in range(256)]


def workload(measurements=4, gates=16, seed=7):
    import random
    rng = random.Random(seed)
    out = []
    for m in range(measurements):
        gate_list = []
        for g in range(gates):
            samples = lorentzian(rng.uniform(3, 12), rng.uniform(1.5, 4), 10 ** rng.uniform(3, 5), 0.01, rng)
            gate_list.append(Gate(g, m % 2, samples, peak_of(samples), reference=(g == 0), measurement=m))
        out.append(gate_list)
    return out


def expected(measurements, table, scale, offset, threshold=fit.ZERO):
    """Results of fit.py and the wind model for every gate, keyed by (measurement, gate)."""
    out = {}
    for m, gates in enumerate(measurements):
        base = None
        for gate in gates:
            if gate.error:
                result = {"valid": False}
            else:
                result = fit.fit(gate.samples, gate.peak, threshold)
            if gate.reference:
                base = reference_base(result["center"], scale, offset) if result["valid"] else None
            if not result["valid"]:
                values = {"center": fit.NAN, "width": fit.NAN, "amplitude": fit.NAN, "wind": fit.NAN}
            else:
                values = {"center": result["center"], "width": result["width"], "amplitude": result["amplitude"]}
                values["wind"] = fit.NAN if base is None else wind_value(result["center"], base, scale, table)[0]
            out[(m, gate.gate)] = values
    return out


def check_results(engine, measurements, table, scale, offset, threshold=fit.ZERO):
    """Counts the gates whose four results differ from the model, or that never came out."""
    want = expected(measurements, table, scale, offset, threshold)
    got = {(r["measurement"], r["gate"]): r for r in engine.results}
    bad = 0
    for key, reference in want.items():
        result = got.get(key)
        if result is None or any(reference[name] != result[name] for name in reference):
            bad += 1
    return bad


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--measurements", type=int, default=4)
    args = parser.parse_args()
    table = default_table()
    scale = fp32.from_float(8.0)
    offset = fp32.from_float(128.0)
    for contexts in (1, 2, 3):
        engine, spans = run(contexts, workload(args.measurements), table, scale, offset)
        per_gate = spans[-2] / 16
        short = [r for r in engine.results if r["iterations"] != fit.ITERATIONS]
        mismatches = check_results(engine, workload(args.measurements), table, scale, offset)
        print(f"contexts {contexts}: cycles per gate {per_gate:.0f} (spans {spans}), "
              f"fma busy {engine.fma_busy / engine.cycle:.2f}, mul busy {engine.mul_busy / engine.cycle:.2f}, "
              f"fits short of six iterations {len(short)}, mismatches {mismatches}")


if __name__ == "__main__":
    main()
