#!/usr/bin/env python3
# Usage: scan_shift.py NETLIST.v --simulator 'COMMAND with {top} {files} {plusargs}' [--chains scan_chains.txt] [--work DIR]
# Traces each scan chain of a stitched netlist, shifts a pattern through all of them in the simulator and compares every scan output.

import argparse
import os
import re
import shlex
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from slvt_share import NetlistError, find_top, read_netlist  # noqa: E402

REPOSITORY = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
BENCH = os.path.join(REPOSITORY, "tests", "scan", "scan_bench.sv")
KIT_FILES = re.compile(r"^asap7sc7p5t_(AO|INVBUF|OA|SEQ|SIMPLE)_RVT_TT_\d+\.v$")
FLAVORS = ("R", "L", "SL")

SCAN_FLOP = re.compile(r"^SDF")
BUFFER = re.compile(r"^(BUF|HB|CLKBUF)")
INVERTER = re.compile(r"^(INV|CKINV)")
NUMBER = re.compile(r"^(\d*)\s*'[sS]?([bBoOdDhH])\s*([0-9a-fA-FxXzZ_?]+)$")
REPORT_LINE = re.compile(r"^chain\s+(\d+)\b.*\bflops\s+(\d+)\b")


# cell models

def write_cell_models(kit_dir, out_dir, flop_delay_ns):
    """Copies of the kit's RVT models for each flavor, with a delay on every flop output."""
    try:
        names = sorted(name for name in os.listdir(kit_dir) if KIT_FILES.match(name))
    except OSError as error:
        raise NetlistError(f"cannot list the kit's cell models in {kit_dir}: {error}")
    if len(names) != 5 or not os.path.isfile(os.path.join(kit_dir, "empty.v")):
        raise NetlistError(f"{kit_dir} does not hold the five RVT model files and empty.v")
    text = "".join(open(os.path.join(kit_dir, name)).read() + "\n" for name in names + ["empty.v"])

    # In a zero-delay run a clock that passes a clock gate or a buffer reaches its
    # flops a few steps later than the data from ungated flops, and can catch the
    # new value. A small clock-to-output delay keeps every capture on the old one.
    delayed = 0

    def delay_flop(match):
        nonlocal delayed
        module = match.group(0)
        if "altos_dff" not in module:
            return module
        module, count = re.subn(r"\bbuf\s*\(\s*(QN|Q)\s*,", rf"buf #({flop_delay_ns}) (\1,", module)
        delayed += count
        return module

    text = re.sub(r"\bmodule\b.*?\bendmodule\b", delay_flop, text, flags=re.S)
    if delayed == 0:
        raise NetlistError(f"no flop output found to delay in the models of {kit_dir}")

    os.makedirs(out_dir, exist_ok=True)
    paths = []
    for flavor in FLAVORS:
        path = os.path.join(out_dir, f"asap7_cells_{flavor}.v")
        with open(path, "w") as handle:
            handle.write(re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{flavor}", text))
        paths.append(path)
    return paths


def kit_model_dir(given):
    if given:
        return given
    flow_home = os.environ.get("FLOW_HOME")
    if not flow_home:
        raise NetlistError("FLOW_HOME is not set and no --cell-models folder is given")
    return os.path.join(flow_home, "platforms", "asap7", "verilog", "stdcell")


# netlist connectivity

def constant_bits(text):
    match = NUMBER.match(text)
    if not match:
        value = int(text)
        return ["'1" if value >> bit & 1 else "'0" for bit in range(31, -1, -1)]
    width, base, digits = match.groups()
    digits = digits.replace("_", "").lower()
    if base in "dD":
        binary = bin(int(digits))[2:] if digits.isdigit() else "x"
    else:
        step = {"b": 1, "o": 3, "h": 4}[base.lower()]
        binary = "".join(digit * step if digit in "xz?" else bin(int(digit, 16))[2:].zfill(step) for digit in digits)
    width = int(width) if width else len(binary)
    binary = binary.rjust(width, binary[0] if binary[0] in "xz" else "0")[-width:]
    return [f"'{bit}" for bit in binary.replace("?", "z")]


def declared_bits(module, name):
    declaration = module.declarations.get(name)
    if declaration is None or declaration[1] is None:
        return [name]
    msb, lsb = declaration[1]
    step = -1 if msb >= lsb else 1
    return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]


def expression_bits(module, expression):
    kind = expression[0]
    if kind == "net":
        return declared_bits(module, expression[1])
    if kind == "bit":
        return [f"{expression[1]}[{expression[2]}]"]
    if kind == "slice":
        _, name, high, low = expression
        step = -1 if high >= low else 1
        return [f"{name}[{index}]" for index in range(high, low + step, step)]
    if kind == "concat":
        return [bit for part in expression[1] for bit in expression_bits(module, part)]
    if kind == "repeat":
        return expression_bits(module, expression[2]) * expression[1]
    return constant_bits(expression[1])


