import numpy as np
import pytest

import capture


@pytest.mark.parametrize("written, stored", [(0, 160), (159, 160), (160, 160), (384, 384), (512, 512), (513, 512),
                                             (1023, 512)])
def test_length_clamp(written, stored):
    assert capture.clamp_length(written) == stored


def test_word_fields():
    word = capture.pack_word(-2048, 2047, 1, 6)
    assert word >> 28 == 0
    assert capture.unpack_word(word) == (-2048, 2047, 1, 6)


def test_usable_rules():
    word = capture.pack_word(5, -5, 1, 2)
    assert capture.word_usable(word, 159, 160, 2)
    assert not capture.word_usable(word, 160, 160, 2)
    assert not capture.word_usable(word, 10, 160, 3)
    assert not capture.word_usable(capture.pack_word(5, -5, 0, 2), 10, 160, 2)


def test_updates_stop_at_capture_end():
    buffer = capture.CaptureBuffer(np.random.default_rng(3))
    ones = np.ones(512, dtype=np.int64)
    buffer.write(ones, ones, ones, 1, 512)
    buffer.write(ones, ones, ones, 2, 256)
    indices = capture.update_indices(buffer.words, buffer.words, 256, 2, 20)
    assert indices[0] == 1 and indices[-1] == 235 and len(indices) == 235


def test_aborted_capture_leaves_old_tags():
    buffer = capture.CaptureBuffer(np.random.default_rng(4))
    ones = np.ones(512, dtype=np.int64)
    buffer.write(ones, ones, ones, 1, 200)
    buffer.write(ones, ones, ones, 2, 200, abort_at=50)
    mask = capture.usable_mask(buffer.words, 200, 2)
    assert mask[:50].all() and not mask[50:].any()


def test_conjugate_negates_q_and_saturates():
    assert [capture.negate_q(q) for q in (-2048, -1, 0, 2047)] == [2047, 1, 0, -2047]
