#!/usr/bin/env python3
"""Chain loads and a fault copy of the netlist for the memory port gate capture test."""

import argparse
import random
import re
import sys
from collections import defaultdict

CAPTURE_INPUTS = {"test_mode": 1, "scan_en": 0, "rst_n": 1, "presetn": 1}
SELF_TEST_FLAG = "u_self_test.running"
GATE_NAME = re.compile(r"^(u_\w+)\.(g_port1\.)?u_port([01])_gate\.u_cell$")
RESET_PINS = ("RESET_B", "SET_B")
GATE_COUNT = 13
X = 2


class Failure(Exception):
    pass


# Liberty functions

def read_liberty(path):
    cells = {}
    cell = None
    pin = None
    depth = 0
    skipped = None
    with open(path) as liberty:
        for line in liberty:
            text = line.strip()
            if skipped is None:
                match = re.match(r'cell\s*\(\s*"?([\w$]+)"?\s*\)', text)
                if match and depth == 1:
                    cell = {"inputs": [], "outputs": {}, "sequential": False}
                    cells[match.group(1)] = cell
                elif cell is not None and depth == 2:
                    if re.match(r"(test_cell|bus|bundle)\s*\(", text):
                        skipped = depth
                    elif re.match(r"(ff|latch|ff_bank|latch_bank|statetable)\s*\(", text) \
                            or text.startswith("clock_gating_integrated_cell"):
                        cell["sequential"] = True
                    match = re.match(r'pin\s*\(\s*"?(\w+)"?\s*\)', text)
                    if match:
                        pin = match.group(1)
                elif cell is not None and depth == 3 and pin is not None:
                    match = re.match(r'direction\s*:\s*"?(\w+)"?', text)
                    if match and match.group(1) == "input":
                        cell["inputs"].append(pin)
                    elif match and match.group(1) == "output":
                        cell["outputs"].setdefault(pin, None)
                    match = re.match(r'function\s*:\s*"([^"]*)"', text)
                    if match:
                        cell["outputs"][pin] = parse_function(match.group(1))
            depth += line.count("{") - line.count("}")
            if skipped is not None and depth <= skipped:
                skipped = None
            if depth <= 2:
                pin = None
            if depth <= 1:
                cell = None
    if not cells:
        raise Failure(f"no cells read from {path}")
    return cells


def parse_function(text):
    tokens = re.findall(r"[A-Za-z_]\w*|[01]|[!&|^+*()']", text)
    if "".join(tokens) != re.sub(r"\s+", "", text):
        raise Failure(f"unparsed Liberty function '{text}'")
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def parse_or():
        node = parse_xor()
        while peek() in ("|", "+"):
            take()
            node = ("or", node, parse_xor())
        return node

    def parse_xor():
        node = parse_and()
        while peek() == "^":
            take()
            node = ("xor", node, parse_and())
        return node

    # Liberty also reads two operands side by side as an AND.
    def parse_and():
        node = parse_unary()
        while peek() is not None and peek() not in ("|", "+", "^", ")"):
            if peek() in ("&", "*"):
                take()
            node = ("and", node, parse_unary())
        return node

    def parse_unary():
        token = take()
        if token == "!":
            node = ("not", parse_unary())
        elif token == "(":
            node = parse_or()
            if take() != ")":
                raise Failure(f"unbalanced Liberty function '{text}'")
        elif token in ("0", "1"):
            node = ("const", int(token))
        elif re.match(r"[A-Za-z_]", token):
            node = ("pin", token)
        else:
            raise Failure(f"unparsed Liberty function '{text}'")
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    try:
        tree = parse_or()
    except IndexError:
        raise Failure(f"unparsed Liberty function '{text}'") from None
    if position != len(tokens):
        raise Failure(f"unparsed Liberty function '{text}'")
    return tree


def evaluate(tree, values):
    kind = tree[0]
    if kind == "pin":
        return values[tree[1]]
    if kind == "const":
        return tree[1]
    if kind == "not":
        value = evaluate(tree[1], values)
        return X if value == X else 1 - value
    left = evaluate(tree[1], values)
    right = evaluate(tree[2], values)
    if kind == "and":
        if left == 0 or right == 0:
            return 0
        return 1 if left == 1 and right == 1 else X
    if kind == "or":
        if left == 1 or right == 1:
            return 1
        return 0 if left == 0 and right == 0 else X
    return X if X in (left, right) else left ^ right


