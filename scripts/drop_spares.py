#!/usr/bin/env python3
"""Copy a flat netlist without its spare cells, each spare flop bypassed in its scan chain."""
import argparse
import re
import sys

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);\s*$", re.M | re.S)
CONNECTION = re.compile(r"\.(\w+)\(([^()]*)\)")
OUTPUT_PINS = {"Y", "QN", "Q", "L", "H", "GCLK", "CON", "SN"}
PASS_CELLS = ("BUF", "HB", "INV")


def plain(name):
    return name.replace("\\", "").strip()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("out")
    parser.add_argument("--prefix", default="spare_")
    args = parser.parse_args()

    text = open(args.netlist).read()
    instances = {}
    for match in INSTANCE.finditer(text):
        master, name, connections = match.groups()
        if master in ("module", "assign"):
            continue
        pins = {pin: plain(net) for pin, net in CONNECTION.findall(connections) if net.strip()}
        instances[plain(name)] = (master, pins, match.span())
    if not instances:
        sys.exit(f"drop_spares.py: no cell in {args.netlist}")
    loads = {}
    for name, (master, pins, _) in instances.items():
        for pin, net in pins.items():
            if pin not in OUTPUT_PINS:
                loads.setdefault(net, []).append((name, pin))
    port_bits = set()
    for match in re.finditer(r"assign\s+(\S+)\s*=\s*(\S+)\s*;", text):
        port_bits.add(plain(match.group(2)))
    outputs = set(re.findall(r"\boutput\s+(?:\[[^\]]+\]\s*)?(\w+)\s*;", text))

    spares = {name for name in instances if name.startswith(args.prefix)}
    errors = []

    def reaches_output(net):
        return net.split("[")[0] in outputs or net in port_bits

    # The copy stands for the original in functional mode only if nothing but spares, scan inputs
    # and the chains' output ports reads a spare.
    for name in sorted(spares):
        master, pins, _ = instances[name]
        for pin, net in pins.items():
            if pin not in OUTPUT_PINS:
                continue
            pending = [net]
            seen = set()
            while pending:
                current = pending.pop()
                if current in seen:
                    continue
                seen.add(current)
                if reaches_output(current) and not current.startswith("scan_out"):
                    errors.append(f"{name}/{pin} reaches the output {current}")
                for load, load_pin in loads.get(current, []):
                    load_master = instances[load][0]
                    if load in spares:
                        if pin != "L" and load_pin != "SI":
                            errors.append(f"{name}/{pin} drives the spare {load}/{load_pin}")
                        continue
                    if pin == "L":
                        errors.append(f"tie {name} drives {load}/{load_pin}")
                    elif master.startswith("SDF") and load_pin == "SI":
                        continue
                    elif master.startswith("SDF") and load_master.startswith(PASS_CELLS):
                        out = instances[load][1].get("Y")
                        if out:
                            pending.append(out)
                    else:
                        errors.append(f"{name}/{pin} is read by {load}/{load_pin} ({load_master})")
    if errors:
        for error in errors[:20]:
            print(f"FAIL {error}")
        sys.exit(f"drop_spares.py: {len(errors)} reads of spare cells by functional logic in {args.netlist}")

    # each bypassed flop's output net takes the net on its scan input
    renamed = {}
    for name in spares:
        master, pins, _ = instances[name]
        if master.startswith("SDF") and "QN" in pins:
            if "SI" not in pins:
                sys.exit(f"drop_spares.py: spare flop {name} has no scan input")
            renamed[pins["QN"]] = pins["SI"]

    def resolve(net):
        while net in renamed:
            net = renamed[net]
        return net

    spelled = {}
    for match in CONNECTION.finditer(text):
        spelled.setdefault(plain(match.group(2)), match.group(2).strip())

    def rename(match):
        net = plain(match.group(2))
        if net in renamed:
            target = resolve(net)
            return f".{match.group(1)}({spelled.get(target, target)})"
        return match.group(0)

    pieces = []
    position = 0
    for name, (master, pins, (start, end)) in sorted(instances.items(), key=lambda item: item[1][2][0]):
        pieces.append(text[position:start])
        if name not in spares:
            pieces.append(CONNECTION.sub(rename, text[start:end]))
        position = end
    pieces.append(text[position:])
    out = "".join(pieces)
    for net in renamed:
        if net in port_bits:
            sys.exit(f"drop_spares.py: the spare output net {net} is assigned to a port")

    with open(args.out, "w") as handle:
        handle.write(out)
    flops = sum(1 for name in spares if instances[name][0].startswith("SDF"))
    print(f"drop_spares.py: {len(spares)} spare cells left out, {flops} of them flops bypassed in their chains")


if __name__ == "__main__":
    main()
