#!/usr/bin/env python3
#==============================================================================
# coupling_spice.py : circuit simulation of crosstalk on victim nets
#==============================================================================

import argparse
import concurrent.futures
import gzip
import itertools
import json
import os
import re
import subprocess
import sys
import textwrap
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
    listing = {'libraries': [], 'victims': {}, 'order': [], 'worst': {}}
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
                if key in ('level', 'corner', 'edge', 'mode', 'scope', 'factor', 'static', 'database', 'spef') \
                        and len(values) == 1:
                    listing[key] = values[0]
                elif key == 'port_driver' and len(values) in (1, 2):
                    listing[key] = None if values == ['none'] else tuple(values)
                elif key == 'worst' and len(values) == 2:
                    listing['worst'][values[0]] = float(values[1])
                elif key == 'pick' and len(values) == 3:
                    listing.setdefault('picks', {})[values[0]] = (values[1], float(values[2]))
                elif key == 'library' and len(values) == 1:
                    listing['libraries'].append(values[0])
                elif key == 'victim' and len(values) == 1:
                    victims[values[0]] = {'name': values[0], 'stages': {}, 'neighbours': []}
                    listing['order'].append(values[0])
                elif key == 'path' and len(values) == 4:
                    net = victim(values[0], number)
                    net['start'], net['end'], net['slack'] = values[1], values[2], float(values[3])
                elif key == 'wires' and len(values) >= 2:
                    net = victim(values[0], number)
                    net['length'] = float(values[1])
                    net['layers'] = [(layer, float(um)) for layer, _, um in
                                     (item.partition(':') for item in values[2:])]
                elif key == 'driver' and len(values) == 4:
                    net = victim(values[0], number)
                    net['driver'], net['driver_cell'], net['driver_kind'] = values[1:]
                elif key == 'window' and len(values) == 3:
                    window = None if values[1] == 'none' else (float(values[1]), float(values[2]))
                    victim(values[0], number)['window'] = window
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

    for key in ('level', 'corner', 'edge', 'mode', 'scope', 'factor', 'static', 'database', 'spef', 'port_driver'):
        if key not in listing:
            fail(f'{path}: no {key} line')
    if listing['edge'] not in ('setup', 'hold'):
        fail(f'{path}: edge is {listing["edge"]}, not setup or hold')
    for state in ('plain', 'coupled', 'static'):
        if state not in listing['worst']:
            fail(f'{path}: no worst {state} line')
    if not listing['libraries']:
        fail(f'{path}: no library lines')
    if not victims:
        fail(f'{path}: no victim nets')
    for name, net in victims.items():
        for key in ('start', 'driver', 'wire', 'window', 'length'):
            if key not in net:
                fail(f'{path}: victim {name} has no {key} line')
        for state in ('plain', 'nominal', 'coupled', 'static'):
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
        self.farads = {}
        for path in files:
            if not os.path.isfile(path):
                fail(f'no Liberty file {path}')
            with open_text(path) as handle:
                text = handle.read()
            self.texts[path] = text
            unit = re.search(r'capacitive_load_unit\s*\(\s*([0-9.]+)\s*,\s*"?(ff|pf)"?\s*\)', text[:20000], re.I)
            if not unit:
                fail(f'{path}: no capacitive_load_unit')
            self.farads[path] = float(unit.group(1)) * {'ff': 1.0, 'pf': 1e3}[unit.group(2).lower()]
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
        # A bus gives its bits' attributes once, under the bus name.
        for match in re.finditer(r'\b(?:pin|bus)\s*\(\s*"?([^")\s]+)"?\s*\)\s*\{', body):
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
        cell = self.cell(cell_name)
        pins = cell['pins']
        bus = re.sub(r'\[\d+\]$', '', pin)
        if pin not in pins and bus not in pins:
            fail(f'Liberty cell {cell_name} has no pin {pin}')
        values = pins[pin] if pin in pins else pins[bus]
        for key in ([f'{edge}_capacitance'] if edge else []) + ['capacitance']:
            if key in values:
                return float(values[key]) * self.farads[cell['library']]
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
    """Cells of the kit in two views: extracted, with the cell's own wiring
    (the victim's driver), and schematic, transistors alone (the neighbours'
    drivers, which would otherwise take most of the simulation time)."""

    VIEWS = {'extracted': '.sp', 'schematic': '.cdl'}

    def __init__(self, kit_dir, corner):
        self.netlists = {}
        self.models = os.path.join(kit_dir, 'models', 'ngspice', f'7nm_{corner}.pm')
        self.osdi = os.path.join(kit_dir, 'models', 'osdi', 'bsimcmg.osdi')
        for path in (self.models, self.osdi):
            if not os.path.isfile(path):
                fail(f'no {path} in the kit')
        for view, suffix in self.VIEWS.items():
            for flavour in ('R', 'L', 'SL'):
                path = os.path.join(kit_dir, 'netlist', f'asap7sc7p5t_28_{flavour}{suffix}')
                if not os.path.isfile(path):
                    fail(f'no cell netlist {path}')
                self.netlists[view, flavour] = path
        self.texts = {}
        self.subckts = {}
        self.copies = {}

    def text(self, view, flavour):
        if (view, flavour) not in self.texts:
            with open(self.netlists[view, flavour]) as handle:
                text = handle.read()
            self.texts[view, flavour] = text
            for match in re.finditer(r'^\.subckt\s+(\S+)', text, re.M | re.I):
                self.subckts[view, match.group(1)] = match.start()
        return self.texts[view, flavour]

    def has(self, cell, view='schematic'):
        flavour = flavour_of(cell)
        if flavour is None:
            return False
        self.text(view, flavour)
        return (view, cell) in self.subckts

    @staticmethod
    def name(cell, view):
        return cell if view == 'extracted' else f'{cell}_sch'

    def subckt(self, cell, view):
        """The cell's subcircuit and the parasitic ones it calls, renamed for
        the schematic view, with the devices renamed for the compiled model
        and the width dropped, which it does not take. Returns (text, ports)."""
        if (cell, view) in self.copies:
            return self.copies[cell, view]
        if not self.has(cell, view):
            fail(f'no cell {cell} in the kit netlists ({view})')
        text = self.text(view, flavour_of(cell))
        blocks = []
        for (kind, name), start in self.subckts.items():
            if kind == view and (name == cell or name.startswith(f'PM_{cell}%')):
                end = re.compile(r'^\.ends\b.*$', re.M | re.I).search(text, start).end()
                blocks.append(text[start:end])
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
            fields = line.split()
            if re.match(r'^M\w*$', fields[0], re.I):
                line = 'N' + re.sub(r'\s[Ww]=\S+', '', line)
            # The extraction joins some nodes by 10 micro-ohm resistors, on
            # which the simulator's time step collapses. They are raised to
            # 10 milli-ohm, still far below any wire.
            elif re.match(r'^R\w*$', fields[0], re.I) and len(fields) >= 4 and float(fields[3]) < SMALLEST_OHMS:
                line = ' '.join(fields[:3] + [f'{SMALLEST_OHMS:g}'] + fields[4:])
            elif fields[0].lower() == '.subckt' and fields[1] == cell:
                ports = fields[2:]
                line = ' '.join(['.subckt', self.name(cell, view)] + ports)
            elif fields[0].lower() == '.ends':
                line = '.ends'
            result.append(line)
        if ports is None:
            fail(f'no port list for {cell} in the kit netlists')
        self.copies[cell, view] = ('\n'.join(result), ports)
        return self.copies[cell, view]


