#!/usr/bin/env python3
"""Derive the top's outline, keep-out and macro positions from the synthesized areas.

The die is three times as wide as it is tall, and its core less the PLL
keep-out is filled to 52% by the top's own cells, the four partitions and the
four SRAMs. The keep-out is centred on the south edge, a sixth of the width
and a quarter of the height. Two partitions stand on each side of it in R0
above a strip of rows for the input buffers and clock muxes. The SRAMs stand
on the keep-out as two mirrored pairs, each pair facing a channel for the read
registers.
"""

import argparse
import math
import re
import sys
from pathlib import Path

UTILIZATION = 0.52
ASPECT = 3.0

SITE_WIDTH = 0.054
ROW_HEIGHT = 0.270
# A partition or SRAM origin on this grid keeps its M5 and M4 pins on the
# top's tracks and its edges on whole sites and rows.
MACRO_STEP = 0.432
ROW_STEP = 2.16

# Core inset on every side, for pin access and the grid's end vias
MARGIN = 1.08
# Rows under the partitions for the lane input buffers and rclk muxes
STRIP_ROWS = 20
# Plain channel between the two partitions on one side of the keep-out. It
# carries no signals, so it only has to hold taps and the grid.
LANE_CHANNEL = 4.0
LANE_CHANNEL_MAX = 12.0
# Smallest gap from a partition to the die edge or the keep-out
LANE_EDGE_MIN = 2.0
# Channel between the two SRAMs of a pair, for the E1 read registers and the
# last write stage: up to 10 um, and whatever the keep-out's width leaves when
# that is less. The backs of the two pairs stand one row halo apart each.
SRAM_CHANNEL = 10.0
SRAM_CHANNEL_MIN = 8.0
SRAM_PAIR_GAP = 2.16
# M4 tracks of the platform
M4_PITCH = 0.048
M4_OFFSET = 0.012
# M4 spacing to wide metal, which the router applies to the keep-out's
# obstruction as well
M4_WIDE_SPACING = 0.072
# Rows between the partitions' tops and the north edge, for the north pins'
# buffers and the core_clk trunk at the least
NORTH_MIN = 20.0


def read_lef_sizes(paths):
    sizes = {}
    name = None
    for path in paths:
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                name = words[1]
            elif name and len(words) >= 4 and words[0] == "SIZE":
                sizes[name] = (float(words[1]), float(words[3]))
                name = None
    return sizes


def read_pin_phase(path, macro, pitch):
    """Position of the macro's M4 signal pin centres on a track pitch; they must all agree."""
    phases = set()
    inside = signal = m4 = False
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if words[:2] == ["MACRO", macro]:
            inside = True
        elif inside and words[:1] == ["PIN"]:
            signal = m4 = False
        elif inside and words[:2] == ["USE", "SIGNAL"]:
            signal = True
        elif inside and words[:1] == ["LAYER"]:
            m4 = words[1] == "M4"
        elif inside and signal and m4 and words[:1] == ["RECT"]:
            centre = (float(words[2]) + float(words[4])) / 2
            phases.add(round(centre % pitch, 4))
        elif inside and words[:1] == ["OBS"]:
            break
    if len(phases) != 1:
        sys.exit(f"{macro} M4 pins are not on one track phase: {sorted(phases)}")
    return phases.pop()


def read_lowest_pin(path, macro):
    """Lowest edge of the macro's M4 signal pins above its origin."""
    lowest = None
    inside = signal = m4 = False
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if words[:2] == ["MACRO", macro]:
            inside = True
        elif inside and words[:1] == ["PIN"]:
            signal = m4 = False
        elif inside and words[:2] == ["USE", "SIGNAL"]:
            signal = True
        elif inside and words[:1] == ["LAYER"]:
            m4 = words[1] == "M4"
        elif inside and signal and m4 and words[:1] == ["RECT"]:
            bottom = min(float(words[2]), float(words[4]))
            lowest = bottom if lowest is None else min(lowest, bottom)
        elif inside and words[:1] == ["OBS"]:
            break
    if lowest is None:
        sys.exit(f"{macro} has no M4 signal pin")
    return lowest


def read_synth_cells(stat_path):
    """{cell: count} over the whole hierarchy."""
    text = Path(stat_path).read_text()
    start = text.find("=== design hierarchy ===")
    if start < 0:
        start = text.rfind("=== ")
    cells = {}
    for count, cell in re.findall(r"^\s+(\d+)\s+[0-9.eE+-]+\s+(\S+)$", text[start:], re.M):
        if cell.endswith("_ASAP7_75t_L") or cell.endswith("_ASAP7_75t_R") or cell.endswith("_ASAP7_75t_SL") \
                or cell in ("frlt_lane", "fakeregfile_128x64"):
            cells[cell] = cells.get(cell, 0) + int(count)
    if not cells:
        sys.exit(f"no cells found in {stat_path}")
    return cells


def snap_up(value, step):
    return round(math.ceil(value / step - 1e-9) * step, 3)


def snap(value, step):
    return round(round(value / step) * step, 3)


