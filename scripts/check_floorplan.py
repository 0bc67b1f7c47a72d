#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# check_floorplan.py
# Floorplan rules of a placed or routed tile or slice DEF
# ----------------------------------------------------------------------------

import argparse
import math
import os
import re
import sys
import tomllib
import traceback
from collections import Counter
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
sys.path.insert(0, str(ROOT / "flow" / "common"))
sys.path.insert(0, str(ROOT / "flow" / "tile"))

from def_reader import read_def  # noqa: E402
from tcl_settings import read_settings  # noqa: E402
import register_slices  # noqa: E402

FILLER = "FILLER"
DECAP = "DECAP"
TAP = "TAPCELL"
LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]
KIT_LEFS = [f"platforms/asap7/lef/asap7sc7p5t_28_{vt}_1x_220121a.lef" for vt in ("R", "L", "SL")]
SPARE_PLAN = ROOT / "flow" / "common" / "spare_plan.tcl"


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


def macro_sizes(lef_files):
    sizes = {}
    for path in lef_files:
        name = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                name = words[1]
            elif len(words) >= 4 and words[0] == "SIZE" and name:
                sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def macro_pins(lef_files):
    """Direction and use of every pin by macro, as {"DIRECTION": ..., "USE": ...}."""
    pins = {}
    for path in lef_files:
        macro = pin = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if len(words) == 2 and words[0] == "MACRO":
                macro, pin = words[1], None
                pins[macro] = {}
            elif len(words) == 2 and words[0] == "PIN" and macro:
                pin = words[1]
                pins[macro][pin] = {}
            elif len(words) == 2 and words[0] == "END" and words[1] in (pin, macro):
                macro, pin = (macro, None) if words[1] == pin else (None, None)
            elif len(words) >= 2 and words[0] in ("DIRECTION", "USE") and pin:
                pins[macro][pin][words[0]] = words[1]
    return pins


def layer_index(name):
    if name not in LAYERS:
        raise ValueError(f"unknown layer {name}")
    return LAYERS.index(name)


def bit_of(name):
    match = re.search(r"\[(\d+)\]$", name)
    return int(match.group(1)) if match else 0


def bus_of(name):
    return re.sub(r"\[\d+\]$", "", name)


# ==========================================================================
# Shared rules
# ==========================================================================

def check_placed(report, design):
    unplaced = [name for name, component in design.components.items() if component.status == "UNPLACED"]
    report.check("placed", unplaced, f"{len(design.components)} components")


def core_box(design):
    x_low = min(row.x for row in design.rows)
    y_low = min(row.y for row in design.rows)
    x_high = max(row.x + row.count * row.step for row in design.rows)
    height = round(design.rows[1].y - design.rows[0].y) if len(design.rows) > 1 else 0
    y_high = max(row.y for row in design.rows) + height
    return x_low, y_low, x_high, y_high


def check_utilization(report, design, sizes, settings):
    x_low, y_low, x_high, y_high = core_box(design)
    core = (x_high - x_low) * (y_high - y_low) / design.units ** 2
    missing = sorted({c.master for c in design.components.values() if c.master not in sizes})
    if missing:
        report.check("utilization", [f"no LEF size for {master}" for master in missing])
        return
    area = sum(sizes[c.master][0] * sizes[c.master][1] for c in design.components.values()
               if not c.master.startswith((FILLER, DECAP)))
    share = area / core
    problems = []
    if share > settings["utilization_limit"]:
        problems.append(f"{100 * share:.1f}% over the limit of {100 * settings['utilization_limit']:.0f}%")
    if share < settings["utilization"]:
        problems.append(f"{100 * share:.1f}% under the starting {100 * settings['utilization']:.0f}%")
    report.check("utilization", problems, f"{100 * share:.1f}% of {core:.0f} um2")


def check_cells_in_core(report, design, sizes):
    x_low, y_low, x_high, y_high = core_box(design)
    outside = []
    for component in design.components.values():
        width, height = sizes.get(component.master, (0, 0))
        x_right = component.x + round(width * design.units)
        y_top = component.y + round(height * design.units)
        if sizes.get(component.master) and (component.x < x_low or component.y < y_low
                                            or x_right > x_high or y_top > y_high):
            outside.append(f"{component.name} at ({design.um(component.x)}, {design.um(component.y)})")
    report.check("keep-out: cells inside the core", outside)


def check_routing_layers(report, design, signal_top, supply_top, settings=None):
    problems = []
    if settings:
        for name in ("signal_layers", "clock_layers"):
            low, high = settings[name].split("-")
            if layer_index(high) > layer_index(signal_top):
                problems.append(f"{name} {settings[name]} reach above {signal_top}")
    for layer in sorted(design.net_layers):
        if layer_index(layer) > layer_index(signal_top):
            problems.append(f"signal wires on {layer}")
    for layer in sorted(design.special_layers):
        if layer_index(layer) > layer_index(supply_top):
            problems.append(f"supply wires on {layer}")
    for pin in design.pins.values():
        top = supply_top if pin.use in ("POWER", "GROUND") else signal_top
        if pin.layer and layer_index(pin.layer) > layer_index(top):
            problems.append(f"pin {pin.name} on {pin.layer}")
    report.check("routing layers", problems, f"signals up to {signal_top}, supplies up to {supply_top}")


