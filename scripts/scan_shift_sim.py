#!/usr/bin/env python3
"""Shift a known pattern through every scan chain of the netlist and compare what comes out."""
import argparse
import glob
import os
import random
import re
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CHAINS = 16
SIMULATE = os.path.join(ROOT, "tools", "simulate.sh")
MACRO_MODELS = ["tb/models/fakeram_256x128.sv", "tb/models/fakeram7_256x32.sv", "tb/models/fakeram_256x64.sv"]
PHYSICAL_CELLS = ("TAPCELL", "FILLER", "DECAP")


class CheckError(Exception):
    pass


def need(path):
    if not os.path.isfile(path):
        raise CheckError(f"no file {path}")
    return path


def plain(name):
    return name.replace("\\", "").strip()


def read_netlist(path):
    text = open(need(path)).read()
    body = text[text.find(");") + 2:]
    cells = {}
    for match in re.finditer(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", body, re.M | re.S):
        master, name, connections = match.groups()
        if master == "module":
            continue
        pins = {pin: plain(net) for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", connections) if net.strip()}
        cells[plain(name)] = (master, pins)
    aliases = [(plain(left), plain(right)) for left, right in re.findall(r"assign\s+(\S+)\s*=\s*(\S+)\s*;", body)]
    if not cells:
        raise CheckError(f"{path} holds no cell")
    return cells, aliases


def platform_dir():
    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    return os.environ.get("PLATFORM_DIR") or os.path.join(flow_home, "platforms/asap7")


def cell_models(cells, out_dir):
    """Kit models of the RVT cells, and generated ones for what they leave out."""
    kit_dir = os.path.join(platform_dir(), "verilog", "stdcell")
    kit_files = sorted(glob.glob(os.path.join(kit_dir, "asap7sc7p5t_*_RVT_*.v")))
    if not kit_files:
        raise CheckError(f"no cell models in {kit_dir}")
    ports = {}
    for path in kit_files:
        for match in re.finditer(r"^module\s+(\w+)\s*\(([^)]*)\)\s*;(.*?)^endmodule", open(path).read(), re.M | re.S):
            directions = {}
            for kind, names in re.findall(r"^\s*(input|output)\s+([^;]+);", match.group(3), re.M):
                for port in names.split(","):
                    directions[port.strip()] = kind
            ports[match.group(1)] = [(port.strip(), directions[port.strip()]) for port in match.group(2).split(",")]

    # the kit models only the RVT cells: an LVT or SLVT cell is its RVT twin, and a physical
    # cell without pins is an empty module
    connected = {master for master, pins in cells.values() if pins}
    text = []
    for master in sorted({master for master, _ in cells.values()}):
        twin = re.sub(r"_ASAP7_75t_(L|SL)$", "_ASAP7_75t_R", master)
        if master in ports or master.startswith("fakeram"):
            continue
        if twin in ports:
            names = [port for port, _ in ports[twin]]
            text.append(f"module {master} ({', '.join(names)});")
            text += [f"  {kind} {port};" for port, kind in ports[twin]]
            text.append(f"  {twin} threshold_twin ({', '.join(f'.{port}({port})' for port in names)});")
            text.append("endmodule")
        elif master.startswith(PHYSICAL_CELLS) and master not in connected:
            text += [f"module {master};", "endmodule"]
        else:
            raise CheckError(f"no simulation model for {master}")
    generated = os.path.join(out_dir, "cell_models.v")
    with open(generated, "w") as file:
        file.write("`timescale 1ns/10ps\n" + "\n".join(text) + "\n")
    return kit_files + [generated] + [need(os.path.join(ROOT, path)) for path in MACRO_MODELS]


def simulate(top, files, plusargs, out_dir):
    list_path = os.path.join(out_dir, "files.f")
    with open(list_path, "w") as file:
        file.write("\n".join(os.path.abspath(path) for path in files) + "\n")
    log_path = os.path.join(out_dir, "simulation.log")
    with open(log_path, "w") as log:
        status = subprocess.run([need(SIMULATE), top, list_path] + plusargs, cwd=ROOT, stdout=log,
                                stderr=subprocess.STDOUT).returncode
    if status != 0:
        raise CheckError(f"the simulation ended with status {status}, see {log_path}")
    return open(log_path).read().splitlines()


def read_chains(path):
    chains = {}
    for number, line in enumerate(open(need(path)), 1):
        fields = line.split()
        if len(fields) != 2 or not fields[0].isdigit():
            raise CheckError(f"{path}:{number}: cannot read '{line.strip()}'")
        chains.setdefault(int(fields[0]), []).append(plain(fields[1]))
    if sorted(chains) != list(range(CHAINS)):
        raise CheckError(f"{path} lists chains {sorted(chains)}, not 0 to {CHAINS - 1}")
    return chains


def buffer_followers(cells, aliases):
    followers = {}
    for name, (master, pins) in cells.items():
        if master.startswith(("BUF", "INV", "HB", "CKINV")) and "A" in pins and "Y" in pins:
            followers.setdefault(pins["A"], []).append((pins["Y"], master.startswith(("INV", "CKINV"))))
    for left, right in aliases:
        followers.setdefault(right, []).append((left, False))
    return followers


def closed_gates(cells, followers):
    """Clock gates whose test enable does not come from scan_en."""
    reached = {"scan_en"}
    queue = ["scan_en"]
    while queue:
        for follower, _ in followers.get(queue.pop(), []):
            if follower not in reached:
                reached.add(follower)
                queue.append(follower)
    return sorted(name for name, (master, pins) in cells.items()
                  if master.startswith("ICG") and pins.get("SE") not in reached)


def trace_links(followers, cells, chains):
    """Inverters on each chain's links, or the first link that the netlist lacks."""
    def reach(net, goal):
        queue = [(net, 0)]
        seen = {net}
        while queue:
            net, inversions = queue.pop()
            if net == goal:
                return inversions
            for follower, inverts in followers.get(net, []):
                if follower not in seen:
                    seen.add(follower)
                    queue.append((follower, inversions + inverts))
        return None

    traced = {}
    for chain, flops in chains.items():
        net = f"scan_in[{chain}]"
        total = 0
        broken = None
        for index, flop in enumerate(flops + [None]):
            if flop is None:
                goal, what = f"scan_out[{chain}]", f"flop {index - 1} to scan_out[{chain}]"
            elif flop not in cells or "SI" not in cells[flop][1] or "QN" not in cells[flop][1]:
                broken = f"flop {index} ({flop}) is missing or unconnected"
                break
            else:
                goal, what = cells[flop][1]["SI"], f"link into flop {index} ({flop})"
            inversions = reach(net, goal)
            if inversions is None:
                broken = f"no path for the {what}"
                break
            total += inversions
            if flop is not None:
                net = cells[flop][1]["QN"]
        traced[chain] = (total, broken)
    return traced


def shift_period_ns(sdc_path):
    match = re.search(r"create_clock\s.*-period\s+([\d.]+)", open(need(sdc_path)).read())
    if not match:
        raise CheckError(f"{sdc_path} creates no clock with a period")
    return float(match.group(1)) / 1000.0


def check(netlist, chains_path, sdc_path, out_dir):
    chains = read_chains(chains_path)
    period = shift_period_ns(sdc_path)
    cells, aliases = read_netlist(netlist)
    followers = buffer_followers(cells, aliases)
    traced = trace_links(followers, cells, chains)
    gates = closed_gates(cells, followers)
    files = cell_models(cells, out_dir) + [netlist, need(os.path.join(ROOT, "tests/scan/scan_shift_tb.sv"))]

    # pattern: a fixed start, then random bits, twice the longest chain and some more
    longest = max(len(flops) for flops in chains.values())
    cycles = 2 * longest + 32
    generator = random.Random(1)
    start = [0, 0, 1, 1, 0, 1, 0, 1, 1, 1, 1, 0, 0, 0, 0, 1]
    bits = {chain: start + [generator.getrandbits(1) for _ in range(cycles - len(start))] for chain in range(CHAINS)}
    pattern_path = os.path.join(out_dir, "pattern.hex")
    with open(pattern_path, "w") as file:
        for cycle in range(cycles):
            file.write("%04x\n" % sum(bits[chain][cycle] << chain for chain in range(CHAINS)))

    lines = simulate("scan_shift_tb", files, [f"+pattern={pattern_path}", f"+cycles={cycles}",
                                              f"+half_period_ns={period / 2}"], out_dir)
    observed = {}
    for line in lines:
        fields = line.split()
        if len(fields) == 3 and fields[0] == "shift" and len(fields[2]) == CHAINS:
            observed[int(fields[1])] = fields[2][::-1].lower()
    if sorted(observed) != list(range(cycles)) or "shift done" not in lines:
        raise CheckError(f"the simulation printed {len(observed)} of {cycles} shift cycles")

    # each stage inverts, and so does any inverter on a link
    failures = 0
    for chain in range(CHAINS):
        length = len(chains[chain])
        inversions, broken = traced[chain]
        parity = (length + inversions) % 2
        outputs = [observed[cycle][chain] for cycle in range(cycles)]
        unknown = [cycle for cycle in range(cycles) if outputs[cycle] not in "01"]

        # every flop starts unknown, so scan_out turns known just when the first bit of the pattern arrives
        known_from = unknown[-1] + 1 if unknown else 0
        wrong = sum(1 for cycle in range(length, cycles) if outputs[cycle] in "01"
                    and int(outputs[cycle]) != bits[chain][cycle - length] ^ parity)
        unknown_after = sum(1 for cycle in unknown if cycle >= length)
        faults = []
        if broken:
            faults.append(broken)
        if known_from >= cycles:
            faults.append("scan_out never known")
        else:
            if known_from != length:
                faults.append(f"scan_out known from cycle {known_from}, not {length}")
            if wrong or unknown_after:
                faults.append(f"{wrong} bits wrong and {unknown_after} unknown")
        failures += bool(faults)
        known = known_from if known_from < cycles else "never"
        print(f"chain {chain:2d}: {length:5d} flops, {'inverting' if parity else 'non-inverting':13s} "
              f"known from cycle {known:>5}, {cycles - length:5d} bits compared, {wrong} wrong: "
              f"{'FAIL ' + '; '.join(faults) if faults else 'pass'}")

    if gates:
        print(f"note: {len(gates)} clock gates take their test enable from elsewhere than scan_en, such as {gates[0]}")
    flops = sum(len(flops) for flops in chains.values())
    print(f"scan shift: {CHAINS} chains, {flops} flops, {cycles} cycles of {period:g} ns, "
          f"{CHAINS - failures} pass, {failures} fail")
    return failures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--results", default="build/saddleback")
    parser.add_argument("--placed", action="store_true", help="take placed.v in place of final.v")
    parser.add_argument("--netlist", help="any other netlist")
    parser.add_argument("--chains", help="default: scan_chains.txt in the results folder")
    parser.add_argument("--sdc", default="constraints/shift.sdc")
    parser.add_argument("--out", default="build/ownchecks/scan")
    args = parser.parse_args()
    os.chdir(ROOT)
    netlist = args.netlist or os.path.join(args.results, "placed.v" if args.placed else "final.v")
    started = time.time()
    try:
        os.makedirs(args.out, exist_ok=True)
        failures = check(netlist, args.chains or os.path.join(args.results, "scan_chains.txt"), args.sdc, args.out)
    except (CheckError, OSError, KeyError, ValueError) as error:
        print(f"scan_shift_sim: {error}")
        print("scan_shift_sim: FAIL")
        return 1
    print(f"scan_shift_sim: {'FAIL' if failures else 'pass'} ({netlist}, {time.time() - started:.0f} s)")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
