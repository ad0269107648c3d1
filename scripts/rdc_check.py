#!/usr/bin/env python3
# ==============================================================================
# rdc_check.py  Reset-domain crossings of a gate netlist
# ==============================================================================
"""Judge every path from one clock domain's registers and raw reset to a
register of another clock, on a flat gate netlist in functional mode.

A register may be cleared only by its own domain's reset. A path into
another clock must end at the first stage of a two-flop synchronizer, or
be held data: no asynchronously asserted reset clears its source, and the
endpoint holds its value until a synchronized flag of its own clock enables
the capture. The static inputs are constants and the scan pins are ignored,
so scan mode is not judged. Input ports other than the raw resets, the
order and timing of enables, metastability and pulse widths are not judged.
The exit status is 1 where a path breaks the rule and 2 where the input
cannot be read or judged.

Usage:
  rdc_check.py NETLIST --liberty LIB [--liberty LIB ...]
               --domain CLOCK:RESET [--domain CLOCK:RESET ...]
               [--static PORT=VALUE ...]
"""

import argparse
import itertools
import re
import sys


class InputError(Exception):
    pass


def fail(message):
    print(f'rdc_check: {message}', file=sys.stderr)
    sys.exit(2)


# ==============================================================================
# Liberty
# ==============================================================================

