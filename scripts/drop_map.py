#!/usr/bin/env python3
"""Static drop pictures of the supply rails from the IR step's voltage files, with their worst nodes."""

import argparse
import csv
import os
import sys

import numpy

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from congestion_map import read_def_outline, read_macro_sizes, write_png  # noqa: E402

# 5 x 7 glyphs, one hex row each, most significant of five bits on the left
GLYPHS = {
    "0": "0E 11 13 15 19 11 0E", "1": "04 0C 04 04 04 04 0E", "2": "0E 11 01 02 04 08 1F",
    "3": "1F 02 04 02 01 11 0E", "4": "02 06 0A 12 1F 02 02", "5": "1F 10 1E 01 01 11 0E",
    "6": "06 08 10 1E 11 11 0E", "7": "1F 01 02 04 08 08 08", "8": "0E 11 11 0E 11 11 0E",
    "9": "0E 11 11 0F 01 02 0C",
    "D": "1C 12 11 11 11 12 1C", "S": "0F 10 10 0E 01 01 1E", "V": "11 11 11 11 11 0A 04",
    "a": "00 00 0E 01 0F 11 0F", "b": "10 10 16 19 11 11 1E", "c": "00 00 0E 10 10 11 0E",
    "d": "01 01 0D 13 11 11 0F", "e": "00 00 0E 11 1F 10 0E", "f": "06 09 08 1C 08 08 08",
    "g": "00 0F 11 11 0F 01 0E", "h": "10 10 16 19 11 11 11", "i": "04 00 0C 04 04 04 0E",
    "j": "02 00 06 02 02 12 0C", "k": "10 10 12 14 18 14 12", "l": "0C 04 04 04 04 04 0E",
    "m": "00 00 1A 15 15 11 11", "n": "00 00 16 19 11 11 11", "o": "00 00 0E 11 11 11 0E",
    "p": "00 00 1E 11 1E 10 10", "q": "00 00 0D 13 0F 01 01", "r": "00 00 16 19 10 10 10",
    "s": "00 00 0E 10 0E 01 1E", "t": "08 08 1C 08 08 09 06", "u": "00 00 11 11 11 13 0D",
    "v": "00 00 11 11 11 0A 04", "w": "00 00 11 11 15 15 0A", "x": "00 00 11 0A 04 0A 11",
    "y": "00 00 11 11 0F 01 0E", "z": "00 00 1F 02 04 08 1F",
    ".": "00 00 00 00 00 0C 0C", ",": "00 00 00 00 0C 04 08", "-": "00 00 00 1F 00 00 00",
    "%": "18 19 02 04 08 13 03", "(": "02 04 08 08 08 04 02", ")": "08 04 02 02 02 04 08",
    ":": "00 0C 0C 00 0C 0C 00", "/": "00 01 02 04 08 10 00", "_": "00 00 00 00 00 00 1F",
    "+": "00 04 04 1F 04 04 00", " ": "00 00 00 00 00 00 00",
}

# blue through cyan, green and yellow to red
STOPS = [(0.0, (20, 30, 120)), (0.25, (30, 140, 200)), (0.5, (60, 180, 90)), (0.75, (240, 210, 50)),
         (1.0, (215, 40, 30))]


def colour(shares):
    # 48 steps keep the pictures small
    shares = numpy.round(numpy.clip(shares, 0.0, 1.0) * 48) / 48
    result = numpy.zeros(shares.shape + (3,))
    for (low, low_rgb), (high, high_rgb) in zip(STOPS, STOPS[1:]):
        inside = (shares >= low) & (shares <= high)
        part = (shares[inside] - low) / (high - low)
        for channel in range(3):
            result[inside, channel] = low_rgb[channel] + part * (high_rgb[channel] - low_rgb[channel])
    return result.astype(numpy.uint8)


def text(image, x, y, string, rgb=(0, 0, 0), size=2):
    for character in string:
        glyph = GLYPHS.get(character)
        if glyph is None:
            raise SystemExit(f"drop_map: no glyph for {character!r}")
        for row, bits in enumerate(glyph.split()):
            value = int(bits, 16)
            for column in range(5):
                if value >> (4 - column) & 1:
                    image[y + row * size:y + (row + 1) * size, x + column * size:x + (column + 1) * size] = rgb
        x += 6 * size


def box(image, x0, y0, x1, y1, rgb):
    height, width = image.shape[:2]
    x0, x1 = max(0, min(x0, x1)), min(width - 1, max(x0, x1))
    y0, y1 = max(0, min(y0, y1)), min(height - 1, max(y0, y1))
    image[y0, x0:x1 + 1] = rgb
    image[y1, x0:x1 + 1] = rgb
    image[y0:y1 + 1, x0] = rgb
    image[y0:y1 + 1, x1] = rgb


def read_voltages(path, rail, supply):
    names = []
    points = []
    with open(path) as handle:
        rows = csv.reader(handle)
        header = next(rows, None)
        if not header or header[-1].strip() != "Voltage":
            raise SystemExit(f"drop_map: {path} is not a voltage file")
        for row in rows:
            names.append(row[0])
            points.append((float(row[3]), float(row[4]), float(row[5])))
    if not points:
        raise SystemExit(f"drop_map: {path} holds no node")
    points = numpy.array(points)
    drops = supply - points[:, 2] if rail == "VDD" else points[:, 2]
    return names, points[:, 0], points[:, 1], drops


