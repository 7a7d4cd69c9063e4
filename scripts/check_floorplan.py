#!/usr/bin/env python3
"""Hold the placed design and the flow's settings to the floorplan and scan targets."""
import argparse
import glob
import os
import re
import sys

ASPECT = 1.4
UTILIZATION = 0.56
SCAN_CHAINS = 16
SIGNAL_LAYERS = "M2-M7"
LAYER_ORDER = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9"]
PIN_SIDES = [
    ("dec_", "west"),
    ("sao_", "east"),
    ("spill_", "south"),
    ("fill_", "south"),
    ("s_axi_", "south"),
    ("scan_", "south"),
    ("clk", "south"),
    ("axi_phase", "south"),
    ("rst_n", "south"),
]
FLOPPED_PREFIXES = ("SDF", "DFF")
MACRO_MASTERS = ("fakeram_256x128", "fakeram7_256x32", "fakeram_256x64")
TECH_LEF = "asap7_tech_1x_201209.lef"
# the macros' pins lie on the west edge of their LEF, and each orientation keeps them there or
# mirrors them east
PIN_EDGE = {"N": "west", "FS": "west", "FN": "east", "S": "east"}


class CheckError(Exception):
    pass


# the settings file's last line reads a speed grade's own settings, which the checks are given in turn
SETTINGS_HOOK = re.compile(r"^if \{\[info exists ::env\(FLOW_SETTINGS\)\]\} \{ source \$::env\(FLOW_SETTINGS\) \}$")


def read_settings(paths):
    """The flow's settings, each later file read over the ones before it."""
    settings = {}
    for path in paths:
        if not os.path.isfile(path):
            raise CheckError(f"no settings file {path}")
        for number, line in enumerate(open(path), 1):
            line = line.strip()
            if not line or line.startswith("#") or SETTINGS_HOOK.match(line):
                continue
            match = re.match(r"set\s+(\w+)\s+(.+)$", line)
            if match:
                settings[match.group(1)] = match.group(2).strip()
            elif not re.match(r"set_thread_count\s", line):
                raise CheckError(f"{path}:{number}: cannot read '{line}'")
    return settings


def number(settings, name):
    if name not in settings:
        raise CheckError(f"settings lack {name}")
    try:
        return float(settings[name])
    except ValueError:
        raise CheckError(f"setting {name} is not a number: {settings[name]}")


def read_report(path):
    if not os.path.isfile(path):
        raise CheckError(f"no report {path}")
    values = {}
    keepouts = []
    for number_, line in enumerate(open(path), 1):
        fields = line.split()
        if not fields:
            continue
        try:
            if fields[0] == "keepout" and len(fields) == 5:
                keepouts.append(tuple(float(value) for value in fields[1:]))
            elif len(fields) == 2:
                values[fields[0]] = float(fields[1])
            else:
                raise ValueError
        except ValueError:
            raise CheckError(f"{path}:{number_}: cannot read '{line.strip()}'")
    return values, keepouts


def read_lef_sizes(lef_dir):
    sizes = {}
    files = glob.glob(os.path.join(lef_dir, "asap7sc7p5t_28_*_1x_*.lef")) + \
        [os.path.join(lef_dir, name + ".lef") for name in MACRO_MASTERS]
    for path in files:
        if not os.path.isfile(path):
            raise CheckError(f"no LEF {path}")
        master = None
        for line in open(path):
            fields = line.split()
            if len(fields) >= 2 and fields[0] == "MACRO":
                master = fields[1]
            elif master and len(fields) >= 4 and fields[0] == "SIZE":
                sizes[master] = (float(fields[1]), float(fields[3]))
                master = None
    return sizes


def read_layer_directions(lef_dir):
    path = os.path.join(lef_dir, TECH_LEF)
    if not os.path.isfile(path):
        raise CheckError(f"no LEF {path}")
    directions = {}
    layer = None
    for line in open(path):
        fields = line.split()
        if len(fields) == 2 and fields[0] == "LAYER" and layer is None:
            layer = fields[1]
        elif layer and fields[:1] == ["DIRECTION"]:
            directions[layer] = fields[1].rstrip(";")
        elif layer and fields == ["END", layer]:
            layer = None
    if not directions:
        raise CheckError(f"{path}: no routing layer directions")
    return directions