# Netlist

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+|//[^\n]*|/\*.*?\*/|\S", re.S)


class Instance:
    def __init__(self, master, name, escaped, pins):
        self.master = master
        self.name = name
        self.escaped = escaped
        self.pins = pins

    def reference(self):
        return f"\\{self.name} " if self.escaped else self.name


def read_netlist(path):
    with open(path) as netlist:
        tokens = [token for token in TOKEN.findall(netlist.read()) if not token.startswith(("//", "/*"))]
    position = 0
    inputs = set()
    instances = {}

    def take():
        nonlocal position
        if position >= len(tokens):
            raise Failure(f"{path}: ends inside a statement")
        position += 1
        return tokens[position - 1]

    def expect(token):
        found = take()
        if found != token:
            raise Failure(f"{path}: expected '{token}' at token {position}, found '{found}'")

    def name_of(token):
        return (token[1:], True) if token.startswith("\\") else (token, False)

    def expression():
        token = take()
        if token == "{":
            bits = []
            while True:
                part = expression()
                bits.extend(part if isinstance(part, list) else [part])
                token = take()
                if token == "}":
                    return bits
                if token != ",":
                    raise Failure(f"{path}: unexpected '{token}' in a concatenation")
        match = re.match(r"(\d+)'[sS]?[bB]([01]+)$", token)
        if match and int(match.group(1)) == 1:
            return f"1'b{match.group(2)}"
        if re.match(r"\d", token) or not re.match(r"[\\A-Za-z_]", token):
            raise Failure(f"{path}: unparsed connection '{token}'")
        name = name_of(token)[0]
        if position < len(tokens) and tokens[position] == "[":
            take()
            index = take()
            expect("]")
            return f"{name}[{index}]"
        return name

    while position < len(tokens):
        token = take()
        if token in ("module", "assign"):
            while take() != ";":
                pass
        elif token in ("input", "output", "inout", "wire"):
            bits = [None]
            if tokens[position] == "[":
                take()
                high = int(take())
                expect(":")
                low = int(take())
                expect("]")
                bits = range(min(high, low), max(high, low) + 1)
            while True:
                name = name_of(take())[0]
                if token == "input":
                    inputs.update(name if bit is None else f"{name}[{bit}]" for bit in bits)
                if take() == ";":
                    break
        elif token == "endmodule":
            break
        else:
            name, escaped = name_of(take())
            expect("(")
            pins = {}
            while tokens[position] != ")":
                expect(".")
                pin = take()
                expect("(")
                pins[pin] = None if tokens[position] == ")" else expression()
                expect(")")
                if tokens[position] == ",":
                    take()
            expect(")")
            expect(";")
            instances[name] = Instance(token, name, escaped, pins)
    if not instances:
        raise Failure(f"no instances read from {path}")
    return inputs, instances


def read_chains(path):
    chains = {}
    cells = {}
    with open(path) as listing:
        for number, line in enumerate(listing, 1):
            fields = line.split()
            if not fields or fields[0].startswith("#"):
                continue
            if fields[0] == "chain" and len(fields) == 5:
                chains[int(fields[1])] = int(fields[2])
            elif fields[0] == "cell" and len(fields) == 5:
                cells[fields[4].replace("\\", "")] = (int(fields[1]), int(fields[2]))
            elif fields[0] != "lockup" or len(fields) != 5:
                raise Failure(f"{path}:{number}: unparsed line '{line.strip()}'")
    if not chains or sorted(chains) != list(range(len(chains))):
        raise Failure(f"{path}: chains are not numbered from 0")
    places = {place for place in cells.values()}
    if len(places) != len(cells) or len(places) != sum(chains.values()) \
            or any(not 0 <= position < chains.get(chain, 0) for chain, position in places):
        raise Failure(f"{path}: the cells do not fill each chain exactly once")
    return chains, cells


