from dataclasses import dataclass, field

import numpy as np

IMAGE_TAPS = 2
CHAINS = 4
FULL_SCALE = 2048

# word formats
OPERAND_BITS = 18
WORD_BITS = 32
PRODUCT_BITS = 37
STAGE_BITS = 40
SOURCE_BITS = 41
Q_BITS = 36
SAMPLE_SHIFT = 5
LEAKAGE_REGRESSOR = 1 << 15

# fraction bits
F_OPERAND = 16
F_WORD = 30
F_P = 14
F_E = 15
F_Q = 30
F_K = 14
F_GAIN = 13
F_RECIPROCAL = 17
F_ALPHA = 16

# shift offsets of the stage-3 shifter
SHIFT_OFFSET = 18
SHIFT_MAX = 63

# P scale
EXPONENT_MIN = -16
EXPONENT_MAX = 31
MANTISSA_BITS = 22
NORMAL_BITS = 29
SHIFT_LIMIT = 15
INITIAL_DIAGONAL = 1 << NORMAL_BITS
INITIAL_EXPONENT = -6

SEED_INDEX_BITS = 6
SEED_FRACTION = 10

STATE_STRIDE = 32
WEIGHT_STRIDE = 16
SET_OFFSET = 8

VALID_BIT = 24
TAG_SHIFT = 25


def size(taps=IMAGE_TAPS):
    return taps + 2


