#!/usr/bin/env python3
# ----------------------------------------------------------------------
# idle_power.py         Net activity of a netlist run onto cell pins
# ----------------------------------------------------------------------

"""Rewrite a simulator's net-level SAIF onto the output pins of leaf cells.

Static timing annotates SAIF entries as pins of the instance that holds
them, so a net of a gate-level run only lands when it carries the name
of a port. Each net is therefore written again as the output pin of the
cell that drives it, inside the leaf instance of that cell, with
hierarchical names unescaped because the reader escapes no instance
names.
"""

import argparse
import re
import sys

# ======================================================================
# Liberty output pins
# ======================================================================


def output_pins(liberty_paths):
    outputs = {}
    cell_pattern = re.compile(r'^\s*cell\s*\(\s*"?([^")\s]+)"?\s*\)')
    pin_pattern = re.compile(r'^\s*pin\s*\(\s*"?([^")\s]+)"?\s*\)')
    direction_pattern = re.compile(r'^\s*direction\s*:\s*"?(\w+)"?')
    for path in liberty_paths:
        cell = None
        pin = None
        with open(path) as liberty:
            for line in liberty:
                match = cell_pattern.match(line)
                if match:
                    cell = match.group(1)
                    outputs.setdefault(cell, set())
                    pin = None
                    continue
                match = pin_pattern.match(line)
                if match:
                    pin = match.group(1)
                    continue
                match = direction_pattern.match(line)
                if match and cell and pin and match.group(1) == 'output':
                    outputs[cell].add(pin)
    return outputs


# ======================================================================
# Netlist drivers
# ======================================================================

def plain(name):
    name = name.strip()
    if name.startswith('\\'):
        name = name[1:]
    return name


def netlist_drivers(paths, outputs):
    """Map module -> net -> (instance, pin), and give each module's children, port bits and cell count."""
    leaves = {}
    drivers = {}
    children = {}
    ports = {}
    module_pattern = re.compile(r'module\s+([A-Za-z_][A-Za-z0-9_$]*)')
    port_pattern = re.compile(r'(?:input|output)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+)$')
    instance_pattern = re.compile(r'(\S+)\s+(\\\S+|[^\s(]+)\s*\((.*)\)$', re.S)
    connection_pattern = re.compile(r'\.(\w+)\(\s*(\\\S+|[^()]*?)\s*\)')
    for path in paths:
        module = None
        with open(path) as netlist:
            text = netlist.read()
        text = re.sub(r'/\*.*?\*/|\(\*.*?\*\)', ' ', text, flags=re.S)

        # Escaped names end at white space, so no statement break hides in one
        for statement in text.split(';'):
            statement = re.sub(r'//[^\n]*', '', statement).strip()
            if statement.startswith('endmodule'):
                module = None
                statement = statement[len('endmodule'):].strip()
            match = module_pattern.match(statement)
            if match:
                module = match.group(1)
                drivers.setdefault(module, {})
                children.setdefault(module, {})
                ports.setdefault(module, set())
                continue
            if module is None:
                continue
            match = port_pattern.match(statement)
            if match:
                name = plain(match.group(3))
                if match.group(1) is None:
                    ports[module].add(name)
                else:
                    high, low = int(match.group(1)), int(match.group(2))
                    for bit in range(min(high, low), max(high, low) + 1):
                        ports[module].add('%s[%d]' % (name, bit))
                continue
            match = instance_pattern.match(statement)
            if not match or match.group(1) in ('wire', 'assign', 'reg', 'supply0', 'supply1'):
                continue
            cell = match.group(1)
            instance = plain(match.group(2))
            if cell not in outputs:
                children[module][instance] = cell
                continue
            if outputs[cell]:
                leaves[module] = leaves.get(module, 0) + 1
            for pin, net in connection_pattern.findall(match.group(3)):
                if pin in outputs[cell] and net and "'" not in net:
                    drivers[module][plain(net)] = (instance, pin)
    return drivers, children, ports, leaves


# ======================================================================
# SAIF
# ======================================================================

TOKEN = re.compile(r'\(|\)|[^\s()]+')


