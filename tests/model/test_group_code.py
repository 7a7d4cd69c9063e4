import sys
from pathlib import Path

import numpy as np
import pytest

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "model"))

import group_code  # noqa: E402


def round_trip(samples, qp, disable, chroma):
    code, length = group_code.pack(samples, qp, disable, chroma)
    assert length <= group_code.MAX_CODE_BITS
    assert code >> length == 0
    slot, tail = group_code.split(code, length)
    assert slot >> group_code.SLOT_BITS == 0
    assert (tail is None) == group_code.fits(length)
    if tail is not None:
        assert tail >> group_code.TAIL_BITS == 0
    decoded, decoded_qp, decoded_disable, decoded_length = group_code.unpack(group_code.join(slot, tail), chroma)
    assert decoded == [int(value) for value in samples]
    assert (decoded_qp, decoded_disable, decoded_length) == (qp, disable, length)
    return length


def test_random_groups_round_trip():
    rng = np.random.default_rng(11)
    widths = set()
    for _ in range(3000):
        chroma = bool(rng.integers(0, 2))
        width = int(rng.integers(0, 11))
        low, high = (-(1 << (width - 1)), 1 << (width - 1)) if width else (0, 1)
        start = rng.integers(0, 1024)
        samples = (start + np.cumsum(rng.integers(low, high, 16))) % 1024
        length = round_trip(samples, int(rng.integers(-12, 52)), int(rng.integers(0, 2)), chroma)
        widths.add((chroma, length))
    assert len(widths) == 22


@pytest.mark.parametrize("chroma", (False, True))
def test_extreme_groups_round_trip(chroma):
    flat_low = [0] * 16
    flat_high = [1023] * 16
    alternating = [0, 512] * 8
    wrapping = [0, 1023] * 8
    ramp = [64 * i for i in range(16)]
    for samples in (flat_low, flat_high, alternating, wrapping, ramp):
        for qp, disable in ((-12, 0), (51, 1), (0, 1)):
            round_trip(samples, qp, disable, chroma)

    # a step of half the range needs all ten bits
    code, length = group_code.pack(alternating, 0, 0, chroma)
    assert length == group_code.code_length(10, chroma) == 171
    assert not group_code.fits(length)

    # 0 to 1023 and back are residuals of -1 and +1 modulo 1024
    assert group_code.pack(wrapping, 0, 0, chroma)[1] == group_code.code_length(2, chroma)
    assert group_code.pack([0, 1023] * 2 + [1022] * 12, 0, 0, chroma)[1] == group_code.code_length(2, chroma)

    # chroma prediction restarts at the Cr samples
    step = [0] * 8 + [1023] * 8
    assert group_code.pack(step, 0, 0, chroma)[1] == group_code.code_length(0 if chroma else 1, chroma)


def test_field_layout():
    samples = [5] + [6] * 15
    code, length = group_code.pack(samples, 30, 1, False)
    assert code & 0x3F == 42
    assert (code >> 6) & 1 == 1
    assert (code >> 7) & 0xF == 2
    assert (code >> 11) & 0x3FF == 5
    assert (code >> 21) & 3 == 1
    assert length == 51


def test_fit_limits():
    assert group_code.fits(group_code.code_length(7, False))
    assert not group_code.fits(group_code.code_length(8, False))
    assert group_code.fits(group_code.code_length(6, True))
    assert not group_code.fits(group_code.code_length(7, True))


def test_flat_coloured_chroma_group_fits():
    # Cb 400 and Cr 620 each get a raw first sample, so no residual spans the step between them
    samples = [400] * 8 + [620] * 8
    code, length = group_code.pack(samples, 32, 0, True)
    assert length == 31
    assert group_code.split(code, length)[1] is None
    assert group_code.unpack(code, True)[0] == samples


def test_spill_word():
    index = group_code.spill_index(2050, 1)
    assert index == 2050 | 1 << 12
    word = group_code.spill_word((1 << 43) - 1, index)
    assert word & ((1 << 43) - 1) == (1 << 43) - 1
    assert (word >> 43) == index
    assert word >> 59 == 0


def test_bad_inputs_are_refused():
    with pytest.raises(ValueError):
        group_code.pack([1024] + [0] * 15, 0, 0, False)
    with pytest.raises(ValueError):
        group_code.pack([0] * 15, 0, 0, False)
    with pytest.raises(ValueError):
        group_code.pack([0] * 16, 52, 0, False)
