from dataclasses import dataclass, field, replace

import numpy as np

import capture
import lane
from lane import CoefficientSet

CHAINS = 4
FULL_SCALE = 2048.0
ALIGN_REFERENCE_SAMPLES = 128
ALIGN_WINDOW = 32


def saturate_round(values):
    return np.clip(np.floor(values + 0.5), lane.SAMPLE_MIN, lane.SAMPLE_MAX).astype(np.int64)


class AnalogPath:
    """Transmitter after the lane: z[n] = y[n] + b0 conj(y[n]) + b1 conj(y[n-1]) + d (d in LSBs)."""

    def __init__(self, image=(0j, 0j), leakage=0j):
        self.image = tuple(complex(b) for b in image)
        self.leakage = complex(leakage)

    def apply(self, y, before=()):
        """z for the samples y; before lists the samples ahead of y[0], newest first."""
        y = np.asarray(y, dtype=complex)
        taps = len(self.image)
        head = np.array(list(reversed(list(before)[: taps - 1])), dtype=complex)
        head = np.concatenate([np.zeros(taps - 1 - len(head), dtype=complex), head])
        padded = np.concatenate([head, y])
        z = y + self.leakage
        for k, b in enumerate(self.image):
            z = z + b * np.conj(padded[taps - 1 - k : taps - 1 - k + len(y)])
        return z


class Loopback:
    """Shared observation receiver: obs[m] = round(g_p z[m-D] + q conj(g_p z[m-D])), g_p = g or g j.

    inverted models a receiver that delivers the conjugate, which ORX_CONFIG.conjugate undoes.
    """

    def __init__(self, gain=0.5, image=0j, delay=6, noise=0.0, inverted=False, rng=None):
        self.gain = complex(gain)
        self.image = complex(image)
        self.delay = delay
        self.noise = noise
        self.inverted = inverted
        self.rng = rng or np.random.default_rng(1)

    def phase_gain(self, phase):
        return self.gain * (1j if phase else 1)

    def observe(self, z, phase):
        """Observation samples aligned with z: element m sees z[m - delay]; the first delay are from before z."""
        gp = self.phase_gain(phase)
        delayed = np.concatenate([np.zeros(self.delay, dtype=complex), np.asarray(z)[: len(z) - self.delay]])
        v = gp * delayed + self.image * np.conj(gp * delayed)
        if self.noise:
            v = v + self.noise * (self.rng.standard_normal(len(v)) + 1j * self.rng.standard_normal(len(v)))
        i = saturate_round(v.real)
        q = saturate_round(v.imag)
        if self.inverted:
            q = saturate_round(-q.astype(float))
        return i, q


class TransmitSource:
    """Complex Gaussian samples clipped to 12 bits, with a random valid bit."""

    def __init__(self, rms=400.0, valid_probability=1.0, rng=None):
        self.rms = rms
        self.valid_probability = valid_probability
        self.rng = rng or np.random.default_rng(2)

    def generate(self, count):
        i = saturate_round(self.rms * self.rng.standard_normal(count))
        q = saturate_round(self.rms * self.rng.standard_normal(count))
        valid = (self.rng.random(count) < self.valid_probability).astype(np.int64)
        return i, q, valid


@dataclass
class Chain:
    path: AnalogPath
    source: TransmitSource
    coefficients: CoefficientSet = field(default_factory=CoefficientSet.zero)
    enable: bool = True
    x_history: list = field(default_factory=list)
    y_history: list = field(default_factory=list)


@dataclass(frozen=True)
class CoreConfig:
    """clk_core configuration as the sequencer applies it at a chain boundary."""

    chain_enable: int = 0
    run: bool = False
    clear: bool = False
    capture_length: int = 160
    settle: int = 64
    lag_base: int = 0
    threshold: int = 0x10
    forget_shift: int = 6
    max_updates: int = 0
    max_rejects: int = 4

    @classmethod
    def from_registers(cls, run=0, capture_word=160, settle=64, align=0x001000, estimate=0x010006):
        return cls(
            chain_enable=run & 0xF,
            run=bool(run >> 4 & 1),
            clear=bool(run >> 5 & 1),
            capture_length=capture.clamp_length(capture_word),
            settle=settle & 0xFFFF,
            lag_base=align & 0x1F,
            threshold=align >> 8 & 0xFFFF,
            forget_shift=estimate & 0xF,
            max_updates=estimate >> 4 & 0x3FF,
            max_rejects=estimate >> 14 & 0xF,
        )


