#!/usr/bin/env python3
"""Hold the layout to the targets of the specification that the sign-off command does not measure."""
import argparse
import collections
import glob
import os
import re
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
UTILIZATION = 56.0
# the target is given to the whole percent, so a routed layout reads between 55.5% and 56.5%
UTILIZATION_BAND = 0.5
ASPECT = 1.4
ASPECT_TOLERANCE = 0.02
SLVT_SHARE = 32.0
SIGNAL_LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]
SUPPLY_LAYERS = ["M8", "M9"]
PLANNED_INSTANCES = 50000
PHYSICAL_CELLS = ("TAPCELL", "FILLER", "DECAP")
ROUTE_START = re.compile(r"^\+?\s*(?:ROUTED|NEW|FIXED|COVER|NOSHIELD)\s+(\w+)")
VIA_AT_END = re.compile(r"\)\s+([A-Za-z]\w*)(?:\s+(?:N|S|E|W|FN|FS|FE|FW))?\s*;?$")


class CheckError(Exception):
    pass


def need(path):
    if not os.path.isfile(path):
        raise CheckError(f"no file {path}")
    return path


# the settings file's last line reads a speed grade's own settings, which the checks are given in turn
SETTINGS_HOOK = re.compile(r"^if \{\[info exists ::env\(FLOW_SETTINGS\)\]\} \{ source \$::env\(FLOW_SETTINGS\) \}$")


def read_settings(paths):
    """The flow's settings, each later file read over the ones before it."""
    settings = {}
    for path in paths:
        for number, line in enumerate(open(need(path)), 1):
            line = line.strip()
            if not line or line.startswith("#") or line.startswith("set_thread_count") or SETTINGS_HOOK.match(line):
                continue
            match = re.match(r"set\s+(\w+)\s+(.+)$", line)
            if not match:
                raise CheckError(f"{path}:{number}: cannot read '{line}'")
            settings[match.group(1)] = match.group(2).strip()
    for name in ("core_margin", "signal_layers"):
        if name not in settings:
            raise CheckError(f"{' and '.join(paths)} do not set {name}")
    return settings


def read_lefs(lef_dir):
    """Cell sizes, and the metal layers of each via."""
    sizes = {}
    via_layers = {}
    paths = [need(os.path.join(lef_dir, "asap7_tech_1x_201209.lef"))]
    paths += sorted(glob.glob(os.path.join(lef_dir, "asap7sc7p5t_28_*_1x_*.lef")))
    paths += sorted(glob.glob(os.path.join(lef_dir, "fakeram*.lef")))
    for path in paths:
        master = via = None
        for line in open(path):
            fields = line.split()
            if len(fields) >= 2 and fields[0] == "MACRO":
                master = fields[1]
            elif master and len(fields) >= 4 and fields[0] == "SIZE":
                sizes[master] = float(fields[1]) * float(fields[3])
                master = None
            elif len(fields) >= 2 and fields[0] == "VIA":
                via = fields[1]
                via_layers[via] = set()
            elif via and len(fields) >= 2 and fields[0] == "LAYER" and fields[1].startswith("M"):
                via_layers[via].add(fields[1])
            elif via and fields[:2] == ["END", via]:
                via = None
    return sizes, via_layers


