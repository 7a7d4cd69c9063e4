#!/usr/bin/env python3
"""Start the netlist from X, reset it, run a few decoder blocks and hold every control output known."""
import argparse
import os
import re
import sys
import time

from scan_shift_sim import ROOT, CheckError, cell_models, need, read_netlist, simulate

CONTROL_OUTPUTS = ["dec_ready", "sao_valid", "spill_valid", "fill_ready", "s_axi_awready", "s_axi_wready",
                   "s_axi_bvalid", "s_axi_arready", "s_axi_rvalid"]
RESET_CYCLES = 16

# the port flops take the raw resets at once, and the registered resets reach every other flop
# within three edges of their own clock, so six core cycles cover the AXI domain too
RESET_ACTS = 6


def read_meta(case):
    values = []
    for number, line in enumerate(open(need(os.path.join(case, "meta.hex"))), 1):
        if not re.fullmatch(r"[0-9a-fA-F]+", line.strip()):
            raise CheckError(f"{case}/meta.hex:{number}: cannot read '{line.strip()}'")
        values.append(int(line, 16))
    if len(values) != 4:
        raise CheckError(f"{case}/meta.hex has {len(values)} lines, not 4")
    return values[0], values[1]


def clock_period_ns(sdc_path):
    match = re.search(r"create_clock\s+-name\s+clk\s.*-period\s+([\d.]+)", open(need(sdc_path)).read())
    if not match:
        raise CheckError(f"{sdc_path} creates no clk with a period")
    return float(match.group(1)) / 1000.0


def check(netlist, case, sdc_path, out_dir):
    blocks, outputs = read_meta(case)
    period = clock_period_ns(sdc_path)
    cells, _ = read_netlist(netlist)
    files = cell_models(cells, out_dir) + [netlist, need(os.path.join(ROOT, "tests/xprop/xprop_tb.sv"))]
    run_cycles = RESET_CYCLES + 4 * blocks + 4000
    lines = simulate("xprop_tb", files, [f"+stream={need(os.path.join(case, 'stream.hex'))}",
                                         f"+expected={need(os.path.join(case, 'expected.hex'))}",
                                         f"+blocks={blocks}", f"+outputs={outputs}",
                                         f"+reset_cycles={RESET_CYCLES}", f"+run_cycles={run_cycles}",
                                         f"+half_period_ns={period / 2}"], out_dir)
    if "xprop done" not in lines:
        raise CheckError("the simulation did not reach its end")

    samples = []
    transfers = {"ok": 0, "differs": 0, "unknown": 0}
    counts = {"accepted": 0, "delivered": 0}
    identity = "none"
    for line in lines:
        fields = line.split()
        if len(fields) == 3 and fields[0] == "control" and len(fields[2]) == len(CONTROL_OUTPUTS):
            samples.append((int(fields[1]), fields[2].lower()))
        elif len(fields) == 3 and fields[0] == "sao" and fields[2] in transfers:
            transfers[fields[2]] += 1
        elif len(fields) == 2 and fields[0] == "identity":
            identity = fields[1]
        elif len(fields) == 2 and fields[0] in counts:
            counts[fields[0]] = int(fields[1])
    if not samples:
        raise CheckError("the simulation printed no control outputs")

    faults = []
    last = samples[-1][0]
    for index, name in enumerate(CONTROL_OUTPUTS):
        values = [(cycle, bits[index]) for cycle, bits in samples]
        unknown = [cycle for cycle, value in values if value not in "01" and cycle >= RESET_ACTS]
        known_from = next((str(cycle) for cycle, value in values if value in "01"), "never")
        highs = sum(1 for cycle, value in values if value == "1")
        verdict = f"FAIL unknown in {len(unknown)} cycles from cycle {unknown[0]}" if unknown else "pass"
        print(f"{name:14s} known from cycle {known_from}, high in {highs:4d} of {len(values)} cycles: {verdict}")
        if unknown:
            faults.append(name)

    print(f"traffic: ID register read {identity}, {counts['accepted']} of {blocks} decoder blocks accepted, "
          f"{counts['delivered']} of {outputs} SAO blocks out, "
          f"{transfers['ok']} as expected, {transfers['differs']} different, {transfers['unknown']} with unknown bits")
    if counts["accepted"] < blocks or counts["delivered"] == 0:
        faults.append("traffic")
        print("FAIL the decoder blocks did not pass through the block")
    print(f"four-state run: {last} cycles of {period:g} ns, reset for {RESET_CYCLES} cycles, "
          f"checked from cycle {RESET_ACTS}")
    return faults


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--results", default="build/saddleback")
    parser.add_argument("--placed", action="store_true", help="take placed.v in place of final.v")
    parser.add_argument("--netlist", help="any other netlist")
    parser.add_argument("--case", default="tests/cases/small")
    parser.add_argument("--sdc", default="constraints/func.sdc")
    parser.add_argument("--out", default="build/ownchecks/xprop")
    args = parser.parse_args()
    os.chdir(ROOT)
    netlist = args.netlist or os.path.join(args.results, "placed.v" if args.placed else "final.v")
    started = time.time()
    try:
        os.makedirs(args.out, exist_ok=True)
        faults = check(netlist, args.case, args.sdc, args.out)
    except (CheckError, OSError, KeyError, ValueError) as error:
        print(f"xprop_sim: {error}")
        print("xprop_sim: FAIL")
        return 1
    print(f"xprop_sim: {'FAIL' if faults else 'pass'} ({netlist}, {time.time() - started:.0f} s)")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
