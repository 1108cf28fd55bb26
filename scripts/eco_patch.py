#!/usr/bin/env python3
import argparse
import fnmatch
import gzip
import os
import re
import shlex
import subprocess
import sys
import time
from collections import Counter, defaultdict

import numpy as np

full = np.uint64(0xFFFFFFFFFFFFFFFF)
zero = np.uint64(0)


class EcoError(Exception):
    pass


def log(message):
    print(f'[{time.time() - started:7.1f} s] {message}', flush=True)


# liberty

liberty_token = re.compile(r'\s*(?:(\w+)\s*\(([^)]*)\)\s*([{;]?)|(\w+)\s*:\s*("[^"]*"|[^;{}\n]*?)[ \t]*(?:;|(?=\n))|(\}))', re.S)
brace = re.compile(r'[{}]')
kept_groups = {'library': {'cell', 'type'}, 'cell': {'pin', 'bus', 'ff', 'latch', 'statetable', 'memory'},
               'bus': {'pin'}}


class Cell:
    def __init__(self, name):
        self.name = name
        self.kind = 'logic'
        self.directions = {}
        self.function_text = {}
        self.functions = {}
        self.arguments = {}
        self.clock_pins = set()
        self.buses = {}
        self.bus_types = {}
        self.state = None
        self.next_state = None
        self.clock_gating = False
        self.latch = False
        self.memory = False
        self.outputs = []
        self.inputs = []


def skip_group(text, position, path):
    depth = 1
    for match in brace.finditer(text, position):
        depth += 1 if match.group() == '{' else -1
        if depth == 0:
            return match.end()
    raise EcoError(f'{path}: unbalanced braces')


def read_liberty(path, cells):
    opener = gzip.open if path.endswith('.gz') else open
    with opener(path, 'rt') as handle:
        text = handle.read()
    text = re.sub(r'/\*.*?\*/', ' ', text, flags=re.S).replace('\\\n', ' ')
    types = {}
    stack = []
    position = 0
    while True:
        match = liberty_token.match(text, position)
        if not match:
            rest = text[position:position + 80].strip()
            if rest:
                raise EcoError(f'{path}: cannot parse near {rest!r}')
            break
        position = match.end()
        group, arguments, opener_mark, attribute, value, close = match.groups()
        if close:
            if not stack:
                raise EcoError(f'{path}: unbalanced braces')
            stack.pop()
            continue
        if group:
            if opener_mark != '{':
                continue
            parent = stack[-1][0] if stack else None
            name = arguments.strip().strip('"')
            if parent is None and group == 'library':
                stack.append(('library', None))
            elif parent in kept_groups and group in kept_groups[parent]:
                if group == 'cell':
                    cell = Cell(name)
                    stack.append(('cell', cell))
                    if name not in cells:
                        cells[name] = cell
                elif group == 'type':
                    types[name] = {}
                    stack.append(('type', types[name]))
                elif group == 'pin' and parent == 'bus':
                    stack.append(('bus_pin', None))
                elif group in ('pin', 'bus'):
                    stack.append((group, (stack[-1][1], name)))
                elif group in ('ff', 'latch'):
                    cell = stack[-1][1]
                    cell.state = [part.strip().strip('"') for part in arguments.split(',')]
                    cell.latch = group == 'latch'
                    stack.append((group, cell))
                else:
                    stack[-1][1].memory |= group == 'memory'
                    stack.append((group, None))
            else:
                position = skip_group(text, position, path)
            continue
        if not stack:
            continue
        kind, owner = stack[-1]
        value = value.strip().strip('"')
        if kind == 'type':
            owner[attribute] = value
        elif kind == 'cell' and attribute == 'clock_gating_integrated_cell':
            owner.clock_gating = True
        elif kind in ('ff', 'latch') and attribute in ('next_state', 'data_in'):
            owner.next_state = value
        elif kind in ('pin', 'bus'):
            cell, pin = owner
            if attribute == 'direction':
                cell.directions[pin] = value
            elif attribute == 'function':
                cell.function_text[pin] = value
            elif attribute == 'clock' and value == 'true':
                cell.clock_pins.add(pin)
            elif attribute == 'bus_type':
                cell.bus_types[pin] = value
    for cell in cells.values():
        for bus, type_name in list(cell.bus_types.items()):
            if type_name not in types:
                continue
            first = int(types[type_name]['bit_from'])
            last = int(types[type_name]['bit_to'])
            step = -1 if first > last else 1
            cell.buses[bus] = [f'{bus}[{bit}]' for bit in range(first, last + step, step)]
            del cell.bus_types[bus]


def classify(cell):
    if cell.bus_types:
        raise EcoError(f'cell {cell.name}: bus type {next(iter(cell.bus_types.values()))} not defined')
    for pin, direction in cell.directions.items():
        bits = cell.buses.get(pin, [pin])
        if direction == 'output':
            cell.outputs.extend(bits)
        elif direction == 'input':
            cell.inputs.extend(bits)
        elif direction != 'internal':
            raise EcoError(f'cell {cell.name}: pin {pin} is {direction}')
    if cell.clock_gating:
        cell.kind = 'clock_gate'
    elif cell.latch:
        cell.kind = 'latch'
    elif cell.state:
        cell.kind = 'register'
        if cell.next_state is None:
            raise EcoError(f'cell {cell.name}: register without next_state')
    elif cell.memory or (cell.outputs and any(pin not in cell.function_text for pin in cell.outputs)):
        cell.kind = 'macro'
    elif not cell.directions:
        cell.kind = 'empty'
    for pin in cell.outputs:
        if pin in cell.function_text and cell.kind in ('logic', 'register'):
            cell.arguments[pin], cell.functions[pin] = compile_function(cell.function_text[pin], cell.name)


def compile_function(text, where):
    tokens = re.findall(r"[A-Za-z_][\w\[\]]*|[01]|[!'()*&+|^]|\S", text)
    names = []
    position = [0]

    def peek():
        return tokens[position[0]] if position[0] < len(tokens) else None

    def take():
        if position[0] >= len(tokens):
            raise EcoError(f'{where}: function "{text}" ends early')
        position[0] += 1
        return tokens[position[0] - 1]

    def parse_or():
        left = parse_and()
        while peek() in ('+', '|'):
            take()
            left = f'({left} | {parse_and()})'
        return left

    def parse_and():
        left = parse_xor()
        while peek() is not None and peek() not in ('+', '|', ')'):
            if peek() in ('*', '&'):
                take()
            left = f'({left} & {parse_xor()})'
        return left

    def parse_xor():
        left = parse_unary()
        while peek() == '^':
            take()
            left = f'({left} ^ {parse_unary()})'
        return left

    def parse_unary():
        token = take()
        if token == '!':
            return f'(~{parse_unary()})'
        if token == '(':
            expression = parse_or()
            if take() != ')':
                raise EcoError(f'{where}: function "{text}" has unbalanced parentheses')
        elif token == '0':
            expression = 'zero'
        elif token == '1':
            expression = 'full'
        elif re.match(r'[A-Za-z_]', token):
            if token not in names:
                names.append(token)
            expression = f'a[{names.index(token)}]'
        else:
            raise EcoError(f'{where}: cannot read function "{text}"')
        while peek() == "'":
            take()
            expression = f'(~{expression})'
        return expression

    expression = parse_or()
    if peek() is not None:
        raise EcoError(f'{where}: cannot read function "{text}"')
    return names, eval(f'lambda a: {expression}', {'full': full, 'zero': zero})


def read_libraries(paths):
    cells = {}
    for path in paths:
        read_liberty(path, cells)
    for cell in cells.values():
        classify(cell)
    return cells


# verilog netlist

verilog_token = re.compile(r"\\(\S+)|([A-Za-z_][\w$]*)|(\d+)\s*'\s*([bBhHdDoO])\s*([0-9a-fA-FxXzZ_]+)|(\d+)|([()\[\]{}.,:=])|(\S)")


class Netlist:
    def __init__(self, name, path):
        self.name = name
        self.path = path
        self.module = None
        self.ports = {}
        self.buses = {}
        self.instances = {}
        self.assigns = []
        self.physical = {}

    def copy(self):
        other = Netlist(self.name, self.path)
        other.module = self.module
        other.ports = dict(self.ports)
        other.buses = dict(self.buses)
        other.instances = {name: [master, dict(pins)] for name, (master, pins) in self.instances.items()}
        other.assigns = list(self.assigns)
        return other


def tokenize(text, where):
    tokens = []
    for match in verilog_token.finditer(text):
        escaped, word, size, base, digits, number, mark, other = match.groups()
        if other:
            raise EcoError(f'{where}: unexpected {other!r}')
        if escaped is not None:
            tokens.append(('name', escaped))
        elif word is not None:
            tokens.append(('name', word))
        elif size is not None:
            tokens.append(('constant', (int(size), base.lower(), digits.replace('_', ''))))
        elif number is not None:
            tokens.append(('number', int(number)))
        else:
            tokens.append(('mark', mark))
    return tokens


def constant_bits(size, base, digits, where):
    if re.search(r'[xXzZ]', digits):
        raise EcoError(f'{where}: x or z constant')
    value = int(digits, {'b': 2, 'h': 16, 'd': 10, 'o': 8}[base])
    return ['const1' if (value >> bit) & 1 else 'const0' for bit in range(size - 1, -1, -1)]


def read_expression(tokens, index, netlist, where):
    kind, value = tokens[index]
    if kind == 'mark' and value == '{':
        bits = []
        index += 1
        if tokens[index][0] == 'number' and tokens[index + 1] == ('mark', '{'):
            raise EcoError(f'{where}: replication is not read')
        while True:
            part, index = read_expression(tokens, index, netlist, where)
            bits.extend(part)
            if tokens[index] == ('mark', ','):
                index += 1
            elif tokens[index] == ('mark', '}'):
                return bits, index + 1
            else:
                raise EcoError(f'{where}: bad concatenation')
    if kind == 'constant':
        return constant_bits(*value, where), index + 1
    if kind == 'name':
        index += 1
        if index < len(tokens) and tokens[index] == ('mark', '['):
            first = tokens[index + 1][1]
            if tokens[index + 2] == ('mark', ':'):
                last = tokens[index + 3][1]
                step = -1 if first > last else 1
                return [f'{value}[{bit}]' for bit in range(first, last + step, step)], index + 5
            return [f'{value}[{first}]'], index + 3
        if value in netlist.buses:
            first, last = netlist.buses[value]
            step = -1 if first > last else 1
            return [f'{value}[{bit}]' for bit in range(first, last + step, step)], index
        return [value], index
    raise EcoError(f'{where}: cannot read expression at {value!r}')


