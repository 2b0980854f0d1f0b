import sys
from pathlib import Path

import numpy as np

ROOT = Path(__file__).resolve().parents[3]
sys.path.insert(0, str(ROOT / "model"))

import aligner  # noqa: E402
import convergence  # noqa: E402
import estimator  # noqa: E402

# chain, pair, length, last, max_updates, forget_shift, clear, valid probability, tag damage
PAIRS = [
    (1, 0, 512, 0, 0, 6, 0, 1.0, False),
    (1, 1, 512, 1, 0, 6, 0, 1.0, False),
    (2, 0, 160, 0, 50, 1, 0, 0.9, False),
    (2, 1, 160, 1, 0, 1, 0, 0.9, False),
    (3, 1, 200, 1, 0, 4, 0, 1.0, True),
    (1, 0, 300, 0, 0, 6, 0, 0.97, False),
    (1, 1, 300, 1, 0, 6, 0, 1.0, False),
    (0, 0, 256, 0, 0, 15, 1, 1.0, False),
    (0, 1, 256, 1, 0, 0, 0, 1.0, False),
]

# a constant signal leaves directions unexcited, so forgetting at m = 1 drives P out of range
CONSTANT_PAIRS = 12


def hex_lines(values, digits):
    return "".join(f"{v & ((1 << (4 * digits)) - 1):0{digits}x}\n" for v in values)


def main():
    out = Path(sys.argv[1])
    taps = int(sys.argv[2]) if len(sys.argv) > 2 else estimator.IMAGE_TAPS
    chain_shift = 32 * taps + 24
    out.mkdir(parents=True, exist_ok=True)
    rng = np.random.default_rng(7)
    model = estimator.Estimator(taps, seed=11)
    state_init = list(model.state_ram)
    weight_init = list(model.weight_ram)
    scenario = convergence.Scenario(seed=21)
    config, ref_all, obs_all, expect, sets = [], [], [], [], []
    for chain, pair, length, last, limit, forget, clear, valid, damage in PAIRS:
        scenario.length = length
        scenario.valid_probability = valid
        scenario.delay = int(rng.integers(3, 40))
        ref, obs, tag = scenario.capture(pair)
        result = aligner.align(ref, obs, length, tag, 0, 16)
        lag, gain = result.lag, result.inverse_gain
        if damage:
            ref = [w ^ (1 << 25) for w in ref]
        count = model.run_pair(chain, pair, ref, obs, length, tag, lag, gain, forget, limit, bool(clear), bool(last))
        config.append(chain | pair << 2 | tag << 3 | length << 6 | last << 16 | limit << 17 | forget << 27
                      | clear << 31 | lag << 32 | (gain[0] & 0x3FFFF) << 38 | (gain[1] & 0x3FFFF) << 56)
        ref_all += ref
        obs_all += obs
        expect.append(count | int(model.overflow) << 16)
        if last:
            sets.append(model.coefficients[0] << chain_shift | model.coefficients[1])
    tag = 5
    ref = [convergence.pack_word(700, -300, 1, tag) for _ in range(512)]
    obs = [convergence.pack_word(350, -150, 1, tag) for _ in range(512)]
    for index in range(CONSTANT_PAIRS + 1):
        chain, pair, limit, forget = 3, index % 2, 4, 1
        clear = int(index == CONSTANT_PAIRS)
        last = int(index in (CONSTANT_PAIRS - 1, CONSTANT_PAIRS))
        if clear:
            chain = 2
        count = model.run_pair(chain, pair, ref, obs, 160, tag, 2, (2 << 13, 0), forget, limit, bool(clear),
                               bool(last))
        config.append(chain | pair << 2 | tag << 3 | 160 << 6 | last << 16 | limit << 17 | forget << 27
                      | clear << 31 | 2 << 32 | (2 << 13) << 38)
        ref_all += ref
        obs_all += obs
        expect.append(count | int(model.overflow) << 16)
        if last:
            sets.append(model.coefficients[0] << chain_shift | model.coefficients[1])
    (out / "config.hex").write_text(hex_lines(config, 19))
    (out / "ref.hex").write_text(hex_lines(ref_all, 8))
    (out / "obs.hex").write_text(hex_lines(obs_all, 8))
    (out / "expect.hex").write_text(hex_lines(expect, 5))
    (out / "sets.hex").write_text(hex_lines(sets, 23))
    (out / "state_init.hex").write_text(hex_lines(state_init, 8))
    (out / "weight_init.hex").write_text(hex_lines(weight_init, 8))
    (out / "state_final.hex").write_text(hex_lines(model.state_ram, 8))
    (out / "weight_final.hex").write_text(hex_lines(model.weight_ram, 8))
    (out / "counts.txt").write_text(f"{len(config)} {len(sets)} {estimator.update_cycles(taps)}\n")
    print(f"IMAGE_TAPS {taps}: {len(config)} pairs, updates {[e & 0xFFFF for e in expect]}, overflow {[e >> 16 for e in expect]}, sets {len(sets)}")


if __name__ == "__main__":
    main()
