#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# scan_bench.py : chain trace and shift testbench of a stitched netlist
# ----------------------------------------------------------------------------
"""Traces every scan chain of a stitched netlist, compares it with the
chain order file that the stitching wrote, and writes a shift testbench.

python3 scripts/scan/scan_bench.py --top NAME --netlist place.v --order chains.txt
    --liberty LIB ... --out DIR
    [--netlist tile.v --instance-order sad_tile=tile_chains.txt --tile-ports u_tile:12
     --model fakeram.sv]
"""

import argparse
import os
import re
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import liberty_models  # noqa: E402

# ----------------------------------------------------------------------------
# Netlist reader
# ----------------------------------------------------------------------------

NAME = r'(?:\\\S+|[A-Za-z_][\w$]*)'
MODULE_RE = re.compile(r'\bmodule\s+(' + NAME + r')\s*(?:#\s*\(.*?\)\s*)?\((.*?)\)\s*;(.*?)\bendmodule\b', re.S)
DECLARATION_RE = re.compile(r'^\s*(input|output|inout|wire)\s+(?:wire\s+)?(?:\[\s*(\d+)\s*:\s*(\d+)\s*\]\s*)?(.*)$', re.S)
INSTANCE_RE = re.compile(r'^\s*(' + NAME + r')\s+(' + NAME + r')\s*\((.*)\)\s*$', re.S)
PIN_RE = re.compile(r'\.(\w+)\s*\(\s*((?:\\\S+\s|[^()])*?)\s*\)')
ASSIGN_RE = re.compile(r'^\s*assign\s+(.*?)\s*=\s*(.*?)\s*$', re.S)


def plain(name):
    """Verilog or database instance name without escapes."""
    name = name.strip()
    if name.startswith('\\'):
        name = name[1:]
    return name.replace('\\', '')


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.widths = {}
        self.instances = []
        self.assigns = []


def split_nets(text, widths):
    """A connection or assign side, as a list of bit nets, MSB first."""
    text = text.strip()
    if text == '':
        return []
    if text.startswith('{') and text.endswith('}'):
        bits = []
        for part in split_top(text[1:-1]):
            bits.extend(split_nets(part, widths))
        return bits
    constant = re.match(r"^(\d+)'([bh])([0-9a-fA-FxXzZ_]+)$", text)
    if constant:
        size = int(constant.group(1))
        value = constant.group(3).replace('_', '')
        if constant.group(2) == 'h':
            value = ''.join(format(int(digit, 16), '04b') if digit not in 'xXzZ' else digit * 4 for digit in value)
        value = value.rjust(size, '0')[-size:]
        return ["1'b" + bit for bit in value]
    select = re.match(r'^(' + NAME + r')\s*\[\s*(\d+)\s*\]$', text)
    if select:
        return ['%s[%s]' % (plain(select.group(1)), select.group(2))]
    part = re.match(r'^(' + NAME + r')\s*\[\s*(\d+)\s*:\s*(\d+)\s*\]$', text)
    if part:
        high, low = int(part.group(2)), int(part.group(3))
        step = -1 if high >= low else 1
        return ['%s[%d]' % (plain(part.group(1)), bit) for bit in range(high, low + step, step)]
    name = plain(text)
    if name in widths:
        high, low = widths[name]
        step = -1 if high >= low else 1
        return ['%s[%d]' % (name, bit) for bit in range(high, low + step, step)]
    return [name]


def split_top(text):
    parts, depth, current = [], 0, ''
    escaped = False
    for char in text:
        if escaped:
            current += char
            escaped = not char.isspace()
            continue
        if char == '\\':
            escaped = True
        elif char == '{':
            depth += 1
        elif char == '}':
            depth -= 1
        elif char == ',' and depth == 0:
            parts.append(current)
            current = ''
            continue
        current += char
    if current.strip():
        parts.append(current)
    return parts


