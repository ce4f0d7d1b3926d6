#!/usr/bin/env python3
"""Hold the hand-off set's LEF, DEF, netlists, Liberty views and pin-order file to one set of ports."""

import argparse
import pathlib
import re
import sys

CORNERS = ("slow", "typical", "fast")
MODES = {"func": "0", "shift": "1"}
SPEF_DIRECTIONS = {"I": "input", "O": "output", "B": "inout"}
SUPPLIES = {"VDD": "power", "VSS": "ground"}
OBSTRUCTED = {"M%d" % level for level in range(1, 8)}
SUPPLY_PIN_LAYERS = {"M8", "M9"}
NORTH_GROUPS = ("cov_", "est_", "re_")
TOLERANCE = 0.0015


class ViewError(Exception):
    pass


def edge_of(box, die):
    x0, y0, x1, y1 = box
    if abs(y1 - die[3]) < TOLERANCE:
        return "north"
    if abs(x0 - die[0]) < TOLERANCE:
        return "west"
    if abs(y0 - die[1]) < TOLERANCE:
        return "south"
    if abs(x1 - die[2]) < TOLERANCE:
        return "east"
    return "inside"


def read_lef(path):
    text = path.read_text()
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", text, re.M)
    if not re.search(r"^MACRO chest\s*$", text, re.M) or not size:
        raise ViewError("no MACRO chest with a SIZE")
    die = (0.0, 0.0, float(size.group(1)), float(size.group(2)))
    pins = {}
    for match in re.finditer(r"^  PIN (\S+)\n(.*?)^  END \1\s*$", text, re.M | re.S):
        name, body = match.groups()
        direction = re.search(r"DIRECTION (\w+)", body)
        use = re.search(r"USE (\w+)", body)
        shapes = []
        layer = None
        for line in body.splitlines():
            words = line.replace(";", " ").split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"]:
                shapes.append((layer, tuple(float(value) for value in words[1:5])))
        pins[name] = {
            "direction": direction.group(1).lower() if direction else None,
            "use": use.group(1).lower() if use else "signal",
            "shapes": shapes,
        }
    obstruction = re.search(r"^  OBS\n(.*?)^  END\s*$", text, re.M | re.S)
    layers = set(re.findall(r"LAYER (\S+)", obstruction.group(1))) if obstruction else set()
    if not pins:
        raise ViewError("no PIN parsed")
    return die, pins, layers


DEF_TURNS = {
    "N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y), "E": lambda x, y: (y, -x), "W": lambda x, y: (-y, x),
    "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y), "FE": lambda x, y: (y, x), "FW": lambda x, y: (-y, -x),
}


