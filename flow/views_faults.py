#!/usr/bin/env python3
"""Plant faults in copies of the hand-off set and require check_views.py to fail on each."""

import argparse
import os
import pathlib
import re
import shutil
import subprocess
import sys

VIEWS = ["chest.lef", "chest.def", "chest.v", "chest_pg.v", "chest.pins",
         "chest_slow.lib", "chest_typical.lib", "chest_fast.lib",
         "chest_slow.spef", "chest_typical.spef", "chest_fast.spef", "chest_func.sdc", "chest_shift.sdc"]


def replace_once(text, pattern, replacement, flags=re.M | re.S):
    result, count = re.subn(pattern, replacement, text, count=1, flags=flags)
    if count != 1:
        raise SystemExit("views_faults: pattern %r not found" % pattern)
    return result


def lef_direction(text):
    """Turn the input re_valid into an output in the LEF."""
    return replace_once(text, r"(^  PIN re_valid\n    DIRECTION )INPUT", r"\1OUTPUT")


def liberty_drop_pin(text):
    """Take the pin est_last out of the fast Liberty view."""
    start = text.index('    pin("est_last") {')
    depth = 0
    for position in range(text.index("{", start), len(text)):
        if text[position] == "{":
            depth += 1
        elif text[position] == "}":
            depth -= 1
            if depth == 0:
                return text[:start] + text[position + 1:]
    raise SystemExit("views_faults: pin est_last has no end")


def netlist_drop_port(text):
    """Take cov_ready out of the netlist's port list and declarations."""
    text = replace_once(text, r"^    cov_ready,\n", "")
    return replace_once(text, r"^ input cov_ready;\n", "")


def pins_edge(text):
    """Put est_last on the west edge in the pin-order file."""
    return replace_once(text, r"^north (\d+) est_last ", r"west \1 est_last ")


def def_swap_pins(text):
    """Exchange the places of cov_valid and cov_ready in the DEF."""
    places = {}
    for name in ("cov_valid", "cov_ready"):
        match = re.search(r"^    - %s \+ NET .*?\+ (?:FIXED|PLACED) \( -?\d+ -?\d+ \) \w+ ;" % name, text, re.M | re.S)
        if not match:
            raise SystemExit("views_faults: pin %s not found" % name)
        places[name] = match
    first, second = places["cov_valid"], places["cov_ready"]
    place = re.compile(r"\+ (?:FIXED|PLACED) \( -?\d+ -?\d+ \) \w+ ;")
    a = place.search(first.group(0)).group(0)
    b = place.search(second.group(0)).group(0)
    return (text.replace(first.group(0), first.group(0).replace(a, b))
                .replace(second.group(0), second.group(0).replace(b, a)))


def lef_drop_m8_supply(text):
    """Leave VSS with its M9 pins only."""
    pin = re.search(r"^  PIN VSS\n.*?^  END VSS\n", text, re.M | re.S).group(0)
    kept = re.sub(r"      LAYER M8 ;\n(?:        RECT [^\n]*\n)+", "", pin)
    return text.replace(pin, kept)


def lef_obstruct_m9(text):
    """Obstruct M9 over the whole block, on top of the supply pins."""
    return replace_once(text, r"(^    LAYER M7 ;\n     RECT [^\n]*\n)", r"\1    LAYER M9 ;\n     RECT  0 0 280.53 188.46 ;\n")


def pg_drop_supply(text):
    """Take VSS out of the netlist with supplies."""
    text = replace_once(text, r"^    VSS,\n", "")
    return replace_once(text, r"^ inout VSS;\n", "")


def spef_direction(text):
    """Make re_last an output in the slow parasitics' port list."""
    return replace_once(text, r"^re_last I$", "re_last O")


def sdc_unknown_port(text):
    """Give a budget to a port that the block does not have."""
    return replace_once(text, r"\[get_ports \{re_last\}\]", "[get_ports {re_final}]")


def sdc_case(text):
    """Leave the scan enable free in shift mode."""
    return replace_once(text, r"^set_case_analysis 1 \[get_ports \{scan_en\}\]\n", "")


def truncate(text):
    """Cut the DEF off before its pins."""
    return text[:text.index("\nPINS ")]


FAULTS = [
    ("lef_direction", "chest.lef", lef_direction, "FAIL direction:"),
    ("liberty_missing_pin", "chest_fast.lib", liberty_drop_pin, "FAIL ports:"),
    ("netlist_missing_port", "chest.v", netlist_drop_port, "FAIL ports:"),
    ("pin_edge", "chest.pins", pins_edge, "FAIL edge:"),
    ("def_pin_swap", "chest.def", def_swap_pins, "FAIL position:"),
    ("lef_supply_m8", "chest.lef", lef_drop_m8_supply, "FAIL supplies:"),
    ("lef_obstruction_m9", "chest.lef", lef_obstruct_m9, "FAIL supplies:"),
    ("pg_netlist_supply", "chest_pg.v", pg_drop_supply, "FAIL supplies:"),
    ("spef_direction", "chest_slow.spef", spef_direction, "FAIL direction:"),
    ("sdc_unknown_port", "chest_func.sdc", sdc_unknown_port, "FAIL constraints:"),
    ("sdc_shift_case", "chest_shift.sdc", sdc_case, "FAIL constraints:"),
    ("def_truncated", "chest.def", truncate, "FAIL files:"),
    ("liberty_missing", "chest_typical.lib", None, "FAIL files:"),
]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--views", required=True, help="folder of the hand-off set")
    parser.add_argument("--out", required=True, help="folder for the faulty sets and the logs")
    parser.add_argument("check", nargs=argparse.REMAINDER, help="the check_views.py command, without --views")
    arguments = parser.parse_args()
    command = [word for word in arguments.check if word != "--"]
    views = pathlib.Path(arguments.views).resolve()
    out = pathlib.Path(arguments.out)

    for name in VIEWS:
        if not (views / name).is_file():
            raise SystemExit("views_faults: %s is missing" % (views / name))

    shutil.rmtree(out, ignore_errors=True)
    missed = []
    for name, target, plant, expected in FAULTS:
        folder = out / name
        folder.mkdir(parents=True)
        for view in VIEWS:
            if view != target:
                os.symlink(views / view, folder / view)
        if plant is not None:
            clean = (views / target).read_text()
            faulty = plant(clean)
            if faulty == clean:
                missed.append("%s: the fault changed nothing" % name)
                continue
            (folder / target).write_text(faulty)
        run = subprocess.run(command + ["--views", str(folder)], capture_output=True, text=True)
        (out / ("%s.log" % name)).write_text(run.stdout + run.stderr)
        caught = run.returncode == 1 and expected in run.stdout
        print("%s: exit %d, %s" % (name, run.returncode, "caught" if caught else "MISSED"))
        for line in run.stdout.splitlines():
            if line.startswith("FAIL"):
                print("    %s" % line)
                break
        if not caught:
            missed.append(name)
        shutil.rmtree(folder)
    if missed:
        print("views_faults: not caught: %s" % ", ".join(missed), file=sys.stderr)
        return 1
    print("views_faults: all %d faults caught" % len(FAULTS))
    return 0


if __name__ == "__main__":
    sys.exit(main())
