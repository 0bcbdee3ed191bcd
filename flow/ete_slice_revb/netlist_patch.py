import argparse
import fnmatch
import itertools
import gzip
import random
import re
import sys
from collections import defaultdict

WIDTH = 4096
MASK = (1 << WIDTH) - 1
EXHAUSTIVE_LIMIT = 20
CONST0 = "1'b0"
CONST1 = "1'b1"


# LIBERTY
class Cell:
    def __init__(self, name):
        self.name = name
        self.inputs = []
        self.outputs = {}        # pin -> function text
        self.clocks = set()
        self.sequential = False
        self.compiled = {}

    def evaluate(self, pin, values):
        code = self.compiled.get(pin)
        if code is None:
            text = self.outputs[pin]
            expression = re.sub(r"!", "~", text).replace("*", "&").replace("+", "|")
            code = compile(expression, f"{self.name}/{pin}", "eval")
            self.compiled[pin] = code
        scope = dict(values)
        scope["MASK"] = MASK
        return eval(code, {"__builtins__": {}}, scope) & MASK

    def is_buffer(self):
        return (not self.sequential and len(self.outputs) == 1 and len(self.inputs) == 1
                and re.fullmatch(r"\(?\s*" + self.inputs[0] + r"\s*\)?", next(iter(self.outputs.values()))))