class System:
    """Four lanes, their analog paths, the loopback and the four capture buffers, sample by sample.

    A capture of chain c in phase p writes reference word k = y_c[t0 + k] and observation word
    k = obs[t0 + skew + k], so the lag between them is the loop delay minus the start skew of
    the two writers.
    """

    def __init__(self, chains, loopback, start_skew=(0, 0), conjugate=False, seed=3):
        self.chains = chains
        self.loopback = loopback
        self.start_skew = start_skew
        self.conjugate = conjugate
        self.rng = np.random.default_rng(seed)
        self.reference = [capture.CaptureBuffer(self.rng), capture.CaptureBuffer(self.rng)]
        self.observation = [capture.CaptureBuffer(self.rng), capture.CaptureBuffer(self.rng)]
        self.interruptions = {}
        self.capture_count = 0
        self.observation_valid_probability = 1.0
        self.transfers = 0

    def write_set(self, chain, coefficient_set):
        self.chains[chain].coefficients = coefficient_set
        self.transfers += 1

    def capture_pair(self, chain, pair, length, tag):
        """Run one capture request. Returns False when the plan in interruptions aborts it."""
        self.capture_count += 1
        abort_at = self.interruptions.get(self.capture_count)
        state = self.chains[chain]
        skew = int(self.rng.integers(self.start_skew[0], self.start_skew[1] + 1))
        lead = self.loopback.delay + ALIGN_WINDOW + 8
        count = lead + skew + capture.MAX_LENGTH

        xi, xq, valid = state.source.generate(count)
        previous = state.x_history or None
        yi, yq = lane.correct_stream(xi, xq, state.coefficients, state.enable, previous)
        taps = state.coefficients.tap_count
        state.x_history = [(int(xi[-1 - k]), int(xq[-1 - k])) for k in range(taps - 1)]
        y = yi + 1j * yq
        z = state.path.apply(y, state.y_history)
        state.y_history = [complex(y[-1 - k]) for k in range(len(state.path.image) - 1)]

        oi, oq = self.loopback.observe(z, pair)
        if self.conjugate:
            oq = np.array([capture.negate_q(int(v)) for v in oq], dtype=np.int64)
        ovalid = (self.rng.random(count) < self.observation_valid_probability).astype(np.int64)

        begin = lead
        self.reference[pair].write(yi[begin:], yq[begin:], valid[begin:], tag, length, abort_at)
        begin = lead + skew
        self.observation[pair].write(oi[begin:], oq[begin:], ovalid[begin:], tag, length, abort_at)
        return abort_at is None

    def image_residual(self, chain, bin_index=37, size=1024, amplitude=1000.0):
        """Image (dBc) and leakage (LSB) at the converter for one tone through the chain's lane and analog path."""
        state = self.chains[chain]
        n = np.arange(size)
        tone = amplitude * np.exp(2j * np.pi * bin_index * n / size)
        xi = saturate_round(tone.real)
        xq = saturate_round(tone.imag)
        taps = state.coefficients.tap_count
        previous = [(int(xi[-1 - k]), int(xq[-1 - k])) for k in range(taps - 1)]
        yi, yq = lane.correct_stream(xi, xq, state.coefficients, state.enable, previous)
        y = yi + 1j * yq
        z = state.path.apply(y, [y[-1 - k] for k in range(len(state.path.image) - 1)])
        spectrum = np.fft.fft(z) / size
        image = abs(spectrum[-bin_index]) / abs(spectrum[bin_index])
        return 20 * np.log10(max(image, 1e-12)), abs(spectrum[0])


@dataclass
class Alignment:
    accept: bool
    lag: int
    inverse_gain: complex
    peak: int


