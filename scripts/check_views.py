#!/usr/bin/env python3
"""Check one revision's hand-off views against its routed DEF."""

import argparse
import os
import re
import sys

TOP = "saddleback"
MODEL_CORNERS = {"SS": (0.63, 100.0), "TT": (0.70, 25.0), "FF": (0.77, 0.0)}
SPEF_CORNERS = ["SS", "FF"]
MODES = ["func", "shift"]
SIGNAL_LAYERS = [f"M{level}" for level in range(1, 8)]
SUPPLY_LAYER = "M9"
SHOWN = 5
# commands and file names that an SDC view must not hold
FILE_COMMANDS = {"source", "read_sdc", "include", "open", "exec", "load", "package", "glob",
                 "read_liberty", "read_verilog", "read_lef", "read_def", "read_db", "read_spef"}
FILE_SUFFIX = r"\.(sdc|tcl|lib|db|v|sv|spef|lef|def|odb|gz)$"


class CheckError(Exception):
    pass


def view_files(views):
    names = [f"{TOP}.gds", f"{TOP}.lef", f"{TOP}.v", f"{TOP}_power.v", "pin_order.txt"]
    names += [f"{TOP}_{corner}.lib" for corner in MODEL_CORNERS]
    names += [f"{TOP}_{corner}.spef" for corner in SPEF_CORNERS]
    names += [f"{TOP}_{mode}.sdc" for mode in MODES]
    return {name: os.path.join(views, name) for name in names}


def read_def(path):
    """Units, die and ports of a DEF: {name: (direction, use, layer, x_um, y_um)}."""
    dbu = None
    die = None
    section = []
    with open(path) as handle:
        for line in handle:
            if line[:1].isupper():
                match = re.match(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", line)
                if match:
                    dbu = int(match.group(1))
                match = re.match(r"DIEAREA\s+(.*);", line)
                if match:
                    die = [int(value) for value in re.findall(r"-?\d+", match.group(1))]
            if line.startswith("PINS "):
                for line in handle:
                    if line.startswith("END PINS"):
                        break
                    section.append(line)
                break
    if dbu is None or not die or not section:
        raise CheckError(f"{path}: no units, die area or pins section")
    xs, ys = die[0::2], die[1::2]
    die_um = ((max(xs) - min(xs)) / dbu, (max(ys) - min(ys)) / dbu)
    ports = {}
    for statement in "".join(section).split(";"):
        words = statement.split()
        if not words:
            continue
        if words[0] != "-" or len(words) < 2:
            raise CheckError(f"{path}: cannot read pin statement '{statement.strip()}'")
        name = words[1]
        direction, use, layer, place, shape = None, "SIGNAL", None, None, None
        for index, word in enumerate(words):
            if word == "DIRECTION":
                direction = words[index + 1]
            elif word == "USE":
                use = words[index + 1]
            elif word == "LAYER" and shape is None:
                layer = words[index + 1]
                numbers = [int(value) for value in words[index + 1:index + 10] if re.fullmatch(r"-?\d+", value)]
                shape = numbers[:4]
            elif word in ("PLACED", "FIXED", "COVER") and place is None:
                place = [int(value) for value in words[index + 2:index + 4]]
        if direction is None or shape is None or place is None or len(shape) != 4:
            raise CheckError(f"{path}: cannot read pin {name}")
        x = place[0] + (shape[0] + shape[2]) / 2
        y = place[1] + (shape[1] + shape[3]) / 2
        ports[name] = (direction.lower(), use, layer, x / dbu, y / dbu)
    return die_um, ports


def read_lef(path):
    macro, size, pins, obstructions = None, None, {}, set()
    pin, in_obstructions = None, False
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
            elif words[0] == "SIZE":
                if len(words) != 4 or words[2] != "BY":
                    raise CheckError(f"{path}:{number}: cannot read '{line.strip()}'")
                size = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = words[1]
                pins[pin] = {"direction": None, "use": "SIGNAL", "layers": set()}
            elif words[0] == "OBS":
                in_obstructions = True
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
            elif words[0] == "END" and len(words) == 1 and in_obstructions:
                in_obstructions = False
            elif words[0] == "DIRECTION" and pin:
                pins[pin]["direction"] = words[1].lower()
            elif words[0] == "USE" and pin:
                pins[pin]["use"] = words[1]
            elif words[0] == "LAYER" and pin:
                pins[pin]["layers"].add(words[1])
            elif words[0] == "LAYER" and in_obstructions:
                obstructions.add(words[1])
    if macro is None or size is None:
        raise CheckError(f"{path}: no MACRO or SIZE")
    return macro, size, pins, obstructions


def liberty_tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S).replace("\\\n", " ")
    return re.findall(r'"(?:[^"\\]|\\.)*"|[{}();:,]|[^\s{}();:,"]+', text)


