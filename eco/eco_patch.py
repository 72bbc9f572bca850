#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# eco_patch.py  Functional patch from a resynthesized netlist
# ----------------------------------------------------------------------------
"""Find the registers whose next state differs between the routed netlist
and the netlist synthesized from the patched RTL, and write the gates that
bring the new logic into the routed database.

Registers, macro outputs and ports are cut points. Every net of both
netlists gets a signature, its values over the same random inputs at the cut
points, and a register input whose signature differs is changed. Its cone is
taken from the new netlist, except where a net of the routed netlist carries
the same signature, which is then reused. Gates of the routed netlist that
are left without a load are removed.
"""

import argparse
import random
import re
import sys
from collections import defaultdict

# ----------------------------------------------------------------------------
# Liberty
# ----------------------------------------------------------------------------


def read_liberty(paths):
    """Cells with their pin directions, output functions and kind."""
    cells = {}
    for path in paths:
        text = open(path).read()
        for match in re.finditer(r'\n\s*cell\s*\(\s*"?([\w$]+)"?\s*\)\s*\{', text):
            name = match.group(1)
            start = match.end()
            depth = 1
            at = start
            while depth:
                brace = re.compile(r'[{}]').search(text, at)
                depth += 1 if brace.group() == '{' else -1
                at = brace.end()
            body = text[start:at]
            cell = {'pins': {}, 'functions': {}, 'sequential': False, 'clocks': set()}
            if re.search(r'\b(ff|latch|ff_bank|statetable)\s*\(', body) or 'clock_gating_integrated_cell' in body:
                cell['sequential'] = True
            for pin in re.finditer(r'\n\s*pin\s*\(\s*"?([\w\[\]]+)"?\s*\)\s*\{', body):
                pin_name = pin.group(1)
                depth = 1
                at = pin.end()
                while depth:
                    brace = re.compile(r'[{}]').search(body, at)
                    depth += 1 if brace.group() == '{' else -1
                    at = brace.end()
                pin_body = body[pin.end():at]
                direction = re.search(r'direction\s*:\s*"?(\w+)', pin_body)
                cell['pins'][pin_name] = direction.group(1) if direction else 'input'
                function = re.search(r'\n\s*function\s*:\s*"([^"]*)"', pin_body)
                if function:
                    cell['functions'][pin_name] = function.group(1)
                if re.search(r'\bclock\s*:\s*"?true', pin_body):
                    cell['clocks'].add(pin_name)
            for bus in re.finditer(r'\n\s*bus\s*\(\s*"?(\w+)"?\s*\)\s*\{', body):
                cell['sequential'] = True
                direction = re.compile(r'direction\s*:\s*"?(\w+)').search(body, bus.end())
                cell['pins'][bus.group(1)] = direction.group(1) if direction else 'input'
            cells[name] = cell
    return cells


def compile_function(expression, mask):
    """A Liberty function as a Python function of a pin dictionary."""
    tokens = re.findall(r"[A-Za-z_][\w\[\]]*|[01]|[!&|^()'*+]", expression)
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
            return '(mask ^ %s)' % primary()
        if token == '(':
            inner = disjunction()
            take()
            value = '(%s)' % inner
        elif token == '1':
            value = 'mask'
        elif token == '0':
            value = '0'
        else:
            value = 'v[%r]' % token
        while peek() == "'":
            take()
            value = '(mask ^ %s)' % value
        return value

    def conjunction():
        value = primary()
        while peek() in ('&', '*') or (peek() is not None and peek() not in ('|', '+', '^', ')')):
            if peek() in ('&', '*'):
                take()
            value = '(%s & %s)' % (value, primary())
        return value

    def exclusive():
        value = conjunction()
        while peek() == '^':
            take()
            value = '(%s ^ %s)' % (value, conjunction())
        return value

    def disjunction():
        value = exclusive()
        while peek() in ('|', '+'):
            take()
            value = '(%s | %s)' % (value, exclusive())
        return value

    body = disjunction()
    return eval('lambda v, mask: ' + body, {})


# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------


def net_name(text):
    text = text.strip()
    if text.startswith('\\'):
        return text[1:].split()[0] if ' ' in text else text[1:]
    return text


