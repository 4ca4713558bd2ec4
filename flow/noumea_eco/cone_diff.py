#!/usr/bin/env python3
# Functional patch between two synthesized netlists
#
# Compares the frozen and the patched synthesis of the chip pin by pin: every
# input pin of a named instance (flops, macros, pads, kit cells) and every
# output port is given the structure of the gates that drive it, down to
# named instances, ports and constants. A pin whose structure differs, or
# that belongs to a new instance, is a changed sink. Its gates are copied
# from the patched netlist, except where a gate's whole structure already
# exists in the frozen netlist and that gate is still in the routed
# database: the patch then connects to it. The result is a Tcl file that
# flow/noumea_eco/patch.tcl applies to the routed database.
import argparse
import hashlib
import re
import sys

GATE_NAME = re.compile(r'^_\d+_$')
BUFFERS = ('sg13g2_buf_', 'sg13g2_dlygate')
CONSTANT = re.compile(r"^1'[bh]([01])$")


def read_directions(paths):
    """Pin directions of every cell in the given Liberty files."""
    directions = {}
    cell = None
    pin = None
    for path in paths:
        with open(path) as stream:
            for line in stream:
                match = re.match(r'\s*cell\s*\(\s*"?([^")\s]+)"?\s*\)', line)
                if match:
                    cell = match.group(1)
                    directions.setdefault(cell, {})
                    continue
                match = re.match(r'\s*(?:pin|bus)\s*\(\s*"?([^")\s]+)"?\s*\)', line)
                if match:
                    pin = match.group(1)
                    continue
                match = re.match(r'\s*direction\s*:\s*"?(\w+)"?', line)
                if match and cell and pin:
                    directions[cell][pin] = match.group(1)
                    pin = None
    return directions


def direction(directions, cell_type, pin):
    pins = directions[cell_type]
    return pins.get(pin, pins.get(pin.split('[')[0]))


def tokens(text):
    """Verilog tokens: escaped names keep their backslash, whitespace ends them."""
    index = 0
    length = len(text)
    while index < length:
        char = text[index]
        if char.isspace():
            index += 1
        elif text.startswith('(*', index):
            index = text.index('*)', index) + 2
        elif text.startswith('//', index):
            index = text.index('\n', index)
        elif text.startswith('/*', index):
            index = text.index('*/', index) + 2
        elif char == '\\':
            end = index
            while end < length and not text[end].isspace():
                end += 1
            yield text[index:end]
            index = end
        elif char.isalnum() or char in "_$'":
            end = index
            while end < length and (text[end].isalnum() or text[end] in "_$'"):
                end += 1
            yield text[index:end]
            index = end
        else:
            yield char
            index += 1


def net_name(parts):
    """Join a net expression's tokens: a name with an optional bit select."""
    name = parts[0]
    if name.startswith('\\'):
        name = name[1:]
    if len(parts) > 1:
        name += ''.join(parts[1:])
    return name


def read_netlist(path, directions):
    """Cells and ports of a flat Yosys netlist."""
    with open(path) as stream:
        text = stream.read()
    stream = list(tokens(text))
    cells = {}
    inputs = []
    outputs = []
    index = 0
    keywords = {'module', 'endmodule', 'wire', 'input', 'output', 'inout', 'assign', 'reg'}
    while index < len(stream):
        token = stream[index]
        if token in ('input', 'output', 'inout', 'wire', 'reg'):
            end = stream.index(';', index)
            names = [t for t in stream[index + 1:end] if t not in (',', '[', ']', ':') and not t.isdigit()]
            if token == 'input':
                inputs += [net_name([n]) for n in names]
            elif token == 'output':
                outputs += [net_name([n]) for n in names]
            index = end + 1
        elif token in ('module', 'assign'):
            index = stream.index(';', index) + 1
        elif token == 'endmodule':
            index += 1
        elif token not in keywords and index + 2 < len(stream) and stream[index + 2] == '(':
            cell_type = token
            name = net_name([stream[index + 1]])
            index += 3
            pins = {}
            while stream[index] != ')':
                if stream[index] == ',':
                    index += 1
                    continue
                if stream[index] != '.':
                    raise SystemExit('cone_diff: cannot read instance %s in %s' % (name, path))
                pin = stream[index + 1]
                depth = 0
                start = index + 3
                end = start
                while True:
                    if stream[end] == '(':
                        depth += 1
                    elif stream[end] == ')':
                        if depth == 0:
                            break
                        depth -= 1
                    end += 1
                parts = stream[start:end]
                if parts and parts[0] == '{':
                    elements = []
                    current = []
                    for part in parts[1:-1]:
                        if part == ',':
                            elements.append(current)
                            current = []
                        else:
                            current.append(part)
                    elements.append(current)
                    for position, element in enumerate(elements):
                        if "'" in element[0] and not CONSTANT.match(element[0]):
                            raise SystemExit('cone_diff: wide constant on %s/%s in %s' % (name, pin, path))
                        pins['%s[%d]' % (pin, len(elements) - 1 - position)] = net_name(element)
                elif parts:
                    pins[pin] = net_name(parts)
                index = end + 1
            index += 1
            if stream[index] != ';':
                raise SystemExit('cone_diff: no semicolon after instance %s in %s' % (name, path))
            index += 1
            if cell_type not in directions:
                raise SystemExit('cone_diff: no Liberty pin directions for %s (%s)' % (cell_type, name))
            cells[name] = (cell_type, pins)
        else:
            raise SystemExit('cone_diff: unexpected token %r in %s' % (token, path))
    return cells, inputs, outputs


