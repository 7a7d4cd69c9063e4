import argparse
import sys

parser = argparse.ArgumentParser(description="Give one flop of a scan-chain view another spare mark, in place.")
parser.add_argument("view")
parser.add_argument("flop")
parser.add_argument("mark", choices=["yes", "used", "no"])
args = parser.parse_args()

lines = open(args.view).read().splitlines(keepends=True)
hits = 0
for index, line in enumerate(lines):
    fields = line.split()
    if len(fields) == 6 and fields[0] == "flop" and fields[3] == args.flop:
        lines[index] = " ".join(fields[:5] + [args.mark]) + "\n"
        hits += 1
if hits != 1:
    sys.exit(f"{args.flop} is in the view {hits} times")
open(args.view, "w").writelines(lines)
print(f"{args.flop} marked {args.mark}")
