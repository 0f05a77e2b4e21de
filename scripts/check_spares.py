#!/usr/bin/env python3
#==============================================================================
# check_spares.py : spare cells of a routed level
#==============================================================================

import argparse
import bisect
import os
import re
import sys
import time
from collections import defaultdict

#------------------------------------------------------------------------------
# Cell kinds
#------------------------------------------------------------------------------

SPARE_NAME = re.compile(r'^spare_([a-z]+[0-9]*)_([0-9]{2})_([a-z0-9_]+)$')
TIE = re.compile(r'^TIE(LO|HI)')
FLOP = re.compile(r'^(SDF|DFF)')
CLOCK_GATE = re.compile(r'^ICG')
BUFFER = re.compile(r'^(BUF|HB|INV|CKINV)')
PHYSICAL_NAME = re.compile(r'^(TAPCELL|FILLER|DECAP|TIEHI|TIELO)')
PHYSICAL_CLASS = {'SPACER', 'WELLTAP', 'TIEHIGH', 'TIELOW', 'ENDCAP', 'ANTENNACELL'}
MACRO_CLOCK_PIN = re.compile(r'^(clk|clock|CLK)$')
SCAN_PIN = {'SI', 'SE'}
SUPPLY_USE = {'POWER', 'GROUND'}

KINDS = [('gate', 'gates'), ('flop', 'flip-flops'), ('clock gate', 'clock gates'), ('tie', 'ties')]
TIE_FANOUT_LIMIT = 20
SHORT_LISTED = 10


class Failure(Exception):
    pass


def spare_kind(master):
    if TIE.match(master):
        return 'tie'
    if FLOP.match(master):
        return 'flop'
    if CLOCK_GATE.match(master):
        return 'clock gate'
    return 'gate'


def unescape(name):
    return re.sub(r'\\(.)', r'\1', name) if '\\' in name else name


#------------------------------------------------------------------------------
# LEF
#------------------------------------------------------------------------------

class Pin:
    __slots__ = ('direction', 'use', 'box')

    def __init__(self):
        self.direction = 'INPUT'
        self.use = 'SIGNAL'
        self.box = None


class Master:
    def __init__(self, name):
        self.name = name
        self.kind = 'CORE'
        self.subclass = ''
        self.width = 0.0
        self.height = 0.0
        self.pins = {}

    def finish(self):
        signal = {name: pin for name, pin in self.pins.items() if pin.use not in SUPPLY_USE}
        self.inputs = [name for name, pin in signal.items() if pin.direction == 'INPUT']
        self.outputs = [name for name, pin in signal.items() if pin.direction == 'OUTPUT']
        self.is_block = self.kind != 'CORE'
        if self.is_block:
            self.clock_pins = {name for name in self.inputs
                               if self.pins[name].use == 'CLOCK' or MACRO_CLOCK_PIN.match(name)}
        else:
            self.clock_pins = {name for name in self.inputs if self.pins[name].use == 'CLOCK'}
        self.is_sequential = not self.is_block and bool(self.clock_pins)
        self.is_clock_gate = self.is_sequential and bool(CLOCK_GATE.match(self.name))
        self.is_physical = (not self.is_block and
                            (self.subclass in PHYSICAL_CLASS or bool(PHYSICAL_NAME.match(self.name))))


def read_lef(path, masters):
    if not os.path.isfile(path):
        raise Failure('no LEF %s' % path)
    master = None
    pin = None
    in_port = False
    in_properties = False
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words:
                continue
            key = words[0]
            if in_properties:
                in_properties = not (key == 'END' and words[1:2] == ['PROPERTYDEFINITIONS'])
                continue
            if master is None:
                if key == 'PROPERTYDEFINITIONS':
                    in_properties = True
                elif key == 'MACRO' and len(words) >= 2:
                    master = Master(words[1])
                continue
            if pin is not None:
                if key == 'END' and len(words) >= 2 and words[1] == pin_name:
                    master.pins[pin_name] = pin
                    pin = None
                elif key == 'DIRECTION':
                    pin.direction = words[1]
                elif key == 'USE':
                    pin.use = words[1].rstrip(';')
                elif key == 'PORT':
                    in_port = True
                elif key == 'END' and in_port:
                    in_port = False
                elif in_port and key in ('RECT', 'POLYGON'):
                    words = words[3:] if len(words) > 2 and words[1] == 'MASK' else words[1:]
                    try:
                        values = [float(word) for word in words if word != ';']
                    except ValueError:
                        raise Failure('%s:%d: unparsed pin shape: %s' % (path, number, line.strip()))
                    xs, ys = values[0::2], values[1::2]
                    box = (min(xs), min(ys), max(xs), max(ys))
                    if pin.box is None:
                        pin.box = box
                    else:
                        pin.box = (min(pin.box[0], box[0]), min(pin.box[1], box[1]),
                                   max(pin.box[2], box[2]), max(pin.box[3], box[3]))
                continue
            if key == 'CLASS':
                master.kind = words[1].rstrip(';')
                master.subclass = words[2].rstrip(';') if len(words) > 3 else ''
            elif key == 'SIZE':
                try:
                    master.width, master.height = float(words[1]), float(words[3])
                except (IndexError, ValueError):
                    raise Failure('%s:%d: unparsed SIZE: %s' % (path, number, line.strip()))
            elif key == 'PIN' and len(words) >= 2:
                pin_name = words[1]
                pin = Pin()
                in_port = False
            elif key == 'END' and len(words) >= 2 and words[1] == master.name:
                master.finish()
                masters[master.name] = master
                master = None
    if master is not None:
        raise Failure('%s: MACRO %s has no END' % (path, master.name))


