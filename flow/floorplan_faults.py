#!/usr/bin/env python3
"""Plant faults in copies of a placed DEF and require check_floorplan.py to fail on each."""

import argparse
import os
import re
import subprocess
import sys


def pin_statement(text, name):
    match = re.search(rf"^    - {re.escape(name)} \+ NET [^;]*;", text, re.M)
    if not match:
        raise SystemExit(f"floorplan_faults: pin {name} not found")
    return match.group(0)


PLACEMENT = re.compile(r"\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)")


def swap_pins(text, first, second):
    """Exchange the places of two pins."""
    a = pin_statement(text, first)
    b = pin_statement(text, second)
    place_a = PLACEMENT.search(a).group(0)
    place_b = PLACEMENT.search(b).group(0)
    return text.replace(a, a.replace(place_a, place_b)).replace(b, b.replace(place_b, place_a))


def move_pin_west(text, name):
    """Put a north pin on the west edge."""
    statement = pin_statement(text, name)
    match = PLACEMENT.search(statement)
    moved = f"+ {match.group(1)} ( 0 {int(match.group(3)) // 2} ) E"
    return text.replace(statement, statement.replace(match.group(0), moved))


def turn_macro(text, master):
    """Flip the first macro of a master to the other orientation."""
    pattern = rf"(^    - \S+ {re.escape(master)} \+ (?:FIXED|PLACED|FIRM) \( -?\d+ -?\d+ \) )(FN|N)( ;)"
    result, count = re.subn(pattern, lambda m: m.group(1) + ("N" if m.group(2) == "FN" else "FN") + m.group(3),
                            text, count=1, flags=re.M)
    if count != 1:
        raise SystemExit(f"floorplan_faults: no placed {master}")
    return result


def swap_stacks(text):
    """Exchange the coefficient stacks of the first and the last lane."""
    pattern = re.compile(r"^    - (\\?[gu]_lane\\?\[(\d+)\\?\]\S*) fakeram_256x64 \+ (?:FIXED|PLACED|FIRM) "
                         r"\( -?\d+ -?\d+ \) \w+ ;", re.M)
    stacks = {}
    for match in pattern.finditer(text):
        stacks.setdefault(int(match.group(2)), []).append(match)
    if len(stacks) < 2:
        raise SystemExit("floorplan_faults: fewer than two coefficient stacks found")
    first, last = stacks[min(stacks)], stacks[max(stacks)]
    if len(first) != len(last):
        raise SystemExit("floorplan_faults: the first and last stacks differ in size")
    result = text
    for a, b in zip(sorted(first, key=lambda m: m.group(1)), sorted(last, key=lambda m: m.group(1))):
        place_a = PLACEMENT.search(a.group(0)).group(0)
        place_b = PLACEMENT.search(b.group(0)).group(0)
        result = result.replace(a.group(0), a.group(0).replace(place_a, place_b))
        result = result.replace(b.group(0), b.group(0).replace(place_b, place_a))
    return result


def lift_pin_layer(text, name):
    """Put a signal pin on M8."""
    statement = pin_statement(text, name)
    return text.replace(statement, re.sub(r"\+ LAYER M\d", "+ LAYER M8", statement, count=1))


def cut_chain(text, chain):
    """Take the scan input of one chain off everything that it drives."""
    pattern = rf"^(    - scan_in\[{chain}\] \( PIN scan_in\[{chain}\] \))[^;+]*(\+ USE SIGNAL)"
    result, count = re.subn(pattern, lambda m: m.group(1) + " " + m.group(2), text, count=1, flags=re.M)
    if count != 1:
        raise SystemExit(f"floorplan_faults: net of scan_in[{chain}] not found")
    return result


def shrink_die(text):
    """Take one row height off the top of the die."""
    match = re.search(r"^DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \) ;", text, flags=re.M)
    if not match:
        raise SystemExit("floorplan_faults: DIEAREA not found")
    x0, y0, x1, y1 = (int(value) for value in match.groups())
    return text.replace(match.group(0), f"DIEAREA ( {x0} {y0} ) ( {x1} {y1 - 270} ) ;", 1)


FAULTS = [
    ("outline", shrink_die, "FAIL outline:"),
    ("pin_order", lambda text: swap_pins(text, "re_valid", "re_data[0]"), "FAIL pins: north edge"),
    ("pin_side", lambda text: move_pin_west(text, "est_last"), "FAIL pins: est_last"),
    ("macro_orientation", lambda text: turn_macro(text, "fakeram_256x128"), "FAIL macros:"),
    ("stack_order", swap_stacks, "FAIL macros:"),
    ("pin_layer", lambda text: lift_pin_layer(text, "cov_valid"), "FAIL layers: pin cov_valid"),
    ("scan_chain", lambda text: cut_chain(text, 3), "FAIL scan:"),
]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", required=True, help="folder for the faulty copies and the logs")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("check", nargs=argparse.REMAINDER, help="the check_floorplan.py command, without --def")
    args = parser.parse_args()
    command = [word for word in args.check if word != "--"]

    os.makedirs(args.out, exist_ok=True)
    with open(args.def_file) as handle:
        clean = handle.read()
    missed = []
    for name, plant, expected in FAULTS:
        faulty = plant(clean)
        if faulty == clean:
            missed.append(f"{name}: the fault changed nothing")
            continue
        path = os.path.join(args.out, f"{name}.def")
        with open(path, "w") as handle:
            handle.write(faulty)
        run = subprocess.run(command + ["--def", path], capture_output=True, text=True)
        with open(os.path.join(args.out, f"{name}.log"), "w") as log:
            log.write(run.stdout + run.stderr)
        caught = run.returncode == 1 and expected in run.stdout
        print(f"{name}: exit {run.returncode}, {'caught' if caught else 'MISSED'}")
        for line in run.stdout.splitlines():
            if line.startswith("FAIL"):
                print(f"    {line}")
                break
        if not caught:
            missed.append(name)
    if missed:
        print(f"floorplan_faults: not caught: {', '.join(missed)}", file=sys.stderr)
        return 1
    print(f"floorplan_faults: all {len(FAULTS)} faults caught")
    return 0


if __name__ == "__main__":
    sys.exit(main())