def read_saif(path, scope):
    """Return the duration and a dict of instance path -> net -> values."""
    with open(path) as saif:
        text = saif.read()
    tokens = TOKEN.findall(text)
    duration = None
    nets = {}
    stack = []
    position = 0
    count = len(tokens)
    while position < count:
        token = tokens[position]
        if token == '(' and position + 1 < count:
            keyword = tokens[position + 1]
            if keyword == 'DURATION':
                duration = int(tokens[position + 2])
                position += 4
                continue
            if keyword == 'INSTANCE':
                stack.append(plain(tokens[position + 2].replace('\\', '')))
                position += 3
                continue
            if keyword == 'NET':
                stack.append(None)
                position += 2
                continue
            if stack and stack[-1] is None and keyword != '(':
                # (name (T0 a) (T1 b) (TX c) (TC d) ...)
                name = keyword.replace('\\', '')
                values = {}
                position += 2
                while tokens[position] == '(':
                    values[tokens[position + 1]] = int(tokens[position + 2])
                    position += 4
                position += 1
                path = '/'.join(entry for entry in stack if entry)
                nets.setdefault(path, {})[name] = values
                continue
            if keyword == 'TIMESCALE' and tokens[position + 2:position + 4] != ['1', 'ps']:
                sys.exit('unexpected TIMESCALE in ' + path)
            stack.append('')
            position += 1
            continue
        if token == ')':
            if stack:
                stack.pop()
        position += 1
    if duration is None:
        sys.exit('no DURATION in ' + path)
    prefix = scope.strip('/')
    scoped = {}
    for path, values in nets.items():
        if path == prefix or path.startswith(prefix + '/'):
            scoped[path[len(prefix):].strip('/')] = values
    return duration, scoped


def entry(name, values):
    return '(%s (T0 %d) (T1 %d) (TX %d) (TC %d))' % (
        name, values.get('T0', 0), values.get('T1', 0), values.get('TX', 0), values.get('TC', 0))


def write_pins(out, module, path, nets, drivers, children, leaves, top_ports, indent, counts):
    local = nets.get(path, {})
    counts['cells'] += leaves.get(module, 0)
    by_instance = {}
    for net, values in local.items():
        driver = drivers.get(module, {}).get(net)
        if driver:
            by_instance.setdefault(driver[0], []).append((driver[1], values))
        elif top_ports is not None and net in top_ports:
            out.write('%s(NET %s)\n' % (indent, entry(net, values)))
            counts['ports'] += 1
    for instance, pins in by_instance.items():
        out.write('%s(INSTANCE %s (NET %s))\n' % (
            indent, instance, ' '.join(entry(pin, values) for pin, values in pins)))
        counts['pins'] += len(pins)
    for instance, cell in children.get(module, {}).items():
        if cell in drivers:
            child_path = instance if not path else path + '/' + instance
            out.write('%s(INSTANCE %s\n' % (indent, instance))
            write_pins(out, cell, child_path, nets, drivers, children, leaves, None, indent + '  ', counts)
            out.write('%s)\n' % indent)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--saif', required=True)
    parser.add_argument('--scope', required=True)
    parser.add_argument('--top', required=True)
    parser.add_argument('--liberty', action='append', required=True)
    parser.add_argument('--netlist', action='append', required=True)
    parser.add_argument('--out', required=True)
    args = parser.parse_args()

    outputs = output_pins(args.liberty)
    drivers, children, ports, leaves = netlist_drivers(args.netlist, outputs)
    if args.top not in drivers:
        sys.exit('module %s not in the netlists' % args.top)
    top_ports = ports[args.top]
    duration, nets = read_saif(args.saif, args.scope)
    if not nets:
        sys.exit('no nets under %s in %s' % (args.scope, args.saif))

    counts = {'pins': 0, 'ports': 0, 'cells': 0}
    with open(args.out, 'w') as out:
        out.write('(SAIFILE\n(SAIFVERSION "2.0")\n(DIRECTION "backward")\n(DESIGN )\n')
        out.write('(DIVIDER / )\n(TIMESCALE 1 ps)\n(DURATION %d)\n' % duration)
        out.write('(INSTANCE dut\n')
        write_pins(out, args.top, '', nets, drivers, children, leaves, top_ports, '  ', counts)
        out.write(')\n)\n')
    coverage = 100.0 * counts['pins'] / max(counts['cells'], 1)
    print('saif_driver_pins %d' % counts['pins'])
    print('saif_cells %d' % counts['cells'])
    print('saif_driver_coverage_pct %.1f' % coverage)
    print('saif_port_bits %d' % counts['ports'])
    print('saif_duration_ps %d' % duration)

    # Cells without activity would take a default one and swamp both
    # windows. A few cells (tie cells, spare outputs) drive no named net.
    if coverage < 95.0:
        sys.exit('only %.1f%% of the cells have activity on an output' % coverage)


if __name__ == '__main__':
    main()
