#!/usr/bin/env python3
"""Input stage and vertical-edge filter against a picture-level reference of the vertical edges."""

import argparse
import pathlib
import random
import subprocess
import sys

sys.dont_write_bytecode = True

import deblock_reference as ref  # noqa: E402

ROOT = pathlib.Path(__file__).resolve().parents[3]
MODULES = ["sb_clock_gate", "sb_skid_buffer", "sb_beta_tc", "sb_luma_decision", "sb_luma_line",
           "sb_chroma_line", "sb_readback_buffer", "sb_input", "sb_vfilter"]
FILLER = {"data": [512] * 16, "bs_left": 0, "bs_top": 0, "qp": 0, "disable": 1,
          "beta_offset": 0, "tc_offset": 0, "filler": True}


def ctb_blocks(width, height):
    """Block positions of a picture in decoder order: (ctb index, ctb_x, ctb_y, comp, bx, by)."""
    order = []
    ctbs_x = (width + 63) // 64
    ctbs_y = (height + 63) // 64
    index = 0
    for ctb_y in range(ctbs_y):
        for ctb_x in range(ctbs_x):
            lcols = min(64, width - 64 * ctb_x) // 4
            lrows = min(64, height - 64 * ctb_y) // 4
            for comp in range(3):
                cols = lcols if comp == 0 else lcols // 2
                rows = lrows if comp == 0 else lrows // 2
                for by in range(rows):
                    for bx in range(cols):
                        order.append((index, ctb_x, ctb_y, comp, bx, by))
            index += 1
    return order