#------------------------------------------------------------------------------
# DEF
#------------------------------------------------------------------------------

PLACEMENT = re.compile(r'\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)')
SECTION = re.compile(r'^(COMPONENTS|PINS|NETS|SPECIALNETS)\s+(\d+)\s*;')


class Design:
    def __init__(self):
        self.units = 1000
        self.components = {}
        self.ports = {}
        self.nets = {}
        self.net_use = {}
        self.port_net = {}
        self.pin_net = defaultdict(dict)


def read_def(path):
    if not os.path.isfile(path):
        raise Failure('no DEF %s' % path)
    design = Design()
    declared = {}
    section = None
    statement = []
    start = 0

    def components_statement(text, number):
        words = text.split()
        if len(words) < 3 or words[0] != '-':
            raise Failure('%s:%d: unparsed component: %s' % (path, number, text[:120]))
        place = PLACEMENT.search(text)
        if place:
            design.components[unescape(words[1])] = (words[2], int(place.group(2)), int(place.group(3)),
                                                     place.group(4))
        else:
            design.components[unescape(words[1])] = (words[2], None, None, None)

    def pins_statement(text, number):
        words = text.split()
        if len(words) < 2 or words[0] != '-':
            raise Failure('%s:%d: unparsed pin: %s' % (path, number, text[:120]))
        direction = re.search(r'\+\s+DIRECTION\s+(\w+)', text)
        use = re.search(r'\+\s+USE\s+(\w+)', text)
        design.ports[unescape(words[1])] = (direction.group(1) if direction else 'INPUT',
                                            use.group(1) if use else 'SIGNAL')

    with open(path) as handle:
        net = None
        in_head = False
        for number, line in enumerate(handle, 1):
            if section is None:
                found = SECTION.match(line)
                if found:
                    section = found.group(1)
                    declared[section] = int(found.group(2))
                elif line.startswith('UNITS DISTANCE MICRONS'):
                    design.units = int(line.split()[3])
                continue

            stripped = line.strip()
            if stripped.startswith('END ') and stripped.split()[1] == section:
                if section == 'NETS' and net is not None:
                    raise Failure('%s:%d: net %s has no end' % (path, number, net))
                if statement:
                    raise Failure('%s:%d: statement without end in %s' % (path, start, section))
                section = None
                continue

            if section == 'SPECIALNETS':
                continue

            if section in ('COMPONENTS', 'PINS'):
                if not statement:
                    if not stripped:
                        continue
                    start = number
                statement.append(stripped)
                if stripped.endswith(';'):
                    text = ' '.join(statement)
                    statement = []
                    if section == 'COMPONENTS':
                        components_statement(text, start)
                    else:
                        pins_statement(text, start)
                continue

            # Nets: the connections come before the first '+', the wires after it
            if net is None:
                if not stripped:
                    continue
                words = stripped.split()
                if words[0] != '-' or len(words) < 2:
                    raise Failure('%s:%d: unparsed net: %s' % (path, number, stripped[:120]))
                net = unescape(words[1])
                pins = design.nets.setdefault(net, [])
                design.net_use[net] = 'SIGNAL'
                in_head = True
                words = words[2:]
            elif in_head:
                words = stripped.split()
            else:
                if stripped.endswith(';'):
                    net = None
                continue

            index = 0
            while index < len(words):
                word = words[index]
                if word == '(':
                    if index + 3 >= len(words) or words[index + 3] != ')':
                        raise Failure('%s:%d: unparsed connection on net %s: %s' % (path, number, net, stripped[:120]))
                    instance, pin = words[index + 1], words[index + 2]
                    if instance == 'PIN':
                        pins.append(('PIN', unescape(pin)))
                        design.port_net[unescape(pin)] = net
                    elif instance == '*':
                        raise Failure('%s:%d: wildcard connection on net %s' % (path, number, net))
                    else:
                        instance = unescape(instance)
                        pins.append((instance, pin))
                        design.pin_net[instance][pin] = net
                    index += 4
                elif word == '+':
                    if index + 2 < len(words) and words[index + 1] == 'USE':
                        design.net_use[net] = words[index + 2]
                    in_head = False
                    break
                elif word == ';':
                    break
                else:
                    raise Failure('%s:%d: unparsed net text on net %s: %s' % (path, number, net, stripped[:120]))
            if stripped.endswith(';'):
                net = None
                in_head = False

    for name, count in (('COMPONENTS', len(design.components)), ('PINS', len(design.ports)),
                        ('NETS', len(design.nets))):
        if name not in declared:
            raise Failure('%s: no %s section' % (path, name))
        if declared[name] != count:
            raise Failure('%s: %s declares %d, %d read' % (path, name, declared[name], count))
    if section is not None:
        raise Failure('%s: section %s has no END' % (path, section))
    return design