def read_liberty(paths):
    cells = {}
    cell = None
    pin = None
    pin_is_bus = False
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            for line in handle:
                match = re.match(r"\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
                if match:
                    cell = Cell(match.group(1))
                    cells[cell.name] = cell
                    pin = None
                    continue
                if cell is None:
                    continue
                match = re.match(r"\s*(pin|bus)\s*\(\s*\"?([\w\[\]]+)\"?\s*\)", line)
                if match:
                    if match.group(1) == "pin" and pin_is_bus and pin is not None:
                        continue
                    pin = match.group(2)
                    pin_is_bus = match.group(1) == "bus"
                    continue
                match = re.match(r"\s*direction\s*:\s*\"?(\w+)", line)
                if match and pin is not None:
                    if match.group(1) == "input":
                        if pin not in cell.inputs:
                            cell.inputs.append(pin)
                    elif match.group(1) == "output":
                        cell.outputs.setdefault(pin, None)
                    continue
                match = re.match(r"\s*function\s*:\s*\"([^\"]*)\"", line)
                if match and pin is not None:
                    cell.outputs[pin] = match.group(1)
                    continue
                if re.match(r"\s*clock\s*:\s*true", line) and pin is not None:
                    cell.clocks.add(pin)
                    continue
                if re.match(r"\s*(ff|latch|ff_bank|latch_bank|statetable)\s*\(", line) or \
                        re.match(r"\s*clock_gating_integrated_cell", line):
                    cell.sequential = True
    for cell in cells.values():
        if any(function is None for function in cell.outputs.values()):
            cell.sequential = True
        for function in cell.outputs.values():
            if function is not None and function.strip() in ("1", "0"):
                cell.outputs = {pin: ("MASK" if text.strip() == "1" else "0") for pin, text in cell.outputs.items()}
    return cells


# VERILOG
TOKEN = re.compile(r"\\\S+|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|[A-Za-z_][A-Za-z0-9_$]*|\d+|[()\[\]{};:,.=]")


def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    for token in TOKEN.findall(text):
        yield token[1:] if token.startswith("\\") else token


class Instance:
    def __init__(self, name, master):
        self.name = name
        self.master = master
        self.pins = {}           # pin -> net


class Netlist:
    def __init__(self, path, cells):
        self.cells = cells
        self.inputs = []
        self.outputs = []
        self.instances = {}
        self.driver = {}         # net -> (instance, pin), or ("port", name)
        self.loads = defaultdict(list)
        self.alias = {}
        self.read(path)
        self.values = {}

    def read(self, path):
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            stream = list(tokens(handle.read()))
        position = 0

        def take():
            nonlocal position
            position += 1
            return stream[position - 1]

        def reference():
            first = take()
            if first == "{":
                items = []
                while True:
                    items.extend(reference())
                    if take() == "}":
                        return items
            if re.match(r"\d+'", first):
                value = first.split("'")[1][1:].replace("_", "")
                return [CONST1 if bit == "1" else CONST0 for bit in value]
            if position < len(stream) and stream[position] == "[":
                take()
                index = take()
                take()
                return [f"{first}[{index}]"]
            return [first]

        widths = {}
        while position < len(stream):
            token = take()
            if token in ("input", "output", "wire"):
                kind = token
                low = high = None
                if stream[position] == "[":
                    take()
                    high = int(take())
                    take()
                    low = int(take())
                    take()
                while True:
                    name = take()
                    bits = [name] if high is None else \
                        [f"{name}[{index}]" for index in range(min(low, high), max(low, high) + 1)]
                    if high is not None:
                        widths[name] = (low, high)
                    if kind == "input":
                        self.inputs.extend(bits)
                    elif kind == "output":
                        self.outputs.extend(bits)
                    if take() == ";":
                        break
            elif token == "assign":
                left = reference()
                take()
                right = reference()
                take()
                for target, source in zip(left, right):
                    self.alias[target] = source
            elif token in ("module", "endmodule"):
                if token == "module":
                    take()
                    while take() != ";":
                        pass
            elif token in self.cells or (position < len(stream) and stream[position + 1] == "("):
                instance = Instance(take(), token)
                take()
                while True:
                    separator = take()
                    if separator == ")":
                        break
                    if separator == ",":
                        continue
                    pin = take()
                    take()
                    if stream[position] == ")":
                        bits = []
                    else:
                        bits = reference()
                    take()
                    if len(bits) == 1:
                        instance.pins[pin] = bits[0]
                    else:
                        for index, bit in enumerate(reversed(bits)):
                            instance.pins[f"{pin}[{index}]"] = bit
                take()
                self.instances[instance.name] = instance

        # Every net is taken by its driving name: an output port assigned from a net reads that net.
        for name in self.inputs:
            self.driver[name] = ("port", name)
        for instance in self.instances.values():
            cell = self.cells.get(instance.master)
            for pin, net in instance.pins.items():
                net = self.alias.get(net, net)
                instance.pins[pin] = net
                if self.pin_is_output(instance, pin):
                    self.driver[net] = (instance, pin)
                else:
                    self.loads[net].append((instance, pin))

    def pin_is_output(self, instance, pin):
        cell = self.cells.get(instance.master)
        if cell is None:
            return False
        base = pin.split("[")[0]
        return pin in cell.outputs or base in cell.outputs

    def is_box(self, instance):
        cell = self.cells.get(instance.master)
        return cell is None or cell.sequential

    def output_net(self, port):
        return self.alias.get(port, port)


def read_placement(path):
    """Cell origins of the layout, from the cell list of the ECO's counts."""
    places = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"CELL (\{[^}]*\}|\S+) \S+ \S+ \S+ (-?\d+) (-?\d+)", line)
            if match:
                places[match.group(1).strip("{}").replace("\\", "")] = (int(match.group(2)), int(match.group(3)))
    return places


def register_name(name):
    return re.sub(r"\$_[A-Za-z0-9_]*_$", "", name)


def source_name(netlist, net):
    """The name of a net that no logic cell drives: a port, a register or memory pin, or a constant."""
    if net in (CONST0, CONST1):
        return net
    driver = netlist.driver.get(net)
    if driver is None:
        return "undriven:" + net
    if driver[0] == "port":
        return "port:" + driver[1]
    instance, pin = driver
    return f"box:{register_name(instance.name)}/{pin}"


def pattern(name):
    if name == CONST0:
        return 0
    if name == CONST1:
        return MASK
    return random.Random(name).getrandbits(WIDTH)


