#!/usr/bin/env python3
import argparse
import hashlib
import random
import re
import sys
import time
from collections import Counter, defaultdict


# LIBERTY

LIBERTY_STATEMENT = re.compile(
    r'([A-Za-z_]\w*)\s*\(([^(){}]*)\)\s*\{'
    r'|(\})'
    r'|([A-Za-z_]\w*)\s*:\s*("(?:[^"\\]|\\.)*"|[^;\n{}]*?)\s*;'
    r'|([A-Za-z_]\w*)\s*\((?:[^()"]|"[^"]*")*\)\s*;',
    re.S)

KEPT_GROUPS = {'library', 'type', 'cell', 'pin', 'bus', 'ff', 'latch', 'statetable'}


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attrs = {}
        self.children = []

    def find(self, kind):
        return [child for child in self.children if child.kind == kind]


def read_liberty_groups(path):
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r'/\*.*?\*/', ' ', text, flags=re.S).replace('\\\n', ' ')
    root = Group('root', '')
    stack = [root]
    skipped = 0
    for match in LIBERTY_STATEMENT.finditer(text):
        if match.group(1):
            if skipped or match.group(1) not in KEPT_GROUPS:
                skipped += 1
                continue
            group = Group(match.group(1), match.group(2).strip().strip('"'))
            stack[-1].children.append(group)
            stack.append(group)
        elif match.group(3):
            if skipped:
                skipped -= 1
            elif len(stack) > 1:
                stack.pop()
        elif match.group(4) and not skipped:
            stack[-1].attrs[match.group(4)] = match.group(5).strip().strip('"')
    return root


class BooleanParser:
    # Liberty precedence: negation, then xor, then and, then or
    TOKEN = re.compile(r"\s*([A-Za-z_][\w\[\]]*|[01]|[!'()^*&|+])")

    def __init__(self, text):
        self.tokens = []
        position = 0
        text = text.strip()
        while position < len(text):
            match = self.TOKEN.match(text, position)
            if not match:
                raise ValueError('bad function: %s' % text)
            self.tokens.append(match.group(1))
            position = match.end()
        self.position = 0
        self.names = []

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    def take(self):
        token = self.peek()
        self.position += 1
        return token

    def parse(self):
        code = self.parse_or()
        if self.peek() is not None:
            raise ValueError('trailing tokens in function')
        return code

    def parse_or(self):
        terms = [self.parse_and()]
        while self.peek() in ('+', '|'):
            self.take()
            terms.append(self.parse_and())
        return terms[0] if len(terms) == 1 else '(' + ' | '.join(terms) + ')'

    def parse_and(self):
        terms = [self.parse_xor()]
        while True:
            token = self.peek()
            if token in ('*', '&'):
                self.take()
            elif token is None or token in ('+', '|', ')', '^', "'"):
                break
            terms.append(self.parse_xor())
        return terms[0] if len(terms) == 1 else '(' + ' & '.join(terms) + ')'

    def parse_xor(self):
        terms = [self.parse_not()]
        while self.peek() == '^':
            self.take()
            terms.append(self.parse_not())
        return terms[0] if len(terms) == 1 else '(' + ' ^ '.join(terms) + ')'

    def parse_not(self):
        if self.peek() == '!':
            self.take()
            return '(MASK ^ %s)' % self.parse_not()
        code = self.parse_primary()
        while self.peek() == "'":
            self.take()
            code = '(MASK ^ %s)' % code
        return code

    def parse_primary(self):
        token = self.take()
        if token == '(':
            code = self.parse_or()
            if self.take() != ')':
                raise ValueError('unbalanced parentheses')
            return code
        if token == '0':
            return '0'
        if token == '1':
            return 'MASK'
        if token is None or not re.match(r'[A-Za-z_]', token):
            raise ValueError('unexpected token %r' % token)
        if token not in self.names:
            self.names.append(token)
        return 'pin_%d' % self.names.index(token)


def compile_function(text):
    parser = BooleanParser(text)
    code = parser.parse()
    arguments = ''.join(', pin_%d' % index for index in range(len(parser.names)))
    return eval('lambda MASK%s: %s' % (arguments, code)), parser.names


class Cell:
    # Kinds: comb, register, gate (integrated clock gate), box (macro), physical
    def __init__(self, name):
        self.name = name
        self.kind = 'comb'
        self.inputs = []
        self.outputs = []
        self.buses = {}
        self.functions = {}
        self.clock_pins = set()
        self.async_pins = set()
        self.state_outputs = {}
        self.is_pad = False
        self.pad_pins = set()
        self.buffer = None

    def expand(self, pin):
        return self.buses.get(pin, [pin])


def pin_names(group):
    return [name.strip().strip('"') for name in group.args.split(',') if name.strip()]


def bus_bits(name, bus_type):
    width = int(bus_type.attrs.get('bit_width', 1))
    first = int(bus_type.attrs.get('bit_from', width - 1))
    last = int(bus_type.attrs.get('bit_to', 0))
    step = -1 if first >= last else 1
    return ['%s[%d]' % (name, index) for index in range(first, last + step, step)]


def load_library(paths):
    cells = {}
    for path in paths:
        root = read_liberty_groups(path)
        for library in root.find('library'):
            types = {group.args: group for group in library.find('type')}
            for group in library.find('cell'):
                cells[group.args] = build_cell(group, types)
    return cells


def build_cell(group, types):
    cell = Cell(group.args)
    pins = []
    for pin_group in group.find('pin'):
        for name in pin_names(pin_group):
            pins.append((name, pin_group.attrs))
    for bus in group.find('bus'):
        bus_type = types.get(bus.attrs.get('bus_type', ''))
        if bus_type is None:
            raise ValueError('%s: bus %s has no known type' % (cell.name, bus.args))
        bits = bus_bits(bus.args, bus_type)
        cell.buses[bus.args] = bits
        for bit in bits:
            pins.append((bit, bus.attrs))

    registers = group.find('ff') + group.find('latch')
    for register in registers:
        for attribute in ('clear', 'preset'):
            if attribute in register.attrs:
                cell.async_pins.update(re.findall(r'[A-Za-z_]\w*', register.attrs[attribute]))

    functions = {}
    for name, attrs in pins:
        direction = attrs.get('direction', '')
        if attrs.get('clock', '').lower() == 'true':
            cell.clock_pins.add(name)
        if attrs.get('is_pad', '').lower() == 'true':
            cell.pad_pins.add(name)
        if direction == 'input':
            cell.inputs.append(name)
        elif direction in ('output', 'inout'):
            cell.outputs.append(name)
            functions[name] = attrs.get('function')
    cell.is_pad = group.attrs.get('pad_cell', '').lower() == 'true'

    if 'clock_gating_integrated_cell' in group.attrs:
        cell.kind = 'gate'
    elif registers or group.find('statetable'):
        cell.kind = 'register'
        states = pin_names(registers[0]) if registers else []
        for name in cell.outputs:
            function = functions[name]
            cell.state_outputs[name] = states.index(function) if function in states else None
    elif not cell.inputs and not cell.outputs:
        cell.kind = 'physical'
    elif not cell.outputs or any(functions[name] is None for name in cell.outputs):
        cell.kind = 'box'
    else:
        for name in cell.outputs:
            function, names = compile_function(functions[name])
            if any(pin not in cell.inputs for pin in names):
                # An inout pad reads its own pad pin: it is kept as a box.
                cell.kind = 'box'
                cell.functions = {}
                break
            cell.functions[name] = (function, names)
    if cell.kind == 'comb' and not cell.is_pad and len(cell.outputs) == 1 and len(cell.inputs) == 1:
        function, names = cell.functions[cell.outputs[0]]
        if names == cell.inputs:
            if function(1, 1) == 1 and function(1, 0) == 0:
                cell.buffer = 'buffer'
            elif function(1, 1) == 0 and function(1, 0) == 1:
                cell.buffer = 'inverter'
    return cell


