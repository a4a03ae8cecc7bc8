#!/usr/bin/env python3
"""Registers whose next state a functional patch changes, and the cones to copy for them."""
import argparse
import glob
import gzip
import hashlib
import json
import re
import sys

WIDTH = 512
MASK = (1 << WIDTH) - 1
NUMBERED = re.compile(r'_\d+_')


# LIBERTY
# Pin directions and output functions of every cell. Threshold-voltage
# flavours share both, so one flavour's files serve.
def read_liberty(paths):
    cells = {}
    cell_pattern = re.compile(r'^\s*cell\s*\(\s*"?([\w$]+)"?\s*\)')
    pin_pattern = re.compile(r'^\s*pin\s*\(\s*"?([\w\[\]]+)"?\s*\)')
    direction_pattern = re.compile(r'^\s*direction\s*:\s*"?(\w+)"?')
    function_pattern = re.compile(r'^\s*function\s*:\s*"([^"]*)"')
    for path in paths:
        opener = gzip.open if path.endswith('.gz') else open
        cell = pin = None
        with opener(path, 'rt') as handle:
            for line in handle:
                match = cell_pattern.match(line)
                if match:
                    cell = match.group(1)
                    cells.setdefault(cell, {'direction': {}, 'function': {}})
                    continue
                match = pin_pattern.match(line)
                if match:
                    pin = match.group(1)
                    continue
                if cell is None or pin is None:
                    continue
                match = direction_pattern.match(line)
                if match:
                    cells[cell]['direction'][pin] = match.group(1)
                    continue
                match = function_pattern.match(line)
                if match:
                    cells[cell]['function'][pin] = match.group(1)
    return cells


def flavour(master):
    return re.sub(r'_(L|SL|R)$', '_R', master)


def compile_function(text):
    expression = text.replace('!', '~').replace('*', '&').replace('+', '|')
    if not re.fullmatch(r'[\w\s()~&|^]*', expression):
        raise ValueError(f'unreadable function {text}')
    names = sorted(set(re.findall(r'[A-Za-z_]\w*', expression)))
    return names, compile(expression, text, 'eval')


# NETLIST
def clean(name):
    name = name.strip()
    if name.startswith('\\'):
        name = name[1:]
    return re.sub(r'\s+', '', name)


def read_netlist(path):
    text = open(path).read()
    text = re.sub(r'\(\*.*?\*\)', '', text, flags=re.S)
    module = text[text.index('module '):]
    ports = {}
    cells = {}
    assigns = {}
    for kind, width, names in re.findall(r'^\s*(input|output|inout)\s+(\[[^\]]*\])?\s*([^;]+);', module, re.M):
        for name in names.split(','):
            name = clean(name)
            if width:
                high, low = [int(value) for value in width.strip('[]').split(':')]
                for bit in range(min(high, low), max(high, low) + 1):
                    ports[f'{name}[{bit}]'] = kind
            else:
                ports[name] = kind
    for left, right in re.findall(r'^\s*assign\s+(.+?)\s*=\s*(.+?);', module, re.M):
        assigns[clean(left)] = clean(right)
    instance = re.compile(r'^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);', re.M | re.S)
    for master, name, body in instance.findall(module):
        if master in ('module', 'input', 'output', 'inout', 'wire', 'assign', 'reg'):
            continue
        pins = {}
        for pin, net in re.findall(r'\.(\w+)\s*\(([^()]*)\)', body):
            if net.strip():
                pins[pin] = clean(net)
        cells[clean(name)] = (master, pins)
    return ports, cells, assigns


def odb_name(name):
    return name.replace('[', '\\[').replace(']', '\\]')


def random_word(key):
    seed = key.encode()
    value = b''
    while len(value) * 8 < WIDTH:
        seed = hashlib.sha256(seed).digest()
        value += seed
    return int.from_bytes(value, 'little') & MASK