#------------------------------------------------------------------------------
# Netlist
#------------------------------------------------------------------------------

INSTANCE = re.compile(r'^\s*([A-Za-z_][A-Za-z0-9_$]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\((.*)$')
CONNECTION = re.compile(r'\.([A-Za-z_][A-Za-z0-9_]*)\s*\(\s*((?:\\\S+\s)|[^()]*?)\s*\)')
DECLARATION = re.compile(r'^\s*(input|output|inout|wire|assign|reg|supply0|supply1|tri)\b')


def verilog_net(text):
    text = text.strip()
    return text[1:] if text.startswith('\\') else text


def read_netlist(path, top):
    """Masters of every instance of module TOP, and the pins of its spares."""
    if not os.path.isfile(path):
        raise Failure('no netlist %s' % path)
    masters = {}
    spare_pins = {}
    found = False
    with open(path) as handle:
        inside = False
        pending = None
        spare = None
        for number, line in enumerate(handle, 1):
            if not inside:
                words = line.split()
                if len(words) >= 2 and words[0] == 'module' and words[1].split('(')[0] == top:
                    inside = found = True
                    header = not line.rstrip().endswith(';')
                continue
            if header:
                header = not line.rstrip().endswith(';')
                continue
            if pending is not None:
                if spare is not None:
                    pending.append(line)
                if line.rstrip().endswith(');'):
                    if spare is not None:
                        spare_pins[spare] = {pin: verilog_net(net) for pin, net in CONNECTION.findall(''.join(pending))}
                    pending = spare = None
                continue
            stripped = line.strip()
            if not stripped or stripped.startswith('//'):
                continue
            if stripped.startswith('endmodule'):
                inside = False
                break
            if DECLARATION.match(line):
                if not stripped.endswith(';'):
                    raise Failure('%s:%d: declaration across lines: %s' % (path, number, stripped[:120]))
                continue
            match = INSTANCE.match(line)
            if not match:
                raise Failure('%s:%d: unparsed netlist line: %s' % (path, number, stripped[:120]))
            name = verilog_net(match.group(2))
            masters[name] = match.group(1)
            spare = name if name.startswith('spare_') else None
            pending = [match.group(3) + '\n']
            if match.group(3).rstrip().endswith(');'):
                if spare is not None:
                    spare_pins[spare] = {pin: verilog_net(net) for pin, net in CONNECTION.findall(match.group(3))}
                pending = spare = None
    if not found:
        raise Failure('%s: no module %s' % (path, top))
    if inside:
        raise Failure('%s: module %s has no endmodule' % (path, top))
    return masters, spare_pins


#------------------------------------------------------------------------------
# Settings and used list
#------------------------------------------------------------------------------

def read_cases(path):
    if not os.path.isfile(path):
        raise Failure('no settings file %s' % path)
    with open(path) as handle:
        text = handle.read()
    starts = list(re.finditer(r'^[ \t]*set[ \t]+spare_cases[ \t]+', text, re.M))
    if not starts:
        raise Failure("no 'set spare_cases' line in %s" % path)
    position = starts[-1].end()
    if text[position:position + 1] != '{':
        raise Failure('%s: spare_cases is not a braced list' % path)
    depth = 0
    for end in range(position, len(text)):
        depth += {'{': 1, '}': -1}.get(text[end], 0)
        if depth == 0:
            break
    else:
        raise Failure('%s: spare_cases has no closing brace' % path)
    body = text[position + 1:end]
    cases = []
    for group in re.findall(r'\{([^{}]*)\}', body):
        words = group.split()
        try:
            reach, gates, flops = float(words[0]), int(words[1]), int(words[2])
        except (IndexError, ValueError):
            raise Failure('%s: spare case {%s} is not {reach_um gates flops}' % (path, group))
        if len(words) != 3 or reach <= 0 or gates < 0 or flops < 0:
            raise Failure('%s: spare case {%s} is not {reach_um gates flops}' % (path, group))
        cases.append((reach, gates, flops))
    if not cases or re.sub(r'\{[^{}]*\}', '', body).strip():
        raise Failure('%s: spare_cases {%s} is not a list of {reach_um gates flops}' % (path, body.strip()))
    clock_ports = re.findall(r'^[ \t]*set[ \t]+clock_ports[ \t]+\{([^{}]*)\}', text, re.M)
    return cases, clock_ports[-1].split() if clock_ports else None


