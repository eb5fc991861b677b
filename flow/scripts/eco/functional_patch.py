#!/usr/bin/env python3
"""Functional ECO patch from a resynthesised netlist onto a routed database.

No tool computes a functional patch, so it is found here by simulation. Both
netlists are simulated on the same random values of their registers, macro
outputs and input ports, which are matched by instance and port name. An
endpoint (a register, clock gate or macro input) whose function differs is
rewired to a copy of the new netlist's cone, built from release nets of
equal function where such nets exist and from new gates elsewhere. Gates of
the release that no longer drive anything are removed.

The output is a Tcl script of odb commands, which the ECO stage sources, and
a list of the cells that it adds, removes and rewires.
"""

import argparse
import fnmatch
import hashlib
import random
import re
import sys
from collections import defaultdict

WORDS = 64
BITS = WORDS * 64
MASK = (1 << BITS) - 1

# LIBERTY
def read_liberty(path, cells):
    text = open(path).read()
    # SRAM views are written in another layout: only their data outputs
    # matter here, and every other pin is taken as an input.
    macro = re.match(r'.*?\bcell\s*\(\s*"?(RM_[A-Za-z0-9_]+)', text, re.S)
    if macro:
        cells[macro.group(1)] = {'kind': 'macro', 'pins': defaultdict(lambda: {'direction': 'input', 'function': None, 'clock': False})}
        for pin in ('A_DOUT', 'B_DOUT'):
            cells[macro.group(1)]['pins'][pin] = {'direction': 'output', 'function': None, 'clock': False}
        return
    for match in re.finditer(r'\n  cell \("?([A-Za-z0-9_]+)"?\) \{', text):
        name = match.group(1)
        start = match.end()
        depth = 1
        index = start
        while depth:
            brace = re.compile(r'[{}]').search(text, index)
            depth += 1 if brace.group() == '{' else -1
            index = brace.end()
        body = text[start:index]
        kind = 'logic'
        if re.search(r'\bff(_bank)? *\(|\blatch(_bank)? *\(|clock_gating_integrated_cell|statetable', body):
            kind = 'sequential'
        pins = {}
        for pin in re.finditer(r'\n    (pin|bus) \("?([A-Za-z0-9_]+)"?\) \{', body):
            pin_body = body[pin.end():pin.end() + 4000]
            direction = re.search(r'direction : "?(\w+)"?', pin_body)
            function = re.search(r'\bfunction : "([^"]*)"', pin_body.split('\n    pin')[0])
            clock = re.search(r'\bclock : true|clock_gate_clock_pin : true', pin_body.split('\n    pin')[0])
            pins[pin.group(2)] = {
                'direction': direction.group(1) if direction else 'internal',
                'function': function.group(1) if function else None,
                'clock': bool(clock),
            }
        cells[name] = {'kind': kind, 'pins': pins}


def compile_function(text):
    """Liberty expression to a Python lambda over an input dict."""
    expression = text.replace('!', ' ~').replace('*', ' & ').replace('+', ' | ')
    expression = re.sub(r'\b([A-Za-z_][A-Za-z0-9_]*)\b', r'v["\1"]', expression)
    expression = expression.replace('v["1"]', 'MASK').replace('v["0"]', '0')
    if expression.strip() == '1':
        expression = 'MASK'
    if expression.strip() == '0':
        expression = '0'
    return eval('lambda v: (' + expression + ') & MASK', {'MASK': MASK})


# VERILOG NETLIST
TOKEN = re.compile(r'\\\S+|[A-Za-z_][A-Za-z0-9_$.]*(?:\[\d+(?::\d+)?\])?|\d+\'[bhd][0-9a-fA-FxXzZ_]+|\d+|[{}(),;.\[\]:]|\S')


def normal(name):
    if name.startswith('\\'):
        name = name[1:]
    return name