class Design:
    def __init__(self, path, library):
        self.ports, self.cells, assigns = read_netlist(path)
        self.library = library
        self.assigns = {left: self.resolve(right, assigns) for left, right in assigns.items()}
        self.driver = {}
        for name, (master, pins) in self.cells.items():
            for pin, net in pins.items():
                if self.is_output(master, pin):
                    self.driver[self.net(net)] = (name, pin)
        self.alias = {}
        self.values = {}
        self.name_numbered()

    @staticmethod
    def resolve(net, assigns):
        seen = set()
        while net in assigns and net not in seen:
            seen.add(net)
            net = assigns[net]
        return net

    def net(self, net):
        return self.assigns.get(net, net)

    def view(self, master):
        return self.library.get(master) or self.library.get(flavour(master)) or {'direction': {}, 'function': {}}

    def is_output(self, master, pin):
        return self.view(master)['direction'].get(pin) == 'output'

    def sequential(self, name):
        return bool(re.match(r'(DFF|SDF|ICG|DHL|DLL|fake)', self.cells[name][0]))

    def register_name(self, name):
        return self.alias.get(name, name) if NUMBERED.fullmatch(name) else name

    def source(self, net):
        net = self.net(net)
        match = re.fullmatch(r"(\d+)'([bh])([0-9a-fA-F]+)", net)
        if match:
            return ('const', str(int(match.group(3), 2 if match.group(2) == 'b' else 16)))
        if net in self.driver:
            name, pin = self.driver[net]
            if self.sequential(name):
                return ('register', self.register_name(name), pin)
            return None
        if self.ports.get(net) == 'input':
            return ('port', net)
        return ('undriven', net)

    # Each source gets a random word from its name, and each net the word
    # that its gates compute, so nets of equal function read equal words
    def value(self, net):
        net = self.net(net)
        stack = [net]
        while stack:
            top = stack[-1]
            if top in self.values:
                stack.pop()
                continue
            origin = self.source(top)
            if origin is not None:
                if origin[0] == 'const':
                    self.values[top] = MASK if origin[1] != '0' else 0
                elif origin[0] == 'undriven':
                    self.values[top] = 0
                else:
                    self.values[top] = random_word(repr(origin))
                stack.pop()
                continue
            name, out_pin = self.driver[top]
            master, pins = self.cells[name]
            function = self.view(master)['function'].get(out_pin)
            if function is None:
                raise SystemExit(f'{master}/{out_pin} has no function')
            names, code = compile_function(function)
            inputs = {pin: self.net(pins[pin]) for pin in names}
            pending = [n for n in inputs.values() if n not in self.values]
            if pending:
                stack.extend(pending)
                continue
            self.values[top] = eval(code, {}, {pin: self.values[n] for pin, n in inputs.items()}) & MASK
            stack.pop()
        return self.values[net]

    # Synthesis numbers the clock gates it infers and a few flops, and the
    # numbers shift with any change. A gate is known by the registers it
    # clocks, a flop by its master and the words of its inputs, refined once
    # with its neighbours' names.
    def name_numbered(self):
        numbered = [name for name in self.cells if NUMBERED.fullmatch(name) and self.sequential(name)]
        loads = {}
        for name, (master, pins) in self.cells.items():
            for pin, net in pins.items():
                if not self.is_output(master, pin):
                    loads.setdefault(self.net(net), []).append(name)
        gates = [name for name in numbered if self.cells[name][0].startswith('ICG')]
        flops = [name for name in numbered if name not in gates]
        for name in gates:
            clocked = sorted(loads.get(self.net(self.cells[name][1].get('GCLK', '')), []))
            self.alias[name] = 'gate_' + hashlib.sha1('|'.join(clocked).encode()).hexdigest()[:16]
        for name in flops:
            self.alias[name] = 'flop'
        for _ in range(3):
            keys = {}
            for name in flops:
                master, pins = self.cells[name]
                parts = [master] + [f'{pin}={self.value(net):x}' for pin, net in sorted(pins.items())
                                    if not self.is_output(master, pin)]
                keys[name] = 'flop_' + hashlib.sha1('|'.join(parts).encode()).hexdigest()[:16]
            self.alias.update(keys)
            self.values = {}
        counts = {}
        for key in self.alias.values():
            counts[key] = counts.get(key, 0) + 1
        self.ambiguous = sorted(name for name, key in self.alias.items() if counts[key] > 1)

    def endpoints(self):
        points = {}
        for name, (master, pins) in self.cells.items():
            if not self.sequential(name):
                continue
            for pin, net in pins.items():
                if not self.is_output(master, pin):
                    points[(self.register_name(name), pin)] = net
        for port, kind in self.ports.items():
            if kind == 'output':
                points[('port', port)] = port
        return points

    def cone(self, net, reuse=None):
        cells = []
        stack = [self.net(net)]
        seen = set()
        while stack:
            top = stack.pop()
            if top in seen or self.source(top) is not None:
                continue
            if reuse is not None and top != self.net(net) and self.value(top) in reuse:
                continue
            seen.add(top)
            name, _ = self.driver[top]
            if name not in cells:
                cells.append(name)
            master, pins = self.cells[name]
            for pin, input_net in pins.items():
                if not self.is_output(master, pin):
                    stack.append(self.net(input_net))
        return cells


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('base')
    parser.add_argument('patched')
    parser.add_argument('--liberty', nargs='+', required=True)
    parser.add_argument('--out', required=True)
    parser.add_argument('--tcl', help='the plan as Tcl lists, for the database edit')
    parser.add_argument('--routed-nets', help='nets of the routed database, one a line: logic that the base '
                        'already computes on one of them is taken from it rather than copied')
    args = parser.parse_args()

    paths = sorted({path for pattern in args.liberty for path in glob.glob(pattern)})
    if not paths:
        sys.exit('no Liberty file matches')
    library = read_liberty(paths)
    base = Design(args.base, library)
    patched = Design(args.patched, library)
    print(f'numbered sequential cells: {len(base.alias)} base, {len(patched.alias)} patched; '
          f'ambiguous {len(base.ambiguous)} base, {len(patched.ambiguous)} patched')
    if base.ambiguous or patched.ambiguous:
        sys.exit('numbered cells that cannot be told apart: ' + ' '.join(base.ambiguous + patched.ambiguous))

    base_points = base.endpoints()
    patched_points = patched.endpoints()
    changed = []
    for net in base_points.values():
        base.value(net)
    for key, net in sorted(patched_points.items()):
        if key not in base_points:
            changed.append((key, 'new'))
        elif patched.value(net) != base.value(base_points[key]):
            changed.append((key, 'changed'))
    removed = sorted(key for key in base_points if key not in patched_points)

    # Names in the routed database are the base's
    base_name = {alias: name for name, alias in base.alias.items()}
    patched_name = {alias: name for name, alias in patched.alias.items()}
    # Base nets by the word they carry, among those the routed database kept
    reuse = None
    if args.routed_nets:
        routed = {line.strip() for line in open(args.routed_nets) if line.strip()}
        reuse = {}
        for net in sorted(base.values):
            if odb_name(net) in routed and base.source(net) is None and base.values[net] not in (0, MASK):
                reuse.setdefault(base.values[net], net)
    cone_cells = []
    for key, _ in changed:
        for cell in patched.cone(patched_points[key], reuse):
            if cell not in cone_cells:
                cone_cells.append(cell)

    def cell_record(name):
        master, pins = patched.cells[name]
        return {'instance': odb_name(name) if name in patched.alias or not NUMBERED.fullmatch(name) else name, 'master': master,
                'pins': {pin: patched.net(net) for pin, net in pins.items()},
                'outputs': [pin for pin in pins if patched.is_output(master, pin)]}

    sources = {}
    for name in cone_cells:
        for pin, net in patched.cells[name][1].items():
            if patched.is_output(patched.cells[name][0], pin):
                continue
            origin = patched.source(net)
            if origin is None and reuse is not None and patched.value(net) in reuse:
                origin = ('net', odb_name(reuse[patched.value(net)]))
            if origin is not None:
                if origin[0] == 'register':
                    origin = ('register', odb_name(base_name.get(origin[1], patched_name.get(origin[1], origin[1]))), origin[2])
                sources[patched.net(net)] = list(origin)

    plan = {
        'changed': [{'instance': odb_name(base_name.get(k[0], patched_name.get(k[0], k[0]))), 'pin': k[1], 'why': why,
                     'net': patched.net(patched_points[k])} for k, why in changed],
        'removed': [{'instance': base_name.get(k[0], k[0]), 'pin': k[1]} for k in removed],
        'new_registers': [cell_record(patched_name.get(k[0], k[0])) for k, why in changed
                          if why == 'new' and k[0] != 'port' and k[1] in ('D', 'CLK')
                          and patched.cells[patched_name.get(k[0], k[0])][0].startswith('DFF')],
        'cells': [cell_record(name) for name in cone_cells],
        'sources': sources,
    }
    unique = {}
    for record in plan['new_registers']:
        unique[record['instance']] = record
    plan['new_registers'] = list(unique.values())
    json.dump(plan, open(args.out, 'w'), indent=1)
    if args.tcl:
        def braced(items):
            return '{' + ' '.join('{' + str(item) + '}' for item in items) + '}'
        with open(args.tcl, 'w') as handle:
            handle.write('# Written by eco/scripts/eco_cones.py from the base and patched netlists\n')
            cells = ['{' + ' '.join(['{' + c['instance'] + '}', c['master'], braced(sum(c['pins'].items(), ()))]) + '}'
                     for c in plan['cells'] + plan['new_registers']]
            handle.write('set eco_cells {\n  ' + '\n  '.join(cells) + '\n}\n')
            handle.write('set eco_registers ' + braced([c['instance'] for c in plan['new_registers']]) + '\n')
            sources = [braced([net] + origin) for net, origin in sorted(plan['sources'].items())]
            handle.write('set eco_sources {\n  ' + '\n  '.join(sources) + '\n}\n')
            endpoints = [braced([c['instance'], c['pin'], c['net']]) for c in plan['changed'] if c['why'] == 'changed']
            handle.write('set eco_endpoints {\n  ' + '\n  '.join(endpoints) + '\n}\n')

    print(f'endpoints: {len(patched_points)} patched, {len(base_points)} base')
    for item in plan['changed']:
        print(f"changed endpoint: {item['instance']}/{item['pin']} ({item['why']})")
    for item in plan['removed']:
        print(f"removed endpoint: {item['instance']}/{item['pin']}")
    print(f"cone cells to copy: {len(cone_cells)}")
    print(f"sources: {len(sources)}")
    return 0


if __name__ == '__main__':
    sys.exit(main())