def read_used(path):
    if not os.path.isfile(path):
        raise Failure('no list of used spares %s' % path)
    used = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split('#', 1)[0].split()
            if len(words) > 1:
                raise Failure('%s:%d: one instance name a line: %s' % (path, number, line.strip()))
            used += words
    return used


#------------------------------------------------------------------------------
# Geometry
#------------------------------------------------------------------------------

def placed_size(master, orient, units):
    width, height = round(master.width * units), round(master.height * units)
    return (height, width) if orient in ('E', 'W', 'FE', 'FW') else (width, height)


def centre(component, master, units):
    _, x, y, orient = component
    width, height = placed_size(master, orient, units)
    return x + width // 2, y + height // 2


def pin_point(component, master, pin, units):
    _, x, y, orient = component
    shape = master.pins.get(pin)
    if shape is None or shape.box is None:
        return centre(component, master, units)
    px = round((shape.box[0] + shape.box[2]) / 2 * units)
    py = round((shape.box[1] + shape.box[3]) / 2 * units)
    width, height = round(master.width * units), round(master.height * units)
    offset = {
        'N': (px, py), 'S': (width - px, height - py), 'FN': (width - px, py), 'FS': (px, height - py),
        'W': (height - py, px), 'E': (py, width - px), 'FW': (py, px), 'FE': (height - py, width - px),
    }[orient]
    return x + offset[0], y + offset[1]


#------------------------------------------------------------------------------
# Clock network
#------------------------------------------------------------------------------

def trace_clocks(design, masters):
    """Nets and cells on the paths from input ports to clock pins."""
    nets, pin_net = design.nets, design.pin_net
    components = design.components

    # Forward from every input port through combinational cells and the
    # clock input of clock gates
    frontier = []
    for port, (direction, use) in design.ports.items():
        if direction == 'INPUT' and use not in SUPPLY_USE and port in design.port_net:
            frontier.append(design.port_net[port])
    cone_nets = set(frontier)
    cone_cells = set()
    while frontier:
        net = frontier.pop()
        for instance, pin in nets[net]:
            if instance == 'PIN' or instance in cone_cells:
                continue
            master = masters[components[instance][0]]
            if master.is_block or pin not in master.inputs:
                continue
            if master.is_sequential and not (master.is_clock_gate and pin in master.clock_pins):
                continue
            cone_cells.add(instance)
            for output in master.outputs:
                out_net = pin_net[instance].get(output)
                if out_net is not None and out_net not in cone_nets:
                    cone_nets.add(out_net)
                    frontier.append(out_net)

    # Backward from every flop, clock gate and macro clock pin
    stack = []
    for instance, component in components.items():
        master = masters[component[0]]
        for pin in master.clock_pins:
            net = pin_net[instance].get(pin)
            if net is not None and net in cone_nets:
                stack.append(net)
    clock_nets = set(stack)
    clock_cells = set()
    clock_ports = set()
    while stack:
        net = stack.pop()
        for instance, pin in nets[net]:
            if instance == 'PIN':
                if design.ports[pin][0] == 'INPUT':
                    clock_ports.add(pin)
                continue
            master = masters[components[instance][0]]
            if pin not in master.outputs or instance not in cone_cells:
                continue
            clock_cells.add(instance)
            inputs = master.clock_pins if master.is_clock_gate else master.inputs
            for input_pin in inputs:
                in_net = pin_net[instance].get(input_pin)
                if in_net is not None and in_net in cone_nets and in_net not in clock_nets:
                    clock_nets.add(in_net)
                    stack.append(in_net)

    # Leaves drive flop clock pins, and are gated behind a clock gate
    leaves = set()
    for net in clock_nets:
        for instance, pin in nets[net]:
            if instance == 'PIN':
                continue
            master = masters[components[instance][0]]
            if master.is_sequential and not master.is_clock_gate and pin in master.clock_pins:
                leaves.add(net)
                break
    gated = set()
    stack = []
    for instance in clock_cells:
        master = masters[components[instance][0]]
        if master.is_clock_gate:
            stack += [pin_net[instance][pin] for pin in master.outputs if pin in pin_net[instance]]
    gated.update(stack)
    while stack:
        net = stack.pop()
        for instance, pin in nets[net]:
            if instance == 'PIN' or instance not in clock_cells:
                continue
            master = masters[components[instance][0]]
            if pin not in master.inputs:
                continue
            for output in master.outputs:
                out_net = pin_net[instance].get(output)
                if out_net is not None and out_net in clock_nets and out_net not in gated:
                    gated.add(out_net)
                    stack.append(out_net)
    return clock_nets, clock_cells, sorted(clock_ports), leaves, gated


#------------------------------------------------------------------------------
# Report
#------------------------------------------------------------------------------

def table(rows, header, indent='  '):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    lines = []
    for row in [header] + rows:
        cells = []
        for column, value in enumerate(row):
            text = str(value)
            cells.append(text.ljust(widths[column]) if column == 0 else text.rjust(widths[column]))
        lines.append(indent + '  '.join(cells).rstrip())
    return lines