class Nets:
    def __init__(self):
        self.parent = {}

    def find(self, net):
        root = net
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while net != root:
            self.parent[net], net = root, self.parent.get(net, net)
        return root

    def join(self, first, second):
        first, second = self.find(first), self.find(second)
        if first != second:
            self.parent[second] = first


def flatten(modules, top):
    """Leaf cells of the design as (path, master, {pin: [net roots]}), with the net union."""
    nets = Nets()
    cells = []

    def walk(module, prefix, port_map, depth):
        if depth > 64:
            raise NetlistError(f"the hierarchy below {top.name} is too deep")

        def net(bit):
            return bit if bit.startswith("'") else port_map.get(bit, prefix + bit)

        for target, source in module.assigns:
            targets, sources = expression_bits(module, target), expression_bits(module, source)
            for left, right in zip(reversed(targets), reversed(sources)):
                nets.join(net(left), net(right))
        for instance in module.instances:
            connections = instance.connections
            child = modules.get(instance.master)
            if isinstance(connections, list):
                if child is None:
                    raise NetlistError(f"{prefix}{instance.name} ({instance.master}) is connected by position")
                connections = dict(zip(child.ports, connections))
            pins = {pin: [net(bit) for bit in expression_bits(module, expression)]
                    for pin, expression in connections.items() if expression is not None}
            if child is None:
                cells.append((prefix + instance.name, instance.master, pins))
                continue
            child_map = {}
            for pin, bits in pins.items():
                child_bits = declared_bits(child, pin)
                if len(child_bits) != len(bits):
                    raise NetlistError(f"pin {pin} of {prefix}{instance.name} has {len(bits)} bits, "
                                       f"module {child.name} {len(child_bits)}")
                child_map.update(zip(child_bits, bits))
            walk(child, f"{prefix}{instance.name}/", child_map, depth + 1)

    walk(top, "", {}, 0)
    cells = [(path, master, {pin: [nets.find(bit) for bit in bits] for pin, bits in pins.items()})
             for path, master, pins in cells]
    return cells, nets


def port_width(top, name):
    declaration = top.declarations.get(name)
    if declaration is None or declaration[0] not in ("input", "output"):
        return 0
    width = declaration[1]
    return 1 if width is None else abs(width[0] - width[1]) + 1


def trace_chains(top, cells, nets, count):
    """Flops of each chain from scan_in[i], with the inversions on the way and where the chain ends."""
    loads = {}
    outputs = {}
    for index, (path, master, pins) in enumerate(cells):
        if SCAN_FLOP.match(master) and "SI" in pins:
            loads.setdefault(pins["SI"][0], []).append(index)
            output = pins.get("QN") or pins.get("Q")
            if output:
                outputs[index] = (output[0], "QN" in pins)
        elif (BUFFER.match(master) or INVERTER.match(master)) and "A" in pins and "Y" in pins:
            loads.setdefault(pins["A"][0], []).append(index)
            outputs[index] = (pins["Y"][0], bool(INVERTER.match(master)))
    scan_outputs = {}
    for index in range(port_width(top, "scan_out")):
        scan_outputs.setdefault(nets.find(f"scan_out[{index}]"), []).append(index)

    chains = []
    for chain in range(count):
        start = nets.find(f"scan_in[{chain}]")
        flops, inversions, problem, end = [], 0, None, None
        seen = set()
        net, where = start, f"scan_in[{chain}]"
        while problem is None and end is None:
            reached = []
            stack, visited = [(net, inversions)], set()
            while stack:
                current, parity = stack.pop()
                if current in visited:
                    continue
                visited.add(current)
                reached.extend(("port", port, parity) for port in scan_outputs.get(current, []))
                for index in loads.get(current, []):
                    master, pins = cells[index][1], cells[index][2]
                    if SCAN_FLOP.match(master):
                        if pins["SI"][0] == current:
                            reached.append(("flop", index, parity))
                    elif index in outputs:
                        stack.append((outputs[index][0], parity + outputs[index][1]))
            if not reached:
                problem = f"the net after {where} reaches no scan input and no scan output"
            elif len(reached) > 1:
                names = ", ".join(cells[item[1]][0] if item[0] == "flop" else f"scan_out[{item[1]}]"
                                  for item in reached[:3])
                problem = f"the chain forks after {where} into {names}"
            elif reached[0][0] == "port":
                end, inversions = reached[0][1], reached[0][2]
            else:
                index, inversions = reached[0][1], reached[0][2]
                if index in seen:
                    problem = f"the chain loops back to {cells[index][0]}"
                elif index not in outputs:
                    problem = f"the scan output of {cells[index][0]} is open"
                else:
                    seen.add(index)
                    flops.append(index)
                    net, invert = outputs[index]
                    inversions += invert
                    where = cells[index][0]
        if problem is None and end != chain:
            problem = f"the chain ends at scan_out[{end}]"
        if problem is None and not flops:
            problem = "scan_in reaches scan_out through no flop"
        chains.append({"length": len(flops), "inverts": inversions % 2 == 1, "problem": problem})
    return chains


