#!/usr/bin/env python3
import argparse
import re
import sys


class ReadError(Exception):
    pass


def read_lef_pins(paths):
    """{macro: {pin: direction}} from the LEF views."""
    macros = {}
    for path in paths:
        macro = pin = None
        with open(path) as lef:
            for number, line in enumerate(lef, 1):
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO" and len(words) == 2:
                    macro = macros.setdefault(words[1], {})
                elif words[0] == "PIN" and macro is not None and len(words) == 2:
                    pin = words[1]
                elif words[0] == "DIRECTION" and pin is not None:
                    if len(words) < 2:
                        raise ReadError(f"{path}:{number}: DIRECTION without a value")
                    macro[pin] = words[1].rstrip(";")
                elif words[0] == "END" and len(words) == 2 and words[1] == pin:
                    pin = None
    if not macros:
        raise ReadError(f"no MACRO in {' '.join(paths)}")
    return macros


def statements(lines, path, section):
    """The statements of one DEF section, each with its first line number. Only the part of a
    statement ahead of its first '+' is kept whole; the rest is skipped up to the closing ';'."""
    text, first, in_tail = [], 0, False
    for number, line in lines:
        stripped = line.strip()
        if stripped.startswith("END ") and not text:
            if stripped != f"END {section}":
                raise ReadError(f"{path}:{number}: {stripped} inside {section}")
            return
        if not text:
            if not stripped.startswith("- "):
                raise ReadError(f"{path}:{number}: cannot read {stripped[:60]!r} in {section}")
            first = number
            in_tail = False
        if not in_tail or section != "NETS":
            head = stripped
            if section == "NETS" and " + " in f" {stripped} ":
                head = f" {stripped} ".split(" + ", 1)[0].strip()
                in_tail = True
            text.append(head)
        if stripped.endswith(";"):
            yield first, " ".join(text).rstrip(";").strip()
            text = []
    raise ReadError(f"{path}: {section} has no END line")


def read_def(path):
    components, ports, nets = {}, {}, {}
    found = set()
    with open(path) as handle:
        lines = enumerate(handle, 1)
        for number, line in lines:
            words = line.split()
            if not words or words[0] not in ("COMPONENTS", "PINS", "NETS"):
                continue
            section = words[0]
            found.add(section)
            for first, statement in statements(lines, path, section):
                words = statement.split()
                if section == "COMPONENTS":
                    if len(words) < 3:
                        raise ReadError(f"{path}:{first}: cannot read component {statement[:60]!r}")
                    place = None
                    for index, word in enumerate(words):
                        if word in ("PLACED", "FIXED", "COVER", "FIRM"):
                            place = words[index + 1:index + 6]
                            if len(place) < 5 or place[0] != "(" or place[3] != ")":
                                raise ReadError(f"{path}:{first}: cannot read the place of {words[1]}")
                            place = f"{place[1]} {place[2]} {place[4]}"
                    components[words[1]] = (words[2], place or "unplaced")
                elif section == "PINS":
                    if "NET" not in words[:-1]:
                        raise ReadError(f"{path}:{first}: pin {words[1]} names no net")
                    ports[words[1]] = words[words.index("NET") + 1]
                else:
                    body = words[2:]
                    if len(body) % 4:
                        raise ReadError(f"{path}:{first}: cannot read the connections of net {words[1]}")
                    pins = []
                    for index in range(0, len(body), 4):
                        opening, instance, pin, closing = body[index:index + 4]
                        if opening != "(" or closing != ")":
                            raise ReadError(f"{path}:{first}: cannot read the connections of net {words[1]}")
                        pins.append((instance, pin))
                    nets[words[1]] = pins
    missing = {"COMPONENTS", "PINS", "NETS"} - found
    if missing:
        raise ReadError(f"{path} has no {' or '.join(sorted(missing))} section")
    return components, ports, nets


def clock_network(path, design, lef, clocks, carriers):
    """({cell: master and place}, {net: its connections}, sink count) from each clock port down."""
    components, ports, nets = design
    pin_nets = {}
    for net, pins in nets.items():
        for instance, pin in pins:
            pin_nets.setdefault(instance, {})[pin] = net
    cells, network, sinks = {}, {}, 0
    waiting = []
    for clock in clocks:
        if clock not in ports:
            raise ReadError(f"{path} has no port {clock}")
        waiting.append(ports[clock])
    while waiting:
        net = waiting.pop()
        if net in network:
            continue
        if net not in nets:
            raise ReadError(f"{path} has no net {net} in NETS")
        network[net] = " ".join(sorted(f"{instance}/{pin}" for instance, pin in nets[net]))
        for instance, pin in nets[net]:
            if instance == "PIN":
                continue
            if instance not in components:
                raise ReadError(f"{path}: net {net} reaches {instance}, which is not a component")
            master, place = components[instance]
            if master not in lef or pin not in lef[master]:
                raise ReadError(f"{path}: no LEF view gives the direction of {master}/{pin}")
            if lef[master][pin] == "OUTPUT":
                continue
            if carriers.match(master):
                cells[instance] = f"{master} at {place}"
                for other, direction in lef[master].items():
                    if direction == "OUTPUT" and other in pin_nets.get(instance, {}):
                        waiting.append(pin_nets[instance][other])
            else:
                sinks += 1
    if not cells:
        raise ReadError(f"{path}: no clock buffer or gate hangs on {' '.join(clocks)}")
    return cells, network, sinks


def differences(kind, base, eco):
    found = []
    for name in sorted(base.keys() | eco.keys()):
        if name not in eco:
            found.append(f"{kind} {name}: only in the base ({base[name]})")
        elif name not in base:
            found.append(f"{kind} {name}: only in the ECO ({eco[name]})")
        elif base[name] != eco[name]:
            found.append(f"{kind} {name}: was {base[name]}, is {eco[name]}")
    return found


def main():
    parser = argparse.ArgumentParser(description="Compare the clock tree of two routed DEFs.")
    parser.add_argument("base", help="DEF of the base")
    parser.add_argument("eco", help="DEF of the ECO")
    parser.add_argument("--lef", nargs="+", required=True, help="LEF views that give the pin directions")
    parser.add_argument("--clock", action="append", required=True, help="clock port")
    parser.add_argument("--carriers", default="BUF|INV|ICG", help="masters that pass the clock on")
    parser.add_argument("--show", type=int, default=20, help="differences printed")
    args = parser.parse_args()

    try:
        lef = read_lef_pins(args.lef)
        carriers = re.compile(f"^({args.carriers})")
        trees = [clock_network(path, read_def(path), lef, args.clock, carriers) for path in (args.base, args.eco)]
    except (OSError, ReadError) as error:
        print(f"error: {error}")
        return 2

    (base_cells, base_nets, base_sinks), (eco_cells, eco_nets, eco_sinks) = trees
    found = differences("cell", base_cells, eco_cells) + differences("net", base_nets, eco_nets)
    if eco_sinks != base_sinks:
        found.append(f"sinks: {base_sinks} in the base, {eco_sinks} in the ECO")
    for line in found[:args.show]:
        print(line)
    if found:
        print(f"clock tree differs in {len(found)} place" + "s" * (len(found) > 1))
        return 1
    print(f"clock tree matches: {len(base_cells)} buffers and gates, {len(base_nets)} nets, {base_sinks} clock pins")
    return 0


if __name__ == "__main__":
    sys.exit(main())
