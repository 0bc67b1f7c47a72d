# ----------------------------------------------------------------------------
# def_reader.py
# Minimal DEF reader for floorplan and placement checks
# ----------------------------------------------------------------------------

import re
from dataclasses import dataclass, field


@dataclass
class Component:
    name: str
    master: str
    status: str
    x: int
    y: int
    orient: str


@dataclass
class Pin:
    name: str
    direction: str
    use: str
    layer: str
    rect: tuple
    status: str
    x: int
    y: int


@dataclass
class Row:
    name: str
    site: str
    x: int
    y: int
    orient: str
    count: int
    step: int


@dataclass
class Design:
    units: int = 1000
    die: tuple = (0, 0, 0, 0)
    rows: list = field(default_factory=list)
    components: dict = field(default_factory=dict)
    pins: dict = field(default_factory=dict)
    net_layers: set = field(default_factory=set)
    special_layers: set = field(default_factory=set)
    nets: dict = field(default_factory=dict)

    def um(self, value):
        return value / self.units


ROUTE_WORDS = {"ROUTED", "FIXED", "COVER"}
SECTIONS = {"COMPONENTS", "PINS", "NETS", "SPECIALNETS"}


def statements(path):
    """Yields (section, tokens) for every statement that ends in ';'."""
    section = None
    tokens = []
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "END" and len(words) == 2 and not tokens:
                section = None
                continue
            if not tokens and words[0] in SECTIONS and section is None:
                section = words[0]
                continue
            for word in words:
                if word == ";":
                    if tokens:
                        yield section, tokens
                    tokens = []
                else:
                    tokens.append(word)


def connections(tokens):
    """The (component, pin) pairs of a NETS statement, a port as ("PIN", name)."""
    pairs = []
    index = 2
    while index < len(tokens) and tokens[index] != "+":
        if tokens[index] != "(" or ")" not in tokens[index + 3:index + 6]:
            raise ValueError(f"net {tokens[1]}: cannot read its connections at {' '.join(tokens[index:index + 4])}")
        pairs.append((tokens[index + 1], tokens[index + 2]))
        index = tokens.index(")", index + 3) + 1
    return pairs


def read_def(path):
    design = Design()
    for section, tokens in statements(path):
        head = tokens[0]
        if section is None:
            if head == "UNITS":
                design.units = int(tokens[3])
            elif head == "DIEAREA":
                numbers = [int(word) for word in tokens if re.fullmatch(r"-?\d+", word)]
                xs, ys = numbers[0::2], numbers[1::2]
                design.die = (min(xs), min(ys), max(xs), max(ys))
            elif head == "ROW":
                design.rows.append(Row(tokens[1], tokens[2], int(tokens[3]), int(tokens[4]),
                                       tokens[5], int(tokens[7]), int(tokens[11])))
        elif section == "COMPONENTS" and head == "-":
            status, x, y, orient = "UNPLACED", 0, 0, "N"
            for index, word in enumerate(tokens):
                if word in ("PLACED", "FIXED", "FIRM", "COVER"):
                    status = word
                    x, y, orient = int(tokens[index + 2]), int(tokens[index + 3]), tokens[index + 5]
            design.components[tokens[1]] = Component(tokens[1], tokens[2], status, x, y, orient)
        elif section == "PINS" and head == "-":
            pin = Pin(tokens[1], "", "", "", (0, 0, 0, 0), "UNPLACED", 0, 0)
            for index, word in enumerate(tokens):
                if word == "DIRECTION":
                    pin.direction = tokens[index + 1]
                elif word == "USE":
                    pin.use = tokens[index + 1]
                elif word == "LAYER" and not pin.layer:
                    pin.layer = tokens[index + 1]
                    numbers = [int(value) for value in tokens[index + 2:index + 10]
                               if re.fullmatch(r"-?\d+", value)]
                    pin.rect = tuple(numbers[:4])
                elif word in ("PLACED", "FIXED", "COVER") and pin.status == "UNPLACED":
                    pin.status = word
                    pin.x, pin.y = int(tokens[index + 2]), int(tokens[index + 3])
            design.pins[pin.name] = pin
        elif section in ("NETS", "SPECIALNETS"):
            if section == "NETS" and head == "-":
                design.nets[tokens[1]] = connections(tokens)
            layers = design.net_layers if section == "NETS" else design.special_layers
            for index, word in enumerate(tokens[:-1]):
                if word == "NEW" or (word in ROUTE_WORDS and tokens[index - 1] == "+"):
                    layers.add(tokens[index + 1])
    return design
