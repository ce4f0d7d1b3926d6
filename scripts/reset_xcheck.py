#!/usr/bin/env python3
# Usage: reset_xcheck.py [--design design.json | --netlist NETLIST.v] --simulator 'COMMAND with {top} {files}' [--work DIR]
# Four-state reset simulation of chest: fails when a control output is unknown after the resets are released.

import argparse
import json
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from scan_shift import kit_model_dir, run_simulator, write_cell_models  # noqa: E402
from slvt_share import NetlistError  # noqa: E402

REPOSITORY = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
BENCH = os.path.join(REPOSITORY, "tests", "xcheck", "xcheck_bench.sv")
CLOCK_GATE_MODELS = "asap7sc7p5t_SEQ_RVT_TT_220101.v"
ERROR_LINES = 10


# Paths in the design file are taken from the working folder, as the flow takes them.
def design_sources(path):
    try:
        with open(path) as handle:
            design = json.load(handle)
    except (OSError, ValueError) as error:
        raise NetlistError(f"cannot read {path}: {error}")
    files = design.get("files")
    if not isinstance(files, list) or not files:
        raise NetlistError(f"{path} lists no files")
    return files, design.get("inc") or []


def main():
    parser = argparse.ArgumentParser(description="four-state reset simulation of chest")
    source = parser.add_mutually_exclusive_group()
    source.add_argument("--design", default="design.json", help="RTL sources from this file's files and inc")
    source.add_argument("--netlist", help="a gate netlist instead of the RTL")
    parser.add_argument("--simulator", required=True, help="command with {top} and {files}")
    parser.add_argument("--macros", default=os.path.join(REPOSITORY, "macros"))
    parser.add_argument("--cell-models", help="folder of the kit's Verilog cell models")
    parser.add_argument("--flop-delay", type=float, default=0.02, help="clock-to-output delay of the netlist's flops, ns")
    parser.add_argument("--work", default="build/checks/xreset")
    parser.add_argument("--timeout", type=int, default=1800)
    args = parser.parse_args()

    try:
        kit = kit_model_dir(args.cell_models)
        os.makedirs(args.work, exist_ok=True)
        macros = sorted(os.path.join(args.macros, name) for name in os.listdir(args.macros) if name.endswith(".v"))
        if not macros:
            raise NetlistError(f"no macro model in {args.macros}")
        if args.netlist:
            if not os.path.isfile(args.netlist):
                raise NetlistError(f"no netlist {args.netlist}")
            models = write_cell_models(kit, os.path.join(args.work, "cells"), args.flop_delay)
            sources, includes = models + macros + [args.netlist], []
        else:
            clock_gates = os.path.join(kit, CLOCK_GATE_MODELS)
            if not os.path.isfile(clock_gates):
                raise NetlistError(f"no clock-gate model {clock_gates}")
            design, includes = design_sources(args.design)
            sources = [clock_gates] + macros + design
        missing = [name for name in sources + includes if not os.path.exists(name)]
        if missing:
            raise NetlistError(f"missing sources: {', '.join(missing[:5])}")

        file_list = os.path.join(args.work, "files.f")
        with open(file_list, "w") as handle:
            handle.write("".join(f"+incdir+{os.path.abspath(name)}\n" for name in includes))
            handle.write("".join(os.path.abspath(name) + "\n" for name in sources + [BENCH]))
        returncode, log, log_path = run_simulator(args.simulator, "xcheck_bench", file_list, [], args.work, args.timeout)
    except NetlistError as error:
        print(f"reset_xcheck: FAIL: {error}", file=sys.stderr)
        return 1

    lines = [line.strip() for line in log.splitlines() if line.strip().startswith("xcheck:")]
    for line in lines:
        print(line)
    errors = [line.strip() for line in log.splitlines() if "error" in line.lower() and not line.startswith("xcheck:")]
    for line in errors[:ERROR_LINES]:
        print(f"simulator: {line}")
    if len(errors) > ERROR_LINES:
        print(f"simulator: {len(errors) - ERROR_LINES} more error lines in {log_path}")
    summary = [line for line in lines if line.startswith("xcheck: summary ")]
    if len(summary) != 1:
        print(f"reset_xcheck: FAIL: the bench wrote no summary, see {log_path}", file=sys.stderr)
        return 1
    try:
        fields = dict(field.split("=") for field in summary[0].split()[2:])
        checks, failures = int(fields["checks"]), int(fields["failures"])
    except (KeyError, ValueError):
        print(f"reset_xcheck: FAIL: unparsed summary '{summary[0]}'", file=sys.stderr)
        return 1
    if returncode != 0 or failures != 0 or checks == 0:
        print(f"reset_xcheck: FAIL: {failures} failures in {checks} checks, simulator exit {returncode}, "
              f"log {log_path}", file=sys.stderr)
        return 1
    print(f"reset_xcheck: pass, {checks} checks, log {log_path}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
