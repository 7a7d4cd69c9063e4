import sys
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "model"))

import deblock  # noqa: E402
import make_cases  # noqa: E402
import tables  # noqa: E402


def test_table_spot_values():
    assert len(tables.BETA_TABLE) == 52
    assert len(tables.TC_TABLE) == 54
    assert [tables.BETA_TABLE[q] for q in (15, 16, 28, 29, 38, 51)] == [0, 6, 18, 20, 38, 64]
    assert [tables.TC_TABLE[q] for q in (17, 18, 26, 27, 37, 38, 46, 47, 53)] == [0, 1, 1, 2, 4, 5, 11, 13, 24]
    assert [tables.chroma_qp(q) for q in (-5, 29, 30, 34, 35, 42, 43, 44, 57)] == [-5, 29, 29, 33, 33, 37, 37, 38, 51]


def test_parameters_scale_to_ten_bits():
    assert tables.luma_beta(32, 32, 0) == 104
    assert tables.luma_beta(32, 32, -6) == 40
    assert tables.luma_tc(32, 32, 2, 0) == 12
    assert tables.luma_tc(51, 51, 2, 6) == 96
    assert tables.luma_tc(-12, -12, 1, 0) == 0
    assert tables.chroma_tc(30, 30, 0, 0) == 12
    assert tables.chroma_tc(30, 30, 0, 10) == 20
    assert tables.chroma_tc(30, 30, 0, 30) == tables.chroma_tc(30, 30, 0, 12)


def filter_line(samples, qp=32, bs=2, disable_p=0, disable_q=0, beta_offset=0, tc_offset=0):
    """Filters one segment whose four lines all equal samples (p3 p2 p1 p0 q0 q1 q2 q3)."""
    line = np.array(samples, dtype=np.int64)
    p = np.tile(line[3::-1], (1, 4, 1))
    q = np.tile(line[4:], (1, 4, 1))
    one = lambda value: np.array([value], dtype=np.int64)  # noqa: E731
    p, q = deblock.luma_filter(p, q, one(bs), one(qp), one(qp), one(disable_p), one(disable_q),
                               one(beta_offset), one(tc_offset))
    return list(p[0, 0, ::-1]) + list(q[0, 0])


def test_strong_filter():
    # beta 104, tc 12: flat sides and a step of 20 below 2.5 tc
    assert filter_line([100, 100, 100, 100, 120, 120, 120, 120]) == [100, 103, 105, 108, 113, 115, 118, 120]


def test_normal_filter_both_sides():
    # step of 34 is too large for the strong filter, both sides are smooth
    assert filter_line([100, 102, 104, 106, 140, 141, 143, 144]) == [100, 102, 110, 118, 128, 135, 143, 144]


def test_normal_filter_without_deq():
    # dq0 + dq3 = 20 is not below 19, so q1 stays
    assert filter_line([100, 102, 104, 106, 140, 150, 170, 171]) == [100, 102, 109, 117, 129, 150, 170, 171]


def test_normal_filter_clips_to_the_sample_range():
    # delta 9 and delta p 2 push p0 and p1 above 1023
    assert filter_line([1023, 1023, 1023, 1015, 1023, 1000, 977, 954]) == [1023, 1023, 1023, 1023, 1014, 995, 977, 954]
    assert filter_line([0, 0, 0, 8, 0, 23, 46, 69]) == [0, 0, 0, 0, 9, 27, 46, 69]


def test_strong_filter_limited_to_two_tc():
    # beta 232 and tc 4: p0 would move by 10
    line = [128, 128, 114, 100, 109, 109, 109, 109]
    assert filter_line(line, qp=36, bs=1, beta_offset=6, tc_offset=-6) == [128, 120, 113, 108, 107, 107, 108, 109]


def test_normal_filter_step_too_large():
    # tc 4 at QP 20 and bs 1: delta 45 is not below 10 tc
    line = [100, 100, 100, 100, 220, 220, 220, 220]
    assert filter_line(line, qp=20, bs=1) == line


def test_disabled_side_is_kept():
    line = [100, 102, 104, 106, 140, 141, 143, 144]
    assert filter_line(line, disable_q=1) == [100, 102, 110, 118, 140, 141, 143, 144]
    assert filter_line(line, disable_p=1) == [100, 102, 104, 106, 128, 135, 143, 144]


