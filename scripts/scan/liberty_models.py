#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# liberty_models.py : behavioural cell models from Liberty functions
# ----------------------------------------------------------------------------
"""Reads Liberty files and writes one Verilog module per cell.

python3 scripts/scan/liberty_models.py OUT.v LIB [LIB ...] [--cells NAME,...]
"""

import argparse
import gzip
import re
import sys

# ----------------------------------------------------------------------------
# Liberty reader
# ----------------------------------------------------------------------------

GROUP_RE = re.compile(r'^\s*(\w+)\s*\(([^)]*)\)\s*\{')
ATTRIBUTE_RE = re.compile(r'^\s*(\w+)\s*:\s*(.*?)\s*;?\s*$')


class Cell:
    def __init__(self, name):
        self.name = name
        self.pins = {}
        self.registers = []
        self.latches = []
        self.gating = None

    def inputs(self):
        return [name for name, pin in self.pins.items() if pin.get('direction') == 'input']

    def outputs(self):
        return [name for name, pin in self.pins.items() if pin.get('direction') == 'output']


def open_text(path):
    if path.endswith('.gz'):
        return gzip.open(path, 'rt')
    return open(path)


def unquote(text):
    text = text.strip()
    if len(text) >= 2 and text[0] == '"' and text[-1] == '"':
        return text[1:-1]
    return text


def read_liberty(path, cells, wanted=None):
    """Adds the cells of one file to the dictionary cells."""
    with open_text(path) as handle:
        text = handle.read()
    text = re.sub(r'/\*.*?\*/', '', text, flags=re.S)
    text = re.sub(r'\\\s*\n', ' ', text)

    stack = []
    cell = None
    for line in text.split('\n'):
        group = GROUP_RE.match(line)
        if group:
            kind, argument = group.group(1), unquote(group.group(2))
            stack.append((kind, argument))
            if kind == 'cell':
                cell = Cell(argument) if wanted is None or argument in wanted else None
            elif cell is not None and kind == 'pin' and len(stack) == 3:
                cell.pins.setdefault(argument, {})
            elif cell is not None and kind in ('ff', 'latch'):
                names = [name.strip() for name in argument.split(',')]
                entry = {'state': names[0], 'inverse': names[1] if len(names) > 1 else None}
                (cell.registers if kind == 'ff' else cell.latches).append(entry)
            opened = line.count('{') - 1
            closed = line.count('}')
        else:
            opened = line.count('{')
            closed = line.count('}')
            attribute = ATTRIBUTE_RE.match(line)
            if attribute and cell is not None and stack:
                key, value = attribute.group(1), unquote(attribute.group(2))
                kind, argument = stack[-1]
                if kind == 'cell' and key == 'clock_gating_integrated_cell':
                    cell.gating = value
                elif kind == 'pin' and len(stack) == 3:
                    cell.pins[argument][key] = value
                elif kind == 'ff':
                    cell.registers[-1][key] = value
                elif kind == 'latch':
                    cell.latches[-1][key] = value
        for _ in range(opened):
            stack.append(('', ''))
        for _ in range(closed):
            if not stack:
                break
            kind, argument = stack.pop()
            if kind == 'cell' and cell is not None:
                cells[cell.name] = cell
                cell = None
    return cells


# ----------------------------------------------------------------------------
# Boolean expressions
# ----------------------------------------------------------------------------

TOKEN_RE = re.compile(r'\s*([A-Za-z_]\w*|[01]|[!\'()*&+|^])')


def parse_function(text):
    """Liberty function text to a nested tuple tree."""
    tokens = []
    position = 0
    text = text.strip()
    while position < len(text):
        match = TOKEN_RE.match(text, position)
        if not match:
            if text[position:].strip() == '':
                break
            raise ValueError('cannot read function "%s"' % text)
        tokens.append(match.group(1))
        position = match.end()

    index = [0]

    def peek():
        return tokens[index[0]] if index[0] < len(tokens) else None

    def take():
        index[0] += 1
        return tokens[index[0] - 1]

    def primary():
        token = take()
        if token == '!':
            node = ('not', primary())
        elif token == '(':
            node = either()
            if take() != ')':
                raise ValueError('unbalanced "%s"' % text)
        elif token in ('0', '1'):
            node = ('const', int(token))
        else:
            node = ('pin', token)
        while peek() == "'":
            take()
            node = ('not', node)
        return node

    def product():
        node = primary()
        while True:
            token = peek()
            if token in ('*', '&'):
                take()
                node = ('and', node, primary())
            elif token is not None and token not in ('+', '|', '^', ')'):
                node = ('and', node, primary())
            else:
                return node

    def exclusive():
        node = product()
        while peek() == '^':
            take()
            node = ('xor', node, product())
        return node

    def either():
        node = exclusive()
        while peek() in ('+', '|'):
            take()
            node = ('or', node, exclusive())
        return node

    tree = either()
    if peek() is not None:
        raise ValueError('trailing text in "%s"' % text)
    return tree


def verilog_of(tree):
    kind = tree[0]
    if kind == 'pin':
        return tree[1]
    if kind == 'const':
        return "1'b%d" % tree[1]
    if kind == 'not':
        return '~' + verilog_of(tree[1])
    operator = {'and': ' & ', 'or': ' | ', 'xor': ' ^ '}[kind]
    return '(' + verilog_of(tree[1]) + operator + verilog_of(tree[2]) + ')'


