#!/usr/bin/env python3
"""Copy a flat netlist without its unused spare cells, each dropped spare flop bypassed in its scan chain.
The spares that a metal-only change took are kept, and each used flop takes the name of its register."""
import argparse
import re
import sys

from check_spares import CheckError, read_map

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);\s*$", re.M | re.S)
CONNECTION = re.compile(r"\.(\w+)\(([^()]*)\)")
OUTPUT_PINS = {"Y", "QN", "Q", "L", "H", "GCLK", "CON", "SN"}
PASS_CELLS = ("BUF", "HB", "INV")
REGISTER_CELLS = ("DFF", "SDF")


def plain(name):
    return name.replace("\\", "").strip()


def register_names(path, roles):
    """{spare: instance name as spelled in the synthesized netlist} of the register of each role."""
    registers = {}
    for match in INSTANCE.finditer(open(path).read()):
        master, name, _ = match.groups()
        if master.startswith(REGISTER_CELLS):
            registers.setdefault(plain(name).split("$_")[0], []).append(name)
    found = {}
    for spare, role in sorted(roles.items()):
        names = registers.get(role, [])
        if len(names) != 1:
            sys.exit(f"drop_spares.py: {path} has {len(names)} registers for the role {role} of {spare}, not one")
        found[spare] = names[0]
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("out")
    parser.add_argument("--prefix", default="spare_")
    parser.add_argument("--map", help="map of the spares that a metal-only change took, which are kept")
    parser.add_argument("--synth", help="synthesized netlist of the changed RTL, which names the register of "
                                        "each used spare flop")
    args = parser.parse_args()

    text = open(args.netlist).read()
    instances = {}
    for match in INSTANCE.finditer(text):
        master, name, connections = match.groups()
        if master in ("module", "assign"):
            continue
        pins = {pin: plain(net) for pin, net in CONNECTION.findall(connections) if net.strip()}
        instances[plain(name)] = (master, pins, match.span(), match.span(2))
    if not instances:
        sys.exit(f"drop_spares.py: no cell in {args.netlist}")
    loads = {}
    drivers = {}
    for name, (master, pins, *_) in instances.items():
        for pin, net in pins.items():
            if pin not in OUTPUT_PINS:
                loads.setdefault(net, []).append((name, pin))
            else:
                drivers[net] = name
    port_bits = set()
    for match in re.finditer(r"assign\s+(\S+)\s*=\s*(\S+)\s*;", text):
        port_bits.add(plain(match.group(2)))
    outputs = set(re.findall(r"\boutput\s+(?:\[[^\]]+\]\s*)?(\w+)\s*;", text))

    spares = {name for name in instances if name.startswith(args.prefix)}

    # used spares stay, with the ties that they still read
    kept = set()
    registers = {}
    if args.map:
        try:
            change = read_map(args.map)
        except CheckError as error:
            sys.exit(f"drop_spares.py: {error}")
        missing = sorted(change.keys() - spares)
        if missing:
            sys.exit(f"drop_spares.py: {args.map} lists {', '.join(missing[:5])}, not a spare of {args.netlist}")
        kept = set(change)
        ties = {name for name in spares if instances[name][0].startswith("TIE")}
        kept |= {drivers[net] for name in change for pin, net in instances[name][1].items()
                 if pin not in OUTPUT_PINS and drivers.get(net) in ties}
        roles = {name: change[name][0] for name in change if instances[name][0].startswith(REGISTER_CELLS)}
        if roles and not args.synth:
            sys.exit(f"drop_spares.py: {args.map} lists used spare flops, whose registers only --synth names")
        if roles:
            registers = register_names(args.synth, roles)
        taken = sorted(plain(name) for name in registers.values() if plain(name) in instances)
        if taken:
            sys.exit(f"drop_spares.py: {args.netlist} already has an instance named {taken[0]}")
    dropped = spares - kept
    errors = []

    def reaches_output(net):
        return net.split("[")[0] in outputs or net in port_bits

    # The copy stands for the original in functional mode only if nothing but dropped spares, scan
    # inputs and the chains' output ports reads a dropped spare.
    for name in sorted(dropped):
        master, pins, *_ = instances[name]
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
                    if load in dropped:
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
    for name in dropped:
        master, pins, *_ = instances[name]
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

    # a register's escaped name must end in white space before its pins
    pieces = []
    position = 0
    for name, (master, pins, (start, end), (name_start, name_end)) in sorted(instances.items(),
                                                                               key=lambda item: item[1][2][0]):
        pieces.append(text[position:start])
        if name in registers:
            pieces.append(text[start:name_start] + registers[name] + " ")
            start = name_end
        if name not in dropped:
            pieces.append(CONNECTION.sub(rename, text[start:end]))
        position = end
    pieces.append(text[position:])
    out = "".join(pieces)
    for net in renamed:
        if net in port_bits:
            sys.exit(f"drop_spares.py: the spare output net {net} is assigned to a port")

    with open(args.out, "w") as handle:
        handle.write(out)
    flops = sum(1 for name in dropped if instances[name][0].startswith("SDF"))
    print(f"drop_spares.py: {len(dropped)} spare cells left out, {flops} of them flops bypassed in their chains"
          + (f"; {len(kept)} used spares and ties kept, {len(registers)} flops named after their registers"
             if args.map else ""))
    for name, register in sorted(registers.items()):
        print(f"  {name} -> {plain(register)}")


if __name__ == "__main__":
    main()
