#!/usr/bin/env python3
"""Functional ECO patch from a routed layout's netlist to a newly synthesized netlist.

The two netlists share their registers (by name, less the synthesis suffix '$_..._'), ports and
partition pins. Every net of both is simulated on the same random values of those sources, with
each scan flop taken as loading D (scan enable 0). An endpoint (register D pin, output port or
partition input pin) whose function differs is rectified with as little new logic as can be
found: where the layout's cell before the endpoint does the same as the new netlist's, it stays
and only its differing inputs are rewired; a new function that the layout already has on some net
is taken from that net; anything else is built from the new netlist's cells. Where a whole buffer
tree of the layout only feeds pins that want the same new function, its root is rewired, so the
tree stays. Cells of the layout that then drive nothing are taken out.

The patched netlist is simulated again on values of another seed, and every endpoint must then
agree with the new netlist, or the script fails. The patch is written as Tcl for the layout
(flow/eco_mend.tcl), with a report.

Usage: eco_patch.py --old LAYOUT.v --new SYNTH.v --top TOP --positions POS --liberty LIB ...
                    --tcl PATCH.tcl --report REPORT.txt [--prefix eco_mend] [--ignore-port PATTERN]
                    [--spoil]
"""
import argparse
import fnmatch
import os
import subprocess
import gzip
import random
import re
import sys
from collections import defaultdict

CHUNK = 4096                  # values of one chunk share each source's bias
CHUNKS = 16
WIDTH = CHUNK * CHUNKS
MASK = (1 << WIDTH) - 1


# LIBERTY
def read_liberty(paths):
    """Cell name -> {'seq': bool, 'pins': {pin: (direction, function or None)}}."""
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith('.gz') else open
        with opener(path, 'rt') as handle:
            text = handle.read()
        starts = [m for m in re.finditer(r'\bcell\s*\(\s*"?([\w$]+)"?\s*\)\s*\{', text)]
        for index, match in enumerate(starts):
            end = starts[index + 1].start() if index + 1 < len(starts) else len(text)
            body = text[match.end():end]
            seq = bool(re.search(r'\b(ff|latch|ff_bank|statetable|clock_gating_integrated_cell)\b\s*[\(:]', body))
            pins = {}
            for pin in re.finditer(r'\bpin\s*\(\s*"?([\w\[\]]+)"?\s*\)\s*\{', body):
                chunk = body[pin.end():pin.end() + 4000]
                nxt = re.search(r'\bpin\s*\(', chunk)
                if nxt:
                    chunk = chunk[:nxt.start()]
                direction = re.search(r'\bdirection\s*:\s*"?(\w+)"?', chunk)
                function = re.search(r'\bfunction\s*:\s*"([^"]*)"', chunk)
                pins[pin.group(1)] = (direction.group(1) if direction else None,
                                      function.group(1) if function else None)
            # bus pins of partition views
            for bus in re.finditer(r'\bbus\s*\(\s*"?(\w+)"?\s*\)\s*\{', body):
                chunk = body[bus.end():bus.end() + 3000]
                direction = re.search(r'\bdirection\s*:\s*"?(\w+)"?', chunk)
                pins.setdefault(bus.group(1), (direction.group(1) if direction else None, None))
            cells[match.group(1)] = {'seq': seq, 'pins': pins}
    return cells


def compile_function(expression):
    """Liberty boolean expression -> Python source over a dict v of ints."""
    tokens = re.findall(r"[A-Za-z_][\w\[\]]*|[()!*&+|^']|[01]", expression)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == '!':
            return '(M ^ %s)' % primary()
        if token == '(':
            inner = orexp()
            if take() != ')':
                raise ValueError(expression)
            result = inner
        elif token == '1':
            result = 'M'
        elif token == '0':
            result = '0'
        else:
            result = 'v[%r]' % token
        while peek() == "'":
            take()
            result = '(M ^ %s)' % result
        return result

    def andexp():
        terms = [primary()]
        while peek() in ('*', '&') or (peek() is not None and peek() not in (')', '+', '|', '^')):
            if peek() in ('*', '&'):
                take()
            terms.append(primary())
        return '(' + ' & '.join(terms) + ')' if len(terms) > 1 else terms[0]

    def xorexp():
        terms = [andexp()]
        while peek() == '^':
            take()
            terms.append(andexp())
        return '(' + ' ^ '.join(terms) + ')' if len(terms) > 1 else terms[0]

    def orexp():
        terms = [xorexp()]
        while peek() in ('+', '|'):
            take()
            terms.append(xorexp())
        return '(' + ' | '.join(terms) + ')' if len(terms) > 1 else terms[0]

    result = orexp()
    if position != len(tokens):
        raise ValueError('unparsed function: %s' % expression)
    return result


