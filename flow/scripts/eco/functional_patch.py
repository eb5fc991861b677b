#!/usr/bin/env python3
"""Functional ECO patch from a resynthesised netlist onto a routed database.

No tool computes a functional patch, so it is found here by simulation. Both
netlists are simulated on the same random values of their registers, macro
outputs and input ports, which are matched by instance and port name. The
endpoints (register, clock gate and macro inputs) whose function differs are
first put right, where possible, at one release net that they share: that
net's loads move to a new two-input gate of the net and a net of the new
netlist. Each endpoint still wrong after that is rewired to a copy of the new
netlist's cone, built from release nets of equal structure or simulated
function where such nets exist and from new gates elsewhere. Gates of the
release that no longer drive anything are removed. A final simulation of
every endpoint must match the new netlist, and sign-off's equivalence check
proves the result.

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
        for pin in re.finditer(r'\n    (pin|bus) ?\("?([A-Za-z0-9_]+)"?(?:\[\d+\])?"?\) \{', body):
            pin_body = body[pin.end():pin.end() + 4000]
            direction = re.search(r'direction : "?(\w+)"?', pin_body)
            function = re.search(r'\bfunction : "([^"]*)"', pin_body.split('\n    pin')[0])
            clock = re.search(r'\bclock : true|clock_gate_clock_pin : true', pin_body.split('\n    pin')[0])
            pins[pin.group(2)] = {
                'direction': direction.group(1) if direction else 'internal',
                'function': function.group(1) if function else None,
                'clock': bool(clock),
            }
        # A hardened block's timing view has outputs without a function. Its
        # outputs are drawn like a macro's, and its inputs are endpoints.
        outputs = [data for data in pins.values() if data['direction'] == 'output']
        if kind == 'logic' and outputs and not any(data['function'] for data in outputs):
            kind = 'macro'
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
            part = re.match(r'^(.*)\[(\d+):(\d+)\]$', name)
            if part:
                high, low = int(part.group(2)), int(part.group(3))
                step = -1 if high >= low else 1
                bits.extend(f'{part.group(1)}[{bit}]' for bit in range(high, low + step, step))
                index += 1
                continue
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


# CONES
def is_output(netlist, master, pin):
    return netlist.cells[master]['pins'].get(pin.split('[')[0], {}).get('direction') == 'output'


def fanin(netlist, nets):
    """Nets in the fan-in of nets, as far as registers, macros and ports."""
    found = set()
    stack = [netlist.net(net) for net in nets]
    while stack:
        net = stack.pop()
        if net in found or net in ('0', '1'):
            continue
        found.add(net)
        if leaf_key(netlist, net) is not None:
            continue
        instance, _ = netlist.driver[net]
        master, pins = netlist.instances[instance]
        for pin, other in pins.items():
            if not is_output(netlist, master, pin):
                stack.append(netlist.net(other))
    return found


def fanout(netlist, net):
    """Logic nets that net reaches, itself included."""
    found = {net}
    stack = [net]
    while stack:
        current = stack.pop()
        for instance, _ in netlist.loads.get(current, []):
            master, pins = netlist.instances[instance]
            if netlist.cells[master]['kind'] != 'logic':
                continue
            for pin, other in pins.items():
                other = netlist.net(other)
                if is_output(netlist, master, pin) and other not in found:
                    found.add(other)
                    stack.append(other)
    return found


def forced(netlist, functions, base, overrides, cone):
    """Values with some nets forced, evaluated again inside their fan-out."""
    values = dict(overrides)

    def value(net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in values:
                stack.pop()
                continue
            if current not in cone:
                values[current] = base(current)
                stack.pop()
                continue
            instance, pin = netlist.driver[current]
            master, pins = netlist.instances[instance]
            inputs = {input_pin: netlist.net(input_net) for input_pin, input_net in pins.items()
                      if netlist.cells[master]['pins'].get(input_pin, {}).get('direction') == 'input'}
            waiting = [input_net for input_net in inputs.values() if input_net not in values]
            if waiting:
                stack.extend(waiting)
                continue
            values[current] = functions[(master, pin)]({input_pin: values[input_net]
                                                         for input_pin, input_net in inputs.items()})
            stack.pop()
        return values[net]

    return value


def informative(value):
    """Equal signatures prove little for a net that is almost constant."""
    ones = bin(value).count('1')
    return 64 <= ones <= BITS - 64


# TWO-INPUT GATES OF A RECTIFIED NET
# (form, term inverted): master and pins for the net X and the term T.
RECTIFY_GATES = {
    ('or', False): ('sg13g2_or2', 'A', 'B', 'X'),       # X | T
    ('or', True): ('sg13g2_nand2b', 'A_N', 'B', 'Y'),   # X | ~T
    ('and', False): ('sg13g2_and2', 'A', 'B', 'X'),     # X & T
    ('and', True): ('sg13g2_nor2b', 'B_N', 'A', 'Y'),   # X & ~T
}


class Builder:
    """New gates on the release netlist, reusing its nets where it can."""

    def __init__(self, release, new, new_value, release_synthesis, cells, functions, args):
        self.release = release
        self.new = new
        self.release_synthesis = release_synthesis
        self.cells = cells
        self.functions = functions
        self.args = args
        self.new_value = new_value
        self.created = []   # (instance, master, {pin: net})
        self.new_nets = []
        self.refresh()

    def refresh(self):
        """Reuse tables of the release as patched so far."""
        release = self.release
        self.release_value = simulate(release, self.functions)
        interned = {}
        release_key = structure(release, interned)
        self.new_key = structure(self.new, interned)
        self.by_key = {}
        self.by_signature = {}
        if self.args.reuse != 'none':
            for net in sorted(release.driver):
                self.by_key.setdefault(release_key(net), net)
        if self.args.reuse == 'function':
            for net in sorted(release.driver):
                signature = self.release_value(net)
                if informative(signature):
                    self.by_signature.setdefault(signature, net)
        self.realized = {}

    def reused(self, net):
        if self.new_key(net) in self.by_key:
            return self.by_key[self.new_key(net)]
        signature = self.new_value(net)
        if informative(signature):
            return self.by_signature.get(signature)
        return None

    def realize(self, net):
        if net in self.realized:
            return self.realized[net]
        new = self.new
        if net in ('0', '1'):
            raise SystemExit(f'functional_patch: a constant {net} feeds the changed logic')
        key = leaf_key(new, net)
        if key is not None:
            if key.startswith('port:'):
                target = net
            else:
                instance, pin = new.driver[net]
                identity = new.identity[instance]
                if identity not in self.release.instance_of:
                    raise SystemExit(f'functional_patch: leaf {identity} is not in the release')
                target = self.release.net(self.release.instances[self.release.instance_of[identity]][1][pin])
            self.realized[net] = target
            return target
        if self.reused(net) is not None:
            self.realized[net] = self.reused(net)
            return self.realized[net]
        instance, pin = new.driver[net]
        master, pins = new.instances[instance]
        if master.startswith('sg13g2_buf_'):
            # The ECO stage buffers the new nets for their placed loads.
            self.realized[net] = self.realize(new.net(pins['A']))
            return self.realized[net]
        connections = {}
        for input_pin, input_net in pins.items():
            if self.cells[master]['pins'].get(input_pin, {}).get('direction') == 'input':
                connections[input_pin] = self.realize(new.net(input_net))
        output = self.new_gate(master, connections, pin)
        self.realized[net] = output
        return output

    def new_gate(self, master, connections, pin):
        name = f'{self.args.prefix}{len(self.created)}'
        output = f'{self.args.prefix}net_{len(self.new_nets)}'
        self.new_nets.append(output)
        connections = dict(connections)
        connections[pin] = output
        self.created.append((name, master, connections))
        return output

    def cost(self, net):
        """Gates that realize would add for net."""
        new = self.new
        seen = set()
        stack = [net]
        count = 0
        while stack:
            current = stack.pop()
            if current in seen or current in self.realized or current in ('0', '1'):
                continue
            seen.add(current)
            if leaf_key(new, current) is not None or self.reused(current) is not None:
                continue
            instance, _ = new.driver[current]
            master, pins = new.instances[instance]
            if not master.startswith('sg13g2_buf_'):
                count += 1
            for input_pin, input_net in pins.items():
                if not is_output(new, master, input_pin):
                    stack.append(new.net(input_net))
        return count

    def best_rectification(self, changed, new_ends, new_value):
        """The release net whose new gate puts most changed endpoints right.

        For each release net in the changed endpoints' fan-in, the endpoints
        that it reaches are simulated with the net forced low and high. Where
        every pattern has a value that gives the new netlist's endpoint
        values, the net can be rectified, and a net of the new netlist (or
        its complement) that covers the required value, combined with the old
        one by an AND or an OR, is looked for.
        """
        release = self.release
        value = self.release_value
        release_ends = endpoints(release)
        ends_by_net = defaultdict(list)
        for end, net in release_ends.items():
            ends_by_net[net].append(end)
        outputs = {release.net(port) for port, direction in release.ports.items() if direction == 'output'}
        changed_set = set(changed)
        candidates = sorted(net for net in fanin(release, [release_ends[end] for end in changed])
                            if leaf_key(release, net) is None and net not in outputs)
        terms = sorted(net for net in fanin(self.new, [new_ends[end] for end in changed])
                       if informative(new_value(net)))
        term_values = [(term, new_value(term)) for term in terms]
        costs = {}
        best = None
        for net in candidates:
            cone = fanout(release, net)
            reached = [end for other in cone for end in ends_by_net.get(other, [])]
            fixed = sorted(end for end in reached if end in changed_set)
            if not fixed or (best and len(fixed) < -best[0][0]):
                continue
            ok = []
            for level in (0, MASK):
                evaluate = forced(release, self.functions, value, {net: level}, cone)
                good = MASK
                for end in reached:
                    ignored = end[0] == 'port' and any(fnmatch.fnmatchcase(end[1], pattern)
                                                       for pattern in self.args.ignore_ports)
                    target = value(release_ends[end]) if ignored or end not in new_ends else new_value(new_ends[end])
                    good &= ~(evaluate(release_ends[end]) ^ target) & MASK
                ok.append(good)
            if ok[0] | ok[1] != MASK:
                continue
            high = ok[1] & ~ok[0] & MASK
            low = ok[0] & ~ok[1] & MASK
            old = value(net)
            for term, term_value in term_values:
                for invert in (False, True):
                    t = term_value ^ MASK if invert else term_value
                    for form in ('or', 'and'):
                        result = old | t if form == 'or' else old & t
                        if high & ~result or low & result:
                            continue
                        if term not in costs:
                            costs[term] = self.cost(term)
                        rank = (-len(fixed), costs[term], len(release.loads.get(net, [])), net, term, form, invert)
                        if best is None or rank < best[0]:
                            best = (rank, (net, term, form, invert, fixed))
        return best[1] if best else None

    def rectify(self, net, term, form, invert):
        """Move net's loads to a new gate of net and term."""
        release = self.release
        family, net_pin, term_pin, out_pin = RECTIFY_GATES[(form, invert)]
        # The new gate drives the old net's loads, so it takes the old
        # driver's strength where the family has it.
        driver_master = release.instances[release.driver[net][0]][0]
        strength = re.search(r'_(\d+)$', driver_master)
        strength = int(strength.group(1)) if strength else 1
        master = max((name for name in self.cells if re.fullmatch(family + r'_\d+', name)
                      and int(name.rsplit('_', 1)[1]) <= strength),
                     key=lambda name: int(name.rsplit('_', 1)[1]), default=f'{family}_1')
        loads = list(release.loads.get(net, []))
        first = len(self.created)
        gate = self.new_gate(master, {net_pin: net, term_pin: self.realize(term)}, out_pin)
        for name, master, connections in self.created[first:]:
            release.instances[name] = (master, dict(connections))
        for instance, pin in loads:
            release.instances[instance][1][pin] = gate
        release.build()
        release.name_registers(self.release_synthesis)
        self.refresh()
        return gate, loads