# VERILOG

VERILOG_TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d*'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|[()\[\]{},;.:=#]")


def odb_name(token):
    # The layout database keeps an escaped name with its brackets escaped.
    if token.startswith('\\'):
        return re.sub(r'([\[\]/])', r'\\\1', token[1:])
    return token


def plain_name(name):
    return re.sub(r'\\(.)', r'\1', name)


class Instance:
    __slots__ = ('name', 'master', 'pins')

    def __init__(self, name, master):
        self.name = name
        self.master = master
        self.pins = {}


class Netlist:
    def __init__(self):
        self.module = None
        self.ports = {}
        self.vectors = {}
        self.instances = {}
        self.aliases = {}

    def alias(self, net):
        while net in self.aliases:
            net = self.aliases[net]
        return net


def verilog_constant(token):
    match = re.fullmatch(r"(\d*)'[sS]?([bBhHdDoO])([0-9a-fA-FxXzZ_]+)", token)
    width = int(match.group(1)) if match.group(1) else 32
    base = {'b': 2, 'h': 16, 'd': 10, 'o': 8}[match.group(2).lower()]
    digits = match.group(3).replace('_', '').lower()
    if re.search(r'[xz]', digits):
        raise ValueError('unknown constant %s' % token)
    value = int(digits, base)
    return ['<%d>' % ((value >> bit) & 1) for bit in range(width - 1, -1, -1)]


def read_verilog(path, library, top=None):
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r'/\*.*?\*/', ' ', text, flags=re.S)
    text = re.sub(r'//[^\n]*', ' ', text)
    tokens = VERILOG_TOKEN.findall(text)
    modules = []
    position = 0
    while position < len(tokens):
        if tokens[position] == 'module':
            end = tokens.index('endmodule', position)
            modules.append((odb_name(tokens[position + 1]), position, end))
            position = end
        position += 1
    if top is None:
        if len(modules) != 1:
            raise ValueError('%s holds %d modules; give the top' % (path, len(modules)))
        top = modules[0][0]
    for name, start, end in modules:
        if name == top:
            return parse_module(tokens[start:end], library, path)
    raise ValueError('%s has no module %s' % (path, top))


def parse_module(tokens, library, path):
    netlist = Netlist()
    netlist.module = tokens[1]
    position = tokens.index(';') + 1

    def bits_of(name, selection=None):
        if selection is None:
            selection = netlist.vectors.get(name)
            if selection is None:
                return [name]
        first, last = selection
        step = -1 if first >= last else 1
        return ['%s[%d]' % (name, bit) for bit in range(first, last + step, step)]

    def expression(items, index):
        token = items[index]
        if token == '{':
            index += 1
            if re.fullmatch(r'\d+', items[index]) and items[index + 1] == '{':
                count = int(items[index])
                inner, index = expression(items, index + 1)
                return inner * count, index + 1
            bits = []
            while items[index] != '}':
                part, index = expression(items, index)
                bits.extend(part)
                if items[index] == ',':
                    index += 1
            return bits, index + 1
        if "'" in token:
            return verilog_constant(token), index + 1
        name = odb_name(token)
        index += 1
        if index < len(items) and items[index] == '[':
            if items[index + 2] == ':':
                return bits_of(name, (int(items[index + 1]), int(items[index + 3]))), index + 5
            return ['%s[%d]' % (name, int(items[index + 1]))], index + 3
        return bits_of(name), index

    while position < len(tokens):
        try:
            end = tokens.index(';', position)
        except ValueError:
            end = len(tokens)
        items = tokens[position:end]
        position = end + 1
        if not items:
            continue
        keyword = items[0]
        if keyword in ('input', 'output', 'inout', 'wire'):
            index = 1
            selection = None
            if items[index] == '[':
                selection = (int(items[index + 1]), int(items[index + 3]))
                index += 5
            for token in items[index:]:
                if token == ',':
                    continue
                name = odb_name(token)
                if selection:
                    netlist.vectors[name] = selection
                if keyword != 'wire':
                    for bit in bits_of(name):
                        netlist.ports[bit] = keyword
        elif keyword == 'assign':
            equals = items.index('=')
            left, _ = expression(items[1:equals], 0)
            right, _ = expression(items[equals + 1:], 0)
            for target, source in zip(left, right):
                netlist.aliases[target] = source
        else:
            index = 1
            if items[index] == '#':
                depth = 0
                index += 1
                while True:
                    depth += {'(': 1, ')': -1}.get(items[index], 0)
                    index += 1
                    if depth == 0:
                        break
            name = odb_name(items[index])
            cell = library.get(keyword)
            if cell is None:
                raise ValueError('%s: instance %s of %s, which no Liberty file defines' % (path, name, keyword))
            if name in netlist.instances:
                raise ValueError('%s: instance %s twice' % (path, name))
            instance = Instance(name, keyword)
            index += 2
            while index < len(items) and items[index] == '.':
                pin = items[index + 1]
                if items[index + 3] == ')':
                    index += 4
                else:
                    bits, index = expression(items, index + 3)
                    index += 1
                    pins = cell.expand(pin)
                    if len(pins) != len(bits):
                        raise ValueError('%s: %s.%s takes %d bits, not %d' % (path, name, pin, len(pins), len(bits)))
                    instance.pins.update(zip(pins, bits))
                if index < len(items) and items[index] == ',':
                    index += 1
            netlist.instances[name] = instance

    for instance in netlist.instances.values():
        for pin, net in instance.pins.items():
            instance.pins[pin] = netlist.alias(net)
    return netlist


# SIGNATURES

HASH_MASK = (1 << 64) - 1


class Stimulus:
    """Leaf values: the same key gives the same bits in both netlists.

    The word has two halves. In the first the held ports are constant, in the second they are
    random like every other leaf, so that no constant net stands in for a test signal. Each
    64-bit lane has its own probability of a one (a depth of d gives 2**-d, a negative depth
    its complement), so that wide ANDs and ORs and comparisons between registers also toggle.
    """

    LANE_BITS = 64
    LANE_DEPTHS = [1, 1, 1, 1, 2, 2, -2, -2, 4, 4, -4, -4, 6, -6, 8, -8] * 4

    def __init__(self, seed, held):
        self.seed = seed
        self.half = self.LANE_BITS * len(self.LANE_DEPTHS)
        self.mask = (1 << (2 * self.half)) - 1
        self.half_mask = (1 << self.half) - 1
        self.held = held
        self.cache = {}
        self.lane_masks = defaultdict(int)
        self.inverted = 0
        lane_mask = (1 << self.LANE_BITS) - 1
        for lane, depth in enumerate(self.LANE_DEPTHS):
            self.lane_masks[abs(depth)] |= lane_mask << (lane * self.LANE_BITS)
            if depth < 0:
                self.inverted |= lane_mask << (lane * self.LANE_BITS)

    def draw(self, generator):
        value = 0
        word = self.half_mask
        for depth in range(1, max(self.lane_masks) + 1):
            word &= generator.getrandbits(self.half)
            value |= word & self.lane_masks.get(depth, 0)
        return value ^ self.inverted

    def value(self, key):
        if key not in self.cache:
            digest = hashlib.blake2b(('%s|%s' % (self.seed, key)).encode(), digest_size=16).digest()
            generator = random.Random(int.from_bytes(digest, 'big'))
            value = self.draw(generator) | (self.draw(generator) << self.half)
            port = key[len('port:'):] if key.startswith('port:') else None
            if port in self.held:
                value = (value & ~self.half_mask) | (self.half_mask if self.held[port] else 0)
            self.cache[key] = value
        return self.cache[key]


