#!/usr/bin/env python3

import argparse
import pathlib
import re

# OUTLINE AND LAYERS
# The outline is the partition floorplan's own, so the abstract can't drift from it.
FLOORPLAN = pathlib.Path(__file__).resolve().parents[1] / "pair" / "floorplan.tcl"


def outline_size(name):
    found = re.search(rf"^set {name} ([0-9.]+)$", FLOORPLAN.read_text(), re.MULTILINE)
    if not found:
        raise SystemExit(f"budget abstract: no {name} in {FLOORPLAN}")
    return float(found.group(1))


WIDTH = outline_size("die_width")
HEIGHT = outline_size("die_height")
SOUTH_LAYER = "M5"          # vertical, pins on the south edge
SIDE_LAYER = "M4"           # horizontal, pins on the west and east edges
SOUTH_PITCH = 0.192         # four M5 tracks
SIDE_PITCH = 0.096          # two M4 tracks
PIN_DEPTH = 0.5
SUPPLY_WIDTH = 0.544
SUPPLY_PITCH = 10.8         # between straps of one net on M6

# PORTS (name, width, direction, edge)
SOUTH = [
    ("clk", 1, "input"), ("rst_n", 1, "input"), ("pair_index", 3, "input"),
    ("test_mode", 1, "input"), ("scan_en", 1, "input"),
    ("scan_in", 4, "input"), ("scan_out", 4, "output"),
    ("crd_return", 2, "output"), ("sts_done", 2, "output"), ("sts_drop", 2, "output"),
    ("ins_valid", 4, "input"), ("ins_last", 1, "input"), ("ins_data", 256, "input"),
]


def chain_ports(side, towards):
    inward = "input" if side == "in" else "output"
    outward = "output" if side == "in" else "input"
    return [
        (f"chain_{side}_valid", 1, inward), (f"chain_{side}_ready", 1, outward),
        (f"chain_{side}_count", 3, inward), (f"chain_{side}_eog", 4, inward),
        (f"chain_{side}_empty", 8, inward), (f"cnt_{side}_valid", 1, inward),
        (f"cnt_{side}_ready", 1, outward), (f"cnt_{side}_data", 22, inward),
        (f"chain_{side}_data", 256, inward),
    ]


WEST = chain_ports("in", "west")
EAST = chain_ports("out", "east")

# BUDGETS (ps at the slow corner)
# The partition's registers are clocked TREE after its clock pin. Inputs from
# the top arrive TOP_ARRIVAL after the partition's registers are clocked, chain
# inputs CHAIN_ARRIVAL after, and outputs leave OUTPUT_LEAVE after them.
TREE = 150.0
TOP_ARRIVAL = 330.0
CHAIN_ARRIVAL = 260.0
OUTPUT_LEAVE = 250.0
PERIOD = 1176.0
HOLD_INSIDE = 40.0          # shortest path from a pin to a register
# The faster corners scale every figure, since only the slow one is budgeted.
CORNERS = {"slow": 1.0, "typical": 0.75, "fast": 0.6}
VOLTS = {"slow": 0.63, "typical": 0.7, "fast": 0.77}


def bits(ports):
    for name, width, direction in ports:
        if width == 1:
            yield name, None, direction
        else:
            for index in range(width):
                yield name, index, direction


def pin_name(name, index):
    return name if index is None else f"{name}[{index}]"


def rect(x1, y1, x2, y2):
    return f"        RECT {x1:.3f} {y1:.3f} {x2:.3f} {y2:.3f} ;"


