"""Writes the transpose contents, CTB records and expected SAO stream for the horizontal filter test.

Vertical edges carry strength 0, so the blocks held in the transpose buffer are the raw picture
blocks and the reference model's output is what the horizontal filter alone must produce.
"""
import argparse
import os
import sys

import numpy as np

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__)))))
sys.path.insert(0, os.path.join(ROOT, "model"))

from deblock import CB, COMPONENTS, CR, LUMA  # noqa: E402
from stream import Picture, block_word, ctb_blocks, ctb_count, expected_output  # noqa: E402

CASES = {
    "shapes": [(192, 128), (200, 72), (64, 64), (64, 136), (120, 104), (136, 200), (72, 88)],
    "wide": [(1024, 128)],
    "widest": [(8192, 72)],
}


def make_picture(rng, width, height):
    planes = []
    fields = []
    luma_rows, luma_columns = height // 4, width // 4

    # per 8x8 region coding values, shared by the chroma blocks of the region
    regions = (height // 8, width // 8)
    qp = np.where(rng.random(regions) < 0.8, rng.integers(22, 38, regions), rng.integers(-12, 52, regions))
    disable = (rng.random(regions) < 0.06).astype(np.int64)
    bs_top = rng.integers(0, 3, (luma_rows, luma_columns))

    for component in COMPONENTS:
        shift = 0 if component == LUMA else 1
        plane_height, plane_width = height >> shift, width >> shift
        level = rng.integers(300, 700, (plane_height // 8 + 1, plane_width // 8 + 1))
        step = rng.integers(-24, 25, level.shape)
        rows = np.arange(plane_height)[:, None] // 8
        columns = np.arange(plane_width)[None, :] // 8
        plane = level[rows, columns] + step[rows, columns] * (np.arange(plane_height)[:, None] % 8 >= 4)
        plane = plane + rng.integers(0, 3, (plane_height, plane_width))
        noisy = rng.random(level.shape) < 0.1
        plane = np.where(noisy[rows, columns], rng.integers(0, 1024, (plane_height, plane_width)), plane)
        planes.append(np.clip(plane, 0, 1023).astype(np.int64))

        block_rows, block_columns = plane_height // 4, plane_width // 4
        if component == LUMA:
            region_rows = np.arange(block_rows)[:, None] // 2
            region_columns = np.arange(block_columns)[None, :] // 2
            top = bs_top
        else:
            region_rows = np.arange(block_rows)[:, None]
            region_columns = np.arange(block_columns)[None, :]
            top = bs_top[0::2, 0::2]
        fields.append({
            "bs_left": np.zeros((block_rows, block_columns), dtype=np.int64),
            "bs_top": top.copy(),
            "qp": qp[region_rows, region_columns].astype(np.int64),
            "disable": disable[region_rows, region_columns].astype(np.int64),
        })

    ctb_columns, ctb_rows = ctb_count(width, height)
    beta_offset = rng.integers(-6, 7, (ctb_rows, ctb_columns))
    tc_offset = rng.integers(-6, 7, (ctb_rows, ctb_columns))
    picture = Picture(width, height, planes, fields, beta_offset, tc_offset,
                      int(rng.integers(-12, 13)), int(rng.integers(-12, 13)))
    picture.filler = rng.random((ctb_rows, ctb_columns)) < 0.2
    return picture


def ctb_record(picture, index, ctb_x, ctb_y):
    ctb_columns, ctb_rows = ctb_count(picture.width, picture.height)
    lcols, lrows = ctb_blocks(picture.width, picture.height, ctb_x, ctb_y)
    fields = [
        (index & 3, 2), (ctb_x, 7), (ctb_y, 7), (ctb_x == 0, 1), (ctb_x == ctb_columns - 1, 1),
        (ctb_y == 0, 1), (ctb_y == ctb_rows - 1, 1), (lcols, 5), (lrows, 5), (lcols // 2, 4),
        (lrows // 2, 4), (int(picture.beta_offset[ctb_y, ctb_x]) & 15, 4),
        (int(picture.tc_offset[ctb_y, ctb_x]) & 15, 4), (bool(picture.filler[ctb_y, ctb_x]), 1),
    ]
    word = 0
    shift = 0
    for value, bits in fields:
        word |= int(value) << shift
        shift += bits
    return word


def ctb_blocks_words(picture, ctb_x, ctb_y):
    words = []
    for component in COMPONENTS:
        size = 16 if component == LUMA else 8
        plane = picture.planes[component]
        field = picture.fields[component]
        for by in range(size):
            for bx in range(size):
                gx, gy = size * ctb_x + bx, size * ctb_y + by
                if 4 * gy >= plane.shape[0] or 4 * gx >= plane.shape[1]:
                    words.append(0)
                    continue
                block = plane[4 * gy:4 * gy + 4, 4 * gx:4 * gx + 4]
                side = ((int(field["disable"][gy, gx]) << 9) | ((int(field["qp"][gy, gx]) & 0x7F) << 2)
                        | int(field["bs_top"][gy, gx]))
                words.append((side << 160) | block_word(block))
    return words


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("case", choices=sorted(CASES))
    parser.add_argument("out")
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    rng = np.random.default_rng(args.seed)
    os.makedirs(args.out, exist_ok=True)
    records = []
    blocks = []
    expected = []
    pictures = []
    for index, (width, height) in enumerate(CASES[args.case]):
        picture = make_picture(rng, width, height)
        ctb_columns, ctb_rows = ctb_count(width, height)
        for ctb_y in range(ctb_rows):
            for ctb_x in range(ctb_columns):
                records.append(ctb_record(picture, index, ctb_x, ctb_y))
                blocks.extend(ctb_blocks_words(picture, ctb_x, ctb_y))
        outputs, _ = expected_output(picture)
        expected.extend(outputs)
        pictures.append(((picture.cb_qp_offset & 31) << 8) | (picture.cr_qp_offset & 31))

    def write(name, values, digits):
        with open(os.path.join(args.out, name), "w") as handle:
            for value in values:
                handle.write(f"{value:0{digits}x}\n")

    write("meta.hex", [len(records), len(expected), len(pictures)], 8)
    write("ctbs.hex", records, 12)
    write("blocks.hex", blocks, 43)
    write("expected.hex", [(tag << 160) | data for tag, data in expected], 44)
    write("pictures.hex", pictures, 4)
    print(f"{args.case}: {len(records)} CTBs, {len(expected)} output blocks, {len(pictures)} pictures")


if __name__ == "__main__":
    main()
