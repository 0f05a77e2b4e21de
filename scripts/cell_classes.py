#!/usr/bin/env python3
#==============================================================================
# cell_classes.py : placed cells and power of the top by class
#==============================================================================

import argparse
import collections
import csv
import gzip
import math
import os
import re
import sys

#------------------------------------------------------------------------------
# Classes
#------------------------------------------------------------------------------

PHYSICAL = re.compile(r'^(FILLER|DECAP|TAPCELL)')
MACRO = re.compile(r'^(sad_tile|fakeram_)')
FLOP = re.compile(r'^(DFF|SDF|ASYNC_DFF|DHL|DLL)')
TIE = re.compile(r'^TIE(HI|LO)')

# Name rules in order. The prefixes are those that the layout steps give
# their cells; the table in the run record says which step made each.
NAME_RULES = [
    ('spare',      re.compile(r'^spare_\w+$')),
    ('hold',       re.compile(r'^(hold|coupling_hold|static_hold|port_hold|tile_hold)\d+$')),
    ('electrical', re.compile(r'^(load_slew|max_length|wire|broadcast_repeater)\d+$')),
    ('setup',      re.compile(r'^(rebuffer|split|remap|clone)\d+$')),
    ('clock',      re.compile(r'^(clkbuf\w*|clkload\d+|sram_clock\d+|axil_clk_delay\d+)$')),
    ('port',       re.compile(r'^(input|output)\d+$')),
    ('logic',      re.compile(r'^(_\d+_|.*\..*)$')),
]

CLASS_TITLES = [
    ('flop',       'synthesized logic, flip-flops'),
    ('logic',      'synthesized logic, other'),
    ('electrical', 'electrical repair'),
    ('setup',      'setup repair'),
    ('hold',       'hold repair'),
    ('clock',      'clock tree'),
    ('port',       'port buffers'),
    ('spare',      'spare cells'),
    ('other',      'other'),
]

REPAIR_CLASSES = ['electrical', 'setup', 'hold', 'clock', 'port']

# The trace passes buffers and inverters outside the clock tree, so that a
# register's QN and its inverter count as one driver.
PASS_CELL = re.compile(r'^(BUF|HB|INV)')


class Failure(Exception):
    pass


# Tree levels and counters are dropped: clkbuf_7_5__f_clk is clkbuf_f_clk.
def prefix_of(name):
    return re.sub(r'_+', '_', re.sub(r'\d+', '', name)).strip('_') or name


def classify(name, cell):
    if MACRO.match(cell):
        return 'macro', cell
    for key, rule in NAME_RULES:
        if rule.match(name):
            if key == 'logic' and FLOP.match(cell):
                return 'flop', ''
            return key, prefix_of(name)
    if TIE.match(cell):
        return 'other', 'tie cells'
    # A name without a trailing number was given by hand, as by the ECO.
    if not re.search(r'\d$', name):
        return 'other', name
    raise Failure(f'instance {name} ({cell}) matches no class')

#------------------------------------------------------------------------------
# Readers
#------------------------------------------------------------------------------

def read_text(path):
    if not os.path.isfile(path):
        raise Failure(f'cannot read {path}')
    opener = gzip.open if path.endswith('.gz') else open
    with opener(path, 'rt') as handle:
        return handle.read()


def read_lefs(paths):
    sizes = {}
    directions = {}
    for path in paths:
        macro = None
        pin = None
        for line in read_text(path).splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == 'MACRO':
                macro = words[1]
            elif macro and words[0] == 'SIZE':
                sizes[macro] = float(words[1]) * float(words[3])
            elif macro and words[0] == 'PIN':
                pin = re.sub(r'\[\d+\]$', '', words[1])
            elif macro and pin and words[0] == 'DIRECTION':
                directions[(macro, pin)] = words[1].lower()
            elif words[0] == 'END' and len(words) > 1 and words[1] == macro:
                macro = None
    return sizes, directions


TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*(?:\[\d+(?::\d+)?\])?|\d+'[bhdo][0-9a-fA-FxXzZ_]+|[{},]")


def net_tokens(expression):
    tokens = []
    for token in TOKEN.findall(expression):
        if token in '{},' or "'" in token:
            continue
        tokens.append(token.lstrip('\\'))
    return tokens


