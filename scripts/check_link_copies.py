#!/usr/bin/env python3
# Configuration link copy check
import argparse
import os
import re
import sys
from collections import defaultdict

TOKEN = re.compile(r"//[^\n]*|/\*.*?\*/|\(\*.*?\*\)|\\\S+|\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|"
                   r"[A-Za-z_][A-Za-z0-9_$]*|\d+|\S", re.S)
DECLARATIONS = {"input", "output", "inout", "wire"}

# Kit cells on a traced path
# Pin directions of kit cells follow the kit's pin names, and a pin of any
# other name is taken as a load, so a misread pin can only make the check fail.
KIT_OUTPUTS = {"Y", "Q", "QN", "GCLK", "CON", "SN", "H", "L"}
FLOP = re.compile(r"^(DFF|SDF)")
BUFFER = re.compile(r"^(BUF|HB\d|INV|CKINV)")
TIE = re.compile(r"^TIE(HI|LO)")


class NetlistError(Exception):
    pass


class Module:
    def __init__(self, name):
        self.name = name
        self.ranges = {}
        self.directions = {}
        self.statements = []
        self.instances = []
        self.aliases = []


def tokenize(path):
    with open(path) as handle:
        text = handle.read()
    line = 1
    position = 0
    for match in TOKEN.finditer(text):
        line += text.count("\n", position, match.start())
        position = match.start()
        token = match.group(0)
        if token.startswith(("//", "/*", "(*")):
            continue
        yield token, line


def split_modules(path):
    modules = {}
    current = None
    statement = []
    start = 0
    for token, line in tokenize(path):
        if not statement:
            start = line
        if token == "endmodule":
            if current is None or statement:
                raise NetlistError(f"{path}:{line}: endmodule inside a statement or outside a module")
            current = None
            continue
        if token != ";":
            statement.append(token)
            continue
        if statement[0] == "module":
            if current is not None:
                raise NetlistError(f"{path}:{start}: module {statement[1]} inside module {current.name}")
            current = Module(statement[1].lstrip("\\"))
            modules[current.name] = current
        elif current is None:
            raise NetlistError(f"{path}:{start}: statement outside a module")
        else:
            current.statements.append((start, statement))
        statement = []
    if current is not None or statement:
        raise NetlistError(f"{path} ends inside a module or a statement, so it is cut short")
    return modules


def name_of(token):
    return token[1:] if token.startswith("\\") else token


def is_name(token):
    return token.startswith("\\") or re.match(r"^[A-Za-z_][A-Za-z0-9_$]*$", token) is not None


def read_declaration(module, tokens):
    # Read the range and the names
    kind = tokens[0]
    rest = tokens[1:]
    if rest and rest[0] in ("wire", "reg"):
        rest = rest[1:]
    bits = None
    if rest and rest[0] == "[":
        if len(rest) < 5 or rest[2] != ":" or rest[4] != "]":
            raise NetlistError("a range that is not [msb:lsb]")
        bits = (int(rest[1]), int(rest[3]))
        rest = rest[5:]
    names = rest[0::2]
    if not names or any(not is_name(name) for name in names) or any(comma != "," for comma in rest[1::2]):
        raise NetlistError("a declaration that is not a list of names")
    for name in names:
        module.ranges[name_of(name)] = bits
        if kind != "wire":
            module.directions[name_of(name)] = kind


class Expression:
    """A connection or assign side, read as a list of bits, most significant first."""

    def __init__(self, module, tokens):
        self.module = module
        self.tokens = tokens
        self.position = 0

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    def take(self, expected=None):
        token = self.peek()
        if token is None or (expected is not None and token != expected):
            raise NetlistError(f"expected {expected or 'more'}, found {token or 'the end'}")
        self.position += 1
        return token

    def bits(self):
        token = self.peek()
        if token == "{":
            self.take("{")
            if re.match(r"^\d+$", self.peek() or "") and self.tokens[self.position + 1] == "{":
                count = int(self.take())
                self.take("{")
                inner = self.list_bits()
                self.take("}")
                self.take("}")
                return inner * count
            result = self.list_bits()
            self.take("}")
            return result
        if token is not None and "'" in token:
            self.take()
            return constant_bits(token)
        if token is None or not is_name(token):
            raise NetlistError(f"cannot read {token or 'an empty expression'} as a net")
        name = name_of(self.take())
        if name not in self.module.ranges:
            raise NetlistError(f"net {name} is not declared")
        declared = self.module.ranges[name]
        if self.peek() == "[":
            self.take("[")
            high = int(self.take())
            low = high
            if self.peek() == ":":
                self.take(":")
                low = int(self.take())
            self.take("]")
            if declared is None:
                raise NetlistError(f"net {name} has no range")
            return [(name, index) for index in span(high, low)]
        if declared is None:
            return [(name, None)]
        return [(name, index) for index in span(*declared)]

    def list_bits(self):
        result = self.bits()
        while self.peek() == ",":
            self.take(",")
            result += self.bits()
        return result

    def whole(self):
        result = self.bits()
        if self.peek() is not None:
            raise NetlistError(f"unexpected {self.peek()} after an expression")
        return result