def read_verilog(path, name, library):
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r'/\*.*?\*/', ' ', text, flags=re.S)
    text = re.sub(r'(?m)//.*$', '', text)
    text = re.sub(r'\(\*.*?\*\)', ' ', text, flags=re.S)
    netlist = Netlist(name, path)
    for statement in text.split(';'):
        statement = statement.strip()
        while statement.startswith('endmodule'):
            statement = statement[len('endmodule'):].strip()
        if not statement:
            continue
        keyword = statement.split(None, 1)[0]
        if keyword == 'module':
            if netlist.module is not None:
                raise EcoError(f'{path}: more than one module')
            netlist.module = statement.split(None, 2)[1].split('(')[0]
            continue
        tokens = tokenize(statement, path)
        if keyword in ('input', 'output', 'inout', 'wire'):
            if keyword == 'inout':
                raise EcoError(f'{path}: inout ports are not read')
            index = 1
            span = None
            if tokens[1] == ('mark', '['):
                span = (tokens[2][1], tokens[4][1])
                index = 6
            for kind, value in tokens[index:]:
                if kind == 'mark':
                    continue
                if span:
                    netlist.buses[value] = span
                if keyword != 'wire':
                    first, last = span or (None, None)
                    if span:
                        step = -1 if first > last else 1
                        for bit in range(first, last + step, step):
                            netlist.ports[f'{value}[{bit}]'] = keyword
                    else:
                        netlist.ports[value] = keyword
            continue
        if keyword == 'assign':
            split = tokens.index(('mark', '='))
            left, _ = read_expression(tokens, 1, netlist, path)
            right, _ = read_expression(tokens, split + 1, netlist, path)
            if len(left) != len(right):
                raise EcoError(f'{path}: assign of unequal widths')
            netlist.assigns.extend(zip(left, right))
            continue
        read_instance(tokens, netlist, library, path)
    if netlist.module is None:
        raise EcoError(f'{path}: no module')
    return netlist


def read_instance(tokens, netlist, library, path):
    if len(tokens) < 3 or tokens[0][0] != 'name' or tokens[1][0] != 'name' or tokens[2] != ('mark', '('):
        raise EcoError(f'{path}: cannot read statement starting {tokens[:3]}')
    master, instance = tokens[0][1], tokens[1][1]
    where = f'{path}: {instance}'
    if master not in library:
        # physical cells (taps, fill) have no Liberty view and no connections
        if tokens[3:] == [('mark', ')')]:
            netlist.physical[instance] = master
            return
        raise EcoError(f'{where}: cell {master} is in no library')
    cell = library[master]
    pins = {}
    index = 3
    while tokens[index] != ('mark', ')'):
        if tokens[index] == ('mark', ','):
            index += 1
            continue
        if tokens[index] != ('mark', '.'):
            raise EcoError(f'{where}: connections by position are not read')
        pin = tokens[index + 1][1]
        index += 3
        bits = []
        if tokens[index] != ('mark', ')'):
            bits, index = read_expression(tokens, index, netlist, where)
        index += 1
        names = cell.buses.get(pin, [pin])
        if pin not in cell.directions:
            raise EcoError(f'{where}: cell {master} has no pin {pin}')
        if bits and len(bits) != len(names):
            raise EcoError(f'{where}: pin {pin} takes {len(names)} bits, {len(bits)} given')
        pins.update(zip(names, bits))
    if instance in netlist.instances:
        raise EcoError(f'{where}: instance defined twice')
    netlist.instances[instance] = [master, pins]


# simulation model

def base_name(name):
    return name.split('$', 1)[0]


def is_buffer(cell):
    return cell.kind == 'logic' and len(cell.outputs) == 1 and len(cell.inputs) == 1 and \
        cell.function_text.get(cell.outputs[0], '').replace(' ', '') in (cell.inputs[0], f'({cell.inputs[0]})')


def is_inverter(cell):
    return cell.kind == 'logic' and len(cell.outputs) == 1 and len(cell.inputs) == 1 and \
        cell.function_text.get(cell.outputs[0], '').replace(' ', '') in (f'!{cell.inputs[0]}', f'(!{cell.inputs[0]})')


class Model:
    def __init__(self, netlist, library, hold):
        self.netlist = netlist
        self.library = library
        self.names = ['const0', 'const1']
        self.index = {'const0': 0, 'const1': 1}
        self.driver = {0: ('constant', 0), 1: ('constant', 1)}
        self.loads = defaultdict(list)
        self.variables = []
        self.gates = []
        self.endpoints = defaultdict(list)
        self.registers = {}
        self.clock_gates = {}
        errors = []

        def net(name):
            if name not in self.index:
                self.index[name] = len(self.names)
                self.names.append(name)
            return self.index[name]

        def drive(name, source):
            number = net(name)
            if number in self.driver:
                errors.append(f'net {name} has several drivers ({self.driver[number][:2]} and {source[:2]})')
            self.driver[number] = source
            return number

        for port, direction in netlist.ports.items():
            number = net(port)
            if direction == 'input':
                value = hold.get(port)
                drive(port, ('port', port) if value is None else ('held', value))
                if value is None:
                    self.variables.append((number, f'p:{port}', False))
            else:
                self.endpoints[f'p:{port}'].append((number, None, port))
        for left, right in netlist.assigns:
            gate = len(self.gates)
            self.gates.append((None, 'assign', [net(right)], drive(left, ('gate', gate, None, 'assign'))))
            self.loads[net(right)].append((None, 'assign'))
        for instance, (master, pins) in netlist.instances.items():
            cell = library[master]
            if cell.kind == 'empty':
                continue
            if cell.kind == 'latch':
                errors.append(f'{instance}: latch {master} is not simulated')
                continue
            for pin, name in pins.items():
                if pin in cell.inputs:
                    self.loads[net(name)].append((instance, pin))
            if cell.kind == 'logic':
                for pin in cell.outputs:
                    if pin not in pins:
                        continue
                    missing = [argument for argument in cell.arguments[pin] if argument not in pins]
                    if missing:
                        errors.append(f'{instance}: input {missing[0]} of {master} is open')
                        continue
                    gate = len(self.gates)
                    inputs = [net(pins[argument]) for argument in cell.arguments[pin]]
                    self.gates.append((instance, master, inputs, drive(pins[pin], ('gate', gate, instance, pin))))
            elif cell.kind == 'register':
                key = f'r:{base_name(instance)}'
                if key in self.registers:
                    errors.append(f'registers {self.registers[key]} and {instance} share the name {key[2:]}')
                self.registers[key] = instance
                if 'D' not in pins:
                    errors.append(f'{instance}: register without D')
                    continue
                self.endpoints[key].append((net(pins['D']), instance, 'D'))
                for pin in cell.outputs:
                    if pin in pins:
                        number = drive(pins[pin], ('register', instance, pin))
                        self.variables.append((number, key, register_inverts(cell, pin)))
            elif cell.kind == 'clock_gate':
                self.clock_gates[instance] = pins
                if 'ENA' not in pins:
                    errors.append(f'{instance}: clock gate without ENA')
                    continue
                self.endpoints[f'g:{instance}'].append((net(pins['ENA']), instance, 'ENA'))
                for pin in cell.outputs:
                    if pin in pins:
                        drive(pins[pin], ('clock', instance, pin))
            elif cell.kind == 'macro':
                for pin, name in pins.items():
                    if pin in cell.outputs:
                        number = drive(name, ('macro', instance, pin))
                        self.variables.append((number, f'm:{instance}/{pin}', False))
                    elif base_bus(pin) not in cell.clock_pins:
                        self.endpoints[f'm:{instance}/{pin}'].append((net(name), instance, pin))
            else:
                errors.append(f'{instance}: cell {master} of kind {cell.kind} is not simulated')
        for number in range(len(self.names)):
            if number not in self.driver and self.loads.get(number):
                errors.append(f'net {self.names[number]} has loads but no driver')
        for key, pins in self.endpoints.items():
            for number, instance, pin in pins:
                if number not in self.driver:
                    errors.append(f'endpoint {key} ({instance}/{pin}) is not driven')
        if errors:
            raise EcoError(f'{netlist.name}: {len(errors)} faults, such as\n  ' + '\n  '.join(errors[:20]))
        self.levelize()

    def levelize(self):
        count = len(self.names)
        self.level = np.zeros(count, dtype=np.int64)
        gate_of = {}
        for number, source in self.driver.items():
            if source[0] == 'gate':
                gate_of[number] = source[1]
        fanout = defaultdict(list)
        waiting = np.zeros(len(self.gates), dtype=np.int64)
        for gate, (_, _, inputs, _) in enumerate(self.gates):
            for number in inputs:
                if number in gate_of:
                    fanout[number].append(gate)
                    waiting[gate] += 1
        ready = [gate for gate in range(len(self.gates)) if waiting[gate] == 0]
        order = []
        while ready:
            gate = ready.pop()
            order.append(gate)
            _, _, inputs, output = self.gates[gate]
            self.level[output] = 1 + max((self.level[number] for number in inputs), default=0)
            for after in fanout[output]:
                waiting[after] -= 1
                if waiting[after] == 0:
                    ready.append(after)
        if len(order) != len(self.gates):
            stuck = [self.names[self.gates[gate][3]] for gate in range(len(self.gates)) if waiting[gate] > 0]
            raise EcoError(f'{self.netlist.name}: combinational loop through {len(stuck)} nets, such as {stuck[:5]}')
        groups = defaultdict(list)
        for gate in order:
            instance, master, inputs, output = self.gates[gate]
            pin = self.driver[output][3]
            groups[(int(self.level[output]), master, pin)].append(gate)
        self.groups = []
        for (level, master, pin), members in sorted(groups.items(), key=lambda item: item[0][0]):
            outputs = np.array([self.gates[gate][3] for gate in members], dtype=np.int64)
            arguments = [np.array([self.gates[gate][2][position] for gate in members], dtype=np.int64)
                         for position in range(len(self.gates[members[0]][2]))]
            function = (lambda a: a[0]) if master == 'assign' else self.library[master].functions[pin]
            self.groups.append((outputs, arguments, function))
        self.variable_nets = np.array([number for number, _, _ in self.variables], dtype=np.int64)
        self.variable_keys = [key for _, key, _ in self.variables]
        self.variable_inverts = np.array([invert for _, _, invert in self.variables], dtype=bool)
        self.variable_of = {number: key for number, key, _ in self.variables}
        self.variable_invert_of = {number: invert for number, _, invert in self.variables}

    def support(self, number):
        keys = set()
        seen = set()
        stack = [number]
        while stack:
            current = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            if current in self.variable_of:
                keys.add(self.variable_of[current])
                continue
            source = self.driver.get(current)
            if source and source[0] == 'gate':
                stack.extend(self.gates[source[1]][2])
        return keys

    def simulate(self, patterns, forced=None):
        width = patterns.width
        values = np.zeros((len(self.names), width), dtype=np.uint64)
        values[1] = full
        for number, source in self.driver.items():
            if source[0] == 'held':
                values[number] = full if source[1] else zero
        rows = patterns.rows(self.variable_keys)
        values[self.variable_nets] = patterns.values[rows] ^ np.where(self.variable_inverts, full, zero)[:, None]
        forced = forced or {}
        forced_nets = np.array(sorted(forced), dtype=np.int64)
        for outputs, arguments, function in self.groups:
            result = function([values[argument] for argument in arguments])
            values[outputs] = np.broadcast_to(result, (len(outputs), width))
            if len(forced_nets) and np.isin(outputs, forced_nets).any():
                for number in outputs[np.isin(outputs, forced_nets)]:
                    values[number] = forced[int(number)]
        return values

    def fanout_nets(self, starts):
        reached = set(starts)
        stack = list(starts)
        while stack:
            number = stack.pop()
            for instance, pin in self.loads.get(number, ()):
                if instance is None:
                    continue
                master, pins = self.netlist.instances[instance]
                cell = self.library[master]
                if cell.kind != 'logic':
                    continue
                for output in cell.outputs:
                    if output in pins:
                        after = self.index[pins[output]]
                        if after not in reached:
                            reached.add(after)
                            stack.append(after)
        return reached

    def clock_path(self, instance, pin='CLK'):
        gates = []
        master, pins = self.netlist.instances[instance]
        number = self.index.get(pins.get(pin))
        while number is not None:
            source = self.driver.get(number)
            if source is None:
                return ('open', tuple(gates))
            if source[0] == 'port':
                return (source[1], tuple(gates))
            if source[0] == 'clock':
                gates.append(source[1])
                number = self.index.get(self.netlist.instances[source[1]][1].get('CLK'))
                continue
            if source[0] == 'gate' and source[2] is not None:
                cell = self.library[self.netlist.instances[source[2]][0]]
                if is_buffer(cell) or is_inverter(cell):
                    number = self.index[self.netlist.instances[source[2]][1][cell.inputs[0]]]
                    continue
            return (self.names[number], tuple(gates))
        return ('open', tuple(gates))

    def clock_nets(self):
        nets = set()
        for instance, (master, pins) in self.netlist.instances.items():
            cell = self.library[master]
            clocks = [pin for pin in pins if base_bus(pin) in cell.clock_pins or
                      (cell.kind in ('register', 'clock_gate') and pin == 'CLK')]
            for pin in clocks:
                number = self.index.get(pins[pin])
                while number is not None and number not in nets:
                    nets.add(number)
                    source = self.driver.get(number)
                    if source is None:
                        break
                    if source[0] == 'clock':
                        number = self.index.get(self.netlist.instances[source[1]][1].get('CLK'))
                    elif source[0] == 'gate' and source[2] is not None:
                        cell_before = self.library[self.netlist.instances[source[2]][0]]
                        if is_buffer(cell_before) or is_inverter(cell_before):
                            number = self.index[self.netlist.instances[source[2]][1][cell_before.inputs[0]]]
                        else:
                            break
                    else:
                        break
        return nets


