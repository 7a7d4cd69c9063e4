import argparse
import re
import sys


def statement(text, instance):
    """Start and end of an instance's statement in a netlist."""
    escaped = "\\" + instance + " " if not re.fullmatch(r"\w+", instance) else " " + instance + " "
    start = text.find(escaped)
    if start < 0 or text.find(escaped, start + 1) >= 0:
        sys.exit(f"instance {instance} is not found exactly once")
    return start, text.index(";", start)


def pin_net(body, pin):
    match = re.search(r"\." + pin + r"\(([^()]*)\)", body)
    if not match:
        sys.exit(f"no pin {pin} in '{body[:120]}'")
    return match


def cut_scan_in(text, chains_path, chain, index):
    flops = [line.split()[1].replace("\\", "") for line in open(chains_path) if line.split()[0] == str(chain)]
    flop = flops[index]
    start, end = statement(text, flop)
    body = text[start:end]
    net = pin_net(body, "SI")
    print(f"chain {chain} flop {index} ({flop}): SI {net.group(1)} cut")
    return text[:start] + body[:net.start()] + ".SI()" + body[net.end():] + text[end:]


def feed_back(text, port):
    """The flop behind a port takes its own output in place of its reset logic."""
    drivers = {}
    for match in re.finditer(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\(([^;]*)\);", text, re.M):
        master, name, body = match.groups()
        pins = dict(re.findall(r"\.(\w+)\(([^()]*)\)", body))
        for output in ("Y", "QN"):
            if output in pins:
                drivers[pins[output].strip()] = (master, name.lstrip("\\"), pins)
    net = port
    while net in drivers and drivers[net][0].startswith(("BUF", "INV", "HB")):
        net = drivers[net][2]["A"].strip()
    if net not in drivers or "QN" not in drivers[net][2]:
        sys.exit(f"no flop drives {port}")
    _, flop, pins = drivers[net]
    start, end = statement(text, flop)
    body = text[start:end]
    data = pin_net(body, "D")
    print(f"{flop} behind {port}: D {data.group(1)} replaced by its own QN {pins['QN']}")
    return text[:start] + body[:data.start()] + f".D({pins['QN'].strip()})" + body[data.end():] + text[end:]


parser = argparse.ArgumentParser(description="Damage a netlist in place.")
parser.add_argument("netlist")
actions = parser.add_subparsers(dest="action", required=True)
cut = actions.add_parser("cut-scan-in")
cut.add_argument("chains")
cut.add_argument("chain", type=int)
cut.add_argument("index", type=int)
held = actions.add_parser("feed-back")
held.add_argument("port")
args = parser.parse_args()

text = open(args.netlist).read()
if args.action == "cut-scan-in":
    text = cut_scan_in(text, args.chains, args.chain, args.index)
else:
    text = feed_back(text, args.port)
open(args.netlist, "w").write(text)