# EVALUATION
def value(netlist, net, assignment=None, memo=None):
    """The net's value, with the sources given by assignment (name -> int) or their random patterns."""
    if memo is None:
        memo = netlist.values
    stack = [net]
    while stack:
        current = stack[-1]
        if current in memo:
            stack.pop()
            continue
        driver = netlist.driver.get(current)
        if current in (CONST0, CONST1) or driver is None or driver[0] == "port" or netlist.is_box(driver[0]):
            name = source_name(netlist, current)
            if assignment is not None:
                memo[current] = assignment.get(name, pattern(name) if name in (CONST0, CONST1) else 0)
            else:
                memo[current] = pattern(name)
            stack.pop()
            continue
        instance, pin = driver
        cell = netlist.cells[instance.master]
        missing = [instance.pins[input_pin] for input_pin in cell.inputs
                   if input_pin in instance.pins and instance.pins[input_pin] not in memo]
        if missing:
            stack.extend(missing)
            continue
        values = {input_pin: memo[instance.pins[input_pin]] if input_pin in instance.pins else 0
                  for input_pin in cell.inputs}
        for output_pin in cell.outputs:
            if output_pin in instance.pins:
                memo[instance.pins[output_pin]] = cell.evaluate(output_pin, values)
        if current not in memo:
            memo[current] = cell.evaluate(pin, values)
        stack.pop()
    return memo[net]


def support(netlist, net, memo, limit=EXHAUSTIVE_LIMIT):
    """The sources that a net depends on, or None where they are more than limit."""
    stack = [net]
    while stack:
        current = stack[-1]
        if current in memo:
            stack.pop()
            continue
        driver = netlist.driver.get(current)
        if current in (CONST0, CONST1) or driver is None or driver[0] == "port" or netlist.is_box(driver[0]):
            name = source_name(netlist, current)
            memo[current] = frozenset() if name in (CONST0, CONST1) else frozenset([name])
            stack.pop()
            continue
        instance, _ = driver
        cell = netlist.cells[instance.master]
        inputs = [instance.pins[pin] for pin in cell.inputs if pin in instance.pins]
        missing = [input_net for input_net in inputs if input_net not in memo]
        if missing:
            stack.extend(missing)
            continue
        parts = [memo[input_net] for input_net in inputs]
        if any(part is None for part in parts):
            memo[current] = None
        else:
            union = frozenset().union(*parts)
            memo[current] = union if len(union) <= limit else None
        stack.pop()
    return memo[net]


def reaches(netlist, net, sources, memo):
    """Whether a net depends on any of the given sources."""
    stack = [net]
    while stack:
        current = stack[-1]
        if current in memo:
            stack.pop()
            continue
        driver = netlist.driver.get(current)
        if current in (CONST0, CONST1) or driver is None or driver[0] == "port" or netlist.is_box(driver[0]):
            memo[current] = source_name(netlist, current) in sources
            stack.pop()
            continue
        instance, _ = driver
        cell = netlist.cells[instance.master]
        inputs = [instance.pins[pin] for pin in cell.inputs if pin in instance.pins]
        missing = [input_net for input_net in inputs if input_net not in memo]
        if missing:
            stack.extend(missing)
            continue
        memo[current] = any(memo[input_net] for input_net in inputs)
        stack.pop()
    return memo[net]


def sources(netlist):
    names = set("port:" + name for name in netlist.inputs)
    for instance in netlist.instances.values():
        if netlist.is_box(instance):
            for pin in instance.pins:
                if netlist.pin_is_output(instance, pin):
                    names.add(f"box:{register_name(instance.name)}/{pin}")
    return names


def exhaustive_equal(first, first_net, second, second_net, names, invert=False):
    names = sorted(names)
    count = len(names)
    size = 1 << count
    mask = (1 << size) - 1
    assignment = {}
    for index, name in enumerate(names):
        block = 1 << index
        word = ((1 << block) - 1) << block
        period = block * 2
        truth = 0
        for start in range(0, size, period):
            truth |= word << start
        assignment[name] = truth & mask
    global MASK
    saved = MASK
    MASK = mask
    try:
        left = value(first, first_net, assignment, {})
        right = value(second, second_net, assignment, {})
    finally:
        MASK = saved
    return left == ((~right) & mask if invert else right)