def base_bus(pin):
    return pin.split('[', 1)[0]


def register_inverts(cell, pin):
    names, function = compile_function(cell.function_text[pin], cell.name)
    state_names = cell.state
    results = []
    for stored in (zero, full):
        environment = {'D': stored}
        arguments, next_state = compile_function(cell.next_state, cell.name)
        state = next_state([environment.get(argument, zero) for argument in arguments])
        values = {state_names[0]: state, state_names[1]: ~state}
        results.append(function([values[name] for name in names]))
    if results[0] == zero and results[1] == full:
        return False
    if results[0] == full and results[1] == zero:
        return True
    raise EcoError(f'cell {cell.name}: output {pin} is not the stored bit or its complement')


# patterns

class Patterns:
    # chance of a one in 256ths: all zero, sparse, even, dense, all one
    thresholds = np.array([0, 4, 128, 252, 256], dtype=np.uint16)

    def __init__(self, keys, words, seed, shared=False):
        self.width = words
        self.keys = sorted(set(keys))
        self.row = {key: row for row, key in enumerate(self.keys)}
        generator = np.random.default_rng(seed)
        count = len(self.keys)
        patterns = words * 64
        fine = {}
        coarse = {}
        fine_groups = np.array([fine.setdefault(group_name(key, False), len(fine)) for key in self.keys])
        coarse_groups = np.array([coarse.setdefault(group_name(key, True), len(coarse)) for key in self.keys])
        self.buses = defaultdict(list)
        for row, key in enumerate(self.keys):
            self.buses[group_name(key, False)].append((bit_index(key), row))

        # a class for each bus and pattern, so that wide compares and rare events come out true; in some
        # patterns every wide bus (lines, tags, valid maps) takes the same class and only the narrow ones vary
        mode = np.arange(patterns) % 8 if not shared else np.full(patterns, 6)
        fine_classes = generator.integers(0, 5, (len(fine), patterns), dtype=np.uint8)
        coarse_classes = generator.integers(0, 5, (len(coarse), patterns), dtype=np.uint8)
        shared_classes = generator.integers(0, 5, patterns, dtype=np.uint8)
        wide = np.array([len(self.buses[group_name(key, False)]) > 8 for key in self.keys])
        self.values = np.zeros((count, words), dtype=np.uint64)
        for first in range(0, count, 1024):
            rows = np.arange(first, min(first + 1024, count))
            classes = np.where(mode < 5, coarse_classes[coarse_groups[rows]], fine_classes[fine_groups[rows]])
            classes = np.where((mode >= 6) & wide[rows, None], shared_classes, classes)
            classes[:, mode == 0] = 2
            classes[:, mode == 1] = 1
            classes[:, mode == 2] = 3
            draws = generator.integers(0, 256, classes.shape, dtype=np.uint8)
            bits = draws < self.thresholds[classes]
            self.values[rows] = np.packbits(bits, axis=1, bitorder='little').view(np.uint64)

    def rows(self, keys):
        return np.array([self.row[key] for key in keys], dtype=np.int64)

    def extend(self, other, words):
        if other.keys != self.keys:
            raise EcoError('patterns over different variables')
        self.values = np.concatenate([self.values, other.values[:, words]], axis=1)
        self.width = self.values.shape[1]


def bit_index(key):
    match = re.search(r'\[(\d+)\]$', base_name(key))
    return int(match.group(1)) if match else 0


def group_name(key, coarse):
    name = re.sub(r'\[\d+\]$', '', base_name(key))
    return re.sub(r'\[\d+\]', '', name) if coarse else name


def ones(values):
    return np.bitwise_count(values).sum(axis=-1)


# signature search

class SignatureIndex:
    def __init__(self, values, usable, preference, minimum):
        self.values = values
        width = values.shape[1]
        generator = np.random.default_rng(7)
        self.weights = generator.integers(1, 2 ** 64, size=width, dtype=np.uint64) | np.uint64(1)
        counts = ones(values)
        usable = usable & (counts >= minimum) & (counts <= width * 64 - minimum)
        candidates = np.flatnonzero(usable)
        hashes = np.concatenate([self.hash(values[candidates[first:first + 4096]])
                                 for first in range(0, len(candidates), 4096)] or [np.zeros(0, dtype=np.uint64)])
        self.table = defaultdict(list)
        for position in np.argsort(preference[candidates], kind='stable'):
            self.table[int(hashes[position])].append(int(candidates[position]))

    def hash(self, rows):
        result = np.empty(len(rows), dtype=np.uint64)
        for first in range(0, len(rows), 4096):
            chunk = rows[first:first + 4096]
            canonical = np.where((chunk[:, :1] & np.uint64(1)).astype(bool), ~chunk, chunk)
            result[first:first + 4096] = (canonical * self.weights).sum(axis=1, dtype=np.uint64) ^ \
                (canonical[:, 0] >> np.uint64(7))
        return result

    def find(self, signature):
        entries = self.table.get(int(self.hash(signature[None, :])[0]), ())
        inverted = None
        for number in entries:
            if np.array_equal(self.values[number], signature):
                return number, False
            if inverted is None and np.array_equal(self.values[number], ~signature):
                inverted = number
        return (inverted, True) if inverted is not None else None


# the patch

