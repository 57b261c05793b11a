#!/usr/bin/env python3
import argparse
import re
import sys


class CheckError(Exception):
    pass


# LIBERTY

LIBERTY_TOKENS = re.compile(
    r'(?P<open>(?P<group>\w+)\s*\((?P<args>[^)]*)\)\s*\{)'
    r'|(?P<attr>(?P<key>\w+)\s*:\s*(?:"(?P<quoted>[^"]*)"|(?P<plain>[^;{}"]*?))\s*;)'
    r'|(?P<close>\})')


class Cell:
    def __init__(self, name):
        self.name = name
        self.directions = {}     # pin or bus name -> input, output, internal
        self.functions = {}      # output pin -> function
        self.sequential = False
        self.flop = False
        self.macro = False
        self.clock_gate = False
        self.async_pins = {}     # pin -> inactive level
        self.clock_pins = set()
        self.scan_pins = set()

    def inputs(self):
        return [pin for pin, direction in self.directions.items() if direction == 'input']

    def outputs(self):
        return [pin for pin, direction in self.directions.items() if direction == 'output']

    def kind(self):
        if self.sequential:
            return 'sequential'
        outputs = self.outputs()
        inputs = self.inputs()
        if len(outputs) == 1 and not inputs and self.functions.get(outputs[0]) in ('0', '1'):
            return 'tie'
        if len(outputs) == 1 and len(inputs) == 1:
            function = re.sub(r'[ ()]', '', self.functions.get(outputs[0], ''))
            if function == inputs[0]:
                return 'buffer'
            if function in ('!' + inputs[0], inputs[0] + "'"):
                return 'inverter'
        return 'combinational'


def expression_pins(expression):
    """Pins of a clear or preset expression with their inactive levels."""
    text = expression.replace(' ', '')
    single = re.fullmatch(r'\(?(!?)([A-Za-z_]\w*)(\'?)\)?', text)
    if not single:
        raise CheckError(f'cannot read the asynchronous condition "{expression}"')
    low = bool(single.group(1)) or bool(single.group(3))
    return {single.group(2): 1 if low else 0}


def read_liberty(paths):
    cells = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        text = re.sub(r'/\*.*?\*/', ' ', text, flags=re.S)
        text = text.replace('\\\n', ' ')
        stack = []
        cell = None
        for match in LIBERTY_TOKENS.finditer(text):
            if match.group('open'):
                group = match.group('group')
                name = match.group('args').strip().strip('"')
                stack.append((group, name))
                if group == 'cell':
                    cell = Cell(name)
                    cells[name] = cell
                elif cell is not None and group in ('ff', 'latch', 'statetable', 'ff_bank', 'latch_bank'):
                    cell.sequential = True
                    cell.flop |= group in ('ff', 'ff_bank')
                elif cell is not None and group == 'memory':
                    cell.sequential = True
                    cell.macro = True
            elif match.group('close'):
                if not stack:
                    raise CheckError(f'{path}: unbalanced braces')
                group, _ = stack.pop()
                if group == 'cell':
                    cell = None
            elif cell is not None and stack:
                key = match.group('key')
                value = match.group('quoted')
                if value is None:
                    value = (match.group('plain') or '').strip()
                group, name = stack[-1]
                owner = stack[-2][0] if len(stack) >= 2 else ''
                if group in ('pin', 'bus') and owner == 'cell':
                    if key == 'direction':
                        cell.directions[name] = value
                    elif key == 'function':
                        cell.functions[name] = value
                    elif key == 'clock' and value == 'true':
                        cell.clock_pins.add(name)
                elif group == 'pin' and owner == 'test_cell':
                    if key == 'signal_type' and value == 'test_scan_in':
                        cell.scan_pins.add(name)
                elif group in ('ff', 'latch', 'ff_bank', 'latch_bank'):
                    if key in ('clear', 'preset'):
                        cell.async_pins.update(expression_pins(value))
                    elif key in ('clocked_on', 'enable'):
                        cell.clock_pins.update(re.findall(r'[A-Za-z_]\w*', value))
                elif key == 'clock_gating_integrated_cell':
                    cell.sequential = True
                    cell.clock_gate = True
        if stack:
            raise CheckError(f'{path}: unbalanced braces at the end')
    return cells


