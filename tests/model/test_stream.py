import sys
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "model"))

import deblock  # noqa: E402
import make_cases  # noqa: E402
import stream  # noqa: E402


def tag_fields(tag):
    return {
        "comp": tag & 3,
        "half": (tag >> 2) & 1,
        "filler": (tag >> 3) & 1,
        "first": (tag >> 4) & 1,
        "last": (tag >> 5) & 1,
        "flush": (tag >> 6) & 1,
        "j": (tag >> 7) & 0x1F,
        "column": tag >> 12,
    }


def windows(outputs):
    """Splits an output stream where a luma block follows a chroma block or the flush flag changes."""
    groups = []
    previous = None
    for tag, data in outputs:
        fields = tag_fields(tag)
        if previous is None or (fields["comp"] == 0 and previous["comp"] != 0) \
                or fields["flush"] != previous["flush"]:
            groups.append([])
        groups[-1].append(fields)
        previous = fields
    return groups


def picture_outputs(width, height, planes=None):
    rng = np.random.default_rng(3)
    picture = make_cases.mixed_picture(rng, width, height)
    if planes is not None:
        picture.planes = planes(rng, width, height)
    return picture, stream.expected_output(picture)


def test_decoder_order_counts():
    assert len(stream.decoder_order(64, 64)) == 384
    assert len(stream.decoder_order(136, 72)) == 2 * 384 + 48 + 2 * 48 + 6
    order = stream.decoder_order(136, 72)
    assert order[:3] == [(0, 0, 0, 0, 0), (0, 1, 0, 0, 0), (0, 2, 0, 0, 0)]
    assert order[256] == (1, 0, 0, 0, 0)
    assert order[320] == (2, 0, 0, 0, 0)
    assert order[384] == (0, 16, 0, 1, 0)


def test_window_block_counts_full_and_partial():
    # 136x72: CTB columns of 64, 64 and 8 samples, CTB rows of 64 and 8
    _, (outputs, _) = picture_outputs(136, 72)
    counts = [len(window) for window in windows(outputs)]
    assert counts == [337, 368, 46, 31, 73, 80, 10, 7]
    assert len(outputs) == 952


def test_window_block_counts_single_ctb():
    _, (outputs, _) = picture_outputs(64, 64)
    groups = windows(outputs)
    assert [len(window) for window in groups] == [15 * 16 + 7 * 2 * 9, 16 + 2 * 9]
    assert all(fields["flush"] for fields in groups[1])


def test_window_block_counts_middle_row():
    _, (outputs, _) = picture_outputs(200, 192)
    counts = [len(window) for window in windows(outputs)]

    # a middle CTB row: first, full, full, then a CTB of 8 columns and its flush window
    assert counts[5:10] == [15 * 16 + 7 * 16, 16 * 16 + 8 * 16, 16 * 16 + 8 * 16, 2 * 16 + 16, 16 + 16]


def test_tags_of_first_row_and_last_row():
    picture, (outputs, _) = picture_outputs(128, 128)
    fields = [tag_fields(tag) for tag, _ in outputs]
    assert fields[0]["first"] and not any(item["first"] for item in fields[1:])
    assert fields[-1]["last"] and fields[-1]["flush"] and not any(item["last"] for item in fields[:-1])

    # first window: luma starts at j = 1, chroma j = 0 is a top half block
    first_window = windows(outputs)[0]
    luma = [item for item in first_window if item["comp"] == 0]
    chroma = [item for item in first_window if item["comp"] != 0]
    assert [item["j"] for item in luma[:15]] == list(range(1, 16))
    assert [item["column"] for item in luma[::15]] == list(range(15))
    assert [item["j"] for item in chroma[:8]] == list(range(8))
    assert [item["half"] for item in chroma[:8]] == [1] + [0] * 7
    assert [item["comp"] for item in chroma[::8]] == [1, 2] * 7

    # last CTB row: luma j = 0 .. 16 and a bottom half block at chroma j = 8
    last = windows(outputs)[3]
    luma = [item for item in last if item["comp"] == 0]
    chroma = [item for item in last if item["comp"] != 0]
    assert [item["j"] for item in luma[:17]] == list(range(17))
    assert [item["j"] for item in chroma[:9]] == list(range(9))
    assert [item["half"] for item in chroma[:9]] == [0] * 8 + [1]