# PATCH
def main():
    global WORDS, BITS, MASK
    parser = argparse.ArgumentParser()
    parser.add_argument('--release', required=True, help='netlist of the routed database')
    parser.add_argument('--release-synthesis', required=True, help='netlist that synthesis gave the release')
    parser.add_argument('--new', required=True, help='resynthesised netlist')
    parser.add_argument('--liberty', nargs='+', required=True)
    parser.add_argument('--prefix', default='eco_')
    parser.add_argument('--changed', nargs='*', default=[], help='registers known to change, from the RTL')
    parser.add_argument('--ignore-ports', nargs='*', default=[], help='output ports that the flow rewires (scan)')
    parser.add_argument('--reuse', choices=['none', 'structure', 'function'], default='function',
                        help='release nets that new cones may use: none, equal structure, or also equal simulated function')
    parser.add_argument('--no-rectify', dest='rectify', action='store_false',
                        help='copy every changed cone, without patching release nets in place')
    parser.add_argument('--words', type=int, default=WORDS,
                        help='64-bit words of random values per net; more find rarer differences')
    parser.add_argument('--tcl', required=True)
    parser.add_argument('--list', required=True)
    args = parser.parse_args()
    WORDS = args.words
    BITS = WORDS * 64
    MASK = (1 << BITS) - 1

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

    builder = Builder(release, new, new_value, release_synthesis, cells, functions, args)

    # RECTIFICATION
    # Where the change reaches several registers through one release net,
    # that net's loads move to a new two-input gate of the net and one net of
    # the new netlist. The registers' release cones and their wires stay.
    patched = []
    while changed and args.rectify:
        choice = builder.best_rectification(changed, new_ends, new_value)
        if choice is None:
            break
        net, term, form, invert, fixed = choice
        gate, loads = builder.rectify(net, term, form, invert)
        patched.extend((instance, pin, net, gate) for instance, pin in loads)
        release_ends = endpoints(release)
        changed = [end for end in changed
                   if builder.release_value(release_ends[end]) != new_value(new_ends[end])]
        print(f'functional_patch: {net} takes {"~" if invert else ""}{term} by {form}, '
              f'{len(fixed)} endpoints, {len(changed)} left')

    # CONE COPIES
    rewired = []
    for end in changed:
        target = builder.realize(new_ends[end])
        rewired.append((end, release_ends[end], target))
    created = builder.created
    new_nets = builder.new_nets

    # Release gates that drive nothing once the endpoints are rewired.
    rewired = [((release.instance_of[identity], pin), old, target) if identity != 'port' else ((identity, pin), old, target)
               for (identity, pin), old, target in rewired]
    rewired_all = rewired + [((instance, pin), old, target) for instance, pin, old, target in patched]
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
        for (instance, pin), old, target in rewired_all:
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
        for (instance, pin), old, target in rewired_all:
            listing.write(f'rewired {instance}/{pin} {old} {target}\n')
    print(f'functional_patch: {len(created)} cells added, {len(removed)} removed, {len(rewired_all)} pins rewired')


if __name__ == '__main__':
    main()
