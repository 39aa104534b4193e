#!/usr/bin/env python3
"""Hold a placed level to its floorplan and scan targets.

Reads the level's placed DEF, the kit's LEFs and the flow's settings, and
checks utilization, keep-outs and channels, pin sides, macro count and
orientation, scan chains and routing layers. Exits 1 on any miss.
"""

import argparse
import os
import re
import sys
from collections import defaultdict
from pathlib import Path

HALO = 2.0
CHANNEL_MAX = 12.0
# A gap between macros narrower than this is a channel, and a wider one is
# open floor (such as the top's spine arms).
CHANNEL_SPAN = 20.0
PLAIN_SHARE = 0.05
WIRE_CELLS = ("BUF", "INV", "HB", "TAP", "TIE", "FILLER", "DECAP", "cab_slice", "fakeram")
FLUSH = 0.5
UNROTATED = {"N", "FN", "S", "FS"}
OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "H", "L", "CON", "SN"}

TARGETS = {
    "cab_slice": {
        "utilization": (58.0, 64.0),
        "macros": {"fakeram_256x128": 4, "fakeram_256x64": 3},
        # The position SRAMs stand this far below the north core edge, so
        # that their pin channels open at both ends.
        "north_gap": 10.8,
        "pins": [("right", "M4", r"^(clk|rst_n|scan_|rho_|rsv_|cfg_|sts_)"),
                 ("bottom", "M5", r"^(dsp_in_|res_out_)")],
        "signal_layer": "M5",
        "supply_layer": "M5",
        "chains": 8,
        "chain_ports": lambda chain: (f"scan_in[{chain}]", f"scan_out[{chain}]"),
    },
    "cab": {
        "utilization": (0.0, 70.0),
        "macros": {"cab_slice": 4, "fakeram7_256x256": 2, "fakeram_256x64": 1},
        "pins": [("left", "M4|M6", r"^int_"), ("right", "M6", r"^rtr_"), ("top", "M6|M7", r"^force_in_"),
                 ("bottom", "M7", r"^(force_out_|ring_|scan_|clk$|rst_n$)")],
        "signal_layer": "M7",
        "supply_layer": "M9",
        "chains": 8,
        "chain_ports": lambda chain: (f"scan_in[{chain}]", f"scan_out[{chain}]"),
        # Ports 8s+8 to 8s+15 carry slice s's chains, each through one top
        # flop on the way in and one on the way out.
        "slice_chains": {f"u_slice_{s}": range(8 * s + 8, 8 * s + 16) for s in range(4)},
        "slices": {"u_slice_0": ("N", "west", "north"), "u_slice_1": ("FN", "east", "north"),
                   "u_slice_2": ("FS", "west", "south"), "u_slice_3": ("S", "east", "south")},
    },
}
LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]


class Misses:
    def __init__(self):
        self.items = []

    def add(self, text):
        self.items.append(text)

    def check(self, condition, text):
        if not condition:
            self.add(text)
        return condition


