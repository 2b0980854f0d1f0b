import argparse
from dataclasses import dataclass, field

import numpy as np

import aligner
import estimator

DEPTH = 512


def pack_word(i, q, valid, tag):
    return (tag & 7) << 25 | (int(valid) & 1) << 24 | (int(i) & 0xFFF) << 12 | (int(q) & 0xFFF)


def saturate12(values):
    return np.clip(values, -2048, 2047)


def lane(x, taps, leakage):
    """Contract lane arithmetic on complex integer samples; taps in Q1.15 (re, im), leakage in LSBs."""
    xi = np.real(x).astype(np.int64)
    xq = np.imag(x).astype(np.int64)
    acc_re = np.zeros(len(x), dtype=np.int64)
    acc_im = np.zeros(len(x), dtype=np.int64)
    for k, (wr, wi) in enumerate(taps):
        di = np.concatenate([np.zeros(k, dtype=np.int64), xi[: len(x) - k]])
        dq = np.concatenate([np.zeros(k, dtype=np.int64), xq[: len(x) - k]])
        acc_re += wr * di + wi * dq
        acc_im += wi * di - wr * dq
    img_re = (acc_re + (1 << 14)) >> 15
    img_im = (acc_im + (1 << 14)) >> 15
    yi = saturate12(xi + img_re + leakage[0])
    yq = saturate12(xq + img_im + leakage[1])
    return yi + 1j * yq


@dataclass
class Scenario:
    """Transmitter image and leakage, loopback gain, delay and the observation receiver's own image."""
    image: tuple = (0.03 + 0.02j, -0.01 + 0.006j)
    leakage: complex = 24 - 14j
    gain: complex = 0.5 * np.exp(0.4j)
    delay: int = 9
    observation_image: complex = 0.015 - 0.01j
    rms: float = 450.0
    noise: float = 0.5
    length: int = 512
    valid_probability: float = 1.0
    seed: int = 1
    taps: list = field(default_factory=lambda: [(0, 0), (0, 0)])
    lane_leakage: tuple = (0, 0)

    def __post_init__(self):
        self.rng = np.random.default_rng(self.seed)
        self.tag = 0

    def capture(self, phase):
        """Reference and observation words of one pair (phase 0 or 1)."""
        self.tag = (self.tag + 1) & 7
        count = self.length + self.delay + 4
        x = self.rng.normal(0, self.rms, count) + 1j * self.rng.normal(0, self.rms, count)
        x = np.round(np.clip(x.real, -2048, 2047)) + 1j * np.round(np.clip(x.imag, -2048, 2047))
        valid = self.rng.random(count) < self.valid_probability
        y = lane(x, self.taps, self.lane_leakage)
        z = y + self.leakage
        for k, b in enumerate(self.image):
            z = z + b * np.conj(np.concatenate([np.zeros(k), y[: count - k]]))
        g = self.gain * (1j if phase else 1)
        v = g * np.concatenate([np.zeros(self.delay), z[: count - self.delay]])
        r = v + self.observation_image * np.conj(v)
        r = r + self.rng.normal(0, self.noise, count) + 1j * self.rng.normal(0, self.noise, count)
        obs = np.clip(np.round(r.real), -2048, 2047) + 1j * np.clip(np.round(r.imag), -2048, 2047)
        start = 4 + self.delay
        ref_words = [int(self.rng.integers(0, 1 << 28)) for _ in range(DEPTH)]
        obs_words = [int(self.rng.integers(0, 1 << 28)) for _ in range(DEPTH)]
        for k in range(DEPTH):
            stale = (self.tag + 1 + (k % 7)) & 7
            ref_words[k] = (ref_words[k] & ~(7 << 25)) | stale << 25
            obs_words[k] = (obs_words[k] & ~(7 << 25)) | stale << 25
        for k in range(self.length):
            n = start + k
            ref_words[k] = pack_word(y[n].real, y[n].imag, valid[n], self.tag)
            obs_words[k] = pack_word(obs[n].real, obs[n].imag, valid[n], self.tag)
        return ref_words, obs_words, self.tag

    def observation_term(self, phase=0):
        """Observation image as the estimator sees it after normalisation in pair A."""
        g = self.gain * (1j if phase else 1)
        return self.observation_image * np.conj(g) / g


