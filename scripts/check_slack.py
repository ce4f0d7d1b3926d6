#!/usr/bin/env python3
"""Fail on negative setup or hold slack of the routed design unless tb/pending lists it.

Setup is read from the slow corner's timing report and hold from every corner's,
each written by a run of its own on the extracted parasitics.
"""

import argparse
import pathlib
import re
import sys

PATTERN = re.compile(r"^(worst slack|tns) (max|min) (-?[0-9.]+(?:e[-+]?[0-9]+)?)$")


def read_report(path):
    figures = {}
    if not path.is_file():
        sys.exit("FAIL  %s not found" % path)
    for line in path.read_text().splitlines():
        line = line.strip()
        found = PATTERN.match(line)
        if found:
            figures[(found.group(1), found.group(2))] = float(found.group(3))
    for key in (("worst slack", "max"), ("worst slack", "min")):
        if key not in figures:
            sys.exit("FAIL  %s has no '%s %s' line" % (path, key[0], key[1]))
    return figures


def pending_keys(path):
    keys = set()
    for line in path.read_text().splitlines():
        if line.strip() and not line.startswith("#"):
            keys.add(line.split()[0])
    return keys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--views", required=True, help="folder with timing_slow.txt, timing_typical.txt, timing_fast.txt")
    parser.add_argument("--pending", default="tb/pending")
    arguments = parser.parse_args()

    views = pathlib.Path(arguments.views)
    pending = pending_keys(pathlib.Path(arguments.pending))
    reports = {corner: read_report(views / ("timing_%s.txt" % corner)) for corner in ("slow", "typical", "fast")}

    checks = [("flow_setup_slack", "setup at the slow corner", reports["slow"][("worst slack", "max")])]
    for corner, figures in reports.items():
        checks.append(("flow_hold_slack", "hold at the %s corner" % corner, figures[("worst slack", "min")]))

    failed = False
    for key in ("flow_setup_slack", "flow_hold_slack"):
        if key in pending and all(slack >= 0 for name, what, slack in checks if name == key):
            print("FAIL  nothing fails under the row %s of tb/pending: remove the row" % key)
            failed = True
    for key, what, slack in checks:
        if slack >= 0:
            print("PASS  %s: worst slack %.1f ps" % (what, slack))
        elif key in pending:
            print("OPEN  %s: worst slack %.1f ps, listed in tb/pending as %s" % (what, slack, key))
        else:
            print("FAIL  %s: worst slack %.1f ps, not listed in tb/pending" % (what, slack))
            failed = True
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