# Logic of the netlist

class Design:
    def __init__(self, liberty, inputs, instances, chained):
        self.liberty = liberty
        self.inputs = inputs
        self.instances = instances
        self.chained = chained
        self.levels = dict(CAPTURE_INPUTS)
        self.driver = {}
        unknown = sorted({instance.master for instance in instances.values()
                          if instance.master.startswith("sky130_fd_sc_hd__") and instance.master not in liberty})
        if unknown:
            raise Failure(f"cells missing from the Liberty: {', '.join(unknown)}")
        missing = sorted(name for name in chained if name not in instances)
        if missing:
            raise Failure(f"{len(missing)} chain cells are not in the netlist, such as {missing[0]}")
        for instance in instances.values():
            cell = liberty.get(instance.master)
            if cell is None:
                # Memory outputs
                for pin, net in instance.pins.items():
                    if pin.startswith("dout"):
                        for bit in (net if isinstance(net, list) else [net]):
                            self.driver[bit] = (instance.name, pin)
                continue
            for pin in cell["outputs"]:
                net = instance.pins.get(pin)
                if net is not None:
                    if net in self.driver:
                        raise Failure(f"net {net} has two drivers")
                    self.driver[net] = (instance.name, pin)

    def cell(self, name):
        return self.liberty.get(self.instances[name].master)

    def is_logic(self, net):
        if net not in self.driver:
            return False
        cell = self.cell(self.driver[net][0])
        return cell is not None and not cell["sequential"]

    def chain_flop(self, net):
        """Chain register whose Q is net, or None."""
        if net in self.driver:
            name, pin = self.driver[net]
            if name in self.chained and pin == "Q":
                return name
        return None

    def single_input(self, name):
        """1 for a buffer, -1 for an inverter, 0 for any other cell."""
        cell = self.cell(name)
        if cell is None or cell["sequential"] or len(cell["inputs"]) != 1 or len(cell["outputs"]) != 1:
            return 0
        function = list(cell["outputs"].values())[0]
        pin = ("pin", cell["inputs"][0])
        if function == pin:
            return 1
        return -1 if function == ("not", pin) else 0

    def through_buffers(self, net):
        """Net ahead of the buffers and inverter pairs that drive net."""
        found = net
        inverted = False
        while net in self.driver:
            name = self.driver[net][0]
            kind = self.single_input(name)
            if kind == 0:
                break
            net = self.instances[name].pins[self.cell(name)["inputs"][0]]
            inverted ^= kind < 0
            if not inverted:
                found = net
        return found

    def value(self, net, assignment, memo):
        if net in memo:
            return memo[net]
        if net in ("1'b0", "1'b1"):
            result = int(net[-1])
        elif net in self.inputs:
            result = self.levels.get(net, 0)
        elif self.is_logic(net):
            name, pin = self.driver[net]
            result = self.output(name, pin, assignment, memo)
        else:
            result = assignment.get(self.chain_flop(net), X)
        memo[net] = result
        return result

    def output(self, name, pin, assignment, memo, override=None):
        cell = self.cell(name)
        pins = self.instances[name].pins
        values = {input_pin: self.value(pins[input_pin], assignment, memo) for input_pin in cell["inputs"]}
        values.update(override or {})
        return evaluate(cell["outputs"][pin], values)

    def cone(self, nets):
        """Logic cells, chain registers and other sources behind nets."""
        cells = []
        flops = set()
        others = set()
        seen = set()
        stack = list(nets)
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            if self.is_logic(net):
                name = self.driver[net][0]
                cells.append(name)
                pins = self.instances[name].pins
                stack.extend(pins[pin] for pin in self.cell(name)["inputs"])
            elif self.chain_flop(net):
                flops.add(self.chain_flop(net))
            elif net not in self.inputs and net not in ("1'b0", "1'b1"):
                others.add(f"{self.driver[net][0]}.{self.driver[net][1]}" if net in self.driver else net)
        return cells, flops, others


# Search for a chain load