# INVERTER REMOVAL
def minterm_patterns(count):
    size = 1 << count
    patterns = []
    for index in range(count):
        truth = 0
        for minterm in range(size):
            if minterm >> index & 1:
                truth |= 1 << minterm
        patterns.append(truth)
    return patterns, (1 << size) - 1


def truth_table(cell, output, pins):
    """The cell's output over the given pins in order, bit m for minterm m."""
    global MASK
    patterns, mask = minterm_patterns(len(pins))
    saved = MASK
    MASK = mask
    try:
        return cell.evaluate(output, {pin: patterns[index] for index, pin in enumerate(pins)})
    finally:
        MASK = saved


def flip_inputs(table, count, flipped):
    result = 0
    for minterm in range(1 << count):
        if table >> (minterm ^ flipped) & 1:
            result |= 1 << minterm
    return result


class Matcher:
    """Single-output library cells by function, for every order of their pins."""

    def __init__(self, cells, dont_use, most=5):
        self.functions = defaultdict(list)
        for cell in cells.values():
            if cell.sequential or len(cell.outputs) != 1 or not 1 <= len(cell.inputs) <= most:
                continue
            if any(fnmatch.fnmatchcase(cell.name, pattern) for pattern in dont_use):
                continue
            output = next(iter(cell.outputs))
            if cell.outputs[output] is None:
                continue
            for order in itertools.permutations(cell.inputs):
                table = truth_table(cell, output, list(order))
                self.functions[(len(order), table)].append((cell.name, order))

    def find(self, count, table, flavour):
        found = self.functions.get((count, table), [])
        ranked = sorted(found, key=lambda item: (not item[0].endswith(flavour), item[0]))
        return ranked[0] if ranked else None


# ENDPOINTS
def endpoints(netlist, skip_ports):
    """Each register, clock gate and memory input pin and each output port, by name, with its net."""
    points = {}
    for instance in netlist.instances.values():
        if not netlist.is_box(instance):
            continue
        cell = netlist.cells.get(instance.master)
        for pin, net in instance.pins.items():
            if netlist.pin_is_output(instance, pin):
                continue
            if cell is not None and pin in cell.clocks or pin.lower() == "clk":
                continue
            points[f"{register_name(instance.name)}/{pin}"] = net
    for port in netlist.outputs:
        if any(port.startswith(prefix) for prefix in skip_ports):
            continue
        points["port:" + port] = netlist.output_net(port)
    return points


def differing_endpoints(old, new, skip_ports, scan_pins):
    """Endpoints of the new netlist that are new, differ on the random patterns, or depend on a
    register or port that the old netlist lacks. Others are taken as unchanged, which leaves a
    change that the patterns miss on old sources alone to the equivalence proof."""
    old_points = endpoints(old, skip_ports)
    new_points = endpoints(new, skip_ports)
    new_only = sources(new) - sources(old)
    memo = {}
    changed = []
    for name, new_net in sorted(new_points.items()):
        old_net = old_points.get(name)
        if old_net is None:
            changed.append((name, "new"))
        elif value(old, old_net) != value(new, new_net):
            changed.append((name, "function"))
        elif reaches(new, new_net, new_only, memo):
            changed.append((name, "new source"))
    removed = sorted(name for name in old_points if name not in new_points
                     and name.split("/")[-1] not in scan_pins)
    return changed, removed