def wrap(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def clamp(value, low, high):
    return min(max(value, low), high)


def saturate(value, bits):
    return clamp(value, -(1 << (bits - 1)), (1 << (bits - 1)) - 1)


def saturated(value, bits):
    return saturate(value, bits) != value


def bit_length(value):
    return int(value).bit_length()


# capture words

def sample_of(word):
    return wrap(word >> 12, 12), wrap(word, 12)


def word_usable(word, address, length, tag):
    if address < 0 or address >= length:
        return False
    return (word >> VALID_BIT) & 1 == 1 and (word >> TAG_SHIFT) & 7 == tag


def sample_operand(sample):
    return sample[0] << SAMPLE_SHIFT, sample[1] << SAMPLE_SHIFT


def word_operand(word):
    return saturate((wrap(word, WORD_BITS) + (1 << 13)) >> 14, OPERAND_BITS)


# complex multiply-accumulate

SIGNS = {
    (False, False): (1, -1, 1, 1),
    (False, True): (1, 1, -1, 1),
    (True, False): (1, 1, 1, -1),
    (True, True): (1, -1, -1, -1),
}


def product(a, b, conj_a=False, conj_b=False, negate=False):
    signs = SIGNS[(conj_a, conj_b)]
    if negate:
        signs = tuple(-x for x in signs)
    ar, ai = a
    br, bi = b
    real = signs[0] * ar * br + signs[1] * ai * bi
    imag = signs[2] * ar * bi + signs[3] * ai * br
    return real, imag


def scale(value, shift):
    """Stage 3: value * 2^-shift saturated to 40 bits, and the rounding bit below it."""
    amount = clamp(shift + SHIFT_OFFSET, 0, SHIFT_MAX)
    extended = value << SHIFT_OFFSET
    rounding = (extended >> (amount - 1)) & 1 if amount else 0
    return saturate(extended >> amount, STAGE_BITS), rounding


def accumulate(source, value, shift, low, high):
    """source + value * 2^-shift, rounded half up, limited to low .. high; also the range flag."""
    scaled, rounding = scale(value, shift)
    total = source + scaled + rounding
    return clamp(total, low, high), total < low or total > high


OPERAND_LOW = -(1 << (OPERAND_BITS - 1))
OPERAND_HIGH = (1 << (OPERAND_BITS - 1)) - 1
WORD_LOW = -(1 << (WORD_BITS - 1))
WORD_HIGH = (1 << (WORD_BITS - 1)) - 1
Q_LOW = -(1 << (Q_BITS - 1))
Q_HIGH = (1 << (Q_BITS - 1)) - 1


def accumulate_operand(source, value, shift):
    return tuple(accumulate(s, v, shift, OPERAND_LOW, OPERAND_HIGH)[0] for s, v in zip(source, value))


# P scale word: [31:26] exponent, [25:22] pending normalisation, [21:0] mantissa

def pack_scale(exponent, pending, mantissa):
    return ((exponent & 0x3F) << 26) | ((pending & 0xF) << 22) | (mantissa & 0x3FFFFF)


def unpack_scale(word):
    return wrap(word >> 26, 6), (word >> 22) & 0xF, word & 0x3FFFFF


INITIAL_SCALE = pack_scale(INITIAL_EXPONENT, 0, 1 << (MANTISSA_BITS - 1))


def forget(exponent, mantissa, shift):
    """tau * (1 - 2^-m); returns exponent, mantissa and the range flag."""
    if shift == 0:
        return exponent, mantissa, False
    mantissa -= mantissa >> shift
    if mantissa < 1 << (MANTISSA_BITS - 1):
        mantissa <<= 1
        exponent -= 1
    if exponent < EXPONENT_MIN:
        return EXPONENT_MIN, 1 << (MANTISSA_BITS - 1), True
    return exponent, mantissa, False


def alpha_sum(exponent, mantissa, q):
    """Float sum tau + q; returns the 17-bit mantissa in [2^16, 2^17) and its exponent."""
    big = mantissa << 2
    big_exponent = exponent
    if q > 0:
        length = bit_length(q)
        if length <= 24:
            small = q << (24 - length)
        else:
            small = q >> (length - 24)
        small_exponent = length - 31
        if small_exponent > big_exponent:
            big, small = small, big
            big_exponent, small_exponent = small_exponent, big_exponent
        difference = big_exponent - small_exponent
        total = big + (small >> difference if difference < 25 else 0)
    else:
        total = big
    if total >> 24:
        total >>= 1
        big_exponent += 1
    return total >> 7, big_exponent


def seed_table():
    table = []
    for index in range(1 << SEED_INDEX_BITS):
        low = 1 + index / 64
        high = 1 + (index + 1) / 64
        table.append(int(np.floor(2 * (1 << SEED_FRACTION) / (low + high) + 0.5)))
    return table


SEED = seed_table()


def reciprocal(mantissa):
    """1/m for m in [2^16, 2^17) (F16): seed and one Newton step, F17 result."""
    seed = SEED[(mantissa >> 10) & 0x3F]
    estimate = mantissa * seed
    correction = ((1 << 27) - estimate) >> 10
    refined = seed * correction
    return min((refined + (1 << 8)) >> 9, OPERAND_HIGH)


def normalisation(diagonal_or):
    if diagonal_or == 0:
        return SHIFT_LIMIT
    return clamp(NORMAL_BITS + 1 - bit_length(diagonal_or), 0, SHIFT_LIMIT)


# schedule

READ_TO_ISSUE = 3
ISSUE_TO_WRITE = 4
DEPENDENCE = 4
RECIPROCAL_CYCLES = 7


def entries(taps=IMAGE_TAPS):
    n = size(taps)
    diagonal = [(i, i) for i in range(n)]
    upper = [(i, j) for j in range(1, n) for i in range(j)]
    return diagonal + upper


def state_layout(taps=IMAGE_TAPS):
    """Offsets of the P words of one chain, in read order, and of the scale word."""
    layout = []
    for i, j in entries(taps):
        if i == j:
            layout.append((i, j, "diagonal"))
        else:
            layout.append((i, j, "real"))
            layout.append((i, j, "imaginary"))
    return layout, len(layout)


def destination(what):
    if what is None:
        return None
    if what[0] == "pi":
        return "p", what[2] if what[3] else what[1]
    if what[0] == "e":
        return ("e",)
    return None


@dataclass
class Schedule:
    taps: int
    state: dict = field(default_factory=dict)
    weight: dict = field(default_factory=dict)
    mac: dict = field(default_factory=dict)
    notes: dict = field(default_factory=dict)
    period: int = 0


def build_schedule(taps=IMAGE_TAPS):
    n = size(taps)
    sched = Schedule(taps)
    layout, scale_offset = state_layout(taps)

    def claim(table, cycle, what):
        assert cycle not in table, (cycle, table.get(cycle), what)
        table[cycle] = what

    # state reads
    for offset, word in enumerate(layout):
        claim(sched.state, offset, ("read", offset))
    claim(sched.state, scale_offset, ("read", scale_offset))

    # p = M u
    last_contribution = {}
    cycle = 0
    offset = 0
    for i, j in entries(taps):
        if i == j:
            ready = offset + READ_TO_ISSUE
            offset += 1
            cycle = max(cycle, ready)
            claim(sched.mac, cycle, ("pi", i, j, 0))
            last_contribution[i] = cycle
            cycle += 1
        else:
            ready = offset + 1 + READ_TO_ISSUE
            offset += 2
            cycle = max(cycle, ready)
            claim(sched.mac, cycle, ("pi", i, j, 0))
            last_contribution[i] = cycle
            claim(sched.mac, cycle + 1, ("pi", i, j, 1))
            last_contribution[j] = cycle + 1
            cycle += 2

    # q = u^H p
    for i in range(n):
        cycle = max(cycle, last_contribution[i] + DEPENDENCE)
        claim(sched.mac, cycle, ("q", i))
        cycle += 1
    q_valid = cycle - 1 + ISSUE_TO_WRITE
    sched.notes["q_valid"] = q_valid
    sched.notes["reciprocal_valid"] = q_valid + RECIPROCAL_CYCLES
    k_first = q_valid + RECIPROCAL_CYCLES + 1

    # e = d - w^H u in the free slots before k
    e_issue = []
    cycle_e = max(sched.mac) + 1
    claim(sched.mac, cycle_e, ("e", "observation"))
    e_issue.append(cycle_e)
    slot = cycle_e + 2
    for j in range(n):
        read = slot - 1 - READ_TO_ISSUE
        claim(sched.weight, read, ("read", 2 * j))
        claim(sched.weight, read + 1, ("read", 2 * j + 1))
        claim(sched.mac, slot, ("e", j))
        e_issue.append(slot)
        slot += 2
    assert slot - 2 < k_first
    sched.notes["sample_free"] = max(e_issue)
    e_ready = max(e_issue) + DEPENDENCE

    # k = p / alpha
    k_ready = {}
    for i in range(n):
        claim(sched.mac, k_first + i, ("k", i))
        k_ready[i] = k_first + i + DEPENDENCE

    # P update, written in read order
    cycle = k_ready[0]
    write = None
    offset = 0
    for i, j in entries(taps):
        cycle = max(cycle, k_ready[i])
        if write is not None:
            cycle = max(cycle, write + 1 - ISSUE_TO_WRITE)
        claim(sched.mac, cycle, ("update", i, j))
        write = cycle + ISSUE_TO_WRITE
        claim(sched.state, write, ("write", offset))
        offset += 1
        if i != j:
            write += 1
            claim(sched.state, write, ("write", offset))
            offset += 1
        cycle += 1 if i == j else 2
    claim(sched.state, write + 1, ("write", scale_offset))

    # weight update in the free slots
    cycle = max(k_ready[0], e_ready)
    for j in range(n):
        while True:
            cycle = max(cycle, k_ready[j])
            wanted = [cycle - 1, cycle, cycle + ISSUE_TO_WRITE, cycle + ISSUE_TO_WRITE + 1]
            if cycle not in sched.mac and all(c not in sched.weight for c in wanted):
                break
            cycle += 1
        claim(sched.weight, cycle - 1, ("read", 2 * j))
        claim(sched.weight, cycle, ("read", 2 * j + 1))
        claim(sched.mac, cycle, ("weight", j))
        claim(sched.weight, cycle + ISSUE_TO_WRITE, ("write", 2 * j))
        claim(sched.weight, cycle + ISSUE_TO_WRITE + 1, ("write", 2 * j + 1))

    # only q is forwarded to an accumulation in the next cycle
    for cycle, what in sched.mac.items():
        accumulates = (what[0] == "pi" and what[1] != what[2]) or (what[0] == "e" and what[1] != "observation")
        if accumulates:
            assert destination(sched.mac.get(cycle - 1)) != destination(what), (cycle, what)

    # one safe cycle closes the update
    last = max(max(sched.state), max(sched.weight))
    sched.period = last + 2
    return sched


def update_cycles(taps=IMAGE_TAPS):
    period = build_schedule(taps).period
    if taps == 2:
        assert period <= 64, period
    return period


def schedule_table(taps=IMAGE_TAPS):
    sched = build_schedule(taps)
    rows = []
    for cycle in range(sched.period):
        rows.append((cycle, sched.state.get(cycle), sched.weight.get(cycle), sched.mac.get(cycle)))
    return rows


# estimator state and update

@dataclass
class UpdateTrace:
    p: list
    q: int
    e: tuple
    alpha: tuple
    reciprocal: int
    k: list


class Estimator:
    """Bit-exact estimator: state and weight macros, per-chain initialisation and the sticky flag."""

    def __init__(self, taps=IMAGE_TAPS, seed=None):
        self.taps = taps
        self.n = size(taps)
        rng = np.random.default_rng(seed)
        if seed is None:
            self.state_ram = [0] * 256
            self.weight_ram = [0] * 256
        else:
            self.state_ram = [int(x) for x in rng.integers(0, 1 << 32, 256)]
            self.weight_ram = [int(x) for x in rng.integers(0, 1 << 32, 256)]
        self.initialised = [False] * CHAINS
        self.overflow = False
        self.trace = None
        self.coefficients = None
        self.sets_sent = []

    # regressor element j as the B operand: (operand, conjugate, negate)
    def regressor(self, j, y, y_previous, sign):
        if j < self.taps:
            return (y if j == 0 else y_previous), True, False
        if j == self.taps:
            return (LEAKAGE_REGRESSOR, 0), False, False
        return y, True, sign < 0

    def update(self, chain, sample, previous, observation, sign, inverse_gain, first, forget_shift):
        n = self.n
        layout, scale_offset = state_layout(self.taps)
        state_base = STATE_STRIDE * chain
        weight_base = WEIGHT_STRIDE * chain

        # read
        if self.initialised[chain]:
            words = [self.state_ram[state_base + k] for k in range(scale_offset)]
            scale_word = self.state_ram[state_base + scale_offset]
            weights = [self.weight_ram[weight_base + k] for k in range(2 * n)]
        else:
            words = [INITIAL_DIAGONAL if kind == "diagonal" else 0 for _, _, kind in layout]
            scale_word = INITIAL_SCALE
            weights = [0] * (2 * n)
        words = [wrap(w, WORD_BITS) for w in words]
        weights = [wrap(w, WORD_BITS) for w in weights]
        entry_words = {}
        for (i, j, kind), word in zip(layout, words):
            entry_words.setdefault((i, j), {})[kind] = word

        exponent, pending, mantissa = unpack_scale(scale_word)
        if first:
            exponent, mantissa, out = forget(exponent, mantissa, forget_shift)
            self.overflow |= out

        y = sample_operand(sample)
        y_previous = sample_operand(previous)
        o = sample_operand(observation)

        def m_operand(i, j):
            e = entry_words[(i, j)]
            if i == j:
                return word_operand(e["diagonal"]), 0
            return word_operand(e["real"]), word_operand(e["imaginary"])

        # p = M u
        p = [(0, 0)] * n
        for i, j in entries(self.taps):
            a = m_operand(i, j)
            b, conj_b, neg = self.regressor(j, y, y_previous, sign)
            source = (0, 0) if i == j else p[i]
            p[i] = accumulate_operand(source, product(a, b, False, conj_b, neg), F_OPERAND * 2 - F_P)
            if i != j:
                b, conj_b, neg = self.regressor(i, y, y_previous, sign)
                p[j] = accumulate_operand(p[j], product(a, b, True, conj_b, neg), F_OPERAND * 2 - F_P)

        # q = u^H p, real part
        q = 0
        for i in range(n):
            b, conj_b, neg = self.regressor(i, y, y_previous, sign)
            real, _ = product(p[i], b, False, False, neg)
            q = accumulate(q, real, F_P + F_OPERAND - F_Q, Q_LOW, Q_HIGH)[0]

        # e = normalised observation - y - w^H u
        source = (-(sample[0] << (F_E - 11)), -(sample[1] << (F_E - 11)))
        e = accumulate_operand(source, product(o, inverse_gain), F_OPERAND + F_GAIN - F_E)
        for j in range(n):
            a = (word_operand(weights[2 * j]), word_operand(weights[2 * j + 1]))
            b, conj_b, neg = self.regressor(j, y, y_previous, sign)
            e = accumulate_operand(e, product(a, b, True, conj_b, not neg), F_OPERAND * 2 - F_E)

        # alpha' = tau + q and its reciprocal
        alpha_mantissa, alpha_exponent = alpha_sum(exponent, mantissa, q)
        r = reciprocal(alpha_mantissa)

        # k = p r
        k = [accumulate_operand((0, 0), product(p[i], (r, 0)), F_P + F_RECIPROCAL - F_K) for i in range(n)]

        # P update, renormalised by the pending shift
        new_words = []
        diagonal_or = 0
        shift = alpha_exponent - (F_WORD - F_K - F_P) - pending
        self.overflow |= shift + SHIFT_OFFSET < 0
        for i, j in entries(self.taps):
            real, imag = product(k[i], p[j], False, True, True)
            e_words = entry_words[(i, j)]
            if i == j:
                source = saturate(e_words["diagonal"] << pending, SOURCE_BITS)
                value, out = accumulate(source, real, shift, 0, WORD_HIGH)
                self.overflow |= value == WORD_HIGH and out
                diagonal_or |= value
                new_words.append(value)
            else:
                for value, word in ((real, e_words["real"]), (imag, e_words["imaginary"])):
                    source = saturate(word << pending, SOURCE_BITS)
                    result, out = accumulate(source, value, shift, WORD_LOW, WORD_HIGH)
                    self.overflow |= out
                    new_words.append(result)

        # w += k e*
        new_weights = []
        for j in range(n):
            real, imag = product(k[j], e, False, True, False)
            shift = alpha_exponent - (F_WORD - F_K - F_E)
            new_weights.append(accumulate(weights[2 * j], real, shift, WORD_LOW, WORD_HIGH)[0])
            new_weights.append(accumulate(weights[2 * j + 1], imag, shift, WORD_LOW, WORD_HIGH)[0])

        # scale word
        new_exponent = exponent + pending
        if new_exponent > EXPONENT_MAX:
            new_exponent = EXPONENT_MAX
            self.overflow = True
        new_scale = pack_scale(new_exponent, normalisation(diagonal_or), mantissa)

        # write
        for offset, word in enumerate(new_words):
            self.state_ram[state_base + offset] = word & 0xFFFFFFFF
        self.state_ram[state_base + scale_offset] = new_scale
        for offset, word in enumerate(new_weights):
            self.weight_ram[weight_base + offset] = word & 0xFFFFFFFF
        self.initialised[chain] = True
        self.trace = UpdateTrace(p, q, e, (alpha_mantissa, alpha_exponent), r, k)

    def update_indices(self, ref_words, obs_words, length, tag, lag):
        indices = []
        for n in range(1, length):
            if n + lag >= length:
                break
            if (word_usable(ref_words[n], n, length, tag) and word_usable(ref_words[n - 1], n - 1, length, tag)
                    and word_usable(obs_words[n + lag], n + lag, length, tag)):
                indices.append(n)
        return indices

    def run_pair(self, chain, pair, ref_words, obs_words, length, tag, lag, inverse_gain,
                 forget_shift, max_updates=0, clear=False, last=False):
        """One pair; inverse_gain is the aligner's (re, im) in Q5.13. Returns the update count."""
        if clear:
            self.initialised = [False] * CHAINS
            self.overflow = False
        sign = 1 if pair == 0 else -1
        indices = self.update_indices(ref_words, obs_words, length, tag, lag)
        if max_updates:
            indices = indices[:max_updates]
        for count, n in enumerate(indices):
            self.update(chain, sample_of(ref_words[n]), sample_of(ref_words[n - 1]), sample_of(obs_words[n + lag]),
                        sign, inverse_gain, count == 0, forget_shift)
        if last:
            self.send(chain)
        return len(indices)

    # lane coefficients

    def weights(self, chain):
        if not self.initialised[chain]:
            return [0] * (2 * self.n)
        base = WEIGHT_STRIDE * chain
        return [wrap(self.weight_ram[base + k], WORD_BITS) for k in range(2 * self.n)]

    def lane_coefficients(self, chain):
        """Image taps (re, im) in Q1.15 and the leakage (re, im) in LSBs: the negated conjugates."""
        w = self.weights(chain)
        taps = []
        for j in range(self.taps):
            real = saturate((-w[2 * j] + (1 << 14)) >> 15, 16)
            imag = saturate((w[2 * j + 1] + (1 << 14)) >> 15, 16)
            taps.append((real, imag))
        leak_real = saturate((-w[2 * self.taps] + (1 << 19)) >> 20, 12)
        leak_imag = saturate((w[2 * self.taps + 1] + (1 << 19)) >> 20, 12)
        return taps, (leak_real, leak_imag)

    def pack_set(self, taps, leakage):
        word = 0
        for k, (real, imag) in enumerate(taps):
            word |= (real & 0xFFFF) << (32 * k) | (imag & 0xFFFF) << (32 * k + 16)
        t = 32 * self.taps
        word |= (leakage[0] & 0xFFF) << t | (leakage[1] & 0xFFF) << (t + 12)
        return word

    def send(self, chain):
        taps, leakage = self.lane_coefficients(chain)
        word = self.pack_set(taps, leakage)
        base = WEIGHT_STRIDE * chain + SET_OFFSET
        for k in range((32 * self.taps + 24 + 31) // 32):
            self.weight_ram[base + k] = (word >> (32 * k)) & 0xFFFFFFFF
        self.coefficients = (chain, word)
        self.sets_sent.append((chain, word))
        return word

    # readable estimates

    def estimates(self, chain):
        """Image taps, leakage in LSBs and observation image, as conjugates of the weights."""
        w = self.weights(chain)
        c = [complex(w[2 * j], -w[2 * j + 1]) / 2 ** F_WORD for j in range(self.n)]
        return c[: self.taps], c[self.taps] * FULL_SCALE / 2, c[self.taps + 1]

    def scale(self, chain):
        _, offset = state_layout(self.taps)
        return unpack_scale(self.state_ram[STATE_STRIDE * chain + offset])

    def inverse(self, chain):
        """P of a chain as a float matrix."""
        layout, offset = state_layout(self.taps)
        exponent, _, mantissa = self.scale(chain)
        tau = mantissa * 2.0 ** (exponent - (MANTISSA_BITS - 1))
        m = np.zeros((self.n, self.n), dtype=complex)
        base = STATE_STRIDE * chain
        for k, (i, j, kind) in enumerate(layout):
            value = wrap(self.state_ram[base + k], WORD_BITS) / 2 ** F_WORD
            if kind == "diagonal":
                m[i, i] = value
            elif kind == "real":
                m[i, j] += value
                m[j, i] += value
            else:
                m[i, j] += 1j * value
                m[j, i] -= 1j * value
        return m / tau


class FloatRls:
    """Floating-point RLS with the same regressor, scaling and forgetting, for comparison."""

    def __init__(self, taps=IMAGE_TAPS, initial=None):
        self.taps = taps
        self.n = size(taps)
        tau = 2.0 ** INITIAL_EXPONENT
        self.initial = initial if initial is not None else (INITIAL_DIAGONAL / 2 ** F_WORD) / tau
        self.w = {}
        self.p = {}

    def run_pair(self, chain, pair, ref_words, obs_words, length, tag, lag, inverse_gain,
                 forget_shift, max_updates=0, clear=False):
        if clear:
            self.w.clear()
            self.p.clear()
        if chain not in self.w:
            self.w[chain] = np.zeros(self.n, dtype=complex)
            self.p[chain] = self.initial * np.eye(self.n, dtype=complex)
        w = self.w[chain]
        p = self.p[chain]
        gain = complex(inverse_gain[0], inverse_gain[1]) / 2 ** F_GAIN
        sign = 1 if pair == 0 else -1
        indices = Estimator(self.taps).update_indices(ref_words, obs_words, length, tag, lag)
        if max_updates:
            indices = indices[:max_updates]
        if indices and forget_shift:
            p /= 1 - 2.0 ** -forget_shift
        for n in indices:
            y = [complex(*sample_of(ref_words[n - k])) / FULL_SCALE for k in range(self.taps)]
            obs = complex(*sample_of(obs_words[n + lag])) / FULL_SCALE
            u = np.array([np.conj(v) for v in y] + [0.5, sign * np.conj(y[0])])
            d = obs * gain - y[0]
            e = d - np.vdot(w, u)
            pi = p @ u
            k = pi / (1 + np.vdot(u, pi).real)
            w += k * np.conj(e)
            p -= np.outer(k, np.conj(pi))
        return len(indices)

    def estimates(self, chain):
        c = np.conj(self.w[chain])
        return list(c[: self.taps]), c[self.taps] * FULL_SCALE / 2, c[self.taps + 1]


if __name__ == "__main__":
    for taps in (1, 2):
        print(f"IMAGE_TAPS {taps}: update every {update_cycles(taps)} cycles")
    for row in schedule_table():
        print(row)