def read_def(path, via_layers):
    """Die, rows, components, signal pin layers and the nets on each metal layer."""
    design = {"rows": [], "components": collections.Counter(), "pin_layers": collections.defaultdict(set),
              "layer_nets": collections.defaultdict(set), "routed_nets": 0}
    supply_nets = set()
    section = None
    net = None
    net_is_supply = False
    for number, line in enumerate(open(need(path)), 1):
        text = line.strip()
        if not text:
            continue
        if section is None:
            fields = text.split()
            if text.startswith("UNITS DISTANCE MICRONS"):
                design["dbu"] = int(fields[3])
            elif fields[0] == "DIEAREA":
                values = [int(value) for value in re.findall(r"-?\d+", text)]
                if len(values) != 4:
                    raise CheckError(f"{path}:{number}: cannot read the die area")
                design["die"] = values
            elif fields[0] == "ROW":
                design["rows"].append((int(fields[3]), int(fields[4]), int(fields[7]), int(fields[11])))
            elif fields[0] in ("COMPONENTS", "PINS", "SPECIALNETS", "NETS", "VIAS"):
                section = fields[0]
            continue
        if text.startswith("END " + section):
            section = None
            continue

        if section == "VIAS":
            if text.startswith("- "):
                via = text.split()[1]
                via_layers[via] = set(re.findall(r"\b(M\d)\b", text))
        elif section == "COMPONENTS":
            if text.startswith("- "):
                fields = text.split()
                if len(fields) < 3:
                    raise CheckError(f"{path}:{number}: cannot read '{text[:80]}'")
                design["components"][fields[2]] += 1
        elif section == "PINS":
            if text.startswith("- "):
                net = text.split()[1]
                net_is_supply = "+ SPECIAL" in text or "USE POWER" in text or "USE GROUND" in text
            layer = re.search(r"\+ LAYER (\w+)", text)
            if layer and not net_is_supply:
                design["pin_layers"][layer.group(1)].add(net)
        elif section in ("SPECIALNETS", "NETS"):
            if text.startswith("- "):
                net = text.split()[1]
                routed = False
                net_is_supply = section == "SPECIALNETS"
            if re.search(r"\+ USE (POWER|GROUND)", text):
                net_is_supply = True
                supply_nets.add(net)
            start = ROUTE_START.match(text)
            if start:
                layers = {start.group(1)}
                via = VIA_AT_END.search(text)
                if via:
                    if via.group(1) not in via_layers:
                        raise CheckError(f"{path}:{number}: unknown via {via.group(1)}")
                    layers |= via_layers[via.group(1)]
                for layer in layers:
                    design["layer_nets"][layer].add(net)
                if section == "NETS" and not routed:
                    design["routed_nets"] += 1
                    routed = True
            elif not (text.startswith(("- ", "(", "+ USE", "+ SOURCE", "+ NONDEFAULTRULE", "+ WEIGHT",
                                       "+ PROPERTY")) or text == ";"):
                raise CheckError(f"{path}:{number}: cannot read '{text[:80]}'")
    for key in ("dbu", "die"):
        if key not in design:
            raise CheckError(f"{path} has no {key}")
    if not design["components"]:
        raise CheckError(f"{path} has no components")
    design["supply_nets"] = supply_nets
    return design


def count_netlist(path):
    counts = collections.Counter()
    for line in open(need(path)):
        match = re.match(r"\s*(\w+_ASAP7_75t_\w+)\s", line)
        if match and not match.group(1).startswith(PHYSICAL_CELLS):
            counts[match.group(1)] += 1
    if not counts:
        raise CheckError(f"{path} holds no standard cell")
    return counts