SMALLEST_OHMS = 0.01

# An input port is driven from an ideal edge in the timer. The deck gives it
# a ramp of this full length, since a step stops the simulator.
SHORTEST_RAMP = 2.0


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
        self.element('R', first, second, max(ohms, SMALLEST_OHMS))

    def capacitor(self, first, second, femtofarads):
        if femtofarads > 0:
            self.element('C', first, second, femtofarads * 1e-15)

    def add(self, line):
        self.lines.append(line)


# Simulator options of every deck. The charge tolerance is a hundredth of the
# simulator's own: at FF the flops' internal nodes hold so little charge that
# a data edge stops it with a time step too small otherwise.
# The linear solver is the sparse one, not KLU. Neighbour corners 0.1 ps apart
# land the simulator on sub-femtosecond steps, where the KLU solution at the
# victim's driver node fails to converge and the step collapses to its minimum.
OPTIONS = '.option reltol=1e-4 chgtol=1e-16 method=gear sparse'


def tick(time_ps):
    """Source corners on a 0.1 ps grid. Two corners of different sources a
    few femtoseconds apart stop the simulator with a time step too small."""
    return f'{round(time_ps, 1):.1f}p'


# Every source rises from 0 V to its first level over this time (ps), and no
# edge may come earlier. With the supply up at t = 0 the simulator must solve
# every cell at DC from an all-zero guess, where the model's unlimited Newton
# steps reach NaN and gmin stepping fails or settles on a wrong point, so the
# time step collapses at the initial time point.
POWER_UP = 20.0


def powered(level, *corners):
    """Piecewise-linear source that rises with the supply to level (V), then
    takes the corners, pairs of time (ps) and level (V)."""
    points = ['0 0', f'{tick(POWER_UP)} {level:.4g}']
    for time_ps, value in corners:
        if time_ps <= POWER_UP:
            fail(f'a source corner at {time_ps:.1f} ps would fall inside the power-up')
        points.append(f'{tick(time_ps)} {value:.4g}')
    return f'pwl({" ".join(points)})'


def ramp(start_level, end_level, middle, full, vdd):
    """Piecewise-linear ramp whose 50 % point is at middle (ps)."""
    low = start_level * vdd
    high = end_level * vdd
    begin = middle - full / 2
    if begin <= POWER_UP + 1:
        fail(f'a ramp would start at {begin:.1f} ps, within the power-up')
    return powered(low, (begin, low), (begin + full, high))


def level_source(node, level, vdd, name):
    return f'V{name} {node} 0 {powered(level * vdd)}'


