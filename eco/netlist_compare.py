#!/usr/bin/env python3
"""Compares the state elements of two flat netlists of the block by simulation.

usage: netlist_compare.py LIBERTY BASE.v CHANGED.v [MAP] [--show NAME...]

Every register, clock gate and macro input of both netlists is evaluated on 4,096 random states of the
registers, ports and macro outputs, at four densities of ones, with scan_en and scan_mode held low. A register's next state
and clear come from its cell's Liberty function, so an enable built from a mux, an enable flip-flop or a
scan multiplexer compares equal. Elements are matched by instance name; MAP holds lines 'CHANGED BASE'
for a register that has another name in one netlist (a spare flip-flop standing for a new register).
The report lists the elements present in one netlist only and those whose function differs. This is
a quick difference for deriving and checking a patch; the sign-off's equivalence check is the proof.
"""
import random
import re
import sys

WIDTH = 4096
MASK = (1 << WIDTH) - 1
HELD_LOW = {"scan_en", "scan_mode"}
TOKEN = re.compile(r"\\\S+|\d+'[bhd][0-9a-fA-FxXzZ_]+|\d+|[A-Za-z_][A-Za-z0-9_$]*(?:\s*\[\d+\])?|[(){},.;:\[\]=]")


def read_liberty(path):
    cells = {}
    text = open(path).read()
    for block in re.split(r'\n\s*cell \("', text)[1:]:
        name = block[:block.index('"')]
        cell = {"outputs": {}, "inputs": set(), "ff": None, "latch": None, "gate": "clock_gating_integrated_cell" in block}
        for pin, body in re.findall(r'\n\s*pin \("(\w+)"\) \{(.*?)\n\s{8}\}', block, re.S):
            direction = re.search(r'direction : "(\w+)"', body).group(1)
            function = re.search(r'\bfunction : "([^"]*)"', body)
            if direction == "output":
                cell["outputs"][pin] = function.group(1) if function else None
            else:
                cell["inputs"].add(pin)
        ff = re.search(r'\bff \("(\w+)","(\w+)"\) \{(.*?)\}', block, re.S)
        if ff:
            body = ff.group(3)
            cell["ff"] = {key: (re.search(key + r' : "([^"]*)"', body).group(1) if re.search(key + r' : "', body) else None)
                          for key in ("next_state", "clear", "preset", "clocked_on")}
            cell["state"] = ff.group(1)
        latch = re.search(r'\blatch \("(\w+)","(\w+)"\) \{(.*?)\}', block, re.S)
        if latch:
            cell["latch"] = True
            cell["state"] = latch.group(1)
        cells[name] = cell
    return cells


def expression(function):
    text = function.replace("!", "~").replace("+", "|").replace("*", "&")
    text = re.sub(r"\)\s*\(", ")&(", text)
    text = re.sub(r"(\w)\s+(\w|\(|~)", r"\1&\2", text)
    return compile(text, function, "eval")


def read_netlist(path, liberty):
    tokens = TOKEN.findall(re.sub(r"//.*", "", open(path).read()))
    position = 0
    instances = {}
    aliases = {}
    ports = set()

    def name(token):
        return re.sub(r"\s+", "", token.lstrip("\\"))

    def connection():
        nonlocal position
        if tokens[position] == "{":
            bits = []
            position += 1
            while tokens[position] != "}":
                if tokens[position] != ",":
                    bits.extend(connection())
                else:
                    position += 1
            position += 1
            return bits
        token = tokens[position]
        position += 1
        return [name(token)]

    while position < len(tokens):
        token = tokens[position]
        if token in ("input", "output", "wire", "inout"):
            kind = token
            position += 1
            width = None
            if tokens[position] == "[":
                high, low = int(tokens[position + 1]), int(tokens[position + 3])
                width = (high, low)
                position += 5
            while tokens[position] != ";":
                if tokens[position] != ",":
                    signal = name(tokens[position])
                    if kind == "input":
                        if width:
                            ports.update(f"{signal}[{bit}]" for bit in range(min(width), max(width) + 1))
                        else:
                            ports.add(signal)
                position += 1
            position += 1
        elif token == "assign":
            left = name(tokens[position + 1])
            right = name(tokens[position + 3])
            aliases[left] = right
            position += 5
        elif token in liberty or (token.startswith("sky130_sram") and tokens[position + 2] == "("):
            kind = token
            instance = name(tokens[position + 1])
            position += 3
            pins = {}
            while tokens[position] != ")":
                if tokens[position] == ".":
                    pin = tokens[position + 1]
                    position += 3
                    bits = connection() if tokens[position] != ")" else []
                    position += 1
                    if len(bits) == 1:
                        pins[pin] = bits[0]
                    else:
                        for index, bit in enumerate(reversed(bits)):
                            pins[f"{pin}[{index}]"] = bit
                else:
                    position += 1
            position += 2
            instances[instance] = (kind, pins)
        else:
            position += 1
    return instances, aliases, ports


def random_word():
    # a quarter of the states each at a density of ones of 1/2, 1/16, 15/16 and 1/256, so that a decode
    # of a wide word (an address of 0, say) is hit as well as a single bit
    quarter = WIDTH // 4
    low = random.getrandbits(quarter) & random.getrandbits(quarter) & random.getrandbits(quarter) & random.getrandbits(quarter)
    high = random.getrandbits(quarter) | random.getrandbits(quarter) | random.getrandbits(quarter) | random.getrandbits(quarter)
    rare = low & random.getrandbits(quarter) & random.getrandbits(quarter) & random.getrandbits(quarter) & random.getrandbits(quarter)
    return random.getrandbits(quarter) | low << quarter | high << 2 * quarter | rare << 3 * quarter