def check_fill(report, design, sizes):
    """Every row of a routed layout is covered exactly, with a tap at each end."""
    width_of = {name: round(size[0] * design.units) for name, size in sizes.items()}

    # Rows cut around macros share a y, so a cell belongs to the piece that
    # holds its x
    pieces = {}
    for row in design.rows:
        pieces.setdefault(row.y, []).append(row)
    covered = {row.name: 0 for row in design.rows}
    ends = {row.name: set() for row in design.rows}
    fillers = 0
    for component in design.components.values():
        if component.master not in width_of:
            continue
        row = next((row for row in pieces.get(component.y, [])
                    if row.x <= component.x < row.x + row.count * row.step), None)
        if row is None:
            continue
        width = width_of[component.master]
        covered[row.name] += width
        fillers += component.master.startswith(FILLER)
        if component.master.startswith(TAP):
            if component.x == row.x:
                ends[row.name].add("west")
            if component.x + width == row.x + row.count * row.step:
                ends[row.name].add("east")
    problems = []
    for row in sorted(design.rows, key=lambda row: (row.y, row.x)):
        gap = row.count * row.step - covered[row.name]
        if gap:
            problems.append(f"row {row.name} has {design.um(gap):.3f} um {'uncovered' if gap > 0 else 'overlapped'}")
        if ends[row.name] != {"west", "east"}:
            problems.append(f"row {row.name} lacks a tap at its {' and '.join(sorted({'west', 'east'} - ends[row.name]))} end")
    if fillers == 0:
        problems.append("no filler cells")
    report.check("fill", problems, f"{len(design.rows)} rows covered, {fillers} filler cells, taps at both ends")


# ==========================================================================
# Tile rules
# ==========================================================================

def check_tile_pins(report, design, settings):
    x_low, y_low, x_high, y_high = design.die
    keepout = round(settings["pin_corner_keepout"] * design.units)
    signals = {name: pin for name, pin in design.pins.items() if pin.use not in ("POWER", "GROUND")}
    supplies = {name: pin for name, pin in design.pins.items() if pin.use in ("POWER", "GROUND")}

    def edge(pin):
        if pin.y - pin.rect[1] <= y_low or pin.y + pin.rect[1] <= y_low:
            return "south"
        if pin.y + pin.rect[3] >= y_high:
            return "north"
        if pin.x + pin.rect[0] <= x_low:
            return "west"
        if pin.x + pin.rect[2] >= x_high:
            return "east"
        return "inside"

    sides = []
    for name, pin in signals.items():
        wanted = "north" if name.startswith(("win_own", "win_cross")) else "south"
        if pin.status == "UNPLACED" or edge(pin) != wanted:
            sides.append(f"{name} on the {edge(pin)} edge, not {wanted}")
    report.check("pin sides", sides, f"{len(signals)} signal pins")

    layers = [f"{name} on {pin.layer}" for name, pin in signals.items() if pin.layer != settings["pin_layer"]]
    layers += [f"{name} on {pin.layer}" for name, pin in supplies.items() if pin.layer != settings["top_layer"]]
    if not supplies:
        layers.append("no supply pins")
    report.check("pin layers", layers, f"signals on {settings['pin_layer']}, supplies on {settings['top_layer']}")

    corners = [f"{name} at x {design.um(pin.x)}" for name, pin in signals.items()
               if pin.x - x_low < keepout or x_high - pin.x < keepout]
    report.check("keep-out: pin corners", corners, f"{settings['pin_corner_keepout']} um")

    order = []
    buses = {}
    for name in signals:
        buses.setdefault(bus_of(name), []).append(name)
    for bus, names in buses.items():
        names.sort(key=bit_of)
        for first, second in zip(names, names[1:]):
            if signals[second].x <= signals[first].x:
                order.append(f"{second} not east of {first}")
    taps = len(buses.get("win_own", [])) // settings["window_bits"]
    window = settings["window_bits"]
    for tap in range(taps):
        own_last = signals.get(f"win_own[{window * tap + window - 1}]")
        cross_first = signals.get(f"win_cross[{window * tap}]")
        if own_last and cross_first and cross_first.x <= own_last.x:
            order.append(f"tap {tap}: cross window not east of own window")
        if tap + 1 < taps:
            cross_last = signals.get(f"win_cross[{window * tap + window - 1}]")
            own_next = signals.get(f"win_own[{window * (tap + 1)}]")
            if cross_last and own_next and own_next.x <= cross_last.x:
                order.append(f"tap {tap + 1} not east of tap {tap}")
    if taps == 0:
        order.append("no window pins")
    report.check("pin order", order, f"bits in bit order, {taps} taps west to east")

    clock = signals.get("clk")
    offset = abs(clock.x - (x_low + x_high) / 2) / design.units if clock else None
    problems = []
    if clock is None:
        problems.append("no clk pin")
    elif offset > settings["clock_pin_offset"]:
        problems.append(f"clk {offset:.2f} um from the centre")
    report.check("clock pin", problems, f"{offset:.2f} um from the centre" if clock else "")


