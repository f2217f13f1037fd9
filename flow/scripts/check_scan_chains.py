#!/usr/bin/env python3
"""Trace the scan chains of a gate-level netlist and give each chain's length and inversion."""

import argparse
import re
import sys

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|[()\[\]{},;.:=#]")


class ParseError(Exception):
    pass


def tokens(path):
    with open(path) as text:
        source = text.read()
    source = re.sub(r"/\*.*?\*/", " ", source, flags=re.S)
    source = re.sub(r"//[^\n]*", " ", source)
    source = re.sub(r"`[^\n]*", " ", source)
    position = 0
    found = []
    for match in TOKEN.finditer(source):
        skipped = source[position:match.start()]
        if skipped.strip():
            raise ParseError(f"{path}: cannot read '{skipped.strip()[:40]}'")
        found.append(match.group(0))
        position = match.end()
    if source[position:].strip():
        raise ParseError(f"{path}: cannot read '{source[position:].strip()[:40]}'")
    return found


def plain(name):
    return name[1:] if name.startswith("\\") else name


class Module:
    def __init__(self, name):
        self.name = name
        self.instances = {}
        self.assigns = []


class Reader:
    def __init__(self, path):
        self.path = path
        self.words = tokens(path)
        self.at = 0

    def peek(self):
        return self.words[self.at] if self.at < len(self.words) else None

    def take(self, expected=None):
        word = self.peek()
        if word is None or (expected is not None and word != expected):
            raise ParseError(f"{self.path}: expected {expected or 'more'}, found {word} at word {self.at}")
        self.at += 1
        return word

    def skip_to(self, word):
        while self.take() != word:
            pass

    def expression(self):
        """A list of net bits, most significant first; constants give None."""
        word = self.peek()
        if word == "{":
            self.take()
            bits = []
            while True:
                bits.extend(self.expression())
                if self.take() == "}":
                    return bits
        if word == ")":
            return []
        self.take()
        if "'" in word:
            width = int(word.split("'")[0])
            return [None] * width
        name = plain(word)
        if self.peek() == "[":
            self.take()
            high = int(self.take())
            if self.peek() == ":":
                self.take()
                low = int(self.take())
                self.take("]")
                step = -1 if high >= low else 1
                return [f"{name}[{index}]" for index in range(high, low + step, step)]
            self.take("]")
            return [f"{name}[{high}]"]
        return [name]

    def modules(self):
        found = {}
        while self.peek() is not None:
            self.take("module")
            module = Module(plain(self.take()))
            self.skip_to(";")
            while self.peek() != "endmodule":
                word = self.take()
                if word in ("input", "output", "inout", "wire"):
                    if self.peek() == "[":
                        self.take()
                        int(self.take())
                        self.take(":")
                        int(self.take())
                        self.take("]")
                    while True:
                        plain(self.take())
                        if self.take() == ";":
                            break
                elif word == "assign":
                    left = self.expression()
                    self.take("=")
                    right = self.expression()
                    self.take(";")
                    if len(left) != len(right):
                        raise ParseError(f"{self.path}: assign of {len(right)} bits to {len(left)}")
                    module.assigns.extend(zip(left, right))
                else:
                    master = plain(word)
                    if self.peek() == "#":
                        raise ParseError(f"{self.path}: parameters on {master} are not expected in a netlist")
                    name = plain(self.take())
                    self.take("(")
                    pins = {}
                    while self.peek() != ")":
                        self.take(".")
                        pin = plain(self.take())
                        self.take("(")
                        pins[pin] = self.expression()
                        self.take(")")
                        if self.peek() == ",":
                            self.take()
                    self.take(")")
                    self.take(";")
                    module.instances[name] = (master, pins)
            self.take("endmodule")
            found[module.name] = module
        return found


def bits_of(pins, pin):
    """Pin connections as (pin bit name, net) pairs."""
    nets = pins[pin]
    if len(nets) == 1:
        return [(pin, nets[0])]
    return [(f"{pin}[{len(nets) - 1 - index}]", net) for index, net in enumerate(nets)]


class Tracer:
    def __init__(self, modules):
        self.modules = modules
        self.loads = {}
        self.summaries = {}

    def loads_of(self, module):
        if module.name not in self.loads:
            loads = {}
            for name, (master, pins) in module.instances.items():
                for pin in pins:
                    for bit, net in bits_of(pins, pin):
                        if net is not None:
                            loads.setdefault(net, []).append((name, bit))
            for left, right in module.assigns:
                if right is not None:
                    loads.setdefault(right, []).append(("=", left))
            self.loads[module.name] = loads
        return self.loads[module.name]

    def role(self, master, pin):
        """What an input pin does to the chain: (kind, output pin, inverts)."""
        if master in self.modules and pin == "scan_in":
            return ("partition", "scan_out", None)
        if master.startswith("SDF") and pin == "SI":
            return ("flop", "QN", True)
        if re.match(r"^(BUF|HB)", master) and pin == "A":
            return ("repeater", "Y", False)
        # the repairs also use the clock inverters (CKINVDC) on data nets
        if re.match(r"^(INV|CKINVDC)", master) and pin == "A":
            return ("repeater", "Y", True)
        return (None, None, None)

    def output_net(self, module, instance, pin):
        master, pins = module.instances[instance]
        nets = pins.get(pin, [])
        return nets[0] if len(nets) == 1 else None

    def next_stages(self, module, net, end):
        """Scan inputs and the end port reached from a net through repeaters, with their inversion."""
        loads = self.loads_of(module)
        frontier = [(net, False)]
        seen = set()
        found = []
        while frontier:
            current, inverted = frontier.pop()
            if current in seen:
                continue
            seen.add(current)
            if current == end:
                found.append(("end", None, inverted))
            for instance, pin in loads.get(current, []):
                if instance == "=":
                    frontier.append((pin, inverted))
                    continue
                master = module.instances[instance][0]
                kind, output, inverts = self.role(master, pin)
                if kind == "repeater":
                    onward = self.output_net(module, instance, output)
                    if onward is not None:
                        frontier.append((onward, inverted != inverts))
                elif kind is not None:
                    found.append((kind, instance, inverted))
        return found

    def trace(self, module, start, end):
        """Flops and inversion from port bit start to port bit end, and the flops passed."""
        net = start
        flops = 0
        inverted = False
        chained = set()
        while True:
            stages = self.next_stages(module, net, end)
            if len(stages) != 1:
                where = ", ".join(f"{kind} {instance}" for kind, instance, _ in stages[:4])
                raise ParseError(f"{module.name}: {start} -> {end}: {len(stages)} next stages after net {net}"
                                 + (f" ({where})" if where else ""))
            kind, instance, path_inverted = stages[0]
            inverted = inverted != path_inverted
            if kind == "end":
                return flops, inverted, chained
            if instance in chained:
                raise ParseError(f"{module.name}: {start} -> {end} loops at {instance}")
            chained.add(instance)
            master = module.instances[instance][0]
            if kind == "partition":
                inner = self.summary(master)
                flops += inner[0]
                inverted = inverted != inner[1]
                net = self.output_net(module, instance, "scan_out")
            else:
                flops += 1
                inverted = not inverted
                net = self.output_net(module, instance, "QN")
            if net is None:
                raise ParseError(f"{module.name}: {start} -> {end}: {instance} drives no net onward")

    def summary(self, name):
        if name not in self.summaries:
            flops, inverted, chained = self.trace(self.modules[name], "scan_in", "scan_out")
            self.check_full(self.modules[name], chained)
            self.summaries[name] = (flops, inverted)
        return self.summaries[name]

    def check_full(self, module, chained):
        loose = sorted(name for name, (master, _) in module.instances.items()
                       if re.match(r"^(SDF|DFF|DHL|DLL)", master) and name not in chained)
        if loose:
            raise ParseError(f"{module.name}: {len(loose)} flops on no chain, first {loose[0]}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", required=True)
    parser.add_argument("--chains", type=int, default=0, help="bus width of scan_in and scan_out; 0 for one scalar chain")
    parser.add_argument("--args", required=True, help="plusargs file for the testbench")
    parser.add_argument("netlists", nargs="+")
    options = parser.parse_args()

    try:
        modules = {}
        for path in options.netlists:
            for name, module in Reader(path).modules().items():
                if name in modules:
                    raise ParseError(f"module {name} is defined twice")
                modules[name] = module
        if options.top not in modules:
            raise ParseError(f"no module {options.top} in {' '.join(options.netlists)}")
        tracer = Tracer(modules)
        top = modules[options.top]
        ends = [("scan_in", "scan_out")] if options.chains == 0 else \
            [(f"scan_in[{chain}]", f"scan_out[{chain}]") for chain in range(options.chains)]
        words = []
        chained = set()
        for chain, (start, end) in enumerate(ends):
            flops, inverted, passed = tracer.trace(top, start, end)
            chained |= passed
            through = sorted(top.instances[name][0] for name in passed if top.instances[name][0] in modules)
            print(f"chain {chain}: {start} -> {end}, {flops} flops, {'inverting' if inverted else 'not inverting'}"
                  + (f", through {' '.join(sorted(set(through)))}" if through else ""))
            words.append(f"+length{chain}={flops} +invert{chain}={int(inverted)}")
        tracer.check_full(top, chained)
    except (ParseError, OSError, ValueError) as error:
        print(f"SCAN CHAINS FAIL: {error}")
        return 1
    with open(options.args, "w") as out:
        out.write(f"+chains={len(ends)}\n" + "\n".join(words) + "\n")
    print(f"SCAN CHAINS PASS: {len(ends)} chains traced")
    return 0


if __name__ == "__main__":
    sys.exit(main())