# VERILOG
class Netlist:
    def __init__(self):
        self.ports = {}          # bit name -> 'input' / 'output'
        self.ranges = {}         # bus name -> (msb, lsb)
        self.instances = {}      # name -> [master, {pin: net}]
        self.order = []


def strip_comments(text):
    text = re.sub(r'/\*.*?\*/', ' ', text, flags=re.S)
    return re.sub(r'//[^\n]*', ' ', text)


TOKEN = re.compile(r"\\\S+|[A-Za-z_$][\w$]*(?:\[\d+(?::\d+)?\])?|\d+'[bhd][0-9a-fA-FxXzZ_]+|[(){},.;:\[\]]|\S")


def expand(netlist, token):
    token = token.strip()
    if token.startswith('\\'):
        return [token[1:]]
    constant = re.fullmatch(r"(\d+)'b([01_]+)", token)
    if constant:
        bits = constant.group(2).replace('_', '')
        return ["1'b" + b for b in bits]
    match = re.fullmatch(r'([A-Za-z_$][\w$]*)\[(\d+):(\d+)\]', token)
    if match:
        msb, lsb = int(match.group(2)), int(match.group(3))
        step = -1 if msb >= lsb else 1
        return ['%s[%d]' % (match.group(1), i) for i in range(msb, lsb + step, step)]
    if token in netlist.ranges:
        msb, lsb = netlist.ranges[token]
        step = -1 if msb >= lsb else 1
        return ['%s[%d]' % (token, i) for i in range(msb, lsb + step, step)]
    return [token]


def read_verilog(path, top):
    with open(path) as handle:
        text = strip_comments(handle.read())
    module = re.search(r'\bmodule\s+%s\b' % re.escape(top), text)
    if not module:
        raise SystemExit('module %s not found in %s' % (top, path))
    end = text.find('endmodule', module.end())
    body = text[module.end():end]
    header_end = body.find(';')
    body = body[header_end + 1:]
    netlist = Netlist()
    for statement in re.split(r';', body):
        statement = statement.strip()
        if not statement:
            continue
        words = statement.split(None, 1)
        if words[0] in ('input', 'output', 'wire', 'inout'):
            rest = words[1] if len(words) > 1 else ''
            match = re.match(r'\[(\d+):(\d+)\]\s*(.*)', rest, re.S)
            names = match.group(3) if match else rest
            for name in names.split(','):
                name = name.strip()
                if name.startswith('\\'):
                    name = name[1:]
                if not name:
                    continue
                if match:
                    netlist.ranges[name] = (int(match.group(1)), int(match.group(2)))
                if words[0] in ('input', 'output'):
                    for bit in expand(netlist, name) if match else [name]:
                        netlist.ports[bit] = words[0]
            continue
        if words[0] == 'assign':
            lhs, rhs = statement[len('assign'):].split('=', 1)
            netlist.instances['assign:' + lhs.strip()] = ['=', {'A': rhs.strip(), 'Y': lhs.strip()}]
            continue
        match = re.match(r'(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$', statement, re.S)
        if not match:
            raise SystemExit('unparsed statement in %s: %s' % (path, statement[:200]))
        master, name, connections = match.groups()
        name = name[1:] if name.startswith('\\') else name
        pins = {}
        for pin in re.finditer(r'\.\s*(\\\S+|[\w$]+)\s*\(', connections):
            start = pin.end()
            depth = 1
            index = start
            while depth:
                if connections[index] == '(':
                    depth += 1
                elif connections[index] == ')':
                    depth -= 1
                index += 1
            expression = connections[start:index - 1].strip()
            pin_name = pin.group(1).lstrip('\\')
            if not expression:
                continue
            if expression.startswith('{'):
                parts = []
                for part in re.findall(r"\\\S+|[^,{}\s]+", expression[1:-1]):
                    parts.extend(expand(netlist, part))
                bits = parts
            else:
                bits = expand(netlist, expression)
            if len(bits) == 1 and not re.search(r'\[\d+\]$', pin_name):
                pins[pin_name] = bits[0]
            else:
                for offset, bit in enumerate(bits):
                    pins['%s[%d]' % (pin_name, len(bits) - 1 - offset)] = bit
        netlist.instances[name] = [master, pins]
        netlist.order.append(name)
    return netlist