# NETLIST

NETLIST_TOKENS = re.compile(
    r"\\\S+|\d*'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_]+|[A-Za-z_][\w$]*|\d+|[()\[\]{},;.:=#]|\S")


class Instance:
    def __init__(self, name, cell):
        self.name = name
        self.cell = cell
        self.pins = {}           # pin -> list of nets, most significant first


class Netlist:
    def __init__(self):
        self.module = None
        self.ports = {}          # port bit -> input or output
        self.ranges = {}
        self.instances = []
        self.assigns = []        # (target bit, source bit)

    def bits(self, name, select=None):
        if select is not None:
            msb, lsb = select
            step = -1 if msb >= lsb else 1
            return [f'{name}[{index}]' for index in range(msb, lsb + step, step)]
        if name in self.ranges:
            msb, lsb = self.ranges[name]
            step = -1 if msb >= lsb else 1
            return [f'{name}[{index}]' for index in range(msb, lsb + step, step)]
        return [name]


def constant_bits(token):
    size, _, rest = token.partition("'")
    rest = rest.lstrip('sS')
    base = {'b': 2, 'h': 16, 'd': 10, 'o': 8}[rest[0].lower()]
    digits = rest[1:].replace('_', '')
    if re.search(r'[xXzZ]', digits):
        raise CheckError(f'unknown constant {token}')
    value = int(digits, base)
    width = int(size) if size else 32
    return [f"1'b{(value >> index) & 1}" for index in range(width - 1, -1, -1)]


