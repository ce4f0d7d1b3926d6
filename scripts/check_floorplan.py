#!/usr/bin/env python3
"""Check a placed CHEST layout against the floorplan plan, the pin order and the scan plan."""

import argparse
import collections
import os
import re
import sys

# sideband fields of each north interface, most significant first
NORTH_INTERFACES = [
    ("cov", ["cov_carrier", "cov_coreset", "cov_beat", "cov_last"], "cov_data"),
    ("est", ["est_carrier", "est_coreset", "est_symbol", "est_rb", "est_sc", "est_last"], "est_data"),
    ("re", ["re_carrier", "re_frame", "re_slot", "re_symbol", "re_first", "re_last"], "re_data"),
]
WEST_UPPER = ["apb_psel", "apb_penable", "apb_pwrite", "apb_paddr", "apb_pwdata", "apb_prdata", "apb_pready",
              "apb_pslverr", "scan_en", "test_mode", "scan_in", "scan_out"]
WEST_LOWER = ["clk", "rst_n", "pclk", "presetn"]
LAYER_ORDER = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]
SUPPLY_NETS = {"VDD", "VSS"}
CLOCK_PORTS = {"clk", "pclk"}

# Position tolerance for macros, in um: place_macro puts pins on tracks.
TOLERANCE = 0.1


class Failures:
    def __init__(self):
        self.items = []

    def add(self, check, text):
        self.items.append(f"{check}: {text}")


def read_settings(path):
    settings = {}
    with open(path) as text:
        for line in text:
            match = re.match(r"^\s*set\s+(\w+)\s+(\S+)\s*$", line)
            if match:
                value = match.group(2)
                try:
                    settings[match.group(1)] = float(value)
                except ValueError:
                    settings[match.group(1)] = value
    needed = ["core_width", "core_height", "core_utilization", "utilization_tolerance", "core_margin", "column_width", "column_height",
              "column_channel", "pilot_columns", "stack_macros", "stack_gap", "pair_gap", "north_band", "fifo_channel", "signal_top_layer",
              "scan_chains", "scan_chains_clk", "scan_chains_pclk", "north_pin_layer", "west_pin_layer"]
    missing = [name for name in needed if name not in settings]
    if missing:
        raise SystemExit(f"check_floorplan: {path} lacks {', '.join(missing)}")
    return settings


def read_lefs(paths):
    """Masters: size, class and pin directions."""
    masters = {}
    for path in paths:
        name = None
        pin = None
        with open(path) as text:
            for line in text:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name = words[1]
                    masters[name] = {"size": None, "class": None, "pins": {}}
                elif name is None:
                    continue
                elif words[0] == "SIZE" and pin is None:
                    masters[name]["size"] = (float(words[1]), float(words[3]))
                elif words[0] == "CLASS" and pin is None:
                    masters[name]["class"] = words[1]
                elif words[0] == "PIN":
                    pin = words[1]
                elif words[0] == "DIRECTION" and pin is not None:
                    masters[name]["pins"][pin] = words[1]
                elif words[0] == "END" and len(words) > 1:
                    if words[1] == pin:
                        pin = None
                    elif words[1] == name:
                        name = None
    return masters


