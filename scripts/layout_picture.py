#!/usr/bin/env python3
"""Picture of a routed CHEST DEF: cells by unit, macros by role, pin edges and the M8 and M9 grid."""

import argparse
import collections
import re
import sys

import klayout.db as db
import klayout.lay as lay

UNITS = [
    ("u_fe", "front end", "#1f77b4"),
    ("u_acorr", "autocorrelation", "#ff7f0e"),
    ("u_seq", "sequencer", "#2ca02c"),
    ("u_apb", "APB slave", "#d62728"),
    ("u_cdc", "crossings", "#000000"),
    ("u_pbuf", "pilot buffer", "#9467bd"),
    ("u_win", "window", "#8c564b"),
    ("g_lane[0]", "lane 0", "#e377c2"),
    ("g_lane[1]", "lane 1", "#bcbd22"),
    ("u_trk", "tracker", "#17becf"),
    ("u_out", "output", "#393b79"),
]
GREY = "#b0b0b0"
PHYSICAL = re.compile(r"^(TAPCELL|DECAP|FILLER)")

# Synthesis leaves most cells unnamed (_123_), and the timing repair's remapped
# gates too. They take the unit of the cells that share their nets. Cells that
# the layout adds for the clock tree and for repair stay grey.
SYNTHESIZED = re.compile(r"^(_\d+_|remap\d+)$")
CLONE = re.compile(r"^clone_\d+_(.*)$")
PROPAGATION_FANOUT = 12
PROPAGATION_ROUNDS = 40

MACRO_ROLES = [
    (re.compile(r"^u_pbuf\."), "pilot buffer (8 macros)"),
    (re.compile(r"^g_lane\[0\]\."), "coef. lane 0"),
    (re.compile(r"^g_lane\[1\]\."), "coef. lane 1"),
    (re.compile(r"^u_trk\."), "covariance state"),
    (re.compile(r"^u_out\."), "output FIFO"),
]
PIN_GROUPS = [
    (re.compile(r"^cov_"), "cov_*", "#17becf"),
    (re.compile(r"^est_"), "est_*", "#393b79"),
    (re.compile(r"^re_"), "re_*", "#1f77b4"),
    (re.compile(r"^apb_"), "APB", "#d62728"),
    (re.compile(r"^(scan_|test_mode)"), "test", "#7f7f7f"),
    (re.compile(r"^(clk|pclk|rst_n|presetn)$"), "clk, rst", "#000000"),
]
GRID_COLOURS = {"VDD": "#e31a1c", "VSS": "#1f4fbf"}


def unit_of(name):
    plain = name.replace("\\", "")
    clone = CLONE.match(plain)
    if clone:
        plain = clone.group(1).replace("g_lane_0_", "g_lane[0].").replace("g_lane_1_", "g_lane[1].")
    for index, (prefix, title, colour) in enumerate(UNITS):
        if plain.startswith(prefix + ".") or plain.startswith(prefix + "_"):
            return index
    return None


def read_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if words[:1] == ["MACRO"]:
                    macro = words[1]
                elif words[:1] == ["SIZE"] and macro:
                    sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def read_def(path):
    design = {"components": [], "pins": [], "straps": [], "nets": []}
    section = None
    statement = []
    net = None
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                design["scale"] = float(line.split()[3])
            elif line.startswith("DIEAREA"):
                design["die"] = [int(value) for value in re.findall(r"-?\d+", line)]
            elif line.startswith(("COMPONENTS ", "PINS ", "SPECIALNETS ", "NETS ")):
                section = line.split()[0]
            elif line.startswith("END "):
                section = None
            elif section == "COMPONENTS":
                match = re.match(r"\s+- (\S+) (\S+) .*\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)", line)
                if match:
                    name, master, x, y, orient = match.groups()
                    design["components"].append((name, master, int(x), int(y), orient))
            elif section == "PINS":
                statement.append(line)
                if line.rstrip().endswith(";"):
                    text = " ".join(statement)
                    statement = []
                    name = re.match(r"\s*- (\S+)", text).group(1)
                    place = re.search(r"\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \)", text)
                    if place and "+ USE SIGNAL" in text:
                        design["pins"].append((name, int(place.group(1)), int(place.group(2))))
            elif section == "SPECIALNETS":
                match = re.match(r"\s+- (\S+)", line)
                if match:
                    net = match.group(1)
                stripe = re.search(r"(M8|M9) (\d+) \+ SHAPE STRIPE \( (-?\d+) (-?\d+) \) \( (-?\d+|\*) (-?\d+|\*) \)", line)
                if stripe:
                    layer, width, x0, y0, x1, y1 = stripe.groups()
                    x1 = x0 if x1 == "*" else x1
                    y1 = y0 if y1 == "*" else y1
                    design["straps"].append((net, layer, int(width), int(x0), int(y0), int(x1), int(y1)))
            elif section == "NETS":
                if line.startswith("    - "):
                    design["nets"].append([])
                if line.lstrip().startswith(("-", "(")) and design["nets"]:
                    design["nets"][-1].extend(name for name, pin in re.findall(r"\( (\S+) (\S+) \)", line)
                                              if name != "PIN")
    return design


