#!/usr/bin/env python3
# ----------------------------------------------------------------------
# scan_chains.py  scan chain lengths and polarity from a netlist
# ----------------------------------------------------------------------

import argparse
import json
import re
import sys

SCAN_FLOP = re.compile(r"^SDF")
BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^INV")
SRAM = re.compile(r"^fakeram")
CLOCKS = ("clk_core", "pclk")
RESETS = ("rst_core_n", "presetn")


class NetlistError(Exception):
    pass


# ======================================================================
# Structural netlist
# ======================================================================

TOKEN = re.compile(
    r"(?P<skip>\s+|//[^\n]*|/\*.*?\*/|\(\*.*?\*\))"
    r"|(?P<escaped>\\\S+)"
    r"|(?P<number>\d*'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+)"
    r"|(?P<name>[A-Za-z_][A-Za-z0-9_$]*)"
    r"|(?P<symbol>[^\s])",
    re.S,
)


def tokens(text):
    for match in TOKEN.finditer(text):
        if match.lastgroup != "skip":
            yield match.group()


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []            # port names in declaration order
        self.direction = {}        # port name -> input / output / inout
        self.width = {}            # port or wire name -> (msb, lsb)
        self.instances = []        # (master, name, {pin: [bits]})
        self.assigns = []          # (lhs bits, rhs bits)


class Parser:
    def __init__(self, text):
        self.items = list(tokens(text))
        self.position = 0

    def peek(self):
        if self.position < len(self.items):
            return self.items[self.position]
        return None

    def take(self, expected=None):
        if self.position >= len(self.items):
            raise NetlistError("unexpected end of netlist")
        value = self.items[self.position]
        if expected is not None and value != expected:
            raise NetlistError(f"expected '{expected}', found '{value}'")
        self.position += 1
        return value

    def modules(self):
        found = {}
        while self.peek() is not None:
            if self.take() == "module":
                module = self.module()
                found[module.name] = module
        return found

    def module(self):
        module = Module(self.take())
        self.take("(")
        while self.peek() != ")":
            name = self.take()
            if name != ",":
                module.ports.append(name)
        self.take(")")
        self.take(";")
        while self.peek() != "endmodule":
            word = self.take()
            if word in ("input", "output", "inout", "wire"):
                self.declaration(module, word)
            elif word == "assign":
                lhs = self.expression(module)
                self.take("=")
                rhs = self.expression(module)
                self.take(";")
                module.assigns.append((lhs, rhs))
            else:
                self.instance(module, word)
        self.take("endmodule")
        return module

    def declaration(self, module, kind):
        bounds = None
        if self.peek() == "[":
            self.take("[")
            msb = int(self.take())
            self.take(":")
            lsb = int(self.take())
            self.take("]")
            bounds = (msb, lsb)
        while True:
            name = self.take()
            if kind != "wire":
                module.direction[name] = kind
            if bounds is not None:
                module.width[name] = bounds
            if self.take() == ";":
                break

    def instance(self, module, master):
        name = self.take()
        pins = {}
        self.take("(")
        while self.peek() != ")":
            if self.peek() == ",":
                self.take(",")
                continue
            self.take(".")
            pin = self.take()
            self.take("(")
            bits = [] if self.peek() == ")" else self.expression(module)
            self.take(")")
            pins[pin] = bits
        self.take(")")
        self.take(";")
        module.instances.append((master, name, pins))

    # Every net bit is a string key. A constant is a key of its own
    # that starts with a quote mark.
    def expression(self, module):
        if self.peek() == "{":
            self.take("{")
            bits = []
            while True:
                bits.extend(self.expression(module))
                if self.take() == "}":
                    return bits
        word = self.take()
        if "'" in word:
            return constant_bits(word)
        if self.peek() == "[":
            self.take("[")
            msb = int(self.take())
            lsb = msb
            if self.peek() == ":":
                self.take(":")
                lsb = int(self.take())
            self.take("]")
            step = -1 if msb >= lsb else 1
            return [f"{word}[{index}]" for index in range(msb, lsb + step, step)]
        if word in module.width:
            msb, lsb = module.width[word]
            step = -1 if msb >= lsb else 1
            return [f"{word}[{index}]" for index in range(msb, lsb + step, step)]
        return [word]


