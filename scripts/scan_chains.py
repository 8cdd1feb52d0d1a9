#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# scan_chains.py : trace or break scan chains in a netlist
# -----------------------------------------------------------------------------
"""Trace the scan chains of a netlist, or break one in a copy.

A block instance on a chain adds the chain of its own netlist (--block).
"""

import argparse
import re
import sys

TOKEN = re.compile(r"""
    (?P<space>\s+|//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<number>\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<symbol>[()\[\]{},;.:=])
""", re.X | re.S)

BUFFER = re.compile(r"^(BUF|HB)\w*_ASAP7")
INVERTER = re.compile(r"^INV\w*_ASAP7")


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.ranges = {}
        self.instances = {}
        self.loads = {}


class Instance:
    def __init__(self, master, name):
        self.master = master
        self.name = name
        self.pins = {}
        self.spans = {}


def tokenize(text):
    tokens = []
    position = 0
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            sys.exit(f"cannot read the netlist at character {position}: {text[position:position + 40]!r}")
        kind = match.lastgroup
        if kind != "space":
            value = match.group()
            if kind == "escaped":
                value = value[1:]
            tokens.append((kind, value, match.start(), match.end()))
        position = match.end()
    return tokens


class Parser:
    def __init__(self, text):
        self.tokens = tokenize(text)
        self.index = 0

    def peek(self):
        return self.tokens[self.index][1] if self.index < len(self.tokens) else None

    def take(self, expected=None):
        token = self.tokens[self.index]
        if expected is not None and token[1] != expected:
            sys.exit(f"expected '{expected}' at character {token[2]}, found '{token[1]}'")
        self.index += 1
        return token

    def bits(self, module):
        """Net names of one expression, least significant bit first."""
        if self.peek() == "{":
            self.take("{")
            parts = []
            while True:
                parts = self.bits(module) + parts
                if self.take()[1] == "}":
                    return parts
        kind, value, _, _ = self.take()
        if kind == "number":
            return [value]
        if self.peek() == "[":
            self.take("[")
            high = int(self.take()[1])
            low = high
            if self.peek() == ":":
                self.take(":")
                low = int(self.take()[1])
            self.take("]")
            step = 1 if low <= high else -1
            return [f"{value}[{bit}]" for bit in range(low, high + step, step)]
        if value in module.ranges:
            high, low = module.ranges[value]
            step = 1 if low <= high else -1
            return [f"{value}[{bit}]" for bit in range(low, high + step, step)]
        return [value]

    def declaration(self, module, kind):
        bounds = None
        if self.peek() == "[":
            self.take("[")
            high = int(self.take()[1])
            self.take(":")
            low = int(self.take()[1])
            self.take("]")
            bounds = (high, low)
        while True:
            name = self.take()[1]
            if bounds:
                module.ranges[name] = bounds
            if kind in ("input", "output", "inout"):
                step = 1 if bounds and bounds[1] <= bounds[0] else -1
                names = [f"{name}[{bit}]" for bit in range(bounds[1], bounds[0] + step, step)] if bounds else [name]
                for bit in names:
                    module.ports[bit] = kind
            if self.take()[1] == ";":
                return

    def instance(self, module, master):
        name = self.take()[1]
        instance = Instance(master, name)
        self.take("(")
        while self.peek() != ")":
            self.take(".")
            pin = self.take()[1]
            self.take("(")
            start = self.tokens[self.index][2]
            nets = [] if self.peek() == ")" else self.bits(module)
            end = self.tokens[self.index][2]
            self.take(")")
            instance.spans[pin] = (start, end)
            if len(nets) == 1:
                instance.pins[pin] = nets[0]
            else:
                for bit, net in enumerate(nets):
                    instance.pins[f"{pin}[{bit}]"] = net
            if self.peek() == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        module.instances[name] = instance

    def module(self):
        self.take("module")
        module = Module(self.take()[1])
        while self.take()[1] != ";":
            pass
        assigns = 0
        while self.peek() != "endmodule":
            word = self.peek()
            if word in ("input", "output", "inout", "wire"):
                self.take()
                self.declaration(module, word)
            elif word == "assign":
                self.take()
                target = self.bits(module)
                self.take("=")
                source = self.bits(module)
                self.take(";")
                for left, right in zip(target, source):
                    assigns += 1
                    buffer = Instance("assign", f"assign_{assigns}")
                    buffer.pins = {"A": right, "Y": left}
                    module.instances[buffer.name] = buffer
            else:
                self.instance(module, self.take()[1])
        self.take("endmodule")
        for instance in module.instances.values():
            for pin, net in instance.pins.items():
                module.loads.setdefault(net, []).append((instance, pin))
        return module


def read_netlist(path):
    try:
        text = open(path).read()
    except OSError as error:
        sys.exit(f"cannot read {path}: {error.strerror}")
    parser = Parser(text)
    modules = {}
    while parser.peek() is not None:
        module = parser.module()
        modules[module.name] = module
    return text, modules


def is_scan_flop(instance):
    return "SI" in instance.pins and "QN" in instance.pins


def reach(module, net, blocks):
    """Chain terminals fed by a net through buffers and inverters."""
    found = []
    pending = [(net, 0)]
    seen = set()
    while pending:
        net, parity = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        if module.ports.get(net) == "output" and net.startswith("scan_out["):
            found.append(("port", net, None, parity))
        for instance, pin in module.loads.get(net, []):
            master = instance.master
            if pin == "A" and (master == "assign" or BUFFER.match(master) or INVERTER.match(master)):
                inverts = 1 if INVERTER.match(master) else 0
                if "Y" in instance.pins:
                    pending.append((instance.pins["Y"], parity ^ inverts))
            elif pin == "SI" and is_scan_flop(instance):
                found.append(("flop", instance, pin, parity))
            elif master in blocks and pin.startswith("scan_in["):
                found.append(("block", instance, pin, parity))
    return found


