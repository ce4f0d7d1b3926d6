#!/usr/bin/env python3
"""Standard-cell power of each unit and of each clock gate's subtree, from per-instance power and the netlist."""

import argparse
import re
import sys
from collections import defaultdict

UNITS = ["u_fe", "u_acorr", "u_seq", "u_apb", "u_cdc", "u_pbuf", "u_win", "g_lane[0]", "g_lane[1]", "u_trk", "u_out"]
GROUPS = ["clock tree", "registers", "logic", "macros"]
CLOCK_PORTS = ["clk", "pclk"]


def mangle(name):
    return re.sub(r"[.\[\]]", "_", name)


def unit_of(name):
    for index, unit in enumerate(UNITS):
        if name.startswith(unit + "."):
            return index
    return None


def read_connectivity(path):
    masters = {}
    pins = {}
    drivers = {}
    sinks = defaultdict(list)
    ports = {}
    with open(path) as text:
        for line in text:
            words = line.split()
            if words[0] == "port":
                name, direction, net = words[1:4]
                ports[name] = (direction, net)
                if direction == "INPUT":
                    drivers[net] = ("port", name)
                else:
                    sinks[net].append(("port", name))
                continue
            name = words[0].replace("\\", "")
            masters[name] = words[1]
            pins[name] = []
            for index in range(2, len(words), 3):
                pin, direction, net = words[index:index + 3]
                pins[name].append((pin, direction, net))
                if direction == "OUTPUT":
                    drivers[net] = (name, pin)
                else:
                    sinks[net].append((name, pin))
    return masters, pins, drivers, sinks, ports


def read_power(path):
    power = {}
    with open(path) as text:
        for line in text:
            if line.startswith("#"):
                continue
            words = line.split()
            power[words[0].replace("\\", "")] = (float(words[5]), float(words[6]))
    return power


def read_groups(path):
    """Group totals of report_power, in W."""
    groups = {}
    if not path:
        return groups
    with open(path) as text:
        for line in text:
            match = re.match(r"^(Sequential|Combinational|Clock|Macro|Total)\s+\S+\s+\S+\s+\S+\s+(\S+)", line)
            if match:
                groups[match.group(1)] = float(match.group(2))
    return groups


