#!/usr/bin/env python3
#==============================================================================
# plant_spares.py : planted faults for the spare-cell check
#==============================================================================

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import check_spares as spares  # noqa: E402

CONNECTION = re.compile(r'\(\s*(\S+)\s+(\S+)\s*\)')
HEAD_END = re.compile(r'(?:^|\s)([+;])(?=\s|$)')
SIMPLE = re.compile(r'^[A-Za-z_][A-Za-z0-9_]*$')


class Failure(Exception):
    pass


def read_lines(path):
    if not os.path.isfile(path):
        raise Failure('no file %s' % path)
    with open(path) as handle:
        return handle.readlines()


# The copy may replace its source, so it is written beside it and moved.
def write_lines(path, lines):
    folder = os.path.dirname(os.path.abspath(path))
    os.makedirs(folder, exist_ok=True)
    temporary = os.path.join(folder, '.%s.planting' % os.path.basename(path))
    with open(temporary, 'w') as handle:
        handle.writelines(lines)
    os.replace(temporary, path)


#------------------------------------------------------------------------------
# DEF edits
#------------------------------------------------------------------------------

def edit_def(lines, dropped_cells, edit_net, added_nets):
    """Drops components, edits or drops nets by their connections, adds nets.

    edit_net(name, connections) gets the unescaped net name and a list of
    (instance, pin) in the DEF's own text, and returns the new list, None to
    drop the net, or the same list to keep it as it is.
    """
    output = []
    section = None
    counts = {}
    count_line = {}
    statement = []
    for line in lines:
        stripped = line.strip()
        if section is None:
            found = re.match(r'^(COMPONENTS|NETS)\s+(\d+)\s*;', line)
            if found:
                section = found.group(1)
                counts[section] = int(found.group(2))
                count_line[section] = len(output)
            output.append(line)
            continue
        if stripped == 'END %s' % section:
            if statement:
                raise Failure('statement without end in %s' % section)
            if section == 'NETS':
                output += added_nets
                counts['NETS'] += len(added_nets)
            section = None
            output.append(line)
            continue
        if not statement and not stripped.startswith('-'):
            output.append(line)
            continue
        statement.append(line)
        if section == 'COMPONENTS':
            if not stripped.endswith(';'):
                continue
            name = spares.unescape(statement[0].split()[1])
            if name in dropped_cells:
                counts['COMPONENTS'] -= 1
            else:
                output += statement
            statement = []
            continue

        # Nets end at the first line that ends with ';' after the head
        head_done = any(HEAD_END.search(text) for text in statement)
        if not (head_done and stripped.endswith(';')):
            continue
        head = []
        tail = None
        for index, text in enumerate(statement):
            found = HEAD_END.search(text)
            if found:
                head.append(text[:found.start(1)])
                tail = [text[found.start(1):]] + statement[index + 1:]
                break
            head.append(text)
        words = ' '.join(head).split()
        raw_name = words[1]
        connections = CONNECTION.findall(' '.join(words[2:]))
        edited = edit_net(spares.unescape(raw_name), connections)
        if edited is None:
            counts['NETS'] -= 1
        elif edited == connections:
            output += statement
        else:
            text = '    - %s%s ' % (raw_name, ''.join(' ( %s %s )' % pair for pair in edited))
            output.append(text + tail[0].lstrip())
            output += tail[1:]
        statement = []

    for section, index in count_line.items():
        output[index] = re.sub(r'\d+', str(counts[section]), output[index], count=1)
    if set(count_line) != {'COMPONENTS', 'NETS'}:
        raise Failure('no COMPONENTS or NETS section')
    return output


#------------------------------------------------------------------------------
# Netlist edits
#------------------------------------------------------------------------------

def edit_netlist(lines, top, dropped_cells, dropped_nets, edit_instance, added_wires):
    """Drops instances and wires of module TOP, edits instances by name."""
    output = []
    inside = header = False
    statement = []
    name = None
    for line in lines:
        if not inside:
            words = line.split()
            if len(words) >= 2 and words[0] == 'module' and words[1].split('(')[0] == top:
                inside = True
                header = not line.rstrip().endswith(';')
                if not header:
                    output += added_wires
            output.append(line)
            continue
        if header:
            output.append(line)
            header = not line.rstrip().endswith(';')
            if not header:
                output += added_wires
            continue
        if statement:
            statement.append(line)
        else:
            stripped = line.strip()
            if stripped.startswith('endmodule'):
                inside = False
                output.append(line)
                continue
            wire = re.match(r'^\s*wire\s+(\\\S+\s|[A-Za-z_][A-Za-z0-9_$]*)\s*;', line)
            if wire:
                if spares.verilog_net(wire.group(1)) not in dropped_nets:
                    output.append(line)
                continue
            match = spares.INSTANCE.match(line)
            if not match or spares.DECLARATION.match(line):
                output.append(line)
                continue
            name = spares.verilog_net(match.group(2))
            statement = [line]
        if not statement[-1].rstrip().endswith(');'):
            continue
        if name in dropped_cells:
            pass
        elif name in edit_instance:
            output.append(edit_instance.pop(name)(''.join(statement)))
        else:
            output += statement
        statement = []
    if edit_instance:
        raise Failure('no instance %s in module %s' % (', '.join(sorted(edit_instance)), top))
    return output


