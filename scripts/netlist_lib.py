"""A flat gate-level netlist and the logic functions of its cells.

The netlist is the one module that the layout flow writes (final.v): cell
instances with named pin connections, no assign statements. Cell functions
come from the Liberty views that synthesis reads, so that a cone can be
traced back and evaluated without a simulator.
"""
import gzip
import re
import sys

INSTANCE = re.compile(r"^\s*([A-Za-z_][\w]*)\s+(\\\S+|[A-Za-z_][\w$.\[\]]*)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\(\s*([^()]*?)\s*\)")


class Netlist:
    """Instances (name -> (cell, {pin: net})) and each net's driver and loads."""

    def __init__(self, path, outputs):
        self.text = open(path).read()
        body = self.text[self.text.index(");") + 2:]
        self.instances = {}
        self.driver = {}
        self.loads = {}
        for match in INSTANCE.finditer(body):
            cell, name, pins = match.group(1), match.group(2), match.group(3)
            if cell in ("input", "output", "wire", "inout", "module"):
                continue
            name = name[1:] if name.startswith("\\") else name
            connections = {pin: net.lstrip("\\").strip() for pin, net in PIN.findall(pins) if net.strip()}
            self.instances[name] = (cell, connections)
            for pin, net in connections.items():
                if pin in outputs.get(cell, ()):
                    if net in self.driver:
                        sys.exit(f"NETLIST net {net} has two drivers")
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))


class Library:
    """Output pins and their functions for every cell of the Liberty files."""

    def __init__(self, paths):
        self.functions = {}
        self.sequential = set()
        for path in paths:
            opener = gzip.open if path.endswith(".gz") else open
            with opener(path, "rt") as handle:
                self._read(handle.read())

    def _read(self, text):
        # Each cell's text runs to the next cell, and each pin's to the next
        # pin: a pin's direction and function come before its timing groups.
        cells = list(re.finditer(r"\bcell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", text))
        for number, cell in enumerate(cells):
            end = cells[number + 1].start() if number + 1 < len(cells) else len(text)
            body = text[cell.end():end]
            if re.search(r"\b(ff|latch|statetable)\s*\(", body):
                self.sequential.add(cell.group(1))
            pins = {}
            starts = list(re.finditer(r"\bpin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", body))
            for index, pin in enumerate(starts):
                block = body[pin.end():starts[index + 1].start() if index + 1 < len(starts) else len(body)]
                direction = re.search(r"direction\s*:\s*\"?(\w+)", block)
                if direction and direction.group(1) == "output":
                    function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", block)
                    pins[pin.group(1)] = function.group(1) if function else None
            self.functions[cell.group(1)] = pins

    def outputs(self):
        return {cell: set(pins) for cell, pins in self.functions.items()}


def evaluate(expression, values, ones):
    """Evaluates a Liberty function on bit-parallel integers (ones: all-ones mask)."""
    tokens = re.findall(r"[A-Za-z_]\w*|[()!*&|^+']|\S", expression)
    position = [0]

    def peek():
        return tokens[position[0]] if position[0] < len(tokens) else None

    def take():
        position[0] += 1
        return tokens[position[0] - 1]

    def primary():
        token = take()
        if token == "(":
            value = disjunction()
            take()
        elif token == "!":
            value = ones ^ primary()
        elif token in ("0", "1"):
            value = ones if token == "1" else 0
        else:
            value = values[token]
        while peek() == "'":
            take()
            value ^= ones
        return value

    def conjunction():
        value = primary()
        while peek() in ("*", "&") or (peek() is not None and peek() not in ("+", "|", "^", ")")):
            if peek() in ("*", "&"):
                take()
            value &= primary()
        return value

    def exclusive():
        value = conjunction()
        while peek() == "^":
            take()
            value ^= conjunction()
        return value

    def disjunction():
        value = exclusive()
        while peek() in ("+", "|"):
            take()
            value |= exclusive()
        return value

    return disjunction()