def read_netlist(path, top):
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r'/\*.*?\*/', ' ', text, flags=re.S)
    text = re.sub(r'//[^\n]*', ' ', text)
    text = re.sub(r'\(\*.*?\*\)', ' ', text, flags=re.S)
    tokens = NETLIST_TOKENS.findall(text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take(expected=None):
        nonlocal position
        if position >= len(tokens):
            raise CheckError(f'{path}: unexpected end of file')
        token = tokens[position]
        if expected is not None and token != expected:
            raise CheckError(f'{path}: expected "{expected}" but found "{token}" (token {position})')
        position += 1
        return token

    def identifier(token):
        return token[1:] if token.startswith('\\') else token

    def number():
        return int(take())

    def expression():
        token = take()
        if token == '{':
            result = expression()
            while peek() == ',':
                take(',')
                result += expression()
            take('}')
            return result
        if "'" in token:
            return constant_bits(token)
        name = identifier(token)
        if peek() == '[':
            take('[')
            msb = number()
            lsb = msb
            if peek() == ':':
                take(':')
                lsb = number()
            take(']')
            return netlist.bits(name, (msb, lsb))
        return netlist.bits(name)

    netlists = {}
    while position < len(tokens):
        take('module')
        netlist = Netlist()
        netlist.module = identifier(take())
        while take() != ';':
            pass
        while peek() != 'endmodule':
            keyword = take()
            if keyword in ('input', 'output', 'inout', 'wire'):
                declared = None
                if peek() == '[':
                    take('[')
                    msb = number()
                    take(':')
                    lsb = number()
                    take(']')
                    declared = (msb, lsb)
                names = [identifier(take())]
                while peek() == ',':
                    take(',')
                    names.append(identifier(take()))
                take(';')
                for name in names:
                    if declared:
                        netlist.ranges[name] = declared
                    if keyword != 'wire':
                        for bit in netlist.bits(name):
                            netlist.ports[bit] = keyword
            elif keyword == 'assign':
                target = expression()
                take('=')
                source = expression()
                take(';')
                if len(target) != len(source):
                    raise CheckError(f'{path}: assign of {len(source)} bits to {len(target)}')
                netlist.assigns.extend(zip(target, source))
            else:
                instance = Instance(identifier(take()), keyword)
                if instance.name == '#':
                    raise CheckError(f'{path}: parameters on instance of {keyword} are not read')
                take('(')
                while peek() != ')':
                    take('.')
                    pin = take()
                    take('(')
                    instance.pins[pin] = expression() if peek() != ')' else []
                    take(')')
                    if peek() == ',':
                        take(',')
                take(')')
                take(';')
                netlist.instances.append(instance)
        take('endmodule')
        netlists[netlist.module] = netlist
    if top not in netlists:
        raise CheckError(f'{path}: no module {top}')
    if len(netlists) > 1:
        raise CheckError(f'{path}: {len(netlists)} modules, a flat netlist was expected')
    return netlists[top]


# CONNECTIVITY

class Design:
    def __init__(self, netlist, cells):
        self.netlist = netlist
        self.cells = cells
        self.drivers = {}        # net -> (kind, item, pin)
        self.loads = {}          # net -> list of (kind, item, pin)
        self.by_name = {}

        for bit, direction in netlist.ports.items():
            if direction == 'input':
                self.add_driver(bit, ('port', bit, None))
            elif direction == 'output':
                self.loads.setdefault(bit, []).append(('port', bit, None))
            else:
                raise CheckError(f'inout port {bit} is not handled')
        for target, source in netlist.assigns:
            if source.startswith("1'b"):
                self.add_driver(target, ('const', int(source[-1]), None))
            else:
                self.add_driver(target, ('alias', source, None))
                self.loads.setdefault(source, []).append(('alias', target, None))

        missing = sorted({instance.cell for instance in netlist.instances if instance.cell not in cells})
        if missing:
            raise CheckError(f'cells without Liberty: {", ".join(missing[:10])}')
        for instance in netlist.instances:
            self.by_name[instance.name] = instance
            cell = cells[instance.cell]
            for pin, nets in instance.pins.items():
                direction = cell.directions.get(pin)
                if direction is None:
                    raise CheckError(f'{instance.name}: cell {instance.cell} has no pin {pin}')
                for net in nets:
                    if direction == 'output':
                        if not net.startswith("1'b"):
                            self.add_driver(net, ('cell', instance, pin))
                    elif not net.startswith("1'b"):
                        self.loads.setdefault(net, []).append(('cell', instance, pin))

    def add_driver(self, net, driver):
        if net in self.drivers:
            raise CheckError(f'net {net} has two drivers')
        self.drivers[net] = driver

    def kind(self, instance):
        return self.cells[instance.cell].kind()

    def net(self, instance, pin):
        nets = instance.pins.get(pin)
        if not nets:
            return None
        if len(nets) != 1:
            raise CheckError(f'{instance.name}.{pin} is a bus')
        return nets[0]

    def constant(self, net):
        """Value of a net tied through buffers and inverters, else None."""
        inverted = 0
        for _ in range(64):
            if net is None:
                return None
            if net.startswith("1'b"):
                return int(net[-1]) ^ inverted
            driver = self.drivers.get(net)
            if driver is None:
                return None
            kind, item, pin = driver
            if kind == 'const':
                return item ^ inverted
            if kind == 'alias':
                net = item
                continue
            if kind != 'cell':
                return None
            cell = self.cells[item.cell]
            cell_kind = cell.kind()
            if cell_kind == 'tie':
                return int(cell.functions[pin]) ^ inverted
            if cell_kind not in ('buffer', 'inverter'):
                return None
            inverted ^= cell_kind == 'inverter'
            net = self.net(item, cell.inputs()[0])
        return None

    def source(self, net):
        """First driver behind buffers, inverters and aliases, with the inversion."""
        inverted = 0
        for _ in range(64):
            driver = self.drivers.get(net)
            if driver is None:
                return ('none', net, None), inverted
            kind, item, pin = driver
            if kind == 'alias':
                net = item
                continue
            if kind == 'cell' and self.kind(item) in ('buffer', 'inverter'):
                inverted ^= self.kind(item) == 'inverter'
                net = self.net(item, self.cells[item.cell].inputs()[0])
                continue
            return driver, inverted
        raise CheckError(f'buffer chain behind {net} does not end')

    def async_state(self, instance):
        """Problems with the asynchronous pins of a register, empty when all are tied inactive."""
        problems = []
        for pin, inactive in sorted(self.cells[instance.cell].async_pins.items()):
            net = self.net(instance, pin)
            value = self.constant(net)
            if net is None:
                problems.append(f'{pin} unconnected')
            elif value is None:
                problems.append(f'{pin} on {net}')
            elif value != inactive:
                problems.append(f'{pin} tied active ({value})')
        return problems

    def clock_port(self, instance):
        pins = sorted(self.cells[instance.cell].clock_pins)
        if len(pins) != 1:
            return None
        (kind, item, _), inverted = self.source(self.net(instance, pins[0]))
        return item if kind == 'port' and not inverted else None

    def clock_domain(self, instance):
        """Clock port behind buffers, inverters and clock gates, else None."""
        for _ in range(16):
            pins = sorted(self.cells[instance.cell].clock_pins)
            if len(pins) != 1:
                return None
            (kind, item, _), inverted = self.source(self.net(instance, pins[0]))
            if kind == 'port' and not inverted:
                return item
            if kind != 'cell' or not self.cells[item.cell].clock_gate:
                return None
            instance = item
        return None

    def fan_in(self, net, limit):
        """Ports and registers that reach a net through logic."""
        found = set()
        pending = [net]
        seen = set()
        while pending:
            current = pending.pop()
            if current in seen or current.startswith("1'b"):
                continue
            seen.add(current)
            if len(seen) > limit:
                raise CheckError(f'fan-in cone of {net} larger than {limit} nets')
            driver = self.drivers.get(current)
            if driver is None:
                found.add(f'undriven net {current}')
                continue
            kind, item, _ = driver
            if kind == 'alias':
                pending.append(item)
            elif kind == 'port':
                found.add(f'port {item}')
            elif kind == 'cell' and self.kind(item) == 'sequential':
                found.add(item.name)
            elif kind == 'cell' and self.kind(item) != 'tie':
                for pin in self.cells[item.cell].inputs():
                    pending.extend(item.pins.get(pin, []))
        return found


def matches(name, pattern):
    if pattern.endswith('.'):
        return name.startswith(pattern)
    return name == pattern or name.startswith(pattern + '$')


def registers_under(design, pattern):
    return [instance for instance in design.netlist.instances
            if matches(instance.name, pattern) and design.kind(instance) == 'sequential']


# MACRO WRITE CONTROLS

def check_macro_enables(design, pins, limit):
    failures = []
    macros = [instance for instance in design.netlist.instances if design.cells[instance.cell].macro]
    if not macros:
        raise CheckError('no macros in the netlist')

    registers = {}
    tied = 0
    driven = 0
    for macro in sorted(macros, key=lambda item: item.name):
        for pin in pins:
            net = design.net(macro, pin)
            if net is None:
                failures.append(f'{macro.name}.{pin} is unconnected')
                continue
            if design.constant(net) is not None:
                tied += 1
                continue
            driven += 1
            found = []
            pending = [net]
            seen = set()
            while pending:
                current = pending.pop()
                if current in seen or current.startswith("1'b"):
                    continue
                seen.add(current)
                if len(seen) > limit:
                    failures.append(f'{macro.name}.{pin}: fan-in cone larger than {limit} nets')
                    break
                driver = design.drivers.get(current)
                if driver is None:
                    failures.append(f'{macro.name}.{pin}: net {current} has no driver')
                    continue
                kind, item, _ = driver
                if kind == 'alias':
                    pending.append(item)
                elif kind == 'port':
                    failures.append(f'{macro.name}.{pin} is reached from port {item} without a register')
                elif kind == 'cell':
                    cell_kind = design.kind(item)
                    if cell_kind == 'sequential':
                        found.append(item)
                    elif cell_kind != 'tie':
                        for input_pin in design.cells[item.cell].inputs():
                            pending.extend(item.pins.get(input_pin, []))
            if not found:
                failures.append(f'{macro.name}.{pin} is driven by no register')
            for register in found:
                registers.setdefault(register.name, (register, set()))[1].add(f'{macro.name}.{pin}')

    print(f'{len(macros)} macros, {tied + driven} write-control pins: {tied} tied, '
          f'{driven} driven by {len(registers)} registers')
    print(f'{"register":58s} {"cell":18s} {"pins":>4s}  asynchronous pins')
    for name in sorted(registers):
        register, reached = registers[name]
        cell = design.cells[register.cell]
        if not cell.flop:
            problems = [f'{register.cell} is not a flip-flop']
        else:
            problems = design.async_state(register)
        state = '; '.join(problems) if problems else 'tied inactive'
        print(f'{name:58s} {register.cell:18s} {len(reached):4d}  {state}')
        for problem in problems:
            failures.append(f'{name} drives {", ".join(sorted(reached)[:3])}: {problem}')
    return failures


# RESET SYNCHRONIZERS

# Registers cleared by the reset of the other clock. Each reaches logic only
# through the two-flop synchronizers named with it.
CROSSED_RESETS = [
    ('u_bridge.reset_flag_n', 'pclk', 'clk',
     [('u_bridge.u_flag_sync.', 'pclk'), ('u_bridge.u_open_sync.', 'clk')],
     'the clk-domain reset sets the flag at once, and each side reads it through its own synchronizer'),
    ('u_bridge.ack', 'clk', 'pclk',
     [('u_bridge.u_ack_sync.', 'pclk')],
     'the acknowledge must outlive a clk-domain reset, and only its pclk synchronizer reads it'),
]


def data_source(design, register):
    net = design.net(register, 'D')
    if net is None:
        raise CheckError(f'{register.name} has no D pin')
    return design.source(net)


class Resets:
    """Which clock's reset reaches each asynchronous pin."""

    def __init__(self, design, syncs, ports, test_port, limit):
        self.design = design
        self.syncs = syncs       # clock -> register pattern of its reset synchronizer
        self.ports = ports       # clock -> reset port
        self.test_port = test_port
        self.limit = limit
        self.cache = {}

    def domain(self, net):
        """Clock of the reset on a net, or a problem."""
        if net not in self.cache:
            clocks = set()
            others = []
            for source in sorted(self.design.fan_in(net, self.limit)):
                owners = [clock for clock in self.syncs
                          if source == f'port {self.ports[clock]}' or matches(source, self.syncs[clock])]
                if owners:
                    clocks.update(owners)
                elif source != f'port {self.test_port}':
                    others.append(source)
            if others:
                self.cache[net] = (None, f'on {net}, reached from {", ".join(others[:3])}')
            elif not clocks:
                self.cache[net] = (None, f'on {net}, reached from neither reset')
            elif len(clocks) > 1:
                self.cache[net] = (None, f'on {net}, reached from both resets')
            else:
                self.cache[net] = (clocks.pop(), None)
        return self.cache[net]

    def clearing(self, register):
        """Clocks of the resets on the asynchronous pins of a register, with problems."""
        clocks = set()
        problems = []
        for pin, inactive in sorted(self.design.cells[register.cell].async_pins.items()):
            net = self.design.net(register, pin)
            if net is None:
                problems.append(f'{pin} unconnected')
                continue
            value = self.design.constant(net)
            if value is not None:
                if value != inactive:
                    problems.append(f'{pin} tied active ({value})')
                continue
            clock, problem = self.domain(net)
            if problem:
                problems.append(f'{pin}: {problem}')
            else:
                clocks.add(clock)
        return clocks, problems


def cleared_by(clocks):
    if not clocks:
        return 'has no asynchronous clear'
    return f'is cleared by the {" and ".join(sorted(clocks))} reset'


def check_clk_sync(design, clk_sync, rst_port, clk_port):
    failures = []
    stages = registers_under(design, clk_sync)
    if len(stages) != 2:
        return [f'{clk_sync}: {len(stages)} registers, expected 2']
    first = second = None
    for stage in stages:
        (kind, item, _), inverted = data_source(design, stage)
        if kind == 'port' and item == rst_port and not inverted:
            first = stage
    for stage in stages:
        (kind, item, _), inverted = data_source(design, stage)
        if first is not None and kind == 'cell' and item is first and not inverted:
            second = stage
    if first is None:
        failures.append(f'{clk_sync}: no stage takes port {rst_port} on D')
    if second is None:
        failures.append(f'{clk_sync}: no stage takes the first stage on D')
    for stage in stages:
        problems = design.async_state(stage)
        clock = design.clock_port(stage)
        if clock != clk_port:
            problems.append(f'clocked from {clock or "logic"}, not {clk_port}')
        print(f'{stage.name:48s} {stage.cell:18s} {"; ".join(problems) or "no asynchronous clear, clocked by " + clk_port}')
        failures.extend(f'{stage.name}: {problem}' for problem in problems)
    return failures


def check_reset_domains(design, resets, named):
    """Every asynchronous clear comes from the reset of the register's own clock, except on the named registers."""
    failures = []
    counts = {}
    for register in design.netlist.instances:
        cell = design.cells[register.cell]
        if not cell.sequential or not cell.async_pins or any(matches(register.name, name) for name in named):
            continue
        clocks, problems = resets.clearing(register)
        if not clocks and not problems:
            continue
        clock = design.clock_domain(register)
        if clock not in resets.syncs:
            problems.append(f'clocked from {clock or "logic"}')
        elif clocks - {clock}:
            problems.append(f'clocked by {clock} and cleared by the {" and ".join(sorted(clocks))} reset')
        else:
            counts[clock] = counts.get(clock, 0) + 1
        failures.extend(f'{register.name}: {problem}' for problem in problems)
    print('registers cleared by the reset of their own clock: '
          + ', '.join(f'{counts.get(clock, 0)} on {clock}' for clock in sorted(resets.syncs)))
    return failures


def check_crossed_reset(design, resets, name, clock, reset_clock, syncs, reason, limit):
    """A register cleared by the other reset, read only through its synchronizers."""
    failures = []
    registers = registers_under(design, name)
    if len(registers) != 1:
        return [f'{name}: {len(registers)} registers, expected 1']
    register = registers[0]
    registered_clock = design.clock_port(register)
    if registered_clock != clock:
        failures.append(f'{register.name} is clocked from {registered_clock or "logic"}, not {clock}')
    clocks, problems = resets.clearing(register)
    failures.extend(f'{register.name}: {problem}' for problem in problems)
    if not problems and clocks != {reset_clock}:
        failures.append(f'{register.name} {cleared_by(clocks)}, expected the {reset_clock} reset')

    # SYNCHRONIZER STAGES
    allowed = {id(register)}
    stages = []
    for pattern, sync_clock in syncs:
        found = registers_under(design, pattern)
        if len(found) != 2:
            failures.append(f'{pattern}: {len(found)} registers, expected 2')
            continue
        meta = None
        for stage in found:
            (kind, item, _), _ = data_source(design, stage)
            if kind == 'cell' and item is register:
                meta = stage
        if meta is None:
            failures.append(f'{pattern}: no stage takes {name} on D through buffers or inverters')
        else:
            allowed.add(id(meta))
            last = [stage for stage in found if stage is not meta][0]
            (kind, item, _), _ = data_source(design, last)
            if not (kind == 'cell' and item is meta):
                failures.append(f'{last.name} takes D from {getattr(item, "name", item)}, not from {meta.name}')
        for stage in found:
            stage_clock = design.clock_port(stage)
            if stage_clock != sync_clock:
                failures.append(f'{stage.name} is clocked from {stage_clock or "logic"}, not {sync_clock}')
            stage_clocks, problems = resets.clearing(stage)
            failures.extend(f'{stage.name}: {problem}' for problem in problems)
            if not problems and stage_clocks != {sync_clock}:
                failures.append(f'{stage.name} {cleared_by(stage_clocks)}, expected the {sync_clock} reset')
            stages.append((stage, stage_clock))

    # FAN-OUT
    # Every register or port reached through logic must be the register's
    # own input or the first stage of one of its synchronizers. Scan data
    # inputs are left out, because they are selected only in shift mode.
    reached = []
    pending = [net for pin in design.cells[register.cell].outputs() for net in register.pins.get(pin, [])]
    seen = set()
    while pending:
        net = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        if len(seen) > limit:
            failures.append(f'fan-out cone of {register.name} larger than {limit} nets')
            break
        for kind, item, pin in design.loads.get(net, []):
            if kind == 'alias':
                pending.append(item)
            elif kind == 'port':
                reached.append(f'port {item}')
                failures.append(f'{register.name} reaches port {item}')
            elif design.kind(item) == 'sequential' and pin in design.cells[item.cell].scan_pins:
                reached.append(f'{item.name}.{pin} (scan)')
            elif design.kind(item) == 'sequential':
                reached.append(f'{item.name}.{pin}')
                if id(item) not in allowed or pin != 'D':
                    failures.append(f'{register.name} reaches {item.name}.{pin} without the synchronizer')
            else:
                for output in design.cells[item.cell].outputs():
                    pending.extend(item.pins.get(output, []))
    print(f'{register.name:48s} {register.cell:18s} clocked by {clock}, cleared by the {reset_clock} reset: {reason}')
    print(f'{"":48s} {"":18s} reaches {", ".join(sorted(reached)) or "nothing"}')
    for stage, stage_clock in stages:
        print(f'{stage.name:48s} {stage.cell:18s} clocked by {stage_clock or "logic"}')
    return failures


def check_reset_sync(design, clk_sync, pclk_sync, limit):
    failures = []

    # CLK-DOMAIN RESET SYNCHRONIZER
    failures.extend(check_clk_sync(design, clk_sync, 'rst_n', 'clk'))

    # RESET DOMAINS
    resets = Resets(design, {'clk': clk_sync, 'pclk': pclk_sync}, {'clk': 'rst_n', 'pclk': 'presetn'},
                    'test_mode', limit)
    failures.extend(check_reset_domains(design, resets, [entry[0] for entry in CROSSED_RESETS]))

    # REGISTERS CLEARED BY THE OTHER RESET
    for name, clock, reset_clock, syncs, reason in CROSSED_RESETS:
        failures.extend(check_crossed_reset(design, resets, name, clock, reset_clock, syncs, reason, limit))
    return failures


# MAIN

def main():
    parser = argparse.ArgumentParser(description='Structural reset checks on a flat netlist')
    parser.add_argument('check', choices=['macro-enables', 'reset-sync'])
    parser.add_argument('--netlist', required=True)
    parser.add_argument('--top', required=True)
    parser.add_argument('--liberty', nargs='+', required=True)
    parser.add_argument('--pins', nargs='+', default=['A_MEN', 'A_WEN', 'B_MEN', 'B_WEN'])
    parser.add_argument('--clk-sync', default='u_clk_reset.')
    parser.add_argument('--pclk-sync', default='u_pclk_reset.')
    parser.add_argument('--cone-limit', type=int, default=20000)
    arguments = parser.parse_args()

    try:
        cells = read_liberty(arguments.liberty)
        design = Design(read_netlist(arguments.netlist, arguments.top), cells)
        if arguments.check == 'macro-enables':
            failures = check_macro_enables(design, arguments.pins, arguments.cone_limit)
        else:
            failures = check_reset_sync(design, arguments.clk_sync, arguments.pclk_sync, arguments.cone_limit)
    except (CheckError, OSError) as error:
        print(f'{arguments.check}: ERROR {error}')
        return 2

    for failure in failures:
        print(f'FAIL {failure}')
    print(f'{arguments.check}: {"FAIL" if failures else "PASS"} ({len(failures)} problems)')
    return 1 if failures else 0


if __name__ == '__main__':
    sys.exit(main())