def liberty_group(tokens, index, path):
    """Parse a group body from tokens[index] up to its closing brace."""
    group = {"attributes": {}, "groups": []}
    while tokens[index] != "}":
        name = tokens[index]
        if tokens[index + 1] == ":":
            group["attributes"][name] = tokens[index + 2].strip('"')
            index += 3
        elif tokens[index + 1] == "(":
            index += 2
            arguments = []
            while tokens[index] != ")":
                if tokens[index] != ",":
                    arguments.append(tokens[index].strip('"'))
                index += 1
            index += 1
            if tokens[index] == "{":
                child, index = liberty_group(tokens, index + 1, path)
                child["type"] = name
                child["arguments"] = arguments
                group["groups"].append(child)
                index += 1
            else:
                group["attributes"].setdefault(name, arguments)
        else:
            raise CheckError(f"{path}: cannot read Liberty near '{' '.join(tokens[index:index + 6])}'")
        if index < len(tokens) and tokens[index] == ";":
            index += 1
    return group, index


def read_liberty(path):
    with open(path) as handle:
        tokens = liberty_tokens(handle.read())
    if len(tokens) < 4 or tokens[0] != "library" or tokens[4] != "{":
        raise CheckError(f"{path}: no library group")
    try:
        library, _ = liberty_group(tokens, 5, path)
    except IndexError:
        raise CheckError(f"{path}: the library group is not closed") from None
    return library


def children(group, kind):
    return [child for child in group["groups"] if child["type"] == kind]


def liberty_pins(cell):
    pins = {}
    for pin in children(cell, "pin"):
        pins[pin["arguments"][0]] = pin
    for bus in children(cell, "bus"):
        for pin in children(bus, "pin"):
            pin.setdefault("bus_direction", bus["attributes"].get("direction"))
            pins[pin["arguments"][0]] = pin
    return pins


def clock_to_output(pins, clocks):
    """Mean over output pins of the late clock-to-output at the tables' first point."""
    delays = []
    for pin in pins.values():
        latest = None
        for timing in children(pin, "timing"):
            if timing["attributes"].get("related_pin") not in clocks:
                continue
            if timing["attributes"].get("timing_type") not in ("rising_edge", "falling_edge"):
                continue
            for table in children(timing, "cell_rise") + children(timing, "cell_fall"):
                values = table["attributes"].get("values")
                if values:
                    first = float(values[0].split(",")[0])
                    latest = first if latest is None else max(latest, first)
        if latest is not None:
            delays.append(latest)
    return sum(delays) / len(delays) if delays else None


def read_netlist_ports(path):
    ports = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            match = re.match(r"\s*(input|output|inout)\s*(?:\[(\d+):(\d+)\])?\s*([^;]+);", line)
            if match:
                direction, high, low, names = match.groups()
                for name in (value.strip() for value in names.split(",")):
                    if high is None:
                        ports[name] = direction
                    else:
                        for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
                            ports[f"{name}[{bit}]"] = direction
            elif ports and re.match(r"\s*(wire|assign|[A-Za-z_]\w*\s+\S+\s*\()", line):
                break
            if number > 100000:
                break
    if not ports:
        raise CheckError(f"{path}: no port declarations")
    return ports


def outside_references(path, views):
    """Lines of an SDC view that read a file or name one outside the views folder."""
    found = []
    folder = os.path.realpath(views)
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.strip()
            commands = set(re.findall(r"\[\s*(\w+)", text))
            if not text.startswith("#"):
                commands |= {statement.split()[0] for statement in text.split(";") if statement.split()}
            reads = sorted(commands & FILE_COMMANDS)
            if reads:
                found.append(f"{number}: {' '.join(reads)} in '{text[:80]}'")
                continue
            if re.search(r"\$\{?(::)?env\b", text):
                found.append(f"{number}: environment variable in '{text[:80]}'")
                continue
            for word in re.findall(r"[^\s{}\[\]\"]+", text):
                if not re.match(r"(/|~|\.\.?/)", word) and not re.search(FILE_SUFFIX, word):
                    continue
                target = os.path.realpath(os.path.join(views, os.path.expanduser(word)))
                if os.path.commonpath([target, folder]) != folder:
                    found.append(f"{number}: names {word}")
                    break
    return found