def assign_units(components, nets):
    units = {}
    open_cells = set()
    for name, master, x, y, orient in components:
        if PHYSICAL.match(master):
            continue
        unit = unit_of(name)
        if unit is not None:
            units[name] = unit
        elif SYNTHESIZED.match(name):
            open_cells.add(name)
    neighbours = collections.defaultdict(list)
    for members in nets:
        if len(members) > PROPAGATION_FANOUT:
            continue
        for member in members:
            if member in open_cells:
                neighbours[member].extend(other for other in members if other != member)
    for _ in range(PROPAGATION_ROUNDS):
        found = {}
        for name in open_cells:
            votes = collections.Counter(units[other] for other in neighbours[name] if other in units)
            if votes:
                found[name] = votes.most_common(1)[0][0]
        if not found:
            break
        units.update(found)
        open_cells -= set(found)
    return units


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True, help="cell and macro LEFs, for the cell sizes")
    parser.add_argument("--png", required=True)
    parser.add_argument("--width", type=int, default=800)
    parser.add_argument("--caption", nargs="*", default=[], help="lines under the legend")
    parser.add_argument("--grid-from", type=float, default=248.0,
                        help="x (um) east of which the M8 and M9 straps are drawn over the cells")
    arguments = parser.parse_args()

    sizes = read_sizes(arguments.lef)
    design = read_def(arguments.def_file)
    scale = design["scale"]
    x0, y0, x1, y1 = design["die"]
    units = assign_units(design["components"], design["nets"])

    layout = db.Layout()
    layout.dbu = 1.0 / scale
    top = layout.create_cell("chest")
    layers = {}
    styles = []

    def layer(key, fill, frame=None, pattern=0, width=1):
        if key not in layers:
            index = layout.layer(len(layers) + 1, 0)
            layers[key] = index
            styles.append((len(layers), fill, frame or fill, pattern, width))
        return layers[key]

    um = lambda value: int(round(value * scale))

    def label(key, string, x, y, align=1):
        text = db.Text(string, db.Trans(int(x), int(y)))
        text.halign = align
        text.valign = 1
        top.shapes(key).insert(text)

    # die outline
    top.shapes(layer("die", "#ffffff", "#000000", 1, 2)).insert(db.Box(x0, y0, x1, y1))

    # standard cells by unit
    for index, (prefix, name, colour) in enumerate(UNITS):
        layer(("unit", index), colour)
    layer("other", GREY)
    macros = []
    for name, master, x, y, orient in design["components"]:
        if PHYSICAL.match(master) or master not in sizes:
            continue
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        box = db.Box(x, y, x + um(width), y + um(height))
        if master.startswith(("fakeram", "fakeregfile")):
            macros.append((name.replace("\\", ""), box))
            continue
        unit = units.get(name)
        key = ("unit", unit) if unit is not None else "other"
        top.shapes(layers[key]).insert(box)

    # macros by role, with the row's roles named under the die
    macro_layer = layer("macro", "#f2f2f2", "#000000", 0, 2)
    label_layer = layer("label", "#ffffff")
    groups = collections.defaultdict(list)
    for name, box in macros:
        top.shapes(macro_layer).insert(box)
        role = next((role for pattern, role in MACRO_ROLES if pattern.match(name)), "macro")
        groups[role].append(box)
    for role, boxes in groups.items():
        bound = db.Box()
        for box in boxes:
            bound += box
        if role == "covariance state":
            label(label_layer, "covariance", bound.center().x, bound.center().y + um(3))
            label(label_layer, "state", bound.center().x, bound.center().y - um(3))
        elif role == "output FIFO":
            top.shapes(macro_layer).insert(db.Box(bound.center().x - um(21), bound.bottom - um(8),
                                                  bound.center().x + um(21), bound.bottom - um(1.5)))
            label(label_layer, "output FIFO", bound.center().x, bound.bottom - um(5))
        else:
            label(label_layer, role, bound.center().x, y0 - um(5))

    # pins by interface, drawn as ticks on the edge
    tick = um(4)
    spans = collections.defaultdict(list)
    for index, (pattern, name, colour) in enumerate(PIN_GROUPS):
        layer(("pins", index), colour)
    for name, x, y in design["pins"]:
        group = next((index for index, (pattern, title, colour) in enumerate(PIN_GROUPS) if pattern.match(name)), None)
        if group is None:
            continue
        if y >= y1 - um(1):
            box = db.Box(x - um(0.15), y1, x + um(0.15), y1 + tick)
            spans[(group, "north")].append(x)
        else:
            box = db.Box(x0 - tick, y - um(0.15), x0, y + um(0.15))
            spans[(group, "west")].append(y)
        top.shapes(layers[("pins", group)]).insert(box)
    pin_label_layer = layer("pin_label", "#ffffff")
    for (group, edge), positions in spans.items():
        name = PIN_GROUPS[group][1]
        if edge == "north":
            label(pin_label_layer, name, (min(positions) + max(positions)) / 2, y1 + tick + um(5))
        else:
            label(pin_label_layer, name, x0 - tick - um(2), (min(positions) + max(positions)) / 2, 2)

    # M8 and M9 straps over the east part of the die
    grid_x = um(arguments.grid_from)
    for net, colour in GRID_COLOURS.items():
        layer(("M9", net), colour, colour, 0)
        layer(("M8", net), colour, colour, 5)
    for net, name, width, ax, ay, bx, by in design["straps"]:
        if net not in GRID_COLOURS:
            continue
        half = width // 2
        box = db.Box(min(ax, bx) - (half if ax == bx else 0), min(ay, by) - (half if ay == by else 0),
                     max(ax, bx) + (half if ax == bx else 0), max(ay, by) + (half if ay == by else 0))
        clipped = box & db.Box(grid_x, y0, x1, y1)
        if not clipped.empty():
            top.shapes(layers[(name, net)]).insert(clipped)

    # legend under the die, four entries a row
    entries = [(("unit", index), name) for index, (prefix, name, colour) in enumerate(UNITS)]
    entries += [("other", "clock, repair buffers"), (("M9", "VDD"), "VDD, M8 and M9"), (("M9", "VSS"), "VSS, M8 and M9")]
    legend_text = layer("legend_text", "#ffffff")
    column_width = um(68)
    for number, (key, name) in enumerate(entries):
        x = x0 + (number % 4) * column_width
        y = y0 - um(14) - (number // 4) * um(7)
        top.shapes(layers[key]).insert(db.Box(x, y - um(2), x + um(5), y + um(2)))
        label(legend_text, name, x + um(7), y, 0)
    caption_y = y0 - um(14) - ((len(entries) + 3) // 4) * um(7) - um(2)
    for line, text in enumerate(arguments.caption):
        label(legend_text, text, x0, caption_y - um(6) * line, 0)
    bottom = caption_y - um(6) * len(arguments.caption)

    # render
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "true")
    view.set_config("apply-text-trans", "true")
    view.set_config("default-text-size", "3.6")
    view.set_config("text-font", "0")
    view.set_config("text-color", "#000000")
    view.set_config("min-inst-label-size", "0")
    view.set_config("cell-box-visible", "false")
    view.set_config("bitmap-oversampling", "1")
    index = view.create_layout(False)
    view.cellview(index).layout().assign(layout)
    view.cellview(index).cell_name = "chest"
    for number, fill, frame, pattern, width in styles:
        properties = lay.LayerPropertiesNode()
        properties.source = "%d/0@%d" % (number, index + 1)
        properties.fill_color = int(fill[1:], 16)
        properties.frame_color = int(frame[1:], 16)
        properties.dither_pattern = pattern
        properties.width = width
        view.insert_layer(view.end_layers(), properties)
    view.max_hier()
    box = db.Box(x0 - um(36), bottom, x1 + um(6), y1 + tick + um(10))
    view.zoom_box(db.DBox(box.left / scale, box.bottom / scale, box.right / scale, box.top / scale))
    height = int(round(arguments.width * box.height() / box.width()))
    view.save_image(arguments.png, arguments.width, height)
    placed = sum(1 for name, master, x, y, orient in design["components"] if not PHYSICAL.match(master))
    print("layout_picture: %d cells, %d by unit, %d macros, %d pins, %d straps; %s (%d x %d)" % (
        placed, len(units), len(macros), len(design["pins"]), len(design["straps"]), arguments.png,
        arguments.width, height))
    return 0


if __name__ == "__main__":
    sys.exit(main())