def check_register_sites(report, design, settings):
    wanted = register_slices.plan(design, settings)
    tolerance = settings["site_tolerance"] * design.units
    problems = []
    for name, (x, y, orient) in sorted(wanted.items()):
        component = design.components[name]
        if abs(component.x - x) > tolerance or abs(component.y - y) > tolerance:
            problems.append(f"{name} at ({design.um(component.x)}, {design.um(component.y)}), "
                            f"site ({design.um(x)}, {design.um(y)})")
        elif register_slices.ORIENT.get(component.orient) != orient:
            problems.append(f"{name} in {component.orient}, site in {orient}")
        elif component.status != "FIXED":
            problems.append(f"{name} is {component.status}")
    if not wanted:
        problems.append("no slice registers found")
    report.check("register sites", problems,
                 f"{len(wanted)} window, coefficient and tree registers within {settings['site_tolerance']} um")


# ==========================================================================
# Slice rules
# ==========================================================================

def check_slice_macros(report, design, sizes, max_channel):
    tiles = sorted((c for c in design.components.values() if c.master == "meq_tile"), key=lambda c: c.x)
    memories = [c for c in design.components.values() if c.master.startswith(("fakeram", "fakeregfile"))]

    orient = [f"{c.name} in {c.orient}" for c in tiles if c.orient != "N"]
    orient += [f"{c.name} in {c.orient}" for c in memories if c.orient not in ("N", "FN")]
    if not tiles:
        orient.append("no meq_tile instances")
    report.check("macro orientation", orient, f"{len(tiles)} tiles in R0, {len(memories)} SRAMs in R0 or MY")

    problems = []
    names = [c.name.replace("\\", "") for c in tiles]
    expected = [f"u_tile{index}" for index in range(len(tiles))]
    if names != expected:
        problems.append(f"tiles west to east are {' '.join(names)}")
    if len({c.y for c in tiles}) > 1:
        problems.append("tiles are not in one row")
    width = sizes.get("meq_tile", (0, 0))[0] * design.units
    if tiles and not width:
        problems.append("no LEF size for meq_tile")
    widest = 0.0
    for west, east in zip(tiles, tiles[1:]):
        channel = (east.x - west.x - width) / design.units
        widest = max(widest, channel)
        if channel < 0 or channel > max_channel:
            problems.append(f"channel {west.name} to {east.name} is {channel:.2f} um")
    report.check("tile channels", problems, f"widest {widest:.2f} um, limit {max_channel} um")


# ==========================================================================
# Slice pins
# ==========================================================================

# Width and edge of each port by the interface specification, layer by the
# pin table of the slice specification
SLICE_PORTS = {
    "clk":            (1,   "south", "M5"),
    "rst_n":          (1,   "west",  "M4"),
    "cfg_clk":        (1,   "west",  "M4"),
    "cfg_rst_n":      (1,   "west",  "M4"),
    "smp_valid":      (1,   "north", "M5"),
    "smp_data":       (560, "north", "M5"),
    "sym_valid":      (1,   "south", "M5"),
    "sym_data":       (128, "south", "M5"),
    "coef_in_valid":  (1,   "west",  "M4 M6"),
    "coef_in_data":   (832, "west",  "M4 M6"),
    "coef_out_valid": (1,   "east",  "M4 M6"),
    "coef_out_data":  (832, "east",  "M4 M6"),
    "reg_req":        (1,   "west",  "M4"),
    "reg_write":      (1,   "west",  "M4"),
    "reg_addr":       (8,   "west",  "M4"),
    "reg_wdata":      (32,  "west",  "M4"),
    "reg_ack":        (1,   "west",  "M4"),
    "reg_rdata":      (32,  "west",  "M4"),
    "scan_en":        (1,   "south", "M5"),
    "scan_in":        (17,  "south", "M5"),
    "scan_out":       (17,  "south", "M5"),
}
REGISTER_PORT     = ("reg_req", "reg_write", "reg_addr", "reg_wdata", "reg_ack", "reg_rdata")
CLOCKS_AND_RESETS = ("rst_n", "cfg_clk", "cfg_rst_n")
SYMBOL_BITS       = 32
CLOCK_CHAINS      = 16
CHAIN_BITS        = 832

# Abutted slices join the chain with straight wires, so a coef_out pin must
# sit on the very track of its coef_in pin. One database unit allows for
# rounding alone, far below the 0.048 um track pitch.
HEIGHT_TOLERANCE  = 1

# clk keeps to the tile's limit of 2.0 um from the centre, scan_en stands
# beside it, and a scan pin may stand in a channel beside its tile, at most
# 10 um wide
CLOCK_OFFSET      = 2.0
SCAN_ENABLE_REACH = 5.0
SCAN_REACH        = 10.0


def read_tracks(path):
    tracks = {}
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if words[:1] == ["COMPONENTS"]:
                break
            if words[:1] == ["TRACKS"] and "LAYER" in words:
                key = (words[1], words[words.index("LAYER") + 1])
                tracks.setdefault(key, (int(words[2]), int(words[6])))
    return tracks


