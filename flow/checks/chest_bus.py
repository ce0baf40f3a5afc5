#!/usr/bin/env python3
"""Checks that chest_out is chest_in two clk cycles later, bit by bit, in the top's netlist."""
import argparse
import collections
import re
import sys

TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<number>\d*'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+)
  | (?P<name>[A-Za-z_][\w$]*)
  | (?P<punct>[()\[\]{},.;:=\#])
""", re.S | re.X)

BUFFER = re.compile(r"^(BUF|HB)\w*_ASAP7_75t_\w+$")
# CKINVDC cells are inverters too (Y = !A): the resizer put them on three
# bits of stage A's outputs on run top-ports, which the check then failed.
INVERTER = re.compile(r"^(INV|CKINVDC)\w*_ASAP7_75t_\w+$")
REGISTER = re.compile(r"^(DFFH|SDFH)\w*_ASAP7_75t_\w+$")
OUTPUTS = {"Q": 0, "QN": 1}
# Loads on the scan path (SI pins, a tile's scan_in, the top's scan_out) are
# passed over, since scan_en is held at 0 in function.
SCAN_PORT = re.compile(r"^scan_(in|out)\[\d+\]$")


class NetlistError(Exception):
    pass


def tokens(text):
    position = 0
    found = []
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            line = text.count("\n", 0, position) + 1
            raise NetlistError(f"line {line}: cannot read {text[position:position + 40]!r}")
        position = match.end()
        kind = match.lastgroup
        if kind in ("space", "comment"):
            continue
        value = match.group(kind)
        if kind == "escaped":
            value = value[1:]
        found.append((kind, value))
    return found


class Parser:
    def __init__(self, text):
        self.items = tokens(text)
        self.index = 0
        self.widths = {}
        self.inputs = set()
        self.outputs = set()
        self.instances = []
        self.aliases = []
        self.modules = []
        self.open_outputs = []

    def peek(self):
        return self.items[self.index][1] if self.index < len(self.items) else None

    def take(self, expected=None):
        if self.index >= len(self.items):
            raise NetlistError("unexpected end of file")
        kind, value = self.items[self.index]
        if expected is not None and value != expected:
            raise NetlistError(f"expected {expected!r} near {self.context()}")
        self.index += 1
        return kind, value

    def context(self):
        window = " ".join(item[1] for item in self.items[max(0, self.index - 6):self.index + 6])
        return repr(window)

    def number(self):
        kind, value = self.take()
        if kind != "number" or not value.isdigit():
            raise NetlistError(f"expected a number near {self.context()}")
        return int(value)

    def range(self):
        self.take("[")
        high = self.number()
        low = high
        if self.peek() == ":":
            self.take(":")
            low = self.number()
        self.take("]")
        return high, low

    def bits(self, name, high, low):
        step = -1 if high >= low else 1
        return [f"{name}[{index}]" for index in range(high, low + step, step)]

    def expression(self):
        """A list of single-bit nets, most significant first."""
        if self.peek() == "{":
            self.take("{")
            nets = []
            while True:
                nets += self.expression()
                if self.peek() == ",":
                    self.take(",")
                    continue
                self.take("}")
                return nets
        kind, value = self.take()
        if kind == "number":
            if "'" not in value:
                raise NetlistError(f"bare number {value} near {self.context()}")
            size, digits = value.split("'")
            base = digits[0].lower()
            digits = digits[1:].replace("_", "")
            if base != "b" or (size and int(size) != len(digits)):
                raise NetlistError(f"constant {value} not read near {self.context()}")
            return [f"1'b{digit}" for digit in digits]
        if kind not in ("name", "escaped"):
            raise NetlistError(f"unexpected {value!r} near {self.context()}")
        if self.peek() == "[":
            high, low = self.range()
            return self.bits(value, high, low)
        width = self.widths.get(value)
        if width is None:
            return [value]
        return self.bits(value, *width)

    def declaration(self, keyword):
        width = None
        if self.peek() == "[":
            width = self.range()
        while True:
            _, name = self.take()
            if width:
                self.widths[name] = width
            nets = self.bits(name, *width) if width else [name]
            if keyword == "input":
                self.inputs.update(nets)
            elif keyword == "output":
                self.outputs.update(nets)
            elif keyword == "inout":
                raise NetlistError(f"inout port {name} is not traced")
            if self.peek() == ",":
                self.take(",")
                continue
            self.take(";")
            return

    def assign(self):
        left = self.expression()
        self.take("=")
        if self.peek() == ";":
            # OpenROAD writes an output port without a net as an empty assign.
            self.take(";")
            self.open_outputs += left
            return
        right = self.expression()
        self.take(";")
        if len(left) != len(right):
            raise NetlistError(f"assign of {len(right)} bits to {len(left)} near {self.context()}")
        self.aliases += list(zip(left, right))

    def instance(self, master):
        _, name = self.take()
        if self.peek() == "#":
            raise NetlistError(f"parameters on {name} are not read")
        self.take("(")
        pins = []
        while self.peek() != ")":
            self.take(".")
            _, pin = self.take()
            self.take("(")
            nets = [] if self.peek() == ")" else self.expression()
            self.take(")")
            pins.append((pin, nets))
            if self.peek() == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        self.instances.append((name, master, pins))

    def parse(self):
        while self.index < len(self.items):
            _, word = self.take()
            if word == "module":
                _, name = self.take()
                self.modules.append(name)
                self.take("(")
                while self.peek() != ")":
                    self.take()
                self.take(")")
                self.take(";")
            elif word == "endmodule":
                continue
            elif word in ("input", "output", "inout", "wire"):
                self.declaration(word)
            elif word == "assign":
                self.assign()
            elif self.items[self.index - 1][0] in ("name", "escaped"):
                self.instance(word)
            else:
                raise NetlistError(f"unexpected {word!r} near {self.context()}")
        if len(self.modules) != 1:
            raise NetlistError(f"expected one flat module, found {self.modules}")


class Design:
    def __init__(self, parsed):
        self.parent = {}
        for left, right in parsed.aliases:
            self.union(left, right)
        self.inputs = {self.find(net) for net in parsed.inputs}
        self.port_of = collections.defaultdict(list)
        for net in parsed.inputs | parsed.outputs:
            self.port_of[self.find(net)].append(net)
        self.output_ports = parsed.outputs
        self.masters = {}
        self.pins = {}
        self.connections = collections.defaultdict(list)
        for name, master, pins in parsed.instances:
            self.masters[name] = master
            self.pins[name] = {}
            for pin, nets in pins:
                for position, net in enumerate(nets):
                    label = pin if len(nets) == 1 else f"{pin}[{len(nets) - 1 - position}]"
                    net = self.find(net)
                    self.pins[name][label] = net
                    self.connections[net].append((name, label))

    def find(self, net):
        while self.parent.get(net, net) != net:
            net = self.parent[net]
        return net

    def union(self, left, right):
        left, right = self.find(left), self.find(right)
        if left != right:
            self.parent[left] = right

    def net(self, name):
        return self.find(name)

    def is_driver(self, instance, pin):
        master = self.masters[instance]
        if BUFFER.match(master) or INVERTER.match(master):
            return pin == "Y"
        if REGISTER.match(master):
            return pin in OUTPUTS
        return False

    def forward(self, start, inverted):
        """Loads behind buffers and inverters: (kind, name, pin, inverted) for each end."""
        ends = []
        seen = set()
        queue = [(start, inverted)]
        while queue:
            net, inverted = queue.pop()
            if net in seen:
                ends.append(("loop", net, "", inverted))
                continue
            seen.add(net)
            for port in self.port_of.get(net, []):
                if port in self.output_ports and not SCAN_PORT.match(port):
                    ends.append(("port", port, "", inverted))
            if net.startswith("1'b"):
                ends.append(("constant", net, "", inverted))
            for instance, pin in self.connections[net]:
                master = self.masters[instance]
                if self.is_driver(instance, pin):
                    continue
                if (BUFFER.match(master) or INVERTER.match(master)) and pin == "A":
                    output = self.pins[instance].get("Y")
                    if output is None:
                        ends.append(("open", instance, pin, inverted))
                    else:
                        queue.append((output, inverted ^ bool(INVERTER.match(master))))
                elif (REGISTER.match(master) and pin == "SI") or SCAN_PORT.match(pin):
                    continue
                else:
                    ends.append(("cell", instance, pin, inverted))
        return ends

    def clock_source(self, instance):
        """Follows a register's CLK back through buffers and inverters; (port, inverted) or a reason."""
        net = self.pins[instance].get("CLK")
        inverted = False
        for _ in range(256):
            if net is None:
                return None, "CLK is open"
            if net in self.inputs:
                return [port for port in self.port_of[net] if port not in self.output_ports][0], inverted
            drivers = [(name, pin) for name, pin in self.connections[net]
                       if self.masters_output(name, pin)]
            if len(drivers) != 1:
                return None, f"net {net} has {len(drivers)} known drivers"
            name, _ = drivers[0]
            master = self.masters[name]
            if not (BUFFER.match(master) or INVERTER.match(master)):
                return None, f"net {net} is driven by {master} {name}"
            inverted ^= bool(INVERTER.match(master))
            net = self.pins[name].get("A")
        return None, "clock path deeper than 256 cells"

    def masters_output(self, instance, pin):
        master = self.masters[instance]
        if BUFFER.match(master) or INVERTER.match(master):
            return pin == "Y"
        return pin in ("Y", "Q", "QN", "GCLK", "H", "L")


def register_output_ends(design, register):
    ends = []
    outputs = [pin for pin in OUTPUTS if pin in design.pins[register]]
    for pin in outputs:
        ends += design.forward(design.pins[register][pin], bool(OUTPUTS[pin]))
    return outputs, ends


def data_register(design, ends):
    """The single register D pin among ENDS, or None and a reason."""
    wrong = [end for end in ends if not (end[0] == "cell" and REGISTER.match(design.masters[end[1]]) and end[2] == "D")]
    registers = [end for end in ends if end not in wrong]
    if wrong:
        kind, name, pin, _ = wrong[0]
        master = design.masters.get(name, kind)
        return None, f"{len(wrong)} other loads, first {kind} {name} {pin} ({master})"
    if len(registers) != 1:
        return None, f"{len(registers)} register D pins"
    return registers[0], ""


def trace(design, bit, clock):
    """An empty string when bit BIT passes, else the reason."""
    port_in = f"chest_in[{bit}]"
    port_out = f"chest_out[{bit}]"
    if port_in not in design.port_of.get(design.net(port_in), []):
        return f"no port {port_in}"

    first, reason = data_register(design, design.forward(design.net(port_in), False))
    if not first:
        return f"{port_in} to stage one: {reason}"
    outputs, ends = register_output_ends(design, first[1])
    second, reason = data_register(design, ends)
    if not second:
        return f"stage one {first[1]} ({'/'.join(outputs)}) to stage two: {reason}"
    if second[1] == first[1]:
        return f"{first[1]} feeds itself"
    outputs, ends = register_output_ends(design, second[1])
    wrong = [end for end in ends if end[:2] != ("port", port_out)]
    reached = [end for end in ends if end[:2] == ("port", port_out)]
    if wrong or len(reached) != 1:
        kind, name, pin, _ = (wrong or [("nothing", "", "", 0)])[0]
        return f"stage two {second[1]} to {port_out}: {len(reached)} paths to the port, {len(wrong)} other loads, first {kind} {name} {pin}"

    inversions = first[3] + second[3] + reached[0][3]
    if inversions % 2:
        return f"odd number of inversions ({first[1]}, {second[1]})"
    for register in (first[1], second[1]):
        source, inverted = design.clock_source(register)
        if source != clock or inverted:
            return f"{register} is not clocked by the rising edge of {clock}: {source or inverted}"
    return ""


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("netlist", help="the top's flat Verilog netlist")
    parser.add_argument("--bits", type=int, default=512, help="width of chest_in and chest_out")
    parser.add_argument("--clock", default="clk", help="clock port of both stages")
    parser.add_argument("--show", type=int, default=10, help="failing bits to list")
    args = parser.parse_args()

    try:
        with open(args.netlist) as handle:
            parsed = Parser(handle.read())
        parsed.parse()
    except (OSError, NetlistError) as error:
        print(f"FAIL  chest_bus  cannot read {args.netlist}: {error}")
        sys.exit(1)
    design = Design(parsed)

    failures = []
    for bit in range(args.bits):
        reason = trace(design, bit, args.clock)
        if reason:
            failures.append((bit, reason))
    if f"chest_in[{args.bits}]" in parsed.inputs or f"chest_out[{args.bits}]" in parsed.outputs:
        failures.append((args.bits, "the bus is wider than expected"))

    for bit, reason in failures[:args.show]:
        print(f"bit {bit}: {reason}")
    verdict = "FAIL" if failures else "PASS"
    print(f"{verdict}  chest_bus  {args.bits - len(failures)} of {args.bits} bits pass through exactly two "
          f"registers on {args.clock} with even polarity, {len(failures)} fail")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