class Design:
    def __init__(self, connectivity):
        self.masters, self.pins, self.drivers, self.sinks, self.ports = read_connectivity(connectivity)
        self.kind = {}
        for name, master in self.masters.items():
            if master.startswith(("fakeram", "fakeregfile")):
                self.kind[name] = "macro"
            elif re.match(r"S?DF", master):
                self.kind[name] = "register"
            elif master.startswith("ICG"):
                self.kind[name] = "gate"
            elif not self.pins[name]:
                self.kind[name] = "physical"
            else:
                self.kind[name] = "logic"
        self.find_gates()
        self.find_clock_tree()
        self.trace_logic()

    def outputs(self, name):
        return [net for pin, direction, net in self.pins[name] if direction == "OUTPUT"]

    def inputs(self, name):
        return [net for pin, direction, net in self.pins[name] if direction != "OUTPUT"]

    def find_gates(self):
        """Named clock gates and the tree builder's copies of them."""
        self.gate_of = {}
        by_mangled = {}
        for name, kind in self.kind.items():
            if kind == "gate" and unit_of(name) is not None:
                self.gate_of[name] = name
                by_mangled[mangle(name)] = name
        self.copies = 0
        for name, kind in self.kind.items():
            match = re.match(r"clone_\d+_(.*)$", name)
            if kind == "gate" and match and match.group(1) in by_mangled:
                self.gate_of[name] = by_mangled[match.group(1)]
                self.copies += 1
        self.named = {}
        for name in self.masters:
            gate = self.gate_of.get(name)
            unit = unit_of(gate if gate else name)
            if unit is not None:
                self.named[name] = unit

    def find_clock_tree(self):
        """Cells on the clock nets from the clock ports down to the clock pins, and the sinks below each."""
        self.clock_cells = set()
        self.clock_sinks = {}
        self.clock_children = defaultdict(list)
        self.odd_clock_sinks = []
        order = []
        stack = [self.ports[port][1] for port in CLOCK_PORTS if port in self.ports]
        seen = set(stack)
        while stack:
            net = stack.pop()
            for name, pin in self.sinks[net]:
                if name == "port":
                    continue
                kind = self.kind[name]
                if kind in ("register", "macro"):
                    self.clock_sinks.setdefault(net, []).append(name)
                    continue
                if kind == "gate" and pin != "CLK":
                    continue
                if kind == "logic" and not re.match(r"(BUF|INV|CKINV)", self.masters[name]):
                    self.odd_clock_sinks.append(name)
                self.clock_cells.add(name)
                order.append(name)
                for child in self.outputs(name):
                    self.clock_children[name].append(child)
                    if child not in seen:
                        seen.add(child)
                        stack.append(child)
        # sinks of each clock cell by unit, leaves first
        self.below = {}
        self.regs_below = {}
        for name in reversed(order):
            counts = [0] * (len(UNITS) + 1)
            registers = []
            for net in self.clock_children[name]:
                for sink in self.clock_sinks.get(net, []):
                    unit = self.named.get(sink)
                    counts[len(UNITS) if unit is None else unit] += 1
                    registers.append(sink)
                for child, pin in self.sinks[net]:
                    if child in self.below:
                        counts = [a + b for a, b in zip(counts, self.below[child])]
                        registers.extend(self.regs_below[child])
            self.below[name] = counts
            self.regs_below[name] = registers

    def trace_logic(self):
        """Units reached forward from each net through logic, and backward for nets that reach none."""
        self.forward = {}
        self.backward = {}
        for net in self.drivers:
            self.net_mask(net, self.forward, self.forward_step)
        for net in self.drivers:
            self.net_mask(net, self.backward, self.backward_step)

    def endpoint_mask(self, name):
        unit = self.named.get(name)
        return 0 if unit is None else 1 << unit

    def forward_step(self, net):
        mask = 0
        nets = []
        for name, pin in self.sinks.get(net, []):
            if name == "port":
                continue
            if self.kind[name] in ("register", "macro", "gate"):
                mask |= self.endpoint_mask(name)
            elif self.kind[name] == "logic" and name not in self.clock_cells:
                nets.extend(self.outputs(name))
        return mask, nets

    def backward_step(self, net):
        name, pin = self.drivers[net]
        if name == "port":
            return 0, []
        if self.kind[name] in ("register", "macro", "gate"):
            return self.endpoint_mask(name), []
        return 0, [net for net in self.inputs(name) if net in self.drivers]

    @staticmethod
    def net_mask(root, masks, step):
        """Union of the units reached from a net, without recursion, as the netlist is deep."""
        if root in masks:
            return masks[root]
        stack = [(root, None)]
        pending = {}
        while stack:
            net, _ = stack[-1]
            if net in masks:
                stack.pop()
                continue
            if net not in pending:
                own, nexts = step(net)
                pending[net] = (own, nexts)
                masks_missing = [other for other in nexts if other not in masks and other not in pending]
                for other in masks_missing:
                    stack.append((other, None))
                if masks_missing:
                    continue
            own, nexts = pending[net]
            mask = own
            for other in nexts:
                # a net still pending here closes a loop, which adds nothing
                mask |= masks.get(other, 0)
            masks[net] = mask
            stack.pop()
        return masks[root]


def split(mask, weights):
    units = [unit for unit in range(len(UNITS)) if mask >> unit & 1]
    total = sum(weights[unit] for unit in units)
    if total == 0:
        return {unit: 1.0 / len(units) for unit in units}
    return {unit: weights[unit] / total for unit in units}


def breakdown(design, power):
    table = [[0.0] * len(GROUPS) for _ in UNITS]
    ways = defaultdict(lambda: [0, 0.0])
    unattributed = defaultdict(lambda: [0, 0.0])
    register_weights = [0] * len(UNITS)
    for name, kind in design.kind.items():
        if kind == "register" and name in design.named:
            register_weights[design.named[name]] += 1
    missing = [name for name in design.masters if name not in power]
    for name, kind in design.kind.items():
        total = power.get(name, (0.0, 0.0))[0]
        if kind in ("gate", "logic") and name in design.clock_cells:
            group = 0
        elif kind == "gate":
            group = 0
        elif kind == "register":
            group = 1
        elif kind == "macro":
            group = 3
        else:
            group = 2
        if kind == "physical":
            unattributed["fill, tap and decap cells"][0] += 1
            unattributed["fill, tap and decap cells"][1] += total
            continue
        if name in design.named:
            table[design.named[name]][group] += total
            ways["named"][0] += 1
            ways["named"][1] += total
            continue
        if name in design.clock_cells:
            counts = design.below[name]
            sinks = sum(counts[:len(UNITS)])
            if sinks == 0:
                unattributed["clock cells with no unit below"][0] += 1
                unattributed["clock cells with no unit below"][1] += total
                continue
            for unit in range(len(UNITS)):
                table[unit][group] += total * counts[unit] / sinks
            way = "clock cell, one unit below" if max(counts[:len(UNITS)]) == sinks else "clock cell, split by sinks"
            ways[way][0] += 1
            ways[way][1] += total
            continue
        forward = 0
        for net in design.outputs(name):
            forward |= design.forward.get(net, 0)
        if forward:
            mask, way = forward, "logic, forward"
        else:
            mask = 0
            for net in design.inputs(name):
                if net in design.drivers:
                    mask |= design.backward.get(net, 0)
            way = "logic, backward"
        if not mask:
            label = "logic reaching no unit" if kind == "logic" else f"{kind} outside the units"
            unattributed[label][0] += 1
            unattributed[label][1] += total
            continue
        shares = split(mask, register_weights)
        if len(shares) > 1:
            way += ", split"
        for unit, share in shares.items():
            table[unit][group] += total * share
        ways[way][0] += 1
        ways[way][1] += total
    return table, ways, unattributed, missing