def run_chain(scenario, rounds, forget_shift=6, lag_base=0, threshold=16, estimator_model=None,
              float_model=None, apply=True, taps=2, history=None):
    estimator_model = estimator_model or estimator.Estimator(taps)
    align_model = aligner.Aligner()
    for _ in range(rounds):
        for pair in (0, 1):
            while True:
                ref, obs, tag = scenario.capture(pair)
                result = align_model.run(pair, ref, obs, scenario.length, tag, lag_base, threshold)
                if result.accept:
                    break
            gain = align_model.inverse_gain[pair]
            lag = align_model.lag[pair]
            estimator_model.run_pair(0, pair, ref, obs, scenario.length, tag, lag, gain, forget_shift,
                                     last=(pair == 1))
            if float_model is not None:
                float_model.run_pair(0, pair, ref, obs, scenario.length, tag, lag, gain, forget_shift)
            if history is not None:
                history.append(pair_range(estimator_model, 0))
        if apply:
            set_taps, leak = estimator_model.lane_coefficients(0)
            scenario.taps = set_taps
            scenario.lane_leakage = leak
    return estimator_model, align_model


def pair_range(model, chain):
    """Range of the stored P words and scale after a pair."""
    layout, offset = estimator.state_layout(model.taps)
    base = estimator.STATE_STRIDE * chain
    words = [estimator.wrap(model.state_ram[base + k], 32) for k in range(offset)]
    exponent, pending, _ = model.scale(chain)
    diagonal = [w for w, (_, _, kind) in zip(words, layout) if kind == "diagonal"]
    return dict(largest=max(abs(w) for w in words), smallest_diagonal=min(diagonal), exponent=exponent,
                pending=pending, overflow=model.overflow)


def check_recovery(phase_gain=0.4, delay=9, forget_shift=6, rounds=4, seed=1, verbose=True):
    """Known image, leakage and observation image; the bit-exact estimator must recover them without
    correcting the lane, and agree with the floating-point RLS."""
    scenario = Scenario(gain=0.5 * np.exp(1j * phase_gain), delay=delay, seed=seed)
    fixed = estimator.Estimator()
    floating = estimator.FloatRls()
    run_chain(scenario, rounds, forget_shift, estimator_model=fixed, float_model=floating, apply=False)
    image, leakage, obs_image = fixed.estimates(0)
    f_image, f_leakage, f_obs = floating.estimates(0)
    truth_obs = scenario.observation_term(0)
    rows = [
        ("image tap 0", scenario.image[0], image[0], f_image[0], 0.002),
        ("image tap 1", scenario.image[1], image[1], f_image[1], 0.002),
        ("leakage (LSB)", scenario.leakage, leakage, f_leakage, 1.0),
        ("observation image", truth_obs, obs_image, f_obs, 0.002),
    ]
    ok = True
    for name, truth, fixed_value, float_value, tolerance in rows:
        good = abs(fixed_value - truth) < tolerance and abs(fixed_value - float_value) < tolerance / 4
        ok &= good
        if verbose:
            print(f"  {name:18s} true {truth:.5f}  bit-exact {fixed_value:.5f}  float {float_value:.5f}"
                  f"  {'ok' if good else 'FAIL'}")
    lane_taps, lane_leak = fixed.lane_coefficients(0)
    expected = [(-round(b.real * 32768), -round(b.imag * 32768)) for b in scenario.image]
    for got, want in zip(lane_taps, expected):
        ok &= abs(got[0] - want[0]) <= 80 and abs(got[1] - want[1]) <= 80
    ok &= abs(lane_leak[0] + scenario.leakage.real) <= 2 and abs(lane_leak[1] + scenario.leakage.imag) <= 2
    if verbose:
        print(f"  lane taps {lane_taps} (expected about {expected}), leakage {lane_leak}")
    return ok