class Design:
    def __init__(self, path, library, top, ignored_ports):
        self.netlist = read_verilog(path, library, top)
        self.library = library
        self.driver = {}
        self.loads = defaultdict(list)
        for port, direction in self.netlist.ports.items():
            net = self.netlist.alias(port)
            if direction == 'input':
                self.driver[net] = (None, port)
            else:
                self.loads[net].append((None, port))
        for instance in self.netlist.instances.values():
            cell = library[instance.master]
            for pin, net in instance.pins.items():
                if net.startswith('<'):
                    continue
                if pin in cell.outputs:
                    if self.driver.get(net, (None,))[0] is not None:
                        raise ValueError('%s: net %s has two drivers' % (path, plain_name(net)))
                    self.driver[net] = (instance.name, pin)
                else:
                    self.loads[net].append((instance.name, pin))

        self.registers = {name: instance for name, instance in self.netlist.instances.items()
                          if library[instance.master].kind == 'register'}
        self.keys = {name: re.sub(r'\$_[A-Z0-9_]+_$', '', name) for name in self.registers}
        counts = Counter(self.keys.values())
        for name, key in self.keys.items():
            if counts[key] > 1:
                self.keys[name] = name

        self.ignored_ports = set()
        self.ignored_pads = set()
        for port in self.netlist.ports:
            if re.sub(r'\[\d+\]$', '', port) in ignored_ports or port in ignored_ports:
                self.ignored_ports.add(port)
                net = self.netlist.alias(port)
                for name, _ in self.loads.get(net, []) + [self.driver.get(net, (None, None))]:
                    if name is not None and library[self.netlist.instances[name].master].is_pad:
                        self.ignored_pads.add(name)

    def compile(self):
        """Leaves by key, and the logic as a list of steps in fan-in order."""
        library = self.library
        instances = self.netlist.instances
        self.leaves = []
        for port, direction in self.netlist.ports.items():
            if direction == 'input':
                self.leaves.append((self.netlist.alias(port), 'port:' + plain_name(port), False))
        pending = []
        for instance in instances.values():
            cell = library[instance.master]
            if cell.kind == 'register':
                key = 'register:' + plain_name(self.keys[instance.name])
                for pin, state in cell.state_outputs.items():
                    if pin in instance.pins:
                        if state is None:
                            self.leaves.append((instance.pins[pin], key + '/' + pin, False))
                        else:
                            self.leaves.append((instance.pins[pin], key, state == 1))
            elif cell.kind == 'gate':
                for pin in cell.outputs:
                    if pin in instance.pins:
                        self.leaves.append((instance.pins[pin], 'gate:' + plain_name(instance.name), False))
            elif cell.kind == 'box':
                for pin in cell.outputs:
                    if pin in instance.pins:
                        self.leaves.append((instance.pins[pin], 'box:%s/%s' % (plain_name(instance.name), pin), False))
            elif cell.kind == 'comb':
                pending.append(instance)
        known = {net for net, _, _ in self.leaves} | {'<0>', '<1>'}

        # Fan-in order
        waiting = {}
        readers = defaultdict(list)
        ready = []
        for instance in pending:
            count = 0
            for pin in library[instance.master].inputs:
                net = instance.pins.get(pin)
                if net is None or net in known:
                    continue
                source = self.driver.get(net, (None,))[0]
                if source is not None and library[instances[source].master].kind == 'comb':
                    count += 1
                    readers[net].append(instance)
            waiting[instance.name] = count
            if count == 0:
                ready.append(instance)

        self.steps = []
        self.open_keys = []
        driven = set(known)
        while ready:
            instance = ready.pop()
            for pin, (function, names) in library[instance.master].functions.items():
                arguments = []
                for name in names:
                    net = instance.pins.get(name)
                    if net is None:
                        net = '<open:%s/%s>' % (plain_name(instance.name), name)
                    if net not in driven and net not in self.open_keys:
                        self.open_keys.append(net)
                    arguments.append(net)
                net = instance.pins.get(pin)
                if net is None:
                    continue
                self.steps.append((function, arguments, net))
                driven.add(net)
                for reader in readers.pop(net, ()):
                    waiting[reader.name] -= 1
                    if waiting[reader.name] == 0:
                        ready.append(reader)
        if any(count > 0 for count in waiting.values()):
            stuck = sorted(name for name, count in waiting.items() if count > 0)[:5]
            raise ValueError('combinational loop through %s' % ', '.join(plain_name(name) for name in stuck))
        for net in self.loads:
            if net not in driven and net not in self.open_keys:
                self.open_keys.append(net)

    def simulate(self, stimulus):
        if not hasattr(self, 'steps'):
            self.compile()
        mask = stimulus.mask
        values = {'<0>': 0, '<1>': mask}
        for net, key, inverted in self.leaves:
            values[net] = mask ^ stimulus.value(key) if inverted else stimulus.value(key)
        for net in self.open_keys:
            values[net] = stimulus.value('open:' + plain_name(net.strip('<>')))
        for function, arguments, net in self.steps:
            values[net] = function(mask, *[values[argument] for argument in arguments])
        for net in list(values):
            if net.startswith('<open:'):
                del values[net]
        return values

    def signatures(self, seed, held, rounds):
        """Per net, the hashes of both halves of its value in every round. One round of 4,096
        bits a half saw 993 of 1,000 swapped gates, and 16 rounds saw all of them."""
        held_hashes = defaultdict(int)
        free_hashes = defaultdict(int)
        for round_number in range(rounds):
            stimulus = Stimulus('%s/%d' % (seed, round_number), held)
            for net, value in self.simulate(stimulus).items():
                held_hashes[net] = (held_hashes[net] << 64) | (hash(value & stimulus.half_mask) & HASH_MASK)
                free_hashes[net] = (free_hashes[net] << 64) | (hash(value >> stimulus.half) & HASH_MASK)
        return {net: (held_hashes[net], free_hashes[net]) for net in held_hashes}

    def core_driven(self, net):
        source = self.driver.get(net)
        if source is None or source[0] is None:
            return False
        return source[1] not in self.library[self.netlist.instances[source[0]].master].pad_pins

    def pin_role(self, instance, pin):
        cell = self.library[instance.master]
        if pin in cell.clock_pins:
            return 'clock'
        if pin in cell.async_pins:
            return 'reset'
        return 'data'

    def points(self, other_masters):
        """Compared pins by point name. A register is named by its key, and a pin of it counts only
        where the other netlist's register has that pin too (the database's scan pins)."""
        points = {}
        for instance in self.netlist.instances.values():
            cell = self.library[instance.master]
            if cell.kind == 'register':
                key = plain_name(self.keys[instance.name])
                other = other_masters.get(key)
                for pin in cell.inputs:
                    if other is None or pin in self.library[other].inputs:
                        points['register %s %s' % (key, pin)] = (instance.name, pin)
            elif cell.kind in ('gate', 'box'):
                kind = 'gate' if cell.kind == 'gate' else 'macro'
                for pin in cell.inputs:
                    points['%s %s %s' % (kind, plain_name(instance.name), pin)] = (instance.name, pin)
            elif cell.is_pad and instance.name not in self.ignored_pads:
                for pin in cell.inputs:
                    if pin not in cell.pad_pins:
                        points['pad %s %s' % (plain_name(instance.name), pin)] = (instance.name, pin)
        for port, direction in self.netlist.ports.items():
            if direction != 'input' and port not in self.ignored_ports:
                points['port %s' % plain_name(port)] = (None, port)
        return points

    def net_at(self, location):
        name, pin = location
        if name is None:
            return self.netlist.alias(pin)
        return self.netlist.instances[name].pins.get(pin)