class Simulator:
    def __init__(self, liberty, netlist, sources):
        self.liberty = liberty
        self.instances, self.aliases, self.ports = netlist
        self.sources = sources
        self.drivers = {}
        for instance, (kind, pins) in self.instances.items():
            cell = liberty.get(kind)
            for pin, net in pins.items():
                if cell and pin in cell["outputs"]:
                    self.drivers[net] = (instance, pin)
                elif not cell and pin.startswith("dout"):
                    self.drivers[net] = (instance, pin)
        self.values = {}
        self.compiled = {}

    def source(self, key):
        if key not in self.sources:
            self.sources[key] = random_word()
        return self.sources[key]

    def net(self, net):
        net = self.aliases.get(net, net)
        if net in self.values:
            return self.values[net]
        if re.match(r"\d+'b", net):
            value = MASK if net.endswith("1") else 0
        elif net in HELD_LOW:
            value = 0
        elif net not in self.drivers:
            value = self.source("port:" + net)
        else:
            instance, pin = self.drivers[net]
            kind, pins = self.instances[instance]
            cell = self.liberty.get(kind)
            if cell is None or cell["ff"] or cell["latch"]:
                value = self.source("state:" + self.state_name(instance) + ":" + pin)
                if cell and pin == "Q_N":
                    value = MASK ^ self.source("state:" + self.state_name(instance) + ":Q")
            elif cell["gate"]:
                value = self.source("gate:" + instance)
            else:
                value = self.evaluate(kind, pin, pins)
        self.values[net] = value
        return value

    def state_name(self, instance):
        return instance

    def evaluate(self, kind, pin, pins, function=None, extra=None):
        function = function or self.liberty[kind]["outputs"][pin]
        # a tie cell's high output is 1 in every pattern, not in the first alone
        if function.strip() == "1":
            return MASK
        if function not in self.compiled:
            self.compiled[function] = expression(function)
        names = set(re.findall(r"[A-Za-z_]\w*", function))
        scope = {}
        for variable in names:
            if extra and variable in extra:
                scope[variable] = extra[variable]
            elif variable in pins:
                scope[variable] = self.net(pins[variable])
            else:
                scope[variable] = 0
        return eval(self.compiled[function], {}, scope) & MASK

    def element(self, instance):
        kind, pins = self.instances[instance]
        cell = self.liberty.get(kind)
        result = {}
        if cell is None:
            for pin, net in pins.items():
                if not pin.startswith(("dout", "clk")):
                    result[pin] = self.net(net)
        elif cell["ff"]:
            state = self.source("state:" + self.state_name(instance) + ":Q")
            extra = {cell["state"]: state}
            result["next"] = self.evaluate(kind, None, pins, cell["ff"]["next_state"], extra)
            for key in ("clear", "preset"):
                if cell["ff"][key]:
                    result[key] = self.evaluate(kind, None, pins, cell["ff"][key], extra)
        elif cell["gate"]:
            for pin in sorted(cell["inputs"]):
                if pin not in ("CLK",) and pin in pins and pin != "SCE":
                    result[pin] = self.net(pins[pin])
        return result


def elements(liberty, instances):
    names = set()
    for instance, (kind, pins) in instances.items():
        cell = liberty.get(kind)
        if cell is None or cell["ff"] or cell["gate"]:
            names.add(instance)
    return names


def main():
    arguments = [argument for argument in sys.argv[1:] if not argument.startswith("--")]
    liberty = read_liberty(arguments[0])
    base = read_netlist(arguments[1], liberty)
    changed = read_netlist(arguments[2], liberty)
    mapping = {}
    if len(arguments) > 3:
        for line in open(arguments[3]):
            if line.strip() and not line.startswith("#"):
                left, right = line.split()
                mapping[left] = right
    random.seed(1)
    sources = {}
    base_simulator = Simulator(liberty, base, sources)
    changed_simulator = Simulator(liberty, changed, sources)
    changed_simulator.state_name = lambda instance: mapping.get(instance, instance)
    base_names = elements(liberty, base[0])
    changed_names = {mapping.get(name, name): name for name in elements(liberty, changed[0])}
    spare = re.compile(r"spare_g\d+_")
    only_base = sorted(name for name in base_names - set(changed_names) if not spare.match(name))
    only_changed = sorted(name for name in set(changed_names) - base_names if not spare.match(name))
    differing = []
    for name in sorted(base_names & set(changed_names)):
        before = base_simulator.element(name)
        after = changed_simulator.element(changed_names[name])
        keys = sorted(set(before) | set(after))
        if any(before.get(key) != after.get(key) for key in keys):
            differing.append((name, [key for key in keys if before.get(key) != after.get(key)]))
    for name in only_changed:
        print(f"added    {changed_names[name]}" + (f" (for {name})" if changed_names[name] != name else ""))
    for name in only_base:
        print(f"removed  {name}")
    for name, keys in differing:
        print(f"differs  {name}: {', '.join(keys)}")
    print(f"{len(only_changed)} added, {len(only_base)} removed, {len(differing)} differ, "
          f"of {len(base_names & set(changed_names))} elements in both")


if __name__ == "__main__":
    main()
