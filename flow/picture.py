import argparse
import re
import sys
from collections import Counter, defaultdict

import klayout.db as db
import klayout.lay as lay

UNITS = [
    ("u_input", "input stage", "#2f6fd0"),
    ("u_vfilter", "vertical filter", "#20b4c8"),
    ("u_transpose", "transpose buffer", "#f08c1e"),
    ("u_hfilter", "horizontal filter", "#3ca03c"),
    ("u_line_store", "line store", "#9467bd"),
    ("u_output", "output stage", "#d62728"),
    ("u_regs", "registers", "#c8a000"),
]
OTHER = ("clock tree and top", "#9a9a9a")
SPARE = ("spare cell (enlarged)", "#000000")
USED_SPARE = ("spare cell used by the metal change (enlarged)", "#ff00c8")
MACRO = ("SRAM macro", "#e4e4e4", "#303030")
PORT_UNITS = [("dec_", "u_input"), ("sao_", "u_output"), ("spill_", "u_line_store"),
              ("fill_", "u_line_store"), ("s_axi_", "u_regs")]
SKIPPED_MASTERS = re.compile(r"^(FILLER|TAPCELL|DECAP)")
WIDE_NET = 40
ROUNDS = 30


def read_sizes(lef_files):
    sizes = {}
    blocks = set()
    for path in lef_files:
        macro = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                elif words[0] == "CLASS" and macro and words[1] == "BLOCK":
                    blocks.add(macro)
                elif words[0] == "SIZE" and macro:
                    sizes[macro] = (float(words[1]), float(words[3]))
    return sizes, blocks


def statements(handle):
    """DEF statements of the current section, up to its END line."""
    text = []
    for line in handle:
        if line.startswith("END "):
            return
        text.append(line)
        if line.rstrip().endswith(";"):
            yield " ".join(text)
            text = []


def read_def(path):
    dbu = 1000
    die = None
    components = {}
    pins = []
    nets = []
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                dbu = int(line.split()[3])
            elif line.startswith("DIEAREA"):
                values = [int(value) for value in re.findall(r"-?\d+", line)]
                die = (min(values[0::2]), min(values[1::2]), max(values[0::2]), max(values[1::2]))
            elif line.startswith("COMPONENTS "):
                for statement in statements(handle):
                    words = statement.split()
                    match = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", statement)
                    if match:
                        components[words[1]] = (words[2], int(match[1]), int(match[2]), match[3])
            elif line.startswith("PINS "):
                for statement in statements(handle):
                    if "+ USE POWER" in statement or "+ USE GROUND" in statement:
                        continue
                    name = statement.split()[1]
                    shape = re.search(r"\+ LAYER \S+ \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", statement)
                    place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", statement)
                    if not shape or not place:
                        raise SystemExit(f"{path}: cannot read pin {name}")
                    x, y = int(place[1]), int(place[2])
                    pins.append((name, x + int(shape[1]), y + int(shape[2]), x + int(shape[3]), y + int(shape[4])))
            elif line.startswith("NETS "):
                for statement in statements(handle):
                    head = statement.split("+", 1)[0]
                    members = [inst for inst, _ in re.findall(r"\( (\S+) (\S+) \)", head) if inst != "PIN"]
                    if 1 < len(members) <= WIDE_NET:
                        nets.append(members)
    if die is None or not components:
        raise SystemExit(f"{path}: no die area or components")
    return dbu, die, components, pins, nets


def unit_of(name):
    for prefix, _, _ in UNITS:
        if name.startswith(prefix + "\\/") or name.startswith(prefix + "/"):
            return prefix
    return None


