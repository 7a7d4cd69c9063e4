#!/usr/bin/env python3
import argparse
import sys


class ReadError(Exception):
    pass


def read_block_masters(paths):
    """Names of the LEF macros of class BLOCK."""
    masters = set()
    for path in paths:
        macro = None
        with open(path) as lef:
            for line in lef:
                words = line.replace(";", " ").split()
                if len(words) == 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and len(words) >= 2 and words[0] == "CLASS":
                    if words[1] == "BLOCK":
                        masters.add(macro)
                    macro = None
    if not masters:
        raise ReadError(f"no BLOCK macro in {' '.join(paths)}")
    return masters


def read_macros(path, masters):
    """{instance: (master, status, x, y, orientation)} of every component whose master is a block."""
    macros = {}
    with open(path) as handle:
        lines = enumerate(handle, 1)
        for number, line in lines:
            if line.startswith("COMPONENTS "):
                break
        else:
            raise ReadError(f"{path} has no COMPONENTS section")
        statement, first = [], 0
        for number, line in lines:
            text = line.strip()
            if text.startswith("END COMPONENTS") and not statement:
                return macros
            if not statement:
                first = number
            statement += text.split()
            if not text.endswith(";"):
                continue
            words, statement = statement, []
            if len(words) < 3 or words[0] != "-":
                raise ReadError(f"{path}:{first}: cannot read component {' '.join(words)[:60]!r}")
            if words[2] not in masters:
                continue
            place = None
            for index, word in enumerate(words):
                if word in ("PLACED", "FIXED", "COVER", "FIRM"):
                    values = words[index + 1:index + 6]
                    if len(values) < 5 or values[0] != "(" or values[3] != ")":
                        raise ReadError(f"{path}:{first}: cannot read the place of {words[1]}")
                    place = (word, int(values[1]), int(values[2]), values[4])
            macros[words[1]] = (words[2],) + (place or ("UNPLACED", 0, 0, "-"))
    raise ReadError(f"{path}: COMPONENTS has no END line")


def describe(macro):
    master, status, x, y, orientation = macro
    return f"{master} {status} ( {x} {y} ) {orientation}"


def main():
    parser = argparse.ArgumentParser(description="Hold every macro of the ECO's DEF to its place in the base's DEF.")
    parser.add_argument("base", help="DEF of the base")
    parser.add_argument("eco", help="DEF of the ECO")
    parser.add_argument("--lef", nargs="+", required=True, help="LEF views that mark the macros as blocks")
    parser.add_argument("--count", type=int, help="macros that the base must hold")
    args = parser.parse_args()

    try:
        masters = read_block_masters(args.lef)
        base, eco = (read_macros(path, masters) for path in (args.base, args.eco))
    except (OSError, ReadError, ValueError) as error:
        print(f"error: {error}")
        return 2
    if not base or (args.count is not None and len(base) != args.count):
        print(f"error: the base holds {len(base)} macros, not {args.count or 'one or more'}")
        return 2

    found = []
    for name in sorted(base.keys() | eco.keys()):
        if name not in eco:
            found.append(f"macro {name}: missing from the ECO, was {describe(base[name])}")
        elif name not in base:
            found.append(f"macro {name}: only in the ECO, {describe(eco[name])}")
        elif base[name] != eco[name]:
            found.append(f"macro {name}: was {describe(base[name])}, is {describe(eco[name])}")
    for line in found:
        print(line)
    if found:
        print(f"macros differ from the base in {len(found)} place" + "s" * (len(found) > 1))
        return 1
    print(f"macros match: {len(base)} at their base place and orientation")
    return 0


if __name__ == "__main__":
    sys.exit(main())
