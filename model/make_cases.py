#!/usr/bin/env python3
import argparse
import itertools
import math
import sys
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parent))

from deblock import COMPONENTS, LUMA  # noqa: E402
import stream  # noqa: E402

CASES_DIRECTORY = Path(__file__).resolve().parent.parent / "tests" / "cases"


def clip_samples(plane):
    return np.clip(np.rint(plane), 0, 1023).astype(np.int64)


def mixed_planes(rng, width, height):
    """Smooth gradients with steps on the 8x8 grid, noise patches and a few saturated areas."""
    planes = []
    for component in COMPONENTS:
        luma = component == LUMA
        rows, columns = (height, width) if luma else (height // 2, width // 2)
        scale = 1.0 if luma else 0.5
        y, x = np.mgrid[0:rows, 0:columns].astype(np.float64)

        # smooth base
        level = rng.uniform(300, 700) if luma else rng.uniform(420, 600)
        slope = rng.uniform(-0.5, 0.5, 2) * scale
        period = rng.uniform(48, 200, 2)
        amplitude = rng.uniform(10, 60) * scale
        phase = rng.uniform(0, 2 * math.pi, 2)
        plane = (level + slope[0] * x + slope[1] * y
                 + amplitude * np.sin(2 * math.pi * x / period[0] + phase[0])
                 * np.cos(2 * math.pi * y / period[1] + phase[1]))

        # steps on the 8x8 grid of the component
        grid = (-(-rows // 8), -(-columns // 8))
        kind = rng.choice(4, size=grid, p=(0.3, 0.3, 0.25, 0.15))
        magnitude = np.choose(kind, (np.zeros(grid), rng.integers(1, 7, grid),
                                     rng.integers(7, 25, grid), rng.integers(25, 81, grid)))
        steps = magnitude * rng.choice((-1, 1), size=grid) * scale
        plane += np.kron(steps, np.ones((8, 8)))[:rows, :columns]

        # noise patches
        patches = max(1, rows * columns // 2048)
        for _ in range(patches):
            size_y, size_x = rng.integers(2, 9, 2) * 4
            top = rng.integers(0, max(1, rows - size_y + 1))
            left = rng.integers(0, max(1, columns - size_x + 1))
            strength = rng.choice((2, 6, 20, 80, 300))
            plane[top:top + size_y, left:left + size_x] += rng.integers(
                -strength, strength + 1, (min(size_y, rows - top), min(size_x, columns - left)))

        # saturated areas test the clipping at both ends
        for level in (0, 1023):
            if rng.random() < 0.5:
                size = 16 if luma else 8
                top = rng.integers(0, rows - size + 1)
                left = rng.integers(0, columns - size + 1)
                plane[top:top + size, left:left + size] = level + rng.integers(-3, 4, (size, size))
        planes.append(clip_samples(plane))
    return planes


def noise_planes(rng, width, height):
    return [rng.integers(0, 1024, (height >> (component != LUMA), width >> (component != LUMA)))
            for component in COMPONENTS]


def coding_units(rng, x, y, size, split_probability):
    if size > 8 and rng.random() < split_probability[size]:
        half = size // 2
        for offset_y in (0, half):
            for offset_x in (0, half):
                yield from coding_units(rng, x + offset_x, y + offset_y, half, split_probability)
    else:
        yield x, y, size


def random_fields(rng, picture, qp_range=(22, 37), wide_qp=0.25, disable_rate=0.05, offsets=True,
                  tc_offsets=True):
    """Edge strengths, coding-unit QP and disable flags, and slice offsets per CTB."""
    luma = picture.fields[LUMA]
    shape = luma["qp"].shape
    for name in ("bs_left", "bs_top"):
        luma[name][:] = rng.choice(3, size=shape, p=(0.3, 0.35, 0.35))

    # coding units of 8 to 64 samples
    ctb_columns, ctb_rows = stream.ctb_count(picture.width, picture.height)
    split = {64: 0.9, 32: 0.6, 16: 0.5}
    for ctb_y in range(ctb_rows):
        for ctb_x in range(ctb_columns):
            for x, y, size in coding_units(rng, 64 * ctb_x, 64 * ctb_y, 64, split):
                if rng.random() < wide_qp:
                    qp = rng.integers(-12, 52)
                else:
                    qp = rng.integers(qp_range[0], qp_range[1] + 1)
                area = (slice(y // 4, (y + size) // 4), slice(x // 4, (x + size) // 4))
                luma["qp"][area] = qp
                luma["disable"][area] = int(rng.random() < disable_rate)
            if offsets:
                for array, enabled in ((picture.beta_offset, True), (picture.tc_offset, tc_offsets)):
                    if enabled and rng.random() < 0.6:
                        array[ctb_y, ctb_x] = rng.integers(-6, 7)
    copy_chroma_fields(picture)


def copy_chroma_fields(picture):
    # a chroma block carries the values of the luma block at the start of its 8x8 luma region
    luma = picture.fields[LUMA]
    for component in (1, 2):
        for name in stream.FIELDS:
            picture.fields[component][name][:] = luma[name][0::2, 0::2]


def mixed_picture(rng, width, height, cb_qp_offset=0, cr_qp_offset=0, **options):
    picture = stream.empty_picture(width, height, cb_qp_offset, cr_qp_offset)
    picture.planes = mixed_planes(rng, width, height)
    random_fields(rng, picture, **options)
    return picture


def set_region(picture, top, left, qp):
    luma = picture.fields[LUMA]
    area = (slice(top // 4, top // 4 + 2), slice(left // 4, left // 4 + 2))
    luma["qp"][area] = qp
    luma["disable"][area] = 0


def luma_line(picture, x, y, line, qp, bs, vertical=True):
    """Repeats an 8-sample line across an edge for 8 lines, p3 and q3 extended to the 8x8 regions."""
    samples = np.array([line[0]] * 4 + list(line) + [line[7]] * 4)
    plane = picture.planes[LUMA]
    luma = picture.fields[LUMA]
    if vertical:
        plane[y:y + 8, x - 8:x + 8] = samples
        luma["bs_left"][y // 4:y // 4 + 2, x // 4] = bs
        set_region(picture, y, x - 8, qp)
        set_region(picture, y, x, qp)
    else:
        plane[y - 8:y + 8, x:x + 8] = samples[:, None]
        luma["bs_top"][y // 4, x // 4:x // 4 + 2] = bs
        set_region(picture, y - 8, x, qp)
        set_region(picture, y, x, qp)


def add_clipping_lines(picture, normal_ctb, strong_ctb):
    """Lines that drive the filters into the sample range and into the 2 tc limit of the strong filter."""
    high = (1023, 1023, 1023, 1015, 1023, 1000, 977, 954)
    low = tuple(1023 - value for value in high)
    strong = (128, 128, 114, 100, 109, 109, 109, 109)

    # normal filter and Clip1 at both ends of the range
    ctb_x, ctb_y = normal_ctb
    x, y = 64 * ctb_x, 64 * ctb_y
    picture.beta_offset[ctb_y, ctb_x] = 0
    picture.tc_offset[ctb_y, ctb_x] = 0
    luma_line(picture, x + 16, y + 8, high, 32, 2)
    luma_line(picture, x + 16, y + 24, low, 32, 2)
    luma_line(picture, x + 32, y + 48, high, 32, 2, vertical=False)

    # chroma filter at both ends of the range, Cb high and Cr low
    chroma_x, chroma_y = x // 2 + 8, y // 2 + 16
    for component, line in ((1, (1023, 1020, 1023, 900)), (2, (0, 3, 0, 123))):
        samples = np.array([line[0]] * 3 + list(line) + [line[3]] * 3)
        picture.planes[component][chroma_y:chroma_y + 4, chroma_x - 4:chroma_x + 4] = samples[1:-1]
    picture.fields[LUMA]["bs_left"][chroma_y // 2, chroma_x // 2] = 2
    set_region(picture, chroma_y * 2, chroma_x * 2 - 8, 32)
    set_region(picture, chroma_y * 2, chroma_x * 2, 32)

    # a large beta offset and a small tc let the strong filter reach 2 tc
    ctb_x, ctb_y = strong_ctb
    x, y = 64 * ctb_x, 64 * ctb_y
    picture.beta_offset[ctb_y, ctb_x] = 6
    picture.tc_offset[ctb_y, ctb_x] = -6
    luma_line(picture, x + 16, y + 8, strong, 36, 1)
    luma_line(picture, x + 32, y + 32, strong, 36, 1, vertical=False)
    copy_chroma_fields(picture)


def flat_picture(rng, width, height):
    """Flat coloured areas whose vertical boundaries the luma filter leaves alone.

    Luma steps between neighbouring areas are at least 250 codes at QP 22 to 30 and tc offset 0, so the
    normal filter never acts on them, and the chroma filter moves a sample by at most 12 codes. Every
    group of the line store then codes with narrow residuals.
    """
    colours = ((512, 400, 620), (200, 560, 300), (800, 300, 700), (512, 700, 200), (512, 400, 620))
    widths = (256, 136, 200, 96, 240)
    picture = stream.empty_picture(width, height)
    area = 0
    left = 0
    while left < width:
        colour = colours[area % len(colours)]
        right = min(width, left + widths[area % len(widths)])
        for component in COMPONENTS:
            shift = int(component != LUMA)
            picture.planes[component][:, left >> shift:right >> shift] = colour[component]
        left = right
        area += 1

    # a band of another colour in the lower CTB row, which writes no groups
    picture.planes[LUMA][height - 4:, :] = 100
    picture.planes[1][height // 2 - 2:, :] = 800
    random_fields(rng, picture, qp_range=(22, 30), wide_qp=0.0, tc_offsets=False)
    add_single_steps(picture, 40)
    add_wide_groups(picture)
    return picture


def banded_picture(rng, width, height):
    """Noise of a few codes in two bands that alternate by CTB row, 448 and 576.

    The vertical filter moves no sample out of its band, so bits 9:7 of every block that enters the
    transpose buffer are 011 or 100, and a data bit that is lost or stuck on its way to a bank shows in
    both senses.
    """
    picture = stream.empty_picture(width, height)
    for component in COMPONENTS:
        shift = int(component != LUMA)
        rows, columns = height >> shift, width >> shift
        spread = 16 if component == LUMA else 6
        band = (np.arange(rows) // (stream.CTB_SIZE >> shift)) % 2
        level = np.where(band == 0, 448, 576)[:, None]
        picture.planes[component] = level + rng.integers(-spread, spread + 1, (rows, columns))
    random_fields(rng, picture, wide_qp=0.0)
    return picture


def step_block(count, position, level):
    return np.array([level if index < position else level - 1 for index in range(count)]).reshape(-1, 4)


def disable_region(picture, block_row, block_column):
    picture.fields[LUMA]["disable"][block_row & ~1:(block_row | 1) + 1, block_column & ~1:(block_column | 1) + 1] = 1


def add_single_steps(picture, ctb_x):
    """Groups of the first CTB row whose only nonzero residual is a step of -1, one for each residual.

    Luma steps take the bottom blocks of CTB ctb_x and chroma steps those of the next two CTBs. Their
    regions have filtering disabled, so the groups keep the steps.
    """
    luma = picture.planes[LUMA]
    for position in range(1, 16):
        bx = 16 * ctb_x + position - 1
        luma[60:64, 4 * bx:4 * bx + 4] = step_block(16, position, luma[60, 4 * bx])
        disable_region(picture, 15, bx)

    chroma_positions = [position for position in range(1, 16) if position != 8]
    for index, position in enumerate(chroma_positions):
        cbx = 8 * (ctb_x + 1) + index
        component = 1 if position < 8 else 2
        plane = picture.planes[component]
        plane[30:32, 4 * cbx:4 * cbx + 4] = step_block(8, position % 8, plane[30, 4 * cbx])
        disable_region(picture, 15, 2 * cbx)
    copy_chroma_fields(picture)


def wide_samples(count, width, level):
    """Samples whose residuals alternate between the two ends of a residual width."""
    low = -(1 << (width - 1))
    high = (1 << (width - 1)) - 1
    values = [level]
    for index in range(1, count):
        values.append(values[-1] + (low if index % 2 else high))
    return np.array(values)


def add_wide_groups(picture):
    """One group in every slot macro of the first CTB row whose code fills most of its slot.

    Luma groups take residual width 7 (126 bits) and chroma groups width 6 (115 bits), so that a
    slot bit lost on its way into any macro changes a sample of the group above. Their regions have
    filtering disabled, so the groups keep the samples.
    """
    luma = picture.planes[LUMA]
    for macro in range(8):
        bx = 256 * macro + 200
        luma[60:64, 4 * bx:4 * bx + 4] = wide_samples(16, 7, 600).reshape(4, 4)
        disable_region(picture, 15, bx)
    for macro in range(8, 12):
        cbx = 256 * (macro - 8) + 200
        for component in (1, 2):
            picture.planes[component][30:32, 4 * cbx:4 * cbx + 4] = wide_samples(8, 6, 560).reshape(2, 4)
        disable_region(picture, 15, 2 * cbx)
    copy_chroma_fields(picture)


def errors_pictures(rng):
    first = mixed_picture(rng, 128, 128, 2, -2)

    # the last CTB gets uniform side-band fields, so shifting its blocks by one changes only samples
    for component in COMPONENTS:
        size = 16 if component == LUMA else 8
        values = first.fields[component]
        area = (slice(size, 2 * size), slice(size, 2 * size))
        values["bs_left"][area] = 2
        values["bs_top"][area] = 2
        values["qp"][area] = 30
        values["disable"][area] = 0
    second = mixed_picture(rng, 128, 64, -3, 5)
    third = mixed_picture(rng, 64, 64)
    return first, second, third


def picture_config(picture):
    return picture.width, picture.height, picture.cb_qp_offset, picture.cr_qp_offset


def plain_case(pictures, reserved_rng=None):
    transfers = []
    configs = []
    for picture in pictures:
        reserved = None
        if reserved_rng is not None:
            count = len(stream.decoder_order(picture.width, picture.height))
            reserved = iter(int(value) for value in reserved_rng.integers(0, 2048, count))
        transfers.extend(stream.encode_picture(picture, reserved))
        configs.append(picture_config(picture))
    return transfers, configs


def case_small():
    rng = np.random.default_rng(101)
    return plain_case([mixed_picture(rng, 64, 64, 1, -1)])


def case_basic():
    rng = np.random.default_rng(102)
    first = mixed_picture(rng, 192, 128, 0, 0)
    second = mixed_picture(rng, 192, 128, 3, -4)
    add_clipping_lines(second, (1, 0), (2, 1))
    transfers, configs = plain_case([first])

    # the second picture sets the reserved side-band bits, which the block must ignore
    more, more_configs = plain_case([second], np.random.default_rng(202))
    return transfers + more, configs + more_configs


def case_tall():
    rng = np.random.default_rng(103)
    return plain_case([mixed_picture(rng, 200, 1080, 2, -2)])


def case_b2b():
    rng = np.random.default_rng(104)
    sizes = ((192, 192, 0, 0), (320, 64, 4, -3), (64, 64, -12, 12), (136, 72, 7, -7), (72, 200, -5, 3))
    return plain_case([mixed_picture(rng, *size) for size in sizes])


def case_spill():
    rng = np.random.default_rng(105)
    noisy = stream.empty_picture(2048, 128)
    noisy.planes = noise_planes(rng, 2048, 128)
    random_fields(rng, noisy)
    return plain_case([noisy, mixed_picture(rng, 64, 64)])


def case_spill_hold():
    """The first CTB row leaves 516 tails, enough to fill the overflow queue and its two-entry prefetch
    buffer, the spill register and its skid.

    The groups written after the last tail are flat and have filtering disabled, so they have no tail.
    """
    rng = np.random.default_rng(109)
    noisy = stream.empty_picture(1408, 72)
    noisy.planes = noise_planes(rng, 1408, 72)
    random_fields(rng, noisy)
    written = [column for column in stream.window_columns(noisy) if column[3] == 0]
    for component, bx, _, _, _, _ in written[516:]:
        if component == LUMA:
            noisy.planes[LUMA][60:64, 4 * bx:4 * bx + 4] = 512
            disable_region(noisy, 15, bx)
        else:
            for plane in noisy.planes[1:]:
                plane[30:32, 4 * bx:4 * bx + 4] = 512
            disable_region(noisy, 15, 2 * bx)
    copy_chroma_fields(noisy)
    return plain_case([noisy])


def case_flat():
    rng = np.random.default_rng(106)
    return plain_case([flat_picture(rng, 8192, 72)])


def case_errors():
    rng = np.random.default_rng(107)
    first, second, third = errors_pictures(rng)
    transfers = stream.encode_picture(first)

    # a luma block of the last CTB is lost, so the next start arrives one block early
    dropped = 3 * 384 + 200
    transfers = transfers[:dropped] + transfers[dropped + 1:]
    transfers += stream.encode_picture(second)

    # three blocks without a start flag after a complete picture
    for _ in range(3):
        side = int(rng.integers(0, 1 << 32)) & ~(1 << 20)
        data = sum(int(value) << (10 * i) for i, value in enumerate(rng.integers(0, 1024, 16)))
        transfers.append((side, data))
    transfers += stream.encode_picture(third)
    configs = [picture_config(picture) for picture in (first, second, third)]
    return transfers, configs


def filler_region_picture():
    """A vertical ramp whose horizontal edges all take the strong filter, QP 36 above luma block row 6
    and QP 42 from there on."""
    picture = stream.empty_picture(64, 64)
    rows = np.arange(64)[:, None]
    picture.planes[LUMA][:] = 880 + rows // 2
    for component in (1, 2):
        picture.planes[component][:] = 500
    luma = picture.fields[LUMA]
    luma["bs_top"][:] = 1
    luma["qp"][:6] = 36
    luma["qp"][6:] = 42
    picture.beta_offset[0, 0] = -3
    copy_chroma_fields(picture)
    return picture


def case_filler_region():
    """Only the first 100 blocks of a 64x64 picture are sent before the next start flag.

    Fillers complete the picture, so luma block (0,7) is a filler below real block (0,6) in one 8x8
    region. The edge at y = 24 between QP 36 and QP 42 takes the strong filter only with the real
    blocks' QP and disable flag, because a filler's QP 0 leaves beta at 0.
    """
    rng = np.random.default_rng(112)
    first = filler_region_picture()
    second = mixed_picture(rng, 64, 64)
    transfers = stream.encode_picture(first)[:100] + stream.encode_picture(second)
    return transfers, [picture_config(first), picture_config(second)]


def case_filler_row():
    """All of luma block row 6 is sent before the next start flag, so fillers start at row 7.

    Every 8x8 region of block rows 6 and 7 then holds real blocks above fillers, in the halves and
    in the column area of the held last column. Luma rises by 10 from y = 24, so the strong filter
    changes both sides of the edge, and a region that took a filler's disable flag shows too.
    """
    rng = np.random.default_rng(113)
    first = filler_region_picture()
    first.planes[LUMA][24:] += 10
    second = mixed_picture(rng, 64, 64)
    transfers = stream.encode_picture(first)[:112] + stream.encode_picture(second)
    return transfers, [picture_config(first), picture_config(second)]


def case_queue():
    """Pictures whose last CTB column is 8 or 16 samples wide.

    At full rate the held column of the narrow CTB backs up the transpose write queue, so that banks
    load their second queued block from slots 3 and 4.
    """
    return plain_case(case_queue_pictures())


def case_queue_pictures():
    rng = np.random.default_rng(110)
    sizes = ((136, 512), (200, 384), (144, 384), (72, 384))
    return [banded_picture(rng, *size) for size in sizes]


def case_deep():
    """Pictures whose last CTB column is 24 or 32 samples wide, played with SAO ready in a fixed pattern.

    The horizontal filter then reads in step with the writes of the narrow CTB and holds back the oldest
    queued write, so that the transpose write queue fills until it refuses writes.
    """
    rng = np.random.default_rng(111)
    sizes = ((88, 64), (96, 136), (96, 72), (96, 136), (96, 136))
    return plain_case([banded_picture(rng, *size) for size in sizes])


def case_workload():
    rng = np.random.default_rng(108)
    return plain_case([mixed_picture(rng, 1024, 256, 1, -1)])


CASES = {
    "small": case_small,
    "basic": case_basic,
    "tall": case_tall,
    "b2b": case_b2b,
    "spill": case_spill,
    "spill_hold": case_spill_hold,
    "flat": case_flat,
    "errors": case_errors,
    "filler_region": case_filler_region,
    "filler_row": case_filler_row,
    "queue": case_queue,
    "deep": case_deep,
    "workload": case_workload,
}


def hex_lines(values, digits):
    return "".join(f"{value:0{digits}x}\n" for value in values)


def config_word(config):
    width, height, cb_offset, cr_offset = config
    return (width << 48) | (height << 32) | ((cb_offset & 0xFF) << 24) | ((cr_offset & 0xFF) << 16)


def case_files(transfers, configs):
    pictures, events = stream.input_stage(transfers, configs)
    outputs = []
    tails = []
    most = 0
    for picture in pictures:
        picture_outputs, picture_tails = stream.expected_output(picture)
        outputs += picture_outputs
        tails += picture_tails
        rows = [(index >> 12) & 1 for index, _ in picture_tails]
        runs = [len(list(run)) for _, run in itertools.groupby(rows)]
        most = max([most] + runs)
    files = {
        "meta.hex": hex_lines((len(transfers), len(outputs), len(tails), len(configs)), 8),
        "stream.hex": hex_lines(((side << 160) | data for side, data in transfers), 48),
        "pictures.hex": hex_lines((config_word(config) for config in configs), 16),
        "expected.hex": hex_lines(((tag << 160) | data for tag, data in outputs), 44),
        "tails.hex": hex_lines(((index << 64) | word for index, word in tails), 20),
    }
    return files, pictures, events, outputs, tails, most


def write_case(name, directory):
    transfers, configs = CASES[name]()
    files, pictures, events, outputs, tails, most = case_files(transfers, configs)
    folder = Path(directory) / name
    folder.mkdir(parents=True, exist_ok=True)
    for file_name, text in files.items():
        (folder / file_name).write_text(text)

    # the cases that exist for the overflow path must show it
    if name == "spill" and most <= 512:
        raise RuntimeError(f"spill: only {most} tails in one CTB row")
    if name == "spill_hold" and len(tails) != 516:
        raise RuntimeError(f"spill_hold: {len(tails)} tails, 516 expected")
    if name == "flat" and tails:
        raise RuntimeError(f"flat: {len(tails)} tails")
    sizes = " ".join(f"{picture.width}x{picture.height}" for picture in pictures)
    summary = (f"{name}: {len(configs)} pictures ({sizes}), blocks in {len(transfers)}, "
               f"blocks out {len(outputs)}, tails {len(tails)} (at most {most} in one CTB row)")
    if events.early_starts or events.dropped_blocks:
        summary += (f", early starts {events.early_starts}, filler blocks {events.filler_blocks}, "
                    f"dropped {events.dropped_blocks}")
    return summary


def read_hex(path):
    return [int(line, 16) for line in Path(path).read_text().split()]


def check_case(folder):
    """Derives the expected files again from stream.hex and pictures.hex and lists the differences."""
    folder = Path(folder)
    problems = []
    meta = read_hex(folder / "meta.hex")
    transfers = [(line >> 160, line & ((1 << 160) - 1)) for line in read_hex(folder / "stream.hex")]
    configs = []
    for word in read_hex(folder / "pictures.hex"):
        configs.append((word >> 48, (word >> 32) & 0xFFFF, stream.signed((word >> 24) & 0xFF, 8),
                        stream.signed((word >> 16) & 0xFF, 8)))
    files = case_files(transfers, configs)[0]
    for file_name, text in files.items():
        expected = text.split()
        found = (folder / file_name).read_text().split()
        if len(expected) != len(found):
            problems.append(f"{file_name}: {len(found)} lines, {len(expected)} expected")
        for line, (want, have) in enumerate(zip(expected, found)):
            if want != have:
                problems.append(f"{file_name} line {line + 1}: {have}, expected {want}")
                break
    if len(meta) != 4 or meta[0] != len(transfers) or meta[3] != len(configs):
        problems.append("meta.hex does not match stream.hex and pictures.hex")
    return problems


README = """\
The files in these folders are generated by `python3 model/make_cases.py` from the
reference model in model/ and must not be edited by hand. Change the generator and
run it again instead. The formats are described in doc/model.rst.
"""


def main():
    parser = argparse.ArgumentParser(description="writes the testbench cases")
    parser.add_argument("names", nargs="*", help="cases to write (all by default)")
    parser.add_argument("--out", default=str(CASES_DIRECTORY), help="folder that receives the cases")
    parser.add_argument("--check", action="store_true", help="check existing cases instead")
    arguments = parser.parse_args()
    names = arguments.names or list(CASES)
    unknown = [name for name in names if name not in CASES]
    if unknown:
        parser.error(f"unknown case {', '.join(unknown)}")

    if arguments.check:
        failed = False
        for name in names:
            problems = check_case(Path(arguments.out) / name)
            print(f"{name}: {'ok' if not problems else problems[0]}")
            failed |= bool(problems)
        return 1 if failed else 0

    Path(arguments.out).mkdir(parents=True, exist_ok=True)
    (Path(arguments.out) / "README.txt").write_text(README)
    for name in names:
        print(write_case(name, arguments.out), flush=True)
    return 0


if __name__ == "__main__":
    sys.exit(main())