def gate_subtrees(design, power):
    """Gate and copies, clock cells below, and the registers' clock-pin power, for each named gate."""
    members = defaultdict(list)
    for name, gate in design.gate_of.items():
        members[gate].append(name)
    rows = []
    for gate, names in members.items():
        cells = set()
        registers = set()
        nested = set()
        for name in names:
            stack = [name]
            while stack:
                cell = stack.pop()
                if cell in cells:
                    continue
                cells.add(cell)
                if cell != name and cell in design.gate_of and design.gate_of[cell] != gate:
                    nested.add(design.gate_of[cell])
                for net in design.clock_children.get(cell, []):
                    registers.update(design.clock_sinks.get(net, []))
                    stack.extend(child for child, pin in design.sinks[net] if child in design.clock_cells)
        gates_w = sum(power.get(name, (0.0, 0.0))[0] for name in names)
        buffers_w = sum(power.get(cell, (0.0, 0.0))[0] for cell in cells if cell not in names)
        pins_w = sum(power.get(cell, (0.0, 0.0))[1] for cell in registers)
        rows.append({
            "gate": gate, "unit": design.named[gate], "copies": len(names) - 1,
            "buffers": len(cells) - len(names), "registers": len(registers), "nested": sorted(nested),
            "gates_w": gates_w, "buffers_w": buffers_w, "pins_w": pins_w,
            "total_w": gates_w + buffers_w + pins_w,
        })
    return rows