# PATCH
class Patch:
    def __init__(self, old, new, prefix, places):
        self.old = old
        self.new = new
        self.prefix = prefix
        self.places = places
        self.anchor = None
        self.old_supports = {}
        self.new_supports = {}
        self.new_only = sources(new) - sources(old)
        self.reach_memo = {}
        self.index = defaultdict(list)
        self.mapped = {}         # new net -> net of the patched layout
        self.cells = []          # (name, master, {pin: net})
        self.nets = []
        self.flops = []          # (name, master, {pin: net})
        self.reconnect = []      # (instance, pin, net)
        self.connect = []        # (instance, pin, net): open outputs of the layout
        self.ports = []          # (port, net)
        self.reused = 0
        self.unproved = 0
        self.old_registers = {}
        for instance in old.instances.values():
            if old.is_box(instance):
                self.old_registers[register_name(instance.name)] = instance
        for net in list(old.driver):
            driver = old.driver[net]
            if driver[0] == "port":
                continue
            instance, _ = driver
            if old.is_box(instance):
                continue
            self.index[value(old, net)].append(net)

    def new_net(self):
        name = f"{self.prefix}net_{len(self.nets)}"
        self.nets.append(name)
        return name

    def source(self, net):
        """The layout's net for a source of the new netlist, or None for a new register."""
        name = source_name(self.new, net)
        if name in (CONST0, CONST1):
            return None
        if name.startswith("port:"):
            return name[5:]
        if name.startswith("box:"):
            register, pin = name[4:].rsplit("/", 1)
            instance = self.old_registers.get(register)
            if instance is None:
                return None
            if pin not in instance.pins:
                # An output that the layout leaves open gets a net of its own.
                instance.pins[pin] = self.new_net()
                self.connect.append((instance.name, pin, instance.pins[pin]))
            return instance.pins[pin]
        raise SystemExit(f"undriven net {net} in the new netlist")

    def candidates(self, net):
        """Nets of the layout equal to the new netlist's net, or to its complement: proved on
        every value of their sources where these are few, else taken on the random patterns."""
        if reaches(self.new, net, self.new_only, self.reach_memo):
            return
        signature = value(self.new, net)
        new_support = support(self.new, net, self.new_supports)
        for invert, key in ((False, signature), (True, (~signature) & MASK)):
            for old_net in self.index.get(key, []):
                old_support = support(self.old, old_net, self.old_supports)
                if new_support is not None and old_support is not None:
                    names = new_support | old_support
                    if len(names) <= EXHAUSTIVE_LIMIT:
                        if exhaustive_equal(self.new, net, self.old, old_net, names, invert):
                            yield old_net, invert, False
                        continue
                yield old_net, invert, True

    def distance(self, net, point):
        """Manhattan distance from the layout's driver of a net to a point, 0 where either is unknown."""
        driver = self.old.driver.get(net)
        if point is None or driver is None or driver[0] == "port" or driver[0].name not in self.places:
            return 0
        x, y = self.places[driver[0].name]
        return abs(x - point[0]) + abs(y - point[1])

    def cone_anchor(self, net):
        """The mean place of the layout's registers that a new register's input reads."""
        points = []
        for name in support(self.new, net, {}, limit=sys.maxsize):
            if not name.startswith("box:"):
                continue
            instance = self.old_registers.get(name[4:].rsplit("/", 1)[0])
            if instance is not None and instance.name in self.places:
                points.append(self.places[instance.name])
        if not points:
            return None
        return (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))

    def preference(self, candidate):
        """A net in true polarity first, then one that logic drives rather than a buffer (hold
        buffers would lengthen the new paths), then the one whose driver stands nearest to the
        register being patched, then the one with the fewest loads."""
        old_net, invert, _ = candidate
        instance, _ = self.old.driver[old_net]
        buffered = bool(self.old.cells[instance.master].is_buffer())
        return (invert, buffered, self.distance(old_net, self.anchor), len(self.old.loads.get(old_net, [])), old_net)

    def build(self, net):
        """The layout's net that carries the new netlist's net, adding cells where none does."""
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.mapped:
                stack.pop()
                continue
            driver = self.new.driver.get(current)
            if current in (CONST0, CONST1):
                raise SystemExit(f"constant {current} in the new logic: not handled")
            if driver[0] == "port" or self.new.is_box(driver[0]):
                mapped = self.source(current)
                if mapped is None:
                    mapped = self.new_net()
                    self.pending_register_outputs[current] = mapped
                self.mapped[current] = mapped
                stack.pop()
                continue
            instance, pin = driver
            cell = self.new.cells[instance.master]
            if cell.is_buffer():
                input_net = instance.pins[cell.inputs[0]]
                if input_net not in self.mapped:
                    stack.append(input_net)
                    continue
                self.mapped[current] = self.mapped[input_net]
                stack.pop()
                continue
            found = next(iter(sorted(self.candidates(current), key=self.preference)), None)
            if found is not None:
                old_net, invert, unproved = found
                self.reused += 1
                self.unproved += unproved
                if invert:
                    output = self.new_net()
                    self.cells.append((f"{self.prefix}cell_{len(self.cells)}", "INVx1_ASAP7_75t_R",
                                       {"A": old_net, "Y": output}))
                    self.mapped[current] = output
                else:
                    self.mapped[current] = old_net
                stack.pop()
                continue
            inputs = [instance.pins[input_pin] for input_pin in cell.inputs if input_pin in instance.pins]
            missing = [input_net for input_net in inputs if input_net not in self.mapped]
            if missing:
                stack.extend(missing)
                continue
            pins = {}
            for input_pin in cell.inputs:
                if input_pin in instance.pins:
                    pins[input_pin] = self.mapped[instance.pins[input_pin]]
            for output_pin in cell.outputs:
                if output_pin in instance.pins:
                    output = self.new_net()
                    pins[output_pin] = output
                    self.mapped[instance.pins[output_pin]] = output
            self.cells.append((f"{self.prefix}cell_{len(self.cells)}", instance.master, pins))
            stack.pop()
        return self.mapped[net]

    def old_complement(self, net):
        """The net of the layout, driven nearest to the net's own driver, that carries the
        complement of a net of the layout, or None."""
        if net in self.complements:
            return self.complements[net]
        found = []
        if net in self.old.driver or net in self.old.inputs:
            driver = self.old.driver.get(net)
            point = None
            if driver is not None and driver[0] != "port":
                point = self.places.get(driver[0].name)
            signature = value(self.old, net)
            for other in self.index.get((~signature) & MASK, []):
                first = support(self.old, net, self.old_supports)
                second = support(self.old, other, self.old_supports)
                if first is None or second is None or len(first | second) > EXHAUSTIVE_LIMIT:
                    continue
                if exhaustive_equal(self.old, net, self.old, other, first | second, True):
                    found.append((self.distance(other, point), other))
        self.complements[net] = min(found)[1] if found else None
        return self.complements[net]

    def rephase(self, matcher):
        """Takes out inverters that the new cells add, by choosing for each cell a library cell
        that reads the complements of its inputs where these are already at hand."""
        self.complements = {}
        removed = 0
        while True:
            drivers = {}
            loads = defaultdict(int)
            for index, (name, master, pins) in enumerate(self.cells):
                cell = self.new.cells[master]
                for pin, net in pins.items():
                    if pin in cell.outputs:
                        drivers[net] = index
                    else:
                        loads[net] += 1
            for _, _, pins in self.flops:
                for pin, net in pins.items():
                    if pin != "QN":
                        loads[net] += 1
            for _, _, net in self.reconnect:
                loads[net] += 1
            for _, net in self.ports:
                loads[net] += 1

            def inverted(net):
                index = drivers.get(net)
                return index is not None and self.cells[index][1].startswith("INV")

            def complement(net):
                if inverted(net):
                    return self.cells[drivers[net]][2]["A"]
                if net not in drivers and net not in self.nets:
                    return self.old_complement(net)
                return None

            changed = False
            for index, (name, master, pins) in enumerate(self.cells):
                cell = self.new.cells[master]
                if master.startswith("INV") or len(cell.outputs) != 1:
                    continue
                output = next(iter(cell.outputs))
                inputs = []
                for pin in cell.inputs:
                    if pins.get(pin) not in inputs:
                        inputs.append(pins.get(pin))
                if None in inputs or len(inputs) > 5:
                    continue
                order = [pin for pin in cell.inputs]
                positions = [inputs.index(pins[pin]) for pin in order]
                global MASK
                patterns, mask = minterm_patterns(len(inputs))
                saved = MASK
                MASK = mask
                try:
                    table = cell.evaluate(output, {pin: patterns[positions[number]] for number, pin in enumerate(order)})
                finally:
                    MASK = saved
                # An output read only by an inverter can take that inverter's place.
                output_net = pins[output]
                absorbed = None
                if loads[output_net] == 1:
                    for other, (_, other_master, other_pins) in enumerate(self.cells):
                        if other_master.startswith("INV") and other_pins["A"] == output_net:
                            absorbed = other
                cost = sum(inverted(net) for net in inputs)
                best = None
                flavour = master[master.rindex("_"):]
                options = [complement(net) for net in inputs]
                for flipped in range(1 << len(inputs)):
                    if any(flipped >> number & 1 and options[number] is None for number in range(len(inputs))):
                        continue
                    literals = [options[number] if flipped >> number & 1 else inputs[number]
                                for number in range(len(inputs))]
                    literal_cost = sum(inverted(net) for net in literals)
                    for invert_output in ((False, True) if absorbed is not None else (False,)):
                        total = literal_cost - (1 if invert_output else 0)
                        if total >= cost or (best is not None and total >= best[0]):
                            continue
                        wanted = flip_inputs(table, len(inputs), flipped)
                        if invert_output:
                            wanted ^= mask
                        found = matcher.find(len(inputs), wanted, flavour)
                        if found is not None:
                            best = (total, found, literals, invert_output)
                if best is None:
                    continue
                _, (new_master, new_order), literals, invert_output = best
                new_cell = self.new.cells[new_master]
                new_pins = {pin: literals[number] for number, pin in enumerate(new_order)}
                new_output = next(iter(new_cell.outputs))
                if invert_output:
                    new_pins[new_output] = self.cells[absorbed][2]["Y"]
                    self.cells[absorbed][2]["A"] = None
                else:
                    new_pins[new_output] = output_net
                self.cells[index] = (name, new_master, new_pins)
                changed = True
                break
            # Inverters that nothing reads any more are dropped.
            kept = []
            for entry in self.cells:
                name, master, pins = entry
                if master.startswith("INV") and (pins["A"] is None or loads[pins["Y"]] == 0):
                    removed += 1
                    changed = True
                    continue
                kept.append(entry)
            self.cells = kept
            if not changed:
                return removed

    def run(self, changed, scan_master):
        self.pending_register_outputs = {}
        new_points = endpoints(self.new, [])
        registers = {}
        for instance in self.new.instances.values():
            if self.new.is_box(instance):
                registers[register_name(instance.name)] = instance
        for name, _ in changed:
            if name.startswith("port:"):
                self.ports.append((name[5:], self.build(new_points[name])))
                continue
            register, pin = name.rsplit("/", 1)
            if register in self.old_registers:
                self.anchor = self.places.get(self.old_registers[register].name)
                self.reconnect.append((self.old_registers[register].name, pin, self.build(new_points[name])))
        # New registers take their D cones and a scan flop of the same drive.
        for register, instance in sorted(registers.items()):
            if register in self.old_registers:
                continue
            master = scan_master(instance.master)
            pins = {}
            for pin, net in instance.pins.items():
                if pin.lower() == "clk":
                    continue
                if self.new.pin_is_output(instance, pin):
                    if net not in self.mapped:
                        self.mapped[net] = self.new_net()
                    pins[pin] = self.mapped[net]
                else:
                    self.anchor = self.cone_anchor(net)
                    pins[pin] = self.build(net)
            self.flops.append((instance.name, master, pins))


