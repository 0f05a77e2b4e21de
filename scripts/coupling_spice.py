#!/usr/bin/env python3
#==============================================================================
# coupling_spice.py : circuit simulation of crosstalk on victim nets
#==============================================================================

import argparse
import concurrent.futures
import gzip
import itertools
import math
import os
import re
import subprocess
import sys
import time


class Failure(Exception):
    pass


def fail(message):
    raise Failure(message)


#------------------------------------------------------------------------------
# Listing of the timing step
#------------------------------------------------------------------------------

STAGE_FIELDS = ('input', 'input_edge', 'input_slew', 'cell', 'output_edge', 'output_slew',
                'load', 'wire', 'load_slew')
NUMBER_FIELDS = ('input_slew', 'cell', 'output_slew', 'wire', 'load_slew')


def read_listing(path):
    if not os.path.isfile(path):
        fail(f'no listing {path}')
    listing = {'libraries': [], 'victims': {}, 'order': []}
    victims = listing['victims']

    def victim(name, number):
        if name not in victims:
            fail(f'{path}:{number}: net {name} is not declared as a victim')
        return victims[name]

    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if not fields:
                continue
            key, values = fields[0], fields[1:]
            try:
                if key in ('corner', 'factor', 'database', 'spef') and len(values) == 1:
                    listing[key] = values[0]
                elif key == 'library' and len(values) == 1:
                    listing['libraries'].append(values[0])
                elif key == 'victim' and len(values) == 1:
                    victims[values[0]] = {'name': values[0], 'stages': {}, 'neighbours': []}
                    listing['order'].append(values[0])
                elif key == 'path' and len(values) == 4:
                    net = victim(values[0], number)
                    net['start'], net['end'], net['slack'] = values[1], values[2], float(values[3])
                elif key == 'driver' and len(values) == 4:
                    net = victim(values[0], number)
                    net['driver'], net['driver_cell'], net['driver_kind'] = values[1:]
                elif key == 'window' and len(values) == 3:
                    victim(values[0], number)['window'] = (float(values[1]), float(values[2]))
                elif key == 'stage' and len(values) == 2 + len(STAGE_FIELDS):
                    stage = dict(zip(STAGE_FIELDS, values[2:]))
                    for field in NUMBER_FIELDS:
                        stage[field] = float(stage[field])
                    victim(values[0], number)['stages'][values[1]] = stage
                elif key == 'couplings' and len(values) == 4:
                    net = victim(values[0], number)
                    net['wire'], net['coupled'], net['unnamed'] = (float(value) for value in values[1:])
                elif key == 'neighbour' and len(values) == 9:
                    name, other, value, pin, cell, kind, slew, early, late = values
                    window = None if early == 'none' else (float(early), float(late))
                    victim(name, number)['neighbours'].append(
                        {'net': other, 'coupling': float(value), 'driver': pin, 'cell': cell,
                         'kind': kind, 'slew': float(slew), 'window': window})
                else:
                    fail(f'{path}:{number}: cannot read "{line.strip()}"')
            except ValueError:
                fail(f'{path}:{number}: bad number in "{line.strip()}"')

    for key in ('corner', 'factor', 'database', 'spef'):
        if key not in listing:
            fail(f'{path}: no {key} line')
    if not listing['libraries']:
        fail(f'{path}: no library lines')
    if not victims:
        fail(f'{path}: no victim nets')
    for name, net in victims.items():
        for key in ('start', 'driver', 'wire', 'window'):
            if key not in net:
                fail(f'{path}: victim {name} has no {key} line')
        for state in ('plain', 'coupled', 'static'):
            if state not in net['stages']:
                fail(f'{path}: victim {name} has no {state} stage')
        if not net['neighbours']:
            fail(f'{path}: victim {name} has no neighbours')
    return listing


#------------------------------------------------------------------------------
# Liberty
#------------------------------------------------------------------------------

def open_text(path):
    if path.endswith('.gz'):
        return gzip.open(path, 'rt')
    return open(path)


def group_end(text, start):
    """Index just past the brace that closes the group opened at or after start."""
    depth = 0
    for match in re.compile(r'[{}]').finditer(text, start):
        depth += 1 if match.group() == '{' else -1
        if depth == 0:
            return match.end()
    fail('unbalanced braces in a Liberty group')


def top_attributes(body):
    """Simple attributes of a group, leaving its subgroups out."""
    flat = []
    depth = 0
    for piece in re.split(r'([{}])', body):
        if piece == '{':
            depth += 1
        elif piece == '}':
            depth -= 1
        elif depth == 0:
            flat.append(piece)
    attributes = {}
    for name, value in re.findall(r'(\w+)\s*:\s*("[^"]*"|[^;\s]+)\s*;', ''.join(flat)):
        attributes.setdefault(name, value.strip('"'))
    return attributes


class Liberty:
    def __init__(self, files):
        self.texts = {}
        self.where = {}
        self.cells = {}
        for path in files:
            if not os.path.isfile(path):
                fail(f'no Liberty file {path}')
            with open_text(path) as handle:
                text = handle.read()
            self.texts[path] = text
            for match in re.finditer(r'^\s*cell\s*\(\s*"?([\w$]+)"?\s*\)\s*\{', text, re.M):
                self.where.setdefault(match.group(1), (path, match.end() - 1))

    def header(self, path):
        text = self.texts[path]
        first = re.search(r'^\s*cell\s*\(', text, re.M)
        values = top_attributes(text[text.index('{') + 1:first.start() if first else len(text)])
        for unit, expected in (('time_unit', '1ps'), ('voltage_unit', '1V')):
            if values.get(unit) != expected:
                fail(f'{path}: {unit} is {values.get(unit)}, not {expected}')
        if not re.search(r'capacitive_load_unit\s*\(\s*1\s*,\s*ff\s*\)', text[:first.start() if first else 5000]):
            fail(f'{path}: capacitive_load_unit is not 1 fF')
        header = {}
        for name in ('nom_voltage', 'nom_temperature', 'slew_lower_threshold_pct_rise',
                     'slew_upper_threshold_pct_rise', 'slew_lower_threshold_pct_fall',
                     'slew_upper_threshold_pct_fall', 'input_threshold_pct_rise',
                     'output_threshold_pct_rise', 'slew_derate_from_library'):
            if name not in values:
                fail(f'{path}: no {name}')
            header[name] = float(values[name])
        return header

    def cell(self, name):
        if name in self.cells:
            return self.cells[name]
        if name not in self.where:
            fail(f'no Liberty cell {name}')
        path, start = self.where[name]
        text = self.texts[path]
        body = text[start:group_end(text, start)]
        cell = {'name': name, 'library': path, 'pins': {}, 'ff': None}
        for match in re.finditer(r'\bpin\s*\(\s*"?([^")\s]+)"?\s*\)\s*\{', body):
            pin_body = body[match.end() - 1:group_end(body, match.end() - 1)]
            cell['pins'].setdefault(match.group(1), top_attributes(pin_body[1:-1]))
        match = re.search(r'\bff\s*\(\s*"?(\w+)"?\s*,\s*"?(\w+)"?\s*\)\s*\{', body)
        if match:
            ff = top_attributes(body[match.end():group_end(body, match.end() - 1)])
            ff['states'] = (match.group(1), match.group(2))
            cell['ff'] = ff
        self.cells[name] = cell
        return cell

    def pin_capacitance(self, cell_name, pin, edge=None):
        pins = self.cell(cell_name)['pins']
        if pin not in pins:
            fail(f'Liberty cell {cell_name} has no pin {pin}')
        values = pins[pin]
        for key in ([f'{edge}_capacitance'] if edge else []) + ['capacitance']:
            if key in values:
                return float(values[key])
        fail(f'Liberty pin {cell_name}/{pin} has no capacitance')