def check_correction(rounds=4, seed=2, verbose=True):
    """Closed loop: the lane takes the sets and the image and leakage at the transmitter output fall."""
    scenario = Scenario(seed=seed)
    model, _ = run_chain(scenario, rounds, 6, apply=True)
    # residual with a tone through the corrected lane and the analog path
    n = np.arange(4096)
    x = np.round(1000 * np.exp(2j * np.pi * 37 * n / 1024))
    y = lane(x, scenario.taps, scenario.lane_leakage)
    z = y + scenario.leakage
    for k, b in enumerate(scenario.image):
        z = z + b * np.conj(np.concatenate([np.zeros(k), y[: len(y) - k]]))
    spectrum = np.fft.fft(z[1024:2048]) / 1024
    tone = abs(spectrum[37])
    image = abs(spectrum[-37])
    dc = abs(spectrum[0])
    before = abs(scenario.image[0] + scenario.image[1] * np.exp(2j * np.pi * 37 / 1024))
    image_dbc = 20 * np.log10(image / tone)
    if verbose:
        print(f"  image {image_dbc:.1f} dBc (uncorrected {20 * np.log10(before):.1f} dBc), leakage {dc:.2f} LSB"
              f" (uncorrected {abs(scenario.leakage):.1f})")
    return image_dbc < -50 and dc < 1.5


def check_range(forget_shift=1, rounds=60, seed=3, verbose=True):
    """Many captures at the strongest forgetting: the P words and the scale stay inside their formats."""
    scenario = Scenario(seed=seed, length=160)
    history = []
    model, _ = run_chain(scenario, rounds, forget_shift, apply=False, history=history)
    largest = max(h["largest"] for h in history)
    smallest = min(h["smallest_diagonal"] for h in history)
    exponents = [h["exponent"] for h in history]
    overflow = any(h["overflow"] for h in history)
    if verbose:
        print(f"  m = {forget_shift}, {len(history)} pairs: largest P word {largest:#x} (limit 0x7fffffff),"
              f" smallest diagonal {smallest:#x}, scale exponent {min(exponents)} .. {max(exponents)}"
              f" (format {estimator.EXPONENT_MIN} .. {estimator.EXPONENT_MAX}), overflow {overflow}")
    return not overflow and largest < 1 << 31 and smallest > 0


def check_signal_levels(verbose=True):
    """Recovery at low and high signal levels."""
    ok = True
    for rms in (120.0, 800.0):
        scenario = Scenario(rms=rms, seed=5)
        model = estimator.Estimator()
        run_chain(scenario, 4, 6, estimator_model=model, apply=False)
        image, leakage, _ = model.estimates(0)
        error = max(abs(image[0] - scenario.image[0]), abs(image[1] - scenario.image[1]))
        good = error < 0.003 and abs(leakage - scenario.leakage) < 1.5
        ok &= good
        if verbose:
            print(f"  rms {rms:5.0f}: image error {error:.5f}, leakage error {abs(leakage - scenario.leakage):.2f}"
                  f" LSB  {'ok' if good else 'FAIL'}")
    return ok


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--quick", action="store_true")
    args = parser.parse_args()
    results = []
    print(f"update schedule: {estimator.update_cycles()} cycles at IMAGE_TAPS = 2")
    for phase, delay in ((0.4, 9), (2.6, 23)):
        print(f"recovery, loop phase {phase} rad, lag {delay}:")
        results.append(check_recovery(phase, delay))
    print("correction in closed loop:")
    results.append(check_correction())
    print("P range at the strongest forgetting:")
    results.append(check_range(rounds=20 if args.quick else 60))
    if not args.quick:
        print("signal levels:")
        results.append(check_signal_levels())
    failed = results.count(False)
    print(f"{len(results) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    raise SystemExit(main())