def plural(count, word):
    return '%d %s%s' % (count, word, '' if count == 1 else 's')


def um(value, units):
    return '%.2f' % (value / units)


def check(args, say, offences):
    level = args.level
    started = time.time()

    say('Inputs read')
    masters = {}
    for path in args.lef:
        read_lef(path, masters)
        say('  LEF        %s' % path)
    design = read_def(args.def_file)
    units = design.units
    say('  DEF        %s: %d components, %d nets, %d ports' %
        (args.def_file, len(design.components), len(design.nets), len(design.ports)))
    netlist_masters, netlist_pins = read_netlist(args.netlist, level)
    say('  netlist    %s: module %s, %d instances' % (args.netlist, level, len(netlist_masters)))
    cases, settings_clocks = read_cases(args.settings)
    say('  settings   %s: spare_cases %s' %
        (args.settings, ' '.join('{%g %d %d}' % case for case in cases)))
    used_list = read_used(args.used)
    say('  used list  %s: %d names' % (args.used, len(used_list)))
    say('')

    unknown = sorted({component[0] for component in design.components.values() if component[0] not in masters})
    if unknown:
        raise Failure('no LEF for master %s' % ', '.join(unknown[:10]))

    # Spares in both views
    def_spares = {name: component[0] for name, component in design.components.items() if name.startswith('spare_')}
    net_spares = {name: master for name, master in netlist_masters.items() if name.startswith('spare_')}
    if not def_spares and not net_spares:
        raise Failure('no spare_ cells in %s or %s' % (args.def_file, args.netlist))
    for name in sorted(set(def_spares) - set(net_spares)):
        offences.append('%s is in the DEF and not in the netlist' % name)
    for name in sorted(set(net_spares) - set(def_spares)):
        offences.append('%s is in the netlist and not in the DEF' % name)
    for name in sorted(set(def_spares) & set(net_spares)):
        if def_spares[name] != net_spares[name]:
            offences.append('%s is %s in the DEF and %s in the netlist' % (name, def_spares[name], net_spares[name]))
            continue
        def_pins = design.pin_net.get(name, {})
        verilog_pins = netlist_pins.get(name, {})
        for pin in sorted(set(def_pins) | set(verilog_pins)):
            if def_pins.get(pin) != verilog_pins.get(pin):
                offences.append('%s/%s is on net %s in the DEF and %s in the netlist' %
                                (name, pin, def_pins.get(pin, '(none)'), verilog_pins.get(pin, '(none)')))

    if not offences:
        say('DEF and netlist agree on %d spares: names, masters and the net of every pin' % len(def_spares))
        say('')

    spares = {}
    for name in sorted(def_spares):
        match = SPARE_NAME.match(name)
        if not match:
            offences.append('%s is not named spare_<region>_<NN>_<role>' % name)
            continue
        component = design.components[name]
        if component[1] is None:
            offences.append('%s is not placed' % name)
            continue
        spares[name] = (match.group(1), match.group(2), spare_kind(component[0]))
    if not spares:
        raise Failure('no placed spare cell named spare_<region>_<NN>_<role>')

    used = set(used_list)
    for name in sorted(used - set(spares)):
        offences.append('the used list names %s, which is no spare of the level' % name)

    # Every spare with its place, for the hand-off
    if args.list:
        rows = []
        for name, (region, cluster, kind) in spares.items():
            component = design.components[name]
            x, y = centre(component, masters[component[0]], units)
            rows.append([name, component[0], kind, region, '%.3f' % (x / units), '%.3f' % (y / units),
                         component[3], 'used' if name in used else 'unused'])
        with open(args.list, 'w') as handle:
            handle.write('# Spare cells of %s, written by scripts/check_spares.py from %s\n' % (level, args.def_file))
            handle.write('# centre of each cell in um; inputs of an unused spare are on its cluster\'s tie net\n')
            for line in table(rows, ['instance', 'master', 'kind', 'region', 'x', 'y', 'orient', 'state'], indent=''):
                handle.write(line + '\n')

    # By kind, master and region
    by_kind = defaultdict(int)
    by_master = defaultdict(int)
    regions = defaultdict(lambda: defaultdict(int))
    clusters = defaultdict(set)
    for name, (region, cluster, kind) in spares.items():
        by_kind[kind] += 1
        by_master[(kind, design.components[name][0])] += 1
        regions[region][kind] += 1
        if name in used:
            regions[region]['used'] += 1
        clusters[region].add(cluster)
    cluster_count = sum(len(numbers) for numbers in clusters.values())

    say('Spares by kind')
    rows = [[title, by_kind[kind]] for kind, title in KINDS]
    rows.append(['all', len(spares)])
    for line in table(rows, ['kind', 'cells']):
        say(line)
    say('')
    say('Spares by master')
    rows = [[master, kind, count] for (kind, master), count in sorted(by_master.items(), key=lambda item: (item[0][1]))]
    for line in table(rows, ['master', 'kind', 'cells']):
        say(line)
    say('')
    say('Spares by region')
    rows = [[region, len(clusters[region])] + [regions[region][kind] for kind, _ in KINDS] + [regions[region]['used']]
            for region in sorted(regions)]
    rows.append(['all', cluster_count] + [by_kind[kind] for kind, _ in KINDS] + [len(used & set(spares))])
    for line in table(rows, ['region', 'clusters', 'gates', 'flops', 'clock gates', 'ties', 'used']):
        say(line)
    say('')

    # Clock network
    clock_nets, clock_cells, clock_ports, leaves, gated = trace_clocks(design, masters)
    if not clock_ports:
        raise Failure('no input port reaches a clock pin')
    say('Clock network: ports %s, %d nets, %d cells, %d leaf nets (%d gated, %d ungated)' %
        (' '.join(clock_ports), len(clock_nets), len(clock_cells), len(leaves),
         len(leaves & gated), len(leaves - gated)))
    if settings_clocks is not None and sorted(settings_clocks) != clock_ports:
        say('  note: the settings name clock ports %s' % ' '.join(settings_clocks))
    say('')

    # Spare flops to the clock leaves
    components = design.components
    leaf_points = {'ungated': [], 'gated': []}
    for net in leaves:
        group = 'gated' if net in gated else 'ungated'
        for instance, pin in design.nets[net]:
            if instance == 'PIN':
                continue
            component = components[instance]
            point = pin_point(component, masters[component[0]], pin, units)
            leaf_points[group].append((point[0], point[1], net, instance))
    flop_rows = []
    region_flops = defaultdict(int)
    region_distances = defaultdict(lambda: {'ungated': [], 'gated': []})
    for name, (region, cluster, kind) in sorted(spares.items()):
        if kind != 'flop':
            continue
        region_flops[region] += 1
        component = components[name]
        master = masters[component[0]]
        clock_pin = next(iter(sorted(master.clock_pins)), None)
        x, y = pin_point(component, master, clock_pin, units) if clock_pin else centre(component, master, units)
        nearest = {}
        for group, points in leaf_points.items():
            best = None
            for px, py, net, instance in points:
                if instance == name:
                    continue
                distance = abs(px - x) + abs(py - y)
                if best is None or distance < best[0]:
                    best = (distance, net)
            nearest[group] = best
            if best is not None:
                region_distances[region][group].append(best[0])
        flop_rows.append([name, component[0], um(x, units), um(y, units)] +
                         [value for group in ('ungated', 'gated')
                          for value in ((nearest[group][1], um(nearest[group][0], units)) if nearest[group]
                                        else ('none', '-'))])
    say('Spare flops to the nearest clock leaf pin, wire length in um')
    rows = []
    for region in sorted(region_flops):
        row = [region, region_flops[region]]
        for group in ('ungated', 'gated'):
            values = region_distances[region][group]
            row += [um(min(values), units), um(max(values), units)] if values else ['none', 'none']
        rows.append(row)
    if rows:
        for line in table(rows, ['region', 'flops', 'ungated least', 'ungated most', 'gated least', 'gated most']):
            say(line)
    else:
        say('  no spare flops')
    say('  each flop: %s' % args.flops)
    say('')
    with open(args.flops, 'w') as handle:
        handle.write('# Spare flops of %s and the nearest pin of an ungated and a gated clock leaf net\n' % level)
        handle.write('# from %s, wire length in um\n' % args.def_file)
        for line in table(flop_rows, ['flop', 'master', 'x', 'y', 'ungated leaf', 'um', 'gated leaf', 'um'], indent=''):
            handle.write(line + '\n')

    # Unused spares: tied inputs, open outputs, outside trees and chains
    def drivers(net):
        found = []
        for instance, pin in design.nets[net]:
            if instance == 'PIN':
                if design.ports[pin][0] == 'INPUT':
                    found.append(('PIN', pin))
            elif pin in masters[components[instance][0]].outputs:
                found.append((instance, pin))
        return found

    def is_tie(instance):
        return instance != 'PIN' and bool(TIE.match(components[instance][0]))

    rules_checked = 0
    ties = set()
    for name, (region, cluster, kind) in sorted(spares.items()):
        master = masters[components[name][0]]
        pins = design.pin_net.get(name, {})
        if kind == 'tie':
            ties.add(name)
        for pin in master.inputs:
            net = pins.get(pin)
            if net is None:
                continue
            for instance, _ in drivers(net):
                if is_tie(instance):
                    ties.add(instance)
        if name in used:
            continue
        rules_checked += 1

        for pin in master.inputs:
            net = pins.get(pin)
            if net is None:
                offences.append('untied input %s/%s, on no net' % (name, pin))
                continue
            source = drivers(net)
            if len(source) != 1 or not is_tie(source[0][0]):
                text = ', '.join('%s/%s' % item if item[0] != 'PIN' else 'port %s' % item[1] for item in source) or 'nothing'
                offences.append('untied input %s/%s on net %s, driven by %s' % (name, pin, net, text))
        for pin in master.outputs:
            net = pins.get(pin)
            if net is None:
                continue
            others = [(instance, other) for instance, other in design.nets[net] if (instance, other) != (name, pin)]
            if kind == 'tie':
                # A tie that a change uses for a design pin goes into the used list.
                for instance, other in others:
                    if instance == 'PIN' or instance not in spares:
                        offences.append('tie %s drives %s on net %s, which is no spare' %
                                        (name, 'port %s' % other if instance == 'PIN' else '%s/%s' % (instance, other), net))
            elif others:
                offences.append('connected output %s/%s on net %s with %s' %
                                (name, pin, net, plural(len(others), 'other pin')))
        for pin, net in sorted(pins.items()):
            if net in clock_nets:
                offences.append('%s in a clock tree, pin %s on net %s' % (name, pin, net))
        if kind == 'flop':
            for pin, net in sorted(pins.items()):
                if pin not in SCAN_PIN and pin not in master.outputs:
                    continue
                if any(is_tie(instance) for instance, _ in drivers(net)):
                    continue
                shared = [('port %s' % other if instance == 'PIN' else '%s/%s' % (instance, other))
                          for instance, other in design.nets[net]
                          if instance != name and
                          ((instance == 'PIN' and other.startswith('scan')) or
                           (instance != 'PIN' and FLOP.match(components[instance][0])) or
                           (instance != 'PIN' and masters[components[instance][0]].is_block and other.startswith('scan')))]
                if shared:
                    offences.append('%s in a scan chain, pin %s on net %s with %s' % (name, pin, net, shared[0]))

    tie_loads = {}
    for tie in sorted(ties):
        master = masters[components[tie][0]]
        loads = 0
        for pin in master.outputs:
            net = design.pin_net.get(tie, {}).get(pin)
            if net is None:
                continue
            for instance, other in design.nets[net]:
                if instance != 'PIN' and other in masters[components[instance][0]].inputs:
                    loads += 1
        tie_loads[tie] = loads
        if loads > TIE_FANOUT_LIMIT:
            offences.append('tie %s drives %d inputs, more than %d' % (tie, loads, TIE_FANOUT_LIMIT))
    say('Rules on %d unused spares (%d used skipped): inputs tied, outputs open, outside clock trees and chains' %
        (rules_checked, len(used & set(spares))))
    if tie_loads:
        say('  ties: %d, most inputs on one tie %d (%s), limit %d' %
            (len(tie_loads), max(tie_loads.values()), max(sorted(tie_loads), key=tie_loads.get), TIE_FANOUT_LIMIT))
    say('')

    # Logic that a change can touch. Port buffers are the buffers and
    # inverters of a port's buffer tree: every such cell that a path of
    # buffers and inverters alone joins to a port, up to the first other
    # cell or macro pin (the scan links between the tiles and the die edge,
    # the scan enable tree, and the repeaters behind the stream ports).
    port_nets = {net for net, pins in design.nets.items() if any(instance == 'PIN' for instance, _ in pins)}
    buffers = {name for name, component in components.items()
               if BUFFER.match(masters[component[0]].name) and not name.startswith('spare_')}
    group = {name: name for name in buffers}

    def root(name):
        while group[name] != name:
            group[name] = group[group[name]]
            name = group[name]
        return name

    for net, pins in design.nets.items():
        members = [instance for instance, _ in pins if instance in buffers]
        for other in members[1:]:
            group[root(other)] = root(members[0])
    reaches = defaultdict(set)
    for net, pins in design.nets.items():
        members = {root(instance) for instance, _ in pins if instance in buffers}
        if not members:
            continue
        for instance, _ in pins:
            if instance in buffers:
                continue
            if instance == 'PIN':
                kind = 'port'
            elif instance in components and masters[components[instance][0]].is_block:
                kind = 'macro'
            else:
                kind = 'logic'
            for member in members:
                reaches[member].add(kind)
    feedthrough = {name for name in buffers if 'port' in reaches[root(name)]}

    counted = []
    excluded = defaultdict(int)
    for name, component in components.items():
        master = masters[component[0]]
        if name.startswith('spare_'):
            excluded['spares'] += 1
        elif master.is_block:
            excluded['macros'] += 1
        elif master.is_physical:
            excluded['physical'] += 1
        elif name in clock_cells:
            excluded['clock network'] += 1
        elif BUFFER.match(master.name) and (name in feedthrough or
                                            any(net in port_nets for net in design.pin_net.get(name, {}).values())):
            excluded['port buffers'] += 1
        elif component[1] is None:
            offences.append('%s is not placed' % name)
        else:
            x, y = centre(component, master, units)
            counted.append((name, x, y))
    counted.sort()

    # Reach, as wire length: |dx| + |dy| <= r is max(|du|, |dv|) <= r with
    # u = x + y and v = x - y, so a window on u and a test on v suffice.
    pools = {}
    for kind in ('gate', 'flop'):
        points = sorted((x + y, x - y) for x, y in
                        (centre(components[name], masters[components[name][0]], units)
                         for name, (_, _, spare) in spares.items() if spare == kind and name not in used))
        pools[kind] = ([u for u, _ in points], [v for _, v in points])

    def within(kind, u, v, reach):
        us, vs = pools[kind]
        low, high = bisect.bisect_left(us, u - reach), bisect.bisect_right(us, u + reach)
        return sum(1 for other in vs[low:high] if v - reach <= other <= v + reach)

    say('Logic that a change can touch: %d cells (left out: %s)' %
        (len(counted), ', '.join('%s %d' % item for item in sorted(excluded.items()))))
    say('Unused spares counted for reach: %d gates, %d flops' % (len(pools['gate'][0]), len(pools['flop'][0])))
    rows = []
    shortfalls = []
    for reach, need_gates, need_flops in cases:
        radius = round(reach * units)
        least_gates = least_flops = None
        short = []
        for name, x, y in counted:
            u, v = x + y, x - y
            gates = within('gate', u, v, radius)
            flops = within('flop', u, v, radius)
            least_gates = gates if least_gates is None else min(least_gates, gates)
            least_flops = flops if least_flops is None else min(least_flops, flops)
            if gates < need_gates or flops < need_flops:
                short.append((name, x, y, gates, flops))
        rows.append(['%g um' % reach, need_gates, need_flops, len(counted),
                     least_gates if counted else '-', least_flops if counted else '-', len(short)])
        shortfalls.append((reach, need_gates, need_flops, short))
        if short:
            offences.append('reach %g um short at %d of %d cells, which need %s and %s within reach' %
                            (reach, len(short), len(counted), plural(need_gates, 'gate'), plural(need_flops, 'flop')))
    say('Design cases')
    for line in table(rows, ['reach', 'gates needed', 'flops needed', 'cells', 'least gates', 'least flops', 'short']):
        say(line)
    for reach, need_gates, need_flops, short in shortfalls:
        if not short:
            continue
        say('  short at %g um, first %d by name:' % (reach, min(SHORT_LISTED, len(short))))
        rows = [[name, components[name][0], um(x, units), um(y, units), gates, flops]
                for name, x, y, gates, flops in short[:SHORT_LISTED]]
        for line in table(rows, ['cell', 'master', 'x', 'y', 'gates', 'flops'], indent='    '):
            say(line)
    if not counted:
        offences.append('no cell of the logic to count reach from')
    say('')

    summary = '%d clusters in %d regions, %d gates, %d flops, %d clock gates, %d ties, %d used' % (
        cluster_count, len(regions), by_kind['gate'], by_kind['flop'], by_kind['clock gate'], by_kind['tie'],
        len(used & set(spares)))
    cases_text = ', '.join('%s and %s within %g um' % (plural(gates, 'gate'), plural(flops, 'flop'), reach)
                           for reach, gates, flops in cases)
    say('Checked in %.1f s' % (time.time() - started))
    return summary, cases_text, len(counted)