def set_connection(text, pin, net):
    """Puts PIN of an instance statement on NET, adding the pin if it is open."""
    pattern = re.compile(r'\.%s\s*\(\s*(?:\\\S+\s|[^()]*?)\s*\)' % re.escape(pin))
    if pattern.search(text):
        return pattern.sub('.%s(%s)' % (pin, net), text, count=1)
    end = text.rstrip().rfind(');')
    return text[:end] + ',\n    .%s(%s));\n' % (pin, net)


#------------------------------------------------------------------------------
# Faults
#------------------------------------------------------------------------------

def spare_clusters(def_lines):
    clusters = {}
    inside = False
    for line in def_lines:
        if not inside:
            inside = line.startswith('COMPONENTS ')
            continue
        if line.startswith('END COMPONENTS'):
            break
        words = line.split()
        if len(words) >= 3 and words[0] == '-' and words[1].startswith('spare_'):
            match = spares.SPARE_NAME.match(words[1])
            if match:
                clusters.setdefault(match.group(1), {}).setdefault(match.group(2), []).append(words[1])
    return clusters


def remove_region(args):
    def_lines = read_lines(args.source)
    clusters = spare_clusters(def_lines)
    if not clusters:
        raise Failure('no spare_<region>_<NN>_<role> cells in %s' % args.source)

    # The region with the most clusters, the first by name among equals
    region = min(clusters, key=lambda name: (-len(clusters[name]), name))
    dropped = {cell for cells in clusters[region].values() for cell in cells}
    dropped_nets = set()

    def edit_net(name, connections):
        kept = [pair for pair in connections if spares.unescape(pair[0]) not in dropped]
        if not kept and len(kept) != len(connections):
            dropped_nets.add(name)
            return None
        return kept

    write_def = edit_def(def_lines, dropped, edit_net, [])
    if args.netlist:
        netlist = edit_netlist(read_lines(args.netlist[0]), args.top or design_name(def_lines),
                               dropped, dropped_nets, {}, [])
        write_lines(args.netlist[1], netlist)
    write_lines(args.copy, write_def)
    print('removed region %s: %d clusters, %d cells, %d nets' %
          (region, len(clusters[region]), len(dropped), len(dropped_nets)))


def design_name(def_lines):
    for line in def_lines:
        if line.startswith('DESIGN '):
            return line.split()[1]
    raise Failure('no DESIGN line')


