#!/usr/bin/env python3
import argparse
import gzip
import os
import re
import subprocess
import sys
import time
from collections import defaultdict

HERE = os.path.dirname(os.path.abspath(__file__))
TESTS = os.path.join(os.path.dirname(HERE), "tests", "scan")


# liberty expressions, with ! and ' above ^, ^ above and, and above or
class Expression:
    TOKEN = re.compile(r"\s*([A-Za-z_][A-Za-z0-9_]*|[01]|[!'()*&+|^])")

    def __init__(self, text):
        self.tokens = []
        position = 0
        text = text.strip()
        while position < len(text):
            match = self.TOKEN.match(text, position)
            if not match:
                raise ValueError(f"cannot read '{text}'")
            self.tokens.append(match.group(1))
            position = match.end()
        self.position = 0
        self.tree = self._or()
        if self.position != len(self.tokens):
            raise ValueError(f"cannot read '{text}'")

    def _peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    def _take(self):
        self.position += 1
        return self.tokens[self.position - 1]

    def _or(self):
        tree = self._and()
        while self._peek() in ("+", "|"):
            self._take()
            tree = ("or", tree, self._and())
        return tree

    def _and(self):
        tree = self._xor()
        while True:
            token = self._peek()
            if token in ("*", "&"):
                self._take()
            elif token is None or token in ("+", "|", ")", "^", "'"):
                return tree
            tree = ("and", tree, self._xor())

    def _xor(self):
        tree = self._unary()
        while self._peek() == "^":
            self._take()
            tree = ("xor", tree, self._unary())
        return tree

    def _unary(self):
        if self._peek() == "!":
            self._take()
            return ("not", self._unary())
        tree = self._primary()
        while self._peek() == "'":
            self._take()
            tree = ("not", tree)
        return tree

    def _primary(self):
        token = self._take()
        if token == "(":
            tree = self._or()
            if self._take() != ")":
                raise ValueError("unbalanced parentheses")
            return tree
        if token in ("0", "1"):
            return ("const", int(token))
        if token is None or not re.match(r"[A-Za-z_]", token):
            raise ValueError(f"unexpected '{token}'")
        return ("name", token)

    def names(self, tree=None):
        tree = self.tree if tree is None else tree
        if tree[0] == "name":
            return {tree[1]}
        if tree[0] == "const":
            return set()
        return set().union(*(self.names(branch) for branch in tree[1:]))

    def value(self, values, tree=None):
        tree = self.tree if tree is None else tree
        kind = tree[0]
        if kind == "name":
            return values[tree[1]]
        if kind == "const":
            return tree[1]
        if kind == "not":
            return 1 - self.value(values, tree[1])
        first, second = self.value(values, tree[1]), self.value(values, tree[2])
        return {"and": first & second, "or": first | second, "xor": first ^ second}[kind]

    def verilog(self, tree=None):
        tree = self.tree if tree is None else tree
        kind = tree[0]
        if kind == "name":
            return tree[1]
        if kind == "const":
            return f"1'b{tree[1]}"
        if kind == "not":
            return f"~{self.verilog(tree[1])}"
        operator = {"and": "&", "or": "|", "xor": "^"}[kind]
        return f"({self.verilog(tree[1])} {operator} {self.verilog(tree[2])})"


# liberty
LIBERTY_STEP = re.compile(
    r'\s*(?:(\})'
    r'|(\w+)\s*:\s*("(?:[^"\\]|\\.)*"|[^;"\n]*)[ \t]*;?'
    r'|(\w+)\s*\(((?:"[^"]*"|[^)"])*)\)(\s*\{|[ \t]*;?))', re.S)


def parse_group(text, position):
    attributes = {}
    children = []
    while True:
        match = LIBERTY_STEP.match(text, position)
        if not match:
            if text[position:].strip():
                raise ValueError(f"cannot read Liberty near '{text[position:position + 60]}'")
            return attributes, children, len(text)
        position = match.end()
        if match.group(1):
            return attributes, children, position
        if match.group(2):
            attributes[match.group(2)] = match.group(3).strip().strip('"')
        elif match.group(6).strip() == "{":
            child_attributes, grandchildren, position = parse_group(text, position)
            arguments = [word.strip().strip('"') for word in match.group(5).split(",")]
            children.append((match.group(4), arguments, child_attributes, grandchildren))


