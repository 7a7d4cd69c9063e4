#!/usr/bin/env python3
"""Layers and cut layers whose shapes a metal-only change alters, read from the routed DEFs."""
import argparse
import collections
import re
import sys

SECTION = re.compile(r"^(SPECIALNETS|NETS|VIAS) (\d+) ;\s*$")
POINT = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)")


class ReadError(Exception):
    pass


def via_layers(lines):
    """Metal and cut layers of each via that the DEF defines itself."""
    layers = {}
    name = None
    for line in lines:
        words = line.split()
        if words[:1] == ["-"]:
            name = words[1]
            layers[name] = set()
        if name and "+ RECT" in line:
            layers[name].add(line.split("+ RECT")[1].split()[0])
        if name and "+ LAYERS" in line:
            layers[name].update(line.split("+ LAYERS")[1].split()[:3])
    return layers


def read_def(path):
    """Wiring of every net as a multiset of shapes, keyed by net name, and the DEF's own vias."""
    try:
        text = open(path).read().splitlines()
    except OSError as error:
        raise ReadError(f"cannot read {path}: {error}")
    nets = {"NETS": {}, "SPECIALNETS": {}}
    vias = []
    section = None
    entry = None
    for line in text:
        match = SECTION.match(line.strip())
        if match:
            section = match.group(1)
            continue
        if line.strip().startswith("END ") and section:
            section = None
            entry = None
            continue
        if section == "VIAS":
            vias.append(line)
            continue
        if section not in nets:
            continue
        stripped = line.strip()
        if stripped.startswith("- "):
            entry = stripped.split()[1]
            nets[section][entry] = collections.Counter()
            layer = None
        if entry is None:
            continue
        for piece in re.split(r"\+ ROUTED|\+ FIXED|\+ COVER|\+ SHIELD \S+|\bNEW\b", stripped)[1:]:
            words = piece.split()
            if not words:
                continue
            layer = words[0]
            shape = " ".join(words)
            nets[section][entry][(layer, shape)] += 1
    if not nets["NETS"]:
        raise ReadError(f"{path}: no NETS section")
    return nets, via_layers(vias)


def shape_layers(shape, own_vias):
    """The metal layer of a wire, and for each via on it the layers that the via's cut joins."""
    layer, text = shape
    layers = {layer}
    for word in text.split():
        if re.match(r"^VIA\d\d|^[A-Za-z]\w*VIA|^via", word) or word in own_vias:
            if word in own_vias:
                layers.update(own_vias[word])
            else:
                found = re.match(r"^VIA(\d)(\d)", word)
                if found:
                    low, high = found.groups()
                    layers.update({f"M{low}", f"V{low}", f"M{high}"})
                else:
                    layers.add(word)
    return layers


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("base", help="routed DEF before the change")
    parser.add_argument("changed", help="routed DEF after the change")
    parser.add_argument("--out", help="report file; default the standard output")
    args = parser.parse_args()
    try:
        base, base_vias = read_def(args.base)
        changed, changed_vias = read_def(args.changed)
    except ReadError as error:
        print(f"FAIL {error}")
        return 1
    vias = {**base_vias, **changed_vias}
    added = collections.Counter()
    removed = collections.Counter()
    touched = set()
    for section in ("NETS", "SPECIALNETS"):
        for name in set(base[section]) | set(changed[section]):
            before = base[section].get(name, collections.Counter())
            after = changed[section].get(name, collections.Counter())
            if before == after:
                continue
            touched.add(name)
            for shape, count in (after - before).items():
                for layer in shape_layers(shape, vias):
                    added[layer] += count
            for shape, count in (before - after).items():
                for layer in shape_layers(shape, vias):
                    removed[layer] += count
    lines = [f"nets_with_new_wiring {len(touched)}"]
    order = sorted(set(added) | set(removed), key=lambda name: (name[0] != "M", int(re.sub(r"\D", "", name) or 0), name))
    lines.append("layer shapes_added shapes_removed")
    for layer in order:
        lines.append(f"{layer} {added[layer]} {removed[layer]}")
    lines.append("layers_changed " + " ".join(order))
    report = "\n".join(lines) + "\n"
    if args.out:
        open(args.out, "w").write(report)
    print(report, end="")
    return 0


if __name__ == "__main__":
    sys.exit(main())
