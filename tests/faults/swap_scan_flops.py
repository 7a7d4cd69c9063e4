import argparse
import sys

parser = argparse.ArgumentParser(description="Swap two neighbouring flops of one chain in a scan-chain view, in place.")
parser.add_argument("view")
parser.add_argument("chain", type=int)
parser.add_argument("position", type=int, help="the flop at this position changes place with the next one")
args = parser.parse_args()

lines = open(args.view).read().splitlines(keepends=True)
found = {}
for index, line in enumerate(lines):
    fields = line.split()
    if len(fields) == 6 and fields[:2] == ["flop", str(args.chain)] and fields[2].isdigit() \
            and int(fields[2]) in (args.position, args.position + 1):
        found[int(fields[2])] = (index, fields)
if len(found) != 2:
    sys.exit(f"chain {args.chain} has no flops at positions {args.position} and {args.position + 1}")

# names and parities change place, the positions stay, so the file still reads as a view
(first, first_fields), (second, second_fields) = found[args.position], found[args.position + 1]
lines[first] = " ".join(first_fields[:3] + second_fields[3:]) + "\n"
lines[second] = " ".join(second_fields[:3] + first_fields[3:]) + "\n"
open(args.view, "w").writelines(lines)
print(f"chain {args.chain}: {first_fields[3]} and {second_fields[3]} swapped at positions {args.position} "
      f"and {args.position + 1}")
