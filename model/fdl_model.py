CONDUCTORS = 6
ENDS = 2
PROPAGATION_TAPS = 144
ADMITTANCE_TAPS = 24
WORDS = 1008
WORD_BYTES = 32
WAVE_RING = 480
VOLTAGE_RING = 32
TAU_MIN = 2
TAU_MAX = 320

SAMPLE_BITS = 24
TAP_BITS = 18
ACCUMULATOR_BITS = 48

PROPAGATION = "propagation"
ADMITTANCE = "admittance"


# FIXED POINT

def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def fits(value, bits):
    return -(1 << (bits - 1)) <= value < (1 << (bits - 1))


def round16(value):
    return (value + (1 << 15)) >> 16


def round17(value):
    return (value + (1 << 16)) >> 17


# COEFFICIENT WINDOW

def group_sources(groups):
    if groups not in (1, 2, 3):
        raise ValueError(f"GROUPS must be 1, 2 or 3, not {groups}")
    return CONDUCTORS // groups


def tap_of_word(word, groups=2):
    """Return (kind, source conductor j, tap index k) held by coefficient word W."""
    sources = group_sources(groups)
    group_words = 168 * sources
    if not 0 <= word < WORDS:
        raise ValueError(f"coefficient word {word} out of range")
    group, local = divmod(word, group_words)
    if local < 144 * sources:
        source, k = divmod(local, PROPAGATION_TAPS)
        return PROPAGATION, sources * group + source, k
    if local < 167 * sources:
        source, index = divmod(local - 144 * sources, ADMITTANCE_TAPS - 1)
        return ADMITTANCE, sources * group + source, index + 1
    return ADMITTANCE, sources * group + local - 167 * sources, 0


def word_of_tap(kind, source, k, groups=2):
    sources = group_sources(groups)
    group, local = divmod(source, sources)
    base = 168 * sources * group
    if kind == PROPAGATION and 0 <= k < PROPAGATION_TAPS:
        return base + PROPAGATION_TAPS * local + k
    if kind == ADMITTANCE and 1 <= k < ADMITTANCE_TAPS:
        return base + 144 * sources + (ADMITTANCE_TAPS - 1) * local + k - 1
    if kind == ADMITTANCE and k == 0:
        return base + 167 * sources + local
    raise ValueError(f"no {kind} tap k = {k}")


def window_offset(word, destination):
    return WORD_BYTES * word + 4 * destination


def tap_of_offset(offset, groups=2):
    """Return (kind, d, j, k) for a byte offset in the window, or None where no tap is held."""
    word, byte = divmod(offset, WORD_BYTES)
    destination, remainder = divmod(byte, 4)
    if remainder or destination >= CONDUCTORS or word >= WORDS:
        return None
    kind, source, k = tap_of_word(word, groups)
    return kind, destination, source, k


# SOLVER BEATS

def pack_beat(values):
    beat = 0
    for conductor, value in enumerate(values):
        beat |= (value & ((1 << SAMPLE_BITS) - 1)) << (SAMPLE_BITS * conductor)
    return beat


def unpack_beat(beat):
    return [signed(beat >> (SAMPLE_BITS * conductor), SAMPLE_BITS) for conductor in range(CONDUCTORS)]


# LINE UNIT