def write_lef(path):
    lines = ["VERSION 5.8 ;", 'BUSBITCHARS "[]" ;', 'DIVIDERCHAR "/" ;', "",
             "MACRO smb_lane_pair", "  CLASS BLOCK ;", "  ORIGIN 0 0 ;",
             "  FOREIGN smb_lane_pair 0 0 ;", f"  SIZE {WIDTH:.3f} BY {HEIGHT:.3f} ;",
             "  SYMMETRY X Y ;"]

    def pin(name, direction, layer, shape, use="SIGNAL"):
        lines.extend([f"  PIN {name}", f"    DIRECTION {direction.upper()} ;",
                      f"    USE {use} ;", "    PORT", f"      LAYER {layer} ;",
                      rect(*shape), "    END", f"  END {name}"])

    # South edge, centred, on M5 tracks
    south = list(bits(SOUTH))
    start = round((WIDTH - len(south) * SOUTH_PITCH) / 2 / 0.048) * 0.048 + 0.012
    for number, (name, index, direction) in enumerate(south):
        x = start + number * SOUTH_PITCH
        use = "CLOCK" if name == "clk" else "SIGNAL"
        pin(pin_name(name, index), direction, SOUTH_LAYER,
            (x - 0.012, 0.0, x + 0.012, PIN_DEPTH), use)

    # West and east edges, from the south corners up, on M4 tracks
    for ports, at_west in ((WEST, True), (EAST, False)):
        for number, (name, index, direction) in enumerate(bits(ports)):
            y = 1.0 + 0.012 + number * SIDE_PITCH
            x1, x2 = (0.0, PIN_DEPTH) if at_west else (WIDTH - PIN_DEPTH, WIDTH)
            pin(pin_name(name, index), direction, SIDE_LAYER, (x1, y - 0.012, x2, y + 0.012))

    # Supply straps on M6 across the whole width
    straps = {"VDD": [], "VSS": []}
    y = SUPPLY_PITCH / 2
    net = "VDD"
    while y + SUPPLY_WIDTH < HEIGHT - 2.0:
        straps[net].append(y)
        net = "VSS" if net == "VDD" else "VDD"
        y += SUPPLY_PITCH / 2
    for net, rows in straps.items():
        lines.extend([f"  PIN {net}", "    DIRECTION INOUT ;",
                      f"    USE {'POWER' if net == 'VDD' else 'GROUND'} ;"])
        for row in rows:
            lines.extend(["    PORT", "      LAYER M6 ;",
                          rect(0.5, row, WIDTH - 0.5, row + SUPPLY_WIDTH), "    END"])
        lines.append(f"  END {net}")

    # Obstructions: M1 to M3 whole, M4 and M5 clear of the pin bands, M6 between straps
    lines.extend(["  OBS"])
    for layer in ("M1", "M2", "M3"):
        lines.extend([f"    LAYER {layer} ;", rect(0, 0, WIDTH, HEIGHT)])
    lines.extend(["    LAYER M4 ;", rect(PIN_DEPTH + 0.1, 0, WIDTH - PIN_DEPTH - 0.1, HEIGHT)])
    lines.extend(["    LAYER M5 ;", rect(0, PIN_DEPTH + 0.1, WIDTH, HEIGHT)])
    lines.append("    LAYER M6 ;")
    edges = sorted(y for rows in straps.values() for y in rows)
    low = 0.0
    for row in edges:
        lines.append(rect(0, low, WIDTH, row - 0.1))
        low = row + SUPPLY_WIDTH + 0.1
    lines.append(rect(0, low, WIDTH, HEIGHT))
    lines.extend(["  END", "END smb_lane_pair", "", "END LIBRARY", ""])
    path.write_text("\n".join(lines))


