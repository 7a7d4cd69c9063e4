SLOT_BITS = 128
TAIL_BITS = 43
MAX_CODE_BITS = SLOT_BITS + TAIL_BITS
SAMPLES = 16
QP_BIAS = 12


def signed_residual(current, previous):
    value = (current - previous) & 0x3FF
    return value - 1024 if value >= 512 else value


def residual_width(residuals):
    for width in range(0, 11):
        if width == 0:
            if all(value == 0 for value in residuals):
                return 0
            continue
        low = -(1 << (width - 1))
        high = (1 << (width - 1)) - 1
        if all(low <= value <= high for value in residuals):
            return width
    raise ValueError("residual out of the 10-bit range")


def raw_positions(chroma):
    return (0, 8) if chroma else (0,)


def code_length(width, chroma):
    return 31 + 14 * width if chroma else 21 + 15 * width


def pack(samples, qp, disable, chroma):
    """Codes one group of 16 samples, returns (code, length in bits)."""
    samples = [int(value) for value in samples]
    if len(samples) != SAMPLES or any(value < 0 or value > 1023 for value in samples):
        raise ValueError("a group holds 16 samples of 10 bits")
    if not -QP_BIAS <= qp <= 51:
        raise ValueError("qp out of range")
    raw = raw_positions(chroma)
    residuals = [signed_residual(samples[i], samples[i - 1]) for i in range(SAMPLES) if i not in raw]
    width = residual_width(residuals)

    code = (qp + QP_BIAS) | (int(bool(disable)) << 6) | (width << 7)
    position = 11
    for i in range(SAMPLES):
        if i in raw:
            code |= samples[i] << position
            position += 10
        elif width:
            code |= (signed_residual(samples[i], samples[i - 1]) & ((1 << width) - 1)) << position
            position += width
    assert position == code_length(width, chroma)
    return code, position


def unpack(code, chroma):
    """Decodes a group, returns (samples, qp, disable, length in bits)."""
    qp = (code & 0x3F) - QP_BIAS
    disable = (code >> 6) & 1
    width = (code >> 7) & 0xF
    if width > 10:
        raise ValueError("residual width above 10")
    raw = raw_positions(chroma)
    samples = []
    position = 11
    for i in range(SAMPLES):
        if i in raw:
            samples.append((code >> position) & 0x3FF)
            position += 10
        else:
            residual = (code >> position) & ((1 << width) - 1) if width else 0
            if width and residual >> (width - 1):
                residual -= 1 << width
            samples.append((samples[-1] + residual) & 0x3FF)
            position += width
    return samples, qp, disable, position


def split(code, length):
    """Splits a code into its slot word and its tail (None when the group fits)."""
    slot = code & ((1 << SLOT_BITS) - 1)
    if length <= SLOT_BITS:
        return slot, None
    return slot, code >> SLOT_BITS


def join(slot, tail):
    return slot | ((tail or 0) << SLOT_BITS)


def fits(length):
    return length <= SLOT_BITS


def spill_index(group, parity, epoch=0):
    return (group & 0xFFF) | ((parity & 1) << 12) | ((epoch & 7) << 13)


def spill_word(tail, index):
    return (tail & ((1 << TAIL_BITS) - 1)) | (index << TAIL_BITS)
