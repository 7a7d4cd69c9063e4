import numpy as np

from tables import BETA_TABLE, BIT_DEPTH, TC_TABLE, chroma_qp

LUMA, CB, CR = 0, 1, 2
COMPONENTS = (LUMA, CB, CR)
SAMPLE_MAX = (1 << BIT_DEPTH) - 1
SCALE = 1 << (BIT_DEPTH - 8)

BETA = np.array(BETA_TABLE, dtype=np.int64)
TC = np.array(TC_TABLE, dtype=np.int64)
CHROMA_QP = np.array([chroma_qp(qpi) for qpi in range(0, 64)], dtype=np.int64)


def ctb_blocks(component):
    return 16 if component == LUMA else 8


def qp_average(qp_p, qp_q):
    return (qp_q + qp_p + 1) >> 1


def luma_parameters(qp_p, qp_q, bs, beta_offset, tc_offset):
    qpl = qp_average(qp_p, qp_q)
    beta = BETA[np.clip(qpl + 2 * beta_offset, 0, 51)] * SCALE
    tc = TC[np.clip(qpl + 2 * (bs - 1) + 2 * tc_offset, 0, 53)] * SCALE
    return beta, tc


def chroma_parameters(qp_p, qp_q, bs, tc_offset, chroma_qp_offset):
    qpi = qp_average(qp_p, qp_q) + int(np.clip(chroma_qp_offset, -12, 12))

    # qPi below 0 maps to itself and is clipped by the tc index below
    qpc = np.where(qpi < 0, qpi, CHROMA_QP[np.clip(qpi, 0, 63)])
    return TC[np.clip(qpc + 2 * (bs - 1) + 2 * tc_offset, 0, 53)] * SCALE


def luma_decision(p, q, beta, tc):
    """Decisions of one 4-line segment, p and q indexed [segment, line, i]."""
    dp = np.abs(p[:, :, 2] - 2 * p[:, :, 1] + p[:, :, 0])
    dq = np.abs(q[:, :, 2] - 2 * q[:, :, 1] + q[:, :, 0])
    dpq0 = dp[:, 0] + dq[:, 0]
    dpq3 = dp[:, 3] + dq[:, 3]
    d = dpq0 + dpq3

    def strong_line(line, dpq):
        return ((2 * dpq < (beta >> 2))
                & (np.abs(p[:, line, 3] - p[:, line, 0]) + np.abs(q[:, line, 0] - q[:, line, 3]) < (beta >> 3))
                & (np.abs(p[:, line, 0] - q[:, line, 0]) < ((5 * tc + 1) >> 1)))

    filtered = d < beta
    strong = filtered & strong_line(0, dpq0) & strong_line(3, dpq3)
    mode = np.where(strong, 2, np.where(filtered, 1, 0))
    side_threshold = (beta + (beta >> 1)) >> 3
    dep = filtered & (dp[:, 0] + dp[:, 3] < side_threshold)
    deq = filtered & (dq[:, 0] + dq[:, 3] < side_threshold)
    return mode, dep, deq


def luma_filter(p, q, bs, qp_p, qp_q, disable_p, disable_q, beta_offset, tc_offset):
    """Filters luma segments across one edge.

    p and q are int arrays [segment, line, i] where p[..., i] is p_i (i = 0 next to the edge).
    Every other argument holds one value per segment. Returns new p and q arrays.
    """
    beta, tc = luma_parameters(qp_p, qp_q, bs, beta_offset, tc_offset)
    mode, dep, deq = luma_decision(p, q, beta, tc)
    mode = np.where(bs > 0, mode, 0)
    p_out = p.copy()
    q_out = q.copy()
    p0, p1, p2, p3 = (p[:, :, i] for i in range(4))
    q0, q1, q2, q3 = (q[:, :, i] for i in range(4))
    tc_line = tc[:, None]

    # strong filter
    strong = (mode == 2)[:, None] & np.ones_like(p0, dtype=bool)
    tc2 = 2 * tc_line
    strong_p = (
        np.clip((p2 + 2 * p1 + 2 * p0 + 2 * q0 + q1 + 4) >> 3, p0 - tc2, p0 + tc2),
        np.clip((p2 + p1 + p0 + q0 + 2) >> 2, p1 - tc2, p1 + tc2),
        np.clip((2 * p3 + 3 * p2 + p1 + p0 + q0 + 4) >> 3, p2 - tc2, p2 + tc2),
    )
    strong_q = (
        np.clip((p1 + 2 * p0 + 2 * q0 + 2 * q1 + q2 + 4) >> 3, q0 - tc2, q0 + tc2),
        np.clip((p0 + q0 + q1 + q2 + 2) >> 2, q1 - tc2, q1 + tc2),
        np.clip((p0 + q0 + q1 + 3 * q2 + 2 * q3 + 4) >> 3, q2 - tc2, q2 + tc2),
    )

    # normal filter
    delta = (9 * (q0 - p0) - 3 * (q1 - p1) + 8) >> 4
    normal = (mode == 1)[:, None] & (np.abs(delta) < tc_line * 10)
    delta = np.clip(delta, -tc_line, tc_line)
    half_tc = tc_line >> 1
    delta_p = np.clip((((p2 + p0 + 1) >> 1) - p1 + delta) >> 1, -half_tc, half_tc)
    delta_q = np.clip((((q2 + q0 + 1) >> 1) - q1 - delta) >> 1, -half_tc, half_tc)
    normal_p = (np.clip(p0 + delta, 0, SAMPLE_MAX), np.clip(p1 + delta_p, 0, SAMPLE_MAX))
    normal_q = (np.clip(q0 - delta, 0, SAMPLE_MAX), np.clip(q1 + delta_q, 0, SAMPLE_MAX))

    # nDp and nDq per line
    count_p = np.where(strong, 3, np.where(normal, 1 + dep[:, None], 0))
    count_q = np.where(strong, 3, np.where(normal, 1 + deq[:, None], 0))
    count_p = np.where(disable_p[:, None] != 0, 0, count_p)
    count_q = np.where(disable_q[:, None] != 0, 0, count_q)

    for i in range(3):
        new_p = np.where(strong, strong_p[i], normal_p[i] if i < 2 else p[:, :, i])
        new_q = np.where(strong, strong_q[i], normal_q[i] if i < 2 else q[:, :, i])
        p_out[:, :, i] = np.where(count_p > i, new_p, p[:, :, i])
        q_out[:, :, i] = np.where(count_q > i, new_q, q[:, :, i])
    return p_out, q_out