class Patch:
    def __init__(self, arguments, library, new, layout):
        self.arguments = arguments
        self.library = library
        self.new = new
        self.layout = layout
        self.prefix = arguments.prefix
        self.edits = []
        self.counter = Counter()
        self.inverters = {}
        self.ties = {}
        self.boundary = set()
        self.copied = {}
        self.copied_outputs = {}
        self.uninformative_copies = []
        self.old_nets = {}
        self.redriven = {}
        self.choose_cells()

    def choose_cells(self):
        usage = Counter(master for master, _ in self.new.netlist.instances.values())
        ranked = sorted(usage, key=lambda master: -usage[master])
        inverters = [master for master in ranked if is_inverter(self.library[master])]
        buffers = [master for master in ranked if is_buffer(self.library[master])]
        if not inverters or not buffers:
            raise EcoError('the new netlist has no inverter or buffer to copy')
        self.inverter_cell = inverters[0]
        self.buffer_cell = buffers[0]
        self.two_input_cells = {}
        for master in ranked:
            cell = self.library[master]
            if cell.kind == 'logic' and len(cell.inputs) == 2 and len(cell.outputs) == 1:
                pin = cell.outputs[0]
                if sorted(cell.arguments[pin]) != sorted(cell.inputs):
                    continue
                rows = []
                for row in range(4):
                    values = {cell.inputs[0]: full if row & 1 else zero, cell.inputs[1]: full if row & 2 else zero}
                    rows.append(int(bool(cell.functions[pin]([values[name] for name in cell.arguments[pin]]))))
                form = {(0, 1, 1, 1): 'or', (0, 0, 0, 1): 'and'}.get(tuple(rows))
                if form and form not in self.two_input_cells:
                    self.two_input_cells[form] = master
        self.tie_cells = {}
        for master in ranked + sorted(self.library):
            cell = self.library[master]
            if cell.kind == 'logic' and len(cell.outputs) == 1 and not cell.inputs:
                text = cell.function_text[cell.outputs[0]].strip()
                if text in ('0', '1') and int(text) not in self.tie_cells:
                    self.tie_cells[int(text)] = master

    def name(self, kind):
        self.counter[kind] += 1
        return f'{self.prefix}{kind}{self.counter[kind]}'

    def net(self):
        name = self.name('n')
        self.edits.append(('net', name))
        return name

    def cell(self, master, pins):
        name = self.name('g')
        self.edits.append(('cell', name, master))
        for pin, net in pins.items():
            self.edits.append(('connect', name, pin, net))
        return name

    def use(self, net):
        if not net.startswith(self.prefix):
            self.boundary.add(net)
        return net

    def invert(self, net, target=None):
        if target is None and net in self.inverters:
            return self.inverters[net]
        cell = self.library[self.inverter_cell]
        output = target or self.net()
        self.cell(self.inverter_cell, {cell.inputs[0]: self.use(net), cell.outputs[0]: output})
        if target is None:
            self.inverters[net] = output
        return output

    def buffer(self, net, target):
        cell = self.library[self.buffer_cell]
        self.cell(self.buffer_cell, {cell.inputs[0]: self.use(net), cell.outputs[0]: target})
        return target

    def tie(self, value):
        if value not in self.ties:
            if value not in self.tie_cells:
                raise EcoError(f'no tie cell for {value} in the libraries')
            master = self.tie_cells[value]
            output = self.net()
            self.cell(master, {self.library[master].outputs[0]: output})
            self.ties[value] = output
        return self.ties[value]

    def realize(self, number, context, target=None):
        if target is None and number in context.memo:
            return context.memo[number]
        new = self.new
        signature = self.new_values[number]
        source = new.driver.get(number)
        if source is None:
            raise EcoError(f'net {new.names[number]} of the new netlist has no driver')
        hit = None
        if source[0] != 'register' or new.names[number] not in self.new_register_outputs:
            if self.new_informative[number]:
                hit = context.find(signature)
        if hit is not None:
            net, inverted = hit
            if inverted:
                result = self.invert(net, target)
            elif target is not None:
                result = self.buffer(net, target)
            else:
                result = self.use(net)
        elif source[0] in ('constant', 'held'):
            result = self.tie(source[1])
            if target is not None:
                result = self.buffer(result, target)
        elif source[0] == 'register' and new.names[number] in self.new_register_outputs:
            result = self.new_register_outputs[new.names[number]]
            if target is not None:
                result = self.buffer(result, target)
        elif source[0] == 'gate' and source[2] is not None:
            result = self.copy_gate(source[2], source[3], context, target)
            if not self.new_informative[number]:
                self.uninformative_copies.append(new.names[number])
        elif source[0] == 'gate':
            result = self.realize(new.gates[source[1]][2][0], context, target)
        else:
            raise EcoError(f'net {new.names[number]} of the new netlist ({source[0]} {source[1]}) '
                           f'matches no net of the layout')
        context.memo[number] = result
        return result

    def copy_gate(self, instance, pin, context, target):
        new = self.new
        master, pins = new.netlist.instances[instance]
        cell = self.library[master]
        if instance in self.copied:
            name = self.copied[instance]
            if (instance, pin) in self.copied_outputs:
                output = self.copied_outputs[(instance, pin)]
                return self.buffer(output, target) if target is not None else output
            output = target or self.net()
            self.edits.append(('connect', name, pin, output))
            self.copied_outputs[(instance, pin)] = output
            return output
        inputs = {}
        for argument in cell.inputs:
            if argument in pins:
                inputs[argument] = self.realize(new.index[pins[argument]], context)
        output = target or self.net()
        name = self.cell(master, {**inputs, pin: output})
        self.copied[instance] = name
        self.copied_outputs[(instance, pin)] = output
        return output

    def redrive(self, net, number, context, inverted=False):
        layout = self.layout
        source = layout.driver[layout.index[net]]
        self.edits.append(('disconnect', source[2], source[3]))
        self.redriven[net] = source
        if net in self.old_nets:
            self.edits.append(('connect', source[2], source[3], self.old_nets[net]))
        if inverted:
            self.invert(self.realize(number, context), target=net)
        else:
            self.realize(number, context, target=net)

    def add_term(self, net, delta, context, inverted):
        # the old driver keeps its function on a new net, and one gate joins it with the new function
        term, form = delta
        source = self.layout.driver[self.layout.index[net]]
        self.edits.append(('disconnect', source[2], source[3]))
        self.redriven[net] = source
        old = self.old_net(net)
        value = self.realize(term, context)
        if inverted:
            value = self.invert(value)
            form = 'and' if form == 'or' else 'or'
        master = self.two_input_cells[form]
        cell = self.library[master]
        self.cell(master, {cell.inputs[0]: old, cell.inputs[1]: self.use(value), cell.outputs[0]: net})

    def old_net(self, net):
        if net not in self.old_nets:
            self.old_nets[net] = self.net()
            if net in self.redriven:
                source = self.redriven[net]
                self.edits.append(('connect', source[2], source[3], self.old_nets[net]))
        return self.old_nets[net]


class Context:
    def __init__(self, index, names, memo=None, old_index=None, old_names=None, patch=None):
        self.index = index
        self.names = names
        self.memo = dict(memo or {})
        self.old_index = old_index
        self.old_names = old_names
        self.patch = patch

    def find(self, signature):
        hit = self.index.find(signature)
        if hit is not None:
            return self.names[hit[0]], hit[1]
        if self.old_index is not None:
            hit = self.old_index.find(signature)
            if hit is not None:
                return self.patch.old_net(self.old_names[hit[0]]), hit[1]
        return None


def anchor_nets(model, anchors):
    found = {}
    for source, wire in anchors:
        pattern = re.compile(rf'(^|\.){re.escape(wire)}$')
        nets = {name: model.index[name] for name in model.names if pattern.search(name)}
        if not nets:
            raise EcoError(f'{model.netlist.name}: no net of the anchor {wire} ({source})')
        found.update(nets)
    return found


def protected_cells(model):
    library = model.library
    netlist = model.netlist
    clock = model.clock_nets()
    ports = {model.index[port] for port in netlist.ports}
    protected = set()
    for instance, (master, pins) in netlist.instances.items():
        cell = library[master]
        if cell.kind != 'logic' or not cell.outputs:
            protected.add(instance)
            continue
        nets = {model.index[net] for net in pins.values() if net in model.index}
        if nets & clock:
            protected.add(instance)
        elif nets & ports and is_buffer(cell):
            protected.add(instance)
    return protected, clock


def buffer_tree(model, number):
    nets = []
    pins = []
    stack = [number]
    while stack:
        current = stack.pop()
        nets.append(current)
        for instance, pin in model.loads.get(current, ()):
            master = model.netlist.instances[instance][0] if instance else None
            cell = model.library[master] if master else None
            if cell is not None and is_buffer(cell) and cell.outputs[0] in model.netlist.instances[instance][1]:
                stack.append(model.index[model.netlist.instances[instance][1][cell.outputs[0]]])
            else:
                pins.append((instance, pin))
        if model.netlist.ports.get(model.names[current]) == 'output':
            pins.append((None, model.names[current]))
    return nets, pins


def ordered(edits):
    order = {'net': 0, 'cell': 1, 'register': 1, 'disconnect': 2, 'connect': 3, 'remove': 4}
    return sorted(edits, key=lambda edit: order[edit[0]])


def apply_edits(netlist, edits):
    patched = netlist.copy()
    for edit in ordered(edits):
        kind = edit[0]
        if kind == 'cell':
            patched.instances[edit[1]] = [edit[2], {}]
        elif kind == 'register':
            patched.instances[edit[1]] = [edit[2], {}]
        elif kind == 'connect':
            patched.instances[edit[1]][1][edit[2]] = edit[3]
        elif kind == 'disconnect':
            patched.instances[edit[1]][1].pop(edit[2], None)
        elif kind == 'remove':
            del patched.instances[edit[1]]
    return patched


def sweep(netlist, library, protected):
    loads = Counter()
    drivers = {}
    for instance, (master, pins) in netlist.instances.items():
        cell = library[master]
        for pin, net in pins.items():
            if pin in cell.outputs:
                drivers.setdefault(net, []).append(instance)
            else:
                loads[net] += 1
    for left, right in netlist.assigns:
        loads[right] += 1
    for port, direction in netlist.ports.items():
        if direction == 'output':
            loads[port] += 1
    removed = []
    candidates = list(netlist.instances)
    alive = set(netlist.instances)
    while candidates:
        following = []
        for instance in candidates:
            if instance not in alive or instance in protected:
                continue
            master, pins = netlist.instances[instance]
            cell = library[master]
            if cell.kind != 'logic':
                continue
            if any(loads[net] for pin, net in pins.items() if pin in cell.outputs):
                continue
            alive.discard(instance)
            removed.append(instance)
            for pin, net in pins.items():
                if pin not in cell.outputs:
                    loads[net] -= 1
                    if loads[net] == 0:
                        following.extend(drivers.get(net, ()))
        candidates = following
    return removed


def endpoint_kind(key):
    return {'r': 'register data pin', 'g': 'clock gate enable', 'm': 'macro input pin', 'p': 'output port'}[key[0]]


def care_masks(new, values):
    masks = {}
    for key, instance in new.registers.items():
        root, gates = new.clock_path(instance)
        if gates:
            mask = np.full(values.shape[1], full, dtype=np.uint64)
            for gate in gates:
                mask &= values[new.index[new.clock_gates[gate]['ENA']]]
            masks[key] = mask
    return masks