class FloatAligner:
    """Floating-point stand-in for the delay aligner.

    Correlates the first 128 reference words with the observation over lags lag_base .. lag_base+31,
    using only usable words. The peak magnitude is |C| / 2^14, and a peak at either end of the window
    or below the threshold rejects the pair.
    """

    name = "floating-point aligner"

    def align(self, reference_words, observation_words, length, tag, lag_base, threshold):
        ref_ok = capture.usable_mask(reference_words, length, tag)
        obs_ok = capture.usable_mask(observation_words, length, tag)
        y = capture.word_samples(reference_words)
        o = capture.word_samples(observation_words)
        n = np.arange(ALIGN_REFERENCE_SAMPLES)
        correlation = np.zeros(ALIGN_WINDOW, dtype=complex)
        energy = np.zeros(ALIGN_WINDOW)
        for offset in range(ALIGN_WINDOW):
            m = n + lag_base + offset
            inside = m < capture.DEPTH
            use = ref_ok[n] & inside
            use[inside] &= obs_ok[m[inside]]
            correlation[offset] = np.sum(o[m[use]] * np.conj(y[n[use]]))
            energy[offset] = np.sum(np.abs(y[n[use]]) ** 2)
        best = int(np.argmax(np.abs(correlation)))
        peak = int(abs(correlation[best])) >> 14
        edge = best in (0, ALIGN_WINDOW - 1)
        accept = not edge and peak >= threshold and energy[best] > 0
        inverse_gain = energy[best] / correlation[best] if accept else 0j
        return Alignment(accept, lag_base + best, complex(inverse_gain), min(peak, 0xFFFF))


def inverse_gain_value(alignment):
    """Inverse loop gain of an alignment as a complex number (the aligner model gives Q5.13 parts)."""
    gain = alignment.inverse_gain
    if isinstance(gain, tuple):
        return complex(*gain) / 2 ** 13
    return complex(gain)


class FloatEstimator:
    """Floating-point RLS stand-in with the architecture's formulation.

    u = (conj(y[n]), conj(y[n-1]), 1, s conj(y[n])) with samples scaled to full scale 1, d the
    normalised observation minus y[n], e = d - w^H u. Forgetting divides P by lambda = 1 - 2^-m
    once at each capture boundary. per_sample_forgetting moves it into every update instead,
    which is the rejected scheme and only serves to show its growth of P.
    """

    name = "floating-point RLS"

    def __init__(self, taps=2, chains=CHAINS, initial_p=16.0, per_sample_forgetting=False):
        self.taps = taps
        self.size = taps + 2
        self.initial_p = initial_p
        self.per_sample_forgetting = per_sample_forgetting
        self.weights = [None] * chains
        self.inverse = [None] * chains
        self.p_history = []

    def initialise(self, chain):
        self.weights[chain] = np.zeros(self.size, dtype=complex)
        self.inverse[chain] = self.initial_p * np.eye(self.size, dtype=complex)

    def run_pair(self, chain, pair, reference_words, observation_words, length, tag, alignment,
                 forget_shift, max_updates=0, clear=False):
        if clear or self.weights[chain] is None:
            self.initialise(chain)
        elif not self.per_sample_forgetting:
            self.inverse[chain] /= 1 - 2.0 ** -forget_shift
        w = self.weights[chain]
        p = self.inverse[chain]
        largest = float(np.max(np.abs(p)))
        sign = 1 if pair == 0 else -1
        forget = 1 - 2.0 ** -forget_shift if self.per_sample_forgetting else 1.0

        indices = capture.update_indices(reference_words, observation_words, length, tag, alignment.lag, self.taps)
        if max_updates:
            indices = indices[:max_updates]
        y = capture.word_samples(reference_words) / FULL_SCALE
        o = capture.word_samples(observation_words) / FULL_SCALE
        inverse_gain = inverse_gain_value(alignment)
        for n in indices:
            u = np.empty(self.size, dtype=complex)
            for k in range(self.taps):
                u[k] = np.conj(y[n - k])
            u[self.taps] = 1.0
            u[self.taps + 1] = sign * np.conj(y[n])
            d = o[n + alignment.lag] * inverse_gain - y[n]
            e = d - np.vdot(w, u)
            pi = p @ u
            alpha = forget + np.vdot(u, pi).real
            k = pi / alpha
            w += k * np.conj(e)
            p -= np.outer(k, np.conj(pi))

            # keep P Hermitian, as the estimator's upper-triangle storage does, because strong
            # forgetting doubles any rounding asymmetry at every capture boundary
            p[:] = (p + p.conj().T) / 2
            if forget != 1.0:
                p /= forget
                largest = max(largest, float(np.max(np.abs(p))))
        self.p_history.append((chain, largest, float(np.min(p.diagonal().real))))
        return len(indices)

    def estimates(self, chain):
        """Image taps, leakage in LSBs and observation image: the conjugates of the weights."""
        w = np.conj(self.weights[chain])
        return list(w[: self.taps]), w[self.taps] * FULL_SCALE, w[self.taps + 1]

    def lane_set(self, chain):
        w = self.weights[chain]
        return lane.lane_set_from_estimate(w[: self.taps], w[self.taps] * FULL_SCALE)