#------------------------------------------------------------------------------
# Boolean functions of Liberty
#------------------------------------------------------------------------------

def parse_function(text):
    tokens = re.findall(r"[A-Za-z_][\w\[\]]*|[01]|[!'()*&+|^]", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def either():
        left = exclusive()
        while peek() in ('+', '|'):
            take()
            right = exclusive()
            left = (lambda a, b: lambda values: a(values) or b(values))(left, right)
        return left

    def exclusive():
        left = both()
        while peek() == '^':
            take()
            right = both()
            left = (lambda a, b: lambda values: a(values) != b(values))(left, right)
        return left

    def both():
        left = unary()
        while peek() in ('*', '&') or (peek() is not None and peek() not in ('+', '|', '^', ')')):
            if peek() in ('*', '&'):
                take()
            right = unary()
            left = (lambda a, b: lambda values: a(values) and b(values))(left, right)
        return left

    def unary():
        if peek() == '!':
            take()
            inner = unary()
            return lambda values: not inner(values)
        result = atom()
        while peek() == "'":
            take()
            result = (lambda inner: lambda values: not inner(values))(result)
        return result

    def atom():
        token = take() if peek() is not None else fail(f'cannot read function "{text}"')
        if token == '(':
            inner = either()
            if take() != ')':
                fail(f'cannot read function "{text}"')
            return inner
        if token in ('0', '1'):
            return lambda values, constant=(token == '1'): constant
        if not re.match(r'[A-Za-z_]', token):
            fail(f'cannot read function "{text}"')
        return lambda values, name=token: bool(values[name])

    result = either()
    if position != len(tokens):
        fail(f'cannot read function "{text}"')
    names = sorted(set(token for token in tokens if re.match(r'[A-Za-z_]', token)))
    return result, names


def input_pins(cell):
    return [pin for pin, values in cell['pins'].items() if values.get('direction') == 'input']


def output_function(cell, pin):
    values = cell['pins'].get(pin)
    if values is None or 'function' not in values:
        fail(f'Liberty pin {cell["name"]}/{pin} has no function')
    return parse_function(values['function'])


def combinational_setting(cell, output, data_pin, same_sense):
    """Levels of the other inputs that let data_pin steer the output with the given sense."""
    function, names = output_function(cell, output)
    others = [pin for pin in input_pins(cell) if pin != data_pin]
    for levels in itertools.product((0, 1), repeat=len(others)):
        values = dict(zip(others, levels))
        low = function({**values, data_pin: 0})
        high = function({**values, data_pin: 1})
        if low != high and high == same_sense:
            return values
    fail(f'no input setting lets {cell["name"]}/{data_pin} steer {output}')


def register_setting(cell, output, clock_pin, output_rises):
    """Data pin, its first and second level and the other levels, for a register
    whose output at two captures goes the given way."""
    ff = cell['ff']
    state, inverse = ff['states']
    if ff.get('clocked_on', '').strip() != clock_pin:
        fail(f'{cell["name"]} is not clocked on the rising edge of {clock_pin}')
    function, _ = output_function(cell, output)
    next_state, _ = parse_function(ff['next_state'])
    clear = parse_function(ff['clear'])[0] if 'clear' in ff else (lambda values: False)
    preset = parse_function(ff['preset'])[0] if 'preset' in ff else (lambda values: False)
    wanted = [function({state: level, inverse: 1 - level}) for level in (0, 1)]
    if wanted[0] == wanted[1]:
        fail(f'{cell["name"]}/{output} does not follow the state')
    first, second = (0, 1) if output_rises else (1, 0)
    state_first = wanted.index(bool(first))
    state_second = wanted.index(bool(second))
    pins = [pin for pin in input_pins(cell) if pin != clock_pin]
    for data_pin in sorted(pins, key=lambda pin: (pin != 'D', pin)):
        others = [pin for pin in pins if pin != data_pin]
        for levels in itertools.product((0, 1), repeat=len(others)):
            values = dict(zip(others, levels))
            if clear(values) or preset(values):
                continue
            for level in (0, 1):
                if (next_state({**values, data_pin: level}) == bool(state_first) and
                        next_state({**values, data_pin: 1 - level}) == bool(state_second)):
                    return data_pin, level, 1 - level, values
    fail(f'no input setting captures both levels in {cell["name"]}')


#------------------------------------------------------------------------------
# Parasitics
#------------------------------------------------------------------------------

def unescape(name):
    return re.sub(r'\\(.)', r'\1', name)


def read_spef(path, wanted):
    if not os.path.isfile(path):
        fail(f'no parasitics file {path}')
    names = {}
    units = {}
    nets = {}
    current = None
    section = None
    with open(path) as handle:
        for line in handle:
            if line.startswith('*D_NET'):
                fields = line.split()
                name = names.get(fields[1][1:], unescape(fields[1]))
                section = None
                current = None
                if name in wanted:
                    current = {'name': name, 'total': float(fields[2]) * units['C'],
                               'conn': [], 'ground': {}, 'couplings': [], 'resistors': []}
                    nets[name] = current
                continue
            if current is None:
                match = re.match(r'^\*(\d+)\s+(\S+)', line)
                if match and not line.startswith('*D_NET'):
                    names[match.group(1)] = unescape(match.group(2))
                    continue
                match = re.match(r'^\*([CR])_UNIT\s+(\S+)\s+(\S+)', line)
                if match:
                    scale = {'C': {'PF': 1e3, 'FF': 1.0}, 'R': {'OHM': 1.0, 'KOHM': 1e3}}[match.group(1)]
                    if match.group(3).upper() not in scale:
                        fail(f'{path}: unit {match.group(3)} is not known')
                    units[match.group(1)] = float(match.group(2)) * scale[match.group(3).upper()]
                continue
            if line.startswith('*END'):
                current = None
                continue
            if line.startswith(('*CONN', '*CAP', '*RES')):
                section = line.strip()
                continue
            fields = line.split()
            if not fields:
                continue

            def node(token):
                token = token.lstrip('*')
                base, colon, pin = token.partition(':')
                return unescape(names.get(base, base)) + (':' + unescape(pin) if colon else '')

            if section == '*CONN':
                kind = fields[0]
                if kind not in ('*I', '*P'):
                    fail(f'{path}: cannot read "{line.strip()}"')
                cell = fields[fields.index('*D') + 1] if '*D' in fields else None
                current['conn'].append({'node': node(fields[1]), 'port': kind == '*P',
                                        'direction': fields[2], 'cell': cell})
            elif section == '*CAP':
                if len(fields) == 3:
                    key = node(fields[1])
                    current['ground'][key] = current['ground'].get(key, 0.0) + float(fields[2]) * units['C']
                elif len(fields) == 4:
                    current['couplings'].append((node(fields[1]), node(fields[2]), float(fields[3]) * units['C']))
                else:
                    fail(f'{path}: cannot read "{line.strip()}"')
            elif section == '*RES':
                if len(fields) != 4:
                    fail(f'{path}: cannot read "{line.strip()}"')
                current['resistors'].append((node(fields[1]), node(fields[2]), float(fields[3]) * units['R']))
    missing = sorted(set(wanted) - set(nets))
    if missing:
        fail(f'{path} holds no parasitics of {", ".join(missing[:5])}')
    for net in nets.values():
        nodes = set(net['ground'])
        for first, second, _ in net['resistors']:
            nodes.update((first, second))
        for item in net['conn']:
            nodes.add(item['node'])
        net['nodes'] = nodes
    return nets


#------------------------------------------------------------------------------
# Cells of the kit
#------------------------------------------------------------------------------

class Kit:
    def __init__(self, kit_dir, corner):
        self.netlists = {}
        self.models = os.path.join(kit_dir, 'models', 'ngspice', f'7nm_{corner}.pm')
        self.osdi = os.path.join(kit_dir, 'models', 'osdi', 'bsimcmg.osdi')
        for path in (self.models, self.osdi):
            if not os.path.isfile(path):
                fail(f'no {path} in the kit')
        for flavour in ('R', 'L', 'SL'):
            path = os.path.join(kit_dir, 'netlist', f'asap7sc7p5t_28_{flavour}.sp')
            if not os.path.isfile(path):
                fail(f'no cell netlist {path}')
            self.netlists[flavour] = path
        self.texts = {}
        self.subckts = {}
        self.copies = {}

    def text(self, flavour):
        if flavour not in self.texts:
            with open(self.netlists[flavour]) as handle:
                text = handle.read()
            self.texts[flavour] = text
            for match in re.finditer(r'^\.subckt\s+(\S+)(.*)$', text, re.M | re.I):
                self.subckts[match.group(1)] = (flavour, match.start())
        return self.texts[flavour]

    def has(self, cell):
        flavour = flavour_of(cell)
        if flavour is None:
            return False
        self.text(flavour)
        return cell in self.subckts

    def subckt(self, cell):
        """The cell and its parasitic subcircuits, with the devices renamed for
        the compiled model and the width dropped, which it does not take."""
        if cell in self.copies:
            return self.copies[cell]
        flavour = flavour_of(cell)
        if not self.has(cell):
            fail(f'no cell {cell} in the kit netlists')
        text = self.text(flavour)
        blocks = []
        for name, (_, start) in self.subckts.items():
            if name == cell or name.startswith(f'PM_{cell}%'):
                end = text.index('\n.ends', start)
                blocks.append(text[start:end + 6])
        lines = []
        for raw in '\n'.join(blocks).split('\n'):
            if raw.startswith('+') and lines:
                lines[-1] += ' ' + raw[1:]
            elif raw.strip() and not raw.startswith('*'):
                lines.append(raw)
        ports = None
        result = []
        for line in lines:
            line = re.sub(r'\s\$\S+', '', line)
            if re.match(r'^M\w*\s', line):
                line = 'N' + re.sub(r'\s[Ww]=\S+', '', line)
            if line.lower().startswith(f'.subckt {cell.lower()} '):
                ports = line.split()[2:]
            result.append(line)
        self.copies[cell] = ('\n'.join(result), ports)
        return self.copies[cell]


def flavour_of(cell):
    match = re.search(r'_ASAP7_75t_(R|L|SL)$', cell or '')
    return match.group(1) if match else None


def strength_of(cell):
    match = re.match(r'^[A-Za-z0-9]+?(x\d+|xp\d+)', cell or '')
    return match.group(1) if match else 'x1'


#------------------------------------------------------------------------------
# Deck
#------------------------------------------------------------------------------

NODE_NAMES = {}
NODE_OWNERS = {}


def spice_node(name):
    """Node name for the simulator, which folds case and takes few symbols."""
    if name not in NODE_NAMES:
        base = 'n_' + re.sub(r'[^a-z0-9]', '_', name.lower())
        node = base
        count = 1
        while node in NODE_OWNERS:
            count += 1
            node = f'{base}_{count}'
        NODE_NAMES[name] = node
        NODE_OWNERS[node] = name
    return NODE_NAMES[name]


class Deck:
    def __init__(self, title):
        self.title = title
        self.lines = []
        self.count = 0

    def element(self, kind, first, second, value):
        self.count += 1
        self.lines.append(f'{kind}{self.count} {first} {second} {value:.6g}')

    def resistor(self, first, second, ohms):
        self.element('R', first, second, max(ohms, 1e-3))

    def capacitor(self, first, second, femtofarads):
        if femtofarads > 0:
            self.element('C', first, second, femtofarads * 1e-15)

    def add(self, line):
        self.lines.append(line)


def ramp(start_level, end_level, middle, full, vdd):
    """Piecewise-linear ramp whose 50 % point is at middle (ps)."""
    low = start_level * vdd
    high = end_level * vdd
    begin = middle - full / 2
    if begin <= 1:
        fail(f'a ramp would start at {begin:.1f} ps')
    return f'pwl(0 {low:.4g} {begin:.4f}p {low:.4g} {begin + full:.4f}p {high:.4g})'


def level_source(node, level, vdd, name):
    return f'V{name} {node} 0 {level * vdd:.4g}'


class Stage:
    """Victim and neighbour lines of one net, ready to be written as decks."""

    def __init__(self, victim, spef, liberty, kit, options):
        self.victim = victim
        self.options = options
        self.spef = spef
        self.liberty = liberty
        self.kit = kit
        plain = victim['stages']['plain']
        self.plain = plain
        self.rises = plain['output_edge'] == 'rise'

        driver_cell = victim['driver_cell']
        header = liberty.header(liberty.cell(driver_cell)['library'])
        self.vdd = header['nom_voltage']
        self.temperature = header['nom_temperature']
        edge = 'rise' if plain['input_edge'] == 'rise' else 'fall'
        lower = header[f'slew_lower_threshold_pct_{edge}'] / 100
        upper = header[f'slew_upper_threshold_pct_{edge}'] / 100
        self.slew_share = (upper - lower) / header['slew_derate_from_library']
        self.thresholds = (lower, upper)
        self.middle = header['input_threshold_pct_rise'] / 100
        self.header = header

        net = spef[victim['name']]
        self.net = net
        self.driver_node = self.conn_node(net, victim['driver'])
        self.load_node = self.conn_node(net, plain['load'])
        self.loads = [item for item in net['conn'] if item['direction'] == 'I' and not item['port']]
        load_edge = 'rise' if self.rises else 'fall'
        self.load_caps = {item['node']: self.pin_cap(item, load_edge) for item in self.loads}

        self.victim_flavour = flavour_of(driver_cell) or 'R'
        self.neighbours = []
        named = {item['net']: item for item in victim['neighbours']}
        total = sum(item['coupling'] for item in victim['neighbours'])
        if abs(total - victim['coupled']) > max(0.02, 0.01 * victim['coupled']):
            fail(f'{victim["name"]}: the neighbours add up to {total:.3f} fF, the net lists {victim["coupled"]:.3f}')
        for item in victim['neighbours']:
            self.neighbours.append(self.neighbour(item))
        self.pairs = {}
        for first, second, value in net['couplings']:
            owner = self.node_net(second)
            if owner not in named:
                fail(f'{victim["name"]}: coupling to {second}, which is on no listed neighbour')
            self.pairs.setdefault(owner, []).append((first, second, value))

    def conn_node(self, net, pin):
        instance, slash, port = pin.rpartition('/')
        node = f'{instance}:{port}' if slash else pin
        for item in net['conn']:
            if item['node'] == node:
                return node
        fail(f'{net["name"]}: pin {pin} is not on the net in the parasitics')

    def node_net(self, node):
        if not hasattr(self, 'owners'):
            self.owners = {}
            for name, net in self.spef.items():
                for member in net['nodes']:
                    self.owners.setdefault(member, name)
        if node not in self.owners:
            fail(f'node {node} belongs to no net read from the parasitics')
        return self.owners[node]

    def pin_cap(self, item, edge=None):
        instance, _, pin = item['node'].rpartition(':')
        if item['cell'] is None:
            fail(f'no cell for {item["node"]} in the parasitics')
        return self.liberty.pin_capacitance(item['cell'], pin, edge)

    def neighbour(self, item):
        net = self.spef[item['net']]
        driver = None
        for entry in net['conn']:
            if (entry['direction'] == 'O' and not entry['port']) or (entry['port'] and entry['direction'] == 'I'):
                driver = entry['node']
                break
        if driver is None:
            fail(f'neighbour {item["net"]} has no driver in the parasitics')
        loads = [entry for entry in net['conn'] if entry['direction'] == 'I' and not entry['port']]
        load_caps = {entry['node']: self.pin_cap(entry) for entry in loads}
        cell, source = self.stand_in(item)
        slew = item['slew'] if item['kind'] not in ('port', 'macro') and item['slew'] > 0 else self.plain['input_slew']
        return {**item, 'spef': net, 'driver_node': driver, 'load_caps': load_caps,
                'model_cell': cell, 'model_source': source, 'model_slew': slew,
                'switching': item['window'] is not None}

    def stand_in(self, item):
        """The cell that drives a neighbour in the deck: its own inverter or
        buffer, else an inverter of its drive strength and flavour."""
        cell = item['cell']
        if item['kind'] in ('inverter', 'buffer') and self.kit.has(cell):
            return cell, 'own'
        flavour = flavour_of(cell) or self.victim_flavour
        if item['kind'] in ('inverter', 'buffer', 'cell'):
            candidate = f'INV{strength_of(cell)}_ASAP7_75t_{flavour}'
            if self.kit.has(candidate):
                return candidate, 'strength'
        return f'INVx1_ASAP7_75t_{flavour}', 'unknown'

    #--------------------------------------------------------------------------
    # Lines
    #--------------------------------------------------------------------------

    def ladder(self, deck, prefix, ohms, ground, segments):
        nodes = [f'{prefix}_{index}' for index in range(segments + 1)]
        for index in range(segments):
            deck.resistor(nodes[index], nodes[index + 1], ohms / segments)
        for index, node in enumerate(nodes):
            share = 0.5 if index in (0, segments) else 1.0
            deck.capacitor(node, '0', ground * share / segments)
        return nodes

    @staticmethod
    def ladder_shares(segments):
        return [(0.5 if index in (0, segments) else 1.0) / segments for index in range(segments + 1)]

    def victim_line(self, deck, network, grounded, modelled):
        """Victim wires; returns its driver node, far node and coupling points."""
        victim = self.victim
        net = self.net
        segments = self.options.segments
        wire_total = net['total']
        named_total = sum(item['coupling'] for item in self.neighbours)
        points = {}
        if network == 'ladder':
            ground = wire_total - (0 if grounded else sum(item['coupling'] for item in self.neighbours if item['net'] in modelled))
            nodes = self.ladder(deck, 'v', sum(value for _, _, value in net['resistors']), ground, segments)
            for node, cap in ((nodes[-1], sum(self.load_caps.values())),):
                deck.capacitor(node, '0', cap)
            shares = self.ladder_shares(segments)
            for item in self.neighbours:
                if item['net'] in modelled and not grounded:
                    points[item['net']] = [(nodes[index], share * item['coupling'])
                                           for index, share in enumerate(shares)]
            return nodes[0], nodes[-1], points

        # Extracted network: the couplings that the file keeps stay where
        # they are, the small ones it grounded are spread by ground capacitance.
        kept = {name: sum(value for _, _, value in pairs) for name, pairs in self.pairs.items()}
        small = {item['net']: item['coupling'] for item in self.neighbours if item['net'] not in self.pairs}
        ground_total = sum(net['ground'].values())
        moved = 0 if grounded else sum(value for name, value in small.items() if name in modelled)
        if moved > ground_total:
            fail(f'{victim["name"]}: the small couplings exceed the ground capacitance')
        scale = 1 - moved / ground_total
        for first, second, ohms in net['resistors']:
            deck.resistor(spice_node(first), spice_node(second), ohms)
        for node, cap in net['ground'].items():
            deck.capacitor(spice_node(node), '0', cap * scale)
        for node, cap in self.load_caps.items():
            deck.capacitor(spice_node(node), '0', cap)
        for name, pairs in self.pairs.items():
            for first, second, value in pairs:
                if grounded or name not in modelled:
                    deck.capacitor(spice_node(first), '0', value)
                else:
                    points.setdefault(name, []).append((spice_node(first), value, spice_node(second)))
        if not grounded:
            for name, value in small.items():
                if name in modelled:
                    points[name] = [(spice_node(node), value * cap / ground_total)
                                    for node, cap in net['ground'].items() if cap > 0]
        return spice_node(self.driver_node), spice_node(self.load_node), points

    def neighbour_line(self, deck, network, item, index, points):
        """One neighbour's wires and couplings; returns its driver node."""
        net = item['spef']
        victim_nodes = self.net['nodes']
        if network == 'ladder':
            segments = self.options.segments
            ohms = sum(value for _, _, value in net['resistors'])
            nodes = self.ladder(deck, f'a{index}', ohms, net['total'] - item['coupling'], segments)
            deck.capacitor(nodes[-1], '0', sum(item['load_caps'].values()))
            for (victim_node, value), node in zip(points, nodes):
                deck.capacitor(victim_node, node, value)
            return nodes[0]

        prefix = f'a{index}_'
        kept = item['net'] in self.pairs
        ground = {node: cap for node, cap in net['ground'].items()}
        for first, second, value in net['couplings']:
            if second not in victim_nodes:
                ground[first] = ground.get(first, 0.0) + value
        if not kept:
            total = sum(ground.values())
            if total < item['coupling']:
                fail(f'neighbour {item["net"]} has less ground capacitance than its coupling')
            scale = 1 - item['coupling'] / total
            ground = {node: cap * scale for node, cap in ground.items()}
        for first, second, ohms in net['resistors']:
            deck.resistor(prefix + spice_node(first), prefix + spice_node(second), ohms)
        for node, cap in ground.items():
            deck.capacitor(prefix + spice_node(node), '0', cap)
        for node, cap in item['load_caps'].items():
            deck.capacitor(prefix + spice_node(node), '0', cap)
        if kept:
            for victim_node, value, other in points:
                deck.capacitor(victim_node, prefix + other, value)
        else:
            target = prefix + spice_node(max(net['ground'], key=net['ground'].get) if net['ground'] else item['driver_node'])
            for victim_node, value in points:
                deck.capacitor(victim_node, target, value)
        return prefix + spice_node(item['driver_node'])

    #--------------------------------------------------------------------------
    # Drivers
    #--------------------------------------------------------------------------

    def instance(self, deck, name, cell, pins):
        _, ports = self.kit.subckt(cell)
        if ports is None:
            fail(f'no port list for {cell}')
        nodes = []
        for port in ports:
            if port.upper() == 'VSS':
                nodes.append('0')
            elif port.upper() == 'VDD':
                nodes.append('vdd')
            elif port in pins:
                nodes.append(pins[port])
            else:
                fail(f'no connection for {cell}/{port}')
        deck.add(f'X{name} {" ".join(nodes)} {cell}')

    def victim_driver(self, deck, output, launch, held):
        """The victim's driver cell with its input edge at launch (ps); returns
        the input node whose 50 % point starts the delay."""
        cell = self.liberty.cell(self.victim['driver_cell'])
        input_pin = self.plain['input'].rpartition('/')[2]
        output_pin = self.victim['driver'].rpartition('/')[2]
        full = self.plain['input_slew'] / self.slew_share
        pins = {output_pin: output}
        input_rises = self.plain['input_edge'] == 'rise'
        if cell['ff'] is not None:
            if not input_rises:
                fail(f'{cell["name"]}: only rising clock edges are set up')
            data_pin, first, second, others = register_setting(cell, output_pin, input_pin, self.rises)
            capture = launch - self.options.capture_lead
            if held:
                deck.add(f'Vclk vin 0 0')
            else:
                deck.add(f'Vclk vin 0 pwl(0 0 {capture - full / 2:.4f}p 0 {capture + full / 2:.4f}p {self.vdd:.4g} '
                         f'{capture + self.options.capture_lead / 2 - full / 2:.4f}p {self.vdd:.4g} '
                         f'{capture + self.options.capture_lead / 2 + full / 2:.4f}p 0 '
                         f'{launch - full / 2:.4f}p 0 {launch + full / 2:.4f}p {self.vdd:.4g})')
            change = capture + self.options.capture_lead / 4
            deck.add(f'Vdata vdata 0 pwl(0 {first * self.vdd:.4g} {change:.4f}p {first * self.vdd:.4g} '
                     f'{change + full:.4f}p {second * self.vdd:.4g})')
            pins[input_pin] = 'vin'
            pins[data_pin] = 'vdata'
        else:
            others = combinational_setting(cell, output_pin, input_pin, input_rises == self.rises)
            start, end = (0, 1) if input_rises else (1, 0)
            if held:
                deck.add(level_source('vin', start, self.vdd, 'in'))
            else:
                deck.add(f'Vin vin 0 {ramp(start, end, launch, full, self.vdd)}')
            pins[input_pin] = 'vin'
        for pin, level in others.items():
            pins[pin] = 'vdd' if level else '0'
        self.instance(deck, 'victim', cell['name'], pins)
        return 'vin'

    def aggressor_driver(self, deck, item, index, output, start_level, end_level, middle):
        """Neighbour's driver; start and end are its output levels, middle the
        50 % time of its input (None holds it)."""
        cell = self.liberty.cell(item['model_cell'])
        outputs = [pin for pin, values in cell['pins'].items() if values.get('direction') == 'output']
        inputs = input_pins(cell)
        if len(outputs) != 1 or len(inputs) != 1:
            fail(f'{cell["name"]} is not a one-input cell')
        function, _ = output_function(cell, outputs[0])
        inverting = function({inputs[0]: 1}) == 0
        first = 1 - start_level if inverting else start_level
        last = 1 - end_level if inverting else end_level
        node = f'ain{index}'
        if middle is None:
            deck.add(level_source(node, first, self.vdd, f'a{index}'))
        else:
            full = item['model_slew'] / self.slew_share
            deck.add(f'Va{index} {node} 0 {ramp(first, last, middle, full, self.vdd)}')
        self.instance(deck, f'a{index}', cell['name'], {inputs[0]: node, outputs[0]: output})
        return node

    #--------------------------------------------------------------------------
    # Cases
    #--------------------------------------------------------------------------

    def deck(self, network, case, launch, offset=None, delays=None, stop=None):
        """Deck of one case. Case is grounded, quiet, opposite, same, or
        probe_opposite and probe_same, which time the neighbours alone."""
        victim = self.victim
        deck = Deck(f'{victim["name"]} {network} {case}')
        grounded = case == 'grounded'
        modelled = set() if grounded else {item['net'] for item in self.neighbours}
        probing = case.startswith('probe_')
        direction = case.replace('probe_', '')
        vdd = self.vdd
        deck.add(f'Vdd vdd 0 {vdd:.4g}')

        driver_node, far_node, points = self.victim_line(deck, network, grounded, modelled)
        self.victim_driver(deck, driver_node, launch, held=probing)

        victim_start = 0 if self.rises else 1
        victim_end = 1 - victim_start
        measures = []
        for index, item in enumerate(self.neighbours):
            if item['net'] not in modelled:
                continue
            output = self.neighbour_line(deck, network, item, index, points.get(item['net'], []))
            if direction == 'same':
                start, end = victim_start, victim_end
            else:
                start, end = victim_end, victim_start
            middle = None
            if item['switching'] and case not in ('quiet',):
                if probing:
                    middle = launch
                else:
                    middle = launch + offset - delays[item['net']]
            self.aggressor_driver(deck, item, index, output, start, end, middle)
            if probing and middle is not None:
                edge = 'rise' if end > start else 'fall'
                measures.append(f'.measure tran d{index} when v({output})={vdd * self.middle:.4g} '
                                f'td={launch - item["model_slew"] / self.slew_share:.4f}p {edge}=1')

        if stop is None:
            stop = launch + self.options.settle
        half = vdd * self.middle
        edge = 'rise' if self.rises else 'fall'
        input_edge = self.plain['input_edge']
        lower, upper = (vdd * level for level in self.thresholds)
        full = self.plain['input_slew'] / self.slew_share
        if not probing:
            measures.append(f'.measure tran delay trig v(vin) val={half:.4g} td={launch - full:.4f}p {input_edge}=1 '
                            f'targ v({far_node}) val={half:.4g} {edge}=LAST')
            first, second = (lower, upper) if self.rises else (upper, lower)
            measures.append(f'.measure tran slew trig v({far_node}) val={first:.4g} {edge}=LAST '
                            f'targ v({far_node}) val={second:.4g} {edge}=LAST')
            measures.append(f'.measure tran driven trig v(vin) val={half:.4g} td={launch - full:.4f}p {input_edge}=1 '
                            f'targ v({driver_node}) val={half:.4g} {edge}=LAST')

        text = [f'* {deck.title}',
                f'.include {self.kit.models}',
                '.include cells.sp',
                f'.temp {self.temperature:g}',
                '.option reltol=1e-4 method=gear',
                *deck.lines,
                f'.tran 0.5p {stop:.1f}p 0 {self.options.max_step}p',
                *measures,
                '.end']
        names = [line.split()[2] for line in measures]
        return '\n'.join(text) + '\n', names, stop

    def cells(self):
        names = {self.victim['driver_cell']} | {item['model_cell'] for item in self.neighbours}
        return sorted(names)


#------------------------------------------------------------------------------
# Simulation
#------------------------------------------------------------------------------

MEASURE = re.compile(r'^\s*(\w+)\s*=\s*([-+]?\d[\d.]*(?:[eE][-+]?\d+)?)')


def simulate(ngspice, folder, name, text, measures):
    deck = os.path.join(folder, f'{name}.sp')
    log = os.path.join(folder, f'{name}.log')
    with open(deck, 'w') as handle:
        handle.write(text)
    environment = dict(os.environ, OMP_NUM_THREADS='1')
    try:
        result = subprocess.run([ngspice, '-b', os.path.basename(deck)], cwd=folder, env=environment,
                                stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True, timeout=900)
    except FileNotFoundError:
        fail(f'cannot run {ngspice}')
    except subprocess.TimeoutExpired:
        fail(f'{deck}: the simulator ran out of time')
    with open(log, 'w') as handle:
        handle.write(result.stdout)
    if result.returncode != 0:
        fail(f'{deck}: the simulator stopped with code {result.returncode}, see {log}')
    values = {}
    for line in result.stdout.splitlines():
        match = MEASURE.match(line)
        if match and match.group(1).lower() in measures:
            values[match.group(1).lower()] = float(match.group(2)) * 1e12
    errors = [line for line in result.stdout.splitlines()
              if re.search(r'\berror\b|aborted|timestep too small', line, re.I)]
    missing = [measure for measure in measures if measure not in values]
    if missing:
        detail = f'; {errors[0].strip()}' if errors else ''
        fail(f'{deck}: no {", ".join(missing[:4])} measured{detail}, see {log}')
    if errors:
        fail(f'{deck}: {errors[0].strip()}, see {log}')
    return values


class Runner:
    def __init__(self, ngspice, threads):
        self.ngspice = ngspice
        self.pool = concurrent.futures.ThreadPoolExecutor(max_workers=threads)
        self.runs = 0

    def run(self, jobs):
        """jobs: list of (folder, name, text, measures); returns values in order."""
        futures = [self.pool.submit(simulate, self.ngspice, *job) for job in jobs]
        self.runs += len(jobs)
        return [future.result() for future in futures]


#------------------------------------------------------------------------------
# Sweeps
#------------------------------------------------------------------------------

def sweep(stage, runner, folder, network, case, launch, delays, window, worse, settle_stop):
    """Common offset of the neighbours' output edges from the victim's input
    edge, coarse and then fine; returns (offset, values) of the worst case."""
    low, high = window
    coarse = max(2.0, (high - low) / stage.options.points)
    offsets = [low + index * coarse for index in range(int(round((high - low) / coarse)) + 1)]

    def batch(values):
        jobs = []
        for offset in values:
            text, names, _ = stage.deck(network, case, launch, offset, delays, settle_stop)
            jobs.append((folder, f'{case}_{offset:+.1f}'.replace('+', 'p').replace('-', 'm'), text, names))
        return list(zip(values, runner.run(jobs)))

    results = batch(offsets)
    best = worse(results, key=lambda item: item[1]['delay'])
    fine = [best[0] + fraction * coarse for fraction in (-0.75, -0.5, -0.25, 0.25, 0.5, 0.75)]
    results += batch(fine)
    return worse(results, key=lambda item: item[1]['delay'])


def analyse(stage, runner, work, network):
    name = stage.victim['name']
    folder = os.path.join(work, name, network)
    os.makedirs(folder, exist_ok=True)
    with open(os.path.join(folder, '.spiceinit'), 'w') as handle:
        handle.write(f'osdi {stage.kit.osdi}\n')
    with open(os.path.join(folder, 'cells.sp'), 'w') as handle:
        handle.write(f'* Kit cells of {name}, copied from the kit netlists\n')
        for cell in stage.cells():
            handle.write(stage.kit.subckt(cell)[0] + '\n\n')

    launch = stage.options.launch
    result = {}
    jobs = []
    for case in ('grounded', 'quiet', 'probe_opposite', 'probe_same'):
        text, names, _ = stage.deck(network, case, launch)
        jobs.append((folder, case, text, names))
    grounded, quiet, probe_opposite, probe_same = runner.run(jobs)
    result['grounded'] = grounded
    result['quiet'] = quiet

    delays = {}
    for direction, probe in (('opposite', probe_opposite), ('same', probe_same)):
        delays[direction] = {}
        for index, item in enumerate(stage.neighbours):
            if item['switching']:
                key = f'd{index}'
                delays[direction][item['net']] = probe[key] - launch
    result['neighbour_delays'] = delays

    # The neighbours' edges are swept from before the victim's input edge to
    # past its far end settling, and the simulation runs long enough for the
    # victim to settle behind the latest of them.
    full = stage.plain['input_slew'] / stage.slew_share
    window = (-full - stage.options.lead, quiet['delay'] + 2 * quiet['slew'])
    latest = max([0.0] + [value for values in delays.values() for value in values.values()])
    if launch + window[0] - latest - 200 < 0:
        fail(f'{name}: a neighbour takes {latest:.0f} ps, more than the launch time allows')
    stop = launch + window[1] + 2 * (quiet['delay'] + quiet['slew']) + stage.options.settle / 2
    result['window'] = window
    result['opposite'] = sweep(stage, runner, folder, network, 'opposite', launch, delays['opposite'], window, max, stop)
    result['same'] = sweep(stage, runner, folder, network, 'same', launch, delays['same'], window, min, stop)
    return result


#------------------------------------------------------------------------------
# Report
#------------------------------------------------------------------------------

def write_report(path, listing, stages, results, runner, seconds, options):
    lines = []

    def line(text=''):
        lines.append(text)

    def title(text):
        line()
        line('#' + '-' * 78)
        line(f'# {text}')
        line('#' + '-' * 78)

    corner = listing['corner']
    factor = listing['factor']
    first = stages[listing['order'][0]]
    line('#' + '=' * 78)
    line(f'# Circuit simulation of crosstalk on victim nets at {corner}')
    line('#' + '=' * 78)
    line(f'{"database":<14} {listing["database"]}')
    line(f'{"parasitics":<14} {listing["spef"]}, couplings kept by pairs of nets')
    line(f'{"models":<14} {first.kit.models}, {first.kit.osdi}')
    line(f'{"cells":<14} kit transistor netlists with cell parasitics ({", ".join(sorted(set(os.path.basename(p) for p in first.kit.netlists.values())))})')
    line(f'{"supply":<14} {first.vdd:g} V, {first.temperature:g} C, the nom_voltage and nom_temperature of '
         f'{os.path.basename(first.liberty.cell(first.victim["driver_cell"])["library"])}')
    line(f'{"simulator":<14} {options.ngspice} in batch mode, {runner.runs} runs on {options.threads} threads, {seconds:.0f} s')
    line(f'{"networks":<14} ladder: {options.segments} segments of the net\'s total resistance and ground capacitance, '
         f'loads at the end;')
    line(f'{"":<14} extracted: the nets\' own resistor and capacitor networks, loads at their pins')
    line(f'{"not modelled":<14} inductance, the supply grid\'s own noise, the timer\'s windows (every switching')
    line(f'{"":<14} neighbour is aligned), couplings among the neighbours (grounded), drivers of cells that')
    line(f'{"":<14} are no inverter or buffer (an inverter of their strength stands in)')

    title('Stage delay from the driver\'s input to the path\'s load, ps')
    line('Plain, coupled and static are the timer\'s cell and wire delay of the stage on the worst setup path:')
    line(f'without crosstalk, with the router\'s crosstalk, and with every kept coupling grounded at {factor}x.')
    line('Grounded, quiet, opposite and same are simulated: couplings grounded at 1x, neighbours held,')
    line('neighbours switching against the victim at the worst alignment, and with it at the best one.')
    line()
    columns = '%-9s %-10s %8s %8s %8s %9s %8s %9s %8s %8s %8s'
    line(columns % ('net', 'network', 'plain', 'coupled', 'static', 'grounded', 'quiet', 'opposite', 'same',
                    'offset', 'check'))
    verdicts = []
    checks = []
    for name in listing['order']:
        victim = stages[name].victim
        timer = {state: victim['stages'][state]['cell'] + victim['stages'][state]['wire']
                 for state in ('plain', 'coupled', 'static')}
        for network in options.networks:
            result = results[name][network]
            grounded = result['grounded']['delay']
            error = grounded / timer['plain'] - 1
            checks.append((name, network, grounded, timer['plain'], error))
            line(columns % (name, network, f'{timer["plain"]:.1f}', f'{timer["coupled"]:.1f}', f'{timer["static"]:.1f}',
                            f'{grounded:.1f}', f'{result["quiet"]["delay"]:.1f}',
                            f'{result["opposite"][1]["delay"]:.1f}', f'{result["same"][1]["delay"]:.1f}',
                            f'{result["opposite"][0]:+.0f}', f'{100 * error:+.0f} %'))
            push = result['opposite'][1]['delay'] - result['quiet']['delay']
            verdicts.append((name, network, push, timer['coupled'] - timer['plain'], timer['static'] - timer['plain']))
    line()
    line('Offset is the time of the neighbours\' 50 % output edges after the victim\'s input edge at the worst')
    line('opposite alignment. Check is the grounded simulation against the timer\'s plain stage.')

    title('Far-end slew, 10 to 90 %, ps')
    slews = '%-9s %-10s %8s %8s %8s %9s %8s %9s %8s'
    line(slews % ('net', 'network', 'plain', 'coupled', 'static', 'grounded', 'quiet', 'opposite', 'same'))
    for name in listing['order']:
        victim = stages[name].victim
        for network in options.networks:
            result = results[name][network]
            line(slews % (name, network, *(f'{victim["stages"][state]["load_slew"]:.1f}'
                                                   for state in ('plain', 'coupled', 'static')),
                                  f'{result["grounded"]["slew"]:.1f}', f'{result["quiet"]["slew"]:.1f}',
                                  f'{result["opposite"][1]["slew"]:.1f}', f'{result["same"][1]["slew"]:.1f}'))

    title('Victims and their neighbours')
    line('Couplings are from the router\'s extraction, in fF. Own drivers are the neighbours\' own inverters')
    line('and buffers; the others are stood in for by an inverter of their strength, or an INVx1 where the')
    line('driver is a port or macro. Overlap is the coupling of neighbours whose timing window meets the victim\'s.')
    line()
    line('%-9s %-44s %7s %7s %7s %6s %5s %5s %5s %6s %8s' % ('net', 'driver', 'wire', 'coupled', 'R ohm', 'lines',
                                                           'own', 'inv', 'held', 'kept', 'overlap'))
    for name in listing['order']:
        stage = stages[name]
        victim = stage.victim
        neighbours = stage.neighbours
        own = sum(1 for item in neighbours if item['model_source'] == 'own')
        held = sum(1 for item in neighbours if not item['switching'])
        kept = sum(sum(value for _, _, value in pairs) for pairs in stage.pairs.values())
        early, late = victim['window']
        margin = victim['stages']['plain']['output_slew']
        overlap = sum(item['coupling'] for item in neighbours if item['window'] is not None and
                      item['window'][0] <= late + margin and item['window'][1] >= early - margin)
        ohms = sum(value for _, _, value in stage.net['resistors'])
        line('%-9s %-44s %7.2f %7.2f %7.0f %6d %5d %5d %5d %6.2f %8.2f' % (
            name, f'{victim["driver"]} ({victim["driver_cell"]})', victim['wire'], victim['coupled'], ohms,
            len(neighbours), own, len(neighbours) - own, held, kept, overlap))
    line()
    line('Kept is the coupling that the parasitics file keeps by pairs; the rest of the coupled capacitance')
    line('lies in pairs too small for the file, which grounds them, and which the static timing therefore')
    line('sees at 1x.')

    title('Deck check')
    line(f'With the couplings grounded and no neighbours the deck must come within {100 * options.tolerance:.0f} % of the')
    line('timer\'s plain stage.')
    line()
    failures = []
    for name, network, simulated, plain, error in checks:
        state = 'pass' if abs(error) <= options.tolerance else 'FAIL'
        if state == 'FAIL':
            failures.append(f'{name} {network} {100 * error:+.0f} %')
        line(f'{name:<9} {network:<10} simulated {simulated:7.1f} ps, timer {plain:7.1f} ps, {100 * error:+5.1f} %  {state}')

    title('Verdict')
    line('Push is the delay that crosstalk adds: opposite less quiet for the simulation, coupled or static')
    line('less plain for the timer.')
    line()
    line('%-9s %-10s %9s %9s %9s  %s' % ('net', 'network', 'simulated', 'router', 'static', 'nearer'))
    supports = set()
    for name, network, push, router, static in verdicts:
        nearer = 'static' if abs(push - static) <= abs(push - router) else 'router'
        supports.add(nearer)
        line('%-9s %-10s %9.1f %9.1f %9.1f  %s' % (name, network, push, router, static, nearer))
    line()
    if supports == {'static'}:
        summary = (f'The simulation supports the static figure: grounding the couplings at {factor}x bounds the '
                   f'crosstalk delay, and the router\'s coupled delay is pessimistic.')
    elif supports == {'router'}:
        summary = 'The simulation supports the router\'s coupled figure, and the static bound is optimistic.'
    else:
        summary = 'The simulation supports neither figure on every net: see the verdict table.'
    line(summary)
    over = [f'{name} {network}' for name, network, push, router, static in verdicts if push > static + 0.5]
    if over:
        line(f'The simulated push exceeds the static push on: {", ".join(over)}.')

    text = '\n'.join(lines) + '\n'
    with open(path, 'w') as handle:
        handle.write(text)
    sys.stdout.write(text)
    return summary, failures


#------------------------------------------------------------------------------
# Main
#------------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description='Simulates victim nets with their neighbours in ngspice.')
    parser.add_argument('--listing', required=True, help='victims listing of the timing step')
    parser.add_argument('--kit', required=True, help='the ASAP7 kit folder')
    parser.add_argument('--work', required=True, help='folder for decks and logs')
    parser.add_argument('--report', required=True)
    parser.add_argument('--ngspice', default='ngspice')
    parser.add_argument('--threads', type=int, default=2)
    parser.add_argument('--networks', default='ladder,extracted')
    parser.add_argument('--segments', type=int, default=20)
    parser.add_argument('--points', type=int, default=24, help='coarse steps of each alignment sweep')
    parser.add_argument('--launch', type=float, default=800.0, help='input edge of the victim, ps')
    parser.add_argument('--capture-lead', type=float, default=400.0, help='first clock edge before the launch, ps')
    parser.add_argument('--lead', type=float, default=60.0, help='sweep start before the input ramp, ps')
    parser.add_argument('--settle', type=float, default=2500.0, help='simulated time after the launch, ps')
    parser.add_argument('--max-step', type=float, default=2.0, help='largest time step, ps')
    parser.add_argument('--tolerance', type=float, default=0.20, help='deck check against plain timing')
    options = parser.parse_args()
    options.networks = [item for item in options.networks.split(',') if item]
    for network in options.networks:
        if network not in ('ladder', 'extracted'):
            fail(f'network must be ladder or extracted, not {network}')

    start = time.time()
    listing = read_listing(options.listing)
    liberty = Liberty(listing['libraries'])
    kit = Kit(options.kit, listing['corner'])
    wanted = set(listing['order'])
    for victim in listing['victims'].values():
        wanted.update(item['net'] for item in victim['neighbours'])
    spef = read_spef(listing['spef'], wanted)

    runner = Runner(options.ngspice, options.threads)
    stages = {}
    results = {}
    for name in listing['order']:
        stage = Stage(listing['victims'][name], spef, liberty, kit, options)
        stages[name] = stage
        results[name] = {}
        for network in options.networks:
            begin = time.time()
            results[name][network] = analyse(stage, runner, options.work, network)
            print(f'COUPLING SPICE {name} {network}: {time.time() - begin:.0f} s')
    seconds = time.time() - start
    summary, failures = write_report(options.report, listing, stages, results, runner, seconds, options)
    if failures:
        fail(f'the deck check failed: {", ".join(failures)}')
    print(f'COUPLING SPICE DONE: {options.report}, {runner.runs} runs, {seconds:.0f} s')
    print(f'COUPLING SPICE VERDICT: {summary}')


if __name__ == '__main__':
    try:
        main()
    except Failure as error:
        print(f'COUPLING SPICE FAIL: {error}')
        sys.exit(1)