def compare_endpoints(new, new_values, layout, layout_values, gate_map, skip, masks):
    differing = {}
    missing = []
    for key, entries in layout.endpoints.items():
        target_key = gate_map.get(key, key)
        if skip(target_key):
            continue
        if target_key not in new.endpoints:
            missing.append(key)
            continue
        target = new_values[new.endpoints[target_key][0][0]]
        mask = masks.get(target_key)
        for number, instance, pin in entries:
            difference = layout_values[number] ^ target
            if mask is not None:
                difference &= mask
            if difference.any():
                differing.setdefault(target_key, []).append((number, instance, pin))
    absent = [key for key in new.endpoints if not skip(key) and key not in layout.endpoints
              and key not in gate_map.values()]
    return differing, missing, absent


def make_skip(patterns):
    def skip(key):
        return key.startswith('p:') and any(fnmatch.fnmatchcase(key[2:], pattern) for pattern in patterns)
    return skip


def map_gate_copies(layout, values, new):
    named = {key: entries[0][0] for key, entries in layout.endpoints.items()
             if key.startswith('g:') and key in new.endpoints}
    by_signature = defaultdict(list)
    for key, number in named.items():
        by_signature[values[number].tobytes()].append(key)
    mapping = {}
    for key, entries in layout.endpoints.items():
        if not key.startswith('g:') or key in new.endpoints:
            continue
        matches = by_signature.get(values[entries[0][0]].tobytes(), [])
        if len(matches) != 1:
            raise EcoError(f'clock gate {key[2:]} of the layout matches {len(matches)} named gates by its enable')
        mapping[key] = matches[0]
    return mapping


def neighbour(name, clock, candidates, related):
    def words(text):
        return set(re.split(r'[._\[\]$]+', base_name(text))) - {''}

    def score(other):
        common = 0
        for left, right in zip(name, other):
            if left != right:
                break
            common += 1
        return (common, other in related[0], other in related[1], len(words(name) & words(other)), other)

    options = [other for other, other_clock in candidates.items() if other_clock == clock]
    if not options:
        raise EcoError(f'no register of the layout has the clock {clock} of the new register {name}')
    return max(options, key=score)


def tcl_name(name):
    return '{' + name + '}'


def write_edits(path, edits):
    with open(path, 'w') as handle:
        for edit in ordered(edits):
            kind = edit[0]
            if kind == 'net':
                handle.write(f'eco_net {tcl_name(edit[1])}\n')
            elif kind == 'cell':
                handle.write(f'eco_cell {tcl_name(edit[1])} {edit[2]}\n')
            elif kind == 'register':
                handle.write(f'eco_register {tcl_name(edit[1])} {edit[2]} {tcl_name(edit[3])}\n')
            elif kind == 'connect':
                handle.write(f'eco_connect {tcl_name(edit[1])} {edit[2]} {tcl_name(edit[3])}\n')
            elif kind == 'disconnect':
                handle.write(f'eco_disconnect {tcl_name(edit[1])} {edit[2]}\n')
            elif kind == 'remove':
                handle.write(f'eco_remove {tcl_name(edit[1])}\n')


plain_name = re.compile(r'[A-Za-z_][\w$]*$')
bus_bit = re.compile(r'(.*)\[(\d+)\]$')


def verilog_name(name, buses):
    match = bus_bit.match(name)
    if match and match.group(1) in buses:
        base = match.group(1)
        return f'{base if plain_name.match(base) else chr(92) + base + " "}[{match.group(2)}]'
    if name == 'const0':
        return "1'b0"
    if name == 'const1':
        return "1'b1"
    return name if plain_name.match(name) else chr(92) + name + ' '


def write_netlist(path, netlist, library, skip):
    """the patched netlist as flat Verilog, logic cells only (taps and fill have no function), with the skipped
    ports (the scan outputs) turned into internal wires, for the equivalence proof before the layout stage"""
    kept = {port: direction for port, direction in netlist.ports.items() if not skip(f'p:{port}')}
    groups = {}
    for port, direction in kept.items():
        match = bus_bit.match(port)
        base = match.group(1) if match and match.group(1) in netlist.buses else port
        groups.setdefault(base, direction)
    nets = set()
    for master, pins in netlist.instances.values():
        nets.update(pins.values())
    for left, right in netlist.assigns:
        nets.update((left, right))
    nets -= {'const0', 'const1'}
    wires = set()
    for net in nets - set(kept):
        match = bus_bit.match(net)
        wires.add(match.group(1) if match and match.group(1) in netlist.buses else net)
    wires -= set(groups)

    def declare(keyword, base):
        span = netlist.buses.get(base)
        name = verilog_name(base, {})
        return f'  {keyword} [{span[0]}:{span[1]}] {name};' if span else f'  {keyword} {name};'

    lines = [f'// flat netlist written by scripts/eco_patch.py: the released netlist with the patch applied',
             f'module {netlist.module} (']
    lines.append(',\n'.join(f'  {verilog_name(base, {})}' for base in groups))
    lines.append(');')
    lines.extend(declare(direction, base) for base, direction in groups.items())
    lines.extend(declare('wire', base) for base in sorted(wires))
    for left, right in netlist.assigns:
        lines.append(f'  assign {verilog_name(left, netlist.buses)} = {verilog_name(right, netlist.buses)};')
    for instance, (master, pins) in netlist.instances.items():
        cell = library[master]
        if cell.kind == 'empty':
            continue
        connections = []
        for pin, names in cell.buses.items():
            if any(name in pins for name in names):
                bits = ', '.join(verilog_name(pins[name], netlist.buses) if name in pins else "1'bz" for name in names)
                connections.append(f'.{pin}({{{bits}}})')
        bused = {name for names in cell.buses.values() for name in names}
        for pin, net in pins.items():
            if pin not in bused:
                connections.append(f'.{pin}({verilog_name(net, netlist.buses)})')
        lines.append(f'  {master} {verilog_name(instance, {})} ({", ".join(connections)});')
    lines.append('endmodule')
    with open(path, 'w') as handle:
        handle.write('\n'.join(lines) + '\n')


def read_anchors(path):
    anchors = []
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if len(words) != 2:
                raise EcoError(f'{path}: expected "FILE WIRE", got {line.strip()!r}')
            anchors.append((words[0], words[1]))
    if not anchors:
        raise EcoError(f'{path}: no anchors')
    return anchors


class Design:
    def __init__(self, arguments):
        self.arguments = arguments
        self.hold = {}
        for item in arguments.hold:
            port, value = item.split('=')
            self.hold[port] = int(value)
        self.skip = make_skip(arguments.skip_port)
        self.anchors = read_anchors(arguments.anchors)
        self.library = read_libraries(arguments.libraries)
        log(f'{len(self.library)} cells read from {len(arguments.libraries)} libraries')
        models = []
        for name, path in (('old', arguments.old), ('new', arguments.new), ('layout', arguments.layout)):
            netlist = read_verilog(path, name, self.library)
            models.append(Model(netlist, self.library, self.hold))
            log(f'{name}: {len(netlist.instances)} instances, {len(models[-1].names)} nets, '
                f'{len(models[-1].registers)} registers, {len(models[-1].variables)} free variables ({path})')
        self.old, self.new, self.layout = models
        self.keys = sorted(set(self.old.variable_keys) | set(self.new.variable_keys) | set(self.layout.variable_keys))

        # registers by name
        layout = self.layout
        self.new_registers = sorted(set(self.new.registers) - set(layout.registers))
        gone = sorted(set(layout.registers) - set(self.new.registers))
        unmatched = sorted(set(self.old.registers) ^ set(layout.registers))
        if gone:
            raise EcoError(f'{len(gone)} registers of the layout are not in the new netlist, such as {gone[:5]}')
        if unmatched:
            raise EcoError(f'{len(unmatched)} registers differ between the old netlist and the layout, '
                           f'such as {unmatched[:5]}')
        log(f'{len(self.new_registers)} new registers')

        self.old_anchors = anchor_nets(self.old, self.anchors)
        self.new_anchors = anchor_nets(self.new, self.anchors)
        if not self.old_anchors or set(self.old_anchors) != set(self.new_anchors):
            raise EcoError(f'anchors differ: old has {len(self.old_anchors)}, new has {len(self.new_anchors)}, '
                           f'such as {sorted(set(self.old_anchors) ^ set(self.new_anchors))[:5]}')

        self.protected, clock = protected_cells(layout)
        self.preference = layout.level.astype(np.float64)
        for port in layout.netlist.ports:
            self.preference[layout.index[port]] += 1e6
        self.usable = np.zeros(len(layout.names), dtype=bool)
        for number, source in layout.driver.items():
            self.usable[number] = source[0] not in ('clock', 'held', 'constant')
        self.usable[list(clock)] = False

    def informative(self, values):
        counts = ones(values)
        width = values.shape[-1] * 64
        return (counts >= self.arguments.minimum) & (counts <= width - self.arguments.minimum)


def witness_patterns(patterns, signature, keys, seed, witnesses=2, mutations=64, rate=1 / 32, rare=False):
    bits = np.unpackbits(signature.view(np.uint8), bitorder='little')
    value = 1 if not rare or bits.sum() * 2 <= len(bits) else 0
    positions = np.flatnonzero(bits == value)
    if not len(positions):
        return None
    generator = np.random.default_rng(seed)
    rows = patterns.rows(sorted(keys))
    buses = sorted({group_name(key, False) for key in keys})
    # index fields (walker, slot, level numbers) take every value, so that an event seen for one index is seen for all
    fields = [sorted(patterns.buses[bus]) for bus in buses if 2 <= len(patterns.buses[bus]) <= 6]
    columns = []
    for position in generator.choice(positions, min(witnesses, len(positions)), replace=False):
        base = pattern_column(patterns, position)
        for field in fields:
            for code in range(2 ** len(field)):
                column = base.copy()
                for bit, (_, row) in enumerate(field):
                    column[row] = (code >> bit) & 1
                columns.append(column)
        for _ in range(mutations):
            column = base.copy()
            column[rows] ^= generator.random(len(rows)) < rate
            columns.append(column)
    while len(columns) % 64:
        columns.append(columns[generator.integers(0, len(columns))])
    return columns_to_patterns(patterns.keys, columns)


def boost(design, patterns, model, nets, seed):
    values = model.simulate(patterns)
    added = 0
    for name, number in sorted(nets.items()):
        counts = ones(values[number])
        if min(counts, patterns.width * 64 - counts) >= 4 * design.arguments.minimum:
            continue
        generated = witness_patterns(patterns, values[number], model.support(number), seed + added, witnesses=1,
                                     rare=True)
        if generated is not None:
            patterns.extend(generated, slice(None))
            added += 1
    return added