def evaluate(tree, values):
    kind = tree[0]
    if kind == 'pin':
        return values[tree[1]]
    if kind == 'const':
        return tree[1]
    if kind == 'not':
        return 1 - evaluate(tree[1], values)
    left = evaluate(tree[1], values)
    right = evaluate(tree[2], values)
    if kind == 'and':
        return left & right
    if kind == 'or':
        return left | right
    return left ^ right


def buffer_polarity(cell):
    """0 for a buffer, 1 for an inverter, None for any other cell."""
    inputs = cell.inputs()
    outputs = cell.outputs()
    if len(inputs) != 1 or len(outputs) != 1 or cell.registers or cell.latches:
        return None
    function = cell.pins[outputs[0]].get('function')
    if not function:
        return None
    tree = parse_function(function)
    low = evaluate(tree, {inputs[0]: 0})
    high = evaluate(tree, {inputs[0]: 1})
    if (low, high) == (0, 1):
        return 0
    if (low, high) == (1, 0):
        return 1
    return None


# ----------------------------------------------------------------------------
# Verilog writer
# ----------------------------------------------------------------------------

def edge_of(expression):
    """posedge of a signal, or negedge of its complement."""
    tree = parse_function(expression)
    if tree[0] == 'pin':
        return 'posedge ' + tree[1], None
    if tree[0] == 'not' and tree[1][0] == 'pin':
        return 'negedge ' + tree[1][1], None
    return 'posedge clock_expression', verilog_of(tree)


def write_cell(cell, out):
    ports = cell.inputs() + cell.outputs()
    out.write('module %s (%s);\n' % (cell.name, ', '.join(ports)))
    for name in cell.inputs():
        out.write('  input  %s;\n' % name)
    for name in cell.outputs():
        out.write('  output %s;\n' % name)

    # Clock gates: enable latched while the clock is low
    if cell.gating:
        if not cell.gating.startswith('latch_posedge'):
            raise ValueError('%s: clock gate kind %s has no model' % (cell.name, cell.gating))
        clock = [n for n, p in cell.pins.items() if p.get('clock_gate_clock_pin') == 'true']
        enables = [n for n, p in cell.pins.items()
                   if p.get('clock_gate_enable_pin') == 'true' or p.get('clock_gate_test_pin') == 'true']
        gated = [n for n, p in cell.pins.items() if p.get('clock_gate_out_pin') == 'true']
        if len(clock) != 1 or len(gated) != 1 or not enables:
            raise ValueError('%s: clock gate pins not found' % cell.name)
        out.write('  reg enable_latch;\n')
        out.write('  always_latch if (!%s) enable_latch = %s;\n' % (clock[0], ' | '.join(enables)))
        out.write('  assign %s = %s & enable_latch;\n' % (gated[0], clock[0]))
        out.write('endmodule\n\n')
        return

    for register in cell.registers:
        state, inverse = register['state'], register['inverse']
        out.write('  reg %s;\n' % state)
        if inverse:
            out.write('  wire %s = ~%s;\n' % (inverse, state))
        edge, expression = edge_of(register['clocked_on'])
        if expression:
            out.write('  wire clock_expression = %s;\n' % expression)
        triggers = [edge]
        clear = register.get('clear')
        preset = register.get('preset')
        if clear:
            out.write('  wire clear_active = %s;\n' % verilog_of(parse_function(clear)))
            triggers.append('posedge clear_active')
        if preset:
            out.write('  wire preset_active = %s;\n' % verilog_of(parse_function(preset)))
            triggers.append('posedge preset_active')
        out.write('  always @(%s)\n' % ' or '.join(triggers))
        body = '%s <= %s;' % (state, verilog_of(parse_function(register['next_state'])))
        if preset:
            body = "if (preset_active) %s <= 1'b1; else %s" % (state, body)
        if clear:
            body = "if (clear_active) %s <= 1'b0; else %s" % (state, body)
        out.write('    %s\n' % body)

    for latch in cell.latches:
        state, inverse = latch['state'], latch['inverse']
        out.write('  reg %s;\n' % state)
        if inverse:
            out.write('  wire %s = ~%s;\n' % (inverse, state))
        out.write('  always_latch if (%s) %s = %s;\n'
                  % (verilog_of(parse_function(latch['enable'])), state,
                     verilog_of(parse_function(latch['data_in']))))

    for name in cell.outputs():
        pin = cell.pins[name]
        function = pin.get('function') or pin.get('state_function')
        if function:
            out.write('  assign %s = %s;\n' % (name, verilog_of(parse_function(function))))
    out.write('endmodule\n\n')


def write_models(cells, names, path, title):
    missing = sorted(name for name in names if name not in cells)
    if missing:
        raise ValueError('no Liberty cell for %s' % ', '.join(missing))
    with open(path, 'w') as out:
        out.write('// %s\n// Written by scripts/scan/liberty_models.py from the kit\'s Liberty files.\n\n' % title)
        out.write('`timescale 1ns/1ps\n\n')
        for name in sorted(names):
            write_cell(cells[name], out)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('output')
    parser.add_argument('liberty', nargs='+')
    parser.add_argument('--cells', default='')
    arguments = parser.parse_args()
    wanted = set(filter(None, arguments.cells.split(','))) or None
    cells = {}
    for path in arguments.liberty:
        read_liberty(path, cells, wanted)
    write_models(cells, wanted or set(cells), arguments.output, 'cell models')
    print('%d cell models written to %s' % (len(wanted or cells), arguments.output))


if __name__ == '__main__':
    try:
        main()
    except (OSError, ValueError) as error:
        print('SCAN FAIL models: %s' % error)
        sys.exit(1)
