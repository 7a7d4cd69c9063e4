#!/usr/bin/env python3
"""Report the spare cells of each revision and hold them to the rules for metal-only changes."""
import argparse
import collections
import concurrent.futures
import contextlib
import glob
import io
import os
import re
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CELL_LEFS = [f"asap7sc7p5t_28_{vt}_1x_220121a.lef" for vt in ("R", "L", "SL")]
PHYSICAL_CELLS = ("TAPCELL", "FILLER", "DECAP")
SPARE_NAME = re.compile(r"spare_g(\d{3})_(?:(tie)|([a-z0-9]+)_(\d+))$")
SPARE_MASTERS = {
    "sdf": r"SDFHx1_", "axisdf": r"SDFHx1_", "nand2": r"NAND2x", "nor2": r"NOR2x", "inv": r"INVx",
    "buf": r"BUFx", "aoi21": r"AOI21x", "oai21": r"OAI21x", "ao22": r"AO22x", "xor2": r"XOR2x",
    "tie": r"TIELOx1_ASAP7_75t_R$",
}
FLOP_CLOCKS = {"sdf": "core", "axisdf": "axi"}
SCAN_PINS = ("CLK", "SE", "SI")
AXI_GATE = "u_axi_clock_gate/u_icg"
INVERTERS = ("INV", "CKINV")
CLOCK_CELLS = ("BUF", "ICG") + INVERTERS
LEAF_CELLS = ("BUF",) + INVERTERS
SCAN_LINK_CELLS = ("BUF", "HB") + INVERTERS
CHAINS = 16
TILE_UM = 10.0
MAP_NAME = "fix_map.txt"
MAP_HEADER = "role spare master x_um y_um pins".split()
REPEATER_ROLE = re.compile(r"(.+)_repeat\d+$")
COMPONENT = re.compile(r"\s*- (\S+) (\S+)(.*);\s*$", re.S)
PLACE = re.compile(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\w+)")


class CheckError(Exception):
    pass


def need(path):
    if not os.path.isfile(path):
        raise CheckError(f"no file {path}")
    return path


def plain(name):
    return name.replace("\\", "")


def read_lefs(lef_dir):
    """Size and pin directions of every standard cell and macro."""
    sizes = {}
    directions = {}
    paths = [need(os.path.join(lef_dir, file_name)) for file_name in CELL_LEFS]
    for path in paths + sorted(glob.glob(os.path.join(lef_dir, "fakeram*.lef"))):
        master = pin = None
        for number, line in enumerate(open(path), 1):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO" and len(words) == 2:
                master = words[1]
                directions[master] = {}
            elif master and words[0] == "SIZE":
                if len(words) < 4 or words[2] != "BY":
                    raise CheckError(f"{path}:{number}: cannot read the size of {master}")
                sizes[master] = (float(words[1]), float(words[3]))
            elif master and words[0] == "PIN" and len(words) == 2:
                pin = words[1]
            elif pin and words[0] == "DIRECTION" and len(words) >= 2:
                directions[master][pin] = words[1].rstrip(";")
            elif words[0] == "END" and len(words) == 2:
                if words[1] == pin:
                    pin = None
                elif words[1] == master:
                    master = None
    if not sizes:
        raise CheckError(f"no cell sizes in {lef_dir}")
    return sizes, directions