class Netlist:
    def __init__(self, path, cells):
        self.cells = cells
        self.instances = {}  # name: (master, {pin_bit: net})
        self.widths = {}
        self.ports = {}
        self.assigns = []
        text = open(path).read()
        text = re.sub(r'\(\*.*?\*\)', ' ', text)
        text = re.sub(r'//[^\n]*', ' ', text)
        body = text[text.index(';') + 1:text.rindex('endmodule')]
        for statement in self.statements(body):
            self.read_statement(statement)

    def statements(self, body):
        current = []
        for token in TOKEN.findall(body):
            current.append(token)
            if token == ';':
                yield current
                current = []

    def read_statement(self, tokens):
        head = tokens[0]
        if head in ('input', 'output', 'inout', 'wire'):
            width = None
            rest = tokens[1:-1]
            if rest and rest[0] == '[':
                width = (int(rest[1]), int(rest[3]))
                rest = rest[5:]
            elif rest and re.match(r'^\[\d+:\d+\]$', rest[0]):
                high, low = rest[0][1:-1].split(':')
                width = (int(high), int(low))
                rest = rest[1:]
            for name in rest:
                if name == ',':
                    continue
                name = normal(name)
                if width:
                    self.widths[name] = width
                if head != 'wire':
                    self.ports[name] = head
            return
        if head == 'assign':
            equal = tokens.index('=')
            left = self.expand(tokens[1:equal])
            right = self.expand(tokens[equal + 1:-1])
            self.assigns.extend(zip(left, right))
            return
        master = head
        if master not in self.cells:
            raise SystemExit(f'functional_patch: no Liberty for {master}')
        name = normal(tokens[1])
        pins = {}
        index = tokens.index('(', 2) + 1
        while tokens[index] != ')':
            if tokens[index] == '.':
                pin = tokens[index + 1]
                depth = 0
                start = index + 3
                end = start
                while True:
                    if tokens[end] == '(':
                        depth += 1
                    if tokens[end] == ')':
                        if depth == 0:
                            break
                        depth -= 1
                    end += 1
                bits = self.expand(tokens[start:end])
                if len(bits) == 1:
                    pins[pin] = bits[0]
                else:
                    for position, bit in enumerate(bits):
                        pins[f'{pin}[{len(bits) - 1 - position}]'] = bit
                index = end + 1
            else:
                index += 1
        self.instances[name] = (master, pins)

    def expand(self, tokens):
        tokens = [token for token in tokens if token not in ('{', '}', ',')]
        bits = []
        index = 0
        while index < len(tokens):
            token = tokens[index]
            if re.match(r"^\d+'[bhd]", token):
                size, value = token.split("'")
                base = {'b': 2, 'h': 16, 'd': 10}[value[0]]
                number = int(value[1:].replace('_', ''), base)
                for bit in range(int(size) - 1, -1, -1):
                    bits.append('1' if number >> bit & 1 else '0')
                index += 1
                continue
            name = normal(token)
            if index + 1 < len(tokens) and tokens[index + 1] == '[':
                high = int(tokens[index + 2])
                low = high
                skip = 4
                if tokens[index + 3] == ':':
                    low = int(tokens[index + 4])
                    skip = 6
                step = -1 if high >= low else 1
                bits.extend(f'{name}[{bit}]' for bit in range(high, low + step, step))
                index += skip
                continue
            if name in self.widths and not re.search(r'\[\d+\]$', name):
                high, low = self.widths[name]
                step = -1 if high >= low else 1
                bits.extend(f'{name}[{bit}]' for bit in range(high, low + step, step))
            else:
                bits.append(name)
            index += 1
        return bits

    def build(self):
        """Drivers and loads of every net."""
        self.alias = {}
        for left, right in self.assigns:
            self.alias[left] = right
        self.driver = {}
        self.loads = defaultdict(list)
        for name, (master, pins) in self.instances.items():
            cell = self.cells[master]
            for pin, net in pins.items():
                net = self.alias.get(net, net)
                base = pin.split('[')[0]
                direction = cell['pins'].get(base, {}).get('direction', 'input')
                if direction == 'output':
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))

    def net(self, name):
        return self.alias.get(name, name)

    def name_registers(self, synthesized=None):
        """Identity of each register, clock gate and macro.

        Synthesis gives some registers a name of their own and others only a
        number, and which one differs between two runs. The net on a
        register's Q, as synthesis wrote it, names the register in both.
        """
        source = synthesized or self
        self.identity = {}
        for name, (master, pins) in self.instances.items():
            if self.cells[master]['kind'] == 'logic':
                continue
            identity = name
            if name in source.instances:
                source_pins = source.instances[name][1]
                q_net = source.net(source_pins.get('Q', ''))
                if not re.match(r'^_\d+_$', name):
                    identity = re.sub(r'\$_[A-Z0-9_]+_$', '', name)
                elif q_net and not re.match(r'^_\d+_$', q_net):
                    identity = q_net
            self.identity[name] = identity
        self.instance_of = {identity: name for name, identity in self.identity.items()}
        if len(self.instance_of) != len(self.identity):
            raise SystemExit('functional_patch: two registers share a name')