def read_netlist(path, module):
    text = read_text(path)
    text = re.sub(r'//[^\n]*', '', text)
    start = re.search(r'^\s*module\s+' + re.escape(module) + r'\b', text, re.M)
    if not start:
        raise Failure(f'no module {module} in {path}')
    end = text.find('endmodule', start.end())
    if end < 0:
        raise Failure(f'module {module} in {path} has no end')
    body = text[text.find(';', start.end()) + 1:end]

    instances = {}
    ports = {}
    # Statements end at a semicolon outside an escaped name.
    for match in re.finditer(r'(?:\\\S+\s|[^;\\])+;', body):
        statement = match.group(0).strip()
        head = statement.split(None, 1)[0]
        if head in ('input', 'output', 'inout'):
            for name in net_tokens(statement[len(head):]):
                ports[re.sub(r'\[\d+(:\d+)?\]$', '', name)] = head
            continue
        if head in ('wire', 'supply0', 'supply1', 'tri'):
            continue
        found = re.match(r'([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*;$', statement, re.S)
        if not found:
            raise Failure(f'unparsed statement in {path}: {statement[:80]}')
        cell, name, connections = found.groups()
        name = name.lstrip('\\')
        pins = []
        for pin, expression in re.findall(r'\.(\w+)\s*\(((?:\\\S+\s|[^()\\])*)\)', connections):
            for net in net_tokens(expression):
                pins.append((pin, net))
        if name in instances:
            raise Failure(f'instance {name} appears twice in {path}')
        instances[name] = (cell, pins)
    if not instances:
        raise Failure(f'no instance in {path}')
    return instances, ports


def read_power(path):
    if not os.path.isfile(path):
        raise Failure(f'cannot read {path}')
    rows = {}
    with open(path, newline='') as handle:
        reader = csv.reader(handle, delimiter='\t')
        header = next(reader, None)
        expected = ['instance', 'cell', 'internal_w', 'switching_w', 'leakage_w', 'total_w']
        if header != expected:
            raise Failure(f'{path}: header {header}, expected {expected}')
        for number, row in enumerate(reader, start=2):
            if len(row) != 6:
                raise Failure(f'{path} line {number}: {len(row)} fields')
            try:
                values = [float(value) for value in row[2:]]
            except ValueError:
                raise Failure(f'{path} line {number}: not a number')
            if row[0] in rows:
                raise Failure(f'{path} line {number}: {row[0]} appears twice')
            rows[row[0]] = (row[1], values)
    if not rows:
        raise Failure(f'{path} has no rows')
    return rows

#------------------------------------------------------------------------------
# Electrical repair by net
#------------------------------------------------------------------------------

def register_group(name):
    name = re.sub(r'\$_\w+$', '', name)
    return re.sub(r'\[\d+\]', '[*]', name)


def trace_repair(instances, ports, directions, classes):
    drivers = {}
    sinks = collections.defaultdict(list)
    for name, (cell, pins) in instances.items():
        for pin, net in pins:
            direction = directions.get((cell, pin))
            if direction is None:
                raise Failure(f'no direction for pin {pin} of {cell}')
            if direction == 'output':
                drivers[net] = (name, pin)
            else:
                sinks[net].append((name, pin))

    def passes(name):
        return classes[name][0] not in ('clock', 'macro') and PASS_CELL.match(instances[name][0])

    def input_net(name):
        cell, pins = instances[name]
        nets = [net for pin, net in pins if directions[(cell, pin)] == 'input']
        return nets[0] if len(nets) == 1 else None

    def root_of(name):
        seen = set()
        while True:
            net = input_net(name)
            if net is None:
                return 'gate', name
            if net not in drivers:
                if ports.get(re.sub(r'\[\d+\]$', '', net)) == 'input':
                    return 'port', re.sub(r'\[\d+\]', '[*]', net)
                raise Failure(f'net {net} into {name} has no driver')
            source, pin = drivers[net]
            if passes(source) and source not in seen:
                seen.add(source)
                name = source
                continue
            return classes[source][0], source

    def sink_kinds(name):
        kinds = set()
        stack = [name]
        seen = set()
        while stack:
            current = stack.pop()
            cell, pins = instances[current]
            for pin, net in pins:
                if directions[(cell, pin)] != 'output':
                    continue
                for sink, sink_pin in sinks[net]:
                    sink_class = classes[sink][0]
                    if passes(sink):
                        if sink not in seen:
                            seen.add(sink)
                            stack.append(sink)
                    elif sink_class == 'macro':
                        kinds.add('tile pin' if instances[sink][0] == 'sad_tile' else 'SRAM pin')
                    else:
                        kinds.add('logic')
                if ports.get(re.sub(r'\[\d+\]$', '', net)) == 'output':
                    kinds.add('port')
        return '+'.join(sorted(kinds)) or 'none'

    table = collections.Counter()
    for name, (key, prefix) in classes.items():
        if key != 'electrical':
            continue
        kind, source = root_of(name)
        if kind == 'port':
            group = f'port {source}'
        elif kind == 'macro':
            group = f'{instances[source][0]} output'
        elif kind in ('flop', 'logic') and '.' in source:
            group = register_group(source)
        elif kind == 'logic':
            group = 'synthesized gate'
        else:
            group = f'{kind} repair gate' if kind in REPAIR_CLASSES else kind
        table[(group, sink_kinds(name))] += 1
    return table

