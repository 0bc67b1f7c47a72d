#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# check_floorplan.py
# Floorplan rules of a placed or routed tile or slice DEF
# ----------------------------------------------------------------------------

import argparse
import os
import re
import sys
import tomllib
import traceback
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
sys.path.insert(0, str(ROOT / "flow" / "common"))
sys.path.insert(0, str(ROOT / "flow" / "tile"))

from def_reader import read_def  # noqa: E402
from tcl_settings import read_settings  # noqa: E402
import register_slices  # noqa: E402

FILLER = "FILLER"
TAP = "TAPCELL"
LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]
KIT_LEFS = [f"platforms/asap7/lef/asap7sc7p5t_28_{vt}_1x_220121a.lef" for vt in ("R", "L", "SL")]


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
               if not c.master.startswith(FILLER))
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
    rows = {row.y: row for row in design.rows}
    covered = {y: 0 for y in rows}
    ends = {y: set() for y in rows}
    fillers = 0
    for component in design.components.values():
        row = rows.get(component.y)
        if row is None or component.master not in width_of:
            continue
        width = width_of[component.master]
        covered[row.y] += width
        fillers += component.master.startswith(FILLER)
        if component.master.startswith(TAP):
            if component.x == row.x:
                ends[row.y].add("west")
            if component.x + width == row.x + row.count * row.step:
                ends[row.y].add("east")
    problems = []
    for y, row in sorted(rows.items()):
        gap = row.count * row.step - covered[y]
        if gap:
            problems.append(f"row {row.name} has {design.um(gap):.3f} um {'uncovered' if gap > 0 else 'overlapped'}")
        if ends[y] != {"west", "east"}:
            problems.append(f"row {row.name} lacks a tap at its {' and '.join(sorted({'west', 'east'} - ends[y]))} end")
    if fillers == 0:
        problems.append("no filler cells")
    report.check("fill", problems, f"{len(rows)} rows covered, {fillers} filler cells, taps at both ends")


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
# Main
# ==========================================================================

def check_level(report, level, def_file, settings_file, lefs, max_channel, routed=False):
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
        check_level(report, level, def_file, arguments.settings, lefs, arguments.max_channel, arguments.routed)

    print(f"{report.passed} passed, {report.failed} failed")
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
