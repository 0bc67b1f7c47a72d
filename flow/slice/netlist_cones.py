#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# netlist_cones.py
# Gate-level netlist reader and bit-parallel cone evaluation
# ----------------------------------------------------------------------------

import gzip
import re
from pathlib import Path

INSTANCE = re.compile(r"^\s*(\S+)\s+(\\\S+|\S+)\s*\((.*?)\);", re.S | re.M)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]*)\s*\)")


def clean(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


# ============================================================================
# Liberty functions
# ============================================================================

def liberty_cells(paths, wanted):
    """Output pin functions and sequential flags of the wanted cells."""
    cells = {}
    for path in paths:
        opener = gzip.open if str(path).endswith(".gz") else open
        with opener(path, "rt") as source:
            text = source.read()
        for match in re.finditer(r"\bcell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", text):
            name = match.group(1)
            if name not in wanted or name in cells:
                continue
            body = block(text, match.end() - 1)
            sequential = bool(re.search(r"\b(ff|latch|statetable)\s*\(", body))
            functions = {}
            inputs = []
            for pin in re.finditer(r"\bpin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", body):
                pin_body = block(body, pin.end() - 1)
                direction = re.search(r"direction\s*:\s*(\w+)", pin_body)
                function = re.search(r"\bfunction\s*:\s*\"([^\"]+)\"", pin_body)
                if direction and direction.group(1) == "output" and function:
                    functions[pin.group(1)] = function.group(1)
                elif direction and direction.group(1) == "input":
                    inputs.append(pin.group(1))
            cells[name] = {"sequential": sequential, "functions": functions, "inputs": inputs}
    return cells


def block(text, open_index):
    depth = 0
    for index in range(open_index, len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return text[open_index + 1:index]
    raise ValueError("unbalanced Liberty block")


def python_expression(function):
    """Liberty function text as a Python expression over pin names."""
    text = function.replace("*", " & ").replace("+", " | ").replace("!", " ~ ")
    text = re.sub(r"\b1\b", "ONES", text)
    text = re.sub(r"\b0\b", "ZERO", text)
    text = re.sub(r"(\w|\))\s+(?=[\w(~])", r"\1 & ", text)
    return "(" + text.strip() + ")"


# ============================================================================
# Netlist
# ============================================================================

class Netlist:
    def __init__(self, path, liberty_paths):
        text = Path(path).read_text()
        body = text[text.index(");", text.index("module")) + 2:]
        self.instances = {}
        for match in INSTANCE.finditer(body):
            cell, name, pins = match.groups()
            if cell in ("input", "output", "wire", "inout", "assign"):
                continue
            connections = {pin: clean(net) for pin, net in CONNECTION.findall(pins) if net.strip()}
            self.instances[clean(name)] = (cell, connections)
        used = {cell for cell, _ in self.instances.values()}
        self.cells = liberty_cells(liberty_paths, used)
        self.driver = {}
        self.loads = {}
        for name, (cell, connections) in self.instances.items():
            info = self.cells.get(cell)
            outputs = info["functions"] if info else {}
            for pin, net in connections.items():
                if pin in outputs:
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))
        self.compiled = {}

    def combinational(self, net):
        """The driving instance and pin if a combinational cell drives net."""
        if net not in self.driver:
            return None
        name, pin = self.driver[net]
        info = self.cells.get(self.instances[name][0])
        if info is None or info["sequential"]:
            return None
        return name, pin

    def cone(self, net, limit=100000):
        """Nets of the combinational fan-in of net, net included."""
        seen = set()
        stack = [net]
        while stack:
            current = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            if len(seen) > limit:
                raise RuntimeError(f"cone of {net} exceeds {limit} nets")
            driver = self.combinational(current)
            if driver:
                cell, connections = self.instances[driver[0]]
                for pin in self.cells[cell]["inputs"]:
                    if pin in connections:
                        stack.append(connections[pin])
        return seen

    def support(self, net, memo):
        """Boundary nets (sequential outputs, ports, constants) under net."""
        if net in memo:
            return memo[net]
        order = []
        stack = [(net, False)]
        while stack:
            current, expanded = stack.pop()
            if current in memo:
                continue
            driver = self.combinational(current)
            if driver is None:
                memo[current] = frozenset([current])
                continue
            cell, connections = self.instances[driver[0]]
            inputs = [connections[pin] for pin in self.cells[cell]["inputs"] if pin in connections]
            if expanded:
                result = set()
                for name in inputs:
                    result |= memo[name]
                memo[current] = frozenset(result)
            else:
                stack.append((current, True))
                for name in inputs:
                    if name not in memo:
                        stack.append((name, False))
        return memo[net]

    def evaluate(self, net, values, mask, memo):
        """Bit-parallel value of net from boundary values (ints as bit vectors)."""
        stack = [(net, False)]
        while stack:
            current, expanded = stack.pop()
            if current in memo:
                continue
            driver = self.combinational(current)
            if driver is None:
                if current not in values:
                    raise KeyError(f"no value for boundary net {current}")
                memo[current] = values[current]
                continue
            cell, connections = self.instances[driver[0]]
            inputs = [pin for pin in self.cells[cell]["inputs"] if pin in connections]
            if expanded:
                key = (cell, driver[1])
                if key not in self.compiled:
                    self.compiled[key] = compile(python_expression(self.cells[cell]["functions"][driver[1]]),
                                                 key[0], "eval")
                scope = {pin: memo[connections[pin]] for pin in inputs}
                scope["ONES"] = mask
                scope["ZERO"] = 0
                memo[current] = eval(self.compiled[key], {}, scope) & mask
            else:
                stack.append((current, True))
                for pin in inputs:
                    if connections[pin] not in memo:
                        stack.append((connections[pin], False))
        return memo[net]