REGISTER_SUFFIX = re.compile(r'\$_[A-Z0-9_]+$')


def register_key(name):
    return REGISTER_SUFFIX.sub('', name)


class Model:
    """A netlist with its cells' functions, drivers and loads."""

    def __init__(self, netlist, library):
        self.netlist = netlist
        self.library = library
        self.driver = {}          # net -> (instance, pin)
        self.loads = defaultdict(list)
        self.sources = {}         # net -> source key
        self.endpoints = {}       # endpoint key -> (instance or None, pin or port)
        self.functions = {}
        for port, direction in netlist.ports.items():
            if direction == 'input':
                self.sources[port] = ('port', port)
            else:
                self.endpoints[('port', port)] = (None, port)
        for name, (master, pins) in netlist.instances.items():
            cell = library.get(master)
            if master == '=':
                self.driver[pins['Y']] = (name, 'Y')
                self.loads[pins['A']].append((name, 'A'))
                continue
            if cell is None:
                if not pins:
                    continue        # taps and other cells without signal pins
                raise SystemExit('no Liberty view of %s (%s)' % (master, name))
            for pin, net in pins.items():
                base = re.sub(r'\[\d+\]$', '', pin)
                direction = cell['pins'].get(pin, cell['pins'].get(base, (None, None)))[0]
                if direction is None:
                    raise SystemExit('no direction for %s/%s (%s)' % (name, pin, master))
                if direction == 'output':
                    self.driver[net] = (name, pin)
                    if cell['seq'] or not cell['pins'].get(pin, (None, None))[1]:
                        key = register_key(name) if cell['seq'] else name
                        self.sources[net] = ('out', key, pin)
                else:
                    self.loads[net].append((name, pin))
                    if cell['seq']:
                        if pin == 'D':
                            self.endpoints[('reg', register_key(name))] = (name, pin)
                    elif not any(d == 'output' and f for d, f in cell['pins'].values()):
                        # a partition or macro input
                        self.endpoints[('in', name, pin)] = (name, pin)

    def is_comb(self, name):
        master = self.netlist.instances[name][0]
        if master == '=':
            return True
        cell = self.library.get(master)
        if cell is None:
            return False
        return not cell['seq'] and any(d == 'output' and f for d, f in cell['pins'].values())

    def function(self, master, pin):
        key = (master, pin)
        if key not in self.functions:
            text = self.library[master]['pins'][pin][1]
            self.functions[key] = eval('lambda v, M: ' + compile_function(text))
        return self.functions[key]

    def is_buffer(self, name):
        master, pins = self.netlist.instances[name]
        if master == '=':
            return True
        outputs = [p for p, (d, f) in self.library[master]['pins'].items() if d == 'output']
        return len(outputs) == 1 and (self.library[master]['pins'][outputs[0]][1] or '').strip() == 'A'

    def support(self, index):
        """Sources that each net's logic reads, as a set of bits (index: source key -> bit)."""
        return self.simulate(lambda key: 1 << index.setdefault(key, len(index)), reads=True)

    def simulate(self, values, reads=False):
        """Signature of every net, from the sources' values (key -> int)."""
        signature = {}
        for net, key in self.sources.items():
            signature[net] = values(key)
        signature["1'b0"] = 0
        signature["1'b1"] = 0 if reads else MASK
        pending = {}
        ready = []
        for name, (master, pins) in self.netlist.instances.items():
            if not self.is_comb(name):
                continue
            inputs = [net for pin, net in pins.items() if self.pin_direction(master, pin) != 'output']
            count = sum(1 for net in inputs if net not in signature)
            pending[name] = count
            if count == 0:
                ready.append(name)
        waiting = defaultdict(list)
        for name, count in pending.items():
            if count:
                master, pins = self.netlist.instances[name]
                for pin, net in pins.items():
                    if self.pin_direction(master, pin) != 'output' and net not in signature:
                        waiting[net].append(name)
        while ready:
            name = ready.pop()
            master, pins = self.netlist.instances[name]
            if master == '=':
                outputs = {'Y': signature[pins['A']]}
            elif reads:
                union = 0
                for pin, net in pins.items():
                    if self.pin_direction(master, pin) != 'output':
                        union |= signature[net]
                outputs = {pin: union for pin in pins if self.pin_direction(master, pin) == 'output'}
            else:
                v = {pin: signature[net] for pin, net in pins.items() if self.pin_direction(master, pin) != 'output'}
                outputs = {}
                for pin, net in pins.items():
                    if self.pin_direction(master, pin) == 'output':
                        outputs[pin] = self.function(master, pin)(v, MASK) & MASK
            for pin, value in outputs.items():
                net = pins[pin]
                if net in signature:
                    continue
                signature[net] = value
                for other in waiting.pop(net, []):
                    pending[other] -= 1
                    if pending[other] == 0:
                        ready.append(other)
        stuck = [name for name, count in pending.items() if count > 0]
        if stuck:
            raise SystemExit('%d cells never evaluated (a loop or an undriven input), such as %s' % (len(stuck), stuck[:5]))
        return signature

    def pin_direction(self, master, pin):
        if master == '=':
            return 'output' if pin == 'Y' else 'input'
        pins = self.library[master]['pins']
        base = re.sub(r'\[\d+\]$', '', pin)
        return pins.get(pin, pins.get(base, (None, None)))[0]

    def endpoint_net(self, key):
        instance, pin = self.endpoints[key]
        if instance is None:
            return pin
        return self.netlist.instances[instance][1].get(pin)


