import sys
from pathlib import Path

import numpy as np

ROOT = Path(__file__).resolve().parents[3]
sys.path.insert(0, str(ROOT / "model"))

import aligner  # noqa: E402
import convergence  # noqa: E402

# pair, length, delay, lag_base, threshold, valid probability, gain, rms
CASES = [
    (0, 512, 9, 0, 16, 1.0, 0.5 * np.exp(0.4j), 450),
    (1, 512, 9, 0, 16, 1.0, 0.5 * np.exp(0.4j), 450),
    (0, 160, 1, 0, 16, 0.9, 1.3 * np.exp(-2.0j), 450),
    (1, 160, 31, 2, 16, 1.0, 0.2 * np.exp(1.0j), 450),
    (0, 300, 0, 0, 16, 1.0, 0.7, 450),
    (1, 300, 31, 0, 16, 1.0, 0.7, 450),
    (0, 256, 20, 4, 4000, 1.0, 0.5, 450),
    (1, 200, 40, 20, 8, 0.8, 2.5 * np.exp(2.9j), 450),
    (0, 512, 12, 0, 0, 1.0, 0.05, 450),
    (1, 512, 17, 0, 1, 1.0, 0.9 * np.exp(-0.7j), 40),
    (0, 512, 25, 0, 16, 1.0, 0.98 * np.exp(0.2j), 1800),
    (1, 160, 33, 30, 16, 1.0, 0.6, 450),
]


def hex_lines(values, digits):
    return "".join(f"{v & ((1 << (4 * digits)) - 1):0{digits}x}\n" for v in values)


def main():
    out = Path(sys.argv[1])
    out.mkdir(parents=True, exist_ok=True)
    scenario = convergence.Scenario(seed=31)
    config, ref_all, obs_all, expect = [], [], [], []
    for pair, length, delay, lag_base, threshold, valid, gain, rms in CASES:
        scenario.length = length
        scenario.delay = delay
        scenario.gain = gain
        scenario.valid_probability = valid
        scenario.rms = rms
        ref, obs, tag = scenario.capture(pair)
        result = aligner.align(ref, obs, length, tag, lag_base, threshold)
        config.append(pair | tag << 1 | length << 4 | lag_base << 14 | threshold << 19)
        ref_all += ref
        obs_all += obs
        expect.append(int(result.accept) | result.lag << 1 | result.peak << 7 | (result.inverse_gain[0] & 0x3FFFF) << 23
                      | (result.inverse_gain[1] & 0x3FFFF) << 41 | result.cycles << 59)
        print(f"pair {pair} lag {result.lag} accept {result.accept} peak {result.peak} gain "
              f"{result.inverse_gain_complex:.4f} (1/g {1 / (gain * (1j if pair else 1)):.4f}) cycles {result.cycles}")
    (out / "config.hex").write_text(hex_lines(config, 9))
    (out / "ref.hex").write_text(hex_lines(ref_all, 8))
    (out / "obs.hex").write_text(hex_lines(obs_all, 8))
    (out / "expect.hex").write_text(hex_lines(expect, 19))
    (out / "counts.txt").write_text(f"{len(CASES)}\n")


if __name__ == "__main__":
    main()