# A sized constant becomes one key per bit, most significant first
def constant_bits(word):
    size, value = word.split("'")
    value = value.lstrip("sS")
    base = {"b": 2, "o": 8, "d": 10, "h": 16}[value[0].lower()]
    digits = value[1:].replace("_", "").lower()
    if base == 10:
        binary = bin(int(digits))[2:]
    else:
        width = {2: 1, 8: 3, 16: 4}[base]
        binary = "".join(digit * width if digit in "xz" else format(int(digit, base), f"0{width}b")
                         for digit in digits)
    size = int(size) if size else 32
    binary = binary.rjust(size, binary[0] if binary[0] in "xz" else "0")[-size:]
    return [f"1'b{bit}" for bit in binary]


def bits_of(module, name):
    if name not in module.width:
        return [name]
    msb, lsb = module.width[name]
    step = -1 if msb >= lsb else 1
    return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]


# ======================================================================
# Cell pin directions
# ======================================================================

DECLARATION = re.compile(r"[A-Za-z_][A-Za-z0-9_$]*|\[[^\]]*\]|[;,()]")


def cell_directions(paths):
    outputs = {}
    for path in paths:
        with open(path) as handle:
            text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", handle.read(), flags=re.S)
        for name, body in re.findall(r"\bmodule\s+(\w+)(.*?)\bendmodule\b", text, re.S):
            current = None
            pins = set()
            for word in DECLARATION.findall(body):
                if word in ("input", "output", "inout"):
                    current = word
                elif word == ";":
                    current = None
                elif current == "output" and word[0] not in "[,()" and word not in ("wire", "reg", "logic", "signed"):
                    pins.add(word)
            outputs[name] = pins
    return outputs


# ======================================================================
# Chains
# ======================================================================

class Design:
    def __init__(self, modules, outputs):
        self.modules = modules
        self.outputs = outputs
        self.nets = {}
        self.traced = {}
        self.chained = {}

    def connectivity(self, name):
        if name in self.nets:
            return self.nets[name]
        module = self.modules[name]
        parent = {}

        def find(bit):
            parent.setdefault(bit, bit)
            while parent[bit] != bit:
                parent[bit] = parent[parent[bit]]
                bit = parent[bit]
            return bit

        # Nets joined by assign statements are one net, except that a
        # constant only drives its left-hand side.
        for lhs, rhs in module.assigns:
            for left, right in zip(lhs, rhs):
                if "'" not in right:
                    parent[find(left)] = find(right)

        drivers = {}
        for lhs, rhs in module.assigns:
            for left, right in zip(lhs, rhs):
                if "'" in right:
                    drivers.setdefault(find(left), []).append(("constant", right))
        for port in module.ports:
            if module.direction.get(port) == "input":
                for bit in bits_of(module, port):
                    drivers.setdefault(find(bit), []).append(("port", bit))
        for master, instance, pins in module.instances:
            for pin, bits in pins.items():
                if self.drives(master, pin):
                    for position, bit in enumerate(bits):
                        drivers.setdefault(find(bit), []).append(("pin", (master, instance, pin, position, len(bits))))
        self.nets[name] = (find, drivers, {instance: (master, pins) for master, instance, pins in module.instances})
        return self.nets[name]

    def drives(self, master, pin):
        if master in self.modules:
            return self.modules[master].direction.get(pin) == "output"
        if master not in self.outputs:
            raise NetlistError(f"no model for cell {master}")
        return pin in self.outputs[master]

    # Walk back from an output port bit of module name to the input port
    # bit that feeds it, through scan flops, buffers, inverters and the
    # scan ports of lower levels. Returns (flops, inversions, input bit).
    def trace(self, name, start):
        key = (name, start)
        if key in self.traced:
            return self.traced[key]
        find, drivers, instances = self.connectivity(name)
        flops = 0
        inversions = 0
        net = find(start)
        seen = set()
        last = "the port"
        while True:
            if "'" in net:
                raise NetlistError(f"{name}.{start}: the input of {last} is tied to {net}")
            if net in seen:
                raise NetlistError(f"{name}.{start}: loop at net {net}")
            seen.add(net)
            sources = drivers.get(net, [])
            if not sources:
                raise NetlistError(f"{name}.{start}: net {net} into {last} has no driver")
            if len(sources) > 1:
                raise NetlistError(f"{name}.{start}: net {net} into {last} has {len(sources)} drivers")
            kind, source = sources[0]
            if kind == "port":
                result = (flops, inversions, source)
                self.traced[key] = result
                return result
            if kind == "constant":
                raise NetlistError(f"{name}.{start}: net {net} into {last} is tied to {source}")
            master, instance, pin, position, size = source
            pins = instances[instance][1]
            if master in self.modules:
                pin_bit = pin if size == 1 else bits_of(self.modules[master], pin)[position]
                lower_flops, lower_inversions, lower_input = self.trace(master, pin_bit)
                flops += lower_flops
                inversions += lower_inversions
                port, position = split_bit(lower_input)
                follow = port_bits(self.modules[master], port, pins)[position]
            elif SCAN_FLOP.match(master) and pin in ("Q", "QN"):
                self.chained.setdefault(name, []).append(instance)
                flops += 1
                inversions += pin == "QN"
                follow = single(pins, "SI", instance)
            elif BUFFER.match(master) and pin == "Y":
                follow = single(pins, "A", instance)
            elif INVERTER.match(master) and pin == "Y":
                inversions += 1
                follow = single(pins, "A", instance)
            else:
                raise NetlistError(f"{name}.{start}: net {net} into {last} is driven by "
                                   f"{master} {instance} pin {pin}, which is not on a scan path")
            last = instance
            net = find(follow)


