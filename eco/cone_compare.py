#!/usr/bin/env python3
"""Compare the logic cones in front of registers in two flat gate-level netlists.

usage: cone_compare.py BASE.v OTHER.v PATTERN [PATTERN ...]

A register's cone is the logic between its data pin and the registers, macros and ports that feed it.
Two cones match where they hold the same cells, wired alike, from leaves of the same names (inputs that a cell
may swap taken in any order), and match but for drive strengths where only the sizes of their cells differ. The script prints, for each pattern
(a regular expression on register names), the registers of the base that the other netlist has and how
many of them have a matching cone, and lists those whose cones differ in more than sizes. It is a
report and judges nothing, but exits 1 if a pattern finds no register.
"""

import hashlib
import re
import sys

OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "HI", "LO", "SUM", "COUT", "dout0", "dout1"}
REGISTER_CELL = re.compile(r"__(s?df|s?edf|dl)")
INSTANCE = re.compile(r"^\s*(\S+)\s+(\\\S+|\S+)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\(\s*(.*?)\s*\)(?=\s*,|\s*$)", re.S)
ASSIGN = re.compile(r"^\s*assign\s+(.*?)\s*=\s*(.*?);", re.M)
SYMMETRIC_CELL = re.compile(r"__(and|or|nand|nor|xor|xnor|fa|ha|maj)\d*(_\d+)?/")
REGISTER_SUFFIX = re.compile(r"\$_[A-Z0-9_]+_$")


def net_name(text):
    return text.strip().lstrip("\\").strip()


def read(path, ignore_size=False):
    text = open(path).read()
    body = text[text.index(");", text.index("module ")) + 2:]
    drivers = {}
    registers = {}
    for cell, name, pins_text in INSTANCE.findall(body):
        if cell in ("wire", "input", "output", "inout", "assign", "module", "endmodule"):
            continue
        name = net_name(name)
        pins = {pin: net_name(net) for pin, net in PIN.findall(pins_text)}
        if REGISTER_CELL.search(cell) or cell.startswith("sky130_sram"):
            for pin, net in pins.items():
                if pin in OUTPUT_PINS:
                    drivers[net] = ("leaf", REGISTER_SUFFIX.sub("", name) + "/" + pin)
            if REGISTER_CELL.search(cell):
                registers[REGISTER_SUFFIX.sub("", name)] = (cell, pins.get("D"))
            continue
        if ignore_size:
            cell = re.sub(r"_\d+$", "", cell)
        inputs = tuple(sorted((pin, net) for pin, net in pins.items() if pin not in OUTPUT_PINS))
        for pin, net in pins.items():
            if pin in OUTPUT_PINS:
                drivers[net] = ("cell", cell + "/" + pin, inputs)
    aliases = {net_name(left): net_name(right) for left, right in ASSIGN.findall(body)}
    return drivers, registers, aliases


def pin_group(cell, pin):
    """Inputs that a cell may swap without a change of function share a group."""
    if SYMMETRIC_CELL.search(cell) and pin in ("A", "B", "C", "D", "CIN"):
        return "in"
    return re.sub(r"\d+$", "", pin)


def cone_key(net, drivers, aliases, memo, depth=0):
    while net in aliases:
        net = aliases[net]
    if net in memo:
        return memo[net]
    driver = drivers.get(net)
    if driver is None or depth > 400:
        key = "port:" + net
    elif driver[0] == "leaf":
        key = "leaf:" + driver[1]
    else:
        parts = [driver[1]]
        groups = {}
        for pin, source in driver[2]:
            group = pin_group(driver[1], pin)
            groups.setdefault(group, []).append(cone_key(source, drivers, aliases, memo, depth + 1))
        for group in sorted(groups):
            parts.append(group + "=" + ",".join(sorted(groups[group])))
        key = hashlib.sha1("|".join(parts).encode()).hexdigest()
    memo[net] = key
    return key


def main():
    if len(sys.argv) < 4:
        sys.exit(__doc__)
    base = read(sys.argv[1])
    other = read(sys.argv[2])
    base_any = read(sys.argv[1], ignore_size=True)
    other_any = read(sys.argv[2], ignore_size=True)
    base_memo, other_memo, base_any_memo, other_any_memo = {}, {}, {}, {}
    status = 0
    for pattern in sys.argv[3:]:
        names = sorted(name for name in base[1] if re.search(pattern, name))
        shared = [name for name in names if name in other[1]]
        cells = sum(1 for name in shared if base[1][name][0] == other[1][name][0])
        matched = [name for name in shared
                   if cone_key(base[1][name][1], base[0], base[2], base_memo)
                   == cone_key(other[1][name][1], other[0], other[2], other_memo)]
        alike = [name for name in shared
                 if cone_key(base_any[1][name][1], base_any[0], base_any[2], base_any_memo)
                 == cone_key(other_any[1][name][1], other_any[0], other_any[2], other_any_memo)]
        print(f"{pattern}: {len(names)} registers, {len(shared)} in both, {cells} same cell, "
              f"{len(matched)} same cone, {len(alike)} same cone but for drive strengths")
        differ = [name for name in shared if name not in alike]
        if differ:
            print("  differ: " + " ".join(differ[:8]) + (" and more" if len(differ) > 8 else ""))
        if not names:
            status = 1
    sys.exit(status)


if __name__ == "__main__":
    sys.setrecursionlimit(100000)
    main()
