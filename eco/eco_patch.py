#!/usr/bin/env python3
import argparse
import collections
import json
import random
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / 'flow' / 'checks'))
from scan_shift import parse_function, read_liberty, variables  # noqa: E402

PATTERNS = 32768
MASK = (1 << PATTERNS) - 1
# Cells that the patch writer adds of its own.
ECO_MASTERS = {'INVx1_ASAP7_75t_R', 'OR2x2_ASAP7_75t_R', 'AO21x1_ASAP7_75t_R', 'NAND2x1_ASAP7_75t_R',
               'AND2x2_ASAP7_75t_R', 'BUFx4f_ASAP7_75t_R', 'TIEHIx1_ASAP7_75t_R', 'TIELOx1_ASAP7_75t_R'}
# A net that is 1 or 0 in nearly every pattern is not matched by its values alone.
RARE = 24


# CELL FUNCTIONS

def compile_function(tree):
    def text(node):
        kind = node[0]
        if kind == 'const':
            return 'MASK' if node[1] else '0'
        if kind == 'var':
            return f'v[{node[1]!r}]'
        if kind == 'not':
            return f'(MASK ^ {text(node[1])})'
        operator = {'and': '&', 'or': '|', 'xor': '^'}[kind]
        return f'({text(node[1])} {operator} {text(node[2])})'
    return eval(f'lambda v: {text(tree)}', {'MASK': MASK})


class Library:
    def __init__(self, paths, masters):
        cells = read_liberty(paths, masters)
        self.kinds = {}
        for name in masters:
            cell = cells.get(name)
            if cell is None:
                self.kinds[name] = {'kind': 'macro'}
                continue
            pins = cell['pins']
            inputs = sorted(p for p, a in pins.items() if a.get('direction') == 'input')
            outputs = sorted(p for p, a in pins.items() if a.get('direction') == 'output')
            if cell['attributes'].get('clock_gating_integrated_cell'):
                self.kinds[name] = {'kind': 'gate', 'inputs': inputs, 'outputs': outputs}
            elif cell['ff'] is not None:
                ff = cell['ff']
                state, inverse = ff['variables'][:2]
                functions = {}
                for pin in outputs:
                    tree = parse_function(pins[pin]['function'])
                    functions[pin] = 'state' if variables(tree) == {state} else 'inverse'
                self.kinds[name] = {'kind': 'register', 'inputs': inputs, 'outputs': outputs,
                                    'clock': sorted(variables(parse_function(ff['clocked_on'])))[0],
                                    'state_pins': functions}
            elif cell['latch'] is not None:
                self.kinds[name] = {'kind': 'macro'}
            elif not outputs:
                self.kinds[name] = {'kind': 'physical', 'inputs': inputs, 'outputs': []}
            else:
                functions = {}
                for pin in outputs:
                    function = pins[pin].get('function')
                    if function is None:
                        raise SystemExit(f'eco_patch: {name}/{pin} has no function')
                    functions[pin] = compile_function(parse_function(function))
                buffer = None
                if len(inputs) == 1 and len(outputs) == 1:
                    values = [functions[outputs[0]]({inputs[0]: x}) for x in (0, MASK)]
                    buffer = {(0, MASK): 0, (MASK, 0): 1}.get(tuple(values))
                self.kinds[name] = {'kind': 'logic', 'inputs': inputs, 'outputs': outputs,
                                    'functions': functions, 'buffer': buffer}

    def kind(self, master):
        return self.kinds[master]['kind']


# NETLISTS

def register_key(name):
    """Register name without escapes and yosys's flop-type suffix."""
    name = name.replace('\\', '').strip()
    return re.sub(r'\$_[A-Z0-9_]+_$', '', name)


class Netlist:
    """Cells with single-bit pins, ports and the nets between them."""

    def __init__(self):
        self.cells = {}        # name -> [master, {pin: net}]
        self.ports = {}        # port bit -> (direction, net)
        self.places = {}       # name -> (x, y)
        self.driver = {}       # net -> (cell or None for a port, pin)
        self.loads = collections.defaultdict(list)   # net -> [(cell or None, pin)]

    def index(self, library):
        self.library = library
        for name, (master, pins) in self.cells.items():
            kind = library.kinds[master]
            outputs = set(kind.get('outputs', ()))
            for pin, net in pins.items():
                if net is None:
                    continue
                base = pin.split('[')[0]
                if kind['kind'] == 'macro':
                    output = base in self.macro_outputs.get(master, ())
                else:
                    output = pin in outputs
                if output:
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        for port, (direction, net) in self.ports.items():
            if net is None:
                continue
            if direction == 'input':
                self.driver.setdefault(net, (None, port))
            else:
                self.loads[net].append((None, port))


def read_database(path, macro_outputs):
    netlist = Netlist()
    netlist.macro_outputs = macro_outputs
    current = None
    for line in open(path):
        fields = line.split()
        if not fields:
            continue
        if fields[0] == 'cell':
            current = fields[1]
            netlist.cells[current] = [fields[2], {}]
            netlist.places[current] = (int(fields[3]), int(fields[4]))
        elif fields[0] == 'pin':
            netlist.cells[current][1][fields[1]] = fields[2]
        elif fields[0] == 'port':
            netlist.ports[fields[1]] = (fields[2], fields[3] if len(fields) > 3 else None)
        elif fields[0] == 'output':
            macro_outputs.setdefault(fields[1], set()).update(p.split('[')[0] for p in fields[2:])
    return netlist


TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bhdBHD][0-9a-fA-FxzXZ_]+|\d+|[()\[\]{},;:.=#]")


def read_verilog(path, top, macro_outputs):
    """A flat structural netlist as yosys writes it."""
    text = Path(path).read_text()
    text = re.sub(r'/\*.*?\*/', ' ', text, flags=re.S)
    text = re.sub(r'\(\*.*?\*\)', ' ', text, flags=re.S)
    text = re.sub(r'//[^\n]*', ' ', text)
    start = re.search(r'\bmodule\s+' + re.escape(top) + r'\b', text)
    if not start:
        raise SystemExit(f'eco_patch: no module {top} in {path}')
    body = text[start.end():text.index('endmodule', start.end())]
    tokens = [t.strip() if t.startswith('\\') else t for t in TOKEN.findall(body)]
    widths = {}
    directions = {}
    statements = []
    current = []
    depth = 0
    for token in tokens:
        if token == ';' and depth == 0:
            statements.append(current)
            current = []
            continue
        if token in '({[':
            depth += 1
        elif token in ')}]':
            depth -= 1
        current.append(token)

    def name_of(token):
        return token[1:] if token.startswith('\\') else token

    def bits_of(tokens):
        """Net bits of an expression, most significant first."""
        bits = []
        position = 0
        if tokens and tokens[0] == '{':
            tokens = tokens[1:-1]
        while position < len(tokens):
            token = tokens[position]
            if token == ',':
                position += 1
                continue
            constant = re.match(r"(\d+)'([bhdBHD])([0-9a-fA-FxzXZ_]+)$", token)
            if constant:
                width = int(constant.group(1))
                digits = constant.group(3).replace('_', '').lower().replace('x', '0').replace('z', '0')
                value = int(digits, {'b': 2, 'h': 16, 'd': 10}[constant.group(2).lower()])
                bits += [f'const{(value >> i) & 1}' for i in reversed(range(width))]
                position += 1
                continue
            name = name_of(token)
            if position + 1 < len(tokens) and tokens[position + 1] == '[':
                close = tokens.index(']', position)
                select = tokens[position + 2:close]
                if ':' in select:
                    high, low = int(select[0]), int(select[2])
                    step = -1 if high >= low else 1
                    bits += [f'{name}[{i}]' for i in range(high, low + step, step)]
                else:
                    bits.append(f'{name}[{int(select[0])}]')
                position = close + 1
                continue
            if name in widths and widths[name] is not None:
                high, low = widths[name]
                step = -1 if high >= low else 1
                bits += [f'{name}[{i}]' for i in range(high, low + step, step)]
            else:
                bits.append(name)
            position += 1
        return bits

    alias = {}
    instances = []
    for statement in statements:
        if not statement:
            continue
        head = statement[0]
        if head in ('input', 'output', 'inout', 'wire', 'reg'):
            rest = statement[1:]
            width = None
            if rest and rest[0] == '[':
                width = (int(rest[1]), int(rest[3]))
                rest = rest[5:]
            for token in rest:
                if token != ',':
                    widths[name_of(token)] = width
                    if head in ('input', 'output', 'inout'):
                        directions[name_of(token)] = head
        elif head == 'assign':
            equal = statement.index('=')
            for left, right in zip(bits_of(statement[1:equal]), bits_of(statement[equal + 1:])):
                alias[left] = right
        elif head == '(' or head == 'module':
            continue
        else:
            instances.append(statement)

    def resolve(bit):
        seen = set()
        while bit in alias and bit not in seen:
            seen.add(bit)
            bit = alias[bit]
        return bit

    netlist = Netlist()
    netlist.macro_outputs = macro_outputs
    for statement in instances:
        master, name = statement[0], name_of(statement[1])
        pins = {}
        position = 3
        while position < len(statement) - 1:
            if statement[position] == '.':
                pin = statement[position + 1]
                depth = 0
                end = position + 2
                while True:
                    if statement[end] == '(':
                        depth += 1
                    elif statement[end] == ')':
                        depth -= 1
                        if depth == 0:
                            break
                    end += 1
                bits = [resolve(b) for b in bits_of(statement[position + 3:end])]
                if len(bits) == 1:
                    pins[pin] = bits[0] if bits else None
                else:
                    for offset, bit in enumerate(bits):
                        pins[f'{pin}[{len(bits) - 1 - offset}]'] = bit
                position = end + 1
            else:
                position += 1
        netlist.cells[name] = [master, pins]
    for port, direction in directions.items():
        width = widths.get(port)
        if width is None:
            netlist.ports[port] = (direction, resolve(port))
        else:
            high, low = width
            for i in range(min(high, low), max(high, low) + 1):
                netlist.ports[f'{port}[{i}]'] = (direction, resolve(f'{port}[{i}]'))
    return netlist


# SIMULATION
# Both netlists see the same random values at the same ports, registers and macro outputs,
# so that nets of equal function carry equal values. A net's support is the set of those
# sources that its logic reads.

def source_value(key):
    generator = random.Random(key)
    quarter = PATTERNS // 4
    plain = generator.getrandbits(PATTERNS)
    low = generator.getrandbits(quarter) & generator.getrandbits(quarter) & generator.getrandbits(quarter)
    high = generator.getrandbits(quarter) | generator.getrandbits(quarter) | generator.getrandbits(quarter)
    keep = MASK ^ (((1 << (2 * quarter)) - 1) << quarter)
    return (plain & keep) | (low << quarter) | (high << (2 * quarter))


class Simulation:
    def __init__(self, netlist, library, held, aliases=None):
        self.netlist = netlist
        self.library = library
        self.held = held
        self.aliases = aliases or {}
        self.override = {}
        self.value = {}
        self.support = {}
        self.sources = {}
        self.register_names = {}
        for name, (master, _) in netlist.cells.items():
            if library.kind(master) == 'register':
                self.register_names[register_key(name)] = name
        for net in list(netlist.driver):
            self.evaluate(net)

    def source(self, key, alternative=None):
        if alternative and key in alternative:
            return source_value(key + '#alternative'), frozenset([key])
        if key not in self.sources:
            self.sources[key] = (source_value(key), frozenset([key]))
        return self.sources[key]

    def start(self, net, alternative=None):
        """Value of a net that no logic cell drives, or None."""
        if net in ('const0', 'const1'):
            return (MASK if net == 'const1' else 0), frozenset()
        if net in self.override:
            return self.override[net]
        driver = self.netlist.driver.get(net)
        if driver is None:
            return 0, frozenset()
        cell, pin = driver
        if cell is None:
            if pin in self.held:
                return (MASK if self.held[pin] else 0), frozenset()
            return self.source('port:' + pin, alternative)
        master = self.netlist.cells[cell][0]
        kind = self.library.kinds[master]
        if kind['kind'] == 'register':
            value, support = self.source('register:' + self.state_key(cell), alternative)
            if kind['state_pins'][pin] == 'inverse':
                value ^= MASK
            return value, support
        if kind['kind'] in ('macro', 'gate', 'physical'):
            return self.source(f'macro:{register_key(cell)}:{pin}', alternative)
        return None

    def evaluate(self, net):
        if net in self.value:
            return
        stack = [net]
        while stack:
            top = stack[-1]
            if top in self.value:
                stack.pop()
                continue
            started = self.start(top)
            if started is not None:
                self.value[top], self.support[top] = started
                stack.pop()
                continue
            cell, pin = self.netlist.driver[top]
            master, pins = self.netlist.cells[cell]
            kind = self.library.kinds[master]
            pending = [pins.get(p) for p in kind['inputs']
                       if pins.get(p) is not None and pins.get(p) not in self.value]
            if pending:
                stack.extend(pending)
                continue
            inputs = {}
            support = frozenset()
            for p in kind['inputs']:
                source = pins.get(p)
                if source is None:
                    inputs[p] = 0
                    continue
                inputs[p] = self.value[source]
                if self.support[source]:
                    support = support | self.support[source] if support else self.support[source]
            for output in kind['outputs']:
                out_net = pins.get(output)
                if out_net is not None and out_net not in self.value:
                    self.value[out_net] = kind['functions'][output](inputs) & MASK
                    self.support[out_net] = support
            stack.pop()

    def state_key(self, cell):
        key = register_key(cell)
        return self.aliases.get(key, key)

    def data_of(self, cell):
        """What a register loads and the clock that loads it, without its own state."""
        data = self.netlist.cells[cell][1].get('D')
        self.evaluate(data)
        return self.value[data], self.support[data], self.clock_of(cell, 'CLK')

    def invalidate(self, loads):
        """Forgets the values downstream of some cell pins, up to registers and macros."""
        pending = [cell for cell, _ in loads if cell is not None]
        seen = set()
        while pending:
            cell = pending.pop()
            if cell in seen:
                continue
            seen.add(cell)
            master, pins = self.netlist.cells[cell]
            kind = self.library.kinds[master]
            if kind['kind'] != 'logic':
                continue
            for output in kind['outputs']:
                net = pins.get(output)
                if net is not None and net in self.value:
                    del self.value[net]
                    del self.support[net]
                    pending.extend(c for c, _ in self.netlist.loads.get(net, ()) if c is not None)
        return seen

    def key(self, net):
        """Canonical value and support of a net, with its polarity against the canonical value."""
        self.evaluate(net)
        value = self.value[net]
        polarity = value & 1
        if polarity:
            value ^= MASK
        return (value, self.support[net]), polarity

    def distinct(self, net):
        ones = bin(self.value[net]).count('1')
        return RARE <= ones <= PATTERNS - RARE

    # CLOCKS
    def clock_of(self, cell, pin):
        """The clock a cell's pin takes: its root and the enables of the gates above it."""
        net = self.netlist.cells[cell][1].get(pin)
        enables = []
        inverted = 0
        for _ in range(200):
            if net is None:
                return ('open',)
            driver = self.netlist.driver.get(net)
            if driver is None:
                return ('undriven', net)
            source, source_pin = driver
            if source is None:
                return (source_pin, inverted, tuple(reversed(enables)))
            master, pins = self.netlist.cells[source]
            kind = self.library.kinds[master]
            if kind['kind'] == 'gate':
                enable, polarity = self.key(pins['ENA'])
                enables.append((enable, polarity))
                net = pins['CLK']
            elif kind['kind'] == 'logic' and kind['buffer'] is not None:
                inverted ^= kind['buffer']
                net = pins[kind['inputs'][0]]
            else:
                return ('cell', source, source_pin)
        return ('deep', net)

    def gate_enables(self, cell):
        """The enable nets of the clock gates above a register."""
        net = self.netlist.cells[cell][1].get('CLK')
        enables = []
        for _ in range(200):
            driver = self.netlist.driver.get(net)
            if driver is None or driver[0] is None:
                break
            master, pins = self.netlist.cells[driver[0]]
            kind = self.library.kinds[master]
            if kind['kind'] == 'gate':
                enables.append(pins['ENA'])
                net = pins['CLK']
            elif kind['kind'] == 'logic' and kind['buffer'] is not None:
                net = pins[kind['inputs'][0]]
            else:
                break
        return enables

    def alternative(self, net, keys, memo):
        """Value of a net with other random values at the sources named in keys."""
        if net in memo:
            return memo[net]
        self.evaluate(net)
        if not keys or not (self.support[net] & keys) or net in self.override:
            memo[net] = self.value[net]
            return memo[net]
        started = self.start(net, keys)
        if started is not None:
            memo[net] = started[0]
            return memo[net]
        cell, pin = self.netlist.driver[net]
        master, pins = self.netlist.cells[cell]
        kind = self.library.kinds[master]
        inputs = {p: (self.alternative(pins[p], keys, memo) if pins.get(p) is not None else 0)
                  for p in kind['inputs']}
        memo[net] = kind['functions'][pin](inputs) & MASK
        return memo[net]

    def net_function(self, net):
        """Value and support of a net, and its value with other sources, for comparisons."""
        self.evaluate(net)
        return (self.value[net], self.support[net], lambda keys: self.alternative(net, keys, {}))

    def next_state(self, cell):
        """Value and support of what a register holds after a clock edge, and its value with
        other sources."""
        data = self.netlist.cells[cell][1].get('D')
        enables = self.gate_enables(cell)
        state_key = 'register:' + self.state_key(cell)

        def value_with(keys):
            memo = {}
            value = self.alternative(data, keys, memo)
            if enables:
                enable = MASK
                for net in enables:
                    enable &= self.alternative(net, keys, memo)
                state = self.source(state_key, keys)[0]
                value = (enable & value) | ((MASK ^ enable) & state)
            return value

        self.evaluate(data)
        support = self.support[data]
        for net in enables:
            self.evaluate(net)
            support = support | self.support[net]
        if enables:
            support = support | {state_key}
        return value_with(None), support, value_with


FOREIGN = set()


def same_function(first, second):
    """Two functions are the same when their values agree and any source that only one of
    them reads changes neither. A source that only one netlist has (a new register, say)
    counts as read, since random values rarely reach a condition such as an address decode."""
    first_value, first_support, first_with = first
    second_value, second_support, second_with = second
    if first_value != second_value:
        return False
    if first_support == second_support:
        return True
    other = first_support ^ second_support
    if other & FOREIGN:
        return False
    return first_with(other) == first_value and second_with(other) == second_value


# PATCH

class Patch:
    def __init__(self, database, patched, library, scan_enable):
        self.database = database
        self.patched = patched
        self.library = library
        self.scan_enable = scan_enable
        self.held = {'scan_en': 0}
        self.old = Simulation(database, library, self.held)
        self.new = Simulation(patched, library, self.held)
        self.rename_registers()
        old_sources = {'register:' + k for k in self.old.register_names}
        new_sources = {'register:' + k for k in self.new.register_names}
        FOREIGN.update(old_sources ^ new_sources)
        self.redrives = []
        self.redrive_named_nets()
        self.matches = collections.defaultdict(list)
        excluded = self.downstream([net for _, net, _, _ in self.redrives])
        clock_nets = set()
        for name, (master, pins) in database.cells.items():
            if library.kind(master) in ('register', 'gate'):
                clock_nets.add(pins.get('CLK'))
        for net in database.driver:
            if net in clock_nets or net in excluded or net in ('const0', 'const1'):
                continue
            key, polarity = self.old.key(net)
            if self.old.distinct(net):
                self.matches[key[0]].append((net, polarity))
        self.nets = {}          # patched net -> database net
        self.cells = []         # (name, master, {pin: net})
        self.new_nets = []
        self.reconnect = []     # (cell, pin, net) of database cells, or (None, port, net)
        self.clocks = []        # (cell, pin, [leaf nets]) of new registers and gates
        self.gates = {}         # patched gate -> its new gate's output net
        self.registers = {}     # patched register -> new cell name
        self.pending = []
        self.counter = 0
        self.added_loads = collections.Counter()
        self.leaves = collections.defaultdict(set)
        for name, (master, pins) in database.cells.items():
            if library.kind(master) == 'register':
                self.leaves[self.old.clock_of(name, 'CLK')].add(pins['CLK'])

    def rename_registers(self):
        """A register that synthesis named after another of its outputs keeps its base name."""
        removed = {k: c for k, c in self.old.register_names.items() if k not in self.new.register_names}
        added = {k: c for k, c in self.new.register_names.items() if k not in self.old.register_names}
        aliases = {}
        for key, cell in added.items():
            function = self.new.data_of(cell)
            for old_key, old_cell in removed.items():
                if old_key not in aliases.values() and self.old.data_of(old_cell) == function:
                    aliases[key] = old_key
                    break
        if aliases:
            self.new = Simulation(self.patched, self.library, self.held, aliases)
            self.new.register_names = {self.new.state_key(c): c for c in self.new.register_names.values()}
        self.renamed = aliases

    def redrive_named_nets(self):
        """Named nets of the base whose function changed get the patched function.

        Their loads move to a net of the patched function, so that logic behind them, which
        the patch leaves alone, is kept. Nets are taken from the sources on, and each is
        compared again after the ones before it moved.
        """
        database_names = {}
        for net in self.database.driver:
            if named(net):
                database_names[net.replace('\\', '')] = net
        levels = {}

        def level(net):
            stack = [net]
            while stack:
                top = stack[-1]
                if top in levels:
                    stack.pop()
                    continue
                driver = self.patched.driver.get(top)
                if driver is None or driver[0] is None or \
                        self.library.kind(self.patched.cells[driver[0]][0]) != 'logic':
                    levels[top] = 0
                    stack.pop()
                    continue
                master, pins = self.patched.cells[driver[0]]
                inputs = [pins[p] for p in self.library.kinds[master]['inputs'] if pins.get(p) is not None]
                pending = [n for n in inputs if n not in levels]
                if pending:
                    stack.extend(pending)
                    continue
                levels[top] = 1 + max((levels[n] for n in inputs), default=0)
                stack.pop()
            return levels[net]

        candidates = []
        for net, (cell, pin) in self.patched.driver.items():
            if cell is None or not named(net) or self.library.kind(self.patched.cells[cell][0]) != 'logic':
                continue
            database_net = database_names.get(net)
            if database_net is not None:
                candidates.append((level(net), net, database_net))
        for _, net, database_net in sorted(candidates):
            if same_function(self.old.net_function(database_net), self.new.net_function(net)):
                continue
            virtual = f'eco_virtual_{len(self.redrives)}'
            loads = list(self.database.loads.get(database_net, ()))
            for cell, pin in loads:
                if cell is None:
                    self.database.ports[pin] = (self.database.ports[pin][0], virtual)
                else:
                    self.database.cells[cell][1][pin] = virtual
            self.database.loads[virtual] = loads
            self.database.loads[database_net] = []
            self.new.evaluate(net)
            self.old.override[virtual] = (self.new.value[net], self.new.support[net])
            self.old.invalidate(loads)
            self.redrives.append((database_net, virtual, net, loads))

    def downstream(self, nets):
        """Nets behind some nets, through logic cells."""
        found = set(nets)
        pending = list(nets)
        while pending:
            net = pending.pop()
            for cell, _ in self.database.loads.get(net, ()):
                if cell is None:
                    continue
                master, pins = self.database.cells[cell]
                kind = self.library.kinds[master]
                if kind['kind'] != 'logic':
                    continue
                for output in kind['outputs']:
                    out = pins.get(output)
                    if out is not None and out not in found:
                        found.add(out)
                        pending.append(out)
        return found

    def fresh_net(self, hint='eco_net'):
        self.counter += 1
        name = f'{hint}_{self.counter}'
        self.new_nets.append(name)
        return name

    def load_count(self, net):
        return len(self.database.loads.get(net, ())) + self.added_loads[net]

    def rank(self, net):
        """The net that synthesis made comes ahead of buffered copies and of a port's own net."""
        driver = self.database.driver.get(net)
        if driver is None or driver[0] is None:
            return (3, net)
        kind = self.library.kinds[self.database.cells[driver[0]][0]]
        if kind['kind'] == 'register':
            return (0, net)
        return (1 if kind.get('buffer') is None else 2, net)

    def match(self, net):
        """A database net with the function of a patched net, or with its complement: the net
        and whether it is the complement. A net of the same support is taken first."""
        key, polarity = self.new.key(net)
        if not self.new.distinct(net) or key[0] not in self.matches:
            return None
        value, support, value_with = self.new.net_function(net)
        candidates = sorted(self.matches[key[0]],
                            key=lambda m: (m[1] != polarity, self.load_count(m[0]) > 8, self.rank(m[0])))
        for candidate, candidate_polarity in candidates[:8]:
            inverted = candidate_polarity != polarity
            flip = MASK if inverted else 0
            old_value, old_support, old_with = self.old.net_function(candidate)
            if old_support == support or same_function(
                    (old_value ^ flip, old_support, lambda keys: old_with(keys) ^ flip),
                    (value, support, value_with)):
                return candidate, inverted
        return None

    def copy(self, net):
        """A database net with the function of a patched net, copying logic where none has it."""
        if net in self.nets:
            return self.nets[net]
        if net in ('const0', 'const1'):
            return self.tie(int(net[-1]))
        driver = self.patched.driver.get(net)
        found = self.match(net)
        if found is not None and not found[1]:
            self.nets[net] = found[0]
            return found[0]
        if driver is not None and driver[0] is None:
            port = self.database.ports.get(driver[1])
            if port is None or port[1] is None:
                raise SystemExit(f'eco_patch: port {driver[1]} has no net in the database')
            self.nets[net] = port[1]
            return port[1]
        if driver is None:
            raise SystemExit(f'eco_patch: patched net {net} has no driver')
        cell, pin = driver
        master, pins = self.patched.cells[cell]
        kind = self.library.kinds[master]
        if kind['kind'] == 'logic' and found is not None:
            # the database has the complement
            output = self.fresh_net()
            self.add_cell('eco_inv', 'INVx1_ASAP7_75t_R', {'A': found[0], 'Y': output})
            self.nets[net] = output
            return output
        if kind['kind'] == 'register':
            output = self.fresh_net(register_key(cell).replace('[', '_').replace(']', '_').replace('.', '_') + '_q')
            self.nets[net] = output
            self.new_register(cell, {pin: output})
            return output
        if kind['kind'] == 'logic':
            outputs = {}
            for other in kind['outputs']:
                other_net = pins.get(other)
                if other_net is None:
                    continue
                outputs[other] = self.nets.get(other_net) or self.fresh_net()
                self.nets[other_net] = outputs[other]
            connections = dict(outputs)
            for input_pin in kind['inputs']:
                source = pins.get(input_pin)
                if source is not None:
                    connections[input_pin] = self.copy(source)
            self.add_cell('eco', master, connections)
            return self.nets[net]
        if kind['kind'] == 'gate':
            raise SystemExit(f'eco_patch: data net {net} comes from clock gate {cell}')
        raise SystemExit(f'eco_patch: {net} from {master} {cell} has no match in the database')

    def cone_nets(self, net):
        """Nets of the database in the logic cone of a net."""
        found = {net}
        pending = [net]
        while pending:
            driver = self.database.driver.get(pending.pop())
            if driver is None or driver[0] is None:
                continue
            master, pins = self.database.cells[driver[0]]
            kind = self.library.kinds[master]
            if kind['kind'] != 'logic':
                continue
            for pin in kind['inputs']:
                source = pins.get(pin)
                if source is not None and source not in found:
                    found.add(source)
                    pending.append(source)
        return found

    def rectify(self, database_cell, cell):
        """Gives a changed register its new data from its old data and at most two nets that
        the database has or that are already copied: new = old | (a & b) where the patch only
        adds ones, new = old & ~(a & b) where it only removes them. Returns whether it did."""
        data_old = self.database.cells[database_cell][1]['D']
        data_new = self.patched.cells[cell][1]['D']
        self.old.evaluate(data_old)
        self.new.evaluate(data_new)
        old_value = self.old.value[data_old]
        new_value = self.new.value[data_new]
        add = new_value & ~old_value & MASK
        kill = old_value & ~new_value & MASK
        if (add and kill) or not (add or kill):
            return False
        target = add or kill
        if bin(target).count('1') < RARE:
            return False
        candidates = {}
        for net in self.cone_nets(data_old):
            self.old.evaluate(net)
            if not target & ~self.old.value[net]:
                candidates.setdefault(self.old.value[net], net)
        for patched_net, net in self.nets.items():
            if patched_net in self.new.value and not target & ~self.new.value[patched_net]:
                candidates.setdefault(self.new.value[patched_net], net)
        chosen = None
        if target in candidates:
            chosen = [candidates[target]]
        else:
            values = list(candidates)[:2000]
            for i, first in enumerate(values):
                for second in values[i + 1:]:
                    if first & second == target:
                        chosen = [candidates[first], candidates[second]]
                        break
                if chosen:
                    break
        if chosen is None:
            return False
        output = self.fresh_net()
        if add and len(chosen) == 1:
            self.add_cell('eco', 'OR2x2_ASAP7_75t_R', {'A': chosen[0], 'B': data_old, 'Y': output})
        elif add:
            self.add_cell('eco', 'AO21x1_ASAP7_75t_R',
                          {'A1': chosen[0], 'A2': chosen[1], 'B': data_old, 'Y': output})
        else:
            keep = self.fresh_net()
            if len(chosen) == 1:
                self.add_cell('eco', 'INVx1_ASAP7_75t_R', {'A': chosen[0], 'Y': keep})
            else:
                self.add_cell('eco', 'NAND2x1_ASAP7_75t_R', {'A': chosen[0], 'B': chosen[1], 'Y': keep})
            self.add_cell('eco', 'AND2x2_ASAP7_75t_R', {'A': keep, 'B': data_old, 'Y': output})
        self.reconnect.append((database_cell, 'D', output))
        return True

    def add_cell(self, hint, master, connections):
        outputs = self.library.kinds[master].get('outputs', ())
        for pin, net in connections.items():
            if pin not in outputs:
                self.added_loads[net] += 1
        self.counter += 1
        name = f'{hint}_{self.counter}'
        self.cells.append([name, master, connections])
        return name

    def tie(self, value):
        key = f'const{value}'
        if key not in self.nets:
            output = self.fresh_net()
            master = 'TIEHIx1_ASAP7_75t_R' if value else 'TIELOx1_ASAP7_75t_R'
            self.add_cell('eco_tie', master, {'H' if value else 'L': output})
            self.nets[key] = output
        return self.nets[key]

    def scan_master(self, master):
        match = re.match(r'^DFF([HL])QN(x[0-9]+)_(ASAP7_75t_[A-Z]+)$', master)
        if not match:
            return master
        return f'SDF{match.group(1)}{match.group(2)}_{match.group(3)}'

    def new_register(self, cell, outputs):
        master, pins = self.patched.cells[cell]
        name = database_name(cell)
        self.registers[cell] = name
        connections = dict(outputs)
        connections['SE'] = self.scan_enable
        self.cells.append([name, self.scan_master(master), connections])
        self.pending.append((name, cell))

    def finish_registers(self):
        while self.pending:
            name, cell = self.pending.pop()
            pins = self.patched.cells[cell][1]
            connections = next(c for n, m, c in self.cells if n == name)
            connections['D'] = self.copy(pins['D'])
            self.attach_clock(name, 'CLK', self.new.clock_of(cell, 'CLK'), pins['CLK'])

    def attach_clock(self, name, pin, clock, patched_net):
        """A new register or gate joins the leaves of its clock, or a new gate of its own."""
        if clock in self.leaves:
            self.clocks.append((name, pin, sorted(self.leaves[clock])))
            return
        if len(clock) != 3 or not clock[2]:
            raise SystemExit(f'eco_patch: no clock leaf of {clock[:2]} for {name}')
        gate, _ = self.patched.driver[patched_net]
        if gate not in self.gates:
            gate_pins = self.patched.cells[gate][1]
            output = self.fresh_net('eco_gclk')
            gate_name = self.add_cell('eco_gate', self.patched.cells[gate][0],
                                      {'ENA': self.copy(gate_pins['ENA']), 'SE': self.scan_enable,
                                       'GCLK': output})
            self.gates[gate] = output
            parent = (clock[0], clock[1], clock[2][:-1])
            self.attach_clock(gate_name, 'CLK', parent, gate_pins['CLK'])
        connections = next(c for n, m, c in self.cells if n == name)
        connections[pin] = self.gates[gate]


def named(net):
    """A net that carries a name from the RTL."""
    return not net.startswith('_') and '$' not in net and not net.startswith(('const', 'eco_', 'net'))


def database_name(name):
    """The database's name of a new register: synthesis's own, or with a prefix where synthesis
    gave it none, so that it cannot meet a base cell's name."""
    name = name.replace('\\', '').strip()
    if name.startswith('_'):
        name = 'eco_register' + name
    return re.sub(r'([\[\]])', r'\\\1', name)


def main():
    sys.setrecursionlimit(100000)
    parser = argparse.ArgumentParser(description=(
        'Writes the edits that give a routed database the function of a patched netlist: the '
        'fan-in cones of the registers and pins whose next state or function changed are copied '
        'from the patched netlist, down to nets that the database already has.'))
    parser.add_argument('--database', required=True, help='cells and nets of the routed database')
    parser.add_argument('--patched', required=True, help='synthesized netlist of the patched RTL')
    parser.add_argument('--top', required=True)
    parser.add_argument('--liberty', nargs='+', required=True)
    parser.add_argument('--edits', required=True, help='Tcl list of edits for the ECO stage')
    parser.add_argument('--report', required=True)
    parser.add_argument('--inserted-ports', default=r'^scan_out\[',
                        help='regular expression of output ports that the layout drives and the RTL does not')
    arguments = parser.parse_args()

    macro_outputs = {}
    database = read_database(arguments.database, macro_outputs)
    patched = read_verilog(arguments.patched, arguments.top, macro_outputs)
    masters = {m for m, _ in database.cells.values()} | {m for m, _ in patched.cells.values()} | ECO_MASTERS
    library = Library(arguments.liberty, masters)
    database.index(library)
    patched.index(library)
    scan_enable = database.ports.get('scan_en', (None, None))[1]
    if scan_enable is None:
        raise SystemExit('eco_patch: the database has no scan_en net')
    patch = Patch(database, patched, library, scan_enable)
    old, new = patch.old, patch.new

    # CHANGED REGISTERS
    changed = []
    added = []
    for key, cell in sorted(new.register_names.items()):
        if key not in old.register_names:
            added.append(cell)
            continue
        database_cell = old.register_names[key]
        if not same_function(old.next_state(database_cell), new.next_state(cell)):
            changed.append((database_cell, cell))
    removed = sorted(set(old.register_names) - set(new.register_names))

    # CHANGED PINS
    # Output ports and the inputs of macros and partitions.
    pins = []
    for port, (direction, net) in patched.ports.items():
        if direction != 'output' or net is None or re.search(arguments.inserted_ports, port):
            continue
        database_port = database.ports.get(port)
        if database_port is None:
            raise SystemExit(f'eco_patch: output {port} is not in the database')
        if not same_function(new.net_function(net), old.net_function(database_port[1])):
            pins.append((None, port, net))
    for cell, (master, cell_pins) in patched.cells.items():
        if library.kind(master) != 'macro':
            continue
        database_cell = database_name(cell).replace('\\', '')
        found = next((c for c in database.cells if c.replace('\\', '') == database_cell), None)
        if found is None:
            raise SystemExit(f'eco_patch: macro {cell} is not in the database')
        outputs = macro_outputs.get(master, set())
        for pin, net in cell_pins.items():
            if pin.split('[')[0] in outputs or net is None:
                continue
            database_net = database.cells[found][1].get(pin)
            if database_net is None or not same_function(new.net_function(net), old.net_function(database_net)):
                pins.append((found, pin, net))

    # EDITS
    for database_net, _, net, loads in patch.redrives:
        source = patch.copy(net)
        for cell, pin in loads:
            patch.reconnect.append((cell, pin, source))
    for cell in added:
        if cell not in patch.registers:
            output_pins = library.kinds[patched.cells[cell][0]]['outputs']
            outputs = {}
            for pin in output_pins:
                net = patched.cells[cell][1].get(pin)
                if net is not None:
                    outputs[pin] = patch.nets.get(net) or patch.fresh_net()
                    patch.nets[net] = outputs[pin]
            patch.new_register(cell, outputs)
    rectified = 0
    for database_cell, cell in changed:
        patched_pins = patched.cells[cell][1]
        new_clock = new.clock_of(cell, 'CLK')
        if new_clock != old.clock_of(database_cell, 'CLK'):
            if new_clock not in patch.leaves:
                raise SystemExit(f'eco_patch: {database_cell} needs a clock gate that the database lacks')
            patch.clocks.append((database_cell, 'CLK', sorted(patch.leaves[new_clock])))
        elif patch.rectify(database_cell, cell):
            rectified += 1
            continue
        net = patch.copy(patched_pins['D'])
        if net != database.cells[database_cell][1].get('D'):
            patch.reconnect.append((database_cell, 'D', net))
    for cell, pin, net in pins:
        patch.reconnect.append((cell, pin, patch.copy(net)))
    patch.finish_registers()

    # BUFFERS
    # A net of the base that the new cells load four times or more drives them through a
    # buffer of its own, so that its driver keeps the load that the base was timed with.
    new_nets = set(patch.new_nets)
    loads = collections.defaultdict(list)
    for name, master, connections in patch.cells:
        outputs = library.kinds[master].get('outputs', ())
        for pin, net in connections.items():
            if pin not in outputs and net not in new_nets and net != scan_enable:
                loads[net].append(connections)
    buffers = 0
    for net, users in sorted(loads.items()):
        if len(users) < 4:
            continue
        output = patch.fresh_net()
        for connections in users:
            for pin, source in connections.items():
                if source == net:
                    connections[pin] = output
        patch.add_cell('eco_buf', 'BUFx4f_ASAP7_75t_R', {'A': net, 'Y': output})
        buffers += 1

    # OUTPUT
    def tcl(text):
        return '{' + text + '}'

    with open(arguments.edits, 'w') as handle:
        for net in patch.new_nets:
            handle.write(f'eco_net {tcl(net)}\n')
        for name, master, connections in patch.cells:
            pairs = ' '.join(f'{tcl(p)} {tcl(n)}' for p, n in sorted(connections.items()))
            handle.write(f'eco_cell {tcl(name)} {master} {{{pairs}}}\n')
        for cell, pin, net in patch.reconnect:
            if cell is None:
                handle.write(f'eco_port {tcl(pin)} {tcl(net)}\n')
            else:
                handle.write(f'eco_connect {tcl(cell)} {tcl(pin)} {tcl(net)}\n')
        for name, pin, leaves in patch.clocks:
            handle.write(f'eco_clock {tcl(name)} {pin} {{{" ".join(tcl(n) for n in leaves)}}}\n')
    registers = [n for n, m, _ in patch.cells if library.kind(m) == 'register']
    gates = [n for n, m, _ in patch.cells if library.kind(m) == 'gate']
    report = {
        'nets_redriven': sorted(n for n, _, _, _ in patch.redrives),
        'registers_renamed': sorted(f'{new} as {old}' for new, old in patch.renamed.items()),
        'registers_changed': sorted(d for d, _ in changed),
        'registers_rectified': rectified,
        'registers_added': sorted(registers),
        'registers_removed_by_patch': removed,
        'pins_changed': [f'{c}/{p}' if c else p for c, p, _ in pins],
        'cells_added': len(patch.cells),
        'logic_cells_added': len(patch.cells) - len(registers) - len(gates) - buffers,
        'clock_gates_added': len(gates),
        'buffers_added': buffers,
        'connections_changed': len(patch.reconnect),
        'new_nets': len(patch.new_nets),
    }
    Path(arguments.report).write_text(json.dumps(report, indent=1) + '\n')
    print(f"eco_patch: {len(patch.redrives)} named nets driven again, {len(patch.renamed)} registers renamed, "
          f"{len(changed)} registers changed, {len(registers)} added, "
          f"{len(pins)} pins changed, {report['logic_cells_added']} logic cells and "
          f"{len(gates)} clock gates added")
    return 0


if __name__ == '__main__':
    sys.exit(main())