def label_cells(components, nets):
    """Unit of each cell from its name, or else from the cells that it shares nets with.

    Synthesis leaves most gates without a unit name. Each round gives such a cell the unit that
    most of its neighbours already have, and nets wider than WIDE_NET (clock, reset, scan enable)
    are not followed. Clock buffers keep no unit.
    """
    labels = {name: unit_of(name) for name in components}
    neighbours = defaultdict(list)
    for members in nets:
        for member in members:
            neighbours[member].append(members)
    for _ in range(ROUNDS):
        found = {}
        for name, label in labels.items():
            if label is not None or name.startswith("clkbuf") or name not in neighbours:
                continue
            votes = Counter(labels.get(other) for members in neighbours[name] for other in members)
            votes.pop(None, None)
            if votes:
                found[name] = votes.most_common(1)[0][0]
        if not found:
            break
        labels.update(found)
    return labels


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--width", type=int, default=1300)
    parser.add_argument("--around", help="zoom to the pins whose names start with this")
    parser.add_argument("--used", help="map of a metal change, whose spares are drawn in a colour of their own")
    args = parser.parse_args()
    used = set()
    if args.used:
        rows = [line.split() for line in open(args.used).read().splitlines()[1:] if line.strip()]
        used = {row[1] for row in rows}
        if not used:
            raise SystemExit(f"{args.used}: no spare in the map")

    sizes, blocks = read_sizes(args.lef)
    dbu, die, components, pins, nets = read_def(args.def_file)
    labels = label_cells(components, nets)

    layout = db.Layout()
    layout.dbu = 1.0 / dbu
    top = layout.create_cell("picture")
    layers = {prefix: layout.layer(index + 1, 0) for index, (prefix, _, _) in enumerate(UNITS)}
    other_layer = layout.layer(20, 0)
    macro_layer = layout.layer(21, 0)
    die_layer = layout.layer(22, 0)
    pin_layers = {None: layout.layer(23, 0)}
    pin_layers.update({prefix: layout.layer(30 + index, 0) for index, (prefix, _, _) in enumerate(UNITS)})
    text_layer = layout.layer(40, 0)
    spare_layer = layout.layer(24, 0)
    used_layer = layout.layer(25, 0)

    # cells and macros
    for name, (master, x, y, orient) in components.items():
        if SKIPPED_MASTERS.match(master):
            continue
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        box = db.Box(x, y, x + round(width * dbu), y + round(height * dbu))
        if master in blocks:
            top.shapes(macro_layer).insert(box)
        elif name in used:
            top.shapes(used_layer).insert(box.enlarged(3 * dbu, 3 * dbu))
        elif name.startswith("spare_"):
            top.shapes(spare_layer).insert(box.enlarged(dbu, dbu))
        else:
            top.shapes(layers.get(labels[name], other_layer)).insert(box)
    lx, ly, ux, uy = die
    top.shapes(die_layer).insert(db.Box(lx, ly, ux, uy))

    # Pins are a fraction of a micron wide, so each is drawn as a bar across the edge, coloured by
    # the unit that its interface belongs to.
    reach = round((1.2 if args.around else 4.0) * dbu)
    for name, x1, y1, x2, y2 in pins:
        unit = next((unit for prefix, unit in PORT_UNITS if name.startswith(prefix)), None)
        if x1 <= lx:
            box = db.Box(lx - reach, y1, lx + reach // 2, y2)
        elif x2 >= ux:
            box = db.Box(ux - reach // 2, y1, ux + reach, y2)
        elif y1 <= ly:
            box = db.Box(x1, ly - reach, x2, ly + reach // 2)
        else:
            box = db.Box(x1, uy - reach // 2, x2, uy + reach)
        top.shapes(pin_layers[unit]).insert(box)

    # view area, with a legend column to the east
    margin = 6 * dbu
    if args.around:
        chosen = [pin for pin in pins if pin[0].startswith(args.around)]
        if not chosen:
            raise SystemExit(f"{args.def_file}: no pin starts with {args.around}")
        area = db.Box(min(pin[1] for pin in chosen) - margin, min(pin[2] for pin in chosen) - 70 * dbu,
                      max(pin[3] for pin in chosen) + margin, max(pin[4] for pin in chosen) + margin)
        area = area & db.Box(lx - margin, ly - margin, ux + margin, uy + margin)
    else:
        area = db.Box(lx - margin, ly - margin, ux + margin, uy + margin)
    text_height = round(area.height() * 0.035)
    legend_x = area.right + text_height
    entries = [(layers[prefix], label) for prefix, label, _ in UNITS]
    entries += [(other_layer, OTHER[0]), (spare_layer, SPARE[0])]
    if used:
        entries.append((used_layer, USED_SPARE[0]))
    entries.append((macro_layer, MACRO[0]))
    generator = db.TextGenerator.default_generator()
    scale = text_height * layout.dbu / generator.dheight()
    longest = 0
    for index, (layer, label) in enumerate(entries):
        y = area.top - round((index + 1) * 1.8 * text_height)
        top.shapes(layer).insert(db.Box(legend_x, y, legend_x + text_height, y + text_height))
        text = generator.text(label, layout.dbu, scale).moved(legend_x + round(1.6 * text_height), y)
        top.shapes(text_layer).insert(text)
        longest = max(longest, text.bbox().right - legend_x)
    area = area + db.Box(area.left, area.bottom, legend_x + longest + text_height, area.top)

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.show_layout(layout, False)
    view.max_hier()
    view.clear_layers()

    def show(layer, fill, frame=None, pattern=0):
        node = lay.LayerPropertiesNode()
        info = layout.get_info(layer)
        node.source = f"{info.layer}/{info.datatype}@1"
        node.fill_color = int(fill[1:], 16)
        node.frame_color = int((frame or fill)[1:], 16)
        node.dither_pattern = pattern
        view.insert_layer(view.end_layers(), node)

    for prefix, _, colour in UNITS:
        show(pin_layers[prefix], colour)
    show(pin_layers[None], "#000000")
    show(used_layer, USED_SPARE[1])
    show(spare_layer, SPARE[1])
    show(text_layer, "#000000")
    show(die_layer, "#000000", pattern=1)
    show(macro_layer, MACRO[1], MACRO[2])
    for prefix, _, colour in UNITS:
        show(layers[prefix], colour)
    show(other_layer, OTHER[1])

    height = round(args.width * area.height() / area.width())
    view.save_image_with_options(args.out, args.width, height, 0, 1, 0, area.to_dtype(layout.dbu), False)
    labelled = sum(1 for label in labels.values() if label)
    print(f"{args.out}: {len(components)} components, {labelled} by unit, {len(pins)} pins, {args.width}x{height}")


if __name__ == "__main__":
    sys.exit(main())