def core_less_keepout(height):
    width = ASPECT * height
    core = (width - 2 * MARGIN) * (height - 2 * MARGIN)
    keepout = (width / 6) * (height / 4 - MARGIN)
    return core - keepout


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--stat", required=True, help="Yosys stat report of the synthesized top")
    parser.add_argument("--lef", required=True, nargs="+", help="standard-cell LEF, LVT first")
    parser.add_argument("--lane-lef", required=True, help="abstract of frlt_lane")
    parser.add_argument("--sram-lef", required=True, help="LEF of fakeregfile_128x64")
    parser.add_argument("--out", required=True, help="folder for floorplan.mk and floorplan.tcl")
    args = parser.parse_args()

    cells = read_synth_cells(args.stat)
    sizes = read_lef_sizes(args.lef + [args.lane_lef, args.sram_lef])
    lane_width, lane_height = sizes["frlt_lane"]
    sram_width, sram_height = sizes["fakeregfile_128x64"]
    lanes = cells.get("frlt_lane", 0)
    srams = cells.get("fakeregfile_128x64", 0)
    if lanes != 4 or srams != 4:
        sys.exit(f"expected 4 partitions and 4 SRAMs, found {lanes} and {srams}")

    # Own cells at LVT size; every DFFHQNxN becomes an SDFHxN in the floorplan step
    cell_area = 0.0
    scan_growth = 0.0
    own_cells = 0
    for cell, count in cells.items():
        if cell in ("frlt_lane", "fakeregfile_128x64"):
            continue
        lvt = re.sub(r"_(R|SL)$", "_L", cell)
        width, height = sizes[lvt]
        cell_area += count * width * height
        own_cells += count
        match = re.match(r"DFFHQNx(\d)_ASAP7_75t_", cell)
        if match:
            scan_width, scan_height = sizes[f"SDFHx{match.group(1)}_ASAP7_75t_L"]
            scan_growth += count * (scan_width * scan_height - width * height)
    cell_area += scan_growth
    macro_area = lanes * lane_width * lane_height + srams * sram_width * sram_height
    total = cell_area + macro_area

    # Height from the utilization, by bisection on the core less the keep-out
    low, high = 10.0, 1000.0
    while high - low > 1e-4:
        middle = (low + high) / 2
        if core_less_keepout(middle) * UTILIZATION < total:
            low = middle
        else:
            high = middle
    height = high
    utilization_height = height
    # Two partitions, their channel and two edge gaps beside the keep-out take 5/12 of the
    # width, with one grid step to spare for snapping
    fit_width = 12 / 5 * (MARGIN + 2 * lane_width + LANE_CHANNEL + 2 * LANE_EDGE_MIN + MACRO_STEP)
    fit_height = (MARGIN + STRIP_ROWS * ROW_HEIGHT + lane_height + NORTH_MIN + MARGIN)
    height = max(height, fit_width / ASPECT, fit_height)
    bound = "utilization"
    if height == fit_width / ASPECT:
        bound = "partition width"
    elif height == fit_height:
        bound = "partition height"

    # Width on a 0.864 um step so that the centre line is on the macro grid
    die_width = snap(ASPECT * height, 2 * MACRO_STEP)
    die_height = round(2 * MARGIN + snap((die_width / ASPECT) - 2 * MARGIN, ROW_HEIGHT), 3)
    core = (MARGIN, MARGIN, round(die_width - MARGIN, 3), round(die_height - MARGIN, 3))

    # Keep-out, centred on the south edge
    centre = die_width / 2
    keepout_width = snap(die_width / 6, 2 * MACRO_STEP)
    keepout_top = round(MARGIN + snap(die_height / 4 - MARGIN, ROW_HEIGHT), 3)
    keepout = (round(centre - keepout_width / 2, 3), 0.0, round(centre + keepout_width / 2, 3), keepout_top)

    # Partitions: the channel is fixed, the rest is split between the two edge gaps
    lane_y = round(MARGIN + STRIP_ROWS * ROW_HEIGHT, 3)
    side = keepout[0] - MARGIN
    spare = side - 2 * lane_width - LANE_CHANNEL
    west_x = snap_up(MARGIN + LANE_EDGE_MIN + max(0.0, spare / 2 - LANE_EDGE_MIN), MACRO_STEP)
    inner_x = snap(west_x + lane_width + LANE_CHANNEL, MACRO_STEP)
    channel = round(inner_x - west_x - lane_width, 3)
    edge_gap = round(west_x - MARGIN, 3)
    keepout_gap = round(keepout[0] - inner_x - lane_width, 3)
    if min(edge_gap, keepout_gap) < LANE_EDGE_MIN - 1e-6 or channel > LANE_CHANNEL_MAX:
        sys.exit(f"partitions do not fit: edge gap {edge_gap}, channel {channel}, keep-out gap {keepout_gap}")
    # The east pair mirrors the west pair about the centre line
    lane_x = [west_x, inner_x,
              round(2 * centre - inner_x - lane_width, 3), round(2 * centre - west_x - lane_width, 3)]
    lane_x = [snap(x, MACRO_STEP) for x in lane_x]

    # SRAMs on the keep-out: MY | channel | R0, gap, MY | channel | R0. The
    # pin edge of every SRAM (the east edge of a mirrored one) lies on the
    # macro grid, as the LEF's origin does. The SRAMs stand just high enough
    # above the keep-out for their M4 pins, 24 nm squares, to sit on M4 tracks:
    # at a row boundary they fall between two, where the router found no path
    # to some of them. The lowest pins must also keep M4's wide-metal spacing
    # from the keep-out's obstruction: signoff-run-5's SRAMs stood 12 nm above
    # it, which left their first read-data pins 60 nm from it and the router
    # with four markers that it could not clear.
    back_gap = snap_up(2 * sram_width + SRAM_PAIR_GAP, MACRO_STEP) - 2 * sram_width
    west_pins = snap_up(keepout[0] + sram_width, MACRO_STEP)
    east_pins = math.floor((keepout[2] - sram_width) / MACRO_STEP + 1e-9) * MACRO_STEP
    room = east_pins - west_pins - 2 * sram_width - back_gap
    sram_channel = min(SRAM_CHANNEL, math.floor(room / 2 / MACRO_STEP + 1e-9) * MACRO_STEP)
    if sram_channel < SRAM_CHANNEL_MIN:
        sys.exit(f"SRAM channel {sram_channel:.2f} um is under {SRAM_CHANNEL_MIN} um on a keep-out of {keepout_width} um")
    sram_x = [west_pins - sram_width,
              west_pins + sram_channel,
              east_pins - sram_channel - sram_width,
              east_pins]
    sram_x = [round(x, 3) for x in sram_x]
    pin_phase = read_pin_phase(args.sram_lef, "fakeregfile_128x64", M4_PITCH)
    sram_floor = keepout_top + max(0.0, M4_WIDE_SPACING - read_lowest_pin(args.sram_lef, "fakeregfile_128x64"))
    sram_y = round(sram_floor + (M4_OFFSET - sram_floor - pin_phase) % M4_PITCH, 3)
    sram_orient = ["MY", "R0", "MY", "R0"]

    core_area = (core[2] - core[0]) * (core[3] - core[1])
    keepout_in_core = (keepout[2] - keepout[0]) * (keepout[3] - MARGIN)
    utilization = total / (core_area - keepout_in_core)

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    summary = (f"die {die_width:.3f} x {die_height:.3f} um ({bound} bound), own cells {own_cells} "
               f"({cell_area:.1f} um2 with {scan_growth:.1f} of scan), macros {macro_area:.1f} um2, "
               f"utilization {100 * utilization:.1f}%")
    with open(out / "floorplan.mk", "w") as mk:
        mk.write("# Generated by flow/top/floorplan.py from the synthesized areas\n")
        mk.write(f"# {summary}\n")
        mk.write("export DIE_AREA = " + " ".join(f"{value:.3f}" for value in (0, 0, die_width, die_height)) + "\n")
        mk.write("export CORE_AREA = " + " ".join(f"{value:.3f}" for value in core) + "\n")
        mk.write(f"export TOP_CELL_AREA = {cell_area:.1f}\n")
        mk.write(f"export TOP_MACRO_AREA = {macro_area:.1f}\n")
    with open(out / "floorplan.tcl", "w") as tcl:
        tcl.write("# Generated by flow/top/floorplan.py from the synthesized areas\n")
        tcl.write(f"# {summary}\n")
        tcl.write(f"set ::top_plan [dict create]\n")
        tcl.write(f"dict set ::top_plan die {{0 0 {die_width:.3f} {die_height:.3f}}}\n")
        tcl.write(f"dict set ::top_plan keepout {{{' '.join(f'{v:.3f}' for v in keepout)}}}\n")
        tcl.write(f"dict set ::top_plan strip {{{MARGIN:.3f} {lane_y:.3f}}}\n")
        for index, x in enumerate(lane_x):
            tcl.write(f"dict set ::top_plan lane {index} {{{x:.3f} {lane_y:.3f} R0}}\n")
        for index, x in enumerate(sram_x):
            tcl.write(f"dict set ::top_plan sram {index} {{{x:.3f} {sram_y:.3f} {sram_orient[index]}}}\n")
        tcl.write(f"dict set ::top_plan utilization {utilization:.4f}\n")
    print(summary)
    if bound != "utilization":
        fitting = (5 * ASPECT * utilization_height / 12 - MARGIN - LANE_CHANNEL - 2 * LANE_EDGE_MIN) / 2
        print(f"the {bound} binds: at 52% the die would be {ASPECT * utilization_height:.1f} x "
              f"{utilization_height:.1f} um, which leaves {fitting:.1f} um for a partition's width")
    print(f"keep-out {keepout}, partitions at x {lane_x} y {lane_y} (edge gap {edge_gap}, channel {channel}, "
          f"keep-out gap {keepout_gap}), SRAMs at x {sram_x} y {sram_y} (channels {sram_channel:.3f} um)")


if __name__ == "__main__":
    main()
