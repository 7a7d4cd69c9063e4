#!/usr/bin/env python3
"""Write the scan-chain view of a revision, traced in its routed DEF."""

import argparse
import os
import re
import sys

from check_spares import CheckError, read_map

CHAINS = 16
SCAN_ENABLE = "scan_en"
CLOCK = "clk"
SCAN_FLOP = "SDFH"
SPARE_PREFIX = "spare_"
TIE_CELLS = ("TIELO", "TIEHI")
# single-input cells that a scan link may pass, from A to Y
LINK_CELLS = ("BUF", "HB", "INV", "CKINV")
INVERTING = ("INV", "CKINV")
SHOWN = 5
CONNECTION = r"\.(\w+)\s*\(\s*(\\\S+\s|[^(){}\s]*)\s*\)"
BUS_CONNECTION = r"\.(\w+)\s*\(\s*\{([^(){}]*)\}\s*\)"


class TraceError(Exception):
    pass


def plain(name):
    return name.replace("\\", "").strip()


class Netlist:
    """Cells as {name: (master, {pin: net})} and ports as {name: net}."""

    def __init__(self, design, cells, ports, aliases=()):
        self.design = design
        self.cells = cells
        self.ports = ports
        self.followers = {}
        for master, pins in cells.values():
            if master.startswith(LINK_CELLS) and pins.get("A") and pins.get("Y"):
                self.followers.setdefault(pins["A"], []).append((pins["Y"], master.startswith(INVERTING)))
        for left, right in aliases:
            self.followers.setdefault(right, []).append((left, False))

    def port_net(self, port):
        if port not in self.ports:
            raise TraceError(f"no port {port}")
        if not self.ports[port]:
            raise TraceError(f"port {port} is not connected")
        return self.ports[port]

    def reach(self, net):
        """Parity of every net that a net drives through buffers and inverters."""
        parity = {net: 0}
        queue = [net]
        while queue:
            current = queue.pop()
            for follower, inverts in self.followers.get(current, []):
                value = parity[current] ^ inverts
                if follower not in parity:
                    parity[follower] = value
                    queue.append(follower)
                elif parity[follower] != value:
                    raise TraceError(f"net {follower} is reached from {net} both inverted and not")
        return parity


def read_def(path):
    """Design, connected cells and ports of a DEF. Unconnected cells such as fill are left out."""
    design = None
    masters = {}
    ports = {}
    connections = []
    section = None
    statement = []
    wiring = False
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.strip()
            if section is None:
                words = text.split()
                if not words:
                    continue
                if words[0] == "DESIGN" and len(words) >= 2:
                    design = words[1]
                elif words[0] in ("COMPONENTS", "PINS", "NETS"):
                    section = words[0]
                elif words[0] == "END" and words[1:] == ["DESIGN"]:
                    break
                elif words[0] in ("SPECIALNETS", "BLOCKAGES", "REGIONS", "GROUPS", "VIAS", "NONDEFAULTRULES",
                                  "PROPERTYDEFINITIONS", "FILLS", "STYLES", "SCANCHAINS"):
                    section = "skip " + words[0]
                continue
            if section.startswith("skip"):
                if text.startswith("END ") and text.split()[1] == section.split()[1]:
                    section = None
                continue
            if not statement and text.startswith("END ") and text.split()[1:] == [section]:
                section = None
                continue
            if section == "NETS":
                # a net's connections come before its first option, and its wiring is skipped
                if wiring:
                    wiring = not text.endswith(";")
                    continue
                if not statement and not text.startswith("-"):
                    raise TraceError(f"{path}:{number}: cannot read '{text[:80]}'")
                head, plus, _ = text.partition("+")
                head, semicolon, _ = head.partition(";")
                statement.append(head)
                if plus or semicolon:
                    connections.append((number, " ".join(statement)))
                    statement = []
                    wiring = not text.endswith(";")
                continue
            statement.append(text)
            if not text.endswith(";"):
                continue
            words = " ".join(statement).split()
            statement = []
            if len(words) < 3 or words[0] != "-":
                raise TraceError(f"{path}:{number}: cannot read '{' '.join(words)[:80]}'")
            if section == "COMPONENTS":
                if plain(words[1]) in masters:
                    raise TraceError(f"{path}:{number}: component {plain(words[1])} is placed twice")
                masters[plain(words[1])] = words[2]
            else:
                ports.setdefault(plain(words[1]), None)
    if design is None or not masters or not ports or not connections:
        raise TraceError(f"{path}: no design name, components, pins or nets")
    if section is not None or statement or wiring:
        raise TraceError(f"{path}: ends inside {section}")

    cells = {}
    for number, text in connections:
        words = text.split()
        if len(words) < 2 or words[0] != "-":
            raise TraceError(f"{path}:{number}: cannot read net '{text[:80]}'")
        net = plain(words[1])
        rest = words[2:]
        if len(rest) % 4:
            raise TraceError(f"{path}:{number}: cannot read the connections of net {net}")
        for index in range(0, len(rest), 4):
            opening, owner, pin, closing = rest[index:index + 4]
            if opening != "(" or closing != ")":
                raise TraceError(f"{path}:{number}: cannot read the connections of net {net}")
            owner, pin = plain(owner), plain(pin)
            if owner == "PIN":
                if pin not in ports:
                    raise TraceError(f"{path}:{number}: net {net} names port {pin}, which PINS lacks")
                ports[pin] = net
            elif owner in masters:
                pins = cells.setdefault(owner, (masters[owner], {}))[1]
                if pin in pins:
                    raise TraceError(f"{path}:{number}: pin {owner}/{pin} is on nets {pins[pin]} and {net}")
                pins[pin] = net
            else:
                raise TraceError(f"{path}:{number}: net {net} names instance {owner}, which COMPONENTS lacks")
    return Netlist(design, cells, ports)


