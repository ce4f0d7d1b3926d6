#!/usr/bin/env python3
# Usage: slvt_share.py NETLIST.v [--top chest] [--limit 0.25] [--macro GLOB ...]
# Prints the threshold-voltage mix of a gate netlist and exits 1 when SLVT is above the limit.

import argparse
import collections
import fnmatch
import gzip
import re
import sys

TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<attribute>\(\*.*?\*\))
  | (?P<directive>`[^\n]*)
  | (?P<escaped>\\\S+)
  | (?P<number>\d*\s*'[sS]?[bBoOdDhH]\s*[0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>[A-Za-z_][\w$]*)
  | (?P<string>"(?:[^"\\]|\\.)*")
  | (?P<symbol>.)
""", re.S | re.X)

SKIPPED = {"space", "comment", "attribute", "directive"}
DIRECTIONS = {"input", "output", "inout"}
NET_KINDS = {"wire", "tri", "wand", "wor", "tri0", "tri1", "supply0", "supply1", "reg", "logic", "uwire"}
DATA_TYPE_WORDS = {"wire", "reg", "logic", "signed", "unsigned", "tri", "var"}
SKIPPED_ITEMS = {"parameter", "localparam", "defparam", "timeunit", "timeprecision", "genvar", "integer"}

FLAVOR = re.compile(r"_ASAP7_75t_(R|L|SL)$")
PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|DECAP)")
FLAVOR_NAMES = {"R": "RVT", "L": "LVT", "SL": "SLVT"}
DEFAULT_MACROS = ["fakeram*", "fakeregfile*"]


class NetlistError(Exception):
    pass


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.declarations = {}
        self.assigns = []
        self.instances = []


class Instance:
    def __init__(self, master, name, connections):
        self.master = master
        self.name = name
        self.connections = connections


def tokens(text):
    for match in TOKEN.finditer(text):
        kind = match.lastgroup
        if kind in SKIPPED:
            continue
        value = match.group()
        if kind == "escaped":
            kind, value = "name", value[1:]
        yield kind, value


class Parser:
    def __init__(self, text):
        self.stream = tokens(text)
        self.ahead = None
        self.line_hint = ""

    def peek(self):
        if self.ahead is None:
            self.ahead = next(self.stream, ("end", ""))
        return self.ahead

    def take(self, expected=None):
        kind, value = self.peek()
        self.ahead = None
        if kind == "end":
            raise NetlistError(f"the netlist ends inside {self.line_hint or 'a module'}")
        if expected is not None and value != expected:
            raise NetlistError(f"expected '{expected}' but found '{value}' in {self.line_hint or 'the netlist'}")
        return value

    def take_name(self):
        kind, value = self.peek()
        if kind != "name":
            raise NetlistError(f"expected a name but found '{value}' in {self.line_hint or 'the netlist'}")
        return self.take()

    def skip_balanced(self, opening, closing):
        depth = 0
        while True:
            value = self.take()
            if value == opening:
                depth += 1
            elif value == closing:
                depth -= 1
                if depth == 0:
                    return

    def skip_statement(self):
        while self.take() != ";":
            pass

    def range(self):
        if self.peek()[1] != "[":
            return None
        self.take("[")
        msb = int(self.take())
        self.take(":")
        lsb = int(self.take())
        self.take("]")
        return msb, lsb

    # Expressions are kept as small trees and expanded to bits once every
    # declaration of the module is known.
    def expression(self):
        kind, value = self.peek()
        if value == "{":
            self.take("{")
            first = self.expression()
            if self.peek()[1] == "{":
                if first[0] != "number":
                    raise NetlistError(f"unsupported replication in {self.line_hint}")
                inner = self.expression()
                self.take("}")
                return ("repeat", int(first[1]), inner)
            parts = [first]
            while self.peek()[1] == ",":
                self.take(",")
                parts.append(self.expression())
            self.take("}")
            return ("concat", parts)
        if kind == "number":
            return ("number", self.take())
        if kind == "name":
            name = self.take()
            if self.peek()[1] == "[":
                self.take("[")
                high = int(self.take())
                if self.peek()[1] == ":":
                    self.take(":")
                    low = int(self.take())
                    self.take("]")
                    return ("slice", name, high, low)
                self.take("]")
                return ("bit", name, high)
            return ("net", name)
        raise NetlistError(f"unsupported expression at '{value}' in {self.line_hint}")

    def header_ports(self, module):
        self.take("(")
        if self.peek()[1] == ")":
            self.take(")")
            return
        direction = None
        while True:
            kind, value = self.peek()
            if value in DIRECTIONS:
                direction = self.take()
                while self.peek()[1] in DATA_TYPE_WORDS:
                    self.take()
                width = self.range()
                name = self.take_name()
                module.declarations[name] = (direction, width)
            elif direction is not None and kind == "name":
                name = self.take_name()
                module.declarations[name] = (direction, module.declarations[module.ports[-1]][1])
            else:
                name = self.take_name()
            module.ports.append(name)
            separator = self.take()
            if separator == ")":
                return
            if separator != ",":
                raise NetlistError(f"unexpected '{separator}' in the ports of module {module.name}")

    def declaration(self, module, kind):
        while self.peek()[1] in DATA_TYPE_WORDS:
            self.take()
        width = self.range()
        while True:
            name = self.take_name()
            if kind in DIRECTIONS or name not in module.declarations:
                module.declarations[name] = (kind, width)
            if self.peek()[1] == "=":
                self.take("=")
                module.assigns.append((("net", name), self.expression()))
            separator = self.take()
            if separator == ";":
                return
            if separator != ",":
                raise NetlistError(f"unexpected '{separator}' in a declaration of module {module.name}")

    def connections(self):
        self.take("(")
        if self.peek()[1] == ")":
            self.take(")")
            return {}
        if self.peek()[1] != ".":
            positional = [self.expression()]
            while self.take() == ",":
                positional.append(self.expression())
            return positional
        named = {}
        while True:
            self.take(".")
            pin = self.take_name()
            self.take("(")
            named[pin] = None if self.peek()[1] == ")" else self.expression()
            self.take(")")
            separator = self.take()
            if separator == ")":
                return named
            if separator != ",":
                raise NetlistError(f"unexpected '{separator}' in the pins of {self.line_hint}")

    def module(self):
        module = Module(self.take_name())
        self.line_hint = f"module {module.name}"
        if self.peek()[1] == "#":
            self.take("#")
            self.skip_balanced("(", ")")
        if self.peek()[1] == "(":
            self.header_ports(module)
        self.take(";")
        while True:
            kind, word = self.peek()
            if kind == "end":
                raise NetlistError(f"module {module.name} has no endmodule")
            if word == "endmodule":
                self.take()
                return module
            if word in DIRECTIONS or word in NET_KINDS:
                self.declaration(module, self.take())
            elif word == "assign":
                self.take()
                while True:
                    target = self.expression()
                    self.take("=")
                    module.assigns.append((target, self.expression()))
                    if self.take() == ";":
                        break
            elif word in SKIPPED_ITEMS:
                self.skip_statement()
            elif word == "specify":
                while self.take() != "endspecify":
                    pass
            elif kind == "name":
                self.instances(module)
            else:
                raise NetlistError(f"unexpected '{word}' in module {module.name}")

    def instances(self, module):
        master = self.take_name()
        if self.peek()[1] == "#":
            self.take("#")
            self.skip_balanced("(", ")")
        while True:
            name = self.take_name()
            self.line_hint = f"instance {name} ({master}) of module {module.name}"
            if self.range() is not None:
                raise NetlistError(f"instance arrays are not supported ({name} in module {module.name})")
            module.instances.append(Instance(master, name, self.connections()))
            separator = self.take()
            if separator == ";":
                break
            if separator != ",":
                raise NetlistError(f"unexpected '{separator}' after {self.line_hint}")
        self.line_hint = f"module {module.name}"

    def netlist(self):
        modules = {}
        while True:
            kind, word = self.peek()
            if kind == "end":
                return modules
            if word in ("module", "macromodule"):
                self.take()
                module = self.module()
                modules[module.name] = module
            elif word == "primitive":
                while self.take() != "endprimitive":
                    pass
            else:
                raise NetlistError(f"unexpected '{word}' outside a module")


def read_netlist(path):
    opener = gzip.open if path.endswith(".gz") else open
    try:
        with opener(path, "rt") as handle:
            text = handle.read()
    except (OSError, UnicodeDecodeError) as error:
        raise NetlistError(f"cannot read {path}: {error}")
    modules = Parser(text).netlist()
    if not modules:
        raise NetlistError(f"{path} holds no module")
    return modules


def find_top(modules, top=None):
    if top is not None:
        if top not in modules:
            raise NetlistError(f"module {top} is not in the netlist")
        return modules[top]
    used = {instance.master for module in modules.values() for instance in module.instances}
    roots = [name for name in modules if name not in used]
    if len(roots) != 1:
        raise NetlistError(f"cannot tell the top module among {sorted(roots)}: give --top")
    return modules[roots[0]]


def leaf_counts(modules, module, memo=None, stack=()):
    memo = {} if memo is None else memo
    if module.name in memo:
        return memo[module.name]
    if module.name in stack:
        raise NetlistError(f"module {module.name} instantiates itself")
    counts = collections.Counter()
    for instance in module.instances:
        if instance.master in modules:
            counts.update(leaf_counts(modules, modules[instance.master], memo, stack + (module.name,)))
        else:
            counts[instance.master] += 1
    memo[module.name] = counts
    return counts


def classify(master, macro_patterns):
    match = FLAVOR.search(master)
    if match:
        return "physical" if PHYSICAL_ONLY.match(master) else match.group(1)
    if any(fnmatch.fnmatchcase(master, pattern) for pattern in macro_patterns):
        return "macro"
    return "unknown"


def main():
    parser = argparse.ArgumentParser(description="SLVT share of the standard cells of a gate netlist")
    parser.add_argument("netlist")
    parser.add_argument("--top")
    parser.add_argument("--limit", type=float, default=0.25)
    parser.add_argument("--macro", action="append", default=None, help="name pattern of a macro (repeatable)")
    args = parser.parse_args()
    macro_patterns = args.macro or DEFAULT_MACROS

    try:
        modules = read_netlist(args.netlist)
        top = find_top(modules, args.top)
        counts = leaf_counts(modules, top)
    except NetlistError as error:
        print(f"slvt_share: FAIL: {error}", file=sys.stderr)
        return 1

    groups = collections.Counter()
    unknown = collections.Counter()
    for master, count in counts.items():
        group = classify(master, macro_patterns)
        groups[group] += count
        if group == "unknown":
            unknown[master] += count

    standard = sum(groups[flavor] for flavor in FLAVOR_NAMES)
    print(f"netlist {args.netlist}, top {top.name}")
    print(f"standard cells {standard}")
    for flavor, name in FLAVOR_NAMES.items():
        share = groups[flavor] / standard if standard else 0.0
        print(f"  {name:5s} {groups[flavor]:8d}  {100 * share:6.2f}%")
    print(f"not counted: {groups['macro']} macros, {groups['physical']} physical-only cells")

    if unknown:
        listed = ", ".join(f"{name} ({count})" for name, count in unknown.most_common(5))
        print(f"slvt_share: FAIL: {sum(unknown.values())} instances of cells that are neither kit cells nor macros: {listed}",
              file=sys.stderr)
        return 1
    if standard == 0:
        print("slvt_share: FAIL: the netlist holds no standard cell", file=sys.stderr)
        return 1
    share = groups["SL"] / standard
    verdict = "pass" if share <= args.limit else "FAIL"
    print(f"SLVT share {100 * share:.2f}% of standard cells, limit {100 * args.limit:.2f}%: {verdict}")
    return 0 if share <= args.limit else 1


if __name__ == "__main__":
    sys.exit(main())