def trace(module, blocks):
    """Chains of a module as {bit: (end bit, length, parity, own flops)}."""
    chains = {}
    visited = set()
    inputs = sorted((port for port, kind in module.ports.items()
                     if kind == "input" and port.startswith("scan_in[")),
                    key=lambda port: int(port[8:-1]))
    if not inputs:
        sys.exit(f"{module.name}: no scan_in port")
    for port in inputs:
        bit = int(port[8:-1])
        net, length, parity, own = port, 0, 0, []
        while True:
            terminals = reach(module, net, blocks)
            if len(terminals) != 1:
                names = ", ".join(item[1] if item[0] == "port" else f"{item[1].name}/{item[2]}"
                                  for item in terminals) or "nothing"
                after = own[-1].name if own else port
                sys.exit(f"{module.name}: chain {bit} breaks after {after}: net {net} reaches {names}")
            kind, target, pin, inverts = terminals[0]
            parity ^= inverts
            if kind == "port":
                chains[bit] = (int(target[9:-1]), length, parity, own)
                break
            if target.name in visited and kind == "flop":
                sys.exit(f"{module.name}: chain {bit} passes {target.name} twice")
            if kind == "flop":
                visited.add(target.name)
                own.append(target)
                length += 1
                parity ^= 1
                net = target.pins["QN"]
            else:
                inner = int(pin[8:-1])
                end, inner_length, inner_parity, _ = blocks[target.master][inner]
                length += inner_length
                parity ^= inner_parity
                net = target.pins.get(f"scan_out[{end}]")
                if net is None:
                    sys.exit(f"{module.name}: {target.name} has no net on scan_out[{end}]")
    loose = [instance.name for instance in module.instances.values()
             if is_scan_flop(instance) and instance.name not in visited]
    if loose:
        sys.exit(f"{module.name}: {len(loose)} scan flops on no chain, first {loose[0]}")
    return chains


def placement_counts(path):
    counts = {}
    try:
        for line in open(path):
            match = re.search(r"scan: chain (\d+), .* (\d+) flops", line)
            if match:
                counts[int(match.group(1))] = int(match.group(2))
    except OSError as error:
        sys.exit(f"cannot read {path}: {error.strerror}")
    if not counts:
        sys.exit(f"{path}: no chain lines")
    return counts


def load(args):
    blocks = {}
    for item in args.block:
        name, _, path = item.partition("=")
        _, modules = read_netlist(path)
        if name not in modules:
            sys.exit(f"{path}: no module {name}")
        blocks[name] = trace(modules[name], {})
    text, modules = read_netlist(args.netlist)
    if args.top not in modules:
        sys.exit(f"{args.netlist}: no module {args.top}")
    return text, modules[args.top], blocks


def command_trace(args):
    _, module, blocks = load(args)
    chains = trace(module, blocks)
    failed = False
    print(f"{'chain':>5} {'out':>4} {'length':>7} {'parity':>6} {'own':>6}  first and last own flop")
    for bit, (end, length, parity, own) in sorted(chains.items()):
        ends = f"{own[0].name} .. {own[-1].name}" if own else "-"
        print(f"{bit:5d} {end:4d} {length:7d} {parity:6d} {len(own):6d}  {ends}")
        if end != bit:
            print(f"FAIL  chain {bit} leaves at scan_out[{end}]")
            failed = True
    if args.placement_log:
        counts = placement_counts(args.placement_log)
        for bit, count in sorted(counts.items()):
            own = len(chains[bit][3]) if bit in chains else None
            if own != count:
                print(f"FAIL  chain {bit}: {own} flops in the netlist, {count} at placement")
                failed = True
        print(f"placement log: {len(counts)} chains compared")
    with open(args.output, "w") as output:
        for bit, (end, length, parity, _) in sorted(chains.items()):
            output.write(f"{bit} {length} {parity}\n")
    print(f"{args.output}: {len(chains)} chains")
    return 1 if failed else 0


def command_break(args):
    text, module, blocks = load(args)
    chains = trace(module, blocks)
    if args.chain not in chains:
        sys.exit(f"no chain {args.chain}")
    own = chains[args.chain][3]
    if not own:
        sys.exit(f"chain {args.chain} has no flop of {module.name}")
    victim = own[len(own) // 2]
    start, end = victim.spans["SI"]
    with open(args.output, "w") as output:
        output.write(text[:start] + "1'b0" + text[end:])
    print(f"{args.output}: SI of {victim.name} (flop {len(own) // 2} of chain {args.chain}) tied to 0")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    commands = parser.add_subparsers(dest="command", required=True)
    for name in ("trace", "break"):
        command = commands.add_parser(name)
        command.add_argument("netlist")
        command.add_argument("--top", required=True)
        command.add_argument("--block", action="append", default=[], metavar="MODULE=NETLIST")
        command.add_argument("-o", "--output", required=True)
        if name == "trace":
            command.add_argument("--placement-log")
        else:
            command.add_argument("--chain", type=int, required=True)
    args = parser.parse_args()
    return command_trace(args) if args.command == "trace" else command_break(args)


if __name__ == "__main__":
    sys.exit(main())