def search_witnesses(design, seed, batches=16, wanted=4):
    # patterns with every wide bus in one class, where line and tag compares hold, searched for the cases in
    # which an anchor of the old and new netlists differs
    found = defaultdict(list)
    for batch in range(batches):
        patterns = Patterns(design.keys, 128, seed + batch, shared=True)
        old_values = design.old.simulate(patterns)
        new_values = design.new.simulate(patterns)
        for name in sorted(design.old_anchors):
            if len(found[name]) >= wanted:
                continue
            difference = old_values[design.old_anchors[name]] ^ new_values[design.new_anchors[name]]
            bits = np.unpackbits(difference.view(np.uint8), bitorder='little')
            for position in np.flatnonzero(bits)[:wanted - len(found[name])]:
                found[name].append(pattern_column(patterns, position))
        if all(len(found[name]) >= wanted for name in design.old_anchors):
            break
    return {name: columns for name, columns in found.items() if columns}


def add_witnesses(design, patterns, found, seed):
    for number, (name, columns) in enumerate(sorted(found.items())):
        trial = columns_to_patterns(design.keys, (columns * 64)[:64])
        difference = design.old.simulate(trial)[design.old_anchors[name]] ^ \
            design.new.simulate(trial)[design.new_anchors[name]]
        patterns.extend(witness_patterns(trial, difference, design.new.support(design.new_anchors[name]),
                                         seed + number), slice(None))


def pattern_column(patterns, position):
    return ((patterns.values[:, position >> 6] >> np.uint64(position & 63)) & np.uint64(1)).astype(bool)


def columns_to_patterns(keys, columns):
    patterns = Patterns(keys, 0, 0)
    matrix = np.ascontiguousarray(np.array(columns).T)
    patterns.values = np.packbits(matrix, axis=1, bitorder='little').view(np.uint64)
    patterns.width = patterns.values.shape[1]
    return patterns


def name_class(key):
    return re.sub(r'\[\d+\]', '[]', base_name(key))


def excite(design, patterns, differences, seen, seed):
    added = 0
    for key, difference in sorted(differences.items()):
        if name_class(key) in seen:
            continue
        seen.add(name_class(key))
        number = design.new.endpoints[key][0][0]
        generated = witness_patterns(patterns, difference, design.new.support(number), seed + added)
        if generated is not None:
            patterns.extend(generated, slice(None))
            added += 1
    return added


def run(arguments):
    design = Design(arguments)
    patterns = Patterns(design.keys, arguments.words, arguments.seed)

    # rare anchors get patterns around the cases that set them or change them
    boosted = boost(design, patterns, design.old, design.old_anchors, arguments.seed * 1000)
    found = search_witnesses(design, arguments.seed * 3000)
    add_witnesses(design, patterns, found, arguments.seed * 4000)
    log(f'{boosted} anchors boosted, {len(found)} anchors seen to change, {patterns.width * 64} patterns')

    # changed endpoints of one index are swept over all indexes
    seen = set()
    for step in range(4):
        differences = detect(design, patterns)[-1]
        added = excite(design, patterns, differences, seen, arguments.seed * 2000 + 100 * step)
        log(f'{len(differences)} endpoints differ, {added} kinds of them swept, {patterns.width * 64} patterns')
        if not added:
            break

    rounds = 1 if arguments.miswire else arguments.rounds
    for round_number in range(1, rounds + 1):
        patch = compute_patch(design, patterns)
        if arguments.miswire:
            miswire(patch, design)
        check_seed = arguments.seed + 100 * round_number
        failures, counterexamples = verify(design, patch, check_seed)
        patch.summary['rounds'] = round_number
        patch.summary['check'] = check_seed
        patch.summary['patterns'] = patterns.width * 64
        if not failures and arguments.prove:
            # simulation finds no difference: the proof decides, and a case that it finds joins the patterns
            witness = prove(design, patch, round_number)
            patch.summary['proof'] = 'equal' if witness is None else 'differ'
            if witness is None:
                break
            points, found = witness
            failures = [f'proof: {point}' for point in points]
            log(f'round {round_number}: the proof finds {len(points)} points that differ, such as {points[0]}')
            if round_number < rounds:
                patterns.extend(found, slice(None))
            continue
        if not failures:
            break
        log(f'round {round_number}: {len(failures)} endpoints differ on fresh patterns')
        if round_number < rounds:
            for number, (check_patterns, key, difference) in enumerate(counterexamples[:32]):
                support = design.new.support(design.new.endpoints[key][0][0])
                patterns.extend(witness_patterns(check_patterns, difference, support, check_seed + number), slice(None))
    write_edits(arguments.edits, patch.edits)
    write_report(arguments, patch, failures)
    if arguments.patched:
        write_netlist(arguments.patched, patched_netlist(design, patch), design.library, design.skip)
    if arguments.reference:
        write_netlist(arguments.reference, design.new.netlist, design.library, design.skip)
    if failures:
        print(f'verification failed at {len(failures)} endpoints:')
        for line in failures[:50]:
            print(f'  {line}')
        return 1
    log(f'verification passed in round {round_number}')
    return 0


def differences_of(design, new_values, values, differing, masks):
    differences = {}
    for key, entries in differing.items():
        target = new_values[design.new.endpoints[key][0][0]]
        difference = np.zeros(new_values.shape[1], dtype=np.uint64)
        for number, instance, pin in entries:
            difference |= values[number] ^ target
        if key in masks:
            difference &= masks[key]
        differences[key] = difference
    for key in design.new_registers:
        differences[key] = new_values[design.new.endpoints[key][0][0]]
    return differences


def nearest(values, sample, usable, signature):
    width = sample.shape[1] * 64
    distance = ones(sample ^ signature[:sample.shape[1]])
    distance = np.where(usable, np.minimum(distance, width - distance), width)
    rare = min(ones(signature), signature.shape[0] * 64 - ones(signature))
    best = None
    for number in np.argsort(distance, kind='stable')[:16]:
        same = int(ones(values[number] ^ signature))
        apart = min(same, values.shape[1] * 64 - same)
        if apart <= rare // 8 and (best is None or apart < best[2]):
            best = (int(number), values.shape[1] * 64 - same < same, apart)
    return best


def delta_form(old_signature, new_signature):
    added = (new_signature & ~old_signature).any()
    removed = (old_signature & ~new_signature).any()
    if added == removed:
        return None
    return 'or' if added else 'and'


def endpoint_keys(model, nets, gate_map):
    keys = set()
    for key, entries in model.endpoints.items():
        if any(number in nets for number, _, _ in entries):
            keys.add(gate_map.get(key, key))
    return keys


def detect(design, patterns):
    arguments = design.arguments
    old, new, layout = design.old, design.new, design.layout
    old_values = old.simulate(patterns)
    new_values = new.simulate(patterns)
    layout_values = layout.simulate(patterns)
    gate_map = map_gate_copies(layout, layout_values, new)

    # anchors
    full_index = SignatureIndex(layout_values, design.usable, design.preference, arguments.minimum)
    redrives = {}
    report = []
    for name in sorted(design.old_anchors):
        signature = old_values[design.old_anchors[name]]
        changed = not np.array_equal(signature, new_values[design.new_anchors[name]])
        hit = full_index.find(signature) if design.informative(signature) else None
        if hit is None:
            report.append((name, 'no match', changed))
            continue
        number, inverted = hit
        source = layout.driver[number]
        if source[0] != 'gate' or source[2] is None or source[2] in design.protected:
            report.append((name, f'matches {layout.names[number]}, not a logic output', changed))
            continue
        report.append((name, f'{"~" if inverted else ""}{layout.names[number]}', changed))
        if changed:
            if number in redrives:
                raise EcoError(f'anchors {redrives[number][0]} and {name} match the same net {layout.names[number]}')
            redrives[number] = (name, inverted, None)
    masks = care_masks(new, new_values)

    def endpoints_with(chosen, reference=None):
        forced = {}
        for number, (name, inverted, delta) in chosen.items():
            if delta is None:
                value = new_values[design.new_anchors[name]]
                forced[number] = ~value if inverted else value
            else:
                term, form = delta
                value = reference[number] if not inverted else ~reference[number]
                value = value | new_values[term] if form == 'or' else value & new_values[term]
                forced[number] = ~value if inverted else value
        forced_values = layout.simulate(patterns, forced)
        compared = compare_endpoints(new, new_values, layout, forced_values, gate_map, design.skip, masks)
        return (forced_values,) + compared

    # a changed anchor that synthesis of the layout merged or simplified by its don't-care cases may still have
    # a near net; that net is joined with the new anchor (near | new where the anchor gained cases, near & new
    # where it lost some) and is kept only if fewer changed endpoints stay behind it. Off unless --near: the
    # near net differs from the anchor where the released logic did not look, and the new logic may look there,
    # so such a join failed the equivalence proof; without it the endpoints behind the anchor are rebuilt
    trials = {}
    sample = np.ascontiguousarray(layout_values[:, :min(patterns.width, 256)])
    for position, (name, match, changed) in enumerate(report):
        old_signature = old_values[design.old_anchors[name]]
        if not arguments.near or match != 'no match' or not changed or not design.informative(old_signature):
            continue
        form = delta_form(old_signature, new_values[design.new_anchors[name]])
        hit = nearest(layout_values, sample, design.usable, old_signature)
        if form is None or hit is None:
            continue
        delta = (design.new_anchors[name], form)
        number, inverted, distance = hit
        source = layout.driver[number]
        if source[0] == 'gate' and source[2] is not None and source[2] not in design.protected \
                and number not in redrives and number not in trials:
            trials[number] = (name, inverted, delta, distance, position)
    forced_values, differing, missing, absent = endpoints_with(redrives)
    if trials:
        chosen = dict(redrives)
        chosen.update({number: entry[:3] for number, entry in trials.items()})
        trial_differing = endpoints_with(chosen, forced_values)[1]
        accepted = {}
        for number, (name, inverted, delta, distance, position) in trials.items():
            keys = endpoint_keys(layout, layout.fanout_nets([number]), gate_map)
            before = sum(1 for key in keys if key in differing)
            after = sum(1 for key in keys if key in trial_differing)
            if after < before:
                accepted[number] = (name, inverted, delta)
                report[position] = (name, f'{"~" if inverted else ""}{layout.names[number]} joined with the new anchor '
                                          f'({delta[1]}, {distance} patterns apart)', True)
        if accepted:
            redrives.update(accepted)
            forced_values, differing, missing, absent = endpoints_with(redrives, forced_values)
    if missing:
        raise EcoError(f'{len(missing)} endpoints of the layout are not in the new netlist, such as {missing[:5]}')
    absent = sorted(set(absent) - set(design.new_registers))
    if absent:
        raise EcoError(f'{len(absent)} endpoints of the new netlist are not in the layout, such as {absent[:5]}')
    differences = differences_of(design, new_values, forced_values, differing, masks)
    values = (old_values, new_values, layout_values, forced_values)
    return values, gate_map, report, redrives, differing, differences