def split_bit(bit):
    match = re.fullmatch(r"(.*)\[(\d+)\]", bit)
    if match:
        return match.group(1), int(match.group(2))
    return bit, None


# The net bits at an instance's pin, listed in the lower module's own
# bit order, so that index i of the port finds its bit.
def port_bits(module, port, pins):
    bits = pins.get(port)
    if not bits:
        raise NetlistError(f"instance pin {port} of {module.name} is open")
    if port not in module.width:
        return {None: bits[0]}
    msb, lsb = module.width[port]
    step = -1 if msb >= lsb else 1
    return {index: bit for index, bit in zip(range(msb, lsb + step, step), bits)}


def single(pins, pin, instance):
    bits = pins.get(pin)
    if not bits:
        raise NetlistError(f"{instance} pin {pin} is open")
    return bits[0]


def scan_flops(module):
    return [instance for master, instance, pins in module.instances if SCAN_FLOP.match(master)]


# ======================================================================
# Testbench include files
# ======================================================================

def escaped(name):
    return name + " " if name.startswith("\\") else name


def srams(design, name, path):
    found = []
    for master, instance, pins in design.modules[name].instances:
        here = f"{path}.{escaped(instance)}"
        if master in design.modules:
            found.extend(srams(design, master, here))
        elif SRAM.match(master):
            found.append(here)
    return found