def port_bits(port):
    width = SLICE_PORTS[port][0]
    return [port] if width == 1 else [f"{port}[{bit}]" for bit in range(width)]


def pin_box(pin):
    return pin.x + pin.rect[0], pin.y + pin.rect[1], pin.x + pin.rect[2], pin.y + pin.rect[3]


def pin_edge(design, pin):
    x_low, y_low, x_high, y_high = design.die
    left, bottom, right, top = pin_box(pin)
    if top >= y_high:
        return "north"
    if bottom <= y_low:
        return "south"
    if left <= x_low:
        return "west"
    if right >= x_high:
        return "east"
    return "inside"


def in_order(pins, names, axis, direction):
    problems = []
    for first, second in zip(names, names[1:]):
        if first in pins and second in pins and getattr(pins[second], axis) <= getattr(pins[first], axis):
            problems.append(f"{second} not {direction} of {first}")
    return problems


def at_end(design, pins, last, names, axis, direction):
    ends = [pins[name] for name in names if name in pins]
    if last not in pins or not ends:
        return [f"no {last} pin or no bus pins"]
    sign = 1 if direction in ("east", "north") else -1
    far = max(ends, key=lambda pin: sign * getattr(pin, axis))
    if sign * getattr(pins[last], axis) <= sign * getattr(far, axis):
        return [f"{last} at {axis} {design.um(getattr(pins[last], axis))}, not {direction} of "
                f"{far.name} at {axis} {design.um(getattr(far, axis))}"]
    return []


