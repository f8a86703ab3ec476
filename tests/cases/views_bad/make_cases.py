#!/usr/bin/env python3
"""Writes a small block's layout and views, and the bad copies that the checks of the views must refuse."""

import sys
from pathlib import Path

OUT = Path(sys.argv[1])
DBU = 1000
DIE = (20000, 16000)

# BLOCK
# Signal pins on the die's edges, and VDD and VSS as M9 pin straps with M8 straps on the same nets.
PINS = [
    ("clk", "INPUT", "M5", (5012, 100)),
    ("rst_n", "INPUT", "M5", (6032, 100)),
    ("data_in", "INPUT", "M4", (12, 4020)),
    ("flags[0]", "INPUT", "M4", (12, 5100)),
    ("flags[1]", "INPUT", "M4", (12, 6180)),
    ("data_out", "OUTPUT", "M4", (19988, 4020)),
    ("tied_out", "OUTPUT", "M4", (19988, 5100)),
]
PIN_BOX = {"M4": (-12, -12, 12, 12), "M5": (-12, -100, 12, 100)}
M9_STRAPS = {"VDD": [4000, 14800], "VSS": [9400]}
M8_STRAPS = {"VDD": [3000, 13800], "VSS": [8400]}
STRAP_HALF = 800
STRAP_LOW, STRAP_HIGH = 1000, 15000
M8_LOW, M8_HIGH = 1000, 19000
CLEARANCE = 40


def write(name, lines):
    (OUT / name).write_text("\n".join(lines) + "\n")


def block_def():
    lines = ["VERSION 5.8 ;", 'DIVIDERCHAR "/" ;', 'BUSBITCHARS "[]" ;', "DESIGN block ;",
             f"UNITS DISTANCE MICRONS {DBU} ;", f"DIEAREA ( 0 0 ) ( {DIE[0]} {DIE[1]} ) ;",
             f"PINS {len(PINS) + 2} ;"]
    middle = (STRAP_LOW + STRAP_HIGH) // 2
    half_length = (STRAP_HIGH - STRAP_LOW) // 2
    for net, use in (("VDD", "POWER"), ("VSS", "GROUND")):
        first = M9_STRAPS[net][0]
        lines.append(f"    - {net} + NET {net} + SPECIAL + DIRECTION INOUT + USE {use}")
        lines.append("      + PORT")
        for x in M9_STRAPS[net]:
            offset = x - first
            lines.append(f"        + LAYER M9 ( {offset - STRAP_HALF} {-half_length} ) ( {offset + STRAP_HALF} {half_length} )")
        lines.append(f"        + FIXED ( {first} {middle} ) N ;")
    for name, direction, layer, (x, y) in PINS:
        x0, y0, x1, y1 = PIN_BOX[layer]
        lines.append(f"    - {name} + NET {name} + DIRECTION {direction} + USE SIGNAL")
        lines.append("      + PORT")
        lines.append(f"        + LAYER {layer} ( {x0} {y0} ) ( {x1} {y1} )")
        lines.append(f"        + FIXED ( {x} {y} ) N ;")
    lines.append("END PINS")
    lines.append("SPECIALNETS 2 ;")
    for net, use in (("VDD", "POWER"), ("VSS", "GROUND")):
        lines.append(f"    - {net} ( PIN {net} ) + USE {use}")
        first = True
        for y in M8_STRAPS[net]:
            lead = "+ ROUTED" if first else "NEW"
            lines.append(f"      {lead} M8 1600 + SHAPE STRIPE ( {M8_LOW} {y} ) ( {M8_HIGH} {y} )")
            first = False
        for x in M9_STRAPS[net]:
            lines.append(f"      NEW M9 1600 + SHAPE STRIPE ( {x} {STRAP_LOW} ) ( {x} {STRAP_HIGH} )")
            for y in M8_STRAPS[net]:
                lines.append(f"      NEW M8 1600 + SHAPE STRIPE ( {x} {y} ) via8_9")
        lines.append("      NEW M5 120 + SHAPE STRIPE ( 500 1000 ) ( 500 15000 ) ;")
    lines.append("END SPECIALNETS")
    lines.append("END DESIGN")
    return lines


def um(value):
    return "%g" % (value / DBU)


def strap_obstruction(layer, skip=0):
    """M9 is cut into columns between the straps, M8 into rows. The gap numbered skip is left open if not 0."""
    if layer == "M9":
        edges = sorted(x + side * (STRAP_HALF + CLEARANCE) for straps in M9_STRAPS.values() for x in straps
                       for side in (-1, 1))
        low, high, length = STRAP_LOW - CLEARANCE, STRAP_HIGH + CLEARANCE, DIE[0]
    else:
        edges = sorted(y + side * (STRAP_HALF + CLEARANCE) for straps in M8_STRAPS.values() for y in straps
                       for side in (-1, 1))
        low, high, length = M8_LOW - CLEARANCE, M8_HIGH + CLEARANCE, DIE[1]
    gaps = list(zip([0] + edges[1::2], edges[0::2] + [length]))
    boxes = [(0, 0, length, low), (0, high, length, DIE[1] if layer == "M9" else DIE[0])]
    boxes += [(start, low, end, high) for number, (start, end) in enumerate(gaps, 1) if number != skip]
    if layer == "M8":
        boxes = [(y0, x0, y1, x1) for x0, y0, x1, y1 in boxes]
    return [f"     RECT  {' '.join(um(value) for value in box)} ;" for box in boxes]


