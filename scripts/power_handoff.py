#!/usr/bin/env python3
"""Hand-off power report: groups, units, ratios and static drop of the three runs, with the drop maps."""

import argparse
import os
import shutil
import sys

SCENARIOS = ["workload", "one_carrier", "idle"]
LABELS = {"workload": "full load", "one_carrier": "one carrier", "idle": "idle"}
RAILS = ["VDD", "VSS"]
SECTIONS = ["Run", "Power by group", "Power by unit", "Ratios", "Static drop", "Drop maps"]


def read_rows(path, width):
    rows = []
    if not os.path.exists(path):
        return rows
    with open(path) as text:
        for line in text:
            words = line.split()
            if words and not words[0].startswith("#") and len(words) >= width:
                rows.append(words)
    return rows


def heading(lines, title):
    lines.extend(["", title, "-" * len(title), ""])


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--work", required=True, help="folder of the power script's results")
    parser.add_argument("--reports", required=True)
    parser.add_argument("--run", required=True)
    parser.add_argument("--describe", default="", help="lines on the run's inputs")
    parser.add_argument("--saif", required=True, help="folder of the activity files and their run logs")
    parser.add_argument("--idle-limit", type=float, required=True)
    parser.add_argument("--carrier-limit", type=float, required=True)
    parser.add_argument("--drop-limit", type=float, required=True, help="percent of the supply at 1.25 times")
    args = parser.parse_args()

    work = args.work
    os.makedirs(args.reports, exist_ok=True)
    missing = []
    lines = [f"CHEST power and static drop, run {args.run}"]

    heading(lines, "Run")
    lines.extend(args.describe.splitlines())
    for scenario in SCENARIOS:
        log = os.path.join(args.saif, f"{scenario}.log")
        notes = []
        if os.path.exists(log):
            with open(log) as text:
                for line in text:
                    if line.startswith(("activity from", "activity to", "FIGURE cycles", f"run {scenario}:")):
                        notes.append(line.strip())
        saif = os.path.join(args.saif, f"{scenario}.saif")
        if not os.path.exists(saif):
            missing.append(f"activity of {scenario}")
        lines.append(f"{scenario} ({LABELS[scenario]}): activity {saif}")
        lines.extend(f"    {note}" for note in notes)

    heading(lines, "Power by group")
    units = read_rows(os.path.join(work, "units.txt"), 6)
    lines.append(f"{'run':<12} {'clock tree':>10} {'registers':>10} {'logic':>10} {'cells':>10} {'macros':>10}")
    cells = {}
    for scenario in SCENARIOS:
        rows = [row for row in units if row[0] == scenario]
        if not rows:
            missing.append(f"unit figures of {scenario}")
            continue
        sums = [sum(float(row[column]) for row in rows) for column in range(2, 6)]
        cells[scenario] = sum(sums[:3])
        lines.append(f"{scenario:<12} {sums[0]:10.3f} {sums[1]:10.3f} {sums[2]:10.3f} {cells[scenario]:10.3f} "
                     f"{sums[3]:10.3f}")
    lines.append("")
    lines.append("Power in mW at the typical corner. Cells is the standard-cell power that the ratios use, and")
    lines.append("logic includes any cell that no trace reached.")

    heading(lines, "Power by unit")
    names = []
    for row in units:
        if row[1] not in names and row[1] != "not_traced":
            names.append(row[1])
    lines.append(f"{'unit':<10} " + " ".join(f"{scenario:>12}" for scenario in SCENARIOS) + f" {'macros':>10}")
    for name in names:
        values = []
        macros = 0.0
        for scenario in SCENARIOS:
            row = next((row for row in units if row[0] == scenario and row[1] == name), None)
            if row is None:
                missing.append(f"figures of {name} in {scenario}")
            values.append(sum(float(value) for value in row[2:5]) if row else float("nan"))
            if row and scenario == "workload":
                macros = float(row[5])
        lines.append(f"{name:<10} " + " ".join(f"{value:12.3f}" for value in values) + f" {macros:10.3f}")
    lines.append("")
    lines.append("Standard-cell power of each unit in mW, with the macros of the full-load run beside it. The")
    lines.append("files SCENARIO.units.txt split each unit into clock tree, registers, logic and macros, say how")
    lines.append("unnamed cells were traced to a unit, and list each clock gate's subtree.")
    for scenario in SCENARIOS:
        source = os.path.join(work, "units", f"{scenario}.txt")
        if os.path.exists(source):
            shutil.copy(source, os.path.join(args.reports, f"{scenario}.units.txt"))
        else:
            missing.append(f"unit report of {scenario}")

    heading(lines, "Ratios")
    status = 0
    power = {row[0]: row for row in read_rows(os.path.join(work, "power.txt"), 4)}
    if all(scenario in power for scenario in SCENARIOS) and float(power["workload"][3]) > 0:
        full = float(power["workload"][3])
        lines.append(f"{'run':<12} {'total':>9} {'macros':>9} {'cells':>9} {'ratio':>7}  bound")
        for scenario, limit in (("workload", None), ("one_carrier", args.carrier_limit), ("idle", args.idle_limit)):
            total, macros, standard = (float(value) for value in power[scenario][1:4])
            ratio = standard / full
            verdict = "reference" if limit is None else f"{limit:.2f}, {'met' if ratio <= limit else 'missed'}"
            lines.append(f"{scenario:<12} {total:9.3f} {macros:9.3f} {standard:9.3f} {ratio:7.4f}  {verdict}")
        lines.append("")
        lines.append("Power in mW from report_power over the whole design. Its standard-cell figures can differ from")
        lines.append("the sums of the instances above in the fourth digit.")
    else:
        missing.append("ratios")

    heading(lines, "Static drop")
    drops = read_rows(os.path.join(work, "drops.txt"), 7)
    lines.append(f"{'run':<12} {'rail':<4} {'mV':>7} {'%':>6} {'bound':>8} worst node")
    for scenario in SCENARIOS:
        for rail in RAILS:
            row = next((row for row in drops if row[0] == scenario and row[1] == rail), None)
            if row is None:
                missing.append(f"drop of {scenario} {rail}")
                continue
            percent = float(row[3])
            verdict = "met" if percent <= args.drop_limit else "missed"
            node = f"{row[6]} ({float(row[4]):.2f}, {float(row[5]):.2f})"
            lines.append(f"{scenario:<12} {rail:<4} {float(row[2]):7.2f} {percent:6.3f} {verdict:>8} {node}")
    lines.append("")
    lines.append(f"Drops at 1.25 times each run's power, against {args.drop_limit:g}% of the supply, with the node")
    lines.append("and its place in um.")

    heading(lines, "Drop maps")
    for scenario in SCENARIOS:
        for rail in RAILS:
            source = os.path.join(work, "maps", f"{scenario}.{rail}.png")
            target = f"{scenario}.{rail}.png"
            valid = False
            if os.path.exists(source):
                with open(source, "rb") as handle:
                    valid = handle.read(8) == b"\x89PNG\r\n\x1a\n"
            if not valid:
                missing.append(f"drop map {target}")
                continue
            shutil.copy(source, os.path.join(args.reports, target))
            lines.append(target)

    for section in SECTIONS:
        if section not in lines:
            missing.append(f"section {section}")
    with open(os.path.join(args.reports, "summary.txt"), "w") as handle:
        handle.write("\n".join(lines) + "\n")
    for item in missing:
        print(f"FAIL  hand-off report lacks {item}")
        status = 1
    if status == 0:
        print(f"PASS  hand-off report in {args.reports}")
    return status


if __name__ == "__main__":
    sys.exit(main())
