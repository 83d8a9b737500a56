#!/usr/bin/env python3
"""Functional patch between two synthesized netlists of xpic.

Compares every register input, clock gate input, macro input and output port
of the patched netlist with the frozen one, cut at registers, ports, macros
and tie cells, and writes the cells and connections that the ECO copies into
the routed database, with the counts that its goals come from.

Modules whose RTL the patch leaves alone are taken as unchanged between
their ports, which both netlists keep: hierarchical synthesis optimizes no
logic across them, though it may map an unchanged module differently.

usage: cones.py FROZEN.v PATCHED.v LIBERTY FROZEN_RTL PATCHED_RTL OUT_FOLDER
"""

import itertools
import json
import os
import random
import re
import subprocess
import sys
import tempfile

WIDTH = 1024
MASK = (1 << WIDTH) - 1


# liberty

def liberty_cells(path):
    text = open(path).read()
    cells = {}
    for match in re.finditer(r'\n\s*cell\s*\(\s*"?([A-Za-z0-9_]+)"?\s*\)\s*\{', text):
        name = match.group(1)
        body = block_text(text, match.end() - 1)
        pins = {}
        for pin in re.finditer(r'\n\s*pin\s*\(\s*"?([A-Za-z0-9_]+)"?\s*\)\s*\{', body):
            pin_body = block_text(body, pin.end() - 1)
            direction = re.search(r'direction\s*:\s*"?(\w+)"?', pin_body)
            function = re.search(r'\bfunction\s*:\s*"([^"]*)"', pin_body)
            pins[pin.group(1)] = {
                'direction': direction.group(1) if direction else None,
                'function': function.group(1) if function else None,
            }
        sequential = bool(re.search(r'\n\s*(ff|latch|ff_bank|latch_bank)\s*\(', body))
        gating = 'clock_gating_integrated_cell' in body
        cells[name] = {'pins': pins, 'sequential': sequential or gating, 'gating': gating}
    return cells


def block_text(text, start):
    depth = 0
    for index in range(start, len(text)):
        if text[index] == '{':
            depth += 1
        elif text[index] == '}':
            depth -= 1
            if depth == 0:
                return text[start:index + 1]
    raise ValueError('unbalanced liberty group')


# boolean functions of liberty, as python over bit vectors