def compare(faults, what, found, wanted):
    """Record the first differences between two {name: value} maps."""
    missing = sorted(set(wanted) - set(found))
    extra = sorted(set(found) - set(wanted))
    changed = sorted(name for name in set(found) & set(wanted) if found[name] != wanted[name])
    for label, names in (("missing", missing), ("not in the DEF", extra)):
        if names:
            faults.append(f"{what}: {len(names)} ports {label}, first {', '.join(names[:SHOWN])}")
    for name in changed[:SHOWN]:
        faults.append(f"{what}: {name} is {found[name]}, the DEF has {wanted[name]}")


def check(views, results):
    faults = []
    files = view_files(views)
    for name, path in files.items():
        if not os.path.isfile(path):
            faults.append(f"{name} is missing")
        elif os.path.getsize(path) == 0:
            faults.append(f"{name} is empty")
    if faults:
        return faults

    die, def_ports = read_def(os.path.join(results, "final.def"))
    directions = {name: value[0] for name, value in def_ports.items()}
    signals = {name: value for name, value in def_ports.items() if value[1] not in ("POWER", "GROUND")}
    signal_directions = {name: value[0] for name, value in signals.items()}

    # layout
    with open(files[f"{TOP}.gds"], "rb") as handle:
        if handle.read(4) != b"\x00\x06\x00\x02":
            faults.append(f"{TOP}.gds does not begin with a GDSII header")
    macro, size, lef_pins, obstructions = read_lef(files[f"{TOP}.lef"])
    if macro != TOP:
        faults.append(f"{TOP}.lef holds macro {macro}")
    if any(abs(got - want) > 0.0005 for got, want in zip(size, die)):
        faults.append(f"{TOP}.lef is {size[0]} by {size[1]} um, the DEF's die {die[0]} by {die[1]} um")
    compare(faults, f"{TOP}.lef", {name: pin["direction"] for name, pin in lef_pins.items()}, directions)
    for name, pin in sorted(lef_pins.items()):
        if pin["use"] in ("POWER", "GROUND"):
            if pin["layers"] != {SUPPLY_LAYER}:
                faults.append(f"{TOP}.lef: supply pin {name} is on {sorted(pin['layers'])}, not {SUPPLY_LAYER}")
        elif not pin["layers"] or not pin["layers"] <= set(SIGNAL_LAYERS):
            faults.append(f"{TOP}.lef: pin {name} is on {sorted(pin['layers'])}")
    if not set(SIGNAL_LAYERS) <= obstructions:
        faults.append(f"{TOP}.lef has no obstruction on {sorted(set(SIGNAL_LAYERS) - obstructions)}")
    if SUPPLY_LAYER in obstructions:
        faults.append(f"{TOP}.lef obstructs {SUPPLY_LAYER}, which holds the supply pins")

    # netlists
    compare(faults, f"{TOP}.v", read_netlist_ports(files[f"{TOP}.v"]), signal_directions)
    compare(faults, f"{TOP}_power.v", read_netlist_ports(files[f"{TOP}_power.v"]), directions)

    # constraints and parasitics
    for mode in MODES:
        name = f"{TOP}_{mode}.sdc"
        references = outside_references(files[name], views)
        for reference in references[:SHOWN]:
            faults.append(f"{name}:{reference}")
        if len(references) > SHOWN:
            faults.append(f"{name}: {len(references) - SHOWN} more lines read or name outside files")
    with open(files[f"{TOP}_func.sdc"]) as handle:
        clocks = set()
        for line in handle:
            match = re.match(r"\s*create_clock\b.*\[get_ports\s+\{?([^}\]]+)\}?\]", line)
            if match:
                clocks.update(match.group(1).split())
    if not clocks:
        faults.append(f"{TOP}_func.sdc creates no clock on a port")
    for corner in SPEF_CORNERS:
        with open(files[f"{TOP}_{corner}.spef"]) as handle:
            header = handle.read(4096)
        if not header.startswith("*SPEF") or f'*DESIGN "{TOP}"' not in header:
            faults.append(f"{TOP}_{corner}.spef has no SPEF header for {TOP}")

    # timing models
    delays = {}
    for corner, (voltage, temperature) in MODEL_CORNERS.items():
        name = f"{TOP}_{corner}.lib"
        library = read_liberty(files[name])
        conditions = children(library, "operating_conditions")
        default = library["attributes"].get("default_operating_conditions")
        matching = [group for group in conditions if group["arguments"][0] == default]
        if not matching:
            faults.append(f"{name} has no default operating conditions")
        else:
            attributes = matching[0]["attributes"]
            found = (float(attributes.get("voltage", "nan")), float(attributes.get("temperature", "nan")))
            if abs(found[0] - voltage) > 1e-6 or abs(found[1] - temperature) > 1e-6:
                faults.append(f"{name} operates at {found[0]} V and {found[1]} C, not {voltage} V and {temperature} C")
        cells = [cell for cell in children(library, "cell") if cell["arguments"][0] == TOP]
        if not cells:
            faults.append(f"{name} has no cell {TOP}")
            continue
        pins = liberty_pins(cells[0])
        compare(faults, name, {pin: group["attributes"].get("direction", group.get("bus_direction"))
                               for pin, group in pins.items()}, signal_directions)
        for clock in sorted(clocks):
            if clock in pins and pins[clock]["attributes"].get("clock") != "true":
                faults.append(f"{name}: clock pin {clock} is not marked as a clock")
        delays[corner] = clock_to_output(pins, clocks)
        if delays[corner] is None:
            faults.append(f"{name} has no clock-to-output arc")
    if len(delays) == len(MODEL_CORNERS) and None not in delays.values():
        if not delays["SS"] > delays["TT"] > delays["FF"]:
            faults.append("clock-to-output does not fall from SS to TT to FF, so the corners are mixed: "
                          + ", ".join(f"{corner} {delay:.1f} ps" for corner, delay in delays.items()))

    # pin order
    order_path = files["pin_order.txt"]
    listed = {}
    edges = {}
    with open(order_path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if number == 1:
                if fields != ["edge", "index", "port", "layer", "x_um", "y_um"]:
                    raise CheckError(f"{order_path}:1: cannot read the header")
                continue
            if len(fields) != 6 or fields[0] not in ("north", "east", "south", "west"):
                raise CheckError(f"{order_path}:{number}: cannot read '{line.strip()}'")
            edge, index, port, layer, x, y = fields
            if port in listed:
                faults.append(f"pin_order.txt lists {port} twice")
            listed[port] = (layer, float(x), float(y))
            edges.setdefault(edge, []).append((int(index), float(x), float(y), port))
    compare(faults, "pin_order.txt", {port: value[0] for port, value in listed.items()},
            {name: value[2] for name, value in signals.items()})
    moved = [port for port in sorted(set(listed) & set(signals))
             if max(abs(listed[port][1] - signals[port][3]), abs(listed[port][2] - signals[port][4])) > 0.001]
    if moved:
        faults.append(f"pin_order.txt: {len(moved)} ports are not where the DEF places them, first {', '.join(moved[:SHOWN])}")
    for edge, pins in sorted(edges.items()):
        if [pin[0] for pin in pins] != list(range(len(pins))):
            faults.append(f"pin_order.txt: the {edge} edge is not numbered 0 to {len(pins) - 1} in order")
        along = [-pin[2] if edge in ("west", "east") else pin[1] for pin in pins]
        if along != sorted(along):
            faults.append(f"pin_order.txt: the {edge} edge is not listed in order along the edge")
    return faults


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--views", required=True, help="folder of one revision's views")
    parser.add_argument("--results", required=True, help="folder of that revision's routed layout")
    args = parser.parse_args()
    try:
        faults = check(args.views, args.results)
    except (CheckError, OSError, ValueError) as error:
        print(f"views {args.views}: FAIL: {error}")
        return 1
    if faults:
        print(f"views {args.views}: FAIL, {len(faults)} faults")
        for fault in faults:
            print(f"  {fault}")
        return 1
    print(f"views {args.views}: PASS against {args.results}/final.def")
    return 0


if __name__ == "__main__":
    sys.exit(main())