def check_slice_pins(report, design, sizes, tracks):
    x_low, y_low, x_high, y_high = design.die
    um = design.um
    signals = {name: pin for name, pin in design.pins.items() if pin.use not in ("POWER", "GROUND")}
    tiles = sorted((c for c in design.components.values() if c.master == "meq_tile"), key=lambda c: c.x)
    tile_width = round(sizes.get("meq_tile", (0, 0))[0] * design.units)
    spans = [(tile.x, tile.x + tile_width) for tile in tiles]

    # Pin set
    wanted = [name for port in SLICE_PORTS for name in port_bits(port)]
    problems = [f"no pin {name}" for name in wanted if name not in signals]
    problems += [f"{name} not placed" for name in wanted
                 if name in signals and signals[name].status == "UNPLACED"]
    problems += [f"{name} is no port of the slice" for name in signals if name not in set(wanted)]
    if len(tiles) != 8 or not tile_width:
        problems.append(f"{len(tiles)} tiles of width {um(tile_width)} um, not eight with a LEF size")
    report.check("slice pin set", problems, f"{len(wanted)} signal pins")
    pins = {name: pin for name, pin in signals.items() if name in wanted and pin.status != "UNPLACED"}
    if len(tiles) != 8 or not tile_width:
        return

    # Edges
    row_low, row_high = spans[0][0], spans[-1][1]
    problems = []
    for port, (_, edge, _) in SLICE_PORTS.items():
        for name in port_bits(port):
            pin = pins.get(name)
            if pin and pin_edge(design, pin) != edge:
                problems.append(f"{name} on the {pin_edge(design, pin)} edge, not {edge}")
            elif pin and port.startswith(("smp_", "sym_")) and not row_low <= pin.x <= row_high:
                problems.append(f"{name} at x {um(pin.x)}, not over the tile row")
    report.check("slice pin edges", problems,
                 f"samples north and symbols south over the tile row {um(row_low)} to {um(row_high)} um, "
                 f"coef_in and the register port west, coef_out east, clk and scan south")

    # Layers, the chain's alternating from M4 at bit 0
    wrong = {}
    for port, (_, _, layers) in SLICE_PORTS.items():
        for name in port_bits(port):
            layer = layers.split()[0]
            if len(layers.split()) > 1:
                index = CHAIN_BITS if name.endswith("_valid") else bit_of(name)
                layer = layers.split()[index % 2]
            pin = pins.get(name)
            if pin and pin.layer != layer:
                wrong.setdefault((pin.layer, layer), {}).setdefault(port, []).append(name)
    problems = []
    for (found, layer), ports in sorted(wrong.items(), key=lambda item: -sum(map(len, item[1].values()))):
        count = sum(len(names) for names in ports.values())
        buses = [port if len(names) == len(port_bits(port))
                 else f"{port} ({len(names)} of {len(port_bits(port))})" for port, names in ports.items()]
        problems.append(f"{count} pins on {found}, not {layer}: {', '.join(buses)}")
    report.check("slice pin layers", problems,
                 "samples, symbols, clk and scan on M5, chain bits on M4 and M6 in turn, "
                 "register port, resets and cfg_clk on M4")

    # Samples
    samples = port_bits("smp_data")
    report.check("sample pin order", in_order(pins, samples, "x", "east"),
                 f"{len(samples)} bits in index order west to east, sample 0 at the west")
    report.check("sample valid pin", at_end(design, pins, "smp_valid", samples, "x", "west"),
                 "smp_valid at the west end")

    # Symbols
    symbols = port_bits("sym_data")
    problems = in_order(pins, symbols, "x", "east")
    for name in symbols:
        if name in pins:
            position = bit_of(name) // SYMBOL_BITS
            low, high = spans[2 * position][0], spans[2 * position + 1][1]
            if not low <= pins[name].x <= high:
                problems.append(f"{name} at x {um(pins[name].x)}, not under tiles {2 * position} and "
                                f"{2 * position + 1} ({um(low)} to {um(high)} um)")
    report.check("symbol pin order", problems,
                 f"{len(symbols)} bits in index order west to east, each position under its two tiles")
    report.check("symbol valid pin", at_end(design, pins, "sym_valid", symbols, "x", "west"),
                 "sym_valid at the west end")

    # Chain
    chain_in = port_bits("coef_in_data") + ["coef_in_valid"]
    chain_out = port_bits("coef_out_data") + ["coef_out_valid"]
    problems = in_order(pins, chain_in[:-1], "y", "north")
    problems += at_end(design, pins, "coef_in_valid", chain_in[:-1], "y", "north")
    report.check("chain pin order", problems,
                 f"{len(chain_in) - 1} coef_in bits in index order south to north, "
                 f"coef_in_valid at the north end")

    problems = []
    worst = 0
    for inside, outside in zip(chain_in, chain_out):
        if inside in pins and outside in pins:
            offset = abs(pins[outside].y - pins[inside].y)
            worst = max(worst, offset)
            if offset > HEIGHT_TOLERANCE:
                problems.append(f"{outside} at y {um(pins[outside].y)}, {inside} at y {um(pins[inside].y)}")
    report.check("chain pin heights", problems,
                 f"{len(chain_out)} coef_out pins at the y of their coef_in pin, largest offset "
                 f"{um(worst):.3f} um")

    # Each chain pin on a track of its layer, the bits of one side no closer
    # than one track of the finer layer
    problems = []
    for layer in ("M4", "M6"):
        if ("Y", layer) not in tracks:
            problems.append(f"no {layer} tracks in the DEF")
    if not problems:
        finest = min(tracks[("Y", layer)][1] for layer in ("M4", "M6"))
        for side, label in ((chain_in, "coef_in"), (chain_out, "coef_out")):
            placed = [pins[name] for name in side if name in pins]
            off_track = [pin for pin in placed
                         if (pin.y - tracks[("Y", pin.layer)][0]) % tracks[("Y", pin.layer)][1]]
            steps = [second.y - first.y for first, second in zip(placed, placed[1:])]
            if off_track:
                problems.append(f"{label}: {len(off_track)} of {len(placed)} pins off the tracks of their "
                                f"layer, such as {off_track[0].name} at y {um(off_track[0].y)}")
            if steps and min(steps) < finest:
                problems.append(f"{label}: pins {um(min(steps)):.3f} um apart, under one track")
    report.check("chain pin pitch", problems, "on the tracks of their layer on both sides")

    # Register port, resets and cfg_clk, grouped by interface above the chain
    group = [name for port in REGISTER_PORT + CLOCKS_AND_RESETS for name in port_bits(port) if name in pins]
    top_chain = max((pins[name].y for name in chain_in if name in pins), default=y_high)
    problems = []
    below = [name for name in group if pins[name].y <= top_chain]
    if below:
        problems.append(f"{len(below)} of {len(group)} pins not north of the chain pins "
                        f"(top at y {um(top_chain):.3f}), such as {below[0]}")
    upward = sorted(group, key=lambda name: pins[name].y)
    kinds = ["port" if bus_of(name) in REGISTER_PORT else "clock" for name in upward]
    runs = sum(1 for first, second in zip(kinds, kinds[1:]) if first != second) + 1 if kinds else 0
    if runs > 2:
        problems.append(f"register port and its clock and resets split into {runs} groups")
    report.check("register port pins", problems,
                 f"{len(group)} pins grouped by interface at the north end of the west edge")

    # Clock
    problems = []
    offset = abs(pins["clk"].x - (x_low + x_high) / 2) / design.units if "clk" in pins else None
    if offset is None:
        problems.append("no clk pin")
    elif offset > CLOCK_OFFSET:
        problems.append(f"clk {offset:.3f} um from the centre of the south edge")
    report.check("slice clock pin", problems,
                 f"clk {offset:.3f} um from the centre of the south edge, limit {CLOCK_OFFSET} um"
                 if offset is not None else "")

    # Scan
    problems = []
    hub_end = spans[0][0]
    for chain in range(CLOCK_CHAINS):
        low, high = spans[chain // 2]
        for name in (f"scan_in[{chain}]", f"scan_out[{chain}]"):
            if name in pins:
                left, _, right, _ = pin_box(pins[name])
                gap = max(low - right, left - high, 0)
                if gap > SCAN_REACH * design.units:
                    problems.append(f"{name} {um(gap):.3f} um from tile {chain // 2}")
    for name in (f"scan_in[{CLOCK_CHAINS}]", f"scan_out[{CLOCK_CHAINS}]"):
        if name in pins and pin_box(pins[name])[2] > hub_end:
            problems.append(f"{name} at x {um(pins[name].x)}, east of the hub (ends at {um(hub_end)} um)")
    if "scan_en" not in pins or "clk" not in pins:
        problems.append("no scan_en or clk pin")
    elif abs(pins["scan_en"].x - pins["clk"].x) > SCAN_ENABLE_REACH * design.units:
        problems.append(f"scan_en at x {um(pins['scan_en'].x)}, over {SCAN_ENABLE_REACH} um from clk "
                        f"at x {um(pins['clk'].x)}")
    report.check("scan pins", problems,
                 f"chain i within {SCAN_REACH} um of tile i/2, chain {CLOCK_CHAINS} at the hub, "
                 f"scan_en within {SCAN_ENABLE_REACH} um of clk")


# ==========================================================================
# Spare rules
# ==========================================================================

PIN_KINDS = {"clock": "a clock pin", "port": "a top port", "other": "neither an input nor an output",
             "unknown": "of no component or LEF pin"}


def size_of(sizes, component):
    if component.master not in sizes:
        raise ValueError(f"no LEF size for {component.master} of {component.name}")
    return sizes[component.master]


def centre(design, sizes, component):
    width, height = size_of(sizes, component)
    return design.um(component.x) + width / 2, design.um(component.y) + height / 2


# Served areas by level, each a group letter with its box in um
def spare_areas(level, design, sizes, plan):
    um = design.um
    if level == "tile":
        return {"g": tuple(um(value) for value in core_box(design))}

    def box(component):
        width, height = size_of(sizes, component)
        return um(component.x), um(component.y), um(component.x) + width, um(component.y) + height

    tiles = [box(c) for c in design.components.values() if c.master == "meq_tile"]
    memories = [box(c) for c in design.components.values() if c.master.startswith(("fakeram", "fakeregfile"))]
    if not tiles or not memories:
        raise ValueError(f"{len(tiles)} tiles and {len(memories)} SRAMs, no spare areas without both")
    x_low, y_low, x_high, y_high = (um(value) for value in core_box(design))
    west = min(tile[0] for tile in tiles)
    east = max(tile[2] for tile in tiles)
    return {
        "c": (max(memory[2] for memory in memories) + plan["spare_sram_gap"], y_low, west, y_high),
        "n": (west, max(tile[3] for tile in tiles), east, y_high),
        "s": (west, y_low, east, min(tile[1] for tile in tiles)),
        "e": (east, y_low, x_high, y_high),
    }


# Same rule as spare_grid in spares.tcl, which places the groups
def spare_grid(box, reach):
    x_low, y_low, x_high, y_high = box
    width, height = x_high - x_low, y_high - y_low
    best = None
    for rows in range(1, 21):
        left = reach - height / (2.0 * rows)
        if left <= 0:
            continue
        columns = max(1, math.ceil(width / (2.0 * left)))
        if best is None or columns * rows < best[0] * best[1]:
            best = (columns, rows)
    return best


def samples(low, high, step=2.0):
    points = [low + step * index for index in range(int((high - low) / step) + 1)]
    return points + [high] if points[-1] < high else points


def check_spares(report, level, design, sizes, pins, plan):
    prefix = plan["spare_prefix"]
    suffix = f"_ASAP7_75t_{plan['spare_threshold']}"
    flop = plan["spare_flop"] + suffix
    tie_master = plan["spare_tie"] + suffix
    areas = spare_areas(level, design, sizes, plan)
    name_pattern = re.compile(rf"{re.escape(prefix)}_([a-z])(0|[1-9]\d*)_(0|[1-9]\d*|tie)")

    # Groups by name
    spares = {name: c for name, c in design.components.items() if name.startswith(prefix + "_")}
    if not spares:
        report.check("spare mix", [f"no {prefix}_* components in the DEF"])
        return
    groups = {}
    ties = {}
    mix = []
    for name, component in sorted(spares.items()):
        match = name_pattern.fullmatch(name)
        if not match:
            mix.append(f"{name} does not match {prefix}_<group>_<index> or {prefix}_<group>_tie")
            continue
        group = match.group(1) + match.group(2)
        if match.group(1) not in areas:
            mix.append(f"{name}: no group letter {match.group(1)} at the {level} level")
            continue
        members = groups.setdefault(group, {})
        if match.group(3) == "tie":
            ties[group] = component
        else:
            members[int(match.group(3))] = component

    # Mix
    cells = 0
    for group, members in sorted(groups.items()):
        flop_count = plan["spare_control_flops"] if group[0] == "c" else plan["spare_datapath_flops"]
        wanted = Counter([gate + suffix for gate in plan["spare_gates"]] + [flop] * flop_count)
        found = Counter(component.master for component in members.values())
        cells += len(members)
        for master, count in sorted((wanted - found).items()):
            mix.append(f"group {group} lacks {count} {master}")
        for master, count in sorted((found - wanted).items()):
            mix.append(f"group {group} has {count} {master} over the plan")
        if sorted(members) != list(range(len(members))):
            mix.append(f"group {group} is numbered {' '.join(map(str, sorted(members)))}, not from 0 on")
        if group not in ties:
            mix.append(f"group {group} has no tie cell {prefix}_{group}_tie")
        elif ties[group].master != tie_master:
            mix.append(f"{prefix}_{group}_tie is {ties[group].master}, not {tie_master}")
    report.check("spare mix", mix, f"{len(groups)} groups, {cells} cells and {len(ties)} tie cells")

    # Count and area
    members_of = {group: list(members.values()) + ([ties[group]] if group in ties else [])
                  for group, members in groups.items()}
    counts = []
    problems = []
    for letter, box in areas.items():
        grid = spare_grid(box, plan["spare_reach"])
        found = sorted(int(group[1:]) for group in groups if group[0] == letter)
        if grid is None:
            corners = ", ".join(f"{value:.3f}" for value in box)
            problems.append(f"area {letter}: no grid brings ({corners}) within {plan['spare_reach']} um")
            continue
        counts.append(f"{letter} {len(found)} ({grid[0]} x {grid[1]})")
        if found != list(range(grid[0] * grid[1])):
            problems.append(f"area {letter}: {len(found)} groups, the grid of {grid[0]} x {grid[1]} wants "
                            f"{grid[0] * grid[1]} numbered from 0")
        for group in (group for group in groups if group[0] == letter):
            for component in members_of[group]:
                x, y = centre(design, sizes, component)
                if not (box[0] <= x <= box[2] and box[1] <= y <= box[3]):
                    problems.append(f"{component.name} at ({x:.3f}, {y:.3f}) outside area {letter}")
    report.check("spare count", problems, f"groups by area {', '.join(counts)}, every cell inside its area")

    # Compact
    radius = plan["spare_group_radius"]
    centroids = {}
    problems = []
    widest = 0.0
    for group, members in sorted(members_of.items()):
        points = [centre(design, sizes, component) for component in members]
        middle = (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))
        centroids[group] = middle
        for component, (x, y) in zip(members, points):
            distance = abs(x - middle[0]) + abs(y - middle[1])
            widest = max(widest, distance)
            if distance > radius:
                problems.append(f"{component.name} {distance:.2f} um from the centre of group {group}")
    report.check("spare compact", problems,
                 f"farthest cell {widest:.2f} um from its group centre, limit {radius} um")

    # Reach
    reach = plan["spare_reach"] + radius
    problems = []
    farthest = 0.0
    points = 0
    for letter, box in areas.items():
        centres = [centroids[group] for group in centroids if group[0] == letter]
        if not centres:
            problems.append(f"area {letter} has no groups")
            continue
        beyond = []
        for x in samples(box[0], box[2]):
            for y in samples(box[1], box[3]):
                distance = min(abs(x - x_centre) + abs(y - y_centre) for x_centre, y_centre in centres)
                farthest = max(farthest, distance)
                points += 1
                if distance > reach:
                    beyond.append((distance, x, y))
        if beyond:
            distance, x, y = max(beyond)
            problems.append(f"area {letter}: {len(beyond)} points beyond {reach} um, such as "
                            f"({x:.1f}, {y:.1f}) at {distance:.1f} um")
    report.check("spare reach", problems,
                 f"{points} points on a 2 um grid, the farthest {farthest:.1f} um from a group, limit {reach} um")

    # Nets of the spare pins
    nets_of = {}
    for net, pairs in design.nets.items():
        for component, pin in pairs:
            if component in spares:
                nets_of.setdefault((component, pin), []).append(net)

    # A top port drives its net when it is an input
    def kind(component, pin):
        if component == "PIN":
            port = design.pins.get(pin)
            return "driver" if port and port.direction == "INPUT" else "port"
        master = design.components[component].master if component in design.components else None
        found = pins.get(master, {}).get(pin)
        if found is None:
            return "unknown"
        if found.get("USE") == "CLOCK":
            return "clock"
        return {"INPUT": "input", "OUTPUT": "driver"}.get(found.get("DIRECTION"), "other")

    def signal_pins(component):
        if component.master not in pins:
            raise ValueError(f"no LEF pins for {component.master} of {component.name}")
        return [pin for pin, found in pins[component.master].items()
                if found.get("USE") not in ("POWER", "GROUND")]

    tied_kinds = ("input", "clock")

    # Tied
    problems = []
    tied = 0
    for group, members in sorted(groups.items()):
        low = f"{prefix}_{group}_low"
        tie = f"{prefix}_{group}_tie"
        for component in members.values():
            for pin in signal_pins(component):
                if kind(component.name, pin) not in tied_kinds:
                    continue
                on = nets_of.get((component.name, pin), [])
                if on == [low]:
                    tied += 1
                else:
                    problems.append(f"{component.name} {pin} on {' '.join(on) or 'no net'}, not {low}")
        if nets_of.get((tie, "L"), [low]) != [low]:
            problems.append(f"{tie} L on {' '.join(nets_of[(tie, 'L')])}, not {low} alone")
        if low not in design.nets:
            problems.append(f"no net {low}")
            continue
        names = {component.name for component in members_of[group]}
        drivers = []
        for component, pin in design.nets[low]:
            pin_kind = kind(component, pin)
            if pin_kind == "driver":
                drivers.append(f"{component} {pin}")
            if component not in names:
                problems.append(f"{low} holds {component} {pin}, not of group {group}")
            elif pin_kind not in tied_kinds + ("driver",):
                problems.append(f"{low} holds {component} {pin}, {PIN_KINDS[pin_kind]}")
        if drivers != [f"{tie} L"]:
            problems.append(f"{low} is driven by {', '.join(drivers) or 'nothing'}, not {tie} L alone")
    report.check("spare tied", problems, f"{tied} inputs on the tie nets of their groups")

    # Open
    problems = []
    outputs = 0
    for members in groups.values():
        for component in members.values():
            for pin in signal_pins(component):
                if kind(component.name, pin) == "driver":
                    outputs += 1
                    for net in nets_of.get((component.name, pin), []):
                        problems.append(f"{component.name} {pin} on {net}")
    report.check("spare open", problems, f"{outputs} outputs open")

    # Clock pins
    problems = []
    flops = [(group, component) for group, members in sorted(groups.items()) for component in members.values()
             if component.master == flop]
    for group, component in flops:
        clocks = [pin for pin in signal_pins(component) if kind(component.name, pin) == "clock"]
        if not clocks:
            problems.append(f"{component.name} has no clock pin")
        low = f"{prefix}_{group}_low"
        for pin in clocks:
            on = nets_of.get((component.name, pin), [])
            if on != [low]:
                problems.append(f"{component.name} {pin} on {' '.join(on) or 'no net'}, not {low}")
    if not flops:
        problems.append(f"no spare flops {flop}")
    report.check("spare clocked", problems, f"{len(flops)} flops with their clock pins tied low, on no clock tree")