# COMPARISON

class Comparison:
    def __init__(self, database, target, seed, held, rounds):
        self.database = database
        self.target = target
        masters_database = {plain_name(database.keys[name]): instance.master
                            for name, instance in database.registers.items()}
        masters_target = {plain_name(target.keys[name]): instance.master
                          for name, instance in target.registers.items()}
        self.new_registers = sorted(set(masters_target) - set(masters_database))
        self.removed_registers = sorted(set(masters_database) - set(masters_target))

        self.values_database = database.signatures(seed, held, rounds)
        self.values_target = target.signatures(seed, held, rounds)
        self.points_database = database.points(masters_target)
        self.points_target = target.points(masters_database)

        new_prefixes = tuple('register %s ' % key for key in self.new_registers)
        removed_prefixes = tuple('register %s ' % key for key in self.removed_registers)
        self.changed = []
        self.only_target = []
        for point, location in sorted(self.points_target.items()):
            if point not in self.points_database:
                if not point.startswith(new_prefixes):
                    self.only_target.append(point)
                continue
            value_target = self.value(target, self.values_target, location)
            value_database = self.value(database, self.values_database, self.points_database[point])
            if value_target != value_database:
                held_differs = value_target is None or value_database is None or value_target[0] != value_database[0]
                self.changed.append((point, 'function' if held_differs else 'test mode'))
        self.only_database = sorted(point for point in self.points_database if point not in self.points_target
                                    and not point.startswith(removed_prefixes))

        self.find_new_logic()

    def find_new_logic(self):
        """New logic: target nets whose signature no database net has (novel), and the outputs of
        named cells that the database lacks."""
        database = self.database
        target = self.target
        library = target.library
        known = {value for net, value in self.values_database.items() if database.core_driven(net)}
        self.named_cells = set()
        self.named_outputs = set()
        self.novel = set()
        for name, instance in target.netlist.instances.items():
            cell = library[instance.master]
            if cell.kind != 'comb' or cell.is_pad:
                continue
            outputs = [instance.pins[pin] for pin in cell.outputs if pin in instance.pins]
            if not AUTOMATIC_NAME.match(name) and name not in database.netlist.instances:
                self.named_cells.add(name)
                self.named_outputs.update(outputs)
            else:
                self.novel.update(net for net in outputs if self.values_target[net] not in known)

    @staticmethod
    def value(design, values, location):
        net = design.net_at(location)
        return None if net is None else values[net]

    def different(self):
        return bool(self.changed or self.new_registers or self.removed_registers
                    or self.only_target or self.only_database)

    def report(self, stream, limit=40):
        print('changed points: %d (%d in test mode only)' % (
            len(self.changed), sum(1 for _, reason in self.changed if reason == 'test mode')), file=stream)
        print('target nets with no database net of their signature: %d' % len(self.novel), file=stream)
        print('new registers: %d' % len(self.new_registers), file=stream)
        print('removed registers: %d' % len(self.removed_registers), file=stream)
        print('points only in the target: %d' % len(self.only_target), file=stream)
        print('points only in the database: %d' % len(self.only_database), file=stream)
        for point, reason in self.changed[:limit]:
            print('  changed %s%s' % (point, ' (test mode only)' if reason == 'test mode' else ''), file=stream)
        for point in self.only_target[:limit]:
            print('  only in target %s' % point, file=stream)
        for point in self.only_database[:limit]:
            print('  only in database %s' % point, file=stream)
        for key in self.new_registers[:limit]:
            print('  new register %s' % key, file=stream)
        for key in self.removed_registers[:limit]:
            print('  removed register %s' % key, file=stream)


# PATCH

AUTOMATIC_NAME = re.compile(r'_\d+_$')