def abstract(size=DIE, moved=None, extra=False, drop=(), obstructed=("M1", "M2", "M3", "M4", "M5", "M6", "M7"),
             strap_layers=("M8", "M9"), cut=("M8", "M9"), open_gap=0):
    lines = ["VERSION 5.8 ;", 'BUSBITCHARS "[]" ;', 'DIVIDERCHAR "/" ;', "UNITS", "    DATABASE MICRONS 1000 ;",
             "END UNITS", "", "MACRO block", "  FOREIGN block 0 0 ;", "  CLASS BLOCK ;",
             f"  SIZE {um(size[0])} BY {um(size[1])} ;"]
    pins = PINS + ([("spare", "INPUT", "M4", (12, 7260))] if extra else [])
    for name, direction, layer, (x, y) in pins:
        if name == moved:
            y += 216
        x0, y0, x1, y1 = PIN_BOX[layer]
        lines += [f"  PIN {name}", f"    DIRECTION {direction} ;", "    USE SIGNAL ;", "    PORT",
                  f"      LAYER {layer} ;", f"        RECT {um(x + x0)} {um(y + y0)} {um(x + x1)} {um(y + y1)} ;",
                  "    END", f"  END {name}"]
    for net, use in (("VDD", "POWER"), ("VSS", "GROUND")):
        if net in drop:
            continue
        lines += [f"  PIN {net}", "    DIRECTION INOUT ;", f"    USE {use} ;", "    PORT"]
        if "M9" in strap_layers:
            lines.append("      LAYER M9 ;")
            for x in M9_STRAPS[net]:
                lines.append(f"        RECT {um(x - STRAP_HALF)} {um(STRAP_LOW)} {um(x + STRAP_HALF)} {um(STRAP_HIGH)} ;")
        if "M8" in strap_layers:
            lines.append("      LAYER M8 ;")
            for y in M8_STRAPS[net]:
                lines.append(f"        RECT {um(M8_LOW)} {um(y - STRAP_HALF)} {um(M8_HIGH)} {um(y + STRAP_HALF)} ;")
        lines += ["    END", f"  END {net}"]
    lines.append("  OBS")
    for layer in obstructed:
        lines += [f"    LAYER {layer} ;", f"     RECT  0 0 {um(DIE[0])} {um(DIE[1])} ;"]
    for layer in cut:
        lines += [f"    LAYER {layer} ;"] + strap_obstruction(layer, open_gap if layer == "M9" else 0)
    lines += ["  END", "END block", "END LIBRARY"]
    return lines


# TIMING
# clk has a period of 1,000 ps. The layout's required times and arrivals below are what the model gives at
# the first slews and at the output's load of 4 fF plus its pin capacitance of 1 fF.
PORTS = [
    "clock\tclk\t1000.000000\tclk",
    "input\tclk\t0.000000\t0.000000",
    "input\tdata_in\t0.000000\t0.000000",
    "required\tdata_in\tclk\t^\t50.000\t900.000\t55.000\t895.000",
    "input\tflags[0]\t0.000000\t0.000000",
    "required\tflags[0]\tclk\t^\t40.000\t880.000\t42.000\t878.000",
    "input\tflags[1]\t0.000000\t0.000000",
    "required\tflags[1]\tclk\t^\t---\t---\t---\t---",
    "input\trst_n\t0.000000\t0.000000",
    "required\trst_n\t-\t-\t---\t800.000\t---\t---",
    "output\tdata_out\t4.0000",
    "arrival\tdata_out\tclk\t^\t300.000\t350.000\t310.000\t360.000",
    "output\ttied_out\t4.0000",
]


# The clock tree of clk has three sinks, measured in func. The model's clock-tree paths at a transition of
# 0 ps are the earliest and latest of them.
EARLIEST_SINK, LATEST_SINK = 110.0, 140.0


def latency(mode="func", latest=LATEST_SINK, tree="core"):
    return [f"{mode}\tss\t{tree}\t3\t{EARLIEST_SINK:.3f}\t{latest:.3f}\t125.000"]


def check_table(values_rise, values_fall, kind, shift=0.0):
    def table(name, first):
        row = ", ".join('"%s"' % ",".join("%g" % (first + shift * (index == 0 and column == 0) + 2 * column + index)
                                            for column in range(3)) for index in range(3))
        return [f"        {name}(check_template) {{", f"          values({row});", "        }"]
    return ["      timing() {", '        related_pin : "clk";', f"        timing_type : {kind};"] + \
        table("rise_constraint", values_rise) + table("fall_constraint", values_fall) + ["      }"]