class Layout:
    """Components, ports and the connections of every net of one DEF."""

    def __init__(self, path, directions):
        self.path = path
        self.directions = directions
        self.components = {}
        self.physical = collections.Counter()
        self.ports = {}
        self.nets = {}
        self.dbu = None
        self.read(need(path))
        self.pins = collections.defaultdict(dict)
        self.port_nets = {}
        for net, members in self.nets.items():
            for instance, pin in members:
                if instance == "PIN":
                    self.port_nets[pin] = net
                else:
                    self.pins[instance][pin] = net
        self.drivers = {}

    def read(self, path):
        with open(path) as handle:
            lines = enumerate(handle, 1)
            for number, line in lines:
                words = line.split()
                if not words:
                    continue
                if words[0] == "UNITS" and words[1:3] == ["DISTANCE", "MICRONS"]:
                    self.dbu = int(words[3])
                elif words[0] == "COMPONENTS":
                    self.read_components(lines)
                elif words[0] == "PINS":
                    self.read_ports(lines)
                elif words[0] == "NETS":
                    self.read_nets(lines)
        if self.dbu is None:
            raise CheckError(f"{path} has no UNITS DISTANCE MICRONS")
        for section, found in (("COMPONENTS", self.components), ("PINS", self.ports), ("NETS", self.nets)):
            if not found:
                raise CheckError(f"{path} has no {section} or an empty one")

    def statements(self, lines, section):
        words, first = [], 0
        for number, line in lines:
            text = line.strip()
            if not words:
                if text == f"END {section}":
                    return
                if not text.startswith("- "):
                    raise CheckError(f"{self.path}:{number}: cannot read '{text[:80]}' in {section}")
                first = number
            words += text.split()
            if text.endswith(";"):
                yield first, words
                words = []
        raise CheckError(f"{self.path}: {section} has no END line")

    def read_components(self, lines):
        statement = ""
        for number, line in lines:
            if statement or not line.endswith(";\n"):
                if not statement and line.strip() == "END COMPONENTS":
                    return
                statement += line
                if not line.rstrip().endswith(";"):
                    continue
                line, statement = statement, ""
            match = COMPONENT.match(line)
            if not match:
                raise CheckError(f"{self.path}:{number}: cannot read component '{line.strip()[:80]}'")
            name, master, rest = match.groups()
            if master.startswith(PHYSICAL_CELLS):
                self.physical[master.split("_")[0]] += 1
                continue
            place = PLACE.search(rest)
            if place is None and re.search(r"\b(PLACED|FIXED|FIRM|COVER)\b", rest):
                raise CheckError(f"{self.path}:{number}: cannot read the place of {name}")
            if place:
                place = (place.group(1), int(place.group(2)), int(place.group(3)), place.group(4))
            self.components[plain(name)] = (master, place)
        raise CheckError(f"{self.path}: COMPONENTS has no END line")

    def read_ports(self, lines):
        for number, words in self.statements(lines, "PINS"):
            if "DIRECTION" not in words[:-1]:
                raise CheckError(f"{self.path}:{number}: pin {words[1]} has no direction")
            self.ports[plain(words[1])] = words[words.index("DIRECTION") + 1]

    def read_nets(self, lines):
        """Only the head of each net, up to its first '+', is read; the wiring is skipped."""
        name = None
        head = []
        for number, line in lines:
            if name is None and line.startswith("      NEW "):
                continue
            text = line.strip()
            if text.startswith("- "):
                if name is not None:
                    raise CheckError(f"{self.path}:{number}: net {name} has no end")
                words = text.split()
                name = plain(words[1])
                head = words[2:]
            elif text == "END NETS":
                if name is not None:
                    raise CheckError(f"{self.path}: net {name} has no end")
                return
            elif name is not None:
                head += text.split()
            else:
                continue
            ends = [index for index, word in enumerate(head) if word in ("+", ";")]
            if not ends and not text.endswith(";"):
                continue
            connections = head[:ends[0]] if ends else head
            if len(connections) % 4:
                raise CheckError(f"{self.path}:{number}: cannot read the connections of net {name}")
            members = []
            for index in range(0, len(connections), 4):
                opening, instance, pin, closing = connections[index:index + 4]
                if opening != "(" or closing != ")":
                    raise CheckError(f"{self.path}:{number}: cannot read the connections of net {name}")
                members.append((plain(instance), plain(pin)))
            self.nets[name] = members
            name = None
        raise CheckError(f"{self.path}: NETS has no END line")

    def master(self, instance):
        return self.components[instance][0]

    def direction(self, instance, pin):
        if instance == "PIN":
            port = self.ports.get(pin)
            if port is None:
                raise CheckError(f"{self.path}: a net reaches port {pin}, which PINS lacks")
            return "OUTPUT" if port == "INPUT" else "INPUT"
        if instance not in self.components:
            raise CheckError(f"{self.path}: a net reaches {instance}, which is not a component")
        master = self.master(instance)
        if pin not in self.directions.get(master, {}):
            raise CheckError(f"{self.path}: no LEF view gives the direction of {master}/{pin}")
        return self.directions[master][pin]

    def driver(self, net):
        if net not in self.drivers:
            found = [member for member in self.nets.get(net, []) if self.direction(*member) == "OUTPUT"]
            if len(found) > 1:
                raise CheckError(f"{self.path}: net {net} has {len(found)} drivers")
            self.drivers[net] = found[0] if found else None
        return self.drivers[net]

    def trace(self, net, through):
        """Walk back from a net through cells of the given kinds; return the first other driver,
        the cells passed and their inversions."""
        passed = []
        inversions = 0
        while True:
            driver = self.driver(net)
            if driver is None or driver[0] == "PIN":
                return driver, passed, inversions
            instance, _ = driver
            master = self.master(instance)
            if not master.startswith(through) or instance in passed:
                return driver, passed, inversions
            passed.append(instance)
            inversions += master.startswith(INVERTERS)
            net = self.pins[instance].get("CLK" if master.startswith("ICG") else "A")
            if net is None:
                return None, passed, inversions


def read_netlist(path):
    """Cells of a netlist that name a spare or a net of one, with their connections."""
    text = open(need(path)).read()
    header = re.search(r"^\s*module\s+\w+\s*\(.*?\);", text, re.M | re.S)
    if not header or not text.rstrip().endswith("endmodule"):
        raise CheckError(f"{path} is not a whole netlist")
    cells = {}
    aliases = []
    for statement in text[header.end():].split(";"):
        if "spare_" not in statement:
            continue
        statement = statement.strip()
        if statement.startswith(("wire ", "input ", "output ")):
            continue
        if statement.startswith("assign "):
            aliases.append(" ".join(statement.split()))
            continue
        match = re.fullmatch(r"(\w+)\s+(\\\S+|\w+)\s*\((.*)\)", statement, re.S)
        if not match:
            raise CheckError(f"{path}: cannot read '{' '.join(statement.split())[:80]}'")
        master, name, connections = match.groups()
        pins = {pin: plain(net.strip()) for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", connections)
                if net.strip()}
        cells[plain(name)] = (master, pins)
    return cells, aliases