def read_netlist(path, modules):
    with open(path) as handle:
        source = handle.read()
    text = re.sub(r'/\*.*?\*/', '', source, flags=re.S)
    text = re.sub(r'//[^\n]*', '', text)
    text = re.sub(r'\(\*.*?\*\)', '', text, flags=re.S)
    found = 0
    for match in MODULE_RE.finditer(text):
        module = Module(plain(match.group(1)))
        statements = match.group(3).split(';')
        for statement in statements:
            declaration = DECLARATION_RE.match(statement)
            if declaration:
                kind = declaration.group(1)
                names = [plain(name) for name in split_top(declaration.group(4))]
                for name in names:
                    if declaration.group(2) is not None:
                        module.widths[name] = (int(declaration.group(2)), int(declaration.group(3)))
                    if kind != 'wire':
                        module.ports[name] = kind
        for statement in statements:
            if DECLARATION_RE.match(statement) or not statement.strip():
                continue
            assign = ASSIGN_RE.match(statement)
            if assign:
                left = split_nets(assign.group(1), module.widths)
                right = split_nets(assign.group(2), module.widths)
                module.assigns.extend(zip(left, right))
                continue
            instance = INSTANCE_RE.match(statement)
            if not instance:
                continue
            pins = {}
            for pin, net in PIN_RE.findall(instance.group(3)):
                pins[pin] = net
            module.instances.append((plain(instance.group(1)), plain(instance.group(2)), pins))
        modules[module.name] = module
        found += 1
    if found == 0:
        raise ValueError('no module in %s' % path)
    return source


def port_bits(module, name):
    if name in module.widths:
        high, low = module.widths[name]
        step = -1 if high >= low else 1
        return ['%s[%d]' % (name, bit) for bit in range(high, low + step, step)]
    return [name]


# ----------------------------------------------------------------------------
# Connectivity
# ----------------------------------------------------------------------------

class Graph:
    """Bit-level connections of one module, nets joined through assigns."""

    def __init__(self, module, modules, cells):
        self.module = module
        self.parent = {}
        for left, right in module.assigns:
            self.join(left, right)
        self.loads = {}
        self.drivers = {}
        self.pin_nets = {}
        for master, name, pins in module.instances:
            # Macros carry no chain and their bus widths are not known here
            if master not in modules and master not in cells:
                continue
            directions = self.directions(master, modules, cells)
            for pin, text in pins.items():
                if master in modules:
                    bits = port_bits(modules[master], pin)
                else:
                    bits = [pin]
                nets = split_nets(text, module.widths)
                if not nets:
                    continue
                if len(nets) != len(bits):
                    raise ValueError('%s.%s: %d nets for %d bits' % (name, pin, len(nets), len(bits)))
                for bit, net in zip(bits, nets):
                    root = self.find(net)
                    self.pin_nets[(name, bit)] = root
                    direction = directions.get(pin)
                    if direction == 'output':
                        self.drivers.setdefault(root, []).append((name, bit))
                    elif direction == 'input':
                        self.loads.setdefault(root, []).append((name, bit))
        self.port_of = {}
        for port, kind in module.ports.items():
            for bit in port_bits(module, port):
                self.port_of.setdefault(self.find(bit), []).append((bit, kind))

    @staticmethod
    def directions(master, modules, cells):
        if master in modules:
            return {port: kind for port, kind in modules[master].ports.items()}
        cell = cells.get(master)
        if cell is None:
            return {}
        return {pin: data.get('direction') for pin, data in cell.pins.items()}

    def find(self, net):
        root = net
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while self.parent.get(net, net) != root:
            self.parent[net], net = root, self.parent[net]
        return root

    def join(self, left, right):
        left, right = self.find(left), self.find(right)
        if left != right:
            if right.startswith("1'b"):
                left, right = right, left
            self.parent[right] = left


# ----------------------------------------------------------------------------
# Scan cells
# ----------------------------------------------------------------------------