def span(high, low):
    step = -1 if high >= low else 1
    return list(range(high, low + step, step))


def constant_bits(token):
    width, value = token.split("'")
    value = value.lstrip("sS")
    if value[0] not in "bB" or not width:
        raise NetlistError(f"constant {token} is not a sized binary number")
    digits = value[1:].replace("_", "")
    digits = digits.rjust(int(width), "0")[-int(width):]
    return [("'", digit) for digit in digits]


def read_instance(module, tokens):
    # Skip a parameter list
    cell, rest = name_of(tokens[0]), tokens[1:]
    if rest and rest[0] == "#":
        depth = 0
        for index, token in enumerate(rest[1:], 1):
            depth += {"(": 1, ")": -1}.get(token, 0)
            if depth == 0:
                rest = rest[index + 1:]
                break
    if len(rest) < 3 or not is_name(rest[0]) or rest[1] != "(" or rest[-1] != ")":
        raise NetlistError("an instance that is not 'cell name ( ... )'")
    name = name_of(rest[0])
    body = rest[2:-1]

    # Read each named connection
    pins = {}
    position = 0
    while position < len(body):
        if body[position] != "." or position + 2 >= len(body) or body[position + 2] != "(":
            raise NetlistError(f"instance {name}: a connection that is not .pin(net)")
        pin = name_of(body[position + 1])
        depth = 0
        end = position + 2
        while True:
            depth += {"(": 1, ")": -1}.get(body[end], 0)
            if depth == 0:
                break
            end += 1
            if end >= len(body):
                raise NetlistError(f"instance {name}: pin {pin} is not closed")
        inner = body[position + 3:end]
        pins[pin] = Expression(module, inner).whole() if inner else []
        position = end + 1
        if position < len(body):
            if body[position] != ",":
                raise NetlistError(f"instance {name}: {body[position]} between connections")
            position += 1
    module.instances.append((cell, name, pins))


def read_module(module):
    for line, tokens in module.statements:
        try:
            if tokens[0] in DECLARATIONS:
                read_declaration(module, tokens)
        except (NetlistError, ValueError, IndexError) as error:
            raise NetlistError(f"line {line}: cannot parse the statement, {error}")
    for line, tokens in module.statements:
        try:
            if tokens[0] in DECLARATIONS:
                continue
            if tokens[0] == "assign":
                equal = tokens.index("=")
                left = Expression(module, tokens[1:equal]).whole()
                right = Expression(module, tokens[equal + 1:]).whole()
                if len(left) != len(right):
                    raise NetlistError(f"{len(left)} bits assigned from {len(right)}")
                module.aliases += list(zip(left, right))
            elif tokens[0] in ("module", "reg", "always", "initial", "parameter", "localparam", "defparam"):
                raise NetlistError(f"'{tokens[0]}' in a gate-level module")
            else:
                read_instance(module, tokens)
        except (NetlistError, ValueError, IndexError) as error:
            raise NetlistError(f"line {line}: cannot parse the statement, {error}")