class Stage:
    """Victim and neighbour lines of one net, ready to be written as decks."""

    def __init__(self, victim, listing, spef, liberty, kit, options):
        self.victim = victim
        self.factor = listing['factor']
        self.static = float(listing['static'])
        self.edge = listing['edge']
        self.port_driver = listing['port_driver']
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
        self.input_full = max(plain['input_slew'] / self.slew_share, SHORTEST_RAMP)

        net = dict(spef[victim['name']], ground=dict(spef[victim['name']]['ground']))
        self.net = net
        self.driver_node = self.conn_node(net, victim['driver'])
        self.load_node = self.conn_node(net, plain['load'])
        loads = [item for item in net['conn'] if item['direction'] == 'I' and not item['port']]
        load_edge = 'rise' if self.rises else 'fall'
        self.load_caps = {item['node']: self.pin_cap(item, load_edge) for item in loads}
        self.line_ohms = self.equivalent_ohms()

        self.victim_flavour = flavour_of(driver_cell) or 'R'
        self.neighbours = []
        named = {item['net']: item for item in victim['neighbours']}
        total = sum(item['coupling'] for item in victim['neighbours'])
        if abs(total - victim['coupled']) > max(0.02, 0.01 * victim['coupled']):
            fail(f'{victim["name"]}: the neighbours add up to {total:.3f} fF, the net lists {victim["coupled"]:.3f}')
        for item in victim['neighbours']:
            self.neighbours.append(self.neighbour(item))
        if not any(item['switching'] for item in self.neighbours):
            fail(f'{victim["name"]}: no neighbour switches in this mode, so no crosstalk can be simulated')
        # The file can keep a small pair that the router's own list leaves
        # out. It is grounded at 1x, as the router's list grounds it.
        self.pairs = {}
        self.unlisted = 0.0
        for first, second, value in net['couplings']:
            owner = self.node_net(second)
            if owner not in named:
                net['ground'][first] = net['ground'].get(first, 0.0) + value
                self.unlisted += value
                continue
            self.pairs.setdefault(owner, []).append((first, second, value))

    def equivalent_ohms(self):
        """Resistance of the ladder: the one whose Elmore delay to its end
        equals the extracted network's from the driver to the path's load.
        The sum of every resistor would hang each branch's wire and load in
        series behind the path's own."""
        net = self.net
        caps = dict(net['ground'])
        for first, _, value in net['couplings']:
            caps[first] = caps.get(first, 0.0) + value
        for node, value in self.load_caps.items():
            caps[node] = caps.get(node, 0.0) + value
        links = {}
        for first, second, ohms in net['resistors']:
            links.setdefault(first, []).append((second, ohms))
            links.setdefault(second, []).append((first, ohms))
        parent = {self.driver_node: (None, 0.0)}
        order = [self.driver_node]
        for node in order:
            for other, ohms in links.get(node, []):
                if other not in parent:
                    parent[other] = (node, ohms)
                    order.append(other)
        if self.load_node not in parent:
            fail(f'{net["name"]}: no resistive path from {self.driver_node} to {self.load_node} in the parasitics')
        below = dict.fromkeys(order, 0.0)
        for node in reversed(order):
            below[node] += caps.get(node, 0.0)
            up = parent[node][0]
            if up is not None:
                below[up] += below[node]
        elmore = 0.0
        node = self.load_node
        while parent[node][0] is not None:
            elmore += parent[node][1] * below[node]
            node = parent[node][0]
        total = sum(caps.values())
        loads = sum(self.load_caps.values())
        return 2 * elmore / (total + loads) if total > 0 else 0.0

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
        return self.owners.get(node)

    def pin_cap(self, item, edge=None):
        pin = item['node'].rpartition(':')[2]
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
        if item['kind'] == 'port':
            slew = 0.0
        elif item['kind'] != 'macro' and item['slew'] > 0:
            slew = item['slew']
        else:
            slew = self.plain['input_slew']
        return {**item, 'spef': net, 'driver_node': driver, 'load_caps': load_caps,
                'model_cell': cell, 'model_source': source, 'model_slew': slew,
                'switching': item['window'] is not None}

    def stand_in(self, item):
        """The cell that drives a neighbour in the deck: its own inverter or
        buffer, else an inverter of its drive strength and flavour."""
        cell = item['cell']
        if item['kind'] in ('inverter', 'buffer') and self.kit.has(cell):
            return cell, 'own'
        if item['kind'] == 'port' and self.port_driver and self.kit.has(self.port_driver[0]):
            return self.port_driver[0], 'port'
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

    def victim_line(self, deck, network, grounded, scale, modelled):
        """Victim wires, with the couplings grounded at scale or left to the
        modelled neighbours; returns its driver node, far node and coupling
        points."""
        victim = self.victim
        net = self.net
        segments = self.options.segments
        wire_total = net['total']
        points = {}
        if network == 'ladder':
            coupled = sum(item['coupling'] for item in self.neighbours)
            if grounded:
                ground = wire_total + (scale - 1) * coupled
            else:
                ground = wire_total - sum(item['coupling'] for item in self.neighbours if item['net'] in modelled)
            nodes = self.ladder(deck, 'v', self.line_ohms, ground, segments)
            deck.capacitor(nodes[-1], '0', sum(self.load_caps.values()))
            shares = self.ladder_shares(segments)
            for item in self.neighbours:
                if item['net'] in modelled and not grounded:
                    points[item['net']] = [(nodes[index], share * item['coupling'])
                                           for index, share in enumerate(shares)]
            return nodes[0], nodes[-1], points

        # Extracted network: the couplings that the file keeps stay where
        # they are, the small ones it grounded are spread by ground capacitance.
        small = {item['net']: item['coupling'] for item in self.neighbours if item['net'] not in self.pairs}
        ground_total = sum(net['ground'].values())
        if grounded:
            moved = (1 - scale) * sum(small.values())
        else:
            moved = sum(value for name, value in small.items() if name in modelled)
        if moved > ground_total:
            fail(f'{victim["name"]}: the small couplings exceed the ground capacitance')
        share = 1 - moved / ground_total
        for first, second, ohms in net['resistors']:
            deck.resistor(spice_node(first), spice_node(second), ohms)
        for node, cap in net['ground'].items():
            deck.capacitor(spice_node(node), '0', cap * share)
        for node, cap in self.load_caps.items():
            deck.capacitor(spice_node(node), '0', cap)
        for name, pairs in self.pairs.items():
            for first, second, value in pairs:
                if grounded:
                    deck.capacitor(spice_node(first), '0', value * scale)
                elif name not in modelled:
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

    def instance(self, deck, name, cell, view, pins):
        _, ports = self.kit.subckt(cell, view)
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
        deck.add(f'X{name} {" ".join(nodes)} {self.kit.name(cell, view)}')

    def victim_driver(self, deck, output, launch, held):
        """The victim's driver cell with its input edge at launch (ps); returns
        the input node whose 50 % point starts the delay."""
        cell = self.liberty.cell(self.victim['driver_cell'])
        full = self.input_full
        if self.victim['driver_kind'] == 'port':
            if not self.port_driver or self.port_driver[0] != cell['name']:
                fail(f'{self.victim["name"]}: a port with no driving cell')
            output_pin = self.port_driver[1]
            inputs = input_pins(cell)
            if len(inputs) != 1:
                fail(f'{cell["name"]}, the driving cell of the ports, is not a one-input cell')
            input_pin = inputs[0]
        else:
            input_pin = self.plain['input'].rpartition('/')[2]
            output_pin = self.victim['driver'].rpartition('/')[2]
        pins = {output_pin: output}
        input_rises = self.plain['input_edge'] == 'rise'
        if cell['ff'] is not None:
            if not input_rises:
                fail(f'{cell["name"]}: only rising clock edges are set up')
            data_pin, first, second, others = register_setting(cell, output_pin, input_pin, self.rises)
            # A held register still takes the first capture, which sets the
            # state that its latch would otherwise power up in at random.
            capture = launch - self.options.capture_lead
            fall = capture + self.options.capture_lead / 2
            edges = [(capture - full / 2, 0), (capture + full / 2, self.vdd),
                     (fall - full / 2, self.vdd), (fall + full / 2, 0)]
            if not held:
                edges += [(launch - full / 2, 0), (launch + full / 2, self.vdd)]
            deck.add(f'Vclk vin 0 {powered(0, *edges)}')
            change = capture + self.options.capture_lead / 4
            deck.add(f'Vdata vdata 0 {powered(first * self.vdd, (change, first * self.vdd), (change + full, second * self.vdd))}')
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
        self.instance(deck, 'victim', cell['name'], 'extracted', pins)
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
            full = max(item['model_slew'] / self.slew_share, SHORTEST_RAMP)
            deck.add(f'Va{index} {node} 0 {ramp(first, last, middle, full, self.vdd)}')
        self.instance(deck, f'a{index}', cell['name'], 'schematic', {inputs[0]: node, outputs[0]: output})
        return node

    #--------------------------------------------------------------------------
    # Cases
    #--------------------------------------------------------------------------

    def deck(self, network, case, launch, offset=None, delays=None, stop=None):
        """Deck of one case: grounded or static (couplings grounded at 1x or at
        the factor), quiet, opposite, same, or probe_opposite and probe_same,
        which time the neighbours' drivers with the victim held."""
        victim = self.victim
        deck = Deck(f'{victim["name"]} {network} {case}')
        grounded = case in ('grounded', 'static')
        scale = self.static if case == 'static' else 1.0
        modelled = set() if grounded else {item['net'] for item in self.neighbours}
        probing = case.startswith('probe_')
        direction = case.replace('probe_', '')
        vdd = self.vdd
        deck.add(f'Vdd vdd 0 {powered(vdd)}')

        driver_node, far_node, points = self.victim_line(deck, network, grounded, scale, modelled)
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
                lead = max(item['model_slew'] / self.slew_share, SHORTEST_RAMP)
                measures.append(f'.measure tran d{index} when v({output})={vdd * self.middle:.4g} '
                                f'td={launch - lead:.4f}p {edge}=1')

        if stop is None:
            stop = launch + self.options.settle
        half = vdd * self.middle
        edge = 'rise' if self.rises else 'fall'
        input_edge = self.plain['input_edge']
        lower, upper = (vdd * level for level in self.thresholds)
        full = self.input_full
        if not probing:
            measures.append(f'.measure tran delay trig v(vin) val={half:.4g} td={launch - full:.4f}p {input_edge}=1 '
                            f'targ v({far_node}) val={half:.4g} {edge}=LAST')
            first, second = (lower, upper) if self.rises else (upper, lower)
            measures.append(f'.measure tran slew trig v({far_node}) val={first:.4g} {edge}=LAST '
                            f'targ v({far_node}) val={second:.4g} {edge}=LAST')

        text = [f'* {deck.title}',
                f'.include {self.kit.models}',
                '.include cells.sp',
                f'.temp {self.temperature:g}',
                OPTIONS,
                *deck.lines,
                f'.tran 0.5p {stop:.1f}p 0 {self.options.max_step}p',
                *measures,
                '.end']
        names = [line.split()[2] for line in measures]
        return '\n'.join(text) + '\n', names, stop

    def unloaded(self, launch):
        """Deck of a port's driving cell with no load. The timer counts an
        input port's drive as the driving cell's delay less its delay with
        no load, which the input delay is taken to hold, so this delay comes
        off every simulated stage of a port."""
        deck = Deck(f'{self.victim["name"]} unloaded')
        deck.add(f'Vdd vdd 0 {powered(self.vdd)}')
        self.victim_driver(deck, 'unloaded', launch, held=False)
        half = self.vdd * self.middle
        edge = 'rise' if self.rises else 'fall'
        measures = [f'.measure tran delay trig v(vin) val={half:.4g} td={launch - self.input_full:.4f}p '
                    f'{self.plain["input_edge"]}=1 targ v(unloaded) val={half:.4g} {edge}=LAST']
        text = [f'* {deck.title}', f'.include {self.kit.models}', '.include cells.sp',
                f'.temp {self.temperature:g}', OPTIONS,
                *deck.lines, f'.tran 0.5p {launch + self.options.settle:.1f}p 0 {self.options.max_step}p',
                *measures, '.end']
        return '\n'.join(text) + '\n', ['delay']

    def cells(self):
        return [(self.victim['driver_cell'], 'extracted')] + \
               [(cell, 'schematic') for cell in sorted({item['model_cell'] for item in self.neighbours})]