def make_picture(rng, width, height):
    """Sample planes and side band of one picture, keyed by (comp, X, Y) in block units."""
    planes = []
    for comp in range(3):
        plane_w = width if comp == 0 else width // 2
        plane_h = height if comp == 0 else height // 2
        plane = [[0] * plane_w for _ in range(plane_h)]
        base = rng.randrange(100, 900)
        for y0 in range(0, plane_h, 8):
            for x0 in range(0, plane_w, 8):
                kind = rng.randrange(5)
                level = ref.clip_sample(base + rng.randint(-40, 40))
                slope = rng.randint(-3, 3)
                for y in range(y0, min(y0 + 8, plane_h)):
                    for x in range(x0, min(x0 + 8, plane_w)):
                        if kind == 0:
                            value = rng.randrange(1024)
                        elif kind == 1:
                            value = level + rng.randint(-2, 2)
                        else:
                            value = level + slope * (x - x0) + rng.randint(-kind, kind)
                        plane[y][x] = ref.clip_sample(value)
        planes.append(plane)
    regions = {}
    for ry in range(height // 8):
        for rx in range(width // 8):
            qp = rng.randint(-12, 51) if rng.random() < 0.3 else rng.randint(22, 37)
            regions[(rx, ry)] = (qp, int(rng.random() < 0.05))
    ctb_offsets = {}
    side = {}
    for comp in range(3):
        plane_w = width if comp == 0 else width // 2
        plane_h = height if comp == 0 else height // 2
        for by_ in range(plane_h // 4):
            for bx_ in range(plane_w // 4):
                if comp == 0:
                    region = (bx_ // 2, by_ // 2)
                    bs_left = rng.choice([0, 1, 2, 2])
                    bs_top = rng.choice([0, 1, 2])
                else:
                    region = (bx_, by_)
                    luma = side[(0, 2 * bx_, 2 * by_)]
                    bs_left = luma["bs_left"]
                    bs_top = luma["bs_top"]
                qp, disable = regions[region]
                data = [planes[comp][4 * by_ + r][4 * bx_ + c] for r in range(4) for c in range(4)]
                ctb = (bx_ * 4 // (64 if comp == 0 else 32), by_ * 4 // (64 if comp == 0 else 32))
                if ctb not in ctb_offsets:
                    ctb_offsets[ctb] = (rng.randint(-6, 6), rng.randint(-6, 6))
                side[(comp, bx_, by_)] = {"data": data, "bs_left": bs_left, "bs_top": bs_top,
                                         "qp": qp, "disable": disable,
                                         "beta_offset": rng.randint(-6, 6),
                                         "tc_offset": rng.randint(-6, 6), "filler": False}
    return side


def global_position(ctb_x, ctb_y, comp, bx, by):
    size = 16 if comp == 0 else 8
    return comp, ctb_x * size + bx, ctb_y * size + by


def build_stream(rng, pictures, errors):
    """Decoder transfers and the pictures that the input stage should form from them."""
    transfers = []
    formed = []
    for number, (width, height, cb, cr) in enumerate(pictures):
        side = make_picture(rng, width, height)
        order = ctb_blocks(width, height)
        cut = len(order)
        if errors and number == 0:
            cut = len(order) - 37
        for position, (index, ctb_x, ctb_y, comp, bx, by) in enumerate(order[:cut]):
            block = side[global_position(ctb_x, ctb_y, comp, bx, by)]
            # the staging set may change at any time after the start handshake
            config = (width, height, cb, cr) if position == 0 else (
                rng.randrange(8, 1025) * 8, rng.randrange(8, 1025) * 8,
                rng.randint(-16, 15), rng.randint(-16, 15))
            transfers.append((block, position == 0, config))
        if errors and number == 1:
            for _ in range(3):
                transfers.append((side[(0, 0, 0)], False, (64, 64, 0, 0)))
        blocks = {}
        for position, (index, ctb_x, ctb_y, comp, bx, by) in enumerate(order):
            key = global_position(ctb_x, ctb_y, comp, bx, by)
            blocks[key] = side[key] if position < cut else dict(FILLER)
        formed.append({"width": width, "height": height, "cb": cb, "cr": cr,
                       "order": order, "blocks": blocks})
    return transfers, formed


def encode_transfer(block, start, config):
    width, height, cb, cr = config
    word = 0
    for i, sample in enumerate(block["data"]):
        word |= sample << (10 * i)
    side = (block["bs_left"] | block["bs_top"] << 2 | (block["qp"] & 0x7F) << 4
            | block["disable"] << 11 | (block["beta_offset"] & 0xF) << 12
            | (block["tc_offset"] & 0xF) << 16 | int(start) << 20)
    word |= side << 160
    word |= width << 192 | height << 206 | (cb & 0x1F) << 220 | (cr & 0x1F) << 225
    return f"{word:058x}"


def filter_picture(picture):
    """Vertical edges of the whole picture: returns the filtered block samples by (comp, X, Y)."""
    blocks = picture["blocks"]
    out = {key: list(block["data"]) for key, block in blocks.items()}
    first_of_ctb = {}
    for index, ctb_x, ctb_y, comp, bx, by in picture["order"]:
        if comp == 0 and bx == 0 and by == 0:
            first_of_ctb[(ctb_x, ctb_y)] = blocks[global_position(ctb_x, ctb_y, 0, 0, 0)]
    for (comp, x, y), q in blocks.items():
        if x % 2 or x == 0:
            continue
        p = blocks[(comp, x - 1, y)]
        size = 16 if comp == 0 else 8
        first = first_of_ctb[(x // size, y // size)]
        bs = q["bs_left"]
        if (comp == 0 and bs == 0) or (comp > 0 and bs != 2):
            continue
        offset = picture["cb"] if comp == 1 else picture["cr"]
        offset = offset - 32 if offset >= 16 else offset
        beta, tc = ref.beta_tc(p["qp"], q["qp"], bs, first["beta_offset"], first["tc_offset"],
                               comp > 0, offset)
        lines = [p["data"][4 * r:4 * r + 4] + q["data"][4 * r:4 * r + 4] for r in range(4)]
        if comp == 0:
            de, dep, deq = ref.luma_decision(lines[0], lines[3], beta, tc, True)
            new = [ref.luma_line(line, tc, de, dep, deq, p["disable"], q["disable"])
                   for line in lines]
        else:
            new = [[line[0], line[1]] + ref.chroma_line(line[2:6], tc, True, p["disable"],
                                                        q["disable"]) + [line[6], line[7]]
                   for line in lines]
        for r in range(4):
            out[(comp, x - 1, y)][4 * r:4 * r + 4] = new[r][0:4]
            out[(comp, x, y)][4 * r:4 * r + 4] = new[r][4:8]
    return out


def expected_info(picture, number, ctb_x, ctb_y, filler):
    width, height = picture["width"], picture["height"]
    last_x = (width - 1) // 64
    last_y = (height - 1) // 64
    lcols = min(64, width - 64 * ctb_x) // 4
    lrows = min(64, height - 64 * ctb_y) // 4
    first = picture["blocks"][global_position(ctb_x, ctb_y, 0, 0, 0)]
    return (number % 4 | ctb_x << 2 | ctb_y << 9 | int(ctb_x == 0) << 16
            | int(ctb_x == last_x) << 17 | int(ctb_y == 0) << 18 | int(ctb_y == last_y) << 19
            | lcols << 20 | lrows << 25 | (lcols // 2) << 30 | (lrows // 2) << 34
            | (first["beta_offset"] & 0xF) << 38 | (first["tc_offset"] & 0xF) << 42
            | int(filler) << 46)


def check(formed, log, errors_expected):
    failures = []
    ctbs = []
    picture_first_ctb = []
    for number, picture in enumerate(formed):
        picture_first_ctb.append(len(ctbs))
        filtered = filter_picture(picture)
        by_ctb = {}
        for index, ctb_x, ctb_y, comp, bx, by in picture["order"]:
            by_ctb.setdefault((ctb_x, ctb_y), []).append((comp, bx, by))
        for (ctb_x, ctb_y), members in by_ctb.items():
            blocks = {}
            filler = False
            for comp, bx, by in members:
                key = global_position(ctb_x, ctb_y, comp, bx, by)
                source = picture["blocks"][key]
                filler = filler or source["filler"]
                blocks[(comp, bx, by)] = (filtered[key], source)
            ctbs.append({"blocks": blocks, "info": expected_info(picture, number, ctb_x, ctb_y,
                                                                 filler)})

    current = -1
    final = {}
    first_write = {}
    last_seen = {}
    last_cycles = set()
    infos = []
    done_cycles = []
    first_write_cycle = {}
    early = dropped = 0
    for line in log:
        fields = line.split()
        if fields[0] == "F":
            failures.append(line)
        elif fields[0] == "W":
            ctb4, comp, bx, by, held, param = (int(v) for v in fields[3:9])
            bs_top, qp, disable, last = (int(v) for v in fields[9:13])
            data = int(fields[13], 16)
            if param and ctb4 == (current + 1) % 16:
                current += 1
                first_write_cycle[current] = int(fields[1])
            absolute = current if ctb4 == current % 16 else current - 1
            if ctb4 != absolute % 16:
                failures.append(f"write to ctb {ctb4} while at {current}")
                continue
            samples = [(data >> (10 * i)) & 0x3FF for i in range(16)]
            final[(absolute, comp, bx, by)] = samples
            if param:
                if (absolute, comp, bx, by) in first_write:
                    failures.append(f"second first write of {(absolute, comp, bx, by)}")
                first_write[(absolute, comp, bx, by)] = (bs_top, qp, disable, held)
            if last and int(fields[1]) not in last_cycles:
                last_cycles.add(int(fields[1]))
                last_seen[current] = last_seen.get(current, 0) + 1
        elif fields[0] == "I":
            infos.append((int(fields[2]), int(fields[3], 16)))
        elif fields[0] == "P":
            done_cycles.append(int(fields[1]))
        elif fields[0] == "E":
            early += 1
        elif fields[0] == "X":
            dropped += 1

    for absolute, ctb in enumerate(ctbs):
        for (comp, bx, by), (samples, source) in ctb["blocks"].items():
            key = (absolute, comp, bx, by)
            if key not in final:
                failures.append(f"ctb {absolute} block {comp},{bx},{by} never written")
                continue
            if final[key] != samples:
                failures.append(f"ctb {absolute} block {comp},{bx},{by} data {final[key]} "
                                f"expected {samples}")
            cols = max(b for c, b, _ in ctb["blocks"] if c == comp) + 1
            want = (source["bs_top"], source["qp"] & 0x7F, source["disable"], int(bx == cols - 1))
            if first_write.get(key) != want:
                failures.append(f"ctb {absolute} block {comp},{bx},{by} parameters "
                                f"{first_write.get(key)} expected {want}")
        if last_seen.get(absolute, 0) != 1:
            failures.append(f"ctb {absolute} wr_last seen {last_seen.get(absolute, 0)} times")
        if absolute >= len(infos):
            failures.append(f"ctb {absolute} has no information record")
        elif infos[absolute] != (absolute % 16, ctb["info"]):
            failures.append(f"ctb {absolute} information {infos[absolute][1]:012x} "
                            f"expected {ctb['info']:012x}")
    # a fifth picture must wait until the first of the four before it is done
    for number in range(4, len(formed)):
        start = first_write_cycle.get(picture_first_ctb[number])
        if number - 4 >= len(done_cycles) or start is None or start <= done_cycles[number - 4]:
            failures.append(f"picture {number} started before picture {number - 4} was done")
    if len(infos) != len(ctbs):
        failures.append(f"{len(infos)} information records for {len(ctbs)} ctbs")
    if (early, dropped) != errors_expected:
        failures.append(f"events early/dropped {early}/{dropped} expected {errors_expected}")
    return failures, len(ctbs)


def throughput(log, transfers_per_ctb):
    handshakes = [int(line.split()[1]) for line in log if line.startswith("D ")]
    starts = handshakes[::transfers_per_ctb]
    if len(starts) < 3:
        return None
    return (starts[-1] - starts[1]) / (len(starts) - 2)


SCENARIOS = {
    "basic": {"pictures": [(192, 128, 3, -2), (192, 128, -14, 13)], "errors": False},
    "partial": {"pictures": [(200, 136, 0, 0), (72, 200, 5, -5)], "errors": False},
    "errors": {"pictures": [(128, 128, 0, 0), (128, 64, 2, 2), (64, 64, 0, 0)], "errors": True},
    "workload": {"pictures": [(1024, 128, 0, 0)], "errors": False},
    "b2b": {"pictures": [(192, 192, 0, 3), (320, 64, 4, -4), (64, 64, 0, 0), (136, 72, -12, 12),
                         (72, 200, 6, -6), (64, 64, 1, 1)], "errors": False},
    "tall": {"pictures": [(200, 1080, -3, 7)], "errors": False},
    "wide": {"pictures": [(8192, 64, 2, -1), (8184, 72, 0, 0)], "errors": False},
    "reset": {"pictures": [(192, 128, 0, 0), (128, 128, 4, -4)], "errors": False, "reset": True},
}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--scenario", choices=SCENARIOS, default="basic")
    parser.add_argument("--lines", type=int, default=4)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--stress", action="store_true", help="random stalls on every interface")
    parser.add_argument("--done-delay", type=int, default=0,
                        help="cycles from the last information record of a picture to its completion")
    parser.add_argument("--readback-stall", type=int, default=0,
                        help="percentage of cycles in which read-backs are refused")
    parser.add_argument("--rtl", type=pathlib.Path, default=ROOT / "rtl")
    parser.add_argument("--build", type=pathlib.Path, default=ROOT / "build" / "front")
    args = parser.parse_args()
    rtl = args.rtl.resolve()
    build = (args.build / f"vfilter_{args.lines}").resolve()
    run = build / f"{args.scenario}_{args.seed}{'_stress' if args.stress else ''}_{args.readback_stall}_{args.done_delay}"

    rng = random.Random(args.seed)
    scenario = SCENARIOS[args.scenario]
    transfers, formed = build_stream(rng, scenario["pictures"], scenario["errors"])
    reset_after = None
    if scenario.get("reset"):
        # the core is reset in the middle of the first picture, then the second picture is sent
        first = len(ctb_blocks(*scenario["pictures"][0][:2]))
        reset_after = first // 2
        transfers = transfers[:reset_after] + transfers[first:]
        formed = formed[1:]
    run.mkdir(parents=True, exist_ok=True)
    (run / "stream.hex").write_text("".join(encode_transfer(*t) + "\n" for t in transfers))

    sources = [str(rtl / f"{name}.sv") for name in MODULES]
    sources += [str(ROOT / "tb" / "sim" / "icg_model.sv"), str(pathlib.Path(__file__).parent / "front_tb.sv")]
    binary = build / "obj" / "Vfront_tb"
    newest = max(pathlib.Path(source).stat().st_mtime for source in sources)
    if not binary.exists() or binary.stat().st_mtime < newest:
        subprocess.run(["verilator", "--binary", "--timing", "--assert", "-j", "4", "-Wno-fatal", "-Wno-lint",
                        "-Wno-style", "--top-module", "front_tb", f"-GLINES={args.lines}",
                        "-Mdir", str(build / "obj")] + sources,
                       cwd=build, check=True, stdout=subprocess.DEVNULL)
    knobs = ["+input_gap=0", "+write_stall=0", f"+readback_stall={args.readback_stall}",
             "+window_delay=0", f"+done_delay={args.done_delay}"]
    if args.stress:
        knobs = ["+input_gap=30", "+write_stall=30", "+readback_stall=40", "+window_delay=300",
                 "+done_delay=3000"]
    if reset_after is not None:
        knobs.append(f"+reset_after={reset_after}")
    subprocess.run([str(build / "obj" / "Vfront_tb"), f"+count={len(transfers)}",
                    f"+seed={args.seed}"] + knobs, cwd=run, check=True, stdout=subprocess.DEVNULL)

    log = (run / "log.txt").read_text().splitlines()
    if reset_after is not None:
        marks = [i for i, line in enumerate(log) if line.startswith("RST")]
        if len(marks) != 1:
            print("FAIL: reset mark missing")
            return 1
        log = [line for line in log[:marks[0]] if line.startswith("F")] + log[marks[0] + 1:]
    if not log or not log[-1].startswith("END"):
        print("FAIL: simulation log incomplete")
        return 1
    expected_errors = (1, 3) if scenario["errors"] else (0, 0)
    failures, ctb_count = check(formed, log, expected_errors)
    for failure in failures[:12]:
        print(failure)
    figure = throughput(log, 384) if args.scenario == "workload" and not args.stress else None
    summary = f"scenario {args.scenario}, LINES {args.lines}, ctbs {ctb_count}, failures {len(failures)}"
    if figure is not None:
        summary += f", cycles per ctb {figure:.1f}"
    print(summary)
    print("PASS" if not failures else "FAIL")
    return 0 if not failures else 1


if __name__ == "__main__":
    sys.exit(main())