#------------------------------------------------------------------------------
# Report
#------------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description='Placed cells and power of the top by class.')
    parser.add_argument('netlist')
    parser.add_argument('--power', help='sign-off power/instances.tsv')
    parser.add_argument('--lef', action='append', default=[], help='LEF with cell sizes, repeated')
    parser.add_argument('--module', default='callao_ime')
    parser.add_argument('--trace-rows', type=int, default=40)
    args = parser.parse_args()

    if not args.lef:
        raise Failure('no LEF given')
    sizes, directions = read_lefs(args.lef)
    instances, ports = read_netlist(args.netlist, args.module)
    power = read_power(args.power) if args.power else None

    classes = {}
    physical = 0
    for name, (cell, pins) in instances.items():
        if PHYSICAL.match(cell):
            physical += 1
            continue
        classes[name] = classify(name, cell)
        if cell not in sizes:
            raise Failure(f'no LEF size for {cell} ({name})')

    # Power rows against the netlist, both ways
    zero = [0.0, 0.0, 0.0, 0.0]
    physical_power = [0.0] * 4
    physical_rows = 0
    if power is not None:
        for name, (cell, values) in power.items():
            if PHYSICAL.match(cell):
                physical_rows += 1
                physical_power = [a + b for a, b in zip(physical_power, values)]
                continue
            if name not in classes:
                raise Failure(f'power row {name} ({cell}) has no instance among the top cells of {args.netlist}')
            if instances[name][0] != cell:
                raise Failure(f'power row {name} is {cell}, the netlist has {instances[name][0]}')
        missing = [name for name in classes if name not in power]
        if missing:
            raise Failure(f'{len(missing)} instances have no power row, first {missing[0]}')

    totals = collections.defaultdict(lambda: [0, 0.0, [0.0] * 4])
    details = collections.defaultdict(lambda: [0, 0.0, [0.0] * 4])
    for name, (key, prefix) in classes.items():
        cell = instances[name][0]
        values = power[name][1] if power else zero
        for table, index in ((totals, key), (details, (key, prefix, cell))):
            entry = table[index]
            entry[0] += 1
            entry[1] += sizes[cell]
            entry[2] = [a + b for a, b in zip(entry[2], values)]

    own = [key for key, title in CLASS_TITLES]
    own_cells = sum(totals[key][0] for key in own)
    own_power = math.fsum(totals[key][2][3] for key in own)
    mw = 1e3

    print(f'CELLS netlist {args.netlist}')
    print(f'CELLS power   {args.power or "not given"}')
    print(f'CELLS {len(instances)} instances, {physical} physical (fill, decap, tap) left out')
    print()
    print(f'| {"class":<31} | {"cells":>6} | {"area um2":>9} | {"internal mW":>11} | {"switching mW":>12} '
          f'| {"leakage mW":>10} | {"total mW":>8} | {"cells %":>7} | {"power %":>7} |')
    print(f'|{"-" * 33}|{"-" * 7}:|{"-" * 10}:|{"-" * 12}:|{"-" * 13}:|{"-" * 11}:|{"-" * 9}:|{"-" * 8}:|{"-" * 8}:|')

    def row(title, cells, area, values, share=True):
        cell_share = f'{100.0 * cells / own_cells:6.1f}' if share else ''
        power_share = f'{100.0 * values[3] / own_power:6.1f}' if share and power and own_power else ''
        numbers = ' | '.join(f'{value * mw:{width}.3f}' for value, width in zip(values, (11, 12, 10, 8))) \
            if power else ' | '.join(f'{"-":>{width}}' for width in (11, 12, 10, 8))
        print(f'| {title:<31} | {cells:>6} | {area:>9.1f} | {numbers} | {cell_share:>7} | {power_share:>7} |')

    for key, title in CLASS_TITLES:
        entry = totals[key]
        row(title, entry[0], entry[1], entry[2])
    own_area = sum(totals[key][1] for key in own)
    own_values = [math.fsum(totals[key][2][i] for key in own) for i in range(4)]
    row("top's own cells", own_cells, own_area, own_values)
    macro_rows = collections.defaultdict(lambda: [0, 0.0, [0.0] * 4])
    for (key, prefix, cell), entry in details.items():
        if key == 'macro':
            target = macro_rows[cell]
            target[0] += entry[0]
            target[1] += entry[1]
            target[2] = [a + b for a, b in zip(target[2], entry[2])]
    for cell in sorted(macro_rows):
        entry = macro_rows[cell]
        row(f'macro {cell}', entry[0], entry[1], entry[2], share=False)
    all_values = [math.fsum(values[i] for values in [own_values] + [e[2] for e in macro_rows.values()])
                  for i in range(4)]
    all_cells = own_cells + sum(entry[0] for entry in macro_rows.values())
    row('total', all_cells, own_area + sum(e[1] for e in macro_rows.values()), all_values, share=False)
    print()

    # Totals against the inputs
    if all_cells + physical != len(instances):
        raise Failure(f'table holds {all_cells + physical} instances, the netlist {len(instances)}')
    print(f'CELLS check: {all_cells} classified + {physical} physical = {len(instances)} netlist instances')
    if power is not None:
        tsv_total = math.fsum(values[3] for cell, values in power.values())
        table_total = math.fsum([all_values[3], physical_power[3]])
        if abs(tsv_total - table_total) > 1e-9 * max(1.0, abs(tsv_total)) + 1e-15:
            raise Failure(f'table power {table_total * mw:.6f} mW, the power rows {tsv_total * mw:.6f} mW')
        print(f'CELLS check: power {all_values[3] * mw:.3f} mW classified + {physical_power[3] * mw:.3f} mW on '
              f'{physical_rows} physical rows = {tsv_total * mw:.3f} mW, the sum of the power rows')
    print()

    # Prefixes and cell types of the repair classes and of other
    print('CELLS by prefix and cell type')
    print(f'| {"class":<10} | {"prefix":<22} | {"cell":<24} | {"cells":>6} | {"area um2":>9} | {"total mW":>8} |')
    print(f'|{"-" * 12}|{"-" * 24}|{"-" * 26}|{"-" * 7}:|{"-" * 10}:|{"-" * 9}:|')
    for key in REPAIR_CLASSES + ['other']:
        entries = sorted(((index, entry) for index, entry in details.items() if index[0] == key),
                         key=lambda item: (item[0][1], -item[1][0]))
        for (cls, prefix, cell), entry in entries:
            total = f'{entry[2][3] * mw:8.3f}' if power else f'{"-":>8}'
            print(f'| {cls:<10} | {prefix:<22} | {cell:<24} | {entry[0]:>6} | {entry[1]:>9.1f} | {total} |')
    print()

    # Electrical repair by the register or gate that drives it and the
    # sinks that its tree reaches
    table = trace_repair(instances, ports, directions, classes)
    by_sink = collections.Counter()
    by_driver = collections.Counter()
    for (group, sinks), count in table.items():
        by_sink[sinks] += count
        by_driver[group] += count
    print('CELLS electrical repair by sink of its buffer tree')
    for sinks, count in by_sink.most_common():
        print(f'| {sinks:<30} | {count:>6} |')
    print()
    print(f'CELLS electrical repair by root driver, first {args.trace_rows}')
    print(f'| {"root driver":<60} | {"cells":>6} | {"sinks":<30} |')
    for group, count in by_driver.most_common(args.trace_rows):
        sinks = ', '.join(f'{sink} {n}' for (g, sink), n in sorted(table.items(), key=lambda item: -item[1])
                          if g == group)
        print(f'| {group:<60} | {count:>6} | {sinks:<30} |')
    print()
    print('CELLS PASS')


if __name__ == '__main__':
    try:
        main()
    except Failure as failure:
        print(f'CELLS FAIL: {failure}')
        sys.exit(1)