# SIMULATION
def seeded(key):
    digest = hashlib.sha256(key.encode()).digest()
    generator = random.Random(digest)
    value = 0
    # A third of the words are biased low and a third high, so that equality
    # compares and wide gates see both values.
    for word in range(WORDS):
        bits = generator.getrandbits(64)
        if word % 3 == 1:
            bits &= generator.getrandbits(64) & generator.getrandbits(64)
        elif word % 3 == 2:
            bits |= generator.getrandbits(64) | generator.getrandbits(64)
        value |= bits << (64 * word)
    return value


def leaf_key(netlist, net):
    """The name under which a net's value is drawn, or None if it is logic."""
    if net in ('0', '1'):
        return None
    if net in netlist.driver:
        instance, pin = netlist.driver[net]
        master = netlist.instances[instance][0]
        if netlist.cells[master]['kind'] != 'logic':
            return f'{netlist.identity[instance]}/{pin}'
        return None
    base = net.split('[')[0]
    if netlist.ports.get(base) == 'input' or netlist.ports.get(net) == 'input':
        return f'port:{net}'
    return f'undriven:{net}'


def simulate(netlist, functions):
    values = {'0': 0, '1': MASK}
    order = []
    state = {}

    def value(net):
        if net in values:
            return values[net]
        stack = [net]
        while stack:
            current = stack[-1]
            if current in values:
                stack.pop()
                continue
            key = leaf_key(netlist, current)
            if key is not None:
                values[current] = seeded(key)
                stack.pop()
                continue
            instance, pin = netlist.driver[current]
            master, pins = netlist.instances[instance]
            inputs = {}
            missing = []
            for input_pin, input_net in pins.items():
                if netlist.cells[master]['pins'].get(input_pin, {}).get('direction') != 'input':
                    continue
                input_net = netlist.net(input_net)
                if input_net in values:
                    inputs[input_pin] = values[input_net]
                else:
                    missing.append(input_net)
            if missing:
                if state.get(current) == 'open':
                    raise SystemExit(f'functional_patch: combinational loop at {current}')
                state[current] = 'open'
                stack.extend(missing)
                continue
            values[current] = functions[(master, pin)](inputs)
            stack.pop()
        return values[net]

    return value


def functions_of(cells):
    table = {}
    for master, cell in cells.items():
        if cell['kind'] != 'logic':
            continue
        for pin, data in cell['pins'].items():
            if data['direction'] == 'output' and data['function']:
                table[(master, pin)] = compile_function(data['function'])
    return table


def endpoints(netlist):
    """Data inputs of registers, clock gates and macros, by instance and pin."""
    found = {}
    for name, (master, pins) in netlist.instances.items():
        cell = netlist.cells[master]
        if cell['kind'] == 'logic':
            continue
        for pin, net in pins.items():
            data = cell['pins'].get(pin.split('[')[0], {})
            if data.get('direction') != 'input' or data.get('clock'):
                continue
            if pin in ('SCD', 'SCE', 'CLK') or pin.endswith('_CLK') or 'BIST' in pin:
                continue
            found[(netlist.identity[name], pin)] = netlist.net(net)
    for port, direction in netlist.ports.items():
        if direction != 'output':
            continue
        width = netlist.widths.get(port)
        names = [port] if not width else [f'{port}[{bit}]' for bit in range(min(width), max(width) + 1)]
        for name in names:
            found[('port', name)] = netlist.net(name)
    return found


# STRUCTURE
TRANSPARENT = re.compile(r'^sg13g2_(buf|dlygate)')


