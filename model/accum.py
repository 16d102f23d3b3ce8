"""Bit-exact model of the accumulation front end and its two banks."""

from itertools import combinations

# Hsiao (30,24) columns: weight-three vectors in order, then weight five without check bit 0, 1, 2, 3
COLUMNS = [sum(1 << r for r in rows) for rows in combinations(range(6), 3)]
COLUMNS += [0x3F & ~(1 << missing) for missing in range(4)]

GATE_WORDS = 8
SRAM_WORDS = 256


def encode(data):
    check = 0
    for i, column in enumerate(COLUMNS):
        if data >> i & 1:
            check ^= column
    return check


def codeword(data, flip=0):
    return (data & 0xFFFFFF) | ((encode(data & 0xFFFFFF) ^ flip) << 24)


def decode(code):
    """Returns (data, single, double) exactly as secded_decode does."""
    data = code & 0xFFFFFF
    syndrome = encode(data) ^ (code >> 24 & 0x3F)
    odd = bin(syndrome).count("1") & 1
    double = syndrome != 0 and (not odd or syndrome in (0b101111, 0b011111))
    single = syndrome != 0 and not double
    for i, column in enumerate(COLUMNS):
        if syndrome == column:
            data ^= 1 << i
    return data, single, double


class Bank:
    """Two SRAMs of one buffer, the per-gate error bits and the event counts of its reads."""

    def __init__(self, counts):
        self.words = [[None] * SRAM_WORDS, [None] * SRAM_WORDS]
        self.error = [False] * 64
        self.counts = counts
        self.double_gates = []

    def _read(self, odd, addr):
        word = self.words[odd][addr]
        assert word is not None, "read of a word never written"
        low = decode(word & 0x3FFFFFFF)
        high = decode(word >> 30 & 0x3FFFFFFF)
        singles = int(low[1]) + int(high[1])
        doubles = int(low[2]) + int(high[2])
        self.counts["single"] += singles
        self.counts["double"] += doubles
        self.double_gates += [addr >> 2] * doubles
        return low[0], high[0], doubles

    def beat(self, index, data, first, inject):
        """One beat of a shot: write on the first shot, else read, correct, add and write back."""
        odd = index & 1
        addr = index >> 1
        gate = index >> 3
        if first:
            low, high = 0, 0
            self.error[gate] = False
        else:
            low, high, doubles = self._read(odd, addr)
            if doubles:
                self.error[gate] = True
        low = (low + (data & 0xFFFF)) & 0xFFFFFF
        high = (high + (data >> 16)) & 0xFFFFFF
        flip = inject[1] if inject[0] and inject[2] == gate else 0
        self.words[odd][addr] = codeword(low, flip) | (codeword(high) << 30)

    def read_gate(self, gate):
        """Background-stage read of one gate: 16 corrected sums and the gate's error flag."""
        pixels = []
        error = False
        for word in range(GATE_WORDS):
            index = gate * GATE_WORDS + word
            low, high, doubles = self._read(index & 1, index >> 1)
            error = error or self.error[gate] or doubles > 0
            if doubles:
                self.error[gate] = True
            pixels += [low, high]
        return pixels, error


def accumulate(frames, gates, injection):
    """One measurement from its good shots (frames[shot][gate][pixel]) into a fresh buffer, then every
    gate read back once as the background stage does. Returns the sums as read (sums[gate][pixel]), the
    number of corrected codewords, and the gate of every codeword found with a double error, so that the
    length of that list is the double count and a gate in it has its error bit set. Reads made by shots
    that were later discarded (wrong length, ABORT) are not included here."""
    counts = {"single": 0, "double": 0}
    bank = Bank(counts)
    for shot, frame in enumerate(frames):
        for gate in range(gates):
            pixels = frame[gate]
            for word in range(GATE_WORDS):
                data = pixels[2 * word] | (pixels[2 * word + 1] << 16)
                bank.beat(gate * GATE_WORDS + word, data, shot == 0, injection)
    sums = [bank.read_gate(gate)[0] for gate in range(gates)]
    return sums, counts["single"], bank.double_gates


class Front:
    """Transaction model of accum_front: one call per accepted beat or control event.

    Buffers handed to the background stage are freed when free_all() is called (the testbench
    waits for that) or never while the sink is held.
    """

    def __init__(self, cfg, on_measurement):
        self.cfg = cfg
        self.on_measurement = on_measurement
        self.counts = {"single": 0, "double": 0, "shot_error": 0, "stall": 0}
        self.banks = [Bank(self.counts), Bank(self.counts)]
        self.reset()

    def reset(self):
        self.state = "idle"
        self.run = False
        self.buffer = 1
        self.taken = [False, False]
        self.at_background = []
        self.beat_index = 0
        self.shot_index = 0
        self.started = False

    def inject(self):
        return (self.cfg["inject_en"], self.cfg["inject_mask"], self.cfg["inject_gate"])

    def free_all(self):
        for buffer in self.at_background:
            self.taken[buffer] = False
        self.at_background = []
        if self.state == "stall" and self.run:
            self._allocate()

    def _allocate(self):
        if not self.taken[1 - self.buffer]:
            self.buffer = 1 - self.buffer
        elif self.taken[self.buffer]:
            if self.state != "stall":
                self.counts["stall"] += 1
            self.state = "stall"
            return
        self.taken[self.buffer] = True
        self.state = "acquire"

    def _release(self):
        self.taken[self.buffer] = False

    def set_run(self, run):
        self.run = run
        if run and self.state == "idle":
            self.state = "align"
        if not run:
            if self.state in ("align", "stall"):
                self.state = "idle"
            elif self.state == "skip" or (self.state == "acquire" and not self.started):
                self._release()
                self.state = "idle"

    def abort(self):
        if self.state in ("acquire", "skip"):
            self._release()
        self.state = "idle"
        self.started = False
        self.run = False

    def needs_free(self):
        """True if the next beat with det_last could make the front end look for a buffer."""
        return self.state == "align" or (
            self.state == "acquire" and self.shot_index == self.cfg["shots"] - 1)

    def beat(self, data, last):
        state = self.state
        if state in ("idle", "stall"):
            return
        if state == "align":
            if last:
                self.beat_index = 0
                self.shot_index = 0
                self._allocate()
            return
        if state == "skip":
            if last:
                self.state = "acquire"
            return

        last_index = self.cfg["gates"] * GATE_WORDS - 1
        at_last = self.beat_index == last_index
        bank = self.banks[self.buffer]
        bank.beat(self.beat_index, data, self.shot_index == 0, self.inject())
        self.started = True
        self.beat_index += 1
        if last != at_last:
            self.counts["shot_error"] += 1
            self.beat_index = 0
            self.shot_index = 0
            self.started = False
            if not self.run:
                self._release()
                self.state = "idle"
            elif not last:
                self.state = "skip"
            return
        if not at_last:
            return
        self.beat_index = 0
        self.shot_index += 1
        if self.shot_index < self.cfg["shots"]:
            return
        self.shot_index = 0
        self.started = False
        self.at_background.append(self.buffer)
        self.on_measurement(bank, self.cfg["shots"])
        if not self.run:
            self.state = "idle"
        else:
            self._allocate()
