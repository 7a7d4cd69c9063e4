import argparse
import sys

parser = argparse.ArgumentParser(description="Give one role of a metal change's spare map another spare, in place.")
parser.add_argument("map")
parser.add_argument("role")
parser.add_argument("spare")
args = parser.parse_args()

lines = open(args.map).read().splitlines(keepends=True)
hits = 0
for index, line in enumerate(lines):
    fields = line.split()
    if fields and fields[0] == args.role:
        lines[index] = " ".join([fields[0], args.spare] + fields[2:]) + "\n"
        hits += 1
if hits != 1:
    sys.exit(f"the role {args.role} is in the map {hits} times")
open(args.map, "w").writelines(lines)
print(f"{args.role} now names {args.spare}")