class Patch:
    def __init__(self, comparison, prefix, forced_points=(), whole_cones=True):
        self.comparison = comparison
        self.forced_points = sorted(forced_points)
        self.whole_cones = whole_cones
        self.database = comparison.database
        self.target = comparison.target
        self.prefix = prefix
        self.library = self.database.library
        self.netlist = self.database.netlist
        self.instances = self.netlist.instances
        self.original_pins = {name: dict(instance.pins) for name, instance in self.instances.items()}
        self.driver = dict(self.database.driver)
        self.loads = defaultdict(set)
        for net, loads in self.database.loads.items():
            self.loads[net].update(loads)
        self.names = set(self.instances) | set(self.driver) | set(self.loads)
        self.new_nets = []
        self.new_instances = []
        self.removed_instances = []
        self.removed_nets = []
        self.tree_loads = []
        self.scan_breaks = []
        self.mapped = {}
        self.counter = 0
        self.swept = 0
        self.created_nets = set()
        self.start_loads = {net: len(loads) for net, loads in self.database.loads.items()}
        self.database_registers = {plain_name(key): name for name, key in self.database.keys.items()}
        self.target_registers = {plain_name(key): name for name, key in self.target.keys.items()}
        self.classify_database()
        self.index_signatures()

    # DATABASE NETS BY SIGNATURE

    def classify_database(self):
        """Clock network: the logic in the fan-in of a clock pin. Tree buffers: buffers and
        inverters that lead to clock or asynchronous reset pins."""
        self.clock_network = set()
        self.tree_buffers = set()
        clock_nets = []
        tree_nets = []
        for instance in self.instances.values():
            cell = self.library[instance.master]
            for pin, net in instance.pins.items():
                if pin in cell.clock_pins:
                    clock_nets.append(net)
                    tree_nets.append(net)
                elif pin in cell.async_pins:
                    tree_nets.append(net)
        for nets, members, buffers_only in ((clock_nets, self.clock_network, False),
                                            (tree_nets, self.tree_buffers, True)):
            seen = set()
            while nets:
                net = nets.pop()
                if net in seen:
                    continue
                seen.add(net)
                name = self.driver.get(net, (None,))[0]
                if name is None:
                    continue
                instance = self.instances[name]
                cell = self.library[instance.master]
                if cell.kind != 'comb' or cell.is_pad or buffers_only and cell.buffer is None:
                    continue
                members.add(name)
                nets.extend(instance.pins[pin] for pin in cell.inputs if pin in instance.pins)

    def rank(self, net):
        """Lower is better: logic, leaves and ties first, then buffers, then tree buffers."""
        name = self.driver[net][0]
        cell = self.library[self.instances[name].master]
        if cell.buffer is None:
            return 0 if cell.kind == 'comb' and not cell.inputs else 1
        return 3 if name in self.tree_buffers else 2

    def usable(self, net):
        """A database net can take new loads if a core cell drives it: never a port's own net or
        the pad side of a pad, nor a register that the target drops."""
        source = self.driver.get(net)
        if source is None or source[0] is None:
            return False
        instance = self.instances[source[0]]
        cell = self.library[instance.master]
        if source[1] in cell.pad_pins:
            return False
        if cell.kind == 'register' and instance.name in self.database.registers:
            return plain_name(self.database.keys[instance.name]) not in self.removed_keys
        return True

    def index_signatures(self):
        self.removed_keys = set(self.comparison.removed_registers)
        self.by_value = defaultdict(list)
        for net, value in self.comparison.values_database.items():
            if not net.startswith('<') and self.usable(net):
                self.by_value[value].append(net)

    def best_net(self, value, role):
        candidates = [net for net in self.by_value.get(value, ()) if net in self.driver]
        if not candidates:
            return None
        ranked = [(self.rank(net), net in self.created_nets, self.start_loads.get(net, 0), net) for net in candidates]
        if role in ('clock', 'reset'):
            # The root of a tree: the layout stage moves the load to the nearest leaf.
            roots = [item for item in ranked if item[0] < 2]
            ranked = roots or ranked
        return min(ranked)[-1]

    # EDITS

    def fresh(self, kind):
        while True:
            self.counter += 1
            name = '%s%s%d' % (self.prefix, kind, self.counter)
            if name not in self.names:
                self.names.add(name)
                return name

    def create_net(self, name=None):
        if name is None or name in self.names:
            name = self.fresh('net_')
        self.names.add(name)
        self.new_nets.append(name)
        self.created_nets.add(name)
        return name

    def create_instance(self, name, master):
        if name is None:
            name = self.fresh('cell_')
        elif name in self.names:
            raise ValueError('instance %s exists already in the database' % plain_name(name))
        self.names.add(name)
        instance = Instance(name, master)
        self.instances[name] = instance
        self.new_instances.append(name)
        return instance

    def connect(self, instance, pin, net):
        if instance.pins.get(pin) == net:
            return
        self.disconnect(instance, pin)
        instance.pins[pin] = net
        if pin in self.library[instance.master].outputs:
            self.driver[net] = (instance.name, pin)
        else:
            self.loads[net].add((instance.name, pin))

    def disconnect(self, instance, pin):
        net = instance.pins.pop(pin, None)
        if net is None:
            return
        if self.driver.get(net) == (instance.name, pin):
            del self.driver[net]
        self.loads[net].discard((instance.name, pin))

    def remove_instance(self, name):
        instance = self.instances[name]
        for pin in list(instance.pins):
            self.disconnect(instance, pin)
        del self.instances[name]
        self.removed_instances.append((name, instance.master))

    def copy_outputs(self, source, copy, keep_names):
        for pin in self.library[source.master].outputs:
            output = source.pins.get(pin)
            if output is None:
                continue
            net = self.create_net(output if keep_names else None)
            self.connect(copy, pin, net)
            if source.name not in self.named_cells:
                self.by_value[self.comparison.values_target[output]].append(net)
            self.mapped[output] = net

    # COPY OF THE TARGET'S LOGIC

    def resolve(self, target_net, role):
        """Database net with the function of a target net, built from the target's cells where
        the database has none."""
        if role != 'data':
            # A clock or reset pin goes to its tree's root, also where a data cone copied the net.
            net = self.best_net(self.comparison.values_target[target_net], role)
            if net is not None:
                return net
        if target_net not in self.mapped:
            net = self.leaf_net(target_net)
            if net is None and target_net not in self.forced:
                net = self.best_net(self.comparison.values_target[target_net], role)
            if net is not None:
                self.mapped[target_net] = net
        if target_net not in self.mapped:
            self.build(target_net)
        return self.mapped[target_net]

    def leaf_net(self, target_net):
        """Database net of the same port, register, clock gate, macro or pad pin, or of a tie of the
        same value. A leaf is taken by its name and never by its signature, since a gated copy of
        it can agree on every pattern."""
        target = self.target
        source = target.driver.get(target_net)
        if source is None:
            return None
        name, pin = source
        database = self.database
        if name is None:
            net = database.netlist.alias(pin)
            return net if database.driver.get(net) == (None, pin) else None
        instance = target.netlist.instances[name]
        cell = self.library[instance.master]
        if cell.kind == 'comb' and not cell.is_pad:
            # A named tie (a metal revision bit) is copied, never shared.
            if cell.inputs or target_net in self.forced:
                return None
            value = self.comparison.values_target[target_net]
            ties = [net for net in self.by_value.get(value, ()) if net in self.driver and self.rank(net) == 0]
            return min(ties) if ties else None
        if cell.kind == 'register':
            name = self.database_registers.get(plain_name(target.keys[name]))
            if name is None:
                return None
        if name not in self.instances or self.instances[name].master != instance.master:
            return None
        net = self.instances[name].pins.get(pin)
        return net if net is not None and self.usable(net) else None

    def build(self, target_net):
        target = self.target
        order = []
        stack = [(target_net, False)]
        while stack:
            net, expanded = stack.pop()
            if net in self.mapped:
                continue
            if expanded:
                order.append(net)
                continue
            found = self.leaf_net(net)
            if found is None and net not in self.forced:
                found = self.best_net(self.comparison.values_target[net], 'data')
            if found is not None:
                self.mapped[net] = found
                continue
            name = target.driver.get(net, (None,))[0]
            if name is None:
                raise ValueError('target net %s has no counterpart and no driver to copy' % plain_name(net))
            instance = target.netlist.instances[name]
            cell = self.library[instance.master]
            if cell.kind != 'comb' or cell.is_pad:
                raise ValueError('target net %s comes from %s (%s), which the database lacks'
                                 % (plain_name(net), plain_name(name), instance.master))
            stack.append((net, True))
            stack.extend((instance.pins[pin], False) for pin in cell.inputs if pin in instance.pins)
        for net in order:
            if net in self.mapped:
                continue
            name = target.driver[net][0]
            source = target.netlist.instances[name]
            keep_names = name in self.named_cells
            copy = self.create_instance(name if keep_names else None, source.master)
            self.copy_outputs(source, copy, keep_names)
            for pin in self.library[source.master].inputs:
                if pin in source.pins:
                    self.connect(copy, pin, self.mapped[source.pins[pin]])

    def fan_out(self, nets):
        """Target nets that the given nets feed through logic, the given nets included."""
        target = self.target
        reached = set(nets)
        stack = list(nets)
        while stack:
            net = stack.pop()
            for name, _ in target.loads.get(net, ()):
                if name is None:
                    continue
                instance = target.netlist.instances[name]
                cell = self.library[instance.master]
                if cell.kind != 'comb' or cell.is_pad:
                    continue
                for pin in cell.outputs:
                    output = instance.pins.get(pin)
                    if output is not None and output not in reached:
                        reached.add(output)
                        stack.append(output)
        return reached

    def fan_in(self, nets):
        """Target nets in the logic cones of the given nets, the given nets included."""
        target = self.target
        reached = set(nets)
        stack = list(nets)
        while stack:
            net = stack.pop()
            name = target.driver.get(net, (None,))[0]
            if name is None:
                continue
            instance = target.netlist.instances[name]
            cell = self.library[instance.master]
            if cell.kind != 'comb' or cell.is_pad:
                continue
            for pin in cell.inputs:
                source = instance.pins.get(pin)
                if source is not None and source not in reached:
                    reached.add(source)
                    stack.append(source)
        return reached

    def find_forced(self):
        """Target nets that are copied, never matched by signature.

        A named tie cell is a constant that a later metal change rewires, so neither it nor the
        logic that it feeds may fold into an existing net. The data cones of the changed points
        and of the new registers are copied whole, down to registers, clock gates, macros, pads
        and ties, which are taken by name. A database net that agrees with a target net on every
        pattern can still differ on a rare condition (an address compare of eight register bits
        met only with another rare term), so a copied cone is exact where a matched one is not.
        A forced point is one that the equivalence check found different after an earlier
        patch, where random patterns had missed the change itself. Its cone is copied in the
        same way, so that the next check passes at that point. With --reuse-logic only the
        cones of forced points are copied, and the rest is matched by signature."""
        comparison = self.comparison
        target = self.target
        self.forced = self.fan_out(comparison.named_outputs)
        points = [comparison.points_target[point] for point in self.forced_points]
        if self.whole_cones:
            points += [comparison.points_target[point] for point, _ in comparison.changed]
            for key in comparison.new_registers:
                instance = target.netlist.instances[self.target_registers[key]]
                points += [(instance.name, pin) for pin in self.library[instance.master].inputs]
            points = [(name, pin) for name, pin in points
                      if name is None or target.pin_role(target.netlist.instances[name], pin) == 'data']
        cones = self.fan_in([net for net in (target.net_at(location) for location in points) if net])
        for net in cones:
            name = target.driver.get(net, (None,))[0]
            if name is not None and (self.whole_cones or not self.leaf_copy(net)):
                cell = self.library[target.netlist.instances[name].master]
                if cell.kind == 'comb' and not cell.is_pad and cell.inputs:
                    self.forced.add(net)

    def leaf_copy(self, net):
        """True for a target net that only buffers or inverts a port, pad, register, clock gate or
        macro output. It hides no condition, so it is matched like the leaf itself."""
        target = self.target
        while True:
            name = target.driver.get(net, (None,))[0]
            if name is None:
                return True
            instance = target.netlist.instances[name]
            cell = self.library[instance.master]
            if cell.kind != 'comb' or cell.is_pad:
                return True
            if cell.buffer is None or cell.inputs[0] not in instance.pins:
                return False
            net = instance.pins[cell.inputs[0]]

    def run(self):
        comparison = self.comparison
        target = self.target
        self.named_cells = comparison.named_cells
        by_key_database = self.database_registers
        by_key_target = self.target_registers
        self.find_forced()

        # New registers and clock gates, outputs first
        created = [target.netlist.instances[by_key_target[key]] for key in comparison.new_registers]
        for name, instance in target.netlist.instances.items():
            cell = self.library[instance.master]
            if cell.kind in ('gate', 'box') and name not in self.instances:
                if cell.kind == 'box':
                    raise ValueError('macro %s is new, and a netlist patch cannot add it' % plain_name(name))
                created.append(instance)
        for source in created:
            copy = self.create_instance(source.name, source.master)
            self.copy_outputs(source, copy, True)

        # Named cells of the target, kept even where nothing reads them
        for name in sorted(self.named_cells):
            source = target.netlist.instances[name]
            for pin in self.library[source.master].outputs:
                if pin in source.pins and source.pins[pin] not in self.mapped:
                    self.build(source.pins[pin])

        # Changed points, points fed by named cells, and the inputs of new cells
        changed = {point for point, _ in comparison.changed}
        work = []
        for point in sorted(changed | set(self.forced_points)):
            database_location = comparison.points_database[point]
            if database_location[0] is not None:
                work.append((database_location, comparison.points_target[point]))
        for source in created:
            for pin in self.library[source.master].inputs:
                work.append(((source.name, pin), (source.name, pin)))

        for (name, pin), target_location in work:
            instance = self.instances[name]
            target_net = target.net_at(target_location)
            if target_net is None:
                self.disconnect(instance, pin)
                continue
            role = self.database.pin_role(instance, pin)
            net = self.resolve(target_net, role)
            self.connect(instance, pin, net)
            if role in ('clock', 'reset'):
                self.tree_loads.append((name, pin, net))

        # Removed registers and clock gates
        for key in comparison.removed_registers:
            name = by_key_database[key]
            instance = self.instances[name]
            for pin in self.library[instance.master].outputs:
                net = instance.pins.get(pin)
                scan_loads = sorted(load for load in self.loads.get(net, ()) if load[1] == 'SCD')
                if scan_loads:
                    self.scan_breaks.append((name, net, scan_loads))
            self.remove_instance(name)
        for name, instance in list(self.instances.items()):
            if self.library[instance.master].kind == 'gate' and name not in target.netlist.instances:
                self.remove_instance(name)

        self.sweep()
        self.check()

    def sweep(self):
        """Delete, until none is left, every database logic cell whose outputs drive nothing.
        Registers, clock gates, macros, pads, clock network cells and the new cells stay."""
        protected = set(self.new_instances) | self.clock_network
        pending = []
        for name, instance in self.instances.items():
            cell = self.library[instance.master]
            if name not in protected and cell.kind == 'comb' and not cell.is_pad:
                pending.append(name)
        while pending:
            name = pending.pop()
            instance = self.instances.get(name)
            if instance is None:
                continue
            cell = self.library[instance.master]
            outputs = [instance.pins[pin] for pin in cell.outputs if pin in instance.pins]
            if any(self.loads.get(net) or self.netlist.ports.get(net) for net in outputs):
                continue
            inputs = [instance.pins[pin] for pin in cell.inputs if pin in instance.pins]
            self.remove_instance(name)
            self.swept += 1
            for net in inputs:
                source = self.driver.get(net, (None,))[0]
                if not self.loads.get(net) and source in self.instances and source not in protected \
                        and self.library[self.instances[source].master].kind == 'comb' \
                        and not self.library[self.instances[source].master].is_pad:
                    pending.append(source)

    def check(self):
        breaks = {net for _, net, _ in self.scan_breaks}
        problems = []
        for net, loads in self.loads.items():
            if loads and net not in self.driver and net not in breaks \
                    and (net in self.database.driver or net in self.new_nets):
                problems.append('net %s keeps %d loads and has no driver' % (plain_name(net), len(loads)))

        # Tree loads
        # A clock or reset pin must sit on the root net of the tree that feeds it in the target:
        # the same source, with no buffer in between, because the layout stage picks the leaf.
        target_instances = {plain_name(name): instance for name, instance in self.target.netlist.instances.items()}
        for name, pin, net in self.tree_loads:
            target_net = target_instances[plain_name(name)].pins[pin]
            wanted = self.tree_source(self.target, self.target.driver, target_net)
            found = self.tree_source(self.database, self.driver, net)
            source = self.driver.get(net, (None,))[0]
            buffered = source is not None and source in self.tree_buffers
            if found != wanted or buffered:
                problems.append('%s/%s is on %s, from %s%s, and the target feeds it from %s' % (
                    plain_name(name), pin, plain_name(net), self.source_text(found),
                    ' through a tree buffer' if buffered else '', self.source_text(wanted)))
        if problems:
            raise ValueError('patch is inconsistent: ' + '; '.join(problems[:10]))

    @staticmethod
    def source_text(source):
        name, pin, inverted = source
        return '%s%s%s' % (name, '/' + pin if pin else '', ' inverted' if inverted else '')

    def tree_source(self, design, drivers, net):
        """First cell other than a buffer or an inverter behind a net, with the number of
        inversions on the way. A register is named by its key."""
        inversions = 0
        while True:
            source = drivers.get(net)
            if source is None:
                return ('(undriven)', None, inversions % 2)
            name, pin = source
            if name is None:
                return ('port ' + plain_name(pin), None, inversions % 2)
            instance = design.netlist.instances.get(name) or self.instances[name]
            cell = self.library[instance.master]
            if cell.kind == 'comb' and not cell.is_pad and cell.buffer is not None:
                inversions += cell.buffer == 'inverter'
                net = instance.pins[cell.inputs[0]]
                continue
            if cell.kind == 'register' and name in design.keys:
                name = design.keys[name]
            return (plain_name(name), pin, inversions % 2)

    # RESULT

    def edits(self):
        """The patch as the difference between the start and the final connections."""
        removed = {name for name, _ in self.removed_instances if name in self.original_pins}
        disconnects = []
        connects = []
        touched = set(self.new_nets)
        for name, original in self.original_pins.items():
            if name in removed:
                touched.update(original.values())
                continue
            final = self.instances[name].pins
            for pin, net in original.items():
                if final.get(pin) != net:
                    touched.add(net)
                    if pin not in final:
                        disconnects.append((name, pin))
            for pin, net in final.items():
                if original.get(pin) != net:
                    touched.add(net)
                    connects.append((name, pin, net))
        new_instances = [name for name in self.new_instances if name in self.instances]
        for name in new_instances:
            for pin, net in self.instances[name].pins.items():
                touched.add(net)
                connects.append((name, pin, net))
        live = set()
        for instance in self.instances.values():
            live.update(instance.pins.values())
        removed_nets = sorted(net for net in touched if net not in live and net not in self.netlist.ports
                              and net not in self.new_nets)
        unused_new_nets = [net for net in self.new_nets if net not in live]
        touched = sorted(net for net in touched if net in live or net in self.netlist.ports)
        return {
            'new_nets': [net for net in self.new_nets if net in live],
            'unused_new_nets': unused_new_nets,
            'new_instances': new_instances,
            'removed_instances': sorted(removed),
            'disconnects': sorted(disconnects),
            'connects': sorted(connects),
            'removed_nets': removed_nets,
            'touched': touched,
        }