def group_end(text, start):
    depth = 1
    for match in re.finditer(r"[{}]", text[start:]):
        depth += 1 if match.group() == "{" else -1
        if depth == 0:
            return start + match.start()
    raise ValueError("unbalanced braces")


def read_liberty(paths, wanted):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S).replace("\\\n", " ")
        for match in re.finditer(r'\bcell\s*\(\s*"?(\w+)"?\s*\)\s*\{', text):
            name = match.group(1)
            if name not in wanted or name in cells:
                continue
            body = text[match.end():group_end(text, match.end())]
            attributes, children, _ = parse_group(body, 0)
            cells[name] = Cell(name, attributes, children)
    return cells


class Cell:
    def __init__(self, name, attributes, children):
        self.name = name
        self.inputs = []
        self.outputs = {}
        self.gate_pins = {}
        self.state = None
        self.is_gate = "clock_gating_integrated_cell" in attributes
        for kind, arguments, child, _ in children:
            if kind == "pin":
                pin = arguments[0]
                direction = child.get("direction")
                if direction == "input":
                    self.inputs.append(pin)
                elif direction == "output":
                    self.outputs[pin] = child.get("function")
                for role in ("clock_gate_clock_pin", "clock_gate_enable_pin", "clock_gate_test_pin",
                             "clock_gate_out_pin"):
                    if child.get(role) == "true":
                        self.gate_pins[role] = pin
            elif kind in ("ff", "latch"):
                self.state = (kind, arguments, child)

    def is_scan_flop(self):
        return self.state is not None and self.state[0] == "ff" and "SI" in self.inputs and "SE" in self.inputs

    def single_input_function(self):
        """'buffer' or 'inverter' for a one-input one-output cell, else None."""
        if len(self.inputs) != 1 or len(self.outputs) != 1 or self.state or self.is_gate:
            return None
        function = next(iter(self.outputs.values()))
        if not function:
            return None
        expression = Expression(function)
        if expression.names() != {self.inputs[0]}:
            return None
        values = [expression.value({self.inputs[0]: bit}) for bit in (0, 1)]
        return {(0, 1): "buffer", (1, 0): "inverter"}.get(tuple(values))

    def scan_polarity(self):
        """For each output, 1 where it shows SI inverted after a shift."""
        kind, variables, state = self.state
        next_state = Expression(state["next_state"])
        stored = set()
        for scan_in in (0, 1):
            for data in (0, 1):
                values = {name: 0 for name in next_state.names()}
                values.update({"SE": 1, "SI": scan_in, "D": data})
                stored.add((scan_in, next_state.value(values)))
        if stored not in ({(0, 0), (1, 1)}, {(0, 1), (1, 0)}):
            raise ValueError(f"{self.name}: next state does not follow SI under SE")
        state_inverted = (0, 1) in stored
        polarity = {}
        for pin, function in self.outputs.items():
            expression = Expression(function)
            if expression.names() - set(variables):
                raise ValueError(f"{self.name}: {pin} is not a function of the state alone")
            values = {variables[0]: 0}
            if len(variables) > 1:
                values[variables[1]] = 1
            polarity[pin] = int(state_inverted) ^ expression.value(values)
        return polarity

    def model(self):
        ports = [f"  input {pin}" for pin in self.inputs] + [f"  output {pin}" for pin in self.outputs]
        lines = [f"module {self.name} (", ",\n".join(ports), ");"]
        if self.is_gate:
            roles = self.gate_pins
            test = roles.get("clock_gate_test_pin", "1'b0")
            lines.append(f"  scan_clock_gate gate (.CLK({roles['clock_gate_clock_pin']}), "
                         f".ENA({roles['clock_gate_enable_pin']}), .SE({test}), "
                         f".GCLK({roles['clock_gate_out_pin']}));")
        elif self.state:
            kind, variables, state = self.state
            lines.append(f"  reg {variables[0]};")
            if len(variables) > 1 and variables[1]:
                lines.append(f"  wire {variables[1]} = ~{variables[0]};")
            if state.get("clear") or state.get("preset"):
                raise ValueError(f"{self.name}: no model for a {kind} with clear or preset")
            if kind == "ff":
                clock = Expression(state["clocked_on"])
                if clock.tree[0] == "name":
                    edge = f"posedge {clock.tree[1]}"
                elif clock.tree[0] == "not" and clock.tree[1][0] == "name":
                    edge = f"negedge {clock.tree[1][1]}"
                else:
                    raise ValueError(f"{self.name}: clocked on '{state['clocked_on']}'")
                lines.append(f"  always @({edge}) {variables[0]} <= "
                             f"{Expression(state['next_state']).verilog()};")
            else:
                lines.append(f"  always_latch if ({Expression(state['enable']).verilog()}) "
                             f"{variables[0]} = {Expression(state['data_in']).verilog()};")
        for pin, function in self.outputs.items():
            if not self.is_gate:
                if not function:
                    raise ValueError(f"{self.name}: output {pin} has no function")
                lines.append(f"  assign {pin} = {Expression(function).verilog()};")
        lines.append("endmodule\n")
        return "\n".join(lines)


