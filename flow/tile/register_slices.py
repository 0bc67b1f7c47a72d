#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# register_slices.py
# Sites of the tile's window, coefficient and tree registers
# ----------------------------------------------------------------------------

import argparse
import math
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[1] / "common"))

from def_reader import read_def  # noqa: E402
from tcl_settings import read_settings  # noqa: E402

REGISTER_NAME = re.compile(r"^(?P<base>[A-Za-z_][\w.]*)\[(?P<bit>\d+)\]")
ORIENT = {"N": "R0", "FS": "MX", "S": "R180", "FN": "MY"}


def register_bits(design):
    """Maps (base, bit) to the component name, for every indexed register."""
    bits = {}
    for name, component in design.components.items():
        if not component.master.startswith(("SDFH", "DFF")):
            continue
        match = REGISTER_NAME.match(name.replace("\\", ""))
        if match:
            bits[(match.group("base"), int(match.group("bit")))] = name
    return bits


class Core:
    def __init__(self, design, settings):
        self.design = design
        self.rows = sorted(design.rows, key=lambda row: row.y)
        self.x_low = min(row.x for row in self.rows)
        self.x_high = max(row.x + row.count * row.step for row in self.rows)
        self.site = self.rows[0].step
        self.slot = settings["slot_sites"] * self.site
        tap_width = round(settings["tap_width"] * design.units)
        self.blocked = {}
        for component in design.components.values():
            if component.master.startswith("TAPCELL"):
                self.blocked.setdefault(component.y, []).append((component.x, component.x + tap_width))

    def snap(self, row, x):
        return row.x + math.ceil((x - row.x) / self.site) * self.site

    def slots(self, row, x_low, x_high):
        """Slot origins in one row between two x, clear of taps and taken slots."""
        found = []
        x = self.snap(row, x_low)
        while x + self.slot <= x_high:
            clash = [end for start, end in self.blocked.get(row.y, []) if start < x + self.slot and x < end]
            if clash:
                x = self.snap(row, max(clash))
                continue
            found.append(x)
            x += self.slot
        return found

    def fill(self, keys, x_low, x_high, first_row, step):
        """Puts keys in bit order into slots, row by row from first_row."""
        per_row = max(1, int((x_high - x_low) // self.slot))
        x_start = (x_low + x_high) / 2 - per_row * self.slot / 2
        sites = {}
        pending = list(keys)
        index = first_row
        while pending:
            if not 0 <= index < len(self.rows):
                raise ValueError("register band runs out of rows")
            row = self.rows[index]
            # One spare slot of room lets a row step over a tap
            for x in self.slots(row, x_start, x_start + (per_row + 1) * self.slot)[:per_row]:
                if pending:
                    sites[pending.pop(0)] = (x, row.y, ORIENT[row.orient])
                    self.blocked.setdefault(row.y, []).append((x, x + self.slot))
            index += step
        return sites

    def rows_needed(self, count, x_low, x_high):
        return math.ceil(count / max(1, int((x_high - x_low) // self.slot)))


def plan(design, settings):
    """Returns {component name: (x, y, orient)} in database units."""
    core = Core(design, settings)
    bits = register_bits(design)
    taps = sum(1 for name in design.pins if name.startswith("win_own[")) // settings["window_bits"]
    if taps == 0:
        raise ValueError("no window pins in the DEF")
    width = (core.x_high - core.x_low) / taps
    row_count = len(core.rows)

    def span(first, last):
        return core.x_low + first * width, core.x_low + (last + 1) * width

    def band_start(centre, needed):
        return min(row_count - 1, round(centre * row_count + needed / 2))

    wanted = {}

    def place(keyed, x_range, first_row, step):
        sites = core.fill(sorted(keyed), *x_range, first_row, step)
        for key, site in sites.items():
            name = bits.get(keyed[key])
            if name is not None:
                wanted[name] = site

    # Window registers from the top row down, coefficients from the bottom row up
    window = settings["window_bits"]
    coef = settings["coef_bits"]
    product = settings["product_bits"]
    for tap in range(taps):
        keyed = {}
        for side, base in enumerate(("window_own_q", "window_cross_q")):
            for bit in range(window):
                keyed[side * window + bit] = (base, tap * window + bit)
        place(keyed, span(tap, tap), row_count - 1, -1)

        keyed = {}
        for side, base in enumerate(("coef_own_q", "coef_cross_q")):
            for bit in range(coef):
                keyed[side * coef + bit] = (base, tap * coef + bit)
        place(keyed, span(tap, tap), 0, 1)

    # Products of each tap in its own slice
    needed = core.rows_needed(2 * product, *span(0, 0))
    first = band_start(settings["tree2_centre"], needed)
    for tap in range(taps):
        keyed = {}
        for side in range(2):
            for bit in range(product):
                keyed[side * product + bit] = ("tree2_q", (2 * tap + side) * product + bit)
        place(keyed, span(tap, tap), first, -1)

    # Group sums under the taps that they add
    partial = settings["partial_bits"]
    products = 2 * taps
    groups = math.ceil(products / settings["tree_group_size"])
    for index in range(groups):
        first_tap = (index * products // groups) // 2
        last_tap = ((index + 1) * products // groups - 1) // 2
        needed = core.rows_needed(2 * partial, *span(first_tap, last_tap))
        keyed = {}
        for component in range(2):
            for bit in range(partial):
                keyed[component * partial + bit] = ("tree3_q", (2 * index + component) * partial + bit)
        place(keyed, span(first_tap, last_tap), band_start(settings["tree3_centre"], needed), -1)

    # Filter sum across the middle taps
    middle = (taps - 1) // 2
    total = 2 * settings["sum_bits"]
    needed = core.rows_needed(total, *span(middle - 1, middle + 1))
    keyed = {bit: ("tree4_q", bit) for bit in range(total)}
    place(keyed, span(middle - 1, middle + 1), band_start(settings["tree4_centre"], needed), -1)

    # Every register of a planned group must have found a site
    planned = {"window_own_q", "window_cross_q", "coef_own_q", "coef_cross_q", "tree2_q", "tree3_q", "tree4_q"}
    stray = sorted(name for (base, bit), name in bits.items() if base in planned and name not in wanted)
    if stray:
        raise ValueError(f"{len(stray)} slice registers have no site, such as {stray[0]}")

    return wanted


def write_tcl(path, wanted, source):
    lines = [
        f"# Generated by flow/tile/register_slices.py from {source}; do not edit",
        "",
        "proc place_register {name x y orient} {",
        "  set inst [[ord::get_db_block] findInst $name]",
        "  if {$inst eq \"NULL\"} {",
        "    error \"register slices: no instance $name\"",
        "  }",
        "  $inst setOrient $orient",
        "  $inst setLocation $x $y",
        "  $inst setPlacementStatus FIRM",
        "}",
        "",
    ]
    for name, (x, y, orient) in sorted(wanted.items(), key=lambda item: (item[1][1], item[1][0])):
        lines.append(f"place_register {{{name}}} {x} {y} {orient}")
    Path(path).write_text("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("settings")
    parser.add_argument("tcl_out")
    arguments = parser.parse_args()

    design = read_def(arguments.def_file)
    wanted = plan(design, read_settings(arguments.settings))
    write_tcl(arguments.tcl_out, wanted, Path(arguments.def_file).name)
    print(f"register slices: {len(wanted)} registers placed")


if __name__ == "__main__":
    main()