# OUTPUT

def tcl_word(name):
    if re.search(r'[{}\s]', name) or name.endswith('\\'):
        raise ValueError('name %r cannot be written as a Tcl word' % name)
    return '{%s}' % name


def tcl_quote(text):
    return re.sub(r'([\[\]$"\\{}])', r'\\\1', text)


def tcl_block(items, width):
    return ['  ' + ' '.join(tcl_word(item) for item in items[start:start + width])
            for start in range(0, len(items), width)]


def write_tcl(path, patch, edits):
    masters = {name: patch.instances[name].master for name in edits['new_instances']}
    lines = [
        'set eco_block [ord::get_db_block]',
        'set eco_db [ord::get_db]',
        'set ::eco_new_insts {}',
        'set ::eco_touched_nets {}',
        'set ::eco_tree_loads {}',
        '',
        'proc eco_find_inst {name} {',
        '  set inst [[ord::get_db_block] findInst $name]',
        '  if {$inst eq "NULL"} { error "eco patch: no instance $name" }',
        '  return $inst',
        '}',
        '',
        'proc eco_find_net {name} {',
        '  set net [[ord::get_db_block] findNet $name]',
        '  if {$net eq "NULL"} { error "eco patch: no net $name" }',
        '  return $net',
        '}',
        '',
        'proc eco_find_iterm {inst_name pin} {',
        '  set iterm [[eco_find_inst $inst_name] findITerm $pin]',
        '  if {$iterm eq "NULL"} { error "eco patch: no pin $inst_name/$pin" }',
        '  return $iterm',
        '}',
        '',
        '# The reset and scan enable trees are dont_touch nets, which refuse any change of their pins.',
        '# The mark is lifted for each edit and put back.',
        'proc eco_edit {iterm net action} {',
        '  set inst [$iterm getInst]',
        '  set inst_mark [$inst isDoNotTouch]',
        '  $inst setDoNotTouch 0',
        '  set net_mark [$net isDoNotTouch]',
        '  $net setDoNotTouch 0',
        '  if {$action eq "connect"} { $iterm connect $net } else { $iterm disconnect }',
        '  $net setDoNotTouch $net_mark',
        '  $inst setDoNotTouch $inst_mark',
        '}',
        '',
        'proc eco_disconnect {iterm} {',
        '  set net [$iterm getNet]',
        '  if {$net ne "NULL"} { eco_edit $iterm $net disconnect }',
        '}',
        '',
        '# NEW NETS',
        'foreach name {',
        *tcl_block(edits['new_nets'], 4),
        '} {',
        '  if {[$eco_block findNet $name] ne "NULL"} { error "eco patch: net $name exists already" }',
        '  odb::dbNet_create $eco_block $name',
        '}',
        '',
        '# NEW CELLS',
        'foreach {name master} {',
        *tcl_block([item for name in edits['new_instances'] for item in (name, masters[name])], 2),
        '} {',
        '  set cell [$eco_db findMaster $master]',
        '  if {$cell eq "NULL"} { error "eco patch: no master $master" }',
        '  if {[$eco_block findInst $name] ne "NULL"} { error "eco patch: instance $name exists already" }',
        '  set inst [odb::dbInst_create $eco_block $cell $name]',
        '  foreach iterm [$inst getITerms] {',
        '    switch [[$iterm getMTerm] getSigType] {',
        '      POWER { $iterm connect [eco_find_net VDD] }',
        '      GROUND { $iterm connect [eco_find_net VSS] }',
        '    }',
        '  }',
        '  lappend ::eco_new_insts $name',
        '}',
        '',
        '# DISCONNECTIONS',
        'foreach {inst pin} {',
        *tcl_block([item for pair in edits['disconnects'] for item in pair], 2),
        '} {',
        '  eco_disconnect [eco_find_iterm $inst $pin]',
        '}',
        '',
        '# REMOVED CELLS',
        'foreach name {',
        *tcl_block(edits['removed_instances'], 1),
        '} {',
        '  set inst [eco_find_inst $name]',
        '  foreach iterm [$inst getITerms] { eco_disconnect $iterm }',
        '  $inst setDoNotTouch 0',
        '  odb::dbInst_destroy $inst',
        '}',
        '',
        '# CONNECTIONS',
        'foreach {inst pin net} {',
        *tcl_block([item for triple in edits['connects'] for item in triple], 3),
        '} {',
        '  set iterm [eco_find_iterm $inst $pin]',
        '  eco_disconnect $iterm',
        '  eco_edit $iterm [eco_find_net $net] connect',
        '}',
        '',
        '# REMOVED NETS',
        '# Antenna diodes are not in the netlist and can sit on a net that the patch empties. They',
        '# are taken off and named here, because the net and its wires go.',
        'foreach name {',
        *tcl_block(edits['removed_nets'], 4),
        '} {',
        '  set net [eco_find_net $name]',
        '  foreach iterm [$net getITerms] {',
        '    puts "eco patch: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] taken off removed net $name"',
        '    eco_disconnect $iterm',
        '  }',
        '  $net setDoNotTouch 0',
        '  odb::dbNet_destroy $net',
        '}',
        '',
        '# RESULTS',
        'set ::eco_touched_nets {',
        *tcl_block(edits['touched'], 4),
        '}',
        'set ::eco_tree_loads {',
    ]
    for name, pin, net in patch.tree_loads:
        lines.append('  {%s %s %s}' % (tcl_word(name), tcl_word(pin), tcl_word(net)))
    lines.append('}')
    for name, net, loads in patch.scan_breaks:
        lines.append('puts "eco patch: WARNING scan chain open at removed register %s, whose net %s feeds %s"' % (
            tcl_quote(plain_name(name)), tcl_quote(plain_name(net)),
            tcl_quote(', '.join('%s/%s' % (plain_name(load), pin) for load, pin in loads))))
    lines.append('puts "eco patch: [llength $::eco_new_insts] cells added, %d removed, '
                 '[llength $::eco_touched_nets] nets touched, [llength $::eco_tree_loads] tree loads"'
                 % len(edits['removed_instances']))
    with open(path, 'w') as handle:
        handle.write('\n'.join(lines) + '\n')