class Netlist:
    """A netlist with drivers and structural signatures of its nets."""

    def __init__(self, path, directions, gate_prefix=''):
        self.cells, self.inputs, self.outputs = read_netlist(path, directions)
        self.directions = directions
        self.gates = set()
        for name in list(self.cells):
            cell_type = self.cells[name][0]
            if GATE_NAME.match(name) and cell_type.startswith('sg13g2_') and \
                    not cell_type.startswith(('sg13g2_df', 'sg13g2_sdf', 'sg13g2_dll', 'sg13g2_dlh', 'sg13g2_IOPad', 'sg13g2_lgcp', 'sg13g2_slgcp')):
                self.cells[gate_prefix + name] = self.cells.pop(name)
                self.gates.add(gate_prefix + name)
        self.index_drivers()

    def index_drivers(self):
        self.driver = {}
        for name, (cell_type, pins) in self.cells.items():
            for pin, net in pins.items():
                if direction(self.directions, cell_type, pin) == 'output':
                    if net in self.driver:
                        raise SystemExit('cone_diff: net %s has two drivers' % net)
                    self.driver[net] = (name, pin)
        self.signatures = {}

    def is_gate(self, name):
        """A gate that ABC made, which the patch may copy."""
        return name in self.gates

    def outputs_of(self, name):
        cell_type, pins = self.cells[name]
        return tuple(sorted((pin, net) for pin, net in pins.items()
                            if direction(self.directions, cell_type, pin) == 'output'))

    def gate_inputs(self, name):
        cell_type, pins = self.cells[name]
        return sorted((pin, net) for pin, net in pins.items() if direction(self.directions, cell_type, pin) == 'input')

    def leaf(self, net):
        """The signature of a net that no copied gate drives, or None."""
        match = CONSTANT.match(net)
        if match:
            return 'const:' + match.group(1)
        driver = self.driver.get(net)
        if driver is None:
            if net.split('[')[0] in self.inputs:
                return 'port:' + net
            return 'undriven:' + net
        name, pin = driver
        cell_type = self.cells[name][0]
        if cell_type == 'sg13g2_tiehi':
            return 'const:1'
        if cell_type == 'sg13g2_tielo':
            return 'const:0'
        if self.is_gate(name):
            return None
        return 'pin:%s/%s' % (name, pin)

    def signature(self, net):
        """Structural signature of a net, computed without recursion."""
        if net in self.signatures:
            return self.signatures[net]
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.signatures:
                stack.pop()
                continue
            leaf = self.leaf(current)
            if leaf is not None:
                self.signatures[current] = leaf
                stack.pop()
                continue
            name, pin = self.driver[current]
            pending = [n for _, n in self.gate_inputs(name) if n not in self.signatures]
            if pending:
                stack.extend(pending)
                continue
            text = '%s/%s(%s)' % (self.cells[name][0], pin, ','.join(
                '%s=%s' % (p, self.signatures[n]) for p, n in self.gate_inputs(name)))
            self.signatures[current] = 'gate:' + hashlib.sha1(text.encode()).hexdigest()
            stack.pop()
        return self.signatures[net]

    def sinks(self):
        """Input pins of named instances, and output ports, with their nets."""
        result = {}
        for name, (cell_type, pins) in self.cells.items():
            if self.is_gate(name) or cell_type in ('sg13g2_tiehi', 'sg13g2_tielo'):
                continue
            for pin, net in pins.items():
                if direction(self.directions, cell_type, pin) == 'input':
                    result[(name, pin)] = net
        for port in self.outputs:
            result[('port', port)] = port
        return result


