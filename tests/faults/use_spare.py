import argparse
import fnmatch
import os
import re
import sys

parser = argparse.ArgumentParser(description="Move one input of a spare cell from its tie net to another net, "
                                             "in a DEF and its netlist in place.")
parser.add_argument("def_file")
parser.add_argument("netlist")
parser.add_argument("spare", help="instance name or pattern; the first match in the DEF is taken")
parser.add_argument("pin")
parser.add_argument("net", help="net that the pin joins")
args = parser.parse_args()

# first spare that matches
spare = None
inside = False
for line in open(args.def_file):
    if line.startswith("COMPONENTS "):
        inside = True
    elif line.startswith("END COMPONENTS"):
        break
    elif inside and line.lstrip().startswith("- ") and fnmatch.fnmatchcase(line.split()[1], args.spare):
        spare = line.split()[1]
        break
if spare is None:
    sys.exit(f"no component matches {args.spare} in {args.def_file}")
connection = f"( {spare} {args.pin} )"

# DEF: the connection leaves its net's head and joins the head of the new net
moved = joined = 0
section = None
temporary = args.def_file + ".moving"
with open(args.def_file) as source, open(temporary, "w") as target:
    for line in source:
        if line.startswith("NETS "):
            section = "NETS"
        elif line.startswith("END NETS"):
            section = None
        elif section == "NETS" and not line.startswith("      NEW "):
            words = line.split()
            if len(words) > 1 and words[0] == "-":
                current = words[1]
            if connection in line:
                old_net = current
                line = line.replace(" " + connection, "", 1)
                moved += 1
            if words[:2] == ["-", args.net]:
                line = line.replace(f"- {args.net} ", f"- {args.net} {connection} ", 1)
                joined += 1
        target.write(line)
if moved != 1 or joined != 1:
    os.remove(temporary)
    sys.exit(f"{connection} found {moved} times, net {args.net} {joined} times in {args.def_file}")
os.replace(temporary, args.def_file)

# netlist
text = open(args.netlist).read()
start = text.find(f" {spare} (")
if start < 0 or text.find(f" {spare} (", start + 1) >= 0:
    sys.exit(f"{spare} is not found exactly once in {args.netlist}")
end = text.index(";", start)
body, count = re.subn(r"\." + args.pin + r"\([^()]*\)", f".{args.pin}({args.net})", text[start:end])
if count != 1:
    sys.exit(f"no pin {args.pin} on {spare} in {args.netlist}")
open(args.netlist, "w").write(text[:start] + body + text[end:])
print(f"{spare}/{args.pin}: {old_net} -> {args.net}")
