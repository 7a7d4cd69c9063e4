import shutil
import sys
from pathlib import Path

import numpy as np
import pytest

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "model"))

import deblock  # noqa: E402
import group_code  # noqa: E402
import make_cases  # noqa: E402

CASES = make_cases.CASES_DIRECTORY
FILES = ("meta.hex", "stream.hex", "pictures.hex", "expected.hex", "tails.hex")


def lines(name, file_name):
    return (CASES / name / file_name).read_text().split()


@pytest.mark.parametrize("name", sorted(make_cases.CASES))
def test_case_is_complete_and_consistent(name):
    meta = [int(value, 16) for value in lines(name, "meta.hex")]
    assert len(meta) == 4
    counts = [len(lines(name, file_name)) for file_name in ("stream.hex", "expected.hex", "tails.hex", "pictures.hex")]
    assert meta == counts
    for file_name, digits in (("stream.hex", 48), ("expected.hex", 44), ("tails.hex", 20), ("pictures.hex", 16)):
        assert all(len(line) == digits for line in lines(name, file_name))
    assert make_cases.check_case(CASES / name) == []


@pytest.mark.parametrize("name", ("small", "basic", "errors", "filler_region"))
def test_generation_is_reproducible(name, tmp_path):
    make_cases.write_case(name, tmp_path)
    for file_name in FILES:
        assert (tmp_path / name / file_name).read_bytes() == (CASES / name / file_name).read_bytes(), file_name


def test_readme_names_the_generator():
    assert "python3 model/make_cases.py" in (CASES / "README.txt").read_text()


def test_overflow_cases():
    parities = [int(line, 16) >> 76 & 1 for line in lines("spill", "tails.hex")]
    assert parities.count(0) > 512
    assert lines("flat", "tails.hex") == []
    assert len(lines("spill_hold", "tails.hex")) == 516


def test_flat_case_reaches_every_slot_macro():
    width = int(lines("flat", "pictures.hex")[0][:4], 16)
    assert width == 8192


def test_flat_case_has_a_single_step_at_every_residual():
    picture = make_cases.flat_picture(np.random.default_rng(106), 8192, 72)
    vertical, _ = deblock.deblock_picture(picture.planes, picture.fields, picture.beta_offset, picture.tc_offset,
                                          picture.chroma_qp_offsets)
    found = set()
    for bx in range(8192 // 4):
        samples, _, _ = make_cases.stream.luma_group(picture, vertical, bx, 0)
        steps = [i for i in range(1, 16) if group_code.signed_residual(samples[i], samples[i - 1]) != 0]
        if len(steps) == 1:
            found.add(("luma", steps[0]))
    for cbx in range(8192 // 8):
        samples, _, _ = make_cases.stream.chroma_group(picture, vertical, cbx, 0)
        steps = [i for i in range(1, 16) if i != 8 and group_code.signed_residual(samples[i], samples[i - 1]) != 0]
        if len(steps) == 1:
            found.add(("chroma", steps[0]))
    assert {("luma", i) for i in range(1, 16)} <= found
    assert {("chroma", i) for i in range(1, 16) if i != 8} <= found


def test_errors_case_has_filler_and_drops():
    transfers, configs = make_cases.case_errors()
    _, events = make_cases.stream.input_stage(transfers, configs)
    assert (events.early_starts, events.filler_blocks, events.dropped_blocks) == (1, 1, 3)
    tags = [int(line, 16) >> 160 for line in lines("errors", "expected.hex")]
    assert any(tag & make_cases.stream.TAG_FILLER for tag in tags)


def test_filler_region_case_filters_the_edge_of_real_blocks():
    transfers, configs = make_cases.case_filler_region()
    pictures, events = make_cases.stream.input_stage(transfers, configs)
    assert (events.early_starts, events.filler_blocks, events.dropped_blocks) == (1, 284, 0)
    picture = pictures[0]
    luma = picture.fields[deblock.LUMA]
    assert luma["disable"][7, 0] == 1 and luma["qp"][6, 0] == 42 and luma["qp"][5, 0] == 36

    # rows 20 to 23 of the first four luma columns as the SAO port sends them
    tags_and_data = [int(line, 16) for line in lines("filler_region", "expected.hex")]
    found = {}
    for word in tags_and_data[:400]:
        tag = word >> 160
        if tag & 3 == deblock.LUMA and (tag >> 7) & 31 == 6 and not tag & make_cases.stream.TAG_FLUSH:
            block = make_cases.stream.word_block(word & ((1 << 160) - 1))
            found[tag >> 12] = block[:, 0].tolist()
    assert [found[column] for column in range(4)] == [[890, 891, 891, 891]] * 4

    # with the filler's QP and disable flag in the region the edge stays as it came in
    luma["qp"][6:8, :4] = 0
    luma["disable"][6:8, :4] = 1
    _, final = deblock.deblock_picture(picture.planes, picture.fields, picture.beta_offset, picture.tc_offset,
                                       picture.chroma_qp_offsets)
    assert (final[deblock.LUMA][20:24, :16] == np.array([[890], [890], [891], [891]])).all()


@pytest.mark.parametrize("file_name, line", (("expected.hex", 17), ("tails.hex", 3), ("stream.hex", 40)))
def test_check_finds_a_corrupted_file(file_name, line, tmp_path):
    shutil.copytree(CASES / "basic", tmp_path / "basic")
    path = tmp_path / "basic" / file_name
    text = path.read_text().split("\n")
    digit = text[line - 1][-1]
    text[line - 1] = text[line - 1][:-1] + ("0" if digit != "0" else "1")
    path.write_text("\n".join(text))
    problems = make_cases.check_case(tmp_path / "basic")
    assert problems
    if file_name != "stream.hex":
        assert problems[0].startswith(f"{file_name} line {line}:")


def test_check_finds_a_missing_line(tmp_path):
    shutil.copytree(CASES / "small", tmp_path / "small")
    path = tmp_path / "small" / "expected.hex"
    path.write_text("".join(path.read_text().splitlines(keepends=True)[:-1]))
    assert make_cases.check_case(tmp_path / "small")


def test_queue_case_keeps_its_bands():
    for picture in make_cases.case_queue_pictures():
        vertical, _ = deblock.deblock_picture(picture.planes, picture.fields, picture.beta_offset,
                                              picture.tc_offset, picture.chroma_qp_offsets)
        for component, plane in enumerate(vertical):
            rows = np.arange(plane.shape[0]) // (64 >> (component != deblock.LUMA))
            band = np.where(rows % 2 == 0, 0b011, 0b100)[:, None]
            assert np.array_equal(np.asarray(plane) >> 7, np.broadcast_to(band, plane.shape))


def test_flat_case_fills_a_slot_in_every_macro():
    picture = make_cases.flat_picture(np.random.default_rng(106), 8192, 72)
    vertical, _ = deblock.deblock_picture(picture.planes, picture.fields, picture.beta_offset, picture.tc_offset,
                                          picture.chroma_qp_offsets)
    longest = [0] * 12
    for bx in range(8192 // 4):
        samples, qp, disable = make_cases.stream.luma_group(picture, vertical, bx, 0)
        length = group_code.pack(samples, qp, disable, False)[1]
        longest[bx >> 8] = max(longest[bx >> 8], length)
    for cbx in range(8192 // 8):
        samples, qp, disable = make_cases.stream.chroma_group(picture, vertical, cbx, 0)
        length = group_code.pack(samples, qp, disable, True)[1]
        longest[(2048 + cbx) >> 8] = max(longest[(2048 + cbx) >> 8], length)
    assert longest[:8] == [126] * 8
    assert longest[8:] == [115] * 4
