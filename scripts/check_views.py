#!/usr/bin/env python3
"""Check one revision's hand-off views against its routed DEF."""

import argparse
import os
import re
import subprocess
import sys

from scan_chain_view import (CHAINS, SPARE_PREFIX, TraceError, check_clock, check_scan_enable, read_verilog, spare_mark,
                             trace_chains, used_spare_flops)

TOP = "saddleback"
MODEL_CORNERS = {"SS": (0.63, 100.0), "TT": (0.70, 25.0), "FF": (0.77, 0.0)}
SPEF_CORNERS = ["SS", "FF"]
MODES = ["func", "shift"]
SIGNAL_LAYERS = [f"M{level}" for level in range(1, 8)]
SUPPLY_LAYER = "M9"
SHOWN = 5
SCAN_HEADER = ["design", "revision", "chains", "scan_flops", "spare_flops", "scan_enable", "clock", "shift_period_ns"]
SPARE_MARKS = ("yes", "used", "no")
# commands and file names that an SDC view must not hold
FILE_COMMANDS = {"source", "read_sdc", "include", "open", "exec", "load", "package", "glob",
                 "read_liberty", "read_verilog", "read_lef", "read_def", "read_db", "read_spef"}
FILE_SUFFIX = r"\.(sdc|tcl|lib|db|v|sv|spef|lef|def|odb|gz)$"


class CheckError(Exception):
    pass


def view_files(views):
    names = [f"{TOP}.gds", f"{TOP}.lef", f"{TOP}.v", f"{TOP}_power.v", "pin_order.txt", f"{TOP}_scan.txt"]
    names += [f"{TOP}_{corner}.lib" for corner in MODEL_CORNERS]
    names += [f"{TOP}_{corner}.spef" for corner in SPEF_CORNERS]
    names += [f"{TOP}_{mode}.sdc" for mode in MODES] + [f"{TOP}_top.sdc"]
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


def read_scan_view(path):
    """Header fields and chains of a scan-chain view."""
    header = {}
    chains = []

    def integer(value, where):
        if not re.fullmatch(r"\d+", value):
            raise CheckError(f"{where}: '{value}' is not a number")
        return int(value)

    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            where = f"{path}:{number}"
            if number <= len(SCAN_HEADER):
                if len(fields) < 2 or fields[0] != SCAN_HEADER[number - 1]:
                    raise CheckError(f"{where}: cannot read '{line.strip()}' as the {SCAN_HEADER[number - 1]}")
                header[fields[0]] = fields[1:]
            elif len(fields) == 6 and fields[0] == "chain":
                chains.append({"index": integer(fields[1], where), "scan_in": fields[2], "scan_out": fields[3],
                               "length": integer(fields[4], where), "out_parity": integer(fields[5], where),
                               "flops": []})
            elif len(fields) == 6 and fields[0] == "flop" and chains and fields[5] in SPARE_MARKS:
                chains[-1]["flops"].append((integer(fields[1], where), integer(fields[2], where), fields[3],
                                            integer(fields[4], where), fields[5]))
            else:
                raise CheckError(f"{where}: cannot read '{line.strip()[:80]}'")
    if len(header) != len(SCAN_HEADER):
        raise CheckError(f"{path}: the header is cut short")
    return header, chains