def compute_patch(design, patterns):
    arguments = design.arguments
    library, old, new, layout = design.library, design.old, design.new, design.layout
    values, gate_map, report, redrives, differing, _ = detect(design, patterns)
    old_values, new_values, layout_values, forced_values = values
    log(f'simulated {patterns.width * 64} patterns')
    log(f'anchors: {len(design.old_anchors)}, matched {sum(1 for entry in report if entry[1] != "no match")}, '
        f're-driven {len(redrives)}')
    log(f'endpoints differing after the anchors: {len(differing)}')

    patch = Patch(arguments, library, new, layout)
    patch.new_values = new_values
    patch.new_informative = design.informative(new_values)
    patch.gate_map = gate_map
    patch.anchor_report = report
    protected = design.protected
    preference = design.preference
    usable = design.usable

    # re-drive or rewire each differing pin
    pin_target = {}
    for key, entries in differing.items():
        for number, instance, pin in entries:
            pin_target[(instance, pin)] = key
    roots = {}
    rewired = []
    for key, entries in differing.items():
        for number, instance, pin in entries:
            root = None
            current = number
            while True:
                source = layout.driver.get(current)
                if source is None or source[0] != 'gate' or source[2] is None or source[2] in protected:
                    break
                nets, pins = buffer_tree(layout, current)
                if not all(pin_target.get(load) == key for load in pins):
                    break
                root = current
                cell = library[layout.netlist.instances[source[2]][0]]
                if not is_buffer(cell):
                    break
                current = layout.index[layout.netlist.instances[source[2]][1][cell.inputs[0]]]
            if root is None:
                rewired.append((key, instance, pin))
            else:
                roots[root] = key
    followed = set()
    for root in roots:
        followed.update(buffer_tree(layout, root)[0])

    # new registers
    layout_clocks = {}
    for key, instance in new.registers.items():
        if key in layout.registers:
            layout_clocks[layout.registers[key]] = new.clock_path(instance)
    patch.new_register_outputs = {}
    for key in design.new_registers:
        instance = new.registers[key]
        master, pins = new.netlist.instances[instance]
        # the neighbour shares the clock and the longest name prefix, and preferably reads and feeds the register
        support = new.support(new.endpoints[key][0][0])
        outputs = [new.index[pins[pin]] for pin in library[master].outputs if pin in pins]
        readers = endpoint_keys(new, new.fanout_nets(outputs), {})
        related = [{layout.registers[other] for other in group if other in layout.registers}
                   for group in (support & readers, support)]
        patch.edits.append(('register', instance, master,
                            neighbour(instance, new.clock_path(instance), layout_clocks, related)))
        for pin in library[master].outputs:
            if pin in pins:
                output = patch.net()
                patch.edits.append(('connect', instance, pin, output))
                patch.new_register_outputs[pins[pin]] = output

    # anchor cones, clear of the anchors' fanout
    anchor_fanout = layout.fanout_nets(list(redrives))
    anchor_usable = usable.copy()
    anchor_usable[list(anchor_fanout | followed)] = False
    anchor_index = SignatureIndex(layout_values, anchor_usable, preference, arguments.minimum)

    # the old function of a re-driven anchor stays usable on a new net where its inputs are clear
    old_rows = [number for number in sorted(redrives) if redrives[number][2] is None
                and not any(net in anchor_fanout for net in layout.gates[layout.driver[number][1]][2])]
    old_index = SignatureIndex(layout_values[old_rows], np.ones(len(old_rows), dtype=bool),
                               np.zeros(len(old_rows)), arguments.minimum)
    anchor_context = Context(anchor_index, layout.names, old_index=old_index,
                             old_names=[layout.names[number] for number in old_rows], patch=patch)
    for number, (name, inverted, delta) in sorted(redrives.items()):
        if delta is None:
            patch.redrive(layout.names[number], design.new_anchors[name], anchor_context, inverted)
        else:
            patch.add_term(layout.names[number], delta, anchor_context, inverted)

    # endpoint cones on the patched values
    endpoint_usable = usable.copy()
    endpoint_usable[list(followed)] = False
    endpoint_index = SignatureIndex(forced_values, endpoint_usable, preference, arguments.minimum)
    endpoint_context = Context(endpoint_index, layout.names, memo=anchor_context.memo, patch=patch)
    for root, key in sorted(roots.items()):
        patch.redrive(layout.names[root], new.endpoints[key][0][0], endpoint_context)
    for key, instance, pin in rewired:
        net = patch.realize(new.endpoints[key][0][0], endpoint_context)
        if instance is None:
            source = layout.driver[layout.index[pin]]
            cell = library[layout.netlist.instances[source[2]][0]] if source[0] == 'gate' and source[2] else None
            if cell is None or not is_buffer(cell):
                raise EcoError(f'output port {pin} has no port buffer to rewire')
            instance, pin = source[2], cell.inputs[0]
        patch.edits.append(('disconnect', instance, pin))
        patch.edits.append(('connect', instance, pin, net))
    for key in design.new_registers:
        instance = new.registers[key]
        net = patch.realize(new.endpoints[key][0][0], endpoint_context)
        patch.edits.append(('connect', instance, 'D', net))

    # dead gates
    patched = apply_edits(layout.netlist, patch.edits)
    new_cells = {edit[1] for edit in patch.edits if edit[0] in ('cell', 'register')}
    dead_before = set(sweep(layout.netlist, library, protected))
    removed = sweep(patched, library, protected | new_cells | dead_before)
    patch.edits.extend(('remove', instance) for instance in removed)
    log(f'{len(new_cells)} cells added, {len(removed)} removed')

    patch.summary = {'anchors': len(design.old_anchors), 'redrives': redrives, 'differing': differing,
                     'roots': roots, 'rewired': rewired, 'new_registers': design.new_registers, 'removed': removed}
    return patch


def miswire(patch, design):
    layout = design.layout
    values = layout.simulate(Patterns(design.keys, 16, 99))
    for position, edit in enumerate(patch.edits):
        if edit[0] == 'connect' and edit[3] in patch.boundary and edit[1].startswith(patch.prefix):
            number = layout.index[edit[3]]
            wrong = next(layout.names[other] for other in range(number + 1, len(layout.names))
                         if other in layout.driver and layout.driver[other][0] == 'gate'
                         and design.informative(values[other])
                         and not np.array_equal(values[other], values[number]))
            patch.edits[position] = ('connect', edit[1], edit[2], wrong)
            print(f'miswired: {edit[1]}/{edit[2]} moved from {edit[3]} to {wrong}')
            return
    raise EcoError('no boundary connection to miswire')


def verify(design, patch, seed):
    new = design.new
    patched = apply_edits(design.layout.netlist, patch.edits)
    model = Model(patched, design.library, design.hold)
    patterns = Patterns(design.keys, design.arguments.words, seed)

    # fresh patterns, with the changed behaviour of the released layout swept as in the match
    add_witnesses(design, patterns, search_witnesses(design, seed * 3000), seed * 4000)
    new_values = new.simulate(patterns)
    layout_values = design.layout.simulate(patterns)
    masks = care_masks(new, new_values)
    differing = compare_endpoints(new, new_values, design.layout, layout_values, patch.gate_map, design.skip, masks)[0]
    excite(design, patterns, differences_of(design, new_values, layout_values, differing, masks), set(), seed * 7)
    del layout_values
    new_values = new.simulate(patterns)
    values = model.simulate(patterns)
    masks = care_masks(new, new_values)
    differing, missing, absent = compare_endpoints(new, new_values, model, values, patch.gate_map, design.skip, masks)
    failures = []
    counterexamples = []
    for key, entries in sorted(differing.items()):
        mask = masks.get(key)
        for number, instance, pin in entries:
            failures.append(f'{endpoint_kind(key)} {instance or ""}/{pin} ({key[2:]})')
            difference = values[number] ^ new_values[new.endpoints[key][0][0]]
            if mask is not None:
                difference &= mask
            counterexamples.append((patterns, key, difference))
    failures.extend(f'endpoint of the patched layout missing in the new netlist: {key}' for key in missing)
    failures.extend(f'endpoint of the new netlist missing in the patched layout: {key}' for key in absent)
    log(f'checked {len(model.endpoints)} endpoints on {patterns.width * 64} fresh patterns (seed {seed})')
    patch.summary['check_patterns'] = patterns.width * 64
    return failures, counterexamples


def patched_netlist(design, patch):
    patched = apply_edits(design.layout.netlist, patch.edits)
    # a new register takes the clock of the neighbour that the layout stage places it beside
    for edit in patch.edits:
        if edit[0] == 'register':
            patched.instances[edit[1]][1]['CLK'] = patched.instances[edit[3]][1]['CLK']
    return patched


class Term:
    """a Boolean function over named nets, written as an SMT-LIB term by a cell's compiled function"""

    def __init__(self, text):
        self.text = text

    @staticmethod
    def of(other):
        return other.text if isinstance(other, Term) else ('true' if int(other) else 'false')

    def __and__(self, other):
        return Term(f'(and {self.text} {Term.of(other)})')

    def __or__(self, other):
        return Term(f'(or {self.text} {Term.of(other)})')

    def __xor__(self, other):
        return Term(f'(xor {self.text} {Term.of(other)})')

    def __invert__(self):
        return Term(f'(not {self.text})')

    __rand__, __ror__, __rxor__ = __and__, __or__, __xor__