def test_half_blocks_hold_zero_rows():
    picture, (outputs, _) = picture_outputs(64, 64)
    for tag, data in outputs:
        fields = tag_fields(tag)
        if fields["half"]:
            block = stream.word_block(data)
            rows = (0, 1) if fields["j"] == 0 else (2, 3)
            assert not block[list(rows)].any()


def test_output_samples_come_from_the_filtered_picture():
    picture, (outputs, _) = picture_outputs(128, 128)
    _, final = deblock.deblock_picture(picture.planes, picture.fields, picture.beta_offset,
                                       picture.tc_offset, picture.chroma_qp_offsets)

    # W(1): the held luma column of CTB 0 at row 0, j = 1
    held = [data for tag, data in outputs if (tag >> 12) == 0 and tag & 3 == 0 and not tag & stream.TAG_FLUSH]
    window_one = held[15]
    assert np.array_equal(stream.word_block(window_one), final[0][0:4, 60:64])

    # chroma j = 1 of the first Cb column covers rows 2 to 5
    cb = [data for tag, data in outputs if tag & 3 == 1]
    assert np.array_equal(stream.word_block(cb[1]), final[1][2:6, 0:4])


def test_tails_follow_window_order():
    _, (_, tails) = picture_outputs(136, 72, make_cases.noise_planes)
    groups = [index & 0xFFF for index, _ in tails]
    luma = list(range(0, 15)) + list(range(15, 31)) + [31, 32] + [33]
    chroma = list(range(2048, 2055)) + list(range(2055, 2063)) + [2063] + [2064]
    expected = luma[:15] + chroma[:7] + luma[15:31] + chroma[7:15] + luma[31:33] + chroma[15:16] + [33, 2064]
    assert groups == expected
    assert all((index >> 12) == 0 for index, _ in tails)
    assert all((word >> 43) == index for index, word in tails)


def test_input_stage_round_trip():
    rng = np.random.default_rng(5)
    picture = make_cases.mixed_picture(rng, 136, 72, 3, -2)
    transfers = stream.encode_picture(picture)
    rebuilt, events = stream.input_stage(transfers, [(136, 72, 3, -2)])
    assert len(rebuilt) == 1 and events == stream.InputEvents()
    for component in range(3):
        assert np.array_equal(rebuilt[0].planes[component], picture.planes[component])
        for name in stream.FIELDS:
            assert np.array_equal(rebuilt[0].fields[component][name], picture.fields[component][name])
    assert np.array_equal(rebuilt[0].beta_offset, picture.beta_offset)
    assert np.array_equal(rebuilt[0].tc_offset, picture.tc_offset)


def test_early_start_and_dropped_blocks():
    rng = np.random.default_rng(6)
    first = make_cases.mixed_picture(rng, 128, 64)
    second = make_cases.mixed_picture(rng, 64, 64)
    transfers = stream.encode_picture(first)
    transfers = transfers[:500] + transfers[502:]
    extra = [(0x7FFFFFFF & ~(1 << 20), 7), (0, 0)]
    transfers += stream.encode_picture(second) + extra
    pictures, events = stream.input_stage(transfers, [(128, 64, 0, 0), (64, 64, 0, 0)])
    assert events == stream.InputEvents(early_starts=1, filler_blocks=2, dropped_blocks=2)
    assert len(pictures) == 2

    # the two last Cr blocks of the second CTB are filler
    filled = pictures[0]
    assert filled.filler.tolist() == [[False, True]]
    assert (filled.planes[2][28:32, 56:64] == 512).all()
    assert (filled.fields[2]["disable"][7, 14:16] == 1).all()

    # tag bit 3 marks W(1) without the held column of CTB 0, and F(1)
    outputs, _ = stream.expected_output(filled)
    marked = [(tag >> 12, bool(tag & stream.TAG_FLUSH)) for tag, _ in outputs if tag & stream.TAG_FILLER]
    unmarked = [(tag >> 12, bool(tag & stream.TAG_FLUSH)) for tag, _ in outputs if not tag & stream.TAG_FILLER]
    assert (0, False) not in marked
    assert len(unmarked) == 15 * 16 + 7 * 2 * 9 + 16 + 2 * 9
    assert all(column == 0 and not flush for column, flush in unmarked[15 * 16 + 7 * 2 * 9:])
    assert len(marked) == 15 * 16 + 7 * 2 * 9 + 16 + 2 * 9