def test_zero_strength_is_not_filtered():
    line = [100, 100, 100, 100, 120, 120, 120, 120]
    assert filter_line(line, bs=0) == line


def chroma_line(samples, bs=2, qp=30, offset=0, disable_p=0):
    line = np.array(samples, dtype=np.int64)
    p = np.tile(line[1::-1], (1, 4, 1))
    q = np.tile(line[2:], (1, 4, 1))
    one = lambda value: np.array([value], dtype=np.int64)  # noqa: E731
    p, q = deblock.chroma_filter(p, q, one(bs), one(qp), one(qp), one(disable_p), one(0), one(0), offset)
    return list(p[0, 0, ::-1]) + list(q[0, 0])


def test_chroma_filter():
    # QpC 29 gives tc 12 and delta 15 is clipped to it
    assert chroma_line([500, 500, 540, 540]) == [500, 512, 528, 540]

    # a picture offset of 10 maps qPi 40 to QpC 36, tc 20
    assert chroma_line([500, 500, 540, 540], offset=10) == [500, 515, 525, 540]
    assert chroma_line([500, 500, 540, 540], bs=1) == [500, 500, 540, 540]
    assert chroma_line([500, 500, 540, 540], disable_p=1) == [500, 500, 528, 540]

    # tc 16 at QpC 33 takes p0 beyond the range
    assert chroma_line([1023, 1020, 1023, 900], qp=32, offset=3) == [1023, 1023, 1007, 900]


