BIT_DEPTH = 10

# ITU-T H.265, clause 8.7.2, beta' for Q = 0..51
BETA_TABLE = (
    0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0,
    6, 7, 8, 9, 10, 11, 12, 13, 14, 15, 16, 17, 18, 20, 22, 24,
    26, 28, 30, 32, 34, 36, 38, 40, 42, 44, 46, 48, 50, 52, 54, 56,
    58, 60, 62, 64,
)

# ITU-T H.265, clause 8.7.2, tc' for Q = 0..53
TC_TABLE = (
    0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0,
    0, 0, 1, 1, 1, 1, 1, 1, 1, 1, 1, 2, 2, 2, 2, 3,
    3, 3, 3, 4, 4, 4, 5, 5, 6, 6, 7, 8, 9, 10, 11, 13,
    14, 16, 18, 20, 22, 24,
)

# ITU-T H.265, clause 8.6.1, QpC for ChromaArrayType 1 and qPi = 30..43
CHROMA_QP_TABLE = {
    30: 29, 31: 30, 32: 31, 33: 32, 34: 33, 35: 33, 36: 34,
    37: 34, 38: 35, 39: 35, 40: 36, 41: 36, 42: 37, 43: 37,
}


def clip3(low, high, value):
    return low if value < low else high if value > high else value


def chroma_qp(qpi):
    if qpi < 30:
        return qpi
    if qpi > 43:
        return qpi - 6
    return CHROMA_QP_TABLE[qpi]


def luma_beta(qp_p, qp_q, beta_offset):
    qpl = (qp_q + qp_p + 1) >> 1
    return BETA_TABLE[clip3(0, 51, qpl + 2 * beta_offset)] << (BIT_DEPTH - 8)


def luma_tc(qp_p, qp_q, bs, tc_offset):
    qpl = (qp_q + qp_p + 1) >> 1
    return TC_TABLE[clip3(0, 53, qpl + 2 * (bs - 1) + 2 * tc_offset)] << (BIT_DEPTH - 8)


def chroma_tc(qp_p, qp_q, tc_offset, chroma_qp_offset, bs=2):
    qpl = (qp_q + qp_p + 1) >> 1
    qpc = chroma_qp(qpl + clip3(-12, 12, chroma_qp_offset))
    return TC_TABLE[clip3(0, 53, qpc + 2 * (bs - 1) + 2 * tc_offset)] << (BIT_DEPTH - 8)
