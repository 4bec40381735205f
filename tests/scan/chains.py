#!/usr/bin/env python3
# ==============================================================================
# chains.py : scan chains traced through a gate-level netlist
# ==============================================================================
"""Writes the length, polarity and clock of every scan chain of a flat
netlist as a testbench include, traced from scan_out[i] back to scan_in[i].

A chain may pass through buffers and inverters between its flops, and
through nothing else. A statement or cell that cannot be read, and a chain
that is empty, cut, looped, started at another input or mixed in its
clocks, stops the run with an error.
"""

import argparse
import re
import sys

CHAIN_COUNT = 8
INPUT_PORT = "scan_in"
OUTPUT_PORT = "scan_out"
CLOCK_PORTS = ("clk_core", "clk_link", "clk_reg")

BUFFER_CELL = re.compile(r"sky130_fd_sc_hd__(buf|clkbuf|bufbuf|dlygate\w+|dlymetal\w+|clkdlybuf\w+)_\d+$")
INVERTER_CELL = re.compile(r"sky130_fd_sc_hd__(inv|clkinv|clkinvlp|bufinv)_\d+$")
CLOCK_GATE_CELL = re.compile(r"sky130_fd_sc_hd__(s?dlclkp)_\d+$")
TIE_CELL = re.compile(r"sky130_fd_sc_hd__conb_\d+$")


class NetlistError(Exception):
    pass