def scan_flop(cell):
    """(output pin, inversion) of a mux-scan flop, else None."""
    if not cell.registers or 'SI' not in cell.pins or 'SE' not in cell.pins:
        return None
    register = cell.registers[0]
    next_state = liberty_models.parse_function(register['next_state'])
    results = []
    for output in cell.outputs():
        function = cell.pins[output].get('function')
        if not function:
            continue
        tree = liberty_models.parse_function(function)
        values = []
        for scan_bit in (0, 1):
            states = set()
            for data_bit in (0, 1):
                inputs = {pin: 0 for pin in cell.inputs()}
                inputs.update({'SE': 1, 'SI': scan_bit, 'D': data_bit})
                states.add(liberty_models.evaluate(next_state, inputs))
            if len(states) != 1:
                return None
            state = states.pop()
            variables = {register['state']: state}
            if register['inverse']:
                variables[register['inverse']] = 1 - state
            values.append(liberty_models.evaluate(tree, variables))
        if values == [0, 1]:
            results.append((output, 0))
        elif values == [1, 0]:
            results.append((output, 1))
    return results[0] if len(results) == 1 else None


# ----------------------------------------------------------------------------
# Chain trace
# ----------------------------------------------------------------------------

class TraceError(Exception):
    pass


class Tracer:
    def __init__(self, modules, cells, scan_in, scan_out):
        self.scan_in = scan_in
        self.scan_out = scan_out
        self.modules = modules
        self.cells = cells
        self.graphs = {}
        self.master_maps = {}
        self.flops = {name: scan_flop(cell) for name, cell in cells.items()}
        self.buffers = {name: liberty_models.buffer_polarity(cell) for name, cell in cells.items()}

    def graph(self, name):
        if name not in self.graphs:
            self.graphs[name] = Graph(self.modules[name], self.modules, self.cells)
        return self.graphs[name]

    def masters(self, module_name):
        if module_name not in self.master_maps:
            self.master_maps[module_name] = {name: master for master, name, pins in self.modules[module_name].instances}
        return self.master_maps[module_name]

    def next_steps(self, module_name, net):
        """Scan inputs and output ports reached from a net through buffers."""
        graph = self.graph(module_name)
        masters = self.masters(module_name)
        found = []
        pending = [(graph.find(net), 0)]
        seen = set()
        while pending:
            current, inversion = pending.pop()
            if current in seen:
                continue
            seen.add(current)
            for port, kind in graph.port_of.get(current, []):
                if kind == 'output' and port.split('[')[0] == self.scan_out:
                    found.append(('port', port, inversion))
            for instance, pin in graph.loads.get(current, []):
                master = masters[instance]
                if master in self.modules:
                    if pin.split('[')[0] == self.scan_in:
                        found.append(('instance', (instance, pin), inversion))
                elif self.flops.get(master) and pin == 'SI':
                    found.append(('flop', instance, inversion))
                elif self.buffers.get(master) is not None:
                    cell = self.cells[master]
                    output = graph.pin_nets.get((instance, cell.outputs()[0]))
                    if output is not None:
                        pending.append((output, inversion ^ self.buffers[master]))
        return found

    def clock_port(self, module_name, path):
        """Input port of the top module that clocks a flop, through buffers,
        clock gates and hardened blocks."""
        parts = path.split('/')
        modules = [module_name]
        for instance in parts[:-1]:
            modules.append(self.masters(modules[-1])[instance])
        name, pin = parts[-1], None
        for depth in range(len(parts) - 1, -1, -1):
            graph = self.graph(modules[depth])
            masters = self.masters(modules[depth])
            if pin is None:
                output, _ = self.flops[masters[name]]
                clock_pins = [p for p, data in self.cells[masters[name]].pins.items()
                              if data.get('clock') == 'true']
                net = graph.pin_nets.get((name, clock_pins[0] if clock_pins else 'CLK'))
            else:
                net = graph.pin_nets.get((name, pin))
            for _ in range(64):
                if net is None:
                    return None
                ports = [port for port, kind in graph.port_of.get(net, []) if kind == 'input']
                if ports:
                    break
                drivers = graph.drivers.get(net, [])
                if len(drivers) != 1:
                    return None
                instance, output_pin = drivers[0]
                cell = self.cells.get(masters[instance])
                if cell is None:
                    return None
                if cell.gating:
                    inputs = [p for p, data in cell.pins.items() if data.get('clock_gate_clock_pin') == 'true']
                elif self.buffers.get(cell.name) is not None:
                    inputs = cell.inputs()
                else:
                    return None
                net = graph.pin_nets.get((instance, inputs[0]))
            else:
                return None
            if depth == 0:
                return ports[0]
            name, pin = parts[depth - 1], ports[0]
        return None

    def trace(self, module_name, start_port, prefix=''):
        """Flops from an input port bit to the output port bit it reaches.

        Returns (flops, end port, inversion at the end), where flops is a
        list of (hierarchical name, inversion at its output).
        """
        graph = self.graph(module_name)
        masters = self.masters(module_name)
        net = graph.find(start_port)
        inversion = 0
        flops = []
        visited = set()
        while True:
            steps = self.next_steps(module_name, net)
            if len(steps) != 1:
                where = flops[-1][0] if flops else start_port
                if not steps:
                    raise TraceError('chain from %s%s stops after %s (%d flops): no scan input or port follows'
                                     % (prefix, start_port, where, len(flops)))
                names = ', '.join('%s %s' % (kind, target if isinstance(target, str) else '.'.join(target))
                                  for kind, target, _ in steps[:4])
                raise TraceError('chain from %s%s branches after %s (%d flops): %s'
                                 % (prefix, start_port, where, len(flops), names))
            kind, target, step_inversion = steps[0]
            inversion ^= step_inversion
            if kind == 'port':
                return flops, target, inversion
            if kind == 'instance':
                instance, pin = target
                inner, end, inner_inversion = self.trace(masters[instance], pin, prefix + instance + '/')
                flops.extend((name, value ^ inversion) for name, value in inner)
                inversion ^= inner_inversion
                net = graph.pin_nets.get((instance, end))
                if net is None:
                    raise TraceError('%s%s: output %s is not connected' % (prefix, instance, end))
                continue
            if target in visited:
                raise TraceError('chain from %s%s loops at %s' % (prefix, start_port, target))
            visited.add(target)
            output, flop_inversion = self.flops[masters[target]]
            inversion ^= flop_inversion
            flops.append((prefix + target, inversion))
            net = graph.pin_nets.get((target, output))
            if net is None:
                raise TraceError('%s%s: scan flop output %s is not connected' % (prefix, target, output))