#------------------------------------------------------------------------------
# Simulation
#------------------------------------------------------------------------------

MEASURE = re.compile(r'^\s*(\w+)\s*=\s*([-+]?\d[\d.]*(?:[eE][-+]?\d+)?)')


def simulate(ngspice, folder, name, text, measures):
    # The gear integration can stall on a time step too small, or crawl, on
    # a deck with many neighbours switching close to the victim's edge. Such
    # a deck is run once more with trapezoidal integration, which fails if
    # it stalls again.
    try:
        return simulate_once(ngspice, folder, name, text, measures)
    except Failure as error:
        retry = 'time step too small' in str(error) or 'ran out of time' in str(error)
        if not retry or 'method=gear' not in text:
            raise
    return simulate_once(ngspice, folder, f'{name}_trap', text.replace('method=gear', 'method=trap'), measures)


def simulate_once(ngspice, folder, name, text, measures):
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
        stalled = ' on a time step too small' if re.search(r'timestep too small', result.stdout, re.I) else ''
        fail(f'{deck}: the simulator stopped with code {result.returncode}{stalled}, see {log}')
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
        try:
            result = subprocess.run([ngspice, '--version'], stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                                    text=True, timeout=60)
        except (FileNotFoundError, PermissionError, subprocess.TimeoutExpired):
            fail(f'cannot run {ngspice}')
        match = re.search(r'ngspice-\S+', result.stdout)
        if result.returncode != 0 or not match:
            fail(f'{ngspice} --version gives no version')
        self.version = match.group()
        self.pool = concurrent.futures.ThreadPoolExecutor(max_workers=threads)
        self.runs = 0

    def run(self, jobs, stalls=False):
        """jobs: list of (folder, name, text, measures); returns values in
        order. With stalls, a run that stopped on a time step too small gives
        None in its place."""
        futures = [self.pool.submit(simulate, self.ngspice, *job) for job in jobs]
        self.runs += len(jobs)
        results = []
        for future in futures:
            try:
                results.append(future.result())
            except Failure as error:
                if stalls and 'time step too small' in str(error):
                    results.append(None)
                    continue
                for other in futures:
                    other.cancel()
                raise
        return results


#------------------------------------------------------------------------------
# Sweeps
#------------------------------------------------------------------------------

def sweep(stage, runner, folder, network, case, launch, delays, window, worse, stop):
    """Common offset of the neighbours' output edges from the victim's input
    edge, coarse and then twice finer; returns (offset, values, at_edge) of
    the worst case."""
    low, high = window
    step = (high - low) / stage.options.points
    offsets = [low + index * step for index in range(stage.options.points + 1)]

    # The gear integration can stall on a time step too small near the
    # victim's edge with many neighbours switching. A stalled alignment is
    # run again with trapezoidal integration and fails if it stalls again.
    def batch(values):
        values = [value for value in values if low <= value <= high]
        jobs = []
        for offset in values:
            text, names, _ = stage.deck(network, case, launch, offset, delays, stop)
            jobs.append((folder, f'{case}_{offset:+.1f}'.replace('+', 'p').replace('-', 'm'), text, names))
        done = runner.run(jobs, stalls=True)
        again = [(folder, f'{name}_trap', text.replace('method=gear', 'method=trap'), names)
                 for (folder, name, text, names), figures in zip(jobs, done) if figures is None]
        if again:
            retried = iter(runner.run(again))
            done = [figures if figures is not None else next(retried) for figures in done]
        return list(zip(values, done))

    results = batch(offsets)
    for fractions in ((-0.5, -0.25, 0.25, 0.5), (-0.125, 0.125)):
        best = worse(results, key=lambda item: item[1]['delay'])[0]
        results += batch([best + fraction * step for fraction in fractions])
    offset, values = worse(results, key=lambda item: item[1]['delay'])
    return offset, values, offset in (low, high)


# Neighbour directions simulated for each edge, the edge's own first: setup
# is pushed by neighbours switching the other way, hold by those switching
# the same way.
DIRECTIONS = {'setup': ('opposite', 'same'), 'hold': ('same',)}


def analyse(stage, runner, work, network):
    name = stage.victim['name']
    folder = os.path.join(work, name, network)
    os.makedirs(folder, exist_ok=True)
    with open(os.path.join(folder, '.spiceinit'), 'w') as handle:
        handle.write(f'osdi {stage.kit.osdi}\nset num_threads=1\n')
    with open(os.path.join(folder, 'cells.sp'), 'w') as handle:
        handle.write(f'* Kit cells of {name}, copied from the kit netlists\n')
        for cell, view in stage.cells():
            handle.write(stage.kit.subckt(cell, view)[0] + '\n\n')

    launch = stage.options.launch
    result = {}
    directions = DIRECTIONS[stage.edge]
    cases = ('grounded', 'static', 'quiet') + tuple(f'probe_{direction}' for direction in directions)
    jobs = []
    for case in cases:
        text, names, _ = stage.deck(network, case, launch)
        jobs.append((folder, case, text, names))
    port = stage.victim['driver_kind'] == 'port'
    if port:
        text, names = stage.unloaded(launch)
        jobs.append((folder, 'unloaded', text, names))
    values = runner.run(jobs)
    result.update(zip(cases, values))
    result['unloaded'] = values[-1]['delay'] if port else 0.0
    quiet = result['quiet']

    delays = {}
    for direction in directions:
        probe = result[f'probe_{direction}']
        delays[direction] = {item['net']: probe[f'd{index}'] - launch
                             for index, item in enumerate(stage.neighbours) if item['switching']}

    # The neighbours' edges are swept from before the victim's input ramp to
    # past its far end settling, and each run lasts until the victim has
    # settled behind the latest of them.
    full = stage.input_full
    window = (-full - stage.options.lead, quiet['delay'] + 2 * quiet['slew'])
    latest = max([0.0] + [value for values in delays.values() for value in values.values()])
    slowest = max([full] + [max(item['model_slew'] / stage.slew_share, SHORTEST_RAMP) for item in stage.neighbours])
    if launch + window[0] - latest - slowest < POWER_UP + 10:
        fail(f'{name}: a neighbour takes {latest:.0f} ps, more than the launch time allows')
    stop = launch + window[1] + quiet['delay'] + 2 * quiet['slew'] + stage.options.tail
    result['window'] = window
    for direction in directions:
        worse = max if direction == 'opposite' else min
        result[direction] = sweep(stage, runner, folder, network, direction, launch, delays[direction], window, worse, stop)

    # Delays as the timer counts them, a port's without its driving cell's
    # unloaded delay
    for case in cases + directions:
        values = result[case][1] if case in directions else result[case]
        if 'delay' in values:
            values['delay'] -= result['unloaded']
    return result