def read_plan(path):
    plan = {}
    lines = open(need(path)).read().splitlines()
    header = "name master group type clock x_um y_um".split()
    if not lines or lines[0].split() != header:
        raise CheckError(f"{path}: the first line is not '{' '.join(header)}'")
    for number, line in enumerate(lines[1:], 2):
        fields = line.split()
        if not fields:
            continue
        if len(fields) != len(header) or not fields[2].lstrip("g").isdigit():
            raise CheckError(f"{path}:{number}: cannot read '{line.strip()}'")
        plan[fields[0]] = (fields[1], int(fields[2].lstrip("g")), fields[3], fields[4], float(fields[5]),
                           float(fields[6]))
    return plan


def read_map(path):
    """{spare: (role, master, x_um, y_um, {pin: net})} of the spares that a metal-only change took."""
    change = {}
    roles = {}
    lines = open(need(path)).read().splitlines()
    if not lines or lines[0].split() != MAP_HEADER:
        raise CheckError(f"{path}: the first line is not '{' '.join(MAP_HEADER)}'")
    for number, line in enumerate(lines[1:], 2):
        fields = line.split()
        if not fields:
            continue
        if len(fields) != len(MAP_HEADER):
            raise CheckError(f"{path}:{number}: cannot read '{line.strip()}'")
        role, spare, master, x, y, connections = fields
        pins = {}
        for connection in connections.split(","):
            pin, equals, net = connection.partition("=")
            if not equals or not pin or not net or pin in pins:
                raise CheckError(f"{path}:{number}: cannot read the connection '{connection}'")
            pins[pin] = plain(net)
        if spare in change:
            raise CheckError(f"{path}:{number}: {spare} is listed twice")
        if role in roles:
            raise CheckError(f"{path}:{number}: role {role} is listed twice, also on line {roles[role]}")
        roles[role] = number
        change[plain(spare)] = (role, master, float(x), float(y), pins)
    return change


def read_chains(path):
    chains = collections.defaultdict(list)
    for number, line in enumerate(open(need(path)), 1):
        fields = line.split()
        if len(fields) != 2 or not fields[0].isdigit():
            raise CheckError(f"{path}:{number}: cannot read '{line.strip()}'")
        chains[int(fields[0])].append(plain(fields[1]))
    if sorted(chains) != list(range(CHAINS)):
        raise CheckError(f"{path} lists chains {sorted(chains)}, not 0 to {CHAINS - 1}")
    return chains


def find_spares(layout, failures):
    """{name: (group, type)} of every component named as a spare."""
    spares = {}
    for name, (master, _) in layout.components.items():
        if not name.startswith("spare_"):
            continue
        match = SPARE_NAME.match(name)
        kind = match and (match.group(2) or match.group(3))
        if kind not in SPARE_MASTERS:
            failures.append(f"{name} does not follow the spare naming, spare_gNNN_TYPE_I or spare_gNNN_tie")
            continue
        if not re.match(SPARE_MASTERS[kind], master):
            failures.append(f"{name} is a {master}, which is not a {kind} spare")
        spares[name] = (int(match.group(1)), kind)
    return spares


def taken_pins(layout, name, group, kind):
    """Pins of a spare that a change took: data inputs off the group's tie, a gate output with a
    load, or a flop output read by more than the scan link to the next flop."""
    tie = (f"spare_g{group:03d}_tie", "L")
    pins = layout.pins.get(name, {})
    taken = []
    for pin, direction in sorted(layout.directions[layout.master(name)].items()):
        net = pins.get(pin)
        if direction == "INPUT" and not (kind in FLOP_CLOCKS and pin in SCAN_PINS):
            if net is None or layout.driver(net) != tie:
                taken.append(pin)
        elif direction == "OUTPUT" and net:
            loads = [member for member in layout.nets.get(net, []) if member != (name, pin)]
            if kind in FLOP_CLOCKS:
                loads = [(instance, load_pin) for instance, load_pin in loads
                         if instance != "PIN" and load_pin != "SI"
                         and not layout.master(instance).startswith(SCAN_LINK_CELLS)]
            if loads:
                taken.append(pin)
    return taken


def find_used(layout, spares):
    """{name: taken pins} of every spare that a change took."""
    used = {}
    for name, (group, kind) in spares.items():
        if kind != "tie":
            taken = taken_pins(layout, name, group, kind)
            if taken:
                used[name] = taken
    return used


def centre(layout, sizes, name):
    master, place = layout.components[name]
    if place is None:
        raise CheckError(f"{layout.path}: {name} is not placed")
    _, x, y, orientation = place
    width, height = sizes[master]
    if orientation in ("E", "W", "FE", "FW"):
        width, height = height, width
    return x / layout.dbu + width / 2, y / layout.dbu + height / 2


