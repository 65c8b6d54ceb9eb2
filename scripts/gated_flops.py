#!/usr/bin/env python3
import argparse
import re
import sys

TOKEN = re.compile(r"""
    (?P<space>\s+|//[^\n]*|/\*.*?\*/)
  | (?P<word>\\\S+|[A-Za-z_][\w$]*|\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<mark>[()\[\]{},;.#:=])
""", re.VERBOSE | re.DOTALL)

FLOP = re.compile(r"^(DFF|SDF|ASYNC_DFF)")
GATE = re.compile(r"^ICG")
PASS = re.compile(r"^(BUF|CKINVDC|HB\d|INV)")
TIE = re.compile(r"^TIE(LO|HI)")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
OUTPUTS = {"Y", "Q", "QN", "GCLK", "CON", "SN", "H", "L"}
CLOCK_PORTS = ("clk", "pclk")


class NetlistError(Exception):
    pass


def tokens(text):
    position = 0
    line = 1
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            raise NetlistError(f"line {line}: cannot read {text[position:position + 30]!r}")
        position = match.end()
        if match.lastgroup == "space":
            line += match.group().count("\n")
        else:
            yield match.group().rstrip(), line
            line += match.group().count("\n")


def name(word):
    return word[1:] if word.startswith("\\") else word


class Netlist:
    def __init__(self, path):
        try:
            with open(path) as handle:
                text = handle.read()
        except OSError as error:
            raise NetlistError(str(error))
        self.stream = list(tokens(text))
        self.index = 0
        self.module = None
        self.ports = {}
        self.instances = {}
        self.aliases = {}
        self.read()

    # TOKEN STREAM
    def peek(self):
        if self.index >= len(self.stream):
            raise NetlistError("unexpected end of file")
        return self.stream[self.index][0]

    def take(self, expected=None):
        word = self.peek()
        if expected is not None and word != expected:
            raise NetlistError(f"line {self.stream[self.index][1]}: expected {expected!r}, found {word!r}")
        self.index += 1
        return word

    def statement(self):
        words = []
        while self.peek() != ";":
            words.append(self.take())
        self.take(";")
        return words

    # NET EXPRESSIONS
    def expression(self):
        word = self.take()
        if word == "{":
            bits = []
            while True:
                bits += self.expression()
                if self.take() == "}":
                    return bits
        if "'" in word or word.isdigit():
            return [None]
        if self.peek() == "[":
            self.take("[")
            high = self.take()
            if self.peek() == ":":
                self.take(":")
                low = self.take()
                self.take("]")
                step = 1 if int(high) >= int(low) else -1
                return [f"{name(word)}[{bit}]" for bit in range(int(high), int(low) - step, -step)]
            self.take("]")
            return [f"{name(word)}[{high}]"]
        return [name(word)]

    # MODULE
    def read(self):
        while self.index < len(self.stream):
            word = self.take()
            if word != "module":
                raise NetlistError(f"line {self.stream[self.index - 1][1]}: expected a module, found {word!r}")
            if self.module is not None:
                raise NetlistError("more than one module: the netlist must be flat")
            self.module = name(self.take())
            self.statement()
            while self.peek() != "endmodule":
                self.item()
            self.take("endmodule")
        if self.module is None:
            raise NetlistError("no module")

    def item(self):
        line = self.stream[self.index][1]
        word = self.peek()
        if word in ("input", "output", "inout"):
            words = self.statement()
            for port in " ".join(words[1:]).replace("]", "] ").split(","):
                self.ports[name(port.split()[-1])] = word
        elif word in ("wire", "supply0", "supply1", "tri"):
            self.statement()
        elif word == "assign":
            self.take()
            left = self.expression()
            self.take("=")
            right = self.expression()
            self.take(";")
            if len(left) != len(right):
                raise NetlistError(f"line {line}: assign of unequal widths")
            for target, source in zip(left, right):
                self.aliases[target] = source
        else:
            cell = name(self.take())
            if self.peek() == "#":
                raise NetlistError(f"line {line}: parameters on {cell} are not read")
            instance = name(self.take())
            self.take("(")
            pins = {}
            while self.peek() != ")":
                self.take(".")
                pin = self.take()
                self.take("(")
                pins[pin] = self.expression() if self.peek() != ")" else []
                self.take(")")
                if self.peek() == ",":
                    self.take(",")
            self.take(")")
            self.take(";")
            if instance in self.instances:
                raise NetlistError(f"line {line}: instance {instance} twice")
            self.instances[instance] = (cell, pins)

    # CONNECTIVITY
    def resolve(self, net):
        seen = set()
        while net in self.aliases and net not in seen:
            seen.add(net)
            net = self.aliases[net]
        return net

    def drivers(self):
        driver = {}
        for instance, (cell, pins) in self.instances.items():
            for pin, bits in pins.items():
                if pin in OUTPUTS:
                    for bit in bits:
                        if bit is not None:
                            driver[bit] = instance
        return driver