def satisfied(design, case, assignment):
    """Values of the OR fault-free, with the branch at 0, of the trailing register and of the self-test flag."""
    memo = {}
    good = design.output(case["or_name"], case["or_pin"], assignment, memo)
    faulty = design.output(case["or_name"], case["or_pin"], assignment, memo, {case["branch"]: 0})
    return (good, faulty, assignment.get(case["trailing"], X), assignment.get(case["running"], X)) == (1, 0, 0, 0)


def encode(design, case):
    """Clauses of the cone, with the OR once as laid out and once with the branch at 0."""
    numbers = {}
    clauses = []
    sources = []

    def number(net):
        if net not in numbers:
            numbers[net] = len(numbers) + 1
        return numbers[net]

    # Each prime implicant of the function and of its complement gives one clause, so that propagation
    # reaches the inputs from a known output.
    def table(cell_function, input_numbers, output_number, fixed):
        names = list(input_numbers)
        for output_value, terms in implicants(cell_function, names, fixed):
            for value, mask in terms:
                clause = [-input_numbers[name] if (value >> index) & 1 else input_numbers[name]
                          for index, name in enumerate(names) if not (mask >> index) & 1]
                clause.append(output_number if output_value else -output_number)
                clauses.append(clause)

    pins = design.instances[case["or_name"]].pins
    or_cell = design.cell(case["or_name"])
    cells, _, _ = design.cone([pins[pin] for pin in or_cell["inputs"]])
    for name in cells:
        cell = design.cell(name)
        connections = design.instances[name].pins
        for pin, function in cell["outputs"].items():
            if connections.get(pin) is not None:
                table(function, {input_pin: number(connections[input_pin]) for input_pin in cell["inputs"]},
                      number(connections[pin]), {})
    for net in list(numbers):
        if design.is_logic(net):
            continue
        if net in ("1'b0", "1'b1"):
            clauses.append([numbers[net] if net == "1'b1" else -numbers[net]])
        elif net in design.inputs:
            clauses.append([numbers[net] if CAPTURE_INPUTS.get(net, 0) else -numbers[net]])
        else:
            # Memory outputs and registers off the chains are left free, which can only add loads that the
            # evaluation then rejects.
            sources.append(net)

    for flop in (case["trailing"], case["running"]):
        net = design.instances[flop].pins["Q"]
        if net not in numbers:
            number(net)
            sources.append(net)
        clauses.append([-numbers[net]])

    inputs = {pin: number(pins[pin]) for pin in or_cell["inputs"]}
    good = number(("good", case["or_name"]))
    faulty = number(("faulty", case["or_name"]))
    function = or_cell["outputs"][case["or_pin"]]
    table(function, inputs, good, {})
    table(function, {pin: variable for pin, variable in inputs.items() if pin != case["branch"]}, faulty,
          {case["branch"]: 0})
    clauses += [[good], [-faulty]]
    return clauses, len(numbers), [numbers[net] for net in sources], numbers


def implicants(function, names, fixed):
    """Prime implicants of a function's ones and of its zeros, each a (value, don't-care mask) pair."""
    result = []
    sets = {0: set(), 1: set()}
    for combination in range(1 << len(names)):
        values = {name: (combination >> index) & 1 for index, name in enumerate(names)}
        values.update(fixed)
        sets[evaluate(function, values)].add((combination, 0))
    for output_value in (0, 1):
        terms = sets[output_value]
        primes = set()
        while terms:
            merged = set()
            used = set()
            for first in terms:
                for second in terms:
                    difference = first[0] ^ second[0]
                    if first[1] == second[1] and bin(difference).count("1") == 1:
                        merged.add((first[0] & ~difference, first[1] | difference))
                        used.update((first, second))
            primes |= terms - used
            terms = merged
        result.append((output_value, primes))
    return result