def smt_cone(model, prefix, root, lines, variables):
    order = []
    seen = set()
    stack = [(root, False)]
    while stack:
        number, done = stack.pop()
        if done:
            order.append(number)
            continue
        if number in seen:
            continue
        seen.add(number)
        stack.append((number, True))
        source = model.driver.get(number)
        if source and source[0] == 'gate' and number not in model.variable_of:
            stack.extend((argument, False) for argument in model.gates[source[1]][2])
    inverts = {number: inverted for number, _, inverted in model.variables}
    for number in order:
        name = f'{prefix}{number}'
        source = model.driver.get(number)
        if number in model.variable_of:
            variable = f'|v:{model.variable_of[number]}|'
            variables.add(variable)
            term = f'(not {variable})' if inverts[number] else variable
        elif source[0] in ('constant', 'held'):
            term = 'true' if source[1] else 'false'
        elif source[0] == 'gate':
            instance, master, inputs, _ = model.gates[source[1]]
            if master == 'assign':
                term = f'{prefix}{inputs[0]}'
            else:
                function = model.library[master].functions[source[3]]
                term = function([Term(f'{prefix}{argument}') for argument in inputs]).text
        else:
            raise EcoError(f'net {model.names[number]} has no function for the solver ({source[0]})')
        lines.append(f'(define-fun {name} () Bool {term})')
    return f'{prefix}{root}'


def next_state(model, prefix, key, lines, variables):
    data = smt_cone(model, prefix, model.endpoints[key][0][0], lines, variables)
    if not key.startswith('r:'):
        return data
    enables = []
    for gate in model.clock_path(model.registers[key])[1]:
        enables.append(smt_cone(model, prefix, model.index[model.clock_gates[gate]['ENA']], lines, variables))
    if not enables:
        return data
    variable = f'|v:{key}|'
    variables.add(variable)
    enabled = enables[0] if len(enables) == 1 else f'(and {" ".join(enables)})'
    return f'(ite {enabled} {data} {variable})'


def solve_point(design, model, point, path, seconds=600):
    """a whole case where the patched netlist and the new one differ at the point (a register's next state with
    its clock gates' enables, or an output or macro pin); the values of the variables by key"""
    new = design.new
    key = next((candidate for candidate in (f'r:{base_name(point)}', f'p:{point}', f'm:{point}')
                if candidate in new.endpoints and candidate in model.endpoints), None)
    if key is None:
        raise EcoError(f'the point {point} that the proof reports is no endpoint of both netlists')
    lines = []
    variables = set()
    golden = next_state(new, 'g', key, lines, variables)
    candidate = next_state(model, 'c', key, lines, variables)
    text = ['(set-logic QF_UF)'] + [f'(declare-const {variable} Bool)' for variable in sorted(variables)] + lines
    text += [f'(assert (distinct {golden} {candidate}))', '(check-sat)', '(get-model)']
    with open(path, 'w') as handle:
        handle.write('\n'.join(text) + '\n')
    result = subprocess.run(['z3', f'-T:{seconds}', path], capture_output=True, text=True)
    answer = result.stdout.split('\n', 1)[0].strip()
    if answer != 'sat':
        raise EcoError(f'the solver finds no case for {point} ({answer or result.stderr.strip()[:200]})')
    values = {match.group(1): match.group(2) == 'true' for match in
              re.finditer(r'\(define-fun \|v:([^|]*)\| \(\) Bool\s+(true|false)\)', result.stdout)}
    if not values:
        raise EcoError(f'the solver gives no values for {point}')
    return values


def prove(design, patch, round_number):
    """runs the proof command on the patched netlist against the new one; None when they are proved equal, else
    the points that differ and patterns around the case that the proof gives"""
    arguments = design.arguments
    folder = os.path.realpath(os.path.join(arguments.proof_dir, f'round_{round_number}'))
    os.makedirs(os.path.join(folder, 'in'), exist_ok=True)
    patched = patched_netlist(design, patch)
    write_netlist(os.path.join(folder, 'in', 'net.v'), patched, design.library, design.skip)
    write_netlist(os.path.join(folder, 'in', 'ref.v'), design.new.netlist, design.library, design.skip)
    command = shlex.split(arguments.prove) + [folder] + arguments.libraries
    code = subprocess.run(command).returncode
    try:
        with open(os.path.join(folder, 'result.txt')) as handle:
            lines = handle.read().splitlines()
    except OSError:
        lines = []
    verdict = lines[0] if lines else 'no result'
    if code == 0 and verdict == 'equal':
        log(f'round {round_number}: the proof finds the patched netlist equal to the new one')
        return None
    if code != 1 or verdict != 'differ':
        raise EcoError(f'the proof gave no answer (exit {code}): {" / ".join(lines[:3]) or verdict}')

    # the proof reports its first difference without every value that shows it, so an SMT solver gives a whole
    # case for that point from both netlists' functions; the rest of the variables are drawn at random
    points = [line.split(None, 1)[1] for line in lines if line.startswith('point ')]
    if not points:
        raise EcoError('the proof reports a difference without its point')
    model = Model(patched, design.library, design.hold)
    values_of = solve_point(design, model, points[0], os.path.join(folder, 'case.smt2'))
    log(f'round {round_number}: the solver gives a case for {points[0]} over {len(values_of)} variables')
    base = Patterns(design.keys, 1, arguments.seed * 5000 + round_number)
    columns = []
    for position in range(64):
        column = pattern_column(base, position)
        for key, value in values_of.items():
            if key in base.row:
                column[base.row[key]] = value
        columns.append(column)
    trial = columns_to_patterns(design.keys, columns)
    new_values = design.new.simulate(trial)
    values = model.simulate(trial)
    masks = care_masks(design.new, new_values)
    differing = compare_endpoints(design.new, new_values, model, values, patch.gate_map, design.skip, masks)[0]
    if not differing:
        raise EcoError(f'the case that the proof gives for {points[:1]} shows no difference in simulation')
    found = None
    for number, (key, entries) in enumerate(sorted(differing.items())):
        difference = np.zeros(trial.width, dtype=np.uint64)
        for net, instance, pin in entries:
            difference |= values[net] ^ new_values[design.new.endpoints[key][0][0]]
        support = design.new.support(design.new.endpoints[key][0][0])
        more = witness_patterns(trial, difference, support, arguments.seed * 6000 + 100 * round_number + number)
        if more is None:
            continue
        if found is None:
            found = more
        else:
            found.extend(more, slice(None))
    if found is None:
        raise EcoError(f'no patterns around the case for {points[0]}')
    log(f'round {round_number}: the case shows {len(differing)} endpoints that differ in simulation, '
        f'{found.width * 64} patterns added around it')
    return points, found


def write_report(arguments, patch, failures):
    summary = patch.summary
    layout = patch.layout
    added = Counter(edit[2] for edit in patch.edits if edit[0] in ('cell', 'register'))
    removed_masters = Counter(layout.netlist.instances[instance][0] for instance in summary['removed'])
    kinds = Counter(endpoint_kind(key) for key in summary['differing'])
    lines = ['anchors']
    for name, match, changed in patch.anchor_report:
        lines.append(f'  {name}: {match}, {"changed" if changed else "unchanged"}')
    lines.append(f'  {summary["anchors"]} anchors, {len(summary["redrives"])} re-driven')
    lines.append('endpoints changed after the anchors')
    for kind, count in sorted(kinds.items()):
        lines.append(f'  {kind}: {count}')
    for name, count in sorted(Counter(name_class(key[2:]) for key in summary['differing']).items()):
        lines.append(f'    {name}: {count}')
    lines.append(f'  driver nets re-driven: {len(summary["roots"])}, pins rewired: {len(summary["rewired"])}, '
                 f'new registers: {len(summary["new_registers"])}')
    lines.append(f'cells added: {sum(added.values())}')
    for master, count in sorted(added.items()):
        lines.append(f'  {master}: {count}')
    lines.append(f'cells removed: {len(summary["removed"])}')
    for master, count in sorted(removed_masters.items()):
        lines.append(f'  {master}: {count}')
    lines.append(f'nets created: {sum(1 for edit in patch.edits if edit[0] == "net")}')
    lines.append(f'layout nets used as inputs of new cells: {len(patch.boundary)}')
    lines.append(f'old functions kept on new nets: {len(patch.old_nets)}')
    lines.append(f'nets copied without an informative signature: {len(patch.uninformative_copies)}')
    for name in patch.uninformative_copies[:20]:
        lines.append(f'  {name}')
    seed, count = summary['check'], summary['check_patterns']
    lines.append(f'patterns: {summary["patterns"]} for the match, round {summary["rounds"]}')
    proof = summary.get('proof')
    # the proof runs only once simulation passes
    lines.append(f'verification on {count} fresh patterns (seed {seed}): '
                 f'{"FAIL at " + str(len(failures)) + " endpoints" if failures and proof is None else "pass"}')
    lines.append(f'proof of the patched netlist against the new one: '
                 f'{"not run" if proof is None else "equal" if proof == "equal" else "FAIL at " + str(len(failures)) + " points"}')
    with open(arguments.report, 'w') as handle:
        handle.write('\n'.join(lines) + '\n')


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--old', required=True)
    parser.add_argument('--new', required=True)
    parser.add_argument('--layout', required=True)
    parser.add_argument('--anchors', required=True)
    parser.add_argument('--edits', required=True)
    parser.add_argument('--report', required=True)
    parser.add_argument('--prefix', default='eco_')
    parser.add_argument('--hold', action='append', default=[])
    parser.add_argument('--skip-port', action='append', default=[])
    parser.add_argument('--words', type=int, default=128)
    parser.add_argument('--minimum', type=int, default=16)
    parser.add_argument('--seed', type=int, default=1)
    parser.add_argument('--rounds', type=int, default=6)
    parser.add_argument('--miswire', action='store_true')
    parser.add_argument('--patched', help='write the patched netlist here, for the equivalence proof')
    parser.add_argument('--reference', help='write the new netlist here without the skipped ports, as its reference')
    parser.add_argument('--near', action='store_true', help='join changed anchors to near nets (not proved)')
    parser.add_argument('--prove', help='command that proves the patched netlist; gets a folder and the libraries')
    parser.add_argument('--proof-dir', default='.', help='where the proof runs go')
    parser.add_argument('libraries', nargs='+')
    arguments = parser.parse_args()
    try:
        return run(arguments)
    except EcoError as error:
        print(f'error: {error}', flush=True)
        return 1


started = time.time()

if __name__ == '__main__':
    sys.setrecursionlimit(100000)
    sys.exit(main())
