from dataclasses import dataclass, field

import numpy as np

from deblock import CB, COMPONENTS, CR, LUMA, deblock_picture
import group_code

CTB_SIZE = 64
FIELDS = ("bs_left", "bs_top", "qp", "disable")
FILLER_SAMPLE = 512

TAG_HALF = 1 << 2
TAG_FILLER = 1 << 3
TAG_FIRST = 1 << 4
TAG_LAST = 1 << 5
TAG_FLUSH = 1 << 6


def ctb_count(width, height):
    return (width + CTB_SIZE - 1) // CTB_SIZE, (height + CTB_SIZE - 1) // CTB_SIZE


def ctb_blocks(width, height, ctb_x, ctb_y):
    """Luma block columns and rows of one CTB that lie inside the picture."""
    columns = min(CTB_SIZE, width - CTB_SIZE * ctb_x) // 4
    rows = min(CTB_SIZE, height - CTB_SIZE * ctb_y) // 4
    return columns, rows


def check_size(width, height):
    if width % 8 or height % 8 or not 64 <= width <= 8192 or not 64 <= height <= 8192:
        raise ValueError(f"picture size {width}x{height} outside the specification")


@dataclass
class Picture:
    width: int
    height: int
    planes: list
    fields: list
    beta_offset: np.ndarray
    tc_offset: np.ndarray
    cb_qp_offset: int = 0
    cr_qp_offset: int = 0
    filler: np.ndarray = None

    def __post_init__(self):
        check_size(self.width, self.height)
        if self.filler is None:
            self.filler = np.zeros(self.beta_offset.shape, dtype=bool)

    @property
    def chroma_qp_offsets(self):
        return (self.cb_qp_offset, self.cr_qp_offset)


