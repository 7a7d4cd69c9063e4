import argparse
import os
import re
import sys

parser = argparse.ArgumentParser(description="Move or turn one placed component of a DEF in place.")
parser.add_argument("def_file")
parser.add_argument("component", help="instance name, with or without the DEF's escapes")
parser.add_argument("--dx", type=float, default=0.0, help="um")
parser.add_argument("--dy", type=float, default=0.0, help="um")
parser.add_argument("--orient")
parser.add_argument("--prefix", action="store_true", help="move the first component whose name starts so")
args = parser.parse_args()

place = re.compile(r"\+ (PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\w+)")
wanted = args.component.replace("\\", "")
dbu = None
moved = 0
temporary = args.def_file + ".moving"
with open(args.def_file) as source, open(temporary, "w") as target:
    for line in source:
        if dbu is None and line.startswith("UNITS DISTANCE MICRONS"):
            dbu = int(line.split()[3])
        words = line.split()
        name = words[1].replace("\\", "") if len(words) > 2 and words[0] == "-" else None
        if name is not None and (name == wanted or args.prefix and not moved and name.startswith(wanted)):
            match = place.search(line)
            if not match or dbu is None:
                sys.exit(f"cannot move {args.component}: '{line.strip()}'")
            status, x, y, orient = match.groups()
            x = int(x) + round(args.dx * dbu)
            y = int(y) + round(args.dy * dbu)
            line = line[:match.start()] + f"+ {status} ( {x} {y} ) {args.orient or orient}" + line[match.end():]
            print(f"{name}: {match.group(0)} -> + {status} ( {x} {y} ) {args.orient or orient}")
            moved += 1
        target.write(line)
if moved != 1:
    os.remove(temporary)
    sys.exit(f"{args.component} found {moved} times in {args.def_file}")
os.replace(temporary, args.def_file)