LIBERTY_TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[{}();,:]|(?:[^\s{}();,:"\[]|\[[^\]]*\])+')


class Group:
    def __init__(self, kind, arguments):
        self.kind = kind
        self.arguments = arguments
        self.attributes = {}
        self.groups = []

    def name(self):
        return self.arguments[0] if self.arguments else ''

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]

    def walk(self):
        yield self
        for group in self.groups:
            yield from group.walk()


def unquote(text):
    return text[1:-1] if text.startswith('"') else text


def parse_liberty(path):
    try:
        text = open(path).read()
    except OSError as error:
        raise InputError(f'cannot read {path}: {error.strerror}')
    text = re.sub(r'/\*.*?\*/', ' ', text, flags=re.S)
    text = text.replace('\\\n', ' ')
    tokens = LIBERTY_TOKEN.findall(text)
    root = Group('root', [])
    stack = [root]
    position = 0
    while position < len(tokens):
        token = tokens[position]
        if token == '}':
            stack.pop()
            if not stack:
                raise InputError(f'{path}: unbalanced braces')
            position += 1
            continue
        if token == ';':
            position += 1
            continue
        following = tokens[position + 1] if position + 1 < len(tokens) else ''

        # Simple attribute
        if following == ':':
            end = position + 2
            while end < len(tokens) and tokens[end] not in (';', '}') and \
                    not (end + 1 < len(tokens) and tokens[end + 1] in (':', '(')):
                end += 1
            stack[-1].attributes[token] = unquote(' '.join(tokens[position + 2:end]))
            position = end
            continue

        # Group or complex attribute
        if following == '(':
            end = tokens.index(')', position + 2)
            arguments = [unquote(item) for item in tokens[position + 2:end] if item != ',']
            if end + 1 < len(tokens) and tokens[end + 1] == '{':
                group = Group(token, arguments)
                stack[-1].groups.append(group)
                stack.append(group)
                position = end + 2
            else:
                stack[-1].attributes.setdefault(token, arguments)
                position = end + 1
            continue
        raise InputError(f'{path}: cannot read Liberty near "{" ".join(tokens[position:position + 6])}"')
    if len(stack) != 1:
        raise InputError(f'{path}: unbalanced braces')
    return root


# ==============================================================================
# Boolean functions
# ==============================================================================

FUNCTION_TOKEN = re.compile(r"\s*([A-Za-z_][A-Za-z0-9_\[\]]*|[01]|[!'*&+|^()])")


def compile_function(text):
    """Return (variables, evaluate) for a Liberty function string."""
    tokens = []
    position = 0
    text = text.strip()
    while position < len(text):
        match = FUNCTION_TOKEN.match(text, position)
        if not match:
            raise InputError(f'cannot read function "{text}"')
        tokens.append(match.group(1))
        position = match.end()
        while position < len(text) and text[position].isspace():
            position += 1
    variables = []
    index = [0]

    def peek():
        return tokens[index[0]] if index[0] < len(tokens) else None

    def take():
        index[0] += 1
        return tokens[index[0] - 1]

    def starts_operand(token):
        return token is not None and (token in ('!', '(') or re.match(r'[A-Za-z_01]', token))

    def parse_or():
        terms = [parse_xor()]
        while peek() in ('+', '|'):
            take()
            terms.append(parse_xor())
        return terms[0] if len(terms) == 1 else '(' + ' | '.join(terms) + ')'

    def parse_xor():
        terms = [parse_and()]
        while peek() == '^':
            take()
            terms.append(parse_and())
        return terms[0] if len(terms) == 1 else '(' + ' ^ '.join(terms) + ')'

    def parse_and():
        terms = [parse_unary()]
        while peek() in ('*', '&') or starts_operand(peek()):
            if peek() in ('*', '&'):
                take()
            terms.append(parse_unary())
        return terms[0] if len(terms) == 1 else '(' + ' & '.join(terms) + ')'

    def parse_unary():
        token = take() if peek() is not None else None
        if token == '!':
            term = '(1 ^ ' + parse_unary() + ')'
        elif token == '(':
            term = parse_or()
            if peek() != ')':
                raise InputError(f'cannot read function "{text}"')
            take()
        elif token in ('0', '1'):
            term = token
        elif token is not None and re.match(r'[A-Za-z_]', token):
            if token not in variables:
                variables.append(token)
            term = f'value[{token!r}]'
        else:
            raise InputError(f'cannot read function "{text}"')
        while peek() == "'":
            take()
            term = '(1 ^ ' + term + ')'
        return term

    body = parse_or()
    if index[0] != len(tokens):
        raise InputError(f'cannot read function "{text}"')
    return variables, eval('lambda value: ' + body)


def analyse(function, constants):
    """Dependencies of a function once some variables are constants.

    Returns (constant, dependencies, sense): constant is 0 or 1 when the
    function no longer depends on any variable, sense is 'buffer' or
    'inverter' when it depends on exactly one.
    """
    variables, evaluate = function
    free = [name for name in variables if name not in constants]
    if len(free) > 12:
        raise InputError('function with too many inputs')
    table = {}
    for bits in itertools.product((0, 1), repeat=len(free)):
        value = dict(constants)
        value.update(zip(free, bits))
        table[bits] = evaluate(value) & 1
    outputs = set(table.values())
    if len(outputs) == 1:
        return outputs.pop(), [], None
    dependencies = []
    for position, name in enumerate(free):
        for bits, result in table.items():
            flipped = bits[:position] + (1 - bits[position],) + bits[position + 1:]
            if table[flipped] != result:
                dependencies.append(name)
                break
    sense = None
    if len(dependencies) == 1:
        position = free.index(dependencies[0])
        if all(result == bits[position] for bits, result in table.items()):
            sense = 'buffer'
        elif all(result != bits[position] for bits, result in table.items()):
            sense = 'inverter'
    return None, dependencies, sense


# ==============================================================================
# Cell models
# ==============================================================================

class Cell:
    """kind: logic, flop, latch, gate (clock gate), macro or passive."""

    def __init__(self, name):
        self.name = name
        self.kind = 'logic'
        self.direction = {}
        self.bus_bits = {}
        self.functions = {}
        self.scan_pins = set()
        self.clock_pin = None
        self.next_state = None
        self.resets = []
        self.data_pins = []
        self.gate_output = None
        self.related_clock = {}
        self.clock_pins = []


def bus_range(library, group):
    type_name = group.attributes.get('bus_type')
    for candidate in library.children('type'):
        if candidate.name() == type_name:
            first = int(candidate.attributes['bit_from'])
            last = int(candidate.attributes['bit_to'])
            step = -1 if first > last else 1
            return list(range(first, last + step, step))
    raise InputError(f'bus type {type_name} not found')


def related_clocks(group, clocks):
    found = set()
    for timing in group.walk():
        if timing.kind != 'timing':
            continue
        if timing.attributes.get('timing_type', '').strip('"') in ('min_pulse_width', 'minimum_period'):
            continue
        for name in timing.attributes.get('related_pin', '').split():
            if name in clocks:
                found.add(name)
    return found


def read_cell(library, group):
    cell = Cell(group.name())
    pins = []
    for pin in group.children('pin'):
        pins.append((pin.name(), pin, [pin.name()]))
    for bus in group.children('bus'):
        bits = [f'{bus.name()}[{bit}]' for bit in bus_range(library, bus)]
        cell.bus_bits[bus.name()] = bits
        pins.append((bus.name(), bus, bits))
    clocks = {name for name, pin, _ in pins if pin.attributes.get('clock', '').strip('"') == 'true'}

    for name, pin, bits in pins:
        direction = pin.attributes.get('direction', '').strip('"')
        for bit in bits:
            cell.direction[bit] = direction
        if pin.attributes.get('nextstate_type') in ('scan_enable', 'scan_in') or \
                'clock_gate_test_pin' in pin.attributes:
            cell.scan_pins.add(name)
        if 'function' in pin.attributes and direction == 'output':
            cell.functions[name] = compile_function(pin.attributes['function'])
        if 'three_state' in pin.attributes:
            direction = 'three_state'
            cell.direction[bits[0]] = direction

    flops = group.children('ff')
    latches = group.children('latch')
    if flops or latches:
        storage = (flops or latches)[0]
        cell.kind = 'flop' if flops else 'latch'
        clock = storage.attributes['clocked_on' if flops else 'enable']
        clock_variables, _ = compile_function(clock)
        if len(clock_variables) != 1:
            raise InputError(f'{cell.name}: clock "{clock}" is not a single pin')
        cell.clock_pin = clock_variables[0]
        cell.next_state = compile_function(storage.attributes['next_state' if flops else 'data_in'])
        for attribute in ('clear', 'preset'):
            if attribute in storage.attributes:
                function = compile_function(storage.attributes[attribute])
                for variable in function[0]:
                    cell.resets.append((variable, function))
        state = set(storage.arguments)
        for name, function in cell.functions.items():
            if not set(function[0]) <= state:
                raise InputError(f'{cell.name}: output {name} is not the stored state')
    elif 'clock_gating_integrated_cell' in group.attributes:
        cell.kind = 'gate'
        for name, pin, _ in pins:
            if 'clock_gate_clock_pin' in pin.attributes:
                cell.clock_pin = name
            elif 'clock_gate_enable_pin' in pin.attributes:
                cell.data_pins.append(name)
            elif 'clock_gate_out_pin' in pin.attributes:
                cell.gate_output = name
        if not (cell.clock_pin and cell.data_pins and cell.gate_output):
            raise InputError(f'{cell.name}: clock gate pins not found')
        cell.functions = {}
    elif group.children('memory') or clocks:
        cell.kind = 'macro'
        cell.clock_pins = sorted(clocks)
        for name, pin, bits in pins:
            related = related_clocks(pin, clocks) if name not in clocks else set()
            for bit in bits:
                cell.related_clock[bit] = related
    else:
        outputs = [bit for bit, direction in cell.direction.items() if direction == 'output']
        if not outputs:
            cell.kind = 'passive'
        for name in outputs:
            if name not in cell.functions:
                raise InputError(f'{cell.name}: output {name} has no function')
    if any(direction not in ('input', 'output', 'internal') for direction in cell.direction.values()):
        cell.kind = 'unsupported'
    return cell


def read_cells(paths):
    cells = {}
    for path in paths:
        library = parse_liberty(path)
        for top in library.children('library'):
            for group in top.children('cell'):
                # A cell that cannot be read fails the run only where it is placed
                try:
                    cells[group.name()] = read_cell(top, group)
                except (InputError, KeyError, ValueError) as error:
                    cells[group.name()] = f'{path}: cell {group.name()}: {error}'
    if not cells:
        raise InputError('no cells read from the Liberty files')
    return cells


# ==============================================================================
# Netlist
# ==============================================================================

NETLIST_TOKEN = re.compile(
    r"(\\\S+)|(//[^\n]*|/\*.*?\*/|\(\*.*?\*\))|(\d*'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_?]+)|"
    r"([A-Za-z_][A-Za-z0-9_$]*)|(\d+)|([(){}\[\]:;,.#=])|(\S)", re.S)


class Netlist:
    def __init__(self):
        self.ports = {}
        self.vectors = {}
        self.instances = []
        self.assigns = []


def tokenize_netlist(path):
    try:
        text = open(path).read()
    except OSError as error:
        raise InputError(f'cannot read {path}: {error.strerror}')
    tokens = []
    line = 1
    position = 0
    for match in NETLIST_TOKEN.finditer(text):
        line += text.count('\n', position, match.start())
        position = match.start()
        escaped, comment, literal, word, number, mark, other = match.groups()
        if comment:
            continue
        if other:
            raise InputError(f'{path}:{line}: unexpected character "{other}"')
        if escaped:
            tokens.append(('name', escaped[1:], line))
        elif literal:
            tokens.append(('literal', literal, line))
        elif word:
            tokens.append(('name', word, line))
        elif number:
            tokens.append(('number', number, line))
        else:
            tokens.append(('mark', mark, line))
    return tokens


class Reader:
    def __init__(self, path, tokens):
        self.path = path
        self.tokens = tokens
        self.position = 0

    def peek(self, offset=0):
        if self.position + offset < len(self.tokens):
            return self.tokens[self.position + offset]
        return ('end', '', self.tokens[-1][2] if self.tokens else 0)

    def take(self, value=None):
        token = self.peek()
        if token[0] == 'end' or (value is not None and token[1] != value):
            self.error(f'expected "{value}"' if value else 'unexpected end')
        self.position += 1
        return token

    def error(self, message):
        token = self.peek()
        raise InputError(f'{self.path}:{token[2]}: {message} at "{token[1]}"')


def read_range(reader):
    reader.take('[')
    first = int(reader.take()[1])
    reader.take(':')
    last = int(reader.take()[1])
    reader.take(']')
    step = -1 if first > last else 1
    return list(range(first, last + step, step))


def literal_bits(reader, text):
    match = re.fullmatch(r"(\d*)'[sS]?([bBhHdDoO])([0-9a-fA-F_]+)", text)
    if not match:
        reader.error('literal with x or z bits')
    width = int(match.group(1)) if match.group(1) else 32
    value = int(match.group(3).replace('_', ''), {'b': 2, 'h': 16, 'd': 10, 'o': 8}[match.group(2).lower()])
    return ["1'b1" if (value >> bit) & 1 else "1'b0" for bit in range(width - 1, -1, -1)]


def read_expression(reader, netlist):
    """Bits of a connection, most significant first."""
    kind, value, _ = reader.peek()
    if value == '{':
        reader.take()
        if reader.peek()[0] == 'number' and reader.peek(1)[1] == '{':
            count = int(reader.take()[1])
            inner = read_expression(reader, netlist)
            reader.take('}')
            return inner * count
        bits = read_expression(reader, netlist)
        while reader.peek()[1] == ',':
            reader.take()
            bits += read_expression(reader, netlist)
        reader.take('}')
        return bits
    if kind == 'literal':
        reader.take()
        return literal_bits(reader, value)
    if kind == 'number':
        reader.take()
        return literal_bits(reader, "32'd" + value)
    if kind != 'name':
        reader.error('cannot read connection')
    reader.take()
    if reader.peek()[1] == '[' and reader.peek(2)[1] == ']':
        reader.take()
        bit = reader.take()[1]
        reader.take(']')
        return [f'{value}[{bit}]']
    if reader.peek()[1] == '[':
        return [f'{value}[{bit}]' for bit in read_range(reader)]
    if value in netlist.vectors:
        return [f'{value}[{bit}]' for bit in netlist.vectors[value]]
    return [value]


def read_netlist(path):
    reader = Reader(path, tokenize_netlist(path))
    netlist = Netlist()
    modules = 0
    while reader.peek()[0] != 'end':
        reader.take('module')
        modules += 1
        if modules > 1:
            reader.error('more than one module (the netlist must be flat)')
        netlist.name = reader.take()[1]
        header = []
        if reader.peek()[1] == '(':
            reader.take()
            while reader.peek()[1] != ')':
                kind, value, _ = reader.take()
                if value in ('input', 'output', 'inout'):
                    direction = value
                    bits = read_range(reader) if reader.peek()[1] == '[' else None
                    name = reader.take()[1]
                    declare(netlist, direction, name, bits)
                elif kind == 'name':
                    header.append(value)
                elif value != ',':
                    reader.error('cannot read port list')
            reader.take(')')
        reader.take(';')
        read_body(reader, netlist)
    if modules == 0:
        raise InputError(f'{path}: no module')
    return netlist


def declare(netlist, direction, name, bits):
    if bits is not None:
        netlist.vectors[name] = bits
    if direction in ('input', 'output', 'inout'):
        for bit in ([f'{name}[{bit}]' for bit in bits] if bits is not None else [name]):
            netlist.ports[bit] = direction


def read_body(reader, netlist):
    while True:
        kind, value, _ = reader.peek()
        if value == 'endmodule':
            reader.take()
            return
        if value in ('input', 'output', 'inout', 'wire', 'supply0', 'supply1'):
            reader.take()
            if value in ('supply0', 'supply1'):
                reader.error('supply nets are not read')
            bits = read_range(reader) if reader.peek()[1] == '[' else None
            while True:
                declare(netlist, value, reader.take()[1], bits)
                if reader.peek()[1] != ',':
                    break
                reader.take()
            reader.take(';')
        elif value == 'assign':
            reader.take()
            left = read_expression(reader, netlist)
            reader.take('=')
            right = read_expression(reader, netlist)
            reader.take(';')
            if len(left) != len(right):
                reader.error('assignment of unequal widths')
            netlist.assigns.extend(zip(left, right))
        elif kind == 'name':
            cell = reader.take()[1]
            if reader.peek()[1] == '#':
                reader.error('parameters on a cell')
            name = reader.take()[1]
            reader.take('(')
            connections = {}
            while reader.peek()[1] != ')':
                reader.take('.')
                pin = reader.take()[1]
                reader.take('(')
                connections[pin] = [] if reader.peek()[1] == ')' else read_expression(reader, netlist)
                reader.take(')')
                if reader.peek()[1] == ',':
                    reader.take()
            reader.take(')')
            reader.take(';')
            netlist.instances.append((cell, name, connections))
        else:
            reader.error('cannot read statement')


# ==============================================================================
# Design graph
# ==============================================================================

class Register:
    def __init__(self, name, instance, clock_net):
        self.name = name
        self.instance = instance
        self.clock_net = clock_net
        self.data = []
        self.resets = []
        self.outputs = []
        self.domain = None


class Design:
    """Nets are strings. A driver is ('port', name) or ('cell', index, pin),
    and so is a load."""

    def __init__(self, netlist, cells, statics):
        self.netlist = netlist
        self.cells = cells
        self.names = []
        self.kinds = []
        self.pins = []
        self.driver = {}
        self.loads = {}
        self.constant = {"1'b0": 0, "1'b1": 1}
        self.alias = {}
        self.build(statics)

    def resolve(self, net):
        while net in self.alias:
            net = self.alias[net]
        return net

    def set_driver(self, net, driver):
        if net in self.driver:
            raise InputError(f'net {net} has more than one driver')
        self.driver[net] = driver

    def build(self, statics):
        for left, right in self.netlist.assigns:
            if self.resolve(right) == left:
                raise InputError(f'assignment loop on {left}')
            self.alias[left] = right
        for port, direction in self.netlist.ports.items():
            if direction == 'inout':
                raise InputError(f'inout port {port} is not judged')
            if direction == 'input':
                self.set_driver(port, ('port', port))
            else:
                self.loads.setdefault(self.resolve(port), []).append(('port', port))
        for port, value in statics.items():
            if self.netlist.ports.get(port) != 'input':
                raise InputError(f'static {port} is not an input port')
            self.constant[port] = value

        for index, (kind, name, connections) in enumerate(self.netlist.instances):
            cell = self.cells.get(kind)
            if cell is None:
                raise InputError(f'unknown cell {kind} ({name})')
            if isinstance(cell, str):
                raise InputError(cell)
            if cell.kind == 'unsupported':
                raise InputError(f'cell {kind} ({name}) has pins that are not judged')
            pins = {}
            for pin, bits in connections.items():
                names = cell.bus_bits.get(pin, [pin])
                if len(bits) == 0:
                    continue
                if len(names) != len(bits):
                    raise InputError(f'{name}: pin {pin} connects {len(bits)} bits to {len(names)}')
                for bit_pin, bit in zip(names, bits):
                    if bit_pin not in cell.direction:
                        raise InputError(f'{name}: cell {kind} has no pin {bit_pin}')
                    net = self.resolve(bit)
                    pins[bit_pin] = net
                    if cell.direction[bit_pin] == 'output':
                        if net in self.constant and net.startswith("1'b"):
                            raise InputError(f'{name}: output {bit_pin} drives a constant')
                        self.set_driver(net, ('cell', index, bit_pin))
                    else:
                        self.loads.setdefault(net, []).append(('cell', index, bit_pin))
            self.names.append(name)
            self.kinds.append(cell)
            self.pins.append(pins)

    # ==========================================================================
    # Constants
    # ==========================================================================

    def cell_constants(self, index):
        cell, pins = self.kinds[index], self.pins[index]
        return {pin: self.constant[net] for pin, net in pins.items()
                if net in self.constant and cell.direction[pin] == 'input'}

    def propagate_constants(self):
        self.logic_cache = {}
        queue = [index for index, cell in enumerate(self.kinds) if cell.kind == 'logic']
        while queue:
            index = queue.pop()
            for pin, net in self.pins[index].items():
                if self.kinds[index].direction[pin] != 'output' or net in self.constant:
                    continue
                constant, _, _ = self.logic(index, pin)
                if constant is not None:
                    self.constant[net] = constant
                    for load in self.loads.get(net, []):
                        if load[0] == 'cell' and self.kinds[load[1]].kind == 'logic':
                            queue.append(load[1])

    def logic(self, index, pin):
        """(constant, input pins that matter, sense) of a logic cell output."""
        cell = self.kinds[index]
        constants = self.cell_constants(index)
        key = (cell.name, pin, tuple(sorted(constants.items())))
        if key not in self.logic_cache:
            self.logic_cache[key] = analyse(cell.functions[pin], constants)
        return self.logic_cache[key]

    # ==========================================================================
    # Registers
    # ==========================================================================

    def input_net(self, index, pin):
        net = self.pins[index].get(pin)
        if net is None:
            raise InputError(f'{self.names[index]}: input {pin} is not connected')
        return net

    def build_registers(self):
        self.registers = []
        self.source_of = {}
        self.data_pin_owner = {}
        for index, cell in enumerate(self.kinds):
            name = self.names[index]
            if cell.kind in ('flop', 'latch'):
                register = Register(name, index, self.input_net(index, cell.clock_pin))
                constants = self.cell_constants(index)
                for pin in cell.scan_pins:
                    constants[pin] = 0
                _, dependencies, _ = analyse(cell.next_state, constants)
                register.data = [(pin, self.input_net(index, pin)) for pin in dependencies]
                for pin, function in cell.resets:
                    register.resets.append((pin, self.pins[index].get(pin), function))
                register.outputs = [net for pin, net in self.pins[index].items()
                                    if cell.direction[pin] == 'output']
                self.add_register(register)
            elif cell.kind == 'gate':
                register = Register(name, index, self.input_net(index, cell.clock_pin))
                register.data = [(pin, self.input_net(index, pin)) for pin in cell.data_pins]
                register.outputs = [self.pins[index][cell.gate_output]] if cell.gate_output in self.pins[index] else []
                self.add_register(register)
            elif cell.kind == 'macro':
                self.build_macro(index, cell)

    def build_macro(self, index, cell):
        """One register for each clock pin that is not tied off."""
        pins = self.pins[index]
        unrelated = [pin for pin in pins if cell.direction[pin] == 'input'
                     and pin not in cell.clock_pins and not cell.related_clock.get(pin)]
        active = []
        for clock in cell.clock_pins:
            net = pins.get(clock)
            if net is None or net in self.constant:
                continue
            register = Register(f'{self.names[index]}/{clock}', index, net)
            for pin, bit in pins.items():
                related = cell.related_clock.get(pin, set())
                if cell.direction[pin] == 'input' and (clock in related or pin in unrelated):
                    register.data.append((pin, bit))
                elif cell.direction[pin] == 'output' and clock in related:
                    register.outputs.append(bit)
            active.append(register)
        for pin, bit in pins.items():
            if cell.direction[pin] == 'output' and not any(bit in register.outputs for register in active):
                raise InputError(f'{self.names[index]}: output {pin} is related to no running clock')
        for register in active:
            self.add_register(register)

    def add_register(self, register):
        number = len(self.registers)
        self.registers.append(register)
        for net in register.outputs:
            self.source_of[net] = number
        for pin, net in register.data:
            self.data_pin_owner[(register.instance, pin)] = number

    # ==========================================================================
    # Tracing
    # ==========================================================================

    def trace_clock(self, net, domains):
        seen = set()
        while True:
            if net in self.constant:
                return None
            if net in seen:
                raise InputError(f'clock loop at {net}')
            seen.add(net)
            driver = self.driver.get(net)
            if driver is None:
                raise InputError(f'clock net {net} has no driver')
            if driver[0] == 'port':
                if driver[1] not in domains:
                    raise InputError(f'clock port {driver[1]} is not a listed clock')
                return driver[1]
            index, pin = driver[1], driver[2]
            cell = self.kinds[index]
            if cell.kind == 'gate' and pin == cell.gate_output:
                net = self.input_net(index, cell.clock_pin)
                continue
            if cell.kind != 'logic':
                raise InputError(f'clock net {net} is driven by register {self.names[index]}')
            _, dependencies, sense = self.logic(index, pin)
            if sense is None:
                raise InputError(f'clock net {net} passes logic cell {self.names[index]}')
            net = self.input_net(index, dependencies[0])

    def trace_path(self, net):
        """(source net, inverted) through buffers, inverters and constant
        selects, or None where logic joins two or more signals."""
        inverted = False
        seen = set()
        while True:
            if net in seen:
                raise InputError(f'combinational loop at {net}')
            seen.add(net)
            if net in self.source_of or net in self.constant:
                return net, inverted
            driver = self.driver.get(net)
            if driver is None:
                raise InputError(f'net {net} has no driver')
            if driver[0] == 'port':
                return net, inverted
            index, pin = driver[1], driver[2]
            if self.kinds[index].kind != 'logic':
                raise InputError(f'net {net} is driven by {self.names[index]}, which has no clock')
            _, dependencies, sense = self.logic(index, pin)
            if sense is None:
                return None
            inverted ^= sense == 'inverter'
            net = self.input_net(index, dependencies[0])

    def cone(self, start):
        """Sources (register numbers and input port names) in the fan-in of a net."""
        cache = self.cone_cache
        if start in cache:
            return cache[start]
        stack = [(start, False)]
        active = set()
        while stack:
            net, expanded = stack.pop()
            if net in cache:
                continue
            inputs = self.cone_inputs(net)
            if isinstance(inputs, frozenset):
                cache[net] = inputs
                continue
            if expanded:
                active.discard(net)
                sources = set()
                for item in inputs:
                    sources |= cache[item]
                cache[net] = frozenset(sources)
                continue
            if net in active:
                raise InputError(f'combinational loop at {net}')
            active.add(net)
            stack.append((net, True))
            stack.extend((item, False) for item in inputs if item not in cache)
        return cache[start]

    def cone_inputs(self, net):
        if net in self.constant:
            return frozenset()
        if net in self.source_of:
            return frozenset([self.source_of[net]])
        driver = self.driver.get(net)
        if driver is None:
            raise InputError(f'net {net} has no driver')
        if driver[0] == 'port':
            return frozenset([driver[1]])
        index, pin = driver[1], driver[2]
        if self.kinds[index].kind != 'logic':
            raise InputError(f'net {net} is driven by {self.names[index]}, which has no clock')
        _, dependencies, _ = self.logic(index, pin)
        return [self.input_net(index, item) for item in dependencies]

    def functional_loads(self, net):
        """Loads reached through non-inverting buffers: (register, pin) of
        data pins, and a count of every other load that matters."""
        registers, others = [], 0
        stack, seen = [net], set()
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            for load in self.loads.get(net, []):
                if load[0] == 'port':
                    others += 1
                    continue
                index, pin = load[1], load[2]
                cell = self.kinds[index]
                if cell.kind == 'passive':
                    continue
                if cell.kind == 'logic':
                    for output, output_net in self.pins[index].items():
                        if cell.direction[output] != 'output':
                            continue
                        _, dependencies, sense = self.logic(index, output)
                        if pin not in dependencies:
                            continue
                        if sense == 'buffer':
                            stack.append(output_net)
                        else:
                            others += 1
                    continue
                owner = self.data_pin_owner.get((index, pin))
                if owner is not None:
                    registers.append((owner, pin))
                elif pin == cell.clock_pin or pin in cell.clock_pins or \
                        pin in [item[0] for item in cell.resets]:
                    others += 1
        return registers, others


# ==============================================================================
# Judging
# ==============================================================================

def judge(design, domains):
    reset_domain = {reset: clock for clock, reset in domains.items()}
    registers = design.registers

    # Clock domains
    for register in registers:
        register.domain = design.trace_clock(register.clock_net, domains)
        if register.domain is None and register.outputs:
            raise InputError(f'register {register.name} has a tied-off clock')

    def domain_of(source):
        if isinstance(source, int):
            return registers[source].domain
        return reset_domain.get(source)

    def source_name(source):
        return registers[source].name if isinstance(source, int) else source

    # Reset sources
    reset_sources = {}
    for number, register in enumerate(registers):
        traced = []
        for pin, net, function in register.resets:
            if net is None or net in design.constant:
                continue
            cone = design.cone(net)
            for source in cone:
                if not isinstance(source, int) and source not in reset_domain:
                    raise InputError(f'{register.name}/{pin} is reset from port {source}, not a listed reset')
            traced.append((pin, cone, design.trace_path(net)))
        reset_sources[number] = traced

    def cleared_at_once(source):
        """Whether a reset that asserts asynchronously can clear a source."""
        if not isinstance(source, int):
            return True
        for _, _, path in reset_sources[source]:
            if path is None or path[0] not in design.source_of:
                return True
            if reset_sources[design.source_of[path[0]]]:
                return True
        return False

    # Synchronizer first stages
    first_stage = {}
    crowded = set()
    for number, register in enumerate(registers):
        if len(register.data) != 1 or register.domain is None:
            continue
        path = design.trace_path(register.data[0][1])
        if path is None or path[0] in design.constant:
            continue
        source = design.source_of.get(path[0], path[0])
        if domain_of(source) in (None, register.domain):
            continue
        loads, others = [], 0
        for net in register.outputs:
            found, extra = design.functional_loads(net)
            loads += found
            others += extra
        if others == 0 and len(loads) == 1 and registers[loads[0][0]].domain == register.domain:
            first_stage[number] = (source, loads[0][0])
        else:
            crowded.add(number)

    # Synchronized registers
    data_cone = {}
    for number, register in enumerate(registers):
        cone = set()
        for _, net in register.data:
            cone |= design.cone(net)
        data_cone[number] = cone
    synchronized = {second for _, second in first_stage.values()}
    changed = True
    while changed:
        changed = False
        for number, register in enumerate(registers):
            if number in synchronized or register.domain is None:
                continue
            cone = data_cone[number]
            if all(isinstance(source, int) and source in synchronized and
                   registers[source].domain == register.domain for source in cone):
                synchronized.add(number)
                changed = True

    # Paths
    verdicts = {}
    for number, register in enumerate(registers):
        home = register.domain
        if home is None:
            continue
        for pin, cone, _ in reset_sources[number]:
            for source in cone:
                if domain_of(source) in (None, home):
                    continue
                verdicts[(source_name(source), register.name, pin)] = "cleared by the other domain's reset"

        cone = data_cone[number]
        holds = number in cone
        flagged = any(isinstance(source, int) and source in synchronized and
                      registers[source].domain == home for source in cone)
        for pin, net in register.data:
            for source in design.cone(net):
                if domain_of(source) in (None, home):
                    continue
                if first_stage.get(number, (None,))[0] == source:
                    reason = None
                elif number in crowded:
                    reason = 'captured by a flop that is not followed by exactly one second stage'
                elif not isinstance(source, int):
                    reason = "the other domain's raw reset reaches a register that is no synchronizer"
                elif cleared_at_once(source):
                    reason = 'held data from a register that an asynchronously asserted reset clears'
                elif not holds:
                    reason = 'no hold path on the endpoint, so it is no synchronizer and holds no data'
                elif not flagged:
                    reason = 'held data captured without a synchronized flag of the endpoint clock'
                else:
                    reason = None
                verdicts[(source_name(source), register.name, pin)] = reason

    clocked = [register for register in registers if register.domain is not None]
    return verdicts, len(clocked), len({register.domain for register in clocked})


# ==============================================================================
# Main
# ==============================================================================

def main():
    parser = argparse.ArgumentParser(description='Reset-domain crossings of a gate netlist')
    parser.add_argument('netlist')
    parser.add_argument('--liberty', action='append', required=True)
    parser.add_argument('--domain', action='append', required=True, help='CLOCK:RESET')
    parser.add_argument('--static', action='append', default=[], help='PORT=VALUE')
    arguments = parser.parse_args()

    domains = {}
    for item in arguments.domain:
        clock, _, reset = item.partition(':')
        if not clock or not reset:
            fail(f'cannot read domain "{item}"')
        domains[clock] = reset
    statics = {}
    for item in arguments.static:
        port, _, value = item.partition('=')
        if value not in ('0', '1'):
            fail(f'cannot read static "{item}"')
        statics[port] = int(value)

    try:
        cells = read_cells(arguments.liberty)
        design = Design(read_netlist(arguments.netlist), cells, statics)
        for clock, reset in domains.items():
            for port in (clock, reset):
                if design.netlist.ports.get(port) != 'input':
                    raise InputError(f'{port} is not an input port of {design.netlist.name}')
        design.propagate_constants()
        design.build_registers()
        design.cone_cache = {}
        verdicts, registers, clocks = judge(design, domains)
    except InputError as error:
        fail(str(error))

    faults = {path: reason for path, reason in verdicts.items() if reason}
    for (source, endpoint, pin), reason in sorted(faults.items()):
        print(f'  {source} -> {endpoint}/{pin}: {reason}')
    if faults:
        print(f'rdc_check: {len(faults)} paths break the rule')
        return 1
    print(f'rdc_check: no path breaks the rule ({registers} registers in {clocks} domains, '
          f'{len(verdicts)} crossing paths judged)')
    return 0


if __name__ == '__main__':
    sys.exit(main())
