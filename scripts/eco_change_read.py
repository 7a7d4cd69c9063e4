#!/usr/bin/env python3
import argparse
import collections
import pathlib
import sys

STEPS = [
    ("pins", "pins and port cells"),
    ("design", "placement repair_design"),
    ("setup", "placement repair_timing"),
    ("legal", "legalization"),
    ("routed", "routed repair"),
    ("limits", "limits round"),
]
GROUPS = ["sao_out", "sao_in", "dec_in", "side_load", "off_path"]
KINDS = ("added", "resized", "moved", "removed")


class ReadError(Exception):
    pass


def read_changes(path):
    if not path.is_file():
        raise ReadError(f"{path}: missing")
    counts = {}
    cells = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split()
        if len(fields) != 2:
            raise ReadError(f"{path}:{number}: cannot read '{line}'")
        key, value = fields
        if key.startswith("cells_") or key == "instances_changed":
            if not value.isdigit():
                raise ReadError(f"{path}:{number}: cannot read '{line}'")
            counts[key] = int(value)
            continue
        kinds = key.split("+")
        if any(kind not in KINDS for kind in kinds) or value in cells:
            raise ReadError(f"{path}:{number}: cannot read '{line}'")
        cells[value] = set(kinds)

    # the totals at the top must agree with the list below them
    for kind in KINDS:
        listed = sum(kind in kinds for kinds in cells.values())
        if counts.get(f"cells_{kind}") != listed:
            raise ReadError(f"{path}: cells_{kind} is {counts.get(f'cells_{kind}')}, but {listed} are listed")
    if counts.get("instances_changed") != len(cells):
        raise ReadError(f"{path}: instances_changed is {counts.get('instances_changed')}, but {len(cells)} are listed")
    return cells


def read_port_cells(path):
    if not path.is_file():
        raise ReadError(f"{path}: missing")
    groups = collections.defaultdict(set)
    known = {"sao_out", "sao_in", "dec_in"}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split()
        if len(fields) != 2 or fields[0].removesuffix("_load") not in known:
            raise ReadError(f"{path}:{number}: cannot read '{line}'")
        groups[fields[1]].add(fields[0])
    if not groups:
        raise ReadError(f"{path}: no cells")
    return groups


def group_of(name, port_cells):
    groups = port_cells.get(name, set())
    for group in ("sao_out", "sao_in", "dec_in"):
        if group in groups:
            return group
    return "side_load" if groups else "off_path"


def main():
    parser = argparse.ArgumentParser(description="changes of the ECO by step and by port path")
    parser.add_argument("reports", type=pathlib.Path, help="the ECO's reports folder")
    args = parser.parse_args()

    try:
        steps = {step: read_changes(args.reports / f"eco_changes_{step}.rpt") for step, _ in STEPS}
        final = read_changes(args.reports / "eco_changes.rpt")
        port_cells = read_port_cells(args.reports / "eco_port_cells.rpt")
    except ReadError as fault:
        sys.exit(f"eco_change_read: {fault}")

    # each change goes to the first step that shows it
    table = collections.Counter()
    off_path = []
    for name, kinds in sorted(final.items()):
        group = group_of(name, port_cells)
        for kind in sorted(kinds):
            step = next((step for step, _ in STEPS if kind in steps[step].get(name, ())), None)
            if step is None:
                sys.exit(f"eco_change_read: {name} is {kind} at the end, but no step report shows it")
            table[step, group] += 1
            if group == "off_path":
                off_path.append((step, kind, name))
    first_step = {}
    for step, _ in STEPS:
        for name in steps[step]:
            first_step.setdefault(name, step)
    reverted = collections.Counter(step for name, step in first_step.items() if name not in final)

    width = max(len(label) for _, label in STEPS)
    print("changes (added, resized, moved) by the step that made them and the port path they lie on")
    print()
    print(f"{'step':<{width}} " + " ".join(f"{group:>9}" for group in GROUPS + ["total"]))
    for step, label in STEPS:
        row = [table[step, group] for group in GROUPS]
        print(f"{label:<{width}} " + " ".join(f"{count:>9}" for count in row + [sum(row)]))
    row = [sum(table[step, group] for step, _ in STEPS) for group in GROUPS]
    print(f"{'total':<{width}} " + " ".join(f"{count:>9}" for count in row + [sum(row)]))
    print()
    print(f"instances changed: {len(final)}")
    for step, label in STEPS:
        if reverted[step]:
            print(f"changed by {label} and back to the base at the end: {reverted[step]}")
    print()
    print("changes off the port paths")
    labels = dict(STEPS)
    for step, kind, name in off_path:
        print(f"{labels[step]:<{width}} {kind:<8} {name}")


if __name__ == "__main__":
    main()
