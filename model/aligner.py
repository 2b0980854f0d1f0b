from dataclasses import dataclass

WINDOW = 32
REFERENCE_WORDS = 128
ACCUMULATOR_BITS = 21
NORMAL_BITS = 15
GAIN_FRACTION = 13
GAIN_BITS = 18
THRESHOLD_SHIFT = 4
PEAK_BITS = 16

VALID_BIT = 24
TAG_SHIFT = 25

# cycles from the one after align_start to align_done, inclusive
REJECT_CYCLES = 4102
ACCEPT_CYCLES = 4318


def wrap(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def usable(word, address, length, tag):
    if address >= length:
        return False
    return (word >> VALID_BIT) & 1 == 1 and (word >> TAG_SHIFT) & 7 == tag


def sample_of(word):
    return wrap(word >> 12, 12), wrap(word, 12)


def sign(value):
    return 1 if value >= 0 else -1


@dataclass
class Alignment:
    accept: bool
    lag: int
    offset: int
    measure: int
    peak: int
    inverse_gain: tuple
    correlation: tuple
    energy: tuple
    cycles: int

    @property
    def inverse_gain_complex(self):
        return complex(*self.inverse_gain) / 2 ** GAIN_FRACTION


def correlate(ref_words, obs_words, length, tag, lag, with_energy):
    c_real = c_imag = e_real = e_imag = 0
    for i in range(REFERENCE_WORDS):
        j = i + lag
        if not (usable(ref_words[i], i, length, tag) and usable(obs_words[j], j, length, tag)):
            continue
        yr, yi = sample_of(ref_words[i])
        o_r, o_i = sample_of(obs_words[j])
        sr, si = sign(yr), sign(yi)
        c_real += o_r * sr + o_i * si
        c_imag += o_i * sr - o_r * si
        if with_energy:
            e_real += yr * sr + yi * si
            e_imag += yi * sr - yr * si
    return (c_real, c_imag), (e_real, e_imag)


def divide(numerator, denominator):
    """sign(N) * min(floor(|N| 2^13 / D), 2^17 - 1), as the restoring divider gives it."""
    limit = (1 << (GAIN_BITS - 1)) - 1
    magnitude = abs(numerator)
    if (magnitude >> (GAIN_BITS - 1 - GAIN_FRACTION)) >= denominator:
        quotient = limit
    else:
        quotient = (magnitude << GAIN_FRACTION) // denominator
    return -quotient if numerator < 0 else quotient


def inverse_gain(correlation, energy):
    """E / C in Q5.13 after a common normalisation of C and E to 16 bits; also the step count."""
    values = list(correlation) + list(energy)
    steps = 0
    while max(abs(v) for v in values) >= 1 << NORMAL_BITS:
        values = [v >> 1 for v in values]
        steps += 1
    cr, ci, er, ei = values
    d = cr * cr + ci * ci
    nr = er * cr + ei * ci
    ni = ei * cr - er * ci
    return (divide(nr, d), divide(ni, d)), steps


def align(ref_words, obs_words, length, tag, lag_base, threshold):
    best = 0
    best_offset = 0
    for offset in range(WINDOW):
        c, _ = correlate(ref_words, obs_words, length, tag, lag_base + offset, False)
        measure = abs(c[0]) + abs(c[1])
        if measure > best:
            best = measure
            best_offset = offset
    peak = min(best >> THRESHOLD_SHIFT, (1 << PEAK_BITS) - 1)
    accept = 0 < best_offset < WINDOW - 1 and best > 0 and best >= threshold << THRESHOLD_SHIFT
    lag = lag_base + best_offset
    if not accept:
        return Alignment(False, lag, best_offset, best, peak, (0, 0), (0, 0), (0, 0), REJECT_CYCLES)
    c, e = correlate(ref_words, obs_words, length, tag, lag, True)
    gain, steps = inverse_gain(c, e)
    return Alignment(True, lag, best_offset, best, peak, gain, c, e, ACCEPT_CYCLES + steps)


class Aligner:
    """Aligner with the result registers of both pairs, as the estimator reads them."""

    def __init__(self):
        self.lag = [0, 0]
        self.inverse_gain = [(0, 0), (0, 0)]
        self.last = None

    def run(self, pair, ref_words, obs_words, length, tag, lag_base, threshold):
        result = align(ref_words, obs_words, length, tag, lag_base, threshold)
        if result.accept:
            self.lag[pair] = result.lag
            self.inverse_gain[pair] = result.inverse_gain
        self.last = result
        return result