def delay_table(early, rise, fall, shift=0.0):
    # The load index is 1, 5 and 9 fF, so the layout's 4 fF and the pin's 1 fF land on the middle column.
    def table(name, at_five):
        rows = []
        for index in range(3):
            values = [at_five - 40 + index * 5, at_five + index * 5, at_five + 40 + index * 5]
            if index == 0:
                values[1] += shift
            rows.append('"%s"' % ",".join("%g" % value for value in values))
        return [f"        {name}(delay_template) {{", f"          values({', '.join(rows)});", "        }"]
    lines = ["      timing() {", '        related_pin : "clk";', "        timing_type : rising_edge;"]
    if early:
        lines.append('        sdf_cond : "1\'b1";')
    return lines + table("cell_rise", rise) + table("cell_fall", fall) + ["      }"]


def latency_table(kind, at_zero):
    values = ",".join("%g" % (at_zero + 3 * index) for index in range(3))
    return ["      timing() {", "        timing_sense : positive_unate;", f"        timing_type : {kind};",
            "        cell_rise(latency_template) {", f'          values("{values}");', "        }", "      }"]


def model(shift_arc=0.0, shift_check=0.0, drop_port=None, drop_arc=False, garbage=False, latency=True):
    lines = ["/* Generated by make_cases.py */", "library (block_ss) {", "  delay_model : table_lookup;",
             '  time_unit : "1ps";', "  capacitive_load_unit (1,fF);",
             "  lu_table_template(check_template) {", "    variable_1 : related_pin_transition;",
             "    variable_2 : constrained_pin_transition;", '    index_1("0,20,40");', '    index_2("0,20,40");', "  }",
             "  lu_table_template(delay_template) {", "    variable_1 : input_net_transition;",
             "    variable_2 : total_output_net_capacitance;", '    index_1("0,20,40");', '    index_2("1,5,9");', "  }",
             "  lu_table_template(latency_template) {", "    variable_1 : input_net_transition;",
             '    index_1("0,20,40");', "  }",
             "  type (flags) {", "    base_type : array;", "    data_type : bit;", "    bit_width : 2;",
             "    bit_from : 1;", "    bit_to : 0;", "  }",
             "  cell (block) {",
             '    pin("clk") {', "      direction : input;", "      clock : true;", "      capacitance : 2.0;"]
    if latency:
        lines += latency_table("min_clock_tree_path", EARLIEST_SINK) + latency_table("max_clock_tree_path", LATEST_SINK)
    lines += ["    }"]
    if garbage:
        lines.append("    this line is no Liberty")
    lines += ['    pin("rst_n") {', "      direction : input;", "      capacitance : 1.0;"]
    lines += check_table(-150, -140, "setup_rising")
    lines += ["    }", '    pin("data_in") {', "      direction : input;", "      capacitance : 1.0;"]
    if not drop_arc:
        lines += check_table(100, 105, "setup_rising")
    lines += check_table(50, 55, "hold_rising", shift_check)
    lines += ["    }", '    bus("flags") {', "      bus_type : flags;", "      direction : input;",
              '    pin("flags[0]") {', "      direction : input;", "      capacitance : 1.0;"]
    lines += check_table(120, 122, "setup_rising") + check_table(40, 42, "hold_rising")
    lines += ["    }", '    pin("flags[1]") {', "      direction : input;", "      capacitance : 1.0;", "    }", "    }"]
    if drop_port != "data_out":
        lines += ['    pin("data_out") {', "      direction : output;", "      capacitance : 1.0;"]
        lines += delay_table(True, 300, 310) + delay_table(False, 350, 360, shift_arc)
        lines += ["    }"]
    lines += ['    pin("tied_out") {', "      direction : output;", "      capacitance : 1.0;", "    }",
              "  }", "}"]
    return lines


OUT.mkdir(parents=True, exist_ok=True)
write("block.def", block_def())
write("good.lef", abstract())
write("moved_pin.lef", abstract(moved="data_out"))
write("extra_pin.lef", abstract(extra=True))
write("missing_supply.lef", abstract(drop=("VSS",)))
write("strap_obstruction.lef", abstract(obstructed=("M1", "M2", "M3", "M4", "M5", "M6", "M7", "M9"),
                                        strap_layers=("M9",), cut=()))
write("open_gap.lef", abstract(open_gap=3))
write("open_layer.lef", abstract(cut=("M9",)))
write("pad_obstruction.lef", abstract(obstructed=("M1", "M2", "M3", "M4", "M5", "M6", "M7", "V9")))
write("wrong_size.lef", abstract(size=(DIE[0] + 216, DIE[1])))
write("ports.tsv", PORTS)
write("good.lib", model())
write("shifted_arc.lib", model(shift_arc=10.0))
write("shifted_check.lib", model(shift_check=10.0))
write("missing_port.lib", model(drop_port="data_out"))
write("missing_arc.lib", model(drop_arc=True))
write("unparsed_line.lib", model(garbage=True))
write("no_latency.lib", model(latency=False))
write("latency.tsv", latency())
write("late_sink.tsv", latency(latest=LATEST_SINK + 10))
write("other_tree.tsv", latency(tree="mem"))
write("unparsed_latency.tsv", latency() + ["func\tss\tcore\tthree\t110.000\t140.000\t125.000"])