# ==========================================================================
# Main
# ==========================================================================

def check_level(report, level, def_file, settings_file, lefs, max_channel, routed=False, spares=False):
    print(f"{level} {def_file}")
    try:
        sizes = macro_sizes(lefs)
        settings = read_settings(settings_file)
        design = read_def(def_file)
        if not design.components or not design.rows:
            raise ValueError(f"{def_file} has no components or rows")

        check_placed(report, design)
        if level == "tile":
            check_utilization(report, design, sizes, settings)
        check_cells_in_core(report, design, sizes)
        if routed:
            check_fill(report, design, sizes)
        if level == "tile":
            check_routing_layers(report, design, settings["top_layer"], settings["top_layer"], settings)
        else:
            limits = tomllib.loads((ROOT / "signoff" / "meq_slice.limits.toml").read_text())["routing"]
            check_routing_layers(report, design, limits["top_layer"], limits["top_supply_layer"])
        if level == "tile":
            check_tile_pins(report, design, settings)
            check_register_sites(report, design, settings)
        else:
            check_slice_macros(report, design, sizes, max_channel)
            check_slice_pins(report, design, sizes, read_tracks(def_file))
        if spares:
            check_spares(report, level, design, sizes, macro_pins(lefs), read_settings(SPARE_PLAN))
    except Exception as error:  # a check that cannot run fails
        traceback.print_exc()
        report.check(f"{level} run", [f"{type(error).__name__}: {error}"])