def read_verilog(path):
    """Cells, ports and assignments of a flat structural netlist."""
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"//[^\n]*", "", text)
    statements = text.split(";")
    header = re.match(r"\s*module\s+(\w+)\s*\(", statements[0]) if statements else None
    if not header:
        raise TraceError(f"{path}: no module header")
    design = header.group(1)
    cells = {}
    ports = {}
    aliases = []
    ended = False
    for statement in statements[1:]:
        body = statement.strip()
        if not body:
            continue
        if ended:
            raise TraceError(f"{path}: text after endmodule '{body[:80]}'")
        if body == "endmodule":
            ended = True
            continue
        if body.startswith("endmodule"):
            raise TraceError(f"{path}: more than one module")
        match = re.fullmatch(r"(input|output|inout|wire)\b\s*(?:\[(\d+):(\d+)\])?\s*(.+)", body, re.S)
        if match:
            kind, high, low, names = match.groups()
            if kind == "wire":
                continue
            for name in (plain(value) for value in names.split(",")):
                if high is None:
                    ports[name] = name
                else:
                    for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
                        ports[f"{name}[{bit}]"] = f"{name}[{bit}]"
            continue
        match = re.fullmatch(r"assign\s+(\\\S+|[\w\[\]]+)\s*=\s*(\\\S+|[\w\[\]']+)", body)
        if match:
            aliases.append((plain(match.group(1)), plain(match.group(2))))
            continue
        match = re.fullmatch(r"(\w+)\s+(\\\S+|\w+)\s*\((.*)\)", body, re.S)
        if not match:
            raise TraceError(f"{path}: cannot read '{body[:80]}'")
        master, name, connection_text = match.groups()
        connected = re.findall(CONNECTION, connection_text)

        # a bus pin takes a concatenation, most significant bit first
        for pin, bits in re.findall(BUS_CONNECTION, connection_text):
            nets = bits.split(",")
            connected += [(f"{pin}[{len(nets) - 1 - index}]", net) for index, net in enumerate(nets)]
        pins = {}
        for pin, net in connected:
            if pin in pins:
                raise TraceError(f"{path}: pin {plain(name)}/{pin} is connected twice")
            if net.strip():
                pins[pin] = plain(net)
        left = re.sub(BUS_CONNECTION, "", re.sub(CONNECTION, "", connection_text))
        if left.replace(",", "").strip():
            raise TraceError(f"{path}: cannot read the connections of {plain(name)}")
        if plain(name) in cells:
            raise TraceError(f"{path}: instance {plain(name)} is declared twice")
        cells[plain(name)] = (master, pins)
    if not ended or not cells:
        raise TraceError(f"{path}: no complete module with cells")
    return Netlist(design, cells, ports, aliases)