def write_summary(path, patch, edits, timings):
    comparison = patch.comparison
    changed = comparison.changed
    lines = []
    add = lines.append
    figures = [
        ('changed points', len(changed)),
        ('of them in test mode only', sum(1 for _, reason in changed if reason == 'test mode')),
        ('forced points', len(patch.forced_points)),
        ('forced target nets', len(patch.forced)),
        ('new registers', len(comparison.new_registers)),
        ('removed registers', len(comparison.removed_registers)),
        ('cells added', len(edits['new_instances'])),
        ('cells removed', len(edits['removed_instances'])),
        ('of them swept as dead logic', patch.swept),
        ('nets created', len(edits['new_nets'])),
        ('nets removed', len(edits['removed_nets'])),
        ('nets touched', len(edits['touched'])),
        ('tree loads', len(patch.tree_loads)),
        ('scan chain breaks', len(patch.scan_breaks)),
    ]
    add('PATCH SUMMARY')
    for label, figure in figures:
        add('  %-32s %7d' % (label, figure))

    def table(title, counter):
        add('')
        add(title)
        for label, count in sorted(counter.items()):
            add('  %7d  %s' % (count, label))

    modules = Counter()
    for point, _ in changed:
        kind, name = point.split(' ')[:2]
        modules['(output ports)' if kind == 'port' else module_of(name)] += 1
    table('CHANGED POINTS BY MODULE', modules)
    table('CELLS ADDED BY MASTER', Counter(patch.instances[name].master for name in edits['new_instances']))
    table('CELLS REMOVED BY MASTER', Counter(master for _, master in patch.removed_instances))

    if patch.scan_breaks:
        add('')
        add('SCAN CHAIN BREAKS (the layout stage must close these chains)')
        for name, net, loads in patch.scan_breaks:
            add('  %s fed %s' % (plain_name(name), ', '.join('%s/%s' % (plain_name(load), pin) for load, pin in loads)))
    sections = [
        ('NEW REGISTERS (plain flops on no scan chain)', comparison.new_registers),
        ('REMOVED REGISTERS', comparison.removed_registers),
        ('CHANGED POINTS', ['%s%s' % (point, '  (test mode only)' if reason == 'test mode' else '')
                            for point, reason in changed]),
        ('FORCED POINTS', patch.forced_points),
        ('TREE LOADS (instance, pin, root net)', ['%s %s %s' % (plain_name(name), pin, plain_name(net))
                                                 for name, pin, net in patch.tree_loads]),
        ('CELLS REMOVED', ['%s %s' % (plain_name(name), master) for name, master in sorted(patch.removed_instances)]),
    ]
    for title, items in sections:
        if items:
            add('')
            add(title)
            lines.extend('  ' + item for item in items)
    add('')
    add('RUN TIME')
    for step, seconds in timings:
        add('  %-28s %7.1f s' % (step, seconds))
    with open(path, 'w') as handle:
        handle.write('\n'.join(lines) + '\n')


