#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# check_views.py
# Hand-off views of a level against its routed layout
# ----------------------------------------------------------------------------

import argparse
import bisect
import re
import sys
import traceback
from pathlib import Path

SUPPLY_USES = {"POWER", "GROUND"}
TIMING_KINDS = ("setup", "hold", "output_max", "output_min", "latency_max", "latency_min")
WORST_COUNT = 10


class Report:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def check(self, name, problems, detail=""):
        if problems:
            self.failed += 1
            print(f"FAIL {name}: {len(problems)} problem(s), such as {problems[0]}")
            for problem in problems[1:5]:
                print(f"     {problem}")
        else:
            self.passed += 1
            print(f"PASS {name}{': ' + detail if detail else ''}")


def layer_range(text):
    first, last = text.split("-")
    low, high = int(first.lstrip("M")), int(last.lstrip("M"))
    return [f"M{index}" for index in range(low, high + 1)]


# ============================================================================
# Routed DEF: outline and pins
# ============================================================================

DEF_ORIENTATIONS = {
    "N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y),
    "W": lambda x, y: (-y, x), "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (y, x), "FE": lambda x, y: (-y, -x),
}


def read_def_pins(path):
    """Die in microns and {pin: (direction, use, [(layer, rect)])}; stops after PINS."""
    units, die, pins = 1000, None, {}
    statement = []
    in_pins = False
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if not in_pins:
                if words[0] == "UNITS":
                    units = int(words[3])
                elif words[0] == "DIEAREA":
                    numbers = [int(word) for word in words if re.fullmatch(r"-?\d+", word)]
                    die = (min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]), max(numbers[1::2]))
                elif words[0] == "PINS":
                    in_pins = True
                continue
            if words[:2] == ["END", "PINS"]:
                break
            statement.extend(words)
            if statement[-1] == ";":
                name, pin = parse_def_pin(statement)
                pins[name] = pin
                statement = []
    if die is None or not in_pins:
        raise ValueError(f"{path}: no DIEAREA or PINS section")
    scale = 1.0 / units
    die_um = tuple(value * scale for value in die)
    for name, (direction, use, shapes) in pins.items():
        pins[name] = (direction, use, [(layer, tuple(value * scale for value in rect)) for layer, rect in shapes])
    return die_um, pins


def parse_def_pin(tokens):
    name = tokens[1]
    direction, use = "", "SIGNAL"
    shapes, pending = [], []
    for index, word in enumerate(tokens):
        if word == "DIRECTION":
            direction = tokens[index + 1]
        elif word == "USE":
            use = tokens[index + 1]
        elif word == "LAYER":
            numbers = [int(value) for value in tokens[index + 2:index + 10] if re.fullmatch(r"-?\d+", value)]
            pending.append((tokens[index + 1], numbers[:4]))
        elif word in ("PLACED", "FIXED", "COVER"):
            x, y, orient = int(tokens[index + 2]), int(tokens[index + 3]), tokens[index + 5]
            turn = DEF_ORIENTATIONS[orient]
            for layer, (x0, y0, x1, y1) in pending:
                corners = [turn(x0, y0), turn(x1, y1)]
                xs = [x + cx for cx, _ in corners]
                ys = [y + cy for _, cy in corners]
                shapes.append((layer, (min(xs), min(ys), max(xs), max(ys))))
            pending = []
    return name, (direction, use, shapes)


def edge_of(rect, die, tolerance=0.0005):
    x0, y0, x1, y1 = rect
    edges = []
    if abs(x0 - die[0]) < tolerance:
        edges.append("W")
    if abs(x1 - die[2]) < tolerance:
        edges.append("E")
    if abs(y0 - die[1]) < tolerance:
        edges.append("S")
    if abs(y1 - die[3]) < tolerance:
        edges.append("N")
    return "".join(edges) or "inside"


# ============================================================================
# LEF abstract
# ============================================================================