def draw(path, title, xs, ys, drops_mv, top_mv, worst, die, units, macros, sizes, scale):
    """Worst drop in each square micron, the rail's extent, macros and the worst node."""
    die_w = (die[2] - die[0]) / units
    die_h = (die[3] - die[1]) / units
    bins_w = int(numpy.ceil(die_w))
    bins_h = int(numpy.ceil(die_h))
    map_w = bins_w * scale
    map_h = bins_h * scale
    margin = 10
    bar = 130
    head = 30
    width = margin + map_w + margin + bar
    height = head + map_h + margin
    image = numpy.full((height, width, 3), 255, dtype=numpy.uint8)

    # Rails lie 0.54 um apart, so squares under a micron would leave empty lines.
    columns = numpy.clip((xs - die[0] / units).astype(int), 0, bins_w - 1)
    rows = numpy.clip((die_h - (ys - die[1] / units)).astype(int), 0, bins_h - 1)
    grid = numpy.full((bins_h, bins_w), -1.0)
    numpy.maximum.at(grid, (rows, columns), drops_mv)
    area = numpy.full((bins_h, bins_w, 3), 200, dtype=numpy.uint8)
    filled = grid >= 0
    area[filled] = colour(grid[filled] / top_mv)
    area = area.repeat(scale, axis=0).repeat(scale, axis=1)
    image[head:head + map_h, margin:margin + map_w] = area

    def place(x_um, y_um):
        return (margin + int((x_um - die[0] / units) * scale), head + int((die_h - (y_um - die[1] / units)) * scale))

    x0, y0 = place(xs.min(), ys.max())
    x1, y1 = place(xs.max(), ys.min())
    box(image, x0, y0, x1, y1, (0, 0, 0))
    for master, x, y, orientation in macros:
        if master not in sizes:
            continue
        w, h = sizes[master]
        if orientation in ("W", "E", "FW", "FE"):
            w, h = h, w
        mx0, my0 = place(x / units, y / units + h)
        mx1, my1 = place(x / units + w, y / units)
        box(image, mx0, my0, mx1, my1, (90, 90, 90))
    wx, wy = place(worst[0], worst[1])
    for radius in (5, 6):
        box(image, wx - radius, wy - radius, wx + radius, wy + radius, (0, 0, 0))
    text(image, margin, 8, title)

    # colour scale
    bar_x = margin + map_w + margin
    steps = numpy.linspace(1.0, 0.0, map_h)
    image[head:head + map_h, bar_x:bar_x + 20] = colour(steps)[:, None, :]
    box(image, bar_x, head, bar_x + 19, head + map_h - 1, (0, 0, 0))
    for tick in range(6):
        value = top_mv * tick / 5
        y = head + int((1.0 - tick / 5) * (map_h - 1))
        image[y, bar_x + 20:bar_x + 26] = (0, 0, 0)
        label = f"{value:.1f} mV" if tick == 5 else f"{value:.1f}"
        text(image, bar_x + 29, min(max(y - 7, head), head + map_h - 14), label)
    write_png(path, width, height, image.tobytes())


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--map", nargs=3, action="append", required=True, metavar=("SCENARIO", "RAIL", "CSV"),
                        help="a voltage file of one rail in one scenario")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--macro-lef", nargs="*", default=[])
    parser.add_argument("--supply", type=float, default=0.7)
    parser.add_argument("--factor", type=float, default=1.25, help="power multiple that the maps show")
    parser.add_argument("--run", required=True, help="name of the run, written on each picture")
    parser.add_argument("--out", required=True, help="folder of the pictures, SCENARIO.RAIL.png")
    parser.add_argument("--report", required=True)
    parser.add_argument("--scale", type=int, default=2, help="pixels per um")
    args = parser.parse_args()

    units, die, _, macros = read_def_outline(args.def_file)
    sizes = read_macro_sizes(args.macro_lef)
    missing = sorted({master for master, *_ in macros} - set(sizes))
    if missing:
        raise SystemExit(f"drop_map: no LEF size of {', '.join(missing)}")

    # The grid is linear and every load a constant current, so drops scale
    # exactly with the power.
    maps = []
    for scenario, rail, path in args.map:
        names, xs, ys, drops = read_voltages(path, rail, args.supply)
        drops_mv = drops * 1e3 * args.factor
        worst = int(numpy.argmax(drops_mv))
        maps.append((scenario, rail, names, xs, ys, drops_mv, worst))
    top_mv = max(numpy.ceil(float(drops_mv.max())) for *_, drops_mv, _ in maps)

    os.makedirs(args.out, exist_ok=True)
    with open(args.report, "w") as report:
        report.write(f"# run {args.run}, drops at {args.factor} times each run's power, supply {args.supply} V\n")
        report.write("# scenario rail worst_mv worst_pct x_um y_um instance\n")
        for scenario, rail, names, xs, ys, drops_mv, worst in maps:
            percent = 100.0 * drops_mv[worst] / (args.supply * 1e3)
            report.write(f"{scenario} {rail} {drops_mv[worst]:.3f} {percent:.3f} {xs[worst]:.3f} {ys[worst]:.3f} "
                         f"{names[worst]}\n")
            title = f"{args.run}  {scenario}  {rail}  {args.factor:g}x power, worst {drops_mv[worst]:.1f} mV"
            picture = os.path.join(args.out, f"{scenario}.{rail}.png")
            draw(picture, title, xs, ys, drops_mv, top_mv, (xs[worst], ys[worst]), die, units, macros, sizes,
                 args.scale)
            print(f"drop_map: {picture}, worst {drops_mv[worst]:.3f} mV at ({xs[worst]:.2f}, {ys[worst]:.2f})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