def reference_deblock(planes, fields, beta_offset, tc_offset, chroma_offsets):
    """Sample by sample, edge by edge, as the clauses read."""
    result = []
    for component in deblock.COMPONENTS:
        plane = [list(map(int, row)) for row in planes[component]]
        field = fields[component]
        ctb = 64 if component == deblock.LUMA else 32
        for direction in ("vertical", "horizontal"):
            rows, columns = len(plane), len(plane[0])
            edges = range(8, columns, 8) if direction == "vertical" else range(8, rows, 8)
            length = rows if direction == "vertical" else columns
            for edge in edges:
                for start in range(0, length, 4):
                    if direction == "vertical":
                        q_block = (start // 4, edge // 4)
                        p_block = (start // 4, edge // 4 - 1)
                        bs = int(field["bs_left"][q_block])
                        position = lambda k, i: (start + k, edge + i)  # noqa: E731
                        ctb_index = (start // ctb, edge // ctb)
                    else:
                        q_block = (edge // 4, start // 4)
                        p_block = (edge // 4 - 1, start // 4)
                        bs = int(field["bs_top"][q_block])
                        position = lambda k, i: (edge + i, start + k)  # noqa: E731
                        ctb_index = (edge // ctb, start // ctb)
                    qp_p, qp_q = int(field["qp"][p_block]), int(field["qp"][q_block])
                    disable_p, disable_q = int(field["disable"][p_block]), int(field["disable"][q_block])
                    tc_div2 = int(tc_offset[ctb_index])
                    sample = lambda k, i: plane[position(k, i)[0]][position(k, i)[1]]  # noqa: E731

                    def store(k, i, value):
                        row, column = position(k, i)
                        plane[row][column] = value

                    if component != deblock.LUMA:
                        if bs != 2:
                            continue
                        tc = tables.chroma_tc(qp_p, qp_q, tc_div2, chroma_offsets[component - 1])
                        for k in range(4):
                            p0, p1, q0, q1 = sample(k, -1), sample(k, -2), sample(k, 0), sample(k, 1)
                            delta = tables.clip3(-tc, tc, (((q0 - p0) << 2) + p1 - q1 + 4) >> 3)
                            if not disable_p:
                                store(k, -1, tables.clip3(0, 1023, p0 + delta))
                            if not disable_q:
                                store(k, 0, tables.clip3(0, 1023, q0 - delta))
                        continue
                    if bs == 0:
                        continue
                    beta = tables.luma_beta(qp_p, qp_q, int(beta_offset[ctb_index]))
                    tc = tables.luma_tc(qp_p, qp_q, bs, tc_div2)
                    p = [[sample(k, -1 - i) for i in range(4)] for k in range(4)]
                    q = [[sample(k, i) for i in range(4)] for k in range(4)]
                    dp = [abs(p[k][2] - 2 * p[k][1] + p[k][0]) for k in range(4)]
                    dq = [abs(q[k][2] - 2 * q[k][1] + q[k][0]) for k in range(4)]
                    d = dp[0] + dq[0] + dp[3] + dq[3]
                    if d >= beta:
                        continue
                    strong = all(2 * (dp[k] + dq[k]) < (beta >> 2)
                                 and abs(p[k][3] - p[k][0]) + abs(q[k][0] - q[k][3]) < (beta >> 3)
                                 and abs(p[k][0] - q[k][0]) < ((5 * tc + 1) >> 1) for k in (0, 3))
                    dep = dp[0] + dp[3] < ((beta + (beta >> 1)) >> 3)
                    deq = dq[0] + dq[3] < ((beta + (beta >> 1)) >> 3)
                    for k in range(4):
                        p0, p1, p2, p3 = p[k]
                        q0, q1, q2, q3 = q[k]
                        new_p, new_q = [p0, p1, p2], [q0, q1, q2]
                        if strong:
                            c = 2 * tc
                            new_p = [tables.clip3(p0 - c, p0 + c, (p2 + 2 * p1 + 2 * p0 + 2 * q0 + q1 + 4) >> 3),
                                     tables.clip3(p1 - c, p1 + c, (p2 + p1 + p0 + q0 + 2) >> 2),
                                     tables.clip3(p2 - c, p2 + c, (2 * p3 + 3 * p2 + p1 + p0 + q0 + 4) >> 3)]
                            new_q = [tables.clip3(q0 - c, q0 + c, (p1 + 2 * p0 + 2 * q0 + 2 * q1 + q2 + 4) >> 3),
                                     tables.clip3(q1 - c, q1 + c, (p0 + q0 + q1 + q2 + 2) >> 2),
                                     tables.clip3(q2 - c, q2 + c, (p0 + q0 + q1 + 3 * q2 + 2 * q3 + 4) >> 3)]
                        else:
                            delta = (9 * (q0 - p0) - 3 * (q1 - p1) + 8) >> 4
                            if abs(delta) >= tc * 10:
                                continue
                            delta = tables.clip3(-tc, tc, delta)
                            new_p[0] = tables.clip3(0, 1023, p0 + delta)
                            new_q[0] = tables.clip3(0, 1023, q0 - delta)
                            if dep:
                                new_p[1] = tables.clip3(0, 1023, p1 + tables.clip3(
                                    -(tc >> 1), tc >> 1, (((p2 + p0 + 1) >> 1) - p1 + delta) >> 1))
                            if deq:
                                new_q[1] = tables.clip3(0, 1023, q1 + tables.clip3(
                                    -(tc >> 1), tc >> 1, (((q2 + q0 + 1) >> 1) - q1 - delta) >> 1))
                        for i in range(3):
                            if not disable_p:
                                store(k, -1 - i, new_p[i])
                            if not disable_q:
                                store(k, i, new_q[i])
        result.append(np.array(plane))
    return result


def test_picture_matches_sample_reference():
    rng = np.random.default_rng(7)
    picture = make_cases.mixed_picture(rng, 136, 72, 5, -7)
    _, final = deblock.deblock_picture(picture.planes, picture.fields, picture.beta_offset,
                                       picture.tc_offset, picture.chroma_qp_offsets)
    expected = reference_deblock(picture.planes, picture.fields, picture.beta_offset,
                                 picture.tc_offset, picture.chroma_qp_offsets)
    for component in deblock.COMPONENTS:
        assert (final[component] != picture.planes[component]).any()
        assert np.array_equal(final[component], expected[component])


def test_picture_edges_are_never_filtered():
    rng = np.random.default_rng(8)
    picture = make_cases.mixed_picture(rng, 72, 64)
    for component in deblock.COMPONENTS:
        picture.fields[component]["bs_left"][:] = 2
        picture.fields[component]["bs_top"][:] = 2
    arguments = (picture.beta_offset, picture.tc_offset, picture.chroma_qp_offsets)
    _, final = deblock.deblock_picture(picture.planes, picture.fields, *arguments)

    # strengths of the edges on the picture boundary must make no difference
    for component in deblock.COMPONENTS:
        picture.fields[component]["bs_left"][:, 0] = 0
        picture.fields[component]["bs_top"][0, :] = 0
    _, cleared = deblock.deblock_picture(picture.planes, picture.fields, *arguments)
    for component in deblock.COMPONENTS:
        assert np.array_equal(final[component], cleared[component])