def compile_function(function, inputs):
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[!()'&|^*+]|[01]", function)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def parse_or():
        node = parse_xor()
        while peek() in ('|', '+'):
            take()
            node = ('or', node, parse_xor())
        return node

    def parse_xor():
        node = parse_and()
        while peek() == '^':
            take()
            node = ('xor', node, parse_and())
        return node

    def starts_factor(token):
        return token is not None and (token in ('!', '(') or re.match(r'[A-Za-z_01]', token))

    def parse_and():
        node = parse_not()
        while peek() in ('&', '*') or starts_factor(peek()):
            if peek() in ('&', '*'):
                take()
            node = ('and', node, parse_not())
        return node

    def parse_not():
        if peek() == '!':
            take()
            return ('not', parse_not())
        node = parse_atom()
        while peek() == "'":
            take()
            node = ('not', node)
        return node

    def parse_atom():
        token = take()
        if token == '(':
            node = parse_or()
            if take() != ')':
                raise ValueError('bad function ' + function)
            return node
        if token in ('0', '1'):
            return ('const', int(token))
        if token not in inputs:
            raise ValueError('unknown pin %s in %s' % (token, function))
        return ('pin', token)

    tree = parse_or()
    if position != len(tokens):
        raise ValueError('bad function ' + function)
    return tree


def evaluate(tree, values):
    kind = tree[0]
    if kind == 'pin':
        return values[tree[1]]
    if kind == 'const':
        return MASK if tree[1] else 0
    if kind == 'not':
        return ~evaluate(tree[1], values) & MASK
    left = evaluate(tree[1], values)
    right = evaluate(tree[2], values)
    if kind == 'and':
        return left & right
    if kind == 'or':
        return left | right
    return left ^ right


def verilog_expression(tree, names):
    kind = tree[0]
    if kind == 'pin':
        return names[tree[1]]
    if kind == 'const':
        return "1'b%d" % tree[1]
    if kind == 'not':
        return '~(%s)' % verilog_expression(tree[1], names)
    operator = {'and': '&', 'or': '|', 'xor': '^'}[kind]
    return '(%s %s %s)' % (verilog_expression(tree[1], names), operator, verilog_expression(tree[2], names))


# structural verilog as yosys writes it

TOKEN = re.compile(r"\s+|//[^\n]*|/\*.*?\*/|\(\*.*?\*\)|\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bhdo][0-9a-fA-FxXzZ_]+|\d+|.", re.S)


def tokenize(text):
    for token in TOKEN.findall(text):
        if token.isspace() or token.startswith('//') or token.startswith('/*') or token.startswith('(*'):
            continue
        yield token[1:] if token.startswith('\\') else token


def parse_verilog(path):
    tokens = list(tokenize(open(path).read()))
    modules = {}
    position = 0
    while position < len(tokens):
        if tokens[position] != 'module':
            position += 1
            continue
        name = tokens[position + 1]
        module = {'ports': [], 'widths': {}, 'instances': []}
        position = tokens.index(';', position) + 1
        while tokens[position] != 'endmodule':
            statement_end = tokens.index(';', position)
            statement = tokens[position:statement_end]
            position = statement_end + 1
            keyword = statement[0]
            if keyword in ('input', 'output', 'inout', 'wire'):
                rest = statement[1:]
                low, high = 0, 0
                if rest[0] == '[':
                    high, low = int(rest[1]), int(rest[3])
                    rest = rest[5:]
                for signal in [token for token in rest if token != ',']:
                    module['widths'][signal] = (min(low, high), max(low, high))
                    if keyword != 'wire':
                        module['ports'].append((signal, keyword))
            elif keyword == 'assign':
                raise ValueError('assign in %s: %s' % (name, ' '.join(statement)))
            else:
                module['instances'].append(parse_instance(statement))
        modules[name] = module
        position += 1
    return modules


def parse_instance(statement):
    kind, name = statement[0], statement[1]
    if statement[2] != '(':
        raise ValueError('parameterized instance %s' % name)
    connections = {}
    index = 3
    while index < len(statement) - 1:
        if statement[index] == ',':
            index += 1
            continue
        if statement[index] != '.':
            raise ValueError('positional connection in %s' % name)
        pin = statement[index + 1]
        depth = 0
        start = index + 3
        index = start
        while True:
            token = statement[index]
            if token == '(':
                depth += 1
            elif token == ')':
                if depth == 0:
                    break
                depth -= 1
            index += 1
        connections[pin] = statement[start:index]
        index += 1
    return {'kind': kind, 'name': name, 'pins': connections}


def expression_bits(tokens, widths):
    """Bits of a connection, most significant first: names or constants."""
    if not tokens:
        return []
    if tokens[0] == '{':
        bits = []
        depth = 0
        part = []
        for token in tokens[1:-1]:
            if token == ',' and depth == 0:
                bits += expression_bits(part, widths)
                part = []
                continue
            depth += token == '{'
            depth -= token == '}'
            part.append(token)
        return bits + expression_bits(part, widths)
    token = tokens[0]
    constant = re.match(r"(\d+)'([bh])([0-9a-fA-FxXzZ_]+)", token)
    if constant:
        size = int(constant.group(1))
        value = int(constant.group(3).replace('_', '').replace('x', '0').replace('z', '0'),
                    2 if constant.group(2) == 'b' else 16)
        return [('const', (value >> bit) & 1) for bit in reversed(range(size))]
    if len(tokens) == 1:
        low, high = widths.get(token, (0, 0))
        if (low, high) != (0, 0):
            return ['%s[%d]' % (token, bit) for bit in reversed(range(low, high + 1))]
        return [token]
    if tokens[1] == '[' and tokens[3] == ']':
        return ['%s[%s]' % (token, tokens[2])]
    if tokens[1] == '[' and tokens[3] == ':':
        high, low = int(tokens[2]), int(tokens[4])
        return ['%s[%d]' % (token, bit) for bit in reversed(range(low, high + 1))]
    raise ValueError('connection %s' % ' '.join(tokens))


class Union:
    def __init__(self):
        self.parent = {}

    def find(self, item):
        parent = self.parent.setdefault(item, item)
        if parent != item:
            parent = self.find(parent)
            self.parent[item] = parent
        return parent

    def join(self, first, second):
        first, second = self.find(first), self.find(second)
        if first != second:
            self.parent[first] = second


def flatten(modules, top):
    """Leaf cells with flat names and their pins on flat nets. Each port bit
    of a module instance becomes a boundary cell between the parent's net
    and the child's, named after the port bit."""
    cells = []
    instances = {'': top}
    top_module = modules[top]
    ports = []
    for name, direction in top_module['ports']:
        low, high = top_module['widths'][name]
        vector = (low, high) != (0, 0)
        for bit in range(low, high + 1):
            ports.append(('%s[%d]' % (name, bit) if vector else name, direction))

    def walk(module_name, path, bindings):
        module = modules[module_name]
        widths = module['widths']

        def local(bit):
            if isinstance(bit, tuple):
                return bit
            return bindings.get(bit, path + bit)

        for instance in module['instances']:
            if instance['kind'] in modules:
                child = modules[instance['kind']]
                child_path = path + instance['name']
                directions = dict(child['ports'])
                child_bindings = {}
                for pin, tokens in instance['pins'].items():
                    bits = expression_bits(tokens, widths)
                    low, high = child['widths'][pin]
                    names = ['%s[%d]' % (pin, bit) for bit in reversed(range(low, high + 1))] \
                        if len(bits) > 1 or (low, high) != (0, 0) else [pin]
                    if len(names) != len(bits):
                        raise ValueError('width of %s.%s' % (instance['name'], pin))
                    for child_bit, parent_bit in zip(names, bits):
                        inner = child_path + '/' + child_bit
                        child_bindings[child_bit] = inner
                        outer = local(parent_bit)
                        if directions[pin] == 'input':
                            pins = {'A': outer, 'X': inner}
                            owner = path.rstrip('/')
                        else:
                            pins = {'A': inner, 'X': outer}
                            owner = child_path
                        cells.append({'name': inner, 'kind': '$port', 'pins': pins, 'owner': owner})
                instances[child_path] = instance['kind']
                walk(instance['kind'], child_path + '/', child_bindings)
            else:
                pins = {}
                for pin, tokens in instance['pins'].items():
                    bits = expression_bits(tokens, widths)
                    if len(bits) == 1:
                        pins[pin] = local(bits[0])
                        continue
                    if instance['kind'] not in MACRO_DIRECTIONS:
                        raise ValueError('cell pin %s/%s has %d bits' % (instance['name'], pin, len(bits)))
                    for index, bit in enumerate(bits):
                        pins['%s[%d]' % (pin, len(bits) - 1 - index)] = local(bit)
                cells.append({'name': path + instance['name'], 'kind': instance['kind'], 'pins': pins,
                              'owner': path.rstrip('/')})

    walk(top, '', {})
    return cells, ports, instances


# the netlist as a graph of bits

class Netlist:
    def __init__(self, path, library):
        modules = parse_verilog(path)
        self.cells, self.ports, self.instances = flatten(modules, 'xpic')
        self.modules = modules
        self.library = library
        self.driver = {}
        self.loads = {}
        self.by_name = {}
        for cell in self.cells:
            self.by_name[cell['name']] = cell
            for pin, net in cell['pins'].items():
                if isinstance(net, tuple):
                    continue
                if self.direction(cell, pin) == 'output':
                    if net in self.driver:
                        raise ValueError('net %s has two drivers' % net)
                    self.driver[net] = (cell['name'], pin)
                else:
                    self.loads.setdefault(net, []).append((cell['name'], pin))

    def direction(self, cell, pin):
        if cell['kind'] == '$port':
            return 'input' if pin == 'A' else 'output'
        info = self.library.get(cell['kind'])
        if info is None:
            return MACRO_DIRECTIONS[cell['kind']](pin)
        return info['pins'][pin]['direction']

    def kind(self, cell):
        """register, gate, buffer, tie, gating, macro or boundary"""
        if cell['kind'] == '$port':
            return 'boundary'
        info = self.library.get(cell['kind'])
        if info is None:
            return 'macro'
        if info['gating']:
            return 'gating'
        if info['sequential']:
            return 'register'
        if cell['kind'].startswith('sg13g2_tie'):
            return 'tie'
        outputs = [pin for pin, data in info['pins'].items() if data['direction'] == 'output']
        if len(outputs) == 1 and info['pins'][outputs[0]]['function'] == 'A':
            return 'buffer'
        return 'gate'

    def module_ports(self, path):
        module = self.modules[self.instances[path]]
        return sorted((name, direction, module['widths'][name]) for name, direction in module['ports'])


def sram_direction(pin):
    return 'output' if pin.startswith(('A_DOUT', 'B_DOUT')) else 'input'


MACRO_DIRECTIONS = {'RM_IHPSG13_2P_256x32_c2_bm_bist': sram_direction}


def register_key(name):
    return re.sub(r'\$_[A-Z0-9_]+_$', '', name)


class Cones:
    """Signals of one netlist as functions of its cut points: registers,
    ports, macros, clock gates, ties and the port bits of module instances
    that both netlists have."""

    def __init__(self, netlist, variables, boundaries):
        self.netlist = netlist
        self.variables = variables
        self.boundaries = boundaries
        self.value = {}
        self.shape = {}

    def cut(self, net):
        """The cut point that a net is, or None for a gate output."""
        if isinstance(net, tuple):
            return ('const', net[1])
        driver = self.netlist.driver.get(net)
        if driver is None:
            return ('port', net)
        cell = self.netlist.by_name[driver[0]]
        kind = self.netlist.kind(cell)
        if kind == 'register':
            return ('register', register_key(cell['name']), driver[1])
        if kind in ('macro', 'gating'):
            return (kind, cell['name'], driver[1])
        if kind == 'tie':
            return ('const', 1 if 'hi' in cell['kind'] else 0)
        if kind == 'boundary':
            return ('boundary', cell['name'])
        return None

    def resolve(self, net):
        """The net whose function a net carries, past buffers and the port
        bits that only one netlist has."""
        while True:
            if isinstance(net, tuple):
                return net
            driver = self.netlist.driver.get(net)
            if driver is None:
                return net
            cell = self.netlist.by_name[driver[0]]
            kind = self.netlist.kind(cell)
            if kind == 'buffer' or (kind == 'boundary' and cell['name'] not in self.boundaries):
                net = cell['pins']['A']
                continue
            return net

    def gate_inputs(self, cell):
        return {pin: self.resolve(net) for pin, net in cell['pins'].items()
                if self.netlist.direction(cell, pin) == 'input'}

    def tree(self, cell, pin):
        info = self.netlist.library[cell['kind']]
        inputs = [name for name, data in info['pins'].items() if data['direction'] == 'input']
        key = (cell['kind'], pin)
        if key not in TREES:
            TREES[key] = compile_function(info['pins'][pin]['function'], inputs)
        return TREES[key]

    def signature(self, net):
        net = self.resolve(net)
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.value:
                stack.pop()
                continue
            cut = self.cut(current)
            if cut is not None:
                if cut[0] == 'const':
                    self.value[current] = MASK if cut[1] else 0
                else:
                    self.value[current] = self.variables.setdefault(cut, random.getrandbits(WIDTH))
                self.shape[current] = cut
                stack.pop()
                continue
            cell = self.netlist.by_name[self.netlist.driver[current][0]]
            inputs = self.gate_inputs(cell)
            missing = [resolved for resolved in inputs.values() if resolved not in self.value]
            if missing:
                stack.extend(missing)
                continue
            pin = self.netlist.driver[current][1]
            self.value[current] = evaluate(self.tree(cell, pin),
                                           {name: self.value[resolved] for name, resolved in inputs.items()})
            self.shape[current] = hash((cell['kind'], pin) + tuple(self.shape[inputs[name]] for name in sorted(inputs)))
            stack.pop()
        return self.value[net]

    def cone(self, nets, stop=None):
        """Gate cells between the given nets and the cut points, inputs
        first; stop(net) ends the walk at a net as well."""
        order = []
        seen = set()
        for start in nets:
            stack = [(self.resolve(start), False)]
            while stack:
                net, done = stack.pop()
                if isinstance(net, tuple) or self.cut(net) is not None or (stop and not done and stop(net)):
                    continue
                cell = self.netlist.driver[net][0]
                if done:
                    if cell not in seen:
                        seen.add(cell)
                        order.append(cell)
                    continue
                if cell in seen:
                    continue
                stack.append((net, True))
                for resolved in self.gate_inputs(self.netlist.by_name[cell]).values():
                    stack.append((resolved, False))
        return order


TREES = {}


def endpoints(netlist, boundaries):
    """Inputs that the comparison judges, with the instance whose logic
    drives each: register, clock gate and macro inputs except clocks, the
    port bits of instances and the output ports."""
    points = {}
    for cell in netlist.cells:
        kind = netlist.kind(cell)
        if kind in ('register', 'gating', 'macro'):
            name = register_key(cell['name']) if kind == 'register' else cell['name']
            for pin, net in cell['pins'].items():
                if netlist.direction(cell, pin) != 'output' and pin not in ('CLK', 'A_CLK', 'B_CLK'):
                    points[(kind, name, pin)] = (net, cell['owner'])
        elif kind == 'boundary' and cell['name'] in boundaries:
            points[('boundary', cell['name'])] = (cell['pins']['A'], cell['owner'])
    for port, direction in netlist.ports:
        if direction == 'output':
            points[('output', port)] = (port, '')
    return points


def prove(pairs, frozen, patched, folder):
    """Yosys proofs that each pair of nets is equal; returns the unequal."""
    unequal = []
    for index, (key, old_net, new_net) in enumerate(pairs):
        lines = []
        names = {}
        variables = {}

        def wire(side, net):
            return names.setdefault((side, net), 'n%d' % len(names))

        def reference(cones, side, net):
            cut = cones.cut(net)
            if cut is None:
                return wire(side, net)
            if cut[0] == 'const':
                return "1'b%d" % cut[1]
            return variables.setdefault(cut, 'v%d' % len(variables))

        def emit(cones, side, net):
            for cell_name in cones.cone([net]):
                cell = cones.netlist.by_name[cell_name]
                operands = {pin: reference(cones, side, resolved) for pin, resolved in cones.gate_inputs(cell).items()}
                for pin, data in cones.netlist.library[cell['kind']]['pins'].items():
                    if data['direction'] == 'output':
                        lines.append('  assign %s = %s;' % (wire(side, cones.resolve(cell['pins'][pin])),
                                                           verilog_expression(cones.tree(cell, pin), operands)))
            return reference(cones, side, cones.resolve(net))

        old = emit(frozen, 'old', old_net)
        new = emit(patched, 'new', new_net)
        inputs = sorted(variables.values())
        text = ['module miter(%s);' % ', '.join(inputs + ['difference'])]
        text += ['  input %s;' % name for name in inputs]
        text += ['  output difference;']
        text += ['  wire %s;' % name for name in sorted(set(names.values()))]
        text += lines + ['  assign difference = %s ^ %s;' % (old, new), 'endmodule']
        miter = os.path.join(folder, 'miter.v')
        open(miter, 'w').write('\n'.join(text) + '\n')
        script = 'read_verilog %s; hierarchy -top miter; sat -prove difference 0' % miter
        result = subprocess.run(['yosys', '-p', script], capture_output=True, text=True)
        verdict = re.findall(r'SAT proof finished - (no model found: SUCCESS|model found: FAIL)', result.stdout)
        if result.returncode not in (0, 1) or len(verdict) != 1:
            raise RuntimeError('no verdict from yosys for %s:\n%s' % (key, result.stdout[-2000:] + result.stderr[-2000:]))
        if 'FAIL' in verdict[0]:
            unequal.append(key)
    return unequal


def changed_modules(frozen_rtl, patched_rtl):
    names = set()
    for file_name in sorted(os.listdir(patched_rtl)):
        patched = open(os.path.join(patched_rtl, file_name)).read()
        frozen_file = os.path.join(frozen_rtl, file_name)
        if not os.path.exists(frozen_file) or open(frozen_file).read() != patched:
            names.update(re.findall(r'^\s*module\s+(\w+)', patched, re.M))
    return names


def main():
    frozen_path, patched_path, liberty_path, frozen_rtl, patched_rtl, folder = sys.argv[1:7]
    random.seed(1)
    os.makedirs(folder, exist_ok=True)
    library = liberty_cells(liberty_path)
    frozen = Netlist(frozen_path, library)
    patched = Netlist(patched_path, library)

    # instances whose logic the patch may change
    rtl_modules = changed_modules(frozen_rtl, patched_rtl)
    changed_instances = set()
    for path, module in patched.instances.items():
        if module.split('$')[0] in rtl_modules or path not in frozen.instances \
                or patched.module_ports(path) != frozen.module_ports(path):
            changed_instances.add(path)
    boundaries = {cell['name'] for cell in frozen.cells if cell['kind'] == '$port'} & \
        {cell['name'] for cell in patched.cells if cell['kind'] == '$port'}
    variables = {}
    old_cones = Cones(frozen, variables, boundaries)
    new_cones = Cones(patched, variables, boundaries)

    # a register must keep its name and cell, or its loads would change too
    old_registers = {register_key(cell['name']): cell for cell in frozen.cells if frozen.kind(cell) == 'register'}
    new_registers = {register_key(cell['name']): cell for cell in patched.cells if patched.kind(cell) == 'register'}
    for key in set(old_registers) & set(new_registers):
        if (old_registers[key]['name'], old_registers[key]['kind']) != (new_registers[key]['name'], new_registers[key]['kind']):
            raise SystemExit('register %s changed from %s to %s' % (key, old_registers[key]['name'],
                                                                    new_registers[key]['name']))
    if set(old_registers) - set(new_registers):
        raise SystemExit('registers removed by the patch: %s' % sorted(set(old_registers) - set(new_registers))[:10])

    # compare the inputs driven by changed instances
    old_points = endpoints(frozen, boundaries)
    new_points = endpoints(patched, boundaries)
    lost = sorted(set(old_points) - set(new_points))
    if lost:
        raise SystemExit('inputs of the frozen netlist missing from the patched one: %s' % lost[:10])
    changed = []
    to_prove = []
    compared = 0
    for key, (net, owner) in sorted(new_points.items()):
        if key not in old_points:
            changed.append(key)
            continue
        if owner not in changed_instances:
            continue
        compared += 1
        old_net = old_points[key][0]
        if new_cones.signature(net) != old_cones.signature(old_net):
            changed.append(key)
        elif new_cones.shape[new_cones.resolve(net)] != old_cones.shape[old_cones.resolve(old_net)]:
            to_prove.append((key, old_net, net))
    unproved = prove(to_prove, old_cones, new_cones, folder)
    changed = sorted(changed + unproved)

    # gates of the frozen netlist with the same structure over the same cut
    # points stand in for those of the patch, so that only new logic is copied
    old_by_shape = {}
    for cell in frozen.cells:
        if frozen.kind(cell) == 'gate' and cell['owner'] in changed_instances:
            for pin, net in cell['pins'].items():
                if frozen.direction(cell, pin) == 'output':
                    old_cones.signature(net)
                    old_by_shape.setdefault(old_cones.shape[net], net)
    reused = {}
    changed_nets = [new_points[key][0] for key in changed if key[0] != 'output']
    for net in changed_nets:
        new_cones.signature(net)

    def reusable(net):
        old_net = old_by_shape.get(new_cones.shape.get(net))
        if old_net is not None:
            reused[net] = old_net
            return True
        return False

    copied = new_cones.cone(changed_nets, stop=reusable)

    # gates of the frozen netlist that only changed inputs read
    live = set(old_cones.cone([net for key, (net, owner) in old_points.items() if key not in changed]
                              + list(reused.values())))
    dead = set(old_cones.cone([old_points[key][0] for key in changed if key in old_points])) - live

    # the frozen database's names for the cut points and reused nets
    def frozen_source(net):
        while True:
            net = old_cones.resolve(net)
            if isinstance(net, tuple):
                return ['const', net[1]]
            cut = old_cones.cut(net)
            if cut is None:
                driver = frozen.driver[net]
                return ['pin', driver[0], driver[1]]
            if cut[0] == 'boundary':
                net = frozen.by_name[cut[1]]['pins']['A']
                continue
            if cut[0] == 'const':
                return ['const', cut[1]]
            if cut[0] == 'port':
                return ['port', cut[1]]
            if cut[0] == 'register':
                return ['register', old_registers[cut[1]]['name'], cut[2]]
            return ['pin', cut[1], cut[2]]

    def source(net):
        net = new_cones.resolve(net)
        if net in reused:
            return frozen_source(reused[net])
        cut = new_cones.cut(net)
        if cut is None:
            return ['new', net]
        if cut[0] == 'const':
            return ['const', cut[1]]
        if cut[0] == 'port':
            return ['port', cut[1]]
        if cut[0] == 'boundary':
            old_cell = frozen.by_name[cut[1]]
            return frozen_source(old_cell['pins']['X'])
        if cut[0] == 'register':
            return ['register', new_registers[cut[1]]['name'], cut[2]]
        return ['pin', cut[1], cut[2]]

    gates = []
    for name in copied:
        cell = patched.by_name[name]
        pins = {}
        for pin, net in cell['pins'].items():
            if patched.direction(cell, pin) == 'input':
                pins[pin] = source(net)
            else:
                pins[pin] = ['new', new_cones.resolve(net)]
        gates.append({'name': name, 'master': cell['kind'], 'pins': pins})

    flops = []
    for key in sorted(set(new_registers) - set(old_registers)):
        cell = new_registers[key]
        pins = {}
        for pin, net in cell['pins'].items():
            if patched.direction(cell, pin) == 'output':
                pins[pin] = ['new', new_cones.resolve(net)]
            elif pin == 'CLK':
                pins[pin] = ['clock'] + clock_source(new_cones, net, frozen_source)
            else:
                pins[pin] = source(net)
        flops.append({'name': cell['name'], 'master': cell['kind'], 'pins': pins,
                      'siblings': register_siblings(patched, cell, old_registers),
                      'scan': 'meta' not in cell['name'].rsplit('/', 1)[-1]})

    reconnect = []
    for key in changed:
        if key[0] in ('output', 'boundary'):
            if key in old_points:
                raise SystemExit('%s changed outside a register or gate input, not handled' % (key,))
            continue
        if key in old_points:
            kind, name, pin = key
            instance = old_registers[name]['name'] if kind == 'register' else name
            reconnect.append({'instance': instance, 'pin': pin, 'source': source(new_points[key][0])})

    # every new net that is read is driven by the patch
    driven = {tuple(value) for item in gates + flops for pin, value in item['pins'].items()
              if value[0] == 'new' and patched.direction(patched.by_name[item['name']], pin) == 'output'}
    for item in gates + flops + reconnect:
        for value in (item['pins'].values() if 'pins' in item else [item['source']]):
            if value[0] == 'new' and tuple(value) not in driven:
                raise SystemExit('net %s is read but not driven by the patch' % value[1])

    dead_gates = sorted(name for name in dead if frozen.kind(frozen.by_name[name]) == 'gate')
    summary = {
        'changed_instances': sorted(changed_instances),
        'inputs_compared': compared,
        'proved_equal': len(to_prove) - len(unproved),
        'changed_inputs': [' '.join(key) for key in changed],
        'new_registers': [flop['name'] for flop in flops],
        'gates_copied': len(gates),
        'gates_reused': len(reused),
        'frozen_gates_dead': len(dead_gates),
        'constants': len({tuple(value) for item in gates + flops + reconnect
                          for value in (item['pins'].values() if 'pins' in item else [item['source']])
                          if value[0] == 'const'}),
    }
    edits = {'gates': gates, 'flops': flops, 'reconnect': reconnect, 'dead': dead_gates}
    json.dump(edits, open(os.path.join(folder, 'edits.json'), 'w'), indent=1)
    json.dump(summary, open(os.path.join(folder, 'summary.json'), 'w'), indent=1)
    for key, value in summary.items():
        if isinstance(value, list):
            print('%s: %d' % (key, len(value)))
            for item in value:
                print('  ' + item)
        else:
            print('%s: %s' % (key, value))


def clock_source(cones, net, frozen_source):
    """A new register's clock: an output port of a clock gate or the port."""
    net = cones.resolve(net)
    cut = cones.cut(net)
    if cut[0] == 'boundary':
        return frozen_source(cones.netlist.by_name[cut[1]]['pins']['X'])
    if cut[0] == 'port':
        return ['port', cut[1]]
    if cut[0] == 'gating':
        return ['pin', cut[1], cut[2]]
    raise SystemExit('clock of a new register comes from %s' % (cut,))


def register_siblings(netlist, cell, old_registers):
    """Frozen registers of the same module instance on the same clock source."""
    clock = Cones(netlist, {}, set()).resolve(cell['pins']['CLK'])
    siblings = []
    for other in netlist.cells:
        if other is cell or netlist.kind(other) != 'register' or register_key(other['name']) not in old_registers:
            continue
        if Cones(netlist, {}, set()).resolve(other['pins'].get('CLK')) == clock:
            siblings.append(other['name'])
    owner = cell['owner']
    siblings.sort(key=lambda name: (netlist.by_name[name]['owner'] != owner, name))
    return siblings[:24]


if __name__ == '__main__':
    main()
