#!/usr/bin/env python3
"""Time a top against one level's delivered timing models at the level's locked port budgets."""

import argparse
import fnmatch
import os
import re
import subprocess
import sys
import tomllib

from check_views import CheckError, children, liberty_pins, read_liberty

TOP = "saddleback"
CORNERS = ["SS", "TT", "FF"]
GROUPS = ["dec_", "sao_", "spill_", "fill_", "s_axi_", "others"]
AXI_PREFIX = "s_axi_"
CLOCK_PORT = "clk"
AXI_CLOCK = "clk_axi"
INSTANCE = "u_saddleback"
STA_TIMEOUT = 600
SHOWN = 5
EDGE_LINE = re.compile(r"^\s*-?[\d.]+\s+(-?[\d.]+)\s+clock (\S+) \((rise|fall) edge\)$")
SLACK_LINE = re.compile(r"^\s*(-?[\d.]+)\s+slack \((MET|VIOLATED)\)$")
CLOCK_CHECK_LINE = re.compile(r"^\S+(?: \((high|low)\))?\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+) \((MET|VIOLATED)\)$")
BLOCK_LINE = re.compile(r"^port group (\S+) setup (none|-?\d+\.\d) hold (none|-?\d+\.\d)$")


def group_of(port):
    return next((group for group in GROUPS[:-1] if port.startswith(group)), GROUPS[-1])


def read_limits(path):
    """Core and AXI clocks of the functional mode, and a port's budgets, driver and load."""
    with open(path, "rb") as handle:
        limits = tomllib.load(handle)
    timing = limits.get("timing", {})
    clocks = {}
    for clock in timing.get("clock", []):
        if "func" in clock.get("modes", []) and "period_ns" in clock:
            for name in clock["name"]:
                clocks[name] = (clock["period_ns"] * 1000.0, [value * 1000.0 for value in clock["uncertainty_ns"]])
    if CLOCK_PORT not in clocks or AXI_CLOCK not in clocks:
        raise CheckError(f"{path} gives no functional period for {CLOCK_PORT} and {AXI_CLOCK}")
    if abs(clocks[AXI_CLOCK][0] - 2 * clocks[CLOCK_PORT][0]) > 1e-6:
        raise CheckError(f"{path}: {AXI_CLOCK} at {clocks[AXI_CLOCK][0]:g} ps is not {CLOCK_PORT} divided by two")
    entries = [entry for entry in timing.get("port", []) if "func" in entry.get("modes", [])]
    return clocks, entries


def port_limit(entries, port, keys):
    """The first entry that matches the port and holds one of the keys, as in the sign-off configuration."""
    for entry in entries:
        if any(fnmatch.fnmatchcase(port, pattern) for pattern in entry["name"]) and any(key in entry for key in keys):
            return entry
    return None


def budget(entries, port, direction, period):
    """[min, max] external delay in ps."""
    entry = port_limit(entries, port, [f"{direction}_ns", f"{direction}_pct"])
    if entry is None:
        raise CheckError(f"no {direction} budget for {port}")
    if f"{direction}_ns" in entry:
        return [value * 1000.0 for value in entry[f"{direction}_ns"]]
    return [value / 100.0 * period for value in entry[f"{direction}_pct"]]


def read_model(path):
    """Ports {name: direction}, buses {name: (from, to, direction)}, timed pins and the clock tree path."""
    library = read_liberty(path)
    cells = [cell for cell in children(library, "cell") if cell["arguments"][0] == TOP]
    if not cells:
        raise CheckError(f"{path} has no cell {TOP}")
    types = {group["arguments"][0]: group["attributes"] for group in children(library, "type")}
    buses = {}
    for bus in children(cells[0], "bus"):
        kind = types.get(bus["attributes"].get("bus_type"))
        if kind is None:
            raise CheckError(f"{path}: bus {bus['arguments'][0]} has no type")
        buses[bus["arguments"][0]] = (int(kind["bit_from"]), int(kind["bit_to"]), bus["attributes"]["direction"])
    pins = liberty_pins(cells[0])
    ports = {name: pin["attributes"].get("direction", pin.get("bus_direction")) for name, pin in pins.items()}
    timed = set()
    tree = {}
    for name, pin in pins.items():
        for timing in children(pin, "timing"):
            kind = timing["attributes"].get("timing_type")
            if kind in ("min_clock_tree_path", "max_clock_tree_path") and name == CLOCK_PORT:
                rise = children(timing, "cell_rise")
                if rise:
                    tree[kind] = float(rise[0]["attributes"]["values"][0].split(",")[0])
            elif timing["attributes"].get("related_pin") == CLOCK_PORT and \
                    kind in ("setup_rising", "hold_rising", "rising_edge"):
                timed.add(name)
    if CLOCK_PORT not in ports or len(tree) != 2:
        raise CheckError(f"{path}: no clock pin {CLOCK_PORT} with its earliest and latest clock tree path")
    return ports, buses, timed, (tree["min_clock_tree_path"], tree["max_clock_tree_path"])