def read_lef_macro(path):
    """Size, {pin: (direction, use, [(layer, rect)])} and [(layer, rect)] of obstructions."""
    size, pins, obstructions = None, {}, []
    pin, layer, in_obs = None, None, False
    for line in Path(path).read_text().splitlines():
        words = line.replace(";", " ").split()
        if not words or words[0].startswith("#"):
            continue
        head = words[0]
        if head == "SIZE":
            size = (float(words[1]), float(words[3]))
        elif head == "PIN" and not in_obs:
            pin = words[1]
            pins[pin] = ["", "SIGNAL", []]
        elif head == "DIRECTION" and pin:
            pins[pin][0] = words[1]
        elif head == "USE" and pin:
            pins[pin][1] = words[1]
        elif head == "OBS":
            in_obs, pin = True, None
        elif head == "LAYER":
            layer = words[1]
        elif head == "RECT":
            numbers = [float(word) for word in words[1:] if re.fullmatch(r"-?[\d.]+", word)]
            rect = tuple(numbers[:4])
            if in_obs:
                obstructions.append((layer, rect))
            elif pin:
                pins[pin][2].append((layer, rect))
        elif head == "END" and len(words) > 1 and pin and words[1] == pin:
            pin = None
        elif head == "END" and len(words) == 1 and in_obs:
            in_obs = False
    if size is None:
        raise ValueError(f"{path}: no SIZE")
    return size, {name: tuple(value) for name, value in pins.items()}, obstructions


def inside(rect, outer, tolerance=0.0005):
    return (rect[0] >= outer[0] - tolerance and rect[1] >= outer[1] - tolerance
            and rect[2] <= outer[2] + tolerance and rect[3] <= outer[3] + tolerance)


def covered_share(rects, die):
    area = (die[2] - die[0]) * (die[3] - die[1])
    if any(inside(die, rect) for rect in rects):
        return 1.0
    return sum(max(0.0, min(x1, die[2]) - max(x0, die[0])) * max(0.0, min(y1, die[3]) - max(y0, die[1]))
               for x0, y0, x1, y1 in rects) / area


def check_lef(report, arguments):
    die, def_pins = read_def_pins(arguments.def_file)
    size, lef_pins, obstructions = read_lef_macro(arguments.lef)
    width, height = die[2] - die[0], die[3] - die[1]

    problems = []
    if abs(size[0] - width) > 0.0005 or abs(size[1] - height) > 0.0005:
        problems.append(f"SIZE {size[0]:.3f} x {size[1]:.3f} against the die's {width:.3f} x {height:.3f}")
    report.check("lef size", problems, f"{size[0]:.3f} x {size[1]:.3f} um")

    problems = []
    missing = sorted(set(def_pins) - set(lef_pins))
    extra = sorted(set(lef_pins) - set(def_pins))
    problems += [f"{name} is in the DEF and not in the LEF" for name in missing]
    problems += [f"{name} is in the LEF and not in the DEF" for name in extra]
    report.check("lef pin names", problems, f"{len(lef_pins)} pins")

    problems = []
    signals = 0
    lef_die = (0.0, 0.0, size[0], size[1])
    for name in sorted(set(def_pins) & set(lef_pins)):
        def_direction, def_use, def_shapes = def_pins[name]
        lef_direction, _, lef_shapes = lef_pins[name]
        if not lef_shapes:
            problems.append(f"{name} has no shape in the LEF")
            continue
        if def_direction != lef_direction:
            problems.append(f"{name} is {lef_direction} in the LEF and {def_direction} in the DEF")
        def_layers = {layer for layer, _ in def_shapes}
        lef_layers = {layer for layer, _ in lef_shapes}
        if def_layers != lef_layers:
            problems.append(f"{name} is on {' '.join(sorted(lef_layers))} in the LEF and on "
                            f"{' '.join(sorted(def_layers))} in the DEF")
        if def_use in SUPPLY_USES:
            loose = [rect for layer, rect in lef_shapes
                     if not any(inside(rect, def_rect) for def_layer, def_rect in def_shapes if def_layer == layer)]
            if loose:
                problems.append(f"{name} has {len(loose)} shapes off its pin in the DEF, such as {loose[0]}")
            continue
        signals += 1
        def_edges = {edge_of(rect, die) for _, rect in def_shapes}
        lef_edges = {edge_of(rect, lef_die) for _, rect in lef_shapes}
        if def_edges != lef_edges or "inside" in lef_edges:
            problems.append(f"{name} is on edge {' '.join(sorted(lef_edges))} in the LEF and "
                            f"{' '.join(sorted(def_edges))} in the DEF")
    report.check("lef pin layers and edges", problems,
                 f"{signals} signal pins on their edges, supply pins on their shapes in the DEF")

    problems = []
    for layer in layer_range(arguments.layers):
        share = covered_share([rect for obs_layer, rect in obstructions if obs_layer == layer], lef_die)
        if share < 0.999:
            problems.append(f"{layer} obstructions cover {100 * share:.1f}% of the outline")
    report.check("lef obstructions", problems, f"{arguments.layers} over the whole outline")