def use_spare(args):
    if not args.netlist or not args.used:
        raise Failure('use needs --netlist and --used')
    masters = {}
    for path in args.lef:
        spares.read_lef(path, masters)
    design = spares.read_def(args.source)
    units = design.units
    components = design.components
    clock_nets, clock_cells, _, _, _ = spares.trace_clocks(design, masters)
    port_nets = {net for net, pins in design.nets.items() if any(instance == 'PIN' for instance, _ in pins)}

    def ordinary(name):
        master = masters[components[name][0]]
        return (SIMPLE.match(name) and not name.startswith('spare_') and not master.is_block and
                not master.is_physical and not master.is_sequential and name not in clock_cells and
                components[name][1] is not None and
                not (spares.BUFFER.match(master.name) and
                     any(net in port_nets for net in design.pin_net.get(name, {}).values())))

    def drivers(net):
        return [(instance, pin) for instance, pin in design.nets[net]
                if instance != 'PIN' and pin in masters[components[instance][0]].outputs]

    # The first unused gate by name: every input tied, its output open
    chosen = None
    for name in sorted(components):
        match = spares.SPARE_NAME.match(name)
        master = masters.get(components[name][0])
        if not match or master is None or spares.spare_kind(master.name) != 'gate':
            continue
        pins = design.pin_net.get(name, {})
        if len(master.outputs) != 1 or not master.inputs or pins.get(master.outputs[0]):
            continue
        tied = all(pins.get(pin) and any(spares.TIE.match(components[instance][0])
                                         for instance, _ in drivers(pins[pin])) for pin in master.inputs)
        if tied:
            chosen = name
            break
    if chosen is None:
        raise Failure('no unused spare gate with tied inputs and an open output in %s' % args.source)
    master = masters[components[chosen][0]]
    x, y = spares.centre(components[chosen], master, units)

    def distance(name):
        cx, cy = spares.centre(components[name], masters[components[name][0]], units)
        return abs(cx - x) + abs(cy - y), name

    # The nearest signal net of the logic, and the nearest other cell's input
    cells = sorted((name for name in components if ordinary(name)), key=distance)
    source = None
    for name in cells:
        for pin in masters[components[name][0]].outputs:
            net = design.pin_net.get(name, {}).get(pin)
            if (net and SIMPLE.match(net) and net not in clock_nets and net not in port_nets and
                    len(design.nets[net]) > 1):
                source = (name, pin, net)
                break
        if source:
            break
    # A load in the source's own fan-in would close a combinational loop.
    upstream = set()
    stack = [source[0]] if source else []
    while stack:
        cell = stack.pop()
        for pin in masters[components[cell][0]].inputs:
            net = design.pin_net.get(cell, {}).get(pin)
            for instance, _ in drivers(net) if net else []:
                driver = masters[components[instance][0]]
                if instance not in upstream and not driver.is_sequential and not driver.is_block:
                    upstream.add(instance)
                    stack.append(instance)

    load = None
    for name in cells:
        if source is None or name == source[0] or name in upstream:
            continue
        load_master = masters[components[name][0]]
        for pin in load_master.inputs:
            net = design.pin_net.get(name, {}).get(pin)
            if (net and SIMPLE.match(net) and net not in clock_nets and net not in port_nets and
                    net != source[2] and pin not in load_master.clock_pins):
                load = (name, pin, net)
                break
        if load:
            break
    if source is None or load is None:
        raise Failure('no signal net or load near %s' % chosen)

    pins = design.pin_net[chosen]
    inputs = {(chosen, pin): pins[pin] for pin in master.inputs}
    output_pin = master.outputs[0]
    new_net = '%s_%s' % (chosen, output_pin.lower())
    if new_net in design.nets:
        raise Failure('net %s exists already' % new_net)

    def edit_net(name, connections):
        if name == source[2]:
            return connections + [(chosen, pin) for pin in master.inputs]
        kept = [pair for pair in connections
                if (spares.unescape(pair[0]), pair[1]) not in inputs and
                (spares.unescape(pair[0]), pair[1]) != load[:2]]
        return kept

    added = ['    - %s ( %s %s ) ( %s %s ) + USE SIGNAL ;\n' % (new_net, chosen, output_pin, load[0], load[1])]
    def_lines = edit_def(read_lines(args.source), set(), edit_net, added)

    def edit_spare(text):
        for pin in master.inputs:
            text = set_connection(text, pin, source[2])
        return set_connection(text, output_pin, new_net)

    def edit_load(text):
        return set_connection(text, load[1], new_net)

    netlist = edit_netlist(read_lines(args.netlist[0]), args.top or design_name(def_lines), set(), set(),
                           {chosen: edit_spare, load[0]: edit_load}, [' wire %s;\n' % new_net])
    write_lines(args.netlist[1], netlist)
    write_lines(args.copy, def_lines)
    write_lines(args.used, ['# Spare connected by the planted change\n', chosen + '\n'])
    print('used %s (%s) at %.2f %.2f: inputs %s from tie nets onto %s (driven by %s/%s), '
          'output %s onto new net %s with %s/%s (was on %s)' %
          (chosen, master.name, x / units, y / units, ' '.join(master.inputs), source[2], source[0], source[1],
           output_pin, new_net, load[0], load[1], load[2]))


def main():
    parser = argparse.ArgumentParser(description='Planted faults for the spare-cell check.')
    parser.add_argument('fault', choices=['remove', 'use'])
    parser.add_argument('--netlist', nargs=2, metavar=('SOURCE', 'COPY'))
    parser.add_argument('--top', help='module of the level, by default the DEF design')
    parser.add_argument('--lef', action='append', default=[])
    parser.add_argument('--used', help='list of used spares to write')
    parser.add_argument('source')
    parser.add_argument('copy')
    args = parser.parse_args()
    try:
        if args.fault == 'remove':
            remove_region(args)
        else:
            use_spare(args)
    except (Failure, spares.Failure) as error:
        print('plant_spares: %s' % error)
        return 1
    return 0


if __name__ == '__main__':
    sys.exit(main())
