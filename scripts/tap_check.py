#!/usr/bin/env python3
"""Taps of the metal patch against their intended functions.

tap_check.py --netlist NETLIST --liberty LIB [--patch TCL] [--rtl DIR] [--max-support N] [--tap NAME=NET ..]

A register is named by the flop that holds it, with the synthesis suffix dropped, because the routed netlist's net
names do not follow the registers (the net u_reg_file.u_request_sync.q is the register's inverse, three inverters
after the flop). A support larger than --max-support inputs is not enumerated and fails the tap.
"""
import argparse
import collections
import os
import re
import sys

PREFIX = 'metal taps:'
CHUNK = 20  # assignments of this many support inputs are evaluated at once, as the bits of one integer


def say(message):
    print(f'{PREFIX} {message}', flush=True)


def fail(message):
    say(f'FAIL  {message}')
    sys.exit(1)


# ---------------------------------------------------------------------------------------------------------------
# Liberty: pin directions and functions, and which cells hold state

def liberty_cells(path):
    """{cell: {'pins': {pin: {'direction', 'function', 'three_state'}}, 'state': [names of ff/latch variables]}}"""
    cells = {}
    cell = pin = None
    cell_depth = pin_depth = 0
    depth = 0
    group = re.compile(r'(\w+)\s*\(\s*([^)]*?)\s*\)\s*\{')
    attribute = re.compile(r'(\w+)\s*:\s*"?([^";]*?)"?\s*;')
    with open(path) as lib:
        for line in lib:
            text = line.strip()
            opened = group.match(text)
            if opened:
                kind, argument = opened.group(1), opened.group(2)
                if kind == 'cell' and cell is None:
                    cell = {'pins': {}, 'state': []}
                    cells[argument.strip('"')] = cell
                    cell_depth = depth
                elif cell is not None and kind == 'pin' and pin is None and depth == cell_depth + 1:
                    pin = {}
                    cell['pins'][argument.strip('"')] = pin
                    pin_depth = depth
                elif cell is not None and kind in ('ff', 'latch', 'ff_bank', 'latch_bank', 'statetable') \
                        and depth == cell_depth + 1:
                    cell['state'] += [name.strip().strip('"') for name in argument.split(',')]
            elif pin is not None and depth == pin_depth + 1:
                found = attribute.match(text)
                if found and found.group(1) in ('direction', 'function', 'three_state'):
                    pin[found.group(1)] = found.group(2)
            depth += text.count('{') - text.count('}')
            if pin is not None and depth <= pin_depth:
                pin = None
            if cell is not None and depth <= cell_depth:
                cell = None
    return cells


