#!/usr/bin/env python3
# ----------------------------------------------------------------------
# latency.py  request latency in register stages of the netlists
# ----------------------------------------------------------------------

# Register stages are counted on the flattened gate netlist, not by
# simulation. A simulation needs a descriptor image and a full compile
# before a stored word can be read, and it times only the cases that it
# drives. The graph covers every path from every request pin at once.

import argparse
import gzip
import re
import sys
from collections import deque
from pathlib import Path

# The netlist parser of the scan check, without bytecode in the tree
sys.dont_write_bytecode = True
sys.path.insert(0, str(Path(__file__).resolve().parents[1] / "scan"))
from scan_chains import NetlistError, Parser, bits_of  # noqa: E402

# Scan inputs carry no request data while scan_en is low
SCAN_PINS = ("SI", "SE")
LAUNCH = ("rising_edge", "falling_edge")
CAPTURE = ("setup_rising", "setup_falling")
THROUGH = ("", "combinational", "combinational_rise", "combinational_fall")


def fail(message):
    print(f"FAIL latency: {message}")
    sys.exit(1)


# ======================================================================
# Liberty
# ======================================================================

GROUP = re.compile(r'^\s*(cell|pin|bus|timing|memory_write)\s*\(\s*"?([^")]*?)"?\s*\)\s*\{')
ATTRIBUTE = re.compile(r'^\s*(direction|related_pin|timing_type)\s*:\s*"?([^";]*?)"?\s*;')


class Cell:
    def __init__(self):
        self.direction = {}
        self.arcs = []             # (related pin, pin, timing type)
        self.memory_write = set()

    # Outputs that a clock edge launches, inputs that it captures, and
    # the combinational arcs. A cell with no launched output is
    # combinational, which includes the clock gates.
    def launched(self):
        return {pin for _, pin, kind in self.arcs if kind in LAUNCH and self.direction.get(pin) == "output"}

    def captured(self):
        return {pin for _, pin, kind in self.arcs
                if kind in CAPTURE and pin not in SCAN_PINS and pin not in self.memory_write}

    def through(self):
        return {(related, pin) for related, pin, kind in self.arcs
                if kind in THROUGH and self.direction.get(pin) == "output"}