def write_netlist(path, ports, buses):
    names = sorted(set(buses) | {name for name in ports if "[" not in name})
    lines = [f"module {TOP}_top ({', '.join(names)});"]
    for name in names:
        if name in buses:
            high, low, direction = buses[name]
            lines.append(f"  {direction} [{high}:{low}] {name};")
        else:
            lines.append(f"  {ports[name]} {name};")
    connections = ",\n".join(f"    .{name}({name})" for name in names)
    lines += [f"  {TOP} {INSTANCE} (", connections, "  );", "endmodule"]
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def write_constraints(path, ports, clocks, entries, tree):
    period, core_uncertainty = clocks[CLOCK_PORT]
    axi_period, axi_uncertainty = clocks[AXI_CLOCK]
    early, late = tree
    lines = ["# times in ps, loads in fF", "",
             "# core clock, propagated, because the model's arcs hold the block's own clock tree",
             f"create_clock -name {CLOCK_PORT} -period {period:g} [get_ports {CLOCK_PORT}]",
             f"set_propagated_clock [get_clocks {CLOCK_PORT}]", "",
             "# AXI clock of the top, the core clock divided by two with its rising edges",
             f"create_clock -name {AXI_CLOCK} -period {axi_period:g} -waveform {{0 {period:g}}}", ""]
    for clock, (hold, setup) in ((CLOCK_PORT, core_uncertainty), (AXI_CLOCK, axi_uncertainty)):
        lines.append(f"set_clock_uncertainty -setup {setup:g} [get_clocks {clock}]")
        lines.append(f"set_clock_uncertainty -hold {hold:g} [get_clocks {clock}]")
    lines += ["", "# functional mode",
              "set_case_analysis 0 [get_ports scan_en]", "",
              "# The top's tree reaches the block's clk pin earlier than the top's own registers by the",
              "# block's insertion delay, the model's clock tree path, so every port budget counts from the",
              "# latest of it for a launch at the top and from the earliest for a capture, and the reverse for hold.",
              f"set insertion_early {early:g}",
              f"set insertion_late {late:g}", ""]

    delays = {}
    for port, direction in sorted(ports.items()):
        if port == CLOCK_PORT:
            continue
        entry = port_limit(entries, port, ["driver", "load_ff"])
        if entry is None or "driver" not in entry or "load_ff" not in entry:
            raise CheckError(f"no driver and load for {port}")
        clock = AXI_CLOCK if port.startswith(AXI_PREFIX) else CLOCK_PORT
        low, high = budget(entries, port, direction, clocks[clock][0])
        key = (clock, direction, low, high, entry["driver"], entry["load_ff"])
        delays.setdefault(key, []).append(port)

    for (clock, direction, low, high, driver, load), names in sorted(delays.items()):
        group = "{" + " ".join(names) + "}"
        lines.append(f"# {len(names)} {direction}s against {clock}, {low:g} to {high:g} ps")
        if direction == "input":
            lines.append(f"set_input_delay -clock {clock} -max [expr {{{high:g} + $insertion_late}}] [get_ports {group}]")
            lines.append(f"set_input_delay -clock {clock} -min [expr {{{low:g} + $insertion_early}}] [get_ports {group}]")
            lines.append(f"set_driving_cell -lib_cell {driver} -pin Y [get_ports {group}]")
        else:
            lines.append(f"set_output_delay -clock {clock} -max [expr {{{high:g} - $insertion_early}}] [get_ports {group}]")
            lines.append(f"set_output_delay -clock {clock} -min [expr {{{low:g} - $insertion_late}}] [get_ports {group}]")
            lines.append(f"set_load {load:g} [get_ports {group}]")
        lines.append("")
    with open(path, "w") as handle:
        handle.write("\n".join(lines))


def run_timer(corner, model, work, top_sdc, platform):
    env = dict(os.environ, VIEW_CORNER=corner, VIEW_MODEL=model, TOP_DIR=work, TOP_SDC=top_sdc or "",
               PLATFORM_DIR=platform)
    log = os.path.join(work, f"top_{corner}.log")
    script = os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(__file__))), "flow", "views_top.tcl")
    with open(log, "w") as handle:
        try:
            status = subprocess.run(["sta", "-no_init", "-exit", script], stdout=handle, stderr=subprocess.STDOUT,
                                    env=env, timeout=STA_TIMEOUT).returncode
        except subprocess.TimeoutExpired:
            raise CheckError(f"the timer ran past {STA_TIMEOUT} s, see {log}") from None
    with open(log) as handle:
        text = handle.read()
    if status != 0 or "\nend of checks" not in text:
        raise CheckError(f"the timer stopped (exit {status}), see {log}")
    return log, text