def read_def(path):
    die = None
    scale = None
    pins = {}
    statement = []
    in_pins = False
    with path.open() as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                scale = float(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [float(value) for value in re.findall(r"-?\d+", line)]
                die = numbers
            elif line.startswith("PINS "):
                in_pins = True
            elif line.startswith("END PINS"):
                break
            elif in_pins:
                statement.append(line)
                if line.rstrip().endswith(";"):
                    add_def_pin(" ".join(statement), pins)
                    statement = []
    if scale is None or die is None or not pins:
        raise ViewError("no UNITS, DIEAREA or PINS section parsed")
    die = tuple(value / scale for value in die)
    for pin in pins.values():
        pin["shapes"] = [(layer, tuple(value / scale for value in box)) for layer, box in pin["shapes"]]
    return die, pins


def add_def_pin(text, pins):
    name = re.match(r"\s*- (\S+)", text).group(1)
    direction = re.search(r"\+ DIRECTION (\w+)", text)
    use = re.search(r"\+ USE (\w+)", text)
    shapes = []
    for port in re.split(r"\+ PORT", text)[1:] or [text]:
        place = re.search(r"\+ (?:FIXED|PLACED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", port)
        origin = (int(place.group(1)), int(place.group(2))) if place else (0, 0)
        turn = DEF_TURNS[place.group(3)] if place else DEF_TURNS["N"]
        for layer, ax, ay, bx, by in re.findall(r"\+ LAYER (\S+)(?: \+ \w+ \d+)? \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", port):
            corners = [turn(int(ax), int(ay)), turn(int(bx), int(by))]
            xs = [origin[0] + corner[0] for corner in corners]
            ys = [origin[1] + corner[1] for corner in corners]
            shapes.append((layer, (min(xs), min(ys), max(xs), max(ys))))
    pins[name] = {
        "direction": direction.group(1).lower() if direction else None,
        "use": use.group(1).lower() if use else "signal",
        "shapes": shapes,
    }


def expand(direction, width, names):
    ports = {}
    for name in names:
        if width:
            high, low = (int(value) for value in width)
            for bit in range(min(high, low), max(high, low) + 1):
                ports["%s[%d]" % (name, bit)] = direction
        else:
            ports[name] = direction
    return ports


def read_netlist(path):
    text = path.read_text()
    module = re.search(r"^module chest\s*\((.*?)\);(.*?)^endmodule", text, re.M | re.S)
    if not module:
        raise ViewError("no module chest")
    listed = set(re.findall(r"[\w$\\]+", module.group(1)))
    ports = {}
    body = module.group(2)
    for match in re.finditer(r"^\s*(input|output|inout)\s+(?:wire\s+)?(?:\[(\d+):(\d+)\]\s*)?([^;]+);", body, re.M):
        direction, high, low, names = match.groups()
        names = [name.strip() for name in names.split(",")]
        for name in names:
            if name not in listed:
                raise ViewError("%s is declared but not in the port list" % name)
        ports.update(expand(direction, (high, low) if high is not None else None, names))
    declared = {re.sub(r"\[\d+\]$", "", port) for port in ports}
    if listed - declared:
        raise ViewError("in the port list without a direction: %s" % ", ".join(sorted(listed - declared)))
    if not ports:
        raise ViewError("no port parsed")
    return ports


LIBERTY_TOKENS = re.compile(r"""
    (?P<space>(?:\s|\\\n|/\*.*?\*/)+)
  | (?P<group>[A-Za-z_]\w*)\s*\((?P<group_args>[^()]*)\)\s*\{
  | (?P<complex>[A-Za-z_]\w*)\s*\((?:[^()"]|"[^"]*")*\)\s*;
  | (?P<simple>[A-Za-z_]\w*)\s*:\s*(?P<value>"[^"]*"|[^;]*?)\s*;
  | (?P<close>\})
""", re.S | re.X)


def parse_liberty(text):
    root = {"kind": "file", "name": "", "attributes": {}, "groups": []}
    stack = [root]
    position = 0
    while position < len(text):
        match = LIBERTY_TOKENS.match(text, position)
        if not match:
            line = text.count("\n", 0, position) + 1
            raise ViewError("unreadable Liberty at line %d" % line)
        position = match.end()
        if match.group("group"):
            group = {"kind": match.group("group"), "name": match.group("group_args").strip().strip('"'),
                     "attributes": {}, "groups": []}
            stack[-1]["groups"].append(group)
            stack.append(group)
        elif match.group("simple"):
            stack[-1]["attributes"][match.group("simple")] = match.group("value").strip('"')
        elif match.group("close"):
            if len(stack) == 1:
                raise ViewError("unbalanced braces in the Liberty view")
            stack.pop()
    if len(stack) != 1:
        raise ViewError("the Liberty view ends inside a group")
    return root


def read_liberty(path):
    root = parse_liberty(path.read_text())
    libraries = [group for group in root["groups"] if group["kind"] == "library"]
    if len(libraries) != 1:
        raise ViewError("expected one library group")
    library = libraries[0]
    types = {group["name"]: group["attributes"] for group in library["groups"] if group["kind"] == "type"}
    cells = [group for group in library["groups"] if group["kind"] == "cell" and group["name"] == "chest"]
    if len(cells) != 1:
        raise ViewError("no cell chest")
    ports = {}
    supplies = {}
    problems = []
    for group in cells[0]["groups"]:
        if group["kind"] == "pin":
            ports[group["name"]] = group["attributes"].get("direction")
        elif group["kind"] == "pg_pin":
            supplies[group["name"]] = group["attributes"].get("pg_type", "")
        elif group["kind"] == "bus":
            bus_type = types.get(group["attributes"].get("bus_type"))
            if bus_type is None:
                problems.append("bus %s has no type" % group["name"])
                continue
            low, high = sorted((int(bus_type["bit_from"]), int(bus_type["bit_to"])))
            expected = {"%s[%d]" % (group["name"], bit) for bit in range(low, high + 1)}
            found = set()
            for pin in group["groups"]:
                if pin["kind"] == "pin":
                    found.add(pin["name"])
                    ports[pin["name"]] = pin["attributes"].get("direction", group["attributes"].get("direction"))
            if found != expected or int(bus_type["bit_width"]) != len(expected):
                problems.append("bus %s: its type gives %d bits, its pins %d" % (group["name"], len(expected), len(found)))
    if not ports:
        raise ViewError("no pin parsed")
    return ports, supplies, problems


def read_spef(path):
    ports = {}
    section = None
    with path.open() as handle:
        for line in handle:
            if line.startswith("*"):
                if line.startswith("*D_NET"):
                    break
                section = line.split()[0]
            elif section == "*PORTS" and line.strip():
                words = line.split()
                ports[words[0]] = SPEF_DIRECTIONS.get(words[1], words[1])
    if not ports:
        raise ViewError("no *PORTS section parsed")
    return ports


def read_sdc(path):
    text = path.read_text()
    names = set()
    for match in re.finditer(r"get_ports \{([^}]*)\}", text):
        names.update(match.group(1).split())
    clocks = set(re.findall(r"^create_clock -name (\S+) ", text, re.M))
    cases = dict((port, value) for value, port in re.findall(r"^set_case_analysis (\d) \[get_ports \{(\w+)\}\]", text, re.M))
    if not clocks:
        raise ViewError("no create_clock parsed")
    return names, clocks, cases


def read_pins(path):
    rows = []
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        words = line.split()
        if len(words) != 7:
            raise ViewError("line %d: expected edge, order, port, direction, layer, x and y" % number)
        edge, order, port, direction, layer, x, y = words
        rows.append({"edge": edge, "order": int(order), "port": port, "direction": direction, "layer": layer,
                     "x": float(x), "y": float(y), "line": number})
    if not rows:
        raise ViewError("no pin parsed")
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--views", required=True, help="folder of the hand-off set")
    arguments = parser.parse_args()
    folder = pathlib.Path(arguments.views)

    failures = []

    def fail(check, message):
        failures.append(check)
        print("FAIL %s: %s" % (check, message))

    def passed(check, message):
        print("PASS %s: %s" % (check, message))

    # read every view
    readers = {
        "chest.lef": read_lef,
        "chest.def": read_def,
        "chest.v": read_netlist,
        "chest_pg.v": read_netlist,
        "chest.pins": read_pins,
    }
    readers.update({"chest_%s.lib" % corner: read_liberty for corner in CORNERS})
    readers.update({"chest_%s.spef" % corner: read_spef for corner in CORNERS})
    readers.update({"chest_%s.sdc" % mode: read_sdc for mode in MODES})
    views = {}
    for name, reader in readers.items():
        path = folder / name
        if not path.is_file():
            fail("files", "%s is missing" % path)
            continue
        try:
            views[name] = reader(path)
        except (ViewError, ValueError, KeyError, AttributeError, IndexError) as error:
            fail("files", "%s could not be read: %s" % (path, error))
    if failures:
        print("check_views: %d failed, unread views" % len(failures))
        return 1
    passed("files", "%d views read" % len(views))

    lef_die, lef_pins, obstructions = views["chest.lef"]
    def_die, def_pins = views["chest.def"]
    pin_rows = views["chest.pins"]

    # outline
    if all(abs(a - b) < TOLERANCE for a, b in zip(lef_die, def_die)):
        passed("outline", "%.3f x %.3f um in the LEF and the DEF" % (def_die[2], def_die[3]))
    else:
        fail("outline", "LEF %s, DEF %s" % (lef_die, def_die))

    # ports and directions
    signals = {name: pin["direction"] for name, pin in def_pins.items() if pin["use"] not in ("power", "ground")}
    others = {
        "chest.lef": {name: pin["direction"] for name, pin in lef_pins.items() if pin["use"] not in ("power", "ground")},
        "chest.v": views["chest.v"],
        "chest_pg.v": {name: direction for name, direction in views["chest_pg.v"].items() if name not in SUPPLIES},
        "chest.pins": {row["port"]: row["direction"] for row in pin_rows},
    }
    if len(others["chest.pins"]) != len(pin_rows):
        fail("ports", "chest.pins lists a port twice")
    for corner in CORNERS:
        others["chest_%s.lib" % corner] = views["chest_%s.lib" % corner][0]
        others["chest_%s.spef" % corner] = views["chest_%s.spef" % corner]
    for name, ports in others.items():
        missing = sorted(set(signals) - set(ports))
        extra = sorted(set(ports) - set(signals))
        if missing or extra:
            fail("ports", "%s lacks %s and adds %s, against the DEF" % (name, missing[:8] or "none", extra[:8] or "none"))
        wrong = sorted(port for port in set(signals) & set(ports) if ports[port] != signals[port])
        if wrong:
            fail("direction", "%s: %s" % (name, ", ".join("%s is %s, DEF %s" % (port, ports[port], signals[port])
                                                          for port in wrong[:8])))
    if "ports" not in failures and "direction" not in failures:
        passed("ports", "%d signal ports with the same directions in %d views and the DEF" % (len(signals), len(others)))

    # Liberty buses
    for corner in CORNERS:
        for problem in views["chest_%s.lib" % corner][2]:
            fail("liberty", "chest_%s.lib: %s" % (corner, problem))

    # constraints of each mode
    constraint_failures = len(failures)
    for mode, value in MODES.items():
        names, clocks, cases = views["chest_%s.sdc" % mode]
        unknown = sorted(names - set(signals))
        if unknown:
            fail("constraints", "chest_%s.sdc names ports that the DEF lacks: %s" % (mode, ", ".join(unknown[:8])))
        if clocks != {"clk", "pclk"}:
            fail("constraints", "chest_%s.sdc creates the clocks %s, not clk and pclk" % (mode, sorted(clocks)))
        if cases != {"scan_en": value, "test_mode": value}:
            fail("constraints", "chest_%s.sdc holds %s, not scan_en and test_mode at %s" % (mode, cases, value))
    if len(failures) == constraint_failures:
        passed("constraints", "both modes name only ports of the DEF, create clk and pclk and hold scan_en and test_mode")

    # supplies
    supply_failures = len(failures)
    for name, use in SUPPLIES.items():
        lef_pin = lef_pins.get(name)
        if lef_pin is None or lef_pin["use"] != use:
            fail("supplies", "chest.lef has no %s pin %s" % (use, name))
        else:
            layers = {layer for layer, box in lef_pin["shapes"]}
            if not SUPPLY_PIN_LAYERS <= layers:
                fail("supplies", "chest.lef: %s has pins on %s, not on both M8 and M9" % (name, sorted(layers)))
        if def_pins.get(name, {}).get("use") != use:
            fail("supplies", "chest.def has no %s pin %s" % (use, name))
        if name not in views["chest_pg.v"]:
            fail("supplies", "chest_pg.v has no port %s" % name)
        if name in views["chest.v"]:
            fail("supplies", "chest.v has a port %s" % name)
        for corner in CORNERS:
            if name not in views["chest_%s.lib" % corner][1]:
                fail("supplies", "chest_%s.lib has no pg_pin %s" % (corner, name))
    if obstructions != OBSTRUCTED:
        fail("supplies", "chest.lef obstructs %s, not M1 to M7" % sorted(obstructions))
    if len(failures) == supply_failures:
        passed("supplies", "VDD and VSS on M8 and M9 in the LEF, in the DEF, the netlist with supplies and the Liberty views; "
               "obstructions on M1 to M7")

    # edges, layers and positions
    place_failures = len(failures)
    for row in pin_rows:
        port = row["port"]
        def_pin = def_pins.get(port)
        lef_pin = lef_pins.get(port)
        if def_pin is None or lef_pin is None:
            continue
        if len(def_pin["shapes"]) != 1 or len(lef_pin["shapes"]) != 1:
            fail("edge", "%s has %d shapes in the DEF and %d in the LEF, not one" % (
                port, len(def_pin["shapes"]), len(lef_pin["shapes"])))
            continue
        def_layer, def_box = def_pin["shapes"][0]
        lef_layer, lef_box = lef_pin["shapes"][0]
        edges = {"chest.pins": row["edge"], "chest.def": edge_of(def_box, def_die), "chest.lef": edge_of(lef_box, lef_die)}
        if len(set(edges.values())) != 1:
            fail("edge", "%s: %s" % (port, ", ".join("%s %s" % item for item in edges.items())))
        layers = {"chest.pins": row["layer"], "chest.def": def_layer, "chest.lef": lef_layer}
        if len(set(layers.values())) != 1:
            fail("layer", "%s: %s" % (port, ", ".join("%s %s" % item for item in layers.items())))
        if any(abs(a - b) > TOLERANCE for a, b in zip(def_box, lef_box)):
            fail("position", "%s: DEF %s, LEF %s" % (port, def_box, lef_box))
        centre = ((def_box[0] + def_box[2]) / 2, (def_box[1] + def_box[3]) / 2)
        along = 0 if row["edge"] in ("north", "south") else 1
        if abs(row["x" if along == 0 else "y"] - centre[along]) > TOLERANCE:
            fail("position", "%s: chest.pins %.3f, DEF centre %.3f" % (
                port, row["x" if along == 0 else "y"], centre[along]))
    if len(failures) == place_failures:
        passed("edges", "%d pins on the same edge, layer and position in the pin-order file, the DEF and the LEF"
               % len(pin_rows))

    # order along each edge
    order_failures = len(failures)
    for edge in ("north", "east", "south", "west"):
        rows = sorted((row for row in pin_rows if row["edge"] == edge), key=lambda row: row["order"])
        if [row["order"] for row in rows] != list(range(len(rows))):
            fail("order", "%s edge: the order does not count from 0 without gaps" % edge)
            continue
        along = [row["x"] if edge in ("north", "south") else -row["y"] for row in rows]
        if any(b <= a for a, b in zip(along, along[1:])):
            fail("order", "%s edge: the order does not follow the positions" % edge)
        if edge == "north":
            groups = [next((index for index, prefix in enumerate(NORTH_GROUPS) if row["port"].startswith(prefix)), None)
                      for row in rows]
            if None in groups or groups != sorted(groups):
                fail("order", "north edge: not cov_*, est_*, re_* from west to east")
        elif edge == "west":
            stray = [row["port"] for row in rows if row["port"].startswith(NORTH_GROUPS)]
            if stray:
                fail("order", "west edge holds stream ports %s" % stray[:4])
        elif rows:
            fail("order", "%d pins on the %s edge" % (len(rows), edge))
    if len(failures) == order_failures:
        passed("order", "north cov_*, est_*, re_* from west to east, the rest on the west edge")

    if failures:
        print("check_views: %d failed" % len(failures))
        return 1
    print("check_views: the views agree")
    return 0


if __name__ == "__main__":
    sys.exit(main())
