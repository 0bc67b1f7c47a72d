#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# pins.py
# Edge pin sites of the slice in bit order
# ----------------------------------------------------------------------------

import argparse
import pathlib
import re

# ============================================================================
# Layers and pitches, in um
# ============================================================================

TRACKS = {"M4": (0.012, 0.048), "M5": (0.012, 0.048), "M6": (0.016, 0.064)}
WIDTH  = {"M4": 0.024, "M5": 0.024, "M6": 0.032}
DEPTH          = 0.240
EDGE_MARGIN    = 1.000
CONTROL_PITCH  = 0.192
CHAIN_STEP     = 0.008
SYM_SPAN       = 0.80
SIDE_PITCH     = 0.960

CHAIN_BITS     = 832
TILES          = 8


def read_plan(path):
    plan = {}
    for line in pathlib.Path(path).read_text().splitlines():
        match = re.match(r"set\s+(\w+)\s+(.*)$", line)
        if match:
            plan[match.group(1)] = match.group(2).strip()
    return plan


def read_ports(netlist, top):
    text = pathlib.Path(netlist).read_text()
    body = text[text.index(f"module {top}("):]
    body = body[:body.index("endmodule")]
    ports = {}
    for match in re.finditer(r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;", body, re.M):
        direction, high, low, name = match.groups()
        width = int(high) - int(low) + 1 if high else 0
        ports[name] = width
    return ports


def bits(ports, name):
    width = ports[name]
    return [name] if width == 0 else [f"{name}[{index}]" for index in range(width)]


def on_track(value, layer):
    offset, pitch = TRACKS[layer]
    return offset + round((value - offset) / pitch) * pitch


def spread(names, start, end, layer):
    if len(names) == 1:
        return [(names[0], on_track((start + end) / 2, layer))]
    step = (end - start) / (len(names) - 1)
    return [(name, on_track(start + index * step, layer)) for index, name in enumerate(names)]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--plan", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", default="meq_slice")
    parser.add_argument("--out", type=pathlib.Path, required=True)
    args = parser.parse_args()

    plan = read_plan(args.plan)
    ports = read_ports(args.netlist, args.top)
    die_w = float(plan["die_width"])
    die_h = float(plan["die_height"])
    row_end = float(plan["row_end"])
    tile_w = float(plan["tile_width"])
    tiles = [(float(x), float(y)) for _, x, y in
             re.findall(r"\{(\w+) ([\d.]+) ([\d.]+)\}", plan["tile_sites"])]
    sites = []

    # ========================================================================
    # North edge: samples over the tile row
    # ========================================================================

    north = ["smp_valid"] + bits(ports, "smp_data")
    for name, x in spread(north, tiles[0][0] + EDGE_MARGIN, row_end - EDGE_MARGIN, "M5"):
        sites.append((name, "M5", x, die_h))

    # ========================================================================
    # South edge: symbols under their tiles, scan and clock in the channels
    # ========================================================================

    symbols = bits(ports, "sym_data")
    per_tile = len(symbols) // TILES
    for index, (x0, _) in enumerate(tiles):
        names = symbols[index * per_tile:(index + 1) * per_tile]
        if index == 0:
            names = ["sym_valid"] + names
        margin = tile_w * (1 - SYM_SPAN) / 2
        for name, x in spread(names, x0 + margin, x0 + tile_w - margin, "M5"):
            sites.append((name, "M5", x, 0.0))

    scan_in = bits(ports, "scan_in")
    scan_out = bits(ports, "scan_out")
    channel_mid = [x0 + tile_w + (tiles[1][0] - tiles[0][0] - tile_w) / 2 for x0, _ in tiles[:-1]]
    channel_mid.append((row_end + die_w) / 2)
    centre = TILES // 2 - 1
    for index in range(TILES):
        names = []
        for chain in (2 * index, 2 * index + 1):
            names += [scan_in[chain], scan_out[chain]]
        if index == centre:
            names = names[:2] + ["scan_en", "clk"] + names[2:]
        half = (len(names) - 1) * SIDE_PITCH / 2
        mid = die_w / 2 if index == centre else channel_mid[index]
        for name, x in spread(names, mid - half, mid + half, "M5"):
            sites.append((name, "M5", x, 0.0))
    config_chain = [scan_in[2 * TILES], scan_out[2 * TILES]]
    for name, x in spread(config_chain, tiles[0][0] - 4.0, tiles[0][0] - 3.0, "M5"):
        sites.append((name, "M5", x, 0.0))

    # ========================================================================
    # West and east edges: chain bit n at one height on both sides
    # ========================================================================

    control = bits(ports, "reg_req") + bits(ports, "reg_write") + bits(ports, "reg_addr")
    control += bits(ports, "reg_wdata") + bits(ports, "reg_ack") + bits(ports, "reg_rdata")
    control += ["cfg_clk", "cfg_rst_n", "rst_n"]
    control_base = die_h - EDGE_MARGIN - (len(control) - 1) * CONTROL_PITCH
    chain_in = bits(ports, "coef_in_data") + ["coef_in_valid"]
    chain_out = bits(ports, "coef_out_data") + ["coef_out_valid"]
    room = control_base - 2 * EDGE_MARGIN - EDGE_MARGIN
    pitch = int(room / (len(chain_in) - 1) / CHAIN_STEP) * CHAIN_STEP
    for index, (inside, outside) in enumerate(zip(chain_in, chain_out)):
        layer = "M4" if index % 2 == 0 else "M6"
        y = on_track(EDGE_MARGIN + index * pitch, layer)
        sites.append((inside, layer, 0.0, y))
        sites.append((outside, layer, die_w, y))
    for index, name in enumerate(control):
        sites.append((name, "M4", 0.0, on_track(control_base + index * CONTROL_PITCH, "M4")))

    # ========================================================================
    # Checks and output
    # ========================================================================

    placed = {name for name, *_ in sites}
    missing = [name for port in ports for name in bits(ports, port) if name not in placed]
    if missing:
        raise SystemExit(f"pins.py: no site for {len(missing)} ports, first {missing[:4]}")
    taken = {}
    for name, layer, x, y in sites:
        key = (layer, round(x, 3), round(y, 3))
        if key in taken:
            raise SystemExit(f"pins.py: {name} and {taken[key]} share {key}")
        taken[key] = name

    lines = ["# Generated by flow/slice/pins.py from the floorplan and the netlist ports"]
    for name, layer, x, y in sites:
        if x in (0.0, die_w):
            size = f"{DEPTH:.3f} {WIDTH[layer]:.3f}"
        else:
            size = f"{WIDTH[layer]:.3f} {DEPTH:.3f}"
        lines.append(f"place_pin -pin_name {{{name}}} -layer {layer} -location {{{x:.3f} {y:.3f}}} "
                     f"-pin_size {{{size}}} -force_to_die_boundary -placed_status")
    args.out.write_text("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