def write_includes(design, top, chains, directory):
    module = design.modules[top]
    longest = max(length for length, invert in chains)
    enables = []
    for path in srams(design, top, "dut"):
        enables.append(f"{path}.ce_in")
        enables.append(f"{path}.we_in")

    with open(f"{directory}/scan_chains.vh", "w") as handle:
        handle.write("// generated by scripts/scan/scan_chains.py\n")
        handle.write(f"localparam int CHAINS  = {len(chains)};\n")
        handle.write(f"localparam int LONGEST = {longest};\n")
        handle.write(f"localparam int ENABLES = {max(len(enables), 1)};\n")
        lengths = ", ".join(str(length) for length, invert in chains)
        inverts = ", ".join(str(invert) for length, invert in chains)
        handle.write(f"localparam int LENGTH [CHAINS] = '{{{lengths}}};\n")
        handle.write(f"localparam bit INVERT [CHAINS] = '{{{inverts}}};\n")
        # Readable pin names, listed from bit 0 of sram_enable up
        names = [enable.replace("\\", "").replace(" ", "")[len("dut."):] for enable in reversed(enables)]
        quoted = ", ".join(f'"{name}"' for name in names) if names else '""'
        handle.write(f"localparam string ENABLE_NAME [ENABLES] = '{{{quoted}}};\n")

    with open(f"{directory}/scan_dut.vh", "w") as handle:
        handle.write("// generated by scripts/scan/scan_chains.py\n")
        connections = []
        for port in module.ports:
            if port in CLOCKS:
                value = "clk"
            elif port in RESETS:
                value = "1'b1"
            elif port in ("scan_en", "scan_in", "scan_out"):
                value = port
            elif module.direction.get(port) == "input":
                value = "'0"
            else:
                value = ""
            connections.append(f"    .{escaped(port)} ({value})")
        handle.write(f"{top} dut (\n" + ",\n".join(connections) + "\n);\n\n")
        if enables:
            handle.write("assign sram_enable = {\n    " + ",\n    ".join(enables) + "\n};\n")
        else:
            handle.write("assign sram_enable = 1'b0;\n")
    return len(enables)


# ======================================================================
# Main
# ======================================================================

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", nargs="+", required=True)
    parser.add_argument("--models", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    options = parser.parse_args()

    modules = {}
    for path in options.netlist:
        with open(path) as handle:
            modules.update(Parser(handle.read()).modules())
    if options.top not in modules:
        raise NetlistError(f"module {options.top} is not in the netlist")
    design = Design(modules, cell_directions(options.models))
    top = modules[options.top]

    count = len(bits_of(top, "scan_out"))
    if "scan_out" not in top.ports or count != len(bits_of(top, "scan_in")):
        raise NetlistError(f"{options.top} has no matching scan_in and scan_out ports")

    chains = []
    failures = []
    report = []
    for chain in range(count):
        start = f"scan_out[{chain}]" if "scan_out" in top.width else "scan_out"
        try:
            flops, inversions, source = design.trace(options.top, start)
        except NetlistError as error:
            failures.append(f"chain {chain}: {error}")
            continue
        expected = f"scan_in[{chain}]" if "scan_in" in top.width else "scan_in"
        if source != expected:
            failures.append(f"chain {chain}: {start} is fed from {source}, not {expected}")
            continue
        if flops == 0:
            failures.append(f"chain {chain}: no scan flop between {expected} and {start}")
            continue
        chains.append((flops, inversions % 2))
        report.append({"chain": chain, "flops": flops, "inverting": bool(inversions % 2)})
        print(f"scan_chains: chain {chain}, {flops} flops, {'inverting' if inversions % 2 else 'not inverting'}")

    # Every scan flop of every level must sit on exactly one chain. A
    # broken chain leaves flops off every chain, so this waits for a
    # clean trace.
    levels = [options.top] + sorted({master for master, instance, pins in top.instances if master in modules})
    for name in levels if not failures else []:
        everyone = scan_flops(modules[name])
        chained = design.chained.get(name, [])
        twice = len(chained) - len(set(chained))
        unchained = sorted(set(everyone) - set(chained))
        if twice:
            failures.append(f"{name}: {twice} scan flops are on more than one chain")
        if unchained:
            failures.append(f"{name}: {len(unchained)} of {len(everyone)} scan flops are on no chain, "
                            f"first {', '.join(unchained[:3])}")

    with open(f"{options.out}/scan_chains.json", "w") as handle:
        json.dump({"top": options.top, "chains": report, "failures": failures}, handle, indent=2)

    if failures:
        for failure in failures:
            print(f"FAIL scan_chains: {failure}")
        return 1

    enables = write_includes(design, options.top, chains, options.out)
    print(f"scan_chains: {len(chains)} chains, {sum(length for length, invert in chains)} flops, "
          f"{enables // 2} SRAM macros watched")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (NetlistError, OSError) as error:
        print(f"FAIL scan_chains: {error}")
        sys.exit(1)