class BitExactAligner:
    """The delay aligner model (model/aligner.py) behind the stand-in's interface."""

    name = "bit-exact aligner"

    def __init__(self):
        import aligner
        self.module = aligner

    def align(self, reference_words, observation_words, length, tag, lag_base, threshold):
        return self.module.align([int(w) for w in reference_words], [int(w) for w in observation_words],
                                 length, tag, lag_base, threshold)


class BitExactEstimator:
    """The estimator model (model/estimator.py) behind the stand-in's interface.

    p_history keeps, per pair, the largest P word in 2^-30 units (the 32-bit word range), the smallest
    diagonal word, the scale exponent and the sticky overflow flag.
    """

    name = "bit-exact estimator"

    def __init__(self, taps=2):
        import estimator
        self.module = estimator
        self.model = estimator.Estimator(taps)
        self.taps = taps
        self.p_history = []

    def run_pair(self, chain, pair, reference_words, observation_words, length, tag, alignment,
                 forget_shift, max_updates=0, clear=False):
        updates = self.model.run_pair(chain, pair, [int(w) for w in reference_words],
                                      [int(w) for w in observation_words], length, tag, alignment.lag,
                                      alignment.inverse_gain, forget_shift, max_updates, clear, last=pair == 1)
        layout, offset = self.module.state_layout(self.taps)
        base = self.module.STATE_STRIDE * chain
        words = [self.module.wrap(self.model.state_ram[base + k], 32) for k in range(offset)]
        diagonal = [word for word, (_, _, kind) in zip(words, layout) if kind == "diagonal"]
        exponent, _, _ = self.model.scale(chain)
        self.p_history.append((chain, max(abs(word) for word in words), min(diagonal), exponent, self.model.overflow))
        return updates

    def estimates(self, chain):
        return self.model.estimates(chain)

    def lane_set(self, chain):
        taps, leakage = self.model.lane_coefficients(chain)
        coefficient_set = CoefficientSet(tuple(taps), tuple(leakage))
        if self.model.pack_set(taps, leakage) != coefficient_set.pack():
            raise AssertionError("estimator packs the set differently from the lane model")
        return coefficient_set


@dataclass
class Visit:
    chain: int
    captures: int
    rejects: int
    updates: list
    ended_by_rejects: bool
    coefficients: CoefficientSet = None


