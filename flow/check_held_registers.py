#!/usr/bin/env python3
import argparse
import gzip
import heapq
import re
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
ALLOW = ROOT / "flow" / "held_registers.allow"

LEAVES = 16                 # most inputs of one data cone before it is cut
FEEDBACK_LEAVES = 22        # most inputs while the path from the own output is opened
VARIABLES = 26              # most variables of one truth table
SCAN_ENABLE = "SE"          # held low, so that a scan flop samples its D pin


class Problems(Exception):
    pass


# LIBERTY
class Cell:
    def __init__(self, name):
        self.name = name
        self.pins = {}              # pin or bus name: direction
        self.buses = set()
        self.functions = {}         # output pin: function text
        self.state = None           # ("ff" or "latch", state names, attributes)
        self.table = False          # statetable or integrated clock gate
        self.memory = False


LIBERTY_GROUP = re.compile(r"^\s*(\w+)\s*\(([^)]*)\)\s*\{")
LIBERTY_ATTRIBUTE = re.compile(r"^\s*(\w+)\s*:\s*(\"[^\"]*\"|[^;]*?)\s*;")


def read_liberty(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if str(path).endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        stack = []
        cell = pin = None
        for line in text.split("\n"):
            if "{" not in line and "}" not in line and ":" not in line:
                continue
            group = LIBERTY_GROUP.match(line)
            if group:
                kind, argument = group.group(1), group.group(2).strip().strip('"')
                parent = stack[-1] if stack else None
                stack.append(kind)
                if kind == "cell":
                    cell = cells.setdefault(argument, Cell(argument))
                elif cell and parent == "cell" and kind in ("pin", "bus"):
                    pin = argument
                    cell.pins.setdefault(pin, None)
                    if kind == "bus":
                        cell.buses.add(pin)
                elif cell and parent == "cell" and kind in ("ff", "latch"):
                    cell.state = (kind, [name.strip() for name in argument.split(",")], {})
                elif cell and parent == "cell" and kind == "statetable":
                    cell.table = True
                elif cell and parent == "cell" and kind == "memory":
                    cell.memory = True
                closes = line.count("}")
            else:
                closes = line.count("}")
                attribute = LIBERTY_ATTRIBUTE.match(line)
                if attribute and cell and stack:
                    key, value = attribute.group(1), attribute.group(2).strip('"')
                    where = stack[-1]
                    if where in ("pin", "bus") and len(stack) >= 2 and stack[-2] == "cell":
                        if key == "direction":
                            cell.pins[pin] = value
                        elif key == "function":
                            cell.functions[pin] = value
                    elif where in ("ff", "latch") and len(stack) >= 2 and stack[-2] == "cell":
                        cell.state[2][key] = value
                    elif where == "cell" and key == "clock_gating_integrated_cell":
                        cell.table = True
            for _ in range(closes):
                if not stack:
                    raise Problems(f"liberty: unbalanced braces in {path}")
                kind = stack.pop()
                if kind == "cell":
                    cell = None
                elif kind in ("pin", "bus") and stack and stack[-1] == "cell":
                    pin = None
        if stack:
            raise Problems(f"liberty: {path} ends inside a {stack[-1]} group")
    return cells


# FUNCTIONS
# A Liberty function becomes a Python expression over integers used as bit
# vectors; the first argument is the mask of every row.
FUNCTION_TOKEN = re.compile(r"\s*(?:([A-Za-z_][\w\[\]]*)|([01])|(.))")


def parse_function(text):
    tokens = []
    for match in FUNCTION_TOKEN.finditer(text):
        if match.group(1):
            tokens.append(("name", match.group(1)))
        elif match.group(2):
            tokens.append(("const", match.group(2)))
        elif match.group(3) and not match.group(3).isspace():
            tokens.append(("op", match.group(3)))
    position = 0
    names = []

    def peek():
        return tokens[position] if position < len(tokens) else (None, None)

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        kind, value = peek()
        if kind == "op" and value == "!":
            take()
            return f"(M ^ {primary()})"
        if kind == "op" and value == "(":
            take()
            inner = either()
            if take() != ("op", ")"):
                raise ValueError("unbalanced parentheses")
            result = inner
        elif kind == "name":
            take()
            if value not in names:
                names.append(value)
            result = f"v{names.index(value)}"
        elif kind == "const":
            take()
            result = "M" if value == "1" else "0"
        else:
            raise ValueError(f"unexpected {value!r}")
        while peek() == ("op", "'"):
            take()
            result = f"(M ^ {result})"
        return result

    def exclusive():
        result = primary()
        while peek() == ("op", "^"):
            take()
            result = f"({result} ^ {primary()})"
        return result

    def both():
        result = exclusive()
        while True:
            kind, value = peek()
            if kind == "op" and value in "*&":
                take()
            elif not (kind in ("name", "const") or (kind == "op" and value in "!(")):
                return result
            result = f"({result} & {exclusive()})"

    def either():
        result = both()
        while peek()[0] == "op" and peek()[1] in "+|":
            take()
            result = f"({result} | {both()})"
        return result

    expression = either()
    if position != len(tokens):
        raise ValueError(f"unexpected {tokens[position][1]!r}")
    return expression, names


def compile_function(text):
    expression, names = parse_function(text)
    arguments = ", ".join(["M"] + [f"v{index}" for index in range(len(names))])
    return eval(f"lambda {arguments}: {expression}"), names


# CELL MODELS
class Model:
    """What the check needs of one cell: how each output is driven, and for a
    flip-flop its data pin and the polarity of its stored value."""

    def __init__(self, cell):
        self.cell = cell
        self.kind = "logic"
        self.outputs = {}           # pin: (function, input pins) or ("state", inverted)
        self.data = None
        self.data_inverted = False
        outputs = [pin for pin, direction in cell.pins.items() if direction == "output"]
        if cell.memory:
            self.kind = "macro"
            return
        if cell.table:
            self.kind = "gate"
            return
        if cell.state:
            self.read_state(outputs)
            return
        for pin in outputs:
            if pin not in cell.functions:
                raise Problems(f"liberty: {cell.name} output {pin} has no function")
            try:
                function, names = compile_function(cell.functions[pin])
            except ValueError as error:
                raise Problems(f"liberty: {cell.name} output {pin} function {cell.functions[pin]!r}: {error}")
            for name in names:
                if cell.pins.get(name) != "input":
                    raise Problems(f"liberty: {cell.name} output {pin} reads {name}, not an input")
            self.outputs[pin] = (function, names)

    def read_state(self, outputs):
        kind, names, attributes = self.cell.state
        self.kind = "flop" if kind == "ff" else "latch"
        if len(names) != 2:
            raise Problems(f"liberty: {self.cell.name} {kind} group names {names}")
        stored, complement = names
        for pin in outputs:
            text = self.cell.functions.get(pin, "").replace(" ", "")
            polarity = {stored: False, complement: True, f"!{stored}": True, f"!{complement}": False}.get(text)
            if polarity is None:
                raise Problems(f"liberty: {self.cell.name} output {pin} function {text!r} is not its stored value")
            self.outputs[pin] = ("state", polarity)
        if kind != "ff":
            return
        try:
            function, pins = compile_function(attributes.get("next_state", ""))
        except ValueError as error:
            raise Problems(f"liberty: {self.cell.name} next_state: {error}")
        free = [pin for pin in pins if pin != SCAN_ENABLE]
        if len(free) not in (1, 2):
            raise Problems(f"liberty: {self.cell.name} next_state reads {pins}")
        rows = {SCAN_ENABLE: 0}
        for index, pin in enumerate(free):
            rows[pin] = (0b1010, 0b1100)[index]
        full = 0b1111
        value = function(full, *(rows[pin] for pin in pins)) & full
        readers = [pin for pin in free if value not in (0, full) and (value in (rows[pin], full ^ rows[pin]))]
        if len(readers) != 1:
            raise Problems(f"liberty: {self.cell.name} next_state does not copy one data pin: "
                           f"{attributes.get('next_state')!r}")
        self.data = readers[0]
        self.data_inverted = value != rows[self.data]


# NETLIST
IDENTIFIER = r"(?:\\\S+|[A-Za-z_][\w$]*)"
MODULE = re.compile(rf"module\s+({IDENTIFIER})\s*\((.*)\)$", re.S)
DECLARATION = re.compile(r"(input|output|inout|wire)\s*(?:\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*(.*)$", re.S)
ASSIGN = re.compile(r"assign\s+(.+?)\s*=\s*(.+)$", re.S)
INSTANCE = re.compile(rf"([A-Za-z_]\w*)\s+({IDENTIFIER})\s*\((.*)\)$", re.S)
CONNECTION = re.compile(rf"\s*\.\s*(\w+)\s*\(\s*({IDENTIFIER}\s*(?:\[\s*\d+\s*\])?|\d+'[bB][01]|\{{[^{{}}]*\}}|)\s*\)\s*(?:,|$)")
NET_REFERENCE = re.compile(rf"({IDENTIFIER})\s*(?:\[\s*(\d+)\s*\])?$")
CONSTANT = re.compile(r"1'[bB]([01])$")
PLAIN = re.compile(r"[A-Za-z_][\w$]*$")


def plain_name(name):
    """Instance or net name as written without the escape."""
    return name[1:] if name.startswith("\\") else name


class Netlist:
    def __init__(self, path):
        self.path = path
        self.ids = {"1'b0": 0, "1'b1": 1}
        self.names = ["1'b0", "1'b1"]
        self.vectors = {}
        self.inputs = []
        self.outputs = []
        self.instances = []         # (cell, name, {pin: [net ids]}, line)
        self.assigns = []           # (net id, net id, line)
        self.module = None
        self.read()

    def net(self, key):
        index = self.ids.get(key)
        if index is None:
            index = self.ids[key] = len(self.names)
            self.names.append(key)
        return index

    def reference(self, text, line):
        text = text.strip()
        constant = CONSTANT.match(text)
        if constant:
            return int(constant.group(1))
        match = NET_REFERENCE.match(text)
        if not match:
            raise Problems(f"netlist: line {line}: cannot read net {text!r}")
        name, bit = match.groups()
        if name.startswith("\\") and PLAIN.match(name[1:]):
            name = name[1:]
        if bit is None and name in self.vectors:
            raise Problems(f"netlist: line {line}: whole vector {name} on one bit")
        if bit is not None and name not in self.vectors:
            raise Problems(f"netlist: line {line}: bit select of {name}, which is no vector")
        if bit is None:
            return self.net(name)
        return self.net(f"{name} [{int(bit)}]" if name.startswith("\\") else f"{name}[{int(bit)}]")

    def read(self):
        text = Path(self.path).read_text()
        text = re.sub(r"/\*.*?\*/", lambda match: "\n" * match.group(0).count("\n"), text, flags=re.S)
        text = re.sub(r"//[^\n]*", "", text)
        position = 0
        line = 1
        ended = False
        while True:
            end = text.find(";", position)
            statement = text[position:] if end < 0 else text[position:end]
            first_line = line + statement[:len(statement) - len(statement.lstrip())].count("\n")
            line += statement.count("\n")
            statement = statement.strip()
            while statement.startswith("endmodule"):
                if self.module is None or ended:
                    raise Problems(f"netlist: line {first_line}: endmodule without a module")
                ended = True
                statement = statement[len("endmodule"):].strip()
            if end < 0:
                if statement:
                    raise Problems(f"netlist: line {first_line}: text after the last statement")
                break
            position = end + 1
            if ended:
                raise Problems(f"netlist: line {first_line}: more than one module; the netlist must be flat")
            self.statement(statement, first_line)
        if self.module is None or not ended:
            raise Problems("netlist: no complete module")

    def statement(self, statement, line):
        if self.module is None:
            match = MODULE.match(statement)
            if not match:
                raise Problems(f"netlist: line {line}: expected a module header")
            self.module = plain_name(match.group(1))
            return
        word = statement.split(None, 1)[0] if statement else ""
        if word in ("input", "output", "inout", "wire"):
            match = DECLARATION.match(statement)
            if not match:
                raise Problems(f"netlist: line {line}: cannot read declaration")
            kind, high, low, names = match.groups()
            for name in names.split(","):
                name = name.strip()
                if not re.fullmatch(IDENTIFIER, name):
                    raise Problems(f"netlist: line {line}: cannot read name {name!r}")
                if name.startswith("\\") and PLAIN.match(name[1:]):
                    name = name[1:]
                if high is None:
                    bits = [self.net(name)]
                else:
                    self.vectors[name] = (int(high), int(low))
                    step = 1 if int(high) >= int(low) else -1
                    form = "{} [{}]" if name.startswith("\\") else "{}[{}]"
                    bits = [self.net(form.format(name, bit)) for bit in range(int(low), int(high) + step, step)]
                if kind == "input":
                    self.inputs.extend(bits)
                elif kind == "output":
                    self.outputs.extend(bits)
                elif kind == "inout":
                    raise Problems(f"netlist: line {line}: inout port {name}")
            return
        if word == "assign":
            match = ASSIGN.match(statement)
            if not match:
                raise Problems(f"netlist: line {line}: cannot read assign")
            self.assigns.append((self.reference(match.group(1), line), self.reference(match.group(2), line), line))
            return
        match = INSTANCE.match(statement)
        if not match:
            raise Problems(f"netlist: line {line}: cannot read {statement[:80]!r}")
        cell, name, body = match.groups()
        pins = {}
        position = 0
        body = body.strip()
        while position < len(body):
            connection = CONNECTION.match(body, position)
            if not connection:
                raise Problems(f"netlist: line {line}: cannot read the pins of {plain_name(name)} near "
                               f"{body[position:position + 60]!r}")
            pin, value = connection.group(1), connection.group(2).strip()
            if pin in pins:
                raise Problems(f"netlist: line {line}: {plain_name(name)} pin {pin} connected twice")
            if value.startswith("{"):
                pins[pin] = [self.reference(part, line) for part in value[1:-1].split(",")]
            elif value:
                pins[pin] = [self.reference(value, line)]
            else:
                pins[pin] = []
            position = connection.end()
        self.instances.append((cell, plain_name(name), pins, line))


# GRAPH
class Design:
    """Drivers of every net, the sources that the data cones end at, and the
    flip-flops with their data nets."""

    def __init__(self, netlist, cells):
        self.netlist = netlist
        count = len(netlist.names)
        self.driver = [None] * count    # ("logic", function, inputs), ("state", source, inverted), ("source", source)
        self.driver[0] = ("constant", 0)
        self.driver[1] = ("constant", 1)
        self.sources = []               # (kind, name)
        self.flops = []                 # (name, source, data net, data inverted)
        self.latches = 0
        self.physical = 0
        self.cell_count = 0
        models = {}
        for net in netlist.inputs:
            self.drive(net, ("source", self.source("input", netlist.names[net])), "input port")
        for target, value, line in netlist.assigns:
            self.drive(target, ("logic", lambda M, v0: v0, [value]), f"assign at line {line}")
        for cell_name, name, pins, line in netlist.instances:
            cell = cells.get(cell_name)
            if cell is None:
                if not any(pins.values()):
                    self.physical += 1
                    continue
                raise Problems(f"netlist: line {line}: {name} is a {cell_name}, which no Liberty file defines")
            self.cell_count += 1
            if cell_name not in models:
                models[cell_name] = Model(cell)
            self.instance(models[cell_name], name, pins, line)

    def source(self, kind, name):
        self.sources.append((kind, name))
        return len(self.sources) - 1

    def drive(self, net, driver, what):
        if net < 2:
            raise Problems(f"netlist: {what} drives a constant")
        if self.driver[net] is not None:
            raise Problems(f"netlist: net {self.netlist.names[net]} has more than one driver ({what})")
        self.driver[net] = driver

    def single(self, pins, pin, name, line):
        nets = pins.get(pin, [])
        if len(nets) > 1:
            raise Problems(f"netlist: line {line}: {name} pin {pin} has {len(nets)} nets")
        if not nets:
            return self.netlist.net(f"{name}/{pin} (open)")
        return nets[0]

    def instance(self, model, name, pins, line):
        cell = model.cell
        for pin, nets in pins.items():
            direction = cell.pins.get(pin, "missing")
            if direction == "missing":
                raise Problems(f"netlist: line {line}: {name} ({cell.name}) has no pin {pin}")
            if direction not in ("input", "output"):
                raise Problems(f"netlist: line {line}: {name} ({cell.name}) pin {pin} is {direction}")
            if pin not in cell.buses and len(nets) > 1:
                raise Problems(f"netlist: line {line}: {name} pin {pin} has {len(nets)} nets")
        if model.kind in ("macro", "gate"):
            for pin, nets in pins.items():
                if cell.pins[pin] == "output":
                    for net in nets:
                        self.drive(net, ("source", self.source(model.kind, f"{name}/{pin}")), name)
            return
        if model.kind == "latch":
            self.latches += 1
        if model.kind in ("flop", "latch"):
            state = self.source(model.kind, name)
            for pin, (_, inverted) in model.outputs.items():
                for net in pins.get(pin, []):
                    self.drive(net, ("state", state, inverted), name)
            if model.kind == "flop":
                self.flops.append((name, state, self.single(pins, model.data, name, line), model.data_inverted))
            return
        for pin, (function, inputs) in model.outputs.items():
            for net in pins.get(pin, []):
                self.drive(net, ("logic", function, [self.single(pins, input, name, line) for input in inputs]), name)

    def finish(self):
        """Gives each undriven net a source of its own, so that a cone that reaches
        one can name it."""
        self.driver.extend([None] * (len(self.netlist.names) - len(self.driver)))
        for net, driver in enumerate(self.driver):
            if driver is None:
                self.driver[net] = ("source", self.source("open", self.netlist.names[net]))

    def supports(self):
        """Bit vector of the sources behind every net."""
        support = [None] * len(self.driver)
        for start in range(len(self.driver)):
            if support[start] is not None:
                continue
            stack = [start]
            active = set()
            while stack:
                net = stack[-1]
                if support[net] is not None:
                    stack.pop()
                    continue
                driver = self.driver[net]
                if driver[0] == "constant":
                    support[net] = 0
                elif driver[0] == "state":
                    support[net] = 1 << driver[1]
                elif driver[0] == "source":
                    support[net] = 1 << driver[1]
                else:
                    waiting = [input for input in driver[2] if support[input] is None]
                    if waiting:
                        if net in active:
                            raise Problems(f"netlist: combinational loop through {self.netlist.names[net]}")
                        active.add(net)
                        stack.extend(waiting)
                        continue
                    value = 0
                    for input in driver[2]:
                        value |= support[input]
                    support[net] = value
                active.discard(net)
                stack.pop()
        return support


# HELD VALUES
def register_of(name):
    """The flop's register: its name without the mapping suffix and bit index."""
    base = re.sub(r"\$_\w+_$", "", name)
    return re.sub(r"\[\d+\]$", "", base)


PATTERNS = {}


def patterns(count):
    """Truth table of each of count variables, over 2**count rows."""
    if count not in PATTERNS:
        rows = 1 << count
        result = []
        for index in range(count):
            width = 1 << index
            value = ((1 << width) - 1) << width
            span = 2 * width
            while span < rows:
                value |= value << span
                span *= 2
            result.append(value)
        PATTERNS[count] = ((1 << rows) - 1, result)
    return PATTERNS[count]


class Cone:
    """Logic cone of one net, cut to at most LEAVES inputs, seen from one flop.

    The flop holds when some choice of the inputs outside its register makes its
    data pin equal its stored value for every value of the register. A cut net
    that reads the own output is replaced by the functions of the stored value
    that it can take (0, 1, the value or its inverse), found in a cone of its own.
    Inside that cone, such nets count as free inputs.
    """

    def __init__(self, design, support, flop, own_mask, root=None, nested=False):
        self.design = design
        self.support = support
        self.name, self.state, self.data, self.data_inverted = flop
        self.own_mask = own_mask
        self.root = self.data if root is None else root
        self.nested = nested
        self.leaves = {self.root: 0}
        self.inside = set()
        self.heap = []
        self.grow()

    def logic(self, net):
        driver = self.design.driver[net]
        return driver if driver[0] == "logic" else None

    def expand(self, net, limit):
        driver = self.logic(net)
        if driver is None or net not in self.leaves:
            return False
        depth = self.leaves[net]
        new = {input for input in driver[2] if input > 1 and input not in self.leaves and input not in self.inside}
        if len(self.leaves) - 1 + len(new) > limit:
            return False
        del self.leaves[net]
        self.inside.add(net)
        for input in new:
            self.leaves[input] = depth + 1
            heapq.heappush(self.heap, (self.rank(input), input))
        return True

    def rank(self, net):
        # Nets that read the own register go before the rest, so that a carry or
        # compare of the register is seen whole where the limit allows.
        return (0 if self.support[net] & self.own_mask else 1, self.leaves[net])

    def feedback_path(self):
        """Shortest chain of nets from the root back to the own output."""
        own = 1 << self.state
        parent = {self.root: None}
        queue = [self.root]
        for net in queue:
            driver = self.design.driver[net]
            if driver[:2] == ("state", self.state):
                path = []
                while net is not None:
                    path.append(net)
                    net = parent[net]
                return path[::-1]
            if driver[0] != "logic":
                continue
            for input in driver[2]:
                if input not in parent and self.support[input] & own:
                    parent[input] = net
                    queue.append(input)
        return []

    def grow(self):
        # The shortest path back to the own output is opened first, past the
        # usual limit if need be, so that the limit cuts side inputs instead.
        for net in self.feedback_path()[:-1]:
            if not self.expand(net, FEEDBACK_LEAVES):
                break
        self.heap = [(self.rank(net), net) for net in self.leaves]
        heapq.heapify(self.heap)
        while self.heap:
            _, net = heapq.heappop(self.heap)
            self.expand(net, max(LEAVES, len(self.leaves)))

    def table(self):
        """Truth table of the root over the cut inputs, the mask of all rows, the
        pattern of each variable (the stored value first), and the variables that
        must be taken at every value. The others are chosen once."""
        own_bit = 1 << self.state
        count = 1
        own = [0]
        cut = {}
        state_variable = {self.state: 0}
        forms = {}
        for net in self.leaves:
            driver = self.design.driver[net]
            if driver[0] == "state":
                if driver[1] not in state_variable:
                    state_variable[driver[1]] = count
                    if self.own_mask >> driver[1] & 1:
                        own.append(count)
                    count += 1
                continue
            bits = self.support[net]
            if bits & own_bit and not self.nested:
                forms[net] = Cone(self.design, self.support, (self.name, self.state, self.data, self.data_inverted),
                                  self.own_mask, root=net, nested=True).forms()
                if forms[net]:
                    choices = (len(forms[net]) - 1).bit_length()
                    cut[net] = list(range(count, count + choices))
                    count += choices
                    continue
            # A net that follows the own register in every choice takes every value.
            cut[net] = [count]
            if (bits & ~self.own_mask) == 0 or net in forms:
                own.append(count)
            count += 1
        if count > VARIABLES:
            raise Problems(f"{self.name}: {count} inputs in the cone of {self.design.netlist.names[self.root]}")
        full, pattern = patterns(count)
        stored = pattern[0]
        values = {0: 0, 1: full}
        for net in self.leaves:
            driver = self.design.driver[net]
            if driver[0] == "state":
                values[net] = pattern[state_variable[driver[1]]] ^ (full if driver[2] else 0)
            elif net in forms and forms[net]:
                choices = cut[net]
                value = 0
                for code in range(1 << len(choices)):
                    form = forms[net][min(code, len(forms[net]) - 1)]
                    rows = full
                    for place, variable in enumerate(choices):
                        rows &= pattern[variable] if code >> place & 1 else full ^ pattern[variable]
                    value |= rows & {"0": 0, "1": full, "value": stored, "inverse": full ^ stored}[form]
                values[net] = value
            else:
                values[net] = pattern[cut[net][0]]
        return self.value(self.root, values, full), full, pattern, own

    def value(self, net, values, full):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in values:
                stack.pop()
                continue
            _, function, inputs = self.design.driver[current]
            waiting = [input for input in inputs if input not in values]
            if waiting:
                stack.extend(waiting)
                continue
            values[current] = function(full, *(values[input] for input in inputs)) & full
            stack.pop()
        return values[net]

    @staticmethod
    def for_every(equal, full, pattern, own):
        for index in own:
            stride = 1 << index
            low = full ^ pattern[index]
            both = equal & (equal >> stride) & low
            equal = both | (both << stride)
        return equal

    def forms(self):
        root, full, pattern, own = self.table()
        stored = pattern[0]
        found = []
        for form, target in (("0", 0), ("1", full), ("value", stored), ("inverse", full ^ stored)):
            if self.for_every(full ^ root ^ target, full, pattern, own):
                found.append(form)
        return found

    def held(self):
        data, full, pattern, own = self.table()
        hold = pattern[0] ^ (full if self.data_inverted else 0)
        return self.for_every(full ^ data ^ hold, full, pattern, own) != 0


# ALLOW LIST
def read_allow(path):
    rows = []
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        text = line.strip()
        if not text or text.startswith("#"):
            continue
        words = text.split(None, 1)
        if len(words) < 2:
            raise Problems(f"allow list: line {number}: {words[0]} has no reason")
        # Only * and ? are wildcards, because instance names hold brackets.
        pattern = re.compile("".join(".*" if char == "*" else "." if char == "?" else re.escape(char)
                                     for char in words[0]) + "$")
        rows.append({"line": number, "glob": words[0], "pattern": pattern, "reason": words[1], "matches": 0})
    return rows


def main():
    parser = argparse.ArgumentParser(description="Lists the flip-flops that keep their value through a path from "
                                                 "their own output, and fails on any that the allow list lacks.")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--allow", default=str(ALLOW))
    args = parser.parse_args()
    start = time.time()

    try:
        for path in [args.netlist, args.allow] + args.liberty:
            if not Path(path).is_file():
                raise Problems(f"missing file {path}")
        allow = read_allow(args.allow)
        cells = read_liberty(args.liberty)
        netlist = Netlist(args.netlist)
        design = Design(netlist, cells)
        design.finish()
        support = design.supports()
    except Problems as problem:
        print(f"ERROR {problem}")
        print("HELD REGISTERS FAIL")
        return 1

    problems = []
    masks = {}
    for name, state, _, _ in design.flops:
        register = register_of(name)
        masks[register] = masks.get(register, 0) | (1 << state)
    open_mask = 0
    for index, (kind, _) in enumerate(design.sources):
        if kind == "open":
            open_mask |= 1 << index

    feedback = 0
    held = []
    for flop in design.flops:
        name, state, data, _ = flop
        if support[data] & open_mask:
            opens = [design.sources[index][1] for index in range(len(design.sources))
                     if (support[data] & open_mask) >> index & 1]
            problems.append(f"{name}: data cone reaches undriven net {opens[0]}")
            continue
        if not support[data] >> state & 1:
            continue
        feedback += 1
        try:
            if Cone(design, support, flop, masks[register_of(name)]).held():
                held.append(name)
        except Problems as problem:
            problems.append(str(problem))

    listed = 0
    unlisted = []
    for name in sorted(held):
        row = next((row for row in allow if row["pattern"].match(name)), None)
        if row:
            row["matches"] += 1
            listed += 1
            print(f"listed {name}")
        else:
            unlisted.append(name)
    for name in unlisted:
        print(f"HELD {name}")
    for row in allow:
        if not row["matches"]:
            problems.append(f"allow list line {row['line']}: {row['glob']} matches no held flip-flop")
    for problem in problems:
        print(f"ERROR {problem}")

    print(f"netlist: {args.netlist}, {design.cell_count} cells, {design.physical} without logic, "
          f"{design.latches} latches")
    print(f"held registers: {len(design.flops)} flip-flops read, {feedback} with their own output in their data cone, "
          f"{len(held)} held, {listed} listed, {len(unlisted)} unlisted ({time.time() - start:.0f} s)")
    failed = bool(unlisted or problems)
    print("HELD REGISTERS FAIL" if failed else "HELD REGISTERS PASS")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