class Nets:
    """Connectivity of one module, with assigned nets joined."""

    def __init__(self, module, modules, engine_cell):
        self.parent = {}
        for left, right in module.aliases:
            self.join(left, right)
        self.pins = defaultdict(list)
        self.cells = {}
        self.connections = {}
        for cell, name, pins in module.instances:
            self.cells[name] = cell
            self.connections[name] = pins
            for pin, bits in pins.items():
                for offset, bit in enumerate(bits):
                    if bit[0] == "'":
                        continue
                    index = len(bits) - 1 - offset if len(bits) > 1 else None
                    output = self.is_output(cell, pin, modules, engine_cell)
                    self.pins[self.find(bit)].append((name, pin, index, output))
        self.ports = defaultdict(list)
        for name, direction in module.directions.items():
            declared = module.ranges[name]
            for index in span(*declared) if declared else [None]:
                self.ports[self.find((name, index))].append((name, index, direction))

    def find(self, bit):
        if bit[0] == "'":
            return bit
        root = bit
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while self.parent.get(bit, bit) != root:
            self.parent[bit], bit = root, self.parent[bit]
        return root

    def join(self, left, right):
        left, right = self.find(left), self.find(right)
        if left[0] == "'" and right[0] == "'":
            return
        if left[0] == "'":
            left, right = right, left
        if left != right:
            self.parent[left] = right

    @staticmethod
    def is_output(cell, pin, modules, engine_cell):
        if cell in modules:
            return modules[cell].directions.get(pin) == "output"
        if cell == engine_cell:
            return False
        return pin in KIT_OUTPUTS

    def net(self, name, pin):
        return [self.find(bit) for bit in self.connections[name][pin]]


def bit_name(pin, index):
    return pin if index is None else f"{pin}[{index}]"


def trace_back(nets, net):
    """The flop or tie behind a net, through buffers and inverters."""
    for _ in range(64):
        if net[0] == "'":
            return "tie", f"constant {net[1]}"
        drivers = [entry for entry in nets.pins[net] if entry[3]]
        ports = [entry for entry in nets.ports[net] if entry[2] == "input"]
        if len(drivers) + len(ports) != 1:
            what = ", ".join([f"{name}/{pin}" for name, pin, _, _ in drivers] +
                             [f"port {bit_name(name, index)}" for name, index, _ in ports]) or "nothing"
            return "error", f"has {len(drivers) + len(ports)} drivers ({what})"
        if ports:
            return "error", f"is driven by port {bit_name(ports[0][0], ports[0][1])}"
        name, pin, _, _ = drivers[0]
        cell = nets.cells[name]
        if FLOP.match(cell):
            return "flop", name
        if TIE.match(cell):
            return "tie", name
        if BUFFER.match(cell) and "A" in nets.connections[name] and pin == "Y":
            net = nets.net(name, "A")[0]
            continue
        return "error", f"is driven through {name} ({cell}), not a flop, buffer or inverter"
    return "error", "runs through more than 64 buffers"


def trace_forward(nets, flop):
    """Every load that a flop reaches, through buffers and inverters."""
    loads = []
    others = []
    pending = [(net, flop) for pin in nets.connections[flop] if pin in KIT_OUTPUTS for net in nets.net(flop, pin)]
    seen = set()
    while pending:
        net, driver = pending.pop()
        if net in seen or net[0] == "'":
            continue
        seen.add(net)
        for name, index, _ in nets.ports[net]:
            others.append(f"port {bit_name(name, index)}")
        for name, pin, index, output in nets.pins[net]:
            cell = nets.cells[name]
            if output:
                if name != driver:
                    others.append(f"{name}/{pin} (a second driver)")
            elif BUFFER.match(cell) and pin == "A" and "Y" in nets.connections[name]:
                pending += [(next_net, name) for next_net in nets.net(name, "Y")]
            else:
                loads.append((name, pin, index))
    return loads, others


def count(number, noun):
    return f"{number} {noun}" if number == 1 else f"{number} {noun}s"