def read_paths(path, direction):
    """{port: (slack, launch clock, launch edge, capture clock, capture edge)} of a path report."""
    with open(path) as handle:
        text = handle.read()
    paths = {}
    for block in text.split("Startpoint: ")[1:]:
        lines = block.splitlines()
        start = lines[0].split()[0]
        end = next((line.split()[1] for line in lines if line.startswith("Endpoint: ")), None)
        edges = [match.groups() for match in map(EDGE_LINE.match, lines) if match]
        slacks = [match.group(1) for match in map(SLACK_LINE.match, lines) if match]
        if end is None or len(edges) != 2 or len(slacks) != 1:
            raise CheckError(f"{path}: cannot read the path from {start}")
        port = start if direction == "input" else end
        if port in paths:
            raise CheckError(f"{path}: {port} is reported twice")
        (launch_time, launch, _), (capture_time, capture, _) = edges
        paths[port] = (float(slacks[0]), launch, float(launch_time), capture, float(capture_time))
    return paths


def read_clock_checks(log, text):
    """Period and pulse width checks at the block's clk pin: [(kind, first figure, second figure, slack)], the
    figures as the timer lists them (period and minimum period, or required and actual width)."""
    section = re.search(r"^clock pin checks\n(.*?)^end of clock pin checks", text, re.S | re.M)
    if section is None:
        raise CheckError(f"{log}: no clock pin checks")
    checks = []
    for line in section.group(1).splitlines():
        match = CLOCK_CHECK_LINE.match(line.strip())
        if match:
            level, required, actual, slack, _ = match.groups()
            kind = f"{level} pulse width" if level else "period"
            checks.append((kind, float(required), float(actual), float(slack)))
    return checks


def read_unconstrained(log, text):
    checks = re.search(r"^unconstrained endpoints\n(.*?)^end of checks", text, re.S | re.M)
    if checks is None:
        raise CheckError(f"{log}: no check of the constraints")
    return [line.strip() for line in checks.group(1).splitlines()
            if line.strip() and not re.match(r"Warning: There (are|is) \d+ unconstrained endpoints?\.", line)]


def block_figures(folder, name, corner):
    """Worst slack of each port group and the ports without a path in the level's own timing of its
    delivered netlist, where it was run."""
    path = os.path.join(folder, f"{name}_{corner}.log") if folder else ""
    if not os.path.isfile(path):
        return {}, None
    figures = {}
    untimed = None
    with open(path) as handle:
        for line in handle:
            match = BLOCK_LINE.match(line.strip())
            if match:
                group, setup, hold = match.groups()
                figures[group] = tuple(None if value == "none" else float(value) for value in (setup, hold))
            elif line.startswith("ports without a path:"):
                untimed = set(line.split(":", 1)[1].split())
    return figures, untimed


def number(value):
    return "-" if value is None else f"{value:+.1f}"