def trace_chains(netlist):
    """Chains as [(scan_in, scan_out, [(flop, parity at SI)], parity from last flop to scan_out)]."""
    scan_flops = set()
    targets = {}
    for name, (master, pins) in netlist.cells.items():
        if master.startswith("SDF") and not master.startswith(SCAN_FLOP):
            raise TraceError(f"scan flop {name} is a {master}, not a rising-edge {SCAN_FLOP}")
        if master.startswith(SCAN_FLOP):
            scan_flops.add(name)
            if pins.get("SI"):
                targets.setdefault(pins["SI"], []).append(name)
    outputs = {}
    for chain in range(CHAINS):
        outputs.setdefault(netlist.port_net(f"scan_out[{chain}]"), []).append(f"scan_out[{chain}]")

    owner = {}
    chains = []
    for chain in range(CHAINS):
        scan_in, scan_out = f"scan_in[{chain}]", f"scan_out[{chain}]"
        net = netlist.port_net(scan_in)
        parity = 0
        flops = []
        while True:
            where = f"flop {len(flops) - 1} ({flops[-1][0]})" if flops else scan_in
            reached = netlist.reach(net)
            found = [(name, link) for link_net, link in reached.items() for name in targets.get(link_net, [])]
            found += [(port, link) for link_net, link in reached.items() for port in outputs.get(link_net, [])]
            if not found:
                raise TraceError(f"chain {chain}: {where} reaches no scan input and no scan output")
            if len(found) > 1:
                names = ", ".join(name for name, _ in found[:SHOWN])
                raise TraceError(f"chain {chain}: {where} reaches {len(found)} scan inputs or outputs: {names}")
            name, link = found[0]
            if name.startswith("scan_out["):
                if name != scan_out:
                    raise TraceError(f"chain {chain}: {where} reaches {name}, not {scan_out}")
                break
            if name in owner:
                raise TraceError(f"chain {chain}: {where} reaches {name} again, which is in chain {owner[name]}")
            owner[name] = chain
            parity ^= link
            flops.append((name, parity))
            net = netlist.cells[name][1].get("QN")
            if not net:
                raise TraceError(f"chain {chain}: flop {len(flops) - 1} ({name}) has no QN connection")
            parity ^= 1
        if not flops:
            raise TraceError(f"chain {chain}: {scan_in} reaches {scan_out} through no scan flop")
        chains.append((scan_in, scan_out, flops, 1 ^ link))

    missing = sorted(scan_flops - set(owner))
    if missing:
        raise TraceError(f"{len(missing)} scan flops are in no chain, first {', '.join(missing[:SHOWN])}")
    return chains


def check_scan_enable(netlist):
    """Every scan flop must see scan_en high in shift, through buffers and inverters alone."""
    reached = netlist.reach(netlist.port_net(SCAN_ENABLE))
    wrong = sorted(name for name, (master, pins) in netlist.cells.items()
                   if master.startswith(SCAN_FLOP) and reached.get(pins.get("SE")) != 0)
    if wrong:
        raise TraceError(f"{len(wrong)} scan flops do not take {SCAN_ENABLE} at their SE pin, "
                         f"first {', '.join(wrong[:SHOWN])}")


def check_clock(netlist):
    """Every scan flop must be clocked from clk through buffers and clock gates, without inversion."""
    source = {}
    for master, pins in netlist.cells.values():
        if master.startswith(LINK_CELLS) and pins.get("Y"):
            source[pins["Y"]] = (pins.get("A"), master.startswith(INVERTING))
        elif master.startswith("ICG") and pins.get("GCLK"):
            source[pins["GCLK"]] = (pins.get("CLK"), False)
    root = netlist.port_net(CLOCK)
    parity = {root: 0}

    def clock_parity(net):
        trail = []
        while net not in parity:
            if net is None or net not in source or len(trail) > len(source):
                return None
            trail.append(net)
            net = source[net][0]
        value = parity[net]
        for step in reversed(trail):
            value ^= source[step][1]
            parity[step] = value
        return value

    wrong = sorted(name for name, (master, pins) in netlist.cells.items()
                   if master.startswith(SCAN_FLOP) and clock_parity(pins.get("CLK")) != 0)
    if wrong:
        raise TraceError(f"{len(wrong)} scan flops are not clocked on the rising edge of {CLOCK}, "
                         f"first {', '.join(wrong[:SHOWN])}")