def main():
    parser = argparse.ArgumentParser(description="Check that every engine has its own configuration link copy")
    parser.add_argument("netlist", help="synthesized netlist of the top")
    parser.add_argument("--top", default="btc_top")
    parser.add_argument("--engine-cell", default="btc_engine")
    parser.add_argument("--engines", nargs="+", default=["u_engine0", "u_engine1", "u_engine2", "u_engine3"])
    parser.add_argument("--copy", default="u_config_link.g_engine[{index}].",
                        help="name prefix of an engine's copy, {index} being the engine's place in --engines")
    parser.add_argument("--pin-prefix", default="cfg_", help="engine pins that the copy drives")
    parser.add_argument("--bits", type=int, default=17, help="pin bits per engine")
    parser.add_argument("--tied", nargs="*", default=[], help="pin bits that synthesis ties to a constant")
    args = parser.parse_args()

    # Read the netlist
    if not os.path.isfile(args.netlist):
        print(f"check_link_copies: FAIL: netlist {args.netlist} not found")
        return 1
    print(f"reading {args.netlist}", flush=True)
    try:
        modules = split_modules(args.netlist)
        if args.top not in modules:
            raise NetlistError(f"top module {args.top} not in {args.netlist}")
        for module in modules.values():
            read_module(module)
    except (NetlistError, UnicodeDecodeError) as error:
        print(f"check_link_copies: FAIL: {error}")
        return 1
    top = modules[args.top]
    nets = Nets(top, modules, args.engine_cell)
    flops = sorted(name for name, cell in nets.cells.items() if FLOP.match(cell))
    print(f"top {args.top}: {len(nets.cells)} instances, {len(flops)} flops", flush=True)

    # Judge each engine's pins and its copy
    problems = []
    expected = args.bits - len(args.tied)
    for index, engine in enumerate(args.engines):
        copy = args.copy.format(index=index)
        own = [name for name in flops if name.startswith(copy)]
        failures = []
        if nets.cells.get(engine) != args.engine_cell:
            problems.append(f"{engine}: no {args.engine_cell} instance of that name")
            print(f"{engine}: no {args.engine_cell} instance of that name")
            continue
        if len(own) != expected:
            failures.append(f"{copy.rstrip('.')} has {len(own)} flops, expected {expected}")

        # Trace each pin bit back to its flop
        drivers = {}
        tied = []
        for pin, bits in sorted(nets.connections[engine].items()):
            if not pin.startswith(args.pin_prefix):
                continue
            for offset, bit in enumerate(bits):
                index_in_pin = len(bits) - 1 - offset if len(bits) > 1 else None
                label = bit_name(pin, index_in_pin)
                kind, found = trace_back(nets, nets.find(bit))
                if kind == "tie":
                    tied.append(label)
                    if label not in args.tied:
                        failures.append(f"{engine}/{label} is tied ({found}) but not listed as tied")
                elif kind == "error":
                    failures.append(f"{engine}/{label} {found}")
                else:
                    if label in args.tied:
                        failures.append(f"{engine}/{label} is listed as tied but driven by {found}")
                    drivers[label] = found
        pin_bits = sum(len(bits) for pin, bits in nets.connections[engine].items() if pin.startswith(args.pin_prefix))
        if pin_bits != args.bits:
            failures.append(f"{engine} has {pin_bits} {args.pin_prefix} pin bits, expected {args.bits}")
        for label in args.tied:
            if label not in tied and label not in drivers:
                failures.append(f"{engine}/{label} is listed as tied but not connected")

        # Check that each flop is its own copy's and feeds only its pin
        for label, flop in sorted(drivers.items()):
            if not flop.startswith(copy):
                failures.append(f"{engine}/{label} is driven by {flop}, not by a flop of {copy.rstrip('.')}")
                continue
            register = flop[len(copy):].split("$")[0]
            if register != label[len(args.pin_prefix):]:
                failures.append(f"{engine}/{label} is driven by {flop}, whose name gives another bit")
            loads, others = trace_forward(nets, flop)
            for name, pin, load_index in loads:
                if name != engine or bit_name(pin, load_index) != label:
                    others.append(f"{name}/{bit_name(pin, load_index)}")
            if others:
                failures.append(f"{flop} also drives {', '.join(sorted(others)[:4])}"
                                + (f" and {len(others) - 4} more" if len(others) > 4 else ""))

        # Report the engine
        driving = len(set(drivers.values()))
        print(f"{engine}: {len(drivers)} pin bits from {driving} flops, {len(tied)} tied"
              f" ({', '.join(tied) or 'none'}), {len(own)} flops named {copy.rstrip('.')}", flush=True)
        for text in failures:
            print(f"  {text}")
        problems += failures

    if problems:
        print(f"check_link_copies: FAIL: {count(len(problems), 'problem')} in {args.netlist}")
        return 1
    print(f"check_link_copies: PASS: {len(args.engines)} engines, each with its own {expected} flops"
          f" and {count(len(args.tied), 'tied pin bit')}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