def module_of(name):
    depth = 0
    cut = -1
    for index, character in enumerate(name):
        if character == '[':
            depth += 1
        elif character == ']':
            depth -= 1
        elif character == '.' and depth == 0:
            cut = index
    return name[:cut] if cut > 0 else '(top)'


def read_forced(path, comparison):
    """Points named by the equivalence check: a register, a register with its pin (data for D),
    another instance with or without a pin, or an output port. A bit index written [*] names
    every bit of that register."""
    target = comparison.target
    by_instance = defaultdict(list)
    for point, (name, pin) in comparison.points_target.items():
        if name is None:
            by_instance[plain_name(pin)].append((point, None))
        else:
            by_instance[plain_name(name)].append((point, pin))
            if name in target.keys:
                by_instance[plain_name(target.keys[name])].append((point, pin))
    forced = set()
    with open(path) as handle:
        for line in handle:
            text = line.strip()
            if not text or text.startswith('#'):
                continue
            name, _, pin = text.rpartition(':') if ':' in text else (text, '', '')
            pin = {'data': 'D', 'clock': 'CLK'}.get(pin, pin)
            names = [name]
            if '[*]' in name:
                pattern = re.compile(re.escape(name).replace(re.escape('[*]'), r'\[\d+\]') + '$')
                names = [key for key in by_instance if pattern.match(key)]
            found = []
            for each in names:
                matched = [point for point, point_pin in by_instance.get(each, ())
                           if not pin or point_pin == pin or point_pin is None]
                found += matched or [point for point, _ in by_instance.get(each, ())]
            if not found:
                raise ValueError('%s: %s names no compared point' % (path, text))
            forced.update(point for point in found if point in comparison.points_database)
    return sorted(forced)


# MAIN

def main():
    parser = argparse.ArgumentParser(description='Functional netlist patch from a routed database to a new netlist.')
    parser.add_argument('--database', required=True, help='netlist written from the start database')
    parser.add_argument('--target', required=True, help='netlist synthesized from the new RTL')
    parser.add_argument('--liberty', action='append', required=True, help='Liberty file, repeated')
    parser.add_argument('--top', help='top module')
    parser.add_argument('--hold', action='append', default=[], metavar='PORT=VALUE',
                        help='input held constant in the first half of the stimulus')
    parser.add_argument('--ignore-port', action='append', default=[], help='output port or bus left out')
    parser.add_argument('--prefix', default='eco_', help='prefix of new cell and net names')
    parser.add_argument('--seed', default='paprika_trk', help='stimulus seed')
    parser.add_argument('--rounds', type=int, default=16, help='rounds of 4,096 patterns')
    parser.add_argument('--force', help='file of instances, instance:pin or ports whose points are copied anew')
    parser.add_argument('--reuse-logic', action='store_true',
                        help='take inner nets of a changed cone from the database by signature (smaller, unproven)')
    parser.add_argument('--compare-only', action='store_true', help='report the changed points, exit 1 on any')
    parser.add_argument('--tcl', help='patch script to write')
    parser.add_argument('--summary', help='summary to write')
    options = parser.parse_args()
    if not options.compare_only and not (options.tcl and options.summary):
        parser.error('a patch needs --tcl and --summary')

    timings = []
    start = time.time()
    library = load_library(options.liberty)
    timings.append(('Liberty', time.time() - start))

    step = time.time()
    ignored = set(options.ignore_port)
    database = Design(options.database, library, options.top, ignored)
    target = Design(options.target, library, options.top, ignored)
    timings.append(('netlists', time.time() - step))

    held = {}
    for item in options.hold:
        port, value = item.split('=')
        held[port] = int(value)

    step = time.time()
    comparison = Comparison(database, target, options.seed, held, options.rounds)
    timings.append(('signatures and comparison', time.time() - step))
    comparison.report(sys.stdout)

    if options.compare_only:
        print('comparison: %s' % ('DIFFERENT' if comparison.different() else 'EQUAL'))
        return 1 if comparison.different() else 0

    forced_points = read_forced(options.force, comparison) if options.force else []
    step = time.time()
    patch = Patch(comparison, options.prefix, forced_points, whole_cones=not options.reuse_logic)
    patch.run()
    edits = patch.edits()
    timings.append(('patch', time.time() - step))
    write_tcl(options.tcl, patch, edits)
    timings.append(('total', time.time() - start))
    write_summary(options.summary, patch, edits, timings)
    print('cells added: %d, removed: %d (%d swept), nets touched: %d, tree loads: %d, scan chain breaks: %d' % (
        len(edits['new_instances']), len(edits['removed_instances']), patch.swept, len(edits['touched']),
        len(patch.tree_loads), len(patch.scan_breaks)))
    for name, _, _ in patch.scan_breaks:
        print('WARNING: removed register %s was on a scan chain, which the layout stage must close'
              % plain_name(name), file=sys.stderr)
    return 0


if __name__ == '__main__':
    sys.exit(main())