# ------------------------------------------------------------------------------
# Tokens
# ------------------------------------------------------------------------------
TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<symbol>[()\[\]{},;:.=])
""", re.VERBOSE | re.DOTALL)


def tokenize(text, path):
    tokens = []
    position = 0
    line = 1
    while position < len(text):
        match = TOKEN.match(text, position)
        if match is None:
            raise NetlistError(f"{path}:{line}: cannot read '{text[position:position + 40].splitlines()[0]}'")
        kind = match.lastgroup
        value = match.group()
        if kind not in ("space", "comment"):
            tokens.append((kind, value, line))
        line += value.count("\n")
        position = match.end()
    return tokens


# ------------------------------------------------------------------------------
# Cell models
# ------------------------------------------------------------------------------
# Only the port directions are taken. A model file may define a cell several
# times under different macros, always with the same ports.
def read_models(paths):
    outputs = {}
    module = re.compile(r"^\s*module\s+(\S+)\s*\((.*?)\)\s*;(.*?)^\s*endmodule", re.DOTALL | re.MULTILINE)
    declaration = re.compile(r"\b(input|output|inout)\b([^;]*);")
    for path in paths:
        text = re.sub(r"//[^\n]*|/\*.*?\*/", "", open(path).read(), flags=re.DOTALL)
        for match in module.finditer(text):
            name, header, body = match.groups()
            found = set()
            direction = None
            for item in header.split(","):
                words = re.sub(r"\[[^\]]*\]", " ", item).split()
                if words and words[0] in ("input", "output", "inout"):
                    direction = words[0]
                if words and direction == "output":
                    found.add(words[-1])
            for decl in declaration.finditer(body):
                names = re.sub(r"\[[^\]]*\]|\b(wire|reg|logic|signed)\b", " ", decl.group(2))
                if decl.group(1) == "output":
                    found.update(item.strip() for item in names.split(",") if item.strip())
            outputs.setdefault(name, set()).update(found)
    return outputs


# ------------------------------------------------------------------------------
# Netlist
# ------------------------------------------------------------------------------
class Netlist:
    def __init__(self):
        self.ports = {}
        self.widths = {}
        self.cells = {}
        self.pins = {}
        self.driver = {}
        self.aliases = {}


class Parser:
    def __init__(self, tokens, path):
        self.tokens = tokens
        self.index = 0
        self.path = path

    def fail(self, message):
        line = self.tokens[min(self.index, len(self.tokens) - 1)][2] if self.tokens else 0
        raise NetlistError(f"{self.path}:{line}: {message}")

    def peek(self, ahead=0):
        if self.index + ahead < len(self.tokens):
            return self.tokens[self.index + ahead]
        return ("end", "", 0)

    def take(self, value=None, kind=None):
        token = self.peek()
        if token[0] == "end":
            self.fail("unexpected end of file")
        if value is not None and token[1] != value:
            self.fail(f"expected '{value}', found '{token[1]}'")
        if kind is not None and token[0] not in kind:
            self.fail(f"expected a name, found '{token[1]}'")
        self.index += 1
        return token[1]

    def identifier(self):
        value = self.take(kind=("name", "escaped"))
        return value[1:] if value.startswith("\\") else value

    def range(self):
        self.take("[")
        high = int(self.take(kind=("number",)))
        self.take(":")
        low = int(self.take(kind=("number",)))
        self.take("]")
        return high, low

    # A net expression becomes a list of bits, most significant first
    def bits(self, netlist):
        kind, value, _ = self.peek()
        if value == "{":
            self.take("{")
            result = []
            while True:
                result.extend(self.bits(netlist))
                if self.peek()[1] == ",":
                    self.take(",")
                    continue
                self.take("}")
                return result
        if kind == "number":
            self.take()
            match = re.fullmatch(r"(\d*)'[sS]?([bB])([01xXzZ_]+)", value)
            if match is None:
                self.fail(f"constant '{value}' is not a binary literal")
            digits = match.group(3).replace("_", "").lower()
            width = int(match.group(1)) if match.group(1) else len(digits)
            digits = digits.rjust(width, "0")[-width:]
            return [f"'{digit}" for digit in digits]
        name = self.identifier()
        if self.peek()[1] == "[":
            self.take("[")
            high = int(self.take(kind=("number",)))
            if self.peek()[1] == ":":
                self.take(":")
                low = int(self.take(kind=("number",)))
                self.take("]")
                step = -1 if high >= low else 1
                return [f"{name}[{bit}]" for bit in range(high, low + step, step)]
            self.take("]")
            return [f"{name}[{high}]"]
        if name in netlist.widths:
            high, low = netlist.widths[name]
            step = -1 if high >= low else 1
            return [f"{name}[{bit}]" for bit in range(high, low + step, step)]
        return [name]

    def names(self):
        result = [self.identifier()]
        while self.peek()[1] == ",":
            self.take(",")
            result.append(self.identifier())
        self.take(";")
        return result

    def parse(self, top):
        netlist = Netlist()
        found = False
        while self.peek()[0] != "end":
            self.take("module")
            if self.identifier() == top:
                found = True
                self.module(netlist)
            else:
                while self.peek()[1] != "endmodule":
                    self.take()
                self.take("endmodule")
        if not found:
            raise NetlistError(f"{self.path}: no module {top}")
        return netlist

    def module(self, netlist):
        self.take("(")
        while self.peek()[1] != ")":
            self.identifier()
            if self.peek()[1] == ",":
                self.take(",")
        self.take(")")
        self.take(";")

        while True:
            kind, value, _ = self.peek()
            if value == "endmodule":
                self.take()
                return
            if value in ("input", "output", "inout", "wire"):
                self.take()
                bounds = self.range() if self.peek()[1] == "[" else None
                for name in self.names():
                    if bounds is not None:
                        netlist.widths[name] = bounds
                    if value != "wire":
                        netlist.ports[name] = value
                continue
            if value == "assign":
                self.take()
                left = self.bits(netlist)
                self.take("=")
                right = self.bits(netlist)
                self.take(";")
                if len(left) != len(right):
                    self.fail("assignment of unequal widths")
                for target, source in zip(left, right):
                    netlist.aliases[target] = source
                continue
            if kind in ("name", "escaped"):
                self.instance(netlist)
                continue
            self.fail(f"cannot read statement starting '{value}'")

    def instance(self, netlist):
        cell = self.identifier()
        name = self.identifier()
        if name in netlist.cells:
            self.fail(f"instance {name} declared twice")
        self.take("(")
        pins = {}
        while self.peek()[1] != ")":
            self.take(".")
            pin = self.identifier()
            self.take("(")
            pins[pin] = [] if self.peek()[1] == ")" else self.bits(netlist)
            self.take(")")
            if self.peek()[1] == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        netlist.cells[name] = cell
        netlist.pins[name] = pins


def connect(netlist, outputs):
    for name, cell in netlist.cells.items():
        if cell not in outputs:
            raise NetlistError(f"no model defines cell {cell} (instance {name})")
        for pin, nets in netlist.pins[name].items():
            if pin in outputs[cell]:
                for bit, net in enumerate(nets):
                    if net in netlist.driver:
                        raise NetlistError(f"net {net} has two drivers")
                    netlist.driver[net] = (name, pin, bit)


def resolve(netlist, net):
    seen = set()
    while net in netlist.aliases:
        if net in seen:
            raise NetlistError(f"assignments loop at {net}")
        seen.add(net)
        net = netlist.aliases[net]
    return net


def single(netlist, name, pin):
    nets = netlist.pins[name].get(pin)
    if not nets:
        raise NetlistError(f"pin {pin} of {name} is not connected")
    if len(nets) != 1:
        raise NetlistError(f"pin {pin} of {name} is not one bit")
    return resolve(netlist, nets[0])


# ------------------------------------------------------------------------------
# Tracing
# ------------------------------------------------------------------------------
# Walk back from a net through buffers and inverters. Returns the net's
# source (an instance and pin, a port or a constant), the number of
# inversions and the number of cells crossed.
def through_buffers(netlist, net, what):
    inversions = 0
    crossed = 0
    for _ in range(10000):
        net = resolve(netlist, net)
        if net.startswith("'"):
            return ("constant", net), inversions, crossed
        port = net.split("[")[0]
        if netlist.ports.get(port) == "input":
            return ("port", net), inversions, crossed
        if net not in netlist.driver:
            raise NetlistError(f"{what}: net {net} has no driver")
        name, pin, _ = netlist.driver[net]
        cell = netlist.cells[name]
        if TIE_CELL.match(cell):
            return ("constant", f"{cell} {name} pin {pin}"), inversions, crossed
        if BUFFER_CELL.match(cell) or INVERTER_CELL.match(cell):
            inversions += 1 if INVERTER_CELL.match(cell) else 0
            crossed += 1
            net = single(netlist, name, "A")
            continue
        return ("cell", name, pin), inversions, crossed
    raise NetlistError(f"{what}: buffer loop")


def clock_of(netlist, flop):
    net = single(netlist, flop, "CLK")
    inversions = 0
    for _ in range(100):
        source, flips, _ = through_buffers(netlist, net, f"clock of {flop}")
        inversions += flips
        if source[0] == "port" and source[1] in CLOCK_PORTS:
            return source[1], inversions
        if source[0] == "cell" and CLOCK_GATE_CELL.match(netlist.cells[source[1]]) and source[2] == "GCLK":
            net = single(netlist, source[1], "CLK")
            continue
        raise NetlistError(f"clock of {flop} comes from {source}, not a clock port")
    raise NetlistError(f"clock of {flop}: too many gates")


def trace(netlist, index):
    out_net = f"{OUTPUT_PORT}[{index}]"
    in_net = f"{INPUT_PORT}[{index}]"
    what = f"chain {index}"
    if netlist.ports.get(OUTPUT_PORT) != "output" or netlist.ports.get(INPUT_PORT) != "input":
        raise NetlistError(f"no ports {INPUT_PORT} and {OUTPUT_PORT}")

    flops = []
    visited = set()
    inversions = 0
    buffers = 0
    net = out_net
    while True:
        source, flips, crossed = through_buffers(netlist, net, what)
        inversions += flips
        buffers += crossed
        if source[0] == "port":
            if source[1] != in_net:
                raise NetlistError(f"{what} starts at {source[1]}, not {in_net}")
            break
        if source[0] == "constant":
            raise NetlistError(f"{what} is cut: a constant {source[1]} drives it after {len(flops)} flops")
        _, name, pin = source
        if "SCD" not in netlist.pins[name]:
            raise NetlistError(f"{what} passes through {netlist.cells[name]} {name} pin {pin}")
        if pin == "Q_N":
            inversions += 1
        elif pin != "Q":
            raise NetlistError(f"{what} leaves {name} by pin {pin}")
        if name in visited:
            raise NetlistError(f"{what} loops at {name}")
        visited.add(name)
        flops.append(name)
        net = single(netlist, name, "SCD")

    if not flops:
        raise NetlistError(f"{what} holds no scan flop")
    flops.reverse()

    clocks = set()
    for flop in flops:
        clock, flips = clock_of(netlist, flop)
        if flips % 2:
            raise NetlistError(f"{what}: {flop} is clocked on the falling edge of {clock}")
        clocks.add(clock)
    if len(clocks) != 1:
        raise NetlistError(f"{what} mixes clocks {sorted(clocks)}")
    return flops, inversions % 2, clocks.pop(), buffers


# ------------------------------------------------------------------------------
# Output
# ------------------------------------------------------------------------------
def write_include(path, netlist_path, chains):
    lengths = ", ".join(str(len(chain[0])) for chain in chains)
    inverted = ", ".join(f"1'b{chain[1]}" for chain in chains)
    clocks = ", ".join(f'"{chain[2]}"' for chain in chains)
    with open(path, "w") as out:
        out.write(f"// Generated by tests/scan/chains.py from {netlist_path}; do not edit\n")
        out.write(f"localparam int    CHAIN_COUNT = {len(chains)};\n")
        out.write(f"localparam int    CHAIN_LENGTH   [CHAIN_COUNT] = '{{{lengths}}};\n")
        out.write(f"localparam bit    CHAIN_INVERTED [CHAIN_COUNT] = '{{{inverted}}};\n")
        out.write(f"localparam string CHAIN_CLOCK    [CHAIN_COUNT] = '{{{clocks}}};\n")


def write_list(path, chains):
    with open(path, "w") as out:
        out.write("# Generated by tests/scan/chains.py: chain, position, flop\n")
        for index, chain in enumerate(chains):
            for position, flop in enumerate(chain[0]):
                out.write(f"{index} {position} {flop}\n")


def load(netlist_path, top, model_paths):
    outputs = read_models(model_paths)
    if not outputs:
        raise NetlistError("no cell models read")
    text = open(netlist_path).read()
    netlist = Parser(tokenize(text, netlist_path), netlist_path).parse(top)
    connect(netlist, outputs)
    return netlist


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("netlist")
    parser.add_argument("top")
    parser.add_argument("models", nargs="+")
    parser.add_argument("--include")
    parser.add_argument("--list")
    args = parser.parse_args()

    try:
        netlist = load(args.netlist, args.top, args.models)
        chains = [trace(netlist, index) for index in range(CHAIN_COUNT)]
    except (NetlistError, OSError) as error:
        print(f"chains: FAIL {error}", file=sys.stderr)
        return 1

    scan_flops = sum(1 for name in netlist.cells if "SCD" in netlist.pins[name])
    chained = sum(len(chain[0]) for chain in chains)
    for index, (flops, parity, clock, buffers) in enumerate(chains):
        print(f"chain {index}  {clock:<9}  {len(flops):>6} flops  {buffers:>5} buffers and inverters"
              f"  {'inverted' if parity else 'direct'}")
    print(f"chains: {chained} of {scan_flops} scan flops on {len(chains)} chains")
    if chained != scan_flops:
        print(f"chains: FAIL {scan_flops - chained} scan flops on no chain", file=sys.stderr)
        return 1

    if args.include:
        write_include(args.include, args.netlist, chains)
    if args.list:
        write_list(args.list, chains)
    return 0


if __name__ == "__main__":
    sys.exit(main())