def write_lib(path, corner, scale):
    hold = (TREE - HOLD_INSIDE) * scale
    late = (TREE + OUTPUT_LEAVE) * scale
    lines = [f"library (smb_lane_pair_{corner}) {{",
             "  delay_model : table_lookup ;",
             '  time_unit : "1ps" ;', '  voltage_unit : "1V" ;', '  current_unit : "1mA" ;',
             "  capacitive_load_unit (1, ff) ;", '  pulling_resistance_unit : "1kohm" ;',
             '  leakage_power_unit : "1nW" ;',
             "  input_threshold_pct_rise : 50 ;", "  input_threshold_pct_fall : 50 ;",
             "  output_threshold_pct_rise : 50 ;", "  output_threshold_pct_fall : 50 ;",
             "  slew_lower_threshold_pct_rise : 10 ;", "  slew_lower_threshold_pct_fall : 10 ;",
             "  slew_upper_threshold_pct_rise : 90 ;", "  slew_upper_threshold_pct_fall : 90 ;",
             "  default_max_transition : 320 ;",
             f"  voltage_map (VDD, {VOLTS[corner]}) ;", "  voltage_map (VSS, 0.0) ;"]
    widths = sorted({width for _, width, _ in SOUTH + WEST + EAST if width > 1})
    for width in widths:
        lines.extend([f"  type (bus{width}) {{", "    base_type : array ;",
                      "    data_type : bit ;", f"    bit_width : {width} ;",
                      f"    bit_from : {width - 1} ;", "    bit_to : 0 ;",
                      "    downto : true ;", "  }"])
    lines.extend(["  cell (smb_lane_pair) {", "    area : 18200 ;",
                  "    interface_timing : true ;", "    dont_use : true ;",
                  "    dont_touch : true ;"])

    def body(name, direction, arrival):
        setup = (PERIOD - arrival - 35.0 - TREE) * scale
        text = [f"      direction : {direction} ;"]
        if name == "clk":
            text.extend(["      clock : true ;", "      capacitance : 2.0 ;",
                         "      timing () {", '        related_pin : "clk" ;',
                         "        timing_type : max_clock_tree_path ;",
                         "        timing_sense : positive_unate ;",
                         f'        cell_rise (scalar) {{ values ("{TREE * scale:.1f}") ; }}',
                         f'        cell_fall (scalar) {{ values ("{TREE * scale:.1f}") ; }}',
                         "      }",
                         "      timing () {", '        related_pin : "clk" ;',
                         "        timing_type : min_clock_tree_path ;",
                         "        timing_sense : positive_unate ;",
                         f'        cell_rise (scalar) {{ values ("{TREE * scale:.1f}") ; }}',
                         f'        cell_fall (scalar) {{ values ("{TREE * scale:.1f}") ; }}',
                         "      }"])
        elif direction == "input":
            text.append("      capacitance : 1.0 ;")
            for kind, value in (("setup_rising", setup), ("hold_rising", hold)):
                text.extend(["      timing () {", '        related_pin : "clk" ;',
                             f"        timing_type : {kind} ;",
                             f'        rise_constraint (scalar) {{ values ("{value:.1f}") ; }}',
                             f'        fall_constraint (scalar) {{ values ("{value:.1f}") ; }}',
                             "      }"])
        else:
            text.append("      max_capacitance : 40.0 ;")
            text.extend(["      timing () {", '        related_pin : "clk" ;',
                         "        timing_type : rising_edge ;",
                         f'        cell_rise (scalar) {{ values ("{late:.1f}") ; }}',
                         f'        cell_fall (scalar) {{ values ("{late:.1f}") ; }}',
                         f'        rise_transition (scalar) {{ values ("{30 * scale:.1f}") ; }}',
                         f'        fall_transition (scalar) {{ values ("{30 * scale:.1f}") ; }}',
                         "      }"])
        return text

    for ports, arrival in ((SOUTH, TOP_ARRIVAL), (WEST + EAST, CHAIN_ARRIVAL)):
        for name, width, direction in ports:
            if width == 1:
                lines.append(f"    pin ({name}) {{")
            else:
                lines.extend([f"    bus ({name}) {{", f"      bus_type : bus{width} ;"])
            lines.extend(body(name, direction, arrival))
            lines.append("    }")
    lines.extend(["    pg_pin (VDD) { voltage_name : VDD ; pg_type : primary_power ; }",
                  "    pg_pin (VSS) { voltage_name : VSS ; pg_type : primary_ground ; }",
                  "  }", "}", ""])
    path.write_text("\n".join(lines))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("out", type=pathlib.Path)
    out = parser.parse_args().out
    out.mkdir(parents=True, exist_ok=True)
    write_lef(out / "smb_lane_pair.lef")
    for corner, scale in CORNERS.items():
        write_lib(out / f"smb_lane_pair_{corner}.lib", corner, scale)


if __name__ == "__main__":
    main()