class Sequencer:
    """Visit order, pair handling and repeats of the loopback sequencer, one visit at a time."""

    def __init__(self, system, aligner, estimator, config=None):
        self.system = system
        self.aligner = aligner
        self.estimator = estimator
        self.pending = config or CoreConfig()
        self.config = self.pending
        self.last_chain = CHAINS - 1
        self.tag = 0
        self.ended_chains = 0
        self.rejects = 0
        self.pairs_estimated = 0
        self.trace = []

    def write(self, **fields):
        self.pending = replace(self.pending, **fields)

    def next_chain(self, enable):
        for step in range(1, CHAINS + 1):
            chain = (self.last_chain + step) % CHAINS
            if enable >> chain & 1:
                return chain
        return None

    def capture(self, chain, pair):
        """Request captures until one completes; an interrupted one is repeated with a new tag."""
        length = self.config.capture_length
        while True:
            self.tag = capture.next_tag(self.tag)
            completed = self.system.capture_pair(chain, pair, length, self.tag)
            self.trace.append(("capture", chain, pair, self.tag, completed))
            if completed:
                return self.tag

    def visit(self):
        """Run one chain visit from its boundary. Returns None when the sequencer idles."""
        self.config = self.pending
        config = self.config
        chain = self.next_chain(config.chain_enable)
        if not config.run or chain is None:
            return None
        self.last_chain = chain
        reject_limit = max(1, config.max_rejects)
        visit = Visit(chain, 0, 0, [], False)

        for pair in (0, 1):
            while True:
                tag = self.capture(chain, pair)
                visit.captures += 1
                reference = self.system.reference[pair].words
                observation = self.system.observation[pair].words
                alignment = self.aligner.align(reference, observation, config.capture_length, tag,
                                               config.lag_base, config.threshold)
                self.trace.append(("align", chain, pair, alignment.lag, alignment.accept))
                if alignment.accept:
                    break
                visit.rejects += 1
                self.rejects += 1
                if visit.rejects >= reject_limit:
                    self.ended_chains |= 1 << chain
                    visit.ended_by_rejects = True
                    self.trace.append(("ended", chain))
                    return visit
            updates = self.estimator.run_pair(chain, pair, reference, observation, config.capture_length, tag,
                                              alignment, config.forget_shift, config.max_updates, config.clear)
            visit.updates.append(updates)
            self.pairs_estimated += 1
            self.trace.append(("estimate", chain, pair, updates))

        visit.coefficients = self.estimator.lane_set(chain)
        self.system.write_set(chain, visit.coefficients)
        self.trace.append(("send", chain))
        return visit


def default_system(seed=11, noise=1.0, valid_probability=0.97):
    """Four chains with distinct known impairments and one loopback with its own image."""
    rng = np.random.default_rng(seed)
    impairments = [
        ((0.02 + 0.03j, 0j), 8 + 16j),
        ((-0.015 + 0.01j, -0.003 + 0.005j), -20 + 5j),
        ((0.03 - 0.02j, 0.006 + 0.001j), 12 - 30j),
        ((-0.01 - 0.025j, 0.0 - 0.004j), -3 - 9j),
    ]
    chains = []
    for image, leakage in impairments:
        source = TransmitSource(rms=400.0, valid_probability=valid_probability, rng=np.random.default_rng(rng.integers(1 << 31)))
        chains.append(Chain(AnalogPath(image, leakage), source))
    loopback = Loopback(gain=0.45 * np.exp(0.7j), image=0.02 - 0.015j, delay=9, noise=noise,
                        rng=np.random.default_rng(rng.integers(1 << 31)))
    system = System(chains, loopback, start_skew=(0, 2), seed=int(rng.integers(1 << 31)))
    system.observation_valid_probability = valid_probability
    return system


def coefficient_error(system, chain):
    """Largest distance of the lane's set from the exact correction -b_k and -d."""
    state = system.chains[chain]
    worst_image = 0.0
    for (wr, wi), b in zip(state.coefficients.taps, state.path.image):
        worst_image = max(worst_image, abs((wr + 1j * wi) / 32768.0 + b))
    cr, ci = state.coefficients.leakage
    return worst_image, abs(cr + 1j * ci + state.path.leakage)


SMALLEST_FORGET_SHIFT = 1


def converge(estimator, aligner, rounds=6, config=None, system=None):
    """Visit every enabled chain rounds times; returns the system, sequencer and per-round errors."""
    system = system or default_system()
    config = config or CoreConfig(chain_enable=0xF, run=True)
    sequencer = Sequencer(system, aligner, estimator, config)
    history = []
    for _ in range(rounds):
        for _ in range(bin(config.chain_enable).count("1")):
            sequencer.visit()
        history.append([coefficient_error(system, chain) for chain in range(CHAINS)])
    return system, sequencer, history


def observation_image(system):
    """Observation image after normalisation in pair A, q conj(g) / g; pair B sees its negative."""
    g = system.loopback.gain
    return system.loopback.image * np.conj(g) / g