def solve(clauses, variables, decision_order, limit):
    """Satisfying values by DPLL with two watched literals, None when there are none."""
    value = {}
    trail = []
    watches = defaultdict(list)
    clauses = [list(clause) for clause in clauses]

    def literal_value(literal):
        known = value.get(abs(literal))
        return None if known is None else known == (literal > 0)

    def assign(literal):
        value[abs(literal)] = literal > 0
        trail.append(literal)

    for index, clause in enumerate(clauses):
        if len(clause) == 1:
            state = literal_value(clause[0])
            if state is False:
                return None, 0
            if state is None:
                assign(clause[0])
        else:
            watches[clause[0]].append(index)
            watches[clause[1]].append(index)

    def propagate(head):
        while head < len(trail):
            false_literal = -trail[head]
            head += 1
            watching = watches[false_literal]
            position = 0
            while position < len(watching):
                index = watching[position]
                clause = clauses[index]
                if clause[0] == false_literal:
                    clause[0], clause[1] = clause[1], clause[0]
                if literal_value(clause[0]) is True:
                    position += 1
                    continue
                moved = False
                for other in range(2, len(clause)):
                    if literal_value(clause[other]) is not False:
                        clause[1], clause[other] = clause[other], clause[1]
                        watches[clause[1]].append(index)
                        watching[position] = watching[-1]
                        watching.pop()
                        moved = True
                        break
                if moved:
                    continue
                if literal_value(clause[0]) is False:
                    return False
                assign(clause[0])
                position += 1
        return True

    decisions = []
    steps = 0
    head = 0
    while True:
        if propagate(head):
            pending = [variable for variable in decision_order if variable not in value]
            if not pending:
                pending = [variable for variable in range(1, variables + 1) if variable not in value]
            if not pending:
                return value, steps
            steps += 1
            if steps > limit:
                raise Failure(f"the search stopped undecided after {limit} decisions")
            decisions.append([len(trail), pending[0], False])
            head = len(trail)
            assign(-pending[0])
            continue
        while decisions and decisions[-1][2]:
            start, _, _ = decisions.pop()
            while len(trail) > start:
                del value[abs(trail.pop())]
        if not decisions:
            return None, steps
        decision = decisions[-1]
        while len(trail) > decision[0]:
            del value[abs(trail.pop())]
        decision[2] = True
        head = len(trail)
        assign(decision[1])


def minimize(design, case, assignment):
    """Drop each register whose value the result does not need, so that it can be loaded unknown."""
    cube = dict(assignment)
    for flop in sorted(assignment):
        if flop in (case["trailing"], case["running"]):
            continue
        value = cube.pop(flop)
        if not satisfied(design, case, cube):
            cube[flop] = value
    return cube


# Gates and their branches

def flop_named(design, stem):
    found = [name for name in design.chained if name.split("$")[0] == stem]
    if len(found) != 1:
        raise Failure(f"expected one chain register named {stem}, found {len(found)}")
    return found[0]


def gate_cases(design, gate_name):
    match = GATE_NAME.match(gate_name)
    unit, port = match.group(1), match.group(3)
    scope = f"{unit}.{match.group(2) or ''}"
    label = f"{unit} port {port}"
    observation = flop_named(design, f"{scope}port{port}_gate_observed")
    trailing = flop_named(design, f"{scope}port{port}_selected")
    running = flop_named(design, SELF_TEST_FLAG)

    enable = design.through_buffers(design.instances[observation].pins["D"])
    gate_enable = design.through_buffers(design.instances[gate_name].pins["GATE"])
    if enable != gate_enable:
        raise Failure(f"{label}: the observation register's D ({enable}) and the gate's GATE ({gate_enable}) "
                      f"come from different nets")
    if not design.is_logic(enable):
        raise Failure(f"{label}: the gate enable {enable} is not driven by logic")
    or_name, or_pin = design.driver[enable]
    or_cell = design.cell(or_name)
    pins = design.instances[or_name].pins

    # The trailing register and the self-test flag can enter the OR alone or merged into a port enable pin.
    branches = []
    flags = []
    for pin in or_cell["inputs"]:
        _, flops, others = design.cone([pins[pin]])
        if not others and flops and flops <= {trailing, running}:
            flags.append((pin, sorted(flops)))
        else:
            branches.append(pin)
    if not any(trailing in flops for _, flops in flags) and \
            not any(trailing in design.cone([pins[pin]])[1] for pin in branches):
        raise Failure(f"{label}: the trailing register does not reach {or_name}")
    if not branches:
        raise Failure(f"{label}: no input of {or_name} carries the port enable")

    cases = []
    for branch in branches:
        cases.append({
            "label": label,
            "gate": gate_name,
            "observation": observation,
            "trailing": trailing,
            "running": running,
            "or_name": or_name,
            "or_pin": or_pin,
            "branch": branch,
            "flags": flags,
        })
    return cases