def read_netlist(path):
    """Ports, instances (name, cell, pin to net) and assigns of a flat netlist."""
    text = open(path).read()
    text = re.sub(r'/\*.*?\*/', '', text, flags=re.S)
    text = re.sub(r'//[^\n]*', '', text)
    # A netlist cut short would lose its last statements without a word, and
    # the patch would then be computed against a part of the design.
    if not re.match(r'\s*module\b', text) or not re.search(r'\bendmodule\s*$', text):
        sys.exit('eco_patch: %s does not run from module to endmodule: the netlist is cut short' % path)
    ports = {}
    widths = {}
    for match in re.finditer(r'\b(input|output|inout)\s+(?:wire\s+)?(\[\s*(\d+)\s*:\s*(\d+)\s*\]\s*)?([^;]+);', text):
        direction = match.group(1)
        for name in match.group(5).split(','):
            name = net_name(name)
            if match.group(2):
                high, low = int(match.group(3)), int(match.group(4))
                widths[name] = (high, low)
                for bit in range(min(high, low), max(high, low) + 1):
                    ports['%s[%d]' % (name, bit)] = direction
            else:
                ports[name] = direction
    for match in re.finditer(r'\bwire\s+\[\s*(\d+)\s*:\s*(\d+)\s*\]\s*([^;]+);', text):
        for name in match.group(3).split(','):
            widths[net_name(name)] = (int(match.group(1)), int(match.group(2)))

    def expand(expression):
        expression = expression.strip()
        if expression.startswith('{'):
            bits = []
            for part in split_top(expression[1:-1]):
                bits.extend(expand(part))
            return bits
        constant = re.fullmatch(r"(\d+)'([bh])([0-9a-fA-FxzXZ_]+)", expression)
        if constant:
            width = int(constant.group(1))
            digits = constant.group(3).replace('_', '')
            value = int(digits, 2 if constant.group(2) == 'b' else 16)
            return ["1'b%d" % ((value >> bit) & 1) for bit in range(width - 1, -1, -1)]
        select = re.fullmatch(r'(\\\S+|[\w$]+)\s*\[\s*(\d+)\s*\]', expression)
        if select:
            return ['%s[%s]' % (net_name(select.group(1)), select.group(2))]
        ranged = re.fullmatch(r'(\\\S+|[\w$]+)\s*\[\s*(\d+)\s*:\s*(\d+)\s*\]', expression)
        if ranged:
            high, low = int(ranged.group(2)), int(ranged.group(3))
            step = -1 if high >= low else 1
            return ['%s[%d]' % (net_name(ranged.group(1)), bit) for bit in range(high, low + step, step)]
        name = net_name(expression)
        if name in widths:
            high, low = widths[name]
            step = -1 if high >= low else 1
            return ['%s[%d]' % (name, bit) for bit in range(high, low + step, step)]
        return [name]

    instances = {}
    assigns = []
    body = text[text.index(';') + 1:]
    for statement in body.split(';'):
        statement = statement.strip()
        if not statement or statement.startswith(('input', 'output', 'inout', 'wire', 'endmodule', 'module')):
            continue
        if statement.startswith('assign'):
            left, right = statement[len('assign'):].split('=', 1)
            for target, source in zip(expand(left), expand(right)):
                assigns.append((target, source))
            continue
        match = re.match(r'([\w$]+)\s+(\\\S+|[\w$]+)\s*\((.*)\)\s*$', statement, re.S)
        if not match:
            sys.exit('eco_patch: %s: unreadable statement, neither a declaration, an assign nor a cell: %s'
                     % (path, ' '.join(statement.split())[:120]))
        cell, name, connections = match.group(1), net_name(match.group(2)), match.group(3)
        pins = {}
        for pin in re.finditer(r'\.(\w+)\s*\(', connections):
            depth = 1
            at = pin.end()
            while depth:
                if connections[at] == '(':
                    depth += 1
                elif connections[at] == ')':
                    depth -= 1
                at += 1
            expression = connections[pin.end():at - 1].strip()
            if expression:
                pins[pin.group(1)] = expand(expression)
        instances[name] = (cell, pins)
    return ports, instances, assigns


def split_top(text):
    parts = []
    depth = 0
    current = ''
    for character in text:
        if character == ',' and depth == 0:
            parts.append(current)
            current = ''
            continue
        depth += character in '{(' and 1 or 0
        depth -= character in '})' and 1 or 0
        current += character
    if current.strip():
        parts.append(current)
    return parts


# ----------------------------------------------------------------------------
# Signatures
# ----------------------------------------------------------------------------