def check_corner(args, corner, clocks, entries, top_sdc, faults):
    model = os.path.join(args.views, f"{TOP}_{corner}.lib")
    if not os.path.isfile(model):
        faults.append(f"{corner}: no timing model {model}")
        return
    ports, buses, timed, tree = read_model(model)
    work = os.path.join(args.work, corner)
    os.makedirs(work, exist_ok=True)
    write_netlist(os.path.join(work, "top.v"), ports, buses)
    write_constraints(os.path.join(work, f"top_{corner}.sdc"), ports, clocks, entries, tree)
    log, text = run_timer(corner, model, work, top_sdc, args.platform)
    unconstrained = read_unconstrained(log, text)
    clock_checks = read_clock_checks(log, text)
    if not any(kind == "period" for kind, *_ in clock_checks):
        faults.append(f"{corner}: the model gives no minimum period at {CLOCK_PORT}")
    for kind, first, second, slack in clock_checks:
        if slack < 0 and kind == "period":
            faults.append(f"{corner}: the model needs a period of {second:g} ps at {CLOCK_PORT}, "
                          f"the top gives {first:g} ps")
        elif slack < 0:
            faults.append(f"{corner}: the {kind} at {CLOCK_PORT} is {second:g} ps, the model needs {first:g} ps")
    slacks = {}
    for direction in ("input", "output"):
        for check, delay in (("setup", "max"), ("hold", "min")):
            for port, path in read_paths(os.path.join(work, f"{direction}s_{delay}.rpt"), direction).items():
                slacks.setdefault(port, {})[check] = path

    # every timed pin on a path at each check, against the clock and the edges that the block times it at
    period = clocks[CLOCK_PORT][0]
    untimed = sorted(set(ports) - {CLOCK_PORT} - timed)
    loose = sorted(port for port in timed - {CLOCK_PORT} if set(slacks.get(port, {})) != {"setup", "hold"})
    loose += sorted(endpoint for endpoint in unconstrained if endpoint not in untimed)
    if loose:
        faults.append(f"{corner}: {len(loose)} unconstrained ports, first {', '.join(loose[:SHOWN])}")
    wrong = []
    for port in sorted(slacks):
        clock = AXI_CLOCK if port.startswith(AXI_PREFIX) else CLOCK_PORT
        for check, (_, launch, launch_time, capture, capture_time) in sorted(slacks[port].items()):
            wanted = (clock, CLOCK_PORT) if ports.get(port) == "input" else (CLOCK_PORT, clock)
            relation = capture_time - launch_time
            wanted_relation = clocks[clock][0] if check == "setup" else 0.0
            if (launch, capture) != wanted or abs(relation - wanted_relation) > 0.01:
                wrong.append(f"{port} {check} {launch} to {capture} in {relation:g} ps")
    if wrong:
        faults.append(f"{corner}: {len(wrong)} port paths not at the block's own clock and edges (setup in one "
                      f"cycle of the port's clock, hold at the launch edge), first {'; '.join(wrong[:SHOWN])}")

    block, block_untimed = block_figures(args.block_timing, args.name, corner)
    if block_untimed is not None and block_untimed != set(untimed):
        faults.append(f"{corner}: the model leaves {' '.join(sorted(set(untimed) - block_untimed)) or 'no other port'} "
                      f"untimed and times {' '.join(sorted(block_untimed - set(untimed))) or 'no other port'}, "
                      "unlike the block's own timing")
    minimum = next((actual for kind, _, actual, _ in clock_checks if kind == "period"), None)
    print(f"{args.name} {corner}: insertion delay {tree[0]:g} to {tree[1]:g} ps, core clock {period:g} ps, "
          f"minimum period {'-' if minimum is None else f'{minimum:g}'} ps")
    print(f"  {'group':8} {'ports':>5} {'setup':>8} {'hold':>8} {'block setup':>12} {'block hold':>11}")
    for group in GROUPS:
        members = [port for port in slacks if group_of(port) == group]
        worst = []
        for check in ("setup", "hold"):
            values = sorted((slacks[port][check][0], port) for port in members if check in slacks[port])
            worst.append(values[0][0] if values else None)
            if not values:
                faults.append(f"{corner}: no {check} path checked for {group}")
            failing = [value for value in values if value[0] < 0]
            if failing:
                faults.append(f"{corner}: {len(failing)} {group} ports fail {check}, worst "
                              + ", ".join(f"{port} {slack:+.1f} ps" for slack, port in failing[:SHOWN]))
        own = block.get(group, (None, None))
        print(f"  {group:8} {len(members):>5} {number(worst[0]):>8} {number(worst[1]):>8} "
              f"{number(own[0]):>12} {number(own[1]):>11}")
    if untimed:
        where = "not compared with the block's own timing" if block_untimed is None else \
            "as in the block's own timing" if block_untimed == set(untimed) else "unlike the block's own timing"
        print(f"  no arc in the model, {where}: {' '.join(untimed)}")
    if not block:
        print(f"  no block figures at {corner} in {args.block_timing}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--name", required=True, help="level, as its views folder and limits are named")
    parser.add_argument("--views", required=True, help="folder of the level's views")
    parser.add_argument("--limits", required=True, help="the level's locked limits")
    parser.add_argument("--work", required=True, help="folder for the top's netlist, constraints and logs")
    parser.add_argument("--platform", required=True, help="the kit's platform folder")
    parser.add_argument("--block-timing", help="folder of the views' timing logs, for the block's own figures")
    parser.add_argument("--corners", nargs="+", default=CORNERS)
    args = parser.parse_args()

    faults = []
    top_sdc = os.path.join(args.views, f"{TOP}_top.sdc")
    if not os.path.isfile(top_sdc):
        faults.append(f"no constraints for the top, {top_sdc}")
        top_sdc = None
    try:
        clocks, entries = read_limits(args.limits)
    except (CheckError, OSError, ValueError, KeyError) as error:
        faults.append(str(error))
        args.corners = []
    for corner in args.corners:
        try:
            check_corner(args, corner, clocks, entries, top_sdc, faults)
        except (CheckError, OSError, ValueError, KeyError) as error:
            faults.append(f"{corner}: {error}")
    if faults:
        print(f"views_top {args.name}: FAIL, {len(faults)} faults")
        for fault in faults:
            print(f"  {fault}")
        return 1
    print(f"views_top {args.name}: PASS at {' '.join(args.corners)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