# ----------------------------------------------------------------------------
# Order files
# ----------------------------------------------------------------------------

def read_order(path):
    chains = {}
    with open(path) as handle:
        for line in handle:
            fields = line.split(None, 1)
            if len(fields) != 2 or not fields[0].isdigit():
                continue
            chains.setdefault(int(fields[0]), []).append(plain(fields[1]))
    if not chains:
        raise ValueError('no chain in %s' % path)
    return chains


# ----------------------------------------------------------------------------
# Testbench
# ----------------------------------------------------------------------------

def escaped(path):
    """Hierarchical reference below dut to a flop's instance."""
    return '.'.join('\\%s ' % part for part in path.split('/'))


def write_bench(path, module, chains, slow, clocks, scan_enable, output_pin):
    # Loads: all zeros, all ones, then bit k of each flop's position for
    # every k, each relative to the inversions ahead of that flop. Together
    # they give every flop both values and every two flops a load in which
    # they differ, so any change of order shows, even between two
    # neighbours, whose own inversions hide a swap in half the patterns.
    longest = max(len(chain['flops']) for chain in chains.values())
    codes = max(1, longest.bit_length())
    loads = 2 + codes
    out = open(path, 'w')
    out.write('// Written by scripts/scan/scan_bench.py, scan shift testbench of %s.\n' % module.name)
    out.write('`timescale 1ns/1ps\n\n')
    out.write('module scan_tb;\n\n')

    for port, kind in sorted(module.ports.items()):
        width = module.widths.get(port)
        declared = '[%d:%d] ' % width if width else ''
        if kind == 'input':
            out.write("  logic %s%s = '0;\n" % (declared, port))
        else:
            out.write('  wire  %s%s;\n' % (declared, port))
    out.write('\n  %s dut (%s);\n\n' % (module.name, ', '.join('.%s(%s)' % (port, port) for port in sorted(module.ports))))

    out.write('  localparam int LOADS = %d;\n\n' % loads)
    out.write("  int errors = 0;\n  int checked = 0;\n  bit running = 1'b0;\n\n")
    out.write('  task automatic miss(input string text);\n')
    out.write('    errors++;\n    if (errors <= 10) $display("SCAN MISS %s", text);\n  endtask\n\n')
    out.write('  // Bit taken at a shift, the last load followed by a flush of zeros\n')
    out.write('  function automatic bit pattern_bit(input int length, input int shift);\n')
    out.write('    int load;\n    int position;\n')
    out.write('    load     = shift / length;\n')
    out.write('    position = length - shift % length;\n')
    out.write("    if (load == 0 || load >= LOADS) return 1'b0;\n")
    out.write("    if (load == 1) return 1'b1;\n")
    out.write("    return 1'((position >> (load - 2)) & 1);\n")
    out.write('  endfunction\n\n')

    for index, chain in sorted(chains.items()):
        length = len(chain['flops'])
        out.write('  // chain %d, %d flops\n' % (index, length))
        out.write('  task automatic check_flops_%d(input int shifts);\n' % index)
        for position, (name, inversion) in enumerate(chain['flops'], start=1):
            out.write("    if (dut.%s.%s !== (pattern_bit(%d, shifts - %d) ^ 1'b%d))\n"
                      % (escaped(name), output_pin, length, position, inversion))
            out.write('      miss($sformatf("chain %d flop %d %s holds %%b after %%0d shifts", dut.%s.%s, shifts));\n'
                      % (index, position, name, escaped(name), output_pin))
        out.write('    checked += %d;\n  endtask\n\n' % length)

    # Each clock's chains take a new scan_in bit at the falling edge and
    # shift at the rising one, and shifts counts the rising edges taken.
    fast_clock, slow_clock = clocks[0], clocks[-1]
    for clock, members in ((fast_clock, [i for i in chains if i not in slow]),
                           (slow_clock, [i for i in chains if i in slow])):
        if not members:
            continue
        most = max(len(chains[index]['flops']) for index in members)
        out.write('  int shifts_%s = 0;\n' % clock)
        out.write("  bit started_%s = 1'b0;\n" % clock)
        out.write("  bit done_%s = 1'b0;\n\n" % clock)
        out.write('  always @(posedge %s) if (started_%s) shifts_%s <= shifts_%s + 1;\n\n' % ((clock,) * 4))
        out.write('  always @(negedge %s) if (running) begin\n' % clock)
        out.write("    started_%s <= 1'b1;\n" % clock)
        for index in sorted(members):
            length = len(chains[index]['flops'])
            port_in, port_out = chains[index]['in'], chains[index]['out']
            out.write('    if (shifts_%s >= %d && shifts_%s <= %d && shifts_%s %% %d == 0) check_flops_%d(shifts_%s);\n'
                      % (clock, length, clock, loads * length, clock, length, index, clock))
            out.write("    if (shifts_%s >= %d && shifts_%s < %d && %s[%d] !== (pattern_bit(%d, shifts_%s - %d) ^ 1'b%d))\n"
                      % (clock, length, clock, (loads + 1) * length, port_out, index, length, clock, length,
                         chains[index]['parity']))
            out.write('      miss($sformatf("chain %d %s[%d] after %%0d shifts is %%b", shifts_%s, %s[%d]));\n'
                      % (index, port_out, index, clock, port_out, index))
            out.write('    %s[%d] <= pattern_bit(%d, shifts_%s);\n' % (port_in, index, length, clock))
        out.write("    if (shifts_%s >= %d) done_%s <= 1'b1;\n" % (clock, (loads + 1) * most, clock))
        out.write('  end\n\n')

    out.write('  initial begin\n')
    out.write("    forever begin\n      #2.5 %s = 1'b1;\n" % fast_clock)
    if slow:
        out.write('      %s = ~%s;\n' % (slow_clock, slow_clock))
    out.write("      #2.5 %s = 1'b0;\n    end\n  end\n\n" % fast_clock)

    total = sum(len(chain['flops']) for chain in chains.values())
    finished = ' && '.join('done_%s' % clock for clock in ((fast_clock, slow_clock) if slow else (fast_clock,)))
    out.write('  initial begin\n')
    out.write("    %s = 1'b1;\n" % scan_enable)
    out.write('    repeat (4) @(posedge %s);\n' % fast_clock)
    out.write("    running = 1'b1;\n")
    out.write('    wait (%s);\n' % finished)
    out.write('    repeat (4) @(posedge %s);\n' % fast_clock)
    out.write('    $display("FIGURE scan_misses.%s %%0d", errors);\n' % module.name)
    out.write('    if (errors == 0 && checked == %d) begin\n' % (loads * total))
    out.write('      $display("SCAN PASS %s: %d chains, %d flops, %d loads each checked in every flop and at scan_out");\n'
              % (module.name, len(chains), total, loads))
    out.write('    end else begin\n')
    out.write('      $display("SCAN FAIL %s: %%0d misses, %%0d of %d flop checks made", errors, checked);\n'
              % (module.name, loads * total))
    out.write('      $error("SCAN FAIL");\n')
    out.write('    end\n    $finish;\n  end\n\nendmodule\n')
    out.close()


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--netlist', action='append', required=True)
    parser.add_argument('--order', required=True)
    parser.add_argument('--instance-order', action='append', default=[])
    parser.add_argument('--tile-ports', default='')
    parser.add_argument('--liberty', nargs='+', required=True)
    parser.add_argument('--model', action='append', default=[])
    parser.add_argument('--out', required=True)
    parser.add_argument('--top', required=True)
    parser.add_argument('--scan-in', default='scan_in')
    parser.add_argument('--scan-out', default='scan_out')
    parser.add_argument('--scan-enable', default='scan_en')
    parser.add_argument('--clocks', default='clk,axil_clk')
    arguments = parser.parse_args()

    # The netlists are simulated as read here, so that a stage that
    # rewrites them during the run cannot mix two versions.
    modules = {}
    sources = []
    for path in arguments.netlist:
        if not os.path.isfile(path):
            raise ValueError('no netlist at %s' % path)
        sources.append(read_netlist(path, modules))
    top = arguments.top
    if top not in modules:
        raise ValueError('no module %s among %s' % (top, ', '.join(sorted(modules))))
    module = modules[top]

    used = set()
    for each in modules.values():
        used.update(master for master, name, pins in each.instances if master not in modules)
    cells = {}
    for path in arguments.liberty:
        liberty_models.read_liberty(path, cells, used)
    macros = sorted(name for name in used if name not in cells)

    tracer = Tracer(modules, cells, arguments.scan_in, arguments.scan_out)
    scan_masters = sorted(name for name in used if tracer.flops.get(name))
    output_pins = {tracer.flops[name][0] for name in scan_masters}
    if len(output_pins) != 1:
        raise ValueError('scan flops with outputs %s' % sorted(output_pins))
    output_pin = output_pins.pop()

    # Expected order: the level's own file, and for a chain that runs
    # through a hardened block the block's file for that block chain.
    expected = read_order(arguments.order)
    if arguments.tile_ports:
        prefix, per_tile = arguments.tile_ports.split(':')
        per_tile = int(per_tile)
        inner = {}
        for entry in arguments.instance_order:
            master, path = entry.split('=', 1)
            inner[master] = read_order(path)
        masters = {name: master for master, name, pins in module.instances}
        for name, master in masters.items():
            if not name.startswith(prefix) or not name[len(prefix):].isdigit():
                continue
            tile = int(name[len(prefix):])
            if master not in inner:
                raise ValueError('no order file for %s (%s)' % (name, master))
            for chain, flops in inner[master].items():
                expected.setdefault(tile * per_tile + chain, []).extend(name + '/' + flop for flop in flops)

    faults = []
    chains = {}
    # Spare flops stay out of every chain until a metal-only change uses one,
    # so they are counted apart by their names.
    own_flops = [each[1] for each in module.instances if tracer.flops.get(each[0])]
    spares = [name for name in own_flops if plain(name).startswith('spare_')]
    total_flops = len(own_flops) - len(spares)
    for index in sorted(expected):
        start = '%s[%d]' % (arguments.scan_in, index)
        names = expected[index]
        record = {'in': arguments.scan_in, 'out': arguments.scan_out}
        try:
            traced, end, parity = tracer.trace(top, start)
            traced_names = [name for name, _ in traced]
            if end != '%s[%d]' % (arguments.scan_out, index):
                faults.append('chain %d ends at %s' % (index, end))
            if traced_names != names:
                where = next((i for i, (a, b) in enumerate(zip(traced_names, names)) if a != b),
                             min(len(traced_names), len(names)))
                faults.append('chain %d differs from the order file at flop %d (%d traced, %d listed): %s against %s'
                              % (index, where + 1, len(traced_names), len(names),
                                 traced_names[where] if where < len(traced_names) else 'end',
                                 names[where] if where < len(names) else 'end'))
                record['flops'] = [(name, position % 2) for position, name in enumerate(names, start=1)]
                record['parity'] = len(names) % 2
            else:
                record['flops'] = traced
                record['parity'] = parity
        except TraceError as error:
            faults.append(str(error))
            record['flops'] = [(name, position % 2) for position, name in enumerate(names, start=1)]
            record['parity'] = len(names) % 2
        chains[index] = record

    for bit in port_bits(module, arguments.scan_in):
        index = int(bit.split('[')[1].rstrip(']')) if '[' in bit else 0
        if index not in expected:
            faults.append('%s carries no listed chain' % bit)

    listed = sum(len(names) for index, names in expected.items())
    own_listed = sum(1 for names in expected.values() for name in names if '/' not in name)
    if own_listed != total_flops:
        faults.append('%d scan flops in %s, %d in the order file' % (total_flops, top, own_listed))

    os.makedirs(arguments.out, exist_ok=True)
    files = [os.path.join(arguments.out, 'cells.v')] + arguments.model
    for number, source in enumerate(sources):
        files.append(os.path.join(arguments.out, 'netlist%d.v' % number))
        with open(files[-1], 'w') as handle:
            handle.write(source)
    files.append(os.path.join(arguments.out, 'scan_tb.sv'))
    with open(os.path.join(arguments.out, 'files.f'), 'w') as handle:
        handle.write(''.join(name + '\n' for name in files))
    liberty_models.write_models(cells, used - set(macros), os.path.join(arguments.out, 'cells.v'),
                                'cell models of %s' % top)

    # A chain shifts on the clock of its flops, and only one clock a chain
    clocks = arguments.clocks.split(',')
    slow = set()
    for index, record in sorted(chains.items()):
        roots = {tracer.clock_port(top, name) for name, _ in record['flops']}
        if roots == {clocks[0]}:
            continue
        if len(clocks) > 1 and roots == {clocks[1]}:
            slow.add(index)
            continue
        faults.append('chain %d is clocked by %s' % (index, ', '.join(sorted(str(root) for root in roots))))

    write_bench(os.path.join(arguments.out, 'scan_tb.sv'), module, chains, slow, clocks,
                arguments.scan_enable, output_pin)

    with open(os.path.join(arguments.out, 'trace.txt'), 'w') as report:
        for index, record in sorted(chains.items()):
            report.write('chain %-4d %4d flops  parity %d\n' % (index, len(record['flops']), record['parity']))
        for fault in faults:
            report.write('fault: %s\n' % fault)
    print('traced %d chains, %d flops listed, macros: %s' % (len(chains), listed, ', '.join(macros) or 'none'))
    print('outside the chains: %d spare flops (spare_*), unused and tied' % len(spares))
    for fault in faults[:10]:
        print('SCAN TRACE %s' % fault)
    if faults:
        print('SCAN FAIL %s: %d trace faults, see %s' % (top, len(faults), os.path.join(arguments.out, 'trace.txt')))
        return 1
    return 0


if __name__ == '__main__':
    try:
        sys.exit(main())
    except (OSError, ValueError) as error:
        print('SCAN FAIL: %s' % error)
        sys.exit(1)