def read_chain_report(path):
    lengths = {}
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise NetlistError(f"cannot read the chain report {path}: {error}")
    for number, line in enumerate(lines, 1):
        if not line.strip():
            continue
        match = REPORT_LINE.match(line.strip())
        if not match:
            raise NetlistError(f"{path} line {number} is not a chain line: {line.strip()[:80]}")
        lengths[int(match.group(1))] = int(match.group(2))
    if not lengths:
        raise NetlistError(f"{path} lists no chain")
    return lengths


# simulation

def write_file_list(path, files):
    with open(path, "w") as handle:
        handle.write("".join(os.path.abspath(name) + "\n" for name in files))


def run_simulator(template, top, file_list, plusargs, work, timeout):
    for field in ("{top}", "{files}"):
        if field not in template:
            raise NetlistError(f"the simulator command has no {field} field: {template}")
    if plusargs and "{plusargs}" not in template:
        raise NetlistError(f"the simulator command has no {{plusargs}} field: {template}")
    command = shlex.split(template.replace("{top}", top).replace("{files}", os.path.abspath(file_list))
                          .replace("{plusargs}", " ".join(plusargs)))
    log_path = os.path.join(work, "simulation.log")
    try:
        with open(log_path, "w") as log:
            result = subprocess.run(command, cwd=work, stdout=log, stderr=subprocess.STDOUT, timeout=timeout)
    except FileNotFoundError:
        raise NetlistError(f"the simulator {command[0]} is not installed")
    except subprocess.TimeoutExpired:
        raise NetlistError(f"the simulation ran out of its {timeout} s, see {log_path}")
    return result.returncode, open(log_path, errors="replace").read(), log_path


def read_shift_lines(text, cycles):
    inputs, outputs = {}, {}
    done = False
    for line in text.splitlines():
        fields = line.split()
        if not fields or fields[0] != "shift":
            continue
        if fields[1:2] == ["done"]:
            done = True
        elif fields[1:2] == ["error:"]:
            raise NetlistError(f"the bench stopped: {line.strip()}")
        elif len(fields) == 4 and fields[1].isdigit() and len(fields[2]) == 16 and len(fields[3]) == 16:
            inputs[int(fields[1])] = fields[2][::-1].lower()
            outputs[int(fields[1])] = fields[3][::-1].lower()
        else:
            raise NetlistError(f"unparsed line from the bench: {line.strip()[:80]}")
    if not done or len(inputs) != cycles + 1:
        raise NetlistError(f"the bench reported {len(inputs)} of {cycles + 1} cycles and {'' if done else 'no '}end")
    return inputs, outputs


def compare_chain(chain, length, inverts, inputs, outputs, cycles):
    """Misses of one chain: output m must be input m - length, inverted when the chain inverts."""
    misses, unknown, first = 0, 0, None
    for cycle in range(length, cycles + 1):
        sent = inputs[cycle - length][chain]
        got = outputs[cycle][chain]
        expected = sent if not inverts else {"0": "1", "1": "0"}.get(sent, "x")
        if got not in "01":
            unknown += 1
        elif got != expected:
            misses += 1
        else:
            continue
        if first is None:
            first = cycle
    return misses, unknown, first


def behaves_as(chain, inputs, outputs, cycles):
    """The length and polarity that explain a chain's output, if any."""
    for length in range(0, cycles - 31):
        for inverts in (False, True):
            misses, unknown, _ = compare_chain(chain, length, inverts, inputs, outputs, cycles)
            if misses == 0 and unknown == 0:
                return length, inverts
    return None