def clock_path(netlist, driver, instance):
    # Clock port that feeds a flop, and the clock gates on the way. A clock
    # pin held by a tie cell (a spare flop) has no port.
    gates = []
    source = instance
    pin = "CLK"
    for _ in range(1000):
        bits = netlist.instances[source][1].get(pin, [])
        if len(bits) != 1 or bits[0] is None:
            raise NetlistError(f"{instance}: pin {pin} of {source} on its clock path is not connected")
        net = netlist.resolve(bits[0])
        if netlist.ports.get(re.sub(r"\[\d+\]$", "", net)) == "input":
            return net, gates
        source = driver.get(net)
        if source is None:
            raise NetlistError(f"{instance}: clock net {net} has no driver")
        cell = netlist.instances[source][0]
        if TIE.match(cell):
            return None, gates
        if GATE.match(cell):
            gates.append(source)
            pin = "CLK"
        elif PASS.match(cell):
            pin = "A"
        else:
            raise NetlistError(f"{instance}: clock passes through {source} ({cell})")
    raise NetlistError(f"{instance}: clock path loops")


def main():
    parser = argparse.ArgumentParser(description="Share of flops behind clock gates, from a flat netlist.")
    parser.add_argument("netlist")
    parser.add_argument("--min-pct", type=float, default=90.0)
    parser.add_argument("--lanes", default="u_sss.", help="instance prefix whose gate levels are counted")
    args = parser.parse_args()

    try:
        netlist = Netlist(args.netlist)
        driver = netlist.drivers()
        flops = [instance for instance, (cell, _) in netlist.instances.items() if FLOP.match(cell)]
        if not flops:
            raise NetlistError("no flip-flops found")
        gated = 0
        held = 0
        roots = {}
        lane_levels = {}
        for flop in flops:
            root, gates = clock_path(netlist, driver, flop)
            if root is None:
                held += 1
                continue
            if root not in CLOCK_PORTS:
                raise NetlistError(f"{flop}: clock comes from port {root}")
            roots[root] = roots.get(root, 0) + 1
            gated += bool(gates)
            if flop.startswith(args.lanes):
                lane_levels[len(gates)] = lane_levels.get(len(gates), 0) + 1
    except NetlistError as error:
        print(f"gated_flops: {args.netlist}: {error}")
        return 2

    # Flops with a tied clock pin (spares) count as ungated
    share = 100.0 * gated / len(flops)
    print(f"flops {len(flops)}, gated {gated}, by clock " + ", ".join(f"{root} {count}" for root, count in sorted(roots.items()))
          + f", clock pin tied {held}")
    if lane_levels:
        lane_flops = sum(lane_levels.values())
        two_levels = sum(count for levels, count in lane_levels.items() if levels >= 2)
        print(f"{args.lanes}* flops {lane_flops} by gate levels: " + ", ".join(f"{levels} {count}" for levels, count in sorted(lane_levels.items())))
        print(f"FIGURE sss_two_level_pct {100.0 * two_levels / lane_flops:.1f}")
    print(f"FIGURE gated_flop_pct {share:.1f}")
    if share < args.min_pct:
        print(f"gated_flops: FAIL, {share:.1f}% is below {args.min_pct}%")
        return 1
    print("gated_flops: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