# ============================================================================
# Liberty
# ============================================================================

LIBERTY_TOKEN = re.compile(r'\s+|/\*.*?\*/|\\\n|"(?:[^"\\]|\\.)*"|[(){}:;,]|[^\s(){}:;,"]+', re.S)


class Group:
    def __init__(self, kind, arguments):
        self.kind = kind
        self.arguments = arguments
        self.attributes = {}
        self.complex = {}
        self.groups = []

    def each(self, kind):
        return [group for group in self.groups if group.kind == kind]

    def name(self):
        return self.arguments[0] if self.arguments else ""


def liberty_tokens(text):
    for match in LIBERTY_TOKEN.finditer(text):
        token = match.group(0)
        if token[0].isspace() or token.startswith("/*") or token == "\\\n":
            continue
        yield token[1:-1] if token.startswith('"') else token


def read_liberty(path):
    tokens = list(liberty_tokens(Path(path).read_text()))
    position = 0
    root = Group("root", [])
    stack = [root]
    while position < len(tokens):
        token = tokens[position]
        if token == "}":
            stack.pop()
            position += 1
            continue
        if token == ";":
            position += 1
            continue
        following = tokens[position + 1] if position + 1 < len(tokens) else ""
        if following == ":":
            end = tokens.index(";", position)
            stack[-1].attributes[token] = " ".join(tokens[position + 2:end])
            position = end + 1
        elif following == "(":
            close = tokens.index(")", position)
            arguments = [word for word in tokens[position + 2:close] if word != ","]
            position = close + 1
            if position < len(tokens) and tokens[position] == "{":
                group = Group(token, arguments)
                stack[-1].groups.append(group)
                stack.append(group)
                position += 1
            else:
                stack[-1].complex.setdefault(token, []).append(arguments)
        else:
            raise ValueError(f"{path}: unexpected '{token}' near token {position}")
    libraries = root.each("library")
    if len(libraries) != 1:
        raise ValueError(f"{path}: {len(libraries)} library groups")
    return libraries[0]


def liberty_cell(library, level):
    cells = [cell for cell in library.each("cell") if cell.name() == level]
    if len(cells) != 1:
        raise ValueError(f"no cell {level} in the library {library.name()}")
    return cells[0]


def bus_range(library, bus):
    types = {group.name(): group for group in library.each("type")}
    bus_type = types[bus.attributes["bus_type"]]
    low, high = sorted((int(bus_type.attributes["bit_from"]), int(bus_type.attributes["bit_to"])))
    return range(low, high + 1)