def def_statements(text, section):
    """The statements of one DEF section, each joined onto one line."""
    start = re.search(rf"^{section}\s+\d+\s*;", text, re.M)
    if not start:
        return None
    end = text.index(f"END {section}", start.end())
    body = text[start.end():end]
    return [" ".join(part.split()) for part in body.split(";") if part.strip().startswith("-")]


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) / units for v in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]

    components = {}
    for statement in def_statements(text, "COMPONENTS") or []:
        match = re.match(r"- (\S+) (\S+) .*?\+ (?:PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", statement)
        if match:
            components[match.group(1)] = {"master": match.group(2), "x": int(match.group(3)) / units,
                                          "y": int(match.group(4)) / units, "orient": match.group(5)}
        else:
            name, master = statement.split()[1:3]
            components[name] = {"master": master, "x": None, "y": None, "orient": None}

    pins = {}
    for statement in def_statements(text, "PINS") or []:
        name = statement.split()[1]
        net = re.search(r"\+ NET (\S+)", statement).group(1)
        layer = re.search(r"\+ LAYER (\S+)", statement)
        placed = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \)", statement)
        pins[name] = {"net": net, "layer": layer.group(1) if layer else None,
                      "x": int(placed.group(1)) / units if placed else None,
                      "y": int(placed.group(2)) / units if placed else None}

    nets = {}
    routed_layers = collections.Counter()
    for statement in def_statements(text, "NETS") or []:
        name = statement.split()[1]
        connections = re.findall(r"\( (\S+) (\S+) \)", statement.split("+")[0])
        nets[name] = [(inst, pin) for inst, pin in connections if inst != "PIN" and not re.match(r"^-?\d+$", inst)]
        for layer in re.findall(r"(?:ROUTED|NEW) (\S+)", statement):
            routed_layers[layer] += 1
    return {"die": die, "components": components, "pins": pins, "nets": nets, "routed_layers": routed_layers}