def tcl_word(text):
    return '{' + text + '}'


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--frozen', required=True, help='frozen synthesized netlist')
    parser.add_argument('--patched', required=True, help='patched synthesized netlist')
    parser.add_argument('--database', required=True, help='instance list of the routed database')
    parser.add_argument('--changed', required=True, help='signals that changed function, from changed_registers.py')
    parser.add_argument('--liberty', nargs='+', required=True)
    parser.add_argument('--output', required=True, help='Tcl patch file')
    parser.add_argument('--prefix', default='eco_drift_')
    args = parser.parse_args()

    directions = read_directions(args.liberty)
    print('cone_diff: reading %s' % args.frozen, flush=True)
    frozen = Netlist(args.frozen, directions)
    print('cone_diff: reading %s' % args.patched, flush=True)
    patched = Netlist(args.patched, directions, gate_prefix='patched')

    # Keep the frozen name of every flop that persists
    # A flop is matched by the net that it drives, since synthesis numbers
    # some registers (recoded state) and names others with a suffix that
    # follows its enable and reset, such as $_DFF_PN0_ for $_DFFE_PN0P_.
    # A flop that matches none is new, and a numbered one is named after its
    # output.
    def outputs_key(netlist, name):
        outputs = netlist.outputs_of(name)
        if not outputs or any(GATE_NAME.match(net) for _, net in outputs):
            return None
        return (netlist.cells[name][0], outputs)

    frozen_by_outputs = {outputs_key(frozen, n): n for n in frozen.cells if not frozen.is_gate(n)}
    frozen_by_outputs.pop(None, None)
    renamed = 0
    moves = []
    for name in [n for n in patched.cells if not patched.is_gate(n) and n not in frozen.cells]:
        key = outputs_key(patched, name)
        target = frozen_by_outputs.get(key) if key else None
        if target is None and GATE_NAME.match(name):
            target = '%sflop_%s' % (args.prefix, re.sub(r'[^A-Za-z0-9]', '_', patched.outputs_of(name)[0][1]))
        if target is not None:
            moves.append((name, target))
    for name, target in moves:
        patched.cells['renamed:' + name] = patched.cells.pop(name)
    for name, target in moves:
        if target in patched.cells:
            raise SystemExit('cone_diff: %s is named twice in the patched netlist' % target)
        patched.cells[target] = patched.cells.pop('renamed:' + name)
        renamed += 1
    patched.index_drivers()
    print('cone_diff: %d instances of the patched netlist take their frozen or output names' % renamed)

    database = {}
    with open(args.database) as stream:
        for line in stream:
            name, master = line.split()
            database[name.replace('\\[', '[').replace('\\]', ']')] = master

    # Name every frozen gate structure that is still in the database
    reusable = {}
    for net, (name, pin) in frozen.driver.items():
        if frozen.is_gate(name) and name in database:
            reusable.setdefault(frozen.signature(net), (name, pin))

    # Read the signals whose function changed
    changed_signals = set()
    with open(args.changed) as stream:
        for line in stream:
            if line.startswith('changed '):
                changed_signals.add(line.split()[1])

    # Compare every sink
    # A flop's data pin changes when its output's function changed. Any
    # other pin changes when its own net is one of the changed signals, or
    # when its structure differs and its gates read a changed or new flop.
    frozen_sinks = frozen.sinks()
    patched_sinks = patched.sinks()
    frozen_named = {n for n in frozen.cells if not frozen.is_gate(n)}
    patched_named = {n for n in patched.cells if not patched.is_gate(n)}
    new_instances = sorted(n for n in patched_named - frozen_named
                           if patched.cells[n][0] not in ('sg13g2_tiehi', 'sg13g2_tielo'))
    removed_instances = sorted(n for n in frozen_named - patched_named
                               if frozen.cells[n][0] not in ('sg13g2_tiehi', 'sg13g2_tielo'))
    if removed_instances:
        print('cone_diff: the patched netlist lacks named instances: %s' % ' '.join(removed_instances[:20]))
        return 1
    def is_flop(netlist, name):
        return netlist.cells[name][0].startswith(('sg13g2_df', 'sg13g2_sdf'))

    def cone_leaves(netlist, net):
        leaves = set()
        pending = [net]
        seen = set()
        while pending:
            current = pending.pop()
            if current in seen:
                continue
            seen.add(current)
            leaf = netlist.leaf(current)
            if leaf is None:
                pending.extend(n for _, n in netlist.gate_inputs(netlist.driver[current][0]))
            else:
                leaves.add(leaf)
        return leaves

    def reads_changed(netlist, net):
        for leaf in cone_leaves(netlist, net):
            if leaf.startswith('pin:'):
                instance = leaf[4:].rsplit('/', 1)[0]
                if instance in new_instances or any(
                        n in changed_signals for _, n in netlist.outputs_of(instance)):
                    return True
        return False

    def reads_new(netlist, net):
        for leaf in cone_leaves(netlist, net):
            if leaf.startswith('pin:') and leaf[4:].rsplit('/', 1)[0] in new_instances:
                return True
        return False

    changed_units = set()
    for name in patched.cells:
        if not patched.is_gate(name) and is_flop(patched, name) and name not in new_instances and \
                any(n in changed_signals for _, n in patched.outputs_of(name)):
            changed_units.add('.'.join(name.split('.')[:2]))

    changed = []
    differing = []
    for sink, net in sorted(patched_sinks.items()):
        instance, pin = sink
        if instance in new_instances:
            changed.append(sink)
            continue
        if sink not in frozen_sinks:
            print('cone_diff: sink %s/%s is new on an existing instance' % sink)
            return 1
        same = patched.signature(net) == frozen.signature(frozen_sinks[sink])
        if instance != 'port' and is_flop(patched, instance):
            outputs = [n for _, n in patched.outputs_of(instance)]
            if not any(n in changed_signals for n in outputs):
                # Synthesis can fold a register of the frozen RTL into a
                # constant (DRIFT_CFG bits 31:28) or recode a state machine of
                # a changed unit, which the RTL comparison cannot see. A flop
                # whose structure differs and which reads a new flop, or which
                # sits in a unit whose existing registers changed, is taken as
                # changed.
                unit = '.'.join(instance.split('.')[:2])
                if same or pin != 'D' or not (reads_new(patched, net) or unit in changed_units):
                    continue
            if pin == 'D':
                changed.append(sink)
            elif pin != 'CLK' and cone_leaves(patched, net) != cone_leaves(frozen, frozen_sinks[sink]):
                changed.append(sink)
        elif net in changed_signals or (not same and reads_changed(patched, net)):
            changed.append(sink)
        elif not same:
            differing.append(sink)
    print('cone_diff: %d more pins differ in structure only, with the same function at RTL and no changed input'
          % len(differing))
    for sink in frozen_sinks:
        if sink not in patched_sinks and sink[0] not in removed_instances:
            print('cone_diff: sink %s/%s lost its connection' % sink)
            return 1

    # Collect the gates to copy, stopping at reusable structures and leaves
    copied = {}
    references = {}

    def reference(net):
        """How the database reaches a patched net: a new net, a reused pin or a leaf."""
        if net in references:
            return references[net]
        signature = patched.signature(net)
        if signature.startswith('const:'):
            result = ('const', signature[6:])
        elif signature.startswith('pin:'):
            instance, pin = signature[4:].rsplit('/', 1)
            result = ('new', net) if instance in new_instances else ('pin', instance, pin)
        elif signature.startswith('port:'):
            result = ('port', signature[5:])
        elif signature.startswith('undriven:'):
            raise SystemExit('cone_diff: patched net %s has no driver' % net)
        elif signature in reusable:
            result = ('pin',) + reusable[signature]
        elif patched.cells[patched.driver[net][0]][0].startswith(BUFFERS):
            result = reference(patched.gate_inputs(patched.driver[net][0])[0][1])
            skipped.add(patched.driver[net][0])
        else:
            result = ('new', net)
            name, pin = patched.driver[net]
            copied[name] = pin
        references[net] = result
        return result

    # Synthesis buffers are not copied: their loads take the buffered net,
    # and the repair rounds buffer it again where a limit needs it.
    skipped = set()
    pending = [patched_sinks[sink] for sink in changed]
    seen = set()
    while pending:
        net = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        result = reference(net)
        source = result[1] if result[0] == 'new' else None
        if source in patched.driver and patched.driver[source][0] in copied:
            pending.extend(n for _, n in patched.gate_inputs(patched.driver[source][0]))

    # Write the patch
    flops = [n for n in new_instances if re.match(r'sg13g2_(s?dfrbp|dfrbp)', patched.cells[n][0])]
    others = [n for n in new_instances if n not in flops]
    if others:
        print('cone_diff: new named instances that are not flops: %s' % ' '.join(others))
        return 1
    names = {}
    for index, gate in enumerate(sorted(copied, key=lambda g: int(g.replace('patched', '').strip('_')))):
        names[gate] = '%s%d' % (args.prefix, index)

    new_nets = {}

    def new_net(net):
        if net not in new_nets:
            new_nets[net] = '%snet_%d' % (args.prefix, len(new_nets))
        return new_nets[net]

    def tcl_reference(net):
        kind = references[net]
        if kind[0] == 'new':
            return '{net %s}' % new_net(kind[1])
        if kind[0] == 'pin':
            return '{pin %s %s}' % (tcl_word(kind[1]), kind[2])
        if kind[0] == 'const':
            return '{const %s}' % kind[1]
        return '{port %s}' % tcl_word(kind[1])

    # Find existing flops on the same clock, the same register's bits first
    clock_groups = {}
    for name in frozen.cells:
        if is_flop(frozen, name) and name in database and 'CLK' in frozen.cells[name][1]:
            clock_groups.setdefault(frozen.signature(frozen.cells[name][1]['CLK']), []).append(name)

    def clock_siblings(flop):
        key = patched.signature(patched.cells[flop][1]['CLK'])
        register = re.sub(r'\[\d+\].*$', '', flop)
        unit = '.'.join(flop.split('.')[:2])
        candidates = clock_groups.get(key, [])
        ranked = sorted(candidates, key=lambda n: (not n.startswith(register + '['), not n.startswith(unit + '.'), n))
        return ranked[:24]

    lines = ['# Generated by flow/noumea_eco/cone_diff.py from %s and %s' % (args.frozen, args.patched)]
    lines.append('set patch_gates {')
    for gate in sorted(copied, key=lambda g: names[g]):
        cell_type, pins = patched.cells[gate]
        connections = []
        for pin, net in sorted(pins.items()):
            if direction(directions, cell_type, pin) == 'output':
                connections.append('%s {net %s}' % (pin, new_net(net)))
            else:
                connections.append('%s %s' % (pin, tcl_reference(net)))
        lines.append('  {%s %s {%s}}' % (names[gate], cell_type, ' '.join(connections)))
    lines.append('}')
    lines.append('set patch_flops {')
    for flop in flops:
        cell_type, pins = patched.cells[flop]
        connections = []
        for pin, net in sorted(pins.items()):
            if direction(directions, cell_type, pin) == 'output':
                connections.append('%s {net %s}' % (pin, new_net(net)))
                references.setdefault(net, ('new', net))
            else:
                reference(net)
                connections.append('%s %s' % (pin, tcl_reference(net)))
        siblings = clock_siblings(flop)
        if not siblings:
            print('cone_diff: no existing flop shares the clock of new flop %s' % flop)
            return 1
        lines.append('  {%s %s {%s} {%s}}' % (tcl_word(flop), cell_type, ' '.join(connections),
                                            ' '.join(tcl_word(n) for n in siblings)))
    lines.append('}')
    lines.append('set patch_sinks {')
    for instance, pin in changed:
        if instance in new_instances:
            continue
        lines.append('  {%s %s %s}' % (tcl_word(instance), pin, tcl_reference(patched_sinks[(instance, pin)])))
    lines.append('}')
    with open(args.output, 'w') as stream:
        stream.write('\n'.join(lines) + '\n')

    existing_sinks = [s for s in changed if s[0] not in new_instances]
    print('cone_diff: %d synthesis buffers left out of the copy' % len(skipped))
    print('cone_diff: %d changed sinks on existing instances, %d new flops, %d gates to copy, %d gate outputs reused'
          % (len(existing_sinks), len(flops), len(copied),
             sum(1 for r in references.values() if r[0] == 'pin' and GATE_NAME.match(r[1]))))
    units = {}
    for instance, pin in existing_sinks:
        units.setdefault(instance.split('.')[1] if instance.count('.') > 1 else instance, []).append(pin)
    for unit in sorted(units):
        print('cone_diff:   %s: %d changed sinks' % (unit, len(units[unit])))
    for instance, pin in existing_sinks:
        print('cone_diff:   changed %s/%s' % (instance, pin))
    return 0


if __name__ == '__main__':
    sys.exit(main())