def scan_master(master):
    match = re.match(r"DFFHQNx(\d)_ASAP7_75t_(R|L|SL)$", master)
    if not match:
        raise SystemExit(f"no scan flop for {master}")
    return f"SDFHx{match.group(1)}_ASAP7_75t_{match.group(2)}"


def tcl_word(text):
    return "{" + text + "}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("mode", choices=["patch", "compare", "reset"])
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--old", help="netlist of the layout (patch, compare)")
    parser.add_argument("--new", required=True, help="netlist to reach, or to read (reset)")
    parser.add_argument("--out", help="edits for the layout (patch)")
    parser.add_argument("--prefix", default="revb_")
    parser.add_argument("--skip-port", action="append", default=[])
    parser.add_argument("--dont-use", nargs="*", default=[], help="cell patterns barred from the patch")
    parser.add_argument("--placement", help="cell list of the layout, to choose among equal nets (patch)")
    parser.add_argument("--register", help="register whose reset value is read (reset)")
    parser.add_argument("--reset-register", help="register that holds the reset (reset)")
    parser.add_argument("--reset-level", type=int, default=0)
    arguments = parser.parse_args()

    cells = read_liberty(arguments.liberty)
    new = Netlist(arguments.new, cells)

    if arguments.mode == "reset":
        reset_output = None
        bits = {}
        for instance in new.instances.values():
            name = register_name(instance.name)
            if name == arguments.reset_register:
                reset_output = [(pin, net) for pin, net in instance.pins.items() if new.pin_is_output(instance, pin)]
            match = re.fullmatch(re.escape(arguments.register) + r"\[(\d+)\]", name)
            if match:
                bits[int(match.group(1))] = instance
        if reset_output is None or not bits:
            print(f"RESET FAIL: no register {arguments.reset_register} or {arguments.register}")
            return 1
        pin, net = reset_output[0]
        level = arguments.reset_level ^ (1 if pin.endswith("N") else 0)
        memo = {net: MASK if level else 0}
        result = 0
        for bit, instance in sorted(bits.items()):
            data = value(new, instance.pins["D"], None, memo)
            if data not in (0, MASK):
                print(f"RESET FAIL: {instance.name} is not constant under reset")
                return 1
            result |= (1 if data == MASK else 0) << bit
        print(f"RESET {arguments.register} {result} ({len(bits)} bits, {arguments.reset_register} at {arguments.reset_level})")
        return 0

    old = Netlist(arguments.old, cells)
    changed, removed = differing_endpoints(old, new, arguments.skip_port, {"SI", "SE"})

    if arguments.mode == "compare":
        for name, reason in changed:
            print(f"DIFFER {name} {reason}")
        for name in removed:
            print(f"MISSING {name}")
        print(f"COMPARE {'PASS' if not changed and not removed else 'FAIL'}: "
              f"{len(endpoints(new, arguments.skip_port))} endpoints, {len(changed)} differ, {len(removed)} missing")
        return 0 if not changed and not removed else 1

    if removed:
        for name in removed:
            print(f"MISSING {name}")
        print("PATCH FAIL: registers or pins of the layout are gone from the new netlist")
        return 1
    for name, reason in changed:
        print(f"CHANGED {name} {reason}")
    places = read_placement(arguments.placement) if arguments.placement else {}
    patch = Patch(old, new, arguments.prefix, places)
    patch.run(changed, scan_master)
    copied = len(patch.cells)
    removed = patch.rephase(Matcher(cells, arguments.dont_use))
    with open(arguments.out, "w") as handle:
        for net in patch.nets:
            handle.write(f"eco_net {tcl_word(net)}\n")
        for name, master, pins in patch.flops:
            handle.write(f"eco_flop {tcl_word(name)} {master} {{{' '.join(f'{pin} {tcl_word(net)}' for pin, net in pins.items())}}}\n")
        for name, master, pins in patch.cells:
            handle.write(f"eco_cell {tcl_word(name)} {master} {{{' '.join(f'{pin} {tcl_word(net)}' for pin, net in pins.items())}}}\n")
        for instance, pin, net in patch.connect:
            handle.write(f"eco_connect {tcl_word(instance)} {pin} {tcl_word(net)}\n")
        for instance, pin, net in patch.reconnect:
            handle.write(f"eco_reconnect {tcl_word(instance)} {pin} {tcl_word(net)}\n")
        for port, net in patch.ports:
            handle.write(f"eco_port {tcl_word(port)} {tcl_word(net)}\n")
    print(f"PATCH {len(changed)} endpoints changed, {len(patch.flops)} flops and {len(patch.cells)} cells added "
          f"({copied} copied, {removed} inverters taken out), "
          f"{patch.reused} nets of the layout reused ({patch.unproved} by random patterns alone), "
          f"{len(patch.reconnect)} pins reconnected")
    return 0


if __name__ == "__main__":
    sys.exit(main())