#------------------------------------------------------------------------------
# Report
#------------------------------------------------------------------------------

def span(values):
    low, high = min(values), max(values)
    return f'{low:.0f}' if round(low) == round(high) else f'{low:.0f} to {high:.0f}'


def ruled(lines, text):
    lines += ['', '#' + '-' * 78, f'# {text}', '#' + '-' * 78]


def figures(listing, stages, results, options):
    """Per victim and network: the timer's stage, the simulated one and the
    pushes of each, on the listing's edge."""
    direction = DIRECTIONS[listing['edge']][0]
    victims = []
    for name in listing['order']:
        stage = stages[name]
        victim = stage.victim
        timer = {state: victim['stages'][state]['cell'] + victim['stages'][state]['wire']
                 for state in ('plain', 'nominal', 'coupled', 'static')}
        networks = {}
        for network in options.networks:
            result = results[name][network]
            offset, values, at_edge = result[direction]
            networks[network] = {
                'grounded': result['grounded']['delay'], 'bound': result['static']['delay'],
                'quiet': result['quiet']['delay'], 'delay': values['delay'], 'offset': offset,
                'at_edge': at_edge, 'push': values['delay'] - result['quiet']['delay'],
                'bound_push': result['static']['delay'] - result['grounded']['delay'],
                'unloaded': result['unloaded'],
                'error': result['grounded']['delay'] / timer['nominal'] - 1}
        pick = listing.get('picks', {}).get(name, ('named', 0.0))
        victims.append({
            'level': listing['level'], 'edge': listing['edge'], 'corner': listing['corner'], 'net': name,
            'pick': pick[0], 'driver': victim['driver'], 'driver_cell': victim['driver_cell'],
            'driver_kind': victim['driver_kind'], 'length': victim['length'], 'layers': victim['layers'],
            'wire': victim['wire'], 'coupled': victim['coupled'], 'lines': len(stage.neighbours),
            'switching': sum(1 for item in stage.neighbours if item['switching']),
            'timer': timer, 'router': timer['coupled'] - timer['plain'],
            'static': timer['static'] - timer['plain'], 'networks': networks})
    return victims


def verdict(listing, victims, margin):
    """The model that the simulation supports on the listing's edge:
    (holds, sentence). Pushes of hold are negative, so the comparison is
    made on their size."""
    pushes = [(item, network, values['push']) for item in victims for network, values in item['networks'].items()]
    factor = listing['factor']
    if listing['edge'] == 'setup':
        worst = listing['worst']
        slacks = (f'The level\'s worst setup slack at {listing["corner"]} is {worst["coupled"]:+.1f} ps by the '
                  f'router\'s coupled timing and {worst["static"]:+.1f} ps by the static timing')
        if all(push <= item['static'] + margin for item, _, push in pushes):
            return 'static', (f'The simulation supports the static switch-factor-{factor} figure. The router\'s '
                              f'coupled delay is pessimistic. {slacks}, and the static figure bounds it.')
        if all(push <= item['router'] + margin for item, _, push in pushes):
            return 'router', (f'The simulation supports the router\'s coupled figure as a bound, not as an '
                              f'estimate. The static switch-factor-{factor} figure is optimistic. {slacks}, '
                              f'and the router\'s figure bounds it.')
        return 'neither', (f'The simulation supports neither timer figure. Its push exceeds both. {slacks}, and '
                           f'neither figure bounds it.')
    excess = max(pushes, key=lambda entry: entry[0]['router'] - entry[2])
    item, network, push = excess
    beyond = item['router'] - push
    if beyond <= margin:
        return 'router', (f'The simulated hold push stays within the router\'s plus the {margin:g} ps margin on '
                          f'every victim (at most {beyond:.1f} ps beyond it, {item["net"]} {network}), so the '
                          f'router\'s coupled hold figure holds.')
    # The static bound is judged inside the simulation, against its own deck
    # with the kept couplings left out, since the decks' plain stage need not
    # match the timer's.
    bound = max(pushes, key=lambda entry: entry[0]['networks'][entry[1]]['bound_push'] - entry[2])
    beyond_bound = bound[0]['networks'][bound[1]]['bound_push'] - bound[2]
    text = (f'The simulated hold push exceeds the router\'s by {beyond:.1f} ps on {item["net"]} ({network}, '
            f'{push:.1f} against {item["router"]:.1f} ps), more than the {margin:g} ps margin, so hold must '
            f'close to the static figure.')
    if beyond_bound > margin:
        text += (f' It also exceeds the simulated static bound (kept couplings left out) by {beyond_bound:.1f} ps '
                 f'on {bound[0]["net"]} ({bound[1]}), so the static figure is not a bound either.')
        return 'neither', text
    text += (f' It stays within the simulated static bound (kept couplings left out) plus the margin, at most '
             f'{beyond_bound:.1f} ps beyond it ({bound[0]["net"]}, {bound[1]}).')
    return 'static', text