def symmetric_classes(model, master, output, inputs):
    """Input pins of a cell in classes whose members can swap without changing the output."""
    function = model.function(master, output)
    generator = random.Random(master)
    trials = [{pin: generator.getrandbits(256) for pin in inputs} for _ in range(4)]
    mask = (1 << 256) - 1

    def swaps(a, b):
        for values in trials:
            swapped = dict(values)
            swapped[a], swapped[b] = values[b], values[a]
            if function(values, mask) & mask != function(swapped, mask) & mask:
                return False
        return True

    classes = []
    for pin in inputs:
        for group in classes:
            if swaps(group[0], pin):
                group.append(pin)
                break
        else:
            classes.append([pin])
    return classes


def write_cone(model, net, inputs, path):
    """The logic before one net as BLIF, with the given sources (key -> name) as its inputs."""
    lines = ['.model cone', '.inputs ' + ' '.join(sorted(inputs.values())), '.outputs endpoint']
    names = {}
    seen = set()
    stack = [net]

    def name(n):
        if n in model.sources:
            return inputs[model.sources[n]]
        return names.setdefault(n, 'n%d' % len(names))

    while stack:
        n = stack.pop()
        if n in seen or n in model.sources:
            continue
        seen.add(n)
        if n in ("1'b0", "1'b1"):
            lines.append('.names %s' % name(n) + ('\n1' if n == "1'b1" else ''))
            continue
        cell, out = model.driver[n]
        master, pins = model.netlist.instances[cell]
        if master == '=':
            lines.append('.names %s %s\n1 1' % (name(pins['A']), name(n)))
            stack.append(pins['A'])
            continue
        ins = sorted(p for p in pins if model.pin_direction(master, p) != 'output')
        function = model.function(master, out)
        rows = []
        for row in range(1 << len(ins)):
            values = {p: (row >> i) & 1 for i, p in enumerate(ins)}
            if function(values, 1) & 1:
                rows.append(''.join(str((row >> i) & 1) for i in range(len(ins))) + ' 1')
        lines.append('.names %s %s' % (' '.join(name(pins[p]) for p in ins), name(n)))
        lines.extend(rows)
        stack.extend(pins[p] for p in ins)
    lines.append('.names %s endpoint\n1 1' % name(net))
    lines.append('.end')
    with open(path, 'w') as handle:
        handle.write('\n'.join(lines) + '\n')


