"""Builds the horizontal filter unit testbench and runs it on generated cases."""
import argparse
import os
import re
import shutil
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(os.path.dirname(os.path.dirname(HERE)))

SOURCES = [
    "tb/sim/icg_model.sv",
    "rtl/sb_clock_gate.sv",
    "rtl/sb_delay_line.sv",
    "rtl/sb_beta_tc.sv",
    "rtl/sb_luma_decision.sv",
    "rtl/sb_luma_line.sv",
    "rtl/sb_chroma_line.sv",
    "rtl/sb_group_reader.sv",
    "rtl/sb_window_walk.sv",
    "rtl/sb_hfilter.sv",
    "rtl/sb_output.sv",
    "tests/unit/hfilter/hfilter_tb.sv",
]

STALLS = ["+sao=60", "+line=50", "+write=40", "+latency=12"]

# build (LINES, READ_DELAY), case, plusargs, whether the run must pass
RUNS = [
    ("plain", (4, 1), "shapes", [], True),
    ("stalls", (4, 1), "shapes", STALLS + ["+seed=7"], True),
    ("reset", (4, 1), "shapes", ["+reset_at=3000", "+sao=70"], True),
    ("throughput", (4, 1), "wide", ["+start=100", "+written=100"], True),
    ("widest", (4, 1), "widest", STALLS + ["+seed=5"], True),
    ("late_read", (4, 2), "shapes", STALLS + ["+seed=3"], True),
    ("two_lines", (2, 1), "shapes", [], True),
    ("two_lines_stalls", (2, 1), "shapes", STALLS + ["+seed=11"], True),
    ("corrupted", (4, 1), "corrupted", [], False),
]

THROUGHPUT_LIMIT = 405.0


def build(out, lines, delay):
    folder = os.path.join(out, f"obj_{lines}_{delay}")
    command = ["verilator", "--binary", "--timing", "-j", "4", "-Wno-fatal", "-Wno-lint", "-Wno-style", "--assert",
               "--top-module", "hfilter_tb", f"-GLINES={lines}", f"-GREAD_DELAY={delay}",
               "-Mdir", folder, "-o", "hfilter_tb"] + [os.path.join(ROOT, name) for name in SOURCES]
    subprocess.run(command, check=True, stdout=subprocess.DEVNULL)
    return os.path.join(folder, "hfilter_tb")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", default=os.path.join(ROOT, "build", "hfilter", "unit"))
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)

    cases = {}
    for name, seed in (("shapes", 1), ("wide", 2), ("widest", 3)):
        cases[name] = os.path.join(args.out, f"case_{name}")
        subprocess.run([sys.executable, os.path.join(HERE, "make_case.py"), name, cases[name],
                        "--seed", str(seed)], check=True)

    # one sample changed in the middle of the expected stream
    cases["corrupted"] = os.path.join(args.out, "case_corrupted")
    shutil.copytree(cases["shapes"], cases["corrupted"], dirs_exist_ok=True)
    path = os.path.join(cases["corrupted"], "expected.hex")
    with open(path) as handle:
        lines = handle.read().split()
    middle = len(lines) // 2
    lines[middle] = lines[middle][:-1] + ("0" if lines[middle][-1] != "0" else "1")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")

    binaries = {}
    for _, key, _, _, _ in RUNS:
        if key not in binaries:
            binaries[key] = build(args.out, *key)

    failures = 0
    print(f"{'run':18} {'LINES':>5} {'delay':>5} {'result':>8} {'cycles/CTB':>10}")
    for name, key, case, plusargs, must_pass in RUNS:
        result = subprocess.run([binaries[key], f"+case={cases[case]}"] + plusargs,
                                capture_output=True, text=True, timeout=120)
        passed = "TEST PASS" in result.stdout
        failed = "TEST FAIL" in result.stdout
        figure = re.search(r"cycles per CTB ([0-9.]+)", result.stdout)
        cycles = float(figure.group(1)) if figure else None
        good = (passed and not failed) if must_pass else (failed and not passed)
        if name == "throughput" and (cycles is None or cycles > THROUGHPUT_LIMIT):
            good = False
        if not good:
            failures += 1
            print(result.stdout[-2000:])
        verdict = ("pass" if passed else "fail") + ("" if good else " (!)")
        shown = f"{cycles:.1f}" if cycles is not None else "-"
        print(f"{name:18} {key[0]:>5} {key[1]:>5} {verdict:>8} {shown:>10}")

    if failures:
        print(f"UNIT FAIL: {failures} runs")
        return 1
    print("UNIT PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