class Design:
    """A netlist with its drivers, loads and net signatures."""

    def __init__(self, path, cells, patterns, mask, skip_pins):
        self.ports, self.instances, assigns = read_netlist(path)
        self.cells = cells
        self.mask = mask
        self.patterns = patterns
        self.skip_pins = skip_pins
        self.alias = {}
        for target, source in assigns:
            self.alias[target] = source
        self.driver = {}
        self.loads = defaultdict(list)
        for name, (cell, pins) in self.instances.items():
            library = cells.get(cell)
            if library is None:
                continue
            for pin, nets in pins.items():
                direction = library['pins'].get(pin, 'input')
                bits = nets if len(nets) > 1 else nets
                for index, net in enumerate(bits):
                    pin_name = pin if len(bits) == 1 else '%s[%d]' % (pin, len(bits) - 1 - index)
                    net = self.resolve(net)
                    if direction == 'output':
                        self.driver[net] = (name, pin_name)
                    else:
                        self.loads[net].append((name, pin_name))
        self.values = {}

    def resolve(self, net):
        seen = 0
        while net in self.alias and seen < 100:
            net = self.alias[net]
            seen += 1
        return net

    def is_cut(self, instance):
        cell = self.cells.get(self.instances[instance][0])
        return cell is None or cell['sequential']

    def signature(self, net):
        net = self.resolve(net)
        if net in self.values:
            return self.values[net]
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            if current in ("1'b0", "1'b1"):
                self.values[current] = self.mask if current == "1'b1" else 0
                stack.pop()
                continue
            if current in self.ports and self.ports[current] == 'input':
                self.values[current] = self.patterns('port:' + current)
                stack.pop()
                continue
            if current not in self.driver:
                self.values[current] = 0
                stack.pop()
                continue
            instance, pin = self.driver[current]
            cell_name, pins = self.instances[instance]
            cell = self.cells[cell_name]
            if cell['sequential'] or pin not in cell['functions']:
                self.values[current] = self.patterns('cut:%s/%s' % (instance, pin))
                stack.pop()
                continue
            inputs = {}
            pending = []
            for input_pin, nets in pins.items():
                if cell['pins'].get(input_pin) == 'output':
                    continue
                source = self.resolve(nets[0])
                if source in self.values:
                    inputs[input_pin] = self.values[source]
                else:
                    pending.append(source)
            if pending:
                stack.extend(pending)
                continue
            function = compile_cached(cell['functions'][pin], self.mask)
            self.values[current] = function(inputs, self.mask)
            stack.pop()
        return self.values[net]

    def compare_points(self):
        """Input pins of cut instances, by instance and pin, with their nets."""
        points = {}
        for name, (cell_name, pins) in self.instances.items():
            cell = self.cells.get(cell_name)
            if cell is None or not cell['sequential']:
                continue
            for pin, nets in pins.items():
                if cell['pins'].get(pin) == 'output' or pin in cell['clocks'] or pin in self.skip_pins:
                    continue
                for index, net in enumerate(nets):
                    pin_name = pin if len(nets) == 1 else '%s[%d]' % (pin, len(nets) - 1 - index)
                    points[(name, pin_name)] = self.resolve(net)
        return points


FUNCTIONS = {}


def compile_cached(expression, mask):
    if expression not in FUNCTIONS:
        FUNCTIONS[expression] = compile_function(expression, mask)
    return FUNCTIONS[expression]