def cones_equal(old, new, old_net, new_net, work):
    """Whether two nets compute the same function of their sources, by ABC's cec."""
    keys = set()
    for model, net in ((old, old_net), (new, new_net)):
        stack, seen = [net], set()
        while stack:
            n = stack.pop()
            if n in seen:
                continue
            seen.add(n)
            if n in model.sources:
                keys.add(model.sources[n])
            elif n in model.driver:
                cell = model.driver[n][0]
                master, pins = model.netlist.instances[cell]
                stack.extend(v for p, v in pins.items() if model.pin_direction(master, p) != 'output')
    inputs = {key: 's%d' % i for i, key in enumerate(sorted(keys, key=repr))}
    write_cone(old, old_net, inputs, os.path.join(work, 'cone_old.blif'))
    write_cone(new, new_net, inputs, os.path.join(work, 'cone_new.blif'))
    result = subprocess.run(['yosys-abc', '-c', 'cec %s %s' % (os.path.join(work, 'cone_old.blif'),
                                                                 os.path.join(work, 'cone_new.blif'))],
                            capture_output=True, text=True, timeout=600)
    text = result.stdout + result.stderr
    if 'Networks are equivalent' in text:
        return True
    if 'NOT EQUIVALENT' in text.upper():
        return False
    raise SystemExit('ABC gave no verdict on %s:\n%s' % (new_net, text[-2000:]))


