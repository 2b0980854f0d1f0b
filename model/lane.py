from dataclasses import dataclass

import numpy as np

IMAGE_TAPS = 2
SAMPLE_BITS = 12
COEFFICIENT_BITS = 16
LEAKAGE_BITS = 12
FRACTION_BITS = 15
CHAIN_BITS = 2
PIPELINE_EDGES = 4

SAMPLE_MIN = -(1 << (SAMPLE_BITS - 1))
SAMPLE_MAX = (1 << (SAMPLE_BITS - 1)) - 1


def wrap(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def saturate(value, bits=SAMPLE_BITS):
    low = -(1 << (bits - 1))
    high = (1 << (bits - 1)) - 1
    if isinstance(value, np.ndarray):
        return np.clip(value, low, high)
    return min(max(value, low), high)


def round_fraction(accumulator):
    """Round half up and drop the 15 fraction bits (arithmetic shift)."""
    return (accumulator + (1 << (FRACTION_BITS - 1))) >> FRACTION_BITS


def set_width(taps=IMAGE_TAPS):
    return 32 * taps + 24


def pack_sample(i, q):
    return ((i & 0xFFF) << 12) | (q & 0xFFF)


def unpack_sample(word):
    return wrap(word >> 12, 12), wrap(word, 12)


def pack_bus(samples):
    word = 0
    for chain, (i, q) in enumerate(samples):
        word |= pack_sample(i, q) << (24 * chain)
    return word


def unpack_bus(word, chains=4):
    return [unpack_sample(word >> (24 * chain)) for chain in range(chains)]


@dataclass(frozen=True)
class CoefficientSet:
    """Image taps (re, im) in Q1.15 and the leakage offset (re, im) in sample LSBs."""

    taps: tuple
    leakage: tuple = (0, 0)

    def __post_init__(self):
        for re, im in self.taps:
            for part in (re, im):
                if not -(1 << 15) <= part < (1 << 15):
                    raise ValueError(f"tap part {part} outside 16 bits")
        for part in self.leakage:
            if not SAMPLE_MIN <= part <= SAMPLE_MAX:
                raise ValueError(f"leakage part {part} outside 12 bits")

    @classmethod
    def zero(cls, taps=IMAGE_TAPS):
        return cls(tuple((0, 0) for _ in range(taps)), (0, 0))

    @property
    def tap_count(self):
        return len(self.taps)

    def pack(self):
        word = 0
        for k, (re, im) in enumerate(self.taps):
            word |= (re & 0xFFFF) << (32 * k)
            word |= (im & 0xFFFF) << (32 * k + 16)
        base = 32 * self.tap_count
        word |= (self.leakage[0] & 0xFFF) << base
        word |= (self.leakage[1] & 0xFFF) << (base + 12)
        return word

    @classmethod
    def unpack(cls, word, taps=IMAGE_TAPS):
        if word >> set_width(taps):
            raise ValueError("set word wider than the set format")
        tap_parts = []
        for k in range(taps):
            tap_parts.append((wrap(word >> (32 * k), 16), wrap(word >> (32 * k + 16), 16)))
        base = 32 * taps
        leakage = (wrap(word >> base, 12), wrap(word >> (base + 12), 12))
        return cls(tuple(tap_parts), leakage)


def pack_transfer(chain, coefficient_set):
    """Chain index above the set, as the 90-bit word that crosses to clk_tx."""
    return (chain & 0x3) << set_width(coefficient_set.tap_count) | coefficient_set.pack()


def unpack_transfer(word, taps=IMAGE_TAPS):
    width = set_width(taps)
    return (word >> width) & 0x3, CoefficientSet.unpack(word & ((1 << width) - 1), taps)


def quantize(value, fraction_bits, bits):
    scaled = np.floor(value * (1 << fraction_bits) + 0.5)
    return int(saturate(int(scaled), bits))


def lane_set_from_estimate(image_estimates, leakage_estimate):
    """Lane coefficients from floating-point estimates: the negated conjugates, rounded and saturated."""
    taps = []
    for w in image_estimates:
        lane = -np.conj(w)
        taps.append((quantize(lane.real, 15, 16), quantize(lane.imag, 15, 16)))
    leakage = -np.conj(leakage_estimate)
    return CoefficientSet(tuple(taps), (quantize(leakage.real, 0, 12), quantize(leakage.imag, 0, 12)))


def correct_sample(history, coefficient_set, enable=True):
    """One output sample from history[k] = x[n-k] = (xi, xq), k < IMAGE_TAPS."""
    xi, xq = history[0]
    if not enable:
        return xi, xq
    acc_re = 0
    acc_im = 0
    for (wr, wi), (hi, hq) in zip(coefficient_set.taps, history):
        acc_re += wr * hi + wi * hq
        acc_im += wi * hi - wr * hq
    cr, ci = coefficient_set.leakage
    return saturate(xi + round_fraction(acc_re) + cr), saturate(xq + round_fraction(acc_im) + ci)


def correct_stream(xi, xq, coefficient_set, enable=True, previous=None):
    """Bit-exact lane output for a run of samples under one set.

    previous lists the samples before xi[0], newest first (x[-1], x[-2], ...); missing ones are zero.
    """
    xi = np.asarray(xi, dtype=np.int64)
    xq = np.asarray(xq, dtype=np.int64)
    if not enable:
        return xi.copy(), xq.copy()
    taps = coefficient_set.tap_count
    previous = list(previous or [])
    previous += [(0, 0)] * (taps - len(previous))
    head_i = np.array([p[0] for p in reversed(previous[: taps - 1])], dtype=np.int64)
    head_q = np.array([p[1] for p in reversed(previous[: taps - 1])], dtype=np.int64)
    padded_i = np.concatenate([head_i, xi])
    padded_q = np.concatenate([head_q, xq])
    count = len(xi)
    acc_re = np.zeros(count, dtype=np.int64)
    acc_im = np.zeros(count, dtype=np.int64)
    for k, (wr, wi) in enumerate(coefficient_set.taps):
        delayed_i = padded_i[taps - 1 - k : taps - 1 - k + count]
        delayed_q = padded_q[taps - 1 - k : taps - 1 - k + count]
        acc_re += wr * delayed_i + wi * delayed_q
        acc_im += wi * delayed_i - wr * delayed_q
    cr, ci = coefficient_set.leakage
    yi = saturate(xi + round_fraction(acc_re) + cr)
    yq = saturate(xq + round_fraction(acc_im) + ci)
    return yi, yq


class LanePipeline:
    """Edge-by-edge lane: input, product, image-sum and output registers.

    Call edge() once for every clk_tx edge that the root gate lets through. A set written with
    write_set() is taken into the coefficient register at the next edge. The product stage reads the
    image part of that register, and the leakage part reaches the output stage through two further
    registers, so every output sample is computed with exactly one set. Each stage carries the
    number of the set it was computed with (set_id) so that a test can check this. The correction
    enable is sampled with the input sample and travels beside it.
    """

    def __init__(self, taps=IMAGE_TAPS):
        self.taps = taps
        self.reset()

    def reset(self):
        zero = CoefficientSet.zero(self.taps)
        self.coefficients = zero
        self.coefficient_id = 0
        self.pending_set = None
        self.history = [(0, 0)] * self.taps
        self.input_valid = 0
        self.input_enable = False
        self.product = None
        self.image_sum = None
        self.leakage_delay = [((0, 0), 0), ((0, 0), 0)]
        self.output = ((0, 0), 0, 0)

    def write_set(self, coefficient_set, set_id):
        if coefficient_set.tap_count != self.taps:
            raise ValueError("set has the wrong number of taps")
        self.pending_set = (coefficient_set, set_id)

    def edge(self, sample, valid, enable=True):
        active = self.coefficients if self.input_enable else CoefficientSet.zero(self.taps)

        # output register
        if self.image_sum is not None:
            (xi, xq), (image_re, image_im), sum_valid, sum_id = self.image_sum
            (cr, ci), leakage_id = self.leakage_delay[1]
            if leakage_id != sum_id:
                raise AssertionError(f"sample of set {sum_id} met leakage of set {leakage_id}")
            output = ((saturate(xi + image_re + cr), saturate(xq + image_im + ci)), sum_valid, sum_id)
        else:
            output = ((0, 0), 0, 0)

        # image-sum register
        if self.product is not None:
            x, products, product_valid, product_id = self.product
            acc_re = sum(p[0] for p in products)
            acc_im = sum(p[1] for p in products)
            image_sum = (x, (round_fraction(acc_re), round_fraction(acc_im)), product_valid, product_id)
        else:
            image_sum = None

        # product register
        products = []
        for (wr, wi), (hi, hq) in zip(active.taps, self.history):
            products.append((wr * hi + wi * hq, wi * hi - wr * hq))
        product = (self.history[0], products, self.input_valid, self.coefficient_id)
        leakage_delay = [(active.leakage, self.coefficient_id), self.leakage_delay[0]]

        # input register and coefficient register
        self.history = [(int(sample[0]), int(sample[1]))] + self.history[:-1]
        self.input_valid = int(valid)
        self.input_enable = bool(enable)
        self.output = output
        self.image_sum = image_sum
        self.product = product
        self.leakage_delay = leakage_delay
        if self.pending_set is not None:
            self.coefficients, self.coefficient_id = self.pending_set
            self.pending_set = None
        return self.output