class FdlModel:
    """Bit-exact model of the fdl datapath, one call of step() per solver step."""

    def __init__(self, groups=2):
        self.groups = groups
        self.sources = group_sources(groups)
        self.propagation = [[[0] * PROPAGATION_TAPS for _ in range(CONDUCTORS)] for _ in range(CONDUCTORS)]
        self.admittance = [[[0] * ADMITTANCE_TAPS for _ in range(CONDUCTORS)] for _ in range(CONDUCTORS)]
        self.tau = [TAU_MIN] * CONDUCTORS
        self.clear_flags()
        self.start()

    # run control

    def start(self):
        self.steps = 0
        self.waves = [[[0] * WAVE_RING for _ in range(CONDUCTORS)] for _ in range(ENDS)]
        self.voltages = [[[0] * VOLTAGE_RING for _ in range(CONDUCTORS)] for _ in range(ENDS)]
        self.incident_banks = [[[0] * CONDUCTORS for _ in range(ENDS)] for _ in range(2)]
        self.accumulators = None

    def clear_flags(self):
        self.acc_ovf = False
        self.sat = False

    # registers and taps

    def set_tau(self, source, value):
        if not TAU_MIN <= value <= TAU_MAX:
            raise ValueError(f"tau {value} outside {TAU_MIN} to {TAU_MAX}")
        self.tau[source] = value

    def set_propagation_tap(self, destination, source, k, value):
        self.propagation[destination][source][k] = self._tap(value)

    def set_admittance_tap(self, destination, source, k, value):
        self.admittance[destination][source][k] = self._tap(value)

    def _tap(self, value):
        if not fits(value, TAP_BITS):
            raise ValueError(f"tap {value} is not an 18-bit signed value")
        return value

    def _tap_table(self, kind):
        return self.propagation if kind == PROPAGATION else self.admittance

    def write_coef(self, word, destination, data):
        kind, source, k = tap_of_word(word, self.groups)
        self._tap_table(kind)[destination][source][k] = signed(data, TAP_BITS)

    def read_coef(self, word, destination):
        kind, source, k = tap_of_word(word, self.groups)
        return self._tap_table(kind)[destination][source][k]

    def coefficient_words(self):
        return [[self.read_coef(word, destination) for destination in range(CONDUCTORS)] for word in range(WORDS)]

    # number formats

    def _round16(self, value):
        return round16(value)

    def _round17(self, value):
        return round17(value)

    def _sat24(self, value):
        limit = 1 << (SAMPLE_BITS - 1)
        if value >= limit:
            self.sat = True
            return limit - 1
        if value < -limit:
            self.sat = True
            return -limit
        return value

    def _accumulate(self, total, product):
        total += product
        if not fits(total, ACCUMULATOR_BITS):
            self.acc_ovf = True
            total = signed(total, ACCUMULATOR_BITS)
        return total

    def _group_sum(self, end, destination):
        return sum(self.accumulators[group][end][destination] for group in range(self.groups))

    # history

    def wave(self, end, source, step):
        """Reflected wave w[e][j](m) as written to history, zero before the run start."""
        if step < 0:
            return 0
        if not step <= self.steps - 1 < step + WAVE_RING:
            raise IndexError(f"w({step}) is not held at step {self.steps}")
        return self.waves[end][source][step % WAVE_RING]

    def voltage(self, end, source, step):
        if step < 0:
            return 0
        if not step <= self.steps - 1 < step + VOLTAGE_RING:
            raise IndexError(f"v({step}) is not held at step {self.steps}")
        return self.voltages[end][source][step % VOLTAGE_RING]

    def _incident_bank(self, step):
        return self.incident_banks[step % 2]

    def incident(self, end, destination, step):
        """Incident-wave bank of step m, which holds q(n) and, once the bulk of step n has run, q(n+1)."""
        return self._incident_bank(step)[end][destination]

    # schedule

    def bulk(self):
        """Propagation taps, snapshot of q(n+1) and admittance taps k = 1 to 23 for step n."""
        if self.accumulators is not None:
            return
        step = self.steps
        self.accumulators = [[[0] * CONDUCTORS for _ in range(ENDS)] for _ in range(self.groups)]

        # propagation taps
        for group in range(self.groups):
            for end in range(ENDS):
                far = 1 - end
                for destination in range(CONDUCTORS):
                    total = 0
                    for source in range(self.sources * group, self.sources * (group + 1)):
                        taps = self.propagation[destination][source]
                        newest = step + 1 - self.tau[source]
                        for k in range(PROPAGATION_TAPS):
                            total = self._accumulate(total, taps[k] * self.wave(far, source, newest - k))
                    self.accumulators[group][end][destination] = total

        # snapshot
        bank = self._incident_bank(step + 1)
        for end in range(ENDS):
            for destination in range(CONDUCTORS):
                bank[end][destination] = self._sat24(self._round17(self._group_sum(end, destination)))

        # admittance taps k = 1 to 23
        for group in range(self.groups):
            for end in range(ENDS):
                for destination in range(CONDUCTORS):
                    total = self.accumulators[group][end][destination]
                    for source in range(self.sources * group, self.sources * (group + 1)):
                        taps = self.admittance[destination][source]
                        for k in range(1, ADMITTANCE_TAPS):
                            total = self._accumulate(total, taps[k] * self.voltage(end, source, step - k))
                    self.accumulators[group][end][destination] = total

    def step(self, v_a, i_a, v_b, i_b):
        """Take the samples of step n and return (h[A](n+1), h[B](n+1))."""
        for values in (v_a, i_a, v_b, i_b):
            if len(values) != CONDUCTORS or not all(fits(value, SAMPLE_BITS) for value in values):
                raise ValueError("a beat holds six 24-bit signed samples")
        self.bulk()
        step = self.steps
        voltages = (v_a, v_b)
        currents = (i_a, i_b)

        # wave former
        incident = self._incident_bank(step)
        for end in range(ENDS):
            for source in range(CONDUCTORS):
                wave = self._sat24(currents[end][source] + incident[end][source])
                self.waves[end][source][step % WAVE_RING] = wave
                self.voltages[end][source][step % VOLTAGE_RING] = voltages[end][source]

        # admittance taps k = 0
        for group in range(self.groups):
            for end in range(ENDS):
                for destination in range(CONDUCTORS):
                    total = self.accumulators[group][end][destination]
                    for source in range(self.sources * group, self.sources * (group + 1)):
                        total = self._accumulate(total, self.admittance[destination][source][0] * voltages[end][source])
                    self.accumulators[group][end][destination] = total

        # history currents
        history = [[self._sat24(self._round16(self._group_sum(end, destination)))
                    for destination in range(CONDUCTORS)] for end in range(ENDS)]
        self.accumulators = None
        self.steps += 1
        return history[0], history[1]