# netlist
NETLIST_TOKEN = re.compile(r"\\(\S+)\s|([A-Za-z_][A-Za-z0-9_$]*)|(\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+)|(\S)")


class Netlist:
    def __init__(self, path):
        text = open(path).read()
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
        text = re.sub(r"(?m)^\s*//.*$", "", text)
        self.tokens = []
        for match in NETLIST_TOKEN.finditer(text):
            if match.group(1) is not None:
                self.tokens.append(("name", match.group(1)))
            elif match.group(2) is not None:
                self.tokens.append(("name", match.group(2)))
            elif match.group(3) is not None:
                self.tokens.append(("number", match.group(3)))
            else:
                self.tokens.append(("mark", match.group(4)))
        self.position = 0
        self.module = None
        self.ports = {}
        self.ranges = {}
        self.instances = {}
        self.aliases = {}
        self._parse()

    def _peek(self):
        return self.tokens[self.position][1]

    def _take(self, expected=None):
        kind, value = self.tokens[self.position]
        self.position += 1
        if expected is not None and value != expected:
            raise ValueError(f"netlist: '{expected}' expected, '{value}' found")
        return value

    def _parse(self):
        while self._peek() != "module":
            self.position += 1
        self._take("module")
        self.module = self._take()
        while self._take() != ";":
            pass
        while True:
            word = self._take()
            if word == "endmodule":
                return
            if word in ("input", "output", "inout", "wire"):
                self._declaration(word)
            elif word == "assign":
                left = self._expression()
                self._take("=")
                right = self._expression()
                self._take(";")
                for first, second in zip(left, right):
                    self.aliases[first] = second
            else:
                self._instance(word)

    def _declaration(self, kind):
        bits = None
        if self._peek() == "[":
            self._take("[")
            high = int(self._take())
            self._take(":")
            low = int(self._take())
            self._take("]")
            bits = (high, low)
        while True:
            name = self._take()
            if bits:
                self.ranges[name] = bits
            if kind != "wire":
                self.ports[name] = kind
            if self._take() == ";":
                return

    def _expression(self):
        if self._peek() == "{":
            self._take("{")
            bits = []
            while True:
                bits.extend(self._expression())
                if self._take() == "}":
                    return bits
        kind = self.tokens[self.position][0]
        word = self._take()
        if kind == "number":
            match = re.match(r"(\d+)'[bB]([01_]+)$", word)
            if not match:
                return [f"'{word}"]
            digits = match.group(2).replace("_", "")
            return [f"'{digit}" for digit in digits.zfill(int(match.group(1)))[-int(match.group(1)):]]
        if self._peek() == "[":
            self._take("[")
            index = self._take()
            if self._peek() == ":":
                self._take(":")
                low = int(self._take())
                self._take("]")
                step = -1 if int(index) >= low else 1
                return [f"{word}[{bit}]" for bit in range(int(index), low + step, step)]
            self._take("]")
            return [f"{word}[{index}]"]
        if word in self.ranges:
            high, low = self.ranges[word]
            step = -1 if high >= low else 1
            return [f"{word}[{bit}]" for bit in range(high, low + step, step)]
        return [word]

    def _instance(self, cell):
        name = self._take()
        self._take("(")
        pins = {}
        while self._peek() != ")":
            self._take(".")
            pin = self._take()
            self._take("(")
            bits = [] if self._peek() == ")" else self._expression()
            self._take(")")
            pins[pin] = bits
            if self._peek() == ",":
                self._take(",")
        self._take(")")
        self._take(";")
        self.instances[name] = (cell, pins)

    def net(self, name):
        seen = set()
        while name in self.aliases and name not in seen:
            seen.add(name)
            name = self.aliases[name]
        return name

    def port_bits(self, name):
        if name in self.ranges:
            high, low = self.ranges[name]
            return [f"{name}[{bit}]" for bit in range(min(high, low), max(high, low) + 1)]
        return [name] if name in self.ports else []