def write_report(path, run, describe, scenario, design, power, groups):
    table, ways, unattributed, missing = breakdown(design, power)
    rows = gate_subtrees(design, power)
    lines = []
    lines.append(f"Standard-cell power by unit and group, scenario {scenario}, run {run}")
    lines.append("")
    if describe:
        lines.extend(describe.splitlines())
        lines.append("")
    lines.append(f"{'unit':<10} {'clock tree':>11} {'registers':>11} {'logic':>11} {'macros':>11} {'cells':>11}")
    sums = [0.0] * len(GROUPS)
    for unit, values in zip(UNITS, table):
        cells_w = sum(values[:3])
        lines.append(f"{unit:<10} " + " ".join(f"{value * 1e3:11.4f}" for value in values) + f" {cells_w * 1e3:11.4f}")
        sums = [a + b for a, b in zip(sums, values)]
    lines.append(f"{'units':<10} " + " ".join(f"{value * 1e3:11.4f}" for value in sums) + f" {sum(sums[:3]) * 1e3:11.4f}")
    left = sum(value[1] for value in unattributed.values())
    lines.append(f"{'not traced':<10} {'':>11} {'':>11} {left * 1e3:11.4f}")
    lines.append("")
    lines.append("All figures in mW. The cells column is the standard-cell power of the unit (clock tree, registers")
    lines.append("and logic), which the power ratios use, and the macros stand beside it.")
    lines.append("")
    every = sum(value[0] for value in power.values())
    macros_w = sums[3]
    lines.append(f"design total {every * 1e3:.4f} mW, macros {macros_w * 1e3:.4f} mW, "
                 f"standard cells {(every - macros_w) * 1e3:.4f} mW")
    if groups:
        lines.append("report_power groups: " + ", ".join(
            f"{key} {value * 1e3:.4f}" for key, value in groups.items()) + " mW")
    lines.append("")
    lines.append("Attribution")
    lines.append("")
    lines.append("Cells with a unit's hierarchical name belong to it, and a gate copy goes with its gate. A clock")
    lines.append("buffer is split over the units in proportion to the register and macro clock pins below it.")
    lines.append("A logic cell goes to the units whose registers, macros or clock-gate enables its output reaches")
    lines.append("first through logic, or, if it reaches none, to those whose registers feed its inputs. A cell")
    lines.append("reaching several units is split in proportion to their register counts.")
    lines.append("")
    lines.append(f"{'way':<34} {'cells':>8} {'mW':>10}")
    for way, (count, watts) in sorted(ways.items()):
        lines.append(f"{way:<34} {count:8d} {watts * 1e3:10.4f}")
    for way, (count, watts) in sorted(unattributed.items()):
        lines.append(f"{'not traced: ' + way:<34} {count:8d} {watts * 1e3:10.4f}")
    lines.append(f"{'gate copies found':<34} {design.copies:8d}")
    if design.odd_clock_sinks:
        lines.append(f"logic other than buffers on clock nets: {len(design.odd_clock_sinks)} cells")
    if missing:
        lines.append(f"cells without a power figure: {len(missing)}")
    lines.append("")
    lines.append("Clock gate subtrees")
    lines.append("")
    lines.append("Each named gate with its copies, the clock cells below them and the clock-pin power of the")
    lines.append("registers they clock, in mW, largest first within a unit. A gate that holds other named gates")
    lines.append("below it counts their subtrees too and lists them. The unit's share of the tree above its")
    lines.append("outermost gates, which is split by clock pins like every clock buffer, is given first. A")
    lines.append("register's clock-pin power is its internal power with every pin but the clock held still.")
    held = {name for row in rows for name in row["nested"]}
    for unit_index, unit in enumerate(UNITS):
        chosen = sorted((row for row in rows if row["unit"] == unit_index), key=lambda row: -row["total_w"])
        if not chosen:
            lines.append("")
            lines.append(f"{unit}: clock tree {table[unit_index][0] * 1e3:.4f} mW, no named gate")
            continue
        below = sum(row["gates_w"] + row["buffers_w"] for row in chosen if row["gate"] not in held)
        lines.append("")
        lines.append(f"{unit}: clock tree {table[unit_index][0] * 1e3:.4f} mW, of which above the outermost gates "
                     f"{(table[unit_index][0] - below) * 1e3:.4f} mW")
        lines.append(f"  {'gate':<70} {'copies':>6} {'buffers':>7} {'regs':>5} {'gates':>8} {'buffers':>8} "
                     f"{'clk pins':>8} {'total':>8}")
        for row in chosen:
            lines.append(f"  {row['gate']:<70} {row['copies']:6d} {row['buffers']:7d} {row['registers']:5d} "
                         f"{row['gates_w'] * 1e3:8.4f} {row['buffers_w'] * 1e3:8.4f} {row['pins_w'] * 1e3:8.4f} "
                         f"{row['total_w'] * 1e3:8.4f}")
            if row["nested"]:
                lines.append(f"    holds {', '.join(row['nested'])}")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    return table, unattributed


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--connectivity", required=True)
    parser.add_argument("--instances", required=True, help="folder of SCENARIO.instances.txt")
    parser.add_argument("--groups", help="folder of SCENARIO.power.txt from report_power")
    parser.add_argument("--scenarios", nargs="+", required=True)
    parser.add_argument("--run", required=True, help="name of the run, written into every report")
    parser.add_argument("--describe", default="", help="lines on the run's inputs, written under the title")
    parser.add_argument("--out", required=True)
    parser.add_argument("--table", help="all figures, one line a scenario and unit, for later reports")
    args = parser.parse_args()

    design = Design(args.connectivity)
    status = 0
    figures = ["# scenario unit clock_tree_mw registers_mw logic_mw macros_mw"]
    for scenario in args.scenarios:
        power = read_power(f"{args.instances}/{scenario}.instances.txt")
        groups = read_groups(f"{args.groups}/{scenario}.power.txt" if args.groups else None)
        table, unattributed = write_report(f"{args.out}/{scenario}.txt", args.run, args.describe, scenario, design,
                                          power, groups)
        cells_w = sum(sum(values[:3]) for values in table)
        for unit, values in zip(UNITS, table):
            figures.append(f"{scenario} {unit} " + " ".join(f"{value * 1e3:.4f}" for value in values))
        left = sum(value[1] for value in unattributed.values())
        figures.append(f"{scenario} not_traced 0 0 {left * 1e3:.4f} 0")
        print(f"power_units: {scenario} units {cells_w * 1e3:.4f} mW of standard cells, not traced "
              f"{sum(value[1] for value in unattributed.values()) * 1e3:.4f} mW")
        if groups and "Total" in groups and "Macro" in groups:
            expected = groups["Total"] - groups["Macro"]
            found = cells_w + sum(value[1] for value in unattributed.values())
            if abs(found - expected) > 1e-3 * expected:
                print(f"FAIL  {scenario}: units and untraced cells give {found * 1e3:.4f} mW, "
                      f"report_power {expected * 1e3:.4f} mW")
                status = 1
    if args.table:
        with open(args.table, "w") as handle:
            handle.write("\n".join(figures) + "\n")
    return status


if __name__ == "__main__":
    sys.exit(main())
