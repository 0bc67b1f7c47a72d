#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# floorplan.py
# Strip sizes and macro sites of the slice
# ----------------------------------------------------------------------------

import argparse
import collections
import math
import pathlib
import re

# ============================================================================
# Planned sizes, in um
# ============================================================================

NORTH_BAND     = 28.0
SOUTH_BAND     = 50.0
EAST_COLUMN    = 14.0
CHANNEL        = 8.0
WEST_COLUMN    = 6.5
SRAM_HALO      = 2.0
SRAM_CHANNEL   = 14.0
HUB_UTIL       = 0.45
HUB_MIN_LOGIC  = 24.0

# Placement grids: rows, and the lowest common step of the site and M4/M5 tracks
ROW            = 0.270
STEP_X         = 0.432
STEP_Y         = 2.160

TILE           = "meq_tile"
REGFILE        = "fakeregfile_64x64"
SNAPSHOT_RAM   = "fakeram_256x64"
TILES          = 8
REGFILES       = 6

HUB_UNITS = {"u_window_store", "u_gradient", "u_accumulators", "u_snapshot", "u_spine",
             "u_reg_port", "u_register_file"}
NORTH_UNITS = {"u_feed"}
SOUTH_UNITS = {"u_symbol_out", "u_error_collect", "u_singularity"}
EAST_REGISTERS = "u_spine.coef_out_q"


def snap(value, step):
    return round(value / step) * step


def snap_up(value, step):
    return math.ceil(value / step - 1e-9) * step


def read_lefs(paths):
    sizes = {}
    outputs = {}
    for path in paths:
        macro = pin = None
        for line in pathlib.Path(path).read_text().splitlines():
            words = line.split()
            if words[:2] == ["END", macro]:
                macro = pin = None
            elif len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
                outputs[macro] = set()
            elif macro and len(words) >= 4 and words[0] == "SIZE":
                sizes[macro] = (float(words[1]), float(words[3]))
            elif macro and len(words) >= 2 and words[0] == "PIN":
                pin = re.sub(r"\[\d+\]$", "", words[1])
            elif macro and pin and words[:2] == ["DIRECTION", "OUTPUT"]:
                outputs[macro].add(pin)
    return sizes, outputs


def read_cells(netlist, sizes):
    head = re.compile(r"^\s+(\w+)\s+(\\\S+|\w+)\s*\(\s*$")
    connection = re.compile(r"^\s+\.(\w+)\((.*)\),?\s*$")
    cells = []
    current = None
    for line in pathlib.Path(netlist).read_text().splitlines():
        match = head.match(line)
        if match and match.group(1) in sizes:
            current = {"master": match.group(1), "name": match.group(2).lstrip("\\"), "pins": {}}
            cells.append(current)
            continue
        match = connection.match(line) if current else None
        if match:
            current["pins"][match.group(1)] = match.group(2).strip()
        elif current and ");" in line:
            current = None
    return cells