# chains
class Tracer:
    def __init__(self, netlist, cells):
        self.netlist = netlist
        self.cells = cells
        self.loads = defaultdict(list)
        self.drivers = {}
        self.scan_flops = set()
        self.through = {}
        for name, (cell_name, pins) in netlist.instances.items():
            cell = cells.get(cell_name)
            if cell is None:
                continue
            for pin in cell.inputs:
                for bit in pins.get(pin, []):
                    self.loads[netlist.net(bit)].append((name, pin))
            for pin in cell.outputs:
                for bit in pins.get(pin, []):
                    self.drivers[netlist.net(bit)] = name
            if cell.is_scan_flop():
                self.scan_flops.add(name)
            kind = cell.single_input_function()
            if kind:
                self.through[name] = kind
        self.outputs = defaultdict(list)
        for port, direction in netlist.ports.items():
            if direction == "output":
                for bit in netlist.port_bits(port):
                    self.outputs[netlist.net(bit)].append(bit)

    def pin_net(self, instance, pin):
        bits = self.netlist.instances[instance][1].get(pin, [])
        return self.netlist.net(bits[0]) if bits else None

    def next_stops(self, net, inverted):
        """Scan inputs and scan_out ports that the net reaches through buffers and inverters."""
        stops = []
        queue = [(net, inverted)]
        seen = set()
        while queue:
            net, inverted = queue.pop()
            if net in seen or net.startswith("'"):
                continue
            seen.add(net)
            for port in self.outputs.get(net, []):
                if port.startswith("scan_out["):
                    stops.append(("port", port, inverted))
            for instance, pin in self.loads.get(net, []):
                if instance in self.scan_flops and pin == "SI":
                    stops.append(("flop", instance, inverted))
                elif instance in self.through:
                    cell = self.cells[self.netlist.instances[instance][0]]
                    output = self.pin_net(instance, next(iter(cell.outputs)))
                    if output:
                        queue.append((output, inverted ^ (self.through[instance] == "inverter")))
        return stops

    def trace(self, index):
        """Flops from scan_in[index] to scan_out[index], and whether scan_out shows scan_in inverted."""
        flops = []
        stops = self.next_stops(self.netlist.net(f"scan_in[{index}]"), 0)
        while True:
            if not stops:
                where = flops[-1] if flops else f"scan_in[{index}]"
                return flops, 0, f"chain {index} stops after {len(flops)} flops, at {where}"
            if len(stops) > 1:
                names = ", ".join(stop[1] for stop in stops[:3])
                return flops, 0, f"chain {index} forks after {len(flops)} flops, into {names}"
            kind, name, inverted = stops[0]
            if kind == "port":
                if name != f"scan_out[{index}]":
                    return flops, inverted, f"scan_in[{index}] reaches {name}"
                return flops, inverted, None
            if name in flops:
                return flops, inverted, f"chain {index} loops back to {name}"
            flops.append(name)
            cell = self.cells[self.netlist.instances[name][0]]
            stops = []
            for pin, polarity in cell.scan_polarity().items():
                net = self.pin_net(name, pin)
                if net:
                    stops.extend((kind, stop, inverted ^ polarity ^ path)
                                 for kind, stop, path in self.next_stops(net, 0))

    def clock_root(self, instance):
        """The input port behind a clock pin, through buffers, inverters and clock gates."""
        net = self.pin_net(instance, "CLK")
        for _ in range(64):
            if net is None:
                return None
            if self.netlist.ports.get(net) == "input":
                return net
            name = self.drivers.get(net)
            if name is None:
                return None
            cell = self.cells[self.netlist.instances[name][0]]
            if cell.is_gate:
                pin = cell.gate_pins["clock_gate_clock_pin"]
            elif name in self.through:
                pin = cell.inputs[0]
            else:
                return None
            net = self.pin_net(name, pin)
        return None


