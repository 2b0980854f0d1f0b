import numpy as np

import system


def converged(estimator, aligner, rounds):
    model, sequencer, history = system.converge(estimator, aligner, rounds=rounds)
    return model, history[-1]


def test_float_estimator_converges():
    estimator = system.FloatEstimator()
    model, errors = converged(estimator, system.FloatAligner(), 3)
    assert max(error[0] for error in errors) < 2e-3
    assert max(error[1] for error in errors) <= 1.5
    assert max(model.image_residual(chain)[0] for chain in range(4)) < -50
    assert abs(estimator.estimates(0)[2] - system.observation_image(model)) < 2e-3


def test_bit_exact_estimator_converges():
    estimator = system.BitExactEstimator()
    model, errors = converged(estimator, system.BitExactAligner(), 2)
    assert max(error[0] for error in errors) < 2e-3
    assert max(error[1] for error in errors) <= 1.5
    assert max(model.image_residual(chain)[0] for chain in range(4)) < -50


def test_p_words_in_range_at_strongest_forgetting():
    estimator = system.BitExactEstimator()
    config = system.CoreConfig(chain_enable=1, run=True, forget_shift=system.SMALLEST_FORGET_SHIFT)
    system.converge(estimator, system.BitExactAligner(), rounds=20, config=config)
    assert not any(entry[4] for entry in estimator.p_history)
    assert max(entry[1] for entry in estimator.p_history) < 1 << 31
    assert min(entry[2] for entry in estimator.p_history) > 0


def test_float_p_bounded_at_strongest_forgetting():
    estimator = system.FloatEstimator()
    config = system.CoreConfig(chain_enable=1, run=True, forget_shift=system.SMALLEST_FORGET_SHIFT)
    system.converge(estimator, system.FloatAligner(), rounds=40, config=config)
    largest = [entry[1] for entry in estimator.p_history]
    assert max(largest[40:]) <= 1.5 * max(largest[20:40])


def test_sequencer_order_rejects_and_repeats():
    model = system.default_system(noise=0.0, valid_probability=1.0)
    sequencer = system.Sequencer(model, system.FloatAligner(), system.FloatEstimator(),
                                 system.CoreConfig(chain_enable=0b0110, run=True, max_rejects=0))
    assert [sequencer.visit().chain for _ in range(3)] == [1, 2, 1]

    model.interruptions = {model.capture_count + 1: 10}
    visit = sequencer.visit()
    assert visit.chain == 2 and visit.captures == 2 and visit.rejects == 0

    model.chains[1].source = system.TransmitSource(rms=0.0)
    ended = sequencer.visit()
    assert ended.ended_by_rejects and ended.rejects == 1 and sequencer.ended_chains == 0b0010
    assert sequencer.visit().chain == 2


def test_observation_saturates_to_twelve_bits():
    loopback = system.Loopback(gain=4.0, delay=0)
    i, q = loopback.observe(np.array([1000 + 1000j, -1000 - 1000j]), 0)
    assert list(i) == [2047, -2048] and list(q) == [2047, -2048]


def test_conjugate_setting_undoes_an_inverted_receiver():
    model = system.default_system(noise=0.0, valid_probability=1.0)
    model.loopback = system.Loopback(gain=0.5, image=0j, delay=9, inverted=True)
    model.conjugate = True
    model.capture_pair(0, 1, 160, 1)
    alignment = system.FloatAligner().align(model.reference[1].words, model.observation[1].words, 160, 1, 0, 16)
    assert alignment.accept
    assert abs(system.inverse_gain_value(alignment) - 1 / 0.5j) < 0.05


def test_register_reset_values_decode():
    config = system.CoreConfig.from_registers()
    assert (config.capture_length, config.settle, config.lag_base, config.threshold) == (160, 64, 0, 16)
    assert (config.forget_shift, config.max_updates, config.max_rejects, config.run) == (6, 0, 4, False)
    assert system.CoreConfig.from_registers(run=0x3F, capture_word=40).capture_length == 160