def write_report(path, listing, stages, results, runner, seconds, options):
    lines = []

    def line(text=''):
        lines.append(text)

    title = lambda text: ruled(lines, text)

    edge = listing['edge']
    directions = DIRECTIONS[edge]
    own = directions[0]
    factor = listing['factor']
    bound = f'{float(listing["static"]):g}x'
    first = stages[listing['order'][0]]
    library = os.path.basename(first.liberty.cell(first.victim['driver_cell'])['library'])
    netlists = ', '.join(sorted(set(os.path.basename(path) for path in first.kit.netlists.values())))
    sense = {'setup': 'neighbours switching against the victim at the worst alignment',
             'hold': 'neighbours switching with the victim at the worst alignment'}[edge]
    line('#' + '=' * 78)
    line(f'# Circuit simulation of crosstalk on victim nets of {listing["level"]}, {edge} at {listing["corner"]}, '
         f'mode {listing["mode"]}')
    line('#' + '=' * 78)
    line(f'{"database":<14} {listing["database"]}')
    scope = {'heads': 'victims on the paths from the scan-in ports to the chain heads',
             'data': 'victims on the worst endpoints of the level off the scan-in ports',
             'all': 'victims on the worst endpoints of the level'}[listing['scope']]
    line(f'{"mode":<14} {listing["mode"]}, {scope}')
    line(f'{"parasitics":<14} {listing["spef"]}, the router\'s extraction with couplings kept by pairs')
    line(f'{"models":<14} {first.kit.models}')
    line(f'{"cells":<14} {netlists}')
    line(f'{"":<14} victim drivers with their cell parasitics, neighbour drivers as transistors alone')
    if listing['port_driver']:
        line(f'{"":<14} input ports driven by {listing["port_driver"][0]} from a {SHORTEST_RAMP:g} ps ramp, '
             f'as the constraints drive them')
    line(f'{"supply":<14} {first.vdd:g} V at {first.temperature:g} C, nom_voltage and nom_temperature of {library}')
    line(f'{"":<14} every source rising from 0 V over the first {POWER_UP:g} ps, so that no deck starts from a DC solve')
    line(f'{"edge":<14} {edge}, {sense}')
    line(f'{"simulator":<14} {runner.version} in batch mode with the sparse solver, {runner.runs} runs on '
         f'{options.threads} threads, {seconds:.0f} s')
    times = ', '.join(f'{name} {network} {results[name][network]["seconds"]:.0f} s'
                      for name in listing['order'] for network in options.networks)
    for text in textwrap.wrap(times, 84):
        line(f'{"":<14} {text}')
    line(f'{"networks":<14} ladder: {options.segments} segments of each net\'s ground capacitance, with the resistance')
    line(f'{"":<14} that gives the extracted network\'s Elmore delay to the path\'s load, loads at its end;')
    line(f'{"":<14} extracted: each net\'s own resistors and capacitors, loads at their pins')
    line(f'{"not analysed":<14} the timer\'s windows (every switching neighbour is aligned), couplings among')
    line(f'{"":<14} the neighbours (grounded), their own drivers where they are no inverter or buffer,')
    line(f'{"":<14} inductance and supply noise')

    victims = figures(listing, stages, results, options)
    by_name = {item['net']: item for item in victims}
    side = {'setup': 'setup', 'hold': 'hold'}[edge]

    title(f'1 Worst {side} slack of the level, ps')
    line(f'Plain is the sign-off\'s timing, coupled the router\'s crosstalk at factor {factor}, static plain')
    line(f'timing with every kept coupling grounded at {bound}.')
    line()
    line('%-10s %9s %9s %9s' % ('level', 'plain', 'coupled', 'static'))
    line('%-10s %9.2f %9.2f %9.2f' % (listing['level'], *(listing['worst'][state] for state in ('plain', 'coupled', 'static'))))

    title('2 Victims and neighbours')
    line('Victims are taken in turn from the worst endpoints of the router\'s coupled timing and of the static')
    line('bound, each the stage that its model moves most (pick and its change in ps), or named. Capacitance is')
    line('in fF and share the coupled part of the wire. Kept is the coupling that the parasitics file keeps')
    line('by pairs of nets. It grounds the smaller pairs, so the static timing sees them at 1x, while the')
    line('router and the simulation see every pair. Lines counts the neighbours that are simulated, own those')
    line('driven by their own inverter or buffer (or the ports\' driving cell), held those that never switch')
    line('in this mode, and overlap is the coupling of neighbours whose timing window meets the victim\'s.')
    line()
    columns = '%-22s %-15s %-20s %7s %6s %8s %6s %6s %7s %6s %5s %5s %8s'
    line(columns % ('net', 'pick', 'driver cell', 'length', 'wire', 'coupled', 'share', 'kept', 'R ohm', 'lines',
                    'own', 'held', 'overlap'))
    for name in listing['order']:
        stage = stages[name]
        victim = stage.victim
        neighbours = stage.neighbours
        overlap = '-'
        if victim['window'] is not None:
            early, late = victim['window']
            margin = victim['stages']['plain']['output_slew']
            overlap = '%.2f' % sum(item['coupling'] for item in neighbours if item['window'] is not None and
                                   item['window'][0] <= late + margin and item['window'][1] >= early - margin)
        kept = sum(value for pairs in stage.pairs.values() for _, _, value in pairs)
        pick, change = listing.get('picks', {}).get(name, ('named', 0.0))
        line(columns % (name, f'{pick} {change:+.1f}' if pick != 'named' else pick, victim['driver_cell'],
                        f'{victim["length"]:.1f}', f'{victim["wire"]:.2f}', f'{victim["coupled"]:.2f}',
                        f'{100 * victim["coupled"] / victim["wire"]:.0f} %', f'{kept:.2f}',
                        f'{sum(value for _, _, value in stage.net["resistors"]):.0f}', len(neighbours),
                        sum(1 for item in neighbours if item['model_source'] in ('own', 'port')),
                        sum(1 for item in neighbours if not item['switching']), overlap))
    line()
    for name in listing['order']:
        victim = stages[name].victim
        layers = ' '.join(f'{layer} {um:.1f}' for layer, um in victim['layers'] if um >= 0.05)
        unlisted = stages[name].unlisted
        line(f'{name:<22} driver {victim["driver"]}, layers (um) {layers}' +
             (f', {unlisted:.2f} fF of pairs off the router\'s list grounded' if unlisted > 0 else ''))

    title('3 Stage delay, ps')
    line('The stage runs from the driver\'s input pin to the load on the victim\'s path. The timer\'s figures')
    line(f'are plain, coupled (the router\'s crosstalk) and static (kept couplings grounded at {bound}). The')
    line(f'simulated ones are grounded (every coupling at 1x), {bound} (every coupling at {bound}), quiet')
    line('(neighbours held) and, for each direction of the neighbours, the delay at the alignment that is')
    line(f'worst for {side}. Offset is the neighbours\' 50 % output time after the victim\'s input edge at that')
    line(f'alignment ({own}).')
    line()
    columns = '%-22s %-10s %7s %8s %7s  %9s %7s %7s' + ' %9s' * len(directions) + ' %9s'
    line(columns % ('net', 'network', 'plain', 'coupled', 'static', 'grounded', bound, 'quiet', *directions, 'offset'))
    for item in victims:
        for network, values in item['networks'].items():
            result = results[item['net']][network]
            line(columns % (item['net'], network, *(f'{item["timer"][state]:.1f}' for state in ('plain', 'coupled', 'static')),
                            f'{values["grounded"]:.1f}', f'{values["bound"]:.1f}', f'{values["quiet"]:.1f}',
                            *(f'{result[direction][1]["delay"]:.1f}' for direction in directions),
                            f'{values["offset"]:+.0f}' + (' edge' if values['at_edge'] else '')))

    title('4 Crosstalk push, ps')
    line('Push is the delay that crosstalk adds to the stage (negative where it takes delay away): coupled or')
    line(f'static less plain for the timer, {own} less quiet and {bound} less grounded for the simulation.')
    if edge == 'setup':
        line('Pull is quiet less same.')
    line()
    columns = '%-22s %-10s %8s %8s  %9s %8s' + (' %8s' if edge == 'setup' else '') + '  %12s %12s'
    line(columns % ('net', 'network', 'router', 'static', 'simulated', f'sim {bound}',
                    *(['pull'] if edge == 'setup' else []), 'sim/router', 'sim/static'))
    for item in victims:
        for network, values in item['networks'].items():
            result = results[item['net']][network]
            extra = [f'{result["quiet"]["delay"] - result["same"][1]["delay"]:.1f}'] if edge == 'setup' else []
            push = values['push']
            line(columns % (item['net'], network, f'{item["router"]:.1f}', f'{item["static"]:.1f}', f'{push:.1f}',
                            f'{values["bound_push"]:.1f}', *extra,
                            f'{push / item["router"]:.2f}' if abs(item['router']) > 0.05 else '-',
                            f'{push / item["static"]:.2f}' if abs(item['static']) > 0.05 else '-'))

    title('5 Far-end slew, 10 to 90 %, ps')
    line('The timer\'s slews are at the path\'s load, the simulated ones at the same pin or the ladder\'s end.')
    line('The router\'s crosstalk moves delays only, so its coupled slews are the plain ones.')
    line()
    columns = '%-22s %-10s %7s %8s %7s  %9s %7s %7s' + ' %9s' * len(directions)
    line(columns % ('net', 'network', 'plain', 'coupled', 'static', 'grounded', bound, 'quiet', *directions))
    for name in listing['order']:
        stages_of = stages[name].victim['stages']
        for network in options.networks:
            result = results[name][network]
            line(columns % (name, network, *(f'{stages_of[state]["load_slew"]:.1f}' for state in ('plain', 'coupled', 'static')),
                            *(f'{result[case]["slew"]:.1f}' for case in ('grounded', 'static', 'quiet')),
                            *(f'{result[direction][1]["slew"]:.1f}' for direction in directions)))

    title('6 Deck check')
    line(f'With every coupling grounded at 1x the deck must come within {100 * options.tolerance:.0f} % of the timer\'s plain stage')
    line('without the constraints\' derates (nominal), which the deck does not apply. A port\'s simulated stage')
    line('leaves out its driving cell\'s delay with no load (unloaded), as the timer\'s does.')
    line()
    failures = []
    for item in victims:
        for network, values in item['networks'].items():
            error = values['error']
            state = 'pass' if abs(error) <= options.tolerance else 'FAIL'
            if state == 'FAIL':
                failures.append(f'{item["net"]} {network} {100 * error:+.0f} %')
            unloaded = f', unloaded {values["unloaded"]:.1f}' if item['driver_kind'] == 'port' else ''
            line(f'{item["net"]:<22} {network:<10} simulated {values["grounded"]:7.1f} ps{unloaded}, timer '
                 f'{item["timer"]["nominal"]:7.1f} ps (derated {item["timer"]["plain"]:.1f}), '
                 f'{100 * error:+6.1f} %  {state}')

    title('7 Verdict')
    holds, summary = verdict(listing, victims, options.margin)
    pushes = [values['push'] for item in victims for values in item['networks'].values()]
    paragraph = (f'{summary} At the worst alignment crosstalk adds {span(pushes)} ps to a stage in simulation, '
                 f'against {span([item["router"] for item in victims])} ps from the router and '
                 f'{span([item["static"] for item in victims])} ps from the static analysis. Every kept coupling '
                 f'grounded at {bound} adds {span([values["bound_push"] for item in victims for values in item["networks"].values()])} '
                 f'ps in simulation.')
    for text in textwrap.wrap(paragraph, 100):
        line(text)

    text = '\n'.join(lines) + '\n'
    with open(path, 'w') as handle:
        handle.write(text)
    sys.stdout.write(text)
    summary_file = os.path.splitext(path)[0] + '.json'
    with open(summary_file, 'w') as handle:
        json.dump({'level': listing['level'], 'edge': edge, 'mode': listing['mode'], 'scope': listing['scope'],
                   'corner': listing['corner'], 'database': listing['database'],
                   'worst': listing['worst'], 'margin': options.margin, 'holds': holds, 'verdict': summary,
                   'report': path, 'failures': failures, 'victims': victims}, handle, indent=1)
    return summary, failures