def read_macro_pins(lef_dir):
    """{master: [(pin, layer, x1, y1, x2, y2)]} of the signal pin shapes, in microns."""
    shapes = {}
    for master in MACRO_MASTERS:
        path = os.path.join(lef_dir, master + ".lef")
        if not os.path.isfile(path):
            raise CheckError(f"no LEF {path}")
        pin = None
        signal = True
        layer = None
        found = []
        for line in open(path):
            fields = line.replace(";", " ").split()
            if not fields:
                continue
            if fields[0] == "PIN":
                pin, signal, layer = fields[1], True, None
            elif pin and fields[0] == "USE":
                signal = fields[1] not in ("POWER", "GROUND")
            elif pin and fields[0] == "LAYER":
                layer = fields[1]
            elif pin and signal and fields[0] == "RECT":
                if layer is None or len(fields) != 5:
                    raise CheckError(f"{path}: cannot read a shape of pin {pin}")
                found.append((pin, layer, *(float(value) for value in fields[1:])))
            elif pin and fields == ["END", pin]:
                pin = None
        if not found:
            raise CheckError(f"{path}: no signal pin shapes")
        shapes[master] = found
    return shapes


def read_def(path):
    if not os.path.isfile(path):
        raise CheckError(f"no DEF {path}")
    design = {"components": {}, "pins": {}, "nets": {}, "blockages": [], "tracks": {}}
    section = None
    statement = ""
    for number_, line in enumerate(open(path), 1):
        stripped = line.strip()
        if section is None:
            if stripped.startswith("UNITS DISTANCE MICRONS"):
                design["dbu"] = int(stripped.split()[3])
            elif stripped.startswith("DIEAREA"):
                values = [int(value) for value in re.findall(r"-?\d+", stripped)]
                if len(values) != 4:
                    raise CheckError(f"{path}:{number_}: cannot read the die area")
                design["die"] = values
            elif stripped.startswith("TRACKS"):
                match = re.match(r"TRACKS ([XY]) (-?\d+) DO (\d+) STEP (\d+) LAYER (\S+) ;", stripped)
                if not match:
                    raise CheckError(f"{path}:{number_}: cannot read the tracks")
                axis, start, count, step, layer = match.groups()
                design["tracks"].setdefault((layer, axis), []).append((int(start), int(count), int(step)))
            elif re.match(r"(COMPONENTS|PINS|NETS|BLOCKAGES)\s+\d+\s*;", stripped):
                section = stripped.split()[0]
            continue
        if stripped.startswith("END " + section):
            section = None
            continue
        statement += " " + stripped
        if not stripped.endswith(";"):
            continue
        text, statement = statement.strip(), ""
        if section == "COMPONENTS":
            match = re.match(r"- (\S+) (\S+) .*\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", text)
            if not match:
                if "UNPLACED" in text:
                    raise CheckError(f"{path}: component {text.split()[1]} is not placed")
                raise CheckError(f"{path}:{number_}: cannot read '{text[:80]}'")
            name, master, status, x, y, orient = match.groups()
            design["components"][name] = (master, status, int(x), int(y), orient)
        elif section == "PINS":
            name = text.split()[1]
            if "+ SPECIAL" in text:
                continue
            layer = re.search(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
            place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", text)
            if not layer or not place:
                raise CheckError(f"{path}: pin {name} has no placed shape")
            design["pins"][name] = (layer.group(1), int(place.group(1)), int(place.group(2)))
        elif section == "NETS":
            name = text.split()[1]
            design["nets"][name] = re.findall(r"\( (\S+) (\S+) \)", text)
        elif section == "BLOCKAGES":
            match = re.search(r"PLACEMENT .*RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
            if match:
                design["blockages"].append(tuple(int(value) for value in match.groups()))
    for key in ("dbu", "die", "tracks"):
        if not design.get(key):
            raise CheckError(f"{path}: no {key}")
    if not design["components"] or not design["pins"] or not design["nets"]:
        raise CheckError(f"{path}: components, pins or nets are missing")
    return design


def on_track(doubled, patterns):
    """Whether a coordinate, given doubled in database units, lies on a track of the patterns."""
    for start, count, step in patterns:
        offset = doubled - 2 * start
        if offset >= 0 and offset % (2 * step) == 0 and offset // (2 * step) < count:
            return True
    return False


def pins_off_track(design, component, size, shapes, directions):
    """Pins of a placed macro whose shapes are not centred on a track of their layer."""
    dbu = design["dbu"]
    master, status, x, y, orient = component
    width, height = (round(value * dbu) for value in size)
    off = []
    for pin, layer, x1, y1, x2, y2 in shapes:
        doubled_x = round((x1 + x2) * dbu)
        doubled_y = round((y1 + y2) * dbu)
        if orient in ("FN", "S"):
            doubled_x = 2 * width - doubled_x
        if orient in ("FS", "S"):
            doubled_y = 2 * height - doubled_y
        if directions.get(layer) == "HORIZONTAL":
            axis, doubled = "Y", 2 * y + doubled_y
        elif directions.get(layer) == "VERTICAL":
            axis, doubled = "X", 2 * x + doubled_x
        else:
            raise CheckError(f"{master} pin {pin} is on {layer}, which has no routing direction")
        patterns = design["tracks"].get((layer, axis))
        if not patterns:
            raise CheckError(f"the DEF has no {axis} tracks on {layer}")
        if not on_track(doubled, patterns):
            off.append(pin)
    return off


def overlap(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def check(results, settings_path, lef_dir):
    faults = []
    settings = read_settings(settings_path)
    report, keepouts = read_report(os.path.join(results, "reports", "floorplan.rpt"))
    design = read_def(os.path.join(results, "placed.def"))
    sizes = read_lef_sizes(lef_dir)
    directions = read_layer_directions(lef_dir)
    macro_pins = read_macro_pins(lef_dir)
    dbu = design["dbu"]

    # outline and utilization
    for key in ("core_width_um", "core_height_um", "planned_utilization", "macro_area_um2"):
        if key not in report:
            raise CheckError(f"floorplan report lacks {key}")
    margin = number(settings, "core_margin")
    core = (margin, margin, margin + report["core_width_um"], margin + report["core_height_um"])
    aspect = report["core_width_um"] / report["core_height_um"]
    if abs(aspect - ASPECT) > 0.02:
        faults.append(f"core aspect {aspect:.3f}, not {ASPECT}")
    frozen = settings.get("frozen_core", "{}").strip("{} ")
    if number(settings, "core_utilization") != UTILIZATION or \
            (not frozen and abs(report["planned_utilization"] - UTILIZATION) > 0.005):
        faults.append(f"planned utilization {report['planned_utilization']:.4f}, not {UTILIZATION}")

    cell_area = 0.0
    macro_area = 0.0
    macros = {}
    cells = []
    for name, (master, status, x, y, orient) in design["components"].items():
        if master not in sizes:
            raise CheckError(f"no LEF size for {master}")
        width, height = sizes[master]
        if master.startswith("fakeram"):
            if orient in ("N", "FN", "S", "FS"):
                box = (x / dbu, y / dbu, x / dbu + width, y / dbu + height)
            else:
                box = (x / dbu, y / dbu, x / dbu + height, y / dbu + width)
            macros[name] = (master, status, orient, box)
            macro_area += width * height
        elif not re.match(r"(FILLER|DECAP)", master):
            cell_area += width * height
            cells.append((name, master, (x / dbu, y / dbu, x / dbu + width, y / dbu + height)))
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    utilization = (cell_area + macro_area) / core_area
    if utilization > UTILIZATION + 0.005:
        faults.append(f"placed utilization {utilization:.4f} is over {UTILIZATION}")

    # macros
    site_width = 0.054
    row_height = 0.27
    halo = number(settings, "macro_halo")
    min_channel = number(settings, "min_cell_channel")
    min_pin_channel = number(settings, "min_pin_channel")

    # macros stand on a grid of whole M4 tracks, so a macro is flush within one step of it
    macro_step = number(settings, "macro_grid_rows") * row_height
    if len(macros) != 22:
        faults.append(f"{len(macros)} macros, not 22")
    for name, (master, status, orient, box) in macros.items():
        if status not in ("FIXED", "FIRM"):
            faults.append(f"macro {name} is {status}")
        if orient not in PIN_EDGE:
            faults.append(f"macro {name} is turned to {orient}")
        else:
            off = pins_off_track(design, design["components"][name], sizes[master], macro_pins[master], directions)
            if off:
                faults.append(f"macro {name} has {len(off)} pins off their tracks, such as {off[0]}")
        for offset, step in ((box[0] - core[0], site_width), (box[1] - core[1], row_height)):
            if abs(offset / step - round(offset / step)) > 1e-3:
                faults.append(f"macro {name} is off the placement grid")
                break
        if box[0] < core[0] - 1e-6 or box[1] < core[1] - 1e-6 or box[2] > core[2] + 1e-6 or box[3] > core[3] + 1e-6:
            faults.append(f"macro {name} lies outside the core")
        if "u_transpose" in name:
            if core[3] - box[3] > macro_step + 1e-6:
                faults.append(f"transpose macro {name} is not flush with the north edge")
        elif "u_line_store" in name:
            if master == "fakeram_256x64":
                stacked = [other for other in macros.values() if other[0] == master]
                if min(other[3][1] for other in stacked) - core[1] > 1e-6:
                    faults.append("the overflow macros do not stand on the south edge")
            elif box[1] - core[1] > 1e-6:
                faults.append(f"line-store macro {name} is not flush with the south edge")
        else:
            faults.append(f"macro {name} is neither in the transpose buffer nor in the line store")
    names = sorted(macros)
    for index, name in enumerate(names):
        for other in names[index + 1:]:
            if overlap(macros[name][3], macros[other][3]):
                faults.append(f"macros {name} and {other} overlap")
    transpose_east = max((box[2] for name, (_, _, _, box) in macros.items() if "u_transpose" in name), default=core[0])
    for name, (_, _, _, box) in macros.items():
        if box[0] >= transpose_east - 1e-6 and core[3] - box[3] < 20.0:
            faults.append(f"macro {name} stands on the north edge east of the transpose row")

    # each macro's pins face a channel
    for name, (master, status, orient, box) in macros.items():
        west = PIN_EDGE.get(orient) == "west"
        edge = box[0] if west else box[2]
        if abs(edge - (core[0] if west else core[2])) < 1e-6:
            faults.append(f"macro {name} has its pins against the core edge")
            continue
        for other, (_, _, _, other_box) in macros.items():
            if other == name or other_box[1] >= box[3] or box[1] >= other_box[3]:
                continue
            gap = edge - other_box[2] if west else other_box[0] - edge
            if -1e-6 < gap < min_pin_channel:
                faults.append(f"the pins of {name} face {other} across {gap:.2f} um")

    # keep-outs: halos and channels narrower than a useful row hold no cell
    narrow = []
    for name, (_, _, _, box) in macros.items():
        for other, (_, _, _, other_box) in macros.items():
            gap = other_box[0] - box[2]
            low = max(box[1], other_box[1])
            high = min(box[3], other_box[3])
            if site_width <= gap and gap - 2 * halo < min_channel and high > low:
                narrow.append((box[2], low, other_box[0], high))
    for region in narrow:
        if not any(abs(region[0] - keep[0]) < 1e-3 and abs(region[2] - keep[2]) < 1e-3 for keep in keepouts):
            faults.append(f"channel {region} has no keep-out in the floorplan report")
        if not any(block[0] / dbu <= region[0] + 1e-3 and block[2] / dbu >= region[2] - 1e-3 for block in design["blockages"]):
            faults.append(f"channel {region} has no placement blockage")
    for name, master, box in cells:
        for region in narrow:
            if overlap(box, region):
                faults.append(f"cell {name} stands in the channel {region}")
        for macro, (_, _, _, macro_box) in macros.items():
            grown = (macro_box[0] - halo + 1e-3, macro_box[1] - halo + 1e-3, macro_box[2] + halo - 1e-3, macro_box[3] + halo - 1e-3)
            if overlap(box, grown):
                faults.append(f"cell {name} stands in the halo of {macro}")
                break

    # pins
    die = [value / dbu for value in design["die"]]
    if settings.get("signal_layers") != SIGNAL_LAYERS:
        faults.append(f"signal layers are {settings.get('signal_layers')}, not {SIGNAL_LAYERS}")
    low_layer, high_layer = (LAYER_ORDER.index(layer) for layer in SIGNAL_LAYERS.split("-"))
    for name, (layer, x, y) in design["pins"].items():
        x, y = x / dbu, y / dbu
        side = None
        for prefix, wanted in PIN_SIDES:
            if name.startswith(prefix):
                side = wanted
                break
        if side is None:
            faults.append(f"port {name} has no assigned edge")
            continue
        found = "west" if x < 1.0 else "east" if x > die[2] - 1.0 else "south" if y < 1.0 else "north" if y > die[3] - 1.0 else "inside"
        if found != side:
            faults.append(f"port {name} is on the {found} edge, not the {side}")
        if layer not in LAYER_ORDER or not low_layer <= LAYER_ORDER.index(layer) <= high_layer:
            faults.append(f"port {name} is on {layer}, outside {SIGNAL_LAYERS}")
    order_path = os.path.join(results, "pin_order.txt")
    if not os.path.isfile(order_path):
        raise CheckError(f"no pin order {order_path}")
    ordered = set()
    for number_, line in enumerate(open(order_path), 1):
        fields = line.split()
        if number_ == 1:
            if fields[:3] != ["edge", "index", "port"]:
                raise CheckError(f"{order_path}:1: cannot read the header")
            continue
        if len(fields) != 6:
            raise CheckError(f"{order_path}:{number_}: cannot read '{line.strip()}'")
        ordered.add(fields[2])
    signal_pins = {name.replace("\\", "") for name in design["pins"]}
    if ordered != signal_pins:
        faults.append(f"the pin order lists {len(ordered)} ports, the layout has {len(signal_pins)}")

    # scan chains, traced through the netlist
    net_of = {}
    loads = {}
    for net, connections in design["nets"].items():
        for instance, pin in connections:
            net_of[(instance, pin)] = net
            loads.setdefault(net, []).append((instance, pin))
    masters = {name: value[0] for name, value in design["components"].items()}
    flops = {name for name, master in masters.items() if master.startswith(FLOPPED_PREFIXES)}
    unscanned = [name for name in flops if not masters[name].startswith("SDF")]
    if unscanned:
        faults.append(f"{len(unscanned)} flops are not scan flops, such as {unscanned[0]}")
    def next_links(net):
        queue = [net]
        seen = {net}
        scan_inputs = []
        ports = []
        while queue:
            for instance, pin in loads.get(queue.pop(), []):
                if instance == "PIN":
                    ports.append(pin)
                elif pin == "SI" and instance in flops:
                    scan_inputs.append(instance)
                elif pin == "A" and masters.get(instance, "").startswith(("BUF", "INV", "HB")):
                    follower = net_of.get((instance, "Y"))
                    if follower and follower not in seen:
                        seen.add(follower)
                        queue.append(follower)
        return scan_inputs, ports

    lengths = []
    chained = set()
    for chain in range(SCAN_CHAINS):
        net = net_of.get(("PIN", f"scan_in[{chain}]"))
        if net is None:
            faults.append(f"scan_in[{chain}] drives no net")
            continue
        length = 0
        ended = False
        while net is not None and length <= len(flops):
            scan_inputs, ports = next_links(net)
            if f"scan_out[{chain}]" in ports and not scan_inputs:
                ended = True
                break
            if len(scan_inputs) != 1:
                break
            flop = scan_inputs[0]
            if flop in chained:
                break
            chained.add(flop)
            length += 1
            net = net_of.get((flop, "QN"))
        if not ended:
            faults.append(f"chain {chain} does not reach scan_out[{chain}] after {length} flops")
        lengths.append(length)
    if len(chained) != len(flops):
        faults.append(f"{len(flops) - len(chained)} flops are on no chain")
    chains_path = os.path.join(results, "reports", "scan_chains.rpt")
    if not os.path.isfile(chains_path):
        raise CheckError(f"no chain report {chains_path}")
    domains = {}
    for number_, line in enumerate(open(chains_path), 1):
        fields = line.split()
        if number_ == 1:
            continue
        if len(fields) != 3 or not fields[0].isdigit() or not fields[2].isdigit():
            raise CheckError(f"{chains_path}:{number_}: cannot read '{line.strip()}'")
        domains[int(fields[0])] = fields[1]
        if int(fields[0]) < len(lengths) and int(fields[2]) != lengths[int(fields[0])]:
            faults.append(f"chain {fields[0]} is {lengths[int(fields[0])]} flops long in the layout, {fields[2]} in the report")
    if len(domains) != SCAN_CHAINS or int(number(settings, "scan_chains")) != SCAN_CHAINS:
        faults.append(f"{len(domains)} chains reported, not {SCAN_CHAINS}")
    core_lengths = [length for chain, length in enumerate(lengths) if domains.get(chain) == "core"]
    if core_lengths and max(core_lengths) - min(core_lengths) > 1:
        faults.append(f"core chains range from {min(core_lengths)} to {max(core_lengths)} flops")

    print(f"core {core[2] - core[0]:.2f} x {core[3] - core[1]:.2f} um, aspect {aspect:.3f}, "
          f"utilization {utilization:.4f} placed, {report['planned_utilization']:.4f} planned")
    print(f"macros {len(macros)}, channels kept out {len(narrow)}, pins {len(design['pins'])}")
    print(f"scan chains {len(lengths)}, lengths {min(lengths) if lengths else 0} to {max(lengths) if lengths else 0}")
    return faults


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--results", required=True)
    parser.add_argument("--settings", required=True, nargs="+", help="the flow's settings, then any speed grade's")
    parser.add_argument("--lef-dir", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lef"))
    args = parser.parse_args()
    try:
        faults = check(args.results, args.settings, args.lef_dir)
    except CheckError as error:
        print(f"check_floorplan: {error}")
        return 1
    for fault in faults:
        print(f"FAIL {fault}")
    if faults:
        print(f"check_floorplan: {len(faults)} faults")
        return 1
    print("check_floorplan: pass")
    return 0


if __name__ == "__main__":
    sys.exit(main())
