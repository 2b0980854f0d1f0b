import numpy as np

from lane import wrap

DEPTH = 512
MIN_LENGTH = 160
MAX_LENGTH = 512
LENGTH_FIELD_BITS = 10
TAG_BITS = 3

VALID_BIT = 24
TAG_SHIFT = 25


def clamp_length(value):
    """CAPTURE.capture_length as stored after a ring write of value (field [9:0])."""
    value &= (1 << LENGTH_FIELD_BITS) - 1
    return min(max(value, MIN_LENGTH), MAX_LENGTH)


def next_tag(tag):
    return (tag + 1) & ((1 << TAG_BITS) - 1)


def pack_word(i, q, valid, tag):
    return (tag & 0x7) << TAG_SHIFT | (int(valid) & 1) << VALID_BIT | (i & 0xFFF) << 12 | (q & 0xFFF)


def unpack_word(word):
    """(i, q, valid, tag) of a capture word."""
    return wrap(word >> 12, 12), wrap(word, 12), (word >> VALID_BIT) & 1, (word >> TAG_SHIFT) & 0x7


def word_usable(word, address, length, tag):
    """A word is used only below capture_length, with the capture's tag and its valid bit set."""
    if not 0 <= address < length:
        return False
    return (word >> VALID_BIT) & 1 == 1 and (word >> TAG_SHIFT) & 0x7 == tag


def usable_mask(words, length, tag):
    words = np.asarray(words, dtype=np.int64)
    addresses = np.arange(len(words))
    valid = (words >> VALID_BIT) & 1 == 1
    tagged = (words >> TAG_SHIFT) & 0x7 == tag
    return valid & tagged & (addresses < length)


def word_samples(words):
    """Complex samples (I + jQ) of an array of capture words."""
    words = np.asarray(words, dtype=np.int64)
    i = ((words >> 12) & 0xFFF) - (((words >> 23) & 1) << 12)
    q = (words & 0xFFF) - (((words >> 11) & 1) << 12)
    return i + 1j * q


def update_indices(ref_words, obs_words, length, tag, lag, taps=2):
    """Reference addresses n at which an estimator update may run.

    The update at n reads y[n-k] for k < taps from the reference and the observation at n + lag.
    Every one of those words must be usable.
    """
    ref_ok = usable_mask(ref_words, length, tag)
    obs_ok = usable_mask(obs_words, length, tag)
    indices = []
    for n in range(taps - 1, length):
        if n + lag >= length or not obs_ok[n + lag]:
            continue
        if all(ref_ok[n - k] for k in range(taps)):
            indices.append(n)
    return np.array(indices, dtype=np.int64)


def negate_q(q):
    """ORX_CONFIG.conjugate: Q negated, with -2048 taken to 2047."""
    return min(-q, 2047)


class CaptureBuffer:
    """One 512x32 capture macro. The SRAM is not reset, so it starts with arbitrary words."""

    def __init__(self, rng=None):
        rng = rng or np.random.default_rng(0)
        self.words = rng.integers(0, 1 << 28, DEPTH, dtype=np.int64)

    def write(self, i, q, valid, tag, length, abort_at=None):
        """Write a capture from address 0. abort_at stops it early, as a falling request does."""
        stop = length if abort_at is None else min(abort_at, length)
        i = np.asarray(i[:stop], dtype=np.int64) & 0xFFF
        q = np.asarray(q[:stop], dtype=np.int64) & 0xFFF
        valid = np.asarray(valid[:stop], dtype=np.int64) & 1
        self.words[:stop] = (tag & 0x7) << TAG_SHIFT | valid << VALID_BIT | i << 12 | q
        return stop