def read_netlist_cells(path):
    cells = collections.Counter()
    instance = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$\[\]\.]*)\s*\(")
    skip = {"module", "input", "output", "inout", "wire", "assign", "endmodule"}
    with open(path) as text:
        for line in text:
            match = instance.match(line)
            if match and match.group(1) not in skip:
                cells[match.group(1)] += 1
    return cells


def bus_bits(ports, name):
    bits = []
    for port in ports:
        match = re.match(rf"^{re.escape(name)}\[(\d+)\]$", port)
        if match:
            bits.append(int(match.group(1)))
    return bits


def expand(ports, name, descending=True):
    bits = bus_bits(ports, name)
    if not bits:
        return [name] if name in ports else []
    return [f"{name}[{bit}]" for bit in sorted(bits, reverse=descending)]


def expected_pin_order(ports):
    north = []
    for prefix, sideband, data in NORTH_INTERFACES:
        north += [f"{prefix}_valid", f"{prefix}_ready"]
        for field in sideband:
            north += expand(ports, field)
        north += expand(ports, data, descending=False)
    west = []
    for name in WEST_UPPER + WEST_LOWER:
        west += expand(ports, name)
    return north, west


def unescape(name):
    return name.replace("\\", "")


def check_utilization(settings, layout, masters, netlist, failures):
    x0, y0, x1, y1 = layout["die"]
    margin = settings["core_margin"]
    core_width = x1 - x0 - 2 * margin
    core_height = y1 - y0 - 2 * margin
    core_area = core_width * core_height
    if not (near(core_width, settings["core_width"]) and near(core_height, settings["core_height"])):
        failures.add("outline", f"core {core_width:.3f} x {core_height:.3f} um is not the frozen "
                                f"{settings['core_width']:.3f} x {settings['core_height']:.3f} um")
    area = 0.0
    for master, count in netlist.items():
        if master not in masters or masters[master]["size"] is None:
            failures.add("utilization", f"no LEF size for {master}, which the netlist uses")
            continue
        width, height = masters[master]["size"]
        area += width * height * count
    utilization = area / core_area
    target = settings["core_utilization"]
    print(f"utilization at the floorplan: {area:.1f} um2 of cells and macros over {core_area:.1f} um2 "
          f"of core, {100 * utilization:.2f}%")
    if abs(utilization - target) > settings["utilization_tolerance"] + 1e-9:
        failures.add("utilization", f"{100 * utilization:.2f}% is outside {100 * target:.0f}% "
                                    f"+- {100 * settings['utilization_tolerance']:.0f} points")
    return (x0 + margin, y0 + margin, x1 - margin, y1 - margin)


def macro_box(component, masters):
    width, height = masters[component["master"]]["size"]
    if component["orient"] in ("W", "E", "FW", "FE"):
        width, height = height, width
    return (component["x"], component["y"], component["x"] + width, component["y"] + height)


def near(a, b):
    return abs(a - b) <= TOLERANCE


def pins_span(layout, prefix):
    xs = [pin["x"] for name, pin in layout["pins"].items() if name.startswith(prefix) and pin["x"] is not None]
    return (min(xs), max(xs)) if xs else None


def check_macros(settings, layout, masters, netlist, core, failures):
    macros = {name: component for name, component in layout["components"].items()
              if masters.get(component["master"], {}).get("class") == "BLOCK"}
    by_master = collections.defaultdict(list)
    for name, component in macros.items():
        if component["x"] is None:
            failures.add("macros", f"{unescape(name)} is not placed")
            continue
        by_master[component["master"]].append(name)

    # The lane count comes from the netlist's coefficient macros, one stack a lane.
    stack_macros = int(settings["stack_macros"])
    coefficient_count = netlist.get("fakeram_256x64", 0)
    lanes = coefficient_count // stack_macros
    if lanes < 2 or lanes % 2 or lanes * stack_macros != coefficient_count:
        failures.add("macros", f"{coefficient_count} coefficient macros in the netlist make no even number "
                               f"of {stack_macros}-macro stacks")
        return
    expected = {"fakeram_256x128": int(settings["pilot_columns"]), "fakeram_256x64": coefficient_count,
                "fakeram7_64x256": 1, "fakeregfile_64x64": 2}
    for master, count in expected.items():
        if netlist.get(master, 0) != count:
            failures.add("macros", f"the netlist has {netlist.get(master, 0)} instances of {master}, {count} planned")
        if len(by_master[master]) != count:
            failures.add("macros", f"{len(by_master[master])} instances of {master}, {count} planned")
    if any(len(by_master[master]) != count for master, count in expected.items()):
        return
    print(f"macros: {lanes} lanes, {lanes + expected['fakeram_256x128']} columns in the south row")

    # overlaps and the core
    boxes = {name: macro_box(component, masters) for name, component in macros.items()}
    names = sorted(boxes)
    for index, first in enumerate(names):
        a = boxes[first]
        if a[0] < core[0] - 1e-6 or a[1] < core[1] - 1e-6 or a[2] > core[2] + 1e-6 or a[3] > core[3] + 1e-6:
            failures.add("macros", f"{unescape(first)} leaves the core")
        for second in names[index + 1:]:
            b = boxes[second]
            if min(a[2], b[2]) - max(a[0], b[0]) > 1e-6 and min(a[3], b[3]) - max(a[1], b[1]) > 1e-6:
                failures.add("macros", f"{unescape(first)} overlaps {unescape(second)}")

    # south row: the west half of the stacks, the pilot macros, the east half
    stacks = []
    for lane in range(lanes):
        members = [name for name in by_master["fakeram_256x64"]
                   if re.match(rf"^[gu]_lane\[{lane}\]\.", unescape(name))]
        if len(members) != stack_macros:
            failures.add("macros", f"lane {lane} has {len(members)} coefficient macros, {stack_macros} planned")
            return
        stacks.append(members)
    pilots = by_master["fakeram_256x128"]
    for name in pilots:
        if not unescape(name).startswith("u_pbuf"):
            failures.add("macros", f"pilot macro {unescape(name)} is not under u_pbuf")
    pilot_columns = sorted(pilots, key=lambda name: boxes[name][0])
    columns = stacks[:lanes // 2] + [[name] for name in pilot_columns] + stacks[lanes // 2:]

    width = settings["column_width"]
    channel = settings["column_channel"]
    pairs = len(columns) // 2
    pair_pitch = 2 * width + channel + settings["pair_gap"]
    row_x = core[0] + ((core[2] - core[0]) - pairs * pair_pitch + settings["pair_gap"]) / 2
    for column, members in enumerate(columns):
        pair = column // 2
        if column % 2 == 0:
            x = row_x + pair * pair_pitch
            orientation = "FN"
        else:
            x = row_x + pair * pair_pitch + width + channel
            orientation = "N"
        y = core[1]
        for name in sorted(members, key=lambda name: macros[name]["y"]):
            component = macros[name]
            if not (near(component["x"], x) and near(component["y"], y)):
                failures.add("macros", f"{unescape(name)} stands at ({component['x']:.3f}, {component['y']:.3f}), "
                                       f"column {column} of the south row is at ({x:.3f}, {y:.3f})")
            if component["orient"] != orientation:
                failures.add("macros", f"{unescape(name)} has orientation {component['orient']}, "
                                       f"column {column} needs {orientation}")
            y = boxes[name][3] + settings["stack_gap"]
        height = boxes[sorted(members, key=lambda name: macros[name]["y"])[-1]][3] - core[1]
        planned = settings["column_height"] + (len(members) - 1) * settings["stack_gap"]
        if not near(height, planned):
            failures.add("macros", f"column {column} is {height:.3f} um high, {planned:.3f} planned")

    # middle band: state macro under the covariance pins, FIFO pair under the estimate pins
    band_top = core[3] - settings["north_band"]
    for name in names:
        if boxes[name][3] > band_top + TOLERANCE:
            failures.add("macros", f"{unescape(name)} reaches y {boxes[name][3]:.3f}, into the north band "
                                   f"above {band_top:.3f}")
    state = by_master["fakeram7_64x256"][0]
    box = boxes[state]
    cov = pins_span(layout, "cov_")
    if not unescape(state).startswith("u_trk"):
        failures.add("macros", f"state macro {unescape(state)} is not under u_trk")
    if not near(box[3], band_top):
        failures.add("macros", f"{unescape(state)} ends at y {box[3]:.3f}, the middle band at {band_top:.3f}")
    if macros[state]["orient"] != "FN":
        failures.add("macros", f"{unescape(state)} has orientation {macros[state]['orient']}, FN planned")
    if cov is None or box[2] < cov[0] or box[0] > cov[1]:
        failures.add("macros", f"{unescape(state)} does not stand under the covariance pins")

    est = pins_span(layout, "est_")
    fifo = sorted(by_master["fakeregfile_64x64"], key=lambda name: boxes[name][0])
    for name, orientation in zip(fifo, ("FN", "N")):
        if not unescape(name).startswith("u_out"):
            failures.add("macros", f"FIFO macro {unescape(name)} is not under u_out")
        if not near(boxes[name][3], band_top):
            failures.add("macros", f"{unescape(name)} ends at y {boxes[name][3]:.3f}, the middle band at {band_top:.3f}")
        if macros[name]["orient"] != orientation:
            failures.add("macros", f"{unescape(name)} has orientation {macros[name]['orient']}, {orientation} planned")
        if est is None or boxes[name][0] < est[0] or boxes[name][2] > est[1]:
            failures.add("macros", f"{unescape(name)} does not stand under the estimate pins")
    gap = boxes[fifo[1]][0] - boxes[fifo[0]][2]
    if not near(gap, settings["fifo_channel"]):
        failures.add("macros", f"the FIFO macros are {gap:.3f} um apart, {settings['fifo_channel']} planned")


def check_pins(settings, layout, pin_file, failures):
    x0, y0, x1, y1 = layout["die"]
    pins = {name: pin for name, pin in layout["pins"].items() if pin["net"] not in SUPPLY_NETS}
    north, west = expected_pin_order(set(pins))
    missing = set(pins) - set(north) - set(west)
    for name in sorted(missing):
        failures.add("pins", f"{name} has no place in the pin plan")

    for edge, order, layer, side_of in (
            ("north", north, settings["north_pin_layer"], lambda pin: near(pin["y"], y1)),
            ("west", west, settings["west_pin_layer"], lambda pin: near(pin["x"], x0))):
        for name in order:
            pin = pins.get(name)
            if pin is None or pin["x"] is None:
                failures.add("pins", f"{name} is missing or not placed")
            elif not side_of(pin):
                failures.add("pins", f"{name} at ({pin['x']:.3f}, {pin['y']:.3f}) is not on the {edge} edge")
            elif pin["layer"] != layer:
                failures.add("pins", f"{name} is on {pin['layer']}, the {edge} edge uses {layer}")
        placed = [name for name in order if name in pins and pins[name]["x"] is not None]
        if edge == "north":
            actual = sorted(placed, key=lambda name: pins[name]["x"])
        else:
            actual = sorted(placed, key=lambda name: -pins[name]["y"])
        for index, (want, have) in enumerate(zip(placed, actual)):
            if want != have:
                failures.add("pins", f"{edge} edge, place {index}: {have} stands where {want} belongs")
                break

    if pin_file:
        listed = {}
        with open(pin_file) as text:
            for line in text:
                if line.startswith("#") or not line.strip():
                    continue
                edge, index, name, layer, x, y = line.split()
                listed.setdefault(edge, []).append(name)
        if listed.get("north") != north or listed.get("west") != west:
            failures.add("pins", f"the hand-off file {pin_file} differs from the plan")


def check_layers(settings, layout, failures):
    top = LAYER_ORDER.index(settings["signal_top_layer"])
    for name, pin in layout["pins"].items():
        if pin["net"] in SUPPLY_NETS or pin["layer"] is None:
            continue
        if LAYER_ORDER.index(pin["layer"]) > top:
            failures.add("layers", f"pin {name} is on {pin['layer']}, above {settings['signal_top_layer']}")
    for layer, count in sorted(layout["routed_layers"].items()):
        if layer in LAYER_ORDER and LAYER_ORDER.index(layer) > top:
            failures.add("layers", f"{count} signal wires on {layer}, above {settings['signal_top_layer']}")


def check_chains(settings, layout, masters, failures):
    components = layout["components"]
    driver = {}
    loads = collections.defaultdict(list)
    net_of = {}
    port_net = {name: pin["net"] for name, pin in layout["pins"].items()}
    net_port = {pin["net"]: name for name, pin in layout["pins"].items()}
    for net, connections in layout["nets"].items():
        for inst, pin in connections:
            master = components.get(inst, {}).get("master")
            direction = masters.get(master, {}).get("pins", {}).get(pin)
            net_of[(inst, pin)] = net
            if direction == "OUTPUT":
                driver[net] = (inst, pin)
            else:
                loads[net].append((inst, pin))

    def is_repeater(inst):
        return re.match(r"^(BUF|HB|INV|CKINV|CLKBUF)", components[inst]["master"]) is not None

    def clock_of(inst):
        net = net_of.get((inst, "CLK"))
        for _ in range(64):
            if net is None:
                return None
            if net in net_port:
                return net_port[net]
            source = driver.get(net)
            if source is None:
                return None
            master = components[source[0]]["master"]
            if master.startswith("ICG"):
                net = net_of.get((source[0], "CLK"))
            elif is_repeater(source[0]):
                net = net_of.get((source[0], "A"))
            else:
                return None
        return None

    clock_cache = {}
    chains = []
    index = 0
    while f"scan_in[{index}]" in layout["pins"]:
        net = port_net[f"scan_in[{index}]"]
        flops = []
        end = None
        seen = set()
        while net is not None and net not in seen:
            # what the net reaches through repeaters: scan inputs and scan outputs
            reached = []
            frontier = [net]
            while frontier:
                current = frontier.pop()
                if current in seen:
                    continue
                seen.add(current)
                match = re.match(r"^scan_out\[(\d+)\]$", net_port.get(current, ""))
                if match:
                    reached.append(("out", int(match.group(1))))
                for inst, pin in loads.get(current, []):
                    if pin == "SI":
                        reached.append(("flop", inst))
                    elif pin == "A" and is_repeater(inst):
                        frontier.append(net_of.get((inst, "Y")))
            if len(reached) != 1:
                if len(reached) > 1:
                    failures.add("scan", f"chain {index} forks after {len(flops)} flops")
                break
            kind, target = reached[0]
            if kind == "out":
                end = target
                break
            flops.append(target)
            net = net_of.get((target, "QN"))
        chains.append((index, flops, end))
        index += 1

    stitched = [chain for chain in chains if chain[1]]
    if not stitched:
        failures.add("scan", "no scan input reaches a scan flop: the chains are not stitched")
        return
    if len(chains) != int(settings["scan_chains"]):
        failures.add("scan", f"{len(chains)} scan inputs, {int(settings['scan_chains'])} chains planned")
    clocks = collections.Counter()
    for index, flops, end in chains:
        if end != index:
            failures.add("scan", f"chain {index} ({len(flops)} flops) does not end at scan_out[{index}]")
        domains = set()
        for inst in flops:
            if inst not in clock_cache:
                clock_cache[inst] = clock_of(inst)
            domains.add(clock_cache[inst])
        if len(domains) != 1 or None in domains:
            failures.add("scan", f"chain {index} mixes clocks: {sorted(str(domain) for domain in domains)}")
        else:
            clocks[next(iter(domains))] += 1
        print(f"chain {index}: {len(flops)} flops on {', '.join(sorted(str(domain) for domain in domains)) or 'no clock'}")
    if clocks["clk"] != int(settings["scan_chains_clk"]) or clocks["pclk"] != int(settings["scan_chains_pclk"]):
        failures.add("scan", f"chains by clock {dict(clocks)}, planned clk {int(settings['scan_chains_clk'])} "
                             f"and pclk {int(settings['scan_chains_pclk'])}")
    scan_flops = {name for name, component in components.items() if component["master"].startswith("SDFH")}
    chained = {inst for _, flops, _ in chains for inst in flops}
    if scan_flops - chained:
        failures.add("scan", f"{len(scan_flops - chained)} scan flops are on no chain, "
                             f"{unescape(sorted(scan_flops - chained)[0])} among them")


def default_lefs():
    platform = os.environ.get("PLATFORM_DIR") or os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                              "platforms", "asap7")
    names = ["asap7_tech_1x_201209.lef"] + [f"asap7sc7p5t_28_{flavor}_1x_220121a.lef" for flavor in ("R", "L", "SL")]
    names += [f"{macro}.lef" for macro in ("fakeram_256x128", "fakeram_256x64", "fakeram7_64x256", "fakeregfile_64x64")]
    return [os.path.join(platform, "lef", name) for name in names]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--def", dest="def_file", required=True, help="placed DEF")
    parser.add_argument("--netlist", default="build/flow/synth/chest.v",
                        help="synthesized netlist, for the area at the floorplan")
    parser.add_argument("--lef", nargs="+", default=default_lefs())
    parser.add_argument("--pins", default="build/flow/floorplan/chest.pins",
                        help="pin-order hand-off file, compared with the plan")
    args = parser.parse_args()

    settings = read_settings(args.settings)
    masters = read_lefs(args.lef)
    layout = read_def(args.def_file)
    netlist = read_netlist_cells(args.netlist)
    if not netlist:
        raise SystemExit(f"check_floorplan: no cell in {args.netlist}")
    if not layout["components"] or not layout["pins"]:
        raise SystemExit(f"check_floorplan: {args.def_file} has no components or no pins")

    failures = Failures()
    core = check_utilization(settings, layout, masters, netlist, failures)
    check_macros(settings, layout, masters, netlist, core, failures)
    check_pins(settings, layout, args.pins, failures)
    check_layers(settings, layout, failures)
    check_chains(settings, layout, masters, failures)

    for item in failures.items:
        print(f"FAIL {item}")
    print("check_floorplan: " + ("FAIL" if failures.items else "PASS") + f" ({args.def_file})")
    return 1 if failures.items else 0


if __name__ == "__main__":
    sys.exit(main())