def main():
    parser = argparse.ArgumentParser(description="Shift a pattern through every scan chain of a netlist.")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--liberty", nargs="+", required=True, help="cell Liberty, any corner")
    parser.add_argument("--models", nargs="*", default=[], help="Verilog models of the macros")
    parser.add_argument("--chains", help="the stitch report, whose lengths the netlist must have")
    parser.add_argument("--clocks", default="clk ring_clk", help="clock ports, in the order of their chains")
    parser.add_argument("--work", required=True, help="build folder")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()

    started = time.time()
    netlist = Netlist(arguments.netlist)
    used = {cell for cell, _ in netlist.instances.values()}
    modelled = set()
    for path in arguments.models:
        modelled.update(re.findall(r"(?m)^\s*module\s+(\w+)", open(path).read()))
    cells = read_liberty(arguments.liberty, used - modelled)
    print(f"netlist: {len(netlist.instances)} instances of {len(used)} cells, "
          f"{len(cells)} found in Liberty, {time.time() - started:.0f} s")

    # chains
    failures = []
    tracer = Tracer(netlist, cells)
    clocks = arguments.clocks.split()
    scan_ports = len(netlist.port_bits("scan_in"))
    expected = {}
    if arguments.chains:
        for line in open(arguments.chains):
            words = line.split()
            if len(words) >= 3:
                expected[int(words[0])] = (words[1], int(words[2]))
        if len(expected) != scan_ports:
            failures.append(f"{scan_ports} scan_in ports, the stitch report {len(expected)} chains")
    chains = []
    in_chains = set()
    for index in range(scan_ports):
        flops, inverted, problem = tracer.trace(index)
        in_chains.update(flops)
        if problem:
            failures.append(problem)
            continue
        roots = {tracer.clock_root(flop) for flop in flops}
        if len(roots) != 1 or not roots <= set(clocks):
            failures.append(f"chain {index} is clocked from {sorted(map(str, roots))}")
            continue
        clock = roots.pop()
        if index in expected and expected[index] != (clock, len(flops)):
            failures.append(f"chain {index} holds {len(flops)} flops on {clock}, "
                            f"the stitch report {expected[index][1]} on {expected[index][0]}")
        chains.append((index, clocks.index(clock), len(flops), inverted))
        print(f"chain {index}: {len(flops)} flops on {clock}, scan_out {'inverted' if inverted else 'not inverted'}")
    missing = tracer.scan_flops - in_chains
    if missing:
        failures.append(f"{len(missing)} scan flops are on no chain, {sorted(missing)[0]} among them")
    if failures:
        for failure in failures:
            print(f"FAIL: {failure}")
        print(f"scan flush FAIL: {len(failures)} findings in the netlist")
        return 1

    # models
    os.makedirs(arguments.work, exist_ok=True)
    missing_cells = []
    with open(os.path.join(arguments.work, "cells.v"), "w") as handle:
        handle.write("// generated by scripts/scan_flush.py from the cells' Liberty\n")
        for name in sorted(used - modelled):
            if name in cells:
                handle.write(cells[name].model() + "\n")
            elif all(not pins for cell, pins in netlist.instances.values() if cell == name):
                handle.write(f"module {name} ();\nendmodule\n\n")
            else:
                missing_cells.append(name)
    if missing_cells:
        print(f"FAIL: no Liberty or model for {', '.join(missing_cells)}")
        return 1

    # build
    started = time.time()
    verilator = os.environ.get("VERILATOR", "verilator")
    program = os.path.join(arguments.work, "obj", "flush")
    command = [verilator, "--cc", "--exe", "--build", "-j", str(arguments.threads),
               "--top-module", netlist.module, "--Mdir", os.path.join(arguments.work, "obj"), "-o", "flush",
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-UNOPTFLAT", "-Wno-MULTIDRIVEN",
               "--x-assign", "unique", "--x-initial", "unique",
               "-MAKEFLAGS", "OPT_FAST=-O0 OPT_GLOBAL=-O0",
               os.path.join(TESTS, "clock_gate.v"), os.path.join(arguments.work, "cells.v"),
               *arguments.models, arguments.netlist, os.path.join(TESTS, "flush.cpp")]
    with open(os.path.join(arguments.work, "build.log"), "w") as log:
        result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        print(f"FAIL: the simulator build failed, see {os.path.join(arguments.work, 'build.log')}")
        return 1
    print(f"build: {time.time() - started:.0f} s")

    # shift
    started = time.time()
    chain_arguments = [f"{index}:{clock}:{length}:{inverted}" for index, clock, length, inverted in chains]
    result = subprocess.run([program, f"--seed={arguments.seed}", *chain_arguments],
                            capture_output=True, text=True)
    print(result.stdout, end="")
    if result.stderr:
        print(result.stderr, end="", file=sys.stderr)
    print(f"shift: {time.time() - started:.1f} s")
    return 0 if result.returncode == 0 and "scan flush PASS" in result.stdout else 1


if __name__ == "__main__":
    sys.exit(main())