def main():
    parser = argparse.ArgumentParser(
        description="Checks the floorplan rules of a placed or routed DEF. Without --def it checks the placed "
                    "tile and the placed slice in the build folder.")
    parser.add_argument("--def", dest="def_file", help="placed or routed DEF")
    parser.add_argument("--settings", default=str(ROOT / "flow" / "tile" / "settings.tcl"))
    parser.add_argument("--level", choices=("tile", "slice"), default="tile")
    parser.add_argument("--lef", action="append", default=[], help="LEF with cell and macro sizes")
    parser.add_argument("--routed", action="store_true", help="the DEF is routed and filled")
    parser.add_argument("--spares", action="store_true",
                        help="the DEF holds spare groups; check them against the spare plan")
    parser.add_argument("--max-channel", type=float, default=10.0, help="widest channel between tiles in um")
    arguments = parser.parse_args()

    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    kit = [os.path.join(flow_home, path) for path in KIT_LEFS]
    tile_views = ROOT / "build" / "tile" / "views" / "meq_tile.lef"
    tile_lef = tile_views if tile_views.is_file() else ROOT / "build" / "slice" / "tile_stub" / "meq_tile.lef"
    memories = [os.path.join(flow_home, "platforms/asap7/lef", name)
                for name in ("fakeregfile_64x64.lef", "fakeram_256x64.lef")]

    if arguments.def_file:
        runs = [(arguments.level, arguments.def_file)]
    else:
        runs = [("tile", str(ROOT / "build" / "tile" / "2_2_place.def")),
                ("slice", str(ROOT / "build" / "slice" / "place.def"))]

    report = Report()
    for level, def_file in runs:
        lefs = arguments.lef or (kit if level == "tile" else kit + [str(tile_lef)] + memories)
        check_level(report, level, def_file, arguments.settings, lefs, arguments.max_channel, arguments.routed,
                    arguments.spares)

    print(f"{report.passed} passed, {report.failed} failed")
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