def liberty_pins(library, cell):
    """{pin name: pin group or None} of the cell, buses expanded by bit."""
    pins = {}
    for pin in cell.each("pin"):
        pins[pin.name()] = pin
    for bus in cell.each("bus"):
        bits = {pin.name(): pin for pin in bus.each("pin")}
        for bit in bus_range(library, bus):
            name = f"{bus.name()}[{bit}]"
            pins[name] = bits.get(name)
            if pins[name] is None:
                pins[name] = Group("pin", [name])
                pins[name].attributes["direction"] = bus.attributes.get("direction", "")
    return pins


# ============================================================================
# Netlist ports
# ============================================================================

VERILOG_WORDS = {"module", "input", "output", "inout", "wire", "assign", "endmodule", "supply0", "supply1"}
VERILOG_INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$\[\]\.]*)\s*\(")
VERILOG_DECLARATION = re.compile(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?([^;]+);")


def read_netlist(path, level):
    """{port: direction} and {instance: master} of the level's module."""
    ports, instances = {}, {}
    inside = False
    with open(path) as handle:
        for line in handle:
            if not inside:
                inside = re.match(rf"\s*module\s+{re.escape(level)}\b", line) is not None
                continue
            if line.strip().startswith("endmodule"):
                break
            match = VERILOG_DECLARATION.match(line)
            if match:
                direction, high, low, names = match.groups()
                for name in (word.strip() for word in names.split(",")):
                    if high is None:
                        ports[name] = direction
                        continue
                    first, last = sorted((int(high), int(low)))
                    for bit in range(first, last + 1):
                        ports[f"{name}[{bit}]"] = direction
                continue
            match = VERILOG_INSTANCE.match(line)
            if match and match.group(1) not in VERILOG_WORDS:
                instances[match.group(2).lstrip("\\")] = match.group(1)
    if not inside:
        raise ValueError(f"{path}: no module {level}")
    return ports, instances


def netlist_ports(path, level):
    return read_netlist(path, level)[0]


def check_liberty(report, arguments):
    ports = netlist_ports(arguments.netlist, arguments.level)
    for path in arguments.liberty:
        library = read_liberty(path)
        cell = liberty_cell(library, arguments.level)
        pins = liberty_pins(library, cell)
        problems = []
        problems += [f"{name} is a port of the netlist and not a pin of the view"
                     for name in sorted(set(ports) - set(pins))]
        problems += [f"{name} is a pin of the view and not a port of the netlist"
                     for name in sorted(set(pins) - set(ports))]
        for name in sorted(set(ports) & set(pins)):
            direction = pins[name].attributes.get("direction", "")
            if direction != ports[name]:
                problems.append(f"{name} is {direction or 'undirected'} in the view and {ports[name]} in the netlist")
        report.check(f"liberty pins {Path(path).name}", problems,
                     f"{len(pins)} pins, directions as in the netlist")


# ============================================================================
# Liberty tables against static timing
# ============================================================================

def axis(text):
    return [float(value) for value in text.replace(" ", "").split(",") if value]


def interpolate(values, index, point):
    """Linear in each axis, and extended beyond the table as the timer does."""
    if len(index) == 1:
        return values[0]
    slot = min(max(bisect.bisect_right(index, point) - 1, 0), len(index) - 2)
    low, high = index[slot], index[slot + 1]
    share = (point - low) / (high - low)
    return values[slot] + share * (values[slot + 1] - values[slot])


class Table:
    def __init__(self, group, templates):
        template = templates.get(group.name())
        self.variables = []
        indexes = []
        for number in (1, 2):
            variable = template.attributes.get(f"variable_{number}") if template else None
            if variable is None:
                break
            index = group.complex.get(f"index_{number}") or template.complex.get(f"index_{number}")
            self.variables.append(variable)
            indexes.append(axis(index[0][0]))
        self.indexes = indexes
        self.rows = [axis(row) for row in group.complex["values"][0]]

    def value(self, points):
        if not self.variables:
            return self.rows[0][0]
        if len(self.variables) == 1:
            return interpolate(self.rows[0], self.indexes[0], points[self.variables[0]])
        column = [interpolate(row, self.indexes[1], points[self.variables[1]]) for row in self.rows]
        return interpolate(column, self.indexes[0], points[self.variables[0]])


def view_figures(library, cell, table_rows):
    """{(port, kind, clock pin): ps} from the view, at each port's slew and load."""
    templates = {group.name(): group for group in library.each("lu_table_template")}
    pins = liberty_pins(library, cell)
    rows = {(row["port"], row["kind"]): row for row in table_rows}
    clock_slews = {row["clock"]: float(row["slew"]) for row in table_rows if row["kind"].startswith("latency")}
    figures = {}
    for name, pin in pins.items():
        capacitance = float(pin.attributes.get("capacitance", "0"))
        delay_groups = {}
        for timing in pin.each("timing"):
            kind = timing.attributes.get("timing_type", "combinational")
            related = timing.attributes.get("related_pin", "")
            clock_slew = clock_slews.get(related, 0.0)
            port_row = rows.get((name, "setup")) or rows.get((name, "hold")) or rows.get((name, "output_max"))
            data_slew = float(port_row["slew"]) if port_row and port_row["slew"] != "-" else 0.0
            load = float(port_row["load"]) if port_row and port_row["load"] != "-" else 0.0
            points = {"related_pin_transition": clock_slew, "constrained_pin_transition": data_slew,
                      "input_net_transition": clock_slew, "total_output_net_capacitance": load + capacitance}
            values = {table.kind: Table(table, templates).value(points) for table in timing.groups
                      if table.kind in ("rise_constraint", "fall_constraint", "cell_rise", "cell_fall")}
            if not values:
                continue
            if kind.startswith(("setup_", "hold_")):
                figures[(name, kind.split("_")[0], related)] = max(values.values())
            elif kind.endswith("clock_tree_path"):
                figures[(name, f"latency_{kind.split('_')[0]}", name)] = values["cell_rise"]
            elif kind in ("rising_edge", "falling_edge"):
                early = "sdf_cond" in timing.attributes
                delay_groups.setdefault(related, {})[early] = values
            else:
                figures[(name, kind, related)] = max(values.values())
        # The writer puts the early delays in the groups with an sdf_cond, as
        # its library comment says; a pin with one group serves both sides
        for related, groups in delay_groups.items():
            late = groups.get(False, groups.get(True))
            early = groups.get(True, groups.get(False))
            figures[(name, "output_max", related)] = max(late.values())
            figures[(name, "output_min", related)] = min(early.values())
    return figures


def read_table(path):
    lines = [line for line in Path(path).read_text().splitlines() if line and not line.startswith("#")]
    header = lines[0].split("\t")
    return [dict(zip(header, line.split("\t"))) for line in lines[1:]]


def worst_ports(figures, kind, count):
    chosen = [(value, key) for key, value in figures.items() if key[1] == kind]
    chosen.sort(reverse=(kind != "output_min"))
    return [key for _, key in chosen[:count]]


def check_timing(report, arguments):
    for entry in arguments.timing:
        corner, paths = entry.split("=", 1)
        liberty_path, table_path = paths.split(",")
        library = read_liberty(liberty_path)
        cell = liberty_cell(library, arguments.level)
        table_rows = read_table(table_path)
        timed = {(row["port"], row["kind"], row["clock"]): float(row["value"])
                 for row in table_rows if row["kind"] in TIMING_KINDS}
        modelled = view_figures(library, cell, table_rows)
        modelled = {key: value for key, value in modelled.items() if key[1] in TIMING_KINDS}

        problems = [f"{port} {kind} to {clock} is in the view and not in static timing"
                    for port, kind, clock in sorted(set(modelled) - set(timed))]
        problems += [f"{port} {kind} to {clock} is in static timing and not in the view"
                     for port, kind, clock in sorted(set(timed) - set(modelled))]
        report.check(f"timing arcs {corner}", problems, f"{len(modelled)} arcs in both")

        problems = []
        spread = []
        compared = 0
        for kind in TIMING_KINDS:
            count = 1 if kind.startswith("latency") else WORST_COUNT
            for key in worst_ports(modelled, kind, count):
                if key not in timed:
                    problems.append(f"{key[0]} {kind}: no static timing to compare")
                    continue
                compared += 1
                difference = modelled[key] - timed[key]
                spread.append((abs(difference), key, modelled[key], timed[key]))
                if abs(difference) > arguments.tolerance:
                    problems.append(f"{key[0]} {kind} to {key[2]}: view {modelled[key]:.2f} ps, "
                                    f"static timing {timed[key]:.2f} ps")
        largest = max(spread) if spread else (0.0, ("-", "-", "-"), 0.0, 0.0)
        if not compared:
            problems.append("no port compared")
        report.check(f"timing values {corner}", problems,
                     f"{compared} worst figures within {arguments.tolerance} ps, largest difference "
                     f"{largest[0]:.2f} ps ({largest[1][0]} {largest[1][1]})")


# ============================================================================
# Netlists
# ============================================================================

DEF_DIRECTIONS = {"INPUT": "input", "OUTPUT": "output", "INOUT": "inout"}
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")


def def_components(path):
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if words[:1] == ["COMPONENTS"]:
                return int(words[1])
    raise ValueError(f"{path}: no COMPONENTS section")


def port_problems(ports, pins, label):
    problems = [f"{name} is a pin of the layout and not a port of the {label}" for name in sorted(set(pins) - set(ports))]
    problems += [f"{name} is a port of the {label} and not a pin of the layout" for name in sorted(set(ports) - set(pins))]
    for name in sorted(set(ports) & set(pins)):
        if ports[name] != pins[name]:
            problems.append(f"{name} is {ports[name]} in the {label} and {pins[name]} in the layout")
    return problems


def check_netlist(report, arguments):
    _, def_pins = read_def_pins(arguments.def_file)
    components = def_components(arguments.def_file)
    every_pin = {name: DEF_DIRECTIONS.get(pin[0], pin[0]) for name, pin in def_pins.items()}
    signal_pins = {name: direction for name, direction in every_pin.items() if def_pins[name][1] not in SUPPLY_USES}

    ports, instances = read_netlist(arguments.netlist, arguments.level)
    full_ports, full_instances = read_netlist(arguments.full_netlist, arguments.level)
    report.check("netlist ports", port_problems(ports, signal_pins, "netlist"), f"{len(ports)} signal ports")
    report.check("netlist ports with supplies", port_problems(full_ports, every_pin, "netlist with supplies"),
                 f"{len(full_ports)} ports")

    problems = []
    if len(full_instances) != components:
        problems.append(f"{len(full_instances)} instances in the netlist with physical cells, "
                        f"{components} components in the layout")
    logical = {name: master for name, master in full_instances.items() if not PHYSICAL.match(master)}
    if set(logical) != set(instances):
        differing = sorted(set(logical) ^ set(instances))
        problems.append(f"{len(differing)} instances differ between the two netlists, such as {differing[0]}")
    physical = [name for name, master in instances.items() if PHYSICAL.match(master)]
    if physical:
        problems.append(f"{len(physical)} physical cells in the netlist without them, such as {physical[0]}")
    report.check("netlist instances", problems, f"{len(instances)} logical of {len(full_instances)} instances")


# ============================================================================
# Parasitics
# ============================================================================

SPEF_DIRECTIONS = {"I": "input", "O": "output", "B": "inout"}


def check_spef(report, arguments):
    ports, instances = read_netlist(arguments.netlist, arguments.level)
    for path in arguments.spef:
        design, names, spef_ports, nets = "", {}, {}, 0
        unknown = set()
        section = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "*DESIGN":
                    design = words[1].strip('"')
                elif words[0] in ("*NAME_MAP", "*PORTS", "*CONN", "*CAP", "*RES", "*END"):
                    section = words[0]
                elif words[0] == "*D_NET":
                    nets += 1
                    section = None
                elif section == "*NAME_MAP" and words[0].startswith("*"):
                    names[words[0]] = words[1]
                elif section == "*PORTS":
                    spef_ports[names.get(words[0], words[0])] = SPEF_DIRECTIONS.get(words[1], words[1])
                elif section == "*CONN" and words[0] == "*I":
                    instance = words[1].rsplit(":", 1)[0]
                    instance = names.get(instance, instance).replace("\\", "")
                    if instance not in instances:
                        unknown.add(instance)
        problems = []
        if design != arguments.level:
            problems.append(f"design {design or 'unnamed'}, expected {arguments.level}")
        problems += port_problems(spef_ports, ports, "parasitics")
        if nets == 0:
            problems.append("no net")
        if unknown:
            problems.append(f"{len(unknown)} instances that the netlist lacks, such as {sorted(unknown)[0]}")
        report.check(f"spef {Path(path).name}", problems, f"{nets} nets on {len(spef_ports)} ports")


# ============================================================================
# Mode constraints
# ============================================================================

def sdc_commands(path):
    command = ""
    for line in Path(path).read_text().splitlines():
        if line.startswith("#"):
            continue
        if line.endswith("\\"):
            command += line[:-1] + " "
            continue
        command += line
        if command.strip():
            yield command.split()[0], command
        command = ""


def check_sdc(report, arguments):
    ports, instances = read_netlist(arguments.netlist, arguments.level)
    object_pattern = re.compile(r"\[get_(ports|pins|cells) \{([^}]*)\}\]")
    for path in arguments.sdc:
        clocks, delayed, held, excepted, missing = set(), set(), set(), set(), set()
        for command, text in sdc_commands(path):
            objects = object_pattern.findall(text)
            named = {name for kind, names in objects if kind == "ports" for name in names.split()}
            for kind, names in objects:
                for name in names.split():
                    owner = name.rsplit("/", 1)[0] if kind == "pins" else name
                    if (kind == "ports" and name not in ports) or (kind != "ports" and owner not in instances):
                        missing.add(name)
            if command == "create_clock":
                clocks |= named
            elif command in ("set_input_delay", "set_output_delay"):
                delayed |= named
            elif command == "set_case_analysis":
                held |= named
            elif command in ("set_max_delay", "set_false_path", "set_multicycle_path") and "-from" in text:
                excepted |= {name for kind, names in object_pattern.findall(text.split("-from", 1)[1].split(" -to")[0])
                             if kind == "ports" for name in names.split()}
        problems = [f"{name} is named and is not in the netlist" for name in sorted(missing)]
        if not clocks:
            problems.append("no clock")
        for name, direction in sorted(ports.items()):
            if name in clocks or name in delayed or name in held:
                continue
            if direction == "input" and name in excepted:
                continue
            problems.append(f"{direction} {name} has no delay, case or exception")
        report.check(f"sdc {Path(path).name}", problems,
                     f"{len(clocks)} clocks, {len(delayed)} ports with delays, {len(held)} held, "
                     f"{len(excepted)} under exceptions")


# ============================================================================
# GDS
# ============================================================================

def def_masters(path):
    """{master: count} of the DEF's components."""
    counts = {}
    inside = False
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "COMPONENTS":
                inside = True
            elif words[:2] == ["END", "COMPONENTS"]:
                break
            elif inside and words[0] == "-":
                counts[words[2]] = counts.get(words[2], 0) + 1
    if not inside:
        raise ValueError(f"{path}: no COMPONENTS section")
    return counts


def check_gds(report, arguments):
    import klayout.db as db

    die, _ = read_def_pins(arguments.def_file)
    layout = db.Layout()
    layout.read(arguments.gds)
    tops = [cell.name for cell in layout.top_cells()]
    problems = []
    if tops != [arguments.level]:
        problems.append(f"top cells {' '.join(tops) or 'none'}, expected {arguments.level} alone")
    else:
        box = layout.cell(arguments.level).dbbox()
        if any(abs(a - b) > 0.0005 for a, b in zip((box.left, box.bottom, box.right, box.top), die)):
            problems.append(f"top cell spans ({box.left:.3f} {box.bottom:.3f}) to ({box.right:.3f} {box.top:.3f}), "
                            f"the die ({die[0]:.3f} {die[1]:.3f}) to ({die[2]:.3f} {die[3]:.3f})")
    report.check("gds top cell", problems, f"{arguments.level}, {die[2] - die[0]:.3f} x {die[3] - die[1]:.3f} um")

    # A layout streamed before the last change of the DEF differs in its
    # masters, since an ECO adds and resizes cells
    problems = []
    placed = {}
    top = layout.cell(arguments.level)
    if top is not None:
        for instance in top.each_inst():
            name = layout.cell(instance.cell_index).name
            if not name.startswith("VIA_"):
                placed[name] = placed.get(name, 0) + (instance.size() if instance.is_regular_array() else 1)
    counts = def_masters(arguments.def_file)
    for master in sorted(set(counts) | set(placed)):
        if counts.get(master, 0) != placed.get(master, 0):
            problems.append(f"{placed.get(master, 0)} instances of {master} in the GDS, "
                            f"{counts.get(master, 0)} in the DEF")
    report.check("gds instances", problems, f"{sum(placed.values())} instances of {len(placed)} masters as in the DEF")


# ============================================================================
# Entry
# ============================================================================

def main():
    parser = argparse.ArgumentParser(description="Checks a level's hand-off views against its routed layout.")
    parser.add_argument("--level", required=True)
    commands = parser.add_subparsers(dest="command", required=True)

    lef = commands.add_parser("lef")
    lef.add_argument("--def", dest="def_file", required=True)
    lef.add_argument("--lef", required=True)
    lef.add_argument("--layers", required=True, help="routing layers that the level owns, such as M1-M6")

    liberty = commands.add_parser("liberty")
    liberty.add_argument("--netlist", required=True)
    liberty.add_argument("--liberty", nargs="+", required=True)

    timing = commands.add_parser("timing")
    timing.add_argument("--timing", nargs="+", required=True, help="CORNER=LIBERTY,TABLE")
    timing.add_argument("--tolerance", type=float, required=True, help="ps")

    netlist = commands.add_parser("netlist")
    netlist.add_argument("--def", dest="def_file", required=True)
    netlist.add_argument("--netlist", required=True)
    netlist.add_argument("--full-netlist", required=True, help="with physical cells and supplies")

    spef = commands.add_parser("spef")
    spef.add_argument("--netlist", required=True)
    spef.add_argument("--spef", nargs="+", required=True)

    sdc = commands.add_parser("sdc")
    sdc.add_argument("--netlist", required=True)
    sdc.add_argument("--sdc", nargs="+", required=True)

    gds = commands.add_parser("gds")
    gds.add_argument("--def", dest="def_file", required=True)
    gds.add_argument("--gds", required=True)

    arguments = parser.parse_args()
    report = Report()
    checks = {"lef": check_lef, "liberty": check_liberty, "timing": check_timing, "netlist": check_netlist,
              "spef": check_spef, "sdc": check_sdc, "gds": check_gds}

    # A check that cannot read its inputs fails
    try:
        checks[arguments.command](report, arguments)
    except Exception as error:
        traceback.print_exc(limit=2)
        report.check(f"{arguments.command} views of {arguments.level}", [f"check could not run: {error}"])

    print(f"{arguments.level} {arguments.command}: {report.passed} passed, {report.failed} failed")
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