def shift_period_ns(paths):
    """Period of clk in the shift constraints, which give times in ps."""
    periods = []
    for path in paths:
        with open(path) as handle:
            for line in handle:
                if re.match(r"\s*create_clock\b", line) and re.search(rf"\[get_ports\s+\{{?{CLOCK}\}}?\]", line):
                    match = re.search(r"-period\s+([\d.]+)", line)
                    if not match:
                        raise TraceError(f"{path}: cannot read the period in '{line.strip()}'")
                    periods.append(float(match.group(1)) / 1000.0)
    if len(periods) != 1:
        raise TraceError(f"{' '.join(paths)}: {len(periods)} clocks on port {CLOCK}, not one")
    return periods[0]


def spare_count(chains):
    return sum(name.startswith(SPARE_PREFIX) for _, _, flops, _ in chains for name, _ in flops)


def used_spare_flops(netlist):
    """{spare flop: net} of every spare flop whose D a change took off the tie cells."""
    ties = {net for master, pins in netlist.cells.values() if master.startswith(TIE_CELLS)
            for pin, net in pins.items() if pin in ("L", "H")}
    return {name: pins["D"] for name, (master, pins) in netlist.cells.items()
            if name.startswith(SPARE_PREFIX) and master.startswith(SCAN_FLOP) and pins.get("D")
            and pins["D"] not in ties}


def check_map(used, map_path):
    """The used spare flops of the netlist against those that the change's map lists."""
    try:
        listed = {name for name, (_, master, *_) in read_map(map_path).items() if master.startswith(SCAN_FLOP)}
    except CheckError as error:
        raise TraceError(str(error)) from None
    unlisted = sorted(used.keys() - listed)
    if unlisted:
        raise TraceError(f"{map_path} leaves out spare flops with D off the tie: "
                         + ", ".join(f"{name} (D on {used[name]})" for name in unlisted[:SHOWN]))
    tied = sorted(listed - used.keys())
    if tied:
        raise TraceError(f"{map_path} lists spare flops with D on a tie: {', '.join(tied[:SHOWN])}")


def spare_mark(name, used):
    if name in used:
        return "used"
    return "yes" if name.startswith(SPARE_PREFIX) else "no"


def view_text(design, revision, period, chains, used):
    total = sum(len(flops) for _, _, flops, _ in chains)
    lines = [f"design {design}", f"revision {revision}", f"chains {len(chains)}", f"scan_flops {total}",
             f"spare_flops {spare_count(chains)} used {len(used)}", f"scan_enable {SCAN_ENABLE} 1",
             f"clock {CLOCK} rising", f"shift_period_ns {period:g}"]
    for chain, (scan_in, scan_out, flops, out_parity) in enumerate(chains):
        lines.append(f"chain {chain} {scan_in} {scan_out} {len(flops)} {out_parity}")
        for position, (name, parity) in enumerate(flops):
            lines.append(f"flop {chain} {position} {name} {parity} {spare_mark(name, used)}")
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True, help="routed DEF of the revision")
    parser.add_argument("--revision", required=True, help="name of the revision's view set")
    parser.add_argument("--sdc", nargs="+", required=True, help="shift-mode constraints")
    parser.add_argument("--map", help="map of the spares that a metal-only change took, which must list every spare "
                                      "flop found used")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    try:
        period = shift_period_ns(args.sdc)
        netlist = read_def(args.def_path)
        chains = trace_chains(netlist)
        check_scan_enable(netlist)
        check_clock(netlist)
        used = used_spare_flops(netlist)
        if args.map:
            check_map(used, args.map)
        text = view_text(netlist.design, args.revision, period, chains, used)
    except (TraceError, OSError, ValueError) as error:
        print(f"scan_chain_view: FAIL: {error}")
        if os.path.exists(args.out):
            os.remove(args.out)
        return 1
    with open(args.out + ".new", "w") as handle:
        handle.write(text)
    os.replace(args.out + ".new", args.out)
    lengths = [len(flops) for _, _, flops, _ in chains]
    print(f"scan_chain_view: {len(chains)} chains, {sum(lengths)} flops ({min(lengths)} to {max(lengths)} a chain), "
          f"{spare_count(chains)} spares, {len(used)} of them used, written to {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