def unit_areas(netlist, sizes, outputs):
    cells = read_cells(netlist, sizes)
    sinks = collections.defaultdict(list)
    for index, cell in enumerate(cells):
        for pin, net in cell["pins"].items():
            if pin not in outputs[cell["master"]]:
                sinks[net].append(index)

    # Registers carry their unit in their name, and gates take the unit that
    # most of their fan-out cone belongs to. Flops count at the size of their
    # scan twin, which replaces them after the floorplan.
    unit = {}
    for index, cell in enumerate(cells):
        if cell["name"].startswith(EAST_REGISTERS):
            unit[index] = "east"
        elif "." in cell["name"]:
            unit[index] = cell["name"].split(".")[0]
    pending = [index for index in range(len(cells)) if index not in unit]
    for _ in range(64):
        if not pending:
            break
        left = []
        for index in pending:
            votes = collections.Counter()
            cell = cells[index]
            for pin, net in cell["pins"].items():
                if pin in outputs[cell["master"]]:
                    votes.update(unit[sink] for sink in sinks[net] if sink in unit)
            if votes:
                unit[index] = votes.most_common(1)[0][0]
            else:
                left.append(index)
        if len(left) == len(pending):
            break
        pending = left

    areas = collections.Counter()
    counts = collections.Counter()
    members = collections.defaultdict(list)
    for index, cell in enumerate(cells):
        if cell["master"] in (TILE, REGFILE, SNAPSHOT_RAM):
            continue
        name = unit.get(index, "top")
        members[name].append(cell["name"])
        scan = re.sub(r"^DFFHQNx(\d)", r"SDFHx\1", cell["master"])
        width, height = sizes.get(scan, sizes[cell["master"]])
        areas[name] += width * height
        counts[name] += 1
    return areas, counts, members


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--out", type=pathlib.Path, required=True)
    parser.add_argument("--report", type=pathlib.Path, required=True)
    parser.add_argument("--regions", type=pathlib.Path, required=True)
    args = parser.parse_args()

    sizes, outputs = read_lefs(args.lef)
    tile_w, tile_h = sizes[TILE]
    reg_w, reg_h = sizes[REGFILE]
    ram_w, ram_h = sizes[SNAPSHOT_RAM]
    areas, counts, members = unit_areas(args.netlist, sizes, outputs)

    # ========================================================================
    # Strip height and tile row
    # ========================================================================

    south = snap_up(SOUTH_BAND, ROW)
    die_h = snap_up(south + tile_h + NORTH_BAND, ROW)
    north = die_h - south - tile_h

    # ========================================================================
    # Hub width from its SRAMs and logic
    # ========================================================================

    sram_area = (REGFILES * (reg_w + 2 * SRAM_HALO) * (reg_h + 2 * SRAM_HALO)
                 + (ram_w + 2 * SRAM_HALO) * (ram_h + 2 * SRAM_HALO))
    hub_logic = sum(area for unit, area in areas.items() if unit in HUB_UNITS or unit == "top")
    sram_block = WEST_COLUMN + 2 * (reg_w + SRAM_CHANNEL) + ram_w + SRAM_HALO
    hub_w = max((sram_area + hub_logic / HUB_UTIL) / die_h, sram_block + HUB_MIN_LOGIC)
    hub_w = snap_up(hub_w, STEP_X)

    # ========================================================================
    # Macro sites
    # ========================================================================

    tiles = []
    for index in range(TILES):
        x = snap(hub_w + index * (tile_w + CHANNEL), STEP_X)
        tiles.append((f"u_tile{index}", x, south))
    row_end = tiles[-1][1] + tile_w
    die_w = snap_up(row_end + EAST_COLUMN, STEP_X)

    pitch = snap_up(reg_h + 2 * SRAM_HALO, STEP_Y)
    first = snap((die_h - (REGFILES // 2 - 1) * pitch - reg_h) / 2, STEP_Y)
    column_x = [snap_up(WEST_COLUMN + SRAM_HALO, STEP_X)]
    column_x.append(snap_up(column_x[0] + reg_w + SRAM_CHANNEL, STEP_X))
    regfiles = []
    for index in range(REGFILES):
        column, level = divmod(index, REGFILES // 2)
        regfiles.append((column_x[column], first + level * pitch))
    ram_x = snap_up(column_x[1] + reg_w + SRAM_CHANNEL, STEP_X)
    ram_y = snap((die_h - ram_h) / 2, STEP_Y)

    # ========================================================================
    # Outputs
    # ========================================================================

    lines = ["# Generated by flow/slice/floorplan.py from the netlist and the LEF views",
             f"set die_width    {die_w:.3f}",
             f"set die_height   {die_h:.3f}",
             f"set hub_width    {hub_w:.3f}",
             f"set south_band   {south:.3f}",
             f"set north_band   {north:.3f}",
             f"set row_end      {row_end:.3f}",
             f"set tile_width   {tile_w:.3f}",
             f"set tile_sites   {{{' '.join(f'{{{n} {x:.3f} {y:.3f}}}' for n, x, y in tiles)}}}",
             f"set regfile_sites {{{' '.join(f'{{{x:.3f} {y:.3f}}}' for x, y in regfiles)}}}",
             f"set snapshot_site {{{ram_x:.3f} {ram_y:.3f}}}",
             f"set sram_halo    {SRAM_HALO:.3f}", ""]
    args.out.write_text("\n".join(lines))

    # Cells that global placement keeps in the hub and under the tiles of
    # positions 1 and 2
    hub_cells = [name for unit in sorted(HUB_UNITS) for name in members[unit]]
    lines = ["# Generated by flow/slice/floorplan.py from the netlist",
             f"set hub_box        {{0 0 {hub_w - SRAM_HALO:.3f} {die_h:.3f}}}",
             f"set correlator_box {{{tiles[2][1]:.3f} 0 {tiles[5][1] + tile_w:.3f} {south - SRAM_HALO:.3f}}}",
             "set hub_cells {", *[f"  {{{name}}}" for name in hub_cells], "}",
             "set correlator_cells {", *[f"  {{{name}}}" for name in members["u_singularity"]], "}", ""]
    args.regions.write_text("\n".join(lines))

    core_h = die_h
    band_area = {"hub": hub_w * core_h - sram_area,
                 "north": (row_end - hub_w) * north,
                 "south": (row_end - hub_w) * south,
                 "east": (die_w - row_end) * core_h}
    logic = {"hub": hub_logic,
             "north": sum(areas[u] for u in NORTH_UNITS),
             "south": sum(areas[u] for u in SOUTH_UNITS),
             "east": areas["east"]}
    report = [f"{'die':<10} {die_w:9.3f} x {die_h:7.3f} um",
              f"{'hub':<10} {hub_w:9.3f} um wide",
              f"{'bands':<10} north {north:.3f}, south {south:.3f}, east {die_w - row_end:.3f} um",
              f"{'channel':<10} {tiles[1][1] - tiles[0][1] - tile_w:9.3f} um", "",
              f"{'unit':<18} {'cells':>8} {'area_um2':>10}"]
    for unit in sorted(areas):
        report.append(f"{unit:<18} {counts[unit]:8d} {areas[unit]:10.1f}")
    report.append(f"{'total':<18} {sum(counts.values()):8d} {sum(areas.values()):10.1f}")
    report.extend(["", f"{'region':<10} {'free_um2':>10} {'cells_um2':>10} {'util':>6}"])
    for region in band_area:
        report.append(f"{region:<10} {band_area[region]:10.1f} {logic[region]:10.1f} "
                      f"{100 * logic[region] / band_area[region]:5.1f}%")
    args.report.write_text("\n".join(report) + "\n")


if __name__ == "__main__":
    main()