#------------------------------------------------------------------------------
# Joined report of several cases
#------------------------------------------------------------------------------

def read_static(path):
    """Static hold report of one level and mode: its header and ends."""
    if not os.path.isfile(path):
        fail(f'no static hold report {path}')
    report = {'ends': []}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if not fields:
                continue
            try:
                if fields[0] in ('level', 'mode', 'corner', 'database', 'constraints') and len(fields) == 2:
                    report[fields[0]] = fields[1]
                elif fields[0] in ('plain', 'static', 'target') and len(fields) == 2:
                    report[fields[0]] = float(fields[1])
                elif fields[0] == 'under' and len(fields) == 2:
                    report['under'] = int(fields[1])
                elif fields[0] == 'end' and len(fields) == 4:
                    report['ends'].append((float(fields[1]), fields[2], fields[3]))
                else:
                    fail(f'{path}:{number}: cannot read "{line.strip()}"')
            except ValueError:
                fail(f'{path}:{number}: bad number in "{line.strip()}"')
    for key in ('level', 'mode', 'corner', 'database', 'constraints', 'plain', 'static', 'target', 'under'):
        if key not in report:
            fail(f'{path}: no {key} line')
    return report


def join(path, reports, statics=()):
    statics = [read_static(item) for item in statics]
    cases = []
    for report in reports:
        summary_file = os.path.splitext(report)[0] + '.json'
        if not os.path.isfile(report) or not os.path.isfile(summary_file):
            fail(f'no report or figures of {report}')
        try:
            with open(summary_file) as handle:
                case = json.load(handle)
            for key in ('level', 'edge', 'mode', 'corner', 'worst', 'margin', 'holds', 'verdict', 'victims', 'failures'):
                case[key]
        except (ValueError, KeyError) as error:
            fail(f'{summary_file}: cannot read the figures ({error})')
        if not case['victims']:
            fail(f'{summary_file}: the case has no figures')
        with open(report) as handle:
            case['text'] = handle.read()
        cases.append(case)

    lines = []

    def line(text=''):
        lines.append(text)

    line('#' + '=' * 78)
    line('# Circuit simulation of crosstalk, levels and edges joined')
    line('#' + '=' * 78)
    for case in cases:
        line(f'{case["level"] + " " + case["edge"] + " " + case["mode"]:<26} {case["corner"]}, {case["database"]}')

    ruled(lines, '1 Victims')
    line('Length is the routed wire in um, share the coupled part of its capacitance. Lines counts the')
    line('neighbours simulated, switching those of them that switch in this mode.')
    line()
    columns = '%-10s %-6s %-5s %-22s %-20s %7s %-26s %9s %6s'
    line(columns % ('level', 'edge', 'mode', 'net', 'driver cell', 'length', 'layers (um)', 'switching', 'share'))
    for case in cases:
        for item in case['victims']:
            layers = ' '.join(f'{layer}:{um:.0f}' for layer, um in sorted(item['layers'], key=lambda entry: -entry[1])[:3]
                              if um >= 0.5)
            line(columns % (case['level'], case['edge'], case['mode'], item['net'], item['driver_cell'], f'{item["length"]:.1f}',
                            layers, f'{item["switching"]}/{item["lines"]}', f'{100 * item["coupled"] / item["wire"]:.0f} %'))

    ruled(lines, '2 Stage delay and push, ps')
    line('Static is the timer with every kept coupling grounded at twice its value for setup and left out')
    line('for hold, router the router\'s coupled timing, and the simulated figure is the worst alignment of')
    line('neighbours switching against the victim for setup and with it for hold, against the quiet deck.')
    line('Deck is the deck check, the grounded deck against the timer\'s plain stage without derates.')
    line()
    columns = '%-10s %-6s %-5s %-22s %7s %7s %7s %7s %7s  %-10s %7s %7s %7s'
    line(columns % ('level', 'edge', 'mode', 'net', 'plain', 'static', 'push', 'router', 'push', 'network', 'sim', 'push',
                    'deck'))
    for case in cases:
        for item in case['victims']:
            timer = item['timer']
            for index, (network, values) in enumerate(item['networks'].items()):
                head = (case['level'], case['edge'], case['mode'], item['net'], f'{timer["plain"]:.1f}',
                        f'{timer["static"]:.1f}', f'{item["static"]:+.1f}', f'{timer["coupled"]:.1f}',
                        f'{item["router"]:+.1f}') \
                    if index == 0 else ('', '', '', '', '', '', '', '', '')
                line(columns % (*head, network, f'{values["delay"]:.1f}', f'{values["push"]:+.1f}',
                                f'{100 * values["error"]:+.0f} %'))

    ruled(lines, '3 Verdict by level')
    for text in textwrap.wrap(
            f'The hold figure that the simulation supports is the level\'s worst coupled hold at FF under that '
            f'model: the router\'s coupled figure while no simulated hold push exceeds the router\'s by more '
            f'than {cases[0]["margin"]:g} ps, else the static figure with the couplings left out. The margin is '
            f'that figure less the +{cases[0]["margin"]:g} ps coupled hold target. Setup rows give the router\'s '
            f'and the static figure side by side, holds names the one that bounds the level\'s setup, and figure '
            f'is that one, or the router\'s where neither bounds it.', 100):
        line(text)
    line()
    columns = '%-10s %-6s %-5s %9s %9s %9s  %-8s %9s %9s'
    line(columns % ('level', 'edge', 'mode', 'plain', 'router', 'static', 'holds', 'figure', 'margin'))
    failures = []
    for case in cases:
        worst = case['worst']
        static = case['holds'] == 'static' or (case['edge'] == 'hold' and case['holds'] == 'neither')
        figure = worst['static'] if static else worst['coupled']
        margin = f'{figure - case["margin"]:+.1f}' if case['edge'] == 'hold' else '-'
        line(columns % (case['level'], case['edge'], case['mode'], f'{worst["plain"]:.1f}', f'{worst["coupled"]:.1f}',
                        f'{worst["static"]:.1f}', case['holds'], f'{figure:.1f}', margin))
    line()
    for case in cases:
        for text in textwrap.wrap(f'{case["level"]} {case["edge"]} {case["mode"]}: {case["verdict"]}', 100):
            line(text)
    failures = [f'{case["level"]} {case["edge"]} {case["mode"]} {item}' for case in cases for item in case['failures']]
    if failures:
        line()
        line('The deck check failed, so the figures of these decks are not confirmed against the timer:')
        for item in failures:
            line(f'  {item}')

    if statics:
        ruled(lines, '4 Static hold at FF by mode')
        for text in textwrap.wrap(
                'Plain is the sign-off\'s hold at FF and static the same timing with every coupling left out '
                '(parasitics read back at a coupling factor of 0, as the recovery stage times it), each in the '
                'mode\'s own constraints. Under counts the ends below the target in the static timing, and the '
                'ends listed are its worst.', 100):
            line(text)
        line()
        columns = '%-10s %-6s %9s %9s %8s %7s  %s'
        line(columns % ('level', 'mode', 'plain', 'static', 'target', 'under', 'worst static ends'))
        for report in statics:
            ends = [f'{slack:+.1f} {end}' for slack, end, _ in report['ends'][:2]]
            line(columns % (report['level'], report['mode'], f'{report["plain"]:.1f}', f'{report["static"]:.1f}',
                            f'{report["target"]:.1f}', report['under'], ends[0] if ends else '-'))
            for text in ends[1:]:
                line(columns % ('', '', '', '', '', '', text))

    for case in cases:
        lines.append('')
        lines.append(case['text'].rstrip('\n'))

    text = '\n'.join(lines) + '\n'
    with open(path, 'w') as handle:
        handle.write(text)
    for case in cases:
        print(f'COUPLING SPICE VERDICT {case["level"]} {case["edge"]} {case["mode"]}: {case["holds"]}, {case["verdict"]}')
    for report in statics:
        print(f'COUPLING SPICE STATIC HOLD {report["level"]} {report["mode"]}: plain {report["plain"]:.1f} ps, '
              f'static {report["static"]:.1f} ps, {report["under"]} ends under {report["target"]:g} ps')
    print(f'COUPLING SPICE DONE: {path}, {len(cases)} cases joined')
    if failures:
        fail(f'the deck check failed: {", ".join(failures)}')


