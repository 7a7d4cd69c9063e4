import argparse
import math
import re

parser = argparse.ArgumentParser(description="Turn logic cells to SLVT in a DEF and its netlist until a share is reached.")
parser.add_argument("def_file")
parser.add_argument("netlist")
parser.add_argument("--share", type=float, required=True, help="percent of the logic instances")
args = parser.parse_args()

physical = ("TAPCELL", "FILLER", "DECAP", "fakeram")
other_vt = re.compile(r"_ASAP7_75t_(R|L)$")

# instances to turn, in the DEF's order
logic = []
slvt = 0
inside = False
for line in open(args.def_file):
    if line.startswith("COMPONENTS "):
        inside = True
    elif line.startswith("END COMPONENTS"):
        break
    elif inside and line.lstrip().startswith("- "):
        name, master = line.split()[1:3]
        if master.startswith(physical):
            continue
        if master.endswith("_SL"):
            slvt += 1
        else:
            logic.append(name.replace("\\", ""))
total = slvt + len(logic)
chosen = set(logic[:max(0, math.ceil(total * args.share / 100.0) - slvt)])


def turn(line, name):
    fields = line.split(" ")
    for index, field in enumerate(fields):
        if other_vt.search(field):
            fields[index] = other_vt.sub("_ASAP7_75t_SL", field)
            return " ".join(fields)
    raise SystemExit(f"no master to turn for {name}: '{line.strip()}'")


text = []
inside = False
for line in open(args.def_file):
    if line.startswith("COMPONENTS "):
        inside = True
    elif line.startswith("END COMPONENTS"):
        inside = False
    elif inside and line.lstrip().startswith("- ") and line.split()[1].replace("\\", "") in chosen:
        line = turn(line, line.split()[1])
    text.append(line)
open(args.def_file, "w").writelines(text)

text = []
turned = 0
for line in open(args.netlist):
    match = re.match(r"\s*(\w+_ASAP7_75t_(?:R|L))\s+\\?(\S+)\s", line)
    if match and match.group(2) in chosen:
        line = turn(line, match.group(2))
        turned += 1
    text.append(line)
open(args.netlist, "w").writelines(text)
if turned != len(chosen):
    raise SystemExit(f"{len(chosen)} instances turned in the DEF, {turned} in the netlist")
print(f"{len(chosen)} of {total} logic instances turned to SLVT, {slvt + len(chosen)} in all")