# ----------------------------------------------------------------------------
# Patch
# ----------------------------------------------------------------------------


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--routed', required=True, help='netlist of the routed database')
    parser.add_argument('--patched', required=True, help='netlist synthesized from the patched RTL')
    parser.add_argument('--liberty', nargs='+', required=True)
    parser.add_argument('--chains', required=True, help='scan chain list of the routed database')
    parser.add_argument('--out', required=True, help='patch file')
    parser.add_argument('--chains-out', required=True)
    parser.add_argument('--patterns', type=int, default=3072)
    parser.add_argument('--prefix', default='eco1_')
    parser.add_argument('--inserted-ports', nargs='*', default=[],
                        help='output ports that scan insertion rewired, by prefix')
    arguments = parser.parse_args()

    cells = read_liberty(arguments.liberty)
    width = arguments.patterns
    mask = (1 << width) - 1
    cache = {}

    # Three thirds of the patterns at densities of 1/2, 1/8 and 7/8, so that
    # rarely active logic is still told apart.
    def patterns(key):
        if key not in cache:
            generator = random.Random(key)
            third = width // 3
            value = generator.getrandbits(third)
            sparse = generator.getrandbits(third) & generator.getrandbits(third) & generator.getrandbits(third)
            dense = generator.getrandbits(width - 2 * third) | generator.getrandbits(width - 2 * third) \
                | generator.getrandbits(width - 2 * third)
            cache[key] = value | (sparse << third) | (dense << (2 * third))
        return cache[key]

    scan_pins = {'SCD', 'SCE'}
    routed = Design(arguments.routed, cells, patterns, mask, scan_pins)
    patched = Design(arguments.patched, cells, patterns, mask, scan_pins)

    # Cut points of both sides
    routed_points = routed.compare_points()
    patched_points = patched.compare_points()
    routed_cuts = {name for name in cells_with_outputs(routed) if routed.is_cut(name)}
    patched_cuts = {name for name in cells_with_outputs(patched) if patched.is_cut(name)}
    removed = sorted(routed_cuts - patched_cuts)
    added = sorted(patched_cuts - routed_cuts)
    removed = [name for name in removed if registers_only(routed, name)]
    added = [name for name in added if registers_only(patched, name)]

    changed = []
    for (instance, pin), net in sorted(patched_points.items()):
        if instance in added:
            changed.append((instance, pin, net))
            continue
        if (instance, pin) not in routed_points:
            sys.exit('eco_patch: %s/%s has no counterpart in the routed netlist' % (instance, pin))
        if patched.signature(net) != routed.signature(routed_points[(instance, pin)]):
            changed.append((instance, pin, net))

    # Output ports
    for port, direction in sorted(patched.ports.items()):
        if direction != 'output' or port.startswith(tuple(arguments.inserted_ports)):
            continue
        if patched.signature(port) != routed.signature(port):
            sys.exit('eco_patch: output port %s changes, which this script does not patch' % port)

    # Nets of the routed netlist by signature, for reuse. Constant signatures
    # are never reused, because any rarely active net would match them.
    by_signature = defaultdict(list)
    for net in list(routed.driver) + [port for port, direction in routed.ports.items() if direction == 'input']:
        value = routed.signature(net)
        if value not in (0, mask):
            by_signature[value].append(net)
    for value in by_signature:
        by_signature[value].sort(key=lambda net: (net in routed.ports, len(net), net))

    # Pairs of removed and added registers in one module, which take each
    # other's place
    replaced = {}
    for name in added:
        scope = name.rsplit('.', 1)[0] if '.' in name else ''
        partners = [old for old in removed if (old.rsplit('.', 1)[0] if '.' in old else '') == scope
                    and old not in replaced.values()]
        if len(partners) != 1:
            sys.exit('eco_patch: register %s of the patched netlist is not in the routed netlist, and its module %s '
                     'removes %d registers, where it must take the place of exactly one'
                     % (name, scope or '(top)', len(partners)))
        replaced[name] = partners[0]

    # Cones
    new_cells = {}
    new_nets = {}
    lines = []

    # A replaced register's own nets come first among equal candidates
    preferred = set()
    for old in replaced.values():
        for pin, nets in routed.instances[old][1].items():
            preferred.add(routed.resolve(nets[0]))

    def best(value):
        candidates = by_signature.get(value, [])
        for candidate in candidates:
            if candidate in preferred:
                return candidate
        return candidates[0] if candidates else None

    def routed_net(net):
        """The routed net that carries the patched net's function."""
        net = patched.resolve(net)
        if net in ("1'b0", "1'b1"):
            return None
        if net in patched.driver:
            instance, pin = patched.driver[net]
            if instance in replaced:
                old = replaced[instance]
                return net if pin == 'Q' else None
            if patched.is_cut(instance):
                if instance not in routed.instances:
                    return None
                nets = routed.instances[instance][1].get(pin)
                return routed.resolve(nets[0]) if nets else None
        if net in patched.ports and patched.ports[net] == 'input':
            candidate = best(patched.signature(net))
            return candidate if candidate else net
        return best(patched.signature(net))

    def build(net):
        """A routed net name for the patched net, adding gates where needed."""
        net = patched.resolve(net)
        if net in new_nets:
            return new_nets[net]
        if net in ("1'b0", "1'b1"):
            sys.exit('eco_patch: a constant in a changed cone is not handled')
        reuse = routed_net(net)
        if reuse is not None:
            new_nets[net] = reuse
            return reuse
        instance, pin = patched.driver[net]
        if patched.is_cut(instance):
            sys.exit('eco_patch: register %s is neither in the routed netlist nor replaced' % instance)
        name = arguments.prefix + 'net%d' % len(new_nets)
        new_nets[net] = name
        cell_name, pins = patched.instances[instance]
        connections = []
        for input_pin, nets in sorted(pins.items()):
            if cells[cell_name]['pins'].get(input_pin) == 'output':
                if patched.resolve(nets[0]) == net:
                    connections.append((input_pin, name))
                continue
            connections.append((input_pin, build(nets[0])))
        cell_label = arguments.prefix + 'cell%d' % len(new_cells)
        new_cells[cell_label] = (cell_name, connections)
        return name

    reconnect = []
    for instance, pin, net in changed:
        target = build(net)
        reconnect.append((replaced.get(instance, instance), instance, pin, target))

    # Gates left without a load
    detached = defaultdict(int)
    for old, instance, pin, target in reconnect:
        if old in routed.instances and old not in removed:
            routed_net_name = routed.resolve(routed.instances[old][1][pin][0]) if pin in routed.instances[old][1] else None
            if routed_net_name:
                detached[routed_net_name] += 1
    reused = set(new_nets.values())
    dead = set(removed)
    work = list(detached) + [routed.resolve(nets[0]) for old in removed
                             for pin, nets in routed.instances[old][1].items()
                             if cells[routed.instances[old][0]]['pins'].get(pin) != 'output']
    lost = defaultdict(int, detached)
    for old in removed:
        for pin, nets in routed.instances[old][1].items():
            if cells[routed.instances[old][0]]['pins'].get(pin) != 'output':
                lost[routed.resolve(nets[0])] += 1
    while work:
        net = work.pop()
        if net in reused or net not in routed.driver:
            continue
        instance, pin = routed.driver[net]
        if instance in dead or routed.is_cut(instance):
            continue
        cell_name, pins = routed.instances[instance]
        outputs = [routed.resolve(nets[0]) for output_pin, nets in pins.items()
                   if cells[cell_name]['pins'].get(output_pin) == 'output']
        if any(len(routed.loads[output]) - lost[output] > 0 or output in routed.ports or output in reused
               for output in outputs):
            continue
        dead.add(instance)
        for input_pin, nets in pins.items():
            if cells[cell_name]['pins'].get(input_pin) != 'output':
                source = routed.resolve(nets[0])
                lost[source] += 1
                work.append(source)

    # Patch file
    with open(arguments.out, 'w') as output:
        output.write('# generated by eco/eco_patch.py from %s and %s\n' % (arguments.patched, arguments.routed))
        for name in removed:
            partner = [new for new, old in replaced.items() if old == name]
            old_net = routed.resolve(routed.instances[name][1]['Q'][0])
            new_net = patched.resolve(patched.instances[partner[0]][1]['Q'][0])
            output.write('replace\t%s\t%s\t%s\t%s\t%s\n'
                         % (name, partner[0], scan_twin(patched.instances[partner[0]][0]), old_net, new_net))
        for name, (cell_name, connections) in sorted(new_cells.items(), key=lambda item: int(item[0][len(arguments.prefix) + 4:])):
            output.write('add\t%s\t%s\t%s\n' % (name, cell_name, ' '.join('%s=%s' % pair for pair in connections)))
        for old, instance, pin, target in reconnect:
            output.write('connect\t%s\t%s\t%s\n' % (instance if instance in replaced else old, pin, target))
        for name in sorted(dead - set(removed)):
            output.write('remove\t%s\t%s\n' % (name, routed.instances[name][0]))

    # Scan chains with the replaced registers renamed
    with open(arguments.chains) as source, open(arguments.chains_out, 'w') as target:
        renames = {escape_chain(old): escape_chain(new) for new, old in replaced.items()}
        for line in source:
            fields = line.rstrip('\n').split('\t')
            if len(fields) == 4 and fields[3] in renames:
                fields[3] = renames[fields[3]]
            target.write('\t'.join(fields) + '\n')

    registers = sorted({instance for instance, pin, net in changed})
    print('eco_patch: %d register inputs changed on %d registers' % (len(changed), len(registers)))
    for instance in registers:
        print('  changed  %s' % instance)
    for new, old in sorted(replaced.items()):
        print('  replaced %s by %s' % (old, new))
    print('eco_patch: %d gates added, %d gates removed, %d nets reused'
          % (len(new_cells), len(dead - set(removed)), len([n for n in new_nets.values()
                                                             if not n.startswith(arguments.prefix)])))


def cells_with_outputs(design):
    return {name for name, (cell, pins) in design.instances.items()
            if cell in design.cells and any(design.cells[cell]['pins'].get(pin) == 'output' for pin in pins)}


def registers_only(design, name):
    cell = design.cells[design.instances[name][0]]
    return 'CLK' in cell['pins'] and 'GCLK' not in cell['pins']


def scan_twin(cell_name):
    match = re.fullmatch(r'(sky130_fd_sc_hd__)(df\w+?)_(\d+)', cell_name)
    return '%ss%s_%s' % (match.group(1), match.group(2), match.group(3)) if match else cell_name


def escape_chain(name):
    return name.replace('[', '\\[').replace(']', '\\]')


if __name__ == '__main__':
    main()