def compile_function(text, inputs):
    """A Liberty boolean function as a Python function of its input pins' truth tables and the all-ones mask."""
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[01]|[!'&*|+^()]", text)
    if ''.join(tokens) != re.sub(r'\s+', '', text):
        raise ValueError(f'cannot read function "{text}"')
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def parse_or():
        left = parse_and()
        while peek() in ('|', '+'):
            take()
            left = f'({left} | {parse_and()})'
        return left

    def parse_and():
        left = parse_xor()
        while peek() is not None and (peek() in ('&', '*') or peek() == '(' or peek() == '!'
                                      or re.match(r'[A-Za-z_01]', peek())):
            if peek() in ('&', '*'):
                take()
            left = f'({left} & {parse_xor()})'
        return left

    def parse_xor():
        left = parse_unary()
        while peek() == '^':
            take()
            left = f'({left} ^ {parse_unary()})'
        return left

    def parse_unary():
        if peek() == '!':
            take()
            return f'(mask ^ {parse_unary()})'
        token = take()
        if token == '(':
            value = parse_or()
            if take() != ')':
                raise ValueError(f'unbalanced function "{text}"')
        elif token == '0':
            value = '0'
        elif token == '1':
            value = 'mask'
        elif token in inputs:
            value = f'p_{token}'
        else:
            raise ValueError(f'function "{text}" names {token}, which is no input')
        while peek() == "'":
            take()
            value = f'(mask ^ {value})'
        return value

    body = parse_or()
    if position != len(tokens):
        raise ValueError(f'cannot read function "{text}"')
    arguments = ', '.join(f'p_{name}' for name in inputs)
    return eval(f'lambda {arguments}{", " if inputs else ""}mask: {body}')


# ---------------------------------------------------------------------------------------------------------------
# netlist: one flat module as written by the layout flow

def plain(name):
    """A Verilog or Tcl net name without escapes: \\u_solver.record[45] and u_solver.record\\[45\\] both become
    u_solver.record[45]."""
    name = name.strip()
    if name.startswith('\\'):
        name = name[1:]
    return re.sub(r'\\(.)', r'\1', name)


def read_netlist(path):
    with open(path) as netlist:
        text = netlist.read()
    if len(re.findall(r'^\s*module\s', text, re.M)) != 1:
        fail(f'{path} is not one flat module')
    inputs = set()
    for direction, width, names in re.findall(r'^\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?([^;]+);', text, re.M):
        for name in names.split(','):
            name = plain(name)
            if direction != 'input':
                continue
            if width:
                high, low = (int(value) for value in re.findall(r'\d+', width))
                inputs.update(f'{name}[{index}]' for index in range(min(high, low), max(high, low) + 1))
            else:
                inputs.add(name)
    instances = {}
    statement = re.compile(r'^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\)\s*;', re.M | re.S)
    connection = re.compile(r'\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]*)\s*\)')
    for cell, name, body in statement.findall(text):
        if cell in ('module', 'input', 'output', 'inout', 'wire', 'assign'):
            continue
        instances[plain(name)] = (cell, {pin: plain(net) for pin, net in connection.findall(body) if net.strip()})
    if re.search(r'^\s*assign\s', text, re.M):
        fail(f'{path} has assign statements, which this check does not follow')
    return inputs, instances


def register_name(instance):
    return re.sub(r'\$_[A-Z0-9]+_\w*$', '', instance)


class Design:
    def __init__(self, netlist, liberty):
        self.inputs, self.instances = read_netlist(netlist)
        self.cells = liberty_cells(liberty)
        self.driver = {}
        self.loads = collections.defaultdict(list)
        self.macro_pins = collections.defaultdict(list)
        self.registers = {}
        for name, (cell, pins) in self.instances.items():
            library = self.cells.get(cell)
            if library is None:
                for pin, net in pins.items():
                    self.macro_pins[net].append((name, pin))
                continue
            for pin, net in pins.items():
                direction = library['pins'].get(pin, {}).get('direction')
                if direction == 'output':
                    if net in self.driver:
                        fail(f'net {net} has two drivers, {self.driver[net][0]} and {name}')
                    self.driver[net] = (name, pin)
                elif direction == 'input':
                    self.loads[net].append((name, pin))
            if library['state']:
                register = register_name(name)
                if register in self.registers:
                    fail(f'flops {self.registers[register]} and {name} both hold register {register}')
                self.registers[register] = name
        self.compiled = {}

    def function(self, cell, pin):
        key = (cell, pin)
        if key not in self.compiled:
            library = self.cells[cell]
            inputs = sorted(name for name, data in library['pins'].items() if data.get('direction') == 'input')
            text = library['pins'][pin]['function']
            used = [name for name in inputs if re.search(rf'(?<![\w]){re.escape(name)}(?![\w])', text)]
            self.compiled[key] = (used, compile_function(text, used))
        return self.compiled[key]

    def cone(self, net):
        """The combinational cone of a net: gates in evaluation order and the leaves that it stops at.

        gates: [(output net, cell, instance, input nets, function)]; leaves: {net: (kind, variable, invert)} with
        kind 'register', 'port', 'macro' or 'constant'."""
        gates = []
        leaves = {}
        done = set()
        active = set()

        def visit(net, path):
            if net in done:
                return
            if net in active:
                fail(f'combinational loop through {net}')
            driver = self.driver.get(net)
            if driver is None:
                if net in self.inputs:
                    leaves[net] = ('port', net, False)
                elif self.macro_pins.get(net):
                    instance, pin = self.macro_pins[net][0]
                    leaves[net] = ('macro', f'{instance}/{pin}', False)
                else:
                    fail(f'net {net} has no driver (reached from {path})')
                done.add(net)
                return
            instance, pin = driver
            cell, pins = self.instances[instance]
            library = self.cells[cell]
            data = library['pins'][pin]
            function = data.get('function')
            if library['state']:
                if function not in library['state'][:2]:
                    fail(f'{instance}/{pin} ({cell}) is a state output with function "{function}", not a register')
                invert = function == library['state'][1] if len(library['state']) > 1 else False
                leaves[net] = ('register', register_name(instance), invert)
                done.add(net)
                return
            if 'three_state' in data:
                fail(f'{instance}/{pin} ({cell}) drives {net} in three states, which this check does not evaluate')
            if function is None:
                fail(f'{instance}/{pin} ({cell}) has no function in the Liberty file')
            if function.strip() in ('0', '1'):
                leaves[net] = ('constant', function.strip(), False)
                done.add(net)
                return
            used, compiled = self.function(cell, pin)
            active.add(net)
            for name in used:
                if name not in pins:
                    fail(f'{instance} ({cell}) has pin {name} unconnected')
                visit(pins[name], f'{instance}/{name}')
            active.discard(net)
            gates.append((net, cell, instance, [pins[name] for name in used], compiled))
            done.add(net)

        visit(net, 'the tap')
        return gates, leaves


# ---------------------------------------------------------------------------------------------------------------
# truth tables

class Signal:
    """A truth table over the assignments being evaluated; ~ & | ^ as in Verilog."""

    def __init__(self, bits, mask):
        self.bits = bits
        self.mask = mask

    def __invert__(self):
        return Signal(self.bits ^ self.mask, self.mask)

    def __and__(self, other):
        return Signal(self.bits & other.bits, self.mask)

    def __or__(self, other):
        return Signal(self.bits | other.bits, self.mask)

    def __xor__(self, other):
        return Signal(self.bits ^ other.bits, self.mask)


class Names:
    """What an intended function is written over: registers, ports and vectors of them, by their RTL names."""

    def __init__(self, values, mask):
        self.values = values
        self.mask = mask
        self.named = []

    def _take(self, kind, name):
        key = (kind, name)
        if key not in self.named:
            self.named.append(key)
        return Signal(self.values.get(key, 0), self.mask)

    def reg(self, name):
        return self._take('register', name)

    def port(self, name):
        return self._take('port', name)

    def const(self, value):
        return Signal(self.mask if value else 0, self.mask)

    def vector(self, name, high, low=0):
        """bits high..low of a register vector, least significant first"""
        return [self.reg(f'{name}[{index}]') for index in range(low, high + 1)]

    def equals(self, bits, value):
        result = self.const(1)
        for index, bit in enumerate(bits):
            result = result & (bit if (value >> index) & 1 else ~bit)
        return result

    def minus(self, bits, value):
        """bits - value, modulo 2^len(bits)"""
        result = []
        borrow = self.const(0)
        for index, bit in enumerate(bits):
            subtrahend = self.const((value >> index) & 1)
            result.append(bit ^ subtrahend ^ borrow)
            borrow = (~bit & (subtrahend | borrow)) | (subtrahend & borrow)
        return result

    def any(self, signals):
        result = self.const(0)
        for signal in signals:
            result = result | signal
        return result


# ---------------------------------------------------------------------------------------------------------------
# intended functions, from the patched RTL (eco/metal/rtl.patch on rtl/) and the Interface's STATUS.SLIP_SEEN

def rtl_constants(rtl):
    """register addresses from the package and the responder's state encoding from reg_file.sv"""
    with open(os.path.join(rtl, 'abiu_pca_pkg.sv')) as package:
        addresses = {name: int(value.replace('_', ''), 16) for name, value in
                     re.findall(r"localparam\s+logic\s+\[15:0\]\s+ADDR_(\w+)\s*=\s*16'h([0-9A-Fa-f_]+)\s*;",
                                package.read())}
    with open(os.path.join(rtl, 'reg_file.sv')) as source:
        found = re.search(r'typedef\s+enum\s+logic\s+\[1:0\]\s*\{([^}]*)\}\s*state_t\s*;', source.read())
    if not found or 'STATUS' not in addresses or 'CONTROL' not in addresses:
        fail(f'cannot read the register map and the responder states from {rtl}')
    states = {name.strip(): index for index, name in enumerate(found.group(1).split(',')) if name.strip()}
    return addresses, states


def intended_functions(addresses, states):
    # reg_file: the access copies, the responder state and the synchronized request level
    def access_addr(s, high, low=0):
        return s.vector('u_reg_file.access_addr', high, low)

    def state_is(s, name):
        return s.equals(s.vector('u_reg_file.state', 1), states[name])

    def perform(s):
        # perform = state == IDLE && request_seen; request_seen is the q of u_request_sync
        return state_is(s, 'IDLE') & s.reg('u_reg_file.u_request_sync.q')

    def run_start(s):
        # register_write = perform && access_write && is_register
        # control_write = register_write && access_addr[3:0] == ADDR_CONTROL[3:0]; control_value = access_wdata[1:0]
        # wrap_solver: run_start = control_write && control_value[0] && !control_value[1] && !running && !clearing
        register_write = perform(s) & s.reg('u_reg_file.access_write') & s.reg('u_reg_file.is_register')
        control_write = register_write & s.equals(access_addr(s, 3), addresses['CONTROL'] & 15)
        wdata = s.vector('u_reg_file.access_wdata', 1)
        return control_write & wdata[0] & ~wdata[1] & ~s.reg('u_solver.running') & ~s.reg('u_solver.clearing')

    def register_read_n(s):
        # rdata_hold <= access_write ? 0 : state == DATA ? memory_value : register_value, and register_value is
        # stat_data in the statistics window (is_stat) and the register case only with is_register; inverted
        return ~(~s.reg('u_reg_file.access_write') & ~state_is(s, 'DATA') & ~s.reg('u_reg_file.is_stat')
                 & s.reg('u_reg_file.is_register'))

    def core_reset_n(s):
        # abiu_pca: rst_core from u_core_reset_sync; reset_sync: rst_n_out = test_mode ? rst_n_in : second
        test_mode = s.port('test_mode')
        return (test_mode & s.port('rst_core_n')) | (~test_mode & s.reg('u_core_reset_sync.second'))

    def statistics_bit(s, channel, field, bit):
        # statistics: fields[c][0..7] = count, sum[31:0], {{16{sum[47]}}, sum[47:32]}, sum_squares[31:0],
        # sum_squares[63:32], worst, slips, first_visits
        base = f'u_stats.g_channel[{channel}].'
        if field == 0:
            return s.reg(f'{base}count[{bit}]')
        if field == 1:
            return s.reg(f'{base}sum[{bit}]')
        if field == 2:
            return s.reg(f'{base}sum[{32 + bit if bit < 16 else 47}]')
        if field == 3:
            return s.reg(f'{base}sum_squares[{bit}]')
        if field == 4:
            return s.reg(f'{base}sum_squares[{32 + bit}]')
        return s.reg(f'{base}{("worst", "slips", "first_visits")[field - 5]}[{bit}]')

    def register_bit4(s):
        # the term of read data bit 4 that carries the statistics read of channels 2 and 3, low when such a read
        # returns 1: register_value = stat_data while is_stat; stat_select = {stat_channel[1:0], access_addr[2:0]}
        # with stat_channel = access_addr[5:3] - 2, and stat_data = fields[stat_select[4:3]][stat_select[2:0]];
        # channels 2 and 3 are stat_select[4] = 1
        channel = s.minus(access_addr(s, 5, 3), 2)[:2]
        field = access_addr(s, 2)
        stat_data = s.any(s.equals(channel, c) & s.equals(field, f) & statistics_bit(s, c, f, 4)
                          for c in (2, 3) for f in range(8))
        read = ~s.reg('u_reg_file.access_write') & ~state_is(s, 'DATA') & s.reg('u_reg_file.is_stat')
        return ~(read & stat_data)

    def address_bit(index, inverted):
        def function(s):
            bit = s.reg(f'u_reg_file.access_addr[{index}]')
            return ~bit if inverted else bit
        return function

    return {
        # slip_seen_set = record_slip_n ? 0 : record_valid: the solver's record strobe
        'record_valid': ('u_solver.record_valid', lambda s: s.reg('u_solver.record_valid')),
        # and its slip flag, record[45], inverted
        'record_slip_n': ('!u_solver.record[45]', lambda s: ~s.reg('u_solver.record[45]')),
        # cleared in a cycle of a run start (performed, as the solver decodes it)
        'run_start': ('run_start', run_start),
        # or of CLEAR running (STATUS bit 2), inverted
        'clearing_n': ('!u_solver.clearing', lambda s: ~s.reg('u_solver.clearing')),
        # or of core reset: the synchronized core reset, low in reset
        'core_reset_n': ('rst_core (test_mode ? rst_core_n : second)', core_reset_n),
        # read of STATUS bit 4: a register read outside the statistics window and the data state, inverted
        'register_read_n': ('!(register read, not is_stat, not DATA)', register_read_n),
        # at the STATUS address, decoded from copies of the address bits
        'address_bit0_n': ('!access_addr[0]', address_bit(0, True)),
        'address_bit1': ('access_addr[1]', address_bit(1, False)),
        'address_bit2': ('access_addr[2]', address_bit(2, False)),
        'address_bit3': ('access_addr[3]', address_bit(3, False)),
        # into one term of read data bit 4
        'register_bit4': ('!(statistics read of channels 2, 3, bit 4)', register_bit4),
    }


# read data bit 4: 0 on the tap sets the read data register's D to 1
FORCED = {'register_bit4': (0, 'u_reg_file.rdata_hold[4]', 'D', 1)}


# ---------------------------------------------------------------------------------------------------------------

def patch_taps(path):
    taps = {}
    setting = re.compile(r'^\s*set\s+(\w+)\s+\[existing_net\s+(\{[^}]*\}|[^\]\s]+)\s*\]', re.M)
    with open(path) as patch:
        for name, net in setting.findall(patch.read()):
            taps[name] = plain(net.strip('{}'))
    return taps


def pattern(index, size):
    """truth table of assignment bit index over 2^size assignments"""
    width = 1 << index
    block = ((1 << width) - 1) << width
    length = 2 * width
    total = 1 << size
    while length < total:
        block |= block << length
        length *= 2
    return block


def check_tap(design, tap, net, label, intended, limit):
    if net not in design.driver and net not in design.inputs and net not in design.macro_pins:
        say(f'FAIL  {tap:<16} {net:<20} no such net in the netlist')
        return False, 0
    gates, leaves = design.cone(net)
    support = sorted({(kind, variable) for kind, variable, _ in leaves.values() if kind != 'constant'})
    probe = Names({}, 1)
    intended(probe)
    for kind, name in probe.named:
        if kind == 'register' and name not in design.registers:
            say(f'FAIL  {tap:<16} {net:<20} the intended function names register {name}, which no flop holds')
            return False, len(support)
        if kind == 'port' and name not in design.inputs:
            say(f'FAIL  {tap:<16} {net:<20} the intended function names port {name}, which is no input')
            return False, len(support)
    extra = [key for key in probe.named if key not in support]
    variables = support + extra
    size = len(variables)
    if len(support) > limit or size > limit:
        say(f'FAIL  {tap:<16} {net:<20} support of {len(support)} inputs ({size} with the intended function\'s) '
            f'exceeds {limit}; not enumerated, not checked')
        return False, len(support)
    low = min(size, CHUNK)
    mask = (1 << (1 << low)) - 1
    patterns = [pattern(index, low) for index in range(low)]
    differ = 0
    first = None
    for outer in range(1 << (size - low)):
        values = {}
        for index, key in enumerate(variables):
            if index < low:
                values[key] = patterns[index]
            else:
                values[key] = mask if (outer >> (index - low)) & 1 else 0
        nets = {}
        for leaf, (kind, variable, invert) in leaves.items():
            if kind == 'constant':
                nets[leaf] = mask if variable == '1' else 0
            else:
                nets[leaf] = values[(kind, variable)] ^ (mask if invert else 0)
        for output, _, _, inputs, function in gates:
            nets[output] = function(*(nets[name] for name in inputs), mask)
        expected = intended(Names(values, mask)).bits
        mismatch = nets[net] ^ expected
        if mismatch:
            differ += mismatch.bit_count()
            if first is None:
                bit = (mismatch & -mismatch).bit_length() - 1
                first = (outer << low) | bit, (nets[net] >> bit) & 1
    total = 1 << size
    names = ', '.join(name for _, name in support)
    cells = len(gates)
    if differ:
        assignment, value = first
        shown = ' '.join(f'{name}={(assignment >> index) & 1}' for index, (_, name) in enumerate(variables))
        say(f'FAIL  {tap:<16} {net:<20} differs from {label} in {differ} of {total} assignments')
        say(f'      {tap}: {net} is {value} and the intended value {1 - value} at {shown}')
        if extra:
            say(f'      {tap}: the intended function reads {", ".join(name for _, name in extra)}, '
                f'outside the cone of {net}')
        return False, len(support)
    note = f'; also enumerated: {", ".join(name for _, name in extra)}' if extra else ''
    say(f'pass  {tap:<16} {net:<20} = {label}: {cells} cells, support {len(support)}, all {total} assignments equal'
        f'{note}')
    say(f'      {tap}: support {names}')
    return True, len(support)


def check_forced(design, tap, net, forced):
    value, register, pin, wanted = forced
    path = []
    while True:
        loads = design.loads.get(net, [])
        if len(loads) != 1:
            say(f'FAIL  {tap:<16} {net} has {len(loads)} loads on the way to {register}, not one')
            return False
        instance, load_pin = loads[0]
        cell, pins = design.instances[instance]
        library = design.cells[cell]
        if library['state']:
            if register_name(instance) != register or load_pin != pin:
                say(f'FAIL  {tap:<16} the path from the tap ends at {instance}/{load_pin}, not {register}/{pin}')
                return False
            if value != wanted:
                say(f'FAIL  {tap:<16} {forced[0]} on the tap sets {register}/{pin} to {value}, not {wanted}')
                return False
            say(f'pass  {tap:<16} {forced[0]} on the tap sets {register}/{pin} to {value} whatever the other '
                f'inputs, through {", ".join(path)}')
            return True
        outputs = [name for name, data in library['pins'].items()
                   if data.get('direction') == 'output' and name in pins]
        if len(outputs) != 1 or 'function' not in library['pins'][outputs[0]]:
            say(f'FAIL  {tap:<16} {instance} ({cell}) on the way to {register} has no single output function')
            return False
        used, function = design.function(cell, outputs[0])
        if load_pin not in used:
            say(f'FAIL  {tap:<16} {instance}/{load_pin} does not reach its output')
            return False
        others = [name for name in used if name != load_pin]
        size = len(others)
        mask = (1 << (1 << size)) - 1
        arguments = {name: pattern(index, size) if size else 0 for index, name in enumerate(others)}
        arguments[load_pin] = mask if value else 0
        result = function(*(arguments[name] for name in used), mask)
        if result not in (0, mask):
            say(f'FAIL  {tap:<16} {value} on {instance}/{load_pin} ({cell}) does not set its output; '
                f'the other inputs still count')
            return False
        value = 1 if result else 0
        path.append(cell.replace('sky130_fd_sc_hd__', ''))
        net = pins[outputs[0]]


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument('--netlist', required=True, help='the base revision\'s routed netlist')
    parser.add_argument('--liberty', required=True, help='the cell library\'s Liberty file, for pin functions')
    parser.add_argument('--patch', default='eco/metal/metal_patch.tcl')
    parser.add_argument('--rtl', default='rtl', help='RTL folder with the register map and the responder states')
    parser.add_argument('--max-support', type=int, default=28,
                        help='largest support enumerated (2^N assignments); a larger one fails the tap')
    parser.add_argument('--tap', action='append', default=[], metavar='NAME=NET',
                        help='check NET for the patch\'s tap NAME instead of the patch\'s net')
    args = parser.parse_args()

    taps = patch_taps(args.patch)
    for item in args.tap:
        name, _, net = item.partition('=')
        if name not in taps or not net:
            fail(f'--tap {item}: the patch has no tap {name}')
        taps[name] = plain(net)
        say(f'{name} taken at {taps[name]} instead of the patch\'s net')
    addresses, states = rtl_constants(args.rtl)
    # the patch decodes the STATUS address from the bits' copies as !a3 & !a2 & a1 & !a0
    if addresses['STATUS'] & 15 != 0b0010:
        fail(f'the patch decodes STATUS as 2, and the register map gives {addresses["STATUS"]:#x}')
    intended = intended_functions(addresses, states)
    # the patch's spare cluster tie nets are not taps
    taps = {name: net for name, net in taps.items() if not re.fullmatch(r'spare_\w+_low', net)}
    unknown = sorted(set(taps) - set(intended))
    missing = sorted(set(intended) - set(taps))
    if unknown:
        fail(f'the patch takes {", ".join(f"{name} ({taps[name]})" for name in unknown)} with no intended function')
    if missing:
        fail(f'the patch no longer takes {", ".join(missing)}')

    design = Design(args.netlist, args.liberty)
    say(f'{args.netlist}: {len(design.instances)} cells, {len(design.registers)} flops; {len(taps)} taps from '
        f'{args.patch}; every support of at most {args.max_support} inputs enumerated')
    passed = 0
    largest = (0, '')
    for name in intended:
        label, function = intended[name]
        ok, size = check_tap(design, name, taps[name], label, function, args.max_support)
        if ok and name in FORCED:
            ok = check_forced(design, name, taps[name], FORCED[name])
        passed += ok
        if size > largest[0]:
            largest = (size, f'{name}, {taps[name]}')
    say(f'largest support {largest[0]} inputs ({largest[1]}), {1 << largest[0]} assignments; bound {args.max_support}')
    if passed != len(intended):
        say(f'FAIL  {len(intended) - passed} of {len(intended)} taps not shown equal to their intended functions')
        sys.exit(1)
    say(f'pass  {passed} of {len(intended)} taps equal their intended functions in every assignment of their support')


if __name__ == '__main__':
    main()