def read_liberty(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        stack = []
        with opener(path, "rt") as handle:
            for line in handle:
                opens = line.count("{")
                closes = line.count("}")
                if opens:
                    match = GROUP.match(line)
                    kind, name = match.groups() if match else ("", "")
                    if kind == "cell":
                        cells[name] = Cell()
                    stack.append([kind, name, {}])
                    stack.extend([["", "", {}]] * (opens - 1))
                elif "direction" in line or "related_pin" in line or "timing_type" in line:
                    match = ATTRIBUTE.match(line)
                    if match and stack:
                        stack[-1][2][match.group(1)] = match.group(2)
                for _ in range(closes):
                    kind, name, attributes = stack.pop()
                    cell = next((cells[entry[1]] for entry in stack if entry[0] == "cell"), None)
                    pin = next((entry[1] for entry in reversed(stack) if entry[0] in ("pin", "bus")), None)
                    if cell is None:
                        continue
                    if kind in ("pin", "bus") and "direction" in attributes:
                        cell.direction[name] = attributes["direction"]
                    elif kind == "timing" and pin is not None:
                        for related in attributes.get("related_pin", "").split():
                            cell.arcs.append((related, pin, attributes.get("timing_type", "")))
                    elif kind == "memory_write" and pin is not None:
                        cell.memory_write.add(pin)
    return cells


# ======================================================================
# Flattened graph
# ======================================================================

# Nodes are net bits and registers. An edge into a register is one
# stage; every other edge is none.
class Graph:
    def __init__(self):
        self.index = {}
        self.successors = []
        self.register = []

    def node(self, name, register=False):
        if name not in self.index:
            self.index[name] = len(self.successors)
            self.successors.append([])
            self.register.append(register)
        return self.index[name]

    def edge(self, source, target):
        self.successors[source].append(target)


def flatten(graph, modules, cells, name, prefix):
    module = modules[name]
    for master, instance, pins in module.instances:
        if master in modules:
            child = modules[master]
            inner = prefix + instance + "/"
            for pin, bits in pins.items():
                child_bits = bits_of(child, pin)
                if len(child_bits) != len(bits):
                    raise NetlistError(f"{prefix}{instance}.{pin} has {len(bits)} bits, {master} {len(child_bits)}")
                for outer_bit, inner_bit in zip(bits, child_bits):
                    outer_node = graph.node(prefix + outer_bit)
                    inner_node = graph.node(inner + inner_bit)
                    if child.direction.get(pin) == "input":
                        graph.edge(outer_node, inner_node)
                    else:
                        graph.edge(inner_node, outer_node)
            flatten(graph, modules, cells, master, inner)
            continue
        if master not in cells:
            raise NetlistError(f"{prefix}{instance} is a {master}, with no module or Liberty cell")
        cell = cells[master]
        launched = cell.launched()
        if launched:
            register = graph.node(f"{prefix}{instance}/", register=True)
            for pin in cell.captured():
                for bit in pins.get(pin, []):
                    graph.edge(graph.node(prefix + bit), register)
            for pin in launched:
                for bit in pins.get(pin, []):
                    graph.edge(register, graph.node(prefix + bit))
        else:
            for related, pin in cell.through():
                for source in pins.get(related, []):
                    for target in pins.get(pin, []):
                        graph.edge(graph.node(prefix + source), graph.node(prefix + target))
    for targets, sources in module.assigns:
        for target, source in zip(targets, sources):
            graph.edge(graph.node(prefix + source), graph.node(prefix + target))


def reachable(graph, sources):
    seen = set(sources)
    queue = deque(sources)
    while queue:
        node = queue.popleft()
        for target in graph.successors[node]:
            if target not in seen:
                seen.add(target)
                queue.append(target)
    return seen


# Strongly connected components of the nodes given, iteratively.
def components(graph, nodes):
    component = {}
    low = {}
    order = {}
    stack = []
    on_stack = set()
    counter = 0
    for root in nodes:
        if root in order:
            continue
        work = [(root, 0)]
        while work:
            node, position = work.pop()
            if position == 0:
                order[node] = low[node] = counter
                counter += 1
                stack.append(node)
                on_stack.add(node)
            successors = graph.successors[node]
            descended = False
            while position < len(successors):
                target = successors[position]
                position += 1
                if target not in order:
                    work.append((node, position))
                    work.append((target, 0))
                    descended = True
                    break
                if target in on_stack:
                    low[node] = min(low[node], order[target])
            if descended:
                continue
            if work and work[-1][0] != node:
                parent = work[-1][0]
                low[parent] = min(low[parent], low[node])
            if low[node] == order[node]:
                while True:
                    member = stack.pop()
                    on_stack.discard(member)
                    component[member] = node
                    if member == node:
                        break
    return component


# ======================================================================
# Stage counts
# ======================================================================

# A register on a loop with other registers holds state (a counter or a
# state machine), not a request, so paths through it are left out. A
# register whose only loop is its own hold path is a stage like any
# other, and the hold path itself is left out.
def pipeline(graph, nodes):
    component = components(graph, nodes)
    registers = {}
    for node in nodes:
        if graph.register[node]:
            registers.setdefault(component[node], []).append(node)
    state = {node for members in registers.values() if len(members) > 1 for node in members}

    def keep(source, target):
        if target in state:
            return False
        return not (graph.register[target] and component.get(source) == component[target])

    return keep, len(state)


def stage_counts(graph, sources, keep):
    nodes = set(sources)
    queue = deque(sources)
    incoming = {}
    while queue:
        node = queue.popleft()
        for target in graph.successors[node]:
            if not keep(node, target):
                continue
            incoming[target] = incoming.get(target, 0) + 1
            if target not in nodes:
                nodes.add(target)
                queue.append(target)
    lowest = {node: 0 for node in sources}
    highest = {node: 0 for node in sources}
    ready = deque(node for node in sources if incoming.get(node, 0) == 0)
    done = 0
    while ready:
        node = ready.popleft()
        done += 1
        for target in graph.successors[node]:
            if not keep(node, target):
                continue
            step = 1 if graph.register[target] else 0
            low = lowest[node] + step
            high = highest[node] + step
            lowest[target] = min(lowest.get(target, low), low)
            highest[target] = max(highest.get(target, high), high)
            incoming[target] -= 1
            if incoming[target] == 0:
                ready.append(target)
    if done != len(nodes):
        fail(f"{len(nodes) - done} nodes on a combinational loop")
    return lowest, highest


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", default="reoc_top")
    parser.add_argument("--netlist", nargs="+", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--carriers", type=int, default=8)
    parser.add_argument("--limit", type=int, required=True)
    arguments = parser.parse_args()

    for path in arguments.netlist + arguments.liberty:
        if not Path(path).is_file():
            fail(f"missing {path}")

    cells = read_liberty(arguments.liberty)
    modules = {}
    try:
        for path in arguments.netlist:
            modules.update(Parser(Path(path).read_text()).modules())
        if arguments.top not in modules:
            raise NetlistError(f"no module {arguments.top}")
        graph = Graph()
        flatten(graph, modules, cells, arguments.top, "")
    except NetlistError as error:
        fail(str(error))
    top = modules[arguments.top]
    print(f"latency: {len(graph.successors)} nodes, {sum(graph.register)} registers and macros")

    # Request pins and response pins of each carrier
    groups = {}
    for carrier in range(arguments.carriers):
        request = {"req_valid": 1, "req_symbol": 4, "req_word": 5}
        response = {"mask_valid": 1, "mask_word": 128, "mask_count": 8}
        ports = {}
        for group in (request, response):
            for port, width in group.items():
                bits = [f"{port}[{carrier * width + bit}]" for bit in range(width)]
                if port not in top.width:
                    fail(f"{arguments.top} has no bus {port}")
                if any(bit not in graph.index for bit in bits):
                    fail(f"{port} of carrier {carrier} is not in the netlist")
                ports[port] = [graph.index[bit] for bit in bits]
        groups[carrier] = ports

    every_source = [node for ports in groups.values() for port in ("req_valid", "req_symbol", "req_word")
                    for node in ports[port]]
    keep, state = pipeline(graph, reachable(graph, every_source))
    print(f"latency: {state} state registers reached from the requests are left out")

    # ------------------------------------------------------------------
    # Each carrier
    # ------------------------------------------------------------------

    worst = 0
    failures = 0
    print(f"{'carrier':<8} {'mask_valid':>12} {'mask_word':>12} {'mask_count':>12}")
    for carrier, ports in groups.items():
        sources = ports["req_valid"] + ports["req_symbol"] + ports["req_word"]
        lowest, highest = stage_counts(graph, sources, keep)
        columns = []
        for port in ("mask_valid", "mask_word", "mask_count"):
            missing = [node for node in ports[port] if node not in highest]
            if missing:
                print(f"FAIL latency: carrier {carrier}: {len(missing)} bits of {port} are not reached")
                failures += 1
                columns.append("none")
                continue
            low = min(lowest[node] for node in ports[port])
            high = max(highest[node] for node in ports[port])
            worst = max(worst, high)
            columns.append(f"{low}" if low == high else f"{low}..{high}")
        print(f"{carrier:<8} {columns[0]:>12} {columns[1]:>12} {columns[2]:>12}")

    if failures:
        fail(f"{failures} response buses not reached from their requests")
    if worst > arguments.limit:
        fail(f"{worst} cycles from request to response, limit {arguments.limit}")
    print(f"PASS latency: {worst} cycles from request to response, limit {arguments.limit}")


if __name__ == "__main__":
    main()