def check_scan_view(faults, views, period):
    """The scan view against its own header and against the chains traced in the delivered netlist."""
    name = f"{TOP}_scan.txt"
    header, chains = read_scan_view(os.path.join(views, name))
    total = sum(len(chain["flops"]) for chain in chains)
    spares = sum(flop[4] != "no" for chain in chains for flop in chain["flops"])
    used = sum(flop[4] == "used" for chain in chains for flop in chain["flops"])
    wanted = {"design": [TOP], "revision": [os.path.basename(os.path.normpath(views))], "chains": [str(CHAINS)],
              "scan_flops": [str(total)], "spare_flops": [str(spares), "used", str(used)],
              "scan_enable": ["scan_en", "1"], "clock": ["clk", "rising"]}

    # a view written before any spare was used may give the spare count alone
    if not used and header["spare_flops"] == [str(spares)]:
        wanted["spare_flops"] = [str(spares)]
    for key, value in wanted.items():
        if header[key] != value:
            faults.append(f"{name}: {key} is '{' '.join(header[key])}', not '{' '.join(value)}'")
    listed_period = header["shift_period_ns"]
    if period is None:
        faults.append(f"{TOP}_shift.sdc does not create exactly one clock on clk")
    elif len(listed_period) != 1 or not re.fullmatch(r"\d+(\.\d*)?", listed_period[0]) \
            or abs(float(listed_period[0]) - period) > 1e-6:
        faults.append(f"{name}: shift period is '{' '.join(listed_period)}' ns, {TOP}_shift.sdc gives {period:g} ns")
    if [chain["index"] for chain in chains] != list(range(CHAINS)):
        faults.append(f"{name}: lists chains {[chain['index'] for chain in chains]}, not 0 to {CHAINS - 1}")
        return chains
    for index, chain in enumerate(chains):
        if (chain["scan_in"], chain["scan_out"]) != (f"scan_in[{index}]", f"scan_out[{index}]"):
            faults.append(f"{name}: chain {index} runs from {chain['scan_in']} to {chain['scan_out']}")
        if chain["length"] != len(chain["flops"]):
            faults.append(f"{name}: chain {index} gives length {chain['length']} and lists {len(chain['flops'])} flops")
        if chain["out_parity"] not in (0, 1):
            faults.append(f"{name}: chain {index} has parity {chain['out_parity']} to its scan output")
        for position, (listed_chain, listed_position, flop, parity, spare) in enumerate(chain["flops"]):
            if (listed_chain, listed_position) != (index, position) or parity not in (0, 1) \
                    or (spare != "no") != flop.startswith(SPARE_PREFIX):
                faults.append(f"{name}: flop {position} of chain {index} ({flop}) is listed as chain {listed_chain}, "
                              f"position {listed_position}, parity {parity}, spare {spare}")
                break

    # the same chains traced in the delivered netlist
    try:
        netlist = read_verilog(os.path.join(views, f"{TOP}.v"))
        traced = trace_chains(netlist)
        check_scan_enable(netlist)
        check_clock(netlist)
    except TraceError as error:
        faults.append(f"{TOP}.v: {error}")
        return chains

    # a spare flop whose D a change took off the tie is marked used
    used = used_spare_flops(netlist)
    marked = [(flop[2], flop[4], spare_mark(flop[2], used)) for chain in chains for flop in chain["flops"]]
    wrong = [(flop, mark, wanted) for flop, mark, wanted in marked if mark != wanted]
    for flop, mark, wanted in wrong[:SHOWN]:
        if flop in used:
            reason = f"D on {used[flop]}, off the tie"
        else:
            reason = "D on a tie" if wanted == "yes" else "not a spare"
        faults.append(f"{name}: {flop} is marked {mark}, the netlist gives {wanted} ({reason})")
    if len(wrong) > SHOWN:
        faults.append(f"{name}: {len(wrong) - SHOWN} more flops are marked otherwise than the netlist gives")
    for index, (chain, (_, _, flops, out_parity)) in enumerate(zip(chains, traced)):
        listed = [(flop[2], flop[3]) for flop in chain["flops"]]
        if len(listed) != len(flops):
            faults.append(f"{name}: chain {index} lists {len(listed)} flops, the netlist has {len(flops)}")
        differing = [position for position, (left, right) in enumerate(zip(listed, flops)) if left != right]
        if differing:
            position = differing[0]
            faults.append(f"{name}: chain {index} differs from the netlist at {len(differing)} positions, first "
                          f"{position}: {listed[position][0]} with parity {listed[position][1]} in the view, "
                          f"{flops[position][0]} with parity {flops[position][1]} in the netlist")
        if chain["out_parity"] != out_parity:
            faults.append(f"{name}: chain {index} has parity {chain['out_parity']} to its scan output, "
                          f"the netlist {out_parity}")
    return chains