def empty_picture(width, height, cb_qp_offset=0, cr_qp_offset=0):
    columns, rows = ctb_count(width, height)
    planes = []
    fields = []
    for component in COMPONENTS:
        shift = 0 if component == LUMA else 1
        planes.append(np.zeros((height >> shift, width >> shift), dtype=np.int64))
        shape = ((height >> shift) // 4, (width >> shift) // 4)
        fields.append({name: np.zeros(shape, dtype=np.int64) for name in FIELDS})
    return Picture(width, height, planes, fields,
                   np.zeros((rows, columns), dtype=np.int64), np.zeros((rows, columns), dtype=np.int64),
                   cb_qp_offset, cr_qp_offset)


def decoder_order(width, height):
    """Picture block positions (component, block column, block row, ctb_x, ctb_y) in port order."""
    order = []
    ctb_columns, ctb_rows = ctb_count(width, height)
    for ctb_y in range(ctb_rows):
        for ctb_x in range(ctb_columns):
            columns, rows = ctb_blocks(width, height, ctb_x, ctb_y)
            for component in COMPONENTS:
                size = 16 if component == LUMA else 8
                count_x = columns if component == LUMA else columns // 2
                count_y = rows if component == LUMA else rows // 2
                for by in range(count_y):
                    for bx in range(count_x):
                        order.append((component, size * ctb_x + bx, size * ctb_y + by, ctb_x, ctb_y))
    return order


def block_word(block):
    word = 0
    for value in np.asarray(block).flatten()[::-1]:
        word = (word << 10) | int(value)
    return word


def word_block(word):
    return np.array([(word >> (10 * i)) & 0x3FF for i in range(16)], dtype=np.int64).reshape(4, 4)


def side_word(bs_left, bs_top, qp, disable, beta_offset, tc_offset, start, reserved=0):
    return ((bs_left & 3) | ((bs_top & 3) << 2) | ((qp & 0x7F) << 4) | ((disable & 1) << 11)
            | ((beta_offset & 0xF) << 12) | ((tc_offset & 0xF) << 16) | ((start & 1) << 20)
            | ((reserved & 0x7FF) << 21))


def signed(value, bits):
    return value - (1 << bits) if value >> (bits - 1) else value


def parse_side(word):
    return {
        "bs_left": word & 3,
        "bs_top": (word >> 2) & 3,
        "qp": signed((word >> 4) & 0x7F, 7),
        "disable": (word >> 11) & 1,
        "beta_offset": signed((word >> 12) & 0xF, 4),
        "tc_offset": signed((word >> 16) & 0xF, 4),
        "start": (word >> 20) & 1,
    }


def encode_picture(picture, reserved=None):
    """Decoder port transfers (side, data) of one picture; reserved is an optional iterator of values."""
    transfers = []
    for index, (component, bx, by, ctb_x, ctb_y) in enumerate(decoder_order(picture.width, picture.height)):
        values = picture.fields[component]
        side = side_word(int(values["bs_left"][by, bx]), int(values["bs_top"][by, bx]),
                         int(values["qp"][by, bx]), int(values["disable"][by, bx]),
                         int(picture.beta_offset[ctb_y, ctb_x]), int(picture.tc_offset[ctb_y, ctb_x]),
                         int(index == 0), next(reserved) if reserved is not None else 0)
        transfers.append((side, block_word(picture.planes[component][4 * by:4 * by + 4, 4 * bx:4 * bx + 4])))
    return transfers


@dataclass
class InputEvents:
    early_starts: int = 0
    filler_blocks: int = 0
    dropped_blocks: int = 0


@dataclass
class _OpenPicture:
    picture: Picture
    order: list
    received: int = 0
    first_of_ctb: set = field(default_factory=set)


def _place(open_picture, side, data, filler):
    component, bx, by, ctb_x, ctb_y = open_picture.order[open_picture.received]
    picture = open_picture.picture
    picture.planes[component][4 * by:4 * by + 4, 4 * bx:4 * bx + 4] = word_block(data)
    values = parse_side(side)
    for name in FIELDS:
        picture.fields[component][name][by, bx] = values[name]

    # the slice offsets of a CTB come from its first block
    if (ctb_x, ctb_y) not in open_picture.first_of_ctb:
        open_picture.first_of_ctb.add((ctb_x, ctb_y))
        picture.beta_offset[ctb_y, ctb_x] = values["beta_offset"]
        picture.tc_offset[ctb_y, ctb_x] = values["tc_offset"]
    if filler:
        picture.filler[ctb_y, ctb_x] = True
    open_picture.received += 1


FILLER_DATA = sum(FILLER_SAMPLE << (10 * i) for i in range(16))
FILLER_SIDE = side_word(0, 0, 0, 1, 0, 0, 0)


def input_stage(transfers, configs):
    """Pictures as the input stage builds them from the decoder transfers.

    configs holds (width, height, cb_qp_offset, cr_qp_offset) for each transfer with a start flag.
    An early start completes the open picture with filler blocks, and blocks between a complete
    picture and the next start are dropped.
    """
    pictures = []
    events = InputEvents()
    configs = iter(configs)
    open_picture = None
    for side, data in transfers:
        if (side >> 20) & 1:
            if open_picture is not None:
                events.early_starts += 1
                while open_picture.received < len(open_picture.order):
                    _place(open_picture, FILLER_SIDE, FILLER_DATA, True)
                    events.filler_blocks += 1
                pictures.append(open_picture.picture)
            width, height, cb_offset, cr_offset = next(configs)
            open_picture = _OpenPicture(empty_picture(width, height, cb_offset, cr_offset),
                                        decoder_order(width, height))
        elif open_picture is None:
            events.dropped_blocks += 1
            continue
        _place(open_picture, side, data, False)
        if open_picture.received == len(open_picture.order):
            pictures.append(open_picture.picture)
            open_picture = None
    if open_picture is not None:
        raise ValueError("stream ends inside a picture")
    return pictures, events


def window_columns(picture):
    """Output columns of every window of a picture in SAO order.

    Yields (component list, block column, ctb_x, ctb_y, column index, flush flag); a chroma column
    position yields Cb and Cr together.
    """
    ctb_columns, ctb_rows = ctb_count(picture.width, picture.height)
    for ctb_y in range(ctb_rows):
        for ctb_x in range(ctb_columns):
            columns, _ = ctb_blocks(picture.width, picture.height, ctb_x, ctb_y)
            for component, size, count in ((LUMA, 16, columns), (CB, 8, columns // 2)):
                position = 0
                if ctb_x > 0:
                    yield component, size * ctb_x - 1, ctb_x - 1, ctb_y, position, False
                    position += 1
                for bx in range(count - 1):
                    yield component, size * ctb_x + bx, ctb_x, ctb_y, position, False
                    position += 1
            if ctb_x == ctb_columns - 1:
                yield LUMA, 16 * ctb_x + columns - 1, ctb_x, ctb_y, 0, True
                yield CB, 8 * ctb_x + columns // 2 - 1, ctb_x, ctb_y, 0, True


def _luma_column(picture, final, bx, ctb_y, last_row):
    _, rows = ctb_blocks(picture.width, picture.height, 0, ctb_y)
    first = -1 if ctb_y > 0 else 0
    last = rows - 1 if last_row else rows - 2
    for block_row in range(first, last + 1):
        top = CTB_SIZE * ctb_y + 4 * block_row
        yield block_row + 1, final[LUMA][top:top + 4, 4 * bx:4 * bx + 4], False


def _chroma_column(picture, plane, cbx, ctb_y, last_row):
    _, rows = ctb_blocks(picture.width, picture.height, 0, ctb_y)
    chroma_rows = rows // 2
    height = plane.shape[0]
    count = chroma_rows + 1 if last_row else chroma_rows
    for j in range(count):
        block = np.zeros((4, 4), dtype=np.int64)
        half = False
        for row in range(4):
            source = 32 * ctb_y + 4 * j - 2 + row
            if 0 <= source < height:
                block[row] = plane[source, 4 * cbx:4 * cbx + 4]
            else:
                half = True
        yield j, block, half


def luma_group(picture, vertical, bx, ctb_y):
    _, rows = ctb_blocks(picture.width, picture.height, 0, ctb_y)
    by = 16 * ctb_y + rows - 1
    samples = vertical[LUMA][4 * by:4 * by + 4, 4 * bx:4 * bx + 4].flatten()
    values = picture.fields[LUMA]
    return samples, int(values["qp"][by, bx]), int(values["disable"][by, bx])


def chroma_group(picture, vertical, cbx, ctb_y):
    _, rows = ctb_blocks(picture.width, picture.height, 0, ctb_y)
    chroma_rows = rows // 2
    top = 32 * ctb_y + 4 * chroma_rows - 2
    samples = np.concatenate([vertical[component][top:top + 2, 4 * cbx:4 * cbx + 4].flatten()
                              for component in (CB, CR)])
    by = 8 * ctb_y + chroma_rows - 1
    values = picture.fields[CB]
    return samples, int(values["qp"][by, cbx]), int(values["disable"][by, cbx])


def expected_output(picture, vertical=None, final=None):
    """SAO transfers (tag, data) and tails (index, word) of one picture."""
    if final is None:
        vertical, final = deblock_picture(picture.planes, picture.fields, picture.beta_offset,
                                          picture.tc_offset, picture.chroma_qp_offsets)
    _, ctb_rows = ctb_count(picture.width, picture.height)
    outputs = []
    tails = []
    for component, bx, owner_x, ctb_y, position, flush in window_columns(picture):
        last_row = ctb_y == ctb_rows - 1
        common = (TAG_FILLER if picture.filler[ctb_y, owner_x] else 0) | (TAG_FLUSH if flush else 0)
        common |= position << 12
        if component == LUMA:
            for j, block, half in _luma_column(picture, final, bx, ctb_y, last_row):
                outputs.append([LUMA | common | (j << 7), block_word(block)])
            if not last_row:
                group = bx
                samples, qp, disable = luma_group(picture, vertical, bx, ctb_y)
        else:
            for plane_component in (CB, CR):
                for j, block, half in _chroma_column(picture, final[plane_component], bx, ctb_y, last_row):
                    tag = plane_component | common | (j << 7) | (TAG_HALF if half else 0)
                    outputs.append([tag, block_word(block)])
            if not last_row:
                group = 2048 + bx
                samples, qp, disable = chroma_group(picture, vertical, bx, ctb_y)

        # line store write of the column
        if not last_row:
            code, length = group_code.pack(samples, qp, disable, component != LUMA)
            _, tail = group_code.split(code, length)
            if tail is not None:
                spill_index = group_code.spill_index(group, ctb_y & 1)
                tails.append((spill_index, group_code.spill_word(tail, spill_index)))
    outputs[0][0] |= TAG_FIRST
    outputs[-1][0] |= TAG_LAST
    return [tuple(item) for item in outputs], tails


def expected_stream(pictures):
    outputs = []
    tails = []
    for picture in pictures:
        picture_outputs, picture_tails = expected_output(picture)
        outputs.extend(picture_outputs)
        tails.extend(picture_tails)
    return outputs, tails
