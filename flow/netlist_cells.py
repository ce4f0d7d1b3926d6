#!/usr/bin/env python3
"""Cell count and threshold-voltage mix of a flat gate netlist, with limits."""

import argparse
import collections
import re
import sys

INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$\[\]\.]*)\s*\(")
DECLARATIONS = {"module", "input", "output", "inout", "wire", "reg", "assign", "endmodule", "supply0", "supply1"}
FLAVOR = re.compile(r"_ASAP7_75t_(R|L|SL)$")


def count_cells(path):
    cells = collections.Counter()
    with open(path) as netlist:
        for line in netlist:
            match = INSTANCE.match(line)
            if match and match.group(1) not in DECLARATIONS:
                cells[match.group(1)] += 1
    return cells


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--max-cells", type=int, required=True)
    parser.add_argument("--max-slvt-share", type=float, required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    cells = count_cells(args.netlist)
    total = sum(cells.values())
    if total == 0:
        print(f"netlist_cells: no cell instance found in {args.netlist}", file=sys.stderr)
        return 1

    flavors = collections.Counter()
    for name, count in cells.items():
        match = FLAVOR.search(name)
        flavors[match.group(1) if match else "macro or other"] += count
    standard = sum(count for flavor, count in flavors.items() if flavor != "macro or other")
    slvt_share = flavors["SL"] / standard if standard else 0.0

    lines = [f"netlist {args.netlist}", f"cells {total}", f"standard cells {standard}"]
    for flavor in ("L", "R", "SL", "macro or other"):
        lines.append(f"flavor {flavor} {flavors[flavor]}")
    lines.append(f"SLVT share of standard cells {slvt_share:.4f}")
    lines.append("")
    lines.extend(f"{count:8d} {name}" for name, count in sorted(cells.items(), key=lambda item: (-item[1], item[0])))
    with open(args.report, "w") as report:
        report.write("\n".join(lines) + "\n")
    print("\n".join(lines[:8]))

    failed = False
    if total > args.max_cells:
        print(f"netlist_cells: {total} cells, more than the flow's limit of {args.max_cells}", file=sys.stderr)
        failed = True
    if slvt_share > args.max_slvt_share:
        print(f"netlist_cells: SLVT share {slvt_share:.3f} is above {args.max_slvt_share}", file=sys.stderr)
        failed = True
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