def unescape(name):
    return name.replace("\\", "")


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        text = Path(path).read_text()
        for name, width, height in re.findall(r"^MACRO (\S+)\s*$.*?^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text, re.S | re.M):
            sizes[name] = (float(width), float(height))
    return sizes


def section(text, name):
    found = re.search(rf"^{name}\s+\d+\s*;(.*?)^END {name}", text, re.S | re.M)
    return found.group(1) if found else ""


def read_def(path):
    text = Path(path).read_text()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(v) / units for v in re.search(r"DIEAREA\s+\(\s*(\S+)\s+(\S+)\s*\)\s+\(\s*(\S+)\s+(\S+)\s*\)", text).groups()]

    rows = []
    for x, y, orient, count, step in re.findall(
            r"^ROW \S+ \S+ (\S+) (\S+) (\S+) DO (\d+) BY 1 STEP (\S+)", text, re.M):
        rows.append((float(x) / units, float(y) / units, float(x) / units + int(count) * float(step) / units))

    components = {}
    for name, master, rest in re.findall(r"^\s*-\s+(\S+)\s+(\S+)(.*?);", section(text, "COMPONENTS"), re.S | re.M):
        placed = re.search(r"\+\s+(?:PLACED|FIXED|FIRM|COVER)\s+\(\s*(\S+)\s+(\S+)\s*\)\s+(\S+)", rest)
        if placed:
            components[unescape(name)] = (master, float(placed.group(1)) / units, float(placed.group(2)) / units,
                                          placed.group(3))
        else:
            components[unescape(name)] = (master, None, None, None)

    pins = {}
    for name, rest in re.findall(r"^\s*-\s+(\S+)(.*?);", section(text, "PINS"), re.S | re.M):
        layer = re.search(r"\+\s+LAYER\s+(\S+)", rest)
        placed = re.search(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(\S+)\s+(\S+)\s*\)", rest)
        use = re.search(r"\+\s+USE\s+(\S+)", rest)
        pins[unescape(name)] = (layer.group(1) if layer else None,
                                float(placed.group(1)) / units if placed else None,
                                float(placed.group(2)) / units if placed else None,
                                use.group(1) if use else "SIGNAL")

    nets = {}
    for name, rest in re.findall(r"^\s*-\s+(\S+)(.*?);", section(text, "NETS"), re.S | re.M):
        connections = [(unescape(inst), pin) for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", rest)]
        nets[unescape(name)] = connections

    special_layers = set(re.findall(r"(?:ROUTED|NEW|\+ RECT|\+ POLYGON)\s+(M\d|Pad)\b", section(text, "SPECIALNETS")))
    return die, rows, components, pins, nets, special_layers


def boxes_overlap(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def macro_box(component, sizes):
    master, x, y, orient = component
    width, height = sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (x, y, x + width, y + height)


def logic_share(box, components, sizes):
    """Share of a box that logic cells cover; buffers, inverters, delay,
    tap, tie and filler cells are wire, not logic."""
    area = (box[2] - box[0]) * (box[3] - box[1])
    if area <= 0:
        return 0.0
    covered = 0.0
    for master, x, y, _ in components.values():
        if x is None or master not in sizes or master.startswith(WIRE_CELLS):
            continue
        width, height = sizes[master]
        dx = min(box[2], x + width) - max(box[0], x)
        dy = min(box[3], y + height) - max(box[1], y)
        if dx > 0 and dy > 0:
            covered += dx * dy
    return covered / area


def check_macros(level, targets, components, sizes, core, misses):
    macros = {name: c for name, c in components.items() if c[0] in targets["macros"]}
    counts = defaultdict(int)
    for master, *_ in macros.values():
        counts[master] += 1
    for master, count in targets["macros"].items():
        misses.check(counts[master] == count, f"macros: {counts[master]} {master}, expected {count}")
    for name, component in macros.items():
        misses.check(component[1] is not None, f"macros: {name} is not placed")
        misses.check(component[3] in UNROTATED, f"macros: {name} is turned ({component[3]}), pins off a vertical edge")
    boxes = {name: macro_box(c, sizes) for name, c in macros.items() if c[1] is not None}

    # Channels between facing macros
    names = sorted(boxes)
    for i, first in enumerate(names):
        for second in names[i + 1:]:
            a, b = boxes[first], boxes[second]
            misses.check(not boxes_overlap(a, b), f"macros: {first} overlaps {second}")
            if a[1] < b[3] and b[1] < a[3]:
                gap = max(b[0] - a[2], a[0] - b[2])
                between = (min(a[2], b[2]), max(a[1], b[1]), max(a[0], b[0]), min(a[3], b[3]))
            elif a[0] < b[2] and b[0] < a[2]:
                gap = max(b[1] - a[3], a[1] - b[3])
                between = (max(a[0], b[0]), min(a[3], b[3]), min(a[2], b[2]), max(a[1], b[1]))
            else:
                continue
            if any(boxes_overlap(between, boxes[other]) for other in names if other not in (first, second)):
                continue
            # A gap is a plain channel when logic covers under a twentieth of
            # it; one that holds logic (pin registers beside a slice) is floor.
            if 0.01 < gap < CHANNEL_SPAN and logic_share(between, components, sizes) < PLAIN_SHARE:
                misses.check(gap <= CHANNEL_MAX + 0.01, f"channels: {first} to {second} is {gap:.2f} um")

    # Pin edges face a channel or the floor, never a neighbour's back
    for name, box in boxes.items():
        master, _, _, orient = macros[name]
        if master == "cab_slice":
            continue
        pin_x = box[0] if orient in ("N", "FS") else box[2]
        for other, other_box in boxes.items():
            if other == name or not (box[1] < other_box[3] and other_box[1] < box[3]):
                continue
            facing = other_box[2] if orient in ("N", "FS") else other_box[0]
            if (orient in ("N", "FS") and other_box[2] <= pin_x + 0.01) or (orient in ("FN", "S") and other_box[0] >= pin_x - 0.01):
                misses.check(abs(facing - pin_x) > 2 * HALO, f"macros: pins of {name} face {other} at {abs(facing - pin_x):.2f} um")

    if level == "cab_slice":
        left, bottom, right, top = core
        for name, box in boxes.items():
            if macros[name][0] == "fakeram_256x128":
                misses.check(abs(box[3] - (top - targets["north_gap"])) < FLUSH,
                             f"macros: {name} is not {targets['north_gap']} um below the north edge")
            else:
                misses.check(abs(box[0] - left) < FLUSH, f"macros: {name} is not on the west edge")
                misses.check(macros[name][3] in ("FN", "S"), f"macros: pins of {name} do not face east")
    else:
        die_width, die_height = core[2], core[3]
        for name, (orient, side, end) in targets["slices"].items():
            if not misses.check(name in boxes, f"macros: no {name}"):
                continue
            box = boxes[name]
            misses.check(macros[name][3] == orient, f"macros: {name} is {macros[name][3]}, expected {orient}")
            misses.check((box[0] < FLUSH) if side == "west" else (abs(box[2] - die_width) < FLUSH),
                         f"macros: {name} is not on the {side} edge")
            misses.check((box[1] < FLUSH) if end == "south" else (abs(box[3] - die_height) < FLUSH),
                         f"macros: {name} is not on the {end} edge")
    return boxes


def check_cells(targets, components, sizes, rows, boxes, misses):
    core_area = sum((right - x) * 0.27 for x, y, right in rows)
    cell_area = 0.0
    intruders = defaultdict(list)
    for name, (master, x, y, orient) in components.items():
        if master in targets["macros"]:
            continue
        if not misses.check(master in sizes, f"cells: no LEF for {master}"):
            continue
        if not misses.check(x is not None, f"cells: {name} is not placed"):
            continue
        width, height = sizes[master]
        cell_area += width * height
        box = (x, y, x + width, y + height)
        for macro, macro_box_ in boxes.items():
            halo = (macro_box_[0] - HALO + 0.01, macro_box_[1] - HALO + 0.01,
                    macro_box_[2] + HALO - 0.01, macro_box_[3] + HALO - 0.01)
            if boxes_overlap(box, halo):
                intruders[macro].append(name)
    for macro, names in intruders.items():
        misses.add(f"keep-outs: {len(names)} cells lie within {HALO} um of {macro}, such as {names[0]}")
    return core_area, cell_area


def clock_root(inst, components, net_of, nets):
    pin = "CLK"
    for _ in range(32):
        net = net_of.get((inst, pin))
        if net is None:
            return None
        for other, other_pin in nets[net]:
            if other == "PIN":
                return other_pin
        drivers = [(i, p) for i, p in nets[net] if i != "PIN" and p in OUTPUT_PINS]
        if len(drivers) != 1:
            return None
        inst = drivers[0][0]
        master = components[inst][0]
        pin = "CLK" if master.startswith(("ICG", "DLL", "SDF")) else "A"
    return None


def from_enable(net, components, net_of, nets):
    """True if the net is scan_en, directly or through buffers."""
    for _ in range(100):
        if ("PIN", "scan_en") in nets.get(net, []):
            return True
        drivers = [(i, p) for i, p in nets.get(net, []) if i != "PIN" and p in OUTPUT_PINS]
        if len(drivers) != 1 or not components[drivers[0][0]][0].startswith(("BUF", "HB")):
            return False
        net = net_of.get((drivers[0][0], "A"))
    return False


def scan_loads(net, components, net_of, nets, ports_out):
    """Scan inputs, lockup latches and chain outputs behind a net, through buffers,
    the inverters that timing repair puts on a flop output, and the AND gates
    that hold a slice's scan input low outside shift."""
    found = []
    todo = [net]
    seen = set()
    while todo:
        current = todo.pop()
        if current in seen:
            continue
        seen.add(current)
        for inst, pin in nets.get(current, []):
            if inst == "PIN":
                if pin in ports_out:
                    found.append(("port", pin))
                continue
            master = components[inst][0]
            if master == "cab_slice" and pin.startswith("scan_in["):
                found.append(("slice", (inst, pin)))
            elif master.startswith("SDFH") and pin == "SI":
                found.append(("flop", inst))
            elif master.startswith("DLL") and pin == "D":
                found.append(("latch", inst))
            elif master.startswith(("BUF", "HB", "INV")) and pin == "A" and (inst, "Y") in net_of:
                todo.append(net_of[(inst, "Y")])
            elif master.startswith("AND2") and pin in ("A", "B") and (inst, "Y") in net_of:
                other = net_of.get((inst, "B" if pin == "A" else "A"))
                if other is not None and from_enable(other, components, net_of, nets):
                    todo.append(net_of[(inst, "Y")])
    return found


def check_chains(level, targets, components, pins, nets, misses):
    net_of = {}
    for net, connections in nets.items():
        for inst, pin in connections:
            if inst == "PIN":
                net_of[("PIN", pin)] = net
            else:
                net_of[(inst, pin)] = net
    flops = {name for name, c in components.items() if c[0].startswith("SDFH")}
    others = [name for name, c in components.items() if re.match(r"(DFF|SDFL|DHL)", c[0])]
    misses.check(not others, f"chains: {len(others)} flops have no scan twin, such as {others[:1]}")

    slice_chains = targets.get("slice_chains", {})
    passing = {port: slice for slice, ports in slice_chains.items() for port in ports}
    chains = list(range(targets["chains"])) + sorted(passing)
    ports_out = {targets["chain_ports"](chain)[1] for chain in chains}
    stitched = set()
    lengths = []
    passes = {}
    for chain in chains:
        port_in, port_out = targets["chain_ports"](chain)
        net = net_of.get(("PIN", port_in))
        if not misses.check(net is not None, f"chains: {port_in} drives nothing"):
            continue
        length = 0
        clock = None
        last = None
        ended = False
        for _ in range(len(flops) + 100):
            loads = scan_loads(net, components, net_of, nets, ports_out)
            if not misses.check(len(loads) == 1, f"chains: chain {chain} splits or stops after {last} ({loads[:3]})"):
                break
            kind, item = loads[0]
            if kind == "slice":
                inst, pin = item
                expected = f"scan_in[{chain - 8 - 8 * int(inst.rsplit('_', 1)[1])}]"
                misses.check(passing.get(chain) == inst and pin == expected,
                             f"chains: port chain {chain} enters {inst} at {pin}")
                passes[chain] = passes.get(chain, 0) + length
                length = 0
                net = net_of.get((inst, pin.replace("scan_in", "scan_out")))
                clock = None
                continue
            if kind == "port":
                misses.check(item == port_out, f"chains: chain {chain} ends on {item}")
                ended = True
                break
            if kind == "latch":
                net = net_of.get((item, "Q"))
                clock = "lockup"
                continue
            root = clock_root(item, components, net_of, nets)
            if clock not in (None, "lockup", root):
                misses.add(f"chains: chain {chain} changes from {clock} to {root} at {item} without a lockup latch")
            clock = root
            misses.check(item not in stitched, f"chains: {item} is in two chains")
            stitched.add(item)
            last = item
            length += 1
            net = net_of.get((item, "QN"))
        if ended and last:
            misses.check(not re.search(r"(^|\.)meta(\[|\$|\.|$)", last),
                         f"chains: chain {chain} ends on the synchronizer stage {last}")
        misses.check(ended, f"chains: chain {chain} does not reach {port_out}")
        if chain in passing:
            misses.check(chain in passes, f"chains: port chain {chain} does not pass {passing[chain]}")
            misses.check(passes.get(chain, 0) + length == 2,
                         f"chains: port chain {chain} has {passes.get(chain, 0) + length} top flops, not 2")
            continue
        lengths.append(length)
    misses.check(stitched == flops, f"chains: {len(flops - stitched)} scan flops are in no chain")
    if lengths and min(lengths) > 0:
        misses.check(max(lengths) <= 1.1 * min(lengths) + 10, f"chains: lengths {min(lengths)} to {max(lengths)}")
    return lengths


def check_pins(targets, die, pins, misses):
    edges = {"left": lambda x, y: abs(x - die[0]) < FLUSH, "right": lambda x, y: abs(x - die[2]) < FLUSH,
             "bottom": lambda x, y: abs(y - die[1]) < FLUSH, "top": lambda x, y: abs(y - die[3]) < FLUSH}
    for name, (layer, x, y, use) in pins.items():
        if use in ("POWER", "GROUND"):
            continue
        rules = [rule for rule in targets["pins"] if re.search(rule[2], name)]
        if not misses.check(len(rules) == 1, f"pins: {name} has {len(rules)} edge rules"):
            continue
        edge, layers, _ = rules[0]
        if not misses.check(x is not None, f"pins: {name} is not placed"):
            continue
        misses.check(edges[edge](x, y), f"pins: {name} at ({x:.2f}, {y:.2f}) is not on the {edge} edge")
        misses.check(re.fullmatch(layers, layer or ""), f"pins: {name} is on {layer}, expected {layers}")


def check_layers(level, targets, pins, special_layers, settings, misses):
    signal_top = LAYERS.index(targets["signal_layer"])
    supply_top = LAYERS.index(targets["supply_layer"])
    found = re.search(r"^set signal_layers (M\d)-(M\d)", settings, re.M)
    if misses.check(found, "layers: the settings give no signal_layers"):
        misses.check(found.group(2) == targets["signal_layer"], f"layers: signals reach {found.group(2)}")
    found = re.search(r"^set clock_layers (M\d)-(M\d)", settings, re.M)
    if misses.check(found, "layers: the settings give no clock_layers"):
        misses.check(LAYERS.index(found.group(2)) <= signal_top, f"layers: clocks reach {found.group(2)}")
    for name, (layer, *_rest) in pins.items():
        if layer and _rest[2] not in ("POWER", "GROUND"):
            misses.check(LAYERS.index(layer) <= signal_top, f"layers: pin {name} is on {layer}")
    misses.check(all(LAYERS.index(layer) <= supply_top for layer in special_layers),
                 f"layers: the grid uses {sorted(special_layers)}")
    supplies = {name: p for name, p in pins.items() if p[3] in ("POWER", "GROUND")}
    if level == "cab_slice":
        misses.check(supplies and all(p[0] == targets["supply_layer"] for p in supplies.values()),
                     f"layers: the supply pins are on {sorted({p[0] for p in supplies.values()})}")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("level", choices=sorted(TARGETS))
    parser.add_argument("--build", type=Path, required=True)
    parser.add_argument("--def", dest="def_file", type=Path, help="placed DEF (default: BUILD/2_place.def)")
    parser.add_argument("--lef-dir", type=Path,
                        default=Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/lef")
    parser.add_argument("--slice-lef", type=Path, help="abstract of the slice (default: beside BUILD)")
    args = parser.parse_args()

    targets = TARGETS[args.level]
    def_file = args.def_file or args.build / "2_place.def"
    lefs = sorted(args.lef_dir.glob("asap7sc7p5t_28_*_1x_*.lef")) + sorted(args.lef_dir.glob("fakeram*.lef"))
    if args.level == "cab":
        lefs.append(args.slice_lef or args.build.parent / "cab_slice" / "cab_slice.lef")
    sizes = read_lef_sizes(lefs)
    die, rows, components, pins, nets, special_layers = read_def(def_file)
    settings = Path(f"flow/{args.level}.tcl").read_text()

    misses = Misses()
    core = (min(r[0] for r in rows), min(r[1] for r in rows), max(r[2] for r in rows), max(r[1] for r in rows) + 0.27)
    if args.level == "cab":
        core = die
    boxes = check_macros(args.level, targets, components, sizes, core, misses)
    core_area, cell_area = check_cells(targets, components, sizes, rows, boxes, misses)
    core_box_area = (core[2] - core[0]) * (core[3] - core[1])
    macro_area = sum((b[2] - b[0]) * (b[3] - b[1]) for b in boxes.values())
    utilization = 100.0 * cell_area / (core_box_area - macro_area)
    low, high = targets["utilization"]
    misses.check(low <= utilization <= high, f"utilization: {utilization:.1f} %, target {low} to {high}")
    check_pins(targets, die, pins, misses)
    lengths = check_chains(args.level, targets, components, pins, nets, misses)
    check_layers(args.level, targets, pins, special_layers, settings, misses)

    print(f"{args.level}: die {die[2] - die[0]:.2f} x {die[3] - die[1]:.2f} um, "
          f"utilization {utilization:.1f} % ({cell_area:.0f} um2 of cells), {len(boxes)} macros, "
          f"{len(lengths)} chains of {min(lengths, default=0)} to {max(lengths, default=0)} flops")
    for item in misses.items[:50]:
        print(f"MISS {item}")
    if len(misses.items) > 50:
        print(f"MISS ... and {len(misses.items) - 50} more")
    print("FAIL" if misses.items else "PASS")
    return 1 if misses.items else 0


if __name__ == "__main__":
    sys.exit(main())