def shift_chains(chains, views, out_dir):
    """Shift simulation of the delivered netlist with the chain order of the scan view."""
    faults = []
    os.makedirs(out_dir, exist_ok=True)
    chains_path = os.path.join(out_dir, "chains.txt")
    with open(chains_path, "w") as handle:
        for chain in chains:
            handle.writelines(f"{chain['index']} {flop[2]}\n" for flop in chain["flops"])
    script = os.path.join(os.path.dirname(os.path.abspath(__file__)), "scan_shift_sim.py")
    command = [sys.executable, script, "--netlist", os.path.abspath(os.path.join(views, f"{TOP}.v")),
               "--chains", os.path.abspath(chains_path),
               "--sdc", os.path.abspath(os.path.join(views, f"{TOP}_shift.sdc")), "--out", os.path.abspath(out_dir)]
    result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    log_path = os.path.join(out_dir, "shift.log")
    with open(log_path, "w") as handle:
        handle.write(result.stdout)
    lines = result.stdout.splitlines()
    shifted = {}
    for line in lines:
        match = re.match(r"chain\s+(\d+):\s+(\d+) flops, (inverting|non-inverting)\s.*: pass$", line)
        if match:
            shifted[int(match.group(1))] = (int(match.group(2)), int(match.group(3) == "inverting"))
    if result.returncode != 0 or sorted(shifted) != list(range(CHAINS)):
        faults.append(f"scan shift through {TOP}.v in the view's chain order: FAIL, see {log_path}")
        faults += [f"  {line}" for line in lines if "FAIL" in line][:SHOWN]
        return faults, lines
    for chain in chains:
        parity = (chain["flops"][-1][3] + chain["out_parity"]) % 2 if chain["flops"] else None
        length, shifted_parity = shifted[chain["index"]]
        if (length, shifted_parity) != (len(chain["flops"]), parity):
            faults.append(f"{TOP}_scan.txt: chain {chain['index']} has {len(chain['flops'])} flops and parity {parity} "
                          f"from scan input to scan output, the shift {length} flops and parity {shifted_parity}")
    return faults, lines


def lef_pin_shapes(path):
    """{pin: its LEF lines, spaces normalised} and the macro's size line."""
    pins, pin, size = {}, None, None
    with open(path) as handle:
        for line in handle:
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "SIZE":
                size = " ".join(words)
            elif words[0] == "PIN":
                pin = words[1]
                pins[pin] = []
            elif pin and words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
            elif pin:
                pins[pin].append(" ".join(words))
    if size is None or not pins:
        raise CheckError(f"{path}: no SIZE or no PIN")
    return size, pins


def check_same_pins(faults, views, other):
    """The footprint of another revision: the same size, pins, pin shapes and pin order."""
    size, pins = lef_pin_shapes(view_files(views)[f"{TOP}.lef"])
    other_size, other_pins = lef_pin_shapes(view_files(other)[f"{TOP}.lef"])
    if size != other_size:
        faults.append(f"{TOP}.lef: {size}, {other} has {other_size}")
    missing = sorted(set(other_pins) - set(pins))
    extra = sorted(set(pins) - set(other_pins))
    moved = sorted(name for name in set(pins) & set(other_pins) if pins[name] != other_pins[name])
    for label, names in (("missing", missing), ("extra", extra), ("drawn differently", moved)):
        if names:
            faults.append(f"{TOP}.lef against {other}: {len(names)} pins {label}, first {', '.join(names[:SHOWN])}")
    with open(view_files(views)["pin_order.txt"]) as handle, open(view_files(other)["pin_order.txt"]) as reference:
        if handle.read() != reference.read():
            faults.append(f"pin_order.txt differs from {other}'s")
    if not faults:
        print(f"views {views}: {len(pins)} LEF pins, their shapes, the size and the pin order equal {other}'s")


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


def check(views, results, shift_out=None):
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
    for name in [f"{TOP}_{mode}.sdc" for mode in MODES] + [f"{TOP}_top.sdc"]:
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
    with open(files[f"{TOP}_shift.sdc"]) as handle:
        shift_text = handle.read()
    periods = re.findall(r"^\s*create_clock\b.*-period\s+([\d.]+).*\[get_ports\s+\{?clk\}?\]", shift_text, re.M)
    period = float(periods[0]) / 1000.0 if len(periods) == 1 else None
    if not re.search(r"^\s*set_case_analysis\s+1\s+\[get_ports\s+\{?scan_en\}?\]", shift_text, re.M):
        faults.append(f"{TOP}_shift.sdc does not hold scan_en at 1")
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

    # scan chains
    chains = check_scan_view(faults, views, period)
    if shift_out:
        if faults:
            faults.append("scan shift not run, because the views fail")
        else:
            shift_faults, lines = shift_chains(chains, views, shift_out)
            faults += shift_faults
            print("\n".join(line for line in lines if line.startswith(("scan shift:", "scan_shift_sim:"))))
    return faults


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--views", required=True, help="folder of one revision's views")
    parser.add_argument("--results", required=True, help="folder of that revision's routed layout")
    parser.add_argument("--same-pins-as", help="views of another revision whose LEF pins and pin order these must equal")
    parser.add_argument("--shift-out", help="work folder of a scan shift simulation through the views' netlist, "
                                            "in the chain order of the scan view")
    args = parser.parse_args()
    try:
        faults = check(args.views, args.results, args.shift_out)
        if args.same_pins_as:
            check_same_pins(faults, args.views, args.same_pins_as)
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
