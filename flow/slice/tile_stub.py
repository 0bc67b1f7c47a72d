#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# tile_stub.py
# Provisional tile abstract and timing views
# ----------------------------------------------------------------------------

import argparse
import pathlib
import re

# ============================================================================
# Outline and pin grid
# ============================================================================

WIDTH        = 78.0
HEIGHT       = 72.0
PIN_LAYER    = "M5"
PIN_PITCH_N  = 0.240
PIN_PITCH_S  = 0.144
PIN_WIDTH    = 0.024
PIN_DEPTH    = 0.240
RAIL_WIDTH   = 0.288
RAIL_PITCH   = 8.640
RAIL_OFFSET  = 2.000

# Timing of a registered pin, in ps and fF
CORNERS = {
    "ss": {"scale": 1.00},
    "tt": {"scale": 0.70},
    "ff": {"scale": 0.55},
}
SETUP_PS     = 40.0
HOLD_PS      = 15.0
CLOCK_TO_Q   = 90.0
INPUT_CAP    = 0.60
CLOCK_CAP    = 2.00


def read_taps(package):
    text = package.read_text()
    return int(re.search(r"localparam\s+int\s+TAPS\s*=\s*(\d+)", text).group(1))


def tile_pins(taps):
    north = []
    for tap in range(taps):
        for bus in ("win_own", "win_cross"):
            north += [(f"{bus}[{14 * tap + bit}]", "INPUT") for bit in range(14)]

    south = [("clk", "INPUT"), ("rst_n", "INPUT"), ("coef_load", "INPUT")]
    for tap in range(taps):
        for bus in ("coef_own", "coef_cross"):
            south += [(f"{bus}[{16 * tap + bit}]", "INPUT") for bit in range(16)]
    south += [(f"cma_radius[{bit}]", "INPUT") for bit in range(16)]
    south += [(f"sym[{bit}]", "OUTPUT") for bit in range(16)]
    south += [(f"err[{bit}]", "OUTPUT") for bit in range(16)]
    south += [("scan_en", "INPUT")]
    south += [(f"scan_in[{bit}]", "INPUT") for bit in range(2)]
    south += [(f"scan_out[{bit}]", "OUTPUT") for bit in range(2)]
    return north, south


def edge_positions(count, pitch):
    start = round((WIDTH - (count - 1) * pitch) / 2 / 0.048) * 0.048 + 0.012
    return [start + index * pitch for index in range(count)]


# ============================================================================
# LEF
# ============================================================================

def write_lef(path, north, south):
    lines = ["VERSION 5.8 ;", 'BUSBITCHARS "[]" ;', 'DIVIDERCHAR "/" ;', "",
             "MACRO meq_tile", "  CLASS BLOCK ;", "  ORIGIN 0 0 ;",
             "  FOREIGN meq_tile 0 0 ;", f"  SIZE {WIDTH:.3f} BY {HEIGHT:.3f} ;",
             "  SYMMETRY X Y ;"]

    def pin(name, direction, x, y0, y1):
        use = "CLOCK" if name == "clk" else "SIGNAL"
        lines.extend([f"  PIN {name}", f"    DIRECTION {direction} ;", f"    USE {use} ;",
                      "    PORT", f"      LAYER {PIN_LAYER} ;",
                      f"        RECT {x - PIN_WIDTH / 2:.3f} {y0:.3f} {x + PIN_WIDTH / 2:.3f} {y1:.3f} ;",
                      "    END", f"  END {name}"])

    for (name, direction), x in zip(north, edge_positions(len(north), PIN_PITCH_N)):
        pin(name, direction, x, HEIGHT - PIN_DEPTH, HEIGHT)
    for (name, direction), x in zip(south, edge_positions(len(south), PIN_PITCH_S)):
        pin(name, direction, x, 0.0, PIN_DEPTH)

    rails = {"VDD": [], "VSS": []}
    y = RAIL_OFFSET
    while y + RAIL_WIDTH < HEIGHT - 1.0:
        rails["VDD"].append(y)
        if y + RAIL_PITCH / 2 + RAIL_WIDTH < HEIGHT - 1.0:
            rails["VSS"].append(y + RAIL_PITCH / 2)
        y += RAIL_PITCH

    for net, use in (("VDD", "POWER"), ("VSS", "GROUND")):
        lines.extend([f"  PIN {net}", "    DIRECTION INOUT ;", f"    USE {use} ;", "    PORT",
                      "      LAYER M6 ;"])
        for y in rails[net]:
            lines.append(f"        RECT 0.500 {y:.3f} {WIDTH - 0.500:.3f} {y + RAIL_WIDTH:.3f} ;")
        lines.extend(["    END", f"  END {net}"])

    # Obstructions leave the pin ends and the supply rails open
    lines.extend(["  OBS"])
    for layer in ("M1", "M2", "M3", "M4"):
        lines.extend([f"    LAYER {layer} ;", f"      RECT 0.000 0.000 {WIDTH:.3f} {HEIGHT:.3f} ;"])
    lines.extend(["    LAYER M5 ;",
                  f"      RECT 0.000 {PIN_DEPTH + 0.100:.3f} {WIDTH:.3f} {HEIGHT - PIN_DEPTH - 0.100:.3f} ;"])
    lines.append("    LAYER M6 ;")
    edges = sorted([0.0] + [y for ys in rails.values() for y in ys] + [HEIGHT])
    bottom = 0.0
    for y in edges[1:]:
        top = y - 0.100 if y < HEIGHT else HEIGHT
        if top - bottom > 0.1:
            lines.append(f"      RECT 0.000 {bottom:.3f} {WIDTH:.3f} {top:.3f} ;")
        bottom = y + RAIL_WIDTH + 0.100
    lines.extend(["  END", "END meq_tile", "", "END LIBRARY", ""])
    path.write_text("\n".join(lines))