def check(layout, netlist, settings_path, lef_dir, placed):
    settings = read_settings(settings_path)
    sizes, via_layers = read_lefs(lef_dir)
    design = read_def(layout, via_layers)
    dbu = design["dbu"]
    rows = []

    # core, utilization and shape
    margin = float(settings["core_margin"])
    die = [value / dbu for value in design["die"]]
    core = (die[0] + margin, die[1] + margin, die[2] - margin, die[3] - margin)
    for x, y, count, step in design["rows"]:
        if x / dbu < core[0] - 1e-6 or y / dbu < core[1] - 1e-6 or (x + count * step) / dbu > core[2] + 1e-6:
            raise CheckError(f"a row at ({x / dbu}, {y / dbu}) lies outside the core that the margin gives")
    width = core[2] - core[0]
    height = core[3] - core[1]
    area = {"cells": 0.0, "macros": 0.0}
    logic = collections.Counter()
    for master, count in design["components"].items():
        if master not in sizes:
            raise CheckError(f"no LEF size for {master}")
        if master.startswith("fakeram"):
            area["macros"] += count * sizes[master]
        elif not master.startswith(("FILLER", "DECAP")):
            area["cells"] += count * sizes[master]
            if not master.startswith("TAPCELL"):
                logic[master] += count
    utilization = 100.0 * (area["cells"] + area["macros"]) / (width * height)
    # cells still grow through the clock tree and routing, so a placed design is held to the upper bound only
    low = 0.0 if placed else UTILIZATION - UTILIZATION_BAND
    high = UTILIZATION + UTILIZATION_BAND
    # a speed grade in the same outline states its own ceiling, derived in its section of the specification
    if "max_utilization" in settings:
        low, high = 0.0, float(settings["max_utilization"])
    rows.append(("utilization (cells and taps, macros)", f"{utilization:.1f}%",
                 f"{low:g}% to {high:g}%",
                 low <= utilization <= high))
    aspect = width / height
    rows.append(("core aspect, east-west over north-south", f"{aspect:.3f} ({width:.1f} x {height:.1f} um)",
                 f"{ASPECT} +- {ASPECT_TOLERANCE}", abs(aspect - ASPECT) <= ASPECT_TOLERANCE))

    # threshold voltage, layout against netlist
    instances = sum(logic.values())
    slvt = sum(count for master, count in logic.items() if master.endswith("_SL"))
    share = 100.0 * slvt / instances
    rows.append(("SLVT share of instances", f"{share:.1f}% ({slvt} of {instances})", f"at most {SLVT_SHARE:g}%",
                 share <= SLVT_SHARE))
    listed = count_netlist(netlist)
    rows.append(("instances, layout against netlist", f"{instances} and {sum(listed.values())}", "equal",
                 listed == logic))

    # wiring layers
    signal_nets = {layer: nets - design["supply_nets"] for layer, nets in design["layer_nets"].items()}
    wired = sorted((layer for layer, nets in signal_nets.items() if nets), key=lambda layer: int(layer[1:]))
    if placed and design["routed_nets"] == 0:
        rows.append(("signal wiring layers", "not routed", "M1 to M7", None))
    else:
        outside = [layer for layer in wired if layer not in SIGNAL_LAYERS]
        rows.append(("signal wiring layers", f"{', '.join(wired) or 'none'} ({design['routed_nets']} nets)",
                     "M1 to M7", bool(wired) and not outside))
    grid = {layer: sorted(design["layer_nets"].get(layer, set())) for layer in SUPPLY_LAYERS}
    misplaced = sorted(set().union(*(signal_nets.get(layer, set()) for layer in SUPPLY_LAYERS)))
    rows.append(("nets on M8 and M9", ", ".join(sorted(set(grid["M8"]) | set(grid["M9"]))) or "none",
                 "supply only, on both", not misplaced and all(grid.values())))
    pin_layers = sorted(design["pin_layers"], key=lambda layer: int(layer[1:]) if layer[1:].isdigit() else 99)
    rows.append(("signal pin layers", ", ".join(pin_layers), "M1 to M7",
                 bool(pin_layers) and all(layer in SIGNAL_LAYERS for layer in pin_layers)))
    layer_settings = {name: value for name, value in settings.items() if re.fullmatch(r"\w+_layers?", name)}
    stray = [name for name, value in layer_settings.items()
             if not all(layer in SIGNAL_LAYERS for layer in value.split("-"))]
    named = sorted({layer for value in layer_settings.values() for layer in value.split("-")})
    rows.append(("layers in the flow settings", f"{', '.join(named)} in {len(layer_settings)} settings"
                 + (f", {', '.join(stray)} outside" if stray else ""), "within M1 to M7", not stray))

    rows.append(("instances against the estimate", f"{instances} ({100.0 * instances / PLANNED_INSTANCES:.0f}%)",
                 f"about {PLANNED_INSTANCES}", "report"))
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--results", default="build/saddleback")
    parser.add_argument("--placed", action="store_true", help="take placed.def and placed.v in place of the final ones")
    parser.add_argument("--def", dest="layout", help="any other DEF")
    parser.add_argument("--netlist", help="any other netlist")
    parser.add_argument("--settings", nargs="+", default=["flow/settings.tcl"],
                        help="the flow's settings, then any speed grade's")
    parser.add_argument("--lef-dir", default=os.path.join(os.environ.get("PLATFORM_DIR") or os.path.join(
        os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7"), "lef"))
    args = parser.parse_args()
    os.chdir(ROOT)
    stage = "placed" if args.placed else "final"
    layout = args.layout or os.path.join(args.results, f"{stage}.def")
    netlist = args.netlist or os.path.join(args.results, f"{stage}.v")
    try:
        rows = check(layout, netlist, args.settings, args.lef_dir, args.placed)
    except (CheckError, OSError, ValueError, IndexError) as error:
        print(f"check_targets: {error}")
        print("check_targets: FAIL")
        return 1

    verdicts = {True: "pass", False: "FAIL", None: "n/a before routing", "report": "report"}
    table = [("target", "measured", "limit", "verdict")] + [(name, measured, limit, verdicts[verdict])
                                                            for name, measured, limit, verdict in rows]
    widths = [max(len(row[column]) for row in table) for column in range(4)]
    for row in table:
        print("  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
    failed = [row for row in rows if row[3] is False]
    for name, measured, limit, _ in failed:
        print(f"FAIL {name}: {measured}, limit {limit}")
    print(f"check_targets: {'FAIL' if failed else 'pass'} ({layout})")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
