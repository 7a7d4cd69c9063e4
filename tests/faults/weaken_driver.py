import argparse
import glob
import gzip
import os
import re
import sys

parser = argparse.ArgumentParser(description="Give the cell that drives macro input pins the weakest drive of its kind, "
                                             "in a netlist view.")
parser.add_argument("netlist")
parser.add_argument("--pin", nargs=2, metavar=("MACRO", "PIN"), help="one macro pin, such as ce_in or wd_in[3]")
parser.add_argument("--shared", type=int, help="else the first net, by name, that reaches at least this many macro pins")
parser.add_argument("--cell", help="this cell in place of the weakest of the driver's kind")
args = parser.parse_args()
if bool(args.pin) == bool(args.shared):
    sys.exit("weaken_driver: give --pin or --shared")

statements = open(args.netlist).read().split(";")


def connections(statement):
    """{pin: [nets]} of one instance, buses most significant bit first."""
    pins = {}
    for pin, value in re.findall(r"\.(\w+)\(\s*(\{[^}]*\}|[^()\s]+)\s*\)", statement):
        pins[pin] = [name.strip() for name in value.strip("{}").split(",")]
    return pins


# nets on macro inputs
macro_nets = {}
for statement in statements:
    words = statement.split()
    if len(words) > 1 and words[0].startswith("fakeram"):
        name = words[1].lstrip("\\")
        for pin, nets in connections(statement).items():
            if pin.endswith("_in") and pin != "clk":
                for index, net in enumerate(nets):
                    bit = f"{pin}[{len(nets) - 1 - index}]" if len(nets) > 1 else pin
                    macro_nets.setdefault(net, []).append(f"{name}/{bit}")
if args.pin:
    wanted = f"{args.pin[0]}/{args.pin[1]}"
    chosen = [net for net, pins in macro_nets.items() if wanted in pins]
else:
    chosen = sorted(net for net, pins in macro_nets.items() if len(pins) >= args.shared)
if not chosen:
    sys.exit("weaken_driver: no macro input net matches")

cells = set()
platform = os.environ.get("PLATFORM_DIR", "/opt/orfs/flow/platforms/asap7")
for path in glob.glob(os.path.join(platform, "lib/NLDM/asap7sc7p5t_*_SS_nldm_*.lib*")):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        cells.update(re.findall(r"^\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", handle.read(), re.M))
if not cells:
    sys.exit(f"weaken_driver: no Liberty cells under {platform}")

# the driver, whose output is Y, of the first chosen net that has a weaker cell
drivers = {}
for index, statement in enumerate(statements):
    match = re.search(r"\.Y\(\s*([^()\s]+)\s*\)", statement)
    if match:
        drivers[match.group(1)] = index
for net in chosen:
    if net not in drivers:
        continue
    index = drivers[net]
    statement = statements[index]
    master = statement.split()[0]
    weak = args.cell
    if weak is None:
        kind = re.match(r"(.*?)x(p?\d+)(p\d+)?f?_ASAP7_75t_(\w+)$", master)
        if not kind:
            continue
        weak = next((name for name in (f"{kind.group(1)}{drive}_ASAP7_75t_{kind.group(4)}"
                                       for drive in ("xp33", "xp5", "xp67", "x1", "x2"))
                     if name in cells and name != master), None)
        if weak is None:
            continue
    statements[index] = statement.replace(master, weak, 1)
    open(args.netlist, "w").write(";".join(statements))
    print(f"{statement.split()[1]}: {master} -> {weak}, driving {net} to {len(macro_nets[net])} macro pins")
    sys.exit(0)
sys.exit("weaken_driver: no driver of the chosen nets has a weaker cell")