def nearest(point, targets):
    x, y = point
    return min(abs(x - target_x) + abs(y - target_y) for target_x, target_y in targets)


def farthest(tiles, targets):
    """Largest distance from any cell to its nearest target, and that cell. A tile's cells lie
    within its radius of its centre, which bounds their distances, so tiles are searched from the
    highest bound down, each against only the targets that can be nearest to one of its cells."""
    bounds = []
    for (x, y), radius, cells in tiles:
        distances = [abs(x - target_x) + abs(y - target_y) for target_x, target_y in targets]
        closest = min(distances)
        candidates = [target for target, distance in zip(targets, distances) if distance <= closest + 2 * radius]
        bounds.append((closest + radius, candidates, cells))
    bounds.sort(key=lambda entry: -entry[0])
    best, where = -1.0, None
    for bound, candidates, cells in bounds:
        if bound <= best:
            break
        for name, point in cells:
            distance = nearest(point, candidates)
            if distance > best:
                best, where = distance, (name, point)
    return best, where


def make_tiles(cells):
    grouped = collections.defaultdict(list)
    for name, (x, y) in cells:
        grouped[(int(x // TILE_UM), int(y // TILE_UM))].append((name, (x, y)))
    tiles = []
    for members in grouped.values():
        xs = [point[0] for _, point in members]
        ys = [point[1] for _, point in members]
        tile_centre = ((min(xs) + max(xs)) / 2, (min(ys) + max(ys)) / 2)
        radius = (max(xs) - min(xs)) / 2 + (max(ys) - min(ys)) / 2
        tiles.append((tile_centre, radius, members))
    return tiles


def report_spread(label, layout, sizes, spares, used=()):
    """Print the spread of the spares and return the reach of each type, {type: (spares, um)}. Used
    spares count as placed cells, and only the unused ones are reached."""
    cells = []
    area = spare_area = 0.0
    for name, (master, _) in layout.components.items():
        if master.startswith("fakeram"):
            continue
        if master not in sizes:
            raise CheckError(f"no LEF size for {master}")
        width, height = sizes[master]
        area += width * height
        if name in spares:
            spare_area += width * height
        if name not in spares or name in used:
            cells.append((name, centre(layout, sizes, name)))
    instances = len(cells) + len(spares) - len(used)
    groups = {group for group, _ in spares.values()}
    print(f"spares of {label} in {layout.path}: {len(groups)} groups, {len(spares):,} cells of {spare_area:,.1f} um2")
    left_out = ", ".join(f"{count:,} {kind}" for kind, count in sorted(layout.physical.items()))
    print(f"  {100.0 * len(spares) / instances:.2f}% of the {instances:,} standard-cell instances and "
          f"{100.0 * spare_area / area:.2f}% of their {area:,.1f} um2, as the DEF holds them, without macros and "
          f"without tap, fill and decap cells ({left_out or 'none'})")

    tiles = make_tiles(cells)
    by_kind = collections.defaultdict(list)
    for name, (_, kind) in spares.items():
        if name not in used:
            by_kind[kind].append(centre(layout, sizes, name))
    if used:
        print(f"  reach of the {len(spares) - len(used):,} unused spares, the {len(used)} used ones counted as "
              "placed cells")
    table = [("type", "unused" if used else "spares", "farthest cell (um)", "cell", "at (um)")]
    reach = {}
    for kind in SPARE_MASTERS:
        if kind not in by_kind:
            table.append((kind, "0", "-", "-", "-"))
            reach[kind] = (0, None)
            continue
        distance, (name, (x, y)) = farthest(tiles, by_kind[kind])
        table.append((kind, str(len(by_kind[kind])), f"{distance:.1f}", name, f"{x:.1f} {y:.1f}"))
        reach[kind] = (len(by_kind[kind]), distance)

    # the AXI spares serve the AXI registers, so their distance from those is given too
    axi_flops = []
    domains = {}
    for name, point in cells:
        net = layout.pins[name].get("CLK") if layout.master(name).startswith("SDF") else None
        if net and net not in domains:
            domains[net] = AXI_GATE in layout.trace(net, CLOCK_CELLS)[1]
        if net and domains[net]:
            axi_flops.append((name, point))
    if axi_flops and "axisdf" in by_kind:
        distance, (name, (x, y)) = farthest(make_tiles(axi_flops), by_kind["axisdf"])
        table.append(("axisdf", f"from {len(axi_flops)} AXI flops", f"{distance:.1f}", name, f"{x:.1f} {y:.1f}"))
        reach["axisdf from AXI flops"] = (len(by_kind["axisdf"]), distance)
    print_table(table)
    return reach


def print_table(table):
    widths = [max(len(row[column]) for row in table) for column in range(len(table[0]))]
    for row in table:
        print("  " + "  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())


def check_ties(layout, spares, failures, taken=()):
    """Ties of every spare but those that the change's map lists as taken."""
    for name, (group, kind) in sorted(spares.items()):
        if name in taken:
            continue
        master = layout.master(name)
        pins = layout.pins.get(name, {})
        tie = f"spare_g{group:03d}_tie"
        if kind == "tie":
            net = pins.get("L")
            if net is None:
                failures.append(f"{name} drives no net")
                continue
            if net != f"{name}_net":
                failures.append(f"{name} drives {net}, not {name}_net")
            for instance, pin in layout.nets[net]:
                if instance == name:
                    continue
                if instance == "PIN":
                    failures.append(f"{net} reaches the port {pin}")
                elif instance not in spares:
                    failures.append(f"{net} reaches {instance}/{pin}, which is not a spare")
                elif spares[instance][0] != group:
                    failures.append(f"{net} reaches {instance}/{pin} of another group")
                elif spares[instance][1] in FLOP_CLOCKS and pin in SCAN_PINS:
                    failures.append(f"{net} reaches {instance}/{pin}, which must not be tied")
            continue
        for pin, direction in sorted(layout.directions[master].items()):
            if direction == "OUTPUT" and kind not in FLOP_CLOCKS:
                net = pins.get(pin)
                loads = [member for member in layout.nets.get(net, []) if member != (name, pin)]
                if loads:
                    failures.append(f"{name} output {pin} drives {len(loads)} load" + "s" * (len(loads) > 1)
                                    + f", such as {describe_pin(loads[0])}")
            elif direction == "INPUT" and not (kind in FLOP_CLOCKS and pin in SCAN_PINS):
                net = pins.get(pin)
                driver = layout.driver(net) if net else None
                if driver != (tie, "L"):
                    failures.append(f"{name} input {pin} is driven by {describe_pin(driver)}, "
                                    f"not its group's tie {tie}")


def check_flops(layout, spares, chains, placed, failures):
    positions = {flop: (chain, index) for chain, flops in chains.items() for index, flop in enumerate(flops)}
    table = [("flop", "clock", "net", "leaf", "gates", "chain", "position", "verdict")]
    for name, (_, kind) in sorted(spares.items()):
        if kind not in FLOP_CLOCKS:
            continue
        pins = layout.pins.get(name, {})
        faults = []

        # clock leaf and gates up to the port
        net = pins.get("CLK")
        leaf = "-"
        gates = []
        if net is None:
            faults.append("CLK open")
        else:
            end, passed, _ = layout.trace(net, CLOCK_CELLS)
            gates = [cell for cell in passed if layout.master(cell).startswith("ICG")]
            first = layout.driver(net)
            leaf = describe_pin(first)
            if end != ("PIN", "clk"):
                faults.append(f"clock path stops at {describe_pin(end)}")
            elif not placed and (first[0] == "PIN" or not layout.master(first[0]).startswith(LEAF_CELLS)):
                faults.append(f"CLK hangs on {leaf}, not on a clock-tree leaf buffer")
            if FLOP_CLOCKS[kind] == "core" and gates:
                faults.append(f"core clock passes {', '.join(gates)}")
            if FLOP_CLOCKS[kind] == "axi" and gates != [AXI_GATE]:
                faults.append(f"AXI clock passes {', '.join(gates) or 'no gate'}, not {AXI_GATE} alone")

        # scan enable
        net = pins.get("SE")
        end, _, inversions = layout.trace(net, SCAN_LINK_CELLS) if net else (None, [], 0)
        if net is None or end != ("PIN", "scan_en") or inversions % 2:
            faults.append(f"SE on {net or 'no net'}, not on the scan_en tree")

        # chain position, confirmed by the links on both sides
        chain, index = positions.get(name, (None, None))
        if chain is None:
            faults.append("in no chain")
        else:
            flops = chains[chain]
            before = ("PIN", f"scan_in[{chain}]") if index == 0 else (flops[index - 1], "QN")
            found = layout.trace(pins["SI"], SCAN_LINK_CELLS)[0] if "SI" in pins else None
            if found != before:
                faults.append(f"SI comes from {describe_pin(found)}, not {describe_pin(before)}")
            if index + 1 < len(flops):
                following = layout.pins.get(flops[index + 1], {}).get("SI")
                what = f"{flops[index + 1]}/SI"
            else:
                following = layout.port_nets.get(f"scan_out[{chain}]")
                what = f"scan_out[{chain}]"
            found = layout.trace(following, SCAN_LINK_CELLS)[0] if following else None
            if found != (name, "QN"):
                faults.append(f"{what} comes from {describe_pin(found)}, not its QN")
        failures += [f"{name}: {fault}" for fault in faults]
        table.append((name, FLOP_CLOCKS[kind], pins.get("CLK", "-"), leaf, ", ".join(gates) or "none",
                      "-" if chain is None else str(chain),
                      "-" if chain is None else f"{index + 1} of {len(chains[chain])}",
                      "FAIL" if faults else "pass"))
    if len(table) > 1:
        print_table(table)
    return len(table) - 1


def check_plan(layout, spares, plan, failures):
    for name in sorted(plan.keys() - layout.components.keys()):
        failures.append(f"{name} is planned but not in the layout")
    for name in sorted(spares.keys() - plan.keys()):
        failures.append(f"{name} is in the layout but not planned")
    for name in sorted(plan.keys() & spares.keys()):
        master, group, kind, clock, x, y = plan[name]
        if master != layout.master(name):
            failures.append(f"{name} is a {layout.master(name)}, planned as {master}")
        if (group, kind) != spares[name] or clock != FLOP_CLOCKS.get(kind, "-"):
            failures.append(f"{name} is planned as group {group}, type {kind}, clock {clock}")
        place = layout.components[name][1]
        if place is None or place[0] != "FIXED":
            failures.append(f"{name} is {place[0] if place else 'not placed'}, not FIXED")
        elif (place[1], place[2]) != (round(x * layout.dbu), round(y * layout.dbu)):
            failures.append(f"{name} is at ({place[1] / layout.dbu:g}, {place[2] / layout.dbu:g}), "
                            f"planned at ({x:g}, {y:g})")


def check_map(layout, sizes, netlist, spares, used, change, failures):
    """Every used spare listed in the change's map, and every listed spare used as the map gives it:
    master, centre and each listed connection as the netlist has them, and no taken pin left out."""
    cells, _ = netlist
    roles = {role for role, *_ in change.values()}
    table = [("spare", "master", "role", "connections")]
    for name in sorted(used.keys() | change.keys()):
        if name not in change:
            failures.append(f"{name} is used ({', '.join(used[name])} connected) but not in the map")
            connections = " ".join(f"{pin}={layout.pins[name].get(pin, '-')}" for pin in used[name])
            table.append((name, layout.master(name), "-", connections))
            continue
        role, master, x, y, pins = change[name]
        if name not in spares:
            failures.append(f"the map gives {name} the role {role}, but the layout has no such spare")
            continue
        if name not in used:
            failures.append(f"the map gives {name} the role {role}, but the spare is not used")
        if master != layout.master(name):
            failures.append(f"the map lists {name} as {master}, the layout has {layout.master(name)}")
        found_x, found_y = centre(layout, sizes, name)
        if abs(found_x - x) > 0.001 or abs(found_y - y) > 0.001:
            failures.append(f"the map places {name} at ({x:g}, {y:g}), its centre is at "
                            f"({found_x:.3f}, {found_y:.3f})")
        netlist_pins = cells.get(name, (None, {}))[1]
        for pin, net in sorted(pins.items()):
            if netlist_pins.get(pin) != net:
                failures.append(f"the map puts {name}/{pin} on {net}, the netlist on "
                                f"{netlist_pins.get(pin, 'no net')}")
        left_out = [pin for pin in used.get(name, []) if pin not in pins]
        if left_out:
            failures.append(f"the map leaves out {', '.join(f'{name}/{pin}' for pin in left_out)}, which the "
                            "change connected")
        repeated = REPEATER_ROLE.match(role)
        if repeated and repeated.group(1) in roles:
            role += f" (repeats {repeated.group(1)})"
        table.append((name, master, role, " ".join(f"{pin}={net}" for pin, net in sorted(pins.items()))))
    if len(table) > 1:
        print(f"  used spares: {len(used)}, the map lists {len(change)}")
        print_table(table)


def check_netlist(layout, spares, netlist, failures):
    """Every spare, and every connection to a net of one, alike in the DEF and the netlist."""
    cells, aliases = netlist
    failures += [f"the netlist assigns a spare net: {alias}" for alias in aliases]
    for name in sorted(spares.keys() - cells.keys()):
        failures.append(f"{name} is missing from the netlist")
    for name in sorted(name for name in cells.keys() - layout.components.keys() if name.startswith("spare_")):
        failures.append(f"{name} is in the netlist but not in the DEF")
    for name, (master, pins) in sorted(cells.items()):
        if name not in layout.components:
            continue
        if master != layout.master(name):
            failures.append(f"{name} is a {master} in the netlist and a {layout.master(name)} in the DEF")
        layout_pins = layout.pins.get(name, {})
        if name in spares:
            compared = set(pins) | set(layout_pins)
        else:
            compared = {pin for pin, net in pins.items() if net.startswith("spare_")}
            compared |= {pin for pin, net in layout_pins.items() if net.startswith("spare_")}
        for pin in sorted(compared):
            if pins.get(pin) != layout_pins.get(pin):
                failures.append(f"{name}/{pin} is on {pins.get(pin, 'no net')} in the netlist and on "
                                f"{layout_pins.get(pin, 'no net')} in the DEF")
    for net, members in layout.nets.items():
        if not net.startswith("spare_"):
            continue
        for instance, pin in members:
            if instance != "PIN" and instance not in cells:
                failures.append(f"{instance}/{pin} is on {net} in the DEF but not in the netlist")


def spare_view(layout, spares, used=()):
    """Place and connections of every spare, and the members of the nets of the unused spare gates and
    ties and of the outputs of the used spares."""
    view = {}
    for name, component in layout.components.items():
        if not name.startswith("spare_"):
            continue
        pins = dict(layout.pins.get(name, {}))
        nets = {}
        if name in used:
            outputs = [pin for pin, direction in layout.directions[component[0]].items() if direction == "OUTPUT"]
            nets = {pins[pin]: sorted(layout.nets[pins[pin]]) for pin in outputs if pin in pins}
        elif spares.get(name, (None, None))[1] not in FLOP_CLOCKS:
            nets = {net: sorted(layout.nets[net]) for net in pins.values()}
        view[name] = (component, pins, nets)
    return view


def compare_revisions(base, eco, failures, label="ECO", taken=()):
    """Spares of a revision against those of its base. A spare in taken, which a metal-only change
    took, keeps only its master and place, and its pins leave the nets of the others unchanged."""
    compared = set()
    for name in sorted(base):
        if name not in eco:
            failures.append(f"{name} is missing from the {label}")
            continue
        (base_component, base_pins, base_nets), (eco_component, eco_pins, eco_nets) = base[name], eco[name]
        if base_component != eco_component:
            failures.append(f"{name} differs from the base: was {describe(base_component)}, "
                            f"is {describe(eco_component)}")
        if name in taken:
            continue
        for pin in sorted(set(base_pins) | set(eco_pins)):
            if base_pins.get(pin) != eco_pins.get(pin):
                failures.append(f"{name}/{pin} was on {base_pins.get(pin, 'no net')}, "
                                f"is on {eco_pins.get(pin, 'no net')}")
        for net, members in sorted(base_nets.items()):
            if net in compared or net not in eco_nets:
                continue
            compared.add(net)
            members = [member for member in members if member[0] not in taken]
            eco_members = [member for member in eco_nets[net] if member[0] not in taken]
            if eco_members != members:
                change = [f"+{describe_pin(member)}" for member in eco_members if member not in members]
                change += [f"-{describe_pin(member)}" for member in members if member not in eco_members]
                failures.append(f"{net} changed: {', '.join(change)}")
    for name in sorted(eco.keys() - base.keys()):
        failures.append(f"{name} is in the {label} but not in the base")


def describe_pin(member):
    if member is None:
        return "nothing"
    instance, pin = member
    return f"port {pin}" if instance == "PIN" else f"{instance}/{pin}"


def describe(component):
    master, place = component
    return f"{master} " + (f"{place[0]} ( {place[1]} {place[2]} ) {place[3]}" if place else "unplaced")


def verdict(topic, label, failures, summary):
    for failure in failures:
        print(f"FAIL spares {label} {topic}: {failure}")
    if not failures:
        print(f"PASS spares {label} {topic}: {summary}")
    return not failures


def check_revision(label, def_path, netlist_path, lefs, plan, chains, placed, change=None, map_path=None):
    """Checks of one revision. With a change's map, the spares that it lists may leave their ties, and
    with the map's path as well, the revision is held to the map; an ECO is held to its base instead."""
    sizes, directions = lefs
    layout = Layout(def_path, directions)
    netlist = read_netlist(netlist_path)
    passed = True
    naming = []
    spares = find_spares(layout, naming)
    if not spares:
        print(f"FAIL spares {label}: no spare cell in {def_path}")
        return False, spare_view(layout, spares), {}, set()
    used = find_used(layout, spares) if change is not None else {}
    reach = report_spread(label, layout, sizes, spares, used)
    map_failures = []
    if map_path:
        check_map(layout, sizes, netlist, spares, used, change, map_failures)
    flop_failures = []
    flops = check_flops(layout, spares, chains, placed, flop_failures)

    checks = [("names", naming, f"{len(spares)} spare names follow the convention")]
    if map_path:
        checks.append(("map", map_failures, f"{len(used)} used spares, each listed in {map_path} with its "
                       "master, place and connections"))
    plan_failures = []
    check_plan(layout, spares, plan, plan_failures)
    checks.append(("plan", plan_failures, f"{len(plan)} planned spares, each FIXED at its planned place "
                   "with its planned master"))
    tie_failures = []
    taken = used.keys() & (change or {}).keys()
    check_ties(layout, spares, tie_failures, taken)
    checks.append(("ties", tie_failures, "every spare input on its group's tie, every tie net on its own "
                   "group's spares, no spare gate output loaded" + (f", the {len(taken)} mapped spares left out"
                                                                    if taken else "")))
    checks.append(("flops", flop_failures, f"{flops} spare flops on the right clock, on scan_en and in their "
                   "chains" + (", before the clock tree" if placed else ", each on a leaf of the tree")))
    netlist_failures = []
    check_netlist(layout, spares, netlist, netlist_failures)
    checks.append(("netlist", netlist_failures, f"{netlist_path} connects the spares as the DEF does"))
    for topic, failures, summary in checks:
        passed &= verdict(topic, label, failures, summary)
    return passed, spare_view(layout, spares, used), reach, set(used)


def run_revision(arguments):
    """One revision's check, with its report kept as text so that revisions can run side by side."""
    output = io.StringIO()
    with contextlib.redirect_stdout(output):
        try:
            passed, view, reach, used = check_revision(*arguments)
        except (CheckError, OSError, ValueError, KeyError, IndexError) as error:
            print(f"FAIL spares {arguments[0]}: {error}")
            passed, view, reach, used = False, None, {}, set()
    return output.getvalue(), passed, view, reach, used


def print_reach(base_label, base_reach, label, reach):
    """Reach of the unused spares of each type before and after a change."""
    table = [("type", f"{base_label} spares", "farthest cell (um)", f"{label} unused", "farthest cell (um)")]
    for kind, (count, distance) in base_reach.items():
        after, after_distance = reach.get(kind, (0, None))
        table.append((kind, str(count), "-" if distance is None else f"{distance:.1f}", str(after),
                      "-" if after_distance is None else f"{after_distance:.1f}"))
    print(f"reach of the unused spares of each type, {base_label} and {label}")
    print_table(table)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--results", default="build/saddleback")
    parser.add_argument("--fix", help="results folder of a metal-only change on this base, whose spares are held to "
                                      "the base's and to the change's map")
    parser.add_argument("--eco", help="results folder of the ECO revision, held to the spares of --fix if given, "
                                      "else of --results")
    parser.add_argument("--map", help=f"the change's map of used spares, default: {MAP_NAME} in the results folder "
                                      "of the change, which is --fix or else --results")
    parser.add_argument("--base", default="build/saddleback",
                        help="routed base whose plan and chains a change in --results keeps")
    parser.add_argument("--placed", action="store_true", help="take placed.def and placed.v, and scan_chains.txt")
    parser.add_argument("--chains", help="default: scan_chains_cts.txt in the results folder")
    parser.add_argument("--plan", help="default: spares.txt in the results folder")
    parser.add_argument("--lef-dir", default=os.path.join(os.environ.get("PLATFORM_DIR") or os.path.join(
        os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7"), "lef"))
    args = parser.parse_args()
    os.chdir(ROOT)
    started = time.time()
    stage = "placed" if args.placed else "final"
    try:
        if args.eco and args.placed:
            raise CheckError("--eco compares routed layouts and takes no --placed")

        # a change keeps its base's plan and chains; given as --results, it is the base of an ECO
        if args.fix:
            changed = args.fix
        elif args.map or os.path.isfile(os.path.join(args.results, MAP_NAME)):
            changed = args.results
        else:
            changed = None
        map_path = args.map or (os.path.join(changed, MAP_NAME) if changed else None)
        if changed and args.placed:
            raise CheckError(f"{changed} is a metal-only change of a routed layout and takes no --placed")
        change = read_map(map_path) if changed else None
        plan_folder = args.base if changed == args.results else args.results
        lefs = read_lefs(args.lef_dir)
        plan = read_plan(args.plan or os.path.join(plan_folder, "spares.txt"))
        chains = read_chains(args.chains or os.path.join(
            plan_folder, "scan_chains.txt" if args.placed else "scan_chains_cts.txt"))
        revisions = [("fix" if changed == args.results else "base", args.results)]
        revisions += [("fix", args.fix)] if args.fix else []
        revisions += [("eco", args.eco)] if args.eco else []
        jobs = [(label, os.path.join(folder, f"{stage}.def"), os.path.join(folder, f"{stage}.v"), lefs, plan,
                 chains, args.placed, change if label in ("fix", "eco") else None, map_path if label == "fix" else None)
                for label, folder in revisions]
        with concurrent.futures.ProcessPoolExecutor(len(jobs)) as pool:
            results = list(pool.map(run_revision, jobs))
        passed = True
        for text, fine, *_ in results:
            print(text, end="")
            passed &= fine

        # each later revision against the one before it, which is its base
        for (base_label, _), (label, _), base, later in zip(revisions, revisions[1:], results, results[1:]):
            (_, _, base_view, base_reach, base_used), (_, _, view, reach, used) = base, later
            failures = []
            if base_view is None or view is None:
                failures.append("a revision could not be read")
                passed &= verdict("unchanged", label, failures, "")
                continue
            if label == "fix":
                compare_revisions(base_view, view, failures, "fix", used)
                summary = (f"{len(base_view) - len(used)} unused spares keep their master, place, orientation and "
                           f"connections, and the {len(used)} used ones their master, place and orientation")
            else:
                compare_revisions(base_view, view, failures)
                summary = (f"{len(base_view)} spares keep their master, place, orientation and connections"
                           + (f", the {len(base_used)} used ones included" if base_used else ""))
            passed &= verdict("unchanged", label, failures, summary)
            if used != base_used and base_reach and reach:
                print_reach(base_label, base_reach, label, reach)
    except (CheckError, OSError, ValueError, KeyError, IndexError) as error:
        print(f"FAIL spares: {error}")
        print("check_spares: FAIL")
        return 1
    folders = " and ".join(folder for _, folder in revisions)
    print(f"check_spares: {'pass' if passed else 'FAIL'} ({folders}, {time.time() - started:.0f} s)")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