def find_load(design, case, limit):
    pins = design.instances[case["or_name"]].pins
    _, flops, others = design.cone([pins[pin] for pin in design.cell(case["or_name"])["inputs"]])
    case["cone"] = len(flops | {case["trailing"], case["running"]})
    case["others"] = sorted(others)

    clauses, variables, sources, numbers = encode(design, case)
    found, steps = solve(clauses, variables, sources, limit)
    case["method"] = f"{steps} search decisions"
    if found is None:
        return None
    assignment = {}
    for net, variable in numbers.items():
        flop = design.chain_flop(net)
        if flop is not None:
            assignment[flop] = int(found.get(variable, False))
    if not satisfied(design, case, assignment):
        raise Failure(f"{case['label']} pin {case['branch']}: the search's load needs memory outputs or "
                      f"registers off the chains ({', '.join(case['others'])})")
    case["method"] = f"{steps} search decisions"
    return minimize(design, case, assignment)


def check_resets(design):
    """Asynchronous resets of the chain registers in capture, with every register unknown."""
    counts = []
    for level in (1, 0):
        design.levels = dict(CAPTURE_INPUTS, rst_n=level, presetn=level)
        states = {0: 0, 1: 0, X: 0}
        for name in design.chained:
            for pin in RESET_PINS:
                net = design.instances[name].pins.get(pin)
                if net is not None:
                    states[design.value(net, {}, {})] += 1
        counts.append(states)
    design.levels = dict(CAPTURE_INPUTS)
    released, held = counts
    if released[0] or released[X] or held[X]:
        raise Failure(f"reset pins in capture: {released[0]} asserted and {released[X]} unknown with rst_n and "
                      f"presetn high, {held[X]} unknown with them low")
    return (f"reset pins in capture: all {released[1]} released with rst_n and presetn high, {held[0]} asserted "
            f"and {held[1]} outside both resets with them low")


# Output