def source_values(seed):
    """Random values of each source, in chunks whose bits lean to 0 or 1 by a chunk's own odds.

    A change that shows only under a rare condition, such as a write to one register in the first
    cycle of a reset, needs several sources at unlikely values at once: with even odds alone,
    4,096 values left 12 of 33 such registers looking unchanged. Each chunk gives every source one
    of the odds 1/32, 1/8, 1/4, 1/2, 3/4, 7/8 and 31/32 of being 1, and the first chunk even odds.
    """
    cache = {}

    def values(key):
        if key not in cache:
            generator = random.Random('%d:%r' % (seed, key))
            value = 0
            for chunk in range(CHUNKS):
                kind = 3 if chunk == 0 else generator.randrange(7)
                draws = [generator.getrandbits(CHUNK) for _ in range(5)]
                if kind == 0:
                    bits = draws[0] & draws[1] & draws[2] & draws[3] & draws[4]
                elif kind == 1:
                    bits = draws[0] & draws[1] & draws[2]
                elif kind == 2:
                    bits = draws[0] & draws[1]
                elif kind == 3:
                    bits = draws[0]
                elif kind == 4:
                    bits = draws[0] | draws[1]
                elif kind == 5:
                    bits = draws[0] | draws[1] | draws[2]
                else:
                    bits = draws[0] | draws[1] | draws[2] | draws[3] | draws[4]
                value |= bits << (chunk * CHUNK)
            cache[key] = value
        return cache[key]
    return values


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--old', required=True)
    parser.add_argument('--new', required=True)
    parser.add_argument('--top', required=True)
    parser.add_argument('--positions', required=True)
    parser.add_argument('--liberty', nargs='+', required=True)
    parser.add_argument('--tcl', required=True)
    parser.add_argument('--report', required=True)
    parser.add_argument('--prefix', default='eco_mend')
    parser.add_argument('--work', default='.', help='folder for the cones that ABC compares')
    parser.add_argument('--spoil', action='store_true',
                        help='leave the first rewire out, to show the check after the patch failing')
    parser.add_argument('--ignore-port', action='append', default=[],
                        help='output ports left out, as the scan outputs, whose chains the layout orders')
    arguments = parser.parse_args()

    library = read_liberty(arguments.liberty)
    old = Model(read_verilog(arguments.old, arguments.top), library)
    new = Model(read_verilog(arguments.new, arguments.top), library)
    report = open(arguments.report, 'w')

    def say(text):
        print('PATCH ' + text)
        report.write(text + '\n')

    positions = {}
    with open(arguments.positions) as handle:
        for line in handle:
            name, x, y = line.rsplit(None, 2)
            # the layout's database escapes brackets that are not a bus index
            positions[name.replace('\\[', '[').replace('\\]', ']')] = (float(x), float(y))

    missing = [key for key in new.sources.values() if key[0] == 'out' and key not in set(old.sources.values())]
    if missing:
        raise SystemExit('sources of the new netlist missing from the layout: %s' % missing[:10])
    for key in new.endpoints:
        if key not in old.endpoints:
            raise SystemExit('endpoint of the new netlist missing from the layout: %r' % (key,))

    values = source_values(1)
    old_signature = old.simulate(values)
    new_signature = new.simulate(values)
    ignored = set()
    for key in new.endpoints:
        if key[0] == 'port' and any(fnmatch.fnmatchcase(key[1], pattern) for pattern in arguments.ignore_port):
            ignored.add(key)
    say('%d output ports left out (%s)' % (len(ignored), ' '.join(arguments.ignore_port)))
    differing = sorted(key for key in new.endpoints if key not in ignored
                       and new_signature[new.endpoint_net(key)] != old_signature[old.endpoint_net(key)])
    # An endpoint whose logic now reads a source that it did not read before is taken as changed too,
    # since random values can miss a change that shows only under a rare condition.
    index = {}
    old_reads = old.support(index)
    new_reads = new.support(index)
    reading = sorted(key for key in new.endpoints if key not in ignored and key not in differing
                     and new_reads[new.endpoint_net(key)] & ~old_reads[old.endpoint_net(key)])
    # Those are decided by ABC's combinational equivalence check of the two cones.
    proved = []
    for key in reading:
        if not cones_equal(old, new, old.endpoint_net(key), new.endpoint_net(key), arguments.work):
            proved.append(key)
    say('%d endpoints differ on random values; %d more read a new source, of which %d differ by ABC'
        % (len(differing), len(reading), len(proved)))
    differing = sorted(differing + proved)

    # Two nets count as the same signal where they agree on the random values and read the same
    # sources; agreement alone took a write enable gated by the reset for the ungated one.
    def old_key(net):
        return (old_signature[net], old_reads[net])

    def new_key(net):
        return (new_signature[net], new_reads[net])
    for key in differing:
        if key[0] == 'port':
            raise SystemExit('output port %s differs, which this patch does not mend' % key[1])
    say('%d endpoints of %d differ' % (len(differing), len(new.endpoints)))
    for key in differing:
        say('  differs: %s' % ' '.join(str(part) for part in key))

    by_signature = defaultdict(list)
    for net, value in old_signature.items():
        if net in old.driver or net in old.sources or net in ("1'b0", "1'b1"):
            by_signature[(value, old_reads[net])].append(net)

    def place_of_net(net):
        # where a net can be tapped: its driver, its loads, or its port
        points = []
        if net in old.driver and old.driver[net][0] in positions:
            points.append(positions[old.driver[net][0]])
        if net in positions:
            points.append(positions[net])
        for instance, pin in old.loads.get(net, []):
            if instance in positions:
                points.append(positions[instance])
        return points

    # REWIRING
    rewires = []            # (instance, pin, old net, target new-netlist net)
    for key in differing:
        new_net = new.endpoint_net(key)
        old_instance, old_pin = old.endpoints[key]
        old_net = old.endpoint_net(key)
        # through single-load buffers, to the layout's logic cell before the endpoint
        site = (old_instance, old_pin)
        net = old_net
        while net in old.driver and old.is_comb(old.driver[net][0]) and old.is_buffer(old.driver[net][0]) \
                and len(old.loads[net]) == 1:
            buffer = old.driver[net][0]
            site = (buffer, 'A')
            net = old.netlist.instances[buffer][1]['A']
        kept = False
        if net in old.driver and new_net in new.driver and len(old.loads[net]) == 1:
            old_cell = old.driver[net][0]
            new_cell = new.driver[new_net][0]
            if old.is_comb(old_cell) and new.is_comb(new_cell):
                old_master, old_pins = old.netlist.instances[old_cell]
                new_master, new_pins = new.netlist.instances[new_cell]
                same = old_master != '=' and new_master != '=' and \
                    old.driver[net][1] == new.driver[new_net][1] and \
                    library[old_master]['pins'][old.driver[net][1]][1] == library[new_master]['pins'][new.driver[new_net][1]][1] \
                    and set(old_pins) == set(new_pins)
                if same:
                    # New pins are paired with the old cell's pins within classes of pins that the
                    # cell's function lets swap, equal signals first, so that a wire that only
                    # moved from one such pin to another stays where it is.
                    inputs = [pin for pin in new_pins if old.pin_direction(old_master, pin) != 'output']
                    pairing = {}
                    for group in symmetric_classes(old, old_master, old.driver[net][1], inputs):
                        free_old = list(group)
                        waiting = []
                        for pin in group:
                            match = [o for o in free_old
                                     if old_key(old_pins[o]) == new_key(new_pins[pin])]
                            if match:
                                pairing[pin] = match[0]
                                free_old.remove(match[0])
                            else:
                                waiting.append(pin)
                        for pin, other in zip(waiting, free_old):
                            pairing[pin] = other
                    differ = [pin for pin in inputs
                              if new_key(new_pins[pin]) != old_key(old_pins[pairing[pin]])]
                    if differ and len(differ) < len(inputs):
                        for pin in differ:
                            rewires.append((old_cell, pairing[pin], old_pins[pairing[pin]], new_pins[pin]))
                        kept = True
        if not kept:
            rewires.append((site[0], site[1], net if site[0] != old_instance or site[1] != old_pin else old_net, new_net))

    # Group the rewired pins by the function that they want, and move whole buffer trees.
    groups = defaultdict(set)
    for instance, pin, old_net, target in rewires:
        groups[target].add((instance, pin))
    moves = []              # (list of (instance, pin) to connect, target)
    for target, pins in sorted(groups.items()):
        covered_cache = {}

        def covered(net):
            if net in covered_cache:
                return covered_cache[net]
            covered_cache[net] = False
            loads = old.loads.get(net, [])
            result = bool(loads) and net not in old.netlist.ports
            for instance, pin in loads:
                if (instance, pin) in pins:
                    continue
                if old.is_comb(instance) and old.is_buffer(instance):
                    output = [n for p, n in old.netlist.instances[instance][1].items() if p != 'A']
                    if output and covered(output[0]):
                        continue
                result = False
                break
            covered_cache[net] = result
            return result

        chosen = set()
        for instance, pin in sorted(pins):
            net = old.netlist.instances[instance][1][pin]
            # climb through buffers while the whole tree below stays covered
            top = None
            while covered(net):
                top = net
                driver = old.driver.get(net)
                if driver and old.is_comb(driver[0]) and old.is_buffer(driver[0]):
                    net = old.netlist.instances[driver[0]][1]['A']
                    continue
                break
            if top is None:
                chosen.add(('pin', instance, pin))
            else:
                driver = old.driver.get(top)
                if driver and old.is_comb(driver[0]) and old.is_buffer(driver[0]):
                    chosen.add(('pin', driver[0], 'A'))
                else:
                    chosen.add(('net', top))
        # a chosen pin inside a chosen tree is already served
        connect = set()
        for entry in chosen:
            if entry[0] == 'pin':
                connect.add((entry[1], entry[2]))
            else:
                for load in old.loads[entry[1]]:
                    connect.add(load)
        moves.append((sorted(connect), target))

    # NEW LOGIC
    created = []            # (instance, master, {pin: net})
    resolved = {}
    counter = [0]

    def fresh(kind):
        counter[0] += 1
        return '%s_%s%d' % (arguments.prefix, kind, counter[0])

    def resolve(new_net, near):
        if new_net in resolved:
            return resolved[new_net]
        # a port or register output may also be taken from any buffered copy of it
        candidates = by_signature.get(new_key(new_net), [])
        if candidates:
            def distance(net):
                points = place_of_net(net)
                if not points or not near:
                    return (1e9, net)
                return (min(abs(x - near[0]) + abs(y - near[1]) for x, y in points), net)
            best = min(candidates, key=distance)
            resolved[new_net] = best
            return best
        cell, out_pin = new.driver[new_net]
        master, pins = new.netlist.instances[cell]
        if not new.is_comb(cell):
            raise SystemExit('new net %s has no match and is not driven by logic' % new_net)
        connections = {}
        for pin, net in pins.items():
            if new.pin_direction(master, pin) != 'output':
                connections[pin] = resolve(net, near)
        name = fresh('')
        out_net = name + '_net'
        if master == '=':
            resolved[new_net] = connections['A']
            return connections['A']
        connections[out_pin] = out_net
        created.append((name, master, connections))
        resolved[new_net] = out_net
        return out_net

    edits = []
    for connect, target in moves:
        points = [positions[i] for i, p in connect if i in positions]
        near = (sum(x for x, y in points) / len(points), sum(y for x, y in points) / len(points)) if points else None
        net = resolve(target, near)
        for instance, pin in connect:
            edits.append((instance, pin, net))
    if arguments.spoil:
        say('spoilt on purpose: %s/%s keeps its net' % edits[0][:2])
        edits = edits[1:]

    # Apply to the model, find what drives nothing now, and check again on another seed.
    instances = old.netlist.instances
    for name, master, connections in created:
        instances[name] = [master, dict(connections)]
    for instance, pin, net in edits:
        instances[instance][1][pin] = net
    loads = defaultdict(int)
    for name, (master, pins) in instances.items():
        for pin, net in pins.items():
            if old.pin_direction(master, pin) != 'output':
                loads[net] += 1
    for port, direction in old.netlist.ports.items():
        if direction == 'output':
            loads[port] += 1
    removed = []
    # the nets that lost loads: those the edited pins were on before
    lost = set()
    original = read_verilog(arguments.old, arguments.top)
    for instance, pin, net in edits:
        lost.add(original.instances[instance][1][pin])
    queue = list(lost)
    while queue:
        net = queue.pop()
        if loads[net] > 0 or net in old.netlist.ports or net not in old.driver:
            continue
        cell = old.driver[net][0]
        if cell not in instances or not old.is_comb(cell):
            continue
        master, pins = instances[cell]
        outputs = [n for p, n in pins.items() if old.pin_direction(master, p) == 'output']
        if any(loads[n] > 0 for n in outputs):
            continue
        removed.append(cell)
        for pin, input_net in pins.items():
            if old.pin_direction(master, pin) != 'output':
                loads[input_net] -= 1
                queue.append(input_net)
        del instances[cell]

    patched = Model(old.netlist, library)
    check = source_values(2)
    patched_signature = patched.simulate(check)
    check_signature = new.simulate(check)
    patched_reads = patched.support(index)
    wrong = [key for key in new.endpoints if key not in ignored
             and check_signature[new.endpoint_net(key)] != patched_signature[patched.endpoint_net(key)]]
    # and where the new netlist reads a source that the patched layout does not, by ABC
    for key in new.endpoints:
        if key in ignored or key in wrong:
            continue
        if new_reads[new.endpoint_net(key)] & ~patched_reads[patched.endpoint_net(key)]:
            if not cones_equal(patched, new, patched.endpoint_net(key), new.endpoint_net(key), arguments.work):
                wrong.append(key)
    say('%d cells added, %d pins rewired, %d cells taken out' % (len(created), len(edits), len(removed)))
    for name, master, connections in created:
        say('  add %s %s %s' % (name, master, ' '.join('%s=%s' % item for item in sorted(connections.items()))))
    for instance, pin, net in edits:
        say('  rewire %s/%s to %s' % (instance, pin, net))
    for cell in removed:
        say('  take out %s' % cell)
    if wrong:
        say('check on seed 2: %d endpoints still differ, such as %r' % (len(wrong), wrong[:5]))
        sys.exit(1)
    say('check on seed 2: every endpoint agrees with the new netlist, and those that read a new source by ABC')

    # Each new cell stands at the middle of its loads, new cells' loads placed first.
    load_pins = defaultdict(list)
    for instance, pin, net in edits:
        load_pins[net].append(instance)
    for name, master, connections in created:
        for pin, net in connections.items():
            if old.pin_direction(master, pin) != 'output':
                load_pins[net].append(name)
    outputs = {name: connections[[p for p in connections if old.pin_direction(master, p) == 'output'][0]]
               for name, master, connections in created}
    placed = {}

    def place(name, depth=0):
        if name in positions:
            return positions[name]
        if name in placed:
            return placed[name]
        if depth > 50 or name not in outputs:
            return None
        points = [place(load, depth + 1) for load in load_pins[outputs[name]]]
        points = [point for point in points if point]
        placed[name] = (sum(x for x, y in points) / len(points), sum(y for x, y in points) / len(points)) \
            if points else None
        return placed[name]

    for name, master, connections in created:
        if place(name) is None:
            raise SystemExit("new cell %s has no placed load (loads %r, output %s)" % (name, load_pins[outputs[name]], outputs[name]))

    with open(arguments.tcl, 'w') as out:
        out.write('# Generated by flow/eco_patch.py from %s and %s; do not edit.\n' % (arguments.old, arguments.new))
        out.write('set eco_patch_added {}\nset eco_patch_nets {}\n')
        for name, master, connections in created:
            out.write('eco_add_cell {%s} {%s} %.3f %.3f\n' % (name, master, placed[name][0], placed[name][1]))
        for name, master, connections in created:
            for pin, net in sorted(connections.items()):
                out.write('eco_connect {%s} {%s} {%s}\n' % (name, pin, net))
        for instance, pin, net in edits:
            out.write('eco_connect {%s} {%s} {%s}\n' % (instance, pin, net))
        for cell in removed:
            out.write('eco_remove_cell {%s}\n' % cell)
    report.close()


if __name__ == '__main__':
    main()
