"""Deblocking arithmetic of ITU-T H.265, clause 8.7.2, for 10-bit 4:2:0."""

BETA_TABLE = [0] * 16 + list(range(6, 19)) + list(range(20, 65, 2))

TC_TABLE = ([0] * 18 + [1] * 9 + [2] * 4 + [3] * 4 + [4] * 3 + [5] * 2 + [6] * 2
            + [7, 8, 9, 10, 11, 13, 14, 16, 18, 20, 22, 24])

CHROMA_QP_TABLE = {30: 29, 31: 30, 32: 31, 33: 32, 34: 33, 35: 33, 36: 34,
                   37: 34, 38: 35, 39: 35, 40: 36, 41: 36, 42: 37, 43: 37}

BIT_DEPTH_SCALE = 4

assert len(BETA_TABLE) == 52
assert len(TC_TABLE) == 54


def clip3(low, high, value):
    return low if value < low else high if value > high else value


def clip_sample(value):
    return clip3(0, 1023, value)


def chroma_qp(qpi):
    if qpi < 30:
        return qpi
    if qpi > 43:
        return qpi - 6
    return CHROMA_QP_TABLE[qpi]


def beta_tc(qp_p, qp_q, bs, beta_offset, tc_offset, chroma, chroma_qp_offset):
    qpl = (qp_q + qp_p + 1) >> 1
    beta = BETA_TABLE[clip3(0, 51, qpl + 2 * beta_offset)] * BIT_DEPTH_SCALE
    if chroma:
        qpc = chroma_qp(qpl + clip3(-12, 12, chroma_qp_offset))
        q = clip3(0, 53, qpc + 2 * (bs - 1) + 2 * tc_offset)
    else:
        q = clip3(0, 53, qpl + 2 * (bs - 1) + 2 * tc_offset)
    return beta, TC_TABLE[q] * BIT_DEPTH_SCALE


def strong_sample_decision(line, dpq, beta, tc):
    p3, p2, p1, p0, q0, q1, q2, q3 = line
    return (dpq < (beta >> 2)
            and abs(p3 - p0) + abs(q0 - q3) < (beta >> 3)
            and abs(p0 - q0) < ((5 * tc + 1) >> 1))


def luma_decision(line0, line3, beta, tc, filter_edge):
    """Returns (dE, dEp, dEq) for one four-line segment."""
    if not filter_edge:
        return 0, 0, 0
    dp0 = abs(line0[1] - 2 * line0[2] + line0[3])
    dp3 = abs(line3[1] - 2 * line3[2] + line3[3])
    dq0 = abs(line0[6] - 2 * line0[5] + line0[4])
    dq3 = abs(line3[6] - 2 * line3[5] + line3[4])
    dpq0 = dp0 + dq0
    dpq3 = dp3 + dq3
    dp = dp0 + dp3
    dq = dq0 + dq3
    d = dpq0 + dpq3
    if d >= beta:
        return 0, 0, 0
    strong0 = strong_sample_decision(line0, 2 * dpq0, beta, tc)
    strong3 = strong_sample_decision(line3, 2 * dpq3, beta, tc)
    de = 2 if strong0 and strong3 else 1
    side = (beta + (beta >> 1)) >> 3
    return de, int(dp < side), int(dq < side)


def luma_line(line, tc, de, dep, deq, disable_p, disable_q):
    p3, p2, p1, p0, q0, q1, q2, q3 = line
    out = list(line)
    if de == 2:
        new_p = [clip3(p0 - 2 * tc, p0 + 2 * tc, (p2 + 2 * p1 + 2 * p0 + 2 * q0 + q1 + 4) >> 3),
                 clip3(p1 - 2 * tc, p1 + 2 * tc, (p2 + p1 + p0 + q0 + 2) >> 2),
                 clip3(p2 - 2 * tc, p2 + 2 * tc, (2 * p3 + 3 * p2 + p1 + p0 + q0 + 4) >> 3)]
        new_q = [clip3(q0 - 2 * tc, q0 + 2 * tc, (p1 + 2 * p0 + 2 * q0 + 2 * q1 + q2 + 4) >> 3),
                 clip3(q1 - 2 * tc, q1 + 2 * tc, (p0 + q0 + q1 + q2 + 2) >> 2),
                 clip3(q2 - 2 * tc, q2 + 2 * tc, (p0 + q0 + q1 + 3 * q2 + 2 * q3 + 4) >> 3)]
        ndp = 0 if disable_p else 3
        ndq = 0 if disable_q else 3
    elif de == 1:
        delta = (9 * (q0 - p0) - 3 * (q1 - p1) + 8) >> 4
        if abs(delta) >= tc * 10:
            return out
        delta = clip3(-tc, tc, delta)
        new_p = [clip_sample(p0 + delta)]
        new_q = [clip_sample(q0 - delta)]
        if dep:
            delta_p = clip3(-(tc >> 1), tc >> 1, (((p2 + p0 + 1) >> 1) - p1 + delta) >> 1)
            new_p.append(clip_sample(p1 + delta_p))
        if deq:
            delta_q = clip3(-(tc >> 1), tc >> 1, (((q2 + q0 + 1) >> 1) - q1 - delta) >> 1)
            new_q.append(clip_sample(q1 + delta_q))
        ndp = 0 if disable_p else len(new_p)
        ndq = 0 if disable_q else len(new_q)
    else:
        return out
    for i in range(ndp):
        out[3 - i] = new_p[i]
    for i in range(ndq):
        out[4 + i] = new_q[i]
    return out


def chroma_line(line, tc, filter_edge, disable_p, disable_q):
    p1, p0, q0, q1 = line
    out = list(line)
    if not filter_edge:
        return out
    delta = clip3(-tc, tc, ((((q0 - p0) << 2) + p1 - q1 + 4) >> 3))
    if not disable_p:
        out[1] = clip_sample(p0 + delta)
    if not disable_q:
        out[2] = clip_sample(q0 - delta)
    return out