def write_cases(path, chains, cells, cases, loads, cubes, design, fill):
    shift = max(chains.values())
    gates = sorted({case["gate"] for case in cases})
    lines = [
        f"localparam integer CASES = {len(cases)};",
        f"localparam integer CHAINS = {len(chains)};",
        f"localparam integer SHIFT = {shift};",
        f"localparam integer GATES = {len(gates)};",
        f"localparam LOAD_FILL = \"{'unknown' if fill == 'x' else 'at random'}\";",
        "",
        "integer chain_length [0:CHAINS-1];",
        "reg [SHIFT-1:0] load [0:CASES-1][0:CHAINS-1];",
        "integer observation_chain [0:CASES-1];",
        "integer observation_position [0:CASES-1];",
        "integer case_gate [0:CASES-1];",
        "integer cube_size [0:CASES-1];",
        "reg [8*64-1:0] case_label [0:CASES-1];",
        "integer gclk_pulses [0:GATES-1];",
        "integer gate_index;",
        "",
        "initial begin",
    ]
    for chain, length in sorted(chains.items()):
        lines.append(f"  chain_length[{chain}] = {length};")
    for index, case in enumerate(cases):
        chain, position = cells[case["observation"]]
        master = design.instances[case["or_name"]].master.replace("sky130_fd_sc_hd__", "")
        lines.append(f"  case_label[{index}] = \"{case['label']}, pin {case['branch']} of {master}\";")
        lines.append(f"  observation_chain[{index}] = {chain};")
        lines.append(f"  observation_position[{index}] = {position};")
        lines.append(f"  case_gate[{index}] = {gates.index(case['gate'])};")
        lines.append(f"  cube_size[{index}] = {len(cubes[index])};")
        for chain_index, length in sorted(chains.items()):
            bits = ["x"] * length
            for flop, value in loads[index].items():
                flop_chain, flop_position = cells[flop]
                if flop_chain == chain_index:
                    bits[flop_position] = str(value)
            literal = "".join(reversed(bits))
            lines.append(f"  load[{index}][{chain_index}] = {{{{{shift - length}{{1'b0}}}}, {length}'b{literal}}};"
                         if shift > length else f"  load[{index}][{chain_index}] = {length}'b{literal};")
    lines += ["  for (gate_index = 0; gate_index < GATES; gate_index = gate_index + 1) begin",
              "    gclk_pulses[gate_index] = 0;",
              "  end",
              "end",
              ""]

    # Gated clock pulses
    lines.append("// Gated clock pulses")
    for index, gate in enumerate(gates):
        reference = f"dut.{design.instances[gate].reference()}.GCLK"
        lines.append(f"always @(posedge {reference}) gclk_pulses[{index}] = gclk_pulses[{index}] + 1;")
    lines.append("")

    # Branch faults
    for action in ("force", "release"):
        lines.append(f"task automatic {action}_branch(input integer index);")
        lines.append("  case (index)")
        for index in range(len(cases)):
            statement = f"force dut.capture_fault_{index} = 1'b1;" if action == "force" \
                else f"release dut.capture_fault_{index};"
            lines.append(f"    {index}: {statement}")
        lines.append("  endcase")
        lines.append("endtask")
        lines.append("")

    # Pins ahead of the edge: the branch's driver, the branch pin, the trailing register, the self-test flag
    # and the gate enable
    lines.append("task automatic sample_state(input integer index, output reg [4:0] state);")
    lines.append("  case (index)")
    for index, case in enumerate(cases):
        or_instance = design.instances[case["or_name"]]
        branch_net = or_instance.pins[case["branch"]]
        if design.is_logic(branch_net) or design.chain_flop(branch_net):
            driver_name, driver_pin = design.driver[branch_net]
            driver = f"dut.{design.instances[driver_name].reference()}.{driver_pin}"
        else:
            driver = "1'bx"
        or_reference = f"dut.{or_instance.reference()}"
        lines.append(f"    {index}: state = {{{driver}, {or_reference}.{case['branch']}, "
                     f"dut.{design.instances[case['trailing']].reference()}.Q, "
                     f"dut.{design.instances[case['running']].reference()}.Q, "
                     f"{or_reference}.{case['or_pin']}}};")
    lines.append("  endcase")
    lines.append("endtask")
    lines.append("")

    # Registers of the cube after the load
    lines.append("task automatic count_load_misses(input integer index, output integer misses);")
    lines.append("  misses = 0;")
    lines.append("  case (index)")
    for index, cube in enumerate(cubes):
        lines.append(f"    {index}: begin")
        for flop, value in sorted(cube.items()):
            lines.append(f"      if (dut.{design.instances[flop].reference()}.Q !== 1'b{value}) misses = misses + 1;")
        lines.append("    end")
    lines.append("  endcase")
    lines.append("endtask")
    with open(path, "w") as output:
        output.write("\n".join(lines) + "\n")


