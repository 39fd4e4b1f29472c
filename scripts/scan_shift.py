#!/usr/bin/env python3
import argparse
import fnmatch
import json
import re
import sys
import zlib
from pathlib import Path

FLAVOR = re.compile(r"^(?P<base>.+)_ASAP7_75t_(?P<flavor>L|R|SL)$")
SIMPLE_NAME = re.compile(r"^[A-Za-z_][A-Za-z0-9_$]*$")
TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<attribute>\(\*.*?\*\))
  | (?P<directive>`[^\n]*)
  | (?P<name>\\\S+|[A-Za-z_][\w$]*)
  | (?P<number>\d+'[bB][01xXzZ_]+|\d+)
  | (?P<symbol>[][(){}.,;:#])
  | (?P<other>.)
""", re.S | re.X)
DECLARATIONS = {"input", "output", "inout", "wire"}
MARGIN = 64
CLOCK_OFFSET_NS = 3.0


class Unreadable(Exception):
    pass


class ChainFault(Exception):
    pass


def read_text(path):
    try:
        return Path(path).read_text(errors="replace")
    except OSError as error:
        raise Unreadable(str(error)) from error


def plain(name):
    """the name of an identifier token, with an escape kept only where the name needs it"""
    if name.startswith("\\"):
        name = name[1:]
        return name if SIMPLE_NAME.match(name) else "\\" + name
    return name


def verilog_name(name):
    return name + " " if name.startswith("\\") else name


def display_name(name):
    return name[1:] if name.startswith("\\") else name


# structural netlists

class Module:
    def __init__(self, name, path):
        self.name = name
        self.path = path
        self.ports = []
        self.directions = {}
        self.ranges = {}
        self.instances = []
        self.defined = set()

    def bits(self, name):
        span = self.ranges.get(name)
        if span is None:
            return [name]
        high, low = span
        step = -1 if high >= low else 1
        return [f"{name}[{index}]" for index in range(high, low + step, step)]


class Instance:
    def __init__(self, master, name):
        self.master = master
        self.name = name
        self.pins = {}
        self.spans = {}


class Lexer:
    def __init__(self, text, path):
        self.text = text
        self.path = path
        self.matches = TOKEN.finditer(text)
        self.line = 1
        self.ahead = None

    def _advance(self):
        for match in self.matches:
            kind = match.lastgroup
            value = match.group()
            line = self.line
            self.line += value.count("\n")
            if kind in ("space", "comment", "attribute"):
                continue
            if kind == "directive":
                if not value.startswith("`timescale"):
                    raise Unreadable(f"{self.path}:{line}: directive '{value.strip()}'")
                continue
            if kind == "other":
                raise Unreadable(f"{self.path}:{line}: unexpected '{value}'")
            return kind, value, line, match.start(), match.end()
        return None, None, self.line, len(self.text), len(self.text)

    def peek(self):
        if self.ahead is None:
            self.ahead = self._advance()
        return self.ahead

    def next(self):
        token = self.peek()
        self.ahead = None
        return token

    def expect(self, value):
        kind, found, line, start, end = self.next()
        if found != value:
            raise Unreadable(f"{self.path}:{line}: expected '{value}', found '{found}'")
        return start, end

    def name(self):
        kind, value, line, start, end = self.next()
        if kind != "name":
            raise Unreadable(f"{self.path}:{line}: expected a name, found '{value}'")
        return plain(value)

    def number(self):
        kind, value, line, start, end = self.next()
        if kind != "number" or "'" in value:
            raise Unreadable(f"{self.path}:{line}: expected a number, found '{value}'")
        return int(value)


def read_range(lexer):
    lexer.expect("[")
    high = lexer.number()
    lexer.expect(":")
    low = lexer.number()
    lexer.expect("]")
    return high, low


def read_declaration(lexer, module, keyword):
    span = None
    if lexer.peek()[1] == "[":
        span = read_range(lexer)
    while True:
        name = lexer.name()
        if keyword != "wire":
            if name not in module.ports:
                raise Unreadable(f"{lexer.path}:{lexer.line}: {keyword} {name} is not a port of {module.name}")
            module.directions[name] = keyword
        if span is not None:
            if module.ranges.get(name, span) != span:
                raise Unreadable(f"{lexer.path}:{lexer.line}: {name} declared with two ranges")
            module.ranges[name] = span
        module.defined.add(name)
        kind, value, line, start, end = lexer.next()
        if value == ";":
            return
        if value != ",":
            raise Unreadable(f"{lexer.path}:{line}: unreadable declaration at '{value}'")


def read_expression(lexer, module):
    """the bits of a connection, most significant first"""
    kind, value, line, start, end = lexer.next()
    if value == "{":
        bits = []
        while True:
            bits += read_expression(lexer, module)
            kind, value, line, start, end = lexer.next()
            if value == "}":
                return bits
            if value != ",":
                raise Unreadable(f"{lexer.path}:{line}: unreadable concatenation at '{value}'")
    if kind == "number":
        match = re.fullmatch(r"(\d+)'[bB]([01xXzZ_]+)", value)
        if not match:
            raise Unreadable(f"{lexer.path}:{line}: unreadable constant '{value}'")
        digits = match.group(2).replace("_", "").lower()
        width = int(match.group(1))
        digits = digits.rjust(width, "0")[-width:]
        return [f"1'b{digit}" for digit in digits]
    if kind != "name":
        raise Unreadable(f"{lexer.path}:{line}: unreadable connection at '{value}'")
    name = plain(value)
    if name not in module.defined:
        raise Unreadable(f"{lexer.path}:{line}: {display_name(name)} is not declared in {module.name}")
    if lexer.peek()[1] != "[":
        return module.bits(name)
    lexer.expect("[")
    high = lexer.number()
    low = high
    if lexer.peek()[1] == ":":
        lexer.expect(":")
        low = lexer.number()
    lexer.expect("]")
    declared = module.ranges.get(name)
    if declared is None or not min(declared) <= min(high, low) <= max(high, low) <= max(declared):
        raise Unreadable(f"{lexer.path}:{line}: {display_name(name)}[{high}:{low}] is outside its declaration")
    step = -1 if high >= low else 1
    return [f"{name}[{index}]" for index in range(high, low + step, step)]


def read_instance(lexer, module, master):
    instance = Instance(master, lexer.name())
    if lexer.peek()[1] == "[":
        raise Unreadable(f"{lexer.path}:{lexer.line}: instance array {instance.name}")
    lexer.expect("(")
    if lexer.peek()[1] == ")":
        lexer.next()
    else:
        while True:
            kind, value, line, start, end = lexer.next()
            if value != ".":
                raise Unreadable(f"{lexer.path}:{line}: {display_name(instance.name)} has a connection by position")
            pin = lexer.name()
            lexer.expect("(")
            begin = lexer.peek()[3]
            bits = [] if lexer.peek()[1] == ")" else read_expression(lexer, module)
            finish = lexer.peek()[3]
            lexer.expect(")")
            if pin in instance.pins:
                raise Unreadable(f"{lexer.path}:{line}: pin {pin} of {display_name(instance.name)} connected twice")
            instance.pins[pin] = bits
            instance.spans[pin] = (begin, finish)
            kind, value, line, start, end = lexer.next()
            if value == ")":
                break
            if value != ",":
                raise Unreadable(f"{lexer.path}:{line}: unreadable connections of {display_name(instance.name)}")
    lexer.expect(";")
    module.instances.append(instance)


def read_netlist(path):
    text = read_text(path)
    lexer = Lexer(text, path)
    modules = {}
    while True:
        kind, value, line, start, end = lexer.next()
        if kind is None:
            break
        if value != "module":
            raise Unreadable(f"{path}:{line}: '{value}' outside a module")
        module = Module(lexer.name(), path)
        if module.name in modules:
            raise Unreadable(f"{path}:{line}: module {module.name} defined twice")
        modules[module.name] = module
        if lexer.peek()[1] == "(":
            lexer.next()
            if lexer.peek()[1] != ")":
                while True:
                    if lexer.peek()[1] in DECLARATIONS:
                        raise Unreadable(f"{path}:{line}: {module.name} has a port list with declarations")
                    module.ports.append(lexer.name())
                    kind, value, line, start, end = lexer.next()
                    if value == ")":
                        break
                    if value != ",":
                        raise Unreadable(f"{path}:{line}: unreadable port list of {module.name}")
            else:
                lexer.next()
        lexer.expect(";")
        while True:
            kind, value, line, start, end = lexer.peek()
            if kind is None:
                raise Unreadable(f"{path}: module {module.name} has no endmodule")
            if value == "endmodule":
                lexer.next()
                break
            if kind != "name":
                raise Unreadable(f"{path}:{line}: unreadable statement at '{value}'")
            lexer.next()
            if value in DECLARATIONS:
                read_declaration(lexer, module, value)
            elif value in ("assign", "reg", "always", "initial", "parameter", "localparam", "defparam", "generate"):
                raise Unreadable(f"{path}:{line}: '{value}' in a gate-level netlist")
            else:
                master = plain(value)
                if lexer.peek()[1] == "#":
                    raise Unreadable(f"{path}:{line}: parameters on {master}")
                read_instance(lexer, module, master)
        missing = [port for port in module.ports if port not in module.directions]
        if missing:
            raise Unreadable(f"{path}: ports without a direction in {module.name}: {' '.join(missing[:5])}")
    if not modules:
        raise Unreadable(f"{path}: no module")
    return modules, text


# cell models, headers only

MODEL = re.compile(r"\bmodule\s+(\\\S+|\w+)\s*(?:\((.*?)\))?\s*;(.*?)\bendmodule\b", re.S)
PORT_DECLARATION = re.compile(r"\b(input|output|inout)\b\s*(?:wire|reg|logic)?\s*(?:\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*([^;]*)")


def read_models(paths):
    models = {}
    for path in paths:
        text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", read_text(path), flags=re.S)
        found = 0
        for match in MODEL.finditer(text):
            name, header, body = plain(match.group(1)), match.group(2) or "", match.group(3)
            ports, directions, ranges = [], {}, {}
            if re.search(r"\b(input|output|inout)\b", header):
                direction, span = None, None
                for item in header.split(","):
                    declared = PORT_DECLARATION.match(item.strip())
                    if declared:
                        direction = declared.group(1)
                        span = (int(declared.group(2)), int(declared.group(3))) if declared.group(2) else None
                        item = declared.group(4)
                    pin = item.strip()
                    if not SIMPLE_NAME.match(pin) or direction is None:
                        raise Unreadable(f"{path}: unreadable port '{pin}' of {name}")
                    ports.append(pin)
                    directions[pin] = direction
                    if span:
                        ranges[pin] = span
            else:
                ports = [pin.strip() for pin in header.split(",") if pin.strip()]
                for statement in body.split(";"):
                    declared = PORT_DECLARATION.match(statement.strip())
                    if not declared:
                        continue
                    for pin in declared.group(4).split(","):
                        directions[pin.strip()] = declared.group(1)
                        if declared.group(2):
                            ranges[pin.strip()] = (int(declared.group(2)), int(declared.group(3)))
            if any(pin not in directions for pin in ports):
                raise Unreadable(f"{path}: ports of {name} without a direction")
            models.setdefault(name, {"ports": ports, "directions": directions, "ranges": ranges, "path": str(path)})
            found += 1
        if not found:
            raise Unreadable(f"{path}: no module")
    return models


def model_of(master, models):
    """(model, kit model that a wrapper maps it to, or None)"""
    if master in models:
        return models[master], None
    match = FLAVOR.match(master)
    if match:
        twin = f"{match.group('base')}_ASAP7_75t_R"
        if twin in models:
            return models[twin], twin
    raise Unreadable(f"no simulation model for {master}")


def pin_bits(model, pin):
    span = model["ranges"].get(pin)
    if span is None:
        return [pin]
    high, low = span
    step = -1 if high >= low else 1
    return [f"{pin}[{index}]" for index in range(high, low + step, step)]


def cell_kind(master):
    base = FLAVOR.match(master).group("base") if FLAVOR.match(master) else master
    if re.match(r"^(BUF|HB)", base):
        return "buffer"
    if re.match(r"^(INV|CKINV)", base):
        return "inverter"
    if base.startswith("ICG"):
        return "clock gate"
    if base.startswith("SDFH"):
        return "scan flop"
    if re.match(r"^(DFF|SDF|DHL|DLL)", base):
        return "other sequential"
    return None


# chain tracing

class Level:
    """the drivers and scan elements of one module, and the chains that run through it"""

    def __init__(self, module, models, lower):
        self.module = module
        self.models = models
        self.lower = lower
        self.drivers = {}
        self.by_name = {}
        self.chains = {}
        self.clock_cache = {}
        for port in module.ports:
            if module.directions[port] == "input":
                for bit in module.bits(port):
                    self.drivers[bit] = ("port", bit)
        for instance in module.instances:
            self.by_name[instance.name] = instance
            model = lower[instance.master].interface if instance.master in lower else model_of(instance.master, models)[0]
            for pin, bits in instance.pins.items():
                if pin not in model["directions"]:
                    raise Unreadable(f"{module.name}: {instance.master} has no pin {pin} ({display_name(instance.name)})")
                expected = len(pin_bits(model, pin))
                if bits and len(bits) != expected:
                    raise Unreadable(f"{module.name}: {display_name(instance.name)}.{pin} has {len(bits)} bits, not {expected}")
                if model["directions"][pin] != "output":
                    continue
                for pin_bit, net in zip(pin_bits(model, pin), bits):
                    if net.startswith("1'b"):
                        raise Unreadable(f"{module.name}: output {display_name(instance.name)}.{pin_bit} tied to {net}")
                    if net in self.drivers:
                        raise Unreadable(f"{module.name}: net {display_name(net)} has two drivers")
                    self.drivers[net] = ("pin", instance, pin_bit)

    @property
    def interface(self):
        module = self.module
        return {"ports": module.ports, "directions": module.directions, "ranges": module.ranges}

    def net(self, instance, pin_bit):
        pin, _, index = pin_bit.partition("[")
        bits = instance.pins.get(pin)
        if not bits:
            raise ChainFault(f"{display_name(instance.name)}.{pin_bit} is not connected")
        if not index:
            return bits[0]
        model = self.lower[instance.master].interface if instance.master in self.lower else model_of(instance.master, self.models)[0]
        return bits[pin_bits(model, pin).index(pin_bit)]

    def source(self, net, what):
        """trace a scan input back through buffers and inverters: (kind, key, inverted)"""
        inverted = False
        for _ in range(10000):
            if net.startswith("1'b"):
                raise ChainFault(f"{what} is tied to {net}")
            driver = self.drivers.get(net)
            if driver is None:
                raise ChainFault(f"{what} comes from net {display_name(net)}, which has no driver")
            if driver[0] == "port":
                return ("port", driver[1]), inverted
            _, instance, pin_bit = driver
            if instance.master in self.lower:
                return ("lower", instance.name, pin_bit), inverted
            kind = cell_kind(instance.master)
            if kind == "scan flop" and pin_bit == "QN":
                return ("flop", instance.name), inverted
            if kind in ("buffer", "inverter") and pin_bit == "Y":
                inverted ^= kind == "inverter"
                net = self.net(instance, "A")
                continue
            raise ChainFault(f"{what} comes from {instance.master} {display_name(instance.name)}.{pin_bit}")
        raise ChainFault(f"{what} runs through a loop of buffers")

    def clock(self, net, what):
        """the clock port behind a net, through the tree and its gates: (port, inverted)"""
        if net in self.clock_cache:
            return self.clock_cache[net]
        trail, inverted = [], False
        while True:
            if net in self.clock_cache:
                port, rest = self.clock_cache[net]
                inverted ^= rest
                break
            trail.append((net, inverted))
            driver = self.drivers.get(net)
            if driver is None:
                raise ChainFault(f"clock of {what} comes from net {display_name(net)}, which has no driver")
            if driver[0] == "port":
                port = driver[1]
                break
            _, instance, pin_bit = driver
            kind = cell_kind(instance.master)
            if kind in ("buffer", "inverter") and pin_bit == "Y":
                inverted ^= kind == "inverter"
                net = self.net(instance, "A")
            elif kind == "clock gate" and pin_bit == "GCLK":
                net = self.net(instance, "CLK")
            else:
                raise ChainFault(f"clock of {what} comes from {instance.master} {display_name(instance.name)}.{pin_bit}")
            if len(trail) > 10000:
                raise ChainFault(f"clock of {what} runs through a loop")
        for step, at in trail:
            self.clock_cache[step] = (port, inverted ^ at)
        return port, inverted

    def trace(self, scan_in, scan_out):
        module = self.module
        for port in (scan_in, scan_out):
            if port not in module.directions:
                raise ChainFault(f"{module.name} has no port {port}")
        successor = {}

        def link(sink, net, what):
            source, inverted = self.source(net, what)
            if source in successor:
                raise ChainFault(f"{self.describe(source)} feeds both {self.describe(successor[source][0])} and {self.describe(sink)}")
            successor[source] = (sink, inverted)

        flops = []
        for instance in module.instances:
            if instance.master in self.lower:
                chains = self.lower[instance.master].chains
                for chain in chains.values():
                    link(("lower", instance.name, chain["in"]), self.net(instance, chain["in"]),
                         f"{display_name(instance.name)}.{chain['in']}")
            elif cell_kind(instance.master) == "scan flop":
                flops.append(instance.name)
                link(("flop", instance.name), self.net(instance, "SI"), f"{display_name(instance.name)}.SI")
            elif "SI" in instance.pins:
                raise ChainFault(f"{instance.master} {display_name(instance.name)} is a scan cell this check does not know")
        for bit in module.bits(scan_out):
            link(("port", bit), bit, bit)

        visited = set()
        for start in module.bits(scan_in):
            index = int(start[start.index("[") + 1:-1]) if "[" in start else 0
            node = ("port", start)
            length, inverted, clocks, own = 0, False, set(), []
            while True:
                if node not in successor:
                    raise ChainFault(f"{start} ends at {self.describe(node)}, which feeds no scan input")
                node, through = successor[node]
                inverted ^= through
                if node in visited:
                    raise ChainFault(f"{start} meets {self.describe(node)} a second time")
                visited.add(node)
                if node[0] == "port":
                    break
                if node[0] == "flop":
                    instance = self.by_name[node[1]]
                    length += 1
                    inverted ^= True
                    own.append(node[1])
                    clocks.add(self.clock(self.net(instance, "CLK"), display_name(node[1])))
                else:
                    instance = self.by_name[node[1]]
                    chain = next(chain for chain in self.lower[instance.master].chains.values() if chain["in"] == node[2])
                    length += chain["length"]
                    inverted ^= chain["inverting"]
                    port, polarity = self.clock(self.net(instance, chain["clock"]), f"{display_name(instance.name)}.{chain['clock']}")
                    clocks.add((port, polarity ^ chain["clock_inverted"]))
                    node = ("lower", node[1], chain["out"])
            if node[1] != start.replace(scan_in, scan_out, 1):
                raise ChainFault(f"{start} arrives at {node[1]}")
            if length == 0:
                raise ChainFault(f"{start} reaches {node[1]} through no flip-flop")
            if len(clocks) != 1:
                raise ChainFault(f"{start} shifts on more than one clock: {sorted(clocks)}")
            clock, clock_inverted = clocks.pop()
            self.chains[index] = {"in": start, "out": node[1], "length": length, "inverting": inverted,
                                  "clock": clock, "clock_inverted": clock_inverted, "flops": own}
        missed = [name for name in flops if ("flop", name) not in visited]
        if missed:
            raise ChainFault(f"{len(missed)} scan flip-flops of {module.name} are on no chain, "
                             f"such as {display_name(missed[0])}")
        return self.chains

    def describe(self, node):
        if node[0] == "port":
            return node[1]
        if node[0] == "flop":
            return display_name(node[1])
        return f"{display_name(node[1])}.{node[2]}"


def levels_of(modules, models, top, scan_in, scan_out):
    traced = {}

    def build(name, seen):
        if name in traced:
            return traced[name]
        if name in seen:
            raise Unreadable(f"{name} contains itself")
        module = modules[name]
        lower = {}
        for instance in module.instances:
            if instance.master in modules and instance.master not in lower:
                lower[instance.master] = build(instance.master, seen | {name})
        level = Level(module, models, lower)
        level.trace(scan_in, scan_out)
        traced[name] = level
        return level

    return build(top, set()), traced


# chain reports of the flow

REPORT_CHAIN = re.compile(r"^chain (\d+) clock (\S+) flops (\d+) first (\S+) last (\S+)$")
REPORT_WARNING = re.compile(r"^warning: chain \d+ holds \d+ flops, over the limit of \d+$")


def compare_report(path, level):
    listed = {}
    for number, line in enumerate(read_text(path).splitlines(), 1):
        line = line.strip()
        if not line or REPORT_WARNING.match(line):
            continue
        match = REPORT_CHAIN.match(line)
        if not match:
            raise Unreadable(f"{path}:{number}: unreadable line '{line}'")
        index = int(match.group(1))
        first, last = (re.sub(r"\\(.)", r"\1", name) for name in match.group(4, 5))
        listed[index] = (match.group(2), int(match.group(3)), first, last)
    if not listed:
        raise Unreadable(f"{path}: no chain")
    faults = []
    for index, (clock, length, first, last) in sorted(listed.items()):
        chain = level.chains.get(index)
        if chain is None:
            faults.append(f"chain {index} of {path} is not in {level.module.name}")
            continue
        flops = [display_name(name) for name in chain["flops"]]
        found = (chain["clock"], chain["length"], flops[0] if flops else "", flops[-1] if flops else "")
        if found != (clock, length, first, last):
            faults.append(f"chain {index}: {path} lists {clock} {length} {first} {last}, the netlist has {' '.join(map(str, found))}")
    for index in sorted(set(level.chains) - set(listed)):
        if level.chains[index]["flops"]:
            faults.append(f"chain {index} of {level.module.name} is not in {path}")
    return faults


# flow settings

def read_settings(path):
    text = read_text(path)
    found = {}
    for name in ("scan_clocks", "scan_exclude"):
        match = re.search(rf"^set {name} \{{(.*)\}}\s*$", text, re.M)
        if not match:
            raise Unreadable(f"{path}: no '{name}'")
        found[name] = match.group(1)
    clocks = {}
    body = found["scan_clocks"]
    for clock, indices in re.findall(r"(\S+)\s+\{([^}]*)\}", body):
        for index in indices.split():
            if not index.isdigit():
                raise Unreadable(f"{path}: unreadable chain index '{index}'")
            clocks[int(index)] = clock
    if not clocks or re.sub(r"(\S+)\s+\{([^}]*)\}", "", body).strip():
        raise Unreadable(f"{path}: unreadable scan_clocks '{body}'")
    return clocks, found["scan_exclude"].split()


def compare_settings(path, level):
    clocks, excluded = read_settings(path)
    faults = []
    for index, chain in sorted(level.chains.items()):
        if not chain["flops"]:
            continue
        if index not in clocks:
            faults.append(f"chain {index} of {level.module.name} is not in the scan_clocks of {path}")
        elif clocks[index] != chain["clock"]:
            faults.append(f"chain {index} shifts on {chain['clock']}, and {path} puts it on {clocks[index]}")
    for index in sorted(set(clocks) - set(level.chains)):
        faults.append(f"{path} sets chain {index}, which {level.module.name} does not have")
    for instance in level.module.instances:
        if cell_kind(instance.master) != "other sequential":
            continue
        if not any(fnmatch.fnmatchcase(display_name(instance.name), pattern) for pattern in excluded):
            faults.append(f"{instance.master} {display_name(instance.name)} is no scan flip-flop and not excluded")
    return faults


# shift-mode constraints

def read_shift_sdc(path):
    unit = None
    clocks, cases = {}, {}
    for number, line in enumerate(read_text(path).splitlines(), 1):
        line = line.split("#", 1)[0].strip()
        words = line.split()
        if not words:
            continue
        if words[0] == "set_units":
            match = re.search(r"-time\s+(ps|ns)\b", line)
            if match:
                unit = match.group(1)
        elif words[0] == "create_clock":
            match = re.fullmatch(r"create_clock\s+-name\s+(\S+)\s+-period\s+([\d.]+)\s+\[get_ports\s+(\S+)\]", line)
            if not match:
                raise Unreadable(f"{path}:{number}: unreadable clock '{line}'")
            clocks[match.group(3)] = float(match.group(2))
        elif words[0] == "set_case_analysis":
            match = re.fullmatch(r"set_case_analysis\s+([01])\s+\[get_ports\s+(\S+)\]", line)
            if not match:
                raise Unreadable(f"{path}:{number}: unreadable case value '{line}'")
            cases[match.group(2)] = int(match.group(1))
    if not clocks:
        raise Unreadable(f"{path}: no clock")
    if unit is None:
        raise Unreadable(f"{path}: no time unit")
    scale = 0.001 if unit == "ps" else 1.0
    return {port: period * scale for port, period in clocks.items()}, cases


# testbench

def seed_of(seed, index):
    return (zlib.crc32(f"{seed}:{index}".encode()) & 0xFFFFFFFF) or 1


def testbench(module, chains, periods, cases, scan_in, scan_out, seed):
    order = sorted(chains)
    slots = {index: slot for slot, index in enumerate(order)}
    clocks = sorted({chains[index]["clock"] for index in order})
    cycles = {clock: max(chains[index]["length"] for index in order if chains[index]["clock"] == clock) + MARGIN
              for clock in clocks}
    depth = max(cycles.values()) + 1
    lines = ["`timescale 1ns/1ps", "module scan_shift_tb;", ""]

    lines.append("  // stimulus")
    for port in module.ports:
        width = len(module.bits(port))
        vector = f"[{width - 1}:0] " if port in module.ranges else ""
        name = verilog_name(port)
        if module.directions[port] == "output":
            if port == scan_out:
                lines.append(f"  wire {vector}{name};")
            continue
        if port in clocks:
            value = "1'b0"
        elif port in cases:
            value = f"{width}'d{cases[port]}"
        else:
            value = f"{width}'d0"
        lines.append(f"  reg {vector}{name} = {value};")
    lines.append("")

    connections = []
    for port in module.ports:
        if module.directions[port] == "output" and port != scan_out:
            connections.append(f"    .{verilog_name(port)}()")
        else:
            connections.append(f"    .{verilog_name(port)}({verilog_name(port)})")
    lines.append(f"  {verilog_name(module.name)} dut (")
    lines.append(",\n".join(connections))
    lines.append("  );")
    lines.append("")

    count = len(order)
    lines += [
        "  // xorshift32 pattern, one a chain",
        "  function [31:0] advance(input [31:0] state);",
        "    reg [31:0] value;",
        "    begin",
        "      value = state ^ (state << 13);",
        "      value = value ^ (value >> 17);",
        "      advance = value ^ (value << 5);",
        "    end",
        "  endfunction",
        "",
        f"  reg [31:0] state [0:{count - 1}];",
        f"  reg [{depth - 1}:0] sent [0:{count - 1}];",
        f"  integer compared [0:{count - 1}];",
        f"  integer mismatches [0:{count - 1}];",
        f"  integer first_mismatch [0:{count - 1}];",
        "  integer clocks_done = 0;",
        "",
        "  task start(input integer slot, input integer bit_index, input [31:0] seed);",
        "    begin",
        "      state[slot] = seed;",
        "      sent[slot] = 0;",
        "      sent[slot][0] = seed[0];",
        f"      {verilog_name(scan_in)}[bit_index] = seed[0];",
        "      compared[slot] = 0;",
        "      mismatches[slot] = 0;",
        "      first_mismatch[slot] = -1;",
        "    end",
        "  endtask",
        "",
        "  // After a chain's length in edges, scan_out shows the first bit sent.",
        "  task step(input integer slot, input integer bit_index, input integer length, input inverting, input integer edges);",
        "    reg expected;",
        "    begin",
        "      if (edges >= length) begin",
        "        expected = sent[slot][edges - length] ^ inverting;",
        "        compared[slot] = compared[slot] + 1;",
        f"        if ({verilog_name(scan_out)}[bit_index] !== expected) begin",
        "          if (mismatches[slot] == 0) first_mismatch[slot] = edges;",
        "          mismatches[slot] = mismatches[slot] + 1;",
        "        end",
        "      end",
        "      state[slot] = advance(state[slot]);",
        "      sent[slot][edges] = state[slot][0];",
        f"      {verilog_name(scan_in)}[bit_index] = state[slot][0];",
        "    end",
        "  endtask",
        "",
        "  initial begin",
    ]
    for index in order:
        lines.append(f"    start({slots[index]}, {index}, 32'h{seed_of(seed, index):08x});")
    lines += ["  end", ""]

    # The clocks are asynchronous in this mode, so each runs with its own offset.
    for number, clock in enumerate(clocks):
        half = periods[clock] / 2
        name = verilog_name(clock)
        lines += [
            f"  // {display_name(clock)}, {cycles[clock]} cycles",
            "  initial begin : " + re.sub(r"\W", "_", display_name(clock)) + "_shift",
            "    integer edges;",
            f"    #{CLOCK_OFFSET_NS * number + 1.0:.3f};",
            f"    for (edges = 1; edges <= {cycles[clock]}; edges = edges + 1) begin",
            f"      #{half:.3f} {name} = 1'b1;",
            f"      #{half:.3f} {name} = 1'b0;",
        ]
        for index in order:
            chain = chains[index]
            if chain["clock"] == clock:
                lines.append(f"      step({slots[index]}, {index}, {chain['length']}, 1'b{int(chain['inverting'])}, edges);")
        lines += ["    end", "    clocks_done = clocks_done + 1;", "  end", ""]

    limit = max(cycles[clock] * periods[clock] for clock in clocks) + CLOCK_OFFSET_NS * len(clocks) + 100.0
    lines += [
        "  // a run that outlasts every clock's cycles has stalled",
        "  initial begin",
        f"    #{limit:.3f};",
        '    $error("scan shift did not finish");',
        "    $finish;",
        "  end",
        "",
        "  // results",
        "  initial begin",
        f"    wait (clocks_done == {len(clocks)});",
    ]
    for index in order:
        slot = slots[index]
        lines += [
            f'    $display("scan chain {index} compared %0d mismatches %0d first %0d", '
            f"compared[{slot}], mismatches[{slot}], first_mismatch[{slot}]);",
            f'    if (mismatches[{slot}] != 0 || compared[{slot}] == 0) $error("scan chain {index} does not shift its pattern");',
        ]
    lines += ['    $display("scan shift end");', "    $finish;", "  end", "", "endmodule", ""]
    return "\n".join(lines), cycles


def wrappers(masters, models):
    lines = ["`timescale 1ns/1ps", ""]
    for master in sorted(masters):
        model, twin = model_of(master, models)
        if twin is None:
            continue
        ports = model["ports"]
        lines.append(f"module {master}" + (f" ({', '.join(ports)});" if ports else ";"))
        for pin in ports:
            span = model["ranges"].get(pin)
            vector = f"[{span[0]}:{span[1]}] " if span else ""
            lines.append(f"  {model['directions'][pin]} {vector}{pin};")
        if ports:
            lines.append(f"  {twin} model ({', '.join(f'.{pin}({pin})' for pin in ports)});")
        lines += ["endmodule", ""]
    return "\n".join(lines)


# breaking one chain in the simulated copy

def break_chain(level, texts, index, skip):
    chain = level.chains.get(index)
    if chain is None:
        raise ChainFault(f"no chain {index} in {level.module.name}")
    flops = chain["flops"]
    if len(flops) != chain["length"]:
        raise ChainFault(f"chain {index} runs through a lower level, so it can be broken only in that level's own run")
    if skip < 1 or len(flops) < skip + 2:
        raise ChainFault(f"chain {index} has {len(flops)} flip-flops, too few to skip {skip}")
    at = max(len(flops) // 2, skip + 1)
    target = level.by_name[flops[at]]
    source = level.by_name[flops[at - skip - 1]]
    begin, finish = source.spans["QN"]
    text = texts[level.module.path]
    source_text = text[begin:finish].strip()
    begin, finish = target.spans["SI"]
    texts[level.module.path] = text[:begin] + source_text + text[finish:]
    return (f"SI of {display_name(flops[at])} taken from {display_name(flops[at - skip - 1])}, "
            f"so chain {index} skips {skip} flip-flop{'s' if skip > 1 else ''}")


def generate(args):
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    for name in ("tb.v", "cells.v", "files.f", "chains.json", "sim.log", "sim.log.status"):
        (out / name).unlink(missing_ok=True)
    for stale in out.glob("broken_*.v"):
        stale.unlink()

    modules, texts = {}, {}
    for path in args.netlist:
        found, text = read_netlist(path)
        for name, module in found.items():
            if name in modules:
                raise Unreadable(f"module {name} is in {modules[name].path} and {path}")
            modules[name] = module
        texts[path] = text
    if args.level not in modules:
        raise Unreadable(f"no module {args.level} in {' '.join(args.netlist)}")
    models = read_models(args.cell_models + args.models)
    top, levels = levels_of(modules, models, args.level, args.scan_in, args.scan_out)

    faults = []
    for item in args.report:
        name, _, path = item.partition("=")
        if name not in levels or not path:
            raise Unreadable(f"--report {item}: expected MODULE=FILE with a module of the design")
        faults += compare_report(path, levels[name])
    for item in args.settings:
        name, _, path = item.partition("=")
        if name not in levels or not path:
            raise Unreadable(f"--settings {item}: expected MODULE=FILE with a module of the design")
        faults += compare_settings(path, levels[name])
    if faults:
        raise ChainFault("; ".join(faults))

    periods, cases = read_shift_sdc(args.sdc)
    for chain in top.chains.values():
        if chain["clock"] not in periods:
            raise ChainFault(f"{chain['in']} shifts on {chain['clock']}, which the shift constraints do not clock")
        if chain["clock_inverted"]:
            raise ChainFault(f"{chain['in']} shifts on the falling edge of {chain['clock']}")
    for port in cases:
        if top.module.directions.get(port) != "input":
            raise ChainFault(f"case value on {port}, which is no input of {args.level}")

    broken = None
    if args.break_chain is not None:
        broken = break_chain(top, texts, args.break_chain, args.break_skip)

    masters = {instance.master for module in modules.values() for instance in module.instances} - set(modules)
    netlists = []
    for path in args.netlist:
        if broken and path == top.module.path:
            copy = out / f"broken_{Path(path).name}"
            copy.write_text(texts[path])
            netlists.append(copy.absolute())
        else:
            netlists.append(Path(path).absolute())
    text, cycles = testbench(top.module, top.chains, periods, cases, args.scan_in, args.scan_out, args.seed)
    (out / "tb.v").write_text(text)
    (out / "cells.v").write_text(wrappers(masters, models))
    files = [*netlists, *(Path(path).absolute() for path in args.models), (out / "cells.v").absolute(), (out / "tb.v").absolute()]
    (out / "files.f").write_text("".join(f"{path}\n" for path in files))

    listing = []
    for index, chain in sorted(top.chains.items()):
        listing.append({"chain": index, "clock": display_name(chain["clock"]), "length": chain["length"],
                        "inverting": chain["inverting"], "compare": cycles[chain["clock"]] - chain["length"] + 1})
    (out / "chains.json").write_text(json.dumps({"level": args.level, "seed": args.seed, "broken": broken,
                                                 "chains": listing}, indent=1) + "\n")
    print(f"{args.level}: {len(listing)} chains, {sum(chain['length'] for chain in listing)} flip-flops, "
          f"testbench in {out / 'tb.v'}")
    return 0


# results

RESULT = re.compile(r"^scan chain (\d+) compared (\d+) mismatches (\d+) first (-?\d+)$")


def check(args):
    out = Path(args.out)
    expected = json.loads(read_text(out / "chains.json"))
    status_text = read_text(out / "sim.log.status").strip()
    if not re.fullmatch(r"\d+", status_text):
        raise Unreadable(f"{out / 'sim.log.status'}: unreadable status '{status_text}'")
    status = int(status_text)
    results, ended, errors = {}, False, []
    for line in read_text(out / "sim.log").splitlines():
        text = line.strip()
        match = RESULT.match(text)
        if match:
            index = int(match.group(1))
            if index in results:
                raise Unreadable(f"chain {index} reported twice")
            results[index] = tuple(int(value) for value in match.group(2, 3, 4))
        elif text == "scan shift end":
            ended = True
        elif re.search(r"\berror\b", text, re.I) and "does not shift its pattern" not in text:
            errors.append(text)

    passed = status == 0 and ended and not errors
    if expected["broken"]:
        print(f"broken copy: {expected['broken']}")
    for chain in expected["chains"]:
        index = chain["chain"]
        result = results.get(index)
        if result is None:
            verdict, detail = "FAIL", "no result"
        else:
            compared, mismatches, first = result
            good = compared == chain["compare"] and mismatches == 0
            verdict = "PASS" if good else "FAIL"
            detail = f"{compared} bits compared" + (f", {mismatches} wrong from edge {first}" if mismatches else "")
            if compared != chain["compare"]:
                detail += f", {chain['compare']} expected"
        passed &= verdict == "PASS"
        parity = "inverting" if chain["inverting"] else "non-inverting"
        print(f"chain {index:<3} {chain['clock']:<9} length {chain['length']:<5} {parity:<14} {verdict}  ({detail})")
    unknown = sorted(set(results) - {chain["chain"] for chain in expected["chains"]})
    if unknown:
        print(f"results for chains that were not generated: {unknown}")
        passed = False
    if status != 0:
        print(f"simulator exit status {status}")
    if not ended:
        print("the simulation did not reach its end")
    for line in errors[:10]:
        print(f"simulator: {line}")
    print("SCAN SHIFT PASS" if passed else "SCAN SHIFT FAIL")
    return 0 if passed else 1


def main():
    parser = argparse.ArgumentParser(description="Scan shift simulation of a gate-level netlist: testbench and check.")
    commands = parser.add_subparsers(dest="command", required=True)
    make = commands.add_parser("generate", help="trace the chains and write the testbench")
    make.add_argument("--level", required=True, help="module to simulate")
    make.add_argument("--netlist", action="append", required=True, help="netlist of the level, and of each module below it")
    make.add_argument("--sdc", required=True, help="shift-mode constraints, for the clocks and the case values")
    make.add_argument("--cell-models", nargs="+", required=True, help="cell models of the kit")
    make.add_argument("--models", nargs="*", default=[], help="models of the macros")
    make.add_argument("--report", action="append", default=[], help="MODULE=FILE chain report to compare with")
    make.add_argument("--settings", action="append", default=[], help="MODULE=FILE flow settings with the chains' clocks")
    make.add_argument("--scan-in", default="scan_in")
    make.add_argument("--scan-out", default="scan_out")
    make.add_argument("--seed", type=int, default=1)
    make.add_argument("--break-chain", type=int, help="reconnect one scan input of this chain in the simulated copy")
    make.add_argument("--break-skip", type=int, default=2, help="flip-flops that the broken chain skips")
    make.add_argument("--out", required=True)
    judge = commands.add_parser("check", help="read the simulation log against the traced chains")
    judge.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        return generate(args) if args.command == "generate" else check(args)
    except (Unreadable, ChainFault, ValueError, KeyError, json.JSONDecodeError) as error:
        print(f"scan_shift: ERROR {error}")
        print("SCAN SHIFT FAIL")
        return 2


if __name__ == "__main__":
    sys.exit(main())
