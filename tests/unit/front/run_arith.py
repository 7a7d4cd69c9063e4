#!/usr/bin/env python3
"""Random test of the shared filter arithmetic against deblock_reference.py."""

import argparse
import pathlib
import random
import subprocess
import sys

sys.dont_write_bytecode = True

import deblock_reference as ref  # noqa: E402

ROOT = pathlib.Path(__file__).resolve().parents[3]
MODULES = ["sb_clock_gate", "sb_beta_tc", "sb_luma_decision", "sb_luma_line", "sb_chroma_line"]


def pack(values, width):
    word = 0
    for i, value in enumerate(values):
        word |= (value & ((1 << width) - 1)) << (width * i)
    return word


def unpack(word, width, count):
    return [(word >> (width * i)) & ((1 << width) - 1) for i in range(count)]


def signed(value, width):
    return value - (1 << width) if value >> (width - 1) else value


def make_line(rng, length):
    # smooth ramps with a step at the edge reach every decision, noise and rails reach the clips
    kind = rng.randrange(6)
    if kind == 0:
        return [rng.randrange(1024) for _ in range(length)]
    if kind == 1:
        return [rng.choice([0, 1, 1022, 1023]) for _ in range(length)]
    base = rng.randrange(1024)
    slope = rng.randint(-6, 6)
    step = rng.randint(-60, 60) if kind < 5 else rng.randint(-400, 400)
    noise = rng.randint(0, 3)
    half = length // 2
    line = []
    for i in range(length):
        value = base + slope * i + (step if i >= half else 0) + rng.randint(-noise, noise)
        line.append(ref.clip_sample(value))
    return line


def make_vector(rng):
    segment_kind = rng.randrange(3)
    if segment_kind == 0:
        template = make_line(rng, 8)
        luma = [[ref.clip_sample(s + rng.randint(-2, 2)) for s in template] for _ in range(4)]
    else:
        luma = [make_line(rng, 8) for _ in range(4)]
    chroma = [make_line(rng, 4) for _ in range(4)]
    q_index = rng.randrange(54)
    beta = ref.BETA_TABLE[min(q_index, 51)] * 4
    tc = ref.TC_TABLE[rng.choice([q_index, rng.randrange(54)])] * 4
    chroma_tc = ref.TC_TABLE[rng.randrange(54)] * 4
    fields = {
        "luma": luma,
        "chroma_lines": chroma,
        "beta": beta,
        "tc": tc,
        "chroma_tc": chroma_tc,
        "filter_edge": int(rng.random() < 0.9),
        "chroma_filter_edge": int(rng.random() < 0.9),
        "disable_p": int(rng.random() < 0.15),
        "disable_q": int(rng.random() < 0.15),
        "qp_p": rng.randint(-12, 51),
        "qp_q": rng.randint(-12, 51),
        "bs": rng.randint(1, 2),
        "beta_offset": rng.randint(-6, 6),
        "tc_offset": rng.randint(-6, 6),
        "chroma": rng.randint(0, 1),
        "chroma_qp_offset": rng.randint(-16, 15),
    }
    return fields


def encode(fields):
    word = pack([pack(line, 10) for line in fields["luma"]], 80)
    word |= pack([pack(line, 10) for line in fields["chroma_lines"]], 40) << 320
    layout = [("beta", 9), ("tc", 7), ("chroma_tc", 7), ("filter_edge", 1),
              ("chroma_filter_edge", 1), ("disable_p", 1), ("disable_q", 1),
              ("qp_p", 7), ("qp_q", 7), ("bs", 2), ("beta_offset", 4), ("tc_offset", 4),
              ("chroma", 1), ("chroma_qp_offset", 5)]
    position = 480
    for name, width in layout:
        word |= (fields[name] & ((1 << width) - 1)) << position
        position += width
    return word


def expected(fields):
    de, dep, deq = ref.luma_decision(fields["luma"][0], fields["luma"][3], fields["beta"],
                                     fields["tc"], fields["filter_edge"])
    luma = [ref.luma_line(line, fields["tc"], de, dep, deq, fields["disable_p"],
                          fields["disable_q"]) for line in fields["luma"]]
    chroma = [ref.chroma_line(line, fields["chroma_tc"], fields["chroma_filter_edge"],
                              fields["disable_p"], fields["disable_q"])
              for line in fields["chroma_lines"]]
    beta, tc = ref.beta_tc(fields["qp_p"], fields["qp_q"], fields["bs"], fields["beta_offset"],
                           fields["tc_offset"], fields["chroma"], fields["chroma_qp_offset"])
    return luma, chroma, (de, dep, deq), (beta, tc)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--count", type=int, default=10000)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--rtl", type=pathlib.Path, default=ROOT / "rtl")
    parser.add_argument("--build", type=pathlib.Path, default=ROOT / "build" / "front" / "arith")
    args = parser.parse_args()
    args.rtl = args.rtl.resolve()
    args.build = args.build.resolve()

    rng = random.Random(args.seed)
    vectors = [make_vector(rng) for _ in range(args.count)]
    args.build.mkdir(parents=True, exist_ok=True)
    (args.build / "vectors.hex").write_text("".join(f"{encode(v):0160x}\n" for v in vectors))

    sources = [str(args.rtl / f"{name}.sv") for name in MODULES]
    sources += [str(ROOT / "tb" / "sim" / "icg_model.sv"), str(pathlib.Path(__file__).parent / "arith_tb.sv")]
    binary = args.build / "obj" / "Varith_tb"
    newest = max(pathlib.Path(source).stat().st_mtime for source in sources)
    if not binary.exists() or binary.stat().st_mtime < newest:
        subprocess.run(["verilator", "--binary", "--timing", "--assert", "-j", "4", "-Wno-fatal", "-Wno-lint",
                        "-Wno-style", "--top-module", "arith_tb", "-Mdir", "obj"] + sources,
                       cwd=args.build, check=True, stdout=subprocess.DEVNULL)
    subprocess.run(["obj/Varith_tb", f"+count={args.count}", f"+seed={args.seed}"],
                   cwd=args.build, check=True, stdout=subprocess.DEVNULL)

    results = (args.build / "results.txt").read_text().split("\n")
    results = [line.split() for line in results if line.strip()]
    if len(results) != args.count:
        print(f"FAIL: {len(results)} results for {args.count} vectors")
        return 1

    errors = 0
    modes = [0, 0, 0]
    for index, (fields, row) in enumerate(zip(vectors, results)):
        luma, chroma, decision, beta_tc = expected(fields)
        modes[decision[0]] += 1
        got_luma = [unpack(int(word, 16), 10, 8) for word in row[1:5]]
        got_chroma = [unpack(int(word, 16), 10, 4) for word in row[5:9]]
        flags = int(row[9], 16)
        got_decision = (flags >> 2, (flags >> 1) & 1, flags & 1)
        got_beta_tc = (int(row[10], 16), int(row[11], 16))
        checks = [("index", int(row[0]), index), ("luma", got_luma, luma),
                  ("chroma", got_chroma, chroma), ("decision", got_decision, decision),
                  ("beta_tc", got_beta_tc, beta_tc)]
        for name, got, want in checks:
            if got != want:
                errors += 1
                if errors <= 10:
                    print(f"vector {index}: {name} got {got} expected {want}")
    print(f"vectors {args.count}, decisions off/normal/strong {modes}, errors {errors}")
    print("PASS" if errors == 0 else "FAIL")
    return 0 if errors == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