def write_fault_netlist(netlist_path, output_path, design, cases, tied):
    """Copy of the netlist with a fault wire on each branch pin and, for the bad input, one D moved."""
    with open(netlist_path) as netlist:
        text = netlist.read()
    edits = []

    def statement_of(name):
        instance = design.instances[name]
        pattern = re.escape(instance.reference()) + r"\s*\(" if instance.escaped else \
            rf"(?<![\w$\\]){re.escape(name)}\s*\("
        found = [match.start() for match in re.finditer(pattern, text)]
        if len(found) != 1:
            raise Failure(f"{name} found {len(found)} times in {netlist_path}")
        return found[0], text.index(";", found[0])

    def connection(start, end, pin):
        match = re.compile(rf"\.{pin}\s*\(\s*(\\\S+\s|[^()\s]+)\s*\)").search(text, start, end)
        if match is None:
            raise Failure(f"no pin {pin} in the statement at offset {start}")
        return match

    # Faults go on a net expression, because a force on a cell's input pin reaches every load of its net.
    for index, case in enumerate(cases):
        match = connection(*statement_of(case["or_name"]), case["branch"])
        edits.append((match.start(1), match.end(1), f"{match.group(1).strip()} & ~capture_fault_{index}"))
    if tied is not None:
        match = connection(*statement_of(tied["observation"]), "D")
        trailing = connection(*statement_of(tied["trailing"]), "Q")
        edits.append((match.start(1), match.end(1), trailing.group(1)))
    for start, end, replacement in sorted(edits, reverse=True):
        text = text[:start] + replacement + text[end:]

    header_end = text.index(";", text.index("module")) + 1
    wires = "".join(f"\n wire capture_fault_{index} = 1'b0;" for index in range(len(cases)))
    with open(output_path, "w") as output:
        output.write(text[:header_end] + wires + text[header_end:])


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("chains")
    parser.add_argument("liberty")
    parser.add_argument("--cases", required=True, help="include file for the testbench")
    parser.add_argument("--fault-netlist", required=True, help="netlist copy with the branch faults")
    parser.add_argument("--fill", choices=("x", "random"), default="x",
                        help="registers that the result does not need are loaded unknown or at random")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--limit", type=int, default=100000, help="search decisions per branch")
    parser.add_argument("--tie-observation", metavar="UNIT",
                        help="bad input: the observation register of UNIT's port 0 gate takes its trailing register")
    arguments = parser.parse_args()

    try:
        liberty = read_liberty(arguments.liberty)
        inputs, instances = read_netlist(arguments.netlist)
        chains, cells = read_chains(arguments.chains)
        design = Design(liberty, inputs, instances, set(cells))
        print(check_resets(design))

        gates = sorted(name for name, instance in instances.items()
                       if GATE_NAME.match(name) and instance.master.startswith("sky130_fd_sc_hd__sdlclkp"))
        if len(gates) != GATE_COUNT:
            raise Failure(f"expected {GATE_COUNT} memory port gates, found {len(gates)}")

        generator = random.Random(arguments.seed)
        cases = []
        cubes = []
        unseen = []
        for gate in gates:
            tested = 0
            for case in gate_cases(design, gate):
                cube = find_load(design, case, arguments.limit)
                master = instances[case["or_name"]].master.replace("sky130_fd_sc_hd__", "")
                flags = ", ".join(f"{pin} from {' and '.join(flop.split('$')[0] for flop in flops)}"
                                  for pin, flops in case["flags"])
                print(f"{case['label']}: {case['or_name']} ({master}) pin {case['branch']}, other pins {flags}, "
                      f"cone of {case['cone']} registers"
                      + (f" and {', '.join(case['others'])}" if case["others"] else ""))
                if cube is None:
                    print(f"  none: no load holds the pin at 1 and the OR at 0 without it while the self-test is "
                          f"idle ({case['method']})")
                    unseen.append(case)
                    continue
                print(f"  load: {len(cube)} registers set ({case['method']})")
                cases.append(case)
                cubes.append(cube)
                tested += 1
            if tested == 0:
                raise Failure(f"{design.instances[gate].name}: no branch into its OR can be seen in capture")

        loads = []
        for cube in cubes:
            load = dict(cube)
            if arguments.fill == "random":
                load.update({flop: generator.randint(0, 1) for flop in cells if flop not in cube})
            loads.append(load)
        write_cases(arguments.cases, chains, cells, cases, loads, cubes, design, arguments.fill)

        tied = None
        if arguments.tie_observation:
            tied = next((case for case in cases if case["label"] == f"{arguments.tie_observation} port 0"), None)
            if tied is None:
                raise Failure(f"no port 0 gate in {arguments.tie_observation}")
            print(f"bad input: {tied['observation']} takes D from {tied['trailing']}")
        write_fault_netlist(arguments.netlist, arguments.fault_netlist, design, cases, tied)
    except (Failure, OSError) as error:
        print(f"GATE CAPTURE CASES FAIL: {error}")
        return 1
    print(f"GATE CAPTURE CASES: {len(gates)} gates, {len(cases)} branches with a load, "
          f"{len(unseen)} without")
    return 0


if __name__ == "__main__":
    sys.exit(main())