def chroma_filter(p, q, bs, qp_p, qp_q, disable_p, disable_q, tc_offset, chroma_qp_offset):
    """Filters chroma segments across one edge, p and q as for luma_filter with i = 0, 1 used."""
    tc = chroma_parameters(qp_p, qp_q, bs, tc_offset, chroma_qp_offset)[:, None]
    p0, p1 = p[:, :, 0], p[:, :, 1]
    q0, q1 = q[:, :, 0], q[:, :, 1]
    delta = np.clip((((q0 - p0) << 2) + p1 - q1 + 4) >> 3, -tc, tc)
    active = (bs == 2)[:, None]
    p_out = p.copy()
    q_out = q.copy()
    p_out[:, :, 0] = np.where(active & (disable_p[:, None] == 0), np.clip(p0 + delta, 0, SAMPLE_MAX), p0)
    q_out[:, :, 0] = np.where(active & (disable_q[:, None] == 0), np.clip(q0 - delta, 0, SAMPLE_MAX), q0)
    return p_out, q_out


def _filter_vertical_edges(plane, bs, qp, disable, beta_offset, tc_offset, chroma, chroma_qp_offset):
    # edges 8 samples apart never share a sample that one filters and another reads, so they are
    # filtered one edge position at a time over all segments of the column
    out = plane.copy()
    rows, columns = plane.shape
    for x in range(8, columns, 8):
        bx = x // 4
        edge_bs = bs[:, bx]
        segments = np.nonzero(edge_bs == 2 if chroma else edge_bs > 0)[0]
        if segments.size == 0:
            continue
        window = out[:, x - 4:x + 4].reshape(rows // 4, 4, 8)[segments]
        p = window[:, :, 3::-1].copy()
        q = window[:, :, 4:].copy()
        arguments = (edge_bs[segments], qp[segments, bx - 1], qp[segments, bx],
                     disable[segments, bx - 1], disable[segments, bx])
        if chroma:
            p, q = chroma_filter(p, q, *arguments, tc_offset[segments, bx], chroma_qp_offset)
        else:
            p, q = luma_filter(p, q, *arguments, beta_offset[segments, bx], tc_offset[segments, bx])
        window[:, :, 3::-1] = p
        window[:, :, 4:] = q
        view = out[:, x - 4:x + 4].reshape(rows // 4, 4, 8)
        view[segments] = window
    return out


def block_offsets(ctb_offsets, component, block_rows, block_columns):
    size = ctb_blocks(component)
    rows = np.arange(block_rows) // size
    columns = np.arange(block_columns) // size
    return np.asarray(ctb_offsets)[rows[:, None], columns[None, :]]


def deblock_picture(planes, fields, beta_offset, tc_offset, chroma_qp_offsets):
    """Deblocks one picture in the order of ITU-T H.265, clause 8.7.2.

    planes: three int arrays (Y, Cb, Cr) of 10-bit samples.
    fields: for each component a dict of block arrays bs_left, bs_top, qp, disable.
    beta_offset, tc_offset: slice offsets (div2) per CTB, arrays [ctb_y, ctb_x].
    chroma_qp_offsets: (cb, cr) picture QP offsets.
    Returns the planes after the vertical edges and after both passes.
    """
    vertical = []
    final = []
    for component in COMPONENTS:
        plane = np.asarray(planes[component], dtype=np.int64)
        field = fields[component]
        chroma = component != LUMA
        offset = chroma_qp_offsets[component - 1] if chroma else 0
        block_rows, block_columns = field["qp"].shape
        beta = block_offsets(beta_offset, component, block_rows, block_columns)
        tc = block_offsets(tc_offset, component, block_rows, block_columns)
        qp = np.asarray(field["qp"], dtype=np.int64)
        disable = np.asarray(field["disable"], dtype=np.int64)

        # vertical edges of the whole picture
        after_vertical = _filter_vertical_edges(
            plane, np.asarray(field["bs_left"], dtype=np.int64), qp, disable, beta, tc, chroma, offset)

        # horizontal edges on the result, as vertical edges of the transposed picture
        after_horizontal = _filter_vertical_edges(
            after_vertical.T.copy(), np.asarray(field["bs_top"], dtype=np.int64).T.copy(),
            qp.T.copy(), disable.T.copy(), beta.T.copy(), tc.T.copy(), chroma, offset).T.copy()

        vertical.append(after_vertical)
        final.append(after_horizontal)
    return vertical, final