# ============================================================================
# Liberty
# ============================================================================

def write_liberty(path, corner, pins):
    scale = CORNERS[corner]["scale"]
    lines = [f"library (meq_tile_{corner}) {{",
             "  delay_model : table_lookup ;", '  time_unit : "1ps" ;', '  voltage_unit : "1V" ;',
             '  current_unit : "1mA" ;', '  leakage_power_unit : "1pW" ;',
             "  capacitive_load_unit (1, ff) ;", '  pulling_resistance_unit : "1kohm" ;',
             "  slew_lower_threshold_pct_rise : 10 ;", "  slew_upper_threshold_pct_rise : 90 ;",
             "  slew_lower_threshold_pct_fall : 10 ;", "  slew_upper_threshold_pct_fall : 90 ;",
             "  input_threshold_pct_rise : 50 ;", "  input_threshold_pct_fall : 50 ;",
             "  output_threshold_pct_rise : 50 ;", "  output_threshold_pct_fall : 50 ;",
             "  default_max_transition : 320 ;",
             "  cell (meq_tile) {", f"    area : {WIDTH * HEIGHT:.1f} ;",
             "    is_macro_cell : true ;", "    dont_touch : true ;", "    dont_use : true ;"]
    buses = {}
    singles = []
    for name, direction in pins:
        match = re.fullmatch(r"(\w+)\[(\d+)\]", name)
        if match:
            buses.setdefault(match.group(1), [direction, 0])
            buses[match.group(1)][1] = max(buses[match.group(1)][1], int(match.group(2)) + 1)
        else:
            singles.append((name, direction))
    for bus, (_, width) in buses.items():
        lines.extend([f"    type ({bus}_type) {{", "      base_type : array ;",
                      "      data_type : bit ;", f"      bit_width : {width} ;",
                      f"      bit_from : {width - 1} ;", "      bit_to : 0 ;", "      downto : true ;",
                      "    }"])

    def arcs(direction, name):
        if name == "clk":
            return [f"      capacitance : {CLOCK_CAP} ;", "      clock : true ;"]
        if direction == "INPUT":
            return [f"      capacitance : {INPUT_CAP} ;",
                    "      timing () {", '        related_pin : "clk" ;',
                    "        timing_type : setup_rising ;",
                    f"        rise_constraint (scalar) {{ values (\"{SETUP_PS * scale:.1f}\") ; }}",
                    f"        fall_constraint (scalar) {{ values (\"{SETUP_PS * scale:.1f}\") ; }}",
                    "      }",
                    "      timing () {", '        related_pin : "clk" ;',
                    "        timing_type : hold_rising ;",
                    f"        rise_constraint (scalar) {{ values (\"{HOLD_PS * scale:.1f}\") ; }}",
                    f"        fall_constraint (scalar) {{ values (\"{HOLD_PS * scale:.1f}\") ; }}",
                    "      }"]
        return ["      max_capacitance : 40 ;",
                "      timing () {", '        related_pin : "clk" ;',
                "        timing_type : rising_edge ;",
                f"        cell_rise (scalar) {{ values (\"{CLOCK_TO_Q * scale:.1f}\") ; }}",
                f"        cell_fall (scalar) {{ values (\"{CLOCK_TO_Q * scale:.1f}\") ; }}",
                "        rise_transition (scalar) { values (\"20.0\") ; }",
                "        fall_transition (scalar) { values (\"20.0\") ; }",
                "      }"]

    for name, direction in singles:
        lines.extend([f"    pin ({name}) {{", f"      direction : {direction.lower()} ;"])
        lines.extend(arcs(direction, name))
        lines.append("    }")
    for bus, (direction, _) in buses.items():
        lines.extend([f"    bus ({bus}) {{", f"      bus_type : {bus}_type ;",
                      f"      direction : {direction.lower()} ;"])
        lines.extend(arcs(direction, bus))
        lines.append("    }")
    lines.extend(["  }", "}", ""])
    path.write_text("\n".join(lines))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--package", type=pathlib.Path, required=True)
    parser.add_argument("--out", type=pathlib.Path, required=True)
    args = parser.parse_args()

    args.out.mkdir(parents=True, exist_ok=True)
    north, south = tile_pins(read_taps(args.package))
    write_lef(args.out / "meq_tile.lef", north, south)
    for corner in CORNERS:
        write_liberty(args.out / f"meq_tile_{corner}.lib", corner, north + south)


if __name__ == "__main__":
    main()