#------------------------------------------------------------------------------
# Main
#------------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description='Simulates victim nets with their neighbours in ngspice.')
    parser.add_argument('--join', nargs='+', metavar='REPORT', help='join the reports of several cases')
    parser.add_argument('--static', nargs='*', default=[], metavar='REPORT', help='static hold reports to join')
    parser.add_argument('--listing', help='victims listing of the timing step')
    parser.add_argument('--kit', help='the ASAP7 kit folder')
    parser.add_argument('--work', help='folder for decks and logs')
    parser.add_argument('--report', required=True)
    parser.add_argument('--ngspice', default='ngspice')
    parser.add_argument('--threads', type=int, default=2)
    parser.add_argument('--networks', default='ladder,extracted')
    parser.add_argument('--segments', type=int, default=20)
    parser.add_argument('--points', type=int, default=10, help='coarse steps of each alignment sweep')
    parser.add_argument('--launch', type=float, default=800.0, help='input edge of the victim, ps')
    parser.add_argument('--capture-lead', type=float, default=400.0, help='first clock edge before the launch, ps')
    parser.add_argument('--lead', type=float, default=60.0, help='sweep start before the input ramp, ps')
    parser.add_argument('--settle', type=float, default=1500.0, help='simulated time after the launch, ps')
    parser.add_argument('--tail', type=float, default=300.0, help='simulated time after a sweep run settles, ps')
    parser.add_argument('--max-step', type=float, default=5.0, help='largest time step, ps')
    parser.add_argument('--tolerance', type=float, default=0.20, help='deck check against plain timing')
    parser.add_argument('--margin', type=float, default=5.0, help='hold push allowed beyond the router\'s, ps')
    options = parser.parse_args()
    if options.join:
        join(options.report, options.join, options.static)
        return
    for name in ('listing', 'kit', 'work'):
        if getattr(options, name) is None:
            fail(f'--{name} is needed to simulate')
    options.networks = [item for item in options.networks.split(',') if item]
    for network in options.networks:
        if network not in ('ladder', 'extracted'):
            fail(f'network must be ladder or extracted, not {network}')

    start = time.time()
    runner = Runner(options.ngspice, options.threads)
    listing = read_listing(options.listing)
    liberty = Liberty(listing['libraries'])
    kit = Kit(options.kit, listing['corner'])
    wanted = set(listing['order'])
    for victim in listing['victims'].values():
        wanted.update(item['net'] for item in victim['neighbours'])
    spef = read_spef(listing['spef'], wanted)

    stages = {}
    results = {}
    for name in listing['order']:
        stage = Stage(listing['victims'][name], listing, spef, liberty, kit, options)
        stages[name] = stage
        results[name] = {}
        for network in options.networks:
            begin = time.time()
            results[name][network] = analyse(stage, runner, options.work, network)
            results[name][network]['seconds'] = time.time() - begin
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