def main():
    parser = argparse.ArgumentParser(description='Spare cells of a routed level against its design cases.')
    parser.add_argument('--level', required=True)
    parser.add_argument('--def', dest='def_file', required=True)
    parser.add_argument('--netlist', required=True)
    parser.add_argument('--lef', action='append', default=[], required=True)
    parser.add_argument('--settings', required=True)
    parser.add_argument('--used', required=True)
    parser.add_argument('--report', required=True)
    parser.add_argument('--flops', required=True)
    parser.add_argument('--list', help='file for every spare with its place')
    args = parser.parse_args()

    lines = []

    def say(text):
        print(text, flush=True)
        lines.append(text)

    offences = []
    status = 0
    try:
        for folder in {os.path.dirname(args.report), os.path.dirname(args.flops)}:
            if folder:
                os.makedirs(folder, exist_ok=True)
        summary, cases_text, cell_count = check(args, say, offences)
        for offence in offences:
            say('SPARES FAIL %s: %s' % (args.level, offence))
        if offences:
            say('SPARES FAIL %s: %s, %s' % (args.level, plural(len(offences), 'offence'), summary))
            status = 1
        else:
            say('SPARES PASS %s: %s; each of %d cells has %s' % (args.level, summary, cell_count, cases_text))
    except Failure as error:
        say('The check stopped here, and the rules that follow were not judged.')
        for offence in offences:
            say('SPARES FAIL %s: %s' % (args.level, offence))
        say('SPARES FAIL %s: %s' % (args.level, error))
        status = 1
    try:
        with open(args.report, 'w') as handle:
            handle.write('\n'.join(lines) + '\n')
    except OSError as error:
        print('SPARES FAIL %s: report not written: %s' % (args.level, error))
        status = 1
    return status


if __name__ == '__main__':
    sys.exit(main())
