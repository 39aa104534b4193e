#!/usr/bin/env python3
"""Floorplan, macro and pin geometry of the slice and the top."""

import argparse
import json
import math
import re
from pathlib import Path

# Grid of the kit
SITE_WIDTH = 0.054
ROW_HEIGHT = 0.27
PIN_PITCH = {"M4": 0.048, "M5": 0.048, "M6": 0.064, "M7": 0.064}
PIN_OFFSET = {"M4": 0.012, "M5": 0.012, "M6": 0.016, "M7": 0.016}

# A pin takes every second track, so that each has room for its via. Its
# centre sits half the least pin length inside the die edge.
PIN_TRACKS = 2
PIN_INSET = 0.04

# Margins
MACRO_HALO = 2.0
CHANNEL = 12.0
GROUP_GAP = 1.0
CORNER_GAP = 2.0
# Stacked SRAMs keep two rows apart: abutted, the wires to the pins next to the
# shared edge broke M4 spacing against the other SRAM's pins.
STACK_GAP = 0.54
# The SRAMs stand this far below the slice's north core edge. Flush with it,
# each channel between facing pin edges opened only to the south, and the
# wires of some 540 pins met the router's limit at its mouth.
NORTH_GAP = 10.8
# Depth of the strip kept free of logic in front of an SRAM's pins at the top
PIN_STRIP = 6.0

# Slice sizing
# Revision A starts at 61 % of the core less the SRAMs, with about 16,700 um2
# of placed cells. The core is the largest one on the site and row grid within
# that free area, so that the die stays within its limit of 36,000 um2.
# Revision B must fit the same outline near 66 %.
SLICE_FREE_CORE = 16700.0 / 0.61
SLICE_MARGIN = 1.08

# Top sizing
# The bumps stand on a 25 um pitch, and the die is at most 18 pitches a side,
# so that the array centred on it has a row and a column within half a pitch
# of every edge. Two slices and an arm of about 70 um fill that span. The
# arms are the widest that meet it, since the top's own logic is about 70,000
# cells and the centre of the cross, where the crossbar meets every slice
# bus, is its most crowded part.
BUMP_PITCH = 25.0
BUMP_COUNT = 18
# rst_n on the south edge, in um from the west edge
RESET_PIN_X = 360.0