def structure(netlist, interned):
    """A key for each net that two equal gate structures share.

    Drive strength, buffers and delay cells are ignored, and inputs that the
    gate's function treats alike (A and B of a nand2, A1 and A2 of an a21oi)
    are sorted, so that equal keys mean equal functions.
    """
    keys = {}

    def key(net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in keys:
                stack.pop()
                continue
            if current in ('0', '1'):
                keys[current] = interned.setdefault(('const', current), len(interned))
                stack.pop()
                continue
            leaf = leaf_key(netlist, current)
            if leaf is not None:
                keys[current] = interned.setdefault(('leaf', leaf), len(interned))
                stack.pop()
                continue
            instance, pin = netlist.driver[current]
            master, pins = netlist.instances[instance]
            inputs = [(input_pin, netlist.net(input_net)) for input_pin, input_net in pins.items()
                      if netlist.cells[master]['pins'].get(input_pin, {}).get('direction') == 'input']
            waiting = [input_net for _, input_net in inputs if input_net not in keys]
            if waiting:
                stack.extend(waiting)
                continue
            if TRANSPARENT.match(master):
                keys[current] = keys[inputs[0][1]]
                stack.pop()
                continue
            family = re.sub(r'_\d+$', '', master)
            groups = defaultdict(list)
            for input_pin, input_net in inputs:
                group = input_pin if family.startswith('sg13g2_mux') else re.sub(r'\d+$', '', input_pin)
                if len(group) == 1 and not family.startswith('sg13g2_mux'):
                    group = 'single'
                groups[group].append(keys[input_net])
            signature = (family, pin, tuple(sorted((group, tuple(sorted(members))) for group, members in groups.items())))
            keys[current] = interned.setdefault(signature, len(interned))
            stack.pop()
        return keys[net]

    return key


# PATCH
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--release', required=True, help='netlist of the routed database')
    parser.add_argument('--release-synthesis', required=True, help='netlist that synthesis gave the release')
    parser.add_argument('--new', required=True, help='resynthesised netlist')
    parser.add_argument('--liberty', nargs='+', required=True)
    parser.add_argument('--prefix', default='eco_')
    parser.add_argument('--changed', nargs='*', default=[], help='registers known to change, from the RTL')
    parser.add_argument('--ignore-ports', nargs='*', default=[], help='output ports that the flow rewires (scan)')
    parser.add_argument('--reuse', choices=['none', 'structure'], default='structure')
    parser.add_argument('--tcl', required=True)
    parser.add_argument('--list', required=True)
    args = parser.parse_args()

    cells = {}
    for path in args.liberty:
        read_liberty(path, cells)
    functions = functions_of(cells)
    release = Netlist(args.release, cells)
    new = Netlist(args.new, cells)
    release.build()
    new.build()
    release_synthesis = Netlist(args.release_synthesis, cells)
    release_synthesis.build()
    release.name_registers(release_synthesis)
    new.name_registers()
    release_value = simulate(release, functions)
    new_value = simulate(new, functions)

    release_ends = endpoints(release)
    new_ends = endpoints(new)
    missing = sorted(set(new_ends) - set(release_ends))
    if missing:
        raise SystemExit(f'functional_patch: endpoints of the new netlist not in the release: {missing[:10]}')
    extra = sorted(set(release_ends) - set(new_ends))
    print(f'functional_patch: {len(extra)} endpoints of the release are not in the new netlist (scan and repair)')
    changed = []
    for end, net in sorted(new_ends.items()):
        if end[0] == 'port' and any(fnmatch.fnmatchcase(end[1], pattern) for pattern in args.ignore_ports):
            continue
        declared = any(fnmatch.fnmatchcase(end[0], pattern) for pattern in args.changed) and end[1] == 'D'
        if declared or new_value(net) != release_value(release_ends[end]):
            changed.append(end)
    print(f'functional_patch: {len(new_ends)} endpoints, {len(changed)} changed')
    for end in changed:
        print(f'  changed {end[0]} {end[1]}')
    if not changed:
        raise SystemExit('functional_patch: no endpoint differs, so there is nothing to patch')

    # Release nets by function. Nets that are almost constant on the random
    # values are not matched, since equal signatures prove little there.
    # Release nets by structure. The new netlist is keyed in the same table,
    # so that a key found in both is a net that the release already has.
    interned = {}
    release_key = structure(release, interned)
    new_key = structure(new, interned)
    by_key = {}
    if args.reuse == 'structure':
        for net in sorted(release.driver):
            by_key.setdefault(release_key(net), net)

    created = []   # (instance, master, {pin: net})
    new_nets = []
    realized = {}

    def realize(net):
        if net in realized:
            return realized[net]
        signature = new_value(net)
        if net in ('0', '1'):
            raise SystemExit(f'functional_patch: a constant {net} feeds the changed logic')
        key = leaf_key(new, net)
        if key is not None:
            if key.startswith('port:'):
                target = net
            else:
                instance, pin = new.driver[net]
                identity = new.identity[instance]
                if identity not in release.instance_of:
                    raise SystemExit(f'functional_patch: leaf {identity} is not in the release')
                target = release.instances[release.instance_of[identity]][1][pin]
                target = release.net(target)
            realized[net] = target
            return target
        if new_key(net) in by_key:
            realized[net] = by_key[new_key(net)]
            return realized[net]
        instance, pin = new.driver[net]
        master, pins = new.instances[instance]
        if master.startswith('sg13g2_buf_'):
            # The ECO stage buffers the new nets for their placed loads.
            realized[net] = realize(new.net(pins['A']))
            return realized[net]
        connections = {}
        for input_pin, input_net in pins.items():
            if cells[master]['pins'].get(input_pin, {}).get('direction') == 'input':
                connections[input_pin] = realize(new.net(input_net))
        name = f'{args.prefix}{len(created)}'
        output = f'{args.prefix}net_{len(new_nets)}'
        new_nets.append(output)
        connections[pin] = output
        created.append((name, master, connections))
        realized[net] = output
        return output

    rewired = []
    for end in changed:
        target = realize(new_ends[end])
        rewired.append((end, release_ends[end], target))

    # Release gates that drive nothing once the endpoints are rewired.
    rewired = [((release.instance_of[identity], pin), old, target) if identity != 'port' else ((identity, pin), old, target)
               for (identity, pin), old, target in rewired]
    loads = {net: list(items) for net, items in release.loads.items()}
    for (instance, pin), old, target in rewired:
        loads[old] = [load for load in loads.get(old, []) if load != (instance, pin)]
    for name, master, connections in created:
        for pin, net in connections.items():
            if cells[master]['pins'][pin]['direction'] == 'input':
                loads.setdefault(net, []).append((name, pin))
    removed = []
    queue = [old for _, old, _ in rewired]
    outputs = {release.net(port) for port, direction in release.ports.items() if direction == 'output'}
    while queue:
        net = queue.pop()
        if loads.get(net) or net in outputs or net not in release.driver:
            continue
        instance, _ = release.driver[net]
        master, pins = release.instances[instance]
        if cells[master]['kind'] != 'logic' or instance in removed:
            continue
        driven = [release.net(other) for pin, other in pins.items()
                  if cells[master]['pins'].get(pin, {}).get('direction') == 'output']
        if any(loads.get(other) or other in outputs for other in driven):
            continue
        removed.append(instance)
        for pin, other in pins.items():
            if cells[master]['pins'].get(pin, {}).get('direction') == 'input':
                other = release.net(other)
                loads[other] = [load for load in loads.get(other, []) if load[0] != instance]
                queue.append(other)

    # Check of the patch itself: every endpoint of the patched release must
    # now simulate as the new netlist does.
    for name, master, connections in created:
        release.instances[name] = (master, dict(connections))
    for (instance, pin), old, target in rewired:
        if instance == 'port':
            raise SystemExit('functional_patch: an output port changed, which this ECO does not rewire')
        release.instances[instance][1][pin] = target
    for instance in removed:
        del release.instances[instance]
    release.build()
    release.name_registers(release_synthesis)
    patched_value = simulate(release, functions)
    patched_ends = endpoints(release)
    for end, net in new_ends.items():
        if end[0] == 'port' and any(fnmatch.fnmatchcase(end[1], pattern) for pattern in args.ignore_ports):
            continue
        if patched_value(patched_ends[end]) != new_value(net):
            raise SystemExit(f'functional_patch: {end[0]}/{end[1]} still differs after the patch')

    with open(args.tcl, 'w') as tcl:
        tcl.write('# Written by flow/scripts/eco/functional_patch.py\n')
        tcl.write('set block [ord::get_db_block]\n')
        tcl.write('set db [ord::get_db]\n')
        for net in new_nets:
            tcl.write(f'odb::dbNet_create $block {{{net}}}\n')
        for name, master, connections in created:
            tcl.write(f'set inst [odb::dbInst_create $block [$db findMaster {master}] {{{name}}}]\n')
            for pin, net in sorted(connections.items()):
                tcl.write(f'[$inst findITerm {pin}] connect [eco_net {{{net}}}]\n')
        for (instance, pin), old, target in rewired:
            tcl.write(f'set iterm [[eco_inst {{{instance}}}] findITerm {pin}]\n')
            tcl.write('$iterm disconnect\n')
            tcl.write(f'$iterm connect [eco_net {{{target}}}]\n')
        for instance in removed:
            tcl.write(f'eco_remove {{{instance}}}\n')
    with open(args.list, 'w') as listing:
        for name, master, _ in created:
            listing.write(f'added {name} {master}\n')
        for instance in removed:
            listing.write(f'removed {instance}\n')
        for (instance, pin), old, target in rewired:
            listing.write(f'rewired {instance}/{pin} {old} {target}\n')
    print(f'functional_patch: {len(created)} cells added, {len(removed)} removed, {len(rewired)} pins rewired')


if __name__ == '__main__':
    main()