def main():
    parser = argparse.ArgumentParser(description="scan shift simulation through every chain")
    parser.add_argument("netlist")
    parser.add_argument("--simulator", required=True, help="command with {top}, {files} and {plusargs}")
    parser.add_argument("--chains", help="chain report of the flow (lengths from it, not from the trace)")
    parser.add_argument("--chains-expected", type=int, default=16)
    parser.add_argument("--top", default="chest")
    parser.add_argument("--macros", default=os.path.join(REPOSITORY, "macros"))
    parser.add_argument("--cell-models", help="folder of the kit's Verilog cell models")
    parser.add_argument("--flop-delay", type=float, default=0.02, help="clock-to-output delay of the models, ns")
    parser.add_argument("--margin", type=int, default=96, help="cycles compared beyond the longest chain")
    parser.add_argument("--work", default="build/checks/scan_shift")
    parser.add_argument("--timeout", type=int, default=1800)
    args = parser.parse_args()

    failures = []
    try:
        modules = read_netlist(args.netlist)
        top = find_top(modules, args.top)
        cells, nets = flatten(modules, top)
        ports = min(port_width(top, "scan_in"), port_width(top, "scan_out"))
        if ports < args.chains_expected:
            failures.append(f"the netlist has {ports} scan ports, {args.chains_expected} chains are expected")
        chains = trace_chains(top, cells, nets, ports)
        print(f"netlist {args.netlist}: {len(cells)} cells, {ports} scan ports")

        # With a chain report the lengths come from it, and the simulation alone
        # judges a chain that the trace could not follow.
        if args.chains:
            report = read_chain_report(args.chains)
            if sorted(report) != list(range(len(report))):
                failures.append(f"the chain report numbers its chains {sorted(report)}")
            for index, chain in enumerate(chains):
                if index not in report:
                    chain["problem"] = chain["problem"] or "missing from the chain report"
                    continue
                if chain["problem"] is None and chain["length"] != report[index]:
                    failures.append(f"chain {index}: the report gives {report[index]} flops, the trace {chain['length']}")
                elif chain["problem"] is not None:
                    print(f"chain {index}: not traced ({chain['problem']}), {report[index]} flops from the report")
                    chain["inverts"] = report[index] % 2 == 1
                    chain["problem"] = None
                chain["length"] = report[index]

        working = [index for index, chain in enumerate(chains) if chain["problem"] is None]
        for index, chain in enumerate(chains):
            if chain["problem"] is not None and index < args.chains_expected:
                failures.append(f"chain {index}: {chain['problem']}")
        if len(working) < args.chains_expected:
            failures.append(f"{len(working)} chains found, {args.chains_expected} expected")

        os.makedirs(args.work, exist_ok=True)
        models = write_cell_models(kit_model_dir(args.cell_models), os.path.join(args.work, "cells"), args.flop_delay)
        macros = sorted(os.path.join(args.macros, name) for name in os.listdir(args.macros) if name.endswith(".v"))
        file_list = os.path.join(args.work, "files.f")
        write_file_list(file_list, models + macros + [args.netlist, BENCH])
        longest = max([chains[index]["length"] for index in working] or [0])
        cycles = longest + args.margin
        returncode, log, log_path = run_simulator(args.simulator, "scan_bench", file_list, [f"+cycles={cycles}"],
                                                  args.work, args.timeout)
        if returncode != 0:
            raise NetlistError(f"the simulator exited with {returncode}, see {log_path}")
        inputs, outputs = read_shift_lines(log, cycles)
    except NetlistError as error:
        failures.append(str(error))
        for failure in failures:
            print(f"scan_shift: FAIL: {failure}", file=sys.stderr)
        return 1

    print(f"{cycles} shift cycles simulated, log {log_path}")
    print("chain  flops  inverts  compared  result")
    for index, chain in enumerate(chains):
        if chain["problem"] is not None:
            state = "broken" if index < args.chains_expected else "no chain"
            print(f"{index:5d}  {'-':>5s}  {'-':>7s}  {'-':>8s}  {state}: {chain['problem']}")
            continue
        length, inverts = chain["length"], chain["inverts"]
        misses, unknown, first = compare_chain(index, length, inverts, inputs, outputs, cycles)
        result = "pass"
        if misses or unknown:
            result = f"FAIL: {misses} wrong and {unknown} unknown bits from cycle {first}"
            explained = behaves_as(index, inputs, outputs, cycles)
            if explained:
                result += f", behaves as {explained[0]} flops{' inverting' if explained[1] else ''}"
            failures.append(f"chain {index}: {result[6:]}")
        print(f"{index:5d}  {length:5d}  {'yes' if inverts else 'no':>7s}  {cycles + 1 - length:8d}  {result}")

    if failures:
        for failure in failures:
            print(f"scan_shift: FAIL: {failure}", file=sys.stderr)
        return 1
    print(f"scan_shift: pass, {len(working)} chains shift")
    return 0


if __name__ == "__main__":
    sys.exit(main())