def lef_size(lef, master):
    text = Path(lef).read_text()
    macro = re.search(rf"MACRO {re.escape(master)}\b.*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text, re.S)
    if not macro:
        raise SystemExit(f"{lef}: no SIZE for {master}")
    return float(macro.group(1)), float(macro.group(2))


def lef_sizes(lefs):
    sizes = {}
    for lef in lefs:
        for name, width, height in re.findall(r"^MACRO (\S+)\s*$.*?^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", Path(lef).read_text(), re.S | re.M):
            sizes[name] = float(width) * float(height)
    return sizes


def netlist_cell_area(netlist, cell_lefs):
    """Standard-cell area of the netlist, each DFFHQN counted as its scan twin."""
    sizes = lef_sizes(cell_lefs)
    area = 0.0
    for master in re.findall(r"^\s*([A-Za-z0-9_]+_ASAP7_75t_[A-Z]+)\s", Path(netlist).read_text(), re.M):
        scan = re.sub(r"^DFFHQNx(\d)", r"SDFHx\1", master)
        area += sizes.get(scan, sizes.get(master, 0.0))
    return area


def netlist_ports(netlist, top):
    """Ports of the module `top` in declaration order, as (name, direction, width)."""
    text = Path(netlist).read_text()
    module = re.search(rf"^\s*module\s+{re.escape(top)}\b(.*?)^\s*endmodule", text, re.S | re.M)
    if not module:
        raise SystemExit(f"{netlist}: no module {top}")
    ports = []
    for direction, msb, lsb, names in re.findall(
            r"^\s*(input|output|inout)\s+(?:wire\s+)?(?:\[(\d+):(\d+)\]\s*)?([^;]+);", module.group(1), re.M):
        width = abs(int(msb) - int(lsb)) + 1 if msb else 1
        for name in names.split(","):
            ports.append((name.strip(), direction, width, int(lsb) if msb else None))
    return ports


def snap_down(value, step, residue, modulus):
    """Largest count n with n * step <= value and n = residue (mod modulus)."""
    count = math.floor(value / step + 1e-9)
    while count % modulus != residue:
        count -= 1
    return count


def bits(port):
    name, _, width, lsb = port
    if lsb is None:
        return [name]
    return [f"{name}[{lsb + i}]" for i in range(width)]


def pin_groups(ports, groups):
    """Pins of each prefix group in the order of the group list, then of the netlist."""
    taken = set()
    placed = []
    for prefixes in groups:
        group = []
        for prefix in prefixes:
            for port in ports:
                if port[0] in taken:
                    continue
                if port[0] == prefix or (prefix.endswith("_") and port[0].startswith(prefix)):
                    group.extend(bits(port))
                    taken.add(port[0])
        placed.append(group)
    missing = [port[0] for port in ports if port[0] not in taken]
    if missing:
        raise SystemExit(f"ports without an edge: {' '.join(missing)}")
    return placed


def edge_pins(groups, edge, layers, start, direction, die):
    """Pin centres along an edge, from `start` in `direction` (+1 or -1), a gap between groups.

    With several layers the pins take them in turn, each layer keeping its own
    spacing, so the row of pins is shorter by the number of layers.
    """
    if isinstance(layers, str):
        layers = [layers]
    step = max(PIN_PITCH[layer] for layer in layers) * PIN_TRACKS / len(layers)
    width, height = die
    pins = []
    position = start
    count = 0
    for group in groups:
        for name in group:
            layer = layers[count % len(layers)]
            offset = PIN_OFFSET[layer]
            track = offset + round((position - offset) / PIN_PITCH[layer]) * PIN_PITCH[layer]
            if edge in ("left", "right"):
                x = PIN_INSET if edge == "left" else width - PIN_INSET
                pins.append({"name": name, "layer": layer, "x": round(x, 4), "y": round(track, 4), "edge": edge})
            else:
                y = PIN_INSET if edge == "bottom" else height - PIN_INSET
                pins.append({"name": name, "layer": layer, "x": round(track, 4), "y": round(y, 4), "edge": edge})
            position += direction * step
            count += 1
        position += direction * GROUP_GAP
    return pins, position


def slice_geometry(args):
    ram128 = lef_size(args.lef_dir / "fakeram_256x128.lef", "fakeram_256x128")
    ram64 = lef_size(args.lef_dir / "fakeram_256x64.lef", "fakeram_256x64")
    macro_area = 4 * ram128[0] * ram128[1] + 3 * ram64[0] * ram64[1]

    # Core from the logic and the macros
    # The core is near square. Its site and row counts are 4 modulo 8, which
    # makes the die an odd number of half M4 and M5 pitches, so that the
    # mirrored copies at the top keep their pins on the top's tracks.
    cell_area = args.cell_area or netlist_cell_area(args.netlist, args.cell_lefs)
    side = math.sqrt(SLICE_FREE_CORE + macro_area)
    sites = snap_down(side, SITE_WIDTH, 4, 8)
    rows = snap_down(side, ROW_HEIGHT, 4, 8)
    core_width = round(sites * SITE_WIDTH, 4)
    core_height = round(rows * ROW_HEIGHT, 4)
    left = bottom = SLICE_MARGIN
    right = left + core_width
    top = bottom + core_height
    die = (round(right + SLICE_MARGIN, 4), round(top + SLICE_MARGIN, 4))

    # Macros in the north-west orientation
    # Bond and descriptor SRAMs stand in a column on the west edge, pins east.
    # The position SRAMs stand on the north edge as two back-to-back pairs, the
    # first pair's west pins sharing the column's channel and the second pair's
    # west pins facing the first pair's east pins across a channel.
    width64, height64 = ram64
    width128, height128 = ram128
    macros = []
    band_top = top - NORTH_GAP
    for index, name in enumerate(("u_bond_0", "u_bond_1", "u_desc")):
        macros.append({"name": name, "master": "fakeram_256x64", "orient": "MY",
                       "x": left, "y": round(band_top - (index + 1) * height64 - index * STACK_GAP, 4)})
    x = left + width64 + CHANNEL
    for pair in (("u_cur_0", "u_cur_1"), ("u_ref_0", "u_ref_1")):
        macros.append({"name": pair[0], "master": "fakeram_256x128", "orient": "R0", "x": x, "y": round(band_top - height128, 4)})
        macros.append({"name": pair[1], "master": "fakeram_256x128", "orient": "MY",
                       "x": x + width128, "y": round(band_top - height128, 4)})
        x += 2 * width128 + CHANNEL
    band_right = x - CHANNEL
    if band_right > right - CHANNEL or 3 * height64 + 2 * STACK_GAP + NORTH_GAP > core_height - CHANNEL:
        raise SystemExit("the macros do not fit the slice core")

    # Channels in front of pin edges
    # The placer keeps logic out of them (soft blockages) and leaves them to
    # the SRAMs' pin buffers.
    channels = [
        [left + width64 + MACRO_HALO, band_top - height128, left + width64 + CHANNEL - MACRO_HALO, band_top],
        [left + width64 + CHANNEL + 2 * width128 + MACRO_HALO, band_top - height128,
         left + width64 + 2 * CHANNEL + 2 * width128 - MACRO_HALO, band_top],
    ]

    # Pins on the spine edges, from the south-east corner outward
    east = [["clk"], ["rst_n"], ["scan_en"], ["rho_in_"], ["rho_out_"], ["rsv_"], ["cfg_"], ["sts_"],
            ["scan_in", "scan_out"]]
    south = [["dsp_in_"], ["res_out_"]]
    ports = netlist_ports(args.netlist, "cab_slice")
    groups = pin_groups(ports, east + south)
    east_pins, east_end = edge_pins(groups[:len(east)], "right", "M4", bottom + CORNER_GAP, +1, die)
    south_pins, south_end = edge_pins(groups[len(east):], "bottom", "M5", right - CORNER_GAP, -1, die)
    if east_end > top or south_end < left:
        raise SystemExit("the slice pins do not fit their edges")

    return {
        "design": "cab_slice",
        "die": [0.0, 0.0, die[0], die[1]],
        "core": [left, bottom, round(right, 4), round(top, 4)],
        "orientation": "NW",
        "cell_area_planned": round(cell_area, 1),
        "utilization_planned": round(cell_area / (core_width * core_height - macro_area), 3),
        "macro_halo": MACRO_HALO,
        "channel_max": CHANNEL,
        "macros": macros,
        "soft_blockages": channels,
        "pins": east_pins + south_pins,
        "pin_edges": {"right": [p for g in east for p in g], "bottom": [p for g in south for p in g]},
        "signal_layers": ["M1", "M5"],
        "scan_chains": 8,
    }


def top_geometry(args):
    slice_lef = args.slice_lef
    slice_width, slice_height = lef_size(slice_lef, "cab_slice")
    buffer = lef_size(args.lef_dir / "fakeram7_256x256.lef", "fakeram7_256x256")
    table = lef_size(args.lef_dir / "fakeram_256x64.lef", "fakeram_256x64")

    # Die from the 2x2 array and the cross-shaped spine
    # The far slices stand on the top's M4 and M5 tracks, and the die is a whole
    # number of sites and rows, so that the core fills it. Each arm is the
    # widest that meets both and keeps the die within the bump array's span.
    span = BUMP_PITCH * BUMP_COUNT

    def arm(slice_size, step):
        best = None
        for tracks in range(math.floor(slice_size / 0.048), math.floor((span - slice_size) / 0.048) + 1):
            far_edge = tracks * 0.048
            total = slice_size + far_edge
            if abs(total / step - round(total / step)) < 1e-6 and total <= span + 1e-6:
                best = far_edge
        if best is None:
            raise SystemExit("no arm fits the bump array")
        return round(best - slice_size, 4)

    vertical_arm = arm(slice_width, SITE_WIDTH)
    horizontal_arm = arm(slice_height, ROW_HEIGHT)
    width = round(2 * slice_width + vertical_arm, 4)
    height = round(2 * slice_height + horizontal_arm, 4)
    arm_left = slice_width
    arm_right = slice_width + vertical_arm
    arm_bottom = slice_height
    arm_top = slice_height + horizontal_arm

    # Slices, each facing the spine with its east and south edges
    macros = [
        {"name": "u_slice_0", "master": "cab_slice", "orient": "R0", "x": 0.0, "y": arm_top},
        {"name": "u_slice_1", "master": "cab_slice", "orient": "MY", "x": arm_right, "y": arm_top},
        {"name": "u_slice_2", "master": "cab_slice", "orient": "MX", "x": 0.0, "y": 0.0},
        {"name": "u_slice_3", "master": "cab_slice", "orient": "R180", "x": arm_right, "y": 0.0},
    ]

    # Vertical arm
    # The transit buffers stand in the middle of the arm, inbound north and
    # outbound south of the centre, with the bond-type table north of the
    # north buffer. Against either side they would cover the pins of the
    # slices beside them, so the arm keeps room on both sides for the slices'
    # pin registers, and the buffers' west pins face the west half.
    side = (vertical_arm - buffer[0]) / 2
    buffer_x = round(arm_left + math.floor(side / (8 * SITE_WIDTH)) * 8 * SITE_WIDTH, 4)
    macros += [
        {"name": "inbound", "master": "fakeram7_256x256", "orient": "R0",
         "x": buffer_x, "y": arm_top + MACRO_HALO},
        {"name": "outbound", "master": "fakeram7_256x256", "orient": "R0",
         "x": buffer_x, "y": arm_bottom - MACRO_HALO - buffer[1]},
        {"name": "u_btt", "master": "fakeram_256x64", "orient": "R0",
         "x": buffer_x, "y": arm_top + MACRO_HALO + buffer[1] + 2 * MACRO_HALO},
    ]
    # A strip in front of each buffer's pins is kept for their pin buffers.
    channels = [
        [buffer_x - PIN_STRIP, arm_top + MACRO_HALO, buffer_x - MACRO_HALO, arm_top + MACRO_HALO + buffer[1]],
        [buffer_x - PIN_STRIP, arm_bottom - MACRO_HALO - buffer[1], buffer_x - MACRO_HALO, arm_bottom - MACRO_HALO],
    ]

    # Pins by interface, centred on the arm that they serve
    # rst_n gates the integrator and router outputs within the cycle, so those
    # five pins lead their edges' rows at the south end of the arm, and rst_n
    # stands on the south edge over the south-east slice, where the paths to
    # both edges fit their budgets (runs/reset_entry.rst).
    ports = netlist_ports(args.netlist, "cab")
    west = [["int_in_ready", "int_out_valid"], ["int_in_"], ["int_out_"]]
    east = [["rtr_in_credit", "rtr_out_valid", "rtr_out_up"], ["rtr_in_"], ["rtr_out_"]]
    north = [["force_in_"]]
    south = [["clk"], ["ring_"], ["scan_"], ["force_out_"]]
    reset = [["rst_n"]]
    groups = pin_groups(ports, west + east + north + south + reset)
    die = (width, height)

    def centred(groups_of_edge, edge, layers, centre):
        count = sum(len(g) for g in groups_of_edge)
        step = max(PIN_PITCH[layer] for layer in layers) * PIN_TRACKS / len(layers)
        span = count * step + (len(groups_of_edge) - 1) * GROUP_GAP
        pins, _ = edge_pins(groups_of_edge, edge, layers, centre - span / 2, +1, die)
        return pins

    arm_y = (arm_bottom + arm_top) / 2
    arm_x = (arm_left + arm_right) / 2
    index = 0
    pins = []
    # The west edge has over a thousand pins, which on one layer would reach
    # past the arm over the slices and draw their registers out of the arm, so
    # they alternate between M4 and M6 and stay within the arm's height.
    for edge_groups, edge, layer, centre in ((west, "left", ["M4", "M6"], arm_y), (east, "right", ["M6"], arm_y),
                                             (north, "top", ["M7"], arm_x), (south, "bottom", ["M7"], arm_x)):
        pins += centred(groups[index:index + len(edge_groups)], edge, layer, centre)
        index += len(edge_groups)
    pins += edge_pins(groups[index:], "bottom", "M7", RESET_PIN_X, +1, die)[0]

    return {
        "design": "cab",
        "die": [0.0, 0.0, width, height],
        "core": [0.0, 0.0, width, height],
        "spine": {"vertical": [arm_left, arm_right], "horizontal": [arm_bottom, arm_top]},
        "macro_halo": MACRO_HALO,
        "channel_max": CHANNEL,
        "macros": macros,
        "soft_blockages": channels,
        "pins": pins,
        "pin_edges": {"left": [p for g in west for p in g], "right": [p for g in east for p in g],
                      "top": [p for g in north for p in g], "bottom": [p for g in south + reset for p in g]},
        "signal_layers": ["M2", "M7"],
        "scan_chains": 8,
    }


def write_tcl(geometry, path):
    die = geometry["die"]
    core = geometry["core"]
    lines = [f"# Written by flow/floorplan.py for {geometry['design']}; edit that script, not this file", ""]
    lines.append(f"set die_area {{{' '.join(f'{v:.4f}' for v in die)}}}")
    lines.append(f"set core_area {{{' '.join(f'{v:.4f}' for v in core)}}}")
    lines.append(f"set macro_halo {geometry['macro_halo']}")
    lines.append("set macro_slots {")
    for macro in geometry["macros"]:
        lines.append(f"  {{{macro['name']} {macro['master']} {macro['orient']} {macro['x']:.4f} {macro['y']:.4f}}}")
    lines.append("}")
    lines.append("set soft_blockages {")
    for box in geometry["soft_blockages"]:
        lines.append(f"  {{{' '.join(f'{v:.4f}' for v in box)}}}")
    lines.append("}")
    lines.append("set pin_slots {")
    for pin in geometry["pins"]:
        lines.append(f"  {{{{{pin['name']}}} {pin['layer']} {pin['x']:.4f} {pin['y']:.4f}}}")
    lines.append("}")
    path.write_text("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("level", choices=["cab_slice", "cab"])
    parser.add_argument("--netlist", type=Path, required=True)
    parser.add_argument("--lef-dir", type=Path, required=True)
    parser.add_argument("--slice-lef", type=Path)
    parser.add_argument("--cell-lefs", type=Path, nargs="*", default=[])
    parser.add_argument("--cell-area", type=float, help="frozen cell area that sizes the slice")
    parser.add_argument("--out", type=Path, required=True)
    args = parser.parse_args()

    geometry = slice_geometry(args) if args.level == "cab_slice" else top_geometry(args)
    args.out.mkdir(parents=True, exist_ok=True)
    (args.out / "geometry.json").write_text(json.dumps(geometry, indent=1) + "\n")
    write_tcl(geometry, args.out / "geometry.tcl")


if __name__ == "__main__":
    main()
